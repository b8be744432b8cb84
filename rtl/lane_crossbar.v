module lane_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         aligned,
  input  wire [479:0] head,
  input  wire         head_valid,
  input  wire [1:0]   head_phase,
  input  wire         head_first,
  input  wire [63:0]  stream_of_lane,
  output reg  [399:0] dec_cw_data,
  output reg          dec_cw_valid,
  output reg          dec_cw_start,
  output reg  [2:0]   dec_cw_offset
);

  // codeword pair length in groups of eight symbols
  localparam [7:0] PAIR_GROUPS = 8'd136;
  // groups per word
  localparam [7:0] WORD_GROUPS = 8'd5;
  // first group position of a word that holds a later pair start
  localparam [7:0] LATE_START = 8'd132;

  reg  [3:0] select [0:39];
  reg  [7:0] position;
  reg  [399:0] symbols;

  wire       next_odd;
  wire       word_valid;
  wire [7:0] position_next;
  wire [7:0] position_sum;
  wire       word_start;
  wire [2:0] word_offset;
  wire       data_clk;

  integer j;

  // stream select, one cycle ahead
  // A round always runs its four phases back to back, so the phase of the
  // next head is known now: odd after phases 0 and 2, even otherwise.
  assign next_odd = head_valid & ~head_phase[0];

  always @(posedge clk) begin
    for (j = 0; j < 40; j = j + 1) begin
      if (!rst_n)
        select[j] <= 4'd0;
      else if (next_odd)
        select[j] <= stream_of_lane[4 * ((j + 8) % 16) +: 4];
      else
        select[j] <= stream_of_lane[4 * (j % 16) +: 4];
    end
  end

  // symbol j takes head symbol j / 16 of its stream
  always @(*) begin
    for (j = 0; j < 40; j = j + 1) begin
      case (select[j])
        4'd0:    symbols[10 * j +: 10] = head[30 * 0 + 10 * (j / 16) +: 10];
        4'd1:    symbols[10 * j +: 10] = head[30 * 1 + 10 * (j / 16) +: 10];
        4'd2:    symbols[10 * j +: 10] = head[30 * 2 + 10 * (j / 16) +: 10];
        4'd3:    symbols[10 * j +: 10] = head[30 * 3 + 10 * (j / 16) +: 10];
        4'd4:    symbols[10 * j +: 10] = head[30 * 4 + 10 * (j / 16) +: 10];
        4'd5:    symbols[10 * j +: 10] = head[30 * 5 + 10 * (j / 16) +: 10];
        4'd6:    symbols[10 * j +: 10] = head[30 * 6 + 10 * (j / 16) +: 10];
        4'd7:    symbols[10 * j +: 10] = head[30 * 7 + 10 * (j / 16) +: 10];
        4'd8:    symbols[10 * j +: 10] = head[30 * 8 + 10 * (j / 16) +: 10];
        4'd9:    symbols[10 * j +: 10] = head[30 * 9 + 10 * (j / 16) +: 10];
        4'd10:   symbols[10 * j +: 10] = head[30 * 10 + 10 * (j / 16) +: 10];
        4'd11:   symbols[10 * j +: 10] = head[30 * 11 + 10 * (j / 16) +: 10];
        4'd12:   symbols[10 * j +: 10] = head[30 * 12 + 10 * (j / 16) +: 10];
        4'd13:   symbols[10 * j +: 10] = head[30 * 13 + 10 * (j / 16) +: 10];
        4'd14:   symbols[10 * j +: 10] = head[30 * 14 + 10 * (j / 16) +: 10];
        default: symbols[10 * j +: 10] = head[30 * 15 + 10 * (j / 16) +: 10];
      endcase
    end
  end

  // pair position in groups of eight symbols
  // The first word of a run is at position 0 whatever the count holds, so
  // head_first only picks between results worked out from the register.
  assign word_valid = head_valid & aligned;
  assign position_sum = position + WORD_GROUPS;
  assign position_next = (position_sum >= PAIR_GROUPS) ? position_sum - PAIR_GROUPS : position_sum;
  assign word_start = head_first | (position == 8'd0) | (position >= LATE_START);
  assign word_offset = head_first ? 3'd0 : 3'd0 - position[2:0];

  always @(posedge clk) begin
    if (!rst_n || !aligned)
      position <= 8'd0;
    else if (head_valid && head_first)
      position <= WORD_GROUPS;
    else if (head_valid)
      position <= position_next;
  end

  // output register
  // The data is 0 whenever dec_cw_valid is 0, so its clock runs only for a
  // valid word and the cycle after one.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (word_valid | dec_cw_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (!rst_n)
      dec_cw_data <= 400'd0;
    else
      dec_cw_data <= word_valid ? symbols : 400'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_cw_valid <= 1'b0;
      dec_cw_start <= 1'b0;
      dec_cw_offset <= 3'd0;
    end else begin
      dec_cw_valid <= word_valid;
      dec_cw_start <= word_valid & word_start;
      dec_cw_offset <= (word_valid & word_start) ? word_offset : 3'd0;
    end
  end

endmodule
