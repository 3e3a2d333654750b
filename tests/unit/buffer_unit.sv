// ==============================================================================
// buffer_unit.sv    Ingress, buffer and scheduler joined for synthesis
// ==============================================================================

module buffer_unit (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                in_valid,
    input  logic [1023:0]       in_data,
    input  logic [127:0]        in_keep,
    input  logic                in_last,
    input  logic [2:0]          in_port,
    output logic [7:0]          in_ready,

    input  logic [7:0]          cfg_present,
    input  logic [7:0][1:0]     cfg_lanes,
    input  logic [7:0][6:0]     cfg_base,
    input  logic [7:0][7:0]     cfg_rows,
    input  logic [7:0][7:0]     cfg_threshold,
    input  logic [7:0]          cfg_enable,
    input  logic [7:0]          cfg_restart,

    input  logic [7:0]          underrun_done,
    input  logic [7:0][1:0]     slot_release,
    input  logic [7:0]          start_due,
    input  logic [7:0][5:0]     words_taken,

    output logic [1023:0]       rd_data,
    output logic [27:0]         rd_desc,
    output logic                r3_valid,
    output logic [2:0]          r3_port,
    output logic                r3_discard,
    output logic [7:0]          rows_waiting,
    output logic [7:0]          frame_ready,
    output logic [7:0]          frame_dry,
    output logic [7:0]          port_idle
);

    logic            rd_valid;
    logic [2:0]      rd_port;
    logic [6:0]      rd_row;
    logic            wr_valid;
    logic [6:0]      wr_row;
    logic [1023:0]   wr_data;
    logic [27:0]     wr_desc;
    logic [2:0]      wr_port;
    logic            held_valid;
    logic            held_bank;
    logic            want_valid;
    logic            want_bank;
    logic [7:0]      region_full;
    logic [7:0]      ingress_idle;
    logic [7:0]      scheduler_idle;
    logic            r2_valid;
    logic [2:0]      r2_port;
    logic [7:0]      r2_waiting;
    logic [7:0]      r2_ready;
    logic [7:0]      r2_dry;
    logic            r2_discard;
    logic [7:0]      discard_start;
    logic            lead_spare;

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
        .wr_valid, .wr_port, .wr_last(wr_desc[8]), .wr_bytes_m1(wr_desc[6:0]), .held_valid, .held_bank, .region_full, .slot_release, .start_due,
        .words_taken, .underrun_done, .rd_valid, .rd_port, .rd_row, .want_valid, .want_bank, .r2_valid, .r2_port, .r2_discard,
        .rows_waiting(r2_waiting), .frame_ready(r2_ready), .frame_dry(r2_dry), .discard_start, .lead_spare, .scheduler_idle
    );

    // Stage R3, as in the block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r3_valid     <= 1'b0;
            rows_waiting <= 8'h00;
            frame_ready  <= 8'h00;
            frame_dry    <= 8'h00;
        end else begin
            r3_valid     <= r2_valid & ~cfg_restart[r2_port];
            rows_waiting <= r2_waiting & ~cfg_restart;
            frame_ready  <= r2_ready & ~cfg_restart;
            frame_dry    <= r2_dry & ~cfg_restart;
        end
    end

    always_ff @(posedge clk) begin
        r3_port    <= r2_port;
        r3_discard <= r2_discard;
    end

    assign port_idle = ingress_idle & scheduler_idle;

endmodule
