-- ============================================================================
-- arbiter_messages.m : message model of bank arbitration and replay
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  NODES        : 4;
  BANKS        : 2;
  REQUESTS     : 3;
  CHOICES      : 8;     -- BANKS ** REQUESTS
  WORDS        : 2;
  SLOTS        : 2;
  ENTRIES      : 3;
  QUEUE        : 2;
  READ_DELAY   : 3;

  -- INDEX_COUNTS_READ false restores the index rule as first written.
  -- TIMED_QUEUE false drops the one timing fact that the queues rely on.
  INDEX_COUNTS_READ : true;
  TIMED_QUEUE       : true;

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
  flight_t   : 0..READ_DELAY;
  stage_t    : 0..READ_DELAY-1;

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
    tag        : entry_t;
    population : request_t;
    node       : node_t;
  end;

  read_pipe_r : record
    count    : flight_t;
    data     : array [stage_t] of read_r;
  end;

  word_r : record
    node     : node_t;
    word     : word_t;
  end;

  queue_r : record
    count    : depth_t;
    word     : array [place_t] of word_r;
  end;

  complete_r : record
    busy     : boolean;
    tag      : entry_t;
    node     : node_t;
  end;

  take_r : record
    busy     : boolean;
    tag      : entry_t;
  end;

  result_r : record
    busy     : boolean;
    node     : node_t;
    word     : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- index fetch and stage 1
  next_read    : count_t;
  index_pipe   : array [node_t] of node_t;
  index_count  : count_t;
  staged       : boolean;
  staged_node  : node_t;

  -- request window
  slot         : array [slot_t] of slot_r;

  -- banks
  read_pipe    : array [bank_t] of read_pipe_r;
  queue        : array [bank_t] of queue_r;
  written      : array [node_t] of array [word_t] of boolean;

  -- collide buffer
  entry        : array [entry_t] of entry_r;
  head         : entry_t;
  tail         : entry_t;
  used         : fill_t;
  announced    : boolean;

  -- issue, lanes and packer
  complete_msg : complete_r;
  take_msg     : take_r;
  next_issue   : count_t;
  lane_node    : array [node_t] of node_t;
  lane_count   : count_t;
  lane_word    : word_t;
  result_msg   : result_r;
  next_packed  : count_t;
  packed_word  : word_t;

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

-- A full queue writes in the cycle after it fills, and the next word for its
-- bank comes at least three cycles later (six at full size), so nothing else
-- reaches that queue first. The pipeline model checks this.
function settled() : boolean;
begin
  return !TIMED_QUEUE | forall b : bank_t do queue[b].count < QUEUE end;
end;

function may_read() : boolean;
begin
  return next_read < NODES & (!INDEX_COUNTS_READ | index_count = 0);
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

procedure send_index_read();
begin
  index_pipe[index_count] := next_read;
  index_count := index_count + 1;
  next_read := next_read + 1;
end;

-- Arbiter choice for one bank: 0 idle, 1 write, 2 read grant.
function bank_action(b : bank_t) : 0..2;
begin
  if queue[b].count = QUEUE then
    return 1;
  end;
  for s : slot_t do
    if slot[s].busy then
      if slot[s].older & first_pending(s, b) < REQUESTS then
        return 2;
      end;
    end;
  end;
  if queue[b].count > 0 then
    return 1;
  end;
  for s : slot_t do
    if slot[s].busy then
      if !slot[s].older & first_pending(s, b) < REQUESTS then
        return 2;
      end;
    end;
  end;
  return 0;
end;

function granted_slot(b : bank_t) : slot_t;
begin
  for s : slot_t do
    if slot[s].busy then
      if slot[s].older & first_pending(s, b) < REQUESTS then
        return s;
      end;
    end;
  end;
  for s : slot_t do
    if slot[s].busy then
      if first_pending(s, b) < REQUESTS then
        return s;
      end;
    end;
  end;
  error "grant without a pending read";
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "step start"
begin
  next_read := 0;
  undefine index_pipe;
  index_count := 0;
  staged := false;
  undefine staged_node;
  for s : slot_t do
    clear_slot(s);
  end;
  for b : bank_t do
    read_pipe[b].count := 0;
    undefine read_pipe[b].data;
    queue[b].count := 0;
    undefine queue[b].word;
  end;
  for n : node_t do
    for k : word_t do
      written[n][k] := false;
    end;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  head := 0;
  tail := 0;
  used := 0;
  announced := false;
  complete_msg.busy := false;
  undefine complete_msg.tag;
  undefine complete_msg.node;
  take_msg.busy := false;
  undefine take_msg.tag;
  next_issue := 0;
  undefine lane_node;
  lane_count := 0;
  lane_word := 0;
  result_msg.busy := false;
  undefine result_msg.node;
  undefine result_msg.word;
  next_packed := 0;
  packed_word := 0;
end;

-- ============================================================================
-- Index fetch
-- ============================================================================

rule "index read"
  settled() & !staged & may_read()
==>
begin
  send_index_read();
end;

rule "neighbor words"
  settled() & index_count > 0
==>
begin
  assert !staged "neighbor words while stage 1 is full";
  staged := true;
  staged_node := index_pipe[0];
  for i : node_t do
    if i + 1 < index_count then
      index_pipe[i] := index_pipe[i + 1];
    end;
  end;
  index_count := index_count - 1;
  undefine index_pipe[index_count];
end;

-- ============================================================================
-- Node into window
-- ============================================================================

-- The bank of every read is chosen when its node enters the window.
ruleset code : choice_t do
  rule "node into window"
    settled() & staged & used < ENTRIES &
    exists s : slot_t do !slot[s].busy end
  ==>
  var
    target : slot_t;
    found  : boolean;
    alone  : boolean;
  begin
    found := false;
    alone := true;
    undefine target;
    for s : slot_t do
      if slot[s].busy then
        alone := false;
      elsif !found then
        found := true;
        target := s;
      end;
    end;

    assert !entry[tail].owned "entry reused while owned";
    entry[tail].owned := true;
    entry[tail].owner := staged_node;
    for r : request_t do
      entry[tail].valid[r] := false;
    end;

    slot[target].busy := true;
    slot[target].node := staged_node;
    slot[target].tag := tail;
    slot[target].older := alone;
    for r : request_t do
      slot[target].pending[r] := true;
      slot[target].bank[r] := chosen_bank(code, r);
    end;

    tail := (tail + 1) % ENTRIES;
    used := used + 1;
    staged := false;
    undefine staged_node;

    if may_read() then
      send_index_read();
    end;
  end;
end;

-- ============================================================================
-- Banks
-- ============================================================================

ruleset b : bank_t do

  rule "bank write"
    (settled() | queue[b].count = QUEUE) & bank_action(b) = 1
  ==>
  var
    n : node_t;
    k : word_t;
  begin
    n := queue[b].word[0].node;
    k := queue[b].word[0].word;
    assert write_bank(n, k) = b "word written to another bank";
    assert !written[n][k] "word written twice";
    written[n][k] := true;
    if queue[b].count = QUEUE then
      queue[b].word[0] := queue[b].word[1];
    end;
    queue[b].count := queue[b].count - 1;
    undefine queue[b].word[queue[b].count];
  end;

  -- Grant and mask are one step, so the same read is never granted twice.
  rule "grant"
    settled() & bank_action(b) = 2 & read_pipe[b].count < READ_DELAY
  ==>
  var
    s     : slot_t;
    r     : request_t;
    other : slot_t;
  begin
    s := granted_slot(b);
    r := first_pending(s, b);
    read_pipe[b].data[read_pipe[b].count].tag := slot[s].tag;
    read_pipe[b].data[read_pipe[b].count].population := r;
    read_pipe[b].data[read_pipe[b].count].node := slot[s].node;
    read_pipe[b].count := read_pipe[b].count + 1;
    slot[s].pending[r] := false;
    undefine slot[s].bank[r];

    if forall i : request_t do !slot[s].pending[i] end then
      if slot[s].older then
        other := (s + 1) % SLOTS;
        if slot[other].busy then
          slot[other].older := true;
        end;
      end;
      clear_slot(s);
    end;
  end;

  rule "read data"
    settled() & read_pipe[b].count > 0
  ==>
  var
    e : entry_t;
    r : request_t;
  begin
    e := read_pipe[b].data[0].tag;
    r := read_pipe[b].data[0].population;
    assert entry[e].owned "read data for a free entry";
    assert entry[e].owner = read_pipe[b].data[0].node "read data in another node's entry";
    assert !entry[e].valid[r] "population written twice";
    entry[e].valid[r] := true;
    for i : stage_t do
      if i + 1 < read_pipe[b].count then
        read_pipe[b].data[i] := read_pipe[b].data[i + 1];
      end;
    end;
    read_pipe[b].count := read_pipe[b].count - 1;
    undefine read_pipe[b].data[read_pipe[b].count];
  end;

end;

-- ============================================================================
-- Collide buffer and issue
-- ============================================================================

rule "entry complete"
  settled() & used > 0 & !announced & !complete_msg.busy & complete(head)
==>
begin
  complete_msg.busy := true;
  complete_msg.tag := head;
  complete_msg.node := entry[head].owner;
  announced := true;
end;

rule "issue"
  settled() & complete_msg.busy & !take_msg.busy
==>
begin
  assert complete_msg.node = next_issue "entry complete out of order";
  take_msg.busy := true;
  take_msg.tag := complete_msg.tag;
  complete_msg.busy := false;
  undefine complete_msg.tag;
  undefine complete_msg.node;
end;

-- The issue unit copies the entry, so it is freed in the cycle it is taken.
rule "take"
  settled() & take_msg.busy
==>
begin
  assert announced & take_msg.tag = head "take of an entry that is not the head";
  assert complete(head) "take of an incomplete entry";
  lane_node[lane_count] := entry[head].owner;
  lane_count := lane_count + 1;
  next_issue := next_issue + 1;
  clear_entry(head);
  head := (head + 1) % ENTRIES;
  used := used - 1;
  announced := false;
  take_msg.busy := false;
  undefine take_msg.tag;
end;

-- ============================================================================
-- Lanes and packer
-- ============================================================================

rule "result word"
  settled() & lane_count > 0 & !result_msg.busy
==>
begin
  result_msg.busy := true;
  result_msg.node := lane_node[0];
  result_msg.word := lane_word;
  if lane_word = WORDS - 1 then
    lane_word := 0;
    for i : node_t do
      if i + 1 < lane_count then
        lane_node[i] := lane_node[i + 1];
      end;
    end;
    lane_count := lane_count - 1;
    undefine lane_node[lane_count];
  else
    lane_word := lane_word + 1;
  end;
end;

rule "queue push"
  settled() & result_msg.busy
==>
var
  b : bank_t;
begin
  assert result_msg.node = next_packed & result_msg.word = packed_word
    "result word out of order";
  b := write_bank(result_msg.node, result_msg.word);
  assert queue[b].count < QUEUE "push into a full write queue";
  queue[b].word[queue[b].count].node := result_msg.node;
  queue[b].word[queue[b].count].word := result_msg.word;
  queue[b].count := queue[b].count + 1;
  if packed_word = WORDS - 1 then
    packed_word := 0;
    next_packed := next_packed + 1;
  else
    packed_word := packed_word + 1;
  end;
  result_msg.busy := false;
  undefine result_msg.node;
  undefine result_msg.word;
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
  (next_issue = NODES & used = 0 & !staged & index_count = 0 &
   lane_count = 0 & !result_msg.busy & !complete_msg.busy & !take_msg.busy &
   (forall s : slot_t do !slot[s].busy end) &
   (forall b : bank_t do queue[b].count = 0 & read_pipe[b].count = 0 end));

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
