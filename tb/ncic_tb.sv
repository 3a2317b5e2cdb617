// NCIC top-level testbench

`timescale 1ns/1ps

module ncic_tb;
  import ncic_pkg::LANES;
  import ncic_pkg::SCAN_CHAINS;
  import ncic_model::*;
  import ncic_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SLOT = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_SATURATED = 8'h05;
  localparam logic [7:0] REG_NEIGHBORS = 8'h10;
  localparam logic [7:0] REG_ACTIVE = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4E434943;
  localparam logic [7:0] NODE_ADDRESS = 8'h01;

  // STATUS bits
  localparam int ST_COMMIT_PENDING = 0;
  localparam int ST_NO_TAPS = 1;
  localparam int ST_STALE_TAPS = 2;
  localparam int ST_TAP_SET_ERROR = 3;
  localparam int ST_WINDOW_DROPPED = 4;
  localparam int ST_WINDOW_ABORTED = 5;
  localparam int ST_MARKER_MISSING = 6;
  localparam int ST_MARKER_MISPLACED = 7;
  localparam int ST_RIGHT_SPAN_MISSING = 8;
  localparam int ST_COMMIT_IGNORED = 9;
  localparam int ST_SAMPLE_OVERFLOW = 10;
  localparam int ST_SUBTRACT_SATURATED = 11;
  localparam int STICKY_BITS = 'hFFE;

  // minimum reset lengths and port recovery, from the Interface document
  localparam real CORE_RESET_NS = 100.0;
  localparam real FRONT_END_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 150.0;
  localparam int RECOVERY_CYCLES = 4;
  localparam int RING_LATENCY = 12;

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
  logic m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state and reporting

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint unsigned random_state = 1;
  real watchdog_ns = 3.0e6;

  ncic_reference model;
  stream_generator generator;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = mix(random_state);
    return limit == 0 ? 0 : int'(random_state % limit);
  endfunction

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

  task automatic finish_bench();
    if (model.assertion_errors != 0)
      fail($sformatf("%0d model assertions failed", model.assertion_errors));
    note($sformatf("%0d windows compared, %0d saturated words in the model, %0d errors", windows_checked,
                   model.saturated_words, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic real cycles_ns(real cycles);
    return cycles * clk_period;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks with random phases

  function automatic real start_phase(int which, real period);
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return real'(mix(longint'(value) * 31 + which) % 1000) / 1000.0 * period;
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
  // Resets

  int core_epoch = 0;
  int ring_epoch = 0;
  real core_assert_time = 0.0;
  real front_end_assert_time = 0.0;
  int ring_edges_since_release = 0;
  int clk_edges_since_release = 0;
  int fe_edges_since_release = 0;

  always @(posedge clk)
    clk_edges_since_release = rst_n ? clk_edges_since_release + 1 : 0;

  always @(posedge fe_clk)
    fe_edges_since_release = (rst_n && fe_rst_n) ? fe_edges_since_release + 1 : 0;

  always @(posedge ring_clk)
    ring_edges_since_release = ring_rst_n ? ring_edges_since_release + 1 : 0;

  // Bench state that a core reset clears
  function automatic void core_reset_asserted();
    core_epoch++;
    checker_flush();
    model.core_reset();
    taps_bounds.delete();
    config_bounds.delete();
    update_bounds();
    commit_pending = 1'b0;
    taps_pending = 1'b0;
    taps_bank_full = 1'b0;
    shadow = new();
    active_config = new();
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_asserted();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  task automatic assert_front_end_reset();
    fe_rst_n = 1'b0;
    front_end_assert_time = $realtime;
    model.front_end_reset();
    stream_realign();
  endtask

  task automatic release_front_end_reset();
    fe_rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_epoch++;
    ring_lose_frames();
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic pulse_front_end_reset(real length_ns);
    assert_front_end_reset();
    #(length_ns);
    release_front_end_reset();
  endtask

  task automatic pulse_ring_reset(real length_ns);
    assert_ring_reset();
    #(length_ns);
    release_ring_reset();
  endtask

  // Ports stay closed in reset and open again within four cycles of their own clock
  always @(negedge clk) begin
    if (!rst_n && $realtime > core_assert_time) begin
      if (taps_ready !== 1'b0)
        fail("taps_ready is not low in core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low in core reset");
    end
    if (rst_n && clk_edges_since_release == RECOVERY_CYCLES && !taps_bank_full && taps_ready !== 1'b1)
      fail($sformatf("taps_ready is not high %0d clk cycles after core reset", RECOVERY_CYCLES));
  end

  always @(negedge fe_clk) begin
    if (((!rst_n && $realtime > core_assert_time) || (!fe_rst_n && $realtime > front_end_assert_time)) && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not low in reset");
    if (rst_n && fe_rst_n && fe_edges_since_release == RECOVERY_CYCLES && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is not high %0d fe_clk cycles after reset", RECOVERY_CYCLES));
  end

  // ---------------------------------------------------------------------------
  // Sample stream

  bit stream_enable = 1'b0;
  bit stream_burst = 1'b0;
  bit stream_jitter = 1'b1;
  longint stream_q = 0;
  longint next_marker_q = 0;
  longint skip_marker_q = -1;
  longint force_marker_q = -1;
  int junk_samples = 0;
  longint pause_after_q = -1;
  real pause_ns = 0.0;
  real last_sample_time[int];
  bit tready_low_outside_reset = 1'b0;
  cell_signal slot_cells[int][$];
  logic [23:0] typed_samples[longint];

  // After a reset the stream sends some junk, then the next marker realigns it
  function automatic void stream_realign();
    junk_samples = 3 + random_below(40);
  endfunction

  function automatic void next_sample(output logic [23:0] data, output logic user, output longint q);
    user = 1'b0;
    q = -1;
    if (junk_samples > 0) begin
      junk_samples--;
      data = 24'(random_below(1 << 24));
      return;
    end
    if (stream_q % SLOT_SAMPLES == 0 && slot_cells.exists(int'(stream_q / SLOT_SAMPLES)))
      generator.cells = slot_cells[int'(stream_q / SLOT_SAMPLES)];
    if (stream_q == skip_marker_q) begin
      next_marker_q = stream_q + SLOT_SAMPLES;
    end else if (stream_q == next_marker_q || stream_q == force_marker_q) begin
      user = 1'b1;
      next_marker_q = stream_q + SLOT_SAMPLES;
    end
    data = typed_samples.exists(stream_q) ? typed_samples[stream_q] : generator.sample(stream_q);
    q = stream_q;
    stream_q++;
  endfunction

  // Offer one sample every four fe_clk cycles on average, with some jitter
  bit resets_high_at_fe_edge = 1'b0;
  event sample_handshake;
  event offer_now;
  bit offer_requested = 1'b0;

  always @(offer_now)
    offer_requested = 1'b1;

  always @(posedge fe_clk)
    resets_high_at_fe_edge = rst_n && fe_rst_n;

  initial begin : sample_driver
    int credit;
    int threshold;
    bit offering;
    bit accepting;
    longint offered_q;
    real pause_until;
    credit = 0;
    threshold = 4;
    offering = 1'b0;
    accepting = 1'b0;
    pause_until = 0.0;
    forever begin
      @(negedge fe_clk);
      if (accepting) begin
        if (resets_high_at_fe_edge) begin
          sample_accepted(s_axis_tdata, s_axis_tuser, $realtime - fe_period / 2.0);
          -> sample_handshake;
        end
        offering = 1'b0;
        if (offered_q >= 0 && offered_q == pause_after_q) begin
          pause_until = $realtime + pause_ns;
          pause_after_q = -1;
        end
      end
      if (stream_enable && $realtime >= pause_until && credit < 64)
        credit++;
      if (!offering && stream_enable && $realtime >= pause_until && (stream_burst || offer_requested || credit >= threshold)) begin
        logic [23:0] data;
        logic user;
        offer_requested = 1'b0;
        credit = stream_burst ? 0 : (credit >= 4 ? credit - 4 : 0);
        threshold = stream_jitter ? 4 + int'(random_below(3)) : 4;
        next_sample(data, user, offered_q);
        s_axis_tdata = data;
        s_axis_tuser = user;
        offering = 1'b1;
      end
      s_axis_tvalid = offering;
      if (offering && rst_n && fe_rst_n && fe_edges_since_release > RECOVERY_CYCLES && !s_axis_tready)
        tready_low_outside_reset = 1'b1;
      accepting = offering && s_axis_tready;
    end
  end

  function automatic void sample_accepted(logic [23:0] data, logic user, real time_ns);
    model.push_sample(data, user);
    if (model.last_completed != null)
      last_sample_time[model.last_completed.slot * WINDOWS_PER_SLOT + model.last_completed.index] = time_ns;
  endfunction

  // Wait until the stream has delivered a sample of a slot count and window
  task automatic wait_input(int slot, int sample_in_slot);
    while (model.slot_count < slot || (model.slot_count == slot && model.samples_in_slot < sample_in_slot))
      @(negedge fe_clk);
  endtask

  // Time at which the last sample of a window was accepted, waiting for it
  task automatic wait_window_written(int slot, int index, output real time_ns);
    while (!last_sample_time.exists(slot * WINDOWS_PER_SLOT + index))
      @(negedge fe_clk);
    time_ns = last_sample_time[slot * WINDOWS_PER_SLOT + index];
  endtask

  // ---------------------------------------------------------------------------
  // Chip output and comparison

  typedef struct {
    logic [31:0] data;
    logic last;
    logic user;
    real time_ns;
  } chip_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 70;
  chip_t chips[$];
  chip_t group[WINDOW_CHIPS];
  int group_count = 0;
  int flush_generation = 0;
  int windows_checked = 0;
  int zero_windows_seen = 0;
  int aborted_seen = 0;
  int dropped_seen = 0;
  bit allow_overrun = 1'b0;
  bit checking = 1'b1;
  int worst_latency = 0;
  bit latency_valid = 1'b1;
  int mismatch_reports = 0;
  event chip_event;
  event window_event;

  initial begin : output_monitor
    bit stalled;
    logic [33:0] stalled_value;
    stalled = 1'b0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = random_below(100) < ready_percent;
        default: m_axis_tready = 1'b0;
      endcase
      if (stalled && rst_n) begin
        if (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != stalled_value)
          fail("m_axis changed while it waited for m_axis_tready");
      end
      stalled = rst_n && m_axis_tvalid && !m_axis_tready;
      stalled_value = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (rst_n && m_axis_tvalid && m_axis_tready) begin
        chip_t chip;
        chip.data = m_axis_tdata;
        chip.last = m_axis_tlast;
        chip.user = m_axis_tuser;
        chip.time_ns = $realtime + clk_period / 2.0;
        chips.push_back(chip);
        -> chip_event;
      end
    end
  end

  // Compare a received group of chips with an expected window
  typedef enum int {
    MATCH_EXACT,
    MATCH_ABORTED,
    MATCH_NONE
  } match_t;

  function automatic match_t compare_window(expected_window expected, int count, output int first_difference);
    int prefix;
    bit rest_zero;
    first_difference = -1;
    prefix = 0;
    while (prefix < count && group[prefix].data == (expected.zeros ? 32'h0 : expected.chip[prefix]))
      prefix++;
    if (prefix < count)
      first_difference = prefix;
    if (count == WINDOW_CHIPS && prefix == WINDOW_CHIPS)
      return MATCH_EXACT;
    rest_zero = 1'b1;
    for (int n = prefix; n < count; n++)
      if (group[n].data != 32'h0)
        rest_zero = 1'b0;
    return (count == WINDOW_CHIPS && rest_zero) ? MATCH_ABORTED : MATCH_NONE;
  endfunction

  function automatic void check_flags(expected_window expected, int count);
    for (int n = 0; n < count; n++) begin
      if (group[n].last !== (n == WINDOW_CHIPS - 1))
        fail($sformatf("window %0d (slot %0d, index %0d) chip %0d: m_axis_tlast is %0b", expected.order,
                       expected.slot_number, expected.index, n, group[n].last));
      if (group[n].user !== (n == 0 && expected.index == 0))
        fail($sformatf("window %0d (slot %0d, index %0d) chip %0d: m_axis_tuser is %0b", expected.order,
                       expected.slot_number, expected.index, n, group[n].user));
    end
  endfunction

  function automatic void report_mismatch(expected_window expected, int count, int first_difference);
    int differing;
    differing = 0;
    for (int n = 0; n < count; n++)
      if (group[n].data != (expected.zeros ? 32'h0 : expected.chip[n]))
        differing++;
    fail($sformatf("window %0d (slot count %0d, slot %0d, index %0d%s): %0d of %0d chips differ, first chip %0d expected %08h got %08h",
                   expected.order, expected.slot, expected.slot_number, expected.index, expected.zeros ? ", zeros" : "",
                   differing, count, first_difference, expected.zeros ? 32'h0 : expected.chip[first_difference],
                   group[first_difference].data));
    if (mismatch_reports < 3) begin
      mismatch_reports++;
      for (int n = first_difference; n < first_difference + 8 && n < count; n++)
        $display("            chip %3d expected %08h got %08h", n, expected.zeros ? 32'h0 : expected.chip[n], group[n].data);
    end
  endfunction

  // Match one received window, letting the model drop windows where the run allows it
  task automatic check_group(int count);
    expected_window expected;
    match_t match;
    int first_difference;
    forever begin
      expected = null;
      while (expected == null) begin
        expected = model.peek_expected();
        if (expected == null)
          @(negedge clk);
      end
      match = compare_window(expected, count, first_difference);
      if (match == MATCH_EXACT || (match == MATCH_ABORTED && count == WINDOW_CHIPS && (allow_overrun || expected.zeros))) begin
        check_flags(expected, count);
        if (match == MATCH_ABORTED && !expected.zeros) begin
          aborted_seen++;
          note($sformatf("window %0d (slot %0d, index %0d) aborted after %0d chips", expected.order,
                         expected.slot_number, expected.index, first_difference));
        end else begin
          record_latency(expected);
        end
        if (expected.zeros)
          zero_windows_seen++;
        windows_checked++;
        -> window_event;
        note($sformatf("window %0d (slot %0d, index %0d) matches%s%s%s", expected.order, expected.slot_number,
                       expected.index, expected.zeros ? ", zeros" : "",
                       expected.cpich_residual_ppm[0] >= 0 ?
                       $sformatf(", CPICH residual %0d and %0d ppm", expected.cpich_residual_ppm[0], expected.cpich_residual_ppm[1]) : "",
                       expected.saturated_words > 0 ? $sformatf(", %0d saturated words", expected.saturated_words) : ""));
        model.pop_expected();
        return;
      end
      if (allow_overrun && model.undo_as_dropped()) begin
        dropped_seen++;
        note($sformatf("window %0d (slot %0d, index %0d) was dropped", expected.order, expected.slot_number, expected.index));
        continue;
      end
      if (count != WINDOW_CHIPS)
        fail($sformatf("window %0d (slot %0d, index %0d) has %0d chips", expected.order, expected.slot_number,
                       expected.index, count));
      else
        report_mismatch(expected, count, first_difference);
      check_flags(expected, count);
      windows_checked++;
      -> window_event;
      model.pop_expected();
      return;
    end
  endtask

  function automatic void record_latency(expected_window expected);
    int key;
    int latency;
    key = expected.slot * WINDOWS_PER_SLOT + expected.index;
    if (!last_sample_time.exists(key) || !latency_valid)
      return;
    latency = int'((group[WINDOW_CHIPS - 1].time_ns - last_sample_time[key]) / clk_period + 0.5);
    if (latency > worst_latency)
      worst_latency = latency;
  endfunction

  // Compare the chips of a window that a core reset cut short as a prefix
  function automatic void checker_flush();
    expected_window expected;
    int first_difference;
    while (chips.size() > 0 && group_count < WINDOW_CHIPS)
      group[group_count++] = chips.pop_front();
    chips.delete();
    if (group_count > 0) begin
      expected = model.peek_expected();
      if (expected != null) begin
        void'(compare_window(expected, group_count, first_difference));
        if (first_difference >= 0)
          fail($sformatf("window %0d cut by core reset: chip %0d of %0d differs", expected.order, first_difference, group_count));
        else
          note($sformatf("window %0d cut by core reset after %0d matching chips", expected.order, group_count));
      end
    end
    group_count = 0;
    flush_generation++;
    -> chip_event;
  endfunction

  initial begin : window_checker
    int generation;
    forever begin
      generation = flush_generation;
      group_count = 0;
      while (group_count < WINDOW_CHIPS) begin
        while (chips.size() == 0 && generation == flush_generation)
          @(chip_event);
        if (generation != flush_generation)
          break;
        group[group_count] = chips.pop_front();
        group_count++;
        if (group[group_count - 1].last)
          break;
      end
      if (generation == flush_generation) begin
        if (checking)
          check_group(group_count);
        group_count = 0;
      end
    end
  end

  task automatic wait_windows(int count);
    while (windows_checked < count)
      @(window_event);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  typedef struct {
    bit valid;
    logic [7:0] data;
    int frame;
    int index;
    bit check;
    bit in_reset;
    int arrival_edge;
    int epoch;
  } ring_byte_t;

  class ring_frame;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [7:0] out_byte[8] = '{default: 8'h00};
    bit lost = 1'b0;
    bit finished = 1'b0;
    real last_in_ns = 0.0;
    real last_out_ns = 0.0;

    function logic [31:0] read_data();
      return {out_byte[6], out_byte[5], out_byte[4], out_byte[3]};
    endfunction

    function bit done();
      return !lost && out_byte[7] == 8'h01;
    endfunction

    function bit error();
      return !lost && out_byte[7] == 8'h02;
    endfunction
  endclass

  ring_byte_t ring_queue[$];
  ring_byte_t ring_history[$];
  ring_frame frames[int];
  int next_frame = 0;
  semaphore ring_lock = new(1);
  int ring_bytes_checked = 0;

  function automatic ring_byte_t ring_idle();
    ring_byte_t entry;
    entry.valid = 1'b0;
    entry.data = '0;
    entry.frame = -1;
    entry.index = 0;
    entry.check = 1'b0;
    return entry;
  endfunction

  function automatic void ring_lose_frames();
    ring_queue.delete();
    foreach (frames[id])
      if (!frames[id].finished) begin
        frames[id].lost = 1'b1;
        frames[id].finished = 1'b1;
      end
  endfunction

  function automatic void ring_frame_lost(ring_byte_t entry);
    if (entry.frame >= 0 && frames.exists(entry.frame)) begin
      frames[entry.frame].lost = 1'b1;
      if (entry.index == 7)
        frames[entry.frame].finished = 1'b1;
    end
  endfunction

  // Check one byte at the output against the byte sent twelve cycles earlier
  function automatic void ring_check_output(ring_byte_t entry);
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low in ring reset");
      return;
    end
    if (entry.epoch != ring_epoch) begin
      if (ring_out_valid !== 1'b0)
        fail("a byte lost in a ring reset came out of the node");
      ring_frame_lost(entry);
      return;
    end
    if (entry.in_reset || entry.arrival_edge < RECOVERY_CYCLES) begin
      ring_frame_lost(entry);
      return;
    end
    if (ring_out_valid !== entry.valid) begin
      fail($sformatf("ring_out_valid is %0b, expected %0b twelve cycles after the input", ring_out_valid, entry.valid));
      return;
    end
    if (!entry.valid)
      return;
    ring_bytes_checked++;
    if (entry.check && ring_out_data !== entry.data)
      fail($sformatf("ring byte %0d of frame %0d changed from %02h to %02h", entry.index, entry.frame, entry.data, ring_out_data));
    if (entry.frame >= 0 && frames.exists(entry.frame)) begin
      frames[entry.frame].out_byte[entry.index] = ring_out_data;
      if (entry.index == 7) begin
        frames[entry.frame].last_out_ns = $realtime;
        frames[entry.frame].finished = 1'b1;
      end
    end
  endfunction

  initial begin : ring_driver
    ring_byte_t entry;
    forever begin
      @(negedge ring_clk);
      if (ring_history.size() >= RING_LATENCY)
        ring_check_output(ring_history.pop_front());
      entry = ring_queue.size() > 0 ? ring_queue.pop_front() : ring_idle();
      entry.in_reset = !ring_rst_n;
      entry.arrival_edge = ring_rst_n ? ring_edges_since_release + 1 : 0;
      entry.epoch = ring_epoch;
      ring_in_valid = entry.valid;
      ring_in_data = entry.valid ? entry.data : 8'(random_below(256));
      if (entry.frame >= 0 && frames.exists(entry.frame)) begin
        if (entry.index == 7)
          frames[entry.frame].last_in_ns = $realtime + ring_period / 2.0;
      end
      ring_history.push_back(entry);
    end
  end

  // Queue bytes; frame is -1 for bytes that must pass unchanged
  function automatic void ring_queue_bytes(logic [7:0] bytes[$], int frame, bit write);
    foreach (bytes[i]) begin
      ring_byte_t entry;
      entry.valid = 1'b1;
      entry.data = bytes[i];
      entry.frame = frame;
      entry.index = i;
      entry.check = frame < 0 || i < 3 || (write && i < 7);
      ring_queue.push_back(entry);
    end
  endfunction

  function automatic void ring_queue_gap(int cycles);
    repeat (cycles)
      ring_queue.push_back(ring_idle());
  endfunction

  // One access of this node, waiting for its response byte
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output ring_frame frame);
    logic [7:0] bytes[$];
    int id;
    ring_lock.get(1);
    frame = new();
    frame.write = write;
    frame.address = address;
    frame.data = data;
    id = next_frame++;
    frames[id] = frame;
    bytes = '{NODE_ADDRESS, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    ring_queue_bytes(bytes, id, write);
    ring_queue_gap(1);
    while (!frame.finished)
      @(negedge ring_clk);
    frames.delete(id);
    ring_lock.put(1);
  endtask

  task automatic wait_ring_up();
    while (!ring_rst_n)
      @(negedge ring_clk);
    while (ring_edges_since_release < RECOVERY_CYCLES + 2)
      @(negedge ring_clk);
  endtask

  // Read with retry after a frame lost in a ring reset; ok is 0 on ERROR
  task automatic ring_read(logic [7:0] address, output logic [31:0] value, output bit ok);
    ring_frame frame;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_ring_up();
      ring_access(1'b0, address, 32'h0, frame);
      if (!frame.lost)
        break;
    end
    ok = frame.done();
    value = frame.read_data();
    if (frame.error() && value != 32'h0)
      fail($sformatf("read of %02h ended with ERROR but returned %08h", address, value));
    if (!frame.done() && !frame.error())
      fail($sformatf("read of %02h returned response byte %02h", address, frame.out_byte[7]));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, output bit ok);
    ring_frame frame;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_ring_up();
      ring_access(1'b1, address, value, frame);
      if (!frame.lost)
        break;
    end
    ok = frame.done();
    if (!frame.done() && !frame.error())
      fail($sformatf("write of %02h returned response byte %02h", address, frame.out_byte[7]));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] care, string what);
    logic [31:0] value;
    bit ok;
    ring_read(address, value, ok);
    if (!ok)
      fail($sformatf("read of %s did not return DONE", what));
    else if ((value & care) != (expected & care))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, value, expected, care));
  endtask

  task automatic write_checked(logic [7:0] address, logic [31:0] value);
    bit ok;
    ring_write(address, value, ok);
    if (!ok)
      fail($sformatf("write of %02h did not return DONE", address));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and commit

  configuration shadow = new();
  configuration active_config = new();
  bit commit_pending = 1'b0;
  int config_bounds[$];
  int taps_bounds[$];
  int commits_resolved = 0;

  function automatic void update_bounds();
    int lowest;
    lowest = 1 << 30;
    foreach (config_bounds[i])
      if (config_bounds[i] < lowest)
        lowest = config_bounds[i];
    model.config_final_below = lowest;
    lowest = 1 << 30;
    foreach (taps_bounds[i])
      if (taps_bounds[i] < lowest)
        lowest = taps_bounds[i];
    model.taps_final_below = lowest;
  endfunction

  function automatic void remove_bound(ref int bounds[$], input int value);
    foreach (bounds[i])
      if (bounds[i] == value) begin
        bounds.delete(i);
        break;
      end
    update_bounds();
  endfunction

  // Lowest slot a commit or tap set made now can take effect in
  // Once the writer has begun window 2 of a slot, or the stream has lost its
  // alignment after a reset, the start of the current slot lies behind
  function automatic int activation_floor();
    if (model.slot_count < 0)
      return 0;
    if (!model.aligned)
      return model.slot_count + 1;
    return model.slot_count + (model.samples_in_slot > 2 * WINDOW_SAMPLES ? 1 : 0);
  endfunction

  // Latest slot with this number whose window 0 was written before an observation
  function automatic int slot_from_number(int number, int floor, real observed);
    int best;
    best = -1;
    foreach (model.windows[i])
      if (model.windows[i].slot >= floor && model.windows[i].slot_number == number && model.windows[i].index == 0 &&
          model.windows[i].complete)
        if (last_sample_time.exists(model.windows[i].slot * WINDOWS_PER_SLOT))
          if (last_sample_time[model.windows[i].slot * WINDOWS_PER_SLOT] < observed && model.windows[i].slot > best)
            best = model.windows[i].slot;
    return best;
  endfunction

  function automatic logic [31:0] register_value(configuration cfg, int index);
    case (index)
      0: return 32'(cfg.neighbors & 3);
      1: return 32'(cfg.code[0] & 'h1FFF);
      2: return 32'(cfg.position[0] & 'hFFFF);
      3: return 32'(cfg.mask[0] & 'hFFFF);
      4: return 32'(cfg.scale[0] & 'hFF);
      5: return 32'(cfg.code[1] & 'h1FFF);
      6: return 32'(cfg.position[1] & 'hFFFF);
      7: return 32'(cfg.mask[1] & 'hFFFF);
      default: return 32'(cfg.scale[1] & 'hFF);
    endcase
  endfunction

  function automatic void set_register(configuration cfg, int index, logic [31:0] value);
    case (index)
      0: cfg.neighbors = int'(value[1:0]);
      1: cfg.code[0] = int'(value[12:0]);
      2: cfg.position[0] = int'(value[15:0]);
      3: cfg.mask[0] = int'(value[15:0]);
      4: cfg.scale[0] = int'(value[7:0]);
      5: cfg.code[1] = int'(value[12:0]);
      6: cfg.position[1] = int'(value[15:0]);
      7: cfg.mask[1] = int'(value[15:0]);
      default: cfg.scale[1] = int'(value[7:0]);
    endcase
  endfunction

  // Write the shadows that differ from the wanted configuration
  task automatic write_shadows(configuration cfg);
    for (int index = 0; index < 9; index++)
      if (register_value(cfg, index) != register_value(shadow, index)) begin
        write_checked(REG_NEIGHBORS + 8'(index), register_value(cfg, index));
        set_register(shadow, index, register_value(cfg, index));
      end
  endtask

  task automatic check_active(configuration cfg, string when);
    for (int index = 0; index < 9; index++)
      read_expect(REG_ACTIVE + 8'(index), register_value(cfg, index), 32'hFFFFFFFF,
                  $sformatf("active register %02h %s", REG_ACTIVE + index, when));
  endtask

  // Commit the shadows and follow the pending set until it takes effect; a
  // commit made while the bench knows one is pending must be ignored
  task automatic commit(output ring_frame frame);
    configuration snapshot;
    int floor;
    int epoch;
    bit expect_ignored;
    snapshot = shadow.copy();
    floor = activation_floor();
    epoch = core_epoch;
    expect_ignored = commit_pending;
    if (!expect_ignored) begin
      config_bounds.push_back(floor);
      update_bounds();
    end
    ring_access(1'b1, REG_CONTROL, 32'h1, frame);
    if (!frame.done()) begin
      fail("commit write did not return DONE");
      if (!expect_ignored)
        remove_bound(config_bounds, floor);
      return;
    end
    if (expect_ignored) begin
      logic [31:0] status;
      bit ok;
      ring_read(REG_STATUS, status, ok);
      if (!status[ST_COMMIT_IGNORED])
        fail("a commit while another was pending did not set COMMIT_IGNORED");
      return;
    end
    commit_pending = 1'b1;
    fork
      follow_commit(snapshot, floor, epoch, frame.last_in_ns, frame.last_out_ns);
    join_none
  endtask

  real swap_times[$];

  task automatic follow_commit(configuration cfg, int floor, int epoch, real frame_in_ns, real frame_out_ns);
    logic [31:0] status;
    logic [31:0] slot;
    bit ok;
    int number;
    int activated;
    real observed;
    forever begin
      ring_read(REG_STATUS, status, ok);
      observed = $realtime;
      if (epoch != core_epoch)
        return;
      if (ok && !status[ST_COMMIT_PENDING])
        break;
      #(cycles_ns(100));
    end
    ring_read(REG_SLOT, slot, ok);
    if (epoch != core_epoch)
      return;
    number = int'(slot[11:8]);
    activated = slot_from_number(number, floor, observed);
    if (activated < 0) begin
      fail($sformatf("COMMIT_SLOT %0d matches no slot since slot count %0d", number, floor));
      activated = floor;
    end
    note($sformatf("commit took effect at slot %0d (slot count %0d): %s", number, activated, cfg.image()));
    check_commit_timing(activated, frame_in_ns, frame_out_ns);
    model.schedule_config(activated, cfg);
    active_config = cfg;
    commits_resolved++;
    commit_pending = 1'b0;
    remove_bound(config_bounds, floor);
  endtask

  // Tap bank swap seen between the last samples of windows 0 and 1 of a slot
  function automatic real swap_of_slot(int slot);
    real start;
    real limit;
    if (!last_sample_time.exists(slot * WINDOWS_PER_SLOT))
      return -1.0;
    start = last_sample_time[slot * WINDOWS_PER_SLOT];
    limit = last_sample_time.exists(slot * WINDOWS_PER_SLOT + 1) ? last_sample_time[slot * WINDOWS_PER_SLOT + 1] : start + 2.0e5;
    foreach (swap_times[i])
      if (swap_times[i] >= start && swap_times[i] < limit)
        return swap_times[i];
    return -1.0;
  endfunction

  // The pending set takes effect at the first processing slot start after the
  // commit, which is performed between its last byte in and its response out
  function automatic void check_commit_timing(int activated, real frame_in_ns, real frame_out_ns);
    real swap;
    if (!last_sample_time.exists(activated * WINDOWS_PER_SLOT))
      fail($sformatf("commit took effect at slot count %0d before its window 0 was written", activated));
    swap = swap_of_slot(activated);
    if (swap > 0.0 && frame_in_ns > swap)
      fail($sformatf("commit performed after the slot start of slot count %0d took effect there", activated));
    swap = swap_of_slot(activated - 1);
    if (swap > 0.0 && frame_out_ns < swap - cycles_ns(12))
      fail($sformatf("commit performed before the slot start of slot count %0d took effect one slot later", activated - 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Tap link

  bit taps_pending = 1'b0;
  bit taps_bank_full = 1'b0;
  int tap_sets_resolved = 0;

  // Send words with taps_last as given; spacing is the idle cycles between words
  task automatic send_tap_words(logic [31:0] words[$], bit lasts[$], int spacing);
    foreach (words[i]) begin
      @(negedge clk);
      taps_valid = 1'b1;
      taps_data = words[i];
      taps_last = lasts[i];
      while (!taps_ready)
        @(negedge clk);
      @(posedge clk);
      @(negedge clk);
      taps_valid = 1'b0;
      taps_last = 1'b0;
      repeat (spacing)
        @(negedge clk);
    end
  endtask

  // Send a full set and follow it until it becomes active
  task automatic send_taps(tap_set taps, int spacing);
    logic [31:0] words[$];
    bit lasts[$];
    int floor;
    int epoch;
    for (int w = 0; w < TAP_SET_WORDS; w++) begin
      words.push_back(taps.word[w]);
      lasts.push_back(w == TAP_SET_WORDS - 1);
    end
    floor = activation_floor();
    epoch = core_epoch;
    taps_bounds.push_back(floor);
    update_bounds();
    send_tap_words(words, lasts, spacing);
    if (epoch != core_epoch)
      return;
    taps_pending = 1'b1;
    taps_bank_full = 1'b1;
    fork
      follow_taps(taps, floor, epoch);
    join_none
  endtask

  task automatic follow_taps(tap_set taps, int floor, int epoch);
    logic [31:0] slot;
    bit ok;
    int number;
    int activated;
    real rise;
    repeat (2)
      @(negedge clk);
    if (epoch != core_epoch)
      return;
    if (taps_ready)
      fail("taps_ready stays high while the inactive bank holds a complete set");
    while (!taps_ready && epoch == core_epoch)
      @(negedge clk);
    if (epoch != core_epoch)
      return;
    rise = $realtime;
    swap_times.push_back(rise);
    taps_bank_full = 1'b0;
    ring_read(REG_SLOT, slot, ok);
    if (epoch != core_epoch)
      return;
    number = int'(slot[3:0]);
    activated = slot_from_number(number, floor, rise);
    if (activated < 0) begin
      fail($sformatf("slot %0d after the tap bank swap matches no slot since slot count %0d", number, floor));
      activated = floor;
    end
    if (slot[6:4] != 3'd0 && !allow_overrun)
      fail($sformatf("the tap banks swapped while window %0d of slot %0d was processed", slot[6:4], number));
    if (!last_sample_time.exists(activated * WINDOWS_PER_SLOT) || rise < last_sample_time[activated * WINDOWS_PER_SLOT])
      fail($sformatf("the tap banks swapped before window 0 of slot count %0d was written", activated));
    else if (!allow_overrun && last_sample_time.exists(activated * WINDOWS_PER_SLOT + 1) &&
             rise > last_sample_time[activated * WINDOWS_PER_SLOT + 1])
      fail($sformatf("the tap banks swapped only after window 1 of slot count %0d was written", activated));
    note($sformatf("tap set active from slot %0d (slot count %0d)", number, activated));
    model.schedule_taps(activated, taps);
    tap_sets_resolved++;
    taps_pending = 1'b0;
    remove_bound(taps_bounds, floor);
  endtask

  // ---------------------------------------------------------------------------
  // Status

  // Every bit outside must and may has to read zero, SUBTRACT_SATURATED
  // included, so a run where no subtraction may saturate leaves bit 11 out.
  task automatic check_status(int must, int may, string when);
    logic [31:0] value;
    bit ok;
    ring_read(REG_STATUS, value, ok);
    if (!ok) begin
      fail($sformatf("STATUS read %s did not return DONE", when));
      return;
    end
    note($sformatf("STATUS %s: %03h", when, value));
    if ((int'(value) & must) != must)
      fail($sformatf("STATUS %s is %03h, bits %03h should be set", when, value, must));
    if ((int'(value) & ~(must | may)) != 0)
      fail($sformatf("STATUS %s is %03h, bits %03h should be clear", when, value, int'(value) & ~(must | may)));
  endtask

  task automatic clear_status();
    write_checked(REG_STATUS, STICKY_BITS);
  endtask

  task automatic check_dropped(string when);
    read_expect(REG_DROPPED, {16'(aborted_seen), 16'(dropped_seen)}, 32'hFFFFFFFF, $sformatf("DROPPED %s", when));
  endtask

  // SATURATED against the model; only valid while no saturated word can be in flight
  task automatic check_saturated(string when);
    logic [31:0] value;
    bit ok;
    ring_read(REG_SATURATED, value, ok);
    if (!ok) begin
      fail($sformatf("SATURATED read %s did not return DONE", when));
      return;
    end
    note($sformatf("SATURATED %s: %0d, model %0d", when, value, model.saturated_count()));
    if (value != 32'(model.saturated_count()))
      fail($sformatf("SATURATED %s is %08h, the model counts %0d", when, value, model.saturated_count()));
  endtask

  // ---------------------------------------------------------------------------
  // Slot plans

  class slot_plan;
    configuration cfg;
    tap_set taps;
    cell_signal cells[$];
  endclass

  slot_plan plans[$];

  // Configuration and taps for slot 0 go in before the first marker, later ones in the middle of the slot before
  task automatic apply_plan(int slot, slot_plan plan);
    ring_frame frame;
    if (plan.cells.size() > 0)
      slot_cells[slot] = plan.cells;
    if (plan.cfg != null) begin
      bit differs;
      differs = 1'b0;
      for (int index = 0; index < 9; index++)
        if (register_value(plan.cfg, index) != register_value(shadow, index))
          differs = 1'b1;
      if (differs || slot == 0) begin
        write_shadows(plan.cfg);
        commit(frame);
      end
    end
    if (plan.taps != null)
      send_taps(plan.taps, 0);
  endtask

  task automatic run_plans(int first_slot);
    for (int s = 1; s < plans.size(); s++) begin
      wait_input(first_slot + s - 1, 2 * WINDOW_SAMPLES + 300);
      note($sformatf("preparing slot count %0d", first_slot + s));
      while (commit_pending || taps_pending)
        @(negedge clk);
      apply_plan(s, plans[s]);
    end
  endtask

  // Power up, configure slot 0 and start the stream
  task automatic power_up();
    #(RING_RESET_NS + 50.0 + real'(random_below(1000)) / 100.0);
    release_ring_reset();
    #(real'(random_below(3000)) / 100.0);
    release_core_reset();
    #(real'(random_below(3000)) / 100.0);
    release_front_end_reset();
    repeat (8)
      @(negedge ring_clk);
    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
  endtask

  task automatic start_stream();
    stream_realign();
    next_marker_q = stream_q;
    stream_enable = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Signals

  function automatic cell_signal serving_cell(int slot);
    cell_signal signal;
    signal = new(16 * 37, 0, 100 + slot);
    signal.cpich = 40.0;
    signal.pccpch = 30.0;
    signal.data = 28.0;
    signal.data_codes = '{2, 3, 5, 7, 11, 13};
    signal.two_paths(1.0, 0.0, 0.35 - 0.05 * real'(slot % 3), 0.25, 4);
    return signal;
  endfunction

  function automatic cell_signal neighbor_cell(int code, int position, int slot, real level);
    cell_signal signal;
    signal = new(code, position, 200 + code + slot);
    signal.cpich = 30.0 * level;
    signal.pccpch = 20.0 * level;
    signal.data = 22.0 * level;
    signal.data_codes = '{1, 4, 6, 9, 12};
    signal.two_paths(0.9, 0.2 * real'(slot % 2), 0.3, -0.2, 2 + 2 * (slot % 2));
    return signal;
  endfunction

  // Plan with a serving signal and the configured neighbors on the air
  function automatic slot_plan realistic_plan(configuration cfg, int slot);
    slot_plan plan;
    cell_signal serving;
    cell_signal first;
    cell_signal second;
    plan = new();
    plan.cfg = cfg;
    serving = serving_cell(slot);
    first = neighbor_cell(cfg.code[0], cfg.frame_position(0), slot, 1.0);
    second = neighbor_cell(cfg.code[1], cfg.frame_position(1), slot, 0.7);
    plan.cells = '{serving, first, second};
    plan.taps = make_taps(serving, first, second);
    return plan;
  endfunction

  function automatic configuration neighbor_config(int neighbors, int code1, int position1, int code2, int position2);
    configuration cfg;
    cfg = new();
    cfg.neighbors = neighbors;
    cfg.code = '{code1, code2};
    cfg.position = '{position1, position2};
    cfg.mask = '{'h1253, 'h1253};
    cfg.scale = '{96, 80};
    return cfg;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Two neighbors over several slots at the nominal rate, for throughput and power
  task automatic test_workload();
    configuration cfg;
    cfg = neighbor_config(2, 16 * 101 + 3, 11 * 256 + 5, 16 * 230 + 9, 7 * 256 + 11);
    for (int s = 0; s < 3; s++) begin
      configuration slot_cfg;
      slot_cfg = cfg.copy();
      plans.push_back(realistic_plan(slot_cfg, s));
    end
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    fork
      run_plans(0);
    join_none
    wait_windows(11);
    check_status(0, 0, "after the workload");
    check_dropped("after the workload");

    // no subtraction saturates at the usual scales
    if (model.saturated_words != 0)
      fail($sformatf("the model saturates %0d words at the usual scales", model.saturated_words));
    begin
      logic [31:0] status;
      bit ok;
      ring_read(REG_STATUS, status, ok);
      if (status[ST_SUBTRACT_SATURATED])
        fail("SUBTRACT_SATURATED is set after the workload");
    end
    check_saturated("after the workload");
    $display("FIGURE window_latency_cycles %0d", worst_latency);
    $display("FIGURE lanes %0d", LANES);
    if (worst_latency > (LANES == 4 ? 12000 : 15999))
      fail($sformatf("worst window latency %0d cycles exceeds the bound for %0d lanes", worst_latency, LANES));
  endtask

  // R1: a new tap set and new scrambling codes in every slot, with two, two
  // (NEIGHBORS 3), no neighbor and one; slot 1 replaces neighbor 2 alone, and
  // slot 3 positions a code generator that was idle for a slot
  task automatic test_slots();
    int counts[4] = '{2, 3, 0, 1};
    for (int s = 0; s < 4; s++) begin
      configuration cfg;
      slot_plan plan;
      cfg = neighbor_config(counts[s], 16 * (50 + 37 * (s == 1 ? 0 : s)), 4000 + 1111 * (s == 1 ? 0 : s),
                            16 * (300 + 53 * s) + 2 * s, 30000 + 777 * s);
      cfg.scale = '{64 + 40 * s, 128 - 20 * s};
      cfg.mask = '{'hFFFF >> s, 'h00FF << s};
      plan = realistic_plan(cfg, s);
      if (s == 1)
        plan.taps = random_taps(seed * 10 + s, 12000);
      plans.push_back(plan);
    end
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    fork
      run_plans(0);
    join_none
    wait_windows(16);
    if (commits_resolved != 4 || tap_sets_resolved != 4)
      fail($sformatf("%0d commits and %0d tap sets took effect, expected 4 each", commits_resolved, tap_sets_resolved));

    // The large random taps of slot 1 over-cancel, and the model says which
    // words saturate. Window 16 has the taps of a real channel and adds none.
    check_status(model.saturated_words > 0 ? 1 << ST_SUBTRACT_SATURATED : 0, 0, "after the slot changes");
    check_saturated("after the slot changes");
  endtask

  // R2: frame positions ending in 0 and 15, 15 and 0, 0 and 0
  task automatic test_leads();
    int offsets[3][2] = '{'{0, 15}, '{15, 0}, '{0, 0}};
    for (int s = 0; s < 3; s++) begin
      configuration cfg;
      cfg = neighbor_config(2, 16 * 211 + 5 + 16 * s, 16 * (200 + 31 * s) + offsets[s][0],
                            16 * 77 + 1 + 32 * s, 16 * (2390 + 2 * s) + offsets[s][1]);
      if (s == 2)
        cfg.position[1] = FRAME_CHIPS + 16 * 5 + offsets[s][1];
      plans.push_back(realistic_plan(cfg, s));
    end
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    fork
      run_plans(0);
    join_none
    wait_windows(12);
    check_status(0, 0, "after the lead changes");
  endtask

  // R3: two neighbors with only CPICH and P-CCPCH, mask bit 0, scales 1.0 and
  // 0.5; neighbor 1's first whole 256-chip symbol starts 128 chips into its range
  task automatic test_cpich();
    configuration cfg;
    slot_plan plan;
    cell_signal serving;
    cell_signal first;
    cell_signal second;
    cfg = new();
    cfg.neighbors = 2;
    cfg.code = '{16 * 125 + 1, 16 * 301 + 9};
    cfg.position = '{20064, 7003};
    cfg.mask = '{'h0001, 'h0001};
    cfg.scale = '{128, 64};
    serving = new(16 * 10, 0, 9);
    serving.data = 6.0;
    serving.data_codes = '{1, 4, 6, 7, 9, 11, 14};
    first = new(cfg.code[0], cfg.position[0], 13);
    first.cpich = 120.0;
    first.pccpch = 120.0;
    second = new(cfg.code[1], cfg.position[1], 14);
    second.cpich = 50.0;
    second.pccpch = 50.0;
    plan = new();
    plan.cfg = cfg;
    plan.cells = '{serving, first, second};
    plan.taps = make_taps(serving, first, second);
    plans.push_back(plan);
    generator.noise = 4.0;
    model.measure_cells = 2'b11;
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    wait_windows(5);
    note($sformatf("worst CPICH residual %0d ppm at scale 1.0 and %0d ppm at scale 0.5",
                   model.residual_worst_ppm[0], model.residual_worst_ppm[1]));
    for (int neighbor = 0; neighbor < 2; neighbor++)
      if (model.residual_worst_ppm[neighbor] > 100000)
        fail($sformatf("CPICH residual of neighbor %0d is %0d ppm, above 10%%", neighbor + 1, model.residual_worst_ppm[neighbor]));
    check_status(0, 0, "after the CPICH run");
  endtask

  // R5: commits just before and just after a processing slot start, and a commit while one is pending
  task automatic test_commit();
    configuration cfg[4];
    ring_frame frame;
    for (int i = 0; i < 4; i++)
      cfg[i] = neighbor_config(2, 16 * (400 + 11 * i) + i, 5000 + 333 * i, 16 * (90 + 7 * i), 9000 + 16 * i + 3);
    for (int s = 0; s < 3; s++) begin
      slot_plan plan;
      plan = realistic_plan(cfg[0], s);
      plan.cfg = null;
      plans.push_back(plan);
    end
    plans[0].cfg = cfg[0];
    power_up();
    apply_plan(0, plans[0]);
    start_stream();

    // slot 1: the commit is performed about 18 samples before window 0 of slot 1 is written
    wait_input(0, 3 * WINDOW_SAMPLES);
    while (commit_pending || taps_pending)
      @(negedge clk);
    send_taps(plans[1].taps, 0);
    write_shadows(cfg[1]);
    wait_input(1, WINDOW_SAMPLES - 26);
    commit(frame);
    note("commit made just before a processing slot start");

    // slot 2: shadows written while that commit is pending, committed just after the slot start
    write_shadows(cfg[2]);
    while (commit_pending || taps_pending)
      @(negedge clk);
    commit(frame);
    note("commit made just after a processing slot start");
    send_taps(plans[2].taps, 0);

    // a second set of writes and a commit while that one is pending
    write_shadows(cfg[3]);
    commit(frame);
    check_status(1 << ST_COMMIT_IGNORED | 1 << ST_COMMIT_PENDING, 0, "after a commit while one is pending");
    write_checked(REG_STATUS, 1 << ST_COMMIT_IGNORED | 1 << ST_COMMIT_PENDING);
    check_status(1 << ST_COMMIT_PENDING, 0, "after clearing COMMIT_IGNORED");

    // slot 2 uses the pending set; the shadows keep the second writes
    wait_input(2, 2 * WINDOW_SAMPLES);
    while (commit_pending || taps_pending)
      @(negedge clk);
    check_active(cfg[2], "in slot 2");
    for (int index = 0; index < 9; index++)
      read_expect(REG_NEIGHBORS + 8'(index), register_value(cfg[3], index), 32'hFFFFFFFF,
                  $sformatf("shadow %02h after writes during a pending commit", REG_NEIGHBORS + index));
    wait_windows(12);
    if (commits_resolved != 3)
      fail($sformatf("%0d commits took effect, expected 3", commits_resolved));
    check_status(0, 0, "after the commits");
  endtask

  // Tap sets with wrong last words, then a late set
  task automatic test_taps();
    configuration cfg;
    logic [31:0] words[$];
    bit lasts[$];
    cfg = neighbor_config(2, 16 * 33 + 4, 1234, 16 * 600 + 2, 22222);
    for (int s = 0; s < 3; s++)
      plans.push_back(realistic_plan(cfg, s));
    power_up();
    apply_plan(0, plans[0]);
    start_stream();

    // slot 0: a set cut by taps_last on word 40, then word 79 without taps_last
    wait_input(0, WINDOW_SAMPLES + 100);
    for (int w = 0; w < 41; w++) begin
      words.push_back(plans[1].taps.word[w]);
      lasts.push_back(w == 40);
    end
    send_tap_words(words, lasts, 0);
    repeat (2)
      @(negedge clk);
    if (!taps_ready)
      fail("taps_ready is low after a set that ended on word 40");
    // After word 79 without taps_last every word up to the next taps_last is
    // discarded, also when 128 words later a full set seems to begin.
    words.delete();
    lasts.delete();
    for (int w = 0; w < 128 + TAP_SET_WORDS; w++) begin
      words.push_back(plans[1].taps.word[w % TAP_SET_WORDS]);
      lasts.push_back(w == 128 + TAP_SET_WORDS - 1);
    end
    send_tap_words(words, lasts, 0);
    repeat (2)
      @(negedge clk);
    if (!taps_ready)
      fail("taps_ready is low after the discarded words of a set without taps_last");
    check_status(1 << ST_TAP_SET_ERROR, 0, "after two bad tap sets");
    clear_status();

    // a late set that straddles the processing slot start of slot 1 is used from slot 2
    wait_input(1, WINDOW_SAMPLES - 48);
    send_taps(plans[1].taps, 40);
    note("late tap set sent");
    wait_input(1, 2 * WINDOW_SAMPLES);
    check_status(1 << ST_STALE_TAPS, 0, "after a slot start during the late set");
    wait_windows(11);
    if (tap_sets_resolved != 2)
      fail($sformatf("%0d tap sets took effect, expected 2", tap_sets_resolved));
    check_status(1 << ST_STALE_TAPS, 0, "after the late set");
  endtask

  // Output backpressure, an aborted window and a dropped window 0 that still makes a slot start
  task automatic test_backpressure();
    configuration cfg;
    configuration next_cfg;
    real written;
    cfg = neighbor_config(2, 16 * 71, 3000, 16 * 91 + 7, 12000);
    next_cfg = neighbor_config(2, 16 * 72 + 2, 3100, 16 * 93 + 1, 12345);
    for (int s = 0; s < 4; s++)
      plans.push_back(realistic_plan(s < 1 ? cfg : next_cfg, s));
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    latency_valid = 1'b0;

    // random backpressure in slot 0
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_windows(3);
    ready_mode = READY_HIGH;

    // hold the output from before window 4 of slot 0 reaches EQ(0) until well after window 1 of slot 1 is written
    fork
      run_plans(0);
    join_none
    wait_window_written(0, 3, written);
    wait_windows(4);
    ready_mode = READY_LOW;
    allow_overrun = 1'b1;
    note("holding m_axis_tready low");
    wait_window_written(1, 2, written);
    wait_input(1, 2 * WINDOW_SAMPLES + 700);
    ready_mode = READY_HIGH;
    note("releasing m_axis_tready");
    wait_windows(9);
    note($sformatf("%0d windows aborted, %0d dropped", aborted_seen, dropped_seen));
    if (aborted_seen + dropped_seen == 0)
      fail("long backpressure neither aborted nor dropped a window");
    check_status((aborted_seen > 0 ? 1 << ST_WINDOW_ABORTED : 0) | (dropped_seen > 0 ? 1 << ST_WINDOW_DROPPED : 0), 0,
                 "after the overrun");
    check_dropped("after the overrun");
    clear_status();
    check_status(0, 0, "after clearing");

    // samples at the full fe_clk rate: SAMPLE_OVERFLOW follows s_axis_tready
    checking = 1'b0;
    tready_low_outside_reset = 1'b0;
    stream_burst = 1'b1;
    #(cycles_ns(3000));
    stream_burst = 1'b0;
    stream_enable = 1'b0;
    #(cycles_ns(200));
    begin
      logic [31:0] value;
      bit ok;
      ring_read(REG_STATUS, value, ok);
      note($sformatf("full-rate burst: s_axis_tready %s low, STATUS %03h", tready_low_outside_reset ? "went" : "never went", value));
      if (value[ST_SAMPLE_OVERFLOW] != tready_low_outside_reset)
        fail("SAMPLE_OVERFLOW does not follow s_axis_tready during the burst");
    end
  endtask

  // Misplaced markers, one on the last sample of a window, one on the first
  // sample of a window, one sample early and one sample late, and a stream
  // that stops after a window
  task automatic test_markers();
    configuration cfg;
    cfg = neighbor_config(2, 16 * 17 + 3, 700, 16 * 801 + 5, 19000);
    for (int s = 0; s < 4; s++)
      plans.push_back(realistic_plan(cfg, s));
    power_up();
    apply_plan(0, plans[0]);
    for (int s = 1; s < 4; s++)
      slot_cells[s] = plans[s].cells;
    start_stream();

    // stop the stream for 5,000 core cycles after the last sample of window 0
    pause_after_q = next_marker_q + WINDOW_SAMPLES - 1;
    pause_ns = cycles_ns(5000);

    // A marker 40 samples into window 3 abandons it. Window 2, which still
    // waits for its right span, reads the abandoned window's 20 chips and
    // zeros after them, and is sent with its data.
    force_marker_q = next_marker_q + 3 * WINDOW_SAMPLES + 40;
    wait_windows(3);
    note("misplaced marker sent");
    check_status(1 << ST_MARKER_MISPLACED | 1 << ST_RIGHT_SPAN_MISSING, 0, "after a misplaced marker");
    check_dropped("after a misplaced marker");
    clear_status();
    send_taps(plans[1].taps, 0);

    // A marker on the last sample of window 3 abandons it with 511 chips
    // written; the new window must still read its left span as zero.
    force_marker_q = force_marker_q + 4 * WINDOW_SAMPLES - 1;
    wait_input(2, 100);
    note("marker on the last sample of a window");
    check_status(1 << ST_MARKER_MISPLACED, 0, "after a marker on the last sample of a window");
    clear_status();
    send_taps(plans[2].taps, 0);

    // a marker one sample early completes window 4 with one zero sample
    force_marker_q = force_marker_q + SLOT_SAMPLES - 1;
    wait_input(3, 100);
    note("marker one sample early");
    check_status(1 << ST_MARKER_MISPLACED, 0, "after a marker one sample early");
    clear_status();
    send_taps(plans[3].taps, 0);

    // A marker on the first sample of window 2 abandons nothing, but the
    // realignment must still cut the new window 0 from the window before it.
    // The new slot takes random taps, because the matched filters have no
    // taps on chips -3 to -1 and would not show the left span.
    force_marker_q = force_marker_q + 2 * WINDOW_SAMPLES;
    send_taps(random_taps(seed * 10 + 4, 9000), 0);
    wait_input(4, 100);
    note("marker on the first sample of a window");
    check_status(1 << ST_MARKER_MISPLACED, 0, "after a marker on the first sample of a window");
    check_dropped("after a marker on the first sample of a window");
    clear_status();

    // A marker one sample late starts a slot by count, then a new one with
    // the same number. It abandons the one-sample window, so window 4 of the
    // slot before reads its right span as zero and is sent with its data.
    skip_marker_q = next_marker_q;
    force_marker_q = next_marker_q + 1;
    wait_input(4, 5 * WINDOW_SAMPLES - 100);
    allow_overrun = 1'b1;
    wait_input(6, 300);
    note("marker one sample late");
    check_status(1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED | 1 << ST_RIGHT_SPAN_MISSING, 0,
                 "after a marker one sample late");
    wait_windows(20);
    check_dropped("after the markers");
    if (model.marker_misplaced != 5 || model.marker_missing != 1)
      fail("the stream did not carry five misplaced markers and one missing marker");
  endtask

  // Each reset alone in mid-traffic, with an access on every port in the first cycle after it
  task automatic test_resets();
    configuration cfg;
    configuration moved;
    ring_frame frame;
    int checked;
    cfg = neighbor_config(2, 16 * 44 + 1, 2500, 16 * 700 + 8, 31000);
    moved = cfg.copy();
    moved.code[0] = cfg.code[0] + 16;
    for (int s = 0; s < 3; s++)
      plans.push_back(realistic_plan(s < 2 ? cfg : moved, s));
    power_up();
    apply_plan(0, plans[0]);
    start_stream();
    wait_windows(1);

    // Ring reset in the middle of back-to-back frames for node 2. Read from
    // byte 3 on, each frame and the next look like a write of 3 to
    // NEIGHBORS, so a node that starts mid-frame after its reset shows it.
    begin
      logic [7:0] bytes[$];
      bytes = '{8'h02, 8'h01, REG_NEIGHBORS, NODE_ADDRESS, 8'h01, REG_NEIGHBORS, 8'h03, 8'h00};
      ring_lock.get(1);
      repeat (6)
        ring_queue_bytes(bytes, -1, 1'b1);
      ring_queue_gap(2);
      ring_lock.put(1);
    end
    repeat (12)
      @(negedge ring_clk);
    #(ring_period / 3.0);
    note("ring reset in the middle of back-to-back frames");
    ring_rst_n = 1'b0;
    ring_epoch++;
    #(RING_RESET_NS);
    release_ring_reset();
    begin
      logic [7:0] bytes[$];
      bytes = '{8'h02, 8'h01, REG_NEIGHBORS, NODE_ADDRESS, 8'h01, REG_NEIGHBORS, 8'h03, 8'h00};
      ring_lock.get(1);
      repeat (3)
        ring_queue_bytes(bytes, -1, 1'b1);
      ring_queue_gap(2);
      ring_lock.put(1);
    end
    access_after_reset(plans[1].taps);
    read_expect(REG_NEIGHBORS, 2, 32'hFFFFFFFF, "NEIGHBORS after a ring reset in back-to-back frames");
    check_active(cfg, "after a ring reset");

    // Stop the stream 40 samples into window 3 and reset the front end while
    // window 2 still waits for its right span; the stream is stopped first so
    // that every accepted sample has been written when the reset comes.
    pause_after_q = next_marker_q - SLOT_SAMPLES + 3 * WINDOW_SAMPLES + 39;
    pause_ns = cycles_ns(4000);
    wait_input(0, 3 * WINDOW_SAMPLES + 40);
    #(cycles_ns(1000));
    note("front-end reset while window 2 waits for window 3");
    pulse_front_end_reset(FRONT_END_RESET_NS);
    fork
      send_taps(plans[2].taps, 0);
    join_none
    access_after_reset(null);
    wait_windows(3);
    if (model.right_span_missing == 0)
      fail("window 2 read no missing chip of window 3");
    check_status(1 << ST_RIGHT_SPAN_MISSING, 0, "after the front-end reset");
    clear_status();
    write_shadows(moved);
    commit(frame);
    wait_windows(7);

    // core reset held across a ring read, which must end with ERROR
    while (taps_pending || commit_pending)
      @(negedge clk);
    #(cycles_ns(2000));
    note("core reset across a ring read");
    assert_core_reset();
    begin
      logic [31:0] value;
      bit ok;
      ring_read(REG_ID, value, ok);
      if (ok)
        fail("a ring read during core reset returned DONE");
    end
    release_core_reset();
    access_after_reset(plans[2].taps);
    write_shadows(moved);
    commit(frame);
    check_status(1 << ST_COMMIT_PENDING, 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED, "after the core reset");
    checked = windows_checked;
    wait_windows(checked + 4);
  endtask

  // One transfer on every port from the first cycle after a reset ends
  task automatic access_after_reset(tap_set taps);
    fork
      begin
        logic [31:0] value;
        bit ok;
        ring_read(REG_ID, value, ok);
        if (!ok || value != ID_VALUE)
          fail($sformatf("ID read right after a reset returned %08h", value));
      end
      begin
        if (taps != null && !taps_pending && !taps_bank_full)
          send_taps(taps, 0);
      end
      begin
        if (stream_enable && rst_n && fe_rst_n)
          -> offer_now;
      end
    join
  endtask

  // Minimum-length resets alone and together from a random state, swept over the crossings
  task automatic test_reset_sweep();
    configuration cfg;
    int steps;
    int checked;
    cfg = neighbor_config(2, 16 * 500 + 6, 8000, 16 * 8 + 3, 36000);
    for (int s = 0; s < 2; s++)
      plans.push_back(realistic_plan(cfg, s));
    power_up();

    // random traffic for a random time
    start_stream();
    fork
      send_taps(random_taps(seed, 9000), 0);
    join_none
    #(cycles_ns(2000 + random_below(20000)));
    note("random traffic done");

    // every reset alone and all together at minimum length
    pulse_core_reset(CORE_RESET_NS);
    access_after_reset(null);
    pulse_front_end_reset(FRONT_END_RESET_NS);
    access_after_reset(null);
    pulse_ring_reset(RING_RESET_NS);
    access_after_reset(null);
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_front_end_reset(FRONT_END_RESET_NS);
      pulse_ring_reset(RING_RESET_NS);
    join
    access_after_reset(null);
    note("minimum-length resets done");

    // core and front-end resets started in each core cycle of one sample crossing
    steps = int'(6.0 * fe_period / clk_period);
    for (int step = 0; step < 2 * steps; step++) begin
      @(sample_handshake);
      #(real'(step / 2) * clk_period);
      if (step % 2 == 0)
        pulse_core_reset(CORE_RESET_NS);
      else
        pulse_front_end_reset(FRONT_END_RESET_NS);
      repeat (RECOVERY_CYCLES + 2)
        @(negedge fe_clk);
    end
    note($sformatf("swept %0d resets over a sample crossing", 2 * steps));

    // core and ring resets started in each ring cycle of one ring access
    for (int step = 0; step < 48; step++) begin
      fork
        begin
          logic [31:0] value;
          bit ok;
          ring_read(REG_ID, value, ok);
          if (ok && value != ID_VALUE)
            fail($sformatf("ID read across a reset returned %08h", value));
        end
        begin
          repeat (step / 2 + 1)
            @(negedge ring_clk);
          #(ring_period / 4.0);
          if (step % 2 == 0)
            pulse_core_reset(CORE_RESET_NS);
          else
            pulse_ring_reset(RING_RESET_NS);
        end
      join
      repeat (RECOVERY_CYCLES + 2)
        @(negedge ring_clk);
    end
    note("swept 48 resets over a ring access");

    // recover and compare from the first window
    pulse_core_reset(CORE_RESET_NS);
    access_after_reset(null);
    checked = windows_checked;
    apply_plan(0, plans[0]);
    wait_windows(checked + 3);
    check_status(0, 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED, "after the reset sweep");
  endtask

  // Every register, frames for other nodes, a cut frame and W1C status
  task automatic test_ring();
    logic [7:0] bytes[$];
    logic [31:0] value;
    bit ok;
    configuration cfg;
    power_up();

    // reset values
    read_expect(REG_CONTROL, 0, 32'hFFFFFFFF, "CONTROL");
    read_expect(REG_STATUS, 0, 32'hFFFFFFFF, "STATUS");
    read_expect(REG_SLOT, 0, 32'hFFFFFFFF, "SLOT");
    read_expect(REG_DROPPED, 0, 32'hFFFFFFFF, "DROPPED");
    read_expect(REG_SATURATED, 0, 32'hFFFFFFFF, "SATURATED");
    for (int index = 0; index < 9; index++) begin
      read_expect(REG_NEIGHBORS + 8'(index), register_value(shadow, index), 32'hFFFFFFFF, $sformatf("shadow %0d reset value", index));
      read_expect(REG_ACTIVE + 8'(index), register_value(shadow, index), 32'hFFFFFFFF, $sformatf("active %0d reset value", index));
    end
    read_expect(8'h06, 0, 32'hFFFFFFFF, "unlisted address 06");
    read_expect(8'h30, 0, 32'hFFFFFFFF, "unlisted address 30");
    read_expect(8'hFF, 0, 32'hFFFFFFFF, "unlisted address FF");

    // write all ones and a pattern to every shadow; unused bits read as zero
    for (int index = 0; index < 9; index++) begin
      write_checked(REG_NEIGHBORS + 8'(index), 32'hFFFFFFFF);
      set_register(shadow, index, 32'hFFFFFFFF);
      read_expect(REG_NEIGHBORS + 8'(index), register_value(shadow, index), 32'hFFFFFFFF, $sformatf("shadow %0d after all ones", index));
      write_checked(REG_NEIGHBORS + 8'(index), 32'h5A5A_A5A5 ^ (32'h1111 * index));
      set_register(shadow, index, 32'h5A5A_A5A5 ^ (32'h1111 * index));
      read_expect(REG_NEIGHBORS + 8'(index), register_value(shadow, index), 32'hFFFFFFFF, $sformatf("shadow %0d after a pattern", index));
    end
    write_checked(REG_SATURATED, 32'hFFFFFFFF);
    read_expect(REG_SATURATED, 0, 32'hFFFFFFFF, "SATURATED after a write");
    write_checked(8'h06, 32'hFFFFFFFF);
    read_expect(8'h06, 0, 32'hFFFFFFFF, "unlisted address 06 after a write");
    write_checked(REG_ID, 0);
    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    for (int index = 0; index < 9; index++)
      write_checked(REG_ACTIVE + 8'(index), 32'hFFFFFFFF);
    check_active(active_config, "after writes to the read-only copies");

    // frames for other nodes, back to back with our own
    ring_lock.get(1);
    bytes = '{8'h02, 8'h01, REG_NEIGHBORS, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    bytes = '{8'h00, 8'h01, REG_NEIGHBORS + 8'd1, 8'h34, 8'h12, 8'h00, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    bytes = '{8'h81, 8'h01, REG_NEIGHBORS + 8'd2, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    ring_queue_gap(1);
    // own address with command bits 7:1 set is not executed
    bytes = '{NODE_ADDRESS, 8'h03, REG_NEIGHBORS + 8'd3, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    ring_queue_gap(2);
    // own write cut after six bytes
    bytes = '{NODE_ADDRESS, 8'h01, REG_NEIGHBORS + 8'd4, 8'h77, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    ring_queue_gap(1);
    // own write cut after seven bytes
    bytes = '{NODE_ADDRESS, 8'h01, REG_NEIGHBORS + 8'd5, 8'h22, 8'h00, 8'h00, 8'h00};
    ring_queue_bytes(bytes, -1, 1'b1);
    ring_queue_gap(3);
    ring_lock.put(1);
    #(ring_period * 60.0);
    for (int index = 0; index < 9; index++)
      read_expect(REG_NEIGHBORS + 8'(index), register_value(shadow, index), 32'hFFFFFFFF, $sformatf("shadow %0d after foreign and cut frames", index));

    // back-to-back own frames with no gap
    ring_lock.get(1);
    begin
      ring_frame first;
      ring_frame second;
      first = new();
      second = new();
      first.write = 1'b1;
      second.write = 1'b0;
      frames[next_frame] = first;
      bytes = '{NODE_ADDRESS, 8'h01, REG_NEIGHBORS + 8'd6, 8'h21, 8'h43, 8'h00, 8'h00, 8'h00};
      ring_queue_bytes(bytes, next_frame, 1'b1);
      next_frame++;
      frames[next_frame] = second;
      bytes = '{NODE_ADDRESS, 8'h00, REG_NEIGHBORS + 8'd6, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_queue_bytes(bytes, next_frame, 1'b0);
      next_frame++;
      while (!second.finished)
        @(negedge ring_clk);
      if (!first.done() || !second.done())
        fail("back-to-back frames did not both return DONE");
      if (second.read_data() != 32'h4321)
        fail($sformatf("read right behind a write returned %08h", second.read_data()));
      set_register(shadow, 6, 32'h4321);
    end
    ring_lock.put(1);

    // W1C: make COMMIT_IGNORED, NO_TAPS and MARKER_MISPLACED sticky, then clear them one at a time
    cfg = shadow.copy();
    cfg.neighbors = 0;
    write_shadows(cfg);
    begin
      ring_frame frame;
      commit(frame);
      commit(frame);
    end
    force_marker_q = 1000;
    start_stream();
    wait_windows(1);
    check_status(1 << ST_NO_TAPS | 1 << ST_COMMIT_IGNORED | 1 << ST_MARKER_MISPLACED, 1 << ST_MARKER_MISSING, "with three events");
    write_checked(REG_STATUS, 1 << ST_COMMIT_IGNORED);
    check_status(1 << ST_NO_TAPS | 1 << ST_MARKER_MISPLACED, 1 << ST_MARKER_MISSING, "after clearing COMMIT_IGNORED");
    write_checked(REG_STATUS, 0);
    check_status(1 << ST_NO_TAPS | 1 << ST_MARKER_MISPLACED, 1 << ST_MARKER_MISSING, "after writing 0");
    write_checked(REG_STATUS, 1 << ST_MARKER_MISPLACED | 1 << ST_COMMIT_PENDING);
    check_status(1 << ST_NO_TAPS, 1 << ST_MARKER_MISSING, "after clearing MARKER_MISPLACED");
    read_expect(REG_SLOT, 0, 32'h0000_0F00, "SLOT.COMMIT_SLOT");
    note($sformatf("%0d ring bytes checked at the output", ring_bytes_checked));
    if (zero_windows_seen == 0)
      fail("no zero window was sent without taps");
  endtask

  // ---------------------------------------------------------------------------
  // Typed chips

  // Window in the slot (5 is window 0 of the next slot), chip, the even and
  // odd samples as 12-bit I and Q, and whether RC(1) limits the word
  typedef struct {
    int window;
    int chip;
    int even_re;
    int even_im;
    int odd_re;
    int odd_im;
    bit limited;
  } typed_chip_t;

  // Case saturation_words, first slot
  typed_chip_t first_typed[$] = '{
    '{1, 100, 2047, 0, 2047, 0, 1'b1},
    '{1, 200, 0, -2048, 0, -2048, 1'b1},
    '{1, 300, 1250, 0, 1250, 0, 1'b0},
    '{1, 400, 0, 0, 2047, 0, 1'b0},
    '{3, 30, 1500, 1500, 1500, 1500, 1'b1},
    '{3, 480, -1800, 0, -1800, 0, 1'b1},
    '{3, 511, 0, 2047, 0, 2047, 1'b1},
    '{4, 250, -2048, 0, -2048, 0, 1'b1},
    '{5, 10, 2047, 0, 2047, 0, 1'b1}
  };

  // Case saturation_words, slot cut by the core reset
  typed_chip_t second_typed[$] = '{
    '{0, 40, 2047, 0, 2047, 0, 1'b1},
    '{0, 140, 2047, 0, 2047, 0, 1'b1},
    '{0, 240, 2047, 0, 2047, 0, 1'b1},
    '{0, 340, 2047, 0, 2047, 0, 1'b1},
    '{0, 440, 2047, 0, 2047, 0, 1'b1}
  };

  // Case saturation_words, slot after the core reset
  typed_chip_t third_typed[$] = '{
    '{0, 64, 2047, 0, 2047, 0, 1'b1},
    '{0, 300, 0, -1900, 0, -1900, 1'b1},
    '{0, 350, 1250, 0, 1250, 0, 1'b0}
  };

  // Place typed chips in the slot that starts with sample slot_q
  function automatic void type_chips(longint slot_q, typed_chip_t chips[$]);
    typed_samples.delete();
    foreach (chips[i]) begin
      longint q;
      q = slot_q + longint'(chips[i].window) * WINDOW_SAMPLES + 2 * chips[i].chip;
      typed_samples[q] = {12'(chips[i].even_im), 12'(chips[i].even_re)};
      typed_samples[q + 1] = {12'(chips[i].odd_im), 12'(chips[i].odd_re)};
    end
  endfunction

  // The model must count exactly the typed chips marked limited up to a window
  function automatic void check_typed(string when, typed_chip_t chips[$], int last_window);
    int limited;
    limited = 0;
    foreach (chips[i])
      if (chips[i].window <= last_window && chips[i].limited)
        limited++;
    if (model.saturated_words != limited)
      fail($sformatf("%s the model counts %0d saturated words, the typed chips give %0d", when, model.saturated_words,
                     limited));
  endfunction

  // Subtraction saturation: a neighbor that over-cancels typed chips, the
  // status bit and count over the ring, their clear, each reset alone and
  // a read of SATURATED across the end of a core reset
  task automatic test_saturation();
    configuration cfg;
    slot_plan plan;
    ring_frame frame;
    longint slot_q;
    real pause_start;
    int checked;
    int slot;
    int outcomes[$];

    // Case saturation_words: neighbor 1 at mask FFFF and scale 255 (1.99),
    // with an equalizer of 1.0 on tap 6 and a channel of 2.0 on taps 0 and
    // 1, so RC(1) takes about 3.98 times the even sample of a chip from both
    // of its samples. A chip is limited once that sample exceeds 1,372.
    cfg = new();
    cfg.neighbors = 1;
    cfg.code = '{16 * 120 + 5, 0};
    cfg.position = '{3000, 0};
    cfg.mask = '{'hFFFF, 'hFFFF};
    cfg.scale = '{255, 0};
    plan = new();
    plan.cfg = cfg;
    plan.cells = '{serving_cell(0)};
    plan.taps = make_taps(plan.cells[0], null, null);
    plan.taps.word[16 + 6] = cint_to_word(cmake(16384, 0));
    plan.taps.word[32] = cint_to_word(cmake(32767, 0));
    plan.taps.word[33] = cint_to_word(cmake(32767, 0));
    generator.cells = plan.cells;
    note($sformatf("saturation case: lead %0d, %s", cfg.lead(0), cfg.image()));

    power_up();
    apply_plan(0, plan);
    start_stream();
    slot_q = next_marker_q;
    type_chips(slot_q, first_typed);

    // pause the stream 20 chips into window 5, which lies in the span of window 4
    pause_after_q = slot_q + 5 * WINDOW_SAMPLES + 39;
    pause_ns = cycles_ns(4000);

    // window 1 saturates; window 2 has no typed chip, so the count holds
    wait_windows(2);
    check_status(1 << ST_SUBTRACT_SATURATED, 0, "after window 1");
    check_typed("after window 1", first_typed, 1);
    check_saturated("after window 1");

    // clear the bit; neither the clear nor writes to SATURATED touch the count
    write_checked(REG_STATUS, 1 << ST_SUBTRACT_SATURATED);
    check_status(0, 0, "after clearing SUBTRACT_SATURATED");
    check_saturated("after clearing SUBTRACT_SATURATED");
    write_checked(REG_SATURATED, 32'hFFFFFFFF);
    check_saturated("after writing all ones to SATURATED");
    write_checked(REG_SATURATED, 32'h0);
    check_saturated("after writing zero to SATURATED");

    // window 3 sets the bit again; window 4 waits for the right span
    wait_windows(4);
    wait_input(1, 40);
    pause_start = $realtime;
    check_status(1 << ST_SUBTRACT_SATURATED, 0, "after window 3");
    check_typed("after window 3", first_typed, 3);
    check_saturated("after window 3");

    // ring reset alone
    note("ring reset with SUBTRACT_SATURATED set");
    pulse_ring_reset(RING_RESET_NS);
    check_status(1 << ST_SUBTRACT_SATURATED, 0, "after the ring reset");
    check_saturated("after the ring reset");

    // Front-end reset alone. Window 4 starts when it abandons window 5, and
    // its RC(1) writes back only after EQ(1), over 2,000 core cycles later,
    // so the reads right after the reset still see the count of window 3.
    note("front-end reset while window 4 waits for window 5");
    if ($realtime - pause_start > cycles_ns(3000))
      fail("the stream pause ended before the front-end reset");
    pulse_front_end_reset(FRONT_END_RESET_NS);
    check_status(1 << ST_SUBTRACT_SATURATED, 1 << ST_RIGHT_SPAN_MISSING, "after the front-end reset");
    check_saturated("after the front-end reset");

    // enable the neighbor again for the next slot
    commit(frame);

    // Window 4 counts its own chip and the written chip of abandoned window 5.
    // The stream realigns only after it, because a window begun earlier would
    // take the buffer of window 3 and abort window 4.
    wait_windows(5);
    check_status(1 << ST_SUBTRACT_SATURATED | 1 << ST_RIGHT_SPAN_MISSING, 1 << ST_COMMIT_PENDING, "after window 4");
    check_typed("after window 4", first_typed, 5);
    check_saturated("after window 4");
    if (model.right_span_missing == 0)
      fail("window 4 read no missing chip of window 5");
    start_stream();
    slot_q = next_marker_q;
    slot = model.slot_count + 1;
    type_chips(slot_q, second_typed);

    // Core reset alone while window 0 of the new slot is in its passes
    wait_input(slot, WINDOW_SAMPLES + 200);
    if (model.config_of(slot).enabled() != 1)
      fail("the new slot did not start with neighbor 1 enabled");
    begin
      logic [31:0] value;
      bit ok;
      ring_read(REG_SATURATED, value, ok);
      note($sformatf("SATURATED before the core reset: %0d", value));
    end
    note("core reset while window 0 of the slot is processed");
    pulse_core_reset(CORE_RESET_NS);
    fork
      begin
        logic [31:0] value;
        bit ok;
        ring_read(REG_SATURATED, value, ok);
        if (value != 32'h0)
          fail($sformatf("SATURATED right after the core reset reads %08h", value));
      end
      begin
        logic [31:0] value;
        bit ok;
        ring_read(REG_STATUS, value, ok);
        if (value[ST_SUBTRACT_SATURATED])
          fail("SUBTRACT_SATURATED is set right after the core reset");
      end
    join
    check_status(0, 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED, "after the core reset");
    check_saturated("after the core reset");

    // reads of SATURATED whose last byte arrives from 30 core cycles after the release to 30 before it
    #(cycles_ns(200));
    for (int step = 9; step >= -15; step--) begin
      int outcome;
      read_across_release(step == 9 ? 30 : (step == -15 ? -30 : step), outcome);
      outcomes.push_back(outcome);
    end
    begin
      string line;
      bit seen_error;
      line = "";
      seen_error = 1'b0;
      foreach (outcomes[i]) begin
        line = {line, outcomes[i] == 1 ? "D" : (outcomes[i] == 2 ? "E" : "?")};
        if (outcomes[i] == 2)
          seen_error = 1'b1;
        else if (seen_error)
          fail("a later release gave DONE where an earlier one gave ERROR");
      end
      note($sformatf("reads across the core reset release, byte 7 at 30, 8 to -14 and -30 core cycles after it: %s", line));
    end
    check_status(0, 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED, "after the reads across the release");
    check_saturated("after the reads across the release");

    // the count starts again from zero
    send_taps(plan.taps, 0);
    write_shadows(cfg);
    commit(frame);
    start_stream();
    slot_q = next_marker_q;
    type_chips(slot_q, third_typed);
    checked = windows_checked;
    wait_windows(checked + 1);
    check_status(1 << ST_SUBTRACT_SATURATED, 1 << ST_MARKER_MISSING | 1 << ST_MARKER_MISPLACED, "after the restart");
    check_typed("after the restart", third_typed, 0);
    check_saturated("after the restart");
  endtask

  // One read of SATURATED with rst_n low from before its first byte until
  // offset core cycles before its last byte reaches the node. Returns 1 for
  // DONE and 2 for ERROR, and both must carry zero. DONE is required once the
  // port has had its four cycles of recovery, and ERROR once the node has
  // held the whole frame for two ring cycles with the core still in reset.
  function automatic int response_code(ring_frame frame);
    return frame.done() ? 1 : (frame.error() ? 2 : 0);
  endfunction

  task automatic read_across_release(int offset, output int outcome);
    ring_frame frame;
    real last_byte_ns;
    wait_ring_up();
    @(negedge ring_clk);
    #1;
    last_byte_ns = $realtime - 1.0 + 8.5 * ring_period;
    fork
      ring_access(1'b0, REG_SATURATED, 32'h0, frame);
      begin
        assert_core_reset();
        #(last_byte_ns - real'(offset) * clk_period - $realtime);
        release_core_reset();
      end
    join
    outcome = response_code(frame);
    if (frame.last_in_ns != last_byte_ns)
      fail($sformatf("read across the release: last byte at %.1f ns, planned %.1f ns", frame.last_in_ns, last_byte_ns));
    if (outcome == 0)
      fail($sformatf("read across the release (%0d cycles): response byte %02h", offset, frame.out_byte[7]));
    else if (frame.read_data() != 32'h0)
      fail($sformatf("read across the release (%0d cycles) returned %08h with %s", offset, frame.read_data(),
                     outcome == 1 ? "DONE" : "ERROR"));
    if (offset >= RECOVERY_CYCLES && outcome != 1)
      fail($sformatf("a read whose last byte came %0d core cycles after the release ended with ERROR", offset));
    if (real'(-offset) * clk_period >= 2.0 * ring_period && outcome != 2)
      fail($sformatf("a read whose last byte came %0d core cycles before the release ended with DONE", -offset));
    repeat (RECOVERY_CYCLES + 2)
      @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    random_state = mix(longint'(seed) * 7919 + 17);
    model = new();
    generator = new(longint'(seed) * 104729);
    generator.noise = 12.0;
    note($sformatf("run %s, seed %0d, clk %.3f ns, %0d lanes", test_name, seed, clk_period, LANES));
    case (test_name)
      "workload": watchdog_ns = 2.4e6;
      "slots": watchdog_ns = 3.0e6;
      "leads": watchdog_ns = 2.5e6;
      "commit": watchdog_ns = 3.5e6;
      "taps": watchdog_ns = 3.0e6;
      "markers": watchdog_ns = 3.5e6;
      "saturation": watchdog_ns = 2.0e6;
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
      "workload": test_workload();
      "slots": test_slots();
      "leads": test_leads();
      "cpich": test_cpich();
      "commit": test_commit();
      "taps": test_taps();
      "backpressure": test_backpressure();
      "markers": test_markers();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "ring": test_ring();
      "saturation": test_saturation();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
