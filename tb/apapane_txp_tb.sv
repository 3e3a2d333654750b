// =============================================================================
// apapane_txp_tb.sv    Self-checking top-level testbench of Apapane-TXP
// =============================================================================

`timescale 1ns/1ps

module apapane_txp_tb;

  // ===========================================================================
  // Block ports
  // ===========================================================================

  logic           clk_core      = 1'b0;
  logic           clk_fab       = 1'b0;
  logic           clk_reg       = 1'b0;
  logic           scan_clk      = 1'b0;
  logic           rst_core_n    = 1'b0;
  logic           rst_fab_n     = 1'b0;
  logic           rst_reg_n     = 1'b0;
  logic           test_mode     = 1'b0;
  logic           scan_en       = 1'b0;
  logic [31:0]    scan_in       = '0;
  wire  [31:0]    scan_out;

  logic           in_valid      = 1'b0;
  logic [1023:0]  in_data       = '0;
  logic [127:0]   in_keep       = '0;
  logic           in_last       = 1'b0;
  logic [2:0]     in_port       = '0;
  wire  [7:0]     in_ready;

  wire  [7:0]     pcs_valid;
  wire  [1023:0]  pcs_data;
  wire  [63:0]    pcs_ctrl;
  logic [7:0]     pcs_ready     = '0;
  logic [7:0]     pcs_delete    = '0;

  logic           fab_in_valid  = 1'b0;
  logic [575:0]   fab_in_data   = '0;
  wire            fab_out_valid;
  wire  [575:0]   fab_out_data;

  logic           reg_req       = 1'b0;
  logic           reg_write     = 1'b0;
  logic [7:0]     reg_addr      = '0;
  logic [31:0]    reg_wdata     = '0;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;

  // The bench procedures write these copies, and module-level processes move
  // them to the inputs of the block shortly after each falling clock edge.
  // The block's combinational logic is not woken by a variable that only a
  // class method writes, a limitation of the simulator.
  logic           rst_core_n_drive   = 1'b0;
  logic           rst_fab_n_drive    = 1'b0;
  logic           rst_reg_n_drive    = 1'b0;
  logic           in_valid_drive     = 1'b0;
  logic [1023:0]  in_data_drive      = '0;
  logic [127:0]   in_keep_drive      = '0;
  logic           in_last_drive      = 1'b0;
  logic [2:0]     in_port_drive      = '0;
  logic [7:0]     pcs_ready_drive    = '0;
  logic [7:0]     pcs_delete_drive   = '0;
  logic           fab_in_valid_drive = 1'b0;
  logic [575:0]   fab_in_data_drive  = '0;
  logic           reg_req_drive      = 1'b0;
  logic           reg_write_drive    = 1'b0;
  logic [7:0]     reg_addr_drive     = '0;
  logic [31:0]    reg_wdata_drive    = '0;


  apapane_txp dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .in_port       (in_port),
    .in_ready      (in_ready),
    .pcs_valid     (pcs_valid),
    .pcs_data      (pcs_data),
    .pcs_ctrl      (pcs_ctrl),
    .pcs_ready     (pcs_ready),
    .pcs_delete    (pcs_delete),
    .fab_in_valid  (fab_in_valid),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ===========================================================================
  // Constants of the interface
  // ===========================================================================

  localparam logic [7:0]  ADDR_ID               = 8'h00;
  localparam logic [7:0]  ADDR_PORT_ENABLE      = 8'h01;
  localparam logic [7:0]  ADDR_GAP_FLOOR        = 8'h02;
  localparam logic [7:0]  ADDR_COMMIT           = 8'h03;
  localparam logic [7:0]  ADDR_XFER_STATUS      = 8'h04;
  localparam logic [7:0]  ADDR_PORT_STATUS      = 8'h05;
  localparam logic [7:0]  ADDR_ACTIVE_GAP_FLOOR = 8'h06;
  localparam logic [7:0]  ADDR_PORT_CFG         = 8'h10;
  localparam logic [7:0]  ADDR_ACTIVE_CFG       = 8'h18;
  localparam logic [7:0]  ADDR_UNDERRUN_COUNT   = 8'h20;
  localparam logic [7:0]  ADDR_DELETE_COUNT     = 8'h28;

  localparam logic [31:0] ID_VALUE              = 32'h4150_5458;
  localparam logic [31:0] CFG_FIELDS            = 32'h0FFF_F7F7;

  localparam int          XFER_PENDING          = 0;
  localparam int          XFER_ACCEPTED         = 1;
  localparam int          XFER_REFUSED          = 2;
  localparam int          XFER_BUSY             = 3;
  localparam int          XFER_CHANGED          = 4;
  localparam int          XFER_LANE             = 5;
  localparam int          XFER_REGION           = 6;
  localparam int          XFER_ENABLE           = 7;
  localparam int          XFER_FLOOR            = 8;
  localparam int          XFER_RESET            = 9;

  localparam logic [3:0]  CODE_DATA             = 4'h0;
  localparam logic [3:0]  CODE_IDLE             = 4'h1;
  localparam logic [3:0]  CODE_START            = 4'h2;
  localparam logic [3:0]  CODE_ERROR            = 4'h3;

  localparam logic [63:0] IDLE_WORD             = 64'h0707_0707_0707_0707;
  localparam logic [63:0] START_WORD            = 64'hD555_5555_5555_55FB;
  localparam logic [63:0] ERROR_WORD            = 64'hFEFE_FEFE_FEFE_FEFE;

  // Parser states
  localparam int          ST_LEAD               = 0;
  localparam int          ST_FRAME              = 1;
  localparam int          ST_ERROR              = 2;
  localparam int          ST_GAP                = 3;

  // Bench sizes and margins
  localparam int          EXP_DEPTH             = 512;
  localparam int          LANE_DEPTH            = 64;
  localparam int          REQ_DEPTH             = 4096;
  localparam int          BEAT_DEPTH            = 512;
  localparam int          WORD_DEPTH            = 128;
`ifdef APAPANE_STAGING_WORDS
  localparam int          STAGING_WORDS         = `APAPANE_STAGING_WORDS;
`else
  localparam int          STAGING_WORDS         = 4;
`endif
  localparam int          READY_MARGIN          = 48;
  localparam int          READY_COUNTED         = 16;
  localparam int          GAP_READY_MARGIN      = 8;
  localparam int          STORE_LATENCY         = 4;
  localparam int          LATENCY_BOUND         = 8;
  localparam int          STATUS_WAIT           = 40;
  localparam int          DRY_REPORTS           = 10;
  localparam int          READY_RECOVERY        = 3;

  // Random streams
  localparam int          RNG_MAC               = 0;
  localparam int          RNG_PCS               = 1;
  localparam int          RNG_FAB               = 2;
  localparam int          RNG_REG               = 3;
  localparam int          RNG_TEST              = 4;
  localparam int          RNG_DATA              = 5;

  // ===========================================================================
  // Run control
  // ===========================================================================

  string            test_name     = "workload";
  string            phases [$];
  int               phase_error_base = 0;
  string            phase_first_error = "";
  longint unsigned  seed          = 64'd1;
  int               gap_ready_margin = GAP_READY_MARGIN;
  real              core_period   = 0.8889;
  real              core_half     = 0.44445;
  real              watchdog_ns   = 60000.0;
  int               errors        = 0;
  int               max_errors    = 40;
  string            first_error   = "";
  bit               monitor_on    = 1'b0;
  bit               trace_reg     = 1'b0;
  bit               trace_lanes   = 1'b0;
  bit               drive_on      = 1'b0;
  longint unsigned  cycle         = 0;
  longint unsigned  rng_state [6];

  // ===========================================================================
  // Configuration known to the bench
  // ===========================================================================

  logic [31:0]      cfg_force [8];
  logic [7:0]       enable_force  = '0;
  logic [1:0]       floor_force   = 2'd1;
  logic [1:0]       floor_low     = 2'd1;
  logic [1:0]       floor_high    = 2'd1;
  int               floor_epoch   = 0;
  int               lane_port [8];
  int               port_lanes [8];
  int               port_epoch [8];
  logic [7:0]       port_live     = '0;
  logic [7:0]       ready_allowed = '0;
  logic [7:0]       ready_may_drop = '0;
  logic [7:0]       ready_must_low = '0;
  logic [7:0]       request_ok    = '0;
  logic [7:0]       request_ok_drive = '0;
  logic [7:0]       request_ok_driven = '0;
  logic [7:0]       underrun_allowed = '0;

  // ===========================================================================
  // Stimulus state
  // ===========================================================================

  // MAC queues
  logic [7:0]       mac_on        = '0;
  logic [7:0]       mac_stop      = '0;
  logic [7:0]       mac_hold      = '0;
  logic [7:0]       mac_open      = '0;
  int unsigned      mac_seq [8];
  int unsigned      mac_seq_next [8];
  int unsigned      mac_len [8];
  int unsigned      mac_beat [8];
  int               mac_frames_left [8];
  longint unsigned  mac_close_cycle [8];
  int unsigned      mac_beats_in [8];
  int unsigned      len_min [8];
  int unsigned      len_max [8];
  int unsigned      len_list [64];
  int               len_list_size = 0;
  int               len_list_index [8];
  logic [7:0]       len_list_ports = 8'hFF;
  int unsigned      mac_drop_pm   = 0;
  int unsigned      mac_garbage_pm = 0;
  bit               mac_dropped   = 1'b0;
  bit               offer_garbage = 1'b0;

  // PCS side
  int unsigned      ready_pm [8];
  int unsigned      ready_period [8];
  int               delete_burst [8];
  logic [7:0]       delete_asked  = '0;
  int unsigned      delete_period [8];
  int unsigned      delete_phase [8];
  bit               delete_noise  = 1'b0;

  // Through bus
  int unsigned      fab_valid_pm  = 300;
  int               fab_force     = -1;

  // ===========================================================================
  // Checker state
  // ===========================================================================

  // Expected frames per port, in ingress order
  int unsigned      exp_seq [8][EXP_DEPTH];
  int unsigned      exp_len [8][EXP_DEPTH];
  longint unsigned  exp_done [8][EXP_DEPTH];
  longint unsigned  exp_done_counted [8][EXP_DEPTH];
  int               exp_head [8];
  int               exp_tail [8];

  // Lane pairs waiting to be merged
  logic [63:0]      lane_word0 [8][LANE_DEPTH];
  logic [63:0]      lane_word1 [8][LANE_DEPTH];
  logic [3:0]       lane_code0 [8][LANE_DEPTH];
  logic [3:0]       lane_code1 [8][LANE_DEPTH];
  longint unsigned  lane_cycle [8][LANE_DEPTH];
  longint unsigned  lane_counted [8][LANE_DEPTH];
  longint unsigned  lane_bad_at [8][LANE_DEPTH];
  int               lane_head [8];
  int               lane_tail [8];
  longint unsigned  lane_bad [8];
  int               lane_last_frame [8];
  longint unsigned  lane_last_bad [8];
  int unsigned      lane_last_seq [8];
  int               lane_ready_run [8];

  // Stream parser per port
  int               ps_state [8];
  int unsigned      ps_seq [8];
  int unsigned      ps_len [8];
  int unsigned      ps_word [8];
  int               ps_frame_id [8];
  int               ps_deficit [8];
  int               ps_owed [8];
  int               ps_term_n [8];
  int               ps_idles [8];
  longint unsigned  ps_term_cycle [8];
  int               ps_gap_floor_epoch [8];
  int               ps_gap_port_epoch [8];
  logic [1:0]       ps_gap_floor_low [8];
  logic [1:0]       ps_gap_floor_high [8];
  longint unsigned  ps_kept [8][4];
  int               ps_kept_count [8];
  longint unsigned  ps_last_kept [8];
  bit               ps_any_kept [8];
  int               ps_pair [8];
  longint unsigned  ps_start_cycle [8];
  longint unsigned  ps_start_counted [8];
  longint unsigned  ps_last_beat_cycle [8];
  longint unsigned  ps_last_beat_counted [8];
  int               ps_stream_words [8];
  longint unsigned  ps_stream_cycle [8][WORD_DEPTH];
  longint unsigned  ps_gap_place_cycle [8];

  // Deletion requests per port
  longint unsigned  counted [8];
  longint unsigned  req_counted [8][REQ_DEPTH];
  int               req_total [8];
  int               req_lost [8];
  int               served_low [8];
  int               served_high [8];
  logic [7:0]       req_uncertain = '0;
  logic [7:0]       overflow_expected = '0;

  // Rows and words per port for the underrun rules
  int               acc_beats [8];
  int               done_beats [8];
  int               lost_beats [8];
  longint           acc_words [8];
  longint           out_words [8];
  longint           lost_words [8];
  longint unsigned  recent_cycle [8][4];
  int               recent_words [8][4];
  int               recent_next [8];
  int unsigned      beat_seq [8][BEAT_DEPTH];
  int unsigned      beat_index [8][BEAT_DEPTH];
  longint           beat_lead [8][BEAT_DEPTH];
  longint unsigned  beat_cycle [8][BEAT_DEPTH];
  int               beat_next [8];
  logic [7:0]       cut_active    = '0;
  int unsigned      cut_seq [8];
  int unsigned      cut_from [8];
  logic [7:0]       judge_pending = '0;
  int unsigned      judge_seq [8];
  int unsigned      judge_index [8];
  longint           judge_lost [8];
  int unsigned      refused_seq [8][64];
  logic [7:0]       ready_seen    = '0;

  // Statistics
  int               frames_done [8];
  int               long_frames [8];
  int               exact_gaps [8];
  int               checked_gaps [8];
  int               shared_cycles [8];
  int               underruns_seen [8];
  int               latency_checks [8];
  int               dry_stretches [8];
  int               dry_total     = 0;
  bit               window_on     = 1'b0;
  longint unsigned  window_start  = 0;
  longint unsigned  window_end    = 0;
  real              window_start_ns = 0.0;
  real              window_end_ns = 0.0;
  longint unsigned  window_bytes [8];
  longint unsigned  transfers_total = 0;
  longint unsigned  beats_total   = 0;

  // Core domain reset tracking and previous-cycle samples
  int               core_edges    = 0;
  bit               core_in_reset = 1'b1;
  logic [7:0]       prev_in_ready = '0;
  int               prev_accept_port = -1;
  logic [7:0]       prev_pcs_valid = '0;
  logic [7:0]       prev_pcs_ready = '0;
  logic [1023:0]    prev_pcs_data = '0;
  logic [63:0]      prev_pcs_ctrl = '0;
  logic [7:0]       neg_in_ready  = '0;
  logic [7:0]       neg_pcs_valid = '0;
  logic [1023:0]    neg_pcs_data  = '0;
  logic [63:0]      neg_pcs_ctrl  = '0;
  bit               neg_sampled   = 1'b0;

  // Through-bus and register monitors
  int               fab_edges     = 0;
  bit               fab_stage1_valid = 1'b0;
  logic [575:0]     fab_stage1_data = '0;
  bit               fab_stage2_valid = 1'b0;
  logic [575:0]     fab_stage2_data = '0;
  logic [575:0]     fab_last_out  = '0;
  longint unsigned  fab_words_in  = 0;
  longint unsigned  fab_words_out = 0;
  int               reg_edges     = 0;
  bit               reg_expect_ack = 1'b0;
  bit               reg_expect_write = 1'b0;
  longint unsigned  reg_requests  = 0;
  bit               reg_lock      = 1'b0;
  bit               reg_background = 1'b0;
  logic [31:0]      layout [8];

  // ===========================================================================
  // Bench procedures
  // ===========================================================================

  // The procedures are class methods because Verilator inlines module-level
  // tasks and functions at every call, which makes the C++ too large to build.
  class txp_bench;

    function automatic void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("ERROR %.3f ns cycle %0d: %s", $realtime, cycle, message);
      if (errors == phase_error_base + 1)
        phase_first_error = message;
      if (errors == 1) begin
        first_error = message;
        $display("BENCH FAIL %s", message);
      end
      if (errors == max_errors) begin
        $display("BENCH FAIL %0d errors, stopping. First: %s", errors, first_error);
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("NOTE %.3f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // ===========================================================================
    // Random numbers and frame contents
    // ===========================================================================

    function automatic longint unsigned mix64(longint unsigned value);
      longint unsigned z;
      z = value;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function automatic void seed_streams(longint unsigned offset = 0);
      rng_state[RNG_MAC]  = (seed + offset) ^ 64'h1111;
      rng_state[RNG_PCS]  = (seed + offset) ^ 64'h2222;
      rng_state[RNG_FAB]  = (seed + offset) ^ 64'h3333;
      rng_state[RNG_REG]  = (seed + offset) ^ 64'h4444;
      rng_state[RNG_TEST] = (seed + offset) ^ 64'h5555;
      rng_state[RNG_DATA] = (seed + offset) ^ 64'h6666;
    endfunction

    function automatic longint unsigned rand64(int stream);
      rng_state[stream] = rng_state[stream] + 64'h9E37_79B9_7F4A_7C15;
      return mix64(rng_state[stream]);
    endfunction

    function automatic int unsigned rand_range(int stream, int unsigned low, int unsigned high);
      return low + int'(rand64(stream) % longint'(high - low + 1));
    endfunction

    // Probability in parts per thousand
    function automatic bit chance(int stream, int unsigned per_mille);
      return (rand64(stream) % 1000) < per_mille;
    endfunction

    function automatic logic [63:0] frame_word(int port, int unsigned frame_seq, int unsigned index);
      longint unsigned key;
      key = {8'(port), 24'(frame_seq), 32'(index)};
      return mix64(key ^ (seed * 64'hD6E8_FEB8_6659_FD93));
    endfunction

    function automatic logic [31:0] cfg_word(int lanes_log2, int base, int rows, int threshold);
      logic [31:0] word;
      word        = '0;
      word[1:0]   = 2'(lanes_log2);
      word[2]     = 1'b1;
      word[10:4]  = 7'(base);
      word[19:12] = 8'(rows);
      word[27:20] = 8'(threshold);
      return word;
    endfunction

    function automatic void update_lane_map();
      for (int lane = 0; lane < 8; lane++)
        lane_port[lane] = -1;
      for (int port = 0; port < 8; port++) begin
        port_lanes[port] = 0;
        if (cfg_force[port][2]) begin
          port_lanes[port] = 1 << cfg_force[port][1:0];
          for (int lane = port; lane < port + port_lanes[port] && lane < 8; lane++)
            lane_port[lane] = port;
        end
      end
    endfunction

    `include "apapane_txp_tb_stream.svh"
    `include "apapane_txp_tb_drive.svh"
    `include "apapane_txp_tb_tests.svh"

  endclass

  txp_bench bench = new;

  // ===========================================================================
  // Monitors and drivers
  // ===========================================================================

  always @(negedge clk_core) begin
    neg_in_ready  = in_ready;
    neg_pcs_valid = pcs_valid;
    neg_pcs_data  = pcs_data;
    neg_pcs_ctrl  = pcs_ctrl;
    neg_sampled   = rst_core_n;
    if (drive_on)
      bench.drive_core();
    else
      request_ok_drive = request_ok;
    #0.02;
    in_valid   = in_valid_drive;
    in_data    = in_data_drive;
    in_keep    = in_keep_drive;
    in_last    = in_last_drive;
    in_port    = in_port_drive;
    pcs_ready  = pcs_ready_drive;
    pcs_delete = pcs_delete_drive;
    // A request counts by the permission in force when it was driven, since a
    // test may withdraw the permission later in the same cycle.
    request_ok_driven = request_ok_drive;
    rst_core_n = rst_core_n_drive;
    rst_fab_n  = rst_fab_n_drive;
    rst_reg_n  = rst_reg_n_drive;
  end

  always @(posedge clk_core) begin
    cycle++;
    if (monitor_on)
      bench.core_monitor();
  end

  always @(negedge clk_fab) begin
    bench.drive_fab();
    #0.02;
    fab_in_valid = fab_in_valid_drive;
    fab_in_data  = fab_in_data_drive;
    rst_core_n   = rst_core_n_drive;
    rst_fab_n    = rst_fab_n_drive;
    rst_reg_n    = rst_reg_n_drive;
  end

  always @(negedge clk_reg) begin
    #0.02;
    reg_req    = reg_req_drive;
    reg_write  = reg_write_drive;
    reg_addr   = reg_addr_drive;
    reg_wdata  = reg_wdata_drive;
    rst_core_n = rst_core_n_drive;
    rst_fab_n  = rst_fab_n_drive;
    rst_reg_n  = rst_reg_n_drive;
  end

  always @(posedge clk_fab)
    if (monitor_on)
      bench.fab_monitor();

  always @(posedge clk_reg)
    if (monitor_on)
      bench.reg_monitor();

  // Outputs go low the moment a reset input falls
  always @(negedge rst_core_n) begin
    #0.001;
    if (monitor_on && (in_ready != 0 || pcs_valid != 0))
      bench.fail($sformatf("in_ready %02h, pcs_valid %02h just after rst_core_n fell", in_ready, pcs_valid));
  end

  always @(negedge rst_fab_n) begin
    #0.001;
    if (monitor_on && fab_out_valid)
      bench.fail("fab_out_valid high just after rst_fab_n fell");
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (monitor_on && reg_ack)
      bench.fail("reg_ack high just after rst_reg_n fell");
  end

  initial
    bench.background_reads();

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The three functional clocks start at unrelated phases and never align.
  initial begin
    #0.1;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #0.337;
    forever #0.5 clk_fab = ~clk_fab;
  end

  initial begin
    #1.713;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("gap_ready_margin=%d", gap_ready_margin))
      $display("RUN gap_ready_margin=%0d", gap_ready_margin);
    trace_reg   = $test$plusargs("trace_reg");
    trace_lanes = $test$plusargs("trace_lanes");
    if ($value$plusargs("period_ns=%f", core_period))
      core_half = core_period / 2.0;
    bench.seed_streams();
    bench.bench_init();
    $display("RUN test=%s seed=%0d period_ns=%.4f", test_name, seed, core_period);

    // A run is a comma-separated list of tests, taken one after another
    for (int start = 0, index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        phases.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end

    watchdog_ns = 0.0;
    foreach (phases[index])
      watchdog_ns += bench.phase_watchdog(phases[index]);

    bench.reset_start(phases[0] == "registers");
    foreach (phases[index]) begin
      if (index > 0)
        bench.next_phase();
      phase_error_base  = errors;
      phase_first_error = "";
      case (phases[index])
        "workload":   bench.test_workload();
        "ports8":     bench.test_ports8();
        "mixed":      bench.test_mixed();
        "drainpair":  bench.test_drainpair();
        "resets":     bench.test_resets();
        "delete":     bench.test_delete();
        "backtoback": bench.test_backtoback();
        "gaps":       bench.test_gaps();
        "banks":      bench.test_banks();
        "registers":  bench.test_registers();
        "fabric":     bench.test_fabric();
        "longframe":  bench.test_longframe();
        "fullrate":   bench.test_fullrate();
        "reenable":   bench.test_reenable();
        "oddrows":    bench.test_oddrows();
        "readygap":   bench.test_readygap();
        "oddlong":    bench.test_oddlong();
        "oddshort":   bench.test_oddshort();
        "fitrows":    bench.test_fitrows();
        "storedgap":  bench.test_storedgap();
        "ratedgap":   bench.test_ratedgap();
        "frameends":  bench.test_frameends();
        "resetload":  bench.test_resetload();
        "pairstart":  bench.test_pairstart();
        "storedwide": bench.test_storedwide();
        "storedlate": bench.test_storedlate();
        "shortlate":  bench.test_shortlate();
        default:      bench.fail($sformatf("unknown test %s", phases[index]));
      endcase
      if (phases.size() > 1)
        bench.phase_report(phases[index]);
    end
    bench.finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    bench.fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
