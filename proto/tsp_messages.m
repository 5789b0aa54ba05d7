const
  ENTRY_COUNT : 2;
  SLOT_COUNT : 2;
  QUEUE_DEPTH : 4;
  RESPONSE_DEPTH : 4;
  VALUE_MAX : 2;
  -- one reset per run, so that liveness is also checked on paths without one
  RESET_BUDGET : 1;

  -- protocol rules under test
  WITHHOLD_AFTER_DIRTY : true;
  WITHHOLD_EARLIER_ANSWERS : false;
  DATA_LANE_FIRST : true;
  PARTNER_DROPS_AT_RESET : true;

type
  entry_t : scalarset(ENTRY_COUNT);
  slot_t : 0 .. SLOT_COUNT - 1;
  value_t : 0 .. VALUE_MAX;
  beat_t : 0 .. 1;
  lane_t : 0 .. 1;
  sequence_t : 0 .. 3;

  cache_state_t : enum { cache_invalid, cache_shared, cache_exclusive, cache_modified };

  answer_state_t : enum {
    answer_none,
    answer_clean,
    answer_clean_offered,
    answer_dirty,
    answer_beat0_offered,
    answer_beat1_owed,
    answer_beat1_offered
  };

  partner_entry_t : record
    probe : boolean;
    pull : boolean;
    answer : answer_state_t;
    lane : lane_t;
    value : value_t;
    behind : array [entry_t] of boolean;
  end;

  tracker_entry_t : record
    busy : boolean;
    slot : slot_t;
    answered : boolean;
    beats : 0 .. 2;
    data : array [beat_t] of value_t;
  end;

  answer_event_t : record
    entry : entry_t;
    dirty : boolean;
  end;

  request_kind_t : enum { request_write0, request_write1, request_read };

  request_t : record
    kind : request_kind_t;
    value : value_t;
    slot : slot_t;
  end;

  response_t : record
    slot : slot_t;
    beat : beat_t;
    value : value_t;
  end;

  row_state_t : enum { row_free, row_waiting, row_filled, row_aborted };

  row_t : record
    state : row_state_t;
    sequence : sequence_t;
    floor : value_t;
    got : array [beat_t] of boolean;
    data : array [beat_t] of value_t;
  end;

var
  -- private cache and the line's newest value
  cache : cache_state_t;
  latest : value_t;
  answered_since_write : boolean;
  invalidated_since_fill : boolean;

  -- snoop partner and its lanes
  partner : array [entry_t] of partner_entry_t;

  -- port
  tracker : array [entry_t] of tracker_entry_t;
  answers : array [0 .. ENTRY_COUNT - 1] of answer_event_t;
  answer_count : 0 .. ENTRY_COUNT;
  queue : array [0 .. QUEUE_DEPTH - 1] of request_t;
  queue_count : 0 .. QUEUE_DEPTH;

  -- slice
  hold_valid : boolean;
  hold_value : value_t;
  memory : array [beat_t] of value_t;
  responses : array [0 .. RESPONSE_DEPTH - 1] of response_t;
  response_count : 0 .. RESPONSE_DEPTH;

  -- reorder slots and delivery
  rows : array [slot_t] of row_t;
  issue_slot : slot_t;
  deliver_slot : slot_t;
  issue_sequence : sequence_t;
  deliver_sequence : sequence_t;

  protocol_error : boolean;
  resets_left : 0 .. RESET_BUDGET;

function dirty_pending(e : entry_t) : boolean;
begin
  return partner[e].answer = answer_dirty
       | partner[e].answer = answer_beat0_offered
       | partner[e].answer = answer_beat1_owed
       | partner[e].answer = answer_beat1_offered;
end;

function data_lane_busy() : boolean;
begin
  return exists e : entry_t do
    partner[e].answer = answer_beat0_offered
    | partner[e].answer = answer_beat1_owed
    | partner[e].answer = answer_beat1_offered
  end;
end;

function ack_lane_busy(l : lane_t) : boolean;
begin
  return exists e : entry_t do
    partner[e].answer = answer_clean_offered & partner[e].lane = l
  end;
end;

function may_offer(e : entry_t) : boolean;
begin
  return !WITHHOLD_AFTER_DIRTY
       | forall f : entry_t do
           !partner[e].behind[f]
           & (!WITHHOLD_EARLIER_ANSWERS | f = e | !dirty_pending(f))
         end;
end;

function beat_offered(e : entry_t) : boolean;
begin
  return partner[e].answer = answer_beat0_offered | partner[e].answer = answer_beat1_offered;
end;

function live_ack_offered() : boolean;
begin
  return exists e : entry_t do
    partner[e].answer = answer_clean_offered & tracker[e].busy
  end;
end;

function live_beat_offered() : boolean;
begin
  return exists e : entry_t do beat_offered(e) & tracker[e].busy end;
end;

function newest_kept() : boolean;
begin
  return cache = cache_modified
       | (exists e : entry_t do dirty_pending(e) & partner[e].value = latest end)
       | (exists e : entry_t do
            tracker[e].busy & tracker[e].beats > 0 & tracker[e].data[0] = latest
          end)
       | (exists i : 0 .. QUEUE_DEPTH - 1 do
            i < queue_count & queue[i].kind != request_read & queue[i].value = latest
          end)
       | (hold_valid & hold_value = latest)
       | (memory[0] = latest & memory[1] = latest);
end;

procedure clear_partner(e : entry_t);
begin
  partner[e].probe := false;
  undefine partner[e].pull;
  partner[e].answer := answer_none;
  undefine partner[e].lane;
  undefine partner[e].value;
  for f : entry_t do
    partner[e].behind[f] := false;
  end;
end;

procedure release_behind(e : entry_t);
begin
  for f : entry_t do
    partner[f].behind[e] := false;
  end;
end;

procedure free_entry(e : entry_t);
begin
  tracker[e].busy := false;
  undefine tracker[e].slot;
  tracker[e].answered := false;
  tracker[e].beats := 0;
  undefine tracker[e].data;
end;

procedure clear_row(s : slot_t);
begin
  rows[s].state := row_free;
  undefine rows[s].sequence;
  undefine rows[s].floor;
  rows[s].got[0] := false;
  rows[s].got[1] := false;
  undefine rows[s].data;
end;

procedure push_answer(e : entry_t; dirty : boolean);
begin
  assert answer_count < ENTRY_COUNT "answer buffer overflow";
  answers[answer_count].entry := e;
  answers[answer_count].dirty := dirty;
  answer_count := answer_count + 1;
end;

procedure pop_answer();
begin
  for i : 0 .. ENTRY_COUNT - 2 do
    answers[i] := answers[i + 1];
  end;
  undefine answers[ENTRY_COUNT - 1];
  answer_count := answer_count - 1;
end;

procedure push_write(kind : request_kind_t; value : value_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].value := value;
  undefine queue[queue_count].slot;
  queue_count := queue_count + 1;
end;

procedure push_read(s : slot_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].kind := request_read;
  undefine queue[queue_count].value;
  queue[queue_count].slot := s;
  queue_count := queue_count + 1;
end;

procedure pop_request();
begin
  for i : 0 .. QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure push_response(s : slot_t; b : beat_t; value : value_t);
begin
  assert response_count < RESPONSE_DEPTH "response channel overflow";
  responses[response_count].slot := s;
  responses[response_count].beat := b;
  responses[response_count].value := value;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i : 0 .. RESPONSE_DEPTH - 2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[RESPONSE_DEPTH - 1];
  response_count := response_count - 1;
end;

-- only the order of values matters, so every live value is shifted down until
-- the oldest is 0 and the cache can keep writing within VALUE_MAX
procedure rebase();
var
  low : value_t;
begin
  low := latest;
  for b : beat_t do
    if memory[b] < low then low := memory[b]; end;
  end;
  if hold_valid & hold_value < low then low := hold_value; end;
  for e : entry_t do
    if dirty_pending(e) & partner[e].value < low then low := partner[e].value; end;
    for b : beat_t do
      if tracker[e].busy & tracker[e].beats > b & tracker[e].data[b] < low then
        low := tracker[e].data[b];
      end;
    end;
  end;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].kind != request_read & queue[i].value < low then
      low := queue[i].value;
    end;
  end;
  for i : 0 .. RESPONSE_DEPTH - 1 do
    if i < response_count & responses[i].value < low then low := responses[i].value; end;
  end;
  for s : slot_t do
    if rows[s].state = row_waiting | rows[s].state = row_filled then
      if rows[s].floor < low then low := rows[s].floor; end;
      for b : beat_t do
        if rows[s].got[b] & rows[s].data[b] < low then low := rows[s].data[b]; end;
      end;
    end;
  end;

  if low > 0 then
    latest := latest - low;
    for b : beat_t do
      memory[b] := memory[b] - low;
    end;
    if hold_valid then hold_value := hold_value - low; end;
    for e : entry_t do
      if dirty_pending(e) then partner[e].value := partner[e].value - low; end;
      for b : beat_t do
        if tracker[e].busy & tracker[e].beats > b then
          tracker[e].data[b] := tracker[e].data[b] - low;
        end;
      end;
    end;
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < queue_count & queue[i].kind != request_read then
        queue[i].value := queue[i].value - low;
      end;
    end;
    for i : 0 .. RESPONSE_DEPTH - 1 do
      if i < response_count then responses[i].value := responses[i].value - low; end;
    end;
    for s : slot_t do
      if rows[s].state = row_waiting | rows[s].state = row_filled then
        rows[s].floor := rows[s].floor - low;
        for b : beat_t do
          if rows[s].got[b] then rows[s].data[b] := rows[s].data[b] - low; end;
        end;
      end;
    end;
  end;
end;

procedure accept_beat(e : entry_t);
begin
  if partner[e].answer = answer_beat0_offered then
    assert !tracker[e].answered "second answer for one probe";
    assert forall f : entry_t do tracker[f].beats != 1 end "beat 0 before the last beat 1";
    push_answer(e, true);
    tracker[e].answered := true;
    tracker[e].beats := 1;
    tracker[e].data[0] := partner[e].value;
    partner[e].answer := answer_beat1_owed;
  else
    assert tracker[e].answered & tracker[e].beats = 1 "beat 1 without beat 0";
    tracker[e].beats := 2;
    tracker[e].data[1] := partner[e].value;
    partner[e].answer := answer_none;
    undefine partner[e].value;
    release_behind(e);
  end;
end;

procedure accept_ack(e : entry_t);
begin
  assert !tracker[e].answered "second answer for one probe";
  push_answer(e, false);
  tracker[e].answered := true;
  partner[e].answer := answer_none;
  undefine partner[e].lane;
end;

procedure accept_data_lane();
begin
  for e : entry_t do
    if beat_offered(e) & tracker[e].busy then
      accept_beat(e);
    end;
  end;
end;

procedure accept_ack_lanes();
begin
  for l : lane_t do
    for e : entry_t do
      if partner[e].answer = answer_clean_offered & partner[e].lane = l & tracker[e].busy then
        accept_ack(e);
      end;
    end;
  end;
end;

startstate "idle"
begin
  cache := cache_invalid;
  latest := 0;
  answered_since_write := false;
  invalidated_since_fill := false;
  for e : entry_t do
    clear_partner(e);
    free_entry(e);
  end;
  undefine answers;
  answer_count := 0;
  undefine queue;
  queue_count := 0;
  hold_valid := false;
  undefine hold_value;
  memory[0] := 0;
  memory[1] := 0;
  undefine responses;
  response_count := 0;
  for s : slot_t do
    clear_row(s);
  end;
  issue_slot := 0;
  deliver_slot := 0;
  issue_sequence := 0;
  deliver_sequence := 0;
  protocol_error := false;
  resets_left := RESET_BUDGET;
end;

-- line request with its entry, slot and probe
ruleset e : entry_t; pull : boolean do
  rule "issue request"
    !tracker[e].busy & rows[issue_slot].state = row_free & !partner[e].probe
  ==>
  begin
    if PARTNER_DROPS_AT_RESET then
      assert partner[e].answer = answer_none "answer owed for a free entry";
    end;
    tracker[e].busy := true;
    tracker[e].slot := issue_slot;
    tracker[e].answered := false;
    tracker[e].beats := 0;
    rows[issue_slot].state := row_waiting;
    rows[issue_slot].sequence := issue_sequence;
    rows[issue_slot].floor := latest;
    partner[e].probe := true;
    partner[e].pull := pull;
    issue_slot := (issue_slot + 1) % SLOT_COUNT;
    issue_sequence := (issue_sequence + 1) % 4;
  end;
end;

-- private cache
rule "cache fill"
  cache = cache_invalid | cache = cache_shared
==>
begin
  cache := cache_exclusive;
  invalidated_since_fill := false;
end;

rule "cache write"
  (cache = cache_exclusive | cache = cache_modified) & latest < VALUE_MAX
==>
begin
  cache := cache_modified;
  latest := latest + 1;
  answered_since_write := false;
end;

rule "cache drop clean copy"
  cache = cache_shared | cache = cache_exclusive
==>
begin
  cache := cache_invalid;
end;

-- snoop lookup, probes in any order
ruleset e : entry_t do
  rule "snoop lookup"
    partner[e].probe & partner[e].answer = answer_none
  ==>
  var
    pull : boolean;
  begin
    pull := partner[e].pull;
    for f : entry_t do
      partner[e].behind[f] := dirty_pending(f);
    end;
    if cache = cache_modified then
      partner[e].answer := answer_dirty;
      partner[e].value := latest;
      rows[tracker[e].slot].floor := latest;
    else
      partner[e].answer := answer_clean;
    end;
    if cache != cache_invalid then
      cache := pull ? cache_shared : cache_invalid;
    end;
    answered_since_write := true;
    if !pull then
      invalidated_since_fill := true;
    end;
    partner[e].probe := false;
    undefine partner[e].pull;
  end;
end;

ruleset e : entry_t; l : lane_t do
  rule "offer clean ack"
    partner[e].answer = answer_clean & !ack_lane_busy(l) & may_offer(e)
  ==>
  begin
    partner[e].answer := answer_clean_offered;
    partner[e].lane := l;
  end;
end;

ruleset e : entry_t do
  rule "offer dirty beat 0"
    partner[e].answer = answer_dirty & !data_lane_busy() & may_offer(e)
  ==>
  begin
    partner[e].answer := answer_beat0_offered;
  end;

  rule "offer dirty beat 1"
    partner[e].answer = answer_beat1_owed
  ==>
  begin
    partner[e].answer := answer_beat1_offered;
  end;
end;

-- slice edge under snp_ack_ready and snp_data_ready
ruleset ack_ready : boolean; data_ready : boolean do
  rule "slice edge"
    (ack_ready & live_ack_offered()) | (data_ready & live_beat_offered())
  ==>
  begin
    if DATA_LANE_FIRST then
      if data_ready then accept_data_lane(); end;
      if ack_ready then accept_ack_lanes(); end;
    else
      if ack_ready then accept_ack_lanes(); end;
      if data_ready then accept_data_lane(); end;
    end;
  end;
end;

ruleset e : entry_t do
  rule "drop ack for free entry"
    partner[e].answer = answer_clean_offered & !tracker[e].busy
  ==>
  begin
    protocol_error := true;
    partner[e].answer := answer_none;
    undefine partner[e].lane;
  end;

  rule "drop beat for free entry"
    beat_offered(e) & !tracker[e].busy
  ==>
  begin
    protocol_error := true;
    if partner[e].answer = answer_beat0_offered then
      partner[e].answer := answer_beat1_owed;
    else
      partner[e].answer := answer_none;
      undefine partner[e].value;
      release_behind(e);
    end;
    rebase();
  end;
end;

-- answers in acceptance order
rule "process clean ack"
  answer_count > 0 & !answers[0].dirty & queue_count < QUEUE_DEPTH
==>
var
  e : entry_t;
begin
  e := answers[0].entry;
  assert tracker[e].busy & tracker[e].answered "clean ack for an idle entry";
  push_read(tracker[e].slot);
  free_entry(e);
  pop_answer();
end;

rule "process dirty ack"
  answer_count > 0 & answers[0].dirty & tracker[answers[0].entry].beats = 2
  & queue_count + 3 <= QUEUE_DEPTH
==>
var
  e : entry_t;
begin
  e := answers[0].entry;
  assert tracker[e].busy & tracker[e].answered "dirty ack for an idle entry";
  push_write(request_write0, tracker[e].data[0]);
  push_write(request_write1, tracker[e].data[1]);
  push_read(tracker[e].slot);
  free_entry(e);
  pop_answer();
end;

-- slice, one channel in order
rule "slice request"
  queue_count > 0
  & (queue[0].kind != request_read | response_count + 2 <= RESPONSE_DEPTH)
==>
begin
  switch queue[0].kind
  case request_write0:
    assert !hold_valid "write beat 0 twice";
    hold_valid := true;
    hold_value := queue[0].value;
  case request_write1:
    assert hold_valid "write beat 1 without beat 0";
    memory[0] := hold_value;
    memory[1] := queue[0].value;
    hold_valid := false;
    undefine hold_value;
  case request_read:
    push_response(queue[0].slot, 0, memory[0]);
    push_response(queue[0].slot, 1, memory[1]);
  end;
  pop_request();
  rebase();
end;

-- gather into the reorder slot
rule "gather response"
  response_count > 0 & rows[responses[0].slot].state = row_waiting
==>
var
  s : slot_t;
  b : beat_t;
begin
  s := responses[0].slot;
  b := responses[0].beat;
  assert !rows[s].got[b] "response beat twice";
  assert b = 0 | rows[s].got[0] "response beat 1 before beat 0";
  rows[s].got[b] := true;
  rows[s].data[b] := responses[0].value;
  if rows[s].got[0] & rows[s].got[1] then
    rows[s].state := row_filled;
  end;
  pop_response();
end;

rule "drop response for idle slot"
  response_count > 0 & rows[responses[0].slot].state != row_waiting
==>
begin
  protocol_error := true;
  pop_response();
  rebase();
end;

-- delivery in slot order
rule "deliver row"
  rows[deliver_slot].state = row_filled | rows[deliver_slot].state = row_aborted
==>
begin
  assert rows[deliver_slot].sequence = deliver_sequence "row out of order";
  if rows[deliver_slot].state = row_filled then
    assert rows[deliver_slot].data[0] = rows[deliver_slot].data[1] "row mixes two line values";
    assert rows[deliver_slot].data[0] >= rows[deliver_slot].floor "row older than its probe";
  end;
  clear_row(deliver_slot);
  deliver_slot := (deliver_slot + 1) % SLOT_COUNT;
  deliver_sequence := (deliver_sequence + 1) % 4;
  rebase();
end;

-- slice reset
rule "slice reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- the faulty partner keeps its clean acks and the slice its response beats
  for e : entry_t do
    if PARTNER_DROPS_AT_RESET | dirty_pending(e) then
      clear_partner(e);
    else
      partner[e].probe := false;
      undefine partner[e].pull;
    end;
    free_entry(e);
  end;
  undefine answers;
  answer_count := 0;
  undefine queue;
  queue_count := 0;

  hold_valid := false;
  undefine hold_value;
  if PARTNER_DROPS_AT_RESET then
    undefine responses;
    response_count := 0;
  end;

  for s : slot_t do
    if rows[s].state = row_waiting | rows[s].state = row_filled then
      rows[s].state := row_aborted;
      undefine rows[s].floor;
      rows[s].got[0] := false;
      rows[s].got[1] := false;
      undefine rows[s].data;
    end;
  end;

  -- a pulled line not yet written back is lost
  if cache != cache_modified then
    latest := memory[0];
  end;
  rebase();
end;

invariant "modified line given up on every probe"
  answered_since_write -> cache != cache_modified;

invariant "invalidate leaves no copy"
  invalidated_since_fill -> cache = cache_invalid;

invariant "newest line value never lost"
  newest_kept();

invariant "slice line never torn"
  memory[0] = memory[1];

invariant "no protocol error"
  PARTNER_DROPS_AT_RESET -> !protocol_error;

liveness "every row delivered"
  (forall s : slot_t do rows[s].state = row_free end)
  & (forall e : entry_t do !tracker[e].busy end);
