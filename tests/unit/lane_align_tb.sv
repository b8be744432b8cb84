`timescale 1ns / 1ps

module lane_align_tb;

  localparam int SPACING = 20;
  localparam int PERIOD = SPACING * 68;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_ready = 1'b0;
  logic [99:0]  word_data = '0;
  logic         word_valid = 1'b0;
  logic [12:0]  am_spacing = 13'(SPACING);
  logic [399:0] stream_data;
  logic [3:0]   stream_valid;
  logic [3:0]   stream_marker;
  logic [15:0]  stream_marker_pos;
  logic [3:0]   stream_locked;
  logic [15:0]  stream_lane;
  logic         lock_lost;

  lane_align dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lane_ready        (lane_ready),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .am_spacing        (am_spacing),
    .stream_data       (stream_data),
    .stream_valid      (stream_valid),
    .stream_marker     (stream_marker),
    .stream_marker_pos (stream_marker_pos),
    .stream_locked     (stream_locked),
    .stream_lane       (stream_lane),
    .lock_lost         (lock_lost)
  );

  always #0.5 clk = ~clk;

  // lane content
  int     lanes [4];
  int     delay [4];
  int     bit_shift;
  int     broken_lane = -1;
  longint broken_period = -1;
  longint word_index;
  int     errors = 0;
  int     lost_count = 0;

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

  function automatic logic serdes_bit(longint k);
    longint n;
    int     q;
    logic [9:0] symbol;
    if (k < bit_shift) return 1'b1;
    n = (k - bit_shift) / 10;
    q = int'(n % 4);
    symbol = pcs_symbol(lanes[q], n / 4 - delay[q]);
    return symbol[(k - bit_shift) % 10];
  endfunction

  function automatic logic [99:0] serdes_word(longint w);
    logic [99:0] word;
    for (int j = 0; j < 100; j++) word[j] = serdes_bit(100 * w + j);
    return word;
  endfunction

  // one word a cycle with a few gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 0;
      word_valid <= 1'b0;
    end else if (($urandom % 16) != 0) begin
      word_data <= serdes_word(word_index);
      word_valid <= 1'b1;
      word_index <= word_index + 1;
    end else begin
      word_valid <= 1'b0;
    end
  end

  // completed words against the lane content
  longint next_index [4];
  always @(posedge clk) begin
    if (!rst_n || !lane_ready) begin
      for (int s = 0; s < 4; s++) next_index[s] = -1;
    end else begin
      if (lock_lost) lost_count++;
      for (int s = 0; s < 4; s++) begin
        if (stream_valid[s] && (stream_locked[s] || stream_marker[s])) begin
          int lane;
          lane = stream_locked[s] ? int'(stream_lane[4*s +: 4]) : -1;
          if (stream_marker[s]) begin
            next_index[s] = (PERIOD - int'(stream_marker_pos[4*s +: 4])) % PERIOD;
            if (stream_data[100*s + 10*stream_marker_pos[4*s +: 4] +: 10] != 10'h2B5) begin
              $display("stream %0d: flagged marker symbol is %h", s, stream_data[100*s + 10*stream_marker_pos[4*s +: 4] +: 10]);
              errors++;
            end
          end
          if (next_index[s] >= 0 && lane >= 0) begin
            for (int j = 0; j < 10; j++) begin
              longint index;
              index = (next_index[s] + j) % PERIOD;
              if (stream_data[100*s + 10*j +: 10] != pcs_symbol(lane, index) && lane != broken_lane) begin
                $display("stream %0d lane %0d symbol %0d: %h, expected %h", s, lane, j, stream_data[100*s + 10*j +: 10], pcs_symbol(lane, index));
                errors++;
              end
              if (index == 0 && !stream_marker[s] && lane != broken_lane) begin
                $display("stream %0d: marker at symbol %0d not flagged", s, j);
                errors++;
              end
            end
          end
          if (next_index[s] >= 0) next_index[s] = (next_index[s] + 10) % PERIOD;
        end
      end
    end
  end

  task automatic wait_locked(int limit, output int cycles);
    cycles = 0;
    while (stream_locked != 4'hF && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic check_lanes(string label);
    int seen;
    seen = 0;
    for (int s = 0; s < 4; s++) seen |= 1 << stream_lane[4*s +: 4];
    for (int q = 0; q < 4; q++) begin
      if (!seen[lanes[q]]) begin
        $display("%s: lane %0d not found, stream_lane %h", label, lanes[q], stream_lane);
        errors++;
      end
    end
  endtask

  initial begin
    int cycles;
    int base_errors;

    // lock at every bit offset, lanes rotated over the streams
    for (int shift = 0; shift < 10; shift++) begin
      bit_shift = shift;
      for (int q = 0; q < 4; q++) begin
        lanes[q] = (shift * 5 + q * 4 + 3) % 16;
        delay[q] = (q * 97 + shift * 31) % 480;
      end
      rst_n = 1'b0;
      lane_ready = 1'b0;
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      lane_ready = 1'b1;
      wait_locked(9000, cycles);
      if (stream_locked != 4'hF) begin
        $display("offset %0d: not locked after %0d cycles, locked %b", shift, cycles, stream_locked);
        errors++;
      end else if (dut.bit_offset != 4'(shift)) begin
        $display("offset %0d: bit_offset is %0d", shift, dut.bit_offset);
        errors++;
      end
      check_lanes($sformatf("offset %0d", shift));
      lost_count = 0;
      repeat (3 * PERIOD / 2) @(posedge clk);
      if (stream_locked != 4'hF || lost_count != 0) begin
        $display("offset %0d: lock not held", shift);
        errors++;
      end
      $display("offset %0d: locked in %0d cycles, stream_lane %h", shift, cycles, stream_lane);
    end

    // a broken marker drops the lock of its stream only
    broken_lane = lanes[2];
    broken_period = (word_index * 10 / 4) / PERIOD + 2;
    lost_count = 0;
    base_errors = errors;
    begin
      int waited;
      waited = 0;
      while (stream_locked == 4'hF && waited < 3 * PERIOD) begin
        @(posedge clk);
        waited++;
      end
    end
    @(posedge clk);
    if (lost_count != 1 || $countones(stream_locked) != 3) begin
      $display("broken marker: lost %0d, locked %b", lost_count, stream_locked);
      errors++;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (!stream_locked[s] && stream_lane[4*s +: 4] != 4'(broken_lane)) begin
          $display("broken marker: stream %0d of lane %0d dropped", s, stream_lane[4*s +: 4]);
          errors++;
        end
      end
    end
    wait_locked(2 * PERIOD, cycles);
    if (stream_locked != 4'hF) begin
      $display("broken marker: no relock");
      errors++;
    end
    $display("broken marker: lock dropped once and regained after %0d cycles", cycles);
    broken_lane = -1;

    // lane_ready low clears the lock and keeps the bit offset
    @(posedge clk);
    lane_ready = 1'b0;
    repeat (2) @(posedge clk);
    if (stream_locked != 4'h0) begin
      $display("lane_ready low: still locked %b", stream_locked);
      errors++;
    end
    repeat (20) @(posedge clk);
    lane_ready = 1'b1;
    wait_locked(2 * PERIOD, cycles);
    if (stream_locked != 4'hF || dut.bit_offset != 4'(bit_shift)) begin
      $display("lane_ready: relock %b, bit_offset %0d", stream_locked, dut.bit_offset);
      errors++;
    end
    $display("lane_ready: relocked in %0d cycles at bit offset %0d", cycles, dut.bit_offset);
    check_lanes("lane_ready");

    if (errors != 0) begin
      $fatal(1, "FAIL lane_align_tb: %0d errors", errors);
    end
    $display("PASS lane_align_tb");
    $finish;
  end

endmodule
