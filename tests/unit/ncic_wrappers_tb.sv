// Wrapper unit test

`timescale 1ns / 1ps

module ncic_wrappers_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #4.1665 clk = ~clk;

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // synchronizer
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  ncic_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // reset synchronizer
  logic raw_reset_n = 1'b0;
  logic reset_n_out;

  ncic_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (raw_reset_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n_out)
  );

  // clock gate
  logic gate_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  ncic_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // memories
  logic        ram_enable = 1'b0;
  logic        ram_write = 1'b0;
  logic [8:0]  ram_address = '0;
  logic [63:0] ram_write_data = '0;
  logic [63:0] read_512x64;
  logic [31:0] read_512x32;
  logic [63:0] read_256x64;

  ncic_sram_512x64 u_ram_512x64 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_512x64)
  );

  ncic_sram_512x32 u_ram_512x32 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[31:0]),
    .read_data  (read_512x32)
  );

  ncic_sram_256x64 u_ram_256x64 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address[7:0]),
    .write_data (ram_write_data),
    .read_data  (read_256x64)
  );

  function automatic logic [63:0] pattern(input int address);
    return {32'(address * 32'h9E3779B1), 32'(address ^ 32'h5A5A0000)};
  endfunction

  // drive inputs after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  logic [63:0] expected_q [$];
  logic [63:0] expected;

  initial begin
    $display("wrapper test");

    // synchronizer: two edges of delay
    step();
    rst_n = 1'b1;
    step();
    sync_d = 4'hA;
    check("sync holds after one edge", sync_q == 4'h0);
    step();
    check("sync holds before second edge", sync_q == 4'h0);
    step();
    check("sync after two edges", sync_q == 4'hA);
    rst_n = 1'b0;
    #1;
    check("sync clears asynchronously", sync_q == 4'h0);
    rst_n = 1'b1;
    $display("synchronizer done");

    // reset synchronizer: assert at once, release after two edges
    raw_reset_n = 1'b1;
    #1;
    check("reset held at release", reset_n_out == 1'b0);
    step();
    check("reset held after one edge", reset_n_out == 1'b0);
    step();
    check("reset released after two edges", reset_n_out == 1'b1);
    #2;
    raw_reset_n = 1'b0;
    #0.5;
    check("reset asserts asynchronously", reset_n_out == 1'b0);
    test_mode = 1'b1;
    #0.5;
    check("bypass keeps reset", reset_n_out == 1'b0);
    raw_reset_n = 1'b1;
    #0.5;
    check("bypass releases at once", reset_n_out == 1'b1);
    test_mode = 1'b0;
    #0.5;
    check("sync path still in reset", reset_n_out == 1'b0);
    step();
    step();
    check("sync path released", reset_n_out == 1'b1);
    $display("reset synchronizer done");

    // clock gate: enable, disable, scan override
    gated_edges = 0;
    repeat (4) step();
    check("gate closed", gated_edges == 0);
    gate_enable = 1'b1;
    repeat (4) step();
    check("gate open", gated_edges == 4);
    gate_enable = 1'b0;
    gated_edges = 0;
    repeat (3) step();
    check("gate closed again", gated_edges == 0);
    scan_en = 1'b1;
    repeat (3) step();
    check("gate open in scan", gated_edges == 3);
    scan_en = 1'b0;
    $display("clock gate done");

    // memories: write every address, read back at latency two
    for (int a = 0; a < 512; a++) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = 9'(a);
      ram_write_data = pattern(a);
      step();
    end
    ram_enable = 1'b0;
    ram_write = 1'b0;
    step();

    // back-to-back reads with a gap in every seven cycles
    for (int a = 0; a < 40; a++) begin
      ram_enable = (a % 7) != 3;
      ram_address = 9'(a * 13 + 250);
      if (ram_enable) begin
        expected_q.push_back(pattern(int'(ram_address)));
        expected_q.push_back(pattern(int'(ram_address[7:0]) + 256));
      end
      step();
      if (a >= 1 && ((a - 1) % 7) != 3) begin
        expected = expected_q.pop_front();
        check("512x64 read data", read_512x64 == expected);
        check("512x32 read data", read_512x32 == expected[31:0]);
        expected = expected_q.pop_front();
        check("256x64 read data", read_256x64 == expected);
      end
    end

    // hold the last word while idle and while scan disables the macro
    ram_enable = 1'b0;
    step();
    expected = expected_q.pop_front();
    check("last 512x64 read", read_512x64 == expected);
    scan_en = 1'b1;
    ram_enable = 1'b1;
    ram_address = 9'd5;
    repeat (3) step();
    check("512x64 holds in scan", read_512x64 == expected);
    ram_write = 1'b1;
    ram_write_data = '0;
    step();
    scan_en = 1'b0;
    ram_write = 1'b0;
    step();
    step();
    check("scan write blocked", read_512x64 == pattern(5));
    ram_enable = 1'b0;
    repeat (3) step();
    check("512x64 holds while idle", read_512x64 == pattern(5));
    $display("memories done");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
