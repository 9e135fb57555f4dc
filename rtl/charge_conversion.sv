module charge_conversion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [6:0]   pair_tag,
  input  logic [11:0]  pair_tot,
  input  logic [83:0]  breakpoints,
  input  logic [79:0]  slopes,
  input  logic [111:0] offsets,
  output logic         ahead_valid,
  output logic [6:0]   ahead_tag,
  output logic [13:0]  hit_charge
);

  localparam logic [13:0] CHARGE_LIMIT = 14'd16383;

  logic [2:0]  segment;
  logic [11:0] segment_start;

  logic        c1_valid;
  logic [6:0]  c1_tag;
  logic [11:0] c1_excess;
  logic [9:0]  c1_slope;
  logic [13:0] c1_offset;

  // the low six bits of the product fall below the charge scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        c2_valid;
  logic [6:0]  c2_tag;
  logic [15:0] c2_product;
  logic [13:0] c2_offset;

  logic [16:0] sum;

  // segment select, highest breakpoint wins
  always_comb begin
    segment = 3'd0;
    segment_start = 12'd0;
    for (int j = 1; j < 8; j++) begin
      if (breakpoints[12 * j - 12 +: 12] <= pair_tot) begin
        segment = 3'(j);
        segment_start = breakpoints[12 * j - 12 +: 12];
      end
    end
  end

  // c1: operands, with the curve values of this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_tag <= pair_tag;
    c1_excess <= pair_tot - segment_start;
    c1_slope <= slopes[10 * segment +: 10];
    c1_offset <= offsets[14 * segment +: 14];
  end

  // c2: product
  assign product = c1_excess * c1_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_tag <= c1_tag;
    c2_product <= product[21:6];
    c2_offset <= c1_offset;
  end

  // c3: offset and saturation
  // Valid and tag leave from c2. The allocator holds their c3 copy, so that the long wire
  // to it ends at a register.
  assign ahead_valid = c2_valid;
  assign ahead_tag = c2_tag;

  assign sum = {3'd0, c2_offset} + {1'b0, c2_product};

  always_ff @(posedge clk) begin
    hit_charge <= (sum > 17'(CHARGE_LIMIT)) ? CHARGE_LIMIT : sum[13:0];
  end

endmodule
