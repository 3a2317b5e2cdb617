// SRAM 512x64

module ncic_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic [63:0] macro_read_data;
  logic        read_pending_q;
  logic        capture_clk;
  logic [63:0] read_data_q;

  // disable the macro during scan shift
  assign macro_enable = enable & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending_q <= macro_enable & ~write;
  end

  // capture straight from the macro pins
  ncic_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

endmodule
