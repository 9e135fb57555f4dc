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

  logic [4:0] slot_count [SLOTS];
  logic       slot_overflow [SLOTS];
  logic       slot_lost [SLOTS];
  logic [1:0] credit [QUEUES];

  logic [STREAMS-1:0]          hit_valid;
  logic [STREAMS*TAG_BITS-1:0] hit_tag;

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

  // pairwise tag match
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      tag[s] = hit_tag[s*TAG_BITS +: TAG_BITS];
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < STREAMS; j++) begin
        same_tag[s][j] = hit_valid[j] && tag[j] == tag[s];
      end
    end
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
      index[s] = cleared[s] ? 5'd0 : slot_count[tag[s]];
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
