module tsp_rsp_port
  import tsp_pkg::*;
(
  input  logic              slice_clk,
  input  logic              slice_rst,
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [SLOT_W-1:0] rsp_tag,
  input  logic              rsp_beat,
  input  logic [BEAT_W-1:0] rsp_data,
  input  logic              ready_next,
  output logic              beat_valid,
  output logic [SLOT_W-1:0] beat_tag,
  output logic              beat_number,
  output logic [BEAT_W-1:0] beat_data
);

  logic ready_q;

  // the flop still holds its last value in the first reset cycle, so the reset level masks it
  assign rsp_ready = ready_q & ~slice_rst;

  // handshake
  always_ff @(posedge slice_clk) begin
    if (slice_rst) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid <= rsp_valid & ready_q;
    end
  end

  // payload, held while ready is low because a completed line can wait here for a line buffer
  always_ff @(posedge slice_clk) begin
    if (ready_q) begin
      beat_tag <= rsp_tag;
      beat_number <= rsp_beat;
      beat_data <= rsp_data;
    end
  end

endmodule
