module tsp_tb_slice
  import tsp_bench_pkg::*;
  import tsp_scoreboard_pkg::*;
(
  input  logic              core_clk,
  input  logic [1:0]        channel,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic              req_beat,
  input  logic [45:0]       req_addr,
  input  logic [7:0]        req_tag,
  input  logic [287:0]      req_wdata,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [7:0]        rsp_tag,
  output logic              rsp_beat,
  output logic [287:0]      rsp_data
);

  typedef struct {
    int row;
    logic [7:0] tag;
    logic [575:0] line;
    longint due;
    bit released;
    bit stale;
    // 0 both beats, 1 beat 1 alone
    int shape;
  } response_t;

  response_t waiting [$];
  response_t current;
  logic [287:0] held_write;
  // 0 idle, 1 beat 0 offered, 2 between the beats, 3 beat 1 offered
  int state;
  int gap_left;

  // settings
  int ready_percent;
  int latency_min;
  int latency_max;
  int gap_max;
  bit hold;
  bit in_order;
  // error injection, in percent of reads
  int error_single_percent;
  int error_multi_single_percent;
  int error_double_percent;
  int error_mixed_percent;
  int error_triple_percent;
  int forced_error [$];
  logic [575:0] forced_mask [$];

  int reads;
  int writes;
  int busy_edges;

  // previous slice edge, for the hold checks
  logic previous_pending;
  logic [343:0] previous_request;
  bit request_seen;

  logic ready_next;

  function automatic void slice_init();
    waiting.delete();
    state = 0;
    gap_left = 0;
    held_write = '0;
    ready_percent = 100;
    latency_min = 4;
    latency_max = 20;
    gap_max = 0;
    hold = 0;
    in_order = 0;
    error_single_percent = 0;
    error_multi_single_percent = 0;
    error_double_percent = 0;
    error_mixed_percent = 0;
    error_triple_percent = 0;
    forced_error.delete();
    forced_mask.delete();
    reads = 0;
    writes = 0;
    busy_edges = 0;
    previous_pending = 0;
    previous_request = '0;
    request_seen = 0;
    ready_next = 0;
  endfunction

  function automatic void partner_reset();
    waiting.delete();
    state = 0;
    previous_pending = 0;
    request_seen = 0;
    ready_next = 0;
  endfunction

  function automatic int outstanding();
    return waiting.size() + int'(state != 0);
  endfunction

  // responses held by the test are offered as soon as they are released
  function automatic void release_row(int row);
    foreach (waiting[i]) begin
      if (waiting[i].row == row) begin
        waiting[i].released = 1;
        waiting[i].due = 0;
      end
    end
  endfunction

  function automatic bit holds_row(int row);
    foreach (waiting[i]) begin
      if (waiting[i].row == row) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void inject_stale(logic [7:0] tag, int shape);
    response_t response;
    response = '{default: '0};
    response.row = -1;
    response.tag = tag;
    response.line = random_line();
    response.due = 0;
    response.released = 1;
    response.stale = 1;
    response.shape = shape;
    waiting.push_front(response);
  endfunction

  function automatic void flip_codeword_bit(ref logic [575:0] mask, input int k, input int position);
    /* verilator no_inline_task */
    if (position < 64) begin
      mask[data_position(k) + position] = ~mask[data_position(k) + position];
    end else begin
      mask[check_position(k) + position - 64] = ~mask[check_position(k) + position - 64];
    end
  endfunction

  function automatic void flip_distinct(ref logic [575:0] mask, input int k, input int count);
    /* verilator no_inline_task */
    int chosen [$];
    int position;
    bit repeated;
    while (chosen.size() < count) begin
      position = random_range(0, 71);
      repeated = 0;
      foreach (chosen[i]) begin
        if (chosen[i] == position) begin
          repeated = 1;
        end
      end
      if (!repeated) begin
        chosen.push_back(position);
        flip_codeword_bit(mask, k, position);
      end
    end
  endfunction

  // error kinds: 0 none, 1 one single, 2 singles in several codewords, 3 double, 4 single and double, 5 triple
  function automatic logic [575:0] error_mask_for(int kind);
    /* verilator no_inline_task */
    logic [575:0] mask;
    int k;
    int other;
    mask = '0;
    k = random_range(0, 7);
    case (kind)
      1: flip_distinct(mask, k, 1);
      2: begin
        for (int i = 0; i < 8; i++) begin
          if (random_range(0, 1) == 1 || i == k) begin
            flip_distinct(mask, i, 1);
          end
        end
      end
      3: flip_distinct(mask, k, 2);
      4: begin
        other = (k + random_range(1, 7)) % 8;
        flip_distinct(mask, k, 1);
        flip_distinct(mask, other, 2);
      end
      5: flip_distinct(mask, k, 3);
      default: ;
    endcase
    return mask;
  endfunction

  function automatic int pick_error_kind();
    int draw;
    if (forced_error.size() > 0) begin
      return forced_error.pop_front();
    end
    draw = random_range(1, 100);
    if (draw <= error_single_percent) return 1;
    draw -= error_single_percent;
    if (draw <= error_multi_single_percent) return 2;
    draw -= error_multi_single_percent;
    if (draw <= error_double_percent) return 3;
    draw -= error_double_percent;
    if (draw <= error_mixed_percent) return 4;
    draw -= error_mixed_percent;
    if (draw <= error_triple_percent) return 5;
    return 0;
  endfunction

  function automatic void take_request(longint at_cycle);
    int row;
    logic [575:0] line;
    logic [575:0] mask;
    response_t response;
    row = request_accepted(int'(channel), req_write, req_beat, req_addr, req_tag, req_wdata, at_cycle);
    if (row < 0) begin
      return;
    end
    line = memory_line(req_addr);
    if (req_write) begin
      // the slice holds write beat 0 and commits the whole line with beat 1
      if (!req_beat) begin
        held_write = req_wdata;
      end else begin
        slice_memory[req_addr] = {req_wdata, held_write};
      end
      writes++;
      return;
    end
    if (line != rows[row].expected_line) begin
      fail($sformatf("channel %0d read for %s finds %s data in the slice: beat 0 %s, beat 1 %s (dirty answer %0d)", int'(channel),
                     row_name(row), "out-of-date", line[287:0] == rows[row].expected_line[287:0] ? "current" : "stale",
                     line[575:288] == rows[row].expected_line[575:288] ? "current" : "stale", rows[row].dirty_answer));
      return;
    end
    if (forced_mask.size() > 0) begin
      mask = forced_mask.pop_front();
    end else begin
      mask = error_mask_for(pick_error_kind());
    end
    rows[row].error_mask = mask;
    response.row = row;
    response.tag = req_tag;
    response.line = line ^ mask;
    response.due = at_cycle + 2 * longint'(random_range(latency_min, latency_max));
    response.released = !hold;
    response.stale = 0;
    response.shape = 0;
    waiting.push_back(response);
    reads++;
  endfunction

  // called at the falling edge before a slice edge
  function automatic void step(bit reset_now);
    longint edge_next;
    int best;
    edge_next = cycle + 1;

    // response beat
    if (rsp_valid && rsp_ready) begin
      if (current.stale) begin
        count_event(CNT_PROTOCOL, edge_next);
        error_event(ERR_STALE_BEAT, edge_next);
        capture_event(ERR_STALE_BEAT, edge_next, int'(current.tag), int'(current.tag), 0, int'(channel));
      end else begin
        beat_accepted(current.row, state == 1 ? 0 : 1, edge_next);
      end
      if (state == 1) begin
        state = 2;
        gap_left = random_range(0, gap_max);
      end else begin
        state = 0;
      end
    end
    if (state == 1 || state == 3) begin
      busy_edges++;
    end

    // request beat
    if (previous_pending) begin
      if (!req_valid || {req_write, req_beat, req_addr, req_tag, req_wdata} != previous_request) begin
        fail($sformatf("channel %0d request changed before it was taken", int'(channel)));
      end
    end
    // the payload holds while valid is low, once a beat has been offered since the last reset
    if (!reset_now && request_seen && !req_valid && {req_write, req_beat, req_addr, req_tag, req_wdata} != previous_request) begin
      fail($sformatf("channel %0d request payload changed while slc%0d_req_valid was low", int'(channel), int'(channel)));
    end
    request_seen |= req_valid;
    if (req_valid && req_ready) begin
      take_request(edge_next);
    end
    previous_pending = req_valid && !req_ready;
    previous_request = {req_write, req_beat, req_addr, req_tag, req_wdata};

    if (reset_now) begin
      partner_reset();
      return;
    end

    // next response beat; reads of a channel may be answered in any order, or in the order taken
    if (state == 0) begin
      best = -1;
      foreach (waiting[i]) begin
        if (waiting[i].released && waiting[i].due <= edge_next && (best == -1 || waiting[i].due < waiting[best].due)) begin
          best = i;
        end
      end
      if (in_order && waiting.size() > 0) begin
        best = (waiting[0].released && waiting[0].due <= edge_next) ? 0 : -1;
      end
      if (best != -1) begin
        current = waiting[best];
        waiting.delete(best);
        state = (current.shape == 1) ? 3 : 1;
        if (!current.stale) begin
          rows[current.row].data_offer_cycle = edge_next;
        end
      end
    end else if (state == 2) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        state = 3;
        if (!current.stale) begin
          rows[current.row].data_last_offer_cycle = edge_next;
        end
      end
    end

    ready_next = (random_range(1, 100) <= ready_percent);
  endfunction

  always @(posedge core_clk) begin
    req_ready <= ready_next;
    rsp_valid <= (state == 1 || state == 3);
    rsp_tag <= (state != 0) ? current.tag : 8'd0;
    rsp_beat <= (state == 3);
    rsp_data <= (state == 1) ? current.line[287:0] : (state == 3) ? current.line[575:288] : '0;
  end

endmodule
