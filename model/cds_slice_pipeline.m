-- ==============================================================
-- cds_slice_pipeline.m   Pair slice decision pipeline, cycle by cycle
-- ==============================================================

-- ==============================================================
-- Sizes
-- ==============================================================

const
  -- FAULT selects a broken rule for the fault runs, 0 is the design
  FAULT           : 0;
  -- CREDIT_TURN 1 gives the last tracker entry by turns, 0 always to core 0
  CREDIT_TURN     : 0;
  -- TURN_CHECK 1 counts the last entries that a claiming core loses
  TURN_CHECK      : 0;
  -- CREDIT_HOLD 1 hands the last entry to the other core after HOLD held cycles
  CREDIT_HOLD     : 0;
  HOLD            : 4;
  -- HOLD_CHECK 1 times a ready core's wait and counts the entries it loses
  HOLD_CHECK      : 0;
  CREDIT_FREE_MIN : 1;
  CREDITS         : 1;
  QUEUE           : 4;
  SHAPES          : 4;
  FIRST_MODE      : 0;
  LAST_MODE       : 1;
  SKID_DEPTH      : 3;
  OTT_ENTRIES     : 2;
  MESH_CREDITS    : 1;
  TAGS            : 2*QUEUE + 4;
  CHANNELS        : 3;
  REQ             : 0;
  WDAT            : 1;

-- ==============================================================
-- Types
-- ==============================================================

type
  Core     : 0..1;
  Channel  : 0..CHANNELS-1;
  Tag      : 0..TAGS-1;
  Slot     : 0..2*QUEUE-1;
  Fill     : 0..2*QUEUE;
  SkidFill : 0..SKID_DEPTH;
  Mode     : enum { SPLIT, LOCKSTEP };

  Bundle : record
    valid    : boolean;
    flit     : array [Channel] of boolean;
    core     : Core;
    tag      : Tag;
    verified : boolean;
  end;

  CoreSide : record
    credits : array [Channel] of 0..CREDITS;
    pulse   : array [Channel] of boolean;
    sent    : Tag;
  end;

  Queue : record
    entries : array [Slot] of Bundle;
    head    : Slot;
    tail    : Slot;
    count   : Fill;
  end;

-- ==============================================================
-- State
-- ==============================================================

var
  mode       : Mode;
  core       : array [Core] of CoreSide;
  port       : array [Core] of Bundle;
  delay      : Bundle;
  queue      : array [Core] of Queue;
  verifiedAt : Slot;
  skid       : array [0..SKID_DEPTH-1] of Bundle;
  skidCount  : SkidFill;
  owed       : array [Core] of array [Channel] of 0..CREDITS;
  issue      : Bundle;
  roundRobin : Core;
  turn       : Core;
  turnWait   : 0..HOLD;
  waited     : array [Core] of 0..HOLD+1;
  lostReady  : array [Core] of 0..2;
  bypassed   : array [Core] of 0..2;
  ottLive    : 0..OTT_ENTRIES;
  meshReq    : 0..MESH_CREDITS;
  meshWdat   : 0..MESH_CREDITS;

-- ==============================================================
-- Helpers
-- ==============================================================

function Size() : Fill;
begin
  if mode = LOCKSTEP then return 2*QUEUE; else return QUEUE; endif;
end;

function Agents() : 1..2;
begin
  if mode = LOCKSTEP then return 1; else return 2; endif;
end;

function Empty() : Bundle;
var b : Bundle;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function SkidOf(c : Core) : SkidFill;
var n : SkidFill;
begin
  n := 0;
  for i : 0..SKID_DEPTH-1 do
    if i < skidCount & skid[i].core = c then n := n + 1; endif;
  endfor;
  return n;
end;

-- entries promised to a core: held, in flight, in the port register, skid and queue
function Reserved(c : Core) : 0..64;
var n : 0..64;
begin
  n := queue[c].count;
  if FAULT != 3 then n := n + SkidOf(c); endif;
  if port[c].valid then n := n + 1; endif;
  for ch : Channel do
    n := n + core[c].credits[ch];
    if core[c].pulse[ch] then n := n + 1; endif;
  endfor;
  return n;
end;

-- tracker entries live or promised to request credits
function OttReserved() : 0..16;
var n : 0..16;
begin
  n := ottLive;
  for c : Core do
    if c < Agents() then
      n := n + core[c].credits[REQ];
      if core[c].pulse[REQ] then n := n + 1; endif;
      if port[c].valid & port[c].flit[REQ] then n := n + 1; endif;
      for i : 0..2*QUEUE-1 do
        if i < queue[c].count then
          if queue[c].entries[(queue[c].head + i) % Size()].flit[REQ] then n := n + 1; endif;
        endif;
      endfor;
    endif;
  endfor;
  for i : 0..SKID_DEPTH-1 do
    if i < skidCount & skid[i].flit[REQ] then n := n + 1; endif;
  endfor;
  if issue.valid & issue.flit[REQ] then n := n + 1; endif;
  return n;
end;

-- bundle shapes: empty, request, write data, snoop response, request with data
function Flits(shape : 0..4) : 0..7;
begin
  if shape = 4 then return 3; elsif shape = 3 then return 4; else return shape; endif;
end;

function MeshAccepts(b : Bundle) : boolean;
begin
  return b.valid & (!b.flit[REQ] | meshReq > 0) & (!b.flit[WDAT] | meshWdat > 0);
end;

procedure Write(c : Core; b : Bundle);
begin
  assert queue[c].count < Size() "buffer overflow";
  queue[c].entries[queue[c].tail] := b;
  queue[c].tail := (queue[c].tail + 1) % Size();
  queue[c].count := queue[c].count + 1;
end;

procedure Skid(b : Bundle);
begin
  assert skidCount < SKID_DEPTH "skid overflow";
  skid[skidCount] := b;
  skidCount := skidCount + 1;
end;

procedure PopSkid();
begin
  for i : 0..SKID_DEPTH-1 do
    if i + 1 < skidCount then skid[i] := skid[i+1]; endif;
  endfor;
  skidCount := skidCount - 1;
  undefine skid[skidCount];
end;

-- Tags count from the next bundle due at the mesh port unit, so they are
-- shifted down at each issue and equal states do not differ by an offset.
procedure Shift(c : Core);
begin
  core[c].sent := core[c].sent - 1;
  for ch : Core do
    if port[ch].valid & port[ch].core = c then port[ch].tag := port[ch].tag - 1; endif;
  endfor;
  if delay.valid & mode = LOCKSTEP then delay.tag := delay.tag - 1; endif;
  if issue.valid & issue.core = c then issue.tag := issue.tag - 1; endif;
  if c < Agents() then
    for i : Slot do
      if !isundefined(queue[c].entries[i].valid) then
        queue[c].entries[i].tag := queue[c].entries[i].tag - 1;
      endif;
    endfor;
  endif;
  for i : 0..SKID_DEPTH-1 do
    if i < skidCount & skid[i].core = c then skid[i].tag := skid[i].tag - 1; endif;
  endfor;
end;

procedure Owe(c : Core; b : Bundle);
begin
  for ch : Channel do
    if b.flit[ch] then
      assert owed[c][ch] < CREDITS "credit owed twice";
      owed[c][ch] := owed[c][ch] + 1;
    endif;
  endfor;
end;

-- ==============================================================
-- One fclk cycle
-- ==============================================================

-- Each firing is one rising edge. Every decision reads the registers as they
-- were before the edge, so an entry written at this edge is never read at it.
-- The mesh returns its request and write-data credits and a response frees
-- a tracker entry in one event, so that one input stands for all three.
ruleset shape0 : 0..SHAPES; shape1 : 0..SHAPES; meshEvent : boolean do
  rule "fclk"
    (mode = SPLIT | shape1 = 0)
    & forall c : Core do forall ch : Channel do
        (Flits(c = 0 ? shape0 : shape1) / (ch = 0 ? 1 : (ch = 1 ? 2 : 4))) % 2 = 0
        | core[c].credits[ch] > 0
      endforall endforall
    & (!meshEvent | meshReq < MESH_CREDITS | meshWdat < MESH_CREDITS | ottLive > 0)
  ==>
  var
    present    : array [Core] of Bundle;
    nextPort   : array [Core] of Bundle;
    nextIssue  : Bundle;
    writeUsed  : boolean;
    issueFree  : boolean;
    issued     : boolean;
    pick       : Core;
    found      : boolean;
    candidate  : array [Core] of boolean;
    bypass     : array [Core] of boolean;
    shape      : 0..7;
    queueWas   : array [Core] of Fill;
    skidWas    : array [Core] of SkidFill;
    reserved   : 0..64;
    drained    : boolean;
    ottReserved : 0..16;
    drainedCore : Core;
    claim       : array [Core] of boolean;
    ready       : array [Core] of boolean;
    take        : array [Core] of boolean;
    contest     : boolean;
    heldCycle   : boolean;
    handOver    : boolean;
    turnWas     : Core;
  begin
    -- core presents and credit pulses land
    for c : Core do
      if c = 0 then shape := Flits(shape0); else shape := Flits(shape1); endif;
      present[c] := Empty();
      if shape != 0 then
        present[c].valid := true;
        present[c].core := c;
        present[c].tag := core[c].sent;
        present[c].verified := mode = SPLIT;
        core[c].sent := core[c].sent + 1;
        for ch : Channel do
          present[c].flit[ch] := (shape / (ch = 0 ? 1 : (ch = 1 ? 2 : 4))) % 2 = 1;
          if present[c].flit[ch] then core[c].credits[ch] := core[c].credits[ch] - 1; endif;
        endfor;
      endif;
    endfor;

    -- checker copy
    if mode = LOCKSTEP then
      nextPort[1] := port[0];
    endif;

    -- issue register drains to the mesh port unit
    issueFree := !issue.valid;
    drained := false;
    if MeshAccepts(issue) then
      if issue.flit[REQ] then meshReq := meshReq - 1; ottLive := ottLive + 1; endif;
      if issue.flit[WDAT] then meshWdat := meshWdat - 1; endif;
      assert issue.tag = 0 "bundle lost, repeated or out of order";
      drained := true;
      drainedCore := issue.core;
      issueFree := true;
    endif;
    nextIssue := issueFree ? Empty() : issue;

    for c : Core do
      queueWas[c] := c < Agents() ? queue[c].count : 0;
      skidWas[c] := SkidOf(c);
    endfor;

    -- issue from the buffer head or by bypass
    issued := false;
    if issueFree then
      for c : Core do
        candidate[c] := false;
        bypass[c] := false;
        if c < Agents() then
          if queueWas[c] > 0 then
            candidate[c] := queue[c].entries[queue[c].head].verified;
          elsif mode = SPLIT & port[c].valid & skidWas[c] = 0 & FAULT != 2 then
            candidate[c] := true;
            bypass[c] := true;
          endif;
        endif;
      endfor;
      if candidate[roundRobin] then pick := roundRobin; found := true;
      elsif candidate[1 - roundRobin] then pick := 1 - roundRobin; found := true;
      else found := false; endif;

      if found then
        if bypass[pick] then
          nextIssue := port[pick];
          Owe(pick, port[pick]);
          port[pick] := Empty();
        else
          nextIssue := queue[pick].entries[queue[pick].head];
          undefine queue[pick].entries[queue[pick].head];
          queue[pick].head := (queue[pick].head + 1) % Size();
          queue[pick].count := queue[pick].count - 1;
        endif;
        roundRobin := 1 - pick;
        issued := true;
      endif;
    endif;

    -- single write port: skid head first, then the port registers
    writeUsed := false;
    if mode = SPLIT & skidCount > 0 then
      Write(skid[0].core, skid[0]);
      Owe(skid[0].core, skid[0]);
      PopSkid();
      writeUsed := true;
    endif;

    for c : Core do
      if port[c].valid & c < Agents() then
        if mode = LOCKSTEP then
          Write(0, port[0]);
          Owe(0, port[0]);
        elsif !writeUsed & skidWas[c] = 0 & SkidOf(c) = 0 then
          Write(c, port[c]);
          Owe(c, port[c]);
          writeUsed := true;
        else
          Skid(port[c]);
        endif;
      endif;
    endfor;

    -- without the bypass, an entry would be read in the cycle it is written and return X
    if FAULT = 2 & !issued & issueFree & mode = SPLIT then
      for c : Core do
        if !issued & queueWas[c] = 0 & queue[c].count > 0 then
          nextIssue := queue[c].entries[queue[c].head];
          nextIssue.tag := nextIssue.tag + 1;
          undefine queue[c].entries[queue[c].head];
          queue[c].head := (queue[c].head + 1) % Size();
          queue[c].count := queue[c].count - 1;
          issued := true;
        endif;
      endfor;
    endif;

    -- lockstep compare against the delay line
    if mode = LOCKSTEP then
      assert port[1].valid = delay.valid
             & (!port[1].valid | (port[1].flit = delay.flit & port[1].tag = delay.tag))
             "checker copy differs from the delay line";
      if port[1].valid then
        assert queue[0].count > 0 & queue[0].entries[verifiedAt].tag = port[1].tag
          "checker copy with no buffered lead bundle";
        queue[0].entries[verifiedAt].verified := true;
        verifiedAt := (verifiedAt + 1) % Size();
      endif;
      delay := port[0];
    endif;

    -- registers
    issue := nextIssue;
    for c : Core do
      if c < Agents() then port[c] := present[c]; endif;
    endfor;
    if mode = LOCKSTEP then port[1] := nextPort[1]; endif;
    if meshEvent then
      if meshReq < MESH_CREDITS then meshReq := meshReq + 1; endif;
      if meshWdat < MESH_CREDITS then meshWdat := meshWdat + 1; endif;
      if ottLive > 0 then ottLive := ottLive - 1; endif;
    endif;
    if drained then Shift(drainedCore); endif;

    -- an empty queue restarts at entry 0, which the RTL need not do;
    -- it only merges states that differ by a pointer offset
    for c : Core do
      if c < Agents() & queue[c].count = 0 then
        queue[c].head := 0;
        queue[c].tail := 0;
        if mode = LOCKSTEP then verifiedAt := 0; endif;
      endif;
    endfor;

    -- request credits share the tracker. A core claims while it is owed
    -- a request credit and is ready when its queue also has room. With
    -- the turn, the last entry is kept for the turn's core while it
    -- claims, and the turn passes when that core takes it while the
    -- other claims. Without it, core 0 takes it first.
    ottReserved := OttReserved();
    for c : Core do
      claim[c] := false;
      ready[c] := false;
      if c < Agents() then
        claim[c] := owed[c][REQ] > 0;
        ready[c] := claim[c] & Reserved(c) + CREDIT_FREE_MIN <= Size();
      endif;
      take[c] := ready[c] & ottReserved < OTT_ENTRIES;
    endfor;
    contest := claim[0] & claim[1] & ottReserved + 1 = OTT_ENTRIES;

    -- Hold on the turn. A held cycle has the turn's core claiming but not
    -- ready while the other core is ready. After HOLD of them in a row, one
    -- decision is made with the roles swapped, and the turn stays put.
    heldCycle := ottReserved + 1 = OTT_ENTRIES & claim[turn] & !ready[turn]
                 & (ready[1 - turn] | FAULT = 4);
    handOver := CREDIT_TURN = 1 & CREDIT_HOLD = 1 & turnWait = HOLD;
    turnWas := turn;

    if contest then
      if CREDIT_TURN = 1 then
        if handOver then
          take[turn] := false;
          if FAULT = 5 & take[1 - turn] then
            turn := 1 - turn;
          endif;
        else
          take[1 - turn] := false;
          if take[turn] then
            turn := 1 - turn;
          endif;
        endif;
      elsif take[0] then
        take[1] := false;
      endif;
    endif;

    if CREDIT_HOLD = 1 then
      if heldCycle & turnWait < HOLD then
        turnWait := turnWait + 1;
      else
        turnWait := 0;
      endif;
    endif;

    -- A claiming core counts the last entries that the turn's core takes
    -- from it until it gets a request credit. A hand-over counts only in
    -- lostReady, which is cleared whenever the core is not ready.
    if TURN_CHECK = 1 then
      for c : Core do
        if take[c] then
          bypassed[c] := 0;
        elsif contest & take[1 - c] & !handOver & bypassed[c] < 2 then
          bypassed[c] := bypassed[c] + 1;
        endif;
      endfor;
    endif;

    -- ready core kept waiting by the turn
    if HOLD_CHECK = 1 then
      for c : Core do
        if ready[c] & !take[c] & contest & turnWas != c & !ready[1 - c]
           & waited[c] <= HOLD then
          waited[c] := waited[c] + 1;
        else
          waited[c] := 0;
        endif;
        if take[c] | !ready[c] then
          lostReady[c] := 0;
        elsif contest & take[1 - c] & lostReady[c] < 2 then
          lostReady[c] := lostReady[c] + 1;
        endif;
      endfor;
    endif;

    -- credit return, one pulse a channel
    for c : Core do
      if c < Agents() then
        for ch : Channel do
          if core[c].pulse[ch] then
            assert core[c].credits[ch] < CREDITS "core credit above its maximum";
            core[c].credits[ch] := core[c].credits[ch] + 1;
          endif;
          core[c].pulse[ch] := false;
        endfor;
        reserved := Reserved(c);
        for ch : Channel do
          if owed[c][ch] > 0 then
            if ch = REQ then
              if take[c] then
                owed[c][ch] := owed[c][ch] - 1;
                core[c].pulse[ch] := true;
                reserved := reserved + 1;
              endif;
            elsif reserved + 1 <= Size() then
              owed[c][ch] := owed[c][ch] - 1;
              core[c].pulse[ch] := true;
              reserved := reserved + 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  end;
endruleset;

-- ==============================================================
-- Reset
-- ==============================================================

ruleset m : FIRST_MODE..LAST_MODE do
startstate "reset"
begin
  undefine queue;
  undefine skid;
  if m = 0 then mode := SPLIT; else mode := LOCKSTEP; endif;
  for c : Core do
    for ch : Channel do
      core[c].credits[ch] := CREDITS;
      core[c].pulse[ch] := false;
      owed[c][ch] := 0;
    endfor;
    core[c].sent := 0;
    port[c] := Empty();
    queue[c].head := 0;
    queue[c].tail := 0;
    queue[c].count := 0;
  endfor;
  if mode = LOCKSTEP then
    undefine core[1];
    undefine owed[1];
    undefine queue[1];
  endif;
  delay := Empty();
  verifiedAt := 0;
  skidCount := 0;
  issue := Empty();
  roundRobin := 0;
  turn := 0;
  turnWait := 0;
  for c : Core do
    bypassed[c] := 0;
    waited[c] := 0;
    lostReady[c] := 0;
  endfor;
  ottLive := 0;
  meshReq := MESH_CREDITS;
  meshWdat := MESH_CREDITS;
end;
endruleset;

-- ==============================================================
-- Checks
-- ==============================================================

function SkidFlits(c : Core; ch : Channel) : SkidFill;
var n : SkidFill;
begin
  n := 0;
  for i : 0..SKID_DEPTH-1 do
    if i < skidCount & skid[i].core = c & skid[i].flit[ch] then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "every credit accounted for"
  forall c : Core do
    c >= Agents()
    | forall ch : Channel do
        core[c].credits[ch] + owed[c][ch] + (core[c].pulse[ch] ? 1 : 0)
        + ((port[c].valid & port[c].flit[ch]) ? 1 : 0) + SkidFlits(c, ch) = CREDITS
      endforall
  endforall;

function Held(c : Core) : 0..2*CHANNELS*CREDITS;
var n : 0..2*CHANNELS*CREDITS;
begin
  n := 0;
  for ch : Channel do
    n := n + core[c].credits[ch];
    if core[c].pulse[ch] then n := n + 1; endif;
  endfor;
  return n;
end;

-- every bundle a core may still send must find an entry
invariant "buffer never overbooked"
  forall c : Core do
    c >= Agents()
    | queue[c].count + SkidOf(c) + (port[c].valid ? 1 : 0)
      + Held(c) <= Size()
  endforall;

-- a claiming core loses the last tracker entry to the other core at most
-- once before it gets a request credit
invariant "last tracker entry given by turns"
  forall c : Core do bypassed[c] <= 1 endforall;

-- a ready core waits at most HOLD held cycles for the last entry
invariant "last tracker entry handed over"
  forall c : Core do waited[c] <= HOLD endforall;

-- a ready core loses at most one entry to the other core before it gets
-- a request credit
invariant "ready core loses one entry at most"
  forall c : Core do lostReady[c] <= 1 endforall;

liveness "every bundle leaves"
  forall c : Core do c >= Agents() | (core[c].sent = 0 & !port[c].valid & queue[c].count = 0) endforall
  & skidCount = 0 & !issue.valid;
