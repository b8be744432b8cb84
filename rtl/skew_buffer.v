module skew_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane_ready,
  input  wire [399:0] stream_data,
  input  wire [3:0]   stream_valid,
  input  wire [3:0]   stream_marker,
  input  wire [15:0]  stream_marker_pos,
  input  wire [1:0]   phase,
  input  wire         deskew_load,
  input  wire         round_go,
  input  wire         aligned,
  output wire [3:0]   marker_seen,
  output wire [15:0]  marker_pos,
  output wire [3:0]   avail,
  output wire         overflow,
  output wire [399:0] rd_data,
  output wire [3:0]   rd_marker,
  output wire [15:0]  rd_marker_pos,
  output wire         rd_valid
);

  wire         read_first;
  wire [3:0]   commit;
  wire [3:0]   read_go;
  wire [3:0]   overflow_bits;
  wire [27:0]  write_pointer;
  wire [27:0]  read_pointer;
  wire [419:0] hold_words;
  wire         first_capture_clock;
  wire         second_capture_clock;

  reg          round_d1;
  reg          round_d2;
  reg          round_d3;
  reg          round_d4;
  reg          round_d5;
  reg          write_slot;
  reg          second_slot;
  reg          overflow_q;

  // round pipeline
  // first streams are read in slot 1 and captured two edges later, second
  // streams in slot 3, so both captures are complete at round_go + 5
  assign read_first = round_go & (phase == 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      round_d1 <= 1'b0;
      round_d2 <= 1'b0;
      round_d3 <= 1'b0;
      round_d4 <= 1'b0;
      round_d5 <= 1'b0;
    end else begin
      round_d1 <= read_first;
      round_d2 <= round_d1;
      round_d3 <= round_d2;
      round_d4 <= round_d3;
      round_d5 <= round_d4;
    end
  end

  assign rd_valid = round_d5;

  // slot decode for the next cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      second_slot <= 1'b0;
    end else begin
      write_slot <= (phase == 2'd3) | (phase == 2'd1);
      second_slot <= (phase == 2'd1) | (phase == 2'd2);
    end
  end

  // streams
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream
      localparam [1:0] WRITE_PREP = (s % 2 == 0) ? 2'd3 : 2'd1;

      wire         hold_clock;
      wire         prep;
      wire         word_marker;
      wire [3:0]   word_marker_pos;
      wire [7:0]   unread;
      wire         write_load;
      wire         marker_load;
      wire         read_load;
      wire         write_clock;
      wire         marker_clock;
      wire         read_clock;

      reg  [104:0] hold;
      reg          pending;
      reg  [7:0]   write_addr;
      reg  [7:0]   read_addr;
      reg  [7:0]   marker_addr;
      reg  [3:0]   last_marker_pos;
      reg          seen;

      // holding register
      clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (stream_valid[s]),
        .scan_en (scan_en),
        .gclk    (hold_clock)
      );

      always @(posedge hold_clock) begin
        hold <= {stream_marker_pos[4*s +: 4], stream_marker[s], stream_data[100*s +: 100]};
      end

      // write slot, committed one cycle ahead
      assign prep = (phase == WRITE_PREP);
      assign commit[s] = prep & lane_ready & (pending | stream_valid[s]);
      assign word_marker = stream_valid[s] ? stream_marker[s] : hold[100];
      assign word_marker_pos = stream_valid[s] ? stream_marker_pos[4*s +: 4] : hold[104:101];
      assign unread = write_addr - read_addr;
      assign overflow_bits[s] = commit[s] & aligned & (unread == 8'd128);

      always @(posedge clk) begin
        if (!rst_n || !lane_ready || prep) begin
          pending <= 1'b0;
        end else if (stream_valid[s]) begin
          pending <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          seen <= 1'b0;
        end else begin
          seen <= commit[s] & word_marker;
        end
      end

      // write address
      assign write_load = ~rst_n | commit[s];

      clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_load),
        .scan_en (scan_en),
        .gclk    (write_clock)
      );

      always @(posedge write_clock) begin
        if (!rst_n) begin
          write_addr <= 8'd0;
        end else begin
          write_addr <= write_addr + 8'd1;
        end
      end

      // last marker word
      assign marker_load = ~rst_n | (commit[s] & word_marker);

      clock_gate u_marker_gate (
        .clk     (clk),
        .enable  (marker_load),
        .scan_en (scan_en),
        .gclk    (marker_clock)
      );

      always @(posedge marker_clock) begin
        if (!rst_n) begin
          marker_addr <= 8'd0;
          last_marker_pos <= 4'd0;
        end else begin
          marker_addr <= write_addr;
          last_marker_pos <= word_marker_pos;
        end
      end

      // read address
      if (s % 2 == 0) begin : g_first
        assign read_go[s] = read_first;
      end else begin : g_second
        assign read_go[s] = round_d2;
      end

      assign read_load = ~rst_n | deskew_load | read_go[s];

      clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_load),
        .scan_en (scan_en),
        .gclk    (read_clock)
      );

      always @(posedge read_clock) begin
        if (!rst_n) begin
          read_addr <= 8'd0;
        end else if (deskew_load) begin
          read_addr <= marker_addr;
        end else begin
          read_addr <= read_addr + 8'd1;
        end
      end

      assign write_pointer[7*s +: 7] = write_addr[6:0];
      assign read_pointer[7*s +: 7] = read_addr[6:0];
      assign hold_words[105*s +: 105] = hold;
      assign avail[s] = (write_addr != read_addr);
      assign marker_seen[s] = seen;
      assign marker_pos[4*s +: 4] = last_marker_pos;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= |overflow_bits;
    end
  end

  assign overflow = overflow_q;

  // read captures
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (round_d2),
    .scan_en (scan_en),
    .gclk    (first_capture_clock)
  );

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (round_d4),
    .scan_en (scan_en),
    .gclk    (second_capture_clock)
  );

  // macros: streams 2m and 2m + 1 in the lower and upper halves
  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : g_macro
      wire [127:0] read_word;
      wire [104:0] write_word;

      reg          enable_q;
      reg  [7:0]   addr_q;
      reg  [104:0] first_word;
      reg  [104:0] second_word;

      always @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          addr_q <= 8'd0;
        end else begin
          case (phase)
            2'd3: begin
              enable_q <= commit[2*m];
              addr_q <= {1'b0, write_pointer[14*m +: 7]};
            end
            2'd0: begin
              enable_q <= read_go[2*m];
              addr_q <= {1'b0, read_pointer[14*m +: 7]};
            end
            2'd1: begin
              enable_q <= commit[2*m+1];
              addr_q <= {1'b1, write_pointer[14*m+7 +: 7]};
            end
            default: begin
              enable_q <= read_go[2*m+1];
              addr_q <= {1'b1, read_pointer[14*m+7 +: 7]};
            end
          endcase
        end
      end

      assign write_word = second_slot ? hold_words[105*(2*m+1) +: 105] : hold_words[105*(2*m) +: 105];

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (enable_q),
        .we    (write_slot),
        .addr  (addr_q),
        .wdata ({23'd0, write_word}),
        .rdata (read_word)
      );

      always @(posedge first_capture_clock) begin
        first_word <= read_word[104:0];
      end

      always @(posedge second_capture_clock) begin
        second_word <= read_word[104:0];
      end

      assign rd_data[200*m +: 100] = first_word[99:0];
      assign rd_data[200*m+100 +: 100] = second_word[99:0];
      assign rd_marker[2*m] = first_word[100];
      assign rd_marker[2*m+1] = second_word[100];
      assign rd_marker_pos[8*m +: 4] = first_word[104:101];
      assign rd_marker_pos[8*m+4 +: 4] = second_word[104:101];
    end
  endgenerate

endmodule
