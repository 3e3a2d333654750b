// ==============================================================================
// apapane_txp.sv    Transmit packer and PCS lane gearbox, top level
// ==============================================================================

`ifndef APAPANE_STAGING_WORDS
`define APAPANE_STAGING_WORDS 4
`endif

module apapane_txp #(
    parameter int LANE_STAGING_WORDS = `APAPANE_STAGING_WORDS
) (
    input  logic          clk_core,
    input  logic          clk_fab,
    input  logic          clk_reg,
    input  logic          scan_clk,
    input  logic          rst_core_n,
    input  logic          rst_fab_n,
    input  logic          rst_reg_n,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [31:0]   scan_in,
    output logic [31:0]   scan_out,

    input  logic          in_valid,
    input  logic [1023:0] in_data,
    input  logic [127:0]  in_keep,
    input  logic          in_last,
    input  logic [2:0]    in_port,
    output logic [7:0]    in_ready,

    output logic [7:0]    pcs_valid,
    output logic [1023:0] pcs_data,
    output logic [63:0]   pcs_ctrl,
    input  logic [7:0]    pcs_ready,
    input  logic [7:0]    pcs_delete,

    input  logic          fab_in_valid,
    input  logic [575:0]  fab_in_data,
    output logic          fab_out_valid,
    output logic [575:0]  fab_out_data,

    input  logic          reg_req,
    input  logic          reg_write,
    input  logic [7:0]    reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata
);

    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------

    logic core_clk;
    logic fab_clk;
    logic reg_clk;
    logic core_rst_n;
    logic fab_rst_n;
    logic reg_rst_n;
    logic core_xrst_n;
    logic reg_xrst_n;

    clock_reset u_clocks (
        .clk_core,
        .clk_fab,
        .clk_reg,
        .scan_clk,
        .rst_core_n,
        .rst_fab_n,
        .rst_reg_n,
        .test_mode,
        .core_clk,
        .fab_clk,
        .reg_clk,
        .core_rst_n,
        .fab_rst_n,
        .reg_rst_n,
        .core_xrst_n,
        .reg_xrst_n
    );

    // ------------------------------------------------------------------------------
    // Configuration bus and status
    // ------------------------------------------------------------------------------

    logic [7:0]       cfg_present;
    logic [7:0][1:0]  cfg_lanes;
    logic [7:0][6:0]  cfg_base;
    logic [7:0][7:0]  cfg_rows_used;
    logic [7:0][7:0]  cfg_threshold;
    logic [7:0]       cfg_enable;
    logic [1:0]       cfg_gap_floor;
    logic [7:0]       cfg_restart;

    logic [7:0]       ingress_idle;
    logic [7:0]       scheduler_idle;
    logic [7:0]       packer_idle;
    logic [7:0]       lane_idle;
    logic [7:0]       port_drained;
    logic [7:0]       lane_clear;
    logic [7:0][15:0] delete_count;
    logic [7:0][15:0] underrun_count;
    logic [7:0]       delete_overflow;
    logic [7:0]       underrun_seen;

    // ------------------------------------------------------------------------------
    // Unit connections
    // ------------------------------------------------------------------------------

    logic             wr_valid;
    logic [6:0]       wr_row;
    logic [1023:0]    wr_data;
    logic [27:0]      wr_desc;
    logic [2:0]       wr_port;
    logic             held_valid;
    logic             held_bank;
    logic             want_valid;
    logic             want_bank;
    logic [7:0]       start_due;
    logic [7:0][5:0]  words_taken;
    logic [7:0]       region_full;
    logic [7:0]       ready_flags;

    logic             rd_valid;
    logic [2:0]       rd_port;
    logic [6:0]       rd_row;
    logic [1023:0]    rd_data;
    logic [27:0]      rd_desc;
    logic             r2_valid;
    logic [2:0]       r2_port;
    logic [7:0]       rows_waiting;
    logic [7:0]       frame_ready;
    logic [7:0]       frame_dry;
    logic             r2_discard;
    logic             r3_valid;
    logic             r3_discard;
    logic [2:0]       r3_port;
    logic [7:0]       r3_waiting;
    logic [7:0]       r3_ready;
    logic [7:0]       r3_dry;

    logic [7:0][1:0]  slot_release;
    logic [7:0]       discard_start;
    logic             lead_spare;
    logic [7:0]       underrun_done;
    logic [15:0][63:0] p1_word;
    logic [15:0][3:0] p1_code;
    logic [15:0]      p1_word_valid;
    logic [7:0]       p1_pending;
    logic [7:0]       lane_take;
    logic [7:0]       lane_blocked;
    logic [7:0]       pending_next;
    logic [7:0]       pair_next;

    logic [7:0]       lane_valid;
    logic             bus_valid;
    logic             ack;

    // ------------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------------

    // Row slots per port number
    localparam int PORT_SLOTS = 4;

    ingress u_ingress (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .in_valid,
        .in_data,
        .in_keep,
        .in_last,
        .in_port,
        .cfg_present,
        .eight_lanes    (cfg_lanes[0] == 2'd3),
        .cfg_base,
        .cfg_rows       (cfg_rows_used),
        .cfg_enable,
        .cfg_restart,
        .rd_valid,
        .rd_port,
        .want_valid,
        .want_bank,
        .discard_start,
        .lead_spare,
        .in_ready       (ready_flags),
        .wr_valid,
        .wr_row,
        .wr_data,
        .wr_desc,
        .wr_port,
        .held_valid,
        .held_bank,
        .region_full,
        .ingress_idle
    );

    elastic_buffer u_buffer (
        .clk            (core_clk),
        .wr_valid,
        .wr_row,
        .wr_data,
        .wr_desc,
        .rd_valid,
        .rd_row,
        .rd_data,
        .rd_desc
    );

    read_scheduler #(
        .PORT_SLOTS     (PORT_SLOTS)
    ) u_scheduler (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .cfg_present,
        .cfg_lanes,
        .cfg_base,
        .cfg_rows       (cfg_rows_used),
        .cfg_threshold,
        .cfg_enable,
        .cfg_restart,
        .wr_valid,
        .wr_port,
        .wr_last        (wr_desc[8]),
        .wr_bytes_m1    (wr_desc[6:0]),
        .held_valid,
        .held_bank,
        .region_full,
        .slot_release,
        .start_due,
        .words_taken,
        .underrun_done,
        .rd_valid,
        .rd_port,
        .rd_row,
        .want_valid,
        .want_bank,
        .r2_valid,
        .r2_port,
        .r2_discard,
        .rows_waiting,
        .frame_ready,
        .frame_dry,
        .discard_start,
        .lead_spare,
        .scheduler_idle
    );

    // ------------------------------------------------------------------------------
    // Stage R3
    // ------------------------------------------------------------------------------

    // The buffer registers the row once more beside the macros, so the read
    // and the scheduler's flags reach the packer one cycle late, together. A
    // row of a port restarted in this cycle is dropped, as every unit has just
    // cleared that port.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            r3_valid   <= 1'b0;
            r3_waiting <= 8'h00;
            r3_ready   <= 8'h00;
            r3_dry     <= 8'h00;
        end else begin
            r3_valid   <= r2_valid & ~cfg_restart[r2_port];
            r3_waiting <= rows_waiting & ~cfg_restart;
            r3_ready   <= frame_ready & ~cfg_restart;
            r3_dry     <= frame_dry & ~cfg_restart;
        end
    end

    always_ff @(posedge core_clk) begin
        r3_port    <= r2_port;
        r3_discard <= r2_discard;
    end

    packer #(
        .PORT_SLOTS     (PORT_SLOTS)
    ) u_packer (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .cfg_present,
        .cfg_lanes,
        .cfg_enable,
        .cfg_gap_floor,
        .cfg_restart,
        .r3_valid,
        .r3_port,
        .rd_data,
        .rd_desc,
        .r3_discard,
        .rows_waiting   (r3_waiting),
        .frame_ready    (r3_ready),
        .frame_dry      (r3_dry),
        .pcs_delete,
        .lane_take,
        .lane_blocked,
        .slot_release,
        .underrun_done,
        .start_due,
        .words_taken,
        .p1_word,
        .p1_code,
        .p1_word_valid,
        .p1_pending,
        .pending_next,
        .pair_next,
        .delete_count,
        .underrun_count,
        .delete_overflow,
        .underrun_seen,
        .packer_idle
    );

    gearbox #(
        .LANE_STAGING_WORDS (LANE_STAGING_WORDS)
    ) u_gearbox (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .p1_word,
        .p1_code,
        .p1_word_valid,
        .p1_pending,
        .pcs_ready,
        .pending_next,
        .pair_next,
        .lane_clear,
        .lane_take,
        .lane_blocked,
        .pcs_valid      (lane_valid),
        .pcs_data,
        .pcs_ctrl,
        .lane_idle
    );

    // ------------------------------------------------------------------------------
    // Drained ports and lane clears
    // ------------------------------------------------------------------------------

    // A port's lanes are p to p + 2^cfg_lanes[p] - 1. Lanes are cleared only
    // for restarted ports in the new lane map, so that no unchanged port is
    // disturbed.
    always_comb begin
        lane_clear = 8'h00;
        for (int p = 0; p < 8; p++) begin
            logic lanes_idle;

            lanes_idle = 1'b1;
            for (int l = 0; l < 8; l++) begin
                if (l >= p && l < p + (1 << cfg_lanes[p])) begin
                    lanes_idle &= lane_idle[l];
                    if (cfg_present[p] && cfg_restart[p]) lane_clear[l] = 1'b1;
                end
            end
            // A port out of the lane map owns no lanes, even where its number
            // lies inside another port's group.
            port_drained[p] = ~cfg_enable[p] & ingress_idle[p] & scheduler_idle[p] & packer_idle[p]
                            & (lanes_idle | ~cfg_present[p]);
        end
    end

    // ------------------------------------------------------------------------------
    // Register port and through bus
    // ------------------------------------------------------------------------------

    reg_port u_reg (
        .reg_clk,
        .reg_rst_n,
        .reg_xrst_n,
        .core_clk,
        .core_rst_n,
        .core_xrst_n,
        .reg_req,
        .reg_write,
        .reg_addr,
        .reg_wdata,
        .reg_ack        (ack),
        .reg_rdata,
        .port_drained,
        .delete_count,
        .underrun_count,
        .delete_overflow,
        .underrun_seen,
        .cfg_present,
        .cfg_lanes,
        .cfg_base,
        .cfg_rows_used,
        .cfg_threshold,
        .cfg_enable,
        .cfg_gap_floor,
        .cfg_restart
    );

    through_bus u_bus (
        .clk            (fab_clk),
        .rst_n          (fab_rst_n),
        .test_enable    (scan_en),
        .fab_in_valid,
        .fab_in_data,
        .fab_out_valid  (bus_valid),
        .fab_out_data
    );

    // ------------------------------------------------------------------------------
    // Outputs held low in reset
    // ------------------------------------------------------------------------------

    // The lane and bus valids are gated by their own copies of the core and
    // fabric reset synchronizers. The core reset reaches every clk_core flop
    // through a long buffer tree, which used most of the 445 ps output budget.
    logic lane_rst_n;
    logic bus_rst_n;

    reset_sync u_lane_rst (
        .clk            (core_clk),
        .rst_n_in       (rst_core_n),
        .test_mode,
        .rst_n_out      (lane_rst_n)
    );

    reset_sync u_bus_rst (
        .clk            (fab_clk),
        .rst_n_in       (rst_fab_n),
        .test_mode,
        .rst_n_out      (bus_rst_n)
    );

    // The synchronized resets fall with their raw inputs, so these four stay
    // low from the moment a reset is asserted.
    assign in_ready      = ready_flags & {8{core_rst_n}};
    assign pcs_valid     = lane_valid & {8{lane_rst_n}};
    assign fab_out_valid = bus_valid & bus_rst_n;
    assign reg_ack       = ack & reg_rst_n;

    // Scan chains are stitched by the flow
    assign scan_out = 32'h0;

endmodule
