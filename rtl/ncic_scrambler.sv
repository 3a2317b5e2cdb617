// Scrambling code generator

module ncic_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  seek_start,
  input  logic [12:0] seek_code [2],
  input  logic [15:0] seek_target [2],
  output logic [1:0]  seek_busy,
  input  logic        replay_load,
  input  logic        replay_cell,
  input  logic        replay_step,
  output logic        code_i,
  output logic        code_q,
  output logic [15:0] code_position
);

  import ncic_pkg::*;

  typedef logic [17:0] state_t;
  typedef logic [17:0][17:0] matrix_t;

  // Bit j of a state is the sequence value j chips ahead, and row r of a
  // matrix gives bit r of the state that follows.

  function automatic matrix_t step_matrix(input state_t feedback);
    matrix_t step;
    for (int r = 0; r < 17; r++) begin
      step[r] = state_t'(1) << (r + 1);
    end
    step[17] = feedback;
    return step;
  endfunction

  function automatic matrix_t multiply(input matrix_t left, input matrix_t right);
    matrix_t product;
    for (int r = 0; r < 18; r++) begin
      product[r] = '0;
      for (int j = 0; j < 18; j++) begin
        if (left[r][j]) begin
          product[r] = product[r] ^ right[j];
        end
      end
    end
    return product;
  endfunction

  function automatic matrix_t power(input matrix_t base, input int exponent);
    matrix_t result;
    matrix_t square;
    for (int r = 0; r < 18; r++) begin
      result[r] = state_t'(1) << r;
    end
    square = base;
    for (int b = 0; b < 31; b++) begin
      if (exponent[b]) begin
        result = multiply(square, result);
      end
      square = multiply(square, square);
    end
    return result;
  endfunction

  function automatic state_t apply(input matrix_t jump, input state_t state);
    state_t next;
    for (int r = 0; r < 18; r++) begin
      next[r] = ^(jump[r] & state);
    end
    return next;
  endfunction

  // Sequences of TS 25.213: x^18 + x^7 + 1 and y^18 + y^10 + y^7 + y^5 + 1
  localparam state_t X_FEEDBACK = 18'h00081;
  localparam state_t Y_FEEDBACK = 18'h004A1;
  localparam state_t X_START = 18'h00001;
  localparam state_t Y_START = 18'h3FFFF;

  localparam matrix_t X_STEP = step_matrix(X_FEEDBACK);
  localparam matrix_t Y_STEP = step_matrix(Y_FEEDBACK);
  localparam matrix_t X_JUMP_16 = power(X_STEP, 16);
  localparam matrix_t Y_JUMP_16 = power(Y_STEP, 16);
  localparam matrix_t X_JUMP_512 = power(X_STEP, 512);
  localparam matrix_t Y_JUMP_512 = power(Y_STEP, 512);

  // Q is the I sequence 131,072 chips ahead, a fixed sum of state bits
  localparam matrix_t X_QUADRATURE = power(X_STEP, 131072);
  localparam matrix_t Y_QUADRATURE = power(Y_STEP, 131072);
  localparam state_t X_Q_TAPS = X_QUADRATURE[0];
  localparam state_t Y_Q_TAPS = Y_QUADRATURE[0];

  localparam logic [15:0] LAST_CHIP = 16'(FRAME_CHIPS - 1);

  // Requests per neighbor
  logic [1:0]  pending;
  logic [12:0] request_code [2];
  logic [15:0] request_target [2];

  // Shared seek engine
  logic        engine_active;
  logic        engine_phase;
  logic        engine_cell;
  logic [15:0] remaining;
  state_t      work_x;
  state_t      work_y;

  logic        jump_large;
  logic        jump_medium;
  logic        jump_single;
  logic        phase_done;
  logic        engine_start;
  logic        start_cell;
  logic [1:0]  store_start;
  logic [1:0]  store_positioned;
  state_t      jumped_x;
  state_t      jumped_y;
  logic [15:0] jump_length;

  // Positioned state per neighbor
  state_t frame_start_x [2];
  state_t positioned_x [2];
  state_t positioned_y [2];

  // Replay generator
  logic        replay_enable;
  logic        replay_cell_q;
  state_t      replay_x;
  state_t      replay_y;
  state_t      next_x;
  state_t      next_y;
  logic [15:0] next_position;

  logic [1:0]  request_clock;
  logic [1:0]  start_clock;
  logic [1:0]  positioned_clock;
  logic        replay_clock;
  logic        engine_clock;

  // Capture each request
  for (genvar c = 0; c < 2; c++) begin : g_request
    ncic_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (seek_start[c]),
      .scan_en   (scan_en),
      .gated_clk (request_clock[c])
    );

    logic [12:0] code_held;
    logic [15:0] target_held;

    always_ff @(posedge request_clock[c]) begin
      code_held <= seek_code[c];
      target_held <= seek_target[c];
    end

    assign request_code[c] = code_held;
    assign request_target[c] = target_held;
  end

  // Pick the next request, neighbor 1 first
  assign engine_start = ~engine_active & (|pending);
  assign start_cell = ~pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (seek_start[c]) begin
          pending[c] <= 1'b1;
        end else if (engine_start && start_cell == 1'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Choose the largest jump that fits
  assign jump_large = |remaining[15:9];
  assign jump_medium = ~jump_large & (|remaining[8:4]);
  assign jump_single = ~jump_large & ~jump_medium & (|remaining[3:0]);
  assign phase_done = ~jump_large & ~jump_medium & ~jump_single;

  always_comb begin
    if (jump_large) begin
      jumped_x = apply(X_JUMP_512, work_x);
      jumped_y = apply(Y_JUMP_512, work_y);
      jump_length = 16'd512;
    end else if (jump_medium) begin
      jumped_x = apply(X_JUMP_16, work_x);
      jumped_y = apply(Y_JUMP_16, work_y);
      jump_length = 16'd16;
    end else if (jump_single) begin
      jumped_x = apply(X_STEP, work_x);
      jumped_y = apply(Y_STEP, work_y);
      jump_length = 16'd1;
    end else begin
      jumped_x = work_x;
      jumped_y = work_y;
      jump_length = 16'd0;
    end
  end

  // Move x by the code number, then x and y by the target chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_phase <= 1'b0;
      engine_cell <= 1'b0;
    end else if (engine_start) begin
      engine_active <= 1'b1;
      engine_phase <= 1'b0;
      engine_cell <= start_cell;
    end else if (engine_active && phase_done) begin
      engine_phase <= 1'b1;
      engine_active <= ~engine_phase;
    end
  end

  // Clock the engine's work registers only while it runs
  // An idle engine has no jump left, and a start loads all three, so nothing that is read
  // changes when their clock stops between seeks.
  ncic_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_start || engine_active),
    .scan_en   (scan_en),
    .gated_clk (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (engine_start) begin
      work_x <= X_START;
      work_y <= Y_START;
      remaining <= {3'b000, request_code[start_cell]};
    end else if (engine_active && phase_done && !engine_phase) begin
      remaining <= request_target[engine_cell];
    end else begin
      work_x <= jumped_x;
      if (engine_phase) begin
        work_y <= jumped_y;
      end
      remaining <= remaining - jump_length;
    end
  end

  // Keep each neighbor's frame start and positioned state
  for (genvar c = 0; c < 2; c++) begin : g_store
    assign store_start[c] = engine_active & phase_done & ~engine_phase & (engine_cell == 1'(c));
    assign store_positioned[c] = engine_active & phase_done & engine_phase & (engine_cell == 1'(c));

    ncic_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (store_start[c]),
      .scan_en   (scan_en),
      .gated_clk (start_clock[c])
    );

    ncic_clock_gate u_positioned_gate (
      .clk       (clk),
      .enable    (store_positioned[c]),
      .scan_en   (scan_en),
      .gated_clk (positioned_clock[c])
    );

    state_t start_x_q;
    state_t positioned_x_q;
    state_t positioned_y_q;

    always_ff @(posedge start_clock[c]) begin
      start_x_q <= work_x;
    end

    always_ff @(posedge positioned_clock[c]) begin
      positioned_x_q <= work_x;
      positioned_y_q <= work_y;
    end

    assign frame_start_x[c] = start_x_q;
    assign positioned_x[c] = positioned_x_q;
    assign positioned_y[c] = positioned_y_q;

    assign seek_busy[c] = seek_start[c] | pending[c] | (engine_active & (engine_cell == 1'(c)));
  end

  // Load or step the replay, back to chip 0 after the frame's last chip
  always_comb begin
    if (replay_load) begin
      next_x = positioned_x[replay_cell];
      next_y = positioned_y[replay_cell];
      next_position = request_target[replay_cell];
    end else if (code_position == LAST_CHIP) begin
      next_x = frame_start_x[replay_cell_q];
      next_y = Y_START;
      next_position = '0;
    end else begin
      next_x = apply(X_STEP, replay_x);
      next_y = apply(Y_STEP, replay_y);
      next_position = code_position + 16'd1;
    end
  end

  assign replay_enable = replay_load | replay_step;

  ncic_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (replay_enable),
    .scan_en   (scan_en),
    .gated_clk (replay_clock)
  );

  always_ff @(posedge replay_clock) begin
    if (replay_load) begin
      replay_cell_q <= replay_cell;
    end
    replay_x <= next_x;
    replay_y <= next_y;
    code_position <= next_position;
    code_i <= next_x[0] ^ next_y[0];
    code_q <= (^(next_x & X_Q_TAPS)) ^ (^(next_y & Y_Q_TAPS));
  end

endmodule
