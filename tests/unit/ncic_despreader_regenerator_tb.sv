// Despreader and regenerator together, from equalized chips to R

`timescale 1ns / 1ps

module ncic_despreader_regenerator_tb;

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
  logic               symbol_ready;
  logic [15:0]        mask = '1;
  logic [7:0]         scale = 8'd128;
  logic               pass_start = 1'b0;
  logic               r_valid;
  logic [8:0]         r_address;
  logic [31:0]        r_data;
  logic               r_ready = 1'b1;

  int passed = 0;
  int failed = 0;

  int chip_i [CHIPS];
  int chip_q [CHIPS];
  bit code_i [CHIPS];
  bit code_q [CHIPS];
  int start_position;
  int written_count;
  int first_write_cycle;
  int last_write_cycle;
  int first_chip_cycle;
  int last_chip_cycle;
  int cycle = 0;
  int written_address [CHIPS];
  logic [31:0] written_data [CHIPS];
  int r_ready_percent = 100;

  always #4.1665 clk = ~clk;

  ncic_despreader u_despreader (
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

  ncic_regenerator u_regenerator (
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

  // d[n] = e[n] conj(s)
  function automatic longint descrambled(input int n, input bit imaginary);
    longint s_i = code_i[n] ? -1 : 1;
    longint s_q = code_q[n] ? -1 : 1;
    if (imaginary) begin
      return chip_q[n] * s_i - chip_i[n] * s_q;
    end
    return chip_i[n] * s_i + chip_q[n] * s_q;
  endfunction

  function automatic longint cpich_expected(input bit imaginary);
    longint sum = 0;
    int first = (256 - (start_position % 256)) % 256;
    for (int j = first; j < first + 256; j++) begin
      sum += descrambled(j, imaginary);
    end
    return (sum + 128) >>> 8;
  endfunction

  function automatic longint despread(input int symbol, input int k, input bit imaginary);
    longint sum = 0;
    for (int i = 0; i < 16; i++) begin
      sum += ovsf(k, i) * descrambled(16 * symbol + i, imaginary);
    end
    return sum;
  endfunction

  // The whole chain of the specification for one chip
  function automatic logic [31:0] expected_chip(input int chip);
    int     symbol = chip / 16;
    int     i = chip % 16;
    longint a_i = cpich_expected(1'b0);
    longint a_q = cpich_expected(1'b1);
    longint g = longint'(scale);
    longint b_i;
    longint b_q;
    longint u_i = 0;
    longint u_q = 0;
    longint s_i = code_i[chip] ? -1 : 1;
    longint s_q = code_q[chip] ? -1 : 1;
    longint v_i;
    longint v_q;
    for (int k = 0; k < 16; k++) begin
      if (k == 0) begin
        b_i = mask[0] ? g * (despread(symbol, 0, 1'b0) - 16 * a_i) + 2048 * a_i : 2048 * a_i;
        b_q = mask[0] ? g * (despread(symbol, 0, 1'b1) - 16 * a_q) + 2048 * a_q : 2048 * a_q;
      end else begin
        b_i = mask[k] ? g * despread(symbol, k, 1'b0) : 0;
        b_q = mask[k] ? g * despread(symbol, k, 1'b1) : 0;
      end
      u_i += b_i * ovsf(k, i);
      u_q += b_q * ovsf(k, i);
    end
    v_i = u_i * s_i - u_q * s_q;
    v_q = u_i * s_q + u_q * s_i;
    return {16'(saturate((v_q + 2048) >>> 12)), 16'(saturate((v_i + 2048) >>> 12))};
  endfunction

  // A neighbor signal: CPICH on code 0 plus random symbols, or noise
  task automatic make_range(input int kind);
    int level;
    level = (kind == 0) ? 3000 : 30000;
    for (int n = 0; n < CHIPS; n++) begin
      code_i[n] = 1'($urandom);
      code_q[n] = 1'($urandom);
      if (kind == 2) begin
        chip_i[n] = $signed(16'($urandom));
        chip_q[n] = $signed(16'($urandom));
      end else begin
        chip_i[n] = (code_i[n] ? -level : level) + $urandom_range(0, 400) - 200;
        chip_q[n] = (code_q[n] ? -level : level) + $urandom_range(0, 400) - 200;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (r_valid && r_ready) begin
      if (written_count == 0) begin
        first_write_cycle = cycle;
      end
      if (written_count < CHIPS) begin
        written_address[written_count] = int'(r_address);
        written_data[written_count] = r_data;
      end
      written_count++;
      last_write_cycle = cycle;
    end
    if (e_valid) begin
      if (e_i == 16'(chip_i[0]) && first_chip_cycle < 0) begin
        first_chip_cycle = cycle;
      end
      last_chip_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    r_ready <= ($urandom_range(0, 99) < r_ready_percent);
  end

  task automatic equalizer_pass(input int position);
    start_position = position;
    @(negedge clk);
    range_start_position = 8'(position);
    cpich_clear = 1'b1;
    @(negedge clk);
    cpich_clear = 1'b0;
    for (int n = 0; n < CHIPS; n++) begin
      eq_valid = 1'b1;
      eq_offset = 9'(n);
      eq_i = 16'(chip_i[n]);
      eq_q = 16'(chip_q[n]);
      eq_code_i = code_i[n];
      eq_code_q = code_q[n];
      @(negedge clk);
      eq_valid = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    check("CPICH estimate", cpich_done && longint'(cpich_i) == cpich_expected(1'b0)
                            && longint'(cpich_q) == cpich_expected(1'b1));
  endtask

  // Read E as the sequencer would: no chip while symbol_ready is low
  task automatic regeneration_pass(input int gap_percent);
    int start_cycle;
    int mismatches;
    written_count = 0;
    first_chip_cycle = -1;
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    start_cycle = cycle;
    for (int n = 0; n < CHIPS; n++) begin
      while (!symbol_ready || $urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
      end
      e_valid = 1'b1;
      e_i = 16'(chip_i[n]);
      e_q = 16'(chip_q[n]);
      e_code_i = code_i[n];
      e_code_q = code_q[n];
      @(negedge clk);
      e_valid = 1'b0;
    end
    repeat (200) @(negedge clk);
    while (written_count < CHIPS && cycle - start_cycle < 20000) begin
      @(negedge clk);
    end
    if (gap_percent == 0 && r_ready_percent == 100) begin
      $display("  first R write %0d cycles after the first chip, last %0d after the last",
               first_write_cycle - first_chip_cycle, last_write_cycle - last_chip_cycle);
    end
    check($sformatf("%0d chips written", written_count), written_count == CHIPS);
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
    check($sformatf("regenerated chips, mask %h scale %0d", mask, scale), mismatches == 0);
  endtask

  int mismatches;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("every code at scale 1.0 rebuilds the equalized chips");
    make_range(0);
    equalizer_pass(2560 * 2 + 512 * 3 + 23);
    regeneration_pass(0);
    mismatches = 0;
    for (int n = 0; n < CHIPS; n++) begin
      if (written_data[n] != {16'(chip_q[n]), 16'(chip_i[n])}) begin
        mismatches++;
      end
    end
    check("r equals e", mismatches == 0);

    $display("a mask, scales and R port stalls, passes back to back");
    for (int round = 0; round < 8; round++) begin
      make_range(round % 3);
      mask = (round == 1) ? 16'h0001 : 16'($urandom);
      scale = 8'($urandom);
      r_ready_percent = (round % 2 == 0) ? 70 : 100;
      equalizer_pass(16 * $urandom_range(0, 2399));
      regeneration_pass((round % 4) * 10);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
