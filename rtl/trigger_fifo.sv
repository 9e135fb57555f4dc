module trigger_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [39:0] wr_data,
  output logic        full,
  output logic        wr_ready,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        trg_valid,
  output logic [39:0] trg_data
);

  localparam int DEPTH = 16;
  localparam int WIDTH = dedx_pkg::WORD_BITS;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  logic             lnk_reset_at_hit;
  logic             hit_reset_at_lnk;
  logic             hit_stop;
  logic             lnk_stop;
  logic             hit_clear;
  logic             lnk_clear;

  logic [4:0]       wr_ptr;
  logic [4:0]       wr_ptr_next;
  logic [4:0]       wr_gray;
  logic [4:0]       rd_gray_seen;
  logic [4:0]       rd_gray_at_wr;
  logic             write;

  logic [4:0]       rd_ptr;
  logic [4:0]       rd_ptr_next;
  logic [4:0]       rd_gray;
  logic [4:0]       wr_gray_seen;
  logic [4:0]       wr_gray_at_rd;
  logic             empty;
  logic             read;

  logic [WIDTH-1:0] entry_word [DEPTH];

  // reset copies across the domains
  sync_2ff u_lnk_reset_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (~rd_rst_n),
    .q     (lnk_reset_at_hit)
  );

  sync_2ff u_hit_reset_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (~wr_rst_n),
    .q     (hit_reset_at_lnk)
  );

  // each stop is one flop, set at once by its own reset, so that a single
  // register feeds the far side's synchroniser
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      hit_stop <= 1'b1;
    end else begin
      hit_stop <= lnk_reset_at_hit;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      lnk_stop <= 1'b1;
    end else begin
      lnk_stop <= hit_reset_at_lnk;
    end
  end

  // a side clears its pointers only once the far side has stopped
  sync_2ff u_hit_clear_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (lnk_stop),
    .q     (hit_clear)
  );

  sync_2ff u_lnk_clear_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (hit_stop),
    .q     (lnk_clear)
  );

  // write pointer
  assign wr_ready = !hit_stop && !hit_clear;
  assign full = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
  assign write = wr_en && wr_ready && !full;
  assign wr_ptr_next = wr_ptr + 5'(write);

  always_ff @(posedge wr_clk) begin
    if (hit_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_2ff u_sync (
      .clk   (wr_clk),
      .rst_n (1'b1),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  assign rd_gray_at_wr = hit_clear ? 5'd0 : rd_gray_seen;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && (wr_ptr[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry_word[i] = word;
  end

  // read pointer
  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_2ff u_sync (
      .clk   (rd_clk),
      .rst_n (1'b1),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  assign wr_gray_at_rd = lnk_clear ? 5'd0 : wr_gray_seen;

  assign empty = (wr_gray_at_rd == rd_gray);
  assign read = !empty && !lnk_stop && !lnk_clear;
  assign rd_ptr_next = rd_ptr + 5'(read);

  always_ff @(posedge rd_clk) begin
    if (lnk_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  // output register
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      trg_valid <= 1'b0;
      trg_data <= '0;
    end else begin
      trg_valid <= read;
      trg_data <= read ? entry_word[rd_ptr[3:0]] : '0;
    end
  end

  // launch latency
  // a word written at the head of the queue is launched within four read
  // cycles. The pointer synchroniser takes up to three edges, one of them
  // lost to metastability, and the output register one more.
  logic read_side_open;

  assign read_side_open = !lnk_stop && !lnk_clear;

  // a scan load leaves pointers and stop flags that need not agree until the
  // next reset
  property head_word_launched;
    @(posedge rd_clk) disable iff (!read_side_open || test_mode)
      $past(wr_ptr != rd_ptr && read_side_open, 4) && $past(read_side_open, 3)
        && $past(read_side_open, 2) && $past(read_side_open, 1)
        |-> rd_ptr != $past(rd_ptr, 4);
  endproperty

  launched_in_time : assert property (head_word_launched);

endmodule
