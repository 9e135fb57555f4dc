`timescale 1ns / 1ps

module clock_controller_tb;

  // clocks of the 88 MHz grade or the main grade
`ifdef GRADE_88MHZ
  localparam realtime HIT_HIGH = 5.671;
  localparam realtime HIT_LOW = 5.670;
  localparam realtime LNK_HIGH = 7.088;
  localparam realtime LNK_LOW = 7.087;
`else
  localparam realtime HIT_HIGH = 6.238;
  localparam realtime HIT_LOW = 6.237;
  localparam realtime LNK_HIGH = 7.797;
  localparam realtime LNK_LOW = 7.796;
`endif
  localparam realtime HIT_PERIOD = HIT_HIGH + HIT_LOW;
  localparam realtime LNK_PERIOD = LNK_HIGH + LNK_LOW;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SETTLE = 63.0;
  localparam realtime RESET_LENGTH = 124.7;
  localparam realtime END_RESET_LENGTH = 171.5;
  localparam realtime FUNC_WINDOW = 1000.0;
  localparam realtime TOLERANCE = 0.002;
  localparam int SHIFT_CYCLES = 16;

  logic clk_hit = 1'b0;
  logic clk_lnk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_hit_n = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic hit_out;
  logic lnk_out;

  // the 1 ps grid splits each period into two unequal halves
  always begin
    #HIT_HIGH clk_hit = 1'b1;
    #HIT_LOW clk_hit = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #LNK_HIGH clk_lnk = 1'b1;
      #LNK_LOW clk_lnk = 1'b0;
    end
  end

`ifdef NETLIST
  dedx_trigger dut (
    .clk_hit    (clk_hit),
    .rst_hit_n  (rst_hit_n),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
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
    .trg_valid  (),
    .trg_data   ()
  );

  `include "occ_outputs.svh"
`else
  clock_controller u_occ_hit (
    .pll_clk   (clk_hit),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_hit_n),
    .clk_out   (hit_out)
  );

  clock_controller u_occ_lnk (
    .pll_clk   (clk_lnk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_lnk_n),
    .clk_out   (lnk_out)
  );
`endif

  // pulse monitors
  logic [1:0] outputs;
  assign outputs = {lnk_out, hit_out};

  string   names [2] = '{"clk_hit", "clk_lnk"};
  realtime periods [2] = '{HIT_PERIOD, LNK_PERIOD};
  bit      watching = 1'b0;
  int      errors = 0;
  int      pll_pulses [2] = '{0, 0};
  int      scan_pulses [2] = '{0, 0};
  int      scan_clk_pulses = 0;
  realtime last_rise [2];
  realtime last_fall [2];
  realtime pll_rises [2][$];

  function automatic void fail(string message);
    $display("FAIL %s", message);
    errors++;
  endfunction

  always @(posedge scan_clk) begin
    scan_clk_pulses++;
  end

  for (genvar d = 0; d < 2; d++) begin : g_monitor
    always @(outputs[d]) begin
      if (watching && $isunknown(outputs[d])) begin
        fail($sformatf("%s controller output is %b at %.3f ns", names[d], outputs[d], $realtime));
      end
    end

    always @(posedge outputs[d]) begin
      if (watching && outputs[d] === 1'b1) begin
        if ($realtime - last_fall[d] < periods[d] / 2 - TOLERANCE) begin
          fail($sformatf("%s runt low phase of %.3f ns at %.3f ns", names[d], $realtime - last_fall[d], $realtime));
        end
        if (scan_clk === 1'b1) begin
          scan_pulses[d]++;
        end else begin
          pll_pulses[d]++;
          pll_rises[d].push_back($realtime);
        end
      end
      last_rise[d] = $realtime;
    end

    always @(negedge outputs[d]) begin
      if (watching && outputs[d] === 1'b0 && $realtime - last_rise[d] < periods[d] / 2 - TOLERANCE) begin
        fail($sformatf("%s runt high phase of %.3f ns at %.3f ns", names[d], $realtime - last_rise[d], $realtime));
      end
      last_fall[d] = $realtime;
    end
  end

  // counting windows
  int pll_start [2];
  int scan_start [2];
  int scan_clk_start;

  function automatic string pulse_times(realtime times [$]);
    string text = "";
    foreach (times[i]) begin
      text = {text, $sformatf("%s%.3f", i ? ", " : "", times[i])};
    end
    return text;
  endfunction

  task automatic open_window();
    for (int d = 0; d < 2; d++) begin
      pll_start[d] = pll_pulses[d];
      scan_start[d] = scan_pulses[d];
      pll_rises[d].delete();
    end
    scan_clk_start = scan_clk_pulses;
  endtask

  task automatic close_window(string phase, int pll_low [2], int pll_high [2], bit scan_passes);
    for (int d = 0; d < 2; d++) begin
      int pll = pll_pulses[d] - pll_start[d];
      int scan = scan_pulses[d] - scan_start[d];
      int scan_expected = scan_passes ? scan_clk_pulses - scan_clk_start : 0;
      $display("%s, %s: %0d PLL pulses, %0d scan pulses", phase, names[d], pll, scan);
      if (pll_low[d] > 0 && pll_low[d] == pll_high[d] && pll == pll_low[d]) begin
        $display("  PLL pulses at %s ns", pulse_times(pll_rises[d]));
      end
      if (pll < pll_low[d] || pll > pll_high[d]) begin
        if (pll_low[d] == pll_high[d]) begin
          fail($sformatf("%s: %s gave %0d PLL pulses, expected %0d", phase, names[d], pll, pll_low[d]));
        end else begin
          fail($sformatf("%s: %s gave %0d PLL pulses, expected %0d to %0d", phase, names[d], pll, pll_low[d], pll_high[d]));
        end
      end
      if (scan != scan_expected) begin
        fail($sformatf("%s: %s passed %0d scan pulses, expected %0d", phase, names[d], scan, scan_expected));
      end
      for (int i = 1; i < pll_rises[d].size(); i++) begin
        realtime spacing = pll_rises[d][i] - pll_rises[d][i-1];
        if (spacing < periods[d] - TOLERANCE || (pll_low[d] != 0 && spacing > periods[d] + TOLERANCE)) begin
          fail($sformatf("%s: %s pulses %.3f ns apart, not %.3f ns", phase, names[d], spacing, periods[d]));
        end
      end
    end
  endtask

  task automatic expect_none(string phase);
    close_window(phase, '{0, 0}, '{0, 0}, 1'b0);
  endtask

  task automatic expect_func(string phase, realtime length);
    int low [2];
    int high [2];
    for (int d = 0; d < 2; d++) begin
      low[d] = $rtoi(length / periods[d]);
      high[d] = low[d] + 1;
    end
    close_window(phase, low, high, 1'b0);
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      #SCAN_HALF scan_clk = 1'b1;
      #SCAN_HALF scan_clk = 1'b0;
    end
  endtask

  task automatic reset_pulse();
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    #RESET_LENGTH;
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
  endtask

  initial begin
    #100000;
    fail("watchdog: the sequence did not finish");
    $finish;
  end

  // func, shift, capture, shift, func
  initial begin
    $display("note clocks of %.3f and %.3f ns", HIT_PERIOD, LNK_PERIOD);
    #RESET_LENGTH;
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    #SETTLE;
    watching = 1'b1;

    open_window();
    #FUNC_WINDOW;
    expect_func("func", FUNC_WINDOW);

    test_mode = 1'b1;
    #SETTLE;
    open_window();
    #(2 * SETTLE);
    expect_none("test_mode raised");

    open_window();
    scan_en = 1'b1;
    #SETTLE;
    expect_none("scan_en raised");

    open_window();
    shift(SHIFT_CYCLES);
    #SETTLE;
    close_window("shift", '{0, 0}, '{0, 0}, 1'b1);

    open_window();
    reset_pulse();
    #SETTLE;
    shift(4);
    close_window("shift, reset pulse", '{0, 0}, '{0, 0}, 1'b1);

    open_window();
    scan_en = 1'b0;
    #(4 * SETTLE);
    reset_pulse();
    #SETTLE;
    close_window("capture", '{2, 2}, '{2, 2}, 1'b0);

    open_window();
    scan_en = 1'b1;
    #SETTLE;
    expect_none("scan_en raised after capture");

    open_window();
    shift(SHIFT_CYCLES);
    #SETTLE;
    close_window("shift out", '{0, 0}, '{0, 0}, 1'b1);

    // end of the test, with both resets asserted before test_mode falls
    rst_hit_n = 1'b0;
    rst_lnk_n = 1'b0;
    open_window();
    test_mode = 1'b0;
    #(2 * SETTLE);
    expect_none("test_mode lowered in reset");

    scan_en = 1'b0;
    #END_RESET_LENGTH;
    rst_hit_n = 1'b1;
    rst_lnk_n = 1'b1;
    #SETTLE;
    open_window();
    #FUNC_WINDOW;
    expect_func("func again", FUNC_WINDOW);

    if (errors == 0) begin
      $display("PASS clock controllers: two PLL pulses per capture, none in shift or while switching");
    end else begin
      $display("FAIL clock controllers: %0d errors", errors);
      $error("clock controller check failed");
    end
    $finish;
  end

endmodule
