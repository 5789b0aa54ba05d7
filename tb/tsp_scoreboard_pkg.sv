package tsp_scoreboard_pkg;

  import tsp_bench_pkg::*;

  typedef struct {
    logic [ADDR_W-1:0] address;
    logic [7:0] tile;
    logic [3:0] index;
    logic last;
    logic pull;
    logic [1:0] channel;
    longint accept_cycle;
    longint probe_cycle;
    longint answer_cycle;
    longint read_cycle;
    longint answer_offer_cycle;
    longint last_beat_offer_cycle;
    longint data_offer_cycle;
    longint data_last_offer_cycle;
    bit probed;
    int entry;
    bit dirty_first_beat;
    bit answered;
    bit dirty_answer;
    logic [LINE_W-1:0] expected_line;
    bit read_issued;
    int slot;
    int beats;
    longint data_cycle;
    logic [LINE_W-1:0] error_mask;
    bit pre_reset;
    bit must_abort;
    bit latency_armed;
    longint arm_cycle;
    int latency;
    bit visible;
    longint visible_cycle;
    bit delivered;
  } row_t;

  // one answer's requests on its channel: write beat 0, write beat 1, read
  typedef struct {
    int row;
    logic [ADDR_W-1:0] address;
    bit dirty;
    logic [LINE_W-1:0] line;
    int step;
    bit complete;
    bit started;
    // answer order: edge times four plus the lane rank (data lane 0, ack lanes 1 and 2)
    longint order_first_beat;
    longint order_last_beat;
  } group_t;

  typedef struct {
    longint cycle;
    int status_bit;
    int slot;
    int tile;
    int index;
    int channel;
  } error_event_t;

  // run state
  longint cycle;
  int error_count;
  int error_limit;
  string test_name;

  // memories of the partners
  logic [LINE_W-1:0] slice_memory [logic [ADDR_W-1:0]];
  logic [LINE_W-1:0] private_dirty [logic [ADDR_W-1:0]];
  logic [LINE_W-1:0] coherent [logic [ADDR_W-1:0]];

  // rows in delivery order
  row_t rows [$];
  int next_probe;
  int next_delivery;
  int id_row [ENTRIES];
  int slot_waiting [SLOTS];
  group_t groups [4][$];

  // statistics
  int probes_outstanding;
  int answers_accepted;
  int latency_checks;
  int latency_worst;
  longint last_progress_cycle;

  // expected register state
  longint counter_events [COUNTERS][$];
  longint counter_clear_cycle [COUNTERS];
  int dirty_lost_low;
  int dirty_lost_high;
  int dirty_count_slack;
  int dirty_count_low_slack;
  longint err_events [8][$];
  longint err_maybe_events [8][$];
  longint err_clear_cycle [8];
  error_event_t first_error_events [$];
  longint first_error_clear_cycle;

  function automatic void fail(string message);
    $display("BENCH FAIL: test %s cycle %0d: %s", test_name, cycle, message);
    error_count++;
    if (error_count >= error_limit) begin
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [LINE_W-1:0] memory_line(logic [ADDR_W-1:0] address);
    if (slice_memory.exists(address)) begin
      return slice_memory[address];
    end
    return initial_line(address);
  endfunction

  // the line's value as of now: the data of the last dirty ack taken by the block, else the slice's copy
  function automatic logic [LINE_W-1:0] coherent_line(logic [ADDR_W-1:0] address);
    if (coherent.exists(address)) begin
      return coherent[address];
    end
    return memory_line(address);
  endfunction

  function automatic void clear_tracking();
    for (int i = 0; i < ENTRIES; i++) begin
      id_row[i] = -1;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_waiting[i] = -1;
    end
    for (int c = 0; c < 4; c++) begin
      groups[c].delete();
    end
    coherent.delete();
    probes_outstanding = 0;
  endfunction

  function automatic void reset_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_events[i].delete();
      counter_clear_cycle[i] = -1;
    end
    dirty_lost_low = 0;
    dirty_lost_high = 0;
    dirty_count_slack = 0;
    dirty_count_low_slack = 0;
  endfunction

  function automatic void reset_error_status(longint at_cycle);
    for (int i = 0; i < 8; i++) begin
      err_events[i].delete();
      err_maybe_events[i].delete();
      err_clear_cycle[i] = at_cycle;
    end
    first_error_events.delete();
    first_error_clear_cycle = at_cycle;
  endfunction

  function automatic void scoreboard_init();
    cycle = 0;
    error_count = 0;
    error_limit = 1;
    slice_memory.delete();
    private_dirty.delete();
    rows.delete();
    next_probe = 0;
    next_delivery = 0;
    clear_tracking();
    reset_counters();
    reset_error_status(0);
    answers_accepted = 0;
    latency_checks = 0;
    latency_worst = 0;
    last_progress_cycle = 0;
  endfunction

  function automatic void count_event(int counter, longint at_cycle);
    counter_events[counter].push_back(at_cycle);
  endfunction

  function automatic void error_event(int status_bit, longint at_cycle);
    err_events[status_bit].push_back(at_cycle);
  endfunction

  function automatic void capture_event(int status_bit, longint at_cycle, int slot, int tile, int index, int channel);
    error_event_t event_record;
    event_record.cycle = at_cycle;
    event_record.status_bit = status_bit;
    event_record.slot = slot;
    event_record.tile = tile;
    event_record.index = index;
    event_record.channel = channel;
    first_error_events.push_back(event_record);
  endfunction

  // events that a counter holds when read with its setup phase ending at edge read_cycle
  function automatic longint counter_expected(int counter, longint read_cycle);
    longint count;
    count = 0;
    foreach (counter_events[counter][i]) begin
      if (counter_events[counter][i] > counter_clear_cycle[counter] && counter_events[counter][i] < read_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit err_expected(int status_bit, longint read_cycle);
    foreach (err_events[status_bit][i]) begin
      if (err_events[status_bit][i] >= err_clear_cycle[status_bit] && err_events[status_bit][i] < read_cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // bits that an event of uncertain count may or may not have set
  function automatic logic [7:0] err_status_uncertain(longint read_cycle);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      foreach (err_maybe_events[i][j]) begin
        if (err_maybe_events[i][j] >= err_clear_cycle[i] && err_maybe_events[i][j] < read_cycle) begin
          value[i] = 1'b1;
        end
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] err_status_expected(longint read_cycle);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i] = err_expected(i, read_cycle);
    end
    return value;
  endfunction

  // descriptor accepted at edge at_cycle
  function automatic int descriptor_accepted(logic [ADDR_W-1:0] address, logic [15:0] stride, logic [4:0] count,
                                             logic pull, logic [7:0] tile, longint at_cycle);
    row_t row;
    if (count == 0 || count > 16) begin
      error_event(ERR_DESC, at_cycle);
      return 0;
    end
    for (int i = 0; i < int'(count); i++) begin
      row = '{default: '0};
      row.address = address + ADDR_W'(i) * ADDR_W'(stride);
      row.tile = tile;
      row.index = 4'(i);
      row.last = (i == int'(count) - 1);
      row.pull = pull;
      row.channel = channel_of(row.address);
      row.accept_cycle = at_cycle;
      row.entry = -1;
      row.slot = -1;
      rows.push_back(row);
    end
    return int'(count);
  endfunction

  // probe taken by the snoop partner at edge at_cycle
  function automatic int probe_accepted(int entry, logic [ADDR_W-1:0] address, logic pull, longint at_cycle);
    int row;
    while (next_probe < rows.size() && rows[next_probe].must_abort) begin
      next_probe++;
    end
    if (next_probe >= rows.size()) begin
      fail($sformatf("probe for entry %0d address %h with no line request outstanding", entry, address));
      return -1;
    end
    row = next_probe;
    if (rows[row].address != address || rows[row].pull != pull) begin
      fail($sformatf("probe out of order: entry %0d address %h pull %0d, expected row %0d (tile %0d index %0d) address %h pull %0d",
                     entry, address, pull, row, rows[row].tile, rows[row].index, rows[row].address, rows[row].pull));
      return -1;
    end
    if (id_row[entry] != -1) begin
      fail($sformatf("probe reuses entry %0d, still in use by row %0d", entry, id_row[entry]));
      return -1;
    end
    id_row[entry] = row;
    rows[row].probed = 1;
    rows[row].entry = entry;
    rows[row].probe_cycle = at_cycle;
    next_probe++;
    probes_outstanding++;
    count_event(CNT_LINES, at_cycle);
    last_progress_cycle = at_cycle;
    return row;
  endfunction

  function automatic void add_group(int row, bit dirty, logic [LINE_W-1:0] line, longint order);
    group_t group;
    group.row = row;
    group.address = rows[row].address;
    group.dirty = dirty;
    group.line = line;
    group.step = dirty ? 0 : 2;
    group.complete = !dirty;
    group.started = 0;
    group.order_first_beat = order;
    group.order_last_beat = dirty ? 64'h7FFF_FFFF_FFFF_FFFF : order;
    groups[rows[row].channel].push_back(group);
  endfunction

  // beat 0 of a dirty ack taken by the block; its write-back may start from here
  function automatic void dirty_first_beat_accepted(int row, logic [LINE_W-1:0] line, longint at_cycle);
    rows[row].dirty_first_beat = 1;
    add_group(row, 1, line, 4 * at_cycle);
    last_progress_cycle = at_cycle;
  endfunction

  // answer taken by the block; a dirty answer is complete with its second beat
  function automatic void answer_accepted(int row, bit dirty, logic [LINE_W-1:0] line, longint at_cycle, int lane);
    rows[row].answered = 1;
    rows[row].dirty_answer = dirty;
    rows[row].answer_cycle = at_cycle;
    if (dirty) begin
      coherent[rows[row].address] = line;
      rows[row].expected_line = line;
      count_event(CNT_DIRTY, at_cycle);
      foreach (groups[rows[row].channel][i]) begin
        if (groups[rows[row].channel][i].row == row) begin
          groups[rows[row].channel][i].complete = 1;
          groups[rows[row].channel][i].order_last_beat = 4 * at_cycle;
        end
      end
    end else begin
      rows[row].expected_line = coherent_line(rows[row].address);
      add_group(row, 0, '0, 4 * at_cycle + longint'(lane));
    end
    id_row[rows[row].entry] = -1;
    probes_outstanding--;
    answers_accepted++;
    last_progress_cycle = at_cycle;
  endfunction

  function automatic string group_name(int channel, int index);
    return $sformatf("%s %s", groups[channel][index].dirty ? "dirty answer of" : "clean answer of", row_name(groups[channel][index].row));
  endfunction

  // request beat taken by a slice; returns the row it serves
  // Answers reach a channel in answer order, one answer's requests together. A dirty answer
  // may take its place at either of its beats, so a clean answer taken between them may
  // come before or after it, and its write-back may start before its second beat is taken.
  function automatic int request_accepted(int channel, logic write, logic beat, logic [ADDR_W-1:0] address,
                                          logic [7:0] tag, logic [BEAT_W-1:0] wdata, longint at_cycle);
    int found;
    int row;
    int step;
    bit allowed;
    found = -1;
    if (channel_of(address) != 2'(channel)) begin
      fail($sformatf("channel %0d request for address %h, which hashes to channel %0d", channel, address, channel_of(address)));
      return -1;
    end
    foreach (groups[channel][i]) begin
      if (found == -1 && groups[channel][i].started) begin
        found = i;
      end
    end
    if (found != -1 && groups[channel][found].address != address) begin
      fail($sformatf("channel %0d %s request (beat %0d, tag %0d) for address %h between the requests of the %s",
                     channel, write ? "write" : "read", beat, tag, address, group_name(channel, found)));
      return -1;
    end
    if (found == -1) begin
      foreach (groups[channel][i]) begin
        if (found == -1 && groups[channel][i].address == address && groups[channel][i].step == ((write && !beat) ? 0 : 2)) begin
          allowed = 1;
          for (int j = 0; j < i; j++) begin
            if (groups[channel][i].order_last_beat > groups[channel][j].order_last_beat) begin
              allowed = 0;
            end
          end
          if (allowed) begin
            found = i;
          end
        end
      end
    end
    if (found == -1) begin
      if (groups[channel].size() == 0) begin
        fail($sformatf("channel %0d %s request (beat %0d, tag %0d) for address %h that no answer asked for", channel,
                       write ? "write" : "read", beat, tag, address));
      end else begin
        fail($sformatf("channel %0d %s request (beat %0d, tag %0d) for address %h out of answer order: next is the %s (address %h)",
                       channel, write ? "write" : "read", beat, tag, address, group_name(channel, 0), groups[channel][0].address));
      end
      return -1;
    end
    groups[channel][found].started = 1;
    row = groups[channel][found].row;
    step = groups[channel][found].step;
    if (step == 0 && !(write && !beat)) begin
      fail($sformatf("channel %0d address %h row %0d: expected write-back beat 0, seen %s beat %0d",
                     channel, address, row, write ? "write" : "read", beat));
      return -1;
    end
    if (step != 0 && !groups[channel][found].complete) begin
      fail($sformatf("channel %0d address %h row %0d: %s before beat 1 of the dirty ack was taken", channel, address, row,
                     write ? "write-back beat 1" : "read"));
      return -1;
    end
    if (step == 1 && !(write && beat)) begin
      fail($sformatf("channel %0d address %h row %0d: expected write-back beat 1, seen %s beat %0d",
                     channel, address, row, write ? "write" : "read", beat));
      return -1;
    end
    if (step == 2 && (write || beat)) begin
      fail($sformatf("channel %0d address %h row %0d: expected the read after its answer, seen write beat %0d",
                     channel, address, row, beat));
      return -1;
    end
    if (write && wdata != groups[channel][found].line[BEAT_W*int'(beat) +: BEAT_W]) begin
      fail($sformatf("channel %0d address %h row %0d: write-back beat %0d differs from the dirty ack's beat (diff %h)",
                     channel, address, row, beat, wdata ^ groups[channel][found].line[BEAT_W*int'(beat) +: BEAT_W]));
      return -1;
    end
    if (!write && wdata != '0) begin
      fail($sformatf("channel %0d read for row %0d carries non-zero wdata", channel, row));
      return -1;
    end
    if (rows[row].slot == -1) begin
      rows[row].slot = int'(tag);
    end else if (rows[row].slot != int'(tag)) begin
      fail($sformatf("channel %0d row %0d: tag %0d, earlier beats of its answer carried tag %0d", channel, row, tag, rows[row].slot));
      return -1;
    end
    if (!write) begin
      if (slot_waiting[tag] != -1) begin
        fail($sformatf("channel %0d read for row %0d uses slot %0d, which still waits for the data of row %0d",
                       channel, row, tag, slot_waiting[tag]));
        return -1;
      end
      slot_waiting[tag] = row;
      rows[row].read_issued = 1;
      rows[row].read_cycle = at_cycle;
      groups[channel].delete(found);
    end else begin
      groups[channel][found].step = step + 1;
    end
    last_progress_cycle = at_cycle;
    return row;
  endfunction

  // response beat taken by the block
  function automatic void beat_accepted(int row, int beat, longint at_cycle);
    rows[row].beats++;
    if (beat == 1) begin
      rows[row].data_cycle = at_cycle;
      slot_waiting[rows[row].slot] = -1;
      if (next_delivery == row) begin
        rows[row].latency_armed = 1;
        rows[row].arm_cycle = at_cycle;
      end
    end
    last_progress_cycle = at_cycle;
  endfunction

  // row on eng_row_* in the cycle that starts at edge at_cycle
  function automatic void row_visible(longint at_cycle);
    int latency;
    if (next_delivery >= rows.size()) begin
      fail("eng_row_valid with no row expected");
      return;
    end
    if (rows[next_delivery].visible) begin
      return;
    end
    rows[next_delivery].visible = 1;
    rows[next_delivery].visible_cycle = at_cycle;
    if (rows[next_delivery].latency_armed) begin
      // the beat was at the pins from the slice edge before the one that took it
      latency = int'(at_cycle - (rows[next_delivery].arm_cycle - 2));
      rows[next_delivery].latency = latency;
      latency_checks++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency > OLDEST_LATENCY_LIMIT) begin
        fail($sformatf("oldest row %0d (tile %0d index %0d slot %0d channel %0d): last beat taken at edge %0d, row output from edge %0d, %0d core cycles after the beat reached the pins (limit %0d)",
                       next_delivery, rows[next_delivery].tile, rows[next_delivery].index, rows[next_delivery].slot,
                       rows[next_delivery].channel, rows[next_delivery].arm_cycle, at_cycle, latency, OLDEST_LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic string row_name(int row);
    return $sformatf("row %0d (tile %0d index %0d address %h channel %0d slot %0d)", row, rows[row].tile, rows[row].index,
                     rows[row].address, rows[row].channel, rows[row].slot);
  endfunction

  // row taken by the engine at edge at_cycle
  function automatic void row_delivered(logic [ROW_W-1:0] data, logic [7:0] tile, logic [3:0] index, logic last,
                                        logic err, logic corrected, longint at_cycle);
    int row;
    logic [ROW_W-1:0] expected_data;
    logic expected_corrected;
    logic expected_uncorrectable;
    bit aborted;
    row = next_delivery;
    if (row >= rows.size()) begin
      fail("row delivered with no row expected");
      return;
    end
    if (tile != rows[row].tile || index != rows[row].index || last != rows[row].last) begin
      fail($sformatf("%s delivered with tile %0d index %0d last %0d, expected last %0d", row_name(row), tile, index, last,
                     rows[row].last));
      return;
    end
    aborted = 0;
    if (rows[row].must_abort || (rows[row].pre_reset && err && !corrected && data == '0)) begin
      aborted = 1;
    end
    if (aborted) begin
      if (!(err && !corrected && data == '0)) begin
        fail($sformatf("%s must arrive aborted (err 1, corrected 0, data 0), seen err %0d corrected %0d data %s", row_name(row), err,
                       corrected, data == '0 ? "zero" : "non-zero"));
        return;
      end
      // rows read before the flush come first, so every later one of the flushed rows is aborted too
      for (int i = row + 1; i < rows.size(); i++) begin
        if (rows[i].pre_reset) begin
          rows[i].must_abort = 1;
        end
      end
      count_event(CNT_ABORTED, at_cycle);
      error_event(ERR_ABORT, at_cycle);
    end else begin
      if (!rows[row].answered || rows[row].beats != 2) begin
        fail($sformatf("%s delivered before its data was complete (answered %0d, beats %0d)", row_name(row),
                       rows[row].answered, rows[row].beats));
        return;
      end
      decode_line(rows[row].expected_line ^ rows[row].error_mask, expected_data, expected_corrected, expected_uncorrectable);
      if (data != expected_data) begin
        fail($sformatf("%s data mismatch: expected %h, seen %h, difference %h", row_name(row), expected_data, data,
                       expected_data ^ data));
        return;
      end
      if (err != expected_uncorrectable || corrected != expected_corrected) begin
        fail($sformatf("%s flags: expected err %0d corrected %0d, seen err %0d corrected %0d (error mask %h)", row_name(row),
                       expected_uncorrectable, expected_corrected, err, corrected, rows[row].error_mask));
        return;
      end
      if (expected_corrected) begin
        count_event(CNT_CORRECTED, at_cycle);
        error_event(ERR_CORRECTED, at_cycle);
        capture_event(ERR_CORRECTED, at_cycle, rows[row].slot, int'(tile), int'(index), 0);
      end
      if (expected_uncorrectable) begin
        count_event(CNT_UNCORRECTABLE, at_cycle);
        error_event(ERR_UNCORRECTABLE, at_cycle);
        capture_event(ERR_UNCORRECTABLE, at_cycle, rows[row].slot, int'(tile), int'(index), 0);
      end
    end
    count_event(CNT_ROWS, at_cycle);
    rows[row].delivered = 1;
    next_delivery++;
    last_progress_cycle = at_cycle;
  endfunction

  // the slice partner is reset at edge at_cycle and drops every transfer in flight
  function automatic void slice_reset_asserted(longint at_cycle);
    int lost_low;
    int lost_high;
    for (int i = next_delivery; i < rows.size(); i++) begin
      rows[i].pre_reset = 1;
      if (rows[i].beats != 2) begin
        rows[i].must_abort = 1;
      end
    end
    // dirty lines taken by the block whose write-back the slice has not finished
    lost_low = 0;
    lost_high = 0;
    for (int c = 0; c < 4; c++) begin
      foreach (groups[c][i]) begin
        if (groups[c][i].dirty && groups[c][i].complete && groups[c][i].step == 0) begin
          // taken at the pins, but the flush may have dropped it before the block processed it
          lost_low++;
          lost_high++;
          dirty_count_low_slack++;
        end else if (groups[c][i].dirty && !groups[c][i].complete) begin
          // a dirty ack with only its first beat taken may or may not count
          lost_high++;
          dirty_count_slack++;
        end else if (groups[c][i].dirty && groups[c][i].step == 1) begin
          lost_high++;
        end
      end
    end
    dirty_lost_low += lost_low;
    dirty_lost_high += lost_high;
    if (lost_low > 0) begin
      error_event(ERR_DIRTY_LOST, at_cycle);
    end else if (lost_high > 0) begin
      err_maybe_events[ERR_DIRTY_LOST].push_back(at_cycle);
    end
    clear_tracking();
  endfunction

  // the slice reset pin is released at edge at_cycle
  function automatic void slice_reset_released();
    for (int i = next_delivery; i < rows.size(); i++) begin
      if (rows[i].beats != 2) begin
        rows[i].pre_reset = 1;
        rows[i].must_abort = 1;
      end
    end
    next_probe = rows.size();
  endfunction

  // the whole block is reset: the engine drops every row it was owed
  function automatic void core_reset_asserted(longint at_cycle);
    for (int i = next_delivery; i < rows.size(); i++) begin
      rows[i].delivered = 1;
    end
    next_delivery = rows.size();
    next_probe = rows.size();
    clear_tracking();
    reset_counters();
    reset_error_status(at_cycle);
  endfunction

  // slots that wait for data, a lower bound of the slots in use
  function automatic int slots_waiting();
    int count;
    count = 0;
    foreach (slot_waiting[i]) begin
      if (slot_waiting[i] != -1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int rows_pending();
    return rows.size() - next_delivery;
  endfunction

endpackage
