module tsp_probe
  import tsp_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst,
  input  logic                              slice_rst,
  input  logic                              slice_first,
  input  logic                              take_entry,
  input  logic                              alloc_valid,
  input  logic                              alloc_abort,
  input  logic [SLOT_W-1:0]                 alloc_slot,
  input  logic [ADDR_W-1:0]                 line_addr,
  input  logic [1:0]                        line_channel,
  input  logic                              line_pull,
  output logic                              entry_release,
  output logic [1:0]                        queue_release,
  output logic [1:0]                        offer_valid,
  output logic [1:0]                        offer_pull,
  output logic [1:0][ADDR_W-1:0]            offer_addr,
  output logic [1:0][ID_W-1:0]              offer_id,
  input  logic [1:0]                        probe_loaded,
  input  logic [1:0]                        ack_valid,
  input  logic [1:0][ID_W-1:0]              ack_id,
  input  logic                              data_valid,
  input  logic [ID_W-1:0]                   data_id,
  input  logic                              data_beat,
  input  logic [BEAT_W-1:0]                 data,
  input  logic                              ack_ready_now,
  input  logic                              data_ready_now,
  output logic                              ack_ready_next,
  output logic                              data_ready_next,
  output logic [CHANNELS-1:0]               push_valid,
  output logic [CHANNELS-1:0]               push_write,
  output logic [CHANNELS-1:0]               push_beat,
  output logic [CHANNELS-1:0][ADDR_W-1:0]   push_addr,
  output logic [CHANNELS-1:0][SLOT_W-1:0]   push_tag,
  output logic [BEAT_W-1:0]                 push_wdata,
  output logic [CHANNELS-1:0]               push_read,
  input  logic [CHANNELS-1:0]               queue_full,
  input  logic [CHANNELS-1:0]               queue_nearly_full,
  input  logic [CHANNELS-1:0]               writeback_done,
  output logic                              dirty_event,
  output logic [1:0]                        stale_count,
  output logic [ID_W-1:0]                   stale_entry,
  output logic                              dirty_lost,
  output logic [6:0]                        dirty_lost_count
);

  localparam int PROBE_W = 1 + ID_W + ADDR_W;
  localparam int PQ_W = $clog2(PROBE_QUEUE_DEPTH);
  localparam int AQ_W = $clog2(ACK_QUEUE_DEPTH);
  localparam int LINE_INDEX_W = $clog2(SNOOP_LINES);
  localparam int ANSWER_W = 1 + LINE_INDEX_W + ID_W;

  // free list
  logic                      allocate;
  logic [ID_W:0]             fresh_count;
  logic [ID_W-1:0]           free_fifo [ENTRIES];
  logic [ID_W:0]             free_read;
  logic [ID_W:0]             free_write;
  logic [ID_W-1:0]           free_head;
  logic [ID_W-1:0]           alloc_id;
  logic [ENTRIES-1:0]        in_use;

  // tracker
  logic [63:0]               tracker_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]               tracker_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      tracker_read;
  logic [ID_W-1:0]           tracker_read_id;

  // probe queue
  logic [PROBE_W-1:0]        probe_entry [PROBE_QUEUE_DEPTH];
  logic [PQ_W:0]             probe_read;
  logic [PQ_W:0]             probe_write;
  logic [PQ_W:0]             probe_count;
  logic [PQ_W-1:0]           probe_next;
  logic [PROBE_W-1:0]        probe_new;
  logic [PROBE_W-1:0]        probe_head;
  logic [PROBE_W-1:0]        probe_second;

  // unpack
  logic                      unpack;
  logic                      beat_first;
  logic                      beat_second;
  logic                      beat_open;
  logic                      beat_close;
  logic                      beat_stray;
  logic                      pending;
  logic [ID_W-1:0]           pending_id;
  logic [LINE_INDEX_W-1:0]   pending_line;
  logic [1:0][BEAT_W-1:0]    line_data [SNOOP_LINES];
  logic [LINE_INDEX_W-1:0]   write_line;
  logic [SNOOP_LINES-1:0]    line_owned;
  logic [SNOOP_LINES-1:0]    line_complete;
  logic [SNOOP_LINES-1:0]    line_free;
  logic                      line_ok;
  logic                      beat_one_owed;
  logic                      beat_zero_now;
  logic                      data_reserve;

  // answer queue
  logic [ANSWER_W-1:0]       answer_entry [ACK_QUEUE_DEPTH];
  logic [AQ_W:0]             answer_read;
  logic [AQ_W:0]             answer_write;
  logic [AQ_W:0]             answer_count;
  logic [AQ_W+1:0]           answer_room;
  logic [2:0]                answer_push;
  logic [2:0][ANSWER_W-1:0]  answer_new;
  logic [AQ_W:0]             answer_added;
  logic [ANSWER_W-1:0]       answer_first;

  // answer pipeline: stage 0 is the queue head, stage 1 reads the tracker, stage 2 pushes
  logic                      head_valid;
  logic                      head_dirty;
  logic [LINE_INDEX_W-1:0]   head_line;
  logic [ID_W-1:0]           head_id;
  logic                      head_move;
  logic                      read_valid;
  logic                      read_dirty;
  logic [LINE_INDEX_W-1:0]   read_line;
  logic [ID_W-1:0]           read_id;
  logic                      read_move;
  logic                      read_hold;
  logic                      push_stage_valid;
  logic                      push_stage_dirty;
  logic [LINE_INDEX_W-1:0]   push_stage_line;
  logic [ID_W-1:0]           push_stage_id;
  logic                      push_stage_in_use;
  logic [ADDR_W-1:0]         push_stage_addr;
  logic [SLOT_W-1:0]         push_stage_slot;
  logic [1:0]                push_stage_channel;
  logic                      push_stage_done;
  logic                      push_stage_push;
  logic                      push_stage_stale;
  logic                      push_stage_blocked;

  // parked clean ack
  logic                      park_valid;
  logic [1:0]                park_channel;
  logic [ADDR_W-1:0]         park_addr;
  logic [SLOT_W-1:0]         park_slot;
  logic                      park_push;
  logic                      park_take;

  // write-back sequencer for beat 1 and the read of a dirty line
  logic                      sequence_busy;
  logic [1:0]                sequence_channel;
  logic [ADDR_W-1:0]         sequence_addr;
  logic [SLOT_W-1:0]         sequence_slot;
  logic [LINE_INDEX_W-1:0]   sequence_line;
  logic                      sequence_push;
  logic [ID_W-1:0]           sequence_id;

  // entry release
  logic                      stage_release;
  logic                      release_held;
  logic [ID_W-1:0]           release_held_id;
  logic                      held_out;
  logic [ID_W-1:0]           release_id;

  // lost write-backs
  logic [6:0]                dirty_held;
  logic [2:0]                writeback_count;
  logic                      flush_before;
  logic                      late_open;

  // allocation
  assign allocate = alloc_valid & ~alloc_abort;

  // free list
  // ids come from a counter until each has been used once and then from a fifo of released ids, so the fifo needs no
  // reset, and its head is a register read where a find-first over a bitmap would sit in series with its own update
  assign free_head = fresh_count[ID_W] ? free_fifo[free_read[ID_W-1:0]] : fresh_count[ID_W-1:0];
  assign alloc_id = free_head;

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      fresh_count <= '0;
      free_read <= '0;
      free_write <= '0;
    end else begin
      if (take_entry & ~fresh_count[ID_W]) begin
        fresh_count <= fresh_count + (ID_W + 1)'(1);
      end
      if (take_entry & fresh_count[ID_W]) begin
        free_read <= free_read + (ID_W + 1)'(1);
      end
      if (entry_release) begin
        free_write <= free_write + (ID_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (entry_release) begin
      free_fifo[free_write[ID_W-1:0]] <= release_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      in_use <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate & (alloc_id == ID_W'(e))) begin
          in_use[e] <= 1'b1;
        end else if (entry_release & (release_id == ID_W'(e))) begin
          in_use[e] <= 1'b0;
        end
      end
    end
  end

  // tracker
  assign tracker_word = {7'd0, line_pull, line_channel, alloc_slot, line_addr};

  tsp_sram_2p128x64 u_tracker (
    .clk          (core_clk),
    .write_enable (allocate),
    .write_addr   (alloc_id),
    .write_data   (tracker_word),
    .read_enable  (tracker_read),
    .read_addr    (tracker_read_id),
    .read_data    (tracker_data)
  );

  // probe queue
  assign probe_count = probe_write - probe_read;
  assign probe_next = probe_read[PQ_W-1:0] + PQ_W'(1);
  // the probe being written is offered as well, so a probe made in the cycle before a slice edge leaves at that edge
  assign probe_new = {line_pull, alloc_id, line_addr};
  assign probe_head = probe_entry[probe_read[PQ_W-1:0]];
  assign probe_second = probe_entry[probe_next];
  assign offer_valid[0] = (probe_count != '0) | allocate;
  assign offer_valid[1] = (probe_count > (PQ_W + 1)'(1)) | ((probe_count == (PQ_W + 1)'(1)) & allocate);
  assign {offer_pull[0], offer_id[0], offer_addr[0]} = (probe_count != '0) ? probe_head : probe_new;
  assign {offer_pull[1], offer_id[1], offer_addr[1]} = (probe_count > (PQ_W + 1)'(1)) ? probe_second : probe_new;
  assign queue_release = slice_first ? probe_loaded : 2'd0;

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      probe_read <= '0;
      probe_write <= '0;
    end else begin
      probe_read <= probe_read + (PQ_W + 1)'(queue_release);
      if (allocate) begin
        probe_write <= probe_write + (PQ_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      probe_entry[probe_write[PQ_W-1:0]] <= probe_new;
    end
  end

  // unpack, in the core cycle after the slice edge
  // a dirty ack takes its place in the order with its beat 0, ahead of the acks of the same edge, and a beat out of
  // the two-beat sequence is dropped
  assign unpack = slice_first & ~slice_rst;
  assign beat_first = unpack & data_valid & ~data_beat;
  assign beat_second = unpack & data_valid & data_beat;
  assign beat_open = beat_first & ~pending;
  assign beat_close = beat_second & pending & (pending_id == data_id);
  assign beat_stray = (beat_first & pending) | (beat_second & ~beat_close);

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      pending <= 1'b0;
    end else begin
      if (beat_open) begin
        pending <= 1'b1;
      end else if (beat_close) begin
        pending <= 1'b0;
      end
    end
  end

  // lowest free line buffer
  always_comb begin
    write_line = '0;
    for (int k = SNOOP_LINES - 1; k >= 0; k--) begin
      if (~line_owned[k]) begin
        write_line = LINE_INDEX_W'(k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_open) begin
      pending_id <= data_id;
      pending_line <= write_line;
      line_data[write_line][0] <= data;
    end
    if (beat_close) begin
      line_data[pending_line][1] <= data;
    end
  end

  // a line buffer is held from beat 0 until beat 1 is queued or its answer is dropped, and since a stale answer can be
  // dropped before its beat 1 arrives, that beat must not mark a line complete once it is free
  always_comb begin
    line_free = '0;
    if (sequence_push) begin
      line_free[sequence_line] = 1'b1;
    end
    if (push_stage_stale & push_stage_dirty) begin
      line_free[push_stage_line] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      line_owned <= '0;
      line_complete <= '0;
    end else begin
      for (int k = 0; k < SNOOP_LINES; k++) begin
        if (beat_open & (write_line == LINE_INDEX_W'(k))) begin
          line_owned[k] <= 1'b1;
        end else if (line_free[k]) begin
          line_owned[k] <= 1'b0;
        end
        if (beat_close & (pending_line == LINE_INDEX_W'(k)) & line_owned[k] & ~line_free[k]) begin
          line_complete[k] <= 1'b1;
        end else if (line_free[k]) begin
          line_complete[k] <= 1'b0;
        end
      end
    end
  end

  // answer queue
  assign answer_push = {unpack & ack_valid[1], unpack & ack_valid[0], beat_open};
  assign answer_new[0] = {write_line, 1'b1, data_id};
  assign answer_new[1] = {LINE_INDEX_W'(0), 1'b0, ack_id[0]};
  assign answer_new[2] = {LINE_INDEX_W'(0), 1'b0, ack_id[1]};
  assign answer_added = (AQ_W + 1)'(answer_push[0]) + (AQ_W + 1)'(answer_push[1]) + (AQ_W + 1)'(answer_push[2]);
  assign answer_count = answer_write - answer_read;

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      answer_read <= '0;
      answer_write <= '0;
    end else begin
      answer_write <= answer_write + answer_added;
      if (head_move) begin
        answer_read <= answer_read + (AQ_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ACK_QUEUE_DEPTH; i++) begin
      if (answer_push[0] & (answer_write[AQ_W-1:0] == AQ_W'(i))) begin
        answer_entry[i] <= answer_new[0];
      end else if (answer_push[1] & (answer_write[AQ_W-1:0] + AQ_W'(answer_push[0]) == AQ_W'(i))) begin
        answer_entry[i] <= answer_new[1];
      end else if (answer_push[2] & (answer_write[AQ_W-1:0] + AQ_W'(answer_push[0]) + AQ_W'(answer_push[1]) == AQ_W'(i))) begin
        answer_entry[i] <= answer_new[2];
      end
    end
  end

  // snoop readies for the next slice cycle
  // the edge already granted can still bring two acks and a beat 0, and a beat 0 there makes the next data beat a beat 1,
  // so the two edges add one dirty answer and take one line buffer at most
  // an owed beat 1 is always taken because the sequencer may be holding a channel for it
  // a beat 0 needs room for its own answer and the acks need room for two more, so the data lane goes first when the
  // queue is nearly full. It is the busier lane at 25% dirty lines, and the acks still get in because the queue drains
  // two answers per slice cycle.
  assign beat_one_owed = pending & ~data_ready_now;
  assign beat_zero_now = data_ready_now & ~pending;
  assign answer_room = (AQ_W + 2)'(ACK_QUEUE_DEPTH) - (AQ_W + 2)'(answer_count) - (ack_ready_now ? (AQ_W + 2)'(2) : '0);
  assign line_ok = ~&line_owned;
  assign data_ready_next = beat_one_owed | (line_ok & (answer_room >= (AQ_W + 2)'(1)));
  assign data_reserve = beat_zero_now | (data_ready_next & ~beat_one_owed);
  assign ack_ready_next = answer_room >= (AQ_W + 2)'(2) + (AQ_W + 2)'(data_reserve);

  // stage 0 is the queue head, or the first answer of this edge when the queue is empty, which is then written and
  // taken at the same edge
  assign answer_first = answer_push[0] ? answer_new[0] : (answer_push[1] ? answer_new[1] : answer_new[2]);
  assign head_valid = (answer_count != '0) | (answer_push != '0);
  assign {head_line, head_dirty, head_id} = (answer_count != '0) ? answer_entry[answer_read[AQ_W-1:0]] : answer_first;
  assign head_move = head_valid & (~read_valid | read_move);

  // stage 1
  // the macro has no output register, so an entry held here reads its word again
  assign read_move = read_valid & (~push_stage_valid | push_stage_done);
  assign read_hold = read_valid & ~read_move;
  assign tracker_read = head_move | read_hold;
  assign tracker_read_id = read_hold ? read_id : head_id;

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      read_valid <= 1'b0;
    end else if (head_move) begin
      read_valid <= 1'b1;
    end else if (read_move) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_move) begin
      read_dirty <= head_dirty;
      read_line <= head_line;
      read_id <= head_id;
    end
  end

  // stage 2
  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      push_stage_valid <= 1'b0;
    end else if (read_move) begin
      push_stage_valid <= 1'b1;
    end else if (push_stage_done) begin
      push_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_move) begin
      push_stage_dirty <= read_dirty;
      push_stage_line <= read_line;
      push_stage_id <= read_id;
      push_stage_in_use <= in_use[read_id] & ~(entry_release & (release_id == read_id));
      push_stage_addr <= tracker_data[ADDR_W-1:0];
      push_stage_slot <= tracker_data[ADDR_W+SLOT_W-1:ADDR_W];
      push_stage_channel <= tracker_data[ADDR_W+SLOT_W+1:ADDR_W+SLOT_W];
    end
  end

  // a clean ack waits while the sequencer still owes its channel a beat 1 and read, and a dirty ack waits for the
  // sequencer, but acks for other channels go on, which changes no channel's request order
  assign push_stage_stale = push_stage_valid & ~push_stage_in_use;
  assign push_stage_blocked = queue_full[push_stage_channel]
                            | (sequence_busy & (push_stage_dirty | (sequence_channel == push_stage_channel)))
                            | (park_valid & (park_channel == push_stage_channel));
  assign push_stage_done = push_stage_valid & (~push_stage_in_use | ~push_stage_blocked | park_take);
  assign push_stage_push = push_stage_valid & push_stage_in_use & ~push_stage_blocked;

  // a blocked clean ack is parked so that the acks behind it reach the other channels, and it is pushed ahead of any
  // later ack of its own channel
  assign park_push = park_valid & ~queue_full[park_channel] & ~(sequence_busy & (sequence_channel == park_channel));
  assign park_take = push_stage_valid & push_stage_in_use & ~push_stage_dirty & push_stage_blocked & (~park_valid | park_push);

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_take | (park_valid & ~park_push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (park_take) begin
      park_channel <= push_stage_channel;
      park_addr <= push_stage_addr;
      park_slot <= push_stage_slot;
    end
  end

  // sequencer
  // write beat 0 leaves from stage 2, and beat 1 waits here for its data and takes the read with it, so the entry is
  // released with beat 1 and an id is never probed again while a beat for it is still owed
  assign sequence_push = sequence_busy & ~queue_nearly_full[sequence_channel] & line_complete[sequence_line]
                       & (~release_held | held_out);

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      sequence_busy <= 1'b0;
    end else if (push_stage_push & push_stage_dirty) begin
      sequence_busy <= 1'b1;
    end else if (sequence_push) begin
      sequence_busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_stage_push & push_stage_dirty) begin
      sequence_channel <= push_stage_channel;
      sequence_addr <= push_stage_addr;
      sequence_slot <= push_stage_slot;
      sequence_line <= push_stage_line;
      sequence_id <= push_stage_id;
    end
  end

  // one entry is released per cycle, and a dirty ack's entry waits in a holding register for a cycle in which stage 2
  // releases none, so stage 2 never waits for it
  assign stage_release = (push_stage_push & ~push_stage_dirty) | park_take;
  assign held_out = release_held & ~stage_release;

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      release_held <= 1'b0;
    end else if (sequence_push) begin
      release_held <= 1'b1;
    end else if (held_out) begin
      release_held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sequence_push) begin
      release_held_id <= sequence_id;
    end
  end

  assign entry_release = stage_release | held_out;
  assign release_id = stage_release ? push_stage_id : release_held_id;

  // request queue pushes
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (sequence_push & (sequence_channel == 2'(c))) begin
        push_valid[c] = 1'b1;
        push_write[c] = 1'b1;
        push_beat[c] = 1'b1;
        push_read[c] = 1'b1;
        push_addr[c] = sequence_addr;
        push_tag[c] = sequence_slot;
      end else if (park_valid & (park_channel == 2'(c))) begin
        push_valid[c] = park_push;
        push_write[c] = 1'b0;
        push_beat[c] = 1'b0;
        push_read[c] = 1'b0;
        push_addr[c] = park_addr;
        push_tag[c] = park_slot;
      end else begin
        push_valid[c] = push_stage_push & (push_stage_channel == 2'(c));
        push_write[c] = push_stage_dirty;
        push_beat[c] = 1'b0;
        push_read[c] = 1'b0;
        push_addr[c] = push_stage_addr;
        push_tag[c] = push_stage_slot;
      end
    end
  end

  // one write beat at most is pushed per cycle, because a dirty ack waits until the sequencer is idle
  assign push_wdata = sequence_busy ? line_data[sequence_line][1] : line_data[push_stage_line][0];

  // events
  assign dirty_event = sequence_push;
  assign stale_count = 2'(push_stage_stale) + 2'(beat_stray);
  assign stale_entry = push_stage_stale ? push_stage_id : data_id;

  // a dirty line is held from its beat 0 until the slice takes write beat 1 or its answer is dropped as stale, and
  // whatever is held when a flush starts is lost
  assign writeback_count = 3'(writeback_done[0]) + 3'(writeback_done[1]) + 3'(writeback_done[2]) + 3'(writeback_done[3]);
  // a beat 0 taken at the edge that starts the flush opens a line that is lost as well
  assign late_open = slice_first & data_valid & ~data_beat & ~pending;
  assign dirty_lost_count = dirty_held + 7'(late_open) - 7'(writeback_count);
  assign dirty_lost = slice_rst & ~flush_before & (dirty_lost_count != 7'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_before <= 1'b1;
    end else begin
      flush_before <= slice_rst;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      dirty_held <= '0;
    end else begin
      dirty_held <= dirty_held
                  + 7'(beat_open)
                  - 7'(push_stage_stale & push_stage_dirty)
                  - (slice_first ? 7'(writeback_count) : 7'd0);
    end
  end

endmodule
