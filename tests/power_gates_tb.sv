module power_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 4;
  localparam int BANKS = 4;
  localparam int QUEUES = STREAMS * BANKS;
  localparam int TAGS = 128;
  localparam int PORTS = 16;
  localparam real LINK_RATIO = 15.593 / 12.475;
  localparam real RESET_NS = 124.7;
  localparam real SCAN_PERIOD = 40.0;
  localparam int FIRST_SWEEP_EDGE = 3;
  localparam int ACCEPT_EDGE = 258;
  localparam int ALLOCATION_CYCLE = 7;
  localparam int QUEUE_CYCLE = 8;
  localparam int WINDOW = 23;
  localparam int LONG_IDLE = 200;
  localparam int SHIFT_PULSES = 24;
  localparam int ERROR_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  // register defaults
  localparam int BETA_SCALE = 256;
  localparam int MIN_HITS = 4;
  localparam int MEAN_THRESHOLD = 4096;

  logic clk_hit = 1'b0;
  logic clk_lnk = 1'b0;
  logic rst_hit_n = 1'b1;
  logic rst_lnk_n = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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
    .scan_in    (8'h00),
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
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("BENCH FAIL %s (cycle %0d, %0.3f ns)", text, cycle, $realtime / 1.0ns);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // clocks
  real hit_period = 12.475;
  real link_period = 15.593;

  initial begin
    void'($value$plusargs("period_ns=%f", hit_period));
    link_period = hit_period * LINK_RATIO;
    forever begin
      #(hit_period / 2.0 * 1ns);
      clk_hit = ~clk_hit;
    end
  end

  initial begin
    #(5.3ns);
    forever begin
      #(link_period / 2.0 * 1ns);
      clk_lnk = ~clk_lnk;
    end
  end

  // stimulus by the clk_hit edge that takes each word
  bit hold_pins = 1'b1;
  logic [31:0] word_plan [STREAMS][int];
  logic [38:0] record_plan [int];
  int last_planned = 0;

  always @(posedge clk_hit) begin
    cycle = cycle + 1;
    #1ns;
    if (!hold_pins)
      drive(cycle + 1);
  end

  task automatic drive(int next);
    for (int s = 0; s < STREAMS; s++) begin
      hit_valid[s] = word_plan[s].exists(next);
      hit_data[s] = hit_valid[s] ? word_plan[s][next] : $urandom;
      if (hit_valid[s])
        word_plan[s].delete(next);
    end
    trk_valid = record_plan.exists(next);
    trk_data = trk_valid ? record_plan[next] : {$urandom, $urandom};
    if (trk_valid)
      record_plan.delete(next);
  endtask

  task automatic idle_pins();
    hit_valid = '0;
    trk_valid = 1'b0;
  endtask

  task automatic advance(int cycles);
    repeat (cycles) @(posedge clk_hit);
    #2ns;
  endtask

  task automatic advance_to(int target);
    while (cycle < target)
      advance(1);
  endtask

  // the controllers see the pins through two flops of each PLL clock
  task automatic settle();
    #(8.0 * link_period * 1ns);
  endtask

  // planned hits, records and their trigger words
  int hit_stream [$];
  int hit_done [$];
  bit [6:0] hit_tag [$];
  int hit_charge [$];
  bit [6:0] record_tags [$];
  int record_edge [bit [6:0]];
  bit [39:0] expected_track [bit [6:0]];
  bit [39:0] expected_readback [$];
  int next_wire [STREAMS] = '{default: 0};
  int next_tag = 0;
  int mean_threshold = MEAN_THRESHOLD;

  function automatic bit [31:0] edge_word(int wire_number, bit leading, bit [15:0] stamp, bit [6:0] tag);
    return {8'(wire_number), leading, stamp, tag};
  endfunction

  function automatic bit [31:0] config_word(bit read, bit [6:0] address, bit [15:0] data);
    return {8'd255, read, address, data};
  endfunction

  function automatic bit [1:0] bank_hash(bit [6:0] tag);
    return tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ {1'b0, tag[6]};
  endfunction

  function automatic bit [6:0] take_tag();
    next_tag++;
    return 7'(next_tag);
  endfunction

  // the next unused tag whose first hit goes to the given bank
  function automatic bit [6:0] take_tag_in_bank(bit [1:0] bank);
    do
      next_tag++;
    while (bank_hash(7'(next_tag)) != bank);
    return 7'(next_tag);
  endfunction

  function automatic void put_word(int stream, int at, bit [31:0] word);
    if (at <= cycle + 1 || word_plan[stream].exists(at))
      fail($sformatf("stream %0d cannot take a word at edge %0d", stream, at));
    word_plan[stream][at] = word;
    if (at > last_planned)
      last_planned = at;
  endfunction

  // The default curve is the identity, so the charge of a hit is its ToT.
  function automatic void plan_hit(int stream, bit [6:0] tag, int lead_at, int trail_at, int tot);
    int wire_number;
    bit [15:0] stamp;
    wire_number = next_wire[stream];
    next_wire[stream] = (wire_number + 1) % 200;
    stamp = 16'($urandom);
    put_word(stream, lead_at, edge_word(wire_number, 1'b1, stamp, tag));
    put_word(stream, trail_at, edge_word(wire_number, 1'b0, stamp + 16'(tot), tag));
    hit_stream.push_back(stream);
    hit_done.push_back(lead_at > trail_at ? lead_at : trail_at);
    hit_tag.push_back(tag);
    hit_charge.push_back(tot);
  endfunction

  function automatic bit [39:0] track_word(bit [6:0] tag, int charges [$], bit [15:0] path, bit [15:0] station_time);
    int n;
    int dropped;
    int kept;
    longint sum;
    longint mean;
    bit fast;
    bit flag;
    n = charges.size();
    charges.rsort();
    dropped = (5 * n + 8) >> 4;
    kept = n - dropped;
    sum = 0;
    for (int i = dropped; i < n; i++)
      sum += charges[i];
    mean = 0;
    if (kept > 0)
      mean = (sum * ((65536 + kept - 1) / kept)) >> 16;
    if (mean > 16383)
      mean = 16383;
    fast = longint'(path) * 16 > longint'(BETA_SCALE) * longint'(station_time);
    flag = !fast && n >= MIN_HITS && mean > mean_threshold;
    return {2'b01, tag, fast, flag, 1'b0, 5'(n), 1'b0, 8'd0, 14'(mean)};
  endfunction

  function automatic void plan_record(int at, bit [6:0] tag, bit [15:0] path, bit [15:0] station_time);
    int charges [$];
    if (at <= cycle + 1 || record_plan.exists(at))
      fail($sformatf("no room for the record of tag %0d at edge %0d", tag, at));
    foreach (hit_tag[k])
      if (hit_tag[k] == tag)
        charges.push_back(hit_charge[k]);
    record_plan[at] = {tag, path, station_time};
    record_edge[tag] = at;
    record_tags.push_back(tag);
    expected_track[tag] = track_word(tag, charges, path, station_time);
    if (at > last_planned)
      last_planned = at;
  endfunction

  // Hit h goes to stream h mod 4 in the two cycles from first + 2 (h / 4), trailing edge
  // first for odd h, and the record follows the last edge.
  function automatic int plan_track(bit [6:0] tag, int first, int tots [$], bit [15:0] path, bit [15:0] station_time);
    int last;
    last = first;
    foreach (tots[h]) begin
      int lead_at;
      lead_at = first + 2 * (h / STREAMS);
      if (h % 2 == 0)
        plan_hit(h % STREAMS, tag, lead_at, lead_at + 1, tots[h]);
      else
        plan_hit(h % STREAMS, tag, lead_at + 1, lead_at, tots[h]);
      last = lead_at + 1;
    end
    plan_record(last + 1, tag, path, station_time);
    return last + 1;
  endfunction

  function automatic void plan_config(int at, bit read, bit [6:0] address, bit [15:0] data);
    put_word(0, at, config_word(read, address, data));
    if (read)
      expected_readback.push_back({2'b10, address, 15'd0, data});
  endfunction

  // index of a hit in its slot: hits of a tag by completing edge, then in stream order
  function automatic int hit_index(int k);
    int index;
    index = 0;
    foreach (hit_tag[j])
      if (hit_tag[j] == hit_tag[k] && (hit_done[j] < hit_done[k] || (hit_done[j] == hit_done[k] && hit_stream[j] < hit_stream[k])))
        index++;
    return index;
  endfunction

  function automatic int hits_allocated(bit [6:0] tag, int at);
    int count;
    count = 0;
    foreach (hit_tag[k])
      if (hit_tag[k] == tag && hit_done[k] + ALLOCATION_CYCLE <= at)
        count++;
    return count > 16 ? 16 : count;
  endfunction

  // trigger words
  bit checking = 1'b0;
  bit [39:0] words_seen [$];

  always @(negedge clk_lnk) begin
    if (checking) begin
      if (trg_valid === 1'b1)
        words_seen.push_back(trg_data);
      else if (trg_valid !== 1'b0 || trg_data !== '0)
        fail($sformatf("trg_valid %b with trg_data %h", trg_valid, trg_data));
    end
  end

  function automatic int words_of_type(bit [1:0] kind);
    int count;
    count = 0;
    foreach (words_seen[i])
      if (words_seen[i][39:38] == kind)
        count++;
    return count;
  endfunction

  // every planned word taken, then every expected trigger word in order
  task automatic drain();
    int limit;
    int track_position;
    int readback_position;
    limit = last_planned + 600;
    advance_to(last_planned + 1);
    while (cycle < limit && (words_of_type(2'b01) < record_tags.size() || words_of_type(2'b10) < expected_readback.size()))
      advance(1);
    advance(40);
    track_position = 0;
    readback_position = 0;
    foreach (words_seen[i]) begin
      bit [39:0] word;
      word = words_seen[i];
      case (word[39:38])
        2'b01: begin
          if (track_position >= record_tags.size())
            fail($sformatf("track word %h beyond the %0d records", word, record_tags.size()));
          else if (word !== expected_track[record_tags[track_position]])
            fail($sformatf("track word %h, expected %h for tag %0d", word, expected_track[record_tags[track_position]],
                           record_tags[track_position]));
          track_position++;
        end
        2'b10: begin
          if (readback_position >= expected_readback.size())
            fail($sformatf("readback word %h beyond the %0d reads", word, expected_readback.size()));
          else if (word !== expected_readback[readback_position])
            fail($sformatf("readback word %h, expected %h", word, expected_readback[readback_position]));
          readback_position++;
        end
        default: fail($sformatf("trigger word %h", word));
      endcase
    end
    if (track_position < record_tags.size())
      fail($sformatf("%0d of %0d track words", track_position, record_tags.size()));
    if (readback_position < expected_readback.size())
      fail($sformatf("%0d of %0d readback words", readback_position, expected_readback.size()));
    $display("drain at cycle %0d: %0d track words, %0d readback words", cycle, track_position, readback_position);
    words_seen.delete();
    record_tags.delete();
    expected_readback.delete();
  endtask

  // SRAM ports: pairing writes, pairing reads, bank writes, bank reads
  // The pairing read ports keep the plain clock, so they rise on every clk_hit edge.
  localparam logic [PORTS-1:0] PLAIN_CLOCK = 16'h00F0;

  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] port_select;
  string port_name [PORTS];

`define SRAM_PORT(index, memory, clock_pin, select_pin) \
  assign port_clock[index] = dut.memory.u_sram.clock_pin; \
  assign port_select[index] = !dut.memory.u_sram.select_pin; \
  initial port_name[index] = `"memory.clock_pin`";

  `SRAM_PORT(0, u_pair_ram_0, clk0, csb0)
  `SRAM_PORT(1, u_pair_ram_1, clk0, csb0)
  `SRAM_PORT(2, u_pair_ram_2, clk0, csb0)
  `SRAM_PORT(3, u_pair_ram_3, clk0, csb0)
  `SRAM_PORT(4, u_pair_ram_0, clk1, csb1)
  `SRAM_PORT(5, u_pair_ram_1, clk1, csb1)
  `SRAM_PORT(6, u_pair_ram_2, clk1, csb1)
  `SRAM_PORT(7, u_pair_ram_3, clk1, csb1)
  `SRAM_PORT(8, u_hit_ram_0, clk0, csb0)
  `SRAM_PORT(9, u_hit_ram_1, clk0, csb0)
  `SRAM_PORT(10, u_hit_ram_2, clk0, csb0)
  `SRAM_PORT(11, u_hit_ram_3, clk0, csb0)
  `SRAM_PORT(12, u_hit_ram_0, clk1, csb1)
  `SRAM_PORT(13, u_hit_ram_1, clk1, csb1)
  `SRAM_PORT(14, u_hit_ram_2, clk1, csb1)
  `SRAM_PORT(15, u_hit_ram_3, clk1, csb1)

`undef SRAM_PORT

  int rises [PORTS];

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    always @(posedge port_clock[i])
      rises[i]++;
  end

  // crossbar entries as {tag, word, half, charge}, and slot state as {count, overflow, lost}
  logic [22:0] entry_now [QUEUES][2];
  logic [6:0] slot_now [TAGS];

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_probe
    for (genvar e = 0; e < 2; e++) begin : g_entry_probe
      assign entry_now[q][e] = dut.u_write_crossbar.entry[q][e];
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_slot_probe
    assign slot_now[t] = {dut.u_slot_allocator.slot_count[t], dut.u_slot_allocator.slot_overflow[t],
                          dut.u_slot_allocator.slot_lost[t]};
  end

  // Every clk_hit cycle is sampled at the falling edge, where the selects and enables for
  // the next rising edge are settled. A sample compares what the rising edge in between did
  // with what the previous sample had set up.
  bit monitoring = 1'b0;
  bit baseline = 1'b0;
  bit reset_crossed = 1'b0;
  bit sweep_watch = 1'b0;
  int release_cycle = 0;
  int accept_edge = 1 << 30;

  int seen_rises [PORTS];
  logic [PORTS-1:0] select_before;
  int idle_run [PORTS];
  int selected_cycles [PORTS];
  int long_idle_wakes [PORTS];
  int first_selected [PORTS];

  logic [22:0] entry_before [QUEUES][2];
  logic [QUEUES-1:0] enqueue_before;
  logic [22:0] incoming_before [STREAMS];
  logic [6:0] slot_before [TAGS];
  logic [TAGS-1:0] slot_touch_before;

  bit [6:0] watched [$];
  int cycles_checked = 0;
  int enqueues_checked = 0;
  int watched_hits_checked = 0;

  always @(negedge rst_hit_n)
    reset_crossed = 1'b1;

  always @(negedge clk_hit) begin
    if (monitoring) begin
      if (baseline && !reset_crossed) begin
        cycles_checked++;
        check_ports();
        check_entries();
        check_slots();
        check_watched();
      end
      take_sample();
      baseline = 1'b1;
    end else begin
      baseline = 1'b0;
    end
    reset_crossed = 1'b0;
  end

  function automatic void clear_port_counts();
    for (int i = 0; i < PORTS; i++) begin
      idle_run[i] = 0;
      selected_cycles[i] = 0;
      long_idle_wakes[i] = 0;
      first_selected[i] = -1;
    end
  endfunction

  function automatic void take_sample();
    for (int i = 0; i < PORTS; i++)
      seen_rises[i] = rises[i];
    select_before = port_select;
    entry_before = entry_now;
    for (int s = 0; s < STREAMS; s++)
      incoming_before[s] = {dut.alloc_tag[7 * s +: 7], dut.alloc_index[4 * s + 3], dut.alloc_index[4 * s + 2],
                            dut.alloc_charge[14 * s +: 14]};
    for (int q = 0; q < QUEUES; q++)
      enqueue_before[q] = dut.alloc_valid[q / BANKS] === 1'b1 && dut.alloc_bank[2 * (q / BANKS) +: 2] == 2'(q % BANKS);
    slot_before = slot_now;
    slot_touch_before = '0;
    for (int s = 0; s < STREAMS; s++)
      if (dut.u_slot_allocator.hit_valid[s] === 1'b1)
        slot_touch_before[dut.u_slot_allocator.hit_tag[7 * s +: 7]] = 1'b1;
    for (int k = 0; k < 2; k++)
      if (dut.clear_valid[k] === 1'b1)
        slot_touch_before[dut.clear_tag[7 * k +: 7]] = 1'b1;
  endfunction

  // a gated port's clock pin rises in exactly the cycles that select it, a plain one in every cycle
  function automatic void check_ports();
    int edge_number;
    edge_number = cycle - release_cycle;
    for (int i = 0; i < PORTS; i++) begin
      int edges;
      edges = rises[i] - seen_rises[i];
      if (PLAIN_CLOCK[i]) begin
        if (edges != 1)
          fail($sformatf("%s: %0d clock edges in a cycle, expected 1 on the plain clock", port_name[i], edges));
      end else if ($isunknown(select_before[i]))
        fail($sformatf("%s: select unknown before edge %0d", port_name[i], edge_number));
      else if (edges != int'(select_before[i]))
        fail($sformatf("%s: %0d clock edges in a cycle %s, %0d cycles after the last selected one",
                       port_name[i], edges, select_before[i] ? string'("selected") : string'("not selected"), idle_run[i]));
      if (select_before[i] === 1'b1) begin
        selected_cycles[i]++;
        if (idle_run[i] >= LONG_IDLE)
          long_idle_wakes[i]++;
        if (first_selected[i] < 0)
          first_selected[i] = edge_number;
        idle_run[i] = 0;
      end else begin
        idle_run[i]++;
      end
    end

    // pairing sweep after the release
    if (sweep_watch) begin
      for (int i = 0; i < STREAMS; i++)
        if (edge_number >= FIRST_SWEEP_EDGE && select_before[i] !== 1'b1)
          fail($sformatf("%s: select %b at edge %0d of the sweep", port_name[i], select_before[i], edge_number));
      if (edge_number >= ACCEPT_EDGE)
        sweep_watch = 1'b0;
    end
  endfunction

  // a queue entry takes a hit only at the edge that queues one into it
  function automatic void check_entries();
    for (int q = 0; q < QUEUES; q++) begin
      int changed;
      bit taken;
      changed = 0;
      taken = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (entry_now[q][e] !== entry_before[q][e])
          changed++;
        if (entry_now[q][e] === incoming_before[q / BANKS] && entry_before[q][e] !== incoming_before[q / BANKS])
          taken = 1'b1;
      end
      if (!enqueue_before[q] && changed > 0)
        fail($sformatf("crossbar queue %0d (stream %0d, bank %0d): entry changed without a hit queued, %h %h",
                       q, q / BANKS, q % BANKS, entry_now[q][0], entry_now[q][1]));
      if (enqueue_before[q])
        enqueues_checked++;
      if (enqueue_before[q] && (!taken || changed != 1))
        fail($sformatf("crossbar queue %0d: hit %h queued, entries %h %h", q, incoming_before[q / BANKS],
                       entry_now[q][0], entry_now[q][1]));
    end
  endfunction

  function automatic void check_slots();
    for (int t = 0; t < TAGS; t++)
      if (slot_now[t] !== slot_before[t] && !slot_touch_before[t])
        fail($sformatf("slot %0d changed from %h to %h without a hit or clear of its tag", t, slot_before[t], slot_now[t]));
  endfunction

  // The count of a watched tag steps at the edge that starts the hit's allocation cycle, and
  // the hit is in its crossbar queue from the next edge.
  function automatic void check_watched();
    foreach (watched[w]) begin
      bit [6:0] tag;
      int count;
      int expected;
      tag = watched[w];
      count = int'(slot_now[tag][6:2]);
      expected = hits_allocated(tag, cycle);
      if (cycle <= record_edge[tag] + WINDOW) begin
        if (count != expected)
          fail($sformatf("slot %0d: count %0d after edge %0d, expected %0d", tag, count, cycle, expected));
      end else if (count != expected && count != 0) begin
        fail($sformatf("slot %0d: count %0d after its window, expected %0d or 0", tag, count, expected));
      end
    end
    foreach (hit_tag[k]) begin
      bit watch;
      watch = 1'b0;
      foreach (watched[w])
        watch |= watched[w] == hit_tag[k];
      if (watch && hit_done[k] + QUEUE_CYCLE == cycle) begin
        int index;
        int queue;
        bit [22:0] expected_entry;
        bit found;
        index = hit_index(k);
        queue = hit_stream[k] * BANKS + (index + int'(bank_hash(hit_tag[k]))) % BANKS;
        expected_entry = {hit_tag[k], 1'(index >> 3), 1'(index >> 2), 14'(hit_charge[k])};
        found = 1'b0;
        for (int e = 0; e < 2; e++)
          found |= entry_now[queue][e] === expected_entry && entry_before[queue][e] !== expected_entry;
        watched_hits_checked++;
        if (!found)
          fail($sformatf("hit %0d of tag %0d (stream %0d, edge %0d) not taken into queue %0d at edge %0d: %h %h",
                         index, hit_tag[k], hit_stream[k], hit_done[k], queue, cycle, entry_now[queue][0], entry_now[queue][1]));
      end
    end
  endfunction

  // resets

  // both resets, asserted before the falling edge so that the cycle's sample sees them
  task automatic reset_block();
    @(posedge clk_hit);
    #(0.3 * hit_period * 1ns);
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    monitoring = 1'b1;
    #(RESET_NS * 1ns);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    release_cycle = cycle;
    accept_edge = cycle + ACCEPT_EDGE;
    sweep_watch = 1'b1;
    mean_threshold = MEAN_THRESHOLD;
    clear_port_counts();
  endtask

  // A two-state simulator starts the synchronized resets low without a falling edge, so
  // both resets are pulsed once before the reset of minimum length.
  task automatic power_up();
    #(1ns);
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #((RESET_NS - 1.0) * 1ns);
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    #(4.0 * link_period * 1ns);
    hold_pins = 1'b0;
    reset_block();
    checking = 1'b1;
  endtask

  // test modes, entered and left as the test protocol gives
  task automatic enter_shift();
    monitoring = 1'b0;
    checking = 1'b0;
    hold_pins = 1'b1;
    idle_pins();
    settle();
    test_mode = 1'b1;
    settle();
    scan_en = 1'b1;
    settle();
  endtask

  task automatic leave_shift();
    test_mode = 1'b0;
    settle();
    scan_en = 1'b0;
    settle();
    hold_pins = 1'b0;
  endtask

  function automatic void report_ports();
    for (int i = 0; i < PORTS; i++)
      $display("%s: %0d cycles selected, first at edge %0d after the release, %0d wakes after %0d idle cycles",
               port_name[i], selected_cycles[i], first_selected[i], long_idle_wakes[i], LONG_IDLE);
  endfunction

  // every port used, and every gated port woken after a long idle stretch
  function automatic void check_port_coverage(bit wakes);
    for (int i = 0; i < PORTS; i++) begin
      if (selected_cycles[i] == 0)
        fail($sformatf("%s never selected", port_name[i]));
      if (wakes && !PLAIN_CLOCK[i] && long_idle_wakes[i] == 0)
        fail($sformatf("%s never woken after %0d idle cycles", port_name[i], LONG_IDLE));
    end
  endfunction

  // cases

  // In shift every gate passes scan_clk and the plain clocks are scan_clk, so each pin is
  // low and high with it and rises once a pulse, and clk_hit no longer reaches it.
  task automatic check_shift_clocks();
    int start_rises [PORTS];
    enter_shift();
    start_rises = rises;
    repeat (SHIFT_PULSES) begin
      #(SCAN_PERIOD / 4.0 * 1ns);
      for (int i = 0; i < PORTS; i++)
        if (port_clock[i] !== 1'b0)
          fail($sformatf("%s is %b while scan_clk is low in shift", port_name[i], port_clock[i]));
      #(SCAN_PERIOD / 4.0 * 1ns);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4.0 * 1ns);
      for (int i = 0; i < PORTS; i++)
        if (port_clock[i] !== 1'b1)
          fail($sformatf("%s is %b while scan_clk is high in shift", port_name[i], port_clock[i]));
      #(SCAN_PERIOD / 4.0 * 1ns);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2.0 * 1ns);
    for (int i = 0; i < PORTS; i++)
      if (rises[i] - start_rises[i] != SHIFT_PULSES)
        fail($sformatf("%s rose %0d times in %0d scan_clk pulses", port_name[i], rises[i] - start_rises[i], SHIFT_PULSES));
    $display("shift: %0d scan_clk pulses checked on %0d SRAM clock pins", SHIFT_PULSES, PORTS);
    leave_shift();
  endtask

  task automatic test_sram_clocks();
    int at;
    bit [6:0] tag;
    bit [1:0] bank;

    // a track from the first accepted edge, then a long idle stretch
    at = plan_track(take_tag(), accept_edge, '{100, 200, 300, 400}, 16'd100, 16'd100);
    at += 300;

    // Eight single-hit tracks whose hits all go to one bank, two from each stream in
    // consecutive cycles, so that both entries of four queues fill.
    bank = 2'($urandom);
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 2; k++) begin
        tag = take_tag_in_bank(bank);
        plan_hit(s, tag, at + k, at + 2 + k, 150 + 40 * s + 20 * k);
        plan_record(at + 4 + 2 * s + k, tag, 16'd200, 16'd100);
      end
    end
    at += 60;

    // sixteen hits of a fast track
    at = plan_track(take_tag(), at, '{900, 120, 3000, 450, 60, 2500, 700, 80, 1500, 333, 1200, 640, 95, 4000, 777, 20},
                    16'd3000, 16'd10);
    at += 400;

    // a lower threshold, read back, then a flagged track
    plan_config(at, 1'b0, 7'h04, 16'd300);
    plan_config(at + 2, 1'b1, 7'h04, 16'd300);
    mean_threshold = 300;
    at = plan_track(take_tag(), at + 10, '{500, 650, 420, 800, 1000, 390}, 16'd100, 16'd100);
    drain();
    report_ports();
    check_port_coverage(1'b1);

    check_shift_clocks();

    // func again after a reset, with the sweep and the first selected cycles checked again
    reset_block();
    checking = 1'b1;
    void'(plan_track(take_tag(), accept_edge, '{210, 220, 230, 240, 250}, 16'd100, 16'd100));
    drain();
    report_ports();
    check_port_coverage(1'b0);
  endtask

  // The first track's four hits start at the first accepted edge and complete together. The
  // second track's first hit comes alone in the first cycle after 600 idle cycles, and its
  // other seven over the next five cycles.
  task automatic test_wake();
    bit [6:0] first;
    bit [6:0] later;
    int at;

    first = take_tag();
    later = take_tag();
    watched.push_back(first);
    watched.push_back(later);

    at = accept_edge;
    plan_hit(0, first, at, at + 1, 120);
    plan_hit(1, first, at, at + 1, 340);
    plan_hit(2, first, at, at + 1, 90);
    plan_hit(3, first, at, at + 1, 1000);
    plan_record(at + 2, first, 16'd100, 16'd100);

    at += 2 + 600;
    plan_hit(2, later, at, at + 1, 50);
    plan_hit(0, later, at + 1, at + 2, 900);
    plan_hit(1, later, at + 2, at + 3, 1500);
    plan_hit(3, later, at + 3, at + 2, 300);
    plan_hit(2, later, at + 3, at + 2, 2200);
    plan_hit(0, later, at + 4, at + 3, 700);
    plan_hit(1, later, at + 4, at + 5, 1200);
    plan_hit(3, later, at + 4, at + 5, 400);
    plan_record(at + 6, later, 16'd3000, 16'd10);
    drain();

    foreach (watched[w])
      if (slot_now[watched[w]] !== '0)
        fail($sformatf("slot %0d not cleared after its record: %h", watched[w], slot_now[watched[w]]));
    if (watched_hits_checked != hit_tag.size())
      fail($sformatf("%0d of %0d hits checked in their queues", watched_hits_checked, hit_tag.size()));
    $display("wake: tags %0d and %0d, %0d hits checked in their queues", first, later, watched_hits_checked);
  endtask

  // capture pulses of controller A and the input registers' valid after each
  bit capturing = 1'b0;
  int capture_pulses = 0;
  bit [3:0] enabled_streams = 4'b1011;

  function automatic bit [3:0] input_valid();
    return {dut.u_hit_input_3.word_taken, dut.u_hit_input_2.word_taken, dut.u_hit_input_1.word_taken,
            dut.u_hit_input_0.word_taken};
  endfunction

  function automatic void check_inputs(bit [3:0] presented, string when);
    bit [3:0] valid;
    valid = input_valid();
    for (int s = 0; s < STREAMS; s++)
      if (valid[s] !== (presented[s] && enabled_streams[s]))
        fail($sformatf("%s: input register valid of stream %0d is %b, word %0s, stream %0s", when, s, valid[s],
                       presented[s] ? string'("presented") : string'("absent"),
                       enabled_streams[s] ? string'("enabled") : string'("masked")));
  endfunction

  always @(posedge dut.hit_clk) begin
    if (capturing) begin
      capture_pulses++;
      #1ns;
      check_inputs(4'b1110, $sformatf("capture pulse %0d", capture_pulses));
    end
  end

  // Stream 2 is masked through stream_enable. Words on streams 1 to 3 are held over both
  // capture pulses, with nothing shifted in between, so the mask and the pairing's ready
  // keep their func values.
  task automatic test_mask_capture();
    int at;
    bit [6:0] tag;

    at = accept_edge + 2;
    plan_config(at, 1'b0, 7'h05, 16'(enabled_streams));
    plan_config(at + 2, 1'b1, 7'h05, 16'(enabled_streams));
    tag = take_tag();
    for (int s = 1; s < STREAMS; s++)
      put_word(s, at + 3, edge_word(30 + s, 1'b1, 16'd500, tag));
    advance_to(at + 3);
    check_inputs(4'b1110, "func");
    advance(1);
    check_inputs(4'b0000, "func, no word");
    drain();

    enter_shift();
    if (dut.stream_enable !== enabled_streams)
      fail($sformatf("stream_enable %b in shift, expected %b", dut.stream_enable, enabled_streams));
    check_inputs(4'b0000, "shift");
    for (int s = 1; s < STREAMS; s++) begin
      hit_data[s] = edge_word(40 + s, 1'b1, 16'd900, tag);
      hit_valid[s] = 1'b1;
    end
    #(5ns);
    capture_pulses = 0;
    capturing = 1'b1;
    scan_en = 1'b0;
    settle();
    capturing = 1'b0;
    if (capture_pulses != 2)
      fail($sformatf("%0d clk_hit pulses in the capture, expected 2", capture_pulses));
    idle_pins();
    scan_en = 1'b1;
    settle();
    leave_shift();
    $display("capture: %0d pulses, stream_enable %b", capture_pulses, enabled_streams);

    // every stream enabled again after a reset
    reset_block();
    checking = 1'b1;
    enabled_streams = 4'b1111;
    plan_config(accept_edge, 1'b1, 7'h05, 16'h000F);
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    fork
      begin
        advance(WATCHDOG_CYCLES);
        fail("watchdog");
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "sram_clocks": test_sram_clocks();
      "wake": test_wake();
      "mask_capture": test_mask_capture();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%0d cycles checked, %0d hits queued", cycles_checked, enqueues_checked);
    finish_run();
  end

endmodule
