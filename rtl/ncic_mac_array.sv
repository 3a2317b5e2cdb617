// MAC array

module ncic_mac_array
  import ncic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        tap_valid,
  input  logic [2:0]  tap_index,
  input  logic [63:0] tap_data,
  input  logic        tap_reconvolution,

  input  logic        pass_start,
  input  logic        pass_reconvolution,
  input  logic [9:0]  pass_units,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_taken,

  input  logic        unit_allow,
  output logic        unit_start,
  output logic        issue_done,

  output logic        result_valid,
  output logic [22:0] result_i,
  output logic [22:0] result_q,
  output logic [31:0] result_saturated
);

  // The phase (MAC index within a 16-MAC unit) only takes multiples of the largest power of two
  // that divides LANES, so it is kept in those steps and the lane multiplexers shrink with it.
  localparam int PHASE_GRAIN = LANES & (~LANES + 1);
  localparam int PHASES = TAPS_PER_FILTER / PHASE_GRAIN;
  localparam int STEP_WIDTH = $clog2(PHASES);
  localparam int PHASE_ADVANCE = LANES / PHASE_GRAIN;
  localparam int GRAIN_WIDTH = $clog2(PHASE_GRAIN);

  // Lanes split between two outputs only when LANES does not divide 8
  localparam bit SPLIT = (8 % LANES) != 0;

  localparam int WORD_DEPTH = 4;
  localparam int ACCUMULATOR_WIDTH = 37;
  localparam int SUM_WIDTH = 35;

  logic [31:0] ring [TAPS_PER_FILTER];
  logic [31:0] window [TAPS_PER_FILTER];

  logic [63:0] word_store [WORD_DEPTH];
  logic [1:0]  word_head;
  logic [1:0]  word_tail;
  logic [2:0]  word_count;
  logic        word_available;
  logic [63:0] word_next;

  logic        reconvolution;
  logic [3:0]  priming_left;
  logic        issuing;
  logic [STEP_WIDTH-1:0] phase_step;
  logic [3:0]  phase;
  logic [9:0]  units_left;
  logic        last_unit;

  logic        span_end;
  logic        wraps;
  logic        starts;
  logic        needs_word;
  logic        fire;
  logic        prime_shift;
  logic        shift;
  logic        close_output;
  logic [4:0]  boundary;

  logic [31:0] lane_operand [LANES];
  logic [LANES-1:0] lane_second;
  logic [15:0] select_i [LANES];
  logic [15:0] select_q [LANES];
  logic [STEP_WIDTH-1:0] phase_step_fired;
  logic [9:0]  units_left_fired;

  logic        valid_input;
  logic        valid_partial;
  logic        valid_product;
  logic        valid_sum;
  logic        close_input;
  logic        close_partial;
  logic        close_product;
  logic        close_sum;
  logic [LANES-1:1] second_input;
  logic [LANES-1:1] second_partial;
  logic [LANES-1:1] second_product;
  logic [LANES-1:0] second_lanes;

  logic signed [32:0] product_i [LANES];
  logic signed [32:0] product_q [LANES];

  logic signed [SUM_WIDTH-1:0] first_sum_i;
  logic signed [SUM_WIDTH-1:0] first_sum_q;
  logic signed [SUM_WIDTH-1:0] second_sum_i;
  logic signed [SUM_WIDTH-1:0] second_sum_q;
  logic signed [SUM_WIDTH-1:0] first_sum_i_q;
  logic signed [SUM_WIDTH-1:0] first_sum_q_q;
  logic signed [SUM_WIDTH-1:0] second_sum_i_q;
  logic signed [SUM_WIDTH-1:0] second_sum_q_q;

  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] total_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] total_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] output_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] output_q;
  logic        output_valid;
  logic signed [ACCUMULATOR_WIDTH-1:0] rounded_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] rounded_q;

  logic [31:0] tap_straight;
  logic [31:0] tap_crossed;
  logic        window_clk;
  logic        select_clk;
  logic        sum_clk;
  logic        second_sum_clk;
  logic        accumulator_clk;
  logic        output_clk;
  logic        result_clk;
  logic        window_enable;
  logic        window_clear;

  // Select operand of a lane
  function automatic logic [3:0] operand_index(input logic [4:0] position, input logic second_half_shift);
    if (position < 5'd16) begin
      return position[3:0];
    end
    return position[3:0] + (second_half_shift ? 4'd1 : 4'd2);
  endfunction

  // Phase of a phase step
  function automatic logic [3:0] phase_of(input logic [STEP_WIDTH-1:0] step);
    return 4'(step) << GRAIN_WIDTH;
  endfunction

  // One-hot window select of a lane, all zero where the lane reads past the last unit
  function automatic logic [15:0] lane_select(input logic [3:0] phase_value, input int lane,
                                              input logic reconvolution_value, input logic last_unit_value);
    logic [4:0]  position;
    logic [15:0] select;
    position = {1'b0, phase_value} + 5'(lane);
    select = '0;
    if (position < 5'd16 || !last_unit_value) begin
      select[operand_index(position, reconvolution_value)] = 1'b1;
    end
    return select;
  endfunction

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [ACCUMULATOR_WIDTH-1:0] value);
    if (value > 37'sd32767) begin
      return 16'h7fff;
    end
    if (value < -37'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Queue chip words
  assign word_available = word_count != 3'd0;
  assign word_next = word_store[word_head];

  for (genvar entry = 0; entry < WORD_DEPTH; entry++) begin : g_word
    logic        store_clk;
    logic [63:0] stored;

    ncic_clock_gate u_store_gate (
      .clk(clk),
      .enable(word_valid && word_tail == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= word_data;
    end

    assign word_store[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
    end else if (flush) begin
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
    end else begin
      if (word_valid) begin
        word_tail <= word_tail + 2'd1;
      end
      if (word_taken) begin
        word_head <= word_head + 2'd1;
      end
      word_count <= word_count + 3'(word_valid) - 3'(word_taken);
    end
  end

  // Decode issue cycle
  if (GRAIN_WIDTH > 0) begin : g_phase_grain
    assign phase = {phase_step, GRAIN_WIDTH'(0)};
  end else begin : g_phase_plain
    assign phase = phase_step;
  end

  assign boundary = (reconvolution && phase < 4'd8) ? 5'd8 : 5'd16;
  assign span_end = ({1'b0, phase} + 5'(LANES)) >= 5'd16;
  assign wraps = ({1'b0, phase} + 5'(LANES)) > 5'd16 && !last_unit;
  assign starts = phase == 4'd0 || wraps;
  assign needs_word = span_end && !last_unit;
  assign close_output = ({1'b0, phase} + 5'(LANES)) >= boundary;
  assign fire = issuing && (!needs_word || word_available) && (!starts || unit_allow);
  assign prime_shift = priming_left != 4'd0 && word_available;
  assign shift = prime_shift || (fire && needs_word);
  assign word_taken = shift;
  assign unit_start = fire && starts;
  assign last_unit = units_left == 10'd1;

  // Pick lane operands
  // Each lane keeps its own one-hot select for each operand half, loaded with
  // the pass state it decodes, so the select of a 16-word multiplexer comes
  // from registers at the lane rather than from one decoder for all lanes.
  assign phase_step_fired = phase_step + STEP_WIDTH'(PHASE_ADVANCE);
  assign units_left_fired = span_end ? units_left - 10'd1 : units_left;

  // The gate also opens while rst_n is low, so that a simulator that starts
  // with the reset already low still clocks in the reset selects.
  ncic_clock_gate u_select_gate (
    .clk(clk),
    .enable(!rst_n || flush || pass_start || fire),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [4:0]  position;
    logic [15:0] select_next;
    logic [15:0] operand_i;
    logic [15:0] operand_q;

    assign position = {1'b0, phase} + 5'(lane);
    assign lane_second[lane] = position >= boundary;

    always_comb begin
      if (flush) begin
        select_next = lane_select(4'd0, lane, reconvolution, 1'b0);
      end else if (pass_start) begin
        select_next = lane_select(4'd0, lane, pass_reconvolution, pass_units == 10'd1);
      end else begin
        select_next = lane_select(phase_of(phase_step_fired), lane, reconvolution, units_left_fired == 10'd1);
      end
    end

    // Store the word selects
    // Only the first lane can read word 0, so the other lanes keep no select for it.
    if (lane == 0) begin : g_first
      always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
          select_i[lane] <= lane_select(4'd0, lane, 1'b0, 1'b0);
          select_q[lane] <= lane_select(4'd0, lane, 1'b0, 1'b0);
        end else begin
          select_i[lane] <= select_next;
          select_q[lane] <= select_next;
        end
      end
    end else begin : g_later
      assign select_i[lane][0] = 1'b0;
      assign select_q[lane][0] = 1'b0;

      always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
          select_i[lane][15:1] <= 15'(lane_select(4'd0, lane, 1'b0, 1'b0) >> 1);
          select_q[lane][15:1] <= 15'(lane_select(4'd0, lane, 1'b0, 1'b0) >> 1);
        end else begin
          select_i[lane][15:1] <= select_next[15:1];
          select_q[lane][15:1] <= select_next[15:1];
        end
      end
    end

    always_comb begin
      operand_i = '0;
      operand_q = '0;
      for (int word = 0; word < 16; word++) begin
        operand_i = operand_i | ({16{select_i[lane][word]}} & window[word][15:0]);
        operand_q = operand_q | ({16{select_q[lane][word]}} & window[word][31:16]);
      end
    end

    assign lane_operand[lane] = {operand_q, operand_i};
  end

  // Track pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reconvolution <= 1'b0;
      priming_left <= '0;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      phase_step <= '0;
      units_left <= '0;
    end else if (flush) begin
      priming_left <= '0;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      phase_step <= '0;
      units_left <= '0;
    end else if (pass_start) begin
      reconvolution <= pass_reconvolution;
      priming_left <= pass_reconvolution ? 4'd1 : 4'd8;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      phase_step <= '0;
      units_left <= pass_units;
    end else begin
      if (prime_shift) begin
        priming_left <= priming_left - 4'd1;
        issuing <= priming_left == 4'd1;
      end
      if (fire) begin
        phase_step <= phase_step + STEP_WIDTH'(PHASE_ADVANCE);
        if (span_end) begin
          units_left <= units_left - 10'd1;
        end
        if (span_end && last_unit) begin
          issuing <= 1'b0;
          issue_done <= 1'b1;
        end
      end
    end
  end

  // Load and rotate taps
  // Each word has a gate of its own, open while that word is loaded or the ring turns, so a
  // word never needs a hold path. A load takes priority over a turn in the same cycle.
  // Reconvolution taps go in reversed order so that the newest R word meets h[0] and h[1].
  assign tap_straight = tap_reconvolution ? tap_data[31:0] : tap_data[63:32];
  assign tap_crossed = tap_reconvolution ? tap_data[63:32] : tap_data[31:0];

  // Each word is a register of its own, not an array element, because an array written on
  // sixteen clocks is a memory that the equivalence and mutant provers cannot model.
  for (genvar word = 0; word < TAPS_PER_FILTER; word++) begin : g_ring
    logic        written;
    logic        word_clk;
    logic [31:0] load_word;
    logic [31:0] tap_word;

    // Decode the words of a tap pair
    assign written = tap_reconvolution ? tap_index == 3'(7 - word % 8) : tap_index == 3'(word / 2);

    // Pick the half of the pair
    if (word % 2 == 0 && word < 8) begin : g_low
      assign load_word = tap_data[31:0];
    end else if (word % 2 == 1 && word >= 8) begin : g_high
      assign load_word = tap_data[63:32];
    end else if (word < 8) begin : g_straight
      assign load_word = tap_straight;
    end else begin : g_crossed
      assign load_word = tap_crossed;
    end

    ncic_clock_gate u_ring_gate (
      .clk(clk),
      .enable(tap_valid ? written : fire),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (tap_valid) begin
        tap_word <= load_word;
      end else begin
        tap_word <= ring[(word + LANES) % TAPS_PER_FILTER];
      end
    end

    assign ring[word] = tap_word;
  end

  // Slide the chip window
  assign window_clear = pass_start && pass_reconvolution;
  assign window_enable = shift || window_clear;

  ncic_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_clear) begin
      for (int position = 0; position < 16; position++) begin
        window[position] <= 32'd0;
      end
    end else if (reconvolution) begin
      for (int position = 0; position < 7; position++) begin
        window[position] <= window[position + 1];
        window[position + 8] <= window[position + 9];
      end
      window[7] <= word_next[31:0];
      window[15] <= word_next[31:0];
    end else begin
      for (int position = 0; position < 14; position++) begin
        window[position] <= window[position + 2];
      end
      window[14] <= word_next[31:0];
      window[15] <= word_next[63:32];
    end
  end

  // Carry cycle flags down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
    end else if (flush) begin
      valid_input <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_input <= fire;
      valid_partial <= valid_input;
      valid_product <= valid_partial;
      valid_sum <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      close_input <= close_output;
      second_input <= lane_second[LANES-1:1];
    end
    if (valid_input) begin
      close_partial <= close_input;
      second_partial <= second_input;
    end
    if (valid_partial) begin
      close_product <= close_partial;
      second_product <= second_partial;
    end
    if (valid_product) begin
      close_sum <= close_product;
    end
  end

  // Multiply in the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ncic_mac_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .input_enable(fire),
      .partial_enable(valid_input),
      .product_enable(valid_partial),
      .operand_i(lane_operand[lane][15:0]),
      .operand_q(lane_operand[lane][31:16]),
      .tap_i(ring[lane][15:0]),
      .tap_q(ring[lane][31:16]),
      .product_i(product_i[lane]),
      .product_q(product_q[lane])
    );
  end

  // Sum the lanes by output
  // Five products of at most 2^31 fit in 35 bits, and sixteen in the 37-bit accumulator. The
  // first lane always reads below the boundary, so it never counts in the second sum.
  assign second_lanes = {second_product, 1'b0};

  always_comb begin
    first_sum_i = '0;
    first_sum_q = '0;
    second_sum_i = '0;
    second_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (SPLIT && second_lanes[lane]) begin
        second_sum_i = second_sum_i + SUM_WIDTH'(product_i[lane]);
        second_sum_q = second_sum_q + SUM_WIDTH'(product_q[lane]);
      end else begin
        first_sum_i = first_sum_i + SUM_WIDTH'(product_i[lane]);
        first_sum_q = first_sum_q + SUM_WIDTH'(product_q[lane]);
      end
    end
  end

  ncic_clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid_product),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    first_sum_i_q <= first_sum_i;
    first_sum_q_q <= first_sum_q;
  end

  // Load the second sums only for a closing output
  // They are read only when the accumulator restarts, and a lane counts in
  // the second sum only in a cycle that closes an output.
  ncic_clock_gate u_second_sum_gate (
    .clk(clk),
    .enable(valid_product && close_product),
    .scan_en(scan_en),
    .gated_clk(second_sum_clk)
  );

  always_ff @(posedge second_sum_clk) begin
    second_sum_i_q <= second_sum_i;
    second_sum_q_q <= second_sum_q;
  end

  // Accumulate and close outputs
  assign total_i = accumulator_i + ACCUMULATOR_WIDTH'(first_sum_i_q);
  assign total_q = accumulator_q + ACCUMULATOR_WIDTH'(first_sum_q_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (flush) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= valid_sum && close_sum;
    end
  end

  ncic_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(!rst_n || flush || valid_sum),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (flush) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (close_sum) begin
      accumulator_i <= ACCUMULATOR_WIDTH'(second_sum_i_q);
      accumulator_q <= ACCUMULATOR_WIDTH'(second_sum_q_q);
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

  ncic_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid_sum && close_sum),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_i <= total_i;
    output_q <= total_q;
  end

  // Round and saturate
  assign rounded_i = (output_i + ACCUMULATOR_WIDTH'(8192)) >>> 14;
  assign rounded_q = (output_q + ACCUMULATOR_WIDTH'(8192)) >>> 14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= output_valid;
    end
  end

  ncic_clock_gate u_result_gate (
    .clk(clk),
    .enable(output_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= rounded_i[22:0];
    result_q <= rounded_q[22:0];
    result_saturated <= {saturate(rounded_q), saturate(rounded_i)};
  end

endmodule
