module block_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         aligned,
  input  wire [511:0] word0,
  input  wire [511:0] word1,
  input  wire [1:0]   word_count,
  input  wire [7:0]   prime_words,
  input  wire         frm_pull,
  output reg  [511:0] frm_data,
  output reg          frm_valid,
  output reg  [7:0]   fill_words,
  output reg          primed,
  output reg          underflow,
  output reg          overflow
);

  reg          pull;
  reg          write_bank;
  reg          read_bank;
  reg  [1:0]   answer_bank;
  reg          frm_data_held;

  wire         keep;
  wire         no_room;
  wire         refuse;
  wire [1:0]   take_count;
  wire         first_present;
  wire         second_present;
  wire [1:0]   take_first;
  wire [1:0]   take_second;
  wire [1:0]   bank_ready;
  wire [1:0]   staging_full;
  wire         pull_live;
  wire         read_now;
  wire [1:0]   read_hit;
  wire [1:0]   answer;
  wire [7:0]   words_in;
  wire [1023:0] bank_rdata;
  wire         frm_clk;

  assign keep = rst_n & aligned;

  // A word that finds no room is refused, and so is every word after it until the loss of alignment
  // empties the buffer. The room is judged before the cycle's read, so that no read decision
  // lengthens the path into the staging registers.
  assign no_room = ((fill_words == 8'd128) & (word_count != 2'd0))
                 | ((fill_words == 8'd127) & word_count[1]);
  assign refuse = no_room | overflow;
  assign take_count = refuse ? 2'd0 : word_count;

  // incoming words by bank
  assign first_present = take_count[0] | take_count[1];
  assign second_present = take_count[1];

  assign take_first[0] = aligned & first_present & ~write_bank;
  assign take_first[1] = aligned & first_present & write_bank;
  assign take_second[0] = aligned & second_present & write_bank;
  assign take_second[1] = aligned & second_present & ~write_bank;

  // read decision, one cycle after the pull
  assign pull_live = pull & aligned & primed;
  assign read_now = pull_live & (read_bank ? bank_ready[1] : bank_ready[0]);
  assign read_hit[0] = read_now & ~read_bank;
  assign read_hit[1] = read_now & read_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      pull <= 1'b0;
    end
    else begin
      pull <= frm_pull;
    end
  end

  always @(posedge clk) begin
    if (!keep) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      underflow <= 1'b0;
      overflow <= 1'b0;
    end
    else begin
      write_bank <= write_bank ^ take_count[0];
      read_bank <= read_bank ^ read_now;
      underflow <= pull_live & ~read_now;
      overflow <= overflow | no_room | (|staging_full);
    end
  end

  // fill and priming
  assign words_in = {6'd0, take_count};

  always @(posedge clk) begin
    if (!keep) begin
      fill_words <= 8'd0;
      primed <= 1'b0;
    end
    else begin
      fill_words <= fill_words + words_in - {7'd0, read_now};
      primed <= primed | (fill_words >= prime_words);
    end
  end

  // banks, each a two-word staging queue in front of two macros
  genvar bank;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      reg  [1:0]   queued;
      reg  [6:0]   stored;
      reg  [5:0]   write_addr;
      reg  [5:0]   read_addr;
      reg  [511:0] head;
      reg  [511:0] tail;

      wire         push;
      wire         drain;
      wire         head_from_tail;
      wire         head_load;
      wire         tail_load;
      wire         head_clk;
      wire         tail_clk;
      wire [511:0] head_next;
      wire [511:0] tail_next;
      wire [5:0]   addr;

      assign push = take_first[bank] | take_second[bank];
      assign drain = (queued != 2'd0) & ~read_hit[bank];
      assign bank_ready[bank] = stored != 7'd0;

      // A bank stores a staged word only in a cycle without a read, so reads in every cycle can fill
      // its staging. A word that then finds no staging register is lost like one that finds no room.
      assign staging_full[bank] = push & (queued == 2'd2) & ~drain;

      always @(posedge clk) begin
        if (!keep) begin
          queued <= 2'd0;
          stored <= 7'd0;
          write_addr <= 6'd0;
          read_addr <= 6'd0;
        end
        else begin
          queued <= queued + {1'b0, push} - {1'b0, drain};
          stored <= stored + {6'd0, drain} - {6'd0, read_hit[bank]};
          write_addr <= write_addr + {5'd0, drain};
          read_addr <= read_addr + {5'd0, read_hit[bank]};
        end
      end

      // the head is always the next word for the macros
      assign head_from_tail = drain & (queued == 2'd2);
      assign head_load = head_from_tail | (push & ((queued == 2'd0) | ((queued == 2'd1) & drain)));
      assign tail_load = push & (((queued == 2'd1) & ~drain) | head_from_tail);

      assign head_next = (tail & {512{head_from_tail}})
                       | (word0 & {512{take_first[bank] & ~head_from_tail}})
                       | (word1 & {512{take_second[bank] & ~head_from_tail}});
      assign tail_next = (word0 & {512{take_first[bank]}})
                       | (word1 & {512{take_second[bank]}});

      clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
      );

      clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_load),
        .scan_en (scan_en),
        .gclk    (tail_clk)
      );

      always @(posedge head_clk) begin
        head <= head_next;
      end

      always @(posedge tail_clk) begin
        tail <= tail_next;
      end

      // reads always win the bank
      assign addr = read_hit[bank] ? read_addr : write_addr;

      sram_64x256 u_low (
        .clk   (clk),
        .ce    (read_hit[bank] | drain),
        .we    (drain),
        .addr  (addr),
        .wdata (head[255:0]),
        .rdata (bank_rdata[512 * bank + 255:512 * bank])
      );

      sram_64x256 u_high (
        .clk   (clk),
        .ce    (read_hit[bank] | drain),
        .we    (drain),
        .addr  (addr),
        .wdata (head[511:256]),
        .rdata (bank_rdata[512 * bank + 511:512 * bank + 256])
      );
    end
  endgenerate

  // output register, third edge of the pull
  always @(posedge clk) begin
    if (!rst_n) begin
      answer_bank <= 2'd0;
      frm_valid <= 1'b0;
    end
    else begin
      answer_bank <= read_hit;
      frm_valid <= answer_bank[0] | answer_bank[1];
    end
  end

  // reset folded into the bank selects
  assign answer = answer_bank & {2{rst_n}};

  // the data is 0 after a cycle with no answer, so its clock runs only for an
  // answer and the cycle after one
  always @(posedge clk) begin
    frm_data_held <= answer[0] | answer[1];
  end

  clock_gate u_frm_gate (
    .clk     (clk),
    .enable  (answer[0] | answer[1] | frm_data_held | ~rst_n),
    .scan_en (scan_en),
    .gclk    (frm_clk)
  );

  always @(posedge frm_clk) begin
    frm_data <= (bank_rdata[511:0] & {512{answer[0]}}) | (bank_rdata[1023:512] & {512{answer[1]}});
  end

endmodule
