module edge_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        edge_valid,
  input  logic [7:0]  edge_wire,
  input  logic        edge_leading,
  input  logic [15:0] edge_time,
  input  logic [6:0]  edge_tag,
  input  logic [11:0] tot_max,
  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,
  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  output logic        ready,
  output logic        pair_valid,
  output logic [6:0]  pair_tag,
  output logic [11:0] pair_tot,
  output logic        orphan
);

  // An open entry stays live for 4 age steps of 72 cycles, at least 288 and less than
  // 360 cycles. With 72 cycles the stamp's period of 9,216 cycles meets the timestamps'
  // 4,096 only every 36,864 cycles, which keeps an unscrubbed dead entry from pairing.
  localparam int AGE_STEP = 72;
  localparam logic [6:0] LIVE_STEPS = 7'd4;
  localparam logic [6:0] PRESCALE_START = 7'(AGE_STEP - 2);

  typedef struct packed {
    logic [6:0]  age;
    logic        open;
    logic        leading;
    logic [15:0] stamp;
    logic [6:0]  tag;
  } entry_t;

  logic        sweeping;
  logic [7:0]  sweep_address;

  logic [6:0]  prescale;
  logic [6:0]  age_step;
  logic        scrub_slot;
  logic [7:0]  scrub_address;

  logic        s1_valid;
  logic        s1_scrub;
  logic [7:0]  s1_wire;
  logic        s1_leading;
  logic [15:0] s1_time;
  logic [6:0]  s1_tag;

  logic        s2_valid;
  logic        s2_scrub;
  logic [7:0]  s2_wire;
  logic        s2_leading;
  logic [15:0] s2_time;
  logic [6:0]  s2_tag;
  entry_t      s2_read;
  logic        s2_same_s3;
  logic        s2_same_s4;
  logic        s2_same_s5;

  logic        s3_update;
  logic [7:0]  s3_wire;
  entry_t      s3_entry;
  logic        s4_update;
  logic [7:0]  s4_wire;
  entry_t      s4_entry;
  logic        s5_update;
  entry_t      s5_entry;

  entry_t      stored;
  logic [15:0] forward_tot;
  logic [15:0] backward_tot;
  logic [15:0] tot;
  logic [6:0]  age_difference;
  logic        young;
  logic        pairs;
  logic        retire;
  entry_t      next_entry;

  // reset sweep
  // Every entry is written empty after reset, one a cycle on port 0. ready rises as the
  // last address is presented, so the first accepted edge reads its entry at the falling
  // edge after the last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd254) begin
        ready <= 1'b1;
      end
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  // age steps
  // The count starts two cycles after the sweep ends, so the decision of an edge
  // registered t cycles after edge 258 sees step floor(t / 72).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= PRESCALE_START;
      age_step <= '1;
    end else if (!sweeping) begin
      if (prescale == 7'(AGE_STEP - 1)) begin
        prescale <= '0;
        age_step <= age_step + 7'd1;
      end else begin
        prescale <= prescale + 7'd1;
      end
    end
  end

  // scrub pointer, one entry in every cycle without an edge
  assign scrub_slot = ~sweeping & ~edge_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_address <= '0;
    end else if (scrub_slot) begin
      scrub_address <= scrub_address + 8'd1;
    end
  end

  // entry read, address from the input register
  assign ram_rd_en = edge_valid | scrub_slot;
  assign ram_rd_addr = edge_valid ? edge_wire : scrub_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_scrub <= 1'b0;
      s2_valid <= 1'b0;
      s2_scrub <= 1'b0;
    end else begin
      s1_valid <= edge_valid;
      s1_scrub <= scrub_slot;
      s2_valid <= s1_valid;
      s2_scrub <= s1_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s1_wire <= ram_rd_addr;
    s1_leading <= edge_leading;
    s1_time <= edge_time;
    s1_tag <= edge_tag;
  end

  // read-data register
  // The bypass's wire compares are made a cycle early, against the wires of the
  // updates that stand in S3, S4 and S5 in the decision's cycle, so that the
  // decision starts from three registered matches instead of three 8-bit compares.
  always_ff @(posedge clk) begin
    s2_wire <= s1_wire;
    s2_leading <= s1_leading;
    s2_time <= s1_time;
    s2_tag <= s1_tag;
    s2_read <= ram_rd_data;
    s2_same_s3 <= s1_wire == s2_wire;
    s2_same_s4 <= s1_wire == s3_wire;
    s2_same_s5 <= s1_wire == s4_wire;
  end

  // bypass, newest first
  // The three younger updates of a wire are not in the RAM yet when its entry is read:
  // the one in S3 is unwritten, the one in S4 is written at this cycle's falling edge,
  // and the one in S5 was written at the falling edge of the read, which gives
  // undefined read data. A scrub that empties nothing is no update.
  always_comb begin
    stored = s2_read;
    if (s5_update && s2_same_s5) begin
      stored = s5_entry;
    end
    if (s4_update && s2_same_s4) begin
      stored = s4_entry;
    end
    if (s3_update && s2_same_s3) begin
      stored = s3_entry;
    end
  end

  // pairing decision
  assign forward_tot = s2_time - stored.stamp;
  assign backward_tot = stored.stamp - s2_time;
  assign tot = stored.leading ? forward_tot : backward_tot;

  assign age_difference = age_step - stored.age;
  assign young = age_difference <= LIVE_STEPS;

  assign pairs = stored.open
               && young
               && (stored.leading != s2_leading)
               && (stored.tag == s2_tag)
               && (tot <= {4'd0, tot_max});

  // a scrub empties an open entry that is no longer young
  assign retire = s2_scrub & stored.open & ~young;

  // The fields of an empty entry are never read, so a paired entry only clears open.
  always_comb begin
    next_entry.age = age_step;
    next_entry.open = ~pairs;
    next_entry.leading = s2_leading;
    next_entry.stamp = s2_time;
    next_entry.tag = s2_tag;
    if (s2_scrub) begin
      next_entry = '0;
    end
  end

  // decision register and bypass copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_update <= 1'b0;
      s4_update <= 1'b0;
      s5_update <= 1'b0;
      pair_valid <= 1'b0;
      orphan <= 1'b0;
    end else begin
      s3_update <= s2_valid | retire;
      s4_update <= s3_update;
      s5_update <= s4_update;
      pair_valid <= s2_valid & pairs;
      orphan <= (s2_valid & stored.open & ~pairs) | retire;
    end
  end

  always_ff @(posedge clk) begin
    s3_wire <= s2_wire;
    s3_entry <= next_entry;
    s4_wire <= s3_wire;
    s4_entry <= s3_entry;
    s5_entry <= s4_entry;
    pair_tag <= s2_tag;
    pair_tot <= tot[11:0];
  end

  // entry write
  assign ram_wr_en = sweeping | s3_update;
  assign ram_wr_addr = sweeping ? sweep_address : s3_wire;
  // The sweep writes whole zero words, not only a cleared open bit, so that a four-state
  // simulation of the netlist reads no unknown fields from the RAM after reset.
  assign ram_wr_data = sweeping ? '0 : s3_entry;

  same_wire_exact : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    s2_same_s3 == (s2_wire == s3_wire) && s2_same_s4 == (s2_wire == s4_wire) && s2_same_s5 == (s2_wire == $past(s4_wire)));

  // ready holds edges back until the sweep ends, but a scan load can set sweeping with
  // updates already in the pipeline
  no_edge_in_sweep : assert property (@(posedge clk) disable iff (!rst_n || test_mode) s3_update |-> !sweeping);

endmodule
