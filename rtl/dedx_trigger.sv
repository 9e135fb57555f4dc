module dedx_trigger #(
  parameter int ENGINES = 2
) (
  input  logic        clk_hit,
  input  logic        rst_hit_n,
  input  logic        clk_lnk,
  input  logic        rst_lnk_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  input  logic        trk_valid,
  input  logic [38:0] trk_data,
  output logic        trg_valid,
  output logic [39:0] trg_data
);

  logic                    hit_clk;
  logic                    lnk_clk;
  // the trigger fifo also samples each reset as data in the other domain
  /* verilator lint_off SYNCASYNCNET */
  logic                    hit_rst_n;
  logic                    lnk_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // streams
  logic [3:0]              hit_valid;
  logic [3:0][31:0]        hit_data;
  logic [3:0]              edge_valid;
  logic [3:0][7:0]         edge_wire;
  logic [3:0]              edge_leading;
  logic [3:0][15:0]        edge_time;
  logic [3:0][6:0]         edge_tag;
  logic [3:0]              pairing_ready;
  logic [3:0]              pair_valid;
  logic [3:0][6:0]         pair_tag;
  logic [3:0][11:0]        pair_tot;
  logic [3:0]              orphan;
  logic [3:0]              pair_rd_en;
  logic [3:0][7:0]         pair_rd_addr;
  logic [3:0][31:0]        pair_rd_data;
  logic [3:0]              pair_wr_en;
  logic [3:0][7:0]         pair_wr_addr;
  logic [3:0][31:0]        pair_wr_data;
  logic [3:0]              ahead_valid;
  logic [3:0][6:0]         ahead_tag;
  logic [3:0][13:0]        conv_charge;

  // configuration split from stream 0
  logic                    cfg_valid;
  logic                    cfg_read;
  logic [6:0]              cfg_addr;
  logic [15:0]             cfg_wdata;

  // slots and banks
  logic [15:0]             credit_return;
  logic [1:0]              clear_valid;
  logic [13:0]             clear_tag;
  logic [6:0]              query_tag;
  logic [4:0]              query_count;
  logic                    query_overflow;
  logic                    query_lost;
  logic                    query_pending;
  logic [3:0]              alloc_valid;
  logic [27:0]             alloc_tag;
  logic [15:0]             alloc_index;
  logic [7:0]              alloc_bank;
  logic [55:0]             alloc_charge;
  logic [3:0]              overflow_event;
  logic [3:0]              lost_event;
  logic [3:0]              bank_wr_en;
  logic [3:0][7:0]         bank_wr_addr;
  logic [3:0][3:0]         bank_wr_mask;
  logic [3:0][31:0]        bank_wr_data;
  logic [3:0]              bank_rd_en;
  logic [3:0][7:0]         bank_rd_addr;
  logic [3:0][31:0]        bank_rd_data;

  // dispatch and engines
  logic                    track_ready;
  logic [ENGINES-1:0]      engine_free;
  logic [ENGINES-1:0]      engine_start;
  logic [6:0]              track_tag;
  logic [15:0]             track_path;
  logic [15:0]             track_time;
  logic [4:0]              track_count;
  logic                    track_overflow;
  logic                    track_lost;
  logic [16*14-1:0]        track_charges;
  logic                    record_drop;
  logic                    error_valid;
  logic [6:0]              error_tag;
  logic [ENGINES-1:0]      result_valid;
  logic [ENGINES*40-1:0]   result_word;
  logic [ENGINES-1:0]      result_taken;

  // trigger words
  logic                    side_valid;
  logic [39:0]             side_word;
  logic                    side_taken;
  logic                    fifo_full;
  logic                    fifo_wr_ready;
  logic                    fifo_wr_en;
  logic [39:0]             fifo_wr_data;
  logic                    discard;
  logic                    readback_drop;
  logic [1:0]              error_drop;

  // registers
  logic                    reg_we;
  logic [6:0]              reg_waddr;
  logic [15:0]             reg_wdata;
  logic [6:0]              reg_raddr;
  logic [15:0]             reg_rdata;
  logic [11:0]             tot_max;
  logic [11:0]             beta_scale;
  logic                    veto_off;
  logic [4:0]              min_hits;
  logic [13:0]             mean_threshold;
  logic [3:0]              stream_enable;
  logic [3:0][83:0]        breakpoints;
  logic [3:0][79:0]        slopes;
  logic [3:0][111:0]       offsets;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  clock_controller u_occ_hit (
    .pll_clk   (clk_hit),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_hit_n),
    .clk_out   (hit_clk)
  );

  clock_controller u_occ_lnk (
    .pll_clk   (clk_lnk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_lnk_n),
    .clk_out   (lnk_clk)
  );

  reset_sync u_rst_hit_sync (
    .clk       (hit_clk),
    .rst_in_n  (rst_hit_n),
    .test_mode (test_mode),
    .rst_out_n (hit_rst_n)
  );

  reset_sync u_rst_lnk_sync (
    .clk       (lnk_clk),
    .rst_in_n  (rst_lnk_n),
    .test_mode (test_mode),
    .rst_out_n (lnk_rst_n)
  );

  // hit streams
  // only stream 0 carries configuration words
  /* verilator lint_off PINCONNECTEMPTY */
  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};

  hit_input #(
    .CONFIG_STREAM (1'b1)
  ) u_hit_input_0 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .ready        (pairing_ready[0]),
    .enable       (stream_enable[0]),
    .hit_valid    (hit_valid[0]),
    .hit_data     (hit_data[0]),
    .edge_valid   (edge_valid[0]),
    .edge_wire    (edge_wire[0]),
    .edge_leading (edge_leading[0]),
    .edge_time    (edge_time[0]),
    .edge_tag     (edge_tag[0]),
    .cfg_valid    (cfg_valid),
    .cfg_read     (cfg_read),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata)
  );

  edge_pairing u_edge_pairing_0 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .test_mode    (test_mode),
    .edge_valid   (edge_valid[0]),
    .edge_wire    (edge_wire[0]),
    .edge_leading (edge_leading[0]),
    .edge_time    (edge_time[0]),
    .edge_tag     (edge_tag[0]),
    .tot_max      (tot_max),
    .ram_rd_en    (pair_rd_en[0]),
    .ram_rd_addr  (pair_rd_addr[0]),
    .ram_rd_data  (pair_rd_data[0]),
    .ram_wr_en    (pair_wr_en[0]),
    .ram_wr_addr  (pair_wr_addr[0]),
    .ram_wr_data  (pair_wr_data[0]),
    .ready        (pairing_ready[0]),
    .pair_valid   (pair_valid[0]),
    .pair_tag     (pair_tag[0]),
    .pair_tot     (pair_tot[0]),
    .orphan       (orphan[0])
  );

  // the scrub selects the read port in every cycle without an edge
  sram_256x32 #(
    .READ_GATE (1'b0)
  ) u_pair_ram_0 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (pair_wr_en[0]),
    .wr_addr     (pair_wr_addr[0]),
    .wr_mask     (4'b1111),
    .wr_data     (pair_wr_data[0]),
    .rd_en       (pair_rd_en[0]),
    .rd_addr     (pair_rd_addr[0]),
    .rd_data     (pair_rd_data[0])
  );

  charge_conversion u_charge_conversion_0 (
    .clk         (hit_clk),
    .rst_n       (hit_rst_n),
    .pair_valid  (pair_valid[0]),
    .pair_tag    (pair_tag[0]),
    .pair_tot    (pair_tot[0]),
    .breakpoints (breakpoints[0]),
    .slopes      (slopes[0]),
    .offsets     (offsets[0]),
    .ahead_valid (ahead_valid[0]),
    .ahead_tag   (ahead_tag[0]),
    .hit_charge  (conv_charge[0])
  );

  hit_input #(
    .CONFIG_STREAM (1'b0)
  ) u_hit_input_1 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .ready        (pairing_ready[1]),
    .enable       (stream_enable[1]),
    .hit_valid    (hit_valid[1]),
    .hit_data     (hit_data[1]),
    .edge_valid   (edge_valid[1]),
    .edge_wire    (edge_wire[1]),
    .edge_leading (edge_leading[1]),
    .edge_time    (edge_time[1]),
    .edge_tag     (edge_tag[1]),
    .cfg_valid    (),
    .cfg_read     (),
    .cfg_addr     (),
    .cfg_wdata    ()
  );

  edge_pairing u_edge_pairing_1 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .test_mode    (test_mode),
    .edge_valid   (edge_valid[1]),
    .edge_wire    (edge_wire[1]),
    .edge_leading (edge_leading[1]),
    .edge_time    (edge_time[1]),
    .edge_tag     (edge_tag[1]),
    .tot_max      (tot_max),
    .ram_rd_en    (pair_rd_en[1]),
    .ram_rd_addr  (pair_rd_addr[1]),
    .ram_rd_data  (pair_rd_data[1]),
    .ram_wr_en    (pair_wr_en[1]),
    .ram_wr_addr  (pair_wr_addr[1]),
    .ram_wr_data  (pair_wr_data[1]),
    .ready        (pairing_ready[1]),
    .pair_valid   (pair_valid[1]),
    .pair_tag     (pair_tag[1]),
    .pair_tot     (pair_tot[1]),
    .orphan       (orphan[1])
  );

  sram_256x32 #(
    .READ_GATE (1'b0)
  ) u_pair_ram_1 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (pair_wr_en[1]),
    .wr_addr     (pair_wr_addr[1]),
    .wr_mask     (4'b1111),
    .wr_data     (pair_wr_data[1]),
    .rd_en       (pair_rd_en[1]),
    .rd_addr     (pair_rd_addr[1]),
    .rd_data     (pair_rd_data[1])
  );

  charge_conversion u_charge_conversion_1 (
    .clk         (hit_clk),
    .rst_n       (hit_rst_n),
    .pair_valid  (pair_valid[1]),
    .pair_tag    (pair_tag[1]),
    .pair_tot    (pair_tot[1]),
    .breakpoints (breakpoints[1]),
    .slopes      (slopes[1]),
    .offsets     (offsets[1]),
    .ahead_valid (ahead_valid[1]),
    .ahead_tag   (ahead_tag[1]),
    .hit_charge  (conv_charge[1])
  );

  hit_input #(
    .CONFIG_STREAM (1'b0)
  ) u_hit_input_2 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .ready        (pairing_ready[2]),
    .enable       (stream_enable[2]),
    .hit_valid    (hit_valid[2]),
    .hit_data     (hit_data[2]),
    .edge_valid   (edge_valid[2]),
    .edge_wire    (edge_wire[2]),
    .edge_leading (edge_leading[2]),
    .edge_time    (edge_time[2]),
    .edge_tag     (edge_tag[2]),
    .cfg_valid    (),
    .cfg_read     (),
    .cfg_addr     (),
    .cfg_wdata    ()
  );

  edge_pairing u_edge_pairing_2 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .test_mode    (test_mode),
    .edge_valid   (edge_valid[2]),
    .edge_wire    (edge_wire[2]),
    .edge_leading (edge_leading[2]),
    .edge_time    (edge_time[2]),
    .edge_tag     (edge_tag[2]),
    .tot_max      (tot_max),
    .ram_rd_en    (pair_rd_en[2]),
    .ram_rd_addr  (pair_rd_addr[2]),
    .ram_rd_data  (pair_rd_data[2]),
    .ram_wr_en    (pair_wr_en[2]),
    .ram_wr_addr  (pair_wr_addr[2]),
    .ram_wr_data  (pair_wr_data[2]),
    .ready        (pairing_ready[2]),
    .pair_valid   (pair_valid[2]),
    .pair_tag     (pair_tag[2]),
    .pair_tot     (pair_tot[2]),
    .orphan       (orphan[2])
  );

  sram_256x32 #(
    .READ_GATE (1'b0)
  ) u_pair_ram_2 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (pair_wr_en[2]),
    .wr_addr     (pair_wr_addr[2]),
    .wr_mask     (4'b1111),
    .wr_data     (pair_wr_data[2]),
    .rd_en       (pair_rd_en[2]),
    .rd_addr     (pair_rd_addr[2]),
    .rd_data     (pair_rd_data[2])
  );

  charge_conversion u_charge_conversion_2 (
    .clk         (hit_clk),
    .rst_n       (hit_rst_n),
    .pair_valid  (pair_valid[2]),
    .pair_tag    (pair_tag[2]),
    .pair_tot    (pair_tot[2]),
    .breakpoints (breakpoints[2]),
    .slopes      (slopes[2]),
    .offsets     (offsets[2]),
    .ahead_valid (ahead_valid[2]),
    .ahead_tag   (ahead_tag[2]),
    .hit_charge  (conv_charge[2])
  );

  hit_input #(
    .CONFIG_STREAM (1'b0)
  ) u_hit_input_3 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .ready        (pairing_ready[3]),
    .enable       (stream_enable[3]),
    .hit_valid    (hit_valid[3]),
    .hit_data     (hit_data[3]),
    .edge_valid   (edge_valid[3]),
    .edge_wire    (edge_wire[3]),
    .edge_leading (edge_leading[3]),
    .edge_time    (edge_time[3]),
    .edge_tag     (edge_tag[3]),
    .cfg_valid    (),
    .cfg_read     (),
    .cfg_addr     (),
    .cfg_wdata    ()
  );

  edge_pairing u_edge_pairing_3 (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .test_mode    (test_mode),
    .edge_valid   (edge_valid[3]),
    .edge_wire    (edge_wire[3]),
    .edge_leading (edge_leading[3]),
    .edge_time    (edge_time[3]),
    .edge_tag     (edge_tag[3]),
    .tot_max      (tot_max),
    .ram_rd_en    (pair_rd_en[3]),
    .ram_rd_addr  (pair_rd_addr[3]),
    .ram_rd_data  (pair_rd_data[3]),
    .ram_wr_en    (pair_wr_en[3]),
    .ram_wr_addr  (pair_wr_addr[3]),
    .ram_wr_data  (pair_wr_data[3]),
    .ready        (pairing_ready[3]),
    .pair_valid   (pair_valid[3]),
    .pair_tag     (pair_tag[3]),
    .pair_tot     (pair_tot[3]),
    .orphan       (orphan[3])
  );

  sram_256x32 #(
    .READ_GATE (1'b0)
  ) u_pair_ram_3 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (pair_wr_en[3]),
    .wr_addr     (pair_wr_addr[3]),
    .wr_mask     (4'b1111),
    .wr_data     (pair_wr_data[3]),
    .rd_en       (pair_rd_en[3]),
    .rd_addr     (pair_rd_addr[3]),
    .rd_data     (pair_rd_data[3])
  );

  charge_conversion u_charge_conversion_3 (
    .clk         (hit_clk),
    .rst_n       (hit_rst_n),
    .pair_valid  (pair_valid[3]),
    .pair_tag    (pair_tag[3]),
    .pair_tot    (pair_tot[3]),
    .breakpoints (breakpoints[3]),
    .slopes      (slopes[3]),
    .offsets     (offsets[3]),
    .ahead_valid (ahead_valid[3]),
    .ahead_tag   (ahead_tag[3]),
    .hit_charge  (conv_charge[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // slots
  slot_allocator u_slot_allocator (
    .clk            (hit_clk),
    .rst_n          (hit_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ahead_valid    (ahead_valid),
    .ahead_tag      (ahead_tag),
    .hit_charge     (conv_charge),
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
    .lost_event     (lost_event)
  );

  write_crossbar u_write_crossbar (
    .clk           (hit_clk),
    .rst_n         (hit_rst_n),
    .test_mode     (test_mode),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_index   (alloc_index),
    .alloc_bank    (alloc_bank),
    .alloc_charge  (alloc_charge),
    .query_tag     (query_tag),
    .query_pending (query_pending),
    .credit_return (credit_return),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_mask  (bank_wr_mask),
    .bank_wr_data  (bank_wr_data)
  );

  sram_256x32 u_hit_ram_0 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[0]),
    .wr_addr     (bank_wr_addr[0]),
    .wr_mask     (bank_wr_mask[0]),
    .wr_data     (bank_wr_data[0]),
    .rd_en       (bank_rd_en[0]),
    .rd_addr     (bank_rd_addr[0]),
    .rd_data     (bank_rd_data[0])
  );

  sram_256x32 u_hit_ram_1 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[1]),
    .wr_addr     (bank_wr_addr[1]),
    .wr_mask     (bank_wr_mask[1]),
    .wr_data     (bank_wr_data[1]),
    .rd_en       (bank_rd_en[1]),
    .rd_addr     (bank_rd_addr[1]),
    .rd_data     (bank_rd_data[1])
  );

  sram_256x32 u_hit_ram_2 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[2]),
    .wr_addr     (bank_wr_addr[2]),
    .wr_mask     (bank_wr_mask[2]),
    .wr_data     (bank_wr_data[2]),
    .rd_en       (bank_rd_en[2]),
    .rd_addr     (bank_rd_addr[2]),
    .rd_data     (bank_rd_data[2])
  );

  sram_256x32 u_hit_ram_3 (
    .clk         (hit_clk),
    .test_enable (scan_en),
    .wr_en       (bank_wr_en[3]),
    .wr_addr     (bank_wr_addr[3]),
    .wr_mask     (bank_wr_mask[3]),
    .wr_data     (bank_wr_data[3]),
    .rd_en       (bank_rd_en[3]),
    .rd_addr     (bank_rd_addr[3]),
    .rd_data     (bank_rd_data[3])
  );

  // track records and engines
  assign track_ready = &pairing_ready;

  track_queue #(
    .ENGINES (ENGINES)
  ) u_track_queue (
    .clk            (hit_clk),
    .rst_n          (hit_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ready          (track_ready),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .query_tag      (query_tag),
    .query_count    (query_count),
    .query_overflow (query_overflow),
    .query_lost     (query_lost),
    .query_pending  (query_pending),
    .clear_valid    (clear_valid),
    .clear_tag      (clear_tag),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .engine_free    (engine_free),
    .engine_start   (engine_start),
    .track_tag      (track_tag),
    .track_path     (track_path),
    .track_time     (track_time),
    .track_count    (track_count),
    .track_overflow (track_overflow),
    .track_lost     (track_lost),
    .track_charges  (track_charges),
    .record_drop    (record_drop),
    .error_valid    (error_valid),
    .error_tag      (error_tag)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sort_engine u_sort_engine (
      .clk            (hit_clk),
      .rst_n          (hit_rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .start          (engine_start[e]),
      .track_tag      (track_tag),
      .track_path     (track_path),
      .track_time     (track_time),
      .track_count    (track_count),
      .track_overflow (track_overflow),
      .track_lost     (track_lost),
      .track_charges  (track_charges),
      .beta_scale     (beta_scale),
      .veto_off       (veto_off),
      .min_hits       (min_hits),
      .mean_threshold (mean_threshold),
      .result_taken   (result_taken[e]),
      .free           (engine_free[e]),
      .result_valid   (result_valid[e]),
      .result_word    (result_word[e*40 +: 40])
    );
  end

  // trigger words
  trigger_arbiter #(
    .ENGINES (ENGINES)
  ) u_trigger_arbiter (
    .clk          (hit_clk),
    .rst_n        (hit_rst_n),
    .result_valid (result_valid),
    .result_word  (result_word),
    .side_valid   (side_valid),
    .side_word    (side_word),
    .fifo_full    (fifo_full),
    .wr_ready     (fifo_wr_ready),
    .result_taken (result_taken),
    .side_taken   (side_taken),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .discard      (discard)
  );

  trigger_fifo u_trigger_fifo (
    .wr_clk    (hit_clk),
    .wr_rst_n  (hit_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .full      (fifo_full),
    .wr_ready  (fifo_wr_ready),
    .rd_clk    (lnk_clk),
    .rd_rst_n  (lnk_rst_n),
    .trg_valid (trg_valid),
    .trg_data  (trg_data)
  );

  // configuration
  packet_decoder u_packet_decoder (
    .clk           (hit_clk),
    .rst_n         (hit_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .reg_rdata     (reg_rdata),
    .error_valid   (error_valid),
    .error_tag     (error_tag),
    .side_taken    (side_taken),
    .fifo_full     (fifo_full),
    .wr_ready      (fifo_wr_ready),
    .reg_we        (reg_we),
    .reg_waddr     (reg_waddr),
    .reg_wdata     (reg_wdata),
    .reg_raddr     (reg_raddr),
    .side_valid    (side_valid),
    .side_word     (side_word),
    .readback_drop (readback_drop),
    .error_drop    (error_drop)
  );

  config_registers #(
    .ENGINES (ENGINES)
  ) u_config_registers (
    .clk            (hit_clk),
    .rst_n          (hit_rst_n),
    .scan_en        (scan_en),
    .reg_we         (reg_we),
    .reg_waddr      (reg_waddr),
    .reg_wdata      (reg_wdata),
    .reg_raddr      (reg_raddr),
    .reg_rdata      (reg_rdata),
    .orphan         (orphan),
    .overflow       (overflow_event),
    .lost           (lost_event),
    .record_drop    (record_drop),
    .readback_drop  (readback_drop),
    .discard        (discard),
    .error_drop     (error_drop),
    .tot_max        (tot_max),
    .beta_scale     (beta_scale),
    .veto_off       (veto_off),
    .min_hits       (min_hits),
    .mean_threshold (mean_threshold),
    .stream_enable  (stream_enable),
    .breakpoints    (breakpoints),
    .slopes         (slopes),
    .offsets        (offsets)
  );

endmodule
