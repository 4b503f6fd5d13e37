const
  DEPTH: 2;                    -- coalescer entries
  WORDS: 2;                    -- SRAM words of the bank
  COUNT_MAX: 3;                -- lane saturation value of the model
  WORD_MAX: 2;                 -- hits one increment word can carry in a lane
  PIPE_DEPTH: 2;               -- operations between read issue and write
  FIFO_ROOM: 2;                -- readout FIFO slots the sweep may reserve
  WRITE_HAZARD_CHECK: true;    -- no read to a word with a write in flight
  MERGE_CREDIT: true;          -- a merged word gives its credit back at once

type
  Address: 0..WORDS-1;
  Count: 0..COUNT_MAX;
  EntryIndex: 0..DEPTH-1;
  Credits: 0..DEPTH;

  EntryState: enum { Free, Pending, InFlight };

  Entry: record
    state: EntryState;
    address: Address;
    count: Count;              -- hits waiting for issue
    residual: Count;           -- hits merged after issue
  end;

  Increment: record
    address: Address;
    count: Count;
  end;

  OperationKind: enum { Update, ReadClear };

  Operation: record
    kind: OperationKind;
    address: Address;
    count: Count;
    read: boolean;
    data: Count;               -- word as read
  end;

  ReadoutWord: record
    address: Address;
    data: Count;
  end;

var
  -- EXPANDER
  credit: Credits;
  credit_returns: Credits;                     -- credit messages on the way back

  -- EXPANDER TO COALESCER
  increments: array [0..DEPTH-1] of Increment;
  increment_count: 0..DEPTH;

  -- COALESCER
  entries: array [EntryIndex] of Entry;

  -- BANK
  pipe: array [0..PIPE_DEPTH-1] of Operation;
  pipe_count: 0..PIPE_DEPTH;
  completions: array [0..DEPTH-1] of Address;  -- write completions to the coalescer
  completion_count: 0..DEPTH;
  sram: array [Address] of Count;

  -- READOUT
  sweep_address: Address;
  readout: array [0..FIFO_ROOM-1] of ReadoutWord;
  readout_count: 0..FIFO_ROOM;
  expected_address: Address;

  -- GHOST: hits sent and not yet delivered by a sweep
  outstanding: array [Address] of Count;

-- HELPERS

function saturate(value: 0..2*COUNT_MAX): Count;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function write_in_flight(address: Address): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].address = address then
      return true;
    end;
  end;
  return false;
end;

function entry_for(address: Address): 0..DEPTH;
begin
  for e: EntryIndex do
    if entries[e].state != Free & entries[e].address = address then
      return e;
    end;
  end;
  return DEPTH;
end;

function free_entry(): 0..DEPTH;
begin
  for e: EntryIndex do
    if entries[e].state = Free then
      return e;
    end;
  end;
  return DEPTH;
end;

function entries_in_use(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: EntryIndex do
    if entries[e].state != Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function readout_reserved(): 0..FIFO_ROOM + PIPE_DEPTH;
var n: 0..FIFO_ROOM + PIPE_DEPTH;
begin
  n := readout_count;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = ReadClear & !pipe[i].read then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Hits of one address held anywhere in the block, counting a read-and-clear
-- that has read but not yet written only once.
function held(address: Address): -2*COUNT_MAX..8*COUNT_MAX;
var n: -2*COUNT_MAX..8*COUNT_MAX;
begin
  n := sram[address];
  for i: 0..DEPTH-1 do
    if i < increment_count & increments[i].address = address then
      n := n + increments[i].count;
    end;
  end;
  for e: EntryIndex do
    if entries[e].state = Pending & entries[e].address = address then
      n := n + entries[e].count;
    end;
    if entries[e].state = InFlight & entries[e].address = address then
      n := n + entries[e].residual;
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].address = address then
      if pipe[i].kind = Update then
        n := n + pipe[i].count;
      elsif pipe[i].read then
        n := n - pipe[i].data;
      end;
    end;
  end;
  for i: 0..FIFO_ROOM-1 do
    if i < readout_count & readout[i].address = address then
      n := n + readout[i].data;
    end;
  end;
  return n;
end;

procedure release(var entry: Entry);
begin
  entry.state := Free;
  undefine entry.address;
  undefine entry.count;
  undefine entry.residual;
end;

procedure pop_increment();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < increment_count then
      increments[i] := increments[i + 1];
    else
      undefine increments[i];
    end;
  end;
  increment_count := increment_count - 1;
end;

procedure pop_completion();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    else
      undefine completions[i];
    end;
  end;
  completion_count := completion_count - 1;
end;

procedure pop_operation();
begin
  for i: 0..PIPE_DEPTH-1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    else
      undefine pipe[i];
    end;
  end;
  pipe_count := pipe_count - 1;
end;

procedure pop_readout();
begin
  for i: 0..FIFO_ROOM-1 do
    if i + 1 < readout_count then
      readout[i] := readout[i + 1];
    else
      undefine readout[i];
    end;
  end;
  readout_count := readout_count - 1;
end;

-- RESET

startstate "reset"
begin
  credit := DEPTH;
  credit_returns := 0;
  undefine increments;
  increment_count := 0;
  for e: EntryIndex do
    release(entries[e]);
  end;
  undefine pipe;
  pipe_count := 0;
  undefine completions;
  completion_count := 0;
  for a: Address do
    sram[a] := 0;
    outstanding[a] := 0;
  end;
  sweep_address := 0;
  undefine readout;
  readout_count := 0;
  expected_address := 0;
end;

-- EXPANDER

ruleset address: Address; count: 1..WORD_MAX do
  rule "send increment word"
    credit > 0 & outstanding[address] + count <= COUNT_MAX
  ==>
  begin
    increments[increment_count].address := address;
    increments[increment_count].count := count;
    increment_count := increment_count + 1;
    credit := credit - 1;
    outstanding[address] := outstanding[address] + count;
  end;
end;

rule "credit return"
  credit_returns > 0 & credit < DEPTH
==>
begin
  credit := credit + 1;
  credit_returns := credit_returns - 1;
end;

rule "credit return with every credit at home"
  credit_returns > 0 & credit = DEPTH
==>
begin
  error "credit returned to a full counter";
end;

-- COALESCER

rule "increment merges into its entry"
  increment_count > 0 & entry_for(increments[0].address) < DEPTH
==>
var e: EntryIndex;
begin
  e := entry_for(increments[0].address);
  if entries[e].state = Pending then
    assert entries[e].count + increments[0].count <= COUNT_MAX "entry count saturated";
    entries[e].count := entries[e].count + increments[0].count;
  else
    assert entries[e].residual + increments[0].count <= COUNT_MAX "residual saturated";
    entries[e].residual := entries[e].residual + increments[0].count;
  end;
  if MERGE_CREDIT then
    credit_returns := credit_returns + 1;
  end;
  pop_increment();
end;

rule "increment takes a free entry"
  increment_count > 0 & entry_for(increments[0].address) = DEPTH & free_entry() < DEPTH
==>
var e: EntryIndex;
begin
  e := free_entry();
  entries[e].state := Pending;
  entries[e].address := increments[0].address;
  entries[e].count := increments[0].count;
  pop_increment();
end;

rule "increment with no entry to take"
  increment_count > 0 & entry_for(increments[0].address) = DEPTH & free_entry() = DEPTH
==>
begin
  error "increment word arrived with no free entry";
end;

ruleset e: EntryIndex do
  rule "entry issues its read"
    entries[e].state = Pending & pipe_count < PIPE_DEPTH
    & (!WRITE_HAZARD_CHECK | !write_in_flight(entries[e].address))
  ==>
  begin
    pipe[pipe_count].kind := Update;
    pipe[pipe_count].address := entries[e].address;
    pipe[pipe_count].count := entries[e].count;
    pipe[pipe_count].read := false;
    pipe_count := pipe_count + 1;
    entries[e].state := InFlight;
    undefine entries[e].count;
    entries[e].residual := 0;
  end;
end;

rule "write completion for the entry in flight"
  completion_count > 0
  & entry_for(completions[0]) < DEPTH
  & entries[entry_for(completions[0])].state = InFlight
==>
var e: EntryIndex;
begin
  e := entry_for(completions[0]);
  if entries[e].residual > 0 then
    entries[e].state := Pending;
    entries[e].count := entries[e].residual;
    undefine entries[e].residual;
  else
    release(entries[e]);
    credit_returns := credit_returns + 1;
  end;
  pop_completion();
end;

rule "write completion with no entry in flight"
  completion_count > 0
  & (entry_for(completions[0]) = DEPTH | entries[entry_for(completions[0])].state != InFlight)
==>
begin
  error "write completion for an address with no entry in flight";
end;

-- BANK

rule "SRAM read"
  exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & !pipe[i].read & (i = 0 | pipe[i - 1].read)
  end
==>
var i: 0..PIPE_DEPTH;
begin
  i := 0;
  while pipe[i].read do
    i := i + 1;
  end;
  for j: 0..PIPE_DEPTH-1 do
    if j < i & pipe[j].address = pipe[i].address then
      error "read of a word with a write in flight";
    end;
  end;
  pipe[i].read := true;
  pipe[i].data := sram[pipe[i].address];
  if pipe[i].kind = ReadClear then
    readout[readout_count].address := pipe[i].address;
    readout[readout_count].data := pipe[i].data;
    readout_count := readout_count + 1;
  end;
end;

rule "SRAM write"
  pipe_count > 0 & pipe[0].read
==>
begin
  if pipe[0].kind = Update then
    sram[pipe[0].address] := saturate(pipe[0].data + pipe[0].count);
    completions[completion_count] := pipe[0].address;
    completion_count := completion_count + 1;
  else
    sram[pipe[0].address] := 0;
  end;
  pop_operation();
end;

-- READOUT

rule "sweep issues read-and-clear"
  pipe_count < PIPE_DEPTH & readout_reserved() < FIFO_ROOM
  & (!WRITE_HAZARD_CHECK | !write_in_flight(sweep_address))
==>
begin
  pipe[pipe_count].kind := ReadClear;
  pipe[pipe_count].address := sweep_address;
  pipe[pipe_count].read := false;
  pipe_count := pipe_count + 1;
  if sweep_address = WORDS - 1 then
    sweep_address := 0;
  else
    sweep_address := sweep_address + 1;
  end;
end;

rule "readout word in raster order"
  readout_count > 0 & readout[0].address = expected_address
==>
var address: Address;
begin
  address := readout[0].address;
  assert readout[0].data <= outstanding[address] "sweep delivered hits never sent";
  outstanding[address] := outstanding[address] - readout[0].data;
  pop_readout();
  if expected_address = WORDS - 1 then
    expected_address := 0;
  else
    expected_address := expected_address + 1;
  end;
end;

rule "readout word out of order"
  readout_count > 0 & readout[0].address != expected_address
==>
begin
  error "readout word out of raster order";
end;

-- PROPERTIES

invariant "one entry per address"
  forall a: Address do
    forall e: EntryIndex do
      forall f: EntryIndex do
        (e = f | entries[e].state = Free | entries[f].state = Free
         | entries[e].address != a | entries[f].address != a)
      end
    end
  end;

invariant "credits match free entries"
  credit + credit_returns + increment_count + entries_in_use() = DEPTH;

invariant "every hit held once"
  forall a: Address do
    held(a) = outstanding[a]
  end;

liveness "bank drains"
  credit = DEPTH & pipe_count = 0 & readout_count = 0 & entries_in_use() = 0;
