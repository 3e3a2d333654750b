// =============================================================================
// apapane_txp_tb_drive.svh    Stimulus drivers and register access tasks
// =============================================================================

  // ===========================================================================
  // MAC queue model
  // ===========================================================================

  function automatic int unsigned next_length(int port);
    int unsigned length;
    if (len_list_size > 0 && len_list_ports[port]) begin
      length = len_list[len_list_index[port] % len_list_size];
      len_list_index[port]++;
      return length;
    end
    return rand_range(RNG_MAC, len_min[port], len_max[port]);
  endfunction

  function automatic bit mac_can_offer(int port);
    if (!mac_on[port] || mac_hold[port])
      return 1'b0;
    if (mac_open[port] || mac_len[port] != 0)
      return 1'b1;
    return !mac_stop[port] && mac_frames_left[port] != 0;
  endfunction

  function automatic void build_beat(int port);
    int unsigned beats;
    int unsigned bytes_left;
    int unsigned index;
    int          valid_bytes;
    logic [63:0] value;
    logic [63:0] junk;
    beats      = (mac_len[port] + 127) / 128;
    bytes_left = mac_len[port] - 128 * mac_beat[port];
    for (int w = 0; w < 16; w++) begin
      index       = 16 * mac_beat[port] + w;
      valid_bytes = int'(mac_len[port]) - 8 * int'(index);
      value       = frame_word(port, mac_seq[port], index);
      if (valid_bytes < 8) begin
        junk = rand64(RNG_DATA);
        for (int b = 0; b < 8; b++)
          if (b >= valid_bytes)
            value[8*b +: 8] = junk[8*b +: 8];
      end
      in_data_drive[64*w +: 64] = value;
    end
    in_last_drive = mac_beat[port] == beats - 1;
    in_keep_drive = in_last_drive ? ({128{1'b1}} >> (128 - bytes_left)) : {128{1'b1}};
  endfunction

  function automatic void mac_offer();
    int start;
    int chosen;
    int port;
    in_valid_drive      = 1'b0;
    in_last_drive       = 1'b0;
    offer_garbage = 1'b0;
    chosen        = -1;
    start         = int'(rand64(RNG_MAC) % 8);
    for (int k = 0; k < 8; k++) begin
      port = (start + k) % 8;
      if (in_ready[port] && mac_can_offer(port)) begin
        chosen = port;
        break;
      end
    end

    if (chosen >= 0) begin
      if (mac_drop_pm != 0 && mac_open[chosen] && !mac_dropped && chance(RNG_MAC, mac_drop_pm)) begin
        mac_dropped = 1'b1;
        return;
      end
      mac_dropped = 1'b0;
      if (mac_len[chosen] == 0) begin
        mac_seq[chosen] = mac_seq_next[chosen];
        mac_seq_next[chosen]++;
        mac_len[chosen]  = next_length(chosen);
        mac_beat[chosen] = 0;
        if (mac_frames_left[chosen] > 0)
          mac_frames_left[chosen]--;
      end
      build_beat(chosen);
      in_valid_drive = 1'b1;
      in_port_drive  = 3'(chosen);
      return;
    end

    // A beat for a port that is not ready must have no effect
    if (mac_garbage_pm != 0 && in_ready != 8'hFF && chance(RNG_MAC, mac_garbage_pm)) begin
      do
        port = int'(rand64(RNG_MAC) % 8);
      while (in_ready[port]);
      for (int w = 0; w < 16; w++)
        in_data_drive[64*w +: 64] = rand64(RNG_DATA);
      in_keep_drive       = {128{1'b1}} >> (rand64(RNG_DATA) % 128);
      in_last_drive       = rand64(RNG_DATA) % 2 == 0;
      in_port_drive       = 3'(port);
      in_valid_drive      = 1'b1;
      offer_garbage = 1'b1;
    end
  endfunction

  // ===========================================================================
  // clk_core and clk_fab drivers
  // ===========================================================================

  function automatic bit first_lane_of_live(int lane);
    return lane_port[lane] == lane && port_live[lane];
  endfunction

  function automatic void drive_core();
    for (int lane = 0; lane < 8; lane++) begin
      if (ready_period[lane] != 0)
        pcs_ready_drive[lane] = cycle % ready_period[lane] == 0;
      else if (ready_pm[lane] >= 1000)
        pcs_ready_drive[lane] = 1'b1;
      else if (ready_pm[lane] == 0)
        pcs_ready_drive[lane] = 1'b0;
      else
        pcs_ready_drive[lane] = chance(RNG_PCS, ready_pm[lane]);
    end
    // Random requests need the permission still in force, because a test can
    // withdraw it after asking in the same cycle, and the monitor counts only
    // requests driven with it.
    request_ok_drive = request_ok;
    for (int lane = 0; lane < 8; lane++) begin
      pcs_delete_drive[lane] = 1'b0;
      if (delete_burst[lane] > 0) begin
        pcs_delete_drive[lane] = 1'b1;
        delete_burst[lane]--;
      end
      if (delete_asked[lane] && request_ok[lane])
        pcs_delete_drive[lane] = 1'b1;
      delete_asked[lane] = 1'b0;
      if (delete_period[lane] != 0 && cycle % delete_period[lane] == delete_phase[lane] && request_ok[lane])
        pcs_delete_drive[lane] = 1'b1;
      if (delete_noise && !first_lane_of_live(lane) && chance(RNG_PCS, 50))
        pcs_delete_drive[lane] = 1'b1;
    end
    mac_offer();
  endfunction

  function automatic void drive_fab();
    for (int w = 0; w < 9; w++)
      fab_in_data_drive[64*w +: 64] = rand64(RNG_FAB);
    if (fab_force >= 0)
      fab_in_valid_drive = fab_force[0];
    else
      fab_in_valid_drive = chance(RNG_FAB, fab_valid_pm);
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = write;
    reg_addr_drive  = address;
    reg_wdata_drive = data;
    @(negedge clk_reg);
    if (!reg_ack)
      fail($sformatf("no reg_ack for a %s of address %02h", write ? "write" : "read", address));
    rdata     = reg_rdata;
    reg_req_drive   = 1'b0;
    reg_write_drive = 1'b0;
    reg_lock  = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // A write followed in the next cycle by a read of the same address
  task automatic reg_write_read(input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    @(negedge clk_reg);
    reg_req_drive   = 1'b1;
    reg_write_drive = 1'b1;
    reg_addr_drive  = address;
    reg_wdata_drive = data;
    @(negedge clk_reg);
    if (!reg_ack)
      fail($sformatf("no reg_ack for a write of address %02h", address));
    reg_write_drive = 1'b0;
    @(negedge clk_reg);
    if (!reg_ack)
      fail($sformatf("no reg_ack for a read of address %02h after a write", address));
    rdata     = reg_rdata;
    reg_req_drive   = 1'b0;
    reg_lock  = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // Polls XFER_STATUS until PENDING clears
  task automatic xfer_wait(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_XFER_STATUS, status);
      polls++;
    end while (status[XFER_PENDING] && polls < 200);
    if (status[XFER_PENDING])
      fail("XFER_STATUS.PENDING still set after 200 reads");
  endtask

  function automatic string xfer_text(logic [31:0] status);
    return $sformatf("%03h (pend %0b acc %0b ref %0b busy %0b chg %0b lane %0b reg %0b en %0b floor %0b reset %0b)",
                     status[9:0], status[0], status[1], status[2], status[3], status[4],
                     status[5], status[6], status[7], status[8], status[9]);
  endfunction

  // ===========================================================================
  // Configuration steps
  // ===========================================================================

  // Takes a set as the one in force. Changed ports restart.
  function automatic void adopt_config(input logic [31:0] cfg [8]);
    logic [7:0] changed;
    for (int port = 0; port < 8; port++) begin
      changed[port]   = cfg[port] != cfg_force[port];
      cfg_force[port] = cfg[port];
    end
    update_lane_map();
    for (int port = 0; port < 8; port++) begin
      if (changed[port]) begin
        flush_lanes_of(port);
        parser_restart(port);
        port_epoch[port]++;
        // A restart clears the port's counters and sticky flags
        deletion_restart(port);
        underruns_seen[port] = 0;
      end
    end
  endfunction

  // Writes the shadow set, commits it and expects it accepted. Changed ports
  // must be disabled and drained, so their streams restart here.
  task automatic commit_config(input logic [31:0] cfg [8], input logic [1:0] floor);
    logic [31:0] status;
    logic [1:0]  old_floor;
    logic [7:0]  changed;
    for (int port = 0; port < 8; port++)
      reg_write_word(ADDR_PORT_CFG + 8'(port), cfg[port]);
    reg_write_word(ADDR_GAP_FLOOR, {30'b0, floor});
    old_floor = floor_force;
    if (floor != old_floor) begin
      floor_low  = floor < old_floor ? floor : old_floor;
      floor_high = floor > old_floor ? floor : old_floor;
      floor_epoch++;
    end
    changed = '0;
    for (int port = 0; port < 8; port++) begin
      if (cfg[port] != cfg_force[port]) begin
        changed[port] = 1'b1;
        if (port_live[port])
          fail($sformatf("bench error: port %0d changed while live", port));
        for (int lane = 0; lane < 8; lane++)
          if ((lane_port[lane] == port) && lane_head[lane] != lane_tail[lane])
            fail($sformatf("port %0d: lane %0d holds pairs that were never merged", port, lane));
      end
    end
    adopt_config(cfg);
    reg_write_word(ADDR_COMMIT, 32'h1);
    xfer_wait(status);
    // An accepted set shows no bit of an earlier transfer
    if (!status[XFER_ACCEPTED] || status[9:2] != 0)
      fail($sformatf("commit not accepted cleanly: XFER_STATUS %s", xfer_text(status)));
    floor_force = floor;
    if (floor != old_floor) begin
      fork
        begin
          wait_core(64);
          floor_low  = floor_force;
          floor_high = floor_force;
          floor_epoch++;
        end
      join_none
    end
  endtask

  task automatic set_enables(input logic [7:0] enables);
    logic [31:0] status;
    logic [7:0]  rising;
    logic [7:0]  falling;
    rising  = enables & ~enable_force;
    falling = enable_force & ~enables;
    for (int port = 0; port < 8; port++) begin
      if (rising[port]) begin
        port_live[port]      = 1'b1;
        ready_allowed[port]  = 1'b1;
        ready_must_low[port] = 1'b0;
        ready_may_drop[port] = 1'b0;
        port_epoch[port]++;
      end
      if (falling[port]) begin
        request_ok[port]     = 1'b0;
        ready_may_drop[port] = 1'b1;
        port_epoch[port]++;
      end
    end
    reg_write_word(ADDR_PORT_ENABLE, {24'b0, enables});
    xfer_wait(status);
    if (!status[XFER_ACCEPTED] || status[9:2] != 0)
      fail($sformatf("PORT_ENABLE %02h not accepted cleanly: XFER_STATUS %s", enables, xfer_text(status)));
    enable_force = enables;
    wait_core(4);
    request_ok = request_ok | rising;
  endtask

  // The MAC finishes open frames and starts no new ones. A frame that can't
  // finish, such as one into a stalled port's full region, is left open after
  // wait_limit cycles.
  task automatic stop_ports(input logic [7:0] ports, input int wait_limit = 20000);
    int waited;
    mac_stop = mac_stop | ports;
    waited   = 0;
    while ((mac_open & ports & ~mac_hold) != 0 && waited < wait_limit) begin
      wait_core(1);
      waited++;
    end
    request_ok = request_ok & ~ports;
  endtask

  // Waits until every frame of the ports has left on its lanes
  task automatic wait_sent(input logic [7:0] ports);
    int  waited;
    bit  busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int port = 0; port < 8; port++)
        if (ports[port] && (exp_count(port) != 0 || ps_state[port] == ST_FRAME || ps_state[port] == ST_ERROR))
          busy = 1'b1;
      if (busy)
        wait_core(8);
      waited++;
    end while (busy && waited < 4000);
    if (busy)
      for (int port = 0; port < 8; port++)
        if (ports[port] && exp_count(port) != 0)
          fail($sformatf("port %0d: %0d frames never left (next seq %0d)", port, exp_count(port),
                         exp_seq[port][exp_head[port] % EXP_DEPTH]));
  endtask

  task automatic wait_drained(input logic [7:0] ports);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_PORT_STATUS, status);
      polls++;
    end while ((status[7:0] & ports) != ports && polls < 400);
    if ((status[7:0] & ports) != ports) begin
      fail($sformatf("ports %02h not drained, PORT_STATUS %08h", ports, status));
      return;
    end
    wait_core(2);
    for (int port = 0; port < 8; port++) begin
      if (!ports[port])
        continue;
      merge_port(port);
      if (exp_count(port) != 0)
        fail($sformatf("port %0d drained with %0d frames not sent", port, exp_count(port)));
      if (ps_state[port] == ST_FRAME || ps_state[port] == ST_ERROR)
        fail($sformatf("port %0d drained inside frame seq %0d", port, ps_seq[port]));
      for (int lane = 0; lane < 8; lane++)
        if (lane_port[lane] == port && lane_head[lane] != lane_tail[lane])
          fail($sformatf("port %0d drained with %0d pairs on lane %0d out of turn", port,
                         lane_tail[lane] - lane_head[lane], lane));
      port_live[port]      = 1'b0;
      ready_allowed[port]  = 1'b0;
      ready_must_low[port] = 1'b1;
    end
  endtask

  task automatic disable_ports(input logic [7:0] ports);
    stop_ports(ports);
    set_enables(enable_force & ~ports);
  endtask

  task automatic start_traffic(input logic [7:0] ports);
    mac_stop = mac_stop & ~ports;
    mac_hold = mac_hold & ~ports;
    mac_on   = mac_on | ports;
  endtask

  // Status copies lag by up to about 30 clk_reg cycles
  task automatic check_active_config(input string what);
    wait_reg(STATUS_WAIT);
    for (int port = 0; port < 8; port++)
      read_expect(ADDR_ACTIVE_CFG + 8'(port), cfg_force[port], CFG_FIELDS, $sformatf("%s: ACTIVE_CFG[%0d]", what, port));
    read_expect(ADDR_ACTIVE_GAP_FLOOR, {30'b0, floor_force}, 32'h3, $sformatf("%s: ACTIVE_GAP_FLOOR", what));
    read_expect(ADDR_PORT_ENABLE, {24'b0, enable_force}, 32'hFF, $sformatf("%s: PORT_ENABLE", what));
  endtask

  // Lets every pending deletion be served and compares the counters
  task automatic check_counters(input logic [7:0] ports);
    logic [31:0] value;
    logic [31:0] status;
    wait_reg(STATUS_WAIT);
    reg_read(ADDR_PORT_STATUS, status);
    for (int port = 0; port < 8; port++) begin
      if (!ports[port])
        continue;
      reg_read(ADDR_DELETE_COUNT + 8'(port), value);
      if (req_uncertain[port])
        note($sformatf("port %0d: DELETE_COUNT %0d, %0d requests counted by the bench (saturation possible, not compared)",
                       port, value[15:0], req_total[port]));
      else if (value[15:0] != 16'(req_total[port]))
        fail($sformatf("port %0d: DELETE_COUNT is %0d, %0d requests were made (%0d lost to saturation)",
                       port, value[15:0], req_total[port], req_lost[port]));
      if (overflow_expected[port] && !status[8 + port])
        fail($sformatf("port %0d: deletion overflow flag not set after %0d lost requests", port, req_lost[port]));
      if (!overflow_expected[port] && !req_uncertain[port] && status[8 + port])
        fail($sformatf("port %0d: deletion overflow flag set with no lost request", port));
      reg_read(ADDR_UNDERRUN_COUNT + 8'(port), value);
      if (value[15:0] != 16'(underruns_seen[port]))
        fail($sformatf("port %0d: UNDERRUN_COUNT is %0d, %0d underruns seen on the lanes", port, value[15:0], underruns_seen[port]));
      if (status[16 + port] != (underruns_seen[port] != 0))
        fail($sformatf("port %0d: underrun flag is %0b, %0d underruns seen", port, status[16 + port], underruns_seen[port]));
      if (enable_force[port] && status[port])
        fail($sformatf("port %0d: PORT_STATUS shows the port drained while it is enabled", port));
    end
  endtask

  // Background register reads during traffic
  task automatic background_reads();
    logic [31:0] value;
    logic [7:0]  address;
    int          pick;
    forever begin
      wait_reg(int'(rand_range(RNG_REG, 4, 16)));
      if (reg_background && rst_reg_n) begin
        pick = int'(rand_range(RNG_REG, 0, 5));
        case (pick)
          0:       address = ADDR_ID;
          1:       address = ADDR_PORT_STATUS;
          2:       address = ADDR_ACTIVE_CFG + 8'(rand_range(RNG_REG, 0, 7));
          3:       address = ADDR_DELETE_COUNT + 8'(rand_range(RNG_REG, 0, 7));
          4:       address = ADDR_PORT_ENABLE;
          default: address = ADDR_ACTIVE_GAP_FLOOR;
        endcase
        reg_read(address, value);
        if (address == ADDR_ID && value != ID_VALUE)
          fail($sformatf("ID reads %08h during traffic", value));
      end
    end
  endtask

  // ===========================================================================
  // Reset and run end
  // ===========================================================================

  // With hold_core set, clk_core stays in reset for longer than a status
  // copy may lag, and the register side must then show no flag or count,
  // because none can have been raised since power-up (Interface
  // Specification, section 8.2).
  task automatic reset_start(input bit hold_core);
    for (int lane = 0; lane < 8; lane++)
      ready_pm[lane] = 1000;
    #10;
    monitor_on = 1'b1;
    drive_on   = 1'b1;
    #10;
    @(negedge clk_reg);
    rst_reg_n_drive = 1'b1;
    @(negedge clk_fab);
    rst_fab_n_drive = 1'b1;

    if (hold_core) begin
      wait_reg(STATUS_WAIT);
      read_expect(ADDR_PORT_STATUS, 32'h0, 32'h00FF_FF00, "PORT_STATUS flags with clk_core held in reset");
      for (int port = 0; port < 8; port++) begin
        read_expect(ADDR_UNDERRUN_COUNT + 8'(port), 32'h0, 32'hFFFF, "UNDERRUN_COUNT with clk_core held in reset");
        read_expect(ADDR_DELETE_COUNT + 8'(port), 32'h0, 32'hFFFF, "DELETE_COUNT with clk_core held in reset");
      end
    end

    @(negedge clk_core);
    rst_core_n_drive = 1'b1;
    wait_reg(4);
    read_expect(ADDR_ID, ID_VALUE, '1, "after reset");
  endtask

  task automatic finish_run();
    wait_core(4);
    $display("STATS beats %0d transfers %0d fab words %0d/%0d reg requests %0d",
             beats_total, transfers_total, fab_words_in, fab_words_out, reg_requests);
    for (int port = 0; port < 8; port++)
      if (frames_done[port] != 0 || checked_gaps[port] != 0)
        $display("STATS port %0d frames %0d gaps %0d exact %0d latency %0d shared %0d deletions %0d lost %0d underruns %0d dry %0d",
                 port, frames_done[port], checked_gaps[port], exact_gaps[port], latency_checks[port],
                 shared_cycles[port], req_total[port], req_lost[port], underruns_seen[port],
                 dry_stretches[port]);
    if (dry_total > DRY_REPORTS)
      note($sformatf("%0d dry stretches inside frames, the first %0d reported", dry_total, DRY_REPORTS));
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors. First: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask
