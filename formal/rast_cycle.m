const
  DEPTH: 4;                      -- coalescer entries
  STALL_AT_ONE: false;           -- B stepping stall rule
  STREAM: false;                 -- fresh address every word, readout idle, stall check
  STREAM_BETWEEN_SLOTS: false;   -- stream words leave only in cycles between read slots
  WORDS: (STREAM ? DEPTH + 6 : 2); -- SRAM words; a stream never reuses an address in the bank
  COUNT_MAX: 3;                  -- lane saturation value of the model
  SWEEP_GAP: 8;                  -- least cycles between read-and-clears to one bank
  REPEAT_GAP: 1;                 -- least cycles between two accepted words to one address
  READ_TO_WRITE: 3;              -- 3, or 1 with the adder in front of the SRAM data pins
  RETURN_REGISTER: false;        -- a register on the credit return path
  LOOP_LIMIT: 8;                 -- longest credit loop the stream check accepts
  DRAIN_CHECK: true;             -- liveness search, too slow beyond two words
  WRITE_HAZARD_CHECK: true;      -- no read to a word with a write in flight
  MERGE_CREDIT: true;            -- a merged word gives its credit back
  ISSUE_MERGE_TO_RESIDUAL: true; -- a merge in the issue cycle joins the residual
  COMPLETION_SEES_MERGE: true;   -- a merge in the write cycle keeps the entry

type
  Address: 0..WORDS-1;
  Count: 0..COUNT_MAX;
  EntryIndex: 0..DEPTH-1;
  Credits: 0..DEPTH;
  Age: 0..LOOP_LIMIT;

  Word: record
    valid: boolean;
    address: Address;
    age: Age;                    -- cycles since the credit was taken
  end;

  Entry: record
    valid: boolean;
    address: Address;
    count: Count;
    in_flight: boolean;
    residual: Count;
    swept: boolean;              -- hits left behind by a read-and-clear
    age: Age;
  end;

  OperationKind: enum { Update, ReadClear };

  Stage: record
    valid: boolean;
    kind: OperationKind;
    address: Address;
    count: Count;
    entry: EntryIndex;
    data: Count;                 -- read data, then the sum
  end;

  State: record
    read_slot: boolean;          -- the coming edge may sample a read
    ready: boolean;              -- rec_ready flop
    half_column: boolean;        -- stream: first beat of a column accepted
    next_address: Address;       -- stream: address of the next column's word
    front: array [0..1] of Word; -- beats accepted and not yet sent
    front_count: 0..2;
    credit: Credits;
    returning: 0..2;             -- credits in the return register
    send: Word;                  -- expander output register
    arrive: Word;                -- coalescer input register
    entries: array [EntryIndex] of Entry;
    read: Stage;                 -- read sampled
    dout: Stage;                 -- DOUT registered
    sum: Stage;                  -- sum registered, write next edge
    sram: array [Address] of Count;
    sweep_request: boolean;
    sweep_address: Address;
    sweep_wait: 0..SWEEP_GAP;
    expected_address: Address;
    outstanding: array [Address] of Count;
    quiet: array [Address] of 0..REPEAT_GAP-1;   -- cycles since a word to the address, saturated
    loop_length: 0..LOOP_LIMIT + 2;
  end;

var
  state: State;

-- HELPERS

function saturate(value: 0..2*COUNT_MAX): Count;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function stage_holds(stage: Stage; address: Address): boolean;
begin
  return stage.valid & stage.address = address;
end;

function write_in_flight(now: State; address: Address): boolean;
begin
  return WRITE_HAZARD_CHECK
         & (stage_holds(now.read, address)
            | stage_holds(now.dout, address)
            | stage_holds(now.sum, address));
end;

function sweep_can_issue(now: State): boolean;
begin
  return now.read_slot
         & now.sweep_request
         & now.sweep_wait = 0
         & !write_in_flight(now, now.sweep_address);
end;

function entry_can_issue(now: State; e: EntryIndex): boolean;
begin
  return now.read_slot
         & now.entries[e].valid
         & !now.entries[e].in_flight
         & !write_in_flight(now, now.entries[e].address);
end;

-- B rule: the readout holds the bank port from the issue of a read-and-clear
-- (its request raised) to the edge that samples its SRAM write.
function port_held(now: State): boolean;
begin
  return now.sweep_request
         | (now.read.valid & now.read.kind = ReadClear)
         | (READ_TO_WRITE = 3
            & ((now.dout.valid & now.dout.kind = ReadClear)
               | (now.sum.valid & now.sum.kind = ReadClear)));
end;

function any_entry_can_issue(now: State): boolean;
begin
  return exists e: EntryIndex do entry_can_issue(now, e) end;
end;

function entries_in_use(now: State): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: EntryIndex do
    if now.entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_hits(word: Word; address: Address): 0..1;
begin
  if word.valid & word.address = address then
    return 1;
  end;
  return 0;
end;

function stage_hits(stage: Stage; address: Address; delivered: boolean): -COUNT_MAX..COUNT_MAX;
begin
  if !stage.valid | stage.address != address then
    return 0;
  end;
  if stage.kind = Update then
    return stage.count;
  end;
  if delivered then
    return -stage.data;
  end;
  return 0;
end;

-- Hits of one address held anywhere in the bank. A read-and-clear delivers its
-- word when DOUT is registered, and the SRAM keeps it until the clear is written.
function held(now: State; address: Address): -2*COUNT_MAX..12*COUNT_MAX;
var n: -2*COUNT_MAX..12*COUNT_MAX;
begin
  n := now.sram[address];
  for i: 0..1 do
    if i < now.front_count then
      n := n + word_hits(now.front[i], address);
    end;
  end;
  n := n + word_hits(now.send, address) + word_hits(now.arrive, address);
  for e: EntryIndex do
    if now.entries[e].valid & now.entries[e].address = address then
      if now.entries[e].in_flight then
        n := n + now.entries[e].residual;
      else
        n := n + now.entries[e].count;
      end;
    end;
  end;
  n := n + stage_hits(now.read, address, false);
  n := n + stage_hits(now.dout, address, true);
  n := n + stage_hits(now.sum, address, true);
  return n;
end;

procedure clear_word(var word: Word);
begin
  word.valid := false;
  undefine word.address;
  undefine word.age;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.address;
  undefine entry.count;
  undefine entry.in_flight;
  undefine entry.residual;
  undefine entry.swept;
  undefine entry.age;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.address;
  undefine stage.count;
  undefine stage.entry;
  undefine stage.data;
end;

-- RESET

startstate "reset"
begin
  state.read_slot := true;
  state.ready := true;
  state.half_column := false;
  state.next_address := 0;
  for i: 0..1 do
    clear_word(state.front[i]);
  end;
  state.front_count := 0;
  state.credit := DEPTH;
  state.returning := 0;
  clear_word(state.send);
  clear_word(state.arrive);
  for e: EntryIndex do
    clear_entry(state.entries[e]);
  end;
  clear_stage(state.read);
  clear_stage(state.dout);
  clear_stage(state.sum);
  for a: Address do
    if STREAM then
      undefine state.sram[a];
      undefine state.outstanding[a];
    else
      state.sram[a] := 0;
      state.outstanding[a] := 0;
    end;
    state.quiet[a] := REPEAT_GAP - 1;
  end;
  state.sweep_request := false;
  state.sweep_address := 0;
  state.sweep_wait := 0;
  state.expected_address := 0;
  undefine state.loop_length;
end;

-- CLOCK EDGE
-- offer: address of the beat on the record input (WORDS: no beat).
-- start_sweep: the sweep raises its next read-and-clear.
-- pick: entry the bank arbiter grants (DEPTH: none).

ruleset offer: 0..WORDS; start_sweep: boolean; pick: 0..DEPTH do
  rule "clock"
    (STREAM -> (offer = WORDS | offer = state.next_address) & !start_sweep)
    & (!STREAM -> (offer = WORDS | state.outstanding[offer] < COUNT_MAX))
    & (offer = WORDS | state.quiet[offer] = REPEAT_GAP - 1)
    & (start_sweep -> !state.sweep_request)
    & (STREAM_BETWEEN_SLOTS & offer < WORDS & state.half_column -> !state.read_slot)
    & (pick = DEPTH -> (sweep_can_issue(state) | !any_entry_can_issue(state)))
    & (pick < DEPTH -> !sweep_can_issue(state) & entry_can_issue(state, pick))
  ==>
  var
    last: State;
    sweep_grant: boolean;
    writing: Stage;
    completing: boolean;
    done: EntryIndex;
    residual: Count;
    frees: boolean;
    match: 0..DEPTH;
    merged: boolean;
    to_residual: boolean;
    allocated: 0..DEPTH;
    returns: 0..2;
    word: Word;
    sent: boolean;
  begin
    last := state;
    state.read_slot := !last.read_slot;
    sweep_grant := sweep_can_issue(last);
    undefine state.loop_length;

    -- SRAM write
    if READ_TO_WRITE = 1 then
      writing := last.read;
      if last.read.valid & last.read.kind = Update & !STREAM then
        writing.data := saturate(last.read.data + last.read.count);
      end;
    else
      writing := last.sum;
    end;
    completing := writing.valid & writing.kind = Update;
    if writing.valid & (pick < DEPTH | sweep_grant) then
      error "read and write on one SRAM edge";
    end;
    if writing.valid & !STREAM then
      if writing.kind = Update then
        state.sram[writing.address] := writing.data;
      else
        state.sram[writing.address] := 0;
      end;
    end;

    -- compare and merge
    match := DEPTH;
    merged := false;
    to_residual := false;
    allocated := DEPTH;
    if last.arrive.valid then
      for e: EntryIndex do
        if last.entries[e].valid & last.entries[e].address = last.arrive.address then
          match := e;
        end;
      end;
      if match < DEPTH then
        merged := true;
        to_residual := last.entries[match].in_flight
                       | (ISSUE_MERGE_TO_RESIDUAL & pick = match);
      else
        for e: EntryIndex do
          if allocated = DEPTH & !last.entries[e].valid then
            allocated := e;
          end;
        end;
        if allocated = DEPTH then
          error "increment word arrived with no free entry";
        end;
      end;
    end;

    -- entry issue and merge
    -- Without ISSUE_MERGE_TO_RESIDUAL a merge into the entry being issued
    -- goes to its count, which the issue has already taken, and is lost.
    if pick < DEPTH then
      state.entries[pick].in_flight := true;
      state.entries[pick].residual := 0;
      undefine state.entries[pick].count;
    end;
    if merged then
      if to_residual then
        state.entries[match].residual := saturate(state.entries[match].residual + 1);
      elsif pick != match then
        state.entries[match].count := saturate(last.entries[match].count + 1);
      end;
    end;

    -- entry completion
    -- Without COMPLETION_SEES_MERGE the completion reads the registered
    -- residual, so a merge in the write cycle is dropped with the entry.
    frees := false;
    if completing then
      done := writing.entry;
      assert last.entries[done].valid & last.entries[done].in_flight "write completion with no entry in flight";
      if COMPLETION_SEES_MERGE then
        residual := state.entries[done].residual;
      else
        residual := last.entries[done].residual;
      end;
      frees := residual = 0;
      if frees then
        if STREAM then
          state.loop_length := last.entries[done].age + (RETURN_REGISTER ? 3 : 2);
        end;
        clear_entry(state.entries[done]);
      else
        state.entries[done].in_flight := false;
        state.entries[done].count := residual;
        state.entries[done].residual := 0;
        state.entries[done].swept := false;
      end;
    end;

    -- entry allocation
    if allocated < DEPTH then
      state.entries[allocated].valid := true;
      state.entries[allocated].address := last.arrive.address;
      state.entries[allocated].count := 1;
      state.entries[allocated].in_flight := false;
      state.entries[allocated].residual := 0;
      state.entries[allocated].swept := false;
      if STREAM then
        state.entries[allocated].age := last.arrive.age + 1;
      end;
    end;
    for e: EntryIndex do
      if STREAM & state.entries[e].valid & e != allocated then
        assert state.entries[e].age < LOOP_LIMIT "credit loop longer than the limit";
        state.entries[e].age := state.entries[e].age + 1;
      end;
    end;

    -- bank pipeline
    if READ_TO_WRITE = 3 then
      state.sum := last.dout;
      if last.dout.valid & last.dout.kind = Update & !STREAM then
        state.sum.data := saturate(last.dout.data + last.dout.count);
      end;
      state.dout := last.read;
    end;
    clear_stage(state.read);
    if sweep_grant then
      state.read.valid := true;
      state.read.kind := ReadClear;
      state.read.address := last.sweep_address;
      state.read.data := last.sram[last.sweep_address];
    elsif pick < DEPTH then
      state.read.valid := true;
      state.read.kind := Update;
      state.read.address := last.entries[pick].address;
      state.read.entry := pick;
      if !STREAM then
        state.read.count := last.entries[pick].count;
        state.read.data := last.sram[last.entries[pick].address];
      end;
    end;

    -- readout word, delivered when DOUT is registered
    if last.read.valid & last.read.kind = ReadClear then
      if last.read.address != last.expected_address then
        error "readout word out of raster order";
      end;
      assert last.read.data <= last.outstanding[last.read.address] "sweep delivered hits never sent";
      state.outstanding[last.read.address] := last.outstanding[last.read.address] - last.read.data;
      state.expected_address := (last.expected_address + 1) % WORDS;
    end;

    -- readout sweep
    if sweep_grant then
      for e: EntryIndex do
        if state.entries[e].valid & state.entries[e].address = last.sweep_address then
          if last.entries[e].valid & last.entries[e].swept then
            error "pending hits missed the frame after their sweep";
          end;
          state.entries[e].swept := true;
        end;
      end;
      state.sweep_request := false;
      state.sweep_address := (last.sweep_address + 1) % WORDS;
      state.sweep_wait := SWEEP_GAP - 1;
    elsif last.sweep_wait > 0 then
      state.sweep_wait := last.sweep_wait - 1;
    end;
    if start_sweep then
      state.sweep_request := true;
    end;

    -- record input
    for a: Address do
      if last.quiet[a] < REPEAT_GAP - 1 then
        state.quiet[a] := last.quiet[a] + 1;
      end;
    end;
    if STREAM & offer < WORDS & !last.ready then
      error "rec_ready low while a record streams";
    end;
    clear_word(word);
    if offer < WORDS & last.ready then
      if STREAM then
        state.half_column := !last.half_column;
        if last.half_column then
          word.valid := true;
          word.address := last.next_address;
          state.next_address := (last.next_address + 1) % WORDS;
        end;
      else
        word.valid := true;
        word.address := offer;
        state.outstanding[offer] := state.outstanding[offer] + 1;
        state.quiet[offer] := 0;
      end;
    end;

    -- front pipeline and expander send
    sent := (last.front_count > 0 | word.valid) & last.credit > 0;
    state.arrive := last.send;
    if STREAM & last.send.valid then
      state.arrive.age := last.send.age + 1;
    end;
    clear_word(state.send);
    if sent & last.front_count > 0 then
      state.send := last.front[0];
      state.front[0] := last.front[1];
      clear_word(state.front[1]);
      state.front_count := last.front_count - 1;
    elsif sent then
      state.send := word;
      clear_word(word);
    end;
    if STREAM & sent then
      state.send.age := 0;
    end;
    if word.valid then
      if state.front_count = 2 then
        error "front pipeline overrun";
      end;
      state.front[state.front_count] := word;
      state.front_count := state.front_count + 1;
    end;

    -- credit counter
    returns := 0;
    if frees then
      returns := returns + 1;
    end;
    if merged & MERGE_CREDIT then
      returns := returns + 1;
    end;
    if RETURN_REGISTER then
      state.returning := returns;
      returns := last.returning;
    end;
    if sent then
      state.credit := last.credit + returns - 1;
    else
      assert last.credit + returns <= DEPTH "credit returned to a full counter";
      state.credit := last.credit + returns;
    end;

    -- registered ready from the count and the front pipeline of the last cycle
    if STALL_AT_ONE then
      state.ready := last.front_count = 0 & last.credit > 1 & !port_held(last);
    else
      state.ready := last.front_count = 0 & last.credit > 0;
    end;
  end;
end;

-- PROPERTIES

invariant "one entry per address"
  forall e: EntryIndex do
    forall f: EntryIndex do
      (e = f | !state.entries[e].valid | !state.entries[f].valid
       | state.entries[e].address != state.entries[f].address)
    end
  end;

invariant "credits match free entries"
  state.credit + state.returning + (state.send.valid ? 1 : 0) + (state.arrive.valid ? 1 : 0)
  + entries_in_use(state) = DEPTH;

invariant "every hit held once"
  STREAM | forall a: Address do held(state, a) = state.outstanding[a] end;

invariant "in flight only with an operation in the pipeline"
  forall e: EntryIndex do
    (!state.entries[e].valid | !state.entries[e].in_flight
     | (state.read.valid & state.read.kind = Update & state.read.entry = e)
     | (state.dout.valid & state.dout.kind = Update & state.dout.entry = e)
     | (state.sum.valid & state.sum.kind = Update & state.sum.entry = e))
  end;

invariant "credit loop within the limit"
  !STREAM | isundefined(state.loop_length) | state.loop_length <= LOOP_LIMIT;

cover "credit loop at the limit" !STREAM | !isundefined(state.loop_length) & state.loop_length = LOOP_LIMIT;

liveness "bank drains"
  !DRAIN_CHECK
  | state.credit = DEPTH & state.front_count = 0 & entries_in_use(state) = 0
  & !state.read.valid & !state.dout.valid & !state.sum.valid;
