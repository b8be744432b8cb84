module packer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aligned = 1'b0;
  logic [513:0] dec_blk_data = '0;
  logic [1:0]   dec_blk_valid = 2'b00;
  wire  [511:0] word0;
  wire  [511:0] word1;
  wire  [1:0]   word_count;
  wire  [8:0]   bit_offset;

  packer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .aligned       (aligned),
    .dec_blk_data  (dec_blk_data),
    .dec_blk_valid (dec_blk_valid),
    .word0         (word0),
    .word1         (word1),
    .word_count    (word_count),
    .bit_offset    (bit_offset)
  );

  always #5 clk = ~clk;

  bit stream[$];
  int errors = 0;
  int words_checked = 0;
  int blocks_accepted = 0;
  int flushes = 0;
  int idle_run = 0;
  int offset_checks = 0;
  int edge_index = 0;
  int flush_edge = 0;
  int total_bits[$];
  int total_words[$];

  function automatic int bits_through(input int index);
    return (index < flush_edge) ? 0 : total_bits[index];
  endfunction

  function automatic int words_through(input int index);
    return (index < flush_edge) ? 0 : total_words[index];
  endfunction

  function automatic logic [513:0] random_blocks();
    logic [513:0] value;
    for (int i = 0; i < 514; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  // compare outputs registered at this edge with the reference stream
  task automatic check_edge(input logic sampled_reset, input logic sampled_aligned,
                            input logic [1:0] sampled_valid, input logic [513:0] sampled_data);
    int blocks;
    logic [511:0] expect_word;
    blocks = 0;
    if (!sampled_reset || !sampled_aligned) begin
      if (stream.size() != 0) begin
        flushes++;
      end
      stream.delete();
      flush_edge = edge_index;
    end
    else if (sampled_valid == 2'b01) begin
      blocks = 1;
    end
    else if (sampled_valid == 2'b11) begin
      blocks = 2;
    end
    for (int i = 0; i < 257 * blocks; i++) begin
      stream.push_back(sampled_data[i]);
    end
    blocks_accepted += blocks;

    if (word_count == 2'd3) begin
      $error("word_count is 3");
      errors++;
    end
    for (int k = 0; k < word_count; k++) begin
      if (stream.size() < 512) begin
        $error("word out with only %0d bits in the reference", stream.size());
        errors++;
      end
      else begin
        for (int i = 0; i < 512; i++) begin
          expect_word[i] = stream.pop_front();
        end
        if ((k == 0 ? word0 : word1) !== expect_word) begin
          $error("word%0d mismatch after %0d words", k, words_checked);
          errors++;
        end
        words_checked++;
      end
    end
    if (word_count == 2'd0 && word0 !== '0) begin
      $error("word0 not zero without a word");
      errors++;
    end
    if (word_count != 2'd2 && word1 !== '0) begin
      $error("word1 not zero without a second word");
      errors++;
    end

    // bits held line up with words handed on a cycle earlier
    total_bits.push_back(bits_through(edge_index - 1) + 257 * blocks);
    total_words.push_back(words_through(edge_index - 1) + word_count);
    if (edge_index >= 3 && bit_offset + 512 * words_through(edge_index - 1) != bits_through(edge_index - 3)) begin
      $error("bit_offset %0d out of step with the words handed on", bit_offset);
      errors++;
    end
    edge_index++;

    // bits held, once the pipeline has drained
    if (blocks == 0) begin
      idle_run++;
    end
    else begin
      idle_run = 0;
    end
    if (idle_run >= 5) begin
      offset_checks++;
      if (bit_offset != stream.size()) begin
        $error("bit_offset %0d, reference holds %0d bits", bit_offset, stream.size());
        errors++;
      end
    end
  endtask

  task automatic run(input int cycles, input int weight_none, input int weight_one,
                     input int weight_two, input int flush_per_mille);
    int pick;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      pick = $urandom_range(weight_none + weight_one + weight_two - 1);
      if (pick < weight_none) begin
        dec_blk_valid = 2'b00;
      end
      else if (pick < weight_none + weight_one) begin
        dec_blk_valid = 2'b01;
      end
      else begin
        dec_blk_valid = 2'b11;
      end
      dec_blk_data = random_blocks();
      aligned = ($urandom_range(999) >= flush_per_mille);
      @(posedge clk);
      #1;
      check_edge(rst_n, aligned, dec_blk_valid, dec_blk_data);
    end
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      dec_blk_valid = 2'b00;
      dec_blk_data = random_blocks();
      @(posedge clk);
      #1;
      check_edge(rst_n, aligned, dec_blk_valid, dec_blk_data);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // unaligned blocks are dropped
    run(50, 1, 1, 1, 1000);
    idle(8);
    if (blocks_accepted != 0 || bit_offset != 0) begin
      $error("blocks taken while unaligned");
      errors++;
    end

    // random patterns
    run(4000, 1, 1, 1, 0);
    idle(8);
    run(4000, 3, 2, 5, 0);
    idle(8);

    // full rate, offset wraps every 256 cycles
    run(1200, 0, 0, 1, 0);
    idle(8);

    // flushes on aligned low
    run(6000, 2, 1, 2, 8);
    idle(8);
    aligned = 1'b1;
    run(2000, 1, 3, 1, 0);

    // reset in mid stream
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check_edge(1'b0, aligned, dec_blk_valid, dec_blk_data);
    rst_n = 1'b1;
    run(2000, 1, 1, 1, 0);
    idle(8);

    $display("packer_tb: %0d blocks, %0d words checked, %0d flushes, %0d offset checks, %0d errors",
             blocks_accepted, words_checked, flushes, offset_checks, errors);
    if (errors != 0 || words_checked < 10000 || offset_checks < 20 || flushes < 10) begin
      $fatal(1, "packer_tb FAILED");
    end
    $display("packer_tb PASSED");
    $finish;
  end

endmodule
