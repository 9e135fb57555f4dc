module hit_input #(
  parameter bit CONFIG_STREAM = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        enable,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  output logic        edge_valid,
  output logic [7:0]  edge_wire,
  output logic        edge_leading,
  output logic [15:0] edge_time,
  output logic [6:0]  edge_tag,
  output logic        cfg_valid,
  output logic        cfg_read,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata
);

  localparam logic [7:0] CONFIG_WIRE = 8'd255;

  logic        word_valid;
  logic        word_taken;
  logic [31:0] word;
  logic        config_word;

  // input register
  // The wire decode stays behind the register because the hit ports leave little
  // of the cycle inside the block, and each hit pin then reaches one register alone.
  // Stream 0 registers its enable with the word, so that a masked stream still passes
  // configuration words, decoded from the registered wire.
  always_ff @(posedge clk) begin
    word <= hit_data;
  end

  assign config_word = CONFIG_STREAM && (word[31:24] == CONFIG_WIRE);

  generate
    if (CONFIG_STREAM) begin : g_config_valid
      logic enable_seen;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_valid <= 1'b0;
          enable_seen <= 1'b1;
        end else begin
          word_valid <= hit_valid & ready;
          enable_seen <= enable;
        end
      end

      assign word_taken = word_valid & (enable_seen | config_word);
    end else begin : g_valid
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_valid <= 1'b0;
        end else begin
          word_valid <= hit_valid & ready & enable;
        end
      end

      assign word_taken = word_valid;
    end
  endgenerate

  // word fields
  assign edge_valid = word_taken & ~config_word;
  assign edge_wire = word[31:24];
  assign edge_leading = word[23];
  assign edge_time = word[22:7];
  assign edge_tag = word[6:0];

  // configuration packets
  generate
    if (CONFIG_STREAM) begin : g_config
      assign cfg_valid = word_taken & config_word;
      assign cfg_read = word[23];
      assign cfg_addr = word[22:16];
      assign cfg_wdata = word[15:0];
    end else begin : g_no_config
      assign cfg_valid = 1'b0;
      assign cfg_read = 1'b0;
      assign cfg_addr = '0;
      assign cfg_wdata = '0;
    end
  endgenerate

endmodule
