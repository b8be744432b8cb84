module block_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aligned = 1'b0;
  logic [511:0] word0 = '0;
  logic [511:0] word1 = '0;
  logic [1:0]   word_count = 2'd0;
  logic [7:0]   prime_words = 8'd64;
  logic         frm_pull = 1'b0;
  wire  [511:0] frm_data;
  wire          frm_valid;
  wire  [7:0]   fill_words;
  wire          primed;
  wire          underflow;

  block_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .aligned     (aligned),
    .word0       (word0),
    .word1       (word1),
    .word_count  (word_count),
    .prime_words (prime_words),
    .frm_pull    (frm_pull),
    .frm_data    (frm_data),
    .frm_valid   (frm_valid),
    .fill_words  (fill_words),
    .primed      (primed),
    .underflow   (underflow)
  );

  always #5 clk = ~clk;

  // reference model, one call per rising edge
  logic [511:0] words[int];
  bit           in_sram[int];
  int           staged[2][$];
  int           next_in = 0;
  int           next_read = 0;
  int           model_fill = 0;
  bit           model_primed = 0;
  bit           model_underflow = 0;
  bit           model_pull = 0;
  bit           answer_valid = 0;
  logic [511:0] answer_data = '0;
  bit           expect_valid = 0;
  logic [511:0] expect_data = '0;
  bit           pull_history[$];

  int errors = 0;
  int answered = 0;
  int underflows = 0;
  int unprimed_pulls = 0;
  int max_staged = 0;
  int edges = 0;
  int full_turnovers = 0;

  // packer-like source
  int packer_offset = 0;

  function automatic logic [511:0] random_word();
    logic [511:0] value;
    for (int i = 0; i < 512; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic model_edge();
    bit pull_live;
    bit readable;
    bit read_now;
    int read_bank;
    int index;
    bit full_before[2];

    expect_valid = answer_valid;
    expect_data = answer_valid ? answer_data : '0;
    read_now = 0;

    if (!rst_n) begin
      words.delete();
      in_sram.delete();
      staged[0].delete();
      staged[1].delete();
      next_in = 0;
      next_read = 0;
      model_fill = 0;
      model_primed = 0;
      model_underflow = 0;
      model_pull = 0;
      answer_valid = 0;
      expect_valid = 0;
      expect_data = '0;
      return;
    end

    if (aligned) begin
      pull_live = model_pull && model_primed;
      readable = in_sram.exists(next_read);
      read_now = pull_live && readable;
      if (model_pull && !model_primed) begin
        unprimed_pulls++;
      end
      answer_valid = read_now;
      if (read_now) begin
        answer_data = words[next_read];
      end
      read_bank = next_read % 2;
      for (int b = 0; b < 2; b++) begin
        full_before[b] = (staged[b].size() == 2);
        if (staged[b].size() > 0 && !(read_now && read_bank == b)) begin
          index = staged[b].pop_front();
          in_sram[index] = 1;
        end
        else begin
          full_before[b] = 0;
        end
      end
      if (read_now) begin
        in_sram.delete(next_read);
        words.delete(next_read);
        next_read++;
      end
      for (int k = 0; k < word_count; k++) begin
        words[next_in] = (k == 0) ? word0 : word1;
        staged[next_in % 2].push_back(next_in);
        if (full_before[next_in % 2]) begin
          full_turnovers++;
        end
        next_in++;
      end
      for (int b = 0; b < 2; b++) begin
        if (staged[b].size() > max_staged) begin
          max_staged = staged[b].size();
        end
        if (staged[b].size() > 2) begin
          $error("staging queue of bank %0d holds %0d words", b, staged[b].size());
          errors++;
        end
      end
      model_primed = model_primed || (model_fill >= prime_words);
      model_fill = model_fill + word_count - read_now;
      model_underflow = pull_live && !readable;
    end
    else begin
      answer_valid = 0;
      words.delete();
      in_sram.delete();
      staged[0].delete();
      staged[1].delete();
      next_in = 0;
      next_read = 0;
      model_fill = 0;
      model_primed = 0;
      model_underflow = 0;
    end
    model_pull = frm_pull;
  endtask

  task automatic compare();
    if (frm_valid !== expect_valid) begin
      $error("edge %0d: frm_valid %b, expected %b", edges, frm_valid, expect_valid);
      errors++;
    end
    if (frm_data !== expect_data) begin
      $error("edge %0d: frm_data mismatch, valid %b", edges, frm_valid);
      errors++;
    end
    if (fill_words !== model_fill[7:0]) begin
      $error("edge %0d: fill_words %0d, expected %0d", edges, fill_words, model_fill);
      errors++;
    end
    if (primed !== model_primed) begin
      $error("edge %0d: primed %b, expected %b", edges, primed, model_primed);
      errors++;
    end
    if (underflow !== model_underflow) begin
      $error("edge %0d: underflow %b, expected %b", edges, underflow, model_underflow);
      errors++;
    end
    // the framer samples at the fourth edge, counting the pull edge as the first
    if (frm_valid && !(pull_history.size() >= 3 && pull_history[pull_history.size() - 3])) begin
      $error("edge %0d: frm_valid without a pull three edges earlier", edges);
      errors++;
    end
    if (frm_valid) begin
      answered++;
    end
    if (underflow) begin
      underflows++;
    end
  endtask

  // one cycle: drive at the falling edge, check after the rising edge
  task automatic cycle(input int blocks, input bit pull);
    int sum;
    @(negedge clk);
    sum = packer_offset + 257 * blocks;
    word_count = aligned ? sum / 512 : 0;
    packer_offset = aligned ? sum % 512 : 0;
    word0 = word_count >= 1 ? random_word() : '0;
    word1 = word_count == 2 ? random_word() : '0;
    frm_pull = pull;
    @(posedge clk);
    pull_history.push_back(rst_n && pull);
    model_edge();
    #1;
    edges++;
    compare();
  endtask

  task automatic random_traffic(input int cycles, input int block_weight, input int pull_percent,
                                input int fill_limit, input int flush_per_mille);
    int blocks;
    for (int c = 0; c < cycles; c++) begin
      blocks = ($urandom_range(99) < block_weight) ? (($urandom_range(1) == 1) ? 2 : 1) : 0;
      if (model_fill >= fill_limit) begin
        blocks = 0;
      end
      aligned = ($urandom_range(999) >= flush_per_mille);
      cycle(blocks, $urandom_range(99) < pull_percent);
    end
    aligned = 1'b1;
  endtask

  int start_count;

  initial begin
    repeat (3) begin
      cycle(0, 1);
    end
    rst_n = 1'b1;
    aligned = 1'b1;

    // pulls every cycle from reset with no data
    prime_words = 8'd64;
    repeat (300) begin
      cycle(0, 1);
    end
    if (answered != 0 || underflows != 0 || primed) begin
      $error("pulls start_count data were answered or counted");
      errors++;
    end

    // a zero priming level counts every pull as an underflow
    prime_words = 8'd0;
    start_count = underflows;
    repeat (100) begin
      cycle(0, 1);
    end
    if (underflows - start_count < 95) begin
      $error("underflows not counted with no data");
      errors++;
    end

    // no pulls until full
    aligned = 1'b0;
    cycle(0, 0);
    aligned = 1'b1;
    prime_words = 8'd64;
    while (model_fill + (packer_offset + 514) / 512 <= 128) begin
      cycle(2, 0);
    end
    repeat (5) begin
      cycle(0, 0);
    end
    if (fill_words != 8'd128 || !primed) begin
      $error("buffer not full and primed: fill %0d", fill_words);
      errors++;
    end
    start_count = answered;
    repeat (140) begin
      cycle(0, 1);
    end
    if (answered - start_count != 128 || fill_words != 0) begin
      $error("full buffer drained %0d words, fill %0d", answered - start_count, fill_words);
      errors++;
    end

    // random traffic around several priming levels
    prime_words = 8'd16;
    random_traffic(3000, 50, 50, 120, 0);
    prime_words = 8'd64;
    random_traffic(3000, 60, 40, 120, 0);
    random_traffic(3000, 50, 80, 120, 0);
    prime_words = 8'd1;
    random_traffic(3000, 40, 45, 120, 0);

    // flushes on aligned low
    prime_words = 8'd8;
    random_traffic(6000, 60, 45, 120, 4);

    // full packer rate with a pull every cycle over three offset wraps,
    // more than the decoder can deliver, fills both staging slots
    aligned = 1'b0;
    cycle(0, 0);
    aligned = 1'b1;
    prime_words = 8'd64;
    while (!model_primed) begin
      cycle(2, 0);
    end
    repeat (850) begin
      cycle(2, 1);
    end
    repeat (200) begin
      cycle(0, 1);
    end

    // reset in mid stream
    random_traffic(500, 60, 40, 120, 0);
    rst_n = 1'b0;
    cycle(1, 1);
    cycle(2, 1);
    rst_n = 1'b1;
    random_traffic(2000, 50, 50, 120, 0);

    $display("block_buffer_tb: %0d edges, %0d answered, %0d underflows, %0d unprimed pulls, largest staging %0d, %0d full turnovers, %0d errors",
             edges, answered, underflows, unprimed_pulls, max_staged, full_turnovers, errors);
    if (errors != 0 || answered < 5000 || underflows < 100 || max_staged != 2 || full_turnovers == 0) begin
      $fatal(1, "block_buffer_tb FAILED");
    end
    $display("block_buffer_tb PASSED");
    $finish;
  end

endmodule
