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
 
@@ -548,6 +548,56 @@
     read_register(7'h00);
   endtask
 
+  task automatic read_orphans();
+    for (int s = 0; s < STREAMS; s++)
+      read_register(7'(8'h08 + s));
+  endtask
+
+  task automatic read_expect(bit [6:0] addr, bit [15:0] value);
+    int at;
+    at = plan.plan_read(addr, cycle + 2);
+    advance_to(at);
+    expect_readback(at, value);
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
+  function automatic void expect_result(bit [6:0] tag, bit [13:0] mean, bit flag);
+    if (!track_seen.exists(tag))
+      plan.fail($sformatf("no track word of tag %0d", tag));
+    else if (track_seen[tag][13:0] != mean || track_seen[tag][29] != flag)
+      plan.fail($sformatf("track word %h of tag %0d, expected mean %0d and flag %b", track_seen[tag], tag, mean, flag));
+  endfunction
+
+  // the model's word for the read decoded at edge at, before the link takes it
+  function automatic void expect_readback(int at, bit [15:0] value);
+    foreach (model.readback_words[i])
+      if (model.readback_words[i].origin == at) begin
+        if (model.readback_words[i].word[15:0] != value)
+          plan.fail($sformatf("read of %h in cycle %0d gives %0d, expected %0d", model.readback_words[i].word[37:31], at,
+                              model.readback_words[i].word[15:0], value));
+        return;
+      end
+    plan.fail($sformatf("no readback word for the read in cycle %0d", at));
+  endfunction
+
   // checking of trigger words
 
   bit checking = 1'b0;
@@ -556,6 +606,7 @@
   int quiet_from_edge = 1 << 30;
   int quiet_until_cycle = 0;
   int tracks_seen = 0;
+  bit [39:0] track_seen [bit [6:0]];
   int tracks_lost = 0;
   real latency_max_ns = 0.0;
   realtime track_launch [$];
@@ -613,6 +664,7 @@
       plan.fail($sformatf("track word %h of record cycle %0d was in the FIFO at the link reset", word, found.origin));
     tracks_lost += skipped;
     tracks_seen++;
+    track_seen[word[37:31]] = word;
     track_launch.push_back(previous_link_edge);
     if (record_time.exists(found.origin)) begin
       latency = (previous_link_edge - record_time[found.origin]) / 1.0ns;
@@ -845,6 +897,7 @@
   task automatic test_config();
     int at;
     idle_junk = 1'b1;
+    expect_enable(4'hF);
 
     // defaults and the whole map at the minimum spacing
     for (int addr = 0; addr < 128; addr++)
@@ -855,6 +908,7 @@
     for (int addr = 0; addr < 128; addr++)
       read_register(7'(addr));
     drain();
+    write_register(7'h05, 16'h000F);
 
     // reads closer than two cycles, taken while the arbiter is idle
     at = cycle + 4;
@@ -940,6 +994,232 @@
     write_register(7'h08, 16'd0);
     read_counters();
     drain();
+
+    // stream masks
+    enable_register();
+    enable_timing();
+    masked_config_noise();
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
+  endtask
+
+  // Stream 0 masked and its link stuck at all ones, a read of 0x7F (offset 7 of stream 3) in
+  // every cycle, while streams 1 to 3 carry tracks whose words reach the arbiter after the
+  // stretch, so no read is dropped. With the trigger link stopped the FIFO takes 16 words, the
+  // 17th waits and every later read is dropped. Then a few noise words with wire 255 write
+  // min_hits, a slope of stream 1 and stream_enable, which unmasks stream 0, and read each one
+  // back. The noise taken after the unmask opens entries that the scrub counts as orphans.
+  task automatic masked_config_noise();
+    int start;
+    int noise_wires [$];
+    bit [6:0] before_write;
+    bit [6:0] after_write;
+    bit [6:0] flagged;
+    bit [6:0] plain;
+    bit [6:0] unmasked;
+    bit [13:0] charge_before;
+    bit [13:0] charge_after;
+    bit [13:0] charges [$];
+    bit [13:0] mean;
+    bit [15:0] slope_kept;
+
+    write_register(7'h03, 16'd8);
+    write_register(7'h04, 16'd500);
+    write_register(7'h05, 16'h000E);
+    write_register(7'h08, 16'd0);
+    write_register(7'h0F, 16'd0);
+    advance(10);
+
+    // stuck link, trigger link running
+    start = cycle + 4;
+    for (int c = 0; c < 36; c++)
+      plan.put_edge(0, start + c, 32'hFFFF_FFFF);
+    plan.last_config_read = start + 35;
+    for (int k = 0; k < 4; k++) begin
+      bit [15:0] path;
+      bit [15:0] station_time;
+      plan.realistic_record(path, station_time);
+      void'(plan.plan_block_track(plan.take_tag(start + 4 + 7 * k), start + 4 + 7 * k, 7, 6, path, station_time, 3));
+    end
+    advance_to(start);
+    expect_readback(start, 16'(model.offset[3][7]));
+    drain();
+    read_expect(7'h0F, 16'd0);
+    drain();
+
+    // stuck link, trigger link stopped
+    stop_link();
+    start = cycle + 4;
+    for (int c = 0; c < 30; c++)
+      plan.put_edge(0, start + c, 32'hFFFF_FFFF);
+    plan.last_config_read = start + 29;
+    for (int k = 0; k < 2; k++) begin
+      bit [15:0] path;
+      bit [15:0] station_time;
+      plan.realistic_record(path, station_time);
+      void'(plan.plan_block_track(plan.take_tag(start + 8 + 8 * k), start + 8 + 8 * k, 8, 6, path, station_time, 3));
+    end
+    advance_to(start + 80);
+    start_link();
+    drain();
+    read_expect(7'h0F, 16'(30 - FIFO_WORDS - 1));
+    drain();
+
+    // wire 255 in the noise of the masked stream 0
+    slope_kept = model.read_register(7'h48);
+    charge_before = model.convert(1, 12'd100);
+    charge_after = 14'(model.offset[1][0] + ((100 * 'h217) >> 6));
+    for (int h = 0; h < 3; h++)
+      charges.push_back(model.convert(2, 12'(700 + 60 * h)));
+    mean = truncated_mean(charges);
+    for (int x = 0; x < 200; x++)
+      noise_wires.push_back(x);
+    noise_wires.shuffle();
+    start = cycle + 6;
+    for (int c = 0; c < 24; c++) begin
+      bit [31:0] word;
+      case (c)
+        4: word = plan.config_word(1'b0, 7'h03, 16'hB3C2);
+        6: word = plan.config_word(1'b1, 7'h03, 16'h5E01);
+        9: word = plan.config_word(1'b0, 7'h48, 16'h5A17);
+        11: word = plan.config_word(1'b1, 7'h48, 16'h0C3D);
+        14: word = plan.config_word(1'b0, 7'h05, 16'h71AF);
+        16: word = plan.config_word(1'b1, 7'h05, 16'hE4B0);
+        default: word = {8'(noise_wires[c]), 24'($urandom)};
+      endcase
+      plan.put_edge(0, start + c, word);
+    end
+    plan.last_config_read = start + 16;
+    before_write = plan.take_tag(start);
+    plan.plan_hit(1, 230, start, start + 2, before_write, 16'd2000, 16'd100);
+    plan.put_record(start + 3, before_write, 16'd100, 16'd100);
+    after_write = plan.take_tag(start + 10);
+    plan.plan_hit(1, 231, start + 10, start + 12, after_write, 16'd2500, 16'd100);
+    plan.put_record(start + 13, after_write, 16'd100, 16'd100);
+    flagged = plan.take_tag(start + 14);
+    for (int h = 0; h < 3; h++)
+      plan.plan_hit(2, 232 + h, start + 14 + 2 * h, start + 15 + 2 * h, flagged, 16'(3000 + 100 * h), 16'(700 + 60 * h));
+    plan.put_record(start + 20, flagged, 16'd100, 16'd100);
+    unmasked = plan.take_tag(start + 26);
+    plan.plan_hit(0, 220, start + 26, start + 28, unmasked, 16'd4000, 16'd300);
+    plan.put_record(start + 29, unmasked, 16'd100, 16'd100);
+    advance_to(start + 6);
+    expect_readback(start + 6, 16'h0002);
+    advance_to(start + 11);
+    expect_readback(start + 11, 16'h0217);
+    advance_to(start + 16);
+    expect_readback(start + 16, 16'h000F);
+    drain();
+    expect_track(before_write, 1);
+    expect_result(before_write, charge_before, 1'b0);
+    expect_track(after_write, 1);
+    expect_result(after_write, charge_after, 1'b0);
+    expect_track(flagged, 3);
+    expect_result(flagged, mean, 1'b1);
+    expect_track(unmasked, 1);
+
+    // configuration restored
+    write_register(7'h03, 16'd8);
+    write_register(7'h48, slope_kept);
+    write_register(7'h05, 16'h000F);
+    read_expect(7'h03, 16'd8);
+    read_expect(7'h48, slope_kept);
+    read_expect(7'h05, 16'h000F);
+    start = cycle + 4;
+    plain = plan.take_tag(start);
+    for (int h = 0; h < 3; h++)
+      plan.plan_hit(2, 232 + h, start + 2 * h, start + 1 + 2 * h, plain, 16'(3000 + 100 * h), 16'(700 + 60 * h));
+    plan.put_record(start + 6, plain, 16'd100, 16'd100);
+    drain();
+    expect_track(plain, 3);
+    expect_result(plain, mean, 1'b0);
+
+    // the seven noise edges taken after the unmask, each an orphan
+    advance(700);
+    read_expect(7'h08, 16'd7);
+    drain();
   endtask
 
   task automatic test_contention();
@@ -1031,6 +1311,51 @@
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
@@ -1117,8 +1442,56 @@
     drain();
     read_counters();
     drain();
+
+    masked_tracks();
   endtask
 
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
+  endtask
+
+
   task automatic test_edges();
     int at;
     int wire_number;
@@ -1277,6 +1650,8 @@
     counter_timing();
     scrub_stamp();
     stale_word();
+    masked_ageing();
+    masked_restart();
 
     // the orphan counters saturate: a leading edge on one wire of every stream in every cycle
     at = cycle + 4;
@@ -1659,6 +2034,164 @@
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
+  // Noise leaves seven open entries on stream 1, on distinct wires and tags, the last in the
+  // cycle after a write at w that masks the stream, and the stream then carries random words.
+  // That last edge starts an age step and its wire is scrubbed at w + 360, one cycle before
+  // the entry dies, so the visit at w + 616 empties it. Unmasked at w + 615, the stream takes
+  // words from w + 617, when orphan_count already holds all seven. Each noise wire then
+  // carries a hit of its noise tag whose first edge would pair with the noise entry. A second
+  // round unmasks at w + 200: an edge of a noise tag pairs with its live noise entry, a false
+  // hit, and an edge of another tag replaces an entry and counts it at its decision.
+  task automatic masked_restart();
+    for (int round = 0; round < 2; round++) begin
+      int w;
+      int unmask_at;
+      int pointer;
+      int wires [7];
+      bit leading [7];
+      bit [15:0] stamps [7];
+      bit [6:0] tags [7];
+      int tots [7];
+      int pool [$];
+      bit [6:0] other;
+
+      advance(TAG_REUSE);
+      for (int x = 0; x < WIRES; x++)
+        if (model.entry_open[1][x])
+          plan.fail($sformatf("wire %0d of stream 1 still open", x));
+      write_register(7'h09, 16'd0);
+      advance(10);
+
+      // noise edges up to w + 1, then masked noise
+      w = at_phase(cycle + 12, 0) - 1;
+      unmask_at = round == 0 ? w + 615 : w + 200;
+      pointer = pointer_at(1, w - 5);
+      for (int x = 0; x < WIRES; x++)
+        if (x != (pointer + 358) % WIRES)
+          pool.push_back(x);
+      pool.shuffle();
+      for (int j = 0; j < 7; j++) begin
+        wires[j] = j == 6 ? (pointer + 358) % WIRES : pool[j];
+        leading[j] = 1'($urandom);
+        stamps[j] = 16'($urandom);
+        tags[j] = plan.take_tag(w - 5 + j);
+        plan.put_edge(1, w - 5 + j, plan.edge_word(wires[j], leading[j], stamps[j], tags[j]));
+      end
+      plan.put_config(w, 1'b0, 7'h05, {12'($urandom), 4'hD});
+      plan.put_config(unmask_at, 1'b0, 7'h05, {12'($urandom), 4'hF});
+      for (int c = w + 2; c <= unmask_at + 1; c++)
+        plan.put_edge(1, c, $urandom);
+      if (!young_at(w + 1, w + 360) || young_at(w + 1, w + 361) || young_at(w - 5, unmask_at + 5) != (round == 1))
+        plan.fail($sformatf("noise entries of cycles %0d to %0d not aged as planned", w - 5, w + 1));
+
+      if (round == 0) begin
+        // every entry empty at the unmask
+        for (int j = 0; j < 7; j++) begin
+          int first;
+          bit [15:0] stamp;
+          first = j == 6 ? unmask_at + 2 : unmask_at + 6 + 4 * j;
+          tots[j] = 200 + 20 * j;
+          void'(plan.claim_tag(tags[j], first));
+          stamp = leading[j] ? stamps[j] + 16'(300 + 10 * j) : stamps[j] - 16'(300 + 10 * j);
+          plan.put_edge(1, first, plan.edge_word(wires[j], !leading[j], stamp, tags[j]));
+          plan.put_edge(1, first + 2, plan.edge_word(wires[j], leading[j],
+                                                     leading[j] ? stamp - 16'(tots[j]) : stamp + 16'(tots[j]), tags[j]));
+          plan.put_record(plan.free_record_slot(first + 3), tags[j], 16'd10, 16'd10);
+        end
+        plan.put_config(w + 620, 1'b1, 7'h09, 16'd0);
+        advance_to(w + 617);
+        for (int x = 0; x < WIRES; x++)
+          if (model.entry_open[1][x])
+            plan.fail($sformatf("wire %0d of stream 1 open at the unmask", x));
+        advance_to(w + 620);
+        expect_readback(w + 620, 16'd7);
+        drain();
+        for (int j = 0; j < 7; j++) begin
+          expect_track(tags[j], 1);
+          expect_result(tags[j], model.convert(1, 12'(tots[j])), 1'b0);
+        end
+        read_expect(7'h09, 16'd7);
+        drain();
+      end else begin
+        // a false hit on wire 6, a replaced entry on wire 0
+        bit [15:0] stamp;
+        void'(plan.claim_tag(tags[6], unmask_at + 5));
+        stamp = leading[6] ? stamps[6] + 16'd400 : stamps[6] - 16'd400;
+        plan.put_edge(1, unmask_at + 5, plan.edge_word(wires[6], !leading[6], stamp, tags[6]));
+        plan.put_edge(1, unmask_at + 8, plan.edge_word(wires[6], leading[6],
+                                                       leading[6] ? stamp - 16'd250 : stamp + 16'd250, tags[6]));
+        plan.put_record(plan.free_record_slot(unmask_at + 9), tags[6], 16'd10, 16'd10);
+        other = plan.take_tag(unmask_at + 11);
+        if (other == tags[0])
+          plan.fail("noise tag taken again");
+        stamp = leading[0] ? stamps[0] + 16'd350 : stamps[0] - 16'd350;
+        plan.put_edge(1, unmask_at + 11, plan.edge_word(wires[0], !leading[0], stamp, other));
+        plan.put_edge(1, unmask_at + 13, plan.edge_word(wires[0], leading[0],
+                                                        leading[0] ? stamp - 16'd270 : stamp + 16'd270, other));
+        plan.put_record(plan.free_record_slot(unmask_at + 14), other, 16'd10, 16'd10);
+        plan.put_config(unmask_at + 20, 1'b1, 7'h09, 16'd0);
+        advance_to(unmask_at + 20);
+        expect_readback(unmask_at + 20, 16'd1);
+        drain();
+        expect_track(tags[6], 1);
+        expect_result(tags[6], model.convert(1, 12'd400), 1'b0);
+        expect_track(other, 1);
+        expect_result(other, model.convert(1, 12'd270), 1'b0);
+
+        // five noise entries and the lone edge of the false hit emptied by the scrub
+        advance(700);
+        read_expect(7'h09, 16'd7);
+        drain();
+      end
+    end
+  endtask
+
   task automatic test_queue();
     int at;
     bit [6:0] late_tags [$];
@@ -2312,8 +2845,46 @@
 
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
@@ -2338,10 +2909,39 @@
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
