-- ============================================================================
-- sfb_messages.m
-- Eviction and flush messages, bank to L2
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  PARTITIONS           : 2;
  WAYS                 : 1;
  ADDRESSES            : 2;
  QUEUE_DEPTH          : 1;
  RECV_DEPTH           : 1;
  WCB_ENTRIES          : 2;
  APB_RESETS           : 0;

  -- Each switch below rebuilds the model with one rule of the design removed.
  CHOSEN_ENTRY_MATCHES : false;
  DRAIN_SKIPS_INBOX    : false;
  EARLY_DESCRIPTOR_ACK : false;
  FLUSH_WAIT_SKIPPED   : false;
  EXTRA_CREDIT         : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  partition_t   : 0..PARTITIONS-1;
  way_t         : 0..WAYS-1;
  walk_t        : 0..WAYS;
  address_t     : scalarset(ADDRESSES);
  data_t        : 0..3;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  entry_t       : 0..WCB_ENTRIES-1;
  entry_count_t : 0..WCB_ENTRIES;
  recv_index_t  : 0..RECV_DEPTH-1;
  recv_count_t  : 0..RECV_DEPTH;
  credit_t      : 0..RECV_DEPTH+1;

  line_t : record
    address : address_t;
    data    : data_t;
    stale   : boolean;
  end;

  slot_t : record
    valid : boolean;
    line  : line_t;
  end;

  partition_state_t : record
    ways       : array [way_t] of slot_t;
    queue      : array [queue_index_t] of line_t;
    count      : queue_count_t;
    walk       : walk_t;
    flush_done : boolean;
  end;

  -- The long hop carries one line per cycle in hardware, and the receive
  -- buffer takes it at the next edge, so one slot stands for it here.
  relay_state_t : record
    credits : credit_t;
    hop     : slot_t;
    returns : credit_t;
  end;

  receiver_state_t : record
    lines : array [recv_index_t] of line_t;
    count : recv_count_t;
  end;

  entry_state_t : enum { FREE, OPEN, WRITING };

  entry_record_t : record
    state : entry_state_t;
    line  : line_t;
  end;

  write_slot_t : record
    valid : boolean;
    line  : line_t;
    entry : entry_t;
  end;

  core_state_t : enum { CORE_IDLE, CORE_PARTITIONS, CORE_DRAIN, CORE_RELEASE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  partition      : array [partition_t] of partition_state_t;
  relay          : array [partition_t] of relay_state_t;
  receiver       : array [partition_t] of receiver_state_t;
  last_served    : partition_t;
  wcb            : array [entry_t] of entry_record_t;
  age_order      : array [entry_t] of entry_t;
  open_count     : entry_count_t;
  address_stage  : write_slot_t;
  l2_port        : write_slot_t;
  l2             : array [address_t] of data_t;

  -- core flush control
  core_state     : core_state_t;
  flush_req      : boolean;
  serving_user   : boolean;
  serving_reset  : boolean;
  reset_pending  : boolean;
  idle_seen      : array [partition_t] of boolean;

  -- APB side and descriptor
  user_pending   : boolean;
  flush_busy     : boolean;
  flush_reported : boolean;
  resets_left    : 0..APB_RESETS;
  map_enabled    : boolean;
  program_pending: boolean;

  -- observer
  accepted       : array [address_t] of data_t;
  dropped        : array [address_t] of data_t;
  snapshot       : array [address_t] of data_t;

-- ----------------------------------------------------------------------------
-- Bit sets
-- ----------------------------------------------------------------------------

function OrData(x : data_t; y : data_t) : data_t;
begin
  return (0 + x) | (0 + y);
end;

function Contains(x : data_t; y : data_t) : boolean;
begin
  return ((0 + x) & (0 + y)) = (0 + y);
end;

function PartitionBit(p : partition_t) : data_t;
begin
  return 1 << p;
end;

-- ----------------------------------------------------------------------------
-- Relay and receive buffer
-- ----------------------------------------------------------------------------

function StartCredits() : credit_t;
begin
  if EXTRA_CREDIT then
    return RECV_DEPTH + 1;
  end;
  return RECV_DEPTH;
end;

function RelayIdle(p : partition_t) : boolean;
begin
  return relay[p].credits = StartCredits() & !relay[p].hop.valid;
end;

procedure ReceiverPush(p : partition_t; line : line_t);
begin
  assert receiver[p].count < RECV_DEPTH "line arrived at a full receive buffer";
  receiver[p].lines[receiver[p].count] := line;
  receiver[p].count := receiver[p].count + 1;
end;

procedure ReceiverPop(p : partition_t);
begin
  for i : recv_index_t do
    if i < receiver[p].count - 1 then
      receiver[p].lines[i] := receiver[p].lines[i + 1];
    end;
  end;
  receiver[p].count := receiver[p].count - 1;
  undefine receiver[p].lines[receiver[p].count];
end;

-- ----------------------------------------------------------------------------
-- Partition queue
-- ----------------------------------------------------------------------------

procedure Enqueue(p : partition_t; line : line_t);
begin
  assert partition[p].count < QUEUE_DEPTH "eviction without a free queue entry";
  partition[p].queue[partition[p].count] := line;
  partition[p].count := partition[p].count + 1;
end;

procedure Dequeue(p : partition_t; var line : line_t);
begin
  line := partition[p].queue[0];
  for i : queue_index_t do
    if i < partition[p].count - 1 then
      partition[p].queue[i] := partition[p].queue[i + 1];
    end;
  end;
  partition[p].count := partition[p].count - 1;
  undefine partition[p].queue[partition[p].count];
end;

-- ----------------------------------------------------------------------------
-- Combining buffer
-- ----------------------------------------------------------------------------

function MatchingEntry(a : address_t) : entry_count_t;
begin
  for e : entry_t do
    if wcb[e].state = OPEN & wcb[e].line.address = a then
      return e;
    end;
    if CHOSEN_ENTRY_MATCHES & wcb[e].state = WRITING & wcb[e].line.address = a then
      return e;
    end;
  end;
  return WCB_ENTRIES;
end;

function FreeEntry() : entry_count_t;
begin
  for e : entry_t do
    if wcb[e].state = FREE then
      return e;
    end;
  end;
  return WCB_ENTRIES;
end;

function CanTake(a : address_t) : boolean;
begin
  return MatchingEntry(a) < WCB_ENTRIES | FreeEntry() < WCB_ENTRIES;
end;

-- A WRITING entry no longer holds data, so bits merged into it are lost.
procedure Receive(line : line_t);
var
  e : entry_count_t;
begin
  e := MatchingEntry(line.address);
  if e < WCB_ENTRIES then
    if wcb[e].state = OPEN then
      wcb[e].line.data := OrData(wcb[e].line.data, line.data);
      wcb[e].line.stale := wcb[e].line.stale | line.stale;
    end;
  else
    e := FreeEntry();
    assert e < WCB_ENTRIES "line offered to a full combining buffer";
    wcb[e].state := OPEN;
    wcb[e].line := line;
    age_order[open_count] := e;
    open_count := open_count + 1;
  end;
end;

procedure FreeWriting(e : entry_t);
begin
  assert wcb[e].state = WRITING "write-out of an entry not being written";
  wcb[e].state := FREE;
  undefine wcb[e].line;
end;

-- ----------------------------------------------------------------------------
-- Observer
-- ----------------------------------------------------------------------------

function Held(a : address_t) : data_t;
var
  bits : data_t;
begin
  bits := 0;
  for p : partition_t do
    for w : way_t do
      if partition[p].ways[w].valid & partition[p].ways[w].line.address = a then
        bits := OrData(bits, partition[p].ways[w].line.data);
      end;
    end;
    for i : queue_index_t do
      if i < partition[p].count & partition[p].queue[i].address = a then
        bits := OrData(bits, partition[p].queue[i].data);
      end;
    end;
    if relay[p].hop.valid & relay[p].hop.line.address = a then
      bits := OrData(bits, relay[p].hop.line.data);
    end;
    for i : recv_index_t do
      if i < receiver[p].count & receiver[p].lines[i].address = a then
        bits := OrData(bits, receiver[p].lines[i].data);
      end;
    end;
  end;
  for e : entry_t do
    if wcb[e].state = OPEN & wcb[e].line.address = a then
      bits := OrData(bits, wcb[e].line.data);
    end;
  end;
  if address_stage.valid & address_stage.line.address = a then
    bits := OrData(bits, address_stage.line.data);
  end;
  if l2_port.valid & l2_port.line.address = a then
    bits := OrData(bits, l2_port.line.data);
  end;
  return bits;
end;

procedure MarkStale();
begin
  for p : partition_t do
    for w : way_t do
      if partition[p].ways[w].valid then
        partition[p].ways[w].line.stale := true;
      end;
    end;
    for i : queue_index_t do
      if i < partition[p].count then
        partition[p].queue[i].stale := true;
      end;
    end;
    if relay[p].hop.valid then
      relay[p].hop.line.stale := true;
    end;
    for i : recv_index_t do
      if i < receiver[p].count then
        receiver[p].lines[i].stale := true;
      end;
    end;
  end;
  for e : entry_t do
    if wcb[e].state = OPEN then
      wcb[e].line.stale := true;
    end;
  end;
  if address_stage.valid then
    address_stage.line.stale := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine partition;
  undefine relay;
  undefine receiver;
  undefine idle_seen;
  undefine wcb;
  undefine age_order;
  undefine address_stage;
  undefine l2_port;
  undefine snapshot;

  for p : partition_t do
    for w : way_t do
      partition[p].ways[w].valid := false;
    end;
    partition[p].count := 0;
    partition[p].walk := 0;
    partition[p].flush_done := false;
    relay[p].credits := StartCredits();
    relay[p].hop.valid := false;
    relay[p].returns := 0;
    receiver[p].count := 0;
  end;
  for e : entry_t do
    wcb[e].state := FREE;
  end;
  for a : address_t do
    l2[a] := 0;
    accepted[a] := 0;
    dropped[a] := 0;
  end;

  last_served := PARTITIONS - 1;
  open_count := 0;
  address_stage.valid := false;
  l2_port.valid := false;

  core_state := CORE_IDLE;
  flush_req := false;
  serving_user := false;
  serving_reset := false;
  reset_pending := false;

  user_pending := false;
  flush_busy := false;
  flush_reported := false;
  resets_left := APB_RESETS;
  map_enabled := true;
  program_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Bank updates
-- ----------------------------------------------------------------------------

-- A hit ORs the bits in. A miss takes the lowest invalid way, or else any
-- valid way (the replacement rule is free here), and evicts the old line.
-- The credit check stands for the reservation made at acceptance.
function TargetWay(p : partition_t; a : address_t; w : way_t) : boolean;
begin
  for i : way_t do
    if partition[p].ways[i].valid & partition[p].ways[i].line.address = a then
      return i = w;
    end;
  end;
  for i : way_t do
    if !partition[p].ways[i].valid then
      return i = w;
    end;
  end;
  return true;
end;

ruleset p : partition_t; a : address_t; w : way_t do
  rule "update"
    !flush_req & partition[p].walk = 0 & partition[p].count < QUEUE_DEPTH & TargetWay(p, a, w)
  ==>
  begin
    if partition[p].ways[w].valid & partition[p].ways[w].line.address = a then
      partition[p].ways[w].line.data := OrData(partition[p].ways[w].line.data, PartitionBit(p));
    else
      if partition[p].ways[w].valid then
        Enqueue(p, partition[p].ways[w].line);
      end;
      partition[p].ways[w].valid := true;
      partition[p].ways[w].line.address := a;
      partition[p].ways[w].line.data := PartitionBit(p);
      partition[p].ways[w].line.stale := false;
    end;
    accepted[a] := OrData(accepted[a], PartitionBit(p));
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition flush walk and flush_done
-- ----------------------------------------------------------------------------

ruleset p : partition_t do
  rule "flush walk step"
    flush_req & partition[p].walk < WAYS
    & (!partition[p].ways[partition[p].walk].valid | partition[p].count < QUEUE_DEPTH)
  ==>
  begin
    if partition[p].ways[partition[p].walk].valid then
      Enqueue(p, partition[p].ways[partition[p].walk].line);
      partition[p].ways[partition[p].walk].valid := false;
      undefine partition[p].ways[partition[p].walk].line;
    end;
    partition[p].walk := partition[p].walk + 1;
  end;

  rule "raise flush_done"
    flush_req & partition[p].walk = WAYS & partition[p].count = 0 & !partition[p].flush_done
  ==>
  begin
    partition[p].flush_done := true;
  end;

  rule "lower flush_done"
    !flush_req & partition[p].flush_done
  ==>
  begin
    assert partition[p].walk = WAYS "flush_done without a finished walk";
    partition[p].flush_done := false;
    partition[p].walk := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Relay, long hop, receive buffer and arbiter
-- ----------------------------------------------------------------------------

-- evict_ready is high while the relay holds a credit. Each line taken uses
-- one, and each credit_return gives one back.
ruleset p : partition_t do
  rule "relay takes a line"
    partition[p].count > 0 & relay[p].credits > 0 & !relay[p].hop.valid
  ==>
  var
    line : line_t;
  begin
    Dequeue(p, line);
    relay[p].credits := relay[p].credits - 1;
    relay[p].hop.valid := true;
    relay[p].hop.line := line;
  end;

  -- The receive buffer never refuses the hop, so a line that finds it full
  -- is an error.
  rule "receive buffer takes the hop"
    relay[p].hop.valid
  ==>
  begin
    ReceiverPush(p, relay[p].hop.line);
    undefine relay[p].hop;
    relay[p].hop.valid := false;
  end;

  rule "credit returns to the relay"
    relay[p].returns > 0
  ==>
  begin
    assert relay[p].credits < StartCredits() "credit returned to a relay that holds all its credits";
    relay[p].returns := relay[p].returns - 1;
    relay[p].credits := relay[p].credits + 1;
  end;
end;

-- Round robin from the partition after the one last served. The arbiter
-- holds its choice while the buffer can neither merge nor allocate.
function RoundRobinChoice() : partition_t;
var
  p : partition_t;
begin
  for k : partition_t do
    p := (last_served + 1 + k) % PARTITIONS;
    if receiver[p].count > 0 then
      return p;
    end;
  end;
  return last_served;
end;

rule "arbiter"
  exists p : partition_t do receiver[p].count > 0 endexists
  & CanTake(receiver[RoundRobinChoice()].lines[0].address)
==>
var
  chosen : partition_t;
begin
  chosen := RoundRobinChoice();
  Receive(receiver[chosen].lines[0]);
  ReceiverPop(chosen);
  relay[chosen].returns := relay[chosen].returns + 1;
  last_served := chosen;
end;

-- ----------------------------------------------------------------------------
-- Write-out and L2 port
-- ----------------------------------------------------------------------------

-- The 64-cycle timer can run out in any cycle, so write-out of the oldest
-- open entry is allowed in every state.
rule "choose for write-out"
  open_count > 0 & !address_stage.valid
==>
var
  e : entry_t;
begin
  e := age_order[0];
  for i : entry_t do
    if i < open_count - 1 then
      age_order[i] := age_order[i + 1];
    end;
  end;
  open_count := open_count - 1;
  undefine age_order[open_count];

  wcb[e].state := WRITING;
  address_stage.valid := true;
  address_stage.line := wcb[e].line;
  address_stage.entry := e;
  undefine wcb[e].line.data;
  undefine wcb[e].line.stale;
end;

rule "address stage"
  address_stage.valid & !l2_port.valid
==>
begin
  if map_enabled then
    assert !address_stage.line.stale "line cached under the old descriptor written under the new one";
    l2_port := address_stage;
  else
    dropped[address_stage.line.address] := OrData(dropped[address_stage.line.address], address_stage.line.data);
    FreeWriting(address_stage.entry);
  end;
  undefine address_stage;
  address_stage.valid := false;
end;

rule "l2 accepts"
  l2_port.valid
==>
begin
  l2[l2_port.line.address] := OrData(l2[l2_port.line.address], l2_port.line.data);
  FreeWriting(l2_port.entry);
  undefine l2_port;
  l2_port.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Core flush control
-- ----------------------------------------------------------------------------

rule "start flush"
  core_state = CORE_IDLE & (user_pending | reset_pending)
==>
begin
  for p : partition_t do
    assert !partition[p].flush_done "flush_done still high when a flush starts";
  end;
  flush_req := true;
  for p : partition_t do
    idle_seen[p] := false;
  end;
  serving_user := user_pending;
  serving_reset := reset_pending;
  user_pending := false;
  reset_pending := false;
  for a : address_t do
    snapshot[a] := accepted[a];
  end;
  core_state := CORE_PARTITIONS;
end;

-- The flush control sees each relay's idle through a register, so what it
-- sees may be older than the relay's state. An idle seen before every
-- flush_done may predate the partition's last line, and is forgotten.
rule "all partitions done"
  core_state = CORE_PARTITIONS & forall p : partition_t do partition[p].flush_done endforall
==>
begin
  if !FLUSH_WAIT_SKIPPED then
    for p : partition_t do
      idle_seen[p] := false;
    end;
  end;
  core_state := CORE_DRAIN;
end;

ruleset p : partition_t do
  rule "flush control sees relay idle"
    (core_state = CORE_DRAIN | (FLUSH_WAIT_SKIPPED & core_state = CORE_PARTITIONS))
    & !idle_seen[p] & RelayIdle(p)
  ==>
  begin
    idle_seen[p] := true;
  end;
end;

rule "drain done"
  core_state = CORE_DRAIN
  & (DRAIN_SKIPS_INBOX | forall p : partition_t do idle_seen[p] & receiver[p].count = 0 endforall)
  & forall e : entry_t do wcb[e].state = FREE endforall
  & !address_stage.valid & !l2_port.valid
==>
begin
  if serving_user then
    for a : address_t do
      assert Contains(OrData(l2[a], dropped[a]), snapshot[a]) "flush done before every accepted bit reached the L2";
    end;
    flush_busy := false;
    flush_reported := true;
  end;
  flush_req := false;
  undefine idle_seen;
  core_state := CORE_RELEASE;
end;

-- Completion is reported as drain ends, so a new flush can be written while
-- the partitions release. It waits in user_pending until the core is idle.
rule "release done"
  core_state = CORE_RELEASE
  & forall p : partition_t do !partition[p].flush_done endforall
==>
begin
  serving_user := false;
  serving_reset := false;
  undefine snapshot;
  core_state := CORE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- APB side
-- ----------------------------------------------------------------------------

rule "apb flush write"
  !flush_busy
==>
begin
  flush_busy := true;
  flush_reported := false;
  user_pending := true;
end;

rule "apb map write"
  !map_enabled & !program_pending
==>
begin
  program_pending := true;
end;

-- The descriptor handshake is held while a flush for an APB reset is owed.
rule "core takes descriptor"
  program_pending & (EARLY_DESCRIPTOR_ACK | (!reset_pending & !serving_reset))
==>
begin
  map_enabled := true;
  program_pending := false;
end;

-- A flush with flush_req high accepts no update, so it also clears every line
-- present at the reset. In release, partitions may already accept again.
rule "apb reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  map_enabled := false;
  program_pending := false;
  flush_busy := false;
  flush_reported := false;
  user_pending := false;
  serving_user := false;
  if core_state = CORE_PARTITIONS | core_state = CORE_DRAIN then
    serving_reset := true;
  else
    reset_pending := true;
  end;
  MarkStale();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no lost or invented bit"
  forall a : address_t do
    accepted[a] = OrData(OrData(l2[a], dropped[a]), Held(a))
  endforall;

invariant "one way per line in a bank"
  forall p : partition_t do
    forall i : way_t do
      forall j : way_t do
        i = j | !partition[p].ways[i].valid | !partition[p].ways[j].valid
        | partition[p].ways[i].line.address != partition[p].ways[j].line.address
      endforall
    endforall
  endforall;

invariant "one open entry per line in the buffer"
  forall i : entry_t do
    forall j : entry_t do
      i = j | wcb[i].state != OPEN | wcb[j].state != OPEN
      | wcb[i].line.address != wcb[j].line.address
    endforall
  endforall;

invariant "a writing entry has its write in flight"
  forall e : entry_t do
    wcb[e].state != WRITING
    | (address_stage.valid & address_stage.entry = e)
    | (l2_port.valid & l2_port.entry = e)
  endforall;

invariant "no update accepted during flush"
  flush_req -> forall a : address_t do
    core_state = CORE_IDLE | Contains(snapshot[a], accepted[a])
  endforall;

invariant "credits conserved"
  forall p : partition_t do
    relay[p].credits + (relay[p].hop.valid ? 1 : 0) + receiver[p].count + relay[p].returns
    = StartCredits()
  endforall;

invariant "relay idle seen only while idle"
  core_state != CORE_DRAIN | FLUSH_WAIT_SKIPPED
  | forall p : partition_t do !idle_seen[p] | RelayIdle(p) endforall;

-- The core acknowledges a requested flush as it leaves drain, so the check
-- stands there, ahead of the completion assertion.
invariant "flush done before every accepted bit reached the L2 at the end of drain"
  core_state != CORE_RELEASE | !serving_user
  | forall a : address_t do Contains(OrData(l2[a], dropped[a]), snapshot[a]) endforall;

liveness "quiet state reachable"
  core_state = CORE_IDLE & !user_pending & !reset_pending & open_count = 0
  & !address_stage.valid & !l2_port.valid
  & forall p : partition_t do
      partition[p].count = 0 & RelayIdle(p) & receiver[p].count = 0
    endforall;
