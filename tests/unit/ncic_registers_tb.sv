// Register unit test

`timescale 1ns / 1ps

module ncic_registers_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0]  active_neighbors;
  logic [12:0] active_code [2];
  logic [15:0] active_position [2];
  logic [15:0] active_mask [2];
  logic [7:0]  active_scale [2];
  logic        slot_start = 1'b0;
  logic [3:0]  processing_slot = '0;
  logic [2:0]  processing_window = '0;
  logic [10:0] events = '0;
  logic        stream_reset = 1'b0;
  logic        commit_activated;
  int          activations = 0;

  always #4.1665 clk = ~clk;

  ncic_registers dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .active_neighbors   (active_neighbors),
    .active_code        (active_code),
    .active_position    (active_position),
    .active_mask        (active_mask),
    .active_scale       (active_scale),
    .slot_start         (slot_start),
    .processing_slot    (processing_slot),
    .processing_window  (processing_window),
    .no_taps            (events[0]),
    .stale_taps         (events[1]),
    .tap_set_error      (events[2]),
    .window_dropped     (events[3]),
    .window_aborted     (events[4]),
    .marker_missing     (events[5]),
    .marker_misplaced   (events[6]),
    .right_span_missing (events[7]),
    .sample_overflow    (events[9]),
    .subtract_saturated (events[10]),
    .stream_reset       (stream_reset),
    .commit_activated   (commit_activated)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Inputs change at the falling edge, away from the rising edge where the
  // block samples them.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Four-phase access as the ring node makes it. The request is seen after
  // two edges and performed at the third, so a pulse given by the caller
  // "during" lands in the cycle of the access.
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic [31:0] read_data, input int during = 0);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    step(2);
    if (during == 1) begin
      slot_start = 1'b1;
    end else if (during >= 2) begin
      events[during - 2] = 1'b1;
    end
    step();
    slot_start = 1'b0;
    events = '0;
    check("acknowledge in the cycle after the access", access_acknowledge);
    read_data = access_read_data;
    access_request = 1'b0;
    step();
    check("acknowledge held until the request falls", access_acknowledge);
    step(2);
    check("acknowledge released", !access_acknowledge);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input int during = 0);
    logic [31:0] unused;
    access(1'b1, address, data, unused, during);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    check($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, expected), value == expected);
  endtask

  task automatic pulse_slot_start(input logic [3:0] slot, input bit with_stream_reset = 1'b0);
    processing_slot = slot;
    slot_start = 1'b1;
    stream_reset = with_stream_reset;
    step();
    slot_start = 1'b0;
    stream_reset = 1'b0;
    step();
  endtask

  // Pulse stream_reset in the cycle after the given number of falling edges
  // It runs beside the caller, so that the pulse can land in a chosen cycle of an access: an
  // access started at the same time is performed in the cycle after two edges.
  task automatic stream_reset_after(input int cycles);
    fork
      begin
        step(cycles);
        stream_reset = 1'b1;
        step();
        stream_reset = 1'b0;
      end
    join_none
  endtask

  // Shadow values of two neighbors, every field derived from the first code
  function automatic logic [15:0] shadow_value(input logic [12:0] code, input int index);
    case (index)
      0: return 16'h2;
      1: return 16'(code);
      2: return 16'(code) * 16'd3;
      3: return ~16'(code);
      4: return 16'(code[7:0]);
      5: return 16'(code ^ 13'h1555);
      6: return 16'd38399 - 16'(code);
      7: return {code[7:0], code[12:5]};
      default: return 16'(code[12:5]);
    endcase
  endfunction

  task automatic load_shadows(input logic [12:0] code);
    for (int i = 0; i < 9; i++) begin
      write_register(8'h10 + 8'(i), shadow_value(code, i));
    end
  endtask

  task automatic commit();
    write_register(8'h01, 16'h1);
  endtask

  // Check the active set, COMMIT_SLOT and COMMIT_PENDING after an activation
  task automatic expect_active(input logic [12:0] code, input logic [3:0] slot, input string what);
    for (int i = 0; i < 9; i++) begin
      expect_register(8'h20 + 8'(i), 32'(shadow_value(code, i)), what);
    end
    check($sformatf("%s: active outputs", what), active_neighbors == 2'd2 && active_code[0] == code);
    expect_register(8'h03, {20'd0, slot, 1'b0, processing_window, processing_slot}, what);
    expect_register(8'h02, 32'h0, what);
  endtask

  // Make the pending set active at a slot start and count the activation pulses
  task automatic expect_activation(input logic [12:0] code, input logic [3:0] slot, input int pulses,
                                   input string what, input bit with_stream_reset = 1'b0);
    activations = 0;
    pulse_slot_start(slot, with_stream_reset);
    step(2);
    check($sformatf("%s: %0d activation pulses, expected %0d", what, activations, pulses), activations == pulses);
    expect_active(code, slot, what);
  endtask

  // count activations, each in the cycle after its slot start
  logic slot_start_before = 1'b0;

  always @(posedge clk) begin
    slot_start_before <= slot_start;
  end

  always @(negedge clk) begin
    if (commit_activated) begin
      activations++;
      check("activation pulse in the cycle after the slot start", slot_start_before);
    end
  end

  logic [31:0] shadow_reset [9] = '{32'd0, 32'd0, 32'd0, 32'hFFFF, 32'd0, 32'd0, 32'd0, 32'hFFFF, 32'd0};
  logic [31:0] value;

  initial begin
    $display("register test");
    step(3);
    rst_n = 1'b1;
    step(3);

    // reset values and unlisted addresses
    expect_register(8'h00, 32'h4E434943, "identification");
    expect_register(8'h01, 32'h0, "control");
    expect_register(8'h02, 32'h0, "status");
    expect_register(8'h03, 32'h0, "slot");
    expect_register(8'h04, 32'h0, "dropped");
    expect_register(8'h05, 32'h0, "saturated");
    for (int i = 0; i < 9; i++) begin
      expect_register(8'h10 + 8'(i), shadow_reset[i], "shadow reset");
      expect_register(8'h20 + 8'(i), shadow_reset[i], "active reset");
    end
    foreach (active_mask[i]) begin
      check("active outputs at reset", active_mask[i] == 16'hFFFF && active_scale[i] == 8'd0 && active_code[i] == '0);
    end
    expect_register(8'h06, 32'h0, "unlisted");
    expect_register(8'h19, 32'h0, "unlisted");
    expect_register(8'h29, 32'h0, "unlisted");
    expect_register(8'hFF, 32'h0, "unlisted");
    $display("reset values done");

    // shadow writes, unused bits and read-only registers
    write_register(8'h10, 16'hFFFF);
    write_register(8'h11, 16'hFFFF);
    write_register(8'h12, 16'd40000);
    write_register(8'h13, 16'h00F3);
    write_register(8'h14, 16'hFF40);
    write_register(8'h15, 16'h1234);
    write_register(8'h16, 16'd38399);
    write_register(8'h17, 16'h8001);
    write_register(8'h18, 16'h0080);
    write_register(8'h00, 16'h0);
    write_register(8'h03, 16'hFFFF);
    write_register(8'h04, 16'hFFFF);
    write_register(8'h21, 16'h0555);
    write_register(8'h1F, 16'hFFFF);
    expect_register(8'h10, 32'h3, "neighbors");
    expect_register(8'h11, 32'h1FFF, "code 1");
    expect_register(8'h12, 32'd40000, "position 1");
    expect_register(8'h13, 32'h00F3, "mask 1");
    expect_register(8'h14, 32'h40, "scale 1");
    expect_register(8'h15, 32'h1234, "code 2");
    expect_register(8'h16, 32'd38399, "position 2");
    expect_register(8'h17, 32'h8001, "mask 2");
    expect_register(8'h18, 32'h80, "scale 2");
    expect_register(8'h00, 32'h4E434943, "identification kept");
    expect_register(8'h03, 32'h0, "slot kept");
    expect_register(8'h04, 32'h0, "dropped kept");
    expect_register(8'h21, 32'h0, "active kept");
    check("active unchanged by shadow writes", active_neighbors == 2'd0 && active_code[0] == '0);
    $display("shadow writes done");

    // commit, then the slot start makes the set active
    write_register(8'h01, 16'h1);
    expect_register(8'h02, 32'h1, "commit pending");
    write_register(8'h11, 16'h0AAA);
    step(5);
    check("active waits for the slot start", active_neighbors == 2'd0 && active_code[0] == '0);
    processing_slot = 4'd9;
    processing_window = 3'd0;
    slot_start = 1'b1;
    step();
    slot_start = 1'b0;
    check("active in the cycle after the slot start", active_neighbors == 2'd2 && active_code[0] == 13'h1FFF);
    check("position 1 reduced", active_position[0] == 16'd1600);
    check("position 2 kept", active_position[1] == 16'd38399);
    check("cell 2 active", active_code[1] == 13'h1234 && active_mask[1] == 16'h8001 && active_scale[1] == 8'h80);
    check("cell 1 active", active_mask[0] == 16'h00F3 && active_scale[0] == 8'h40);
    processing_slot = 4'd10;
    processing_window = 3'd3;
    expect_register(8'h02, 32'h0, "commit no longer pending");
    expect_register(8'h03, 32'h93A, "slot and commit slot");
    expect_register(8'h20, 32'h3, "active neighbors");
    expect_register(8'h21, 32'h1FFF, "active code 1");
    expect_register(8'h22, 32'd40000, "active position 1");
    expect_register(8'h11, 32'h0AAA, "shadow after commit");
    $display("commit done");

    // a second commit while one is pending is ignored
    write_register(8'h01, 16'h1);
    write_register(8'h11, 16'h0555);
    write_register(8'h01, 16'h1);
    expect_register(8'h02, 32'h201, "commit ignored and pending");
    pulse_slot_start(4'd11);
    check("first commit active", active_code[0] == 13'h0AAA);
    expect_register(8'h03, 32'hB3B, "commit slot 11");
    write_register(8'h02, 16'h0200);
    expect_register(8'h02, 32'h0, "commit ignored cleared");
    pulse_slot_start(4'd12);
    check("ignored commit never active", active_code[0] == 13'h0AAA);
    write_register(8'h01, 16'h0);
    expect_register(8'h02, 32'h0, "commit bit clear does nothing");

    // a commit in the cycle of a slot start with a set pending
    write_register(8'h01, 16'h1);
    write_register(8'h11, 16'h0777);
    write_register(8'h01, 16'h1, 1);
    check("pending set active at that slot start", active_code[0] == 13'h0555);
    expect_register(8'h02, 32'h1, "new commit pending, not ignored");
    pulse_slot_start(4'd13);
    check("new commit active at the next slot start", active_code[0] == 13'h0777);

    // a commit in the cycle of a slot start with nothing pending
    write_register(8'h11, 16'h0123);
    write_register(8'h01, 16'h1, 1);
    check("commit not active at its own slot start", active_code[0] == 13'h0777);
    expect_register(8'h02, 32'h1, "commit pending after its slot start");
    pulse_slot_start(4'd14);
    check("commit active at the following slot start", active_code[0] == 13'h0123);
    $display("commit timing done");

    // sticky status bits, cleared by writing 1, the event winning
    for (int bit_index = 1; bit_index <= 11; bit_index++) begin
      if (bit_index == 9) begin
        continue;
      end
      events[bit_index - 1] = 1'b1;
      step();
      events = '0;
      expect_register(8'h02, 32'(1) << bit_index, $sformatf("status bit %0d set", bit_index));
      write_register(8'h02, 16'(1) << bit_index, bit_index + 1);
      expect_register(8'h02, 32'(1) << bit_index, $sformatf("status bit %0d kept by its event", bit_index));
      write_register(8'h02, 16'hFFFF);
      expect_register(8'h02, 32'h0, $sformatf("status bit %0d cleared", bit_index));
    end
    $display("status done");

    // SUBTRACT_SATURATED: its two events above counted, also the one that met a clear
    expect_register(8'h05, 32'd2, "saturated words of the status test");
    events[10] = 1'b1;
    step(3);
    events[10] = 1'b0;
    step();
    expect_register(8'h05, 32'd5, "three saturated words in a row");
    expect_register(8'h02, 32'h800, "subtract saturated set by them");
    write_register(8'h02, 16'h0800);
    expect_register(8'h02, 32'h0, "subtract saturated cleared");
    expect_register(8'h05, 32'd5, "count kept by the clear");
    write_register(8'h05, 16'hFFFF);
    expect_register(8'h05, 32'd5, "count kept by a write of ones");
    write_register(8'h05, 16'h0000);
    expect_register(8'h05, 32'd5, "count kept by a write of zeros");
    expect_register(8'h04, 32'h00020002, "dropped untouched by saturated words");
    write_register(8'h05, 16'h0000, 12);
    expect_register(8'h05, 32'd6, "count of a saturated word in the cycle of a write to 0x05");
    $display("saturation count done");

    // counters stop at 65,535
    for (int i = 0; i < 65537; i++) begin
      events[3] = 1'b1;
      events[4] = i < 3;
      step();
    end
    events = '0;
    expect_register(8'h04, 32'h0005FFFF, "dropped saturates, two aborts from the status test");

    // saturated words stop at 65,535, and more still set the status bit
    for (int i = 0; i < 65535; i++) begin
      events[10] = 1'b1;
      step();
    end
    events = '0;
    expect_register(8'h05, 32'h0000FFFF, "saturated count stops at 65,535, upper half zero");
    write_register(8'h02, 16'hFFFF);
    expect_register(8'h02, 32'h0, "status cleared at the limit");
    events[10] = 1'b1;
    step();
    events = '0;
    expect_register(8'h02, 32'h800, "subtract saturated set at the limit");
    expect_register(8'h05, 32'h0000FFFF, "saturated count held at the limit");
    $display("counters done");

    // one activation pulse per pending set, with the new set
    activations = 0;
    pulse_slot_start(4'd0);
    check("no activation without a pending set", activations == 0);
    write_register(8'h10, 16'h1);
    write_register(8'h01, 16'h1);
    pulse_slot_start(4'd1);
    check("one activation", activations == 1);
    check("activation with the new set", active_neighbors == 2'd1);
    $display("activation done");

    // a commit pending at a stream reset becomes active without the activation pulse
    write_register(8'h02, 16'hFFFF);
    load_shadows(13'h0A01);
    commit();
    stream_reset_after(0);
    step(2);
    expect_register(8'h02, 32'h1, "commit pending kept by a stream reset");
    expect_activation(13'h0A01, 4'd3, 0, "commit pending at a stream reset");

    // the next commit raises it again
    load_shadows(13'h0A02);
    commit();
    expect_activation(13'h0A02, 4'd4, 1, "commit after an activation without a pulse");

    // commits accepted one cycle before, in and one cycle after the stream reset
    load_shadows(13'h0A03);
    stream_reset_after(3);
    commit();
    expect_activation(13'h0A03, 4'd5, 0, "commit accepted in the cycle before a stream reset");
    load_shadows(13'h0A04);
    stream_reset_after(2);
    commit();
    expect_register(8'h02, 32'h1, "commit accepted in the cycle of a stream reset is pending");
    expect_activation(13'h0A04, 4'd6, 0, "commit accepted in the cycle of a stream reset");
    load_shadows(13'h0A05);
    stream_reset_after(1);
    commit();
    expect_activation(13'h0A05, 4'd7, 1, "commit accepted in the cycle after a stream reset");
    $display("commits at a stream reset done");

    // a stream reset with nothing pending, then a slot start without a set and a new commit
    stream_reset_after(0);
    step(5);
    expect_register(8'h02, 32'h0, "stream reset with nothing pending");
    activations = 0;
    pulse_slot_start(4'd8);
    step(2);
    check("no activation pulse without a pending set after a stream reset", activations == 0);
    expect_active(13'h0A05, 4'd7, "active set kept by a slot start without a pending set");
    load_shadows(13'h0A06);
    commit();
    expect_activation(13'h0A06, 4'd9, 1, "first commit after a stream reset with nothing pending");

    // a stream reset in the cycle of the slot start that activates the pending set
    load_shadows(13'h0A07);
    commit();
    expect_activation(13'h0A07, 4'd10, 0, "commit pending at a stream reset in the cycle of its slot start", 1'b1);

    // the same with a new commit in that cycle, which is pending at the reset too
    load_shadows(13'h0A08);
    commit();
    load_shadows(13'h0A09);
    activations = 0;
    processing_slot = 4'd11;
    stream_reset_after(2);
    write_register(8'h01, 16'h1, 1);
    step(2);
    check("no activation pulse at a slot start with a stream reset and a commit", activations == 0);
    expect_register(8'h21, 32'h0A08, "set pending at a slot start with a stream reset and a commit");
    expect_register(8'h03, 32'hB3B, "commit slot at a slot start with a stream reset and a commit");
    expect_register(8'h02, 32'h1, "commit in the cycle of a slot start and a stream reset is pending");
    expect_activation(13'h0A09, 4'd12, 0, "commit in the cycle of a slot start and a stream reset");
    load_shadows(13'h0A0A);
    commit();
    expect_activation(13'h0A0A, 4'd13, 1, "commit after two activations without a pulse");
    $display("stream reset at a slot start done");

    // a second stream reset while the marked commit is pending, and a commit ignored between
    load_shadows(13'h0A0B);
    commit();
    stream_reset_after(0);
    step(10);
    stream_reset_after(0);
    step(2);
    load_shadows(13'h0A0C);
    commit();
    expect_register(8'h02, 32'h201, "commit after the stream resets ignored while one is pending");
    write_register(8'h02, 16'h0200);
    expect_activation(13'h0A0B, 4'd14, 0, "commit pending at two stream resets");
    commit();
    expect_activation(13'h0A0C, 4'd0, 1, "commit after the ignored one");

    // a commit written after one stream reset and pending at the next
    stream_reset_after(0);
    step(5);
    load_shadows(13'h0A0D);
    commit();
    stream_reset_after(0);
    step(2);
    expect_activation(13'h0A0D, 4'd1, 0, "commit written between two stream resets");
    load_shadows(13'h0A0E);
    commit();
    expect_activation(13'h0A0E, 4'd2, 1, "commit after the second stream reset");
    $display("second stream reset done");

    // a request raised before a core reset is not performed after it
    access_write = 1'b1;
    access_address = 8'h11;
    access_write_data = 16'h0BAD;
    access_request = 1'b1;
    step();
    #1;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(20);
    check("stale request not acknowledged", !access_acknowledge);
    access_request = 1'b0;
    step(4);
    expect_register(8'h11, 32'h0, "stale request not performed");
    check("reset clears the active set", active_neighbors == 2'd0 && active_mask[0] == 16'hFFFF);
    expect_register(8'h05, 32'h0, "reset clears the saturated count");
    expect_register(8'h02, 32'h0, "reset clears subtract saturated");

    // a saturated word against the core reset: the reset wins
    events[10] = 1'b1;
    step();
    #1;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step();
    events[10] = 1'b0;
    step(3);
    expect_register(8'h05, 32'h1, "count restarts after a reset met by saturated words");
    expect_register(8'h02, 32'h800, "subtract saturated from the word after the reset");

    // a request raised in the first cycle after reset is performed
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step();
    write_register(8'h11, 16'h0ACE);
    expect_register(8'h11, 32'h0ACE, "request right after reset");
    $display("core reset done");

    // a core reset discards a commit pending at a stream reset, and the next commit is new
    load_shadows(13'h0B01);
    commit();
    stream_reset_after(0);
    step(2);
    #1;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(3);
    expect_register(8'h02, 32'h0, "core reset clears a commit pending at a stream reset");
    activations = 0;
    pulse_slot_start(4'd5);
    step(2);
    check("no activation after a core reset that cleared the pending set", activations == 0);
    for (int i = 0; i < 9; i++) begin
      expect_register(8'h20 + 8'(i), shadow_reset[i], "active set after the core reset");
    end
    load_shadows(13'h0B02);
    commit();
    expect_activation(13'h0B02, 4'd6, 1, "first commit after a core reset");
    $display("core reset after a stream reset done");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
