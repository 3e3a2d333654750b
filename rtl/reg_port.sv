// ==============================================================================
// reg_port.sv    Register port across clk_reg and clk_core
// ==============================================================================

module reg_port (
    input  logic             reg_clk,
    input  logic             reg_rst_n,
    input  logic             reg_xrst_n,
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             core_xrst_n,

    input  logic             reg_req,
    input  logic             reg_write,
    input  logic [7:0]       reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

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

    // ------------------------------------------------------------------------------
    // Crossing buses
    // ------------------------------------------------------------------------------

    logic             down_request;
    logic [1:0]       down_kind;
    logic [7:0][27:0] down_cfg;
    logic [1:0]       down_gap_floor;
    logic [7:0]       down_enable;
    logic [2:0]       down_error;
    logic             down_ack;
    logic [4:0]       down_result;

    logic             up_request;
    logic             up_ack;
    logic [7:0][27:0] up_cfg;
    logic [1:0]       up_gap_floor;
    logic [7:0]       up_enable;
    logic [7:0]       up_drained;
    logic [7:0]       up_delete_overflow;
    logic [7:0]       up_underrun_seen;
    logic [7:0][15:0] up_delete_count;
    logic [7:0][15:0] up_underrun_count;

    // ------------------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------------------

    reg_file u_file (
        .clk                (reg_clk),
        .rst_n              (reg_rst_n),
        .xrst_n             (reg_xrst_n),
        .reg_req,
        .reg_write,
        .reg_addr,
        .reg_wdata,
        .reg_ack,
        .reg_rdata,
        .down_request,
        .down_kind,
        .down_cfg,
        .down_gap_floor,
        .down_enable,
        .down_error,
        .down_ack,
        .down_result,
        .up_request,
        .up_ack,
        .up_cfg,
        .up_gap_floor,
        .up_enable,
        .up_drained,
        .up_delete_overflow,
        .up_underrun_seen,
        .up_delete_count,
        .up_underrun_count
    );

    reg_core u_core (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .xrst_n             (core_xrst_n),
        .down_request,
        .down_kind,
        .down_cfg,
        .down_gap_floor,
        .down_enable,
        .down_error,
        .down_ack,
        .down_result,
        .up_request,
        .up_ack,
        .up_cfg,
        .up_gap_floor,
        .up_enable,
        .up_drained,
        .up_delete_overflow,
        .up_underrun_seen,
        .up_delete_count,
        .up_underrun_count,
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

endmodule
