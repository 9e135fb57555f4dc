module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter int NUM_WMASKS = 4,
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8,
  parameter int RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter real DELAY = 3.0,
  parameter real T_HOLD = 1.0
) (
`ifdef USE_POWER_PINS
  inout wire vccd1,
  inout wire vssd1,
`endif
  input wire clk0,
  input wire csb0,
  input wire web0,
  input wire [NUM_WMASKS-1:0] wmask0,
  input wire [ADDR_WIDTH-1:0] addr0,
  input wire [DATA_WIDTH-1:0] din0,
  output logic [DATA_WIDTH-1:0] dout0,
  input wire clk1,
  input wire csb1,
  input wire [ADDR_WIDTH-1:0] addr1,
  output logic [DATA_WIDTH-1:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BYTE_BITS = DATA_WIDTH / NUM_WMASKS;

  logic [DATA_WIDTH-1:0] memory [RAM_DEPTH];

  // inputs latched at the rising edge
  logic port0_select;
  logic port0_write;
  logic [NUM_WMASKS-1:0] port0_mask;
  logic [ADDR_WIDTH-1:0] port0_addr;
  logic [DATA_WIDTH-1:0] port0_data;
  logic port1_select;
  logic [ADDR_WIDTH-1:0] port1_addr;

  // last write, for reads at the same falling edge
  realtime write_time;
  logic [ADDR_WIDTH-1:0] write_addr;
  realtime read_time;

  // port 0: write at the falling edge, read data DELAY after it
  always begin
    @(posedge clk0);
    port0_select = !csb0;
    port0_write = !web0;
    port0_mask = wmask0;
    port0_addr = addr0;
    port0_data = din0;
    if (port0_select) begin
      if (!port0_write) begin
        #(T_HOLD * 1ns);
        dout0 = 'x;
      end
      @(negedge clk0);
      if (port0_write) begin
        for (int b = 0; b < NUM_WMASKS; b++)
          if (port0_mask[b])
            memory[port0_addr][b*BYTE_BITS +: BYTE_BITS] = port0_data[b*BYTE_BITS +: BYTE_BITS];
        write_time = $realtime;
        write_addr = port0_addr;
      end else begin
        #(DELAY * 1ns);
        dout0 = memory[port0_addr];
      end
    end
  end

  // port 1: a write of the same word at the same falling edge leaves the read data unknown
  always begin
    @(posedge clk1);
    port1_select = !csb1;
    port1_addr = addr1;
    if (port1_select) begin
      #(T_HOLD * 1ns);
      dout1 = 'x;
      @(negedge clk1);
      read_time = $realtime;
      #(DELAY * 1ns);
      if (write_time == read_time && write_addr == port1_addr)
        dout1 = 'x;
      else
        dout1 = memory[port1_addr];
    end
  end

endmodule
