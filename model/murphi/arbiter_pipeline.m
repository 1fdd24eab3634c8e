-- ============================================================================
-- arbiter_pipeline.m : cycle model of bank arbitration and replay
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  NODES        : 4;
  BANKS        : 3;
  REQUESTS     : 3;
  CHOICES      : 27;    -- BANKS ** REQUESTS
  WORDS        : 2;
  SLOTS        : 2;
  ENTRIES      : 3;
  QUEUE        : 2;
  READ_DELAY   : 3;
  INTERVAL     : 2;
  LATENCY      : 2;
  CYCLE_LIMIT  : 24;    -- done after 23 cycles at worst

  -- Fixes found by these models. False restores the rule as first written.
  INDEX_COUNTS_READ    : true;
  ENTRY_AGE_SEES_GRANT : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  node_t     : 0..NODES-1;
  count_t    : 0..NODES;
  bank_t     : 0..BANKS-1;
  request_t  : 0..REQUESTS-1;
  search_t   : 0..REQUESTS;
  choice_t   : 0..CHOICES-1;
  word_t     : 0..WORDS-1;
  slot_t     : 0..SLOTS-1;
  entry_t    : 0..ENTRIES-1;
  fill_t     : 0..ENTRIES;
  depth_t    : 0..QUEUE;
  place_t    : 0..QUEUE-1;
  stage_t    : 0..READ_DELAY-1;
  lane_t     : 0..LATENCY+INTERVAL-2;
  hold_t     : 0..INTERVAL-1;
  cycle_t    : 0..CYCLE_LIMIT;

  slot_r : record
    busy     : boolean;
    node     : node_t;
    tag      : entry_t;
    older    : boolean;
    pending  : array [request_t] of boolean;
    bank     : array [request_t] of bank_t;
  end;

  entry_r : record
    owned    : boolean;
    owner    : node_t;
    valid    : array [request_t] of boolean;
  end;

  read_r : record
    busy       : boolean;
    tag        : entry_t;
    population : request_t;
    node       : node_t;
  end;

  word_r : record
    node     : node_t;
    word     : word_t;
  end;

  queue_r : record
    count    : depth_t;
    word     : array [place_t] of word_r;
  end;

  lane_r : record
    busy     : boolean;
    node     : node_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  cycle        : cycle_t;

  next_read    : count_t;
  reading      : boolean;
  read_node    : node_t;
  staged       : boolean;
  staged_node  : node_t;

  slot         : array [slot_t] of slot_r;

  entry        : array [entry_t] of entry_r;
  head         : entry_t;
  tail         : entry_t;
  used         : fill_t;

  next_issue   : count_t;
  hold         : hold_t;
  lane         : array [lane_t] of lane_r;

  read_pipe    : array [stage_t] of array [bank_t] of read_r;

  queue        : array [bank_t] of queue_r;
  written      : array [node_t] of array [word_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function chosen_bank(code : choice_t; r : request_t) : bank_t;
var
  value : 0..CHOICES;
begin
  value := code;
  for i : request_t do
    if i < r then
      value := value / BANKS;
    end;
  end;
  return value % BANKS;
end;

function write_bank(n : node_t; k : word_t) : bank_t;
begin
  return (WORDS * n + k) % BANKS;
end;

function first_pending(s : slot_t; b : bank_t) : search_t;
begin
  for r : request_t do
    if slot[s].pending[r] then
      if slot[s].bank[r] = b then
        return r;
      end;
    end;
  end;
  return REQUESTS;
end;

function complete(e : entry_t) : boolean;
begin
  return forall r : request_t do entry[e].valid[r] end;
end;

function slot_free_exists() : boolean;
begin
  return exists s : slot_t do !slot[s].busy end;
end;

function entering() : boolean;
begin
  return staged & used < ENTRIES & slot_free_exists();
end;

function step_done() : boolean;
begin
  return forall n : node_t do forall k : word_t do written[n][k] end end;
end;

procedure clear_slot(s : slot_t);
begin
  slot[s].busy := false;
  undefine slot[s].node;
  undefine slot[s].tag;
  undefine slot[s].older;
  for r : request_t do
    slot[s].pending[r] := false;
    undefine slot[s].bank[r];
  end;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].owned := false;
  undefine entry[e].owner;
  undefine entry[e].valid;
end;

procedure clear_read(i : stage_t; b : bank_t);
begin
  read_pipe[i][b].busy := false;
  undefine read_pipe[i][b].tag;
  undefine read_pipe[i][b].population;
  undefine read_pipe[i][b].node;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Every decision below reads the registered state at the start of the cycle,
-- and the updates follow once all decisions are made.
procedure clock(enter : boolean; code : choice_t);
var
  found        : boolean;
  r            : search_t;
  grant        : array [bank_t] of boolean;
  grant_slot   : array [bank_t] of slot_t;
  grant_read   : array [bank_t] of request_t;
  write        : array [bank_t] of boolean;
  was_busy     : array [slot_t] of boolean;
  last         : array [slot_t] of boolean;
  older_slot   : slot_t;
  has_older    : boolean;
  enter_slot   : slot_t;
  enter_older  : boolean;
  take         : boolean;
  issue_read   : boolean;
  landing      : read_r;
  push         : boolean;
  push_node    : node_t;
  push_word    : word_t;
  push_bank    : bank_t;
  n            : node_t;
begin

  -- Bank arbitration: full queue, older read, waiting write, newer read
  for b : bank_t do
    grant[b] := false;
    write[b] := false;
    undefine grant_slot[b];
    undefine grant_read[b];
    if queue[b].count = QUEUE then
      write[b] := true;
    else
      found := false;
      for s : slot_t do
        if !found & slot[s].busy then
          if slot[s].older then
            r := first_pending(s, b);
            if r < REQUESTS then
              found := true;
              grant[b] := true;
              grant_slot[b] := s;
              grant_read[b] := r;
            end;
          end;
        end;
      end;
      if !found & queue[b].count > 0 then
        found := true;
        write[b] := true;
      end;
      for s : slot_t do
        if !found & slot[s].busy then
          if !slot[s].older then
            r := first_pending(s, b);
            if r < REQUESTS then
              found := true;
              grant[b] := true;
              grant_slot[b] := s;
              grant_read[b] := r;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Age, window entry, issue and index read
  has_older := false;
  undefine older_slot;
  for s : slot_t do
    was_busy[s] := slot[s].busy;
    if slot[s].busy then
      if slot[s].older then
        has_older := true;
        older_slot := s;
      end;
    end;
  end;

  undefine enter_slot;
  if enter then
    found := false;
    for s : slot_t do
      if !found & !slot[s].busy then
        found := true;
        enter_slot := s;
      end;
    end;
  end;

  take := used > 0 & hold = 0;
  if take then
    take := complete(head);
  end;

  -- A read in flight holds stage 1, because its words are registered in the
  -- next cycle whether or not the node in stage 1 has moved on.
  issue_read := next_read < NODES & (!staged | enter);
  if INDEX_COUNTS_READ then
    issue_read := issue_read & !reading;
  end;

  -- Result word of this cycle
  push := false;
  undefine push_node;
  undefine push_word;
  undefine push_bank;
  for d : lane_t do
    if d >= LATENCY - 1 & lane[d].busy then
      assert !push "two result words in one cycle";
      push := true;
      push_node := lane[d].node;
      push_word := d - (LATENCY - 1);
      push_bank := write_bank(push_node, push_word);
    end;
  end;

  -- Bank writes and queue pushes
  for b : bank_t do
    if write[b] then
      n := queue[b].word[0].node;
      assert write_bank(n, queue[b].word[0].word) = b "word written to another bank";
      assert !written[n][queue[b].word[0].word] "word written twice";
      written[n][queue[b].word[0].word] := true;
      for p : place_t do
        if p + 1 < queue[b].count then
          queue[b].word[p] := queue[b].word[p + 1];
        end;
      end;
      queue[b].count := queue[b].count - 1;
      undefine queue[b].word[queue[b].count];
    end;
  end;

  -- The push is checked against the count at the start of the cycle, so a
  -- push in the cycle in which a full queue writes also fails.
  if push then
    assert queue[push_bank].count + (write[push_bank] ? 1 : 0) < QUEUE
      "push into a full write queue";
    queue[push_bank].word[queue[push_bank].count].node := push_node;
    queue[push_bank].word[queue[push_bank].count].word := push_word;
    queue[push_bank].count := queue[push_bank].count + 1;
  end;

  -- Read data into the collide buffer
  for b : bank_t do
    landing := read_pipe[READ_DELAY-1][b];
    if landing.busy then
      assert entry[landing.tag].owned "read data for a free entry";
      assert entry[landing.tag].owner = landing.node "read data in another node's entry";
      assert !entry[landing.tag].valid[landing.population] "population written twice";
      entry[landing.tag].valid[landing.population] := true;
    end;
  end;
  for i : stage_t do
    if i < READ_DELAY - 1 then
      read_pipe[READ_DELAY-1-i] := read_pipe[READ_DELAY-2-i];
    end;
  end;
  for b : bank_t do
    clear_read(0, b);
  end;

  -- Grants clear their pending bits
  for b : bank_t do
    if grant[b] then
      read_pipe[0][b].busy := true;
      read_pipe[0][b].tag := slot[grant_slot[b]].tag;
      read_pipe[0][b].population := grant_read[b];
      read_pipe[0][b].node := slot[grant_slot[b]].node;
      slot[grant_slot[b]].pending[grant_read[b]] := false;
      undefine slot[grant_slot[b]].bank[grant_read[b]];
    end;
  end;

  -- Slot release and age
  for s : slot_t do
    last[s] := was_busy[s] & forall i : request_t do !slot[s].pending[i] end;
  end;
  if has_older then
    if last[older_slot] then
      for s : slot_t do
        if s != older_slot & was_busy[s] & !last[s] then
          slot[s].older := true;
        end;
      end;
    end;
  end;
  for s : slot_t do
    if last[s] then
      clear_slot(s);
    end;
  end;

  -- Issue to the lanes
  for i : lane_t do
    if i < LATENCY + INTERVAL - 2 then
      lane[LATENCY+INTERVAL-2-i] := lane[LATENCY+INTERVAL-3-i];
    end;
  end;
  lane[0].busy := false;
  undefine lane[0].node;
  if take then
    assert entry[head].owner = next_issue "node issued out of order";
    lane[0].busy := true;
    lane[0].node := entry[head].owner;
    next_issue := next_issue + 1;
    clear_entry(head);
    head := (head + 1) % ENTRIES;
    used := used - 1;
    hold := INTERVAL - 1;
  elsif hold > 0 then
    hold := hold - 1;
  end;

  -- Window entry
  if enter then
    assert !entry[tail].owned "entry reused while owned";
    entry[tail].owned := true;
    entry[tail].owner := staged_node;
    for i : request_t do
      entry[tail].valid[i] := false;
    end;

    -- The entering node is the older one when the other slot is free or
    -- has its last read granted in this cycle.
    enter_older := true;
    for s : slot_t do
      if s != enter_slot & was_busy[s] then
        enter_older := ENTRY_AGE_SEES_GRANT & last[s];
      end;
    end;

    slot[enter_slot].busy := true;
    slot[enter_slot].node := staged_node;
    slot[enter_slot].tag := tail;
    slot[enter_slot].older := enter_older;
    for i : request_t do
      slot[enter_slot].pending[i] := true;
      slot[enter_slot].bank[i] := chosen_bank(code, i);
    end;

    tail := (tail + 1) % ENTRIES;
    used := used + 1;
    staged := false;
    undefine staged_node;
  end;

  -- Index stage
  if reading then
    assert !staged "stage 1 overwritten";
    staged := true;
    staged_node := read_node;
  end;
  reading := issue_read;
  undefine read_node;
  if issue_read then
    read_node := next_read;
    next_read := next_read + 1;
  end;

  assert cycle + 1 < CYCLE_LIMIT "step not done within the cycle limit";
  cycle := cycle + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "step start"
begin
  cycle := 0;
  next_read := 0;
  reading := false;
  undefine read_node;
  staged := false;
  undefine staged_node;
  for s : slot_t do
    clear_slot(s);
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  head := 0;
  tail := 0;
  used := 0;
  next_issue := 0;
  hold := 0;
  for d : lane_t do
    lane[d].busy := false;
    undefine lane[d].node;
  end;
  for i : stage_t do
    for b : bank_t do
      clear_read(i, b);
    end;
  end;
  for b : bank_t do
    queue[b].count := 0;
    undefine queue[b].word;
  end;
  for n : node_t do
    for k : word_t do
      written[n][k] := false;
    end;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

rule "cycle"
  !step_done() & !entering()
==>
begin
  clock(false, 0);
end;

-- The bank of every read is chosen when its node enters the window.
ruleset code : choice_t do
  rule "cycle with window entry"
    !step_done() & entering()
  ==>
  begin
    clock(true, code);
  end;
end;

rule "step done"
  step_done()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one older slot, holding the older node"
  (exists s : slot_t do slot[s].busy end)
  ->
  (exists s : slot_t do
     slot[s].busy & slot[s].older &
     forall t : slot_t do
       t = s | !slot[t].busy | (!slot[t].older & slot[t].node > slot[s].node)
     end
   end);

invariant "entry owners follow the FIFO"
  forall e : entry_t do
    entry[e].owned = ((e + ENTRIES - head) % ENTRIES < used)
  end;

invariant "nothing left at done"
  step_done()
  ->
  (next_issue = NODES & used = 0 & !staged & !reading &
   (forall s : slot_t do !slot[s].busy end) &
   (forall b : bank_t do queue[b].count = 0 end) &
   (forall d : lane_t do !lane[d].busy end) &
   (forall i : stage_t do forall b : bank_t do !read_pipe[i][b].busy end end));

liveness "step completes"
  step_done();

-- ============================================================================
-- Collisions that must occur
-- ============================================================================

cover "both slots wait on one bank"
  exists b : bank_t do
    forall s : slot_t do slot[s].busy & first_pending(s, b) < REQUESTS end
  end;

cover "write waits behind a read"
  exists b : bank_t do
    queue[b].count = 1 &
    exists s : slot_t do slot[s].busy & first_pending(s, b) < REQUESTS end
  end;

cover "full write queue"
  exists b : bank_t do queue[b].count = QUEUE end;

cover "collide buffer full"
  used = ENTRIES;

cover "entry reused"
  exists e : entry_t do entry[e].owned & entry[e].owner >= ENTRIES end;
