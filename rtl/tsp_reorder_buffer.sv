module tsp_reorder_buffer
  import tsp_pkg::*;
(
  input  logic               core_clk,
  input  logic               slice_clk,
  input  logic               core_rst_slots,
  input  logic               core_rst_delivery,
  input  logic               core_rst_write,
  input  logic [CHANNELS-1:0] core_rst_gather,
  input  logic [CHANNELS-1:0] slice_rst_response,
  input  logic               slice_rst_reorder,
  input  logic               slice_rst_delivery,
  input  logic               slice_first,
  input  logic               alloc_valid,
  input  logic [SLOT_W-1:0]  alloc_slot,
  input  logic [TILE_W-1:0]  alloc_tile,
  input  logic               alloc_last,
  input  logic               alloc_abort,
  input  logic [SLOT_W:0]    alloc_ptr,
  output logic [SLOT_W:0]    read_ptr,
  output logic               advance,
  input  logic               slc0_rsp_valid,
  output logic               slc0_rsp_ready,
  input  logic [SLOT_W-1:0]  slc0_rsp_tag,
  input  logic               slc0_rsp_beat,
  input  logic [BEAT_W-1:0]  slc0_rsp_data,
  input  logic               slc1_rsp_valid,
  output logic               slc1_rsp_ready,
  input  logic [SLOT_W-1:0]  slc1_rsp_tag,
  input  logic               slc1_rsp_beat,
  input  logic [BEAT_W-1:0]  slc1_rsp_data,
  input  logic               slc2_rsp_valid,
  output logic               slc2_rsp_ready,
  input  logic [SLOT_W-1:0]  slc2_rsp_tag,
  input  logic               slc2_rsp_beat,
  input  logic [BEAT_W-1:0]  slc2_rsp_data,
  input  logic               slc3_rsp_valid,
  output logic               slc3_rsp_ready,
  input  logic [SLOT_W-1:0]  slc3_rsp_tag,
  input  logic               slc3_rsp_beat,
  input  logic [BEAT_W-1:0]  slc3_rsp_data,
  output logic               eng_row_valid,
  input  logic               eng_row_ready,
  output logic [ROW_W-1:0]   eng_row_data,
  output logic [TILE_W-1:0]  eng_row_tile,
  output logic [INDEX_W-1:0] eng_row_index,
  output logic               eng_row_last,
  output logic               eng_row_err,
  output logic               eng_row_corrected,
  output logic               ev_row,
  output logic               ev_row_corrected,
  output logic               ev_row_uncorrectable,
  output logic               ev_row_abort,
  output logic [SLOT_W-1:0]  ev_row_slot,
  output logic [TILE_W-1:0]  ev_row_tile,
  output logic [INDEX_W-1:0] ev_row_index,
  output logic               ev_stale_beat,
  output logic [1:0]         ev_stale_channel,
  output logic [SLOT_W-1:0]  ev_stale_tag,
  output logic [2:0]         ev_stale_count
);

  logic [CHANNELS-1:0]                               rsp_valid;
  logic [CHANNELS-1:0]                               rsp_ready;
  logic [CHANNELS-1:0][SLOT_W-1:0]                   rsp_tag;
  logic [CHANNELS-1:0]                               rsp_beat;
  logic [CHANNELS-1:0][BEAT_W-1:0]                   rsp_data;
  logic [CHANNELS-1:0]                               ready_next;
  logic [CHANNELS-1:0]                               beat_valid;
  logic [CHANNELS-1:0][SLOT_W-1:0]                   beat_tag;
  logic [CHANNELS-1:0]                               beat_number;
  logic [CHANNELS-1:0][BEAT_W-1:0]                   beat_data;
  logic [CHANNELS-1:0][SLOT_W-1:0]                   check_slot;
  logic [CHANNELS-1:0]                               check_waiting;
  logic [CHANNELS-1:0]                               done;
  logic [CHANNELS-1:0][SLOT_W-1:0]                   done_slot;
  logic [CHANNELS-1:0]                               stale;
  logic [CHANNELS-1:0][SLOT_W-1:0]                   stale_tag;
  logic [CHANNELS-1:0][LINE_BUFFERS-1:0]             line_valid;
  logic [CHANNELS-1:0][LINE_BUFFERS-1:0][SLOT_W-1:0] line_slot;
  logic [CHANNELS-1:0][LINE_BUFFERS-1:0]             line_target;
  logic [CHANNELS-1:0][LINE_BUFFERS-1:0][LINE_W-1:0] line_data;
  logic [CHANNELS-1:0][LINE_BUFFERS-1:0]             line_take;
  logic [BANKS-1:0]                                  write_en;
  logic [BANKS-1:0][BANK_ROW_W-1:0]                  write_row;
  logic [BANKS-1:0][LINE_W-1:0]                      write_data;
  logic [BANKS-1:0]                                  read_en;
  logic [BANK_ROW_W-1:0]                             read_row;
  logic [BANKS-1:0][LINE_W-1:0]                      read_data;
  logic                                              head_ready;
  logic                                              head_abort;
  logic [TILE_W-1:0]                                 head_tile;
  logic [INDEX_W-1:0]                                head_index;
  logic                                              head_last;
  logic                                              head_present;
  logic                                              head_bypass;

  // slice channels
  assign rsp_valid = {slc3_rsp_valid, slc2_rsp_valid, slc1_rsp_valid, slc0_rsp_valid};
  assign rsp_tag = {slc3_rsp_tag, slc2_rsp_tag, slc1_rsp_tag, slc0_rsp_tag};
  assign rsp_beat = {slc3_rsp_beat, slc2_rsp_beat, slc1_rsp_beat, slc0_rsp_beat};
  assign rsp_data = {slc3_rsp_data, slc2_rsp_data, slc1_rsp_data, slc0_rsp_data};
  assign slc0_rsp_ready = rsp_ready[0];
  assign slc1_rsp_ready = rsp_ready[1];
  assign slc2_rsp_ready = rsp_ready[2];
  assign slc3_rsp_ready = rsp_ready[3];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    tsp_rsp_port u_port (
      .slice_clk   (slice_clk),
      .slice_rst   (slice_rst_response[c]),
      .rsp_valid   (rsp_valid[c]),
      .rsp_ready   (rsp_ready[c]),
      .rsp_tag     (rsp_tag[c]),
      .rsp_beat    (rsp_beat[c]),
      .rsp_data    (rsp_data[c]),
      .ready_next  (ready_next[c]),
      .beat_valid  (beat_valid[c]),
      .beat_tag    (beat_tag[c]),
      .beat_number (beat_number[c]),
      .beat_data   (beat_data[c])
    );

    tsp_gather u_gather (
      .core_clk      (core_clk),
      .core_rst      (core_rst_gather[c]),
      .slice_rst     (slice_rst_response[c]),
      .slice_first   (slice_first),
      .head_ready    (head_ready),
      .beat_valid    (beat_valid[c]),
      .beat_tag      (beat_tag[c]),
      .beat_number   (beat_number[c]),
      .beat_data     (beat_data[c]),
      .ready_next    (ready_next[c]),
      .check_slot    (check_slot[c]),
      .check_waiting (check_waiting[c]),
      .done          (done[c]),
      .done_slot     (done_slot[c]),
      .stale         (stale[c]),
      .stale_tag     (stale_tag[c]),
      .line_valid    (line_valid[c]),
      .line_slot     (line_slot[c]),
      .line_target   (line_target[c]),
      .line_data     (line_data[c]),
      .line_take     (line_take[c])
    );
  end

  // stale beats, lowest channel reported
  always_comb begin
    ev_stale_beat = |stale;
    ev_stale_channel = '0;
    ev_stale_tag = '0;
    ev_stale_count = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (stale[c]) begin
        ev_stale_channel = 2'(c);
        ev_stale_tag = stale_tag[c];
      end
      ev_stale_count = ev_stale_count + 3'(stale[c]);
    end
  end

  // bank writes
  tsp_rob_write u_write (
    .core_clk     (core_clk),
    .core_rst     (core_rst_write),
    .slice_rst    (slice_rst_reorder),
    .line_valid   (line_valid),
    .line_slot    (line_slot),
    .line_target  (line_target),
    .first_slot   (check_slot),
    .line_data    (line_data),
    .line_take    (line_take),
    .read_slot    (read_ptr[SLOT_W-1:0]),
    .read_busy    (read_en),
    .advance      (advance),
    .head_bypass  (head_bypass),
    .head_present (head_present),
    .write_en     (write_en),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  tsp_rob_bank u_bank0 (
    .clk        (core_clk),
    .read_en    (read_en[0]),
    .read_row   (read_row),
    .write_en   (write_en[0]),
    .write_row  (write_row[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  tsp_rob_bank u_bank1 (
    .clk        (core_clk),
    .read_en    (read_en[1]),
    .read_row   (read_row),
    .write_en   (write_en[1]),
    .write_row  (write_row[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  // slot state
  tsp_slot_table u_slots (
    .core_clk      (core_clk),
    .core_rst      (core_rst_slots),
    .slice_rst     (slice_rst_reorder),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_tile    (alloc_tile),
    .alloc_last    (alloc_last),
    .alloc_abort   (alloc_abort),
    .alloc_ptr     (alloc_ptr),
    .check_slot    (check_slot),
    .check_waiting (check_waiting),
    .done          (done),
    .done_slot     (done_slot),
    .write_en      (write_en),
    .write_row     (write_row),
    .advance       (advance),
    .read_ptr      (read_ptr),
    .head_ready    (head_ready),
    .head_abort    (head_abort),
    .head_tile     (head_tile),
    .head_index    (head_index),
    .head_last     (head_last)
  );

  // in-order read, ecc and engine link
  tsp_delivery u_delivery (
    .core_clk             (core_clk),
    .core_rst             (core_rst_delivery),
    .slice_rst            (slice_rst_delivery),
    .head_ready           (head_ready),
    .head_abort           (head_abort),
    .head_slot            (read_ptr[SLOT_W-1:0]),
    .head_tile            (head_tile),
    .head_index           (head_index),
    .head_last            (head_last),
    .head_present         (head_present),
    .advance              (advance),
    .head_bypass          (head_bypass),
    .read_en              (read_en),
    .read_row             (read_row),
    .read_data            (read_data),
    .write_data           (write_data),
    .eng_row_valid        (eng_row_valid),
    .eng_row_ready        (eng_row_ready),
    .eng_row_data         (eng_row_data),
    .eng_row_tile         (eng_row_tile),
    .eng_row_index        (eng_row_index),
    .eng_row_last         (eng_row_last),
    .eng_row_err          (eng_row_err),
    .eng_row_corrected    (eng_row_corrected),
    .ev_row               (ev_row),
    .ev_row_corrected     (ev_row_corrected),
    .ev_row_uncorrectable (ev_row_uncorrectable),
    .ev_row_abort         (ev_row_abort),
    .ev_row_slot          (ev_row_slot),
    .ev_row_tile          (ev_row_tile),
    .ev_row_index         (ev_row_index)
  );

endmodule
