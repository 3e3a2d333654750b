// ==============================================================================
// ingress.sv    Beat register, descriptor, write hold and space flags
// ==============================================================================

module ingress (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                in_valid,
    input  logic [1023:0]       in_data,
    input  logic [127:0]        in_keep,
    input  logic                in_last,
    input  logic [2:0]          in_port,
    output logic [7:0]          in_ready,

    input  logic [7:0]          cfg_present,
    input  logic                eight_lanes,
    input  logic [7:0][6:0]     cfg_base,
    input  logic [7:0][7:0]     cfg_rows,
    input  logic [7:0]          cfg_enable,
    input  logic [7:0]          cfg_restart,

    input  logic                rd_valid,
    input  logic [2:0]          rd_port,
    input  logic                want_valid,
    input  logic                want_bank,
    input  logic [7:0]          discard_start,
    input  logic                lead_spare,

    output logic                wr_valid,
    output logic [6:0]          wr_row,
    output logic [1023:0]       wr_data,
    output logic [27:0]         wr_desc,
    output logic [2:0]          wr_port,
    output logic                held_valid,
    output logic                held_bank,
    output logic [7:0]          region_full,
    output logic [7:0]          ingress_idle
);

    // ------------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------------

    logic [7:0]      ready_q;
    logic [7:0]      open_q;
    logic [7:0]      discarding_q;
    logic [7:0]      discard_q;
    logic [7:0][1:0] last_history_q;
    logic [7:0][7:0] occupancy_q;
    logic [7:0][6:0] offset_q;
    logic [7:0]      full_q;
    logic [7:0]      idle_q;

    logic            i1_valid_q;
    logic [1023:0]   i1_data_q;
    logic [127:0]    i1_keep_q;
    logic            i1_last_q;
    logic            i1_first_q;
    logic            i1_drop_q;
    logic [2:0]      i1_port_q;
    logic [6:0]      i1_row_q;

    logic            held_valid_q;
    logic [1023:0]   held_data_n_q;
    logic [12:0]     held_desc_q;
    logic [6:0]      held_row_q;

    // ------------------------------------------------------------------------------
    // Rows and discard
    // ------------------------------------------------------------------------------

    logic [7:0][6:0] next_row;
    logic [7:0][6:0] offset_advance;
    logic [7:0]      last_in_stage;
    logic [7:0]      last_in_flight;
    logic [7:0]      discard_now;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            next_row[p]       = cfg_base[p] + offset_q[p];
            offset_advance[p] = ({1'b0, offset_q[p]} + 8'd1 == cfg_rows[p]) ? 7'd0 : offset_q[p] + 7'd1;

            last_in_stage[p]  = (i1_valid_q & i1_last_q & (i1_port_q == p[2:0]))
                              | (held_valid_q & held_desc_q[8] & (held_desc_q[11:9] == p[2:0]));
            last_in_flight[p] = last_in_stage[p] | (|last_history_q[p]);
        end
    end

    // A frame found out of rows by the scheduler is the one it reads. When a
    // last beat of the port was in flight during the last three cycles, that
    // frame is already closed here and the frame now open is a newer one, so
    // the request is ignored. The scheduler then discards the frame's later
    // rows at R3 itself.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            discard_now[p] = discarding_q[p] | (discard_q[p] & open_q[p] & ~last_in_flight[p]);
        end
    end

    // ------------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------------

    logic [7:0] accept;
    logic [7:0] store;
    logic [7:0] read;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            accept[p] = in_valid & (in_port == p[2:0]) & ready_q[p];
            store[p]  = accept[p] & (in_last | ~discard_now[p]);
            read[p]   = rd_valid & (rd_port == p[2:0]);
        end
    end

    // ------------------------------------------------------------------------------
    // Occupancy and space flags
    // ------------------------------------------------------------------------------

    // A read is taken off the occupancy count one cycle late, through
    // read_pending_q, so the late read only selects among comparisons that
    // are formed from registers.
    logic [7:0]      read_pending_q;
    logic [7:0][7:0] in_use;
    logic [7:0]      room_after_read;
    logic [7:0]      room_now;
    logic [7:0]      room_after_store;
    logic [7:0]      space_next;
    logic [7:0]      open_next;
    logic [7:0]      hold_drain;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            in_use[p] = occupancy_q[p] - {7'd0, read_pending_q[p]};

            room_after_read[p]  = in_use[p] <= cfg_rows[p];
            room_now[p]         = in_use[p] < cfg_rows[p];
            room_after_store[p] = {1'b0, in_use[p]} + 9'd1 < {1'b0, cfg_rows[p]};

            case ({store[p], read[p]})
                2'b10:   space_next[p] = room_after_store[p];
                2'b01:   space_next[p] = room_after_read[p];
                default: space_next[p] = room_now[p];
            endcase

            open_next[p] = accept[p] ? ~in_last : open_q[p];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n || cfg_restart[p]) begin
                ready_q[p]        <= 1'b0;
                open_q[p]         <= 1'b0;
                discarding_q[p]   <= 1'b0;
                occupancy_q[p]    <= 8'd0;
                read_pending_q[p] <= 1'b0;
                offset_q[p]       <= 7'd0;
                full_q[p]         <= 1'b0;
                last_history_q[p] <= 2'b00;
            end else begin
                ready_q[p]        <= space_next[p] & ((cfg_present[p] & cfg_enable[p]) | open_next[p]) & ~hold_drain[p];
                open_q[p]         <= open_next[p];
                discarding_q[p]   <= discard_now[p] & ~(accept[p] & in_last);
                full_q[p]         <= ~space_next[p];
                last_history_q[p] <= {last_in_stage[p], last_history_q[p][1]};

                occupancy_q[p]    <= in_use[p] + {7'd0, store[p]};
                read_pending_q[p] <= read[p];

                if (store[p]) offset_q[p] <= offset_advance[p];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) discard_q <= 8'd0;
        else        discard_q <= discard_start & ~cfg_restart;
    end

    assign in_ready    = ready_q;
    assign region_full = full_q;

    // ------------------------------------------------------------------------------
    // Stage I1
    // ------------------------------------------------------------------------------

    // Data and keep load on every cycle and are qualified by i1_valid_q, since
    // an enable would cost a multiplexer on each of 1152 bits.
    always_ff @(posedge clk) begin
        i1_data_q  <= in_data;
        i1_keep_q  <= in_keep;
        i1_last_q  <= in_last;
        i1_port_q  <= in_port;
        i1_first_q <= ~open_q[in_port];
        i1_drop_q  <= discard_now[in_port];
        i1_row_q   <= next_row[in_port];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) i1_valid_q <= 1'b0;
        else        i1_valid_q <= |store;
    end

    // ------------------------------------------------------------------------------
    // Stage I2: byte count
    // ------------------------------------------------------------------------------

    // Leading ones of keep[127:1], built as a tree of halves. A block that is
    // all ones passes its size on, and the count of a pair is the lower count,
    // or the lower size plus the upper count when the lower half is full.
    logic [63:0]      ones_1;
    logic [63:0]      full_1;
    logic [31:0][1:0] ones_2;
    logic [31:0]      full_2;
    logic [15:0][2:0] ones_4;
    logic [15:0]      full_4;
    logic [7:0][3:0]  ones_8;
    logic [7:0]       full_8;
    logic [3:0][4:0]  ones_16;
    logic [3:0]       full_16;
    logic [1:0][5:0]  ones_32;
    logic             full_32;
    logic [6:0]       ones_64;
    logic [127:0]     keep_upper;
    logic [6:0]       bytes_m1;

    assign keep_upper = {1'b0, i1_keep_q[127:1]};

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            full_1[i] = keep_upper[2*i] & keep_upper[2*i+1];
            ones_1[i] = keep_upper[2*i];
        end
        for (int i = 0; i < 32; i++) begin
            full_2[i] = full_1[2*i] & full_1[2*i+1];
            ones_2[i] = full_1[2*i] ? {1'b1, ones_1[2*i+1]} : {1'b0, ones_1[2*i]};
        end
        for (int i = 0; i < 16; i++) begin
            full_4[i] = full_2[2*i] & full_2[2*i+1];
            ones_4[i] = full_2[2*i] ? {1'b1, ones_2[2*i+1]} : {1'b0, ones_2[2*i]};
        end
        for (int i = 0; i < 8; i++) begin
            full_8[i] = full_4[2*i] & full_4[2*i+1];
            ones_8[i] = full_4[2*i] ? {1'b1, ones_4[2*i+1]} : {1'b0, ones_4[2*i]};
        end
        for (int i = 0; i < 4; i++) begin
            full_16[i] = full_8[2*i] & full_8[2*i+1];
            ones_16[i] = full_8[2*i] ? {1'b1, ones_8[2*i+1]} : {1'b0, ones_8[2*i]};
        end
        for (int i = 0; i < 2; i++) begin
            ones_32[i] = full_16[2*i] ? {1'b1, ones_16[2*i+1]} : {1'b0, ones_16[2*i]};
        end
        full_32 = full_16[0] & full_16[1];
        ones_64 = full_32 ? {1'b1, ones_32[1]} : {1'b0, ones_32[0]};
    end

    // A beat with keep[0] clear is counted as one byte.
    assign bytes_m1 = i1_keep_q[0] ? ones_64 : 7'd0;

    // ------------------------------------------------------------------------------
    // Stage I2: write or hold
    // ------------------------------------------------------------------------------

    // Two writes can be pending, the beat in I1 and the held one, and at most
    // one is written each cycle. The choice is made a cycle ahead and
    // registered, and the scheduler keeps its read off the bank of that
    // write, so the read grant never reaches the write path. The write avoids
    // the bank the scheduler expects to read next (want_bank). It takes that
    // bank only when both pending beats are on it, or when the held beat has
    // already waited a cycle, so a beat is written at most two cycles after
    // I1. Rows of one port are written in order, so a beat never passes a
    // held beat of its own port.
    logic [12:0] i1_desc;
    logic        write_held_q;
    logic        write_i1_q;
    logic        write_bank_q;
    logic        keep_free_q;
    logic        held_load;
    logic        held_keep;
    logic        held_next;
    logic        held_bank_next;
    logic [2:0]  held_port_next;
    logic        i1_next;
    logic        i1_bank_next;
    logic        i1_behind;
    logic        bank_busy;
    logic        write_held_next;
    logic        write_i1_next;
    logic        write_bank_next;

    assign i1_desc = {i1_drop_q, i1_port_q, i1_last_q, i1_first_q, bytes_m1};

    assign wr_valid = write_held_q | write_i1_q;
    assign wr_data  = write_held_q ? ~held_data_n_q : i1_data_q;
    assign wr_desc  = {15'd0, write_held_q ? held_desc_q : i1_desc};
    assign wr_row   = write_held_q ? held_row_q : i1_row_q;
    assign wr_port  = wr_desc[11:9];

    assign held_load = i1_valid_q & ~write_i1_q;

    // Data kept inverted, since the kit's flops have only an inverted output
    always_ff @(posedge clk) begin
        if (held_load) begin
            held_data_n_q <= ~i1_data_q;
            held_desc_q   <= i1_desc;
            held_row_q    <= i1_row_q;
        end
    end

    // Write of the next cycle
    assign held_keep       = held_valid_q & ~write_held_q;
    assign held_next       = held_load | held_keep;
    assign held_bank_next  = held_load ? i1_row_q[0] : held_row_q[0];
    assign held_port_next  = held_load ? i1_port_q : held_desc_q[11:9];
    assign i1_next         = |store;
    assign i1_bank_next    = next_row[in_port][0];
    assign i1_behind       = held_next & (held_port_next == in_port);

    assign bank_busy       = held_next & i1_next;

    // At eight lanes in_ready[0] falls for one cycle after a beat is stored
    // while the hold loads, so that the held beat is written in the free
    // cycle. Otherwise the hold stays full while beats arrive back to back,
    // and the port loses a read on the hold's bank, which a port reading a
    // row every cycle cannot make up. The free cycle costs the frame a row of
    // its lead instead, so it is taken only while the scheduler reports a
    // spare lead, and not within five cycles of the last one, before the
    // scheduler's counts show the row that the last load of the hold
    // delayed.
    logic [4:0] drain_recent_q;
    logic       drain_now;

    assign drain_now  = eight_lanes & held_load & store[0] & lead_spare & (drain_recent_q == 5'd0);
    assign hold_drain = {7'd0, drain_now};

    always_ff @(posedge clk) begin
        if (!rst_n || cfg_restart[0]) drain_recent_q <= 5'd0;
        else                          drain_recent_q <= {drain_recent_q[3:0], drain_now};
    end

    // The choice is formed for no bank to avoid and for each bank, and the
    // late want_bank from the scheduler selects last.
    typedef struct packed {
        logic write_held;
        logic write_i1;
        logic bank;
    } write_choice_t;

    function automatic write_choice_t choose(input logic avoid_valid, input logic avoid);
        write_choice_t choice;
        logic          held_free, i1_free;
        held_free         = held_next & ~(avoid_valid & (held_bank_next == avoid));
        i1_free           = i1_next & ~i1_behind & ~(avoid_valid & (i1_bank_next == avoid));
        choice.write_held = held_free | held_keep | (bank_busy & ~i1_free);
        choice.write_i1   = ~choice.write_held & i1_free;
        choice.bank       = choice.write_held ? held_bank_next : i1_bank_next;
        return choice;
    endfunction

    write_choice_t choice_any, choice_avoid0, choice_avoid1, choice;

    always_comb begin
        choice_any    = choose(1'b0, 1'b0);
        choice_avoid0 = choose(1'b1, 1'b0);
        choice_avoid1 = choose(1'b1, 1'b1);
        if (!want_valid)    choice = choice_any;
        else if (want_bank) choice = choice_avoid1;
        else                choice = choice_avoid0;
    end

    assign write_held_next = choice.write_held;
    assign write_i1_next   = choice.write_i1;
    assign write_bank_next = choice.bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid_q <= 1'b0;
            write_held_q <= 1'b0;
            write_i1_q   <= 1'b0;
            keep_free_q  <= 1'b0;
        end else begin
            held_valid_q <= held_next;
            write_held_q <= write_held_next;
            write_i1_q   <= write_i1_next;
            keep_free_q  <= write_held_next | write_i1_next;
        end
        write_bank_q <= write_bank_next;
    end

    // The scheduler takes its own copy of the write valid, since write_held_q
    // drives the 1024-bit data select.
    assign held_valid = keep_free_q;
    assign held_bank  = write_bank_q;

    hold_never_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
        !(held_valid_q && i1_valid_q && !write_held_q && !write_i1_q));

    write_bank_registered: assert property (@(posedge clk) disable iff (!rst_n)
        !wr_valid || wr_row[0] == write_bank_q);

    // ------------------------------------------------------------------------------
    // Idle flags
    // ------------------------------------------------------------------------------

    // A beat in I1 or held may still be held in the next cycle, so either
    // keeps its port busy into that cycle.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n) idle_q[p] <= 1'b1;
            else        idle_q[p] <= ~open_next[p] & ~store[p] & ~(i1_valid_q & (i1_port_q == p[2:0])) &
                                     ~(held_valid_q & (held_desc_q[11:9] == p[2:0]));
        end
    end

    assign ingress_idle = idle_q;

endmodule
