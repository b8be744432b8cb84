module phase_detector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] elastic_fill,
  input  wire [3:0]  lane_ready,
  input  wire        primed,
  input  wire [7:0]  fill_words,
  input  wire [8:0]  bit_offset,
  input  wire [16:0] setpoint,
  output reg  [15:0] dpll_phase
);

  reg  [11:0] lane_bits0;
  reg  [11:0] lane_bits1;
  reg  [11:0] lane_bits2;
  reg  [11:0] lane_bits3;
  reg  [16:0] held_bits;
  reg  [16:0] target_bits;
  reg  [13:0] elastic_bits;
  reg  [17:0] buffer_phase;

  wire [17:0] total_phase;
  wire        in_range;

  // stage 1: client bits per lane word, 94 each
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_bits0 <= 12'd0;
      lane_bits1 <= 12'd0;
      lane_bits2 <= 12'd0;
      lane_bits3 <= 12'd0;
      held_bits <= 17'd0;
      target_bits <= 17'd0;
    end
    else begin
      lane_bits0 <= lane_ready[0] ? elastic_fill[4:0] * 7'd94 : 12'd0;
      lane_bits1 <= lane_ready[1] ? elastic_fill[9:5] * 7'd94 : 12'd0;
      lane_bits2 <= lane_ready[2] ? elastic_fill[14:10] * 7'd94 : 12'd0;
      lane_bits3 <= lane_ready[3] ? elastic_fill[19:15] * 7'd94 : 12'd0;
      held_bits <= primed ? {fill_words, bit_offset} : 17'd0;
      target_bits <= primed ? setpoint : 17'd0;
    end
  end

  // stage 2: elastic term and buffer term
  always @(posedge clk) begin
    if (!rst_n) begin
      elastic_bits <= 14'd0;
      buffer_phase <= 18'd0;
    end
    else begin
      elastic_bits <= {2'd0, lane_bits0} + {2'd0, lane_bits1} + {2'd0, lane_bits2} + {2'd0, lane_bits3};
      buffer_phase <= {1'b0, held_bits} - {1'b0, target_bits};
    end
  end

  // stage 3: sum and saturate
  assign total_phase = buffer_phase + {4'd0, elastic_bits};
  assign in_range = (total_phase[17:15] == 3'b000) | (total_phase[17:15] == 3'b111);

  always @(posedge clk) begin
    if (!rst_n) begin
      dpll_phase <= 16'd0;
    end
    else if (in_range) begin
      dpll_phase <= total_phase[15:0];
    end
    else begin
      dpll_phase <= total_phase[17] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
