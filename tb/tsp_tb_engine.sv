module tsp_tb_engine
  import tsp_bench_pkg::*;
  import tsp_scoreboard_pkg::*;
(
  input  logic              core_clk,
  output logic              eng_desc_valid,
  input  logic              eng_desc_ready,
  output logic [45:0]       eng_desc_addr,
  output logic [15:0]       eng_desc_stride,
  output logic [4:0]        eng_desc_rows,
  output logic              eng_desc_pull,
  output logic [7:0]        eng_desc_tile,
  input  logic              eng_row_valid,
  output logic              eng_row_ready,
  input  logic [511:0]      eng_row_data,
  input  logic [7:0]        eng_row_tile,
  input  logic [3:0]        eng_row_index,
  input  logic              eng_row_last,
  input  logic              eng_row_err,
  input  logic              eng_row_corrected
);

  typedef struct {
    logic [45:0] address;
    logic [15:0] stride;
    logic [4:0] count;
    logic pull;
    logic [7:0] tile;
    int gap;
  } descriptor_t;

  descriptor_t queue [$];
  bit offering;
  descriptor_t last_taken;
  longint last_taken_edge;
  int void_descriptors;

  // row backpressure: percentage of cycles ready, in runs of up to ready_burst cycles
  int ready_percent;
  int ready_burst;
  int ready_run;
  bit ready_state;
  bit hold_rows;

  int descriptors_accepted;
  int rows_accepted;
  longint accepted_cycle [$];
  longint window_start;
  longint window_end;
  int window_rows;

  // previous cycle, for the hold checks
  logic previous_valid;
  logic previous_ready;
  logic [511:0] previous_data;
  logic [14:0] previous_meta;

  logic desc_valid_next;
  logic row_ready_next;

  function automatic void engine_init();
    queue.delete();
    offering = 0;
    last_taken_edge = -1;
    void_descriptors = 0;
    ready_percent = 100;
    ready_burst = 1;
    ready_run = 0;
    ready_state = 1;
    hold_rows = 0;
    descriptors_accepted = 0;
    rows_accepted = 0;
    accepted_cycle.delete();
    window_start = -1;
    window_end = -1;
    window_rows = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = '0;
    previous_meta = '0;
    desc_valid_next = 0;
    row_ready_next = 0;
  endfunction

  function automatic void push(logic [45:0] address, logic [15:0] stride, logic [4:0] count, logic pull,
                               logic [7:0] tile, int gap);
    descriptor_t descriptor;
    descriptor.address = address;
    descriptor.stride = stride;
    descriptor.count = count;
    descriptor.pull = pull;
    descriptor.tile = tile;
    descriptor.gap = gap;
    queue.push_back(descriptor);
  endfunction

  // engine reset with the block: descriptors not yet taken stay offered
  function automatic void core_reset();
    previous_valid = 0;
  endfunction

  // a descriptor taken at the first core edge after rst_core_n fell was not taken, and is offered again
  function automatic void void_edge(longint at_cycle);
    if (last_taken_edge != at_cycle) begin
      return;
    end
    queue.push_front(last_taken);
    offering = 1;
    descriptors_accepted--;
    void'(accepted_cycle.pop_back());
    last_taken_edge = -1;
    void_descriptors++;
  endfunction

  // called at the falling edge before core edge cycle+1
  function automatic void step(bit in_reset);
    longint edge_next;
    edge_next = cycle + 1;

    // descriptor transfer at the coming edge
    // a netlist that starts from all ones shows eng_desc_ready high before the reset has acted, so no
    // transfer is taken while the core is in reset
    if (!in_reset && eng_desc_valid && eng_desc_ready) begin
      void'(descriptor_accepted(eng_desc_addr, eng_desc_stride, eng_desc_rows, eng_desc_pull, eng_desc_tile, edge_next));
      descriptors_accepted++;
      accepted_cycle.push_back(edge_next);
      last_taken = queue.pop_front();
      last_taken_edge = edge_next;
      offering = 0;
    end

    // row output
    if (!in_reset) begin
      if (previous_valid && !previous_ready) begin
        if (!eng_row_valid) begin
          fail("eng_row_valid withdrawn before the row was taken");
        end else if (eng_row_data != previous_data || {eng_row_tile, eng_row_index, eng_row_last, eng_row_err, eng_row_corrected} != previous_meta) begin
          fail("eng_row_* changed while eng_row_valid was high and eng_row_ready low");
        end
      end
      if (eng_row_valid) begin
        row_visible(cycle);
        if (eng_row_ready) begin
          row_delivered(eng_row_data, eng_row_tile, eng_row_index, eng_row_last, eng_row_err, eng_row_corrected, edge_next);
          rows_accepted++;
          if (edge_next > window_start && edge_next <= window_end) begin
            window_rows++;
          end
        end
      end
      previous_valid = eng_row_valid;
      previous_ready = eng_row_ready;
      previous_data = eng_row_data;
      previous_meta = {eng_row_tile, eng_row_index, eng_row_last, eng_row_err, eng_row_corrected};
    end else begin
      previous_valid = 0;
    end

    // next descriptor, after its idle gap
    if (!offering && queue.size() > 0) begin
      if (queue[0].gap > 0) begin
        queue[0].gap--;
      end else begin
        offering = 1;
      end
    end
    desc_valid_next = offering;

    // next row ready
    if (ready_run <= 0) begin
      ready_state = (random_range(1, 100) <= ready_percent);
      ready_run = random_range(1, ready_burst);
    end
    ready_run--;
    row_ready_next = ready_state && !hold_rows;
  endfunction

  always @(posedge core_clk) begin
    eng_desc_valid <= desc_valid_next;
    if (desc_valid_next) begin
      eng_desc_addr <= queue[0].address;
      eng_desc_stride <= queue[0].stride;
      eng_desc_rows <= queue[0].count;
      eng_desc_pull <= queue[0].pull;
      eng_desc_tile <= queue[0].tile;
    end else begin
      eng_desc_addr <= '0;
      eng_desc_stride <= '0;
      eng_desc_rows <= '0;
      eng_desc_pull <= 1'b0;
      eng_desc_tile <= '0;
    end
    eng_row_ready <= row_ready_next;
  end

endmodule
