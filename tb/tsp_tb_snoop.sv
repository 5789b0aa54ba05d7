module tsp_tb_snoop
  import tsp_bench_pkg::*;
  import tsp_scoreboard_pkg::*;
(
  input  logic              core_clk,
  input  logic [1:0]        snp_probe_valid,
  output logic              snp_probe_ready,
  input  logic [1:0]        snp_probe_pull,
  input  logic [45:0]       snp_probe_addr_0,
  input  logic [45:0]       snp_probe_addr_1,
  input  logic [6:0]        snp_probe_id_0,
  input  logic [6:0]        snp_probe_id_1,
  output logic [1:0]        snp_ack_valid,
  input  logic              snp_ack_ready,
  output logic [6:0]        snp_ack_id_0,
  output logic [6:0]        snp_ack_id_1,
  output logic              snp_data_valid,
  input  logic              snp_data_ready,
  output logic [6:0]        snp_data_id,
  output logic              snp_data_beat,
  output logic [287:0]      snp_data
);

  typedef struct {
    int row;
    int entry;
    logic [45:0] address;
    longint due;
    longint order;
    bit dirty;
    logic [575:0] line;
    bit stale;
  } answer_t;

  answer_t pending [$];
  answer_t clean_ready [$];
  answer_t dirty_ready [$];
  answer_t ack_offer [2];
  bit ack_offer_valid [2];
  answer_t data_offer;
  // 0 idle, 1 beat 0 offered, 2 between the beats, 3 beat 1 offered
  int data_state;
  int data_gap_left;
  longint data_first_cycle;
  longint answer_order;
  // a bundle is the acks on the lanes together with an owed beat 1
  bit bundle_open;

  // settings
  int probe_ready_percent;
  int delay_min;
  int delay_max;
  int forced_delay [$];
  bit hold_answers;
  int answer_budget;
  bit hold_probes;
  int lane1_alone_percent;
  int data_gap_min;
  int data_gap_max;
  int stale_acks [$];
  int stale_lines [$];
  int stale_line_gap;
  bit bundle_mode;
  bit beat_one_check;
  bit any_order;

  int probes_taken;
  int dirty_answers;
  int bundles;
  int acks_refused_owed;
  int stale_lines_taken;

  // previous slice edge, for the hold checks
  logic previous_probe_pending;
  logic [1:0] previous_probe_valid;
  logic [1:0] previous_probe_pull;
  logic [45:0] previous_probe_addr [2];
  logic [6:0] previous_probe_id [2];

  logic probe_ready_next;

  function automatic void snoop_init();
    pending.delete();
    clean_ready.delete();
    dirty_ready.delete();
    ack_offer_valid[0] = 0;
    ack_offer_valid[1] = 0;
    data_state = 0;
    data_gap_left = 0;
    data_first_cycle = 0;
    answer_order = 0;
    bundle_open = 0;
    probe_ready_percent = 100;
    delay_min = 4;
    delay_max = 20;
    forced_delay.delete();
    hold_answers = 0;
    answer_budget = 0;
    hold_probes = 0;
    lane1_alone_percent = 0;
    data_gap_min = 0;
    data_gap_max = 0;
    stale_acks.delete();
    stale_lines.delete();
    stale_line_gap = 0;
    bundle_mode = 0;
    beat_one_check = 1;
    any_order = 0;
    probes_taken = 0;
    dirty_answers = 0;
    bundles = 0;
    acks_refused_owed = 0;
    stale_lines_taken = 0;
    previous_probe_pending = 0;
    probe_ready_next = 0;
  endfunction

  function automatic void partner_reset();
    pending.delete();
    clean_ready.delete();
    dirty_ready.delete();
    ack_offer_valid[0] = 0;
    ack_offer_valid[1] = 0;
    data_state = 0;
    bundle_open = 0;
    previous_probe_pending = 0;
    probe_ready_next = 0;
  endfunction

  function automatic int outstanding();
    return pending.size() + clean_ready.size() + dirty_ready.size() + int'(ack_offer_valid[0]) + int'(ack_offer_valid[1]) +
           int'(data_state != 0);
  endfunction

  function automatic void take_probe(logic pull, logic [45:0] address, logic [6:0] entry, longint at_cycle);
    answer_t answer;
    int delay;
    int position;
    answer.row = probe_accepted(int'(entry), address, pull, at_cycle);
    answer.entry = int'(entry);
    answer.address = address;
    answer.stale = 0;
    answer.dirty = 0;
    answer.line = '0;
    answer.order = 0;
    if (forced_delay.size() > 0) begin
      delay = forced_delay.pop_front();
    end else begin
      delay = random_range(delay_min, delay_max);
    end
    answer.due = at_cycle + 2 * longint'(delay);
    position = pending.size();
    while (position > 0 && pending[position-1].due > answer.due) begin
      position--;
    end
    pending.insert(position, answer);
    probes_taken++;
  endfunction

  function automatic bit ack_blocked(answer_t answer);
    if (data_state != 0 && !data_offer.stale && data_offer.address == answer.address) begin
      return 1;
    end
    foreach (dirty_ready[i]) begin
      if (dirty_ready[i].address == answer.address && dirty_ready[i].order < answer.order) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit dirty_blocked(answer_t answer);
    for (int lane = 0; lane < 2; lane++) begin
      if (ack_offer_valid[lane] && ack_offer[lane].address == answer.address) begin
        return 1;
      end
    end
    foreach (clean_ready[i]) begin
      if (clean_ready[i].address == answer.address && clean_ready[i].order < answer.order) begin
        return 1;
      end
    end
    // only the random order can reach a younger dirty answer of the line first
    foreach (dirty_ready[i]) begin
      if (dirty_ready[i].address == answer.address && dirty_ready[i].order < answer.order) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the oldest ready answer that the line rule lets through, or with any_order one drawn evenly from all of them
  function automatic int next_clean();
    int allowed [$];
    foreach (clean_ready[i]) begin
      if (!ack_blocked(clean_ready[i])) begin
        allowed.push_back(i);
        if (!any_order) begin
          break;
        end
      end
    end
    if (allowed.size() == 0) begin
      return -1;
    end
    return allowed[random_range(0, allowed.size() - 1)];
  endfunction

  function automatic int next_dirty();
    int allowed [$];
    foreach (dirty_ready[i]) begin
      if (!dirty_blocked(dirty_ready[i])) begin
        allowed.push_back(i);
        if (!any_order) begin
          break;
        end
      end
    end
    if (allowed.size() == 0) begin
      return -1;
    end
    return allowed[random_range(0, allowed.size() - 1)];
  endfunction

  function automatic void offer_clean_acks(longint edge_next);
    int lane;
    int index;
    lane = (random_range(1, 100) <= lane1_alone_percent) ? 1 : 0;
    while (lane < 2) begin
      index = next_clean();
      if (index < 0) begin
        break;
      end
      ack_offer[lane] = clean_ready[index];
      ack_offer_valid[lane] = 1;
      rows[ack_offer[lane].row].answer_offer_cycle = edge_next;
      clean_ready.delete(index);
      lane++;
    end
  endfunction

  // called at the falling edge before a slice edge
  function automatic void step(bit reset_now);
    longint edge_next;
    answer_t answer;
    int index;
    edge_next = cycle + 1;

    // the buffer for beat 1 is reserved when beat 0 is taken
    if (beat_one_check && !reset_now && (data_state == 2 || data_state == 3) && !snp_data_ready) begin
      fail($sformatf("snp_data_ready low at slice edge %0d while beat 1 of entry %0d is owed (beat 0 taken at edge %0d)",
                     edge_next, data_offer.entry, data_first_cycle));
    end

    // data lane first, as the block orders it
    // a stale beat 0 counts once, and its beat 1 is dropped with it
    if (snp_data_valid && snp_data_ready) begin
      if (data_state == 1 && data_offer.stale) begin
        count_event(CNT_PROTOCOL, edge_next);
        error_event(ERR_STALE_ACK, edge_next);
        capture_event(ERR_STALE_ACK, edge_next, data_offer.entry, 0, 0, 0);
        stale_lines_taken++;
        data_state = 2;
        data_first_cycle = edge_next;
        data_gap_left = stale_line_gap;
      end else if (data_state == 1) begin
        dirty_first_beat_accepted(data_offer.row, data_offer.line, edge_next);
        data_state = 2;
        data_first_cycle = edge_next;
        data_gap_left = random_range(data_gap_min, (data_gap_max > data_gap_min) ? data_gap_max : data_gap_min);
      end else if (data_state == 3 && data_offer.stale) begin
        data_state = 0;
      end else if (data_state == 3) begin
        answer_accepted(data_offer.row, 1, data_offer.line, edge_next, 0);
        dirty_answers++;
        data_state = 0;
      end
    end

    if (!reset_now && (data_state == 2 || data_state == 3) && (ack_offer_valid[0] || ack_offer_valid[1]) && !snp_ack_ready) begin
      acks_refused_owed++;
    end

    // ack lanes, lane 0 before lane 1
    if (snp_ack_ready) begin
      for (int l = 0; l < 2; l++) begin
        if (ack_offer_valid[l]) begin
          if (ack_offer[l].stale) begin
            count_event(CNT_PROTOCOL, edge_next);
            error_event(ERR_STALE_ACK, edge_next);
            capture_event(ERR_STALE_ACK, edge_next, ack_offer[l].entry, 0, 0, 0);
          end else begin
            answer_accepted(ack_offer[l].row, 0, '0, edge_next, l + 1);
          end
          ack_offer_valid[l] = 0;
        end
      end
    end

    // probes
    if (!reset_now && snp_probe_valid[1] && !snp_probe_valid[0]) begin
      fail("snp_probe_valid[1] without lane 0");
    end
    if (previous_probe_pending) begin
      if (snp_probe_valid != previous_probe_valid || snp_probe_pull != previous_probe_pull ||
          snp_probe_addr_0 != previous_probe_addr[0] || snp_probe_id_0 != previous_probe_id[0] ||
          (previous_probe_valid[1] && (snp_probe_addr_1 != previous_probe_addr[1] || snp_probe_id_1 != previous_probe_id[1]))) begin
        fail("snoop probe lanes changed before they were taken");
      end
    end
    if (snp_probe_valid[0] && snp_probe_ready) begin
      take_probe(snp_probe_pull[0], snp_probe_addr_0, snp_probe_id_0, edge_next);
      if (snp_probe_valid[1]) begin
        if (snp_probe_id_1 == snp_probe_id_0) begin
          fail("both probe lanes carry one entry");
        end
        take_probe(snp_probe_pull[1], snp_probe_addr_1, snp_probe_id_1, edge_next);
      end
    end
    previous_probe_pending = snp_probe_valid[0] && !snp_probe_ready;
    previous_probe_valid = snp_probe_valid;
    previous_probe_pull = snp_probe_pull;
    previous_probe_addr[0] = snp_probe_addr_0;
    previous_probe_addr[1] = snp_probe_addr_1;
    previous_probe_id[0] = snp_probe_id_0;
    previous_probe_id[1] = snp_probe_id_1;

    if (reset_now) begin
      partner_reset();
      return;
    end

    if (bundle_open && data_state == 0 && !ack_offer_valid[0] && !ack_offer_valid[1]) begin
      bundle_open = 0;
    end

    // answers fall due; the private cache gives up a dirty line to the first probe that finds it
    while (pending.size() > 0 && pending[0].due <= edge_next && (!hold_answers || answer_budget > 0)) begin
      answer = pending.pop_front();
      if (hold_answers) begin
        answer_budget--;
      end
      answer.order = answer_order;
      answer_order++;
      if (private_dirty.exists(answer.address)) begin
        answer.dirty = 1;
        answer.line = private_dirty[answer.address];
        private_dirty.delete(answer.address);
        dirty_ready.push_back(answer);
      end else begin
        clean_ready.push_back(answer);
      end
    end

    // next ack lanes
    if (!ack_offer_valid[0] && !ack_offer_valid[1] && !bundle_open) begin
      if (stale_acks.size() > 0) begin
        ack_offer[0] = '{default: '0};
        ack_offer[0].entry = stale_acks.pop_front();
        ack_offer[0].stale = 1;
        ack_offer[0].address = '1;
        ack_offer_valid[0] = 1;
      end else begin
        offer_clean_acks(edge_next);
      end
    end

    // next data lane beat
    if (data_state == 0 && !bundle_open && stale_lines.size() > 0) begin
      data_offer = '{default: '0};
      data_offer.row = -1;
      data_offer.entry = stale_lines.pop_front();
      data_offer.line = random_line();
      data_offer.stale = 1;
      data_state = 1;
    end else if (data_state == 0 && !bundle_open) begin
      index = next_dirty();
      if (index >= 0) begin
        data_offer = dirty_ready[index];
        dirty_ready.delete(index);
        data_state = 1;
        rows[data_offer.row].answer_offer_cycle = edge_next;
      end
    end else if (data_state == 2) begin
      if (data_gap_left > 0) begin
        data_gap_left--;
      end else begin
        data_state = 3;
        if (!data_offer.stale) begin
          rows[data_offer.row].last_beat_offer_cycle = edge_next;
        end
        // beat 1 never waits for an ack transfer, but no new answer is offered until the bundle is taken
        if (bundle_mode) begin
          if (!ack_offer_valid[0] && !ack_offer_valid[1]) begin
            offer_clean_acks(edge_next);
          end
          bundle_open = 1;
          bundles++;
        end
      end
    end

    probe_ready_next = !hold_probes && (random_range(1, 100) <= probe_ready_percent);
  endfunction

  always @(posedge core_clk) begin
    snp_probe_ready <= probe_ready_next;
    snp_ack_valid <= {ack_offer_valid[1], ack_offer_valid[0]};
    snp_ack_id_0 <= ack_offer_valid[0] ? 7'(ack_offer[0].entry) : 7'd0;
    snp_ack_id_1 <= ack_offer_valid[1] ? 7'(ack_offer[1].entry) : 7'd0;
    snp_data_valid <= (data_state == 1 || data_state == 3);
    snp_data_id <= (data_state != 0) ? 7'(data_offer.entry) : 7'd0;
    snp_data_beat <= (data_state == 3);
    snp_data <= (data_state == 1) ? data_offer.line[287:0] : (data_state == 3) ? data_offer.line[575:288] : '0;
  end

endmodule
