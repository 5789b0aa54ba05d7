module tsp_descriptor
  import tsp_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               slice_rst,
  input  logic               cfg_rst,
  input  logic               eng_desc_valid,
  output logic               eng_desc_ready,
  input  logic [ADDR_W-1:0]  eng_desc_addr,
  input  logic [15:0]        eng_desc_stride,
  input  logic [4:0]         eng_desc_rows,
  input  logic               eng_desc_pull,
  input  logic [TILE_W-1:0]  eng_desc_tile,
  input  logic               enable,
  input  logic [7:0]         probe_limit,
  input  logic [8:0]         slot_limit,
  input  logic [SLOT_W:0]    read_ptr,
  input  logic               advance,
  input  logic               entry_release,
  input  logic [1:0]         queue_release,
  output logic               alloc_valid,
  output logic [SLOT_W-1:0]  alloc_slot,
  output logic [TILE_W-1:0]  alloc_tile,
  output logic               alloc_last,
  output logic               alloc_abort,
  output logic [SLOT_W:0]    alloc_ptr,
  output logic [ADDR_W-1:0]  line_addr,
  output logic [1:0]         line_channel,
  output logic               line_pull,
  output logic               take_entry,
  output logic [7:0]         entries_in_use,
  output logic               desc_error
);

  localparam int LOW_W = 16;
  localparam int HIGH_W = ADDR_W - LOW_W;
  localparam int HALF_W = HIGH_W / 2;
  localparam int QUEUE_COUNT_W = $clog2(PROBE_QUEUE_DEPTH + 1);

  logic                     active;
  logic                     aborting;
  logic [LOW_W-1:0]         addr_low;
  logic [HIGH_W-1:0]        addr_high;
  logic [HIGH_W-1:0]        addr_high_plus;
  logic [HALF_W-1:0]        addr_middle_plus;
  logic [HIGH_W-HALF_W-1:0] addr_top_plus;
  logic [LOW_W:0]           addr_low_sum;
  logic [15:0]              stride;
  logic [INDEX_W-1:0]       row_index;
  logic [INDEX_W-1:0]       last_index;
  logic                     pull;
  logic [TILE_W-1:0]        tile;
  logic                     last_row;
  logic                     abort_mode;
  logic                     emit;
  logic                     accept;
  logic                     rows_ok;
  logic                     finish;

  logic                     room_slot;
  logic                     room_after_read;
  logic                     room_entry;
  logic                     room_queue;
  logic [SLOT_W:0]          issue_ptr;
  logic [SLOT_W:0]          slots_used;
  logic [SLOT_W:0]          slots_next;
  logic [7:0]               entries_used;
  logic [7:0]               entries_up;
  logic [7:0]               entries_down;
  logic [7:0]               entries_next;
  logic                     room_entry_next;
  logic [QUEUE_COUNT_W-1:0] queue_used;
  logic [QUEUE_COUNT_W-1:0] queue_base;
  logic [QUEUE_COUNT_W-1:0] queue_next;

  // line request
  assign last_row = row_index == last_index;
  assign abort_mode = aborting | slice_rst;
  assign emit = active & (room_slot | (room_after_read & advance)) & (abort_mode | (room_entry & room_queue));
  assign take_entry = emit & ~abort_mode;
  assign finish = emit & last_row;

  // descriptor handshake
  // ready may rise in the cycle that gives the previous descriptor's last row its slot
  assign eng_desc_ready = ~core_rst & ~slice_rst & ~cfg_rst & enable & (~active | finish);
  assign accept = eng_desc_valid & eng_desc_ready;
  assign rows_ok = (eng_desc_rows != 5'd0) & (eng_desc_rows <= 5'd16);
  assign desc_error = accept & ~rows_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      aborting <= 1'b0;
    end else begin
      if (accept) begin
        active <= rows_ok;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (accept | finish) begin
        aborting <= 1'b0;
      end else if (active & slice_rst) begin
        aborting <= 1'b1;
      end
    end
  end

  // row address, carry-select on the upper bits in two halves to keep the increment short
  assign addr_low_sum = {1'b0, addr_low} + {1'b0, stride};
  assign addr_middle_plus = addr_high[HALF_W-1:0] + HALF_W'(1);
  assign addr_top_plus = (&addr_high[HALF_W-1:0]) ? addr_high[HIGH_W-1:HALF_W] + (HIGH_W - HALF_W)'(1) : addr_high[HIGH_W-1:HALF_W];
  assign addr_high_plus = {addr_top_plus, addr_middle_plus};

  always_ff @(posedge core_clk) begin
    if (accept) begin
      addr_low <= eng_desc_addr[LOW_W-1:0];
      addr_high <= eng_desc_addr[ADDR_W-1:LOW_W];
      stride <= eng_desc_stride;
      row_index <= '0;
      last_index <= eng_desc_rows[INDEX_W-1:0] - INDEX_W'(1);
      pull <= eng_desc_pull;
      tile <= eng_desc_tile;
    end else if (emit) begin
      addr_low <= addr_low_sum[LOW_W-1:0];
      if (addr_low_sum[LOW_W]) begin
        addr_high <= addr_high_plus;
      end
      row_index <= row_index + INDEX_W'(1);
    end
  end

  // slot room, with a second flag for a cycle in which the delivery frees a slot
  // a line request can then take that slot in the cycle of its read
  assign slots_used = issue_ptr - read_ptr;

  always_comb begin
    slots_next = slots_used;
    if (emit & ~advance) begin
      slots_next = slots_used + (SLOT_W + 1)'(1);
    end else if (~emit & advance) begin
      slots_next = slots_used - (SLOT_W + 1)'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_ptr <= '0;
      room_slot <= 1'b0;
      room_after_read <= 1'b0;
    end else begin
      if (emit) begin
        issue_ptr <= issue_ptr + (SLOT_W + 1)'(1);
      end
      room_slot <= slots_next < slot_limit;
      room_after_read <= slots_next <= slot_limit;
    end
  end

  // tracker room
  assign entries_up = entries_used + 8'd1;
  assign entries_down = entries_used - 8'd1;

  always_comb begin
    entries_next = entries_used;
    room_entry_next = entries_used < probe_limit;
    if (take_entry & ~entry_release) begin
      entries_next = entries_up;
      room_entry_next = entries_up < probe_limit;
    end else if (~take_entry & entry_release) begin
      entries_next = entries_down;
      room_entry_next = entries_down < probe_limit;
    end
  end

  // probe queue room
  assign queue_base = queue_used - QUEUE_COUNT_W'(queue_release);
  assign queue_next = queue_base + QUEUE_COUNT_W'(take_entry);

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      entries_used <= '0;
      room_entry <= 1'b1;
      queue_used <= '0;
      room_queue <= 1'b1;
    end else begin
      entries_used <= entries_next;
      room_entry <= room_entry_next;
      queue_used <= queue_next;
      room_queue <= queue_next < QUEUE_COUNT_W'(PROBE_QUEUE_DEPTH);
    end
  end

  assign entries_in_use = entries_used;

  // line request, taken by the slot table, the tracker and the probe queue in the cycle in which it is made
  assign alloc_valid = emit;
  assign alloc_abort = abort_mode;
  assign alloc_ptr = issue_ptr;
  assign alloc_slot = issue_ptr[SLOT_W-1:0];
  assign line_addr = {addr_high, addr_low};
  assign line_channel[0] = ^(line_addr & HASH_MASK_0);
  assign line_channel[1] = ^(line_addr & HASH_MASK_1);
  assign line_pull = pull;
  assign alloc_tile = tile;
  assign alloc_last = last_row;

endmodule
