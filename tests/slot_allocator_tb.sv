`timescale 1ns / 1ps

module slot_allocator_tb;
  import dedx_pkg::*;

  localparam int QUEUES = STREAMS * BANKS;
  localparam int SLOT_SIZE = 16;
  localparam int RANDOM_CYCLES = 5000;
  localparam int POOL = 10;
  localparam int SHOW = 20;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b1;
  logic                           scan_en = 1'b0;
  logic                           test_mode = 1'b0;
  logic [STREAMS-1:0]             ahead_valid = '0;
  logic [STREAMS*TAG_BITS-1:0]    ahead_tag = '0;
  logic [STREAMS*CHARGE_BITS-1:0] hit_charge = '0;
  logic [QUEUES-1:0]              credit_return = '0;
  logic [1:0]                     clear_valid = '0;
  logic [2*TAG_BITS-1:0]          clear_tag = '0;
  logic [TAG_BITS-1:0]            query_tag = '0;
  logic [4:0]                     query_count;
  logic                           query_overflow;
  logic                           query_lost;
  logic [STREAMS-1:0]             alloc_valid;
  logic [STREAMS*TAG_BITS-1:0]    alloc_tag;
  logic [STREAMS*4-1:0]           alloc_index;
  logic [STREAMS*2-1:0]           alloc_bank;
  logic [STREAMS*CHARGE_BITS-1:0] alloc_charge;
  logic [STREAMS-1:0]             overflow_event;
  logic [STREAMS-1:0]             lost_event;

  always begin
    #6.238 clk = 1'b1;
    #6.237 clk = 1'b0;
  end

  // scan_en and test_mode are tied low through .* where the allocator has them
  slot_allocator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ahead_valid    (ahead_valid),
    .ahead_tag      (ahead_tag),
    .hit_charge     (hit_charge),
    .credit_return  (credit_return),
    .clear_valid    (clear_valid),
    .clear_tag      (clear_tag),
    .query_tag      (query_tag),
    .query_count    (query_count),
    .query_overflow (query_overflow),
    .query_lost     (query_lost),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_index    (alloc_index),
    .alloc_bank     (alloc_bank),
    .alloc_charge   (alloc_charge),
    .overflow_event (overflow_event),
    .lost_event     (lost_event),
    .*
  );

  // reference slots and queue credits
  int                   count [SLOTS];
  bit                   overflowed [SLOTS];
  bit                   dropped [SLOTS];
  int                   credit [QUEUES];
  bit [STREAMS-1:0]     pending = '0;
  bit [TAG_BITS-1:0]    pending_tag [STREAMS];

  bit [STREAMS-1:0]     expect_valid = '0;
  bit [STREAMS-1:0]     expect_overflow = '0;
  bit [STREAMS-1:0]     expect_lost = '0;
  bit [3:0]             expect_index [STREAMS];
  bit [1:0]             expect_bank [STREAMS];
  bit [TAG_BITS-1:0]    expect_tag [STREAMS];
  bit [CHARGE_BITS-1:0] expect_charge [STREAMS];

  int    cycle = 0;
  int    allocations = 0;
  int    overflows = 0;
  int    losses = 0;
  int    clears = 0;
  int    checks = 0;
  int    errors = 0;
  int    cases = 0;
  int    case_errors = 0;
  int    case_allocations = 0;
  bit    checking = 1'b0;
  string case_name = "start";
  string step_name = "";
  string first_case = "";

  function automatic bit [1:0] slot_bank(bit [TAG_BITS-1:0] tag, int index);
    bit [1:0] rotation = tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ {1'b0, tag[6]};
    return 2'(index) + rotation;
  endfunction

  function automatic void reset_reference();
    for (int t = 0; t < SLOTS; t++) begin
      count[t] = 0;
      overflowed[t] = 1'b0;
      dropped[t] = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      credit[q] = 2;
    end
    pending = '0;
    expect_valid = '0;
    expect_overflow = '0;
    expect_lost = '0;
  endfunction

  // one allocation: the clears first, then the hits in stream order
  function automatic void allocate();
    bit [QUEUES-1:0] taken = '0;

    for (int port = 0; port < 2; port++) begin
      if (clear_valid[port]) begin
        bit [TAG_BITS-1:0] tag = clear_tag[port*TAG_BITS +: TAG_BITS];
        count[tag] = 0;
        overflowed[tag] = 1'b0;
        dropped[tag] = 1'b0;
        clears++;
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      bit [TAG_BITS-1:0] tag = pending_tag[s];
      expect_valid[s] = 1'b0;
      expect_overflow[s] = 1'b0;
      expect_lost[s] = 1'b0;
      expect_tag[s] = tag;
      expect_charge[s] = hit_charge[s*CHARGE_BITS +: CHARGE_BITS];
      if (pending[s]) begin
        if (count[tag] == SLOT_SIZE) begin
          expect_overflow[s] = 1'b1;
          overflowed[tag] = 1'b1;
          overflows++;
        end else begin
          int queue = s * BANKS + int'(slot_bank(tag, count[tag]));
          expect_index[s] = 4'(count[tag]);
          expect_bank[s] = slot_bank(tag, count[tag]);
          if (credit[queue] > 0 || credit_return[queue]) begin
            expect_valid[s] = 1'b1;
            count[tag]++;
            taken[queue] = 1'b1;
            allocations++;
          end else begin
            expect_lost[s] = 1'b1;
            dropped[tag] = 1'b1;
            losses++;
          end
        end
      end
    end

    for (int q = 0; q < QUEUES; q++) begin
      credit[q] += int'(credit_return[q]) - int'(taken[q]);
    end

    pending = ahead_valid;
    for (int s = 0; s < STREAMS; s++) begin
      pending_tag[s] = ahead_tag[s*TAG_BITS +: TAG_BITS];
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_reference();
    end else begin
      allocate();
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // crossbar, one credit a cycle back from each queue that holds an entry
  int return_percent = 100;

  always @(posedge clk) begin
    #1;
    for (int q = 0; q < QUEUES; q++) begin
      credit_return[q] = rst_n && credit[q] < 2 && $urandom_range(99) < return_percent;
    end
  end

  always @(negedge rst_n) begin
    credit_return = '0;
  end

  // comparison in the middle of every cycle
  function automatic void mismatch(string what, int stream, int tag, int expected, string got);
    if (errors == 0) begin
      first_case = {case_name, step_name};
    end
    if (errors < SHOW) begin
      if (stream < 0) begin
        $display("FAIL %s%s: cycle %0d query tag %0d: %s expected %0d got %s",
                 case_name, step_name, cycle, tag, what, expected, got);
      end else begin
        $display("FAIL %s%s: cycle %0d stream %0d tag %0d: %s expected %0d got %s",
                 case_name, step_name, cycle, stream, tag, what, expected, got);
      end
    end
    errors++;
    case_errors++;
  endfunction

  function automatic void compare(string what, int stream, int tag, logic [15:0] got, int expected);
    checks++;
    if ($isunknown(got) || int'(got) != expected) begin
      mismatch(what, stream, tag, expected, $isunknown(got) ? "x" : $sformatf("%0d", got));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int s = 0; s < STREAMS; s++) begin
        compare("alloc_valid", s, expect_tag[s], 16'(alloc_valid[s]), expect_valid[s]);
        compare("overflow_event", s, expect_tag[s], 16'(overflow_event[s]), expect_overflow[s]);
        compare("lost_event", s, expect_tag[s], 16'(lost_event[s]), expect_lost[s]);
        if (expect_valid[s]) begin
          compare("alloc_index", s, expect_tag[s], 16'(alloc_index[s*4 +: 4]), expect_index[s]);
          compare("alloc_bank", s, expect_tag[s], 16'(alloc_bank[s*2 +: 2]), expect_bank[s]);
          compare("alloc_tag", s, expect_tag[s], 16'(alloc_tag[s*TAG_BITS +: TAG_BITS]), expect_tag[s]);
          compare("alloc_charge", s, expect_tag[s], 16'(alloc_charge[s*CHARGE_BITS +: CHARGE_BITS]),
                  expect_charge[s]);
        end
      end
      compare("query_count", -1, query_tag, 16'(query_count), count[query_tag]);
      compare("query_overflow", -1, query_tag, 16'(query_overflow), overflowed[query_tag]);
      compare("query_lost", -1, query_tag, 16'(query_lost), dropped[query_tag]);
    end
  end

  // stimulus
  // Every port changes 1 ns after the edge. Idle streams carry a random tag with their
  // valid low, which the allocator must not use.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    ahead_valid = '0;
    ahead_tag = {$urandom, $urandom};
    clear_valid = '0;
    clear_tag = 14'($urandom);
    for (int s = 0; s < STREAMS; s++) begin
      hit_charge[s*CHARGE_BITS +: CHARGE_BITS] = CHARGE_BITS'($urandom);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic hit(int stream, int tag);
    ahead_valid[stream] = 1'b1;
    ahead_tag[stream*TAG_BITS +: TAG_BITS] = TAG_BITS'(tag);
  endtask

  task automatic clear(int port, int tag);
    clear_valid[port] = 1'b1;
    clear_tag[port*TAG_BITS +: TAG_BITS] = TAG_BITS'(tag);
  endtask

  int next_tag = 0;

  function automatic int fresh_tag();
    for (int i = 0; i < SLOTS; i++) begin
      int tag = (next_tag + i) % SLOTS;
      if (count[tag] == 0 && !overflowed[tag] && !dropped[tag]) begin
        next_tag = (tag + 1) % SLOTS;
        query_tag = TAG_BITS'(tag);
        return tag;
      end
    end
    $display("FAIL %s: no empty slot left", case_name);
    errors++;
    return 0;
  endfunction

  // hits of one tag, one a cycle on the streams in turn
  task automatic fill(int tag, int hits);
    for (int i = 0; i < hits; i++) begin
      hit(i % STREAMS, tag);
      next_cycle();
    end
    idle(2);
  endtask

  task automatic begin_case(string name);
    case_name = name;
    step_name = "";
    case_errors = 0;
    case_allocations = allocations;
    cases++;
    idle(2);
  endtask

  task automatic end_case();
    idle(3);
    step_name = ", slot sweep";
    for (int t = 0; t < SLOTS; t++) begin
      query_tag = TAG_BITS'(t);
      next_cycle();
    end
    step_name = "";
    if (case_errors == 0) begin
      $display("PASS %s: %0d allocations checked", case_name, allocations - case_allocations);
    end else begin
      $display("FAIL %s: %0d mismatches", case_name, case_errors);
    end
  endtask

  task automatic step(string name);
    step_name = {", ", name};
  endtask

  task automatic reset_between_edges();
    #2;
    rst_n = 1'b0;
    #5;
    rst_n = 1'b1;
  endtask

  task automatic reset_over_edges(int edges);
    #2;
    rst_n = 1'b0;
    ahead_valid = '0;
    clear_valid = '0;
    repeat (edges) begin
      @(posedge clk);
    end
    #4;
    rst_n = 1'b1;
  endtask

  // clear bypass
  task automatic clear_bypass();
    int held [3] = '{1, 6, 17};
    int tag;
    int other;

    begin_case("clear bypass");

    for (int port = 0; port < 2; port++) begin
      for (int s = 0; s < STREAMS; s++) begin
        foreach (held[h]) begin
          step($sformatf("clear on port %0d in the look-ahead cycle of a stream %0d hit, %0d held",
                         port, s, held[h]));
          tag = fresh_tag();
          fill(tag, held[h]);
          hit(s, tag);
          clear(port, tag);
          next_cycle();
          next_cycle();
          hit(s, tag);
          next_cycle();
          idle(2);
        end
      end
    end

    step("clears on both ports of one tag");
    tag = fresh_tag();
    fill(tag, 7);
    hit(2, tag);
    clear(0, tag);
    clear(1, tag);
    next_cycle();
    idle(2);

    step("clears of two tags, each with a hit behind it");
    tag = fresh_tag();
    fill(tag, 5);
    other = fresh_tag();
    fill(other, 9);
    hit(0, tag);
    hit(3, other);
    clear(0, tag);
    clear(1, other);
    next_cycle();
    hit(1, other);
    next_cycle();
    idle(2);

    for (int port = 0; port < 2; port++) begin
      step($sformatf("clear on port %0d before hits of streams 0, 1 and 3", port));
      tag = fresh_tag();
      fill(tag, 8);
      hit(0, tag);
      hit(1, tag);
      hit(3, tag);
      clear(port, tag);
      next_cycle();
      hit(2, tag);
      next_cycle();
      idle(2);

      for (int s = 0; s < STREAMS; s++) begin
        step($sformatf("clear on port %0d in the allocation cycle of a stream %0d hit", port, s));
        tag = fresh_tag();
        fill(tag, 6);
        hit(s, tag);
        next_cycle();
        clear(port, tag);
        next_cycle();
        idle(2);
      end
    end

    step("clears in the look-ahead and the allocation cycle");
    tag = fresh_tag();
    fill(tag, 10);
    hit(1, tag);
    clear(0, tag);
    next_cycle();
    clear(1, tag);
    next_cycle();
    idle(2);

    step("clear in the cycle of a write, hit behind it");
    tag = fresh_tag();
    fill(tag, 4);
    hit(0, tag);
    next_cycle();
    hit(1, tag);
    clear(0, tag);
    next_cycle();
    hit(2, tag);
    next_cycle();
    idle(2);

    step("clear of another tag");
    tag = fresh_tag();
    fill(tag, 5);
    other = fresh_tag();
    fill(other, 3);
    query_tag = TAG_BITS'(tag);
    hit(0, tag);
    clear(0, other);
    next_cycle();
    clear(1, other);
    next_cycle();
    idle(2);

    end_case();
  endtask

  // write bypass
  task automatic write_bypass();
    int tag;
    int other;

    begin_case("write bypass");

    step("one hit a cycle on streams in turn");
    tag = fresh_tag();
    for (int s = 0; s < STREAMS; s++) begin
      hit(s, tag);
      next_cycle();
    end
    hit(0, tag);
    hit(2, tag);
    next_cycle();
    hit(1, tag);
    next_cycle();
    idle(2);

    step("streams 1 and 3, then stream 0");
    tag = fresh_tag();
    hit(1, tag);
    hit(3, tag);
    next_cycle();
    hit(0, tag);
    next_cycle();
    idle(2);

    step("streams 0 to 2, then stream 3");
    tag = fresh_tag();
    hit(0, tag);
    hit(1, tag);
    hit(2, tag);
    next_cycle();
    hit(3, tag);
    next_cycle();
    idle(2);

    step("one stream in consecutive cycles");
    tag = fresh_tag();
    repeat (5) begin
      hit(2, tag);
      next_cycle();
    end
    idle(2);

    step("two tags on all streams");
    tag = fresh_tag();
    other = fresh_tag();
    repeat (8) begin
      for (int s = 0; s < STREAMS; s++) begin
        hit(s, $urandom_range(1) ? tag : other);
      end
      next_cycle();
    end
    idle(2);

    step("hits two cycles apart");
    tag = fresh_tag();
    other = fresh_tag();
    hit(0, tag);
    next_cycle();
    hit(0, other);
    next_cycle();
    hit(1, tag);
    next_cycle();
    idle(2);

    step("16th and 17th hits");
    tag = fresh_tag();
    fill(tag, 13);
    for (int s = 0; s < STREAMS; s++) begin
      hit(s, tag);
    end
    next_cycle();
    hit(1, tag);
    next_cycle();
    hit(2, tag);
    next_cycle();
    hit(3, tag);
    clear(0, tag);
    next_cycle();
    hit(0, tag);
    next_cycle();
    idle(2);

    end_case();
  endtask

  // look-ahead after idle cycles of the stream
  task automatic gated_look_ahead();
    int tag;

    begin_case("look-ahead after idle cycles");

    for (int gap = 1; gap <= 3; gap++) begin
      for (int s = 0; s < STREAMS; s++) begin
        step($sformatf("stream %0d idle for %0d cycles while stream %0d hits the tag", s, gap, (s + 1) % STREAMS));
        tag = fresh_tag();
        fill(tag, 3);
        hit(s, tag);
        next_cycle();
        for (int i = 0; i < gap; i++) begin
          ahead_tag[s*TAG_BITS +: TAG_BITS] = TAG_BITS'(tag);
          if (i == 0) begin
            hit((s + 1) % STREAMS, tag);
          end
          next_cycle();
        end
        hit(s, tag);
        next_cycle();
        idle(2);
      end
    end

    for (int gap = 1; gap <= 4; gap++) begin
      step($sformatf("every stream idle for %0d cycles", gap));
      tag = fresh_tag();
      fill(tag, 2 + gap);
      hit(gap % STREAMS, tag);
      next_cycle();
      idle(gap);
      hit((gap + 1) % STREAMS, tag);
      next_cycle();
      idle(2);
    end

    for (int gap = 1; gap <= 3; gap++) begin
      for (int at = 0; at < gap; at++) begin
        step($sformatf("clear in idle cycle %0d of %0d", at + 1, gap));
        tag = fresh_tag();
        fill(tag, 5);
        hit(1, tag);
        next_cycle();
        for (int i = 0; i < gap; i++) begin
          if (i == at) begin
            clear(i % 2, tag);
          end
          next_cycle();
        end
        hit(1, tag);
        next_cycle();
        idle(2);
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      step($sformatf("clear and stream %0d hit in the cycle after an idle cycle", s));
      tag = fresh_tag();
      fill(tag, 6);
      hit(s, tag);
      next_cycle();
      next_cycle();
      hit(s, tag);
      clear(s % 2, tag);
      next_cycle();
      idle(2);

      step($sformatf("clear in the cycle after an idle cycle, stream %0d hit behind it", s));
      tag = fresh_tag();
      fill(tag, 6);
      hit(s, tag);
      next_cycle();
      next_cycle();
      clear(1 - s % 2, tag);
      next_cycle();
      hit(s, tag);
      next_cycle();
      idle(2);

      step($sformatf("stream %0d hit after an idle cycle, clear in its allocation cycle", s));
      tag = fresh_tag();
      fill(tag, 6);
      hit(s, tag);
      next_cycle();
      next_cycle();
      hit(s, tag);
      next_cycle();
      clear(s % 2, tag);
      next_cycle();
      idle(2);
    end

    end_case();
  endtask

  // resets in traffic
  task automatic reset_in_traffic();
    int tags [6];

    begin_case("reset in traffic");

    for (int kind = 0; kind < 2; kind++) begin
      step(kind == 0 ? "reset over three edges" : "reset between two edges");
      foreach (tags[i]) begin
        tags[i] = fresh_tag();
        fill(tags[i], 2 * i + 2);
      end
      query_tag = TAG_BITS'(tags[5]);
      hit(0, tags[0]);
      hit(1, tags[1]);
      hit(2, tags[0]);
      next_cycle();
      hit(0, tags[2]);
      hit(3, tags[5]);
      clear(0, tags[4]);
      if (kind == 0) begin
        reset_over_edges(3);
      end else begin
        reset_between_edges();
      end
      next_cycle();
      foreach (tags[i]) begin
        hit(i % STREAMS, tags[i]);
        next_cycle();
      end
      hit(1, tags[5]);
      hit(2, tags[5]);
      next_cycle();
      idle(3);
      for (int t = 0; t < SLOTS; t++) begin
        query_tag = TAG_BITS'(t);
        next_cycle();
      end
    end

    end_case();
  endtask

  // random traffic
  task automatic random_traffic();
    int pool [POOL];

    begin_case("random traffic");

    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i % 500 == 0) begin
        foreach (pool[p]) begin
          pool[p] = $urandom_range(SLOTS - 1);
        end
      end
      return_percent = (i % 400) < 30 ? 20 : 100;
      for (int s = 0; s < STREAMS; s++) begin
        if ($urandom_range(99) < 60) begin
          hit(s, pool[$urandom_range(POOL - 1)]);
        end
      end
      if ($urandom_range(99) < 20) begin
        clear(0, pool[$urandom_range(POOL - 1)]);
      end
      if ($urandom_range(99) < 10) begin
        clear(1, pool[$urandom_range(POOL - 1)]);
      end
      query_tag = TAG_BITS'(pool[$urandom_range(POOL - 1)]);
      next_cycle();
    end
    return_percent = 100;

    end_case();
  endtask

  initial begin
    #2000000;
    $display("FAIL allocator-bypass: watchdog, the sequence did not finish");
    $finish;
  end

  initial begin
    // The reset is asserted by a falling edge. The gated look-ahead registers get no clock
    // edge while it is held and take it only from that edge.
    #1;
    rst_n = 1'b0;

    if ($test$plusargs("no_rtl_assertions")) begin
      $assertoff(0, dut);
      $display("note allocator assertions off, the bench's comparison alone decides");
    end

    idle(3);
    #2;
    rst_n = 1'b1;
    checking = 1'b1;

    clear_bypass();
    write_bypass();
    gated_look_ahead();
    reset_in_traffic();
    random_traffic();

    if (errors == 0) begin
      $display("PASS allocator-bypass: %0d cases, %0d cycles, %0d allocations, %0d overflows, %0d lost, %0d clears, %0d comparisons",
               cases, cycle, allocations, overflows, losses, clears, checks);
    end else begin
      $display("FAIL allocator-bypass: %0d mismatches, the first in %s", errors, first_case);
      $error("slot allocator differs from the reference");
    end
    $finish;
  end

endmodule
