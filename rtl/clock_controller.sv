module clock_controller (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  typedef enum logic [2:0] {
    FUNC,
    CLOSED,
    SHIFT,
    PULSE1,
    PULSE2,
    DONE,
    EXIT
  } state_t;

  logic   controller_rst_n;
  logic   test_mode_sync;
  logic   scan_en_sync;
  state_t state;
  state_t next_state;
  logic   clock_enable;
  logic   scan_select;

  // Test mode and scan_en each hold these flops out of reset, so a reset pulse
  // in shift or capture leaves the state alone, and a reset held at the end of
  // a test opens the gate only once scan_en has fallen too. FUNC is both the
  // reset value and what FUNC loads with test_mode low, which makes the
  // asynchronous release safe.
  assign controller_rst_n = rst_n | test_mode | scan_en;

  // pin synchronisers
  sync_2ff u_test_mode_sync (
    .clk   (pll_clk),
    .rst_n (controller_rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  sync_2ff u_scan_en_sync (
    .clk   (pll_clk),
    .rst_n (controller_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // mode sequence
  always_comb begin
    next_state = state;
    case (state)
      FUNC: begin
        if (test_mode_sync) next_state = CLOSED;
      end
      CLOSED: begin
        if (!test_mode_sync && !scan_en_sync) next_state = FUNC;
        else if (test_mode_sync && scan_en_sync) next_state = SHIFT;
      end
      SHIFT: begin
        if (!test_mode_sync) next_state = EXIT;
        else if (!scan_en_sync) next_state = PULSE1;
      end
      PULSE1: next_state = PULSE2;
      PULSE2: next_state = DONE;
      DONE: begin
        if (!test_mode_sync) next_state = EXIT;
        else if (scan_en_sync) next_state = SHIFT;
      end
      EXIT: begin
        if (test_mode_sync) next_state = CLOSED;
        else if (!scan_en_sync) next_state = FUNC;
      end
      default: next_state = CLOSED;
    endcase
  end

  always_ff @(posedge pll_clk or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      state <= FUNC;
      clock_enable <= 1'b1;
    end else begin
      state <= next_state;
      clock_enable <= (next_state == FUNC) || (next_state == PULSE1) || (next_state == PULSE2);
    end
  end

  // gate and select
  // the select comes straight from the pins, which the test protocol only
  // moves while the gate is closed and scan_clk is low
  assign scan_select = test_mode & scan_en;

  clock_mux u_mux (
    .clk0    (pll_clk),
    .enable0 (clock_enable),
    .clk1    (scan_clk),
    .select  (scan_select),
    .clk     (clk_out)
  );

endmodule
