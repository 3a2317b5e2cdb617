// NCIC stream break testbench

`timescale 1ns/1ps

module ncic_stream_tb;
  import ncic_pkg::LANES;
  import ncic_pkg::SCAN_CHAINS;
  import ncic_model::*;
  import ncic_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_NEIGHBORS = 8'h10;
  localparam logic [7:0] NODE_ADDRESS = 8'h01;

  // STATUS bits
  localparam int ST_COMMIT_PENDING = 0;
  localparam int ST_STALE_TAPS = 2;
  localparam int ST_WINDOW_ABORTED = 5;
  localparam int ST_MARKER_MISSING = 6;
  localparam int ST_MARKER_MISPLACED = 7;
  localparam int ST_RIGHT_SPAN_MISSING = 8;
  localparam int STICKY_BITS = 'hFFE;

  // STATUS bits that the checks judge
  localparam int JUDGED_BITS = 'h1FFF;

  // Shortest front-end reset (Interface, Resets)
  localparam real FRONT_END_RESET_NS = 100.0;

  // Bound from a window's last sample to its last chip (Specification, Cycle budget)
  localparam int LATENCY_BOUND = LANES == 4 ? 12000 : 15999;

  // MACs of an equalizer and a reconvolution pass (Specification, Cycle budget)
  localparam int EQUALIZER_MACS = 8192;
  localparam int RECONVOLUTION_MACS = 8304;

  // Longest positioning of a code generator (Specification, Scrambling code positions)
  localparam int POSITIONING_CYCLES = 400;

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
  logic m_axis_tready = 1'b1;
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

  // ---------------------------------------------------------------------------
  // Reporting

  string test_name = "";
  int seed = 1;
  int errors = 0;
  ncic_reference model;
  stream_generator generator;
  configuration cfg;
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

  // Count core clock edges, so that a release can be placed on the cycle grid
  real first_edge_ns = -1.0;
  real last_edge_ns = 0.0;
  longint clk_edges = 0;

  always @(posedge clk) begin
    if (first_edge_ns < 0.0)
      first_edge_ns = $realtime;
    last_edge_ns = $realtime;
    clk_edges++;
  end

  // Time of the clk edge a number of cycles before the first edge after a planned time
  function automatic real edge_before(real planned_ns, int cycles);
    real period;
    longint index;
    period = (last_edge_ns - first_edge_ns) / real'(clk_edges - 1);
    index = longint'($floor((planned_ns - first_edge_ns) / period)) + 1 - longint'(cycles);
    return first_edge_ns + real'(index) * period;
  endfunction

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

  bit stream_on = 1'b0;
  longint stream_q = 0;
  longint last_q = -1;
  bit markers[longint];
  bit sample_taken = 1'b0;
  real first_accept_ns = -1.0;
  bit stream_planned = 1'b0;
  real written_ns[int];
  event sample_event;

  always @(posedge fe_clk)
    sample_taken = s_axis_tvalid && s_axis_tready && rst_n && fe_rst_n;

  // Offer one sample every four fe_clk cycles, holding it while s_axis_tready is low
  initial begin : sample_driver
    int gap;
    gap = 0;
    forever begin
      @(negedge fe_clk);
      if (s_axis_tvalid && sample_taken) begin
        accept_sample();
        s_axis_tvalid = 1'b0;
      end
      if (gap > 0)
        gap--;
      if (!s_axis_tvalid && stream_on && gap == 0 && (last_q < 0 || stream_q <= last_q)) begin
        s_axis_tdata = generator.sample(stream_q);
        s_axis_tuser = markers.exists(stream_q);
        s_axis_tvalid = 1'b1;
        gap = 4;
      end
    end
  end

  function automatic void accept_sample();
    real accepted_ns;
    accepted_ns = $realtime - fe_period / 2.0;
    model.push_sample(s_axis_tdata, s_axis_tuser);
    if (first_accept_ns < 0.0)
      first_accept_ns = accepted_ns;
    if (stream_planned && (accepted_ns > planned_accept_ns(stream_q) + 1.0 || accepted_ns < planned_accept_ns(stream_q) - 1.0)) begin
      fail($sformatf("sample %0d was accepted at %.1f ns, %.1f ns after its planned time", stream_q, accepted_ns,
                     accepted_ns - planned_accept_ns(stream_q)));
      stream_planned = 1'b0;
    end
    if (model.last_completed != null)
      written_ns[model.last_completed.order] = accepted_ns;
    stream_q++;
    -> sample_event;
  endfunction

  // Handshake time of sample q, for a stream that has not stopped since sample 0
  function automatic real planned_accept_ns(longint q);
    return first_accept_ns + 4.0 * real'(q) * fe_period;
  endfunction

  // Wait until sample q has been accepted
  task automatic wait_accepted(longint q);
    while (stream_q <= q)
      @(sample_event);
  endtask

  // Windows the model has completed and not abandoned, which the block must all send
  function automatic int complete_windows();
    int count;
    count = 0;
    foreach (model.windows[i])
      if (model.windows[i].complete && !model.windows[i].abandoned)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Chip output

  typedef struct {
    logic [31:0] data;
    logic last;
    logic user;
    real time_ns;
  } chip_t;

  bit ready_high = 1'b1;
  chip_t chips[$];
  int windows_out = 0;
  int chips_out = 0;

  always @(negedge clk) begin
    m_axis_tready = ready_high;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      chip_t chip;
      chip.data = m_axis_tdata;
      chip.last = m_axis_tlast;
      chip.user = m_axis_tuser;
      chip.time_ns = $realtime + clk_period / 2.0;
      chips.push_back(chip);
      chips_out = m_axis_tlast ? 0 : chips_out + 1;
      if (m_axis_tlast)
        windows_out++;
    end
  end

  // ---------------------------------------------------------------------------
  // Window checker

  // Rules for single windows, by model order. Chips below exempt_chips are
  // not compared, abort_allowed accepts computed chips followed by zeros, and
  // zeros_required asks for a window aborted before its first chip.
  int exempt_chips[int];
  bit abort_allowed[int];
  bit zeros_required[int];
  string window_role[int];

  chip_t group[WINDOW_CHIPS];
  int windows_checked = 0;
  int aborted_seen = 0;
  real window_done_ns[int];

  function automatic string window_name(expected_window expected);
    return $sformatf("window %0d (slot %0d, index %0d%s)", expected.order, expected.slot_number, expected.index,
                     window_role.exists(expected.order) ? {", ", window_role[expected.order]} : "");
  endfunction

  // Count chips that arrive one place late or early against the expected window
  function automatic string shift_note(expected_window expected, int first, int last);
    int late;
    int early;
    late = 0;
    early = 0;
    for (int n = first + 1; n < last - 1; n++) begin
      if (group[n].data == expected.chip[n - 1])
        late++;
      if (group[n].data == expected.chip[n + 1])
        early++;
    end
    if (2 * late > last - first)
      return $sformatf(", %0d chips equal the expected chip one place before (one place late)", late);
    if (2 * early > last - first)
      return $sformatf(", %0d chips equal the expected chip one place after (one place early)", early);
    return "";
  endfunction

  task automatic check_window(int count);
    expected_window expected;
    int exempt;
    int zero_from;
    int compare_to;
    int differing;
    int first;
    bit aborted;
    bit zeros_after;
    real give_up_ns;

    // the model computes a window once its right span is known
    give_up_ns = $realtime + cycles_ns(50000);
    expected = model.peek_expected();
    while (expected == null && $realtime < give_up_ns) begin
      @(negedge clk);
      expected = model.peek_expected();
    end
    if (expected == null) begin
      fail($sformatf("the block sent a window of %0d chips that the model does not expect", count));
      return;
    end

    exempt = exempt_chips.exists(expected.order) ? exempt_chips[expected.order] : 0;
    zero_from = count;
    while (zero_from > 0 && group[zero_from - 1].data == 32'h0)
      zero_from--;
    compare_to = abort_allowed.exists(expected.order) ? zero_from : count;

    if (count != WINDOW_CHIPS)
      fail($sformatf("%s has %0d chips", window_name(expected), count));
    for (int n = 0; n < count; n++) begin
      if (group[n].last !== (n == WINDOW_CHIPS - 1))
        fail($sformatf("%s chip %0d: m_axis_tlast is %0b", window_name(expected), n, group[n].last));
      if (group[n].user !== (n == 0 && expected.index == 0))
        fail($sformatf("%s chip %0d: m_axis_tuser is %0b", window_name(expected), n, group[n].user));
    end

    // compare the chips, then look for a zero tail that the model does not have
    differing = 0;
    first = -1;
    for (int n = exempt; n < compare_to; n++)
      if (group[n].data != expected.chip[n]) begin
        differing++;
        if (first < 0)
          first = n;
      end
    aborted = 1'b0;
    if (abort_allowed.exists(expected.order))
      for (int n = zero_from; n < count; n++)
        if (expected.chip[n] != 32'h0)
          aborted = 1'b1;

    if (differing > 0) begin
      zeros_after = zero_from <= first;
      if (zeros_after)
        fail($sformatf("%s came out as zeros from chip %0d on, where chip %0d should be %08h", window_name(expected),
                       first, first, expected.chip[first]));
      else
        fail($sformatf("%s: %0d of %0d chips%s differ, first chip %0d expected %08h got %08h%s",
                       window_name(expected), differing, compare_to - exempt,
                       exempt > 0 ? $sformatf(" from chip %0d on", exempt) : "", first, expected.chip[first],
                       group[first].data, shift_note(expected, first, compare_to)));
      for (int n = first; n < first + 4 && n < compare_to; n++)
        $display("            chip %3d expected %08h got %08h", n, expected.chip[n], group[n].data);
    end else if (zeros_required.exists(expected.order) && !aborted) begin
      fail($sformatf("%s was sent whole, although the writer took its left span while it was processed",
                     window_name(expected)));
    end else if (zeros_required.exists(expected.order) && zero_from > 0) begin
      fail($sformatf("%s sent %0d chips before its abort, which should have come before its final pass",
                     window_name(expected), zero_from));
    end else if (aborted) begin
      note($sformatf("%s aborted after %0d chips, %0d chips compared from chip %0d", window_name(expected), zero_from,
                     compare_to - exempt, exempt));
    end else begin
      note($sformatf("%s matches%s", window_name(expected),
                     exempt > 0 ? $sformatf(" from chip %0d on", exempt) : ""));
    end

    if (aborted)
      aborted_seen++;
    window_done_ns[expected.order] = group[count - 1].time_ns;
    windows_checked++;
    model.pop_expected();
  endtask

  initial begin : window_checker
    int count;
    forever begin
      count = 0;
      while (count < WINDOW_CHIPS) begin
        while (chips.size() == 0)
          @(negedge clk);
        group[count] = chips.pop_front();
        count++;
        if (group[count - 1].last)
          break;
      end
      check_window(count);
    end
  end

  // Wait for a number of compared windows, failing at the time limit
  task automatic wait_windows(int count, real limit_ns, string what);
    while (windows_checked < count && $realtime < limit_ns)
      @(negedge clk);
    if (windows_checked < count)
      fail($sformatf("%s: %0d of %0d windows compared by %.1f us, %0d chips of the next window out", what,
                     windows_checked, count, limit_ns / 1000.0, chips_out));
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  semaphore ring_lock = new(1);

  // Send one frame to this node and collect it twelve cycles later with its data and response
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                             output logic [7:0] response);
    logic [7:0] frame[8];
    logic [7:0] returned[$];
    ring_lock.get(1);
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
      begin
        while (returned.size() < 8) begin
          @(negedge ring_clk);
          if (ring_out_valid)
            returned.push_back(ring_out_data);
        end
      end
    join
    repeat (2)
      @(negedge ring_clk);
    ring_lock.put(1);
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

  // STATUS bits in must have to be set, and every judged bit outside must and may clear
  task automatic check_status(int must, int may, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    note($sformatf("STATUS %s: %03h", when, value));
    if ((int'(value) & must) != must)
      fail($sformatf("STATUS %s is %03h, bits %03h should be set", when, value, must & ~int'(value)));
    if ((int'(value) & JUDGED_BITS & ~(must | may)) != 0)
      fail($sformatf("STATUS %s is %03h, bits %03h should be clear", when, value, int'(value) & JUDGED_BITS & ~(must | may)));
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, STICKY_BITS);
  endtask

  task automatic check_dropped(int aborted, int dropped, string when);
    logic [31:0] value;
    read_register(REG_DROPPED, value);
    note($sformatf("DROPPED %s: %0d aborted, %0d dropped", when, value[31:16], value[15:0]));
    if (value != {16'(aborted), 16'(dropped)})
      fail($sformatf("DROPPED %s reads %0d aborted and %0d dropped, expected %0d and %0d", when, value[31:16],
                     value[15:0], aborted, dropped));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and taps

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

  task automatic commit();
    write_register(REG_CONTROL, 32'h1);
  endtask

  // Release the resets, then configure the neighbors and send one tap set before the stream starts
  task automatic start_block(int neighbors, int position1, int position2);
    cell_signal serving;
    cell_signal first;
    cell_signal second;
    logic [31:0] values[9];

    #(200.0);
    ring_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    #(20.0);
    fe_rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);

    cfg = new();
    cfg.neighbors = neighbors;
    cfg.code = '{16 * 71 + 5, 16 * 93 + 1};
    cfg.position = '{position1, position2};
    cfg.mask = '{'h1253, 'h1253};
    cfg.scale = '{96, 80};

    // serving cell and both neighbors on the air, through two-path channels
    serving = new(16 * 37, 0, longint'(100 + seed));
    serving.cpich = 40.0;
    serving.pccpch = 30.0;
    serving.data = 28.0;
    serving.data_codes = '{2, 3, 5, 7, 11, 13};
    serving.two_paths(1.0, 0.0, 0.3, 0.25, 4);
    first = new(cfg.code[0], position1, longint'(200 + seed));
    first.cpich = 30.0;
    first.pccpch = 20.0;
    first.data = 22.0;
    first.data_codes = '{1, 4, 6, 9, 12};
    first.two_paths(0.9, 0.2, 0.3, -0.2, 2);
    second = new(cfg.code[1], position2, longint'(300 + seed));
    second.cpich = 21.0;
    second.pccpch = 14.0;
    second.data = 15.0;
    second.data_codes = '{1, 4, 6, 9, 12};
    second.two_paths(0.9, 0.0, 0.3, -0.2, 4);
    generator.cells = '{serving, first, second};
    taps = make_taps(serving, first, second);

    values = '{32'(cfg.neighbors), 32'(cfg.code[0]), 32'(cfg.position[0]), 32'(cfg.mask[0]), 32'(cfg.scale[0]),
               32'(cfg.code[1]), 32'(cfg.position[1]), 32'(cfg.mask[1]), 32'(cfg.scale[1])};
    foreach (values[i])
      write_register(REG_NEIGHBORS + 8'(i), values[i]);
    commit();
    send_taps(taps);
    model.schedule_config(0, cfg);
    model.schedule_taps(0, taps);
    note($sformatf("configured %s", cfg.image()));
  endtask

  // Start the stream with a marker on its first sample
  task automatic start_stream();
    markers[stream_q] = 1'b1;
    stream_on = 1'b1;
  endtask

  // Pulse fe_rst_n between sample handshakes, and let the model abandon the window being written
  task automatic pulse_front_end_reset(real length_ns);
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    model.front_end_reset();
    #(length_ns);
    fe_rst_n = 1'b1;
  endtask

  // Commit the same configuration again after a front-end reset, so that it
  // becomes active at the first processing slot start of the new stream
  task automatic commit_after_reset();
    model.schedule_config(model.slot_count + 1, cfg);
    commit();
  endtask

  // ---------------------------------------------------------------------------
  // Window touched by an aborted predecessor

  // Output chips of window k + 1 that the partial passes of an aborted window k
  // can change (Specification, Ranges and leads, Arithmetic). Window k writes
  // chips [0, L + 7) of window k + 1 and chips 509 to 511 of its own, which
  // are chips -3 to -1 of the left span. An equalized chip j of neighbor c
  // reads chips L_c + j - 3 to L_c + j + 4, a regenerated symbol reaches seven
  // chips past its end, and an output chip n reads chips n - 3 to n + 4. A
  // touched chip inside the CPICH estimate's symbol touches the whole window.
  // The touched chips are left out of the comparison, and the rest of the
  // window is compared exactly.
  function automatic int touched_chips(int slot_number, int index);
    int reach;
    int affected;
    int symbols;
    int start;
    int first_cpich;
    reach = 0;
    for (int c = 0; c < cfg.enabled(); c++)
      if (cfg.lead(c) + CHANNEL_TAIL > reach)
        reach = cfg.lead(c) + CHANNEL_TAIL;
    for (int c = 0; c < cfg.enabled(); c++) begin
      affected = reach - cfg.lead(c) + 3;
      if (affected <= 0)
        continue;
      start = (cfg.frame_position(c) + 2560 * slot_number + WINDOW_CHIPS * index + cfg.lead(c)) % FRAME_CHIPS;
      first_cpich = (256 - start % 256) % 256;
      if (first_cpich < affected)
        return WINDOW_CHIPS;
      symbols = (affected + SYMBOL_CHIPS - 1) / SYMBOL_CHIPS;
      if (cfg.lead(c) + SYMBOL_CHIPS * symbols + CHANNEL_TAIL > reach)
        reach = cfg.lead(c) + SYMBOL_CHIPS * symbols + CHANNEL_TAIL;
    end
    return reach + 3 < WINDOW_CHIPS ? reach + 3 : WINDOW_CHIPS;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Abort in a reconvolution pass (Specification, Windows that fall behind).
  // Window k is made to start late by holding m_axis_tready low from the
  // final pass of window k - 1, which loses its left span and is aborted when
  // the writer reaches chip 509 of window k + 1. Released in time, window k
  // is in RC(1) when the writer reaches chip 509 of window k + 2, which takes
  // the buffer of window k's left span, and is aborted there. Window k + 1 is
  // then compared past the chips
  // that window k can touch, and the windows after it exactly. The attempts
  // release 1 to 7 cycles earlier than the lead that puts the abort half way
  // through RC(1), so that the aborts meet several cycles in a row of the
  // reconvolution feed, which reads a chip every five or six cycles. The
  // positioning of the code generators also moves the passes, by a cycle or
  // two from one window to the next.
  localparam int ATTEMPTS = 7;
  localparam int STALL_AFTER_CHIPS = 300;
  localparam int LEFT_SPAN_CHIP = 509;

  task automatic test_abort();
    int touched;
    int release_lead;
    int stalled;
    real release_ns;

    start_block(2, 3000, 11920);
    // the CPICH symbol keeps its place in every window, since windows and slots are whole symbols
    touched = touched_chips(0, 0);
    note($sformatf("leads %0d and %0d: an aborted window can touch chips 0 to %0d of the window after it",
                   cfg.lead(0), cfg.lead(1), touched - 1));
    if (touched >= WINDOW_CHIPS)
      fail("the frame positions leave no chip of the window after an abort to compare");

    // release so that the abort falls half way through RC(1)
    release_lead = (WINDOW_CHIPS - STALL_AFTER_CHIPS) + POSITIONING_CYCLES + (EQUALIZER_MACS + LANES - 1) / LANES
                 + (RECONVOLUTION_MACS + LANES - 1) / LANES / 2;
    for (longint q = 0; q < 40 * SLOT_SAMPLES; q += SLOT_SAMPLES)
      markers[q] = 1'b1;
    stream_planned = 1'b1;
    stream_on = 1'b1;

    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      stalled = 2 * attempt;
      abort_allowed[stalled] = 1'b1;
      abort_allowed[stalled + 1] = 1'b1;
      zeros_required[stalled + 1] = 1'b1;
      window_role[stalled + 1] = "aborted in RC(1)";
      if (attempt > 0) begin
        exempt_chips[stalled] = touched;
        window_role[stalled] = $sformatf("after aborted window %0d", stalled - 1);
      end

      // stop the output in the final pass of window k - 1
      while (windows_out < stalled || (windows_out == stalled && chips_out < STALL_AFTER_CHIPS))
        @(negedge clk);
      if (windows_out > stalled)
        fail($sformatf("attempt %0d: window %0d ended before the output could be held", attempt, stalled));
      ready_high = 1'b0;
      note($sformatf("attempt %0d: m_axis_tready low after %0d chips of window %0d", attempt, chips_out, stalled));

      // Release on the clk edge that lies a set number of cycles before the
      // edge that first sees chip 509 of window k + 2, so that the release
      // moves by exactly one cycle against that edge from one attempt to the
      // next.
      release_ns = edge_before(planned_accept_ns(longint'(stalled + 3) * WINDOW_SAMPLES + 2 * LEFT_SPAN_CHIP + 1),
                               release_lead + 1 + attempt);
      #(release_ns - 0.75 * clk_period - $realtime);
      ready_high = 1'b1;
      note($sformatf("attempt %0d: m_axis_tready high %0d cycles before chip %0d of window %0d", attempt,
                     release_lead + 1 + attempt, LEFT_SPAN_CHIP, stalled + 3));
    end
    exempt_chips[2 * ATTEMPTS] = touched;
    window_role[2 * ATTEMPTS] = $sformatf("after aborted window %0d", 2 * ATTEMPTS - 1);
    window_role[2 * ATTEMPTS + 1] = "second after the last abort";
    window_role[2 * ATTEMPTS + 2] = "third after the last abort";

    wait_windows(2 * ATTEMPTS + 3, planned_accept_ns(longint'(2 * ATTEMPTS + 4) * WINDOW_SAMPLES) + cycles_ns(20000),
                 "after the aborts");
    check_status(1 << ST_WINDOW_ABORTED, 1 << ST_STALE_TAPS, "after the aborts");
    check_dropped(2 * ATTEMPTS, 0, "after the aborts");
    if (aborted_seen != 2 * ATTEMPTS)
      fail($sformatf("%0d windows came out aborted, expected %0d", aborted_seen, 2 * ATTEMPTS));
  endtask

  // RIGHT_SPAN_MISSING as the model expects it since the last status check
  int right_span_seen = 0;

  function automatic int right_span_bit();
    int value;
    value = model.right_span_missing > right_span_seen ? 1 << ST_RIGHT_SPAN_MISSING : 0;
    right_span_seen = model.right_span_missing;
    return value;
  endfunction

  // Markers 1, 11 and 40 samples late (Interface, Sample input, and
  // Specification, Slot markers). The block starts a slot on its own count at
  // sample 5,120 and the late marker abandons that window, so window 4 of the
  // old slot is processed with a zero right span past the samples written.
  task automatic test_late_marker();
    int lates[3] = '{1, 11, 40};
    longint slot_q;
    int rules;

    start_block(2, 3000, 11920);
    markers[0] = 1'b1;
    slot_q = 0;
    foreach (lates[i]) begin
      slot_q += longint'(SLOT_SAMPLES + lates[i]);
      markers[slot_q] = 1'b1;
    end
    last_q = slot_q + WINDOW_SAMPLES + 120;
    stream_on = 1'b1;

    slot_q = 0;
    foreach (lates[i]) begin
      slot_q += longint'(SLOT_SAMPLES + lates[i]);
      wait_accepted(slot_q + WINDOW_SAMPLES + 100);
      note($sformatf("marker %0d samples late sent", lates[i]));
      wait_windows(complete_windows(), $realtime + cycles_ns(30000), $sformatf("after a marker %0d samples late", lates[i]));
      rules = 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED | right_span_bit();
      check_status(rules, 1 << ST_STALE_TAPS, $sformatf("after a marker %0d samples late", lates[i]));
      check_dropped(0, 0, $sformatf("after a marker %0d samples late", lates[i]));
      clear_status();
    end
  endtask

  // Markers 2, 14 and 100 samples into windows 1, 3 and 4 abandon those
  // windows, and the window before each is processed (Specification, Slot
  // markers).
  task automatic test_early_marker();
    int windows_before[3] = '{1, 3, 4};
    int into[3] = '{2, 14, 100};
    longint slot_q;

    start_block(2, 3000, 11920);
    markers[0] = 1'b1;
    slot_q = 0;
    foreach (into[i]) begin
      slot_q += longint'(windows_before[i] * WINDOW_SAMPLES + into[i]);
      markers[slot_q] = 1'b1;
    end
    last_q = slot_q + WINDOW_SAMPLES + 120;
    stream_on = 1'b1;

    slot_q = 0;
    foreach (into[i]) begin
      slot_q += longint'(windows_before[i] * WINDOW_SAMPLES + into[i]);
      wait_accepted(slot_q + WINDOW_SAMPLES + 100);
      note($sformatf("marker at sample %0d of a slot sent", windows_before[i] * WINDOW_SAMPLES + into[i]));
      wait_windows(complete_windows(), $realtime + cycles_ns(30000),
                   $sformatf("after a marker at sample %0d", windows_before[i] * WINDOW_SAMPLES + into[i]));
      check_status(1 << ST_MARKER_MISPLACED | right_span_bit(), 1 << ST_STALE_TAPS,
                   $sformatf("after a marker at sample %0d", windows_before[i] * WINDOW_SAMPLES + into[i]));
      check_dropped(0, 0, $sformatf("after a marker at sample %0d", windows_before[i] * WINDOW_SAMPLES + into[i]));
      clear_status();
    end
  endtask

  // Front-end resets in the middle of window 2, and 200 samples into window 4
  // of the next stream, each followed at once by a stream from a slot marker
  // (Specification, Resets). The window before each reset is still being
  // processed and must be sent with its data.
  task automatic test_reset_in_window();
    longint slot_q;

    start_block(2, 3000, 11920);
    start_stream();

    // reset with neighbors on, then commit again so that the next stream has them too
    wait_accepted(2 * WINDOW_SAMPLES + 511);
    markers[stream_q] = 1'b1;
    slot_q = stream_q;
    note("front-end reset 512 samples into window 2");
    pulse_front_end_reset(FRONT_END_RESET_NS);
    commit_after_reset();
    wait_accepted(slot_q + WINDOW_SAMPLES + 100);
    wait_windows(complete_windows(), $realtime + cycles_ns(30000), "after the first reset");
    check_status(right_span_bit(), 1 << ST_STALE_TAPS, "after the first reset");
    check_dropped(0, 0, "after the first reset");
    clear_status();

    wait_accepted(slot_q + 4 * WINDOW_SAMPLES + 199);
    markers[stream_q] = 1'b1;
    slot_q = stream_q;
    last_q = slot_q + WINDOW_SAMPLES + 120;
    note("front-end reset 200 samples into window 4");
    pulse_front_end_reset(1000.0);
    wait_accepted(last_q);
    wait_windows(complete_windows(), $realtime + cycles_ns(30000), "after the second reset");
    check_status(right_span_bit(), 1 << ST_STALE_TAPS, "after the second reset");
    check_dropped(0, 0, "after the second reset");
  endtask

  // Front-end resets between windows (Specification, Reads ahead of the
  // samples, and Resets). The stream stops after the last sample of a window,
  // or one sample later, and fe_rst_n follows 150 or 260 core cycles after.
  // The complete window must not wait for the stream. It is sent within the
  // latency bound of the Cycle budget, counted from its last sample, with its
  // right span read as zero. After 80,000 idle cycles a stream from a slot
  // marker follows.
  task automatic test_reset_between_windows(int neighbors);
    int extra[2] = '{0, 1};
    int delay[2] = '{150, 260};
    real length[2] = '{FRONT_END_RESET_NS, 2000.0};
    int window_index[2] = '{1, 2};
    longint slot_q;
    int order;
    int checked;
    real idle_until;
    real limit_ns;
    string when;
    string name;

    start_block(neighbors, 3000, 11920);
    last_q = longint'((window_index[0] + 1) * WINDOW_SAMPLES - 1 + extra[0]);
    start_stream();

    foreach (extra[i]) begin
      wait_accepted(last_q);
      order = model.windows[model.windows.size() - 1 - extra[i]].order;
      name = $sformatf("window %0d (slot %0d, index %0d)", order, model.windows[model.windows.size() - 1 - extra[i]].slot_number,
                       model.windows[model.windows.size() - 1 - extra[i]].index);
      checked = complete_windows();
      repeat (delay[i])
        @(negedge clk);
      when = extra[i] == 0 ? "the last sample of a window" : "one sample of the next window";
      note($sformatf("front-end reset %0d cycles after %s, held %.0f ns", delay[i], when, length[i]));
      pulse_front_end_reset(length[i]);
      if (neighbors > 0)
        commit_after_reset();
      idle_until = $realtime + cycles_ns(80000);

      // the complete window goes out within the bound, without the stream
      limit_ns = written_ns[order] + cycles_ns(LATENCY_BOUND);
      while (windows_checked < checked && $realtime < limit_ns)
        @(negedge clk);
      if (windows_checked < checked)
        fail($sformatf("%s was not sent within %0d cycles of its last sample: %0d of its chips out, it waits for the stream",
                       name, LATENCY_BOUND, chips_out));
      else
        note($sformatf("%s sent %0d cycles after its last sample", name,
                       int'((window_done_ns[order] - written_ns[order]) / clk_period)));
      check_status(1 << ST_RIGHT_SPAN_MISSING, 1 << ST_STALE_TAPS | 1 << ST_COMMIT_PENDING,
                   $sformatf("after window %0d", order));
      check_dropped(0, 0, $sformatf("after window %0d", order));
      clear_status();

      // a new stream from a slot marker after 80,000 idle cycles
      while ($realtime < idle_until)
        @(negedge clk);
      slot_q = stream_q;
      markers[slot_q] = 1'b1;
      if (i + 1 < $size(extra))
        last_q = slot_q + longint'((window_index[i + 1] + 1) * WINDOW_SAMPLES - 1 + extra[i + 1]);
      else
        last_q = slot_q + WINDOW_SAMPLES + 120;
      note("stream restarts with a slot marker");
      wait_accepted(slot_q + WINDOW_SAMPLES + 100);
      wait_windows(complete_windows(), $realtime + cycles_ns(30000), "after the new slot marker");
    end

    check_status(0, 1 << ST_STALE_TAPS, "after the last new stream");
    check_dropped(0, 0, "at the end");
  endtask

  // Two windows abandoned in a row after a complete window k (Specification,
  // Windows that fall behind, and Slot markers). A marker on sample 2 of
  // window k + 1 abandons it after its first chip, and the window W1 that the
  // marker starts is abandoned a few samples in, by a second marker or by a
  // front-end reset and a stream from a slot marker. W1 is read by no window,
  // so the window W2 after it must begin in the buffer of W1, where the
  // writer would otherwise take the buffer of window k during its passes.
  // Window k is the first window of the run in the first episode, and the
  // window after W2 of the first episode in the second.
  task automatic test_double_abandon();
    int window_index[2] = '{0, 1};
    int into[2] = '{6, 20};
    bit by_reset[2] = '{1'b0, 1'b1};
    longint slot_q;
    longint marker_q;
    int order;
    string when;

    start_block(2, 3000, 11920);

    // place the markers that fall on a known sample
    slot_q = 0;
    markers[0] = 1'b1;
    foreach (into[i]) begin
      marker_q = slot_q + longint'((window_index[i] + 1) * WINDOW_SAMPLES + 2);
      markers[marker_q] = 1'b1;
      if (!by_reset[i])
        markers[marker_q + into[i]] = 1'b1;
      slot_q = marker_q + into[i];
    end
    stream_on = 1'b1;

    // name window k and W2 by their order, in which every abandoned window counts
    slot_q = 0;
    order = 0;
    foreach (into[i]) begin
      marker_q = slot_q + longint'((window_index[i] + 1) * WINDOW_SAMPLES + 2);
      order += window_index[i];
      window_role[order] = "complete before two abandoned windows";
      window_role[order + 3] = "W2, first after the abandoned windows";
      when = by_reset[i] ? $sformatf("a front-end reset %0d samples into W1", into[i])
                         : $sformatf("a second marker %0d samples into W1", into[i]);
      // The last episode clears STATUS, so its checks must end before the next marker arrives
      if (stream_q > marker_q - 2)
        fail($sformatf("the checks of the last episode ended after sample %0d, which carries the next marker", marker_q));

      // abandon W1 after its first samples
      wait_accepted(marker_q + into[i] - 1);
      note($sformatf("marker on sample 2 of window %0d, then %s", order + 1, when));
      if (by_reset[i]) begin
        markers[stream_q] = 1'b1;
        pulse_front_end_reset(FRONT_END_RESET_NS);
        commit_after_reset();
      end
      slot_q = stream_q;
      order += 3;

      // the last episode ends with W2 and the window after it complete
      if (i + 1 == $size(into)) begin
        last_q = slot_q + longint'(2 * WINDOW_SAMPLES + 120);
        wait_accepted(last_q);
      end else begin
        wait_accepted(slot_q + WINDOW_SAMPLES + 100);
      end
      wait_windows(complete_windows(), $realtime + cycles_ns(30000), $sformatf("after %s", when));
      check_status(1 << ST_MARKER_MISPLACED | right_span_bit(), 1 << ST_STALE_TAPS, $sformatf("after %s", when));
      check_dropped(0, 0, $sformatf("after %s", when));
      clear_status();
    end
  endtask

  // Two windows abandoned after window m - 1 of a slot, the first of them
  // before its first whole chip (Specification, Windows that fall behind,
  // Slot markers and Resets). Window m is abandoned with one sample by a
  // marker, or empty by a front-end reset after the stream stops. The window
  // A after it is abandoned q samples in by a second marker, which begins
  // window N. A is read by no window, so N must begin in the buffer of A. The
  // buffer after it holds window m - 2, and chip 509 of N there would take the
  // left span of window m - 1 while m_axis_tready holds that window in its
  // final pass. Window m - 1 must be sent whole after the release, with its
  // right span read as zero.
  task automatic test_empty_abandon(bit by_reset);
    int empty_index;
    int abandoned_samples;
    real reset_ns;
    int held;
    longint empty_q;
    longint marker_q;
    longint first_q;
    real resume_ns;
    string form;

    empty_index = 1;
    abandoned_samples = 40;
    reset_ns = FRONT_END_RESET_NS;
    void'($value$plusargs("m=%d", empty_index));
    void'($value$plusargs("q=%d", abandoned_samples));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if (empty_index < 1 || empty_index >= WINDOWS_PER_SLOT || abandoned_samples < 2
        || abandoned_samples >= WINDOW_SAMPLES) begin
      fail($sformatf("m = %0d and q = %0d: m must lie in 1 to 4 and q in 2 to 1,023", empty_index, abandoned_samples));
      return;
    end
    form = by_reset ? $sformatf("a front-end reset of %.0f ns", reset_ns) : "a marker on its second sample";

    start_block(2, 3000, 11920);

    // Send a whole slot first only for m = 1, whose window m - 2 is the last
    // window of that slot. For a larger m both windows lie in the first slot.
    first_q = empty_index == 1 ? longint'(SLOT_SAMPLES) : 0;
    held = int'(first_q / WINDOW_SAMPLES) + empty_index - 1;
    window_role[held - 1] = "m - 2";
    window_role[held] = "m - 1, held before two abandoned windows";
    window_role[held + 3] = "N, first after the abandoned windows";
    window_role[held + 4] = "after N";

    // place the markers that fall on a known sample
    markers[0] = 1'b1;
    markers[first_q] = 1'b1;
    empty_q = first_q + longint'(empty_index * WINDOW_SAMPLES);
    if (by_reset) begin
      last_q = empty_q - 1;
    end else begin
      marker_q = empty_q + 1;
      markers[marker_q] = 1'b1;
      markers[marker_q + abandoned_samples] = 1'b1;
      last_q = marker_q + abandoned_samples + 2 * WINDOW_SAMPLES + 120;
    end
    stream_on = 1'b1;

    // hold the output once window m - 2 is out
    if (by_reset) begin
      wait_accepted(empty_q - 1);
      repeat (1600)
        @(negedge clk);
    end else begin
      wait_accepted(empty_q - 1 + 50);
    end
    if (windows_out != held || chips_out != 0)
      fail($sformatf("m_axis_tready fell with %0d windows and %0d chips out, expected windows up to %0d (m - 2)",
                     windows_out, chips_out, held - 1));
    ready_high = 1'b0;
    note($sformatf("m_axis_tready low, window %0d (m = %0d) abandoned by %s, q = %0d", held + 1, empty_index, form,
                   abandoned_samples));

    // abandon the empty window m, then restart with a marker after 2,000 cycles
    if (by_reset) begin
      pulse_front_end_reset(reset_ns);
      resume_ns = $realtime + cycles_ns(2000);
      commit_after_reset();
      while ($realtime < resume_ns)
        @(negedge clk);
      marker_q = stream_q;
      markers[marker_q] = 1'b1;
      markers[marker_q + abandoned_samples] = 1'b1;
      last_q = marker_q + abandoned_samples + 2 * WINDOW_SAMPLES + 120;
      note("stream restarts with a slot marker");
    end

    // release 200 samples after the sample that completes chip 509 of N
    wait_accepted(marker_q + abandoned_samples + 2 * LEFT_SPAN_CHIP + 1 + 200);
    if (windows_out != held)
      fail($sformatf("window %0d (m - 1) was out before the release, so the stall did not hold it", held));
    ready_high = 1'b1;
    note("m_axis_tready high, 200 samples after chip 509 of N");

    // window m - 1, N and the window after N
    wait_accepted(last_q);
    wait_windows(complete_windows(), $realtime + cycles_ns(30000), "after the release");
    check_status(1 << ST_MARKER_MISPLACED | 1 << ST_RIGHT_SPAN_MISSING, 1 << ST_STALE_TAPS, "after the release");
    check_dropped(0, 0, "after the release");
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    real period;
    real watchdog_ns;
    int neighbors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    neighbors = 2;
    void'($value$plusargs("neighbors=%d", neighbors));
    model = new();
    generator = new(longint'(seed) * 104729);
    generator.noise = 12.0;
    note($sformatf("run %s, seed %0d, clk %.3f ns, %0d lanes", test_name, seed, clk_period, LANES));

    case (test_name)
      "abort": watchdog_ns = 3.5e6;
      "reset_between_windows": watchdog_ns = 3.5e6;
      default: watchdog_ns = 3.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish in %.1f ms", test_name, watchdog_ns / 1.0e6));
        $display("BENCH FAIL: watchdog");
        $error("bench failed");
        $finish;
      end
    join_none

    case (test_name)
      "abort": test_abort();
      "late_marker": test_late_marker();
      "early_marker": test_early_marker();
      "reset_in_window": test_reset_in_window();
      "reset_between_windows": test_reset_between_windows(neighbors);
      "double_abandon": test_double_abandon();
      "empty_abandon_marker": test_empty_abandon(1'b0);
      "empty_abandon_reset": test_empty_abandon(1'b1);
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
