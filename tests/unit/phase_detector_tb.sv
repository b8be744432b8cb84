module phase_detector_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] elastic_fill = '0;
  logic [3:0]  centred = '0;
  logic [3:0]  lane_read = 4'hf;
  logic [1:0]  slot = 2'd0;
  logic        round_skip = 1'b0;
  logic        primed = 1'b0;
  logic [7:0]  fill_words = '0;
  logic [8:0]  bit_offset = '0;
  logic [16:0] setpoint = 17'd32768;
  wire  [15:0] dpll_phase;

  localparam int CENTRE = 3;

  phase_detector #(
    .CENTRE (CENTRE)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .elastic_fill (elastic_fill),
    .centred      (centred),
    .lane_read    (lane_read),
    .slot         (slot),
    .round_skip   (round_skip),
    .primed       (primed),
    .fill_words   (fill_words),
    .bit_offset   (bit_offset),
    .setpoint     (setpoint),
    .dpll_phase   (dpll_phase)
  );

  always #5 clk = ~clk;

  localparam int LATENCY = 3;

  int errors = 0;
  int checks = 0;
  int high_saturations = 0;
  int low_saturations = 0;
  int skips = 0;
  int short_windows = 0;
  logic [15:0] expected[$];
  bit          reset_seen[$];

  // the skew term's count, as the specification states it: once a window of
  // four slot cycles, the lane words read in the window less 16 unless the
  // window skipped its round; 0 until primed; 13 bits, signed
  logic signed [12:0] gain = '0;
  logic [3:0]         window_count = '0;

  function automatic int reads_now();
    return lane_read[0] + lane_read[1] + lane_read[2] + lane_read[3];
  endfunction

  function automatic logic [15:0] reference();
    int elastic;
    int value;
    elastic = 94 * gain;
    for (int k = 0; k < 4; k++) begin
      if (centred[k]) begin
        elastic += 94 * (elastic_fill[5 * k +: 5] - CENTRE);
      end
    end
    value = primed ? (512 * fill_words + bit_offset + elastic - setpoint) : elastic;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value[15:0];
  endfunction

  // one cycle: drive at the falling edge, check after the rising edge
  task automatic step();
    logic [15:0] want;
    bit          in_reset;
    @(posedge clk);
    expected.push_back(rst_n ? reference() : 16'd0);
    reset_seen.push_back(!rst_n);
    if (rst_n && primed && slot == 2'd0) begin
      if (round_skip) skips++;
      if (window_count + reads_now() < 16) short_windows++;
    end
    if (!rst_n || !primed)
      gain = '0;
    else if (slot == 2'd0)
      gain = gain + 13'(window_count + reads_now()) - (round_skip ? 13'sd0 : 13'sd16);
    window_count = (!rst_n || slot == 2'd0) ? 4'd0 : window_count + 4'(reads_now());
    #1;
    if (expected.size() > LATENCY - 1) begin
      want = expected[expected.size() - LATENCY];
      in_reset = 0;
      for (int i = 1; i <= LATENCY; i++) begin
        in_reset |= reset_seen[reset_seen.size() - i];
      end
      if (in_reset) begin
        want = 16'd0;
      end
      if (dpll_phase !== want) begin
        $error("dpll_phase %0d, expected %0d", $signed(dpll_phase), $signed(want));
        errors++;
      end
      if (dpll_phase == 16'h7fff) begin
        high_saturations++;
      end
      if (dpll_phase == 16'h8000) begin
        low_saturations++;
      end
      checks++;
    end
    @(negedge clk);
    slot = slot + 2'd1;
  endtask

  // mostly every lane read, as in running; now and then a bubble or a skipped round
  task automatic randomize_inputs();
    elastic_fill = $urandom;
    centred = $urandom;
    lane_read = ($urandom_range(7) == 0) ? 4'($urandom) : 4'hf;
    round_skip = $urandom_range(31) == 0;
    primed = $urandom_range(63) != 0;
    fill_words = $urandom_range(128);
    bit_offset = $urandom_range(511);
    setpoint = $urandom;
  endtask

  int latency;

  initial begin
    repeat (4) begin
      randomize_inputs();
      step();
    end
    rst_n = 1'b1;

    // random words
    repeat (3000) begin
      randomize_inputs();
      step();
    end

    // near the set point, no saturation
    repeat (2000) begin
      randomize_inputs();
      setpoint = 17'd32768;
      fill_words = 8'd64 + $urandom_range(8) - 4;
      step();
    end

    // both limits and their neighbours, with the skew count cleared
    primed = 1'b0;
    lane_read = 4'hf;
    round_skip = 1'b0;
    step();
    primed = 1'b1;
    centred = 4'hf;
    elastic_fill = {4{5'd31}};
    fill_words = 8'd128;
    bit_offset = 9'd511;
    setpoint = 17'd0;
    step();
    elastic_fill = '0;
    fill_words = 8'd0;
    bit_offset = 9'd0;
    setpoint = 17'd131071;
    step();
    for (int delta = -2; delta <= 2; delta++) begin
      centred = 4'h0;
      fill_words = 8'd64;
      bit_offset = 9'd0;
      setpoint = 17'd32768 - 17'd32767 - delta;
      step();
      setpoint = 17'd32768 + 17'd32768 + delta;
      step();
    end

    // elastic term alone before priming
    repeat (500) begin
      randomize_inputs();
      primed = 1'b0;
      step();
    end

    // latency of a fill step
    lane_read = 4'hf;
    round_skip = 1'b0;
    step();
    primed = 1'b1;
    centred = 4'h0;
    setpoint = 17'd32768;
    bit_offset = 9'd0;
    fill_words = 8'd64;
    repeat (6) begin
      step();
    end
    fill_words = 8'd65;
    latency = 0;
    while (dpll_phase != 16'd512 && latency < 10) begin
      step();
      latency++;
    end
    if (latency > 4) begin
      $error("fill step took %0d cycles to reach dpll_phase", latency);
      errors++;
    end

    // the skew term alone: a lane word not read lowers the word by 94 bits,
    // and a skipped round then raises it by 16 words, 1,504 bits
    fill_words = 8'd64;
    repeat (8) step();
    while (slot != 2'd1) step();
    lane_read = 4'b1011;
    step();
    lane_read = 4'hf;
    repeat (8) step();
    if ($signed(dpll_phase) != -94) begin
      $error("a lane word not read gave dpll_phase %0d, not -94", $signed(dpll_phase));
      errors++;
    end
    while (slot != 2'd0) step();
    round_skip = 1'b1;
    step();
    round_skip = 1'b0;
    repeat (8) step();
    if ($signed(dpll_phase) != 1410) begin
      $error("a skipped round gave dpll_phase %0d, not 1410", $signed(dpll_phase));
      errors++;
    end

    // reset in mid stream
    rst_n = 1'b0;
    randomize_inputs();
    step();
    rst_n = 1'b1;
    repeat (500) begin
      randomize_inputs();
      step();
    end

    $display("phase_detector_tb: %0d checks, fill step latency %0d cycles, %0d high and %0d low saturations, %0d skipped rounds, %0d short windows, %0d errors",
             checks, latency, high_saturations, low_saturations, skips, short_windows, errors);
    if (errors != 0 || high_saturations < 3 || low_saturations < 3 || skips < 20 || short_windows < 20) begin
      $fatal(1, "phase_detector_tb FAILED");
    end
    $display("phase_detector_tb PASSED");
    $finish;
  end

endmodule
