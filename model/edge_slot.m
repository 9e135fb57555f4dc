-- time is counted in ticks, and every rule between two ticks happens in one tick

const
  TAGS: 2;
  WIRES: 2;
  SLOT_HITS: 1;
  QUEUE_SIZE: 1;
  HIT_PATH_SIZE: 2;
  CROSSBAR_SIZE: 2;

  LATENESS: 1;
  HIT_PATH_DEPTH: 1;
  CROSSBAR_DRAIN: 1;
  WINDOW: 4;
  AGE_LIMIT: 6;

  -- set to show the failures that the tag reuse rule prevents
  EARLY_REUSE: false;

type
  tag_t: 0..TAGS-1;
  wire_t: 0..WIRES-1;
  generation_t: 0..1;
  index_t: 0..SLOT_HITS-1;
  count_t: 0..SLOT_HITS;
  hits_t: 0..WIRES;
  age_t: 0..AGE_LIMIT;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;

  phase_t: enum {ACTIVE, LATE, DONE};
  hit_state_t: enum {NO_EDGE, LEADING_SENT, TRAILING_SENT, COMPLETE};

  source_t: record
    phase: phase_t;
    generation: generation_t;
    hit: array [wire_t] of hit_state_t;
    timer: 0..LATENESS;
    released: boolean;
  end;

  entry_t: record
    open: boolean;
    leading: boolean;
    tag: tag_t;
    generation: generation_t;
  end;

  pair_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
    age: 0..HIT_PATH_DEPTH;
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
    index: index_t;
    age: 0..CROSSBAR_DRAIN;
  end;

  slot_t: record
    count: count_t;
    overflow: boolean;
    lost: boolean;
    owner: generation_t;
    position: array [index_t] of generation_t;
  end;

  record_t: record
    tag: tag_t;
    generation: generation_t;
    age: age_t;
  end;

  delay_t: record
    valid: boolean;
    generation: generation_t;
    age: 0..WINDOW;
  end;

  truth_t: record
    in_flight: hits_t;
    kept: hits_t;
    overflow: boolean;
    lost: boolean;
  end;

var
  source: array [tag_t] of source_t;
  pairing: array [wire_t] of entry_t;
  hit_path: array [0..HIT_PATH_SIZE-1] of pair_t;
  crossbar: array [0..CROSSBAR_SIZE-1] of write_t;
  slot: array [tag_t] of slot_t;
  queue: array [queue_index_t] of record_t;
  queue_head: queue_index_t;
  queue_count: queue_count_t;
  delay_line: array [tag_t] of delay_t;
  record_this_tick: boolean;
  truth: array [tag_t] of array [generation_t] of truth_t;

function pending(t: tag_t): boolean;
begin
  for i := 0 to CROSSBAR_SIZE-1 do
    if crossbar[i].valid & crossbar[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

function queued(t: tag_t): boolean;
begin
  for i := 0 to QUEUE_SIZE-1 do
    if i < queue_count & queue[(queue_head + i) % QUEUE_SIZE].tag = t then
      return true;
    end;
  end;
  return false;
end;

function head_ready(): boolean;
begin
  return queue_count > 0
       & queue[queue_head].age >= WINDOW
       & !pending(queue[queue_head].tag);
end;

procedure clear_pair(i: 0..HIT_PATH_SIZE-1);
begin
  hit_path[i].valid := false;
  undefine hit_path[i].tag;
  undefine hit_path[i].generation;
  undefine hit_path[i].age;
end;

procedure clear_write(i: 0..CROSSBAR_SIZE-1);
begin
  crossbar[i].valid := false;
  undefine crossbar[i].tag;
  undefine crossbar[i].generation;
  undefine crossbar[i].index;
  undefine crossbar[i].age;
end;

procedure clear_entry(w: wire_t);
begin
  pairing[w].open := false;
  undefine pairing[w].leading;
  undefine pairing[w].tag;
  undefine pairing[w].generation;
end;

-- slot release, from dispatch or from the end of the delay line
procedure release(t: tag_t; g: generation_t);
begin
  assert !isundefined(source[t].generation) "release of an unknown tag";
  slot[t].count := 0;
  slot[t].overflow := false;
  slot[t].lost := false;
  undefine slot[t].owner;
  undefine slot[t].position;
  undefine truth[t][g];
  if source[t].generation = g then
    assert source[t].phase = DONE "slot released while its track can still send edges";
    source[t].released := true;
  end;
end;

procedure start_track(t: tag_t; g: generation_t);
begin
  source[t].phase := ACTIVE;
  source[t].generation := g;
  for w: wire_t do
    source[t].hit[w] := NO_EDGE;
  end;
  undefine source[t].timer;
  source[t].released := false;
  truth[t][g].in_flight := 0;
  truth[t][g].kept := 0;
  truth[t][g].overflow := false;
  truth[t][g].lost := false;
end;

startstate "reset"
begin
  undefine truth;
  for t: tag_t do
    start_track(t, 0);
    slot[t].count := 0;
    slot[t].overflow := false;
    slot[t].lost := false;
    undefine slot[t].owner;
    undefine slot[t].position;
    delay_line[t].valid := false;
    undefine delay_line[t].generation;
    undefine delay_line[t].age;
  end;
  for w: wire_t do
    clear_entry(w);
  end;
  for i := 0 to HIT_PATH_SIZE-1 do
    clear_pair(i);
  end;
  for i := 0 to CROSSBAR_SIZE-1 do
    clear_write(i);
  end;
  undefine queue;
  queue_head := 0;
  queue_count := 0;
  record_this_tick := false;
end;

-- edge source and pairing
ruleset t: tag_t; w: wire_t; leading: boolean do
  rule "edge"
    (source[t].phase = ACTIVE | source[t].phase = LATE)
    & (source[t].hit[w] = NO_EDGE
       | (source[t].hit[w] = LEADING_SENT & !leading)
       | (source[t].hit[w] = TRAILING_SENT & leading))
    & exists i: 0..HIT_PATH_SIZE-1 do !hit_path[i].valid endexists
  ==>
  var g: generation_t;
  begin
    g := source[t].generation;
    if source[t].hit[w] = NO_EDGE then
      source[t].hit[w] := leading ? LEADING_SENT : TRAILING_SENT;
    else
      source[t].hit[w] := COMPLETE;
    end;

    -- edges of different tracks are assumed to lie outside tot_max
    if pairing[w].open & pairing[w].leading != leading & pairing[w].tag = t
       & pairing[w].generation = g then
      clear_entry(w);
      for i := 0 to HIT_PATH_SIZE-1 do
        if !hit_path[i].valid then
          hit_path[i].valid := true;
          hit_path[i].tag := t;
          hit_path[i].generation := g;
          hit_path[i].age := 0;
          truth[t][g].in_flight := truth[t][g].in_flight + 1;
          return;
        end;
      end;
    else
      pairing[w].open := true;
      pairing[w].leading := leading;
      pairing[w].tag := t;
      pairing[w].generation := g;
    end;
  end;
end;

-- track record
ruleset t: tag_t do
  rule "record"
    source[t].phase = ACTIVE & !record_this_tick
  ==>
  var g: generation_t;
  begin
    g := source[t].generation;
    assert !queued(t) & !delay_line[t].valid "record for a tag that is still in use";
    source[t].phase := LATE;
    source[t].timer := 0;
    record_this_tick := true;
    if queue_count = QUEUE_SIZE then
      delay_line[t].valid := true;
      delay_line[t].generation := g;
      delay_line[t].age := 0;
    else
      alias r: queue[(queue_head + queue_count) % QUEUE_SIZE] do
        r.tag := t;
        r.generation := g;
        r.age := 0;
      end;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- slot allocation
ruleset i: 0..HIT_PATH_SIZE-1 do
  rule "allocate"
    hit_path[i].valid
  ==>
  var t: tag_t;
      g: generation_t;
      free: boolean;
  begin
    t := hit_path[i].tag;
    g := hit_path[i].generation;
    clear_pair(i);
    assert !isundefined(truth[t][g].in_flight) "hit arrives after its slot was released";
    assert isundefined(slot[t].owner) | slot[t].owner = g "slot holds hits of two tracks";
    truth[t][g].in_flight := truth[t][g].in_flight - 1;
    slot[t].owner := g;

    free := exists j: 0..CROSSBAR_SIZE-1 do !crossbar[j].valid endexists;
    if slot[t].count = SLOT_HITS then
      slot[t].overflow := true;
      truth[t][g].overflow := true;
    elsif !free then
      slot[t].lost := true;
      truth[t][g].lost := true;
    else
      for j := 0 to CROSSBAR_SIZE-1 do
        if !crossbar[j].valid then
          crossbar[j].valid := true;
          crossbar[j].tag := t;
          crossbar[j].generation := g;
          crossbar[j].index := slot[t].count;
          crossbar[j].age := 0;
          slot[t].count := slot[t].count + 1;
          truth[t][g].kept := truth[t][g].kept + 1;
          return;
        end;
      end;
    end;
  end;
end;

-- bank write, in any order across queues
ruleset i: 0..CROSSBAR_SIZE-1 do
  rule "bank write"
    crossbar[i].valid
  ==>
  var t: tag_t;
  begin
    t := crossbar[i].tag;
    assert isundefined(slot[t].owner) | slot[t].owner = crossbar[i].generation
      "write of an earlier track lands in a reused slot";
    slot[t].position[crossbar[i].index] := crossbar[i].generation;
    clear_write(i);
  end;
end;

-- dispatch
rule "dispatch"
  head_ready()
==>
var t: tag_t;
    g: generation_t;
begin
  t := queue[queue_head].tag;
  g := queue[queue_head].generation;

  for k: queue_index_t do
    if k > 0 & k < queue_count then
      assert queue[(queue_head + k) % QUEUE_SIZE].age <= queue[queue_head].age
        "record dispatched ahead of an older one";
    end;
  end;

  assert truth[t][g].in_flight = 0 "hit still on its way at dispatch";
  assert slot[t].count = truth[t][g].kept "hit count differs from the hits kept";
  assert slot[t].overflow = truth[t][g].overflow "overflow flag differs";
  assert slot[t].lost = truth[t][g].lost "lost flag differs";
  for j: index_t do
    if j < slot[t].count then
      assert !isundefined(slot[t].position[j]) & slot[t].position[j] = g
        "slot position holds another track's hit";
    end;
  end;

  release(t, g);
  undefine queue[queue_head];
  queue_head := (queue_head + 1) % QUEUE_SIZE;
  queue_count := queue_count - 1;
end;

-- dropped record delay line end
ruleset t: tag_t do
  rule "delay line end"
    delay_line[t].valid & delay_line[t].age = WINDOW
  ==>
  begin
    release(t, delay_line[t].generation);
    delay_line[t].valid := false;
    undefine delay_line[t].generation;
    undefine delay_line[t].age;
  end;
end;

-- tag reuse
ruleset t: tag_t do
  rule "next track"
    source[t].phase = DONE & (source[t].released | EARLY_REUSE)
  ==>
  begin
    start_track(t, 1 - source[t].generation);
  end;
end;

-- clock tick, held back while something must happen in the current tick
rule "tick"
  !head_ready()
  & !(exists i: 0..HIT_PATH_SIZE-1 do
        hit_path[i].valid & hit_path[i].age = HIT_PATH_DEPTH endexists)
  & !(exists i: 0..CROSSBAR_SIZE-1 do
        crossbar[i].valid & crossbar[i].age = CROSSBAR_DRAIN endexists)
  & !(exists t: tag_t do
        delay_line[t].valid & delay_line[t].age = WINDOW endexists)
  & !(exists t: tag_t do
        source[t].phase = LATE & source[t].timer = LATENESS
        & exists w: wire_t do
            source[t].hit[w] = LEADING_SENT | source[t].hit[w] = TRAILING_SENT
          endexists
      endexists)
==>
begin
  for i := 0 to HIT_PATH_SIZE-1 do
    if hit_path[i].valid then
      hit_path[i].age := hit_path[i].age + 1;
    end;
  end;
  for i := 0 to CROSSBAR_SIZE-1 do
    if crossbar[i].valid then
      crossbar[i].age := crossbar[i].age + 1;
    end;
  end;
  for k := 0 to QUEUE_SIZE-1 do
    if k < queue_count then
      alias r: queue[(queue_head + k) % QUEUE_SIZE] do
        if r.age < AGE_LIMIT then
          r.age := r.age + 1;
        end;
      end;
    end;
  end;
  for t: tag_t do
    if delay_line[t].valid then
      delay_line[t].age := delay_line[t].age + 1;
    end;
    if source[t].phase = LATE then
      if source[t].timer = LATENESS then
        source[t].phase := DONE;
        undefine source[t].timer;
        undefine source[t].hit;
      else
        source[t].timer := source[t].timer + 1;
      end;
    end;
  end;
  record_this_tick := false;
end;

-- a record waits at most for the crossbar to drain after its window
invariant "record waits too long"
  queue_count = 0 | queue[queue_head].age <= WINDOW + CROSSBAR_DRAIN;
