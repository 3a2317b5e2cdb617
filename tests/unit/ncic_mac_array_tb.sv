// MAC array unit test

module ncic_mac_array_tb;
  import ncic_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        tap_valid = 1'b0;
  logic [2:0]  tap_index = '0;
  logic [63:0] tap_data = '0;
  logic        tap_reconvolution = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_reconvolution = 1'b0;
  logic [9:0]  pass_units = '0;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_taken;
  logic        unit_allow = 1'b0;
  logic        unit_start;
  logic        issue_done;
  logic        result_valid;
  logic [22:0] result_i;
  logic [22:0] result_q;
  logic [31:0] result_saturated;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  logic signed [15:0] tap_i [16];
  logic signed [15:0] tap_q [16];
  logic [63:0] words [519];
  logic signed [22:0] expected_i [1038];
  logic signed [22:0] expected_q [1038];
  logic [31:0] expected_saturated [1038];
  int expected_count;
  int received;
  int outstanding;
  int pushed;
  int allow_percent;
  int word_percent;
  int first_result_cycle;
  int last_result_cycle;
  int start_cycle;

  ncic_mac_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .flush(flush),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_data(tap_data),
    .tap_reconvolution(tap_reconvolution),
    .pass_start(pass_start),
    .pass_reconvolution(pass_reconvolution),
    .pass_units(pass_units),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_taken(word_taken),
    .unit_allow(unit_allow),
    .unit_start(unit_start),
    .issue_done(issue_done),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .result_saturated(result_saturated)
  );

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Check the registers behind the gates that open in reset
  task automatic check_reset_state(input string when);
    for (int lane = 0; lane < LANES; lane++) begin
      check($sformatf("lane %0d operand selects %s", lane, when),
            dut.select_i[lane] == 16'(1) << lane && dut.select_q[lane] == 16'(1) << lane);
    end
    check($sformatf("accumulators %s", when), dut.accumulator_i == '0 && dut.accumulator_q == '0);
    check($sformatf("idle outputs %s", when), !result_valid && !issue_done && !unit_start && !word_taken);
  endtask

  function automatic logic signed [15:0] sample_i(int index);
    logic [63:0] word = words[index / 2];
    return (index % 2 == 0) ? word[15:0] : word[47:32];
  endfunction

  function automatic logic signed [15:0] sample_q(int index);
    logic [63:0] word = words[index / 2];
    return (index % 2 == 0) ? word[31:16] : word[63:48];
  endfunction

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic signed [15:0] random_value(int mode);
    if (mode == 0) return 16'($urandom);
    if (mode == 1) return ($urandom % 2 == 0) ? 16'sh8000 : 16'sh7fff;
    return 16'(int'($urandom % 2001) - 1000);
  endfunction

  // Build taps, words and expected results
  task automatic prepare(input bit reconvolution, input int mode);
    for (int t = 0; t < 16; t++) begin
      tap_i[t] = random_value(mode);
      tap_q[t] = random_value(mode);
    end
    for (int j = 0; j < 519; j++) begin
      words[j] = {random_value(mode), random_value(mode), random_value(mode), random_value(mode)};
      if (reconvolution && j >= 512) words[j] = '0;
    end
    expected_count = 0;
    if (!reconvolution) begin
      // Word j is chip n - 3 + j of the first output n, so output o reads samples 2o + t
      for (int o = 0; o < 512; o++) begin
        longint sum_i = 0;
        longint sum_q = 0;
        longint rounded_i;
        longint rounded_q;
        for (int t = 0; t < 16; t++) begin
          longint xi = sample_i(2 * o + t);
          longint xq = sample_q(2 * o + t);
          sum_i += longint'(tap_i[t]) * xi - longint'(tap_q[t]) * xq;
          sum_q += longint'(tap_i[t]) * xq + longint'(tap_q[t]) * xi;
        end
        rounded_i = (sum_i + 8192) >>> 14;
        rounded_q = (sum_q + 8192) >>> 14;
        expected_i[expected_count] = 23'(rounded_i);
        expected_q[expected_count] = 23'(rounded_q);
        expected_saturated[expected_count] = {saturate(rounded_q), saturate(rounded_i)};
        expected_count++;
      end
    end else begin
      // Position p (0..518) reads r[p - t], r[j] = words[j][31:0] for j < 512
      for (int p = 0; p < 519; p++) begin
        for (int half = 0; half < 2; half++) begin
          longint sum_i = 0;
          longint sum_q = 0;
          longint rounded_i;
          longint rounded_q;
          for (int t = 0; t < 8; t++) begin
            int j = p - t;
            if (j >= 0 && j < 512) begin
              longint ri = $signed(words[j][15:0]);
              longint rq = $signed(words[j][31:16]);
              longint hi = tap_i[2 * t + half];
              longint hq = tap_q[2 * t + half];
              sum_i += hi * ri - hq * rq;
              sum_q += hi * rq + hq * ri;
            end
          end
          rounded_i = (sum_i + 8192) >>> 14;
          rounded_q = (sum_q + 8192) >>> 14;
          expected_i[expected_count] = 23'(rounded_i);
          expected_q[expected_count] = 23'(rounded_q);
          expected_saturated[expected_count] = {saturate(rounded_q), saturate(rounded_i)};
          expected_count++;
        end
      end
    end
  endtask

  // Check every result
  always @(posedge clk) begin
    if (result_valid) begin
      if (received >= expected_count) begin
        failed++;
        $display("extra result %0d", received);
      end else if (result_i !== expected_i[received] || result_q !== expected_q[received]
                   || result_saturated !== expected_saturated[received]) begin
        failed++;
        if (failed < 10) begin
          $display("result %0d: got %0d %0d, expected %0d %0d", received, $signed(result_i),
                   $signed(result_q), expected_i[received], expected_q[received]);
        end
      end else begin
        passed++;
      end
      if (received == 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
      received++;
    end
  end

  // Feed words with credit
  always @(posedge clk) begin
    if (word_valid) begin
      pushed <= pushed + 1;
    end
  end

  task automatic run_pass(input bit reconvolution, input int mode, input int allow, input int feed);
    prepare(reconvolution, mode);
    allow_percent = allow;
    word_percent = feed;
    @(negedge clk);
    for (int a = 0; a < 8; a++) begin
      tap_valid = 1'b1;
      tap_index = 3'(a);
      tap_reconvolution = reconvolution;
      tap_data = {tap_q[2 * a + 1], tap_i[2 * a + 1], tap_q[2 * a], tap_i[2 * a]};
      @(negedge clk);
    end
    tap_valid = 1'b0;
    received = 0;
    pushed = 0;
    outstanding = 0;
    pass_start = 1'b1;
    pass_reconvolution = reconvolution;
    pass_units = reconvolution ? 10'd519 : 10'd512;
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    while (received < expected_count) begin
      unit_allow = ($urandom % 100) < allow_percent;
      word_valid = 1'b0;
      if (pushed < 519 && outstanding < 4 && ($urandom % 100) < word_percent) begin
        word_valid = 1'b1;
        word_data = words[pushed];
      end
      @(posedge clk);
      outstanding = outstanding + (word_valid ? 1 : 0) - (word_taken ? 1 : 0);
      @(negedge clk);
      if (cycle - start_cycle > 40000) begin
        failed++;
        $display("timeout with %0d results", received);
        break;
      end
    end
    word_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (received != expected_count) failed++;
    $display("%s pass mode %0d allow %0d feed %0d: %0d results, first at %0d, last at %0d cycles",
             reconvolution ? "RC" : "EQ", mode, allow, feed, received,
             first_result_cycle - start_cycle, last_result_cycle - start_cycle);
  endtask

  initial begin
    $display("MAC array test, %0d lanes", LANES);

    // Start the accumulators away from their reset value
    // The simulator starts every register at zero, which is their reset value, and rst_n is
    // low from time 0 without an edge, so only the gates' reset term can clock the value in.
    dut.accumulator_i = 37'h0A5A5A5A5A;
    dut.accumulator_q = 37'h15A5A5A5A5;

    // Check the reset values after two edges in reset
    repeat (2) @(negedge clk);
    check_reset_state("after two edges in reset");
    @(negedge clk);
    check_reset_state("after three edges in reset");
    rst_n = 1'b1;

    // Check that the gates stay closed in the first cycle after the release
    @(negedge clk);
    check_reset_state("in the first cycle after reset");
    $display("reset values done, %0d passed, %0d failed", passed, failed);
    @(negedge clk);
    run_pass(1'b0, 2, 100, 100);
    run_pass(1'b1, 2, 100, 100);
    run_pass(1'b0, 0, 100, 100);
    run_pass(1'b1, 0, 100, 100);
    run_pass(1'b0, 1, 100, 100);
    run_pass(1'b1, 1, 100, 100);
    run_pass(1'b0, 2, 60, 40);
    run_pass(1'b1, 0, 50, 30);
    run_pass(1'b0, 0, 95, 20);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
