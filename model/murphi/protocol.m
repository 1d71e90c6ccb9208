-- ----------------------------------------------------------------------------
-- protocol.m  Dispatch, operation, write-back and release protocol
-- ----------------------------------------------------------------------------

const
  SLOTS:      2;
  GRANULES:   2;
  WB_ENTRIES: 2;

type
  slot_t:    scalarset(SLOTS);
  granule_t: 0..GRANULES-1;
  index_t:   0..WB_ENTRIES-1;
  count_t:   0..WB_ENTRIES;
  part_t:    0..1;

  -- every thread has one register, of one granule (SIMD8) or two (SIMD16)
  shape_t:   enum { SIMD8, SIMD16 };
  outcome_t: enum { DATA, FREE_SLOT };
  alloc_t:   enum { ALLOC_IDLE, OWNER_WRITE, OWNER_CLEAR };
  reply_t:   enum { GRANTED, REFUSED };

  thread_t: record
    valid: boolean;
    base:  granule_t;
    shape: shape_t;
  end;

  owner_t: record
    valid: boolean;
    slot:  slot_t;
  end;

  op_t: record
    valid:       boolean;
    slot:        slot_t;
    outcome:     outcome_t;
    wait:        array [part_t] of count_t;
    ref_outcome: outcome_t;
    ref_epoch:   boolean;
    ref_need:    array [part_t] of count_t;
  end;

  wb_t: record
    slot:        slot_t;
    part:        part_t;
    checked:     boolean;
    granule:     granule_t;
    ref_granule: granule_t;
    ref_epoch:   boolean;
  end;

var
  -- dispatcher side
  disp_valid: boolean;
  disp_slot:  slot_t;
  disp_shape: shape_t;
  disp_reply: boolean;
  disp_kind:  reply_t;
  rel_valid:  boolean;
  rel_slot:   slot_t;
  rel_reply:  boolean;

  -- allocator and tables
  table:      array [slot_t] of thread_t;
  free_map:   array [granule_t] of boolean;
  owner:      array [granule_t] of owner_t;
  alloc:      alloc_t;
  alloc_slot: slot_t;
  alloc_base: granule_t;
  alloc_size: 1..2;

  -- operation path: one accepted entry and one looked-up entry
  op_input:   op_t;
  op_lookup:  op_t;

  -- write-back path, oldest first
  wb:         array [index_t] of wb_t;
  wb_count:   count_t;

  -- toggled at each grant of a slot, never seen by the block
  epoch:      array [slot_t] of boolean;

  -- set once the dispatcher and lanes stop presenting requests
  quiet:      boolean;

-- ============================================================================
-- Address map
-- ============================================================================

function size_of(shape: shape_t): 1..2;
begin
  if shape = SIMD16 then return 2; else return 1; end;
end;

function granule_of(slot: slot_t; part: part_t): granule_t;
begin
  return table[slot].base + part;
end;

function parts_of(slot: slot_t): 1..2;
begin
  return size_of(table[slot].shape);
end;

function first_fit(size: 1..2): 0..GRANULES;
var run: 0..GRANULES;
begin
  run := 0;
  for g: granule_t do
    if free_map[g] then run := run + 1; else run := 0; end;
    if run = size then return g + 1 - size; end;
  end;
  return GRANULES;
end;

-- ============================================================================
-- Reference outcomes, computed when the block accepts a request
-- ============================================================================

function op_outcome(slot: slot_t): outcome_t;
begin
  if !table[slot].valid then return FREE_SLOT; end;
  return DATA;
end;

function wb_dropped(slot: slot_t; part: part_t): boolean;
begin
  if !table[slot].valid then return true; end;
  return part >= parts_of(slot);
end;

-- write-backs accepted so far and still unwritten, to one granule
function unwritten_to(g: granule_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < wb_count then
      if wb[i].ref_granule = g then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the block's hazard compare, by slot and part (one register a thread)
function unwritten_named(slot: slot_t; part: part_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < wb_count then
      if wb[i].slot = slot & wb[i].part = part then n := n + 1; end;
    end;
  end;
  return n;
end;

function slot_in_block(slot: slot_t): boolean;
begin
  if op_input.valid & op_input.slot = slot then return true; end;
  if op_lookup.valid & op_lookup.slot = slot then return true; end;
  for i: index_t do
    if i < wb_count then
      if wb[i].slot = slot then return true; end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Acceptance
-- ============================================================================

-- A write-back that fails the check at acceptance is dropped there, so the
-- hazard compare never matches an entry that will not be written.
procedure accept_wb(slot: slot_t; part: part_t);
var i: index_t;
begin
  if !wb_dropped(slot, part) then
    i := wb_count;
    wb[i].slot        := slot;
    wb[i].part        := part;
    wb[i].checked     := false;
    wb[i].ref_granule := granule_of(slot, part);
    wb[i].ref_epoch   := epoch[slot];
    wb_count := wb_count + 1;
  end;
end;

procedure accept_op(slot: slot_t);
begin
  op_input.valid       := true;
  op_input.slot        := slot;
  op_input.ref_outcome := op_outcome(slot);
  -- The slot's state is sampled at acceptance, not at lookup, so that a
  -- grant or release between the two cannot change the outcome.
  op_input.outcome     := op_input.ref_outcome;
  if op_input.ref_outcome = DATA then
    op_input.ref_epoch := epoch[slot];
    for p: part_t do
      if p < parts_of(slot) then
        op_input.ref_need[p] := unwritten_to(granule_of(slot, p));
      end;
    end;
  end;
end;

ruleset slot: slot_t do
  rule "block accepts an operation"
    !quiet & !op_input.valid
  ==>
  begin
    accept_op(slot);
  end;
end;

ruleset slot: slot_t; part: part_t do
  rule "block accepts a write-back"
    !quiet & wb_count < WB_ENTRIES
  ==>
  begin
    accept_wb(slot, part);
  end;
end;

-- The write-back is accepted at the same edge, so the operation must see it.
ruleset slot: slot_t; part: part_t do
  rule "block accepts a write-back and an operation of one thread at one edge"
    !quiet & !op_input.valid & wb_count < WB_ENTRIES
  ==>
  begin
    accept_wb(slot, part);
    accept_op(slot);
  end;
end;

-- ============================================================================
-- Operation pipeline
-- ============================================================================

rule "front end looks up the operation"
  op_input.valid & !op_lookup.valid
==>
begin
  if op_input.outcome != op_input.ref_outcome then
    error "operation outcome differs from the thread table at acceptance";
  end;
  op_lookup := op_input;
  if op_lookup.outcome = DATA then
    for p: part_t do
      if p < parts_of(op_lookup.slot) then
        op_lookup.wait[p] := unwritten_named(op_lookup.slot, p);
      end;
    end;
  end;
  undefine op_lookup.ref_outcome;
  undefine op_input;
  op_input.valid := false;
end;

function lookup_ready(): boolean;
begin
  if op_lookup.outcome != DATA then return true; end;
  for p: part_t do
    if p < parts_of(op_lookup.slot) then
      if op_lookup.wait[p] != 0 then return false; end;
    end;
  end;
  return true;
end;

rule "pipeline reads and delivers the operation"
  op_lookup.valid & lookup_ready()
==>
var g: granule_t;
begin
  if op_lookup.outcome = DATA then
    if !table[op_lookup.slot].valid | epoch[op_lookup.slot] != op_lookup.ref_epoch then
      error "operation reads a run that its thread no longer holds";
    end;
    for p: part_t do
      if p < parts_of(op_lookup.slot) then
        if op_lookup.ref_need[p] != 0 then
          error "operation misses a write-back accepted no later than itself";
        end;
        g := granule_of(op_lookup.slot, p);
        if free_map[g] then
          error "operation reads a free granule";
        end;
      end;
    end;
  end;
  undefine op_lookup;
  op_lookup.valid := false;
end;

-- ============================================================================
-- Write-back path
-- ============================================================================

ruleset i: index_t do
  rule "write-back is relocated"
    i < wb_count & !wb[i].checked & (i = 0 | wb[i-1].checked)
  ==>
  begin
    wb[i].granule := granule_of(wb[i].slot, wb[i].part);
    wb[i].checked := true;
    if wb[i].granule != wb[i].ref_granule then
      error "write-back relocated to another granule than at acceptance";
    end;
  end;
end;

function older_to_granule(i: index_t): boolean;
begin
  for j: index_t do
    if j < i then
      if wb[j].checked then
        if wb[j].granule = wb[i].granule then return true; end;
      end;
    end;
  end;
  return false;
end;

ruleset i: index_t do
  rule "write buffer writes an entry"
    i < wb_count & wb[i].checked & !older_to_granule(i)
  ==>
  var g: granule_t;
  begin
    g := wb[i].granule;
    if !table[wb[i].slot].valid | epoch[wb[i].slot] != wb[i].ref_epoch then
      error "write-back lands in a run that its thread no longer holds";
    end;
    if free_map[g] then
      error "write-back writes a free granule";
    end;
    for j: index_t do
      if j < i then
        if wb[j].ref_granule = g then
          error "write-backs to one granule written out of order";
        end;
      end;
    end;

    -- operations waiting for it
    if op_input.valid & op_input.ref_outcome = DATA then
      for p: part_t do
        if p < parts_of(op_input.slot) then
          if granule_of(op_input.slot, p) = g & op_input.ref_need[p] > 0 then
            op_input.ref_need[p] := op_input.ref_need[p] - 1;
          end;
        end;
      end;
    end;
    if op_lookup.valid & op_lookup.outcome = DATA then
      for p: part_t do
        if p < parts_of(op_lookup.slot) then
          if granule_of(op_lookup.slot, p) = g & op_lookup.ref_need[p] > 0 then
            op_lookup.ref_need[p] := op_lookup.ref_need[p] - 1;
          end;
          if op_lookup.slot = wb[i].slot & p = wb[i].part
             & op_lookup.wait[p] > 0 then
            op_lookup.wait[p] := op_lookup.wait[p] - 1;
          end;
        end;
      end;
    end;

    for j: index_t do
      if j >= i & j < wb_count - 1 then wb[j] := wb[j+1]; end;
    end;
    undefine wb[wb_count - 1];
    wb_count := wb_count - 1;
  end;
end;

-- ============================================================================
-- Dispatcher
-- ============================================================================

ruleset slot: slot_t; shape: shape_t do
  rule "dispatcher presents a dispatch"
    !quiet & !disp_valid
  ==>
  begin
    disp_valid := true;
    disp_slot  := slot;
    disp_shape := shape;
  end;
end;

ruleset slot: slot_t do
  rule "dispatcher presents a release"
    !quiet & !rel_valid
  ==>
  begin
    rel_valid := true;
    rel_slot  := slot;
  end;
end;

rule "dispatcher takes disp_ready"
  disp_reply
==>
begin
  if !disp_valid then
    error "disp_ready with no dispatch presented";
  end;
  disp_valid := false;
  disp_reply := false;
  undefine disp_slot;
  undefine disp_shape;
  undefine disp_kind;
end;

rule "dispatcher takes rel_ready"
  rel_reply
==>
begin
  if !rel_valid then
    error "rel_ready with no release presented";
  end;
  rel_valid := false;
  rel_reply := false;
  undefine rel_slot;
end;

-- ============================================================================
-- Allocator
-- ============================================================================

rule "allocator refuses a dispatch to a live slot"
  disp_valid & !disp_reply & alloc = ALLOC_IDLE & table[disp_slot].valid
  & !(rel_valid & rel_slot = disp_slot)
==>
begin
  disp_reply := true;
  disp_kind  := REFUSED;
end;

rule "allocator grants a dispatch"
  disp_valid & !disp_reply & alloc = ALLOC_IDLE & !table[disp_slot].valid
  & first_fit(size_of(disp_shape)) < GRANULES
==>
var base: granule_t;
begin
  base := first_fit(size_of(disp_shape));
  for g: granule_t do
    if g >= base & g < base + size_of(disp_shape) then free_map[g] := false; end;
  end;
  table[disp_slot].valid := true;
  table[disp_slot].base  := base;
  table[disp_slot].shape := disp_shape;
  epoch[disp_slot]       := !epoch[disp_slot];
  alloc                  := OWNER_WRITE;
  alloc_slot             := disp_slot;
  alloc_base             := base;
  alloc_size             := size_of(disp_shape);
  disp_reply             := true;
  disp_kind              := GRANTED;
end;

rule "allocator writes the owner map"
  alloc = OWNER_WRITE
==>
begin
  for g: granule_t do
    if g >= alloc_base & g < alloc_base + alloc_size then
      if owner[g].valid then error "owner-map field already taken"; end;
      owner[g].valid := true;
      owner[g].slot  := alloc_slot;
    end;
  end;
  alloc := ALLOC_IDLE;
  undefine alloc_slot;
  undefine alloc_base;
  undefine alloc_size;
end;

rule "allocator accepts a release"
  rel_valid & !rel_reply & alloc = ALLOC_IDLE & !slot_in_block(rel_slot)
==>
begin
  rel_reply := true;
  if table[rel_slot].valid then
    alloc      := OWNER_CLEAR;
    alloc_slot := rel_slot;
    alloc_base := table[rel_slot].base;
    alloc_size := size_of(table[rel_slot].shape);
    table[rel_slot].valid := false;
    undefine table[rel_slot].base;
    undefine table[rel_slot].shape;
  end;
end;

rule "allocator clears the run"
  alloc = OWNER_CLEAR
==>
begin
  for g: granule_t do
    if g >= alloc_base & g < alloc_base + alloc_size then
      if !owner[g].valid | owner[g].slot != alloc_slot then
        error "owner-map field of a released run not held by its slot";
      end;
      owner[g].valid := false;
      undefine owner[g].slot;
      free_map[g] := true;
    end;
  end;
  alloc := ALLOC_IDLE;
  undefine alloc_slot;
  undefine alloc_base;
  undefine alloc_size;
end;

rule "dispatcher and lanes fall quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  undefine disp_slot;
  undefine disp_shape;
  undefine disp_kind;
  undefine rel_slot;
  undefine table;
  undefine owner;
  undefine alloc_slot;
  undefine alloc_base;
  undefine alloc_size;
  undefine op_input;
  undefine op_lookup;
  undefine wb;
  disp_valid := false;
  disp_reply := false;
  rel_valid  := false;
  rel_reply  := false;
  for s: slot_t do
    table[s].valid := false;
    epoch[s]       := false;
  end;
  for g: granule_t do
    free_map[g]    := true;
    owner[g].valid := false;
  end;
  alloc           := ALLOC_IDLE;
  op_input.valid  := false;
  op_lookup.valid := false;
  wb_count        := 0;
  quiet           := false;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "a granule belongs to at most one live slot"
  forall s: slot_t do forall t: slot_t do forall g: granule_t do
    (s != t & table[s].valid & table[t].valid
     & g >= table[s].base & g < table[s].base + size_of(table[s].shape))
    -> !(g >= table[t].base & g < table[t].base + size_of(table[t].shape))
  endforall endforall endforall;

invariant "a granule of a live run is not free"
  forall s: slot_t do forall g: granule_t do
    (table[s].valid & g >= table[s].base & g < table[s].base + size_of(table[s].shape))
    -> !free_map[g]
  endforall endforall;

invariant "a granule outside every live run is free once the allocator is idle"
  alloc = ALLOC_IDLE ->
  forall g: granule_t do
    (forall s: slot_t do
       !(table[s].valid & g >= table[s].base & g < table[s].base + size_of(table[s].shape))
     endforall) -> free_map[g]
  endforall;

invariant "owner map matches the table once the allocator is idle"
  alloc = ALLOC_IDLE ->
  forall g: granule_t do
    owner[g].valid = !free_map[g]
    & (owner[g].valid -> (table[owner[g].slot].valid
                          & g >= table[owner[g].slot].base
                          & g < table[owner[g].slot].base + size_of(table[owner[g].slot].shape)))
  endforall;

-- ============================================================================
-- Progress
-- ============================================================================

-- Each must be reachable by the block alone once the dispatcher and lanes
-- stop presenting new requests.
liveness "a dispatch that fits is decided"
  !quiet | !disp_valid
  | (!table[disp_slot].valid & first_fit(size_of(disp_shape)) = GRANULES & alloc = ALLOC_IDLE & !rel_valid);
liveness "a release is accepted once its slot has drained" !quiet | !rel_valid;
liveness "every operation is delivered" !quiet | (!op_input.valid & !op_lookup.valid);
liveness "every write-back is written" !quiet | wb_count = 0;

-- ============================================================================
-- Collisions that the run must reach
-- ============================================================================

cover "a dispatch waits for the release of its own slot"
  disp_valid & !disp_reply & table[disp_slot].valid & rel_valid & rel_slot = disp_slot;
cover "a dispatch waits for room"
  disp_valid & !table[disp_slot].valid & alloc = ALLOC_IDLE & first_fit(size_of(disp_shape)) = GRANULES;
cover "a release waits for its slot's traffic"
  rel_valid & !rel_reply & table[rel_slot].valid & slot_in_block(rel_slot);
cover "an operation waits for a write-back"
  op_lookup.valid & op_lookup.outcome = DATA & op_lookup.wait[0] > 0;
cover "two write-backs to one granule are in flight"
  wb_count = 2 & wb[0].ref_granule = wb[1].ref_granule;
cover "an operation on a free slot is in the block"
  op_lookup.valid & op_lookup.outcome = FREE_SLOT;
