-- one rule is one clk_hit cycle of one stream

const
  WIRES: 2;
  TAGS: 1;

  -- 2 puts an opposite edge outside tot_max, which the run time cannot afford with the ageing
  TIMES: 1;
  TOT_MAX: 0;

  -- age stamp, 72 cycles, 128 stamps and 4 steps in the design
  AGE_STEP: 2;
  AGE_STAMPS: 4;
  YOUNG_STEPS: 2;

  -- 288 and 360 in the design
  LIVE_CYCLES: 4;
  DEAD_CYCLES: 6;

  -- 2 shows the hazard that the third bypass register removes
  BYPASS_REGISTERS: 3;
  NEWEST_FIRST: true;

  -- broken designs for the counterexamples
  SCRUB_BYPASS: true;
  RETIRE_COPY: true;
  STALE_SCRUB_COPY: false;
  MATCH_WITH_UPDATE: true;
  DECISION_YOUNG_STEPS: YOUNG_STEPS;

  AGE_CYCLES: AGE_STEP * AGE_STAMPS;

  -- dead at every phase of the step, 9,144 in the design
  LAST_DEAD_CYCLES: AGE_STEP * (AGE_STAMPS - 1);

type
  wire_t: 0..WIRES-1;
  tag_t: 0..TAGS-1;
  time_t: 0..TIMES-1;
  stamp_t: 0..AGE_STAMPS-1;
  cycle_t: 0..AGE_CYCLES-1;

  -- known = false stands for the undefined data of a read that meets a write
  entry_t: record
    known: boolean;
    open: boolean;
    leading: boolean;
    timestamp: time_t;
    tag: tag_t;
    age: stamp_t;
  end;

  -- an edge, or the scrub of a free cycle
  event_t: record
    valid: boolean;
    scrub: boolean;
    wire: wire_t;
    leading: boolean;
    timestamp: time_t;
    tag: tag_t;
    expected: entry_t;
    expected_pair: boolean;
    expected_orphan: boolean;
  end;

  -- decision of an edge or a scrub, update is the flag that the bypass takes with its match
  update_t: record
    valid: boolean;
    write: boolean;
    update: boolean;
    wire: wire_t;
    entry: entry_t;
  end;

var
  ram: array [wire_t] of entry_t;
  scrub_pointer: wire_t;
  prescaler: 0..AGE_STEP-1;
  step: stamp_t;

  reference: array [wire_t] of entry_t;
  opened: array [wire_t] of cycle_t;
  reference_cycle: cycle_t;

  stage0: event_t;
  stage1: event_t;
  stage2: event_t;
  read_data: entry_t;
  stage3: update_t;
  stage4: update_t;
  stage5: update_t;

  -- registered wire compares of the event in S2
  s2_same_s3: boolean;
  s2_same_s4: boolean;
  s2_same_s5: boolean;

procedure empty_entry(var e: entry_t);
begin
  e.known := true;
  e.open := false;
  undefine e.leading;
  undefine e.timestamp;
  undefine e.tag;
  undefine e.age;
end;

procedure idle_event(var e: event_t);
begin
  e.valid := false;
  undefine e.scrub;
  undefine e.wire;
  undefine e.leading;
  undefine e.timestamp;
  undefine e.tag;
  undefine e.expected;
  undefine e.expected_pair;
  undefine e.expected_orphan;
end;

procedure idle_update(var u: update_t);
begin
  u.valid := false;
  undefine u.write;
  undefine u.update;
  undefine u.wire;
  undefine u.entry;
end;

function young(e: entry_t; stamp: stamp_t; limit: 0..AGE_STAMPS): boolean;
begin
  return (stamp + AGE_STAMPS - e.age) % AGE_STAMPS <= limit;
end;

function pairs(e: entry_t; live: boolean; leading: boolean; timestamp: time_t; tag: tag_t): boolean;
var tot: time_t;
begin
  if !live | e.leading = leading | e.tag != tag then
    return false;
  end;
  if leading then
    tot := (e.timestamp + TIMES - timestamp) % TIMES;
  else
    tot := (timestamp + TIMES - e.timestamp) % TIMES;
  end;
  return tot <= TOT_MAX;
end;

procedure next_entry(e: entry_t; live: boolean; stamp: stamp_t; leading: boolean; timestamp: time_t;
                     tag: tag_t; var result: entry_t);
begin
  if pairs(e, live, leading, timestamp, tag) then
    empty_entry(result);
  else
    result.known := true;
    result.open := true;
    result.leading := leading;
    result.timestamp := timestamp;
    result.tag := tag;
    result.age := stamp;
  end;
end;

function bypass_hit(u: update_t; same: boolean; depth: 1..3): boolean;
begin
  return depth <= BYPASS_REGISTERS & same & (u.update | !MATCH_WITH_UPDATE);
end;

-- an empty stage stands for the end of the sweep and matches no wire
function same_wire(e: event_t; u: update_t): boolean;
begin
  return e.valid & u.valid & e.wire = u.wire;
end;

function count(b: boolean): 0..1;
begin
  return b ? 1 : 0;
end;

startstate "sweep done"
begin
  for w: wire_t do
    empty_entry(ram[w]);
    empty_entry(reference[w]);
    undefine opened[w];
  end;
  scrub_pointer := 0;
  prescaler := 0;
  step := 0;
  reference_cycle := 0;
  idle_event(stage0);
  idle_event(stage1);
  idle_event(stage2);
  undefine read_data;
  idle_update(stage3);
  idle_update(stage4);
  idle_update(stage5);
  s2_same_s3 := false;
  s2_same_s4 := false;
  s2_same_s5 := false;
end;

ruleset valid: boolean; w: wire_t; leading: boolean; timestamp: time_t; tag: tag_t do
  rule "cycle"
    valid | (w = 0 & !leading & timestamp = 0 & tag = 0)
  ==>
  var used: entry_t;
      held: entry_t;
      decision: update_t;
      bypassed: boolean;
      live: boolean;
      paired: boolean;
      orphan: boolean;
      port: update_t;
      read: entry_t;
      arrival: event_t;
      stamp: stamp_t;
      reference_live: boolean;
      age: cycle_t;
  begin
    -- decision of the event in the read-data register
    idle_update(decision);
    if stage2.valid then
      alias x: stage2.wire do
        used := read_data;
        bypassed := true;
        if stage2.scrub & !SCRUB_BYPASS then
          bypassed := false;
        elsif NEWEST_FIRST then
          if bypass_hit(stage3, s2_same_s3, 1) then
            used := stage3.entry;
          elsif bypass_hit(stage4, s2_same_s4, 2) then
            used := stage4.entry;
          elsif bypass_hit(stage5, s2_same_s5, 3) then
            used := stage5.entry;
          else
            bypassed := false;
          end;
        else
          if bypass_hit(stage5, s2_same_s5, 3) then
            used := stage5.entry;
          elsif bypass_hit(stage4, s2_same_s4, 2) then
            used := stage4.entry;
          elsif bypass_hit(stage3, s2_same_s3, 1) then
            used := stage3.entry;
          else
            bypassed := false;
          end;
        end;

        assert used.known "decision uses undefined read data";
        assert used = stage2.expected "decision uses another entry than the reference";

        live := used.open & young(used, step, DECISION_YOUNG_STEPS);
        decision.valid := true;
        decision.wire := x;
        if stage2.scrub then
          paired := false;
          orphan := used.open & !live;
          empty_entry(decision.entry);
          if orphan then
            empty_entry(held);
            decision.write := true;
            decision.update := RETIRE_COPY;
          else
            -- S3 still loads the scrub's wire and an empty word, as the RTL does, so only
            -- the update flag keeps the next edge of the wire from taking them
            held := used;
            decision.write := STALE_SCRUB_COPY;
            decision.update := STALE_SCRUB_COPY;
            if STALE_SCRUB_COPY then
              decision.entry := read_data;
            end;
          end;
        else
          paired := pairs(used, live, stage2.leading, stage2.timestamp, stage2.tag);
          orphan := used.open & !paired;
          next_entry(used, live, step, stage2.leading, stage2.timestamp, stage2.tag, held);
          decision.write := true;
          decision.update := true;
          decision.entry := held;
        end;

        assert paired = stage2.expected_pair "pair differs from the reference";
        assert orphan = stage2.expected_orphan "orphan differs from the reference";
        assert count(!stage2.scrub) + count(used.open)
             = 2 * count(paired) + count(orphan) + count(held.open)
          "pairs and orphans do not account for every edge";

        -- cases the scrub must get right
        cover stage2.scrub & orphan "scrub retires an entry";
        cover stage2.scrub & bypassed & used.open "scrub decided on a bypassed open entry";
        cover stage2.scrub & bypassed & !orphan & read_data.known & read_data.open
              & !young(read_data, step, DECISION_YOUNG_STEPS)
          "scrub keeps an entry that an edge in flight has renewed";
        cover stage2.scrub & orphan & stage1.valid & !stage1.scrub & stage1.wire = x
          "edge directly behind a retiring scrub";
        cover !stage2.scrub & paired & !bypassed "pair on the read data";
        cover !stage2.scrub & s2_same_s3 & !stage3.update & used.open
          "edge directly behind a scrub that keeps an open entry";
      end;
    end;

    -- falling edge, write port latched from the decision register one cycle earlier
    port := stage4;
    undefine read;
    if stage1.valid then
      read := ram[stage1.wire];
      if port.valid & port.write & port.wire = stage1.wire then
        undefine read;
        read.known := false;
      end;
    end;
    if port.valid & port.write then
      ram[port.wire] := port.entry;
    end;

    -- sequential reference, a free cycle scrubs the pointer's entry
    arrival.valid := true;
    arrival.scrub := !valid;
    if valid then
      arrival.wire := w;
      arrival.leading := leading;
      arrival.timestamp := timestamp;
      arrival.tag := tag;
    else
      arrival.wire := scrub_pointer;
      undefine arrival.leading;
      undefine arrival.timestamp;
      undefine arrival.tag;
      scrub_pointer := (scrub_pointer + 1) % WIRES;
    end;

    alias x: arrival.wire; e: reference[arrival.wire] do
      arrival.expected := e;
      stamp := reference_cycle / AGE_STEP;
      reference_live := e.open & young(e, stamp, YOUNG_STEPS);
      if e.open then
        age := (reference_cycle + AGE_CYCLES - opened[x]) % AGE_CYCLES;
        assert age > LIVE_CYCLES | reference_live "entry inside the live age is dead";
        assert age < DEAD_CYCLES | age > LAST_DEAD_CYCLES | !reference_live
          "entry past the dead age is live";
        cover age > LIVE_CYCLES & age < DEAD_CYCLES & reference_live "entry between the ages live";
        cover age > LIVE_CYCLES & age < DEAD_CYCLES & !reference_live "entry between the ages dead";
        cover age > LAST_DEAD_CYCLES & reference_live "entry live again after the wrap";
      end;

      if valid then
        arrival.expected_pair := pairs(e, reference_live, leading, timestamp, tag);
        arrival.expected_orphan := e.open & !arrival.expected_pair;
        next_entry(e, reference_live, stamp, leading, timestamp, tag, e);
        if e.open then
          opened[x] := reference_cycle;
        else
          undefine opened[x];
        end;
      else
        arrival.expected_pair := false;
        arrival.expected_orphan := e.open & !reference_live;
        if arrival.expected_orphan then
          empty_entry(e);
          undefine opened[x];
        end;
      end;
    end;

    -- rising edge, the age count starts with the first decision
    if stage2.valid then
      prescaler := (prescaler + 1) % AGE_STEP;
      if prescaler = 0 then
        step := (step + 1) % AGE_STAMPS;
      end;
    end;
    reference_cycle := (reference_cycle + 1) % AGE_CYCLES;
    s2_same_s3 := same_wire(stage1, decision);
    s2_same_s4 := same_wire(stage1, stage3);
    s2_same_s5 := same_wire(stage1, stage4);
    stage5 := stage4;
    stage4 := stage3;
    stage3 := decision;
    read_data := read;
    stage2 := stage1;
    stage1 := stage0;
    stage0 := arrival;
  end;
end;

invariant "ram matches the reference once a wire is quiet"
  forall w: wire_t do
    (stage0.valid & stage0.wire = w) | (stage1.valid & stage1.wire = w)
    | (stage2.valid & stage2.wire = w) | (stage3.valid & stage3.write & stage3.wire = w)
    | (stage4.valid & stage4.write & stage4.wire = w)
    | ram[w] = reference[w]
  endforall;

-- S5 keeps its wire for this check alone, the RTL has no S5 wire register
invariant "match bits equal their wire compares"
  s2_same_s3 = same_wire(stage2, stage3)
  & s2_same_s4 = same_wire(stage2, stage4)
  & s2_same_s5 = same_wire(stage2, stage5);
