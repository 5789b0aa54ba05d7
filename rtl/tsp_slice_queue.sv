module tsp_slice_queue
  import tsp_pkg::*;
#(
  parameter int DEPTH = SLICE_QUEUE_DEPTH
) (
  input  logic              core_clk,
  input  logic              slice_rst,
  input  logic              slice_first,
  input  logic              push_valid,
  input  logic              push_write,
  input  logic              push_beat,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [SLOT_W-1:0] push_tag,
  input  logic [BEAT_W-1:0] push_wdata,
  input  logic              push_read,
  input  logic              loaded,
  output logic              head_valid,
  output logic              head_write,
  output logic              head_beat,
  output logic [ADDR_W-1:0] head_addr,
  output logic [SLOT_W-1:0] head_tag,
  output logic [BEAT_W-1:0] head_wdata,
  output logic              full,
  output logic              nearly_full
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [REQUEST_W-1:0] entry [DEPTH];
  logic [POINTER_W-1:0] read_index;
  logic [POINTER_W-1:0] write_index;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] write_after;
  logic [COUNT_W-1:0]   count;
  logic                 pop;
  logic                 push_two;

  // circular buffer, written in place so that each entry's enable becomes a clock gate in synthesis
  // a write beat 1 can bring the read of its line along, which takes the next entry with the same address and tag
  assign pop = slice_first & loaded;
  assign push_two = push_valid & push_read;
  assign write_next = (write_index == POINTER_W'(DEPTH - 1)) ? '0 : write_index + POINTER_W'(1);
  assign write_after = (write_next == POINTER_W'(DEPTH - 1)) ? '0 : write_next + POINTER_W'(1);

  always_ff @(posedge core_clk) begin
    if (slice_rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= (read_index == POINTER_W'(DEPTH - 1)) ? '0 : read_index + POINTER_W'(1);
      end
      if (push_two) begin
        write_index <= write_after;
      end else if (push_valid) begin
        write_index <= write_next;
      end
      count <= count - COUNT_W'(pop) + COUNT_W'(push_valid) + COUNT_W'(push_two);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid & (write_index == POINTER_W'(i))) begin
        entry[i] <= {push_write, push_beat, push_addr, push_tag, push_wdata};
      end else if (push_two & (write_next == POINTER_W'(i))) begin
        entry[i][REQUEST_W-1:BEAT_W] <= {1'b0, 1'b0, push_addr, push_tag};
      end
    end
  end

  // an empty queue passes the beat being pushed to the port flops, and the entry written at the same edge is then
  // popped as usual
  assign head_valid = (count != '0) | push_valid;
  assign {head_write, head_beat, head_addr, head_tag, head_wdata} = (count != '0) ? entry[read_index]
                                                                   : {push_write, push_beat, push_addr, push_tag, push_wdata};
  // the head went to the port flops at the slice edge before its pop, so its entry can be written in the pop cycle
  assign full = (count == COUNT_W'(DEPTH)) & ~pop;
  assign nearly_full = (count == COUNT_W'(DEPTH)) | ((count == COUNT_W'(DEPTH - 1)) & ~pop);

endmodule
