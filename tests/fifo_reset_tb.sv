`timescale 1ns / 1ps

package synchronizer_model;

  localparam int RANDOM = 0;
  localparam int ALWAYS = 1;
  localparam int WORST = 2;

  // the crossing bound of the constraints
  localparam realtime GRAY_BOUND = 5.5;

  int      mode = RANDOM;
  int      late_percent = 50;
  realtime near = 1.0;
  int      seed = 1;
  int      near_changes = 0;
  int      late_changes = 0;

endpackage

module fifo_reset_tb;

  import synchronizer_model::RANDOM;
  import synchronizer_model::ALWAYS;
  import synchronizer_model::WORST;

  // clocks and derived reset length of the 88 MHz grade or the main grade
`ifdef GRADE_88MHZ
  localparam realtime HIT_HIGH = 5.671;
  localparam realtime HIT_LOW = 5.670;
  localparam realtime LNK_HIGH = 7.088;
  localparam realtime LNK_LOW = 7.087;
  localparam realtime DERIVED = 107.6;
`else
  localparam realtime HIT_HIGH = 6.238;
  localparam realtime HIT_LOW = 6.237;
  localparam realtime LNK_HIGH = 7.797;
  localparam realtime LNK_LOW = 7.796;
  localparam realtime DERIVED = 117.8;
`endif
  localparam realtime LNK_PERIOD = LNK_HIGH + LNK_LOW;
  localparam realtime SPECIFIED = 124.7;
  localparam realtime OLD_SPECIFIED = 78.0;
  localparam realtime OFFSET_STEP = 0.1;
  localparam realtime SEARCH_STEP = 0.5;
  localparam realtime SEARCH_FLOOR = 40.0;
  localparam int      SEARCH_SEEDS = 3;
  // far side stopped within three of its edges
  localparam int      LAUNCH_EDGES = 3;
  localparam int      WRITE_EDGES = 3;
  localparam int      SHOW = 5;

  localparam int HIT = 0;
  localparam int LNK = 1;
  localparam int BOTH = 2;

  logic        clk_hit = 1'b0;
  logic        clk_lnk = 1'b0;
  logic        rst_hit_n = 1'b1;
  logic        rst_lnk_n = 1'b1;
  logic        hit_rst_n;
  logic        lnk_rst_n;
  logic        wr_en = 1'b0;
  logic [39:0] wr_data = '0;
  logic        full;
  logic        wr_ready;
  logic        trg_valid;
  logic [39:0] trg_data;

  always begin
    #HIT_HIGH clk_hit = 1'b1;
    #HIT_LOW clk_hit = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #LNK_HIGH clk_lnk = 1'b1;
      #LNK_LOW clk_lnk = 1'b0;
    end
  end

  reset_sync u_rst_hit_sync (
    .clk       (clk_hit),
    .rst_in_n  (rst_hit_n),
    .test_mode (1'b0),
    .rst_out_n (hit_rst_n)
  );

  reset_sync u_rst_lnk_sync (
    .clk       (clk_lnk),
    .rst_in_n  (rst_lnk_n),
    .test_mode (1'b0),
    .rst_out_n (lnk_rst_n)
  );

  trigger_fifo u_trigger_fifo (
    .wr_clk    (clk_hit),
    .wr_rst_n  (hit_rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .full      (full),
    .wr_ready  (wr_ready),
    .rd_clk    (clk_lnk),
    .rd_rst_n  (lnk_rst_n),
    .trg_valid (trg_valid),
    .trg_data  (trg_data)
  );

  string kind_names [3] = '{"hit reset", "link reset", "both resets"};
  string mode_names [3] = '{"third edge at random", "third edge always", "worst case"};
  string mode_words [3] = '{"random", "always", "worst"};

  int    errors = 0;
  int    faults = 0;
  int    shown = 0;
  bit    judged = 1'b1;
  bit    checking = 1'b0;
  string first_message = "";

  // Outside the judged sweeps a fault is counted for the notes and fails nothing.
  function automatic void fail(string message);
    if (first_message == "") begin
      first_message = message;
    end
    faults++;
    if (judged) begin
      if (shown < SHOW) begin
        $display("FAIL %s", message);
      end
      shown++;
      errors++;
    end
  endfunction

  // reset in progress and the write side's view of it
  // The write side has stopped at the first clk_hit edge of a reset without wr_ready. No
  // word is accepted after that until the reset is over, so every word from stop_seq on was
  // written after it.
  int          resets = 0;
  int          sync_mode = RANDOM;
  int          reset_kind = BOTH;
  realtime     reset_length = 0.0;
  realtime     reset_offset = 0.0;
  bit          reset_active = 1'b0;
  bit          write_stopped = 1'b0;
  int unsigned stop_seq = 0;
  int          hit_edges = 0;
  int          lnk_edges = 0;
  realtime     released_at = 0.0;
  int unsigned fresh_seq = 0;
  int          latest_launch_edge = 0;
  int          latest_write_edge = 0;

  function automatic string reset_name();
    return $sformatf("%s %0d (%.1f ns at %.2f ns after a clk_lnk edge, %s)", kind_names[reset_kind], resets,
                     reset_length, reset_offset, mode_names[sync_mode]);
  endfunction

  // write side: a word carries its sequence number and the inverse of its low byte
  int unsigned written = 0;
  realtime     write_time [$];
  int          write_percent = 100;
  bit          accepted;

  function automatic logic [39:0] word_of(int unsigned seq);
    return {~seq[7:0], seq};
  endfunction

  always @(posedge clk_hit) begin
    accepted = wr_en && wr_ready === 1'b1 && full === 1'b0;
    if (reset_active) begin
      hit_edges++;
      if (!write_stopped && wr_ready !== 1'b1) begin
        write_stopped = 1'b1;
        stop_seq = written;
      end
    end

    if (checking && accepted && hit_rst_n !== 1'b1) begin
      fail($sformatf("%s: word %0d accepted while the hit side is in reset", reset_name(), written));
    end
    if (checking && accepted && reset_active && reset_kind == LNK && hit_edges > WRITE_EDGES) begin
      fail($sformatf("%s: word %0d accepted at clk_hit edge %0d of the link reset", reset_name(), written, hit_edges));
    end

    if (judged && accepted && reset_active && hit_edges > latest_write_edge) begin
      latest_write_edge = hit_edges;
    end
    if (accepted) begin
      write_time.push_back($realtime);
      written++;
    end

    #1;
    wr_en = $urandom_range(99) < write_percent;
    wr_data = word_of(written);
  end

  // read side, each word at the clk_lnk edge after its launch
  int      words = 0;
  int      lost = 0;
  longint  last_seq = -1;
  realtime launched_at = 0.0;

  function automatic void receive(logic [39:0] word);
    int unsigned seq = word[31:0];

    if ($isunknown(word)) begin
      fail($sformatf("word %h launched at %.3f ns: an entry read before it was written", word, launched_at));
      return;
    end
    if (word[39:32] != ~seq[7:0]) begin
      fail($sformatf("word %h launched at %.3f ns is no written word", word, launched_at));
      return;
    end
    if (seq >= written || write_time[seq] >= launched_at) begin
      fail($sformatf("word %0d launched at %.3f ns before it was written", seq, launched_at));
      return;
    end
    if (launched_at > released_at && seq < fresh_seq) begin
      fail($sformatf("%s: stale word %0d launched at %.3f ns, %.3f ns after the release; the first word written after the reset is %0d",
                     reset_name(), seq, launched_at, launched_at - released_at, fresh_seq));
    end else if (longint'(seq) <= last_seq) begin
      fail($sformatf("word %0d launched at %.3f ns after word %0d: repeated or out of order", seq, launched_at,
                     last_seq));
    end else if (longint'(seq) != last_seq + 1) begin
      if (seq != stop_seq || !write_stopped) begin
        fail($sformatf("%0d words from word %0d missing before word %0d, launched at %.3f ns, and no reset took them",
                       longint'(seq) - last_seq - 1, last_seq + 1, seq, launched_at));
      end
      lost += int'(longint'(seq) - last_seq - 1);
    end
    if (longint'(seq) > last_seq) begin
      last_seq = seq;
    end
    words++;
  endfunction

  always @(posedge clk_lnk) begin
    if (checking) begin
      if (lnk_rst_n !== 1'b1 && trg_valid !== 1'b0) begin
        fail($sformatf("%s: trg_valid %b while the link side is in reset", reset_name(), trg_valid));
      end else if (trg_valid === 1'b1) begin
        if (reset_active && reset_kind == HIT && lnk_edges > LAUNCH_EDGES) begin
          fail($sformatf("%s: word launched at clk_lnk edge %0d of the hit reset", reset_name(), lnk_edges));
        end
        if (judged && reset_active && lnk_edges > latest_launch_edge) begin
          latest_launch_edge = lnk_edges;
        end
        receive(trg_data);
      end else if (trg_valid !== 1'b0) begin
        fail($sformatf("trg_valid %b at %.3f ns", trg_valid, $realtime));
      end
    end
    if (reset_active) begin
      lnk_edges++;
    end
    launched_at = $realtime;
  end

  always @(negedge lnk_rst_n) begin
    #0.001;
    if (checking && trg_valid !== 1'b0) begin
      fail($sformatf("%s: trg_valid still high after the link side's reset was asserted", reset_name()));
    end
  end

  // one reset: kind, length and start after a clk_lnk edge
  task automatic apply_reset(int kind, realtime length, realtime offset);
    @(posedge clk_lnk);
    #(offset);
    resets++;
    reset_kind = kind;
    reset_length = length;
    reset_offset = offset;
    write_stopped = 1'b0;
    hit_edges = 0;
    lnk_edges = 0;
    reset_active = 1'b1;
    if (kind != LNK) begin
      rst_hit_n = 1'b0;
    end
    if (kind != HIT) begin
      rst_lnk_n = 1'b0;
    end

    #(length);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    reset_active = 1'b0;
    released_at = $realtime;
    if (!write_stopped) begin
      fail($sformatf("%s: the write side never stopped", reset_name()));
    end
    fresh_seq = stop_seq;
  endtask

  // A faulty reset can leave the pointers apart until the next reset. Outside the judged
  // sweeps a clean reset of both sides follows it, so that the next reset starts clean.
  task automatic recover();
    apply_reset(BOTH, SPECIFIED, 0.0);
    repeat (40) @(posedge clk_lnk);
    faults = 0;
  endtask

  // one reset at every phase step
  int    sweep_resets;
  int    sweep_faulty;
  string sweep_first;

  task automatic sweep(int kind, realtime length, bit until_fault);
    sweep_resets = 0;
    sweep_faulty = 0;
    sweep_first = "";
    shown = 0;
    for (int step = 0; step * OFFSET_STEP < LNK_PERIOD; step++) begin
      write_percent = step % 4 == 3 ? 60 : 100;
      faults = 0;
      first_message = "";
      apply_reset(kind, length, step * OFFSET_STEP);
      repeat ($urandom_range(24, 92)) @(posedge clk_lnk);
      if (last_seq < longint'(fresh_seq)) begin
        fail($sformatf("%s: no word written after the reset has left", reset_name()));
      end
      sweep_resets++;
      if (faults > 0) begin
        sweep_faulty++;
        if (sweep_first == "") begin
          sweep_first = first_message;
        end
        if (!judged) begin
          recover();
        end
        if (until_fault) begin
          break;
        end
      end
    end
  endtask

  int only_mode = -1;

  function automatic bit selected(int mode);
    return only_mode < 0 || mode == only_mode;
  endfunction

  task automatic use_mode(int mode);
    sync_mode = mode;
    synchronizer_model::mode = mode;
    // The launch assertion in trigger_fifo allows four clk_lnk edges from the edge that
    // first sees a new write pointer. A Gray bit that lands just after that edge and still
    // takes a third edge needs five, which only the forced modes give, so it is switched
    // off from the first of them on.
    if (mode != RANDOM) begin
      $assertoff(0, u_trigger_fifo);
    end
  endtask

  int      swept [3][3][2];
  int      faulty [3][3][2];
  string   first_fault [3][3][2];
  realtime judged_length [2] = '{DERIVED, SPECIFIED};
  int      old_swept [3][3];
  int      old_faulty [3][3];
  string   old_first [3];
  realtime shortest [2];
  realtime failing [2];
  string   margin_fault [2];

  initial begin
    #400000000;
    $display("FAIL fifo-reset-sweep: watchdog, the sweep did not finish");
    $finish;
  end

  initial begin
    realtime length;
    realtime gray_bound;
    realtime reset_length_ns;
    string   mode_word;
    int      random_near;
    int      random_late;
    int      sync_seed;
    int      old_total;
    int      old_faulty_total;
    int      judged_resets;

    gray_bound = synchronizer_model::GRAY_BOUND;
    sync_seed = 1;
    judged_resets = 0;
    void'($value$plusargs("gray_bound_ns=%f", gray_bound));
    void'($value$plusargs("late_percent=%d", synchronizer_model::late_percent));
    void'($value$plusargs("near_ns=%f", synchronizer_model::near));
    void'($value$plusargs("sync_seed=%d", sync_seed));
    synchronizer_model::seed = sync_seed;
    $display("note each Gray pointer bit arrives 0 to %.1f ns after it changes", gray_bound);
    $display("note a change up to %.1f ns before a sampling edge resolves an edge late in %0d%% of cases, seed %0d",
             synchronizer_model::near, synchronizer_model::late_percent, sync_seed);
    if ($value$plusargs("reset_ns=%f", reset_length_ns)) begin
      judged_length = '{reset_length_ns, reset_length_ns};
      $display("note every judged reset is %.1f ns long", reset_length_ns);
    end
    if ($value$plusargs("sync_mode=%s", mode_word)) begin
      foreach (mode_words[mode]) begin
        if (mode_words[mode] == mode_word) begin
          only_mode = mode;
        end
      end
      if (only_mode < 0) begin
        $display("FAIL fifo-reset-sweep: unknown sync_mode %s", mode_word);
        $finish;
      end
      $display("note %s only", mode_names[only_mode]);
    end

    // both resets, asserted by an edge as at the pins
    #1;
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #(SPECIFIED);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge clk_lnk);

    // judged sweeps
    for (int mode = RANDOM; mode <= WORST; mode++) begin
      if (!selected(mode)) begin
        continue;
      end
      use_mode(mode);
      for (int kind = 0; kind < 3; kind++) begin
        for (int nominal = 0; nominal < 2; nominal++) begin
          sweep(kind, judged_length[nominal], 1'b0);
          swept[mode][kind][nominal] = sweep_resets;
          faulty[mode][kind][nominal] = sweep_faulty;
          first_fault[mode][kind][nominal] = sweep_first;
        end
      end
      if (mode == RANDOM) begin
        random_near = synchronizer_model::near_changes;
        random_late = synchronizer_model::late_changes;
      end
    end

    // old specified length, reported only
    // A stale pointer here also breaks the launch latency, so the assertion stays off even
    // in the random mode.
    judged = 1'b0;
    $assertoff(0, u_trigger_fifo);
    for (int mode = RANDOM; mode <= WORST; mode++) begin
      if (!selected(mode)) begin
        continue;
      end
      use_mode(mode);
      for (int kind = 0; kind < 3; kind++) begin
        sweep(kind, OLD_SPECIFIED, 1'b0);
        old_swept[mode][kind] = sweep_resets;
        old_faulty[mode][kind] = sweep_faulty;
        if (old_first[mode] == "") begin
          old_first[mode] = sweep_first;
        end
      end
    end

    // shortest passing length in the worst case
    if (selected(WORST)) begin
      use_mode(WORST);
      for (int kind = HIT; kind <= LNK; kind++) begin
        for (int step = 0; DERIVED - step * SEARCH_STEP >= SEARCH_FLOOR; step++) begin
          length = DERIVED - step * SEARCH_STEP;
          for (int pass = 0; pass < SEARCH_SEEDS && margin_fault[kind] == ""; pass++) begin
            synchronizer_model::seed = sync_seed + pass;
            sweep(kind, length, 1'b1);
            if (sweep_faulty > 0) begin
              failing[kind] = length;
              margin_fault[kind] = sweep_first;
            end
          end
          if (margin_fault[kind] != "") begin
            break;
          end
          shortest[kind] = length;
        end
      end
      synchronizer_model::seed = sync_seed;
    end

    // drain after a clean reset, then every word written since must have left
    recover();
    judged = 1'b1;
    write_percent = 0;
    repeat (40) @(posedge clk_lnk);
    if (last_seq != longint'(written) - 1) begin
      fail($sformatf("words %0d to %0d never left the FIFO", last_seq + 1, written - 1));
    end

    if (selected(RANDOM)) begin
      $display("note %0d changes landed near a sampling edge in the random sweep, %0d of them resolved an edge late",
               random_near, random_late);
    end
    for (int mode = RANDOM; mode <= WORST; mode++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (selected(mode)) begin
          $display("note %s, %s: %0d resets of %.1f ns and %0d of %.1f ns, %0d and %0d of them followed by a fault",
                   mode_names[mode], kind_names[kind], swept[mode][kind][0], judged_length[0], swept[mode][kind][1],
                   judged_length[1], faulty[mode][kind][0], faulty[mode][kind][1]);
        end
      end
    end
    foreach (first_fault[mode, kind, nominal]) begin
      if (first_fault[mode][kind][nominal] != "") begin
        $display("note first fault of the %s sweep at %.1f ns: %s", mode_names[mode], judged_length[nominal],
                 first_fault[mode][kind][nominal]);
      end
    end
    for (int mode = RANDOM; mode <= WORST; mode++) begin
      if (selected(mode)) begin
        old_total = 0;
        old_faulty_total = 0;
        for (int kind = 0; kind < 3; kind++) begin
          old_total += old_swept[mode][kind];
          old_faulty_total += old_faulty[mode][kind];
        end
        $display("note %s at %.1f ns, not judged: %0d of %0d resets followed by a fault (hit %0d, link %0d, both %0d)",
                 mode_names[mode], OLD_SPECIFIED, old_faulty_total, old_total, old_faulty[mode][HIT],
                 old_faulty[mode][LNK], old_faulty[mode][BOTH]);
      end
    end
    foreach (old_first[mode]) begin
      if (old_first[mode] != "") begin
        $display("note first fault of the %s sweep at %.1f ns: %s", mode_names[mode], OLD_SPECIFIED, old_first[mode]);
      end
    end
    if (selected(WORST)) begin
      $display("note worst case, shortest length passing at sync seeds %0d to %0d in %.1f ns steps from %.1f ns: hit reset %.1f ns, link reset %.1f ns",
               sync_seed, sync_seed + SEARCH_SEEDS - 1, SEARCH_STEP, DERIVED, shortest[HIT], shortest[LNK]);
      for (int kind = HIT; kind <= LNK; kind++) begin
        if (margin_fault[kind] != "") begin
          $display("note worst case, first fault at %.1f ns: %s", failing[kind], margin_fault[kind]);
        end
      end
    end
    $display("note latest word launched in a hit reset at clk_lnk edge %0d, accepted in a link reset at clk_hit edge %0d",
             latest_launch_edge, latest_write_edge);
    foreach (swept[mode, kind, nominal]) begin
      judged_resets += swept[mode][kind][nominal];
    end
    if (errors == 0 && words > 0) begin
      $display("PASS fifo-reset-sweep: no fault in %0d judged resets of %.1f and %.1f ns in %.2f ns steps, %0d words checked, %0d lost to resets",
               judged_resets, judged_length[0], judged_length[1], OFFSET_STEP, words, lost);
    end else begin
      $display("FAIL fifo-reset-sweep: %0d errors in %0d resets, %0d words checked", errors, resets, words);
      $error("trigger FIFO reset sweep failed");
    end
    $finish;
  end

endmodule

// Stands in for rtl/sync_2ff.sv. Each Gray pointer bit takes every change of d after a
// random delay up to the crossing bound, and a later change never overtakes an earlier one.
// A change that lands near a sampling edge may leave the first flop metastable, so it is
// taken at that edge or, at random, one edge later. The forced modes take the later edge
// without a draw. ALWAYS does so for every change. WORST does so for every Gray bit and every
// rising copy of a reset or stop, and takes a falling copy (a release) at the first edge.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic    stage_1;
  logic    stage_2;
  logic    d_late;
  logic    d_seen;
  string   path;
  bit      gray = 1'b0;
  realtime bound = synchronizer_model::GRAY_BOUND;
  realtime arrival = 0.0;
  int      state;
  int      seeded_with;
  bit      seeded = 1'b0;
  realtime changed_at = -1.0;
  realtime sampled_at = -1.0;
  bit      pending = 1'b0;

  function automatic bit on_gray_pointer(string name);
    for (int i = 0; i + 9 <= name.len(); i++) begin
      if (name.substr(i, i + 8) == "g_wr_sync" || name.substr(i, i + 8) == "g_rd_sync") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // own random sequence for every instance, restarted on a new seed
  function automatic int unsigned draw(int unsigned range);
    if (!seeded || seeded_with != synchronizer_model::seed) begin
      state = synchronizer_model::seed;
      for (int i = 0; i < path.len(); i++) begin
        state = state * 31 + path[i];
      end
      seeded_with = synchronizer_model::seed;
      seeded = 1'b1;
    end
    return $unsigned($random(state)) % range;
  endfunction

  function automatic bit third_edge(bit near_edge);
    if (synchronizer_model::mode == synchronizer_model::ALWAYS) begin
      return 1'b1;
    end
    if (synchronizer_model::mode == synchronizer_model::WORST) begin
      return gray || d_seen === 1'b1;
    end
    if (!near_edge) begin
      return 1'b0;
    end
    synchronizer_model::near_changes++;
    if (draw(100) < synchronizer_model::late_percent) begin
      synchronizer_model::late_changes++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    gray = on_gray_pointer(path);
    void'($value$plusargs("gray_bound_ns=%f", bound));
  end

  always @(d) begin
    if (gray) begin
      realtime next;
      next = $realtime + bound * draw(1001) / 1000.0;
      arrival = next > arrival ? next : arrival;
      d_late <= #(arrival - $realtime) d;
    end
  end

  assign d_seen = gray ? d_late : d;

  // A change in the time step of an edge, after that edge has sampled, is decided here.
  always @(d_seen) begin
    changed_at = $realtime;
    pending = 1'b1;
    if (rst_n === 1'b1 && changed_at == sampled_at) begin
      pending = 1'b0;
      if (!third_edge(1'b1)) begin
        stage_1 <= d_seen;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      sampled_at = $realtime;
      if (!(pending && third_edge(sampled_at - changed_at <= synchronizer_model::near))) begin
        stage_1 <= d_seen;
      end
      pending = 1'b0;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
