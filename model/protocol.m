-- ============================================================================
-- protocol.m
-- Filter, tile and power messages for one set
-- ============================================================================

-- ------------------------------------------------------------------ sizes

const
  GROUPS    : 2;
  WAYS      : 2;
  REGIONS   : 4;
  SECTORS   : 1;
  BIQ_DEPTH : 1;
  MAX_LEVEL : 3;

type
  GroupId  : scalarset(GROUPS);
  WayId    : 0 .. WAYS - 1;
  RegionId : 0 .. REGIONS - 1;
  SectorId : 0 .. SECTORS - 1;
  BiqId    : scalarset(BIQ_DEPTH);
  Level    : 0 .. MAX_LEVEL;
  Tag      : 0 .. 31;

  GroupMask  : array [GroupId] of boolean;
  SectorMask : array [SectorId] of boolean;

  Status : enum { MISS, HIT, OFF };
  Op     : enum { FILL, RELEASE };
  Power  : enum { P_ON, P_HOLD, P_DRAIN, P_DOWN, P_OFF, P_UP, P_SWEEP };

  Entry : record
    valid   : boolean;
    tag     : Tag;
    level   : Level;
    holders : GroupMask;
    bitmap  : SectorMask;
  end;

  -- QUEUED: written, not yet taken by bi_
  -- SENT: with the node, waiting for the holders to invalidate
  -- ACKED: every holder has invalidated, acknowledge on its way to the slice
  VictimState : enum { V_FREE, V_QUEUED, V_SENT, V_ACKED };

  Victim : record
    state   : VictimState;
    tag     : Tag;
    level   : Level;
    holders : GroupMask;
    bitmap  : SectorMask;
    pending : GroupMask;
  end;

  -- SENT: at the top's port, SLICE: passed to the slice, ANSWERED: response
  -- on its way back to the group
  RequestState : enum { T_IDLE, T_SENT, T_SLICE, T_ANSWERED };

  Request : record
    state   : RequestState;
    op      : Op;
    region  : RegionId;
    sectors : SectorMask;
    stale   : boolean;
  end;

var
  ways     : array [WayId] of Entry;
  queue    : array [BiqId] of Victim;
  held     : array [GroupId] of array [RegionId] of SectorMask;
  requests : array [GroupId] of Request;
  power    : Power;
  quiet    : boolean;

-- ------------------------------------------------------------------ region map

-- Tags 0 and 1 merge at level 1, while 8 and 16 merge with nothing, so a
-- full set of two ways can take every fill step.
function TagOf(r : RegionId) : Tag;
begin
  switch r
    case 0: return 0;
    case 1: return 1;
    case 2: return 8;
  else
    return 16;
  endswitch;
end;

function Covers(tag : Tag; level : Level; r : RegionId) : boolean;
begin
  return (tag >> level) = (TagOf(r) >> level);
end;

function Aligned(t : Tag; level : Level) : Tag;
begin
  return (t >> level) << level;
end;

function Meets(a : SectorMask; b : SectorMask) : boolean;
begin
  for s : SectorId do
    if a[s] & b[s] then return true; endif;
  endfor;
  return false;
end;

function Empty(m : SectorMask) : boolean;
begin
  for s : SectorId do
    if m[s] then return false; endif;
  endfor;
  return true;
end;

-- ------------------------------------------------------------------ lookup

function Reports(r : RegionId; s : SectorId; g : GroupId) : boolean;
var request : SectorMask;
begin
  for i : SectorId do request[i] := (i = s); endfor;

  for w : WayId do
    if ways[w].valid then
      if Covers(ways[w].tag, ways[w].level, r)
         & Meets(ways[w].bitmap, request) & ways[w].holders[g] then
        return true;
      endif;
    endif;
  endfor;

  -- victims stay visible until the acknowledge reaches the slice
  for b : BiqId do
    if queue[b].state != V_FREE then
      if Covers(queue[b].tag, queue[b].level, r)
         & Meets(queue[b].bitmap, request) & queue[b].holders[g] then
        return true;
      endif;
    endif;
  endfor;

  return false;
end;

-- ------------------------------------------------------------------ set update

procedure ClearWay(w : WayId);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure Install(w : WayId; r : RegionId; g : GroupId; s : SectorMask);
begin
  ways[w].valid := true;
  ways[w].tag := TagOf(r);
  ways[w].level := 0;
  for h : GroupId do ways[w].holders[h] := (h = g); endfor;
  ways[w].bitmap := s;
end;

procedure AddHolder(w : WayId; g : GroupId; s : SectorMask);
begin
  ways[w].holders[g] := true;
  for i : SectorId do
    ways[w].bitmap[i] := ways[w].bitmap[i] | s[i];
  endfor;
end;

procedure AbsorbWay(into : WayId; from : WayId);
begin
  for h : GroupId do
    ways[into].holders[h] := ways[into].holders[h] | ways[from].holders[h];
  endfor;
  for i : SectorId do
    ways[into].bitmap[i] := ways[into].bitmap[i] | ways[from].bitmap[i];
  endfor;
  ClearWay(from);
end;

function FreeVictim() : boolean;
begin
  return exists b : BiqId do queue[b].state = V_FREE endexists;
end;

procedure Evict(w : WayId);
var found : boolean;
begin
  found := false;
  for b : BiqId do
    if !found & queue[b].state = V_FREE then
      found := true;
      queue[b].state := V_QUEUED;
      queue[b].tag := ways[w].tag;
      queue[b].level := ways[w].level;
      queue[b].holders := ways[w].holders;
      queue[b].bitmap := ways[w].bitmap;
      queue[b].pending := ways[w].holders;
    endif;
  endfor;
  assert found "eviction without a reserved queue entry";
end;

-- The steps of the FILL rule in order.
procedure ApplyFill(r : RegionId; g : GroupId; s : SectorMask; var status : Status);
var t : Tag; first : WayId; found : boolean; lowest : Level;
begin
  t := TagOf(r);

  -- covering entry
  for w : WayId do
    if ways[w].valid then
      if Covers(ways[w].tag, ways[w].level, r) then
        AddHolder(w, g, s);
        status := HIT;
        return;
      endif;
    endif;
  endfor;

  -- lowest free way
  for w : WayId do
    if !ways[w].valid then
      Install(w, r, g, s);
      status := MISS;
      return;
    endif;
  endfor;

  -- merge the new region into entries
  for level := 1 to MAX_LEVEL do
    found := false;
    for w : WayId do
      if ways[w].level <= level & (ways[w].tag >> level) = (t >> level) then
        if !found then
          found := true;
          first := w;
        else
          AbsorbWay(first, w);
        endif;
      endif;
    endfor;
    if found then
      ways[first].tag := Aligned(t, level);
      ways[first].level := level;
      AddHolder(first, g, s);
      status := HIT;
      return;
    endif;
  endfor;

  -- merge two entries to free a way
  for level := 1 to MAX_LEVEL do
    for a : WayId do
      for b : WayId do
        if a < b & ways[a].level <= level & ways[b].level <= level
           & (ways[a].tag >> level) = (ways[b].tag >> level) then
          ways[a].tag := Aligned(ways[a].tag, level);
          ways[a].level := level;
          AbsorbWay(a, b);
          Install(b, r, g, s);
          status := MISS;
          return;
        endif;
      endfor;
    endfor;
  endfor;

  -- victim: first way of the lowest level
  lowest := MAX_LEVEL;
  for w : WayId do
    if ways[w].level < lowest then lowest := ways[w].level; endif;
  endfor;
  found := false;
  for w : WayId do
    if !found & ways[w].level = lowest then
      found := true;
      Evict(w);
      Install(w, r, g, s);
    endif;
  endfor;
  status := MISS;
end;

procedure ApplyRelease(r : RegionId; g : GroupId; var status : Status);
begin
  for w : WayId do
    if ways[w].valid then
      if ways[w].level = 0 & ways[w].tag = TagOf(r) then
        ways[w].holders[g] := false;
        if forall h : GroupId do !ways[w].holders[h] endforall then
          ClearWay(w);
        endif;
        status := HIT;
        return;
      endif;
    endif;
  endfor;
  status := MISS;
end;

function Overlap(a : WayId; b : WayId) : boolean;
var level : Level;
begin
  level := ways[a].level;
  if ways[b].level > level then level := ways[b].level; endif;
  return (ways[a].tag >> level) = (ways[b].tag >> level);
end;

-- ------------------------------------------------------------------ queries

function SliceBusy() : boolean;
begin
  return exists g : GroupId do requests[g].state = T_SLICE endexists;
end;

function QueueEmpty() : boolean;
begin
  return forall b : BiqId do queue[b].state = V_FREE endforall;
end;

function AllIdle() : boolean;
begin
  return QueueEmpty() & forall g : GroupId do requests[g].state = T_IDLE endforall;
end;

-- Software's flush check before SLEEP: no group holds data, and every fill
-- that has passed the top has been answered and taken.
function TilesFlushed() : boolean;
begin
  return forall g : GroupId do
    (forall r : RegionId do Empty(held[g][r]) endforall)
    & (requests[g].state = T_IDLE | requests[g].state = T_SENT | requests[g].op = RELEASE)
  endforall;
end;

function FillHeld() : boolean;
begin
  return exists g : GroupId do
    requests[g].state = T_SENT & requests[g].op = FILL
  endexists;
end;

function SlicesPass() : boolean;
begin
  return power = P_ON | power = P_HOLD;
end;

procedure Answer(g : GroupId; status : Status);
begin
  assert requests[g].state = T_SENT | requests[g].state = T_SLICE "request answered twice";
  assert requests[g].op = RELEASE | status != OFF "FILL answered with OFF";
  requests[g].state := T_ANSWERED;
end;

procedure Retire(g : GroupId);
begin
  undefine requests[g];
  requests[g].state := T_IDLE;
end;

-- ------------------------------------------------------------------ reset

startstate "power-up with the filter empty"
begin
  for w : WayId do ClearWay(w); endfor;
  for b : BiqId do
    undefine queue[b];
    queue[b].state := V_FREE;
  endfor;
  for g : GroupId do
    for r : RegionId do
      for s : SectorId do held[g][r][s] := false; endfor;
    endfor;
    undefine requests[g];
    requests[g].state := T_IDLE;
  endfor;
  power := P_ON;
  quiet := false;
end;

-- ------------------------------------------------------------------ traffic phases

-- New traffic can stop at any point. From then on every outstanding request
-- and victim must complete, so a state with work left and no enabled rule is
-- reported as a deadlock.
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "traffic resumes"
  quiet & AllIdle()
==>
begin
  quiet := false;
end;

-- ------------------------------------------------------------------ tile groups

-- A group has one request outstanding at a time.
ruleset g : GroupId; r : RegionId do

  ruleset first : SectorId; last : SectorId do
    rule "group sends FILL"
      !quiet & requests[g].state = T_IDLE & first <= last
    ==>
    begin
      requests[g].state := T_SENT;
      requests[g].op := FILL;
      requests[g].region := r;
      for s : SectorId do
        requests[g].sectors[s] := (s >= first & s <= last);
      endfor;
      requests[g].stale := false;
    end;
  endruleset;

  -- the group drops its copy first, so it holds nothing once RELEASE leaves
  rule "group drops a region and sends RELEASE"
    !quiet & requests[g].state = T_IDLE & !Empty(held[g][r])
  ==>
  begin
    for s : SectorId do held[g][r][s] := false; endfor;
    requests[g].state := T_SENT;
    requests[g].op := RELEASE;
    requests[g].region := r;
  end;

endruleset;

ruleset g : GroupId do
  rule "group takes its response"
    requests[g].state = T_ANSWERED
  ==>
  var r : RegionId;
  begin
    r := requests[g].region;
    -- data may be used only when no invalidation overtook the response
    if requests[g].op = FILL & !requests[g].stale then
      for s : SectorId do
        held[g][r][s] := held[g][r][s] | requests[g].sectors[s];
      endfor;
    endif;
    Retire(g);
  end;
endruleset;

ruleset g : GroupId; b : BiqId do
  rule "group invalidates a victim"
    queue[b].state = V_SENT & queue[b].pending[g]
  ==>
  begin
    for r : RegionId do
      if Covers(queue[b].tag, queue[b].level, r) then
        for s : SectorId do
          if queue[b].bitmap[s] then held[g][r][s] := false; endif;
        endfor;
      endif;
    endfor;

    if requests[g].state != T_IDLE then
      if requests[g].op = FILL & Covers(queue[b].tag, queue[b].level, requests[g].region) then
        requests[g].stale := true;
      endif;
    endif;

    queue[b].pending[g] := false;
    if forall h : GroupId do !queue[b].pending[h] endforall then
      undefine queue[b].pending;
      queue[b].state := V_ACKED;
    endif;
  end;
endruleset;

-- ------------------------------------------------------------------ top ports

ruleset g : GroupId do

  rule "top passes FILL to the slice"
    requests[g].state = T_SENT & requests[g].op = FILL & SlicesPass()
  ==>
  begin
    -- a fill during HOLD cancels the power-down
    if power = P_HOLD then power := P_ON; endif;
    requests[g].state := T_SLICE;
  end;

  rule "top passes RELEASE to the slice"
    requests[g].state = T_SENT & requests[g].op = RELEASE & SlicesPass()
  ==>
  begin
    requests[g].state := T_SLICE;
  end;

  rule "top answers RELEASE while off"
    requests[g].state = T_SENT & requests[g].op = RELEASE & power = P_OFF
  ==>
  begin
    Answer(g, OFF);
  end;

endruleset;

-- ------------------------------------------------------------------ slice

ruleset g : GroupId do

  -- every fill needs a free queue entry before it is issued
  rule "slice applies FILL"
    requests[g].state = T_SLICE & requests[g].op = FILL & FreeVictim()
  ==>
  var status : Status;
  begin
    ApplyFill(requests[g].region, g, requests[g].sectors, status);
    Answer(g, status);
  end;

  rule "slice applies RELEASE"
    requests[g].state = T_SLICE & requests[g].op = RELEASE
  ==>
  var status : Status;
  begin
    ApplyRelease(requests[g].region, g, status);
    Answer(g, status);
  end;

endruleset;

-- ------------------------------------------------------------------ back-invalidation

ruleset b : BiqId do

  rule "bi_ takes a victim"
    queue[b].state = V_QUEUED
  ==>
  begin
    queue[b].state := V_SENT;
  end;

  rule "slice frees the acknowledged entry"
    queue[b].state = V_ACKED
  ==>
  begin
    undefine queue[b];
    queue[b].state := V_FREE;
  end;

endruleset;

-- ------------------------------------------------------------------ host lookups

ruleset r : RegionId; s : SectorId do
  rule "host LOOKUP"
    !quiet & (SlicesPass() | power = P_OFF)
  ==>
  begin
    for g : GroupId do
      if held[g][r][s] then
        assert power != P_OFF & Reports(r, s, g) "lookup missed a holder";
      endif;
    endfor;
  end;
endruleset;

-- ------------------------------------------------------------------ power controller

rule "software sends HOLD"
  !quiet & power = P_ON
==>
begin
  power := P_HOLD;
end;

rule "software sends SLEEP"
  power = P_HOLD & TilesFlushed()
==>
begin
  power := P_DRAIN;
end;

rule "drain complete, slices reset"
  power = P_DRAIN & !SliceBusy() & QueueEmpty()
==>
begin
  power := P_DOWN;
end;

rule "rail off"
  power = P_DOWN
==>
begin
  assert !SliceBusy() "request lost in the slice reset";
  for w : WayId do ClearWay(w); endfor;
  power := P_OFF;
end;

rule "held FILL wakes the slices"
  power = P_OFF & FillHeld()
==>
begin
  power := P_UP;
end;

rule "software sends WAKE"
  !quiet & power = P_OFF
==>
begin
  power := P_UP;
end;

rule "rail on, sweep"
  power = P_UP
==>
begin
  for w : WayId do ClearWay(w); endfor;
  power := P_SWEEP;
end;

rule "sweep done, clamps open"
  power = P_SWEEP
==>
begin
  power := P_ON;
end;

-- ------------------------------------------------------------------ properties

invariant "never miss"
  forall g : GroupId do forall r : RegionId do forall s : SectorId do
    !held[g][r][s]
    | ((power = P_ON | power = P_HOLD | power = P_DRAIN) & Reports(r, s, g))
  endforall endforall endforall;

invariant "entries of the set never overlap"
  forall a : WayId do forall b : WayId do
    a >= b | !ways[a].valid | !ways[b].valid | !Overlap(a, b)
  endforall endforall;

invariant "merged tags are aligned"
  forall w : WayId do
    !ways[w].valid | Aligned(ways[w].tag, ways[w].level) = ways[w].tag
  endforall;
