`timescale 1ns / 1ps

module skew_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_ready = 1'b1;
  logic [399:0] stream_data = '0;
  logic [3:0]   stream_valid = '0;
  logic [3:0]   stream_marker = '0;
  logic [15:0]  stream_marker_pos = '0;
  logic [1:0]   phase = '0;
  logic         deskew_load = 1'b0;
  logic         round_go = 1'b0;
  logic         aligned = 1'b0;
  logic [3:0]   marker_seen;
  logic [15:0]  marker_pos;
  logic [3:0]   avail;
  logic         overflow;
  logic [399:0] rd_data;
  logic [3:0]   rd_marker;
  logic [15:0]  rd_marker_pos;
  logic         rd_valid;

  skew_buffer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lane_ready        (lane_ready),
    .stream_data       (stream_data),
    .stream_valid      (stream_valid),
    .stream_marker     (stream_marker),
    .stream_marker_pos (stream_marker_pos),
    .phase             (phase),
    .deskew_load       (deskew_load),
    .round_go          (round_go),
    .aligned           (aligned),
    .marker_seen       (marker_seen),
    .marker_pos        (marker_pos),
    .avail             (avail),
    .overflow          (overflow),
    .rd_data           (rd_data),
    .rd_marker         (rd_marker),
    .rd_marker_pos     (rd_marker_pos),
    .rd_valid          (rd_valid)
  );

  always #0.5 clk = ~clk;

  int      errors = 0;
  longint  cycle = 0;
  int      start [4] = '{0, 1, 2, 3};
  int      sequence_number [4] = '{0, 0, 0, 0};
  int      marker_sequence [4] = '{-1, -1, -1, -1};
  int      read_sequence [4];
  int      read_count [4] = '{0, 0, 0, 0};
  bit      writing = 1'b1;
  bit      reading = 1'b0;
  bit      inject = 1'b0;
  longint  go_cycles [$];
  int      overflow_count = 0;
  int      seen_count [4] = '{0, 0, 0, 0};

  function automatic logic [104:0] word_of(int s, int n);
    logic [99:0] data;
    logic        marker;
    data = {4'(s), 32'(n), 32'(n * 7 + s), 32'(~n)};
    marker = (n % 40 == 7);
    return {4'(n % 10), marker, data};
  endfunction

  // phase and stream words, each stream on its own phase
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= rst_n ? phase + 2'd1 : 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (rst_n && ((writing && (cycle + start[s]) % 4 == 0) || (inject && s == 0 && phase == 2'd3))) begin
        logic [104:0] word;
        word = word_of(s, sequence_number[s]);
        stream_data[100*s +: 100] <= word[99:0];
        stream_marker[s] <= word[100];
        stream_marker_pos[4*s +: 4] <= word[104:101];
        stream_valid[s] <= 1'b1;
        if (word[100]) marker_sequence[s] = sequence_number[s];
        sequence_number[s]++;
      end else begin
        stream_valid[s] <= 1'b0;
        stream_marker[s] <= 1'b0;
      end
    end
  end

  // read rounds while every stream has a word
  always @(posedge clk) begin
    round_go <= reading && aligned && phase == 2'd3 && avail == 4'hF;
    if (reading && aligned && phase == 2'd3 && avail == 4'hF) go_cycles.push_back(cycle + 1);
  end

  // slot schedule at the macro pins
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.g_macro[0].u_sram.ce) check_slot(0, dut.g_macro[0].u_sram.we, dut.g_macro[0].u_sram.addr);
      if (dut.g_macro[1].u_sram.ce) check_slot(1, dut.g_macro[1].u_sram.we, dut.g_macro[1].u_sram.addr);
    end
  end

  task automatic check_slot(int m, logic we, logic [7:0] addr);
    logic [1:0] expected;
    expected = {addr[7], ~we};
    if (phase != expected) begin
      $display("macro %0d: %s of half %0d in phase %0d", m, we ? "write" : "read", addr[7], phase);
      errors++;
    end
  endtask

  // read data, latency and sequence
  always @(posedge clk) begin
    if (overflow) overflow_count++;
    for (int s = 0; s < 4; s++) if (marker_seen[s]) seen_count[s]++;
    if (rd_valid) begin
      longint go;
      if (go_cycles.size() == 0) begin
        $display("rd_valid without round_go");
        errors++;
      end else begin
        go = go_cycles.pop_front();
        if (cycle != go + 5) begin
          $display("rd_valid %0d cycles after round_go", cycle - go);
          errors++;
        end
      end
      for (int s = 0; s < 4; s++) begin
        logic [104:0] expected;
        expected = word_of(s, read_sequence[s]);
        if (rd_data[100*s +: 100] != expected[99:0] || rd_marker[s] != expected[100]
            || (expected[100] && rd_marker_pos[4*s +: 4] != expected[104:101])) begin
          $display("stream %0d: read %h, expected word %0d", s, rd_data[100*s +: 100], read_sequence[s]);
          errors++;
        end
        read_sequence[s]++;
        read_count[s]++;
      end
    end
  end

  function automatic int unread_most();
    int most;
    most = 0;
    for (int s = 0; s < 4; s++) begin
      if (sequence_number[s] - read_sequence[s] > most) most = sequence_number[s] - read_sequence[s];
    end
    return most;
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // fill past a marker on every stream, then align on the markers
    repeat (4 * 60) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (seen_count[s] != 2 || marker_pos[4*s +: 4] != 4'(marker_sequence[s] % 10)) begin
        $display("stream %0d: %0d markers seen, position %0d", s, seen_count[s], marker_pos[4*s +: 4]);
        errors++;
      end
    end
    @(negedge clk);
    for (int s = 0; s < 4; s++) read_sequence[s] = marker_sequence[s];
    deskew_load = 1'b1;
    @(negedge clk);
    deskew_load = 1'b0;
    aligned = 1'b1;
    reading = 1'b1;
    repeat (2000) @(posedge clk);
    if (read_count[0] < 400) begin
      $display("only %0d rounds", read_count[0]);
      errors++;
    end
    if (overflow_count != 0) begin
      $display("overflow while reading");
      errors++;
    end
    $display("rounds read: %0d, unread at most %0d", read_count[0], unread_most());

    // stop reading until a stream overflows
    @(negedge clk);
    reading = 1'b0;
    begin
      int waited;
      waited = 0;
      while (overflow_count == 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      // a stream holds 128 unread words at most
      if (overflow_count == 0 || unread_most() < 128 || unread_most() > 130) begin
        $display("overflow after %0d cycles, count %0d, unread %0d", waited, overflow_count, unread_most());
        errors++;
      end
      $display("overflow after %0d cycles without rounds", waited);
    end

    // lane_ready low drops a pending word
    @(negedge clk);
    aligned = 1'b0;
    writing = 1'b0;
    repeat (8) @(posedge clk);
    begin
      int write_before;
      write_before = dut.g_stream[0].write_addr;
      @(negedge clk);
      inject = 1'b1;
      wait (stream_valid[0]);
      inject = 1'b0;
      @(negedge clk);
      lane_ready = 1'b0;
      repeat (8) @(posedge clk);
      lane_ready = 1'b1;
      repeat (8) @(posedge clk);
      if (dut.g_stream[0].write_addr != 8'(write_before)) begin
        $display("lane_ready low: pending word written");
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL skew_buffer_tb: %0d errors", errors);
    end
    $display("PASS skew_buffer_tb");
    $finish;
  end

endmodule
