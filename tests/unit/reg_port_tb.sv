// ==============================================================================
// reg_port_tb.sv    Unit testbench of the register port
// ==============================================================================

`timescale 1ns/1ps

module reg_port_tb;

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_ENABLE      = 8'h01;
    localparam logic [7:0] ADDR_GAP_FLOOR   = 8'h02;
    localparam logic [7:0] ADDR_COMMIT      = 8'h03;
    localparam logic [7:0] ADDR_XFER        = 8'h04;
    localparam logic [7:0] ADDR_PORT_STATUS = 8'h05;
    localparam logic [7:0] ADDR_ACTIVE_GAP  = 8'h06;
    localparam logic [7:0] ADDR_PORT_CFG    = 8'h10;
    localparam logic [7:0] ADDR_ACTIVE_CFG  = 8'h18;
    localparam logic [7:0] ADDR_UNDERRUN    = 8'h20;
    localparam logic [7:0] ADDR_DELETE      = 8'h28;

    localparam int PENDING  = 0;
    localparam int ACCEPTED = 1;
    localparam int REFUSED  = 2;
    localparam int BUSY     = 3;
    localparam int CHANGED  = 4;
    localparam int LANE     = 5;
    localparam int REGION   = 6;
    localparam int ENABLE   = 7;
    localparam int FLOOR    = 8;
    localparam int RESET    = 9;

    localparam logic [31:0] CFG_MASK = 32'h0FFF_F7F7;

    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------

    real core_half_ns;
    real reg_half_ns;

    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;
    logic clk_fab  = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_reg_n  = 1'b0;
    logic rst_fab_n  = 1'b0;

    initial begin
        int period_ps;

        period_ps = 889;
        void'($value$plusargs("core_period_ps=%d", period_ps));
        core_half_ns = period_ps / 2000.0;
        reg_half_ns  = 2.5;
    end

    initial begin
        #0.113;
        forever #(core_half_ns) clk_core = ~clk_core;
    end

    initial begin
        #0.371;
        forever #(reg_half_ns) clk_reg = ~clk_reg;
    end

    logic core_clk;
    logic fab_clk;
    logic reg_clk;
    logic core_rst_n;
    logic fab_rst_n;
    logic reg_rst_n;
    logic core_xrst_n;
    logic reg_xrst_n;

    clock_reset u_clocks (
        .clk_core, .clk_fab, .clk_reg, .scan_clk(1'b0),
        .rst_core_n, .rst_fab_n, .rst_reg_n, .test_mode(1'b0),
        .core_clk, .fab_clk, .reg_clk,
        .core_rst_n, .fab_rst_n, .reg_rst_n, .core_xrst_n, .reg_xrst_n
    );

    // ------------------------------------------------------------------------------
    // Device and core-side stand-ins
    // ------------------------------------------------------------------------------

    logic             reg_req = 1'b0;
    logic             reg_write = 1'b0;
    logic [7:0]       reg_addr = 8'h00;
    logic [31:0]      reg_wdata = 32'h0;
    logic             reg_ack;
    logic [31:0]      reg_rdata;
    logic             ack_seen;

    logic [7:0]       busy_ports = 8'h00;
    logic [7:0]       port_drained;
    logic [15:0]      count_base = 16'h0;
    logic             counting = 1'b0;
    logic [7:0][15:0] delete_count;
    logic [7:0][15:0] underrun_count;
    logic [7:0]       delete_overflow = 8'h00;
    logic [7:0]       underrun_seen = 8'h00;

    logic [7:0]       cfg_present;
    logic [7:0][1:0]  cfg_lanes;
    logic [7:0][6:0]  cfg_base;
    logic [7:0][7:0]  cfg_rows_used;
    logic [7:0][7:0]  cfg_threshold;
    logic [7:0]       cfg_enable;
    logic [1:0]       cfg_gap_floor;
    logic [7:0]       cfg_restart;

    reg_port dut (
        .reg_clk, .reg_rst_n, .reg_xrst_n, .core_clk, .core_rst_n, .core_xrst_n,
        .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
        .port_drained, .delete_count, .underrun_count, .delete_overflow, .underrun_seen,
        .cfg_present, .cfg_lanes, .cfg_base, .cfg_rows_used, .cfg_threshold, .cfg_enable,
        .cfg_gap_floor, .cfg_restart
    );

    // Gated as in the top level
    assign ack_seen = reg_ack & reg_rst_n;

    assign port_drained = ~cfg_enable & ~busy_ports;

    // Counters move together, so a snapshot that mixes two cycles shows up
    always_ff @(posedge core_clk) if (counting) count_base <= count_base + 16'd1;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            delete_count[p]   = count_base + 16'(p);
            underrun_count[p] = count_base ^ 16'(p * 16'h0101);
        end
    end

    // ------------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------------

    int errors = 0;
    int restarts [8];
    int applies = 0;

    task automatic fail(input string text);
        errors++;
        $display("%0t ERROR %s", $time, text);
    endtask

    always @(posedge core_clk) begin
        for (int p = 0; p < 8; p++) if (cfg_restart[p]) restarts[p]++;
        if (dut.u_core.apply) applies++;
    end

    // Every snapshot in the clk_reg half must come from one clk_core cycle
    always @(negedge clk_reg) begin
        logic [15:0] base;

        base = dut.u_file.snap_delete_count[0];
        for (int p = 0; p < 8 && dut.u_file.snap_valid_q; p++) begin
            if (dut.u_file.snap_delete_count[p] != base + 16'(p)
                || dut.u_file.snap_underrun_count[p] != (base ^ 16'(p * 16'h0101)))
                fail($sformatf("status snapshot mixes cycles at port %0d", p));
        end
    end

    always @(negedge clk_reg) begin
        if (!reg_rst_n && reg_ack) fail("reg_ack before reset gating is high in reset");
        if ($isunknown({reg_ack, reg_rdata}) && reg_rst_n) fail("X on the register outputs");
    end

    always @(negedge clk_core) begin
        if (core_rst_n && $isunknown({cfg_present, cfg_lanes, cfg_base, cfg_rows_used, cfg_threshold, cfg_enable,
                                      cfg_gap_floor, cfg_restart}))
            fail("X on the configuration bus");
    end

    // ------------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------------

    task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
        @(negedge clk_reg);
        if (ack_seen) fail("reg_ack high with no request");
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = data;
        @(negedge clk_reg);
        reg_req = 1'b0;
        if (!ack_seen) fail($sformatf("no reg_ack for address 0x%02h", addr));
        rdata = reg_rdata;
        if (write && rdata != 32'h0) fail("reg_rdata not 0 after a write");
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, addr, data, unused);
    endtask

    task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
        access(1'b0, addr, 32'h0, data);
    endtask

    task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_reg(addr, data);
        if (data !== value) fail($sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, value));
    endtask

    // Polls XFER_STATUS until PENDING is clear
    task automatic wait_transfer(output logic [31:0] status);
        int polls;
        polls = 0;
        do begin
            read_reg(ADDR_XFER, status);
            polls++;
        end while (status[PENDING] && polls < 100);
        if (status[PENDING]) fail("transfer never completed");
    endtask

    task automatic expect_transfer(input logic [31:0] value, input string what);
        logic [31:0] status;
        wait_transfer(status);
        if (status !== value) fail($sformatf("%s: XFER_STATUS 0x%03h, expected 0x%03h", what, status, value));
    endtask

    // ------------------------------------------------------------------------------
    // Expected set in force
    // ------------------------------------------------------------------------------

    logic [7:0][31:0] model_cfg;
    logic [7:0]       model_enable;
    logic [1:0]       model_gap_floor;

    function automatic logic [31:0] cfg_word(input int lanes, input int present, input int base, input int rows,
                                             input int threshold);
        return {4'h0, 8'(threshold), 8'(rows), 1'b0, 7'(base), 1'b0, 1'(present), 2'(lanes)};
    endfunction

    // An 8-lane region with an odd ROWS above 1 leaves its last row unused
    function automatic logic [31:0] core_word(input logic [31:0] word);
        logic [7:0] rows;
        rows = word[19:12];
        if (word[1:0] == 2'd3 && rows[0] && rows != 8'd1) rows = rows - 8'd1;
        return {word[31:20], rows, word[11:0]};
    endfunction

    task automatic check_core(input string what);
        logic [31:0] seen;
        @(negedge clk_core);
        for (int p = 0; p < 8; p++) begin
            seen = {4'h0, cfg_threshold[p], cfg_rows_used[p], 1'b0, cfg_base[p], 1'b0, cfg_present[p], cfg_lanes[p]};
            if (seen !== core_word(model_cfg[p]))
                fail($sformatf("%s: port %0d configuration in force 0x%08h, expected 0x%08h", what, p, seen,
                               core_word(model_cfg[p])));
        end
        if (cfg_enable !== model_enable) fail($sformatf("%s: enables 0x%02h, expected 0x%02h", what, cfg_enable, model_enable));
        if (cfg_gap_floor !== model_gap_floor) fail($sformatf("%s: gap floor %0d, expected %0d", what, cfg_gap_floor, model_gap_floor));
    endtask

    // Status registers catch up within a few transfers
    task automatic check_status(input string what);
        logic [31:0] data;
        repeat (30) @(negedge clk_reg);
        for (int p = 0; p < 8; p++) expect_reg(ADDR_ACTIVE_CFG + 8'(p), model_cfg[p], {what, " ACTIVE_CFG"});
        expect_reg(ADDR_ENABLE, {24'h0, model_enable}, {what, " PORT_ENABLE"});
        expect_reg(ADDR_ACTIVE_GAP, {30'h0, model_gap_floor}, {what, " ACTIVE_GAP_FLOOR"});
        read_reg(ADDR_PORT_STATUS, data);
        if (data !== {8'h0, underrun_seen, delete_overflow, port_drained})
            fail($sformatf("%s: PORT_STATUS 0x%06h, expected 0x%06h", what, data, {underrun_seen, delete_overflow, port_drained}));
    endtask

    task automatic clear_restarts();
        for (int p = 0; p < 8; p++) restarts[p] = 0;
    endtask

    task automatic expect_restarts(input logic [7:0] ports, input string what);
        for (int p = 0; p < 8; p++) begin
            if (restarts[p] != int'(ports[p]))
                fail($sformatf("%s: port %0d restarted %0d times, expected %0d", what, p, restarts[p], ports[p]));
        end
        clear_restarts();
    endtask

    task automatic write_ports(input logic [7:0][31:0] words);
        for (int p = 0; p < 8; p++) write_reg(ADDR_PORT_CFG + 8'(p), words[p]);
    endtask

    // A commit that must be refused with exactly the given reasons
    task automatic expect_refusal(input logic [7:0][31:0] words, input logic [1:0] floor, input logic [31:0] reasons,
                                  input string what);
        int applied;
        write_ports(words);
        write_reg(ADDR_GAP_FLOOR, {30'h0, floor});
        clear_restarts();
        applied = applies;
        write_reg(ADDR_COMMIT, 32'h0);
        expect_transfer(reasons | (32'h1 << REFUSED), what);
        if (applies != applied) fail({what, ": refused set was applied"});
        expect_restarts(8'h00, what);
        check_core(what);
    endtask

    task automatic commit_accepted(input logic [7:0][31:0] words, input logic [1:0] floor, input logic [7:0] changed,
                                   input string what);
        write_ports(words);
        write_reg(ADDR_GAP_FLOOR, {30'h0, floor});
        clear_restarts();
        write_reg(ADDR_COMMIT, 32'h0);
        expect_transfer(32'h1 << ACCEPTED, what);
        model_cfg       = words;
        model_gap_floor = floor;
        for (int p = 0; p < 8; p++) expect_reg(ADDR_ACTIVE_CFG + 8'(p), words[p], {what, " ACTIVE_CFG at once"});
        check_core(what);
        expect_restarts(changed, what);
    endtask

    task automatic enable_accepted(input logic [7:0] enables, input string what);
        write_reg(ADDR_ENABLE, {24'h0, enables});
        expect_transfer(32'h1 << ACCEPTED, what);
        model_enable = enables;
        check_core(what);
    endtask

    // ------------------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------------------

    // Raw reset released just after a clk_reg edge e0: e1 and e2 follow, and
    // the first cycle after reset ends at e3. A request held over e2 and e3
    // must be answered once.
    task automatic release_reg_reset_with_requests();
        int acks;
        @(posedge clk_reg);
        #0.5 rst_reg_n = 1'b1;
        @(negedge clk_reg);
        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = ADDR_ID;
        acks      = 0;
        @(negedge clk_reg);
        if (ack_seen) acks++;
        @(negedge clk_reg);
        reg_req = 1'b0;
        if (ack_seen) begin
            acks++;
            if (reg_rdata !== 32'h4150_5458) fail("ID read in the first cycle after reset");
        end
        @(negedge clk_reg);
        if (ack_seen) acks++;
        if (acks != 1) fail($sformatf("request over e2 and e3 acknowledged %0d times, expected 1", acks));
    endtask

    task automatic pulse_core_reset();
        @(negedge clk_core);
        rst_core_n = 1'b0;
        #23.7;
        rst_core_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------------

    logic [7:0][31:0] layout_a;
    logic [7:0][31:0] layout_b;
    logic [7:0][31:0] words;
    logic [31:0]      data;
    logic [31:0]      status;

    initial begin
        clear_restarts();
        model_cfg       = '0;
        model_enable    = 8'h00;
        model_gap_floor = 2'd1;

        // ---- power-on reset, requests at e2 and e3
        #40;
        @(negedge clk_core) rst_core_n = 1'b1;
        release_reg_reset_with_requests();
        check_core("after power-on");

        // ---- reset values and unmapped addresses
        repeat (20) @(negedge clk_reg);
        for (int a = 0; a < 256; a++) begin
            logic [31:0] expected;
            expected = 32'h0;
            if (a == 0) expected = 32'h4150_5458;
            if (a == 2) expected = 32'h1;
            if (a == 6) expected = 32'h1;
            if (a == 5) expected = {24'h0, port_drained};
            if (a >= 8'h20 && a < 8'h30) begin
                read_reg(8'(a), data);
                continue;
            end
            expect_reg(8'(a), expected, "reset value");
        end

        // ---- shadow write and read-back, back-to-back
        for (int p = 0; p < 8; p++) begin
            words[p] = $urandom;
            write_reg(ADDR_PORT_CFG + 8'(p), words[p]);
        end
        for (int p = 0; p < 8; p++) expect_reg(ADDR_PORT_CFG + 8'(p), words[p] & CFG_MASK, "PORT_CFG read-back");
        write_reg(ADDR_GAP_FLOOR, 32'hFFFF_FFFF);
        expect_reg(ADDR_GAP_FLOOR, 32'h3, "GAP_FLOOR read-back");

        // Write then read of one address in consecutive cycles, then a read of another
        @(negedge clk_reg);
        reg_req = 1'b1; reg_write = 1'b1; reg_addr = ADDR_PORT_CFG + 8'd5; reg_wdata = 32'h0123_4567;
        @(negedge clk_reg);
        if (!ack_seen || reg_rdata !== 32'h0) fail("back-to-back write not acknowledged");
        reg_write = 1'b0;
        @(negedge clk_reg);
        if (!ack_seen || reg_rdata !== (32'h0123_4567 & CFG_MASK)) fail("read after write did not return the written value");
        reg_addr = ADDR_ID;
        @(negedge clk_reg);
        if (!ack_seen || reg_rdata !== 32'h4150_5458) fail("third back-to-back request");
        reg_req = 1'b0;
        @(negedge clk_reg);
        if (ack_seen) fail("acknowledge without request");

        // Read-only and unmapped writes are ignored
        write_reg(ADDR_ID, 32'hFFFF_FFFF);
        write_reg(ADDR_XFER, 32'hFFFF_FFFF);
        write_reg(ADDR_ACTIVE_GAP, 32'hFFFF_FFFF);
        write_reg(ADDR_ACTIVE_CFG + 8'd1, 32'hFFFF_FFFF);
        write_reg(8'h07, 32'hFFFF_FFFF);
        write_reg(8'h3F, 32'hFFFF_FFFF);
        write_reg(8'hFF, 32'hFFFF_FFFF);
        expect_reg(ADDR_ID, 32'h4150_5458, "ID after write");
        expect_reg(ADDR_XFER, 32'h0, "XFER_STATUS after write");
        expect_reg(ADDR_ACTIVE_GAP, 32'h1, "ACTIVE_GAP_FLOOR after write");
        expect_reg(ADDR_ACTIVE_CFG + 8'd1, 32'h0, "ACTIVE_CFG after write");
        expect_reg(8'h07, 32'h0, "unmapped after write");
        expect_reg(ADDR_COMMIT, 32'h0, "COMMIT reads 0");
        if (applies != 0) fail("a write to a read-only register started a transfer");

        counting        = 1'b1;
        delete_overflow = 8'hA5;
        underrun_seen   = 8'h3C;

        // ---- eight 100G ports, accepted
        for (int p = 0; p < 8; p++) layout_a[p] = cfg_word(0, 1, 16 * p, 16, 0);
        commit_accepted(layout_a, 2'd1, 8'hFF, "eight ports");
        check_status("eight ports");
        enable_accepted(8'hFF, "enable eight");
        expect_restarts(8'h00, "enable eight");
        check_status("enable eight");

        // ---- refusals, each changing nothing
        words = layout_a;
        words[3] = cfg_word(0, 1, 48, 16, 4);
        expect_refusal(words, 2'd1, 32'h1 << CHANGED, "CHANGED enabled port");

        enable_accepted(8'hF7, "disable port 3");
        busy_ports = 8'h08;
        expect_refusal(words, 2'd1, 32'h1 << CHANGED, "CHANGED port not drained");
        busy_ports = 8'h00;
        commit_accepted(words, 2'd1, 8'h08, "port 3 threshold");
        layout_a = words;

        enable_accepted(8'h00, "disable all");

        words = layout_a;
        words[1] = cfg_word(1, 1, 16, 16, 0);
        expect_refusal(words, 2'd1, 32'h1 << LANE, "LANE misaligned");
        words = layout_a;
        words[0] = cfg_word(1, 1, 0, 16, 0);
        expect_refusal(words, 2'd1, 32'h1 << LANE, "LANE overlap");
        words = layout_a;
        words[4] = cfg_word(3, 1, 64, 16, 0);
        expect_refusal(words, 2'd1, 32'h1 << LANE, "LANE past lane 7");

        words = layout_a;
        words[2] = cfg_word(0, 1, 32, 0, 0);
        expect_refusal(words, 2'd1, 32'h1 << REGION, "REGION empty");
        words = layout_a;
        words[7] = cfg_word(0, 1, 120, 9, 0);
        expect_refusal(words, 2'd1, 32'h1 << REGION, "REGION past row 127");
        words = layout_a;
        words[1] = cfg_word(0, 1, 8, 16, 0);
        expect_refusal(words, 2'd1, 32'h1 << REGION, "REGION overlap");

        expect_refusal(layout_a, 2'd3, 32'h1 << FLOOR, "FLOOR");

        words = layout_a;
        words[1] = cfg_word(1, 1, 8, 0, 0);
        expect_refusal(words, 2'd3, (32'h1 << LANE) | (32'h1 << REGION) | (32'h1 << FLOOR), "three reasons");

        // Region exactly up to row 127 is fine, no port changes, floor 2
        words = layout_a;
        commit_accepted(words, 2'd2, 8'h00, "floor 2 only");

        enable_accepted(8'h20, "enable port 5");
        words = layout_a;
        words[5] = 32'h0;
        expect_refusal(words, 2'd2, (32'h1 << ENABLE) | (32'h1 << CHANGED), "ENABLE on commit");
        enable_accepted(8'h00, "disable port 5");

        // Two-lane ports 0 and 2, port 1 and 3 gone, 800G-style regions
        words = layout_a;
        words[0] = cfg_word(1, 1, 0, 32, 0);
        words[1] = 32'h0;
        words[2] = cfg_word(1, 1, 32, 32, 8);
        words[3] = 32'h0;
        commit_accepted(words, 2'd2, 8'h0F, "200G ports");
        layout_a = words;

        // 400G at port 4, then 800G alone, then back
        enable_accepted(8'h00, "disable for 400G");
        words = layout_a;
        words[4] = cfg_word(2, 1, 64, 64, 0);
        words[5] = 32'h0;
        words[6] = 32'h0;
        words[7] = 32'h0;
        commit_accepted(words, 2'd2, 8'hF0, "400G port");
        words = '0;
        words[0] = cfg_word(3, 1, 0, 128, 0);
        commit_accepted(words, 2'd2, 8'h15, "800G port");

        // Odd regions at eight lanes, and the same ROWS at fewer lanes
        words[0] = cfg_word(3, 1, 1, 127, 0);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 127 rows");
        words[0] = cfg_word(3, 1, 0, 5, 1);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 5 rows");
        words[0] = cfg_word(3, 1, 0, 1, 0);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 1 row");
        words[0] = cfg_word(3, 1, 0, 3, 0);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 3 rows");
        commit_accepted(words, 2'd2, 8'h00, "800G port, 3 rows again");
        words[0] = cfg_word(3, 1, 0, 6, 2);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 6 rows");
        words[0] = cfg_word(2, 1, 0, 3, 0);
        words[4] = cfg_word(1, 1, 64, 9, 0);
        words[6] = cfg_word(0, 1, 100, 5, 0);
        commit_accepted(words, 2'd2, 8'h51, "odd regions at 4, 2 and 1 lanes");
        words[4] = 32'h0;
        words[6] = 32'h0;
        words[0] = cfg_word(3, 1, 0, 33, 10);
        commit_accepted(words, 2'd2, 8'h51, "800G port, 33 rows");

        // A restore carries the unused row too
        clear_restarts();
        pulse_core_reset();
        expect_transfer(32'h1 << ACCEPTED, "core reset, 800G port of 33 rows");
        check_core("restore of 33 rows at eight lanes");
        expect_restarts(8'h01, "restore of 33 rows at eight lanes");
        check_status("restore of 33 rows at eight lanes");

        words[0] = cfg_word(3, 1, 0, 128, 0);
        commit_accepted(words, 2'd2, 8'h01, "800G port, 128 rows");
        words[4] = cfg_word(0, 1, 64, 16, 0);
        expect_refusal(words, 2'd2, (32'h1 << LANE) | (32'h1 << REGION), "800G with another port");
        words[0] = cfg_word(2, 1, 0, 64, 0);
        words[4] = cfg_word(2, 1, 100, 28, 0);
        commit_accepted(words, 2'd2, 8'h11, "two 400G ports");
        commit_accepted(layout_a, 2'd2, 8'hF5, "back to 200G ports");

        write_reg(ADDR_ENABLE, 32'h02);
        expect_transfer((32'h1 << REFUSED) | (32'h1 << ENABLE), "PORT_ENABLE of a port not present");
        check_core("PORT_ENABLE refused");
        enable_accepted(8'hF5, "enable present ports");
        check_status("200G ports");

        // ---- BUSY, and a shadow write during the transfer
        enable_accepted(8'h00, "disable for BUSY");
        words = layout_a;
        words[6] = cfg_word(0, 1, 96, 8, 0);
        write_ports(words);
        clear_restarts();
        @(negedge clk_reg);
        reg_req = 1'b1; reg_write = 1'b1; reg_addr = ADDR_COMMIT;
        @(negedge clk_reg);
        reg_addr = ADDR_PORT_CFG + 8'd6; reg_wdata = cfg_word(0, 1, 96, 4, 0);
        @(negedge clk_reg);
        reg_addr = ADDR_COMMIT;
        @(negedge clk_reg);
        reg_addr = ADDR_ENABLE; reg_wdata = 32'hFF;
        @(negedge clk_reg);
        reg_req = 1'b0;
        expect_transfer((32'h1 << ACCEPTED) | (32'h1 << BUSY), "BUSY");
        model_cfg = words;
        check_core("commit carries the values of its own cycle");
        expect_restarts(8'h40, "BUSY");
        layout_a = words;
        expect_reg(ADDR_PORT_CFG + 8'd6, cfg_word(0, 1, 96, 4, 0), "shadow written during the transfer");
        write_reg(ADDR_PORT_CFG + 8'd6, layout_a[6]);
        commit_accepted(layout_a, 2'd2, 8'h00, "BUSY cleared");
        enable_accepted(8'hF5, "enable after BUSY");
        check_status("after BUSY");

        // ---- core reset alone after an odd number of transfers, half-written shadows
        if (dut.u_file.request_q !== 1'b0) begin
            commit_accepted(layout_a, 2'd2, 8'h00, "parity");
        end
        commit_accepted(layout_a, 2'd2, 8'h00, "odd");
        if (dut.u_file.request_q !== 1'b1) fail("odd transfer count not reached");
        layout_b = layout_a;
        layout_b[0] = cfg_word(0, 1, 0, 16, 0);
        layout_b[1] = cfg_word(0, 1, 16, 16, 0);
        write_reg(ADDR_PORT_CFG + 8'd0, layout_b[0]);
        write_reg(ADDR_PORT_CFG + 8'd1, layout_b[1]);
        clear_restarts();
        fork
            pulse_core_reset();
            begin
                #4;
                write_reg(ADDR_COMMIT, 32'h0);
                expect_reg(ADDR_ACTIVE_CFG, layout_a[0], "status during core reset");
            end
        join
        expect_transfer((32'h1 << ACCEPTED) | (32'h1 << RESET), "COMMIT during core reset");
        check_core("restore, odd");
        expect_restarts(8'hF5, "restore, odd");
        check_status("restore, odd");
        expect_reg(ADDR_PORT_CFG + 8'd0, layout_b[0], "half-written shadow 0 kept");
        expect_reg(ADDR_PORT_CFG + 8'd2, layout_a[2], "shadow 2 kept");

        // ---- core reset alone after an even number of transfers
        write_reg(ADDR_PORT_CFG + 8'd0, layout_a[0]);
        write_reg(ADDR_PORT_CFG + 8'd1, layout_a[1]);
        if (dut.u_file.request_q !== 1'b1) commit_accepted(layout_a, 2'd2, 8'h00, "parity");
        enable_accepted(8'hF4, "even");
        if (dut.u_file.request_q !== 1'b0) fail("even transfer count not reached");
        clear_restarts();
        pulse_core_reset();
        expect_transfer(32'h1 << ACCEPTED, "core reset, even");
        check_core("restore, even");
        expect_restarts(8'hF5, "restore, even");
        check_status("restore, even");

        // ---- second core reset while the restore is under way, after the
        //      post-reset snapshot has arrived
        clear_restarts();
        pulse_core_reset();
        wait (reg_xrst_n);
        wait (dut.u_file.status_arrived);
        @(posedge clk_reg);
        @(negedge clk_reg);
        if (!dut.u_file.pending) fail("restore no longer under way at the second core reset");
        pulse_core_reset();
        expect_transfer(32'h1 << ACCEPTED, "second core reset");
        check_core("restore after two core resets");
        check_status("restore after two core resets");

        // ---- core reset while a commit is under way, then a COMMIT in the
        //      first clk_reg cycle after the crossing reset releases
        enable_accepted(8'h00, "disable for lost commit");
        words = layout_a;
        words[7] = cfg_word(0, 1, 112, 8, 0);
        write_ports(words);
        fork
            write_reg(ADDR_COMMIT, 32'h0);
            begin
                @(posedge clk_reg);
                @(posedge clk_reg);
                #0.2 rst_core_n = 1'b0;
            end
        join
        #13 rst_core_n = 1'b1;
        @(negedge reg_clk);
        while (!reg_xrst_n) @(negedge reg_clk);
        reg_req = 1'b1; reg_write = 1'b1; reg_addr = ADDR_COMMIT;
        @(negedge reg_clk);
        reg_req = 1'b0;
        if (!ack_seen) fail("COMMIT in the first cycle after the crossing reset not acknowledged");
        expect_transfer((32'h1 << BUSY) | (32'h1 << RESET), "commit lost to a core reset");
        check_core("restore after lost commit");
        check_status("restore after lost commit");
        write_ports(layout_a);

        // ---- register reset alone: nothing sent, status reloaded
        enable_accepted(8'hF5, "before register reset");
        begin
            int applied;
            applied = applies;
            clear_restarts();
            @(negedge clk_reg);
            rst_reg_n = 1'b0;
            #17;
            fork
                release_reg_reset_with_requests();
                begin
                    // The crossing reset leaves reset one edge late, as a
                    // metastable first stage can make it do
                    @(posedge reg_rst_n);
                    force reg_xrst_n = 1'b0;
                    @(posedge clk_reg);
                    #0.3 release reg_xrst_n;
                end
            join
            expect_reg(ADDR_PORT_CFG + 8'd0, 32'h0, "shadow after register reset");
            expect_reg(ADDR_GAP_FLOOR, 32'h1, "GAP_FLOOR after register reset");
            expect_reg(ADDR_XFER, 32'h0, "XFER_STATUS after register reset");
            check_status("after register reset");
            if (applies != applied) fail("register reset sent a transfer");
            expect_restarts(8'h00, "register reset");
            check_core("after register reset");
        end

        // ---- core reset after a register reset is seen through
        write_ports(layout_a);
        write_reg(ADDR_GAP_FLOOR, 32'h2);
        clear_restarts();
        pulse_core_reset();
        repeat (40) @(negedge clk_reg);
        check_core("restore after register reset");
        expect_restarts(8'hF5, "restore after register reset");
        commit_accepted(layout_a, 2'd2, 8'h00, "commit after everything");

        repeat (20) @(negedge clk_reg);
        if (errors == 0) $display("UNIT PASS reg_port");
        else             $display("UNIT FAIL reg_port, %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("UNIT FAIL reg_port, watchdog");
        $finish;
    end

endmodule
