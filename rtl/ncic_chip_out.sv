// Chip output

module ncic_chip_out #(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [31:0]           in_data,
  input  logic                  in_last,
  input  logic                  in_first_of_slot,
  output logic [$clog2(DEPTH):0] free_entries,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [31:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tuser
);

  // The output register is the FIFO's head, so storage holds one chip less.
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int ADDRESS_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [ADDRESS_BITS-1:0] read_address_q;
  logic [COUNT_BITS-1:0]   stored_q;
  logic [COUNT_BITS-1:0]   free_q;
  logic                    pop;
  logic                    sent;
  logic [33:0]             entries [STORE_DEPTH];
  logic                    out_valid_q;
  logic [31:0]             out_data_q;
  logic                    out_last_q;
  logic                    out_user_q;
  logic                    out_clk;

  assign pop = (stored_q != '0) & (~out_valid_q | m_axis_tready);
  assign sent = out_valid_q & m_axis_tready;

  // store chips under one clock gate per entry
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [33:0] entry_word;

    assign entry_enable = in_valid && (write_address_q == ADDRESS_BITS'(entry));

    ncic_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {in_first_of_slot, in_last, in_data};
    end

    assign entries[entry] = entry_word;
  end

  // count stored and free entries and move the head to the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      read_address_q <= '0;
      stored_q <= '0;
      free_q <= COUNT_BITS'(DEPTH);
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_user_q <= 1'b0;
    end else begin
      if (in_valid) begin
        write_address_q <= (write_address_q == ADDRESS_BITS'(STORE_DEPTH - 1)) ? '0 : write_address_q + 1'b1;
      end
      if (pop) begin
        read_address_q <= (read_address_q == ADDRESS_BITS'(STORE_DEPTH - 1)) ? '0 : read_address_q + 1'b1;
      end
      if (in_valid && !pop) begin
        stored_q <= stored_q + 1'b1;
      end else if (pop && !in_valid) begin
        stored_q <= stored_q - 1'b1;
      end
      if (in_valid && !sent) begin
        free_q <= free_q - 1'b1;
      end else if (sent && !in_valid) begin
        free_q <= free_q + 1'b1;
      end

      if (pop) begin
        out_valid_q <= 1'b1;
        out_last_q <= entries[read_address_q][32];
        out_user_q <= entries[read_address_q][33];
      end else if (m_axis_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Clock the output data only while a chip is stored
  // pop follows m_axis_tready straight from the port, so the gate takes the
  // registered count instead and the enable stays on the data.
  ncic_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (stored_q != '0),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop) begin
      out_data_q <= entries[read_address_q][31:0];
    end
  end

  assign free_entries = free_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tlast = out_last_q;
  assign m_axis_tuser = out_user_q;

endmodule
