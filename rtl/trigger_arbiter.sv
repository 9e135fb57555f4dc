module trigger_arbiter #(
  parameter int ENGINES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENGINES-1:0]    result_valid,
  input  logic [ENGINES*40-1:0] result_word,
  input  logic                  side_valid,
  input  logic [39:0]           side_word,
  input  logic                  fifo_full,
  input  logic                  wr_ready,
  output logic [ENGINES-1:0]    result_taken,
  output logic                  side_taken,
  output logic                  fifo_wr_en,
  output logic [39:0]           fifo_wr_data,
  output logic                  discard
);

  logic [ENGINES-1:0] turn;
  logic [ENGINES-1:0] turn_next;
  logic               side_last;
  logic               engine_waiting;
  logic [39:0]        engine_word;
  logic               write_open;
  logic               pick_engine;
  logic               pick_side;
  logic               engine_taken;

  // engine whose turn it is
  // only that engine can be taken, also while discarding, so that the rotation stays
  // aligned with dispatch and track words keep record order.
  assign engine_waiting = (result_valid & turn) != '0;

  always_comb begin
    engine_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (turn[e]) begin
        engine_word = engine_word | result_word[e*40 +: 40];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      turn_next[e] = turn[(e + ENGINES - 1) % ENGINES];
    end
  end

  // alternate when both wait
  assign pick_engine = engine_waiting && (!side_valid || side_last);
  assign pick_side = side_valid && (!engine_waiting || !side_last);
  assign write_open = wr_ready && !fifo_full;

  // discard everything while the link side is in reset
  assign engine_taken = engine_waiting && (!wr_ready || (write_open && pick_engine));
  assign side_taken = side_valid && (!wr_ready || (write_open && pick_side));
  assign result_taken = engine_taken ? turn : '0;
  assign discard = engine_taken && !wr_ready;

  assign fifo_wr_en = write_open && (engine_waiting || side_valid);
  assign fifo_wr_data = pick_engine ? engine_word : side_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= ENGINES'(1);
      side_last <= 1'b0;
    end else begin
      if (engine_taken) begin
        turn <= turn_next;
      end
      if (fifo_wr_en) begin
        side_last <= pick_side;
      end
    end
  end

endmodule
