-- ----------------------------------------------------------------------------
-- pipeline.m  Operand and write-back pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule is one clock edge. Its parameters are the inputs that the
-- execution unit and the lanes present in that cycle, chosen afresh each
-- cycle, which includes every sender that holds a request until it is taken.

const
  COLLECTORS:   2;
  OP_ENTRIES:   2;
  WB_SKID:      1;
  WB_BUFFER:    2;
  STARVE_LIMIT: 2;
  MAX_OPS:      6;

type
  -- Thread A is SIMD16 with one register (granules 0 and 1). Thread B is
  -- SIMD8 with two registers (granules 2 and 3).
  op_kind_t:      enum { OP_A, OP_B0, OP_B1 };
  part_t:         0..1;
  granule_t:      0..3;
  bank_t:         0..1;
  collector_t:    0..COLLECTORS-1;
  op_index_t:     0..OP_ENTRIES-1;
  op_count_t:     0..OP_ENTRIES;
  skid_t:         0..WB_SKID-1;
  skid_count_t:   0..WB_SKID;
  buffer_t:       0..WB_BUFFER-1;
  buffer_count_t: 0..WB_BUFFER;
  pending_t:      0..WB_SKID+WB_BUFFER;
  distance_t:     0..MAX_OPS;
  lost_t:         0..STARVE_LIMIT+2;

  -- MIXED writes both lanes of slice 0 and one lane of slice 1
  mask_t:         enum { FULL, MIXED };
  source_state_t: enum { SOURCE_WAIT, SOURCE_FLIGHT, SOURCE_DONE };
  phase_t:        enum { WB_PENDING, WB_READING, WB_MERGING };

  op_t: record
    kind:     op_kind_t;
    distance: distance_t;
    need:     array [part_t] of pending_t;
  end;

  part_entry_t: record
    valid:    boolean;
    kind:     op_kind_t;
    part:     part_t;
    distance: distance_t;
    state:    source_state_t;
    wait:     pending_t;
    need:     pending_t;
  end;

  wb_t: record
    granule: granule_t;
    mask:    mask_t;
    phase:   phase_t;
    lost:    lost_t;
    stale:   boolean;
  end;

var
  -- lanes, and whether they and the execution unit have stopped sending
  lanes_part:   part_t;
  quiet:        boolean;

  -- operation input register and skid
  op_ready:     boolean;
  op_queue:     array [op_index_t] of op_t;
  op_count:     op_count_t;
  head_part:    part_t;
  op_hold:      boolean;
  accepted:     distance_t;

  -- relocation, collectors and output register
  reloc:        part_entry_t;
  collector:    array [collector_t] of part_entry_t;
  bind_ptr:     collector_t;
  drive_ptr:    collector_t;
  out_valid:    boolean;
  out_distance: distance_t;
  out_part:     part_t;
  out_last:     boolean;

  -- write-back skid and write buffer, oldest first
  wb_ready:     boolean;
  skid:         array [skid_t] of wb_t;
  skid_count:   skid_count_t;
  buffer:       array [buffer_t] of wb_t;
  buffer_count: buffer_count_t;

-- ============================================================================
-- Address map
-- ============================================================================

function parts_of(kind: op_kind_t): 1..2;
begin
  if kind = OP_A then return 2; else return 1; end;
end;

function granule_of(kind: op_kind_t; part: part_t): granule_t;
begin
  switch kind
    case OP_A:  return part;
    case OP_B0: return 2;
    else        return 3;
  end;
end;

-- granule g in bank (g + g div 2) mod 2, as the four-bank rotation scaled to two
function bank_of(g: granule_t): bank_t;
begin
  return (g + g / 2) % 2;
end;

function source_granule(e: part_entry_t): granule_t;
begin
  return granule_of(e.kind, e.part);
end;

-- ============================================================================
-- Write-back queries
-- ============================================================================

-- Each granule belongs to one register of one live thread here, so the
-- compare by slot, register and part is a compare by granule.
function pending_to(g: granule_t): pending_t;
var n: pending_t;
begin
  n := 0;
  for i: skid_t do
    if i < skid_count then
      if skid[i].granule = g then n := n + 1; end;
    end;
  end;
  for i: buffer_t do
    if i < buffer_count then
      if buffer[i].granule = g then n := n + 1; end;
    end;
  end;
  return n;
end;

function older_to_granule(i: buffer_t): boolean;
begin
  for j: buffer_t do
    if j < i then
      if buffer[j].granule = buffer[i].granule then return true; end;
    end;
  end;
  return false;
end;

function wb_eligible(i: buffer_t): boolean;
begin
  return i < buffer_count & buffer[i].phase = WB_PENDING & !older_to_granule(i);
end;

function source_ready(e: part_entry_t): boolean;
begin
  return e.valid & e.state = SOURCE_WAIT & e.wait = 0;
end;

function waits_for(e: part_entry_t; g: granule_t): boolean;
begin
  return e.valid & e.state = SOURCE_WAIT & e.wait > 0 & source_granule(e) = g;
end;

function read_waits_for(i: buffer_t): boolean;
begin
  if waits_for(reloc, buffer[i].granule) then return true; end;
  for c: collector_t do
    if waits_for(collector[c], buffer[i].granule) then return true; end;
  end;
  return false;
end;

function complete(e: part_entry_t): boolean;
begin
  return e.valid & e.state = SOURCE_DONE;
end;

-- ============================================================================
-- Effects of a write
-- ============================================================================

procedure write_seen(var e: part_entry_t; g: granule_t);
begin
  if e.valid then
    if source_granule(e) = g then
      if e.need > 0 then e.need := e.need - 1; end;
      if e.wait > 0 then e.wait := e.wait - 1; end;
    end;
  end;
end;

procedure write_granule(i: buffer_t);
var g: granule_t;
begin
  g := buffer[i].granule;
  if older_to_granule(i) then
    error "write-backs to one granule written out of order";
  end;
  if buffer[i].stale then
    error "partial write-back loses a lane written after its read";
  end;

  -- merge data held for another entry is out of date
  for j: buffer_t do
    if j < buffer_count & j != i & buffer[i].mask = FULL then
      if buffer[j].granule = g & buffer[j].phase != WB_PENDING then
        buffer[j].stale := true;
      end;
    end;
  end;

  for o: op_index_t do
    if o < op_count then
      for p: part_t do
        if p < parts_of(op_queue[o].kind) then
          if granule_of(op_queue[o].kind, p) = g & op_queue[o].need[p] > 0 then
            op_queue[o].need[p] := op_queue[o].need[p] - 1;
          end;
        end;
      end;
    end;
  end;
  write_seen(reloc, g);
  for c: collector_t do
    write_seen(collector[c], g);
  end;
end;

-- ============================================================================
-- Operand reads
-- ============================================================================

procedure grant_read(var e: part_entry_t; g: granule_t);
begin
  if source_ready(e) & source_granule(e) = g then
    if e.need != 0 then
      error "operation misses a write-back accepted no later than itself";
    end;
    e.state := SOURCE_FLIGHT;
  end;
end;

procedure capture(var e: part_entry_t);
begin
  if e.valid & e.state = SOURCE_FLIGHT then e.state := SOURCE_DONE; end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock_edge(op_choice: 0..3; wb_choice: 0..3; opnd_ready: boolean);
var
  op_kind:      op_kind_t;
  wb_granule:   granule_t;
  wb_mask:      mask_t;
  op_fire:      boolean;
  wb_fire:      boolean;
  out_fire:     boolean;
  last_part:    boolean;
  drain:        boolean;
  reloc_leaves: boolean;
  lookup_moves: boolean;
  looked_up:    part_entry_t;
  read_done:    boolean;
  read_granule: granule_t;
  winner:       0..WB_BUFFER;
  won:          array [buffer_t] of boolean;
  wanted:       array [buffer_t] of boolean;
  urgent:       array [buffer_t] of boolean;
  full:         boolean;
  kept:         buffer_count_t;
  new_op:       op_t;
  c:            collector_t;
begin
  op_fire   := op_choice != 0 & op_ready;
  wb_fire   := wb_choice != 0 & wb_ready;
  switch op_choice
    case 1:  op_kind := OP_A;
    case 2:  op_kind := OP_B0;
    else     op_kind := OP_B1;
  end;
  -- full and mixed write-backs to granule 1 (thread A part 1), mixed ones to
  -- granule 3 (thread B register 1)
  if wb_choice <= 2 then wb_granule := 1; else wb_granule := 3; end;
  if wb_choice = 1 then wb_mask := FULL; else wb_mask := MIXED; end;
  out_fire  := out_valid & opnd_ready;
  last_part := out_fire & out_last;

  -- lanes check delivery order
  if out_fire then
    if out_distance != 0 | out_part != lanes_part then
      error "operand part delivered out of order, lost or twice";
    end;
  end;

  -- drive and binding
  drain := complete(collector[drive_ptr]) & (!out_valid | out_fire);
  reloc_leaves := reloc.valid & (!collector[bind_ptr].valid | (drain & bind_ptr = drive_ptr));

  -- lookup and hazard compare
  lookup_moves := op_count > 0 & (!reloc.valid | reloc_leaves);
  undefine looked_up;
  looked_up.valid := false;
  if lookup_moves then
    looked_up.valid    := true;
    looked_up.kind     := op_queue[0].kind;
    looked_up.part     := head_part;
    looked_up.distance := op_queue[0].distance;
    looked_up.state    := SOURCE_WAIT;
    looked_up.wait     := pending_to(granule_of(op_queue[0].kind, head_part));
    looked_up.need     := op_queue[0].need[head_part];
  end;

  ------------------------------------------------------------------------------
  -- Bank arbitration
  ------------------------------------------------------------------------------

  -- A full buffer gives first priority to its oldest entry alone, also while
  -- that entry is between its read and its write and cannot take it.
  full := buffer_count = WB_BUFFER;
  for i: buffer_t do
    won[i]    := false;
    wanted[i] := wb_eligible(i);
    urgent[i] := wanted[i] & ((full & i = 0) | read_waits_for(i) | buffer[i].lost >= STARVE_LIMIT);
  end;

  capture(reloc);
  for d: collector_t do capture(collector[d]); end;

  for b: bank_t do
    winner := WB_BUFFER;

    -- merge write, two cycles after its read
    for i: buffer_t do
      if i < buffer_count then
        if buffer[i].phase = WB_MERGING & bank_of(buffer[i].granule) = b then winner := i; end;
      end;
    end;

    -- write-back with first priority, oldest first
    if winner = WB_BUFFER then
      for i: buffer_t do
        if winner = WB_BUFFER & urgent[i] then
          if bank_of(buffer[i].granule) = b then winner := i; end;
        end;
      end;
    end;

    -- oldest read, which serves every ready request for its granule
    read_done := false;
    if winner = WB_BUFFER then
      for step: collector_t do
        c := (drive_ptr + step) % COLLECTORS;
        if !read_done & source_ready(collector[c]) then
          if bank_of(source_granule(collector[c])) = b then
            read_done    := true;
            read_granule := source_granule(collector[c]);
          end;
        end;
      end;
      -- A part in relocation reads only if it will own a collector at the edge.
      if reloc_leaves & !read_done & source_ready(reloc) then
        if bank_of(source_granule(reloc)) = b then
          read_done    := true;
          read_granule := source_granule(reloc);
        end;
      end;
      if read_done then
        for d: collector_t do grant_read(collector[d], read_granule); end;
        if reloc_leaves then grant_read(reloc, read_granule); end;
      end;
    end;

    -- bank cycle that no read wants
    if winner = WB_BUFFER & !read_done then
      for i: buffer_t do
        if winner = WB_BUFFER & wanted[i] then
          if bank_of(buffer[i].granule) = b then winner := i; end;
        end;
      end;
    end;

    if winner != WB_BUFFER then won[winner] := true; end;
  end;

  ------------------------------------------------------------------------------
  -- Collectors and output register
  ------------------------------------------------------------------------------

  if drain then
    out_valid    := true;
    out_distance := collector[drive_ptr].distance;
    out_part     := collector[drive_ptr].part;
    out_last     := collector[drive_ptr].part + 1 = parts_of(collector[drive_ptr].kind);
    undefine collector[drive_ptr];
    collector[drive_ptr].valid := false;
    drive_ptr := (drive_ptr + 1) % COLLECTORS;
  elsif out_fire then
    out_valid := false;
    undefine out_distance;
    undefine out_part;
    undefine out_last;
  end;

  if reloc_leaves then
    collector[bind_ptr] := reloc;
    bind_ptr := (bind_ptr + 1) % COLLECTORS;
    undefine reloc;
    reloc.valid := false;
  end;

  if lookup_moves then
    reloc := looked_up;
    if head_part + 1 = parts_of(op_queue[0].kind) then
      for o: op_index_t do
        if o + 1 < op_count then op_queue[o] := op_queue[o + 1]; end;
      end;
      undefine op_queue[op_count - 1];
      op_count  := op_count - 1;
      head_part := 0;
    else
      head_part := head_part + 1;
    end;
  end;

  -- distances count the operations ahead in delivery order
  if last_part then
    lanes_part := 0;
    accepted   := accepted - 1;
    for o: op_index_t do
      if o < op_count then op_queue[o].distance := op_queue[o].distance - 1; end;
    end;
    if reloc.valid then reloc.distance := reloc.distance - 1; end;
    for d: collector_t do
      if collector[d].valid then collector[d].distance := collector[d].distance - 1; end;
    end;
    if drain then out_distance := out_distance - 1; end;
  elsif out_fire then
    lanes_part := lanes_part + 1;
  end;

  ------------------------------------------------------------------------------
  -- Write buffer and skid
  ------------------------------------------------------------------------------

  -- Once it has first priority a write-back can still lose its bank to a
  -- merge write and to an older write-back, but not for longer.
  for i: buffer_t do
    if wanted[i] & !won[i] then
      if buffer[i].lost = STARVE_LIMIT + 2 then
        error "write-back starved past its bound";
      end;
      buffer[i].lost := buffer[i].lost + 1;
    end;
  end;

  for i: buffer_t do
    if won[i] & (buffer[i].mask = FULL | buffer[i].phase = WB_MERGING) then
      write_granule(i);
    end;
  end;

  kept := 0;
  for i: buffer_t do
    if i < buffer_count then
      if !(won[i] & (buffer[i].mask = FULL | buffer[i].phase = WB_MERGING)) then
        if buffer[i].phase = WB_READING then
          buffer[i].phase := WB_MERGING;
        elsif won[i] then
          buffer[i].phase := WB_READING;
        end;
        buffer[kept] := buffer[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: buffer_t do
    if i >= kept then undefine buffer[i]; end;
  end;
  buffer_count := kept;

  if skid_count > 0 & buffer_count < WB_BUFFER then
    buffer[buffer_count] := skid[0];
    buffer_count := buffer_count + 1;
    for i: skid_t do
      if i + 1 < skid_count then skid[i] := skid[i + 1]; end;
    end;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  end;

  -- A write-back accepted at this edge counts for an operation accepted with it.
  if wb_fire then
    if skid_count = WB_SKID then
      error "write-back accepted with no skid entry free";
    end;
    skid[skid_count].granule := wb_granule;
    skid[skid_count].mask    := wb_mask;
    skid[skid_count].phase   := WB_PENDING;
    skid[skid_count].lost    := 0;
    skid[skid_count].stale   := false;
    skid_count := skid_count + 1;
  end;

  ------------------------------------------------------------------------------
  -- Operation input
  ------------------------------------------------------------------------------

  op_hold := false;
  if op_fire then
    if op_count = OP_ENTRIES then
      error "operation accepted with no entry free";
    end;
    undefine new_op;
    new_op.kind     := op_kind;
    new_op.distance := accepted;
    for p: part_t do
      if p < parts_of(op_kind) then
        new_op.need[p] := pending_to(granule_of(op_kind, p));
      end;
    end;
    op_queue[op_count] := new_op;
    op_count := op_count + 1;
    accepted := accepted + 1;
    op_hold  := parts_of(op_kind) > 1;
  end;

  ------------------------------------------------------------------------------
  -- Registered outputs
  ------------------------------------------------------------------------------

  op_ready := !op_hold & op_count < OP_ENTRIES;
  wb_ready := skid_count + buffer_count < WB_SKID + WB_BUFFER;
end;

ruleset op_choice: 0..3; wb_choice: 0..3; opnd_ready: boolean do
  rule "clock edge"
    (op_choice = 0 | op_ready) & (wb_choice = 0 | wb_ready)
    & (!quiet | (op_choice = 0 & wb_choice = 0 & opnd_ready))
  ==>
  begin
    clock_edge(op_choice, wb_choice, opnd_ready);
  end;
end;

-- With no new request and opnd_ready high the block is deterministic. A
-- state that it cannot leave is then reported as a deadlock.
rule "execution unit and lanes stop sending"
  !quiet
==>
begin
  quiet := true;
end;

rule "execution unit and lanes send again once the block is empty"
  quiet & op_count = 0 & !reloc.valid & !out_valid
  & !collector[0].valid & !collector[1].valid & skid_count = 0 & buffer_count = 0
==>
begin
  quiet := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  undefine op_queue;
  undefine reloc;
  undefine collector;
  undefine out_distance;
  undefine out_part;
  undefine out_last;
  undefine skid;
  undefine buffer;
  lanes_part   := 0;
  quiet        := false;
  op_ready     := true;
  op_count     := 0;
  head_part    := 0;
  op_hold      := false;
  accepted     := 0;
  reloc.valid  := false;
  for c: collector_t do collector[c].valid := false; end;
  bind_ptr     := 0;
  drive_ptr    := 0;
  out_valid    := false;
  wb_ready     := true;
  skid_count   := 0;
  buffer_count := 0;
end;

-- ============================================================================
-- Collisions that the run must reach
-- ============================================================================

cover "a read loses its bank to an older collector's read"
  source_ready(collector[0]) & source_ready(collector[1])
  & bank_of(source_granule(collector[0])) = bank_of(source_granule(collector[1]))
  & source_granule(collector[0]) != source_granule(collector[1]);
cover "one read serves two collectors"
  collector[0].valid & collector[1].valid
  & collector[0].state = SOURCE_FLIGHT & collector[1].state = SOURCE_FLIGHT
  & source_granule(collector[0]) = source_granule(collector[1]);
cover "a source waits for a write-back while another collector reads its granule"
  collector[0].valid & collector[1].valid
  & source_granule(collector[0]) = source_granule(collector[1])
  & ((collector[0].wait > 0 & collector[1].state = SOURCE_FLIGHT)
     | (collector[1].wait > 0 & collector[0].state = SOURCE_FLIGHT));
cover "a later part of an operation waits for a write-back"
  exists c: collector_t do
    collector[c].valid & collector[c].part = 1 & collector[c].state = SOURCE_WAIT & collector[c].wait > 0
  endexists;
cover "a partial write-back is between its read and its write"
  exists i: buffer_t do i < buffer_count & buffer[i].phase = WB_MERGING endexists;
cover "a write-back has lost its bank to reads up to the bound"
  exists i: buffer_t do i < buffer_count & buffer[i].lost >= STARVE_LIMIT endexists;
cover "backpressure holds the output register and both collectors"
  out_valid & collector[0].valid & collector[1].valid & !op_ready;
cover "write buffer and skid are full"
  !wb_ready;
