// Sample input unit test

`timescale 1ns / 1ps

module ncic_sample_in_tb;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n_raw = 1'b0;
  logic fe_rst_n = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4.1665 clk = ~clk;
  always #16.276 fe_clk = ~fe_clk;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        chip_valid;
  logic        chip_ready = 1'b1;
  logic [63:0] chip_data;
  logic [8:0]  chip_index;
  logic [3:0]  chip_slot;
  logic [2:0]  chip_window;
  logic        window_abandon;
  logic        marker_missing;
  logic        marker_misplaced;
  logic        sample_overflow;
  logic        stream_reset;

  ncic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  ncic_sample_in dut (
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n_raw   (core_rst_n_raw),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .chip_valid       (chip_valid),
    .chip_ready       (chip_ready),
    .chip_data        (chip_data),
    .chip_index       (chip_index),
    .chip_slot        (chip_slot),
    .chip_window      (chip_window),
    .window_abandon   (window_abandon),
    .marker_missing   (marker_missing),
    .marker_misplaced (marker_misplaced),
    .sample_overflow  (sample_overflow),
    .stream_reset     (stream_reset)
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

  // Reference model of the alignment

  typedef struct packed {
    logic [63:0] data;
    logic [8:0]  index;
    logic [3:0]  slot;
    logic [2:0]  window;
  } chip_t;

  logic [24:0] epoch_samples [$];
  chip_t       observed_chips [$];
  int          observed_abandon = 0;
  int          observed_missing = 0;
  int          observed_misplaced = 0;
  int          observed_overflow = 0;
  int          observed_front_end_resets = 0;
  bit          overflow_allowed = 1'b0;

  function automatic logic [15:0] scale(input logic [11:0] value);
    return {value[11], value, 3'b000};
  endfunction

  // Check one epoch of samples against what the block sent. A truncated epoch
  // ends in a reset, so only a prefix of its chips is expected. A window is open
  // from its first sample until its last chip, and a misplaced marker abandons
  // an open window. A front-end reset abandons one window whenever the stream
  // is aligned, the empty window after a complete one included.
  task automatic check_epoch(input string name, input bit truncated, input bit front_end_reset);
    chip_t       expected [$];
    int          chips_before_missing [$];
    int          chips_before_misplaced [$];
    int          chips_before_abandon [$];
    bit          aligned = 1'b0;
    bit          open = 1'b0;
    int          position = 0;
    int          slot = 0;
    logic [23:0] first = '0;
    chip_t       chip;
    int          count;
    int          expected_abandon;

    foreach (epoch_samples[i]) begin
      logic        user;
      logic [23:0] value;

      user = epoch_samples[i][24];
      value = epoch_samples[i][23:0];
      if (!aligned) begin
        if (!user) begin
          continue;
        end
        aligned = 1'b1;
        slot = 0;
        position = 0;
      end else if (user && position >= 5104) begin
        // complete window 4 with zero samples
        chips_before_misplaced.push_back(expected.size());
        while (position != 5120) begin
          if (position % 2 == 0) begin
            first = '0;
          end else begin
            chip.data = {32'd0, scale(first[23:12]), scale(first[11:0])};
            chip.index = 9'((position / 2) % 512);
            chip.window = 3'(position / 1024);
            chip.slot = 4'(slot);
            expected.push_back(chip);
          end
          position++;
        end
        open = 1'b0;
        slot = (slot + 1) % 15;
        position = 0;
      end else if (user && position != 0) begin
        chips_before_misplaced.push_back(expected.size());
        if (open) begin
          chips_before_abandon.push_back(expected.size());
        end
        open = 1'b0;
        if (position >= 2560) begin
          slot = (slot + 1) % 15;
        end
        position = 0;
      end else if (position == 0) begin
        if (!user) begin
          chips_before_missing.push_back(expected.size());
        end
        slot = (slot + 1) % 15;
      end

      if (position % 2 == 0) begin
        first = value;
      end else begin
        chip.data = {scale(value[23:12]), scale(value[11:0]), scale(first[23:12]), scale(first[11:0])};
        chip.index = 9'((position / 2) % 512);
        chip.window = 3'(position / 1024);
        chip.slot = 4'(slot);
        expected.push_back(chip);
      end
      open = position % 1024 != 1023;
      position = (position + 1) % 5120;
    end

    count = observed_chips.size();
    if (truncated) begin
      check({name, ": chips within the expected"}, count <= expected.size());
    end else begin
      check({name, ": chip count"}, count == expected.size());
    end
    for (int i = 0; i < count && i < expected.size(); i++) begin
      if (observed_chips[i] != expected[i]) begin
        check($sformatf("%s: chip %0d (index %0d slot %0d window %0d data %h, expected index %0d slot %0d window %0d data %h)",
                        name, i, observed_chips[i].index, observed_chips[i].slot, observed_chips[i].window, observed_chips[i].data,
                        expected[i].index, expected[i].slot, expected[i].window, expected[i].data), 1'b0);
        break;
      end
    end
    check({name, ": chips match"}, 1'b1);

    // events the block has certainly reached, plus the reset's own abandon
    expected_abandon = 0;
    foreach (chips_before_abandon[i]) begin
      expected_abandon += int'(chips_before_abandon[i] <= count);
    end
    if (front_end_reset && aligned) begin
      expected_abandon++;
    end
    check($sformatf("%s: abandon %0d, expected %0d", name, observed_abandon, expected_abandon),
          observed_abandon == expected_abandon);
    count = 0;
    foreach (chips_before_missing[i]) begin
      count += int'(chips_before_missing[i] <= observed_chips.size());
    end
    check($sformatf("%s: marker missing %0d, expected %0d", name, observed_missing, count),
          observed_missing == count);
    count = 0;
    foreach (chips_before_misplaced[i]) begin
      count += int'(chips_before_misplaced[i] <= observed_chips.size());
    end
    check($sformatf("%s: marker misplaced %0d, expected %0d", name, observed_misplaced, count),
          observed_misplaced == count);
    $display("%s: %0d samples, %0d of %0d chips, %0d abandoned", name, epoch_samples.size(),
             observed_chips.size(), expected.size(), observed_abandon);

    epoch_samples.delete();
    observed_chips.delete();
    observed_abandon = 0;
    observed_missing = 0;
    observed_misplaced = 0;
  endtask

  // Monitor

  // Inputs change and outputs are read at the falling edge, away from the
  // rising edge where the block samples them.
  chip_t held_chip;
  bit    held = 1'b0;
  bit    stall_enable = 1'b1;

  always @(negedge clk) begin
    if (stall_enable) begin
      chip_ready = ($urandom_range(0, 9) != 0);
    end
    if (rst_n) begin
      if (held) begin
        check("chip held while not ready", chip_valid && {chip_data, chip_index, chip_slot, chip_window} == held_chip);
      end
      held = chip_valid && !chip_ready;
      held_chip = {chip_data, chip_index, chip_slot, chip_window};
      if (chip_valid && chip_ready) begin
        observed_chips.push_back({chip_data, chip_index, chip_slot, chip_window});
      end
      observed_abandon += int'(window_abandon);
      observed_missing += int'(marker_missing);
      observed_misplaced += int'(marker_misplaced);
      observed_overflow += int'(sample_overflow);
      observed_front_end_resets += int'(stream_reset);
      if (sample_overflow && !overflow_allowed) begin
        check("sample overflow only under stall", 1'b0);
      end
    end else begin
      held = 1'b0;
      check("chip valid and status pulses low in core reset",
            !(chip_valid | window_abandon | marker_missing | marker_misplaced | sample_overflow | stream_reset));
    end
  end

  // count rising clk edges that find both resets high
  int edges_released = 0;

  always @(posedge clk) begin
    edges_released = (core_rst_n_raw && fe_rst_n) ? edges_released + 1 : 0;
  end

  // Hold the core registers of the read side across a front-end reset
  // Every core register and the sample gate enable must keep their values from the fall of
  // fe_rst_n to the next clk edge. The values are taken 0.5 ns after each clk edge and compared
  // 0.3 ns after the fall, when no clk edge lies between.
  typedef struct packed {
    logic [4:0] read_pointer;
    logic [4:0] read_pointer_gray;
    logic [4:0] write_pointer_at_read;
    logic       read_running;
    logic       fifo_running;
    logic       fifo_pop;
    logic       sample_valid;
  } read_side_t;

  read_side_t read_side_taken;
  realtime    clk_edge_time = 0.0;
  realtime    read_side_time = -1.0;
  int         falls_checked = 0;

  function automatic read_side_t read_side();
    return {dut.read_pointer, dut.read_pointer_gray, dut.write_pointer_at_read, dut.read_running_q,
            dut.fifo_running, dut.fifo_pop, dut.sample_valid_q};
  endfunction

  always @(clk) begin
    clk_edge_time = $realtime;
    #0.5;
    read_side_taken = read_side();
    read_side_time = $realtime;
  end

  always @(negedge fe_rst_n) begin
    realtime fall_time;
    fall_time = $realtime;
    if (core_rst_n_raw && read_side_time > clk_edge_time) begin
      #0.3;
      if (clk_edge_time < fall_time) begin
        falls_checked++;
        check($sformatf("read side unchanged between clk edges at a front-end reset (%h, then %h)",
                        read_side_taken, read_side()), read_side() == read_side_taken);
      end
    end
  end

  // no transfer while either side is in reset
  always @(negedge fe_clk) begin
    if (!fe_rst_n || !core_rst_n_raw) begin
      check("ready low in reset", !s_axis_tready);
    end
  end

  // Stimulus

  bit abort_send = 1'b0;

  task automatic fe_step();
    @(posedge fe_clk);
    #1;
  endtask

  task automatic send(input int count, input bit marker);
    bit accepted;

    for (int i = 0; i < count; i++) begin
      s_axis_tvalid = 1'b0;
      repeat ($urandom_range(0, 6)) fe_step();
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 24'($urandom);
      s_axis_tuser = marker && i == 0;
      do begin
        accepted = s_axis_tready;
        fe_step();
      end while (!accepted && !abort_send);
      if (abort_send) begin
        break;
      end
      epoch_samples.push_back({s_axis_tuser, s_axis_tdata});
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic release_check(input string name);
    int cycles = 0;
    while (!s_axis_tready && cycles < 10) begin
      fe_step();
      cycles++;
    end
    check($sformatf("%s: ready %0d cycles after release", name, cycles), cycles <= 4);
  endtask

  task automatic drain();
    repeat (400) @(posedge clk);
  endtask

  // Assert a first reset, release the FIFO for the given number of rising
  // clk edges, then assert fe_rst_n. Each reset lasts 13 edges, just over the
  // 100 ns minimum. The late release gives the shortest gap for the count and
  // the early one the longest, and every change stays clear of the edges.
  task automatic reset_pair(input string name, input bit core_first, input int edges, input bit late_release);
    real release_delay;
    real assert_delay;

    release_delay = late_release ? 7.3 : 1.0;
    assert_delay = late_release ? 1.0 : 7.3;
    @(posedge clk);
    #(release_delay);
    if (core_first) begin
      core_rst_n_raw = 1'b0;
    end else begin
      fe_rst_n = 1'b0;
    end
    repeat (13) @(posedge clk);
    #(release_delay);
    core_rst_n_raw = 1'b1;
    fe_rst_n = 1'b1;

    repeat (edges) @(posedge clk);
    #(assert_delay);
    check($sformatf("%s: release of %0d edges, expected %0d", name, edges_released, edges), edges_released == edges);
    fe_rst_n = 1'b0;
    repeat (13) @(posedge clk);
    #(release_delay);
    fe_rst_n = 1'b1;
    release_check(name);
  endtask

  initial begin
    $display("sample input test");
    repeat (4) @(posedge fe_clk);
    core_rst_n_raw = 1'b1;
    fe_rst_n = 1'b1;
    release_check("power-up");

    // Junk, then markers at samples 2500, 3000, 5119, 5110, a missing one
    // answered at sample 1, markers at 5104 and 5103 of their slots, one
    // sample into window 1 and on the first sample of window 2.
    send(301, 1'b0);
    send(5120, 1'b1);
    send(2500, 1'b1);
    send(3000, 1'b1);
    send(5119, 1'b1);
    send(5110, 1'b1);
    send(5121, 1'b1);
    send(5120, 1'b1);
    send(5104, 1'b1);
    send(5103, 1'b1);
    send(1025, 1'b1);
    send(2048, 1'b1);
    send(5120, 1'b1);
    send(700, 1'b0);
    $display("alignment stream sent");

    // front-end reset inside a window
    #7.3;
    fe_rst_n = 1'b0;
    repeat (3) @(posedge fe_clk);
    #5.1;
    fe_rst_n = 1'b1;
    release_check("front-end reset");
    drain();
    check_epoch("epoch 1", 1'b1, 1'b1);
    check("front-end reset reported", observed_front_end_resets == 1);

    // realign, then a long output stall that fills the FIFO
    send(100, 1'b0);
    send(1500, 1'b1);
    fork
      begin
        overflow_allowed = 1'b1;
        stall_enable = 1'b0;
        chip_ready = 1'b0;
        repeat (3000) @(posedge clk);
        stall_enable = 1'b1;
      end
      send(300, 1'b0);
    join
    drain();
    overflow_allowed = 1'b0;
    check($sformatf("overflow reported (%0d)", observed_overflow), observed_overflow > 0);
    send(1000, 1'b0);
    $display("stall stream sent");

    // core reset mid-stream
    #3.3;
    core_rst_n_raw = 1'b0;
    #1;
    check("chip valid cleared by core reset", !chip_valid);
    check_epoch("epoch 2", 1'b1, 1'b0);
    repeat (12) @(posedge clk);
    #2.2;
    core_rst_n_raw = 1'b1;
    release_check("core reset");

    // realign, then a front-end reset with the FIFO full
    send(40, 1'b0);
    send(2100, 1'b1);
    stall_enable = 1'b0;
    chip_ready = 1'b0;
    overflow_allowed = 1'b1;
    fork
      send(40, 1'b0);
    join_none
    repeat (300) @(posedge fe_clk);
    check("FIFO full under stall", !s_axis_tready);
    #11.9;
    fe_rst_n = 1'b0;
    abort_send = 1'b1;
    wait fork;
    abort_send = 1'b0;
    repeat (4) @(posedge fe_clk);
    fe_rst_n = 1'b1;
    repeat (5) @(posedge fe_clk);
    stall_enable = 1'b1;
    drain();
    overflow_allowed = 1'b0;
    check_epoch("epoch 3", 1'b1, 1'b1);

    // Front-end resets after a complete window, with no sample and with one
    // sample of the next window. Each abandons that window.
    for (int extra = 0; extra <= 1; extra++) begin
      string name;

      name = $sformatf("front-end reset %0d samples after a complete window", extra);
      send(10, 1'b0);
      send(1024 + extra, 1'b1);
      drain();
      fe_rst_n = 1'b0;
      repeat (3) @(posedge fe_clk);
      #5.1;
      fe_rst_n = 1'b1;
      release_check(name);
      drain();
      check_epoch(name, 1'b0, 1'b1);
    end

    // front-end reset while unaligned, then a clean end
    send(20, 1'b0);
    fe_rst_n = 1'b0;
    repeat (3) @(posedge fe_clk);
    fe_rst_n = 1'b1;
    drain();
    check_epoch("epoch 4", 1'b1, 1'b1);
    send(10, 1'b0);
    send(5120 + 1030, 1'b1);
    drain();
    check_epoch("epoch 5", 1'b0, 1'b0);
    check($sformatf("front-end resets reported (%0d)", observed_front_end_resets), observed_front_end_resets == 5);

    // Core reset, then a front-end reset. A merged one reports nothing,
    // because the core reset reports none. Both leave the stream unaligned.
    for (int edges = 3; edges <= 4; edges++) begin
      for (int late = 0; late <= 1; late++) begin
        string name;
        int    resets_before;
        int    reported;
        int    expected;

        name = $sformatf("core then front-end, %0d edges", edges);
        if (late != 0) begin
          name = {name, ", late release"};
        end
        resets_before = observed_front_end_resets;
        reset_pair(name, 1'b1, edges, 1'(late));
        drain();
        check_epoch(name, 1'b1, 1'b0);
        reported = observed_front_end_resets - resets_before;
        expected = (edges <= 3) ? 0 : 1;
        check($sformatf("%s: %0d front-end resets reported, expected %0d", name, reported, expected),
              reported == expected);
        $display("%s: %0d front-end resets reported", name, reported);
      end
    end

    // Front-end reset pairs inside a window. A release of three edges merges
    // the second reset into the first, a release of four leaves it separate.
    for (int edges = 3; edges <= 4; edges++) begin
      for (int late = 0; late <= 1; late++) begin
        string name;
        int    resets_before;
        int    reported;
        int    expected;

        name = $sformatf("front-end pair, %0d edges", edges);
        if (late != 0) begin
          name = {name, ", late release"};
        end
        send(10, 1'b0);
        send(1500, 1'b1);
        resets_before = observed_front_end_resets;
        reset_pair(name, 1'b0, edges, 1'(late));
        drain();
        check_epoch(name, 1'b1, 1'b1);
        reported = observed_front_end_resets - resets_before;
        expected = (edges <= 3) ? 1 : 2;
        check($sformatf("%s: %0d front-end resets reported, expected %0d", name, reported, expected),
              reported == expected);
        $display("%s: %0d front-end resets reported", name, reported);
      end
    end

    // Core resets 1 ns into an abandon pulse, from a misplaced marker and from a front-end
    // reset. The asserted reset must clear the pulse before the next clk edge, and no abandon
    // may follow the release.
    for (int source = 0; source <= 1; source++) begin
      string name;
      int    cycles;

      name = (source == 0) ? "core reset in the abandon of a marker" : "core reset in the abandon of a front-end reset";
      $display("%s", name);
      send(10, 1'b0);
      send(1324, 1'b1);
      drain();
      check_epoch({name, ", before"}, 1'b0, 1'b0);
      if (source == 0) begin
        send(1, 1'b1);
      end else begin
        #3.3;
        fe_rst_n = 1'b0;
      end

      // find the pulse 1 ns after the edge that raises it
      cycles = 0;
      while (!window_abandon && cycles < 200) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      check($sformatf("%s: abandon pulse after %0d cycles", name, cycles), window_abandon);
      $display("%s: abandon pulse after %0d clk cycles", name, cycles);
      core_rst_n_raw = 1'b0;
      #1;
      check($sformatf("%s: abandon %0b 1 ns after the assertion", name, window_abandon), !window_abandon);
      check($sformatf("%s: status pulses cleared", name),
            !(marker_misplaced | stream_reset | marker_missing | sample_overflow));

      repeat (13) @(posedge clk);
      #2.2;
      core_rst_n_raw = 1'b1;
      fe_rst_n = 1'b1;
      release_check(name);
      drain();
      check_epoch(name, 1'b1, 1'(source));
    end

    check($sformatf("read side held at %0d front-end resets", falls_checked), falls_checked >= 8);
    $display("read side held at %0d front-end resets between clk edges", falls_checked);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
