`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime HIT_PERIOD = 12.475;
  localparam realtime LNK_PERIOD = 15.593;
  localparam realtime RESET_LENGTH = 124.7;
  localparam int SWEEP_CYCLES = 256;
  localparam int SHOW = 20;

  logic        clk_hit = 1'b0;
  logic        clk_lnk = 1'b0;
  logic        rst_hit_n = 1'b0;
  logic        rst_lnk_n = 1'b0;
  logic        trg_valid;
  logic [39:0] trg_data;

  always begin
    #6.238 clk_hit = 1'b1;
    #6.237 clk_hit = 1'b0;
  end

  initial begin
    #5.3;
    forever begin
      #7.797 clk_lnk = 1'b1;
      #7.796 clk_lnk = 1'b0;
    end
  end

  dedx_trigger dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_hit_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (),
    .hit0_valid (1'b0),
    .hit0_data  (32'h0),
    .hit1_valid (1'b0),
    .hit1_data  (32'h0),
    .hit2_valid (1'b0),
    .hit2_data  (32'h0),
    .hit3_valid (1'b0),
    .hit3_data  (32'h0),
    .trk_valid  (1'b0),
    .trk_data   (39'h0),
    .trg_valid  (trg_valid),
    .trg_data   (trg_data)
  );

  int unknown = 0;
  int probes = 0;
  int output_errors = 0;
  bit released = 1'b0;

  function automatic void probe(string name, logic value);
    probes++;
    if ($isunknown(value)) begin
      if (unknown < SHOW) begin
        $display("FAIL X after reset: %s", name);
      end
      unknown++;
    end
  endfunction

  task automatic check_registers(string when);
    int previous = unknown;
    probes = 0;
    `include "reset_probes.svh"
    $display("%s: %0d of %0d control registers unknown", when, unknown - previous, probes);
  endtask

  // outputs after release
  always @(posedge clk_lnk or trg_valid or trg_data) begin
    if (released && $isunknown({trg_valid, trg_data})) begin
      if (output_errors < SHOW) begin
        $display("FAIL X after reset: trg_valid %b trg_data %h at %.3f ns", trg_valid, trg_data, $realtime);
      end
      output_errors++;
    end
  end

  initial begin
    #(RESET_LENGTH);
    check_registers("end of reset");
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    released = 1'b1;
    #(3 * LNK_PERIOD);
    check_registers("3 clk_lnk cycles after release");
    #((SWEEP_CYCLES + 20) * HIT_PERIOD);
    check_registers("after the pairing sweep");
    if (probes == 0) begin
      $display("FAIL no control register probed");
      unknown++;
    end
    if (unknown == 0 && output_errors == 0) begin
      $display("PASS reset-xcheck: %0d control registers, trg_valid and trg_data known after a %.1f ns reset",
               probes, RESET_LENGTH);
    end else begin
      $display("FAIL reset-xcheck: %0d unknown control registers, %0d unknown outputs", unknown, output_errors);
      $error("unknown state after reset");
    end
    $finish;
  end

endmodule
