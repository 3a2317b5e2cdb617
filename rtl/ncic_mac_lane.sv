// MAC lane

module ncic_mac_lane (
  input  logic               clk,
  input  logic               scan_en,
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
  logic signed [16:0] operand_sum_q;
  logic signed [15:0] tap_i_q;
  logic signed [16:0] tap_difference_q;
  logic signed [16:0] tap_sum_q;

  logic signed [24:0] common_low;
  logic signed [25:0] common_high;
  logic signed [24:0] difference_low;
  logic signed [25:0] difference_high;
  logic signed [24:0] sum_low;
  logic signed [25:0] sum_high;

  logic signed [33:0] common;
  logic signed [33:0] difference;
  logic signed [33:0] sum;

  logic               input_clk;
  logic               partial_clk;
  logic               product_clk;

  // Gate each stage with its valid flag
  ncic_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  ncic_clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_enable),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  ncic_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  // Form the terms of a three-product complex multiply
  // With operand a + jb and tap c + jd the product is c(a + b) - b(c + d) + j(c(a + b) + a(d - c)).
  always_ff @(posedge input_clk) begin
    operand_i_q <= operand_i;
    operand_q_q <= operand_q;
    operand_sum_q <= 17'(operand_i) + 17'(operand_q);
    tap_i_q <= tap_i;
    tap_difference_q <= 17'(tap_q) - 17'(tap_i);
    tap_sum_q <= 17'(tap_q) + 17'(tap_i);
  end

  // Form partial products
  // Each product is split at bit 8 of its 16-bit factor: an unsigned low byte and a signed high
  // byte, so every half has eight rows. A low half is at most 255 times a 17-bit value and
  // fits in 25 bits.
  always_ff @(posedge partial_clk) begin
    common_low <= operand_sum_q * $signed({1'b0, tap_i_q[7:0]});
    common_high <= operand_sum_q * $signed(tap_i_q[15:8]);
    difference_low <= tap_difference_q * $signed({1'b0, operand_i_q[7:0]});
    difference_high <= tap_difference_q * $signed(operand_i_q[15:8]);
    sum_low <= tap_sum_q * $signed({1'b0, operand_q_q[7:0]});
    sum_high <= tap_sum_q * $signed(operand_q_q[15:8]);
  end

  // Join the halves
  assign common = (34'(common_high) <<< 8) + 34'(common_low);
  assign difference = (34'(difference_high) <<< 8) + 34'(difference_low);
  assign sum = (34'(sum_high) <<< 8) + 34'(sum_low);

  // Combine the complex product
  always_ff @(posedge product_clk) begin
    product_i <= 33'(common - sum);
    product_q <= 33'(common + difference);
  end

endmodule
