// Window buffers unit test

module ncic_window_buffers_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        chip_valid = 1'b0;
  logic        chip_ready;
  logic [63:0] chip_data = '0;
  logic [8:0]  chip_index = '0;
  logic [3:0]  chip_slot = '0;
  logic [2:0]  chip_window = '0;
  logic        window_abandon = 1'b0;
  logic        stream_break = 1'b0;
  logic        begin_request;
  logic [7:0]  begin_number;
  logic        begin_accept;
  logic [7:0]  query_number = '0;
  logic        query_complete;
  logic        query_skip;
  logic [3:0]  query_slot;
  logic [2:0]  query_index;
  logic [7:0]  process_number = '0;
  logic        read_request = 1'b0;
  logic [10:0] read_chip = '0;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_data;
  logic        write_request = 1'b0;
  logic [10:0] write_chip = '0;
  logic [63:0] write_data = '0;
  logic        right_span_missing;

  int passed = 0;
  int failed = 0;
  int missing_count = 0;

  // Chips as the testbench expects them, by window number
  logic [63:0] memory [16][512];
  int          written [16];
  bit          follows [16];
  int          break_before = -1;
  int          begun = -1;

  logic [63:0] expected [$];
  int          abandon_window = -1;
  int          abandon_at = 0;
  int          writer_windows = 9;
  bit          writer_done = 1'b0;

  ncic_window_buffers dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .flush(flush),
    .chip_valid(chip_valid),
    .chip_ready(chip_ready),
    .chip_data(chip_data),
    .chip_index(chip_index),
    .chip_slot(chip_slot),
    .chip_window(chip_window),
    .window_abandon(window_abandon),
    .stream_break(stream_break),
    .begin_request(begin_request),
    .begin_number(begin_number),
    .begin_accept(begin_accept),
    .query_number(query_number),
    .query_complete(query_complete),
    .query_skip(query_skip),
    .query_slot(query_slot),
    .query_index(query_index),
    .process_number(process_number),
    .read_request(read_request),
    .read_chip(read_chip),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .write_request(write_request),
    .write_chip(write_chip),
    .write_data(write_data),
    .right_span_missing(right_span_missing)
  );

  assign begin_accept = begin_request;

  always #4 clk = ~clk;

  function automatic logic [63:0] pattern(int window, int chip);
    return {16'(window), 16'(chip), 32'($urandom)};
  endfunction

  // Readable when written and its buffer not yet taken by the window three later
  function automatic bit readable(int window, int chip, bit left);
    if (window < 0 || window > begun) return 1'b0;
    if (window + 3 <= begun) return 1'b0;
    if (left) return written[window] == 512 && window != abandon_window && follows[window + 1];
    return chip < written[window];
  endfunction

  function automatic bit pending(int window, int chip);
    return window > begun || (window == begun && chip >= written[window] && window != abandon_window);
  endfunction

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Check the tags and counts of the buffers not yet begun
  task automatic check_reset_buffers(input string when, input int first);
    for (int b = first; b < 3; b++) begin
      check($sformatf("buffer %0d tag %s", b, when),
            dut.buffer_tag[b] == '0 && !dut.buffer_follows[b] && dut.buffer_slot[b] == '0
            && dut.buffer_index[b] == '0);
      check($sformatf("buffer %0d count %s", b, when), dut.buffer_count[b] == '0);
    end
  endtask

  // Write windows with random gaps, one abandoned
  // The first chip comes in the first cycle after the reset.
  initial begin
    @(posedge rst_n);
    for (int w = 0; w < writer_windows; w++) begin
      int last;
      last = (w == abandon_window) ? abandon_at : 512;
      for (int i = 0; i < last; i++) begin
        int gap;
        gap = $urandom % 8;
        if (w == 0 && i == 0) gap = 0;
        repeat (gap) @(negedge clk);
        chip_valid = 1'b1;
        chip_index = 9'(i);
        chip_slot = 4'(w / 5);
        chip_window = 3'(w % 5);
        chip_data = pattern(w, i);
        @(posedge clk);
        while (!chip_ready) @(posedge clk);
        @(negedge clk);
        chip_valid = 1'b0;
      end
      if (w == abandon_window) begin
        window_abandon = 1'b1;
        @(negedge clk);
        window_abandon = 1'b0;
      end
      if (w + 1 == break_before) begin
        stream_break = 1'b1;
        @(negedge clk);
        stream_break = 1'b0;
      end
    end
    writer_done = 1'b1;
  end

  // Mirror what the buffers accept
  always @(posedge clk) begin
    if (begin_request && begin_accept) begin
      begun <= begun + 1;
      follows[begun + 1] <= begun + 1 != break_before;
    end
    if (dut.writer_grant) begin
      memory[begun][dut.skid_index] <= dut.skid_data;
      written[begun] <= int'(dut.skid_index) + 1;
    end
    if (right_span_missing) missing_count++;
  end

  // Check read data in order
  always @(posedge clk) begin
    if (read_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $display("unexpected read data");
      end else begin
        logic [63:0] value;
        value = expected.pop_front();
        if (read_data !== value) begin
          failed++;
          if (failed < 10) $display("read data %h, expected %h", read_data, value);
        end else begin
          passed++;
        end
      end
    end
  end

  task automatic read_span(int window, int first, int last, int gap);
    for (int n = first; n <= last; n++) begin
      int target = window + (n < 0 ? -1 : (n >= 512 ? 1 : 0));
      int chip = (n + 512) % 512;
      repeat ($urandom % (gap + 1)) @(negedge clk);
      read_request = 1'b1;
      read_chip = 11'(n);
      #1;
      while (!read_grant) begin
        if (!pending(target, chip) && !readable(target, chip, n < 0)) begin
          failed++;
          $display("window %0d chip %0d waits although it is lost", window, n);
        end
        @(negedge clk);
        #1;
      end
      expected.push_back(readable(target, chip, n < 0) ? memory[target][chip] : 64'd0);
      @(negedge clk);
      read_request = 1'b0;
    end
  endtask

  task automatic write_span(int window, int first, int last);
    for (int n = first; n <= last; n++) begin
      int target = window + (n >= 512 ? 1 : 0);
      int chip = n % 512;
      logic [63:0] value = pattern(window + 100, n);
      write_request = 1'b1;
      write_chip = 11'(n);
      write_data = value;
      if (readable(target, chip, 1'b0)) memory[target][chip] = value;
      @(negedge clk);
    end
    write_request = 1'b0;
  endtask

  task automatic process(int window);
    process_number = 8'(window);
    query_number = 8'(window);
    @(negedge clk);
    while (!query_complete && !query_skip) @(negedge clk);
    if (query_skip) begin
      $display("window %0d skipped", window);
      if (window != abandon_window) failed++;
      return;
    end
    if (query_slot != 4'(window / 5) || query_index != 3'(window % 5)) begin
      failed++;
      $display("window %0d tag %0d/%0d", window, query_slot, query_index);
    end
    read_span(window, -3, 556, 1);
    write_span(window, 20, 538);
    read_span(window, -3, 556, 0);
    while (expected.size() != 0) @(negedge clk);
    $display("window %0d checked, %0d passed, %0d failed", window, passed, failed);
  endtask

  initial begin
    abandon_window = 4;
    abandon_at = 30;
    break_before = 7;
    for (int w = 0; w < 16; w++) written[w] = 0;

    // Start the tags and counts away from their reset values
    // The simulator starts every register at zero, which is their reset value, and rst_n is
    // low from time 0 without an edge, so only the gates' reset term can clock the values in.
    for (int b = 0; b < 3; b++) begin
      dut.buffer_tag[b] = 8'hA5 + 8'(b);
      dut.buffer_slot[b] = 4'd9;
      dut.buffer_index[b] = 3'd5;
      dut.buffer_count[b] = 10'd700 + 10'(b);
    end
    dut.buffer_follows = 3'b111;

    // Check the reset values after two and three edges in reset
    repeat (2) @(negedge clk);
    check_reset_buffers("after two edges in reset", 0);
    check("no window begun in reset", !begin_request && !query_complete);
    @(negedge clk);
    check_reset_buffers("after three edges in reset", 0);
    rst_n = 1'b1;

    // Check the first window begun after the release
    // The first chip enters the skid register at the first edge and begins window 0 in buffer 0
    // at the second, while the gates of the other buffers stay closed.
    @(negedge clk);
    check("first chip taken in the first cycle after reset",
          dut.skid_valid && begin_request && begin_number == 8'd0);
    check_reset_buffers("in the first cycle after reset", 0);
    @(negedge clk);
    check("buffer 0 begun for window 0", dut.buffer_tag[0] == 8'd0 && dut.buffer_follows[0]
          && dut.buffer_slot[0] == 4'd0 && dut.buffer_index[0] == 3'd0);
    check_reset_buffers("after window 0 begins", 1);
    $display("reset values done, %0d passed, %0d failed", passed, failed);

    for (int w = 0; w < 3; w++) process(w);

    // Start late so that the left span sits in a reused buffer
    while (!(begun >= 5 && written[5] > 200)) @(negedge clk);
    process(3);
    if (missing_count == 0) begin
      failed++;
      $display("no missing right span flagged");
    end
    process(4);
    process(5);
    process(6);
    process(7);
    while (!writer_done) @(negedge clk);
    repeat (10) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
