-- one rule is one clk_hit cycle of one stream

const
  WIRES: 2;
  TAGS: 1;
  TIMES: 2;
  TOT_MAX: 0;

  -- 2 shows the hazard that the third bypass register removes
  BYPASS_REGISTERS: 3;
  NEWEST_FIRST: true;

type
  wire_t: 0..WIRES-1;
  tag_t: 0..TAGS-1;
  time_t: 0..TIMES-1;

  -- known = false stands for the undefined data of a read that meets a write
  entry_t: record
    known: boolean;
    open: boolean;
    leading: boolean;
    timestamp: time_t;
    tag: tag_t;
  end;

  edge_t: record
    valid: boolean;
    wire: wire_t;
    leading: boolean;
    timestamp: time_t;
    tag: tag_t;
    expected: entry_t;
  end;

  update_t: record
    valid: boolean;
    wire: wire_t;
    entry: entry_t;
  end;

var
  ram: array [wire_t] of entry_t;
  reference: array [wire_t] of entry_t;

  stage0: edge_t;
  stage1: edge_t;
  stage2: edge_t;
  read_data: entry_t;
  stage3: update_t;
  stage4: update_t;
  stage5: update_t;

procedure empty_entry(var e: entry_t);
begin
  e.known := true;
  e.open := false;
  undefine e.leading;
  undefine e.timestamp;
  undefine e.tag;
end;

procedure idle_edge(var e: edge_t);
begin
  e.valid := false;
  undefine e.wire;
  undefine e.leading;
  undefine e.timestamp;
  undefine e.tag;
  undefine e.expected;
end;

procedure idle_update(var u: update_t);
begin
  u.valid := false;
  undefine u.wire;
  undefine u.entry;
end;

function pairs(e: entry_t; leading: boolean; timestamp: time_t; tag: tag_t): boolean;
var tot: time_t;
begin
  if !e.open | e.leading = leading | e.tag != tag then
    return false;
  end;
  if leading then
    tot := (e.timestamp + TIMES - timestamp) % TIMES;
  else
    tot := (timestamp + TIMES - e.timestamp) % TIMES;
  end;
  return tot <= TOT_MAX;
end;

procedure next_entry(e: entry_t; leading: boolean; timestamp: time_t; tag: tag_t;
                     var result: entry_t);
begin
  if pairs(e, leading, timestamp, tag) then
    empty_entry(result);
  else
    result.known := true;
    result.open := true;
    result.leading := leading;
    result.timestamp := timestamp;
    result.tag := tag;
  end;
end;

function bypass_hit(u: update_t; w: wire_t; depth: 1..3): boolean;
begin
  return depth <= BYPASS_REGISTERS & u.valid & u.wire = w;
end;

startstate "sweep done"
begin
  for w: wire_t do
    empty_entry(ram[w]);
    empty_entry(reference[w]);
  end;
  idle_edge(stage0);
  idle_edge(stage1);
  idle_edge(stage2);
  undefine read_data;
  idle_update(stage3);
  idle_update(stage4);
  idle_update(stage5);
end;

ruleset valid: boolean; w: wire_t; leading: boolean; timestamp: time_t; tag: tag_t do
  rule "cycle"
    valid | (w = 0 & !leading & timestamp = 0 & tag = 0)
  ==>
  var used: entry_t;
      decision: update_t;
      write: update_t;
      read: entry_t;
      arrival: edge_t;
  begin
    -- decision of the edge in the read-data register
    idle_update(decision);
    if stage2.valid then
      alias x: stage2.wire do
        if NEWEST_FIRST then
          if bypass_hit(stage3, x, 1) then
            used := stage3.entry;
          elsif bypass_hit(stage4, x, 2) then
            used := stage4.entry;
          elsif bypass_hit(stage5, x, 3) then
            used := stage5.entry;
          else
            used := read_data;
          end;
        else
          if bypass_hit(stage5, x, 3) then
            used := stage5.entry;
          elsif bypass_hit(stage4, x, 2) then
            used := stage4.entry;
          elsif bypass_hit(stage3, x, 1) then
            used := stage3.entry;
          else
            used := read_data;
          end;
        end;

        assert used.known "decision uses undefined read data";
        assert used = stage2.expected "decision uses another entry than the reference";
        assert pairs(used, stage2.leading, stage2.timestamp, stage2.tag)
             = pairs(stage2.expected, stage2.leading, stage2.timestamp, stage2.tag)
          "pair or orphan differs from the reference";

        decision.valid := true;
        decision.wire := x;
        next_entry(used, stage2.leading, stage2.timestamp, stage2.tag, decision.entry);
      end;
    end;

    -- falling edge, write port latched from the decision register one cycle earlier
    write := stage4;
    undefine read;
    if stage1.valid then
      read := ram[stage1.wire];
      if write.valid & write.wire = stage1.wire then
        undefine read;
        read.known := false;
      end;
    end;
    if write.valid then
      ram[write.wire] := write.entry;
    end;

    -- sequential reference
    idle_edge(arrival);
    if valid then
      arrival.valid := true;
      arrival.wire := w;
      arrival.leading := leading;
      arrival.timestamp := timestamp;
      arrival.tag := tag;
      arrival.expected := reference[w];
      next_entry(reference[w], leading, timestamp, tag, reference[w]);
    end;

    -- rising edge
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
    | (stage2.valid & stage2.wire = w) | (stage3.valid & stage3.wire = w)
    | (stage4.valid & stage4.wire = w)
    | ram[w] = reference[w]
  endforall;
