class stimulus_plan;

  localparam int TAG_REUSE = 384;
  localparam int AUTO_WIRES = 200;

  int cycle;
  bit [31:0] hit_plan [dedx_model::STREAMS][int];
  bit [31:0] idle_plan [dedx_model::STREAMS][int];
  bit [38:0] record_plan [int];
  int next_wire [dedx_model::STREAMS];
  int tag_last_record [dedx_model::TAGS];
  int tag_order [$];
  int last_config_read;

  function new();
    cycle = 0;
    last_config_read = -1000;
    for (int s = 0; s < dedx_model::STREAMS; s++)
      next_wire[s] = 0;
    for (int t = 0; t < dedx_model::TAGS; t++) begin
      tag_last_record[t] = -100000;
      tag_order.push_back(t);
    end
  endfunction

  function void fail(string reason);
    $error("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime / 1.0ns);
    $finish;
  endfunction

  function bit [31:0] edge_word(int wire_number, bit leading, bit [15:0] stamp, bit [6:0] tag);
    return {8'(wire_number), leading, stamp, tag};
  endfunction

  function bit [31:0] config_word(bit read, bit [6:0] addr, bit [15:0] data);
    return {8'd255, read, addr, data};
  endfunction

  function bit [38:0] record_word(bit [6:0] tag, bit [15:0] path, bit [15:0] station_time);
    return {tag, path, station_time};
  endfunction

  function void put_edge(int stream, int at, bit [31:0] word);
    if (at <= cycle + 1)
      fail($sformatf("planned edge for cycle %0d is too late", at));
    if (hit_plan[stream].exists(at))
      fail($sformatf("stream %0d planned twice in cycle %0d", stream, at));
    hit_plan[stream][at] = word;
  endfunction

  function int free_slot(int stream, int from);
    int at;
    at = from;
    while (hit_plan[stream].exists(at))
      at++;
    return at;
  endfunction

  function void put_record(int at, bit [6:0] tag, bit [15:0] path, bit [15:0] station_time);
    if (at <= cycle + 1 || record_plan.exists(at))
      fail($sformatf("record for cycle %0d cannot be planned", at));
    record_plan[at] = record_word(tag, path, station_time);
    tag_last_record[tag] = at;
  endfunction

  function int free_record_slot(int from);
    int at;
    at = from;
    while (record_plan.exists(at))
      at++;
    return at;
  endfunction

  // least recently used tag whose last record is at least gap cycles before the first edge
  function bit [6:0] take_tag(int first_edge, int gap = TAG_REUSE);
    bit [6:0] tag;
    tag = 7'(tag_order.pop_front());
    tag_order.push_back(int'(tag));
    if (first_edge - tag_last_record[tag] < gap)
      fail($sformatf("no tag free for a track starting in cycle %0d", first_edge));
    return tag;
  endfunction

  // a chosen tag, checked against the reuse interval and moved to the end of the order
  function bit [6:0] claim_tag(bit [6:0] tag, int first_edge);
    if (first_edge - tag_last_record[tag] < TAG_REUSE)
      fail($sformatf("tag %0d reused %0d cycles after its record", tag, first_edge - tag_last_record[tag]));
    foreach (tag_order[i])
      if (tag_order[i] == int'(tag)) begin
        tag_order.delete(i);
        break;
      end
    tag_order.push_back(int'(tag));
    return tag;
  endfunction

  // a tag that take_tag leaves alone until claim_tag takes it back
  function void set_aside(bit [6:0] tag);
    foreach (tag_order[i])
      if (tag_order[i] == int'(tag)) begin
        tag_order.delete(i);
        break;
      end
  endfunction

  // a cycle whose input register holds no edge of the stream, so that its scrub runs
  function bit free_cycle(int stream, int at);
    return !hit_plan[stream].exists(at) || (stream == 0 && hit_plan[0][at][31:24] == 8'(dedx_model::CONFIG_WIRE));
  endfunction

  // the cycle in which a stream's scrub reaches a wire, from the pointer that the scrub holds
  // in cycle from and the words planned so far
  function int scrub_visit(int stream, int wire_number, int from, int pointer);
    int at;
    int p;
    at = from;
    p = pointer;
    forever begin
      if (free_cycle(stream, at)) begin
        if (p == wire_number)
          return at;
        p = (p + 1) % dedx_model::WIRES;
      end
      at++;
    end
  endfunction

  // a configuration word at exactly the given cycle
  function void put_config(int at, bit read, bit [6:0] addr, bit [15:0] data);
    if (read && at < last_config_read + 2)
      fail($sformatf("read in cycle %0d too close to the one in cycle %0d", at, last_config_read));
    put_edge(0, at, config_word(read, addr, data));
    if (read)
      last_config_read = at;
  endfunction

  // A hit in every pair of free cycles of a stream from cycle from up to to, sixteen hits to a
  // track on wires 100 to 115, so that the stream leaves its scrub no cycle.
  function void plan_filler(int stream, int from, int to);
    int at;
    int hits;
    bit [6:0] tag;
    at = from;
    hits = 0;
    forever begin
      int lead_at;
      int trail_at;
      lead_at = free_slot(stream, at);
      trail_at = free_slot(stream, lead_at + 1);
      if (trail_at >= to)
        break;
      if (hits == 0)
        tag = take_tag(lead_at);
      plan_hit(stream, 100 + hits, lead_at, trail_at, tag, 16'(16 * lead_at), 16'(100 + $urandom % 400));
      hits++;
      at = trail_at + 1;
      if (hits == 16) begin
        put_record(free_record_slot(at), tag, 16'd10, 16'd10);
        hits = 0;
      end
    end
    if (hits > 0)
      put_record(free_record_slot(at), tag, 16'd10, 16'd10);
  endfunction

  // the least recently used free tag whose first hit goes to the given bank
  function bit [6:0] take_tag_in_bank(int bank, int first_edge);
    foreach (tag_order[i])
      if (dedx_model::bank_hash(7'(tag_order[i])) == 2'(bank) && first_edge - tag_last_record[tag_order[i]] >= TAG_REUSE)
        return claim_tag(7'(tag_order[i]), first_edge);
    fail($sformatf("no tag of bank %0d free for a track starting in cycle %0d", bank, first_edge));
    return 0;
  endfunction

  function int auto_wire(int stream);
    int wire_number;
    wire_number = next_wire[stream];
    next_wire[stream] = (wire_number + 1) % AUTO_WIRES;
    return wire_number;
  endfunction

  function void plan_hit(int stream, int wire_number, int lead_at, int trail_at, bit [6:0] tag,
                         bit [15:0] lead_stamp, bit [15:0] tot);
    put_edge(stream, lead_at, edge_word(wire_number, 1'b1, lead_stamp, tag));
    put_edge(stream, trail_at, edge_word(wire_number, 1'b0, lead_stamp + tot, tag));
  endfunction

  function bit [15:0] realistic_tot();
    int tot;
    tot = 160 + int'($urandom % 420);
    if ($urandom % 10 == 0)
      tot += int'($urandom % 2800);
    return 16'(tot > 3900 ? 3900 : tot);
  endfunction

  function void realistic_record(output bit [15:0] path, output bit [15:0] station_time);
    int length;
    length = 300 + int'($urandom % 2700);
    path = 16'(length);
    station_time = 16'((length * (8 + int'($urandom % 24))) / 256);
  endfunction

  // A track of hits on every stream in cycles [start, start + span), each stream carrying
  // hits / 4 hits in random order, with the record in the last cycle.
  function int plan_block_track(bit [6:0] tag, int start, int span, int hits,
                                bit [15:0] path, bit [15:0] station_time, int streams = 4);
    for (int s = dedx_model::STREAMS - streams; s < dedx_model::STREAMS; s++) begin
      int slots [$];
      for (int c = 0; c < span; c++)
        slots.push_back(start + c);
      slots.shuffle();
      for (int h = 0; h < hits / streams; h++) begin
        int first;
        int second;
        bit leading_first;
        first = slots[2 * h] < slots[2 * h + 1] ? slots[2 * h] : slots[2 * h + 1];
        second = slots[2 * h] < slots[2 * h + 1] ? slots[2 * h + 1] : slots[2 * h];
        leading_first = ($urandom % 4) != 0;
        if (leading_first)
          plan_hit(s, auto_wire(s), first, second, tag, 16'(16 * first + int'($urandom % 32)), realistic_tot());
        else
          plan_hit(s, auto_wire(s), second, first, tag, 16'(16 * first + int'($urandom % 32)), realistic_tot());
      end
    end
    put_record(start + span - 1, tag, path, station_time);
    return start + span - 1;
  endfunction

  function int plan_write(bit [6:0] addr, bit [15:0] data, int from);
    int at;
    at = free_slot(0, from);
    put_edge(0, at, config_word(1'b0, addr, data));
    return at;
  endfunction

  function int plan_read(bit [6:0] addr, int from, int spacing = 2);
    int at;
    at = free_slot(0, from > last_config_read + spacing ? from : last_config_read + spacing);
    put_edge(0, at, config_word(1'b1, addr, 16'($urandom)));
    last_config_read = at;
    return at;
  endfunction

  function bit plans_left();
    for (int s = 0; s < dedx_model::STREAMS; s++)
      if (hit_plan[s].size() > 0)
        return 1;
    return record_plan.size() > 0;
  endfunction

  function bit [15:0] random_curve_value(int addr);
    if (addr >= 8'h60)
      return 16'($urandom % 16384);
    if (addr >= 8'h40)
      return 16'($urandom % 1024);
    return 16'($urandom % 4096);
  endfunction

  // single-hit tracks give the hit's charge as their mean
  function int plan_single(int stream, int wire_number, int lead_at, int trail_at,
                           bit [15:0] lead_stamp, bit [15:0] tot, int record_at = -1);
    bit [6:0] tag;
    int first;
    first = lead_at < trail_at ? lead_at : trail_at;
    tag = take_tag(first);
    plan_hit(stream, wire_number, lead_at, trail_at, tag, lead_stamp, tot);
    if (record_at < 0)
      record_at = free_record_slot((lead_at > trail_at ? lead_at : trail_at) + 1);
    put_record(record_at, tag, 16'd100, 16'd100);
    return record_at;
  endfunction

  // 32 tracks whose hits come four at a time: leading edges in even, trailing in odd cycles
  function void interleaved_round(bit [6:0] tags [32], int start, int rounds, bit [15:0] tot_base);
    for (int r = 0; r < rounds; r++)
      for (int j = 0; j < 8; j++)
        for (int s = 0; s < dedx_model::STREAMS; s++)
          plan_hit(s, auto_wire(s), start + 16 * r + 2 * j, start + 16 * r + 2 * j + 1, tags[4 * j + s],
                   16'($urandom), 16'(tot_base + 16 * r + 4 * j + s));
  endfunction

endclass

module dedx_trigger_tb;

  import dedx_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAG_REUSE = stimulus_plan::TAG_REUSE;

  localparam int ENGINES = 2;
  localparam real LINK_RATIO = 15.593 / 12.475;
  localparam real RESET_NS = 124.7;
  localparam int ACCEPT_EDGE = 258;
  localparam int LATENCY_LIMIT = 48;
  localparam real SCAN_PERIOD = 40.0;

  // clocks, resets and test pins
  logic clk_hit = 1'b0;
  logic clk_lnk = 1'b0;
  logic rst_hit_n = 1'b1;
  logic rst_lnk_n = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [STREAMS-1:0] hit_valid = '0;
  logic [31:0] hit_data [STREAMS] = '{default: '0};
  logic trk_valid = 1'b0;
  logic [38:0] trk_data = '0;
  logic trg_valid;
  logic [39:0] trg_data;

  dedx_trigger dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_hit_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_data  (hit_data[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_data  (hit_data[3]),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .trg_valid  (trg_valid),
    .trg_data   (trg_data)
  );

  string test_name;
  bit trace;
  real hit_period;
  real link_period;
  real link_offset;
  bit link_running = 1'b1;
  trigger_model model;
  stimulus_plan plan;

  // clocks
  initial begin
    hit_period = 12.475;
    void'($value$plusargs("period_ns=%f", hit_period));
    link_period = hit_period * LINK_RATIO;
    forever begin
      #(hit_period / 2.0 * 1ns);
      clk_hit = ~clk_hit;
    end
  end

  function automatic int run_seed();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // the link clock stops only in its low phase
  initial begin
    link_offset = real'(($urandom(run_seed()) % 1000)) / 1000.0;
    #(link_offset * 15.593 * 1ns);
    forever begin
      #(link_period / 2.0 * 1ns);
      if (link_running || clk_lnk)
        clk_lnk = ~clk_lnk;
    end
  end

  // stimulus plan, by the clk_hit edge that takes each word
  int cycle = 0;
  int accept_from = 1 << 30;
  int stepped_edge = -1;
  bit idle_junk = 1'b1;
  bit hold_pins = 1'b0;
  realtime record_time [int];
  realtime hit_edge_time = 0;
  realtime hit_period_seen = 0;

  // The age counter and the scrub also run at hit-side edges for which the model is not
  // stepped, in test modes and while the pins are held. The bench follows controller A as
  // specified to find them, and its gate passes the edge after each state that opens it.
  typedef enum {OCC_FUNC, OCC_CLOSED, OCC_SHIFT, OCC_PULSE1, OCC_PULSE2, OCC_DONE, OCC_EXIT} occ_state_t;
  occ_state_t occ_state = OCC_FUNC;
  bit [1:0] test_mode_seen = '0;
  bit [1:0] scan_en_seen = '0;

  function automatic void follow_controller();
    bit test_high;
    bit scan_high;
    if (!rst_hit_n && !test_mode) begin
      occ_state = OCC_FUNC;
      test_mode_seen = '0;
      scan_en_seen = '0;
    end
    if (occ_state inside {OCC_FUNC, OCC_PULSE1, OCC_PULSE2} && !(test_mode && scan_en) && stepped_edge != cycle
        && model.ageing)
      model.free_edge(cycle, hit_valid, hit_data);
    test_high = test_mode_seen[1];
    scan_high = scan_en_seen[1];
    case (occ_state)
      OCC_FUNC: if (test_high) occ_state = OCC_CLOSED;
      OCC_CLOSED:
        if (test_high && scan_high)
          occ_state = OCC_SHIFT;
        else if (!test_high && !scan_high)
          occ_state = OCC_FUNC;
      OCC_SHIFT:
        if (!scan_high)
          occ_state = OCC_PULSE1;
        else if (!test_high)
          occ_state = OCC_EXIT;
      OCC_PULSE1: occ_state = OCC_PULSE2;
      OCC_PULSE2: occ_state = OCC_DONE;
      OCC_DONE:
        if (scan_high)
          occ_state = OCC_SHIFT;
        else if (!test_high)
          occ_state = OCC_EXIT;
      default:
        if (!test_high && !scan_high)
          occ_state = OCC_FUNC;
        else if (test_high)
          occ_state = OCC_CLOSED;
    endcase
    test_mode_seen = {test_mode_seen[0], test_mode};
    scan_en_seen = {scan_en_seen[0], scan_en};
  endfunction

  // without chains the hit side runs from scan_clk in shift
  always @(posedge scan_clk)
    if (test_mode && scan_en && model.ageing)
      model.free_edge(cycle, hit_valid, hit_data);

  always @(posedge clk_hit) begin
    cycle = cycle + 1;
    plan.cycle = cycle;
    hit_period_seen = $realtime - hit_edge_time;
    hit_edge_time = $realtime;
    if (trk_valid)
      record_time[cycle] = $realtime;
    follow_controller();
    #1ns;
    if (!hold_pins)
      drive(cycle + 1);
  end

  task automatic drive(int next);
    bit [STREAMS-1:0] valid;
    bit [31:0] words [STREAMS];
    bit record_valid;
    bit [38:0] record;
    for (int s = 0; s < STREAMS; s++) begin
      valid[s] = plan.hit_plan[s].exists(next);
      if (valid[s]) begin
        words[s] = plan.hit_plan[s][next];
        plan.hit_plan[s].delete(next);
      end else if (plan.idle_plan[s].exists(next)) begin
        words[s] = plan.idle_plan[s][next];
        plan.idle_plan[s].delete(next);
      end else begin
        words[s] = idle_junk ? $urandom : hit_data[s];
      end
      hit_valid[s] = valid[s];
      hit_data[s] = words[s];
    end
    record_valid = plan.record_plan.exists(next);
    if (record_valid) begin
      record = plan.record_plan[next];
      plan.record_plan.delete(next);
    end else begin
      record = idle_junk ? {$urandom, $urandom} : trk_data;
    end
    trk_valid = record_valid;
    trk_data = record;
    if (next >= accept_from) begin
      model.step(next, valid, words, record_valid, record);
      stepped_edge = next;
    end
  endtask

  task automatic advance(int cycles);
    repeat (cycles) @(posedge clk_hit);
    #2ns;
  endtask

  task automatic advance_to(int target);
    while (cycle < target)
      advance(1);
  endtask

  // Age stamps of planned cycles. They hold while every edge from now on is stepped, as in
  // func mode after the first word.

  function automatic int age_time_at(int at);
    return model.age_time - 1 + at - stepped_edge;
  endfunction

  function automatic bit young_at(int written, int decided);
    return 7'(model.age_stamp(age_time_at(decided)) - model.age_stamp(age_time_at(written))) <= 7'(YOUNG_STEPS);
  endfunction

  // the first cycle from at that takes the given place in its age step
  function automatic int at_phase(int at, int phase);
    while (age_time_at(at) % AGE_STEP != phase)
      at++;
    return at;
  endfunction

  // the scrub pointer of a free cycle at, from the words planned so far
  function automatic int pointer_at(int stream, int at);
    int pointer;
    pointer = int'(model.scrub_pointer[stream]);
    for (int c = stepped_edge + 1; c < at; c++)
      if (plan.free_cycle(stream, c))
        pointer = (pointer + 1) % WIRES;
    return pointer;
  endfunction

  // the free cycle whose scrub empties an entry written at edge written and left alone
  function automatic int retire_visit(int stream, int wire_number, int written);
    int visit;
    visit = plan.scrub_visit(stream, wire_number, stepped_edge + 1, int'(model.scrub_pointer[stream]));
    while (visit <= written || young_at(written, visit))
      visit = plan.scrub_visit(stream, wire_number, visit + 1, (wire_number + 1) % WIRES);
    return visit;
  endfunction

  // configuration access

  task automatic write_register(bit [6:0] addr, bit [15:0] data);
    advance_to(plan.plan_write(addr, data, cycle + 2));
  endtask

  task automatic read_register(bit [6:0] addr);
    advance_to(plan.plan_read(addr, cycle + 2));
  endtask

  task automatic read_counters();
    for (int addr = 8'h08; addr <= 8'h11; addr++)
      read_register(7'(addr));
    read_register(7'h00);
  endtask

  task automatic read_orphans();
    for (int s = 0; s < STREAMS; s++)
      read_register(7'(8'h08 + s));
  endtask

  task automatic read_expect(bit [6:0] addr, bit [15:0] value);
    int at;
    at = plan.plan_read(addr, cycle + 2);
    advance_to(at);
    expect_readback(at, value);
  endtask

  // stream masks as the interface gives them, against the model and the words seen

  function automatic void expect_enable(bit [3:0] value);
    if (model.read_register(7'h05) != 16'(value))
      plan.fail($sformatf("model stream_enable %h, expected %h", model.read_register(7'h05), value));
  endfunction

  function automatic void expect_track(bit [6:0] tag, int hits, int veto = -1);
    bit [39:0] word;
    if (!track_seen.exists(tag)) begin
      plan.fail($sformatf("no track word of tag %0d", tag));
      return;
    end
    word = track_seen[tag];
    if (int'(word[27:23]) != hits || (hits == 0 && (word[29] || word[13:0] != 0)) || (veto >= 0 && word[30] != 1'(veto)))
      plan.fail($sformatf("track word %h of tag %0d, expected %0d hits%s", word, tag, hits,
                          veto < 0 ? "" : veto ? " and the veto" : " and no veto"));
  endfunction

  function automatic void expect_result(bit [6:0] tag, bit [13:0] mean, bit flag);
    if (!track_seen.exists(tag))
      plan.fail($sformatf("no track word of tag %0d", tag));
    else if (track_seen[tag][13:0] != mean || track_seen[tag][29] != flag)
      plan.fail($sformatf("track word %h of tag %0d, expected mean %0d and flag %b", track_seen[tag], tag, mean, flag));
  endfunction

  // a fast track without hits, and its veto bit once its word is out
  task automatic check_fast_track(bit veto);
    int at;
    bit [6:0] tag;
    at = plan.free_record_slot(cycle + 4);
    tag = plan.take_tag(at);
    plan.put_record(at, tag, 16'd3000, 16'd10);
    drain();
    expect_track(tag, 0, veto);
  endtask

  // the model's word for the read decoded at edge at, before the link takes it
  function automatic void expect_readback(int at, bit [15:0] value);
    foreach (model.readback_words[i])
      if (model.readback_words[i].origin == at) begin
        if (model.readback_words[i].word[15:0] != value)
          plan.fail($sformatf("read of %h in cycle %0d gives %0d, expected %0d", model.readback_words[i].word[37:31], at,
                              model.readback_words[i].word[15:0], value));
        return;
      end
    plan.fail($sformatf("no readback word for the read in cycle %0d", at));
  endfunction

  // checking of trigger words

  bit checking = 1'b0;
  realtime previous_link_edge = 0;
  realtime link_period_seen = 0;
  int link_edges = 0;
  int quiet_from_edge = 1 << 30;
  int quiet_until_cycle = 0;
  int tracks_seen = 0;
  bit [39:0] track_seen [bit [6:0]];
  int tracks_lost = 0;
  real latency_max_ns = 0.0;
  realtime track_launch [$];
  int discard_low = -1;
  int discard_high = -1;

  always @(posedge clk_lnk) begin
    if (checking)
      sample();
    link_edges++;
    link_period_seen = $realtime - previous_link_edge;
    previous_link_edge = $realtime;
  end

  function automatic void sample();
    if ($isunknown(trg_valid))
      plan.fail("trg_valid unknown");
    if (!trg_valid) begin
      if (trg_data !== '0)
        plan.fail($sformatf("trg_data %h while trg_valid is low", trg_data));
      return;
    end
    if ($isunknown(trg_data))
      plan.fail($sformatf("trg_data unknown: %h", trg_data));
    if (!rst_lnk_n)
      plan.fail("trg_valid high during the link reset");
    if (link_edges >= quiet_from_edge && cycle < quiet_until_cycle)
      plan.fail($sformatf("word %h launched after the hit reset had to stop the link side", trg_data));
    if (trace)
      $display("word %h at %0.3f ns, cycle %0d", trg_data, previous_link_edge / 1.0ns, cycle);
    case (trg_data[39:38])
      2'b01: check_track(trg_data);
      2'b10: check_side(1, trg_data);
      2'b11: check_side(2, trg_data);
      default: plan.fail($sformatf("word of type 00: %h", trg_data));
    endcase
  endfunction

  function automatic string expected_text(int list);
    word_t next;
    next = model.next_expected(list);
    if (next.origin < 0)
      return "nothing";
    return $sformatf("%h (request in cycle %0d)", next.word, next.origin);
  endfunction

  function automatic void check_track(bit [39:0] word);
    word_t found;
    int skipped;
    string expected;
    real latency;
    expected = expected_text(0);
    if (!model.take_expected(0, word, found, skipped))
      plan.fail($sformatf("track word %h, expected %s", word, expected));
    if (found.forbidden)
      plan.fail($sformatf("track word %h of record cycle %0d was in the FIFO at the link reset", word, found.origin));
    tracks_lost += skipped;
    tracks_seen++;
    track_seen[word[37:31]] = word;
    track_launch.push_back(previous_link_edge);
    if (record_time.exists(found.origin)) begin
      latency = (previous_link_edge - record_time[found.origin]) / 1.0ns;
      if (latency > latency_max_ns)
        latency_max_ns = latency;
      record_time.delete(found.origin);
    end
  endfunction

  // a word that was surely in the FIFO when the link reset came must never appear
  function automatic void check_side(int list, bit [39:0] word);
    word_t found;
    word_t next;
    int skipped;
    string expected;
    string kind;
    kind = list == 1 ? "readback" : "error";
    expected = expected_text(list);
    next = model.next_expected(list);
    if (list == 1 && word[37:31] == 7'h10 && discard_low >= 0 && next.origin >= 0 && next.word[37:16] == word[37:16]) begin
      if (int'(word[15:0]) < discard_low || int'(word[15:0]) > discard_high)
        plan.fail($sformatf("discard_count %0d, expected %0d to %0d", word[15:0], discard_low, discard_high));
      void'(model.take_expected(list, next.word, found, skipped));
      model.discard_count = word[15:0];
      discard_low = -1;
      return;
    end
    if (!model.take_expected(list, word, found, skipped))
      plan.fail($sformatf("%s word %h, expected %s", kind, word, expected));
    if (found.forbidden)
      plan.fail($sformatf("%s word %h of cycle %0d came out after the link reset had taken it", kind, word, found.origin));
  endfunction

  // wait for every expected word, then for stray ones
  task automatic drain(int limit = 3000);
    int start;
    start = cycle;
    while (plan.plans_left() || !model.idle() || model.outstanding() > 0) begin
      if (cycle - start > limit)
        plan.fail($sformatf("%0d words missing, next track %s, next readback %s, next error %s", model.outstanding(),
                       expected_text(0), expected_text(1), expected_text(2)));
      advance(1);
    end
    advance(40);
    tracks_lost += model.track_words.size();
    model.track_words.delete();
    model.readback_words.delete();
    model.error_words.delete();
  endtask

  // resets

  // The first clk_hit edge whose word is decoded after the hit side's copy of a link reset
  // released at release_time has fallen. The link side leaves reset at its second clk_lnk
  // edge with the pin high, and the copy falls at the second clk_hit edge after that. An edge
  // within tie of the event before it counts as after it for a negative tie and as before it
  // for a positive one, so that the simulator's order of coinciding edges lies between the two.
  function automatic int link_ready_edge(realtime release_time, realtime tie);
    realtime link_edge;
    realtime hit_edge;
    int edge_number;
    link_edge = previous_link_edge;
    while (link_edge <= release_time + tie)
      link_edge += link_period_seen;
    link_edge += link_period_seen;
    hit_edge = hit_edge_time;
    edge_number = cycle;
    while (hit_edge <= link_edge + tie) begin
      hit_edge += hit_period_seen;
      edge_number++;
    end
    return edge_number + 2;
  endfunction

  function automatic int first_edge_after(realtime moment);
    return cycle + int'($floor((moment - hit_edge_time) / hit_period_seen)) + 1;
  endfunction

  // A write in the first cycle after a link reset that starts now, and its read in the first
  // cycle after the hit side's copy of the reset has fallen, whose word must come out
  function automatic int plan_link_access(bit [6:0] addr, bit [15:0] data);
    realtime release_time;
    int write_at;
    int read_at;
    release_time = $realtime + RESET_NS * 1ns;
    write_at = plan.free_slot(0, first_edge_after(release_time));
    read_at = link_ready_edge(release_time, 0.01ns);
    if (write_at >= read_at)
      plan.fail($sformatf("no cycle for a write between the link reset's release and cycle %0d", read_at));
    plan.put_config(write_at, 1'b0, addr, data);
    plan.put_config(read_at, 1'b1, addr, 16'd0);
    return read_at;
  endfunction

  // The copy's release as the clocks give it, against the planned edges. The check comes
  // 0.5 ns after the edge, before the next edge's words are given to the model.
  task automatic follow_link_release(int earliest, int latest);
    repeat (2)
      @(posedge clk_lnk);
    repeat (2)
      @(posedge clk_hit);
    #0.5ns;
    if (cycle + 1 < earliest || cycle + 1 > latest)
      plan.fail($sformatf("first cycle after the link reset's copy fell is %0d, planned as %0d to %0d", cycle + 1, earliest, latest));
    model.new_droppable = 0;
  endtask

  // Assert one or both resets now for length_ns. The words of the first cycles after the hit
  // reset are ignored by the block and not given to the model. Readback and error words
  // requested from the third edge of a link reset to the edge before its copy on the hit side
  // falls must never come out.
  task automatic pulse_reset(bit hit_side, bit link_side, real length_ns = RESET_NS);
    realtime release_time;
    int ready_early;
    int ready_late;
    release_time = $realtime + length_ns * 1ns;
    if (hit_side)
      rst_hit_n = 1'b0;
    if (link_side)
      rst_lnk_n = 1'b0;
    if (hit_side) begin
      model.mark_reset_losses(cycle, 1'b0, 0, 0);
      model.reset_hit();
      accept_from = 1 << 30;
      quiet_from_edge = link_edges + 3;
      quiet_until_cycle = 1 << 30;
      plan.last_config_read = -1000;
    end
    if (link_side && !hit_side) begin
      ready_early = link_ready_edge(release_time, -0.01ns);
      ready_late = link_ready_edge(release_time, 0.01ns);
      model.mark_reset_losses(cycle, 1'b1, LATENCY_LIMIT + 2, 4);
      model.new_droppable = 1;
      model.side_lost_from = cycle + 3;
      model.side_lost_to = ready_early - 2;
    end
    #0.1ns;
    if (link_side && trg_valid !== 1'b0)
      plan.fail("trg_valid did not fall at once with the link reset");
    #((length_ns - 0.1) * 1ns);
    if (hit_side)
      rst_hit_n = 1'b1;
    if (link_side)
      rst_lnk_n = 1'b1;
    if (hit_side) begin
      accept_from = cycle + ACCEPT_EDGE;
      quiet_until_cycle = accept_from;
    end
    if (link_side && !hit_side)
      fork
        follow_link_release(ready_early, ready_late);
      join_none
  endtask

  // start a reset at a random point of the current clk_hit cycle, away from its edges
  task automatic reset_at_random_phase(bit hit_side, bit link_side);
    @(posedge clk_hit);
    #((0.1 + 0.8 * real'($urandom % 1000) / 1000.0) * hit_period * 1ns);
    pulse_reset(hit_side, link_side);
  endtask

  task automatic wait_ready();
    advance_to(accept_from);
  endtask

  // link clock control

  task automatic stop_link();
    drain();
    @(negedge clk_lnk);
    link_running = 1'b0;
    model.stop_link();
  endtask

  task automatic start_link();
    model.start_link();
    link_running = 1'b1;
  endtask

  // a smooth calibration curve per stream, falling slope with rising ToT
  task automatic program_curve();
    for (int s = 0; s < STREAMS; s++) begin
      int bp [8];
      int slope_value [8];
      int offset_value [8];
      bp[0] = 0;
      slope_value[0] = 112 + 4 * s;
      offset_value[0] = 0;
      for (int j = 1; j < 8; j++) begin
        bp[j] = 64 * j * j + 96 * j + 8 * s;
        slope_value[j] = slope_value[j - 1] - 10;
        offset_value[j] = offset_value[j - 1] + ((bp[j] - bp[j - 1]) * slope_value[j - 1]) / 64;
      end
      for (int j = 0; j < 8; j++) begin
        if (j > 0)
          write_register(7'(8'h20 + 8 * s + j), 16'(bp[j]));
        write_register(7'(8'h40 + 8 * s + j), 16'(slope_value[j]));
        write_register(7'(8'h60 + 8 * s + j), 16'(offset_value[j]));
      end
    end
  endtask

  // runs

  real figure_value;

  function automatic real slope_cycles(int first, int last);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real count;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    count = real'(last - first + 1);
    for (int i = first; i <= last; i++) begin
      real x;
      real y;
      x = real'(i);
      y = (track_launch[i] / 1.0ns) / hit_period;
      sum_x += x;
      sum_y += y;
      sum_xx += x * x;
      sum_xy += x * y;
    end
    return (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
  endfunction

  // back-to-back tracks at four words a cycle, measured over the middle of the run
  task automatic run_track_stream(int tracks, int hits, int span, int gap);
    int start;
    start = cycle + 4;
    idle_junk = 1'b0;
    for (int k = 0; k < tracks; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(start + span * k, gap), start + span * k, span, hits, path, station_time));
    end
    track_launch.delete();
    drain();
    if (track_launch.size() != tracks)
      plan.fail($sformatf("%0d of %0d track words", track_launch.size(), tracks));
    figure_value = slope_cycles(tracks / 8, tracks - tracks / 8);
  endtask

  task automatic test_workload();
    program_curve();
    write_register(7'h03, 16'd8);
    write_register(7'h04, 16'd900);
    write_register(7'h02, 16'd300);
    advance(10);
    run_track_stream(160, 16, 8, TAG_REUSE);
    $display("FIGURE cycles_per_track %0.2f", figure_value);
  endtask

  task automatic test_engine_rate();
    advance(10);
    run_track_stream(200, 8, 4, TAG_REUSE);
    $display("FIGURE engine_cycles_per_track %0.2f", figure_value);
  endtask

  task automatic run_latency(int tracks);
    idle_junk = 1'b0;
    latency_max_ns = 0.0;
    for (int k = 0; k < tracks; k++) begin
      int start;
      bit [15:0] path;
      bit [15:0] station_time;
      start = cycle + 4;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(start), start, 2, 4, path, station_time));
      advance(24 + int'($urandom % 24));
    end
    drain();
    if (tracks_seen < tracks)
      plan.fail("latency tracks missing");
  endtask

  task automatic test_latency();
    run_latency(60);
    $display("FIGURE latency_ns %0.1f", latency_max_ns);
  endtask

  task automatic test_latency_hit();
    run_latency(60);
    $display("FIGURE latency_hit_cycles %0.2f", latency_max_ns / hit_period);
  endtask

  task automatic test_config();
    int at;
    idle_junk = 1'b1;
    expect_enable(4'hF);

    // defaults and the whole map at the minimum spacing
    for (int addr = 0; addr < 128; addr++)
      read_register(7'(addr));
    drain();
    for (int addr = 0; addr < 128; addr++)
      write_register(7'(addr), plan.random_curve_value(addr) | (addr < 8'h20 ? 16'($urandom) : 16'd0));
    for (int addr = 0; addr < 128; addr++)
      read_register(7'(addr));
    drain();
    write_register(7'h05, 16'h000F);

    // reads closer than two cycles, taken while the arbiter is idle
    at = cycle + 4;
    for (int k = 0; k < 6; k++)
      plan.put_edge(0, at + k, plan.config_word(1'b1, 7'(8'h20 + 8 * (k % 4) + 1 + k), 16'd0));
    plan.last_config_read = at + 5;
    advance(20);
    plan.put_edge(0, cycle + 3, plan.config_word(1'b1, 7'h01, 16'd0));
    plan.put_edge(0, cycle + 4, plan.config_word(1'b1, 7'h02, 16'd0));
    plan.put_edge(0, cycle + 6, plan.config_word(1'b1, 7'h03, 16'd0));
    plan.last_config_read = cycle + 6;
    advance(20);
    read_register(7'h0F);
    write_register(7'h0F, 16'd1);
    read_register(7'h0F);
    drain();

    // hits converted around a curve write: three cycles before it with the old values
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 8; j++) begin
        write_register(7'(8'h20 + 8 * s + j), 16'(512 * j));
        write_register(7'(8'h40 + 8 * s + j), 16'd64);
        write_register(7'(8'h60 + 8 * s + j), 16'(512 * j));
      end
    write_register(7'h01, 16'd4095);
    write_register(7'h02, 16'd256);
    advance(10);
    at = cycle + 30;
    plan.put_edge(0, at, plan.config_word(1'b0, 7'h48, 16'd200));
    void'(plan.plan_single(1, 201, at - 10, at - 3, 16'd1000, 16'd300));
    void'(plan.plan_single(1, 202, at - 9, at - 2, 16'd1000, 16'd301));
    void'(plan.plan_single(1, 203, at - 8, at, 16'd1000, 16'd302));
    void'(plan.plan_single(1, 204, at + 1, at + 3, 16'd1000, 16'd303));
    plan.put_edge(0, at + 10, plan.config_word(1'b0, 7'h50, 16'd17));
    void'(plan.plan_single(2, 205, at, at + 7, 16'd4000, 16'd500));
    void'(plan.plan_single(2, 206, at + 1, at + 8, 16'd4000, 16'd501));
    void'(plan.plan_single(2, 207, at + 2, at + 10, 16'd4000, 16'd502));
    drain();

    // breakpoints that do not ascend, on stream 3
    write_register(7'h39, 16'd1000);
    write_register(7'h3A, 16'd400);
    write_register(7'h3B, 16'd2500);
    write_register(7'h3C, 16'd2000);
    write_register(7'h3D, 16'd4095);
    write_register(7'h3E, 16'd0);
    write_register(7'h3F, 16'd3000);
    for (int g = 0; g < 8; g++) begin
      write_register(7'(8'h58 + g), 16'(40 + 50 * g));
      write_register(7'(8'h78 + g), 16'(1000 * g + 7));
    end
    advance(10);
    at = cycle + 10;
    begin
      int tots [$];
      tots = '{0, 1, 399, 400, 999, 1000, 2000, 2499, 2500, 2999, 3000, 4095};
      repeat (12)
        tots.push_back(int'($urandom % 4096));
      foreach (tots[k])
        void'(plan.plan_single(3, 210 + k, at + 3 * k, at + 3 * k + 1, 16'($urandom), 16'(tots[k])));
    end
    drain();

    // readbacks three cycles apart while tracks run on streams 1 to 3, then two apart alone
    for (int addr = 8'h58; addr < 8'h60; addr++)
      write_register(7'(addr), 16'd64);
    advance(10);
    at = cycle + 4;
    for (int k = 0; k < 24; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(at + 8 * k), at + 8 * k, 8, 12, path, station_time, 3));
    end
    for (int k = 0; k < 64; k++)
      void'(plan.plan_read(7'($urandom % 128), at + 3 * k, 3));
    drain();
    for (int k = 0; k < 32; k++)
      void'(plan.plan_read(7'($urandom % 128), cycle + 3));
    drain();

    // counter clears
    write_register(7'h08, 16'd0);
    read_counters();
    drain();

    // stream masks
    enable_register();
    enable_timing();
    masked_config_noise();

    // veto_off
    veto_register();
    veto_timing();
  endtask

  // beta_scale and veto_off share 0x02. Each write is read back in the cycle after it, and
  // bits 14 to 12 read 0.
  task automatic veto_register();
    bit [15:0] values [$];
    values = '{16'h8100, 16'h7ABC, 16'hF123, 16'h0FFF, 16'hFFFF, 16'h8000};
    repeat (6)
      values.push_back(16'($urandom));
    values.push_back(16'h0100);
    foreach (values[i]) begin
      int at;
      at = plan.plan_write(7'h02, values[i], cycle + 3);
      plan.put_config(at + 1, 1'b1, 7'h02, 16'($urandom));
      advance_to(at + 1);
      expect_readback(at + 1, values[i] & 16'h8FFF);
    end
    drain();
  endtask

  // A veto_off write at w between two fast tracks without hits, whose records come two
  // cycles apart and are dispatched as their windows end. The records of w - 38 and w - 37
  // keep the old value, because their results are registered at w and at w + 1, the edge
  // that stores the write. Those of w - 36 and w - 35 take the new one. Each pair is tried
  // with the veto switched off and on again.
  task automatic veto_timing();
    bit [6:0] tags [4][2];
    bit vetoed [4][2];
    for (int k = 0; k < 4; k++) begin
      int w;
      bit veto_off;
      veto_off = k % 2 == 0;
      w = cycle + 60;
      plan.put_config(w, 1'b0, 7'h02, {veto_off, 15'd256});
      for (int j = 0; j < 2; j++) begin
        int record_at;
        record_at = w - (k < 2 ? 38 : 37) + 2 * j;
        tags[k][j] = plan.take_tag(record_at);
        plan.put_record(record_at, tags[k][j], 16'(3000 + 10 * k + j), 16'd10);
        vetoed[k][j] = j == 0 ? veto_off : !veto_off;
      end
      drain();
    end
    foreach (tags[k, j])
      expect_track(tags[k][j], 0, vetoed[k][j]);
    read_expect(7'h02, 16'd256);
    drain();
  endtask

  // Every value of stream_enable with random unused bits, read back in the cycle after its
  // write. While stream 0 is masked, min_hits is written and read, and the last write, of
  // all ones, is taken on a masked stream 0.
  task automatic enable_register();
    int values [$];
    for (int v = 1; v < 16; v++)
      values.push_back(v);
    values.shuffle();
    values.push_back(0);
    foreach (values[i]) begin
      int at;
      at = plan.plan_write(7'h05, {12'($urandom), 4'(values[i])}, cycle + 3);
      plan.put_config(at + 1, 1'b1, 7'h05, 16'($urandom));
      if (!values[i][0]) begin
        plan.put_config(at + 2, 1'b0, 7'h03, 16'(values[i] + 3));
        plan.put_config(at + 3, 1'b1, 7'h03, 16'd0);
        plan.put_config(at + 5, 1'b1, 7'(8'h08 + values[i] % 4), 16'd0);
      end
      advance_to(at + 6);
      expect_enable(4'(values[i]));
    end
    write_register(7'h05, 16'hFFFF);
    read_register(7'h05);
    expect_enable(4'hF);
    drain();
  endtask

  // Single-hit tracks around stream_enable writes at w, one tag for each of w, w + 1 and
  // w + 2 with a hit on every stream (stream 0 holds the write at w). The hit's second edge
  // is taken at that edge by the old value up to w + 1, by the new one from w + 2. Its first
  // edge lies four cycles before on a stream that the write masks and four cycles after on
  // one that it enables, so it is always taken by the value that it follows.
  task automatic enable_timing();
    bit [3:0] values [6];
    bit [3:0] previous;
    bit [6:0] tags [6][3];
    int hits [6][3];
    int start;
    values = '{4'h5, 4'hA, 4'h0, 4'h6, 4'h9, 4'hF};
    expect_enable(4'hF);
    previous = 4'hF;
    start = cycle + 10;
    foreach (values[k]) begin
      int w;
      w = start + 16 * k;
      plan.put_config(w, 1'b0, 7'h05, {12'($urandom), values[k]});
      plan.put_config(w + 3, 1'b1, 7'h05, 16'd0);
      plan.put_config(w + 9, 1'b1, 7'(8'h08 + k % 4), 16'd0);
      for (int d = 0; d <= 2; d++) begin
        int probe;
        int last;
        probe = w + d;
        last = probe;
        tags[k][d] = plan.take_tag(probe - 4);
        hits[k][d] = 0;
        for (int s = 0; s < STREAMS; s++) begin
          int other;
          bit probe_taken;
          bit other_taken;
          if (s == 0 && d == 0)
            continue;
          other = values[k][s] ? probe + 4 : probe - 4;
          probe_taken = d == 2 ? values[k][s] : previous[s];
          other_taken = values[k][s] ? 1'b1 : previous[s];
          hits[k][d] += int'(probe_taken && other_taken);
          if (other > last)
            last = other;
          plan.plan_hit(s, 150 + 3 * k + d, other < probe ? other : probe, other < probe ? probe : other, tags[k][d],
                        16'(16 * (other < probe ? other : probe)), 16'(80 + 20 * s + 5 * d + k));
        end
        plan.put_record(plan.free_record_slot(last + 1), tags[k][d], 16'd10, 16'd10);
      end
      previous = values[k];
    end
    drain();
    foreach (tags[k, d])
      expect_track(tags[k][d], hits[k][d]);

    // the edges left open are emptied by the scrub
    advance(700);
    read_orphans();
    drain();
  endtask

  // Stream 0 masked and its link stuck at all ones, a read of 0x7F (offset 7 of stream 3) in
  // every cycle, while streams 1 to 3 carry tracks whose words reach the arbiter after the
  // stretch, so no read is dropped. With the trigger link stopped the FIFO takes 16 words, the
  // 17th waits and every later read is dropped. Then a few noise words with wire 255 write
  // min_hits, a slope of stream 1 and stream_enable, which unmasks stream 0, and read each one
  // back. The noise taken after the unmask opens entries that the scrub counts as orphans.
  task automatic masked_config_noise();
    int start;
    int noise_wires [$];
    bit [6:0] before_write;
    bit [6:0] after_write;
    bit [6:0] flagged;
    bit [6:0] plain;
    bit [6:0] unmasked;
    bit [13:0] charge_before;
    bit [13:0] charge_after;
    bit [13:0] charges [$];
    bit [13:0] mean;
    bit [15:0] slope_kept;

    write_register(7'h03, 16'd8);
    write_register(7'h04, 16'd500);
    write_register(7'h05, 16'h000E);
    write_register(7'h08, 16'd0);
    write_register(7'h0F, 16'd0);
    advance(10);

    // stuck link, trigger link running
    start = cycle + 4;
    for (int c = 0; c < 36; c++)
      plan.put_edge(0, start + c, 32'hFFFF_FFFF);
    plan.last_config_read = start + 35;
    for (int k = 0; k < 4; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(start + 4 + 7 * k), start + 4 + 7 * k, 7, 6, path, station_time, 3));
    end
    advance_to(start);
    expect_readback(start, 16'(model.offset[3][7]));
    drain();
    read_expect(7'h0F, 16'd0);
    drain();

    // stuck link, trigger link stopped
    stop_link();
    start = cycle + 4;
    for (int c = 0; c < 30; c++)
      plan.put_edge(0, start + c, 32'hFFFF_FFFF);
    plan.last_config_read = start + 29;
    for (int k = 0; k < 2; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(start + 8 + 8 * k), start + 8 + 8 * k, 8, 6, path, station_time, 3));
    end
    advance_to(start + 80);
    start_link();
    drain();
    read_expect(7'h0F, 16'(30 - FIFO_WORDS - 1));
    drain();

    // wire 255 in the noise of the masked stream 0
    slope_kept = model.read_register(7'h48);
    charge_before = model.convert(1, 12'd100);
    charge_after = 14'(model.offset[1][0] + ((100 * 'h217) >> 6));
    for (int h = 0; h < 3; h++)
      charges.push_back(model.convert(2, 12'(700 + 60 * h)));
    mean = truncated_mean(charges);
    for (int x = 0; x < 200; x++)
      noise_wires.push_back(x);
    noise_wires.shuffle();
    start = cycle + 6;
    for (int c = 0; c < 24; c++) begin
      bit [31:0] word;
      case (c)
        4: word = plan.config_word(1'b0, 7'h03, 16'hB3C2);
        6: word = plan.config_word(1'b1, 7'h03, 16'h5E01);
        9: word = plan.config_word(1'b0, 7'h48, 16'h5A17);
        11: word = plan.config_word(1'b1, 7'h48, 16'h0C3D);
        14: word = plan.config_word(1'b0, 7'h05, 16'h71AF);
        16: word = plan.config_word(1'b1, 7'h05, 16'hE4B0);
        default: word = {8'(noise_wires[c]), 24'($urandom)};
      endcase
      plan.put_edge(0, start + c, word);
    end
    plan.last_config_read = start + 16;
    before_write = plan.take_tag(start);
    plan.plan_hit(1, 230, start, start + 2, before_write, 16'd2000, 16'd100);
    plan.put_record(start + 3, before_write, 16'd100, 16'd100);
    after_write = plan.take_tag(start + 10);
    plan.plan_hit(1, 231, start + 10, start + 12, after_write, 16'd2500, 16'd100);
    plan.put_record(start + 13, after_write, 16'd100, 16'd100);
    flagged = plan.take_tag(start + 14);
    for (int h = 0; h < 3; h++)
      plan.plan_hit(2, 232 + h, start + 14 + 2 * h, start + 15 + 2 * h, flagged, 16'(3000 + 100 * h), 16'(700 + 60 * h));
    plan.put_record(start + 20, flagged, 16'd100, 16'd100);
    unmasked = plan.take_tag(start + 26);
    plan.plan_hit(0, 220, start + 26, start + 28, unmasked, 16'd4000, 16'd300);
    plan.put_record(start + 29, unmasked, 16'd100, 16'd100);
    advance_to(start + 6);
    expect_readback(start + 6, 16'h0002);
    advance_to(start + 11);
    expect_readback(start + 11, 16'h0217);
    advance_to(start + 16);
    expect_readback(start + 16, 16'h000F);
    drain();
    expect_track(before_write, 1);
    expect_result(before_write, charge_before, 1'b0);
    expect_track(after_write, 1);
    expect_result(after_write, charge_after, 1'b0);
    expect_track(flagged, 3);
    expect_result(flagged, mean, 1'b1);
    expect_track(unmasked, 1);

    // configuration restored
    write_register(7'h03, 16'd8);
    write_register(7'h48, slope_kept);
    write_register(7'h05, 16'h000F);
    read_expect(7'h03, 16'd8);
    read_expect(7'h48, slope_kept);
    read_expect(7'h05, 16'h000F);
    start = cycle + 4;
    plain = plan.take_tag(start);
    for (int h = 0; h < 3; h++)
      plan.plan_hit(2, 232 + h, start + 2 * h, start + 1 + 2 * h, plain, 16'(3000 + 100 * h), 16'(700 + 60 * h));
    plan.put_record(start + 6, plain, 16'd100, 16'd100);
    drain();
    expect_track(plain, 3);
    expect_result(plain, mean, 1'b0);

    // the seven noise edges taken after the unmask, each an orphan
    advance(700);
    read_expect(7'h08, 16'd7);
    drain();
  endtask

  task automatic test_contention();
    bit [6:0] tags [32];
    bit [6:0] zero_hash [$];
    int start;
    idle_junk = 1'b1;

    // every first hit on bank 0, first after the reset so that the round robin starts there
    for (int t = 0; t < TAGS; t++)
      if (bank_hash(7'(t)) == 2'd0)
        zero_hash.push_back(t);
    advance(TAG_REUSE);
    start = cycle + 4;
    for (int t = 0; t < 32; t++)
      tags[t] = 7'(zero_hash[t]);
    plan.interleaved_round(tags, start, 4, 16'd700);
    for (int t = 0; t < 32; t++)
      plan.put_record(start + 64 + t, tags[t], 16'd10, 16'(1000 + t));
    drain();

    // tags spread over the banks by their hash
    advance(TAG_REUSE);
    start = cycle + 4;
    for (int t = 0; t < 32; t++)
      tags[t] = plan.take_tag(start);
    plan.interleaved_round(tags, start, 4, 16'd100);
    for (int t = 0; t < 32; t++)
      plan.put_record(start + 64 + t, tags[t], 16'(1000 + t), 16'd10);
    drain();

    // bursts of four hits a cycle: every stream sends four leading edges, then the trailing ones
    advance(TAG_REUSE);
    start = cycle + 4;
    for (int t = 0; t < 32; t++)
      tags[t] = 7'(zero_hash[(t + 5) % 32]);
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < 4; i++)
          plan.plan_hit(s, plan.auto_wire(s), start + 8 * b + i, start + 8 * b + 4 + i,
                        tags[(4 * b + 3 * s + i) % 32], 16'($urandom), 16'(300 + 8 * b + i));
    for (int t = 0; t < 32; t++)
      plan.put_record(start + 70 + t, tags[t], 16'd500, 16'd500);
    drain();
    // random bursts on every stream for 240 cycles, over 48 tags with random banks
    advance(TAG_REUSE);
    start = cycle + 4;
    begin
      bit [6:0] pool [48];
      for (int t = 0; t < 48; t++)
        pool[t] = plan.take_tag(start);
      for (int b = 0; b < 30; b++)
        for (int s = 0; s < STREAMS; s++)
          for (int i = 0; i < 4; i++)
            plan.plan_hit(s, plan.auto_wire(s), start + 8 * b + i, start + 8 * b + 4 + ((i + b + s) % 4),
                          pool[$urandom % 48], 16'($urandom), 16'(50 + $urandom % 4000));
      for (int t = 0; t < 48; t++)
        plan.put_record(start + 244 + 2 * t, pool[t], 16'(t), 16'd1);
    end
    drain();

    // On each bank, stream 2 or 3 is served alone and the bank idles, then all four streams
    // send three first hits each to it. The order of service decides which third hits find
    // no credit. The third hits of streams 0 and 1 share a tag.
    advance(TAG_REUSE);
    for (int b = 0; b < BANKS; b++) begin
      bit [6:0] pool [$];
      for (int t = 0; t < TAGS; t++)
        if (bank_hash(7'(t)) == 2'(b))
          pool.push_back(7'(t));
      for (int last = 2; last < STREAMS; last++) begin
        bit [6:0] lone;
        bit [6:0] burst [12];
        start = cycle + 4;
        lone = plan.claim_tag(pool.pop_front(), start);
        plan.plan_hit(last, plan.auto_wire(last), start, start + 1, lone, 16'($urandom), 16'd400);
        for (int k = 0; k < 12; k++)
          burst[k] = k == 5 ? burst[2] : plan.claim_tag(pool.pop_front(), start + 8);
        for (int s = 0; s < STREAMS; s++)
          for (int i = 0; i < 3; i++)
            plan.plan_hit(s, plan.auto_wire(s), start + 8 + i, start + 11 + i, burst[3 * s + i], 16'($urandom),
                          16'(200 + 10 * s + i));
        plan.put_record(start + 20, lone, 16'd10, 16'd10);
        for (int k = 0; k < 12; k++)
          if (k != 5)
            plan.put_record(start + 21 + k, burst[k], 16'd10, 16'd10);
        drain();
      end
    end
    read_counters();
    drain();

    noisy_stream();
  endtask

  // Stream 2 masked and sending a random word in every cycle from the first masked edge to
  // the last, while streams 1 and 3 carry tracks. A leading edge opened on stream 2 just
  // before the mask is emptied by the scrub, which runs in every masked cycle, and
  // orphan_count of stream 2 is read every three cycles around that time. A hit on stream 2
  // right after the unmasking write is taken.
  task automatic noisy_stream();
    int open_at;
    int unmask_at;
    bit [6:0] tag;
    advance(TAG_REUSE);
    write_register(7'h0A, 16'd0);
    advance(10);
    open_at = cycle + 4;
    tag = plan.take_tag(open_at);
    plan.put_edge(2, open_at, plan.edge_word(90, 1'b1, 16'(16 * open_at), tag));
    plan.put_record(plan.free_record_slot(open_at + 2), tag, 16'd10, 16'd10);
    plan.put_config(open_at + 4, 1'b0, 7'h05, 16'h000B);
    unmask_at = open_at + 700;
    plan.put_config(unmask_at, 1'b0, 7'h05, 16'h000F);
    for (int c = open_at + 6; c <= unmask_at + 1; c++)
      plan.put_edge(2, c, $urandom);
    for (int k = 0; k < 40; k++) begin
      int start;
      start = open_at + 10 + 16 * k;
      tag = plan.take_tag(start);
      for (int h = 0; h < 4; h++) begin
        plan.plan_hit(1, plan.auto_wire(1), start + 2 * h, start + 2 * h + 1, tag, 16'($urandom), 16'(150 + 20 * h + k));
        plan.plan_hit(3, plan.auto_wire(3), start + 2 * h + 1, start + 2 * h, tag, 16'($urandom), 16'(900 + 20 * h + k));
      end
      plan.put_record(start + 8, tag, 16'd100, 16'd100);
    end
    for (int c = 280; c < 660; c += 3)
      void'(plan.plan_read(7'h0A, open_at + c, 3));
    tag = plan.take_tag(unmask_at + 2);
    plan.plan_hit(2, 91, unmask_at + 2, unmask_at + 3, tag, 16'd5000, 16'd700);
    plan.put_record(unmask_at + 4, tag, 16'd10, 16'd10);
    drain();
    expect_track(tag, 1);
    advance(700);
    read_orphans();
    drain();
  endtask

  task automatic test_slots();
    int at;
    bit [6:0] tag;
    idle_junk = 1'b1;

    // saturate segment 7 of every stream
    for (int s = 0; s < STREAMS; s++)
      write_register(7'(8'h67 + 8 * s), 16'd16383);
    write_register(7'h03, 16'd0);
    write_register(7'h04, 16'd100);
    advance(10);

    // every n from 0 to 16: all saturated, one saturated among ordinary ones, and random
    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n <= 16; n++) begin
        at = cycle + 4;
        tag = plan.take_tag(at);
        for (int h = 0; h < n; h++) begin
          int tot;
          case (kind)
            0: tot = 3584 + int'($urandom % 500);
            1: tot = h == n / 2 ? 4000 : 100 + int'($urandom % 2000);
            default: tot = int'($urandom % 4096);
          endcase
          plan.plan_hit(h % 4, plan.auto_wire(h % 4), at + 2 * (h / 4), at + 2 * (h / 4) + 1, tag, 16'($urandom), 16'(tot));
        end
        plan.put_record(at + 9, tag, 16'(100 + n), 16'(10 + kind));
        advance(12);
      end
    drain();

    // 17th and later hits, also several in one cycle across the limit
    for (int extra = 1; extra <= 6; extra++) begin
      at = cycle + 4;
      tag = plan.take_tag(at);
      for (int h = 0; h < 16 + extra; h++)
        plan.plan_hit(h % 4, plan.auto_wire(h % 4), at + 2 * (h / 4), at + 2 * (h / 4) + 1, tag, 16'($urandom), 16'(200 + 37 * h));
      plan.put_record(at + 2 * ((15 + extra) / 4) + 2, tag, 16'd2000, 16'd50);
      advance(20);
    end
    drain();

    // empty slots, fast and slow
    for (int k = 0; k < 8; k++) begin
      at = plan.free_record_slot(cycle + 4);
      plan.put_record(at, plan.take_tag(at), 16'(k * 1000), 16'(k * 40));
      advance(3);
    end
    drain();

    // flag and veto at their limits: n = min_hits, mean at and above the threshold
    write_register(7'h03, 16'd8);
    write_register(7'h04, 16'd2000);
    advance(10);
    for (int k = 0; k < 6; k++) begin
      int tots [8];
      at = cycle + 4;
      tag = plan.take_tag(at);
      tots = '{4000, 4000, 4000, 2000, 2000, 2000, 2000, 2000};
      if (k == 1) tots[7] = 2005;
      if (k == 2) tots[7] = 2004;
      for (int h = 0; h < (k == 3 ? 7 : 8); h++)
        plan.plan_hit(h % 4, plan.auto_wire(h % 4), at + 2 * (h / 4), at + 2 * (h / 4) + 1, tag, 16'($urandom), 16'(k == 3 ? 3900 : tots[h]));
      case (k)
        4: plan.put_record(at + 6, tag, 16'd1600, 16'd100);
        5: plan.put_record(at + 6, tag, 16'd1601, 16'd100);
        default: plan.put_record(at + 6, tag, 16'd100, 16'd100);
      endcase
      advance(10);
    end
    drain();

    // A track with a mean above the threshold, slow at the limit, fast just above it and
    // fast with a station time of 0. With veto_off the fast ones carry no veto and are
    // still not flagged.
    for (int veto_off = 1; veto_off >= 0; veto_off--) begin
      bit [6:0] tags [3];
      bit [15:0] paths [3];
      bit [15:0] times [3];
      bit [13:0] charges [$];
      bit [13:0] mean;
      paths = '{16'd1600, 16'd1601, 16'd65535};
      times = '{16'd100, 16'd100, 16'd0};
      write_register(7'h02, {1'(veto_off), 15'd256});
      advance(10);
      for (int h = 0; h < 8; h++)
        charges.push_back(model.convert(h % 4, 12'(h < 3 ? 4000 : h == 7 ? 2005 : 2000)));
      mean = truncated_mean(charges);
      for (int k = 0; k < 3; k++) begin
        at = cycle + 4;
        tags[k] = plan.take_tag(at);
        for (int h = 0; h < 8; h++)
          plan.plan_hit(h % 4, plan.auto_wire(h % 4), at + 2 * (h / 4), at + 2 * (h / 4) + 1, tags[k], 16'($urandom),
                        16'(h < 3 ? 4000 : h == 7 ? 2005 : 2000));
        plan.put_record(at + 6, tags[k], paths[k], times[k]);
        advance(10);
      end
      drain();
      for (int k = 0; k < 3; k++) begin
        expect_track(tags[k], 8, k > 0 && veto_off == 0);
        expect_result(tags[k], mean, k == 0);
      end
    end

    // 20 hits on every tag, so that each slot's overflow flag waits for its dispatch
    advance(TAG_REUSE);
    at = cycle + 4;
    for (int k = 0; k < TAGS; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(at + 10 * k), at + 10 * k, 10, 20, path, station_time));
    end
    drain();
    read_counters();
    drain();

    masked_tracks();
  endtask

  // A twelve-hit track during which stream 2 is masked at edge at + 6: two hits before, one
  // whose leading edge comes at at + 5 and trailing edge at at + 7, and two after, one of
  // them trailing edge first. Then two tracks all of whose hits are masked, one fast and one
  // slow. The open leading edge is emptied by the scrub and read back as an orphan.
  task automatic masked_tracks();
    int at;
    bit [6:0] tag;
    bit [6:0] hidden [2];
    advance(TAG_REUSE);
    at = cycle + 4;
    tag = plan.take_tag(at);
    plan.put_config(at + 4, 1'b0, 7'h05, 16'h000B);
    plan.plan_hit(2, 40, at, at + 1, tag, 16'(16 * at), 16'd310);
    plan.plan_hit(2, 41, at + 3, at + 2, tag, 16'(16 * at + 32), 16'd620);
    plan.plan_hit(2, 42, at + 5, at + 7, tag, 16'(16 * at + 80), 16'd930);
    plan.plan_hit(2, 43, at + 8, at + 9, tag, 16'(16 * at + 128), 16'd1240);
    plan.plan_hit(2, 44, at + 10, at + 6, tag, 16'(16 * at + 96), 16'd1550);
    for (int h = 0; h < 3; h++) begin
      plan.plan_hit(0, 30 + h, at + 1 + 4 * h + h / 2, at + 2 + 4 * h + h / 2, tag, 16'(16 * at + 64 * h), 16'(200 + 400 * h));
      plan.plan_hit(1, 30 + h, at + 4 * h, at + 4 * h + 1, tag, 16'(16 * at + 64 * h), 16'(300 + 400 * h));
      plan.plan_hit(3, 30 + h, at + 4 * h + 1, at + 4 * h, tag, 16'(16 * at + 64 * h), 16'(400 + 400 * h));
    end
    plan.put_record(at + 11, tag, 16'd100, 16'd100);
    plan.put_config(at + 20, 1'b0, 7'h05, 16'h000F);
    drain();
    expect_track(tag, 11);

    at = cycle + 4;
    plan.put_config(at, 1'b0, 7'h05, 16'h0000);
    for (int k = 0; k < 2; k++) begin
      hidden[k] = plan.take_tag(at + 2);
      for (int s = 0; s < STREAMS; s++)
        plan.plan_hit(s, 50 + k, at + 2 + 4 * k + s / 2, at + 4 + 4 * k + s / 2, hidden[k], 16'(16 * at), 16'(500 + 10 * s));
      plan.put_record(at + 10 + k, hidden[k], k ? 16'd10 : 16'd1000, k ? 16'd1000 : 16'd10);
    end
    plan.put_config(at + 14, 1'b0, 7'h05, 16'h000F);
    drain();
    expect_track(hidden[0], 0, 1);
    expect_track(hidden[1], 0, 0);

    advance(700);
    read_orphans();
    drain();
  endtask


  task automatic test_edges();
    int at;
    int wire_number;
    idle_junk = 1'b1;
    at = cycle + 4;
    wire_number = 200;

    // pairs at distances 1 to 5 in both orders, on every stream
    for (int s = 0; s < STREAMS; s++)
      for (int d = 1; d <= 5; d++) begin
        void'(plan.plan_single(s, wire_number, at, at + d, 16'(1000 + 100 * d), 16'(100 + 10 * d + s)));
        void'(plan.plan_single(s, wire_number + 1, at + 7 + d, at + 7, 16'(2000), 16'(300 + d)));
        at += 14;
      end
    drain();

    // one wire, an edge every cycle: three hits back to back, then gaps of one to three
    at = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      void'(plan.plan_single(s, 210, at, at + 1, 16'd100, 16'd200));
      void'(plan.plan_single(s, 210, at + 2, at + 3, 16'd500, 16'd210));
      void'(plan.plan_single(s, 210, at + 5, at + 4, 16'd900, 16'd220));
      void'(plan.plan_single(s, 210, at + 7, at + 10, 16'd1300, 16'd230));
      void'(plan.plan_single(s, 210, at + 11, at + 13, 16'd1700, 16'd240));
      at += 16;
    end
    drain();

    // edges in cycles 0, 2 and 3: the first two pair, the third opens the entry and pairs
    // with a leading edge five cycles later
    at = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      bit [6:0] tag;
      tag = plan.take_tag(at);
      plan.put_edge(s, at, plan.edge_word(212, 1'b1, 16'd1000, tag));
      plan.put_edge(s, at + 2, plan.edge_word(212, 1'b0, 16'd1050, tag));
      plan.put_edge(s, at + 3, plan.edge_word(212, 1'b0, 16'd1060, tag));
      plan.put_edge(s, at + 8, plan.edge_word(212, 1'b1, 16'd1010, tag));
      plan.put_record(plan.free_record_slot(at + 9), tag, 16'd10, 16'd10);
      at += 10;
    end
    drain();
    read_counters();
    drain();

    // an orphan at distance d replaced by the edge that then pairs at distance e
    at = cycle + 4;
    for (int d = 1; d <= 5; d++)
      for (int e = 1; e <= 5; e += 2) begin
        bit [6:0] tag;
        int s;
        s = (d + e) % STREAMS;
        tag = plan.take_tag(at);
        plan.put_edge(s, at, plan.edge_word(220, 1'b1, 16'd0, tag));
        plan.plan_hit(s, 220, at + d, at + d + e, tag, 16'd50, 16'(100 + d * 10 + e));
        plan.put_record(plan.free_record_slot(at + d + e + 1), tag, 16'd10, 16'd10);
        at += d + e + 2;
      end
    drain();

    // another tag, a ToT beyond tot_max, edges that are never paired
    write_register(7'h01, 16'd1000);
    advance(10);
    at = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      bit [6:0] tag;
      bit [6:0] other;
      tag = plan.take_tag(at);
      other = plan.take_tag(at);
      plan.put_edge(s, at, plan.edge_word(230, 1'b1, 16'd100, tag));
      plan.put_edge(s, at + 2, plan.edge_word(230, 1'b0, 16'd300, other));
      plan.put_edge(s, at + 3, plan.edge_word(230, 1'b1, 16'd200, other));
      plan.put_edge(s, at + 5, plan.edge_word(231, 1'b1, 16'd0, tag));
      plan.put_edge(s, at + 6, plan.edge_word(231, 1'b0, 16'd1000, tag));
      plan.put_edge(s, at + 7, plan.edge_word(232, 1'b1, 16'd0, tag));
      plan.put_edge(s, at + 8, plan.edge_word(232, 1'b0, 16'd1001, tag));
      plan.put_edge(s, at + 9, plan.edge_word(232, 1'b1, 16'd600, tag));
      plan.put_edge(s, at + 10, plan.edge_word(233, 1'b0, 16'd5, tag));
      plan.put_edge(s, at + 12, plan.edge_word(234, 1'b1, 16'd5, tag));
      plan.put_edge(s, at + 13, plan.edge_word(234, 1'b1, 16'd7, tag));
      plan.put_edge(s, at + 14, plan.edge_word(234, 1'b0, 16'd17, tag));
      plan.put_record(plan.free_record_slot(at + 15), tag, 16'd10, 16'd10);
      plan.put_record(plan.free_record_slot(at + 15), other, 16'd10, 16'd10);
      at += 16;
    end
    drain();

    // timestamps across the wrap, and wire 255 outside stream 0
    write_register(7'h01, 16'd4095);
    advance(10);
    at = cycle + 4;
    void'(plan.plan_single(1, 240, at, at + 1, 16'd65500, 16'd136));
    void'(plan.plan_single(2, 240, at + 3, at, 16'd65000, 16'd556));
    void'(plan.plan_single(3, 240, at, at + 2, 16'd65535, 16'd4095));
    void'(plan.plan_single(1, 255, at + 5, at + 6, 16'd300, 16'd77));
    void'(plan.plan_single(3, 255, at + 6, at + 5, 16'd300, 16'd78));
    drain();

    // edges reordered by 16 cycles, and the last edge 16 cycles after the record
    at = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      bit [6:0] tag;
      int record_at;
      void'(plan.plan_single(s, 241, at + 16, at, 16'd3000, 16'd999));
      tag = plan.take_tag(at);
      plan.plan_hit(s, 242, at + 1, at + 3, tag, 16'd100, 16'd400);
      record_at = plan.free_record_slot(at + 4);
      plan.put_record(record_at, tag, 16'd10, 16'd10);
      plan.plan_hit(s, 243, record_at + 8, record_at + 16, tag, 16'd100, 16'd500);
      plan.plan_hit((s + 1) % 4, 244, record_at + 16, record_at + 2, tag, 16'd900, 16'd600);
      at += 30;
    end
    drain();

    // the write and the read of one entry at the same falling edge, many times
    at = cycle + 4;
    for (int k = 0; k < 16; k++) begin
      bit [6:0] tag;
      tag = plan.take_tag(at);
      for (int s = 0; s < STREAMS; s++)
        plan.plan_hit(s, 245 + k % 4, at, at + 3, tag, 16'(k * 7), 16'(100 + k + s));
      plan.put_record(plan.free_record_slot(at + 4), tag, 16'd10, 16'd10);
      at += 4;
    end
    drain();

    // random edges on a few wires and tags, an edge on every stream in most cycles, with
    // ToTs on both sides of tot_max; the records of the tags follow the last edge
    write_register(7'h01, 16'd600);
    for (int round = 0; round < 2; round++) begin
      bit [6:0] tags [8];
      int stamp;
      advance(TAG_REUSE);
      at = cycle + 4;
      for (int t = 0; t < 8; t++)
        tags[t] = plan.take_tag(at);
      stamp = int'($urandom);
      for (int c = 0; c < 300; c++)
        for (int s = 0; s < STREAMS; s++)
          if ($urandom % 8 != 0)
            plan.put_edge(s, at + c, plan.edge_word(200 + int'($urandom % 5), 1'($urandom), 16'(stamp + 16 * c + int'($urandom % 700)),
                                                   tags[(2 * s + $urandom % 3) % 8]));
      for (int t = 0; t < 8; t++)
        plan.put_record(at + 300 + 2 * t, tags[t], 16'(100 * t), 16'd50);
      drain();
    end
    read_counters();
    drain();

    write_register(7'h01, 16'd4095);
    idle_scrub();
    age_limits();
    scrub_in_flight();
    stale_pairing();
    stamp_wrap();
    counter_timing();
    scrub_stamp();
    stale_word();
    masked_ageing();
    masked_restart();

    // the orphan counters saturate: a leading edge on one wire of every stream in every cycle
    at = cycle + 4;
    for (int c = 0; c < 65536 + 8; c++)
      for (int s = 0; s < STREAMS; s++)
        plan.put_edge(s, at + c, plan.edge_word(210, 1'b1, 16'(c), 7'd0));
    drain(70000);
    read_counters();
    write_register(7'h09, 16'd0);
    read_register(7'h09);
    read_register(7'h0A);
    drain();
    read_counters();
    drain();
  endtask

  // Edges of one hit 288 cycles apart pair and 360 apart never, in either order. In between,
  // a hit of g cycles pairs when its first edge lies within the first 360 - g cycles of a
  // 72-cycle age step. Each gap of the sweep is tried at the last place that pairs and at the
  // first that does not, and two hits take a random gap and place. At the boundary places the
  // entry turns dead no earlier than the second edge, so that edge's decision and not the
  // scrub gives the outcome.
  task automatic age_limits();
    int at;
    int gaps [$];
    int phases [$];
    gaps = '{288, 360};
    phases = '{AGE_STEP - 1, 0};
    for (int g = 289; g <= 359; g += 10) begin
      gaps.push_back(g);
      phases.push_back(359 - g);
      gaps.push_back(g);
      phases.push_back(360 - g);
    end
    advance(TAG_REUSE);
    at = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      int stream_gaps [$];
      int stream_phases [$];
      stream_gaps = gaps;
      stream_phases = phases;
      repeat (2) begin
        stream_gaps.push_back(289 + int'($urandom % 71));
        stream_phases.push_back(int'($urandom % AGE_STEP));
      end
      foreach (stream_gaps[k]) begin
        int first;
        int gap;
        gap = stream_gaps[k];
        first = at_phase(at + 3 * k + s, stream_phases[k]);
        while (plan.hit_plan[s].exists(first) || plan.hit_plan[s].exists(first + gap))
          first += AGE_STEP;
        if (young_at(first, first + gap) != (stream_phases[k] + gap < (YOUNG_STEPS + 1) * AGE_STEP))
          plan.fail($sformatf("hit of %0d cycles from phase %0d of its age step on stream %0d", gap, stream_phases[k], s));
        if ((s + k) % 2 == 0)
          void'(plan.plan_single(s, 40 + k, first, first + gap, 16'(16 * first), 16'(200 + 10 * k + s)));
        else
          void'(plan.plan_single(s, 40 + k, first + gap, first, 16'(16 * first), 16'(1200 + 10 * k + s)));
      end
    end
    drain();
    read_counters();
    drain();
  endtask

  // A lone leading edge on an idle stream whose counter was cleared. The scrub empties it once
  // it is old, and orphan_count is read every two cycles across that time, the second stream
  // on the other parity. A hit on the emptied wire then counts no orphan. The first wait lets
  // the scrub empty what earlier cases left open.
  task automatic idle_scrub();
    advance(2 * TAG_REUSE);
    for (int k = 0; k < 2; k++) begin
      int at;
      int s;
      bit [6:0] tag;
      s = 2 + k;
      for (int w = 0; w < WIRES; w++)
        if (model.entry_open[s][w])
          plan.fail($sformatf("wire %0d of stream %0d still open", w, s));
      write_register(7'(8'h08 + s), 16'd0);
      advance(10);
      at = cycle + 4;
      tag = plan.take_tag(at);
      plan.put_edge(s, at, plan.edge_word(60, 1'b1, 16'(16 * at), tag));
      plan.put_record(plan.free_record_slot(at + 2), tag, 16'd10, 16'd10);
      for (int c = 280 + k; c < 640; c += 2)
        void'(plan.plan_read(7'(8'h08 + s), at + c));
      drain();
      void'(plan.plan_single(s, 60, cycle + 4, cycle + 6, 16'd3000, 16'd250));
      drain();
      read_register(7'(8'h08 + s));
      drain();
    end
  endtask

  // Six wires of every stream hold a stale leading edge whose trailing edge was lost. The scrub
  // first reaches each wire while the entry is young and then once it is dead, in cycle f.
  // The tag comes back there with its trailing edge first: d = 1 to 3 cycles before f, with
  // the leading edge d cycles after it, or d cycles after f, with the leading edge next.
  // Before f the new trailing edge replaces the dead entry and the scrub must see it young in
  // the bypass. After f the trailing edge must find the entry that the scrub emptied. Either
  // way the trailing edge would pair with the stale one if the entry were not aged.
  task automatic scrub_in_flight();
    int start;
    bit [6:0] stale [STREAMS][6];
    bit [15:0] stale_stamp [STREAMS][6];
    int wires [STREAMS][6];
    int pointer [STREAMS];
    advance(TAG_REUSE);
    start = cycle + 4;
    for (int s = 0; s < STREAMS; s++) begin
      int offset;
      pointer[s] = int'(model.scrub_pointer[s]);
      offset = 160;
      if (s == 0 && (pointer[s] + offset + 1) % 16 == 0)
        offset++;
      for (int j = 0; j < 6; j++) begin
        wires[s][j] = (pointer[s] + offset + 16 * j) % WIRES;
        stale[s][j] = plan.take_tag(start + j);
        plan.set_aside(stale[s][j]);
        stale_stamp[s][j] = 16'(16 * (start + j) + 5 * s);
        plan.put_edge(s, start + j, plan.edge_word(wires[s][j], 1'b1, stale_stamp[s][j], stale[s][j]));
      end
    end
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 6; j++)
        plan.put_record(plan.free_record_slot(start + 6), stale[s][j], 16'd10, 16'd10);

    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 6; j++) begin
        int young_visit;
        int visit;
        int d;
        int trail_at;
        int lead_at;
        bit [6:0] tag;
        bit [15:0] trail_stamp;
        young_visit = plan.scrub_visit(s, wires[s][j], cycle + 2, pointer[s]);
        visit = plan.scrub_visit(s, wires[s][j], young_visit + 1, (wires[s][j] + 1) % WIRES);
        d = j % 3 + 1;
        if (j < 3) begin
          visit++;
          trail_at = visit - d;
          lead_at = visit + d;
        end else begin
          trail_at = visit + d;
          lead_at = trail_at + 1;
        end
        if (!young_at(start + j, young_visit) || young_at(start + j, trail_at) || young_at(start + j, visit))
          plan.fail($sformatf("scrub of stream %0d wire %0d after %0d and %0d cycles", s, wires[s][j],
                              young_visit - (start + j), visit - (start + j)));
        tag = plan.claim_tag(stale[s][j], trail_at);
        trail_stamp = stale_stamp[s][j] + 16'd500;
        plan.put_edge(s, trail_at, plan.edge_word(wires[s][j], 1'b0, trail_stamp, tag));
        plan.put_edge(s, lead_at, plan.edge_word(wires[s][j], 1'b1, trail_stamp - 16'(200 + 10 * j + s), tag));
        plan.put_record(plan.free_record_slot(lead_at + 1), tag, 16'd10, 16'd10);
        if (plan.scrub_visit(s, wires[s][j], young_visit + 1, (wires[s][j] + 1) % WIRES) != visit)
          plan.fail($sformatf("scrub of stream %0d wire %0d moved from cycle %0d", s, wires[s][j], visit));
      end
    drain();
    read_counters();
    drain();
  endtask

  // A leading edge whose trailing edge was lost, and its tag back later with the trailing edge
  // first, within tot_max of the stale edge. Streams 1 and 2 are idle, so the scrub empties
  // the stale entry, and the tag comes back a little over 4,096 cycles later, when the
  // timestamps have wrapped once (on stream 2 also across 0). Streams 0 and 3 carry an edge
  // in every cycle, so the scrub never reaches the stale entry, and the new trailing edge
  // finds it dead by its age stamp after 401 and 4,001 cycles.
  task automatic stale_pairing();
    int at;
    int reuse_at [STREAMS];
    bit [6:0] stale [STREAMS];
    bit [15:0] stale_stamp [STREAMS];
    int stale_tot [STREAMS];
    int tot [STREAMS];
    advance(TAG_REUSE);
    at = cycle + 4;
    reuse_at = '{at + 401, at + 4096 + 20, at + 4096 + 31, at + 4001};
    stale_stamp = '{16'(16 * at + 7), 16'(16 * at + 5), 16'd65400, 16'(16 * at + 3)};
    stale_tot = '{2500, 320, 300, 1500};
    tot = '{900, 200, 100, 700};
    for (int s = 0; s < STREAMS; s++) begin
      stale[s] = plan.take_tag(at);
      plan.set_aside(stale[s]);
      plan.put_edge(s, at, plan.edge_word(20 + s, 1'b1, stale_stamp[s], stale[s]));
      plan.put_record(plan.free_record_slot(at + 2), stale[s], 16'd10, 16'd10);
    end
    plan.plan_filler(0, at + 1, reuse_at[0]);
    plan.plan_filler(3, at + 1, reuse_at[3]);
    for (int s = 0; s < STREAMS; s++) begin
      bit [6:0] tag;
      bit [15:0] trail_stamp;
      tag = plan.claim_tag(stale[s], reuse_at[s]);
      trail_stamp = stale_stamp[s] + 16'(stale_tot[s]);
      plan.put_edge(s, reuse_at[s], plan.edge_word(20 + s, 1'b0, trail_stamp, tag));
      plan.put_edge(s, reuse_at[s] + 4 + s, plan.edge_word(20 + s, 1'b1, trail_stamp - 16'(tot[s]), tag));
      plan.put_record(plan.free_record_slot(reuse_at[s] + 5 + s), tag, 16'd10, 16'd10);
    end

    // stale entries still open on the busy streams, emptied on the idle ones
    advance_to(reuse_at[0] - 4);
    if (!model.entry_open[0][20])
      plan.fail("stale entry of stream 0 scrubbed");
    advance_to(reuse_at[3] - 4);
    if (!model.entry_open[3][23] || model.entry_open[1][21] || model.entry_open[2][22])
      plan.fail("stale entries of streams 1 to 3 not as planned");
    drain(5000);
    read_counters();
    drain();
  endtask

  // Stream 3 carries an edge in every cycle for 9,220 cycles, so its scrub never runs, and two
  // stale leading edges wait there for their tags, both written in the last cycle of an age
  // step. After 9,144 cycles the stamp difference is 127 and the trailing edge finds the entry
  // dead. After 9,145 the difference has wrapped to 0, the entry looks young again and the
  // trailing edge pairs with the stale one. The timestamps are set within tot_max of the stale
  // ones, which real timestamps would not be at this age.
  task automatic stamp_wrap();
    int first [2];
    int ages [2];
    bit [6:0] stale [2];
    bit [15:0] stale_stamp [2];
    advance(TAG_REUSE);
    first[0] = at_phase(cycle + 4, AGE_STEP - 1);
    first[1] = first[0] + AGE_STEP;
    ages = '{9145, 9144};
    for (int k = 0; k < 2; k++) begin
      stale[k] = plan.take_tag(first[k]);
      plan.set_aside(stale[k]);
      stale_stamp[k] = 16'(16 * first[k] + 3 * k);
      plan.put_edge(3, first[k], plan.edge_word(24 + k, 1'b1, stale_stamp[k], stale[k]));
      plan.put_record(plan.free_record_slot(first[k] + 1), stale[k], 16'd10, 16'd10);
    end
    for (int k = 0; k < 2; k++) begin
      int reuse_at;
      bit [15:0] trail_stamp;
      reuse_at = first[k] + ages[k];
      if (young_at(first[k], reuse_at) != (k == 0))
        plan.fail($sformatf("stale entry of wire %0d %s after %0d cycles", 24 + k, k == 0 ? "dead" : "young", ages[k]));
      trail_stamp = stale_stamp[k] + 16'(700 + k);
      plan.put_edge(3, reuse_at, plan.edge_word(24 + k, 1'b0, trail_stamp, stale[k]));
      plan.put_edge(3, reuse_at + 2, plan.edge_word(24 + k, 1'b1, trail_stamp - 16'(300 + k), stale[k]));
    end
    plan.plan_filler(3, first[0] + 1, first[1] + ages[1] + 4);
    for (int c = first[0]; c <= first[1] + ages[1]; c++)
      if (plan.free_cycle(3, c))
        plan.fail($sformatf("stream 3 free in cycle %0d", c));

    // the tags go back into use once the filler has taken its own
    for (int k = 0; k < 2; k++) begin
      int reuse_at;
      reuse_at = first[k] + ages[k];
      plan.put_record(plan.free_record_slot(reuse_at + 3), plan.claim_tag(stale[k], reuse_at), 16'd10, 16'd10);
    end
    drain(first[1] + ages[1] - cycle + 3000);
    read_counters();
    drain();
  endtask

  // orphan_count around its reads and clears. A read decoded in cycle r counts the orphans of
  // edges and free cycles up to edge r - 4, and a clear decoded in cycle w removes those up
  // to edge w - 3. Each is tried 1 to 5 cycles after an edge that replaces an open entry
  // (reads on stream 1, clears on stream 3) and after a free cycle whose scrub empties a
  // lone edge (stream 2, reads and then clears). Every clear is read back 6 cycles later.
  task automatic counter_timing();
    int start;
    int pointer;
    int wires [10];
    int retire [10];
    advance(2 * TAG_REUSE);
    start = cycle + 4;

    // lone edges that the scrub empties about 16 cycles apart
    pointer = pointer_at(2, start);
    for (int j = 0; j < 10; j++) begin
      bit [6:0] tag;
      wires[j] = (pointer + 110 + 16 * j) % WIRES;
      tag = plan.take_tag(start + j);
      plan.put_edge(2, start + j, plan.edge_word(wires[j], 1'b1, 16'(16 * (start + j)), tag));
      plan.put_record(plan.free_record_slot(start + j + 1), tag, 16'd10, 16'd10);
    end

    // replaced entries, each then paired
    for (int clear = 0; clear < 2; clear++)
      for (int k = 1; k <= 5; k++) begin
        int s;
        int replace_at;
        bit [6:0] tag;
        bit [15:0] stamp;
        s = clear ? 3 : 1;
        replace_at = start + 24 + 100 * clear + 16 * (k - 1);
        tag = plan.take_tag(replace_at - 2);
        stamp = 16'(16 * replace_at);
        plan.put_edge(s, replace_at - 2, plan.edge_word(70 + k, 1'b1, stamp - 16'd32, tag));
        plan.put_edge(s, replace_at, plan.edge_word(70 + k, 1'b1, stamp, tag));
        plan.put_edge(s, replace_at + 6, plan.edge_word(70 + k, 1'b0, stamp + 16'(250 + 10 * k), tag));
        plan.put_record(plan.free_record_slot(replace_at + 7), tag, 16'd10, 16'd10);
        if (clear) begin
          plan.put_config(replace_at + k, 1'b0, 7'h0B, 16'($urandom));
          plan.put_config(replace_at + k + 6, 1'b1, 7'h0B, 16'd0);
        end else begin
          plan.put_config(replace_at + k, 1'b1, 7'h09, 16'd0);
        end
      end

    // reads and clears after the scrubs
    for (int j = 0; j < 10; j++) begin
      retire[j] = retire_visit(2, wires[j], start + j);
      if (retire[j] - (start + j) < 360 || (j > 0 && retire[j] - retire[j - 1] < 12))
        plan.fail($sformatf("scrub of wire %0d in cycle %0d", wires[j], retire[j]));
    end
    for (int j = 0; j < 10; j++)
      if (j < 5) begin
        plan.put_config(retire[j] + j + 1, 1'b1, 7'h0A, 16'd0);
      end else begin
        plan.put_config(retire[j] + j - 4, 1'b0, 7'h0A, 16'($urandom));
        plan.put_config(retire[j] + j + 2, 1'b1, 7'h0A, 16'd0);
      end
    drain();
    read_counters();
    drain();
  endtask

  // The scrub takes the age stamp of its free cycle. A lone edge on stream 1 is visited in the
  // last cycle before its entry turns dead and stays open until the next visit, 256 cycles
  // later. One on stream 2 is visited in the first cycle in which it is dead and is emptied
  // there. orphan_count is read just after each visit.
  task automatic scrub_stamp();
    int first;
    int dead_at;
    advance(2 * TAG_REUSE);
    first = cycle + 4;
    dead_at = first + AGE_STEP * (age_time_at(first) / AGE_STEP + YOUNG_STEPS + 1) - age_time_at(first);
    for (int s = 1; s <= 2; s++) begin
      int visit;
      int wire_number;
      bit [6:0] tag;
      visit = s == 1 ? dead_at - 1 : dead_at;
      wire_number = (pointer_at(s, visit) + WIRES - 1) % WIRES;
      tag = plan.take_tag(first);
      plan.put_edge(s, first, plan.edge_word(wire_number, 1'b1, 16'(16 * first), tag));
      plan.put_record(plan.free_record_slot(first + 1), tag, 16'd10, 16'd10);
      if (retire_visit(s, wire_number, first) != (s == 1 ? visit + WIRES : visit))
        plan.fail($sformatf("scrub of stream %0d wire %0d not in cycle %0d", s, wire_number, visit));
      plan.put_config(visit + 3 * s + 2, 1'b1, 7'(8'h08 + s), 16'd0);
    end
    drain();
    read_counters();
    drain();
  endtask

  // Free cycles whose input register holds a word, with valid low, that would pair with a
  // live entry. Their scrub visits the pointer, on streams 1 and 2 the wire of that entry,
  // and must leave it as it is. The partner edge that follows pairs with the entry.
  task automatic stale_word();
    int at;
    advance(10);
    at = cycle + 4;
    for (int s = 1; s < STREAMS; s++) begin
      int first;
      int wire_number;
      bit leading;
      bit [6:0] tag;
      bit [15:0] stamp;
      first = at + 20 * s;
      wire_number = s == 3 ? 90 : (pointer_at(s, first) + 1) % WIRES;
      leading = s != 2;
      tag = plan.take_tag(first);
      stamp = 16'(16 * first);
      plan.put_edge(s, first, plan.edge_word(wire_number, leading, stamp, tag));
      for (int c = 1; c <= 3; c++)
        plan.idle_plan[s][first + c] = plan.edge_word(wire_number, !leading, leading ? stamp + 16'd300 : stamp - 16'd300, tag);
      plan.put_edge(s, first + 6, plan.edge_word(wire_number, !leading, leading ? stamp + 16'd400 : stamp - 16'd400, tag));
      plan.put_record(plan.free_record_slot(first + 7), tag, 16'd10, 16'd10);
    end
    drain();
    read_counters();
    drain();
  endtask

  // Leading edges on wire 80 + s of every stream in cycle at, and all streams masked from
  // at + 12. Trailing edges that would pair come at at + 50 and are ignored. Streams 0 and 1
  // are unmasked from at + 152 and pair at at + 200, within the age limit. Stream 3 is
  // unmasked from at + 432, once its entry is dead, and its trailing edge pairs with nothing.
  // Stream 2 stays masked, and its orphan_count is read every two cycles while the scrub
  // empties the entry.
  task automatic masked_ageing();
    int at;
    bit [6:0] tags [STREAMS];
    bit [15:0] stamp;
    advance(TAG_REUSE);
    write_register(7'h0A, 16'd0);
    advance(10);
    at = cycle + 4;
    stamp = 16'(16 * at);
    for (int s = 0; s < STREAMS; s++) begin
      tags[s] = plan.take_tag(at);
      plan.put_edge(s, at, plan.edge_word(80 + s, 1'b1, stamp, tags[s]));
      plan.put_edge(s, at + 50, plan.edge_word(80 + s, 1'b0, stamp + 16'(160 + s), tags[s]));
    end
    plan.put_config(at + 10, 1'b0, 7'h05, 16'h0000);
    plan.put_config(at + 100, 1'b1, 7'h05, 16'd0);
    plan.put_config(at + 102, 1'b1, 7'h08, 16'd0);
    plan.put_config(at + 150, 1'b0, 7'h05, 16'h0003);
    plan.put_config(at + 430, 1'b0, 7'h05, 16'h000F);
    for (int s = 0; s < 2; s++) begin
      plan.put_edge(s, at + 200, plan.edge_word(80 + s, 1'b0, stamp + 16'(3200 + s), tags[s]));
      plan.put_record(plan.free_record_slot(at + 201), tags[s], 16'd10, 16'd10);
    end
    plan.put_record(plan.free_record_slot(at + 2), tags[2], 16'd10, 16'd10);
    plan.put_edge(3, at + 440, plan.edge_word(83, 1'b0, stamp + 16'd3900, tags[3]));
    plan.put_record(plan.free_record_slot(at + 441), tags[3], 16'd10, 16'd10);
    for (int c = 280; c < 660; c += 2)
      void'(plan.plan_read(7'h0A, at + c));
    drain();
    expect_track(tags[0], 1);
    expect_track(tags[1], 1);
    expect_track(tags[2], 0);
    expect_track(tags[3], 0);
    if (model.entry_open[2][82])
      plan.fail("entry of stream 2 not emptied while masked");
    advance(700);
    read_orphans();
    drain();
  endtask

  // Noise leaves seven open entries on stream 1, on distinct wires and tags, the last in the
  // cycle after a write at w that masks the stream, and the stream then carries random words.
  // That last edge starts an age step and its wire is scrubbed at w + 360, one cycle before
  // the entry dies, so the visit at w + 616 empties it. Unmasked at w + 615, the stream takes
  // words from w + 617, when orphan_count already holds all seven. Each noise wire then
  // carries a hit of its noise tag whose first edge would pair with the noise entry. A second
  // round unmasks at w + 200: an edge of a noise tag pairs with its live noise entry, a false
  // hit, and an edge of another tag replaces an entry and counts it at its decision.
  task automatic masked_restart();
    for (int round = 0; round < 2; round++) begin
      int w;
      int unmask_at;
      int pointer;
      int wires [7];
      bit leading [7];
      bit [15:0] stamps [7];
      bit [6:0] tags [7];
      int tots [7];
      int pool [$];
      bit [6:0] other;

      advance(TAG_REUSE);
      for (int x = 0; x < WIRES; x++)
        if (model.entry_open[1][x])
          plan.fail($sformatf("wire %0d of stream 1 still open", x));
      write_register(7'h09, 16'd0);
      advance(10);

      // noise edges up to w + 1, then masked noise
      w = at_phase(cycle + 12, 0) - 1;
      unmask_at = round == 0 ? w + 615 : w + 200;
      pointer = pointer_at(1, w - 5);
      for (int x = 0; x < WIRES; x++)
        if (x != (pointer + 358) % WIRES)
          pool.push_back(x);
      pool.shuffle();
      for (int j = 0; j < 7; j++) begin
        wires[j] = j == 6 ? (pointer + 358) % WIRES : pool[j];
        leading[j] = 1'($urandom);
        stamps[j] = 16'($urandom);
        tags[j] = plan.take_tag(w - 5 + j);
        plan.put_edge(1, w - 5 + j, plan.edge_word(wires[j], leading[j], stamps[j], tags[j]));
      end
      plan.put_config(w, 1'b0, 7'h05, {12'($urandom), 4'hD});
      plan.put_config(unmask_at, 1'b0, 7'h05, {12'($urandom), 4'hF});
      for (int c = w + 2; c <= unmask_at + 1; c++)
        plan.put_edge(1, c, $urandom);
      if (!young_at(w + 1, w + 360) || young_at(w + 1, w + 361) || young_at(w - 5, unmask_at + 5) != (round == 1))
        plan.fail($sformatf("noise entries of cycles %0d to %0d not aged as planned", w - 5, w + 1));

      if (round == 0) begin
        // every entry empty at the unmask
        for (int j = 0; j < 7; j++) begin
          int first;
          bit [15:0] stamp;
          first = j == 6 ? unmask_at + 2 : unmask_at + 6 + 4 * j;
          tots[j] = 200 + 20 * j;
          void'(plan.claim_tag(tags[j], first));
          stamp = leading[j] ? stamps[j] + 16'(300 + 10 * j) : stamps[j] - 16'(300 + 10 * j);
          plan.put_edge(1, first, plan.edge_word(wires[j], !leading[j], stamp, tags[j]));
          plan.put_edge(1, first + 2, plan.edge_word(wires[j], leading[j],
                                                     leading[j] ? stamp - 16'(tots[j]) : stamp + 16'(tots[j]), tags[j]));
          plan.put_record(plan.free_record_slot(first + 3), tags[j], 16'd10, 16'd10);
        end
        plan.put_config(w + 620, 1'b1, 7'h09, 16'd0);
        advance_to(w + 617);
        for (int x = 0; x < WIRES; x++)
          if (model.entry_open[1][x])
            plan.fail($sformatf("wire %0d of stream 1 open at the unmask", x));
        advance_to(w + 620);
        expect_readback(w + 620, 16'd7);
        drain();
        for (int j = 0; j < 7; j++) begin
          expect_track(tags[j], 1);
          expect_result(tags[j], model.convert(1, 12'(tots[j])), 1'b0);
        end
        read_expect(7'h09, 16'd7);
        drain();
      end else begin
        // a false hit on wire 6, a replaced entry on wire 0
        bit [15:0] stamp;
        void'(plan.claim_tag(tags[6], unmask_at + 5));
        stamp = leading[6] ? stamps[6] + 16'd400 : stamps[6] - 16'd400;
        plan.put_edge(1, unmask_at + 5, plan.edge_word(wires[6], !leading[6], stamp, tags[6]));
        plan.put_edge(1, unmask_at + 8, plan.edge_word(wires[6], leading[6],
                                                       leading[6] ? stamp - 16'd250 : stamp + 16'd250, tags[6]));
        plan.put_record(plan.free_record_slot(unmask_at + 9), tags[6], 16'd10, 16'd10);
        other = plan.take_tag(unmask_at + 11);
        if (other == tags[0])
          plan.fail("noise tag taken again");
        stamp = leading[0] ? stamps[0] + 16'd350 : stamps[0] - 16'd350;
        plan.put_edge(1, unmask_at + 11, plan.edge_word(wires[0], !leading[0], stamp, other));
        plan.put_edge(1, unmask_at + 13, plan.edge_word(wires[0], leading[0],
                                                        leading[0] ? stamp - 16'd270 : stamp + 16'd270, other));
        plan.put_record(plan.free_record_slot(unmask_at + 14), other, 16'd10, 16'd10);
        plan.put_config(unmask_at + 20, 1'b1, 7'h09, 16'd0);
        advance_to(unmask_at + 20);
        expect_readback(unmask_at + 20, 16'd1);
        drain();
        expect_track(tags[6], 1);
        expect_result(tags[6], model.convert(1, 12'd400), 1'b0);
        expect_track(other, 1);
        expect_result(other, model.convert(1, 12'd270), 1'b0);

        // five noise entries and the lone edge of the false hit emptied by the scrub
        advance(700);
        read_expect(7'h09, 16'd7);
        drain();
      end
    end
  endtask

  task automatic test_queue();
    int at;
    bit [6:0] late_tags [$];
    int burst_tag_record;
    bit [6:0] burst_tag;
    idle_junk = 1'b1;

    // the sustained record rate with a burst of 16 records on top
    at = cycle + 4;
    for (int k = 0; k < 90; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(at + 4 * k), at + 4 * k, 4, 4, path, station_time));
    end
    burst_tag_record = 0;
    for (int k = 0; k < 16; k++) begin
      bit [6:0] tag;
      int first;
      int record_at;
      first = at + 40 + k;
      tag = plan.take_tag(first);
      begin
        int lead_at;
        lead_at = plan.free_slot(k % 4, first);
        plan.plan_hit(k % 4, plan.auto_wire(k % 4), lead_at, plan.free_slot(k % 4, lead_at + 9), tag, 16'($urandom), 16'(500 + k));
      end
      record_at = plan.free_record_slot(first + 10);
      plan.put_record(record_at, tag, 16'd10, 16'd10);
      burst_tag = tag;
      burst_tag_record = record_at;
    end

    // reuse of the last burst tag at exactly the interval
    begin
      int start;
      start = burst_tag_record + TAG_REUSE;
      for (int s = 0; s < STREAMS; s++)
        plan.plan_hit(s, 250, plan.free_slot(s, start), plan.free_slot(s, start) + 1, burst_tag, 16'd0, 16'(700 + s));
      plan.put_record(plan.free_record_slot(start + 3), burst_tag, 16'd10, 16'd10);
    end
    drain();
    read_register(7'h0E);
    drain();

    // queue overflow with the link stopped: 16 words in the FIFO, three tracks in each engine,
    // 32 records in the queue, the rest dropped
    stop_link();
    at = cycle + 4;
    for (int k = 0; k < 58; k++) begin
      bit [6:0] tag;
      tag = plan.take_tag(at + 4 * k);
      plan.plan_hit(1, plan.auto_wire(1), at + 4 * k, at + 4 * k + 1, tag, 16'($urandom), 16'(800 + k));
      plan.put_record(at + 4 * k + 2, tag, 16'd10, 16'(k));
      if (k >= 52) begin
        plan.plan_hit(2, plan.auto_wire(2), at + 4 * k + 5, at + 4 * k + 16, tag, 16'($urandom), 16'd900);
        late_tags.push_back(tag);
      end
    end
    advance_to(at + 4 * 58 + 40);
    read_register(7'h0E);
    advance(200);
    start_link();
    drain();
    read_counters();
    drain();

    // the tags of the last records, dropped ones among them, come back clean after the interval
    at = cycle + TAG_REUSE;
    foreach (late_tags[k]) begin
      plan.plan_hit(3, plan.auto_wire(3), at + 4 * k, at + 4 * k + 1, late_tags[k], 16'($urandom), 16'(100 + k));
      plan.put_record(at + 4 * k + 2, late_tags[k], 16'd10, 16'd10);
    end
    drain(TAG_REUSE + 1000);

    // lone records 20 to 30 cycles apart, so that one arrives as the one before it leaves
    at = cycle + 4;
    for (int k = 0; k < 11; k++) begin
      bit [6:0] tag;
      tag = plan.take_tag(at);
      plan.plan_hit(0, plan.auto_wire(0), at, at + 1, tag, 16'($urandom), 16'(300 + k));
      plan.put_record(at + 2, tag, 16'd10, 16'(k));
      at += 20 + k;
    end
    drain();

    dropped_late_hit();
    drops_on_every_tag();
  endtask

  // A record dropped on a full queue, whose last edge comes exactly 16 cycles after it. Its
  // hit goes to a bank that every stream writes in the same cycles and waits in its queue.
  // The tag comes back exactly at the reuse interval.
  task automatic dropped_late_hit();
    int at;
    int record_at;
    int bank;
    bit [6:0] tag;
    stop_link();
    at = cycle + 4;
    for (int k = 0; k < 56; k++)
      plan.put_record(at + 4 * k, plan.take_tag(at + 4 * k), 16'd10, 16'(k));
    record_at = at + 4 * 56;
    tag = plan.take_tag(record_at - 6);
    bank = (1 + int'(bank_hash(tag))) % BANKS;
    plan.plan_hit(1, 120, record_at - 6, record_at - 5, tag, 16'd3000, 16'd333);
    plan.put_record(record_at, tag, 16'd10, 16'd10);
    plan.plan_hit(2, 121, record_at + 3, record_at + 16, tag, 16'd3100, 16'd444);
    for (int s = 0; s < STREAMS; s++)
      for (int c = 14; c <= (s == 2 ? 15 : 16); c++) begin
        bit [6:0] extra_tag;
        extra_tag = plan.take_tag_in_bank(bank, record_at + c - 6);
        plan.plan_hit(s, 122 + c, record_at + c - 6, record_at + c, extra_tag, 16'($urandom), 16'(500 + 10 * s + c));
        plan.put_record(plan.free_record_slot(record_at + 17 + 4 * (3 * s + c - 14)), extra_tag, 16'd10, 16'd10);
      end
    advance_to(record_at + 80);
    start_link();

    plan.plan_hit(3, 130, record_at + TAG_REUSE, record_at + TAG_REUSE + 1, plan.claim_tag(tag, record_at + TAG_REUSE),
                  16'd5000, 16'd555);
    plan.put_record(record_at + TAG_REUSE + 2, tag, 16'd10, 16'd10);
    drain(TAG_REUSE + 1000);
  endtask

  // Two rounds with the link stopped drop records of every tag, each record with one hit. The
  // first round fills the queue with its write pointer at entry 23. The tags dropped in one
  // round are taken in the next, and a last pass takes every tag once more.
  task automatic drops_on_every_tag();
    int at;
    int fillers;
    bit [6:0] order [$];
    bit [6:0] tag;
    fillers = ((23 - 54 - model.records_taken) % 32 + 32) % 32;
    at = cycle + 4;
    for (int k = 0; k < fillers; k++)
      plan.put_record(at + 4 * k, plan.take_tag(at + 4 * k), 16'd20, 16'(k));
    drain();

    for (int round = 0; round < 2; round++) begin
      stop_link();
      at = cycle + 4;
      if (round == 0) begin
        order.delete();
        for (int k = 0; k < TAGS; k++)
          order.push_back(plan.take_tag(at + 4 * k));
      end else begin
        bit [6:0] first [$];
        first = order;
        order.delete();
        for (int k = 0; k < 108; k++)
          order.push_back(plan.claim_tag(first[(54 + k) % 108], at + 4 * k));
      end
      foreach (order[k]) begin
        plan.plan_hit(1, plan.auto_wire(1), at + 4 * k, at + 4 * k + 1, order[k], 16'($urandom), 16'(600 + k));
        plan.put_record(at + 4 * k + 2, order[k], 16'd10, 16'(k));
      end
      advance_to(at + 4 * order.size() + 40);
      start_link();
      drain();
    end

    at = cycle + 4;
    for (int k = 0; k < TAGS; k++) begin
      tag = plan.take_tag(at + 4 * k);
      plan.plan_hit(0, plan.auto_wire(0), at + 4 * k, at + 4 * k + 1, tag, 16'($urandom), 16'(700 + k));
      plan.put_record(at + 4 * k + 2, tag, 16'd10, 16'd10);
    end
    drain();
  endtask

  task automatic test_fifo_full();
    int at;
    idle_junk = 1'b1;

    // the link stopped: the FIFO fills, then the engines hold their tracks in turn
    stop_link();
    at = cycle + 4;
    for (int k = 0; k < 30; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(at + 4 * k), at + 4 * k, 4, 8, path, station_time));
    end
    advance_to(at + 4 * 30 + 80);
    read_register(7'h02);
    read_register(7'h03);
    read_register(7'h04);
    advance(50);
    start_link();
    drain();
    read_counters();
    drain();

    // a link eight times slower: the FIFO fills and drains while tracks keep coming
    link_period = link_period * 8.0;
    at = cycle + 4;
    for (int k = 0; k < 50; k++) begin
      bit [15:0] path;
      bit [15:0] station_time;
      plan.realistic_record(path, station_time);
      void'(plan.plan_block_track(plan.take_tag(at + 4 * k), at + 4 * k, 4, 8, path, station_time));
    end
    drain(5000);
    link_period = link_period / 8.0;
    read_counters();
    drain();
  endtask

  // Tracks on streams 1 to 3 and readbacks in the background while resets hit. Every read
  // returns a new value, so that a word lost to a reset cannot be mistaken for a later one.
  bit background_on = 1'b0;
  int background_value = 0;

  task automatic background_traffic();
    while (background_on) begin
      int at;
      at = cycle + 4;
      if (at >= accept_from) begin
        bit [15:0] path;
        bit [15:0] station_time;
        plan.realistic_record(path, station_time);
        void'(plan.plan_block_track(plan.take_tag(at), at, 8, 6, path, station_time, 3));
        background_value = (background_value + 1) % 16384;
        void'(plan.plan_write(7'h67, 16'(background_value), at + 1));
        void'(plan.plan_read(7'h67, at + 3, 3));
      end
      advance(8);
    end
  endtask

  // words around the end of a hit reset: those of the edge before the first are ignored
  task automatic probe_first_edge();
    bit [6:0] early;
    bit [6:0] first;
    int edge_first;
    edge_first = accept_from;
    advance_to(edge_first - 20);
    early = plan.take_tag(edge_first - 1);
    first = plan.take_tag(edge_first);
    plan.put_edge(0, edge_first - 1, plan.config_word(1'b0, 7'h01, 16'd100));
    plan.put_edge(0, edge_first, plan.config_word(1'b1, 7'h01, 16'd0));
    plan.put_edge(1, edge_first - 1, plan.edge_word(99, 1'b1, 16'd0, first));
    plan.put_edge(1, edge_first, plan.edge_word(99, 1'b1, 16'd50, first));
    plan.put_edge(1, edge_first + 1, plan.edge_word(99, 1'b0, 16'd150, first));
    plan.put_edge(2, edge_first - 1, plan.edge_word(98, 1'b1, 16'd0, early));
    plan.put_edge(2, edge_first + 2, plan.edge_word(98, 1'b0, 16'd20, early));
    plan.record_plan[edge_first - 1] = plan.record_word(early, 16'd1, 16'd1);
    plan.put_record(edge_first, first, 16'd2, 16'd2);
    plan.put_record(edge_first + 3, early, 16'd3, 16'd3);
    plan.last_config_read = edge_first;
    drain();
    read_counters();
    drain();
  endtask

  // a readback written to the FIFO, a word on trg_valid, a track result and a record on their
  // way, and hits being paired
  function automatic bit traffic_in_flight();
    bit readback_queued;
    bit hits_paired;
    readback_queued = 1'b0;
    foreach (model.readback_words[i])
      readback_queued |= model.readback_words[i].origin <= cycle - 3;
    hits_paired = model.converted.size() > 0;
    foreach (model.edges[i])
      hits_paired |= !model.edges[i].scrub;
    return trg_valid === 1'b1 && readback_queued && model.track_words.size() > 0 && model.records.size() > 0
           && hits_paired;
  endfunction

  task automatic resets_in_traffic(bit hit_side, bit link_side);
    int tries;
    int read_at;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    advance(150 + int'($urandom % 50));

    // assert at a random point of a cycle that finds words in flight
    tries = 0;
    do begin
      if (tries++ == 400)
        plan.fail("no cycle with words in flight in both clock domains");
      @(posedge clk_hit);
      #((0.1 + 0.8 * real'($urandom % 1000) / 1000.0) * hit_period * 1ns);
    end while (!traffic_in_flight());
    background_on = 1'b0;
    if (!hit_side) begin
      background_value = (background_value + 1) % 16384;
      read_at = plan_link_access(7'h67, 16'(background_value));
    end
    pulse_reset(hit_side, link_side);

    // first accesses
    if (hit_side) begin
      probe_first_edge();
    end else begin
      advance_to(read_at);
      expect_readback(read_at, 16'(background_value));
    end
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    advance(150);
    background_on = 1'b0;
    advance(20);
    drain();
    if (!hit_side) begin
      discard_low = tracks_lost > 20 ? tracks_lost - 20 : 0;
      discard_high = tracks_lost;
      read_register(7'h10);
      drain();
    end
    tracks_lost = 0;
  endtask

  // test modes

  int scan_edges = 0;
  int scan_words = 0;
  bit [39:0] scan_word;
  int scan_word_edge;

  function automatic void check_shift_word();
    if (trg_valid === 1'b1) begin
      if (trace)
        $display("word %h at scan edge %0d", trg_data, scan_edges);
      scan_words++;
      scan_word = trg_data;
      scan_word_edge = scan_edges;
    end else if (trg_valid !== 1'b0 || trg_data !== '0) begin
      plan.fail($sformatf("trg_valid %b, trg_data %h in shift", trg_valid, trg_data));
    end
  endfunction

  // one scan_clk period, low then high; the link side's output register is sampled in the
  // high phase, after the edge that loads it
  task automatic scan_pulse(bit watch_trigger = 1'b1);
    #(SCAN_PERIOD / 2.0 * 1ns);
    scan_clk = 1'b1;
    scan_edges++;
    #(SCAN_PERIOD / 2.0 * 1ns);
    if (watch_trigger)
      check_shift_word();
    scan_clk = 1'b0;
  endtask

  // two pulses of each PLL clock, then back to shift
  task automatic capture();
    scan_en = 1'b0;
    settle_pins();
    scan_en = 1'b1;
    settle_pins();
  endtask

  task automatic check_trigger_cleared();
    #0.1ns;
    if (trg_valid !== 1'b0 || trg_data !== '0)
      plan.fail($sformatf("trg_valid %b, trg_data %h with the link reset in test mode", trg_valid, trg_data));
  endtask

  // scan chains

  localparam int CHAIN_LIMIT = 1100;
  localparam int FLUSH_EDGES = CHAIN_LIMIT + 100;

  bit has_chains = 1'b0;
  int trigger_rises = 0;

  always @(posedge trg_valid)
    trigger_rises++;

  // the sample after edge i holds the bit sent before edge i + 1 - length
  function automatic int chain_length(int chain, bit [7:0] sent [$], bit [7:0] seen [$]);
    for (int length = 1; length <= CHAIN_LIMIT; length++) begin
      bit match;
      match = 1'b1;
      for (int i = length - 1; i < seen.size() && match; i++)
        match = seen[i][chain] == sent[i + 1 - length][chain];
      if (match)
        return length;
    end
    return -1;
  endfunction

  // A random pattern on every scan_in. The RTL has no chains and holds scan_out at 0, so its
  // logic simply runs from scan_clk, with nothing in the FIFO to launch. A netlist with chains
  // must return the pattern on every scan_out.
  task automatic flush_chains();
    bit [7:0] sent [$];
    bit [7:0] seen [$];
    bit trigger_moved;
    trigger_moved = 1'b0;
    has_chains = 1'b0;
    repeat (FLUSH_EDGES) begin
      scan_in = 8'($urandom);
      sent.push_back(scan_in);
      scan_pulse(1'b0);
      seen.push_back(scan_out);
      has_chains |= scan_out !== '0;
      trigger_moved |= trg_valid !== 1'b0 || trg_data !== '0;
    end
    scan_in = '0;

    if (!has_chains) begin
      if (trigger_moved)
        plan.fail("trigger word in shift with the FIFO empty");
      return;
    end
    for (int k = 0; k < 8; k++) begin
      int length;
      length = chain_length(k, sent, seen);
      if (length < 0)
        plan.fail($sformatf("scan chain %0d does not return the pattern within %0d edges", k, CHAIN_LIMIT));
      if (trace)
        $display("scan chain %0d: %0d flops", k, length);
    end
  endtask

  // the controllers see the pins through two flops of the slower PLL clock
  task automatic settle_pins();
    #(8.0 * link_period * 1ns);
  endtask

  task automatic idle_pins();
    hit_valid = '0;
    trk_valid = 1'b0;
  endtask

  task automatic hold_for_test();
    drain();
    @(negedge clk_lnk);
    checking = 1'b0;
    hold_pins = 1'b1;
    idle_pins();
    accept_from = 1 << 30;
    settle_pins();
  endtask

  // Registers behind clock gates take the write data at every shift edge, so the model's
  // values are written again. min_hits has no gate and keeps its value.
  task automatic restore_config();
    for (int addr = 1; addr < 128; addr++)
      if (addr == 1 || addr == 2 || addr == 4 || (addr >= 8'h20 && addr[2:0] != 0) || addr >= 8'h40)
        write_register(7'(addr), model.read_register(7'(addr)));
  endtask

  // the pins go back to the plan once the gates run again; the model is idle meanwhile
  task automatic release_from_test();
    settle_pins();
    advance(4);
    hold_pins = 1'b0;
    checking = 1'b1;
    plan.last_config_read = -1000;
    accept_from = cycle + 2;
    advance(4);
  endtask

  // Without chains the logic runs from scan_clk in shift. Resets are applied between scan_clk
  // edges, the sweep is counted in scan_clk edges, and a readback leaves on the link side in
  // shift, before a capture and the exit. A pair decided on stream 3 just before the reset
  // must not reach conversion afterwards, and the two capture pulses take a leading edge held
  // on stream 1 twice, which counts one orphan.
  task automatic shift_through_logic();
    bit [6:0] stale_tag;
    bit [6:0] held_tag;
    bit [31:0] held_edge;
    int record_at;
    stale_tag = plan.take_tag(cycle + 4);
    held_tag = plan.take_tag(cycle + 4);

    // stream 3 pairs in the fifth edge, then the resets come with scan_clk low
    hit_valid[3] = 1'b1;
    hit_data[3] = plan.edge_word(60, 1'b1, 16'd1000, stale_tag);
    scan_pulse();
    hit_data[3] = plan.edge_word(60, 1'b0, 16'd1050, stale_tag);
    scan_pulse();
    hit_valid[3] = 1'b0;
    repeat (3)
      scan_pulse();
    #(5ns);
    rst_lnk_n = 1'b0;
    rst_hit_n = 1'b0;
    check_trigger_cleared();
    #((RESET_NS - 0.1) * 1ns);
    rst_hit_n = 1'b1;
    model.reset_hit();

    // The hit reset acts without its synchronizer, so the sweep runs in the first 256 edges
    // and the word of edge 256 is the first taken. The link reset is held over eight edges,
    // long enough for the FIFO to clear both pointers.
    scan_edges = 0;
    scan_words = 0;
    for (int e = 1; e <= 300; e++) begin
      if (e == 256)
        model.start_ageing();
      hit_valid[0] = e == 255 || e == 256 || e == 258;
      case (e)
        255: hit_data[0] = plan.config_word(1'b0, 7'h03, 16'd7);
        256: hit_data[0] = plan.config_word(1'b0, 7'h03, 16'd11);
        258: hit_data[0] = plan.config_word(1'b1, 7'h03, 16'd0);
        default: hit_data[0] = $urandom;
      endcase
      scan_pulse();
      if (e == 8)
        rst_lnk_n = 1'b1;
    end
    hit_valid[0] = 1'b0;
    model.write_register(7'h03, 16'd11);

    // Every gate is open in shift, so the FIFO entries take the arbiter's data at each edge
    // and only the readback's trg_valid pulse is checked here. Its value is read in func.
    if (scan_words != 1 || scan_word_edge < 258 || scan_word_edge > 258 + 12)
      plan.fail($sformatf("%0d words on trg_valid in shift, the last at scan edge %0d, expected one after edge 258",
                          scan_words, scan_word_edge));

    // capture, then shift again
    held_edge = plan.edge_word(61, 1'b1, 16'd2000, held_tag);
    hit_valid[1] = 1'b1;
    hit_data[1] = held_edge;
    #(5ns);
    scan_en = 1'b0;
    settle_pins();
    hit_valid[1] = 1'b0;
    scan_en = 1'b1;
    settle_pins();
    scan_words = 0;
    repeat (20)
      scan_pulse();
    if (scan_words != 0)
      plan.fail($sformatf("word %h after the capture", scan_word));

    // shift to func: test_mode first
    test_mode = 1'b0;
    settle_pins();
    scan_en = 1'b0;
    release_from_test();

    // nothing was left in the slot of the stale pair
    read_register(7'h03);
    restore_config();
    record_at = plan.free_record_slot(cycle + 4);
    plan.put_record(record_at, stale_tag, 16'd10, 16'd10);
    read_counters();
    drain();
  endtask

  // With chains every shift edge replaces the state, so the resets are held over four
  // captures instead, eight edges of each PLL clock, which is enough to empty the FIFO. No
  // capture may launch a word, and the state counts as unknown until the reset in func mode.
  task automatic reset_in_captures();
    int words;
    rst_lnk_n = 1'b0;
    rst_hit_n = 1'b0;
    check_trigger_cleared();
    words = trigger_rises;
    repeat (4)
      capture();
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    capture();
    if (trigger_rises != words)
      plan.fail($sformatf("%0d words on trg_valid in captures after the resets", trigger_rises - words));

    // shift to func: test_mode first
    test_mode = 1'b0;
    settle_pins();
    scan_en = 1'b0;
    settle_pins();
    hold_pins = 1'b0;
  endtask

  // The first shift flushes the chains, which tells a netlist with chains from the RTL. The
  // phase ends in func mode after a reset of both domains, the only state both kinds share.
  task automatic test_mode_phase();
    hold_for_test();

    // func to shift
    test_mode = 1'b1;
    settle_pins();
    scan_en = 1'b1;
    settle_pins();

    flush_chains();
    if (has_chains)
      reset_in_captures();
    else
      shift_through_logic();

    // func mode after a reset
    reset_at_random_phase(1'b1, 1'b1);
    checking = 1'b1;
    probe_first_edge();
  endtask

  // The controller's other exits: from CLOSED, from a capture, and back into shift from EXIT.
  // Leading edges on streams 1 and 2 wait across them, and their trailing edges come in the
  // last cycle that still pairs and the first that does not, counting only the hit-side edges
  // that the controller lets through.
  task automatic test_mode_exits();
    bit [6:0] tag;
    int lead_at;
    int last_young;
    lead_at = cycle + 4;
    tag = plan.take_tag(lead_at);
    for (int s = 1; s <= 2; s++)
      plan.put_edge(s, lead_at, plan.edge_word(62, 1'b1, 16'(16 * lead_at + s), tag));
    last_young = (age_time_at(lead_at) / AGE_STEP + YOUNG_STEPS + 1) * AGE_STEP - 1;
    hold_for_test();
    test_mode = 1'b1;
    settle_pins();
    test_mode = 1'b0;
    settle_pins();

    test_mode = 1'b1;
    settle_pins();
    scan_en = 1'b1;
    settle_pins();
    scan_en = 1'b0;
    settle_pins();
    test_mode = 1'b0;
    settle_pins();

    test_mode = 1'b1;
    settle_pins();
    scan_en = 1'b1;
    settle_pins();
    test_mode = 1'b0;
    settle_pins();
    test_mode = 1'b1;
    settle_pins();
    test_mode = 1'b0;
    settle_pins();
    scan_en = 1'b0;
    release_from_test();

    // trailing edges at the age limit
    if (age_time_at(cycle + 4) > last_young)
      plan.fail($sformatf("leading edges of cycle %0d already dead", lead_at));
    for (int s = 1; s <= 2; s++) begin
      int trail_at;
      trail_at = cycle + 4;
      while (age_time_at(trail_at) < last_young + s - 1)
        trail_at++;
      plan.put_edge(s, trail_at, plan.edge_word(62, 1'b0, 16'(16 * lead_at + s + 300), tag));
      if (s == 2)
        plan.put_record(plan.free_record_slot(trail_at + 1), tag, 16'd10, 16'd10);
    end
    read_counters();
    drain();
  endtask

  task automatic test_resets();
    int start;

    // the power-up reset had the minimum length
    probe_first_edge();

    // each reset alone and both together, in mid-traffic at a random phase
    resets_in_traffic(1'b1, 1'b0);
    resets_in_traffic(1'b0, 1'b1);
    resets_in_traffic(1'b1, 1'b1);

    // The link reset is released 0.5 ns after a clk_hit edge, so the word driven 1 ns later
    // is taken at the first edge after it; that word and the one before are both taken. A
    // read in the first cycle after the copy of the reset has fallen returns the second.
    begin
      int edges_in_reset;
      int read_at;
      edges_in_reset = int'($ceil((RESET_NS + 0.5) / hit_period));
      start = cycle;
      plan.put_edge(0, start + 1 + edges_in_reset, plan.config_word(1'b0, 7'h03, 16'd9));
      plan.put_edge(0, start + 2 + edges_in_reset, plan.config_word(1'b0, 7'h04, 16'd1234));
      @(posedge clk_hit);
      #((real'(edges_in_reset) * hit_period + 0.5 - RESET_NS) * 1ns);
      read_at = link_ready_edge($realtime + RESET_NS * 1ns, 0.01ns);
      plan.put_config(read_at, 1'b1, 7'h04, 16'd0);
      pulse_reset(1'b0, 1'b1);
      advance_to(read_at);
      expect_readback(read_at, 16'd1234);
      advance(40);
    end
    read_register(7'h03);
    read_register(7'h04);
    drain();
    discard_low = 0;
    discard_high = 0;
    read_register(7'h10);
    drain();

    test_mode_phase();
    test_mode_exits();
    first_word_mask();
    veto_across_resets();
  endtask

  // veto_off is kept over a link reset, and a write taken while the link side is held stays.
  // A hit reset clears it, and a write presented while the hit reset is asserted is lost.
  task automatic veto_across_resets();
    drain();
    write_register(7'h02, 16'h8100);
    check_fast_track(1'b0);

    // link reset alone
    advance(1);
    pulse_reset(1'b0, 1'b1);
    advance(20);
    read_expect(7'h02, 16'h8100);
    check_fast_track(1'b0);

    // write during a link reset
    write_register(7'h02, 16'h0100);
    check_fast_track(1'b1);
    advance(1);
    plan.put_config(cycle + 3, 1'b0, 7'h02, 16'h8140);
    pulse_reset(1'b0, 1'b1);
    advance(20);
    read_expect(7'h02, 16'h8140);
    check_fast_track(1'b0);

    // write during a hit reset
    advance(1);
    plan.put_config(cycle + 3, 1'b0, 7'h02, 16'h8100);
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    read_expect(7'h02, 16'h0100);
    check_fast_track(1'b1);
  endtask

  // After a hit reset every stream is enabled. A write of 0x2 in the first word taken (edge
  // 258 after the release) masks streams 0, 2 and 3 from edge 260. Tag a pairs on stream 1
  // at 258 and 260 and on stream 3 at 258 and 259. Tag b pairs on stream 1 at 259 and 262,
  // loses a trailing edge at 260 on streams 0 and 2, and a whole hit at 260 and 263 on
  // stream 3.
  task automatic first_word_mask();
    int first;
    bit [6:0] early;
    bit [6:0] late;
    drain();
    @(posedge clk_hit);
    #(0.3 * hit_period * 1ns);
    pulse_reset(1'b1, 1'b0);
    expect_enable(4'hF);
    first = accept_from;
    advance_to(first - 20);
    early = plan.take_tag(first);
    late = plan.take_tag(first + 1);
    plan.put_config(first, 1'b0, 7'h05, 16'h0002);
    plan.plan_hit(1, 91, first, first + 2, early, 16'd100, 16'd40);
    plan.plan_hit(3, 93, first, first + 1, early, 16'd100, 16'd25);
    plan.plan_hit(1, 92, first + 1, first + 4, late, 16'd200, 16'd60);
    plan.plan_hit(0, 96, first + 1, first + 2, late, 16'd200, 16'd30);
    plan.plan_hit(2, 95, first + 1, first + 2, late, 16'd200, 16'd35);
    plan.plan_hit(3, 94, first + 2, first + 5, late, 16'd200, 16'd65);
    plan.put_record(first + 3, early, 16'd10, 16'd10);
    plan.put_record(first + 6, late, 16'd10, 16'd10);
    plan.put_config(first + 3, 1'b1, 7'h05, 16'd0);
    plan.put_config(first + 8, 1'b0, 7'h05, 16'h000F);
    drain();
    expect_track(early, 2);
    expect_track(late, 1);
    read_orphans();
    drain();
  endtask


  // a reset started in each cycle of one readback word's trip through the FIFO, with
  // veto_off set by every other value
  task automatic test_reset_sweep();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -1; offset <= 9; offset++) begin
        int read_at;
        int first_read;
        bit [15:0] value;
        value = 16'(100 + 16 * kind + offset + 1) | (offset % 2 == 0 ? 16'h8000 : 16'h0000);
        write_register(7'h02, value);
        read_at = plan.plan_read(7'h02, cycle + 3);
        advance_to(read_at + offset - 1);
        @(posedge clk_hit);
        #((0.15 + 0.7 * real'(offset + 1) / 11.0) * hit_period * 1ns);
        case (kind)
          0: pulse_reset(1'b1, 1'b0);
          1: begin
            first_read = plan_link_access(7'h02, value + 16'd500);
            pulse_reset(1'b0, 1'b1);
          end
          default: pulse_reset(1'b1, 1'b1);
        endcase

        // the first access after the reset: a hit reset restores the default of 256
        if (kind != 1) begin
          first_read = accept_from;
          plan.put_config(first_read, 1'b1, 7'h02, 16'd0);
        end
        advance_to(first_read);
        expect_readback(first_read, kind == 1 ? value + 16'd500 : 16'd256);
        advance(30);
        write_register(7'h02, value + 16'd1000);
        read_register(7'h02);
        drain();
      end
    reset_on_write();
    veto_reset_on_write();
    read_counters();
    drain();
  endtask

  // The same with a write that sets veto_off: after the reset 0x02 reads 256 and a fast
  // track carries the veto.
  task automatic veto_reset_on_write();
    for (int late = 0; late < 2; late++) begin
      int at;
      at = plan.plan_write(7'h02, 16'h8123, cycle + 3);
      advance_to(at + late);
      #((0.3 * hit_period - 2.0) * 1ns);
      pulse_reset(1'b1, 1'b0);
      wait_ready();
      read_expect(7'h02, 16'd256);
      check_fast_track(1'b1);
    end
  endtask

  // A hit reset asserted in the cycle that registers a stream_enable write of 0x6, and in
  // the cycle after it. Either way every stream is enabled after the reset, and a hit on each
  // stream gives a track word with one hit.
  task automatic reset_on_write();
    for (int late = 0; late < 2; late++) begin
      int at;
      int first;
      bit [6:0] tags [STREAMS];
      at = plan.plan_write(7'h05, 16'h0006, cycle + 3);
      advance_to(at + late);
      #((0.3 * hit_period - 2.0) * 1ns);
      pulse_reset(1'b1, 1'b0);
      expect_enable(4'hF);
      wait_ready();
      read_register(7'h05);
      first = cycle + 4;
      for (int s = 0; s < STREAMS; s++) begin
        tags[s] = plan.take_tag(first + 2 * s);
        plan.plan_hit(s, 70 + s, first + 2 * s, first + 2 * s + 1, tags[s], 16'd800, 16'(300 + s));
        plan.put_record(first + 2 * s + 2, tags[s], 16'd10, 16'd10);
      end
      drain();
      for (int s = 0; s < STREAMS; s++)
        expect_track(tags[s], 1);
    end
  endtask


  // top level

  int watchdog_cycles;

  initial begin
    model = new(ENGINES);
    plan = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(run_seed() + 1));
    case (test_name)
      "edges": watchdog_cycles = 120000;
      "workload", "engine_rate", "queue", "fifo_full", "resets", "reset_sweep": watchdog_cycles = 60000;
      default: watchdog_cycles = 30000;
    endcase
    fork
      begin
        advance(watchdog_cycles);
        plan.fail("watchdog");
      end
    join_none

    if (test_name == "latency_hit")
      link_period = link_period / 10.0;

    // Both resets from power-up, released, and asserted again for their minimum length. A
    // two-state simulator starts the synchronized resets low without a falling edge, and
    // registers behind clock gates take their reset value only from that edge.
    #(1ns);
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #(1ns);
    checking = 1'b1;
    #((RESET_NS - 1.0) * 1ns);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    #(4.0 * link_period * 1ns);
    @(posedge clk_hit);
    #(0.4 * hit_period * 1ns);
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #(RESET_NS * 1ns);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    quiet_until_cycle = 0;
    accept_from = cycle + ACCEPT_EDGE;
    if (test_name != "resets") begin
      wait_ready();
      read_register(7'h00);
    end

    case (test_name)
      "workload": test_workload();
      "engine_rate": test_engine_rate();
      "latency": test_latency();
      "latency_hit": test_latency_hit();
      "config": test_config();
      "contention": test_contention();
      "slots": test_slots();
      "edges": test_edges();
      "queue": test_queue();
      "fifo_full": test_fifo_full();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: plan.fail($sformatf("unknown test %s", test_name));
    endcase

    read_counters();
    drain();
    $display("BENCH PASS");
    $finish;
  end

endmodule
