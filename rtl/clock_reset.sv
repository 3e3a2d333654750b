// ==============================================================================
// clock_reset.sv    Clock muxes and reset synchronizers
// ==============================================================================

module clock_reset (
    input  logic clk_core,
    input  logic clk_fab,
    input  logic clk_reg,
    input  logic scan_clk,
    input  logic rst_core_n,
    input  logic rst_fab_n,
    input  logic rst_reg_n,
    input  logic test_mode,
    output logic core_clk,
    output logic fab_clk,
    output logic reg_clk,
    output logic core_rst_n,
    output logic fab_rst_n,
    output logic reg_rst_n,
    output logic core_xrst_n,
    output logic reg_xrst_n
);

    logic crossing_rst_n;
    logic core_crossing_rst_n;

    // ------------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------------

    clock_mux u_mux_core (.clk_a(clk_core), .clk_b(scan_clk), .select(test_mode), .clk_out(core_clk));
    clock_mux u_mux_fab  (.clk_a(clk_fab),  .clk_b(scan_clk), .select(test_mode), .clk_out(fab_clk));
    clock_mux u_mux_reg  (.clk_a(clk_reg),  .clk_b(scan_clk), .select(test_mode), .clk_out(reg_clk));

    // ------------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------------

    reset_sync u_rst_core (.clk(core_clk), .rst_n_in(rst_core_n), .test_mode, .rst_n_out(core_rst_n));
    reset_sync u_rst_fab  (.clk(fab_clk),  .rst_n_in(rst_fab_n),  .test_mode, .rst_n_out(fab_rst_n));
    reset_sync u_rst_reg  (.clk(reg_clk),  .rst_n_in(rst_reg_n),  .test_mode, .rst_n_out(reg_rst_n));

    // Either reset clears both halves of the clk_reg and clk_core handshakes
    assign crossing_rst_n = rst_core_n & rst_reg_n;

    // clk_core also waits for the clk_reg synchronizer to release, so that a
    // short reset cannot reopen clk_core while clk_reg may still take a status
    // snapshot sent before the reset.
    assign core_crossing_rst_n = crossing_rst_n & reg_xrst_n;

    reset_sync u_xrst_reg  (.clk(reg_clk),  .rst_n_in(crossing_rst_n),      .test_mode, .rst_n_out(reg_xrst_n));
    reset_sync u_xrst_core (.clk(core_clk), .rst_n_in(core_crossing_rst_n), .test_mode, .rst_n_out(core_xrst_n));

endmodule
