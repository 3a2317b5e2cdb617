// NCIC neighbor hold testbench

`timescale 1ns/1ps

module ncic_hold_tb;
  import ncic_pkg::LANES;
  import ncic_pkg::SCAN_CHAINS;
  import ncic_model::*;
  import ncic_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SLOT = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_NEIGHBORS = 8'h10;
  localparam logic [7:0] REG_ACTIVE = 8'h20;
  localparam logic [7:0] NODE_ADDRESS = 8'h01;

  // STATUS bits
  localparam int ST_COMMIT_PENDING = 0;
  localparam int ST_STALE_TAPS = 2;
  localparam int ST_RIGHT_SPAN_MISSING = 8;
  localparam int ST_COMMIT_IGNORED = 9;
  localparam int STICKY_BITS = 'hFFE;
  localparam int JUDGED_BITS = 'hFFF;

  // Shortest front-end and core resets (Interface, Resets)
  localparam real RESET_NS = 100.0;

  // Idle time between a front-end reset and the next stream, in core cycles
  localparam int IDLE_CYCLES = 20000;

  // Samples of the next window written before a stream stops, enough for every right span
  localparam int TAIL_SAMPLES = 120;

  // ---------------------------------------------------------------------------
  // Clocks and ports

  real clk_period = 8.333;
  real fe_period = 32.552;
  real ring_period = 50.0;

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
  logic [31:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .m_axis_tready(1'b1),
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

  // ---------------------------------------------------------------------------
  // Reporting

  string test_name = "";
  int seed = 1;
  int errors = 0;
  ncic_reference model;
  stream_generator generator;
  tap_set taps;

  function automatic void note(string message);
    $display("[%9.1f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%9.1f us] ERROR %s", $realtime / 1000.0, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic real cycles_ns(real cycles);
    return cycles * clk_period;
  endfunction

  // Draw each clock phase from the seed
  function automatic real start_phase(int which, real period);
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return real'(mix(longint'(value) * 31 + longint'(which)) % 1000) / 1000.0 * period;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    #(start_phase(1, clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(start_phase(2, fe_period));
    forever #(fe_period / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    #(start_phase(3, ring_period));
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Sample stream

  longint stream_q = 0;
  longint stream_end = 0;
  bit markers[longint];
  bit sample_taken = 1'b0;
  event sample_event;

  always @(posedge fe_clk)
    sample_taken = s_axis_tvalid && s_axis_tready && rst_n && fe_rst_n;

  // Offer one sample every four fe_clk cycles until the stream reaches its end
  initial begin : sample_driver
    int gap;
    gap = 0;
    forever begin
      @(negedge fe_clk);
      if (s_axis_tvalid && sample_taken) begin
        model.push_sample(s_axis_tdata, s_axis_tuser);
        stream_q++;
        s_axis_tvalid = 1'b0;
        -> sample_event;
      end
      if (gap > 0)
        gap--;
      if (!s_axis_tvalid && gap == 0 && stream_q < stream_end) begin
        s_axis_tdata = generator.sample(stream_q);
        s_axis_tuser = markers.exists(stream_q);
        s_axis_tvalid = 1'b1;
        gap = 4;
      end
    end
  end

  // Start a stream of a number of samples, with a slot marker every 5,120 samples from its first
  function automatic longint start_stream(longint samples);
    longint first;
    first = stream_q;
    for (longint q = first; q < first + samples; q += SLOT_SAMPLES)
      markers[q] = 1'b1;
    stream_end = first + samples;
    return first;
  endfunction

  task automatic wait_accepted(longint q);
    while (stream_q <= q)
      @(sample_event);
  endtask

  // Windows compared before the model last forgot its windows at a core reset
  int windows_forgotten = 0;

  // Windows the model has completed and not abandoned, which the block must all send
  function automatic int complete_windows();
    int count;
    count = windows_forgotten;
    foreach (model.windows[i])
      if (model.windows[i].complete && !model.windows[i].abandoned)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Window checker

  logic [31:0] chip_data[WINDOW_CHIPS];
  logic chip_last[WINDOW_CHIPS];
  logic chip_user[WINDOW_CHIPS];
  int chip_count = 0;
  int windows_checked = 0;

  function automatic string window_name(expected_window expected);
    configuration used;
    int cells;
    used = model.config_of(expected.slot);
    cells = used == null ? 0 : used.enabled();
    return $sformatf("window %0d (slot %0d, index %0d, %s)", expected.order, expected.slot_number, expected.index,
                     cells == 0 ? "EQ(0) alone" : $sformatf("%0d neighbors", cells));
  endfunction

  function automatic void check_window();
    expected_window expected;
    int differing;
    int first;

    expected = model.peek_expected();
    if (expected == null) begin
      fail($sformatf("the block sent a window of %0d chips that the model does not expect", chip_count));
      return;
    end
    if (chip_count != WINDOW_CHIPS)
      fail($sformatf("%s has %0d chips", window_name(expected), chip_count));
    differing = 0;
    first = -1;
    for (int n = 0; n < chip_count; n++) begin
      if (chip_last[n] !== (n == WINDOW_CHIPS - 1))
        fail($sformatf("%s chip %0d: m_axis_tlast is %0b", window_name(expected), n, chip_last[n]));
      if (chip_user[n] !== (n == 0 && expected.index == 0))
        fail($sformatf("%s chip %0d: m_axis_tuser is %0b", window_name(expected), n, chip_user[n]));
      if (chip_data[n] != expected.chip[n]) begin
        differing++;
        if (first < 0)
          first = n;
      end
    end
    if (differing > 0) begin
      fail($sformatf("%s: %0d of %0d chips differ, first chip %0d expected %08h got %08h", window_name(expected),
                     differing, chip_count, first, expected.chip[first], chip_data[first]));
      for (int n = first; n < first + 4 && n < chip_count; n++)
        $display("            chip %3d expected %08h got %08h", n, expected.chip[n], chip_data[n]);
    end else begin
      note($sformatf("%s matches", window_name(expected)));
    end
    model.pop_expected();
    windows_checked++;
  endfunction

  // Collect each window up to m_axis_tlast, m_axis_tready being held high
  always @(negedge clk) begin
    if (rst_n && m_axis_tvalid) begin
      chip_data[chip_count] = m_axis_tdata;
      chip_last[chip_count] = m_axis_tlast;
      chip_user[chip_count] = m_axis_tuser;
      chip_count++;
      if (m_axis_tlast || chip_count == WINDOW_CHIPS) begin
        check_window();
        chip_count = 0;
      end
    end
  end

  task automatic wait_windows(int count, real limit_ns, string what);
    while (windows_checked < count && $realtime < limit_ns)
      @(negedge clk);
    if (windows_checked < count)
      fail($sformatf("%s: %0d of %0d windows compared by %.1f us", what, windows_checked, count, limit_ns / 1000.0));
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  // Send one frame to this node and collect it twelve cycles later with its data and response
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                             output logic [7:0] response);
    logic [7:0] frame[8];
    logic [7:0] returned[$];
    frame = '{NODE_ADDRESS, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    fork
      begin
        foreach (frame[i]) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      while (returned.size() < 8) begin
        @(negedge ring_clk);
        if (ring_out_valid)
          returned.push_back(ring_out_data);
      end
    join
    repeat (2)
      @(negedge ring_clk);
    value = {returned[6], returned[5], returned[4], returned[3]};
    response = returned[7];
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [7:0] response;
    ring_access(1'b1, address, data, value, response);
    if (response != 8'h01)
      fail($sformatf("write of register %02h returned response %02h", address, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [7:0] response;
    ring_access(1'b0, address, 32'h0, value, response);
    if (response != 8'h01)
      fail($sformatf("read of register %02h returned response %02h", address, response));
  endtask

  // RIGHT_SPAN_MISSING as the model expects it since the last status check
  int right_span_seen = 0;

  function automatic int right_span_bit();
    int value;
    value = model.right_span_missing > right_span_seen ? 1 << ST_RIGHT_SPAN_MISSING : 0;
    right_span_seen = model.right_span_missing;
    return value;
  endfunction

  // STATUS bits in must have to be set, and every judged bit outside must and may clear
  task automatic check_status(int must, int may, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    note($sformatf("STATUS %s: %03h", when, value));
    if ((int'(value) & must) != must)
      fail($sformatf("STATUS %s is %03h, bits %03h should be set", when, value, must & ~int'(value)));
    if ((int'(value) & JUDGED_BITS & ~(must | may)) != 0)
      fail($sformatf("STATUS %s is %03h, bits %03h should be clear", when, value,
                     int'(value) & JUDGED_BITS & ~(must | may)));
  endtask

  task automatic check_dropped(string when);
    logic [31:0] value;
    read_register(REG_DROPPED, value);
    if (value != 0)
      fail($sformatf("DROPPED %s reads %0d aborted and %0d dropped", when, value[31:16], value[15:0]));
  endtask

  // SLOT: slot number and window index of the window last started, and COMMIT_SLOT
  task automatic read_slot(output int number, output int index, output int commit_slot);
    logic [31:0] value;
    read_register(REG_SLOT, value);
    number = int'(value[3:0]);
    index = int'(value[6:4]);
    commit_slot = int'(value[11:8]);
  endtask

  // Wait until the block has started the given window
  task automatic wait_window_started(int number, int index, real limit_ns);
    int seen_number;
    int seen_index;
    int commit_slot;
    forever begin
      read_slot(seen_number, seen_index, commit_slot);
      if (seen_number == number && seen_index == index)
        break;
      if ($realtime > limit_ns) begin
        fail($sformatf("SLOT reads slot %0d window %0d, not slot %0d window %0d, by %.1f us", seen_number,
                       seen_index, number, index, limit_ns / 1000.0));
        break;
      end
      #(cycles_ns(200));
    end
    note($sformatf("slot %0d window %0d has started", number, index));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and taps

  function automatic logic [31:0] register_value(configuration set, int index);
    case (index)
      0: return 32'(set.neighbors & 3);
      1: return 32'(set.code[0] & 'h1FFF);
      2: return 32'(set.position[0] & 'hFFFF);
      3: return 32'(set.mask[0] & 'hFFFF);
      4: return 32'(set.scale[0] & 'hFF);
      5: return 32'(set.code[1] & 'h1FFF);
      6: return 32'(set.position[1] & 'hFFFF);
      7: return 32'(set.mask[1] & 'hFFFF);
      default: return 32'(set.scale[1] & 'hFF);
    endcase
  endfunction

  task automatic write_shadows(configuration set);
    for (int index = 0; index < 9; index++)
      write_register(REG_NEIGHBORS + 8'(index), register_value(set, index));
  endtask

  task automatic commit();
    write_register(REG_CONTROL, 32'h1);
  endtask

  task automatic check_active(configuration set, string name);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int index = 0; index < 9; index++) begin
      read_register(REG_ACTIVE + 8'(index), value);
      if (value != register_value(set, index)) begin
        fail($sformatf("active register %02h reads %08h, the %s holds %08h", REG_ACTIVE + index, value, name,
                       register_value(set, index)));
        wrong++;
      end
    end
    if (wrong == 0)
      note($sformatf("active registers hold the %s", name));
  endtask

  // Wait for a pending commit to become active, then check COMMIT_SLOT and the active set
  task automatic check_activation(configuration set, string name, int commit_slot, real limit_ns);
    logic [31:0] status;
    int number;
    int index;
    int seen_slot;
    forever begin
      read_register(REG_STATUS, status);
      if (!status[ST_COMMIT_PENDING])
        break;
      if ($realtime > limit_ns) begin
        fail($sformatf("the %s is still pending at %.1f us", name, limit_ns / 1000.0));
        return;
      end
      #(cycles_ns(200));
    end
    read_slot(number, index, seen_slot);
    note($sformatf("the %s is active, COMMIT_SLOT %0d", name, seen_slot));
    if (seen_slot != commit_slot)
      fail($sformatf("COMMIT_SLOT reads %0d after the %s became active, expected %0d", seen_slot, name, commit_slot));
    check_active(set, name);
  endtask

  // The same cells at frame positions counted from a new slot 0 at sample q
  function automatic configuration renumbered(configuration set, longint q);
    configuration moved;
    moved = set.copy();
    for (int c = 0; c < 2; c++)
      moved.position[c] = int'((longint'(set.frame_position(c)) + q / 2) % FRAME_CHIPS);
    return moved;
  endfunction

  task automatic send_taps(tap_set words);
    for (int w = 0; w < TAP_SET_WORDS; w++) begin
      @(negedge clk);
      taps_valid = 1'b1;
      taps_data = words.word[w];
      taps_last = w == TAP_SET_WORDS - 1;
      while (!taps_ready)
        @(negedge clk);
    end
    @(negedge clk);
    taps_valid = 1'b0;
    taps_last = 1'b0;
  endtask

  configuration initial_set;
  configuration stale_set;

  // Release the resets, then configure two neighbors and send one tap set before the stream starts
  task automatic start_block();
    cell_signal serving;
    cell_signal first;
    cell_signal second;

    #(200.0);
    ring_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    #(20.0);
    fe_rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);

    initial_set = new();
    initial_set.neighbors = 2;
    initial_set.code = '{16 * 71 + 5, 16 * 93 + 1};
    initial_set.position = '{3000, 11920};
    initial_set.mask = '{'h1253, 'h1253};
    initial_set.scale = '{96, 80};

    // serving cell and both neighbors on the air, through two-path channels
    serving = new(16 * 37, 0, longint'(100 + seed));
    serving.cpich = 40.0;
    serving.pccpch = 30.0;
    serving.data = 28.0;
    serving.data_codes = '{2, 3, 5, 7, 11, 13};
    serving.two_paths(1.0, 0.0, 0.3, 0.25, 4);
    first = new(initial_set.code[0], initial_set.position[0], longint'(200 + seed));
    first.cpich = 30.0;
    first.pccpch = 20.0;
    first.data = 22.0;
    first.data_codes = '{1, 4, 6, 9, 12};
    first.two_paths(0.9, 0.2, 0.3, -0.2, 2);
    second = new(initial_set.code[1], initial_set.position[1], longint'(300 + seed));
    second.cpich = 21.0;
    second.pccpch = 14.0;
    second.data = 15.0;
    second.data_codes = '{1, 4, 6, 9, 12};
    second.two_paths(0.9, 0.0, 0.3, -0.2, 4);
    generator.cells = '{serving, first, second};
    taps = make_taps(serving, first, second);

    // a later update of the old numbering: new scales, same cells and positions
    stale_set = initial_set.copy();
    stale_set.scale = '{112, 72};

    write_shadows(initial_set);
    commit();
    send_taps(taps);
    model.schedule_config(0, initial_set);
    model.schedule_taps(0, taps);
    note($sformatf("configured %s", initial_set.image()));
  endtask

  // Hold fe_rst_n low between sample handshakes, and let the model abandon the window being written
  task automatic front_end_reset(real length_ns);
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    model.front_end_reset();
    #(length_ns);
    fe_rst_n = 1'b1;
  endtask

  // Raise fe_rst_n just after a clk edge and lower it again just after the next one, so that the
  // release spans one rising edge and the second reset merges with the first
  task automatic merge_second_reset();
    @(posedge clk);
    #(1.0);
    fe_rst_n = 1'b1;
    @(posedge clk);
    #(1.0);
    fe_rst_n = 1'b0;
    #(RESET_NS);
    fe_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  real reset_ns = 0.0;

  // Stream up to a front-end reset with the stale set pending. For a commit
  // in slot 1 the configuration is committed once more in slot 0, so that
  // COMMIT_SLOT reads 1 before the reset, and the stale set is committed
  // after the processing slot start of slot 1. The shorter lead-in commits
  // the stale set in slot 0 once the initial configuration is active. The
  // stream stops 700 samples into the next window, and fe_rst_n falls at
  // once.
  task automatic commit_before_reset(bit in_slot_1, bit merged);
    longint stop_q;
    string active_name;

    if (in_slot_1) begin
      stop_q = SLOT_SAMPLES + WINDOW_SAMPLES + 700;
      active_name = "configuration of slot 1";
      void'(start_stream(stop_q));
      wait_accepted(2 * WINDOW_SAMPLES - 1);
      wait_window_started(0, 1, $realtime + cycles_ns(20000));
      model.schedule_config(1, initial_set);
      commit();
      note("configuration committed again in slot 0");
      wait_accepted(SLOT_SAMPLES + WINDOW_SAMPLES - 1);
      wait_window_started(1, 0, $realtime + cycles_ns(20000));
      check_activation(initial_set, active_name, 1, $realtime + cycles_ns(2000));
    end else begin
      stop_q = WINDOW_SAMPLES + 700;
      active_name = "initial configuration";
      void'(start_stream(stop_q));
      wait_accepted(WINDOW_SAMPLES - 1);
      check_activation(initial_set, active_name, 0, $realtime + cycles_ns(6000));
    end

    write_shadows(stale_set);
    commit();
    note($sformatf("stale set committed in slot %0d: %s", in_slot_1 ? 1 : 0, stale_set.image()));
    check_status(1 << ST_COMMIT_PENDING, 1 << ST_STALE_TAPS, "after the stale commit");

    wait_accepted(stop_q - 1);
    reset_ns = $realtime;
    if (merged) begin
      note("front-end reset 700 samples into window 1, then a second one one clk edge after its release");
      front_end_reset(RESET_NS);
      merge_second_reset();
    end else begin
      note("front-end reset 700 samples into window 1");
      front_end_reset(RESET_NS);
    end

    // the windows written before the reset still run with the neighbors
    wait_windows(complete_windows(), reset_ns + cycles_ns(18000), "after the reset");
    check_status(1 << ST_COMMIT_PENDING | right_span_bit(), 1 << ST_STALE_TAPS, "after the reset");
    check_active(initial_set, active_name);
  endtask

  // Start a stream from a slot marker a set time after the reset, returning its first sample
  task automatic restart_stream(longint samples, output longint first);
    if ($realtime > reset_ns + cycles_ns(IDLE_CYCLES))
      fail($sformatf("the accesses after the reset took more than %0d cycles", IDLE_CYCLES));
    while ($realtime < reset_ns + cycles_ns(IDLE_CYCLES))
      @(negedge clk);
    first = start_stream(samples);
    note($sformatf("new stream from a slot marker at sample %0d", first));
  endtask

  // Wait for the last window of a stream and judge STATUS and DROPPED
  task automatic finish_stream(string when);
    wait_accepted(stream_end - 1);
    wait_windows(complete_windows(), $realtime + cycles_ns(20000), when);
    check_status(right_span_bit(), 1 << ST_STALE_TAPS, when);
    check_dropped(when);
  endtask

  // A commit pending at the reset: the stale set becomes active at the first
  // processing slot start of the new stream, and the neighbors stay held for
  // two slots
  task automatic test_stale_commit();
    longint first;
    commit_before_reset(1'b1, 1'b0);
    restart_stream(2 * SLOT_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(stale_set, "stale set", 0, $realtime + cycles_ns(6000));
    finish_stream("after two slots of the new stream");
  endtask

  // The same, then a commit in slot 0 of the new stream, with positions of
  // the new numbering, ends the hold at slot 1
  task automatic test_fresh_commit();
    longint first;
    configuration fresh_set;
    commit_before_reset(1'b1, 1'b0);
    restart_stream(SLOT_SAMPLES + 2 * WINDOW_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(stale_set, "stale set", 0, $realtime + cycles_ns(6000));

    fresh_set = renumbered(stale_set, first);
    write_shadows(fresh_set);
    model.schedule_config(model.slot_count + 1, fresh_set);
    commit();
    note($sformatf("fresh set committed in slot 0: %s", fresh_set.image()));
    check_status(1 << ST_COMMIT_PENDING, 1 << ST_STALE_TAPS, "after the fresh commit");

    wait_accepted(first + SLOT_SAMPLES + WINDOW_SAMPLES - 1);
    check_activation(fresh_set, "fresh set", 1, $realtime + cycles_ns(6000));
    finish_stream("after windows 0 and 1 of slot 1");
  endtask

  // A commit while the stale one is pending is ignored and leaves the hold in place
  task automatic test_ignored_commit();
    longint first;
    configuration fresh_set;
    commit_before_reset(1'b0, 1'b0);

    fresh_set = renumbered(stale_set, stream_q);
    write_shadows(fresh_set);
    commit();
    note($sformatf("commit while the stale set is pending: %s", fresh_set.image()));
    check_status(1 << ST_COMMIT_PENDING | 1 << ST_COMMIT_IGNORED, 1 << ST_STALE_TAPS, "after the ignored commit");
    write_register(REG_STATUS, STICKY_BITS);

    restart_stream(2 * WINDOW_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(stale_set, "stale set", 0, $realtime + cycles_ns(6000));
    finish_stream("after windows 0 and 1 of the new stream");
  endtask

  // A merged pair of front-end resets with the stale set pending keeps the
  // hold. A second merged pair, with a commit made while its first reset is
  // low, ends it.
  task automatic test_merged_resets();
    longint first;
    configuration fresh_set;
    commit_before_reset(1'b0, 1'b1);
    restart_stream(2 * WINDOW_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(stale_set, "stale set", 0, $realtime + cycles_ns(6000));
    finish_stream("after two windows held by the stale set");

    // commit 1 us into the first reset, well clear of the five clk edges after its fall
    fresh_set = renumbered(stale_set, stream_q);
    write_shadows(fresh_set);
    reset_ns = $realtime;
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    model.front_end_reset();
    note("front-end reset with the stale set active");
    #(1000.0);
    model.schedule_config(model.slot_count + 1, fresh_set);
    commit();
    note($sformatf("fresh set committed while fe_rst_n is low: %s", fresh_set.image()));
    check_status(1 << ST_COMMIT_PENDING, 1 << ST_STALE_TAPS, "after the commit in the first reset");
    note("second front-end reset one clk edge after the release");
    merge_second_reset();

    restart_stream(2 * WINDOW_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(fresh_set, "fresh set", 0, $realtime + cycles_ns(6000));
    finish_stream("after two windows with the fresh set");
  endtask

  // A core reset while the stale set is pending and the neighbors are held
  // clears both, so that a commit after it is accepted and runs the
  // neighbors from the first slot
  task automatic test_core_reset();
    longint first;
    configuration fresh_set;
    configuration reset_set;
    commit_before_reset(1'b0, 1'b0);

    @(negedge clk);
    rst_n = 1'b0;
    model.core_reset();
    windows_forgotten = windows_checked;
    note("core reset with the stale set pending");
    #(RESET_NS);
    rst_n = 1'b1;
    #(cycles_ns(20));
    check_status(0, 0, "after the core reset");
    reset_set = new();
    check_active(reset_set, "reset values");

    fresh_set = renumbered(stale_set, stream_q);
    write_shadows(fresh_set);
    model.schedule_config(model.slot_count + 1, fresh_set);
    model.schedule_taps(model.slot_count + 1, taps);
    commit();
    note($sformatf("fresh set committed after the core reset: %s", fresh_set.image()));
    check_status(1 << ST_COMMIT_PENDING, 0, "after the fresh commit");
    send_taps(taps);

    restart_stream(2 * WINDOW_SAMPLES + TAIL_SAMPLES, first);
    wait_accepted(first + WINDOW_SAMPLES - 1);
    check_activation(fresh_set, "fresh set", 0, $realtime + cycles_ns(6000));
    finish_stream("after two windows with the fresh set");
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    model = new();
    generator = new(longint'(seed) * 104729);
    generator.noise = 12.0;
    note($sformatf("run %s, seed %0d, clk %.3f ns, %0d lanes", test_name, seed, clk_period, LANES));

    fork
      begin
        #(4.0e6);
        fail($sformatf("watchdog: run %s did not finish in 4 ms", test_name));
        $display("BENCH FAIL: watchdog");
        $error("bench failed");
        $finish;
      end
    join_none

    start_block();
    case (test_name)
      "stale_commit": test_stale_commit();
      "fresh_commit": test_fresh_commit();
      "ignored_commit": test_ignored_commit();
      "merged_resets": test_merged_resets();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (model.assertion_errors != 0)
      fail($sformatf("%0d model assertions failed", model.assertion_errors));
    note($sformatf("%0d windows compared, %0d errors", windows_checked, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
