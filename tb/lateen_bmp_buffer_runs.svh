  // block buffer at its depth, set points beyond it, and a core reset that
  // meets a request word

  // words of the current stream delivered to the block, counted from the
  // blocks presented, and the words of them not yet pulled
  function automatic longint delivered_words();
    return longint'(BLOCK_BITS) * stream_blocks / PAYLOAD_BITS;
  endfunction

  function automatic longint held_words();
    return delivered_words() - stream_word;
  endfunction

  function automatic bit elastic_value(int phase);
    return phase >= stream_elastic_floor() && phase <= stream_elastic_limit() && phase % LANE_CLIENT_BITS == 0;
  endfunction

  // The block buffer holds at most 128 words (fill_words 0 to 128), so the
  // word that would be its 129th drops the alignment like any other overflow.
  // The stream is lost: every pull is answered with frm_valid low and is not
  // an underflow until a new stream, from the next alignment, is primed.
  task automatic buffer_overflow_event();
    realign_allowed = 1'b1;
    realign_prompt = 1'b1;
    event_edge = cycle;
    stream_active = 1'b0;
    stream_lost = 1'b1;
    stream_switch = 1'b0;
    stream_fresh = 1'b0;
    primed_seen = 1'b0;
    phase_guard_edge = cycle + 32;
  endtask

  // Presents the current stream up to 128 held words and holds it there for
  // 30 cycles, where STATUS must read expected_status, then presents the word
  // that overflows the buffer. With pair_at_127 the stream is held at 127
  // words and 511 bits in the packer instead (255 blocks, with no word
  // pulled), and the next two blocks complete two words in one cycle, which
  // the buffer refuses together. Returns at the edge that drives the block
  // completing word 129, after buffer_overflow_event.
  task automatic deliver_to_overflow(logic [31:0] expected_status, bit check_full_phase, bit pair_at_127,
                                     string what);
    longint start;
    longint cap;
    longint first;
    int phase;
    start = cycle;
    cap = stream_word + (pair_at_127 ? 127 : 128);
    present_word_cap = cap;
    while (delivered_words() < cap) begin
      @(negedge core_clk);
      if (cycle - start > 2000) fail($sformatf("%s: %0d words not delivered in 2000 cycles", what, cap));
    end
    cycles(4);
    if (pair_at_127 && (stream_blocks != 255 || stream_word != 0))
      fail($sformatf("%s: held at %0d blocks with %0d words pulled, not at 255 blocks", what, stream_blocks,
                     stream_word));
    note($sformatf("%s: the block buffer holds %0d words (%0d blocks of the stream delivered)", what,
                   held_words(), stream_blocks));
    cycles(10);
    expect_register(4, expected_status);
    for (int index = 0; index < 8; index++) begin
      @(negedge core_clk);
      phase = $signed(dpll_phase);
      if (check_full_phase && phase != 32767)
        fail($sformatf("%s: dpll_phase %0d with %0d words in the block buffer, not 32767", what, phase,
                       held_words()));
      if (!check_full_phase && !elastic_value(phase))
        fail($sformatf("%s: dpll_phase %0d with the buffer not primed is not an elastic fill times %0d", what,
                       phase, LANE_CLIENT_BITS));
    end
    if (held_words() != cap - stream_word) fail($sformatf("%s: %0d words held, not %0d", what, held_words(),
                                                          cap - stream_word));
    while (block_queue.size() < 2) begin
      @(negedge core_clk);
      if (cycle - start > 4000) fail($sformatf("%s: no blocks to present", what));
    end
    present_word_cap = -1;
    while (delivered_words() <= stream_word + 128) begin
      @(negedge core_clk);
      if (cycle - start > 4000) fail($sformatf("%s: word 129 not delivered", what));
    end
    buffer_overflow_event();
    if (pair_at_127) begin
      if (stream_blocks != 257)
        fail($sformatf("%s: the blocks after the 255th were not presented together", what));
      note($sformatf("%s: blocks 255 and 256 of the stream (counted from 0) complete words 128 and 129 of the block buffer in one cycle",
                     what));
    end else begin
      first = stream_blocks;
      while (longint'(BLOCK_BITS) * (first - 1) / PAYLOAD_BITS - stream_word > 128) first--;
      note($sformatf("%s: block %0d of the stream (counted from 0) completes word 129 of the block buffer", what,
                     first - 1));
    end
  endtask

  // the loss shows on the codeword stream, and STATUS and REALIGN_COUNT show it
  // Counting the edge that samples the block completing word 129 as the
  // first, a full buffer's phase word of 32,767 is the elastic term alone
  // from the tenth edge (interface, section Full block buffer). A sample
  // taken half a cycle after edge n - 1 of that count is what the DPLL and the
  // decoder take at edge n.
  task automatic check_overflow_loss(int realigns, bit from_full, string what);
    longint start;
    int phase;
    int idle;
    int edge_number;
    start = cycle;
    idle = 0;
    edge_number = 1;
    while (idle < 8 || edge_number < 10) begin
      @(negedge core_clk);
      edge_number = int'(cycle - start) + 1;
      phase = $signed(dpll_phase);
      idle = dec_cw_valid ? 0 : idle + 1;
      if (from_full && edge_number < 10 && phase != 32767)
        fail($sformatf("%s: dpll_phase %0d at edge %0d after the block completing word 129 was sampled, not 32767 before the tenth",
                       what, phase, edge_number));
      if ((!from_full || edge_number >= 10) && !elastic_value(phase))
        fail($sformatf("%s: dpll_phase %0d at edge %0d after the block completing word 129 was sampled, not the elastic term",
                       what, phase, edge_number));
      if (edge_number > 25)
        fail($sformatf("%s: no loss of alignment %0d edges after the block completing word 129 was sampled (dpll_phase %0d, dec_cw_valid %0d)",
                       what, edge_number, phase, dec_cw_valid));
    end
    note($sformatf("%s: alignment dropped, codeword stream idle from edge %0d after the block completing word 129",
                   what, edge_number - 7));
    expect_register(4, 32'h000000F0);
    expect_register(9, realigns);
  endtask

  // random blocks while the block is certainly unaligned, once the blocks of
  // the lost stream are presented
  task automatic junk_until_marker();
    longint start;
    longint ahead;
    start = cycle;
    while (block_queue.size() > 0) begin
      @(negedge core_clk);
      if (cycle - start > 200) fail("the blocks of the lost stream were not presented");
    end
    ahead = cycles_to_marker();
    if (ahead > 8) junk_blocks = int'(ahead - 8);
  endtask

  // no pulls until the framer has missed the given words of client data, with
  // the lanes and the decoder running; the buffer overflows at its 129th word
  task automatic buffer_overflow_turn(int hold_words, int realigns, string what);
    longint stop_edge;
    longint resume_edge;
    int previous_count;
    wait_quiet_markers(300);
    pull_mode = PULL_NONE;
    stop_edge = cycle;
    resume_edge = stop_edge + (longint'(hold_words) * 278528 + 205599) / 205600;
    cycles(5);
    note($sformatf("%s: pulls stopped with %0d words held", what, held_words()));
    previous_count = alignments;
    deliver_to_overflow(32'h000000F3, 1'b1, 1'b0, what);
    check_overflow_loss(realigns, 1'b1, what);
    junk_until_marker();
    if (cycle >= resume_edge) fail($sformatf("%s: pulls resumed late", what));
    while (cycle < resume_edge) cycles(1);
    pull_mode = PULL_CLIENT;
    note($sformatf("%s: pulls resumed after %0d words of client data", what, hold_words));
    wait_alignment(previous_count, 2 * marker_period() + 600, what);
    note($sformatf("%s: aligned again %0d cycles after the pulls stopped", what, alignment_edge - stop_edge));
    settle_after_alignment();
    wait_words(150, 4000, {what, ", new stream"});
    expect_register(4, 32'h000000F3);
    expect_register(8, 0);
    expect_register(9, realigns);
  endtask

  task automatic run_buffer_overflow();
    int delays [4] = '{0, 0, 0, 0};
    int realigns;
    random_phases();
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    bring_up(delays, "buffer_overflow");
    wait_words(200, 4000, "buffer_overflow settling");
    check_steady_registers(0);
    realigns = 0;
    buffer_overflow_turn(262, ++realigns, "no pulls for 262 words");
    buffer_overflow_turn(188, ++realigns, "no pulls for 188 words");
    check_steady_registers(realigns);
    check_run_end(1'b1);
  endtask

  // staging loss
  // With pulls in every cycle each bank is read in every other cycle and can
  // store a staged word only in the others, while two blocks a cycle bring a
  // second word about every 256 cycles. A backlog of decoded blocks keeps
  // two a cycle coming long enough for a bank's staging to overflow.
  task automatic run_buffer_staging();
    int delays [4] = '{0, 0, 0, 0};
    int backlog = 1200;
    int held;
    int previous_count;
    longint start;
    longint returned_edge;
    longint loss_edge;
    int idle;
    longint words_before;
    string sign;
    random_phases();
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    bring_up(delays, "buffer_staging");
    wait_words(200, 4000, "buffer_staging settling");
    check_steady_registers(0);

    // hold the decoder's returns and the pulls until the backlog is queued
    @(negedge core_clk);
    present_mode = PRESENT_MANUAL;
    present_request = 0;
    pull_mode = PULL_NONE;
    start = cycle;
    while (block_queue.size() < backlog) begin
      @(negedge core_clk);
      if (cycle - start > 2000) fail($sformatf("buffer_staging: %0d blocks not queued in 2000 cycles", backlog));
    end
    held = int'(held_words());
    note($sformatf("buffer_staging: %0d blocks queued in %0d cycles, %0d words held", block_queue.size(),
                   cycle - start, held));
    if (held > 96) fail($sformatf("buffer_staging: %0d words held before the backlog is returned", held));
    expect_register(4, 32'h000000F3);
    previous_count = alignments;

    // two blocks a cycle and a pull in every cycle until the loss
    @(negedge core_clk);
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_EVERY;
    returned_edge = cycle;
    forever begin
      @(negedge core_clk);
      // the next edge samples a codeword stream stopped inside a read round
      // or a pull that went unanswered
      if (!dec_cw_valid && cw_symbols % 160 != 0) begin
        sign = "the codeword stream stopped inside a read round";
        break;
      end
      if (pull_history[2] && !frm_valid) begin
        sign = "a pull answered with frm_valid 0";
        break;
      end
      if (held_words() >= 127)
        fail($sformatf("buffer_staging: %0d words held with no loss", held_words()));
      if (block_queue.size() < 2) fail("buffer_staging: the backlog ran out before a staging loss");
      if (cycle - returned_edge > 3000) fail("buffer_staging: no staging loss in 3000 cycles");
    end
    loss_edge = cycle;
    note($sformatf("buffer_staging: %s %0d cycles after the backlog was released, %0d words held, %0d blocks still queued",
                   sign, loss_edge - returned_edge, held_words(), block_queue.size()));

    // The codeword stream stops before the last pulls taken ahead of the loss
    // are answered, so the stream stays active up to the first unanswered
    // pull and every word before it is still compared.
    realign_allowed = 1'b1;
    realign_prompt = 1'b1;
    event_edge = cycle;
    words_before = words_received;
    while (!(pull_history[2] && !frm_valid)) begin
      @(negedge core_clk);
      if (cycle - loss_edge > 10) fail("buffer_staging: pulls still answered 10 cycles after the loss showed");
    end
    buffer_overflow_event();
    note($sformatf("buffer_staging: %0d words delivered after the loss showed, first pull answered with frm_valid 0 %0d cycles after it",
                   words_received - words_before, cycle - loss_edge));

    // the loss shows on the codeword stream, STATUS and REALIGN_COUNT
    idle = 0;
    while (idle < 8 || cycle - loss_edge < 16) begin
      @(negedge core_clk);
      idle = dec_cw_valid ? 0 : idle + 1;
      if (cycle - loss_edge > 25 && idle < 8)
        fail("buffer_staging: the codeword stream did not stop for 8 cycles within 25 cycles of the loss");
      if (cycle - loss_edge >= 8 && !elastic_value($signed(dpll_phase)))
        fail($sformatf("buffer_staging: dpll_phase %0d %0d cycles after the loss is not the elastic term",
                       $signed(dpll_phase), cycle - loss_edge));
    end
    if (cycles_to_marker() < 200) fail("buffer_staging: the loss came too close to the next marker to read STATUS");
    expect_register(4, 32'h000000F0);
    expect_register(9, 1);
    expect_register(8, 0);
    pull_mode = PULL_CLIENT;

    // Blocks of the lost stream are dropped when they cannot all be presented
    // well before the next marker, to avoid presenting them to a block that
    // may already have aligned again.
    while (block_queue.size() > 0 && cycles_to_marker() > 40) @(negedge core_clk);
    if (block_queue.size() > 0) begin
      note($sformatf("buffer_staging: %0d blocks of the lost stream dropped ahead of the next marker",
                     block_queue.size()));
      block_queue.delete();
      pair_queue.delete();
    end
    junk_until_marker();

    // the new stream
    wait_alignment(previous_count, 2 * marker_period() + 600, "buffer_staging");
    note($sformatf("buffer_staging: aligned again %0d cycles after the loss",
                   alignment_edge - loss_edge));
    settle_after_alignment();
    wait_words(150, 4000, "buffer_staging, new stream");
    expect_register(4, 32'h000000F3);
    expect_register(8, 0);
    check_steady_registers(1);
    check_run_end(1'b1);
  endtask

  // the first block of the stream that the last alignment started
  task automatic wait_new_stream(string what);
    longint start;
    start = cycle;
    while (!stream_active || stream_pair != cw_first_pair || stream_lost) begin
      @(negedge core_clk);
      if (cycle - start > 200) fail($sformatf("%s: no block presented after the alignment", what));
    end
  endtask

  // set points the buffer cannot hold
  // SETPOINT / 512 words of 129 or more never fit, so the buffer never primes:
  // each stream overflows at its 129th word, every loss is counted, and every
  // pull is answered with frm_valid low without an underflow. 65,536 to
  // 66,047 bits prime at 128 words.
  task automatic run_setpoint_high();
    int delays [4] = '{0, 0, 0, 0};
    int setpoints [3] = '{66048, 94376, 131071};
    int losses [3] = '{2, 1, 1};
    int realigns;
    int previous_count;
    longint start;
    string what;
    random_phases();
    present_mode = PRESENT_STEADY;
    pull_mode = PULL_CLIENT;
    bring_up(delays, "setpoint_high");
    wait_words(100, 4000, "setpoint_high settling");
    realigns = 0;

    // the first set point, then CONTROL.realign with the framer pulling; the
    // buffer is primed until the realignment
    alignment_event();
    write_register(3, setpoints[0]);
    previous_count = alignments;
    write_register(1, 1);
    realigns++;
    phase_guard_edge = cycle + 32;
    foreach (setpoints[turn]) begin
      // the next set point is written while the block is unaligned after a loss
      if (turn > 0) write_register(3, setpoints[turn]);
      for (int loss = 0; loss < losses[turn]; loss++) begin
        what = $sformatf("SETPOINT %0d, stream %0d", setpoints[turn], loss + 1);
        wait_alignment(previous_count, 3 * marker_period() + 600, what);
        settle_after_alignment();
        wait_new_stream(what);
        previous_count = alignments;
        // the second stream at 66,048 overflows with two words at 127
        deliver_to_overflow(32'h000000F1, 1'b0, loss == 1, what);
        check_overflow_loss(++realigns, 1'b0, what);
        junk_until_marker();
      end
      expect_register(8, 0);
    end

    // 128 words: primes once the buffer is full
    // the set point is written while the block is unaligned after the last loss
    what = "SETPOINT 66047";
    write_register(3, 66047);
    pull_mode = PULL_EVERY;
    wait_alignment(previous_count, 3 * marker_period() + 600, what);
    settle_after_alignment();
    wait_new_stream(what);
    start = cycle;
    present_word_cap = 128;
    while (delivered_words() < 128) begin
      @(negedge core_clk);
      if (cycle - start > 2000) fail($sformatf("%s: 128 words not delivered", what));
    end
    start = cycle;
    while (!primed_seen) begin
      @(negedge core_clk);
      if (cycle - start > 16)
        fail($sformatf("%s: no frm_valid within 16 cycles of the 128th word, with pulls every cycle", what));
    end
    note($sformatf("%s: first payload word %0d cycles after the 128th word was delivered", what, cycle - start));
    expect_register(4, 32'h000000F3);
    present_word_cap = -1;
    while (held_words() > 64) cycles(1);
    pull_mode = PULL_CLIENT;
    wait_words(200, 4000, what);
    check_steady_registers(realigns);
    check_run_end(1'b1);
  endtask

  // a core reset asserted inside the cycle in which the header of a write is
  // offered: cfg_in_ready is 0 from the first edge after the assertion (the
  // per-cycle check), the header is offered again after the release and taken
  // at the second edge, and the write is done and reads back
  task automatic run_reset_request();
    int delays [4] = '{-1, -1, -1, -1};
    real widths [6];
    real fractions [7] = '{0.02, 0.17, 0.38, 0.5, 0.63, 0.81, 0.98};
    int addresses [4] = '{3, 2, 8, 9};
    logic [31:0] masks [4] = '{32'h1FFFF, 32'h1FFF, 32'hFFFF, 32'hFFFF};
    logic [31:0] resets [4] = '{32'd32768, 32'd4096, 32'd0, 32'd0};
    logic [31:0] words [$];
    logic [31:0] reply [$];
    logic [31:0] header;
    logic [31:0] value;
    int turn;
    int address;
    int previous;
    longint start;
    widths = '{0.5, core_period, 2 * core_period, 3 * core_period, 10 * core_period, 37.3 * core_period};
    random_phases();
    start_run(delays);
    turn = 0;
    previous = -1;
    foreach (widths[w])
      foreach (fractions[f]) begin
        address = turn % 4;
        value = (32'h0000_5A5A + 32'd977 * turn) & masks[address];
        cfg_tag = cfg_tag + 12'd1;
        header = {4'd1, cfg_tag, 16'(addresses[address])};
        words.delete();
        words.push_back(header);
        words.push_back(value);
        if (cfg_queue.size() != 0 || cfg_busy) fail("configuration port not idle before a reset turn");

        // queued half a cycle before edge N, so that the header is first
        // offered in the cycle after edge N
        @(posedge core_clk);
        #(0.5 * core_period);
        fork
          request(words, reply);
        join_none
        @(posedge core_clk);
        #(fractions[f] * core_period);
        if (cfg_in_valid !== 1'b1 || cfg_in_last !== 1'b0 || cfg_in_data !== header)
          fail("the write header is not on the port in the cycle of the reset");
        if (cfg_queue.size() != 2) fail("the header was taken before the reset");
        core_reset_event();
        core_rst_n = 1'b0;
        #(widths[w]);
        core_rst_n = 1'b1;
        start = cycle;
        while (cfg_first_taken_edge <= 0) begin
          @(posedge core_clk);
          if (cycle - start > 80) fail("the write header was not taken after the core reset");
        end
        if (cfg_first_taken_edge != release_edge + 1)
          fail($sformatf("write header taken at edge %0d, the core left reset at edge %0d",
                         cfg_first_taken_edge, release_edge));
        while (reply.size() == 0) begin
          @(posedge core_clk);
          if (cycle - start > 120) fail("no reply to the write after the core reset");
        end
        if (reply.size() != 1 || reply[0] !== (header & 32'hFFFF_0000))
          fail($sformatf("write after a core reset %0.2f ns long at %0.2f of the cycle: reply %p", widths[w],
                         fractions[f], reply));
        expect_register(addresses[address], value);
        if (previous >= 0 && previous != address)
          expect_register(addresses[previous], resets[previous]);
        note($sformatf("core reset of %0.2f ns from %0.3f ns after the edge that offered the header: write of register %02h taken at the second edge after the release, read back",
                       widths[w], fractions[f] * core_period, addresses[address]));
        previous = address;
        reply.delete();
        turn++;
        cycles(3);
      end
    note($sformatf("%0d core resets in the cycle of a write header", turn));

    // traffic after the last reset, from the registers' reset values
    write_register(3, 32768);
    write_register(2, am_spacing);
    lanes_on();
    wait_alignment(0, search_bound(), "reset_request alignment");
    settle_after_alignment();
    wait_words(60, 4000, "reset_request priming");
    check_steady_registers(0);
    check_run_end(1'b1);
  endtask

  // block_buffer run
  // Each sequence after the first starts as a run does: core and lanes in
  // reset, lane clocks restarted at new phases, the bench's bookkeeping and
  // random state as at time 0, and its own case loaded. The core reset
  // returns every register to its reset value, so the counts start from 0.
  function automatic string buffer_sequence_case(string name);
    case (name)
      "buffer_overflow", "buffer_staging": return "workload";
      "setpoint_high": return "reset_core";
      "reset_request": return "config";
      default: return "";
    endcase
  endfunction

  task automatic restart_bench(string next_case);
    if (cfg_queue.size() != 0 || cfg_busy) fail("configuration port not idle at the end of a sequence");
    pull_mode = PULL_NONE;
    cycles(4);
    @(negedge core_clk);
    core_reset_event();
    junk_blocks = 0;
    lanes_off();
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    cycles(4);
    for (int k = 0; k < 4; k++) lane_clock_on[k] = 1'b0;
    cycles(4);
    clear_bench();
    random_state = 64'(seed) * 64'h2545F4914F6CDD1D;
    case_name = next_case;
    load_case();
    check_generator();
  endtask

  task automatic run_block_buffer();
    string names [$];
    string list;
    string next_case;
    int start;
    names = '{"buffer_overflow", "setpoint_high", "buffer_staging", "reset_request"};

    // +sequences=NAME,NAME runs only those, in that order
    if ($value$plusargs("sequences=%s", list)) begin
      names.delete();
      start = 0;
      for (int index = 0; index <= list.len(); index++)
        if (index == list.len() || list[index] == ",") begin
          names.push_back(list.substr(start, index - 1));
          start = index + 1;
        end
    end

    foreach (names[index]) begin
      next_case = buffer_sequence_case(names[index]);
      if (next_case == "") fail({"unknown block_buffer sequence ", names[index]});
      if (index > 0) restart_bench(next_case);
      else if (next_case != case_name) begin
        case_name = next_case;
        load_case();
        check_generator();
      end
      note($sformatf("sequence %s, case %s", names[index], case_name));
      case (names[index])
        "buffer_overflow": run_buffer_overflow();
        "setpoint_high": run_setpoint_high();
        "buffer_staging": run_buffer_staging();
        "reset_request": run_reset_request();
      endcase
    end
    note($sformatf("%0d block buffer sequences passed", names.size()));
    $display("BENCH PASS");
    $finish;
  endtask
