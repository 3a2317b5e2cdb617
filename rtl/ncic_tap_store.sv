// Tap store

module ncic_tap_store
  import ncic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        taps_valid,
  output logic        taps_ready,
  input  logic [31:0] taps_data,
  input  logic        taps_last,

  input  logic        slot_start,
  output logic        active_valid,

  input  logic        load_start,
  input  logic [2:0]  load_set,
  output logic        load_valid,
  output logic [2:0]  load_index,
  output logic [63:0] load_data,

  output logic        tap_set_error,
  output logic        stale_taps
);

  logic        active_bank;
  logic [1:0]  bank_valid;
  logic [6:0]  word_count;
  logic        discarding;
  logic        taps_ready_q;

  logic        swap;
  logic        next_active_bank;
  logic        link_bank;
  logic [1:0]  valid_after_swap;
  logic        accept;
  logic        last_word;
  logic        set_complete;
  logic        set_broken_early;
  logic        set_broken_late;
  logic        pair_write;

  logic        even_clk;
  logic [31:0] even_word;

  logic        loading;
  logic [2:0]  load_count;
  logic [2:0]  load_set_q;
  logic        load_read;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [5:0]  bank_address [2];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];
  logic        write_clk;
  logic        load_clk;
  logic        address_clk;

  logic [2:0]  response_valid;
  logic [2:0]  response_index [3];
  logic [2:0]  response_bank;

  // Apply the processing slot start before the link word of the same cycle
  // A set in progress is not disturbed by the slot start: it goes on into the same bank.
  assign swap = slot_start && bank_valid[!active_bank];
  assign next_active_bank = swap ? !active_bank : active_bank;
  assign link_bank = !next_active_bank;

  always_comb begin
    valid_after_swap = bank_valid;
    if (swap) begin
      valid_after_swap[active_bank] = 1'b0;
    end
  end

  // Classify a link word
  // Any taps_last ends a set. After word 79 without it, words are discarded up to the next one.
  assign accept = taps_valid && taps_ready_q;
  assign last_word = word_count == 7'(TAP_SET_WORDS - 1);
  assign set_complete = accept && !discarding && last_word && taps_last;
  assign set_broken_late = accept && !discarding && last_word && !taps_last;
  assign set_broken_early = accept && !discarding && !last_word && taps_last;
  assign pair_write = accept && !discarding && word_count[0] && !set_broken_late && !set_broken_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b1;
      bank_valid <= '0;
      word_count <= '0;
      discarding <= 1'b0;
      taps_ready_q <= 1'b0;
      tap_set_error <= 1'b0;
      stale_taps <= 1'b0;
    end else begin
      active_bank <= next_active_bank;
      tap_set_error <= set_broken_late || set_broken_early;
      stale_taps <= slot_start && !swap && bank_valid[active_bank];

      bank_valid <= valid_after_swap;
      if (set_complete) begin
        bank_valid[link_bank] <= 1'b1;
      end

      if (accept) begin
        if (discarding) begin
          discarding <= !taps_last;
        end else if (set_complete || set_broken_early) begin
          word_count <= '0;
        end else if (set_broken_late) begin
          word_count <= '0;
          discarding <= 1'b1;
        end else begin
          word_count <= word_count + 7'd1;
        end
      end

      taps_ready_q <= !(valid_after_swap[link_bank] || set_complete);
    end
  end

  assign taps_ready = taps_ready_q;
  assign active_valid = bank_valid[active_bank];

  // Hold the even word of a pair
  ncic_clock_gate u_even_gate (
    .clk(clk),
    .enable(accept && !word_count[0]),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= taps_data;
  end

  // Step through a tap load
  assign load_read = loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_count <= '0;
      load_set_q <= '0;
    end else if (load_start) begin
      loading <= 1'b1;
      load_count <= '0;
      load_set_q <= load_set;
    end else if (loading) begin
      load_count <= load_count + 3'd1;
      loading <= load_count != 3'd7;
    end
  end

  // Register the bank inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= (pair_write && link_bank == 1'(b)) || (load_read && active_bank == 1'(b));
        bank_write[b] <= pair_write && link_bank == 1'(b);
      end
    end
  end

  // Clock the bank addresses only around a pair or a load
  // pair_write follows taps_valid straight from the port, so the gate takes
  // the registered half of it and the enables stay on the addresses.
  ncic_clock_gate u_address_gate (
    .clk(clk),
    .enable((taps_ready_q && !discarding && word_count[0]) || loading),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  // A tap set takes 40 rows, so each bank uses rows 0 to 63 and the upper address bits are zero.
  always_ff @(posedge address_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (pair_write && link_bank == 1'(b)) begin
        bank_address[b] <= word_count[6:1];
      end else if (load_read && active_bank == 1'(b)) begin
        bank_address[b] <= {load_set_q, load_count};
      end
    end
  end

  ncic_clock_gate u_write_gate (
    .clk(clk),
    .enable(pair_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_data <= {taps_data, even_word};
  end

  // Tap banks
  ncic_sram_256x64 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address({2'b00, bank_address[0]}),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  ncic_sram_256x64 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address({2'b00, bank_address[1]}),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  // Return loaded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      load_valid <= 1'b0;
    end else begin
      response_valid <= {response_valid[1:0], load_read};
      load_valid <= response_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    response_index[0] <= load_count;
    response_index[1] <= response_index[0];
    response_index[2] <= response_index[1];
    response_bank <= {response_bank[1:0], active_bank};
  end

  ncic_clock_gate u_load_gate (
    .clk(clk),
    .enable(response_valid[2]),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_index <= response_index[2];
    load_data <= response_bank[2] ? bank_read_data[1] : bank_read_data[0];
  end

endmodule
