module slot_allocator
  import dedx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               test_mode,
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
  logic                ahead_cleared [STREAMS];
  logic                ahead_pair [PAIRS];
  logic [4:0]          written_count [STREAMS];
  logic [4:0]          written [STREAMS];
  logic [4:0]          base_count [STREAMS];

  logic [TAG_BITS-1:0] tag [STREAMS];
  logic [STREAMS-1:0]  same_tag [STREAMS];
  logic [STREAMS-1:0]  cleared;
  logic [STREAMS-1:0]  last_of_tag;
  logic [4:0]          start_index;
  logic [1:0]          start_bank;
  logic [4:0]          case_index [2][STREAMS+1];
  logic [1:0]          case_bank [2][STREAMS];
  logic [STREAMS-1:0]  case_open [2];
  logic [STREAMS-1:0]  case_held [2];
  logic [STREAMS-1:0]  case_returned [2];
  logic [4:0]          option_index [STREAMS][STREAMS+1];
  logic [1:0]          option_bank [STREAMS][STREAMS];
  logic [STREAMS-1:0]  option_open [STREAMS];
  logic [STREAMS-1:0]  option_held [STREAMS];
  logic [STREAMS-1:0]  option_returned [STREAMS];
  logic [STREAMS-1:0]  option_taken [STREAMS];
  logic [STREAMS-1:0]  option_lost [STREAMS];
  logic [4:0]          pick_index [STREAMS+1];
  logic [1:0]          pick_bank [STREAMS];
  logic [STREAMS-1:0]  pick_taken;
  logic [STREAMS-1:0]  pick_lost;
  logic                step;
  logic [4:0]          index [STREAMS];
  logic [1:0]          bank [STREAMS];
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
  // A scan load leaves the look-ahead copies at the loaded values, which the first edge
  // after it still sees, so the check is off in test mode and at that edge. From any state
  // the next edge loads the copies and their bypass together with the slot state.
  for (genvar s = 0; s < STREAMS; s++) begin : g_base
    base_exact: assert property (@(posedge clk) disable iff (!rst_n || test_mode) $past(test_mode) || !hit_valid[s] || base_count[s] == slot_count[tag[s]]);
  end

  // a clear of this cycle takes effect before the hits of this cycle
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      cleared[s] = (clear_valid[0] && clear_tag[0 +: TAG_BITS] == tag[s])
                || (clear_valid[1] && clear_tag[TAG_BITS +: TAG_BITS] == tag[s]);
    end
  end

  // outcomes of each stream for 0 to 3 earlier takes of its tag
  // Each outcome is found from the base count and from an empty slot, and a clear of this
  // cycle picks one after the credit lookup, because the clear of a dispatch comes late.
  // A credit returned in this cycle is used at once, so two credits keep one hit a cycle
  // flowing through a queue whose bank serves it every cycle. The returns come late from
  // the crossbar's grant and enter each outcome last.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < 2; c++) begin
        start_index = c == 1 ? 5'd0 : base_count[s];
        start_bank = bank_of(tag[s], start_index[3:0]);
        for (int k = 0; k <= STREAMS; k++) begin
          case_index[c][k] = start_index + 5'(k);
        end
        for (int k = 0; k < STREAMS; k++) begin
          case_bank[c][k] = start_bank + 2'(k);
          case_open[c][k] = hit_valid[s] && !case_index[c][k][4];
          case_held[c][k] = credit[s*BANKS + int'(case_bank[c][k])] != 2'd0;
          case_returned[c][k] = credit_return[s*BANKS + int'(case_bank[c][k])];
        end
      end
      for (int k = 0; k <= STREAMS; k++) begin
        option_index[s][k] = cleared[s] ? case_index[1][k] : case_index[0][k];
      end
      for (int k = 0; k < STREAMS; k++) begin
        option_bank[s][k] = cleared[s] ? case_bank[1][k] : case_bank[0][k];
        option_open[s][k] = cleared[s] ? case_open[1][k] : case_open[0][k];
        option_held[s][k] = cleared[s] ? case_held[1][k] : case_held[0][k];
        option_returned[s][k] = cleared[s] ? case_returned[1][k] : case_returned[0][k];
        option_taken[s][k] = option_open[s][k] && (option_held[s][k] || option_returned[s][k]);
        option_lost[s][k] = option_open[s][k] && !option_held[s][k] && !option_returned[s][k];
      end
    end
  end

  // select by the earlier takes of the same tag, the latest stream last
  always_comb begin
    taken = '0;
    for (int s = 0; s < STREAMS; s++) begin
      pick_index = option_index[s];
      pick_bank = option_bank[s];
      pick_taken = option_taken[s];
      pick_lost = option_lost[s];
      for (int j = 0; j < s; j++) begin
        step = same_tag[s][j] && taken[j];
        for (int k = 0; k < STREAMS; k++) begin
          pick_index[k] = step ? pick_index[k+1] : pick_index[k];
        end
        for (int k = 0; k < STREAMS - 1; k++) begin
          pick_bank[k] = step ? pick_bank[k+1] : pick_bank[k];
        end
        pick_taken = step ? pick_taken >> 1 : pick_taken;
        pick_lost = step ? pick_lost >> 1 : pick_lost;
      end
      index[s] = pick_index[0];
      bank[s] = pick_bank[0];
      taken[s] = pick_taken[0];
      lost_hit[s] = pick_lost[0];
      overflow_hit[s] = hit_valid[s] && index[s][4];
      final_count[s] = taken[s] ? pick_index[1] : pick_index[0];
    end
  end

  // lost hits of each tag
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      tag_lost[s] = lost_hit[s];
      for (int j = 0; j < s; j++) begin
        tag_lost[s] = tag_lost[s] || (same_tag[s][j] && lost_hit[j]);
      end
    end
  end

  // the selected outcome against the stream-order count
  // An idle stream's index is left unknown, since its look-ahead registers load only
  // ahead of a hit.
  for (genvar s = 0; s < STREAMS; s++) begin : g_outcome
    index_exact: assert property (@(posedge clk) disable iff (!rst_n) !hit_valid[s] || index[s] == (cleared[s] ? 5'd0 : base_count[s]) + 5'($countones(same_tag[s] & taken & STREAMS'((1 << s) - 1))));
    credit_exact: assert property (@(posedge clk) disable iff (!rst_n) (!hit_valid[s] || bank[s] == bank_of(tag[s], index[s][3:0])) && taken[s] == (hit_valid[s] && !index[s][4] && (credit[s*BANKS + int'(bank[s])] != 2'd0 || credit_return[s*BANKS + int'(bank[s])])));
    count_exact: assert property (@(posedge clk) disable iff (!rst_n) lost_hit[s] == (hit_valid[s] && !index[s][4] && !taken[s]) && (!hit_valid[s] || final_count[s] == index[s] + 5'(taken[s])));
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

  // look-ahead registers, loaded only in a cycle whose value a hit uses next
  // A hit reaches C3 only from a valid C2 cycle, which loads its registers, so no hit reads
  // a value from before a reset. The reset keeps the bypass matches known.
  for (genvar s = 0; s < STREAMS; s++) begin : g_ahead
    logic ahead_clk;
    logic written_clk;

    clock_gate u_gate_ahead (
      .clk         (clk),
      .enable      (ahead_valid[s]),
      .test_enable (scan_en),
      .gclk        (ahead_clk)
    );

    always_ff @(posedge ahead_clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_cleared[s] <= 1'b1;
        ahead_writer[s] <= '0;
      end else begin
        ahead_cleared[s] <= (clear_valid[0] && clear_tag[0 +: TAG_BITS] == next_tag[s])
                         || (clear_valid[1] && clear_tag[TAG_BITS +: TAG_BITS] == next_tag[s]);
        for (int j = 0; j < STREAMS; j++) begin
          ahead_writer[s][j] <= last_of_tag[j] && tag[j] == next_tag[s];
        end
      end
    end

    logic [4:0] count_read;
    logic [4:0] count_written;

    always_ff @(posedge ahead_clk) begin
      count_read <= slot_count[next_tag[s]];
    end

    assign ahead_count[s] = count_read;

    // a pair is used only when both of its hits are valid
    for (genvar j = 0; j < s; j++) begin : g_pair
      logic match;

      always_ff @(posedge ahead_clk) begin
        match <= next_tag[j] == next_tag[s];
      end

      assign ahead_pair[s * (s - 1) / 2 + j] = match;
    end

    // the written count is read only after a hit of this stream
    clock_gate u_gate_written (
      .clk         (clk),
      .enable      (hit_valid[s]),
      .test_enable (scan_en),
      .gclk        (written_clk)
    );

    always_ff @(posedge written_clk) begin
      count_written <= final_count[s];
    end

    assign written_count[s] = count_written;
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

    // A scan load leaves credits that need not match the queues until the next reset, which
    // must follow a test.
    credit_bounded: assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(credit_return[q] && credit[q] == 2'd2 && !take));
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
