module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // the pin drives the reset directly in shift and capture
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
