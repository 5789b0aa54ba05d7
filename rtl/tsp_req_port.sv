module tsp_req_port
  import tsp_pkg::*;
(
  input  logic              slice_clk,
  input  logic              slice_rst,
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_write,
  output logic              req_beat,
  output logic [ADDR_W-1:0] req_addr,
  output logic [SLOT_W-1:0] req_tag,
  output logic [BEAT_W-1:0] req_wdata,
  input  logic              head_valid,
  input  logic              head_write,
  input  logic              head_beat,
  input  logic [ADDR_W-1:0] head_addr,
  input  logic [SLOT_W-1:0] head_tag,
  input  logic [BEAT_W-1:0] head_wdata,
  output logic              loaded,
  output logic              writeback_done
);

  logic valid;
  logic load;

  // the flop still holds its last value in the first reset cycle, so the reset level masks it
  assign req_valid = valid & ~slice_rst;
  assign load = ~valid | req_ready;

  always_ff @(posedge slice_clk) begin
    if (slice_rst) begin
      valid <= 1'b0;
      loaded <= 1'b0;
      writeback_done <= 1'b0;
    end else begin
      if (load) begin
        valid <= head_valid;
      end
      loaded <= load & head_valid;
      writeback_done <= valid & req_ready & req_write & req_beat;
    end
  end

  // payload, with zero data for a read
  always_ff @(posedge slice_clk) begin
    if (load & head_valid) begin
      req_write <= head_write;
      req_beat <= head_beat;
      req_addr <= head_addr;
      req_tag <= head_tag;
      req_wdata <= head_write ? head_wdata : '0;
    end
  end

endmodule
