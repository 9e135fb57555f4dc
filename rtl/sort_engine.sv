module sort_engine
  import dedx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             start,
  input  logic [6:0]       track_tag,
  input  logic [15:0]      track_path,
  input  logic [15:0]      track_time,
  input  logic [4:0]       track_count,
  input  logic             track_overflow,
  input  logic             track_lost,
  input  logic [16*14-1:0] track_charges,
  input  logic [11:0]      beta_scale,
  input  logic             veto_off,
  input  logic [4:0]       min_hits,
  input  logic [13:0]      mean_threshold,
  input  logic             result_taken,
  output logic             free,
  output logic             result_valid,
  output logic [39:0]      result_word
);

  localparam int KEEP = 5;

  logic             pair_loaded;
  logic [2:0]       pair_index;
  logic [2:0]       next_index;
  logic             first_pair;
  logic             list_done;
  logic             merge;
  logic             last_pair;
  logic             launch;
  logic             sum_loaded;
  logic             product_loaded;

  logic             bank_clk;
  logic [6:0][27:0] bank_pairs;
  logic [6:0]       bank_tag;
  logic [15:0]      bank_path;
  logic [15:0]      bank_time;
  logic [4:0]       bank_count;
  logic             bank_overflow;
  logic             bank_lost;
  logic             fast;

  logic             pair_clk;
  logic             pair_enable;
  logic [27:0]      bank_pair;
  logic             even_valid;
  logic             odd_valid;
  logic [14:0]      key_a;
  logic [14:0]      key_b;

  logic                  list_clk;
  logic [KEEP-1:0][14:0] list_key;
  logic [KEEP-1:0][14:0] list_in;
  logic [KEEP-1:0][14:0] list_back1;
  logic [KEEP-1:0][14:0] list_back2;
  logic [KEEP-1:0][14:0] list_next;
  logic [KEEP-1:0]       a_above;
  logic [KEEP-1:0]       b_above;
  logic [KEEP-1:0]       high_above;
  logic [KEEP-2:0]       low_above;
  logic [KEEP-1:0]       high_above_back1;
  logic [KEEP-1:0]       low_above_back1;
  logic [KEEP-1:0]       low_above_back2;
  logic                  a_first;
  logic [14:0]           high_key;
  logic [14:0]           low_key;
  logic [17:0]           total;
  logic [17:0]           total_next;

  logic             record_clk;
  logic [6:0]       record_tag;
  logic [4:0]       record_count;
  logic             record_overflow;
  logic             record_lost;
  logic             record_veto;

  logic             sum_clk;
  logic [2:0]       drop;
  logic [16:0]      drop_sum;
  logic [17:0]      sum_kept;
  logic [16:0]      sum_recip;
  logic [6:0]       sum_tag;
  logic [4:0]       sum_count;
  logic             sum_overflow;
  logic             sum_lost;
  logic             sum_veto;
  logic             sum_enough;

  logic             product_clk;
  logic [26:0]      product_low_full;
  logic [17:0]      product_low;
  logic [25:0]      product_high;

  logic             result_clk;
  logic [29:0]      result_fields;
  logic [26:0]      mean_product;
  logic [19:0]      mean_raw;
  logic [13:0]      mean;
  logic             flag;

  // front control
  // free rises START_DELAY cycles before the last pair is merged, which is the first cycle
  // that can take a start, so a dispatch that saw free lands exactly on it.
  assign next_index = pair_index + 3'd1;
  assign first_pair = pair_index == 3'd0;
  assign merge = pair_loaded && (!first_pair || !list_done || launch);
  assign last_pair = merge && pair_index == 3'd7;
  assign free = !pair_loaded || pair_index >= 3'(7 - START_DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_loaded <= 1'b0;
      pair_index <= 3'd0;
      list_done <= 1'b0;
    end else begin
      if (start) begin
        pair_loaded <= 1'b1;
      end else if (last_pair) begin
        pair_loaded <= 1'b0;
      end
      if (merge) begin
        pair_index <= next_index;
      end
      if (last_pair) begin
        list_done <= 1'b1;
      end else if (launch) begin
        list_done <= 1'b0;
      end
    end
  end

  // start needs the bank and the pair register, but a scan load can send a start to an
  // engine whose pair register it has also loaded
  start_after_last_pair: assert property (@(posedge clk) disable iff (!rst_n || test_mode) start |-> !pair_loaded || last_pair);

  // input bank
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_pairs <= track_charges[16*14-1:2*14];
    bank_tag <= track_tag;
    bank_path <= track_path;
    bank_time <= track_time;
    bank_count <= track_count;
    bank_overflow <= track_overflow;
    bank_lost <= track_lost;
  end

  // fast settles two cycles after the bank loads, long before the last pair
  beta_veto u_beta_veto (
    .clk          (clk),
    .path         (bank_path),
    .station_time (bank_time),
    .beta_scale   (beta_scale),
    .fast         (fast)
  );

  // pair register
  // positions at or above the count enter as zero charges with the valid bit clear, so
  // the sum of all valid charges needs no mask of its own.
  assign pair_enable = start || (merge && !last_pair);

  always_comb begin
    case (pair_index)
      3'd0: bank_pair = bank_pairs[0];
      3'd1: bank_pair = bank_pairs[1];
      3'd2: bank_pair = bank_pairs[2];
      3'd3: bank_pair = bank_pairs[3];
      3'd4: bank_pair = bank_pairs[4];
      3'd5: bank_pair = bank_pairs[5];
      default: bank_pair = bank_pairs[6];
    endcase
  end

  assign even_valid = {1'b0, next_index, 1'b0} < bank_count;
  assign odd_valid = {1'b0, next_index, 1'b1} < bank_count;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (start) begin
      key_a <= track_count != 5'd0 ? {1'b1, track_charges[13:0]} : 15'd0;
      key_b <= track_count > 5'd1 ? {1'b1, track_charges[27:14]} : 15'd0;
    end else begin
      key_a <= even_valid ? {1'b1, bank_pair[13:0]} : 15'd0;
      key_b <= odd_valid ? {1'b1, bank_pair[27:14]} : 15'd0;
    end
  end

  // compare both keys with every place
  // the first pair of a track treats the list as empty, because the list may still hold
  // the previous track while it is launched in the same cycle.
  assign a_first = key_a >= key_b;
  assign high_key = a_first ? key_a : key_b;
  assign low_key = a_first ? key_b : key_a;
  assign list_in = first_pair ? '0 : list_key;

  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      a_above[i] = first_pair || key_a > list_key[i];
      b_above[i] = first_pair || key_b > list_key[i];
    end
  end

  assign high_above = a_first ? a_above : b_above;
  assign low_above = a_first ? b_above[KEEP-2:0] : a_above[KEEP-2:0];
  assign high_above_back1 = {high_above[KEEP-2:0], 1'b0};
  assign low_above_back1 = {low_above[KEEP-2:0], 1'b0};
  assign low_above_back2 = {low_above[KEEP-3:0], 2'b0};
  assign list_back1 = {list_in[KEEP-2:0], 15'd0};
  assign list_back2 = {list_in[KEEP-3:0], 30'd0};

  // select each place of the merged list
  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      if (!high_above[i]) begin
        list_next[i] = list_in[i];
      end else if (!high_above_back1[i]) begin
        list_next[i] = high_key;
      end else if (!low_above_back1[i]) begin
        list_next[i] = list_back1[i];
      end else if (!low_above_back2[i]) begin
        list_next[i] = low_key;
      end else begin
        list_next[i] = list_back2[i];
      end
    end
  end

  assign total_next = (first_pair ? 18'd0 : total) + 18'(key_a[13:0]) + 18'(key_b[13:0]);

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gclk        (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_key <= list_next;
    total <= total_next;
  end

  // record of the sorted list
  // the bank still holds this track in the cycle of its last merge, and a start in that
  // cycle overwrites it at the same edge.
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (last_pair),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_tag <= bank_tag;
    record_count <= bank_count;
    record_overflow <= bank_overflow;
    record_lost <= bank_lost;
    record_veto <= fast;
  end

  // back control
  // the back end takes one track at a time, and only once the result register is empty
  // or being taken, so its stages need no stall.
  assign launch = list_done && !sum_loaded && !product_loaded && (!result_valid || result_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_loaded <= 1'b0;
      product_loaded <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_loaded <= launch;
      product_loaded <= sum_loaded;
      if (product_loaded) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  // sum less the largest
  assign drop = drop_count(record_count);

  always_comb begin
    drop_sum = '0;
    for (int i = 0; i < KEEP; i++) begin
      if (3'(i) < drop) begin
        drop_sum = drop_sum + 17'(list_key[i][13:0]);
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_kept <= total - 18'(drop_sum);
    sum_recip <= reciprocal(record_count);
    sum_tag <= record_tag;
    sum_count <= record_count;
    sum_overflow <= record_overflow;
    sum_lost <= record_lost;
    sum_veto <= record_veto;
    sum_enough <= record_count >= min_hits;
  end

  // reciprocal product in two halves
  // the low nine bits of the low half meet only zeros in the final sum and never carry
  // into the quotient, so they are not kept.
  assign product_low_full = sum_kept * sum_recip[8:0];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_loaded),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= product_low_full[26:9];
    product_high <= sum_kept * sum_recip[16:9];
  end

  // mean, flag and track word
  assign mean_product = 27'(product_high) + 27'(product_low);
  assign mean_raw = mean_product[26:7];
  assign mean = mean_raw[19:14] != 6'd0 ? 14'h3fff : mean_raw[13:0];
  assign flag = !sum_veto && sum_enough && mean > mean_threshold;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_loaded),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // flag still takes the veto, so a fast track is never flagged
  always_ff @(posedge result_clk) begin
    result_fields <= {sum_tag, sum_veto && !veto_off, flag, sum_overflow, sum_count, sum_lost, mean};
  end

  assign result_word = {TYPE_TRACK, result_fields[29:14], 8'd0, result_fields[13:0]};

endmodule
