diff -ru a/tb/dedx_model.sv b/tb/dedx_model.sv
--- a/tb/dedx_model.sv
+++ b/tb/dedx_model.sv
@@ -22,6 +22,13 @@
   // tracks that one engine holds while its result waits for a full FIFO
   localparam int ENGINE_HOLD = 3;
 
+  // cycles between two starts of one engine
+  localparam int ENGINE_CYCLES = 8;
+
+  // A veto_off write registered at edge w reaches the result of a record registered at
+  // w - 36 or later, whose result is registered at w + 2 or later.
+  localparam int VETO_REACH = 36;
+
   typedef struct {
     int cycle;
     int stream;
@@ -51,12 +58,16 @@
   } record_t;
 
   // Origin is the cycle of the record or request. A reset marks the words that it may take
-  // as droppable, and those that a link reset must have taken as forbidden.
+  // as droppable, and those that a link reset must have taken as forbidden. A track word
+  // whose dispatch waited may show either veto bit after a late veto_off write.
   typedef struct {
     bit [39:0] word;
     int origin;
     bit droppable;
     bit forbidden;
+    bit fast;
+    bit waited;
+    bit either_veto;
   } word_t;
 
   function automatic int drop_count(int n);
@@ -120,6 +131,7 @@
     // configuration registers
     bit [11:0] tot_max;
     bit [11:0] beta_scale;
+    bit veto_off;
     bit [4:0] min_hits;
     bit [13:0] mean_threshold;
     bit [STREAMS-1:0] stream_enable;
@@ -186,6 +198,7 @@
     int clear_cycle [$];
     bit [6:0] clear_tag [$];
     int last_dispatch;
+    int engine_dispatch [3];
     int dispatch_count;
     int records_taken;
 
@@ -218,6 +231,7 @@
     function void reset_hit();
       tot_max = 12'd4095;
       beta_scale = 12'd256;
+      veto_off = 0;
       min_hits = 5'd4;
       mean_threshold = 14'd4096;
       stream_enable = '1;
@@ -274,6 +288,8 @@
       clear_cycle.delete();
       clear_tag.delete();
       last_dispatch = -1000;
+      for (int e = 0; e < 3; e++)
+        engine_dispatch[e] = -1000;
       dispatch_count = 0;
       records_taken = 0;
       fifo_used = 0;
@@ -312,7 +328,7 @@
       case (addr)
         7'h00: return 16'hDED0 + 16'(engines);
         7'h01: return 16'(tot_max);
-        7'h02: return 16'(beta_scale);
+        7'h02: return {veto_off, 3'd0, beta_scale};
         7'h03: return 16'(min_hits);
         7'h04: return 16'(mean_threshold);
         7'h05: return 16'(stream_enable);
@@ -345,7 +361,10 @@
       end
       case (addr)
         7'h01: tot_max = data[11:0];
-        7'h02: beta_scale = data[11:0];
+        7'h02: begin
+          beta_scale = data[11:0];
+          veto_off = data[15];
+        end
         7'h03: min_hits = data[4:0];
         7'h04: mean_threshold = data[13:0];
         7'h05: stream_enable = data[STREAMS-1:0];
@@ -590,25 +609,50 @@
 
     // track queue and dispatch
 
+    // The veto bit takes veto_off when the engine's result is registered. The model knows
+    // that edge only for a dispatch that did not wait: in the cycle in which its record's
+    // window elapsed, to a free engine, with the link running.
     function void make_track(record_t record, int cycle);
       bit [13:0] charges [$];
       int n;
+      int engine;
       bit [13:0] mean;
-      bit fast;
       bit flag;
+      word_t track;
       n = slot_count[record.tag];
       for (int i = 0; i < n; i++)
         charges.push_back(slot_charge[record.tag][i]);
       mean = truncated_mean(charges);
-      fast = (longint'(record.path) * 16) > (longint'(beta_scale) * longint'(record.station_time));
-      flag = !fast && n >= int'(min_hits) && mean > mean_threshold;
-      track_words.push_back('{track_word(record.tag, fast, flag, slot_overflow[record.tag], n,
-                                         slot_lost[record.tag], mean), record.arrival, new_droppable, 1'b0});
+      track.fast = (longint'(record.path) * 16) > (longint'(beta_scale) * longint'(record.station_time));
+      flag = !track.fast && n >= int'(min_hits) && mean > mean_threshold;
+      engine = dispatch_count % engines;
+      track.waited = cycle != record.arrival + WINDOW || cycle - engine_dispatch[engine] < ENGINE_CYCLES
+                     || link_stopped;
+      track.word = track_word(record.tag, track.fast && !veto_off, flag, slot_overflow[record.tag], n,
+                              slot_lost[record.tag], mean);
+      track.origin = record.arrival;
+      track.droppable = new_droppable;
+      track.forbidden = 0;
+      track.either_veto = 0;
+      track_words.push_back(track);
       clear_slot(record.tag);
       last_dispatch = cycle;
+      engine_dispatch[engine] = cycle;
       dispatch_count++;
     endfunction
 
+    // a veto_off write registered at edge w, over the track words already made
+    function void reach_tracks(int cycle);
+      foreach (track_words[i]) begin
+        bit veto;
+        veto = track_words[i].fast && !veto_off;
+        if (track_words[i].origin >= cycle - VETO_REACH)
+          track_words[i].word[30] = veto;
+        else if (track_words[i].waited && track_words[i].word[30] != veto)
+          track_words[i].either_veto = 1;
+      end
+    endfunction
+
     function void dispatch_edge(int cycle);
       while (clear_cycle.size() > 0 && clear_cycle[0] <= cycle) begin
         void'(clear_cycle.pop_front());
@@ -649,7 +693,8 @@
         error_drop_count = saturate(error_drop_count, 1);
         return;
       end
-      error_words.push_back('{error_word(record.tag), cycle, new_droppable, side_lost(cycle)});
+      error_words.push_back('{word: error_word(record.tag), origin: cycle, droppable: new_droppable,
+                              forbidden: side_lost(cycle), default: 1'b0});
     endfunction
 
     function bit side_lost(int cycle);
@@ -676,13 +721,16 @@
       addr = data[22:16];
       if (!data[23]) begin
         write_register(addr, data[15:0]);
+        if (addr == 7'h02)
+          reach_tracks(cycle);
         return;
       end
       if (side_blocked(readback_held)) begin
         readback_drop_count = saturate(readback_drop_count, 1);
         return;
       end
-      readback_words.push_back('{readback_word(addr, read_register(addr)), cycle, new_droppable, side_lost(cycle)});
+      readback_words.push_back('{word: readback_word(addr, read_register(addr)), origin: cycle,
+                                 droppable: new_droppable, forbidden: side_lost(cycle), default: 1'b0});
     endfunction
 
     // One clk_hit edge with the words that the input registers take at it. Edges are paired
@@ -708,6 +756,13 @@
         take_record(cycle, trk_data);
     endfunction
 
+    function bit agrees(word_t expected, bit [39:0] word);
+      bit [39:0] free;
+      free = '0;
+      free[30] = expected.either_veto;
+      return (expected.word | free) == (word | free);
+    endfunction
+
     // Words that a reset may have taken are skipped in order. List 0 holds track words,
     // 1 readback words and 2 error words.
     function bit take_expected(int list, bit [39:0] word, output word_t found, output int skipped);
@@ -721,7 +776,7 @@
           1: head = readback_words.pop_front();
           default: head = error_words.pop_front();
         endcase
-        if (head.word == word) begin
+        if (agrees(head, word)) begin
           found = head;
           return 1;
         end
diff -ru a/tb/dedx_trigger_tb.sv b/tb/dedx_trigger_tb.sv
--- a/tb/dedx_trigger_tb.sv
+++ b/tb/dedx_trigger_tb.sv
@@ -590,6 +590,17 @@
       plan.fail($sformatf("track word %h of tag %0d, expected mean %0d and flag %b", track_seen[tag], tag, mean, flag));
   endfunction
 
+  // a fast track without hits, and its veto bit once its word is out
+  task automatic check_fast_track(bit veto);
+    int at;
+    bit [6:0] tag;
+    at = plan.free_record_slot(cycle + 4);
+    tag = plan.take_tag(at);
+    plan.put_record(at, tag, 16'd3000, 16'd10);
+    drain();
+    expect_track(tag, 0, veto);
+  endtask
+
   // the model's word for the read decoded at edge at, before the link takes it
   function automatic void expect_readback(int at, bit [15:0] value);
     foreach (model.readback_words[i])
@@ -1067,6 +1078,57 @@
     enable_register();
     enable_timing();
     masked_config_noise();
+
+    // veto_off
+    veto_register();
+    veto_timing();
+  endtask
+
+  // beta_scale and veto_off share 0x02. Each write is read back in the cycle after it, and
+  // bits 14 to 12 read 0.
+  task automatic veto_register();
+    bit [15:0] values [$];
+    values = '{16'h8100, 16'h7ABC, 16'hF123, 16'h0FFF, 16'hFFFF, 16'h8000};
+    repeat (6)
+      values.push_back(16'($urandom));
+    values.push_back(16'h0100);
+    foreach (values[i]) begin
+      int at;
+      at = plan.plan_write(7'h02, values[i], cycle + 3);
+      plan.put_config(at + 1, 1'b1, 7'h02, 16'($urandom));
+      advance_to(at + 1);
+      expect_readback(at + 1, values[i] & 16'h8FFF);
+    end
+    drain();
+  endtask
+
+  // A veto_off write at w between two fast tracks without hits, whose records come two
+  // cycles apart and are dispatched as their windows end. The records of w - 38 and w - 37
+  // keep the old value, because their results are registered at w and at w + 1, the edge
+  // that stores the write. Those of w - 36 and w - 35 take the new one. Each pair is tried
+  // with the veto switched off and on again.
+  task automatic veto_timing();
+    bit [6:0] tags [4][2];
+    bit vetoed [4][2];
+    for (int k = 0; k < 4; k++) begin
+      int w;
+      bit veto_off;
+      veto_off = k % 2 == 0;
+      w = cycle + 60;
+      plan.put_config(w, 1'b0, 7'h02, {veto_off, 15'd256});
+      for (int j = 0; j < 2; j++) begin
+        int record_at;
+        record_at = w - (k < 2 ? 38 : 37) + 2 * j;
+        tags[k][j] = plan.take_tag(record_at);
+        plan.put_record(record_at, tags[k][j], 16'(3000 + 10 * k + j), 16'd10);
+        vetoed[k][j] = j == 0 ? veto_off : !veto_off;
+      end
+      drain();
+    end
+    foreach (tags[k, j])
+      expect_track(tags[k][j], 0, vetoed[k][j]);
+    read_expect(7'h02, 16'd256);
+    drain();
   endtask
 
   // Every value of stream_enable with random unused bits, read back in the cycle after its
@@ -1498,6 +1560,38 @@
     end
     drain();
 
+    // A track with a mean above the threshold, slow at the limit, fast just above it and
+    // fast with a station time of 0. With veto_off the fast ones carry no veto and are
+    // still not flagged.
+    for (int veto_off = 1; veto_off >= 0; veto_off--) begin
+      bit [6:0] tags [3];
+      bit [15:0] paths [3];
+      bit [15:0] times [3];
+      bit [13:0] charges [$];
+      bit [13:0] mean;
+      paths = '{16'd1600, 16'd1601, 16'd65535};
+      times = '{16'd100, 16'd100, 16'd0};
+      write_register(7'h02, {1'(veto_off), 15'd256});
+      advance(10);
+      for (int h = 0; h < 8; h++)
+        charges.push_back(model.convert(h % 4, 12'(h < 3 ? 4000 : h == 7 ? 2005 : 2000)));
+      mean = truncated_mean(charges);
+      for (int k = 0; k < 3; k++) begin
+        at = cycle + 4;
+        tags[k] = plan.take_tag(at);
+        for (int h = 0; h < 8; h++)
+          plan.plan_hit(h % 4, plan.auto_wire(h % 4), at + 2 * (h / 4), at + 2 * (h / 4) + 1, tags[k], 16'($urandom),
+                        16'(h < 3 ? 4000 : h == 7 ? 2005 : 2000));
+        plan.put_record(at + 6, tags[k], paths[k], times[k]);
+        advance(10);
+      end
+      drain();
+      for (int k = 0; k < 3; k++) begin
+        expect_track(tags[k], 8, k > 0 && veto_off == 0);
+        expect_result(tags[k], mean, k == 0);
+      end
+    end
+
     // 20 hits on every tag, so that each slot's overflow flag waits for its dispatch
     advance(TAG_REUSE);
     at = cycle + 4;
@@ -2955,6 +3049,40 @@
     test_mode_phase();
     test_mode_exits();
     first_word_mask();
+    veto_across_resets();
+  endtask
+
+  // veto_off is kept over a link reset, and a write taken while the link side is held stays.
+  // A hit reset clears it, and a write presented while the hit reset is asserted is lost.
+  task automatic veto_across_resets();
+    drain();
+    write_register(7'h02, 16'h8100);
+    check_fast_track(1'b0);
+
+    // link reset alone
+    advance(1);
+    pulse_reset(1'b0, 1'b1);
+    advance(20);
+    read_expect(7'h02, 16'h8100);
+    check_fast_track(1'b0);
+
+    // write during a link reset
+    write_register(7'h02, 16'h0100);
+    check_fast_track(1'b1);
+    advance(1);
+    plan.put_config(cycle + 3, 1'b0, 7'h02, 16'h8140);
+    pulse_reset(1'b0, 1'b1);
+    advance(20);
+    read_expect(7'h02, 16'h8140);
+    check_fast_track(1'b0);
+
+    // write during a hit reset
+    advance(1);
+    plan.put_config(cycle + 3, 1'b0, 7'h02, 16'h8100);
+    pulse_reset(1'b1, 1'b0);
+    wait_ready();
+    read_expect(7'h02, 16'h0100);
+    check_fast_track(1'b1);
   endtask
 
   // After a hit reset every stream is enabled. A write of 0x2 in the first word taken (edge
@@ -2994,14 +3122,15 @@
   endtask
 
 
-  // a reset started in each cycle of one readback word's trip through the FIFO
+  // a reset started in each cycle of one readback word's trip through the FIFO, with
+  // veto_off set by every other value
   task automatic test_reset_sweep();
     for (int kind = 0; kind < 3; kind++)
       for (int offset = -1; offset <= 9; offset++) begin
         int read_at;
         int first_read;
         bit [15:0] value;
-        value = 16'(100 + 16 * kind + offset + 1);
+        value = 16'(100 + 16 * kind + offset + 1) | (offset % 2 == 0 ? 16'h8000 : 16'h0000);
         write_register(7'h02, value);
         read_at = plan.plan_read(7'h02, cycle + 3);
         advance_to(read_at + offset - 1);
@@ -3029,10 +3158,26 @@
         drain();
       end
     reset_on_write();
+    veto_reset_on_write();
     read_counters();
     drain();
   endtask
 
+  // The same with a write that sets veto_off: after the reset 0x02 reads 256 and a fast
+  // track carries the veto.
+  task automatic veto_reset_on_write();
+    for (int late = 0; late < 2; late++) begin
+      int at;
+      at = plan.plan_write(7'h02, 16'h8123, cycle + 3);
+      advance_to(at + late);
+      #((0.3 * hit_period - 2.0) * 1ns);
+      pulse_reset(1'b1, 1'b0);
+      wait_ready();
+      read_expect(7'h02, 16'd256);
+      check_fast_track(1'b1);
+    end
+  endtask
+
   // A hit reset asserted in the cycle that registers a stream_enable write of 0x6, and in
   // the cycle after it. Either way every stream is enabled after the reset, and a hit on each
   // stream gives a track word with one hit.
