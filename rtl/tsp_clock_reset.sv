module tsp_clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_slice_n,
  input  logic rst_cfg_n,
  input  logic div_sync,
  output logic core_clk_g,
  output logic slice_clk,
  output logic cfg_clk,
  output logic core_rst_descriptor,
  output logic core_rst_slots,
  output logic core_rst_delivery,
  output logic core_rst_write,
  output logic [3:0] core_rst_gather,
  output logic core_rst_probe,
  output logic core_rst_status,
  output logic slice_rst,
  output logic slice_rst_engine,
  output logic slice_rst_probe,
  output logic slice_rst_snoop,
  output logic [3:0] slice_rst_request,
  output logic [3:0] slice_rst_response,
  output logic slice_rst_reorder,
  output logic cfg_rst,
  output logic slice_first,
  output logic cfg_first,
  output logic div_slice_phase,
  output logic div_cfg_phase,
  output logic div_sync_error
);

  localparam int CORE_REGIONS = 10;
  localparam int SLICE_REGIONS = 13;

  logic [1:0] phase;
  logic       slice_enable;
  logic       cfg_enable;
  logic       sync_allowed;
  logic       core_sync_rst;
  logic [CORE_REGIONS-1:0] core_copy_n;
  logic       slice_sync_rst;
  logic [SLICE_REGIONS-1:0] slice_copy_n;

  // root mux
  tsp_clock_mux u_root_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clk_g)
  );

  // divider phase
  // no reset: only div_sync clears the counter, and only while both divided domains are held in reset
  assign sync_allowed = slice_rst & cfg_rst;
  assign div_sync_error = div_sync & ~sync_allowed;

  always_ff @(posedge core_clk_g) begin
    if (div_sync & sync_allowed) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slice_enable = phase[0];
  assign cfg_enable = phase[1] & phase[0];

  always_ff @(posedge core_clk_g) begin
    div_slice_phase <= phase[0];
    div_cfg_phase <= phase[1] & phase[0];
  end

  assign slice_first = div_slice_phase;
  assign cfg_first = div_cfg_phase;

  // divider gates
  tsp_clock_gate u_slice_gate (
    .clock       (core_clk_g),
    .enable      (slice_enable),
    .test_enable (test_mode),
    .gated_clock (slice_clk)
  );

  tsp_clock_gate u_cfg_gate (
    .clock       (core_clk_g),
    .enable      (cfg_enable),
    .test_enable (test_mode),
    .gated_clock (cfg_clk)
  );

  // reset synchronizers
  // rst_slice_n and rst_cfg_n are sampled as data, so both their edges reach the logic on a clock edge of their domain
  tsp_reset_sync u_core_reset_sync (
    .clock    (core_clk_g),
    .clear_n  (rst_core_n),
    .sample_n (1'b1),
    .reset    (core_sync_rst)
  );

  // core reset copies, one per region
  // no flop drives the core reset across the die. The copies share data, clock and clear, so every region leaves reset
  // on the same core edge, one edge after the synchronizer, and the keep attribute stops synthesis from merging them.
  for (genvar k = 0; k < CORE_REGIONS; k++) begin : g_core_reset_copy
    (* keep *)
    always_ff @(posedge core_clk_g or negedge rst_core_n) begin
      if (!rst_core_n) begin
        core_copy_n[k] <= 1'b0;
      end else begin
        core_copy_n[k] <= ~core_sync_rst;
      end
    end
  end

  assign core_rst_descriptor = ~core_copy_n[0];
  assign core_rst_slots = ~core_copy_n[1];
  assign core_rst_delivery = ~core_copy_n[2];
  assign core_rst_write = ~core_copy_n[3];
  assign core_rst_gather = ~core_copy_n[7:4];
  assign core_rst_probe = ~core_copy_n[8];
  assign core_rst_status = ~core_copy_n[9];

  tsp_reset_sync u_slice_reset_sync (
    .clock    (slice_clk),
    .clear_n  (rst_core_n),
    .sample_n (rst_slice_n),
    .reset    (slice_sync_rst)
  );

  // slice reset copies, one per region
  // no flop drives the slice reset across the die. The copies share data, clock and clear, so they enter and leave reset
  // on the same slice edge, and the keep attribute stops synthesis from merging them back into one flop.
  for (genvar k = 0; k < SLICE_REGIONS; k++) begin : g_slice_reset_copy
    (* keep *)
    always_ff @(posedge slice_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slice_copy_n[k] <= 1'b0;
      end else begin
        slice_copy_n[k] <= ~slice_sync_rst;
      end
    end
  end

  assign slice_rst = ~slice_copy_n[0];
  assign slice_rst_engine = ~slice_copy_n[1];
  assign slice_rst_probe = ~slice_copy_n[2];
  assign slice_rst_snoop = ~slice_copy_n[3];
  assign slice_rst_reorder = ~slice_copy_n[4];
  assign slice_rst_request = ~slice_copy_n[8:5];
  assign slice_rst_response = ~slice_copy_n[12:9];

  tsp_reset_sync u_cfg_reset_sync (
    .clock    (cfg_clk),
    .clear_n  (rst_core_n),
    .sample_n (rst_cfg_n),
    .reset    (cfg_rst)
  );

endmodule
