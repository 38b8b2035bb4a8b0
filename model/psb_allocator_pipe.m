-- Allocator of one partition, one rule firing per core_clk cycle

const
  SLOTS: 4;
  UNITS_PER_PLANE: 1;
  MAX_UNITS: 2 * UNITS_PER_PLANE;
  RESERVE_MAX: SLOTS - MAX_UNITS;
  RESERVE_DEFAULT: UNITS_PER_PLANE;
  BEATS_PER_UNIT: 2;
  REJECTS: true;

type
  slot_t: scalarset(SLOTS);
  slot_count_t: 0..SLOTS;
  channel_t: 0..1;
  unit_count_t: 0..MAX_UNITS;
  beat_t: 0..BEATS_PER_UNIT - 1;
  reserve_t: 0..RESERVE_MAX;
  position_t: 0..1;
  mask_t: array [slot_t] of boolean;

  descriptor_t: record
    valid: boolean;
    channel: channel_t;
    units: 1..MAX_UNITS;
    reject: boolean;
  end;

  -- a unit's slot register in the ingress (current unit or prefetched next unit)
  unit_slot_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- allocator tables
  slot_free: mask_t;
  slot_owner: array [slot_t] of channel_t;
  held: array [channel_t] of slot_count_t;
  reserve: array [channel_t] of reserve_t;

  -- descriptor output stage: head (streaming) and next
  descriptor: array [position_t] of descriptor_t;

  -- ingress unit state
  units_done: unit_count_t;
  beat: beat_t;
  current_slot: unit_slot_t;
  next_slot: unit_slot_t;
  program_mask: mask_t;

  -- written slots of programs not yet released, either channel
  outstanding: mask_t;

  -- free_ path: partition output flop, top input flop, top's own reject release
  free_out: mask_t;
  free_in: mask_t;
  reject_free: mask_t;

-- helpers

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

-- channel of the unit after the current one, or the current unit's own when it has no slot
function request_channel(var c: channel_t): boolean;
begin
  if !descriptor[0].valid then
    return false;
  end;
  if !current_slot.valid then
    c := descriptor[0].channel;
    return true;
  end;
  if next_slot.valid then
    return false;
  end;
  if units_done + 1 < descriptor[0].units then
    c := descriptor[0].channel;
    return true;
  end;
  if descriptor[1].valid then
    c := descriptor[1].channel;
    return true;
  end;
  return false;
end;

function empty_mask(var m: mask_t): boolean;
begin
  for s: slot_t do
    if m[s] then
      return false;
    end;
  end;
  return true;
end;

function holders(s: slot_t): 0..SLOTS + 8;
var n: 0..SLOTS + 8;
begin
  n := 0;
  if current_slot.valid then
    if current_slot.slot = s then
      n := n + 1;
    end;
  end;
  if next_slot.valid then
    if next_slot.slot = s then
      n := n + 1;
    end;
  end;
  if program_mask[s] then
    n := n + 1;
  end;
  if outstanding[s] then
    n := n + 1;
  end;
  if free_out[s] then
    n := n + 1;
  end;
  if free_in[s] then
    n := n + 1;
  end;
  if reject_free[s] then
    n := n + 1;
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

procedure clear_mask(var m: mask_t);
begin
  for s: slot_t do
    m[s] := false;
  end;
end;

procedure reset_all();
begin
  for s: slot_t do
    slot_free[s] := true;
    undefine slot_owner[s];
  end;
  clear_mask(free_out);
  clear_mask(free_in);
  clear_mask(reject_free);
  clear_mask(program_mask);
  clear_mask(outstanding);
  for c: channel_t do
    held[c] := 0;
    reserve[c] := RESERVE_DEFAULT;
  end;
  for i: position_t do
    undefine descriptor[i];
    descriptor[i].valid := false;
  end;
  units_done := 0;
  beat := 0;
  undefine current_slot;
  current_slot.valid := false;
  undefine next_slot;
  next_slot.valid := false;
end;

ruleset reserve0: reserve_t; reserve1: reserve_t do
  startstate "reset"
  begin
    reset_all();
    reserve[0] := reserve0;
    reserve[1] := reserve1;
  end;
end;

-- One firing is one cycle. The inputs are: a beat offered on host_wr, a descriptor
-- reaching the output stage, and slots that the partition releases (one slot, or
-- every outstanding slot of one channel). Reservations are set at reset to any
-- legal pair and stay fixed. The slot a grant takes is an input too: any free
-- slot stands for the lowest one, so slots stay symmetric.
ruleset offer: boolean;
        post: boolean; post_channel: channel_t; post_units: 1..MAX_UNITS; post_reject: boolean;
        release_kind: 0..2; release_slot: slot_t; release_channel: channel_t;
        choice: slot_t do
  rule "cycle"
    (!post | !descriptor[1].valid)
    & (!post | REJECTS | !post_reject)
    & (release_kind != 1 | outstanding[release_slot])
    & (release_kind != 2 | exists s: slot_t do outstanding[s] & slot_owner[s] = release_channel end)
    & (post | (post_channel = 0 & post_units = 1 & !post_reject))
    & (release_kind = 2 | release_channel = 0)
    & (slot_free[choice] | free_count() = 0)
  ==>
  var grant: boolean;
      grant_channel: channel_t;
      grant_slot: slot_t;
      request: channel_t;
      free_next: mask_t;
      freed_by: array [channel_t] of slot_count_t;
      c: channel_t;
      finished: boolean;
  begin
    -- grant from registered tables only; nothing freed this cycle is visible
    grant := false;
    if request_channel(request) then
      if may_take(request) then
        grant := true;
        grant_channel := request;
        grant_slot := choice;
        assert free_count() - 1 >= unfilled(1 - grant_channel) "grant took a slot reserved for the other channel";
      end;
    end;

    -- release at the table: free_in (partition) and reject_free (top) of this cycle
    for s: slot_t do
      free_next[s] := false;
    end;
    freed_by[0] := 0;
    freed_by[1] := 0;
    for s: slot_t do
      if free_in[s] | reject_free[s] then
        assert !(free_in[s] & reject_free[s]) "slot released by both sources";
        assert !slot_free[s] "free of a slot that is already free";
        assert !(grant & grant_slot = s) "slot granted while being freed";
        freed_by[slot_owner[s]] := freed_by[slot_owner[s]] + 1;
        free_next[s] := true;
      end;
    end;

    -- ingress: one beat when the current unit has its slot
    finished := false;
    if offer & current_slot.valid then
      if beat = BEATS_PER_UNIT - 1 then
        beat := 0;
        program_mask[current_slot.slot] := true;
        units_done := units_done + 1;
        if units_done = descriptor[0].units then
          finished := true;
        end;
        current_slot := next_slot;
        undefine next_slot;
        next_slot.valid := false;
      else
        beat := beat + 1;
      end;
    end;

    -- pipeline registers of the free_ path
    clear_mask(reject_free);
    free_in := free_out;
    clear_mask(free_out);

    -- partition releases slots of programs that saw their final status
    for s: slot_t do
      if (release_kind = 1 & s = release_slot)
         | (release_kind = 2 & outstanding[s] & slot_owner[s] = release_channel) then
        outstanding[s] := false;
        free_out[s] := true;
      end;
    end;

    -- program leaves the ingress
    if finished then
      c := descriptor[0].channel;
      if descriptor[0].reject then
        reject_free := program_mask;
      else
        for s: slot_t do
          if program_mask[s] then
            outstanding[s] := true;
          end;
        end;
      end;
      clear_mask(program_mask);
      units_done := 0;
      descriptor[0] := descriptor[1];
      undefine descriptor[1];
      descriptor[1].valid := false;
    end;

    -- grant lands in the unit slot registers
    if grant then
      slot_free[grant_slot] := false;
      slot_owner[grant_slot] := grant_channel;
      if !current_slot.valid then
        current_slot.valid := true;
        current_slot.slot := grant_slot;
      else
        assert !next_slot.valid "prefetch register already full";
        next_slot.valid := true;
        next_slot.slot := grant_slot;
      end;
    end;

    -- table update
    for s: slot_t do
      if free_next[s] then
        slot_free[s] := true;
        undefine slot_owner[s];
      end;
    end;
    for k: channel_t do
      held[k] := held[k] - freed_by[k];
    end;
    if grant then
      held[grant_channel] := held[grant_channel] + 1;
    end;

    -- descriptor output stage
    if post then
      if descriptor[0].valid then
        descriptor[1].valid := true;
        descriptor[1].channel := post_channel;
        descriptor[1].units := post_units;
        descriptor[1].reject := post_reject;
      else
        descriptor[0].valid := true;
        descriptor[0].channel := post_channel;
        descriptor[0].units := post_units;
        descriptor[0].reject := post_reject;
      end;
    end;
  end;
end;

-- ownership
invariant "every held slot has exactly one holder, every free slot none"
  forall s: slot_t do
    slot_free[s] ? holders(s) = 0 : holders(s) = 1
  end;

invariant "prefetched slot is never free"
  (!next_slot.valid | !slot_free[next_slot.slot])
  & (!current_slot.valid | !slot_free[current_slot.slot]);

invariant "prefetched slot belongs to the channel of its unit"
  (!current_slot.valid | slot_owner[current_slot.slot] = descriptor[0].channel)
  & (!next_slot.valid
     | (units_done + 1 < descriptor[0].units & slot_owner[next_slot.slot] = descriptor[0].channel)
     | (units_done + 1 = descriptor[0].units & slot_owner[next_slot.slot] = descriptor[1].channel));

invariant "held counts match the owner table"
  forall c: channel_t do
    held[c] = owned_by(c)
  end;

-- the writer waits and nothing anywhere can release a slot
invariant "head unit starved"
  !(descriptor[0].valid
    & !current_slot.valid
    & !may_take(descriptor[0].channel)
    & empty_mask(outstanding)
    & empty_mask(free_out)
    & empty_mask(free_in)
    & empty_mask(reject_free));
