// Serving window buffers

module ncic_window_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic [63:0] chip_data,
  input  logic [8:0]  chip_index,
  input  logic [3:0]  chip_slot,
  input  logic [2:0]  chip_window,
  input  logic        window_abandon,
  input  logic        stream_break,

  output logic        begin_request,
  input  logic        begin_accept,
  output logic        lose_request,
  output logic [7:0]  lose_number,

  input  logic [7:0]  query_number,
  output logic        query_complete,
  output logic        query_skip,
  output logic [3:0]  query_slot,
  output logic [2:0]  query_index,

  input  logic [7:0]  process_number,
  input  logic        read_request,
  input  logic [10:0] read_chip,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_data,

  input  logic        write_request,
  input  logic [10:0] write_chip,
  input  logic [63:0] write_data,

  output logic        right_span_missing
);

  typedef enum logic [1:0] {
    EMPTY,
    WRITING,
    COMPLETE,
    ABANDONED
  } buffer_state_t;

  buffer_state_t buffer_state [3];
  logic [7:0]    buffer_tag [3];
  logic [9:0]    buffer_count [3];
  logic [2:0]    buffer_follows;
  logic [2:0]    buffer_orphan;
  logic          empty_abandoned;
  logic [3:0]    buffer_slot [3];
  logic [2:0]    buffer_index [3];
  logic [2:0]    buffer_writing;
  logic [2:0]    buffer_complete;
  logic [2:0]    buffer_abandoned;

  logic [2:0]  writer_select;
  logic [2:0]  new_select;
  logic [2:0]  begin_select;
  logic        reuse_writer;
  logic [7:0]  write_number;
  logic [7:0]  begin_number;
  logic [9:0]  writer_count;
  logic        writer_writing;
  logic        writer_complete;

  logic        skid_valid;
  logic        skid_begun;
  logic [63:0] skid_data;
  logic [8:0]  skid_index;
  logic [3:0]  skid_slot;
  logic [2:0]  skid_window;
  logic        abandon_pending;
  logic        break_pending;
  logic        abandon_now;
  logic        abandon_empty;
  logic        lose_begin;
  logic        lose_left;
  logic        writer_blocked;
  logic        writer_grant;
  logic        writer_last;

  logic [7:0]  left_number;
  logic [7:0]  right_number;
  logic [7:0]  read_number;
  logic [8:0]  read_address;
  logic        read_left;
  logic        read_right;
  logic [2:0]  read_current;
  logic [2:0]  read_select;
  logic [9:0]  read_count;
  logic [2:0]  process_current;
  logic        read_go;
  logic        read_wait;
  logic        read_zero;
  logic        read_missing;

  logic [7:0]  write_number_target;
  logic [8:0]  write_address;
  logic [2:0]  write_current;
  logic [9:0]  write_count;
  logic        write_go;

  logic [2:0]  pass_write_hit;
  logic [2:0]  pass_read_hit;
  logic [2:0]  writer_hit;

  logic [2:0]  query_current;

  logic [2:0]  sram_enable;
  logic [2:0]  sram_write;
  logic [8:0]  sram_address [3];
  logic [63:0] sram_write_data [3];
  logic [63:0] sram_read_data [3];
  logic [63:0] selected_read_data;
  logic        skid_clk;
  logic        read_data_clk;

  logic [2:0]  response_valid;
  logic [2:0]  response_zero;
  logic [2:0]  response_buffer [3];

  // Take chips into a skid register
  assign chip_ready = !skid_valid;
  assign begin_request = skid_valid && !skid_begun;
  assign begin_number = write_number + 8'd1;
  assign new_select = {writer_select[1:0], writer_select[2]};

  // Begin in the next buffer, or again in the writer's own
  // An abandoned window that was begun after another abandoned window, also one abandoned
  // before its first chip, or first after a reset, is read by no window, so the next window takes
  // its buffer again. Taking the next buffer
  // there would overwrite the last complete window before its passes end.
  assign reuse_writer = (writer_select & buffer_abandoned & buffer_orphan) != 3'd0;
  assign begin_select = reuse_writer ? writer_select : new_select;
  assign writer_last = skid_index == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_begun <= 1'b0;
    end else begin
      if (chip_valid && chip_ready) begin
        skid_valid <= 1'b1;
        skid_begun <= chip_index != 9'd0;
      end else if (writer_grant) begin
        skid_valid <= 1'b0;
      end
      if (begin_accept) begin
        skid_begun <= 1'b1;
      end
    end
  end

  ncic_clock_gate u_skid_gate (
    .clk(clk),
    .enable(chip_valid && chip_ready),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= chip_data;
    skid_index <= chip_index;
    skid_slot <= chip_slot;
    skid_window <= chip_window;
  end

  // Abandon after any chip already taken
  // A chip in the skid register always belongs to the abandoned window, even a first chip that
  // has not begun its buffer yet, so the abandon waits until that chip is written.
  assign abandon_now = (window_abandon && (!skid_valid || writer_grant)) || (abandon_pending && writer_grant);
  assign writer_writing = (writer_select & buffer_writing) != 3'd0;
  assign writer_complete = (writer_select & buffer_complete) != 3'd0;
  assign abandon_empty = abandon_now && (!writer_writing || (writer_grant && writer_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_pending <= 1'b0;
    end else if (window_abandon && skid_valid && !writer_grant) begin
      abandon_pending <= 1'b1;
    end else if (writer_grant) begin
      abandon_pending <= 1'b0;
    end
  end

  // Note windows abandoned before their first chip
  // Such a window takes a number but no buffer, so the writer's buffer can still hold the last
  // complete window. A window begun after it is read by no window, like one begun after another
  // abandoned window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_abandoned <= 1'b0;
    end else if (begin_accept) begin
      empty_abandoned <= 1'b0;
    end else if (abandon_empty) begin
      empty_abandoned <= 1'b1;
    end
  end

  // Note realignments between windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending <= 1'b0;
    end else if (stream_break || abandon_now) begin
      break_pending <= 1'b1;
    end else if (begin_accept) begin
      break_pending <= 1'b0;
    end
  end

  // Track buffer contents
  // Buffers are chosen by one-hot selects, and each window that gets a chip goes to the buffer
  // that begin_select names. A window abandoned before its first chip takes a number but no
  // buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_select <= 3'b100;
      write_number <= 8'hff;
      for (int b = 0; b < 3; b++) begin
        buffer_state[b] <= EMPTY;
      end
    end else begin
      if (begin_accept) begin
        writer_select <= begin_select;
      end
      if (begin_accept || abandon_empty) begin
        write_number <= begin_number;
      end
      for (int b = 0; b < 3; b++) begin
        if (begin_accept) begin
          // A window cut without an abandon pulse is closed here
          if (writer_select[b] && buffer_state[b] == WRITING) begin
            buffer_state[b] <= ABANDONED;
          end
          if (begin_select[b]) begin
            buffer_state[b] <= WRITING;
          end
        end else if (writer_select[b]) begin
          if (writer_grant && writer_last && buffer_state[b] == WRITING) begin
            buffer_state[b] <= COMPLETE;
          end
          if (abandon_now && buffer_state[b] == WRITING && !(writer_grant && writer_last)) begin
            buffer_state[b] <= ABANDONED;
          end
        end
      end
    end
  end

  // Gate each buffer's tag and count
  // The tag loads only when its buffer is begun. The count gate opens for every chip in the
  // skid register that its buffer may take, which covers both loads without the grant's
  // arbitration in the enable. Both gates also open while rst_n is low, so that a simulator
  // that starts with the reset already low still clocks in the reset values.
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic tag_clk;
    logic count_clk;

    ncic_clock_gate u_tag_gate (
      .clk(clk),
      .enable(!rst_n || (begin_accept && begin_select[b])),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    ncic_clock_gate u_count_gate (
      .clk(clk),
      .enable(!rst_n || (skid_valid && (skid_begun ? writer_select[b] : begin_select[b]))),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_tag[b] <= '0;
        buffer_follows[b] <= 1'b0;
        buffer_orphan[b] <= 1'b0;
        buffer_slot[b] <= '0;
        buffer_index[b] <= '0;
      end else begin
        buffer_tag[b] <= begin_number;
        buffer_follows[b] <= !break_pending && writer_complete;
        buffer_orphan[b] <= !writer_complete || empty_abandoned;
        buffer_slot[b] <= skid_slot;
        buffer_index[b] <= skid_window;
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_count[b] <= '0;
      end else if (begin_accept) begin
        if (begin_select[b]) begin
          buffer_count[b] <= '0;
        end
      end else if (writer_select[b] && writer_grant) begin
        buffer_count[b] <= {1'b0, skid_index} + 10'd1;
      end
    end
  end

  // Find the buffers of the windows asked for
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_writing[b] = buffer_state[b] == WRITING;
      buffer_complete[b] = buffer_state[b] == COMPLETE;
      buffer_abandoned[b] = buffer_state[b] == ABANDONED;
      query_current[b] = buffer_state[b] != EMPTY && buffer_tag[b] == query_number;
      read_current[b] = buffer_state[b] != EMPTY && buffer_tag[b] == read_number;
      process_current[b] = buffer_state[b] != EMPTY && buffer_tag[b] == process_number;
      write_current[b] = buffer_state[b] != EMPTY && buffer_tag[b] == write_number_target;
    end
  end

  always_comb begin
    query_slot = '0;
    query_index = '0;
    read_count = '0;
    write_count = '0;
    writer_count = '0;
    for (int b = 0; b < 3; b++) begin
      query_slot = query_slot | (query_current[b] ? buffer_slot[b] : 4'd0);
      query_index = query_index | (query_current[b] ? buffer_index[b] : 3'd0);
      read_count = read_count | (read_current[b] ? buffer_count[b] : 10'd0);
      write_count = write_count | (write_current[b] ? buffer_count[b] : 10'd0);
      writer_count = writer_count | (writer_select[b] ? buffer_count[b] : 10'd0);
    end
  end

  // Answer window queries
  assign query_complete = (query_current & buffer_complete) != 3'd0;
  assign query_skip = (query_current & buffer_abandoned) != 3'd0
                   || (query_current == 3'd0 && $signed(query_number - write_number) <= 0);

  // Name the window that loses its chips
  // A begun window takes the buffer of a complete window at once. The window in the buffer after
  // the writer's keeps its left span in the writer's buffer until the writer reaches chip 509
  // there. That loss is registered, and the abort that follows flushes any read of the left span
  // made in the cycle between.
  assign lose_begin = begin_request && (begin_select & buffer_complete) != 3'd0;
  assign lose_request = lose_begin || lose_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lose_left <= 1'b0;
    end else begin
      lose_left <= writer_grant && skid_index == 9'd509 && (new_select & buffer_follows) != 3'd0;
    end
  end

  always_comb begin
    lose_number = '0;
    for (int b = 0; b < 3; b++) begin
      lose_number = lose_number | (new_select[b] ? buffer_tag[b] : 8'd0);
    end
  end

  // Name the neighbors of the processed window
  // The processed window changes at least a few cycles before its first access, so the
  // registered numbers keep adders out of the request path.
  always_ff @(posedge clk) begin
    left_number <= process_number - 8'd1;
    right_number <= process_number + 8'd1;
  end

  // Decide a pass read
  // Chips are counted from the processed window, so the left span is negative and the right span
  // starts at 512. The left span is read from the buffer before the processed window's own, and
  // only when the window continues a complete one there without a realignment. That buffer may
  // already hold the writer's next window, whose chips stay below 509 while the left span is read.
  assign read_number = read_chip[10] ? left_number : (read_chip[9] ? right_number : process_number);
  assign read_address = read_chip[8:0];
  assign read_left = read_chip[10];
  assign read_right = !read_chip[10] && read_chip[9];
  assign read_select = read_left ? {process_current[0], process_current[2:1]} : read_current;

  always_comb begin
    read_go = 1'b0;
    read_wait = 1'b0;
    read_missing = 1'b0;
    if (read_left) begin
      read_go = (process_current & buffer_follows) != 3'd0;
    end else if (read_current != 3'd0) begin
      if ({1'b0, read_address} < read_count) begin
        read_go = 1'b1;
      end else if ((read_current & buffer_writing) != 3'd0) begin
        read_wait = 1'b1;
      end else begin
        read_missing = read_right;
      end
    end else if ($signed(read_number - write_number) > 0) begin
      read_wait = 1'b1;
    end else begin
      read_missing = read_right;
    end
  end

  assign read_zero = !read_go && !read_wait;
  assign read_grant = read_request && !read_wait && !(read_go && (pass_write_hit & read_select) != 3'd0);

  // Decide a pass write
  assign write_number_target = write_chip[10] ? left_number : (write_chip[9] ? right_number : process_number);
  assign write_address = write_chip[8:0];
  assign write_go = write_request && write_current != 3'd0 && {1'b0, write_address} < write_count;

  // Arbitrate each buffer port
  // Pass writes come first, then pass reads, and the sample writer takes what is left. The
  // writer's own test repeats the pass decisions for its buffer alone, which keeps the read
  // decision out of the buffer state updates.
  assign pass_write_hit = write_go ? write_current : 3'd0;
  assign pass_read_hit = (read_request && read_go) ? (read_select & ~pass_write_hit) : 3'd0;
  assign writer_blocked = (read_request && !read_left && read_number == write_number
                           && {1'b0, read_address} < writer_count)
                       || (read_request && read_left && (process_current & buffer_follows & new_select) != 3'd0)
                       || (write_request && write_number_target == write_number
                           && {1'b0, write_address} < writer_count);
  assign writer_grant = skid_valid && skid_begun && !writer_blocked;
  assign writer_hit = writer_grant ? writer_select : 3'd0;

  // Register the macro inputs
  // The write data has a gate of its own, open only for a write, so a read leaves it as it was
  // without a hold path.
  for (genvar b = 0; b < 3; b++) begin : g_request
    logic        request_clk;
    logic        data_clk;
    logic        load;
    logic        store;
    logic [8:0]  address;
    logic [63:0] data;

    assign load = pass_write_hit[b] || pass_read_hit[b] || writer_hit[b];
    assign store = pass_write_hit[b] || writer_hit[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[b] <= 1'b0;
        sram_write[b] <= 1'b0;
      end else begin
        sram_enable[b] <= load;
        sram_write[b] <= store;
      end
    end

    ncic_clock_gate u_request_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(request_clk)
    );

    ncic_clock_gate u_data_gate (
      .clk(clk),
      .enable(store),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge request_clk) begin
      if (pass_write_hit[b]) begin
        address <= write_address;
      end else if (pass_read_hit[b]) begin
        address <= read_address;
      end else begin
        address <= skid_index;
      end
    end

    always_ff @(posedge data_clk) begin
      if (pass_write_hit[b]) begin
        data <= write_data;
      end else begin
        data <= skid_data;
      end
    end

    assign sram_address[b] = address;
    assign sram_write_data[b] = data;
  end

  // Serving SRAMs
  ncic_sram_512x64 u_serving0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  ncic_sram_512x64 u_serving1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  ncic_sram_512x64 u_serving2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  // Follow reads to their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      read_valid <= 1'b0;
    end else if (flush) begin
      response_valid <= '0;
      read_valid <= 1'b0;
    end else begin
      response_valid <= {response_valid[1:0], read_request && read_grant};
      read_valid <= response_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    response_zero <= {response_zero[1:0], read_zero};
    response_buffer[0] <= read_select;
    response_buffer[1] <= response_buffer[0];
    response_buffer[2] <= response_buffer[1];
  end

  always_comb begin
    selected_read_data = '0;
    for (int b = 0; b < 3; b++) begin
      selected_read_data = selected_read_data | (response_buffer[2][b] ? sram_read_data[b] : 64'd0);
    end
  end

  ncic_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(response_valid[2]),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= response_zero[2] ? 64'd0 : selected_read_data;
  end

  // Flag chips lost with an abandoned window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_span_missing <= 1'b0;
    end else begin
      right_span_missing <= (read_request && read_grant && read_missing) || (write_request && !write_go);
    end
  end

endmodule
