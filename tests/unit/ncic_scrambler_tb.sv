// Scrambling code generator unit test

`timescale 1ns / 1ps

module ncic_scrambler_tb;

  localparam int PERIOD = 262143;
  localparam int FRAME = 38400;
  localparam int SEEK_LIMIT = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  seek_start = '0;
  logic [12:0] seek_code [2];
  logic [15:0] seek_target [2];
  logic [1:0]  seek_busy;
  logic        replay_load = 1'b0;
  logic        replay_cell = 1'b0;
  logic        replay_step = 1'b0;
  logic        code_i;
  logic        code_q;
  logic [15:0] code_position;

  int passed = 0;
  int failed = 0;
  int longest_seek = 0;

  bit x_sequence [PERIOD];
  bit y_sequence [PERIOD];

  always #4.1665 clk = ~clk;

  ncic_scrambler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .seek_start    (seek_start),
    .seek_code     (seek_code),
    .seek_target   (seek_target),
    .seek_busy     (seek_busy),
    .replay_load   (replay_load),
    .replay_cell   (replay_cell),
    .replay_step   (replay_step),
    .code_i        (code_i),
    .code_q        (code_q),
    .code_position (code_position)
  );

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // Build both m-sequences from their recursions
  task automatic build_sequences();
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = (i == 0);
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i < PERIOD - 18; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
  endtask

  // z_n(i) = x((i + n) mod (2^18 - 1)) + y(i)
  function automatic bit gold(input int code, input int chip);
    return x_sequence[(chip + code) % PERIOD] ^ y_sequence[chip % PERIOD];
  endfunction

  function automatic bit expected_i(input int code, input int chip);
    return gold(code, chip);
  endfunction

  function automatic bit expected_q(input int code, input int chip);
    return gold(code, (chip + 131072) % PERIOD);
  endfunction

  // Start one or both seeks in the same cycle and wait for them
  task automatic seek(input logic [1:0] cells, input int code0, input int target0,
                      input int code1, input int target1);
    int cycles;
    @(negedge clk);
    seek_code[0] = 13'(code0);
    seek_target[0] = 16'(target0);
    seek_code[1] = 13'(code1);
    seek_target[1] = 16'(target1);
    seek_start = cells;
    @(negedge clk);
    seek_start = '0;
    cycles = 1;
    while ((seek_busy & cells) != 0 && cycles < 2 * SEEK_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    check($sformatf("seek %b within %0d cycles, took %0d", cells, SEEK_LIMIT, cycles),
          cycles <= SEEK_LIMIT);
    if (cycles > longest_seek) begin
      longest_seek = cycles;
    end
  endtask

  // Replay a range and compare every chip with the definition
  task automatic replay(input int neighbor, input int code, input int target, input int chips,
                        input bit gaps);
    @(negedge clk);
    replay_cell = 1'(neighbor);
    replay_load = 1'b1;
    @(negedge clk);
    replay_load = 1'b0;
    compare_replay(neighbor, code, target, chips, gaps);
  endtask

  // Compare the chips of a replay loaded in the cycle before
  task automatic compare_replay(input int neighbor, input int code, input int target, input int chips,
                                input bit gaps);
    int chip;
    int mismatches;
    mismatches = 0;
    chip = target;
    for (int n = 0; n < chips; n++) begin
      if (code_i !== expected_i(code, chip) || code_q !== expected_q(code, chip)
          || code_position !== 16'(chip)) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("  neighbor %0d code %0d chip %0d: got %b%b at %0d, expected %b%b", neighbor, code,
                   chip, code_i, code_q, code_position, expected_i(code, chip),
                   expected_q(code, chip));
        end
      end
      if (gaps) begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
      replay_step = 1'b1;
      @(negedge clk);
      replay_step = 1'b0;
      chip = (chip + 1) % FRAME;
    end
    check($sformatf("replay neighbor %0d code %0d from chip %0d, %0d chips", neighbor, code, target,
                    chips), mismatches == 0);
  endtask

  // Start a seek and load the replay in the first cycle in which seek_busy is low
  // seek_busy is read in every cycle from the one that raises seek_start, so a generator
  // that reports itself free before it is positioned hands out the previous position.
  task automatic seek_then_replay(input int neighbor, input int code, input int target, input bit other_running);
    int cycles;
    @(negedge clk);
    seek_code[neighbor] = 13'(code);
    seek_target[neighbor] = 16'(target);
    seek_start[neighbor] = 1'b1;
    #1;
    cycles = 0;
    while (seek_busy[neighbor] && cycles < 2 * SEEK_LIMIT) begin
      @(negedge clk);
      seek_start = '0;
      #1;
      cycles++;
    end
    check($sformatf("neighbor %0d free after %0d cycles, within %0d", neighbor, cycles, SEEK_LIMIT),
          cycles <= SEEK_LIMIT && cycles > 0);
    replay_cell = 1'(neighbor);
    replay_load = 1'b1;
    @(negedge clk);
    seek_start = '0;
    replay_load = 1'b0;
    compare_replay(neighbor, code, target, 64, 1'b0);
    if (other_running) begin
      wait_free();
    end
  endtask

  task automatic wait_free();
    for (int waited = 0; seek_busy != '0 && waited < 2 * SEEK_LIMIT; waited++) begin
      @(negedge clk);
    end
  endtask

  // Start a seek of the other neighbor and leave it running
  task automatic start_other(input int neighbor, input int code, input int target);
    @(negedge clk);
    seek_code[1 - neighbor] = 13'(code);
    seek_target[1 - neighbor] = 16'(target);
    seek_start[1 - neighbor] = 1'b1;
    @(negedge clk);
    seek_start = '0;
    repeat (5) @(negedge clk);
  endtask

  int codes [2];
  int targets [2];

  initial begin
    build_sequences();
    seek_code[0] = '0;
    seek_code[1] = '0;
    seek_target[0] = '0;
    seek_target[1] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("code 0 at chip 0, then the largest code and target");
    seek(2'b01, 0, 0, 0, 0);
    replay(0, 0, 0, 600, 1'b0);
    seek(2'b10, 0, 0, 8191, 38399);
    replay(1, 8191, 38399, 40, 1'b0);

    $display("both neighbors at once, ranges across the frame end");
    seek(2'b11, 5000, 38400 - 112, 8191, 38400 - 16);
    replay(0, 5000, 38400 - 112, 512, 1'b0);
    replay(1, 8191, 38400 - 16, 519, 1'b1);
    replay(0, 5000, 38400 - 112, 512, 1'b1);

    $display("worst seek lengths: neighbor 2 waits for neighbor 1");
    seek(2'b11, 8191, 38399, 8191, 38399);
    replay(0, 8191, 38399, 64, 1'b0);
    replay(1, 8191, 38399, 600, 1'b0);

    $display("a seek started again before it ends");
    @(negedge clk);
    seek_code[0] = 13'd4000;
    seek_target[0] = 16'd12000;
    seek_start = 2'b01;
    @(negedge clk);
    seek_start = '0;
    repeat (30) @(negedge clk);
    seek(2'b01, 77, 2560 * 7 + 512 * 3 + 23, 0, 0);
    replay(0, 77, 2560 * 7 + 512 * 3 + 23, 300, 1'b1);

    $display("a replay loaded as soon as seek_busy is low");
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 2; c++) begin
        seek_then_replay(c, 1000 * round + 11 * c + 5, 16 * (100 * round + 7 * c + 3), 1'b0);
        start_other(c, 8191 - round, 38384 - 16 * round);
        seek_then_replay(c, 1000 * round + 11 * c + 500, 16 * (100 * round + 7 * c + 40), 1'b1);
      end
    end

    $display("random codes and multiples of 16");
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < 2; c++) begin
        codes[c] = $urandom_range(0, 8191);
        targets[c] = 16 * $urandom_range(0, FRAME / 16 - 1);
      end
      seek(2'b11, codes[0], targets[0], codes[1], targets[1]);
      replay(0, codes[0], targets[0], 531, round[0]);
      replay(1, codes[1], targets[1], 531, round[1]);
      replay(0, codes[0], targets[0], 20, 1'b0);
    end

    $display("longest seek %0d cycles", longest_seek);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
