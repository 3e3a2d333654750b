// ==============================================================================
// read_scheduler.sv    Row counts, slot use and read port choice
// ==============================================================================

module read_scheduler #(
    parameter int PORT_SLOTS = 4
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic [7:0]          cfg_present,
    input  logic [7:0][1:0]     cfg_lanes,
    input  logic [7:0][6:0]     cfg_base,
    input  logic [7:0][7:0]     cfg_rows,
    input  logic [7:0][7:0]     cfg_threshold,
    /* verilator lint_off UNUSEDSIGNAL */
    // A disabled port still sends every frame it holds, so reads ignore it.
    input  logic [7:0]          cfg_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]          cfg_restart,

    input  logic                wr_valid,
    input  logic [2:0]          wr_port,
    input  logic                wr_last,
    input  logic [6:0]          wr_bytes_m1,
    input  logic                held_valid,
    input  logic                held_bank,
    input  logic [7:0]          region_full,
    input  logic [7:0][1:0]     slot_release,
    input  logic [7:0]          start_due,
    input  logic [7:0][5:0]     words_taken,
    input  logic [7:0]          underrun_done,

    output logic                rd_valid,
    output logic [2:0]          rd_port,
    output logic [6:0]          rd_row,
    output logic                want_valid,
    output logic                want_bank,
    output logic                r2_valid,
    output logic [2:0]          r2_port,
    output logic                r2_discard,
    output logic [7:0]          rows_waiting,
    output logic [7:0]          frame_ready,
    output logic [7:0]          frame_dry,
    output logic [7:0]          discard_start,
    output logic                lead_spare,
    output logic [7:0]          scheduler_idle
);

    localparam int SLOTS_SINGLE = PORT_SLOTS;
    localparam int SLOTS_PAIR   = 2 * PORT_SLOTS;
    localparam int SLOTS_GROUP  = 4 * PORT_SLOTS;
    localparam int USED_BITS    = $clog2(SLOTS_GROUP + 1);

    // ------------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------------

    logic [7:0][6:0]           offset_q;
    logic [7:0][6:0]           row_q;
    logic [7:0]                wrap_q;
    logic [7:0][7:0]           complete_q;
    logic [7:0][7:0]           open_q;
    logic [7:0]                cut_q;
    logic [7:0]                dry_q;
    logic [7:0]                drop_q;
    logic [7:0]                ended_q;
    logic [7:0]                discard_q;
    logic [7:0][USED_BITS-1:0] used_q;
    logic [7:0]                eligible_q;
    logic [7:0]                ready_q;
    logic [7:0]                waiting_q;
    logic [7:0]                idle_q;
    logic [7:0]                mask_q;

    // Writes are counted one cycle after they reach the macros. This keeps the
    // late write enable out of the count update, and a row is never read
    // before it is written.
    logic            written_valid_q;
    logic [2:0]      written_port_q;
    logic            written_last_q;
    logic [6:0]      written_bytes_q;

    always_ff @(posedge clk) begin
        if (!rst_n) written_valid_q <= 1'b0;
        else        written_valid_q <= wr_valid;
    end

    always_ff @(posedge clk) begin
        written_port_q  <= wr_port;
        written_last_q  <= wr_last;
        written_bytes_q <= wr_bytes_m1;
    end

    // ------------------------------------------------------------------------------
    // Choice of port, stage R1
    // ------------------------------------------------------------------------------

    // Each grant is one AND-OR term of the requests and of ahead_q[p], the
    // registered set of ports read before p (see Read order below).
    logic [7:0][7:0] ahead_q;

    function automatic logic [7:0] arbitrate(input logic [7:0] request, input logic [7:0][7:0] order);
        logic [7:0] result;
        for (int p = 0; p < 8; p++) result[p] = request[p] & ~|(request & order[p]);
        return result;
    endfunction

    // The choice is made for each case of the write (none, or one in bank 0
    // or bank 1) from registers alone, and the write, which the ingress chose
    // a cycle ahead and registered, selects among them last.
    logic [7:0]      in_bank [2];
    logic [7:0]      grant_any;
    logic [7:0]      grant_bank [2];
    logic [6:0]      row_any;
    logic [6:0]      row_bank [2];
    logic [7:0]      grant;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            in_bank[0][p] = ~row_q[p][0];
            in_bank[1][p] = row_q[p][0];
        end

        grant_any     = arbitrate(eligible_q, ahead_q);
        grant_bank[0] = arbitrate(eligible_q & in_bank[0], ahead_q);
        grant_bank[1] = arbitrate(eligible_q & in_bank[1], ahead_q);

        row_any     = 7'd0;
        row_bank[0] = 7'd0;
        row_bank[1] = 7'd0;
        for (int p = 0; p < 8; p++) begin
            row_any     = row_any     | ({7{grant_any[p]}} & row_q[p]);
            row_bank[0] = row_bank[0] | ({7{grant_bank[0][p]}} & row_q[p]);
            row_bank[1] = row_bank[1] | ({7{grant_bank[1][p]}} & row_q[p]);
        end
    end

    always_comb begin
        if (!held_valid) begin
            grant    = grant_any;
            rd_valid = |eligible_q;
            rd_row   = row_any;
        end else if (held_bank) begin
            grant    = grant_bank[0];
            rd_valid = |(eligible_q & in_bank[0]);
            rd_row   = {row_bank[0][6:1], 1'b0};
        end else begin
            grant    = grant_bank[1];
            rd_valid = |(eligible_q & in_bank[1]);
            rd_row   = {row_bank[1][6:1], 1'b1};
        end

        rd_port = 3'd0;
        for (int p = 0; p < 8; p++) rd_port = rd_port | ({3{grant[p]}} & p[2:0]);
    end

    // Bank the read of the next cycle is likely to want, from registers
    // alone, so that the ingress can keep its write off that bank. A port
    // passed over for the bank of the write still wants it. Otherwise the
    // port next in order is taken, or the next row of the port read now when
    // no other port is eligible. That row is BASE after the region's last
    // row, which lies in the same bank when ROWS is odd.
    logic [7:0] grant_second;
    logic [6:0] row_second;
    logic [7:0] next_bank;

    always_comb begin
        grant_second = arbitrate(eligible_q & ~grant_any, ahead_q);
        row_second   = 7'd0;
        for (int p = 0; p < 8; p++) row_second = row_second | ({7{grant_second[p]}} & row_q[p]);
        for (int p = 0; p < 8; p++) next_bank[p] = wrap_q[p] ? cfg_base[p][0] : ~row_q[p][0];

        want_valid = |eligible_q;
        if (held_valid && row_any[0] == held_bank) want_bank = row_any[0];
        else if (|grant_second)                    want_bank = row_second[0];
        else                                       want_bank = |(grant_any & next_bank);
    end

    // Ports above the one read come first in the next round
    logic [7:0] mask_next;

    always_comb begin
        for (int p = 0; p < 8; p++) mask_next[p] = rd_valid ? |(grant & ((8'd1 << p) - 8'd1)) : mask_q[p];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask_q   <= 8'd0;
            r2_valid <= 1'b0;
        end else begin
            mask_q   <= mask_next;
            r2_valid <= rd_valid;
        end
        r2_port    <= rd_port;
        r2_discard <= |(grant & drop_q);
    end

    // ------------------------------------------------------------------------------
    // Row counts
    // ------------------------------------------------------------------------------

    logic [7:0]      written;
    logic [7:0]      read;
    logic [7:0][7:0] complete_w;
    logic [7:0][7:0] open_w;
    logic [7:0]      cut_w;
    logic [7:0]      from_complete;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            written[p] = written_valid_q & (written_port_q == p[2:0]);
            read[p]    = rd_valid & grant[p];

            complete_w[p] = complete_q[p];
            open_w[p]     = open_q[p];
            cut_w[p]      = cut_q[p];
            if (written[p] && written_last_q) begin
                complete_w[p] = complete_q[p] + open_q[p] + 8'd1;
                open_w[p]     = 8'd0;
                cut_w[p]      = 1'b0;
            end else if (written[p]) begin
                open_w[p]     = open_q[p] + 8'd1;
            end

            from_complete[p] = complete_w[p] != 8'd0;
        end
    end

    // The decrements are formed ahead of the read and picked by an AND-OR
    // select, which synthesis does not fold back into one late subtractor.
    logic [7:0][7:0] complete_next;
    logic [7:0][7:0] open_next;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            complete_next[p] = ({8{read[p] & from_complete[p]}} & (complete_w[p] - 8'd1))
                             | ({8{~(read[p] & from_complete[p])}} & complete_w[p]);
            open_next[p]     = ({8{read[p] & ~from_complete[p]}} & (open_w[p] - 8'd1))
                             | ({8{~(read[p] & ~from_complete[p])}} & open_w[p]);
        end
    end

    // Each flag is formed both for a read and for none, and the read selects.
    logic [7:0] threshold_hit;
    logic [7:0] start_rule;
    logic [7:0] readable_if_read;
    logic [7:0] readable_if_not;
    logic [7:0] waiting_if_read;
    logic [7:0] waiting_if_not;
    logic [7:0] readable_next;
    logic [7:0] waiting_next;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            threshold_hit[p] = (cfg_threshold[p] != 8'd0) & (open_w[p] >= cfg_threshold[p]);
            start_rule[p]    = (open_w[p] != 8'd0) & (cut_w[p] | threshold_hit[p] | region_full[p]);

            readable_if_not[p] = from_complete[p] | start_rule[p];
            waiting_if_not[p]  = from_complete[p] | (open_w[p] != 8'd0);

            // region_full is registered and still counts the row read now,
            // so it cannot start the open frame behind a complete one.
            if (from_complete[p]) begin
                readable_if_read[p] = (complete_w[p] >= 8'd2) | ((open_w[p] != 8'd0) & (cut_w[p] | threshold_hit[p]));
                waiting_if_read[p]  = (complete_w[p] >= 8'd2) | (open_w[p] != 8'd0);
            end else begin
                readable_if_read[p] = open_w[p] >= 8'd2;
                waiting_if_read[p]  = open_w[p] >= 8'd2;
            end

            readable_next[p] = read[p] ? readable_if_read[p] : readable_if_not[p];
            waiting_next[p]  = read[p] ? waiting_if_read[p]  : waiting_if_not[p];
        end
    end

    // ------------------------------------------------------------------------------
    // Slot use
    // ------------------------------------------------------------------------------

    // used_q + read - release, with the comparisons made on registered values
    // and the late release choosing the result.
    logic [7:0][3:0][USED_BITS-1:0] used_choice;
    logic [7:0][3:0]                free_choice;
    logic [7:0][USED_BITS-1:0]      used_next;
    logic [7:0][3:0]                empty_choice;
    logic [7:0][1:0]                choice;
    logic [7:0][USED_BITS-1:0]      slot_limit;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            if (cfg_lanes[p] == 2'd0 || p % 2 != 0)      slot_limit[p] = USED_BITS'(SLOTS_SINGLE);
            else if (cfg_lanes[p] == 2'd1 || p % 4 != 0) slot_limit[p] = USED_BITS'(SLOTS_PAIR);
            else                                         slot_limit[p] = USED_BITS'(SLOTS_GROUP);
            for (int j = 0; j < 4; j++) begin
                used_choice[p][j]  = used_q[p] + USED_BITS'(j) - USED_BITS'(2);
                free_choice[p][j]  = {1'b0, used_q[p]} + (USED_BITS+1)'(j) < {1'b0, slot_limit[p]} + (USED_BITS+1)'(2);
                empty_choice[p][j] = {1'b0, used_q[p]} + (USED_BITS+1)'(j) == (USED_BITS+1)'(2);
            end
            choice[p] = 2'(({1'b0, read[p]} + 2'd2) - slot_release[p]);
            used_next[p] = used_choice[p][choice[p]];
        end
    end

    // ------------------------------------------------------------------------------
    // Length and last flag of every stored row
    // ------------------------------------------------------------------------------

    // Both are kept at the row the ingress wrote, and looked up again when
    // the row is at R2. The write offset is followed by counting the port's
    // written rows, because discarded beats advance neither pointer.
    logic [7:0][6:0]  write_offset_q;
    logic [127:0]     row_last_q;
    logic [127:0][3:0] row_words_q;
    logic [6:0]       written_offset;
    logic [6:0]       written_row;
    logic [4:0]       written_words;

    // Words the row gives the lanes, less one. A row ending on a word
    // boundary has its terminate column in one more word, and 17 is kept as 16.
    assign written_words  = {1'b0, written_bytes_q[6:3]} + {4'd0, written_bytes_q[2:0] == 3'd7};
    assign written_offset = write_offset_q[written_port_q];
    assign written_row    = cfg_base[written_port_q] + written_offset;

    always_ff @(posedge clk) begin
        if (written_valid_q) begin
            row_last_q[written_row]  <= written_last_q;
            row_words_q[written_row] <= written_words[4] ? 4'd15 : written_words[3:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n || cfg_restart[p]) begin
                write_offset_q[p] <= 7'd0;
            end else if (written[p]) begin
                write_offset_q[p] <= ({1'b0, write_offset_q[p]} + 8'd1 == cfg_rows[p]) ? 7'd0 : write_offset_q[p] + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Rows held in the packer's slots
    // ------------------------------------------------------------------------------

    // A ring per port mirrors the slots. A row enters it at R3, once its
    // length is looked up, and until then counts as 16 words. Its last flag
    // is used from R2 on. Releases take the oldest rows, in the order ring,
    // R3 row, R2 row. A row discarded at R3 is released there and never
    // enters the ring, while the rows before it may still be held. Each ring is a power of two deep and at least as deep
    // as the port's largest slot count, and the entries above it are never
    // addressed.
    localparam int RING_BITS = $clog2(SLOTS_GROUP);
    localparam int RING_SIZE = 1 << RING_BITS;
    localparam int WORD_BITS = $clog2(16 * (SLOTS_GROUP + 1) + 1);

    function automatic logic [RING_BITS-1:0] ring_mask(input int p);
        int slots;
        slots = (p % 4 == 0) ? SLOTS_GROUP : (p % 2 == 0) ? SLOTS_PAIR : SLOTS_SINGLE;
        return RING_BITS'((1 << $clog2(slots)) - 1);
    endfunction

    logic [6:0]                      r2_row_q;
    logic                            r2_last;
    logic                            r3_valid_q;
    logic [2:0]                      r3_port_q;
    logic [3:0]                      r3_words_q;
    logic                            r3_last_q;
    logic [7:0]                      r3_live_q;
    logic                            r3_discard_q;
    logic [7:0]                      r2_here;
    logic [7:0]                      r2_held;
    logic [7:0]                      r3_here;
    logic [7:0]                      r3_gone;
    logic [7:0][RING_SIZE-1:0][3:0]  ring_words_q;
    logic [7:0][RING_SIZE-1:0]       ring_last_q;
    logic [7:0][RING_BITS-1:0]       head_q;
    logic [7:0][USED_BITS-1:0]       count_q;
    logic [7:0][WORD_BITS-1:0]       words_q;
    logic [7:0][USED_BITS-1:0]       ends_q;
    logic [7:0]                      inside_q;

    always_ff @(posedge clk) begin
        r2_row_q   <= rd_row;
        r3_port_q  <= r2_port;
        r3_words_q <= row_words_q[r2_row_q];
        r3_last_q  <= r2_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) r3_discard_q <= 1'b0;
        else        r3_discard_q <= r2_valid & r2_discard;
    end

    assign r2_last = row_last_q[r2_row_q];

    always_ff @(posedge clk) begin
        if (!rst_n) r3_valid_q <= 1'b0;
        else        r3_valid_q <= r2_valid;
    end

    function automatic logic [RING_BITS-1:0] ring_step(input logic [RING_BITS-1:0] index, input logic [RING_BITS-1:0] step,
                                                       input int p);
        return (index + step) & ring_mask(p);
    endfunction

    // Entry k of each table stands for k rows released in this cycle
    logic [7:0][1:0][4:0]            oldest_words;
    logic [7:0][1:0]                 oldest_last;
    logic [7:0][2:0][WORD_BITS-1:0]  words_kept;
    logic [7:0][2:0][USED_BITS-1:0]  ends_kept;
    logic [7:0][2:0][USED_BITS-1:0]  count_kept;
    logic [7:0][2:0][RING_BITS-1:0]  head_kept;
    logic [7:0][2:0]                 r3_kept;
    logic [7:0][2:0]                 r2_kept;
    logic [7:0][WORD_BITS-1:0]       words_base;
    logic [7:0][USED_BITS-1:0]       ends_base;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            r2_here[p] = r2_valid & (r2_port == p[2:0]);
            r2_held[p] = r2_here[p] & ~r2_discard;
            r3_here[p] = r3_valid_q & (r3_port_q == p[2:0]) & r3_live_q[p] & ~r3_discard_q;
            r3_gone[p] = r3_valid_q & (r3_port_q == p[2:0]) & r3_discard_q;

            // The two oldest rows, as the list ring, R3 row, R2 row
            for (int i = 0; i < 2; i++) begin
                if (USED_BITS'(i) < count_q[p]) begin
                    oldest_words[p][i] = {1'b0, ring_words_q[p][ring_step(head_q[p], RING_BITS'(i), p)]} + 5'd1;
                    oldest_last[p][i]  = ring_last_q[p][ring_step(head_q[p], RING_BITS'(i), p)];
                end else if (USED_BITS'(i) == count_q[p] && r3_here[p]) begin
                    oldest_words[p][i] = {1'b0, r3_words_q} + 5'd1;
                    oldest_last[p][i]  = r3_last_q;
                end else begin
                    oldest_words[p][i] = 5'd16;
                    oldest_last[p][i]  = 1'b0;
                end
            end

            words_base[p] = words_q[p] + (r3_here[p] ? WORD_BITS'({1'b0, r3_words_q} + 5'd1) - WORD_BITS'(16) : '0)
                                       - (r3_gone[p] ? WORD_BITS'(16) : '0);
            ends_base[p]  = ends_q[p] + USED_BITS'(r3_here[p] & r3_last_q);

            for (int k = 0; k < 3; k++) begin
                words_kept[p][k] = words_base[p];
                ends_kept[p][k]  = ends_base[p];
                for (int i = 0; i < k; i++) begin
                    words_kept[p][k] = words_kept[p][k] - WORD_BITS'(oldest_words[p][i]);
                    ends_kept[p][k]  = ends_kept[p][k] - USED_BITS'(oldest_last[p][i]);
                end
                r3_kept[p][k]    = r3_here[p] & (USED_BITS'(k) <= count_q[p]);
                r2_kept[p][k]    = r2_here[p] & (USED_BITS'(k) <= count_q[p] + USED_BITS'(r3_here[p]));
                count_kept[p][k] = (USED_BITS'(k) < count_q[p]) ? count_q[p] - USED_BITS'(k) : '0;
                head_kept[p][k]  = ring_step(head_q[p], (USED_BITS'(k) < count_q[p]) ? RING_BITS'(k) : RING_BITS'(count_q[p]), p);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (r3_here[p]) begin
                ring_words_q[p][ring_step(head_q[p], RING_BITS'(count_q[p]), p)] <= r3_words_q;
                ring_last_q[p][ring_step(head_q[p], RING_BITS'(count_q[p]), p)]  <= r3_last_q;
            end
        end
    end

    // A discarded R3 row is one of the releases, so the packer released one
    // fewer from the slots
    logic [7:0][1:0] release_count;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            if (r3_gone[p]) release_count[p] = {1'b0, slot_release[p][1]};
            else            release_count[p] = slot_release[p][1] ? 2'd2 : slot_release[p];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n || cfg_restart[p]) begin
                head_q[p]    <= '0;
                count_q[p]   <= '0;
                words_q[p]   <= '0;
                ends_q[p]    <= '0;
                r3_live_q[p] <= 1'b0;
                inside_q[p]  <= 1'b0;
            end else begin
                head_q[p]    <= head_kept[p][release_count[p]];
                count_q[p]   <= count_kept[p][release_count[p]] + USED_BITS'(r3_kept[p][release_count[p]]);
                words_q[p]   <= words_kept[p][release_count[p]] + (read[p] ? WORD_BITS'(16) : '0);
                ends_q[p]    <= ends_kept[p][release_count[p]];
                r3_live_q[p] <= r2_kept[p][release_count[p]];
                if (r2_here[p]) inside_q[p] <= ~r2_last;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Read order
    // ------------------------------------------------------------------------------

    // Ports are read in three classes, then by key, then round robin after
    // the last read, and the whole order is registered in ahead_q. The key is
    // the cycles of words held at the port's lane count, less the words the
    // packer has already planned from its head rows (words_taken). It is
    // formed from registers and the read of this cycle, so the releases of
    // this cycle count one cycle later.
    //
    //   class 0   next row continues a frame, or start_due, with key <= URGENT_KEY
    //             above one lane unless the frame is read before it is stored,
    //             or, above one lane, the next row is a first row and
    //             key <= BOUNDARY_KEY
    //   class 1   slots end on a frame boundary, one end held at most, or
    //             the next row is a first row and key <= BOUNDARY_KEY
    //   class 2   every other port
    //
    // A port holding several frame ends whose words run low ranks with the
    // ports at a boundary, because a deletion request can still remove the
    // idle columns owed before its last terminate and call for the next
    // first row within a few cycles, too late for start_due.
    //
    // A port in class 0 runs a lane dry inside the frame if it is passed
    // over for long. A port at a boundary stalls in the gap, unless the
    // frame's terminate is the first word of a lane pair with no idle owed,
    // because only the next start column can then complete the pair. The
    // packer raises start_due for that case once the frame's last row is
    // held. Above one lane a row lasts two to four windows, which is often
    // too short for that warning, so a port of two or more lanes whose next
    // row is a first row competes by key with the continuing frames once
    // its words run low. A 1-lane port stays in class 1 there, because its
    // continuing frames have no key limit and ran dry when boundary ports of
    // lower key took their reads. The continuation rows of all ports together
    // never need more than one read a cycle, because eight lanes take at most
    // one full row a cycle.
    //
    // A 1-lane port has no key limit. It becomes eligible with three rows
    // held, about 22 cycles of words (the key stops at 15), and its row
    // must be read about 5 cycles before those run out. The wait is
    // not bounded by the port count, since other ports of the class can take
    // several reads each and reads are lost to the held write's bank, so the
    // fourth slot of each port number is its margin.
    // A wider port above URGENT_KEY holds three rows or more and waits behind
    // the ports at a frame boundary, whose next first row is due sooner. A
    // frame read before its last row is stored has no key limit, because its
    // rows must reach the slots within DRY_CYCLES of being written.
    localparam logic [3:0] URGENT_KEY   = 4'd12;
    localparam logic [3:0] BOUNDARY_KEY = 4'd8;

    // Cycles of the words not yet taken at the port's lane count, two words
    // a lane each cycle
    function automatic logic [3:0] supply_key(input logic [WORD_BITS-1:0] words, input logic [5:0] taken,
                                              input logic [1:0] lanes);
        logic [WORD_BITS-1:0] left, cycles;
        left   = (words > WORD_BITS'(taken)) ? words - WORD_BITS'(taken) : '0;
        cycles = left >> ({1'b0, lanes} + 3'd1);
        return (cycles > WORD_BITS'(15)) ? 4'd15 : cycles[3:0];
    endfunction

    logic [7:0]                inside_w;
    logic [7:0]                ends_low;
    logic [7:0]                boundary;
    logic [7:0][3:0]           key_idle;
    logic [7:0][3:0]           key_read;
    logic [7:0][3:0]           key;
    (* keep *)
    logic [7:0][5:0]           rank_next;
    logic [7:0][7:0]           round_robin;
    logic [7:0][7:0]           ahead_next;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            inside_w[p]   = r2_here[p] ? ~r2_last : inside_q[p];
            ends_low[p]   = ((ends_q[p] == '0) & ~(r3_here[p] & r3_last_q & r2_held[p] & r2_last)) |
                            ((ends_q[p] == USED_BITS'(1)) & ~(r3_here[p] & r3_last_q) & ~(r2_held[p] & r2_last));
            boundary[p]   = ~inside_w[p] & ends_low[p];
            key_idle[p]   = supply_key(words_q[p], words_taken[p], cfg_lanes[p]);
            key_read[p]   = supply_key(words_q[p] + WORD_BITS'(16), words_taken[p], cfg_lanes[p]);
            key[p]        = read[p] ? key_read[p] : key_idle[p];

            if ((inside_w[p] | start_due[p]) & (cfg_lanes[p] == 2'd0 | key[p] <= URGENT_KEY | cut_q[p]) |
                ~inside_w[p] & key[p] <= BOUNDARY_KEY & cfg_lanes[p] != 2'd0)
                                            rank_next[p] = {2'd0, key[p]};
            else if (boundary[p] | ~inside_w[p] & key[p] <= BOUNDARY_KEY)
                                            rank_next[p] = {2'd1, key[p]};
            else                            rank_next[p] = {2'd2, key[p]};
        end

        for (int p = 0; p < 8; p++) begin
            for (int q = 0; q < 8; q++) begin
                round_robin[p][q] = (q != p) & ((mask_next[q] & ~mask_next[p]) | ((mask_next[q] == mask_next[p]) & (q < p)));
                ahead_next[p][q]  = (rank_next[q] < rank_next[p]) | ((rank_next[q] == rank_next[p]) & round_robin[p][q]);
            end
        end
    end

    always_ff @(posedge clk) ahead_q <= ahead_next;

    // ------------------------------------------------------------------------------
    // Frames out of rows
    // ------------------------------------------------------------------------------

    // A frame read before its last row was stored is out of rows once its
    // next row is not written and the words held for the port last fewer
    // than DRY_CYCLES at its lane count. A row written one cycle earlier
    // still reaches its slot in time, since eligibility, R1 to R3, four
    // reads lost to the bank of the write and one read of each other port
    // take at most 17 - k cycles. From then on the port's reads are
    // discarded at R3 up to the frame's last row, the ingress drops the rest
    // of the frame, and the packer ends the frame once the rows it holds are
    // sent. The next frame is read only after that.
    function automatic logic [7:0] dry_words(input logic [1:0] lanes);
        case (lanes)
            2'd0:    return 8'd32;
            2'd1:    return 8'd60;
            2'd2:    return 8'd104;
            default: return 8'd144;
        endcase
    endfunction

    function automatic logic supply_short(input logic [WORD_BITS-1:0] words, input logic [5:0] taken,
                                          input logic [1:0] lanes);
        logic [WORD_BITS-1:0] left;
        left = (words > WORD_BITS'(taken)) ? words - WORD_BITS'(taken) : '0;
        return left < WORD_BITS'(dry_words(lanes));
    endfunction

    logic [7:0] short_idle;
    logic [7:0] short_read;
    logic [7:0] none_left;
    logic [7:0] dry_set;
    logic [7:0] dry_next;
    logic [7:0] drop_next;
    logic [7:0] ended_next;
    logic [7:0] tail_read;
    logic [7:0] read_hold;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            short_idle[p] = supply_short(words_q[p], words_taken[p], cfg_lanes[p]);
            short_read[p] = supply_short(words_q[p] + WORD_BITS'(16), words_taken[p], cfg_lanes[p]);
            none_left[p]  = ~from_complete[p] & (read[p] ? open_w[p] == 8'd1 : open_w[p] == 8'd0);

            dry_set[p]    = (cut_w[p] | read[p]) & none_left[p] & (read[p] ? short_read[p] : short_idle[p]) &
                            ~dry_q[p] & ~drop_q[p];
            tail_read[p]  = r2_here[p] & r2_discard & r2_last;
            dry_next[p]   = (dry_q[p] & ~underrun_done[p]) | dry_set[p];
            drop_next[p]  = (drop_q[p] & ~tail_read[p]) | dry_set[p];

            // Every row kept for the frame is in a slot once none is at R1 or
            // R2. The flag and the eligibility below are formed from the
            // registered state, a cycle after the decision, to keep
            // words_taken out of them.
            ended_next[p] = dry_q[p] & ~underrun_done[p] & ~(read[p] & ~drop_q[p]) & ~r2_held[p];

            // A discarded read is followed by a free cycle, in which its last
            // flag is seen at R2, and after the frame's last row the port
            // waits for the packer's underrun.
            read_hold[p]  = (read[p] & drop_q[p]) | (dry_q[p] & ~underrun_done[p] & ~(drop_q[p] & ~tail_read[p]));
        end
    end

    // ------------------------------------------------------------------------------
    // Spare lead of port 0
    // ------------------------------------------------------------------------------

    // A load of the write hold at eight lanes costs port 0 a row of its
    // writes when the ingress empties the hold, and a read when it does not.
    // The ingress empties the hold, refusing one beat, only while the words held
    // for the port and the rows of its open frame would outlast the 8-lane
    // DRY_CYCLES after two such delays, the one that loaded the hold and the
    // next, with one row more for a short last row counted as 16 words
    // before its lookup. Rows of complete frames are not counted, since their
    // last rows can be short.
    localparam int SPARE_WORDS = 144 + 3 * 16;

    logic [WORD_BITS-1:0] held_words;
    logic [9:0]           lead_words;
    logic                 spare_q;

    always_comb begin
        held_words = (words_q[0] > WORD_BITS'(words_taken[0])) ? words_q[0] - WORD_BITS'(words_taken[0]) : '0;
        lead_words = {{(10 - WORD_BITS){1'b0}}, held_words} + {2'b00, open_q[0][3:0], 4'd0};
    end

    always_ff @(posedge clk) begin
        if (!rst_n || cfg_restart[0]) spare_q <= 1'b0;
        else                          spare_q <= (open_q[0] >= 8'd12) | (lead_words >= 10'(SPARE_WORDS));
    end

    assign lead_spare = spare_q;

    // ------------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------------

    // wrap_q marks the region's last row, so the wrap is known from a flop
    logic [7:0]      wrap_next;
    logic [7:0][6:0] offset_advance;
    logic [7:0][6:0] row_advance;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            offset_advance[p] = wrap_q[p] ? 7'd0 : offset_q[p] + 7'd1;
            row_advance[p]    = wrap_q[p] ? cfg_base[p] : row_q[p] + 7'd1;
            wrap_next[p]      = wrap_q[p] ? cfg_rows[p] == 8'd1 : {1'b0, offset_q[p]} + 8'd2 == cfg_rows[p];
        end
    end

    // ------------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n || cfg_restart[p]) begin
                offset_q[p]   <= 7'd0;
                row_q[p]      <= rst_n ? cfg_base[p] : 7'd0;
                wrap_q[p]     <= rst_n && cfg_rows[p] == 8'd1;
                complete_q[p] <= 8'd0;
                open_q[p]     <= 8'd0;
                cut_q[p]      <= 1'b0;
                dry_q[p]      <= 1'b0;
                drop_q[p]     <= 1'b0;
                ended_q[p]    <= 1'b0;
                discard_q[p]  <= 1'b0;
                used_q[p]     <= '0;
                eligible_q[p] <= 1'b0;
                ready_q[p]    <= 1'b0;
                waiting_q[p]  <= 1'b0;
                idle_q[p]     <= 1'b1;
            end else begin
                if (read[p]) begin
                    offset_q[p] <= offset_advance[p];
                    row_q[p]    <= row_advance[p];
                    wrap_q[p]   <= wrap_next[p];
                end

                complete_q[p] <= complete_next[p];
                open_q[p]     <= open_next[p];
                cut_q[p]      <= cut_w[p] | (read[p] & ~from_complete[p]);
                dry_q[p]      <= dry_next[p];
                drop_q[p]     <= drop_next[p];
                ended_q[p]    <= ended_next[p];
                discard_q[p]  <= dry_set[p];
                used_q[p]     <= used_next[p];

                eligible_q[p] <= cfg_present[p] & readable_next[p] & free_choice[p][choice[p]] & ~read_hold[p];
                ready_q[p]    <= readable_next[p];
                waiting_q[p]  <= waiting_next[p] | (wr_valid & (wr_port == p[2:0]));
                idle_q[p]     <= ~waiting_next[p] & ~(wr_valid & (wr_port == p[2:0])) & empty_choice[p][choice[p]];
            end
        end
    end

    // Rows behind a frame out of rows are not read before its underrun, so
    // the packer does not wait for them to start the frame.
    assign rows_waiting   = waiting_q & ~ended_q;
    assign frame_ready    = ready_q;
    assign frame_dry      = ended_q;
    assign discard_start  = discard_q;
    assign scheduler_idle = idle_q;

    // ------------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------------

    logic [7:0] release_overrun;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            release_overrun[p] = {{USED_BITS{1'b0}}, slot_release[p]} > {2'b00, used_q[p]} + {{(USED_BITS+1){1'b0}}, read[p]};
        end
    end

    never_read_held_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(rd_valid && held_valid && rd_row[0] == held_bank));

    single_grant: assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0(grant));

    release_within_use: assert property (@(posedge clk) disable iff (!rst_n)
        release_overrun == 8'd0);

endmodule
