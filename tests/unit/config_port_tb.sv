`timescale 1ps/1ps

module config_port_tb;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_last = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_last;
  logic        cfg_out_ready = 1'b0;
  logic        aligned = 1'b0;
  logic        primed = 1'b0;
  logic [3:0]  lane_ready = '0;
  logic [15:0] stream_locked = '0;
  logic [63:0] stream_of_lane = '0;
  logic        underflow = 1'b0;
  logic        realign = 1'b0;
  logic [3:0]  elastic_overflow = '0;
  logic [3:0]  elastic_warn = '0;
  logic [12:0] am_spacing;
  logic [16:0] setpoint;
  logic        force_realign;

  int errors = 0;
  int ready_percent = 100;
  int gap_percent = 0;
  int force_pulses = 0;
  int replies = 0;
  bit waiting_reply = 1'b0;
  logic [32:0] reply_words[$];
  logic [32:0] held_word;
  bit held = 1'b0;
  bit expect_busy = 1'b0;
  bit gave_up = 1'b0;
  int seed;
  int unsigned receiver_state;

  always #470 clk = ~clk;

  config_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_last      (cfg_in_last),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_last     (cfg_out_last),
    .cfg_out_ready    (cfg_out_ready),
    .aligned          (aligned),
    .primed           (primed),
    .lane_ready       (lane_ready),
    .stream_locked    (stream_locked),
    .stream_of_lane   (stream_of_lane),
    .underflow        (underflow),
    .realign          (realign),
    .elastic_overflow (elastic_overflow),
    .elastic_warn     (elastic_warn),
    .am_spacing       (am_spacing),
    .setpoint         (setpoint),
    .force_realign    (force_realign)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic give_up(string message);
    fail(message);
    gave_up = 1'b1;
  endtask

  // The testbench drives and samples on the falling edge, so a word counts as
  // moved when valid and ready are both 1 there.

  // The receiver draws its ready from its own generator, seeded from +seed,
  // because a simulator gives this process a random stream that the seeding
  // of the initial block does not reach.
  function automatic int receiver_percent();
    receiver_state = receiver_state * 32'd1664525 + 32'd1013904223;
    return int'(receiver_state >> 8) % 100;
  endfunction

  // reply side: back-pressure, zero outputs when idle, stable words
  always @(negedge clk) begin
    if (!cfg_out_valid && (cfg_out_data != 0 || cfg_out_last))
      fail("reply outputs not 0 while cfg_out_valid is 0");
    if (held && (!cfg_out_valid || {cfg_out_last, cfg_out_data} != held_word))
      fail("reply word changed while held by cfg_out_ready");
    cfg_out_ready = (receiver_percent() < ready_percent);
    held = cfg_out_valid && !cfg_out_ready;
    held_word = {cfg_out_last, cfg_out_data};
    if (expect_busy && cfg_in_ready)
      fail("cfg_in_ready high before the reply was taken");
    expect_busy = waiting_reply && !(cfg_out_valid && cfg_out_ready && cfg_out_last);
    if (cfg_out_valid && cfg_out_ready) begin
      reply_words.push_back({cfg_out_last, cfg_out_data});
      if (cfg_out_last)
        waiting_reply = 1'b0;
    end
    if (force_realign)
      force_pulses++;

    // stop at a lost reply, whose late words would be counted to the next
    // request, and at a hang; the whole run takes about 4 us
    if (!gave_up && $time > 64'd50_000_000)
      give_up("the run did not finish within 50 us");
    if (gave_up)
      $fatal(1, "config_port_tb FAILED with %0d errors", errors);
  end

  task automatic send(logic [31:0] words[$]);
    int index;
    index = 0;
    while (index < words.size()) begin
      if ($urandom_range(99) < gap_percent) begin
        cfg_in_valid = 1'b0;
        cfg_in_last = 1'b0;
        cfg_in_data = '0;
        @(negedge clk);
        continue;
      end
      cfg_in_valid = 1'b1;
      cfg_in_data = words[index];
      cfg_in_last = (index == words.size() - 1);
      if (cfg_in_ready) begin
        if (index == words.size() - 1)
          waiting_reply = 1'b1;
        index++;
      end
      @(negedge clk);
    end
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
  endtask

  // A receiver that is ready 5% of the time needs 40 cycles on average for a
  // two-word reply and several hundred in a long run of low draws, so the
  // limit only catches a reply that never comes.
  task automatic transact(logic [31:0] words[$], output logic [32:0] reply[$]);
    int guard;
    send(words);
    guard = 0;
    while (waiting_reply && guard < 25000 / ready_percent) begin
      @(negedge clk);
      guard++;
    end
    if (waiting_reply)
      give_up($sformatf("no reply %0d cycles after the request", guard));
    reply = reply_words;
    reply_words.delete();
    replies++;
  endtask

  function automatic logic [31:0] header(int op, int tag, int address);
    return {op[3:0], tag[11:0], address[15:0]};
  endfunction

  // one request, checked against the expected status and read value
  task automatic expect_reply(logic [31:0] words[$], int status, logic [31:0] value = '0);
    logic [32:0] reply[$];
    int op;
    bit two;
    op = words[0][31:28];
    two = (status == 0) && (op == OP_READ);
    transact(words, reply);
    if (reply.size() != (two ? 2 : 1)) begin
      fail($sformatf("header %h: %0d reply words", words[0], reply.size()));
      return;
    end
    if (reply[0] != {~two, words[0][31:16], 8'd0, status[7:0]})
      fail($sformatf("header %h: reply %h, status %0d expected", words[0], reply[0], status));
    if (two && reply[1] != {1'b1, value})
      fail($sformatf("header %h: read %h, %h expected", words[0], reply[1][31:0], value));
  endtask

  task automatic read_expect(int address, logic [31:0] value);
    expect_reply('{header(OP_READ, $urandom_range(4095), address)}, 0, value);
  endtask

  task automatic write_ok(int address, logic [31:0] value);
    expect_reply('{header(OP_WRITE, $urandom_range(4095), address), value}, 0);
  endtask

  // drives an event in the cycle in which the pending request executes
  task automatic event_at_execute(int which, logic [3:0] lanes);
    @(negedge clk iff dut.request_complete);
    case (which)
      0: underflow = 1'b1;
      1: realign = 1'b1;
      2: elastic_overflow = lanes;
      default: elastic_warn = lanes;
    endcase
    @(negedge clk);
    underflow = 1'b0;
    realign = 1'b0;
    elastic_overflow = '0;
    elastic_warn = '0;
  endtask

  task automatic pulse_events(int underflows, int realigns);
    repeat (underflows) begin
      underflow = 1'b1;
      @(negedge clk);
      underflow = 1'b0;
      @(negedge clk);
    end
    repeat (realigns) begin
      realign = 1'b1;
      @(negedge clk);
      realign = 1'b0;
    end
    @(negedge clk);
  endtask

  task automatic restart();
    aligned = 1'b0;
    primed = 1'b0;
    lane_ready = '0;
    stream_locked = '0;
    stream_of_lane = '0;
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic all_tests();
    int pulses;

    // reset values
    read_expect(8'h00, 32'h4C42_0001);
    read_expect(8'h01, 32'd0);
    read_expect(8'h02, 32'd4096);
    read_expect(8'h03, 32'd32768);
    read_expect(8'h04, 32'd0);
    read_expect(8'h05, 32'd0);
    read_expect(8'h06, 32'd0);
    read_expect(8'h07, 32'd0);
    read_expect(8'h08, 32'd0);
    read_expect(8'h09, 32'd0);
    read_expect(8'h0A, 32'd0);
    if (am_spacing != 13'd4096 || setpoint != 17'd32768)
      fail("setting outputs differ from reset values");

    // read-only registers follow their inputs
    aligned = 1'b1;
    primed = 1'b1;
    lane_ready = 4'b1010;
    stream_locked = 16'hBEEF;
    stream_of_lane = 64'hFEDC_BA98_7654_3210;
    read_expect(8'h04, 32'h0000_00A3);
    read_expect(8'h05, 32'h0000_BEEF);
    read_expect(8'h06, 32'h7654_3210);
    read_expect(8'h07, 32'hFEDC_BA98);
    aligned = 1'b0;
    primed = 1'b0;
    lane_ready = 4'b0101;
    read_expect(8'h04, 32'h0000_0050);

    // writable registers, upper bits dropped
    write_ok(8'h02, 32'hFFFF_E014);
    read_expect(8'h02, 32'h0000_0014);
    if (am_spacing != 13'h0014)
      fail("am_spacing output");
    write_ok(8'h03, 32'hFFFF_1234);
    read_expect(8'h03, 32'h0001_1234);
    if (setpoint != 17'h1_1234)
      fail("setpoint output");
    write_ok(8'h08, 32'hABCD_1234);
    read_expect(8'h08, 32'h0000_1234);
    write_ok(8'h09, 32'h0000_00FF);
    read_expect(8'h09, 32'h0000_00FF);

    // writes to read-only registers are taken and change nothing
    write_ok(8'h00, 32'h0);
    read_expect(8'h00, 32'h4C42_0001);
    write_ok(8'h05, 32'hFFFF_FFFF);
    read_expect(8'h05, 32'h0000_BEEF);

    // control: one pulse per write of bit 0, reads 0
    pulses = force_pulses;
    write_ok(8'h01, 32'h1);
    write_ok(8'h01, 32'h0);
    write_ok(8'h01, 32'hFFFF_FFFF);
    read_expect(8'h01, 32'd0);
    if (force_pulses - pulses != 2)
      fail($sformatf("%0d force_realign pulses, 2 expected", force_pulses - pulses));

    // status codes: unknown op beats wrong length beats no such register
    expect_reply('{header(0, 1, 8'h02)}, 2);
    expect_reply('{header(3, 2, 8'h02), 32'h5}, 2);
    expect_reply('{header(15, 3, 16'hFFFF), 32'h5, 32'h6}, 2);
    expect_reply('{header(OP_READ, 4, 8'h02), 32'h5}, 3);
    expect_reply('{header(OP_READ, 5, 8'h02), 32'h5, 32'h6, 32'h7}, 3);
    expect_reply('{header(OP_WRITE, 6, 8'h02)}, 3);
    expect_reply('{header(OP_WRITE, 7, 8'h02), 32'h33, 32'h34}, 3);
    expect_reply('{header(OP_WRITE, 8, 8'h0B)}, 3);
    expect_reply('{header(OP_READ, 9, 8'h0B)}, 1);
    expect_reply('{header(OP_READ, 10, 16'h0100)}, 1);
    expect_reply('{header(OP_READ, 11, 16'hFFFF)}, 1);
    expect_reply('{header(OP_WRITE, 12, 8'h0B), 32'h1}, 1);
    expect_reply('{header(OP_WRITE, 13, 16'h8002), 32'h1}, 1);
    pulses = force_pulses;
    expect_reply('{header(OP_WRITE, 14, 8'h01)}, 3);
    expect_reply('{header(OP_WRITE, 15, 8'h01), 32'h1, 32'h1}, 3);
    if (force_pulses != pulses)
      fail("a request with an error pulsed force_realign");
    read_expect(8'h02, 32'h0000_0014);

    // counters and saturation
    write_ok(8'h08, 32'h0);
    write_ok(8'h09, 32'h0);
    pulse_events(5, 3);
    read_expect(8'h08, 32'd5);
    read_expect(8'h09, 32'd3);
    write_ok(8'h08, 32'hFFFE);
    write_ok(8'h09, 32'hFFFF);
    pulse_events(3, 2);
    read_expect(8'h08, 32'hFFFF);
    read_expect(8'h09, 32'hFFFF);

    // write and counted event in one cycle
    fork
      write_ok(8'h08, 32'h0100);
      event_at_execute(0, 4'd0);
    join
    read_expect(8'h08, 32'h0101);
    fork
      write_ok(8'h09, 32'h0200);
      event_at_execute(1, 4'd0);
    join
    read_expect(8'h09, 32'h0201);
    fork
      write_ok(8'h08, 32'hFFFF);
      event_at_execute(0, 4'd0);
    join
    read_expect(8'h08, 32'hFFFF);

    // elastic events: set by pulses, cleared by writing 1
    elastic_overflow = 4'b0101;
    elastic_warn = 4'b1001;
    @(negedge clk);
    elastic_overflow = '0;
    elastic_warn = '0;
    @(negedge clk);
    read_expect(8'h0A, 32'h0000_0905);
    write_ok(8'h0A, 32'h0000_0001);
    read_expect(8'h0A, 32'h0000_0904);
    write_ok(8'h0A, 32'hFFFF_FFF0);
    read_expect(8'h0A, 32'h0000_0004);

    // write of 1 and event on the same bit in one cycle: the bit stays set
    fork
      write_ok(8'h0A, 32'h0000_0F0F);
      event_at_execute(2, 4'b0100);
    join
    read_expect(8'h0A, 32'h0000_0004);
    fork
      write_ok(8'h0A, 32'h0000_0F0F);
      event_at_execute(3, 4'b0010);
    join
    read_expect(8'h0A, 32'h0000_0200);
    write_ok(8'h0A, 32'h0000_0F0F);
    read_expect(8'h0A, 32'h0000_0000);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    receiver_state = 32'(seed);

    // ready stays low in reset and rises at the first edge after it
    repeat (3) @(negedge clk);
    if (cfg_in_ready)
      fail("cfg_in_ready high in reset");
    rst_n = 1'b1;
    if (cfg_in_ready)
      fail("cfg_in_ready high at the release edge");
    @(negedge clk);
    if (!cfg_in_ready)
      fail("cfg_in_ready low after the first edge out of reset");

    // without back-pressure, then with gaps and a slow receiver
    all_tests();
    ready_percent = 40;
    gap_percent = 30;
    restart();
    all_tests();
    ready_percent = 5;
    restart();
    all_tests();

    $display("config_port_tb seed %0d: %0d requests", seed, replies);
    if (errors > 0)
      $fatal(1, "config_port_tb FAILED with %0d errors", errors);
    $display("config_port_tb PASSED");
    $finish;
  end

endmodule
