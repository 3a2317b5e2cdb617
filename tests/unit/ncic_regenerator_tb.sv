// Regenerator unit test

`timescale 1ns / 1ps

module ncic_regenerator_tb;

  localparam int CHIPS = 512;
  localparam int SYMBOLS = CHIPS / 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               symbol_valid = 1'b0;
  logic               symbol_ready;
  logic signed [21:0] symbol_i = '0;
  logic signed [21:0] symbol_q = '0;
  logic               symbol_code_i = 1'b0;
  logic               symbol_code_q = 1'b0;
  logic signed [17:0] cpich_i = '0;
  logic signed [17:0] cpich_q = '0;
  logic [15:0]        mask = '1;
  logic [7:0]         scale = 8'd128;
  logic               pass_start = 1'b0;
  logic               r_valid;
  logic [8:0]         r_address;
  logic [31:0]        r_data;
  logic               r_ready = 1'b1;

  int passed = 0;
  int failed = 0;

  // One pass: despread values, code chips, and what the R port saw
  longint despread_i [SYMBOLS][16];
  longint despread_q [SYMBOLS][16];
  bit     code_i [CHIPS];
  bit     code_q [CHIPS];
  int     written_count;
  int     written_address [CHIPS];
  logic [31:0] written_data [CHIPS];
  int     r_ready_percent = 100;

  always #4.1665 clk = ~clk;

  ncic_regenerator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .symbol_valid  (symbol_valid),
    .symbol_ready  (symbol_ready),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .symbol_code_i (symbol_code_i),
    .symbol_code_q (symbol_code_q),
    .cpich_i       (cpich_i),
    .cpich_q       (cpich_q),
    .mask          (mask),
    .scale         (scale),
    .pass_start    (pass_start),
    .r_valid       (r_valid),
    .r_address     (r_address),
    .r_data        (r_data),
    .r_ready       (r_ready)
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

  function automatic int bit_reverse(input int k);
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3);
  endfunction

  // C[k][i] = (-1)^popcount(bitrev4(k) & i)
  function automatic longint ovsf(input int k, input int i);
    return ($countones(bit_reverse(k) & i) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // b_k, u = sum b_k C[k][i], v = u s, r = sat16((v + 2048) >>> 12)
  function automatic logic [31:0] expected_chip(input int chip);
    int     symbol = chip / 16;
    int     i = chip % 16;
    longint b_i;
    longint b_q;
    longint u_i = 0;
    longint u_q = 0;
    longint s_i = code_i[chip] ? -1 : 1;
    longint s_q = code_q[chip] ? -1 : 1;
    longint v_i;
    longint v_q;
    longint g = longint'(scale);
    longint a_i = longint'(cpich_i);
    longint a_q = longint'(cpich_q);
    for (int k = 0; k < 16; k++) begin
      if (k == 0) begin
        b_i = mask[0] ? g * (despread_i[symbol][0] - 16 * a_i) + 2048 * a_i : 2048 * a_i;
        b_q = mask[0] ? g * (despread_q[symbol][0] - 16 * a_q) + 2048 * a_q : 2048 * a_q;
      end else begin
        b_i = mask[k] ? g * despread_i[symbol][k] : 0;
        b_q = mask[k] ? g * despread_q[symbol][k] : 0;
      end
      u_i += b_i * ovsf(k, i);
      u_q += b_q * ovsf(k, i);
    end
    v_i = u_i * s_i - u_q * s_q;
    v_q = u_i * s_q + u_q * s_i;
    return {16'(saturate((v_q + 2048) >>> 12)), 16'(saturate((v_i + 2048) >>> 12))};
  endfunction

  // Random despread values: full 22-bit range, the despreader's range or small
  task automatic make_symbols(input int kind);
    for (int m = 0; m < SYMBOLS; m++) begin
      for (int k = 0; k < 16; k++) begin
        case (kind)
          0: begin
            despread_i[m][k] = longint'($signed(22'($urandom)));
            despread_q[m][k] = longint'($signed(22'($urandom)));
          end
          1: begin
            despread_i[m][k] = ($urandom_range(0, 1) == 0) ? -2097152 : 2097151;
            despread_q[m][k] = ($urandom_range(0, 1) == 0) ? -2097152 : 2097151;
          end
          2: begin
            despread_i[m][k] = longint'($urandom_range(0, 2097152)) - 1048576;
            despread_q[m][k] = longint'($urandom_range(0, 2097152)) - 1048576;
          end
          default: begin
            despread_i[m][k] = longint'($urandom_range(0, 4000)) - 2000;
            despread_q[m][k] = longint'($urandom_range(0, 4000)) - 2000;
          end
        endcase
      end
    end
    for (int n = 0; n < CHIPS; n++) begin
      code_i[n] = 1'($urandom);
      code_q[n] = 1'($urandom);
    end
  endtask

  // Take every R port write
  always @(posedge clk) begin
    if (r_valid && r_ready) begin
      if (written_count < CHIPS) begin
        written_address[written_count] = int'(r_address);
        written_data[written_count] = r_data;
      end
      written_count++;
    end
  end

  always @(negedge clk) begin
    r_ready <= ($urandom_range(0, 99) < r_ready_percent);
  end

  // Feed the pass as the despreader would: value q of a symbol carries code
  // bitrev4(q), no chip is presented while symbol_ready is low, and a chip
  // reaches the link two cycles after it is presented
  task automatic run_pass(input int gap_percent, output int cycles);
    int  sent;
    bit  chip_pipe [2];
    int  mismatches;
    int  waited;
    written_count = 0;
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    sent = 0;
    chip_pipe[0] = 1'b0;
    chip_pipe[1] = 1'b0;
    cycles = 0;
    while (written_count < CHIPS && cycles < 20000) begin
      symbol_valid = chip_pipe[1];
      if (chip_pipe[1]) begin
        symbol_i = 22'(despread_i[sent / 16][bit_reverse(sent % 16)]);
        symbol_q = 22'(despread_q[sent / 16][bit_reverse(sent % 16)]);
        symbol_code_i = code_i[sent];
        symbol_code_q = code_q[sent];
        sent++;
      end
      chip_pipe[1] = chip_pipe[0];
      chip_pipe[0] = (sent + int'(chip_pipe[1]) < CHIPS) && symbol_ready
                     && ($urandom_range(0, 99) >= gap_percent);
      if (sent + int'(chip_pipe[1]) + int'(chip_pipe[0]) > CHIPS) begin
        chip_pipe[0] = 1'b0;
      end
      @(negedge clk);
      symbol_valid = 1'b0;
      symbol_i = 22'($urandom);
      cycles++;
    end
    waited = 0;
    while (waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check($sformatf("%0d chips written, expected %0d", written_count, CHIPS), written_count == CHIPS);
    mismatches = 0;
    for (int n = 0; n < CHIPS && n < written_count; n++) begin
      if (written_address[n] != n || written_data[n] !== expected_chip(n)) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("  write %0d: address %0d data %h, expected %h", n, written_address[n],
                   written_data[n], expected_chip(n));
        end
      end
    end
    check($sformatf("chip values, mask %h scale %0d", mask, scale), mismatches == 0);
  endtask

  // Present values after the pass's last one, without a pass start, and
  // count the R writes that follow
  task automatic run_extra_values(input int values, output int writes);
    written_count = 0;
    for (int n = 0; n < values; n++) begin
      @(negedge clk);
      symbol_valid = 1'b1;
      symbol_i = 22'($urandom);
      symbol_q = 22'($urandom);
      symbol_code_i = 1'($urandom);
      symbol_code_q = 1'($urandom);
    end
    @(negedge clk);
    symbol_valid = 1'b0;
    repeat (50) @(negedge clk);
    writes = written_count;
  endtask

  int cycles;
  int extra_writes;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("all codes at scale 1.0 from the despreader's range");
    make_symbols(2);
    cpich_i = 18'sd1234;
    cpich_q = -18'sd777;
    run_pass(0, cycles);
    $display("  512 chips in %0d cycles with one value per cycle", cycles);
    check("one chip per cycle", cycles <= CHIPS + 64);

    $display("full-scale values, largest scale and CPICH");
    make_symbols(1);
    mask = '1;
    scale = 8'd255;
    cpich_i = -18'sd131072;
    cpich_q = 18'sd131071;
    run_pass(0, cycles);
    cpich_i = 18'sd131071;
    cpich_q = -18'sd131072;
    mask = 16'h0001;
    run_pass(10, cycles);

    $display("CPICH alone: scale 0 and an empty mask");
    make_symbols(2);
    scale = 8'd0;
    run_pass(0, cycles);
    mask = 16'h0000;
    scale = 8'd200;
    run_pass(0, cycles);

    $display("random masks and scales with R port stalls");
    for (int round = 0; round < 10; round++) begin
      make_symbols(round % 4);
      mask = 16'($urandom);
      scale = 8'($urandom);
      cpich_i = 18'($urandom);
      cpich_q = 18'($urandom);
      r_ready_percent = (round < 5) ? 75 : 30;
      run_pass((round % 3) * 20, cycles);
    end

    $display("values after the end of a pass write nothing");
    make_symbols(2);
    mask = '1;
    scale = 8'd128;
    run_pass(0, cycles);
    run_extra_values(32, extra_writes);
    $display("  %0d R writes from 32 values after the pass", extra_writes);
    check("no R write after the pass's 512 chips", extra_writes == 0);
    run_pass(0, cycles);

    $display("R port held off for long stretches");
    r_ready_percent = 5;
    make_symbols(0);
    run_pass(0, cycles);
    r_ready_percent = 100;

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
