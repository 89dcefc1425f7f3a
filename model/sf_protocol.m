-- ===========================================================================
--  sf_protocol.m : snoop filter message protocol model
-- ===========================================================================

const
  AGENT_COUNT   : 2;
  LINE_COUNT    : 2;
  WAY_COUNT     : 1;
  VERSION_COUNT : 3;
  ITEM_DEPTH    : 3;
  RESET_BUDGET  : 1;
  FAULT_BUDGET  : 1;

  -- Design rules. Setting one to false restores the earlier plan's behaviour.
  FIX_R3 : true;   -- response names the victim, home holds the victim line
  FIX_R4 : true;   -- BackInvalidate includes the requester
  FIX_R6 : true;   -- uncorrectable tag word never a victim, misses broadcast
  FIX_R7 : true;   -- bank enables reset to 0
  FIX_S1 : true;   -- requests wait during the sweep
  FIX_S2 : true;   -- BackInvalidate after earlier answered transactions
  FIX_S3 : true;   -- victim hold covers requests already sent

type
  Agent      : scalarset(AGENT_COUNT);
  Line       : scalarset(LINE_COUNT);
  Way        : 0..WAY_COUNT-1;
  Version    : 0..VERSION_COUNT-1;
  QueueSlot  : 0..LINE_COUNT-1;
  QueueCount : 0..LINE_COUNT;
  ItemSlot   : 0..ITEM_DEPTH-1;
  ItemCount  : 0..ITEM_DEPTH;
  Mask       : array [Agent] of boolean;

  Opcode     : enum { ReadShared, ReadUnique, CleanUnique, CleanEvict };
  SnoopType  : enum { NoSnoop, SnpShared, SnpInvalidate, BackInvalidate };
  CacheState : enum { I, S, M };
  BankMode   : enum { Disabled, Sweeping, InService };
  Status     : enum { Hit, MissAlloc, MissNoAlloc, Untracked };
  Fault      : enum { NoFault, VectorBad, VectorParityBad };
  Grant      : enum { GrantShared, GrantUnique, Completion };
  ItemKind   : enum { Transaction, Victim };

  Request : record
    agent  : Agent;
    line   : Line;
    opcode : Opcode;
  end;

  Entry : record
    valid   : boolean;
    tag     : Line;
    sharers : Mask;
    coarse  : boolean;
    tag_bad : boolean;
    fault   : Fault;
  end;

  Response : record
    request      : Request;
    status       : Status;
    snoop        : SnoopType;
    snoop_line   : Line;
    snoop_mask   : Mask;
    victim_valid : boolean;
    victim_line  : Line;
  end;

  -- home agent's record of one answered request or one BackInvalidate
  Item : record
    kind      : ItemKind;
    request   : Request;
    snoop     : SnoopType;
    mask      : Mask;
    announced : boolean;
    started   : boolean;
    waiting   : Mask;
    granted   : boolean;
  end;

  Copy : record
    state   : CacheState;
    version : Version;
  end;

  Outstanding : record
    valid  : boolean;
    line   : Line;
    opcode : Opcode;
    sent   : boolean;
  end;

  Fill : record
    valid   : boolean;
    line    : Line;
    grant   : Grant;
    version : Version;
  end;

  SnoopReply : record
    valid   : boolean;
    data    : boolean;
    version : Version;
  end;

var
  -- agents and their channels
  cache          : array [Agent] of array [Line] of Copy;
  outstanding    : array [Agent] of Outstanding;
  fill           : array [Agent] of Fill;
  snoop_in       : array [Agent] of array [Line] of SnoopType;
  snoop_reply    : array [Agent] of array [Line] of SnoopReply;

  -- home agent
  busy           : array [Line] of boolean;
  items          : array [Line] of record
                     count : ItemCount;
                     entry : array [ItemSlot] of Item;
                   end;
  memory         : array [Line] of Version;
  latest         : array [Line] of Version;

  -- snoop filter, one bank with one set
  bank_mode      : BankMode;
  ways           : array [Way] of Entry;
  victim_pointer : Way;
  bank_queue     : record
                     count : QueueCount;
                     entry : array [QueueSlot] of Request;
                   end;
  response_queue : record
                     count : QueueCount;
                     entry : array [QueueSlot] of Response;
                   end;

  -- environment budgets
  resets_left    : 0..RESET_BUDGET;
  faults_left    : 0..FAULT_BUDGET;
  draining       : boolean;

-- ===========================================================================
--  Masks
-- ===========================================================================

function Nobody(): Mask;
var m : Mask;
begin
  for a : Agent do m[a] := false; end;
  return m;
end;

function Everyone(): Mask;
var m : Mask;
begin
  for a : Agent do m[a] := true; end;
  return m;
end;

function Only(a : Agent): Mask;
var m : Mask;
begin
  m := Nobody();
  m[a] := true;
  return m;
end;

function Without(m : Mask; a : Agent): Mask;
var r : Mask;
begin
  r := m;
  r[a] := false;
  return r;
end;

function IsEmpty(m : Mask): boolean;
begin
  return forall a : Agent do !m[a] end;
end;

function BroadcastType(op : Opcode): SnoopType;
begin
  switch op
  case ReadShared:              return SnpShared;
  case ReadUnique, CleanUnique: return SnpInvalidate;
  else                          return NoSnoop;
  endswitch;
end;

-- ===========================================================================
--  Snoop filter lookup
-- ===========================================================================

procedure ClearEntry(var e : Entry);
begin
  e.valid   := false;
  undefine e.tag;
  e.sharers := Nobody();
  e.coarse  := false;
  e.tag_bad := false;
  e.fault   := NoFault;
end;

procedure SetSnoop(var r : Response; t : SnoopType; l : Line; m : Mask);
begin
  if t != NoSnoop & !IsEmpty(m) then
    r.snoop      := t;
    r.snoop_line := l;
    r.snoop_mask := m;
  endif;
end;

-- An uncorrectable vector is rebuilt from the coarse byte, or from every
-- region when the byte's parity is bad as well. Each agent of the model is
-- a region of its own.
procedure Fallback(var e : Entry);
begin
  switch e.fault
  case VectorBad:
    e.coarse  := true;
  case VectorParityBad:
    e.sharers := Everyone();
    e.coarse  := true;
  else
  endswitch;
  e.fault := NoFault;
end;

procedure Lookup(request : Request; var response : Response);
var
  hit      : boolean;
  hit_way  : Way;
  bad_set  : boolean;
  found    : boolean;
  victim   : Way;
  vector   : Mask;
begin
  undefine response;
  response.request      := request;
  response.snoop        := NoSnoop;
  response.victim_valid := false;

  -- untracked bank
  if bank_mode != InService then
    response.status := Untracked;
    SetSnoop(response, BroadcastType(request.opcode), request.line,
             Without(Everyone(), request.agent));
    return;
  endif;

  -- tag check
  hit     := false;
  bad_set := false;
  for w : Way do
    if ways[w].tag_bad then
      bad_set := true;
    elsif ways[w].valid & !hit then
      if ways[w].tag = request.line then
        hit     := true;
        hit_way := w;
      endif;
    endif;
  end;

  -- hit
  if hit then
    alias e : ways[hit_way] do
      Fallback(e);
      response.status := Hit;
      switch request.opcode
      case ReadShared:
        SetSnoop(response, SnpShared, request.line, Without(e.sharers, request.agent));
        e.sharers[request.agent] := true;
      case ReadUnique, CleanUnique:
        SetSnoop(response, SnpInvalidate, request.line, Without(e.sharers, request.agent));
        e.sharers := Only(request.agent);
        e.coarse  := false;
      case CleanEvict:
        if !e.coarse then
          e.sharers[request.agent] := false;
          if IsEmpty(e.sharers) then
            ClearEntry(e);
          endif;
        endif;
      endswitch;
    endalias;
    return;
  endif;

  -- miss in a set with an unreadable tag word
  if bad_set & FIX_R6 then
    response.status := Untracked;
    SetSnoop(response, BroadcastType(request.opcode), request.line,
             Without(Everyone(), request.agent));
    return;
  endif;

  if request.opcode = CleanEvict then
    response.status := MissNoAlloc;
    return;
  endif;

  -- victim, lowest invalid way first
  found := false;
  for w : Way do
    if !found & (!ways[w].valid | ways[w].tag_bad) then
      found  := true;
      victim := w;
    endif;
  end;
  if !found then
    victim := victim_pointer;
    alias e : ways[victim] do
      Fallback(e);
      vector := e.sharers;
      if !FIX_R4 then
        vector[request.agent] := false;
      endif;
      SetSnoop(response, BackInvalidate, e.tag, vector);
      if FIX_R3 then
        response.victim_valid := true;
        response.victim_line  := e.tag;
      endif;
    endalias;
    victim_pointer := (victim_pointer + 1) % WAY_COUNT;
  endif;

  -- allocate
  alias e : ways[victim] do
    ClearEntry(e);
    e.valid   := true;
    e.tag     := request.line;
    e.sharers := Only(request.agent);
  endalias;
  response.status := MissAlloc;
end;

-- ===========================================================================
--  Home agent items
-- ===========================================================================

procedure AddItem(l : Line; it : Item);
begin
  if items[l].count = ITEM_DEPTH then
    error "home item list full";
  endif;
  items[l].entry[items[l].count] := it;
  items[l].count := items[l].count + 1;
end;

procedure RemoveItem(l : Line; i : ItemSlot);
begin
  for j : ItemSlot do
    if j >= i & j + 1 < items[l].count then
      items[l].entry[j] := items[l].entry[j + 1];
    endif;
  end;
  undefine items[l].entry[items[l].count - 1];
  items[l].count := items[l].count - 1;
end;

function VictimHeld(l : Line): boolean;
begin
  return exists i : ItemSlot do
    i < items[l].count & items[l].entry[i].kind = Victim & items[l].entry[i].announced
  end;
end;

-- Items of one line are started in the order of the responses, except
-- where a rule of the earlier plan lets one go ahead.
function MayStart(l : Line; i : ItemSlot): boolean;
begin
  if items[l].entry[i].kind = Transaction then
    if FIX_S3 then
      return !exists j : ItemSlot do
        j < i & items[l].entry[j].kind = Victim & items[l].entry[j].announced
      end;
    endif;
    return true;
  endif;
  if FIX_S2 then
    return i = 0;
  endif;
  return true;
end;

-- an invalidating snoop not yet answered by this agent
function InvalidatePending(l : Line; a : Agent): boolean;
begin
  return
    (exists q : QueueSlot do
       q < response_queue.count &
       (response_queue.entry[q].snoop = SnpInvalidate |
        response_queue.entry[q].snoop = BackInvalidate) &
       response_queue.entry[q].snoop_line = l &
       response_queue.entry[q].snoop_mask[a]
     end)
    |
    (exists i : ItemSlot do
       i < items[l].count &
       (items[l].entry[i].snoop = SnpInvalidate |
        items[l].entry[i].snoop = BackInvalidate) &
       (items[l].entry[i].started -> items[l].entry[i].waiting[a]) &
       items[l].entry[i].mask[a]
     end);
end;

-- every holder of a line is listed, or its requests are broadcast
function Covered(l : Line; a : Agent): boolean;
var readable : boolean;
    bad_set  : boolean;
    listed   : boolean;
begin
  if bank_mode = Disabled | (bank_mode = Sweeping & !FIX_S1) then
    return true;
  endif;
  readable := false;
  bad_set  := false;
  listed   := false;
  for w : Way do
    if ways[w].tag_bad then
      bad_set := true;
    elsif ways[w].valid then
      if ways[w].tag = l then
        readable := true;
        listed   := ways[w].sharers[a];
      endif;
    endif;
  end;
  return listed | (bad_set & !readable) | InvalidatePending(l, a);
end;

-- ===========================================================================
--  Start state
-- ===========================================================================

startstate "power-up"
begin
  for a : Agent do
    for l : Line do
      cache[a][l].state := I;
      undefine cache[a][l].version;
      snoop_in[a][l] := NoSnoop;
      undefine snoop_reply[a][l];
      snoop_reply[a][l].valid := false;
    end;
    undefine outstanding[a];
    outstanding[a].valid := false;
    undefine fill[a];
    fill[a].valid := false;
  end;

  for l : Line do
    busy[l] := false;
    undefine items[l];
    items[l].count := 0;
    memory[l] := 0;
    latest[l] := 0;
  end;

  bank_mode := Disabled;
  for w : Way do
    ClearEntry(ways[w]);
  end;
  victim_pointer := 0;
  undefine bank_queue;
  bank_queue.count := 0;
  undefine response_queue;
  response_queue.count := 0;

  resets_left := RESET_BUDGET;
  faults_left := FAULT_BUDGET;
  draining    := false;
end;

-- ===========================================================================
--  Agents
-- ===========================================================================

ruleset a : Agent; l : Line; op : Opcode do
  rule "agent sends a request"
    !draining & !outstanding[a].valid &
    (cache[a][l].state = I -> (op = ReadShared | op = ReadUnique)) &
    (cache[a][l].state = S -> (op = CleanUnique | op = CleanEvict)) &
    cache[a][l].state != M
  ==>
  begin
    if op = CleanEvict then
      cache[a][l].state := I;
      undefine cache[a][l].version;
    endif;
    outstanding[a].valid  := true;
    outstanding[a].line   := l;
    outstanding[a].opcode := op;
    outstanding[a].sent   := false;
  end;
endruleset;

ruleset a : Agent; l : Line do
  rule "agent answers a snoop"
    snoop_in[a][l] != NoSnoop
  ==>
  begin
    if fill[a].valid & fill[a].line = l & fill[a].grant != Completion then
      error "snoop overtakes a fill";
    endif;
    if snoop_reply[a][l].valid then
      error "second snoop before the first is answered";
    endif;

    snoop_reply[a][l].valid := true;
    snoop_reply[a][l].data  := false;
    switch cache[a][l].state
    case M:
      snoop_reply[a][l].data    := true;
      snoop_reply[a][l].version := cache[a][l].version;
      if snoop_in[a][l] = SnpShared then
        cache[a][l].state := S;
      else
        cache[a][l].state := I;
        undefine cache[a][l].version;
      endif;
    case S:
      if snoop_in[a][l] != SnpShared then
        cache[a][l].state := I;
        undefine cache[a][l].version;
      endif;
    else
    endswitch;
    snoop_in[a][l] := NoSnoop;
  end;
endruleset;

ruleset a : Agent do
  rule "agent takes a fill"
    fill[a].valid
  ==>
  var l : Line;
  begin
    l := fill[a].line;
    if !outstanding[a].valid | !outstanding[a].sent | outstanding[a].line != l then
      error "fill without a request";
    endif;

    switch fill[a].grant
    case GrantShared:
      if fill[a].version != latest[l] then
        error "reader sees stale data";
      endif;
      cache[a][l].state   := S;
      cache[a][l].version := fill[a].version;
    case GrantUnique:
      if fill[a].version != latest[l] then
        error "writer starts from stale data";
      endif;
      -- the new owner writes at once
      latest[l]           := (fill[a].version + 1) % VERSION_COUNT;
      cache[a][l].state   := M;
      cache[a][l].version := latest[l];
    else
    endswitch;

    -- the fill is the completion acknowledgement
    for i : ItemSlot do
      if i < items[l].count then
        if items[l].entry[i].kind = Transaction & items[l].entry[i].granted &
           items[l].entry[i].request.agent = a then
          RemoveItem(l, i);
        endif;
      endif;
    end;
    busy[l] := false;
    undefine outstanding[a];
    outstanding[a].valid := false;
    undefine fill[a];
    fill[a].valid := false;
  end;
endruleset;

-- ===========================================================================
--  Home agent
-- ===========================================================================

ruleset a : Agent do
  rule "home sends a request to the filter"
    outstanding[a].valid & !outstanding[a].sent &
    !busy[outstanding[a].line] &
    !VictimHeld(outstanding[a].line) &
    bank_queue.count < LINE_COUNT
  ==>
  begin
    alias q : bank_queue do
      q.entry[q.count].agent  := a;
      q.entry[q.count].line   := outstanding[a].line;
      q.entry[q.count].opcode := outstanding[a].opcode;
      q.count := q.count + 1;
    endalias;
    busy[outstanding[a].line] := true;
    outstanding[a].sent := true;
  end;
endruleset;

rule "home takes a response"
  response_queue.count > 0
==>
var r  : Response;
    it : Item;
begin
  r := response_queue.entry[0];
  for q : QueueSlot do
    if q + 1 < response_queue.count then
      response_queue.entry[q] := response_queue.entry[q + 1];
    endif;
  end;
  undefine response_queue.entry[response_queue.count - 1];
  response_queue.count := response_queue.count - 1;

  -- the request
  undefine it;
  it.kind      := Transaction;
  it.request   := r.request;
  it.announced := false;
  it.started   := false;
  it.granted   := false;
  it.snoop     := NoSnoop;
  it.mask      := Nobody();
  if r.snoop != NoSnoop & r.snoop != BackInvalidate then
    it.snoop := r.snoop;
    it.mask  := r.snoop_mask;
  endif;
  AddItem(r.request.line, it);

  -- the victim, named in the response or seen only as a snoop
  if r.victim_valid | r.snoop = BackInvalidate then
    undefine it;
    it.kind      := Victim;
    it.announced := r.victim_valid;
    it.started   := false;
    it.granted   := false;
    it.snoop     := NoSnoop;
    it.mask      := Nobody();
    if r.snoop = BackInvalidate then
      it.snoop := BackInvalidate;
      it.mask  := r.snoop_mask;
    endif;
    if r.victim_valid then
      AddItem(r.victim_line, it);
    else
      AddItem(r.snoop_line, it);
    endif;
  endif;
end;

ruleset l : Line; i : ItemSlot do
  rule "home starts an item and sends its snoop"
    i < items[l].count & !items[l].entry[i].started & MayStart(l, i)
  ==>
  begin
    alias it : items[l].entry[i] do
      it.started := true;
      it.waiting := it.mask;
      for a : Agent do
        if it.waiting[a] then
          if snoop_in[a][l] != NoSnoop then
            error "two snoops of one line in flight to one agent";
          endif;
          snoop_in[a][l] := it.snoop;
        endif;
      end;
    endalias;
  end;

  rule "home answers the requester"
    i < items[l].count & items[l].entry[i].kind = Transaction &
    items[l].entry[i].started & !items[l].entry[i].granted &
    IsEmpty(items[l].entry[i].waiting)
  ==>
  var a : Agent;
  begin
    a := items[l].entry[i].request.agent;
    if fill[a].valid then
      error "fill channel busy";
    endif;
    fill[a].valid := true;
    fill[a].line  := l;
    switch items[l].entry[i].request.opcode
    case ReadShared:
      fill[a].grant   := GrantShared;
      fill[a].version := memory[l];
    case ReadUnique, CleanUnique:
      fill[a].grant   := GrantUnique;
      fill[a].version := memory[l];
    else
      fill[a].grant   := Completion;
    endswitch;
    items[l].entry[i].granted := true;
  end;

  rule "home completes a BackInvalidate"
    i < items[l].count & items[l].entry[i].kind = Victim &
    items[l].entry[i].started & IsEmpty(items[l].entry[i].waiting)
  ==>
  begin
    RemoveItem(l, i);
  end;
endruleset;

ruleset a : Agent; l : Line do
  rule "home takes a snoop reply"
    snoop_reply[a][l].valid
  ==>
  var found : boolean;
  begin
    found := false;
    for i : ItemSlot do
      if i < items[l].count & !found then
        if items[l].entry[i].started & items[l].entry[i].waiting[a] then
          found := true;
          items[l].entry[i].waiting[a] := false;
        endif;
      endif;
    end;
    if !found then
      error "snoop reply without a snoop";
    endif;
    if snoop_reply[a][l].data then
      memory[l] := snoop_reply[a][l].version;
    endif;
    undefine snoop_reply[a][l];
    snoop_reply[a][l].valid := false;
  end;
endruleset;

-- ===========================================================================
--  Snoop filter
-- ===========================================================================

rule "filter looks up a request"
  bank_queue.count > 0 &
  response_queue.count < LINE_COUNT &
  !(bank_mode = Sweeping & FIX_S1)
==>
var r : Request;
    response : Response;
begin
  r := bank_queue.entry[0];
  for q : QueueSlot do
    if q + 1 < bank_queue.count then
      bank_queue.entry[q] := bank_queue.entry[q + 1];
    endif;
  end;
  undefine bank_queue.entry[bank_queue.count - 1];
  bank_queue.count := bank_queue.count - 1;

  Lookup(r, response);
  response_queue.entry[response_queue.count] := response;
  response_queue.count := response_queue.count + 1;
end;

-- ===========================================================================
--  Errors, resets and software
-- ===========================================================================

ruleset w : Way do
  rule "tag word becomes uncorrectable"
    faults_left > 0 & bank_mode = InService & !ways[w].tag_bad
  ==>
  begin
    ways[w].tag_bad := true;
    faults_left := faults_left - 1;
  end;

  rule "vector becomes uncorrectable"
    faults_left > 0 & bank_mode = InService &
    ways[w].valid & !ways[w].tag_bad & ways[w].fault = NoFault
  ==>
  begin
    ways[w].fault := VectorBad;
    faults_left := faults_left - 1;
  end;

  rule "vector and coarse parity become uncorrectable"
    faults_left > 0 & bank_mode = InService &
    ways[w].valid & !ways[w].tag_bad & ways[w].fault = NoFault
  ==>
  begin
    ways[w].fault := VectorParityBad;
    faults_left := faults_left - 1;
  end;
endruleset;

-- Requests in the block at a core reset are lost, so the model resets
-- only an idle block.
rule "core reset"
  resets_left > 0 & bank_queue.count = 0 & response_queue.count = 0
==>
begin
  for w : Way do
    ClearEntry(ways[w]);
  end;
  victim_pointer := 0;
  if FIX_R7 then
    bank_mode := Disabled;
  else
    bank_mode := InService;
  endif;
  resets_left := resets_left - 1;
end;

rule "software disables the bank"
  resets_left > 0 & bank_mode != Disabled
==>
begin
  bank_mode := Disabled;
  resets_left := resets_left - 1;
end;

-- enable rule: no agent holds a line and no request is outstanding
rule "software enables the bank"
  bank_mode = Disabled &
  (forall a : Agent do
     !outstanding[a].valid &
     forall l : Line do cache[a][l].state = I end
   end) &
  (forall l : Line do items[l].count = 0 end)
==>
begin
  for w : Way do
    ClearEntry(ways[w]);
  end;
  victim_pointer := 0;
  bank_mode := Sweeping;
end;

rule "sweep ends"
  bank_mode = Sweeping
==>
begin
  bank_mode := InService;
end;

-- ===========================================================================
--  Properties
-- ===========================================================================

invariant "single writer"
  forall l : Line do
    forall a : Agent do
      cache[a][l].state = M ->
        forall b : Agent do b != a -> cache[b][l].state = I end
    end
  end;

invariant "readers see the last write"
  forall l : Line do
    forall a : Agent do
      cache[a][l].state != I -> cache[a][l].version = latest[l]
    end
  end;

invariant "filter lists every holder"
  forall l : Line do
    forall a : Agent do
      cache[a][l].state != I -> Covered(l, a)
    end
  end;

-- Progress: once the agents stop issuing, every request must complete.
-- Run with deadlock detection "stuck", so a drained state that cannot
-- reach this rule is reported as a deadlock.
rule "agents stop issuing"
  !draining
==>
begin
  draining := true;
end;

rule "every request complete"
  draining &
  (forall a : Agent do !outstanding[a].valid end) &
  (forall l : Line do items[l].count = 0 end)
==>
begin
end;
