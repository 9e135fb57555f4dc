module packet_decoder
  import dedx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_read,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        error_valid,
  input  logic [6:0]  error_tag,
  input  logic        side_taken,
  output logic        reg_we,
  output logic [6:0]  reg_waddr,
  output logic [15:0] reg_wdata,
  output logic [6:0]  reg_raddr,
  output logic        side_valid,
  output logic [39:0] side_word,
  output logic        readback_drop,
  output logic        error_drop
);

  logic        read_request;
  logic        readback_valid;
  logic [6:0]  readback_addr;
  logic [15:0] readback_data;
  logic        readback_taken;
  logic        readback_accept;
  logic        error_pending;
  logic [6:0]  pending_tag;
  logic        error_taken;
  logic        error_accept;

  // register access
  assign reg_we = cfg_valid && !cfg_read;
  assign reg_waddr = cfg_addr;
  assign reg_wdata = cfg_wdata;
  assign reg_raddr = cfg_addr;

  // pending words
  // a word that is taken in the same cycle leaves room for a new one.
  assign read_request = cfg_valid && cfg_read;
  assign readback_taken = side_taken && readback_valid;
  assign error_taken = side_taken && !readback_valid && error_pending;
  assign readback_accept = read_request && (!readback_valid || readback_taken);
  assign error_accept = error_valid && (!error_pending || error_taken);
  assign readback_drop = read_request && !readback_accept;
  assign error_drop = error_valid && !error_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      if (readback_accept) begin
        readback_valid <= 1'b1;
      end else if (readback_taken) begin
        readback_valid <= 1'b0;
      end
      if (error_accept) begin
        error_pending <= 1'b1;
      end else if (error_taken) begin
        error_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_accept) begin
      readback_addr <= cfg_addr;
      readback_data <= reg_rdata;
    end
    if (error_accept) begin
      pending_tag <= error_tag;
    end
  end

  // side output, readback first
  assign side_valid = readback_valid || error_pending;
  assign side_word = readback_valid ? {TYPE_READBACK, readback_addr, 15'd0, readback_data}
                                    : {TYPE_ERROR, pending_tag, 15'd0, CAUSE_QUEUE_FULL};

endmodule
