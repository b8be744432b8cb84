`timescale 1ns / 1ps

// the deskew front end of four lanes around deskew_control
module deskew_control_tb;

  localparam int SPACING = 21;
  localparam int PERIOD = SPACING * 68;
  localparam int PERIOD_CYCLES = PERIOD * 4 / 10;
  // a whole run ends at about 31,900 ns (the PASS line gives the time)
  localparam real WATCHDOG_NS = 200000.0;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    lane_ready = 4'h0;
  logic [399:0]  word_data [4];
  logic [3:0]    word_valid = 4'h0;
  logic [3:0]    elastic_overflow = 4'h0;
  logic          force_realign = 1'b0;
  logic [15:0]   marker_flip = '0;
  logic [63:0]   position_flip = '0;

  wire  [1599:0] stream_data;
  wire  [15:0]   stream_valid;
  wire  [15:0]   stream_marker;
  wire  [63:0]   stream_marker_pos;
  wire  [15:0]   stream_locked;
  wire  [63:0]   stream_lane;
  wire  [3:0]    lock_lost;
  wire  [15:0]   marker_seen;
  wire  [63:0]   marker_pos;
  wire  [15:0]   avail;
  wire  [3:0]    sb_overflow;
  wire  [1599:0] rd_data;
  wire  [15:0]   rd_marker;
  wire  [63:0]   rd_marker_pos;
  wire  [3:0]    rd_valid;
  wire  [1:0]    phase;
  wire           deskew_load;
  wire           round_go;
  wire           aligned;
  wire  [63:0]   slip;
  wire  [15:0]   stream_lane_hi;
  wire  [63:0]   stream_of_lane;
  wire           realign;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    lane_align u_align (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .lane_ready        (lane_ready[k]),
      .word_data         (word_data[k][99:0]),
      .word_valid        (word_valid[k]),
      .am_spacing        (13'(SPACING)),
      .stream_data       (stream_data[400*k +: 400]),
      .stream_valid      (stream_valid[4*k +: 4]),
      .stream_marker     (stream_marker[4*k +: 4]),
      .stream_marker_pos (stream_marker_pos[16*k +: 16]),
      .stream_locked     (stream_locked[4*k +: 4]),
      .stream_lane       (stream_lane[16*k +: 16]),
      .lock_lost         (lock_lost[k])
    );

    skew_buffer u_skew (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .lane_ready        (lane_ready[k]),
      .stream_data       (stream_data[400*k +: 400]),
      .stream_valid      (stream_valid[4*k +: 4]),
      .stream_marker     (stream_marker[4*k +: 4]),
      .stream_marker_pos (stream_marker_pos[16*k +: 16]),
      .phase             (phase),
      .deskew_load       (deskew_load),
      .round_go          (round_go),
      .aligned           (aligned),
      .marker_seen       (marker_seen[4*k +: 4]),
      .marker_pos        (marker_pos[16*k +: 16]),
      .avail             (avail[4*k +: 4]),
      .overflow          (sb_overflow[k]),
      .rd_data           (rd_data[400*k +: 400]),
      .rd_marker         (rd_marker[4*k +: 4]),
      .rd_marker_pos     (rd_marker_pos[16*k +: 16]),
      .rd_valid          (rd_valid[k])
    );
  end

  deskew_control dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .lane_ready       (lane_ready),
    .stream_locked    (stream_locked),
    .stream_lane      (stream_lane),
    .marker_seen      (marker_seen),
    .marker_pos       (marker_pos),
    .avail            (avail),
    .sb_overflow      (sb_overflow),
    .lock_lost        (lock_lost),
    .elastic_overflow (elastic_overflow),
    .buffer_overflow  (1'b0),
    .force_realign    (force_realign),
    .rd_marker        (rd_marker ^ marker_flip),
    .rd_marker_pos    (rd_marker_pos ^ position_flip),
    .rd_valid         (rd_valid[0]),
    .phase            (phase),
    .deskew_load      (deskew_load),
    .round_go         (round_go),
    .round_skip       (),
    .aligned          (aligned),
    .slip             (slip),
    .stream_lane_hi   (stream_lane_hi),
    .stream_of_lane   (stream_of_lane),
    .realign          (realign)
  );

  always #0.5 clk = ~clk;

  // lane content: PCS lane lanes[k][q] sits at interleave position q of
  // SerDes lane k, delay symbols late, after bit_shift[k] filler bits
  int     lanes [4][4];
  int     delay [4][4];
  int     bit_shift [4] = '{3, 7, 0, 9};
  int     broken_lane = -1;
  longint broken_period = -1;
  longint word_index [4];
  bit     stall [4] = '{0, 0, 0, 0};
  int     errors = 0;
  longint cycle = 0;

  function automatic logic [9:0] pcs_symbol(int lane, longint index);
    longint offset;
    if (index < 0) return 10'((index * 13 + lane * 7) & 1023);
    offset = index % PERIOD;
    if (lane == broken_lane && index / PERIOD == broken_period && offset == 1) return 10'h000;
    case (offset)
      0: return 10'h2B5;
      1: return 10'h0D3;
      2: return 10'h3C6;
      3: return 10'h159;
      4: return {1'b0, 4'(lane), 1'b1, ~4'(lane)};
      default: begin
        if (offset < 12) return 10'h155;
        return 10'((offset * 37 + lane * 101 + 5) & 1023);
      end
    endcase
  endfunction

  function automatic logic [99:0] serdes_word(int k, longint w);
    logic [99:0] word;
    for (int j = 0; j < 100; j++) begin
      longint bit_index;
      longint n;
      int     q;
      logic [9:0] symbol;
      bit_index = 100 * w + j - bit_shift[k];
      if (bit_index < 0) begin
        word[j] = 1'b1;
      end else begin
        n = bit_index / 10;
        q = int'(n % 4);
        symbol = pcs_symbol(lanes[k][q], n / 4 - delay[k][q]);
        word[j] = symbol[bit_index % 10];
      end
    end
    return word;
  endfunction

  // every lane delivers a word each cycle, a stalled lane drops its words
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        word_index[k] = 0;
        word_valid[k] <= 1'b0;
      end else begin
        word_data[k] <= {300'd0, serdes_word(k, word_index[k])};
        word_valid[k] <= !stall[k];
        word_index[k]++;
      end
    end
  end

  // deskewed symbols of every stream against the lane content
  logic [99:0] previous_word [16];
  int          round_number = -1;
  int          realign_count = 0;
  int          data_errors = 0;

  always @(posedge clk) begin
    if (realign) realign_count++;
    if (!aligned) begin
      round_number = -1;
    end else if (rd_valid[0]) begin
      round_number++;
      for (int s = 0; s < 16; s++) begin
        logic [199:0] pair;
        int           lane;
        lane = int'(stream_lane[4*s +: 4]);
        pair = {rd_data[100*s +: 100], previous_word[s]};
        if (round_number == 0) begin
          if (!rd_marker[s] || rd_marker_pos[4*s +: 4] != slip[4*s +: 4]) begin
            $display("stream %0d: first round holds no marker at its slip", s);
            data_errors++;
          end
        end else begin
          for (int j = 0; j < 10; j++) begin
            logic [9:0] expected;
            expected = pcs_symbol(lane, (10 * (round_number - 1) + j) % PERIOD);
            if (pair[10 * (slip[4*s +: 4] + j) +: 10] != expected && lane != broken_lane) begin
              if (data_errors < 10) $display("round %0d stream %0d lane %0d symbol %0d: %h, expected %h", round_number, s, lane,
                                             j, pair[10 * (slip[4*s +: 4] + j) +: 10], expected);
              data_errors++;
            end
          end
        end
        previous_word[s] = rd_data[100*s +: 100];
      end
    end
  end

  task automatic setup(int largest);
    int order [16];
    for (int l = 0; l < 16; l++) order[l] = (l * 7 + 3) % 16;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        lanes[k][q] = order[4 * k + q];
        delay[k][q] = ((k * 4 + q) * 211) % (largest + 1);
      end
    end
    // the two extremes share SerDes lane 0
    delay[0][1] = 0;
    delay[0][2] = largest;
  endtask

  task automatic wait_aligned(int limit, string label, output int cycles);
    cycles = 0;
    while (!aligned && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!aligned) begin
      $display("%s: not aligned after %0d cycles, locked %h", label, cycles, stream_locked);
      errors++;
    end
  endtask

  task automatic check_map(string label);
    for (int s = 0; s < 16; s++) begin
      int lane;
      lane = int'(stream_lane[4*s +: 4]);
      if (stream_of_lane[4*lane +: 4] != 4'(s) || stream_lane_hi[s] != stream_lane[4*s+3]) begin
        $display("%s: lane map wrong for stream %0d", label, s);
        errors++;
      end
    end
  endtask

  task automatic hold_and_check(int cycles, string label);
    int losses_before;
    losses_before = realign_count;
    data_errors = 0;
    repeat (cycles) @(posedge clk);
    if (!aligned || realign_count != losses_before || data_errors != 0 || round_number < cycles / 4 - 4) begin
      $display("%s: aligned %0d, %0d losses, %0d data errors, %0d rounds", label, aligned, realign_count - losses_before,
               data_errors, round_number);
      errors++;
    end
  endtask

  task automatic expect_loss(string label, int limit);
    int waited;
    waited = 0;
    while (aligned && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    #0.1;
    if (aligned || realign_count == 0) begin
      $display("%s: alignment kept", label);
      errors++;
    end
    $display("%s: alignment lost after %0d cycles", label, waited);
  endtask

  task automatic start_run(int largest);
    rst_n = 1'b0;
    lane_ready = 4'h0;
    setup(largest);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    lane_ready = 4'hF;
  endtask

  initial begin
    int cycles;

    // skew of 191 cycles, two extremes on one SerDes lane
    start_run(477);
    wait_aligned(12 * PERIOD_CYCLES + 6000, "skew 191", cycles);
    $display("skew 191 cycles: aligned after %0d cycles", cycles);
    check_map("skew 191");
    hold_and_check(4 * PERIOD_CYCLES, "skew 191");

    // write of CONTROL.realign
    realign_count = 0;
    @(negedge clk);
    force_realign = 1'b1;
    @(negedge clk);
    force_realign = 1'b0;
    expect_loss("force_realign", 4);
    wait_aligned(3 * PERIOD_CYCLES, "after force_realign", cycles);
    $display("force_realign: aligned again after %0d cycles", cycles);
    hold_and_check(2 * PERIOD_CYCLES, "after force_realign");

    // elastic buffer overflow
    realign_count = 0;
    @(negedge clk);
    elastic_overflow = 4'h4;
    @(negedge clk);
    elastic_overflow = 4'h0;
    expect_loss("elastic overflow", 4);
    wait_aligned(3 * PERIOD_CYCLES, "after elastic overflow", cycles);
    hold_and_check(PERIOD_CYCLES, "after elastic overflow");

    // lane reset status
    realign_count = 0;
    @(negedge clk);
    lane_ready[2] = 1'b0;
    expect_loss("lane_ready", 4);
    repeat (30) @(posedge clk);
    lane_ready[2] = 1'b1;
    wait_aligned(4 * PERIOD_CYCLES, "after lane_ready", cycles);
    $display("lane_ready: aligned again after %0d cycles", cycles);
    hold_and_check(PERIOD_CYCLES, "after lane_ready");

    // a missing marker drops the lock of its stream
    realign_count = 0;
    broken_lane = lanes[3][1];
    broken_period = (word_index[3] * 10 / 4) / PERIOD + 2;
    expect_loss("lock loss", 4 * PERIOD_CYCLES);
    if (&stream_locked) begin
      $display("lock loss: every stream still locked");
      errors++;
    end
    wait_aligned(4 * PERIOD_CYCLES, "after lock loss", cycles);
    broken_lane = -1;
    hold_and_check(PERIOD_CYCLES, "after lock loss");

    // marker flag and position disagree in one round
    realign_count = 0;
    wait (rd_valid[0] && rd_marker[5]);
    marker_flip[5] = 1'b1;
    @(posedge clk);
    #0.1 marker_flip = '0;
    expect_loss("marker flag", 8);
    wait_aligned(3 * PERIOD_CYCLES, "after marker flag", cycles);
    wait (rd_valid[0] && rd_marker[9]);
    position_flip[4*9 +: 4] = 4'h1;
    @(posedge clk);
    #0.1 position_flip = '0;
    expect_loss("marker position", 8);
    wait_aligned(3 * PERIOD_CYCLES, "after marker position", cycles);
    hold_and_check(PERIOD_CYCLES, "after marker position");

    // a stalled lane stops the rounds and the other lanes overflow
    realign_count = 0;
    @(negedge clk);
    stall[1] = 1'b1;
    begin
      int waited;
      bit seen_overflow;
      waited = 0;
      seen_overflow = 0;
      while (aligned && waited < 700) begin
        @(posedge clk);
        seen_overflow |= (|sb_overflow);
        waited++;
      end
      if (aligned || !seen_overflow) begin
        $display("skew buffer overflow: aligned %0d, overflow %0d", aligned, seen_overflow);
        errors++;
      end
      $display("skew buffer overflow: alignment lost after %0d cycles", waited);
    end
    stall[1] = 1'b0;
    wait_aligned(6 * PERIOD_CYCLES, "after overflow", cycles);
    hold_and_check(PERIOD_CYCLES, "after overflow");

    // the window rule: 280 cycles of skew never align
    start_run(700);
    cycles = 0;
    while (!(&stream_locked) && cycles < 12 * PERIOD_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8 * PERIOD_CYCLES) @(posedge clk);
    if (aligned || deskew_load || !(&stream_locked)) begin
      $display("skew 280: aligned %0d, locked %h", aligned, stream_locked);
      errors++;
    end
    $display("skew 280 cycles: locked %h, not aligned", stream_locked);

    if (errors != 0) begin
      $fatal(1, "FAIL deskew_control_tb: %0d errors", errors);
    end
    $display("PASS deskew_control_tb at %0.1f ns", $realtime);
    $finish;
  end

  // a step that waits for an event that never comes fails rather than hangs
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "FAIL deskew_control_tb: still running at %0.1f ns", $realtime);
  end

endmodule
