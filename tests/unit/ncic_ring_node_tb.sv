// Ring node unit test

`timescale 1ns / 1ps

module ncic_ring_node_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n_raw = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4.1665 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [1:0]  active_neighbors;
  logic [12:0] active_code [2];
  logic [15:0] active_position [2];
  logic [15:0] active_mask [2];
  logic [7:0]  active_scale [2];

  ncic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  ncic_ring_node dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  ncic_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .slot_start         (1'b0),
    .processing_slot    (4'd0),
    .processing_window  (3'd0),
    .no_taps            (1'b0),
    .stale_taps         (1'b0),
    .tap_set_error      (1'b0),
    .window_dropped     (1'b0),
    .window_aborted     (1'b0),
    .marker_missing     (1'b0),
    .marker_misplaced   (1'b0),
    .right_span_missing (1'b0),
    .sample_overflow    (1'b0),
    .subtract_saturated (1'b0),
    .commit_activated   ()
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // Frames and their expected outcome

  typedef enum int {PASS, DONE, DONE_ANY_DATA, DONE_OR_ERROR} outcome_t;

  typedef struct {
    logic [7:0]  bytes [8];
    outcome_t    outcome;
    logic [31:0] read_value;
    logic [7:0]  seen [8];
    bit          finished;
    bit          error;
    bit          lost;
  } frame_t;

  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         frame;
    int         index;
    bit         ignore;
  } item_t;

  frame_t frames [$];
  item_t  pending_items [$];
  item_t  history [$];
  bit     node_starting = 1'b1;
  int     ring_cycle = 0;
  int     ring_release_cycle = 0;

  // Drive one item a ring cycle at the falling edge and compare the output
  // with the item driven twelve cycles before.
  always @(negedge ring_clk) begin
    item_t item;
    item_t sent;

    ring_cycle++;

    // a ring reset loses what is inside the node
    if (!ring_rst_n) begin
      check("ring output idle in reset", !ring_out_valid);
      foreach (history[i]) begin
        history[i].ignore = 1'b1;
      end
    end
    if (history.size() == 12) begin
      sent = history.pop_front();
      if (sent.ignore && sent.frame >= 0) begin
        frames[sent.frame].lost = 1'b1;
      end
      if (!sent.ignore) begin
        check($sformatf("valid after 12 cycles (frame %0d byte %0d)", sent.frame, sent.index),
              ring_out_valid == sent.valid);
        if (sent.valid && sent.frame >= 0) begin
          frames[sent.frame].seen[sent.index] = ring_out_data;
          if (sent.index == 7 && !frames[sent.frame].lost) begin
            evaluate(sent.frame);
          end
        end else if (sent.valid) begin
          check("loose byte unchanged", ring_out_data == sent.data);
        end
      end
    end

    if (pending_items.size() > 0) begin
      item = pending_items.pop_front();
    end else begin
      item = '{valid: 1'b0, data: 8'h00, frame: -1, index: 0, ignore: 1'b0};
    end
    node_starting = !ring_rst_n || ring_cycle <= ring_release_cycle + 3;
    item.ignore = node_starting;
    ring_in_valid = item.valid;
    ring_in_data = item.data;
    history.push_back(item);
  end

  task automatic evaluate(input int index);
    frame_t frame;
    bit     write;

    frame = frames[index];
    write = frame.bytes[1][0];
    for (int b = 0; b < 3; b++) begin
      check($sformatf("frame %0d header byte %0d unchanged", index, b), frame.seen[b] == frame.bytes[b]);
    end
    if (frame.outcome == PASS) begin
      for (int b = 3; b < 8; b++) begin
        check($sformatf("frame %0d byte %0d unchanged", index, b), frame.seen[b] == frame.bytes[b]);
      end
    end else begin
      if (frame.outcome == DONE || frame.outcome == DONE_ANY_DATA) begin
        check($sformatf("frame %0d done (%02h)", index, frame.seen[7]), frame.seen[7] == 8'h01);
      end else begin
        check($sformatf("frame %0d done or error (%02h)", index, frame.seen[7]),
              frame.seen[7] == 8'h01 || frame.seen[7] == 8'h02);
      end
      frames[index].error = frame.seen[7] == 8'h02;
      for (int b = 3; b < 7; b++) begin
        if (write) begin
          check($sformatf("frame %0d write data byte %0d unchanged", index, b), frame.seen[b] == frame.bytes[b]);
        end else if (frame.outcome == DONE_ANY_DATA) begin
          continue;
        end else if (frame.seen[7] == 8'h01) begin
          check($sformatf("frame %0d read byte %0d: %02h, expected %02h", index, b, frame.seen[b],
                          frame.read_value[8 * (b - 3) +: 8]),
                frame.seen[b] == frame.read_value[8 * (b - 3) +: 8]);
        end else begin
          check($sformatf("frame %0d error read byte %0d zero", index, b), frame.seen[b] == 8'h00);
        end
      end
    end
    frames[index].finished = 1'b1;
  endtask

  // Register model and frame senders

  logic [31:0] model [256];

  task automatic model_reset();
    for (int a = 0; a < 256; a++) begin
      model[a] = '0;
    end
    model[8'h00] = 32'h4E434943;
    model[8'h13] = 32'hFFFF;
    model[8'h17] = 32'hFFFF;
  endtask

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      8'h10: return 32'h3;
      8'h11, 8'h15: return 32'h1FFF;
      8'h12, 8'h13, 8'h16, 8'h17: return 32'hFFFF;
      8'h14, 8'h18: return 32'hFF;
      default: return 32'h0;
    endcase
  endfunction

  // queue a frame; cut_after < 8 ends it early with a gap
  task automatic queue_frame(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data, input int gap, input outcome_t outcome,
                             input int cut_after = 8, output int index);
    frame_t frame;
    item_t  item;

    frame.bytes = '{node, command, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    frame.outcome = outcome;
    frame.read_value = model[address];
    frame.finished = 1'b0;
    frame.error = 1'b0;
    frame.lost = 1'b0;
    if (outcome == DONE && command[0]) begin
      model[address] = (model[address] & ~field_mask(address)) | (data & field_mask(address));
    end
    index = frames.size();
    frames.push_back(frame);
    for (int i = 0; i < gap; i++) begin
      pending_items.push_back('{valid: 1'b0, data: 8'h00, frame: -1, index: 0, ignore: 1'b0});
    end
    for (int b = 0; b < cut_after; b++) begin
      item = '{valid: 1'b1, data: frame.bytes[b], frame: cut_after == 8 ? index : -1, index: b, ignore: 1'b0};
      pending_items.push_back(item);
    end
  endtask

  task automatic send(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                      input logic [31:0] data, input int gap, input outcome_t outcome, input int cut_after = 8);
    int unused;
    queue_frame(node, command, address, data, gap, outcome, cut_after, unused);
  endtask

  task automatic drain();
    wait (pending_items.size() == 0);
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic read_back(input logic [7:0] address);
    send(8'h01, 8'h00, address, 32'hDEADBEEF, 1, DONE);
  endtask

  int          frame_index;
  logic [31:0] value;
  int          sweep_errors = 0;

  initial begin
    $display("ring node test");
    model_reset();
    repeat (3) @(posedge ring_clk);
    core_rst_n_raw = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    repeat (2) @(posedge ring_clk);

    // reads and writes with gaps
    send(8'h01, 8'h00, 8'h00, 32'h0, 2, DONE);
    send(8'h01, 8'h01, 8'h11, 32'hFFFF0ABC, 3, DONE);
    read_back(8'h11);
    read_back(8'h13);
    read_back(8'h14);
    send(8'h01, 8'h00, 8'h05, 32'h0, 1, DONE);
    send(8'h01, 8'h01, 8'h05, 32'h1234, 1, DONE);
    read_back(8'h05);
    drain();
    $display("single frames done");

    // back-to-back frames, frames for other nodes, a cut frame, a bad command
    send(8'h01, 8'h01, 8'h12, 32'h9C40, 0, DONE);
    send(8'h01, 8'h00, 8'h12, 32'h0, 0, DONE);
    send(8'h02, 8'h01, 8'h11, 32'h5555, 0, PASS);
    send(8'h01, 8'h00, 8'h11, 32'h0, 0, DONE);
    send(8'h00, 8'h00, 8'h00, 32'h0, 0, PASS);
    send(8'h01, 8'h01, 8'h13, 32'h00F0, 0, DONE);
    send(8'h01, 8'h01, 8'h14, 32'h77, 0, PASS, 7);
    send(8'h01, 8'h01, 8'h15, 32'h0101, 1, PASS, 4);
    send(8'h01, 8'h03, 8'h16, 32'h4444, 1, PASS);
    send(8'h01, 8'h81, 8'h16, 32'h4444, 0, PASS);
    for (int i = 0; i < 9; i++) begin
      send(8'h01, 8'h00, 8'h10 + 8'(i), 32'h0, 0, DONE);
    end
    for (int i = 0; i < 6; i++) begin
      send(8'h01, 8'h01, 8'h18, 32'(i * 17), 0, DONE);
      send(8'h01, 8'h00, 8'h18, 32'h0, 0, DONE);
    end
    drain();
    $display("back-to-back frames done");

    // core reset over a whole frame: error, zero data, nothing written
    core_rst_n_raw = 1'b0;
    model_reset();
    send(8'h01, 8'h00, 8'h00, 32'h0, 0, DONE_OR_ERROR);
    queue_frame(8'h01, 8'h01, 8'h11, 32'h0777, 0, DONE_OR_ERROR, 8, frame_index);
    drain();
    check("read during core reset reports error", frames[frame_index - 1].error);
    check("write during core reset reports error", frames[frame_index].error);
    core_rst_n_raw = 1'b1;
    repeat (2) @(posedge ring_clk);
    read_back(8'h11);
    drain();
    $display("core reset over frames done");

    // Sweep a core reset of 100 ns over a write frame in 17 ns steps. A write
    // reported with error must leave the register at its reset value.
    for (int offset = 0; offset < 52; offset++) begin
      queue_frame(8'h01, 8'h01, 8'h14, 32'h00C3, 2, DONE_OR_ERROR, 8, frame_index);
      @(negedge ring_clk);
      #(200.0 + 17.0 * offset);
      core_rst_n_raw = 1'b0;
      #100;
      core_rst_n_raw = 1'b1;
      drain();
      model_reset();
      send(8'h01, 8'h00, 8'h14, 32'h0, 1, DONE_ANY_DATA);
      drain();
      value = frames[frames.size() - 1].seen[3];
      sweep_errors += int'(frames[frame_index].error);
      if (frames[frame_index].error) begin
        check($sformatf("offset %0d: write with error left %02h", offset, value), value == 8'h00);
      end else begin
        check($sformatf("offset %0d: write done left %02h", offset, value), value == 8'h00 || value == 8'hC3);
      end
      send(8'h01, 8'h01, 8'h14, 32'h0, 1, DONE);
      drain();
    end
    $display("core reset sweep done: %0d of 52 writes reported error", sweep_errors);
    check("sweep reaches both outcomes", sweep_errors > 0 && sweep_errors < 52);

    // Ring reset in the middle of back-to-back frames, released at each
    // byte of a frame. The frames after it are for node 2, and bytes 3 to 7
    // with the next frame's bytes 0 to 2 look like a write of 0x0033 to
    // CELL1_CODE, which a node that starts counting bytes mid-frame executes.
    for (int offset = 0; offset < 8; offset++) begin
      for (int i = 0; i < 4; i++) begin
        send(8'h01, 8'h01, 8'h11, 32'h0111, 0, DONE);
      end
      for (int i = 0; i < 8; i++) begin
        send(8'h02, 8'h01, 8'h01, 32'h33110101, 0, PASS);
      end
      wait (pending_items.size() == 64 - offset);
      #3;
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #7;
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      drain();
      read_back(8'h11);
      drain();
    end
    send(8'h01, 8'h01, 8'h11, 32'h0F0F, 0, DONE);
    read_back(8'h11);
    drain();
    $display("ring reset done");

    foreach (frames[i]) begin
      if (frames[i].bytes[0] == 8'h01 && !frames[i].finished && !frames[i].lost && frames[i].outcome != PASS) begin
        check($sformatf("frame %0d seen at the output", i), 1'b0);
      end
    end
    $display("%0d frames", frames.size());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
