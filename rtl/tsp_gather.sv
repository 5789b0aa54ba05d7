module tsp_gather
  import tsp_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                slice_rst,
  input  logic                                slice_first,
  input  logic                                head_ready,
  input  logic                                beat_valid,
  input  logic [SLOT_W-1:0]                   beat_tag,
  input  logic                                beat_number,
  input  logic [BEAT_W-1:0]                   beat_data,
  output logic                                ready_next,
  output logic [SLOT_W-1:0]                   check_slot,
  input  logic                                check_waiting,
  output logic                                done,
  output logic [SLOT_W-1:0]                   done_slot,
  output logic                                stale,
  output logic [SLOT_W-1:0]                   stale_tag,
  output logic [LINE_BUFFERS-1:0]             line_valid,
  output logic [LINE_BUFFERS-1:0][SLOT_W-1:0] line_slot,
  output logic [LINE_BUFFERS-1:0]             line_target,
  output logic [LINE_BUFFERS-1:0][LINE_W-1:0] line_data,
  input  logic [LINE_BUFFERS-1:0]             line_take
);

  localparam int DATA_W = 4 * WORD_W;

  logic [BEAT_W-1:0]       first_data;
  logic [SLOT_W-1:0]       first_tag;
  logic                    first_held;
  logic                    first_ok;
  logic                    arrive;
  logic                    arrive_first;
  logic                    arrive_second;
  logic                    match;
  logic                    complete;
  logic                    pending;
  logic                    fill;
  logic                    place;
  logic [LINE_BUFFERS-1:0] target;
  logic [LINE_W-1:0]       assembled;

  // beat decode
  assign arrive = slice_first & beat_valid;
  assign arrive_first = arrive & ~beat_number;
  assign arrive_second = arrive & beat_number;
  assign match = first_ok & (beat_tag == first_tag);
  assign complete = arrive_second & match;

  // a line that finds every buffer full waits in the beat 0 register and the port's capture flops
  assign fill = complete | pending;
  assign place = fill & ~(&line_valid);

  // lowest free line buffer
  assign target[0] = ~line_valid[0];

  for (genvar k = 1; k < LINE_BUFFERS; k++) begin : g_target
    assign target[k] = ~line_valid[k] & (&line_valid[k-1:0]);
  end

  // data words of both beats first, then their check bytes, so codeword k is word k and check byte k
  assign assembled = {beat_data[BEAT_W-1:DATA_W], first_data[BEAT_W-1:DATA_W], beat_data[DATA_W-1:0], first_data[DATA_W-1:0]};

  // with no beat 0 and no waiting line held the next beat can only be a beat 0, which needs no buffer
  // this holds only while the delivery has a row to read, because the oldest line must never wait here
  assign ready_next = (head_ready & ~first_held & ~first_ok & ~pending) | ~(&(line_valid & ~line_take));
  assign check_slot = first_tag;
  assign done_slot = first_tag;
  assign line_target = target;

  // beat 0 state and line buffer flags
  always_ff @(posedge core_clk) begin
    if (core_rst | slice_rst) begin
      first_held <= 1'b0;
      first_ok <= 1'b0;
      line_valid <= '0;
      pending <= 1'b0;
      done <= 1'b0;
      stale <= 1'b0;
    end else begin
      first_held <= arrive_first;
      first_ok <= ~arrive_first & ~complete & (first_held | first_ok) & check_waiting;
      line_valid <= (line_valid & ~line_take) | ({LINE_BUFFERS{place}} & target);
      pending <= fill & ~place;
      done <= complete;
      stale <= (arrive_second & ~match) | (first_held & ~check_waiting);
    end
  end

  // payload
  always_ff @(posedge core_clk) begin
    if (arrive_first) begin
      first_data <= beat_data;
      first_tag <= beat_tag;
    end
    if (arrive_second) begin
      stale_tag <= beat_tag;
    end else begin
      stale_tag <= first_tag;
    end
    for (int k = 0; k < LINE_BUFFERS; k++) begin
      if (fill & target[k]) begin
        line_data[k] <= assembled;
        line_slot[k] <= first_tag;
      end
    end
  end

endmodule
