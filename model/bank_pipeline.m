-- ===========================================================================
-- bank_pipeline.m  Bank descent, holds and update arbitration
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Revision and sizes
-- ---------------------------------------------------------------------------

-- ECO_REVISION selects the forced update. The sizes are cut down from the
-- design: a three-entry input queue on a three-edge credit loop (six entries
-- on five edges), a loss limit of 4 (16), at most two list words a level and
-- the smallest hit FIFO allowed. Full rate and the write rate of three
-- entries a cycle are kept.
const
  ECO_REVISION : true;
  QUEUE_DEPTH  : 3;
  FIFO_DEPTH   : 8;
  WATERMARK    : 6;
  MAX_WORDS    : 2;
  LOSS_LIMIT   : 4;
  IN_FLIGHT    : QUEUE_DEPTH + 7;

type
  -- An event is named by its age: 0 is the event at the compactor, and
  -- every name drops by one when that event writes its end entry.
  Tag     : 0..IN_FLIGHT - 1;
  Words   : 0..MAX_WORDS;
  Word    : 0..MAX_WORDS - 1;
  Entries : 0..3;
  Target  : enum { NODE, POINTER, LIST };
  Source  : enum { LOOKUP, UPDATE };

  -- The three list levels behave alike, so they are checked up to symmetry.
  Level   : scalarset(3);

  Stage : record
    valid : boolean;
    tag   : Tag;
  end;

  ListStage : record
    valid : boolean;
    tag   : Tag;
    words : array [Level] of Words;
  end;

  Beat : record
    valid   : boolean;
    tag     : Tag;
    word    : Word;
    last    : boolean;
    present : array [Level] of boolean;
  end;

  -- All fields are undefined while the SRAM output is unknown.
  ReadData : record
    source : Source;
    tag    : Tag;
    word   : Word;
  end;

  Sram : record
    output   : ReadData;
    hold     : ReadData;
    use_hold : boolean;
  end;

  Update : record
    pending : boolean;
    target  : Target;
    level   : Level;
    losses  : 0..LOSS_LIMIT - 1;     -- ECO counter
    waited  : 0..LOSS_LIMIT + 1;     -- lost edges, checked against the bound
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- input queue and its credit loop (edge 1)
  top_credits : 0..QUEUE_DEPTH;
  next_tag    : 0..IN_FLIGHT;
  queue       : array [0..QUEUE_DEPTH - 1] of Tag;
  queue_count : 0..QUEUE_DEPTH;
  credit_out  : boolean;

  -- descent registers by edge
  stage2      : Stage;
  stage3      : Stage;
  stage4      : Stage;
  stage5      : Stage;
  stage6      : Stage;
  stage7      : ListStage;
  list_word   : Word;
  stage8      : Beat;
  fifo_count  : 0..FIFO_DEPTH;

  -- SRAMs with their hold registers
  node        : Sram;
  pointer     : Sram;
  list        : array [Level] of Sram;

  -- holds and register port
  front_hold  : boolean;
  full_hold   : boolean;
  update      : Update;

  -- workload and scoreboard
  steady      : boolean;
  expect_word : Word;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function beats(s : ListStage) : Words;
var
  most : Words;
begin
  most := 1;
  for l : Level do
    if s.words[l] > most then
      most := s.words[l];
    end;
  end;
  return most;
end;

function present_levels(b : Beat) : Entries;
var
  n : Entries;
begin
  n := 0;
  for l : Level do
    if b.present[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Input of the stage after an SRAM: the hold register after a hold, else
-- the SRAM output.
function read_data(s : Sram) : ReadData;
begin
  if s.use_hold then
    return s.hold;
  else
    return s.output;
  end;
end;

procedure load_hold(var s : Sram; held : boolean);
begin
  if held then
    if !s.use_hold then
      s.hold := s.output;
      s.use_hold := true;
    end;
  else
    s.use_hold := false;
    undefine s.hold;
  end;
end;

procedure drive_output(var s : Sram; lookup : boolean; granted : boolean);
begin
  if lookup & granted then
    error "SRAM given to a lookup and an update in one cycle";
  end;
  undefine s.output;
  if lookup then
    s.output.source := LOOKUP;
  elsif granted then
    s.output.source := UPDATE;
  end;
end;

-- Data that no stage can read any more is cleared, so that states differ
-- only in what the descent can still see. The output is dead behind a
-- loaded hold register, and both are dead while the stage that waits for
-- them is empty.
procedure drop_dead(var s : Sram; waiting : boolean);
begin
  if !waiting then
    s.use_hold := false;
    undefine s.hold;
    undefine s.output;
  elsif s.use_hold then
    undefine s.output;
  end;
end;

-- ---------------------------------------------------------------------------
-- Event retirement
-- ---------------------------------------------------------------------------

procedure age_stage(var s : Stage);
begin
  if s.valid then
    assert s.tag > 0 "event still in the descent after its end entry";
    s.tag := s.tag - 1;
  end;
end;

procedure age_data(var d : ReadData);
begin
  if !isundefined(d.source) then
    if d.source = LOOKUP then
      assert d.tag > 0 "SRAM data still in use after its end entry";
      d.tag := d.tag - 1;
    end;
  end;
end;

procedure retire();
begin
  next_tag := next_tag - 1;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      queue[i] := queue[i] - 1;
    end;
  end;
  age_stage(stage2);
  age_stage(stage3);
  age_stage(stage4);
  age_stage(stage5);
  age_stage(stage6);
  if stage7.valid then
    assert stage7.tag > 0 "event still at lane select after its end entry";
    stage7.tag := stage7.tag - 1;
  end;
  if stage8.valid then
    assert stage8.tag > 0 "event still at the list stage after its end entry";
    stage8.tag := stage8.tag - 1;
  end;
  age_data(node.output);
  age_data(node.hold);
  age_data(pointer.output);
  age_data(pointer.hold);
  for l : Level do
    age_data(list[l].output);
    age_data(list[l].hold);
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

-- The steady workload is the throughput run: an event offered every cycle,
-- one-word lists, one entry an event and the hit FIFO read every cycle.
ruleset workload : boolean do
  startstate "core reset"
  begin
    top_credits := QUEUE_DEPTH;
    next_tag := 0;
    undefine queue;
    queue_count := 0;
    credit_out := false;

    undefine stage2;
    stage2.valid := false;
    undefine stage3;
    stage3.valid := false;
    undefine stage4;
    stage4.valid := false;
    undefine stage5;
    stage5.valid := false;
    undefine stage6;
    stage6.valid := false;
    undefine stage7;
    stage7.valid := false;
    list_word := 0;
    undefine stage8;
    stage8.valid := false;
    fifo_count := 0;

    undefine node;
    node.use_hold := false;
    undefine pointer;
    pointer.use_hold := false;
    undefine list;
    for l : Level do
      list[l].use_hold := false;
    end;

    front_hold := false;
    full_hold := false;
    undefine update;
    update.pending := false;

    steady := workload;
    expect_word := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Core clock edge
-- ---------------------------------------------------------------------------

-- offer: ev_valid for this bank's event.
-- take: the bank output register takes a hit FIFO entry.
-- two, one: list levels that lane select finds two words and one word long
-- for the event that it loads.
ruleset offer : boolean; take : boolean; two : 0..3; one : 0..3 do
  rule "core clock edge"
    two + one <= 3 &
    ((front_hold | !stage6.valid) -> (two = 0 & one = 0)) &
    (steady -> two = 0) &
    (offer -> top_credits > 0) &
    (steady & top_credits > 0 -> offer) &
    (take -> fifo_count > 0) &
    (steady & fifo_count > 0 -> take)
  ==>
  var
    front      : boolean;
    full       : boolean;
    node_read  : boolean;
    point_read : boolean;
    list_read  : array [Level] of boolean;
    used       : boolean;
    grant      : boolean;
    force      : boolean;
    below      : boolean;
    popped     : boolean;
    retiring   : boolean;
    data       : ReadData;
    last_word  : Word;
    entries    : Entries;
    assigned   : 0..3;
  begin
    front := front_hold;
    full := full_hold;

    -- lookup reads at this edge
    node_read := stage3.valid & !front;
    point_read := stage5.valid & !front;
    for l : Level do
      list_read[l] := stage7.valid & !full & list_word < stage7.words[l];
    end;

    -- update arbitration
    grant := false;
    force := false;
    if update.pending then
      switch update.target
        case NODE:    used := node_read;
        case POINTER: used := point_read;
        case LIST:    used := list_read[update.level];
      end;
      if !used then
        grant := true;
      elsif ECO_REVISION then
        if update.losses = LOSS_LIMIT - 1 then
          force := true;
          update.losses := 0;
        else
          update.losses := update.losses + 1;
        end;
      end;
    end;

    -- compactor and hit FIFO (edge 9)
    retiring := false;
    entries := 0;
    if !full & stage8.valid then
      for l : Level do
        if stage8.present[l] then
          data := read_data(list[l]);
          if isundefined(data.source) then
            error "compactor takes unknown list data";
          elsif data.source = UPDATE then
            error "compactor takes the update's list row";
          elsif data.tag != stage8.tag | data.word != stage8.word then
            error "compactor takes list data of another beat";
          end;
        end;
      end;
      assert stage8.tag = 0 "compactor skipped an event";
      assert stage8.word = expect_word "list word skipped or repeated";
      entries := present_levels(stage8);
      if entries = 0 | steady then
        entries := 1;
      end;
      if fifo_count + entries > FIFO_DEPTH then
        error "hit FIFO overflow";
      end;
      if stage8.last then
        expect_word := 0;
        retiring := true;
      else
        expect_word := expect_word + 1;
      end;
    end;
    below := FIFO_DEPTH - fifo_count < WATERMARK;
    fifo_count := fifo_count + entries - (take ? 1 : 0);

    -- list stage (edge 8)
    for l : Level do
      load_hold(list[l], full);
      drive_output(list[l], list_read[l],
                   grant & update.target = LIST & update.level = l);
      if list_read[l] then
        list[l].output.tag := stage7.tag;
        list[l].output.word := list_word;
      end;
    end;
    if !full then
      if stage7.valid then
        last_word := beats(stage7) - 1;
        stage8.valid := true;
        stage8.tag := stage7.tag;
        stage8.word := list_word;
        stage8.last := list_word = last_word;
        for l : Level do
          stage8.present[l] := list_word < stage7.words[l];
        end;
        if list_word = last_word then
          list_word := 0;
        else
          list_word := list_word + 1;
        end;
      else
        undefine stage8;
        stage8.valid := false;
      end;
    end;

    -- lane select (edge 7)
    if !front then
      if stage6.valid then
        data := read_data(pointer);
        if isundefined(data.source) then
          error "lane select takes unknown pointer data";
        elsif data.source = UPDATE then
          error "lane select takes the update's pointer row";
        elsif data.tag != stage6.tag then
          error "lane select takes pointer data of another event";
        end;
        stage7.valid := true;
        stage7.tag := stage6.tag;
        assigned := 0;
        for l : Level do
          if assigned < two then
            stage7.words[l] := 2;
          elsif assigned < two + one then
            stage7.words[l] := 1;
          else
            stage7.words[l] := 0;
          end;
          assigned := assigned + 1;
        end;
      else
        undefine stage7;
        stage7.valid := false;
      end;
    end;
    load_hold(pointer, front);

    -- pointer read (edge 6)
    drive_output(pointer, point_read, grant & update.target = POINTER);
    if point_read then
      pointer.output.tag := stage5.tag;
    end;
    if !front then
      stage6 := stage5;
    end;

    -- third-level compare (edge 5)
    if !front then
      if stage4.valid then
        data := read_data(node);
        if isundefined(data.source) then
          error "third-level compare takes unknown node data";
        elsif data.source = UPDATE then
          error "third-level compare takes the update's node row";
        elsif data.tag != stage4.tag then
          error "third-level compare takes node data of another event";
        end;
      end;
      stage5 := stage4;
    end;
    load_hold(node, front);

    -- node read (edge 4)
    drive_output(node, node_read, grant & update.target = NODE);
    if node_read then
      node.output.tag := stage3.tag;
    end;
    if !front then
      stage4 := stage3;
    end;

    -- root and second level (edges 2 and 3)
    popped := false;
    if !front then
      stage3 := stage2;
      if queue_count > 0 then
        stage2.valid := true;
        stage2.tag := queue[0];
        popped := true;
      else
        undefine stage2;
        stage2.valid := false;
      end;
    end;

    -- input queue and its credit (edge 1)
    if offer & queue_count = QUEUE_DEPTH then
      error "event for a full input queue";
    end;
    if popped then
      for i : 0..QUEUE_DEPTH - 2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;
    if offer then
      queue[queue_count] := next_tag;
      queue_count := queue_count + 1;
      next_tag := next_tag + 1;
      top_credits := top_credits - 1;
    end;
    if credit_out then
      if top_credits = QUEUE_DEPTH then
        error "input queue credit beyond its depth";
      end;
      top_credits := top_credits + 1;
    end;
    credit_out := popped;

    -- hold registers for the next cycle
    full_hold := below | force;
    front_hold := full_hold |
                  (stage7.valid & list_word + 1 < beats(stage7));

    -- register port
    if grant then
      undefine update;
      update.pending := false;
    elsif update.pending & ECO_REVISION then
      if update.waited < LOSS_LIMIT + 1 then
        update.waited := update.waited + 1;
      end;
    end;

    drop_dead(node, stage4.valid);
    drop_dead(pointer, stage6.valid);
    for l : Level do
      drop_dead(list[l], stage8.valid & stage8.present[l]);
    end;
    if retiring then
      retire();
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Register port
-- ---------------------------------------------------------------------------

-- A posted write or an SRAM read reaches the bank's pending register.
procedure post(target : Target);
begin
  update.pending := true;
  update.target := target;
  if ECO_REVISION then
    update.losses := 0;
    update.waited := 0;
  end;
end;

rule "node update posted"
  !update.pending
==>
begin
  post(NODE);
end;

rule "pointer update posted"
  !update.pending
==>
begin
  post(POINTER);
end;

ruleset level : Level do
  rule "list update posted"
    !update.pending
  ==>
  begin
    post(LIST);
    update.level := level;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "input queue credits conserved"
  top_credits + queue_count + (credit_out ? 1 : 0) = QUEUE_DEPTH;

invariant "forced update within the loss limit"
  ECO_REVISION & update.pending -> update.waited <= LOSS_LIMIT;

-- The loss limit already bounds the wait in the ECO revision. In the base
-- revision the steady workload breaks this property on purpose.
liveness "every update completes"
  ECO_REVISION | !update.pending;

liveness "lookups make progress"
  (stage8.valid & !full_hold) |
  (queue_count = 0 & !stage2.valid & !stage3.valid &
   !stage4.valid & !stage5.valid & !stage6.valid & !stage7.valid &
   !stage8.valid);
