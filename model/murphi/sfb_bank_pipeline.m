-- ============================================================================
-- sfb_bank_pipeline.m
-- Merge bank pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

-- Addresses 0 to 2 share set 0, so a third line evicts. Address 3 sits alone
-- in set 1 and gives the bypass a set that does not match.
const
  SETS              : 2;
  WAYS              : 2;
  ADDRESSES         : 4;
  COUNT_MAX         : 2;
  FLUSH_OPERATIONS  : true;

  -- Rebuilds the bank with the older bypass entry removed.
  ONE_BYPASS_ENTRY  : false;

  -- Revision B: a hit on a saturated count halves the set's counts.
  COUNT_HALVING     : false;

  -- Update masks offered: bit 0, or bit 0 and bit 1.
  MASKS             : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  set_t       : 0..SETS-1;
  way_t       : 0..WAYS-1;
  address_t   : 0..ADDRESSES-1;
  tag_t       : 0..2;
  count_t     : 0..COUNT_MAX;
  data_t      : 0..3;
  mask_t      : 1..MASKS;

  kind_t      : enum { BUBBLE, UPDATE, FLUSH_WAY };

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    count : count_t;
  end;

  set_entries_t : array [way_t] of entry_t;

  operation_t : record
    kind    : kind_t;
    address : address_t;
    set     : set_t;
    way     : way_t;
    bits    : mask_t;
  end;

  -- register between the tag read (D - 1) and Decide
  read_stage_t : record
    operation   : operation_t;
    tag_data    : set_entries_t;
    one_ahead   : boolean;
    two_ahead   : boolean;
  end;

  -- decision register (D) and its copy one cycle older (D + 1)
  decision_t : record
    operation    : operation_t;
    entries      : set_entries_t;
    hit          : boolean;
    victim_valid : boolean;
    victim       : address_t;
  end;

  -- line read result between D + 1 and D + 2
  write_stage_t : record
    decision  : decision_t;
    line_data : data_t;
  end;

  eviction_t : record
    valid   : boolean;
    address : address_t;
    data    : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tag_ram        : array [set_t] of set_entries_t;
  line_ram       : array [set_t] of array [way_t] of data_t;

  read_stage     : read_stage_t;
  decision       : decision_t;
  write_stage    : write_stage_t;

  -- atomic reference, advanced when an operation passes D + 2
  reference_tags : array [set_t] of set_entries_t;
  reference_data : array [set_t] of array [way_t] of data_t;

-- ----------------------------------------------------------------------------
-- Address map and bit sets
-- ----------------------------------------------------------------------------

function SetOf(a : address_t) : set_t;
begin
  if a = 3 then
    return 1;
  end;
  return 0;
end;

function TagOf(a : address_t) : tag_t;
begin
  if a = 3 then
    return 0;
  end;
  return a;
end;

function AddressOf(s : set_t; t : tag_t) : address_t;
begin
  if s = 1 then
    return 3;
  end;
  return t;
end;

function OrData(x : data_t; y : data_t) : data_t;
begin
  return (0 + x) | (0 + y);
end;

function SameEntries(x : set_entries_t; y : set_entries_t) : boolean;
begin
  for w : way_t do
    if x[w].valid != y[w].valid | x[w].count != y[w].count then
      return false;
    end;
    if x[w].valid & x[w].tag != y[w].tag then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Replacement
-- ----------------------------------------------------------------------------

-- Hit: count up, saturating. Miss: lowest invalid way, else least count,
-- lowest way on a tie, count 1. Flush of a way: invalid, count 0. With
-- COUNT_HALVING a hit on COUNT_MAX halves every count of the set, and the
-- hit way takes the halved maximum plus one.
procedure Decide(operation : operation_t; entries : set_entries_t; var result : decision_t);
var
  found : boolean;
  way   : way_t;
begin
  result.operation := operation;
  result.entries := entries;
  result.hit := false;
  result.victim_valid := false;
  undefine result.victim;

  if operation.kind = FLUSH_WAY then
    way := operation.way;
    if entries[way].valid then
      result.victim_valid := true;
      result.victim := AddressOf(operation.set, entries[way].tag);
    end;
    result.entries[way].valid := false;
    undefine result.entries[way].tag;
    result.entries[way].count := 0;
    return;
  end;

  found := false;
  for w : way_t do
    if !found & entries[w].valid & entries[w].tag = TagOf(operation.address) then
      found := true;
      way := w;
    end;
  end;

  if found then
    result.hit := true;
    if COUNT_HALVING & entries[way].count = COUNT_MAX then
      for w : way_t do
        result.entries[w].count := entries[w].count / 2;
      end;
      result.entries[way].count := COUNT_MAX / 2 + 1;
    elsif entries[way].count < COUNT_MAX then
      result.entries[way].count := entries[way].count + 1;
    end;
  else
    for w : way_t do
      if !found & !entries[w].valid then
        found := true;
        way := w;
      end;
    end;
    if !found then
      way := 0;
      for w : way_t do
        if entries[w].count < entries[way].count then
          way := w;
        end;
      end;
      result.victim_valid := true;
      result.victim := AddressOf(operation.set, entries[way].tag);
    end;
    result.entries[way].valid := true;
    result.entries[way].tag := TagOf(operation.address);
    result.entries[way].count := 1;
  end;

  result.operation.way := way;
end;

-- ----------------------------------------------------------------------------
-- Reference
-- ----------------------------------------------------------------------------

procedure ReferenceStep(operation : operation_t; var expected : eviction_t);
var
  result : decision_t;
  s      : set_t;
  w      : way_t;
begin
  s := operation.set;
  Decide(operation, reference_tags[s], result);
  w := result.operation.way;

  expected.valid := result.victim_valid;
  undefine expected.address;
  undefine expected.data;
  if result.victim_valid then
    expected.address := result.victim;
    expected.data := reference_data[s][w];
  end;

  reference_tags[s] := result.entries;
  if operation.kind = UPDATE then
    if result.hit then
      reference_data[s][w] := OrData(reference_data[s][w], operation.bits);
    else
      reference_data[s][w] := operation.bits;
    end;
  else
    undefine reference_data[s][w];
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The tag macros start cleared (the walk after reset). The line macro is not
-- cleared, so it starts with every bit set to expose any use of stale data.
startstate
begin
  undefine read_stage;
  undefine decision;
  undefine write_stage;
  undefine reference_data;

  for s : set_t do
    for w : way_t do
      tag_ram[s][w].valid := false;
      undefine tag_ram[s][w].tag;
      tag_ram[s][w].count := 0;
      line_ram[s][w] := 3;
    end;
  end;
  reference_tags := tag_ram;

  read_stage.operation.kind := BUBBLE;
  decision.operation.kind := BUBBLE;
  write_stage.decision.operation.kind := BUBBLE;

end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Every register and both macros capture at once, from values computed
-- before the edge.
procedure ClockEdge(incoming : operation_t);
var
  next_read       : read_stage_t;
  next_decision   : decision_t;
  next_write      : write_stage_t;
  entries         : set_entries_t;
  write_line      : boolean;
  masked_write    : boolean;
  written_set     : set_t;
  written_way     : way_t;
  written_data    : data_t;
  new_line        : data_t;
  expected        : eviction_t;
  retiring        : decision_t;
begin
  undefine next_read;
  undefine next_decision;
  undefine next_write;

  -- D + 2: line write and eviction of the operation in the write stage
  retiring := write_stage.decision;
  write_line := false;
  masked_write := false;
  if retiring.operation.kind = UPDATE then
    write_line := true;
    masked_write := retiring.hit;
    written_set := retiring.operation.set;
    written_way := retiring.operation.way;
    if retiring.hit then
      new_line := OrData(write_stage.line_data, retiring.operation.bits);
    else
      new_line := retiring.operation.bits;
    end;
  end;

  -- D + 1: tag write and line read of the operation in the decision register
  if decision.operation.kind != BUBBLE then
    next_write.decision := decision;
    if write_line & written_set = decision.operation.set & written_way = decision.operation.way then
      next_write.line_data := new_line;
    else
      next_write.line_data := line_ram[decision.operation.set][decision.operation.way];
    end;
  else
    next_write.decision.operation.kind := BUBBLE;
  end;

  -- D: Decide with the same-set bypass
  if read_stage.operation.kind != BUBBLE then
    if read_stage.one_ahead then
      entries := decision.entries;
    elsif read_stage.two_ahead & !ONE_BYPASS_ENTRY then
      entries := write_stage.decision.entries;
    else
      entries := read_stage.tag_data;
    end;
    Decide(read_stage.operation, entries, next_decision);
  else
    next_decision.operation.kind := BUBBLE;
  end;

  -- D - 1: tag read; the read is dropped when the decision register writes
  -- the same set in this edge, since the older bypass entry replaces it
  next_read.operation := incoming;
  if incoming.kind != BUBBLE then
    next_read.one_ahead := read_stage.operation.kind != BUBBLE & read_stage.operation.set = incoming.set;
    next_read.two_ahead := decision.operation.kind != BUBBLE & decision.operation.set = incoming.set;
    if next_read.two_ahead & !ONE_BYPASS_ENTRY then
      undefine next_read.tag_data;
    else
      assert decision.operation.kind = BUBBLE | decision.operation.set != incoming.set
        "tag macro read and written at one set in one edge";
      next_read.tag_data := tag_ram[incoming.set];
    end;
  end;

  -- retirement against the reference
  if retiring.operation.kind != BUBBLE then
    ReferenceStep(retiring.operation, expected);
    assert expected.valid = retiring.victim_valid "eviction differs from the reference";
    if expected.valid then
      assert expected.address = retiring.victim "evicted line address differs from the reference";
      assert expected.data = write_stage.line_data "evicted line data differs from the reference";
    end;
    for s : set_t do
      assert SameEntries(tag_ram[s], reference_tags[s]) "tag macro differs from the reference";
    end;
  end;

  -- macro writes
  if decision.operation.kind != BUBBLE then
    tag_ram[decision.operation.set] := decision.entries;
  end;
  if masked_write then
    line_ram[written_set][written_way] := OrData(line_ram[written_set][written_way], retiring.operation.bits);
  elsif write_line then
    line_ram[written_set][written_way] := new_line;
  end;

  if retiring.operation.kind != BUBBLE then
    for s : set_t do
      for w : way_t do
        if reference_tags[s][w].valid then
          assert line_ram[s][w] = reference_data[s][w] "line macro differs from the reference";
        end;
      end;
    end;
  end;

  read_stage := next_read;
  decision := next_decision;
  write_stage := next_write;
end;

-- ----------------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------------

rule "bubble"
  true
==>
var
  incoming : operation_t;
begin
  undefine incoming;
  incoming.kind := BUBBLE;
  ClockEdge(incoming);
end;

ruleset a : address_t; m : mask_t do
  rule "update"
    true
  ==>
  var
    incoming : operation_t;
  begin
    undefine incoming;
    incoming.kind := UPDATE;
    incoming.address := a;
    incoming.set := SetOf(a);
    incoming.bits := m;
    ClockEdge(incoming);
  end;
end;

ruleset s : set_t; w : way_t do
  rule "flush way"
    FLUSH_OPERATIONS
  ==>
  var
    incoming : operation_t;
  begin
    undefine incoming;
    incoming.kind := FLUSH_WAY;
    incoming.set := s;
    incoming.way := w;
    ClockEdge(incoming);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one way per line"
  forall s : set_t do
    forall i : way_t do
      forall j : way_t do
        i = j | !tag_ram[s][i].valid | !tag_ram[s][j].valid
        | tag_ram[s][i].tag != tag_ram[s][j].tag
      endforall
    endforall
  endforall;
