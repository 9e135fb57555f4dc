module slot_allocator
  import dedx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [STREAMS-1:0]                 ahead_valid,
  input  logic [STREAMS*TAG_BITS-1:0]        ahead_tag,
  input  logic [STREAMS*CHARGE_BITS-1:0]     hit_charge,
  input  logic [STREAMS*BANKS-1:0]           credit_return,
  input  logic [1:0]                         clear_valid,
  input  logic [2*TAG_BITS-1:0]              clear_tag,
  input  logic [TAG_BITS-1:0]                query_tag,
  output logic [4:0]                         query_count,
  output logic                               query_overflow,
  output logic                               query_lost,
  output logic [STREAMS-1:0]                 alloc_valid,
  output logic [STREAMS*TAG_BITS-1:0]        alloc_tag,
  output logic [STREAMS*4-1:0]               alloc_index,
  output logic [STREAMS*2-1:0]               alloc_bank,
  output logic [STREAMS*CHARGE_BITS-1:0]     alloc_charge,
  output logic [STREAMS-1:0]                 overflow_event,
  output logic [STREAMS-1:0]                 lost_event
);

  localparam int QUEUES = STREAMS * BANKS;
  localparam int PAIRS = STREAMS * (STREAMS - 1) / 2;

  logic [4:0] slot_count [SLOTS];
  logic       slot_overflow [SLOTS];
  logic       slot_lost [SLOTS];
  logic [1:0] credit [QUEUES];

  logic [STREAMS-1:0]          hit_valid;
  logic [STREAMS*TAG_BITS-1:0] hit_tag;

  logic [TAG_BITS-1:0] next_tag [STREAMS];
  logic [4:0]          ahead_count [STREAMS];
  logic [STREAMS-1:0]  ahead_writer [STREAMS];
  logic [STREAMS-1:0]  ahead_cleared;
  logic [PAIRS-1:0]    ahead_pair;
  logic [4:0]          written_count [STREAMS];
  logic [4:0]          written [STREAMS];
  logic [4:0]          base_count [STREAMS];

  logic [TAG_BITS-1:0] tag [STREAMS];
  logic [STREAMS-1:0]  same_tag [STREAMS];
  logic [STREAMS-1:0]  cleared;
  logic [STREAMS-1:0]  last_of_tag;
  logic [4:0]          index [STREAMS];
  logic [1:0]          bank [STREAMS];
  logic [STREAMS-1:0]  has_credit;
  logic [STREAMS-1:0]  overflow_hit;
  logic [STREAMS-1:0]  lost_hit;
  logic [STREAMS-1:0]  taken;
  logic [STREAMS-1:0]  tag_lost;
  logic [4:0]          final_count [STREAMS];

  // c3 valid and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_tag <= ahead_tag;
  end

  // pairwise tag match, compared a cycle ahead
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      tag[s] = hit_tag[s*TAG_BITS +: TAG_BITS];
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (j < s) begin
          same_tag[s][j] = hit_valid[j] && ahead_pair[s * (s - 1) / 2 + j];
        end else if (j > s) begin
          same_tag[s][j] = hit_valid[j] && ahead_pair[j * (j - 1) / 2 + s];
        end else begin
          same_tag[s][j] = hit_valid[j];
        end
      end
    end
  end

  // base count, the last cycle's writes first
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      written[s] = 5'd0;
      for (int j = 0; j < STREAMS; j++) begin
        written[s] = written[s] | (ahead_writer[s][j] ? written_count[j] : 5'd0);
      end
      if (|ahead_writer[s]) begin
        base_count[s] = written[s];
      end else if (ahead_cleared[s]) begin
        base_count[s] = 5'd0;
      end else begin
        base_count[s] = ahead_count[s];
      end
    end
  end

  // base count against the direct read
  for (genvar s = 0; s < STREAMS; s++) begin : g_base
    base_exact: assert property (@(posedge clk) disable iff (!rst_n) !hit_valid[s] || base_count[s] == slot_count[tag[s]]);
  end

  // a clear of this cycle takes effect before the hits of this cycle
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      cleared[s] = (clear_valid[0] && clear_tag[0 +: TAG_BITS] == tag[s])
                || (clear_valid[1] && clear_tag[TAG_BITS +: TAG_BITS] == tag[s]);
    end
  end

  // indices in stream order
  // A credit returned in this cycle is used at once, so two credits keep one hit a cycle
  // flowing through a queue whose bank serves it every cycle.
  always_comb begin
    taken = '0;
    lost_hit = '0;
    for (int s = 0; s < STREAMS; s++) begin
      index[s] = cleared[s] ? 5'd0 : base_count[s];
      tag_lost[s] = 1'b0;
      for (int j = 0; j < s; j++) begin
        if (same_tag[s][j] && taken[j]) begin
          index[s] = index[s] + 5'd1;
        end
        if (same_tag[s][j] && lost_hit[j]) begin
          tag_lost[s] = 1'b1;
        end
      end
      bank[s] = bank_of(tag[s], index[s][3:0]);
      has_credit[s] = credit[s*BANKS + int'(bank[s])] != 2'd0 || credit_return[s*BANKS + int'(bank[s])];
      overflow_hit[s] = hit_valid[s] && index[s][4];
      lost_hit[s] = hit_valid[s] && !index[s][4] && !has_credit[s];
      taken[s] = hit_valid[s] && !index[s][4] && has_credit[s];
      tag_lost[s] = tag_lost[s] || lost_hit[s];
      final_count[s] = index[s] + 5'(taken[s]);
    end
  end

  // the last hit of a tag in this cycle writes the slot state
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      last_of_tag[s] = hit_valid[s];
      for (int j = s + 1; j < STREAMS; j++) begin
        if (same_tag[s][j]) begin
          last_of_tag[s] = 1'b0;
        end
      end
    end
  end

  // look-ahead read for the next cycle
  // The read misses what the allocation and the clears of this cycle write at the next
  // edge, so their tag matches and the written counts are registered for a bypass.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      next_tag[s] = ahead_tag[s*TAG_BITS +: TAG_BITS];
    end
  end

  // A reset empties every slot, so it sets the clear matches. The base count then stays
  // exact after a reset that starts and ends between two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_cleared <= '1;
      for (int s = 0; s < STREAMS; s++) begin
        ahead_writer[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        ahead_cleared[s] <= (clear_valid[0] && clear_tag[0 +: TAG_BITS] == next_tag[s])
                         || (clear_valid[1] && clear_tag[TAG_BITS +: TAG_BITS] == next_tag[s]);
        for (int j = 0; j < STREAMS; j++) begin
          ahead_writer[s][j] <= last_of_tag[j] && tag[j] == next_tag[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      ahead_count[s] <= slot_count[next_tag[s]];
      written_count[s] <= final_count[s];
    end
    for (int s = 1; s < STREAMS; s++) begin
      for (int j = 0; j < s; j++) begin
        ahead_pair[s * (s - 1) / 2 + j] <= next_tag[j] == next_tag[s];
      end
    end
  end

  // slot state
  for (genvar t = 0; t < SLOTS; t++) begin : g_slot
    logic [STREAMS-1:0] writer;
    logic               clear;
    logic [4:0]         count_next;

    always_comb begin
      clear = (clear_valid[0] && clear_tag[0 +: TAG_BITS] == TAG_BITS'(t))
           || (clear_valid[1] && clear_tag[TAG_BITS +: TAG_BITS] == TAG_BITS'(t));
      count_next = 5'd0;
      for (int s = 0; s < STREAMS; s++) begin
        writer[s] = last_of_tag[s] && tag[s] == TAG_BITS'(t);
        count_next = count_next | (writer[s] ? final_count[s] : 5'd0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_count[t] <= 5'd0;
        slot_overflow[t] <= 1'b0;
        slot_lost[t] <= 1'b0;
      end else begin
        if (|writer || clear) begin
          slot_count[t] <= count_next;
        end
        slot_overflow[t] <= (slot_overflow[t] && !clear) || |(writer & overflow_hit);
        slot_lost[t] <= (slot_lost[t] && !clear) || |(writer & tag_lost);
      end
    end
  end

  // crossbar queue credits
  for (genvar q = 0; q < QUEUES; q++) begin : g_credit
    logic take;

    assign take = taken[q / BANKS] && bank[q / BANKS] == 2'(q % BANKS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[q] <= 2'd2;
      end else if (take != credit_return[q]) begin
        credit[q] <= take ? credit[q] - 2'd1 : credit[q] + 2'd1;
      end
    end

    credit_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(credit_return[q] && credit[q] == 2'd2 && !take));
  end

  // read port for dispatch
  assign query_count = slot_count[query_tag];
  assign query_overflow = slot_overflow[query_tag];
  assign query_lost = slot_lost[query_tag];

  // allocation register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= '0;
      overflow_event <= '0;
      lost_event <= '0;
    end else begin
      alloc_valid <= taken;
      overflow_event <= overflow_hit;
      lost_event <= lost_hit;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag <= hit_tag;
    alloc_charge <= hit_charge;
    for (int s = 0; s < STREAMS; s++) begin
      alloc_index[s*4 +: 4] <= index[s][3:0];
      alloc_bank[s*2 +: 2] <= bank[s];
    end
  end

endmodule
