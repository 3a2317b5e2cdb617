// Pass sequencer unit test

module ncic_pass_sequencer_tb;
  import ncic_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        begin_request = 1'b0;
  logic        begin_accept;
  logic        lose_request = 1'b0;
  logic [7:0]  lose_number = '0;
  logic [7:0]  query_number;
  logic        query_complete = 1'b0;
  logic [3:0]  query_slot = '0;
  logic [2:0]  query_index = '0;
  logic [7:0]  process_number;
  logic        serving_read_request;
  logic [10:0] serving_read_chip;
  logic        flush;

  logic        slot_start;
  logic [3:0]  processing_slot;
  logic [2:0]  processing_window;
  logic [1:0]  active_neighbors = '0;
  logic [12:0] active_code [2] = '{13'd0, 13'd0};
  logic [15:0] active_position [2] = '{16'd0, 16'd0};
  logic [15:0] active_mask [2] = '{16'hFFFF, 16'hFFFF};
  logic [7:0]  active_scale [2] = '{8'd0, 8'd0};
  logic        no_taps;
  logic        window_dropped;
  logic        window_aborted;

  logic        tap_load_start;
  logic [2:0]  tap_load_set;
  logic        tap_load_valid = 1'b0;
  logic        tap_reconvolution;

  logic [1:0]  seek_start;
  logic [12:0] seek_code [2];
  logic [15:0] seek_target [2];
  logic [1:0]  seek_busy = '0;
  logic        replay_load;
  logic        replay_cell;
  logic        replay_step;

  logic        cpich_clear;
  logic [7:0]  range_start_position;
  logic        eq_valid;
  logic [8:0]  eq_offset;
  logic        cpich_done = 1'b0;
  logic        e_valid;
  logic [31:0] e_data;
  logic        symbol_ready = 1'b0;
  logic        r_valid = 1'b0;
  logic        r_ready;

  logic        regenerator_start;
  logic [15:0] regenerator_mask;
  logic [7:0]  regenerator_scale;
  logic        equalized_enable;
  logic        equalized_write;
  logic [8:0]  equalized_address;
  logic [31:0] equalized_write_data;
  logic        regenerated_enable;
  logic        regenerated_write;
  logic [8:0]  regenerated_address;
  logic [31:0] regenerated_write_data;

  logic        mac_pass_start;
  logic        mac_reconvolution;
  logic [9:0]  mac_units;
  logic        mac_word_valid;
  logic [63:0] mac_word_data;
  logic        mac_word_taken = 1'b0;
  logic        unit_allow;
  logic        issue_done = 1'b0;
  logic        result_valid = 1'b0;

  logic        subtract_start;
  logic [10:0] subtract_first_chip;
  logic        subtract_word_valid;
  logic [63:0] subtract_word_data;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_first_of_slot;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic [1:0] seek_seen = '0;

  ncic_pass_sequencer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .begin_request(begin_request),
    .begin_accept(begin_accept),
    .lose_request(lose_request),
    .lose_number(lose_number),
    .query_number(query_number),
    .query_complete(query_complete),
    .query_skip(1'b0),
    .query_slot(query_slot),
    .query_index(query_index),
    .process_number(process_number),
    .serving_read_request(serving_read_request),
    .serving_read_chip(serving_read_chip),
    .serving_read_grant(1'b0),
    .serving_read_valid(1'b0),
    .serving_read_data(64'd0),
    .flush(flush),
    .slot_start(slot_start),
    .processing_slot(processing_slot),
    .processing_window(processing_window),
    .active_neighbors(active_neighbors),
    .active_code(active_code),
    .active_position(active_position),
    .active_mask(active_mask),
    .active_scale(active_scale),
    .stream_reset(1'b0),
    .commit_activated(1'b0),
    .no_taps(no_taps),
    .window_dropped(window_dropped),
    .window_aborted(window_aborted),
    .taps_active_valid(1'b1),
    .tap_load_start(tap_load_start),
    .tap_load_set(tap_load_set),
    .tap_load_valid(tap_load_valid),
    .tap_reconvolution(tap_reconvolution),
    .seek_start(seek_start),
    .seek_code(seek_code),
    .seek_target(seek_target),
    .seek_busy(seek_busy),
    .replay_load(replay_load),
    .replay_cell(replay_cell),
    .replay_step(replay_step),
    .cpich_clear(cpich_clear),
    .range_start_position(range_start_position),
    .cpich_done(cpich_done),
    .eq_valid(eq_valid),
    .eq_offset(eq_offset),
    .e_valid(e_valid),
    .e_data(e_data),
    .symbol_ready(symbol_ready),
    .regenerator_start(regenerator_start),
    .regenerator_mask(regenerator_mask),
    .regenerator_scale(regenerator_scale),
    .r_valid(r_valid),
    .r_address(9'd0),
    .r_data(32'd0),
    .r_ready(r_ready),
    .equalized_enable(equalized_enable),
    .equalized_write(equalized_write),
    .equalized_address(equalized_address),
    .equalized_write_data(equalized_write_data),
    .equalized_read_data(32'd0),
    .regenerated_enable(regenerated_enable),
    .regenerated_write(regenerated_write),
    .regenerated_address(regenerated_address),
    .regenerated_write_data(regenerated_write_data),
    .regenerated_read_data(32'd0),
    .mac_pass_start(mac_pass_start),
    .mac_reconvolution(mac_reconvolution),
    .mac_units(mac_units),
    .mac_word_valid(mac_word_valid),
    .mac_word_data(mac_word_data),
    .mac_word_taken(mac_word_taken),
    .unit_allow(unit_allow),
    .unit_start(1'b0),
    .issue_done(issue_done),
    .result_valid(result_valid),
    .result_saturated(32'd0),
    .subtract_start(subtract_start),
    .subtract_first_chip(subtract_first_chip),
    .subtract_word_valid(subtract_word_valid),
    .subtract_word_data(subtract_word_data),
    .subtract_word_taken(1'b0),
    .subtract_write(1'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_first_of_slot(out_first_of_slot),
    .free_entries(5'd16)
  );

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Collect the seek starts of a window
  always @(posedge clk) begin
    seek_seen <= seek_seen | seek_start;
  end

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Leads and targets as the specification gives them
  function automatic int expected_lead(int neighbor, int position);
    if (neighbor == 0) return 23 + ((-position - 23) % 16 + 16) % 16;
    return 4 + ((-position - 4) % 16 + 16) % 16;
  endfunction

  function automatic int expected_target(int neighbor, int position, int slot, int window);
    return (position + 2560 * slot + 512 * window + expected_lead(neighbor, position)) % FRAME_CHIPS;
  endfunction

  // Check the registers behind the gates that open in reset
  task automatic check_reset_values(input string when);
    check($sformatf("leads %s", when), dut.lead[0] == '0 && dut.lead[1] == '0);
    check($sformatf("target sums %s", when), dut.target_sum[0] == '0 && dut.target_sum[1] == '0);
    check($sformatf("targets %s", when),
          seek_target[0] == '0 && seek_target[1] == '0 && range_start_position == '0);
    check($sformatf("pass settings %s", when),
          !mac_reconvolution && mac_units == '0 && subtract_first_chip == '0 && !replay_cell);
  endtask

  task automatic check_idle(input string when);
    check($sformatf("idle outputs %s", when),
          !slot_start && seek_start == '0 && !tap_load_start && !mac_pass_start && !subtract_start
          && !regenerator_start && !cpich_clear && !replay_load && !serving_read_request
          && !out_valid && !flush && !no_taps && !window_dropped && !window_aborted);
  endtask

  // Release the reset with a window ready and follow it to its first pass
  // The window is offered in the first cycle after the release. Each window ends with a core
  // reset in the middle of its first pass, which must clear the gated registers at once.
  task automatic run_window(input int neighbors, input int position0, input int position1,
                            input int slot, input int window);
    int lead [2];
    int target [2];
    int pass_cell;
    bit eq0;

    for (int c = 0; c < 2; c++) begin
      int position = (c == 0) ? position0 : position1;
      lead[c] = expected_lead(c, position);
      target[c] = expected_target(c, position, slot, window);
      active_position[c] = 16'(position);
      active_code[c] = 13'($urandom);
    end
    active_neighbors = 2'(neighbors);
    eq0 = neighbors == 0;
    pass_cell = 0;

    // Offer the window in the first cycle after the release
    query_complete = 1'b1;
    query_slot = 4'(slot);
    query_index = 3'(window);
    rst_n = 1'b1;
    @(negedge clk);
    query_complete = 1'b0;
    check("window taken in the first cycle after reset", slot_start == (window == 0)
          && processing_slot == 4'(slot) && processing_window == 3'(window));
    check_reset_values("in the first cycle after reset");
    seek_seen = '0;

    // Check leads and targets when the first tap load starts
    for (int waited = 0; !tap_load_start && waited < 100; waited++) @(negedge clk);
    check("tap load started", tap_load_start);
    check("tap set of the first pass", tap_load_set == (eq0 ? 3'd0 : 3'd1) && !tap_reconvolution);
    check("leads", dut.lead[0] == 6'(lead[0]) && dut.lead[1] == 6'(lead[1]));
    check("targets", seek_target[0] == 16'(target[0]) && seek_target[1] == 16'(target[1])
          && target[0] % 16 == 0 && target[1] % 16 == 0);
    check("range start", range_start_position == 8'(target[pass_cell]));
    check("seek codes", seek_code[0] == active_code[0] && seek_code[1] == active_code[1]);
    check("seek starts", seek_seen == (neighbors == 0 ? 2'b00 : (neighbors == 1 ? 2'b01 : 2'b11)));
    $display("window %0d of slot %0d, %0d neighbors: leads %0d %0d, targets %0d %0d",
             window, slot, neighbors, dut.lead[0], dut.lead[1], seek_target[0], seek_target[1]);

    // Load the taps, holding the code generator busy beyond them
    seek_busy = eq0 ? 2'b00 : 2'b01;
    @(negedge clk);
    tap_load_valid = 1'b1;
    repeat (8) @(negedge clk);
    tap_load_valid = 1'b0;
    if (!eq0) begin
      repeat (4) @(negedge clk);
      check("no pass while the code generator is busy", !mac_pass_start && mac_units == '0);
      seek_busy = 2'b00;
    end

    // Check the pass settings at the pass start
    for (int waited = 0; !mac_pass_start && waited < 100; waited++) @(negedge clk);
    check("pass started", mac_pass_start);
    check("pass settings", !mac_reconvolution && mac_units == 10'd512
          && subtract_first_chip == 11'(lead[pass_cell]) && replay_cell == 1'(pass_cell));
    check("pass start pulses", !subtract_start && !regenerator_start && cpich_clear == !eq0
          && replay_load == !eq0);

    // Reset the core in the middle of the pass
    repeat (5) @(negedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check_reset_values("at once when rst_n falls");
    check_idle("at once when rst_n falls");
    repeat (3) @(negedge clk);
    check_reset_values("after three edges in reset");
  endtask

  // Take the words that the sequencer sends to the MAC array, one a cycle once queued
  int words_held = 0;
  int words_sent = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      words_held = 0;
      mac_word_taken = 1'b0;
    end else begin
      mac_word_taken = words_held > 0;
      words_held = words_held + int'(mac_word_valid) - int'(mac_word_taken);
      words_sent += int'(mac_word_valid);
    end
  end

  // Load the eight tap pairs of the next pass
  task automatic load_taps(input string pass);
    for (int waited = 0; !tap_load_start && waited < 100; waited++) @(negedge clk);
    check($sformatf("tap load of %s started", pass), tap_load_start);
    @(negedge clk);
    tap_load_valid = 1'b1;
    repeat (8) @(negedge clk);
    tap_load_valid = 1'b0;
  endtask

  // Offer one cycle of a begun window and a lost one, and check the flush in that cycle
  task automatic offer_loss(input bit begun, input bit lost, input int number, input bit flushed, input string what);
    begin_request = begun;
    lose_request = lost;
    lose_number = 8'(number);
    #1;
    check($sformatf("%s: flush %0b", what, flush), flush == flushed);
    @(negedge clk);
    begin_request = 1'b0;
    lose_request = 1'b0;
  endtask

  // Drop and abort only the window named by a lost buffer
  // A window is started in its first pass. A begun window alone, as when the writer begins
  // the window two after it, and a loss of other windows leave it running; a loss of its own
  // number aborts it into 512 zero chips, and a second loss, as when the writer takes its left
  // span and then its own buffer, aborts nothing more. A complete window that loses its buffer before it
  // starts is dropped, also in the cycle in which it would start, and a dropped window 0 still
  // makes a processing slot start.
  task automatic run_losses();
    int chips;
    int zeros;
    int lasts;

    active_neighbors = 2'd0;
    query_complete = 1'b1;
    query_slot = 4'd5;
    query_index = 3'd4;
    rst_n = 1'b1;
    @(negedge clk);
    query_complete = 1'b0;
    check("window 0 started", dut.busy && process_number == 8'd0 && query_number == 8'd1);
    for (int waited = 0; !tap_load_start && waited < 100; waited++) @(negedge clk);
    @(negedge clk);
    tap_load_valid = 1'b1;
    repeat (8) @(negedge clk);
    tap_load_valid = 1'b0;
    for (int waited = 0; !mac_pass_start && waited < 100; waited++) @(negedge clk);
    check("EQ(0) started", mac_pass_start);
    repeat (3) @(negedge clk);

    offer_loss(1'b1, 1'b0, 0, 1'b0, "window 2 begun while window 0 runs");
    check("no abort for a begun window", !window_aborted && !window_dropped && dut.state == dut.RUN);
    offer_loss(1'b0, 1'b1, 7, 1'b0, "loss of window 7");
    offer_loss(1'b0, 1'b1, 1, 1'b0, "loss of window 1 before it is complete");
    check("no abort or drop for other windows", !window_aborted && !window_dropped && dut.state == dut.RUN
          && query_number == 8'd1);

    // abort the running window
    chips = 0;
    zeros = 0;
    lasts = 0;
    fork
      begin
        offer_loss(1'b1, 1'b1, 0, 1'b1, "loss of window 0 while it runs");
        check("window 0 aborted", window_aborted && !window_dropped);
        repeat (5) @(negedge clk);
        offer_loss(1'b1, 1'b1, 0, 1'b0, "second loss of window 0 while it sends zeros");
        check("window 0 aborted once", !window_aborted && dut.state == dut.ZERO);
      end
      begin
        for (int cycle_count = 0; cycle_count < 600; cycle_count++) begin
          @(posedge clk);
          if (out_valid) begin
            chips++;
            zeros += int'(out_data == 32'd0);
            lasts += int'(out_last && chips == 512);
          end
        end
      end
      begin
        // drop window 1, a window 0, while window 0 sends its zeros
        repeat (20) @(negedge clk);
        query_complete = 1'b1;
        query_slot = 4'd6;
        query_index = 3'd0;
        offer_loss(1'b0, 1'b1, 1, 1'b0, "loss of window 1 while window 0 sends zeros");
        check("window 1 dropped with a slot start", window_dropped && slot_start && processing_slot == 4'd6
              && processing_window == 3'd0 && query_number == 8'd2 && process_number == 8'd0);
        query_complete = 1'b0;
      end
    join
    check($sformatf("window 0 sent as %0d chips, %0d zeros, %0d last", chips, zeros, lasts),
          chips == 512 && zeros == 512 && lasts == 1);
    check("idle after the aborted window", dut.state == dut.IDLE && !dut.busy);

    // a loss in the cycle in which window 2 would start drops it instead
    query_complete = 1'b1;
    query_slot = 4'd6;
    query_index = 3'd1;
    offer_loss(1'b0, 1'b1, 2, 1'b0, "loss of window 2 as it would start");
    query_complete = 1'b0;
    check("window 2 dropped, not started", window_dropped && !slot_start && !dut.busy && query_number == 8'd3);
    repeat (2) @(negedge clk);
    check("window 2 never started", !dut.busy && dut.state == dut.IDLE);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Abort a window in its reconvolution pass
  // The writer begins window j + 2 while window j is in RC(1) with R reads and E chips in
  // flight. Nothing of the pass may leave the sequencer after the abort cycle, and the rest of
  // the window goes out as zeros. Returns whether an R read issued two cycles before the abort
  // was still in flight.
  task automatic run_abort(input int delay, output bit read_in_flight);
    logic [2:0] grants;
    int stray_words;
    int stray_chips;
    int zeros;
    int lasts;
    bit nonzero;

    active_neighbors = 2'd1;
    active_position[0] = 16'($urandom % FRAME_CHIPS);
    active_code[0] = 13'($urandom);
    query_complete = 1'b1;
    query_slot = 4'd5;
    query_index = 3'd1;
    rst_n = 1'b1;
    @(negedge clk);
    query_complete = 1'b0;

    // Run EQ(1) to its last result, loading the taps of RC(1) once its MACs are issued
    load_taps("EQ(1)");
    for (int waited = 0; !mac_pass_start && waited < 100; waited++) @(negedge clk);
    check("EQ(1) started", mac_pass_start && !mac_reconvolution);
    fork
      begin
        result_valid = 1'b1;
        repeat (512) @(negedge clk);
        result_valid = 1'b0;
      end
      begin
        repeat (480) @(negedge clk);
        issue_done = 1'b1;
        load_taps("RC(1)");
      end
    join
    cpich_done = 1'b1;

    // Start RC(1) with regenerated chips ready and the despreader free
    for (int waited = 0; !mac_pass_start && waited < 100; waited++) @(negedge clk);
    issue_done = 1'b0;
    check("RC(1) started", mac_pass_start && mac_reconvolution && mac_units == 10'd519);
    r_valid = 1'b1;
    symbol_ready = 1'b1;
    words_sent = 0;
    grants = '0;
    repeat (delay) begin
      @(negedge clk);
      grants = {grants[1:0], dut.feed_regenerated_grant};
    end
    check("R words sent before the abort", words_sent > 0);

    // Lose the window's buffer in this cycle
    lose_request = 1'b1;
    lose_number = process_number;
    #1;
    check("abort raised", flush);
    read_in_flight = grants[2];
    @(negedge clk);
    lose_request = 1'b0;
    check("abort reported", window_aborted);

    // Follow the rest of the window
    stray_words = 0;
    stray_chips = 0;
    zeros = 0;
    lasts = 0;
    nonzero = 1'b0;
    for (int waited = 0; zeros < 512 && waited < 1000; waited++) begin
      stray_words += int'(mac_word_valid);
      stray_chips += int'(e_valid);
      if (out_valid) begin
        zeros++;
        nonzero |= out_data != '0;
        lasts += int'(out_last);
        if (out_last) begin
          check("last flag on chip 511", zeros == 512);
        end
      end
      @(negedge clk);
    end
    check($sformatf("abort at cycle %0d of RC(1): %0d words after the abort", delay, stray_words),
          stray_words == 0);
    check($sformatf("abort at cycle %0d of RC(1): %0d E chips after the abort", delay, stray_chips),
          stray_chips == 0);
    check("aborted window sent as 512 zeros", zeros == 512 && !nonzero && lasts == 1);
    repeat (10) @(negedge clk);
    check("no word once the window is sent", !mac_word_valid && !e_valid && !serving_read_request);
    $display("abort at cycle %0d of RC(1): read in flight %0d, %0d words and %0d E chips after it",
             delay, read_in_flight, stray_words, stray_chips);

    r_valid = 1'b0;
    symbol_ready = 1'b0;
    cpich_done = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int reads_in_flight;
    bit read_in_flight;

    $display("pass sequencer test");

    // Start the gated registers away from their reset values
    // The simulator starts every register at zero, which is their reset value, and rst_n is
    // low from time 0 without an edge, so only the gates' reset term can clock the values in.
    dut.lead[0] = 6'd37;
    dut.lead[1][4:0] = 5'd19;
    dut.target_sum[0] = 17'd70000;
    dut.target_sum[1] = 17'd1234;
    dut.target[0] = 16'd38384;
    dut.target[1] = 16'd4096;
    dut.mac_reconvolution = 1'b1;
    dut.mac_units[9] = 1'b1;
    dut.mac_units[2:0] = 3'd7;
    dut.subtract_first_chip[5:0] = 6'd38;
    dut.replay_cell = 1'b1;

    // Check the reset values after two and three edges in reset
    repeat (2) @(negedge clk);
    check_reset_values("after two edges in reset");
    check_idle("after two edges in reset");
    @(negedge clk);
    check_reset_values("after three edges in reset");
    check_idle("after three edges in reset");
    $display("reset values done, %0d passed, %0d failed", passed, failed);

    // Run windows with the extreme and random positions
    run_window(2, 0, 0, 0, 0);
    run_window(2, 38399, 38399, 14, 4);
    run_window(1, 12345, 777, 7, 2);
    run_window(0, 100, 200, 3, 0);
    for (int i = 0; i < 8; i++) begin
      run_window(i % 3, int'($urandom % FRAME_CHIPS), int'($urandom % FRAME_CHIPS),
                 int'($urandom % 15), int'($urandom % 5));
    end

    // Drop and abort the windows named by lost buffers
    run_losses();
    $display("losses done, %0d passed, %0d failed", passed, failed);

    // Abort windows in RC(1) over a span of cycles
    reads_in_flight = 0;
    for (int delay = 20; delay < 28; delay++) begin
      run_abort(delay, read_in_flight);
      reads_in_flight += int'(read_in_flight);
    end
    check($sformatf("an R read in flight across %0d of 8 aborts", reads_in_flight), reads_in_flight > 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
