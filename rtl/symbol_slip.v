module symbol_slip (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          aligned,
  input  wire [1599:0] rd_data,
  input  wire          rd_valid,
  input  wire [63:0]   slip,
  input  wire [15:0]   stream_lane_hi,
  output reg  [479:0]  head,
  output reg           head_valid,
  output reg  [1:0]    head_phase,
  output reg           head_first
);

  reg        loaded;
  reg        running;
  reg        write_high;
  reg        select_valid;
  reg  [1:0] select_phase;
  reg        select_first;

  wire       window_load;
  wire       round_start;
  wire       select_next;
  wire [1:0] phase_next;
  wire       select_follow;
  wire [31:0] window_clk;
  wire [479:0] head_next;
  wire [15:0] head_live;
  wire       head_clk;
  reg        head_held;

  reg  [3:0] offset_low;
  reg  [3:0] offset_high;

  // round control
  assign window_load = rd_valid & aligned;
  assign round_start = window_load & loaded;
  assign select_follow = select_valid & (select_phase != 2'd3);
  assign select_next = round_start | select_follow;
  assign phase_next = round_start ? 2'd0 : select_phase + 2'd1;

  // round state
  always @(posedge clk) begin
    if (!rst_n || !aligned) begin
      loaded <= 1'b0;
      running <= 1'b0;
      write_high <= 1'b0;
      select_valid <= 1'b0;
      select_phase <= 2'd0;
      select_first <= 1'b0;
    end else begin
      if (window_load)
        loaded <= 1'b1;
      if (round_start)
        running <= 1'b1;
      if (window_load)
        write_high <= ~write_high;
      select_valid <= select_next;
      select_phase <= select_next ? phase_next : 2'd0;
      select_first <= round_start & ~running;
    end
  end

  // symbol offset of the following cycle
  always @(*) begin
    case (select_phase)
      2'd0: begin
        offset_low = 4'd3;
        offset_high = 4'd2;
      end
      2'd1: begin
        offset_low = 4'd5;
        offset_high = 4'd5;
      end
      default: begin
        offset_low = 4'd8;
        offset_high = 4'd7;
      end
    endcase
  end

  // streams
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : stream
      reg          index_half;
      reg  [3:1]   index_step;
      reg          index_even;
      reg          index_odd;
      reg  [99:0]  word_low;
      reg  [99:0]  word_high;
      wire [3:0]   offset;
      wire [4:0]   position;
      wire         position_high;
      wire [3:0]   remainder;
      wire [199:0] window;
      wire [119:0] turned;
      wire [99:0]  step8;
      wire [59:0]  step4;
      wire [39:0]  step2;

      // first symbol position
      // Positions count from the older word. The words alternate between the
      // two halves of the window, so a position past 9 and an older word in the
      // high half each flip the half that is read. A round starts at the slip
      // itself, in the half that the loading word leaves older; the later
      // cycles are worked out from registers alone, because rounds never
      // overlap, and rd_valid only picks between the two.
      assign offset = stream_lane_hi[g] ? offset_high : offset_low;
      assign position = {1'b0, slip[4 * g +: 4]} + {1'b0, offset};
      assign position_high = position >= 5'd10;
      assign remainder = position_high ? position[3:0] - 4'd10 : position[3:0];

      always @(posedge clk) begin
        if (!rst_n || !aligned || !select_next) begin
          index_half <= 1'b0;
          index_step <= 3'd0;
          index_even <= 1'b0;
          index_odd <= 1'b0;
        end else if (round_start) begin
          index_half <= ~write_high;
          index_step <= slip[4 * g + 1 +: 3];
          index_even <= ~slip[4 * g];
          index_odd <= slip[4 * g];
        end else begin
          index_half <= position_high ^ write_high;
          index_step <= remainder[3:1];
          index_even <= ~remainder[0];
          index_odd <= remainder[0];
        end
      end

      // window words
      // The words have no reset. Both are written before a round can select
      // them, and alignment loss only clears loaded.
      clock_gate u_gate_low (
        .clk     (clk),
        .enable  (window_load & ~write_high),
        .scan_en (scan_en),
        .gclk    (window_clk[2 * g])
      );

      clock_gate u_gate_high (
        .clk     (clk),
        .enable  (window_load & write_high),
        .scan_en (scan_en),
        .gclk    (window_clk[2 * g + 1])
      );

      always @(posedge window_clk[2 * g]) begin
        word_low <= rd_data[100 * g +: 100];
      end

      always @(posedge window_clk[2 * g + 1]) begin
        word_high <= rd_data[100 * g +: 100];
      end

      assign window = {word_high, word_low};

      // older word first, twelve symbols
      assign turned = index_half ? {window[19:0], window[199:100]} : window[119:0];

      // shift by the position within the word
      // A shift by 8 leaves at most one more, so only symbols 0 to 3 move.
      assign step8[99:40] = turned[99:40];
      assign step8[39:0] = index_step[3] ? turned[119:80] : turned[39:0];
      assign step4 = index_step[2] ? step8[99:40] : step8[59:0];
      assign step2 = index_step[1] ? step4[59:20] : step4[39:0];
      assign head_next[30 * g +: 30] = ({30{index_even}} & step2[29:0]) | ({30{index_odd}} & step2[39:10]);
      assign head_live[g] = index_even | index_odd;
    end
  endgenerate

  // head register
  // The head data needs no reset. Both final selects are 0 from the first
  // reset edge on, so the head is 0 from the second edge and whenever
  // head_valid is 0. The head is therefore 0 after a cycle with no select,
  // and its clock runs only for a select and the cycle after one.
  always @(posedge clk) begin
    head_held <= |head_live;
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  ((|head_live) | head_held | ~rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always @(posedge head_clk) begin
    head <= head_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_phase <= 2'd0;
      head_first <= 1'b0;
    end else begin
      head_valid <= select_valid;
      head_phase <= select_phase;
      head_first <= select_first;
    end
  end

endmodule
