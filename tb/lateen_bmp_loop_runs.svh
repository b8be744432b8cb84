  // lanes drifting into overflow, and a lane reset under a model DPLL

  // codeword stream watch
  // The watch samples the outputs at the falling edge, half a cycle before
  // the bench takes them, so that it can name a stopped stream or a wrong
  // word before the bench's own checks act on it.
  bit watch_on = 1'b0;
  bit watch_takes_losses = 1'b0;
  bit skips_allowed = 1'b0;
  bit gaps_are_errors = 1'b0;
  longint gap_start = -1;
  int gaps_seen = 0;
  longint first_gap_edge = -1;
  int losses_seen = 0;
  longint loss_edge = -1;
  int loss_alignments = 0;
  int skips_seen = 0;
  longint first_skip_edge = -1;
  real first_skip_mean = 0.0;

  // drift
  bit fast_lane [4] = '{0, 0, 0, 0};
  logic [3:0] fast_bits = 4'd0;
  real fast_ppm = 0.0;
  longint fast_edge = 0;
  longint overflow_read_edge = -1;
  longint first_overflow_edge = -1;
  longint pending_overflow_edge = -1;
  longint relock_deadline = -1;
  logic [3:0] relock_lanes = 4'd0;

  // core clock off the lanes
  localparam int PHASE_WINDOW = 1000;
  real core_ppm = 0.0;
  bit phase_mean_on = 1'b0;
  int phase_samples [PHASE_WINDOW];
  int phase_index = 0;
  longint phase_sum = 0;
  real phase_mean = 0.0;

  // DPLL model
  localparam int STEER_WINDOW = 1024;
  bit steer_on = 1'b0;
  int steer_samples [STEER_WINDOW];
  int steer_index = 0;
  longint steer_sum = 0;
  real steer_mean = 0.0;
  real steer_integral_ppm = 0.0;
  real steer_offset_ppm = 0.0;

  // the period a clock makes, each half rounded to the time precision
  function automatic real made_period(real period);
    return 2.0 * $rtoi(period * 1.0e6 / 2.0 + 0.5) / 1.0e6;
  endfunction

  function automatic real lane_gain(int lane);
    return (cycle - fast_edge) * (made_period(core_period) / made_period(lane_period[lane]) - 1.0);
  endfunction

  function automatic real largest_gain();
    real most;
    most = 0.0;
    for (int k = 0; k < 4; k++)
      if (fast_lane[k] && lane_gain(k) > most) most = lane_gain(k);
    return most;
  endfunction

  function automatic string fast_lane_text();
    string text;
    if (fast_lane.sum() with (int'(item)) == 4) return "lanes 0 to 3";
    text = "lane";
    for (int k = 0; k < 4; k++) if (fast_lane[k]) text = {text, $sformatf(" %0d", k)};
    return text;
  endfunction

  function automatic string watch_context();
    if (steer_on)
      return $sformatf("DPLL at %0.1f ppm from the lanes, mean phase %0.0f bits", steer_offset_ppm - lane_ppm,
                       steer_mean);
    if (core_ppm > 0.0)
      return $sformatf("core %0.1f ppm fast, mean phase %0.0f bits", core_ppm, phase_mean);
    if (fast_bits == 4'd0) return "every lane at the core rate";
    return $sformatf("%s %0.1f ppm fast, %0.2f words gained, %s", fast_lane_text(), fast_ppm, largest_gain(),
                     first_overflow_edge < 0 ? "no overflow reported"
                                             : $sformatf("first overflow read at edge %0d", first_overflow_edge));
  endfunction

  function automatic void error_line(string message);
    $display("%0.1f ns: error: %s", $realtime, message);
  endfunction

  always @(negedge core_clk)
    if (watch_on && checks_on && !reset_history[1]) watch_codeword();

  task automatic watch_codeword();
    longint next_edge;
    next_edge = cycle + 1;
    if (!cw_framed || realign_allowed) begin
      gap_start = -1;
    end else if (dec_cw_valid !== 1'b1) begin
      if (gap_start < 0) gap_start = next_edge;
      if ((watch_takes_losses && !skips_allowed) || cw_symbols % 160 != 0 || next_edge - gap_start >= 16)
        stream_stopped();
      return;
    end else if (gap_start >= 0) begin
      read_round_gap(next_edge);
    end
    if (dec_cw_valid === 1'b1 && cw_framed && cw_known) check_word(next_edge);
  endtask

  // a marker pair start while a loss is allowed may begin a new stream, which the bench decides
  task automatic check_word(longint next_edge);
    longint symbol;
    if (realign_allowed && dec_cw_start && dec_cw_offset == 3'd0 && is_marker_start(dec_cw_data)) return;
    symbol = cw_first_pair * PAIR_SYMBOLS + cw_symbols;
    if (dec_cw_data !== codeword_word(symbol) || dec_cw_start !== expected_start(cw_symbols)
        || dec_cw_offset !== expected_offset(cw_symbols))
      fail($sformatf("wrong codeword word on dec_cw_data at edge %0d (symbols %0d to %0d of pair %0d) with %s",
                     next_edge, cw_symbols % PAIR_SYMBOLS, cw_symbols % PAIR_SYMBOLS + 39,
                     cw_first_pair + cw_symbols / PAIR_SYMBOLS, watch_context()));
  endtask

  task automatic read_round_gap(longint next_edge);
    string text;
    text = $sformatf("read round skipped: dec_cw_valid low for %0d cycles from edge %0d while aligned, %s",
                     next_edge - gap_start, gap_start, watch_context());
    if (skips_seen == 0) begin
      first_skip_edge = gap_start;
      first_skip_mean = phase_mean;
    end
    skips_seen++;
    if (gaps_are_errors) begin
      error_line(text);
      gaps_seen++;
      if (first_gap_edge < 0) first_gap_edge = gap_start;
    end else begin
      note(text);
    end
    gap_start = -1;
  endtask

  task automatic stream_stopped();
    if (!watch_takes_losses)
      fail($sformatf("alignment lost: the codeword stream stopped at edge %0d %s, %s", gap_start,
                     cw_symbols % 160 != 0 ? "inside a read round" : "for 16 cycles", watch_context()));
    note($sformatf("codeword stream stopped at edge %0d, %s", gap_start, watch_context()));
    loss_edge = gap_start;
    loss_alignments = alignments;
    losses_seen++;
    gap_start = -1;
    alignment_event();
  endtask

  task automatic take_spacing();
    int spacing;
    if (!$value$plusargs("am_spacing=%d", spacing)) return;
    if (spacing < 20 || spacing > 8191) fail($sformatf("AM_SPACING %0d is outside 20 to 8191", spacing));
    am_spacing = spacing;
  endtask

  // elastic overflow from lanes running fast, no DPLL
  task automatic run_drift_overflow();
    int delays [4] = '{0, 0, 0, 0};
    int only;
    if (!$value$plusargs("fast_ppm=%f", fast_ppm)) fast_ppm = 50.0;
    if (!$value$plusargs("fast_lane=%d", only)) only = random_below(5) - 1;
    take_spacing();
    random_phases();
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    watch_on = 1'b1;
    bring_up(delays, "drift_overflow");

    // the gain counts from the speed-up, with every lane at its settled fill
    for (int k = 0; k < 4; k++) begin
      fast_lane[k] = only < 0 || only == k;
      fast_bits[k] = fast_lane[k];
      if (fast_lane[k]) lane_period[k] = core_period / (1.0 + fast_ppm * 1.0e-6);
    end
    fast_edge = cycle;
    watch_takes_losses = 1'b1;
    note($sformatf("%s %0.1f ppm fast from edge %0d, AM_SPACING %0d, depth %0d", fast_lane_text(), fast_ppm,
                   fast_edge, am_spacing, DEPTH));

    follow_overflows(-1);
    expect_register(8, underflows_seen, 32'h0000FFFF);
    finish_run(1'b0);
  endtask

  // overflows up to 600 payload words after a realignment, or to last_edge
  task automatic follow_overflows(longint last_edge);
    int handled;
    longint realigned_words;
    handled = 0;
    realigned_words = -1;
    relock_deadline = -1;
    while ((realigned_words < 0 || words_received < realigned_words + 600)
           && (last_edge < 0 || cycle < last_edge)) begin
      read_events();
      if (losses_seen == 0 && largest_gain() > DEPTH)
        fail($sformatf("no elastic overflow reported by a gain of %0d words (%s)", DEPTH,
                       watch_context()));
      if (pending_overflow_edge >= 0 && losses_seen == handled && cycle > pending_overflow_edge + 32)
        fail($sformatf("ELASTIC_EVENTS showed an overflow at edge %0d, and the codeword stream went on for 32 cycles",
                       pending_overflow_edge));

      if (losses_seen > handled) begin
        handled = losses_seen;
        pending_overflow_edge = -1;
        realigned_words = -1;
        relock_lanes = 4'd0;
        relock_deadline = loss_edge + relock_bound();
        check_elastic_loss(handled == 1);
      end

      if (relock_deadline >= 0) begin
        if (alignments > loss_alignments && cw_known) begin
          settle_after_alignment();
          relock_deadline = -1;
          realigned_words = words_received;
          note($sformatf("realigned %0d cycles after the loss at edge %0d", alignment_edge - loss_edge, loss_edge));
        end else if (cycle > relock_deadline) begin
          fail($sformatf("no realignment by edge %0d after the loss at edge %0d, %s", relock_deadline, loss_edge,
                         watch_context()));
        end
      end
    end
  endtask

  // A lost word drops the lock of its streams only at their next expected
  // marker, so the relock takes up to three marker periods. The overflow of
  // another lane while unaligned starts it again, but a lane that overflows
  // twice before the relock runs too fast for one.
  function automatic longint relock_bound();
    return 3 * marker_period() + 800;
  endfunction

  // Each overflow read is cleared at once, lane by lane, so that the next one
  // shows in a read of its own. An overflow read while the block was aligned
  // from the request to the reply must drop the alignment.
  task automatic read_events();
    logic [31:0] value;
    bit aligned;
    aligned = cw_framed && !realign_allowed;
    read_register(10, value);
    if (((value[3:0] | value[11:8]) & ~fast_bits) != 4'd0)
      fail($sformatf("ELASTIC_EVENTS %08h shows a lane that runs at the core rate", value));
    if (value[3:0] == 4'd0) return;
    overflow_read_edge = cycle;
    if (first_overflow_edge < 0) first_overflow_edge = cycle;
    if (relock_deadline >= 0 && (value[3:0] & ~relock_lanes) != 4'd0) begin
      relock_lanes |= value[3:0];
      relock_deadline = cycle + relock_bound();
    end
    if (aligned && cw_framed && !realign_allowed && pending_overflow_edge < 0) pending_overflow_edge = cycle;
    note($sformatf("ELASTIC_EVENTS %08h, %s", value, watch_context()));
    write_register(10, {28'd0, value[3:0]});
  endtask

  // the loss must come with an overflow read within 40 cycles of it, and the
  // first loss counts once
  task automatic check_elastic_loss(bit first);
    logic [31:0] status;
    logic [31:0] count;
    read_register(4, status);
    if (status[0])
      fail($sformatf("STATUS %08h: still aligned after the stream stopped at edge %0d", status, loss_edge));
    if (first) begin
      read_register(9, count);
      if (count[15:0] != 16'd1) fail($sformatf("REALIGN_COUNT %0d after the first loss", count[15:0]));
    end
    while (overflow_read_edge < loss_edge - 40 && cycle <= loss_edge + 40) read_events();
    if (overflow_read_edge < loss_edge - 40)
      fail($sformatf("no overflow in ELASTIC_EVENTS within 40 cycles of the stream stopping at edge %0d, %s",
                     loss_edge, watch_context()));
    note($sformatf("loss at edge %0d with the overflow read at edge %0d, %s", loss_edge, overflow_read_edge,
                   watch_context()));
  endtask

  // moving mean of the phase word
  always @(posedge core_clk) begin
    int sample;
    if (phase_mean_on) begin
      sample = $isunknown(dpll_phase) ? 0 : int'($signed(dpll_phase));
      phase_sum += sample - phase_samples[phase_index];
      phase_samples[phase_index] = sample;
      phase_index = (phase_index + 1) % PHASE_WINDOW;
      phase_mean = real'(phase_sum) / PHASE_WINDOW;
    end
  end

  // DPLL model
  function automatic real steer_limit(real ppm);
    if (ppm > lane_ppm + 400.0) return lane_ppm + 400.0;
    if (ppm < lane_ppm - 400.0) return lane_ppm - 400.0;
    return ppm;
  endfunction

  always @(posedge core_clk) begin
    int sample;
    if (steer_on) begin
      sample = $isunknown(dpll_phase) ? 0 : int'($signed(dpll_phase));
      steer_sum += sample - steer_samples[steer_index];
      steer_samples[steer_index] = sample;
      steer_index = (steer_index + 1) % STEER_WINDOW;
      steer_mean = real'(steer_sum) / STEER_WINDOW;
      steer_integral_ppm = steer_limit(steer_integral_ppm + 2.0e-6 * steer_mean);
      steer_offset_ppm = steer_limit(0.3 * steer_mean + steer_integral_ppm);
      core_period = period_ns / (1.0 + steer_offset_ppm * 1.0e-6);
      if (cycle % 10000 == 0)
        note($sformatf("DPLL at edge %0d: core %0.2f ppm, %0.2f ppm from the lanes, mean phase %0.1f bits",
                       cycle, steer_offset_ppm, steer_offset_ppm - lane_ppm, steer_mean));
    end
  end

  // events read back to back up to an edge
  task automatic watch_events(longint last_edge, string what);
    logic [31:0] value;
    while (cycle < last_edge) begin
      read_register(10, value);
      if (value[3:0] != 4'd0) fail($sformatf("ELASTIC_EVENTS %08h %s, %s", value, what, watch_context()));
    end
  endtask

  // lane reset in mid-traffic with the DPLL steering the core from power-up
  task automatic run_loop_reset();
    int delays [4] = '{0, 0, 0, 0};
    int lane;
    real width;
    int wait_cycles;
    int hold_cycles;
    int previous_count;
    longint released;
    longint primed_edge;
    if (!$value$plusargs("lane_ppm=%f", lane_ppm)) lane_ppm = -161.0;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 150000;
    take_spacing();
    random_phases();
    set_lane_rate(lane_ppm);
    lane = random_below(4);
    width = 2000.0 ** (random_below(1001) / 1000.0);
    wait_cycles = 2000 + random_below(60000);
    note($sformatf("lanes %0.1f ppm, AM_SPACING %0d; lane %0d reset for %0.1f ns, %0d cycles after priming",
                   lane_ppm, am_spacing, lane, width, wait_cycles));
    for (int index = 0; index < STEER_WINDOW; index++) steer_samples[index] = 0;
    steer_on = 1'b1;
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    watch_on = 1'b1;
    bring_up(delays, "loop_reset");
    note($sformatf("primed at edge %0d, %s", cycle, watch_context()));
    cycles(wait_cycles);

    // reset at a random point of a lane cycle
    previous_count = alignments;
    alignment_event();
    @(posedge rx_clk[lane]);
    #(lane_period[lane] * random_below(1000) / 1000.0);
    rx_rst_n[lane] = 1'b0;
    #(width);
    rx_rst_n[lane] = 1'b1;
    released = cycle;
    note($sformatf("lane %0d released at edge %0d, %s", lane, released, watch_context()));
    wait_alignment(previous_count, 3 * marker_period() + 1000, "loop_reset relock");
    note($sformatf("relock %0d cycles after the release", alignment_edge - released));
    settle_after_alignment();
    wait_words(1, 4000, "loop_reset second priming");
    primed_edge = cycle;
    gaps_are_errors = 1'b1;
    note($sformatf("primed again at edge %0d, %s", primed_edge, watch_context()));

    watch_events(primed_edge + hold_cycles, "after the relock");
    if (gaps_seen > 0)
      fail($sformatf("read rounds skipped after the second priming: %0d, the first at edge %0d", gaps_seen,
                     first_gap_edge));
    note($sformatf("no loss, no underflow and no skipped round for %0d cycles after the second priming",
                   hold_cycles));
    check_steady_registers(1);
    finish_run(1'b1);
  endtask

  // core clock running ahead of the lanes and then behind them, no DPLL
  task automatic run_core_ahead();
    int delays [4] = '{0, 0, 0, 0};
    real ppm;
    real fall;
    real least_fall;
    real speed_up_mean;
    longint speed_up_edge;
    longint slow_edge;
    bit skip_checked;
    if (!$value$plusargs("core_ppm=%f", ppm)) ppm = 50.0;
    take_spacing();
    random_phases();
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    watch_on = 1'b1;
    bring_up(delays, "core_ahead");
    phase_mean_on = 1'b1;
    cycles(2 * PHASE_WINDOW);

    // core fast, lanes at their rate
    core_ppm = ppm;
    core_period = period_ns / (1.0 + ppm * 1.0e-6);
    speed_up_edge = cycle;
    speed_up_mean = phase_mean;
    note($sformatf("core %0.1f ppm fast from edge %0d, mean phase %0.1f bits, AM_SPACING %0d, depth %0d", ppm,
                   speed_up_edge, speed_up_mean, am_spacing, DEPTH));

    // No round is skipped before every lane has used its CENTRE words of
    // reserve, which lowers the phase word by 376 bits each. A fifth of the
    // reserve is left for the ripple of the mean and a late pointer bit, and
    // 300 bits are asked for where the reserve is smaller.
    least_fall = 0.8 * 4 * LANE_CLIENT_BITS * elastic_centre;
    if (least_fall < 300.0) least_fall = 300.0;
    skip_checked = 1'b0;
    while (cycle < speed_up_edge + 140000) begin
      watch_events(cycle + 1, "with the core running ahead");
      if (first_skip_edge >= 0 && !skip_checked) begin
        skip_checked = 1'b1;
        fall = speed_up_mean - first_skip_mean;
        note($sformatf("first skipped round at edge %0d, %0d cycles after the speed-up, mean phase %0.1f bits",
                       first_skip_edge, first_skip_edge - speed_up_edge, first_skip_mean));
        if (fall < least_fall)
          fail($sformatf("read round skipped at edge %0d, mean phase %0.1f bits: %0.1f below the speed-up, not %0.0f",
                         first_skip_edge, first_skip_mean, fall, least_fall));
      end
    end
    fall = speed_up_mean - phase_mean;
    note($sformatf("core fast for %0d cycles: mean phase %0.1f bits, %0.1f bits below the speed-up, %0d rounds skipped",
                   cycle - speed_up_edge, phase_mean, fall, skips_seen));
    if (first_skip_edge < 0 && fall < least_fall)
      fail($sformatf("no read round skipped and the mean phase %0.1f bits below the speed-up, short of %0.0f", fall,
                     least_fall));

    // core slow, every lane gains on the reads
    core_ppm = -ppm;
    core_period = period_ns / (1.0 - ppm * 1.0e-6);
    for (int k = 0; k < 4; k++) fast_lane[k] = 1'b1;
    fast_bits = 4'hF;
    fast_ppm = ppm;
    fast_edge = cycle;
    slow_edge = cycle;
    // rounds may still be skipped while the lanes refill, so only a gap
    // inside a round or of 16 cycles counts as a loss
    watch_takes_losses = 1'b1;
    skips_allowed = 1'b1;
    note($sformatf("core %0.1f ppm slow from edge %0d, mean phase %0.1f bits", ppm, slow_edge, phase_mean));
    follow_overflows(slow_edge + 150000);
    if (first_overflow_edge >= 0)
      note($sformatf("first overflow read at edge %0d, %0d cycles after the slow-down, %0d losses", first_overflow_edge,
                     first_overflow_edge - slow_edge, losses_seen));
    else
      note($sformatf("no overflow in %0d cycles with the core slow, %s", cycle - slow_edge, watch_context()));
    expect_register(8, underflows_seen, 32'h0000FFFF);
    finish_run(1'b0);
  endtask
