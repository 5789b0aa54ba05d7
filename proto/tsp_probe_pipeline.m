const
  ENTRY_COUNT : 6;
  LINE_COUNT : 2;
  ANSWER_DEPTH : 3;
  QUEUE_DEPTH : 4;
  ORDER_DEPTH : ENTRY_COUNT + 2;
  -- slice resets and stale dirty answers per run
  FLUSH_BUDGET : 0;
  STALE_BUDGET : 0;
  WAIT_LIMIT : 1;

  -- a beat 1 completes its line buffer only while the buffer is held
  OWNER_CHECK : true;

  -- the tracker read stage holds while the push stage is busy
  READ_HOLD : true;

  -- answer queue room that opens the data lane for a beat 0
  DATA_ROOM : 1;

  -- one beat 0 reserved over the edge in flight and the next one
  SINGLE_RESERVE : true;

  -- the ack lanes leave room for that beat 0
  ACK_RESERVE : true;

  -- data ready while a beat 1 is owed
  ROOM_RULE : 0;
  HELD_RULE : 1;
  DATA_READY_RULE : HELD_RULE;

  -- partner that offers nothing new until beat 1 and the acks offered with it are taken
  BUNDLING_PARTNER : false;

  -- the request queue passes a request pushed before a slice edge to the port flop only while empty
  PASS_EMPTY_ONLY : true;

type
  entry_t : scalarset(ENTRY_COUNT);
  line_t : 0 .. LINE_COUNT - 1;
  lane_t : 0 .. 1;
  beat_t : 0 .. 1;
  phase_t : 0 .. 1;

  partner_state_t : enum {
    partner_idle,
    partner_probed,
    partner_clean_offered,
    partner_beat0_offered,
    partner_beat1_owed,
    partner_beat1_offered
  };

  partner_entry_t : record
    state : partner_state_t;
    lane : lane_t;
  end;

  staged_probe_t : record
    valid : boolean;
    last_edge : boolean;
  end;

  ack_register_t : record
    valid : boolean;
    entry : entry_t;
  end;

  data_register_t : record
    valid : boolean;
    entry : entry_t;
    beat : beat_t;
  end;

  -- beat0 and beat1 name the answer whose data the buffer holds
  line_buffer_t : record
    owned : boolean;
    complete : boolean;
    beat0 : entry_t;
    beat1 : entry_t;
  end;

  answer_t : record
    entry : entry_t;
    dirty : boolean;
    line : line_t;
  end;

  read_stage_t : record
    valid : boolean;
    answer : answer_t;
  end;

  push_stage_t : record
    valid : boolean;
    answer : answer_t;
    in_use : boolean;
  end;

  held_entry_t : record
    valid : boolean;
    entry : entry_t;
  end;

  sequencer_t : record
    busy : boolean;
    entry : entry_t;
    line : line_t;
  end;

var
  phase : phase_t;

  -- free list, with the tracker SRAM reduced to the busy bit
  busy : array [entry_t] of boolean;
  staged : array [entry_t] of staged_probe_t;

  -- snoop partner
  partner : array [entry_t] of partner_entry_t;
  bundle_open : boolean;
  stale_left : 0 .. STALE_BUDGET;
  stale_entry : entry_t;

  -- slice_clk interface flops
  ack_in : array [lane_t] of ack_register_t;
  data_in : data_register_t;
  ack_ready : boolean;
  data_ready : boolean;
  beat_owed : boolean;

  -- unpack and line buffers
  pending : boolean;
  pending_id : entry_t;
  pending_line : line_t;
  lines : array [line_t] of line_buffer_t;

  -- answer queue and pipeline
  answers : array [0 .. ANSWER_DEPTH - 1] of answer_t;
  answer_count : 0 .. ANSWER_DEPTH;
  read_stage : read_stage_t;
  push_stage : push_stage_t;
  park : held_entry_t;
  sequencer : sequencer_t;
  release_held : held_entry_t;

  -- slice request queue and its port flop
  queue_count : 0 .. QUEUE_DEPTH;
  loaded : boolean;
  -- place of the sequencer's write beat 0 in the queue from the head, 0 once popped
  beat0_place : 0 .. QUEUE_DEPTH;

  -- acceptance order, checked against the queue pushes
  order : array [0 .. ORDER_DEPTH - 1] of entry_t;
  order_count : 0 .. ORDER_DEPTH;

  refused_edges : 0 .. WAIT_LIMIT;
  stray_beat : boolean;
  flushes_left : 0 .. FLUSH_BUDGET;

function offered_on_lane(l : lane_t) : boolean;
begin
  return exists e : entry_t do
    partner[e].state = partner_clean_offered & partner[e].lane = l
  end;
end;

function data_lane_busy() : boolean;
begin
  return exists e : entry_t do
    partner[e].state = partner_beat0_offered
    | partner[e].state = partner_beat1_owed
    | partner[e].state = partner_beat1_offered
  end;
end;

function referenced(e : entry_t) : boolean;
begin
  return staged[e].valid
       | partner[e].state != partner_idle
       | (exists l : lane_t do ack_in[l].valid & ack_in[l].entry = e end)
       | (data_in.valid & data_in.entry = e)
       | (pending & pending_id = e)
       | (exists i : 0 .. ANSWER_DEPTH - 1 do i < answer_count & answers[i].entry = e end)
       | (read_stage.valid & read_stage.answer.entry = e)
       | (push_stage.valid & push_stage.answer.entry = e)
       | (sequencer.busy & sequencer.entry = e)
       | (release_held.valid & release_held.entry = e);
end;

function stale_named(e : entry_t) : boolean;
begin
  return !isundefined(stale_entry) & stale_entry = e;
end;

function drained() : boolean;
begin
  return answer_count = 0 & !read_stage.valid & !push_stage.valid & !park.valid
       & !sequencer.busy & !release_held.valid & !pending
       & (forall k : line_t do !lines[k].owned end);
end;

procedure clear_partner(e : entry_t);
begin
  partner[e].state := partner_idle;
  undefine partner[e].lane;
end;

procedure clear_ack_register(l : lane_t);
begin
  ack_in[l].valid := false;
  undefine ack_in[l].entry;
end;

procedure clear_data_register();
begin
  data_in.valid := false;
  undefine data_in.entry;
  undefine data_in.beat;
end;

procedure clear_port();
begin
  for e : entry_t do
    busy[e] := false;
    staged[e].valid := false;
    undefine staged[e].last_edge;
    clear_partner(e);
  end;
  bundle_open := false;
  undefine stale_entry;
  for l : lane_t do
    clear_ack_register(l);
  end;
  clear_data_register();
  ack_ready := false;
  data_ready := false;
  beat_owed := false;
  pending := false;
  undefine pending_id;
  undefine pending_line;
  for k : line_t do
    lines[k].owned := false;
    lines[k].complete := false;
    undefine lines[k].beat0;
    undefine lines[k].beat1;
  end;
  undefine answers;
  answer_count := 0;
  read_stage.valid := false;
  undefine read_stage.answer;
  push_stage.valid := false;
  undefine push_stage.answer;
  undefine push_stage.in_use;
  park.valid := false;
  undefine park.entry;
  sequencer.busy := false;
  undefine sequencer.entry;
  undefine sequencer.line;
  release_held.valid := false;
  undefine release_held.entry;
  queue_count := 0;
  loaded := false;
  beat0_place := 0;
  undefine order;
  order_count := 0;
  refused_edges := 0;
end;

procedure record_order(e : entry_t);
begin
  assert order_count < ORDER_DEPTH "order record overflow";
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure check_order(e : entry_t; last : boolean);
begin
  assert order_count > 0 & order[0] = e "queue order differs from acceptance order";
  if last then
    for i : 0 .. ORDER_DEPTH - 2 do
      if i + 1 < order_count then
        order[i] := order[i + 1];
      else
        undefine order[i];
      end;
    end;
    undefine order[ORDER_DEPTH - 1];
    order_count := order_count - 1;
  end;
end;

-- one core_clk cycle, a slice_clk edge ends every phase 1 cycle
procedure core_cycle(allocate : boolean; fresh : entry_t; load : boolean);
var
  busy_now : array [entry_t] of boolean;
  lines_now : array [line_t] of line_buffer_t;
  pending_now : boolean;
  read_now : read_stage_t;
  push_now : push_stage_t;
  park_now : held_entry_t;
  sequencer_now : sequencer_t;
  held_now : held_entry_t;
  queue_now : 0 .. QUEUE_DEPTH;
  count_now : 0 .. ANSWER_DEPTH;
  pop : boolean;
  full : boolean;
  nearly_full : boolean;
  line_ok : boolean;
  write_line : line_t;
  beat_open : boolean;
  beat_close : boolean;
  incoming : array [0 .. ANSWER_DEPTH + 2] of answer_t;
  total : 0 .. ANSWER_DEPTH + 3;
  head_move : boolean;
  read_move : boolean;
  push_stale : boolean;
  push_blocked : boolean;
  push_done : boolean;
  push_push : boolean;
  park_push : boolean;
  park_take : boolean;
  stage_release : boolean;
  held_out : boolean;
  sequence_push : boolean;
  release_id : entry_t;
  line_free : array [line_t] of boolean;
  pushes : 0 .. 2;
  beat0_waiting : boolean;
  pass : boolean;
  room : -4 .. ANSWER_DEPTH;
  beat_one_owed : boolean;
  beat_zero_now : boolean;
  data_reserve : boolean;
  data_ready_next : boolean;
  ack_ready_next : boolean;
  beat_owed_next : boolean;
  refused : boolean;
begin
  busy_now := busy;
  lines_now := lines;
  pending_now := pending;
  read_now := read_stage;
  push_now := push_stage;
  park_now := park;
  sequencer_now := sequencer;
  held_now := release_held;
  queue_now := queue_count;
  count_now := answer_count;

  pop := phase = 0 & loaded;
  full := queue_now = QUEUE_DEPTH & !pop;
  nearly_full := queue_now = QUEUE_DEPTH | (queue_now = QUEUE_DEPTH - 1 & !pop);

  -- lowest free line buffer
  line_ok := false;
  write_line := 0;
  for k : line_t do
    if !line_ok & !lines_now[k].owned then
      line_ok := true;
      write_line := k;
    end;
  end;

  -- unpack in the core cycle after the slice edge
  for i : 0 .. ANSWER_DEPTH - 1 do
    if i < count_now then
      incoming[i] := answers[i];
    end;
  end;
  total := count_now;
  beat_open := false;
  beat_close := false;
  if phase = 0 then
    if data_in.valid then
      if data_in.beat = 0 then
        beat_open := !pending_now;
      else
        beat_close := pending_now & pending_id = data_in.entry;
      end;
      stray_beat := stray_beat | (!beat_open & !beat_close);
    end;
    if beat_open then
      assert line_ok "beat 0 with every line buffer held";
      incoming[total].entry := data_in.entry;
      incoming[total].dirty := true;
      incoming[total].line := write_line;
      total := total + 1;
      if busy_now[data_in.entry] then
        record_order(data_in.entry);
      end;
    end;
    for l : lane_t do
      if ack_in[l].valid then
        incoming[total].entry := ack_in[l].entry;
        incoming[total].dirty := false;
        total := total + 1;
        if busy_now[ack_in[l].entry] then
          record_order(ack_in[l].entry);
        end;
      end;
    end;
  end;

  -- push stage, parking register and sequencer
  push_stale := push_now.valid & !push_now.in_use;
  push_blocked := push_now.valid & (full | sequencer_now.busy | park_now.valid);
  park_push := park_now.valid & !full & !sequencer_now.busy;
  park_take := push_now.valid & push_now.in_use & !push_now.answer.dirty & push_blocked
               & (!park_now.valid | park_push);
  push_done := push_now.valid & (!push_now.in_use | !push_blocked | park_take);
  push_push := push_now.valid & push_now.in_use & !push_blocked;
  stage_release := (push_push & !push_now.answer.dirty) | park_take;
  held_out := held_now.valid & !stage_release;
  sequence_push := sequencer_now.busy & !nearly_full & lines_now[sequencer_now.line].complete
                   & (!held_now.valid | held_out);

  -- tracker read stage and queue head
  read_move := read_now.valid & (!push_now.valid | push_done | !READ_HOLD);
  head_move := total > 0 & (!read_now.valid | read_move);

  -- request queue pushes
  pushes := 0;
  if sequence_push then
    assert !isundefined(lines_now[sequencer_now.line].beat1)
           & lines_now[sequencer_now.line].beat1 = sequencer_now.entry
           "write beat 1 with another answer's data";
    check_order(sequencer_now.entry, true);
    pushes := 2;
  elsif park_now.valid then
    if park_push then
      check_order(park_now.entry, true);
      pushes := 1;
    end;
  elsif push_push then
    if push_now.answer.dirty then
      assert !isundefined(lines_now[push_now.answer.line].beat0)
             & lines_now[push_now.answer.line].beat0 = push_now.answer.entry
             "write beat 0 with another answer's data";
    end;
    check_order(push_now.answer.entry, !push_now.answer.dirty);
    pushes := 1;
  end;
  assert queue_now - (pop ? 1 : 0) + pushes <= QUEUE_DEPTH "request queue overflow";
  queue_count := queue_now - (pop ? 1 : 0) + pushes;

  -- the pop takes the request that the port flop loaded at the edge before
  if pop & beat0_place > 0 then
    beat0_place := beat0_place - 1;
  end;
  beat0_waiting := beat0_place > 0;
  if push_push & push_now.answer.dirty then
    beat0_place := queue_now - (pop ? 1 : 0) + 1;
  elsif sequence_push then
    beat0_place := 0;
  end;

  -- entry release, one per cycle
  if stage_release then
    release_id := push_now.answer.entry;
  elsif held_out then
    release_id := held_now.entry;
  end;
  if stage_release | held_out then
    assert busy_now[release_id] "entry freed twice";
    busy[release_id] := false;
  end;

  -- a stale answer is dropped in the push stage
  if push_stale then
    assert stale_named(push_now.answer.entry) "answer of an entry in use dropped";
  end;

  -- line buffers
  for k : line_t do
    line_free[k] := false;
  end;
  if sequence_push then
    line_free[sequencer_now.line] := true;
  end;
  if push_stale & push_now.answer.dirty then
    line_free[push_now.answer.line] := true;
  end;
  for k : line_t do
    if beat_open & write_line = k then
      lines[k].owned := true;
      lines[k].beat0 := data_in.entry;
    elsif line_free[k] then
      lines[k].owned := false;
      lines[k].complete := false;
      undefine lines[k].beat0;
      undefine lines[k].beat1;
    end;
  end;
  -- data written into a free buffer is not kept, since only a held buffer is ever read
  if beat_close & lines_now[pending_line].owned & !line_free[pending_line] then
    lines[pending_line].beat1 := data_in.entry;
  end;
  if beat_close & (lines_now[pending_line].owned | !OWNER_CHECK) & !line_free[pending_line] then
    lines[pending_line].complete := true;
  end;
  if beat_open then
    pending := true;
    pending_id := data_in.entry;
    pending_line := write_line;
  elsif beat_close then
    pending := false;
    undefine pending_id;
    undefine pending_line;
  end;

  -- parking register
  if park_take then
    park.valid := true;
    park.entry := push_now.answer.entry;
  elsif park_push then
    park.valid := false;
    undefine park.entry;
  end;

  -- sequencer and the held release
  if push_push & push_now.answer.dirty then
    sequencer.busy := true;
    sequencer.entry := push_now.answer.entry;
    sequencer.line := push_now.answer.line;
  elsif sequence_push then
    sequencer.busy := false;
    undefine sequencer.entry;
    undefine sequencer.line;
  end;
  if sequence_push then
    release_held.valid := true;
    release_held.entry := sequencer_now.entry;
  elsif held_out then
    release_held.valid := false;
    undefine release_held.entry;
  end;

  -- stage 1 into stage 2
  if read_move then
    assert !push_now.valid | push_done "push stage overwritten";
    push_stage.valid := true;
    push_stage.answer := read_now.answer;
    push_stage.in_use := busy_now[read_now.answer.entry]
                         & !((stage_release | held_out) & release_id = read_now.answer.entry);
  elsif push_done then
    push_stage.valid := false;
    undefine push_stage.answer;
    undefine push_stage.in_use;
  end;

  -- queue head into stage 1
  if head_move then
    read_stage.valid := true;
    read_stage.answer := incoming[0];
    for i : 0 .. ANSWER_DEPTH + 1 do
      incoming[i] := incoming[i + 1];
    end;
    total := total - 1;
  elsif read_move then
    read_stage.valid := false;
    undefine read_stage.answer;
  end;
  assert total <= ANSWER_DEPTH "answer queue overflow";
  for i : 0 .. ANSWER_DEPTH - 1 do
    if i < total then
      answers[i] := incoming[i];
    else
      undefine answers[i];
    end;
  end;
  answer_count := total;

  -- interface flops emptied after unpack
  if phase = 0 then
    for l : lane_t do
      clear_ack_register(l);
    end;
    clear_data_register();
    loaded := false;
  end;

  -- allocation and probe staging
  if allocate then
    assert !busy_now[fresh] "entry allocated while busy";
    busy[fresh] := true;
    staged[fresh].valid := true;
    staged[fresh].last_edge := phase = 1;
  end;

  if phase = 1 then
    -- readies for the edge after next
    room := ANSWER_DEPTH - count_now - (ack_ready ? 2 : 0);
    beat_one_owed := pending_now & !data_ready;
    beat_zero_now := data_ready & !pending_now;
    if !SINGLE_RESERVE & beat_zero_now then
      room := room - 1;
    end;
    if DATA_READY_RULE = HELD_RULE then
      data_ready_next := beat_one_owed | (line_ok & room >= DATA_ROOM);
    else
      data_ready_next := (beat_one_owed | line_ok) & room >= DATA_ROOM;
    end;
    if SINGLE_RESERVE then
      data_reserve := beat_zero_now | (data_ready_next & !beat_one_owed);
    else
      data_reserve := data_ready_next & !beat_one_owed;
    end;
    ack_ready_next := room >= 2 + ((data_reserve & ACK_RESERVE) ? 1 : 0);

    -- a drained port never refuses a transfer twice in a row
    refused := (!ack_ready & exists f : entry_t do partner[f].state = partner_clean_offered end)
               | (!data_ready & exists f : entry_t do
                    partner[f].state = partner_beat0_offered
                    | partner[f].state = partner_beat1_offered
                  end);
    if refused & count_now = 0 & !read_now.valid & !push_now.valid & !park_now.valid
       & !sequencer_now.busy & !held_now.valid & !pending_now
       & (forall k : line_t do !lines_now[k].owned end) then
      assert refused_edges < WAIT_LIMIT "drained port keeps refusing a transfer";
      refused_edges := refused_edges + 1;
    else
      refused_edges := 0;
    end;

    -- slice edge transfers
    beat_owed_next := beat_owed;
    for f : entry_t do
      if ack_ready & partner[f].state = partner_clean_offered then
        ack_in[partner[f].lane].valid := true;
        ack_in[partner[f].lane].entry := f;
        clear_partner(f);
      end;
    end;
    for f : entry_t do
      if data_ready & partner[f].state = partner_beat0_offered then
        data_in.valid := true;
        data_in.entry := f;
        data_in.beat := 0;
        partner[f].state := partner_beat1_owed;
        beat_owed_next := true;
      elsif data_ready & partner[f].state = partner_beat1_offered then
        data_in.valid := true;
        data_in.entry := f;
        data_in.beat := 1;
        clear_partner(f);
        beat_owed_next := false;
      end;
    end;
    if bundle_open then
      bundle_open := exists f : entry_t do
        partner[f].state = partner_clean_offered | partner[f].state = partner_beat1_offered
      end;
    end;
    ack_ready := ack_ready_next;
    beat_owed := beat_owed_next;
    if DATA_READY_RULE = HELD_RULE then
      data_ready := data_ready_next | beat_owed_next;
    else
      data_ready := data_ready_next;
    end;

    -- probe flops load on the second slice edge after the tracker write
    for f : entry_t do
      if staged[f].valid & !(allocate & f = fresh) then
        if staged[f].last_edge then
          assert partner[f].state = partner_idle "probe for an entry still answered";
          partner[f].state := partner_probed;
          staged[f].valid := false;
          undefine staged[f].last_edge;
        else
          staged[f].last_edge := true;
        end;
      end;
    end;

    -- port flop, from the queue head or from the request being pushed
    pass := pushes > 0 & (queue_now = 0 | !PASS_EMPTY_ONLY);
    loaded := load & (queue_now > 0 | pushes > 0);
    if loaded & pass & sequence_push then
      assert !beat0_waiting "write beat 1 ahead of its write beat 0";
    end;
  end;

  if !isundefined(stale_entry) then
    if !referenced(stale_entry) then
      undefine stale_entry;
    end;
  end;

  phase := 1 - phase;
end;

startstate "idle"
begin
  phase := 0;
  clear_port();
  stray_beat := false;
  flushes_left := FLUSH_BUDGET;
  stale_left := STALE_BUDGET;
end;

-- clock, with the descriptor unit and the slice request port as inputs
ruleset load : boolean do
  rule "core cycle"
    !load | phase = 1
  ==>
  var
    unused : entry_t;
  begin
    undefine unused;
    core_cycle(false, unused, load);
  end;

  ruleset fresh : entry_t do
    -- the stale answer's entry stays free until the answer has left the port, because the port
    -- checks an answer only when it processes it
    rule "core cycle with allocation"
      !busy[fresh] & !stale_named(fresh) & (!load | phase = 1)
    ==>
    begin
      core_cycle(true, fresh, load);
    end;
  end;
end;

-- snoop partner, registered on slice_clk
ruleset e : entry_t do
  ruleset l : lane_t do
    rule "offer clean ack"
      phase = 1 & partner[e].state = partner_probed & !offered_on_lane(l) & !bundle_open
    ==>
    begin
      partner[e].state := partner_clean_offered;
      partner[e].lane := l;
    end;
  end;

  rule "offer dirty beat 0"
    phase = 1 & partner[e].state = partner_probed & !data_lane_busy() & !bundle_open
  ==>
  begin
    partner[e].state := partner_beat0_offered;
  end;

  rule "offer stale dirty beat 0"
    phase = 1 & stale_left > 0 & !busy[e] & !referenced(e) & !data_lane_busy() & !bundle_open
  ==>
  begin
    stale_left := stale_left - 1;
    stale_entry := e;
    partner[e].state := partner_beat0_offered;
  end;

  rule "offer dirty beat 1"
    phase = 1 & partner[e].state = partner_beat1_owed
  ==>
  begin
    partner[e].state := partner_beat1_offered;
    bundle_open := BUNDLING_PARTNER;
  end;
end;

-- slice reset, flushed on a core edge
rule "slice reset"
  flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  clear_port();
  phase := 0;
end;

invariant "free entry referenced only by the stale answer"
  forall e : entry_t do (!busy[e] & referenced(e)) -> stale_named(e) end;

invariant "no beat out of sequence"
  !stray_beat;

invariant "data ready held while beat 1 is owed"
  DATA_READY_RULE = HELD_RULE
  -> forall e : entry_t do
       (partner[e].state = partner_beat1_owed | partner[e].state = partner_beat1_offered)
       -> data_ready
     end;

liveness "every answer processed"
  (forall e : entry_t do !busy[e] end) & drained() & queue_count = 0;
