// Tap store unit test

module ncic_tap_store_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        taps_valid = 1'b0;
  logic        taps_ready;
  logic [31:0] taps_data = '0;
  logic        taps_last = 1'b0;
  logic        slot_start = 1'b0;
  logic        active_valid;
  logic        load_start = 1'b0;
  logic [2:0]  load_set = '0;
  logic        load_valid;
  logic [2:0]  load_index;
  logic [63:0] load_data;
  logic        tap_set_error;
  logic        stale_taps;

  int passed = 0;
  int failed = 0;
  int errors_seen = 0;
  int stale_seen = 0;

  logic [31:0] active_set [80];
  logic [31:0] sent_set [80];

  ncic_tap_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .taps_valid(taps_valid),
    .taps_ready(taps_ready),
    .taps_data(taps_data),
    .taps_last(taps_last),
    .slot_start(slot_start),
    .active_valid(active_valid),
    .load_start(load_start),
    .load_set(load_set),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .tap_set_error(tap_set_error),
    .stale_taps(stale_taps)
  );

  always #4 clk = ~clk;

  always @(posedge clk) begin
    if (tap_set_error) errors_seen++;
    if (stale_taps) stale_seen++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("failed: %s", what);
    end
  endtask

  // Send words first..last of a set with random gaps; last flag on word 79 unless told otherwise
  task automatic send(input int first, input int last, input int last_flag_at, input int tag);
    for (int i = first; i <= last; i++) begin
      repeat ($urandom % 3) @(negedge clk);
      taps_valid = 1'b1;
      taps_data = {8'(tag), 8'(i), 16'($urandom)};
      taps_last = i == last_flag_at;
      sent_set[i] = taps_data;
      while (!taps_ready) @(negedge clk);
      @(negedge clk);
      taps_valid = 1'b0;
      taps_last = 1'b0;
    end
  endtask

  task automatic pulse_slot_start();
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_loads();
    for (int set = 0; set < 5; set++) begin
      int received = 0;
      load_start = 1'b1;
      load_set = 3'(set);
      @(negedge clk);
      load_start = 1'b0;
      repeat (16) begin
        if (load_valid) begin
          check(load_index == 3'(received), "load order");
          check(load_data == {active_set[16 * set + 2 * received + 1], active_set[16 * set + 2 * received]},
                $sformatf("set %0d word %0d", set, received));
          received++;
        end
        @(negedge clk);
      end
      check(received == 8, "eight words per load");
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    check(!taps_ready, "ready low in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(taps_ready, "ready after reset");
    check(!active_valid, "no set after reset");

    // First set, then swap
    send(0, 79, 79, 1);
    @(negedge clk);
    check(!taps_ready, "ready low with a valid inactive bank");
    pulse_slot_start();
    check(active_valid, "first set active");
    check(taps_ready, "link reopened");
    active_set = sent_set;
    check_loads();
    $display("first set loaded, %0d passed, %0d failed", passed, failed);

    // Slot start with no new set keeps the old one
    pulse_slot_start();
    check(stale_seen == 1, "stale taps flagged");
    check_loads();

    // A set in progress goes on across a slot start
    send(0, 30, 79, 2);
    pulse_slot_start();
    check(errors_seen == 0, "no error across a slot start");
    check(stale_seen == 2, "stale taps while the set is incomplete");
    check(taps_ready, "link stays open");
    send(31, 79, 79, 2);
    pulse_slot_start();
    active_set = sent_set;
    check_loads();
    $display("set across a slot start, %0d passed, %0d failed", passed, failed);

    // Early taps_last, then a good set
    send(0, 50, 50, 4);
    repeat (2) @(negedge clk);
    check(errors_seen == 1, "early last flagged");
    send(0, 79, 79, 5);
    pulse_slot_start();
    active_set = sent_set;
    check_loads();

    // Word 79 without taps_last discards up to the next taps_last
    send(0, 79, 200, 6);
    repeat (2) @(negedge clk);
    check(errors_seen == 2, "missing last flagged");
    send(0, 9, 9, 6);
    send(0, 79, 79, 7);
    pulse_slot_start();
    active_set = sent_set;
    check_loads();
    $display("link errors recovered, %0d passed, %0d failed", passed, failed);

    // Word 79 in the same cycle as a slot start counts from the next one
    send(0, 78, 79, 8);
    taps_valid = 1'b1;
    taps_data = 32'h0800_0000;
    taps_last = 1'b1;
    slot_start = 1'b1;
    sent_set[79] = taps_data;
    @(negedge clk);
    slot_start = 1'b0;
    taps_valid = 1'b0;
    taps_last = 1'b0;
    repeat (2) @(negedge clk);
    check(stale_seen == 3, "set completed with the slot start waits");
    check_loads();
    pulse_slot_start();
    active_set = sent_set;
    check_loads();
    check(errors_seen == 2, "no further errors");

    // Reset keeps nothing
    rst_n = 1'b0;
    @(negedge clk);
    check(!taps_ready && !active_valid, "reset clears the banks");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(taps_ready, "ready after second reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
