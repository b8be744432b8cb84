module lateen_bmp #(
  parameter ELASTIC_DEPTH = 12
) (
  input  wire         rx_clk0,
  input  wire         rx_rst0_n,
  input  wire [99:0]  serdes0_data,
  input  wire         serdes0_valid,
  input  wire         rx_clk1,
  input  wire         rx_rst1_n,
  input  wire [99:0]  serdes1_data,
  input  wire         serdes1_valid,
  input  wire         rx_clk2,
  input  wire         rx_rst2_n,
  input  wire [99:0]  serdes2_data,
  input  wire         serdes2_valid,
  input  wire         rx_clk3,
  input  wire         rx_rst3_n,
  input  wire [99:0]  serdes3_data,
  input  wire         serdes3_valid,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire [399:0] dec_cw_data,
  output wire         dec_cw_valid,
  output wire         dec_cw_start,
  output wire [2:0]   dec_cw_offset,
  input  wire [513:0] dec_blk_data,
  input  wire [1:0]   dec_blk_valid,
  input  wire         frm_pull,
  output wire [511:0] frm_data,
  output wire         frm_valid,
  output wire [15:0]  dpll_phase,
  input  wire [31:0]  cfg_in_data,
  input  wire         cfg_in_valid,
  input  wire         cfg_in_last,
  output wire         cfg_in_ready,
  output wire [31:0]  cfg_out_data,
  output wire         cfg_out_valid,
  output wire         cfg_out_last,
  input  wire         cfg_out_ready,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

  // elastic words held below the reads, so that a core running ahead shows
  // in the phase word before any lane runs dry; depth 6 keeps one word, and
  // depth 4 has no room for any
  localparam CENTRE = (ELASTIC_DEPTH > 7) ? (ELASTIC_DEPTH - 4) / 2 - 1 :
                      (ELASTIC_DEPTH > 5) ? 1 : 0;

  wire rst_n;
  wire [99:0] word_data [0:3];
  wire [3:0] word_valid;
  wire [3:0] lane_ready;
  wire [19:0] elastic_fill;
  wire [3:0] elastic_overflow;
  wire [3:0] elastic_warn;
  wire [3:0] centred;
  wire [1599:0] stream_data;
  wire [15:0] stream_valid;
  wire [15:0] stream_marker;
  wire [63:0] stream_marker_pos;
  wire [15:0] stream_locked;
  wire [63:0] stream_lane;
  wire [3:0] lock_lost;
  wire [15:0] marker_seen;
  wire [63:0] marker_pos;
  wire [15:0] avail;
  wire [3:0] sb_overflow;
  wire [1599:0] rd_data;
  wire [15:0] rd_marker;
  wire [63:0] rd_marker_pos;
  wire [3:0] rd_valid;
  wire [1:0] phase;
  wire deskew_load;
  wire round_go;
  wire round_skip;
  wire aligned;
  wire [63:0] slip;
  wire [15:0] stream_lane_hi;
  wire [63:0] stream_of_lane;
  wire realign;
  wire [479:0] head;
  wire head_valid;
  wire [1:0] head_phase;
  wire head_first;
  wire [511:0] word0;
  wire [511:0] word1;
  wire [1:0] word_count;
  wire [8:0] bit_offset;
  wire [7:0] fill_words;
  wire primed;
  wire underflow;
  wire buffer_overflow;
  wire [12:0] am_spacing;
  wire [16:0] setpoint;
  wire force_realign;

  // scan chains are stitched after placement
  assign scan_out = 32'd0;

  // core reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // lane 0
  lane_rx #(
    .DEPTH  (ELASTIC_DEPTH),
    .CENTRE (CENTRE)
  ) u_rx0 (
    .rx_clk       (rx_clk0),
    .rx_rst_n     (rx_rst0_n),
    .serdes_data  (serdes0_data),
    .serdes_valid (serdes0_valid),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_data    (word_data[0]),
    .word_valid   (word_valid[0]),
    .lane_ready   (lane_ready[0]),
    .fill         (elastic_fill[4:0]),
    .overflow     (elastic_overflow[0]),
    .warn         (elastic_warn[0]),
    .centred      (centred[0])
  );

  lane_align u_align0 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[0]),
    .word_data         (word_data[0]),
    .word_valid        (word_valid[0]),
    .am_spacing        (am_spacing),
    .stream_data       (stream_data[399:0]),
    .stream_valid      (stream_valid[3:0]),
    .stream_marker     (stream_marker[3:0]),
    .stream_marker_pos (stream_marker_pos[15:0]),
    .stream_locked     (stream_locked[3:0]),
    .stream_lane       (stream_lane[15:0]),
    .lock_lost         (lock_lost[0])
  );

  skew_buffer u_skew0 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[0]),
    .stream_data       (stream_data[399:0]),
    .stream_valid      (stream_valid[3:0]),
    .stream_marker     (stream_marker[3:0]),
    .stream_marker_pos (stream_marker_pos[15:0]),
    .phase             (phase),
    .deskew_load       (deskew_load),
    .round_go          (round_go),
    .aligned           (aligned),
    .marker_seen       (marker_seen[3:0]),
    .marker_pos        (marker_pos[15:0]),
    .avail             (avail[3:0]),
    .overflow          (sb_overflow[0]),
    .rd_data           (rd_data[399:0]),
    .rd_marker         (rd_marker[3:0]),
    .rd_marker_pos     (rd_marker_pos[15:0]),
    .rd_valid          (rd_valid[0])
  );

  // lane 1
  lane_rx #(
    .DEPTH  (ELASTIC_DEPTH),
    .CENTRE (CENTRE)
  ) u_rx1 (
    .rx_clk       (rx_clk1),
    .rx_rst_n     (rx_rst1_n),
    .serdes_data  (serdes1_data),
    .serdes_valid (serdes1_valid),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_data    (word_data[1]),
    .word_valid   (word_valid[1]),
    .lane_ready   (lane_ready[1]),
    .fill         (elastic_fill[9:5]),
    .overflow     (elastic_overflow[1]),
    .warn         (elastic_warn[1]),
    .centred      (centred[1])
  );

  lane_align u_align1 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[1]),
    .word_data         (word_data[1]),
    .word_valid        (word_valid[1]),
    .am_spacing        (am_spacing),
    .stream_data       (stream_data[799:400]),
    .stream_valid      (stream_valid[7:4]),
    .stream_marker     (stream_marker[7:4]),
    .stream_marker_pos (stream_marker_pos[31:16]),
    .stream_locked     (stream_locked[7:4]),
    .stream_lane       (stream_lane[31:16]),
    .lock_lost         (lock_lost[1])
  );

  skew_buffer u_skew1 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[1]),
    .stream_data       (stream_data[799:400]),
    .stream_valid      (stream_valid[7:4]),
    .stream_marker     (stream_marker[7:4]),
    .stream_marker_pos (stream_marker_pos[31:16]),
    .phase             (phase),
    .deskew_load       (deskew_load),
    .round_go          (round_go),
    .aligned           (aligned),
    .marker_seen       (marker_seen[7:4]),
    .marker_pos        (marker_pos[31:16]),
    .avail             (avail[7:4]),
    .overflow          (sb_overflow[1]),
    .rd_data           (rd_data[799:400]),
    .rd_marker         (rd_marker[7:4]),
    .rd_marker_pos     (rd_marker_pos[31:16]),
    .rd_valid          (rd_valid[1])
  );

  // lane 2
  lane_rx #(
    .DEPTH  (ELASTIC_DEPTH),
    .CENTRE (CENTRE)
  ) u_rx2 (
    .rx_clk       (rx_clk2),
    .rx_rst_n     (rx_rst2_n),
    .serdes_data  (serdes2_data),
    .serdes_valid (serdes2_valid),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_data    (word_data[2]),
    .word_valid   (word_valid[2]),
    .lane_ready   (lane_ready[2]),
    .fill         (elastic_fill[14:10]),
    .overflow     (elastic_overflow[2]),
    .warn         (elastic_warn[2]),
    .centred      (centred[2])
  );

  lane_align u_align2 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[2]),
    .word_data         (word_data[2]),
    .word_valid        (word_valid[2]),
    .am_spacing        (am_spacing),
    .stream_data       (stream_data[1199:800]),
    .stream_valid      (stream_valid[11:8]),
    .stream_marker     (stream_marker[11:8]),
    .stream_marker_pos (stream_marker_pos[47:32]),
    .stream_locked     (stream_locked[11:8]),
    .stream_lane       (stream_lane[47:32]),
    .lock_lost         (lock_lost[2])
  );

  skew_buffer u_skew2 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[2]),
    .stream_data       (stream_data[1199:800]),
    .stream_valid      (stream_valid[11:8]),
    .stream_marker     (stream_marker[11:8]),
    .stream_marker_pos (stream_marker_pos[47:32]),
    .phase             (phase),
    .deskew_load       (deskew_load),
    .round_go          (round_go),
    .aligned           (aligned),
    .marker_seen       (marker_seen[11:8]),
    .marker_pos        (marker_pos[47:32]),
    .avail             (avail[11:8]),
    .overflow          (sb_overflow[2]),
    .rd_data           (rd_data[1199:800]),
    .rd_marker         (rd_marker[11:8]),
    .rd_marker_pos     (rd_marker_pos[47:32]),
    .rd_valid          (rd_valid[2])
  );

  // lane 3
  lane_rx #(
    .DEPTH  (ELASTIC_DEPTH),
    .CENTRE (CENTRE)
  ) u_rx3 (
    .rx_clk       (rx_clk3),
    .rx_rst_n     (rx_rst3_n),
    .serdes_data  (serdes3_data),
    .serdes_valid (serdes3_valid),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_data    (word_data[3]),
    .word_valid   (word_valid[3]),
    .lane_ready   (lane_ready[3]),
    .fill         (elastic_fill[19:15]),
    .overflow     (elastic_overflow[3]),
    .warn         (elastic_warn[3]),
    .centred      (centred[3])
  );

  lane_align u_align3 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[3]),
    .word_data         (word_data[3]),
    .word_valid        (word_valid[3]),
    .am_spacing        (am_spacing),
    .stream_data       (stream_data[1599:1200]),
    .stream_valid      (stream_valid[15:12]),
    .stream_marker     (stream_marker[15:12]),
    .stream_marker_pos (stream_marker_pos[63:48]),
    .stream_locked     (stream_locked[15:12]),
    .stream_lane       (stream_lane[63:48]),
    .lock_lost         (lock_lost[3])
  );

  skew_buffer u_skew3 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_ready        (lane_ready[3]),
    .stream_data       (stream_data[1599:1200]),
    .stream_valid      (stream_valid[15:12]),
    .stream_marker     (stream_marker[15:12]),
    .stream_marker_pos (stream_marker_pos[63:48]),
    .phase             (phase),
    .deskew_load       (deskew_load),
    .round_go          (round_go),
    .aligned           (aligned),
    .marker_seen       (marker_seen[15:12]),
    .marker_pos        (marker_pos[63:48]),
    .avail             (avail[15:12]),
    .overflow          (sb_overflow[3]),
    .rd_data           (rd_data[1599:1200]),
    .rd_marker         (rd_marker[15:12]),
    .rd_marker_pos     (rd_marker_pos[63:48]),
    .rd_valid          (rd_valid[3])
  );

  // deskew
  deskew_control u_deskew (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_ready       (lane_ready),
    .stream_locked    (stream_locked),
    .stream_lane      (stream_lane),
    .marker_seen      (marker_seen),
    .marker_pos       (marker_pos),
    .avail            (avail),
    .sb_overflow      (sb_overflow),
    .lock_lost        (lock_lost),
    .elastic_overflow (elastic_overflow),
    .buffer_overflow  (buffer_overflow),
    .force_realign    (force_realign),
    .rd_marker        (rd_marker),
    .rd_marker_pos    (rd_marker_pos),
    .rd_valid         (rd_valid[0]),
    .phase            (phase),
    .deskew_load      (deskew_load),
    .round_go         (round_go),
    .round_skip       (round_skip),
    .aligned          (aligned),
    .slip             (slip),
    .stream_lane_hi   (stream_lane_hi),
    .stream_of_lane   (stream_of_lane),
    .realign          (realign)
  );

  symbol_slip u_slip (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .aligned          (aligned),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid[0]),
    .slip             (slip),
    .stream_lane_hi   (stream_lane_hi),
    .head             (head),
    .head_valid       (head_valid),
    .head_phase       (head_phase),
    .head_first       (head_first)
  );

  lane_crossbar u_xbar (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .aligned          (aligned),
    .head             (head),
    .head_valid       (head_valid),
    .head_phase       (head_phase),
    .head_first       (head_first),
    .stream_of_lane   (stream_of_lane),
    .dec_cw_data      (dec_cw_data),
    .dec_cw_valid     (dec_cw_valid),
    .dec_cw_start     (dec_cw_start),
    .dec_cw_offset    (dec_cw_offset)
  );

  // payload
  packer u_packer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .aligned          (aligned),
    .dec_blk_data     (dec_blk_data),
    .dec_blk_valid    (dec_blk_valid),
    .word0            (word0),
    .word1            (word1),
    .word_count       (word_count),
    .bit_offset       (bit_offset)
  );

  block_buffer u_bbuf (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .aligned          (aligned),
    .word0            (word0),
    .word1            (word1),
    .word_count       (word_count),
    .prime_words      (setpoint[16:9]),
    .frm_pull         (frm_pull),
    .frm_data         (frm_data),
    .frm_valid        (frm_valid),
    .fill_words       (fill_words),
    .primed           (primed),
    .underflow        (underflow),
    .overflow         (buffer_overflow)
  );

  phase_detector #(
    .CENTRE (CENTRE)
  ) u_phase (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .elastic_fill     (elastic_fill),
    .centred          (centred),
    .lane_read        (word_valid),
    .slot             (phase),
    .round_skip       (round_skip),
    .primed           (primed),
    .fill_words       (fill_words),
    .bit_offset       (bit_offset),
    .setpoint         (setpoint),
    .dpll_phase       (dpll_phase)
  );

  // configuration
  config_port u_config (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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

endmodule
