// =============================================================================
// apapane_txp_tb_tests.svh    Test sequences selected by +test
// =============================================================================

  // ===========================================================================
  // Runs of several tests
  // ===========================================================================

  function automatic real phase_watchdog(string name);
    case (name)
      "mixed", "resets", "resetload": return 60000.0;
      "readygap", "ratedgap":         return 60000.0;
      "fitrows":                      return 60000.0;
      "registers", "longframe":       return 80000.0;
      "reenable":                     return 400000.0;
      default:                        return 40000.0;
    endcase
  endfunction

  // Every port is taken out of service and the stimulus, its random streams
  // and the statistics that tests set minimums on start afresh, so that the
  // next test of a run starts as in a run of its own
  task automatic next_phase();
    if (enable_force != 0)
      switch_off(enable_force);
    for (int port = 0; port < 8; port++) begin
      len_min[port]         = 64;
      len_max[port]         = 1518;
      len_list_index[port]  = 0;
      mac_frames_left[port] = -1;
      ready_pm[port]        = 1000;
      ready_period[port]    = 0;
      delete_burst[port]    = 0;
      delete_period[port]   = 0;
      delete_phase[port]    = 0;
      frames_done[port]     = 0;
      long_frames[port]     = 0;
      exact_gaps[port]      = 0;
      checked_gaps[port]    = 0;
      shared_cycles[port]   = 0;
      latency_checks[port]  = 0;
      dry_stretches[port]   = 0;
    end
    delete_asked     = '0;
    len_list_size    = 0;
    len_list_ports   = 8'hFF;
    mac_drop_pm      = 0;
    mac_garbage_pm   = 0;
    delete_noise     = 1'b0;
    fab_valid_pm     = 300;
    fab_force        = -1;
    fab_words_in     = 0;
    fab_words_out    = 0;
    reg_background   = 1'b0;
    underrun_allowed = '0;
    seed_streams();
  endtask

  function automatic void phase_report(string name);
    if (errors == phase_error_base)
      $display("PHASE %s pass", name);
    else
      $display("PHASE %s FAIL %0d errors. First: %s", name, errors - phase_error_base, phase_first_error);
  endfunction

  function automatic void layout_clear();
    for (int port = 0; port < 8; port++)
      layout[port] = '0;
  endfunction

  // Recommended layout of 16 rows per lane at base 16 times the first lane
  function automatic void layout_ports100(logic [7:0] ports);
    for (int port = 0; port < 8; port++)
      layout[port] = ports[port] ? cfg_word(0, 16 * port, 16, 0) : '0;
  endfunction

  task automatic bring_up(input logic [1:0] floor, input logic [7:0] ports);
    commit_config(layout, floor);
    set_enables(enable_force | ports);
    start_traffic(ports);
  endtask

  // Stops the MAC for the ports, lets their frames leave and their pending
  // deletions be served by waiting idle columns, then checks the counters.
  task automatic quiet_and_check(input logic [7:0] ports);
    stop_ports(ports);
    wait_sent(ports);
    wait_core(200);
    check_counters(ports);
  endtask

  task automatic switch_off(input logic [7:0] ports);
    stop_ports(ports);
    wait_sent(ports);
    set_enables(enable_force & ~ports);
    wait_drained(ports);
  endtask

  // Waits until the MAC has offered every frame it was given for the port
  task automatic wait_mac_done(input int port);
    int waited;
    waited = 0;
    while ((mac_frames_left[port] != 0 || mac_open[port] || mac_len[port] != 0) && waited < 30000) begin
      wait_core(4);
      waited++;
    end
    if (mac_frames_left[port] != 0 || mac_open[port])
      fail($sformatf("port %0d: MAC still holds frames to offer", port));
  endtask

  task automatic expect_min(input string what, input int value, input int minimum);
    if (value < minimum)
      fail($sformatf("%s: %0d, expected at least %0d", what, value, minimum));
  endtask

  // The MAC offers one frame at a time and waits until it has left, so
  // that every frame ends with nothing ready to follow it. Lengths step
  // through every terminate position, from frames shorter than a word up.
  task automatic sparse_frames(input logic [7:0] ports, input int count);
    int          saved_list;
    int unsigned saved_min [8];
    int unsigned saved_max [8];
    int unsigned length;
    saved_list    = len_list_size;
    saved_min     = len_min;
    saved_max     = len_max;
    len_list_size = 0;
    mac_stop      = mac_stop & ~ports;
    for (int i = 0; i < count; i++) begin
      length = i < 24 ? 1 + 3 * i : 64 + 9 * (i - 24);
      for (int port = 0; port < 8; port++) begin
        if (ports[port]) begin
          len_min[port]         = length;
          len_max[port]         = length;
          mac_frames_left[port] = 1;
        end
      end
      for (int port = 0; port < 8; port++)
        if (ports[port])
          wait_mac_done(port);
      wait_sent(ports);
      wait_core(int'(rand_range(RNG_TEST, 2, 12)));
    end
    for (int port = 0; port < 8; port++)
      if (ports[port])
        mac_frames_left[port] = -1;
    mac_stop      = mac_stop | ports;
    len_min       = saved_min;
    len_max       = saved_max;
    len_list_size = saved_list;
  endtask

  // MAC-layer rate over the window in Gb/s
  function automatic real window_rate(int port);
    real nanoseconds;
    nanoseconds = window_end_ns - window_start_ns;
    if (nanoseconds <= 0.0)
      return 0.0;
    return real'(window_bytes[port]) * 8.0 / nanoseconds;
  endfunction

  task automatic measure_window(input int cycles);
    @(posedge clk_core);
    window_end      = '1;
    window_start    = cycle + 1;
    window_start_ns = $realtime;
    for (int port = 0; port < 8; port++)
      window_bytes[port] = 0;
    window_on = 1'b1;
    wait_core(cycles);
    window_end    = cycle + 1;
    window_end_ns = $realtime;
    wait_core(64);
    window_on = 1'b0;
  endtask

  // ===========================================================================
  // workload: one 800G port, also the power workload
  // ===========================================================================

  task automatic test_workload();
    layout_clear();
    layout[0] = cfg_word(3, 0, 128, 0);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 900;
    delete_period[0] = 1024;
    delete_phase[0]  = 512;
    delete_noise     = 1'b1;
    fab_valid_pm     = 300;
    reg_background   = 1'b1;
    bring_up(2'd1, 8'h01);

    wait_core(1500);
    measure_window(6000);
    $display("FIGURE gbps_1x800 %.1f", window_rate(0));
    note($sformatf("port 0 carried %0d bytes of MAC-layer traffic in %.1f ns", window_bytes[0], window_end_ns - window_start_ns));

    // Long stall of one lane, then of every lane but one
    ready_pm[5] = 0;
    wait_core(300);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = lane == 2 ? 1000 : 0;
    wait_core(200);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 900;

    reg_background = 1'b0;
    quiet_and_check(8'h01);
    expect_min("port 0 gaps checked exactly", exact_gaps[0], 200);
  endtask

  // ===========================================================================
  // ports8: eight 100G ports
  // ===========================================================================

  task automatic test_ports8();
    real slowest;
    int  slowest_port;
    layout_ports100(8'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      ready_pm[lane]      = 900;
      delete_period[lane] = 1024;
      delete_phase[lane]  = 128 * lane + 7;
    end
    delete_noise   = 1'b1;
    fab_valid_pm   = 300;
    reg_background = 1'b1;
    bring_up(2'd1, 8'hFF);

    wait_core(1500);
    measure_window(7000);
    slowest      = 1.0e9;
    slowest_port = 0;
    for (int port = 0; port < 8; port++) begin
      note($sformatf("port %0d: %.1f Gb/s", port, window_rate(port)));
      if (window_rate(port) < slowest) begin
        slowest      = window_rate(port);
        slowest_port = port;
      end
    end
    $display("FIGURE min_port_gbps_8x100 %.1f", slowest);

    reg_background = 1'b0;
    quiet_and_check(8'hFF);
    for (int port = 0; port < 8; port++)
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 40);

    // Lone frames with the lanes always ready
    for (int lane = 0; lane < 8; lane++) begin
      ready_pm[lane]      = 1000;
      delete_period[lane] = 0;
    end
    sparse_frames(8'hFF, 48);
  endtask

  // ===========================================================================
  // fullrate: eight 100G ports with the ingress at full rate
  // ===========================================================================

  task automatic test_fullrate();
    int               waited;
    real              slowest;
    longint unsigned  beats_before;
    longint unsigned  cycle_before;
    layout_ports100(8'hFF);
    bring_up(2'd1, 8'hFF);
    wait_core(1000);

    beats_before = beats_total;
    cycle_before = cycle;
    measure_window(12000);
    slowest = 1.0e9;
    for (int port = 0; port < 8; port++) begin
      note($sformatf("port %0d: %.1f Gb/s", port, window_rate(port)));
      if (window_rate(port) < slowest)
        slowest = window_rate(port);
    end
    $display("FIGURE min_port_gbps_fullrate %.1f", slowest);
    note($sformatf("ingress took %0d beats in %0d cycles", beats_total - beats_before, cycle - cycle_before));

    // Underruns of port 5 in service
    // A 9000-byte frame fills the region, so it starts before its last beat
    // and runs out of rows while the MAC holds it. Before each, port 5 sends
    // frames of one or two rows for a while, so that the row lengths that
    // the scheduler follows vary. All ports, port 5 too, then go on at full
    // rate. Each round draws its streams afresh, from seed + 13 (round + 1),
    // so that the underruns meet the scheduler's count of port 5's rows in
    // different states.
    underrun_allowed[5] = 1'b1;
    for (int round = 0; round < 4; round++) begin
      seed_streams(13 * (round + 1));
      len_min[5] = 65;
      len_max[5] = 140;
      wait_core(2000);
      len_min[5] = 9000;
      len_max[5] = 9000;
      waited = 0;
      while (!(mac_open[5] && mac_beat[5] == 30) && waited < 8000) begin
        wait_core(1);
        waited++;
      end
      if (!mac_open[5])
        fail("bench could not hold a 9000-byte frame of port 5 open");
      mac_hold[5] = 1'b1;
      len_min[5]  = 64;
      len_max[5]  = 1518;
      wait_core(300);
      mac_hold[5] = 1'b0;
      wait_core(1000);
      if (underruns_seen[5] != round + 1)
        fail($sformatf("port 5: %0d underruns seen after %0d stalls in service", underruns_seen[5], round + 1));
    end
    wait_core(2000);

    quiet_and_check(8'hFF);
    for (int port = 0; port < 8; port++)
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 100);
  endtask

  // ===========================================================================
  // mixed: mixed speeds and a speed change in service
  // ===========================================================================

  task automatic wait_enables_status(input logic [7:0] mask, input logic [7:0] expected);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_PORT_ENABLE, value);
      polls++;
    end while ((value[7:0] & mask) != (expected & mask) && polls < 100);
    if ((value[7:0] & mask) != (expected & mask))
      fail($sformatf("PORT_ENABLE reads %02h, expected %02h under mask %02h", value[7:0], expected, mask));
  endtask

  task automatic test_mixed();
    logic [7:0] keep;
    int         waited;

    // Ports 0 to 3 at 100G, port 4 at 200G, port 6 at 50G (half fill), port 7 at 100G
    layout_ports100(8'hCF);
    layout[4] = cfg_word(1, 64, 32, 0);
    ready_pm[6] = 500;
    keep = 8'hD0;
    for (int port = 4; port < 8; port++) begin
      delete_period[port] = 300;
      delete_phase[port]  = 37 * port;
    end
    len_min[0] = 1200;
    len_max[0] = 1518;
    fab_valid_pm = 200;
    bring_up(2'd1, 8'hDF);
    wait_core(1500);

    // Port 0 is disabled while a frame is open, and it must finish that frame
    waited = 0;
    while (!(mac_open[0] && mac_beat[0] >= 3) && waited < 4000) begin
      wait_core(1);
      waited++;
    end
    mac_hold[0] = 1'b1;
    mac_stop[0] = 1'b1;
    if (!mac_open[0])
      fail("bench could not hold a frame of port 0 open");
    stop_ports(8'h0E);
    set_enables(enable_force & ~8'h0F);
    wait_enables_status(8'h0F, 8'h00);
    mac_hold[0] = 1'b0;
    waited = 0;
    while (mac_open[0] && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (mac_open[0])
      fail("port 0: the open frame was not taken after the port was disabled");
    wait_sent(8'h0F);
    wait_drained(8'h0F);

    // 200G on ports 0 and 2
    layout[0] = cfg_word(1, 0, 32, 0);
    layout[1] = '0;
    layout[2] = cfg_word(1, 32, 32, 0);
    layout[3] = '0;
    len_min[0] = 64;
    len_max[0] = 1518;
    bring_up(2'd1, 8'h05);
    wait_core(1200);
    switch_off(8'h05);

    // 400G on port 0
    layout[0] = cfg_word(2, 0, 64, 0);
    layout[2] = '0;
    bring_up(2'd1, 8'h01);
    wait_core(1200);
    switch_off(8'h01);

    // Back to four 100G ports
    layout_ports100(8'hCF);
    layout[4] = cfg_word(1, 64, 32, 0);
    bring_up(2'd1, 8'h0F);
    wait_core(1000);

    // Port 5 is out of the lane map, inside the group of port 4, so a commit
    // must accept any fields for it and leave port 4 undisturbed. It is given
    // 8 lanes, rows over port 0's and past row 127, and a threshold.
    layout[5] = 32'h07FC_8003;
    commit_config(layout, 2'd1);
    check_active_config("port out of the lane map with stray fields");
    wait_core(600);

    quiet_and_check(8'hFF);
    check_active_config("after the speed changes");
  endtask

  // ===========================================================================
  // drainpair: a disabled port completes a lone terminate's lane pair
  // ===========================================================================

  // Cycle of the clk_reg falling edge at which reg_ack answers a write of
  // PORT_ENABLE
  task automatic watch_enable_ack(output longint unsigned at_cycle);
    do
      @(negedge clk_reg);
    while (!(reg_ack && reg_write && reg_addr == ADDR_PORT_ENABLE));
    at_cycle = cycle;
  endtask

  // Transfer cycles of a start column as the first word of lane 0 and of the
  // next terminate at n = 3 as the first word of lane 3. The lanes are
  // sampled after the falling edge, so the transfer is in the next cycle.
  task automatic watch_lone_terminate(input int timeout, output longint unsigned start_at,
                                      output longint unsigned terminate_at);
    start_at     = 0;
    terminate_at = 0;
    for (int waited = 0; waited < timeout && terminate_at == 0; waited++) begin
      @(negedge clk_core);
      #0.03;
      if (start_at == 0 && pcs_valid[0] && pcs_ready[0] && pcs_ctrl[3:0] == CODE_START)
        start_at = cycle + 1;
      else if (start_at != 0 && pcs_valid[3] && pcs_ready[3] && pcs_ctrl[27:24] == 4'hB)
        terminate_at = cycle + 1;
    end
  endtask

  // Port 0 restarts, stores a 939-byte frame and the first beat of an
  // 11-beat frame, and is disabled while port 4 is busy. The 939-byte frame
  // starts on lane 0, so its terminate at n = 3 is the first word of lane 3,
  // no idle column is owed and the next frame's first row is not held.
  // The write of PORT_ENABLE is swept over the cycles after the held beat.
  // It reaches the core four clk_core edges after the clk_reg edge that
  // raises its reg_ack, about two cycles after the falling edge at which the
  // bench sees the ack. A round whose ack is seen two cycles before the
  // start column leaves therefore forms the terminate's window, 14 cycles
  // later, with the port disabled.
  task automatic test_drainpair();
    logic [31:0]      port0_cfg;
    int               waited;
    int               reached;
    longint unsigned  ack_cycle;
    longint unsigned  start_cycle;
    longint unsigned  terminate_cycle;
    layout_clear();
    port0_cfg      = cfg_word(2, 0, 64, 0);
    layout[4]      = cfg_word(0, 64, 32, 0);
    len_list[0]    = 939;
    len_list[1]    = 1408;
    len_list_size  = 2;
    len_list_ports = 8'h01;
    reached        = 0;
    mac_frames_left[0] = 0;
    bring_up(2'd2, 8'h10);
    wait_core(300);

    for (int delay = 0; delay < 8; delay++) begin
      // Restart of port 0
      layout[0] = '0;
      commit_config(layout, 2'd2);
      layout[0] = port0_cfg;
      bring_up(2'd2, 8'h01);
      len_list_index[0]  = 0;
      mac_frames_left[0] = 2;

      // Second beat of the 11-beat frame held
      waited = 0;
      while (!(mac_frames_left[0] == 0 && mac_open[0] && mac_beat[0] == 1) && waited < 4000) begin
        @(posedge clk_core);
        #0.01;
        waited++;
      end
      mac_hold[0] = 1'b1;
      if (!mac_open[0])
        fail("bench could not hold the 11-beat frame of port 0 open");

      // Disable in the sweep
      fork
        begin
          wait_core(delay);
          set_enables(enable_force & ~8'h01);
        end
        watch_enable_ack(ack_cycle);
        watch_lone_terminate(400, start_cycle, terminate_cycle);
      join
      mac_hold[0] = 1'b0;
      waited = 0;
      while (mac_open[0] && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      if (mac_open[0])
        fail("port 0: the open frame was not taken after the port was disabled");
      wait_sent(8'h01);
      wait_drained(8'h01);

      if (terminate_cycle != 0 && ack_cycle + 2 <= start_cycle)
        reached++;
      note($sformatf("disable %0d cycles after the held beat: reg_ack at cycle %0d, start column at %0d, terminate on lane 3 at %0d",
                     delay, ack_cycle, start_cycle, terminate_cycle));
    end
    expect_min("rounds disabled before the start column of the 939-byte frame", reached, 1);
    quiet_and_check(8'h10);
  endtask

  // ===========================================================================
  // resets: each reset alone in mid-traffic
  // ===========================================================================

  // Drives every interface around a reset edge
  task automatic poke_inputs();
    logic [31:0] value;
    for (int port = 0; port < 8; port++)
      if (lane_port[port] == port && port_live[port])
        delete_burst[port] = 1;
    fork
      begin
        fab_force = 1;
        repeat (3) @(negedge clk_fab);
        fab_force = -1;
      end
      begin
        if (rst_reg_n) begin
          reg_read(ADDR_ID, value);
          if (value != ID_VALUE)
            fail($sformatf("ID reads %08h next to a reset of another domain", value));
        end
      end
    join_none
  endtask

  // Inputs driven at a falling edge of clk_core for the next rising edge
  task automatic core_inputs_now();
    #0.01;
    for (int port = 0; port < 8; port++)
      if (lane_port[port] == port)
        pcs_delete_drive[port] = 1'b1;
    if (!in_valid_drive) begin
      in_valid_drive      = 1'b1;
      in_port_drive       = 3'(rand_range(RNG_TEST, 0, 7));
      in_last_drive       = 1'b1;
      in_keep_drive       = {128{1'b1}};
      offer_garbage = 1'b1;
    end
  endtask

  task automatic wait_restored(input string what);
    int waited;
    waited = 0;
    while ((in_ready & enable_force) != enable_force && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    if ((in_ready & enable_force) != enable_force)
      fail($sformatf("%s: in_ready is %02h, enabled ports %02h did not come back", what, in_ready, enable_force));
    wait_core(8);
    request_ok = enable_force;
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    request_ok = '0;
    poke_inputs();
    @(negedge clk_core);
    core_inputs_now();
    rst_core_n_drive = 1'b0;
    wait_core(hold_cycles);
    @(negedge clk_core);
    rst_core_n_drive = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    core_inputs_now();
    poke_inputs();
  endtask

  // The lanes stall first, so that every row slot holds a row when the
  // reset comes, also the slots lent to ports of two or more lanes.
  task automatic core_reset_stalled(input string what);
    int unsigned saved [8];
    for (int lane = 0; lane < 8; lane++) begin
      saved[lane]    = ready_pm[lane];
      ready_pm[lane] = 0;
    end
    wait_core(120);
    core_reset_pulse(8);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = saved[lane];
    wait_restored(what);
  endtask

  // A PORT_ENABLE write that must be refused for ENABLE alone
  task automatic enables_refused(input logic [7:0] enables, input string what, output logic [31:0] status);
    logic [9:0] expected;
    expected               = '0;
    expected[XFER_REFUSED] = 1'b1;
    expected[XFER_ENABLE]  = 1'b1;
    reg_write_word(ADDR_PORT_ENABLE, {24'b0, enables});
    xfer_wait(status);
    if (status[9:0] != expected)
      fail($sformatf("%s: PORT_ENABLE %02h gives XFER_STATUS %s, expected REFUSED and ENABLE", what, enables, xfer_text(status)));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] half_set [8];
    logic [31:0] refused;
    logic [9:0]  expected;

    layout_clear();
    layout[0] = cfg_word(2, 0, 64, 0);
    layout[4] = cfg_word(0, 64, 16, 0);
    layout[5] = cfg_word(0, 80, 16, 0);
    layout[6] = cfg_word(1, 96, 32, 0);
    for (int port = 0; port < 8; port++) begin
      delete_period[port] = 200;
      delete_phase[port]  = 23 * port;
    end
    fab_valid_pm = 300;
    bring_up(2'd1, 8'h71);
    // Third transfer, so the first reset comes after an odd number
    set_enables(enable_force);
    wait_core(800);

    // rst_core_n after an odd number of transfers
    core_reset_pulse(12);
    wait_restored("rst_core_n after an odd number of transfers");
    check_active_config("rst_core_n after an odd number of transfers");
    xfer_wait(status);
    if (status[XFER_RESET] || status[XFER_REFUSED])
      fail($sformatf("rst_core_n with no transfer under way: XFER_STATUS %s", xfer_text(status)));
    wait_core(600);

    // rst_core_n after an even number, with half of a new partition in the shadows
    set_enables(enable_force);
    half_set[0] = cfg_word(1, 0, 32, 0);
    half_set[2] = cfg_word(1, 32, 32, 0);
    reg_write_word(ADDR_PORT_CFG + 8'd0, half_set[0]);
    reg_write_word(ADDR_PORT_CFG + 8'd2, half_set[2]);
    wait_core(300);
    core_reset_pulse(20);
    wait_restored("rst_core_n with a half-written partition");
    check_active_config("rst_core_n with a half-written partition");
    read_expect(ADDR_PORT_CFG + 8'd0, half_set[0], CFG_FIELDS, "shadow PORT_CFG[0] after rst_core_n");
    read_expect(ADDR_PORT_CFG + 8'd2, half_set[2], CFG_FIELDS, "shadow PORT_CFG[2] after rst_core_n");
    reg_write_word(ADDR_PORT_CFG + 8'd0, cfg_force[0]);
    reg_write_word(ADDR_PORT_CFG + 8'd2, cfg_force[2]);
    wait_core(600);

    // A commit under way is lost to rst_core_n, and writes during it are dropped
    request_ok = '0;
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_COMMIT;
    reg_wdata_drive = 32'h1;
    @(posedge clk_reg);
    #1;
    rst_core_n_drive = 1'b0;
    @(negedge clk_reg);
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
    // PENDING stays set while the core is in reset, because a restore is due
    wait_reg(8);
    reg_read(ADDR_XFER_STATUS, status);
    if (!status[XFER_RESET] || status[XFER_ACCEPTED] || !status[XFER_PENDING])
      fail($sformatf("commit cut by rst_core_n: XFER_STATUS %s, expected RESET", xfer_text(status)));
    reg_write_word(ADDR_PORT_ENABLE, {24'b0, enable_force});
    wait_reg(2);
    reg_read(ADDR_XFER_STATUS, status);
    if (!status[XFER_RESET] || status[XFER_ACCEPTED])
      fail($sformatf("PORT_ENABLE during rst_core_n: XFER_STATUS %s, expected RESET", xfer_text(status)));
    @(negedge clk_core);
    rst_core_n_drive = 1'b1;
    wait_restored("rst_core_n during a commit");
    check_active_config("rst_core_n during a commit");
    wait_core(600);

    // rst_core_n after a refused PORT_ENABLE
    // The write disables port 4 and enables port 1, which is not present, so
    // it differs from the enables in force that the restore must send.
    enables_refused((enable_force & ~8'h10) | 8'h02, "PORT_ENABLE in traffic", refused);
    check_active_config("refused PORT_ENABLE");
    core_reset_pulse(12);
    wait_restored("rst_core_n after a refused PORT_ENABLE");
    check_active_config("rst_core_n after a refused PORT_ENABLE");
    xfer_wait(status);
    if (status[9:0] != refused[9:0])
      fail($sformatf("rst_core_n after a refused PORT_ENABLE: XFER_STATUS %s, expected %03h as before the reset",
                     xfer_text(status), refused[9:0]));
    wait_core(600);

    // A PORT_ENABLE write under way is lost to rst_core_n
    // The reset falls 1 ns after the clk_reg edge that samples the write, so
    // the disable of port 5 never reaches clk_core.
    stop_ports(8'h20);
    request_ok = '0;
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_PORT_ENABLE;
    reg_wdata_drive = {24'b0, enable_force & ~8'h20};
    @(posedge clk_reg);
    #1;
    rst_core_n_drive = 1'b0;
    @(negedge clk_reg);
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
    wait_reg(8);
    @(negedge clk_core);
    rst_core_n_drive = 1'b1;
    wait_restored("rst_core_n during a PORT_ENABLE");
    start_traffic(8'h20);
    check_active_config("rst_core_n during a PORT_ENABLE");
    xfer_wait(status);
    expected             = '0;
    expected[XFER_RESET] = 1'b1;
    if (status[9:0] != expected)
      fail($sformatf("rst_core_n during a PORT_ENABLE: XFER_STATUS %s, expected RESET alone", xfer_text(status)));
    wait_core(600);

    // rst_core_n with the row slots full
    core_reset_stalled("rst_core_n with the lanes stalled");
    check_active_config("rst_core_n with the lanes stalled");
    wait_core(600);

    // rst_reg_n alone: the core keeps its set and its traffic
    poke_inputs();
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b0;
    reg_addr_drive  = ADDR_ID;
    #1;
    rst_reg_n_drive = 1'b0;
    @(negedge clk_reg);
    reg_req_drive = 1'b0;
    wait_reg(4);
    @(negedge clk_reg);
    rst_reg_n_drive = 1'b1;
    @(posedge clk_reg);
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req_drive  = 1'b1;
    reg_addr_drive = ADDR_ID;
    for (int port = 0; port < 8; port++)
      if (lane_port[port] == port && port_live[port])
        delete_burst[port] = 1;
    @(negedge clk_reg);
    if (!reg_ack || reg_rdata != ID_VALUE)
      fail($sformatf("read in the first cycle after rst_reg_n: ack %0b data %08h", reg_ack, reg_rdata));
    reg_req_drive  = 1'b0;
    reg_lock = 1'b0;
    for (int port = 0; port < 8; port++)
      read_expect(ADDR_PORT_CFG + 8'(port), 32'h0, '1, $sformatf("shadow PORT_CFG[%0d] after rst_reg_n", port));
    read_expect(ADDR_GAP_FLOOR, 32'h1, 32'h3, "shadow GAP_FLOOR after rst_reg_n");
    check_active_config("after rst_reg_n");
    // Both halves of the crossing start afresh, so transfers work again
    for (int port = 0; port < 8; port++)
      layout[port] = cfg_force[port];
    commit_config(layout, floor_force);
    set_enables(enable_force);
    check_active_config("transfers after rst_reg_n");

    // A commit cut by rst_reg_n is lost, so the core keeps its gap floor
    reg_write_word(ADDR_GAP_FLOOR, 32'h2);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_COMMIT;
    reg_wdata_drive = 32'h1;
    @(posedge clk_reg);
    #1;
    rst_reg_n_drive = 1'b0;
    @(negedge clk_reg);
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
    wait_reg(4);
    @(negedge clk_reg);
    rst_reg_n_drive = 1'b1;
    wait_reg(4);
    check_active_config("commit cut by rst_reg_n");
    wait_core(400);

    // rst_fab_n alone
    poke_inputs();
    @(negedge clk_fab);
    #0.01;
    fab_in_valid_drive = 1'b1;
    rst_fab_n_drive    = 1'b0;
    repeat (5) @(negedge clk_fab);
    rst_fab_n_drive = 1'b1;
    @(posedge clk_fab);
    @(posedge clk_fab);
    @(negedge clk_fab);
    #0.01;
    fab_in_valid_drive = 1'b1;
    poke_inputs();
    wait_core(400);

    quiet_and_check(8'hFF);
    check_active_config("end of the reset test");
  endtask

  // ===========================================================================
  // delete: deletion latency at the gap floor
  // ===========================================================================

  task automatic wait_frame_start(input int port, input int timeout);
    int frame;
    int waited;
    frame  = ps_frame_id[port];
    waited = 0;
    while (ps_frame_id[port] == frame && waited < timeout) begin
      @(posedge clk_core);
      #0.01;
      waited++;
    end
    if (ps_frame_id[port] == frame)
      fail($sformatf("port %0d: no frame started within %0d cycles", port, timeout));
  endtask

  task automatic random_requests(input int cycles, input int per_mille, input logic [7:0] ports);
    repeat (cycles) begin
      @(negedge clk_core);
      for (int port = 0; port < 8; port++)
        if (ports[port] && request_ok[port] && chance(RNG_TEST, per_mille))
          delete_asked[port] = 1'b1;
    end
  endtask

  // The MAC pauses at random, also inside frames, for long enough that the
  // ports run dry and their gaps carry waiting idle columns
  task automatic random_pauses(input int cycles, input logic [7:0] ports);
    repeat (cycles / 8) begin
      wait_core(8);
      for (int port = 0; port < 8; port++)
        if (ports[port] && chance(RNG_TEST, mac_hold[port] ? 60 : 300))
          mac_hold[port] = !mac_hold[port];
    end
    mac_hold = mac_hold & ~ports;
  endtask

  // Holds the MAC until the ports run dry, so waiting idle columns serve
  // every pending deletion
  task automatic serve_pending(input logic [7:0] ports);
    mac_stop = mac_stop | ports;
    wait_sent(ports);
    wait_core(60);
    mac_stop = mac_stop & ~ports;
  endtask

  task automatic set_floor(input logic [1:0] floor);
    for (int port = 0; port < 8; port++)
      layout[port] = cfg_force[port];
    commit_config(layout, floor);
  endtask

  task automatic test_delete();
    int lead;
    int owed;
    layout_clear();
    layout[0] = cfg_word(0, 0, 32, 0);
    layout[4] = cfg_word(1, 64, 32, 0);
    len_max[0]   = 400;
    delete_noise = 1'b1;
    bring_up(2'd1, 8'h11);
    wait_core(400);

    // Floor 1, 0 and 2 with random requests
    random_requests(1200, 6, 8'h11);
    set_floor(2'd0);
    random_requests(1200, 8, 8'h11);
    set_floor(2'd2);
    random_requests(600, 6, 8'h11);
    serve_pending(8'h11);

    // The same with the MAC pausing, at floor 0 and 2
    set_floor(2'd0);
    fork
      random_requests(1600, 10, 8'h11);
      random_pauses(1600, 8'h11);
    join
    set_floor(2'd2);
    fork
      random_requests(800, 10, 8'h11);
      random_pauses(800, 8'h11);
    join
    serve_pending(8'h11);

    // Requests at the first column of a 1518-byte frame, then eight in a row
    set_floor(2'd0);
    len_min[0] = 1518;
    len_max[0] = 1518;
    wait_core(400);
    repeat (3) begin
      wait_frame_start(0, 600);
      delete_burst[0] = 1;
    end
    serve_pending(8'h11);
    wait_frame_start(0, 600);
    delete_burst[0] = 8;
    wait_core(400);
    serve_pending(8'h11);

    // A request a few cycles before the gap goes out, with the next frame long stored
    for (lead = 4; lead <= 14; lead++) begin
      wait_frame_start(0, 600);
      wait_core(95 - lead);
      delete_burst[0] = 1;
    end
    serve_pending(8'h11);

    // Saturation: twenty in a row inside a long frame
    wait_frame_start(0, 600);
    wait_core(4);
    delete_burst[0] = 20;
    wait_core(200);
    serve_pending(8'h11);

    // As many requests at the start of each frame of port 4 as idle
    // columns are owed after it, so that a gap owing two at floor 0 must
    // remove both
    len_min[4] = 1200;
    len_max[4] = 1518;
    wait_core(400);
    repeat (32) begin
      wait_frame_start(4, 600);
      owed = ps_deficit[4] + 8 - int'(ps_len[4] % 8) - 12;
      delete_burst[4] = owed >= -7 ? 0 : owed >= -15 ? 1 : 2;
    end
    wait_core(200);
    len_min[4] = 64;

    // Staging stalls on every lane of both ports
    set_floor(2'd1);
    len_min[0] = 64;
    len_max[0] = 400;
    ready_pm[0] = 800;
    ready_pm[4] = 850;
    ready_pm[5] = 800;
    random_requests(1500, 6, 8'h11);
    ready_pm[0] = 1000;
    ready_pm[4] = 1000;
    ready_pm[5] = 1000;

    quiet_and_check(8'h13);
    expect_min("port 0 latency checks", latency_checks[0], 20);
    expect_min("port 4 latency checks", latency_checks[4], 20);
    if (req_lost[0] != 5)
      fail($sformatf("port 0: bench counted %0d requests lost to saturation, expected 5", req_lost[0]));

    // Requests to a disabled port change neither its count nor its flag
    switch_off(8'h10);
    delete_burst[4] = 20;
    delete_burst[5] = 20;
    wait_core(100);
    check_counters(8'h10);
  endtask

  // ===========================================================================
  // backtoback: every gap's running total
  // ===========================================================================

  task automatic load_lengths_backtoback(input bit with_short);
    int lengths [$];
    lengths = '{64, 65, 128, 129, 1518, 66, 67, 68, 69, 70, 71, 72, 129, 130, 131, 132, 133, 134,
                135, 136, 64, 64, 64, 65, 65, 1518, 256, 257, 383, 385, 1517, 64, 71, 129};
    if (with_short)
      lengths = {lengths, '{1, 7, 8, 9, 15, 33, 60, 63, 64}};
    len_list_size = lengths.size();
    for (int i = 0; i < lengths.size(); i++)
      len_list[i] = lengths[i];
  endtask

  task automatic test_backtoback();
    int waited;
    int full;
    int frames_before;
    int dry_before;

    // 800G with the region filled before the lanes open
    layout_clear();
    layout[0] = cfg_word(3, 0, 128, 0);
    load_lengths_backtoback(1'b0);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 0;
    bring_up(2'd1, 8'h01);
    waited = 0;
    full   = 0;
    while (full < 16 && waited < 3000) begin
      wait_core(1);
      full = in_ready[0] ? 0 : full + 1;
      waited++;
    end
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 1000;
    wait_core(1500);
    switch_off(8'h01);
    expect_min("800G gaps checked exactly", exact_gaps[0], 100);
    expect_min("800G cycles with two frames in one transfer", shared_cycles[0], 1);

    // Eight 100G ports, including frames shorter than 64 bytes
    load_lengths_backtoback(1'b1);
    layout_ports100(8'hFF);
    for (int port = 0; port < 8; port++)
      exact_gaps[port] = 0;
    bring_up(2'd1, 8'hFF);
    wait_core(1500);
    quiet_and_check(8'hFF);
    for (int port = 0; port < 8; port++)
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 15);
    switch_off(8'hFF);

    // 800G at floor 0 with a deletion request every 29 cycles. Frames of
    // 203, 115, 250 and 112 bytes arrive at about the lanes' rate, so rows
    // are read just as they are needed. The 203-byte frame is owed no idle
    // column, and when its terminate is the first word of a lane pair, the
    // 115-byte frame's start column completes that pair. That frame ends in
    // the next window with its terminate again the first word of a pair and
    // an idle column owed, which a pending request removes.
    layout_clear();
    layout[0]         = cfg_word(3, 0, 128, 0);
    len_list[0]       = 203;
    len_list[1]       = 115;
    len_list[2]       = 250;
    len_list[3]       = 112;
    len_list_size     = 4;
    len_list_index[0] = 0;
    delete_period[0]  = 29;
    frames_before     = frames_done[0];
    dry_before        = dry_total;
    bring_up(2'd0, 8'h01);
    wait_core(600);
    quiet_and_check(8'h01);
    delete_period[0]  = 0;
    note($sformatf("800G at floor 0: %0d dry stretches", dry_total - dry_before));
    expect_min("800G frames at floor 0", frames_done[0] - frames_before, 300);
    switch_off(8'h01);

    // Two idle columns owed after the completer, one request pending
    // Frames of 203 and 117 bytes alternate from D = 0, so the 203-byte
    // frame is owed no idle column and the 117-byte frame is owed two. With
    // a request every 7 cycles, a single request is often pending when a
    // 117-byte frame that completed a lone terminate's pair ends on the first
    // word of a pair. One owed column is then deleted, and the kept one must
    // complete that pair.
    len_list[0]       = 203;
    len_list[1]       = 117;
    len_list_size     = 2;
    len_list_index[0] = 0;
    delete_period[0]  = 7;
    frames_before     = frames_done[0];
    dry_before        = dry_total;
    bring_up(2'd0, 8'h01);
    wait_core(200);
    quiet_and_check(8'h01);
    delete_period[0]  = 0;
    note($sformatf("800G at floor 0, two owed: %0d dry stretches", dry_total - dry_before));
    expect_min("800G frames at floor 0, two owed", frames_done[0] - frames_before, 100);
  endtask

  // ===========================================================================
  // gaps: in_valid dropped inside packets, lanes never idle inside a frame
  // ===========================================================================

  task automatic test_gaps();
    layout_ports100(8'hFF);
    mac_drop_pm    = 300;
    mac_garbage_pm = 300;
    bring_up(2'd1, 8'hFF);
    random_requests(3000, 4, 8'hFF);
    quiet_and_check(8'hFF);
  endtask

  // ===========================================================================
  // banks: writes and reads on the same buffer bank
  // ===========================================================================

  task automatic test_banks();
    layout_clear();
    layout[0] = cfg_word(2, 0, 37, 0);
    layout[4] = cfg_word(2, 37, 91, 0);
    for (int port = 0; port < 8; port++) begin
      len_min[port] = 64;
      len_max[port] = 300;
    end
    // Floor 0, so that frame ends waiting for a row meet deletions
    delete_period[0] = 61;
    delete_period[4] = 67;
    bring_up(2'd0, 8'h11);
    wait_core(2000);

    // rst_core_n while both ports hold rows in every slot of their groups
    core_reset_stalled("rst_core_n with two 400G ports stalled");
    wait_core(600);
    sparse_frames(8'h11, 48);

    // Frames of a few words back to back, several ending in one window
    load_lengths_backtoback(1'b1);
    start_traffic(8'h11);
    wait_core(1500);
    len_list_size = 0;
    switch_off(8'h11);
    delete_period[4] = 0;

    layout_clear();
    layout[0] = cfg_word(3, 0, 128, 0);
    len_max[0] = 200;
    bring_up(2'd1, 8'h01);
    wait_core(1500);
    sparse_frames(8'h01, 48);
    switch_off(8'h01);

    layout[0] = cfg_word(3, 1, 127, 0);
    len_max[0] = 260;
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 950;
    bring_up(2'd0, 8'h01);
    wait_core(1500);
    quiet_and_check(8'h11);
  endtask

  // ===========================================================================
  // registers: register port behaviour and commit refusals
  // ===========================================================================

  task automatic commit_refused(input int reason, input string what);
    logic [31:0] status;
    logic [31:0] others;
    for (int port = 0; port < 8; port++)
      reg_write_word(ADDR_PORT_CFG + 8'(port), layout[port]);
    reg_write_word(ADDR_COMMIT, 32'h1);
    xfer_wait(status);
    others = status & 32'h1F0 & ~(32'h1 << reason);
    if (reason == XFER_ENABLE)
      others[XFER_CHANGED] = 1'b0;
    if (!status[XFER_REFUSED] || status[XFER_ACCEPTED] || !status[reason] || others != 0)
      fail($sformatf("%s: XFER_STATUS %s, expected a refusal for reason bit %0d alone", what, xfer_text(status), reason));
    for (int port = 0; port < 8; port++)
      layout[port] = cfg_force[port];
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          seen_new;
    logic [7:0]  address;

    // Reset values
    wait_reg(STATUS_WAIT);
    read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    read_expect(ADDR_PORT_ENABLE, 32'h0, 32'hFF, "PORT_ENABLE at reset");
    read_expect(ADDR_GAP_FLOOR, 32'h1, 32'h3, "GAP_FLOOR at reset");
    read_expect(ADDR_XFER_STATUS, 32'h0, 32'h3FF, "XFER_STATUS at reset");
    read_expect(ADDR_ACTIVE_GAP_FLOOR, 32'h1, 32'h3, "ACTIVE_GAP_FLOOR at reset");
    read_expect(ADDR_PORT_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "PORT_STATUS at reset");
    for (int port = 0; port < 8; port++) begin
      read_expect(ADDR_PORT_CFG + 8'(port), 32'h0, CFG_FIELDS, "PORT_CFG at reset");
      read_expect(ADDR_ACTIVE_CFG + 8'(port), 32'h0, CFG_FIELDS, "ACTIVE_CFG at reset");
      read_expect(ADDR_UNDERRUN_COUNT + 8'(port), 32'h0, 32'hFFFF, "UNDERRUN_COUNT at reset");
      read_expect(ADDR_DELETE_COUNT + 8'(port), 32'h0, 32'hFFFF, "DELETE_COUNT at reset");
    end

    // Shadow write and read-back, also in the cycle after the write
    for (int port = 0; port < 8; port++) begin
      written = 32'(rand64(RNG_TEST)) & CFG_FIELDS;
      reg_write_word(ADDR_PORT_CFG + 8'(port), written);
      read_expect(ADDR_PORT_CFG + 8'(port), written, CFG_FIELDS, $sformatf("PORT_CFG[%0d] read-back", port));
      written = 32'(rand64(RNG_TEST)) & CFG_FIELDS;
      reg_write_read(ADDR_PORT_CFG + 8'(port), written, value);
      if ((value & CFG_FIELDS) != written)
        fail($sformatf("PORT_CFG[%0d] read in the cycle after a write gives %08h, written %08h", port, value, written));
    end
    for (int floor = 3; floor >= 0; floor--) begin
      reg_write_read(ADDR_GAP_FLOOR, 32'(floor), value);
      if (value[1:0] != 2'(floor))
        fail($sformatf("GAP_FLOOR read in the cycle after writing %0d gives %08h", floor, value));
    end

    // Unmapped addresses and read-only registers
    for (int i = 0; i < 14; i++) begin
      address = i < 9 ? 8'h07 + 8'(i) : (i == 9 ? 8'h30 : (i == 10 ? 8'h37 : (i == 11 ? 8'h80 : (i == 12 ? 8'hC5 : 8'hFF))));
      reg_write_word(address, 32'hFFFF_FFFF);
      read_expect(address, 32'h0, '1, $sformatf("unmapped address %02h", address));
    end
    reg_write_word(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_write_word(ADDR_XFER_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_XFER_STATUS, 32'h0, 32'h3FF, "XFER_STATUS after a write");
    reg_write_word(ADDR_ACTIVE_GAP_FLOOR, 32'h2);
    reg_write_word(ADDR_ACTIVE_CFG + 8'd3, 32'h0001_0005);
    reg_write_word(ADDR_DELETE_COUNT + 8'd1, 32'h55);
    reg_write_word(ADDR_UNDERRUN_COUNT + 8'd2, 32'h55);
    reg_write_word(ADDR_PORT_STATUS, 32'h0);
    wait_reg(STATUS_WAIT);
    read_expect(ADDR_ACTIVE_GAP_FLOOR, 32'h1, 32'h3, "ACTIVE_GAP_FLOOR after a write");
    read_expect(ADDR_ACTIVE_CFG + 8'd3, 32'h0, CFG_FIELDS, "ACTIVE_CFG[3] after a write");
    read_expect(ADDR_DELETE_COUNT + 8'd1, 32'h0, 32'hFFFF, "DELETE_COUNT[1] after a write");
    read_expect(ADDR_UNDERRUN_COUNT + 8'd2, 32'h0, 32'hFFFF, "UNDERRUN_COUNT[2] after a write");
    read_expect(ADDR_PORT_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "PORT_STATUS after a write");
    read_expect(ADDR_XFER_STATUS, 32'h0, 32'h3FF, "XFER_STATUS after writes to read-only registers");

    // A working set with traffic
    layout_clear();
    layout[0] = cfg_word(2, 0, 64, 0);
    layout[4] = cfg_word(0, 64, 16, 0);
    layout[5] = cfg_word(0, 80, 16, 0);
    layout[6] = cfg_word(0, 96, 16, 0);
    bring_up(2'd1, 8'h71);
    check_active_config("first commit");
    wait_core(300);

    // Each refusal alone, changing nothing
    layout[1] = cfg_word(0, 112, 16, 0);
    commit_refused(XFER_LANE, "lane group overlapping port 0");
    layout[7] = cfg_word(1, 112, 16, 0);
    commit_refused(XFER_LANE, "lane group misaligned");
    layout[7] = cfg_word(0, 100, 16, 0);
    commit_refused(XFER_REGION, "regions overlapping");
    layout[7] = cfg_word(0, 112, 0, 0);
    commit_refused(XFER_REGION, "present port with no rows");
    layout[7] = cfg_word(0, 120, 16, 0);
    commit_refused(XFER_REGION, "region past row 127");
    layout[7] = cfg_word(0, 112, 17, 0);
    commit_refused(XFER_REGION, "region one row past row 127");
    layout[7] = cfg_word(0, 111, 1, 0);
    commit_refused(XFER_REGION, "region on the last row of port 6");
    layout[7] = cfg_word(3, 112, 16, 0);
    commit_refused(XFER_LANE, "lane group past lane 7");
    layout[5] = '0;
    commit_refused(XFER_ENABLE, "enabled port not present");
    reg_write_word(ADDR_GAP_FLOOR, 32'h3);
    commit_refused(XFER_FLOOR, "gap floor 3");
    reg_write_word(ADDR_GAP_FLOOR, 32'h1);
    layout[4] = cfg_word(0, 64, 16, 4);
    commit_refused(XFER_CHANGED, "enabled port changed");

    // A disabled port that still holds frames may not change
    ready_pm[5] = 0;
    wait_core(400);
    stop_ports(8'h20);
    set_enables(enable_force & ~8'h20);
    layout[5] = cfg_word(0, 80, 16, 2);
    commit_refused(XFER_CHANGED, "disabled port not drained");
    ready_pm[5] = 1000;
    wait_sent(8'h20);
    wait_drained(8'h20);
    layout[5] = cfg_word(0, 80, 16, 2);
    bring_up(2'd1, 8'h20);
    check_active_config("after the refusals");

    // BUSY: a second COMMIT, and a PORT_ENABLE, while the first is pending
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_COMMIT;
    reg_wdata_drive = 32'h1;
    @(negedge clk_reg);
    reg_addr_drive  = ADDR_COMMIT;
    @(negedge clk_reg);
    reg_addr_drive  = ADDR_PORT_ENABLE;
    reg_wdata_drive = 32'h0;
    @(negedge clk_reg);
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
    xfer_wait(status);
    if (!status[XFER_ACCEPTED] || !status[XFER_BUSY] || status[XFER_REFUSED])
      fail($sformatf("COMMIT while PENDING: XFER_STATUS %s, expected ACCEPTED and BUSY", xfer_text(status)));
    check_active_config("after BUSY");

    // Shadow writes after a COMMIT wait for the next commit
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_COMMIT;
    reg_wdata_drive = 32'h1;
    @(negedge clk_reg);
    reg_addr_drive  = ADDR_PORT_CFG + 8'd7;
    reg_wdata_drive = cfg_word(0, 112, 16, 0);
    @(negedge clk_reg);
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
    xfer_wait(status);
    if (!status[XFER_ACCEPTED])
      fail($sformatf("COMMIT followed by a shadow write: XFER_STATUS %s", xfer_text(status)));
    check_active_config("shadow write after COMMIT");

    // PORT_ENABLE of a port that is not present
    reg_write_word(ADDR_PORT_ENABLE, {24'b0, enable_force | 8'h08});
    xfer_wait(status);
    if (!status[XFER_REFUSED] || !status[XFER_ENABLE] || status[XFER_ACCEPTED])
      fail($sformatf("PORT_ENABLE of a port not present: XFER_STATUS %s", xfer_text(status)));
    check_active_config("after a refused PORT_ENABLE");

    // Status reads during a commit see the old or the new set
    for (int port = 0; port < 8; port++)
      layout[port] = cfg_force[port];
    layout[7] = cfg_word(0, 112, 16, 0);
    commit_config(layout, floor_force);
    wait_reg(STATUS_WAIT);
    for (int rows = 8; rows <= 16; rows += 4) begin
      old_value = cfg_force[7];
      new_value = cfg_word(0, 112, rows, 0);
      reg_write_word(ADDR_PORT_CFG + 8'd7, new_value);
      reg_write_word(ADDR_COMMIT, 32'h1);
      seen_new = 1'b0;
      repeat (60) begin
        reg_read(ADDR_ACTIVE_CFG + 8'd7, value);
        value = value & CFG_FIELDS;
        if (value != old_value && value != new_value)
          fail($sformatf("ACTIVE_CFG[7] reads %08h during a commit from %08h to %08h", value, old_value, new_value));
        if (seen_new && value == old_value)
          fail("ACTIVE_CFG[7] went back to the old set during a commit");
        if (value == new_value)
          seen_new = 1'b1;
      end
      if (!seen_new)
        fail("ACTIVE_CFG[7] never showed the committed set");
      xfer_wait(status);
      cfg_force[7] = new_value;
      update_lane_map();
    end

    // Back-to-back writes and reads in request order
    for (int port = 0; port < 8; port++) begin
      reg_write_read(ADDR_PORT_CFG + 8'(port), cfg_force[port], value);
      if ((value & CFG_FIELDS) != cfg_force[port])
        fail($sformatf("PORT_CFG[%0d] read after write gives %08h", port, value));
    end

    wait_core(300);
    quiet_and_check(8'hFF);
    check_active_config("end of the register test");
  endtask

  // ===========================================================================
  // fabric: the through bus
  // ===========================================================================

  task automatic test_fabric();
    layout_ports100(8'h03);
    bring_up(2'd1, 8'h03);
    fab_valid_pm = 500;
    wait_core(1500);
    fab_force = 1;
    wait_core(100);
    fab_force = 0;
    wait_core(100);
    fab_force = -1;
    fab_valid_pm = 900;
    wait_core(600);
    fab_valid_pm = 100;
    wait_core(600);
    quiet_and_check(8'h03);
    expect_min("through-bus words carried", int'(fab_words_out), 1000);
  endtask

  // ===========================================================================
  // longframe: frames longer than the region, and underrun
  // ===========================================================================

  task automatic test_longframe();
    int          waited;
    int unsigned held_seq;

    layout_clear();
    layout[0] = cfg_word(0, 0, 16, 0);
    layout[4] = cfg_word(0, 64, 16, 0);
    len_min[0] = 9000;
    len_max[0] = 9000;
    mac_frames_left[0] = 2;
    bring_up(2'd1, 8'h11);
    wait_mac_done(0);
    wait_sent(8'h01);

    // Threshold larger than the region
    switch_off(8'h01);
    layout[0] = cfg_word(0, 0, 16, 20);
    mac_frames_left[0] = 2;
    bring_up(2'd1, 8'h01);
    wait_mac_done(0);
    wait_sent(8'h01);
    expect_min("port 0 frames", frames_done[0], 4);

    // Cut-through at 4 rows, then the ingress stalls inside the frame
    switch_off(8'h01);
    layout[0] = cfg_word(0, 0, 16, 4);
    len_min[0] = 1518;
    len_max[0] = 1518;
    mac_frames_left[0] = 3;
    underrun_allowed[0] = 1'b1;
    bring_up(2'd1, 8'h01);
    waited = 0;
    while (!(mac_open[0] && mac_beat[0] == 6) && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    mac_hold[0] = 1'b1;
    wait_core(300);
    mac_hold[0] = 1'b0;
    wait_mac_done(0);
    wait_sent(8'h01);
    if (underruns_seen[0] != 1)
      fail($sformatf("port 0: %0d underruns seen with threshold 4, expected 1", underruns_seen[0]));
    wait_reg(STATUS_WAIT);
    read_expect(ADDR_UNDERRUN_COUNT, 32'h1, 32'hFFFF, "UNDERRUN_COUNT[0] after the first underrun");
    read_expect(ADDR_PORT_STATUS, 32'h0001_0000, 32'h0001_0000, "PORT_STATUS underrun flag of port 0");

    // Region full without threshold, then the ingress stalls
    switch_off(8'h01);
    layout[0] = cfg_word(0, 0, 16, 0);
    len_min[0] = 9000;
    len_max[0] = 9000;
    mac_frames_left[0] = 2;
    bring_up(2'd1, 8'h01);
    wait_reg(STATUS_WAIT);
    read_expect(ADDR_UNDERRUN_COUNT, 32'h0, 32'hFFFF, "UNDERRUN_COUNT[0] after the port restarted");
    waited = 0;
    while (!(mac_open[0] && mac_beat[0] == 30) && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    mac_hold[0] = 1'b1;
    wait_core(300);
    mac_hold[0] = 1'b0;
    wait_mac_done(0);
    wait_sent(8'h01);
    // The commit above restarted port 0, which cleared its underrun count
    if (underruns_seen[0] != 1)
      fail($sformatf("port 0: %0d underruns seen after the region-full stall, expected 1", underruns_seen[0]));
    quiet_and_check(8'h11);

    // Cut-through underrun on all eight ports, one frame each
    switch_off(8'h11);
    for (int port = 0; port < 8; port++) begin
      layout[port]           = cfg_word(0, 16 * port, 16, 3);
      len_min[port]          = 1518;
      len_max[port]          = 1518;
      mac_frames_left[port]  = 1;
    end
    underrun_allowed = 8'hFF;
    bring_up(2'd1, 8'hFF);
    waited = 0;
    while (mac_hold != 8'hFF && waited < 3000) begin
      wait_core(1);
      for (int port = 0; port < 8; port++)
        if (mac_open[port] && mac_beat[port] >= 5)
          mac_hold[port] = 1'b1;
      waited++;
    end
    wait_core(300);
    mac_hold = 8'h00;
    for (int port = 0; port < 8; port++)
      wait_mac_done(port);
    wait_sent(8'hFF);
    for (int port = 0; port < 8; port++)
      if (underruns_seen[port] != 1)
        fail($sformatf("port %0d: %0d underruns seen in the stalled cut-through frame, expected 1", port, underruns_seen[port]));
    quiet_and_check(8'hFF);

    // A region of over 64 rows on ports 1 to 7 in turn
    switch_off(8'hFF);
    for (int port = 1; port < 8; port++) begin
      layout_clear();
      layout[port]          = cfg_word(port % 4 == 2 ? 1 : 0, 56, 72, 0);
      len_min[port]         = 9000;
      len_max[port]         = 9000;
      mac_frames_left[port] = 1;
      bring_up(2'd1, 8'(1 << port));
      wait_mac_done(port);
      wait_sent(8'(1 << port));
      expect_min($sformatf("port %0d frames from a 72-row region", port), frames_done[port], 1);
      switch_off(8'(1 << port));
    end

    // Underrun at 200G with deletions pending. The lanes take a pair every
    // 24 cycles, and the MAC resumes at a sweep of delays around the
    // underrun, so that in some rounds the next frame is ready before the
    // window after the error column is placed.
    layout_clear();
    layout[2]          = cfg_word(1, 32, 32, 3);
    underrun_allowed   = 8'h04;
    ready_period[2]    = 24;
    ready_period[3]    = 24;
    mac_frames_left[2] = 0;
    bring_up(2'd1, 8'h04);
    for (int delay = 285; delay <= 335; delay += 2) begin
      held_seq           = mac_seq_next[2];
      len_min[2]         = 900;
      len_max[2]         = 900;
      mac_frames_left[2] = 1;
      waited = 0;
      while (!(mac_open[2] && mac_beat[2] == 3) && waited < 4000) begin
        wait_core(1);
        waited++;
      end
      mac_hold[2] = 1'b1;
      waited = 0;
      while (!(ps_seq[2] == held_seq && ps_state[2] == ST_FRAME) && waited < 8000) begin
        wait_core(1);
        waited++;
      end
      if (ps_seq[2] != held_seq)
        fail($sformatf("port 2: frame seq %0d did not start", held_seq));
      delete_burst[2] = 2;
      wait_core(delay);
      len_min[2]         = 64;
      len_max[2]         = 79;
      mac_frames_left[2] = 10;
      mac_hold[2]        = 1'b0;
      wait_mac_done(2);
    end
    wait_sent(8'h04);
    ready_period[2] = 0;
    ready_period[3] = 0;
    quiet_and_check(8'h04);
    expect_min("port 2 underruns with deletions pending", underruns_seen[2], 10);
  endtask

  // ===========================================================================
  // reenable: one 100G port stalled, disabled, drained and enabled again
  // ===========================================================================

  // Port 1's open frame can't finish while its lane is stalled, so every round
  // waits out the MAC stop limit of 20,000 cycles, nearly all of the run. The
  // sign-off run shortens that wait with +stop_wait=N, and the stalled,
  // disabled and drained sequence is the same.
  task automatic test_reenable();
    int stop_wait;
    stop_wait = 20000;
    void'($value$plusargs("stop_wait=%d", stop_wait));
    layout_ports100(8'hFF);

    // Port 1 lengths of one to three rows, with short, near-full and half rows
    for (int i = 0; i < 60; i++) begin
      int unsigned rows;
      rows = 1 + (i * 7) % 3;
      case (i % 3)
        0:       len_list[i] = 128 * rows + 1 + (i * 5) % 3;
        1:       len_list[i] = 128 * rows + 9 + (i * 5) % 3;
        default: len_list[i] = 128 * (rows - 1) + 64 + (i * 13) % 64;
      endcase
    end
    len_list_size  = 60;
    len_list_ports = 8'h02;
    bring_up(2'd1, 8'hFF);

    for (int round = 0; round < 12; round++) begin
      ready_pm[1] = 0;
      wait_core(300);

      stop_ports(8'h02, stop_wait);
      set_enables(enable_force & ~8'h02);
      ready_pm[1] = 1000;
      wait_sent(8'h02);
      wait_drained(8'h02);

      set_enables(enable_force | 8'h02);
      start_traffic(8'h02);
      wait_core(int'(rand_range(RNG_TEST, 50, 200)));
    end
    quiet_and_check(8'hFF);
  endtask

  // ===========================================================================
  // oddrows: 800G from regions with an odd number of rows
  // ===========================================================================

  task automatic test_oddrows();
    int dry_before;
    int long_before;
    layout_clear();
    len_min[0] = 1000;
    len_max[0] = 9600;
    for (int round = 0; round < 2; round++) begin
      dry_before = dry_total;
      layout[0]  = round == 0 ? cfg_word(3, 0, 83, 0) : cfg_word(3, 1, 127, 0);
      mac_frames_left[0] = 16;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      note($sformatf("BASE %0d, ROWS %0d: %0d dry stretches", layout[0][10:4], layout[0][19:12],
                     dry_total - dry_before));
    end

    // Frames A, B and C from a restarted port. A of 60 or 61 rows ends at
    // n = 1, so with D = 0 no idle column is owed, and its terminate is word 0
    // of a lane pair, because the first start column follows whole windows
    // of waiting idle columns. B has two to four rows more than A, so its
    // last beat is stored a few cycles after A's last row is read. The reads
    // of B then pass the region's last row, and so do the writes of C. BASE
    // alternates, so that every commit restarts the port.
    dry_before     = dry_total;
    len_list_ports = 8'h01;
    len_list_size  = 3;
    for (int first_rows = 60; first_rows <= 61; first_rows++) begin
      for (int extra_rows = 2; extra_rows <= 4; extra_rows++) begin
        len_list[0]        = 128 * first_rows - 55;
        len_list[1]        = 128 * (first_rows + extra_rows) - 28;
        len_list[2]        = len_list[1];
        len_list_index[0]  = 0;
        layout[0]          = cfg_word(3, (first_rows + extra_rows) % 2, 83, 0);
        mac_frames_left[0] = 3;
        bring_up(2'd1, 8'h01);
        wait_mac_done(0);
        wait_sent(8'h01);
        switch_off(8'h01);
      end
    end
    note($sformatf("frames after a terminate at word 0 of a lane pair: %0d dry stretches", dry_total - dry_before));
    expect_min("port 0 frames", frames_done[0], 50);

    // Cut-through frames longer than the region. Frames of up to 125 rows
    // wrap these regions several times, with their writes and their reads,
    // while the 8-lane port needs a read in every cycle.
    len_list_size = 0;
    len_min[0]    = 1000;
    len_max[0]    = 16000;
    for (int round = 0; round < 6; round++) begin
      case (round)
        0:       layout[0] = cfg_word(3, 0, 45, 17);
        1:       layout[0] = cfg_word(3, 0, 33, 10);
        2:       layout[0] = cfg_word(3, 0, 37, 12);
        3:       layout[0] = cfg_word(3, 0, 39, 24);
        4:       layout[0] = cfg_word(3, 0, 43, 11);
        default: layout[0] = cfg_word(3, 0, 47, 35);
      endcase
      dry_before         = dry_total;
      long_before        = long_frames[0];
      mac_frames_left[0] = 30;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      note($sformatf("BASE %0d, ROWS %0d, THRESHOLD %0d: %0d dry stretches, %0d frames longer than the region",
                     layout[0][10:4], layout[0][19:12], layout[0][27:20], dry_total - dry_before,
                     long_frames[0] - long_before));
      expect_min($sformatf("port 0 frames longer than a region of %0d rows", layout[0][19:12]),
                 long_frames[0] - long_before, 10);
    end
  endtask

  // ===========================================================================
  // readygap: 800G from odd regions with each beat offered at once
  // ===========================================================================

  // The MAC offers a beat in every cycle in which in_ready[0] is high and
  // every lane is ready, so every frame that the region can send whole must
  // leave whole.
  task automatic test_readygap();
    int          rows [5];
    int          thresholds [5];
    int          small_rows [3];
    int          frames_before;
    int          dry_before;
    int          ended;
    int unsigned longest;
    rows       = '{123, 39, 77, 101, 125};
    thresholds = '{2, 1, 2, 1, 2};
    layout_clear();
    len_list_ports = 8'h01;
    len_list_size  = 64;

    // Odd regions at threshold 1 or 2
    // Every frame fits its region, and every second one is 1518 bytes or
    // shorter.
    for (int round = 0; round < 5; round++) begin
      longest = 128 * rows[round] < 9600 ? 128 * rows[round] : 9600;
      for (int i = 0; i < 64; i++)
        len_list[i] = i % 2 == 0 ? rand_range(RNG_TEST, 64, 1518) : rand_range(RNG_TEST, 1519, longest);
      len_list_index[0]  = 0;
      layout[0]          = cfg_word(3, 0, rows[round], thresholds[round]);
      frames_before      = frames_done[0];
      mac_frames_left[0] = 150;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      expect_min($sformatf("port 0 frames sent whole from %0d rows at threshold %0d", rows[round], thresholds[round]),
                 frames_done[0] - frames_before, 150);
    end

    // Small regions without threshold
    // Frames of 1518 bytes take 12 rows. Regions of 6 rows, and of 7 rows,
    // which hold 6, send them whole. A region of 5 rows holds 4, and there
    // every frame ends in an underrun, still with no dry lane.
    small_rows    = '{6, 7, 5};
    len_list_size = 0;
    len_min[0]    = 1518;
    len_max[0]    = 1518;
    for (int round = 0; round < 3; round++) begin
      layout[0]           = cfg_word(3, 0, small_rows[round], 0);
      underrun_allowed[0] = small_rows[round] < 6;
      dry_before          = dry_total;
      frames_before       = frames_done[0];
      mac_frames_left[0]  = 20;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      ended = frames_done[0] - frames_before + underruns_seen[0];
      note($sformatf("ROWS %0d, THRESHOLD 0: %0d frames whole, %0d underruns, %0d dry stretches",
                     small_rows[round], frames_done[0] - frames_before, underruns_seen[0], dry_total - dry_before));
      if (dry_total != dry_before)
        fail($sformatf("port 0: %0d dry stretches from %0d rows at threshold 0", dry_total - dry_before, small_rows[round]));
      if (small_rows[round] >= 6)
        expect_min($sformatf("port 0 frames of 1518 bytes sent whole from %0d rows", small_rows[round]),
                   frames_done[0] - frames_before, 20);
      else if (underruns_seen[0] != 20 || ended != 20)
        fail($sformatf("port 0: %0d of 20 frames of 1518 bytes from %0d rows ended in underruns, %0d sent whole",
                       underruns_seen[0], small_rows[round], frames_done[0] - frames_before));
    end
    underrun_allowed[0] = 1'b0;
  endtask

  // ===========================================================================
  // oddlong: 800G frames longer than odd regions with a short lead
  // ===========================================================================

  // A region of 7 rows holds 6, the least that sends such frames whole at
  // eight lanes. From 5 rows they may end in underruns, but a lane must
  // never run dry inside a frame.
  task automatic test_oddlong();
    int rows [8];
    int thresholds [8];
    int dry_before;
    int frames_before;
    int long_before;
    rows       = '{9, 17, 33, 33, 7, 7, 5, 5};
    thresholds = '{2, 10, 2, 5, 1, 2, 1, 2};
    layout_clear();
    len_min[0] = 1000;
    len_max[0] = 16000;

    // Twelve frames from each region
    // The underrun count is taken whole, because every round changes the
    // port's configuration and the restart clears it.
    for (int round = 0; round < 8; round++) begin
      layout[0]           = cfg_word(3, 0, rows[round], thresholds[round]);
      underrun_allowed[0] = rows[round] < 6;
      dry_before          = dry_total;
      frames_before       = frames_done[0];
      long_before         = long_frames[0];
      mac_frames_left[0]  = 12;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      note($sformatf("ROWS %0d, THRESHOLD %0d: %0d dry stretches, %0d underruns, %0d frames longer than the region",
                     rows[round], thresholds[round], dry_total - dry_before, underruns_seen[0],
                     long_frames[0] - long_before));
      if (dry_total != dry_before)
        fail($sformatf("port 0: %0d dry stretches from %0d rows at threshold %0d", dry_total - dry_before,
                       rows[round], thresholds[round]));
      expect_min($sformatf("port 0 frames ended from %0d rows at threshold %0d", rows[round], thresholds[round]),
                 frames_done[0] - frames_before + underruns_seen[0], 12);
      if (rows[round] == 7)
        expect_min($sformatf("port 0 frames sent whole from 7 rows at threshold %0d", thresholds[round]),
                   frames_done[0] - frames_before, 12);
    end
    underrun_allowed[0] = 1'b0;
  endtask

  // ===========================================================================
  // oddshort: 800G frames of one or two rows from five rows at threshold 1
  // ===========================================================================

  // The MAC offers a beat in every cycle in which in_ready[0] is high, with
  // every lane ready. The region holds 4 rows and the threshold starts
  // frames early, so some of them end in underruns. Each one is judged by the
  // underrun rules rather than refused outright.
  task automatic test_oddshort();
    int dry_before;
    layout_clear();
    len_min[0] = 64;
    len_max[0] = 200;

    // One burst of 300 frames
    // The MAC stops after the last frame, so no beat follows its last beat.
    layout[0]          = cfg_word(3, 0, 5, 1);
    dry_before         = dry_total;
    mac_frames_left[0] = 300;
    bring_up(2'd1, 8'h01);
    wait_mac_done(0);
    wait_sent(8'h01);
    switch_off(8'h01);
    note($sformatf("ROWS 5, THRESHOLD 1: %0d dry stretches, %0d underruns", dry_total - dry_before, underruns_seen[0]));
    expect_min("port 0 frames ended from 5 rows at threshold 1", frames_done[0] + underruns_seen[0], 300);
  endtask

  // ===========================================================================
  // fitrows: frames that fit small regions, without threshold
  // ===========================================================================

  // At eight lanes regions of ROWS 3, 4 and 5 hold 2, 4 and 4 rows, and at
  // two lanes a region of ROWS 2 holds 2. Every frame fits, so none may start
  // before it is stored and none may end in an underrun, also when the open
  // frame fills the rows left beside a complete one. The 2-lane round sends
  // the most frames, because its case comes about once in a thousand.
  task automatic test_fitrows();
    int lanes_log2 [4];
    int rows [4];
    int frames [4];
    int frames_before;
    int dry_before;
    lanes_log2 = '{3, 3, 3, 1};
    rows       = '{3, 5, 4, 2};
    frames     = '{300, 1000, 1000, 3000};
    layout_clear();
    len_min[0] = 64;
    len_max[0] = 250;

    for (int round = 0; round < 4; round++) begin
      layout[0]          = cfg_word(lanes_log2[round], 0, rows[round], 0);
      dry_before         = dry_total;
      frames_before      = frames_done[0];
      mac_frames_left[0] = frames[round];
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      switch_off(8'h01);
      note($sformatf("%0d lanes, ROWS %0d: %0d frames whole, %0d underruns, %0d dry stretches", 1 << lanes_log2[round],
                     rows[round], frames_done[0] - frames_before, underruns_seen[0], dry_total - dry_before));
      expect_min($sformatf("port 0 frames sent whole from %0d rows at %0d lanes", rows[round], 1 << lanes_log2[round]),
                 frames_done[0] - frames_before, frames[round]);
    end
  endtask

  // ===========================================================================
  // storedgap: exact gaps of 100G ports with frames stored early
  // ===========================================================================

  // Requests at random on the ports' first lanes while no more than cap of
  // them can be pending
  task automatic capped_requests(input int cycles, input int per_mille, input int cap, input logic [7:0] ports);
    repeat (cycles) begin
      @(negedge clk_core);
      for (int port = 0; port < 8; port++)
        if (ports[port] && request_ok[port] && req_total[port] - served_low[port] < cap &&
            chance(RNG_TEST, per_mille))
          delete_asked[port] = 1'b1;
    end
  endtask

  task automatic layout_small_regions();
    int rows [8];
    int base;
    rows = '{6, 16, 9, 12, 7, 14, 11, 8};
    base = 0;
    layout_clear();
    for (int port = 0; port < 8; port++) begin
      layout[port] = cfg_word(0, base, rows[port], 0);
      base += rows[port];
    end
  endtask

  task automatic test_storedgap();
    layout_small_regions();
    for (int port = 0; port < 8; port++) begin
      len_min[port] = 64;
      len_max[port] = 250;
    end
    bring_up(2'd0, 8'hFF);
    capped_requests(3000, 30, 5, 8'hFF);
    quiet_and_check(8'hFF);
    for (int port = 0; port < 8; port++)
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 100);
  endtask

  // ===========================================================================
  // storedlate: storedgap from other streams
  // ===========================================================================

  // Streams of seed + 187, a load in which port 3 placed an idle column
  // above the floor while a request was 8 counted cycles old, on the RTL of
  // commit 1899cb5
  task automatic test_storedlate();
    seed_streams(187);
    test_storedgap();
  endtask

  // ===========================================================================
  // ratedgap: storedgap with each lane at its rated 100G
  // ===========================================================================

  task automatic test_ratedgap();
    layout_small_regions();
    for (int port = 0; port < 8; port++) begin
      len_min[port]  = 64;
      len_max[port]  = 250;
      ready_pm[port] = 694;
    end
    bring_up(2'd0, 8'hFF);
    capped_requests(40000, 30, 5, 8'hFF);
    quiet_and_check(8'hFF);
    for (int port = 0; port < 8; port++)
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 2000);
  endtask

  // ===========================================================================
  // pairstart: a 400G port beside two 200G ports at full offer
  // ===========================================================================

  task automatic test_pairstart();
    // Streams of seed + 22, so that the sign-off run is a load whose lanes
    // ran dry on commit 4f43919
    seed_streams(22);
    layout_clear();
    layout[0] = cfg_word(1, 0, 33, 5);
    layout[2] = cfg_word(1, 33, 33, 5);
    layout[4] = cfg_word(2, 66, 33, 5);
    for (int port = 0; port < 8; port++) begin
      len_min[port] = 64;
      len_max[port] = 250;
    end
    bring_up(2'd2, 8'h15);
    wait_core(4000);
    quiet_and_check(8'h15);

    for (int port = 0; port <= 4; port += 2)
      expect_min($sformatf("port %0d frames sent", port), frames_done[port], 225 * port_lanes[port]);
  endtask

  // ===========================================================================
  // storedwide: exact gaps of two 400G ports whose reads are the narrow point
  // ===========================================================================

  task automatic test_storedwide();
    // Streams of seed + 6, so that the sign-off run is a load that placed an
    // idle column not owed on commit 4f43919
    seed_streams(6);
    layout_clear();
    layout[0] = cfg_word(2, 0, 37, 0);
    layout[4] = cfg_word(2, 37, 91, 0);
    for (int port = 0; port < 8; port++) begin
      len_min[port] = 64;
      len_max[port] = 300;
    end
    bring_up(2'd0, 8'h11);

    // Requests stay below 15 pending, because the bench gives up its exact
    // gap and latency checks once the port's count may have saturated.
    capped_requests(4000, 16, 14, 8'h11);
    quiet_and_check(8'h11);

    // Checks made
    for (int port = 0; port <= 4; port += 4) begin
      expect_min($sformatf("port %0d gaps checked exactly", port), exact_gaps[port], 300);
      expect_min($sformatf("port %0d idle columns checked for deletion latency", port), latency_checks[port], 250);
    end
  endtask

  // ===========================================================================
  // frameends: underrun ends and short frames with every lane ready
  // ===========================================================================

  task automatic test_frameends();
    int          dry_before;
    int          frame_count;
    int unsigned short_lengths [8];

    // A quarter of the frames are 1 to 7 bytes, and port 0 stores a 3-byte
    // and a 7-byte frame behind each long one, with deletions pending
    short_lengths = '{1, 2, 4, 5, 6, 3, 7, 1};
    for (int i = 0; i < 32; i++)
      len_list[i] = 64 + (i * 389) % 1455;
    for (int i = 0; i < 4; i++) begin
      len_list[8 * i]     = 1200 + 61 * i;
      len_list[8 * i + 1] = 3;
      len_list[8 * i + 2] = 7;
      len_list[8 * i + 5] = short_lengths[2 * i];
      len_list[8 * i + 6] = short_lengths[2 * i + 1];
    end
    len_list_size  = 32;
    len_list_ports = 8'hFF;
    layout_ports100(8'hFF);
    dry_before = dry_total;
    bring_up(2'd0, 8'hFF);
    repeat (24) begin
      wait_frame_start(0, 2000);
      if (ps_len[0] >= 1200)
        delete_burst[0] = 3;
    end
    quiet_and_check(8'hFF);
    note($sformatf("eight 100G ports: %0d dry stretches with short frames", dry_total - dry_before));
    switch_off(8'hFF);
    len_list_size = 0;

    // Every frame of 2 to 13 beats underruns in a region of one row
    for (int beats = 2; beats <= 13; beats++)
      len_list[beats - 2] = 128 * beats;
    len_list_size  = 12;
    len_list_ports = 8'h01;
    underrun_allowed[0] = 1'b1;
    layout_clear();
    for (int lanes_log2 = 0; lanes_log2 < 4; lanes_log2++) begin
      dry_before  = dry_total;
      frame_count = 12;
      layout[0]   = cfg_word(lanes_log2, 127, 1, 0);
      mac_frames_left[0] = frame_count;
      bring_up(2'd1, 8'h01);
      wait_mac_done(0);
      wait_sent(8'h01);
      if (underruns_seen[0] != frame_count)
        fail($sformatf("port 0 with %0d lanes: %0d underruns in %0d frames of 2 to 13 beats from one row",
                       1 << lanes_log2, underruns_seen[0], frame_count));
      note($sformatf("port 0 with %0d lanes: %0d dry stretches in underrun frames", 1 << lanes_log2,
                     dry_total - dry_before));
      quiet_and_check(8'h01);
      switch_off(8'h01);
    end
    underrun_allowed[0] = 1'b0;
    len_list_size = 0;
  endtask

  // ===========================================================================
  // shortlate: frameends from other streams
  // ===========================================================================

  // Streams of seed + 10, a load in which port 0 placed an idle column
  // above the floor while a request was 8 counted cycles old, after a
  // 1322-byte frame and its 3-byte and 7-byte followers, on the RTL of
  // commit 1899cb5
  task automatic test_shortlate();
    seed_streams(10);
    test_frameends();
  endtask

  // ===========================================================================
  // resetload: a reset of the other domain within a load cycle
  // ===========================================================================

  // The clk_core cycle in which a COMMIT arrives starts at the fourth rising
  // edge of clk_core after the clk_reg edge that raises its reg_ack, and the
  // clk_reg cycle in which its acknowledge returns starts at the second clk_reg
  // edge after it. The trials sweep the reset's fall over the low halves of
  // the cycles around these, so that at least one lands in the load cycle.
  localparam int CORE_ARRIVAL_FIRST = 2;
  localparam int CORE_ARRIVAL_LAST  = 5;
  localparam int REG_ARRIVAL_FIRST  = 1;
  localparam int REG_ARRIVAL_LAST   = 3;

  // Writes PORT_CFG of ports 0 and 1, the only ones the sets differ in, and
  // then COMMIT, and returns at the clk_reg edge that raises its reg_ack
  task automatic commit_timed(input logic [31:0] cfg [8]);
    reg_write_word(ADDR_PORT_CFG + 8'd0, cfg[0]);
    reg_write_word(ADDR_PORT_CFG + 8'd1, cfg[1]);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = ADDR_COMMIT;
    reg_wdata_drive = 32'h1;
    @(posedge clk_reg);
    fork
      begin
        #0.01;
        if (!reg_ack)
          fail("no reg_ack for the COMMIT write");
        @(negedge clk_reg);
        reg_req_drive   = 1'b0;
        reg_write_drive = 1'b0;
        reg_lock        = 1'b0;
      end
    join_none
  endtask

  // Moves a reset input low at once, between the drivers' updates
  task automatic drop_reg_reset();
    rst_reg_n_drive = 1'b0;
    rst_reg_n       = 1'b0;
  endtask

  task automatic drop_core_reset();
    request_ok       = '0;
    rst_core_n_drive = 1'b0;
    rst_core_n       = 1'b0;
  endtask

  // The set in force must be one of the two whole sets
  task automatic expect_whole_set(input logic [31:0] old_set [8], input logic [31:0] new_set [8],
                                  input string what);
    logic [31:0] seen [8];
    bit          is_old;
    bit          is_new;
    wait_reg(STATUS_WAIT);
    is_old = 1'b1;
    is_new = 1'b1;
    for (int port = 0; port < 8; port++) begin
      reg_read(ADDR_ACTIVE_CFG + 8'(port), seen[port]);
      seen[port] = seen[port] & CFG_FIELDS;
      if (seen[port] != old_set[port])
        is_old = 1'b0;
      if (seen[port] != new_set[port])
        is_new = 1'b0;
    end
    if (!is_old && !is_new) begin
      fail($sformatf("%s: ACTIVE_CFG[0] %08h and [1] %08h, a mixture of %08h %08h and %08h %08h",
                     what, seen[0], seen[1], old_set[0], old_set[1], new_set[0], new_set[1]));
      return;
    end
    if (is_new && is_old)
      note($sformatf("%s: the set in force is kept", what));
    else if (is_new)
      note($sformatf("%s: the new set is in force", what));
    else
      note($sformatf("%s: the old set is in force", what));
    if (is_new)
      adopt_config(new_set);
    else
      adopt_config(old_set);
    read_expect(ADDR_ACTIVE_GAP_FLOOR, {30'b0, floor_force}, 32'h3, $sformatf("%s: ACTIVE_GAP_FLOOR", what));
  endtask

  // Runs traffic on each present port of the set in force, then commits the
  // set for the next trial
  task automatic traffic_then(input logic [31:0] next_set [8]);
    logic [7:0] present;
    for (int port = 0; port < 8; port++)
      present[port] = cfg_force[port][2];
    set_enables(present);
    start_traffic(present);
    wait_core(150);
    switch_off(present);
    if (cfg_force != next_set)
      commit_config(next_set, floor_force);
  endtask

  task automatic release_core_reset(input string what);
    logic [31:0] status;
    wait_core(8);
    @(negedge clk_core);
    rst_core_n_drive = 1'b1;
    wait_restored(what);
    xfer_wait(status);
  endtask

  task automatic test_resetload();
    logic [31:0] wide [8];
    logic [31:0] split [8];
    logic [31:0] kept [8];
    real         fall;
    string       what;
    string       half_name [2];

    half_name = '{"early in the low", "late in the low"};
    for (int port = 0; port < 8; port++) begin
      wide[port]  = '0;
      split[port] = '0;
    end
    wide[0]  = cfg_word(3, 0, 64, 0);
    split[0] = cfg_word(0, 0, 16, 0);
    split[1] = cfg_word(0, 16, 16, 0);
    layout = wide;
    bring_up(2'd1, 8'h01);
    wait_core(150);
    switch_off(8'h01);

    // rst_reg_n in the low half of a clk_core cycle near the arrival of a
    // COMMIT that takes port 0 from 8 lanes to 1 and adds port 1
    for (int edge_count = CORE_ARRIVAL_FIRST; edge_count <= CORE_ARRIVAL_LAST; edge_count++) begin
      for (int late = 0; late < 2; late++) begin
        what = $sformatf("rst_reg_n %0d clk_core edges after the COMMIT, %s half", edge_count,
                         half_name[late]);
        fall = core_half * (late ? 1.75 : 1.25);
        commit_timed(split);
        repeat (edge_count) @(posedge clk_core);
        #(fall);
        drop_reg_reset();
        wait_reg(4);
        @(negedge clk_reg);
        rst_reg_n_drive = 1'b1;
        wait_reg(4);
        expect_whole_set(wide, split, what);
        traffic_then(wide);
      end
    end

    // rst_core_n in the low half of a clk_reg cycle near the return of the
    // COMMIT's acknowledge
    for (int edge_count = REG_ARRIVAL_FIRST; edge_count <= REG_ARRIVAL_LAST; edge_count++) begin
      for (int late = 0; late < 2; late++) begin
        what = $sformatf("rst_core_n %0d clk_reg edges after the COMMIT, %s half", edge_count,
                         half_name[late]);
        fall = late ? 4.4 : 3.1;
        kept = cfg_force;
        commit_timed(split);
        repeat (edge_count) @(posedge clk_reg);
        #(fall);
        drop_core_reset();
        release_core_reset(what);
        expect_whole_set(kept, split, what);
        traffic_then(wide);
      end
    end
  endtask
