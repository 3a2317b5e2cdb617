// Reconvolution subtractor

module ncic_subtractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        pass_start,
  input  logic [10:0] first_chip,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_taken,

  input  logic        result_valid,
  input  logic [22:0] result_i,
  input  logic [22:0] result_q,

  output logic        write_request,
  output logic [10:0] write_chip,
  output logic [63:0] write_data,
  output logic        write_saturated
);

  localparam int DEPTH = 6;

  logic [63:0] word_store [DEPTH];
  logic [2:0]  word_head;
  logic [2:0]  word_tail;
  logic [63:0] word_next;

  logic        second_sample;
  logic [22:0] first_i;
  logic [22:0] first_q;
  logic [10:0] next_chip;
  logic        first_clk;
  logic        write_clk;

  // Saturate the difference of a sample and its reconvolution
  function automatic logic [15:0] subtract(input logic [15:0] sample, input logic [22:0] reconvolved);
    logic signed [23:0] difference;
    difference = 24'($signed(sample)) - 24'($signed(reconvolved));
    if (difference > 24'sd32767) begin
      return 16'h7fff;
    end
    if (difference < -24'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  // Tell whether sat16 limits that difference
  function automatic logic limited(input logic [15:0] sample, input logic [22:0] reconvolved);
    logic signed [23:0] difference;
    difference = 24'($signed(sample)) - 24'($signed(reconvolved));
    return difference > 24'sd32767 || difference < -24'sd32768;
  endfunction

  // Queue serving words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic        store_clk;
    logic [63:0] stored;

    ncic_clock_gate u_store_gate (
      .clk(clk),
      .enable(word_valid && word_tail == 3'(entry)),
      .scan_en(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= word_data;
    end

    assign word_store[entry] = stored;
  end

  always_comb begin
    word_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      word_next = word_next | ((word_head == 3'(entry)) ? word_store[entry] : 64'd0);
    end
  end

  assign word_taken = result_valid && second_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= '0;
      word_tail <= '0;
    end else if (flush) begin
      word_head <= '0;
      word_tail <= '0;
    end else begin
      if (word_valid) begin
        word_tail <= (word_tail == 3'(DEPTH - 1)) ? 3'd0 : word_tail + 3'd1;
      end
      if (word_taken) begin
        word_head <= (word_head == 3'(DEPTH - 1)) ? 3'd0 : word_head + 3'd1;
      end
    end
  end

  // Pair the two samples of a chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_sample <= 1'b0;
      next_chip <= '0;
      write_request <= 1'b0;
    end else if (flush) begin
      second_sample <= 1'b0;
      write_request <= 1'b0;
    end else begin
      if (pass_start) begin
        second_sample <= 1'b0;
        next_chip <= first_chip;
      end else if (result_valid) begin
        second_sample <= !second_sample;
        if (second_sample) begin
          next_chip <= next_chip + 11'd1;
        end
      end
      write_request <= word_taken;
    end
  end

  ncic_clock_gate u_first_gate (
    .clk(clk),
    .enable(result_valid && !second_sample),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_i <= result_i;
    first_q <= result_q;
  end

  // Subtract and write back
  ncic_clock_gate u_write_gate (
    .clk(clk),
    .enable(word_taken),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_chip <= next_chip;
    write_data <= {subtract(word_next[63:48], result_q), subtract(word_next[47:32], result_i),
                   subtract(word_next[31:16], first_q), subtract(word_next[15:0], first_i)};
    write_saturated <= limited(word_next[63:48], result_q) || limited(word_next[47:32], result_i)
                    || limited(word_next[31:16], first_q) || limited(word_next[15:0], first_i);
  end

endmodule
