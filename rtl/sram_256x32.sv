module sram_256x32 #(
  parameter bit READ_GATE = 1'b1
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // port clocks
  // The macro draws the same energy on every clock edge of a port, selected or not, so
  // a port's clock runs only in the cycles that select it. A read port that is selected
  // in nearly every cycle keeps the plain clock.
  logic wr_clk;
  logic rd_clk;

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gclk        (wr_clk)
  );

  if (READ_GATE) begin : g_read_gate
    clock_gate u_rd_gate (
      .clk         (clk),
      .enable      (rd_en),
      .test_enable (test_enable),
      .gclk        (rd_clk)
    );
  end else begin : g_read_clock
    assign rd_clk = clk;
  end

  // port 0 writes only, so its read data stay open
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
