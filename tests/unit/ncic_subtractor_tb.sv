// Subtractor unit test

module ncic_subtractor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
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
  logic        write_saturated;

  int passed = 0;
  int failed = 0;
  int writes = 0;
  int outstanding = 0;
  int saturated_writes = 0;
  bit checking = 1'b1;

  logic [63:0] words [519];
  logic [22:0] reconvolved_i [1038];
  logic [22:0] reconvolved_q [1038];
  int          intended [519];
  int          input_delay = 0;

  ncic_subtractor dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .flush(flush),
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
    .write_data(write_data),
    .write_saturated(write_saturated)
  );

  always #4 clk = ~clk;

  function automatic logic [15:0] expected(logic [15:0] sample, logic [22:0] value);
    int difference = int'($signed(sample)) - int'($signed(value));
    if (difference > 32767) return 16'h7fff;
    if (difference < -32768) return 16'h8000;
    return 16'(difference);
  endfunction

  function automatic bit limited(logic [15:0] sample, logic [22:0] value);
    int difference = int'($signed(sample)) - int'($signed(value));
    return difference > 32767 || difference < -32768;
  endfunction

  always @(posedge clk) begin
    if (write_request && write_saturated) begin
      saturated_writes++;
    end
    if (write_request && checking) begin
      logic [63:0] want;
      logic want_saturated;
      want = {expected(words[writes][63:48], reconvolved_q[2 * writes + 1]),
              expected(words[writes][47:32], reconvolved_i[2 * writes + 1]),
              expected(words[writes][31:16], reconvolved_q[2 * writes]),
              expected(words[writes][15:0], reconvolved_i[2 * writes])};
      want_saturated = limited(words[writes][63:48], reconvolved_q[2 * writes + 1])
                    || limited(words[writes][47:32], reconvolved_i[2 * writes + 1])
                    || limited(words[writes][31:16], reconvolved_q[2 * writes])
                    || limited(words[writes][15:0], reconvolved_i[2 * writes]);
      if (write_chip == 11'(int'(first_chip) + writes) && write_data == want && write_saturated == want_saturated) begin
        passed++;
      end else begin
        failed++;
        if (failed < 10) begin
          $display("chip %0d: %h saturated %0b, expected %h saturated %0b", write_chip, write_data, write_saturated,
                   want, want_saturated);
        end
      end
      if (intended[writes] >= 0) begin
        if (write_saturated == 1'(intended[writes])) begin
          passed++;
        end else begin
          failed++;
          $display("chip %0d: write_saturated %0b, the case wants %0d", write_chip, write_saturated, intended[writes]);
        end
      end
      writes++;
    end
  end

  // Wait for the next point at which the inputs change
  // A late point stands for an input path that uses most of its stage budget and settles after
  // the falling edge.
  task automatic next_input();
    @(negedge clk);
    #(input_delay);
  endtask

  task automatic run(input int first, input int size);
    for (int j = 0; j < 519; j++) begin
      words[j] = {$urandom, $urandom};
      intended[j] = -1;
    end
    for (int k = 0; k < 1038; k++) begin
      reconvolved_i[k] = (size == 0) ? 23'($urandom) : 23'(int'($urandom % 2001) - 1000);
      reconvolved_q[k] = (size == 0) ? 23'($urandom) : 23'(int'($urandom % 2001) - 1000);
    end
    if (size == 2) begin
      place_limits();
    end
    writes = 0;
    next_input();
    first_chip = 11'(first);
    pass_start = 1'b1;
    next_input();
    pass_start = 1'b0;
    fork
      begin
        for (int j = 0; j < 519; j++) begin
          while (outstanding >= 6 || ($urandom % 3) == 0) next_input();
          word_valid = 1'b1;
          word_data = words[j];
          outstanding++;
          next_input();
          word_valid = 1'b0;
        end
      end
      begin
        for (int k = 0; k < 1038; k++) begin
          repeat (1 + $urandom % 3) next_input();
          while (outstanding == 0) next_input();
          result_valid = 1'b1;
          result_i = reconvolved_i[k];
          result_q = reconvolved_q[k];
          if (k % 2 == 1) outstanding--;
          next_input();
          result_valid = 1'b0;
        end
      end
    join
    repeat (4) next_input();
    if (writes != 519) begin
      failed++;
      $display("%0d writes", writes);
    end
    $display("pass from chip %0d: %0d passed, %0d failed", first, passed, failed);
  endtask

  // Set value 0 to 3 of word j (first I, first Q, second I, second Q) to a
  // sample and its reconvolution, with the other three at zero
  function automatic void set_value(int j, int value, int sample, int reconvolved, bit want);
    words[j] = '0;
    for (int other = 0; other < 4; other++) begin
      if (other[0]) begin
        reconvolved_q[2 * j + other / 2] = '0;
      end else begin
        reconvolved_i[2 * j + other / 2] = '0;
      end
    end
    words[j][16 * value +: 16] = 16'(sample);
    if (value[0]) begin
      reconvolved_q[2 * j + value / 2] = 23'(reconvolved);
    end else begin
      reconvolved_i[2 * j + value / 2] = 23'(reconvolved);
    end
    intended[j] = int'(want);
  endfunction

  // Differences just outside and exactly on the limits, on each value of a word
  function automatic void place_limits();
    int cases [8][3] = '{
      '{32767, -1, 1},         // 32,768: limited high
      '{-32768, 1, 1},         // -32,769: limited low
      '{32767, 0, 0},          // exactly 32,767
      '{-32768, 0, 0},         // exactly -32,768
      '{0, -32767, 0},         // 32,767 from the reconvolution
      '{0, 32768, 0},          // -32,768 from the reconvolution
      '{-32768, 4194303, 1},   // largest reconvolution, limited low
      '{32767, -4194304, 1}    // smallest reconvolution, limited high
    };
    for (int value = 0; value < 4; value++) begin
      for (int c = 0; c < 8; c++) begin
        set_value(10 + 9 * (8 * value + c), value, cases[c][0], cases[c][1], 1'(cases[c][2]));
      end
    end
  endfunction

  // A flush in the cycle that takes a word drops that word, while the word
  // taken the cycle before is still written back in the flush cycle
  task automatic flush_case(input bit late);
    int saturated_before;
    int writes_before;
    checking = 1'b0;
    saturated_before = saturated_writes;
    @(negedge clk);
    first_chip = 11'd100;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    for (int j = 0; j < 2; j++) begin
      word_valid = 1'b1;
      word_data = {4{16'h7FFF}};
      @(negedge clk);
    end
    word_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      result_valid = 1'b1;
      result_i = 23'h7FFFFF;
      result_q = 23'h7FFFFF;
      flush = late ? (k == 3) : (k == 2);
      @(negedge clk);
    end
    result_valid = 1'b0;
    flush = 1'b0;
    repeat (4) @(negedge clk);
    if (saturated_writes - saturated_before == 1) begin
      passed++;
    end else begin
      failed++;
      $display("flush in the cycle %s: %0d saturated writes, expected 1", late ? "of the second word" :
               "after the first word", saturated_writes - saturated_before);
    end
    checking = 1'b1;
  endtask

  int passed_before;
  int failed_before;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run(23, 0);
    run(4, 1);
    run(38, 0);
    run(30, 2);
    flush_case(1'b1);
    flush_case(1'b0);
    $display("flushes: %0d passed, %0d failed", passed, failed);
    run(31, 2);

    $display("inputs that settle 6 ns after the rising edge");
    passed_before = passed;
    failed_before = failed;
    input_delay = 2;
    run(23, 0);
    run(30, 2);
    input_delay = 0;
    $display("late inputs: %0d passed, %0d failed", passed - passed_before, failed - failed_before);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
