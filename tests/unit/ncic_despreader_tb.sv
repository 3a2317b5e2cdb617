// Despreader unit test

`timescale 1ns / 1ps

module ncic_despreader_tb;

  localparam int CHIPS = 512;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               cpich_clear = 1'b0;
  logic [7:0]         range_start_position = '0;
  logic               eq_valid = 1'b0;
  logic [8:0]         eq_offset = '0;
  logic signed [15:0] eq_i = '0;
  logic signed [15:0] eq_q = '0;
  logic               eq_code_i = 1'b0;
  logic               eq_code_q = 1'b0;
  logic signed [17:0] cpich_i;
  logic signed [17:0] cpich_q;
  logic               cpich_done;
  logic               e_valid = 1'b0;
  logic signed [15:0] e_i = '0;
  logic signed [15:0] e_q = '0;
  logic               e_code_i = 1'b0;
  logic               e_code_q = 1'b0;
  logic               symbol_valid;
  logic signed [21:0] symbol_i;
  logic signed [21:0] symbol_q;
  logic               symbol_code_i;
  logic               symbol_code_q;
  logic               symbol_ready = 1'b1;

  int passed = 0;
  int failed = 0;

  // One range: chips, code chips and the frame chip of chip 0
  int chip_i [CHIPS];
  int chip_q [CHIPS];
  bit code_i [CHIPS];
  bit code_q [CHIPS];
  int start_position;

  // Values seen on the symbol link
  int seen_count;
  int seen_i [CHIPS];
  int seen_q [CHIPS];
  bit seen_code_i [CHIPS];
  bit seen_code_q [CHIPS];

  bit hold_off_random = 1'b0;

  always #4.1665 clk = ~clk;

  ncic_despreader dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .cpich_clear          (cpich_clear),
    .range_start_position (range_start_position),
    .eq_valid             (eq_valid),
    .eq_offset            (eq_offset),
    .eq_i                 (eq_i),
    .eq_q                 (eq_q),
    .eq_code_i            (eq_code_i),
    .eq_code_q            (eq_code_q),
    .cpich_i              (cpich_i),
    .cpich_q              (cpich_q),
    .cpich_done           (cpich_done),
    .e_valid              (e_valid),
    .e_i                  (e_i),
    .e_q                  (e_q),
    .e_code_i             (e_code_i),
    .e_code_q             (e_code_q),
    .symbol_valid         (symbol_valid),
    .symbol_i             (symbol_i),
    .symbol_q             (symbol_q),
    .symbol_code_i        (symbol_code_i),
    .symbol_code_q        (symbol_code_q),
    .symbol_ready         (symbol_ready)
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

  // d = e conj(s), with code chip 0 as +1 and 1 as -1
  function automatic int descrambled_real(input int n);
    int sign_i = code_i[n] ? -1 : 1;
    int sign_q = code_q[n] ? -1 : 1;
    return chip_i[n] * sign_i + chip_q[n] * sign_q;
  endfunction

  function automatic int descrambled_imaginary(input int n);
    int sign_i = code_i[n] ? -1 : 1;
    int sign_q = code_q[n] ? -1 : 1;
    return chip_q[n] * sign_i - chip_i[n] * sign_q;
  endfunction

  function automatic int bit_reverse(input int k);
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3);
  endfunction

  // C[k][i] = (-1)^popcount(bitrev4(k) & i)
  function automatic int ovsf(input int k, input int i);
    return ($countones(bit_reverse(k) & i) % 2 == 1) ? -1 : 1;
  endfunction

  // A = (sum over the aligned 256-chip symbol + 128) >>> 8
  function automatic int cpich_expected(input bit imaginary);
    longint sum = 0;
    int first = (256 - (start_position % 256)) % 256;
    for (int j = first; j < first + 256; j++) begin
      sum += imaginary ? descrambled_imaginary(j) : descrambled_real(j);
    end
    return int'((sum + 128) >>> 8);
  endfunction

  function automatic int despread(input int symbol, input int code, input bit imaginary);
    int sum = 0;
    for (int i = 0; i < 16; i++) begin
      sum += ovsf(code, i) * (imaginary ? descrambled_imaginary(16 * symbol + i)
                                        : descrambled_real(16 * symbol + i));
    end
    return sum;
  endfunction

  // Fill a range with random chips, or with full-scale ones
  task automatic make_range(input int kind);
    for (int n = 0; n < CHIPS; n++) begin
      case (kind)
        0: begin
          chip_i[n] = $signed(16'($urandom));
          chip_q[n] = $signed(16'($urandom));
        end
        1: begin
          chip_i[n] = -32768;
          chip_q[n] = -32768;
        end
        2: begin
          chip_i[n] = 32767;
          chip_q[n] = -32768;
        end
        3: begin
          chip_i[n] = $urandom_range(0, 200) - 100;
          chip_q[n] = $urandom_range(0, 200) - 100;
        end
        default: begin
          chip_i[n] = (n == 250) ? 128 : 0;
          chip_q[n] = 0;
        end
      endcase
      code_i[n] = 1'($urandom);
      code_q[n] = 1'($urandom);
    end
    if (kind == 4) begin
      code_i[250] = 1'b0;
      code_q[250] = 1'b0;
    end
    if (kind == 1) begin
      for (int n = 0; n < CHIPS; n++) begin
        code_i[n] = ($countones(n & 5) % 2 == 1);
        code_q[n] = code_i[n];
      end
    end
  endtask

  // EQ pass: chips in order with random gaps, then the estimate
  task automatic run_equalizer_pass(input int position, input bit gaps);
    int wait_cycles;
    start_position = position;
    @(negedge clk);
    range_start_position = 8'(position);
    cpich_clear = 1'b1;
    @(negedge clk);
    cpich_clear = 1'b0;
    check("cpich_done clears", cpich_done == 1'b0);
    for (int n = 0; n < CHIPS; n++) begin
      eq_valid = 1'b1;
      eq_offset = 9'(n);
      eq_i = 16'(chip_i[n]);
      eq_q = 16'(chip_q[n]);
      eq_code_i = code_i[n];
      eq_code_q = code_q[n];
      @(negedge clk);
      eq_valid = 1'b0;
      eq_i = 16'($urandom);
      eq_code_i = 1'($urandom);
      if (gaps) begin
        repeat ($urandom_range(0, 4)) @(negedge clk);
      end
    end
    wait_cycles = 0;
    while (!cpich_done && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
    end
    check($sformatf("cpich_done within a few cycles (%0d)", wait_cycles), cpich_done && wait_cycles <= 3);
    check($sformatf("CPICH estimate I %0d, expected %0d, chip %0d", cpich_i, cpich_expected(1'b0),
                    position), int'(cpich_i) == cpich_expected(1'b0));
    check($sformatf("CPICH estimate Q %0d, expected %0d", cpich_q, cpich_expected(1'b1)),
          int'(cpich_q) == cpich_expected(1'b1));
  endtask

  // Collect the symbol link
  always @(posedge clk) begin
    if (symbol_valid) begin
      if (seen_count < CHIPS) begin
        seen_i[seen_count] = int'(symbol_i);
        seen_q[seen_count] = int'(symbol_q);
        seen_code_i[seen_count] = symbol_code_i;
        seen_code_q[seen_count] = symbol_code_q;
      end
      seen_count++;
    end
  end

  // Act as the regenerator's hold-off
  always @(negedge clk) begin
    if (hold_off_random) begin
      symbol_ready <= ($urandom_range(0, 3) != 0);
    end else begin
      symbol_ready <= 1'b1;
    end
  end

  // RC pass: chips in order, none while symbol_ready is low
  task automatic run_despread_pass(input int gap_kind);
    int mismatches;
    int k;
    seen_count = 0;
    for (int n = 0; n < CHIPS; n++) begin
      if (gap_kind == 2) begin
        while (!symbol_ready) begin
          @(negedge clk);
        end
      end
      e_valid = 1'b1;
      e_i = 16'(chip_i[n]);
      e_q = 16'(chip_q[n]);
      e_code_i = code_i[n];
      e_code_q = code_q[n];
      @(negedge clk);
      e_valid = 1'b0;
      e_q = 16'($urandom);
      e_code_q = 1'($urandom);
      if (gap_kind == 1) begin
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end
    repeat (120) @(negedge clk);
    check($sformatf("%0d symbol values for %0d chips", seen_count, CHIPS), seen_count == CHIPS);
    mismatches = 0;
    for (int p = 0; p < CHIPS && p < seen_count; p++) begin
      k = bit_reverse(p % 16);
      if (seen_i[p] != despread(p / 16, k, 1'b0) || seen_q[p] != despread(p / 16, k, 1'b1)
          || seen_code_i[p] != code_i[p] || seen_code_q[p] != code_q[p]) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("  value %0d (symbol %0d, code %0d): got %0d %0d, expected %0d %0d", p, p / 16,
                   k, seen_i[p], seen_q[p], despread(p / 16, k, 1'b0),
                   despread(p / 16, k, 1'b1));
        end
      end
    end
    check("symbol values and code chips", mismatches == 0);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("random chips, frame position a multiple of 256");
    make_range(0);
    run_equalizer_pass(2560 * 3, 1'b0);
    run_despread_pass(0);

    $display("full-scale chips with gaps");
    make_range(1);
    run_equalizer_pass(16, 1'b1);
    run_despread_pass(1);
    make_range(2);
    run_equalizer_pass(240, 1'b0);
    run_despread_pass(0);

    $display("a CPICH sum that rounds exactly at the half");
    make_range(4);
    run_equalizer_pass(16 * $urandom_range(0, 2399), 1'b0);
    run_despread_pass(0);

    $display("passes with the regenerator holding off");
    hold_off_random = 1'b1;
    for (int round = 0; round < 8; round++) begin
      make_range(round % 4);
      run_equalizer_pass(16 * $urandom_range(0, 2399), round[0]);
      run_despread_pass(round % 3);
    end
    hold_off_random = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
