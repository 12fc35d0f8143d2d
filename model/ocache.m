-- Skive-VRF operand cache and bank pairs against fills, hits, wakeups and writebacks.
-- Cut down to run in about a minute: one queue entry a half, one dispatch a
-- cycle, two slots, three tags (0 and 1 share bank pair 0 in different rows, tag
-- 2 is in bank pair 1), and micro-ops that read tag 0, tag 2, or tags 0 and 1 and
-- wait on at most one source, never on tag 2. Duplicate and third sources are
-- left out. Progress is checked as a bound on the oldest micro-op instead of a
-- liveness property. Operands are checked at the bank sample or the slot read,
-- not on the north edge.

const
  SLOTS : 2;

  -- values are counted back from the newest announced one and saturate here
  STALE : 3;

  -- a fill whose tag meets a wakeup in the same cycle leaves its slot invalid
  FILL_WAKEUP_KILL : true;

  -- Lanes may wake a new value in the grant cycle of the last old reader. The bank
  -- pair is then read and written at one edge, and we let it return the old row.
  LANES_EARLY : false;

  -- software may change reuse_fill_enable while the queue is empty
  REUSE_TOGGLE : true;

type
  Position : 0..1;
  Source : 0..1;
  Tag : 0..2;
  Bank : 0..1;
  Slot : 0..SLOTS-1;
  StageIndex : 1..3;
  Lag : 0..STALE;
  Wakeups : 0..5;
  Kind : 0..5;

  SourceField : record
    valid : boolean;
    tag : Tag;
    ready : boolean;
  end;

  MicroOp : record
    valid : boolean;
    src : array [Source] of SourceField;
  end;

  TagEntry : record
    valid : boolean;
    tag : Tag;
  end;

  -- slice slot register, with the tag whose value it holds
  SlotValue : record
    tag : Tag;
    lag : Lag;
  end;

  -- every hit on one slot in one cycle names the same tag
  HitMessage : record
    valid : boolean;
    tag : Tag;
    expect : Lag;
  end;

  ReadMessage : record
    valid : boolean;
    tag : Tag;
    operand : boolean;
    expect : Lag;
  end;

  FillMessage : record
    valid : boolean;
    tag : Tag;
    lag : Lag;
  end;

  GrantBundle : record
    hit : array [Slot] of HitMessage;
    read : array [Bank] of ReadMessage;
    fill : array [Slot] of FillMessage;
  end;

  WritebackMessage : record
    valid : boolean;
    tag : Tag;
    lag : Lag;
  end;

  Fate : enum { Idle, Granted, Filled, Cancelled };

  PickPlan : record
    fate : Fate;
    hit : array [Source] of boolean;
    slot : array [Source] of Slot;
    needsRead : array [Source] of boolean;
    claim : array [Bank] of boolean;
    selfConflict : boolean;
  end;

  Plan : array [Position] of PickPlan;

var
  queue : array [Position] of MicroOp;
  reuseFill : boolean;
  tags : array [Slot] of TagEntry;
  pointer : Slot;
  slotData : array [Slot] of SlotValue;
  bank : array [Tag] of Lag;
  stage : array [StageIndex] of GrantBundle;
  writebackPort : array [Bank] of WritebackMessage;
  writebackHeld : array [Bank] of WritebackMessage;
  stall : 0..2;

-- Tag mapping and inputs

function bankOf(t : Tag) : Bank;
begin
  if t = 2 then
    return 1;
  end;
  return 0;
end;

function wakes(w : Wakeups; t : Tag) : boolean;
begin
  switch w
    case 1: return t = 0;
    case 2: return t = 1;
    case 3: return t = 2;
    case 4: return t = 0 | t = 2;
    case 5: return t = 1 | t = 2;
  end;
  return false;
end;

-- Kinds 0 to 2 read tag 0 ready, tag 0 waiting and tag 2 ready. Kinds 3 to 5
-- read tags 0 and 1 with neither, the first or the second waiting.
procedure decodeKind(k : Kind; var op : MicroOp);
begin
  undefine op;
  op.valid := true;
  op.src[0].valid := true;
  if k < 3 then
    op.src[0].tag := (k / 2) * 2;
    op.src[0].ready := k != 1;
    op.src[1].valid := false;
  else
    op.src[0].tag := 0;
    op.src[0].ready := k != 4;
    op.src[1].valid := true;
    op.src[1].tag := 1;
    op.src[1].ready := k != 5;
  end;
end;

function older(a : Lag) : Lag;
begin
  if a = STALE then
    return STALE;
  end;
  return a + 1;
end;

-- Select and port grant

function allReady(p : Position) : boolean;
begin
  for k : Source do
    if queue[p].src[k].valid & !queue[p].src[k].ready then
      return false;
    end;
  end;
  return true;
end;

function decide() : Plan;
var
  plan : Plan;
  picked : boolean;
  overlap : boolean;
begin
  undefine plan;
  picked := false;
  for p : Position do
    plan[p].fate := Idle;
    if queue[p].valid & allReady(p) then

      -- hits and reads
      for k : Source do
        plan[p].hit[k] := false;
        plan[p].needsRead[k] := false;
        if queue[p].src[k].valid then
          for s : Slot do
            if tags[s].valid & tags[s].tag = queue[p].src[k].tag then
              plan[p].hit[k] := true;
              plan[p].slot[k] := s;
            end;
          end;
          plan[p].needsRead[k] := !plan[p].hit[k];
        end;
      end;

      -- claims
      for b : Bank do
        plan[p].claim[b] := false;
      end;
      plan[p].selfConflict := plan[p].needsRead[0] & plan[p].needsRead[1]
                              & bankOf(queue[p].src[0].tag) = bankOf(queue[p].src[1].tag);
      if plan[p].selfConflict then
        plan[p].claim[bankOf(queue[p].src[0].tag)] := true;
      else
        for k : Source do
          if plan[p].needsRead[k] then
            plan[p].claim[bankOf(queue[p].src[k].tag)] := true;
          end;
        end;
      end;

      -- the older pick proceeds, the younger only on disjoint claims
      if !picked then
        picked := true;
        plan[p].fate := Granted;
      else
        overlap := false;
        for b : Bank do
          if plan[p].claim[b] & plan[0].claim[b] then
            overlap := true;
          end;
        end;
        if overlap then
          plan[p].fate := Cancelled;
        else
          plan[p].fate := Granted;
        end;
      end;
      if plan[p].fate = Granted & plan[p].selfConflict then
        plan[p].fate := Filled;
      end;
    end;
  end;
  return plan;
end;

-- Lane rules

function readyReaders(t : Tag) : boolean;
begin
  for p : Position do
    for k : Source do
      if queue[p].valid & queue[p].src[k].valid & queue[p].src[k].tag = t
         & queue[p].src[k].ready then
        return true;
      end;
    end;
  end;
  return false;
end;

function lanesAllow(w : Wakeups) : boolean;
var
  plan : Plan;
begin
  if w = 0 then
    return true;
  end;
  for t : Tag do
    if wakes(w, t) & readyReaders(t) then
      if !LANES_EARLY then
        return false;
      end;
      plan := decide();
      for p : Position do
        for k : Source do
          if queue[p].valid & queue[p].src[k].valid & queue[p].src[k].tag = t
             & queue[p].src[k].ready & plan[p].fate != Granted then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function occupancy() : 0..2;
var
  n : 0..2;
begin
  n := 0;
  for p : Position do
    if queue[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Message bookkeeping

procedure clearBundle(var g : GrantBundle);
begin
  undefine g;
  for s : Slot do
    g.hit[s].valid := false;
    g.fill[s].valid := false;
  end;
  for b : Bank do
    g.read[b].valid := false;
  end;
end;

procedure clearWriteback(var m : WritebackMessage);
begin
  undefine m;
  m.valid := false;
end;

-- a new value of t is announced and every copy of t in flight falls one behind
procedure announce(t : Tag);
begin
  bank[t] := older(bank[t]);
  for s : Slot do
    if !isundefined(slotData[s].tag) then
      if slotData[s].tag = t then
        slotData[s].lag := older(slotData[s].lag);
      end;
    end;
    if stage[3].fill[s].valid & stage[3].fill[s].tag = t then
      stage[3].fill[s].lag := older(stage[3].fill[s].lag);
    end;
  end;
  for i : StageIndex do
    for s : Slot do
      if stage[i].hit[s].valid & stage[i].hit[s].tag = t then
        stage[i].hit[s].expect := older(stage[i].hit[s].expect);
      end;
    end;
    for b : Bank do
      if stage[i].read[b].valid & stage[i].read[b].tag = t & stage[i].read[b].operand then
        stage[i].read[b].expect := older(stage[i].read[b].expect);
      end;
    end;
  end;
  for b : Bank do
    if writebackHeld[b].valid & writebackHeld[b].tag = t then
      writebackHeld[b].lag := older(writebackHeld[b].lag);
    end;
  end;
end;

-- slot data that no hit can read any more is dropped from the state
procedure forgetDeadSlots();
var
  live : boolean;
begin
  for s : Slot do
    live := tags[s].valid;
    for i : StageIndex do
      if stage[i].fill[s].valid then
        live := false;
      end;
    end;
    for i : StageIndex do
      if stage[i].hit[s].valid then
        live := true;
      end;
    end;
    if !live then
      undefine slotData[s];
    end;
  end;
end;

startstate "reset"
begin
  for p : Position do
    undefine queue[p];
    queue[p].valid := false;
  end;
  reuseFill := true;
  for s : Slot do
    undefine tags[s];
    tags[s].valid := false;
  end;
  pointer := 0;
  undefine slotData;
  for t : Tag do
    bank[t] := 0;
  end;
  for i : StageIndex do
    clearBundle(stage[i]);
  end;
  for b : Bank do
    clearWriteback(writebackPort[b]);
    clearWriteback(writebackHeld[b]);
  end;
  stall := 0;
end;

-- One core_clk cycle. The lanes choose the wakeups, rename offers at most one
-- micro-op (kind 6 is no offer) and the ring may toggle reuse_fill_enable.
ruleset w : Wakeups; kind : 0..6; toggle : boolean do
  rule "cycle"
    (!toggle | REUSE_TOGGLE & occupancy() = 0 & kind = 6)
    & (kind = 6 | occupancy() < 2) & lanesAllow(w)
  ==>
  var
    plan : Plan;
    next : GrantBundle;
    fills : 0..2;
    slot : Slot;
    count : 0..2;
    incoming : MicroOp;
  begin
    plan := decide();
    cover "younger pick cancelled" plan[1].fate = Cancelled;
    cover "younger pick granted beside the older" plan[1].fate = Granted & plan[0].fate != Idle;

    -- grant bundle
    clearBundle(next);
    for p : Position do
      if plan[p].fate = Granted then
        for k : Source do
          if queue[p].src[k].valid then
            alias t : queue[p].src[k].tag do
              if plan[p].hit[k] then
                next.hit[plan[p].slot[k]].valid := true;
                next.hit[plan[p].slot[k]].tag := t;
                next.hit[plan[p].slot[k]].expect := 0;
              else
                assert !next.read[bankOf(t)].valid "two reads of one bank pair";
                next.read[bankOf(t)].valid := true;
                next.read[bankOf(t)].tag := t;
                next.read[bankOf(t)].operand := true;
                next.read[bankOf(t)].expect := 0;
              end;
            end;
          end;
        end;
      elsif plan[p].fate = Filled then
        alias t : queue[p].src[0].tag do
          assert !next.read[bankOf(t)].valid "two reads of one bank pair";
          next.read[bankOf(t)].valid := true;
          next.read[bankOf(t)].tag := t;
          next.read[bankOf(t)].operand := false;
        end;
      end;
    end;

    -- fills: conflict fills first, then granted reads in age and source order
    fills := 0;
    for p : Position do
      if plan[p].fate = Filled & fills < 2 then
        slot := (pointer + fills) % SLOTS;
        next.fill[slot].valid := true;
        next.fill[slot].tag := queue[p].src[0].tag;
        fills := fills + 1;
      end;
    end;
    if reuseFill then
      for p : Position do
        if plan[p].fate = Granted then
          for k : Source do
            if plan[p].needsRead[k] & fills < 2 then
              slot := (pointer + fills) % SLOTS;
              next.fill[slot].valid := true;
              next.fill[slot].tag := queue[p].src[k].tag;
              fills := fills + 1;
            end;
          end;
        end;
      end;
    end;

    cover "two fills in one cycle" fills = 2;
    cover "conflict fill beside a reuse fill" fills = 2 & plan[0].fate = Filled;
    cover "hit on a slot whose fill is in flight"
      exists s : Slot do next.hit[s].valid & stage[1].fill[s].valid end;

    -- operand registers load (end of cycle 3)
    for s : Slot do
      alias h : stage[3].hit[s] do
        if h.valid then
          cover "slot read and refilled at one edge" stage[3].fill[s].valid;
          assert !isundefined(slotData[s].tag) "hit on a slot with no data";
          assert slotData[s].tag = h.tag "slot hit carries another tag's data";
          assert slotData[s].lag = h.expect "slot hit carries a stale value";
          if !LANES_EARLY then
            assert bank[h.tag] = h.expect "slot hit misses the last write before its read";
          end;
        end;
      end;
    end;

    -- slot writes (end of cycle 3)
    for s : Slot do
      if stage[3].fill[s].valid then
        slotData[s].tag := stage[3].fill[s].tag;
        slotData[s].lag := stage[3].fill[s].lag;
      end;
    end;

    -- bank pairs sampled (end of cycle 2)
    for b : Bank do
      alias r : stage[2].read[b] do
        if r.valid then
          if writebackHeld[b].valid & writebackHeld[b].tag = r.tag then
            assert LANES_EARLY "bank pair row read and written at one edge";
          end;
          if r.operand then
            assert bank[r.tag] = r.expect "bank read returns a stale value";
          end;
        end;
      end;
    end;
    for s : Slot do
      alias m : stage[2].fill[s] do
        if m.valid then
          assert stage[2].read[bankOf(m.tag)].valid "fill without a bank read";
          assert stage[2].read[bankOf(m.tag)].tag = m.tag "fill takes another row's read";
          m.lag := bank[m.tag];
        end;
      end;
    end;

    -- bank writes (end of t+2) and writeback registers (end of t+1)
    for b : Bank do
      if writebackHeld[b].valid then
        bank[writebackHeld[b].tag] := writebackHeld[b].lag;
      end;
      writebackHeld[b] := writebackPort[b];
      clearWriteback(writebackPort[b]);
    end;

    -- grant pipeline advances
    stage[3] := stage[2];
    for b : Bank do
      undefine stage[3].read[b];
      stage[3].read[b].valid := false;
    end;
    stage[2] := stage[1];
    stage[1] := next;

    -- wakeups, each with its writeback one cycle later
    for t : Tag do
      if wakes(w, t) then
        announce(t);
        assert !writebackPort[bankOf(t)].valid "two writebacks to one bank pair";
        writebackPort[bankOf(t)].valid := true;
        writebackPort[bankOf(t)].tag := t;
        writebackPort[bankOf(t)].lag := 0;
      end;
    end;

    -- tag array: wakeups invalidate, fills replace round robin
    for s : Slot do
      if tags[s].valid & wakes(w, tags[s].tag) then
        cover "wakeup invalidates a slot" true;
        undefine tags[s];
        tags[s].valid := false;
      end;
    end;
    for s : Slot do
      alias m : next.fill[s] do
        if m.valid then
          for u : Slot do
            if tags[u].valid & u != s then
              assert tags[u].tag != m.tag "fill of a tag already cached";
            end;
          end;
          if !LANES_EARLY then
            assert !wakes(w, m.tag) "fill meets a wakeup of its tag";
          end;
          if FILL_WAKEUP_KILL & wakes(w, m.tag) then
            undefine tags[s];
            tags[s].valid := false;
          else
            tags[s].valid := true;
            tags[s].tag := m.tag;
          end;
        end;
      end;
    end;
    pointer := (pointer + fills) % SLOTS;
    forgetDeadSlots();

    -- progress of the oldest micro-op
    if plan[0].fate = Filled then
      stall := stall + 1;
    else
      stall := 0;
    end;

    -- queue keeps age order
    count := 0;
    for p : Position do
      if queue[p].valid & plan[p].fate != Granted then
        queue[count] := queue[p];
        count := count + 1;
      end;
    end;
    for p : Position do
      if p >= count then
        undefine queue[p];
        queue[p].valid := false;
      end;
    end;
    for p : Position do
      if queue[p].valid then
        for k : Source do
          if queue[p].src[k].valid & wakes(w, queue[p].src[k].tag) then
            queue[p].src[k].ready := true;
          end;
        end;
      end;
    end;

    -- dispatch, younger than every queued micro-op
    if kind != 6 then
      decodeKind(kind, incoming);
      for k : Source do
        if incoming.src[k].valid & wakes(w, incoming.src[k].tag) then
          incoming.src[k].ready := true;
        end;
      end;
      queue[count] := incoming;
    end;

    if toggle then
      reuseFill := !reuseFill;
    end;
  end;
end;

invariant "no tag in two slots"
  forall s : Slot do forall u : Slot do
    (s != u & tags[s].valid & tags[u].valid) -> tags[s].tag != tags[u].tag
  end end;

invariant "oldest ready micro-op is granted by its second pick"
  stall < 2;
