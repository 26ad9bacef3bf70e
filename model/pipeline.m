const
  RESIDUAL_CACHE_DEPTH : 4;
  FLOWS : 5;
  FULL_TRAFFIC : 0;             -- 1: also restarts, last flags, length errors, rejects

  -- Fixes, each switched off to show the failure that it cures
  HOLD_ENABLED : 1;
  WRITE_REGISTER_ENABLED : 1;
  BROKEN_QUEUE_ENABLED : 1;
  SUPPRESS_ENABLED : 1;
  CANCEL_ARRIVING : 0;          -- 1: an update also cancels a broken write of its own edge

  LENGTH : 16;                  -- payload bytes of every packet
  BROKEN_SLOTS : 4;
  BUFFER_SLOTS : 2;

  -- Without the hold only the payload queue bounds the packets in flight.
  SLOTS : RESIDUAL_CACHE_DEPTH + 2 * (1 - HOLD_ENABLED);

type
  Flow : scalarset(FLOWS);
  Count : 0..31;
  Age : 0..1;                   -- 1: older than the newest leftover of the flow
  Slot : 0..SLOTS - 1;
  Fill : 0..SLOTS;
  Way : 0..RESIDUAL_CACHE_DEPTH - 1;
  Since : 0..3;                 -- cycles since an event, minus one, saturating

  TableEntry : record
    open : boolean;             -- format is not 3
    offset : Count;             -- vector byte offset, bits 4 to 0
  end;

  Residual : record
    count : Count;
    age : Age;
  end;

  LookupInput : record
    valid : boolean;
    flow : Flow;
    first : boolean;
    last : boolean;
    mismatch : boolean;         -- tlast will disagree with the UDP length
  end;

  LookupStage : record
    valid : boolean;
    flow : Flow;
    first : boolean;
    last : boolean;
  end;

  ReadStage : record
    valid : boolean;
    flow : Flow;
    first : boolean;
    last : boolean;
    table : TableEntry;
    store : Residual;
  end;

  Response : record
    valid : boolean;
    flow : Flow;
    first : boolean;
    accept : boolean;
    offset : Count;
    data : Residual;
  end;

  Packet : record
    flow : Flow;
    first : boolean;
    last : boolean;
    mismatch : boolean;
    expected : boolean;         -- reference verdict
    start : Count;              -- reference start offset
    answered : boolean;
    accept : boolean;
    offset : Count;
    data : Residual;
  end;

  Line : record
    valid : boolean;
    flow : Flow;
    count : Count;
    age : Age;
    broken : boolean;
  end;

  TableWrite : record
    valid : boolean;
    flow : Flow;
    entry : TableEntry;
  end;

  StoreWrite : record
    flow : Flow;
    data : Residual;
  end;

var
  -- REFERENCE
  referenceOpen : array [Flow] of boolean;
  referenceOffset : array [Flow] of Count;
  emitted : array [Flow] of Count;          -- offset of the next byte to leave

  -- PARTITION
  queue : array [Slot] of Packet;           -- between lookup and write-back, oldest first
  fill : Fill;
  merging : boolean;                        -- queue[0] is in the merge
  mergeCount : Count;
  cache : array [Way] of Line;              -- most recently written first
  lookupSince : Since;
  lastGapTwo : boolean;
  brokenSince : Since;
  writeBackLast : boolean;

  -- CLUSTER
  lookupStage : LookupStage;
  readStage : ReadStage;
  response : Response;
  table : array [Flow] of TableEntry;
  store : array [Flow] of Residual;
  writeRegister : TableWrite;
  brokenQueue : array [0..BROKEN_SLOTS - 1] of Flow;
  brokenFill : 0..BROKEN_SLOTS;
  buffer : array [0..BUFFER_SLOTS - 1] of StoreWrite;
  bufferFill : 0..BUFFER_SLOTS;

-- HELPERS

function Stale() : Residual;
var
  copy : Residual;
begin
  copy.count := 0;
  copy.age := 1;
  return copy;
end;

function Later(s : Since) : Since;
begin
  if s = 3 then
    return 3;
  end;
  return s + 1;
end;

function CacheWay(f : Flow) : 0..RESIDUAL_CACHE_DEPTH;
begin
  for w : Way do
    if cache[w].valid then
      if cache[w].flow = f then
        return w;
      end;
    end;
  end;
  return RESIDUAL_CACHE_DEPTH;
end;

function InFlight(f : Flow) : boolean;
begin
  for s : Slot do
    if s < fill then
      if queue[s].flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A new leftover of the flow makes every other copy stale. The count of a
-- stale copy is set to 0 to keep the state count down, because any use of
-- a stale copy is already an error.
procedure Supersede(f : Flow);
begin
  store[f] := Stale();
  for b := 0 to BUFFER_SLOTS - 1 do
    if b < bufferFill then
      if buffer[b].flow = f then
        buffer[b].data := Stale();
      end;
    end;
  end;
  if readStage.valid then
    if readStage.flow = f & !readStage.first then
      readStage.store := Stale();
    end;
  end;
  if response.valid then
    if response.flow = f & response.accept & !response.first then
      response.data := Stale();
    end;
  end;
  for s : Slot do
    if s < fill then
      if queue[s].flow = f & queue[s].answered & !queue[s].first then
        if queue[s].accept then
          queue[s].data := Stale();
        end;
      end;
    end;
  end;
  for w : Way do
    if cache[w].valid then
      if cache[w].flow = f then
        cache[w].age := 1;
      end;
    end;
  end;
end;

-- Write a line and make it the most recent, evicting the least recent if needed.
procedure CacheWrite(f : Flow; count : Count; broken : boolean);
var
  line : Line;
  from : 0..RESIDUAL_CACHE_DEPTH;
begin
  from := CacheWay(f);
  if from = RESIDUAL_CACHE_DEPTH then
    from := RESIDUAL_CACHE_DEPTH - 1;
  end;
  for w := RESIDUAL_CACHE_DEPTH - 1 to 1 by -1 do
    if w <= from then
      cache[w] := cache[w - 1];
    end;
  end;
  line.valid := true;
  line.flow := f;
  line.count := count;
  line.age := 0;
  line.broken := broken;
  cache[0] := line;
end;

procedure PopQueue();
begin
  for s : Slot do
    if s + 1 < fill then
      queue[s] := queue[s + 1];
    end;
  end;
  undefine queue[fill - 1];
  fill := fill - 1;
end;

function YoungerRestart(f : Flow; lookup : LookupInput) : boolean;
begin
  if lookup.valid then
    if lookup.flow = f & lookup.first then
      return true;
    end;
  end;
  for s : Slot do
    if s >= 1 & s < fill then
      if queue[s].flow = f & queue[s].first then
        return true;
      end;
    end;
  end;
  return false;
end;

-- RULE GUARDS

function Input(flow : Flow; first : boolean; last : boolean; mismatch : boolean) : LookupInput;
var
  lookup : LookupInput;
begin
  lookup.valid := true;
  lookup.flow := flow;
  lookup.first := first;
  lookup.last := last;
  lookup.mismatch := mismatch;
  return lookup;
end;

function CanStart() : boolean;
begin
  return !merging & fill > 0 & queue[0].answered;
end;

function Dropping() : boolean;
var
  way : 0..RESIDUAL_CACHE_DEPTH;
begin
  if !CanStart() then
    return false;
  end;
  if !queue[0].accept then
    return true;
  end;
  way := CacheWay(queue[0].flow);
  return !queue[0].first & way < RESIDUAL_CACHE_DEPTH & cache[way].broken;
end;

function CanFinish() : boolean;
begin
  return merging & !writeBackLast;
end;

function SendsBroken(finish : boolean; lookup : LookupInput) : boolean;
begin
  if !finish then
    return false;
  end;
  if !queue[0].mismatch then
    return false;
  end;
  return SUPPRESS_ENABLED = 0 | !YoungerRestart(queue[0].flow, lookup);
end;

function CanLookup(lookup : LookupInput; finish : boolean) : boolean;
var
  leaving : 0..1;
begin
  if lookupSince = 0 then
    return false;
  end;
  if lastGapTwo & lookupSince = 1 then
    return false;
  end;
  if brokenSince < 2 then
    return false;
  end;
  -- A packet counts until the end of the cycle of its write-back or drop.
  leaving := 0;
  if finish | Dropping() then
    leaving := 1;
  end;
  if HOLD_ENABLED = 1 & fill - leaving >= RESIDUAL_CACHE_DEPTH then
    return false;
  end;
  if fill - leaving >= SLOTS then
    return false;
  end;
  return !SendsBroken(finish, lookup);
end;

-- ONE CORE CYCLE

procedure Cycle(lookup : LookupInput; start : boolean; finish : boolean);
var
  head : Packet;
  way : 0..RESIDUAL_CACHE_DEPTH;
  source : Residual;
  drop : boolean;
  storeWriteValid : boolean;
  storeWrite : StoreWrite;
  brokenValid : boolean;
  brokenFlow : Flow;
  nextResponse : Response;
  nextRead : ReadStage;
  update : TableWrite;
  entry : TableEntry;
  tableRead : boolean;
  tableWritten : boolean;
  arrived : 0..BROKEN_SLOTS;
  kept : 0..BROKEN_SLOTS;
  answer : Fill;
  packet : Packet;
begin
  storeWriteValid := false;
  brokenValid := false;

  -- MERGE START
  if start then
    head := queue[0];
    way := CacheWay(head.flow);
    drop := !head.accept;
    if !drop & !head.first & way < RESIDUAL_CACHE_DEPTH then
      drop := cache[way].broken;
    end;
    if drop then
      assert !head.expected "packet dropped that the reference accepts";
      PopQueue();
    else
      assert head.expected "packet merged that the reference rejects";
      if head.first then
        source.count := 0;
        source.age := 0;
      elsif way < RESIDUAL_CACHE_DEPTH then
        source.count := cache[way].count;
        source.age := cache[way].age;
      else
        source := head.data;
      end;
      assert source.count = head.offset "merge-start count differs from the response offset";
      assert source.age = 0 "merge starts from stale leftover bytes";
      assert head.offset = head.start "response offset differs from the reference";
      assert head.first | emitted[head.flow] = head.offset "words leave out of offset order";
      if head.first then
        Supersede(head.flow);
        CacheWrite(head.flow, 0, false);
        emitted[head.flow] := 0;
      end;
      merging := true;
      mergeCount := source.count;
    end;
  end;

  -- MERGE END AND WRITE-BACK
  if finish then
    head := queue[0];
    Supersede(head.flow);
    if head.mismatch then
      CacheWrite(head.flow, 0, true);
      emitted[head.flow] := 0;
      if SendsBroken(finish, lookup) then
        brokenValid := true;
        brokenFlow := head.flow;
      end;
    else
      storeWrite.flow := head.flow;
      storeWrite.data.count := (mergeCount + LENGTH) % 32;
      storeWrite.data.age := 0;
      emitted[head.flow] := (head.offset + LENGTH) % 32;
      if head.last then
        storeWrite.data.count := 0;
        emitted[head.flow] := 0;
      end;
      CacheWrite(head.flow, storeWrite.data.count, false);
      storeWriteValid := true;
    end;
    merging := false;
    undefine mergeCount;
    PopQueue();
  end;

  -- SEQUENCE CHECK AND TABLE BYPASS
  undefine nextResponse;
  nextResponse.valid := false;
  undefine update;
  update.valid := false;
  if readStage.valid then
    entry := readStage.table;
    if writeRegister.valid then
      if writeRegister.flow = readStage.flow then
        entry := writeRegister.entry;
      end;
    end;
    for q := 0 to BROKEN_SLOTS - 1 do
      if q < brokenFill then
        if brokenQueue[q] = readStage.flow then
          entry.open := false;
          entry.offset := 0;
        end;
      end;
    end;
    nextResponse.valid := true;
    nextResponse.flow := readStage.flow;
    nextResponse.first := readStage.first;
    nextResponse.accept := readStage.first | entry.open;
    if nextResponse.accept then
      if readStage.first then
        nextResponse.offset := 0;
      else
        nextResponse.offset := entry.offset;
        nextResponse.data := readStage.store;
      end;
      update.valid := true;
      update.flow := readStage.flow;
      update.entry.open := !readStage.last;
      update.entry.offset := 0;
      if !readStage.last then
        update.entry.offset := (nextResponse.offset + LENGTH) % 32;
      end;
    end;
  end;

  -- SRAM READ
  undefine nextRead;
  nextRead.valid := false;
  tableRead := lookupStage.valid;
  if tableRead then
    nextRead.valid := true;
    nextRead.flow := lookupStage.flow;
    nextRead.first := lookupStage.first;
    nextRead.last := lookupStage.last;
    nextRead.table := table[lookupStage.flow];
    -- The read edge also compares against the write buffer, so it sees every
    -- write-back that left the partition no later than the lookup and no other.
    if !lookupStage.first then
      nextRead.store := store[lookupStage.flow];
      for b := 0 to BUFFER_SLOTS - 1 do
        if b < bufferFill then
          if buffer[b].flow = lookupStage.flow then
            nextRead.store := buffer[b].data;
          end;
        end;
      end;
    end;
  end;

  -- SRAM WRITES
  tableWritten := false;
  if writeRegister.valid & (!tableRead | WRITE_REGISTER_ENABLED = 0) then
    assert !tableRead "table read and written in one cycle";
    table[writeRegister.flow] := writeRegister.entry;
    undefine writeRegister;
    writeRegister.valid := false;
    tableWritten := true;
  end;
  if !tableRead & !tableWritten & brokenFill > 0 then
    table[brokenQueue[0]].open := false;
    table[brokenQueue[0]].offset := 0;
    for q := 0 to BROKEN_SLOTS - 2 do
      if q + 1 < brokenFill then
        brokenQueue[q] := brokenQueue[q + 1];
      end;
    end;
    undefine brokenQueue[brokenFill - 1];
    brokenFill := brokenFill - 1;
  end;
  if !tableRead & bufferFill > 0 then
    store[buffer[0].flow] := buffer[0].data;
    for b := 0 to BUFFER_SLOTS - 2 do
      if b + 1 < bufferFill then
        buffer[b] := buffer[b + 1];
      end;
    end;
    undefine buffer[bufferFill - 1];
    bufferFill := bufferFill - 1;
  end;

  -- RESPONSE INTO THE PARTITION
  if response.valid then
    answer := fill;
    for s : Slot do
      if s < fill & answer = fill then
        if !queue[s].answered then
          answer := s;
        end;
      end;
    end;
    assert answer < fill "response with no packet waiting";
    queue[answer].answered := true;
    queue[answer].accept := response.accept;
    if response.accept then
      queue[answer].offset := response.offset;
      if !queue[answer].first then
        queue[answer].data := response.data;
      end;
    end;
  end;

  -- LOOKUP
  undefine lookupStage;
  lookupStage.valid := false;
  if lookup.valid then
    undefine packet;
    packet.flow := lookup.flow;
    packet.first := lookup.first;
    packet.last := lookup.last;
    packet.mismatch := lookup.mismatch;
    packet.answered := false;
    packet.expected := lookup.first | referenceOpen[lookup.flow];
    if packet.expected then
      if lookup.first then
        packet.start := 0;
      else
        packet.start := referenceOffset[lookup.flow];
      end;
      referenceOpen[lookup.flow] := !lookup.mismatch & !lookup.last;
      referenceOffset[lookup.flow] := 0;
      if referenceOpen[lookup.flow] then
        referenceOffset[lookup.flow] := (packet.start + LENGTH) % 32;
      end;
    end;
    queue[fill] := packet;
    fill := fill + 1;
    lookupStage.valid := true;
    lookupStage.flow := lookup.flow;
    lookupStage.first := lookup.first;
    lookupStage.last := lookup.last;
    if lookupSince = 1 then
      lastGapTwo := true;
    else
      lastGapTwo := false;
    end;
    lookupSince := 0;
  else
    lookupSince := Later(lookupSince);
  end;

  -- CLUSTER REGISTERS
  response := nextResponse;
  readStage := nextRead;

  -- The update cancels only the broken writes that its bypass saw. One that
  -- arrives in this edge is younger and is queued after the cancel.
  if update.valid then
    assert !writeRegister.valid "table update lost in the write register";
    kept := 0;
    for q := 0 to BROKEN_SLOTS - 1 do
      if q < brokenFill then
        if brokenQueue[q] != update.flow then
          brokenQueue[kept] := brokenQueue[q];
          kept := kept + 1;
        end;
      end;
    end;
    for q := 0 to BROKEN_SLOTS - 1 do
      if q >= kept & q < brokenFill then
        undefine brokenQueue[q];
      end;
    end;
    brokenFill := kept;
    writeRegister := update;
  end;

  if brokenValid then
    if BROKEN_QUEUE_ENABLED = 1 then
      assert brokenFill < BROKEN_SLOTS "broken-write queue overflow";
      arrived := brokenFill;
      brokenQueue[arrived] := brokenFlow;
      brokenFill := brokenFill + 1;
      if CANCEL_ARRIVING = 1 & update.valid then
        if update.flow = brokenFlow then
          undefine brokenQueue[arrived];
          brokenFill := arrived;
        end;
      end;
    else
      assert !writeRegister.valid "write register overrun by a broken write";
      writeRegister.valid := true;
      writeRegister.flow := brokenFlow;
      writeRegister.entry.open := false;
      writeRegister.entry.offset := 0;
    end;
    brokenSince := 0;
  else
    brokenSince := Later(brokenSince);
  end;

  if storeWriteValid then
    assert bufferFill < BUFFER_SLOTS "store write buffer overflow";
    buffer[bufferFill] := storeWrite;
    bufferFill := bufferFill + 1;
  end;
  writeBackLast := finish;
end;

-- RULES

ruleset finish : boolean do
  rule "cycle"
    finish -> CanFinish()
  ==>
  var
    lookup : LookupInput;
  begin
    undefine lookup;
    lookup.valid := false;
    Cycle(lookup, CanStart(), finish);
  end;
end;

ruleset flow : Flow; first : boolean; last : boolean; mismatch : boolean; finish : boolean do
  rule "cycle with lookup"
    (finish -> CanFinish())
    & (FULL_TRAFFIC = 1 | (!last & !mismatch & first = !referenceOpen[flow]))
    & CanLookup(Input(flow, first, last, mismatch), finish)
  ==>
  begin
    Cycle(Input(flow, first, last, mismatch), CanStart(), finish);
  end;
end;

-- RESET

startstate "reset"
begin
  for f : Flow do
    referenceOpen[f] := false;
    referenceOffset[f] := 0;
    emitted[f] := 0;
    table[f].open := false;
    table[f].offset := 0;
    store[f] := Stale();
  end;

  undefine queue;
  fill := 0;
  merging := false;
  undefine mergeCount;
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
  end;
  lookupSince := 3;
  lastGapTwo := false;
  brokenSince := 3;
  writeBackLast := false;

  undefine lookupStage;
  lookupStage.valid := false;
  undefine readStage;
  readStage.valid := false;
  undefine response;
  response.valid := false;
  undefine writeRegister;
  writeRegister.valid := false;
  undefine brokenQueue;
  brokenFill := 0;
  undefine buffer;
  bufferFill := 0;
end;

-- PROPERTIES

invariant "one cache line per flow"
  forall a : Way do forall b : Way do
    (a < b & cache[a].valid & cache[b].valid) -> cache[a].flow != cache[b].flow
  end end;

-- At rest an open flow's leftover is found in exactly one place that the next
-- merge would use: the cache line, else the newest buffered write, else the store.
invariant "leftover bytes of a resting flow have one current owner"
  forall f : Flow do
    (referenceOpen[f] & !InFlight(f)) ->
      (CacheWay(f) < RESIDUAL_CACHE_DEPTH
        ? (!cache[CacheWay(f)].broken & cache[CacheWay(f)].age = 0
           & cache[CacheWay(f)].count = referenceOffset[f])
        : (exists b : 0..BUFFER_SLOTS - 1 do
             b < bufferFill & buffer[b].flow = f end
           ? (forall b : 0..BUFFER_SLOTS - 1 do
                (b < bufferFill & buffer[b].flow = f
                  & !(exists c : 0..BUFFER_SLOTS - 1 do
                        c > b & c < bufferFill & buffer[c].flow = f end))
                -> (buffer[b].data.age = 0 & buffer[b].data.count = referenceOffset[f])
              end)
           : (store[f].age = 0 & store[f].count = referenceOffset[f])))
  end;

invariant "table agrees with the reference when quiescent"
  (fill = 0 & !lookupStage.valid & !readStage.valid & !response.valid
    & !writeRegister.valid & brokenFill = 0)
  -> forall f : Flow do
       table[f].open = referenceOpen[f]
       & (referenceOpen[f] -> table[f].offset = referenceOffset[f])
     end;

liveness "pipeline drains"
  fill = 0 & !lookupStage.valid & !readStage.valid & !response.valid
  & !writeRegister.valid & brokenFill = 0 & bufferFill = 0;
