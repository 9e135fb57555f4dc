`timescale 1ns / 1ps

package gray_crossing;

  // the crossing bound of the constraints
  localparam realtime BOUND = 5.5;
  localparam realtime LATE_BY = 0.1;

  bit late = 1'b0;
  bit third_edge = 1'b1;
  int late_landings = 0;

endpackage

module latency_corner_tb;

  import dedx_model::*;

`ifdef GRADE_88MHZ
  localparam realtime HIT_HIGH = 5.671;
  localparam realtime HIT_LOW = 5.670;
  localparam realtime LNK_HIGH = 7.088;
  localparam realtime LNK_LOW = 7.087;
  localparam realtime WORST_NS = 558.5;
  localparam realtime LIMIT_NS = 615.2;
  localparam string   GRADE = "88 MHz grade";
`else
  localparam realtime HIT_HIGH = 6.238;
  localparam realtime HIT_LOW = 6.237;
  localparam realtime LNK_HIGH = 7.797;
  localparam realtime LNK_LOW = 7.796;
  localparam realtime WORST_NS = 614.4;
  localparam realtime LIMIT_NS = 676.7;
  localparam string   GRADE = "main grade";
`endif
  localparam realtime HIT_PERIOD = HIT_HIGH + HIT_LOW;
  localparam realtime LNK_PERIOD = LNK_HIGH + LNK_LOW;
  localparam realtime RESET_NS = 124.7;

  localparam int ENGINES = 2;
  localparam int ACCEPT_EDGE = 258;
  localparam int LONGEST_CYCLES = 43;
  localparam int LIMIT_CYCLES = 48;
  localparam int ZERO_DELAY_EDGES = 4;
  localparam int READ_EDGES = 5;

  // record spacing and clk_lnk phase steps
  localparam int SPACING = 100;
  localparam int PHASES = 32;
  localparam int LEAD = 12;
  localparam int SHOW = 5;

  logic        clk_hit = 1'b0;
  logic        clk_lnk = 1'b0;
  logic        rst_hit_n = 1'b1;
  logic        rst_lnk_n = 1'b1;
  logic [3:0]  hit_valid = '0;
  logic [31:0] hit_data [4] = '{default: '0};
  logic        trk_valid = 1'b0;
  logic [38:0] trk_data = '0;
  logic        trg_valid;
  logic [39:0] trg_data;

  realtime link_stretch = 0.0;
  realtime stretch = 0.0;

  always begin
    #HIT_HIGH clk_hit = 1'b1;
    #HIT_LOW clk_hit = 1'b0;
  end

  // A stretch lengthens one low phase of clk_lnk. It is set only while no word is in the
  // FIFO, so that the read side sees nothing but a longer idle cycle.
  initial begin
    #3.1;
    forever begin
      stretch = link_stretch;
      link_stretch = 0.0;
      #(LNK_LOW + stretch) clk_lnk = 1'b1;
      #LNK_HIGH clk_lnk = 1'b0;
    end
  end

  dedx_trigger #(
    .ENGINES (ENGINES)
  ) dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_hit_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (),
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

  string        case_name;
  trigger_model model;
  int           errors = 0;
  int           shown = 0;

  function automatic void fail(string message);
    if (shown < SHOW) begin
      $display("FAIL %s", message);
    end
    shown++;
    errors++;
  endfunction

  // stimulus, by the clk_hit edge that registers each word
  bit [31:0] hit_plan [STREAMS][int];
  bit [38:0] record_plan [int];
  int        cycle = 0;
  int        accept_from = 1 << 30;
  realtime   record_time [int];

  function automatic void put_edge(int stream, int at, bit [31:0] word);
    if (hit_plan[stream].exists(at)) begin
      fail($sformatf("stimulus: stream %0d planned twice at edge %0d", stream, at));
    end
    hit_plan[stream][at] = word;
  endfunction

  function automatic void plan_hit(int stream, int wire_number, int lead_at, int trail_at, bit [6:0] tag,
                                   bit [15:0] tot);
    bit [15:0] lead_stamp;
    int        first;

    first = lead_at < trail_at ? lead_at : trail_at;
    lead_stamp = 16'(16 * first + $urandom_range(15));
    put_edge(stream, lead_at, {8'(wire_number), 1'b1, lead_stamp, tag});
    put_edge(stream, trail_at, {8'(wire_number), 1'b0, 16'(lead_stamp + tot), tag});
  endfunction

  function automatic void put_record(int at, bit [6:0] tag);
    int length;

    length = $urandom_range(300, 3000);
    record_plan[at] = {tag, 16'(length), 16'((length * $urandom_range(8, 31)) / 256)};
  endfunction

  task automatic drive(int next);
    bit [STREAMS-1:0] valid;
    bit [31:0]        words [STREAMS];
    bit               record_valid;
    bit [38:0]        record;

    for (int s = 0; s < STREAMS; s++) begin
      valid[s] = hit_plan[s].exists(next);
      words[s] = valid[s] ? hit_plan[s][next] : '0;
      hit_plan[s].delete(next);
      hit_valid[s] = valid[s];
      hit_data[s] = words[s];
    end
    record_valid = record_plan.exists(next);
    record = record_valid ? record_plan[next] : '0;
    record_plan.delete(next);
    trk_valid = record_valid;
    trk_data = record;
    if (next >= accept_from) begin
      model.step(next, valid, words, record_valid, record);
    end
  endtask

  // FIFO writes and the clk_lnk edges before them
  typedef struct {
    int        cycle;
    realtime   at;
    int        link_edges;
    int        landings;
    bit [39:0] word;
  } fifo_write_t;

  fifo_write_t writes [$];
  bit          write_due = 1'b0;
  bit [39:0]   write_word;
  int          link_edges = 0;
  realtime     link_edge_time = -1.0;

  always @(negedge clk_hit) begin
    write_due = dut.u_trigger_fifo.write === 1'b1;
    write_word = dut.u_trigger_fifo.wr_data;
  end

  always @(posedge clk_hit) begin
    cycle++;
    if (trk_valid) begin
      record_time[cycle] = $realtime;
    end
    if (write_due) begin
      if (link_edge_time == $realtime) begin
        fail($sformatf("a clk_lnk edge coincides with the FIFO write at %.3f ns", $realtime));
      end
      writes.push_back('{cycle: cycle, at: $realtime, link_edges: link_edges,
                         landings: gray_crossing::late_landings, word: write_word});
    end
    #1;
    drive(cycle + 1);
  end

  // trigger words at the port
  // Each word is taken from the port one clk_lnk edge after its launch and compared with
  // the model and with the word that the FIFO was given.
  typedef struct {
    int      cycles;
    int      edges;
    realtime ns;
    bit      landed_late;
  } figure_t;

  bit      checking = 1'b0;
  bit      trace = 1'b0;
  figure_t figures [$];
  realtime link_edge_times [$];

  function automatic realtime next_link_edge(realtime after);
    foreach (link_edge_times[i]) begin
      if (link_edge_times[i] > after) begin
        return link_edge_times[i];
      end
    end
    return -1.0;
  endfunction

  function automatic void take_word(bit [39:0] word, int launch_edge, realtime launched_at);
    fifo_write_t written;
    word_t       found;
    int          skipped;
    figure_t     figure;

    if (writes.size() == 0) begin
      fail($sformatf("word %h launched at %.3f ns, and the FIFO was given none", word, launched_at));
      return;
    end
    written = writes.pop_front();
    if (word !== written.word) begin
      fail($sformatf("word %h launched at %.3f ns, the FIFO was given %h", word, launched_at, written.word));
    end
    if (!model.take_expected(0, word, found, skipped) || skipped != 0) begin
      fail($sformatf("track word %h launched at %.3f ns, the model expects %h", word, launched_at,
                     model.next_expected(0).word));
      return;
    end
    figure.cycles = written.cycle - found.origin;
    figure.edges = launch_edge - written.link_edges;
    figure.ns = launched_at - record_time[found.origin];
    figure.landed_late = gray_crossing::late_landings != written.landings;
    figures.push_back(figure);
    record_time.delete(found.origin);
    if (trace) begin
      $display("word %h: record at edge %0d, written at edge %0d, %.3f ns before the next clk_lnk edge, launched at clk_lnk edge %0d, %0d cycles, %0d edges, %.1f ns%s",
               word, found.origin, written.cycle, next_link_edge(written.at) - written.at, launch_edge, figure.cycles,
               figure.edges, figure.ns, figure.landed_late ? ", landed late" : "");
    end
  endfunction

  always @(posedge clk_lnk) begin
    if (writes.size() > 0 && writes[$].at == $realtime) begin
      fail($sformatf("a clk_lnk edge coincides with the FIFO write at %.3f ns", $realtime));
    end
    if (checking) begin
      if (trg_valid === 1'b1) begin
        take_word(trg_data, link_edges, link_edge_time);
      end else if (trg_valid !== 1'b0 || trg_data !== '0) begin
        fail($sformatf("trg_valid %b with trg_data %h at %.3f ns", trg_valid, trg_data, link_edge_time));
      end
    end
    link_edges++;
    link_edge_time = $realtime;
    link_edge_times.push_back($realtime);
  end

  // stimulus helpers
  int next_tag = 0;

  function automatic bit [6:0] take_tag();
    next_tag++;
    return 7'(next_tag - 1);
  endfunction

  task automatic advance_to(int target);
    while (cycle < target) begin
      @(posedge clk_hit);
    end
    #2;
  endtask

  // After each word has left, the next low phase of clk_lnk is stretched, so that the FIFO
  // writes of successive records step through one clk_lnk period. The stretch also takes
  // back the slip of SPACING clk_hit cycles against whole clk_lnk periods.
  localparam realtime SLIP = SPACING * HIT_PERIOD - $floor(SPACING * HIT_PERIOD / LNK_PERIOD + 0.5) * LNK_PERIOD;

  task automatic sweep_phase(int record_at);
    advance_to(record_at + SPACING - LEAD - 2);
    if (writes.size() != 0) begin
      fail($sformatf("the word of the record at edge %0d has not left before the phase step", record_at));
    end
    link_stretch = LNK_PERIOD / PHASES + SLIP;
  endtask

  task automatic drain();
    int start;

    start = cycle;
    while (record_plan.size() > 0 || !model.idle() || model.outstanding() > 0 || writes.size() > 0) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%0d words missing, %0d left in the FIFO", model.outstanding(), writes.size()));
        break;
      end
      advance_to(cycle + 1);
    end
    advance_to(cycle + 40);
  endtask

  // tracks

  // eight hits, two on each stream
  // One edge of the last hit is registered last_edge cycles after the record, the trailing
  // edge on even tags and the leading edge on odd ones.
  function automatic void plan_track(int record_at, int last_edge);
    bit [6:0]  tag;
    int        late_stream;
    bit [15:0] tot;

    tag = take_tag();
    late_stream = tag % STREAMS;
    for (int s = 0; s < STREAMS; s++) begin
      plan_hit(s, 20 + 2 * s, record_at - 12 + s, record_at - 8 + s, tag, 16'($urandom_range(90, 400)));
      if (s != late_stream) begin
        plan_hit(s, 21 + 2 * s, record_at - 4, record_at - 1, tag, 16'($urandom_range(90, 400)));
      end else begin
        tot = 16'(16 * (last_edge + 4) + $urandom_range(15));
        if (tag[0]) begin
          plan_hit(s, 21 + 2 * s, record_at + last_edge, record_at - 4, tag, tot);
        end else begin
          plan_hit(s, 21 + 2 * s, record_at - 4, record_at + last_edge, tag, tot);
        end
      end
    end
    put_record(record_at, tag);
  endfunction

  // one hit ahead of the record
  function automatic void plan_short_track(int record_at);
    bit [6:0] tag;

    tag = take_tag();
    plan_hit(tag % STREAMS, 40 + tag % 64, record_at - 6, record_at - 3, tag, 16'($urandom_range(40, 900)));
    put_record(record_at, tag);
  endfunction

  function automatic int longest(int from, int to, output int edges, output realtime ns);
    int cycles;

    cycles = 0;
    edges = 0;
    ns = 0.0;
    for (int i = from; i < to; i++) begin
      cycles = figures[i].cycles > cycles ? figures[i].cycles : cycles;
      edges = figures[i].edges > edges ? figures[i].edges : edges;
      ns = figures[i].ns > ns ? figures[i].ns : ns;
    end
    return cycles;
  endfunction

  task automatic test_longest_track();
    int      record_at;
    int      early_cycles;
    int      cycles;
    int      edges;
    realtime ns;
    realtime bound_ns;

    // The read side is held at its worst case throughout. The FIFO's launched_in_time allows
    // four clk_lnk edges from the first edge that sees a new write pointer, which a bit that
    // lands late and resolves late exceeds, so it is switched off here.
    $assertoff(0, dut.u_trigger_fifo);
    gray_crossing::late = 1'b1;
    gray_crossing::third_edge = 1'b1;

    record_at = cycle + 2 * LEAD;
    for (int k = 0; k < 4; k++) begin
      plan_track(record_at, -2);
      sweep_phase(record_at);
      record_at += SPACING;
    end
    drain();
    early_cycles = longest(0, figures.size(), edges, ns);
    $display("note every edge ahead of the record: %0d clk_hit cycles from the record to the FIFO write", early_cycles);

    record_at = cycle + 2 * LEAD;
    for (int k = 0; k < PHASES; k++) begin
      plan_track(record_at, LATENESS);
      sweep_phase(record_at);
      record_at += SPACING;
    end
    drain();
    cycles = longest(4, figures.size(), edges, ns);
    bound_ns = cycles * HIT_PERIOD + edges * LNK_PERIOD;

    $display("note last edge %0d cycles after the record: %0d clk_hit cycles from the record to the FIFO write, up to %0d clk_lnk edges from the write to trg_valid",
             LATENESS, cycles, edges);
    $display("note %s: %.1f ns from the record to trg_valid at worst over %0d clk_lnk phases, %0d x %.3f + %0d x %.3f = %.1f ns with whole periods",
             GRADE, ns, PHASES, cycles, HIT_PERIOD, edges, LNK_PERIOD, bound_ns);

    if (figures.size() != PHASES + 4) begin
      fail($sformatf("longest track: %0d of %0d track words", figures.size(), PHASES + 4));
    end
    if (cycles > LONGEST_CYCLES || cycles > LIMIT_CYCLES) begin
      fail($sformatf("longest track: %0d clk_hit cycles from the record to the FIFO write, above the %0d counted", cycles,
                     LONGEST_CYCLES));
    end
    if (edges > READ_EDGES) begin
      fail($sformatf("longest track: %0d clk_lnk edges from the FIFO write to trg_valid, above the %0d allowed", edges,
                     READ_EDGES));
    end
    if (ns > WORST_NS || bound_ns > LIMIT_NS) begin
      fail($sformatf("longest track: %.1f ns measured, %.1f ns with whole periods, above %.1f ns counted or the %.1f ns limit",
                     ns, bound_ns, WORST_NS, LIMIT_NS));
    end
    if (errors == 0) begin
      $display("PASS longest track at the %s: %0d clk_hit cycles and %0d clk_lnk edges, %.1f ns measured, %.1f ns with whole periods, limit %.1f ns",
               GRADE, cycles, edges, ns, bound_ns, LIMIT_NS);
    end
  endtask

  // one phase sweep per setting
  task automatic sweep_reads(bit late, bit third_edge, output int fewest, output int most, output int landed);
    int record_at;
    int first;

    gray_crossing::late = late;
    gray_crossing::third_edge = third_edge;
    first = figures.size();
    record_at = cycle + 2 * LEAD;
    for (int k = 0; k < PHASES; k++) begin
      plan_short_track(record_at);
      sweep_phase(record_at);
      record_at += SPACING;
    end
    drain();
    fewest = 1 << 30;
    most = 0;
    landed = 0;
    for (int i = first; i < figures.size(); i++) begin
      fewest = figures[i].edges < fewest ? figures[i].edges : fewest;
      most = figures[i].edges > most ? figures[i].edges : most;
      landed += figures[i].landed_late;
    end
    if (figures.size() - first != PHASES) begin
      fail($sformatf("late Gray bit: %0d of %0d track words", figures.size() - first, PHASES));
    end
  endtask

  task automatic test_late_gray();
    int fewest;
    int most;
    int landed;
    int zero_edges;
    int late_edges;

    // the FIFO's own launch assertion holds while no bit lands late
    sweep_reads(1'b0, 1'b1, fewest, most, landed);
    $display("note zero delay, third edge: %0d to %0d clk_lnk edges from the FIFO write to trg_valid", fewest, most);
    if (fewest != ZERO_DELAY_EDGES || most != ZERO_DELAY_EDGES) begin
      fail($sformatf("zero delay: %0d to %0d clk_lnk edges from the FIFO write to trg_valid, %0d expected", fewest, most,
                     ZERO_DELAY_EDGES));
    end
    zero_edges = most;

    $assertoff(0, dut.u_trigger_fifo);
    sweep_reads(1'b1, 1'b1, fewest, most, landed);
    $display("note late Gray bit, third edge: %0d to %0d clk_lnk edges, %0d of %0d writes landed just after a clk_lnk edge",
             fewest, most, landed, PHASES);
    if (landed == 0) begin
      fail("late Gray bit: no write pointer bit landed after its sampling edge");
    end
    if (most > READ_EDGES) begin
      fail($sformatf("late Gray bit: %0d clk_lnk edges from the FIFO write to trg_valid, above the %0d allowed", most,
                     READ_EDGES));
    end
    late_edges = most;

    sweep_reads(1'b0, 1'b0, fewest, most, landed);
    $display("note zero delay, two edges: %0d to %0d clk_lnk edges", fewest, most);
    sweep_reads(1'b1, 1'b0, fewest, most, landed);
    $display("note late Gray bit, two edges: %0d to %0d clk_lnk edges", fewest, most);

    if (errors == 0) begin
      $display("PASS late Gray bit at the %s: %0d clk_lnk edges from the FIFO write to trg_valid, %0d with zero delay, allowed %0d",
               GRADE, late_edges, zero_edges, READ_EDGES);
    end
  endtask

  initial begin
    #2000000;
    $display("FAIL %s: watchdog", case_name);
    $finish;
  end

  initial begin
    model = new(ENGINES);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "longest_track";
    end

    // reset of both sides at the specified length
    gray_crossing::late = 1'b0;
    #1;
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #(RESET_NS);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    accept_from = cycle + ACCEPT_EDGE;
    checking = 1'b1;
    advance_to(accept_from + 8);

    case (case_name)
      "longest_track": test_longest_track();
      "late_gray": test_late_gray();
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    if (errors != 0) begin
      $display("FAIL %s: %0d errors in %0d track words", case_name, errors, figures.size());
      $error("latency corner failed");
    end
    $finish;
  end

endmodule

// In place of rtl/sync_2ff.sv. Away from the FIFO's Gray pointers it is the same two flops.
// With late set, a Gray pointer bit takes each change of d 0.1 ns after the next edge of clk
// where the crossing bound allows, and at the bound where it does not. With third_edge set,
// the first flop resolves every change of a Gray bit one edge late, the metastable case that
// the read side's count allows for.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic    settling;
  logic    stage_1;
  logic    stage_2;
  logic    d_late;
  logic    d_seen;
  bit      gray = 1'b0;
  bit      write_pointer = 1'b0;
  realtime last_edge = -1.0;
  realtime period = 0.0;
  realtime arrival = 0.0;

  function automatic bit path_holds(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    write_pointer = path_holds($sformatf("%m"), "g_wr_sync");
    gray = write_pointer || path_holds($sformatf("%m"), "g_rd_sync");
  end

  // shortest period seen, since a stretched cycle is only longer
  always @(posedge clk) begin
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  always @(d) begin
    if (gray) begin
      realtime delay;
      realtime next_edge;

      delay = 0.0;
      if (gray_crossing::late && period > 0.0) begin
        next_edge = last_edge + period;
        while (next_edge <= $realtime) begin
          next_edge += period;
        end
        delay = next_edge - $realtime + gray_crossing::LATE_BY;
        delay = delay > gray_crossing::BOUND ? gray_crossing::BOUND : delay;
        if (write_pointer && $realtime + delay > next_edge) begin
          gray_crossing::late_landings++;
        end
      end
      arrival = $realtime + delay > arrival ? $realtime + delay : arrival;
      d_late <= #(arrival - $realtime) d;
    end
  end

  assign d_seen = gray ? d_late : d;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      settling <= d_seen;
      stage_1 <= gray && gray_crossing::third_edge ? settling : d_seen;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
