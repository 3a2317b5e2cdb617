// Subtractor unit test

module ncic_subtractor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pass_start = 1'b0;
  logic [10:0] first_chip = '0;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_taken;
  logic        result_valid = 1'b0;
  logic [22:0] result_i = '0;
  logic [22:0] result_q = '0;
  logic        write_request;
  logic [10:0] write_chip;
  logic [63:0] write_data;

  int passed = 0;
  int failed = 0;
  int writes = 0;
  int outstanding = 0;

  logic [63:0] words [519];
  logic [22:0] reconvolved_i [1038];
  logic [22:0] reconvolved_q [1038];

  ncic_subtractor dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .flush(1'b0),
    .pass_start(pass_start),
    .first_chip(first_chip),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_taken(word_taken),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .write_request(write_request),
    .write_chip(write_chip),
    .write_data(write_data)
  );

  always #4 clk = ~clk;

  function automatic logic [15:0] expected(logic [15:0] sample, logic [22:0] value);
    int difference = int'($signed(sample)) - int'($signed(value));
    if (difference > 32767) return 16'h7fff;
    if (difference < -32768) return 16'h8000;
    return 16'(difference);
  endfunction

  always @(posedge clk) begin
    if (write_request) begin
      logic [63:0] want;
      want = {expected(words[writes][63:48], reconvolved_q[2 * writes + 1]),
              expected(words[writes][47:32], reconvolved_i[2 * writes + 1]),
              expected(words[writes][31:16], reconvolved_q[2 * writes]),
              expected(words[writes][15:0], reconvolved_i[2 * writes])};
      if (write_chip == 11'(int'(first_chip) + writes) && write_data == want) begin
        passed++;
      end else begin
        failed++;
        if (failed < 10) $display("chip %0d: %h, expected %h", write_chip, write_data, want);
      end
      writes++;
    end
  end

  task automatic run(input int first, input int size);
    for (int j = 0; j < 519; j++) begin
      words[j] = {$urandom, $urandom};
    end
    for (int k = 0; k < 1038; k++) begin
      reconvolved_i[k] = (size == 0) ? 23'($urandom) : 23'(int'($urandom % 2001) - 1000);
      reconvolved_q[k] = (size == 0) ? 23'($urandom) : 23'(int'($urandom % 2001) - 1000);
    end
    writes = 0;
    @(negedge clk);
    first_chip = 11'(first);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    fork
      begin
        for (int j = 0; j < 519; j++) begin
          while (outstanding >= 6 || ($urandom % 3) == 0) @(negedge clk);
          word_valid = 1'b1;
          word_data = words[j];
          outstanding++;
          @(negedge clk);
          word_valid = 1'b0;
        end
      end
      begin
        for (int k = 0; k < 1038; k++) begin
          repeat (1 + $urandom % 3) @(negedge clk);
          while (outstanding == 0) @(negedge clk);
          result_valid = 1'b1;
          result_i = reconvolved_i[k];
          result_q = reconvolved_q[k];
          if (k % 2 == 1) outstanding--;
          @(negedge clk);
          result_valid = 1'b0;
        end
      end
    join
    repeat (4) @(negedge clk);
    if (writes != 519) begin
      failed++;
      $display("%0d writes", writes);
    end
    $display("pass from chip %0d: %0d passed, %0d failed", first, passed, failed);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run(23, 0);
    run(4, 1);
    run(38, 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
