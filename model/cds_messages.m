-- ==============================================================
-- cds_messages.m   Message protocol of the pair slice and mesh
-- ==============================================================

-- ==============================================================
-- Sizes
-- ==============================================================

const
  -- FAULT selects a broken rule for the fault runs, 0 is the design
  FAULT             : 0;
  REQ_CREDITS       : 1;
  WDAT_CREDITS      : 1;
  SRSP_CREDITS      : 1;
  SNP_CREDITS       : 1;
  MESH_RSP_CREDITS  : 1;
  MESH_SNP_CREDITS  : 1;
  OTT_ENTRIES       : 2;
  BEATS             : 2;
  BUFFER_DEPTH      : 4;
  DOWN_DEPTH        : 2;
  SNOOP_IDS         : 2;
  UP_DEPTH          : 2;
  MESH_IN_DEPTH     : MESH_RSP_CREDITS + MESH_SNP_CREDITS;
  LOST              : 2;

-- ==============================================================
-- Types
-- ==============================================================

type
  Core        : 0..1;
  Value       : 0..2;
  OttIndex    : 0..OTT_ENTRIES-1;
  MeshId      : 0..OTT_ENTRIES-1;
  SnoopId     : 0..SNOOP_IDS-1;
  BufferCount : 0..BUFFER_DEPTH;
  DownCount   : 0..DOWN_DEPTH;
  UpCount     : 0..UP_DEPTH;
  QueueCount  : 0..OTT_ENTRIES;
  BeatCount   : 0..BEATS;
  CacheState  : enum { INVALID, MODIFIED };
  Request     : enum { NONE, READ, WRITE };
  Mode        : enum { SPLIT, LOCKSTEP };
  Control     : enum { RUN, DRAIN, HOLD, WAIT_RESUME };

  Bundle : record
    hasReq     : boolean;
    kind       : Request;
    hasWdat    : boolean;
    wdatValue  : Value;
    hasSrsp    : boolean;
    snoop      : SnoopId;
    dirty      : boolean;
    srspValue  : Value;
    verified   : boolean;
  end;

  DownItem : record
    isSnoop    : boolean;
    snoop      : SnoopId;
    ott        : OttIndex;
    kind       : Request;
    value      : Value;
  end;

  CoreState : record
    cache       : CacheState;
    value       : Value;
    pending     : Request;
    writeValue  : Value;
    writePassed : boolean;
    beatsLeft   : BeatCount;
    snoopHeld   : boolean;
    snoop       : SnoopId;
    reqCredits  : 0..REQ_CREDITS;
    wdatCredits : 0..WDAT_CREDITS;
    srspCredits : 0..SRSP_CREDITS;
  end;

  SliceCore : record
    entries     : array [0..BUFFER_DEPTH-1] of Bundle;
    count       : BufferCount;
    reqOwed     : 0..REQ_CREDITS;
    wdatOwed    : 0..WDAT_CREDITS;
    srspOwed    : 0..SRSP_CREDITS;
    snpCredits  : 0..SNP_CREDITS;
    beatsOwed   : BeatCount;
    down        : array [0..DOWN_DEPTH-1] of DownItem;
    downCount   : DownCount;
  end;

  OttEntry : record
    valid : boolean;
    owner : Core;
    kind  : Request;
  end;

  MeshIdEntry : record
    valid : boolean;
    ott   : OttIndex;
    owner : Core;
  end;

  SnoopEntry : record
    valid    : boolean;
    waiting  : array [Core] of boolean;
    agents   : array [Core] of boolean;
    expected : 0..2;
    received : 0..2;
    copies   : 0..2;
    dirty    : boolean;
    value    : Value;
  end;

  UpSrsp : record
    core  : Core;
    snoop : SnoopId;
    dirty : boolean;
    value : Value;
  end;

  MeshFlit : record
    isSnoop : boolean;
    id      : SnoopId;
    mask    : array [Core] of boolean;
    meshId  : MeshId;
    kind    : Request;
    value   : Value;
  end;

  HomeRequest : record
    agent  : Core;
    kind   : Request;
    meshId : MeshId;
  end;

  WriteData : record
    beats  : BeatCount;
    zeroBe : boolean;
    value  : Value;
  end;

-- ==============================================================
-- State
-- ==============================================================

var
  -- pair cores and slice
  mode          : Mode;
  targetMode    : Mode;
  control       : Control;
  fenced        : boolean;
  coresInReset  : boolean;
  requestsStopped : boolean;
  mismatchArmed : boolean;
  core          : array [Core] of CoreState;
  slice         : array [Core] of SliceCore;
  ott           : array [OttIndex] of OttEntry;

  -- mesh port unit
  meshIds       : array [MeshId] of MeshIdEntry;
  snoopTable    : array [SnoopId] of SnoopEntry;
  meshIn        : array [0..MESH_IN_DEPTH-1] of MeshFlit;
  meshInCount   : 0..MESH_IN_DEPTH;
  up            : array [0..UP_DEPTH-1] of UpSrsp;
  upCount       : UpCount;
  meshRspCredits  : 0..MESH_RSP_CREDITS;
  meshSnpCredits  : 0..MESH_SNP_CREDITS;

  -- home of line A
  memory        : Value;
  golden        : Value;
  hasOwner      : boolean;
  ownerIsOther  : boolean;
  ownerCore     : Core;
  homeQueue     : array [0..OTT_ENTRIES-1] of HomeRequest;
  homeQueueCount : QueueCount;
  writeData     : array [Core] of WriteData;
  busy          : boolean;
  active        : HomeRequest;
  activeIsOther : boolean;
  pairSnoopDue  : boolean;
  pairSnoopMask : array [Core] of boolean;
  waitPair      : boolean;
  waitSnoop     : SnoopId;
  waitOther     : boolean;
  answerDirty   : boolean;
  answerValue   : Value;
  nextSnoop     : SnoopId;

  -- the other agent
  otherCache    : CacheState;
  otherValue    : Value;
  otherPending  : boolean;
  otherQueued   : boolean;
  otherSnooped  : boolean;

-- ==============================================================
-- Helpers
-- ==============================================================

function NextValue(v : Value) : Value;
begin
  if v = 1 then return 0; else return 1; endif;
end;

function Live(c : Core) : boolean;
begin
  return !fenced & !coresInReset & (mode = SPLIT | c = 0);
end;

function CoreOf(c : Core) : Core;
begin
  if mode = LOCKSTEP then return 0; else return c; endif;
end;

function Unverified() : boolean;
begin
  for i : 0..BUFFER_DEPTH-1 do
    if i < slice[0].count & !slice[0].entries[i].verified then return true; endif;
  endfor;
  return false;
end;

function OttUsed() : 0..OTT_ENTRIES;
var n : 0..OTT_ENTRIES;
begin
  n := 0;
  for k : OttIndex do if ott[k].valid then n := n + 1; endif; endfor;
  return n;
end;

function Reserved() : 0..8;
var n : 0..8;
begin
  n := OttUsed();
  for c : Core do
    if mode = SPLIT | c = 0 then
      if !coresInReset then n := n + core[c].reqCredits; endif;
      for i : 0..BUFFER_DEPTH-1 do
        if i < slice[c].count & slice[c].entries[i].hasReq then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function SnoopIdle() : boolean;
begin
  for s : SnoopId do if snoopTable[s].valid then return false; endif; endfor;
  for c : Core do
    for i : 0..DOWN_DEPTH-1 do
      if i < slice[c].downCount & slice[c].down[i].isSnoop then return false; endif;
    endfor;
  endfor;
  if FAULT = 5 then
    for i : 0..MESH_IN_DEPTH-1 do
      if i < meshInCount & meshIn[i].isSnoop then return false; endif;
    endfor;
  endif;
  return upCount = 0;
end;

function CreditsHome() : boolean;
begin
  for c : Core do
    if mode = SPLIT | c = 0 then
      if core[c].reqCredits != REQ_CREDITS | core[c].wdatCredits != WDAT_CREDITS
         | core[c].srspCredits != SRSP_CREDITS | slice[c].snpCredits != SNP_CREDITS
      then return false; endif;
    endif;
  endfor;
  return true;
end;

function SliceIdle() : boolean;
begin
  for c : Core do
    if slice[c].count != 0 | slice[c].beatsOwed != 0 | slice[c].downCount != 0 then return false; endif;
  endfor;
  return OttUsed() = 0;
end;

function FenceIdle() : boolean;
begin
  return fenced & SliceIdle() & (upCount = 0 | FAULT = 6);
end;

-- queues

procedure PushBundle(c : Core; b : Bundle);
begin
  assert slice[c].count < BUFFER_DEPTH "slice buffer overflow";
  slice[c].entries[slice[c].count] := b;
  slice[c].count := slice[c].count + 1;
end;

procedure PopBundle(c : Core);
begin
  for i : 0..BUFFER_DEPTH-2 do
    if i + 1 < slice[c].count then slice[c].entries[i] := slice[c].entries[i+1]; endif;
  endfor;
  slice[c].count := slice[c].count - 1;
  undefine slice[c].entries[slice[c].count];
end;

procedure PushDown(c : Core; d : DownItem);
begin
  assert slice[c].downCount < DOWN_DEPTH "response or snoop queue overflow";
  slice[c].down[slice[c].downCount] := d;
  slice[c].downCount := slice[c].downCount + 1;
end;

procedure RemoveDown(c : Core; i : 0..DOWN_DEPTH-1);
begin
  for j : 0..DOWN_DEPTH-2 do
    if j >= i & j + 1 < slice[c].downCount then slice[c].down[j] := slice[c].down[j+1]; endif;
  endfor;
  slice[c].downCount := slice[c].downCount - 1;
  undefine slice[c].down[slice[c].downCount];
end;

procedure PopHome();
begin
  for i : 0..OTT_ENTRIES-2 do
    if i + 1 < homeQueueCount then homeQueue[i] := homeQueue[i+1]; endif;
  endfor;
  homeQueueCount := homeQueueCount - 1;
  undefine homeQueue[homeQueueCount];
end;

procedure PushMesh(f : MeshFlit);
begin
  assert meshInCount < MESH_IN_DEPTH "mesh port input overflow";
  meshIn[meshInCount] := f;
  meshInCount := meshInCount + 1;
end;

procedure RemoveMesh(i : 0..MESH_IN_DEPTH-1);
begin
  for j : 0..MESH_IN_DEPTH-2 do
    if j >= i & j + 1 < meshInCount then meshIn[j] := meshIn[j+1]; endif;
  endfor;
  meshInCount := meshInCount - 1;
  undefine meshIn[meshInCount];
end;

-- a snoop may pass an earlier response only if it does not target the response's owner
function SnoopMayPass(i : 0..MESH_IN_DEPTH-1) : boolean;
var c : Core;
begin
  for j : 0..MESH_IN_DEPTH-1 do
    if j < i & !meshIn[j].isSnoop & meshIds[meshIn[j].meshId].valid then
      c := meshIds[meshIn[j].meshId].owner;
      if mode = LOCKSTEP then
        if meshIn[i].mask[0] then return false; endif;
      elsif meshIn[i].mask[c] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure PopUp();
begin
  for i : 0..UP_DEPTH-2 do
    if i + 1 < upCount then up[i] := up[i+1]; endif;
  endfor;
  upCount := upCount - 1;
  undefine up[upCount];
end;

procedure ClearCore(c : Core);
begin
  undefine core[c];
  core[c].cache := INVALID;
  core[c].pending := NONE;
  core[c].beatsLeft := 0;
  core[c].snoopHeld := false;
end;

procedure FillCredits(c : Core);
begin
  core[c].reqCredits := REQ_CREDITS;
  core[c].wdatCredits := WDAT_CREDITS;
  core[c].srspCredits := SRSP_CREDITS;
  slice[c].snpCredits := SNP_CREDITS;
  slice[c].reqOwed := 0;
  slice[c].wdatOwed := 0;
  slice[c].srspOwed := 0;
end;

procedure ClearSlice(c : Core);
begin
  undefine slice[c];
  slice[c].count := 0;
  slice[c].downCount := 0;
  slice[c].beatsOwed := 0;
end;

-- home side

procedure HomeAnswer(id : SnoopId; entry : SnoopEntry; poison : boolean);
begin
  assert busy & waitPair & waitSnoop = id "merged snoop response that the home does not expect";
  waitPair := false;
  undefine waitSnoop;
  if entry.dirty then
    assert !answerDirty "two dirty answers to one snoop";
    answerDirty := true;
    answerValue := entry.value;
  endif;
  assert !poison | fenced "poisoned answer from a pair that is not fenced";
end;

procedure ReturnSnoopCredit();
begin
  assert meshSnpCredits < MESH_SNP_CREDITS "snoop credit returned to the mesh twice";
  meshSnpCredits := meshSnpCredits + 1;
end;

procedure ReturnRspCredit();
begin
  assert meshRspCredits < MESH_RSP_CREDITS "response credit returned to the mesh twice";
  meshRspCredits := meshRspCredits + 1;
end;

procedure FreeOtt(k : OttIndex);
begin
  assert ott[k].valid "tracker entry freed twice";
  ott[k].valid := false;
  undefine ott[k].owner;
  undefine ott[k].kind;
end;

-- fence of the pair

procedure Fence();
var s : SnoopId;
begin
  fenced := true;
  for c : Core do
    slice[c].count := 0;
    undefine slice[c].entries;
    for i : 0..DOWN_DEPTH-1 do
      if i < slice[c].downCount then
        if slice[c].down[i].isSnoop then
          s := slice[c].down[i].snoop;
          snoopTable[s].copies := snoopTable[s].copies - 1;
          if snoopTable[s].copies = 0 then ReturnSnoopCredit(); endif;
        else
          FreeOtt(slice[c].down[i].ott);
          ReturnRspCredit();
        endif;
      endif;
    endfor;
    slice[c].downCount := 0;
    undefine slice[c].down;
  endfor;

  -- answer every open snoop once, poisoned
  for id : SnoopId do
    if snoopTable[id].valid then
      HomeAnswer(id, snoopTable[id], true);
      undefine snoopTable[id];
      snoopTable[id].valid := false;
    endif;
  endfor;
end;

-- ==============================================================
-- Pair cores
-- ==============================================================

ruleset c : Core; withReq : boolean; withWdat : boolean; withSrsp : boolean do
  rule "core presents a bundle"
    (Live(c) | (fenced & !coresInReset & (mode = SPLIT | c = 0)))
    & (withReq | withWdat | withSrsp) & !(withSrsp & (withReq | withWdat))
    & (!withReq | (core[c].pending = NONE & core[c].reqCredits > 0
                   & ((core[c].cache = INVALID & !requestsStopped & control = RUN)
                      | core[c].cache = MODIFIED)))
    & (!withWdat | (core[c].beatsLeft > 0 & core[c].wdatCredits > 0) | (withReq & core[c].cache = MODIFIED & core[c].wdatCredits > 0))
    & (!withSrsp | (core[c].snoopHeld & core[c].srspCredits > 0))
    & (mode = SPLIT | !Unverified())
  ==>
  var b : Bundle;
  begin
    assert control != WAIT_RESUME "core flit while the pair waits for RESUME";
    undefine b;
    b.hasReq := withReq;
    b.hasWdat := withWdat;
    b.hasSrsp := withSrsp;
    b.verified := mode = SPLIT;

    if withReq then
      core[c].reqCredits := core[c].reqCredits - 1;
      if core[c].cache = MODIFIED then
        b.kind := WRITE;
        core[c].pending := WRITE;
        core[c].writeValue := core[c].value;
        core[c].writePassed := false;
        core[c].beatsLeft := BEATS;
        core[c].cache := INVALID;
        undefine core[c].value;
      else
        b.kind := READ;
        core[c].pending := READ;
      endif;
    endif;

    if withWdat then
      core[c].wdatCredits := core[c].wdatCredits - 1;
      b.wdatValue := core[c].writeValue;
      core[c].beatsLeft := core[c].beatsLeft - 1;
    endif;

    if withSrsp then
      core[c].srspCredits := core[c].srspCredits - 1;
      b.snoop := core[c].snoop;
      if core[c].cache = MODIFIED then
        b.dirty := true;
        b.srspValue := core[c].value;
        core[c].cache := INVALID;
        undefine core[c].value;
      elsif core[c].pending = WRITE & !core[c].writePassed then
        b.dirty := true;
        b.srspValue := core[c].writeValue;
        core[c].writePassed := true;
      else
        b.dirty := false;
      endif;
      core[c].snoopHeld := false;
      undefine core[c].snoop;
      if !fenced then
        slice[c].snpCredits := slice[c].snpCredits + 1;
      endif;
    endif;

    if !fenced then PushBundle(c, b); endif;
  end;

  rule "core writes its line"
    Live(c) & core[c].cache = MODIFIED & !requestsStopped
  ==>
  begin
    assert core[c].value = golden "writer holds stale data";
    core[c].value := NextValue(core[c].value);
    golden := core[c].value;
  end;
endruleset;

-- ==============================================================
-- Slice: compare, issue and credit return
-- ==============================================================

rule "checker copy compares equal"
  mode = LOCKSTEP & !fenced & control != WAIT_RESUME & Unverified()
==>
begin
  for i : 0..BUFFER_DEPTH-1 do
    if i < slice[0].count then slice[0].entries[i].verified := true; endif;
  endfor;
end;

rule "checker copy mismatches"
  mismatchArmed & mode = LOCKSTEP & !fenced & control != WAIT_RESUME
==>
begin
  Fence();
end;

ruleset c : Core do
  rule "slice issues the head bundle"
    !fenced & (mode = SPLIT | c = 0) & slice[c].count > 0
    & slice[c].entries[0].verified
    & (!slice[c].entries[0].hasSrsp | upCount < UP_DEPTH)
  ==>
  var b : Bundle; k : OttIndex; m : MeshId; found : boolean;
  begin
    b := slice[c].entries[0];
    PopBundle(c);

    if b.hasReq then
      found := false;
      for i : OttIndex do
        if !found & !ott[i].valid then k := i; found := true; endif;
      endfor;
      assert found "request issued with no tracker entry";
      ott[k].valid := true;
      ott[k].owner := c;
      ott[k].kind := b.kind;

      found := false;
      for i : MeshId do
        if !found & !meshIds[i].valid then m := i; found := true; endif;
      endfor;
      assert found "mesh ID remap blocked";
      meshIds[m].valid := true;
      meshIds[m].ott := k;
      meshIds[m].owner := c;

      assert homeQueueCount < OTT_ENTRIES "home request queue overflow";
      homeQueue[homeQueueCount].agent := c;
      homeQueue[homeQueueCount].kind := b.kind;
      homeQueue[homeQueueCount].meshId := m;
      homeQueueCount := homeQueueCount + 1;
      if b.kind = WRITE then
        assert writeData[c].beats = 0 "write data left over from an earlier write";
        slice[c].beatsOwed := BEATS;
      endif;
      slice[c].reqOwed := slice[c].reqOwed + 1;
    endif;

    if b.hasWdat then
      assert slice[c].beatsOwed > 0 "write data with no issued write";
      slice[c].beatsOwed := slice[c].beatsOwed - 1;
      assert writeData[c].beats < BEATS "extra write-data beat";
      writeData[c].beats := writeData[c].beats + 1;
      writeData[c].value := b.wdatValue;
      if FAULT = 3 | (FAULT = 2 & control = DRAIN) then
        slice[c].wdatOwed := slice[c].wdatOwed + 1;
      else
        core[c].wdatCredits := core[c].wdatCredits + 1;
      endif;
    endif;

    if b.hasSrsp then
      up[upCount].core := c;
      up[upCount].snoop := b.snoop;
      up[upCount].dirty := b.dirty;
      if b.dirty then up[upCount].value := b.srspValue; endif;
      upCount := upCount + 1;
      if FAULT = 3 | (FAULT = 2 & control = DRAIN) then
        slice[c].srspOwed := slice[c].srspOwed + 1;
      else
        core[c].srspCredits := core[c].srspCredits + 1;
      endif;
    endif;
  end;

  rule "slice returns a request credit"
    !fenced & (mode = SPLIT | c = 0) & slice[c].reqOwed > 0 & control != DRAIN
    & Reserved() < OTT_ENTRIES
  ==>
  begin
    slice[c].reqOwed := slice[c].reqOwed - 1;
    core[c].reqCredits := core[c].reqCredits + 1;
  end;

  rule "slice returns a withheld data or answer credit"
    !fenced & (mode = SPLIT | c = 0) & (slice[c].wdatOwed > 0 | slice[c].srspOwed > 0)
    & (FAULT != 2 | control != DRAIN)
    & (FAULT != 3 | Reserved() < OTT_ENTRIES)
  ==>
  begin
    if slice[c].wdatOwed > 0 then
      slice[c].wdatOwed := slice[c].wdatOwed - 1;
      core[c].wdatCredits := core[c].wdatCredits + 1;
    else
      slice[c].srspOwed := slice[c].srspOwed - 1;
      core[c].srspCredits := core[c].srspCredits + 1;
    endif;
  end;

  rule "slice sends a completion beat"
    fenced & slice[c].beatsOwed > 0
  ==>
  begin
    slice[c].beatsOwed := slice[c].beatsOwed - 1;
    assert writeData[c].beats < BEATS "extra completion beat";
    writeData[c].beats := writeData[c].beats + 1;
    writeData[c].zeroBe := true;
  end;

-- ==============================================================
-- Slice: delivery to the cores
-- ==============================================================

  rule "slice delivers a response"
    !fenced & (mode = SPLIT | c = 0) & slice[c].downCount > 0
    & !slice[c].down[0].isSnoop
  ==>
  var d : DownItem;
  begin
    d := slice[c].down[0];
    RemoveDown(c, 0);
    ReturnRspCredit();
    FreeOtt(d.ott);

    assert core[c].pending = d.kind "response that the core does not expect";
    if d.kind = READ then
      assert d.value = golden "read returned stale data";
      core[c].cache := MODIFIED;
      core[c].value := d.value;
    else
      undefine core[c].writeValue;
      undefine core[c].writePassed;
    endif;
    core[c].pending := NONE;
  end;

  ruleset i : 0..DOWN_DEPTH-1 do
    rule "slice delivers a snoop"
      !fenced & (mode = SPLIT | c = 0) & i < slice[c].downCount
      & slice[c].down[i].isSnoop & slice[c].snpCredits > 0
      & (i = 0 | (FAULT = 1 & !slice[c].down[0].isSnoop))
    ==>
    var s : SnoopId;
    begin
      s := slice[c].down[i].snoop;
      RemoveDown(c, i);
      slice[c].snpCredits := slice[c].snpCredits - 1;
      assert !core[c].snoopHeld "snoop delivered to a full snoop buffer";
      core[c].snoopHeld := true;
      core[c].snoop := s;
      snoopTable[s].copies := snoopTable[s].copies - 1;
      if snoopTable[s].copies = 0 then ReturnSnoopCredit(); endif;
    end;
  endruleset;
endruleset;

-- ==============================================================
-- Mesh port unit
-- ==============================================================

ruleset i : 0..MESH_IN_DEPTH-1 do
  rule "mesh port unit routes a response"
    i < meshInCount & !meshIn[i].isSnoop
    & forall j : 0..MESH_IN_DEPTH-1 do j >= i | meshIn[j].isSnoop endforall
  ==>
  var r : MeshFlit; k : OttIndex; c : Core; d : DownItem;
  begin
    r := meshIn[i];
    RemoveMesh(i);
    assert meshIds[r.meshId].valid "response with a mesh ID not in use";
    k := meshIds[r.meshId].ott;
    c := meshIds[r.meshId].owner;
    meshIds[r.meshId].valid := false;
    undefine meshIds[r.meshId].ott;
    undefine meshIds[r.meshId].owner;
    assert ott[k].valid & ott[k].owner = c & ott[k].kind = r.kind "response does not match its tracker entry";

    if fenced then
      FreeOtt(k);
      ReturnRspCredit();
    else
      undefine d;
      d.isSnoop := false;
      d.ott := k;
      d.kind := r.kind;
      if r.kind = READ then d.value := r.value; endif;
      PushDown(CoreOf(c), d);
    endif;
  end;

  rule "mesh port unit masks a snoop"
    i < meshInCount & meshIn[i].isSnoop
    & forall j : 0..MESH_IN_DEPTH-1 do j >= i | !meshIn[j].isSnoop endforall
    & (FAULT = 1 | SnoopMayPass(i))
    & !(control != RUN & control != DRAIN & !fenced)
  ==>
  var f : MeshFlit; d : DownItem; targets : array [Core] of boolean; n : 0..2; empty : SnoopEntry;
  begin
  f := meshIn[i];
  RemoveMesh(i);
  assert !snoopTable[f.id].valid "snoop ID of an outstanding snoop reused";

  if mode = LOCKSTEP then
    targets[0] := f.mask[0];
    targets[1] := false;
    if FAULT = 4 & f.mask[0] & f.mask[1] then n := 2;
    elsif f.mask[0] then n := 1; else n := 0; endif;
  else
    targets := f.mask;
    n := 0;
    for c : Core do if targets[c] then n := n + 1; endif; endfor;
  endif;

  undefine empty;
  empty.dirty := false;
  if !targets[0] & !targets[1] then
    ReturnSnoopCredit();
    HomeAnswer(f.id, empty, false);
  elsif fenced then
    ReturnSnoopCredit();
    HomeAnswer(f.id, empty, true);
  else
    undefine snoopTable[f.id];
    snoopTable[f.id].valid := true;
    snoopTable[f.id].agents := targets;
    snoopTable[f.id].waiting := targets;
    snoopTable[f.id].expected := n;
    snoopTable[f.id].received := 0;
    snoopTable[f.id].dirty := false;
    snoopTable[f.id].copies := 0;
    for c : Core do
      if targets[c] then
        undefine d;
        d.isSnoop := true;
        d.snoop := f.id;
        PushDown(c, d);
        snoopTable[f.id].copies := snoopTable[f.id].copies + 1;
      endif;
    endfor;
  endif;
end;

endruleset;

rule "mesh port unit merges a snoop response"
  upCount > 0
==>
var u : UpSrsp; s : SnoopId;
begin
  u := up[0];
  PopUp();
  if !fenced then
    s := u.snoop;
    assert snoopTable[s].valid & snoopTable[s].waiting[u.core] "snoop response that no snoop expects";
    snoopTable[s].waiting[u.core] := false;
    snoopTable[s].received := snoopTable[s].received + 1;
    if u.dirty then
      assert !snoopTable[s].dirty "two dirty answers in one merge";
      snoopTable[s].dirty := true;
      snoopTable[s].value := u.value;
    endif;
    if snoopTable[s].received = snoopTable[s].expected then
      HomeAnswer(s, snoopTable[s], false);
      undefine snoopTable[s];
      snoopTable[s].valid := false;
    endif;
  endif;
end;

-- ==============================================================
-- Mesh link credits
-- ==============================================================

-- The mesh returns request and write-data credits on arrival, as it must
-- do independently of protocol state, so they are never held in flight here.

-- ==============================================================
-- Home of line A
-- ==============================================================

rule "home takes a pair request"
  !busy & homeQueueCount > 0
==>
begin
  busy := true;
  active := homeQueue[0];
  activeIsOther := false;
  PopHome();
  answerDirty := false;
  if active.kind = READ then
    pairSnoopDue := true;
    pairSnoopMask[active.agent] := false;
    pairSnoopMask[1 - active.agent] := true;
    waitOther := true;
    otherSnooped := true;
  else
    pairSnoopDue := false;
    waitOther := false;
  endif;
end;

rule "home takes the other agent's request"
  !busy & otherQueued
==>
begin
  busy := true;
  otherQueued := false;
  undefine active;
  activeIsOther := true;
  answerDirty := false;
  pairSnoopDue := true;
  pairSnoopMask[0] := true;
  pairSnoopMask[1] := true;
  waitOther := false;
end;

rule "home snoops the pair"
  busy & pairSnoopDue & meshSnpCredits > 0
==>
var flit : MeshFlit;
begin
  meshSnpCredits := meshSnpCredits - 1;
  undefine flit;
  flit.isSnoop := true;
  flit.id := nextSnoop;
  flit.mask := pairSnoopMask;
  PushMesh(flit);
  waitPair := true;
  waitSnoop := nextSnoop;
  nextSnoop := (nextSnoop + 1) % SNOOP_IDS;
  pairSnoopDue := false;
  undefine pairSnoopMask;
end;

rule "home grants a read"
  busy & (activeIsOther | active.kind = READ) & !pairSnoopDue & !waitPair & !waitOther
  & (activeIsOther | meshRspCredits > 0)
==>
var flit : MeshFlit;
begin
  if answerDirty then
    memory := answerValue;
  elsif hasOwner & !ownerIsOther then
    memory := LOST;
    golden := LOST;
  endif;
  hasOwner := true;
  ownerIsOther := activeIsOther;

  if activeIsOther then
    undefine ownerCore;
    assert memory = golden "read returned stale data";
    otherCache := MODIFIED;
    otherValue := memory;
    otherPending := false;
  else
    ownerCore := active.agent;
    meshRspCredits := meshRspCredits - 1;
    undefine flit;
    flit.isSnoop := false;
    flit.meshId := active.meshId;
    flit.kind := READ;
    flit.value := memory;
    PushMesh(flit);
  endif;
  undefine memory;

  busy := false;
  undefine active;
  undefine answerDirty;
  undefine answerValue;
end;

rule "home completes a write"
  busy & !activeIsOther & active.kind = WRITE
  & writeData[active.agent].beats = BEATS & meshRspCredits > 0
==>
var flit : MeshFlit;
begin
  if hasOwner & !ownerIsOther & ownerCore = active.agent then
    if writeData[active.agent].zeroBe then
      memory := LOST;
      golden := LOST;
    else
      assert writeData[active.agent].value = golden "write-back carries stale data";
      memory := writeData[active.agent].value;
    endif;
    hasOwner := false;
    undefine ownerCore;
  endif;

  writeData[active.agent].beats := 0;
  writeData[active.agent].zeroBe := false;
  undefine writeData[active.agent].value;

  meshRspCredits := meshRspCredits - 1;
  undefine flit;
  flit.isSnoop := false;
  flit.meshId := active.meshId;
  flit.kind := WRITE;
  PushMesh(flit);

  busy := false;
  undefine active;
  undefine answerDirty;
end;

-- ==============================================================
-- The other agent
-- ==============================================================

rule "other agent requests the line"
  !otherPending & otherCache = INVALID
==>
begin
  otherPending := true;
  otherQueued := true;
end;

rule "other agent writes its line"
  otherCache = MODIFIED
==>
begin
  assert otherValue = golden "writer holds stale data";
  otherValue := NextValue(otherValue);
  golden := otherValue;
end;

rule "other agent answers a snoop"
  otherSnooped
==>
begin
  assert busy & waitOther "snoop answer that the home does not expect";
  if otherCache = MODIFIED then
    assert !answerDirty "two dirty answers to one snoop";
    answerDirty := true;
    answerValue := otherValue;
    otherCache := INVALID;
    undefine otherValue;
  endif;
  otherSnooped := false;
  waitOther := false;
end;

-- ==============================================================
-- Software and mode controller
-- ==============================================================

rule "software stops the cores' requests"
  control = RUN & !requestsStopped
==>
begin
  requestsStopped := true;
end;

rule "software writes PAIR_MODE"
  control = RUN & requestsStopped
  & (coresInReset | forall c : Core do
       (mode = LOCKSTEP & c = 1) | (core[c].cache = INVALID & core[c].pending != READ) endforall)
==>
begin
  control := DRAIN;
  if mode = SPLIT then targetMode := LOCKSTEP; else targetMode := SPLIT; endif;
end;

rule "controller holds snoops"
  control = DRAIN & forall c : Core do slice[c].count = 0 endforall & OttUsed() = 0
==>
begin
  control := HOLD;
end;

rule "controller switches the pair"
  control = HOLD & !fenced & !coresInReset & SliceIdle() & SnoopIdle() & CreditsHome()
==>
begin
  for c : Core do
    if mode = SPLIT | c = 0 then
      assert core[c].cache = INVALID & core[c].pending = NONE & !core[c].snoopHeld
        "core not clean at the switch";
    endif;
  endfor;
  mode := targetMode;
  undefine targetMode;
  if mode = SPLIT then
    core[1] := core[0];
    slice[1] := slice[0];
  else
    undefine core[1];
    ClearSlice(1);
  endif;
  control := WAIT_RESUME;
end;

rule "software writes RESUME"
  control = WAIT_RESUME
==>
begin
  control := RUN;
  requestsStopped := false;
end;

rule "software holds the fenced cores in reset"
  fenced & !coresInReset
==>
begin
  coresInReset := true;
  for c : Core do
    if mode = SPLIT | c = 0 then
      ClearCore(c);
      undefine core[c].reqCredits;
      undefine core[c].wdatCredits;
      undefine core[c].srspCredits;
    endif;
  endfor;
end;

rule "software writes RESTART and releases the cores"
  coresInReset & FenceIdle()
==>
begin
  for c : Core do
    if mode = SPLIT | c = 0 then
      ClearSlice(c);
      FillCredits(c);
    endif;
  endfor;
  fenced := false;
  coresInReset := false;
end;

-- ==============================================================
-- Reset
-- ==============================================================

-- Runs that never mismatch are kept apart, because a fence would otherwise
-- give every stuck state a way out and hide it from the progress checks.
ruleset armed : boolean do
startstate "reset"
begin
  mismatchArmed := armed;
  undefine core;
  undefine slice;
  undefine ott;
  undefine meshIds;
  undefine snoopTable;
  undefine meshIn;
  undefine up;
  undefine homeQueue;
  undefine writeData;
  undefine active;
  undefine pairSnoopMask;
  undefine answerDirty;
  undefine answerValue;
  undefine waitSnoop;
  undefine targetMode;
  undefine ownerCore;
  undefine otherValue;

  mode := SPLIT;
  control := RUN;
  fenced := false;
  coresInReset := false;
  requestsStopped := false;

  for c : Core do
    ClearCore(c);
    ClearSlice(c);
    FillCredits(c);
    writeData[c].beats := 0;
    writeData[c].zeroBe := false;
  endfor;
  for k : OttIndex do ott[k].valid := false; endfor;
  for m : MeshId do meshIds[m].valid := false; endfor;
  for s : SnoopId do snoopTable[s].valid := false; endfor;
  meshInCount := 0;
  upCount := 0;
  meshRspCredits := MESH_RSP_CREDITS;
  meshSnpCredits := MESH_SNP_CREDITS;

  memory := 0;
  golden := 0;
  hasOwner := false;
  ownerIsOther := false;
  homeQueueCount := 0;
  busy := false;
  activeIsOther := false;
  pairSnoopDue := false;
  waitPair := false;
  waitOther := false;
  nextSnoop := 0;

  otherCache := INVALID;
  otherPending := false;
  otherQueued := false;
  otherSnooped := false;
end;
endruleset;

function Writers() : 0..3;
var n : 0..3;
begin
  n := 0;
  if otherCache = MODIFIED then n := n + 1; endif;
  for c : Core do
    if Live(c) & core[c].cache = MODIFIED then n := n + 1; endif;
  endfor;
  return n;
end;

-- ==============================================================
-- Ownership and data
-- ==============================================================

invariant "one writer per line"
  Writers() <= 1;

invariant "every writer holds the latest data"
  (otherCache != MODIFIED | otherValue = golden)
  & forall c : Core do !Live(c) | core[c].cache != MODIFIED | core[c].value = golden endforall;

invariant "lockstep checker holds no separate state"
  mode = SPLIT | isundefined(core[1].cache);

-- ==============================================================
-- Progress
-- ==============================================================

liveness "other agent's request completes"
  !otherPending;

liveness "pair requests complete"
  forall c : Core do !Live(c) | core[c].pending = NONE endforall;

liveness "mode switch completes"
  control = RUN;

liveness "home becomes idle"
  !busy;
