`timescale 1ns / 1ps

module scan_capture_tb;
  import dedx_pkg::*;

  localparam int QUEUES = STREAMS * BANKS;
  localparam int ENGINES = 2;
  localparam realtime LNK_PERIOD = 15.593;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime MODE_GAP = 63.0;
  localparam realtime CAPTURE_LENGTH = 94.0;
  localparam realtime RESET_LENGTH = 124.7;
  localparam realtime END_RESET_LENGTH = 171.5;
  localparam int SHIFT_PULSES = 3;
  localparam int FUNC_CYCLES = 16;
  localparam int SHOW = 20;

  logic        clk_hit = 1'b0;
  logic        clk_lnk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_hit_n = 1'b1;
  logic        rst_lnk_n = 1'b1;
  logic [3:0]  hit_valid = '0;
  logic [31:0] hit_data [4] = '{default: '0};
  logic        trk_valid = 1'b0;
  logic [38:0] trk_data = '0;
  logic        trg_valid;
  logic [39:0] trg_data;

  always begin
    #6.238 clk_hit = 1'b1;
    #6.237 clk_hit = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #7.797 clk_lnk = 1'b1;
      #7.796 clk_lnk = 1'b0;
    end
  end

  dedx_trigger #(
    .ENGINES (ENGINES)
  ) dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_hit_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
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

  // scan load
  // The RTL has no chains, so a load deposits random values into every flop that the
  // layout puts on a chain, forcing and releasing each register at once. The controllers'
  // own flops, the clock gate latches and the SRAM contents are not scanned and are left
  // as shift mode leaves them.
  event load_state;
  int   loaded_registers = 0;
  int   loaded_bits = 0;

`define SCAN_LOAD(target) \
  always @(load_state) begin \
    logic [255:0] noise; \
    for (int w = 0; w < 8; w++) noise[32 * w +: 32] = $urandom; \
    force target = noise; \
    release target; \
  end \
  initial begin \
    loaded_registers++; \
    loaded_bits += $bits(target); \
  end

`define LOAD_SYNC(path) \
  `SCAN_LOAD(path.stage_1) \
  `SCAN_LOAD(path.stage_2)

`define LOAD_HIT_INPUT(path) \
  `SCAN_LOAD(path.word_valid) \
  `SCAN_LOAD(path.word)

`define LOAD_EDGE_PAIRING(path) \
  `SCAN_LOAD(path.sweeping) \
  `SCAN_LOAD(path.sweep_address) \
  `SCAN_LOAD(path.ready) \
  `SCAN_LOAD(path.prescale) \
  `SCAN_LOAD(path.age_step) \
  `SCAN_LOAD(path.scrub_address) \
  `SCAN_LOAD(path.s1_valid) \
  `SCAN_LOAD(path.s1_scrub) \
  `SCAN_LOAD(path.s1_wire) \
  `SCAN_LOAD(path.s1_leading) \
  `SCAN_LOAD(path.s1_time) \
  `SCAN_LOAD(path.s1_tag) \
  `SCAN_LOAD(path.s2_valid) \
  `SCAN_LOAD(path.s2_scrub) \
  `SCAN_LOAD(path.s2_wire) \
  `SCAN_LOAD(path.s2_leading) \
  `SCAN_LOAD(path.s2_time) \
  `SCAN_LOAD(path.s2_tag) \
  `SCAN_LOAD(path.s2_read) \
  `SCAN_LOAD(path.s2_same_s3) \
  `SCAN_LOAD(path.s2_same_s4) \
  `SCAN_LOAD(path.s2_same_s5) \
  `SCAN_LOAD(path.s3_update) \
  `SCAN_LOAD(path.s3_wire) \
  `SCAN_LOAD(path.s3_entry) \
  `SCAN_LOAD(path.s4_update) \
  `SCAN_LOAD(path.s4_wire) \
  `SCAN_LOAD(path.s4_entry) \
  `SCAN_LOAD(path.s5_update) \
  `SCAN_LOAD(path.s5_entry) \
  `SCAN_LOAD(path.pair_valid) \
  `SCAN_LOAD(path.pair_tag) \
  `SCAN_LOAD(path.pair_tot) \
  `SCAN_LOAD(path.orphan)

`define LOAD_CHARGE_CONVERSION(path) \
  `SCAN_LOAD(path.c1_valid) \
  `SCAN_LOAD(path.c1_tag) \
  `SCAN_LOAD(path.c1_excess) \
  `SCAN_LOAD(path.c1_slope) \
  `SCAN_LOAD(path.c1_offset) \
  `SCAN_LOAD(path.c2_valid) \
  `SCAN_LOAD(path.c2_tag) \
  `SCAN_LOAD(path.c2_product) \
  `SCAN_LOAD(path.c2_offset) \
  `SCAN_LOAD(path.hit_charge)

  // resets and hit streams
  `LOAD_SYNC(dut.u_rst_hit_sync.u_sync)
  `LOAD_SYNC(dut.u_rst_lnk_sync.u_sync)
  `LOAD_HIT_INPUT(dut.u_hit_input_0)
  `SCAN_LOAD(dut.u_hit_input_0.g_config_valid.enable_seen)
  `LOAD_HIT_INPUT(dut.u_hit_input_1)
  `LOAD_HIT_INPUT(dut.u_hit_input_2)
  `LOAD_HIT_INPUT(dut.u_hit_input_3)
  `LOAD_EDGE_PAIRING(dut.u_edge_pairing_0)
  `LOAD_EDGE_PAIRING(dut.u_edge_pairing_1)
  `LOAD_EDGE_PAIRING(dut.u_edge_pairing_2)
  `LOAD_EDGE_PAIRING(dut.u_edge_pairing_3)
  `LOAD_CHARGE_CONVERSION(dut.u_charge_conversion_0)
  `LOAD_CHARGE_CONVERSION(dut.u_charge_conversion_1)
  `LOAD_CHARGE_CONVERSION(dut.u_charge_conversion_2)
  `LOAD_CHARGE_CONVERSION(dut.u_charge_conversion_3)

  // slot allocator
  `SCAN_LOAD(dut.u_slot_allocator.hit_valid)
  `SCAN_LOAD(dut.u_slot_allocator.hit_tag)
  `SCAN_LOAD(dut.u_slot_allocator.alloc_valid)
  `SCAN_LOAD(dut.u_slot_allocator.overflow_event)
  `SCAN_LOAD(dut.u_slot_allocator.lost_event)
  `SCAN_LOAD(dut.u_slot_allocator.alloc_tag)
  `SCAN_LOAD(dut.u_slot_allocator.alloc_charge)
  `SCAN_LOAD(dut.u_slot_allocator.alloc_index)
  `SCAN_LOAD(dut.u_slot_allocator.alloc_bank)

  for (genvar s = 0; s < STREAMS; s++) begin : g_load_ahead
    `SCAN_LOAD(dut.u_slot_allocator.ahead_cleared[s])
    `SCAN_LOAD(dut.u_slot_allocator.ahead_writer[s])
    `SCAN_LOAD(dut.u_slot_allocator.g_ahead[s].count_read)
    `SCAN_LOAD(dut.u_slot_allocator.g_ahead[s].count_written)
    for (genvar j = 0; j < s; j++) begin : g_pair
      `SCAN_LOAD(dut.u_slot_allocator.g_ahead[s].g_pair[j].match)
    end
  end

  for (genvar t = 0; t < SLOTS; t++) begin : g_load_slot
    `SCAN_LOAD(dut.u_slot_allocator.slot_count[t])
    `SCAN_LOAD(dut.u_slot_allocator.slot_overflow[t])
    `SCAN_LOAD(dut.u_slot_allocator.slot_lost[t])
  end

  // credits and crossbar queues
  for (genvar q = 0; q < QUEUES; q++) begin : g_load_queue
    `SCAN_LOAD(dut.u_slot_allocator.credit[q])
    `SCAN_LOAD(dut.u_write_crossbar.entry_valid[q])
    `SCAN_LOAD(dut.u_write_crossbar.write_pointer[q])
    `SCAN_LOAD(dut.u_write_crossbar.read_pointer[q])
    `SCAN_LOAD(dut.u_write_crossbar.entry[q][0])
    `SCAN_LOAD(dut.u_write_crossbar.entry[q][1])
  end

  // bank writes and reads
  `SCAN_LOAD(dut.u_write_crossbar.write_valid)

  for (genvar b = 0; b < BANKS; b++) begin : g_load_bank
    `SCAN_LOAD(dut.u_write_crossbar.last_served[b])
    `SCAN_LOAD(dut.u_write_crossbar.write_entry[b])
    `SCAN_LOAD(dut.u_track_queue.data_low[b])
    `SCAN_LOAD(dut.u_track_queue.data_high[b])
  end

  // track queue
  `SCAN_LOAD(dut.u_track_queue.input_valid)
  `SCAN_LOAD(dut.u_track_queue.input_record)
  `SCAN_LOAD(dut.u_track_queue.head_tag)
  `SCAN_LOAD(dut.u_track_queue.write_pointer)
  `SCAN_LOAD(dut.u_track_queue.read_pointer)
  `SCAN_LOAD(dut.u_track_queue.occupancy)
  `SCAN_LOAD(dut.u_track_queue.line_accepted)
  `SCAN_LOAD(dut.u_track_queue.line_dropped)
  `SCAN_LOAD(dut.u_track_queue.ripe_count)
  `SCAN_LOAD(dut.u_track_queue.next_engine)
  `SCAN_LOAD(dut.u_track_queue.reserved)
  `SCAN_LOAD(dut.u_track_queue.read_first)
  `SCAN_LOAD(dut.u_track_queue.read_second)
  `SCAN_LOAD(dut.u_track_queue.engine_start)
  `SCAN_LOAD(dut.u_track_queue.dispatch_track)
  `SCAN_LOAD(dut.u_track_queue.start_track)

  for (genvar k = 0; k < 32; k++) begin : g_load_record
    `SCAN_LOAD(dut.u_track_queue.g_entry[k].record)
  end

  for (genvar k = 1; k <= WINDOW; k++) begin : g_load_line
    `SCAN_LOAD(dut.u_track_queue.line_tag[k])
  end

  // sort engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_load_engine
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.pair_loaded)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.pair_index)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.list_done)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_pairs)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_tag)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_path)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_time)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_count)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_overflow)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.bank_lost)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.key_a)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.key_b)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.list_key)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.total)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.record_tag)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.record_count)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.record_overflow)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.record_lost)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.record_veto)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_loaded)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.product_loaded)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.result_valid)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_kept)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_recip)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_tag)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_count)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_overflow)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_lost)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_veto)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.sum_enough)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.product_low)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.product_high)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.result_fields)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.u_beta_veto.partial_low)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.u_beta_veto.partial_high)
    `SCAN_LOAD(dut.g_engine[e].u_sort_engine.u_beta_veto.fast)
  end

  // trigger words
  `SCAN_LOAD(dut.u_trigger_arbiter.turn)
  `SCAN_LOAD(dut.u_trigger_arbiter.side_last)
  `LOAD_SYNC(dut.u_trigger_fifo.u_lnk_reset_sync)
  `LOAD_SYNC(dut.u_trigger_fifo.u_hit_reset_sync)
  `LOAD_SYNC(dut.u_trigger_fifo.u_hit_clear_sync)
  `LOAD_SYNC(dut.u_trigger_fifo.u_lnk_clear_sync)
  `SCAN_LOAD(dut.u_trigger_fifo.hit_stop)
  `SCAN_LOAD(dut.u_trigger_fifo.lnk_stop)
  `SCAN_LOAD(dut.u_trigger_fifo.wr_ptr)
  `SCAN_LOAD(dut.u_trigger_fifo.wr_gray)
  `SCAN_LOAD(dut.u_trigger_fifo.rd_ptr)
  `SCAN_LOAD(dut.u_trigger_fifo.rd_gray)
  `SCAN_LOAD(dut.u_trigger_fifo.trg_valid)
  `SCAN_LOAD(dut.u_trigger_fifo.trg_data)

  for (genvar i = 0; i < 5; i++) begin : g_load_gray
    `LOAD_SYNC(dut.u_trigger_fifo.g_rd_sync[i].u_sync)
    `LOAD_SYNC(dut.u_trigger_fifo.g_wr_sync[i].u_sync)
  end

  for (genvar i = 0; i < 16; i++) begin : g_load_fifo
    `SCAN_LOAD(dut.u_trigger_fifo.g_entry[i].word)
  end

  // configuration
  `SCAN_LOAD(dut.u_packet_decoder.word_valid)
  `SCAN_LOAD(dut.u_packet_decoder.word_error)
  `SCAN_LOAD(dut.u_packet_decoder.readback_fresh)

  for (genvar p = 0; p < 2; p++) begin : g_load_side
    `SCAN_LOAD(dut.u_packet_decoder.word_field[p])
    `SCAN_LOAD(dut.u_packet_decoder.word_data[p])
  end

  `SCAN_LOAD(dut.u_config_registers.tot_max)
  `SCAN_LOAD(dut.u_config_registers.beta_scale)
  `SCAN_LOAD(dut.u_config_registers.mean_threshold)
  `SCAN_LOAD(dut.u_config_registers.min_hits)
  `SCAN_LOAD(dut.u_config_registers.stream_enable)

  for (genvar c = 0; c < 10; c++) begin : g_load_counter
    `SCAN_LOAD(dut.u_config_registers.g_counter[c].value)
  end

  for (genvar s = 0; s < 4; s++) begin : g_load_curve
    for (genvar j = 1; j < 8; j++) begin : g_breakpoint
      `SCAN_LOAD(dut.u_config_registers.g_stream[s].g_breakpoint[j].value)
    end
    for (genvar g = 0; g < 8; g++) begin : g_segment
      `SCAN_LOAD(dut.u_config_registers.g_stream[s].g_segment[g].slope_value)
      `SCAN_LOAD(dut.u_config_registers.g_stream[s].g_segment[g].offset_value)
    end
  end

`undef LOAD_CHARGE_CONVERSION
`undef LOAD_EDGE_PAIRING
`undef LOAD_HIT_INPUT
`undef LOAD_SYNC
`undef SCAN_LOAD

  // checks
  int    errors = 0;
  int    round = 0;
  int    loads = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("round %0d: %s", round, message);
    end
    if (errors <= SHOW) begin
      $display("FAIL round %0d: %s", round, message);
    end
  endfunction

  function automatic void expect_state(string expected, string step);
    string hit_state = dut.u_occ_hit.state.name();
    string lnk_state = dut.u_occ_lnk.state.name();
    if (hit_state != expected || lnk_state != expected) begin
      fail($sformatf("%s: controllers in %s and %s, expected %s", step, hit_state, lnk_state, expected));
    end
  endfunction

  // pulses of each PLL clock in a capture
  bit capturing = 1'b0;
  int capture_pulses [2];

  always @(posedge dut.hit_clk) begin
    if (capturing) begin
      capture_pulses[0]++;
    end
  end

  always @(posedge dut.lnk_clk) begin
    if (capturing) begin
      capture_pulses[1]++;
    end
  end

  // From the first load to the release of the resets no func edge may find a domain
  // out of reset.
  bit loaded = 1'b0;

  always @(posedge dut.hit_clk) begin
    if (loaded && !test_mode && dut.hit_rst_n !== 1'b0) begin
      fail($sformatf("clk_hit edge in func mode with hit_rst_n %b on a loaded state", dut.hit_rst_n));
    end
  end

  always @(posedge dut.lnk_clk) begin
    if (loaded && !test_mode && dut.lnk_rst_n !== 1'b0) begin
      fail($sformatf("clk_lnk edge in func mode with lnk_rst_n %b on a loaded state", dut.lnk_rst_n));
    end
  end

  // protocol steps
  // Each step waits a random part of a clk_lnk period first, so that the pins move at
  // every phase of both PLL clocks over the rounds.
  task automatic phase();
    #($urandom_range(15593) * 1ps);
  endtask

  task automatic random_pins();
    for (int s = 0; s < 4; s++) begin
      hit_valid[s] = 1'($urandom);
      hit_data[s] = $urandom;
    end
    trk_valid = 1'($urandom);
    trk_data = {7'($urandom), $urandom};
  endtask

  task automatic idle_pins();
    hit_valid = '0;
    trk_valid = 1'b0;
  endtask

  task automatic load();
    -> load_state;
    #1;
    loads++;
    loaded = 1'b1;
  endtask

  // A scan_clk pulse clocks the functional logic in the RTL, so each pulse starts from a
  // new load.
  task automatic shift();
    repeat (SHIFT_PULSES) begin
      load();
      #SCAN_HALF scan_clk = 1'b1;
      #SCAN_HALF scan_clk = 1'b0;
    end
    load();
  endtask

  task automatic run_round();
    // shift
    random_pins();
    phase();
    test_mode = 1'b1;
    #MODE_GAP;
    scan_en = 1'b1;
    #MODE_GAP;
    expect_state("SHIFT", "shift");
    shift();

    // capture
    phase();
    random_pins();
    capture_pulses = '{0, 0};
    capturing = 1'b1;
    scan_en = 1'b0;
    #CAPTURE_LENGTH;
    capturing = 1'b0;
    if (capture_pulses[0] != 2 || capture_pulses[1] != 2) begin
      fail($sformatf("capture gave %0d clk_hit and %0d clk_lnk pulses, expected 2 of each",
                     capture_pulses[0], capture_pulses[1]));
    end
    expect_state("DONE", "capture");

    // unload, which shifts in the next load
    scan_en = 1'b1;
    #MODE_GAP;
    shift();

    // end of the test
    phase();
    idle_pins();
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    phase();
    test_mode = 1'b0;
    #MODE_GAP;
    scan_en = 1'b0;
    #END_RESET_LENGTH;
    expect_state("FUNC", "end of test");
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    loaded = 1'b0;

    // func
    repeat (FUNC_CYCLES) @(posedge clk_hit);
    #1;
    if (dut.hit_rst_n !== 1'b1 || dut.lnk_rst_n !== 1'b1) begin
      fail($sformatf("resets not released after %0d clk_hit cycles: hit_rst_n %b, lnk_rst_n %b",
                     FUNC_CYCLES, dut.hit_rst_n, dut.lnk_rst_n));
    end
  endtask

  int rounds = 300;

  initial begin
    #50ms;
    $display("FAIL scan-capture: watchdog in round %0d", round);
    $finish;
  end

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    #1;
    $display("note scan-capture: %0d registers of %0d bits loaded with random values in each load",
             loaded_registers, loaded_bits);

    // power-up reset
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #RESET_LENGTH;
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    repeat (FUNC_CYCLES) @(posedge clk_hit);

    for (round = 1; round <= rounds; round++) begin
      run_round();
    end
    round = rounds;

    if (errors == 0) begin
      $display("PASS scan-capture: %0d rounds of load, capture and end of test, %0d loads, %.1f us simulated",
               rounds, loads, $realtime / 1000.0);
    end else begin
      $display("FAIL scan-capture: %0d errors, the first in %s", errors, first_error);
      $error("scan capture check failed");
    end
    $finish;
  end

endmodule
