// ==============================================================================
// buffer_tb.sv    Ingress, buffer and scheduler unit testbench
// ==============================================================================

module buffer_tb;

    // ------------------------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------------------------

    string       test_name;
    int unsigned seed;
    int          cycles;

    // Traffic and packer settings of the selected test
    int          valid_percent;
    int          wrong_port_percent;
    int          short_frame_percent;
    int          min_bytes;
    int          max_bytes;
    int          hold_min;
    int          hold_max;
    int          stall_percent;
    int          stall_max;
    int          underrun_percent;
    int          reconfigure_percent;
    bit          exact_ready;
    bit          paced;

    // ------------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                rst_n;

    logic                in_valid;
    logic [1023:0]       in_data;
    logic [127:0]        in_keep;
    logic                in_last;
    logic [2:0]          in_port;
    logic [7:0]          in_ready;

    logic [7:0]          cfg_present;
    logic [7:0][1:0]     cfg_lanes;
    logic [7:0][6:0]     cfg_base;
    logic [7:0][7:0]     cfg_rows;
    logic [7:0][7:0]     cfg_threshold;
    logic [7:0]          cfg_enable;
    logic [7:0]          cfg_restart;

    logic                rd_valid;
    logic [2:0]          rd_port;
    logic [6:0]          rd_row;
    logic [7:0]          discard_start;
    logic                lead_spare;
    logic [7:0]          underrun_done;
    logic                wr_valid;
    logic [6:0]          wr_row;
    logic [1023:0]       wr_data;
    logic [27:0]         wr_desc;
    logic [2:0]          wr_port;
    logic                held_valid;
    logic                held_bank;
    logic [7:0]          region_full;
    logic [7:0]          ingress_idle;

    logic [1023:0]       rd_data;
    logic [27:0]         rd_desc;

    logic                r2_valid;
    logic [2:0]          r2_port;
    logic                r2_discard;
    logic                r3_valid;
    logic [2:0]          r3_port;
    logic                r3_discard;
    logic [7:0]          frame_dry;
    logic [7:0]          r3_dry;
    logic [7:0]          rows_waiting;
    logic [7:0]          frame_ready;
    logic [7:0]          scheduler_idle;
    logic [7:0][1:0]     slot_release;
    logic [7:0][5:0]     words_taken;
    logic                want_valid;
    logic                want_bank;

    always #5 clk = ~clk;

    ingress u_ingress (
        .clk, .rst_n,
        .in_valid, .in_data, .in_keep, .in_last, .in_port, .in_ready,
        .cfg_present, .eight_lanes(cfg_lanes[0] == 2'd3), .cfg_base, .cfg_rows, .cfg_enable, .cfg_restart,
        .rd_valid, .rd_port, .want_valid, .want_bank, .discard_start, .lead_spare,
        .wr_valid, .wr_row, .wr_data, .wr_desc, .wr_port,
        .held_valid, .held_bank, .region_full, .ingress_idle
    );

    elastic_buffer u_buffer (
        .clk,
        .wr_valid, .wr_row, .wr_data, .wr_desc,
        .rd_valid, .rd_row, .rd_data, .rd_desc
    );

    read_scheduler u_scheduler (
        .clk, .rst_n,
        .cfg_present, .cfg_lanes, .cfg_base, .cfg_rows, .cfg_threshold, .cfg_enable, .cfg_restart,
        .wr_valid, .wr_port, .wr_last(wr_desc[8]), .wr_bytes_m1(wr_desc[6:0]), .held_valid, .held_bank, .region_full, .slot_release,
        .start_due(8'd0), .words_taken, .underrun_done, .rd_valid, .rd_port, .rd_row, .want_valid, .want_bank,
        .r2_valid, .r2_port, .r2_discard, .rows_waiting, .frame_ready, .frame_dry, .discard_start, .lead_spare, .scheduler_idle
    );

    // Stage R3, as in the block: the row leaves the buffer a cycle after R2
    always_ff @(posedge clk) begin
        r3_valid   <= rst_n & r2_valid & ~cfg_restart[r2_port];
        r3_port    <= r2_port;
        r3_discard <= r2_discard;
        r3_dry     <= rst_n ? frame_dry & ~cfg_restart : 8'h00;
    end

    // ------------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------------

    typedef struct {
        logic [1023:0] data;
        int            bytes;
        bit            first;
        bit            last;
        int            frame;
        int            accepted;
    } beat_t;

    typedef struct {
        bit first;
        bit last;
        int words;
        int frame;
        int row;
        int written;
        int read_at;
    } stored_t;

    typedef struct {
        int release_at;
        int read_at;
        int words;
        bit last;
        bit discard;
    } slot_t;

    int        errors;
    int        cycle;

    // MAC side
    beat_t     expected [8][$];
    int        frame_count [8];
    int        frame_left [8];
    bit        mac_open [8];
    int        mac_frame [8];
    int        stall_until [8];
    bit        mac_stop [8];

    // Rows as written and read, per port, and the frames of the beats
    // accepted and not yet written
    stored_t   stored [8][$];
    beat_t     unwritten [8][$];
    int        reads [8];
    int        occupancy [8];
    int        full_seen [8];

    // Packer model
    slot_t     slots [8][$];
    bit        packer_open [8];
    int        packer_frame [8];
    bit        cut_before [8];
    bit        dry_before [8];
    bit        discard_pending [8];
    int        discard_frame [8];
    int        discard_cycle [8];
    int        dry_cycle [8];
    int        drain_end [8];

    // Priority
    int        passed [8];
    slot_t     just_released [8][$];
    int        urgent_cycles;
    int        urgent_passes;
    int        longest_pass;

    // Figures
    int        beats_accepted;
    int        rows_read;
    int        held_count;
    int        markers;
    int        discards;
    int        discards_ignored;
    int        wrong_offers;
    int        threshold_starts;
    int        full_starts;
    int        restarts;
    int        measure_start;
    int        measure_reads;

    logic [7:0] ready_before;
    logic [7:0] accepted_before;
    logic [7:0] enable_before;
    int         pending_rows[$];
    int         pending_ports[$];
    int         pending_since[$];

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    function automatic int random_range(input int low, input int high);
        return low + int'($urandom_range(high - low, 0));
    endfunction

    function automatic logic [1023:0] random_data();
        logic [1023:0] value;
        for (int i = 0; i < 32; i++) value[32*i +: 32] = $urandom;
        return value;
    endfunction

    function automatic int slot_limit(input int p);
        case (cfg_lanes[p])
            2'd0:    return 3;
            2'd1:    return 6;
            default: return 12;
        endcase
    endfunction

    // Words a row gives the lanes, with the terminate column of a row ending
    // on a word boundary in a word of its own, and at most 16
    function automatic int row_words(input logic [6:0] bytes_m1);
        int words;
        words = int'(bytes_m1[6:3]) + 1 + int'(bytes_m1[2:0] == 3'd7);
        return words > 16 ? 16 : words;
    endfunction

    // ------------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------------

    task automatic configure();
        cfg_present   = '0;
        cfg_lanes     = '0;
        cfg_base      = '0;
        cfg_rows      = '0;
        cfg_threshold = '0;
        cfg_enable    = '0;

        valid_percent       = 90;
        wrong_port_percent  = 5;
        short_frame_percent = 10;
        min_bytes           = 64;
        max_bytes           = 1518;
        hold_min            = 1;
        hold_max            = 10;
        stall_percent       = 0;
        stall_max           = 0;
        underrun_percent    = 50;
        reconfigure_percent = 0;
        exact_ready         = 1'b1;
        paced               = 1'b0;

        case (test_name)
            "ports8": begin
                for (int p = 0; p < 8; p++) begin
                    cfg_present[p] = 1'b1;
                    cfg_enable[p]  = 1'b1;
                    cfg_base[p]    = 7'(16 * p);
                    cfg_rows[p]    = 8'd16;
                end
                hold_max            = 12;
                reconfigure_percent = 2;
            end
            "port1": begin
                cfg_present[0] = 1'b1;
                cfg_enable[0]  = 1'b1;
                cfg_lanes[0]   = 2'd3;
                cfg_rows[0]    = 8'd128;
                valid_percent      = 100;
                wrong_port_percent = 0;
                hold_min           = 2;
                hold_max           = 2;
            end
            "port1_random": begin
                cfg_present[0] = 1'b1;
                cfg_enable[0]  = 1'b1;
                cfg_lanes[0]   = 2'd3;
                cfg_rows[0]    = 8'd128;
                valid_percent  = 80;
                hold_min       = 1;
                hold_max       = 4;
                max_bytes      = 9000;
                reconfigure_percent = 1;
            end
            "small": begin
                for (int p = 0; p < 8; p++) begin
                    cfg_present[p]   = 1'b1;
                    cfg_enable[p]    = 1'b1;
                    cfg_lanes[p]     = (p % 2 == 0) ? 2'd1 : 2'd0;
                    cfg_base[p]      = 7'(16 * p);
                    cfg_rows[p]      = 8'(random_range(1, 8));
                    cfg_threshold[p] = (p % 3 == 0) ? 8'd0 : 8'(random_range(1, 6));
                end
                max_bytes           = 2048;
                reconfigure_percent = 2;
            end
            "paced": begin
                for (int p = 0; p < 8; p++) begin
                    cfg_present[p] = 1'b1;
                    cfg_enable[p]  = 1'b1;
                    cfg_base[p]    = 7'(16 * p);
                    cfg_rows[p]    = 8'd16;
                end
                valid_percent      = 100;
                wrong_port_percent = 0;
                paced              = 1'b1;
            end
            "paced_mixed": begin
                // 4, 2, 1 and 1 lanes, so every lane of the block is in use
                for (int p = 0; p < 8; p++) begin
                    if (p == 0 || p == 4 || p == 6 || p == 7) begin
                        cfg_present[p] = 1'b1;
                        cfg_enable[p]  = 1'b1;
                        cfg_base[p]    = p == 0 ? 7'd0 : p == 4 ? 7'd32 : p == 6 ? 7'd64 : 7'd96;
                        cfg_rows[p]    = 8'd32;
                    end
                end
                cfg_lanes[0]       = 2'd2;
                cfg_lanes[4]       = 2'd1;
                valid_percent      = 100;
                wrong_port_percent = 0;
                max_bytes          = 9000;
                paced              = 1'b1;
            end
            "underrun": begin
                for (int p = 0; p < 8; p++) begin
                    cfg_present[p]   = 1'b1;
                    cfg_enable[p]    = 1'b1;
                    cfg_base[p]      = 7'(16 * p);
                    cfg_rows[p]      = 8'd16;
                    cfg_threshold[p] = 8'(random_range(1, 3));
                end
                max_bytes        = 3000;
                stall_percent    = 3;
                stall_max        = 40;
                underrun_percent = 30;
                hold_max         = 6;
                exact_ready      = 1'b0;
            end
            "underrun1": begin
                cfg_present[0]   = 1'b1;
                cfg_enable[0]    = 1'b1;
                cfg_rows[0]      = 8'd16;
                cfg_lanes[0]     = 2'd3;
                cfg_threshold[0] = 8'd1;
                valid_percent    = 70;
                wrong_port_percent = 0;
                short_frame_percent = 40;
                max_bytes        = 600;
                stall_percent    = 10;
                stall_max        = 12;
                underrun_percent = 50;
                hold_max         = 2;
                exact_ready      = 1'b0;
            end
            default: begin
                $display("FAIL buffer: unknown test %s", test_name);
                $fatal(1);
            end
        endcase
    endtask

    // ------------------------------------------------------------------------------
    // Observation of the cycle
    // ------------------------------------------------------------------------------

    task automatic observe_writes();
        int p;

        if (wr_valid) begin
            beat_t beat;
            p = int'(wr_port);
            if (wr_desc[12]) markers++;

            // A marker row stands for the rest of its frame, whose other
            // beats were not written
            beat.frame = -1;
            if (unwritten[p].size() == 0) fail($sformatf("port %0d write with no beat accepted", p));
            else beat = unwritten[p].pop_front();
            while (wr_desc[12] && !beat.last && unwritten[p].size() > 0) beat = unwritten[p].pop_front();
            if (wr_desc[12] && !beat.last) fail($sformatf("port %0d marker row written before the last beat", p));
            stored[p].push_back('{first: wr_desc[7], last: wr_desc[8], words: row_words(wr_desc[6:0]), frame: beat.frame,
                                  row: int'(wr_row), written: cycle, read_at: -1});
            if (wr_desc[27:13] != '0) fail("descriptor reserved bits not zero");
        end

        if (u_ingress.i1_valid_q) begin
            pending_rows.push_back(int'(u_ingress.i1_row_q));
            pending_ports.push_back(int'(u_ingress.i1_port_q));
            pending_since.push_back(cycle);
        end

        // A beat of I1 that is not written waits in the holding register. It
        // is written within two cycles, and never after a later beat of its
        // own port.
        if (wr_valid) begin
            int found;
            found = -1;
            foreach (pending_rows[i]) if (found < 0 && pending_rows[i] == int'(wr_row)) found = i;
            if (found < 0) begin
                fail("write of a row that is neither in I1 nor held");
            end else begin
                for (int i = 0; i < found; i++)
                    if (pending_ports[i] == int'(wr_port)) fail("write passes a held write of its own port");
                pending_rows.delete(found);
                pending_ports.delete(found);
                pending_since.delete(found);
            end
        end
        foreach (pending_since[i])
            if (cycle - pending_since[i] > 2) fail("held write not written within two cycles");
        if (held_valid) held_count++;

        if (rd_valid && wr_valid && rd_row[0] == wr_row[0]) fail("read and write on one bank");
        if (rd_valid && held_valid && rd_row[0] == held_bank) fail("read on the bank kept free for the ingress");
    endtask

    // Start rules of a frame's first row, checked when it is read.
    task automatic observe_read();
        int p;
        int index;
        bit complete;
        int frame_rows;
        bit older_complete;

        if (!rd_valid) return;
        p = int'(rd_port);
        index = reads[p];
        if (index >= stored[p].size()) begin
            fail($sformatf("port %0d read of a row not yet written", p));
            return;
        end
        if (stored[p][index].written >= cycle) fail($sformatf("port %0d read in the cycle of its write", p));

        // A row is discarded only when it was written after its frame ran
        // out of rows, and only rows of that frame are
        if (u_scheduler.drop_q[p]) begin
            if (!discard_pending[p]) fail($sformatf("port %0d row discarded with no frame out of rows", p));
            if (stored[p][index].written < dry_cycle[p])
                fail($sformatf("port %0d row written in cycle %0d discarded, frame out of rows in cycle %0d", p, stored[p][index].written, dry_cycle[p]));
            if (stored[p][index].frame != discard_frame[p])
                fail($sformatf("port %0d row of frame %0d discarded for frame %0d", p, stored[p][index].frame, discard_frame[p]));
        end
        if (int'(rd_row) != stored[p][index].row) fail($sformatf("port %0d read row %0d, written row %0d", p, rd_row, stored[p][index].row));
        if (slots[p].size() >= slot_limit(p)) fail($sformatf("port %0d read with all %0d slots in use", p, slot_limit(p)));
        if (!cfg_present[p]) fail($sformatf("port %0d read while not present", p));

        if (stored[p][index].first) begin
            complete = 1'b0;
            frame_rows = 0;
            for (int i = index; i < stored[p].size(); i++) begin
                frame_rows++;
                if (stored[p][i].last) begin
                    complete = 1'b1;
                    break;
                end
            end
            older_complete = 1'b0;
            if (!complete) begin
                if (cfg_threshold[p] != 0 && frame_rows >= int'(cfg_threshold[p])) threshold_starts++;
                else if (full_seen[p] > 0) full_starts++;
                else fail($sformatf("port %0d frame started with %0d rows stored, threshold %0d, region not full", p, frame_rows, cfg_threshold[p]));
            end
        end

        stored[p][index].read_at = cycle;
        reads[p]++;
        rows_read++;
        occupancy[p]--;
        slots[p].push_back('{release_at: -1, read_at: cycle, words: stored[p][index].words, last: stored[p][index].last,
                             discard: u_scheduler.drop_q[p]});
    endtask

    // A frame out of rows, seen from the discard request that the scheduler
    // registers in the cycle after its decision. No read of the port can
    // come between, so the frame is the one of the last row read.
    task automatic observe_dry();
        for (int p = 0; p < 8; p++) begin
            if (discard_start[p]) begin
                if (discard_pending[p]) fail($sformatf("port %0d out of rows again before the last discard closed", p));
                if (!u_scheduler.dry_q[p] || !u_scheduler.drop_q[p]) fail($sformatf("port %0d discard request without a frame out of rows", p));
                if (reads[p] == 0) fail($sformatf("port %0d out of rows with no row read", p));
                else discard_frame[p] = stored[p][reads[p] - 1].frame;
                if (rd_valid && int'(rd_port) == p) fail($sformatf("port %0d read in the cycle after its frame ran out of rows", p));
                discard_pending[p] = 1'b1;
                dry_cycle[p]       = cycle - 1;
                discard_cycle[p]   = cycle;
                discards++;
            end

            // Every row kept for the frame is in a slot while the packer sees the flag
            if (r3_dry[p] && ((r3_valid && int'(r3_port) == p && !r3_discard) || (r2_valid && int'(r2_port) == p && !r2_discard)))
                fail($sformatf("port %0d out of rows with a kept row at R2 or R3", p));
        end
    endtask

    // Rows at R3, compared with the beats in acceptance order.
    task automatic observe_r3();
        int    p;
        beat_t beat;
        int    hold;
        int    words;

        if (!r3_valid) return;
        p = int'(r3_port);
        if (rd_desc[11:9] != 3'(p)) fail($sformatf("port %0d row carries port %0d", p, rd_desc[11:9]));

        // Slot of this row: the oldest one not yet given a release time
        hold = random_range(hold_min, hold_max);

        if (rd_desc[12] && !r3_discard) fail($sformatf("port %0d marker row kept", p));
        if (rd_desc[12]) begin
            if (!discard_pending[p]) fail($sformatf("port %0d marker row without a frame out of rows", p));
            if (!rd_desc[8] || rd_desc[7]) fail($sformatf("port %0d marker row flags first %0b last %0b", p, rd_desc[7], rd_desc[8]));
            if (expected[p].size() == 0 || expected[p][0].frame != discard_frame[p]) begin
                fail($sformatf("port %0d marker row does not close the discarded frame", p));
            end else begin
                while (expected[p].size() > 0 && expected[p][0].frame == discard_frame[p]) begin
                    beat = expected[p].pop_front();
                    if (beat.last) break;
                end
                if (!beat.last) fail($sformatf("port %0d marker row before the last beat was accepted", p));
            end
            discard_pending[p] = 1'b0;
            hold = 0;
        end else if (expected[p].size() == 0) begin
            fail($sformatf("port %0d row with nothing expected", p));
        end else begin
            beat = expected[p].pop_front();
            if (rd_data != beat.data) fail($sformatf("port %0d frame %0d data mismatch", p, beat.frame));
            if (int'(rd_desc[6:0]) != beat.bytes - 1) fail($sformatf("port %0d frame %0d bytes_m1 %0d, expected %0d", p, beat.frame, rd_desc[6:0], beat.bytes - 1));
            if (rd_desc[7] != beat.first) fail($sformatf("port %0d frame %0d first flag", p, beat.frame));
            if (rd_desc[8] != beat.last) fail($sformatf("port %0d frame %0d last flag", p, beat.frame));
            if (discard_pending[p] && beat.frame == discard_frame[p]) begin
                if (discard_cycle[p] >= 0 && beat.accepted > discard_cycle[p])
                    fail($sformatf("port %0d beat accepted after its discard request was seen", p));
                if (beat.last) begin
                    discard_pending[p] = 1'b0;
                    discards_ignored++;
                end
            end

            if (r3_discard) begin
                if (!discard_pending[p] && !beat.last) fail($sformatf("port %0d row discarded at R3 with no frame out of rows", p));
                if (beat.frame != discard_frame[p]) fail($sformatf("port %0d row of frame %0d discarded at R3", p, beat.frame));
                hold = 0;
            end else begin
                packer_open[p]  = !beat.last;
                packer_frame[p] = beat.frame;
            end
        end

        // Paced slots drain one after another at the port's lane rate.
        if (paced && hold != 0) begin
            words = (beat.bytes + 7) / 8;
            hold  = (words + (2 << cfg_lanes[p]) - 1) / (2 << cfg_lanes[p]);
            if (drain_end[p] > cycle) hold += drain_end[p] - cycle;
            drain_end[p] = cycle + hold;
        end

        for (int i = 0; i < slots[p].size(); i++) begin
            if (slots[p][i].release_at < 0) begin
                slots[p][i].release_at = cycle + hold;
                break;
            end
        end
    endtask

    // Releases of this cycle, oldest first, at most two per port, and the
    // words the packer reports taken from its head rows, at random while a
    // row is held. A row discarded at R3 is released there, wherever it is
    // in the queue, and leaves room for one release of a kept row.
    task automatic drive_releases();
        int count;
        for (int p = 0; p < 8; p++) begin
            count = 0;
            just_released[p].delete();
            for (int i = 0; i < slots[p].size(); i++) begin
                if (slots[p][i].discard && slots[p][i].release_at == cycle) begin
                    just_released[p].push_back(slots[p][i]);
                    slots[p].delete(i);
                    count++;
                    break;
                end
            end
            while (count < 2 && slots[p].size() > 0 && !slots[p][0].discard && slots[p][0].release_at >= 0
                   && slots[p][0].release_at <= cycle) begin
                just_released[p].push_back(slots[p].pop_front());
                count++;
            end
            slot_release[p] = 2'(count);
            words_taken[p]  = slots[p].size() > 0 ? 6'(random_range(0, 33)) : 6'd0;
        end
    endtask

    // The underrun as the packer places it: the frame is out of rows and
    // every row kept for it has been released. The packer may take longer
    // while its lanes stall.
    task automatic drive_underruns();
        bit kept;
        underrun_done = '0;
        for (int p = 0; p < 8; p++) begin
            kept = 1'b0;
            foreach (slots[p][i]) if (!slots[p][i].discard) kept = 1'b1;
            if (r3_dry[p] && packer_open[p] && !kept && random_range(0, 99) < underrun_percent) begin
                underrun_done[p] = 1'b1;
                packer_open[p]   = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Read priority
    // ------------------------------------------------------------------------------

    // Rank of a port, lowest read first, as the scheduler formed it in the
    // cycle before. The key counts the rows read up to then and not released
    // before it, each of its own length once four cycles past its read and of
    // 16 words until then, less the words the packer reported taken, in
    // cycles of words at the port's lane count (at most 15). Ports inside a
    // frame come first, at one lane or in a frame read before it was stored
    // whatever their key, and otherwise with a key of at most 12, then ports whose rows two cycles past their read end
    // a frame with at most one frame end held, then the rest.
    function automatic int priority_key(input int p);
        slot_t held[$];
        int    words;
        int    ends;
        bit    open_frame;
        int    supply;

        held   = {just_released[p], slots[p]};
        words  = 0;
        ends   = 0;
        foreach (held[i]) begin
            words += held[i].read_at <= cycle - 4 ? held[i].words : 16;
            if (held[i].read_at <= cycle - 2) ends += int'(held[i].last && !held[i].discard);
        end

        open_frame = 1'b0;
        for (int i = reads[p] - 1; i >= 0; i--) begin
            if (stored[p][i].read_at <= cycle - 2) begin
                open_frame = !stored[p][i].last;
                break;
            end
        end

        words  = words > int'(words_taken[p]) ? words - int'(words_taken[p]) : 0;
        supply = words >> (int'(cfg_lanes[p]) + 1);
        if (supply > 15) supply = 15;
        if (open_frame && (cfg_lanes[p] == 2'd0 || supply <= 12 || cut_before[p])) return supply;
        if (!open_frame && ends <= 1)  return 16 + supply;
        return 32 + supply;
    endfunction

    // The port's next row may be read: it continues a frame, or its frame's
    // last row is stored, both counted two cycles after the write.
    function automatic bit row_ready(input int p);
        int index;
        index = reads[p];
        if (index >= stored[p].size() || stored[p][index].written > cycle - 2) return 1'b0;
        if (reads[p] > 0 && !stored[p][reads[p] - 1].last) return 1'b1;
        for (int i = index; i < stored[p].size(); i++) begin
            if (stored[p][i].written > cycle - 2) return 1'b0;
            if (stored[p][i].last) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Among the ports the scheduler holds eligible and the ingress leaves
    // free, the read goes to one of the lowest rank. An urgent port (rank 0)
    // with a ready row, a free slot and its bank not blocked is passed over for
    // at most 7 such cycles in a row. Its rank stays 0 until it is read, each
    // read in between goes to another rank-0 port, and the round robin pointer
    // reaches it after at most the 7 other ports. A cycle in which the port
    // does not qualify restarts the count, because the read of that cycle may
    // move the pointer past it.
    task automatic check_priority();
        int  granted;
        bit  blocked;
        bit  counted;
        int  index;

        granted = rd_valid ? int'(rd_port) : -1;
        for (int p = 0; p < 8; p++) begin
            blocked = held_valid && u_scheduler.row_q[p][0] == held_bank;
            if (u_scheduler.eligible_q[p] && !blocked) begin
                if (granted < 0) fail($sformatf("port %0d eligible and no read", p));
                else if (priority_key(p) < priority_key(granted)) fail($sformatf("port %0d rank %0d passed over for port %0d rank %0d", p, priority_key(p), granted, priority_key(granted)));
            end

            // Reads of a frame out of rows are held back on purpose
            index   = reads[p];
            counted = cfg_present[p] && priority_key(p) == 0 && row_ready(p) && !dry_before[p]
                      && !u_scheduler.dry_q[p] && !u_scheduler.drop_q[p]
                      && slots[p].size() < slot_limit(p) && !(held_valid && stored[p][index].row % 2 == int'(held_bank));
            if (!counted || granted == p) begin
                passed[p] = 0;
            end else begin
                if (!u_scheduler.eligible_q[p]) fail($sformatf("port %0d urgent row stored but not eligible", p));
                passed[p]++;
                urgent_passes++;
                if (passed[p] > longest_pass) longest_pass = passed[p];
                if (passed[p] > 7) fail($sformatf("port %0d urgent row passed over %0d cycles", p, passed[p]));
            end
            if (counted) urgent_cycles++;
        end
    endtask

    // ------------------------------------------------------------------------------
    // Space flags
    // ------------------------------------------------------------------------------

    task automatic check_ready();
        bit drain_cycle;
        for (int p = 0; p < 8; p++) begin
            if (ready_before[p] && !in_ready[p] && !accepted_before[p] && !(!enable_before[p] && !mac_open[p]) && !cfg_restart[p]) begin
                fail($sformatf("port %0d in_ready fell without an accepted beat", p));
            end
            if (in_ready[p] && !enable_before[p] && !mac_open[p]) fail($sformatf("port %0d in_ready high while disabled with no frame open", p));
            // An 8-lane port may hold in_ready low for one cycle after an
            // accepted beat, while its held write drains
            drain_cycle = cfg_lanes[p] == 2'd3 && accepted_before[p] && !in_ready[p];
            if (exact_ready && !drain_cycle && (in_ready[p] != ((enable_before[p] || mac_open[p]) && occupancy[p] < int'(cfg_rows[p])))) begin
                fail($sformatf("port %0d in_ready %0b with %0d of %0d rows in use", p, in_ready[p], occupancy[p], cfg_rows[p]));
            end
            if (occupancy[p] >= int'(cfg_rows[p])) full_seen[p] = 3;
            else if (full_seen[p] > 0) full_seen[p]--;
        end
    endtask

    // ------------------------------------------------------------------------------
    // MAC model
    // ------------------------------------------------------------------------------

    task automatic drive_beat();
        int    candidates[$];
        int    p;
        int    bytes;
        bit    wrong;
        beat_t beat;

        in_valid = 1'b0;
        in_data  = random_data();
        in_keep  = '0;
        in_last  = 1'b0;
        in_port  = 3'(random_range(0, 7));
        accepted_before = '0;

        if (random_range(0, 99) >= valid_percent) return;

        for (int q = 0; q < 8; q++) begin
            if (stall_until[q] > cycle) continue;
            if (!mac_open[q] && (mac_stop[q] || !cfg_enable[q])) continue;
            wrong = !in_ready[q];
            if (wrong && random_range(0, 99) >= wrong_port_percent) continue;
            candidates.push_back(q);
        end
        if (candidates.size() == 0) return;
        p = candidates[random_range(0, candidates.size() - 1)];

        if (!mac_open[p]) begin
            frame_left[p] = random_range(0, 99) < short_frame_percent ? random_range(1, 63) : random_range(min_bytes, max_bytes);
        end
        bytes = frame_left[p] > 128 ? 128 : frame_left[p];

        in_valid = 1'b1;
        in_port  = 3'(p);
        in_last  = frame_left[p] <= 128;
        for (int i = 0; i < 128; i++) in_keep[i] = i < bytes;

        // Bits above the first clear one are not counted.
        if (bytes < 127 && random_range(0, 3) == 0) begin
            for (int i = bytes + 1; i < 128; i++) in_keep[i] = random_range(0, 1) == 1;
        end

        if (!in_ready[p]) begin
            wrong_offers++;
            return;
        end

        beat.data     = in_data;
        beat.bytes    = bytes;
        beat.first    = !mac_open[p];
        beat.last     = in_last;
        if (!mac_open[p]) mac_frame[p] = frame_count[p]++;
        beat.frame    = mac_frame[p];
        beat.accepted = cycle;
        expected[p].push_back(beat);
        unwritten[p].push_back(beat);

        frame_left[p] -= bytes;
        mac_open[p] = !in_last;
        accepted_before[p] = 1'b1;
        // A beat of a frame being discarded takes no row, apart from the last
        if (!u_ingress.discard_now[p] || in_last) occupancy[p]++;
        beats_accepted++;

        if (mac_open[p] && stall_percent > 0 && random_range(0, 99) < stall_percent) begin
            stall_until[p] = cycle + random_range(1, stall_max);
        end
    endtask

    // ------------------------------------------------------------------------------
    // Disable, drain and restart
    // ------------------------------------------------------------------------------

    bit reconfiguring [8];

    function automatic bit drained(input int p);
        return ingress_idle[p] && scheduler_idle[p] && slots[p].size() == 0 && expected[p].size() == 0 && !mac_open[p];
    endfunction

    task automatic drive_configuration();
        cfg_restart = '0;
        for (int p = 0; p < 8; p++) begin
            if (!cfg_present[p] || !exact_ready) continue;
            if (!reconfiguring[p] && reconfigure_percent > 0 && random_range(0, 9999) < reconfigure_percent) begin
                // Disabled at random, often with a frame open.
                reconfiguring[p] = 1'b1;
                cfg_enable[p] = 1'b0;
                mac_stop[p] = 1'b1;
            end else if (reconfiguring[p] && drained(p) && random_range(0, 9) == 0) begin
                cfg_restart[p] = 1'b1;
                if (test_name != "port1_random") cfg_rows[p] = 8'(random_range(1, 16));
                cfg_threshold[p] = test_name == "ports8" ? 8'd0 : 8'(random_range(0, 4));
                reconfiguring[p] = 1'b0;
                restarts++;
                stored[p].delete();
                unwritten[p].delete();
                reads[p] = 0;
                occupancy[p] = 0;
            end else if (!reconfiguring[p] && !cfg_enable[p] && drained(p)) begin
                cfg_enable[p] = 1'b1;
                mac_stop[p] = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Main loop
    // ------------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "ports8";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
        void'($urandom(seed));

        configure();
        errors = 0;
        cycle = 0;
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        in_keep = '0;
        in_last = 1'b0;
        in_port = '0;
        cfg_restart = '0;
        underrun_done = '0;
        slot_release = '0;
        words_taken = '0;
        pending_rows.delete();
        pending_ports.delete();
        pending_since.delete();
        ready_before = '0;
        accepted_before = '0;
        enable_before = '0;
        for (int p = 0; p < 8; p++) begin
            mac_open[p] = 1'b0;
            mac_stop[p] = 1'b0;
            stall_until[p] = 0;
            frame_count[p] = 0;
            occupancy[p] = 0;
            reads[p] = 0;
            full_seen[p] = 0;
            packer_open[p] = 1'b0;
            discard_pending[p] = 1'b0;
            discard_cycle[p] = -1;
            cut_before[p] = 1'b0;
            dry_before[p] = 1'b0;
            reconfiguring[p] = 1'b0;
            drain_end[p] = 0;
            passed[p] = 0;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Every present port starts from a restart, as after a commit.
        cfg_restart = cfg_present;
        @(negedge clk);
        cfg_restart = '0;
        @(negedge clk);

        enable_before = cfg_enable;
        measure_start = cycles / 4;
        for (cycle = 0; cycle < cycles + 3000; cycle++) begin
            @(negedge clk);
            check_ready();
            observe_writes();
            check_priority();
            observe_read();
            observe_r3();
            observe_dry();
            if (cycle >= measure_start && cycle < cycles && rd_valid) measure_reads++;

            ready_before = in_ready;
            for (int p = 0; p < 8; p++) begin
                cut_before[p] = u_scheduler.cut_q[p];
                dry_before[p] = u_scheduler.dry_q[p] | u_scheduler.drop_q[p];
            end
            drive_releases();
            drive_underruns();
            if (cycle < cycles) begin
                drive_configuration();
                drive_beat();
            end else begin
                in_valid = 1'b0;
                accepted_before = '0;
                cfg_restart = '0;
                for (int p = 0; p < 8; p++) stall_until[p] = 0;
                // Open frames are finished during the drain.
                for (int p = 0; p < 8; p++) if (!mac_open[p]) mac_stop[p] = 1'b1;
                drive_beat();
            end
            enable_before = cfg_enable;
        end

        // Nothing lost, duplicated or left behind
        for (int p = 0; p < 8; p++) begin
            if (expected[p].size() != 0) fail($sformatf("port %0d has %0d beats never read", p, expected[p].size()));
            if (mac_open[p]) fail($sformatf("port %0d frame still open at the end", p));
            if (slots[p].size() != 0) fail($sformatf("port %0d slots still in use", p));
            if (cfg_present[p] && !(ingress_idle[p] && scheduler_idle[p])) fail($sformatf("port %0d not idle at the end", p));
            if (discard_pending[p]) fail($sformatf("port %0d underrun never closed", p));
        end

        $display("buffer %s seed %0d: cycles %0d beats %0d rows %0d held %0d markers %0d underruns %0d (ignored %0d) wrong-port offers %0d threshold starts %0d full starts %0d restarts %0d read rate %.3f",
                 test_name, seed, cycles, beats_accepted, rows_read, held_count, markers, discards, discards_ignored,
                 wrong_offers, threshold_starts, full_starts, restarts,
                 real'(measure_reads) / real'(cycles - measure_start));
        $display("buffer %s seed %0d: urgent port cycles %0d passed over %0d longest %0d",
                 test_name, seed, urgent_cycles, urgent_passes, longest_pass);
        if (errors != 0) begin
            $display("FAIL buffer %s: %0d errors", test_name, errors);
            $fatal(1);
        end
        $display("PASS buffer %s", test_name);
        $finish;
    end

endmodule
