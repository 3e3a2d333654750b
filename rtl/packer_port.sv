// ==============================================================================
// packer_port.sv    Window control and assembly of one port
// ==============================================================================

module packer_port #(
    parameter int MAX_LANES = 8,
    parameter int SLOTS     = 12
) (
    input  logic                                   clk,
    input  logic                                   rst_n,

    input  logic                                   restart,
    input  logic                                   present,
    input  logic                                   enable,
    input  logic [1:0]                             lanes,
    input  logic [1:0]                             gap_floor,

    input  logic                                   advance,
    input  logic [3:0]                             queue_valid,
    input  logic [2:0][4:0]                        queue_len,
    input  logic [2:0]                             queue_last,
    input  logic [2:0][2:0]                        queue_tail,
    input  logic [1:0]                             queue_extra,
    input  logic [SLOTS-1:0]                       queue_ends,
    input  logic [SLOTS-1:1]                       queue_held,
    input  logic [SLOTS-1:0]                       queue_odd,
    input  logic [SLOTS-1:0][2:0]                  queue_tails,
    input  logic                                   queue_full,

    input  logic                                   rows_waiting,
    input  logic                                   frame_ready,
    input  logic                                   frame_dry,
    input  logic                                   row_arriving,
    input  logic                                   row_following,
    input  logic                                   row_ends,
    input  logic                                   row_odd,
    input  logic [2:0]                             row_tail,
    input  logic                                   delete_some,
    input  logic                                   delete_more,

    output logic                                   release_row,
    output logic                                   release_due,
    output logic [1:0]                             delete_owed,
    output logic                                   delete_all,
    output logic                                   underrun,
    output logic                                   start_due,
    output logic [5:0]                             words_taken,
    output logic [2*MAX_LANES-1:0][31:0]           win_pick,
    output logic [3:0]                             win_turn,
    output logic [3:0]                             win_phase,
    output logic                                   win_from_q1,
    output logic                                   win_from_q0,
    output logic [4:0]                             win_width,
    output logic [2*MAX_LANES-1:0]                 win_cur,
    output logic [2*MAX_LANES-1:0]                 win_next,
    output logic [2*MAX_LANES-1:0][1:0]            win_fixed,
    output logic [2*MAX_LANES-1:0][3:0]            win_code,
    output logic [2*MAX_LANES-1:0]                 win_valid,
    output logic                                   stopped
);

    localparam int POSITIONS = 2 * MAX_LANES;
    localparam int POS_BITS  = $clog2(POSITIONS);

    localparam logic [1:0] FIXED_IDLE  = 2'd0;
    localparam logic [1:0] FIXED_START = 2'd1;
    localparam logic [1:0] FIXED_ERROR = 2'd2;
    localparam logic [1:0] FIXED_TERM  = 2'd3;

    localparam logic [3:0] CODE_DATA  = 4'h0;
    localparam logic [3:0] CODE_IDLE  = 4'h1;
    localparam logic [3:0] CODE_START = 4'h2;
    localparam logic [3:0] CODE_ERROR = 4'h3;
    localparam logic [3:0] CODE_TERM  = 4'h8;

    // Entry c of a window of W words holds a word of Q0 | Q1 (index 16 and
    // up is Q1) whose index is c mod W, so only those words are picked.
    function automatic bit class_word(int c, int index);
        bit hit;
        hit = 1'b0;
        for (int size = 2; size <= POSITIONS; size = size * 2)
            if (c < size && index % size == c && index < 16 + size)
                hit = 1'b1;
        return hit;
    endfunction

    // ------------------------------------------------------------------------------
    // Port state and window plan
    // ------------------------------------------------------------------------------

    logic                in_frame_q;
    logic [4:0]          cur_q;
    logic [1:0]          owed_q;
    logic [1:0]          gap_idles_q;
    logic [2:0]          deficit_q;
    logic [POS_BITS-1:0] ptr_q;
    logic                zombie_q;
    logic                started_q;
    logic                term_due_q;

    logic                in_frame_d;
    logic [4:0]          cur_d;
    logic [1:0]          owed_d;
    logic [1:0]          gap_idles_d;
    logic [2:0]          deficit_d;
    logic [POS_BITS-1:0] ptr_d;
    logic                zombie_d;
    logic                started_d;
    logic                term_due_d;

    // The plan register holds the window that the data stage assembles in
    // the next advance. Its release of Q0 is reported only then, because the
    // slot rows must stay in place until they are read.
    logic                         plan_release_q;
    logic [POS_BITS-1:0]          plan_ptr_q;
    logic [POS_BITS-1:0]          plan_turn_q;
    logic [POSITIONS-1:0][31:0]   plan_pick_q;
    logic [4:0]                   plan_cur_words_q;
    logic                         plan_cur_end_q;
    logic [2:0]                   plan_end_tail_q;
    logic                         plan_end_extra_q;
    logic                         plan_error_q;
    logic                         plan_term_q;
    logic [POS_BITS-1:0]          plan_term_pos_q;
    logic                         plan_start_q;
    logic                         plan_start_col_q;
    logic [4:0]                   plan_start_pos_q;
    logic                         plan_append_q;
    logic [4:0]                   plan_append_pos_q;
    logic [4:0]                   plan_data_pos_q;
    logic [4:0]                   plan_next_words_q;
    logic                         plan_next_ends_q;
    logic [2:0]                   plan_next_tail_q;
    logic                         plan_from_q1_q;
    logic                         plan_from_q0_q;
    logic [4:0]                   plan_total_q;

    // ------------------------------------------------------------------------------
    // Window size
    // ------------------------------------------------------------------------------

    // Taken from the configuration one cycle late. A change of lanes always
    // comes with a restart, which holds the port empty for that cycle.
    logic [4:0]          win_size;
    logic [POS_BITS-1:0] win_mask;

    always_ff @(posedge clk) begin
        logic [2:0] size_log;
        size_log = {1'b0, lanes} + 3'd1;
        if (size_log > 3'(POS_BITS)) size_log = 3'(POS_BITS);
        win_size <= 5'd1 << size_log;
        win_mask <= POS_BITS'((5'd1 << size_log) - 5'd1);
    end

    // ------------------------------------------------------------------------------
    // Queue seen through the pending release
    // ------------------------------------------------------------------------------

    logic       v0, v1, v2, last0, last1, extra0;
    logic [4:0] len0, len1;
    logic [2:0] tail0, tail1;

    always_comb begin
        if (plan_release_q) begin
            v0     = queue_valid[1];
            v1     = queue_valid[2];
            v2     = queue_valid[3];
            last0  = queue_last[1];
            last1  = queue_last[2];
            len0   = queue_len[1];
            len1   = queue_len[2];
            tail0  = queue_tail[1];
            tail1  = queue_tail[2];
            extra0 = queue_extra[1];
        end else begin
            v0     = queue_valid[0];
            v1     = queue_valid[1];
            v2     = queue_valid[2];
            last0  = queue_last[0];
            last1  = queue_last[1];
            len0   = queue_len[0];
            len1   = queue_len[1];
            tail0  = queue_tail[0];
            tail1  = queue_tail[1];
            extra0 = queue_extra[0];
        end
    end

    // ------------------------------------------------------------------------------
    // Current frame
    // ------------------------------------------------------------------------------

    // A row that is not the last of its frame always holds 16 words, so the
    // words a window takes from Q1 follow from cur alone.
    logic [5:0] cur_end, over;
    logic [4:0] rem0, room_q0, room_q1, error_pos, term_pos;
    logic       fin0, ends0, into1, ends1, short, out_of_rows, term_late, stall_underrun, stall;

    always_comb begin
        cur_end = {1'b0, cur_q} + {1'b0, win_size};
        over    = cur_end - 6'd16;
        rem0    = len0 - cur_q;
        room_q0 = 5'(cur_end - {1'b0, len0});
        room_q1 = 5'(over - {1'b0, len1});

        fin0           = in_frame_q && v0 && {1'b0, len0} <= cur_end;
        ends0          = fin0 && last0;
        into1          = fin0 && !last0 && over != 6'd0;
        ends1          = into1 && v1 && last1 && {1'b0, len1} <= over;
        short          = into1 && !v1 && !frame_dry;
        stall          = in_frame_q && !v0 && !frame_dry;

        // A frame out of rows places its error column right after its last
        // held words, in the same window, and the terminate after it. A
        // terminate that would be the lone first word at the end of the
        // window waits for the next window, so that its pair can be
        // completed there.
        out_of_rows    = in_frame_q && frame_dry && (!v0 || into1 && !v1);
        error_pos      = v0 ? rem0 : 5'd0;
        term_late      = out_of_rows && !term_due_q && error_pos + {4'd0, ptr_q[0]} >= win_size - 5'd1;
        term_pos       = term_due_q ? 5'd0 : error_pos + 5'd1;
        stall_underrun = out_of_rows && !term_late;
    end

    // ------------------------------------------------------------------------------
    // Gap after a frame, by case
    // ------------------------------------------------------------------------------

    // Group A: the frame ends in Q0, or the port starts the window in a gap.
    // Both may start the next frame. Group B: the frame ends in Q1, or runs
    // out of rows. Neither starts a frame. Each group is planned in full and
    // the case selects late.
    typedef struct packed {
        logic [1:0] owed_later;
        logic [1:0] deleted;
        logic       fill_all;
        logic [4:0] start_pos;
        logic       start;
        logic       next_ends;
        logic       next_short;
        logic       quiet;
        logic [4:0] next_words;
        logic       withhold;
        logic [4:0] total;
        logic [1:0] gap_idles;
    } gap_plan_t;

    // Gap plan for a window whose owed columns fit, owed_now of them placed
    // now and none left for later. The first free position (pos) and the
    // room less the next frame's words and start column (spare) are formed
    // in parallel with the room, so the sums and the fit of the next frame
    // do not wait for it.
    function automatic gap_plan_t plan_fit(
        logic [4:0] room, logic [4:0] pos, logic [5:0] spare, logic [4:0] ends_total,
        logic [1:0] owed_now, logic [1:0] base, logic allow,
        logic next_valid, logic next_last, logic [4:0] next_len,
        logic [4:0] size, logic [1:0] floor_cols, logic hold, logic enabled, logic ptr_odd, logic started
    );
        gap_plan_t  plan;
        logic [1:0] wait_base, wait_floor;
        logic [4:0] idle_words;
        logic [2:0] wait_sum;
        logic [4:0] left;
        logic       ready, waiting, odd_fill, fits, fits_short;
        logic [3:0] count;

        plan.owed_later = 2'd0;
        plan.deleted    = 2'd0;
        left            = room - {3'd0, owed_now};
        plan.start_pos  = pos + {3'd0, owed_now};

        // The plan is used only when owed_now fits the room, so left does
        // not wrap and the next frame fits exactly when spare covers owed_now.
        fits           = !spare[5] && spare[4:0] >= {3'd0, owed_now};
        fits_short     = !spare[5] && spare[4:0] > {3'd0, owed_now};

        ready          = allow && room != {3'd0, owed_now};
        plan.start     = ready && next_valid;
        plan.next_ends = plan.start && next_last && fits;
        plan.next_short = plan.start && next_last && fits_short;
        plan.next_words = !plan.start ? 5'd0 : plan.next_ends ? next_len : left - {4'd0, !started};

        waiting         = ready && !next_valid && !hold && enabled && !started;
        odd_fill        = ready && !next_valid && !hold && !enabled && !started && (ptr_odd ^ plan.start_pos[0]);
        idle_words = waiting ? left - {4'd0, ptr_odd} : {4'd0, odd_fill};

        // An idle column must not wait as the lone first word of a lane pair
        // while the port stalls, because it could then be sent long after a
        // deletion request that it should have served. The last owed column
        // of a stalled window is held back to the next window instead, and
        // waiting idle columns stop at an even stream position.
        plan.withhold = !plan.start && !waiting && !odd_fill && owed_now != 2'd0 && (ptr_odd ^ plan.start_pos[0]);

        // Waiting idle columns fill the window up to an even position
        if (plan.start)   plan.total = plan.next_ends ? ends_total + {3'd0, owed_now} : size;
        else if (waiting) plan.total = size - {4'd0, ptr_odd};
        else              plan.total = plan.start_pos + {4'd0, odd_fill} - {4'd0, plan.withhold};

        // A removed waiting idle column is replaced by the next one, so one
        // waiting column above the floor serves every request still pending.
        wait_sum      = {1'b0, base} + {1'b0, owed_now};
        wait_base     = wait_sum > 3'd3 ? 2'd3 : wait_sum[1:0];
        wait_floor    = floor_cols > wait_base ? floor_cols - wait_base : 2'd0;
        plan.fill_all = waiting && idle_words > {3'd0, wait_floor};
        plan.quiet    = owed_now == 2'd0 && !waiting && !odd_fill;

        count = {2'b0, base} + {2'b0, owed_now} +
                (idle_words > 5'd3 ? 4'd3 : idle_words[3:0]) - {3'd0, plan.withhold};
        plan.gap_idles = count > 4'd3 ? 2'd3 : count[1:0];
        return plan;
    endfunction

    // The columns placed after deletions come late, from the rate adapter,
    // so the plan is formed for each count that fits the room and the count
    // selects last. Columns that do not fit leave the window full.
    function automatic gap_plan_t plan_gap(
        logic [4:0] room, logic [4:0] pos, logic [1:0] owed, logic [1:0] base, logic allow,
        logic next_valid, logic next_last, logic [4:0] next_len,
        logic [4:0] size, logic [1:0] floor_cols, logic some, logic more, logic hold, logic enabled, logic ptr_odd,
        logic started
    );
        gap_plan_t  plan;
        gap_plan_t  fit [4];
        logic [1:0] floor_left, floor_kept, deletable, deleted, placed;
        logic [2:0] over_idles;
        logic [4:0] next_size, ends_total;
        logic [5:0] spare;

        next_size  = next_len + {4'd0, !started};
        spare      = {1'b0, room} - {1'b0, next_size};
        ends_total = pos + next_size;

        for (int k = 0; k < 4; k++)
            fit[k] = plan_fit(room, pos, spare, ends_total, 2'(k), base, allow, next_valid, next_last, next_len,
                              size, floor_cols, hold, enabled, ptr_odd, started);

        floor_left   = floor_cols > base ? floor_cols - base : 2'd0;
        floor_kept   = floor_left < owed ? floor_left : owed;
        deletable    = owed - floor_kept;
        if (deletable == 2'd0 || !some)        deleted = 2'd0;
        else if (deletable == 2'd1 || !more)   deleted = 2'd1;
        else                                   deleted = 2'd2;
        placed       = owed - deleted;

        if (room < {3'd0, placed}) begin
            over_idles      = {1'b0, base} + {1'b0, room[1:0]};
            plan            = '0;
            plan.owed_later = placed - room[1:0];
            plan.start_pos  = size;
            plan.total      = size;
            plan.gap_idles  = over_idles > 3'd3 ? 2'd3 : over_idles[1:0];
        end else begin
            plan = fit[placed];
        end
        plan.deleted = deleted;
        return plan;
    endfunction

    function automatic logic [4:0] deficit_sum(logic [2:0] deficit, logic [2:0] tail);
        return {2'b0, deficit} + {2'b0, tail} + 5'd4;
    endfunction

    logic       hold;
    logic [4:0] sum_q0, sum_q1, sum_cut, sum_next;
    logic [4:0] room_a, room_b, pos_a, pos_b;
    logic [1:0] owed_a, owed_b, base_a;
    logic [2:0] deficit_a, deficit_b;
    logic       from_q1, next_held, ends_held, next_valid, next_last;
    logic       follow_held;

    // Frame ends held, and frame ends with a held row after them, in each of
    // the four views of the queue. The pending release and the frame state
    // select the view last, so the wide OR trees start at the slot flags.
    logic [SLOTS-2:0] end_pairs;
    logic [SLOTS-2:0] end_follows;
    logic [SLOTS+3:1] held_four;
    logic [1:0][1:0]  ends_any, pairs_any, follows_any;

    assign held_four = {4'd0, queue_held};

    always_comb begin
        for (int i = 0; i < SLOTS - 1; i++) end_pairs[i] = queue_ends[i] && queue_held[i + 1];
        for (int i = 0; i < SLOTS - 1; i++) end_follows[i] = queue_ends[i] && held_four[i + 4];
        for (int r = 0; r < 2; r++) begin
            for (int f = 0; f < 2; f++) begin
                ends_any[r][f]  = 1'b0;
                pairs_any[r][f] = 1'b0;
                for (int i = r + f; i < SLOTS - 1 + r; i++) ends_any[r][f] = ends_any[r][f] | queue_ends[i];
                follows_any[r][f] = 1'b0;
                for (int i = r + f; i < SLOTS - 2 + r; i++) pairs_any[r][f] = pairs_any[r][f] | end_pairs[i];
                for (int i = r + f; i < SLOTS - 2 + r; i++) follows_any[r][f] = follows_any[r][f] | end_follows[i];
            end
        end
    end
    logic [4:0] next_len;
    logic [2:0] next_tail;
    gap_plan_t  plan_a, plan_b;

    // Fifth row of the next frame held, for the start rule at eight lanes
    localparam int AHEAD_ROWS = 4;

    logic rows_ahead;

    if (SLOTS > AHEAD_ROWS + 2) begin : g_ahead
        assign rows_ahead = queue_held[32'(plan_release_q) + 32'(in_frame_q || zombie_q) + AHEAD_ROWS];
    end else begin : g_no_ahead
        assign rows_ahead = 1'b1;
    end

    always_comb begin
        hold = frame_ready || row_arriving;

        sum_q0  = deficit_sum(deficit_q, tail0);
        sum_q1  = deficit_sum(deficit_q, tail1);
        sum_cut = deficit_sum(deficit_q, 3'd0);

        room_a    = in_frame_q ? room_q0 : win_size;
        pos_a     = in_frame_q ? rem0 : 5'd0;
        owed_a    = in_frame_q ? sum_q0[4:3] : owed_q;
        base_a    = in_frame_q ? 2'd0 : gap_idles_q;
        deficit_a = in_frame_q ? sum_q0[2:0] : deficit_q;

        room_b    = stall_underrun ? win_size - term_pos - 5'd1 : room_q1;
        pos_b     = stall_underrun ? term_pos + 5'd1 : 5'd16 + len1 - cur_q;
        owed_b    = stall_underrun ? sum_cut[4:3] : sum_q1[4:3];
        deficit_b = stall_underrun ? sum_cut[2:0] : sum_q1[2:0];

        from_q1    = in_frame_q || zombie_q;
        next_last  = from_q1 ? last1 : last0;
        next_len   = from_q1 ? len1 : len0;
        next_tail  = from_q1 ? tail1 : tail0;
        next_held  = from_q1 ? v1 : v0;
        ends_held   = ends_any[plan_release_q][from_q1];
        follow_held = win_size[3] ? follows_any[plan_release_q][from_q1] : pairs_any[plan_release_q][from_q1];

        // Below eight lanes a frame starts only once its last row is held,
        // and the row after it too while another frame is ready, because a
        // row read late leaves the lanes dry inside the frame. At four lanes
        // the four rows after it must be held, because each short frame
        // behind it may have to complete a lone terminate's pair within a
        // window or two, which needs its own first two rows, and a read takes
        // longer than that. The port then stalls in the gap instead. At eight
        // lanes, which need a read every cycle, a frame starts once its last
        // row or its first five rows are held. The four rows of slack cover
        // reads lost to the bank of the write, which the port cannot make up
        // inside the frame. The wait ends when the slots are full or no
        // stored row is left to read, which keeps cut-through frames and
        // underruns going. Slots count as full only once a pending release
        // has freed its slot, and a terminate waiting as the first word of a
        // lane pair starts the next frame as soon as its first row is held
        // (its first two rows at four and eight lanes), because only the
        // start column can complete that pair.
        next_valid = next_held && ((ends_held && (follow_held || !frame_ready)) || (queue_full && !plan_release_q) ||
                                   !rows_waiting || started_q || ptr_q[0] || (win_size[4] && (ends_held || rows_ahead)));
        sum_next   = deficit_sum(deficit_a, next_tail);

        plan_a = plan_gap(room_a, pos_a, owed_a, base_a, 1'b1, next_valid, next_last, next_len,
                          win_size, gap_floor, delete_some, delete_more, hold || next_held, enable, ptr_q[0], started_q);
        plan_b = plan_gap(room_b, pos_b, owed_b, 2'd0, stall_underrun, 1'b0, 1'b0, 5'd0,
                          win_size, gap_floor, delete_some, delete_more, hold, enable, ptr_q[0], 1'b0);
    end

    // Group B never starts a frame
    logic unused_plan;
    assign unused_plan = ^{plan_b.start_pos, plan_b.start, plan_b.next_ends, plan_b.next_short, plan_b.next_words};

    // ------------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------------

    logic       case_a, case_b;
    logic [4:0] cur_words, total_base, total, next_words, data_pos;
    logic [2:0] end_tail;
    logic       start, next_ends, release_plan;
    logic [POS_BITS-1:0] ptr_step;
    logic       append, lone_term, follow_row, owed_after, append_idle, append_start, append_wait;
    logic       follow_ready, follow_start, owed_dropped;

    // Next frame's last row or first two rows held, from slot release + 1 or + 2
    logic [1:0]       follow_rows;
    logic [SLOTS+3:1] held_wide;

    assign held_wide = {4'd0, queue_held};

    always_comb begin
        for (int k = 1; k <= 2; k++) begin
            follow_rows[k - 1] = held_wide[32'(plan_release_q) + 32'(k) + 1] || (queue_full && !plan_release_q) || !rows_waiting;
            for (int i = 0; i < SLOTS; i++)
                if (i >= int'(plan_release_q) + k) follow_rows[k - 1] = follow_rows[k - 1] | queue_ends[i];
        end
    end

    always_comb begin
        case_a = !in_frame_q || ends0;
        case_b = ends1 || stall_underrun;

        start      = case_a && plan_a.start;
        next_ends  = case_a && plan_a.next_ends;
        next_words = case_a ? plan_a.next_words : 5'd0;
        data_pos   = plan_a.start_pos + {4'd0, !started_q};

        if (case_a)         total_base = plan_a.total;
        else if (case_b)    total_base = plan_b.total;
        else if (term_late) total_base = error_pos + 5'd1;
        else if (stall)     total_base = 5'd0;
        else if (short)  total_base = rem0;
        else             total_base = win_size;

        if (case_a)              cur_words = in_frame_q ? rem0 : 5'd0;
        else if (out_of_rows)    cur_words = error_pos;
        else if (ends1)          cur_words = win_size - room_q1;
        else if (stall)          cur_words = 5'd0;
        else if (short)          cur_words = rem0;
        else                     cur_words = win_size;

        // A window shorter than W must not end on a terminate column that is
        // the first word of a lane pair, because the lane would then miss a
        // cycle inside the frame. The pair is completed by the first owed idle
        // column, by the next frame's start column, or by a waiting idle.
        // Formed from the plan fields rather than from the window total,
        // which comes too late for the pointer update.
        if (case_a && next_ends)  lone_term = plan_a.next_short &&
                                              (ptr_q[0] ^ plan_a.start_pos[0] ^ !started_q ^ next_len[0]);
        else if (case_a)          lone_term = ends0 && !plan_a.start && plan_a.quiet && rem0 != win_size &&
                                              (ptr_q[0] ^ rem0[0]);
        else if (ends1)           lone_term = plan_b.quiet && room_q1 != 5'd0 && (ptr_q[0] ^ cur_q[0] ^ len1[0]);
        else                      lone_term = stall_underrun && plan_b.quiet && !(ptr_q[0] ^ term_pos[0]);

        if (next_ends)  follow_row = (from_q1 ? v2 : v1) || row_following;
        else if (ends1) follow_row = v2 || row_following;
        else            follow_row = ends0 && (v1 || row_following);

        owed_after   = next_ends && sum_next[4:3] != 2'd0;
        // A frame started in the previous window has its start column on the
        // lane of its lone terminate, so that lane is inside the frame. Its
        // owed columns are therefore removed here when pending deletions
        // cover them all, and the pair is completed as after a gap with none
        // owed. Otherwise the first kept owed column completes it.
        owed_dropped = lone_term && owed_after && started_q && gap_floor == 2'd0 &&
                       (sum_next[4] ? delete_more : delete_some);
        append_idle  = lone_term && owed_after && !owed_dropped &&
                       (gap_floor != 2'd0 || !delete_some || started_q);
        if (next_ends)  follow_ready = from_q1 ? follow_rows[1] : follow_rows[0];
        else if (ends1) follow_ready = follow_rows[1];
        else            follow_ready = follow_rows[0];

        // A frame whose start column completes the pair skips the start rule.
        // At four and eight lanes it therefore waits until its last row or
        // first two rows are held, because a row lasts at most two windows
        // there and a second row read after the start arrives too late.
        follow_start = follow_row && (!(win_size[4] || win_size[3]) || follow_ready || !enable);
        append_start = lone_term && (!owed_after || owed_dropped) && follow_start;
        // A ready frame whose first row is not held also gets the waiting
        // idle, because the lane would otherwise miss a cycle inside the frame.
        // A disabled port completes the pair the same way.
        append_wait  = lone_term && (!owed_after || owed_dropped) && !follow_start;
        // The appended column only selects between sums formed in parallel
        append       = append_idle || append_start || append_wait;
        total        = append ? total_base + 5'd1 : total_base;

        end_tail = ends0 ? tail0 : ends1 ? tail1 : 3'd0;

        // Both pointer sums are formed and the appended column selects
        ptr_step = ptr_q + 1'b1;
        ptr_d    = append ? POS_BITS'((ptr_step + total_base[POS_BITS-1:0]) & win_mask) :
                            POS_BITS'((ptr_q + total_base[POS_BITS-1:0]) & win_mask);

        if (case_a) begin
            in_frame_d  = plan_a.start && !plan_a.next_ends;
            zombie_d    = plan_a.next_ends && from_q1;
            deficit_d   = plan_a.next_ends ? sum_next[2:0] : deficit_a;
            owed_d      = owed_dropped ? 2'd0 : plan_a.next_ends ? sum_next[4:3] - {1'b0, append_idle} : plan_a.start ? 2'd0 :
                          plan_a.owed_later + {1'b0, plan_a.withhold};
            gap_idles_d = plan_a.start && !append_idle ? 2'd0 : plan_a.start ? 2'd1 : plan_a.gap_idles;
            cur_d  = (plan_a.start && !plan_a.next_ends) ? plan_a.next_words : 5'd0;
        end else if (case_b) begin
            in_frame_d  = 1'b0;
            zombie_d    = ends1;
            deficit_d   = deficit_b;
            owed_d      = plan_b.owed_later + {1'b0, plan_b.withhold};
            gap_idles_d = plan_b.gap_idles;
            cur_d  = 5'd0;
        end else begin
            in_frame_d  = in_frame_q;
            zombie_d    = 1'b0;
            deficit_d   = deficit_q;
            owed_d      = owed_q;
            gap_idles_d = 2'd0;
            if (term_late)        cur_d = 5'd0;
            else if (stall)       cur_d = cur_q;
            else if (!fin0)       cur_d = cur_q + win_size;
            else if (into1 && v1) cur_d = over[4:0];
            else                  cur_d = 5'd0;
        end

        // The appended waiting idle is the gap's first column
        if (append_wait) gap_idles_d = 2'd1;
        started_d  = append_start || (started_q && !start);
        term_due_d = term_late;

        release_plan = zombie_q || fin0 || (next_ends && !from_q1);
    end

    // Word of Q0 | Q1 for each entry, from the current offset only
    logic [POSITIONS-1:0][31:0] pick;

    always_comb begin
        for (int c = 0; c < POSITIONS; c++) begin
            logic [4:0] index;
            index = cur_q + 5'((5'(c) - cur_q) & {1'b0, win_mask});
            for (int k = 0; k < 32; k++)
                pick[c][k] = class_word(c, k) && index == 5'(k);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || restart || !present) begin
            in_frame_q  <= 1'b0;
            cur_q       <= 5'd0;
            owed_q      <= 2'd0;
            gap_idles_q <= 2'd0;
            deficit_q   <= 3'd0;
            ptr_q       <= '0;
            zombie_q    <= 1'b0;
            started_q   <= 1'b0;
            term_due_q  <= 1'b0;
        end else if (advance) begin
            in_frame_q  <= in_frame_d;
            cur_q       <= cur_d;
            owed_q      <= owed_d;
            gap_idles_q <= gap_idles_d;
            deficit_q   <= deficit_d;
            ptr_q       <= ptr_d;
            zombie_q    <= zombie_d;
            started_q   <= started_d;
            term_due_q  <= term_due_d;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || restart || !present) begin
            plan_release_q <= 1'b0;
            plan_total_q   <= 5'd0;
        end else if (advance) begin
            plan_release_q <= release_plan;
            plan_total_q   <= total;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            plan_ptr_q        <= ptr_q;
            plan_turn_q       <= POS_BITS'((ptr_q - cur_q[POS_BITS-1:0]) & win_mask);
            plan_pick_q       <= pick;
            plan_cur_words_q  <= cur_words;
            plan_cur_end_q    <= ends0 || ends1;
            plan_end_tail_q   <= end_tail;
            plan_end_extra_q  <= ends0 && extra0;
            plan_error_q      <= out_of_rows && !term_due_q;
            plan_term_q       <= stall_underrun;
            plan_term_pos_q   <= term_pos[POS_BITS-1:0];
            plan_start_q      <= start;
            plan_start_col_q  <= start && !started_q;
            plan_start_pos_q  <= plan_a.start_pos;
            plan_append_q     <= append_start;
            plan_append_pos_q <= total_base;
            plan_data_pos_q   <= data_pos;
            plan_next_words_q <= next_words;
            plan_next_ends_q  <= next_ends;
            plan_next_tail_q  <= next_tail;
            plan_from_q1_q    <= from_q1;
            plan_from_q0_q    <= !from_q1;
        end
    end

    assign release_row   = present && advance && plan_release_q;
    assign release_due   = present && plan_release_q;
    assign underrun      = present && advance && stall_underrun;
    assign stopped       = !in_frame_q && owed_q == 2'd0 && !zombie_q && !started_q && !ptr_q[0] && !enable &&
                           !plan_release_q && plan_total_q == 5'd0;

    // Deletions served: the owed columns removed, or every pending request
    always_comb begin
        delete_owed = 2'd0;
        delete_all  = 1'b0;
        if (present && advance && case_a) begin
            delete_owed = owed_dropped ? sum_next[4:3] : plan_a.deleted;
            delete_all  = plan_a.fill_all;
        end else if (present && advance && case_b) begin
            delete_owed = plan_b.deleted;
            delete_all  = plan_b.fill_all;
        end
        if (present && advance && append_wait && gap_floor == 2'd0) delete_all = 1'b1;
    end

    // ------------------------------------------------------------------------------
    // Supply seen by the scheduler
    // ------------------------------------------------------------------------------

    // The scheduler counts every row held until its release, so the words
    // already planned from the head rows are reported for its read order.
    // The plan runs one window ahead of the release.
    assign words_taken = (plan_release_q ? {1'b0, queue_len[0]} : 6'd0) + {1'b0, cur_q};

    // ------------------------------------------------------------------------------
    // Start due
    // ------------------------------------------------------------------------------

    // Raised while the frame's last row is held or at R3, its terminate
    // will be the first word of a lane pair with no idle owed, and the next
    // frame is ready but its first row is not held. Only the start column
    // can then complete the pair, so the scheduler fetches that row as
    // urgently as a row inside a frame. Every row before the last holds 16
    // words, so the pair position follows from cur and the last row alone.
    // The last row is looked for in every slot and at R3, not only at the
    // queue head, because a short last row seen there leaves too little time
    // for the read.
    logic [SLOTS:1]   held_after;
    logic [SLOTS-1:0] end_alone;
    logic [7:0][4:0]  owed_sum;
    logic [7:0]       none_owed;
    logic             end_held, end_later, end_odd_held, due_held, due_arriving;
    logic [2:0]       end_tail_held;

    assign held_after = {1'b0, queue_held};

    always_comb begin
        end_held      = 1'b0;
        end_later     = 1'b0;
        end_odd_held  = 1'b0;
        end_tail_held = 3'd0;
        for (int i = 0; i < SLOTS; i++) begin
            end_alone[i] = queue_ends[i] && !held_after[i + 1];
            if (i >= int'(plan_release_q)) begin
                end_held      = end_held | end_alone[i];
                end_later     = end_later | (queue_ends[i] && held_after[i + 1]);
                end_odd_held  = end_odd_held | (end_alone[i] && queue_odd[i]);
                end_tail_held = end_tail_held | ({3{end_alone[i]}} & queue_tails[i]);
            end
        end

        // Owed count per tail, from registers, so the R3 tail only selects.
        // With no gap floor the pending requests remove the owed columns at
        // the terminate, which is then as alone in its pair as with none owed.
        // One request more is counted, because it can still arrive before
        // the terminate is planned, and a row fetched early costs only a read.
        for (int t = 0; t < 8; t++) begin
            owed_sum[t]  = deficit_sum(deficit_q, 3'(t));
            none_owed[t] = owed_sum[t][4:3] == 2'd0 ||
                           (gap_floor == 2'd0 && (!owed_sum[t][4] || delete_some));
        end

        due_held     = end_held && !end_later && none_owed[end_tail_held] &&
                       (ptr_q[0] ^ cur_q[0] ^ end_odd_held);
        due_arriving = !end_held && !end_later && row_ends && none_owed[row_tail] &&
                       (ptr_q[0] ^ cur_q[0] ^ row_odd);
    end

    // Frames held whole behind the current one end two or three frame ends
    // out. Each terminate position follows from the last rows before it and
    // from the idle columns kept after each earlier frame, with the pending
    // deletions counted against them, so start_due rises as soon as the last
    // frame's last row is held and not only once the frames before it are
    // sent. The first four places of the queue are searched, which hold
    // every row of a 1-lane port.
    localparam int SCAN = (SLOTS < 4) ? SLOTS : 4;

    logic       run_parity, run_alone, chain_held, chain_arriving, due_second;
    logic [2:0] run_deficit;
    logic [1:0] run_ends, run_deletes, deletes_held, owed_here, cut_here;
    logic [4:0] sum_here;

    // Only the parity of the kept columns and the owed count of the
    // arriving frame are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] kept_here;
    logic [4:0] sum_arriving;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        deletes_held = delete_more ? 2'd2 : {1'b0, delete_some};
        run_parity   = !(ptr_q[0] ^ cur_q[0]);
        run_deficit  = deficit_q;
        run_deletes  = deletes_held;
        run_ends     = 2'd0;
        run_alone    = 1'b1;
        chain_held   = 1'b0;
        for (int i = 0; i < SCAN; i++) begin
            sum_here  = deficit_sum(run_deficit, queue_tails[i]);
            owed_here = sum_here[4:3];
            cut_here  = owed_here > gap_floor ? owed_here - gap_floor : 2'd0;
            kept_here = run_deletes > cut_here ? owed_here - cut_here : owed_here - run_deletes;
            if (i >= int'(plan_release_q) && queue_ends[i] && run_ends != 2'd3) begin
                // One request more is counted, as for the current frame
                chain_held  = run_ends != 2'd0 && !held_after[i + 1] && !(run_parity ^ queue_odd[i]) &&
                              (owed_here == 2'd0 || (gap_floor == 2'd0 && run_deletes + 2'd1 >= owed_here));
                run_parity  = !(run_parity ^ queue_odd[i] ^ kept_here[0]);
                run_deficit = sum_here[2:0];
                // Two pending requests may stand for more, since the rate
                // adapter reports no higher count, so they are not used up.
                run_deletes = delete_more ? 2'd2 : run_deletes > cut_here ? run_deletes - cut_here : 2'd0;
                run_ends    = run_ends + 2'd1;
            end
        end

        // The last row of the frame after them at R3
        if (SLOTS > SCAN) run_alone = !held_after[SCAN];
        sum_arriving   = deficit_sum(run_deficit, row_tail);
        chain_arriving = run_ends != 2'd0 && run_alone && row_ends && !(run_parity ^ row_odd) &&
                         (sum_arriving[4:3] == 2'd0 || (gap_floor == 2'd0 && run_deletes + 2'd1 >= sum_arriving[4:3]));
        due_second     = chain_held || chain_arriving;
    end

    // Held through the gap cycle between two frames, where in_frame_q is
    // low for one window, so that the port keeps its place in the order.
    always_ff @(posedge clk) begin
        if (!rst_n || restart || !present) start_due <= 1'b0;
        else                               start_due <= frame_ready && (in_frame_q ? due_held || due_arriving || due_second :
                                                                        start_due && end_held);
    end

    // ------------------------------------------------------------------------------
    // Data stage: selects for the shared datapath
    // ------------------------------------------------------------------------------

    assign win_pick    = plan_pick_q;
    assign win_turn    = 4'(plan_turn_q);
    assign win_phase   = 4'(POS_BITS'((plan_ptr_q + plan_data_pos_q[POS_BITS-1:0]) & win_mask));
    assign win_from_q1 = plan_from_q1_q;
    assign win_from_q0 = plan_from_q0_q;
    assign win_width   = win_size;

    // ------------------------------------------------------------------------------
    // Data stage: columns by position
    // ------------------------------------------------------------------------------

    logic [4:0] cur_last, next_stop, next_last_index;

    assign cur_last        = plan_cur_words_q - 5'd1;
    assign next_stop       = plan_data_pos_q + plan_next_words_q;
    assign next_last_index = next_stop - 5'd1;

    always_comb begin
        for (int q = 0; q < POSITIONS; q++) begin
            logic [4:0] index;
            logic       m_cur, m_cur_end, m_extra, m_err, m_term, m_start, m_next, m_next_end;

            index      = 5'(POS_BITS'((POS_BITS'(q) - plan_ptr_q) & win_mask));
            m_cur      = index < plan_cur_words_q;
            m_cur_end  = plan_cur_end_q && index == cur_last;
            m_extra    = m_cur_end && plan_end_extra_q;
            m_err      = plan_error_q && index == plan_cur_words_q;
            m_term     = plan_term_q && index == 5'(plan_term_pos_q);
            m_start    = (plan_start_col_q && index == plan_start_pos_q) ||
                         (plan_append_q && index == plan_append_pos_q);
            m_next     = plan_start_q && index >= plan_data_pos_q && index < next_stop;
            m_next_end = plan_next_ends_q && index == next_last_index;

            win_cur[q]  = m_cur && !m_extra;
            win_next[q] = !(m_cur && !m_extra) && m_next;

            if (m_start)                win_fixed[q] = FIXED_START;
            else if (m_err)             win_fixed[q] = FIXED_ERROR;
            else if (m_term || m_extra) win_fixed[q] = FIXED_TERM;
            else                        win_fixed[q] = FIXED_IDLE;

            if (m_cur_end)              win_code[q] = CODE_TERM | {1'b0, plan_end_tail_q};
            else if (m_cur)             win_code[q] = CODE_DATA;
            else if (m_next_end)        win_code[q] = CODE_TERM | {1'b0, plan_next_tail_q};
            else if (m_next)            win_code[q] = CODE_DATA;
            else if (m_start)           win_code[q] = CODE_START;
            else if (m_err)             win_code[q] = CODE_ERROR;
            else if (m_term)            win_code[q] = CODE_TERM;
            else                        win_code[q] = CODE_IDLE;

            win_valid[q] = present && index < plan_total_q && q < int'(win_size);
        end
    end

endmodule
