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
  input  logic        fifo_full,
  input  logic        wr_ready,
  output logic        reg_we,
  output logic [6:0]  reg_waddr,
  output logic [15:0] reg_wdata,
  output logic [6:0]  reg_raddr,
  output logic        side_valid,
  output logic [39:0] side_word,
  output logic        readback_drop,
  output logic [1:0]  error_drop
);

  localparam int PLACES = 2;

  // register access
  assign reg_we = cfg_valid && !cfg_read;
  assign reg_waddr = cfg_addr;
  assign reg_wdata = cfg_wdata;
  assign reg_raddr = cfg_addr;

  // side words in request order, the oldest in place 0
  // A place holds a readback word (address and data) or an error word (tag).
  logic [PLACES-1:0] word_valid;
  logic [PLACES-1:0] word_error;
  logic [6:0]        word_field [PLACES];
  logic [15:0]       word_data [PLACES];

  assign side_valid = word_valid[0];
  assign side_word = word_error[0] ? {TYPE_ERROR, word_field[0], 15'd0, CAUSE_QUEUE_FULL}
                                   : {TYPE_READBACK, word_field[0], 15'd0, word_data[0]};

  // words left after this cycle's take
  logic [PLACES-1:0] left_valid;
  logic [PLACES-1:0] left_error;
  logic [6:0]        left_field [PLACES];
  logic [15:0]       left_data [PLACES];
  logic [1:0]        left_words;
  logic [1:0]        left_reads;
  logic              left_has_error;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      if (side_taken && p + 1 < PLACES) begin
        left_valid[p] = word_valid[p + 1];
        left_error[p] = word_error[p + 1];
        left_field[p] = word_field[p + 1];
        left_data[p] = word_data[p + 1];
      end else begin
        left_valid[p] = word_valid[p] && !side_taken;
        left_error[p] = word_error[p];
        left_field[p] = word_field[p];
        left_data[p] = word_data[p];
      end
    end
  end

  assign left_words = 2'(left_valid[0]) + 2'(left_valid[1]);
  assign left_reads = 2'(left_valid[0] && !left_error[0]) + 2'(left_valid[1] && !left_error[1]);
  assign left_has_error = (left_valid & left_error) != '0;

  // requests
  // A second readback word is taken only while the FIFO has room, and it pushes out a
  // waiting error word. This keeps a read two cycles after the previous one from being
  // dropped when an older error word and a track word are written before its readback.
  // During a link reset every word is discarded and the full flag can be stale, so a read
  // is then always taken.
  logic fifo_room;
  logic read_request;
  logic readback_accept;
  logic error_accept;
  logic error_evict;

  assign fifo_room = !fifo_full || !wr_ready;
  assign read_request = cfg_valid && cfg_read;
  assign readback_accept = read_request && (left_reads == 2'd0 || (left_reads == 2'd1 && fifo_room));
  assign error_evict = readback_accept && left_words == 2'd2;
  assign error_accept = error_valid && !left_has_error && left_words + 2'(readback_accept) < 2'd2;
  assign readback_drop = read_request && !readback_accept;
  assign error_drop = 2'(error_valid && !error_accept) + 2'(error_evict);

  // next places
  // An error word arrives a cycle after its record's edge. It is queued ahead of a read
  // decoded in its own cycle, and ahead of a readback word queued in the cycle before, whose
  // read shares its record's edge, so that the readback word does not hold up the error word.
  logic              readback_fresh;
  logic              error_ahead;
  logic [PLACES-1:0] keep;
  logic              keep_first;
  logic              keep_both;
  logic              change;
  logic [PLACES-1:0] next_valid;
  logic [PLACES-1:0] next_error;
  logic [6:0]        next_field [PLACES];
  logic [15:0]       next_data [PLACES];

  assign keep[0] = left_valid[0] && !(error_evict && left_error[0]);
  assign keep[1] = left_valid[1] && !(error_evict && left_error[1]);
  assign keep_first = keep[0] || keep[1];
  assign keep_both = keep[0] && keep[1];
  assign error_ahead = error_accept && readback_fresh && left_words == 2'd1;
  assign change = side_taken || error_accept || readback_accept;

  always_comb begin
    if (error_ahead) begin
      next_error[0] = 1'b1;
      next_field[0] = error_tag;
      next_data[0] = left_data[0];
    end else if (keep[0]) begin
      next_error[0] = left_error[0];
      next_field[0] = left_field[0];
      next_data[0] = left_data[0];
    end else if (keep[1]) begin
      next_error[0] = left_error[1];
      next_field[0] = left_field[1];
      next_data[0] = left_data[1];
    end else begin
      next_error[0] = error_accept;
      next_field[0] = error_accept ? error_tag : cfg_addr;
      next_data[0] = reg_rdata;
    end
    next_valid[0] = keep_first || error_accept || readback_accept;

    if (error_ahead) begin
      next_error[1] = left_error[0];
      next_field[1] = left_field[0];
      next_data[1] = left_data[0];
    end else if (keep_both) begin
      next_error[1] = left_error[1];
      next_field[1] = left_field[1];
      next_data[1] = left_data[1];
    end else if (keep_first) begin
      next_error[1] = error_accept;
      next_field[1] = error_accept ? error_tag : cfg_addr;
      next_data[1] = reg_rdata;
    end else begin
      next_error[1] = 1'b0;
      next_field[1] = cfg_addr;
      next_data[1] = reg_rdata;
    end
    next_valid[1] = keep_both || (keep_first && (error_accept || readback_accept))
                    || (error_accept && readback_accept);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_error <= '0;
    end else if (change) begin
      word_valid <= next_valid;
      word_error <= next_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_fresh <= 1'b0;
    end else begin
      readback_fresh <= readback_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (change) begin
      word_field <= next_field;
      word_data <= next_data;
    end
  end

endmodule
