`timescale 1ns / 1ps

`ifdef CLOCK_PROBES
`include "clock_probes.svh"
`endif
`ifndef SLICE_CLOCK
`define SLICE_CLOCK dut.u_clock_reset.slice_clk
`endif
`ifndef CFG_CLOCK
`define CFG_CLOCK dut.u_clock_reset.cfg_clk
`endif

module divider_sync_tb;

  `include "tsp_ports.svh"

  int sync_edge;
  int release_edge;
  int slice_reset_edge;
  int slice_reset_cycles;
  int slice_sync_edge;
  int cfg_reset_edge;
  int cfg_reset_cycles;
  int cfg_sync_edge;
  int both_reset_edge;
  int both_reset_cycles;
  int both_sync_edge;
  int last_edge;
  string vcd_file;

  int edge_count;
  realtime core_rise;
  realtime core_fall;
  realtime slice_rise;
  realtime slice_fall;
  realtime cfg_rise;
  realtime cfg_fall;
  realtime previous_row;
  int stray_edges;
  logic sampled_sync;
  logic slice_level;
  logic cfg_level;

  // a space ends the probe's name, which may be an escaped identifier
  wire slice_clk = `SLICE_CLOCK ;
  wire cfg_clk = `CFG_CLOCK ;

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.444;
      core_clk = 1'b1;
      #0.445;
      core_clk = 1'b0;
    end
  end

  // edge times
  always @(posedge core_clk) begin
    core_rise = $realtime;
    sampled_sync = div_sync;
  end

  always @(negedge core_clk) begin
    core_fall = $realtime;
  end

  always @(posedge slice_clk) begin
    slice_rise = $realtime;
  end

  always @(negedge slice_clk) begin
    slice_fall = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_rise = $realtime;
  end

  always @(negedge cfg_clk) begin
    cfg_fall = $realtime;
  end

  // power-up sequence, then a slice reset and a cfg reset each with a div_sync pulse that must be ignored, then
  // both divided domains in reset with a pulse that moves the phase; one row per core cycle read 100 ps before
  // the next edge
  initial begin
    sync_edge = 8;
    release_edge = 16;
    slice_reset_edge = 24;
    slice_reset_cycles = 10;
    slice_sync_edge = 29;
    cfg_reset_edge = 40;
    cfg_reset_cycles = 16;
    cfg_sync_edge = 49;
    both_reset_edge = 64;
    both_reset_cycles = 16;
    both_sync_edge = 75;
    last_edge = 100;
    vcd_file = "";
    void'($value$plusargs("sync_edge=%d", sync_edge));
    void'($value$plusargs("release_edge=%d", release_edge));
    void'($value$plusargs("slice_reset_edge=%d", slice_reset_edge));
    void'($value$plusargs("slice_reset_cycles=%d", slice_reset_cycles));
    void'($value$plusargs("slice_sync_edge=%d", slice_sync_edge));
    void'($value$plusargs("cfg_reset_edge=%d", cfg_reset_edge));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    void'($value$plusargs("cfg_sync_edge=%d", cfg_sync_edge));
    void'($value$plusargs("both_reset_edge=%d", both_reset_edge));
    void'($value$plusargs("both_reset_cycles=%d", both_reset_cycles));
    void'($value$plusargs("both_sync_edge=%d", both_sync_edge));
    void'($value$plusargs("last_edge=%d", last_edge));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, divider_sync_tb.core_clk, divider_sync_tb.slice_clk, divider_sync_tb.cfg_clk,
                divider_sync_tb.div_sync, divider_sync_tb.rst_core_n, divider_sync_tb.rst_slice_n,
                divider_sync_tb.rst_cfg_n, divider_sync_tb.div_slice_phase, divider_sync_tb.div_cfg_phase);
    end

    drive_idle_inputs();
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_slice_n = 1'b0;
    rst_cfg_n = 1'b0;
    edge_count = 0;
    stray_edges = 0;
    slice_rise = -1.0;
    cfg_rise = -1.0;
    slice_fall = -1.0;
    cfg_fall = -1.0;
    previous_row = 0.0;

    $display("columns: edge div_sync rst_core_n rst_slice_n rst_cfg_n core_high_ps slice_clk slice_high_ps cfg_clk cfg_high_ps div_slice_phase div_cfg_phase");
    forever begin
      @(posedge core_clk);
      edge_count++;
      #0.1;
      slice_level = slice_clk;
      cfg_level = cfg_clk;
      div_sync = edge_count == sync_edge || edge_count == slice_sync_edge || edge_count == cfg_sync_edge ||
                 edge_count == both_sync_edge;
      if (edge_count == release_edge) begin
        rst_core_n = 1'b1;
        rst_slice_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
      if (edge_count == slice_reset_edge || edge_count == both_reset_edge) begin
        rst_slice_n = 1'b0;
      end
      if (edge_count == slice_reset_edge + slice_reset_cycles || edge_count == both_reset_edge + both_reset_cycles) begin
        rst_slice_n = 1'b1;
      end
      if (edge_count == cfg_reset_edge || edge_count == both_reset_edge) begin
        rst_cfg_n = 1'b0;
      end
      if (edge_count == cfg_reset_edge + cfg_reset_cycles || edge_count == both_reset_edge + both_reset_cycles) begin
        rst_cfg_n = 1'b1;
      end
      #0.689;
      $display("row %0d %b %b %b %b %0d %b %0d %b %0d %b %b", edge_count, sampled_sync, rst_core_n, rst_slice_n, rst_cfg_n,
               int'((core_fall - core_rise) * 1000),
               slice_level, slice_level === 1'b1 ? int'((slice_fall - slice_rise) * 1000) : 0,
               cfg_level, cfg_level === 1'b1 ? int'((cfg_fall - cfg_rise) * 1000) : 0,
               div_slice_phase, div_cfg_phase);
      // a divided rising edge since the last row that is not at this core edge
      if ((slice_rise > previous_row && slice_rise != core_rise) || (cfg_rise > previous_row && cfg_rise != core_rise) ||
          (slice_level === 1'b1 && slice_rise != core_rise) || (cfg_level === 1'b1 && cfg_rise != core_rise)) begin
        stray_edges++;
      end
      previous_row = $realtime;
      if (slice_clk !== 1'b0 || cfg_clk !== 1'b0) begin
        $display("unknown or high divided clock at the end of the cycle from edge %0d: slice_clk %b cfg_clk %b", edge_count,
                 slice_clk, cfg_clk);
      end
      if (edge_count == last_edge) begin
        $display("DIVIDER SYNC DONE %0d edges, %0d divided edges off a core edge", edge_count, stray_edges);
        $finish;
      end
    end
  end

endmodule
