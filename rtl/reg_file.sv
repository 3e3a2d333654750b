// ==============================================================================
// reg_file.sv    Register file and handshakes, clk_reg half
// ==============================================================================

module reg_file (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             xrst_n,

    input  logic             reg_req,
    input  logic             reg_write,
    input  logic [7:0]       reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    output logic             down_request,
    output logic [1:0]       down_kind,
    output logic [7:0][27:0] down_cfg,
    output logic [1:0]       down_gap_floor,
    output logic [7:0]       down_enable,
    output logic [2:0]       down_error,
    input  logic             down_ack,
    input  logic [4:0]       down_result,

    input  logic             up_request,
    output logic             up_ack,
    input  logic [7:0][27:0] up_cfg,
    input  logic [1:0]       up_gap_floor,
    input  logic [7:0]       up_enable,
    input  logic [7:0]       up_drained,
    input  logic [7:0]       up_delete_overflow,
    input  logic [7:0]       up_underrun_seen,
    input  logic [7:0][15:0] up_delete_count,
    input  logic [7:0][15:0] up_underrun_count
);

    localparam logic [31:0] ID_VALUE = 32'h4150_5458;

    // PORT_CFG fields: LANES [1:0], PRESENT [2], BASE [10:4], ROWS [19:12], THRESHOLD [27:20]
    localparam logic [27:0] CFG_MASK = 28'hFFF_F7F7;

    localparam logic [1:0] KIND_COMMIT  = 2'd0;
    localparam logic [1:0] KIND_ENABLE  = 2'd1;
    localparam logic [1:0] KIND_RESTORE = 2'd2;

    // ------------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------------

    logic write_taken;
    logic read_taken;
    logic commit_write;
    logic enable_write;
    logic transfer_write;

    assign write_taken    = rst_n & reg_req & reg_write;
    assign read_taken     = rst_n & reg_req & ~reg_write;
    assign commit_write   = write_taken & (reg_addr == 8'h03);
    assign enable_write   = write_taken & (reg_addr == 8'h01);
    assign transfer_write = commit_write | enable_write;

    // ------------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------------

    logic [7:0][27:0] shadow_cfg;
    logic [1:0]       shadow_gap_floor;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_cfg       <= '0;
            shadow_gap_floor <= 2'd1;
        end else if (write_taken) begin
            if (reg_addr[7:3] == 5'b00010) shadow_cfg[reg_addr[2:0]] <= reg_wdata[27:0] & CFG_MASK;
            if (reg_addr == 8'h02)         shadow_gap_floor          <= reg_wdata[1:0];
        end
    end

    // ------------------------------------------------------------------------------
    // Set checks that need no clk_core state
    // ------------------------------------------------------------------------------

    // Lane and region rules are checked here at 200 MHz, so that clk_core
    // only compares the set against the one in force.
    logic [7:0][15:0] lane_group;
    logic [7:0][8:0]  region_end;
    logic             lane_error;
    logic             region_error;
    logic             floor_error;

    always_comb begin
        lane_error   = 1'b0;
        region_error = 1'b0;

        for (int p = 0; p < 8; p++) begin
            logic [1:0] lanes;
            logic [7:0] ones;

            lanes = shadow_cfg[p][1:0];
            unique case (lanes)
                2'd0: ones = 8'h01;
                2'd1: ones = 8'h03;
                2'd2: ones = 8'h0F;
                2'd3: ones = 8'hFF;
            endcase
            lane_group[p] = shadow_cfg[p][2] ? 16'(ones) << p : 16'h0;
            region_end[p] = 9'(shadow_cfg[p][10:4]) + 9'(shadow_cfg[p][19:12]);

            if (shadow_cfg[p][2]) begin
                if ((3'(p) & ((3'd1 << lanes) - 3'd1)) != 3'd0 || lane_group[p][15:8] != 8'h00) lane_error = 1'b1;
                if (shadow_cfg[p][19:12] == 8'd0 || region_end[p] > 9'd128)      region_error = 1'b1;
            end
        end

        for (int p = 0; p < 8; p++) begin
            for (int q = p + 1; q < 8; q++) begin
                if ((lane_group[p] & lane_group[q]) != 16'h0) lane_error = 1'b1;
                if (shadow_cfg[p][2] && shadow_cfg[q][2]
                    && 9'(shadow_cfg[p][10:4]) < region_end[q]
                    && 9'(shadow_cfg[q][10:4]) < region_end[p])   region_error = 1'b1;
            end
        end

        floor_error = shadow_gap_floor == 2'd3;
    end

    // ------------------------------------------------------------------------------
    // Crossing reset
    // ------------------------------------------------------------------------------

    // xrst_n falls at any moment of the cycle, so every handshake flop and load
    // enable below takes this copy, whose assertion is registered. Only the
    // starts and the transfer status also see xrst_n itself.
    logic handshake_rst_n;

    sync_bit u_sync_xrst (.clk, .rst_n(1'b1), .d(xrst_n), .q(handshake_rst_n));

    // ------------------------------------------------------------------------------
    // Configuration handshake
    // ------------------------------------------------------------------------------

    logic       request_q;
    logic       ack_seen_q;
    logic       ack_sync;
    logic       pending;
    logic       ack_arrived;
    logic       accepted;
    logic       restore_due_q;
    logic       restore_start;
    logic       software_start;
    logic       transfer_due;
    logic [1:0] kind_q;

    sync_bit u_sync_ack (.clk, .rst_n(handshake_rst_n), .d(down_ack), .q(ack_sync));

    assign pending      = request_q != ack_seen_q;
    assign transfer_due = pending | restore_due_q;
    assign ack_arrived  = handshake_rst_n & (ack_sync != ack_seen_q);
    assign accepted     = down_result == 5'd0;

    // xrst_n blocks a start from the moment the crossing reset falls, so that a
    // write made while the other domain is in reset is dropped. A start cut at
    // an edge is dropped by clk_core, whose request path is two stages longer
    // than its crossing reset.
    assign restore_start  = xrst_n & handshake_rst_n & restore_due_q & ~pending;
    assign software_start = xrst_n & handshake_rst_n & transfer_write & ~restore_due_q & ~pending;

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            request_q  <= 1'b0;
            ack_seen_q <= 1'b0;
        end else begin
            if (restore_start || software_start) request_q  <= ~request_q;
            if (ack_arrived)                     ack_seen_q <= ack_sync;
        end
    end

    // The kind is part of the transfer data, so no reset clears it while
    // clk_core may still be taking the request.
    always_ff @(posedge clk) begin
        if (restore_start)       kind_q <= KIND_RESTORE;
        else if (software_start) kind_q <= commit_write ? KIND_COMMIT : KIND_ENABLE;
    end

    // Transfer data, held until the acknowledge returns
    logic [7:0][27:0] transfer_cfg;
    logic [1:0]       transfer_gap_floor;
    logic [7:0]       transfer_enable;
    logic [2:0]       transfer_error;

    // A core reset with nothing seen in force since a register reset has
    // nothing to restore, and the crossing reset, which is released after the
    // register reset, must not start a restore after a register reset alone.
    logic [7:0][27:0] snap_cfg;
    logic [1:0]       snap_gap_floor;
    logic [7:0]       snap_enable;
    logic             snap_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n)                restore_due_q <= 1'b0;
        else if (!handshake_rst_n) restore_due_q <= restore_due_q | snap_valid_q;
        else if (restore_start)    restore_due_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (restore_start) begin
            transfer_cfg       <= snap_cfg;
            transfer_gap_floor <= snap_gap_floor;
            transfer_enable    <= snap_enable;
            transfer_error     <= 3'b000;
        end else if (software_start && commit_write) begin
            transfer_cfg       <= shadow_cfg;
            transfer_gap_floor <= shadow_gap_floor;
            transfer_error     <= {floor_error, region_error, lane_error};
        end else if (software_start) begin
            transfer_enable    <= reg_wdata[7:0];
        end
    end

    assign down_request   = request_q;
    assign down_kind      = kind_q;
    assign down_cfg       = transfer_cfg;
    assign down_gap_floor = transfer_gap_floor;
    assign down_enable    = transfer_enable;
    assign down_error     = transfer_error;

    // ------------------------------------------------------------------------------
    // Transfer status
    // ------------------------------------------------------------------------------

    logic       accepted_q;
    logic       refused_q;
    logic       busy_q;
    logic [4:0] reason_q;
    logic       reset_q;
    logic       transfer_lost;
    logic [9:0] xfer_status;

    assign transfer_lost = ~handshake_rst_n & pending & (kind_q != KIND_RESTORE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_q <= 1'b0;
            refused_q  <= 1'b0;
            busy_q     <= 1'b0;
            reason_q   <= 5'd0;
            reset_q    <= 1'b0;
        end else if (software_start) begin
            accepted_q <= 1'b0;
            refused_q  <= 1'b0;
            busy_q     <= 1'b0;
            reason_q   <= 5'd0;
            reset_q    <= 1'b0;
        end else begin
            // After xrst_n is released and before its registered copy is, a
            // write counts as BUSY only if a transfer or restore is due.
            if (transfer_write && xrst_n && transfer_due)                        busy_q  <= 1'b1;
            if ((transfer_write && !(xrst_n && transfer_due)) || transfer_lost) reset_q <= 1'b1;
            if (ack_arrived && kind_q != KIND_RESTORE) begin
                accepted_q <= accepted;
                refused_q  <= ~accepted;
                reason_q   <= down_result;
            end
        end
    end

    assign xfer_status = {reset_q, reason_q, busy_q, refused_q, accepted_q, transfer_due};

    // ------------------------------------------------------------------------------
    // Status handshake
    // ------------------------------------------------------------------------------

    logic status_sync;
    logic status_seen_q;
    logic status_arrived;
    logic status_hold;
    logic status_skip_q;
    logic status_taken;

    sync_bit u_sync_status (.clk, .rst_n(handshake_rst_n), .d(up_request), .q(status_sync));

    assign status_arrived = handshake_rst_n & (status_sync != status_seen_q);

    // While a restore is due or under way, the snapshot is the set to restore.
    // After an acknowledge, the next snapshot may predate the change, so it
    // is passed over.
    assign status_hold  = restore_due_q | (pending & kind_q == KIND_RESTORE);
    assign status_taken = status_arrived & ~status_hold & ~status_skip_q & ~ack_arrived;

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            status_seen_q <= 1'b0;
            status_skip_q <= 1'b0;
        end else begin
            if (status_arrived)   status_seen_q <= status_sync;
            if (status_arrived)   status_skip_q <= 1'b0;
            else if (ack_arrived) status_skip_q <= 1'b1;
        end
    end

    assign up_ack = status_seen_q;

    // ------------------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------------------

    logic [7:0]       snap_drained;
    logic [7:0]       snap_delete_overflow;
    logic [7:0]       snap_underrun_seen;
    logic [7:0][15:0] snap_delete_count;
    logic [7:0][15:0] snap_underrun_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snap_cfg             <= '0;
            snap_gap_floor       <= 2'd1;
            snap_enable          <= 8'h00;
            snap_drained         <= 8'h00;
            snap_delete_overflow <= 8'h00;
            snap_underrun_seen   <= 8'h00;
            snap_delete_count    <= '0;
            snap_underrun_count  <= '0;
            snap_valid_q         <= 1'b0;
        end else if (status_taken) begin
            snap_cfg             <= up_cfg;
            snap_gap_floor       <= up_gap_floor;
            snap_enable          <= up_enable;
            snap_drained         <= up_drained;
            snap_delete_overflow <= up_delete_overflow;
            snap_underrun_seen   <= up_underrun_seen;
            snap_delete_count    <= up_delete_count;
            snap_underrun_count  <= up_underrun_count;
            snap_valid_q         <= 1'b1;
        end else if (ack_arrived && accepted) begin
            // An applied set is shown at once rather than a snapshot later
            if (kind_q == KIND_COMMIT) begin
                snap_cfg       <= transfer_cfg;
                snap_gap_floor <= transfer_gap_floor;
            end
            if (kind_q == KIND_ENABLE) snap_enable <= transfer_enable;
        end
    end

    // ------------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'h0;
        unique casez (reg_addr)
            8'h00:       read_value = ID_VALUE;
            8'h01:       read_value = {24'h0, snap_enable};
            8'h02:       read_value = {30'h0, shadow_gap_floor};
            8'h04:       read_value = {22'h0, xfer_status};
            8'h05:       read_value = {8'h0, snap_underrun_seen, snap_delete_overflow, snap_drained};
            8'h06:       read_value = {30'h0, snap_gap_floor};
            8'b0001_0???: read_value = {4'h0, shadow_cfg[reg_addr[2:0]]};
            8'b0001_1???: read_value = {4'h0, snap_cfg[reg_addr[2:0]]};
            8'b0010_0???: read_value = {16'h0, snap_underrun_count[reg_addr[2:0]]};
            8'b0010_1???: read_value = {16'h0, snap_delete_count[reg_addr[2:0]]};
            default:     read_value = 32'h0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'h0;
        end else begin
            reg_ack   <= reg_req;
            reg_rdata <= read_taken ? read_value : 32'h0;
        end
    end

    // ------------------------------------------------------------------------------
    // Load enable checks
    // ------------------------------------------------------------------------------

    // The enables that load the snapshot may change only at a rising edge of
    // clk. Between edges real flops could load part of a set, which a
    // zero-delay simulation never shows. The domain's own reset clears those
    // registers, so it is exempt.
    always @(ack_arrived)  assert (clk || !rst_n) else $error("ack_arrived changed between clk edges");
    always @(status_taken) assert (clk || !rst_n) else $error("status_taken changed between clk edges");

endmodule
