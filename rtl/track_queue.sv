module track_queue
  import dedx_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic                                 ready,
  input  logic                                 trk_valid,
  input  logic [38:0]                          trk_data,
  output logic [TAG_BITS-1:0]                  query_tag,
  input  logic [4:0]                           query_count,
  input  logic                                 query_overflow,
  input  logic                                 query_lost,
  input  logic                                 query_pending,
  output logic [1:0]                           clear_valid,
  output logic [2*TAG_BITS-1:0]                clear_tag,
  output logic [BANKS-1:0]                     bank_rd_en,
  output logic [BANKS*8-1:0]                   bank_rd_addr,
  input  logic [BANKS*32-1:0]                  bank_rd_data,
  input  logic [ENGINES-1:0]                   engine_free,
  output logic [ENGINES-1:0]                   engine_start,
  output logic [TAG_BITS-1:0]                  track_tag,
  output logic [15:0]                          track_path,
  output logic [15:0]                          track_time,
  output logic [4:0]                           track_count,
  output logic                                 track_overflow,
  output logic                                 track_lost,
  output logic [HITS_PER_SLOT*CHARGE_BITS-1:0] track_charges,
  output logic                                 record_drop,
  output logic                                 error_valid,
  output logic [TAG_BITS-1:0]                  error_tag
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [38:0]        record;
    logic [4:0]         count;
    logic               overflow;
    logic               lost;
    logic [ENGINES-1:0] engine;
  } track_t;

  // input register
  logic        input_load;
  logic        input_clk;
  logic        input_valid;
  logic [38:0] input_record;

  assign input_load = trk_valid && ready;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_load;
    end
  end

  always_ff @(posedge input_clk) begin
    input_record <= trk_data;
  end

  // record queue
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  occupancy;
  logic        full;
  logic        push;
  logic        drop;
  logic        dispatch;
  logic [38:0] queue_record [DEPTH];
  logic [38:0] head;

  assign full = occupancy[5];
  assign push = input_valid && !full;
  assign drop = input_valid && full;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [38:0] record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 5'(k)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= input_record;
    end

    assign queue_record[k] = record;
  end

  assign head = queue_record[read_pointer];

  // head tag register
  // The head's tag starts the pending check, the slot read and the clear, so it comes
  // from a register rather than through the 32-way read.
  logic [TAG_BITS-1:0] head_tag;
  logic [TAG_BITS-1:0] next_tag;
  logic [4:0]          next_pointer;

  assign next_pointer = read_pointer + 5'd1;

  always_comb begin
    if (dispatch) begin
      next_tag = (push && write_pointer == next_pointer) ? input_record[38:32] : queue_record[next_pointer][38:32];
    end else begin
      next_tag = (push && write_pointer == read_pointer) ? input_record[38:32] : head[38:32];
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= next_tag;
  end

  assign query_tag = head_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      occupancy <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer <= read_pointer + 5'(dispatch);
      occupancy <= occupancy + 6'(push) - 6'(dispatch);
    end
  end

  // window delay line
  // Stage k holds the record that was in the input register k cycles ago. An
  // accepted record ripens at the last stage, and a dropped one clears its slot there.
  logic                line_shift;
  logic                line_clk;
  logic [WINDOW:1]     line_accepted;
  logic [WINDOW:1]     line_dropped;
  logic [TAG_BITS-1:0] line_tag [WINDOW:1];

  assign line_shift = input_valid || |line_accepted || |line_dropped;

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_shift),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_accepted <= '0;
      line_dropped <= '0;
    end else begin
      line_accepted <= {line_accepted[WINDOW-1:1], push};
      line_dropped <= {line_dropped[WINDOW-1:1], drop};
    end
  end

  always_ff @(posedge line_clk) begin
    line_tag[1] <= input_record[38:32];
    for (int k = 2; k <= WINDOW; k++) begin
      line_tag[k] <= line_tag[k-1];
    end
  end

  assign record_drop = line_dropped[1];
  assign error_valid = line_dropped[1];
  assign error_tag = line_tag[1];

  // ripe records not yet dispatched
  logic [5:0] ripe_count;
  logic       ripe;

  assign ripe = ripe_count != 6'd0 || line_accepted[WINDOW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ripe_count <= 6'd0;
    end else begin
      ripe_count <= ripe_count + 6'(line_accepted[WINDOW]) - 6'(dispatch);
    end
  end

  // dispatch in strict engine rotation
  // The start reaches the engine START_DELAY (3) cycles after dispatch, so the slot
  // read of word 0 is issued in the dispatch cycle itself. The pending check leaves at
  // least one falling edge between the last write of the tag and this read.
  logic [ENGINES-1:0] next_engine;
  logic [ENGINES-1:0] reserved;
  logic               read_first;
  logic               read_second;
  track_t             dispatch_track;
  track_t             start_track;

  assign dispatch = ripe && !query_pending && |(next_engine & engine_free & ~reserved) && !read_first;
  assign clear_valid = {line_dropped[WINDOW], dispatch};
  assign clear_tag = {line_tag[WINDOW], query_tag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_engine <= ENGINES'(1);
      reserved <= '0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      engine_start <= '0;
    end else begin
      if (dispatch) begin
        next_engine <= (next_engine << 1) | (next_engine >> (ENGINES - 1));
      end
      reserved <= (reserved | (dispatch ? next_engine : '0)) & ~engine_start;
      read_first <= dispatch;
      read_second <= read_first;
      engine_start <= read_second ? start_track.engine : '0;
    end
  end

  // slot read, word {tag, 0} then {tag, 1} from every bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_en[b] = dispatch || read_first;
      bank_rd_addr[b*8 +: 8] = read_first ? {dispatch_track.record[38:32], 1'b1} : {query_tag, 1'b0};
    end
  end

  // dispatch register
  logic dispatch_clk;

  clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gclk        (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_track.record <= head;
    dispatch_track.count <= query_count;
    dispatch_track.overflow <= query_overflow;
    dispatch_track.lost <= query_lost;
    dispatch_track.engine <= next_engine;
  end

  logic [2*CHARGE_BITS-1:0] data_low [BANKS];
  logic [2*CHARGE_BITS-1:0] data_high [BANKS];

  // start register and first read word
  // The record moves on here because the next dispatch can reload the dispatch
  // register at the following edge.
  logic start_clk;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (read_first),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_track <= dispatch_track;
    for (int b = 0; b < BANKS; b++) begin
      data_low[b] <= {bank_rd_data[b*32+16 +: CHARGE_BITS], bank_rd_data[b*32 +: CHARGE_BITS]};
    end
  end

  // second read word
  logic high_clk;

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (read_second),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      data_high[b] <= {bank_rd_data[b*32+16 +: CHARGE_BITS], bank_rd_data[b*32 +: CHARGE_BITS]};
    end
  end

  // track to the engines, charges back in index order
  logic [1:0] rotation;

  assign rotation = bank_hash(start_track.record[38:32]);

  always_comb begin
    for (int i = 0; i < HITS_PER_SLOT; i++) begin
      logic [1:0]               bank;
      logic [2*CHARGE_BITS-1:0] word;
      bank = 2'(i) + rotation;
      word = (i >= 8) ? data_high[bank] : data_low[bank];
      track_charges[i*CHARGE_BITS +: CHARGE_BITS] = ((i % 8) >= 4) ? word[CHARGE_BITS +: CHARGE_BITS] : word[0 +: CHARGE_BITS];
    end
  end

  assign track_tag = start_track.record[38:32];
  assign track_path = start_track.record[31:16];
  assign track_time = start_track.record[15:0];
  assign track_count = start_track.count;
  assign track_overflow = start_track.overflow;
  assign track_lost = start_track.lost;

  // a scan load leaves the ripe count and the delay line out of step with the occupancy
  // until the next reset
  ripe_in_queue: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(ripe && occupancy == 6'd0));

endmodule
