module edge_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_valid,
  input  logic [7:0]  edge_wire,
  input  logic        edge_leading,
  input  logic [15:0] edge_time,
  input  logic [6:0]  edge_tag,
  input  logic [11:0] tot_max,
  output logic        ram_rd_en,
  output logic [7:0]  ram_rd_addr,
  // bits 31:25 of an entry word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ram_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ram_wr_en,
  output logic [7:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  output logic        ready,
  output logic        pair_valid,
  output logic [6:0]  pair_tag,
  output logic [11:0] pair_tot,
  output logic        orphan
);

  typedef struct packed {
    logic        open;
    logic        leading;
    logic [15:0] stamp;
    logic [6:0]  tag;
  } entry_t;

  logic        sweeping;
  logic [7:0]  sweep_address;

  logic        s1_valid;
  logic [7:0]  s1_wire;
  logic        s1_leading;
  logic [15:0] s1_time;
  logic [6:0]  s1_tag;

  logic        s2_valid;
  logic [7:0]  s2_wire;
  logic        s2_leading;
  logic [15:0] s2_time;
  logic [6:0]  s2_tag;
  entry_t      s2_read;

  logic        s3_valid;
  logic [7:0]  s3_wire;
  entry_t      s3_entry;
  logic        s4_valid;
  logic [7:0]  s4_wire;
  entry_t      s4_entry;
  logic        s5_valid;
  logic [7:0]  s5_wire;
  entry_t      s5_entry;

  entry_t      stored;
  logic [15:0] forward_tot;
  logic [15:0] backward_tot;
  logic [15:0] tot;
  logic        pairs;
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

  // entry read, address from the input register
  assign ram_rd_en = edge_valid;
  assign ram_rd_addr = edge_wire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= edge_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_wire <= edge_wire;
    s1_leading <= edge_leading;
    s1_time <= edge_time;
    s1_tag <= edge_tag;
  end

  // read-data register
  always_ff @(posedge clk) begin
    s2_wire <= s1_wire;
    s2_leading <= s1_leading;
    s2_time <= s1_time;
    s2_tag <= s1_tag;
    s2_read <= ram_rd_data[24:0];
  end

  // bypass, newest first
  // The three younger updates of a wire are not in the RAM yet when its entry is read:
  // the one in S3 is unwritten, the one in S4 is written at this cycle's falling edge,
  // and the one in S5 was written at the falling edge of the read, which gives
  // undefined read data.
  always_comb begin
    stored = s2_read;
    if (s5_valid && s5_wire == s2_wire) begin
      stored = s5_entry;
    end
    if (s4_valid && s4_wire == s2_wire) begin
      stored = s4_entry;
    end
    if (s3_valid && s3_wire == s2_wire) begin
      stored = s3_entry;
    end
  end

  // pairing decision
  assign forward_tot = s2_time - stored.stamp;
  assign backward_tot = stored.stamp - s2_time;
  assign tot = stored.leading ? forward_tot : backward_tot;

  assign pairs = stored.open
               && (stored.leading != s2_leading)
               && (stored.tag == s2_tag)
               && (tot <= {4'd0, tot_max});

  // The fields of an empty entry are never read, so a paired entry only clears open.
  assign next_entry.open = ~pairs;
  assign next_entry.leading = s2_leading;
  assign next_entry.stamp = s2_time;
  assign next_entry.tag = s2_tag;

  // decision register and bypass copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      pair_valid <= 1'b0;
      orphan <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      pair_valid <= s2_valid & pairs;
      orphan <= s2_valid & stored.open & ~pairs;
    end
  end

  always_ff @(posedge clk) begin
    s3_wire <= s2_wire;
    s3_entry <= next_entry;
    s4_wire <= s3_wire;
    s4_entry <= s3_entry;
    s5_wire <= s4_wire;
    s5_entry <= s4_entry;
    pair_tag <= s2_tag;
    pair_tot <= tot[11:0];
  end

  // entry write
  assign ram_wr_en = sweeping | s3_valid;
  assign ram_wr_addr = sweeping ? sweep_address : s3_wire;
  // The sweep writes whole zero words, not only a cleared open bit, so that a four-state
  // simulation of the netlist reads no unknown fields from the RAM after reset.
  assign ram_wr_data = sweeping ? '0 : {7'd0, s3_entry};

  no_edge_in_sweep : assert property (@(posedge clk) disable iff (!rst_n) s3_valid |-> !sweeping);

endmodule
