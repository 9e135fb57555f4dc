`timescale 1ns / 1ps

module side_order_tb;

  localparam realtime HIT_HIGH = 6.238;
  localparam realtime HIT_LOW = 6.237;
  localparam realtime LNK_HIGH = 7.797;
  localparam realtime LNK_LOW = 7.796;
  // a quarter of the link period, so that the FIFO never fills
  localparam realtime FAST_HIGH = 1.950;
  localparam realtime FAST_LOW = 1.948;
  localparam realtime RESET_NS = 200.0;

  localparam int ENGINES = 2;
  localparam int R_EDGE = 450;          // edge of the first record, counted from the release
  localparam int WRITE_EDGE = 280;      // first configuration write before the burst
  localparam int IDLE_CYCLES = 150;     // cycles without a trigger word that end a run
  localparam int DRAIN_LIMIT = 4000;
  localparam int SHOW = 12;             // FAIL lines printed per case

  localparam bit [6:0] RECORD_DROP = 7'h0E;
  localparam bit [6:0] READBACK_DROP = 7'h0F;
  localparam bit [6:0] ERROR_DROP = 7'h11;

  logic        clk_hit = 1'b0;
  logic        clk_lnk = 1'b0;
  logic        rst_hit_n = 1'b1;
  logic        rst_lnk_n = 1'b1;
  logic        hit0_valid = 1'b0;
  logic [31:0] hit0_data = '0;
  logic        trk_valid = 1'b0;
  logic [38:0] trk_data = '0;
  logic        trg_valid;
  logic [39:0] trg_data;

  realtime lnk_high = LNK_HIGH;
  realtime lnk_low = LNK_LOW;

  always begin
    #HIT_HIGH clk_hit = 1'b1;
    #HIT_LOW clk_hit = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #(lnk_low) clk_lnk = 1'b1;
      #(lnk_high) clk_lnk = 1'b0;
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
    .hit0_valid (hit0_valid),
    .hit0_data  (hit0_data),
    .hit1_valid (1'b0),
    .hit1_data  (32'h0),
    .hit2_valid (1'b0),
    .hit2_data  (32'h0),
    .hit3_valid (1'b0),
    .hit3_data  (32'h0),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .trg_valid  (trg_valid),
    .trg_data   (trg_data)
  );

  // reporting

  string case_name = "";
  int    case_errors = 0;
  int    case_shown = 0;

  function automatic void fail(string message);
    if (case_shown < SHOW) begin
      $display("FAIL %s: %s", case_name, message);
    end else if (case_shown == SHOW) begin
      $display("FAIL %s: further failures not shown", case_name);
    end
    case_shown++;
    case_errors++;
  endfunction

  // stimulus by edge

  // Each word is driven 1 ns after the edge before the one that registers it.
  int        cycle = 0;
  int        base = 0;         // edge n after the release is edge base + n
  bit [31:0] cfg_plan [int];
  bit [38:0] rec_plan [int];

  always @(posedge clk_hit) begin
    cycle++;
    #1;
    hit0_valid = cfg_plan.exists(cycle + 1);
    hit0_data = hit0_valid ? cfg_plan[cycle + 1] : '0;
    cfg_plan.delete(cycle + 1);
    trk_valid = rec_plan.exists(cycle + 1);
    trk_data = trk_valid ? rec_plan[cycle + 1] : '0;
    rec_plan.delete(cycle + 1);
  end

  function automatic bit [31:0] config_word(bit read, bit [6:0] address, bit [15:0] data);
    return {8'd255, read, address, data};
  endfunction

  function automatic void plan_config(int at, bit [31:0] word);
    if (cfg_plan.exists(at)) begin
      fail($sformatf("stimulus: two configuration words at edge %0d", at - base));
    end
    cfg_plan[at] = word;
  endfunction

  task automatic advance_to(int target);
    while (cycle < target) begin
      @(posedge clk_hit);
    end
    #2;
  endtask

  // trigger words

  bit        collecting = 1'b0;
  bit [39:0] got [$];
  int        last_word_cycle = 0;

  always @(posedge clk_lnk) begin
    if (collecting) begin
      if (trg_valid === 1'b1) begin
        got.push_back(trg_data);
        last_word_cycle = cycle;
      end else if (trg_valid !== 1'b0) begin
        fail($sformatf("trg_valid %b at %.3f ns", trg_valid, $realtime));
      end
    end
  end

  task automatic wait_idle();
    int start;

    start = cycle;
    last_word_cycle = last_word_cycle > cycle ? last_word_cycle : cycle;
    while (cfg_plan.size() > 0 || rec_plan.size() > 0 || cycle - last_word_cycle < IDLE_CYCLES) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("trigger words still coming %0d cycles after the last request", DRAIN_LIMIT));
        break;
      end
      advance_to(cycle + 1);
    end
  endtask

  // one run

  typedef struct {
    int       at;     // from R
    bit [6:0] tag;
  } record_t;

  typedef struct {
    int        at;    // from R
    bit [6:0]  address;
    bit [15:0] data;  // expected readback
    bit        kept;  // at least two cycles after the previous read: never dropped
  } read_t;

  typedef struct {
    int    request;   // edge from R
    string name;
  } side_t;

  record_t   records [$];
  read_t     reads [$];
  bit [15:0] written [bit [6:0]];
  bit        fast_link = 1'b0;
  string     run_name = "";

  // what a run saw
  int        record_drops;
  int        readback_drops;
  int        error_drops;
  int        track_count;
  int        error_count;
  int        readback_count;
  bit        error_seen [int];
  bit        read_seen [int];

  function automatic string where();
    return run_name == "" ? "" : {run_name, ": "};
  endfunction

  // value of a register that the runs read during a burst: identity, breakpoints, slopes
  // and offsets, which act on hits alone
  function automatic bit [15:0] register_value(bit [6:0] address);
    if (written.exists(address)) begin
      return written[address];
    end
    if (address == 7'h00) begin
      return 16'hDED0 + ENGINES;
    end
    if (address >= 7'h20 && address < 7'h40) begin
      return address[2:0] == 0 ? 16'h0 : 16'(512 * address[2:0]);
    end
    if (address >= 7'h40 && address < 7'h60) begin
      return 16'd64;
    end
    if (address >= 7'h60) begin
      return 16'(512 * address[2:0]);
    end
    return 16'hxxxx;
  endfunction

  function automatic bit [15:0] register_mask(bit [6:0] address);
    if (address >= 7'h20 && address < 7'h40) return 16'h0FFF;
    if (address >= 7'h40 && address < 7'h60) return 16'h03FF;
    if (address >= 7'h60) return 16'h3FFF;
    return 16'h0000;
  endfunction

  function automatic void add_read(int at, bit [6:0] address);
    read_t read;

    read.at = at;
    read.address = address;
    read.data = register_value(address);
    read.kept = reads.size() == 0 || at - reads[$].at >= 2;
    reads.push_back(read);
  endfunction

  // a read through the configuration port once the block is idle
  task automatic read_register(bit [6:0] address, output int value);
    int mark;
    int found;

    mark = got.size();
    plan_config(cycle + 4, config_word(1'b1, address, 16'h0));
    advance_to(cycle + 40);
    wait_idle();
    found = 0;
    value = -1;
    for (int i = mark; i < got.size(); i++) begin
      if (got[i][39:38] == 2'b10 && got[i][37:31] == address) begin
        found++;
        value = got[i][15:0];
      end else begin
        fail($sformatf("%sword %h while reading register 0x%02h", where(), got[i], address));
      end
    end
    if (found != 1) begin
      fail($sformatf("%s%0d readback words of register 0x%02h", where(), found, address));
    end
  endtask

  // Both resets, the link clock set, the writes, records and reads of the run planned, and
  // the counters read back once every word has left.
  task automatic run();
    int r;
    int mark;
    int value;
    int at;

    @(posedge clk_hit);
    #3;
    collecting = 1'b0;
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    lnk_high = fast_link ? FAST_HIGH : LNK_HIGH;
    lnk_low = fast_link ? FAST_LOW : LNK_LOW;
    #(RESET_NS);
    @(posedge clk_hit);
    #3;
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    base = cycle;
    collecting = 1'b1;
    got.delete();

    at = base + WRITE_EDGE;
    foreach (written[address]) begin
      plan_config(at, config_word(1'b0, address, written[address]));
      at += 2;
    end
    r = base + R_EDGE;
    if (at >= r - 20) begin
      fail("stimulus: writes reach the burst");
    end
    foreach (records[i]) begin
      rec_plan[r + records[i].at] = {records[i].tag, 16'd0, 16'd1};
    end
    foreach (reads[i]) begin
      plan_config(r + reads[i].at, config_word(1'b1, reads[i].address, 16'h0));
    end
    advance_to(r + 100);
    wait_idle();
    mark = got.size();

    read_register(RECORD_DROP, record_drops);
    read_register(READBACK_DROP, readback_drops);
    read_register(ERROR_DROP, error_drops);
    while (got.size() > mark) void'(got.pop_back());
  endtask

  // order and count rules

  function automatic void judge();
    int      record_index [int];
    int      read_index [int];
    bit      track_seen [int];
    int      last_track;
    side_t   side [$];
    side_t   entry;
    bit [6:0] tag;
    bit [6:0] address;
    bit [39:0] expected;

    foreach (records[i]) record_index[records[i].tag] = i;
    foreach (reads[i]) begin
      if (read_index.exists(reads[i].address)) begin
        fail($sformatf("stimulus: register 0x%02h read twice", reads[i].address));
      end
      read_index[reads[i].address] = i;
    end
    track_count = 0;
    error_count = 0;
    readback_count = 0;
    error_seen.delete();
    read_seen.delete();
    last_track = -1;

    foreach (got[i]) begin
      case (got[i][39:38])
        2'b01: begin
          tag = got[i][37:31];
          track_count++;
          if (!record_index.exists(tag)) begin
            fail($sformatf("%strack word %h of no record", where(), got[i]));
            continue;
          end
          expected = {2'b01, tag, 31'b0};
          if (got[i] !== expected) begin
            fail($sformatf("%strack word of tag %0d is %h, expected %h", where(), tag, got[i], expected));
          end
          if (track_seen.exists(tag)) begin
            fail($sformatf("%strack word of tag %0d came twice", where(), tag));
          end else if (record_index[tag] < last_track) begin
            fail($sformatf("%strack word of tag %0d (record at R+%0d) after that of tag %0d (record at R+%0d)", where(),
                           tag, records[record_index[tag]].at, records[last_track].tag, records[last_track].at));
          end
          track_seen[tag] = 1'b1;
          last_track = record_index[tag] > last_track ? record_index[tag] : last_track;
        end
        2'b10: begin
          address = got[i][37:31];
          readback_count++;
          if (!read_index.exists(address)) begin
            fail($sformatf("%sreadback word %h of no read", where(), got[i]));
            continue;
          end
          if (read_seen.exists(address)) begin
            fail($sformatf("%sreadback word of 0x%02h came twice", where(), address));
          end
          read_seen[address] = 1'b1;
          expected = {2'b10, address, 15'b0, reads[read_index[address]].data};
          if (got[i] !== expected) begin
            fail($sformatf("%sreadback word of 0x%02h is %h, expected %h", where(), address, got[i], expected));
          end
          entry.request = reads[read_index[address]].at;
          entry.name = $sformatf("readback word of 0x%02h (read at R+%0d)", address, entry.request);
          side.push_back(entry);
        end
        2'b11: begin
          tag = got[i][37:31];
          error_count++;
          if (!record_index.exists(tag)) begin
            fail($sformatf("%serror word %h of no record", where(), got[i]));
            continue;
          end
          if (error_seen.exists(tag)) begin
            fail($sformatf("%serror word of tag %0d came twice", where(), tag));
          end
          error_seen[tag] = 1'b1;
          expected = {2'b11, tag, 15'b0, 16'd1};
          if (got[i] !== expected) begin
            fail($sformatf("%serror word of tag %0d is %h, expected %h", where(), tag, got[i], expected));
          end
          entry.request = records[record_index[tag]].at;
          entry.name = $sformatf("error word of tag %0d (record at R+%0d)", tag, entry.request);
          side.push_back(entry);
        end
        default: fail($sformatf("%stype 00 word %h", where(), got[i]));
      endcase
    end

    // readback and error words in the order of their requests
    for (int j = 0; j < side.size(); j++) begin
      for (int i = 0; i < j; i++) begin
        if (side[i].request > side[j].request) begin
          fail($sformatf("%s%s after the %s", where(), side[j].name, side[i].name));
        end
      end
    end

    foreach (error_seen[t]) begin
      if (track_seen.exists(t)) begin
        fail($sformatf("%sboth a track word and an error word of tag %0d", where(), t));
      end
    end
    if (track_count + record_drops != records.size()) begin
      fail($sformatf("%s%0d track words and record_drop_count %0d for %0d records", where(), track_count,
                     record_drops, records.size()));
    end
    if (error_count + error_drops != record_drops) begin
      fail($sformatf("%s%0d error words and error_drop_count %0d for record_drop_count %0d", where(), error_count,
                     error_drops, record_drops));
    end
    if (readback_count + readback_drops != reads.size()) begin
      fail($sformatf("%s%0d readback words and readback_drop_count %0d for %0d reads", where(), readback_count,
                     readback_drops, reads.size()));
    end
    foreach (reads[i]) begin
      if (reads[i].kept && !read_seen.exists(reads[i].address)) begin
        fail($sformatf("%sno readback word of 0x%02h (read at R+%0d, %s)", where(), reads[i].address, reads[i].at,
                       i == 0 ? "the first read" : $sformatf("%0d cycles after the previous read",
                                                             reads[i].at - reads[i - 1].at)));
      end
    end
    $display("note %s: %s%0d records, %0d track words, %0d error words, %0d of %0d readback words; counters record_drop %0d, readback_drop %0d, error_drop %0d; leaving:%s",
             case_name, where(), records.size(), track_count, error_count, readback_count, reads.size(), record_drops,
             readback_drops, error_drops, side_order());
  endfunction

  function automatic string side_order();
    string text;

    text = "";
    foreach (got[i]) begin
      if (got[i][39:38] == 2'b10) text = {text, $sformatf(" rb(0x%02h)", got[i][37:31])};
      if (got[i][39:38] == 2'b11) text = {text, $sformatf(" err(%0d)", got[i][37:31])};
    end
    return text;
  endfunction

  function automatic void clear_plan();
    records.delete();
    reads.delete();
    written.delete();
    run_name = "";
  endfunction

  function automatic void plan_burst(int count);
    for (int k = 0; k < count; k++) begin
      records.push_back('{at: k, tag: 7'(k)});
    end
  endfunction

  // cases

  // 40 records at R to R+39 and one read of 0x00 at R+read_at, at the main grade's clocks
  task automatic lone_read(int read_at, bit exact);
    clear_plan();
    fast_link = 1'b0;
    plan_burst(40);
    add_read(read_at, 7'h00);
    run();
    judge();
    if (readback_drops != 0) begin
      fail($sformatf("readback_drop_count %0d, expected 0", readback_drops));
    end
    if (!exact) begin
      return;
    end
    if (record_drops != 4) begin
      fail($sformatf("record_drop_count %0d, expected 4", record_drops));
    end
    for (int t = 0; t < 36; t++) begin
      if (error_seen.exists(t)) fail($sformatf("error word of tag %0d, whose record the queue had room for", t));
    end
    foreach (error_seen[t]) begin
      if (t == 38) fail("error word of tag 38, whose error word must be dropped behind tag 37's");
    end
    for (int t = 36; t < 40; t++) begin
      if (t != 38 && !error_seen.exists(t)) fail($sformatf("error word of tag %0d missing", t));
    end
    if (error_drops != 1) begin
      fail($sformatf("error_drop_count %0d, expected 1", error_drops));
    end
    if (track_count != 36) begin
      fail($sformatf("%0d track words, expected 36 (tags 0 to 35)", track_count));
    end
  endtask

  // reads every other cycle through an 80-record burst at one phase, fast link
  task automatic every_other(int phase);
    bit [6:0] addresses [$];
    int       next;

    clear_plan();
    fast_link = 1'b1;
    run_name = $sformatf("phase %0d", phase);
    plan_burst(80);
    // 0x00 first, then breakpoints, slopes and offsets, each written first with a value of
    // its own, from a different place in the list at each phase
    for (int a = 'h21; a < 'h80; a++) begin
      if (a % 8 != 0 || a >= 'h40) addresses.push_back(7'(a));
    end
    next = (phase * 23) % addresses.size();
    for (int at = phase - 8; at < 90; at += 2) begin
      bit [6:0] address;

      if (reads.size() == 0) begin
        address = 7'h00;
      end else begin
        address = addresses[next];
        next = (next + 1) % addresses.size();
        written[address] = 16'(($urandom() & register_mask(address)) | 16'h1);
      end
      add_read(at, address);
    end
    run();
    judge();
    if (readback_drops != 0) begin
      fail($sformatf("%sreadback_drop_count %0d with reads two cycles apart and a FIFO with room", where(),
                     readback_drops));
    end
    if (record_drops == 0) begin
      fail($sformatf("%sno record dropped, the burst tests nothing", where()));
    end
  endtask

  // pairs of reads one cycle apart every four cycles through an 80-record burst, fast link:
  // the second of a pair may be dropped and counted, the first never
  task automatic read_pairs(int phase);
    int next;

    clear_plan();
    fast_link = 1'b1;
    run_name = $sformatf("phase %0d", phase);
    plan_burst(80);
    next = 7'h40;
    for (int at = phase - 8; at < 90; at += 4) begin
      for (int k = 0; k < 2; k++) begin
        written[7'(next)] = 16'(($urandom() & register_mask(7'(next))) | 16'h1);
        add_read(at + k, 7'(next));
        next++;
      end
    end
    run();
    judge();
    if (record_drops == 0) begin
      fail($sformatf("%sno record dropped, the burst tests nothing", where()));
    end
  endtask

  task automatic run_case(string name);
    case_name = name;
    case_errors = 0;
    case_shown = 0;
    case (name)
      "read_at_37": lone_read(37, 1'b1);
      "read_at_38": lone_read(38, 1'b1);
      "reads_every_other": for (int p = 0; p < 4; p++) every_other(p);
      "read_pairs": for (int p = 0; p < 2; p++) read_pairs(p);
      // the burst of read_at_37 without a read and with the read at R+30 to R+44, judged
      // by the rule alone
      "read_sweep":
        for (int at = 29; at <= 44; at++) begin
          if (at == 37 || at == 38) continue;
          clear_plan();
          fast_link = 1'b0;
          plan_burst(40);
          if (at == 29) begin
            run_name = "no read";
          end else begin
            run_name = $sformatf("read at R+%0d", at);
            add_read(at, 7'h00);
          end
          run();
          judge();
          if (readback_drops != 0) fail($sformatf("%sreadback_drop_count %0d, expected 0", where(), readback_drops));
        end
      // two reads one cycle apart moved over the burst of read_at_37, the first readback
      // word leaving as the second read and an error word arrive
      "pair_sweep":
        for (int at = 30; at <= 43; at++) begin
          clear_plan();
          fast_link = 1'b0;
          plan_burst(40);
          run_name = $sformatf("reads at R+%0d and R+%0d", at, at + 1);
          written[7'h41] = 16'h0155;
          written[7'h42] = 16'h02AA;
          add_read(at, 7'h41);
          add_read(at + 1, 7'h42);
          run();
          judge();
        end
      default: fail("unknown case");
    endcase
  endtask

  string cases [$] = '{"read_at_37", "read_at_38", "reads_every_other", "read_pairs", "read_sweep", "pair_sweep"};

  initial begin
    #4000000;
    $display("FAIL %s: watchdog", case_name);
    $fatal(1, "side-order watchdog");
  end

  initial begin
    string chosen;
    int    failed;
    int    ran;

    // both resets from the start, as run() holds them again
    #1;
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;

    if ($value$plusargs("case=%s", chosen)) begin
      cases = '{chosen};
    end
    failed = 0;
    ran = 0;
    foreach (cases[i]) begin
      run_case(cases[i]);
      ran++;
      if (case_errors == 0) begin
        $display("PASS %s", cases[i]);
      end else begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS side-order: %0d cases, %.1f us simulated", ran, $realtime / 1000.0);
      $finish;
    end
    $display("FAIL side-order: %0d of %0d cases failed", failed, ran);
    $fatal(1, "side-order failed");
  end

endmodule
