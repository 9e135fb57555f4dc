module write_crossbar
  import dedx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [STREAMS-1:0]             alloc_valid,
  input  logic [STREAMS*TAG_BITS-1:0]    alloc_tag,
  input  logic [STREAMS*4-1:0]           alloc_index,
  input  logic [STREAMS*2-1:0]           alloc_bank,
  input  logic [STREAMS*CHARGE_BITS-1:0] alloc_charge,
  input  logic [TAG_BITS-1:0]            query_tag,
  output logic                           query_pending,
  output logic [STREAMS*BANKS-1:0]       credit_return,
  output logic [BANKS-1:0]               bank_wr_en,
  output logic [BANKS*8-1:0]             bank_wr_addr,
  output logic [BANKS*4-1:0]             bank_wr_mask,
  output logic [BANKS*32-1:0]            bank_wr_data
);

  localparam int QUEUES = STREAMS * BANKS;

  // word = index[3], half = index[2]; index[1:0] only chose the bank
  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic                   word;
    logic                   half;
    logic [CHARGE_BITS-1:0] charge;
  } entry_t;

  entry_t             incoming [STREAMS];
  logic [1:0]         entry_valid [QUEUES];
  logic               write_pointer [QUEUES];
  logic               read_pointer [QUEUES];
  entry_t             entry [QUEUES][2];
  entry_t             head [QUEUES];
  logic [QUEUES-1:0]  head_valid;
  logic [QUEUES-1:0]  enqueue;
  logic [QUEUES-1:0]  dequeue;
  logic [1:0]         last_served [BANKS];
  logic [STREAMS-1:0] grant [BANKS];
  logic [BANKS-1:0]   write_valid;
  entry_t             write_entry [BANKS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      incoming[s].tag = alloc_tag[s*TAG_BITS +: TAG_BITS];
      incoming[s].word = alloc_index[s*4 + 3];
      incoming[s].half = alloc_index[s*4 + 2];
      incoming[s].charge = alloc_charge[s*CHARGE_BITS +: CHARGE_BITS];
    end
  end

  // queues, one per stream and bank, two entries each
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int STREAM = q / BANKS;
    localparam int BANK = q % BANKS;

    assign enqueue[q] = alloc_valid[STREAM] && alloc_bank[STREAM*2 +: 2] == 2'(BANK);
    assign dequeue[q] = grant[BANK][STREAM];
    assign head[q] = entry[q][read_pointer[q]];
    assign head_valid[q] = entry_valid[q][read_pointer[q]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[q] <= 2'b00;
        write_pointer[q] <= 1'b0;
        read_pointer[q] <= 1'b0;
      end else begin
        entry_valid[q] <= (entry_valid[q] & ~(2'(dequeue[q]) << read_pointer[q])) | (2'(enqueue[q]) << write_pointer[q]);
        write_pointer[q] <= write_pointer[q] ^ enqueue[q];
        read_pointer[q] <= read_pointer[q] ^ dequeue[q];
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue[q]) begin
        entry[q][write_pointer[q]] <= incoming[STREAM];
      end
    end

    // credits in the allocator keep every queue from overflowing, but a scan load leaves
    // them and the allocations out of step with the entries until the next reset
    enqueue_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(enqueue[q] && entry_valid[q][write_pointer[q]]));
  end

  // round robin per bank, starting after the stream served last
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      for (int k = 1; k <= STREAMS; k++) begin
        logic [1:0] stream;
        stream = last_served[b] + 2'(k);
        if (head_valid[{stream, 2'(b)}] && grant[b] == '0) begin
          grant[b][stream] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_return[s*BANKS + b] = dequeue[s*BANKS + b];
      end
    end
  end

  // bank write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        last_served[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_valid[b] <= |grant[b];
        for (int s = 0; s < STREAMS; s++) begin
          if (grant[b][s]) begin
            last_served[b] <= 2'(s);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_entry[b] <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        if (grant[b][s]) begin
          write_entry[b] <= head[s*BANKS + b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_en[b] = write_valid[b];
      bank_wr_addr[b*8 +: 8] = {write_entry[b].tag, write_entry[b].word};
      bank_wr_mask[b*4 +: 4] = write_entry[b].half ? 4'b1100 : 4'b0011;
      bank_wr_data[b*32 +: 32] = {2'b00, write_entry[b].charge, 2'b00, write_entry[b].charge};
    end
  end

  // pending writes of the queried tag
  always_comb begin
    query_pending = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc_valid[s] && incoming[s].tag == query_tag) begin
        query_pending = 1'b1;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      for (int e = 0; e < 2; e++) begin
        if (entry_valid[q][e] && entry[q][e].tag == query_tag) begin
          query_pending = 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (write_valid[b] && write_entry[b].tag == query_tag) begin
        query_pending = 1'b1;
      end
    end
  end

endmodule
