// ==============================================================================
// packer.sv    Row slots, port windows and the P1 beat
// ==============================================================================

module packer #(
    parameter int PORT_SLOTS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic [7:0]            cfg_present,
    input  logic [7:0][1:0]       cfg_lanes,
    input  logic [7:0]            cfg_enable,
    input  logic [1:0]            cfg_gap_floor,
    input  logic [7:0]            cfg_restart,

    input  logic                  r3_valid,
    input  logic [2:0]            r3_port,
    input  logic [1023:0]         rd_data,
    input  logic [27:0]           rd_desc,
    input  logic                  r3_discard,
    input  logic [7:0]            rows_waiting,
    input  logic [7:0]            frame_ready,
    input  logic [7:0]            frame_dry,

    input  logic [7:0]            pcs_delete,
    input  logic [7:0]            lane_take,
    input  logic [7:0]            lane_blocked,

    output logic [7:0][1:0]       slot_release,
    output logic [7:0]            underrun_done,
    output logic [7:0]            start_due,
    output logic [7:0][5:0]       words_taken,
    output logic [15:0][63:0]     p1_word,
    output logic [15:0][3:0]      p1_code,
    output logic [15:0]           p1_word_valid,
    output logic [7:0]            p1_pending,
    output logic [7:0]            pending_next,
    output logic [7:0]            pair_next,

    output logic [7:0][15:0]      delete_count,
    output logic [7:0][15:0]      underrun_count,
    output logic [7:0]            delete_overflow,
    output logic [7:0]            underrun_seen,
    output logic [7:0]            packer_idle
);

    // ------------------------------------------------------------------------------
    // Stage R3: descriptor and terminate conversion
    // ------------------------------------------------------------------------------

    logic [6:0]  row_bytes_m1;
    logic        row_last;
    logic [2:0]  tail_end;
    logic [3:0]  tail_word;
    logic        tail_full;

    assign row_bytes_m1 = rd_desc[6:0];
    assign row_last     = rd_desc[8];
    assign tail_end     = row_bytes_m1[2:0];
    assign tail_word    = row_bytes_m1[6:3];
    assign tail_full    = tail_end == 3'd7;

    // The port and the rows to discard come from the scheduler, and the
    // reserved bits are zero
    logic unused_desc;
    assign unused_desc = ^{rd_desc[27:9], rd_desc[7]};

    logic [15:0][63:0] row_word;
    logic [4:0]        row_len;
    logic [2:0]        row_tail;
    logic              row_extra;

    // The conversion is a module of its own, so that mapping sees the row
    // in true polarity at every slot and selects it with one AND-OR gate.
    row_convert u_convert (
        .rd_data   (rd_data),
        .last      (row_last),
        .tail_end  (tail_end),
        .tail_word (tail_word),
        .tail_full (tail_full),
        .row_word  (row_word)
    );

    assign row_len   = row_last ? {1'b0, tail_word} + 5'd1 + {4'd0, tail_full} : 5'd16;
    assign row_tail  = tail_end + 3'd1;
    assign row_extra = row_last && tail_full && tail_word == 4'd15;

    // ------------------------------------------------------------------------------
    // Rows of a frame out of rows
    // ------------------------------------------------------------------------------

    logic [7:0] underrun;
    logic [7:0] r3_here, r3_dropped, r3_stored;

    for (genvar p = 0; p < 8; p++) begin : g_drop
        assign r3_here[p]    = r3_valid && r3_port == 3'(p);
        assign r3_dropped[p] = r3_here[p] && r3_discard;
        assign r3_stored[p]  = r3_here[p] && !r3_discard;
    end

    // ------------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------------

    localparam int SLOT_COUNT = 8 * PORT_SLOTS;

    logic [SLOT_COUNT-1:0]             slot_valid_q;
    logic [SLOT_COUNT-1:0][4:0]        slot_len_q;
    logic [SLOT_COUNT-1:0]             slot_last_q;
    logic [SLOT_COUNT-1:0][2:0]        slot_tail_q;
    logic [SLOT_COUNT-1:0]             slot_extra_q;
    logic [SLOT_COUNT-1:0][15:0][63:0] slot_data;

    logic [7:0]                        release_row, release_due;
    logic [SLOT_COUNT-1:0]             slot_next;
    logic [SLOT_COUNT-1:0][7:0]        slot_owner;

    // Owner of each port number's slots, one bit per port, registered
    // to keep the configuration out of the slot loads like the lane owners
    // below. A port of two or four lanes queues the slots of every port
    // number in its lane group, and the 8-lane port those of ports 0 to 3.
    // A port changes owner only at a commit, whose restart holds the slots
    // of the ports involved empty.
    logic [7:0][7:0] group_owner, owner_next;

    always_comb begin
        for (int n = 0; n < 8; n++) begin
            owner_next[n] = 8'd0;
            if (n < 4 && cfg_present[0] && cfg_lanes[0] == 2'd3)      owner_next[n][0]     = 1'b1;
            else if (cfg_present[n & 4] && cfg_lanes[n & 4] == 2'd2)  owner_next[n][n & 4] = 1'b1;
            else if (cfg_present[n & 6] && cfg_lanes[n & 6] == 2'd1)  owner_next[n][n & 6] = 1'b1;
            else                                                      owner_next[n][n]     = 1'b1;
        end
    end

    always_ff @(posedge clk) group_owner <= owner_next;

    logic [SLOT_COUNT-1:0] valid_next;

    // The slots of all ports form one chain, and each owner's queue is the
    // run of slots of its port numbers.
    for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
        localparam int NUMBER = s / PORT_SLOTS;
        localparam int PLACE  = s % PORT_SLOTS;

        logic head, shift, clear, next_valid, stored, load, take_row;
        logic write_kept, write_moved;

        assign slot_owner[s] = group_owner[NUMBER];
        assign head          = PLACE == 0 && group_owner[NUMBER][NUMBER];
        assign shift         = |(group_owner[NUMBER] & release_row);
        // A lent slot is cleared by its owner's restart alone, since the
        // port numbered there can be restarted by a commit while the owner
        // runs.
        assign clear         = !rst_n || |(group_owner[NUMBER] & cfg_restart);

        if (s == SLOT_COUNT - 1) begin : g_last
            assign next_valid = 1'b0;
        end else if (PLACE == PORT_SLOTS - 1) begin : g_edge
            assign next_valid = !group_owner[NUMBER + 1][NUMBER + 1] && slot_valid_q[s + 1];
        end else begin : g_next
            assign next_valid = slot_valid_q[s + 1];
        end

        assign slot_next[s]  = next_valid;
        assign stored        = |(group_owner[NUMBER] & r3_stored);

        // Both outcomes of the release are formed from the registered flags,
        // and the release, which follows the lane take, selects between them
        // last. A slot other than a queue head shares its owner, and so its
        // release, with the slot before it.
        assign write_kept    = stored && !slot_valid_q[s] && (head || slot_valid_q[(s + SLOT_COUNT - 1) % SLOT_COUNT]);
        assign write_moved   = stored && !next_valid && (head || slot_next[(s + SLOT_COUNT - 1) % SLOT_COUNT]);
        assign load          = shift ? write_moved || next_valid : write_kept;

        // The source of a load follows from the registered valid flags
        // alone. A slot whose successor is held can only shift, and any
        // other slot can only take the R3 row, so the late write and
        // release terms reach the clock gate but not the data multiplexers.
        assign take_row      = !(slot_valid_q[s] && next_valid);

        // Descriptor fields
        always_comb begin
            if (clear)      valid_next[s] = 1'b0;
            else if (shift) valid_next[s] = write_moved || next_valid;
            else            valid_next[s] = write_kept || slot_valid_q[s];
        end

        always_ff @(posedge clk) slot_valid_q[s] <= valid_next[s];

        if (s == SLOT_COUNT - 1) begin : g_meta_tail
            always_ff @(posedge clk) begin
                if (load && take_row) begin
                    slot_len_q[s]   <= row_len;
                    slot_last_q[s]  <= row_last;
                    slot_tail_q[s]  <= row_tail;
                    slot_extra_q[s] <= row_extra;
                end
            end
        end else begin : g_meta_shift
            always_ff @(posedge clk) begin
                if (load && take_row) begin
                    slot_len_q[s]   <= row_len;
                    slot_last_q[s]  <= row_last;
                    slot_tail_q[s]  <= row_tail;
                    slot_extra_q[s] <= row_extra;
                end else if (load) begin
                    slot_len_q[s]   <= slot_len_q[s + 1];
                    slot_last_q[s]  <= slot_last_q[s + 1];
                    slot_tail_q[s]  <= slot_tail_q[s + 1];
                    slot_extra_q[s] <= slot_extra_q[s + 1];
                end
            end
        end

        // Row data, clocked only when loaded. The row is stored inverted, so
        // that the inverted output of the kit's flop drives the readers.
        logic              slot_clk;
        logic [15:0][63:0] data_n_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (slot_clk)
        );

        if (s == SLOT_COUNT - 1) begin : g_data_tail
            always_ff @(posedge slot_clk) data_n_q <= ~row_word;
        end else begin : g_data_shift
            // The shift select is a flop of its own, equal to !take_row in
            // every cycle. Mapping cannot prove the two selects exclusive,
            // so each bit takes one AND-OR gate and not a multiplexer.
            logic take_next_d, take_next_q;

            if (PLACE == PORT_SLOTS - 1) begin : g_edge_next
                assign take_next_d = valid_next[s] && !owner_next[NUMBER + 1][NUMBER + 1] && valid_next[s + 1];
            end else begin : g_inner_next
                assign take_next_d = valid_next[s] && valid_next[s + 1];
            end

            always_ff @(posedge clk) take_next_q <= take_next_d;

            always_ff @(posedge slot_clk)
                data_n_q <= ~(({1024{take_row}} & row_word) | ({1024{take_next_q}} & slot_data[s + 1]));
        end

        assign slot_data[s] = ~data_n_q;
    end

    // ------------------------------------------------------------------------------
    // Lane groups
    // ------------------------------------------------------------------------------

    // Registered to keep the configuration out of the advance and release
    // paths. A lane changes owner only at a commit, whose restart holds the
    // ports involved empty for that cycle.
    logic [7:0][7:0] lane_owner;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            lane_owner[l] <= 8'd0;
            if (!rst_n)                                               lane_owner[l]        <= 8'd0;
            else if (cfg_present[0] && cfg_lanes[0] == 2'd3)          lane_owner[l][0]     <= 1'b1;
            else if (cfg_present[l & 4] && cfg_lanes[l & 4] == 2'd2)  lane_owner[l][l & 4] <= 1'b1;
            else if (cfg_present[l & 6] && cfg_lanes[l & 6] == 2'd1)  lane_owner[l][l & 6] <= 1'b1;
            else if (cfg_present[l] && cfg_lanes[l] == 2'd0)          lane_owner[l][l]     <= 1'b1;
        end
    end

    // A lane holds its port back while it has words pending that its
    // staging buffer has no room for. The gearbox registers that flag from
    // the next pending words and its next room, so the advance is a few
    // gates from flops. It equals p1_pending && !lane_take in every cycle.
    logic [7:0] advance;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            advance[p] = cfg_present[p];
            for (int l = 0; l < 8; l++)
                if (lane_owner[l][p] && lane_blocked[l]) advance[p] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------------
    // Rate adapter
    // ------------------------------------------------------------------------------

    logic [7:0]      delete_some;
    logic [7:0]      delete_more;
    logic [7:0][1:0] delete_owed;
    logic [7:0]      delete_all;

    rate_adapter u_rate (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_present     (cfg_present),
        .cfg_enable      (cfg_enable),
        .cfg_restart     (cfg_restart),
        .pcs_delete      (pcs_delete),
        .delete_owed     (delete_owed),
        .delete_all      (delete_all),
        .delete_some     (delete_some),
        .delete_more     (delete_more),
        .delete_count    (delete_count),
        .delete_overflow (delete_overflow)
    );

    // ------------------------------------------------------------------------------
    // Port windows
    // ------------------------------------------------------------------------------

    logic [7:0][15:0][31:0] port_pick;
    logic [7:0][3:0]        port_turn, port_phase;
    logic [7:0]             port_from_q1, port_from_q0;
    logic [7:0][4:0]        port_width;
    logic [7:0][15:0]       port_cur, port_next;
    logic [7:0][15:0][1:0]  port_fixed;
    logic [7:0][15:0][3:0]  port_code;
    logic [7:0][15:0]       port_valid;
    logic [7:0]             port_stopped;

    for (genvar p = 0; p < 8; p++) begin : g_port
        localparam int MAX_LANES = (p == 0) ? 8 : (p == 4) ? 4 : (p % 2 == 0) ? 2 : 1;
        localparam int POSITIONS = 2 * MAX_LANES;

        logic [POSITIONS-1:0][31:0] win_pick;
        logic [POSITIONS-1:0]       win_cur, win_next;
        logic [POSITIONS-1:0][1:0]  win_fixed;
        logic [POSITIONS-1:0][3:0]  win_code;
        logic [POSITIONS-1:0]       win_valid;

        // Slots of the port's lane group, as far as it owns them
        localparam int SLOTS = (p % 4 == 0) ? 4 * PORT_SLOTS : (p % 2 == 0) ? 2 * PORT_SLOTS : PORT_SLOTS;
        localparam int FIRST = PORT_SLOTS * p;

        logic [SLOTS-1:0] owned, last_owned, queue_held, queue_odd;
        logic [3:0]       queue_valid;
        logic             queue_full;

        for (genvar i = 0; i < SLOTS; i++) begin : g_owned
            assign owned[i] = group_owner[(FIRST + i) / PORT_SLOTS][p];
        end

        assign last_owned = owned & ~(SLOTS'(owned >> 1));
        assign queue_held = slot_valid_q[FIRST +: SLOTS] & owned;
        assign queue_full = |(queue_held & last_owned);

        for (genvar i = 0; i < SLOTS; i++) begin : g_odd
            assign queue_odd[i] = slot_len_q[FIRST + i][0];
        end

        if (SLOTS > 3) begin : g_group
            assign queue_valid = queue_held[3:0];
        end else begin : g_single
            assign queue_valid = {1'b0, queue_held};
        end

        packer_port #(
            .MAX_LANES (MAX_LANES),
            .SLOTS     (SLOTS)
        ) u_port (
            .clk           (clk),
            .rst_n         (rst_n),
            .restart       (cfg_restart[p]),
            .present       (cfg_present[p]),
            .enable        (cfg_enable[p]),
            .lanes         (cfg_lanes[p]),
            .gap_floor     (cfg_gap_floor),
            .advance       (advance[p]),
            .queue_valid   (queue_valid),
            .queue_len     (slot_len_q[FIRST +: 3]),
            .queue_last    (slot_last_q[FIRST +: 3]),
            .queue_tail    (slot_tail_q[FIRST +: 3]),
            .queue_extra   (slot_extra_q[FIRST +: 2]),
            .queue_ends    (queue_held & slot_last_q[FIRST +: SLOTS]),
            .queue_held    (queue_held[SLOTS-1:1]),
            .queue_odd     (queue_odd),
            .queue_tails   (slot_tail_q[FIRST +: SLOTS]),
            .queue_full    (queue_full),
            .rows_waiting  (rows_waiting[p]),
            .frame_ready   (frame_ready[p]),
            .frame_dry     (frame_dry[p]),
            .row_arriving  (r3_here[p]),
            .row_following (r3_stored[p]),
            .row_ends      (r3_stored[p] && row_last),
            .row_odd       (row_len[0]),
            .row_tail      (row_tail),
            .delete_some   (delete_some[p]),
            .delete_more   (delete_more[p]),
            .release_row   (release_row[p]),
            .release_due   (release_due[p]),
            .delete_owed   (delete_owed[p]),
            .delete_all    (delete_all[p]),
            .underrun      (underrun[p]),
            .start_due     (start_due[p]),
            .words_taken   (words_taken[p]),
            .win_pick      (win_pick),
            .win_turn      (port_turn[p]),
            .win_phase     (port_phase[p]),
            .win_from_q1   (port_from_q1[p]),
            .win_from_q0   (port_from_q0[p]),
            .win_width     (port_width[p]),
            .win_cur       (win_cur),
            .win_next      (win_next),
            .win_fixed     (win_fixed),
            .win_code      (win_code),
            .win_valid     (win_valid),
            .stopped       (port_stopped[p])
        );

        always_comb begin
            port_pick[p]  = '0;
            port_cur[p]   = '0;
            port_next[p]  = '0;
            port_fixed[p] = '0;
            port_code[p]  = '0;
            port_valid[p] = '0;
            for (int q = 0; q < POSITIONS; q++) begin
                port_pick[p][q]        = win_pick[q];
                port_cur[p][2*p + q]   = win_cur[q];
                port_next[p][2*p + q]  = win_next[q];
                port_fixed[p][2*p + q] = win_fixed[q];
                port_code[p][2*p + q]  = win_code[q];
                port_valid[p][2*p + q] = win_valid[q];
            end
        end

        // The scheduler's copy of the release is formed here from the advance,
        // apart from the port's release that drives the slot shifts, so that
        // it does not wait behind the buffers of those loads.
        logic release_out;

        assign release_out     = advance[p] && release_due[p];
        assign slot_release[p] = {1'b0, release_out} + {1'b0, r3_dropped[p]};
    end

    // ------------------------------------------------------------------------------
    // Stage P1
    // ------------------------------------------------------------------------------

    logic [7:0][1:0][15:0][63:0] port_head;
    logic [15:0][63:0]           cur_word, next_word;

    always_comb begin
        for (int p = 0; p < 8; p++) port_head[p] = slot_data[PORT_SLOTS*p +: 2];
    end

    window_datapath u_datapath (
        .lane_owner   (lane_owner),
        .port_width   (port_width),
        .port_head    (port_head),
        .port_pick    (port_pick),
        .port_turn    (port_turn),
        .port_phase   (port_phase),
        .port_from_q1 (port_from_q1),
        .port_from_q0 (port_from_q0),
        .cur_word     (cur_word),
        .next_word    (next_word)
    );

    localparam logic [63:0] IDLE_WORD  = 64'h0707070707070707;
    localparam logic [63:0] START_WORD = 64'hD5555555555555FB;
    localparam logic [63:0] ERROR_WORD = 64'hFEFEFEFEFEFEFEFE;
    localparam logic [63:0] TERM_WORD  = 64'h07070707070707FD;

    logic [7:0] lane_load;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            lane_load[l] = 1'b0;
            for (int p = 0; p <= l; p++)
                if (lane_owner[l][p]) lane_load[l] = advance[p];
        end
    end

    logic [7:0] lane_clk;

    for (genvar l = 0; l < 8; l++) begin : g_lane_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_load[l]),
            .test_enable (test_enable),
            .gated_clk   (lane_clk[l])
        );
    end

    for (genvar q = 0; q < 16; q++) begin : g_p1
        localparam int LANE = q / 2;

        logic [63:0] word;
        logic [3:0]  code;
        logic [1:0]  fixed;
        logic        valid, take_cur, take_next;

        always_comb begin
            take_cur  = 1'b0;
            take_next = 1'b0;
            fixed     = '0;
            code      = '0;
            valid     = 1'b0;
            for (int p = 0; p <= LANE; p++) begin
                if (lane_owner[LANE][p]) begin
                    take_cur  = port_cur[p][q];
                    take_next = port_next[p][q];
                    fixed     = port_fixed[p][q];
                    code      = port_code[p][q];
                    valid     = port_valid[p][q];
                end
            end

            // Control columns as coded by the port
            if (take_cur)           word = cur_word[q];
            else if (take_next)     word = next_word[q];
            else if (fixed == 2'd1) word = START_WORD;
            else if (fixed == 2'd2) word = ERROR_WORD;
            else if (fixed == 2'd3) word = TERM_WORD;
            else                    word = IDLE_WORD;
        end

        always_ff @(posedge clk) begin
            if (!rst_n)               p1_word_valid[q] <= 1'b0;
            else if (lane_load[LANE]) p1_word_valid[q] <= valid;
        end

        // Stored inverted, like the slots
        logic [63:0] word_n_q;
        logic [3:0]  code_n_q;

        always_ff @(posedge lane_clk[LANE]) begin
            word_n_q <= ~word;
            code_n_q <= ~code;
        end

        assign p1_word[q] = ~word_n_q;
        assign p1_code[q] = ~code_n_q;
    end

    for (genvar l = 0; l < 8; l++) begin : g_pending
        logic fresh, fresh_pair;

        always_comb begin
            fresh      = 1'b0;
            fresh_pair = 1'b0;
            for (int p = 0; p <= l; p++) begin
                if (lane_owner[l][p]) begin
                    fresh      = port_valid[p][2*l] || port_valid[p][2*l + 1];
                    fresh_pair = port_valid[p][2*l] && port_valid[p][2*l + 1];
                end
            end

            if (!rst_n)            pending_next[l] = 1'b0;
            else if (lane_load[l]) pending_next[l] = fresh;
            else                   pending_next[l] = p1_pending[l] && !lane_take[l];

            if (!rst_n)            pair_next[l] = 1'b0;
            else if (lane_load[l]) pair_next[l] = fresh_pair;
            else                   pair_next[l] = p1_word_valid[2*l] && p1_word_valid[2*l + 1];
        end

        always_ff @(posedge clk) p1_pending[l] <= pending_next[l];
    end

    // ------------------------------------------------------------------------------
    // Underrun counts and idle flags
    // ------------------------------------------------------------------------------

    // An underrun is counted from underrun_done, one cycle after it is
    // planned, so the advance reaches a flag and not the 16-bit counter.
    for (genvar p = 0; p < 8; p++) begin : g_status
        logic slots_empty, lanes_empty;

        always_comb begin
            slots_empty = 1'b1;
            lanes_empty = 1'b1;
            for (int s = 0; s < SLOT_COUNT; s++)
                if (slot_owner[s][p] && slot_valid_q[s]) slots_empty = 1'b0;
            for (int l = 0; l < 8; l++)
                if (lane_owner[l][p] && p1_pending[l]) lanes_empty = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (!rst_n || cfg_restart[p]) begin
                underrun_done[p]  <= 1'b0;
                underrun_count[p] <= 16'd0;
                underrun_seen[p]  <= 1'b0;
                packer_idle[p]    <= 1'b0;
            end else begin
                underrun_done[p] <= underrun[p];
                if (underrun_done[p]) begin
                    underrun_seen[p] <= 1'b1;
                    if (underrun_count[p] != 16'hFFFF) underrun_count[p] <= underrun_count[p] + 16'd1;
                end
                packer_idle[p] <= slots_empty && lanes_empty && port_stopped[p];
            end
        end
    end

endmodule
