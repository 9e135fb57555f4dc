module config_registers
  import dedx_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reg_we,
  input  logic [6:0]       reg_waddr,
  input  logic [15:0]      reg_wdata,
  input  logic [6:0]       reg_raddr,
  output logic [15:0]      reg_rdata,
  input  logic [3:0]       orphan,
  input  logic [3:0]       overflow,
  input  logic [3:0]       lost,
  input  logic             record_drop,
  input  logic             readback_drop,
  input  logic             discard,
  input  logic [1:0]       error_drop,
  output logic [11:0]      tot_max,
  output logic [11:0]      beta_scale,
  output logic             veto_off,
  output logic [4:0]       min_hits,
  output logic [13:0]      mean_threshold,
  output logic [3:0]       stream_enable,
  output logic [4*84-1:0]  breakpoints,
  output logic [4*80-1:0]  slopes,
  output logic [4*112-1:0] offsets
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_TOT_MAX = 7'h01;
  localparam logic [6:0] ADDR_BETA_SCALE = 7'h02;
  localparam logic [6:0] ADDR_MIN_HITS = 7'h03;
  localparam logic [6:0] ADDR_MEAN_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDR_STREAM_ENABLE = 7'h05;
  localparam logic [6:0] ADDR_COUNTERS = 7'h08;
  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][15:0] count_value;
  logic [3:0][7:0][11:0]     breakpoint;
  logic [3:0][7:0][9:0]      slope;
  logic [3:0][7:0][13:0]     offset;
  logic [1:0]                stream;
  logic [2:0]                segment;
  logic                      counter_read;
  logic [3:0]                counter_index;

  // scalar registers
  logic tot_max_clk;
  logic beta_scale_clk;
  logic mean_threshold_clk;

  clock_gate u_tot_max_gate (
    .clk         (clk),
    .enable      (reg_we && reg_waddr == ADDR_TOT_MAX),
    .test_enable (scan_en),
    .gclk        (tot_max_clk)
  );

  always_ff @(posedge tot_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_max <= 12'd4095;
    end else begin
      tot_max <= reg_wdata[11:0];
    end
  end

  clock_gate u_beta_scale_gate (
    .clk         (clk),
    .enable      (reg_we && reg_waddr == ADDR_BETA_SCALE),
    .test_enable (scan_en),
    .gclk        (beta_scale_clk)
  );

  always_ff @(posedge beta_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_scale <= 12'd256;
      veto_off <= 1'b0;
    end else begin
      beta_scale <= reg_wdata[11:0];
      veto_off <= reg_wdata[15];
    end
  end

  clock_gate u_mean_threshold_gate (
    .clk         (clk),
    .enable      (reg_we && reg_waddr == ADDR_MEAN_THRESHOLD),
    .test_enable (scan_en),
    .gclk        (mean_threshold_clk)
  );

  always_ff @(posedge mean_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_threshold <= 14'd4096;
    end else begin
      mean_threshold <= reg_wdata[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_hits <= 5'd4;
    end else if (reg_we && reg_waddr == ADDR_MIN_HITS) begin
      min_hits <= reg_wdata[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 4'hf;
    end else if (reg_we && reg_waddr == ADDR_STREAM_ENABLE) begin
      stream_enable <= reg_wdata[3:0];
    end
  end

  // event counters
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count_step[s] = {2'd0, orphan[s]};
    end
    count_step[4] = 3'(overflow[0]) + 3'(overflow[1]) + 3'(overflow[2]) + 3'(overflow[3]);
    count_step[5] = 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
    count_step[6] = {2'd0, record_drop};
    count_step[7] = {2'd0, readback_drop};
    count_step[8] = {2'd0, discard};
    count_step[9] = {1'b0, error_drop};
  end

  // a write clears a counter and drops the events of its own cycle.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [16:0] count_sum;
    logic [15:0] value;

    assign clear = reg_we && reg_waddr == ADDR_COUNTERS + 7'(c);
    assign count_sum = {1'b0, value} + 17'(count_step[c]);
    assign count_value[c] = value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || count_step[c] != 3'd0),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (count_sum[16]) begin
        value <= '1;
      end else begin
        value <= count_sum[15:0];
      end
    end
  end

  // curve registers
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign breakpoint[s][0] = '0;

    for (genvar j = 1; j < 8; j++) begin : g_breakpoint
      logic        breakpoint_clk;
      logic [11:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reg_we && reg_waddr == 7'(32 + 8 * s + j)),
        .test_enable (scan_en),
        .gclk        (breakpoint_clk)
      );

      always_ff @(posedge breakpoint_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 12'(512 * j);
        end else begin
          value <= reg_wdata[11:0];
        end
      end

      assign breakpoint[s][j] = value;
      assign breakpoints[s*84 + (j-1)*12 +: 12] = value;
    end

    for (genvar g = 0; g < 8; g++) begin : g_segment
      logic        slope_clk;
      logic        offset_clk;
      logic [9:0]  slope_value;
      logic [13:0] offset_value;

      clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (reg_we && reg_waddr == 7'(64 + 8 * s + g)),
        .test_enable (scan_en),
        .gclk        (slope_clk)
      );

      always_ff @(posedge slope_clk or negedge rst_n) begin
        if (!rst_n) begin
          slope_value <= 10'd64;
        end else begin
          slope_value <= reg_wdata[9:0];
        end
      end

      clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (reg_we && reg_waddr == 7'(96 + 8 * s + g)),
        .test_enable (scan_en),
        .gclk        (offset_clk)
      );

      always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
          offset_value <= 14'(512 * g);
        end else begin
          offset_value <= reg_wdata[13:0];
        end
      end

      assign slope[s][g] = slope_value;
      assign offset[s][g] = offset_value;
      assign slopes[s*80 + g*10 +: 10] = slope_value;
      assign offsets[s*112 + g*14 +: 14] = offset_value;
    end
  end

  // read mux
  assign stream = reg_raddr[4:3];
  assign segment = reg_raddr[2:0];
  assign counter_index = 4'(reg_raddr - ADDR_COUNTERS);
  assign counter_read = reg_raddr >= ADDR_COUNTERS && reg_raddr < ADDR_COUNTERS + 7'(COUNTERS);

  always_comb begin
    reg_rdata = '0;
    case (reg_raddr[6:5])
      2'd1: reg_rdata = 16'(breakpoint[stream][segment]);
      2'd2: reg_rdata = 16'(slope[stream][segment]);
      2'd3: reg_rdata = 16'(offset[stream][segment]);
      default: begin
        if (counter_read) begin
          reg_rdata = count_value[counter_index];
        end else begin
          case (reg_raddr)
            ADDR_ID: reg_rdata = {12'hded, 2'd0, 2'(ENGINES)};
            ADDR_TOT_MAX: reg_rdata = 16'(tot_max);
            ADDR_BETA_SCALE: reg_rdata = {veto_off, 3'd0, beta_scale};
            ADDR_MIN_HITS: reg_rdata = 16'(min_hits);
            ADDR_MEAN_THRESHOLD: reg_rdata = 16'(mean_threshold);
            ADDR_STREAM_ENABLE: reg_rdata = 16'(stream_enable);
            default: reg_rdata = '0;
          endcase
        end
      end
    endcase
  end

endmodule
