module beta_veto (
  input  logic        clk,
  input  logic [15:0] path,
  input  logic [15:0] station_time,
  input  logic [11:0] beta_scale,
  output logic        fast
);

  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [15:0] partial_low;
  logic [19:0] partial_high;
  logic [23:0] scaled_time;

  // scale times station time, one product per byte of the time
  // path x 16 is a multiple of 16, so the four low product bits never decide the compare
  assign product_low = beta_scale * station_time[7:0];
  assign product_high = beta_scale * station_time[15:8];

  always_ff @(posedge clk) begin
    partial_low <= product_low[19:4];
    partial_high <= product_high;
  end

  // path x 16 against their sum
  assign scaled_time = {partial_high, 4'd0} + 24'(partial_low);

  always_ff @(posedge clk) begin
    fast <= 24'(path) > scaled_time;
  end

endmodule
