`timescale 1ps/1fs

module lane_rx_tb;

  parameter int DEPTH = 8;
  // the read centre that the top gives each depth
  localparam int CENTRE = (DEPTH > 7) ? (DEPTH - 4) / 2 - 1 : ((DEPTH > 5) ? 1 : 0);

  localparam real PERIOD = 941.0;

  typedef struct {
    longint unsigned seq;
    int unsigned generation;
  } record_t;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_pin = 1'b0;
  logic         core_rst_n;
  logic [99:0]  serdes_data = '0;
  logic         serdes_valid = 1'b0;
  logic [99:0]  word_data;
  logic         word_valid;
  logic         lane_ready;
  logic [4:0]   fill;
  logic         overflow;
  logic         warn;

  real rx_period = PERIOD;
  real rx_pause = 0.0;
  int  duty = 100;
  bit  traffic_on = 1'b0;
  int  edges_since_release = 1000;

  longint unsigned next_seq = 1;
  longint unsigned last_seq = 0;
  int unsigned generation = 0;
  int unsigned ready_generation = 0;
  int unsigned decided_generation = 0;
  bit ready_before = 1'b0;
  record_t written[$];

  int errors = 0;
  int words_out = 0;
  int words_lost = 0;
  int first_words = 0;
  int warn_count = 0;
  int lane_resets = 0;
  int core_resets = 0;
  int max_fill = 0;
  int seed;
  bit overflow_phase = 1'b0;
  int overflows = 0;
  longint core_cycle = 0;
  longint last_overflow = -1000;

  // clocks
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    forever begin
      #(rx_period / 2.0) rx_clk = 1'b1;
      #(rx_period / 2.0 + rx_pause) rx_clk = 1'b0;
      rx_pause = 0.0;
    end
  end

  // core reset synchronizer, as in the top
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  lane_rx #(
    .DEPTH  (DEPTH),
    .CENTRE (CENTRE)
  ) dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .serdes_data  (serdes_data),
    .serdes_valid (serdes_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .lane_ready   (lane_ready),
    .fill         (fill),
    .overflow     (overflow),
    .warn         (warn)
  );

  function automatic logic [35:0] check_bits(longint unsigned seq);
    return seq[35:0] ^ 36'h5A5A_C3C3_9;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t ps: %s", $time, message);
  endtask

  // the lane starts empty when it becomes ready, dropping its backlog
  bit fresh_start = 1'b0;

  // lane traffic
  // At depth 4 a lane reset is followed by a gap of eight words after the
  // first kept word, since back-to-back words overrun four entries while the
  // core waits out the lane status.
  always @(posedge rx_clk) begin
    bit send;
    edges_since_release <= edges_since_release + 1;
    send = traffic_on && ($urandom_range(99) < duty);
    if (DEPTH < 6 && edges_since_release >= 2 && edges_since_release < 10)
      send = 1'b0;
    serdes_valid <= send;
    if (send) begin
      serdes_data <= {check_bits(next_seq), next_seq[63:0]};
      next_seq <= next_seq + 1;
    end else begin
      serdes_data <= '0;
    end
  end

  // written words, seen at the write port
  always @(posedge rx_clk) begin
    if (dut.write_clear)
      generation = generation + 1;
    if (dut.write_enable) begin
      written.push_back('{seq: dut.input_data[63:0], generation: generation});
      if (dut.lane_release)
        first_words++;
    end
    if (dut.lane_release && dut.input_valid && !dut.rx_flush_req && !dut.write_enable)
      fail("first word after lane reset release not written");
  end

  // core side checks
  // The outputs seen at an edge were decided at the edge before, so a lane
  // rising from reset is compared with the generation of that earlier edge.
  always @(posedge core_clk) begin
    if (lane_ready && !ready_before) begin
      ready_generation = decided_generation;
      fresh_start = 1'b1;
    end
    ready_before = lane_ready;
    decided_generation = generation;

    if (fill > DEPTH)
      fail($sformatf("fill %0d above depth", fill));
    if (fill > max_fill)
      max_fill = fill;
    core_cycle++;
    // An overflow is allowed only while the lane runs fast on purpose. Its
    // skip empties the buffer in one pulse, so the next overflow needs the
    // buffer to fill past the centre again, hundreds of cycles later. Depth 4
    // has no room above its reads: a lane two words ahead overflows it at once.
    if (overflow) begin
      if (!overflow_phase)
        fail("overflow");
      else if (DEPTH > 4 && core_cycle - last_overflow < 16)
        fail($sformatf("overflow pulse %0d cycles after the one before", core_cycle - last_overflow));
      overflows++;
      last_overflow = core_cycle;
      fresh_start = 1'b1;
    end
    if (warn && !overflow_phase)
      warn_count++;
    if (word_valid && !lane_ready)
      fail("word_valid without lane_ready");

    if (word_valid) begin
      longint unsigned seq;
      seq = word_data[63:0];
      words_out++;
      if (word_data[99:64] != check_bits(seq))
        fail($sformatf("corrupt word %0d", seq));
      if (seq <= last_seq)
        fail($sformatf("word %0d out of order after %0d", seq, last_seq));
      last_seq = seq;
      while (written.size() > 0 && written[0].seq < seq) begin
        if (written[0].generation == generation && !fresh_start)
          fail($sformatf("word %0d lost without a reset", written[0].seq));
        words_lost++;
        void'(written.pop_front());
      end
      if (written.size() == 0 || written[0].seq != seq)
        fail($sformatf("word %0d read but never written", seq));
      else if (written[0].generation < ready_generation)
        fail($sformatf("word %0d written before the flush", seq));
      if (written.size() > 0 && written[0].seq == seq)
        void'(written.pop_front());
      fresh_start = 1'b0;
    end
  end

  // stimulus helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic random_phase();
    #($urandom_range(940) * 1.0 + $urandom_range(999) / 1000.0);
  endtask

  task automatic shift_rx_phase();
    rx_pause = $urandom_range(940) * 1.0;
  endtask

  task automatic lane_pulse(real width);
    random_phase();
    lane_resets++;
    rx_rst_n = 1'b0;
    #(width);
    rx_rst_n = 1'b1;
    edges_since_release = 0;
  endtask

  task automatic core_pulse(real width);
    random_phase();
    core_resets++;
    core_rst_pin = 1'b0;
    #(width);
    core_rst_pin = 1'b1;
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!lane_ready && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!lane_ready)
      fail("lane_ready did not return");
  endtask

  // steady run at a rate offset, with a fresh phase every segment
  task automatic steady(real ppm, int segments, int cycles);
    rx_period = PERIOD * (1.0 + ppm * 1.0e-6);
    repeat (segments) begin
      shift_rx_phase();
      core_cycles(cycles);
    end
    rx_period = PERIOD * (1.0 + 20.0e-6);
  endtask

  initial begin
    real core_widths[5];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rx_period = PERIOD * (1.0 + 20.0e-6);

    // power-up
    #(3000.0 + $urandom_range(2000));
    rx_rst_n = 1'b1;
    edges_since_release = 0;
    #(1000.0 + $urandom_range(3000));
    core_rst_pin = 1'b1;
    traffic_on = 1'b1;
    wait_ready();

    // steady traffic: 20 ppm slow and fast, then a fast phase sweep
    steady(20.0, 8, 2000);
    steady(-20.0, 4, 4000);
    steady(1500.0, 4, 4000);
    duty = 70;
    steady(20.0, 4, 2000);
    duty = 100;

    // lane reset pulses, short and long
    repeat (60) begin
      lane_pulse(1000.0);
      wait_ready();
      core_cycles(100 + $urandom_range(200));
    end
    lane_pulse(200000.0);
    wait_ready();
    core_cycles(300);
    lane_pulse(10000000.0);
    wait_ready();
    core_cycles(300);

    // core reset pulses at random phases
    core_widths = '{500.0, PERIOD, 2.0 * PERIOD, 3.0 * PERIOD, 10.0 * PERIOD};
    repeat (4) begin
      foreach (core_widths[i]) begin
        core_pulse(core_widths[i]);
        wait_ready();
        core_cycles(150 + $urandom_range(150));
      end
    end

    // resets that meet: core reset again during its own flush, lane reset
    // during a core flush and the other way round
    repeat (150) begin
      core_pulse(core_widths[$urandom_range(4)]);
      core_cycles($urandom_range(40));
      core_pulse(core_widths[$urandom_range(4)]);
      wait_ready();
      core_cycles(100);
      core_pulse(core_widths[$urandom_range(4)]);
      core_cycles($urandom_range(40));
      lane_pulse(1000.0 + $urandom_range(20000));
      wait_ready();
      core_cycles(100);
      lane_pulse(1000.0);
      core_cycles($urandom_range(12));
      core_pulse(core_widths[$urandom_range(4)]);
      wait_ready();
      core_cycles(100);
    end

    // a lane 5,000 ppm fast into overflow again and again: every word read is
    // the next kept word, and every overflow is a single pulse
    overflow_phase = 1'b1;
    steady(-5000.0, 10, 2000);
    if (overflows < 5)
      fail($sformatf("only %0d overflows in the fast run", overflows));
    // a lane reset brings the fill back to the centre for the drain
    lane_pulse(1000.0);
    wait_ready();
    overflow_phase = 1'b0;

    // drain
    steady(20.0, 2, 1000);
    traffic_on = 1'b0;
    core_cycles(100);
    foreach (written[i])
      if (written[i].generation == generation)
        fail($sformatf("word %0d never read", written[i].seq));
    if (words_out < 50000)
      fail($sformatf("only %0d words read", words_out));
    if (first_words == 0)
      fail("no first word after a lane reset release was kept");
    if (DEPTH >= 16 && warn_count > 0)
      fail($sformatf("%0d occupancy warnings at depth %0d", warn_count, DEPTH));

    $display("lane_rx_tb depth %0d centre %0d seed %0d: %0d words read, %0d flushed, %0d first words kept, %0d lane resets, %0d core resets, max fill %0d, %0d warnings, %0d overflows",
             DEPTH, CENTRE, seed, words_out, words_lost, first_words, lane_resets, core_resets, max_fill, warn_count, overflows);
    if (errors > 0)
      $fatal(1, "lane_rx_tb FAILED with %0d errors", errors);
    $display("lane_rx_tb PASSED");
    $finish;
  end

endmodule

`ifdef RANDOM_SYNC

// Synchronizer with a random capture, compiled instead of rtl/sync_cell.v.
// When d has changed since the last edge, the first stage takes the old or
// the new value at random. This stands for the 800 ps crossing bound plus
// the resolution of a metastable first stage, and a bus that jumps is then
// seen with mixed bits for a cycle.
module sync_cell (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage1_q;
  reg stage2_q;
  reg previous;

  always @(posedge clk) begin
    if (d != previous && $urandom_range(1) == 1)
      stage1_q <= previous;
    else
      stage1_q <= d;
    stage2_q <= stage1_q;
    previous <= d;
  end

  assign q = stage2_q;

endmodule

`endif
