module deskew_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  lane_ready,
  input  wire [15:0] stream_locked,
  input  wire [63:0] stream_lane,
  input  wire [15:0] marker_seen,
  input  wire [63:0] marker_pos,
  input  wire [15:0] avail,
  input  wire [3:0]  sb_overflow,
  input  wire [3:0]  lock_lost,
  input  wire [3:0]  elastic_overflow,
  input  wire        buffer_overflow,
  input  wire        force_realign,
  input  wire [15:0] rd_marker,
  input  wire [63:0] rd_marker_pos,
  input  wire        rd_valid,
  output wire [1:0]  phase,
  output wire        deskew_load,
  output wire        round_go,
  output wire        round_skip,
  output wire        aligned,
  output wire [63:0] slip,
  output wire [15:0] stream_lane_hi,
  output wire [63:0] stream_of_lane,
  output wire        realign
);

  wire [255:0] lane_onehot;
  wire [15:0]  lanes_covered;
  wire [63:0]  lane_owner;
  wire [15:0]  seen_now;
  wire         window_complete;
  wire         loss;
  wire [15:0]  early_bits;
  wire [15:0]  late_bits;
  wire [159:0] offset_onehot;
  wire [9:0]   early_offsets;
  wire [9:0]   late_offsets;
  wire [9:0]   frame_offsets;
  wire         late_expected;
  wire         lockstep_error;
  wire         map_load;
  wire         map_clock;
  wire         frame_load;
  wire         frame_clock;

  reg  [1:0]   phase_q;
  reg          search_ready;
  reg          window_open;
  reg  [7:0]   window_count;
  reg  [15:0]  window_seen;
  reg          deskew_load_q;
  reg          aligned_q;
  reg          round_go_q;
  reg          round_skip_q;
  reg          realign_q;
  reg  [63:0]  slip_q;
  reg  [15:0]  lane_hi_q;
  reg  [63:0]  lane_owner_q;
  reg          check_valid;
  reg  [15:0]  check_early;
  reg  [15:0]  check_late;
  reg  [9:0]   check_early_offsets;
  reg  [9:0]   check_late_offsets;
  reg  [15:0]  frame_early;
  reg  [9:0]   frame_early_offsets;
  reg          lockstep_error_q;

  // slot phase
  always @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // lane numbers and their streams
  genvar s;
  genvar l;
  genvar b;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_decode
      assign lane_onehot[16*s +: 16] = 16'd1 << stream_lane[4*s +: 4];
    end

    for (l = 0; l < 16; l = l + 1) begin : g_lane
      wire [15:0] holders;

      for (s = 0; s < 16; s = s + 1) begin : g_holder
        assign holders[s] = lane_onehot[16*s+l];
      end

      assign lanes_covered[l] = |holders;

      for (b = 0; b < 4; b = b + 1) begin : g_bit
        wire [15:0] holders_with_bit;

        for (s = 0; s < 16; s = s + 1) begin : g_select
          assign holders_with_bit[s] = holders[s] & ((s >> b) % 2 == 1);
        end

        assign lane_owner[4*l+b] = |holders_with_bit;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      search_ready <= 1'b0;
    end else begin
      search_ready <= (&stream_locked) & (&lanes_covered) & (&lane_ready);
    end
  end

  // marker window
  assign seen_now = (window_open ? window_seen : 16'd0) | marker_seen;
  assign window_complete = search_ready & ~aligned_q & ~deskew_load_q & (window_open | (|marker_seen)) & (&seen_now);

  always @(posedge clk) begin
    if (!rst_n || aligned_q || deskew_load_q || !search_ready || window_complete) begin
      window_open <= 1'b0;
      window_count <= 8'd0;
      window_seen <= 16'd0;
    end else if (!window_open) begin
      if (|marker_seen) begin
        window_open <= 1'b1;
        window_count <= 8'd0;
        window_seen <= marker_seen;
      end
    end else begin
      if (window_count == 8'd255) begin
        window_open <= 1'b0;
      end
      window_count <= window_count + 8'd1;
      window_seen <= seen_now;
    end
  end

  // alignment
  assign loss = aligned_q & (~(&lane_ready) | ~(&stream_locked) | (|lock_lost) | (|sb_overflow)
              | (|elastic_overflow) | buffer_overflow | force_realign | lockstep_error_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      deskew_load_q <= 1'b0;
      aligned_q <= 1'b0;
      round_go_q <= 1'b0;
      round_skip_q <= 1'b0;
      realign_q <= 1'b0;
    end else begin
      deskew_load_q <= window_complete;
      realign_q <= loss;
      round_go_q <= aligned_q & ~loss & (phase_q == 2'd3) & (&avail);
      round_skip_q <= aligned_q & ~loss & (phase_q == 2'd3) & ~(&avail);
      if (loss) begin
        aligned_q <= 1'b0;
      end else if (deskew_load_q) begin
        aligned_q <= 1'b1;
      end
    end
  end

  assign deskew_load = deskew_load_q;
  assign aligned = aligned_q;
  assign round_go = round_go_q;
  assign round_skip = round_skip_q;
  assign realign = realign_q;

  // slip and lane map
  assign map_load = ~rst_n | window_complete;

  clock_gate u_map_gate (
    .clk     (clk),
    .enable  (map_load),
    .scan_en (scan_en),
    .gclk    (map_clock)
  );

  always @(posedge map_clock) begin
    if (!rst_n) begin
      slip_q <= 64'd0;
      lane_hi_q <= 16'd0;
      lane_owner_q <= 64'd0;
    end else begin
      slip_q <= marker_pos;
      lane_hi_q <= {stream_lane[63], stream_lane[59], stream_lane[55], stream_lane[51],
                    stream_lane[47], stream_lane[43], stream_lane[39], stream_lane[35],
                    stream_lane[31], stream_lane[27], stream_lane[23], stream_lane[19],
                    stream_lane[15], stream_lane[11], stream_lane[7], stream_lane[3]};
      lane_owner_q <= lane_owner;
    end
  end

  assign slip = slip_q;
  assign stream_lane_hi = lane_hi_q;
  assign stream_of_lane = lane_owner_q;

  // lockstep check
  // markers of one period may straddle two rounds: a stream whose marker sits
  // below its slip shows it one round later, so each round is checked against
  // the streams that showed early in the round before
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_offset
      wire [3:0] position;
      wire [3:0] difference;
      wire [3:0] offset;
      wire       not_below;

      assign position = rd_marker_pos[4*s +: 4];
      assign not_below = (position >= slip_q[4*s +: 4]);
      assign difference = position - slip_q[4*s +: 4];
      assign offset = not_below ? difference : difference + 4'd10;
      assign offset_onehot[10*s +: 10] = 10'd1 << offset;
      assign early_bits[s] = rd_marker[s] & not_below;
      assign late_bits[s] = rd_marker[s] & ~not_below;
    end
  endgenerate

  assign early_offsets = (early_bits[0] ? offset_onehot[9:0] : 10'd0)
                       | (early_bits[1] ? offset_onehot[19:10] : 10'd0)
                       | (early_bits[2] ? offset_onehot[29:20] : 10'd0)
                       | (early_bits[3] ? offset_onehot[39:30] : 10'd0)
                       | (early_bits[4] ? offset_onehot[49:40] : 10'd0)
                       | (early_bits[5] ? offset_onehot[59:50] : 10'd0)
                       | (early_bits[6] ? offset_onehot[69:60] : 10'd0)
                       | (early_bits[7] ? offset_onehot[79:70] : 10'd0)
                       | (early_bits[8] ? offset_onehot[89:80] : 10'd0)
                       | (early_bits[9] ? offset_onehot[99:90] : 10'd0)
                       | (early_bits[10] ? offset_onehot[109:100] : 10'd0)
                       | (early_bits[11] ? offset_onehot[119:110] : 10'd0)
                       | (early_bits[12] ? offset_onehot[129:120] : 10'd0)
                       | (early_bits[13] ? offset_onehot[139:130] : 10'd0)
                       | (early_bits[14] ? offset_onehot[149:140] : 10'd0)
                       | (early_bits[15] ? offset_onehot[159:150] : 10'd0);

  assign late_offsets = (late_bits[0] ? offset_onehot[9:0] : 10'd0)
                      | (late_bits[1] ? offset_onehot[19:10] : 10'd0)
                      | (late_bits[2] ? offset_onehot[29:20] : 10'd0)
                      | (late_bits[3] ? offset_onehot[39:30] : 10'd0)
                      | (late_bits[4] ? offset_onehot[49:40] : 10'd0)
                      | (late_bits[5] ? offset_onehot[59:50] : 10'd0)
                      | (late_bits[6] ? offset_onehot[69:60] : 10'd0)
                      | (late_bits[7] ? offset_onehot[79:70] : 10'd0)
                      | (late_bits[8] ? offset_onehot[89:80] : 10'd0)
                      | (late_bits[9] ? offset_onehot[99:90] : 10'd0)
                      | (late_bits[10] ? offset_onehot[109:100] : 10'd0)
                      | (late_bits[11] ? offset_onehot[119:110] : 10'd0)
                      | (late_bits[12] ? offset_onehot[129:120] : 10'd0)
                      | (late_bits[13] ? offset_onehot[139:130] : 10'd0)
                      | (late_bits[14] ? offset_onehot[149:140] : 10'd0)
                      | (late_bits[15] ? offset_onehot[159:150] : 10'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_early <= 16'd0;
      check_late <= 16'd0;
      check_early_offsets <= 10'd0;
      check_late_offsets <= 10'd0;
    end else begin
      check_valid <= rd_valid & aligned_q;
      check_early <= early_bits;
      check_late <= late_bits;
      check_early_offsets <= early_offsets;
      check_late_offsets <= late_offsets;
    end
  end

  assign frame_offsets = check_late_offsets | frame_early_offsets;
  assign late_expected = (|frame_early) | (|check_late);
  assign lockstep_error = check_valid
                        & (((check_early_offsets & (check_early_offsets - 10'd1)) != 10'd0)
                        | ((frame_offsets & (frame_offsets - 10'd1)) != 10'd0)
                        | (late_expected & (check_late != ~frame_early)));

  always @(posedge clk) begin
    if (!rst_n || deskew_load_q) begin
      lockstep_error_q <= 1'b0;
    end else begin
      lockstep_error_q <= lockstep_error & aligned_q;
    end
  end

  // early streams of the round before
  assign frame_load = ~rst_n | deskew_load_q | check_valid;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clock)
  );

  always @(posedge frame_clock) begin
    if (!rst_n || deskew_load_q) begin
      frame_early <= 16'd0;
      frame_early_offsets <= 10'd0;
    end else begin
      frame_early <= check_early;
      frame_early_offsets <= check_early_offsets;
    end
  end

endmodule
