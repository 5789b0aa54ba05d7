const
  ENTRY_COUNT : 4;
  FIFO_DEPTH : 3;
  QUEUE_DEPTH : 4;
  ORDER_DEPTH : ENTRY_COUNT + 2;
  -- one reset per run, so that liveness is also checked on paths without one
  FLUSH_BUDGET : 1;
  WAIT_LIMIT : 1;

  -- tracker read waits until the push register is sure to be free
  READ_LOOKAHEAD : true;

  -- data ready while a beat 1 is owed
  ROOM_RULE : 0;
  ALTERNATE_RULE : 1;
  HELD_RULE : 2;
  DATA_READY_RULE : HELD_RULE;

  -- partner that offers nothing new until beat 1 and the acks offered with it are taken
  BUNDLING_PARTNER : false;

type
  entry_t : scalarset(ENTRY_COUNT);
  lane_t : 0 .. 1;
  beat_t : 0 .. 1;
  phase_t : 0 .. 1;
  push_t : 0 .. 2;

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

  event_t : record
    entry : entry_t;
    dirty : boolean;
  end;

  buffer_state_t : enum { buffer_empty, buffer_beat0, buffer_full };

  buffer_t : record
    state : buffer_state_t;
    entry : entry_t;
  end;

  read_stage_t : record
    valid : boolean;
    entry : entry_t;
    dirty : boolean;
    data : boolean;
  end;

  push_stage_t : record
    valid : boolean;
    entry : entry_t;
    dirty : boolean;
    next : push_t;
  end;

var
  phase : phase_t;

  -- free list, and the tracker SRAM reduced to a written tag
  busy : array [entry_t] of boolean;
  tracker : array [entry_t] of boolean;
  staged : array [entry_t] of staged_probe_t;

  -- snoop partner
  partner : array [entry_t] of partner_entry_t;
  bundle_open : boolean;

  -- slice_clk interface flops
  ack_in : array [lane_t] of ack_register_t;
  data_in : data_register_t;
  ack_ready : boolean;
  data_ready : boolean;

  -- core_clk ack path
  fifo : array [0 .. FIFO_DEPTH - 1] of event_t;
  fifo_count : 0 .. FIFO_DEPTH;
  buffer : buffer_t;
  read_stage : read_stage_t;
  push_stage : push_stage_t;
  queue_count : 0 .. QUEUE_DEPTH;

  -- acceptance order, checked against the queue pushes
  order : array [0 .. ORDER_DEPTH - 1] of entry_t;
  order_count : 0 .. ORDER_DEPTH;

  refused_edges : 0 .. WAIT_LIMIT;
  protocol_error : boolean;
  flushes_left : 0 .. FLUSH_BUDGET;

function pushes_left(p : push_stage_t) : 0 .. 3;
begin
  if !p.valid then
    return 0;
  end;
  return 3 - p.next;
end;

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
       | (exists i : 0 .. FIFO_DEPTH - 1 do i < fifo_count & fifo[i].entry = e end)
       | (buffer.state = buffer_beat0 & buffer.entry = e);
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

procedure clear_buffer();
begin
  buffer.state := buffer_empty;
  undefine buffer.entry;
end;

procedure clear_read_stage();
begin
  read_stage.valid := false;
  undefine read_stage.entry;
  undefine read_stage.dirty;
  undefine read_stage.data;
end;

procedure clear_push_stage();
begin
  push_stage.valid := false;
  undefine push_stage.entry;
  undefine push_stage.dirty;
  undefine push_stage.next;
end;

procedure clear_port();
begin
  for e : entry_t do
    busy[e] := false;
    tracker[e] := false;
    staged[e].valid := false;
    undefine staged[e].last_edge;
    clear_partner(e);
  end;
  bundle_open := false;
  for l : lane_t do
    clear_ack_register(l);
  end;
  clear_data_register();
  ack_ready := false;
  data_ready := false;
  undefine fifo;
  fifo_count := 0;
  clear_buffer();
  clear_read_stage();
  clear_push_stage();
  queue_count := 0;
  refused_edges := 0;
  undefine order;
  order_count := 0;
end;

procedure push_event(e : entry_t; dirty : boolean);
begin
  assert fifo_count < FIFO_DEPTH "ack FIFO overflow";
  fifo[fifo_count].entry := e;
  fifo[fifo_count].dirty := dirty;
  fifo_count := fifo_count + 1;
  assert order_count < ORDER_DEPTH "order record overflow";
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure pop_event();
begin
  for i : 0 .. FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure pop_order();
begin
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

procedure accept_ack(r : ack_register_t; busy_now : boolean);
begin
  if busy_now then
    push_event(r.entry, false);
  else
    protocol_error := true;
  end;
end;

-- one core_clk cycle, a slice_clk edge ends every phase 1 cycle
procedure core_cycle(allocate : boolean; fresh : entry_t; slice_pop : boolean);
var
  busy_now : array [entry_t] of boolean;
  buffer_now : buffer_t;
  read_now : read_stage_t;
  push_now : push_stage_t;
  queue_now : 0 .. QUEUE_DEPTH;
  fifo_now : 0 .. FIFO_DEPTH;
  lane1_pending : boolean;
  pushed : boolean;
  remaining : 0 .. 3;
  issue : boolean;
  head : event_t;
  room : -8 .. 8;
  beat1_only : boolean;
  data_ready_next : boolean;
  ack_ready_next : boolean;
  e : entry_t;
  refused : boolean;
  took_beat0 : boolean;
  took_beat1 : boolean;
begin
  busy_now := busy;
  buffer_now := buffer;
  read_now := read_stage;
  push_now := push_stage;
  queue_now := queue_count;
  fifo_now := fifo_count;
  lane1_pending := ack_in[1].valid;

  -- queue push, one request per cycle
  pushed := false;
  if push_now.valid & queue_now < QUEUE_DEPTH then
    assert order_count > 0 & order[0] = push_now.entry
           "queue order differs from acceptance order";
    if push_now.next < 2 then
      assert buffer_now.state = buffer_full & buffer_now.entry = push_now.entry
             "write-back without its dirty data";
    end;
    if push_now.next = 1 then
      clear_buffer();
    end;
    queue_count := queue_count + 1;
    pushed := true;
    if push_now.next = 2 then
      pop_order();
      clear_push_stage();
    else
      push_stage.next := push_now.next + 1;
    end;
  end;

  -- tracker read for the head ack
  issue := false;
  if fifo_now > 0 then
    head := fifo[0];
    if !head.dirty
       | (buffer_now.state = buffer_full & buffer_now.entry = head.entry) then
      if READ_LOOKAHEAD then
        if read_now.valid then
          issue := !read_now.dirty & queue_now + (pushed ? 1 : 0) < QUEUE_DEPTH;
        else
          remaining := pushes_left(push_now) - (pushed ? 1 : 0);
          issue := remaining = 0
                   | (remaining = 1 & queue_now + (pushed ? 1 : 0) < QUEUE_DEPTH);
        end;
      else
        issue := queue_now < QUEUE_DEPTH;
      end;
    end;
  end;

  -- read data captured into the push register
  if read_now.valid then
    assert !push_stage.valid "push register overwritten";
    assert read_now.data "tracker read returned another request";
    push_stage.valid := true;
    push_stage.entry := read_now.entry;
    push_stage.dirty := read_now.dirty;
    push_stage.next := read_now.dirty ? 0 : 2;
  end;

  if issue then
    assert busy_now[head.entry] "entry freed twice";
    read_stage.valid := true;
    read_stage.entry := head.entry;
    read_stage.dirty := head.dirty;
    read_stage.data := tracker[head.entry] & !(allocate & fresh = head.entry);
    busy[head.entry] := false;
    tracker[head.entry] := false;
    pop_event();
  else
    clear_read_stage();
  end;

  -- interface flops into the ack FIFO
  if phase = 0 then
    if data_in.valid then
      e := data_in.entry;
      if !busy_now[e] then
        protocol_error := true;
      elsif data_in.beat = 0 then
        assert buffer_now.state = buffer_empty "dirty beat 0 with the buffer in use";
        buffer.state := buffer_beat0;
        buffer.entry := e;
        push_event(e, true);
      else
        assert buffer_now.state = buffer_beat0 & buffer_now.entry = e "dirty beat 1 without beat 0";
        buffer.state := buffer_full;
      end;
    end;
    if ack_in[0].valid then
      accept_ack(ack_in[0], busy_now[ack_in[0].entry]);
    end;
  else
    if ack_in[1].valid then
      accept_ack(ack_in[1], busy_now[ack_in[1].entry]);
    end;
  end;

  -- allocation writes the tracker in the cycle it takes the entry
  if allocate then
    assert !busy_now[fresh] "entry allocated while busy";
    assert !referenced(fresh) "free entry still referenced";
    busy[fresh] := true;
    tracker[fresh] := true;
    staged[fresh].valid := true;
    staged[fresh].last_edge := phase = 1;
  end;

  if phase = 1 then
    -- ready for the edge after next, from the worst case
    room := FIFO_DEPTH - fifo_now - (lane1_pending ? 1 : 0)
            - (ack_ready ? 2 : 0)
            - ((data_ready & buffer_now.state != buffer_beat0) ? 1 : 0);
    beat1_only := buffer_now.state = buffer_beat0 & !data_ready;
    if beat1_only then
      data_ready_next := DATA_READY_RULE != ROOM_RULE | room >= 3;
      ack_ready_next := room >= 2;
    else
      data_ready_next := buffer_now.state = buffer_empty & room >= 3;
      ack_ready_next := room >= (data_ready_next ? 3 : 2);
    end;

    -- a drained port never refuses a transfer twice in a row
    refused := (!ack_ready & exists f : entry_t do partner[f].state = partner_clean_offered end)
               | (!data_ready & exists f : entry_t do
                    partner[f].state = partner_beat0_offered
                    | partner[f].state = partner_beat1_offered
                  end);
    if refused & fifo_now = 0 & !read_now.valid & !push_now.valid & !lane1_pending
       & buffer_now.state != buffer_full then
      assert refused_edges < WAIT_LIMIT "drained port keeps refusing a transfer";
      refused_edges := refused_edges + 1;
    else
      refused_edges := 0;
    end;

    -- slice edge transfers
    for l : lane_t do
      clear_ack_register(l);
    end;
    clear_data_register();
    took_beat0 := false;
    took_beat1 := false;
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
        took_beat0 := true;
      elsif data_ready & partner[f].state = partner_beat1_offered then
        data_in.valid := true;
        data_in.entry := f;
        data_in.beat := 1;
        clear_partner(f);
        took_beat1 := true;
      end;
    end;
    if bundle_open then
      bundle_open := exists f : entry_t do
        partner[f].state = partner_clean_offered | partner[f].state = partner_beat1_offered
      end;
    end;
    ack_ready := ack_ready_next;
    data_ready := data_ready_next;

    -- the held rule looks at this edge's handshake, because a ready decided before
    -- the edge would also let a beat 0 follow beat 1 into the full buffer
    if DATA_READY_RULE = HELD_RULE
       & (took_beat0 | (buffer_now.state = buffer_beat0 & !took_beat1)) then
      data_ready := true;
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

    if slice_pop & queue_now > 0 then
      queue_count := queue_count - 1;
    end;
  end;

  phase := 1 - phase;
end;

startstate "idle"
begin
  phase := 0;
  clear_port();
  protocol_error := false;
  flushes_left := FLUSH_BUDGET;
end;

-- clock, with the descriptor unit and the slice request port as inputs
ruleset slice_pop : boolean do
  rule "core cycle"
    !slice_pop | (phase = 1 & queue_count > 0)
  ==>
  var
    unused : entry_t;
  begin
    undefine unused;
    core_cycle(false, unused, slice_pop);
  end;

  ruleset fresh : entry_t do
    rule "core cycle with allocation"
      !busy[fresh] & (!slice_pop | (phase = 1 & queue_count > 0))
    ==>
    begin
      core_cycle(true, fresh, slice_pop);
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

invariant "free entry never referenced"
  forall e : entry_t do !busy[e] -> !referenced(e) end;

invariant "no protocol error"
  !protocol_error;

invariant "data ready held while beat 1 is owed"
  DATA_READY_RULE = HELD_RULE
  -> forall e : entry_t do
       (partner[e].state = partner_beat1_owed | partner[e].state = partner_beat1_offered)
       -> data_ready
     end;

liveness "every ack processed"
  (forall e : entry_t do !busy[e] end)
  & fifo_count = 0 & !read_stage.valid & !push_stage.valid & queue_count = 0;
