// ==============================================================================
// packer_tb.sv    Packer and gearbox unit testbench
// ==============================================================================

module packer_tb;

    parameter int STAGING = 4;

    localparam int MAX_CYCLES = 400000;
    localparam int PORT_SLOTS = 4;

    // ------------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------------

    int cfg_case      = 3;
    int ready_pct     = 100;
    int supply_mode   = 0;
    int delete_period = 0;
    int floor_value   = 1;
    int frame_count   = 40;
    int seed          = 1;
    int lazy          = 0;
    int burst         = 0;
    int min_len       = 64;
    int max_len       = 1518;

    initial begin
        void'($value$plusargs("cfg=%d", cfg_case));
        void'($value$plusargs("ready=%d", ready_pct));
        void'($value$plusargs("supply=%d", supply_mode));
        void'($value$plusargs("del=%d", delete_period));
        void'($value$plusargs("floor=%d", floor_value));
        void'($value$plusargs("frames=%d", frame_count));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("lazy=%d", lazy));
        void'($value$plusargs("burst=%d", burst));
        void'($value$plusargs("minlen=%d", min_len));
        void'($value$plusargs("maxlen=%d", max_len));
        void'($urandom(seed));
    end

    // ------------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------------

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic [7:0]        cfg_present = '0;
    logic [7:0][1:0]   cfg_lanes = '0;
    logic [7:0]        cfg_enable = '0;
    logic [1:0]        cfg_gap_floor = 2'd1;
    logic [7:0]        cfg_restart = '0;
    logic              r3_valid = 1'b0;
    logic [2:0]        r3_port = '0;
    logic              r3_discard = 1'b0;
    logic [1023:0]     rd_data = '0;
    logic [27:0]       rd_desc = '0;
    logic [7:0]        rows_waiting = '0;
    logic [7:0]        frame_ready = '0;
    logic [7:0]        frame_dry = '0;
    logic [7:0]        pcs_delete = '0;
    logic [7:0]        pcs_ready = '0;

    logic [7:0]        lane_take;
    logic [7:0]        lane_blocked;
    logic [7:0]        pending_next;
    logic [7:0]        pair_next;
    logic [7:0][1:0]   slot_release;
    logic [7:0]        underrun_done;
    logic [15:0][63:0] p1_word;
    logic [15:0][3:0]  p1_code;
    logic [15:0]       p1_word_valid;
    logic [7:0]        p1_pending;
    logic [7:0][15:0]  delete_count;
    logic [7:0][15:0]  underrun_count;
    logic [7:0]        delete_overflow;
    logic [7:0]        underrun_seen;
    logic [7:0]        packer_idle;
    logic [7:0]        pcs_valid;
    logic [1023:0]     pcs_data;
    logic [63:0]       pcs_ctrl;
    logic [7:0]        lane_idle;

    always #0.5 clk = !clk;

    packer #(.PORT_SLOTS(PORT_SLOTS)) u_packer (
        .clk, .rst_n, .test_enable (1'b0),
        .cfg_present, .cfg_lanes, .cfg_enable, .cfg_gap_floor, .cfg_restart,
        .r3_valid, .r3_port, .r3_discard, .rd_data, .rd_desc, .rows_waiting, .frame_ready, .frame_dry,
        .pcs_delete, .lane_take, .lane_blocked,
        .slot_release, .underrun_done, .start_due (), .words_taken (), .p1_word, .p1_code, .p1_word_valid, .p1_pending, .pending_next, .pair_next,
        .delete_count, .underrun_count, .delete_overflow, .underrun_seen, .packer_idle
    );

    gearbox #(
        .LANE_STAGING_WORDS (STAGING)
    ) u_gearbox (
        .test_enable (1'b0),
        .clk, .rst_n, .p1_word, .p1_code, .p1_word_valid, .p1_pending, .pending_next, .pair_next,
        .pcs_ready, .lane_clear (8'h00),
        .lane_take, .lane_blocked, .pcs_valid, .pcs_data, .pcs_ctrl, .lane_idle
    );

    // ------------------------------------------------------------------------------
    // Frame contents
    // ------------------------------------------------------------------------------

    function automatic logic [7:0] frame_byte(int port, int frame, int index);
        logic [31:0] h;
        h = 32'(seed) * 32'h9E3779B1 ^ 32'(port) * 32'h85EBCA77 ^ 32'(frame) * 32'hC2B2AE3D ^ 32'(index) * 32'h27D4EB2F;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        return h[7:0];
    endfunction

    int directed[$] = '{64, 65, 66, 67, 68, 69, 70, 71, 72, 127, 128, 129, 136, 255, 256, 257, 1518, 1024, 200, 384};

    int  frame_len  [8][$];
    int  frame_hole [8][$];      // rows stored before an underrun, 0 for none
    int  frame_time [8][$];      // cycle from which the frame is stored
    int  lanes_of   [8];
    int  frames_of  [8];

    // ------------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------------

    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------------

    int cycle = 0;

    task automatic set_port(int p, int log_lanes);
        cfg_present[p] = 1'b1;
        cfg_enable[p]  = 1'b1;
        cfg_lanes[p]   = 2'(log_lanes);
    endtask

    initial begin
        #0.1;
        case (cfg_case)
            0: set_port(0, 0);
            1: set_port(0, 1);
            2: set_port(0, 2);
            3: set_port(0, 3);
            4: for (int p = 0; p < 8; p++) set_port(p, 0);
            5: begin set_port(0, 1); set_port(2, 0); set_port(3, 0); set_port(4, 2); end
            6: begin set_port(0, 2); set_port(4, 1); set_port(6, 1); end
            7: begin set_port(4, 2); set_port(2, 1); set_port(1, 0); end
            default: $fatal(1, "unknown cfg %0d", cfg_case);
        endcase
        cfg_gap_floor = 2'(floor_value);
        for (int p = 0; p < 8; p++) begin
            int last_time;
            lanes_of[p]  = cfg_present[p] ? (1 << cfg_lanes[p]) : 0;
            frames_of[p] = cfg_present[p] ? frame_count : 0;
            last_time = 0;
            for (int f = 0; f < frames_of[p]; f++) begin
                int len, hole;
                len  = (f < directed.size() && min_len == 64 && max_len == 1518) ? directed[f] : min_len + ($urandom % (max_len - min_len + 1));
                hole = 0;
                if (supply_mode == 2 && f >= 4 && len > 256 && ($urandom % 4) == 0)
                    hole = 1 + ($urandom % ((len - 1) / 128));
                if (supply_mode == 1 || supply_mode == 2)
                    last_time = last_time + ($urandom % (2 + 2 * len / (8 * lanes_of[p]) + 1));
                frame_len[p].push_back(len);
                frame_hole[p].push_back(hole);
                frame_time[p].push_back(last_time);
            end
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------------
    // Buffer and scheduler model
    // ------------------------------------------------------------------------------

    int read_frame [8];
    int read_row   [8];
    int slots_used [8];
    int cut_frame  [8];          // frame cut short by an underrun, -1 for none
    int tail_time  [8];

    function automatic int rows_of(int p, int f);
        return (frame_len[p][f] + 127) / 128;
    endfunction

    function automatic bit row_stored(int p);
        int f, r;
        f = read_frame[p];
        r = read_row[p];
        if (f >= frames_of[p]) return 0;
        if (cycle < frame_time[p][f]) return 0;
        if (frame_hole[p][f] != 0 && r >= frame_hole[p][f]) return cut_frame[p] == f && cycle >= tail_time[p];
        return 1;
    endfunction

    function automatic bit at_hole(int p);
        int f;
        f = read_frame[p];
        return f < frames_of[p] && frame_hole[p][f] != 0 && read_row[p] == frame_hole[p][f] && cut_frame[p] != f;
    endfunction

    initial begin
        for (int p = 0; p < 8; p++) begin
            read_frame[p] = 0;
            read_row[p]   = 0;
            slots_used[p] = 0;
            cut_frame[p]  = -1;
            tail_time[p]  = 0;
        end
    end

    function automatic int slot_limit(int p);
        case (cfg_lanes[p])
            2'd0:    return PORT_SLOTS;
            2'd1:    return 2 * PORT_SLOTS;
            default: return 4 * PORT_SLOTS;
        endcase
    endfunction

    task automatic issue_read(int p);
        int f, r, len, bytes;
        logic [27:0] desc;
        f = read_frame[p];
        r = read_row[p];
        len = frame_len[p][f];
        desc = '0;
        desc[11:9] = 3'(p);
        r3_discard <= 1'b0;
        if (cut_frame[p] == f && r >= frame_hole[p][f]) begin
            desc[8]  = 1'b1;
            desc[12] = 1'b1;
            r3_discard <= 1'b1;
            rd_data <= {16{64'hBAD0BAD0BAD0BAD0}};
            read_frame[p] = f + 1;
            read_row[p]   = 0;
        end else begin
            bytes = (len - 128 * r > 128) ? 128 : len - 128 * r;
            desc[6:0] = 7'(bytes - 1);
            desc[7]   = r == 0;
            desc[8]   = r == rows_of(p, f) - 1;
            for (int b = 0; b < 128; b++)
                rd_data[8*b +: 8] <= (b < bytes) ? frame_byte(p, f, 128 * r + b) : 8'hA5;
            if (r == rows_of(p, f) - 1) begin
                read_frame[p] = f + 1;
                read_row[p]   = 0;
            end else begin
                read_row[p] = r + 1;
            end
        end
        rd_desc  <= desc;
        r3_valid <= 1'b1;
        r3_port  <= 3'(p);
        slots_used[p]++;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            int pick, start;
            bit done;
            int free_used[8];

            for (int p = 0; p < 8; p++) begin
                free_used[p]  = slots_used[p];
                slots_used[p] -= int'(slot_release[p]);
                if (!lazy) free_used[p] = slots_used[p];
                if (slots_used[p] < 0) fail($sformatf("port %0d released more slots than it holds", p));
                if (underrun_done[p]) begin
                    if (read_frame[p] >= frames_of[p] || frame_hole[p][read_frame[p]] == 0 ||
                        read_row[p] != frame_hole[p][read_frame[p]] || !frame_dry[p])
                        fail($sformatf("port %0d underrun without a hole", p));
                    cut_frame[p] = read_frame[p];
                    tail_time[p] = cycle + 3;
                end
            end

            // Ports with at most one slot in use go first
            r3_valid <= 1'b0;
            done = 0;
            start = $urandom % 8;
            if (supply_mode == 0 || ($urandom % 8) != 0) begin
                for (int urgent = 1; urgent >= 0 && !done; urgent--) begin
                    for (int i = 0; i < 8 && !done; i++) begin
                        pick = (start + i) % 8;
                        if (cfg_present[pick] && row_stored(pick) &&
                            free_used[pick] < slot_limit(pick) &&
                            (urgent == 0 || free_used[pick] <= 1)) begin
                            issue_read(pick);
                            done = 1;
                        end
                    end
                end
            end

            // A frame runs out of rows at its hole, and the flag rises once
            // its last kept row has left R3
            for (int p = 0; p < 8; p++) begin
                rows_waiting[p] <= row_stored(p);
                frame_ready[p]  <= row_stored(p);
                frame_dry[p]    <= at_hole(p) && !(done && pick == p) && !underrun_done[p];
            end
        end
    end

    // ------------------------------------------------------------------------------
    // PCS model
    // ------------------------------------------------------------------------------

    int requests [8][$];
    int counted  [8][$];
    int served   [8][$];
    int counted_now [8];
    int pending_model [8];
    int lost [8];
    bit asked_last [8];
    bit asked_before [8];
    bit asked_older [8];
    bit quiet = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int l = 0; l < 8; l++)
            pcs_ready[l] <= (($urandom % 100) < ready_pct);
        for (int l = 0; l < 8; l++)
            pcs_delete[l] <= !quiet && (delete_period != 0 && ($urandom % delete_period) == 0 ||
                                        (burst != 0 && cycle >= 100 && cycle < 140));

        for (int p = 0; p < 8; p++) begin
            bit all_ready;
            all_ready = 1;
            for (int l = p; l < p + lanes_of[p]; l++) if (!pcs_ready[l]) all_ready = 0;
            if (rst_n && all_ready) counted_now[p]++;
            counted[p].push_back(counted_now[p]);
            served[p].push_back(int'(delete_count[p]));
            if (rst_n && pcs_delete[p] && cfg_present[p] && cfg_enable[p]) requests[p].push_back(cycle);

            // A request that finds 15 pending is lost. delete_count counts a
            // deletion one cycle after it is served, so the model takes each
            // request one cycle later than the packer does.
            if (cycle >= 1) begin
                pending_model[p] += int'(asked_older[p]) - (served[p][cycle] - served[p][cycle - 1]);
                if (pending_model[p] > 15) begin
                    pending_model[p] = 15;
                    lost[p]++;
                    for (int i = requests[p].size() - 1; i >= 0; i--)
                        if (requests[p][i] == cycle - 3) begin
                            requests[p].delete(i);
                            break;
                        end
                end
            end
            asked_older[p]  = asked_before[p];
            asked_before[p] = asked_last[p];
            asked_last[p]   = rst_n && pcs_delete[p] && cfg_present[p] && cfg_enable[p];
        end
    end

    // ------------------------------------------------------------------------------
    // Lane transfers
    // ------------------------------------------------------------------------------

    typedef struct {
        logic [63:0] word [2];
        logic [3:0]  code [2];
        int          when;
    } pair_t;

    pair_t       lane_queue [8][$];
    logic        held_valid [8];
    logic [135:0] held_pair [8];
    int          words_moved [8];

    always @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            bit owned;
            owned = 0;
            for (int p = 0; p <= l; p++) if (cfg_present[p] && l < p + lanes_of[p]) owned = 1;
            if (pcs_valid[l] && !owned) fail($sformatf("lane %0d valid with no port", l));
            if (held_valid[l] && (!pcs_valid[l] || {pcs_ctrl[8*l +: 8], pcs_data[128*l +: 128]} != held_pair[l]))
                fail($sformatf("lane %0d changed before its transfer", l));
            held_valid[l] = pcs_valid[l] && !pcs_ready[l];
            held_pair[l]  = {pcs_ctrl[8*l +: 8], pcs_data[128*l +: 128]};
            if (pcs_valid[l] && pcs_ready[l]) begin
                pair_t pair;
                pair.word[0] = pcs_data[128*l +: 64];
                pair.word[1] = pcs_data[128*l + 64 +: 64];
                pair.code[0] = pcs_ctrl[8*l +: 4];
                pair.code[1] = pcs_ctrl[8*l + 4 +: 4];
                pair.when    = cycle;
                lane_queue[l].push_back(pair);
                words_moved[l] += 2;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Stream checker
    // ------------------------------------------------------------------------------

    int  stream_index [8];
    bit  in_frame     [8];
    int  frame_index  [8];
    int  byte_index   [8];
    int  deficit      [8];
    int  owed         [8];
    bit  after_frame  [8];
    int  idles        [8];
    int  owed_deleted [8];
    bit  expect_term0 [8];
    int  frames_done  [8];
    int  underruns    [8];
    int  first_data   [8];
    int  last_data    [8];
    longint mac_bytes [8];

    function automatic int owed_for(int p, int tail);
        for (int i = 0; i < 3; i++) begin
            int total;
            total = deficit[p] + 8 - tail + 8 * i - 12;
            if (total >= -7 && total <= 0) begin
                deficit[p] = total;
                return i;
            end
        end
        return -1;
    endfunction

    task automatic close_gap(int p);
        int floor_kept;
        if (!after_frame[p]) return;
        floor_kept = owed[p] < floor_value ? owed[p] : floor_value;
        if (idles[p] < floor_kept)
            fail($sformatf("port %0d gap of %0d idle columns below floor, owed %0d", p, idles[p], owed[p]));
        if (idles[p] < owed[p]) owed_deleted[p] += owed[p] - idles[p];
        if (owed_deleted[p] > requests[p].size())
            fail($sformatf("port %0d removed %0d owed columns for %0d requests", p, owed_deleted[p], requests[p].size()));
        if (delete_period == 0 && burst == 0 && idles[p] < owed[p])
            fail($sformatf("port %0d gap of %0d idle columns, owed %0d", p, idles[p], owed[p]));
        if (supply_mode == 0 && idles[p] > owed[p])
            fail($sformatf("port %0d gap of %0d idle columns with a frame ready, owed %0d", p, idles[p], owed[p]));
    endtask

    task automatic end_frame(int p, int tail);
        owed[p] = owed_for(p, tail);
        if (owed[p] < 0) fail($sformatf("port %0d deficit %0d out of range", p, deficit[p]));
        in_frame[p]    = 0;
        after_frame[p] = 1;
        idles[p]       = 0;
        frames_done[p]++;
        mac_bytes[p] += frame_len[p][frame_index[p]] + 20;
        frame_index[p]++;
        last_data[p] = cycle;
    endtask

    task automatic check_latency(int p, int when);
        int done;
        done = served[p][when];
        if (done < requests[p].size()) begin
            int asked, age;
            asked = requests[p][done];
            if (asked < when) begin
                age = counted[p][when] - counted[p][asked];
                if (age >= 8) fail($sformatf("port %0d idle above floor sent with a request %0d counted cycles old", p, age));
            end
        end
    endtask

    task automatic take_word(int p, logic [63:0] word, logic [3:0] code, int when);
        int f, len;
        f   = frame_index[p];
        len = (f < frames_of[p]) ? frame_len[p][f] : 0;

        if (expect_term0[p]) begin
            expect_term0[p] = 0;
            if (code != 4'h8 || word != 64'h07070707070707FD) fail($sformatf("port %0d no terminate after error", p));
            underruns[p]++;
            end_frame(p, 0);
            return;
        end

        case (code)
            4'h1: begin
                if (in_frame[p]) fail($sformatf("port %0d idle inside frame %0d", p, f));
                if (word != 64'h0707070707070707) fail($sformatf("port %0d idle word %h", p, word));
                if (idles[p] >= floor_value) check_latency(p, when);
                idles[p]++;
            end
            4'h2: begin
                if (in_frame[p]) fail($sformatf("port %0d start inside frame %0d", p, f));
                if (word != 64'hD5555555555555FB) fail($sformatf("port %0d start word %h", p, word));
                if (f >= frames_of[p]) fail($sformatf("port %0d extra frame", p));
                close_gap(p);
                in_frame[p]   = 1;
                byte_index[p] = 0;
                if (first_data[p] < 0) first_data[p] = when;
            end
            4'h0: begin
                if (!in_frame[p]) fail($sformatf("port %0d data outside a frame", p));
                for (int b = 0; b < 8; b++)
                    if (byte_index[p] + b >= len || word[8*b +: 8] != frame_byte(p, f, byte_index[p] + b)) begin
                        fail($sformatf("port %0d frame %0d byte %0d wrong", p, f, byte_index[p] + b));
                        break;
                    end
                byte_index[p] += 8;
            end
            4'h3: begin
                if (!in_frame[p]) fail($sformatf("port %0d error outside a frame", p));
                if (word != 64'hFEFEFEFEFEFEFEFE) fail($sformatf("port %0d error word %h", p, word));
                if (frame_hole[p][f] == 0 || byte_index[p] != 128 * frame_hole[p][f])
                    fail($sformatf("port %0d frame %0d cut at byte %0d", p, f, byte_index[p]));
                expect_term0[p] = 1;
            end
            4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF: begin
                int n;
                n = int'(code) - 8;
                if (!in_frame[p]) fail($sformatf("port %0d terminate outside a frame", p));
                if (frame_hole[p][f] != 0) fail($sformatf("port %0d frame %0d not cut", p, f));
                if (byte_index[p] + n != len) fail($sformatf("port %0d frame %0d ends at %0d of %0d", p, f, byte_index[p] + n, len));
                for (int b = 0; b < 8; b++) begin
                    logic [7:0] expect_byte;
                    expect_byte = (b < n) ? frame_byte(p, f, byte_index[p] + b) : (b == n) ? 8'hFD : 8'h07;
                    if (word[8*b +: 8] != expect_byte) begin
                        fail($sformatf("port %0d frame %0d terminate byte %0d wrong", p, f, b));
                        break;
                    end
                end
                end_frame(p, n);
            end
            default: fail($sformatf("port %0d code %h", p, code));
        endcase
    endtask

    initial begin
        for (int p = 0; p < 8; p++) begin
            stream_index[p] = 0; in_frame[p] = 0; frame_index[p] = 0; byte_index[p] = 0;
            deficit[p] = 0; owed[p] = 0; after_frame[p] = 0; idles[p] = 0; owed_deleted[p] = 0;
            expect_term0[p] = 0; frames_done[p] = 0; underruns[p] = 0; counted_now[p] = 0;
            pending_model[p] = 0; lost[p] = 0; asked_last[p] = 0; asked_before[p] = 0;
            asked_older[p] = 0;
            first_data[p] = -1; last_data[p] = 0; mac_bytes[p] = 0;
        end
        for (int l = 0; l < 8; l++) begin
            held_valid[l] = 0;
            words_moved[l] = 0;
        end
    end

    always @(negedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!cfg_present[p]) continue;
            forever begin
                int lane, half;
                lane = p + (stream_index[p] / 2) % lanes_of[p];
                half = stream_index[p] % 2;
                if (lane_queue[lane].size() == 0) break;
                take_word(p, lane_queue[lane][0].word[half], lane_queue[lane][0].code[half], lane_queue[lane][0].when);
                if (half == 1) void'(lane_queue[lane].pop_front());
                stream_index[p]++;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------------

    initial begin
        bit finished;
        @(posedge rst_n);
        finished = 0;
        while (!finished && cycle < MAX_CYCLES) begin
            @(posedge clk);
            finished = 1;
            for (int p = 0; p < 8; p++) if (frames_done[p] < frames_of[p]) finished = 0;
        end
        quiet = 1;
        repeat (400) @(posedge clk);

        for (int p = 0; p < 8; p++) begin
            int cut, expect_count;
            if (!cfg_present[p]) continue;
            cut = 0;
            for (int f = 0; f < frames_of[p]; f++) if (frame_hole[p][f] != 0) cut++;
            if (frames_done[p] != frames_of[p])
                fail($sformatf("port %0d sent %0d of %0d frames", p, frames_done[p], frames_of[p]));
            if (underruns[p] != cut || int'(underrun_count[p]) != cut)
                fail($sformatf("port %0d underruns %0d seen, %0d counted, %0d expected", p, underruns[p], underrun_count[p], cut));
            expect_count = requests[p].size();
            if (int'(delete_count[p]) != expect_count || delete_overflow[p] != (lost[p] != 0))
                fail($sformatf("port %0d served %0d of %0d deletions, %0d lost, overflow %0d",
                               p, delete_count[p], expect_count, lost[p], delete_overflow[p]));
            if (burst != 0 && lost[p] == 0)
                fail($sformatf("port %0d lost no request in a burst", p));
            if (last_data[p] > first_data[p])
                $display("port %0d: %0d lanes, %0d frames, %0d underruns, %0d deletions, %0d lost, %0.1f Gb/s",
                         p, lanes_of[p], frames_done[p], underruns[p], delete_count[p], lost[p],
                         9.0 * real'(mac_bytes[p]) / real'(last_data[p] - first_data[p]));
        end

        if (errors == 0) $display("PASS cfg=%0d ready=%0d supply=%0d del=%0d floor=%0d staging=%0d seed=%0d",
                                  cfg_case, ready_pct, supply_mode, delete_period, floor_value, STAGING, seed);
        else $fatal(1, "FAIL with %0d errors", errors);
        $finish;
    end

endmodule
