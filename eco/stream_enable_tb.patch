--- a/tb/dedx_model.sv
+++ b/tb/dedx_model.sv
@@ -122,10 +122,16 @@
     bit [11:0] beta_scale;
     bit [4:0] min_hits;
     bit [13:0] mean_threshold;
+    bit [STREAMS-1:0] stream_enable;
     bit [11:0] breakpoint [STREAMS][8];
     bit [9:0] slope [STREAMS][8];
     bit [13:0] offset [STREAMS][8];
 
+    // A stream_enable write is stored at the edge after its word and masks the words of the
+    // edge after that, so the input registers see it two edges late.
+    bit [STREAMS-1:0] enable_stored;
+    bit [STREAMS-1:0] enable_next;
+
     // counters
     bit [15:0] orphan_count [STREAMS];
 
@@ -208,6 +214,9 @@
       beta_scale = 12'd256;
       min_hits = 5'd4;
       mean_threshold = 14'd4096;
+      stream_enable = '1;
+      enable_stored = '1;
+      enable_next = '1;
       for (int s = 0; s < STREAMS; s++) begin
         for (int j = 0; j < 8; j++) begin
           breakpoint[s][j] = 12'(512 * j);
@@ -300,6 +309,7 @@
         7'h02: return 16'(beta_scale);
         7'h03: return 16'(min_hits);
         7'h04: return 16'(mean_threshold);
+        7'h05: return 16'(stream_enable);
         7'h08, 7'h09, 7'h0A, 7'h0B: return orphan_seen[addr[1:0]];
         7'h0C: return overflow_count;
         7'h0D: return lost_count;
@@ -332,6 +342,7 @@
         7'h02: beta_scale = data[11:0];
         7'h03: min_hits = data[4:0];
         7'h04: mean_threshold = data[13:0];
+        7'h05: stream_enable = data[STREAMS-1:0];
         7'h08, 7'h09, 7'h0A, 7'h0B: orphan_count[addr[1:0]] = 0;
         7'h0C: overflow_count = 0;
         7'h0D: lost_count = 0;
@@ -430,15 +441,20 @@
     endfunction
 
     // The input registers of every stream at one edge: an edge, or the scrub pointer in a
-    // cycle that carries none (no word, or a configuration word on stream 0).
+    // cycle that carries none (no word, a word on a masked stream, or a configuration word on
+    // stream 0).
     function void register_edges(int cycle, bit [STREAMS-1:0] hit_valid, bit [31:0] hit_data [STREAMS]);
       bit [6:0] age;
+      bit [STREAMS-1:0] taken;
       if (!ageing)
         start_ageing();
       age = age_stamp(age_time);
       age_time++;
+      taken = hit_valid & enable_stored;
+      enable_stored = enable_next;
+      enable_next = stream_enable;
       for (int s = 0; s < STREAMS; s++)
-        if (hit_valid[s] && !(s == 0 && hit_data[0][31:24] == 8'(CONFIG_WIRE))) begin
+        if (taken[s] && !(s == 0 && hit_data[0][31:24] == 8'(CONFIG_WIRE))) begin
           edges.push_back('{cycle: cycle, stream: s, scrub: 1'b0, age: age, data: hit_data[s]});
         end else begin
           edges.push_back('{cycle: cycle, stream: s, scrub: 1'b1, age: age, data: {scrub_pointer[s], 24'd0}});
--- a/tb/dedx_trigger_tb.sv
+++ b/tb/dedx_trigger_tb.sv
@@ -24,7 +24,7 @@
   endfunction
 
   function void fail(string reason);
-    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime / 1.0ns);
+    $error("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime / 1.0ns);
     $finish;
   endfunction
 
@@ -548,6 +548,30 @@
     read_register(7'h00);
   endtask
 
+  task automatic read_orphans();
+    for (int s = 0; s < STREAMS; s++)
+      read_register(7'(8'h08 + s));
+  endtask
+
+  // stream masks as the interface gives them, against the model and the words seen
+
+  function automatic void expect_enable(bit [3:0] value);
+    if (model.read_register(7'h05) != 16'(value))
+      plan.fail($sformatf("model stream_enable %h, expected %h", model.read_register(7'h05), value));
+  endfunction
+
+  function automatic void expect_track(bit [6:0] tag, int hits, int veto = -1);
+    bit [39:0] word;
+    if (!track_seen.exists(tag)) begin
+      plan.fail($sformatf("no track word of tag %0d", tag));
+      return;
+    end
+    word = track_seen[tag];
+    if (int'(word[27:23]) != hits || (hits == 0 && (word[29] || word[13:0] != 0)) || (veto >= 0 && word[30] != 1'(veto)))
+      plan.fail($sformatf("track word %h of tag %0d, expected %0d hits%s", word, tag, hits,
+                          veto < 0 ? "" : veto ? " and the veto" : " and no veto"));
+  endfunction
+
   // checking of trigger words
 
   bit checking = 1'b0;
@@ -556,6 +580,7 @@
   int quiet_from_edge = 1 << 30;
   int quiet_until_cycle = 0;
   int tracks_seen = 0;
+  bit [39:0] track_seen [bit [6:0]];
   int tracks_lost = 0;
   real latency_max_ns = 0.0;
   realtime track_launch [$];
@@ -613,6 +638,7 @@
       plan.fail($sformatf("track word %h of record cycle %0d was in the FIFO at the link reset", word, found.origin));
     tracks_lost += skipped;
     tracks_seen++;
+    track_seen[word[37:31]] = word;
     track_launch.push_back(previous_link_edge);
     if (record_time.exists(found.origin)) begin
       latency = (previous_link_edge - record_time[found.origin]) / 1.0ns;
@@ -845,6 +871,7 @@
   task automatic test_config();
     int at;
     idle_junk = 1'b1;
+    expect_enable(4'hF);
 
     // defaults and the whole map at the minimum spacing
     for (int addr = 0; addr < 128; addr++)
@@ -855,6 +882,7 @@
     for (int addr = 0; addr < 128; addr++)
       read_register(7'(addr));
     drain();
+    write_register(7'h05, 16'h000F);
 
     // reads closer than two cycles, taken while the arbiter is idle
     at = cycle + 4;
@@ -940,6 +968,94 @@
     write_register(7'h08, 16'd0);
     read_counters();
     drain();
+
+    // stream masks
+    enable_register();
+    enable_timing();
+  endtask
+
+  // Every value of stream_enable with random unused bits, read back in the cycle after its
+  // write. While stream 0 is masked, min_hits is written and read, and the last write, of
+  // all ones, is taken on a masked stream 0.
+  task automatic enable_register();
+    int values [$];
+    for (int v = 1; v < 16; v++)
+      values.push_back(v);
+    values.shuffle();
+    values.push_back(0);
+    foreach (values[i]) begin
+      int at;
+      at = plan.plan_write(7'h05, {12'($urandom), 4'(values[i])}, cycle + 3);
+      plan.put_config(at + 1, 1'b1, 7'h05, 16'($urandom));
+      if (!values[i][0]) begin
+        plan.put_config(at + 2, 1'b0, 7'h03, 16'(values[i] + 3));
+        plan.put_config(at + 3, 1'b1, 7'h03, 16'd0);
+        plan.put_config(at + 5, 1'b1, 7'(8'h08 + values[i] % 4), 16'd0);
+      end
+      advance_to(at + 6);
+      expect_enable(4'(values[i]));
+    end
+    write_register(7'h05, 16'hFFFF);
+    read_register(7'h05);
+    expect_enable(4'hF);
+    drain();
+  endtask
+
+  // Single-hit tracks around stream_enable writes at w, one tag for each of w, w + 1 and
+  // w + 2 with a hit on every stream (stream 0 holds the write at w). The hit's second edge
+  // is taken at that edge by the old value up to w + 1, by the new one from w + 2. Its first
+  // edge lies four cycles before on a stream that the write masks and four cycles after on
+  // one that it enables, so it is always taken by the value that it follows.
+  task automatic enable_timing();
+    bit [3:0] values [6];
+    bit [3:0] previous;
+    bit [6:0] tags [6][3];
+    int hits [6][3];
+    int start;
+    values = '{4'h5, 4'hA, 4'h0, 4'h6, 4'h9, 4'hF};
+    expect_enable(4'hF);
+    previous = 4'hF;
+    start = cycle + 10;
+    foreach (values[k]) begin
+      int w;
+      w = start + 16 * k;
+      plan.put_config(w, 1'b0, 7'h05, {12'($urandom), values[k]});
+      plan.put_config(w + 3, 1'b1, 7'h05, 16'd0);
+      plan.put_config(w + 9, 1'b1, 7'(8'h08 + k % 4), 16'd0);
+      for (int d = 0; d <= 2; d++) begin
+        int probe;
+        int last;
+        probe = w + d;
+        last = probe;
+        tags[k][d] = plan.take_tag(probe - 4);
+        hits[k][d] = 0;
+        for (int s = 0; s < STREAMS; s++) begin
+          int other;
+          bit probe_taken;
+          bit other_taken;
+          if (s == 0 && d == 0)
+            continue;
+          other = values[k][s] ? probe + 4 : probe - 4;
+          probe_taken = d == 2 ? values[k][s] : previous[s];
+          other_taken = values[k][s] ? 1'b1 : previous[s];
+          hits[k][d] += int'(probe_taken && other_taken);
+          if (other > last)
+            last = other;
+          plan.plan_hit(s, 150 + 3 * k + d, other < probe ? other : probe, other < probe ? probe : other, tags[k][d],
+                        16'(16 * (other < probe ? other : probe)), 16'(80 + 20 * s + 5 * d + k));
+        end
+        plan.put_record(plan.free_record_slot(last + 1), tags[k][d], 16'd10, 16'd10);
+      end
+      previous = values[k];
+    end
+    drain();
+    foreach (tags[k, d])
+      expect_track(tags[k][d], hits[k][d]);
+
+    // the edges left open are emptied by the scrub
+    advance(700);
+    read_orphans();
+    drain();
   endtask
 
   task automatic test_contention();
@@ -1031,6 +1147,51 @@
     end
     read_counters();
     drain();
+
+    noisy_stream();
+  endtask
+
+  // Stream 2 masked and sending a random word in every cycle from the first masked edge to
+  // the last, while streams 1 and 3 carry tracks. A leading edge opened on stream 2 just
+  // before the mask is emptied by the scrub, which runs in every masked cycle, and
+  // orphan_count of stream 2 is read every three cycles around that time. A hit on stream 2
+  // right after the unmasking write is taken.
+  task automatic noisy_stream();
+    int open_at;
+    int unmask_at;
+    bit [6:0] tag;
+    advance(TAG_REUSE);
+    write_register(7'h0A, 16'd0);
+    advance(10);
+    open_at = cycle + 4;
+    tag = plan.take_tag(open_at);
+    plan.put_edge(2, open_at, plan.edge_word(90, 1'b1, 16'(16 * open_at), tag));
+    plan.put_record(plan.free_record_slot(open_at + 2), tag, 16'd10, 16'd10);
+    plan.put_config(open_at + 4, 1'b0, 7'h05, 16'h000B);
+    unmask_at = open_at + 700;
+    plan.put_config(unmask_at, 1'b0, 7'h05, 16'h000F);
+    for (int c = open_at + 6; c <= unmask_at + 1; c++)
+      plan.put_edge(2, c, $urandom);
+    for (int k = 0; k < 40; k++) begin
+      int start;
+      start = open_at + 10 + 16 * k;
+      tag = plan.take_tag(start);
+      for (int h = 0; h < 4; h++) begin
+        plan.plan_hit(1, plan.auto_wire(1), start + 2 * h, start + 2 * h + 1, tag, 16'($urandom), 16'(150 + 20 * h + k));
+        plan.plan_hit(3, plan.auto_wire(3), start + 2 * h + 1, start + 2 * h, tag, 16'($urandom), 16'(900 + 20 * h + k));
+      end
+      plan.put_record(start + 8, tag, 16'd100, 16'd100);
+    end
+    for (int c = 280; c < 660; c += 3)
+      void'(plan.plan_read(7'h0A, open_at + c, 3));
+    tag = plan.take_tag(unmask_at + 2);
+    plan.plan_hit(2, 91, unmask_at + 2, unmask_at + 3, tag, 16'd5000, 16'd700);
+    plan.put_record(unmask_at + 4, tag, 16'd10, 16'd10);
+    drain();
+    expect_track(tag, 1);
+    advance(700);
+    read_orphans();
+    drain();
   endtask
 
   task automatic test_slots();
@@ -1117,8 +1278,56 @@
     drain();
     read_counters();
     drain();
+
+    masked_tracks();
+  endtask
+
+  // A twelve-hit track during which stream 2 is masked at edge at + 6: two hits before, one
+  // whose leading edge comes at at + 5 and trailing edge at at + 7, and two after, one of
+  // them trailing edge first. Then two tracks all of whose hits are masked, one fast and one
+  // slow. The open leading edge is emptied by the scrub and read back as an orphan.
+  task automatic masked_tracks();
+    int at;
+    bit [6:0] tag;
+    bit [6:0] hidden [2];
+    advance(TAG_REUSE);
+    at = cycle + 4;
+    tag = plan.take_tag(at);
+    plan.put_config(at + 4, 1'b0, 7'h05, 16'h000B);
+    plan.plan_hit(2, 40, at, at + 1, tag, 16'(16 * at), 16'd310);
+    plan.plan_hit(2, 41, at + 3, at + 2, tag, 16'(16 * at + 32), 16'd620);
+    plan.plan_hit(2, 42, at + 5, at + 7, tag, 16'(16 * at + 80), 16'd930);
+    plan.plan_hit(2, 43, at + 8, at + 9, tag, 16'(16 * at + 128), 16'd1240);
+    plan.plan_hit(2, 44, at + 10, at + 6, tag, 16'(16 * at + 96), 16'd1550);
+    for (int h = 0; h < 3; h++) begin
+      plan.plan_hit(0, 30 + h, at + 1 + 4 * h + h / 2, at + 2 + 4 * h + h / 2, tag, 16'(16 * at + 64 * h), 16'(200 + 400 * h));
+      plan.plan_hit(1, 30 + h, at + 4 * h, at + 4 * h + 1, tag, 16'(16 * at + 64 * h), 16'(300 + 400 * h));
+      plan.plan_hit(3, 30 + h, at + 4 * h + 1, at + 4 * h, tag, 16'(16 * at + 64 * h), 16'(400 + 400 * h));
+    end
+    plan.put_record(at + 11, tag, 16'd100, 16'd100);
+    plan.put_config(at + 20, 1'b0, 7'h05, 16'h000F);
+    drain();
+    expect_track(tag, 11);
+
+    at = cycle + 4;
+    plan.put_config(at, 1'b0, 7'h05, 16'h0000);
+    for (int k = 0; k < 2; k++) begin
+      hidden[k] = plan.take_tag(at + 2);
+      for (int s = 0; s < STREAMS; s++)
+        plan.plan_hit(s, 50 + k, at + 2 + 4 * k + s / 2, at + 4 + 4 * k + s / 2, hidden[k], 16'(16 * at), 16'(500 + 10 * s));
+      plan.put_record(at + 10 + k, hidden[k], k ? 16'd10 : 16'd1000, k ? 16'd1000 : 16'd10);
+    end
+    plan.put_config(at + 14, 1'b0, 7'h05, 16'h000F);
+    drain();
+    expect_track(hidden[0], 0, 1);
+    expect_track(hidden[1], 0, 0);
+
+    advance(700);
+    read_orphans();
+    drain();
   endtask
 
+
   task automatic test_edges();
     int at;
     int wire_number;
@@ -1277,6 +1486,7 @@
     counter_timing();
     scrub_stamp();
     stale_word();
+    masked_ageing();
 
     // the orphan counters saturate: a leading edge on one wire of every stream in every cycle
     at = cycle + 4;
@@ -1659,6 +1869,52 @@
     drain();
   endtask
 
+  // Leading edges on wire 80 + s of every stream in cycle at, and all streams masked from
+  // at + 12. Trailing edges that would pair come at at + 50 and are ignored. Streams 0 and 1
+  // are unmasked from at + 152 and pair at at + 200, within the age limit. Stream 3 is
+  // unmasked from at + 432, once its entry is dead, and its trailing edge pairs with nothing.
+  // Stream 2 stays masked, and its orphan_count is read every two cycles while the scrub
+  // empties the entry.
+  task automatic masked_ageing();
+    int at;
+    bit [6:0] tags [STREAMS];
+    bit [15:0] stamp;
+    advance(TAG_REUSE);
+    write_register(7'h0A, 16'd0);
+    advance(10);
+    at = cycle + 4;
+    stamp = 16'(16 * at);
+    for (int s = 0; s < STREAMS; s++) begin
+      tags[s] = plan.take_tag(at);
+      plan.put_edge(s, at, plan.edge_word(80 + s, 1'b1, stamp, tags[s]));
+      plan.put_edge(s, at + 50, plan.edge_word(80 + s, 1'b0, stamp + 16'(160 + s), tags[s]));
+    end
+    plan.put_config(at + 10, 1'b0, 7'h05, 16'h0000);
+    plan.put_config(at + 100, 1'b1, 7'h05, 16'd0);
+    plan.put_config(at + 102, 1'b1, 7'h08, 16'd0);
+    plan.put_config(at + 150, 1'b0, 7'h05, 16'h0003);
+    plan.put_config(at + 430, 1'b0, 7'h05, 16'h000F);
+    for (int s = 0; s < 2; s++) begin
+      plan.put_edge(s, at + 200, plan.edge_word(80 + s, 1'b0, stamp + 16'(3200 + s), tags[s]));
+      plan.put_record(plan.free_record_slot(at + 201), tags[s], 16'd10, 16'd10);
+    end
+    plan.put_record(plan.free_record_slot(at + 2), tags[2], 16'd10, 16'd10);
+    plan.put_edge(3, at + 440, plan.edge_word(83, 1'b0, stamp + 16'd3900, tags[3]));
+    plan.put_record(plan.free_record_slot(at + 441), tags[3], 16'd10, 16'd10);
+    for (int c = 280; c < 660; c += 2)
+      void'(plan.plan_read(7'h0A, at + c));
+    drain();
+    expect_track(tags[0], 1);
+    expect_track(tags[1], 1);
+    expect_track(tags[2], 0);
+    expect_track(tags[3], 0);
+    if (model.entry_open[2][82])
+      plan.fail("entry of stream 2 not emptied while masked");
+    advance(700);
+    read_orphans();
+    drain();
+  endtask
+
   task automatic test_queue();
     int at;
     bit [6:0] late_tags [$];
@@ -2312,8 +2568,46 @@
 
     test_mode_phase();
     test_mode_exits();
+    first_word_mask();
+  endtask
+
+  // After a hit reset every stream is enabled. A write of 0x2 in the first word taken (edge
+  // 258 after the release) masks streams 0, 2 and 3 from edge 260. Tag a pairs on stream 1
+  // at 258 and 260 and on stream 3 at 258 and 259. Tag b pairs on stream 1 at 259 and 262,
+  // loses a trailing edge at 260 on streams 0 and 2, and a whole hit at 260 and 263 on
+  // stream 3.
+  task automatic first_word_mask();
+    int first;
+    bit [6:0] early;
+    bit [6:0] late;
+    drain();
+    @(posedge clk_hit);
+    #(0.3 * hit_period * 1ns);
+    pulse_reset(1'b1, 1'b0);
+    expect_enable(4'hF);
+    first = accept_from;
+    advance_to(first - 20);
+    early = plan.take_tag(first);
+    late = plan.take_tag(first + 1);
+    plan.put_config(first, 1'b0, 7'h05, 16'h0002);
+    plan.plan_hit(1, 91, first, first + 2, early, 16'd100, 16'd40);
+    plan.plan_hit(3, 93, first, first + 1, early, 16'd100, 16'd25);
+    plan.plan_hit(1, 92, first + 1, first + 4, late, 16'd200, 16'd60);
+    plan.plan_hit(0, 96, first + 1, first + 2, late, 16'd200, 16'd30);
+    plan.plan_hit(2, 95, first + 1, first + 2, late, 16'd200, 16'd35);
+    plan.plan_hit(3, 94, first + 2, first + 5, late, 16'd200, 16'd65);
+    plan.put_record(first + 3, early, 16'd10, 16'd10);
+    plan.put_record(first + 6, late, 16'd10, 16'd10);
+    plan.put_config(first + 3, 1'b1, 7'h05, 16'd0);
+    plan.put_config(first + 8, 1'b0, 7'h05, 16'h000F);
+    drain();
+    expect_track(early, 2);
+    expect_track(late, 1);
+    read_orphans();
+    drain();
   endtask
 
+
   // a reset started in each cycle of one readback word's trip through the FIFO
   task automatic test_reset_sweep();
     for (int kind = 0; kind < 3; kind++)
@@ -2338,10 +2632,39 @@
         read_register(7'h02);
         drain();
       end
+    reset_on_write();
     read_counters();
     drain();
   endtask
 
+  // A hit reset asserted in the cycle that registers a stream_enable write of 0x6, and in
+  // the cycle after it. Either way every stream is enabled after the reset, and a hit on each
+  // stream gives a track word with one hit.
+  task automatic reset_on_write();
+    for (int late = 0; late < 2; late++) begin
+      int at;
+      int first;
+      bit [6:0] tags [STREAMS];
+      at = plan.plan_write(7'h05, 16'h0006, cycle + 3);
+      advance_to(at + late);
+      #((0.3 * hit_period - 2.0) * 1ns);
+      pulse_reset(1'b1, 1'b0);
+      expect_enable(4'hF);
+      wait_ready();
+      read_register(7'h05);
+      first = cycle + 4;
+      for (int s = 0; s < STREAMS; s++) begin
+        tags[s] = plan.take_tag(first + 2 * s);
+        plan.plan_hit(s, 70 + s, first + 2 * s, first + 2 * s + 1, tags[s], 16'd800, 16'(300 + s));
+        plan.put_record(first + 2 * s + 2, tags[s], 16'd10, 16'd10);
+      end
+      drain();
+      for (int s = 0; s < STREAMS; s++)
+        expect_track(tags[s], 1);
+    end
+  endtask
+
+
   // top level
 
   int watchdog_cycles;
