// Pass sequencer

module ncic_pass_sequencer
  import ncic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        begin_request,
  output logic        begin_accept,
  input  logic        lose_request,
  input  logic [7:0]  lose_number,
  output logic [7:0]  query_number,
  input  logic        query_complete,
  input  logic        query_skip,
  input  logic [3:0]  query_slot,
  input  logic [2:0]  query_index,
  output logic [7:0]  process_number,
  output logic        serving_read_request,
  output logic [10:0] serving_read_chip,
  input  logic        serving_read_grant,
  input  logic        serving_read_valid,
  input  logic [63:0] serving_read_data,
  output logic        flush,

  output logic        slot_start,
  output logic [3:0]  processing_slot,
  output logic [2:0]  processing_window,
  input  logic [1:0]  active_neighbors,
  input  logic [12:0] active_code [2],
  input  logic [15:0] active_position [2],
  input  logic [15:0] active_mask [2],
  input  logic [7:0]  active_scale [2],
  input  logic        stream_reset,
  input  logic        commit_activated,
  output logic        no_taps,
  output logic        window_dropped,
  output logic        window_aborted,

  input  logic        taps_active_valid,
  output logic        tap_load_start,
  output logic [2:0]  tap_load_set,
  input  logic        tap_load_valid,
  output logic        tap_reconvolution,

  output logic [1:0]  seek_start,
  output logic [12:0] seek_code [2],
  output logic [15:0] seek_target [2],
  input  logic [1:0]  seek_busy,
  output logic        replay_load,
  output logic        replay_cell,
  output logic        replay_step,

  output logic        cpich_clear,
  output logic [7:0]  range_start_position,
  input  logic        cpich_done,
  output logic        eq_valid,
  output logic [8:0]  eq_offset,
  output logic        e_valid,
  output logic [31:0] e_data,
  input  logic        symbol_ready,

  output logic        regenerator_start,
  output logic [15:0] regenerator_mask,
  output logic [7:0]  regenerator_scale,
  input  logic        r_valid,
  input  logic [8:0]  r_address,
  input  logic [31:0] r_data,
  output logic        r_ready,

  output logic        equalized_enable,
  output logic        equalized_write,
  output logic [8:0]  equalized_address,
  output logic [31:0] equalized_write_data,
  input  logic [31:0] equalized_read_data,
  output logic        regenerated_enable,
  output logic        regenerated_write,
  output logic [8:0]  regenerated_address,
  output logic [31:0] regenerated_write_data,
  input  logic [31:0] regenerated_read_data,

  output logic        mac_pass_start,
  output logic        mac_reconvolution,
  output logic [9:0]  mac_units,
  output logic        mac_word_valid,
  output logic [63:0] mac_word_data,
  input  logic        mac_word_taken,
  output logic        unit_allow,
  input  logic        unit_start,
  input  logic        issue_done,
  input  logic        result_valid,
  input  logic [31:0] result_saturated,

  output logic        subtract_start,
  output logic [10:0] subtract_first_chip,
  output logic        subtract_word_valid,
  output logic [63:0] subtract_word_data,
  input  logic        subtract_word_taken,
  input  logic        subtract_write,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_first_of_slot,
  input  logic [4:0]  free_entries
);

  // Passes of a window in order: EQ(1), RC(1), EQ(2), RC(2), EQ(0)
  localparam logic [2:0] STEP_EQ1 = 3'd0;
  localparam logic [2:0] STEP_EQ0 = 3'd4;

  localparam int FEED_DEPTH = 4;
  localparam int SUBTRACT_DEPTH = 6;
  localparam int EQUALIZED_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    SLOT,
    CONFIG,
    TARGET,
    SEEK,
    LOAD,
    READY,
    RUN,
    ZERO
  } window_state_t;

  window_state_t state;

  logic [7:0]  next_number;
  logic [7:0]  current_number;
  logic        busy;
  logic [9:0]  chips_pushed;
  logic        window_first_of_slot;

  logic [1:0]  neighbors;
  logic        neighbors_blocked;
  logic        neighbors_held;
  logic [5:0]  lead [2];
  logic [16:0] target_sum [2];
  logic [15:0] target [2];

  logic [2:0]  step;
  logic        step_reconvolution;
  logic        step_serving;
  logic        step_cell;
  logic [2:0]  following_step;
  logic        last_step;

  logic        preload_started;
  logic [3:0]  taps_loaded;
  logic        taps_ready_for_step;
  logic        prerequisites;

  logic        running;
  logic [9:0]  feed_issued;
  logic [2:0]  feed_outstanding;
  logic [9:0]  subtract_issued;
  logic [2:0]  subtract_outstanding;
  logic [9:0]  units_started;
  logic [10:0] results;
  logic [9:0]  subtract_writes;
  logic [9:0]  equalized_issued;
  logic [2:0]  equalized_outstanding;
  logic [9:0]  regenerated_count;
  logic        pass_complete;

  logic [10:0] read_chip;
  logic        feed_serving_request;
  logic        subtract_request;
  logic        feed_regenerated_request;
  logic        feed_zero_request;
  logic        feed_regenerated_grant;
  logic        equalized_request;
  logic        regenerated_accept;
  logic        equalized_result_write;

  logic [2:0]  regenerated_return;
  logic [2:0]  regenerated_return_zero;
  logic [2:0]  equalized_return;
  logic        equalized_clk;
  logic        regenerated_clk;
  logic        equalized_data_clk;
  logic        regenerated_data_clk;
  logic        regenerated_store;
  logic        lead_clk;
  logic        target_sum_clk;
  logic        target_clk;
  logic        pass_clk;

  logic [31:0] equalized_store [EQUALIZED_DEPTH];
  logic [1:0]  equalized_head;
  logic [1:0]  equalized_tail;
  logic [2:0]  equalized_count;

  logic        begin_drop;
  logic        begin_abort;
  logic        abort_taken;
  logic        start_window;
  logic        skip_window;
  logic [9:0]  in_flight;
  logic        zero_push;

  // Order the passes
  function automatic logic step_enabled(input logic [2:0] candidate, input logic [1:0] enabled);
    if (candidate == STEP_EQ0) begin
      return 1'b1;
    end
    return candidate[1] ? enabled[1] : (enabled != 2'd0);
  endfunction

  function automatic logic [2:0] step_after(input logic [2:0] current, input logic [1:0] enabled);
    for (logic [2:0] candidate = 3'd1; candidate <= 3'd4; candidate++) begin
      if (candidate > current && step_enabled(candidate, enabled)) begin
        return candidate;
      end
    end
    return STEP_EQ0;
  endfunction

  assign step_reconvolution = step == 3'd1 || step == 3'd3;
  assign step_serving = step == STEP_EQ0;
  assign step_cell = step[1];
  assign following_step = step_after(step, neighbors);
  assign last_step = step_serving;

  // Meet the sample writer at each buffer it takes
  // A window that loses chips it still reads is dropped if it has not started and aborted if it
  // has not issued all its chips.
  assign begin_accept = begin_request;
  assign begin_drop = lose_request && lose_number == next_number && query_complete;
  assign begin_abort = lose_request && busy && lose_number == current_number && !abort_taken
                    && chips_pushed != 10'd512 && !(out_valid && out_last);
  assign flush = begin_abort;

  assign query_number = next_number;
  assign process_number = current_number;
  assign start_window = state == IDLE && !begin_request && !lose_request && query_complete;
  assign skip_window = state == IDLE && !begin_request && !lose_request && query_skip;

  // Step through a window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_number <= '0;
      current_number <= '0;
      busy <= 1'b0;
      step <= STEP_EQ0;
      neighbors <= '0;
      window_first_of_slot <= 1'b0;
      processing_slot <= '0;
      processing_window <= '0;
      slot_start <= 1'b0;
      no_taps <= 1'b0;
      window_dropped <= 1'b0;
      window_aborted <= 1'b0;
    end else begin
      slot_start <= 1'b0;
      no_taps <= 1'b0;
      window_dropped <= begin_drop;
      window_aborted <= begin_abort;

      if (begin_drop) begin
        next_number <= next_number + 8'd1;
        if (query_index == 3'd0) begin
          slot_start <= 1'b1;
          processing_slot <= query_slot;
          processing_window <= query_index;
        end
      end

      case (state)
        IDLE: begin
          if (skip_window) begin
            next_number <= next_number + 8'd1;
          end else if (start_window) begin
            current_number <= next_number;
            next_number <= next_number + 8'd1;
            busy <= 1'b1;
            processing_slot <= query_slot;
            processing_window <= query_index;
            window_first_of_slot <= query_index == 3'd0;
            slot_start <= query_index == 3'd0;
            state <= SLOT;
          end
        end

        // The registers and the tap store take the slot start at the end of this cycle
        SLOT: begin
          state <= CONFIG;
        end

        CONFIG: begin
          if (neighbors_held || active_neighbors == 2'd0) begin
            neighbors <= 2'd0;
          end else begin
            neighbors <= (active_neighbors == 2'd1) ? 2'd1 : 2'd3;
          end
          if (!taps_active_valid) begin
            no_taps <= 1'b1;
            state <= ZERO;
          end else begin
            state <= TARGET;
          end
        end

        TARGET: begin
          step <= step_enabled(STEP_EQ1, neighbors) ? STEP_EQ1 : STEP_EQ0;
          state <= SEEK;
        end

        SEEK: begin
          state <= LOAD;
        end

        LOAD: begin
          if (taps_ready_for_step) begin
            state <= READY;
          end
        end

        READY: begin
          if (prerequisites) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (pass_complete) begin
            if (last_step) begin
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              step <= following_step;
              state <= LOAD;
            end
          end
        end

        ZERO: begin
          if (chips_pushed == 10'd512 || (zero_push && chips_pushed == 10'd511)) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // An abort sends the rest of the window as zeros
      if (begin_abort) begin
        state <= ZERO;
      end
    end
  end

  // Hold the neighbors off after a front-end reset
  // Their frame positions count from the old slot numbering, so they stay disabled until a
  // commit written after the reset becomes active. The registers keep commit_activated low
  // for a commit that was pending at the reset.
  assign neighbors_held = neighbors_blocked && !commit_activated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbors_blocked <= 1'b0;
    end else if (stream_reset) begin
      neighbors_blocked <= 1'b1;
    end else if (commit_activated) begin
      neighbors_blocked <= 1'b0;
    end
  end

  // Abort a window once
  // The writer can take a window's left span and later its own buffer while the window still
  // sends its zeros, and only the first loss counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_taken <= 1'b0;
    end else if (start_window) begin
      abort_taken <= 1'b0;
    end else if (begin_abort) begin
      abort_taken <= 1'b1;
    end
  end

  // Derive leads and range starts
  // L1 = 23 + ((-P1 - 23) mod 16) and L2 = 4 + ((-P2 - 4) mod 16), so both ranges start on a
  // symbol boundary of their cell. Each step has its own clock gate, which also opens while
  // rst_n is low so that a simulator that starts with the reset already low still clocks in
  // the reset values.
  ncic_clock_gate u_lead_gate (
    .clk(clk),
    .enable(!rst_n || state == CONFIG),
    .scan_en(scan_en),
    .gated_clk(lead_clk)
  );

  ncic_clock_gate u_target_sum_gate (
    .clk(clk),
    .enable(!rst_n || state == TARGET),
    .scan_en(scan_en),
    .gated_clk(target_sum_clk)
  );

  ncic_clock_gate u_target_gate (
    .clk(clk),
    .enable(!rst_n || state == SEEK),
    .scan_en(scan_en),
    .gated_clk(target_clk)
  );

  // The second lead is at most 19, so its top bit is zero.
  assign lead[1][5] = 1'b0;

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead[0] <= '0;
      lead[1][4:0] <= '0;
    end else begin
      lead[0] <= 6'd23 + {2'b00, 4'(-(active_position[0][3:0] + 4'd7))};
      lead[1][4:0] <= 5'd4 + {1'b0, 4'(-(active_position[1][3:0] + 4'd4))};
    end
  end

  always_ff @(posedge target_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_sum[0] <= '0;
      target_sum[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        target_sum[c] <= {1'b0, active_position[c]} + {2'b00, processing_slot, 11'd0}
                       + {4'b0000, processing_slot, 9'd0} + {5'b00000, processing_window, 9'd0}
                       + {11'd0, lead[c]};
      end
    end
  end

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target[0] <= '0;
      target[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        target[c] <= (target_sum[c] >= 17'(FRAME_CHIPS)) ? 16'(target_sum[c] - 17'(FRAME_CHIPS))
                                                          : target_sum[c][15:0];
      end
    end
  end

  // Position the code generators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_start <= '0;
    end else begin
      seek_start <= '0;
      if (state == SEEK) begin
        seek_start <= {neighbors[1], neighbors[0]};
      end
    end
  end

  assign seek_code[0] = active_code[0];
  assign seek_code[1] = active_code[1];
  assign seek_target[0] = target[0];
  assign seek_target[1] = target[1];

  // Load the taps of each pass
  // The next pass's taps are loaded as soon as the current pass has issued its last MAC, while
  // its results still drain.
  assign taps_ready_for_step = taps_loaded == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_load_start <= 1'b0;
      tap_load_set <= '0;
      tap_reconvolution <= 1'b0;
      preload_started <= 1'b0;
      taps_loaded <= '0;
    end else begin
      tap_load_start <= 1'b0;
      if (tap_load_valid && taps_loaded != 4'd8) begin
        taps_loaded <= taps_loaded + 4'd1;
      end
      if (begin_abort || state == IDLE) begin
        preload_started <= 1'b0;
        taps_loaded <= '0;
      end else if (state == LOAD && !preload_started) begin
        tap_load_start <= 1'b1;
        tap_load_set <= (step == STEP_EQ0) ? 3'd0 : step + 3'd1;
        tap_reconvolution <= step_reconvolution;
        preload_started <= 1'b1;
        taps_loaded <= '0;
      end else if (state == RUN && issue_done && !mac_pass_start && !last_step && !preload_started) begin
        tap_load_start <= 1'b1;
        tap_load_set <= (following_step == STEP_EQ0) ? 3'd0 : following_step + 3'd1;
        tap_reconvolution <= following_step == 3'd1 || following_step == 3'd3;
        preload_started <= 1'b1;
        taps_loaded <= '0;
      end else if (state == READY && prerequisites) begin
        preload_started <= 1'b0;
      end
    end
  end

  // Wait for the code position and the CPICH estimate
  assign prerequisites = step_serving || (step_reconvolution ? cpich_done : !seek_busy[step_cell]);

  // Start a pass
  assign running = state == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_pass_start <= 1'b0;
      subtract_start <= 1'b0;
      regenerator_start <= 1'b0;
      cpich_clear <= 1'b0;
      replay_load <= 1'b0;
    end else begin
      mac_pass_start <= 1'b0;
      subtract_start <= 1'b0;
      regenerator_start <= 1'b0;
      cpich_clear <= 1'b0;
      replay_load <= 1'b0;
      if (state == READY && prerequisites) begin
        mac_pass_start <= 1'b1;
        subtract_start <= step_reconvolution;
        regenerator_start <= step_reconvolution;
        cpich_clear <= !step_reconvolution && !step_serving;
        replay_load <= !step_serving;
      end
    end
  end

  // Hold the pass settings under a gate of their own
  ncic_clock_gate u_pass_gate (
    .clk(clk),
    .enable(!rst_n || (state == READY && prerequisites)),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  // A pass has 512 or 519 units and starts at a lead below 64, so the bits between are zero.
  assign mac_units[8:3] = '0;
  assign subtract_first_chip[10:6] = '0;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_reconvolution <= 1'b0;
      mac_units[9] <= 1'b0;
      mac_units[2:0] <= '0;
      subtract_first_chip[5:0] <= '0;
      replay_cell <= 1'b0;
    end else begin
      mac_reconvolution <= step_reconvolution;
      mac_units[9] <= 1'b1;
      mac_units[2:0] <= step_reconvolution ? 3'd7 : 3'd0;
      subtract_first_chip[5:0] <= lead[step_cell];
      replay_cell <= step_cell;
    end
  end

  assign range_start_position = target[step_cell][7:0];
  assign regenerator_mask = active_mask[step_cell];
  assign regenerator_scale = active_scale[step_cell];

  // Request serving chips
  // Equalizer passes read the chip window in order. Reconvolution passes read each chip ahead of
  // its MACs for the subtractor, so the data always waits for the result.
  assign feed_serving_request = running && !step_reconvolution && feed_issued != 10'd519
                             && feed_outstanding != 3'(FEED_DEPTH);
  assign subtract_request = running && step_reconvolution && subtract_issued != 10'd519
                         && subtract_outstanding != 3'(SUBTRACT_DEPTH);
  assign serving_read_request = feed_serving_request || subtract_request;
  assign serving_read_chip = read_chip;

  // Equalizer reads start three chips before the first output, subtractor reads at the lead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_chip <= '0;
    end else if (state == READY && prerequisites) begin
      if (step_reconvolution) begin
        read_chip <= {5'd0, lead[step_cell]};
      end else if (step_serving) begin
        read_chip <= -11'sd3;
      end else begin
        read_chip <= {5'd0, lead[step_cell]} - 11'd3;
      end
    end else if (serving_read_request && serving_read_grant) begin
      read_chip <= read_chip + 11'd1;
    end
  end

  assign mac_word_valid = step_reconvolution ? regenerated_return[2] : serving_read_valid;
  assign mac_word_data = step_reconvolution
                       ? {32'd0, regenerated_return_zero[2] ? 32'd0 : regenerated_read_data}
                       : serving_read_data;
  assign subtract_word_valid = step_reconvolution && serving_read_valid;
  assign subtract_word_data = serving_read_data;

  // Request regenerated chips
  // Reconvolution reads win the R port and never pass the regenerator's count. After the 512
  // chips come seven zero words, which flush the channel's tail.
  assign feed_regenerated_request = running && step_reconvolution && !feed_issued[9]
                                 && feed_issued < regenerated_count && feed_outstanding != 3'(FEED_DEPTH);
  assign feed_zero_request = running && step_reconvolution && feed_issued[9] && feed_issued != 10'd519
                          && feed_outstanding != 3'(FEED_DEPTH);
  assign feed_regenerated_grant = feed_regenerated_request || feed_zero_request;
  assign r_ready = !feed_regenerated_request;
  assign regenerated_accept = r_valid && r_ready;

  // Request equalized chips for despreading
  assign equalized_request = running && step_reconvolution && !equalized_issued[9]
                          && equalized_outstanding != 3'(EQUALIZED_DEPTH);
  assign equalized_result_write = result_valid && !step_reconvolution && !step_serving;

  // Count pass progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_issued <= '0;
      feed_outstanding <= '0;
      subtract_issued <= '0;
      subtract_outstanding <= '0;
      units_started <= '0;
      results <= '0;
      subtract_writes <= '0;
      equalized_issued <= '0;
      equalized_outstanding <= '0;
      regenerated_count <= '0;
    end else if (state != RUN) begin
      feed_issued <= '0;
      feed_outstanding <= '0;
      subtract_issued <= '0;
      subtract_outstanding <= '0;
      units_started <= '0;
      results <= '0;
      subtract_writes <= '0;
      equalized_issued <= '0;
      equalized_outstanding <= '0;
      regenerated_count <= '0;
    end else begin
      if ((feed_serving_request && serving_read_grant) || feed_regenerated_grant) begin
        feed_issued <= feed_issued + 10'd1;
      end
      feed_outstanding <= feed_outstanding
                        + 3'((feed_serving_request && serving_read_grant) || feed_regenerated_grant)
                        - 3'(mac_word_taken);
      if (subtract_request && serving_read_grant) begin
        subtract_issued <= subtract_issued + 10'd1;
      end
      subtract_outstanding <= subtract_outstanding + 3'(subtract_request && serving_read_grant)
                            - 3'(subtract_word_taken);
      if (unit_start) begin
        units_started <= units_started + 10'd1;
      end
      if (result_valid) begin
        results <= results + 11'd1;
      end
      if (subtract_write) begin
        subtract_writes <= subtract_writes + 10'd1;
      end
      if (equalized_request) begin
        equalized_issued <= equalized_issued + 10'd1;
      end
      equalized_outstanding <= equalized_outstanding + 3'(equalized_request) - 3'(e_valid);
      if (regenerated_accept) begin
        regenerated_count <= regenerated_count + 10'd1;
      end
    end
  end

  always_comb begin
    if (step_serving) begin
      pass_complete = chips_pushed == 10'd512;
    end else if (step_reconvolution) begin
      pass_complete = subtract_writes == 10'd519;
    end else begin
      pass_complete = results == 11'd512;
    end
  end

  // Gate the start of each MAC unit
  // Units start at least three cycles apart, so a gate computed from last cycle's counts is safe.
  assign in_flight = units_started - chips_pushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_allow <= 1'b0;
    end else if (step_serving) begin
      unit_allow <= {5'd0, free_entries} > in_flight;
    end else if (step_reconvolution) begin
      unit_allow <= subtract_issued > units_started;
    end else begin
      unit_allow <= 1'b1;
    end
  end

  // Drive the E memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_enable <= 1'b0;
      equalized_write <= 1'b0;
    end else begin
      equalized_enable <= equalized_result_write || equalized_request;
      equalized_write <= equalized_result_write;
    end
  end

  ncic_clock_gate u_equalized_gate (
    .clk(clk),
    .enable(equalized_result_write || equalized_request),
    .scan_en(scan_en),
    .gated_clk(equalized_clk)
  );

  // Clock the write data only for a result, so it needs no hold path
  ncic_clock_gate u_equalized_data_gate (
    .clk(clk),
    .enable(equalized_result_write),
    .scan_en(scan_en),
    .gated_clk(equalized_data_clk)
  );

  always_ff @(posedge equalized_clk) begin
    if (equalized_result_write) begin
      equalized_address <= results[8:0];
    end else begin
      equalized_address <= equalized_issued[8:0];
    end
  end

  always_ff @(posedge equalized_data_clk) begin
    equalized_write_data <= result_saturated;
  end

  assign eq_valid = equalized_result_write;
  assign eq_offset = results[8:0];

  // Queue E chips for the despreader
  // An abort empties the queue at once, so that no chip of the aborted pass reaches the
  // despreader after the abort.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_return <= '0;
      equalized_head <= '0;
      equalized_tail <= '0;
      equalized_count <= '0;
    end else if (!running || begin_abort) begin
      equalized_return <= '0;
      equalized_head <= '0;
      equalized_tail <= '0;
      equalized_count <= '0;
    end else begin
      equalized_return <= {equalized_return[1:0], equalized_request};
      if (equalized_return[2]) begin
        equalized_tail <= equalized_tail + 2'd1;
      end
      if (e_valid) begin
        equalized_head <= equalized_head + 2'd1;
      end
      equalized_count <= equalized_count + 3'(equalized_return[2]) - 3'(e_valid);
    end
  end

  for (genvar entry = 0; entry < EQUALIZED_DEPTH; entry++) begin : g_equalized
    logic        store_clk;
    logic [31:0] stored;

    ncic_clock_gate u_store_gate (
      .clk(clk),
      .enable(equalized_return[2] && equalized_tail == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= equalized_read_data;
    end

    assign equalized_store[entry] = stored;
  end

  assign e_valid = equalized_count != 3'd0 && symbol_ready;
  assign e_data = equalized_store[equalized_head];
  assign replay_step = eq_valid || e_valid;

  // Drive the R memory
  // An abort also drops the R reads still in flight. The state leaves RUN only one cycle after
  // the abort, and a read returning then would reach the MAC array's word queue after its flush
  // and shift every later pass by one word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regenerated_enable <= 1'b0;
      regenerated_write <= 1'b0;
      regenerated_return <= '0;
    end else begin
      regenerated_enable <= feed_regenerated_request || regenerated_accept;
      regenerated_write <= regenerated_store;
      if (!running || begin_abort) begin
        regenerated_return <= '0;
      end else begin
        regenerated_return <= {regenerated_return[1:0], feed_regenerated_grant};
      end
    end
  end

  always_ff @(posedge clk) begin
    regenerated_return_zero <= {regenerated_return_zero[1:0], feed_zero_request};
  end

  ncic_clock_gate u_regenerated_gate (
    .clk(clk),
    .enable(feed_regenerated_request || regenerated_accept),
    .scan_en(scan_en),
    .gated_clk(regenerated_clk)
  );

  // Clock the write data only for an accepted R chip, so it needs no hold path
  assign regenerated_store = !feed_regenerated_request && regenerated_accept;

  ncic_clock_gate u_regenerated_data_gate (
    .clk(clk),
    .enable(regenerated_store),
    .scan_en(scan_en),
    .gated_clk(regenerated_data_clk)
  );

  always_ff @(posedge regenerated_clk) begin
    if (feed_regenerated_request) begin
      regenerated_address <= feed_issued[8:0];
    end else begin
      regenerated_address <= r_address;
    end
  end

  always_ff @(posedge regenerated_data_clk) begin
    regenerated_write_data <= r_data;
  end

  // Send chips
  // EQ(0) results go out in order. Windows without taps, and the rest of an aborted window, go
  // out as zeros.
  assign zero_push = state == ZERO && chips_pushed != 10'd512 && free_entries != 5'd0;
  assign out_valid = (running && step_serving && result_valid) || zero_push;
  assign out_data = zero_push ? 32'd0 : result_saturated;
  assign out_last = chips_pushed == 10'd511;
  assign out_first_of_slot = chips_pushed == 10'd0 && window_first_of_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_pushed <= '0;
    end else if (start_window) begin
      chips_pushed <= '0;
    end else if (out_valid) begin
      chips_pushed <= chips_pushed + 10'd1;
    end
  end

endmodule
