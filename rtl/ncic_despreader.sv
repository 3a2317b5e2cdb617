// Descrambler, CPICH estimate and Hadamard despreader

module ncic_despreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cpich_clear,
  input  logic [7:0]         range_start_position,
  input  logic               eq_valid,
  input  logic [8:0]         eq_offset,
  input  logic signed [15:0] eq_i,
  input  logic signed [15:0] eq_q,
  input  logic               eq_code_i,
  input  logic               eq_code_q,
  output logic signed [17:0] cpich_i,
  output logic signed [17:0] cpich_q,
  output logic               cpich_done,
  input  logic               e_valid,
  input  logic signed [15:0] e_i,
  input  logic signed [15:0] e_q,
  input  logic               e_code_i,
  input  logic               e_code_q,
  output logic               symbol_valid,
  output logic signed [21:0] symbol_i,
  output logic signed [21:0] symbol_q,
  output logic               symbol_code_i,
  output logic               symbol_code_q,
  input  logic               symbol_ready
);

  // A pass has 512 chips. The last transform stage loads range value p at
  // slot p + 18, so 18 slots without chips push the last symbol out.
  localparam int PASS_CHIPS = 512;
  localparam int LATENCY = 18;
  localparam int LAST_SLOT = PASS_CHIPS + LATENCY;

  logic signed [15:0] chip_i;
  logic signed [15:0] chip_q;
  logic               chip_code_i;
  logic               chip_code_q;
  logic signed [17:0] real_part;
  logic signed [17:0] imaginary_part;
  logic [7:0]         first_chip;
  logic               in_window;

  logic signed [17:0] descrambled_i;
  logic signed [17:0] descrambled_q;
  logic               despread_chip;
  logic               cpich_chip;
  logic               cpich_last;
  logic               descrambled_code_i;
  logic               descrambled_code_q;

  logic signed [25:0] cpich_sum_i;
  logic signed [25:0] cpich_sum_q;
  logic               cpich_clock;

  logic [9:0]         slot_count;
  logic               flushing;
  logic               slot;
  logic               slot_clock;
  logic [3:0]         stage_position [4];
  logic signed [21:0] stage_out_i [4];
  logic signed [21:0] stage_out_q [4];
  logic [1:0]         code_delay [LATENCY];
  logic [1:0]         symbol_code;

  // Select the chip of either stream
  assign chip_i = eq_valid ? eq_i : e_i;
  assign chip_q = eq_valid ? eq_q : e_q;
  assign chip_code_i = eq_valid ? eq_code_i : e_code_i;
  assign chip_code_q = eq_valid ? eq_code_q : e_code_q;

  // Multiply by the conjugate code chip
  assign real_part = (chip_code_i ? -18'(chip_i) : 18'(chip_i))
                   + (chip_code_q ? -18'(chip_q) : 18'(chip_q));
  assign imaginary_part = (chip_code_i ? -18'(chip_q) : 18'(chip_q))
                        - (chip_code_q ? -18'(chip_i) : 18'(chip_i));

  // Find the first whole 256-chip symbol of the frame in the range
  assign first_chip = 8'd0 - range_start_position;
  assign in_window = eq_offset[8] ^ (eq_offset[7:0] >= first_chip);

  // Register the descrambled chip and its flags
  always_ff @(posedge clk) begin
    descrambled_i <= real_part;
    descrambled_q <= imaginary_part;
    descrambled_code_i <= e_code_i;
    descrambled_code_q <= e_code_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_chip <= 1'b0;
      cpich_chip <= 1'b0;
      cpich_last <= 1'b0;
    end else begin
      despread_chip <= e_valid;
      cpich_chip <= eq_valid & in_window;
      cpich_last <= eq_valid & (eq_offset == 9'd511);
    end
  end

  // Accumulate the CPICH symbol, starting from the rounding half
  ncic_clock_gate u_cpich_gate (
    .clk       (clk),
    .enable    (cpich_clear || cpich_chip),
    .scan_en   (scan_en),
    .gated_clk (cpich_clock)
  );

  always_ff @(posedge cpich_clock) begin
    if (cpich_clear) begin
      cpich_sum_i <= 26'sd128;
      cpich_sum_q <= 26'sd128;
    end else begin
      cpich_sum_i <= cpich_sum_i + 26'(descrambled_i);
      cpich_sum_q <= cpich_sum_q + 26'(descrambled_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpich_done <= 1'b0;
    end else if (cpich_clear) begin
      cpich_done <= 1'b0;
    end else if (cpich_last) begin
      cpich_done <= 1'b1;
    end
  end

  assign cpich_i = cpich_sum_i[25:8];
  assign cpich_q = cpich_sum_q[25:8];

  // Advance the transform on each chip, then flush it after the last one
  assign flushing = (slot_count >= 10'(PASS_CHIPS)) & (slot_count < 10'(LAST_SLOT));
  assign slot = despread_chip | (flushing & symbol_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      symbol_valid <= 1'b0;
    end else begin
      if (cpich_clear) begin
        slot_count <= '0;
      end else if (slot) begin
        slot_count <= slot_count + 10'd1;
      end
      symbol_valid <= slot & (slot_count >= 10'(LATENCY)) & (slot_count < 10'(LAST_SLOT));
    end
  end

  ncic_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  // Transform in four radix-2 stages with delay lines of 8, 4, 2 and 1.
  // Each stage has an output register, so stage k sees its input k slots late.
  for (genvar k = 0; k < 4; k++) begin : g_stage
    localparam int WIDTH = 19 + k;
    localparam int LENGTH = 8 >> k;

    logic signed [WIDTH-1:0] input_i;
    logic signed [WIDTH-1:0] input_q;
    logic signed [WIDTH-1:0] line_i [LENGTH];
    logic signed [WIDTH-1:0] line_q [LENGTH];
    logic signed [WIDTH-1:0] out_i;
    logic signed [WIDTH-1:0] out_q;
    logic                    butterfly;

    if (k == 0) begin : g_first
      assign input_i = WIDTH'(descrambled_i);
      assign input_q = WIDTH'(descrambled_q);
    end else begin : g_next
      assign input_i = WIDTH'(stage_out_i[k - 1]);
      assign input_q = WIDTH'(stage_out_q[k - 1]);
    end

    assign stage_position[k] = slot_count[3:0] - 4'(k);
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

    assign stage_out_i[k] = 22'(out_i);
    assign stage_out_q[k] = 22'(out_q);
  end

  // Delay the code chips to their symbol values
  always_ff @(posedge slot_clock) begin
    code_delay[0] <= {descrambled_code_q, descrambled_code_i};
    for (int j = 1; j < LATENCY; j++) begin
      code_delay[j] <= code_delay[j - 1];
    end
    symbol_code <= code_delay[LATENCY - 1];
  end

  assign symbol_i = stage_out_i[3];
  assign symbol_q = stage_out_q[3];
  assign symbol_code_i = symbol_code[0];
  assign symbol_code_q = symbol_code[1];

endmodule
