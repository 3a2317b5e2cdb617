// MAC lane

module ncic_mac_lane (
  input  logic               clk,
  input  logic               input_enable,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [15:0] operand_i,
  input  logic signed [15:0] operand_q,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  logic signed [15:0] operand_i_q;
  logic signed [15:0] operand_q_q;
  logic signed [15:0] tap_i_q;
  logic signed [15:0] tap_q_q;

  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;

  logic signed [32:0] ii_full;
  logic signed [32:0] qq_full;
  logic signed [32:0] iq_full;
  logic signed [32:0] qi_full;

  // Register lane inputs
  always_ff @(posedge clk) begin
    if (input_enable) begin
      operand_i_q <= operand_i;
      operand_q_q <= operand_q;
      tap_i_q <= tap_i;
      tap_q_q <= tap_q;
    end
  end

  // Form partial products
  // Each 16 x 16 product is split at bit 8 of the tap: an unsigned low byte and a signed high byte.
  always_ff @(posedge clk) begin
    if (partial_enable) begin
      ii_low <= operand_i_q * $signed({1'b0, tap_i_q[7:0]});
      ii_high <= operand_i_q * $signed(tap_i_q[15:8]);
      qq_low <= operand_q_q * $signed({1'b0, tap_q_q[7:0]});
      qq_high <= operand_q_q * $signed(tap_q_q[15:8]);
      iq_low <= operand_i_q * $signed({1'b0, tap_q_q[7:0]});
      iq_high <= operand_i_q * $signed(tap_q_q[15:8]);
      qi_low <= operand_q_q * $signed({1'b0, tap_i_q[7:0]});
      qi_high <= operand_q_q * $signed(tap_i_q[15:8]);
    end
  end

  // Join the halves
  assign ii_full = (33'(ii_high) <<< 8) + 33'(ii_low);
  assign qq_full = (33'(qq_high) <<< 8) + 33'(qq_low);
  assign iq_full = (33'(iq_high) <<< 8) + 33'(iq_low);
  assign qi_full = (33'(qi_high) <<< 8) + 33'(qi_low);

  // Combine the complex product
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_i <= ii_full - qq_full;
      product_q <= iq_full + qi_full;
    end
  end

endmodule
