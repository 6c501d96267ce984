-- ============================================================================
-- commit.m : commit engine pipeline, power cuts and start-up
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------
const
  STRIPES          : 4;    -- about 2^20 in the design
  BLOCKS           : 2;    -- logical blocks
  SLOTS            : 2;    -- block slots per stripe, 39 in the design
  ACCUMULATORS     : 2;    -- open stripes at once, 3 in the design
  CARRIER_RESERVE  : 2;    -- free stripes and unacknowledged carriers
  MOVE_RESERVE     : 0;    -- 3 in the design
  WINDOW           : 2;    -- outstanding host writes, 2^16 in the design
  SEQ_TOP          : 15;   -- compacted sequence numbers
  TAG_TOP          : 15;   -- compacted write tags

  POWER_CUTS       : true;
  READS            : true;
  MOVES            : true;
  PROGRESS         : true;   -- host pauses, quiet image reachable
  SDRAM_FAULTS     : false;  -- table fault, then a core reset

  -- Each switch set to true restores one earlier rule.
  OLD_NO_BLOCK_INDEX      : false;  -- host write kills only in its own stripe
  OLD_LATER_WINS          : false;  -- moves placed blind, checked at seal
  OLD_NO_INDEX_CHECK      : false;  -- move placement checks the table only
  OLD_CARRIER_RULE        : false;  -- carrier right after padding
  OLD_SUMMARY_FIRST       : false;  -- summary built before the seal step
  OLD_NO_STARTUP_CARRIER  : false;  -- start-up reseals without a carrier first
  OLD_RESEAL_OWN_HORIZON  : false;  -- reseal records the commit horizon
  OLD_KILLED_TAG          : false;  -- no oldest-tag inheritance on kill
  OLD_TIMER_RETIRED_ONLY  : false;  -- timer runs while a retired stripe waits
  OLD_CARRIERS_COUNTED    : false;  -- carriers keep the timer and flush going
  OLD_ONE_CARRIER_STRIPE  : false;  -- one free stripe kept for carriers
  OLD_MOVE_SOURCE_FREE    : false;  -- victim may be freed under a pending move
  OLD_STARTUP_FREE_STRIPES: false;  -- steps 8 and 10 always take free stripes
  OLD_FAULT_LATE_RETIRE   : false;  -- a retirement step finishes after the fault

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  stripe_t : scalarset(STRIPES);
  block_t  : scalarset(BLOCKS);
  slot_t   : 0 .. SLOTS - 1;
  fill_t   : 0 .. SLOTS;
  seq_t    : 0 .. SEQ_TOP;
  tag_t    : 0 .. TAG_TOP;
  window_t : 0 .. WINDOW - 1;

  state_t  : enum { FREE, OPEN, SEALED, RETIRED, STALE };
  kind_t   : enum { EMPTY, HOST, MOVE, PAD };
  phase_t  : enum { SCAN, SU_CARRIER, SU_CARRIER_WAIT, SU_RESEAL,
                    SU_FINAL, SU_FINAL_WAIT, RUN, DOWN };

  -- block index entry, also the frozen summary entry once sealed
  entry_t : record
    kind        : kind_t;
    block       : block_t;
    live        : boolean;
    version     : tag_t;      -- tag of the host write
    source      : stripe_t;   -- move only
    source_slot : slot_t;
  end;

  stripe_rec_t : record
    state           : state_t;
    carrier         : boolean;    -- carrier, start-up carrier or reseal
    hostok          : boolean;
    fill            : fill_t;
    entry           : array [slot_t] of entry_t;
    durable         : array [slot_t] of boolean;
    summary_durable : boolean;
    seq             : seq_t;
    recorded        : seq_t;      -- horizon recorded in the summary
    oldest          : tag_t;      -- oldest tag to complete, 0 for none
    count           : fill_t;     -- valid count
    emptier         : seq_t;      -- retirement that emptied it, 0 for none
    next            : fill_t;     -- retirement pointer
    snapped         : boolean;    -- summary taken before the seal
    snap            : array [slot_t] of boolean;
    snap_recorded   : seq_t;
  end;

  page_t : record
    good    : boolean;
    block   : block_t;
    version : tag_t;
  end;

  summary_t : record
    valid    : boolean;
    seq      : seq_t;
    recorded : seq_t;
    live     : array [slot_t] of boolean;
    block    : array [slot_t] of block_t;
  end;

  flash_t : record
    summary  : summary_t;
    page : array [slot_t] of page_t;
  end;

  location_t : record
    mapped : boolean;
    stripe : stripe_t;
    slot   : slot_t;
  end;

  write_t : record
    used  : boolean;
    block : block_t;
    tag   : tag_t;
  end;

  read_t : record
    busy  : boolean;
    block : block_t;
    location   : location_t;
    low   : tag_t;        -- newest completed version when the read started
  end;

  move_t : record
    busy        : boolean;
    block       : block_t;
    source      : stripe_t;
    source_slot : slot_t;
    version     : tag_t;
  end;

  seq_use_t : array [seq_t] of boolean;
  seq_map_t : array [seq_t] of seq_t;
  tag_use_t : array [tag_t] of boolean;
  tag_map_t : array [tag_t] of tag_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  stripe          : array [stripe_t] of stripe_rec_t;
  table           : array [block_t] of location_t;
  phase           : phase_t;
  horizon         : seq_t;      -- commit horizon
  acked           : seq_t;      -- acknowledged horizon A
  startup_horizon : seq_t;      -- H
  startup_carrier : stripe_t;   -- step 8 stripe
  last_reseal     : stripe_t;
  flushing        : boolean;
  inflight        : read_t;
  mover           : move_t;
  faulted         : boolean;    -- SDRAM fault, until the next start-up
  late_step       : boolean;    -- old rule: one retirement step still owed
  fault_moved     : boolean;    -- a retirement after the fault

  -- survives power cuts
  flash           : array [stripe_t] of flash_t;

  -- host side, survives power cuts
  pending         : array [window_t] of write_t;   -- placed, not complete
  completed       : array [block_t] of tag_t;      -- newest completed version
  stopped         : boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------
function in_pipeline(s : stripe_t) : boolean;
begin
  return stripe[s].state = SEALED | stripe[s].state = RETIRED;
end;

function unacked(s : stripe_t) : boolean;
begin
  return in_pipeline(s) & stripe[s].seq > acked;
end;

function placed_unacked(s : stripe_t) : boolean;
begin
  return stripe[s].state = OPEN | unacked(s);
end;

function free_count() : 0 .. STRIPES;
var n : 0 .. STRIPES;
begin
  n := 0;
  for s : stripe_t do
    if stripe[s].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function open_count() : 0 .. STRIPES;
var n : 0 .. STRIPES;
begin
  n := 0;
  for s : stripe_t do
    if stripe[s].state = OPEN then n := n + 1; endif;
  endfor;
  return n;
end;

-- Stripes that can serve the next carrier: free ones, and carriers that the
-- next carrier's commit will free.
function reserve() : 0 .. STRIPES + 1;
var n : 0 .. STRIPES + 1;
begin
  n := free_count();
  if OLD_ONE_CARRIER_STRIPE then return n + 1; endif;
  for s : stripe_t do
    if unacked(s) & stripe[s].carrier then n := n + 1; endif;
  endfor;
  return n;
end;

function any_sealed() : boolean;
begin
  return exists s : stripe_t do stripe[s].state = SEALED endexists;
end;

function holds_blocks(s : stripe_t) : boolean;
begin
  return stripe[s].state = OPEN & stripe[s].fill > 0;
end;

function full_open() : boolean;
begin
  return exists s : stripe_t do
    stripe[s].state = OPEN & stripe[s].fill = SLOTS
  endexists;
end;

function live_at(s : stripe_t; k : slot_t; x : block_t) : boolean;
begin
  return stripe[s].entry[k].kind != EMPTY & stripe[s].entry[k].kind != PAD
       & stripe[s].entry[k].live & stripe[s].entry[k].block = x;
end;

function placed(s : stripe_t; k : slot_t) : boolean;
begin
  return (stripe[s].state = OPEN & k < stripe[s].fill)
       | stripe[s].state = SEALED;
end;

-- live entry of x in an open or sealed, unretired stripe
function indexed(x : block_t) : boolean;
begin
  return exists s : stripe_t do exists k : slot_t do
    placed(s, k) & live_at(s, k, x)
  endexists endexists;
end;

function is_head(s : stripe_t) : boolean;
begin
  return forall t : stripe_t do
    stripe[t].state = SEALED -> stripe[t].seq >= stripe[s].seq
  endforall;
end;

function committed(s : stripe_t) : boolean;
begin
  if !stripe[s].summary_durable then return false; endif;
  for k : slot_t do
    if (stripe[s].entry[k].kind = HOST | stripe[s].entry[k].kind = MOVE)
       & !stripe[s].durable[k] then
      return false;
    endif;
  endfor;
  return true;
end;

function open_live(x : block_t) : 0 .. STRIPES * SLOTS;
var n : 0 .. STRIPES * SLOTS;
begin
  n := 0;
  for s : stripe_t do
    if stripe[s].state = OPEN then
      for k : slot_t do
        if k < stripe[s].fill then
          if live_at(s, k, x) then n := n + 1; endif;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function references(s : stripe_t) : 0 .. BLOCKS;
var n : 0 .. BLOCKS;
begin
  n := 0;
  for x : block_t do
    if table[x].mapped then
      if table[x].stripe = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function same_location(l : location_t; s : stripe_t; k : slot_t) : boolean;
begin
  return l.mapped & l.stripe = s & l.slot = k;
end;

function timer_on() : boolean;
begin
  for s : stripe_t do
    if OLD_TIMER_RETIRED_ONLY then
      if stripe[s].state = RETIRED & unacked(s) & !stripe[s].carrier then
        return true;
      endif;
    else
      if holds_blocks(s) then return true; endif;
      if unacked(s) & (!stripe[s].carrier | OLD_CARRIERS_COUNTED) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function wants_carrier() : boolean;
begin
  if OLD_CARRIER_RULE then
    return forall s : stripe_t do !holds_blocks(s) endforall;
  endif;
  return !any_sealed() & !full_open()
       & exists s : stripe_t do
           unacked(s) & (!stripe[s].carrier | OLD_CARRIERS_COUNTED)
         endexists;
end;

function quiet() : boolean;
begin
  return phase = RUN & !flushing & !timer_on() & !any_sealed()
       & !pending[0].used & !inflight.busy
       & forall s : stripe_t do !holds_blocks(s) endforall;
end;

function move_allowed() : boolean;
var x : block_t;
begin
  if OLD_LATER_WINS then return true; endif;
  x := mover.block;
  if !same_location(table[x], mover.source, mover.source_slot) then
    return false;
  endif;
  if OLD_NO_BLOCK_INDEX | OLD_NO_INDEX_CHECK then return true; endif;
  return !indexed(x);
end;

-- ----------------------------------------------------------------------------
-- Number compaction
-- ----------------------------------------------------------------------------
-- Sequence numbers and tags are only ever compared or taken as one above the
-- highest in use, so both are renumbered densely after every step.

procedure mark_seq(var use : seq_use_t; var v : seq_t);
begin
  if !isundefined(v) then use[v] := true; endif;
end;

procedure map_seq(var renumber : seq_map_t; var v : seq_t);
begin
  if !isundefined(v) then v := renumber[v]; endif;
end;

procedure mark_tag(var use : tag_use_t; var v : tag_t);
begin
  if !isundefined(v) then use[v] := true; endif;
end;

procedure map_tag(var renumber : tag_map_t; var v : tag_t);
begin
  if !isundefined(v) then v := renumber[v]; endif;
end;

procedure seq_in_use(var use : seq_use_t);
begin
  for v : seq_t do use[v] := false; endfor;
  use[0] := true;
  for s : stripe_t do
    mark_seq(use, stripe[s].seq);
    mark_seq(use, stripe[s].recorded);
    mark_seq(use, stripe[s].emptier);
    mark_seq(use, stripe[s].snap_recorded);
    mark_seq(use, flash[s].summary.seq);
    mark_seq(use, flash[s].summary.recorded);
  endfor;
  mark_seq(use, horizon);
  mark_seq(use, acked);
  mark_seq(use, startup_horizon);
end;

procedure tag_in_use(var use : tag_use_t);
begin
  for v : tag_t do use[v] := false; endfor;
  use[0] := true;
  for s : stripe_t do
    mark_tag(use, stripe[s].oldest);
    for k : slot_t do
      mark_tag(use, stripe[s].entry[k].version);
      mark_tag(use, flash[s].page[k].version);
    endfor;
  endfor;
  for i : window_t do mark_tag(use, pending[i].tag); endfor;
  for x : block_t do mark_tag(use, completed[x]); endfor;
  mark_tag(use, inflight.low);
  mark_tag(use, mover.version);
end;

function new_seq() : seq_t;
var use : seq_use_t; top : seq_t;
begin
  seq_in_use(use);
  top := 0;
  for v : seq_t do
    if use[v] then top := v; endif;
  endfor;
  assert top < SEQ_TOP "sequence range too small";
  return top + 1;
end;

function new_tag() : tag_t;
var use : tag_use_t; top : tag_t;
begin
  tag_in_use(use);
  top := 0;
  for v : tag_t do
    if use[v] then top := v; endif;
  endfor;
  assert top < TAG_TOP "tag range too small";
  return top + 1;
end;

procedure compact();
var seq_used : seq_use_t; seq_renumber : seq_map_t; seq_next : seq_t;
    tag_used : tag_use_t; tag_renumber : tag_map_t; tag_next : tag_t;
    gap : boolean;
begin
  -- sequence numbers
  seq_in_use(seq_used);
  seq_next := 0;
  gap := false;
  for v : seq_t do
    if seq_used[v] then
      seq_renumber[v] := seq_next;
      if seq_next != v then gap := true; endif;
      if v < SEQ_TOP then seq_next := seq_next + 1; endif;
    endif;
  endfor;
  if gap then
    for s : stripe_t do
      map_seq(seq_renumber, stripe[s].seq);
      map_seq(seq_renumber, stripe[s].recorded);
      map_seq(seq_renumber, stripe[s].emptier);
      map_seq(seq_renumber, stripe[s].snap_recorded);
      map_seq(seq_renumber, flash[s].summary.seq);
      map_seq(seq_renumber, flash[s].summary.recorded);
    endfor;
    map_seq(seq_renumber, horizon);
    map_seq(seq_renumber, acked);
    map_seq(seq_renumber, startup_horizon);
  endif;

  -- tags
  tag_in_use(tag_used);
  tag_next := 0;
  gap := false;
  for v : tag_t do
    if tag_used[v] then
      tag_renumber[v] := tag_next;
      if tag_next != v then gap := true; endif;
      if v < TAG_TOP then tag_next := tag_next + 1; endif;
    endif;
  endfor;
  if gap then
    for s : stripe_t do
      map_tag(tag_renumber, stripe[s].oldest);
      for k : slot_t do
        map_tag(tag_renumber, stripe[s].entry[k].version);
        map_tag(tag_renumber, flash[s].page[k].version);
      endfor;
    endfor;
    for i : window_t do map_tag(tag_renumber, pending[i].tag); endfor;
    for x : block_t do map_tag(tag_renumber, completed[x]); endfor;
    map_tag(tag_renumber, inflight.low);
    map_tag(tag_renumber, mover.version);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Common steps
-- ----------------------------------------------------------------------------
procedure garbage(s : stripe_t; k : slot_t);
begin
  undefine flash[s].page[k];
  flash[s].page[k].good := false;
end;

procedure make_free(s : stripe_t);
begin
  undefine stripe[s];
  stripe[s].state := FREE;
  for k : slot_t do garbage(s, k); endfor;
end;

-- Completed tag: writes older than every placed, unacknowledged stripe's
-- oldest tag are complete.
procedure complete();
var bound : 0 .. TAG_TOP + 1; x : block_t;
begin
  for s : stripe_t do
    if in_pipeline(s) & stripe[s].seq <= acked then
      stripe[s].oldest := 0;
    endif;
  endfor;

  bound := TAG_TOP + 1;
  for s : stripe_t do
    if placed_unacked(s) & stripe[s].oldest != 0 & stripe[s].oldest < bound then
      bound := stripe[s].oldest;
    endif;
  endfor;

  while pending[0].used & pending[0].tag < bound do
    x := pending[0].block;
    if pending[0].tag > completed[x] then
      completed[x] := pending[0].tag;
    endif;
    for i : window_t do
      if i < WINDOW - 1 then pending[i] := pending[i + 1]; endif;
    endfor;
    undefine pending[WINDOW - 1];
    pending[WINDOW - 1].used := false;
  endwhile;
end;

procedure advance_phase();
begin
  if phase = SU_CARRIER_WAIT & !any_sealed() then
    phase := SU_RESEAL;
  endif;
  if phase = SU_RESEAL & !any_sealed()
     & forall s : stripe_t do stripe[s].state != STALE endforall then
    phase := SU_FINAL;
  endif;
  if phase = SU_FINAL_WAIT & !any_sealed() then
    phase := RUN;
    undefine startup_horizon;
  endif;
end;

procedure settle();
begin
  if phase != SCAN & phase != DOWN & !faulted then
    complete();
    advance_phase();
  endif;
  compact();
end;

function first_live(s : stripe_t; from : fill_t) : fill_t;
begin
  for k : slot_t do
    if k >= from & stripe[s].entry[k].kind != EMPTY
       & stripe[s].entry[k].kind != PAD & stripe[s].entry[k].live then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

procedure seal(s : stripe_t; h : seq_t);
var number : seq_t;
begin
  number := new_seq();
  stripe[s].state := SEALED;
  stripe[s].seq := number;
  stripe[s].recorded := h;
  stripe[s].summary_durable := false;
  stripe[s].count := 0;
  stripe[s].emptier := 0;
  stripe[s].next := first_live(s, 0);
  undefine stripe[s].hostok;
  undefine stripe[s].fill;
end;

-- carrier, start-up carrier and reseal: an empty stripe with a summary
procedure seal_empty(s : stripe_t; h : seq_t);
begin
  undefine stripe[s];
  stripe[s].carrier := true;
  stripe[s].oldest := 0;
  for k : slot_t do
    stripe[s].entry[k].kind := EMPTY;
    stripe[s].entry[k].live := false;
    garbage(s, k);
  endfor;
  seal(s, h);
end;

procedure write_summary(s : stripe_t);
begin
  undefine flash[s].summary;
  flash[s].summary.valid := true;
  flash[s].summary.seq := stripe[s].seq;
  if OLD_SUMMARY_FIRST & !stripe[s].carrier then
    flash[s].summary.recorded := stripe[s].snap_recorded;
  else
    flash[s].summary.recorded := stripe[s].recorded;
  endif;
  for k : slot_t do
    if OLD_SUMMARY_FIRST & !stripe[s].carrier then
      flash[s].summary.live[k] := stripe[s].snap[k];
    else
      flash[s].summary.live[k] := stripe[s].entry[k].kind != EMPTY
                                & stripe[s].entry[k].kind != PAD
                                & stripe[s].entry[k].live;
    endif;
    if flash[s].summary.live[k] then
      flash[s].summary.block[k] := stripe[s].entry[k].block;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start state: blank flash, power just applied
-- ----------------------------------------------------------------------------
startstate "blank array"
begin
  undefine stripe;
  undefine table;
  undefine flash;
  for s : stripe_t do
    stripe[s].state := FREE;
    flash[s].summary.valid := false;
    for k : slot_t do flash[s].page[k].good := false; endfor;
  endfor;
  undefine pending;
  for i : window_t do pending[i].used := false; endfor;
  for x : block_t do completed[x] := 0; endfor;
  undefine inflight;
  inflight.busy := false;
  undefine mover;
  mover.busy := false;
  undefine horizon;
  undefine acked;
  undefine startup_horizon;
  undefine startup_carrier;
  undefine last_reseal;
  flushing := false;
  stopped := false;
  faulted := false;
  late_step := false;
  fault_moved := false;
  phase := SCAN;
end;

-- ----------------------------------------------------------------------------
-- Allocation and placement
-- ----------------------------------------------------------------------------
ruleset s : stripe_t do
  rule "open stripe"
    phase = RUN & !faulted & stripe[s].state = FREE
    & open_count() < ACCUMULATORS & reserve() >= CARRIER_RESERVE + 1
  ==>
  var host : boolean;
  begin
    host := reserve() >= CARRIER_RESERVE + MOVE_RESERVE + 1;
    undefine stripe[s];
    stripe[s].state := OPEN;
    stripe[s].carrier := false;
    stripe[s].hostok := host;
    stripe[s].fill := 0;
    stripe[s].oldest := 0;
    if OLD_SUMMARY_FIRST then stripe[s].snapped := false; endif;
    settle();
  end;
endruleset;

ruleset x : block_t; s : stripe_t do
  rule "host write"
    phase = RUN & !faulted & !stopped & !pending[WINDOW - 1].used
    & stripe[s].state = OPEN & stripe[s].hostok & stripe[s].fill < SLOTS
  ==>
  var t : tag_t; k : slot_t; added : boolean;
  begin
    t := new_tag();
    if stripe[s].oldest = 0 then stripe[s].oldest := t; endif;

    -- kill older entries of x
    for o : stripe_t do
      if stripe[o].state = OPEN & (o = s | !OLD_NO_BLOCK_INDEX) then
        for j : slot_t do
          if j < stripe[o].fill then
            if live_at(o, j, x) then
              stripe[o].entry[j].live := false;
              if o != s & !OLD_KILLED_TAG & stripe[o].oldest != 0
                 & stripe[o].oldest < stripe[s].oldest then
                stripe[s].oldest := stripe[o].oldest;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- place
    k := stripe[s].fill;
    undefine stripe[s].entry[k];
    stripe[s].entry[k].kind := HOST;
    stripe[s].entry[k].block := x;
    stripe[s].entry[k].live := true;
    stripe[s].entry[k].version := t;
    stripe[s].durable[k] := false;
    stripe[s].fill := k + 1;

    -- host bookkeeping
    added := false;
    for i : window_t do
      if !added & !pending[i].used then
        pending[i].used := true;
        pending[i].block := x;
        pending[i].tag := t;
        added := true;
      endif;
    endfor;
    settle();
  end;
endruleset;

ruleset v : stripe_t; k : slot_t do
  rule "move read"
    MOVES & phase = RUN & !faulted & !stopped & !mover.busy
    & stripe[v].state = RETIRED & flash[v].summary.valid
    & flash[v].summary.live[k]
  ==>
  begin
    assert flash[v].page[k].good "victim page lost";
    assert flash[v].page[k].block = flash[v].summary.block[k]
      "victim page mismatch";
    mover.busy := true;
    mover.block := flash[v].summary.block[k];
    mover.source := v;
    mover.source_slot := k;
    mover.version := flash[v].page[k].version;
    settle();
  end;
endruleset;

rule "move drop"
  phase = RUN & mover.busy & !move_allowed()
==>
begin
  undefine mover;
  mover.busy := false;
  settle();
end;

ruleset s : stripe_t do
  rule "move place"
    phase = RUN & !faulted & mover.busy & move_allowed()
    & stripe[s].state = OPEN & stripe[s].fill < SLOTS
  ==>
  var k : slot_t;
  begin
    if OLD_LATER_WINS then
      for j : slot_t do
        if j < stripe[s].fill then
          if live_at(s, j, mover.block) then
            stripe[s].entry[j].live := false;
          endif;
        endif;
      endfor;
    endif;
    k := stripe[s].fill;
    undefine stripe[s].entry[k];
    stripe[s].entry[k].kind := MOVE;
    stripe[s].entry[k].block := mover.block;
    stripe[s].entry[k].live := true;
    stripe[s].entry[k].version := mover.version;
    stripe[s].entry[k].source := mover.source;
    stripe[s].entry[k].source_slot := mover.source_slot;
    stripe[s].durable[k] := false;
    stripe[s].fill := k + 1;
    undefine mover;
    mover.busy := false;
    settle();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Flush, seal and carrier
-- ----------------------------------------------------------------------------
rule "flush"
  phase = RUN & (!stopped | timer_on())
  & ((exists s : stripe_t do holds_blocks(s) & stripe[s].fill < SLOTS endexists)
     | (!flushing & (!OLD_CARRIER_RULE
                     | exists s : stripe_t do holds_blocks(s) endexists)))
==>
begin
  for s : stripe_t do
    if holds_blocks(s) then
      for k : slot_t do
        if k >= stripe[s].fill then
          undefine stripe[s].entry[k];
          stripe[s].entry[k].kind := PAD;
          stripe[s].entry[k].live := false;
          garbage(s, k);
        endif;
      endfor;
      stripe[s].fill := SLOTS;
      flushing := true;
    endif;
  endfor;
  if !OLD_CARRIER_RULE then flushing := true; endif;
  settle();
end;

-- old rule only: summary taken when the last slot fills
ruleset s : stripe_t do
  rule "summary built"
    OLD_SUMMARY_FIRST & phase = RUN
    & stripe[s].state = OPEN & stripe[s].fill = SLOTS & !stripe[s].snapped
  ==>
  begin
    stripe[s].snapped := true;
    stripe[s].snap_recorded := horizon;
    for k : slot_t do
      stripe[s].snap[k] := stripe[s].entry[k].kind != PAD
                         & stripe[s].entry[k].live;
    endfor;
    settle();
  end;
endruleset;

ruleset s : stripe_t do
  rule "seal"
    phase = RUN & stripe[s].state = OPEN & stripe[s].fill = SLOTS
    & (!OLD_SUMMARY_FIRST | stripe[s].snapped)
  ==>
  var x : block_t;
  begin
    if OLD_LATER_WINS then
      for k : slot_t do
        if stripe[s].entry[k].kind = MOVE & stripe[s].entry[k].live then
          x := stripe[s].entry[k].block;
          if !same_location(table[x], stripe[s].entry[k].source,
                            stripe[s].entry[k].source_slot) then
            stripe[s].entry[k].live := false;
          endif;
        endif;
      endfor;
    endif;
    seal(s, horizon);
    settle();
  end;
endruleset;

ruleset f : stripe_t do
  rule "carrier"
    phase = RUN & flushing & stripe[f].state = FREE & wants_carrier()
  ==>
  begin
    seal_empty(f, horizon);
    flushing := false;
    settle();
  end;
endruleset;

rule "flush finished"
  phase = RUN & flushing & !OLD_CARRIER_RULE & !any_sealed() & !full_open()
  & !wants_carrier()
==>
begin
  flushing := false;
  settle();
end;

-- ----------------------------------------------------------------------------
-- Members
-- ----------------------------------------------------------------------------
ruleset s : stripe_t; k : slot_t do
  rule "page durable"
    phase != SCAN & phase != DOWN & placed(s, k)
    & (stripe[s].entry[k].kind = HOST | stripe[s].entry[k].kind = MOVE)
    & !stripe[s].durable[k]
  ==>
  begin
    stripe[s].durable[k] := true;
    flash[s].page[k].good := true;
    flash[s].page[k].block := stripe[s].entry[k].block;
    flash[s].page[k].version := stripe[s].entry[k].version;
    settle();
  end;
endruleset;

ruleset s : stripe_t do
  rule "summary durable"
    phase != SCAN & phase != DOWN
    & stripe[s].state = SEALED & !stripe[s].summary_durable
  ==>
  begin
    write_summary(s);
    stripe[s].summary_durable := true;
    settle();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Retirement and freeing
-- ----------------------------------------------------------------------------
ruleset s : stripe_t do
  rule "retire"
    phase != SCAN & phase != DOWN & (!faulted | late_step)
    & stripe[s].state = SEALED & is_head(s) & committed(s)
  ==>
  var k : slot_t; x : block_t; v : stripe_t;
  begin
    if faulted then
      fault_moved := true;
      late_step := false;
    endif;
    if stripe[s].next < SLOTS then
      -- compare-and-write of one live entry
      k := stripe[s].next;
      x := stripe[s].entry[k].block;
      if stripe[s].entry[k].kind = MOVE then
        assert same_location(table[x], stripe[s].entry[k].source,
                             stripe[s].entry[k].source_slot)
          "retirement compare-and-write mismatch";
      endif;
      if table[x].mapped then
        v := table[x].stripe;
        assert stripe[v].state = RETIRED "table entry in an unretired stripe";
        stripe[v].count := stripe[v].count - 1;
        if stripe[v].count = 0 then stripe[v].emptier := stripe[s].seq; endif;
      endif;
      table[x].mapped := true;
      table[x].stripe := s;
      table[x].slot := k;
      stripe[s].count := stripe[s].count + 1;
      stripe[s].next := first_live(s, k + 1);
    else
      -- record, horizons
      stripe[s].state := RETIRED;
      horizon := stripe[s].seq;
      if stripe[s].recorded > acked then acked := stripe[s].recorded; endif;
      for j : slot_t do
        if !flash[s].summary.live[j] then garbage(s, j); endif;
      endfor;
      undefine stripe[s].entry;
      undefine stripe[s].durable;
      undefine stripe[s].summary_durable;
      undefine stripe[s].recorded;
      undefine stripe[s].next;
      undefine stripe[s].snapped;
      undefine stripe[s].snap;
      undefine stripe[s].snap_recorded;
    endif;
    settle();
  end;
endruleset;

ruleset s : stripe_t do
  rule "free stripe"
    phase != SCAN & phase != DOWN & !faulted
    & stripe[s].state = RETIRED & stripe[s].count = 0
    & stripe[s].seq <= acked & stripe[s].emptier <= acked
    & !(inflight.busy & inflight.location.mapped & inflight.location.stripe = s)
    & (OLD_MOVE_SOURCE_FREE | !(mover.busy & mover.source = s))
  ==>
  begin
    make_free(s);
    settle();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reads
-- ----------------------------------------------------------------------------
ruleset x : block_t do
  rule "read lookup"
    READS & phase = RUN & !faulted & !stopped & !inflight.busy
  ==>
  begin
    inflight.busy := true;
    inflight.block := x;
    inflight.location := table[x];
    inflight.low := completed[x];
    settle();
  end;
endruleset;

rule "read data"
  phase = RUN & inflight.busy
==>
var s : stripe_t; k : slot_t;
begin
  if inflight.location.mapped then
    s := inflight.location.stripe;
    k := inflight.location.slot;
    assert flash[s].page[k].good "read returned a lost page";
    assert flash[s].page[k].block = inflight.block
      "read returned another block";
    assert flash[s].page[k].version >= inflight.low
      "read returned data older than completed";
  else
    assert inflight.low = 0 "read returned zeros after a completed write";
  endif;
  undefine inflight;
  inflight.busy := false;
  settle();
end;

-- ----------------------------------------------------------------------------
-- Host pause, for the progress property
-- ----------------------------------------------------------------------------
rule "host stops"
  PROGRESS & phase = RUN & !stopped
==>
begin
  stopped := true;
end;

rule "host resumes"
  stopped & quiet()
==>
begin
  stopped := false;
end;

-- ----------------------------------------------------------------------------
-- SDRAM fault
-- ----------------------------------------------------------------------------
-- The table is untrusted from the fault on. Grants, placements, retirement,
-- completion, freeing and lookups stop, while members finish their pages. The
-- flush, seal and carrier rules stay enabled, which the design no longer
-- allows, so seals after the fault with the frozen horizon are covered too.
-- Only a core reset, taken as a cut, runs start-up again.
rule "sdram fault"
  SDRAM_FAULTS & !faulted & phase != SCAN & phase != DOWN
==>
begin
  faulted := true;
  late_step := OLD_FAULT_LATE_RETIRE;
end;

rule "core reset after the fault"
  faulted & phase != DOWN
==>
begin
  phase := DOWN;
end;

-- ----------------------------------------------------------------------------
-- Power cut
-- ----------------------------------------------------------------------------
rule "power cut"
  POWER_CUTS & !stopped & phase != DOWN
==>
begin
  phase := DOWN;
end;

-- A summary in flight lands, tears or never starts.
ruleset s : stripe_t do
  rule "cut: summary lands"
    phase = DOWN & stripe[s].state = SEALED & !stripe[s].summary_durable
  ==>
  begin
    write_summary(s);
    stripe[s].summary_durable := true;
    settle();
  end;

  rule "cut: summary torn"
    phase = DOWN & stripe[s].state = SEALED & !stripe[s].summary_durable
  ==>
  begin
    undefine flash[s].summary;
    flash[s].summary.valid := false;
    stripe[s].summary_durable := true;
    settle();
  end;

  rule "cut: summary not written"
    phase = DOWN & stripe[s].state = SEALED & !stripe[s].summary_durable
  ==>
  begin
    stripe[s].summary_durable := true;
    settle();
  end;
endruleset;

-- Pages of open and sealed stripes that were not durable stay lost, since
-- a stripe's pages are made garbage when it is freed.
rule "power off"
  phase = DOWN
  & forall s : stripe_t do
      stripe[s].state = SEALED -> stripe[s].summary_durable
    endforall
==>
begin
  undefine stripe;
  undefine table;
  undefine horizon;
  undefine acked;
  undefine startup_horizon;
  undefine startup_carrier;
  undefine last_reseal;
  undefine inflight;
  inflight.busy := false;
  undefine mover;
  mover.busy := false;
  undefine pending;
  for i : window_t do pending[i].used := false; endfor;
  flushing := false;
  faulted := false;
  late_step := false;
  phase := SCAN;
  for s : stripe_t do stripe[s].state := FREE; endfor;
  settle();
end;

-- ----------------------------------------------------------------------------
-- Start-up
-- ----------------------------------------------------------------------------
-- Steps 2 to 7: summaries, H, table, counts and free ring in one step.
rule "start-up scan"
  phase = SCAN
==>
var h : seq_t; best : seq_t; n : fill_t; copies : 0 .. STRIPES;
begin
  h := 0;
  for s : stripe_t do
    if flash[s].summary.valid & flash[s].summary.recorded > h then
      h := flash[s].summary.recorded;
    endif;
  endfor;
  copies := 0;
  for s : stripe_t do
    if flash[s].summary.valid & flash[s].summary.recorded = h then
      copies := copies + 1;
    endif;
  endfor;

  for x : block_t do
    undefine table[x];
    table[x].mapped := false;
    best := 0;
    for s : stripe_t do
      for k : slot_t do
        if flash[s].summary.valid then
          if flash[s].summary.seq <= h & flash[s].summary.live[k] then
            if flash[s].summary.block[k] = x & flash[s].summary.seq > best then
              table[x].mapped := true;
              table[x].stripe := s;
              table[x].slot := k;
              best := flash[s].summary.seq;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  for s : stripe_t do
    n := 0;
    for x : block_t do
      if table[x].mapped then
        if table[x].stripe = s then n := n + 1; endif;
      endif;
    endfor;
    undefine stripe[s];
    if flash[s].summary.valid & flash[s].summary.seq > h then
      stripe[s].state := STALE;
      for k : slot_t do garbage(s, k); endfor;
    elsif n > 0 then
      stripe[s].state := RETIRED;
      stripe[s].carrier := false;
      stripe[s].seq := flash[s].summary.seq;
      stripe[s].count := n;
      stripe[s].emptier := 0;
      stripe[s].oldest := 0;
      for k : slot_t do
        if !flash[s].summary.live[k] then garbage(s, k); endif;
      endfor;
    else
      make_free(s);
    endif;
  endfor;

  horizon := h;
  acked := h;
  startup_horizon := h;

  -- no completed write may be lost
  for x : block_t do
    if completed[x] != 0 then
      assert table[x].mapped "completed write unmapped after restart";
      assert flash[table[x].stripe].page[table[x].slot].good
        "completed write on a lost page after restart";
      assert flash[table[x].stripe].page[table[x].slot].block = x
        "completed write maps another block after restart";
      assert flash[table[x].stripe].page[table[x].slot].version >= completed[x]
        "completed write older after restart";
    endif;
  endfor;

  if OLD_NO_STARTUP_CARRIER then
    phase := SU_RESEAL;
  elsif OLD_STARTUP_FREE_STRIPES | copies < 2 then
    phase := SU_CARRIER;
  else
    phase := SU_RESEAL;
  endif;
  settle();
end;

-- Step 8
ruleset f : stripe_t do
  rule "start-up carrier"
    phase = SU_CARRIER & stripe[f].state = FREE
  ==>
  begin
    seal_empty(f, startup_horizon);
    startup_carrier := f;
    phase := SU_CARRIER_WAIT;
    settle();
  end;
endruleset;

-- Step 9, one stripe at a time
ruleset s : stripe_t do
  rule "reseal"
    phase = SU_RESEAL & stripe[s].state = STALE & !any_sealed()
  ==>
  begin
    if OLD_RESEAL_OWN_HORIZON then
      seal_empty(s, horizon);
    else
      seal_empty(s, startup_horizon);
    endif;
    last_reseal := s;
    settle();
  end;
endruleset;

-- Step 10 goes in place over the step 8 carrier, or over the last reseal
-- when step 8 was not needed. Either way another summary still records H,
-- and no free stripe is needed.
rule "start-up final carrier"
  phase = SU_FINAL & !OLD_NO_STARTUP_CARRIER & !OLD_STARTUP_FREE_STRIPES
==>
begin
  if isundefined(startup_carrier) then
    seal_empty(last_reseal, horizon);
  else
    seal_empty(startup_carrier, horizon);
  endif;
  undefine startup_carrier;
  undefine last_reseal;
  phase := SU_FINAL_WAIT;
  settle();
end;

ruleset f : stripe_t do
  rule "start-up final carrier, free stripe"
    phase = SU_FINAL & (OLD_NO_STARTUP_CARRIER | OLD_STARTUP_FREE_STRIPES)
    & stripe[f].state = FREE
  ==>
  begin
    seal_empty(f, horizon);
    undefine startup_carrier;
    undefine last_reseal;
    phase := SU_FINAL_WAIT;
    settle();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one live entry per block in open stripes"
  forall x : block_t do open_live(x) <= 1 endforall;

invariant "open stripes within the accumulators"
  open_count() <= ACCUMULATORS;

invariant "table points at committed stripes"
  phase = SCAN | phase = DOWN
  | forall x : block_t do
      table[x].mapped ->
        (stripe[table[x].stripe].state = RETIRED
         | (stripe[table[x].stripe].state = SEALED
            & committed(table[x].stripe)))
    endforall;

invariant "move sources held"
  forall s : stripe_t do forall k : slot_t do
    (placed(s, k) & stripe[s].entry[k].kind = MOVE & stripe[s].entry[k].live
     & (stripe[s].state = OPEN | k >= stripe[s].next))
    -> stripe[stripe[s].entry[k].source].state = RETIRED
  endforall endforall;

invariant "read holds its stripe"
  (inflight.busy & inflight.location.mapped)
  -> stripe[inflight.location.stripe].state != FREE;

invariant "valid counts"
  phase = SCAN | phase = DOWN
  | forall s : stripe_t do
      in_pipeline(s) -> stripe[s].count = references(s)
    endforall;

invariant "table holds completed data"
  phase = SCAN | phase = DOWN
  | forall x : block_t do
      completed[x] != 0 ->
        (table[x].mapped
         & flash[table[x].stripe].page[table[x].slot].good
         & flash[table[x].stripe].page[table[x].slot].block = x
         & flash[table[x].stripe].page[table[x].slot].version >= completed[x])
    endforall;

invariant "completed writes are acknowledged"
  phase = SCAN | phase = DOWN
  | forall x : block_t do
      completed[x] != 0 ->
        exists s : stripe_t do exists k : slot_t do
          stripe[s].state = RETIRED & stripe[s].seq <= acked
          & flash[s].summary.valid & flash[s].summary.live[k]
          & flash[s].summary.block[k] = x & flash[s].page[k].good
          & flash[s].page[k].block = x
          & flash[s].page[k].version >= completed[x]
        endexists endexists
    endforall;

invariant "summary matches the seal"
  phase = DOWN
  | forall s : stripe_t do
      (stripe[s].state = SEALED & stripe[s].summary_durable) ->
        (flash[s].summary.valid & flash[s].summary.seq = stripe[s].seq
         & flash[s].summary.recorded = stripe[s].recorded
         & forall k : slot_t do
             flash[s].summary.live[k] =
               (stripe[s].entry[k].kind != EMPTY
                & stripe[s].entry[k].kind != PAD
                & stripe[s].entry[k].live)
           endforall)
    endforall;

invariant "retirement in sequence order"
  phase = SCAN | phase = DOWN
  | (acked <= horizon
     & forall s : stripe_t do
         (stripe[s].state = RETIRED -> stripe[s].seq <= horizon)
         & (stripe[s].state = SEALED -> stripe[s].seq > horizon)
       endforall);

invariant "free stripes hold no unacknowledged summary"
  phase = SCAN | phase = DOWN
  | forall s : stripe_t do
      (stripe[s].state = FREE & flash[s].summary.valid)
      -> flash[s].summary.seq <= acked
    endforall;

invariant "nothing retires after the fault"
  !fault_moved;

liveness "image goes quiet"
  !PROGRESS | quiet();
