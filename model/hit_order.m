-- ===========================================================================
-- hit_order.m  Hit merge, tag FIFO and hit link credits
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- Scaled down from 8 banks, 4 IDs an entry, 8 IDs a beat, 6 merge buffer
-- entries, 32 tags and a 63-credit counter. A beat limit of 3 with entries
-- of 2 lets two full entries collide on the limit. A bank gives at most two
-- IDs an event, so that the run stays short.
const
  BANKS        : 2;
  ENTRY_IDS    : 2;
  BEAT_IDS     : 3;
  BANK_IDS     : 2;
  BUFFER_DEPTH : 2;
  TAG_DEPTH    : 2;
  CREDIT_MAX   : 3;

type
  Bank      : 0..BANKS - 1;
  BankCount : 0..BANKS;
  Lane      : 0..BEAT_IDS - 1;
  Slot      : 0..BUFFER_DEPTH - 1;
  TagSlot   : 0..TAG_DEPTH - 1;
  Credits   : 0..CREDIT_MAX + 1;

  -- An event is named by its age: 0 is the oldest event whose last beat has
  -- not reached the counting stage. Every name drops by one when it arrives.
  Event     : 0..TAG_DEPTH;

  Entry : record
    event : Event;
    count : 0..ENTRY_IDS;
    last  : boolean;
    first : 0..BANK_IDS - 1;
  end;

  Id : record
    event : Event;
    bank  : Bank;
    index : 0..BANK_IDS - 1;
  end;

  Beat : record
    valid : boolean;
    last  : boolean;
    tag   : Event;
    count : 0..BEAT_IDS;
    id    : array [Lane] of Id;
  end;

  Buffer : record
    count : 0..BUFFER_DEPTH;
    entry : array [Slot] of Entry;
  end;

  BankState : record
    queued   : 0..TAG_DEPTH;
    sent     : 0..BANK_IDS;
    credits  : 0..BUFFER_DEPTH;
    holding  : boolean;
    output   : Entry;
    returned : 0..BUFFER_DEPTH;
  end;

  Selection : record
    taken : BankCount;
    ids   : 0..BEAT_IDS;
    last  : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- top
  accepted    : 0..TAG_DEPTH + 1;
  tag_count   : 0..TAG_DEPTH;
  tag_fifo    : array [TagSlot] of Event;
  merge_bank  : Bank;
  beat        : Beat;

  -- banks and merge buffers
  bank        : array [Bank] of BankState;
  buffer      : array [Bank] of Buffer;

  -- hit link
  counter     : 0..CREDIT_MAX;
  credit_in   : boolean;
  sticky      : boolean;

  -- counting stage
  stage_size  : Credits;
  stage_held  : Credits;
  stage_free  : Credits;

  -- scoreboard
  total       : array [Event] of array [Bank] of 0..BANK_IDS;
  rx_bank     : Bank;
  rx_index    : 0..BANK_IDS;
  dropped     : Credits;

-- ---------------------------------------------------------------------------
-- Merge selection
-- ---------------------------------------------------------------------------

function select() : Selection;
var
  s    : Selection;
  b    : BankCount;
  head : Entry;
  done : boolean;
begin
  s.taken := 0;
  s.ids := 0;
  s.last := false;
  b := merge_bank;
  done := false;
  while !done & b < BANKS do
    if buffer[b].count = 0 then
      done := true;
    else
      head := buffer[b].entry[0];
      if s.ids + head.count > BEAT_IDS then
        done := true;
      else
        s.ids := s.ids + head.count;
        s.taken := s.taken + 1;
        if head.last then
          b := b + 1;
          if b = BANKS then
            s.last := true;
          end;
        else
          done := true;
        end;
      end;
    end;
  end;
  return s;
end;

function beat_ready() : boolean;
var
  s : Selection;
begin
  s := select();
  return s.taken > 0 & (s.ids > 0 | s.last);
end;

procedure pop_buffer(b : Bank);
begin
  for i : Slot do
    if i + 1 < buffer[b].count then
      buffer[b].entry[i] := buffer[b].entry[i + 1];
    end;
  end;
  undefine buffer[b].entry[buffer[b].count - 1];
  buffer[b].count := buffer[b].count - 1;
end;

-- ---------------------------------------------------------------------------
-- Event retirement
-- ---------------------------------------------------------------------------

procedure retire();
begin
  accepted := accepted - 1;

  for i : TagSlot do
    if i < tag_count then
      assert tag_fifo[i] > 0 "tag outlives its event";
      tag_fifo[i] := tag_fifo[i] - 1;
    end;
  end;

  for b : Bank do
    if bank[b].holding then
      assert bank[b].output.event > 0 "entry outlives its event";
      bank[b].output.event := bank[b].output.event - 1;
    end;
    for i : Slot do
      if i < buffer[b].count then
        assert buffer[b].entry[i].event > 0 "entry outlives its event";
        buffer[b].entry[i].event := buffer[b].entry[i].event - 1;
      end;
    end;
  end;

  for e : Event do
    if e < TAG_DEPTH then
      total[e] := total[e + 1];
    end;
  end;
  undefine total[TAG_DEPTH];
end;

-- ---------------------------------------------------------------------------
-- Counting stage checks
-- ---------------------------------------------------------------------------

procedure check_bank_done(b : Bank; seen : 0..BANK_IDS);
begin
  assert !isundefined(total[0][b]) "IDs of a bank taken before its end entry";
  assert seen = total[0][b] "IDs of a bank missing";
end;

procedure receive(in_beat : Beat);
var
  id : Id;
begin
  assert in_beat.tag = 0 "beat out of event order";
  assert in_beat.count > 0 | in_beat.last "empty beat before the last";

  for i : Lane do
    if i < in_beat.count then
      id := in_beat.id[i];
      assert id.event = in_beat.tag "beat mixes events";
      assert id.bank >= rx_bank "IDs out of bank order";
      while rx_bank < id.bank do
        check_bank_done(rx_bank, rx_index);
        rx_bank := rx_bank + 1;
        rx_index := 0;
      end;
      assert id.index = rx_index "ID skipped or repeated";
      rx_index := rx_index + 1;
    end;
  end;

  if in_beat.last then
    check_bank_done(rx_bank, rx_index);
    for b : Bank do
      if b > rx_bank then
        check_bank_done(b, 0);
      end;
    end;
    rx_bank := 0;
    rx_index := 0;
    retire();
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

-- The counting stage may offer more credits than the counter holds, which
-- exercises the drop and the sticky bit.
ruleset size : 1..CREDIT_MAX + 1 do
  startstate "core reset"
  begin
    accepted := 0;
    tag_count := 0;
    undefine tag_fifo;
    merge_bank := 0;
    undefine beat;
    beat.valid := false;

    for b : Bank do
      bank[b].queued := 0;
      bank[b].sent := 0;
      bank[b].credits := BUFFER_DEPTH;
      bank[b].holding := false;
      undefine bank[b].output;
      bank[b].returned := 0;
      buffer[b].count := 0;
      undefine buffer[b].entry;
    end;

    counter := 0;
    credit_in := false;
    sticky := false;

    stage_size := size;
    stage_held := 0;
    stage_free := size;

    undefine total;
    rx_bank := 0;
    rx_index := 0;
    dropped := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Event input
-- ---------------------------------------------------------------------------

rule "accept event"
  tag_count < TAG_DEPTH
==>
begin
  tag_fifo[tag_count] := accepted;
  tag_count := tag_count + 1;
  for b : Bank do
    bank[b].queued := bank[b].queued + 1;
  end;
  accepted := accepted + 1;
end;

-- ---------------------------------------------------------------------------
-- Banks
-- ---------------------------------------------------------------------------

-- An entry other than the end entry carries at least one ID, and the end
-- entry is empty only when the bank has no hit for the event.
ruleset b : Bank; count : 0..ENTRY_IDS; last : boolean do
  rule "bank sends entry"
    bank[b].queued > 0 &
    !bank[b].holding &
    bank[b].credits > 0 &
    (last -> (count > 0 | bank[b].sent = 0)) &
    (!last -> (count > 0 & bank[b].sent + count < BANK_IDS)) &
    bank[b].sent + count <= BANK_IDS
  ==>
  var
    event : Event;
  begin
    event := accepted - bank[b].queued;
    bank[b].output.event := event;
    bank[b].output.count := count;
    bank[b].output.last := last;
    if count > 0 then
      bank[b].output.first := bank[b].sent;
    else
      undefine bank[b].output.first;
    end;
    bank[b].holding := true;
    bank[b].credits := bank[b].credits - 1;
    bank[b].sent := bank[b].sent + count;

    if last then
      total[event][b] := bank[b].sent;
      bank[b].sent := 0;
      bank[b].queued := bank[b].queued - 1;
    end;
  end;
end;

ruleset b : Bank do
  rule "merge buffer write"
    bank[b].holding
  ==>
  begin
    if buffer[b].count = BUFFER_DEPTH then
      error "entry for a full merge buffer";
    end;
    buffer[b].entry[buffer[b].count] := bank[b].output;
    buffer[b].count := buffer[b].count + 1;
    bank[b].holding := false;
    undefine bank[b].output;
  end;

  rule "bank takes credit"
    bank[b].returned > 0
  ==>
  begin
    if bank[b].credits = BUFFER_DEPTH then
      error "credit for an empty merge buffer";
    end;
    bank[b].returned := bank[b].returned - 1;
    bank[b].credits := bank[b].credits + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Merge
-- ---------------------------------------------------------------------------

-- A beat with no ID that is not the last is never formed. The entries stay
-- in their buffers until the bank that stopped the selection delivers.
rule "merge select"
  tag_count > 0 &
  !beat.valid &
  beat_ready()
==>
var
  s     : Selection;
  b     : Bank;
  head  : Entry;
  lane  : 0..BEAT_IDS;
  event : Event;
begin
  s := select();
  event := tag_fifo[0];
  b := merge_bank;
  lane := 0;

  -- take entries
  for k : Bank do
    if k < s.taken then
      head := buffer[b].entry[0];
      if head.event != event then
        error "entry of another event at the merge";
      end;
      for j : 0..ENTRY_IDS - 1 do
        if j < head.count then
          beat.id[lane].event := head.event;
          beat.id[lane].bank := b;
          beat.id[lane].index := head.first + j;
          lane := lane + 1;
        end;
      end;
      pop_buffer(b);
      bank[b].returned := bank[b].returned + 1;
      if head.last & b < BANKS - 1 then
        b := b + 1;
      end;
    end;
  end;

  beat.valid := true;
  beat.last := s.last;
  beat.tag := event;
  beat.count := s.ids;

  -- last beat pops the tag
  if s.last then
    for i : TagSlot do
      if i + 1 < tag_count then
        tag_fifo[i] := tag_fifo[i + 1];
      end;
    end;
    undefine tag_fifo[tag_count - 1];
    tag_count := tag_count - 1;
    merge_bank := 0;
  else
    merge_bank := b;
  end;
end;

-- ---------------------------------------------------------------------------
-- Hit link
-- ---------------------------------------------------------------------------

-- One core cycle at the east edge. A beat sent in the same cycle takes its
-- credit before the returned one is counted.
rule "hit link cycle"
  (beat.valid & counter > 0) | credit_in
==>
var
  sent : Beat;
begin
  if beat.valid & counter > 0 then
    if stage_held + stage_free = stage_size then
      error "beat without a free entry at the counting stage";
    end;
    counter := counter - 1;
    stage_held := stage_held + 1;
    sent := beat;
    undefine beat;
    beat.valid := false;
    receive(sent);
  end;

  if credit_in then
    credit_in := false;
    if counter = CREDIT_MAX then
      sticky := true;
      dropped := dropped + 1;
    else
      counter := counter + 1;
    end;
  end;
end;

rule "counting stage drains beat"
  stage_held > 0
==>
begin
  stage_held := stage_held - 1;
  stage_free := stage_free + 1;
end;

rule "counting stage grants credit"
  stage_free > 0 & !credit_in
==>
begin
  stage_free := stage_free - 1;
  credit_in := true;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "merge buffer credits conserved"
  forall b : Bank do
    bank[b].credits + (bank[b].holding ? 1 : 0) + buffer[b].count +
    bank[b].returned = BUFFER_DEPTH
  end;

invariant "hit link credits conserved"
  counter + (credit_in ? 1 : 0) + stage_held + stage_free + dropped =
  stage_size;

invariant "sticky bit only after a drop"
  sticky = (dropped > 0);

invariant "no drop within the counter limit"
  stage_size <= CREDIT_MAX -> dropped = 0;

invariant "tags in acceptance order"
  forall i : TagSlot do
    i + 1 < tag_count -> tag_fifo[i + 1] = tag_fifo[i] + 1
  end;

liveness "every accepted event is delivered"
  accepted = 0;
