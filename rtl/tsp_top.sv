module tsp_top
  import tsp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_clk,
  input  logic                 rst_core_n,
  input  logic                 rst_slice_n,
  input  logic                 rst_cfg_n,
  input  logic                 div_sync,
  output logic                 div_slice_phase,
  output logic                 div_cfg_phase,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out,
  input  logic                 eng_desc_valid,
  output logic                 eng_desc_ready,
  input  logic [ADDR_W-1:0]    eng_desc_addr,
  input  logic [15:0]          eng_desc_stride,
  input  logic [4:0]           eng_desc_rows,
  input  logic                 eng_desc_pull,
  input  logic [TILE_W-1:0]    eng_desc_tile,
  output logic                 eng_row_valid,
  input  logic                 eng_row_ready,
  output logic [ROW_W-1:0]     eng_row_data,
  output logic [TILE_W-1:0]    eng_row_tile,
  output logic [INDEX_W-1:0]   eng_row_index,
  output logic                 eng_row_last,
  output logic                 eng_row_err,
  output logic                 eng_row_corrected,
  output logic [1:0]           snp_probe_valid,
  input  logic                 snp_probe_ready,
  output logic [1:0]           snp_probe_pull,
  output logic [ADDR_W-1:0]    snp_probe_addr_0,
  output logic [ADDR_W-1:0]    snp_probe_addr_1,
  output logic [ID_W-1:0]      snp_probe_id_0,
  output logic [ID_W-1:0]      snp_probe_id_1,
  input  logic [1:0]           snp_ack_valid,
  output logic                 snp_ack_ready,
  input  logic [ID_W-1:0]      snp_ack_id_0,
  input  logic [ID_W-1:0]      snp_ack_id_1,
  input  logic                 snp_data_valid,
  output logic                 snp_data_ready,
  input  logic [ID_W-1:0]      snp_data_id,
  input  logic                 snp_data_beat,
  input  logic [BEAT_W-1:0]    snp_data,
  output logic                 slc0_req_valid,
  input  logic                 slc0_req_ready,
  output logic                 slc0_req_write,
  output logic                 slc0_req_beat,
  output logic [ADDR_W-1:0]    slc0_req_addr,
  output logic [SLOT_W-1:0]    slc0_req_tag,
  output logic [BEAT_W-1:0]    slc0_req_wdata,
  input  logic                 slc0_rsp_valid,
  output logic                 slc0_rsp_ready,
  input  logic [SLOT_W-1:0]    slc0_rsp_tag,
  input  logic                 slc0_rsp_beat,
  input  logic [BEAT_W-1:0]    slc0_rsp_data,
  output logic                 slc1_req_valid,
  input  logic                 slc1_req_ready,
  output logic                 slc1_req_write,
  output logic                 slc1_req_beat,
  output logic [ADDR_W-1:0]    slc1_req_addr,
  output logic [SLOT_W-1:0]    slc1_req_tag,
  output logic [BEAT_W-1:0]    slc1_req_wdata,
  input  logic                 slc1_rsp_valid,
  output logic                 slc1_rsp_ready,
  input  logic [SLOT_W-1:0]    slc1_rsp_tag,
  input  logic                 slc1_rsp_beat,
  input  logic [BEAT_W-1:0]    slc1_rsp_data,
  output logic                 slc2_req_valid,
  input  logic                 slc2_req_ready,
  output logic                 slc2_req_write,
  output logic                 slc2_req_beat,
  output logic [ADDR_W-1:0]    slc2_req_addr,
  output logic [SLOT_W-1:0]    slc2_req_tag,
  output logic [BEAT_W-1:0]    slc2_req_wdata,
  input  logic                 slc2_rsp_valid,
  output logic                 slc2_rsp_ready,
  input  logic [SLOT_W-1:0]    slc2_rsp_tag,
  input  logic                 slc2_rsp_beat,
  input  logic [BEAT_W-1:0]    slc2_rsp_data,
  output logic                 slc3_req_valid,
  input  logic                 slc3_req_ready,
  output logic                 slc3_req_write,
  output logic                 slc3_req_beat,
  output logic [ADDR_W-1:0]    slc3_req_addr,
  output logic [SLOT_W-1:0]    slc3_req_tag,
  output logic [BEAT_W-1:0]    slc3_req_wdata,
  input  logic                 slc3_rsp_valid,
  output logic                 slc3_rsp_ready,
  input  logic [SLOT_W-1:0]    slc3_rsp_tag,
  input  logic                 slc3_rsp_beat,
  input  logic [BEAT_W-1:0]    slc3_rsp_data,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

  // clocks and resets
  logic                             core_clk_g;
  logic                             slice_clk;
  logic                             cfg_clk;
  logic                             core_rst_descriptor;
  logic                             core_rst_slots;
  logic                             core_rst_delivery;
  logic                             core_rst_write;
  logic [CHANNELS-1:0]              core_rst_gather;
  logic                             core_rst_probe;
  logic                             core_rst_status;
  logic                             slice_rst;
  logic                             slice_rst_engine;
  logic                             slice_rst_probe;
  logic                             slice_rst_snoop;
  logic [CHANNELS-1:0]              slice_rst_request;
  logic [CHANNELS-1:0]              slice_rst_response;
  logic                             slice_rst_reorder;
  logic                             cfg_rst;
  logic                             slice_first;
  logic                             cfg_first;
  logic                             div_sync_error;

  // line requests
  logic                             alloc_valid;
  logic [SLOT_W-1:0]                alloc_slot;
  logic [TILE_W-1:0]                alloc_tile;
  logic                             alloc_last;
  logic                             alloc_abort;
  logic [SLOT_W:0]                  alloc_ptr;
  logic [SLOT_W:0]                  read_ptr;
  logic                             advance;
  logic [ADDR_W-1:0]                line_addr;
  logic [1:0]                       line_channel;
  logic                             line_pull;
  logic [7:0]                       entries_in_use;
  logic                             desc_error;
  logic                             entry_release;
  logic                             take_entry;
  logic [1:0]                       queue_release;

  // snoop port
  logic [1:0]                       offer_valid;
  logic [1:0]                       offer_pull;
  logic [1:0][ADDR_W-1:0]           offer_addr;
  logic [1:0][ID_W-1:0]             offer_id;
  logic [1:0]                       probe_loaded;
  logic [1:0]                       probe_sent;
  logic [1:0]                       ack_valid;
  logic [1:0][ID_W-1:0]             ack_id;
  logic                             data_valid;
  logic [ID_W-1:0]                  data_id;
  logic                             data_beat;
  logic [BEAT_W-1:0]                data;
  logic                             ack_ready_now;
  logic                             data_ready_now;
  logic                             ack_ready_next;
  logic                             data_ready_next;

  // request queues
  logic [CHANNELS-1:0]              push_valid;
  logic [CHANNELS-1:0]              push_write;
  logic [CHANNELS-1:0]              push_beat;
  logic [CHANNELS-1:0][ADDR_W-1:0]  push_addr;
  logic [CHANNELS-1:0][SLOT_W-1:0]  push_tag;
  logic [BEAT_W-1:0]                push_wdata;
  logic [CHANNELS-1:0]              push_read;
  logic [CHANNELS-1:0]              queue_full;
  logic [CHANNELS-1:0]              queue_nearly_full;
  logic [CHANNELS-1:0]              writeback_done;
  logic [CHANNELS-1:0]              req_valid;
  logic [CHANNELS-1:0]              req_ready;
  logic [CHANNELS-1:0]              req_write;
  logic [CHANNELS-1:0]              req_beat;
  logic [CHANNELS-1:0][ADDR_W-1:0]  req_addr;
  logic [CHANNELS-1:0][SLOT_W-1:0]  req_tag;
  logic [CHANNELS-1:0][BEAT_W-1:0]  req_wdata;

  // events and registers
  logic                             dirty_event;
  logic [1:0]                       stale_count;
  logic [ID_W-1:0]                  stale_entry;
  logic                             dirty_lost;
  logic [6:0]                       dirty_lost_count;
  logic                             ev_row;
  logic                             ev_row_corrected;
  logic                             ev_row_uncorrectable;
  logic                             ev_row_abort;
  logic [SLOT_W-1:0]                ev_row_slot;
  logic [TILE_W-1:0]                ev_row_tile;
  logic [INDEX_W-1:0]               ev_row_index;
  logic                             ev_stale_beat;
  logic [1:0]                       ev_stale_channel;
  logic [SLOT_W-1:0]                ev_stale_tag;
  logic [2:0]                       ev_stale_count;
  logic                             enable;
  logic [7:0]                       probe_limit;
  logic [8:0]                       slot_limit;
  logic [7:0]                       error_clear;
  logic                             first_error_clear;
  logic [7:0]                       counter_clear;
  logic [31:0]                      status;
  logic [7:0]                       error_status;
  logic [31:0]                      first_error;
  logic [7:0][31:0]                 counter;

  // scan chains are stitched after placement
  assign scan_out = '0;

  tsp_clock_reset u_clock_reset (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .rst_core_n          (rst_core_n),
    .rst_slice_n         (rst_slice_n),
    .rst_cfg_n           (rst_cfg_n),
    .div_sync            (div_sync),
    .core_clk_g          (core_clk_g),
    .slice_clk           (slice_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_descriptor (core_rst_descriptor),
    .core_rst_slots      (core_rst_slots),
    .core_rst_delivery   (core_rst_delivery),
    .core_rst_write      (core_rst_write),
    .core_rst_gather     (core_rst_gather),
    .core_rst_probe      (core_rst_probe),
    .core_rst_status     (core_rst_status),
    .slice_rst           (slice_rst),
    .slice_rst_engine    (slice_rst_engine),
    .slice_rst_probe     (slice_rst_probe),
    .slice_rst_snoop     (slice_rst_snoop),
    .slice_rst_request   (slice_rst_request),
    .slice_rst_response  (slice_rst_response),
    .slice_rst_reorder   (slice_rst_reorder),
    .cfg_rst             (cfg_rst),
    .slice_first         (slice_first),
    .cfg_first           (cfg_first),
    .div_slice_phase     (div_slice_phase),
    .div_cfg_phase       (div_cfg_phase),
    .div_sync_error      (div_sync_error)
  );

  tsp_descriptor u_descriptor (
    .core_clk        (core_clk_g),
    .core_rst        (core_rst_descriptor),
    .slice_rst       (slice_rst_engine),
    .cfg_rst         (cfg_rst),
    .eng_desc_valid  (eng_desc_valid),
    .eng_desc_ready  (eng_desc_ready),
    .eng_desc_addr   (eng_desc_addr),
    .eng_desc_stride (eng_desc_stride),
    .eng_desc_rows   (eng_desc_rows),
    .eng_desc_pull   (eng_desc_pull),
    .eng_desc_tile   (eng_desc_tile),
    .enable          (enable),
    .probe_limit     (probe_limit),
    .slot_limit      (slot_limit),
    .read_ptr        (read_ptr),
    .advance         (advance),
    .entry_release   (entry_release),
    .queue_release   (queue_release),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_tile      (alloc_tile),
    .alloc_last      (alloc_last),
    .alloc_abort     (alloc_abort),
    .alloc_ptr       (alloc_ptr),
    .line_addr       (line_addr),
    .line_channel    (line_channel),
    .line_pull       (line_pull),
    .take_entry      (take_entry),
    .entries_in_use  (entries_in_use),
    .desc_error      (desc_error)
  );

  tsp_probe u_probe (
    .core_clk          (core_clk_g),
    .core_rst          (core_rst_probe),
    .slice_rst         (slice_rst_probe),
    .slice_first       (slice_first),
    .take_entry        (take_entry),
    .alloc_valid       (alloc_valid),
    .alloc_abort       (alloc_abort),
    .alloc_slot        (alloc_slot),
    .line_addr         (line_addr),
    .line_channel      (line_channel),
    .line_pull         (line_pull),
    .entry_release     (entry_release),
    .queue_release     (queue_release),
    .offer_valid       (offer_valid),
    .offer_pull        (offer_pull),
    .offer_addr        (offer_addr),
    .offer_id          (offer_id),
    .probe_loaded      (probe_loaded),
    .ack_valid         (ack_valid),
    .ack_id            (ack_id),
    .data_valid        (data_valid),
    .data_id           (data_id),
    .data_beat         (data_beat),
    .data              (data),
    .ack_ready_now     (ack_ready_now),
    .data_ready_now    (data_ready_now),
    .ack_ready_next    (ack_ready_next),
    .data_ready_next   (data_ready_next),
    .push_valid        (push_valid),
    .push_write        (push_write),
    .push_beat         (push_beat),
    .push_addr         (push_addr),
    .push_tag          (push_tag),
    .push_wdata        (push_wdata),
    .push_read         (push_read),
    .queue_full        (queue_full),
    .queue_nearly_full (queue_nearly_full),
    .writeback_done    (writeback_done),
    .dirty_event       (dirty_event),
    .stale_count       (stale_count),
    .stale_entry       (stale_entry),
    .dirty_lost        (dirty_lost),
    .dirty_lost_count  (dirty_lost_count)
  );

  tsp_snoop_port u_snoop_port (
    .slice_clk        (slice_clk),
    .slice_rst        (slice_rst_snoop),
    .snp_probe_valid  (snp_probe_valid),
    .snp_probe_ready  (snp_probe_ready),
    .snp_probe_pull   (snp_probe_pull),
    .snp_probe_addr_0 (snp_probe_addr_0),
    .snp_probe_addr_1 (snp_probe_addr_1),
    .snp_probe_id_0   (snp_probe_id_0),
    .snp_probe_id_1   (snp_probe_id_1),
    .snp_ack_valid    (snp_ack_valid),
    .snp_ack_ready    (snp_ack_ready),
    .snp_ack_id_0     (snp_ack_id_0),
    .snp_ack_id_1     (snp_ack_id_1),
    .snp_data_valid   (snp_data_valid),
    .snp_data_ready   (snp_data_ready),
    .snp_data_id      (snp_data_id),
    .snp_data_beat    (snp_data_beat),
    .snp_data         (snp_data),
    .offer_valid      (offer_valid),
    .offer_pull       (offer_pull),
    .offer_addr       (offer_addr),
    .offer_id         (offer_id),
    .probe_loaded     (probe_loaded),
    .probe_sent       (probe_sent),
    .ack_valid        (ack_valid),
    .ack_id           (ack_id),
    .data_valid       (data_valid),
    .data_id          (data_id),
    .data_beat        (data_beat),
    .data             (data),
    .ack_ready_now    (ack_ready_now),
    .data_ready_now   (data_ready_now),
    .ack_ready_next   (ack_ready_next),
    .data_ready_next  (data_ready_next)
  );

  // slice request channels
  assign req_ready = {slc3_req_ready, slc2_req_ready, slc1_req_ready, slc0_req_ready};
  assign {slc3_req_valid, slc2_req_valid, slc1_req_valid, slc0_req_valid} = req_valid;
  assign {slc3_req_write, slc2_req_write, slc1_req_write, slc0_req_write} = req_write;
  assign {slc3_req_beat, slc2_req_beat, slc1_req_beat, slc0_req_beat} = req_beat;
  assign {slc3_req_addr, slc2_req_addr, slc1_req_addr, slc0_req_addr} = req_addr;
  assign {slc3_req_tag, slc2_req_tag, slc1_req_tag, slc0_req_tag} = req_tag;
  assign {slc3_req_wdata, slc2_req_wdata, slc1_req_wdata, slc0_req_wdata} = req_wdata;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic              head_valid;
    logic              head_write;
    logic              head_beat;
    logic [ADDR_W-1:0] head_addr;
    logic [SLOT_W-1:0] head_tag;
    logic [BEAT_W-1:0] head_wdata;
    logic              loaded;

    tsp_slice_queue u_queue (
      .core_clk    (core_clk_g),
      .slice_rst   (slice_rst_request[c]),
      .slice_first (slice_first),
      .push_valid  (push_valid[c]),
      .push_write  (push_write[c]),
      .push_beat   (push_beat[c]),
      .push_addr   (push_addr[c]),
      .push_tag    (push_tag[c]),
      .push_wdata  (push_wdata),
      .push_read   (push_read[c]),
      .loaded      (loaded),
      .head_valid  (head_valid),
      .head_write  (head_write),
      .head_beat   (head_beat),
      .head_addr   (head_addr),
      .head_tag    (head_tag),
      .head_wdata  (head_wdata),
      .full        (queue_full[c]),
      .nearly_full (queue_nearly_full[c])
    );

    tsp_req_port u_port (
      .slice_clk      (slice_clk),
      .slice_rst      (slice_rst_request[c]),
      .req_valid      (req_valid[c]),
      .req_ready      (req_ready[c]),
      .req_write      (req_write[c]),
      .req_beat       (req_beat[c]),
      .req_addr       (req_addr[c]),
      .req_tag        (req_tag[c]),
      .req_wdata      (req_wdata[c]),
      .head_valid     (head_valid),
      .head_write     (head_write),
      .head_beat      (head_beat),
      .head_addr      (head_addr),
      .head_tag       (head_tag),
      .head_wdata     (head_wdata),
      .loaded         (loaded),
      .writeback_done (writeback_done[c])
    );
  end

  // return side
  tsp_reorder_buffer u_rob (
    .core_clk             (core_clk_g),
    .slice_clk            (slice_clk),
    .core_rst_slots       (core_rst_slots),
    .core_rst_delivery    (core_rst_delivery),
    .core_rst_write       (core_rst_write),
    .core_rst_gather      (core_rst_gather),
    .slice_rst_response   (slice_rst_response),
    .slice_rst_reorder    (slice_rst_reorder),
    .slice_rst_delivery   (slice_rst_engine),
    .slice_first          (slice_first),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_tile           (alloc_tile),
    .alloc_last           (alloc_last),
    .alloc_abort          (alloc_abort),
    .alloc_ptr            (alloc_ptr),
    .read_ptr             (read_ptr),
    .advance              (advance),
    .slc0_rsp_valid       (slc0_rsp_valid),
    .slc0_rsp_ready       (slc0_rsp_ready),
    .slc0_rsp_tag         (slc0_rsp_tag),
    .slc0_rsp_beat        (slc0_rsp_beat),
    .slc0_rsp_data        (slc0_rsp_data),
    .slc1_rsp_valid       (slc1_rsp_valid),
    .slc1_rsp_ready       (slc1_rsp_ready),
    .slc1_rsp_tag         (slc1_rsp_tag),
    .slc1_rsp_beat        (slc1_rsp_beat),
    .slc1_rsp_data        (slc1_rsp_data),
    .slc2_rsp_valid       (slc2_rsp_valid),
    .slc2_rsp_ready       (slc2_rsp_ready),
    .slc2_rsp_tag         (slc2_rsp_tag),
    .slc2_rsp_beat        (slc2_rsp_beat),
    .slc2_rsp_data        (slc2_rsp_data),
    .slc3_rsp_valid       (slc3_rsp_valid),
    .slc3_rsp_ready       (slc3_rsp_ready),
    .slc3_rsp_tag         (slc3_rsp_tag),
    .slc3_rsp_beat        (slc3_rsp_beat),
    .slc3_rsp_data        (slc3_rsp_data),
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
    .ev_row_index         (ev_row_index),
    .ev_stale_beat        (ev_stale_beat),
    .ev_stale_channel     (ev_stale_channel),
    .ev_stale_tag         (ev_stale_tag),
    .ev_stale_count       (ev_stale_count)
  );

  // registers
  tsp_apb u_apb (
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .enable            (enable),
    .probe_limit       (probe_limit),
    .slot_limit        (slot_limit),
    .error_clear       (error_clear),
    .first_error_clear (first_error_clear),
    .counter_clear     (counter_clear),
    .status            (status),
    .error_status      (error_status),
    .first_error       (first_error),
    .counter           (counter)
  );

  tsp_status u_status (
    .core_clk             (core_clk_g),
    .core_rst             (core_rst_status),
    .slice_rst            (slice_rst),
    .cfg_rst              (cfg_rst),
    .slice_first          (slice_first),
    .cfg_first            (cfg_first),
    .error_clear          (error_clear),
    .first_error_clear    (first_error_clear),
    .counter_clear        (counter_clear),
    .ev_row               (ev_row),
    .ev_row_corrected     (ev_row_corrected),
    .ev_row_uncorrectable (ev_row_uncorrectable),
    .ev_row_abort         (ev_row_abort),
    .ev_row_slot          (ev_row_slot),
    .ev_row_tile          (ev_row_tile),
    .ev_row_index         (ev_row_index),
    .ev_stale_beat        (ev_stale_beat),
    .ev_stale_channel     (ev_stale_channel),
    .ev_stale_tag         (ev_stale_tag),
    .ev_stale_count       (ev_stale_count),
    .stale_count          (stale_count),
    .stale_entry          (stale_entry),
    .dirty_event          (dirty_event),
    .dirty_lost           (dirty_lost),
    .dirty_lost_count     (dirty_lost_count),
    .probe_sent           (probe_sent),
    .div_sync_error       (div_sync_error),
    .desc_error           (desc_error),
    .entries_in_use       (entries_in_use),
    .alloc_ptr            (alloc_ptr),
    .read_ptr             (read_ptr),
    .status               (status),
    .error_status         (error_status),
    .first_error          (first_error),
    .counter              (counter)
  );

endmodule
