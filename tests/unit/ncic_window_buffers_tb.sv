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
  logic        begin_accept;
  logic        lose_request;
  logic [7:0]  lose_number;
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

  localparam int WINDOWS = 26;

  int passed = 0;
  int failed = 0;
  int missing_count = 0;

  // Plan of the writer: chips of each window, 0 for one abandoned before its first chip
  int          planned [WINDOWS] = '{512, 512, 512, 512, 30, 512, 512, 0, 512, 1, 512, 0,
                                     512, 512, 0, 200, 512, 512, 512, 0, 100, 512, 512, 300, 512, 0};
  bit          break_before [WINDOWS] = '{default: 1'b0};
  bit          break_with_abandon [WINDOWS] = '{default: 1'b0};
  bit          abandon_at_last [WINDOWS] = '{default: 1'b0};
  bit          writer_done = 1'b0;

  // Buffers as the testbench expects them
  logic [63:0] memory [WINDOWS][512];
  int          written [WINDOWS];
  int          buffer_of [WINDOWS];
  bit          complete [WINDOWS];
  bit          abandoned [WINDOWS];
  bit          follows [WINDOWS];
  bit          orphan [WINDOWS];
  bit          left_lost [WINDOWS];
  int          occupant [3] = '{-1, -1, -1};
  int          writer_buffer = 2;
  int          numbered = -1;
  int          writing = -1;
  bit          break_seen = 1'b0;
  int          lose_expected = -1;
  int          lose_next = -1;
  int          lose_events = 0;
  bit          abandon_waiting = 1'b0;
  bit          abandon_now = 1'b0;
  int          left_end_window = -1;

  // Window named by lose_request when each window begins and when it reaches chip 509
  // (-1 for none, -2 before the event)
  int          lose_at_begin [WINDOWS] = '{default: -2};
  int          lose_at_509 [WINDOWS] = '{default: -2};

  logic [63:0] expected [$];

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
    .begin_accept(begin_accept),
    .lose_request(lose_request),
    .lose_number(lose_number),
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

  // A window's buffer holds it until the writer begins another window there
  function automatic bit held(int window);
    return buffer_of[window] >= 0 && occupant[buffer_of[window]] == window;
  endfunction

  // Chip n of window, counted from its first chip, as a pass reads it
  function automatic bit readable(int window, int n);
    int target;
    int chip;
    target = window + (n < 0 ? -1 : (n >= 512 ? 1 : 0));
    chip = (n + 512) % 512;
    if (n < 0) return follows[window] && !left_lost[window];
    if (target > numbered) return 1'b0;
    return held(target) && chip < written[target];
  endfunction

  // A read of a chip that the writer may still write waits
  function automatic bit pending(int window, int n);
    int target;
    int chip;
    target = window + (n >= 512 ? 1 : 0);
    chip = n % 512;
    if (n < 0) return 1'b0;
    if (target > numbered) return 1'b1;
    return target == writing && chip >= written[target];
  endfunction

  function automatic logic [63:0] chip_of(int window, int n);
    int target;
    target = window + (n < 0 ? -1 : (n >= 512 ? 1 : 0));
    return memory[target][(n + 512) % 512];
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

  task automatic send_chip(int window, int i);
    int gap;
    gap = $urandom % (window >= 5 ? 16 : 8);
    if (window == 0 && i == 0) gap = 0;
    repeat (gap) @(negedge clk);
    chip_valid = 1'b1;
    chip_index = 9'(i);
    chip_slot = 4'(window / 5);
    chip_window = 3'(window % 5);
    chip_data = pattern(window, i);
    @(posedge clk);
    while (!chip_ready) @(posedge clk);
    @(negedge clk);
    chip_valid = 1'b0;
  endtask

  // Pulse window_abandon, with a realignment where planned
  task automatic abandon(int window);
    window_abandon = 1'b1;
    stream_break = break_with_abandon[window];
    @(negedge clk);
    window_abandon = 1'b0;
    stream_break = 1'b0;
  endtask

  // Write the planned windows with random gaps
  // The first chip comes in the first cycle after the reset. Window 4 is abandoned after 30
  // chips, window 7 and the last one before their first chip, and window 9 in the cycle after
  // its only chip was taken, while that chip has not begun its buffer. A realignment comes
  // before window 2, and the abandons alone cut the stream before windows 5, 8 and 10.
  // Windows 14 and 15 are abandoned with a realignment, as two slot markers in a row abandon
  // them, window 14 before its first chip and window 15 after 200 chips. Window 19 is abandoned
  // while the last chip of window 18 waits in the skid register, and window 20 after 100 chips.
  // Window 23 is abandoned after 300 chips with no empty window before it.
  initial begin
    break_before[2] = 1'b1;
    break_with_abandon[14] = 1'b1;
    break_with_abandon[15] = 1'b1;
    abandon_at_last[19] = 1'b1;
    @(posedge rst_n);
    for (int w = 0; w < WINDOWS; w++) begin
      if (break_before[w]) begin
        stream_break = 1'b1;
        @(negedge clk);
        stream_break = 1'b0;
      end
      if (planned[w] == 0) begin
        if (abandon_at_last[w]) continue;
        repeat (w == 7 ? 2000 : 100) @(negedge clk);
        while (dut.skid_valid) @(negedge clk);
        abandon(w);
        continue;
      end
      for (int i = 0; i < planned[w]; i++) begin
        send_chip(w, i);
      end

      // abandon the next window while this window's last chip waits to be written
      if (w + 1 < WINDOWS && abandon_at_last[w + 1]) begin
        check($sformatf("window %0d abandoned with chip 511 of window %0d in the skid register", w + 1, w),
              dut.skid_valid && dut.skid_index == 9'd511);
        abandon(w + 1);
      end

      if (planned[w] < 512) begin
        if (planned[w] != 1) repeat (3) @(negedge clk);
        abandon(w);
        if (planned[w] == 1) repeat (3000) @(negedge clk);
      end
    end
    writer_done = 1'b1;
  end

  // Mirror what the buffers accept and the windows that lose their buffers
  always @(posedge clk) begin
    if (rst_n) begin
      // note the window named one cycle after the writer's chip 509
      if (left_end_window >= 0) begin
        lose_at_509[left_end_window] = lose_request ? int'(lose_number) : -1;
        left_end_window = -1;
      end

      // a begun window takes the next buffer, and a complete window there loses its chips
      // An abandoned window begun after another abandoned window, also one without a chip, or
      // first after the reset, is read by no window, so the next window takes its buffer again.
      lose_expected = lose_next;
      lose_next = -1;
      if (begin_request && begin_accept) begin
        int b;
        int previous;
        previous = occupant[writer_buffer];
        if (previous >= 0 && abandoned[previous] && orphan[previous]) begin
          b = writer_buffer;
        end else begin
          b = (writer_buffer + 1) % 3;
        end
        if (occupant[b] >= 0 && complete[occupant[b]]) lose_expected = occupant[b];
        lose_at_begin[numbered + 1] = lose_request ? int'(lose_number) : -1;
        numbered++;
        orphan[numbered] = numbered == 0 || abandoned[numbered - 1];
        writing = numbered;
        buffer_of[numbered] = b;
        follows[numbered] = !break_seen && previous >= 0 && complete[previous];
        break_seen = 1'b0;
        occupant[b] = numbered;
        writer_buffer = b;
      end

      // the writer at chip 509 ends the left span of the window in the buffer after its own
      abandon_now = 1'b0;
      if (dut.writer_grant) begin
        memory[writing][dut.skid_index] = dut.skid_data;
        written[writing] = int'(dut.skid_index) + 1;
        if (dut.skid_index == 9'd509) begin
          int after;
          left_end_window = writing;
          after = occupant[(writer_buffer + 1) % 3];
          if (after >= 0 && follows[after]) begin
            lose_next = after;
            left_lost[after] = 1'b1;
          end
        end
        if (dut.skid_index == 9'd511) begin
          complete[writing] = 1'b1;
          writing = -1;
        end
        abandon_now = abandon_waiting;
        abandon_waiting = 1'b0;
      end

      // an abandon waits for a chip in the skid register, and without a chip it takes a number
      if (window_abandon) begin
        if (dut.skid_valid && !dut.writer_grant) begin
          abandon_waiting = 1'b1;
        end else begin
          abandon_now = 1'b1;
        end
      end
      if (abandon_now) begin
        if (writing >= 0) begin
          abandoned[writing] = 1'b1;
        end else begin
          numbered++;
          buffer_of[numbered] = -1;
          abandoned[numbered] = 1'b1;
        end
        writing = -1;
        break_seen = 1'b1;
      end
      if (stream_break) break_seen = 1'b1;

      // compare the loss with the mirror
      if (lose_expected >= 0) begin
        lose_events++;
        check($sformatf("window %0d loses its buffer (request %0b, number %0d)", lose_expected, lose_request,
                        lose_number), lose_request && lose_number == 8'(lose_expected));
      end else if (lose_request) begin
        check($sformatf("no window loses its buffer (number %0d)", lose_number), 1'b0);
      end
      if (right_span_missing) missing_count++;
    end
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
      repeat ($urandom % (gap + 1)) @(negedge clk);
      read_request = 1'b1;
      read_chip = 11'(n);
      #1;
      while (!read_grant) begin
        if (!pending(window, n)) begin
          failed++;
          $display("window %0d chip %0d waits although it is decided", window, n);
        end
        @(negedge clk);
        #1;
      end
      if (pending(window, n)) begin
        failed++;
        $display("window %0d chip %0d read before the writer reached it", window, n);
      end
      expected.push_back(readable(window, n) ? chip_of(window, n) : 64'd0);
      @(negedge clk);
      read_request = 1'b0;
    end
  endtask

  task automatic write_span(int window, int first, int last);
    for (int n = first; n <= last; n++) begin
      int target = window + (n >= 512 ? 1 : 0);
      logic [63:0] value = pattern(window + 100, n);
      write_request = 1'b1;
      write_chip = 11'(n);
      write_data = value;
      if (readable(window, n)) memory[target][n % 512] = value;
      @(negedge clk);
    end
    write_request = 1'b0;
  endtask

  task automatic process(int window);
    int missing_before;
    process_number = 8'(window);
    query_number = 8'(window);
    @(negedge clk);
    while (!query_complete && !query_skip) @(negedge clk);
    if (query_skip) begin
      $display("window %0d skipped", window);
      check($sformatf("window %0d skipped only when abandoned", window), abandoned[window]);
      return;
    end
    if (query_slot != 4'(window / 5) || query_index != 3'(window % 5)) begin
      failed++;
      $display("window %0d tag %0d/%0d", window, query_slot, query_index);
    end
    missing_before = missing_count;
    read_span(window, -3, 556, 1);
    write_span(window, 20, 538);
    read_span(window, -3, 556, 0);
    while (expected.size() != 0) @(negedge clk);
    repeat (2) @(negedge clk);
    // reads reach chip 44 of the next window
    if (window + 1 < WINDOWS && (!held(window + 1) || written[window + 1] < 45)) begin
      check($sformatf("window %0d flags its missing right span", window), missing_count > missing_before);
    end else begin
      check($sformatf("window %0d flags no missing right span", window), missing_count == missing_before);
    end
    $display("window %0d checked, %0d passed, %0d failed", window, passed, failed);
  endtask

  // Check a window begun after an abandoned window that followed an empty abandon
  // It must take the abandoned window's buffer again, so the complete window two numbers
  // before it keeps its chips and the complete window just before the empty one keeps its left
  // span when the new window reaches chip 509.
  task automatic check_reuse(int window, int complete_window);
    int preceding;
    int failed_before;
    preceding = complete_window - 1;
    while (!(numbered >= window && written[window] >= 20)) @(negedge clk);
    check($sformatf("window %0d begins in the buffer of window %0d and takes no complete window's (loss %0d)",
                    window, window - 1, lose_at_begin[window]), lose_at_begin[window] == -1);

    // read the end of the window before the complete one
    process_number = 8'(preceding);
    repeat (2) @(negedge clk);
    failed_before = failed;
    read_span(preceding, 500, 511, 0);
    while (expected.size() != 0) @(negedge clk);
    check($sformatf("window %0d keeps its chips after window %0d begins", preceding, window),
          held(preceding) && failed == failed_before);

    // read the left span once the new window has passed chip 509
    while (written[window] < 511) @(negedge clk);
    check($sformatf("window %0d keeps its left span when window %0d reaches chip 509 (loss %0d)",
                    complete_window, window, lose_at_509[window]),
          lose_at_509[window] != -2 && lose_at_509[window] != complete_window);
    process_number = 8'(complete_window);
    repeat (2) @(negedge clk);
    failed_before = failed;
    read_span(complete_window, -3, -1, 0);
    while (expected.size() != 0) @(negedge clk);
    check($sformatf("window %0d reads chips 509 to 511 of window %0d as its left span", complete_window, preceding),
          follows[complete_window] && !left_lost[complete_window] && failed == failed_before);
    $display("window %0d after window %0d checked, %0d passed, %0d failed", window, window - 1,
             passed, failed);
  endtask

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      written[w] = 0;
      buffer_of[w] = -1;
      complete[w] = 1'b0;
      abandoned[w] = 1'b0;
      follows[w] = 1'b0;
      orphan[w] = 1'b0;
      left_lost[w] = 1'b0;
    end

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
    check("no window begun in reset", !begin_request && !query_complete && !lose_request);
    @(negedge clk);
    check_reset_buffers("after three edges in reset", 0);
    rst_n = 1'b1;

    // Check the first window begun after the release
    // The first chip enters the skid register at the first edge and begins window 0 in buffer 0
    // at the second, while the gates of the other buffers stay closed. Window 0 follows no
    // complete window, so it reads its left span as zero.
    @(negedge clk);
    check("first chip taken in the first cycle after reset", dut.skid_valid && begin_request && !lose_request);
    check_reset_buffers("in the first cycle after reset", 0);
    @(negedge clk);
    check("buffer 0 begun for window 0", dut.buffer_tag[0] == 8'd0 && !dut.buffer_follows[0]
          && dut.buffer_slot[0] == 4'd0 && dut.buffer_index[0] == 3'd0);
    check_reset_buffers("after window 0 begins", 1);
    $display("reset values done, %0d passed, %0d failed", passed, failed);

    for (int w = 0; w < 3; w++) process(w);

    // Window 3 starts after window 5 has taken the buffer of window 2, which still holds its
    // left span, while window 4 holds the start of its right span.
    while (!(numbered >= 5 && written[5] > 20)) @(negedge clk);
    process(3);

    // Read that left span again in every cycle while the writer fills the same buffer, and once
    // more just before the writer reaches chip 509 there
    process_number = 8'd3;
    for (int i = 0; i < 50; i++) read_span(3, -3, -1, 0);
    while (written[5] < 500) @(negedge clk);
    read_span(3, -3, -1, 0);
    while (expected.size() != 0) @(negedge clk);
    check("window 3 read its left span before the writer reached chip 509", !left_lost[3]);
    process(4);
    process(5);

    // Window 6 waits for its right span until window 7 is abandoned before its first chip
    process(6);
    check("window 6 waited for the abandon of window 7", abandoned[7]);
    process(7);
    process(8);
    process(9);
    process(10);
    process(11);

    // Window 16 after window 14, abandoned before its first chip, and window 15, abandoned with
    // chips
    process(12);
    process(13);
    check_reuse(16, 13);
    for (int w = 14; w < 18; w++) process(w);

    // Window 21 after window 19, abandoned with the last chip of window 18, and window 20
    check_reuse(21, 18);
    for (int w = 18; w < 22; w++) process(w);

    // Window 24 after window 23, abandoned with chips after a complete window
    // Window 22 reads the chips of window 23 as its right span, so window 24 takes the next
    // buffer in turn, that of window 21, and window 22 loses its left span at chip 509.
    process(22);
    process(23);
    while (!(numbered >= 24 && written[24] >= 511)) @(negedge clk);
    check($sformatf("window 24 takes the buffer of window 21 (loss %0d)", lose_at_begin[24]),
          lose_at_begin[24] == 21);
    check($sformatf("window 22 loses its left span when window 24 reaches chip 509 (loss %0d)", lose_at_509[24]),
          lose_at_509[24] == 22);
    process(24);
    process(25);

    while (!writer_done) @(negedge clk);
    repeat (10) @(negedge clk);
    check($sformatf("buffer losses seen (%0d)", lose_events), lose_events == 22);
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
