module clock_mux (
  input  logic clk0,
  input  logic enable0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic enable0_latched;
  logic select_n;
  logic clk0_n;
  logic clk1_n;

  // enable latch, open while clk0 is low as in a library clock gate
  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D      (enable0),
    .GATE_N (clk0),
    .Q      (enable0_latched)
  );

  sky130_fd_sc_hd__clkinv_1 u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // The gate's AND and the select's first stage are one nand3. Its inverted
  // select input keeps clk0 out while clk1 is selected, even with the enable
  // high, and case analysis on the select blocks each side for the timer.
  sky130_fd_sc_hd__nand3_4 u_clk0_nand (
    .A (clk0),
    .B (enable0_latched),
    .C (select_n),
    .Y (clk0_n)
  );

  sky130_fd_sc_hd__nand2_2 u_clk1_nand (
    .A (clk1),
    .B (select),
    .Y (clk1_n)
  );

  sky130_fd_sc_hd__nand2_8 u_cell (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk)
  );

endmodule
