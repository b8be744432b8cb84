module lane_align (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane_ready,
  input  wire [99:0]  word_data,
  input  wire         word_valid,
  input  wire [12:0]  am_spacing,
  output wire [399:0] stream_data,
  output wire [3:0]   stream_valid,
  output wire [3:0]   stream_marker,
  output wire [15:0]  stream_marker_pos,
  output wire [3:0]   stream_locked,
  output wire [15:0]  stream_lane,
  output wire         lock_lost
);

  localparam [9:0] MARKER_0 = 10'h2B5;
  localparam [9:0] MARKER_1 = 10'h0D3;
  localparam [9:0] MARKER_2 = 10'h3C6;
  localparam [9:0] MARKER_3 = 10'h159;

  wire         take_word;
  wire [199:0] window;
  wire         restart;
  wire         any_locked;
  wire [17:0]  hunt_limit;
  wire [3:0]   locked_bits;
  wire [3:0]   lost_bits;
  wire         hunt_clear;
  wire         hunt_load;
  wire         hunt_clock;

  reg  [99:0]  previous_word;
  reg  [99:0]  aligned_word;
  reg          aligned_valid;
  reg          aligned_odd;
  reg          word_odd;
  reg  [3:0]   bit_offset;
  reg  [17:0]  hunt_count;
  reg          hunt_restart;
  reg  [1:0]   group_count;
  reg  [2:0]   fill_count;
  reg          word_complete;
  reg  [19:0]  period_less_ten;

  assign take_word = word_valid & lane_ready;
  assign restart = ~lane_ready | hunt_restart;
  assign any_locked = |locked_bits;
  assign hunt_limit = {am_spacing, 5'd0};

  // bit aligner
  assign window = {word_data, previous_word};

  always @(posedge clk) begin
    aligned_word <= window[{4'd0, bit_offset} +: 100];
    if (take_word) begin
      previous_word <= word_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_odd <= 1'b0;
      word_odd <= 1'b0;
    end else begin
      aligned_valid <= take_word;
      aligned_odd <= word_odd;
      if (!lane_ready) begin
        word_odd <= 1'b0;
      end else if (take_word) begin
        word_odd <= ~word_odd;
      end
    end
  end

  // bit offset hunt
  always @(posedge clk) begin
    if (!rst_n) begin
      bit_offset <= 4'd0;
      hunt_restart <= 1'b0;
    end else begin
      hunt_restart <= lane_ready & ~any_locked & ~hunt_restart & (hunt_count >= hunt_limit);
      if (hunt_restart) begin
        if (bit_offset == 4'd9) begin
          bit_offset <= 4'd0;
        end else begin
          bit_offset <= bit_offset + 4'd1;
        end
      end
    end
  end

  // hunt count
  // The gate skips the clear of a count that is already zero, which is the
  // case for as long as a stream is locked.
  assign hunt_clear = ~lane_ready | any_locked | hunt_restart;
  assign hunt_load = ~rst_n | (hunt_clear ? (hunt_count != 18'd0) : take_word);

  clock_gate u_hunt_gate (
    .clk     (clk),
    .enable  (hunt_load),
    .scan_en (scan_en),
    .gclk    (hunt_clock)
  );

  always @(posedge hunt_clock) begin
    if (!rst_n || hunt_clear) begin
      hunt_count <= 18'd0;
    end else begin
      hunt_count <= hunt_count + 18'd1;
    end
  end

  // word assembly
  // a completed word needs the four symbols after it for the marker search, and
  // the first words after a restart are not trusted, so seven words must pass
  always @(posedge clk) begin
    if (!rst_n || restart) begin
      group_count <= 2'd0;
      fill_count <= 3'd0;
      word_complete <= 1'b0;
    end else begin
      word_complete <= aligned_valid & (group_count == 2'd3) & (fill_count == 3'd7);
      if (aligned_valid) begin
        group_count <= group_count + 2'd1;
        if (fill_count != 3'd7) begin
          fill_count <= fill_count + 3'd1;
        end
      end
    end
  end

  // expected marker distance
  always @(posedge clk) begin
    if (!rst_n) begin
      period_less_ten <= 20'd0;
    end else begin
      period_less_ten <= {1'b0, am_spacing, 6'd0} + {5'd0, am_spacing, 2'd0} - 20'd10;
    end
  end

  genvar s;
  genvar p;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream
      localparam integer EVEN_FIRST = s;
      localparam integer ODD_FIRST = s ^ 2;
      localparam integer LAST = (s < 2) ? s + 8 : s + 6;

      wire         three_new;
      wire [9:0]   new0;
      wire [9:0]   new1;
      wire [9:0]   new2;
      wire [139:0] next_symbols;
      wire [9:0]   ext10;
      wire [9:0]   ext11;
      wire [9:0]   ext12;
      wire [9:0]   ext13;
      wire [2:0]   found_new;
      wire [12:2]  marks_merged;
      wire [9:0]   next_marks;
      wire [15:0]  mark_hit;
      wire         found;
      wire         expect_here;
      wire         expected_hit;
      wire         marks_load;
      wire         marks_clock;
      wire         remaining_load;
      wire         remaining_clock;

      reg  [139:0] symbols;
      reg  [9:0]   marks;
      reg          locked;
      reg  [3:0]   lane;
      reg  [19:0]  remaining;
      reg          lost;
      reg  [3:0]   found_position;
      reg  [3:0]   found_lane;
      integer      i;

      // de-interleave
      assign three_new = (s < 2) ? ~aligned_odd : aligned_odd;
      assign new0 = aligned_odd ? aligned_word[10*ODD_FIRST +: 10] : aligned_word[10*EVEN_FIRST +: 10];
      assign new1 = aligned_odd ? aligned_word[10*ODD_FIRST+40 +: 10] : aligned_word[10*EVEN_FIRST+40 +: 10];
      assign new2 = aligned_word[10*LAST +: 10];
      assign next_symbols = three_new ? {new2, new1, new0, symbols[139:30]} : {new1, new0, symbols[139:20]};

      // marker search on arrival of symbol 4
      assign ext10 = symbols[109:100];
      assign ext11 = symbols[119:110];
      assign ext12 = symbols[129:120];
      assign ext13 = symbols[139:130];
      assign found_new[0] = (ext10 == MARKER_0) & (ext11 == MARKER_1) & (ext12 == MARKER_2)
                          & (ext13 == MARKER_3) & ~new0[9] & new0[4] & (new0[3:0] == ~new0[8:5]);
      assign found_new[1] = (ext11 == MARKER_0) & (ext12 == MARKER_1) & (ext13 == MARKER_2)
                          & (new0 == MARKER_3) & ~new1[9] & new1[4] & (new1[3:0] == ~new1[8:5]);
      assign found_new[2] = (ext12 == MARKER_0) & (ext13 == MARKER_1) & (new0 == MARKER_2)
                          & (new1 == MARKER_3) & ~new2[9] & new2[4] & (new2[3:0] == ~new2[8:5])
                          & three_new;
      assign marks_merged = {found_new, marks[9:2]};
      assign next_marks = three_new ? marks_merged[12:3] : marks_merged[11:2];

      always @(posedge clk) begin
        if (aligned_valid) begin
          symbols <= next_symbols;
        end
      end

      // marks only move while one is held or found, because a word without
      // a marker shifts zeros into zeros
      assign marks_load = ~rst_n | (((|marks) | (|found_new)) & (restart | aligned_valid));

      clock_gate u_marks_gate (
        .clk     (clk),
        .enable  (marks_load),
        .scan_en (scan_en),
        .gclk    (marks_clock)
      );

      always @(posedge marks_clock) begin
        if (!rst_n || restart) begin
          marks <= 10'd0;
        end else begin
          marks <= next_marks;
        end
      end

      // completed word
      always @(*) begin
        found_position = 4'd0;
        found_lane = 4'd0;
        for (i = 9; i >= 0; i = i - 1) begin
          if (marks[i]) begin
            found_position = i[3:0];
            found_lane = symbols[10*i+45 +: 4];
          end
        end
      end

      for (p = 0; p < 16; p = p + 1) begin : g_hit
        if (p < 10) begin : g_word
          assign mark_hit[p] = marks[p] & (symbols[10*p+45 +: 4] == lane);
        end else begin : g_none
          assign mark_hit[p] = 1'b0;
        end
      end

      assign found = |marks[9:0];
      assign expect_here = locked & (remaining[19:4] == 16'd0) & (remaining[3:0] < 4'd10);
      assign expected_hit = mark_hit[remaining[3:0]];

      // lock
      always @(posedge clk) begin
        if (!rst_n || !lane_ready) begin
          locked <= 1'b0;
          lane <= 4'd0;
          lost <= 1'b0;
        end else begin
          lost <= 1'b0;
          if (word_complete) begin
            if (!locked) begin
              if (found) begin
                locked <= 1'b1;
                lane <= found_lane;
              end
            end else if (expect_here && !expected_hit) begin
              locked <= 1'b0;
              lost <= 1'b1;
            end
          end
        end
      end

      // distance to the next marker
      assign remaining_load = ~rst_n | ~lane_ready
                            | (word_complete & (locked ? (~expect_here | expected_hit) : found));

      clock_gate u_remaining_gate (
        .clk     (clk),
        .enable  (remaining_load),
        .scan_en (scan_en),
        .gclk    (remaining_clock)
      );

      always @(posedge remaining_clock) begin
        if (!rst_n || !lane_ready) begin
          remaining <= 20'd0;
        end else if (!locked) begin
          remaining <= period_less_ten + {16'd0, found_position};
        end else if (expect_here) begin
          remaining <= period_less_ten + {16'd0, remaining[3:0]};
        end else begin
          remaining <= remaining - 20'd10;
        end
      end

      assign locked_bits[s] = locked;
      assign lost_bits[s] = lost;
      assign stream_data[100*s +: 100] = symbols[99:0];
      assign stream_valid[s] = word_complete;
      assign stream_marker[s] = word_complete & found & (~locked | expect_here);
      assign stream_marker_pos[4*s +: 4] = found_position;
      assign stream_locked[s] = locked;
      assign stream_lane[4*s +: 4] = lane;
    end
  endgenerate

  assign lock_lost = |lost_bits;

endmodule
