module phase_detector_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] elastic_fill = '0;
  logic [3:0]  lane_ready = '0;
  logic        primed = 1'b0;
  logic [7:0]  fill_words = '0;
  logic [8:0]  bit_offset = '0;
  logic [16:0] setpoint = 17'd32768;
  wire  [15:0] dpll_phase;

  phase_detector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .elastic_fill (elastic_fill),
    .lane_ready   (lane_ready),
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
  logic [15:0] expected[$];
  bit          reset_seen[$];

  function automatic logic [15:0] reference();
    int elastic;
    int value;
    elastic = 0;
    for (int k = 0; k < 4; k++) begin
      if (lane_ready[k]) begin
        elastic += 94 * elastic_fill[5 * k +: 5];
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
  endtask

  task automatic randomize_inputs();
    elastic_fill = $urandom;
    lane_ready = $urandom;
    primed = $urandom_range(3) != 0;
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

    // both limits and their neighbours
    primed = 1'b1;
    lane_ready = 4'hf;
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
      lane_ready = 4'h0;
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
    primed = 1'b1;
    lane_ready = 4'h0;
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

    // reset in mid stream
    rst_n = 1'b0;
    randomize_inputs();
    step();
    rst_n = 1'b1;
    repeat (500) begin
      randomize_inputs();
      step();
    end

    $display("phase_detector_tb: %0d checks, fill step latency %0d cycles, %0d high and %0d low saturations, %0d errors",
             checks, latency, high_saturations, low_saturations, errors);
    if (errors != 0 || high_saturations < 3 || low_saturations < 3) begin
      $fatal(1, "phase_detector_tb FAILED");
    end
    $display("phase_detector_tb PASSED");
    $finish;
  end

endmodule
