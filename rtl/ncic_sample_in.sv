// Sample input

module ncic_sample_in
  import ncic_pkg::*;
(
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        chip_valid,
  input  logic        chip_ready,
  output logic [63:0] chip_data,
  output logic [8:0]  chip_index,
  output logic [3:0]  chip_slot,
  output logic [2:0]  chip_window,
  output logic        window_abandon,
  output logic        marker_missing,
  output logic        marker_misplaced,
  output logic        sample_overflow,
  output logic        stream_reset
);

  localparam int FIFO_DEPTH = 16;
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // FIFO resets
  // The write side is reset by both reset ports. The read side is reset by rst_n alone and
  // takes fe_rst_n through a synchronizer on clk as a synchronous clear, so that a front-end
  // reset never changes a core register between clk edges.
  logic fifo_reset_raw_n;
  logic write_rst_n;
  logic read_released;

  assign fifo_reset_raw_n = core_rst_n_raw & fe_rst_n;

  ncic_reset_sync u_write_reset_sync (
    .clk       (fe_clk),
    .rst_n_in  (fifo_reset_raw_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  // The raw core reset clears this synchronizer, so that it counts clk edges from the release
  // of either reset alike.
  ncic_sync u_front_end_sync (
    .clk   (clk),
    .rst_n (core_rst_n_raw),
    .d     (fe_rst_n),
    .q     (read_released)
  );

  // Write side

  logic                    write_ready_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_at_write;
  logic                    fifo_full;
  logic                    fifo_full_q;
  logic                    write_enable;
  logic [24:0]             fifo_words [FIFO_DEPTH];

  ncic_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (fe_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_at_write)
  );

  // compare Gray pointers for full
  assign fifo_full = write_pointer_gray == {~read_pointer_at_write[POINTER_BITS-1 -: 2],
                                            read_pointer_at_write[POINTER_BITS-3:0]};

  assign s_axis_tready = write_ready_q & ~fifo_full;
  assign write_enable = s_axis_tvalid & s_axis_tready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ready_q <= 1'b0;
      write_pointer <= '0;
      write_pointer_gray <= '0;
      fifo_full_q <= 1'b0;
    end else begin
      write_ready_q <= 1'b1;
      fifo_full_q <= write_ready_q & fifo_full;
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // store samples under one clock gate per word
  for (genvar word = 0; word < FIFO_DEPTH; word++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [24:0] fifo_word;

    assign word_enable = write_enable && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word));

    ncic_clock_gate u_gate (
      .clk       (fe_clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      fifo_word <= {s_axis_tuser, s_axis_tdata};
    end

    assign fifo_words[word] = fifo_word;
  end

  // Read side

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_synced;
  logic [POINTER_BITS-1:0] write_pointer_at_read;
  logic                    read_running_q;
  logic [1:0]              running_delay_q;
  logic                    fifo_empty;
  logic                    fifo_pop;
  logic                    fifo_running;
  logic [24:0]             sample_word_q;
  logic                    sample_valid_q;
  logic                    loss_seen;
  logic                    output_free;
  logic                    sample_take;
  logic                    sample_clk;

  ncic_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_synced)
  );

  // Delay the write pointer by one more edge
  // A front-end reset moves the write pointer to zero in one jump. Its
  // synchronizer can pass the jump one edge before read_released falls, when
  // the reset's own synchronizer resolves late, and the FIFO would then look
  // full of stale words. This stage keeps the jump behind read_released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_at_read <= '0;
    end else if (!read_released) begin
      write_pointer_at_read <= '0;
    end else begin
      write_pointer_at_read <= write_pointer_synced;
    end
  end

  assign fifo_empty = read_pointer_gray == write_pointer_at_read;
  assign read_pointer_next = read_pointer + 1'b1;

  assign fifo_pop = ~fifo_empty & ~loss_seen & (~sample_valid_q | sample_take);

  // clear the read side while the front end is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_running_q <= 1'b0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (!read_released) begin
      read_running_q <= 1'b0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_running_q <= 1'b1;
      if (fifo_pop) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Delay the running flag by two edges but drop it with the synchronizer. The stream is then
  // seen running only after four clk edges of release, so a front-end reset that follows a
  // shorter release merges with the reset before it (Specification, Resets).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_delay_q <= '0;
    end else if (!read_released) begin
      running_delay_q <= '0;
    end else begin
      running_delay_q <= {running_delay_q[0], read_running_q};
    end
  end

  assign fifo_running = running_delay_q[1] & read_released;

  // capture the word behind the synchronized write pointer
  ncic_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_word_q <= fifo_words[read_pointer[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else if (loss_seen) begin
      sample_valid_q <= 1'b0;
    end else if (fifo_pop) begin
      sample_valid_q <= 1'b1;
    end else if (sample_take) begin
      sample_valid_q <= 1'b0;
    end
  end

  // Slot and window alignment

  logic        loss_pending_q;
  logic        aligned_q;
  logic        half_q;
  logic [8:0]  chip_count_q;
  logic [2:0]  window_count_q;
  logic [3:0]  slot_count_q;
  logic        window_open_q;
  logic [23:0] first_sample_q;
  logic        chip_valid_q;
  logic [47:0] chip_samples_q;
  logic [8:0]  chip_index_q;
  logic [2:0]  chip_window_q;
  logic [3:0]  chip_slot_q;
  logic        window_abandon_q;
  logic        marker_missing_q;
  logic        marker_misplaced_q;

  logic        padding_q;
  logic        sample_user;
  logic        slot_boundary;
  logic        position_late;
  logic        position_second_half;
  logic        stream_ready;
  logic        stream_lost;
  logic        padding_active;
  logic        marker_early;
  logic        padding_start;
  logic        padding_step;
  logic        marker_cut;
  logic        marker_late;
  logic        slot_first;
  logic        sample_accept;
  logic        chip_complete;
  logic [23:0] step_sample;
  logic        last_chip;
  logic        last_window;
  logic        slot_increment;
  logic [3:0]  slot_next;
  logic        first_clk;
  logic        chip_clk;

  // Hold a FIFO reset until the output is free, so that a stalled output
  // never lets the stream continue across it.
  assign loss_seen = ~fifo_running | loss_pending_q;
  assign output_free = ~chip_valid_q | chip_ready;
  assign stream_ready = ~loss_seen & output_free;
  assign stream_lost = loss_seen & output_free;
  assign sample_user = sample_word_q[24];

  // place the sample in the slot
  assign slot_boundary = ~half_q & (chip_count_q == '0) & (window_count_q == '0);
  assign position_late = (window_count_q == 3'(WINDOWS_PER_SLOT - 1)) & (chip_count_q >= 9'(WINDOW_CHIPS - 8));
  assign position_second_half = (window_count_q > 3'd2) | ((window_count_q == 3'd2) & chip_count_q[8]);

  // A marker in the last 16 samples of a slot waits while zero samples
  // complete window 4, and then starts the next slot as an ordinary marker.
  assign padding_active = padding_q & ~slot_boundary;
  assign marker_early = sample_valid_q & aligned_q & sample_user & ~slot_boundary;
  assign padding_start = stream_ready & ~padding_q & marker_early & position_late;
  assign padding_step = stream_ready & padding_active;
  assign sample_take = stream_ready & sample_valid_q & ~padding_active & ~padding_start;

  // classify the sample against the slot count
  assign marker_cut = sample_take & marker_early;
  assign marker_late = sample_take & aligned_q & ~sample_user & slot_boundary;
  assign slot_first = sample_take & (sample_user | (aligned_q & slot_boundary));
  assign sample_accept = (sample_take & (aligned_q | sample_user)) | padding_step;
  assign chip_complete = sample_accept & ~slot_first & half_q;
  assign step_sample = padding_active ? 24'd0 : sample_word_q[23:0];

  // number the slot, keeping it for a marker early in the slot
  assign last_chip = chip_count_q == 9'(WINDOW_CHIPS - 1);
  assign last_window = window_count_q == 3'(WINDOWS_PER_SLOT - 1);
  assign slot_increment = aligned_q & ~(marker_cut & ~position_second_half);
  assign slot_next = !aligned_q ? 4'd0
                   : !slot_increment ? slot_count_q
                   : (slot_count_q == 4'(SLOTS_PER_FRAME - 1)) ? 4'd0
                   : slot_count_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_pending_q <= 1'b0;
      aligned_q <= 1'b0;
      padding_q <= 1'b0;
      half_q <= 1'b0;
      chip_count_q <= '0;
      window_count_q <= '0;
      slot_count_q <= '0;
      window_open_q <= 1'b0;
    end else begin
      loss_pending_q <= loss_seen & ~output_free;

      if (stream_lost) begin
        aligned_q <= 1'b0;
        padding_q <= 1'b0;
        half_q <= 1'b0;
        window_open_q <= 1'b0;
      end

      if (padding_start) begin
        padding_q <= 1'b1;
      end else if (padding_q && slot_boundary) begin
        padding_q <= 1'b0;
      end

      // start a slot on a marker or on the count
      if (slot_first) begin
        aligned_q <= 1'b1;
        half_q <= 1'b1;
        chip_count_q <= '0;
        window_count_q <= '0;
        slot_count_q <= slot_next;
      end else if (sample_accept) begin
        half_q <= ~half_q;
      end

      // keep the window open from its first sample to its last chip
      if (sample_accept) begin
        window_open_q <= ~(chip_complete & last_chip);
      end

      // advance chip and window after the second sample
      if (chip_complete) begin
        chip_count_q <= chip_count_q + 9'd1;
        if (last_chip) begin
          window_count_q <= last_window ? 3'd0 : window_count_q + 3'd1;
        end
      end
    end
  end

  // hold the first sample of a chip
  ncic_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (sample_accept && (slot_first || !half_q)),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_sample_q <= step_sample;
  end

  // Chip output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_q <= 1'b0;
    end else if (chip_complete) begin
      chip_valid_q <= 1'b1;
    end else if (chip_ready) begin
      chip_valid_q <= 1'b0;
    end
  end

  ncic_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_complete),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chip_samples_q <= {step_sample, first_sample_q};
    chip_index_q <= chip_count_q;
    chip_window_q <= window_count_q;
    chip_slot_q <= slot_count_q;
  end

  // scale each 12-bit component by 8
  assign chip_data = {chip_samples_q[47], chip_samples_q[47:36], 3'b000,
                      chip_samples_q[35], chip_samples_q[35:24], 3'b000,
                      chip_samples_q[23], chip_samples_q[23:12], 3'b000,
                      chip_samples_q[11], chip_samples_q[11:0], 3'b000};
  assign chip_valid = chip_valid_q;
  assign chip_index = chip_index_q;
  assign chip_window = chip_window_q;
  assign chip_slot = chip_slot_q;

  // Status pulses

  logic fifo_full_at_read;
  logic fifo_full_seen_q;
  logic sample_overflow_q;
  logic fifo_running_q;
  logic stream_reset_q;

  ncic_sync u_full_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_full_q),
    .q     (fifo_full_at_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_abandon_q <= 1'b0;
      marker_missing_q <= 1'b0;
      marker_misplaced_q <= 1'b0;
      fifo_full_seen_q <= 1'b0;
      sample_overflow_q <= 1'b0;
      fifo_running_q <= 1'b0;
      stream_reset_q <= 1'b0;
    end else begin
      // A front-end reset at a window boundary abandons the empty window that follows, so that
      // the last complete window stops waiting for its right span.
      window_abandon_q <= (marker_cut & window_open_q) | (stream_lost & aligned_q);
      marker_missing_q <= marker_late;
      marker_misplaced_q <= marker_cut | padding_start;
      fifo_full_seen_q <= fifo_full_at_read;
      sample_overflow_q <= fifo_full_at_read & ~fifo_full_seen_q;
      fifo_running_q <= fifo_running;
      stream_reset_q <= fifo_running_q & ~fifo_running;
    end
  end

  assign window_abandon = window_abandon_q;
  assign marker_missing = marker_missing_q;
  assign marker_misplaced = marker_misplaced_q;
  assign sample_overflow = sample_overflow_q;
  assign stream_reset = stream_reset_q;

endmodule
