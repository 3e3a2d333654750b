// ==============================================================================
// packer_gearbox.sv    Packer and gearbox joined for unit synthesis
// ==============================================================================

module packer_gearbox #(
    parameter int LANE_STAGING_WORDS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,

    input  logic [7:0]            cfg_present,
    input  logic [7:0][1:0]       cfg_lanes,
    input  logic [7:0]            cfg_enable,
    input  logic [1:0]            cfg_gap_floor,
    input  logic [7:0]            cfg_restart,

    input  logic                  r3_valid,
    input  logic [2:0]            r3_port,
    input  logic                  r3_discard,
    input  logic [1023:0]         rd_data,
    input  logic [27:0]           rd_desc,
    input  logic [7:0]            rows_waiting,
    input  logic [7:0]            frame_ready,
    input  logic [7:0]            frame_dry,
    input  logic [7:0]            pcs_delete,
    input  logic [7:0]            pcs_ready,
    input  logic [7:0]            lane_clear,

    output logic [7:0][1:0]       slot_release,
    output logic [7:0]            underrun_done,
    output logic [7:0]            start_due,
    output logic [7:0][5:0]       words_taken,
    output logic [7:0]            pcs_valid,
    output logic [1023:0]         pcs_data,
    output logic [63:0]           pcs_ctrl,
    output logic [7:0]            lane_idle,
    output logic [7:0][15:0]      delete_count,
    output logic [7:0][15:0]      underrun_count,
    output logic [7:0]            delete_overflow,
    output logic [7:0]            underrun_seen,
    output logic [7:0]            packer_idle
);

    logic [15:0][63:0] p1_word;
    logic [15:0][3:0]  p1_code;
    logic [15:0]       p1_word_valid;
    logic [7:0]        p1_pending;
    logic [7:0]        lane_take;
    logic [7:0]        lane_blocked;
    logic [7:0]        pending_next;
    logic [7:0]        pair_next;

    packer u_packer (
        .clk, .rst_n, .test_enable,
        .cfg_present, .cfg_lanes, .cfg_enable, .cfg_gap_floor, .cfg_restart,
        .r3_valid, .r3_port, .r3_discard, .rd_data, .rd_desc, .rows_waiting, .frame_ready, .frame_dry,
        .pcs_delete, .lane_take, .lane_blocked,
        .slot_release, .underrun_done, .start_due, .words_taken, .p1_word, .p1_code, .p1_word_valid, .p1_pending, .pending_next, .pair_next,
        .delete_count, .underrun_count, .delete_overflow, .underrun_seen, .packer_idle
    );

    gearbox #(
        .LANE_STAGING_WORDS (LANE_STAGING_WORDS)
    ) u_gearbox (
        .test_enable (1'b0),
        .clk, .rst_n, .p1_word, .p1_code, .p1_word_valid, .p1_pending, .pending_next, .pair_next,
        .pcs_ready, .lane_clear,
        .lane_take, .lane_blocked, .pcs_valid, .pcs_data, .pcs_ctrl, .lane_idle
    );

endmodule
