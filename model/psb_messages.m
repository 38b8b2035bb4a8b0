-- Slot ownership between ingress, allocator, dispatch and the two sequencers of one partition

const
  SLOTS: 4;
  UNITS_PER_PLANE: 1;
  MAX_UNITS: 2 * UNITS_PER_PLANE;
  RESERVE_MAX: SLOTS - MAX_UNITS;
  RESERVE_DEFAULT: UNITS_PER_PLANE;
  RETRY_LIMIT: 1;
  REJECTS: true;
  PREFETCH_UNITS: 2;
  PROGRAMS_MAX: SLOTS / UNITS_PER_PLANE;

type
  slot_t: scalarset(SLOTS);
  slot_count_t: 0..SLOTS;
  channel_t: 0..1;
  unit_t: 0..MAX_UNITS - 1;
  unit_count_t: 0..MAX_UNITS;
  plane_count_t: 1..2;
  rank_t: 0..PROGRAMS_MAX + 3;
  reserve_t: 0..RESERVE_MAX;
  retry_t: 0..RETRY_LIMIT;
  fifo_index_t: 0..PROGRAMS_MAX - 1;
  fifo_count_t: 0..PROGRAMS_MAX;
  position_t: 0..1;

  -- rank is the number of older issued programs of the same channel still
  -- outstanding, so an in-order completion always has rank 0
  program_t: record
    planes: plane_count_t;
    reject: boolean;
    rank: rank_t;
    slots: array [unit_t] of slot_t;
  end;

  stream_entry_t: record
    valid: boolean;
    channel: channel_t;
    program: program_t;
    allocated: unit_count_t;
    written: unit_count_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    entries: array [fifo_index_t] of program_t;
  end;

  pending_t: record
    valid: boolean;
    program: program_t;
  end;

  phase_t: enum { SEQ_IDLE, SEQ_ISSUE, SEQ_WAIT_STATUS };

  sequencer_t: record
    phase: phase_t;
    program: program_t;
    retries: retry_t;
    first_slots: array [unit_t] of slot_t;
  end;

var
  -- allocator tables
  slot_free: array [slot_t] of boolean;
  slot_owner: array [slot_t] of channel_t;
  held: array [channel_t] of slot_count_t;
  reserve: array [channel_t] of reserve_t;

  -- ingress: the streaming program and the next descriptor
  stream: array [position_t] of stream_entry_t;

  -- dispatch
  fifo: array [channel_t] of fifo_t;
  prog_credit: array [channel_t] of boolean;

  -- partition
  pending: array [channel_t] of pending_t;
  sequencer: array [channel_t] of sequencer_t;

  -- channel controller
  status_owed: array [channel_t] of boolean;

  -- checker state
  slot_written: array [slot_t] of boolean;
  outstanding: array [channel_t] of rank_t;

-- helpers

function units_of(var p: program_t): unit_count_t;
begin
  return p.planes * UNITS_PER_PLANE;
end;

function free_count(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot_free[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function unfilled(c: channel_t): slot_count_t;
begin
  if reserve[c] > held[c] then
    return reserve[c] - held[c];
  end;
  return 0;
end;

function may_take(c: channel_t): boolean;
var n: slot_count_t;
begin
  n := free_count();
  return n > 0 & (held[c] < reserve[c] | n > unfilled(1 - c));
end;

-- units that have a slot but whose last beat is not yet written
function units_in_flight(): unit_count_t;
var n: unit_count_t;
begin
  n := 0;
  for i: position_t do
    if stream[i].valid then
      n := n + stream[i].allocated - stream[i].written;
    end;
  end;
  return n;
end;

-- position of the next unit in stream order without a slot, or 2 for none
function allocation_position(): 0..2;
begin
  if stream[0].valid & stream[0].allocated < units_of(stream[0].program) then
    return 0;
  end;
  if stream[1].valid & stream[1].allocated < units_of(stream[1].program) then
    return 1;
  end;
  return 2;
end;

-- the unit to be written next has no slot
function writer_blocked(): boolean;
begin
  return stream[0].valid
       & stream[0].written = stream[0].allocated
       & stream[0].allocated < units_of(stream[0].program);
end;

function slots_held_outside_stream(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for c: channel_t do
    n := n + held[c];
  end;
  for i: position_t do
    if stream[i].valid then
      n := n - stream[i].allocated;
    end;
  end;
  return n;
end;

function program_lists(var p: program_t; count: unit_count_t; s: slot_t): 0..1;
begin
  for u: unit_t do
    if u < count then
      if p.slots[u] = s then
        return 1;
      end;
    end;
  end;
  return 0;
end;

-- how many holders list slot s
function holders(s: slot_t): 0..SLOTS + 4;
var n: 0..SLOTS + 4;
begin
  n := 0;
  for i: position_t do
    if stream[i].valid then
      n := n + program_lists(stream[i].program, stream[i].allocated, s);
    end;
  end;
  for c: channel_t do
    for j: fifo_index_t do
      if j < fifo[c].count then
        n := n + program_lists(fifo[c].entries[j], units_of(fifo[c].entries[j]), s);
      end;
    end;
    if pending[c].valid then
      n := n + program_lists(pending[c].program, units_of(pending[c].program), s);
    end;
    if sequencer[c].phase = SEQ_ISSUE | sequencer[c].phase = SEQ_WAIT_STATUS then
      n := n + program_lists(sequencer[c].program, units_of(sequencer[c].program), s);
    end;
  end;
  return n;
end;

function owned_by(c: channel_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if !slot_free[s] then
      if slot_owner[s] = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure release_slot(c: channel_t; s: slot_t);
begin
  assert !slot_free[s] "free of a slot that is already free";
  assert slot_owner[s] = c "free of a slot held by the other channel";
  slot_free[s] := true;
  undefine slot_owner[s];
  held[c] := held[c] - 1;
  undefine slot_written[s];
end;

procedure lower_ranks(c: channel_t);
begin
  for i: position_t do
    if stream[i].valid & stream[i].channel = c & !stream[i].program.reject then
      stream[i].program.rank := stream[i].program.rank - 1;
    end;
  end;
  for j: fifo_index_t do
    if j < fifo[c].count then
      fifo[c].entries[j].rank := fifo[c].entries[j].rank - 1;
    end;
  end;
  if pending[c].valid then
    pending[c].program.rank := pending[c].program.rank - 1;
  end;
  outstanding[c] := outstanding[c] - 1;
end;

procedure clear_stream_entry(i: position_t);
begin
  undefine stream[i];
  stream[i].valid := false;
end;

procedure reset_all();
begin
  for s: slot_t do
    slot_free[s] := true;
    undefine slot_owner[s];
    undefine slot_written[s];
  end;
  for c: channel_t do
    held[c] := 0;
    reserve[c] := RESERVE_DEFAULT;
    undefine fifo[c];
    fifo[c].count := 0;
    prog_credit[c] := true;
    undefine pending[c];
    pending[c].valid := false;
    undefine sequencer[c];
    sequencer[c].phase := SEQ_IDLE;
    status_owed[c] := false;
    outstanding[c] := 0;
  end;
  for i: position_t do
    clear_stream_entry(i);
  end;
end;

-- status from the channel controller, as the sequencer takes it
procedure status_in(c: channel_t; fail: boolean);
begin
  if sequencer[c].phase != SEQ_WAIT_STATUS then
    -- no 10h outstanding: ignored
    return;
  end;
  if fail & sequencer[c].retries < RETRY_LIMIT then
    sequencer[c].retries := sequencer[c].retries + 1;
    sequencer[c].phase := SEQ_ISSUE;
    return;
  end;
  -- pass or final fail: release the slots, then the completion
  for u: unit_t do
    if u < units_of(sequencer[c].program) then
      release_slot(c, sequencer[c].program.slots[u]);
    end;
  end;
  assert sequencer[c].program.rank = 0 "completion out of program order";
  lower_ranks(c);
  undefine sequencer[c];
  sequencer[c].phase := SEQ_IDLE;
end;

startstate "reset"
begin
  reset_all();
end;

-- host posts a descriptor
ruleset c: channel_t; planes: plane_count_t; reject: boolean do
  rule "host posts a descriptor"
    !stream[PREFETCH_UNITS - 1].valid & (REJECTS | !reject)
  ==>
  var i: position_t;
  begin
    if stream[0].valid then
      i := 1;
    else
      i := 0;
    end;
    undefine stream[i];
    stream[i].valid := true;
    stream[i].channel := c;
    stream[i].program.planes := planes;
    stream[i].program.reject := reject;
    if !reject then
      stream[i].program.rank := outstanding[c];
      outstanding[c] := outstanding[c] + 1;
    end;
    stream[i].allocated := 0;
    stream[i].written := 0;
  end;
end;

-- allocator grants the next unit without a slot, at most one unit ahead of the
-- writer; any free slot stands for the lowest one, so slots stay symmetric
ruleset s: slot_t do
  rule "allocate"
    slot_free[s]
    & allocation_position() < 2
    & units_in_flight() < PREFETCH_UNITS
    & may_take(stream[allocation_position()].channel)
  ==>
  var i: position_t;
      c: channel_t;
  begin
    i := allocation_position();
    c := stream[i].channel;
    slot_free[s] := false;
    slot_owner[s] := c;
    held[c] := held[c] + 1;
    stream[i].program.slots[stream[i].allocated] := s;
    stream[i].allocated := stream[i].allocated + 1;
    assert free_count() >= unfilled(1 - c) "grant took a slot reserved for the other channel";
  end;
end;

-- last beat of the streaming unit reaches its bank
rule "write last beat"
  stream[0].valid & stream[0].written < stream[0].allocated
==>
var c: channel_t;
    s: slot_t;
    p: program_t;
begin
  c := stream[0].channel;
  s := stream[0].program.slots[stream[0].written];
  assert !slot_free[s] & slot_owner[s] = c "write into a slot the unit does not hold";
  assert isundefined(slot_written[s]) "slot written twice";
  slot_written[s] := true;
  stream[0].written := stream[0].written + 1;

  if stream[0].written = units_of(stream[0].program) then
    p := stream[0].program;
    if p.reject then
      -- tag mismatch: the top frees the slots and completes at once
      for u: unit_t do
        if u < units_of(p) then
          release_slot(c, p.slots[u]);
        end;
      end;
    else
      assert fifo[c].count < PROGRAMS_MAX "dispatch queue overflow";
      fifo[c].entries[fifo[c].count] := p;
      fifo[c].count := fifo[c].count + 1;
    end;
    stream[0] := stream[1];
    clear_stream_entry(1);
  end;
end;

ruleset c: channel_t do

  rule "dispatch"
    fifo[c].count > 0 & prog_credit[c]
  ==>
  begin
    assert !pending[c].valid "program sent to a full pending register";
    pending[c].valid := true;
    pending[c].program := fifo[c].entries[0];
    for j: fifo_index_t do
      if j + 1 < fifo[c].count then
        fifo[c].entries[j] := fifo[c].entries[j + 1];
      end;
    end;
    undefine fifo[c].entries[fifo[c].count - 1];
    fifo[c].count := fifo[c].count - 1;
    prog_credit[c] := false;
  end;

  rule "sequencer starts"
    sequencer[c].phase = SEQ_IDLE & pending[c].valid
  ==>
  begin
    assert !prog_credit[c] "credit returned twice";
    undefine sequencer[c];
    sequencer[c].phase := SEQ_ISSUE;
    sequencer[c].program := pending[c].program;
    sequencer[c].first_slots := pending[c].program.slots;
    sequencer[c].retries := 0;
    undefine pending[c];
    pending[c].valid := false;
    prog_credit[c] := true;
  end;

  -- every plane of one attempt: 80h, the plane's data words, then 11h or 10h
  rule "issue program"
    sequencer[c].phase = SEQ_ISSUE
  ==>
  var s: slot_t;
  begin
    for u: unit_t do
      if u < units_of(sequencer[c].program) then
        s := sequencer[c].program.slots[u];
        assert s = sequencer[c].first_slots[u] "retry reads a different slot";
        assert !slot_free[s] & slot_owner[s] = c "read of a slot the program does not hold";
        assert !isundefined(slot_written[s]) "read of a slot before its unit is written";
      end;
    end;
    sequencer[c].phase := SEQ_WAIT_STATUS;
    assert !status_owed[c] "10h while a status is owed";
    status_owed[c] := true;
  end;

  ruleset fail: boolean do
    rule "status"
      status_owed[c]
    ==>
    begin
      status_owed[c] := false;
      status_in(c, fail);
    end;

    rule "status with no program waiting"
      !status_owed[c]
    ==>
    begin
      status_in(c, fail);
    end;
  end;

  -- RESERVE_MAX + 1 stands for every value above the bound
  ruleset value: 0..RESERVE_MAX + 1 do
    rule "reservation write"
      true
    ==>
    begin
      if value <= RESERVE_MAX & value + reserve[1 - c] <= SLOTS then
        reserve[c] := value;
      end;
    end;
  end;

end;

rule "core reset"
  true
==>
begin
  reset_all();
end;

-- ownership
invariant "every held slot has exactly one holder, every free slot none"
  forall s: slot_t do
    slot_free[s] ? holders(s) = 0 : holders(s) = 1
  end;

invariant "held counts match the owner table"
  forall c: channel_t do
    held[c] = owned_by(c)
  end;

invariant "reservations within their limits"
  forall c: channel_t do
    reserve[c] <= RESERVE_MAX
  end
  & reserve[0] + reserve[1] <= SLOTS;

-- the unit at the writer has no slot and nothing outside the stream can free one
invariant "head unit starved"
  !(writer_blocked()
    & !may_take(stream[0].channel)
    & slots_held_outside_stream() = 0);

liveness "head unit gets a slot"
  !writer_blocked();

liveness "partition drains"
  held[0] = 0 & held[1] = 0;
