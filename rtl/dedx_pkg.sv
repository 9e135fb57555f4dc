package dedx_pkg;

  // sizes
  localparam int STREAMS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 128;
  localparam int HITS_PER_SLOT = 16;
  localparam int TAG_BITS = 7;
  localparam int CHARGE_BITS = 14;
  localparam int TOT_BITS = 12;
  localparam int WORD_BITS = 40;

  // edges may arrive up to 16 cycles after their record; the hit path from the
  // input register to the allocation register adds the rest
  localparam int EDGE_LATENESS = 16;
  localparam int HIT_PATH_DEPTH = 7;
  localparam int WINDOW = EDGE_LATENESS + HIT_PATH_DEPTH;

  // a sort engine raises free this many cycles before it can take the next start. A start
  // must reach an engine at least this many cycles after the dispatch that saw free, and
  // exactly this many for one track every 8 cycles.
  localparam int START_DELAY = 3;

  // trigger word types
  localparam logic [1:0] TYPE_TRACK = 2'b01;
  localparam logic [1:0] TYPE_READBACK = 2'b10;
  localparam logic [1:0] TYPE_ERROR = 2'b11;

  localparam logic [15:0] CAUSE_QUEUE_FULL = 16'd1;

  // bank rotation of a slot, so that the first hits of many tracks spread over the banks
  function automatic logic [1:0] bank_hash(input logic [6:0] tag);
    return tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ {1'b0, tag[6]};
  endfunction

  function automatic logic [1:0] bank_of(input logic [6:0] tag, input logic [3:0] index);
    return index[1:0] + bank_hash(tag);
  endfunction

  // largest charges dropped from a track of n hits
  function automatic logic [2:0] drop_count(input logic [4:0] n);
    logic [6:0] scaled;
    scaled = 7'(n) * 7'd5 + 7'd8;
    return scaled[6:4];
  endfunction

  // ceil(65536 / (n - drop_count(n))), zero for an empty slot
  function automatic logic [16:0] reciprocal(input logic [4:0] n);
    case (n)
      5'd0: return 17'd0;
      5'd1: return 17'd65536;
      5'd2: return 17'd65536;
      5'd3: return 17'd32768;
      5'd4: return 17'd21846;
      5'd5: return 17'd21846;
      5'd6: return 17'd16384;
      5'd7: return 17'd13108;
      5'd8: return 17'd13108;
      5'd9: return 17'd10923;
      5'd10: return 17'd9363;
      5'd11: return 17'd8192;
      5'd12: return 17'd8192;
      5'd13: return 17'd7282;
      5'd14: return 17'd6554;
      5'd15: return 17'd6554;
      default: return 17'd5958;
    endcase
  endfunction

endpackage
