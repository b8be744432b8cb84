`timescale 1ns / 1ps

module slip_crossbar_tb;

  localparam int PAIR = 1088;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic aligned = 1'b0;
  logic [1599:0] rd_data = '0;
  logic rd_valid = 1'b0;
  logic [63:0] slip = '0;
  logic [15:0] stream_lane_hi = '0;
  logic [63:0] stream_of_lane = '0;

  wire [479:0] head;
  wire head_valid;
  wire [1:0] head_phase;
  wire head_first;
  wire [399:0] dec_cw_data;
  wire dec_cw_valid;
  wire dec_cw_start;
  wire [2:0] dec_cw_offset;

  always #0.4705 clk = ~clk;

  symbol_slip u_slip (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .aligned        (aligned),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .slip           (slip),
    .stream_lane_hi (stream_lane_hi),
    .head           (head),
    .head_valid     (head_valid),
    .head_phase     (head_phase),
    .head_first     (head_first)
  );

  lane_crossbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .aligned        (aligned),
    .head           (head),
    .head_valid     (head_valid),
    .head_phase     (head_phase),
    .head_first     (head_first),
    .stream_of_lane (stream_of_lane),
    .dec_cw_data    (dec_cw_data),
    .dec_cw_valid   (dec_cw_valid),
    .dec_cw_start   (dec_cw_start),
    .dec_cw_offset  (dec_cw_offset)
  );

  // episode state
  int episode = 0;
  int lane_of_stream [16];
  int slip_of_stream [16];
  int errors = 0;
  int words_seen = 0;
  int heads_seen = 0;
  int starts_seen = 0;
  int head_round = -1;
  int expected_phase = 0;

  function automatic logic [9:0] mix(int a, int b);
    int unsigned x;
    x = a * 32'h9E3779B1 + b * 32'h85EBCA77 + 32'h1234567;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[9:0];
  endfunction

  // reference codeword stream
  function automatic logic [9:0] codeword_symbol(int i);
    return mix(episode, i);
  endfunction

  // stream position t, marker at slip_of_stream
  function automatic logic [9:0] stream_symbol(int s, int t);
    int m;
    m = t - slip_of_stream[s];
    if (m < 0)
      return mix(episode + 1000, s * 64 + t);
    return codeword_symbol(16 * m + lane_of_stream[s]);
  endfunction

  task automatic new_map();
    int order [16];
    int k;
    int temp;
    for (int l = 0; l < 16; l++)
      order[l] = l;
    for (int l = 15; l > 0; l--) begin
      k = $urandom_range(l, 0);
      temp = order[l];
      order[l] = order[k];
      order[k] = temp;
    end
    // order[l] is the stream of PCS lane l
    for (int l = 0; l < 16; l++) begin
      lane_of_stream[order[l]] = l;
      stream_of_lane[4 * l +: 4] = order[l][3:0];
    end
    for (int s = 0; s < 16; s++) begin
      slip_of_stream[s] = $urandom_range(9, 0);
      slip[4 * s +: 4] = slip_of_stream[s][3:0];
      stream_lane_hi[s] = lane_of_stream[s] >= 8;
    end
  endtask

  task automatic read_word(int w);
    rd_valid = 1'b1;
    for (int s = 0; s < 16; s++)
      for (int q = 0; q < 10; q++)
        rd_data[100 * s + 10 * q +: 10] = stream_symbol(s, 10 * w + q);
    @(negedge clk);
    rd_valid = 1'b0;
    rd_data = {50{32'hDEADBEEF}};
  endtask

  // rounds after the loading round; a gap of 0 is back to back
  task automatic run_episode(int rounds, int max_gap, int drop_after);
    int gap;
    episode++;
    words_seen = 0;
    heads_seen = 0;
    starts_seen = 0;
    head_round = -1;
    expected_phase = 0;
    new_map();
    aligned = 1'b1;
    repeat ($urandom_range(8, 5)) @(negedge clk);
    for (int w = 0; w <= rounds; w++) begin
      if (drop_after >= 0 && w == drop_after) begin
        repeat ($urandom_range(3, 0)) @(negedge clk);
        aligned = 1'b0;
        @(negedge clk);
        break;
      end
      read_word(w);
      gap = ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(max_gap, 0);
      repeat (3 + gap) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (drop_after < 0) begin
      if (words_seen != 4 * rounds) begin
        $display("FAIL episode %0d: %0d words, expected %0d", episode, words_seen, 4 * rounds);
        errors++;
      end
      if (heads_seen != 4 * rounds) begin
        $display("FAIL episode %0d: %0d head cycles, expected %0d", episode, heads_seen, 4 * rounds);
        errors++;
      end
      if (starts_seen != (40 * 4 * rounds + PAIR - 1) / PAIR) begin
        $display("FAIL episode %0d: %0d pair starts", episode, starts_seen);
        errors++;
      end
    end
    aligned = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // head check per stream
  always @(posedge clk) begin
    if (rst_n && head_valid) begin
      int offset;
      int lane;
      if (head_first) begin
        head_round = 0;
        expected_phase = 0;
      end else if (head_phase == 2'd0) begin
        head_round++;
      end
      if (head_phase != expected_phase[1:0]) begin
        $display("FAIL head phase %0d, expected %0d", head_phase, expected_phase);
        errors++;
      end
      expected_phase = (expected_phase + 1) % 4;
      for (int s = 0; s < 16; s++) begin
        lane = lane_of_stream[s];
        case (head_phase)
          2'd0: offset = 0;
          2'd1: offset = (lane >= 8) ? 2 : 3;
          2'd2: offset = 5;
          default: offset = (lane >= 8) ? 7 : 8;
        endcase
        for (int k = 0; k < 3; k++) begin
          if (head[30 * s + 10 * k +: 10] !== codeword_symbol(16 * (10 * head_round + offset + k) + lane)) begin
            $display("FAIL head stream %0d round %0d phase %0d symbol %0d", s, head_round, head_phase, k);
            errors++;
          end
        end
      end
      heads_seen++;
    end else if (rst_n && (head !== '0 || head_first)) begin
      $display("FAIL head not 0 between rounds");
      errors++;
    end
  end

  // codeword stream check
  always @(posedge clk) begin
    if (rst_n && dec_cw_valid) begin
      int first;
      int start_index;
      first = 40 * words_seen;
      for (int j = 0; j < 40; j++) begin
        if (dec_cw_data[10 * j +: 10] !== codeword_symbol(first + j)) begin
          $display("FAIL word %0d symbol %0d: %h, expected %h", words_seen, j,
                   dec_cw_data[10 * j +: 10], codeword_symbol(first + j));
          errors++;
        end
      end
      start_index = (PAIR - first % PAIR) % PAIR;
      if (start_index < 40) begin
        if (!dec_cw_start || dec_cw_offset != 3'(start_index / 8)) begin
          $display("FAIL word %0d: start %0d offset %0d, expected offset %0d", words_seen,
                   dec_cw_start, dec_cw_offset, start_index / 8);
          errors++;
        end
        starts_seen++;
      end else if (dec_cw_start || dec_cw_offset != 0) begin
        $display("FAIL word %0d: start without a pair start", words_seen);
        errors++;
      end
      words_seen++;
    end else if (rst_n && (dec_cw_data !== '0 || dec_cw_start !== 1'b0 || dec_cw_offset !== 3'd0)) begin
      $display("FAIL outputs not 0 while not valid");
      errors++;
    end
  end

  // no output once alignment is gone
  logic aligned_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n && !aligned && !aligned_before && dec_cw_valid) begin
      $display("FAIL valid word while unaligned");
      errors++;
    end
    aligned_before <= aligned;
  end

  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_episode(60, 0, -1);
    run_episode(60, 6, -1);
    run_episode(24, 3, 9);
    run_episode(45, 2, -1);
    run_episode(30, 5, -1);

    // reset right after a dropped round
    run_episode(20, 0, 12);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    run_episode(40, 1, -1);

    if (errors == 0)
      $display("PASS slip_crossbar_tb seed %0d", seed);
    else
      $fatal(1, "FAIL slip_crossbar_tb seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
