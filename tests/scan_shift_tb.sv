`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 64;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SETTLE = 63.0;
  localparam realtime RESET_LENGTH = 124.7;
  localparam int SHOW = 10;

  logic             clk_hit = 1'b0;
  logic             clk_lnk = 1'b0;
  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic             rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always begin
    #6.238 clk_hit = 1'b1;
    #6.237 clk_hit = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #7.797 clk_lnk = 1'b1;
      #7.796 clk_lnk = 1'b0;
    end
  end

  dedx_trigger dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
    .trg_valid  (),
    .trg_data   ()
  );

  int errors = 0;
  int lengths [CHAINS];

  function automatic void fail(string message);
    if (errors < SHOW) begin
      $display("FAIL %s", message);
    end
    errors++;
  endfunction

  // chain lengths from the stitching report
  function automatic bit read_lengths(string path);
    int file;
    string line;
    int chain;
    int length;
    int rows = 0;
    bit in_table = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open the chain report %s", path);
      return 1'b0;
    end
    while ($fgets(line, file)) begin
      if (!in_table) begin
        in_table = line.substr(0, 11) == "chain length";
      end else if ($sscanf(line, "%d %d", chain, length) == 2 && chain == rows && chain < CHAINS) begin
        lengths[chain] = length;
        rows++;
      end else begin
        break;
      end
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("FAIL %s: chain table with %0d of %0d chains", path, rows, CHAINS);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // marker, then 0011 repeated
  function automatic logic pattern_bit(int chain, int position);
    logic [MARKER_BITS-1:0] marker = {4'b1101, 1'b0, chain[2:0]};
    if (position < MARKER_BITS) begin
      return marker[MARKER_BITS-1-position];
    end
    return position % 4 >= 2;
  endfunction

  initial begin
    #2000000;
    fail("watchdog: the shift did not finish");
    $finish;
  end

  initial begin
    string report;
    int longest;
    int compared [CHAINS];

    if (!$value$plusargs("chain_report=%s", report)) begin
      report = "build/flow/reports/scan_chains.rpt";
    end
    if (!read_lengths(report)) begin
      $error("no chain lengths");
      $finish;
    end
    longest = 0;
    foreach (lengths[c]) begin
      longest = lengths[c] > longest ? lengths[c] : longest;
      compared[c] = 0;
    end

    // controllers leave reset in func mode, then shift is entered
    #RESET_LENGTH;
    rst_n = 1'b1;
    #SETTLE;
    test_mode = 1'b1;
    #SETTLE;
    scan_en = 1'b1;
    #SETTLE;

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      #(SCAN_HALF / 2);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int position = cycle - lengths[c];
        if (position >= 0 && position < PATTERN_BITS) begin
          automatic logic expected = pattern_bit(c, position);
          if (scan_out[c] !== expected) begin
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b, expected %b, after %0d shifts",
                           c, position, scan_out[c], expected, cycle));
          end
          compared[c]++;
        end
        scan_in[c] = cycle < PATTERN_BITS ? pattern_bit(c, cycle) : 1'b0;
      end
      #(SCAN_HALF / 2);
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end

    foreach (lengths[c]) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out[%0d]", c, lengths[c], compared[c], c);
      if (compared[c] != PATTERN_BITS) begin
        fail($sformatf("chain %0d: %0d bits compared", c, compared[c]));
      end
    end
    if (errors == 0) begin
      $display("PASS scan-shift: %0d chains, %0d bits each, at a %.0f ns scan clock", CHAINS, PATTERN_BITS, 2 * SCAN_HALF);
    end else begin
      $display("FAIL scan-shift: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
