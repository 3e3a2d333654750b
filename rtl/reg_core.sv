// ==============================================================================
// reg_core.sv    Configuration in force and status, clk_core half
// ==============================================================================

module reg_core (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             xrst_n,

    input  logic             down_request,
    input  logic [1:0]       down_kind,
    input  logic [7:0][27:0] down_cfg,
    input  logic [1:0]       down_gap_floor,
    input  logic [7:0]       down_enable,
    input  logic [2:0]       down_error,
    output logic             down_ack,
    output logic [4:0]       down_result,

    output logic             up_request,
    input  logic             up_ack,
    output logic [7:0][27:0] up_cfg,
    output logic [1:0]       up_gap_floor,
    output logic [7:0]       up_enable,
    output logic [7:0]       up_drained,
    output logic [7:0]       up_delete_overflow,
    output logic [7:0]       up_underrun_seen,
    output logic [7:0][15:0] up_delete_count,
    output logic [7:0][15:0] up_underrun_count,

    input  logic [7:0]       port_drained,
    input  logic [7:0][15:0] delete_count,
    input  logic [7:0][15:0] underrun_count,
    input  logic [7:0]       delete_overflow,
    input  logic [7:0]       underrun_seen,

    output logic [7:0]       cfg_present,
    output logic [7:0][1:0]  cfg_lanes,
    output logic [7:0][6:0]  cfg_base,
    output logic [7:0][7:0]  cfg_rows_used,
    output logic [7:0][7:0]  cfg_threshold,
    output logic [7:0]       cfg_enable,
    output logic [1:0]       cfg_gap_floor,
    output logic [7:0]       cfg_restart
);

    localparam logic [1:0] KIND_COMMIT  = 2'd0;
    localparam logic [1:0] KIND_ENABLE  = 2'd1;

    logic [7:0][7:0] cfg_rows;

    // ------------------------------------------------------------------------------
    // Set in force, in register layout
    // ------------------------------------------------------------------------------

    logic [7:0][27:0] active_cfg;
    logic [7:0]       active_usable;
    logic [7:0]       new_usable;
    logic [7:0]       changed;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            active_cfg[p]    = {cfg_threshold[p], cfg_rows[p], 1'b0, cfg_base[p], 1'b0, cfg_present[p], cfg_lanes[p]};
            active_usable[p] = cfg_present[p] & (cfg_rows[p] != 8'd0);
            new_usable[p]    = down_cfg[p][2] & (down_cfg[p][19:12] != 8'd0);
            changed[p]       = down_cfg[p] != active_cfg[p];
        end
    end

    // Odd regions at eight lanes
    // An 8-lane port writes and reads a row in every cycle on alternate
    // banks. The last row of an odd region shares its bank with BASE, so each
    // wrap would put a write and a read on one bank, and such a region leaves
    // its last row unused. ROWS - 1 of an odd ROWS is ROWS with bit 0 clear,
    // which keeps the crossing's path as short as for the other fields.
    logic [7:0] odd_bit;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            odd_bit[p] = down_cfg[p][12] & ~((down_cfg[p][1:0] == 2'd3) & (down_cfg[p][19:13] != 7'd0));
        end
    end

    // ------------------------------------------------------------------------------
    // Crossing reset
    // ------------------------------------------------------------------------------

    // xrst_n falls at any moment of the cycle, so every handshake flop and load
    // enable below takes this copy, whose assertion is registered. A reset edge
    // then cannot load part of a set or make a request appear.
    logic handshake_rst_n;

    sync_bit u_sync_xrst (.clk, .rst_n(1'b1), .d(xrst_n), .q(handshake_rst_n));

    // ------------------------------------------------------------------------------
    // Configuration handshake
    // ------------------------------------------------------------------------------

    logic       request_staged;
    logic       request_sync;
    logic       request_seen_q;
    logic       request_arrived;
    logic [4:0] result;
    logic [4:0] result_q;
    logic       apply;

    // The request passes two stages more than the crossing reset, so that a
    // request still on its way when the crossing reset falls is dropped.
    sync_bit u_sync_request       (.clk, .rst_n(handshake_rst_n), .d(down_request),   .q(request_staged));
    sync_bit u_sync_request_delay (.clk, .rst_n(handshake_rst_n), .d(request_staged), .q(request_sync));

    assign request_arrived = handshake_rst_n & (request_sync != request_seen_q);

    // Result bits: FLOOR, ENABLE, REGION, LANE, CHANGED
    always_comb begin
        unique case (down_kind)
            KIND_COMMIT:  result = {down_error[2], |(cfg_enable & ~new_usable), down_error[1:0],
                                    |(changed & (cfg_enable | ~port_drained))};
            KIND_ENABLE:  result = {1'b0, |(down_enable & ~active_usable), 3'b000};
            // A restore puts back a set that was in force, unchecked
            default:      result = 5'd0;
        endcase
    end

    assign apply = request_arrived & (result == 5'd0);

    always_ff @(posedge clk) begin
        if (!handshake_rst_n)     request_seen_q <= 1'b0;
        else if (request_arrived) request_seen_q <= request_sync;
    end

    // The result is held for clk_reg through a reset, since clk_reg can still
    // be taking the acknowledge when the crossing reset reaches clk_core.
    always_ff @(posedge clk) begin
        if (request_arrived) result_q <= result;
    end

    assign down_ack    = request_seen_q;
    assign down_result = result_q;

    // ------------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_present   <= 8'h00;
            cfg_lanes     <= '0;
            cfg_base      <= '0;
            cfg_rows      <= '0;
            cfg_rows_used <= '0;
            cfg_threshold <= '0;
            cfg_enable    <= 8'h00;
            cfg_gap_floor <= 2'd1;
            cfg_restart   <= 8'h00;
        end else begin
            cfg_restart <= 8'h00;

            if (apply && down_kind != KIND_ENABLE) begin
                for (int p = 0; p < 8; p++) begin
                    cfg_lanes[p]     <= down_cfg[p][1:0];
                    cfg_present[p]   <= down_cfg[p][2];
                    cfg_base[p]      <= down_cfg[p][10:4];
                    cfg_rows[p]      <= down_cfg[p][19:12];
                    cfg_rows_used[p] <= {down_cfg[p][19:13], odd_bit[p]};
                    cfg_threshold[p] <= down_cfg[p][27:20];
                end
                cfg_gap_floor <= down_gap_floor;
                cfg_restart   <= changed;
            end

            if (apply && down_kind != KIND_COMMIT) cfg_enable <= down_enable;
        end
    end

    // ------------------------------------------------------------------------------
    // Status handshake and snapshot
    // ------------------------------------------------------------------------------

    logic status_ack_sync;
    logic request_q;
    logic snapshot;

    sync_bit u_sync_status_ack (.clk, .rst_n(handshake_rst_n), .d(up_ack), .q(status_ack_sync));

    // A new snapshot is taken as soon as the previous one has been acknowledged
    assign snapshot = handshake_rst_n & (status_ack_sync == request_q);

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) request_q <= 1'b0;
        else if (snapshot)    request_q <= ~request_q;
    end

    always_ff @(posedge clk) begin
        if (snapshot) begin
            up_cfg             <= active_cfg;
            up_gap_floor       <= cfg_gap_floor;
            up_enable          <= cfg_enable;
            up_drained         <= port_drained;
            up_delete_overflow <= delete_overflow;
            up_underrun_seen   <= underrun_seen;
            up_delete_count    <= delete_count;
            up_underrun_count  <= underrun_count;
        end
    end

    assign up_request = request_q;

    // ------------------------------------------------------------------------------
    // Load enable checks
    // ------------------------------------------------------------------------------

    // The enables that load the set in force and the snapshot may change only
    // at a rising edge of clk. Between edges real flops could load part of a
    // set, which a zero-delay simulation never shows. The domain's own reset
    // clears those registers, so it is exempt.
    always @(request_arrived) assert (clk || !rst_n) else $error("request_arrived changed between clk edges");
    always @(apply)           assert (clk || !rst_n) else $error("apply changed between clk edges");
    always @(snapshot)        assert (clk || !rst_n) else $error("snapshot changed between clk edges");

endmodule
