// Chip output unit test

`timescale 1ns / 1ps

module ncic_chip_out_tb;

  localparam int DEPTH = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_first_of_slot = 1'b0;
  logic [4:0]  free_entries;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  always #4.1665 clk = ~clk;

  ncic_chip_out #(.DEPTH(DEPTH)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_first_of_slot (in_first_of_slot),
    .free_entries     (free_entries),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // Inputs change and outputs are read at the falling edge, away from the
  // rising edge where the block samples them.
  logic [33:0] expected [$];
  logic [33:0] held_word;
  bit          held = 1'b0;
  int          in_flight = 0;
  int          sent = 0;
  int          received = 0;
  int          valid_percent = 50;
  int          ready_percent = 50;
  bit          traffic = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
      in_valid = 1'b0;
      m_axis_tready = 1'b0;
      expected.delete();
    end else begin
      // entries held, the output register included
      check($sformatf("free entries %0d with %0d held", free_entries, expected.size()),
            int'(free_entries) == DEPTH - expected.size());

      if (held) begin
        check("word held while not ready", m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == held_word);
      end

      m_axis_tready = $urandom_range(0, 99) < ready_percent;
      if (m_axis_tvalid && m_axis_tready) begin
        check("word order", expected.size() > 0 && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == expected[0]);
        void'(expected.pop_front());
        received++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      in_valid = traffic && free_entries != 0 && $urandom_range(0, 99) < valid_percent;
      in_data = $urandom;
      in_last = $urandom_range(0, 7) == 0;
      in_first_of_slot = $urandom_range(0, 7) == 0;
      if (in_valid) begin
        expected.push_back({in_first_of_slot, in_last, in_data});
        sent++;
      end
    end
  end

  initial begin
    $display("chip output test");
    repeat (3) @(posedge clk);
    #1;
    check("valid low in reset", !m_axis_tvalid && !m_axis_tlast && !m_axis_tuser);
    rst_n = 1'b1;
    @(negedge clk);
    check("empty after reset", free_entries == 5'(DEPTH));

    // balanced, then filling, then draining
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    $display("balanced: %0d sent, %0d received", sent, received);
    valid_percent = 90;
    ready_percent = 10;
    repeat (3000) @(posedge clk);
    $display("filling: %0d sent, %0d received", sent, received);
    valid_percent = 100;
    ready_percent = 100;
    repeat (3000) @(posedge clk);
    $display("streaming: %0d sent, %0d received", sent, received);
    valid_percent = 10;
    ready_percent = 90;
    repeat (3000) @(posedge clk);
    $display("draining: %0d sent, %0d received", sent, received);

    // reset with words held
    valid_percent = 100;
    ready_percent = 0;
    repeat (30) @(posedge clk);
    check("full under backpressure", free_entries == 5'd0);
    #2;
    rst_n = 1'b0;
    #1;
    check("reset empties the port", !m_axis_tvalid);
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    valid_percent = 50;
    ready_percent = 50;
    repeat (2000) @(posedge clk);
    traffic = 1'b0;
    ready_percent = 100;
    repeat (100) @(posedge clk);
    check("all words delivered", expected.size() == 0 && !m_axis_tvalid);
    $display("after reset: %0d sent, %0d received", sent, received);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
