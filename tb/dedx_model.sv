package dedx_model;

  localparam int STREAMS = 4;
  localparam int BANKS = 4;
  localparam int TAGS = 128;
  localparam int SLOT_SIZE = 16;
  localparam int WIRES = 256;
  localparam int CONFIG_WIRE = 255;
  localparam int QUEUE_CREDITS = 2;
  localparam int RECORD_ENTRIES = 32;
  localparam int FIFO_WORDS = 16;
  localparam int LATENESS = 16;
  localparam int HIT_PATH = 7;
  localparam int CONFIG_REACH = 2;
  localparam int WINDOW = LATENESS + HIT_PATH;

  // age stamps of pairing entries
  localparam int AGE_STEP = 72;
  localparam int AGE_STAMPS = 128;
  localparam int YOUNG_STEPS = 4;

  // tracks that one engine holds while its result waits for a full FIFO
  localparam int ENGINE_HOLD = 3;

  // cycles between two starts of one engine
  localparam int ENGINE_CYCLES = 8;

  // A veto_off write registered at edge w reaches the result of a record registered at
  // w - 36 or later, whose result is registered at w + 2 or later.
  localparam int VETO_REACH = 36;

  typedef struct {
    int cycle;
    int stream;
    bit [6:0] tag;
    bit [13:0] charge;
  } hit_t;

  typedef struct {
    bit [6:0] tag;
    int index;
  } write_t;

  // an edge, or a scrub of the stream's pointer in a cycle without an edge
  typedef struct {
    int cycle;
    int stream;
    bit scrub;
    bit [6:0] age;
    bit [31:0] data;
  } edge_t;

  typedef struct {
    int arrival;
    bit [6:0] tag;
    bit [15:0] path;
    bit [15:0] station_time;
  } record_t;

  // Origin is the cycle of the record or request. A reset marks the words that it may take
  // as droppable, and those that a link reset must have taken as forbidden. A track word
  // whose dispatch waited may show either veto bit after a late veto_off write.
  typedef struct {
    bit [39:0] word;
    int origin;
    bit droppable;
    bit forbidden;
    bit fast;
    bit waited;
    bit either_veto;
  } word_t;

  function automatic int drop_count(int n);
    return (5 * n + 8) >> 4;
  endfunction

  function automatic longint reciprocal(int n);
    longint m;
    if (n == 0)
      return 0;
    m = longint'(n - drop_count(n));
    return (65536 + m - 1) / m;
  endfunction

  function automatic bit [1:0] bank_hash(bit [6:0] tag);
    return tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ {1'b0, tag[6]};
  endfunction

  function automatic bit [13:0] truncated_mean(bit [13:0] charges [$]);
    int n;
    int k;
    longint sum;
    longint mean;
    bit [13:0] sorted [$];
    n = charges.size();
    if (n == 0)
      return 0;
    k = drop_count(n);
    sorted = charges;
    sorted.rsort();
    sum = 0;
    for (int i = k; i < n; i++)
      sum += longint'(sorted[i]);
    mean = (sum * reciprocal(n)) >> 16;
    return mean > 16383 ? 14'd16383 : 14'(mean);
  endfunction

  function automatic bit [15:0] saturate(bit [15:0] count, int events);
    int total;
    total = int'(count) + events;
    return total > 65535 ? 16'hFFFF : 16'(total);
  endfunction

  function automatic bit [39:0] track_word(bit [6:0] tag, bit veto, bit flag, bit overflow, int n,
                                           bit lost, bit [13:0] mean);
    return {2'b01, tag, veto, flag, overflow, 5'(n), lost, 8'd0, mean};
  endfunction

  function automatic bit [39:0] readback_word(bit [6:0] addr, bit [15:0] data);
    return {2'b10, addr, 15'd0, data};
  endfunction

  function automatic bit [39:0] error_word(bit [6:0] tag);
    return {2'b11, tag, 15'd0, 16'd1};
  endfunction

  class trigger_model;

    int engines;

    // configuration registers
    bit [11:0] tot_max;
    bit [11:0] beta_scale;
    bit veto_off;
    bit [4:0] min_hits;
    bit [13:0] mean_threshold;
    bit [STREAMS-1:0] stream_enable;
    bit [11:0] breakpoint [STREAMS][8];
    bit [9:0] slope [STREAMS][8];
    bit [13:0] offset [STREAMS][8];

    // A stream_enable write is stored at the edge after its word and masks the words of the
    // edge after that, so the input registers see it two edges late.
    bit [STREAMS-1:0] enable_stored;
    bit [STREAMS-1:0] enable_next;

    // counters
    bit [15:0] orphan_count [STREAMS];

    // A read sees the orphan counts without the decisions of the edges registered three
    // cycles before it, while a clear removes those too. This copy holds the count before
    // the latest decisions.
    bit [15:0] orphan_seen [STREAMS];
    bit [15:0] overflow_count;
    bit [15:0] lost_count;
    bit [15:0] record_drop_count;
    bit [15:0] readback_drop_count;
    bit [15:0] discard_count;
    bit [15:0] error_drop_count;

    // pairing entries
    bit entry_open [STREAMS][WIRES];
    bit entry_leading [STREAMS][WIRES];
    bit [15:0] entry_time [STREAMS][WIRES];
    bit [6:0] entry_tag [STREAMS][WIRES];
    bit [6:0] entry_stamp [STREAMS][WIRES];

    // Age counter and scrub pointers. The counter runs from edge 258 after the hit reset and
    // counts every hit-side edge, also those that the bench does not step.
    bit ageing;
    int age_time;
    bit [7:0] scrub_pointer [STREAMS];

    // edges waiting for their decision, and hits on their way to the allocator, in cycle
    // and stream order
    edge_t edges [$];
    bit [11:0] tot_max_before;
    hit_t converted [$];

    // slots
    int slot_count [TAGS];
    bit slot_overflow [TAGS];
    bit slot_lost [TAGS];
    bit [13:0] slot_charge [TAGS][SLOT_SIZE];

    // crossbar: allocation register, queues, bank write registers
    int credit [STREAMS][BANKS];
    bit allocated [STREAMS];
    int allocated_bank [STREAMS];
    write_t allocated_write [STREAMS];
    write_t queue [STREAMS][BANKS][$];
    int last_served [BANKS];
    bit bank_busy [BANKS];
    bit [6:0] bank_tag [BANKS];

    // track queue and the delay line of dropped records
    record_t records [$];
    int clear_cycle [$];
    bit [6:0] clear_tag [$];
    int last_dispatch;
    int engine_dispatch [3];
    int dispatch_count;
    int records_taken;

    // stopped link: words in the FIFO and results held by the engines
    bit link_stopped;
    int fifo_used;
    int engine_held [3];
    bit readback_held;
    bit error_held;

    // expected trigger words; those made while a link reset may discard them are droppable
    bit new_droppable;
    word_t track_words [$];
    word_t readback_words [$];
    word_t error_words [$];

    // readback and error words requested in these cycles are discarded by a link reset
    int side_lost_from;
    int side_lost_to;

    function new(int engine_count = 2);
      engines = engine_count;
      reset_hit();
      link_stopped = 0;
      new_droppable = 0;
      side_lost_from = 0;
      side_lost_to = -1;
    endfunction

    function void reset_hit();
      tot_max = 12'd4095;
      beta_scale = 12'd256;
      veto_off = 0;
      min_hits = 5'd4;
      mean_threshold = 14'd4096;
      stream_enable = '1;
      enable_stored = '1;
      enable_next = '1;
      for (int s = 0; s < STREAMS; s++) begin
        for (int j = 0; j < 8; j++) begin
          breakpoint[s][j] = 12'(512 * j);
          slope[s][j] = 10'd64;
          offset[s][j] = 14'(512 * j);
        end
        orphan_count[s] = 0;
        orphan_seen[s] = 0;
        for (int w = 0; w < WIRES; w++) begin
          entry_open[s][w] = 0;
          entry_leading[s][w] = 0;
          entry_time[s][w] = 0;
          entry_tag[s][w] = 0;
          entry_stamp[s][w] = 0;
        end
        scrub_pointer[s] = 0;
      end
      ageing = 0;
      age_time = 0;
      overflow_count = 0;
      lost_count = 0;
      record_drop_count = 0;
      readback_drop_count = 0;
      discard_count = 0;
      error_drop_count = 0;

      edges.delete();
      converted.delete();
      for (int t = 0; t < TAGS; t++) begin
        slot_count[t] = 0;
        slot_overflow[t] = 0;
        slot_lost[t] = 0;
        for (int i = 0; i < SLOT_SIZE; i++)
          slot_charge[t][i] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        allocated[s] = 0;
        for (int b = 0; b < BANKS; b++) begin
          credit[s][b] = QUEUE_CREDITS;
          queue[s][b].delete();
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        last_served[b] = 0;
        bank_busy[b] = 0;
      end

      records.delete();
      clear_cycle.delete();
      clear_tag.delete();
      last_dispatch = -1000;
      for (int e = 0; e < 3; e++)
        engine_dispatch[e] = -1000;
      dispatch_count = 0;
      records_taken = 0;
      fifo_used = 0;
      for (int e = 0; e < 3; e++)
        engine_held[e] = 0;
      readback_held = 0;
      error_held = 0;
    endfunction

    // the link is stopped with the FIFO empty and restarted with everything held released
    function void stop_link();
      link_stopped = 1;
      fifo_used = 0;
    endfunction

    function void start_link();
      link_stopped = 0;
      fifo_used = 0;
      for (int e = 0; e < 3; e++)
        engine_held[e] = 0;
      readback_held = 0;
      error_held = 0;
    endfunction

    // registers

    function bit [15:0] read_register(bit [6:0] addr);
      int s;
      s = int'(addr[4:3]);
      if (addr >= 7'h20 && addr < 7'h40)
        return addr[2:0] == 0 ? 16'd0 : 16'(breakpoint[s][addr[2:0]]);
      if (addr >= 7'h40 && addr < 7'h60)
        return 16'(slope[s][addr[2:0]]);
      if (addr >= 7'h60)
        return 16'(offset[s][addr[2:0]]);
      case (addr)
        7'h00: return 16'hDED0 + 16'(engines);
        7'h01: return 16'(tot_max);
        7'h02: return {veto_off, 3'd0, beta_scale};
        7'h03: return 16'(min_hits);
        7'h04: return 16'(mean_threshold);
        7'h05: return 16'(stream_enable);
        7'h08, 7'h09, 7'h0A, 7'h0B: return orphan_seen[addr[1:0]];
        7'h0C: return overflow_count;
        7'h0D: return lost_count;
        7'h0E: return record_drop_count;
        7'h0F: return readback_drop_count;
        7'h10: return discard_count;
        7'h11: return error_drop_count;
        default: return 16'd0;
      endcase
    endfunction

    function void write_register(bit [6:0] addr, bit [15:0] data);
      int s;
      s = int'(addr[4:3]);
      if (addr >= 7'h20 && addr < 7'h40) begin
        if (addr[2:0] != 0)
          breakpoint[s][addr[2:0]] = data[11:0];
        return;
      end
      if (addr >= 7'h40 && addr < 7'h60) begin
        slope[s][addr[2:0]] = data[9:0];
        return;
      end
      if (addr >= 7'h60) begin
        offset[s][addr[2:0]] = data[13:0];
        return;
      end
      case (addr)
        7'h01: tot_max = data[11:0];
        7'h02: begin
          beta_scale = data[11:0];
          veto_off = data[15];
        end
        7'h03: min_hits = data[4:0];
        7'h04: mean_threshold = data[13:0];
        7'h05: stream_enable = data[STREAMS-1:0];
        7'h08, 7'h09, 7'h0A, 7'h0B: orphan_count[addr[1:0]] = 0;
        7'h0C: overflow_count = 0;
        7'h0D: lost_count = 0;
        7'h0E: record_drop_count = 0;
        7'h0F: readback_drop_count = 0;
        7'h10: discard_count = 0;
        7'h11: error_drop_count = 0;
        default: ;
      endcase
    endfunction

    // charge conversion

    function bit [13:0] convert(int stream, bit [11:0] tot);
      int segment;
      longint charge;
      segment = 0;
      for (int j = 1; j < 8; j++)
        if (breakpoint[stream][j] <= tot)
          segment = j;
      charge = longint'(offset[stream][segment])
             + ((longint'(12'(tot - breakpoint[stream][segment])) * longint'(slope[stream][segment])) >> 6);
      return charge > 16383 ? 14'd16383 : 14'(charge);
    endfunction

    // edge pairing, one edge or scrub at a time per stream

    function void start_ageing();
      ageing = 1;
      age_time = 0;
    endfunction

    function bit [6:0] age_stamp(int t);
      return 7'((t / AGE_STEP) % AGE_STAMPS);
    endfunction

    function bit young(int stream, bit [7:0] wire_number, bit [6:0] age);
      return 7'(age - entry_stamp[stream][wire_number]) <= 7'(YOUNG_STEPS);
    endfunction

    function void empty_entry(int stream, bit [7:0] wire_number);
      entry_open[stream][wire_number] = 0;
      entry_leading[stream][wire_number] = 0;
      entry_time[stream][wire_number] = 0;
      entry_tag[stream][wire_number] = 0;
      entry_stamp[stream][wire_number] = 0;
    endfunction

    function void scrub_entry(int stream, bit [7:0] wire_number, bit [6:0] age);
      if (entry_open[stream][wire_number] && !young(stream, wire_number, age)) begin
        empty_entry(stream, wire_number);
        orphan_count[stream] = saturate(orphan_count[stream], 1);
      end
    endfunction

    function void pair_edge(int cycle, int stream, bit [31:0] data, bit [6:0] age);
      bit [7:0] wire_number;
      bit leading;
      bit [15:0] stamp;
      bit [6:0] tag;
      bit [15:0] tot;
      hit_t hit;
      wire_number = data[31:24];
      leading = data[23];
      stamp = data[22:7];
      tag = data[6:0];
      if (entry_open[stream][wire_number]) begin
        if (leading)
          tot = entry_time[stream][wire_number] - stamp;
        else
          tot = stamp - entry_time[stream][wire_number];
        if (young(stream, wire_number, age) && entry_leading[stream][wire_number] != leading
            && entry_tag[stream][wire_number] == tag && tot <= 16'(tot_max)) begin
          empty_entry(stream, wire_number);
          hit.cycle = cycle + HIT_PATH;
          hit.stream = stream;
          hit.tag = tag;
          hit.charge = convert(stream, tot[11:0]);
          converted.push_back(hit);
          return;
        end
        orphan_count[stream] = saturate(orphan_count[stream], 1);
      end
      entry_open[stream][wire_number] = 1;
      entry_leading[stream][wire_number] = leading;
      entry_time[stream][wire_number] = stamp;
      entry_tag[stream][wire_number] = tag;
      entry_stamp[stream][wire_number] = age;
    endfunction

    function void decide(edge_t waiting);
      if (waiting.scrub)
        scrub_entry(waiting.stream, waiting.data[31:24], waiting.age);
      else
        pair_edge(waiting.cycle, waiting.stream, waiting.data, waiting.age);
    endfunction

    // The input registers of every stream at one edge: an edge, or the scrub pointer in a
    // cycle that carries none (no word, a word on a masked stream, or a configuration word on
    // stream 0).
    function void register_edges(int cycle, bit [STREAMS-1:0] hit_valid, bit [31:0] hit_data [STREAMS]);
      bit [6:0] age;
      bit [STREAMS-1:0] taken;
      if (!ageing)
        start_ageing();
      age = age_stamp(age_time);
      age_time++;
      taken = hit_valid & enable_stored;
      enable_stored = enable_next;
      enable_next = stream_enable;
      for (int s = 0; s < STREAMS; s++)
        if (taken[s] && !(s == 0 && hit_data[0][31:24] == 8'(CONFIG_WIRE))) begin
          edges.push_back('{cycle: cycle, stream: s, scrub: 1'b0, age: age, data: hit_data[s]});
        end else begin
          edges.push_back('{cycle: cycle, stream: s, scrub: 1'b1, age: age, data: {scrub_pointer[s], 24'd0}});
          scrub_pointer[s]++;
        end
    endfunction

    // A hit-side edge that the bench does not step, in test modes or while its pins are held.
    // Nothing is read back meanwhile, so every decision is taken at once.
    function void free_edge(int cycle, bit [STREAMS-1:0] hit_valid, bit [31:0] hit_data [STREAMS]);
      register_edges(cycle, hit_valid, hit_data);
      while (edges.size() > 0)
        decide(edges.pop_front());
      orphan_seen = orphan_count;
    endfunction

    // slots and crossbar

    function bit pending(bit [6:0] tag);
      for (int s = 0; s < STREAMS; s++) begin
        if (allocated[s] && allocated_write[s].tag == tag)
          return 1;
        for (int b = 0; b < BANKS; b++)
          for (int i = 0; i < queue[s][b].size(); i++)
            if (queue[s][b][i].tag == tag)
              return 1;
      end
      for (int b = 0; b < BANKS; b++)
        if (bank_busy[b] && bank_tag[b] == tag)
          return 1;
      return 0;
    endfunction

    function void clear_slot(bit [6:0] tag);
      slot_count[tag] = 0;
      slot_overflow[tag] = 0;
      slot_lost[tag] = 0;
    endfunction

    // One clk_hit edge of allocator and crossbar. Grants come from the queues before the edge,
    // and a credit that a grant returns serves an allocation at the same edge.
    function void crossbar_edge(int cycle);
      int grant [BANKS];
      int returned [STREAMS][BANKS];
      int taken [STREAMS][BANKS];
      bit new_allocated [STREAMS];
      int new_bank [STREAMS];
      write_t new_write [STREAMS];
      int overflow_events;
      int lost_events;

      for (int s = 0; s < STREAMS; s++)
        for (int b = 0; b < BANKS; b++) begin
          returned[s][b] = 0;
          taken[s][b] = 0;
        end

      // round robin from the stream after the one served last
      for (int b = 0; b < BANKS; b++) begin
        grant[b] = -1;
        for (int k = 1; k <= STREAMS; k++) begin
          int s;
          s = (last_served[b] + k) % STREAMS;
          if (grant[b] < 0 && queue[s][b].size() > 0)
            grant[b] = s;
        end
        if (grant[b] >= 0)
          returned[grant[b]][b] = 1;
      end

      // allocation in stream order
      overflow_events = 0;
      lost_events = 0;
      for (int s = 0; s < STREAMS; s++)
        new_allocated[s] = 0;
      while (converted.size() > 0 && converted[0].cycle <= cycle) begin
        hit_t hit;
        int index;
        int bank;
        hit = converted.pop_front();
        if (hit.cycle < cycle)
          continue;
        index = slot_count[hit.tag];
        if (index >= SLOT_SIZE) begin
          slot_overflow[hit.tag] = 1;
          overflow_events++;
          continue;
        end
        bank = (index + int'(bank_hash(hit.tag))) % BANKS;
        if (credit[hit.stream][bank] + returned[hit.stream][bank] - taken[hit.stream][bank] == 0) begin
          slot_lost[hit.tag] = 1;
          lost_events++;
          continue;
        end
        taken[hit.stream][bank]++;
        slot_charge[hit.tag][index] = hit.charge;
        slot_count[hit.tag] = index + 1;
        new_allocated[hit.stream] = 1;
        new_bank[hit.stream] = bank;
        new_write[hit.stream].tag = hit.tag;
        new_write[hit.stream].index = index;
      end
      overflow_count = saturate(overflow_count, overflow_events);
      lost_count = saturate(lost_count, lost_events);

      // queues and bank write registers
      for (int b = 0; b < BANKS; b++) begin
        bank_busy[b] = 0;
        if (grant[b] >= 0) begin
          write_t served;
          served = queue[grant[b]][b].pop_front();
          bank_busy[b] = 1;
          bank_tag[b] = served.tag;
          last_served[b] = grant[b];
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (allocated[s])
          queue[s][allocated_bank[s]].push_back(allocated_write[s]);
        allocated[s] = new_allocated[s];
        allocated_bank[s] = new_bank[s];
        allocated_write[s] = new_write[s];
        for (int b = 0; b < BANKS; b++)
          credit[s][b] += returned[s][b] - taken[s][b];
      end
    endfunction

    // track queue and dispatch

    // The veto bit takes veto_off when the engine's result is registered. The model knows
    // that edge only for a dispatch that did not wait: in the cycle in which its record's
    // window elapsed, to a free engine, with the link running.
    function void make_track(record_t record, int cycle);
      bit [13:0] charges [$];
      int n;
      int engine;
      bit [13:0] mean;
      bit flag;
      word_t track;
      n = slot_count[record.tag];
      for (int i = 0; i < n; i++)
        charges.push_back(slot_charge[record.tag][i]);
      mean = truncated_mean(charges);
      track.fast = (longint'(record.path) * 16) > (longint'(beta_scale) * longint'(record.station_time));
      flag = !track.fast && n >= int'(min_hits) && mean > mean_threshold;
      engine = dispatch_count % engines;
      track.waited = cycle != record.arrival + WINDOW || cycle - engine_dispatch[engine] < ENGINE_CYCLES
                     || link_stopped;
      track.word = track_word(record.tag, track.fast && !veto_off, flag, slot_overflow[record.tag], n,
                              slot_lost[record.tag], mean);
      track.origin = record.arrival;
      track.droppable = new_droppable;
      track.forbidden = 0;
      track.either_veto = 0;
      track_words.push_back(track);
      clear_slot(record.tag);
      last_dispatch = cycle;
      engine_dispatch[engine] = cycle;
      dispatch_count++;
    endfunction

    // a veto_off write registered at edge w, over the track words already made
    function void reach_tracks(int cycle);
      foreach (track_words[i]) begin
        bit veto;
        veto = track_words[i].fast && !veto_off;
        if (track_words[i].origin >= cycle - VETO_REACH)
          track_words[i].word[30] = veto;
        else if (track_words[i].waited && track_words[i].word[30] != veto)
          track_words[i].either_veto = 1;
      end
    endfunction

    function void dispatch_edge(int cycle);
      while (clear_cycle.size() > 0 && clear_cycle[0] <= cycle) begin
        void'(clear_cycle.pop_front());
        clear_slot(clear_tag.pop_front());
      end
      if (records.size() == 0)
        return;
      if (cycle - records[0].arrival < WINDOW || cycle - last_dispatch < 2 || pending(records[0].tag))
        return;
      if (link_stopped) begin
        int engine;
        engine = dispatch_count % engines;
        if (engine_held[engine] == ENGINE_HOLD)
          return;
        if (fifo_used < FIFO_WORDS)
          fifo_used++;
        else
          engine_held[engine]++;
      end
      make_track(records.pop_front(), cycle);
    endfunction

    function void take_record(int cycle, bit [38:0] data);
      record_t record;
      record.arrival = cycle;
      record.tag = data[38:32];
      record.path = data[31:16];
      record.station_time = data[15:0];
      if (records.size() < RECORD_ENTRIES) begin
        records.push_back(record);
        records_taken++;
        return;
      end
      record_drop_count = saturate(record_drop_count, 1);
      clear_cycle.push_back(cycle + WINDOW);
      clear_tag.push_back(record.tag);
      if (side_blocked(error_held)) begin
        error_drop_count = saturate(error_drop_count, 1);
        return;
      end
      error_words.push_back('{word: error_word(record.tag), origin: cycle, droppable: new_droppable,
                              forbidden: side_lost(cycle), default: 1'b0});
    endfunction

    function bit side_lost(int cycle);
      return cycle >= side_lost_from && cycle <= side_lost_to;
    endfunction

    // A pending side word leaves in the cycle after its request while the FIFO has room, which
    // makes room for the next request even one cycle later. With the link stopped it stays
    // once the FIFO is full.
    function bit side_blocked(ref bit held);
      if (held)
        return 1;
      if (link_stopped) begin
        if (fifo_used < FIFO_WORDS)
          fifo_used++;
        else
          held = 1;
      end
      return 0;
    endfunction

    function void configure(int cycle, bit [31:0] data);
      bit [6:0] addr;
      addr = data[22:16];
      if (!data[23]) begin
        write_register(addr, data[15:0]);
        if (addr == 7'h02)
          reach_tracks(cycle);
        return;
      end
      if (side_blocked(readback_held)) begin
        readback_drop_count = saturate(readback_drop_count, 1);
        return;
      end
      readback_words.push_back('{word: readback_word(addr, read_register(addr)), origin: cycle,
                                 droppable: new_droppable, forbidden: side_lost(cycle), default: 1'b0});
    endfunction

    // One clk_hit edge with the words that the input registers take at it. Edges are paired
    // and converted two edges later, after the configuration writes that reach them: the
    // curve in C1 sees a write registered up to two cycles after the edge, and tot_max in
    // S2 one registered up to one cycle after it.
    function void step(int cycle, bit [STREAMS-1:0] hit_valid, bit [31:0] hit_data [STREAMS],
                       bit trk_valid, bit [38:0] trk_data);
      bit [11:0] tot_max_now;
      crossbar_edge(cycle);
      dispatch_edge(cycle);
      tot_max_before = tot_max;
      if (hit_valid[0] && hit_data[0][31:24] == 8'(CONFIG_WIRE))
        configure(cycle, hit_data[0]);
      tot_max_now = tot_max;
      tot_max = tot_max_before;
      orphan_seen = orphan_count;
      while (edges.size() > 0 && edges[0].cycle <= cycle - CONFIG_REACH)
        decide(edges.pop_front());
      tot_max = tot_max_now;
      register_edges(cycle, hit_valid, hit_data);
      if (trk_valid)
        take_record(cycle, trk_data);
    endfunction

    function bit agrees(word_t expected, bit [39:0] word);
      bit [39:0] free;
      free = '0;
      free[30] = expected.either_veto;
      return (expected.word | free) == (word | free);
    endfunction

    // Words that a reset may have taken are skipped in order. List 0 holds track words,
    // 1 readback words and 2 error words.
    function bit take_expected(int list, bit [39:0] word, output word_t found, output int skipped);
      word_t head;
      skipped = 0;
      forever begin
        if (list == 0 ? track_words.size() == 0 : list == 1 ? readback_words.size() == 0 : error_words.size() == 0)
          return 0;
        case (list)
          0: head = track_words.pop_front();
          1: head = readback_words.pop_front();
          default: head = error_words.pop_front();
        endcase
        if (agrees(head, word)) begin
          found = head;
          return 1;
        end
        if (!head.droppable && !head.forbidden) begin
          case (list)
            0: track_words.push_front(head);
            1: readback_words.push_front(head);
            default: error_words.push_front(head);
          endcase
          return 0;
        end
        skipped++;
      end
    endfunction

    function word_t next_expected(int list);
      word_t none;
      none.word = 'x;
      none.origin = -1;
      case (list)
        0: return track_words.size() > 0 ? track_words[0] : none;
        1: return readback_words.size() > 0 ? readback_words[0] : none;
        default: return error_words.size() > 0 ? error_words[0] : none;
      endcase
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (track_words[i])
        count += int'(!track_words[i].droppable && !track_words[i].forbidden);
      foreach (readback_words[i])
        count += int'(!readback_words[i].droppable && !readback_words[i].forbidden);
      foreach (error_words[i])
        count += int'(!error_words[i].droppable && !error_words[i].forbidden);
      return count;
    endfunction

    function void mark_reset_losses(int reset_cycle, bit link_side, int track_bound, int side_bound);
      foreach (track_words[i])
        if (link_side && track_words[i].origin + track_bound < reset_cycle)
          track_words[i].forbidden = 1;
        else
          track_words[i].droppable = 1;
      foreach (readback_words[i])
        if (link_side && readback_words[i].origin + side_bound < reset_cycle)
          readback_words[i].forbidden = 1;
        else
          readback_words[i].droppable = 1;
      foreach (error_words[i])
        if (link_side && error_words[i].origin + side_bound < reset_cycle)
          error_words[i].forbidden = 1;
        else
          error_words[i].droppable = 1;
    endfunction

    // scrubs in flight give no word
    function bit idle();
      if (records.size() > 0 || converted.size() > 0 || clear_cycle.size() > 0)
        return 0;
      foreach (edges[i])
        if (!edges[i].scrub)
          return 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (allocated[s])
          return 0;
        for (int b = 0; b < BANKS; b++)
          if (queue[s][b].size() > 0)
            return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
