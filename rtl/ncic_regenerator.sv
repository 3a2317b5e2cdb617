// Symbol regenerator

module ncic_regenerator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               symbol_valid,
  output logic               symbol_ready,
  input  logic signed [21:0] symbol_i,
  input  logic signed [21:0] symbol_q,
  input  logic               symbol_code_i,
  input  logic               symbol_code_q,
  input  logic signed [17:0] cpich_i,
  input  logic signed [17:0] cpich_q,
  input  logic [15:0]        mask,
  input  logic [7:0]         scale,
  input  logic               pass_start,
  output logic               r_valid,
  output logic [8:0]         r_address,
  output logic [31:0]        r_data,
  input  logic               r_ready
);

  // Range chip p leaves the last stage at slot p + 23, so 23 slots without
  // symbol values push the last chips out.
  localparam int PASS_CHIPS = 512;
  localparam int LATENCY = 23;
  localparam int LAST_SLOT = PASS_CHIPS + LATENCY;
  localparam int CODE_DELAY = LATENCY - 2;

  // A chip presented with symbol_ready high reaches the queue three cycles
  // later, so symbol_ready keeps room for three.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_RESERVE = 3;

  logic [9:0]         slot_count;
  logic               flushing;
  logic               slot;
  logic               slot_clock;
  logic               chip_out;

  logic [3:0]         position;
  logic [3:0]         code_index;
  logic signed [22:0] adjusted_i;
  logic signed [22:0] adjusted_q;
  logic signed [22:0] masked_i;
  logic signed [22:0] masked_q;

  logic signed [22:0] coefficient_i;
  logic signed [22:0] coefficient_q;
  logic [1:0]         code_delay [CODE_DELAY];

  logic [3:0]         stage_position [4];
  logic signed [26:0] stage_out_i [4];
  logic signed [26:0] stage_out_q [4];

  logic [35:0]        partial_sum [2];
  logic [35:0]        partial_carry [2];
  logic signed [35:0] scaled_i;
  logic signed [35:0] scaled_q;
  logic [1:0]         scaled_code;
  logic signed [36:0] rescrambled_i;
  logic signed [36:0] rescrambled_q;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         queue_count;
  logic [2:0]         queue_count_next;
  logic               push;
  logic               pop;
  logic [31:0]        queue [QUEUE_DEPTH];

  // 3:2 compressor on whole words
  function automatic logic [35:0] compress_sum(input logic [35:0] a, input logic [35:0] b,
                                               input logic [35:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [35:0] compress_carry(input logic [35:0] a, input logic [35:0] b,
                                                 input logic [35:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end else if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Advance on each symbol value, then flush after the last one
  assign flushing = (slot_count >= 10'(PASS_CHIPS)) & (slot_count < 10'(LAST_SLOT));
  assign slot = symbol_valid | (flushing & symbol_ready);
  assign chip_out = slot & (slot_count >= 10'(LATENCY)) & (slot_count < 10'(LAST_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (pass_start) begin
      slot_count <= '0;
    end else if (slot) begin
      slot_count <= slot_count + 10'd1;
    end
  end

  ncic_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  // Take the CPICH out of code 0 and apply the mask
  // Value q of a symbol belongs to code bitrev4(q).
  assign position = slot_count[3:0];
  assign code_index = {position[0], position[1], position[2], position[3]};
  assign adjusted_i = (position == 4'd0) ? 23'(symbol_i) - (23'(cpich_i) <<< 4)
                                         : 23'(symbol_i);
  assign adjusted_q = (position == 4'd0) ? 23'(symbol_q) - (23'(cpich_q) <<< 4)
                                         : 23'(symbol_q);
  assign masked_i = mask[code_index] ? adjusted_i : 23'sd0;
  assign masked_q = mask[code_index] ? adjusted_q : 23'sd0;

  always_ff @(posedge slot_clock) begin
    coefficient_i <= masked_i;
    coefficient_q <= masked_q;
    code_delay[0] <= {symbol_code_q, symbol_code_i};
    for (int j = 1; j < CODE_DELAY; j++) begin
      code_delay[j] <= code_delay[j - 1];
    end
  end

  // Respread in four radix-2 stages with delay lines of 8, 4, 2 and 1.
  // Stage k sees its input k + 1 slots late.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    localparam int WIDTH = 24 + k;
    localparam int LENGTH = 8 >> k;

    logic signed [WIDTH-1:0] input_i;
    logic signed [WIDTH-1:0] input_q;
    logic signed [WIDTH-1:0] line_i [LENGTH];
    logic signed [WIDTH-1:0] line_q [LENGTH];
    logic signed [WIDTH-1:0] out_i;
    logic signed [WIDTH-1:0] out_q;
    logic                    butterfly;

    if (k == 0) begin : g_first
      assign input_i = WIDTH'(coefficient_i);
      assign input_q = WIDTH'(coefficient_q);
    end else begin : g_next
      assign input_i = WIDTH'(stage_out_i[k - 1]);
      assign input_q = WIDTH'(stage_out_q[k - 1]);
    end

    assign stage_position[k] = slot_count[3:0] - 4'(k + 1);
    assign butterfly = stage_position[k][3 - k];

    // Sum forward and difference into the line in the second half
    always_ff @(posedge slot_clock) begin
      line_i[0] <= butterfly ? line_i[LENGTH - 1] - input_i : input_i;
      line_q[0] <= butterfly ? line_q[LENGTH - 1] - input_q : input_q;
      for (int j = 1; j < LENGTH; j++) begin
        line_i[j] <= line_i[j - 1];
        line_q[j] <= line_q[j - 1];
      end
      out_i <= butterfly ? line_i[LENGTH - 1] + input_i : line_i[LENGTH - 1];
      out_q <= butterfly ? line_q[LENGTH - 1] + input_q : line_q[LENGTH - 1];
    end

    assign stage_out_i[k] = 27'(out_i);
    assign stage_out_q[k] = 27'(out_q);
  end

  // Scale by g and add 2048 A as nine rows, reduced to carry-save form
  for (genvar part = 0; part < 2; part++) begin : g_scale
    logic signed [26:0] respread;
    logic signed [17:0] cpich;
    logic [35:0]        rows [9];
    logic [35:0]        first_sum [3];
    logic [35:0]        first_carry [3];
    logic [35:0]        second_sum [2];
    logic [35:0]        second_carry [2];
    logic [35:0]        third_sum;
    logic [35:0]        third_carry;
    logic [35:0]        last_sum;
    logic [35:0]        last_carry;
    logic [35:0]        sum_q;
    logic [35:5]        carry_q;

    assign respread = (part == 0) ? stage_out_i[3] : stage_out_q[3];
    assign cpich = (part == 0) ? cpich_i : cpich_q;

    for (genvar j = 0; j < 8; j++) begin : g_row
      assign rows[j] = scale[j] ? 36'(respread) << j : 36'd0;
    end
    assign rows[8] = 36'(cpich) << 11;

    for (genvar j = 0; j < 3; j++) begin : g_first
      assign first_sum[j] = compress_sum(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
      assign first_carry[j] = compress_carry(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
    end

    assign second_sum[0] = compress_sum(first_sum[0], first_carry[0], first_sum[1]);
    assign second_carry[0] = compress_carry(first_sum[0], first_carry[0], first_sum[1]);
    assign second_sum[1] = compress_sum(first_carry[1], first_sum[2], first_carry[2]);
    assign second_carry[1] = compress_carry(first_carry[1], first_sum[2], first_carry[2]);
    assign third_sum = compress_sum(second_sum[0], second_carry[0], second_sum[1]);
    assign third_carry = compress_carry(second_sum[0], second_carry[0], second_sum[1]);
    assign last_sum = compress_sum(third_sum, third_carry, second_carry[1]);
    assign last_carry = compress_carry(third_sum, third_carry, second_carry[1]);

    // Store the carry half from bit 5
    // Below bit 4 no column of the last compression holds two ones, so those carry bits are zero.
    always_ff @(posedge slot_clock) begin
      sum_q <= last_sum;
      carry_q <= last_carry[35:5];
    end

    assign partial_sum[part] = sum_q;
    assign partial_carry[part] = {carry_q, 5'd0};
  end

  // Add the carry-save halves
  always_ff @(posedge slot_clock) begin
    scaled_i <= partial_sum[0] + partial_carry[0];
    scaled_q <= partial_sum[1] + partial_carry[1];
    scaled_code <= code_delay[CODE_DELAY - 1];
  end

  // Rescramble and round
  assign rescrambled_i = (scaled_code[0] ? -37'(scaled_i) : 37'(scaled_i))
                       + (scaled_code[1] ? 37'(scaled_q) : -37'(scaled_q)) + 37'sd2048;
  assign rescrambled_q = (scaled_code[1] ? -37'(scaled_i) : 37'(scaled_i))
                       + (scaled_code[0] ? -37'(scaled_q) : 37'(scaled_q)) + 37'sd2048;

  always_ff @(posedge slot_clock) begin
    rounded_i <= 25'(rescrambled_i >>> 12);
    rounded_q <= 25'(rescrambled_q >>> 12);
  end

  assign saturated_i = saturate(rounded_i);
  assign saturated_q = saturate(rounded_q);

  // Queue the chips for the R port
  assign push = chip_out;
  assign pop = r_valid & r_ready;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic [31:0] entry;

    ncic_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {saturated_q, saturated_i};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      symbol_ready <= 1'b0;
      r_address <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      symbol_ready <= queue_count_next <= 3'(QUEUE_DEPTH - QUEUE_RESERVE);
      if (pass_start) begin
        r_address <= '0;
      end else if (pop) begin
        r_address <= r_address + 9'd1;
      end
    end
  end

  assign r_valid = queue_count != 3'd0;
  assign r_data = queue[read_pointer];

endmodule
