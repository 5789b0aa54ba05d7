module tsp_tb;

  import tsp_bench_pkg::*;
  import tsp_scoreboard_pkg::*;

  // reset and divider pins move 100 ps after the rising edge at which the test process sets them, so that the block,
  // whose clock passes through the root mux, never samples them at that same edge
  localparam realtime PIN_DELAY = 0.1;

  logic core_clk;
  logic scan_clk;
  logic rst_core_n;
  logic rst_slice_n;
  logic rst_cfg_n;
  logic div_sync;
  logic div_slice_phase;
  logic div_cfg_phase;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic eng_desc_valid;
  logic eng_desc_ready;
  logic [45:0] eng_desc_addr;
  logic [15:0] eng_desc_stride;
  logic [4:0] eng_desc_rows;
  logic eng_desc_pull;
  logic [7:0] eng_desc_tile;
  logic eng_row_valid;
  logic eng_row_ready;
  logic [511:0] eng_row_data;
  logic [7:0] eng_row_tile;
  logic [3:0] eng_row_index;
  logic eng_row_last;
  logic eng_row_err;
  logic eng_row_corrected;

  logic [1:0] snp_probe_valid;
  logic snp_probe_ready;
  logic [1:0] snp_probe_pull;
  logic [45:0] snp_probe_addr_0;
  logic [45:0] snp_probe_addr_1;
  logic [6:0] snp_probe_id_0;
  logic [6:0] snp_probe_id_1;
  logic [1:0] snp_ack_valid;
  logic snp_ack_ready;
  logic [6:0] snp_ack_id_0;
  logic [6:0] snp_ack_id_1;
  logic snp_data_valid;
  logic snp_data_ready;
  logic [6:0] snp_data_id;
  logic snp_data_beat;
  logic [287:0] snp_data;

  logic slc_req_valid [4];
  logic slc_req_ready [4];
  logic slc_req_write [4];
  logic slc_req_beat [4];
  logic [45:0] slc_req_addr [4];
  logic [7:0] slc_req_tag [4];
  logic [287:0] slc_req_wdata [4];
  logic slc_rsp_valid [4];
  logic slc_rsp_ready [4];
  logic [7:0] slc_rsp_tag [4];
  logic slc_rsp_beat [4];
  logic [287:0] slc_rsp_data [4];

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tsp_top dut (
    .core_clk          (core_clk),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_slice_n       (rst_slice_n),
    .rst_cfg_n         (rst_cfg_n),
    .div_sync          (div_sync),
    .div_slice_phase   (div_slice_phase),
    .div_cfg_phase     (div_cfg_phase),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .eng_desc_valid    (eng_desc_valid),
    .eng_desc_ready    (eng_desc_ready),
    .eng_desc_addr     (eng_desc_addr),
    .eng_desc_stride   (eng_desc_stride),
    .eng_desc_rows     (eng_desc_rows),
    .eng_desc_pull     (eng_desc_pull),
    .eng_desc_tile     (eng_desc_tile),
    .eng_row_valid     (eng_row_valid),
    .eng_row_ready     (eng_row_ready),
    .eng_row_data      (eng_row_data),
    .eng_row_tile      (eng_row_tile),
    .eng_row_index     (eng_row_index),
    .eng_row_last      (eng_row_last),
    .eng_row_err       (eng_row_err),
    .eng_row_corrected (eng_row_corrected),
    .snp_probe_valid   (snp_probe_valid),
    .snp_probe_ready   (snp_probe_ready),
    .snp_probe_pull    (snp_probe_pull),
    .snp_probe_addr_0  (snp_probe_addr_0),
    .snp_probe_addr_1  (snp_probe_addr_1),
    .snp_probe_id_0    (snp_probe_id_0),
    .snp_probe_id_1    (snp_probe_id_1),
    .snp_ack_valid     (snp_ack_valid),
    .snp_ack_ready     (snp_ack_ready),
    .snp_ack_id_0      (snp_ack_id_0),
    .snp_ack_id_1      (snp_ack_id_1),
    .snp_data_valid    (snp_data_valid),
    .snp_data_ready    (snp_data_ready),
    .snp_data_id       (snp_data_id),
    .snp_data_beat     (snp_data_beat),
    .snp_data          (snp_data),
    .slc0_req_valid    (slc_req_valid[0]),
    .slc0_req_ready    (slc_req_ready[0]),
    .slc0_req_write    (slc_req_write[0]),
    .slc0_req_beat     (slc_req_beat[0]),
    .slc0_req_addr     (slc_req_addr[0]),
    .slc0_req_tag      (slc_req_tag[0]),
    .slc0_req_wdata    (slc_req_wdata[0]),
    .slc0_rsp_valid    (slc_rsp_valid[0]),
    .slc0_rsp_ready    (slc_rsp_ready[0]),
    .slc0_rsp_tag      (slc_rsp_tag[0]),
    .slc0_rsp_beat     (slc_rsp_beat[0]),
    .slc0_rsp_data     (slc_rsp_data[0]),
    .slc1_req_valid    (slc_req_valid[1]),
    .slc1_req_ready    (slc_req_ready[1]),
    .slc1_req_write    (slc_req_write[1]),
    .slc1_req_beat     (slc_req_beat[1]),
    .slc1_req_addr     (slc_req_addr[1]),
    .slc1_req_tag      (slc_req_tag[1]),
    .slc1_req_wdata    (slc_req_wdata[1]),
    .slc1_rsp_valid    (slc_rsp_valid[1]),
    .slc1_rsp_ready    (slc_rsp_ready[1]),
    .slc1_rsp_tag      (slc_rsp_tag[1]),
    .slc1_rsp_beat     (slc_rsp_beat[1]),
    .slc1_rsp_data     (slc_rsp_data[1]),
    .slc2_req_valid    (slc_req_valid[2]),
    .slc2_req_ready    (slc_req_ready[2]),
    .slc2_req_write    (slc_req_write[2]),
    .slc2_req_beat     (slc_req_beat[2]),
    .slc2_req_addr     (slc_req_addr[2]),
    .slc2_req_tag      (slc_req_tag[2]),
    .slc2_req_wdata    (slc_req_wdata[2]),
    .slc2_rsp_valid    (slc_rsp_valid[2]),
    .slc2_rsp_ready    (slc_rsp_ready[2]),
    .slc2_rsp_tag      (slc_rsp_tag[2]),
    .slc2_rsp_beat     (slc_rsp_beat[2]),
    .slc2_rsp_data     (slc_rsp_data[2]),
    .slc3_req_valid    (slc_req_valid[3]),
    .slc3_req_ready    (slc_req_ready[3]),
    .slc3_req_write    (slc_req_write[3]),
    .slc3_req_beat     (slc_req_beat[3]),
    .slc3_req_addr     (slc_req_addr[3]),
    .slc3_req_tag      (slc_req_tag[3]),
    .slc3_req_wdata    (slc_req_wdata[3]),
    .slc3_rsp_valid    (slc_rsp_valid[3]),
    .slc3_rsp_ready    (slc_rsp_ready[3]),
    .slc3_rsp_tag      (slc_rsp_tag[3]),
    .slc3_rsp_beat     (slc_rsp_beat[3]),
    .slc3_rsp_data     (slc_rsp_data[3]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  tsp_tb_engine u_engine (
    .core_clk          (core_clk),
    .eng_desc_valid    (eng_desc_valid),
    .eng_desc_ready    (eng_desc_ready),
    .eng_desc_addr     (eng_desc_addr),
    .eng_desc_stride   (eng_desc_stride),
    .eng_desc_rows     (eng_desc_rows),
    .eng_desc_pull     (eng_desc_pull),
    .eng_desc_tile     (eng_desc_tile),
    .eng_row_valid     (eng_row_valid),
    .eng_row_ready     (eng_row_ready),
    .eng_row_data      (eng_row_data),
    .eng_row_tile      (eng_row_tile),
    .eng_row_index     (eng_row_index),
    .eng_row_last      (eng_row_last),
    .eng_row_err       (eng_row_err),
    .eng_row_corrected (eng_row_corrected)
  );

  tsp_tb_snoop u_snoop (
    .core_clk          (core_clk),
    .snp_probe_valid   (snp_probe_valid),
    .snp_probe_ready   (snp_probe_ready),
    .snp_probe_pull    (snp_probe_pull),
    .snp_probe_addr_0  (snp_probe_addr_0),
    .snp_probe_addr_1  (snp_probe_addr_1),
    .snp_probe_id_0    (snp_probe_id_0),
    .snp_probe_id_1    (snp_probe_id_1),
    .snp_ack_valid     (snp_ack_valid),
    .snp_ack_ready     (snp_ack_ready),
    .snp_ack_id_0      (snp_ack_id_0),
    .snp_ack_id_1      (snp_ack_id_1),
    .snp_data_valid    (snp_data_valid),
    .snp_data_ready    (snp_data_ready),
    .snp_data_id       (snp_data_id),
    .snp_data_beat     (snp_data_beat),
    .snp_data          (snp_data)
  );

  tsp_tb_slice u_slice0 (
    .core_clk  (core_clk),
    .channel   (2'd0),
    .req_valid (slc_req_valid[0]),
    .req_ready (slc_req_ready[0]),
    .req_write (slc_req_write[0]),
    .req_beat  (slc_req_beat[0]),
    .req_addr  (slc_req_addr[0]),
    .req_tag   (slc_req_tag[0]),
    .req_wdata (slc_req_wdata[0]),
    .rsp_valid (slc_rsp_valid[0]),
    .rsp_ready (slc_rsp_ready[0]),
    .rsp_tag   (slc_rsp_tag[0]),
    .rsp_beat  (slc_rsp_beat[0]),
    .rsp_data  (slc_rsp_data[0])
  );

  tsp_tb_slice u_slice1 (
    .core_clk  (core_clk),
    .channel   (2'd1),
    .req_valid (slc_req_valid[1]),
    .req_ready (slc_req_ready[1]),
    .req_write (slc_req_write[1]),
    .req_beat  (slc_req_beat[1]),
    .req_addr  (slc_req_addr[1]),
    .req_tag   (slc_req_tag[1]),
    .req_wdata (slc_req_wdata[1]),
    .rsp_valid (slc_rsp_valid[1]),
    .rsp_ready (slc_rsp_ready[1]),
    .rsp_tag   (slc_rsp_tag[1]),
    .rsp_beat  (slc_rsp_beat[1]),
    .rsp_data  (slc_rsp_data[1])
  );

  tsp_tb_slice u_slice2 (
    .core_clk  (core_clk),
    .channel   (2'd2),
    .req_valid (slc_req_valid[2]),
    .req_ready (slc_req_ready[2]),
    .req_write (slc_req_write[2]),
    .req_beat  (slc_req_beat[2]),
    .req_addr  (slc_req_addr[2]),
    .req_tag   (slc_req_tag[2]),
    .req_wdata (slc_req_wdata[2]),
    .rsp_valid (slc_rsp_valid[2]),
    .rsp_ready (slc_rsp_ready[2]),
    .rsp_tag   (slc_rsp_tag[2]),
    .rsp_beat  (slc_rsp_beat[2]),
    .rsp_data  (slc_rsp_data[2])
  );

  tsp_tb_slice u_slice3 (
    .core_clk  (core_clk),
    .channel   (2'd3),
    .req_valid (slc_req_valid[3]),
    .req_ready (slc_req_ready[3]),
    .req_write (slc_req_write[3]),
    .req_beat  (slc_req_beat[3]),
    .req_addr  (slc_req_addr[3]),
    .req_tag   (slc_req_tag[3]),
    .req_wdata (slc_req_wdata[3]),
    .rsp_valid (slc_rsp_valid[3]),
    .rsp_ready (slc_rsp_ready[3]),
    .rsp_tag   (slc_rsp_tag[3]),
    .rsp_beat  (slc_rsp_beat[3]),
    .rsp_data  (slc_rsp_data[3])
  );

  tsp_tb_apb u_apb (
    .core_clk    (core_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clocks
  real period_ns;
  int half_ps;
  bit core_clock_stopped;

  // a stopped core_clk stays low
  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    core_clk = 1'b0;
    core_clock_stopped = 0;
    forever begin
      #(half_ps * 1ps);
      core_clk = !core_clock_stopped;
      #(half_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5ns;
      scan_clk = ~scan_clk;
    end
  end

  // run settings
  int seed;
  longint max_cycles;
  int stall_limit;
  bit stall_exempt;
  longint test_start_cycle;

  // divider phase as the block must show it
  longint div_anchor;
  bit div_anchor_valid;
  bit phase_previous;
  logic [2:0] cfg_phase_history;
  bit slice_edge_next;
  bit cfg_edge_next;
  longint checks_quiet_until;
  logic [1495:0] slice_outputs_previous;
  logic [33:0] cfg_outputs_previous;

  // reset bookkeeping
  bit partner_in_reset;
  bit core_in_reset;
  bit core_pin_high;
  bit slice_pin_high;
  bit cfg_pin_high;
  longint core_assert_edge;
  longint slice_assert_edge;
  longint cfg_assert_edge;
  longint core_free_edge;
  longint slice_free_edge;
  longint cfg_free_edge;
  bit core_reset_at_edge;

  // reset pulse widths
  realtime slice_reset_fall;
  realtime cfg_reset_fall;
  bit short_reset_expected;
  int short_resets;
  realtime short_reset_width;

  // peak delivery
  int peak_length;
  int peak_run;
  longint peak_start;

  // expected register state
  logic ctrl_enable;
  int probe_limit;
  int slot_limit;
  bit limits_lowered;
  longint enable_change_edge;

  int next_tile;
  bit dirty_even;
  int dirty_credit;
  longint last_slice_edge;
  longint last_cfg_edge;
  longint window_cycles;
  longint window_desc_stall;
  longint window_row_idle;
  longint window_rsp_stall [4];
  longint window_rsp_busy [4];
  longint window_ack_stall;
  longint window_data_stall;
  longint window_figure;
  longint window_in_flight;
  bit phase_check;

  function automatic logic [1495:0] slice_outputs();
    logic [1495:0] value;
    value = {snp_probe_valid, snp_probe_pull, snp_probe_addr_0, snp_probe_addr_1, snp_probe_id_0, snp_probe_id_1, snp_ack_ready,
             snp_data_ready,
             slc_req_valid[0], slc_req_write[0], slc_req_beat[0], slc_req_addr[0], slc_req_tag[0], slc_req_wdata[0], slc_rsp_ready[0],
             slc_req_valid[1], slc_req_write[1], slc_req_beat[1], slc_req_addr[1], slc_req_tag[1], slc_req_wdata[1], slc_rsp_ready[1],
             slc_req_valid[2], slc_req_write[2], slc_req_beat[2], slc_req_addr[2], slc_req_tag[2], slc_req_wdata[2], slc_rsp_ready[2],
             slc_req_valid[3], slc_req_write[3], slc_req_beat[3], slc_req_addr[3], slc_req_tag[3], slc_req_wdata[3], slc_rsp_ready[3]};
    return value;
  endfunction

  // edges as div_slice_phase and div_cfg_phase show them
  function automatic bit is_slice_edge(longint at_cycle);
    return ((at_cycle - last_slice_edge) % 2) == 0;
  endfunction

  function automatic longint next_cfg_edge(longint at_cycle);
    longint edge_number;
    edge_number = at_cycle;
    while (((edge_number - last_cfg_edge) % 4) != 0) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  function automatic int partners_outstanding();
    return u_snoop.outstanding() + u_slice0.outstanding() + u_slice1.outstanding() + u_slice2.outstanding() +
           u_slice3.outstanding();
  endfunction

  // rst_core_n as the block's flops see it at each edge, for transfers made void by its assertion
  always @(posedge core_clk) begin
    core_reset_at_edge = !rst_core_n;
  end

  // the divided domains sample their resets on their own clocks, so each pulse must cover two of their edges
  function automatic void check_reset_width(string name, realtime width, realtime minimum);
    if (width >= minimum) begin
      return;
    end
    if (short_reset_expected) begin
      short_resets++;
      short_reset_width = width;
      note($sformatf("%s low for %.3f ns, below its minimum of %.3f ns: pulse rejected", name, width, minimum));
    end else begin
      fail($sformatf("%s low for %.3f ns, below its minimum of %.3f ns (two cycles of its clock)", name, width, minimum));
    end
  endfunction

  always @(negedge rst_slice_n) begin
    slice_reset_fall = $realtime;
  end

  always @(posedge rst_slice_n) begin
    check_reset_width("rst_slice_n", $realtime - slice_reset_fall, 4.0 * period_ns);
  end

  always @(negedge rst_cfg_n) begin
    cfg_reset_fall = $realtime;
  end

  always @(posedge rst_cfg_n) begin
    check_reset_width("rst_cfg_n", $realtime - cfg_reset_fall, 8.0 * period_ns);
  end

  // every step of the bench runs at the falling edge, in one fixed order, and drives at the next rising edge
  always @(negedge core_clk) begin
    bit phase_now;
    bit cfg_phase_now;
    bit partner_reset_now;
    cycle++;
    phase_now = div_slice_phase;
    cfg_phase_now = div_cfg_phase;
    slice_edge_next = phase_previous;
    cfg_edge_next = cfg_phase_history[2];

    // divider phase and the clock of every divided port
    if (rst_core_n && div_anchor_valid && cycle > checks_quiet_until) begin
      if (phase_check && phase_now != (((cycle - div_anchor) % 2) == 0)) begin
        fail($sformatf("div_slice_phase %0d in the cycle from edge %0d, but div_sync was taken at edge %0d", phase_now, cycle,
                       div_anchor));
      end
      if (phase_check && cfg_phase_now != (((cycle - div_anchor) % 4) == 0)) begin
        fail($sformatf("div_cfg_phase %0d in the cycle from edge %0d, but div_sync was taken at edge %0d", cfg_phase_now, cycle,
                       div_anchor));
      end
      if (!phase_now && slice_outputs() != slice_outputs_previous) begin
        fail($sformatf("a slice or snoop output changed at core edge %0d, which div_slice_phase does not show as a slice edge",
                       cycle));
      end
      if (!cfg_phase_now && {apb_prdata, apb_pready, apb_pslverr} != cfg_outputs_previous) begin
        fail($sformatf("an APB output changed at core edge %0d, which div_cfg_phase does not show as a cfg edge", cycle));
      end
    end
    if (phase_now) begin
      last_slice_edge = cycle;
    end
    if (cfg_phase_now) begin
      last_cfg_edge = cycle;
    end
    if (cycle > u_engine.window_start && cycle <= u_engine.window_end) begin
      window_cycles++;
      if (eng_desc_valid && !eng_desc_ready) begin
        window_desc_stall++;
      end
      if (!eng_row_valid) begin
        window_row_idle++;
      end
      if (phase_now) begin
        for (int c = 0; c < 4; c++) begin
          if (slc_rsp_valid[c] && !slc_rsp_ready[c]) begin
            window_rsp_stall[c]++;
          end
          if (slc_rsp_valid[c]) begin
            window_rsp_busy[c]++;
          end
        end
        if (snp_ack_valid != 2'b00 && !snp_ack_ready) begin
          window_ack_stall++;
        end
        if (snp_data_valid && !snp_data_beat && !snp_data_ready) begin
          window_data_stall++;
        end
      end
      window_in_flight += rows_pending();
    end
    slice_outputs_previous = slice_outputs();
    cfg_outputs_previous = {apb_prdata, apb_pready, apb_pslverr};
    phase_previous = phase_now;
    cfg_phase_history = {cfg_phase_history[1:0], cfg_phase_now};

    if (cycle > 8 && test_mode == 1'b0 && scan_out != 16'd0) begin
      fail("scan_out is not low in functional operation");
    end

    // core reset
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_asserted(cycle);
        u_engine.core_reset();
        u_apb.bus_reset(core_reset_at_edge ? cycle : -1);
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
    end
    if (core_reset_at_edge) begin
      u_engine.void_edge(cycle);
    end

    // a full reorder buffer is delivered at one row per core cycle
    if (peak_length > 0 && rst_core_n) begin
      if (eng_row_valid && eng_row_ready) begin
        if (peak_run == 0) begin
          peak_start = cycle;
        end
        peak_run++;
        if (peak_run >= peak_length) begin
          note($sformatf("peak: eng_row_valid high on %0d consecutive core cycles from edge %0d", peak_run, peak_start));
          peak_length = 0;
        end
      end else if (peak_run > 0) begin
        fail($sformatf("peak: eng_row_%s low at edge %0d after %0d consecutive rows from a full reorder buffer (%0d required)",
                       eng_row_valid ? "ready" : "valid", cycle, peak_run, peak_length));
        peak_length = 0;
      end
    end

    u_engine.step(core_in_reset);

    partner_reset_now = !rst_slice_n || !rst_core_n;
    if (slice_edge_next) begin
      u_snoop.step(partner_reset_now);
      u_slice0.step(partner_reset_now);
      u_slice1.step(partner_reset_now);
      u_slice2.step(partner_reset_now);
      u_slice3.step(partner_reset_now);
      if (partner_reset_now && !partner_in_reset) begin
        partner_in_reset = 1;
        slice_reset_asserted(cycle + 1);
      end else if (!partner_reset_now && partner_in_reset) begin
        partner_in_reset = 0;
        slice_reset_released();
      end
    end

    u_apb.step(cfg_edge_next, !rst_cfg_n || !rst_core_n);

    track_reset_pins();
    check_reset_outputs();

    if (cycle - test_start_cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d core cycles", max_cycles));
    end
    if (!stall_exempt && rows_pending() > 0 && cycle - last_progress_cycle > stall_limit) begin
      fail($sformatf("watchdog: %0d rows owed and no transfer for %0d core cycles (next row %s)", rows_pending(), stall_limit,
                     row_name(next_delivery)));
    end
  end

  // reset pins as the block samples them, and the edges at which each domain leaves reset
  function automatic void track_reset_pins();
    longint first_edge;
    if (!rst_core_n && core_pin_high) begin
      core_assert_edge = cycle + 1;
    end
    if (rst_core_n && !core_pin_high) begin
      first_edge = cycle + 1;
      core_free_edge = first_edge + 2;
      slice_free_edge = first_slice_edge(first_edge) + 2;
      cfg_free_edge = next_cfg_edge(first_edge) + 4;
    end
    if (!rst_slice_n && slice_pin_high) begin
      slice_assert_edge = cycle + 1;
    end
    if (rst_slice_n && !slice_pin_high) begin
      slice_free_edge = first_slice_edge(cycle + 1) + 2;
    end
    if (!rst_cfg_n && cfg_pin_high) begin
      cfg_assert_edge = cycle + 1;
    end
    if (rst_cfg_n && !cfg_pin_high) begin
      cfg_free_edge = next_cfg_edge(cycle + 1) + 4;
    end
    core_pin_high = rst_core_n;
    slice_pin_high = rst_slice_n;
    cfg_pin_high = rst_cfg_n;
  endfunction

  function automatic longint first_slice_edge(longint at_cycle);
    return is_slice_edge(at_cycle) ? at_cycle : at_cycle + 1;
  endfunction

  // ready and valid outputs of a domain held in reset
  function automatic void check_reset_outputs();
    bit core_held;
    bit slice_held;
    bit cfg_held;
    core_held = !rst_core_n && cycle > core_assert_edge + 5;
    slice_held = core_held || (!rst_slice_n && cycle > slice_assert_edge + 6) || (rst_core_n && rst_slice_n && cycle < slice_free_edge);
    cfg_held = core_held || (!rst_cfg_n && cycle > cfg_assert_edge + 12) || (rst_core_n && rst_cfg_n && cycle < cfg_free_edge);
    if (core_held && (eng_row_valid || eng_desc_ready)) begin
      fail("eng_row_valid or eng_desc_ready high during rst_core_n");
    end
    if ((slice_held || cfg_held || (rst_core_n && cycle < core_free_edge)) && eng_desc_ready) begin
      fail($sformatf("eng_desc_ready high while a domain is in reset (slice domain free from edge %0d, cfg from edge %0d)",
                     slice_free_edge, cfg_free_edge));
    end
    if (slice_held) begin
      if (snp_probe_valid != 2'b00 || snp_ack_ready || snp_data_ready || slc_req_valid[0] || slc_req_valid[1] || slc_req_valid[2] ||
          slc_req_valid[3] || slc_rsp_ready[0] || slc_rsp_ready[1] || slc_rsp_ready[2] || slc_rsp_ready[3]) begin
        fail($sformatf("a slice or snoop valid or ready output is high while the slice domain is in reset (free from edge %0d)",
                       slice_free_edge));
      end
    end
    if (cfg_held && apb_pready) begin
      fail("apb_pready high while the cfg domain is in reset");
    end
    if (!limits_lowered && probes_outstanding > probe_limit) begin
      fail($sformatf("%0d probes outstanding at the pins with PROBE_LIMIT %0d", probes_outstanding, probe_limit));
    end
    if (!limits_lowered && slots_waiting() > slot_limit) begin
      fail($sformatf("%0d slots wait for data with SLOT_LIMIT %0d", slots_waiting(), slot_limit));
    end
    if (limits_lowered && rows_pending() == 0 && partners_outstanding() == 0) begin
      limits_lowered = 0;
    end
    if (ctrl_enable == 1'b0 && cycle > enable_change_edge && eng_desc_ready) begin
      fail("eng_desc_ready high while CTRL.ENABLE is 0");
    end
  endfunction

  // test tasks, all called from the test process at rising edges

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic error, output longint setup_end, output longint access_end);
    u_apb.issue(write, address, data);
    while (u_apb.results.size() == 0) begin
      @(posedge core_clk);
    end
    read_data = u_apb.results[0].data;
    error = u_apb.results[0].error;
    setup_end = u_apb.results[0].setup_end;
    access_end = u_apb.results[0].access_end;
    void'(u_apb.results.pop_front());
  endtask

  // a write takes effect at the core edge after the cfg edge that ends its access phase
  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] read_data;
    logic error;
    longint setup_end;
    longint access_end;
    longint effect;
    apb_access(1, address, data, read_data, error, setup_end, access_end);
    effect = access_end + 1;
    if (error != expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    end
    if (error) begin
      return;
    end
    case (address)
      REG_CTRL: begin
        ctrl_enable = data[0];
        enable_change_edge = effect;
      end
      REG_PROBE_LIMIT: begin
        limits_lowered |= int'(data[7:0]) < probe_limit;
        probe_limit = int'(data[7:0]);
      end
      REG_SLOT_LIMIT: begin
        limits_lowered |= int'(data[8:0]) < slot_limit;
        slot_limit = int'(data[8:0]);
      end
      REG_ERR_STATUS: begin
        for (int i = 0; i < 8; i++) begin
          if (data[i]) begin
            err_clear_cycle[i] = effect;
          end
        end
      end
      REG_FIRST_ERR: begin
        if (data[31]) begin
          first_error_clear_cycle = effect;
        end
      end
      default: begin
        if (address >= REG_ROWS && address <= REG_DIRTY_LOST) begin
          counter_clear_cycle[(address - REG_ROWS) / 4] = effect;
          if (address == REG_DIRTY_LOST) begin
            dirty_lost_low = 0;
            dirty_lost_high = 0;
          end
          if (address == REG_DIRTY) begin
            dirty_count_slack = 0;
            dirty_count_low_slack = 0;
          end
        end
      end
    endcase
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, output longint setup_end, input bit expect_error = 0);
    logic error;
    longint access_end;
    apb_access(0, address, 32'd0, value, error, setup_end, access_end);
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    longint setup_end;
    apb_read(address, value, setup_end);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic check_counter(int counter);
    logic [31:0] value;
    longint setup_end;
    longint expected;
    apb_read(REG_ROWS + 12'(4 * counter), value, setup_end);
    expected = counter_expected(counter, setup_end);
    if (counter == CNT_DIRTY_LOST) begin
      if (longint'(value) < expected + dirty_lost_low || longint'(value) > expected + dirty_lost_high) begin
        fail($sformatf("DIRTY_LOST reads %0d, expected %0d to %0d", value, expected + dirty_lost_low, expected + dirty_lost_high));
      end
      return;
    end
    if (counter == CNT_DIRTY) begin
      if (longint'(value) < expected - dirty_count_low_slack || longint'(value) > expected + dirty_count_slack) begin
        fail($sformatf("DIRTY reads %0d, expected %0d to %0d", value, expected - dirty_count_low_slack, expected + dirty_count_slack));
      end
      return;
    end
    if (longint'(value) != expected) begin
      fail($sformatf("counter at %h reads %0d, expected %0d (setup phase ending at edge %0d)", REG_ROWS + 12'(4 * counter), value,
                     expected, setup_end));
    end
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      check_counter(i);
    end
  endtask

  task automatic check_err_status();
    logic [31:0] value;
    longint setup_end;
    logic [7:0] expected;
    logic [7:0] uncertain;
    apb_read(REG_ERR_STATUS, value, setup_end);
    expected = err_status_expected(setup_end);
    uncertain = err_status_uncertain(setup_end) & ~expected;
    if ((value & ~{24'd0, uncertain}) != {24'd0, expected}) begin
      fail($sformatf("ERR_STATUS reads %h, expected %h (bits %h either way)", value, expected, uncertain));
    end
  endtask

  task automatic check_first_err();
    logic [31:0] value;
    longint setup_end;
    int best;
    int alternative;
    logic [31:0] expected;
    bit matched;
    apb_read(REG_FIRST_ERR, value, setup_end);
    best = -1;
    alternative = -1;
    foreach (first_error_events[i]) begin
      if (first_error_events[i].cycle >= first_error_clear_cycle && first_error_events[i].cycle < setup_end) begin
        if (best == -1 || first_error_events[i].cycle < first_error_events[best].cycle ||
            (first_error_events[i].cycle == first_error_events[best].cycle &&
             first_error_events[i].status_bit < first_error_events[best].status_bit)) begin
          best = i;
        end
      end
    end
    // an error at the edge of the clearing write may or may not be kept
    if (best != -1 && first_error_events[best].cycle == first_error_clear_cycle) begin
      foreach (first_error_events[i]) begin
        if (first_error_events[i].cycle > first_error_clear_cycle && first_error_events[i].cycle < setup_end) begin
          if (alternative == -1 || first_error_events[i].cycle < first_error_events[alternative].cycle ||
              (first_error_events[i].cycle == first_error_events[alternative].cycle &&
               first_error_events[i].status_bit < first_error_events[alternative].status_bit)) begin
            alternative = i;
          end
        end
      end
    end
    if (best == -1) begin
      if (value[31]) begin
        fail($sformatf("FIRST_ERR reads %h with no error since it was cleared", value));
      end
      return;
    end
    matched = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int candidate;
      candidate = (pass == 0) ? best : alternative;
      if (candidate == -1) begin
        continue;
      end
      expected = '0;
      expected[31] = 1'b1;
      expected[27:24] = 4'(first_error_events[candidate].status_bit);
      // fields that the error kind does not name read as zero
      case (first_error_events[candidate].status_bit)
        ERR_STALE_ACK: begin
          expected[23:16] = 8'(first_error_events[candidate].slot);
        end
        ERR_STALE_BEAT: begin
          expected[15:8] = 8'(first_error_events[candidate].tile);
          expected[1:0] = 2'(first_error_events[candidate].channel);
        end
        default: begin
          expected[23:16] = 8'(first_error_events[candidate].slot);
          expected[15:8] = 8'(first_error_events[candidate].tile);
          expected[7:4] = 4'(first_error_events[candidate].index);
        end
      endcase
      if (value == expected) begin
        matched = 1;
      end
      if (pass == 0 && !matched && alternative == -1) begin
        fail($sformatf("FIRST_ERR reads %h, expected %h (error at edge %0d)", value, expected, first_error_events[candidate].cycle));
      end
    end
    if (!matched) begin
      fail($sformatf("FIRST_ERR reads %h, matching neither error next to the clearing edge %0d", value, first_error_clear_cycle));
    end
  endtask

  task automatic clear_first_err();
    apb_write(REG_FIRST_ERR, 32'h8000_0000);
  endtask

  task automatic clear_err_status();
    apb_write(REG_ERR_STATUS, 32'h0000_00FF);
  endtask

  task automatic check_status_idle();
    check_register(REG_STATUS, 32'd0, 32'h01FF_FFFF);
  endtask

  // with dirty_even set, the dirty lines are spread evenly over the line requests instead of drawn
  function automatic bit line_dirty(int dirty_percent);
    if (!dirty_even) begin
      return random_range(1, 100) <= dirty_percent;
    end
    dirty_credit += dirty_percent;
    if (dirty_credit >= 100) begin
      dirty_credit -= 100;
      return 1;
    end
    return 0;
  endfunction

  // a descriptor, with the lines that the private caches hold modified
  task automatic request_tile(logic [45:0] address, logic [15:0] stride, int count, bit pull, int dirty_percent, int gap = 0);
    logic [45:0] line_address;
    for (int i = 0; i < count && i < 16; i++) begin
      line_address = address + 46'(i) * 46'(stride);
      if (line_dirty(dirty_percent)) begin
        private_dirty[line_address] = random_line();
      end
    end
    u_engine.push(address, stride, 5'(count), pull, 8'(next_tile), gap);
    next_tile++;
  endtask

  task automatic random_tile(int dirty_percent, int gap = 0);
    logic [15:0] stride;
    stride = 16'(random_range(1, 65535));
    request_tile(random_address(), stride, 16, random_range(0, 1) == 1, dirty_percent, gap);
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (u_engine.queue.size() > 0 || u_engine.offering || rows_pending() > 0 || partners_outstanding() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("still busy after %0d core cycles: %0d rows owed, %0d descriptors queued, %0d answers or responses held",
                       limit, rows_pending(), u_engine.queue.size(), partners_outstanding()));
      end
    end
    wait_cycles(40);
  endtask

  // reset pins change at rising edges; the partners follow at their next slice edge
  task automatic power_up(int parity);
    rst_core_n <= #(PIN_DELAY) 1'b0;
    rst_slice_n <= #(PIN_DELAY) 1'b0;
    rst_cfg_n <= #(PIN_DELAY) 1'b0;
    div_sync <= #(PIN_DELAY) 1'b0;
    wait_cycles(4);
    pulse_div_sync(parity);
    wait_cycles(5);
    rst_core_n <= #(PIN_DELAY) 1'b1;
    rst_slice_n <= #(PIN_DELAY) 1'b1;
    rst_cfg_n <= #(PIN_DELAY) 1'b1;
    wait_cycles(20);
  endtask

  // div_sync high for one cycle, sampled at an edge of the wanted parity
  task automatic pulse_div_sync(int parity, bit honoured = 1);
    while (((cycle + 2) % 2) != longint'(parity)) begin
      @(posedge core_clk);
    end
    div_sync <= #(PIN_DELAY) 1'b1;
    if (honoured) begin
      div_anchor = cycle + 2;
      div_anchor_valid = 1;
      checks_quiet_until = cycle + 8;
    end else begin
      error_event(ERR_DIV_SYNC, cycle + 2);
    end
    @(posedge core_clk);
    div_sync <= #(PIN_DELAY) 1'b0;
  endtask

  // wait until the coming edge is (or is not) a slice edge
  task automatic align_slice(bit on_slice_edge);
    while (is_slice_edge(cycle + 2) != on_slice_edge) begin
      @(posedge core_clk);
    end
  endtask

  // latencies in slice cycles, drawn per line: a probe answer within 108 ns and a read within 218 ns of its probe
  function automatic void partners_default();
    u_snoop.probe_ready_percent = 100;
    u_snoop.delay_min = 25;
    u_snoop.delay_max = 57;
    u_snoop.lane1_alone_percent = 0;
    u_snoop.data_gap_max = 0;
    u_snoop.any_order = 0;
    u_slice0.latency_min = 20;
    u_slice0.latency_max = 45;
    u_slice1.latency_min = 30;
    u_slice1.latency_max = 55;
    u_slice2.latency_min = 15;
    u_slice2.latency_max = 57;
    u_slice3.latency_min = 35;
    u_slice3.latency_max = 57;
    u_slice0.in_order = 0;
    u_slice1.in_order = 0;
    u_slice2.in_order = 0;
    u_slice3.in_order = 0;
  endfunction

  // both partners answer from low to high slice cycles after the request, each slice in the order of its reads
  function automatic void partners_in_order(int low, int high);
    u_snoop.probe_ready_percent = 100;
    u_snoop.delay_min = low;
    u_snoop.delay_max = high;
    u_snoop.lane1_alone_percent = 0;
    u_snoop.data_gap_min = 0;
    u_snoop.data_gap_max = 0;
    u_slice0.latency_min = low;
    u_slice0.latency_max = high;
    u_slice1.latency_min = low;
    u_slice1.latency_max = high;
    u_slice2.latency_min = low;
    u_slice2.latency_max = high;
    u_slice3.latency_min = low;
    u_slice3.latency_max = high;
    u_slice0.in_order = 1;
    u_slice1.in_order = 1;
    u_slice2.in_order = 1;
    u_slice3.in_order = 1;
    slices_gap(0);
  endfunction

  function automatic void partners_fast();
    u_snoop.delay_min = 2;
    u_snoop.delay_max = 8;
    u_slice0.latency_min = 2;
    u_slice0.latency_max = 10;
    u_slice1.latency_min = 3;
    u_slice1.latency_max = 12;
    u_slice2.latency_min = 1;
    u_slice2.latency_max = 8;
    u_slice3.latency_min = 4;
    u_slice3.latency_max = 14;
  endfunction

  function automatic void slices_ready(int percent);
    u_slice0.ready_percent = percent;
    u_slice1.ready_percent = percent;
    u_slice2.ready_percent = percent;
    u_slice3.ready_percent = percent;
  endfunction

  function automatic void slices_gap(int gap);
    u_slice0.gap_max = gap;
    u_slice1.gap_max = gap;
    u_slice2.gap_max = gap;
    u_slice3.gap_max = gap;
  endfunction

  function automatic void slices_hold(bit hold);
    u_slice0.hold = hold;
    u_slice1.hold = hold;
    u_slice2.hold = hold;
    u_slice3.hold = hold;
  endfunction

  function automatic void release_row(int row);
    u_slice0.release_row(row);
    u_slice1.release_row(row);
    u_slice2.release_row(row);
    u_slice3.release_row(row);
  endfunction

  function automatic void release_all();
    for (int row = next_delivery; row < rows.size(); row++) begin
      release_row(row);
    end
  endfunction

  function automatic bit slices_hold_row(int row);
    return u_slice0.holds_row(row) || u_slice1.holds_row(row) || u_slice2.holds_row(row) || u_slice3.holds_row(row);
  endfunction

  function automatic void slices_errors(int single, int multi, int double_error, int mixed, int triple);
    u_slice0.error_single_percent = single;
    u_slice0.error_multi_single_percent = multi;
    u_slice0.error_double_percent = double_error;
    u_slice0.error_mixed_percent = mixed;
    u_slice0.error_triple_percent = triple;
    u_slice1.error_single_percent = single;
    u_slice1.error_multi_single_percent = multi;
    u_slice1.error_double_percent = double_error;
    u_slice1.error_mixed_percent = mixed;
    u_slice1.error_triple_percent = triple;
    u_slice2.error_single_percent = single;
    u_slice2.error_multi_single_percent = multi;
    u_slice2.error_double_percent = double_error;
    u_slice2.error_mixed_percent = mixed;
    u_slice2.error_triple_percent = triple;
    u_slice3.error_single_percent = single;
    u_slice3.error_multi_single_percent = multi;
    u_slice3.error_double_percent = double_error;
    u_slice3.error_mixed_percent = mixed;
    u_slice3.error_triple_percent = triple;
  endfunction

  function automatic void force_error(int channel, int kind);
    case (channel)
      0: u_slice0.forced_error.push_back(kind);
      1: u_slice1.forced_error.push_back(kind);
      2: u_slice2.forced_error.push_back(kind);
      default: u_slice3.forced_error.push_back(kind);
    endcase
  endfunction

  function automatic void force_mask(int channel, logic [575:0] mask);
    case (channel)
      0: u_slice0.forced_mask.push_back(mask);
      1: u_slice1.forced_mask.push_back(mask);
      2: u_slice2.forced_mask.push_back(mask);
      default: u_slice3.forced_mask.push_back(mask);
    endcase
  endfunction

  function automatic void inject_stale_beat(int channel, logic [7:0] tag, int shape);
    case (channel)
      0: u_slice0.inject_stale(tag, shape);
      1: u_slice1.inject_stale(tag, shape);
      2: u_slice2.inject_stale(tag, shape);
      default: u_slice3.inject_stale(tag, shape);
    endcase
  endfunction

  task automatic set_limits(int probes, int slots);
    apb_write(REG_PROBE_LIMIT, 32'(probes));
    apb_write(REG_SLOT_LIMIT, 32'(slots));
  endtask

  // rows delivered per 1000 core cycles over a window of edges
  task automatic throughput_window(string figure, int warmup, int length, int dirty_percent, int pitch, bit scattered = 0);
    longint start;
    longint finish;
    int tiles;
    logic [45:0] base;
    longint figure_value;
    window_cycles = 0;
    window_desc_stall = 0;
    window_row_idle = 0;
    window_ack_stall = 0;
    window_data_stall = 0;
    window_in_flight = 0;
    for (int c = 0; c < 4; c++) begin
      window_rsp_stall[c] = 0;
      window_rsp_busy[c] = 0;
    end
    start = cycle + longint'(warmup);
    finish = start + longint'(length);
    u_engine.window_start = start;
    u_engine.window_end = finish;
    u_engine.window_rows = 0;
    base = random_address();
    tiles = 0;
    while (cycle < finish) begin
      while (u_engine.queue.size() < 4) begin
        // scattered tiles each start at a random base and probe with invalidates
        if (scattered) begin
          request_tile(random_address(), 16'(pitch), 16, 0, dirty_percent);
        end else if (pitch > 0) begin
          request_tile(base + 46'(tiles % 64) + 46'(tiles / 64) * 46'(16 * pitch), 16'(pitch), 16, random_range(0, 1) == 1,
                       dirty_percent);
        end else begin
          random_tile(dirty_percent);
        end
        tiles++;
      end
      @(posedge core_clk);
    end
    figure_value = longint'(u_engine.window_rows) * 1000 / longint'(length);
    window_figure = figure_value;
    $display("window: descriptor waits %0d cycles, row output idle %0d cycles, %.1f rows owed on average, ack lanes held %0d slice cycles",
             window_desc_stall, window_row_idle, real'(window_in_flight) / real'(window_cycles), window_ack_stall);
    $display("window: beat 0 held by snp_data_ready on %0d of %0d slice edges", window_data_stall, length / 2);
    $display("window: response beats offered per slice cycle %.3f %.3f %.3f %.3f, held by rsp_ready %0d %0d %0d %0d",
             real'(window_rsp_busy[0]) * 2.0 / real'(length), real'(window_rsp_busy[1]) * 2.0 / real'(length),
             real'(window_rsp_busy[2]) * 2.0 / real'(length), real'(window_rsp_busy[3]) * 2.0 / real'(length),
             window_rsp_stall[0], window_rsp_stall[1], window_rsp_stall[2], window_rsp_stall[3]);
    $display("steady-state window: core edges %0d to %0d (%0d cycles, %.1f ns to %.1f ns), %0d rows", start, finish, length,
             real'(start) * period_ns, real'(finish) * period_ns, u_engine.window_rows);
    print_latencies(start, finish);
    $display("FIGURE %s %0d", figure, figure_value);
    if (figure == "rows_per_kcycle") begin
      $display("FIGURE window_start_ns %0d", longint'(real'(start) * period_ns));
      $display("FIGURE window_end_ns %0d", longint'(real'(finish) * period_ns));
    end
  endtask

  // partner latencies at the pins, in core cycles: probe to answer, read to last beat, probe to last beat
  function automatic void print_latencies(longint from_cycle, longint to_cycle);
    longint count;
    longint probe_sum;
    longint probe_max;
    longint slice_sum;
    longint slice_max;
    longint total_sum;
    longint total_max;
    longint answer_offer_max;
    longint data_offer_max;
    answer_offer_max = 0;
    data_offer_max = 0;
    count = 0;
    probe_sum = 0;
    probe_max = 0;
    slice_sum = 0;
    slice_max = 0;
    total_sum = 0;
    total_max = 0;
    foreach (rows[i]) begin
      if (rows[i].probed && rows[i].beats == 2 && rows[i].probe_cycle >= from_cycle && rows[i].probe_cycle < to_cycle) begin
        count++;
        probe_sum += rows[i].answer_cycle - rows[i].probe_cycle;
        slice_sum += rows[i].data_cycle - rows[i].read_cycle;
        total_sum += rows[i].data_cycle - rows[i].probe_cycle;
        probe_max = (rows[i].answer_cycle - rows[i].probe_cycle > probe_max) ? rows[i].answer_cycle - rows[i].probe_cycle : probe_max;
        slice_max = (rows[i].data_cycle - rows[i].read_cycle > slice_max) ? rows[i].data_cycle - rows[i].read_cycle : slice_max;
        total_max = (rows[i].data_cycle - rows[i].probe_cycle > total_max) ? rows[i].data_cycle - rows[i].probe_cycle : total_max;
        if (first_take(rows[i].answer_offer_cycle) - rows[i].probe_cycle > answer_offer_max) begin
          answer_offer_max = first_take(rows[i].answer_offer_cycle) - rows[i].probe_cycle;
        end
        if (first_take(rows[i].data_offer_cycle) - rows[i].read_cycle > data_offer_max) begin
          data_offer_max = first_take(rows[i].data_offer_cycle) - rows[i].read_cycle;
        end
      end
    end
    if (count > 0) begin
      $display("latency at the pins over %0d rows: probe to answer mean %.1f ns max %.1f ns, read to last beat mean %.1f ns max %.1f ns, probe to last beat mean %.1f ns max %.1f ns",
               count, real'(probe_sum) * period_ns / real'(count), real'(probe_max) * period_ns, real'(slice_sum) * period_ns / real'(count),
               real'(slice_max) * period_ns, real'(total_sum) * period_ns / real'(count), real'(total_max) * period_ns);
      $display("partner side, to the first edge that can take it: probe to answer max %.1f ns, read to beat 0 max %.1f ns",
               real'(answer_offer_max) * period_ns, real'(data_offer_max) * period_ns);
    end
  endfunction

  // A partner model drives a new answer or beat at a slice edge, so the block samples it first at the next slice edge.
  // Partner intervals end there, at the transfer that the block would make if it took everything when first offered.
  function automatic longint first_take(longint offer_cycle);
    return offer_cycle + 2;
  endfunction

  // means over the lines probed in a window, to the first edge that can take each answer and beat 1
  function automatic void offered_latencies(longint from_cycle, longint to_cycle, output longint count, output real probe_ns,
                                            output real total_ns);
    longint probe_sum;
    longint slice_sum;
    longint answer_offer;
    count = 0;
    probe_sum = 0;
    slice_sum = 0;
    foreach (rows[i]) begin
      if (rows[i].probed && rows[i].beats == 2 && rows[i].probe_cycle >= from_cycle && rows[i].probe_cycle < to_cycle) begin
        answer_offer = rows[i].dirty_answer ? rows[i].last_beat_offer_cycle : rows[i].answer_offer_cycle;
        count++;
        probe_sum += first_take(answer_offer) - rows[i].probe_cycle;
        slice_sum += first_take(rows[i].data_last_offer_cycle) - rows[i].read_cycle;
      end
    end
    probe_ns = (count > 0) ? real'(probe_sum) * period_ns / real'(count) : 0.0;
    total_ns = (count > 0) ? real'(probe_sum + slice_sum) * period_ns / real'(count) : 0.0;
  endfunction

  // the throughput window's lines against the latency limits, once every line has its data
  function automatic void check_latency_limits();
    longint count;
    real probe_ns;
    real total_ns;
    offered_latencies(u_engine.window_start, u_engine.window_end, count, probe_ns, total_ns);
    $display("latency to the first edge that can take the answer and beat 1, over %0d lines: probe round trip mean %.1f ns (limit %.0f ns), probe plus slice mean %.1f ns (limit %.0f ns)",
             count, probe_ns, PROBE_ROUND_TRIP_LIMIT_NS, total_ns, PROBE_SLICE_LIMIT_NS);
    if (count == 0) begin
      fail("no line was probed and answered in the window");
    end else if (probe_ns >= PROBE_ROUND_TRIP_LIMIT_NS || total_ns >= PROBE_SLICE_LIMIT_NS) begin
      fail($sformatf("latency means outside the conditions of the throughput figure: probe round trip %.1f ns (limit %.0f ns), probe plus slice %.1f ns (limit %.0f ns)",
                     probe_ns, PROBE_ROUND_TRIP_LIMIT_NS, total_ns, PROBE_SLICE_LIMIT_NS));
    end
  endfunction

  function automatic void print_activity();
    $display("channel reads %0d %0d %0d %0d, write beats %0d %0d %0d %0d, probes %0d, dirty answers %0d", u_slice0.reads,
             u_slice1.reads, u_slice2.reads, u_slice3.reads, u_slice0.writes, u_slice1.writes, u_slice2.writes, u_slice3.writes,
             u_snoop.probes_taken, u_snoop.dirty_answers);
    $display("oldest-line latency: %0d rows checked, worst %0d core cycles from the last beat at the pins (limit %0d)",
             latency_checks, latency_worst, OLDEST_LATENCY_LIMIT);
  endfunction

  // sustained throughput with 10% dirty lines and random tiles
  task automatic test_workload();
    max_cycles = 112000;
    power_up(0);
    throughput_window("rows_per_kcycle", 2000, 100000, 10, 0);
    wait_quiet();
    check_counters();
    check_err_status();
    check_first_err();
    check_status_idle();
    print_activity();
  endtask

  task automatic test_dirty();
    power_up(1);
    throughput_window("rows_per_kcycle_dirty", 1500, 6000, 100, 0);
    wait_quiet();
    check_counters();
    check_err_status();
    check_status_idle();
    print_activity();
  endtask

  task automatic test_pitch65();
    power_up(0);
    throughput_window("rows_per_kcycle_pitch65", 1500, 6000, 10, 65);
    wait_quiet();
    check_counters();
    check_err_status();
    check_status_idle();
    print_activity();
  endtask

  // the sustained throughput goal, judged after every other check of the run
  task automatic throughput_goal(string figure, int dirty_percent, int pitch, bit scattered, bit latency_limits = 0,
                                 int window = 60000);
    max_cycles = window + 12000;
    power_up(0);
    throughput_window(figure, 2000, window, dirty_percent, pitch, scattered);
    wait_quiet();
    check_counters();
    check_err_status();
    check_first_err();
    check_status_idle();
    print_activity();
    if (latency_limits) begin
      check_latency_limits();
    end
    if (window_figure < THROUGHPUT_GOAL) begin
      fail($sformatf("%s %0d, below the goal of %0d rows per 1000 core cycles", figure, window_figure, THROUGHPUT_GOAL));
    end
  endtask

  // a quarter of the lines dirty, which keeps the snoop data lane busy on nine slice edges in ten
  task automatic test_dirty25();
    partners_in_order(5, 20);
    throughput_goal("rows_per_kcycle_dirty25", 25, 0, 0);
  endtask

  task automatic test_dirty25_even();
    partners_in_order(5, 20);
    dirty_even = 1;
    dirty_credit = 0;
    throughput_goal("rows_per_kcycle_dirty25_even", 25, 0, 0);
  endtask

  // ready answers leave the snoop partner in random order, within its rule for one line
  task automatic test_dirty25_any_order();
    partners_in_order(5, 20);
    u_snoop.any_order = 1;
    throughput_goal("rows_per_kcycle_dirty25_any_order", 25, 0, 0);
  endtask

  // 16-row tiles of a 16 KB row pitch, each at a random base
  task automatic test_pitch256();
    throughput_goal("rows_per_kcycle_pitch256", 10, 256, 1);
  endtask

  // The delays below are one slice cycle short of the block's view, since it takes an answer or beat at the slice edge
  // after the one that drives it. A clean ack can then be taken 120 core cycles (106.7 ns) after its probe, and a
  // slice's beat 1 112 core cycles (99.6 ns) after its read, so with the queues on the response lanes both means sit
  // just under the latency limits.
  task automatic test_latency_limits();
    partners_in_order(54, 54);
    u_snoop.delay_min = 59;
    u_snoop.delay_max = 59;
    throughput_goal("rows_per_kcycle_latency_limits", 10, 0, 0, 1);
  endtask

  // the same traffic over a window four times as long, so that the figure varies less from seed to seed
  task automatic test_latency_limits_long();
    partners_in_order(54, 54);
    u_snoop.delay_min = 59;
    u_snoop.delay_max = 59;
    throughput_goal("rows_per_kcycle_latency_limits_long", 10, 0, 0, 1, 240000);
  endtask

  function automatic int burst_channel(int i);
    return ((i / 2) + (i % 2)) % 4;
  endfunction

  // release held responses and wait until their rows have all their data
  task automatic release_and_wait(int first, int last, int step);
    longint start;
    for (int row = first; row <= last; row += step) begin
      release_row(row);
    end
    start = cycle;
    for (int row = first; row <= last; row += step) begin
      while (rows[row].beats != 2) begin
        @(posedge core_clk);
        if (cycle - start > 2000) begin
          fail($sformatf("held %s never completed", row_name(row)));
        end
      end
    end
  endtask

  task automatic wait_reads(int first, int count);
    longint start;
    start = cycle;
    for (int row = first; row < first + count; row++) begin
      while (row >= rows.size() || !rows[row].read_issued) begin
        @(posedge core_clk);
        if (cycle - start > 3000) begin
          fail($sformatf("no read for row %0d", row));
        end
      end
    end
  endtask

  // the oldest line reaches the output within the limit, also when four channels fill one bank at one slice edge
  task automatic test_latency();
    int first;
    int group;
    int checks_before;
    power_up(1);
    partners_fast();
    for (int i = 0; i < 40; i++) begin
      request_tile(random_address(), 16'(random_range(0, 65535)), random_range(1, 3), random_range(0, 1) == 1, 25);
      wait_quiet(3000);
    end
    if (latency_checks < 40) begin
      fail($sformatf("only %0d isolated rows were checked for latency", latency_checks));
    end
    stall_exempt = 1;
    for (int iteration = 0; iteration < 12; iteration++) begin
      slices_hold(1);
      first = rows.size();
      for (int i = 0; i < 16; i++) begin
        request_tile(address_on_channel(2'(burst_channel(i))), 16'd0, 1, 1'b0, (iteration % 3 == 1) ? 50 : 0);
      end
      wait_reads(first, 16);
      // the group of four has even slots, one per channel, and its first row is the oldest at the burst
      if (rows[first].slot % 2 == 0) begin
        group = first;
        release_and_wait(first + 1, first + 7, 2);
      end else begin
        group = first + 1;
        release_and_wait(first, first, 1);
        while (next_delivery <= first) begin
          @(posedge core_clk);
        end
        release_and_wait(first + 2, first + 6, 2);
      end
      for (int i = 0; i < 4; i++) begin
        if (rows[group + 2 * i].slot % 2 != 0) begin
          note($sformatf("burst row %0d has odd slot %0d", group + 2 * i, rows[group + 2 * i].slot));
        end
      end
      wait_cycles(random_range(0, 1));
      checks_before = latency_checks;
      slices_hold(0);
      release_and_wait(group, group + 6, 2);
      for (int i = 1; i < 4; i++) begin
        if (rows[group + 2 * i].data_cycle != rows[group].data_cycle) begin
          fail($sformatf("burst rows did not complete on one slice edge (edges %0d and %0d)", rows[group].data_cycle,
                         rows[group + 2 * i].data_cycle));
        end
      end
      release_all();
      wait_quiet(4000);
      if (latency_checks == checks_before) begin
        fail("the burst's oldest row was not checked for latency");
      end
    end
    stall_exempt = 0;
    check_counters();
    check_err_status();
    print_activity();
  endtask

  // a mix of tile shapes under backpressure on every channel
  task automatic test_backpressure();
    int shape;
    logic [45:0] address;
    power_up(0);
    u_snoop.delay_min = 2;
    u_snoop.delay_max = 30;
    u_snoop.probe_ready_percent = 60;
    u_snoop.lane1_alone_percent = 30;
    u_snoop.data_gap_max = 3;
    u_slice0.latency_min = 1;
    u_slice0.latency_max = 25;
    u_slice1.latency_min = 5;
    u_slice1.latency_max = 30;
    u_slice2.latency_min = 1;
    u_slice2.latency_max = 12;
    u_slice3.latency_min = 10;
    u_slice3.latency_max = 40;
    slices_ready(65);
    slices_gap(3);
    u_engine.ready_percent = 60;
    u_engine.ready_burst = 30;
    for (int i = 0; i < 160; i++) begin
      shape = random_range(0, 5);
      address = random_address();
      case (shape)
        0: request_tile(address, 16'd0, random_range(1, 16), 1'b1, 30, random_range(0, 4));
        1: request_tile(address, 16'(1 << random_range(0, 10)), 16, random_range(0, 1) == 1, 30, random_range(0, 4));
        2: request_tile(address, 16'(random_range(1, 65535)), random_range(1, 16), random_range(0, 1) == 1, 30, 0);
        3: request_tile(address, 16'd1, 16, 1'b1, 30, 0);
        default: request_tile(address, 16'(random_range(1, 65535)), 16, 1'b0, 30, random_range(0, 2));
      endcase
      if (i % 40 == 20) begin
        // hold the engine long enough to fill every slot
        while (u_engine.queue.size() > 0) begin
          @(posedge core_clk);
        end
        u_engine.hold_rows = 1;
        wait_cycles(600);
        u_engine.hold_rows = 0;
      end
      while (u_engine.queue.size() > 6) begin
        @(posedge core_clk);
      end
    end
    wait_quiet(30000);
    check_counters();
    check_err_status();
    check_status_idle();
    print_activity();
  endtask

  task automatic ecc_single_row(int channel, int kind);
    force_error(channel, kind);
    request_tile(address_on_channel(2'(channel)), 16'd0, 1, 1'b0, 0);
    wait_quiet(3000);
    check_first_err();
    check_err_status();
    check_counters();
    clear_first_err();
    clear_err_status();
    check_first_err();
    check_err_status();
  endtask

  // corrected and uncorrectable codewords, their flags, counters and the first-error capture
  task automatic test_ecc();
    logic [45:0] address;
    logic [575:0] line;
    int position;
    power_up(1);
    partners_fast();
    ecc_single_row(2, 1);
    ecc_single_row(1, 3);
    ecc_single_row(0, 4);
    ecc_single_row(3, 2);
    ecc_single_row(2, 5);

    // one bit in error per row, over every data and check bit of every codeword
    for (int tile = 0; tile < LINE_W / 16; tile++) begin
      for (int i = 0; i < 16; i++) begin
        line = '0;
        line[16 * tile + i] = 1'b1;
        force_mask(tile % 4, line);
      end
      request_tile(address_on_channel(2'(tile % 4)), 16'd0, 16, 1'b0, 0);
    end
    wait_quiet();
    check_counters();
    check_err_status();
    check_first_err();
    clear_first_err();
    clear_err_status();

    // random errors in traffic, with dirty lines that carry an error of their own
    slices_errors(12, 6, 6, 3, 3);
    for (int i = 0; i < 70; i++) begin
      address = random_address();
      request_tile(address, 16'(random_range(1, 4096)), 16, 1'b1, 20);
      foreach (private_dirty[line_address]) begin
        if (random_range(1, 100) <= 3) begin
          line = private_dirty[line_address];
          position = random_range(0, 575);
          line[position] = ~line[position];
          private_dirty[line_address] = line;
        end
      end
      while (u_engine.queue.size() > 3) begin
        @(posedge core_clk);
      end
      if (i == 20) begin
        clear_first_err();
      end
      if (i == 30) begin
        check_first_err();
        check_counter(CNT_ROWS);
        check_counter(CNT_CORRECTED);
        check_counter(CNT_UNCORRECTABLE);
      end
      if (i == 40) begin
        apb_write(REG_ERR_STATUS, 32'h0000_0001);
        check_err_status();
        apb_write(REG_CORRECTED, 32'd0);
        check_counter(CNT_CORRECTED);
      end
    end
    wait_quiet();
    slices_errors(0, 0, 0, 0, 0);
    check_counters();
    check_err_status();
    check_first_err();
    print_activity();
  endtask

  // slice reset in mid-traffic: aborted rows, stale answers, first transfers on both phases
  task automatic test_reset_slice();
    power_up(0);
    u_snoop.delay_min = 4;
    u_snoop.delay_max = 30;
    u_slice0.latency_min = 4;
    u_slice0.latency_max = 30;
    u_slice1.latency_min = 8;
    u_slice1.latency_max = 40;
    u_slice2.latency_min = 2;
    u_slice2.latency_max = 25;
    u_slice3.latency_min = 10;
    u_slice3.latency_max = 45;
    u_snoop.data_gap_max = 2;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 12; i++) begin
        random_tile(30);
      end
      wait_cycles(random_range(150, 400));
      align_slice(k % 2 == 0);
      rst_slice_n <= #(PIN_DELAY) 1'b0;
      wait_cycles(30);
      check_register(REG_STATUS, 32'h0100_0000, 32'h0100_0000);
      if (k % 2 == 0) begin
        // offered during the reset, taken in the first cycle that the block allows
        random_tile(30);
      end
      wait_cycles(random_range(20, 60));
      align_slice(k < 2);
      rst_slice_n <= #(PIN_DELAY) 1'b1;
      if (k == 1) begin
        u_snoop.stale_acks.push_back(random_range(0, 127));
      end
      if (k == 3) begin
        u_slice2.inject_stale(8'(random_range(0, 255)), 0);
        u_slice1.inject_stale(8'(random_range(0, 255)), 1);
      end
      if (k % 2 == 1) begin
        wait_cycles(80);
        check_first_err();
        clear_first_err();
        for (int i = 0; i < 6; i++) begin
          random_tile(30);
        end
      end else begin
        wait_cycles(8);
      end
      wait_quiet();
      check_counters();
      check_err_status();
      check_first_err();
      clear_err_status();
      check_status_idle();
    end

    // a stale beat on each channel alone, as beat 0 and as a lone beat 1
    for (int c = 0; c < 4; c++) begin
      for (int shape = 0; shape < 2; shape++) begin
        inject_stale_beat(c, 8'(random_range(0, 255)), shape);
        wait_quiet();
        check_first_err();
        check_counter(CNT_PROTOCOL);
        check_err_status();
        clear_first_err();
        clear_err_status();
      end
    end
    check_counters();
    print_activity();
  endtask

  // expected register state after a reset of the cfg domain or of the block
  function automatic void registers_reset(longint at_cycle);
    ctrl_enable = 1'b1;
    probe_limit = 128;
    slot_limit = 256;
    enable_change_edge = at_cycle;
    reset_error_status(at_cycle);
  endfunction

  task automatic check_registers_reset();
    check_register(REG_CTRL, 32'd1);
    check_register(REG_PROBE_LIMIT, 32'd128);
    check_register(REG_SLOT_LIMIT, 32'd256);
  endtask

  // whole-block and cfg resets in mid-traffic, with a transfer in the first cycle after each
  task automatic test_reset_core();
    int accepted_before;
    longint release_edge;
    longint first_cfg_edge;
    logic [31:0] value;
    logic error;
    longint setup_end;
    longint access_end;
    power_up(1);
    u_snoop.delay_min = 4;
    u_snoop.delay_max = 30;
    u_slice0.latency_min = 4;
    u_slice0.latency_max = 30;
    u_slice2.latency_min = 4;
    u_slice2.latency_max = 30;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 10; i++) begin
        random_tile(20);
      end
      wait_cycles(random_range(200, 400));
      set_limits(100, 200);
      align_slice(k == 0);
      rst_core_n <= #(PIN_DELAY) 1'b0;
      wait_cycles(3);
      u_engine.queue.delete();
      if (u_engine.offering) begin
        u_engine.offering = 0;
      end
      registers_reset(cycle);
      random_tile(20);
      accepted_before = u_engine.descriptors_accepted;
      wait_cycles(12);
      align_slice(k == 1);
      release_edge = cycle + 2;
      rst_core_n <= #(PIN_DELAY) 1'b1;
      while (u_engine.descriptors_accepted == accepted_before) begin
        @(posedge core_clk);
        if (cycle - release_edge > 60) begin
          fail("no descriptor taken within 60 core cycles after rst_core_n");
        end
      end
      $display("descriptor taken %0d core cycles after rst_core_n was released", u_engine.accepted_cycle[$] - release_edge);
      wait_quiet();
      check_registers_reset();
      check_counters();
      check_err_status();
      check_first_err();
      check_status_idle();
    end

    for (int k = 0; k < 2; k++) begin
      set_limits(64, 100);
      apb_write(REG_CTRL, 32'd1);
      u_engine.push(random_address(), 16'd1, 5'd0, 1'b0, 8'(next_tile), 0);
      for (int i = 0; i < 12; i++) begin
        random_tile(20);
      end
      wait_cycles(random_range(100, 300));
      align_slice(k == 0);
      rst_cfg_n <= #(PIN_DELAY) 1'b0;
      accepted_before = u_engine.descriptors_accepted;
      wait_cycles(40);
      random_tile(20);
      align_slice(k == 1);
      release_edge = cycle + 2;
      rst_cfg_n <= #(PIN_DELAY) 1'b1;
      registers_reset(release_edge);
      first_cfg_edge = next_cfg_edge(release_edge);
      // the setup phase starts at the second cfg edge, when the synchronizer has let go
      while (cycle + 1 < first_cfg_edge) begin
        @(posedge core_clk);
      end
      apb_access(0, REG_PROBE_LIMIT, 32'd0, value, error, setup_end, access_end);
      if (setup_end != first_cfg_edge + 8) begin
        fail($sformatf("APB setup phase ended at edge %0d, expected %0d", setup_end, first_cfg_edge + 8));
      end
      if (value != 32'd128 || error) begin
        fail($sformatf("PROBE_LIMIT reads %0d (pslverr %0d) in the first access after rst_cfg_n", value, error));
      end
      wait_quiet();
      check_registers_reset();
      check_counters();
      check_err_status();
      check_first_err();
      check_status_idle();
    end
    print_activity();
  endtask

  // divider sync inside rst_core_n at both parities, outside reset, and in a slice-and-cfg reset
  task automatic test_divider();
    power_up(0);
    partners_fast();
    for (int i = 0; i < 4; i++) begin
      random_tile(20);
    end
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      rst_core_n <= #(PIN_DELAY) 1'b0;
      wait_cycles(4);
      registers_reset(cycle);
      pulse_div_sync((div_anchor % 2 == 0) ? (k % 2 == 0 ? 1 : 0) : (k % 2 == 0 ? 0 : 1));
      if (k == 2) begin
        // a longer pulse: the last sampled edge sets the phase
        div_sync <= #(PIN_DELAY) 1'b1;
        wait_cycles(2);
        div_anchor = cycle + 1;
        checks_quiet_until = cycle + 8;
        div_sync <= #(PIN_DELAY) 1'b0;
      end
      wait_cycles(6);
      rst_core_n <= #(PIN_DELAY) 1'b1;
      for (int i = 0; i < 4; i++) begin
        random_tile(20);
      end
      wait_quiet();
      check_counters();
      check_err_status();
    end

    // ignored outside reset, and with only the slice domain in reset
    pulse_div_sync(1, 0);
    wait_cycles(10);
    check_err_status();
    clear_err_status();
    check_err_status();
    rst_slice_n <= #(PIN_DELAY) 1'b0;
    wait_cycles(16);
    pulse_div_sync(0, 0);
    wait_cycles(16);
    rst_slice_n <= #(PIN_DELAY) 1'b1;
    wait_cycles(20);
    check_err_status();
    clear_err_status();

    // honoured with both divided domains in reset
    rst_slice_n <= #(PIN_DELAY) 1'b0;
    rst_cfg_n <= #(PIN_DELAY) 1'b0;
    wait_cycles(24);
    pulse_div_sync((div_anchor % 2 == 0) ? 1 : 0);
    wait_cycles(24);
    rst_slice_n <= #(PIN_DELAY) 1'b1;
    rst_cfg_n <= #(PIN_DELAY) 1'b1;
    registers_reset(cycle + 2);
    for (int i = 0; i < 6; i++) begin
      random_tile(20);
    end
    wait_quiet();
    check_counters();
    check_err_status();
    check_registers_reset();

    // reset synchronizers on scan_clk in shift mode
    shift_mode_reset(0);
    shift_mode_reset(1);
    print_activity();
  endtask

  function automatic bit slice_handshake_high();
    return snp_probe_valid != 2'b00 || snp_ack_ready || snp_data_ready || slc_req_valid[0] || slc_req_valid[1] || slc_req_valid[2] ||
           slc_req_valid[3] || slc_rsp_ready[0] || slc_rsp_ready[1] || slc_rsp_ready[2] || slc_rsp_ready[3];
  endfunction

  // Shift mode with core_clk stopped: a reset of the cfg domain takes effect at the second scan_clk edge and one of
  // the slice domain at the third, after its regional copy. Only outputs that the reset forces low are judged,
  // because on the netlist every other flop shifts chain data.
  task automatic shift_mode_reset(bit cfg_domain);
    wait_quiet();
    core_clock_stopped = 1;
    if (core_clk) begin
      @(negedge core_clk);
    end
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    if (cfg_domain ? !eng_desc_ready : !slice_handshake_high()) begin
      fail($sformatf("shift mode: no %s output is high before the reset, so the reset cannot be seen",
                     cfg_domain ? "eng_desc_ready" : "slice ready or valid"));
    end
    if (cfg_domain) begin
      rst_cfg_n = 1'b0;
    end else begin
      rst_slice_n = 1'b0;
    end
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge scan_clk);
      #1ns;
      if (edge_number >= 2 && cfg_domain && eng_desc_ready) begin
        fail($sformatf("shift mode: eng_desc_ready high at scan_clk edge %0d after rst_cfg_n fell", edge_number));
      end
      if (edge_number >= 3 && !cfg_domain && slice_handshake_high()) begin
        fail($sformatf("shift mode: a slice or snoop ready or valid output high at scan_clk edge %0d after rst_slice_n fell",
                       edge_number));
      end
    end

    // back to func through a reset of the whole block, which also sets the phase again
    rst_core_n = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_clock_stopped = 0;
    @(posedge core_clk);
    wait_cycles(2);
    registers_reset(cycle);
    power_up(cfg_domain);
    for (int i = 0; i < 4; i++) begin
      random_tile(20);
    end
    wait_quiet();
    check_counters();
    check_err_status();
    check_registers_reset();
  endtask

  // registers: reset values, limits, counters, error status and slave errors
  task automatic test_apb();
    logic [31:0] value;
    longint setup_end;
    int accepted_before;
    int probes_before;
    int answers_before;
    power_up(1);
    partners_fast();
    check_registers_reset();
    check_register(REG_STATUS, 32'd0);
    check_register(REG_ERR_STATUS, 32'd0);
    check_register(REG_FIRST_ERR, 32'd0);
    check_counters();

    // addresses outside the map
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01C : (i == 2) ? 12'h020 : (i == 3) ? 12'h03C :
                (i == 4) ? 12'h060 : (i == 5) ? 12'h100 : (i == 6) ? 12'h800 : 12'hFFC;
      apb_read(address, value, setup_end, 1);
      if (value != 32'd0) begin
        fail($sformatf("unmapped address %h reads %h", address, value));
      end
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
    check_registers_reset();

    // limit ranges
    apb_write(REG_PROBE_LIMIT, 32'd0, 1);
    apb_write(REG_PROBE_LIMIT, 32'd129, 1);
    apb_write(REG_PROBE_LIMIT, 32'd255, 1);
    apb_write(REG_SLOT_LIMIT, 32'd0, 1);
    apb_write(REG_SLOT_LIMIT, 32'd257, 1);
    apb_write(REG_SLOT_LIMIT, 32'd511, 1);
    check_registers_reset();
    apb_write(REG_PROBE_LIMIT, 32'd1);
    apb_write(REG_SLOT_LIMIT, 32'd1);
    check_register(REG_PROBE_LIMIT, 32'd1);
    check_register(REG_SLOT_LIMIT, 32'd1);
    random_tile(30);
    wait_quiet();
    apb_write(REG_PROBE_LIMIT, 32'd128);
    apb_write(REG_SLOT_LIMIT, 32'd256);
    check_registers_reset();
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'd0);

    // enable
    apb_write(REG_CTRL, 32'd0);
    accepted_before = u_engine.descriptors_accepted;
    random_tile(10);
    wait_cycles(200);
    if (u_engine.descriptors_accepted != accepted_before) begin
      fail("descriptor taken while CTRL.ENABLE is 0");
    end
    check_register(REG_CTRL, 32'd0);
    apb_write(REG_CTRL, 32'd1);
    wait_quiet();

    // descriptors with no rows or too many are dropped
    u_engine.push(random_address(), 16'd1, 5'd0, 1'b0, 8'(next_tile), 0);
    u_engine.push(random_address(), 16'd1, 5'd17, 1'b1, 8'(next_tile), 0);
    u_engine.push(random_address(), 16'd1, 5'd31, 1'b1, 8'(next_tile), 0);
    random_tile(10);
    wait_quiet();
    check_counters();
    check_err_status();
    clear_err_status();

    // tracker limit, with answers held back
    stall_exempt = 1;
    u_snoop.hold_answers = 1;
    u_snoop.answer_budget = 0;
    answers_before = answers_accepted;
    for (int i = 0; i < 3; i++) begin
      random_tile(20);
    end
    while (probes_outstanding < 48) begin
      @(posedge core_clk);
    end
    wait_cycles(40);
    check_register(REG_STATUS, 32'h0000_3030, 32'h01FF_FFFF);
    apb_write(REG_PROBE_LIMIT, 32'd4);
    probes_before = u_snoop.probes_taken;
    random_tile(20);
    wait_cycles(150);
    if (u_snoop.probes_taken != probes_before) begin
      fail("a probe was sent while the entries in use exceed PROBE_LIMIT");
    end
    while (u_snoop.probes_taken < probes_before + 16) begin
      if (u_snoop.answer_budget == 0 && cycle % 16 == 0) begin
        u_snoop.answer_budget = 1;
      end
      @(posedge core_clk);
      if (u_snoop.probes_taken > probes_before) begin
        if (probes_outstanding > 4) begin
          fail($sformatf("%0d probes outstanding with PROBE_LIMIT 4", probes_outstanding));
        end
        if (answers_accepted - answers_before < 45) begin
          fail($sformatf("new probe after only %0d of 48 answers", answers_accepted - answers_before));
        end
      end
      if (cycle > 30000) begin
        fail("tracker limit phase did not finish");
      end
    end
    u_snoop.answer_budget = 0;
    wait_cycles(60);
    check_register(REG_STATUS, 32'h0000_0404, 32'h0000_FFFF);
    u_snoop.hold_answers = 0;
    apb_write(REG_PROBE_LIMIT, 32'd128);
    wait_quiet();

    // slot limit, with responses held back
    apb_write(REG_SLOT_LIMIT, 32'd10);
    slices_hold(1);
    random_tile(20);
    random_tile(20);
    wait_cycles(300);
    check_register(REG_STATUS, 32'h0000_0A00, 32'h0001_FFFF);
    apb_write(REG_SLOT_LIMIT, 32'd21);
    wait_cycles(300);
    check_register(REG_STATUS, 32'h0000_1500, 32'h0001_FFFF);
    slices_hold(0);
    release_all();
    wait_quiet();
    apb_write(REG_SLOT_LIMIT, 32'd256);
    stall_exempt = 0;
    check_status_idle();

    // counters read and cleared while they count
    slices_errors(30, 0, 0, 0, 0);
    for (int i = 0; i < 24; i++) begin
      random_tile(20);
    end
    wait_cycles(300);
    check_counter(CNT_ROWS);
    apb_write(REG_ROWS, 32'd0);
    check_counter(CNT_ROWS);
    apb_write(REG_ERR_STATUS, 32'h0000_0001);
    check_err_status();
    check_counter(CNT_CORRECTED);
    apb_write(REG_CORRECTED, 32'h1234_5678);
    check_counter(CNT_CORRECTED);
    check_counter(CNT_ROWS);
    apb_write(REG_FIRST_ERR, 32'h7FFF_FFFF);
    check_first_err();
    apb_write(REG_FIRST_ERR, 32'h8000_0000);
    wait_quiet();
    slices_errors(0, 0, 0, 0, 0);
    check_counters();
    check_err_status();
    check_first_err();
    for (int i = 0; i < COUNTERS; i++) begin
      apb_write(REG_ROWS + 12'(4 * i), 32'd0);
    end
    check_counters();
    print_activity();
  endtask

  // the cases that the protocol models found, replayed with their rules in place

  task automatic check_same_line(int first_row, int second_row, logic [575:0] value, string name);
    if (rows[first_row].expected_line != value || rows[second_row].expected_line != value) begin
      fail($sformatf("%s: rows %0d and %0d do not both carry the pulled line", name, first_row, second_row));
    end
  endtask

  task automatic protocol_cases();
    logic [45:0] address;
    logic [45:0] other;
    logic [575:0] first_value;
    logic [575:0] second_value;
    int first;
    int accepted_before;
    partners_fast();

    // old answer order: the later probe pulls the line, the earlier probe's clean ack waits for its beat 1
    for (int k = 0; k < 4; k++) begin
      address = random_address();
      first_value = random_line();
      private_dirty[address] = first_value;
      first = rows.size();
      u_snoop.forced_delay.push_back(12);
      u_snoop.forced_delay.push_back(2);
      u_snoop.data_gap_min = k;
      request_tile(address, 16'd0, 1, 1'b1, 0);
      request_tile(address, 16'd0, 1, 1'b1, 0);
      wait_quiet();
      if (!rows[first + 1].dirty_answer || rows[first].dirty_answer) begin
        fail("old answer order: the second probe did not take the dirty line");
      end
      check_same_line(first, first + 1, first_value, "old answer order");
    end
    u_snoop.data_gap_min = 0;

    // every answer held: two dirty answers for one line, the cache writing it again in between
    address = random_address();
    first_value = random_line();
    second_value = random_line();
    private_dirty[address] = first_value;
    first = rows.size();
    u_snoop.forced_delay.push_back(2);
    u_snoop.forced_delay.push_back(14);
    request_tile(address, 16'd0, 2, 1'b1, 0);
    while (private_dirty.exists(address)) begin
      @(posedge core_clk);
    end
    private_dirty[address] = second_value;
    wait_quiet();
    if (rows[first].expected_line != first_value || rows[first + 1].expected_line != second_value ||
        memory_line(address) != second_value) begin
      fail("every answer held: rows or slice do not hold the two written values in order");
    end

    // read issued behind a dirty ack: beat 1 of X and clean ack Y on one edge, one channel
    for (int k = 0; k < 4; k++) begin
      address = address_on_channel(2'(k));
      other = address_on_channel(2'(k));
      private_dirty[address] = random_line();
      u_snoop.forced_delay.push_back(4);
      u_snoop.forced_delay.push_back(5);
      request_tile(address, 16'd0, 1, 1'b1, 0);
      request_tile(other, 16'd0, 1, 1'b0, 0);
      wait_quiet();
    end

    // shared ready room: an ack offered to an empty port is taken within two slice edges
    for (int k = 0; k < 12; k++) begin
      first = rows.size();
      request_tile(random_address(), 16'd0, 1, random_range(0, 1) == 1, 0);
      wait_quiet(2000);
      if (rows[first].answer_cycle - rows[first].answer_offer_cycle > 4) begin
        fail($sformatf("shared ready room: ack offered at edge %0d to an idle port, taken at edge %0d", rows[first].answer_offer_cycle,
                       rows[first].answer_cycle));
      end
    end

    // ready without the next edge: beat 0 and a clean ack on one edge, two clean acks on the next
    for (int k = 0; k < 4; k++) begin
      u_snoop.data_gap_min = 2 + k;
      for (int i = 0; i < 4; i++) begin
        u_snoop.forced_delay.push_back(6);
      end
      address = random_address();
      private_dirty[address] = random_line();
      request_tile(address, 16'd0, 1, 1'b1, 0);
      request_tile(random_address(), 16'd0, 1, 1'b1, 0);
      request_tile(random_address(), 16'd0, 1, 1'b1, 0);
      request_tile(random_address(), 16'd0, 1, 1'b1, 0);
      wait_quiet();
    end

    // beat 1 behind FIFO room: clean acks fill up behind beat 0 while beat 1 is held back
    for (int k = 0; k < 3; k++) begin
      u_snoop.data_gap_min = 8 + 4 * k;
      first = rows.size();
      address = random_address();
      private_dirty[address] = random_line();
      u_snoop.forced_delay.push_back(4);
      for (int i = 0; i < 12; i++) begin
        u_snoop.forced_delay.push_back(5 + i / 2);
      end
      request_tile(address, 16'd0, 1, 1'b1, 0);
      request_tile(random_address(), 16'd1, 12, 1'b0, 0);
      wait_quiet();
      if (rows[first].answer_cycle - rows[first].last_beat_offer_cycle > 4) begin
        fail($sformatf("beat 1 behind FIFO room: beat 1 offered at edge %0d, taken at edge %0d", rows[first].last_beat_offer_cycle,
                       rows[first].answer_cycle));
      end
    end
    u_snoop.data_gap_min = 0;

    // probe staging kept through a reset: a slice reset in each cycle after an allocation
    for (int offset = 0; offset < 10; offset++) begin
      accepted_before = u_engine.descriptors_accepted;
      random_tile(30);
      while (u_engine.descriptors_accepted == accepted_before) begin
        @(posedge core_clk);
      end
      wait_cycles(offset);
      rst_slice_n <= #(PIN_DELAY) 1'b0;
      wait_cycles(16);
      rst_slice_n <= #(PIN_DELAY) 1'b1;
      wait_cycles(8);
      request_tile(random_address(), 16'(random_range(1, 99)), 4, 1'b1, 30);
      wait_quiet();
    end

    // free entry used in the cycle it is freed: two entries, answers as fast as the partner can
    apb_write(REG_PROBE_LIMIT, 32'd2);
    u_snoop.delay_min = 0;
    u_snoop.delay_max = 1;
    for (int i = 0; i < 4; i++) begin
      random_tile(30);
    end
    wait_quiet();
    apb_write(REG_PROBE_LIMIT, 32'd128);
    partners_fast();

    // dirty ack processed before beat 1: beat 1 late, clean acks of the same channel behind it
    for (int k = 0; k < 4; k++) begin
      u_snoop.data_gap_min = 6;
      address = address_on_channel(2'(k));
      private_dirty[address] = random_line();
      u_snoop.forced_delay.push_back(3);
      u_snoop.forced_delay.push_back(4);
      u_snoop.forced_delay.push_back(4);
      request_tile(address, 16'd0, 1, 1'b1, 0);
      request_tile(address_on_channel(2'(k)), 16'd0, 1, 1'b1, 0);
      request_tile(address_on_channel(2'(k)), 16'd0, 1, 1'b0, 0);
      wait_quiet();
    end
    u_snoop.data_gap_min = 0;
  endtask

  // every slot holds a written line, then the oldest arrives and eng_row_ready stays high
  task automatic test_peak();
    int first;
    power_up(0);
    partners_fast();
    stall_exempt = 1;
    slices_hold(1);
    first = rows.size();
    for (int i = 0; i < 17; i++) begin
      request_tile(random_address(), 16'(random_range(1, 65535)), 16, random_range(0, 1) == 1, 10);
    end
    wait_reads(first, SLOTS);
    wait_cycles(200);
    if (rows[first + SLOTS].read_issued || slots_waiting() != SLOTS) begin
      fail($sformatf("peak: %0d slots wait for data, expected all %0d", slots_waiting(), SLOTS));
    end
    release_and_wait(first + 1, first + SLOTS - 1, 1);
    wait_cycles(100);
    if (next_delivery != first) begin
      fail("peak: rows were delivered before the oldest line arrived");
    end
    peak_length = 64;
    peak_run = 0;
    slices_hold(0);
    release_all();
    wait_quiet();
    if (peak_length != 0 || peak_run < 64) begin
      fail($sformatf("peak: the run of rows ended after %0d cycles", peak_run));
    end
    stall_exempt = 0;
    check_counters();
    check_err_status();
    check_status_idle();
    print_activity();
  endtask

  // With SLOT_LIMIT slots in use, the read of the oldest row frees its slot at the core edge at which the next line
  // request can take it, and the request's probe is taken two or three core cycles later. The read is two core cycles
  // ahead of the output register, so with snp_probe_ready high the probe is taken at the edge from which the freed row
  // is on eng_row_*, or at the one after.
  task automatic slot_reuse_pass(int limit, int tiles, output int checked, output int on_slice_edge);
    int first;
    longint freed;
    longint taken;
    apb_write(REG_SLOT_LIMIT, 32'(limit));
    first = rows.size();
    for (int i = 0; i < tiles; i++) begin
      random_tile(0);
    end
    wait_quiet();
    checked = 0;
    on_slice_edge = 0;
    for (int row = first + limit; row < rows.size(); row++) begin
      freed = rows[row - limit].visible_cycle;

      // descriptor taken too late for its request to wait on the slot
      if (rows[row].accept_cycle > freed - 8) begin
        continue;
      end

      taken = rows[row].probe_cycle;
      if (!rows[row].probed || taken < freed || taken > freed + 1) begin
        fail($sformatf("slot_reuse: SLOT_LIMIT %0d, %s on eng_row_* from edge %0d, so the probe of %s must be taken at edge %0d or %0d, seen at %0d",
                       limit, row_name(row - limit), freed, row_name(row), freed, freed + 1, taken));
        return;
      end
      checked++;
      if (is_slice_edge(freed)) begin
        on_slice_edge++;
      end
    end
  endtask

  task automatic test_slot_reuse();
    int checked;
    int on_slice_edge;
    int total;
    int total_on_slice_edge;
    power_up(0);
    partners_fast();
    total = 0;
    total_on_slice_edge = 0;
    for (int limit = 1; limit <= 3; limit++) begin
      slot_reuse_pass(limit, 2, checked, on_slice_edge);
      total += checked;
      total_on_slice_edge += on_slice_edge;
    end
    apb_write(REG_SLOT_LIMIT, 32'd256);
    if (total < 60) begin
      fail($sformatf("slot_reuse: only %0d line requests waited on a slot", total));
    end
    // only a freed row on a slice edge tells a request at the read's edge from one a cycle later
    note($sformatf("slot_reuse: %0d probes taken within a core cycle of the freed row, %0d of those rows on a slice edge", total,
                   total_on_slice_edge));
    check_counters();
    check_err_status();
    check_status_idle();
  endtask

  // A snoop partner that offers an owed beat 1 together with the acks on its lanes, and nothing new until all of them
  // are taken. Acks of the dirty line's channel queue up behind its write-back while beat 1 is held back.
  task automatic test_bundle();
    logic [45:0] address;
    power_up(1);
    partners_fast();
    u_snoop.bundle_mode = 1;
    stall_limit = 1500;
    for (int i = 0; i < 24; i++) begin
      random_tile(30);
      while (u_engine.queue.size() > 3) begin
        @(posedge core_clk);
      end
    end
    wait_quiet(6000);
    $display("bundle: %0d bundles with beat 1 offered at once", u_snoop.bundles);

    u_snoop.data_gap_min = 20;
    u_snoop.data_gap_max = 20;
    for (int k = 0; k < 4; k++) begin
      address = address_on_channel(2'(k));
      private_dirty[address] = random_line();
      u_snoop.forced_delay.push_back(3);
      for (int i = 0; i < 40; i++) begin
        u_snoop.forced_delay.push_back(4 + i / 4);
      end
      request_tile(address, 16'd0, 1, 1'b1, 0);
      for (int i = 0; i < 40; i++) begin
        request_tile(address_on_channel(2'(k)), 16'd0, 1, 1'b0, (i % 8 == 3) ? 100 : 0);
      end
      wait_quiet(6000);
    end
    for (int i = 0; i < 12; i++) begin
      random_tile(30);
      while (u_engine.queue.size() > 3) begin
        @(posedge core_clk);
      end
    end
    wait_quiet(12000);
    $display("bundle: %0d bundles in all, beat 1 held back 20 slice cycles in the second part; acks refused on %0d slice edges while a beat 1 was owed",
             u_snoop.bundles, u_snoop.acks_refused_owed);
    u_snoop.bundle_mode = 0;
    u_snoop.data_gap_min = 0;
    u_snoop.data_gap_max = 0;
    stall_limit = 4000;
    check_counters();
    check_err_status();
    check_first_err();
    print_activity();
  endtask

  // The pass of this test is decided by the reset width check alone: a 1.2 ns pulse on rst_slice_n between two slice
  // edges in mid-traffic must be rejected by it, and the run fails if the pulse goes unnoticed. Such a pulse leaves the
  // block and its partners apart, so the whole block is reset at once and must carry traffic again.
  task automatic test_reset_pulse();
    power_up(0);
    u_snoop.delay_min = 4;
    u_snoop.delay_max = 30;
    for (int i = 0; i < 10; i++) begin
      random_tile(30);
    end
    wait_cycles(random_range(200, 400));
    if (rows_pending() == 0) begin
      fail("reset pulse: no traffic in flight");
    end
    align_slice(1);
    @(posedge core_clk);
    short_reset_expected = 1;
    short_resets = 0;
    // slice edges fall at 0 and 2 core periods from here
    fork
      begin
        #(half_ps * 3 / 5 * 1ps);
        rst_slice_n = 1'b0;
        #1200ps;
        rst_slice_n = 1'b1;
        #(half_ps * 2 / 5 * 1ps);
        rst_core_n = 1'b0;
      end
    join_none
    wait_cycles(4);
    short_reset_expected = 0;
    if (short_resets != 1) begin
      fail($sformatf("reset pulse: the width check caught %0d pulses, expected the one of 1.2 ns", short_resets));
    end else if (short_reset_width < 1.19 || short_reset_width > 1.21) begin
      fail($sformatf("reset pulse: caught a pulse of %.3f ns, expected 1.2 ns", short_reset_width));
    end
    wait_cycles(8);
    registers_reset(cycle);
    align_slice(0);
    rst_core_n <= #(PIN_DELAY) 1'b1;
    for (int i = 0; i < 6; i++) begin
      random_tile(30);
    end
    wait_quiet();
    check_registers_reset();
    check_counters();
    check_err_status();
    check_first_err();
    check_status_idle();
    print_activity();
  endtask

  // rst_core_n falls at a random point of a core cycle while a limit write and a descriptor are offered; a transfer at
  // the first edge after it is void, and the block must come out of reset with no trace of either
  task automatic test_reset_void();
    int kind;
    int void_before;
    int offset_ps;
    logic [11:0] address;
    power_up(0);
    partners_fast();
    for (int k = 0; k < 24; k++) begin
      kind = k % 3;
      for (int i = 0; i < 3; i++) begin
        random_tile(20);
      end
      wait_cycles(random_range(30, 150));
      address = (k % 2 == 0) ? REG_PROBE_LIMIT : REG_SLOT_LIMIT;
      u_apb.issue(1, address, 32'(random_range(2, 100)));
      random_tile(20);
      if (kind == 0) begin
        // the coming edge takes a descriptor
        do begin
          @(posedge core_clk);
          #(1ps);
        end while (!(eng_desc_valid && eng_desc_ready && rst_core_n));
      end else if (kind == 1) begin
        // the coming edge ends the access phase
        do begin
          @(posedge core_clk);
          #(1ps);
        end while (!(apb_psel && apb_penable && next_cfg_edge(cycle + 2) == cycle + 2));
      end else begin
        while (u_apb.state == 0) begin
          @(posedge core_clk);
        end
        wait_cycles(random_range(0, 7));
        #(1ps);
      end
      offset_ps = random_range(1, half_ps * 2 - 3);
      void_before = u_engine.void_descriptors;
      rst_core_n <= #(offset_ps * 1ps) 1'b0;
      wait_cycles(3);
      if (u_engine.void_descriptors != void_before) begin
        note($sformatf("descriptor taken at the first edge after rst_core_n (%0d ps into the cycle) is offered again",
                       offset_ps));
      end
      registers_reset(cycle);
      u_apb.results.delete();
      wait_cycles(random_range(4, 12));
      align_slice(k % 4 < 2);
      rst_core_n <= #(PIN_DELAY) 1'b1;
      random_tile(20);
      wait_quiet();
      check_registers_reset();
      check_register(REG_ERR_STATUS, 32'd0);
      check_register(REG_FIRST_ERR, 32'd0);
      check_counters();
      check_status_idle();
    end
    $display("reset void: %0d descriptors offered again after a void edge", u_engine.void_descriptors);
    print_activity();
  endtask

  // release a held row once the previous one has both beats in the block
  task automatic release_after(int row, int previous);
    while (rows[previous].beats < 2) begin
      @(posedge core_clk);
    end
    release_row(row);
  endtask

  // The line 128 slots younger than the oldest, in the same bank, waits behind older lines of that bank until it
  // enters channel 1's second line buffer, where its age is the counter's half range. The two counts of older lines
  // put that entry on either parity of core edge, so that in one run it comes one core cycle before the oldest line
  // completes on channel 0.
  task automatic test_bank_age();
    int first;
    int base;
    int oldest;
    int young;
    int stream;
    int older;
    int offset;
    int channel;
    int count;
    int alone_worst;
    int worst;
    int checked;
    int runs;
    power_up(1);
    partners_fast();

    // lone rows
    alone_worst = 0;
    for (int i = 0; i < 8; i++) begin
      first = rows.size();
      request_tile(address_on_channel(2'(i % 4)), 16'd0, 1, 1'b0, 0);
      wait_quiet(2000);
      if (!rows[first].latency_armed) begin
        fail($sformatf("bank age: lone row %0d was not checked for latency", first));
      end
      alone_worst = (rows[first].latency > alone_worst) ? rows[first].latency : alone_worst;
    end

    worst = 0;
    checked = 0;
    runs = 0;
    stream = 24;
    stall_exempt = 1;
    for (int variant = 0; variant < 2; variant++) begin
      older = 30 + variant;
      for (int delay = 18; delay <= 34; delay += 2) begin
        slices_hold(1);
        base = rows.size();
        oldest = base + stream;
        young = oldest + 128;
        count = stream + 129;

        // channels by offset from the oldest row
        for (int k = 0; k < count; k++) begin
          offset = k - stream;
          if (offset < 0) begin
            channel = k % 4;
          end else if (offset == 0) begin
            channel = 0;
          end else if (offset % 2 == 1) begin
            channel = 2;
          end else if (offset <= 2 * older) begin
            channel = (offset / 2) % 3 == 0 ? 0 : (offset / 2) % 3 == 1 ? 2 : 3;
          end else if (offset == 2 * older + 2 || offset >= 124) begin
            channel = 1;
          end else begin
            channel = 3;
          end
          request_tile(address_on_channel(2'(channel)), 16'd0, 1, 1'b0, 0);
        end
        wait_reads(base, count);

        // the stream is written, all but its first row
        release_and_wait(base + 1, base + stream - 1, 1);
        wait_cycles(40);

        // the stream's reads share the bank with the older lines, and channel 1 fills behind them
        release_row(base);
        for (int k = 2; k <= 2 * older; k += 2) begin
          release_row(oldest + k);
        end
        release_row(oldest + 126);
        release_after(oldest + 2 * older + 2, oldest + 126);
        release_after(oldest + 124, oldest + 2 * older + 2);
        release_after(young, oldest + 124);
        while (rows[young].beats < 2) begin
          @(posedge core_clk);
        end

        // the oldest line, one slice edge later in each run
        align_slice(1);
        wait_cycles(delay);
        release_row(oldest);
        while (next_delivery <= oldest) begin
          @(posedge core_clk);
        end
        runs++;
        if (rows[oldest].latency_armed) begin
          checked++;
          worst = (rows[oldest].latency > worst) ? rows[oldest].latency : worst;
          $display("bank age: oldest row %0d (slot %0d) %0d core cycles after row %0d (slot %0d), latency %0d, alone %0d",
                   oldest, rows[oldest].slot, rows[oldest].data_cycle - rows[young].data_cycle, young, rows[young].slot,
                   rows[oldest].latency, alone_worst);
          if (rows[oldest].latency != alone_worst) begin
            fail($sformatf("bank age: oldest row %0d took %0d core cycles with row %0d waiting for its bank, %0d alone",
                           oldest, rows[oldest].latency, young, alone_worst));
          end
        end
        slices_hold(0);
        release_all();
        wait_quiet();
      end
    end
    stall_exempt = 0;
    if (checked != runs) begin
      fail($sformatf("bank age: %0d of %0d oldest rows were checked for latency", checked, runs));
    end
    $display("bank age: worst latency %0d in %0d runs, %0d for a lone row", worst, runs, alone_worst);
    check_counters();
    check_err_status();
    print_activity();
  endtask

  // lines requested more than once: answers in either order, dirty against clean, two dirty answers
  task automatic test_collision();
    logic [45:0] address;
    power_up(0);
    partners_fast();
    u_snoop.data_gap_max = 3;

    // one line in every row of a tile, clean and dirty
    request_tile(random_address(), 16'd0, 16, 1'b0, 0);
    request_tile(random_address(), 16'd0, 16, 1'b1, 100);
    wait_quiet();

    // two descriptors on one line, answers forced into both orders, with and without a dirty copy
    for (int k = 0; k < 8; k++) begin
      address = random_address();
      u_snoop.forced_delay.push_back(k % 2 == 0 ? 30 : 2);
      u_snoop.forced_delay.push_back(k % 2 == 0 ? 2 : 30);
      request_tile(address, 16'd0, 1, 1'b1, (k < 4) ? 100 : 0);
      request_tile(address, 16'd0, 1, 1'b0, 0);
      wait_quiet();
    end

    // a clean answer that must wait for the dirty answer's beats
    for (int k = 0; k < 8; k++) begin
      address = random_address();
      u_snoop.forced_delay.push_back(3);
      u_snoop.forced_delay.push_back(3 + k % 3);
      u_snoop.data_gap_max = k;
      request_tile(address, 16'd0, 2, 1'b1, 100);
      wait_quiet();
    end
    u_snoop.data_gap_max = 3;

    // two dirty answers for one line: the cores write it again after the first probe
    for (int k = 0; k < 6; k++) begin
      address = random_address();
      u_snoop.forced_delay.push_back(2);
      u_snoop.forced_delay.push_back(2 + 2 * k);
      private_dirty[address] = random_line();
      request_tile(address, 16'd0, 2, 1'b1, 0);
      while (private_dirty.exists(address)) begin
        @(posedge core_clk);
      end
      private_dirty[address] = random_line();
      wait_quiet();
    end

    // a small pool of lines under random tiles, rewritten at random times
    address = random_address();
    for (int i = 0; i < 60; i++) begin
      request_tile(address + 46'(random_range(0, 7)), 16'(random_range(0, 2)), random_range(1, 16), random_range(0, 1) == 1, 0);
      for (int w = 0; w < 3; w++) begin
        if (random_range(1, 100) <= 40) begin
          private_dirty[address + 46'(random_range(0, 9))] = random_line();
        end
      end
      while (u_engine.queue.size() > 2) begin
        @(posedge core_clk);
      end
      wait_cycles(random_range(0, 20));
    end
    wait_quiet();
    check_counters();
    check_err_status();

    protocol_cases();
    check_counters();
    check_err_status();
    print_activity();
  endtask

  // an entry with no probe outstanding, preferring the given one
  function automatic int entry_not_in_use(int preferred);
    int entry;
    if (preferred >= 0 && id_row[preferred] == -1) begin
      return preferred;
    end
    entry = random_range(0, ENTRIES - 1);
    while (id_row[entry] != -1) begin
      entry = (entry + 1) % ENTRIES;
    end
    return entry;
  endfunction

  // A dirty answer on an entry not in use, whose beat 1 comes only after its beat 0 was dropped and its line buffer
  // freed. Dirty lines held back until then take the buffers again, and their write beats must match their own lines.
  task automatic test_stale_dirty();
    int entry;
    int previous_entry;
    int channel;
    logic [45:0] address;
    power_up(1);
    partners_fast();
    u_snoop.data_gap_min = 2;
    u_snoop.data_gap_max = 5;
    previous_entry = -1;
    for (int round = 0; round < 4; round++) begin
      // the last round backs up one channel so that every line buffer is held at once
      if (round == 3) begin
        slices_ready(15);
      end
      u_snoop.hold_answers = 1;
      u_snoop.answer_budget = 0;
      channel = random_range(0, 3);
      for (int i = 0; i < 12; i++) begin
        address = (round == 3) ? address_on_channel(2'(channel)) : random_address();
        request_tile(address, 16'd0, 1, random_range(0, 1) == 1, (i % 3 == 2) ? 0 : 100);
      end

      // every line request probed, so an entry with no probe outstanding is not in use
      while (u_engine.queue.size() > 0 || u_engine.offering || next_probe < rows.size()) begin
        @(posedge core_clk);
      end
      entry = entry_not_in_use((round % 2 == 1) ? previous_entry : -1);
      u_snoop.stale_line_gap = 6 + 3 * round;
      u_snoop.stale_lines.push_back(entry);
      while (u_snoop.stale_lines_taken <= round) begin
        @(posedge core_clk);
      end
      u_snoop.hold_answers = 0;
      wait_quiet();
      slices_ready(100);
      previous_entry = rows[rows.size() - 1].entry;

      check_counter(CNT_PROTOCOL);
      check_err_status();
      check_first_err();
      clear_first_err();
      clear_err_status();
    end
    $display("stale dirty: %0d stale answers, beat 1 held back 6 to 15 slice cycles", u_snoop.stale_lines_taken);
    u_snoop.data_gap_min = 0;
    u_snoop.data_gap_max = 0;
    check_counters();
    check_status_idle();
    print_activity();
  endtask

  // runs the tests named in +test=, separated by commas, one after the other
  task automatic run_tests(string names);
    string name;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        test_name = name;
        test_start_cycle = cycle;
        max_cycles = 40000;
        $display("test %s seed %0d core period %.4f ns", name, seed, period_ns);
        case (name)
          "workload": test_workload();
          "dirty": test_dirty();
          "pitch65": test_pitch65();
          "dirty25": test_dirty25();
          "dirty25_even": test_dirty25_even();
          "dirty25_any_order": test_dirty25_any_order();
          "pitch256": test_pitch256();
          "latency_limits": test_latency_limits();
          "latency_limits_long": test_latency_limits_long();
          "latency": test_latency();
          "bank_age": test_bank_age();
          "backpressure": test_backpressure();
          "ecc": test_ecc();
          "reset_slice": test_reset_slice();
          "reset_pulse": test_reset_pulse();
          "reset_core": test_reset_core();
          "reset_void": test_reset_void();
          "divider": test_divider();
          "apb": test_apb();
          "collision": test_collision();
          "peak": test_peak();
          "slot_reuse": test_slot_reuse();
          "bundle": test_bundle();
          "stale_dirty": test_stale_dirty();
          default: fail($sformatf("unknown test %s", name));
        endcase
        partners_default();
        dirty_even = 0;
      end
    end
  endtask

  initial begin
    string names;
    scoreboard_init();
    u_engine.engine_init();
    u_snoop.snoop_init();
    u_slice0.slice_init();
    u_slice1.slice_init();
    u_slice2.slice_init();
    u_slice3.slice_init();
    u_apb.apb_init();
    rst_core_n = 1'b0;
    rst_slice_n = 1'b0;
    rst_cfg_n = 1'b0;
    div_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    div_anchor = 0;
    div_anchor_valid = 0;
    phase_previous = 0;
    cfg_phase_history = '0;
    checks_quiet_until = 0;
    slice_outputs_previous = '0;
    cfg_outputs_previous = '0;
    partner_in_reset = 1;
    core_in_reset = 0;
    core_pin_high = 0;
    slice_pin_high = 0;
    cfg_pin_high = 0;
    core_assert_edge = 0;
    slice_assert_edge = 0;
    cfg_assert_edge = 0;
    core_free_edge = 0;
    slice_free_edge = 0;
    cfg_free_edge = 0;
    ctrl_enable = 1'b1;
    probe_limit = 128;
    slot_limit = 256;
    limits_lowered = 0;
    enable_change_edge = 0;
    next_tile = 0;
    dirty_even = 0;
    dirty_credit = 0;
    last_slice_edge = 0;
    last_cfg_edge = 0;
    window_cycles = 0;
    window_desc_stall = 0;
    window_row_idle = 0;
    window_ack_stall = 0;
    window_data_stall = 0;
    window_figure = 0;
    window_in_flight = 0;
    for (int c = 0; c < 4; c++) begin
      window_rsp_stall[c] = 0;
      window_rsp_busy[c] = 0;
    end
    max_cycles = 40000;
    test_start_cycle = 0;
    stall_limit = 4000;
    stall_exempt = 0;
    core_reset_at_edge = 1;
    slice_reset_fall = 0.0;
    cfg_reset_fall = 0.0;
    short_reset_expected = 0;
    short_resets = 0;
    short_reset_width = 0.0;
    peak_length = 0;
    peak_run = 0;
    peak_start = 0;
    seed = 1;
    phase_check = !$test$plusargs("no_phase_check");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    names = "workload";
    void'($value$plusargs("test=%s", names));
    partners_default();
    run_tests(names);
    if (error_count == 0) begin
      $display("run ends at core edge %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
