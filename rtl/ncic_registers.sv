// Configuration and status registers

module ncic_registers
  import ncic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,
  output logic [1:0]  active_neighbors,
  output logic [12:0] active_code [2],
  output logic [15:0] active_position [2],
  output logic [15:0] active_mask [2],
  output logic [7:0]  active_scale [2],
  input  logic        slot_start,
  input  logic [3:0]  processing_slot,
  input  logic [2:0]  processing_window,
  input  logic        no_taps,
  input  logic        stale_taps,
  input  logic        tap_set_error,
  input  logic        window_dropped,
  input  logic        window_aborted,
  input  logic        marker_missing,
  input  logic        marker_misplaced,
  input  logic        right_span_missing,
  input  logic        sample_overflow,
  input  logic        subtract_saturated,
  input  logic        stream_reset,
  output logic        commit_activated
);

  localparam logic [31:0] IDENTIFICATION = 32'h4E43_4943;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT = 8'h03;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h04;
  localparam logic [7:0] ADDRESS_SATURATED = 8'h05;
  localparam logic [7:0] ADDRESS_SHADOW = 8'h10;
  localparam logic [7:0] ADDRESS_ACTIVE = 8'h20;

  localparam logic [15:0] MASK_RESET = 16'hFFFF;

  typedef struct packed {
    logic [12:0] code;
    logic [15:0] position;
    logic [15:0] mask;
    logic [7:0]  scale;
  } cell_t;

  localparam cell_t CELL_RESET = '{code: '0, position: '0, mask: MASK_RESET, scale: '0};

  // Request handshake

  logic        request_at_core;
  logic [1:0]  request_settle_q;
  logic        request_seen_q;
  logic        acknowledge_q;
  logic [31:0] response_word;
  logic        response_clk;
  logic        perform;
  logic        perform_write;
  logic [31:0] read_value;

  ncic_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_at_core)
  );

  // The request counts as seen from reset until the synchronizer has shown
  // it low, so that a request raised before a core reset is never performed.
  assign perform = request_at_core & ~request_seen_q;
  assign perform_write = perform & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_settle_q <= '0;
      request_seen_q <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      request_settle_q <= {request_settle_q[0], 1'b1};
      if (perform) begin
        request_seen_q <= 1'b1;
      end else if (request_settle_q[1] && !request_at_core) begin
        request_seen_q <= 1'b0;
      end
      if (perform) begin
        acknowledge_q <= 1'b1;
      end else if (!request_at_core) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // hold the read value while acknowledged
  ncic_clock_gate u_response_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_word <= read_value;
  end

  assign access_acknowledge = acknowledge_q;
  assign access_read_data = response_word;

  // Shadow registers

  logic [1:0] shadow_neighbors_q;
  cell_t      shadow_q [2];
  logic       write_shadow;
  logic [3:0] shadow_index;
  logic       shadow_clk;

  assign write_shadow = perform_write & (access_address[7:4] == ADDRESS_SHADOW[7:4]);
  assign shadow_index = access_address[3:0];

  // Gate each shadow field with its own write
  // Every field loads only at its own address, so it needs no hold path. The gates also open
  // while rst_n is low, so that a simulator that starts with the reset already low still clocks
  // in the reset values.
  ncic_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(!rst_n || (write_shadow && shadow_index == 4'h0)),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_neighbors_q <= '0;
    end else begin
      shadow_neighbors_q <= access_write_data[1:0];
    end
  end

  for (genvar neighbor = 0; neighbor < 2; neighbor++) begin : g_shadow
    logic code_clk;
    logic position_clk;
    logic mask_clk;
    logic scale_clk;

    ncic_clock_gate u_code_gate (
      .clk(clk),
      .enable(!rst_n || (write_shadow && shadow_index == 4'(4 * neighbor + 1))),
      .scan_en(scan_en),
      .gated_clk(code_clk)
    );

    ncic_clock_gate u_position_gate (
      .clk(clk),
      .enable(!rst_n || (write_shadow && shadow_index == 4'(4 * neighbor + 2))),
      .scan_en(scan_en),
      .gated_clk(position_clk)
    );

    ncic_clock_gate u_mask_gate (
      .clk(clk),
      .enable(!rst_n || (write_shadow && shadow_index == 4'(4 * neighbor + 3))),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    ncic_clock_gate u_scale_gate (
      .clk(clk),
      .enable(!rst_n || (write_shadow && shadow_index == 4'(4 * neighbor + 4))),
      .scan_en(scan_en),
      .gated_clk(scale_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q[neighbor].code <= CELL_RESET.code;
      end else begin
        shadow_q[neighbor].code <= access_write_data[12:0];
      end
    end

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q[neighbor].position <= CELL_RESET.position;
      end else begin
        shadow_q[neighbor].position <= access_write_data[15:0];
      end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q[neighbor].mask <= CELL_RESET.mask;
      end else begin
        shadow_q[neighbor].mask <= access_write_data[15:0];
      end
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q[neighbor].scale <= CELL_RESET.scale;
      end else begin
        shadow_q[neighbor].scale <= access_write_data[7:0];
      end
    end
  end

  // Pending and active sets

  logic       commit_write;
  logic       pending_held;
  logic       commit_accept;
  logic       activate;
  logic       pending_valid_q;
  logic [1:0] pending_neighbors_q;
  cell_t      pending_q [2];
  logic [1:0] active_neighbors_q;
  cell_t      active_q [2];
  logic [3:0] commit_slot_q;
  logic       commit_activated_q;
  logic       pending_stale_q;
  logic       pending_clk;
  logic       active_clk;

  // let the slot start act first on a commit in the same cycle
  assign commit_write = perform_write & (access_address == ADDRESS_CONTROL) & access_write_data[0];
  assign pending_held = pending_valid_q & ~slot_start;
  assign commit_accept = commit_write & ~pending_held;
  assign activate = slot_start & pending_valid_q;

  // Gate both sets with their loads
  // The gates also open while rst_n is low, so that a simulator that starts
  // with the reset already low still clocks in the reset values.
  ncic_clock_gate u_pending_gate (
    .clk(clk),
    .enable(!rst_n || commit_accept),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  ncic_clock_gate u_active_gate (
    .clk(clk),
    .enable(!rst_n || activate),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_neighbors_q <= '0;
      pending_q[0] <= CELL_RESET;
      pending_q[1] <= CELL_RESET;
    end else begin
      pending_neighbors_q <= shadow_neighbors_q;
      pending_q <= shadow_q;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_neighbors_q <= '0;
      active_q[0] <= CELL_RESET;
      active_q[1] <= CELL_RESET;
      commit_slot_q <= '0;
    end else begin
      active_neighbors_q <= pending_neighbors_q;
      active_q <= pending_q;
      commit_slot_q <= processing_slot;
    end
  end

  // Mark a commit written before a front-end reset
  // A commit that is pending, or accepted, when the stream reset comes holds frame positions of
  // the old slot numbering. It still becomes active, but only an unmarked commit ends the
  // neighbor hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_stale_q <= 1'b0;
      commit_activated_q <= 1'b0;
    end else begin
      if (commit_accept) begin
        pending_valid_q <= 1'b1;
      end else if (slot_start) begin
        pending_valid_q <= 1'b0;
      end
      if (stream_reset) begin
        pending_stale_q <= commit_accept | pending_held;
      end else if (commit_accept | slot_start) begin
        pending_stale_q <= 1'b0;
      end
      commit_activated_q <= activate & ~pending_stale_q & ~stream_reset;
    end
  end

  assign commit_activated = commit_activated_q;

  // drive the active set, 3 neighbors acting as 2 and positions within a frame
  assign active_neighbors = {active_neighbors_q[1], active_neighbors_q[0] & ~active_neighbors_q[1]};

  for (genvar neighbor = 0; neighbor < 2; neighbor++) begin : g_neighbor
    assign active_code[neighbor] = active_q[neighbor].code;
    assign active_position[neighbor] = (active_q[neighbor].position >= 16'(FRAME_CHIPS))
                                     ? active_q[neighbor].position - 16'(FRAME_CHIPS)
                                     : active_q[neighbor].position;
    assign active_mask[neighbor] = active_q[neighbor].mask;
    assign active_scale[neighbor] = active_q[neighbor].scale;
  end

  // Status and counters

  logic        status_clk;
  logic [11:1] status_q;
  logic [11:1] status_events;
  logic [11:1] status_clear;
  logic [15:0] dropped_count_q;
  logic [15:0] aborted_count_q;
  logic [15:0] saturated_count_q;

  assign status_events = {subtract_saturated, sample_overflow, commit_write & pending_held, right_span_missing,
                          marker_misplaced, marker_missing, window_aborted, window_dropped, tap_set_error, stale_taps,
                          no_taps};
  assign status_clear = (perform_write && access_address == ADDRESS_STATUS) ? access_write_data[11:1] : '0;

  // Clock status and counts only on an event or an access
  // Every count steps on one of the events, and a clear needs an access.
  ncic_clock_gate u_status_gate (
    .clk(clk),
    .enable(!rst_n || perform || status_events != '0),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  // let an event win over a clear in the same cycle
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
      dropped_count_q <= '0;
      aborted_count_q <= '0;
      saturated_count_q <= '0;
    end else begin
      status_q <= status_events | (status_q & ~status_clear);
      if (window_dropped && dropped_count_q != '1) begin
        dropped_count_q <= dropped_count_q + 16'd1;
      end
      if (window_aborted && aborted_count_q != '1) begin
        aborted_count_q <= aborted_count_q + 16'd1;
      end
      if (subtract_saturated && saturated_count_q != '1) begin
        saturated_count_q <= saturated_count_q + 16'd1;
      end
    end
  end

  // Read multiplexer

  function automatic logic [31:0] cell_field(input cell_t settings, input logic [1:0] field);
    case (field)
      2'd0: return {19'd0, settings.code};
      2'd1: return {16'd0, settings.position};
      2'd2: return {16'd0, settings.mask};
      default: return {24'd0, settings.scale};
    endcase
  endfunction

  function automatic logic [31:0] set_field(input logic [1:0] neighbors, input cell_t cells [2],
                                            input logic [3:0] index);
    if (index == 4'h0) begin
      return {30'd0, neighbors};
    end else if (index <= 4'h4) begin
      return cell_field(cells[0], 2'(index - 4'h1));
    end else if (index <= 4'h8) begin
      return cell_field(cells[1], 2'(index - 4'h5));
    end
    return '0;
  endfunction

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = IDENTIFICATION;
      ADDRESS_STATUS: read_value = {20'd0, status_q, pending_valid_q};
      ADDRESS_SLOT: read_value = {20'd0, commit_slot_q, 1'b0, processing_window, processing_slot};
      ADDRESS_DROPPED: read_value = {aborted_count_q, dropped_count_q};
      ADDRESS_SATURATED: read_value = {16'd0, saturated_count_q};
      default: begin
        if (access_address[7:4] == ADDRESS_SHADOW[7:4]) begin
          read_value = set_field(shadow_neighbors_q, shadow_q, access_address[3:0]);
        end else if (access_address[7:4] == ADDRESS_ACTIVE[7:4]) begin
          read_value = set_field(active_neighbors_q, active_q, access_address[3:0]);
        end
      end
    endcase
  end

endmodule
