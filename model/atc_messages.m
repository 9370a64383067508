-- Lookups, fills and invalidations as messages between requesters, top, banks and translation agent

const
  PORTS: 2;
  SLOTS: 1;
  BANKS: 2;
  INV_HELD: 2;

  -- Agent rules on the fill and invalidation ports
  AGENT_FILL_BEFORE_INV: true;
  AGENT_DROP_OLD_WALK: true;

type
  port_t: scalarset(PORTS);
  slot_t: 0..SLOTS-1;
  inv_t: 0..INV_HELD-1;
  inv_count_t: 0..INV_HELD;

  -- Page b hashes to bank b, and one 1 GB page holds every page. Pages are
  -- typed bank_t, since symmetry reduction permutes each named scalarset alone.
  bank_t: scalarset(BANKS);
  page_set_t: array [bank_t] of boolean;

  -- OFF stands for every state in which the banks hold nothing and the top
  -- answers lookups: POWER_DOWN, OFF, POWER_UP and CLEAR.
  power_t: enum {OFF, ON, DRAIN};

  -- One translation, chosen when its walk starts, is watched. Other
  -- translations are not told apart, and a lookup that does not find the
  -- watched one is answered as a miss. While the agent holds the watched one,
  -- OBSOLETE means that its mapping changed after the walk read it, and FENCED
  -- that the agent has since raised an invalidation that covers it. HELD means
  -- that held invalidation "index" (0 is the oldest) removed it and has not
  -- pulsed inv_done, DEAD that an invalidation that removed it has pulsed.
  -- Copies of one translation share their page and class, so every
  -- invalidation covers all of them or none.
  watch_state_t: enum {NONE, LIVE, OBSOLETE, FENCED, HELD, DEAD};
  watch_r: record
    state: watch_state_t;
    index: inv_t;
  end;

  hit_t: enum {MISS, HIT_WATCHED};

  slot_phase_t: enum {FREE, AT_BANK, RESPOND, MISS_ONLY};
  slot_r: record
    phase: slot_phase_t;
    page: bank_t;
    giga_watched: boolean;
    result: hit_t;
    from_giga: boolean;
    miss_held: boolean;
  end;

  -- Queue entry, one deep
  queue_r: record
    valid: boolean;
    slot: slot_t;
  end;

  -- A bank fill, or an invalidation of one page (wide false) or of every page
  op_r: record
    valid: boolean;
    inv: boolean;
    wide: boolean;
    page: bank_t;
    index: inv_t;
    watched: boolean;
  end;

  -- Age counts the older invalidations held when this one was accepted
  tracker_r: record
    wait: array [bank_t] of boolean;
    snapped: boolean;
    snap: array [port_t] of array [slot_t] of boolean;
    age: inv_t;
  end;

  -- The agent walks or offers one translation at a time
  agent_phase_t: enum {IDLE, WALKING, OFFERED};
  agent_r: record
    phase: agent_phase_t;
    page: bank_t;
    giga: boolean;
    watched: boolean;
  end;

  walk_start_t: enum {NO_WALK, WALK, WATCHED_WALK};

  inv_req_r: record
    valid: boolean;
    wide: boolean;
    page: bank_t;
  end;

var
  -- Requesters and the watched translation
  outstanding: array [port_t] of array [slot_t] of boolean;
  watch: watch_r;

  -- Top
  slots: array [port_t] of array [slot_t] of slot_r;
  giga_watched: boolean;
  tracker: array [inv_t] of tracker_r;
  tracker_count: inv_count_t;
  power: power_t;

  -- Banks, with an operation FIFO of one entry
  queues: array [bank_t] of array [port_t] of queue_r;
  ops: array [bank_t] of op_r;
  entry_watched: array [bank_t] of boolean;

  -- Translation agent
  miss_stall: boolean;
  agent: agent_r;
  inv_req: inv_req_r;

-- Watched translation

function covers(range: page_set_t; giga_class: boolean; target: bank_t): boolean;
begin
  return giga_class | range[target];
end;

-- Whether an invalidation of range removes the watched translation from the
-- block. The agent's copy is handled by FENCED.
function watched_covered(range: page_set_t): boolean;
begin
  for p: port_t do
    for s: slot_t do
      alias sl: slots[p][s] do
        if sl.phase = AT_BANK & sl.giga_watched then
          return true;
        end;
        if sl.phase = RESPOND & sl.result = HIT_WATCHED then
          return covers(range, sl.from_giga, sl.page);
        end;
      end;
    end;
  end;

  for b: bank_t do
    if ops[b].valid & !ops[b].inv & ops[b].watched then
      return range[b];
    end;
    if entry_watched[b] then
      return range[b];
    end;
  end;

  return giga_watched;
end;

procedure tidy();
var all: page_set_t;
begin
  for b: bank_t do
    all[b] := true;
  end;
  if watch.state != NONE & !(agent.phase != IDLE & agent.watched) & !watched_covered(all) then
    undefine watch;
    watch.state := NONE;
  end;
end;

-- Operations and banks

function targets(h: op_r; b: bank_t): boolean;
begin
  if h.inv & h.wide then
    return true;
  end;
  return h.page = b;
end;

procedure drop_op(b: bank_t);
begin
  undefine ops[b];
  ops[b].valid := false;
end;

procedure flush_queues();
begin
  for b: bank_t do
    for p: port_t do
      undefine queues[b][p];
      queues[b][p].valid := false;
    end;
  end;
end;

procedure clear_banks();
begin
  for b: bank_t do
    drop_op(b);
    entry_watched[b] := false;
  end;
end;

-- Slots

function awaits_response(p: port_t; s: slot_t): boolean;
begin
  return slots[p][s].phase = AT_BANK | slots[p][s].phase = RESPOND;
end;

procedure free_slot(p: port_t; s: slot_t);
begin
  undefine slots[p][s];
  slots[p][s].phase := FREE;
end;

-- Join the bank's result with the 1 GB result, the smaller page first
procedure answer(p: port_t; s: slot_t; bank_watched: boolean);
begin
  alias sl: slots[p][s] do
    sl.phase := RESPOND;
    if bank_watched then
      sl.result := HIT_WATCHED;
      sl.from_giga := false;
    elsif sl.giga_watched then
      sl.result := HIT_WATCHED;
      sl.from_giga := true;
    else
      sl.result := MISS;
    end;
    sl.miss_held := sl.result = MISS;
    undefine sl.giga_watched;
  end;
end;

-- The miss port works, or stays stalled for good
ruleset stall: boolean do
  startstate "reset"
  begin
    for p: port_t do
      for s: slot_t do
        outstanding[p][s] := false;
        free_slot(p, s);
      end;
    end;
    undefine watch;
    watch.state := NONE;

    giga_watched := false;
    undefine tracker;
    tracker_count := 0;
    power := OFF;

    flush_queues();
    clear_banks();

    miss_stall := stall;
    undefine agent;
    agent.phase := IDLE;
    undefine inv_req;
    inv_req.valid := false;
  end;
end;

-- Lookups and responses

ruleset p: port_t; page: bank_t do
  rule "lookup"
    exists s: slot_t do slots[p][s].phase = FREE endexists
    & forall b: bank_t do !queues[b][p].valid endforall
  ==>
  var s: slot_t;
  begin
    s := 0;
    while slots[p][s].phase != FREE do
      s := s + 1;
    end;

    outstanding[p][s] := true;

    alias sl: slots[p][s] do
      sl.page := page;
      sl.giga_watched := giga_watched;

      if power = ON then
        sl.phase := AT_BANK;
        queues[page][p].valid := true;
        queues[page][p].slot := s;
      else
        answer(p, s, false);
      end;
    end;
  end;
end;

-- The result passes the top's result buffer to the slot at once
ruleset b: bank_t; p: port_t do
  rule "bank lookup"
    queues[b][p].valid & (power = ON | power = DRAIN)
  ==>
  var s: slot_t;
  begin
    s := queues[b][p].slot;
    undefine queues[b][p];
    queues[b][p].valid := false;

    if slots[p][s].phase != AT_BANK | slots[p][s].page != b then
      error "bank result for a slot that waits for none";
    end;

    answer(p, s, entry_watched[b]);
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "response"
    slots[p][s].phase = RESPOND
  ==>
  begin
    alias sl: slots[p][s] do
      if !outstanding[p][s] then
        error "second response to one lookup";
      end;
      if sl.result = HIT_WATCHED & watch.state = DEAD then
        error "translation removed by an acknowledged invalidation returned";
      end;
      outstanding[p][s] := false;

      for k: inv_t do
        if k < tracker_count & tracker[k].snapped then
          tracker[k].snap[p][s] := false;
        end;
      end;

      if sl.miss_held then
        sl.phase := MISS_ONLY;
        undefine sl.result;
        undefine sl.from_giga;
        undefine sl.miss_held;
      else
        free_slot(p, s);
      end;
    end;
    tidy();
  end;
end;

-- The miss port takes the address before or after the response. The agent
-- may start a walk, which finds a 2 MB or a 1 GB mapping.
ruleset p: port_t; s: slot_t; start: walk_start_t; giga_class: boolean do
  rule "miss port"
    (slots[p][s].phase = RESPOND & slots[p][s].miss_held | slots[p][s].phase = MISS_ONLY)
    & !miss_stall
  ==>
  begin
    if start != NO_WALK & agent.phase = IDLE then
      agent.phase := WALKING;
      agent.page := slots[p][s].page;
      agent.giga := giga_class;
      agent.watched := start = WATCHED_WALK & watch.state = NONE;
      if agent.watched then
        watch.state := LIVE;
      end;
    end;

    if slots[p][s].phase = MISS_ONLY then
      free_slot(p, s);
    else
      slots[p][s].miss_held := false;
    end;
  end;
end;

-- Fill and invalidation sequencer

-- Either port may be held off for a while, so an invalidation can be taken
-- while a fill waits. Operations for banks that are not on are dropped.
rule "accept fill"
  agent.phase = OFFERED & (agent.giga | power != ON | !ops[agent.page].valid)
==>
begin
  if agent.giga then
    giga_watched := agent.watched;
  elsif power = ON then
    alias h: ops[agent.page] do
      h.valid := true;
      h.inv := false;
      h.page := agent.page;
      h.watched := agent.watched;
    end;
  end;

  -- Inside the block every copy is removed by any invalidation that covers it
  if agent.watched & watch.state != DEAD then
    watch.state := LIVE;
  end;

  undefine agent;
  agent.phase := IDLE;
  tidy();
end;

rule "accept invalidation"
  inv_req.valid & tracker_count < INV_HELD
  & (power != ON
     | inv_req.wide & forall b: bank_t do !ops[b].valid endforall
     | !inv_req.wide & !ops[inv_req.page].valid)
==>
var k: inv_t;
    range: page_set_t;
begin
  k := tracker_count;
  tracker_count := tracker_count + 1;

  for b: bank_t do
    if inv_req.wide then
      range[b] := true;
    else
      range[b] := inv_req.page = b;
    end;
  end;

  if watch.state = LIVE & watched_covered(range) | watch.state = FENCED then
    watch.state := HELD;
    watch.index := k;
  end;

  -- The 1 GB page holds every page, so every invalidation removes it
  giga_watched := false;

  alias t: tracker[k] do
    for b: bank_t do
      t.wait[b] := power = ON & range[b];
    end;
    t.snapped := false;
    t.age := k;
  end;

  if power = ON then
    for b: bank_t do
      if range[b] then
        alias h: ops[b] do
          h.valid := true;
          h.inv := true;
          h.wide := inv_req.wide;
          if !inv_req.wide then
            h.page := inv_req.page;
          end;
          h.index := k;
        end;
      end;
    end;
  end;

  undefine inv_req;
  inv_req.valid := false;
  tidy();
end;

-- Once every bank has applied the invalidation, note the lookups that still
-- await a response. Later lookups see the state after it.
ruleset k: inv_t do
  rule "snapshot"
    k < tracker_count & !tracker[k].snapped
    & forall b: bank_t do !tracker[k].wait[b] endforall
  ==>
  begin
    tracker[k].snapped := true;
    for p: port_t do
      for s: slot_t do
        tracker[k].snap[p][s] := awaits_response(p, s);
      end;
    end;
  end;
end;

ruleset k: inv_t do
  rule "inv_done"
    k < tracker_count & tracker[k].snapped
    & forall p: port_t do forall s: slot_t do !tracker[k].snap[p][s] endforall endforall
    & forall j: inv_t do j >= k | j >= tracker_count endforall
  ==>
  begin
    if tracker[k].age != 0 then
      error "inv_done out of acceptance order";
    end;

    if watch.state = HELD then
      if watch.index = k then
        undefine watch;
        watch.state := DEAD;
      elsif watch.index > k then
        watch.index := watch.index - 1;
      end;
    end;

    -- Younger invalidations move down one index
    for b: bank_t do
      if ops[b].valid & ops[b].inv & ops[b].index > k then
        ops[b].index := ops[b].index - 1;
      end;
    end;
    for j: inv_t do
      if j >= k & j + 1 < tracker_count then
        tracker[j] := tracker[j+1];
        tracker[j].age := tracker[j].age - 1;
      end;
    end;
    tracker_count := tracker_count - 1;
    undefine tracker[tracker_count];
    tidy();
  end;
end;

-- Bank engine

ruleset b: bank_t do
  rule "bank operation"
    (power = ON | power = DRAIN) & ops[b].valid
  ==>
  begin
    if ops[b].inv then
      entry_watched[b] := false;
      if ops[b].index >= tracker_count then
        error "inv_fin for an invalidation that is not held";
      end;
      if !tracker[ops[b].index].wait[b] then
        error "inv_fin from a bank that owes none";
      end;
      tracker[ops[b].index].wait[b] := false;
    else
      entry_watched[b] := ops[b].watched;
    end;
    drop_op(b);
    tidy();
  end;
end;

-- Power controller and regulator

rule "CTRL.BANKS_ON cleared"
  power = ON
==>
begin
  power := DRAIN;
end;

rule "banks idle"
  power = DRAIN
  & forall b: bank_t do !ops[b].valid endforall
  & forall b: bank_t do forall p: port_t do !queues[b][p].valid endforall endforall
==>
begin
  clear_banks();
  power := OFF;
  tidy();
end;

rule "clear finished"
  power = OFF
==>
begin
  power := ON;
end;

-- Every lookup that a bank holds is answered as a miss
rule "rail loss"
  power = ON | power = DRAIN
==>
begin
  for p: port_t do
    for s: slot_t do
      if slots[p][s].phase = AT_BANK then
        slots[p][s].giga_watched := false;
        answer(p, s, false);
      end;
    end;
  end;
  for k: inv_t do
    if k < tracker_count then
      for b: bank_t do
        tracker[k].wait[b] := false;
      end;
    end;
  end;
  flush_queues();
  clear_banks();
  power := OFF;
  tidy();
end;

-- Translation agent

rule "walk completes"
  agent.phase = WALKING
==>
begin
  agent.phase := OFFERED;
end;

ruleset q: bank_t do
  rule "mapping changes"
    agent.phase != IDLE & agent.watched & watch.state = LIVE
    & (agent.giga | agent.page = q)
  ==>
  begin
    watch.state := OBSOLETE;
  end;
end;

procedure raise_inv(wide: boolean; range: page_set_t);
begin
  inv_req.valid := true;
  inv_req.wide := wide;
  if !wide then
    for b: bank_t do
      if range[b] then
        inv_req.page := b;
      end;
    end;
  end;

  if agent.phase != IDLE & agent.watched & watch.state = OBSOLETE then
    if covers(range, agent.giga, agent.page) then
      watch.state := FENCED;
    end;
  end;
  if AGENT_DROP_OLD_WALK & agent.phase = WALKING then
    undefine agent;
    agent.phase := IDLE;
    tidy();
  end;
end;

function inv_allowed(): boolean;
begin
  return !inv_req.valid & !(AGENT_FILL_BEFORE_INV & agent.phase = OFFERED);
end;

ruleset q: bank_t do
  rule "raise inv_valid, one page"
    inv_allowed()
  ==>
  var range: page_set_t;
  begin
    for b: bank_t do
      range[b] := b = q;
    end;
    raise_inv(false, range);
  end;
end;

rule "raise inv_valid, every page"
  inv_allowed()
==>
var range: page_set_t;
begin
  for b: bank_t do
    range[b] := true;
  end;
  raise_inv(true, range);
end;

-- Properties

-- From every state the block can reach one in which every lookup has its
-- response, every invalidation its inv_done and, with a working miss port,
-- every slot is free.
liveness "quiescent"
  tracker_count = 0 & !inv_req.valid
  & forall p: port_t do forall s: slot_t do
      !outstanding[p][s] & (miss_stall | slots[p][s].phase = FREE)
    endforall endforall;
