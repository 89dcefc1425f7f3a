-- ===========================================================================
--  sf_pipeline.m : one bank's lookup pipeline, cycle by cycle
-- ===========================================================================

const
  SET_COUNT         : 2;
  QUEUE_DEPTH       : 3;
  BANK_CREDITS      : 3;
  VALUE_COUNT       : 4;
  SEQUENCE_COUNT    : 4;
  WRITE_STAGE       : 4;   -- write at R+4
  MAX_READ_TO_WRITE : 6;

  -- false removes the rule from the design
  SAME_SET_HOLD      : true;   -- issue rule holds a set with a lookup in flight
  SWEEP_AFTER_WRITES : true;   -- sweep waits for writes in flight

type
  SetIndex   : 0..SET_COUNT-1;
  SetChoice  : 0..SET_COUNT;           -- SET_COUNT: no request this cycle
  Value      : 0..VALUE_COUNT-1;
  Sequence   : 0..SEQUENCE_COUNT-1;
  Stage      : 1..WRITE_STAGE;          -- edges since the read
  QueueSlot  : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  BankMode   : enum { Disabled, Sweeping, InService };
  Software   : enum { NoWrite, Enable, Disable };

  Request : record
    set      : SetIndex;
    sequence : Sequence;
  end;

  Lookup : record
    valid    : boolean;
    set      : SetIndex;
    sequence : Sequence;
    tracked  : boolean;
    value    : Value;
  end;

var
  bank_mode   : BankMode;
  sweep_set   : SetIndex;
  queue       : record
                  count : QueueCount;
                  entry : array [QueueSlot] of Request;
                end;
  pipe        : array [Stage] of Lookup;
  row         : array [SetIndex] of Value;
  reads       : array [SetIndex] of Value;   -- lookups that have read the set
  next_in     : Sequence;
  next_out    : Sequence;

-- ===========================================================================
--  Helpers
-- ===========================================================================

function InBank(): 0..QUEUE_DEPTH + WRITE_STAGE;
var n : 0..QUEUE_DEPTH + WRITE_STAGE;
begin
  n := queue.count;
  for s : Stage do
    if pipe[s].valid then n := n + 1; endif;
  end;
  return n;
end;

function WritesPending(): boolean;
begin
  return exists s : Stage do pipe[s].valid & pipe[s].tracked end;
end;

procedure Empty(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

-- ===========================================================================
--  Start state
-- ===========================================================================

startstate "core reset"
begin
  bank_mode := Disabled;
  undefine sweep_set;
  undefine queue;
  queue.count := 0;
  for s : Stage do
    Empty(pipe[s]);
  end;
  for i : SetIndex do
    row[i]   := 0;
    reads[i] := 0;
  end;
  next_in  := 0;
  next_out := 0;
end;

-- ===========================================================================
--  Clock edge
-- ===========================================================================

-- One rule fires per core_clk edge. The ruleset chooses the request that
-- the ingress delivers at this edge and the register write that acts in it.
ruleset arrival : SetChoice; software : Software do
  rule "core_clk edge"
    (arrival != SET_COUNT -> InBank() < BANK_CREDITS) &
    (software = Enable  -> bank_mode = Disabled) &
    (software = Disable -> bank_mode != Disabled)
  ==>
  var port_busy : boolean;
      mode      : BankMode;
      issue     : boolean;
      head      : Request;
      read      : Lookup;
  begin
    port_busy := false;
    mode      := bank_mode;

    -- W: row write and egress queue write
    if pipe[WRITE_STAGE].valid then
      alias w : pipe[WRITE_STAGE] do
        if w.tracked then
          assert WRITE_STAGE <= MAX_READ_TO_WRITE "read to write-back too long";
          row[w.set] := (w.value + 1) % VALUE_COUNT;
          port_busy  := true;
        endif;
        if w.sequence != next_out then
          error "bank answers out of order";
        endif;
        next_out := (next_out + 1) % SEQUENCE_COUNT;
      endalias;
    endif;

    -- Sweep, after every write in flight has landed. The issue rule below
    -- uses the mode held before this edge, because the last sweep write
    -- would otherwise share the port with the first read.
    if bank_mode = Sweeping & !port_busy &
       (!SWEEP_AFTER_WRITES | !WritesPending()) then
      row[sweep_set]   := 0;
      reads[sweep_set] := 0;
      port_busy := true;
      if sweep_set = SET_COUNT - 1 then
        bank_mode := InService;
        undefine sweep_set;
      else
        sweep_set := sweep_set + 1;
      endif;
    endif;

    -- R: issue rule
    issue := false;
    if queue.count > 0 & mode != Sweeping & !pipe[WRITE_STAGE].valid then
      head  := queue.entry[0];
      issue := true;
      if SAME_SET_HOLD then
        for s : Stage do
          if s < WRITE_STAGE & pipe[s].valid then
            if pipe[s].set = head.set then
              issue := false;
            endif;
          endif;
        end;
      endif;
    endif;

    Empty(read);
    if issue then
      read.valid    := true;
      read.set      := head.set;
      read.sequence := head.sequence;
      read.tracked  := mode = InService;
      if read.tracked then
        if port_busy then
          error "read and write on one port";
        endif;
        if row[head.set] != reads[head.set] then
          error "lookup reads a row before the previous write";
        endif;
        read.value := row[head.set];
        reads[head.set] := (reads[head.set] + 1) % VALUE_COUNT;
      endif;

      for q : QueueSlot do
        if q + 1 < queue.count then
          queue.entry[q] := queue.entry[q + 1];
        endif;
      end;
      undefine queue.entry[queue.count - 1];
      queue.count := queue.count - 1;
    endif;

    -- T, V, U, W advance, no stage stalls
    for k : 0..WRITE_STAGE - 2 do
      pipe[WRITE_STAGE - k] := pipe[WRITE_STAGE - k - 1];
    end;
    pipe[1] := read;

    -- ingress delivers a request
    if arrival != SET_COUNT then
      queue.entry[queue.count].set      := arrival;
      queue.entry[queue.count].sequence := next_in;
      queue.count := queue.count + 1;
      next_in := (next_in + 1) % SEQUENCE_COUNT;
    endif;

    -- bank enable written
    switch software
    case Enable:
      bank_mode := Sweeping;
      sweep_set := 0;
    case Disable:
      bank_mode := Disabled;
      undefine sweep_set;
    else
    endswitch;
  end;
endruleset;

-- ===========================================================================
--  Properties
-- ===========================================================================

invariant "bank credits"
  InBank() <= BANK_CREDITS;

liveness "bank queue drains"
  queue.count = 0;
