-- One bank's lookup pipeline and read-modify-write engine, and the top's slots and inv_done, cycle by cycle

const
  SLOTS: 2;
  QUEUE_DEPTH: 1;
  RESULT_DEPTH: 1;
  OP_DEPTH: 1;
  INV_HELD: 1;
  SETS: 2;
  GROUP_SIZE: 1;
  GROUPS: 2;
  PAGES: 2;

  -- The watched page 0 lies in the second group
  WATCH_SET: 1;

  -- The engine takes the next macro cycle after this many lost ones (16 in the design)
  ENGINE_WAIT_LIMIT: 2;

type
  -- Two request ports, one parameter each in the clock rule
  port_t: 0..1;
  slot_t: 0..SLOTS-1;
  set_t: 0..SETS-1;
  group_t: 0..GROUPS-1;
  page_t: 0..PAGES-1;
  inv_t: 0..INV_HELD-1;

  -- Range of an invalidation: page 0, page 1 or both
  range_t: 0..2;

  -- The watched translation is either the 1 GB entry or page 0 of
  -- WATCH_SET, and every lookup aims at it. Lookups of other pages would see
  -- only translations that are not watched.
  watch_place_t: enum {AT_GIGA, AT_SET};
  watch_state_t: enum {NONE, LIVE, HELD, DEAD};
  watch_r: record
    state: watch_state_t;
    index: inv_t;
  end;

  -- Operation input. Set 0 can keep page 1 while page 0 is invalidated.
  op_in_t: enum {NO_OP, FILL_SET0_PAGE0, FILL_SET0_PAGE1, FILL_SET1_PAGE0,
                 FILL_WATCHED, INV_PAGE0, INV_ALL, FILL_GIGA, FILL_GIGA_WATCHED};

  lookup_r: record
    valid: boolean;
    slot: slot_t;
  end;

  queue_r: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of lookup_r;
  end;

  result_r: record
    valid: boolean;
    port: port_t;
    slot: slot_t;
    watched: boolean;
  end;

  result_buf_r: record
    count: 0..RESULT_DEPTH;
    entry: array [0..RESULT_DEPTH-1] of result_r;
  end;

  -- The top's own answers wait two cycles for the response arbiter
  slot_state_t: enum {FREE, AT_BANK, TOP_WAIT, TOP_ANSWER};
  slot_r: record
    state: slot_state_t;
    giga_watched: boolean;
  end;

  -- Macro word of one set: the page mask, and whether page 0 holds the
  -- watched translation
  word_r: record
    mask: array [page_t] of boolean;
    watched: boolean;
  end;

  op_kind_t: enum {FILL, INV, GIGA_FILL};
  op_r: record
    kind: op_kind_t;
    set: set_t;
    page: page_t;
    range: range_t;
    watched: boolean;
  end;

  op_fifo_r: record
    count: 0..OP_DEPTH;
    entry: array [0..OP_DEPTH-1] of op_r;
  end;

  seq_r: record
    valid: boolean;
    op: op_r;
  end;

  macro_kind_t: enum {IDLE_CYCLE, LOOKUP, ENGINE_READ, ENGINE_WRITE};
  macro_r: record
    kind: macro_kind_t;
    port: port_t;
    slot: slot_t;
    set: set_t;
    data: word_r;
  end;

  engine_phase_t: enum {ENGINE_IDLE, READ_REQUEST, READ_WAIT, WRITE_REQUEST};
  engine_r: record
    phase: engine_phase_t;
    op: op_r;
    set: set_t;
    copy: array [set_t] of boolean;
    read: word_r;
    merged: word_r;
    visits: 0..SETS;
    wait: 0..ENGINE_WAIT_LIMIT+1;
  end;

  tracker_r: record
    wait: boolean;
    snapped: boolean;
    snap: array [port_t] of array [slot_t] of boolean;
    age: inv_t;
  end;

var
  -- Run configuration
  banks_on: boolean;
  watch_place: watch_place_t;
  watch: watch_r;

  -- Top: port registers, slots, dispatch, 1 GB entry, result buffer
  ready: array [port_t] of boolean;
  request: array [port_t] of lookup_r;
  slots: array [port_t] of array [slot_t] of slot_r;
  dispatch: array [port_t] of lookup_r;
  queue_credit: array [port_t] of 0..QUEUE_DEPTH;
  giga_watched: boolean;
  results: result_buf_r;

  -- Top: sequencer and invalidation tracker
  seq: seq_r;
  op_credit: 0..OP_DEPTH;
  tracker: array [inv_t] of tracker_r;
  tracker_count: 0..INV_HELD;

  -- Bank
  queues: array [port_t] of queue_r;
  round_robin: port_t;
  result_credit: 0..RESULT_DEPTH;
  macro: macro_r;
  compare: result_r;
  words: array [set_t] of word_r;
  occupied: array [set_t] of boolean;
  ops: op_fifo_r;
  engine: engine_r;

  -- Registered pulses across the partition edge. The receiver's register is
  -- left out, so credits and inv_fin arrive a cycle early.
  lk_pop: array [port_t] of boolean;
  res_credit: boolean;
  op_pop: boolean;
  inv_fin: boolean;

-- Functions

function in_range(range: range_t; page: page_t): boolean;
begin
  return range = 2 | range = page;
end;

function group_of(s: set_t): group_t;
begin
  return s / GROUP_SIZE;
end;

-- Find-first-set on the group word, then on the chosen group
function first_set(copy: array [set_t] of boolean): set_t;
var group_word: array [group_t] of boolean;
begin
  for g: group_t do
    group_word[g] := false;
  end;
  for s: set_t do
    if copy[s] then
      group_word[group_of(s)] := true;
    end;
  end;
  for g: group_t do
    if group_word[g] then
      for s: set_t do
        if group_of(s) = g & copy[s] then
          return s;
        end;
      end;
    end;
  end;
  error "find-first-set on an empty bitmap";
end;

function any_set(copy: array [set_t] of boolean): boolean;
begin
  return exists s: set_t do copy[s] endexists;
end;

function word_empty(w: word_r): boolean;
begin
  return forall g: page_t do !w.mask[g] endforall;
end;

-- Port 0 has SLOTS slots and port 1 one, enough for port 0 to run out of
-- queue credits while port 1 contends
function free_slots(p: port_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[p][s].state = FREE & (p = 0 | s = 0) then
      n := n + 1;
    end;
  end;
  return n;
end;

function watched_anywhere(): boolean;
begin
  if giga_watched | seq.valid & seq.op.watched then
    return true;
  end;
  if compare.valid & compare.watched then
    return true;
  end;
  if macro.kind = ENGINE_WRITE & macro.data.watched then
    return true;
  end;
  if engine.phase != ENGINE_IDLE & engine.op.watched then
    return true;
  end;
  if (engine.phase = WRITE_REQUEST) & engine.merged.watched then
    return true;
  end;
  if words[WATCH_SET].watched then
    return true;
  end;
  for i: 0..OP_DEPTH-1 do
    if i < ops.count & ops.entry[i].watched then
      return true;
    end;
  end;
  for i: 0..RESULT_DEPTH-1 do
    if i < results.count & results.entry[i].watched then
      return true;
    end;
  end;
  for p: port_t do
    for s: slot_t do
      if slots[p][s].state != FREE & slots[p][s].giga_watched then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Decode the operation input
function decode(code: op_in_t): op_r;
var h: op_r;
begin
  undefine h;
  h.kind := FILL;
  h.watched := false;
  switch code
  case FILL_SET0_PAGE0:
    h.set := 0;
    h.page := 0;
  case FILL_SET0_PAGE1:
    h.set := 0;
    h.page := 1;
  case FILL_SET1_PAGE0:
    h.set := 1;
    h.page := 0;
  case FILL_WATCHED:
    h.set := WATCH_SET;
    h.page := 0;
    h.watched := true;
  case INV_PAGE0:
    h.kind := INV;
    h.range := 0;
  case INV_ALL:
    h.kind := INV;
    h.range := 2;
  case FILL_GIGA:
    h.kind := GIGA_FILL;
  case FILL_GIGA_WATCHED:
    h.kind := GIGA_FILL;
    h.watched := true;
  end;
  return h;
end;

-- The sequencer takes an operation while it holds none. A 1 GB fill that is
-- not watched changes nothing that the banks-on run watches.
function input_allowed(code: op_in_t): boolean;
begin
  if code != NO_OP & seq.valid then
    return false;
  end;
  switch code
  case INV_PAGE0, INV_ALL:
    return tracker_count < INV_HELD;
  case FILL_WATCHED:
    return watch.state = NONE & watch_place = AT_SET;
  case FILL_GIGA_WATCHED:
    return watch.state = NONE & watch_place = AT_GIGA;
  case FILL_GIGA:
    return watch_place = AT_GIGA;
  end;
  return true;
end;

-- With the banks on the watched translation sits in the bank, with the
-- banks off in the 1 GB entry
ruleset on: boolean do
  startstate "reset"
  begin
    banks_on := on;
    if on then
      watch_place := AT_SET;
    else
      watch_place := AT_GIGA;
    end;
    undefine watch;
    watch.state := NONE;

    for p: port_t do
      ready[p] := true;
      undefine request[p];
      request[p].valid := false;
      for s: slot_t do
        undefine slots[p][s];
        slots[p][s].state := FREE;
      end;
      undefine dispatch[p];
      dispatch[p].valid := false;
      queue_credit[p] := QUEUE_DEPTH;
      undefine queues[p];
      queues[p].count := 0;
      lk_pop[p] := false;
    end;
    giga_watched := false;
    undefine results;
    results.count := 0;

    undefine seq;
    seq.valid := false;
    op_credit := OP_DEPTH;
    undefine tracker;
    tracker_count := 0;

    round_robin := 0;
    result_credit := RESULT_DEPTH;
    undefine macro;
    macro.kind := IDLE_CYCLE;
    undefine compare;
    compare.valid := false;
    for s: set_t do
      for g: page_t do
        words[s].mask[g] := false;
      end;
      words[s].watched := false;
      occupied[s] := false;
    end;
    undefine ops;
    ops.count := 0;
    undefine engine;
    engine.phase := ENGINE_IDLE;
    engine.wait := 0;

    res_credit := false;
    op_pop := false;
    inv_fin := false;
  end;
end;

-- One rising edge of clk. Each stage reads the registers behind it before
-- they are written, so the steps run from the response end back to the ports.
-- At this edge another bank may win a port's response arbiter (busy_port 1
-- for port 0, 2 for port 1), and other_lookup stands for a lookup of ports 2
-- and 3, which are not modelled, that wants the macro while the modelled
-- queues are empty. Inputs that would be refused are left out, since they
-- repeat the idle edge.
ruleset lookup0: boolean; lookup1: boolean; op_in: op_in_t; busy_port: 0..2; other_lookup: boolean do
  rule "clock"
    (lookup0 -> ready[0]) & (lookup1 -> ready[1])
    & input_allowed(op_in) & (busy_port > 0 -> banks_on & results.count > 0)
    & (other_lookup -> banks_on & (engine.phase = READ_REQUEST | engine.phase = WRITE_REQUEST)
                       & forall p: port_t do queues[p].count = 0 endforall)
  ==>
  var lookup_in: array [port_t] of boolean;
      old_lk_pop: array [port_t] of boolean;
      old_res_credit: boolean;
      old_op_pop: boolean;
      old_inv_fin: boolean;
      old_compare: result_r;
      old_macro: macro_r;
      old_occupied: array [set_t] of boolean;
      allocated: array [port_t] of array [slot_t] of boolean;
      granted_engine: boolean;
      grant_port: port_t;
      grant_lookup: boolean;
      response: result_r;
      popped_result: boolean;
      s: slot_t;
      k: inv_t;
      h: op_r;
      seq_done: boolean;
      candidate: array [port_t] of boolean;
  begin
    lookup_in[0] := lookup0;
    lookup_in[1] := lookup1;
    old_lk_pop := lk_pop;
    old_res_credit := res_credit;
    old_op_pop := op_pop;
    old_inv_fin := inv_fin;
    old_compare := compare;
    old_macro := macro;
    old_occupied := occupied;
    for p: port_t do
      for t: slot_t do
        allocated[p][t] := false;
      end;
    end;

    -- inv_done, from the snapshot as it stood before this edge
    if tracker_count > 0 then
      if tracker[0].snapped
         & forall p: port_t do forall t: slot_t do !tracker[0].snap[p][t] endforall endforall then
        if tracker[0].age != 0 then
          error "inv_done out of acceptance order";
        end;
        if watch.state = HELD then
          if watch.index = 0 then
            undefine watch;
            watch.state := DEAD;
          else
            watch.index := watch.index - 1;
          end;
        end;
        for j: inv_t do
          if j + 1 < tracker_count then
            tracker[j] := tracker[j+1];
            tracker[j].age := tracker[j].age - 1;
          end;
        end;
        tracker_count := tracker_count - 1;
        undefine tracker[tracker_count];
      end;
    end;

    -- Responses: the bank's result buffer head, or the top's own answers
    popped_result := false;
    for p: port_t do
      undefine response;
      response.valid := false;
      if results.count > 0 & results.entry[0].port = p & busy_port != p + 1 then
        response := results.entry[0];
        for i: 0..RESULT_DEPTH-1 do
          if i + 1 < RESULT_DEPTH then
            results.entry[i] := results.entry[i+1];
          end;
        end;
        undefine results.entry[RESULT_DEPTH-1];
        results.count := results.count - 1;
        popped_result := true;
        if slots[p][response.slot].state != AT_BANK then
          error "bank result for a slot that waits for none";
        end;
        -- The bank's hit comes before the 1 GB hit
        response.watched := response.watched | slots[p][response.slot].giga_watched;
      elsif exists t: slot_t do slots[p][t].state = TOP_ANSWER endexists then
        s := 0;
        while slots[p][s].state != TOP_ANSWER do
          s := s + 1;
        end;
        response.valid := true;
        response.port := p;
        response.slot := s;
        response.watched := slots[p][s].giga_watched;
      end;

      if response.valid then
        if slots[p][response.slot].state = FREE then
          error "slot freed twice";
        end;
        if response.watched & watch.state = DEAD then
          error "translation removed by an acknowledged invalidation returned";
        end;
        undefine slots[p][response.slot];
        slots[p][response.slot].state := FREE;
        for k: inv_t do
          if k < tracker_count & tracker[k].snapped then
            tracker[k].snap[p][response.slot] := false;
          end;
        end;
      end;
    end;

    -- Top answers move up
    for p: port_t do
      for t: slot_t do
        if slots[p][t].state = TOP_WAIT then
          slots[p][t].state := TOP_ANSWER;
        end;
      end;
    end;

    -- Compare register into the top's result buffer
    if old_compare.valid then
      if results.count = RESULT_DEPTH then
        error "result buffer overflow";
      end;
      results.entry[results.count] := old_compare;
      results.count := results.count + 1;
    end;

    -- Macro cycle ends: lookup compare, engine read data, engine write
    undefine compare;
    compare.valid := false;
    switch old_macro.kind
    case LOOKUP:
      compare.valid := true;
      compare.port := old_macro.port;
      compare.slot := old_macro.slot;
      compare.watched := words[WATCH_SET].watched;
    case ENGINE_READ:
      if engine.phase != READ_WAIT then
        error "read data for an engine that waits for none";
      end;
      engine.read := words[old_macro.set];
    case ENGINE_WRITE:
      words[old_macro.set] := old_macro.data;
    end;

    -- Arbitration: lookups first, unless the engine has waited its limit
    for p: port_t do
      candidate[p] := queues[p].count > 0 & result_credit > 0;
    end;
    granted_engine := false;
    grant_lookup := false;
    if (engine.phase = READ_REQUEST | engine.phase = WRITE_REQUEST)
       & (engine.wait >= ENGINE_WAIT_LIMIT | !candidate[0] & !candidate[1] & !other_lookup) then
      granted_engine := true;
    elsif candidate[round_robin] then
      grant_lookup := true;
      grant_port := round_robin;
    elsif candidate[1 - round_robin] then
      grant_lookup := true;
      grant_port := 1 - round_robin;
    end;

    undefine macro;
    macro.kind := IDLE_CYCLE;
    for p: port_t do
      lk_pop[p] := false;
    end;
    if grant_lookup then
      alias q: queues[grant_port] do
        macro.kind := LOOKUP;
        macro.port := grant_port;
        macro.slot := q.entry[0].slot;
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < QUEUE_DEPTH then
            q.entry[i] := q.entry[i+1];
          end;
        end;
        undefine q.entry[QUEUE_DEPTH-1];
        q.count := q.count - 1;
      end;
      result_credit := result_credit - 1;
      lk_pop[grant_port] := true;
      round_robin := 1 - grant_port;
    end;

    if engine.phase = READ_REQUEST | engine.phase = WRITE_REQUEST then
      if granted_engine then
        engine.wait := 0;
      elsif engine.wait <= ENGINE_WAIT_LIMIT then
        engine.wait := engine.wait + 1;
      end;
    end;

    -- Engine: one read-modify-write in flight
    inv_fin := false;
    op_pop := false;
    switch engine.phase
    case ENGINE_IDLE:
      if ops.count > 0 then
        engine.op := ops.entry[0];
        for i: 0..OP_DEPTH-1 do
          if i + 1 < OP_DEPTH then
            ops.entry[i] := ops.entry[i+1];
          end;
        end;
        undefine ops.entry[OP_DEPTH-1];
        ops.count := ops.count - 1;
        op_pop := true;

        if engine.op.kind = FILL then
          engine.set := engine.op.set;
          engine.phase := READ_REQUEST;
        else
          -- The walk visits the sets occupied when it starts
          for t: set_t do
            engine.copy[t] := old_occupied[t];
          end;
          engine.visits := 0;
          if any_set(engine.copy) then
            engine.set := first_set(engine.copy);
            engine.phase := READ_REQUEST;
          else
            inv_fin := true;
            undefine engine;
            engine.phase := ENGINE_IDLE;
            engine.wait := 0;
          end;
        end;
      end;

    case READ_REQUEST:
      if granted_engine then
        macro.kind := ENGINE_READ;
        macro.set := engine.set;
        engine.phase := READ_WAIT;
      end;

    case READ_WAIT:
      -- Merge
      engine.merged := engine.read;
      if engine.op.kind = FILL then
        engine.merged.mask[engine.op.page] := true;
        if engine.set = WATCH_SET & engine.op.page = 0 then
          engine.merged.watched := engine.op.watched;
        end;
      else
        for g: page_t do
          if in_range(engine.op.range, g) then
            engine.merged.mask[g] := false;
          end;
        end;
        if in_range(engine.op.range, 0) then
          engine.merged.watched := false;
        end;
      end;
      engine.phase := WRITE_REQUEST;

    case WRITE_REQUEST:
      if granted_engine then
        if words[engine.set] != engine.read then
          error "a write landed between the read and the write of a read-modify-write";
        end;
        macro.kind := ENGINE_WRITE;
        macro.set := engine.set;
        macro.data := engine.merged;
        occupied[engine.set] := !word_empty(engine.merged);

        if engine.op.kind = FILL then
          undefine engine;
          engine.phase := ENGINE_IDLE;
          engine.wait := 0;
        else
          if engine.visits = SETS then
            error "walk visits more sets than the bank holds";
          end;
          engine.visits := engine.visits + 1;
          engine.copy[engine.set] := false;
          if any_set(engine.copy) then
            engine.set := first_set(engine.copy);
            engine.phase := READ_REQUEST;
            undefine engine.read;
            undefine engine.merged;
          else
            inv_fin := true;
            undefine engine;
            engine.phase := ENGINE_IDLE;
            engine.wait := 0;
          end;
        end;
      end;
    end;

    -- Bank queue write
    for p: port_t do
      if dispatch[p].valid then
        alias q: queues[p] do
          if q.count = QUEUE_DEPTH then
            error "bank queue overflow";
          end;
          q.entry[q.count] := dispatch[p];
          q.count := q.count + 1;
        end;
      end;
    end;

    -- Slot allocation, 1 GB search and dispatch, from the port register.
    -- The search sees the 1 GB entry as it stood before this edge.
    for p: port_t do
      undefine dispatch[p];
      dispatch[p].valid := false;
      if request[p].valid then
        if free_slots(p) = 0 then
          error "lookup with no free slot";
        end;
        s := 0;
        while slots[p][s].state != FREE do
          s := s + 1;
        end;
        allocated[p][s] := true;
        slots[p][s].giga_watched := giga_watched;
        if banks_on then
          slots[p][s].state := AT_BANK;
          dispatch[p] := request[p];
          dispatch[p].slot := s;
        else
          slots[p][s].state := TOP_WAIT;
        end;
      end;
    end;

    -- Sequencer: the 1 GB part at once, the bank part into the operation FIFO
    seq_done := false;
    if seq.valid & (!banks_on | seq.op.kind = GIGA_FILL | op_credit > 0) then
      seq_done := true;
      h := seq.op;
      switch h.kind
      case GIGA_FILL:
        giga_watched := h.watched;
      case FILL:
        if banks_on then
          if ops.count = OP_DEPTH then
            error "operation FIFO overflow";
          end;
          ops.entry[ops.count] := h;
          ops.count := ops.count + 1;
          op_credit := op_credit - 1;
        end;
      case INV:
        -- The 1 GB entry lies in every range
        giga_watched := false;
        if watch.state = LIVE & (watch_place = AT_GIGA | in_range(h.range, 0)) then
          watch.state := HELD;
          watch.index := tracker_count;
        end;
        tracker[tracker_count].wait := banks_on;
        tracker[tracker_count].snapped := false;
        tracker[tracker_count].age := tracker_count;
        tracker_count := tracker_count + 1;
        if banks_on then
          if ops.count = OP_DEPTH then
            error "operation FIFO overflow";
          end;
          ops.entry[ops.count] := h;
          ops.count := ops.count + 1;
          op_credit := op_credit - 1;
        end;
      end;
      undefine seq;
      seq.valid := false;
    end;

    -- inv_fin reaches the tracker, in order
    if old_inv_fin then
      if !exists k: inv_t do k < tracker_count & tracker[k].wait endexists then
        error "inv_fin for an invalidation that waits for none";
      end;
      k := 0;
      while !tracker[k].wait do
        k := k + 1;
      end;
      tracker[k].wait := false;
    end;

    -- Snapshot, counting the slots allocated at this edge
    for k: inv_t do
      if k < tracker_count & !tracker[k].wait & !tracker[k].snapped then
        tracker[k].snapped := true;
        for p: port_t do
          for t: slot_t do
            tracker[k].snap[p][t] := slots[p][t].state != FREE;
          end;
        end;
      end;
    end;

    -- Port transfers
    for p: port_t do
      undefine request[p];
      request[p].valid := false;
      if ready[p] & lookup_in[p] then
        request[p].valid := true;
        if banks_on then
          queue_credit[p] := queue_credit[p] - 1;
        end;
      end;
    end;
    if !seq.valid & !seq_done & op_in != NO_OP then
      h := decode(op_in);
      if h.kind != INV | tracker_count < INV_HELD then
        seq.valid := true;
        seq.op := h;
        if h.watched then
          watch.state := LIVE;
        end;
      end;
    end;

    -- Credit returns
    for p: port_t do
      if old_lk_pop[p] then
        queue_credit[p] := queue_credit[p] + 1;
      end;
    end;
    if old_res_credit then
      result_credit := result_credit + 1;
    end;
    res_credit := popped_result;
    if old_op_pop then
      op_credit := op_credit + 1;
    end;

    -- reqP_ready for the next edge
    for p: port_t do
      ready[p] := free_slots(p) > (request[p].valid ? 1 : 0)
                  & (!banks_on | queue_credit[p] > 0);
    end;

    if watch.state != NONE & !watched_anywhere() then
      undefine watch;
      watch.state := NONE;
    end;
  end;
end;

-- Properties

-- Credits are conserved: each is held by the counter, by an entry it stands
-- for, or by its return pulse
invariant "queue credits conserved"
  forall p: port_t do
    queue_credit[p]
    + (banks_on & request[p].valid ? 1 : 0) + (dispatch[p].valid ? 1 : 0)
    + queues[p].count + (lk_pop[p] ? 1 : 0)
    = QUEUE_DEPTH
  endforall;

invariant "result credits conserved"
  result_credit + (macro.kind = LOOKUP ? 1 : 0) + (compare.valid ? 1 : 0)
  + results.count + (res_credit ? 1 : 0)
  = RESULT_DEPTH;

invariant "operation credits conserved"
  op_credit + ops.count + (op_pop ? 1 : 0) = OP_DEPTH;

-- With this bound every operation gets its macro cycles, and with the walk's
-- bound on visits every walk ends. A stuck pipeline shows as a deadlock.
invariant "engine waits at most its limit"
  engine.wait <= ENGINE_WAIT_LIMIT;
