module tsp_status
  import tsp_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               slice_rst,
  input  logic               cfg_rst,
  input  logic               slice_first,
  input  logic               cfg_first,
  input  logic [7:0]         error_clear,
  input  logic               first_error_clear,
  input  logic [7:0]         counter_clear,
  input  logic               ev_row,
  input  logic               ev_row_corrected,
  input  logic               ev_row_uncorrectable,
  input  logic               ev_row_abort,
  input  logic [SLOT_W-1:0]  ev_row_slot,
  input  logic [TILE_W-1:0]  ev_row_tile,
  input  logic [INDEX_W-1:0] ev_row_index,
  input  logic               ev_stale_beat,
  input  logic [1:0]         ev_stale_channel,
  input  logic [SLOT_W-1:0]  ev_stale_tag,
  input  logic [2:0]         ev_stale_count,
  input  logic [1:0]         stale_count,
  input  logic [ID_W-1:0]    stale_entry,
  input  logic               dirty_event,
  input  logic               dirty_lost,
  input  logic [6:0]         dirty_lost_count,
  input  logic [1:0]         probe_sent,
  input  logic               div_sync_error,
  input  logic               desc_error,
  input  logic [7:0]         entries_in_use,
  input  logic [SLOT_W:0]    alloc_ptr,
  input  logic [SLOT_W:0]    read_ptr,
  output logic [31:0]        status,
  output logic [7:0]         error_status,
  output logic [31:0]        first_error,
  output logic [7:0][31:0]   counter
);

  localparam int ROWS = 0;
  localparam int LINES = 1;
  localparam int DIRTY = 2;
  localparam int CORRECTED = 3;
  localparam int UNCORRECTABLE = 4;
  localparam int ABORTED = 5;
  localparam int PROTOCOL = 6;
  localparam int DIRTY_LOST = 7;

  logic [7:0]        error_set;
  logic [7:0]        error_clear_now;
  logic              stale_ack;
  logic              capture;
  logic [3:0]        capture_bit;
  logic [7:0]        capture_slot;
  logic [7:0]        capture_tile;
  logic [3:0]        capture_index;
  logic [1:0]        capture_channel;
  logic [7:0][31:0]  step;
  logic [7:0]        fire;
  logic [SLOT_W:0]   slots_in_use;

  // error status, where a new error wins over a write of one at the same edge
  assign stale_ack = stale_count != 2'd0;
  assign error_set = {dirty_lost, desc_error, div_sync_error, ev_stale_beat, stale_ack, ev_row_abort, ev_row_uncorrectable, ev_row_corrected};
  assign error_clear_now = cfg_first ? error_clear : 8'd0;

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear_now) | error_set;
    end
  end

  // first error, lowest status bit first
  always_comb begin
    capture_bit = 4'd0;
    capture_slot = '0;
    capture_tile = '0;
    capture_index = '0;
    capture_channel = '0;
    if (ev_row_corrected | ev_row_uncorrectable) begin
      capture_bit = ev_row_corrected ? 4'd0 : 4'd1;
      capture_slot = ev_row_slot;
      capture_tile = ev_row_tile;
      capture_index = ev_row_index;
    end else if (stale_ack) begin
      capture_bit = 4'd3;
      capture_slot = 8'(stale_entry);
    end else begin
      capture_bit = 4'd4;
      capture_tile = ev_stale_tag;
      capture_channel = ev_stale_channel;
    end
  end

  assign capture = ev_row_corrected | ev_row_uncorrectable | stale_ack | ev_stale_beat;

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      first_error <= '0;
    end else if (capture & (~first_error[31] | (cfg_first & first_error_clear))) begin
      first_error <= {1'b1, 3'd0, capture_bit, capture_slot, capture_tile, capture_index, 2'd0, capture_channel};
    end else if (cfg_first & first_error_clear) begin
      first_error <= '0;
    end
  end

  // counters, where a clearing write wins over an event at the same edge
  // each step is ready early and the late row events only select it
  assign step[ROWS] = 32'd1;
  assign step[LINES] = 32'(probe_sent);
  assign step[DIRTY] = 32'd1;
  assign step[CORRECTED] = 32'd1;
  assign step[UNCORRECTABLE] = 32'd1;
  assign step[ABORTED] = 32'd1;
  assign step[PROTOCOL] = 32'(stale_count) + 32'(ev_stale_count);
  assign step[DIRTY_LOST] = 32'(dirty_lost_count);

  assign fire[ROWS] = ev_row;
  assign fire[LINES] = slice_first;
  assign fire[DIRTY] = dirty_event;
  assign fire[CORRECTED] = ev_row_corrected;
  assign fire[UNCORRECTABLE] = ev_row_uncorrectable;
  assign fire[ABORTED] = ev_row_abort;
  assign fire[PROTOCOL] = 1'b1;
  assign fire[DIRTY_LOST] = dirty_lost;

  // the sums are kept apart from the enables, or synthesis folds the late row events into the carry chains
  for (genvar k = 0; k < 8; k++) begin : g_counter
    (* keep *) logic [31:0] counter_next;

    assign counter_next = counter[k] + step[k];

    always_ff @(posedge core_clk) begin
      if (core_rst | (cfg_first & counter_clear[k])) begin
        counter[k] <= '0;
      end else if (fire[k]) begin
        counter[k] <= counter_next;
      end
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= alloc_ptr - read_ptr;
    end
  end

  assign status = {7'd0, slice_rst, 7'd0, slots_in_use, entries_in_use};

endmodule
