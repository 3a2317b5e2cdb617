// NCIC four-state reset check

`timescale 1ns/1ps

module ncic_x_tb;
  import ncic_pkg::SCAN_CHAINS;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [23:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic taps_valid = 1'b0;
  logic taps_ready;
  logic [31:0] taps_data = '0;
  logic taps_last = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  always #4.1665 clk = ~clk;
  always #16.276 fe_clk = ~fe_clk;
  always #25.0 ring_clk = ~ring_clk;

  ncic dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .taps_valid(taps_valid),
    .taps_ready(taps_ready),
    .taps_data(taps_data),
    .taps_last(taps_last),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Check the control outputs on the falling edge of their own clock
  always @(negedge clk)
    if (checking) begin
      checks++;
      if ($isunknown({taps_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        errors++;
        if (errors < 10)
          $display("%t unknown core output: taps_ready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                   $realtime, taps_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end

  always @(negedge fe_clk)
    if (checking && $isunknown(s_axis_tready)) begin
      errors++;
      if (errors < 10)
        $display("%t unknown s_axis_tready", $realtime);
    end

  always @(negedge ring_clk)
    if (checking && $isunknown(ring_out_valid)) begin
      errors++;
      if (errors < 10)
        $display("%t unknown ring_out_valid", $realtime);
    end

  // Send a ring read of the ID register
  task automatic ring_read_id();
    logic [7:0] bytes[8];
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Offer samples at the nominal rate, with a slot marker first
  task automatic send_samples(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge fe_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 24'(i * 7919);
      s_axis_tuser = (i == 0);
      @(negedge fe_clk);
      s_axis_tvalid = 1'b0;
      repeat (2)
        @(negedge fe_clk);
    end
  endtask

  task automatic send_taps();
    for (int w = 0; w < 80; w++) begin
      @(negedge clk);
      taps_valid = 1'b1;
      taps_data = 32'(w * 40503);
      taps_last = (w == 79);
      while (taps_ready !== 1'b1)
        @(negedge clk);
    end
    @(negedge clk);
    taps_valid = 1'b0;
    taps_last = 1'b0;
  endtask

  initial begin
    $display("four-state check: resets held from time 0");
    #300.0;
    $display("m_axis_tdata %s unknown in reset", $isunknown(m_axis_tdata) ? "is" : "is not");
    checking = 1'b1;
    ring_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    #53.0;
    fe_rst_n = 1'b1;
    #500.0;
    $display("resets released, sending traffic");
    fork
      ring_read_id();
      send_taps();
      send_samples(600);
    join
    $display("core reset in mid-traffic");
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    fork
      ring_read_id();
      send_samples(200);
    join
    #2000.0;
    $display("%0d core cycles checked, %0d unknown outputs", checks, errors);
    if (errors != 0)
      $error("control outputs were unknown after reset");
    else
      $display("four-state check passed");
    $finish;
  end

endmodule
