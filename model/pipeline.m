-- ============================================================================
-- pipeline.m
-- One bank, S0 to S5, cycle by cycle
-- ============================================================================

-- ------------------------------------------------------------------ sizes

const
  GROUPS    : 2;
  WAYS      : 2;
  REGIONS   : 4;
  BIQ_DEPTH : 4;
  MAX_LEVEL : 3;

type
  GroupId  : 0 .. GROUPS - 1;
  WayId    : 0 .. WAYS - 1;
  RegionId : 0 .. REGIONS - 1;
  BiqId    : scalarset(BIQ_DEPTH);
  Level    : 0 .. MAX_LEVEL;
  Tag      : 0 .. 31;

  GroupMask : array [GroupId] of boolean;

  Kind   : enum { NONE, LOOKUP, FILL, RELEASE };
  Status : enum { MISS, HIT };

  Entry : record
    valid   : boolean;
    tag     : Tag;
    level   : Level;
    holders : GroupMask;
  end;

  Image     : array [WayId] of Entry;
  WayMask   : array [WayId] of boolean;

  Request : record
    kind   : Kind;
    region : RegionId;
    group  : GroupId;
  end;

  Response : record
    status  : Status;
    holders : GroupMask;
    level   : Level;
  end;

  -- S2 holds the registered read data, S4 the compare result
  Stage : record
    request : Request;
    data    : Image;
  end;

  Write : record
    full  : boolean;
    data  : Image;
    mask  : WayMask;
  end;

  VictimState : enum { V_FREE, V_RESERVED, V_QUEUED };

  Victim : record
    state   : VictimState;
    tag     : Tag;
    level   : Level;
    holders : GroupMask;
  end;

var
  wide      : boolean;
  sram      : Image;
  reference : Image;
  s1        : Request;
  s2        : Stage;
  s3        : Stage;
  s4        : Stage;
  s5        : Write;
  retired   : Write;
  queue     : array [BiqId] of Victim;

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

function IsUpdate(k : Kind) : boolean;
begin
  return k = FILL | k = RELEASE;
end;

-- ------------------------------------------------------------------ set rules

procedure ClearWay(var set : Image; w : WayId);
begin
  undefine set[w];
  set[w].valid := false;
end;

procedure Install(var set : Image; w : WayId; r : RegionId; g : GroupId);
begin
  set[w].valid := true;
  set[w].tag := TagOf(r);
  set[w].level := 0;
  for h : GroupId do set[w].holders[h] := (h = g); endfor;
end;

procedure AbsorbWay(var set : Image; into : WayId; from : WayId);
begin
  for h : GroupId do
    set[into].holders[h] := set[into].holders[h] | set[from].holders[h];
  endfor;
  ClearWay(set, from);
end;

procedure Respond(set : Image; r : RegionId; var rsp : Response);
begin
  rsp.status := MISS;
  rsp.level := 0;
  for h : GroupId do rsp.holders[h] := false; endfor;
  for w : WayId do
    if set[w].valid then
      if Covers(set[w].tag, set[w].level, r) then
        rsp.status := HIT;
        rsp.level := set[w].level;
        rsp.holders := set[w].holders;
      endif;
    endif;
  endfor;
end;

-- FILL steps in order; victim.valid tells whether a way was evicted
procedure ApplyFill(var set : Image; r : RegionId; g : GroupId;
                    var rsp : Response; var victim : Entry);
var t : Tag; first : WayId; found : boolean; lowest : Level; done : boolean;
begin
  t := TagOf(r);
  undefine victim;
  victim.valid := false;
  done := false;

  -- covering entry
  for w : WayId do
    if !done & set[w].valid then
      if Covers(set[w].tag, set[w].level, r) then
        set[w].holders[g] := true;
        done := true;
      endif;
    endif;
  endfor;

  -- lowest free way
  for w : WayId do
    if !done & !set[w].valid then
      Install(set, w, r, g);
      done := true;
    endif;
  endfor;

  -- merge the new region into entries
  for level := 1 to MAX_LEVEL do
    if !done then
      found := false;
      for w : WayId do
        if set[w].level <= level & (set[w].tag >> level) = (t >> level) then
          if !found then
            found := true;
            first := w;
          else
            AbsorbWay(set, first, w);
          endif;
        endif;
      endfor;
      if found then
        set[first].tag := Aligned(t, level);
        set[first].level := level;
        set[first].holders[g] := true;
        done := true;
      endif;
    endif;
  endfor;

  -- merge two entries to free a way
  for level := 1 to MAX_LEVEL do
    for a : WayId do
      for b : WayId do
        if !done & a < b & set[a].level <= level & set[b].level <= level
           & (set[a].tag >> level) = (set[b].tag >> level) then
          set[a].tag := Aligned(set[a].tag, level);
          set[a].level := level;
          AbsorbWay(set, a, b);
          Install(set, b, r, g);
          done := true;
        endif;
      endfor;
    endfor;
  endfor;

  -- victim: first way of the lowest level
  if !done then
    lowest := MAX_LEVEL;
    for w : WayId do
      if set[w].level < lowest then lowest := set[w].level; endif;
    endfor;
    for w : WayId do
      if !done & set[w].level = lowest then
        victim := set[w];
        Install(set, w, r, g);
        done := true;
      endif;
    endfor;
  endif;

  Respond(set, r, rsp);
end;

procedure ApplyRelease(var set : Image; r : RegionId; g : GroupId; var rsp : Response);
var done : boolean;
begin
  rsp.status := MISS;
  rsp.level := 0;
  for h : GroupId do rsp.holders[h] := false; endfor;
  done := false;
  for w : WayId do
    if !done & set[w].valid then
      if set[w].level = 0 & set[w].tag = TagOf(r) then
        set[w].holders[g] := false;
        rsp.status := HIT;
        rsp.holders := set[w].holders;
        if forall h : GroupId do !set[w].holders[h] endforall then
          ClearWay(set, w);
        endif;
        done := true;
      endif;
    endif;
  endfor;
end;

procedure Update(var set : Image; request : Request; var rsp : Response; var victim : Entry);
begin
  if request.kind = FILL then
    ApplyFill(set, request.region, request.group, rsp, victim);
  else
    ApplyRelease(set, request.region, request.group, rsp);
    undefine victim;
    victim.valid := false;
  endif;
end;

-- LOOKUP answer from a set image and the back-invalidation queue
procedure Lookup(set : Image; r : RegionId; var rsp : Response);
begin
  Respond(set, r, rsp);
  for b : BiqId do
    if queue[b].state = V_QUEUED then
      if Covers(queue[b].tag, queue[b].level, r) then
        for h : GroupId do
          rsp.holders[h] := rsp.holders[h] | queue[b].holders[h];
        endfor;
      endif;
    endif;
  endfor;
  if exists h : GroupId do rsp.holders[h] endexists then
    rsp.status := HIT;
  else
    rsp.status := MISS;
  endif;
end;

-- ------------------------------------------------------------------ comparison

-- Idle fields are undefined, so only the fields of valid entries are compared.
function SameEntry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.tag = b.tag & a.level = b.level & a.holders = b.holders;
end;

function SameImage(a : Image; b : Image) : boolean;
begin
  return forall w : WayId do SameEntry(a[w], b[w]) endforall;
end;

-- ------------------------------------------------------------------ forwarding

procedure Forward(var set : Image; from : Write);
begin
  if from.full then
    for w : WayId do
      if from.mask[w] then set[w] := from.data[w]; endif;
    endfor;
  endif;
end;

procedure EmptyRequest(var request : Request);
begin
  undefine request;
  request.kind := NONE;
end;

procedure EmptyStage(var stage : Stage);
begin
  undefine stage;
  stage.request.kind := NONE;
end;

procedure EmptyWrite(var write : Write);
begin
  undefine write;
  write.full := false;
end;

function FreeVictim() : boolean;
begin
  return exists b : BiqId do queue[b].state = V_FREE endexists;
end;

-- ------------------------------------------------------------------ reset

-- Two mixes keep the run short: one group over all four regions, which
-- evicts, and two groups over regions 0 to 2, which only merge.
ruleset mix : boolean do
startstate "after the sweep"
begin
  wide := mix;
  for w : WayId do
    ClearWay(sram, w);
    ClearWay(reference, w);
  endfor;
  EmptyRequest(s1);
  EmptyStage(s2);
  EmptyStage(s3);
  EmptyStage(s4);
  EmptyWrite(s5);
  EmptyWrite(retired);
  for b : BiqId do
    undefine queue[b];
    queue[b].state := V_FREE;
  endfor;
end;
endruleset;

-- ------------------------------------------------------------------ one clock cycle

-- A denied update token leaves the cycle to a LOOKUP or a bubble, which the
-- issue choices already cover. A LOOKUP is checked for every region at once.
ruleset kind : Kind; r : RegionId; g : GroupId do
  rule "cycle"
    (IsUpdate(kind) | r = 0 & g = 0)
    & (wide & r < REGIONS - 1 | !wide & g = 0)

    -- the S5 write in two cycles would meet the read of this issue in S1
    & (kind = NONE | !IsUpdate(s4.request.kind))

    -- a fill issues only with a queue entry reserved for it
    & (kind != FILL | FreeVictim())
  ==>
  var view     : Image;
      before   : Image;
      result   : Image;
      expected : Image;
      rsp      : Response;
      ref_rsp  : Response;
      victim   : Entry;
      ref_vic  : Entry;
      next_s5  : Write;
      next_s4  : Stage;
      next_s2  : Stage;
      found    : boolean;
  begin
    -- single-port SRAM
    assert !(s5.full & s1.kind != NONE) "SRAM read and write in one cycle";

    -- S3 compare: read data, then the retired write, then the S5 write
    view := s3.data;
    Forward(view, retired);
    Forward(view, s5);

    -- a LOOKUP is answered in S3 and checked against the reference, which
    -- holds every update that has left S4 before this cycle
    if s3.request.kind = LOOKUP then
      for region : RegionId do
        Lookup(view, region, rsp);
        Lookup(reference, region, ref_rsp);
        assert rsp = ref_rsp "LOOKUP answer differs from the reference";
      endfor;
    endif;

    if IsUpdate(s3.request.kind) then
      next_s4.request := s3.request;
      next_s4.data := view;
    else
      EmptyStage(next_s4);
    endif;

    -- S4 update with the S5 result of an update directly ahead
    EmptyWrite(next_s5);
    if IsUpdate(s4.request.kind) then
      before := s4.data;
      Forward(before, s5);
      result := before;
      Update(result, s4.request, rsp, victim);

      expected := reference;
      Update(expected, s4.request, ref_rsp, ref_vic);
      assert SameImage(result, expected) "set after the update differs from the reference";
      assert rsp = ref_rsp "update response differs from the reference";
      assert SameEntry(victim, ref_vic) "victim differs from the reference";
      reference := expected;

      -- the victim becomes visible to lookups from the next cycle
      if s4.request.kind = FILL then
        found := false;
        for b : BiqId do
          if !found & queue[b].state = V_RESERVED then
            found := true;
            if victim.valid then
              queue[b].state := V_QUEUED;
              queue[b].tag := victim.tag;
              queue[b].level := victim.level;
              queue[b].holders := victim.holders;
            else
              undefine queue[b];
              queue[b].state := V_FREE;
            endif;
          endif;
        endfor;
        assert found "FILL in S4 without a reservation";
      endif;

      -- only the ways that change are written
      next_s5.full := true;
      for w : WayId do
        next_s5.mask[w] := !SameEntry(result[w], before[w]);
        if next_s5.mask[w] then
          next_s5.data[w] := result[w];
        else
          undefine next_s5.data[w];
        endif;
      endfor;
    endif;

    -- S1 reads the SRAM before the S5 write at the end of the cycle
    if s1.kind != NONE then
      next_s2.request := s1;
      next_s2.data := sram;
    else
      EmptyStage(next_s2);
    endif;

    -- S5 write retires
    Forward(sram, s5);
    retired := s5;
    s5 := next_s5;
    s4 := next_s4;
    s3 := s2;
    s2 := next_s2;

    -- S0 select into the SRAM address register
    if kind = NONE then
      EmptyRequest(s1);
    else
      s1.kind := kind;
      if IsUpdate(kind) then
        s1.region := r;
        s1.group := g;
      else
        undefine s1.region;
        undefine s1.group;
      endif;
      if kind = FILL then
        found := false;
        for b : BiqId do
          if !found & queue[b].state = V_FREE then
            found := true;
            queue[b].state := V_RESERVED;
          endif;
        endfor;
      endif;
    endif;
  end;
endruleset;

-- ------------------------------------------------------------------ back-invalidation

ruleset b : BiqId do
  rule "node acknowledges a victim"
    queue[b].state = V_QUEUED
  ==>
  begin
    undefine queue[b];
    queue[b].state := V_FREE;
  end;
endruleset;

-- ------------------------------------------------------------------ properties

invariant "SRAM holds the reference once the pipeline is empty"
  s4.request.kind = NONE & !s5.full -> SameImage(sram, reference);
