module tsp_snoop_port
  import tsp_pkg::*;
(
  input  logic                   slice_clk,
  input  logic                   slice_rst,
  output logic [1:0]             snp_probe_valid,
  input  logic                   snp_probe_ready,
  output logic [1:0]             snp_probe_pull,
  output logic [ADDR_W-1:0]      snp_probe_addr_0,
  output logic [ADDR_W-1:0]      snp_probe_addr_1,
  output logic [ID_W-1:0]        snp_probe_id_0,
  output logic [ID_W-1:0]        snp_probe_id_1,
  input  logic [1:0]             snp_ack_valid,
  output logic                   snp_ack_ready,
  input  logic [ID_W-1:0]        snp_ack_id_0,
  input  logic [ID_W-1:0]        snp_ack_id_1,
  input  logic                   snp_data_valid,
  output logic                   snp_data_ready,
  input  logic [ID_W-1:0]        snp_data_id,
  input  logic                   snp_data_beat,
  input  logic [BEAT_W-1:0]      snp_data,
  input  logic [1:0]             offer_valid,
  input  logic [1:0]             offer_pull,
  input  logic [1:0][ADDR_W-1:0] offer_addr,
  input  logic [1:0][ID_W-1:0]   offer_id,
  output logic [1:0]             probe_loaded,
  output logic [1:0]             probe_sent,
  output logic [1:0]             ack_valid,
  output logic [1:0][ID_W-1:0]   ack_id,
  output logic                   data_valid,
  output logic [ID_W-1:0]        data_id,
  output logic                   data_beat,
  output logic [BEAT_W-1:0]      data,
  output logic                   ack_ready_now,
  output logic                   data_ready_now,
  input  logic                   ack_ready_next,
  input  logic                   data_ready_next
);

  logic [1:0] probe_valid;
  logic       probe_load;
  logic       ack_ready;
  logic       data_ready;
  logic       beat_owed;
  logic       beat_owed_next;

  // the flops still hold their last values in the first reset cycle, so the reset level masks them
  assign snp_probe_valid = probe_valid & {2{~slice_rst}};
  assign snp_ack_ready = ack_ready & ~slice_rst;
  assign snp_data_ready = data_ready & ~slice_rst;

  // probe lanes
  assign probe_load = ~probe_valid[0] | snp_probe_ready;

  always_ff @(posedge slice_clk) begin
    if (slice_rst) begin
      probe_valid <= '0;
      probe_loaded <= '0;
      probe_sent <= '0;
    end else begin
      if (probe_load) begin
        probe_valid <= offer_valid;
        probe_loaded <= {offer_valid[1], offer_valid[0] & ~offer_valid[1]};
      end else begin
        probe_loaded <= '0;
      end
      if (probe_valid[0] & snp_probe_ready) begin
        probe_sent <= {probe_valid[1], ~probe_valid[1]};
      end else begin
        probe_sent <= '0;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (probe_load & offer_valid[0]) begin
      snp_probe_pull[0] <= offer_pull[0];
      snp_probe_addr_0 <= offer_addr[0];
      snp_probe_id_0 <= offer_id[0];
    end
    if (probe_load & offer_valid[1]) begin
      snp_probe_pull[1] <= offer_pull[1];
      snp_probe_addr_1 <= offer_addr[1];
      snp_probe_id_1 <= offer_id[1];
    end
  end

  // ack and data lanes
  // the core side decides the data ready before it has seen this edge's beat, so a beat 1 owed after this edge keeps
  // the data lane open here. Beat 1 needs no answer entry, because its half of the line buffer was taken with beat 0.
  assign beat_owed_next = (snp_data_valid & data_ready) ? ~snp_data_beat : beat_owed;

  always_ff @(posedge slice_clk) begin
    if (slice_rst) begin
      ack_ready <= 1'b0;
      data_ready <= 1'b0;
      beat_owed <= 1'b0;
      ack_valid <= '0;
      data_valid <= 1'b0;
    end else begin
      ack_ready <= ack_ready_next;
      data_ready <= data_ready_next | beat_owed_next;
      beat_owed <= beat_owed_next;
      ack_valid <= snp_ack_valid & {2{ack_ready}};
      data_valid <= snp_data_valid & data_ready;
    end
  end

  // payload, qualified by the valid flops
  always_ff @(posedge slice_clk) begin
    ack_id[0] <= snp_ack_id_0;
    ack_id[1] <= snp_ack_id_1;
    data_id <= snp_data_id;
    data_beat <= snp_data_beat;
    data <= snp_data;
  end

  assign ack_ready_now = ack_ready;
  assign data_ready_now = data_ready;

endmodule
