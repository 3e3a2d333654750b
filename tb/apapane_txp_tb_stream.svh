// =============================================================================
// apapane_txp_tb_stream.svh    Monitors, stream scoreboard and gap checks
// =============================================================================

  // ===========================================================================
  // Bench state reset
  // ===========================================================================

  function automatic void parser_restart(int port);
    ps_state[port]      = ST_LEAD;
    ps_seq[port]        = 0;
    ps_len[port]        = 0;
    ps_word[port]       = 0;
    ps_deficit[port]    = 0;
    ps_owed[port]       = 0;
    ps_term_n[port]     = 0;
    ps_idles[port]      = 0;
    ps_term_cycle[port] = 0;
    ps_kept_count[port] = 0;
    ps_any_kept[port]   = 1'b0;
    ps_pair[port]       = 0;
    ps_start_cycle[port]       = 0;
    ps_start_counted[port]     = 0;
    ps_last_beat_cycle[port]   = '1;
    ps_last_beat_counted[port] = '1;
    ps_stream_words[port]      = 0;
    ps_gap_place_cycle[port]   = '1;

    // Underrun accounting
    acc_beats[port]     = 0;
    done_beats[port]    = 0;
    lost_beats[port]    = 0;
    acc_words[port]     = 0;
    out_words[port]     = 0;
    lost_words[port]    = 0;
    recent_next[port]   = 0;
    beat_next[port]     = 0;
    cut_active[port]    = 1'b0;
    judge_pending[port] = 1'b0;
    ready_seen[port]    = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      recent_cycle[port][slot] = 0;
      recent_words[port][slot] = 0;
    end
    for (int slot = 0; slot < 64; slot++)
      refused_seq[port][slot] = 0;
    for (int lane = port; lane < 8; lane++)
      if (lane_port[lane] == port)
        lane_last_frame[lane] = -1;
  endfunction

  function automatic void deletion_restart(int port);
    counted[port]     = 0;
    req_total[port]   = 0;
    req_lost[port]    = 0;
    served_low[port]  = 0;
    served_high[port] = 0;
    req_uncertain[port]     = 1'b0;
    overflow_expected[port] = 1'b0;
  endfunction

  function automatic void bench_init();
    for (int port = 0; port < 8; port++) begin
      cfg_force[port]       = '0;
      port_epoch[port]      = 0;
      mac_seq[port]         = 0;
      mac_seq_next[port]    = 1;
      mac_len[port]         = 0;
      mac_beat[port]        = 0;
      mac_frames_left[port] = -1;
      mac_close_cycle[port] = 0;
      mac_beats_in[port]    = 0;
      len_min[port]         = 64;
      len_max[port]         = 1518;
      len_list_index[port]  = 0;
      ready_pm[port]        = 1000;
      ready_period[port]    = 0;
      delete_burst[port]    = 0;
      delete_period[port]   = 0;
      delete_phase[port]    = 0;
      exp_head[port]        = 0;
      exp_tail[port]        = 0;
      lane_head[port]       = 0;
      lane_tail[port]       = 0;
      lane_bad[port]        = 0;
      lane_last_frame[port] = -1;
      lane_last_bad[port]   = 0;
      lane_last_seq[port]   = 0;
      lane_ready_run[port]  = 0;
      ps_frame_id[port]     = 0;
      frames_done[port]     = 0;
      long_frames[port]     = 0;
      exact_gaps[port]      = 0;
      checked_gaps[port]    = 0;
      shared_cycles[port]   = 0;
      underruns_seen[port]  = 0;
      latency_checks[port]  = 0;
      dry_stretches[port]   = 0;
      window_bytes[port]    = 0;
      ps_gap_floor_low[port]  = 2'd1;
      ps_gap_floor_high[port] = 2'd1;
      ps_gap_floor_epoch[port] = 0;
      ps_gap_port_epoch[port]  = 0;
    end
    update_lane_map();
    for (int port = 0; port < 8; port++) begin
      parser_restart(port);
      deletion_restart(port);
    end
  endfunction

  // ===========================================================================
  // Expected frames
  // ===========================================================================

  function automatic int exp_count(int port);
    return exp_tail[port] - exp_head[port];
  endfunction

  function automatic void exp_push(int port, int unsigned frame_seq, int unsigned length);
    int slot;
    if (exp_count(port) >= EXP_DEPTH) begin
      fail($sformatf("port %0d: bench holds more than %0d frames in flight", port, EXP_DEPTH));
      return;
    end
    slot = exp_tail[port] % EXP_DEPTH;
    exp_seq[port][slot]  = frame_seq;
    exp_len[port][slot]  = length;
    exp_done[port][slot] = '1;
    exp_tail[port]++;
  endfunction

  // ===========================================================================
  // Underrun rules
  // ===========================================================================

  function automatic int rows_held(int port);
    int rows;
    rows = int'(cfg_force[port][19:12]);
    if (port_lanes[port] == 8 && rows > 1 && rows % 2 == 1)
      return rows - 1;
    return rows;
  endfunction

  function automatic int out_of_rows_cycles(int port);
    case (port_lanes[port])
      1:       return 16;
      2:       return 15;
      4:       return 13;
      default: return 9;
    endcase
  endfunction

  // A frame can start before it is stored by its threshold, or by filling
  // its region
  function automatic bit early_start(int port);
    return cfg_force[port][27:20] != 0 || ps_len[port] > 128 * rows_held(port);
  endfunction

  // Words of beats accepted at least four cycles ago, less the words sent,
  // are kept for each beat. The words of discarded beats are taken off when
  // the beat is judged, since they are known only once the frame has ended.
  function automatic void account_beat(int port);
    int          words;
    int          slot;
    longint      older;
    older = acc_words[port];
    for (int entry = 0; entry < 4; entry++)
      if (recent_cycle[port][entry] + 4 > cycle)
        older -= recent_words[port][entry];
    words = in_last ? int'(mac_len[port] - 128 * mac_beat[port] + 7) / 8 : 16;

    slot = beat_next[port] % BEAT_DEPTH;
    beat_seq[port][slot]   = mac_seq[port];
    beat_index[port][slot] = mac_beat[port];
    beat_lead[port][slot]  = older - out_words[port];
    beat_cycle[port][slot] = cycle;
    beat_next[port]++;

    slot = recent_next[port] % 4;
    recent_cycle[port][slot] = cycle;
    recent_words[port][slot] = words;
    recent_next[port]++;
    acc_words[port] += words;
    acc_beats[port]++;

    if (cut_active[port] && mac_seq[port] == cut_seq[port] && mac_beat[port] >= cut_from[port])
      lost_beats[port]++;
    if (judge_pending[port] && mac_seq[port] == judge_seq[port] && mac_beat[port] == judge_index[port]) begin
      judge_pending[port] = 1'b0;
      judge_first_lost(port, (beat_next[port] - 1) % BEAT_DEPTH, judge_lost[port]);
    end
  endfunction

  // The first discarded beat must have been accepted while the lower count
  // was below 2k(U + 3)
  function automatic void judge_first_lost(int port, int slot, longint own_lost);
    longint lower;
    int     bound;
    lower = beat_lead[port][slot] - (lost_words[port] - own_lost) - port_lanes[port] * (STAGING_WORDS + 6);
    bound = 2 * port_lanes[port] * (out_of_rows_cycles(port) + 3);
    if (lower >= bound)
      fail($sformatf("port %0d seq %0d: underrun at beat %0d, accepted at cycle %0d with a lower count of %0d words, at least %0d",
                     port, beat_seq[port][slot], beat_index[port][slot], beat_cycle[port][slot], lower, bound));
    else
      note($sformatf("port %0d seq %0d: underrun at beat %0d allowed, accepted at cycle %0d with a lower count of %0d words, below %0d",
                     port, beat_seq[port][slot], beat_index[port][slot], beat_cycle[port][slot], lower, bound));
  endfunction

  // Beats of the frame that are discarded, accepted or still to come
  function automatic void account_cut(int port);
    int unsigned cut;
    int unsigned beats;
    cut   = ps_word[port] / 16;
    beats = (ps_len[port] + 127) / 128;
    lost_words[port] += (ps_len[port] + 7) / 8 - ps_word[port];
    if (mac_len[port] != 0 && mac_seq[port] == ps_seq[port]) begin
      if (mac_beat[port] > cut)
        lost_beats[port] += mac_beat[port] - cut;
      cut_active[port] = 1'b1;
      cut_seq[port]    = ps_seq[port];
      cut_from[port]   = cut;
    end else begin
      lost_beats[port] += beats - cut;
    end
  endfunction

  // A port that starts frames early may end one in an underrun, but not after
  // a beat of the frame was refused with room, nor when its first discarded
  // beat came while the port held enough words
  function automatic void judge_underrun(int port);
    int unsigned cut;
    int          slot;
    cut = ps_word[port] / 16;
    if (refused_seq[port][ps_seq[port] % 64] == ps_seq[port] + 1)
      fail($sformatf("port %0d seq %0d: error column after %0d data columns, although a beat of the frame was refused with room in the region",
                     port, ps_seq[port], ps_word[port]));
    for (int back = 1; back <= BEAT_DEPTH && back <= beat_next[port]; back++) begin
      slot = (beat_next[port] - back) % BEAT_DEPTH;
      if (beat_seq[port][slot] == ps_seq[port] && beat_index[port][slot] == cut) begin
        judge_first_lost(port, slot, (ps_len[port] + 7) / 8 - ps_word[port]);
        return;
      end
    end
    judge_pending[port] = 1'b1;
    judge_seq[port]     = ps_seq[port];
    judge_index[port]   = cut;
    judge_lost[port]    = (ps_len[port] + 7) / 8 - ps_word[port];
  endfunction

  // A beat the MAC holds for the port while in_ready is low is refused with
  // room when even the rows not yet known to be free leave one
  function automatic void watch_refusals();
    int in_use;
    for (int port = 0; port < 8; port++) begin
      if (!port_live[port] || !enable_force[port] || port_lanes[port] == 0)
        continue;
      if (in_ready[port]) begin
        ready_seen[port] = 1'b1;
        continue;
      end
      if (!ready_seen[port] || !mac_can_offer(port))
        continue;
      in_use = acc_beats[port] - done_beats[port] - lost_beats[port];
      if (in_use < rows_held(port)) begin
        if (mac_len[port] != 0)
          refused_seq[port][mac_seq[port] % 64] = mac_seq[port] + 1;
        else
          refused_seq[port][mac_seq_next[port] % 64] = mac_seq_next[port] + 1;
      end
    end
  endfunction

  // ===========================================================================
  // Ingress acceptance
  // ===========================================================================

  function automatic void mac_accept(int port);
    beats_total++;
    mac_beats_in[port]++;
    if (offer_garbage) begin
      fail($sformatf("port %0d: beat offered while in_ready[%0d] was low was accepted", port, port));
      return;
    end
    if (mac_len[port] == 0) begin
      fail($sformatf("port %0d: bench accepted a beat with no frame chosen", port));
      return;
    end
    account_beat(port);
    if (mac_beat[port] == 0) begin
      exp_push(port, mac_seq[port], mac_len[port]);
      mac_open[port] = 1'b1;
    end
    if (in_last) begin
      exp_done[port][(exp_tail[port] - 1) % EXP_DEPTH] = cycle;
      exp_done_counted[port][(exp_tail[port] - 1) % EXP_DEPTH] = counted[port];
      mac_open[port]        = 1'b0;
      mac_close_cycle[port] = cycle;
      mac_len[port]         = 0;
      mac_beat[port]        = 0;
    end else begin
      mac_beat[port]++;
    end
  endfunction

  // ===========================================================================
  // Deletion requests
  // ===========================================================================

  // Number of requests at least LATENCY_BOUND counted cycles old at a
  // transfer whose counted-cycle stamp is given.
  function automatic int requests_older(int port, longint unsigned stamp);
    int low;
    int high;
    int middle;
    if (stamp < LATENCY_BOUND)
      return 0;
    low  = 0;
    high = req_total[port];
    while (low < high) begin
      middle = (low + high) / 2;
      if (req_counted[port][middle] <= stamp - LATENCY_BOUND)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic void register_request(int port);
    int  pending_min;
    int  pending_max;
    bit  far_inside;
    far_inside  = ps_state[port] == ST_FRAME &&
                  int'(ps_len[port] / 8) - int'(ps_word[port]) >= 48 * port_lanes[port];
    pending_max = req_total[port] - served_low[port];
    pending_min = far_inside ? req_total[port] - served_high[port] : 0;
    if (pending_min >= 15) begin
      req_lost[port]++;
      overflow_expected[port] = 1'b1;
      return;
    end
    if (pending_max >= 15 && !req_uncertain[port]) begin
      req_uncertain[port] = 1'b1;
      note($sformatf("port %0d: pending deletions may have reached 15, deletion count checks relaxed", port));
    end
    if (req_total[port] >= REQ_DEPTH) begin
      fail($sformatf("port %0d: more than %0d deletion requests", port, REQ_DEPTH));
      return;
    end
    req_counted[port][req_total[port]] = counted[port];
    req_total[port]++;
  endfunction

  // ===========================================================================
  // Stream parser
  // ===========================================================================

  function automatic void close_gap(int port, longint unsigned next_done, longint unsigned start_cycle);
    int          owed;
    int          idles;
    int          removed;
    int          gap_bytes;
    int          floor_min;
    int          floor_max;
    int          older;
    bit          ready_in_time;
    bit          uncertain;
    owed      = ps_owed[port];
    idles     = ps_idles[port];
    gap_bytes = 8 - ps_term_n[port] + 8 * idles;
    floor_min = int'(ps_gap_floor_low[port] < floor_low ? ps_gap_floor_low[port] : floor_low);
    floor_max = int'(ps_gap_floor_high[port] > floor_high ? ps_gap_floor_high[port] : floor_high);
    uncertain = ps_gap_floor_epoch[port] != floor_epoch || floor_low != floor_high ||
                ps_gap_port_epoch[port] != port_epoch[port] || req_uncertain[port];
    // The frame is stored up to STORE_LATENCY cycles after its last beat is
    // accepted, and it must then be ready the margin ahead of the earliest
    // cycle in which the gap can be placed.
    ready_in_time = next_done != '1 && ps_gap_place_cycle[port] != '1 &&
                    longint'(next_done) + longint'(STORE_LATENCY + gap_ready_margin) <= longint'(ps_gap_place_cycle[port]);
    checked_gaps[port]++;

    if (idles < (floor_min < owed ? floor_min : owed))
      fail($sformatf("port %0d: gap before seq %0d has %0d idle columns, below the floor %0d (owed %0d)",
                     port, ps_seq[port], idles, floor_min, owed));
    if (gap_bytes < 5 && !(floor_min == 0 && idles < owed))
      fail($sformatf("port %0d: gap before seq %0d is %0d bytes (n=%0d, %0d idle columns)",
                     port, ps_seq[port], gap_bytes, ps_term_n[port], idles));

    if (ready_in_time && !uncertain) begin
      exact_gaps[port]++;
      if (idles > owed)
        fail($sformatf("port %0d: gap before seq %0d has %0d idle columns, owed %0d, although the last beat was accepted at cycle %0d, the gap could first be placed at cycle %0d and the terminate left at cycle %0d",
                       port, ps_seq[port], idles, owed, next_done, ps_gap_place_cycle[port], ps_term_cycle[port]));
      removed = idles < owed ? owed - idles : 0;
      for (int kept = 0; kept < ps_kept_count[port]; kept++) begin
        latency_checks[port]++;
        older = requests_older(port, ps_kept[port][kept]);
        if (older > served_high[port] + removed)
          fail($sformatf("port %0d: idle column above the floor sent while %0d deletion requests were %0d counted cycles old, only %0d served (gap before seq %0d)",
                         port, older, LATENCY_BOUND, served_high[port] + removed, ps_seq[port]));
      end
      served_low[port]  += removed;
      served_high[port] += removed;
    end else begin
      if (idles < owed)
        served_low[port] += owed - idles;
      served_high[port] = req_total[port];
    end

    // An idle column above the floor that was sent proves every request
    // older than the bound served, so the lower count catches up here.
    if (ps_any_kept[port]) begin
      older = requests_older(port, ps_last_kept[port]);
      if (older > served_low[port])
        served_low[port] = older;
      if (served_high[port] < served_low[port])
        served_high[port] = served_low[port];
    end

    if (served_low[port] > req_total[port]) begin
      fail($sformatf("port %0d: gap before seq %0d has %0d idle columns, owed %0d, but only %0d deletion requests were made",
                     port, ps_seq[port], idles, owed, req_total[port]));
      served_low[port] = req_total[port];
    end
    if (served_high[port] > req_total[port])
      served_high[port] = req_total[port];
    if (start_cycle == ps_term_cycle[port])
      shared_cycles[port]++;
  endfunction

  function automatic void start_frame(int port, longint unsigned at_cycle, longint unsigned at_counted);
    int               slot;
    longint unsigned  done;
    longint unsigned  done_counted;
    int               previous;
    previous = ps_state[port];
    if (exp_count(port) == 0) begin
      fail($sformatf("port %0d: start column with no frame accepted", port));
      ps_seq[port] = 0;
      ps_len[port] = 0;
      done         = '1;
      done_counted = '1;
    end else begin
      slot         = exp_head[port] % EXP_DEPTH;
      ps_seq[port] = exp_seq[port][slot];
      ps_len[port] = exp_len[port][slot];
      done         = exp_done[port][slot];
      done_counted = exp_done_counted[port][slot];
      exp_head[port]++;
    end
    if (previous == ST_GAP)
      close_gap(port, done, at_cycle);
    else
      served_high[port] = req_total[port];
    ps_word[port] = 0;
    ps_frame_id[port]++;
    ps_state[port] = ST_FRAME;

    // Ingress at the start column
    ps_start_cycle[port]       = at_cycle;
    ps_start_counted[port]     = at_counted;
    ps_last_beat_cycle[port]   = done;
    ps_last_beat_counted[port] = done_counted;
  endfunction

  function automatic void end_frame(int port, int n, longint unsigned at_cycle, bit underrun);
    int offset;
    int lead;
    if (!underrun) begin
      frames_done[port]++;
      if (ps_len[port] > 128 * cfg_force[port][19:12])
        long_frames[port]++;
      if (window_on && at_cycle >= window_start && at_cycle < window_end)
        window_bytes[port] += longint'(ps_len[port]) + 20;
    end
    offset = ps_deficit[port] + 8 - n - 12;
    if (offset >= -7)
      ps_owed[port] = 0;
    else if (offset >= -15)
      ps_owed[port] = 1;
    else
      ps_owed[port] = 2;
    ps_deficit[port]         = offset + 8 * ps_owed[port];
    ps_term_n[port]          = n;
    ps_idles[port]           = 0;
    ps_kept_count[port]      = 0;
    ps_any_kept[port]        = 1'b0;
    ps_term_cycle[port]      = at_cycle;

    // Earliest placement of the gap
    // The gap's first column is the next stream word. A word that lies before
    // the port's first word leaves the cycle unknown, so the gap is not judged.
    lead = port_lanes[port] * (STAGING_WORDS + 6);
    if (ps_stream_words[port] >= lead)
      ps_gap_place_cycle[port] = ps_stream_cycle[port][(ps_stream_words[port] - lead) % WORD_DEPTH];
    else
      ps_gap_place_cycle[port] = '1;

    ps_gap_floor_epoch[port] = floor_epoch;
    ps_gap_port_epoch[port]  = port_epoch[port];
    ps_gap_floor_low[port]   = floor_low;
    ps_gap_floor_high[port]  = floor_high;
    ps_state[port]           = ST_GAP;
  endfunction

  function automatic logic [63:0] terminate_word(int port, int n);
    logic [63:0] expected;
    logic [63:0] last_word;
    last_word = frame_word(port, ps_seq[port], ps_len[port] / 8);
    for (int b = 0; b < 8; b++) begin
      if (b < n)
        expected[8*b +: 8] = last_word[8*b +: 8];
      else if (b == n)
        expected[8*b +: 8] = 8'hFD;
      else
        expected[8*b +: 8] = 8'h07;
    end
    return expected;
  endfunction

  // Returns the frame number the word belongs to, or -1 for an idle column.
  function automatic int parse_word(int port, logic [3:0] code, logic [63:0] value,
                                    longint unsigned at_cycle, longint unsigned at_counted);
    int frame;
    int n;
    frame = -1;

    // Transfer cycles of recent words
    ps_stream_cycle[port][ps_stream_words[port] % WORD_DEPTH] = at_cycle;
    ps_stream_words[port]++;

    if (code inside {4'h4, 4'h5, 4'h6, 4'h7}) begin
      fail($sformatf("port %0d: reserved column code %0h (word %016h)", port, code, value));
      return -1;
    end
    case (ps_state[port])
      ST_LEAD, ST_GAP: begin
        if (code == CODE_IDLE) begin
          if (value != IDLE_WORD)
            fail($sformatf("port %0d: idle column carries %016h", port, value));
          if (ps_state[port] == ST_GAP && ps_idles[port] >= int'(floor_high) &&
              ps_idles[port] >= int'(ps_gap_floor_high[port])) begin
            if (ps_kept_count[port] < 4) begin
              ps_kept[port][ps_kept_count[port]] = at_counted;
              ps_kept_count[port]++;
            end
            ps_last_kept[port] = at_counted;
            ps_any_kept[port]  = 1'b1;
          end
          ps_idles[port]++;
        end else if (code == CODE_START) begin
          if (value != START_WORD)
            fail($sformatf("port %0d: start column carries %016h", port, value));
          start_frame(port, at_cycle, at_counted);
          frame = ps_frame_id[port];
        end else begin
          fail($sformatf("port %0d: column code %0h outside a frame (after seq %0d)", port, code, ps_seq[port]));
        end
      end
      ST_FRAME: begin
        frame = ps_frame_id[port];
        if (code == CODE_DATA) begin
          if (ps_word[port] >= ps_len[port] / 8)
            fail($sformatf("port %0d seq %0d: data column %0d beyond the frame of %0d bytes",
                           port, ps_seq[port], ps_word[port], ps_len[port]));
          else if (value != frame_word(port, ps_seq[port], ps_word[port]))
            fail($sformatf("port %0d seq %0d len %0d: data column %0d is %016h, expected %016h",
                           port, ps_seq[port], ps_len[port], ps_word[port], value,
                           frame_word(port, ps_seq[port], ps_word[port])));
          ps_word[port]++;
          if (ps_word[port] % 16 == 0)
            done_beats[port]++;
        end else if (code[3]) begin
          n = int'(code[2:0]);
          if (n != int'(ps_len[port] % 8) || ps_word[port] != ps_len[port] / 8)
            fail($sformatf("port %0d seq %0d: terminate at n=%0d after %0d data columns, frame of %0d bytes",
                           port, ps_seq[port], n, ps_word[port], ps_len[port]));
          else if (value != terminate_word(port, n))
            fail($sformatf("port %0d seq %0d: terminate column is %016h, expected %016h",
                           port, ps_seq[port], value, terminate_word(port, n)));
          if (ps_len[port] % 128 != 0)
            done_beats[port]++;
          end_frame(port, n, at_cycle, 1'b0);
        end else if (code == CODE_ERROR) begin
          if (value != ERROR_WORD)
            fail($sformatf("port %0d: error column carries %016h", port, value));
          account_cut(port);
          if (!underrun_allowed[port] && !early_start(port)) begin
            fail($sformatf("port %0d seq %0d: error column after %0d of %0d data columns, no underrun expected",
                           port, ps_seq[port], ps_word[port], ps_len[port] / 8));
          end else begin
            if (!underrun_allowed[port])
              judge_underrun(port);

            // The block places the start column some cycles before the lanes
            // take it, so the last beat counts as accepted before the start
            // only when it leads by the gap margins, in cycles and counted cycles.
            if (ps_last_beat_cycle[port] != '1 &&
                ps_last_beat_cycle[port] + READY_MARGIN <= ps_start_cycle[port] &&
                ps_last_beat_counted[port] + READY_COUNTED <= ps_start_counted[port])
              fail($sformatf("port %0d seq %0d: error column after %0d data columns, although the last beat was accepted at cycle %0d and the start column left at cycle %0d (%0d counted cycles later)",
                             port, ps_seq[port], ps_word[port], ps_last_beat_cycle[port], ps_start_cycle[port],
                             ps_start_counted[port] - ps_last_beat_counted[port]));

            // Whole rows
            if (ps_word[port] % 16 != 0)
              fail($sformatf("port %0d seq %0d: error column after %0d data columns, not a whole number of 16-word rows (frame of %0d bytes)",
                             port, ps_seq[port], ps_word[port], ps_len[port]));
          end
          underruns_seen[port]++;
          ps_state[port] = ST_ERROR;
        end else begin
          fail($sformatf("port %0d seq %0d: column code %0h inside a frame at data column %0d",
                         port, ps_seq[port], code, ps_word[port]));
        end
      end
      ST_ERROR: begin
        frame = ps_frame_id[port];
        if (code != 4'h8 || value != 64'h0707_0707_0707_07FD)
          fail($sformatf("port %0d: error column followed by code %0h word %016h", port, code, value));
        end_frame(port, 0, at_cycle, 1'b1);
      end
      default: ;
    endcase
    return frame;
  endfunction

  // ===========================================================================
  // Lane merge
  // ===========================================================================

  function automatic void dry_stretch(int port, int lane, longint unsigned dry_cycles, longint unsigned end_cycle);
    dry_stretches[port]++;
    dry_total++;
    // Later stretches are only counted, so that the run goes on to its
    // other checks and figures before the error limit stops it.
    if (dry_total <= DRY_REPORTS)
      fail($sformatf("port %0d: lane %0d dropped pcs_valid for %0d ready cycles inside frame seq %0d, up to its transfer at cycle %0d",
                     port, lane, dry_cycles, lane_last_seq[lane], end_cycle));
  endfunction

  function automatic void merge_port(int port);
    int lane;
    int slot;
    int first_frame;
    int second_frame;
    int lanes;
    lanes = port_lanes[port];
    if (lanes == 0)
      return;
    forever begin
      lane = port + ps_pair[port] % lanes;
      if (lane_head[lane] == lane_tail[lane])
        break;
      slot = lane_head[lane] % LANE_DEPTH;
      lane_head[lane]++;
      first_frame  = parse_word(port, lane_code0[lane][slot], lane_word0[lane][slot],
                                lane_cycle[lane][slot], lane_counted[lane][slot]);
      second_frame = parse_word(port, lane_code1[lane][slot], lane_word1[lane][slot],
                                lane_cycle[lane][slot], lane_counted[lane][slot]);
      if (lane_last_frame[lane] >= 0 && lane_bad_at[lane][slot] != lane_last_bad[lane] &&
          (first_frame == lane_last_frame[lane] || (first_frame < 0 && second_frame == lane_last_frame[lane])))
        dry_stretch(port, lane, lane_bad_at[lane][slot] - lane_last_bad[lane], lane_cycle[lane][slot]);
      lane_last_frame[lane] = second_frame >= 0 ? second_frame : first_frame;
      lane_last_seq[lane]   = ps_seq[port];
      lane_last_bad[lane]   = lane_bad_at[lane][slot];
      ps_pair[port]++;
    end
  endfunction

  function automatic void flush_lanes_of(int port);
    for (int lane = 0; lane < 8; lane++)
      if (lane_port[lane] == port)
        lane_head[lane] = lane_tail[lane];
  endfunction

  // Every port stops at once, and its frames and counters are lost.
  function automatic void core_reset_flush();
    for (int port = 0; port < 8; port++) begin
      exp_head[port] = exp_tail[port];
      lane_head[port] = lane_tail[port];
      lane_last_frame[port] = -1;
      parser_restart(port);
      deletion_restart(port);
      underruns_seen[port] = 0;
      mac_len[port]  = 0;
      mac_beat[port] = 0;
    end
    mac_open = '0;
  endfunction

  // ===========================================================================
  // clk_core monitor
  // ===========================================================================



  function automatic void core_monitor();
    int   port;
    int   accept_port;
    bit   all_ready;
    int   slot;
    bit   settled;

    // Ready history
    // It is kept per lane and read over the port's current lanes, so a
    // change of the lane map needs no reset of it.
    for (int lane = 0; lane < 8; lane++)
      if (!pcs_ready[lane])
        lane_ready_run[lane] = 0;
      else if (lane_ready_run[lane] <= READY_RECOVERY)
        lane_ready_run[lane]++;

    // Reset
    if (!rst_core_n) begin
      if (in_ready != 0)
        fail($sformatf("in_ready is %02h during rst_core_n", in_ready));
      if (pcs_valid != 0)
        fail($sformatf("pcs_valid is %02h during rst_core_n", pcs_valid));
      if (!core_in_reset)
        core_reset_flush();
      core_in_reset    = 1'b1;
      core_edges       = 0;
      prev_in_ready    = '0;
      prev_pcs_valid   = '0;
      prev_accept_port = -1;
      neg_sampled      = 1'b0;
      return;
    end
    if (core_edges < 1000)
      core_edges++;
    if (core_edges <= 3) begin
      if (in_ready != 0)
        fail($sformatf("in_ready is %02h at edge %0d after rst_core_n release", in_ready, core_edges));
      if (pcs_valid != 0)
        fail($sformatf("pcs_valid is %02h at edge %0d after rst_core_n release", pcs_valid, core_edges));
    end
    if (core_edges >= 3)
      core_in_reset = 1'b0;

    // Outputs are registered, so nothing driven at the falling edge may move them
    if (neg_sampled) begin
      if (in_ready != neg_in_ready)
        fail($sformatf("in_ready changed within a cycle from %02h to %02h", neg_in_ready, in_ready));
      if (pcs_valid != neg_pcs_valid || pcs_data != neg_pcs_data || pcs_ctrl != neg_pcs_ctrl)
        fail("pcs_valid, pcs_data or pcs_ctrl changed within a cycle");
    end

    if (trace_lanes)
      $display("TRACE lanes %.3f ns cycle %0d: valid %02h ready %02h ctrl %016h in_ready %02h delete %02h", $realtime, cycle,
               pcs_valid, pcs_ready, pcs_ctrl, in_ready, pcs_delete);

    // Counted cycles
    for (port = 0; port < 8; port++) begin
      if (port_lanes[port] == 0)
        continue;
      all_ready = 1'b1;
      for (int lane = port; lane < port + port_lanes[port]; lane++)
        if (!pcs_ready[lane])
          all_ready = 1'b0;
      if (all_ready)
        counted[port]++;
    end

    // Lane transfers
    for (int lane = 0; lane < 8; lane++) begin
      if (prev_pcs_valid[lane] && !prev_pcs_ready[lane]) begin
        if (!pcs_valid[lane])
          fail($sformatf("lane %0d dropped pcs_valid without a transfer", lane));
        else if (pcs_data[128*lane +: 128] != prev_pcs_data[128*lane +: 128] ||
                 pcs_ctrl[8*lane +: 8] != prev_pcs_ctrl[8*lane +: 8])
          fail($sformatf("lane %0d changed its pair without a transfer", lane));
      end
      port = lane_port[lane];
      // A cycle counts against the lane only when every lane of the port is
      // ready in it and in the READY_RECOVERY cycles before, because the lane
      // rule allows that recovery after a stall.
      if (port >= 0 && !pcs_valid[lane]) begin
        settled = 1'b1;
        for (int other = port; other < port + port_lanes[port]; other++)
          if (lane_ready_run[other] <= READY_RECOVERY)
            settled = 1'b0;
        if (settled)
          lane_bad[lane]++;
      end
      if (pcs_valid[lane] && pcs_ready[lane]) begin
        transfers_total++;
        if (port < 0 || !port_live[port]) begin
          fail($sformatf("transfer on lane %0d, which belongs to no enabled port", lane));
          continue;
        end
        for (int half = 0; half < 2; half++)
          if (pcs_ctrl[8*lane + 4*half +: 4] == CODE_DATA ||
              (pcs_ctrl[8*lane + 4*half + 3] && pcs_ctrl[8*lane + 4*half +: 3] != 0))
            out_words[port]++;
        if (lane_tail[lane] - lane_head[lane] >= LANE_DEPTH) begin
          fail($sformatf("lane %0d is more than %0d pairs ahead of the other lanes of port %0d", lane, LANE_DEPTH, port));
          continue;
        end
        slot = lane_tail[lane] % LANE_DEPTH;
        lane_word0[lane][slot]   = pcs_data[128*lane +: 64];
        lane_word1[lane][slot]   = pcs_data[128*lane + 64 +: 64];
        lane_code0[lane][slot]   = pcs_ctrl[8*lane +: 4];
        lane_code1[lane][slot]   = pcs_ctrl[8*lane + 4 +: 4];
        lane_cycle[lane][slot]   = cycle;
        lane_counted[lane][slot] = counted[port];
        lane_bad_at[lane][slot]  = lane_bad[lane];
        lane_tail[lane]++;
      end else if (pcs_valid[lane] && (port < 0 || !port_live[port])) begin
        fail($sformatf("pcs_valid on lane %0d, which belongs to no enabled port", lane));
      end
    end

    // Ingress
    watch_refusals();
    accept_port = -1;
    if (in_valid && in_ready[in_port]) begin
      accept_port = int'(in_port);
      mac_accept(accept_port);
    end
    for (port = 0; port < 8; port++) begin
      if (in_ready[port] && !ready_allowed[port])
        fail($sformatf("in_ready[%0d] is high for a port that is not enabled", port));
      if (in_ready[port] && ready_must_low[port] && !mac_open[port] &&
          cycle > mac_close_cycle[port] + 4)
        fail($sformatf("in_ready[%0d] is high for a disabled port with no frame open", port));
      if (prev_in_ready[port] && prev_accept_port != port && !in_ready[port] &&
          !(ready_may_drop[port] && !mac_open[port]))
        fail($sformatf("in_ready[%0d] fell although no beat of the port was accepted", port));
    end

    // Deletion requests
    for (port = 0; port < 8; port++)
      if (pcs_delete[port] && request_ok_driven[port] && port_lanes[port] > 0)
        register_request(port);

    // Streams
    for (port = 0; port < 8; port++)
      if (port_live[port])
        merge_port(port);

    prev_in_ready    = in_ready;
    prev_accept_port = accept_port;
    prev_pcs_valid   = pcs_valid;
    prev_pcs_ready   = pcs_ready;
    prev_pcs_data    = pcs_data;
    prev_pcs_ctrl    = pcs_ctrl;
  endfunction

  // ===========================================================================
  // Through-bus monitor
  // ===========================================================================

  function automatic void fab_monitor();
    if (!rst_fab_n) begin
      if (fab_out_valid)
        fail("fab_out_valid high during rst_fab_n");
      fab_edges        = 0;
      fab_stage1_valid = 1'b0;
      fab_stage2_valid = 1'b0;
      return;
    end
    if (fab_edges < 1000)
      fab_edges++;
    if (fab_out_valid !== fab_stage2_valid)
      fail($sformatf("fab_out_valid is %0b, expected %0b (fab edge %0d after reset)",
                     fab_out_valid, fab_stage2_valid, fab_edges));
    else if (fab_out_valid) begin
      fab_words_out++;
      if (fab_out_data !== fab_stage2_data)
        fail($sformatf("fab_out_data differs from the word presented two cycles earlier (got ..%016h, expected ..%016h)",
                       fab_out_data[63:0], fab_stage2_data[63:0]));
    end else if (fab_edges >= 5 && fab_out_data !== fab_last_out) begin
      fail("fab_out_data changed while fab_out_valid was low");
    end
    fab_last_out     = fab_out_data;
    fab_stage2_valid = fab_stage1_valid;
    fab_stage2_data  = fab_stage1_data;
    fab_stage1_valid = fab_in_valid && fab_edges >= 3;
    fab_stage1_data  = fab_in_data;
    if (fab_stage1_valid)
      fab_words_in++;
  endfunction

  // ===========================================================================
  // Register port monitor
  // ===========================================================================

  function automatic void reg_monitor();
    if (trace_reg)
      $display("TRACE reg %.3f ns: rst %0b req %0b write %0b addr %02h wdata %08h ack %0b rdata %08h",
               $realtime, rst_reg_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
    if (!rst_reg_n) begin
      if (reg_ack)
        fail("reg_ack high during rst_reg_n");
      reg_edges      = 0;
      reg_expect_ack = 1'b0;
      return;
    end
    if (reg_edges < 1000)
      reg_edges++;
    if (reg_ack !== reg_expect_ack)
      fail($sformatf("reg_ack is %0b, expected %0b (reg edge %0d after reset)", reg_ack, reg_expect_ack, reg_edges));
    if (reg_ack && reg_expect_write && reg_rdata != 0)
      fail($sformatf("reg_rdata is %08h after a write", reg_rdata));
    reg_expect_ack   = reg_req && reg_edges >= 3;
    reg_expect_write = reg_write;
    if (reg_expect_ack)
      reg_requests++;
  endfunction
