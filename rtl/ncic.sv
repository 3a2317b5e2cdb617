// Neighbor-cell interference canceller

module ncic
  import ncic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [23:0]            s_axis_tdata,
  input  logic                   s_axis_tuser,

  input  logic                   taps_valid,
  output logic                   taps_ready,
  input  logic [31:0]            taps_data,
  input  logic                   taps_last,

  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // Scan chains are stitched in the layout, so the inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic        core_rst_n;

  logic        chip_valid;
  logic        chip_ready;
  logic [63:0] chip_data;
  logic [8:0]  chip_index;
  logic [3:0]  chip_slot;
  logic [2:0]  chip_window;
  logic        window_abandon;
  logic        marker_missing;
  logic        marker_misplaced;
  logic        sample_overflow;
  logic        stream_reset;
  logic        commit_activated;

  logic        begin_request;
  logic        begin_accept;
  logic        lose_request;
  logic [7:0]  lose_number;
  logic [7:0]  query_number;
  logic        query_complete;
  logic        query_skip;
  logic [3:0]  query_slot;
  logic [2:0]  query_index;
  logic [7:0]  process_number;
  logic        serving_read_request;
  logic [10:0] serving_read_chip;
  logic        serving_read_grant;
  logic        serving_read_valid;
  logic [63:0] serving_read_data;
  logic        flush;
  logic        right_span_missing;

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0]  active_neighbors;
  logic [12:0] active_code [2];
  logic [15:0] active_position [2];
  logic [15:0] active_mask [2];
  logic [7:0]  active_scale [2];
  logic        slot_start;
  logic [3:0]  processing_slot;
  logic [2:0]  processing_window;
  logic        no_taps;
  logic        stale_taps;
  logic        tap_set_error;
  logic        window_dropped;
  logic        window_aborted;

  logic        taps_active_valid;
  logic        tap_load_start;
  logic [2:0]  tap_load_set;
  logic        tap_load_valid;
  logic [2:0]  tap_load_index;
  logic [63:0] tap_load_data;
  logic        tap_reconvolution;

  logic [1:0]  seek_start;
  logic [12:0] seek_code [2];
  logic [15:0] seek_target [2];
  logic [1:0]  seek_busy;
  logic        replay_load;
  logic        replay_cell;
  logic        replay_step;
  logic        code_i;
  logic        code_q;

  logic        cpich_clear;
  logic [7:0]  range_start_position;
  logic        eq_valid;
  logic [8:0]  eq_offset;
  logic [17:0] cpich_i;
  logic [17:0] cpich_q;
  logic        cpich_done;
  logic        e_valid;
  logic [31:0] e_data;
  logic        symbol_valid;
  logic signed [21:0] symbol_i;
  logic signed [21:0] symbol_q;
  logic        symbol_code_i;
  logic        symbol_code_q;
  logic        symbol_ready;

  logic        regenerator_start;
  logic [15:0] regenerator_mask;
  logic [7:0]  regenerator_scale;
  logic        r_valid;
  logic [8:0]  r_address;
  logic [31:0] r_data;
  logic        r_ready;

  logic        equalized_enable;
  logic        equalized_write;
  logic [8:0]  equalized_address;
  logic [31:0] equalized_write_data;
  logic [31:0] equalized_read_data;
  logic        regenerated_enable;
  logic        regenerated_write;
  logic [8:0]  regenerated_address;
  logic [31:0] regenerated_write_data;
  logic [31:0] regenerated_read_data;

  logic        mac_pass_start;
  logic        mac_reconvolution;
  logic [9:0]  mac_units;
  logic        mac_word_valid;
  logic [63:0] mac_word_data;
  logic        mac_word_taken;
  logic        unit_allow;
  logic        unit_start;
  logic        issue_done;
  logic        result_valid;
  logic [22:0] result_i;
  logic [22:0] result_q;
  logic [31:0] result_saturated;

  logic        subtract_start;
  logic [10:0] subtract_first_chip;
  logic        subtract_word_valid;
  logic [63:0] subtract_word_data;
  logic        subtract_word_taken;
  logic        subtract_write;
  logic [10:0] subtract_write_chip;
  logic [63:0] subtract_write_data;
  logic        subtract_write_saturated;
  logic        subtract_saturated;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_first_of_slot;
  logic [4:0]  free_entries;

  // Tie off scan outputs until stitching
  assign scan_out = '0;

  // Core reset
  ncic_reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Sample input
  ncic_sample_in u_sample_in (
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_rst_n_raw(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .chip_valid(chip_valid),
    .chip_ready(chip_ready),
    .chip_data(chip_data),
    .chip_index(chip_index),
    .chip_slot(chip_slot),
    .chip_window(chip_window),
    .window_abandon(window_abandon),
    .marker_missing(marker_missing),
    .marker_misplaced(marker_misplaced),
    .sample_overflow(sample_overflow),
    .stream_reset(stream_reset)
  );

  // Serving window buffers
  ncic_window_buffers u_window_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .chip_valid(chip_valid),
    .chip_ready(chip_ready),
    .chip_data(chip_data),
    .chip_index(chip_index),
    .chip_slot(chip_slot),
    .chip_window(chip_window),
    .window_abandon(window_abandon),
    .stream_break(marker_misplaced || stream_reset),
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
    .read_request(serving_read_request),
    .read_chip(serving_read_chip),
    .read_grant(serving_read_grant),
    .read_valid(serving_read_valid),
    .read_data(serving_read_data),
    .write_request(subtract_write),
    .write_chip(subtract_write_chip),
    .write_data(subtract_write_data),
    .right_span_missing(right_span_missing)
  );

  // Register ring and registers
  ncic_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data)
  );

  ncic_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .active_neighbors(active_neighbors),
    .active_code(active_code),
    .active_position(active_position),
    .active_mask(active_mask),
    .active_scale(active_scale),
    .slot_start(slot_start),
    .processing_slot(processing_slot),
    .processing_window(processing_window),
    .no_taps(no_taps),
    .stale_taps(stale_taps),
    .tap_set_error(tap_set_error),
    .window_dropped(window_dropped),
    .window_aborted(window_aborted),
    .marker_missing(marker_missing),
    .marker_misplaced(marker_misplaced),
    .right_span_missing(right_span_missing),
    .sample_overflow(sample_overflow),
    .subtract_saturated(subtract_saturated),
    .stream_reset(stream_reset),
    .commit_activated(commit_activated)
  );

  // Tap store
  ncic_tap_store u_tap_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .taps_valid(taps_valid),
    .taps_ready(taps_ready),
    .taps_data(taps_data),
    .taps_last(taps_last),
    .slot_start(slot_start),
    .active_valid(taps_active_valid),
    .load_start(tap_load_start),
    .load_set(tap_load_set),
    .load_valid(tap_load_valid),
    .load_index(tap_load_index),
    .load_data(tap_load_data),
    .tap_set_error(tap_set_error),
    .stale_taps(stale_taps)
  );

  // Pass sequencer
  ncic_pass_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .serving_read_request(serving_read_request),
    .serving_read_chip(serving_read_chip),
    .serving_read_grant(serving_read_grant),
    .serving_read_valid(serving_read_valid),
    .serving_read_data(serving_read_data),
    .flush(flush),
    .slot_start(slot_start),
    .processing_slot(processing_slot),
    .processing_window(processing_window),
    .active_neighbors(active_neighbors),
    .active_code(active_code),
    .active_position(active_position),
    .active_mask(active_mask),
    .active_scale(active_scale),
    .stream_reset(stream_reset),
    .commit_activated(commit_activated),
    .no_taps(no_taps),
    .window_dropped(window_dropped),
    .window_aborted(window_aborted),
    .taps_active_valid(taps_active_valid),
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
    .r_address(r_address),
    .r_data(r_data),
    .r_ready(r_ready),
    .equalized_enable(equalized_enable),
    .equalized_write(equalized_write),
    .equalized_address(equalized_address),
    .equalized_write_data(equalized_write_data),
    .equalized_read_data(equalized_read_data),
    .regenerated_enable(regenerated_enable),
    .regenerated_write(regenerated_write),
    .regenerated_address(regenerated_address),
    .regenerated_write_data(regenerated_write_data),
    .regenerated_read_data(regenerated_read_data),
    .mac_pass_start(mac_pass_start),
    .mac_reconvolution(mac_reconvolution),
    .mac_units(mac_units),
    .mac_word_valid(mac_word_valid),
    .mac_word_data(mac_word_data),
    .mac_word_taken(mac_word_taken),
    .unit_allow(unit_allow),
    .unit_start(unit_start),
    .issue_done(issue_done),
    .result_valid(result_valid),
    .result_saturated(result_saturated),
    .subtract_start(subtract_start),
    .subtract_first_chip(subtract_first_chip),
    .subtract_word_valid(subtract_word_valid),
    .subtract_word_data(subtract_word_data),
    .subtract_word_taken(subtract_word_taken),
    .subtract_write(subtract_write),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_first_of_slot(out_first_of_slot),
    .free_entries(free_entries)
  );

  // MAC array
  ncic_mac_array u_mac_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .tap_valid(tap_load_valid),
    .tap_index(tap_load_index),
    .tap_data(tap_load_data),
    .tap_reconvolution(tap_reconvolution),
    .pass_start(mac_pass_start),
    .pass_reconvolution(mac_reconvolution),
    .pass_units(mac_units),
    .word_valid(mac_word_valid),
    .word_data(mac_word_data),
    .word_taken(mac_word_taken),
    .unit_allow(unit_allow),
    .unit_start(unit_start),
    .issue_done(issue_done),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .result_saturated(result_saturated)
  );

  // Subtractor
  ncic_subtractor u_subtractor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .pass_start(subtract_start),
    .first_chip(subtract_first_chip),
    .word_valid(subtract_word_valid),
    .word_data(subtract_word_data),
    .word_taken(subtract_word_taken),
    .result_valid(result_valid && mac_reconvolution),
    .result_i(result_i),
    .result_q(result_q),
    .write_request(subtract_write),
    .write_chip(subtract_write_chip),
    .write_data(subtract_write_data),
    .write_saturated(subtract_write_saturated)
  );

  assign subtract_saturated = subtract_write && subtract_write_saturated;

  // Scrambling codes
  ncic_scrambler u_scrambler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seek_start(seek_start),
    .seek_code(seek_code),
    .seek_target(seek_target),
    .seek_busy(seek_busy),
    .replay_load(replay_load),
    .replay_cell(replay_cell),
    .replay_step(replay_step),
    .code_i(code_i),
    .code_q(code_q),
    // The frame position of the replayed chip is not needed here
    /* verilator lint_off PINCONNECTEMPTY */
    .code_position()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Despreading
  ncic_despreader u_despreader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cpich_clear(cpich_clear),
    .range_start_position(range_start_position),
    .eq_valid(eq_valid),
    .eq_offset(eq_offset),
    .eq_i(result_saturated[15:0]),
    .eq_q(result_saturated[31:16]),
    .eq_code_i(code_i),
    .eq_code_q(code_q),
    .cpich_i(cpich_i),
    .cpich_q(cpich_q),
    .cpich_done(cpich_done),
    .e_valid(e_valid),
    .e_i(e_data[15:0]),
    .e_q(e_data[31:16]),
    .e_code_i(code_i),
    .e_code_q(code_q),
    .symbol_valid(symbol_valid),
    .symbol_i(symbol_i),
    .symbol_q(symbol_q),
    .symbol_code_i(symbol_code_i),
    .symbol_code_q(symbol_code_q),
    .symbol_ready(symbol_ready)
  );

  // Regeneration
  ncic_regenerator u_regenerator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .symbol_valid(symbol_valid),
    .symbol_ready(symbol_ready),
    .symbol_i(symbol_i),
    .symbol_q(symbol_q),
    .symbol_code_i(symbol_code_i),
    .symbol_code_q(symbol_code_q),
    .cpich_i(cpich_i),
    .cpich_q(cpich_q),
    .mask(regenerator_mask),
    .scale(regenerator_scale),
    .pass_start(regenerator_start),
    .r_valid(r_valid),
    .r_address(r_address),
    .r_data(r_data),
    .r_ready(r_ready)
  );

  // E and R memories
  ncic_sram_512x32 u_equalized (
    .clk(clk),
    .scan_en(scan_en),
    .enable(equalized_enable),
    .write(equalized_write),
    .address(equalized_address),
    .write_data(equalized_write_data),
    .read_data(equalized_read_data)
  );

  ncic_sram_512x32 u_regenerated (
    .clk(clk),
    .scan_en(scan_en),
    .enable(regenerated_enable),
    .write(regenerated_write),
    .address(regenerated_address),
    .write_data(regenerated_write_data),
    .read_data(regenerated_read_data)
  );

  // Chip output
  ncic_chip_out #(
    .DEPTH(16)
  ) u_chip_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_last(out_last),
    .in_first_of_slot(out_first_of_slot),
    .free_entries(free_entries),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
