const
  RESIDUAL_CACHE_DEPTH : 2;
  FLOWS : 2;

  -- Fixes, each switched off to show the failure that it cures
  CLEAR_WHEN_IDLE : 1;
  SUPPRESS_ENABLED : 1;
  APB_WAITS_FOR_CLUSTER : 1;

  LENGTH : 16;                  -- payload bytes of every packet
  SEQUENCES : 2;                -- sequence numbers are kept modulo this
  CHANNEL_SLOTS : 2 * RESIDUAL_CACHE_DEPTH;

type
  Flow : scalarset(FLOWS);
  Count : 0..31;
  Sequence : 0..SEQUENCES - 1;
  Slot : 0..RESIDUAL_CACHE_DEPTH - 1;
  Fill : 0..RESIDUAL_CACHE_DEPTH;
  Way : 0..RESIDUAL_CACHE_DEPTH - 1;
  ChannelSlot : 0..CHANNEL_SLOTS - 1;
  ChannelFill : 0..CHANNEL_SLOTS;

  FlowState : record
    open : boolean;             -- format is not 3
    sequence : Sequence;        -- expected sequence number
    offset : Count;             -- vector byte offset, bits 4 to 0
  end;

  Residual : record
    count : Count;
    age : 0..1;                 -- 1: older than the newest leftover of the flow
  end;

  Kind : enum { LOOKUP, WRITE_BACK, BROKEN_WRITE };

  Request : record              -- partition to cluster
    kind : Kind;
    flow : Flow;
    sequence : Sequence;
    first : boolean;
    last : boolean;
    data : Residual;
  end;

  Response : record             -- cluster to partition
    flow : Flow;
    accept : boolean;
    offset : Count;
    data : Residual;
  end;

  Packet : record
    flow : Flow;
    first : boolean;
    last : boolean;
    mismatch : boolean;         -- tlast will disagree with the UDP length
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
    age : 0..1;
    broken : boolean;
  end;

var
  -- REFERENCE
  reference : array [Flow] of FlowState;
  emitted : array [Flow] of Count;          -- offset of the next byte to leave

  -- PARTITION
  enabled : boolean;                        -- cfg_enable
  queue : array [Slot] of Packet;           -- between lookup and write-back, oldest first
  fill : Fill;
  merging : boolean;                        -- queue[0] is in the merge
  mergeCount : Count;
  cache : array [Way] of Line;              -- most recently written first

  -- LINKS
  requests : array [ChannelSlot] of Request;
  requestFill : ChannelFill;
  responses : array [Slot] of Response;
  responseFill : Fill;

  -- CLUSTER
  table : array [Flow] of FlowState;
  store : array [Flow] of Residual;

-- HELPERS

function Stale() : Residual;
var
  copy : Residual;
begin
  copy.count := 0;
  copy.age := 1;
  return copy;
end;

function Closed() : FlowState;
var
  state : FlowState;
begin
  state.open := false;
  state.sequence := 0;
  state.offset := 0;
  return state;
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

function Idle() : boolean;
begin
  return !enabled & fill = 0;
end;

-- A new leftover of the flow makes every other copy stale. The count of a
-- stale copy is set to 0 to keep the state count down, because any use of
-- a stale copy is already an error.
procedure Supersede(f : Flow);
begin
  store[f] := Stale();
  for c : ChannelSlot do
    if c < requestFill then
      if requests[c].kind = WRITE_BACK & requests[c].flow = f then
        requests[c].data := Stale();
      end;
    end;
  end;
  for r : Slot do
    if r < responseFill then
      if responses[r].flow = f & responses[r].accept & !isundefined(responses[r].data.age) then
        responses[r].data := Stale();
      end;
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

procedure ClearCache();
begin
  for w : Way do
    undefine cache[w];
    cache[w].valid := false;
  end;
end;

-- The cache is cleared in every cycle in which the port is disabled and idle.
procedure Settle();
begin
  if CLEAR_WHEN_IDLE = 1 & Idle() then
    ClearCache();
  end;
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

procedure Send(request : Request);
begin
  assert requestFill < CHANNEL_SLOTS "request channel overflow";
  requests[requestFill] := request;
  requestFill := requestFill + 1;
end;

function YoungerRestart(f : Flow) : boolean;
begin
  for s : Slot do
    if s >= 1 & s < fill then
      if queue[s].flow = f & queue[s].first then
        return true;
      end;
    end;
  end;
  return false;
end;

-- PARSER

ruleset f : Flow; first : boolean; last : boolean; mismatch : boolean; skip : boolean do
  rule "lookup leaves"
    enabled & fill < RESIDUAL_CACHE_DEPTH
  ==>
  var
    packet : Packet;
    request : Request;
    sequence : Sequence;
  begin
    sequence := reference[f].sequence;
    if skip then
      sequence := (sequence + 1) % SEQUENCES;
    end;

    undefine packet;
    packet.flow := f;
    packet.first := first;
    packet.last := last;
    packet.mismatch := mismatch;
    packet.answered := false;
    packet.expected := first | (reference[f].open & !skip);
    if packet.expected then
      packet.start := 0;
      if !first then
        packet.start := reference[f].offset;
      end;
      reference[f].open := !mismatch & !last;
      reference[f].sequence := (sequence + 1) % SEQUENCES;
      reference[f].offset := 0;
      if reference[f].open then
        reference[f].offset := (packet.start + LENGTH) % 32;
      end;
    end;
    queue[fill] := packet;
    fill := fill + 1;

    undefine request;
    request.kind := LOOKUP;
    request.flow := f;
    request.sequence := sequence;
    request.first := first;
    request.last := last;
    Send(request);
  end;
end;

-- CLUSTER

rule "cluster takes a request"
  requestFill > 0
==>
var
  request : Request;
  response : Response;
  entry : FlowState;
begin
  request := requests[0];
  for c : ChannelSlot do
    if c + 1 < requestFill then
      requests[c] := requests[c + 1];
    end;
  end;
  undefine requests[requestFill - 1];
  requestFill := requestFill - 1;

  switch request.kind
  case LOOKUP:
    entry := table[request.flow];
    undefine response;
    response.flow := request.flow;
    response.accept := request.first
      | (entry.open & entry.sequence = request.sequence);
    if response.accept then
      response.offset := 0;
      if !request.first then
        response.offset := entry.offset;
        response.data := store[request.flow];
      end;
      table[request.flow] := Closed();
      if !request.last then
        table[request.flow].open := true;
        table[request.flow].sequence := (request.sequence + 1) % SEQUENCES;
        table[request.flow].offset := (response.offset + LENGTH) % 32;
      end;
    end;
    assert responseFill < RESIDUAL_CACHE_DEPTH "response queue overflow";
    responses[responseFill] := response;
    responseFill := responseFill + 1;
  case WRITE_BACK:
    store[request.flow] := request.data;
  case BROKEN_WRITE:
    table[request.flow] := Closed();
  end;
end;

-- PARTITION

rule "response arrives"
  responseFill > 0
==>
var
  answer : Fill;
  response : Response;
begin
  response := responses[0];
  for r : Slot do
    if r + 1 < responseFill then
      responses[r] := responses[r + 1];
    end;
  end;
  undefine responses[responseFill - 1];
  responseFill := responseFill - 1;

  answer := fill;
  for s : Slot do
    if s < fill & answer = fill then
      if !queue[s].answered then
        answer := s;
      end;
    end;
  end;
  assert answer < fill "response with no lookup outstanding";
  assert queue[answer].flow = response.flow "response for another flow";
  queue[answer].answered := true;
  queue[answer].accept := response.accept;
  if response.accept then
    queue[answer].offset := response.offset;
    if !queue[answer].first then
      queue[answer].data := response.data;
    end;
  end;
end;

rule "merge starts"
  !merging & fill > 0 & queue[0].answered
==>
var
  head : Packet;
  way : 0..RESIDUAL_CACHE_DEPTH;
  source : Residual;
  drop : boolean;
begin
  head := queue[0];
  way := CacheWay(head.flow);
  drop := !head.accept;
  if !drop & !head.first & way < RESIDUAL_CACHE_DEPTH then
    drop := cache[way].broken;
  end;
  if drop then
    assert !head.expected "packet dropped that the reference accepts";
    PopQueue();
    Settle();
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

-- The merge may wait here for credits as long as the ALU withholds them.
rule "merge ends"
  merging
==>
var
  head : Packet;
  request : Request;
begin
  head := queue[0];
  Supersede(head.flow);
  undefine request;
  request.flow := head.flow;
  if head.mismatch then
    CacheWrite(head.flow, 0, true);
    emitted[head.flow] := 0;
    if SUPPRESS_ENABLED = 0 | !YoungerRestart(head.flow) then
      request.kind := BROKEN_WRITE;
      Send(request);
    end;
  else
    request.kind := WRITE_BACK;
    request.data.count := (mergeCount + LENGTH) % 32;
    request.data.age := 0;
    emitted[head.flow] := (head.offset + LENGTH) % 32;
    if head.last then
      request.data.count := 0;
      emitted[head.flow] := 0;
    end;
    CacheWrite(head.flow, request.data.count, false);
    Send(request);
  end;
  merging := false;
  undefine mergeCount;
  PopQueue();
  Settle();
end;

-- APB

rule "port enabled"
  !enabled
==>
begin
  enabled := true;
end;

rule "port disabled"
  enabled
==>
begin
  enabled := false;
  Settle();
end;

function TableAccessAllowed() : boolean;
begin
  return Idle() & (APB_WAITS_FOR_CLUSTER = 0 | requestFill = 0);
end;

ruleset f : Flow; open : boolean; sequence : Sequence; offset : 0..1 do
  rule "APB table write"
    TableAccessAllowed() & (open | (sequence = 0 & offset = 0))
  ==>
  var
    state : FlowState;
  begin
    state := Closed();
    if open then
      state.open := true;
      state.sequence := sequence;
      state.offset := offset * LENGTH;
    end;
    table[f] := state;
    reference[f] := state;
    Supersede(f);
    store[f].count := state.offset;
    store[f].age := 0;
    emitted[f] := state.offset;
  end;
end;

ruleset f : Flow do
  rule "APB table read"
    TableAccessAllowed()
  ==>
  begin
    assert table[f].open = reference[f].open "table read differs from the reference";
    if reference[f].open then
      assert table[f] = reference[f] "table read differs from the reference";
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  for f : Flow do
    reference[f] := Closed();
    emitted[f] := 0;
    table[f] := Closed();
    store[f] := Stale();
  end;
  enabled := false;
  undefine queue;
  fill := 0;
  merging := false;
  undefine mergeCount;
  ClearCache();
  undefine requests;
  requestFill := 0;
  undefine responses;
  responseFill := 0;
end;

-- PROPERTIES

invariant "one cache line per flow"
  forall a : Way do forall b : Way do
    (a < b & cache[a].valid & cache[b].valid) -> cache[a].flow != cache[b].flow
  end end;

-- At rest an open flow's leftover is found in exactly one place that the next
-- merge would use: the cache line, else the newest write-back on its way, else
-- the store.
invariant "leftover bytes of a resting flow have one current owner"
  forall f : Flow do
    (reference[f].open & !InFlight(f)) ->
      (CacheWay(f) < RESIDUAL_CACHE_DEPTH
        ? (!cache[CacheWay(f)].broken & cache[CacheWay(f)].age = 0
           & cache[CacheWay(f)].count = reference[f].offset)
        : (exists c : ChannelSlot do
             c < requestFill & requests[c].kind = WRITE_BACK & requests[c].flow = f end
           ? (forall c : ChannelSlot do
                (c < requestFill & requests[c].kind = WRITE_BACK & requests[c].flow = f
                  & !(exists d : ChannelSlot do
                        d > c & d < requestFill & requests[d].kind = WRITE_BACK
                        & requests[d].flow = f end))
                -> (requests[c].data.age = 0 & requests[c].data.count = reference[f].offset)
              end)
           : (store[f].age = 0 & store[f].count = reference[f].offset)))
  end;

invariant "table agrees with the reference when drained"
  (fill = 0 & requestFill = 0 & responseFill = 0)
  -> forall f : Flow do
       table[f].open = reference[f].open
       & (reference[f].open -> table[f] = reference[f])
     end;

liveness "port drains"
  fill = 0 & requestFill = 0 & responseFill = 0;
