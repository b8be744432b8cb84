module phase_detector #(
  parameter CENTRE = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] elastic_fill,
  input  wire [3:0]  centred,
  input  wire [3:0]  lane_read,
  input  wire [1:0]  slot,
  input  wire        round_skip,
  input  wire        primed,
  input  wire [7:0]  fill_words,
  input  wire [8:0]  bit_offset,
  input  wire [16:0] setpoint,
  output reg  [15:0] dpll_phase
);

  localparam signed [12:0] CENTRE_BITS = CENTRE * 94;

  reg  signed [12:0] lane_bits0;
  reg  signed [12:0] lane_bits1;
  reg  signed [12:0] lane_bits2;
  reg  signed [12:0] lane_bits3;
  reg  signed [12:0] skew_gain;
  reg  signed [20:0] skew_bits;
  reg  [16:0] held_bits;
  reg  [16:0] target_bits;
  reg  signed [20:0] elastic_bits;
  reg  [17:0] buffer_phase;

  reg  [3:0]  slot_reads;
  wire [2:0]  lane_reads;
  wire [4:0]  window_reads;
  wire [21:0] total_phase;
  wire        in_range;

  // lane words gained by the skew buffers since priming
  // Each window of four slot cycles holds one round decision, so a window that
  // reads 16 lane words and starts a round leaves the count alone. A lane with
  // no word to read costs one, and a skipped round gives four a lane back. The
  // count moves once a window, so that a stopped lane shows no sawtooth. The
  // skew buffers hold 2,048 words, so the count never wraps.
  assign lane_reads = {2'd0, lane_read[0]} + {2'd0, lane_read[1]} + {2'd0, lane_read[2]} + {2'd0, lane_read[3]};
  assign window_reads = {1'b0, slot_reads} + {2'd0, lane_reads};

  always @(posedge clk) begin
    if (!rst_n || slot == 2'd0)
      slot_reads <= 4'd0;
    else
      slot_reads <= slot_reads + {1'b0, lane_reads};
  end

  always @(posedge clk) begin
    if (!rst_n || !primed)
      skew_gain <= 13'sd0;
    else if (slot == 2'd0)
      skew_gain <= skew_gain + $signed({8'd0, window_reads}) - (round_skip ? 13'sd0 : 13'sd16);
  end

  // stage 1: client bits per lane word, 94 each
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_bits0 <= 13'sd0;
      lane_bits1 <= 13'sd0;
      lane_bits2 <= 13'sd0;
      lane_bits3 <= 13'sd0;
      skew_bits <= 21'sd0;
      held_bits <= 17'd0;
      target_bits <= 17'd0;
    end
    else begin
      lane_bits0 <= centred[0] ? $signed({1'b0, elastic_fill[4:0] * 12'd94}) - CENTRE_BITS : 13'sd0;
      lane_bits1 <= centred[1] ? $signed({1'b0, elastic_fill[9:5] * 12'd94}) - CENTRE_BITS : 13'sd0;
      lane_bits2 <= centred[2] ? $signed({1'b0, elastic_fill[14:10] * 12'd94}) - CENTRE_BITS : 13'sd0;
      lane_bits3 <= centred[3] ? $signed({1'b0, elastic_fill[19:15] * 12'd94}) - CENTRE_BITS : 13'sd0;
      skew_bits <= skew_gain * 21'sd94;
      held_bits <= primed ? {fill_words, bit_offset} : 17'd0;
      target_bits <= primed ? setpoint : 17'd0;
    end
  end

  // stage 2: elastic term and buffer term
  always @(posedge clk) begin
    if (!rst_n) begin
      elastic_bits <= 21'sd0;
      buffer_phase <= 18'd0;
    end
    else begin
      elastic_bits <= lane_bits0 + lane_bits1 + lane_bits2 + lane_bits3 + skew_bits;
      buffer_phase <= {1'b0, held_bits} - {1'b0, target_bits};
    end
  end

  // stage 3: sum and saturate
  assign total_phase = {{4{buffer_phase[17]}}, buffer_phase} + {elastic_bits[20], elastic_bits};
  assign in_range = (total_phase[21:15] == 7'd0) | (total_phase[21:15] == 7'h7f);

  always @(posedge clk) begin
    if (!rst_n) begin
      dpll_phase <= 16'd0;
    end
    else if (in_range) begin
      dpll_phase <= total_phase[15:0];
    end
    else begin
      dpll_phase <= total_phase[21] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
