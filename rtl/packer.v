module packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         aligned,
  input  wire [513:0] dec_blk_data,
  input  wire [1:0]   dec_blk_valid,
  output reg  [511:0] word0,
  output reg  [511:0] word1,
  output reg  [1:0]   word_count,
  output reg  [8:0]   bit_offset
);

  reg  [513:0]  block_data;
  reg  [1:0]    block_count;
  reg  [8:0]    offset;
  reg  [993:0]  coarse;
  reg  [4:0]    fine_shift;
  reg  [1:0]    pending_words;
  reg  [510:0]  residue;
  reg  [8:0]    residue_bits;
  reg           coarse_held;
  reg           residue_held;
  reg           word0_held;
  reg           word1_held;

  wire          keep;
  wire [10:0]   block_bits;
  wire [10:0]   offset_sum;
  wire          block_live;
  wire [513:0]  live_data;
  wire [545:0]  coarse_32;
  wire [609:0]  coarse_64;
  wire [737:0]  coarse_128;
  wire [993:0]  coarse_256;
  wire [994:0]  fine_1;
  wire [996:0]  fine_2;
  wire [1000:0] fine_4;
  wire [1008:0] fine_8;
  wire [1024:0] fine_16;
  wire [1024:0] window;
  wire          emit_none;
  wire          emit_one;
  wire          emit_two;
  wire          coarse_clk;
  wire          residue_clk;
  wire          word0_clk;
  wire          word1_clk;
  wire          first_clk;
  wire          second_clk;

  assign keep = rst_n & aligned;

  // pin registers
  // A block is used only in the cycle after it is taken with its valid while
  // aligned, so each half's clock runs only then.
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (keep & dec_blk_valid[0]),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (keep & dec_blk_valid[0] & dec_blk_valid[1]),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always @(posedge first_clk) begin
    block_data[256:0] <= dec_blk_data[256:0];
  end

  always @(posedge second_clk) begin
    block_data[513:257] <= dec_blk_data[513:257];
  end

  // block 1 alone is not a legal pattern and is dropped
  always @(posedge clk) begin
    if (!keep) begin
      block_count <= 2'd0;
    end
    else begin
      block_count <= {dec_blk_valid[1] & dec_blk_valid[0], ~dec_blk_valid[1] & dec_blk_valid[0]};
    end
  end

  // bit offset loop
  assign block_bits = block_count[1] ? 11'd514 : (block_count[0] ? 11'd257 : 11'd0);
  assign offset_sum = {2'b00, offset} + block_bits;

  always @(posedge clk) begin
    if (!keep) begin
      offset <= 9'd0;
    end
    else begin
      offset <= offset_sum[8:0];
    end
  end

  // coarse rotate by multiples of 32
  assign block_live = keep & (block_count[0] | block_count[1]);
  assign live_data[256:0] = block_data[256:0] & {257{block_live}};
  assign live_data[513:257] = block_data[513:257] & {257{keep & block_count[1]}};

  assign coarse_32 = offset[5] ? {live_data, 32'd0} : {32'd0, live_data};
  assign coarse_64 = offset[6] ? {coarse_32, 64'd0} : {64'd0, coarse_32};
  assign coarse_128 = offset[7] ? {coarse_64, 128'd0} : {128'd0, coarse_64};
  assign coarse_256 = offset[8] ? {coarse_128, 256'd0} : {256'd0, coarse_128};

  // Coarse, residue and the words have no reset and load zeros whenever they
  // take no data. Each gate stays open while its group can hold non-zero data,
  // so that the zeros are still loaded, and reset opens every gate because the
  // contents at power-up are unknown.
  clock_gate u_coarse_gate (
    .clk     (clk),
    .enable  (block_live | coarse_held | ~rst_n),
    .scan_en (scan_en),
    .gclk    (coarse_clk)
  );

  // zero while idle or flushed, through live_data
  always @(posedge coarse_clk) begin
    coarse <= coarse_256;
  end

  always @(posedge clk) begin
    if (!keep) begin
      fine_shift <= 5'd0;
      pending_words <= 2'd0;
    end
    else begin
      fine_shift <= offset[4:0];
      pending_words <= offset_sum[10:9];
    end
  end

  // fine rotate by 0 to 31
  assign fine_1 = fine_shift[0] ? {coarse, 1'b0} : {1'b0, coarse};
  assign fine_2 = fine_shift[1] ? {fine_1, 2'd0} : {2'd0, fine_1};
  assign fine_4 = fine_shift[2] ? {fine_2, 4'd0} : {4'd0, fine_2};
  assign fine_8 = fine_shift[3] ? {fine_4, 8'd0} : {8'd0, fine_4};
  assign fine_16 = fine_shift[4] ? {fine_8, 16'd0} : {16'd0, fine_8};

  // merge with the bits held
  assign window = fine_16 | {514'd0, residue};

  assign emit_none = keep & (pending_words == 2'd0);
  assign emit_one = keep & (pending_words == 2'd1);
  assign emit_two = keep & (pending_words == 2'd2);

  // groups that can hold non-zero data
  always @(posedge clk) begin
    coarse_held <= block_live;
    residue_held <= (emit_none & (coarse_held | residue_held)) | emit_one | emit_two;
    word0_held <= emit_one | emit_two;
    word1_held <= emit_two;
  end

  // with no emit the residue takes only new coarse bits
  clock_gate u_residue_gate (
    .clk     (clk),
    .enable  ((emit_none & coarse_held) | (~emit_none & residue_held) | emit_one | emit_two | ~rst_n),
    .scan_en (scan_en),
    .gclk    (residue_clk)
  );

  clock_gate u_word0_gate (
    .clk     (clk),
    .enable  (emit_one | emit_two | word0_held | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word0_clk)
  );

  clock_gate u_word1_gate (
    .clk     (clk),
    .enable  (emit_two | word1_held | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word1_clk)
  );

  always @(posedge residue_clk) begin
    residue <= (window[510:0] & {511{emit_none}})
             | (window[1022:512] & {511{emit_one}})
             | {510'd0, window[1024] & emit_two};
  end

  // full words out
  always @(posedge word0_clk) begin
    word0 <= window[511:0] & {512{emit_one | emit_two}};
  end

  always @(posedge word1_clk) begin
    word1 <= window[1023:512] & {512{emit_two}};
  end

  // bit_offset is delayed one cycle to meet the block buffer fill
  always @(posedge clk) begin
    if (!keep) begin
      word_count <= 2'd0;
      residue_bits <= 9'd0;
      bit_offset <= 9'd0;
    end
    else begin
      word_count <= pending_words;
      residue_bits <= offset;
      bit_offset <= residue_bits;
    end
  end

endmodule
