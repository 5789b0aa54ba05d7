module tsp_slot_table
  import tsp_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst,
  input  logic                             slice_rst,
  input  logic                             alloc_valid,
  input  logic [SLOT_W-1:0]                alloc_slot,
  input  logic [TILE_W-1:0]                alloc_tile,
  input  logic                             alloc_last,
  input  logic                             alloc_abort,
  input  logic [SLOT_W:0]                  alloc_ptr,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]  check_slot,
  output logic [CHANNELS-1:0]              check_waiting,
  input  logic [CHANNELS-1:0]              done,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]  done_slot,
  input  logic [BANKS-1:0]                 write_en,
  input  logic [BANKS-1:0][BANK_ROW_W-1:0] write_row,
  input  logic                             advance,
  output logic [SLOT_W:0]                  read_ptr,
  output logic                             head_ready,
  output logic                             head_abort,
  output logic [TILE_W-1:0]                head_tile,
  output logic [INDEX_W-1:0]               head_index,
  output logic                             head_last
);

  logic [SLOTS-1:0]              in_use;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              written;
  logic [SLOTS-1:0]              aborted;
  logic [SLOTS-1:0][TILE_W-1:0]  tile;
  logic [SLOTS-1:0]              last;
  logic [SLOTS-1:0]              alloc_hit;
  logic [SLOTS-1:0]              free_hit;
  logic [SLOTS-1:0]              write_hit;
  logic [SLOTS-1:0]              done_hit;
  logic                          alloc_aborted;
  logic [SLOT_W-1:0]             read_next;
  logic [SLOT_W-1:0]             read_after;
  logic                          next_ready;
  logic                          next_abort;
  logic [SLOT_W:0]               occupancy;
  logic [2:0][SLOT_W-1:0]        position;
  logic [2:0]                    position_used;
  logic [2:0]                    ready_event;
  logic [2:0]                    abort_event;
  logic [2:0]                    write_event;

  assign alloc_aborted = alloc_abort | slice_rst;

  // per-slot events
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_hit[s] = alloc_valid & (alloc_slot == SLOT_W'(s));
      free_hit[s] = advance & (read_ptr[SLOT_W-1:0] == SLOT_W'(s));
      write_hit[s] = write_en[s % BANKS] & (write_row[s % BANKS] == BANK_ROW_W'(s / BANKS));
      done_hit[s] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        done_hit[s] = done_hit[s] | (done[c] & (done_slot[c] == SLOT_W'(s)));
      end
    end
  end

  // slot state, cleared when the slot is freed so that no late line can mark it again
  // a line request can take a slot in the cycle of its read, and then starts the slot afresh
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_rst) begin
        in_use[s] <= 1'b0;
        waiting[s] <= 1'b0;
        written[s] <= 1'b0;
        aborted[s] <= 1'b0;
      end else if (free_hit[s]) begin
        in_use[s] <= alloc_hit[s];
        waiting[s] <= ~slice_rst & alloc_hit[s] & ~alloc_abort;
        written[s] <= 1'b0;
        aborted[s] <= alloc_hit[s] & alloc_aborted;
      end else begin
        in_use[s] <= in_use[s] | alloc_hit[s];
        waiting[s] <= ~slice_rst & ~done_hit[s] & (waiting[s] | (alloc_hit[s] & ~alloc_abort));
        written[s] <= written[s] | (write_hit[s] & in_use[s]);
        aborted[s] <= aborted[s] | (alloc_hit[s] & alloc_aborted) | (in_use[s] & slice_rst);
      end
    end
  end

  // row metadata
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_hit[s]) begin
        tile[s] <= alloc_tile;
        last[s] <= alloc_last;
      end
    end
  end

  // waiting lookup for beat 0, excluding a line completed in the last cycle
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      check_waiting[c] = waiting[check_slot[c]];
      for (int d = 0; d < CHANNELS; d++) begin
        check_waiting[c] = check_waiting[c] & ~(done[d] & (done_slot[d] == check_slot[c]));
      end
    end
  end

  // events at the head, at the next slot and at the one after
  assign occupancy = alloc_ptr - read_ptr;
  assign position[0] = read_ptr[SLOT_W-1:0];
  assign position[1] = read_next;
  assign position[2] = read_after;
  assign position_used[0] = occupancy != '0;
  assign position_used[1] = occupancy > (SLOT_W + 1)'(1);
  assign position_used[2] = occupancy > (SLOT_W + 1)'(2);

  for (genvar p = 0; p < 3; p++) begin : g_position
    assign abort_event[p] = (alloc_valid & alloc_aborted & (alloc_slot == position[p])) | (slice_rst & position_used[p]);
    assign write_event[p] = write_en[position[p][0]] & (write_row[position[p][0]] == position[p][SLOT_W-1:1]);
    assign ready_event[p] = abort_event[p] | (write_event[p] & position_used[p]);
  end

  // Row index at the head, counted rather than stored: every descriptor's rows take consecutive slots from index 0
  // to the row marked last, aborted rows too, and every slot passes the head in order.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_index <= '0;
    end else if (advance) begin
      head_index <= head_last ? '0 : head_index + INDEX_W'(1);
    end
  end

  // read pointer and head flags, kept ahead so that the read decision starts from flops
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_ptr <= '0;
      read_next <= SLOT_W'(1);
      read_after <= SLOT_W'(2);
      head_ready <= 1'b0;
      head_abort <= 1'b0;
      next_ready <= 1'b0;
      next_abort <= 1'b0;
    end else if (advance) begin
      read_ptr <= read_ptr + (SLOT_W + 1)'(1);
      read_next <= read_after;
      read_after <= read_after + SLOT_W'(1);
      head_ready <= next_ready | ready_event[1];
      head_abort <= next_abort | abort_event[1];
      next_ready <= written[read_after] | aborted[read_after] | ready_event[2];
      next_abort <= aborted[read_after] | abort_event[2];
    end else begin
      head_ready <= head_ready | ready_event[0];
      head_abort <= head_abort | abort_event[0];
      next_ready <= next_ready | ready_event[1];
      next_abort <= next_abort | abort_event[1];
    end
  end

  assign head_tile = tile[read_ptr[SLOT_W-1:0]];
  assign head_last = last[read_ptr[SLOT_W-1:0]];

endmodule
