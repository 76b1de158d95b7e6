// Auction of one group over the lane's cost matrix, two cycles an iteration.
// The bid cycle takes the lowest occupied row without an object, adds the
// column prices to its costs and makes the first compare-select level. The
// merge cycle finds the minimum and second minimum, raises the winning
// column's price and moves that column to the bidder. Each table change is
// costed in the following cycle, and the cheapest table seen is kept as the
// best table, from which the points are taken.
module lane_auction (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            fill_write,
  input  logic [7:0]      fill_row,
  input  logic [7:0][9:0] fill_cost,
  input  logic            start,
  input  logic [7:0]      occupied,
  input  logic [9:0]      cost_cut,
  input  logic [3:0]      epsilon,
  output logic            done,
  output logic [7:0]      best_point,
  output logic [7:0][2:0] best_column,
  output logic [7:0]      best_weak
);

  localparam logic [4:0] ITERATION_LIMIT = 5'd24;

  // Cost matrix
  logic [7:0][7:0][9:0] cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (fill_write && fill_row[r]) begin
          cost[r] <= fill_cost;
        end
      end
    end
  end

  // Sequencing
  logic       running;
  logic       merge_phase;
  logic [4:0] iterations;
  logic [7:0] held;
  logic [7:0] open_rows;
  logic [7:0] bidder;
  logic       stop;
  logic       bid;
  logic       merge;

  assign open_rows = occupied & ~held;

  always_comb begin
    bidder = 8'd0;
    for (int r = 7; r >= 0; r--) begin
      if (open_rows[r]) begin
        bidder = 8'd0;
        bidder[r] = 1'b1;
      end
    end
  end

  assign stop = (open_rows == 8'd0) || (iterations == ITERATION_LIMIT);
  assign bid = running && !merge_phase && !stop;
  assign done = running && !merge_phase && stop;
  assign merge = running && merge_phase;

  // Bid cycle: cost row, values, first level
  logic [7:0][14:0] price;
  logic [7:0][9:0]  row_cost;
  logic [7:0][14:0] value;
  logic [7:0][10:0] key;
  logic [7:0]       paired;
  logic [7:0]       weak_cost;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row_cost[j] = 10'd0;
      for (int r = 0; r < 8; r++) begin
        if (bidder[r]) begin
          row_cost[j] = row_cost[j] | cost[r][j];
        end
      end
      value[j] = {5'd0, row_cost[j]} + price[j];
      key[j] = {7'd0, epsilon} - {1'b0, row_cost[j]};
      paired[j] = row_cost[j] != cost_cut;
      weak_cost[j] = {row_cost[j], 1'b0} >= {1'b0, cost_cut};
    end
  end

  logic [3:0][14:0] pair_low_value_next;
  logic [3:0]       pair_low_index_next;
  logic [3:0][10:0] pair_low_key_next;
  logic [3:0]       pair_low_paired_next;
  logic [3:0]       pair_low_weak_next;
  logic [3:0][14:0] pair_high_value_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (value[2 * p] <= value[2 * p + 1]) begin
        pair_low_value_next[p] = value[2 * p];
        pair_low_index_next[p] = 1'b0;
        pair_low_key_next[p] = key[2 * p];
        pair_low_paired_next[p] = paired[2 * p];
        pair_low_weak_next[p] = weak_cost[2 * p];
        pair_high_value_next[p] = value[2 * p + 1];
      end else begin
        pair_low_value_next[p] = value[2 * p + 1];
        pair_low_index_next[p] = 1'b1;
        pair_low_key_next[p] = key[2 * p + 1];
        pair_low_paired_next[p] = paired[2 * p + 1];
        pair_low_weak_next[p] = weak_cost[2 * p + 1];
        pair_high_value_next[p] = value[2 * p];
      end
    end
  end

  // The pair registers load in every cycle, since only the merge cycle that
  // follows a bid reads them.
  logic [3:0][14:0] pair_low_value;
  logic [3:0]       pair_low_index;
  logic [3:0][10:0] pair_low_key;
  logic [3:0]       pair_low_paired;
  logic [3:0]       pair_low_weak;
  logic [3:0][14:0] pair_high_value;
  logic [7:0]       bid_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low_value <= '0;
      pair_low_index <= '0;
      pair_low_key <= '0;
      pair_low_paired <= '0;
      pair_low_weak <= '0;
      pair_high_value <= '0;
      bid_row <= '0;
    end else begin
      pair_low_value <= pair_low_value_next;
      pair_low_index <= pair_low_index_next;
      pair_low_key <= pair_low_key_next;
      pair_low_paired <= pair_low_paired_next;
      pair_low_weak <= pair_low_weak_next;
      pair_high_value <= pair_high_value_next;
      bid_row <= bidder;
    end
  end

  // Merge cycle, second level
  logic [1:0][14:0] quad_low_value;
  logic [1:0][1:0]  quad_low_index;
  logic [1:0][10:0] quad_low_key;
  logic [1:0]       quad_low_paired;
  logic [1:0]       quad_low_weak;
  logic [1:0][14:0] quad_high_value;
  logic [1:0]       quad_first;
  logic [1:0]       quad_first_high;
  logic [1:0]       quad_second_high;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      quad_first[q] = pair_low_value[2 * q] <= pair_low_value[2 * q + 1];
      quad_first_high[q] = pair_high_value[2 * q] <= pair_low_value[2 * q + 1];
      quad_second_high[q] = pair_high_value[2 * q + 1] <= pair_low_value[2 * q];
      if (quad_first[q]) begin
        quad_low_value[q] = pair_low_value[2 * q];
        quad_low_index[q] = {1'b0, pair_low_index[2 * q]};
        quad_low_key[q] = pair_low_key[2 * q];
        quad_low_paired[q] = pair_low_paired[2 * q];
        quad_low_weak[q] = pair_low_weak[2 * q];
        if (quad_first_high[q]) begin
          quad_high_value[q] = pair_high_value[2 * q];
        end else begin
          quad_high_value[q] = pair_low_value[2 * q + 1];
        end
      end else begin
        quad_low_value[q] = pair_low_value[2 * q + 1];
        quad_low_index[q] = {1'b1, pair_low_index[2 * q + 1]};
        quad_low_key[q] = pair_low_key[2 * q + 1];
        quad_low_paired[q] = pair_low_paired[2 * q + 1];
        quad_low_weak[q] = pair_low_weak[2 * q + 1];
        if (quad_second_high[q]) begin
          quad_high_value[q] = pair_high_value[2 * q + 1];
        end else begin
          quad_high_value[q] = pair_low_value[2 * q];
        end
      end
    end
  end

  // Merge cycle, third level and new price
  // The second minimum is one of four values, so the four candidate prices
  // are added beside the compares and selected after them, to keep the adder
  // off the end of the longest path.
  logic        final_first;
  logic        final_first_high;
  logic        final_second_high;
  logic [14:0] first_key;
  logic [14:0] second_key;
  logic [14:0] price_first_high;
  logic [14:0] price_second_low;
  logic [14:0] price_second_high;
  logic [14:0] price_first_low;
  logic [2:0]  winner;
  logic [9:0]  winner_key;
  logic        winner_paired;
  logic        winner_weak;
  logic [14:0] winner_price;

  assign final_first = quad_low_value[0] <= quad_low_value[1];
  assign final_first_high = quad_high_value[0] <= quad_low_value[1];
  assign final_second_high = quad_high_value[1] <= quad_low_value[0];
  assign first_key = {{4{quad_low_key[0][10]}}, quad_low_key[0]};
  assign second_key = {{4{quad_low_key[1][10]}}, quad_low_key[1]};
  assign price_first_high = quad_high_value[0] + first_key;
  assign price_second_low = quad_low_value[1] + first_key;
  assign price_second_high = quad_high_value[1] + second_key;
  assign price_first_low = quad_low_value[0] + second_key;

  always_comb begin
    if (final_first) begin
      winner = {1'b0, quad_low_index[0]};
      winner_key = quad_low_key[0][9:0];
      winner_paired = quad_low_paired[0];
      winner_weak = quad_low_weak[0];
      if (final_first_high) begin
        winner_price = price_first_high;
      end else begin
        winner_price = price_second_low;
      end
    end else begin
      winner = {1'b1, quad_low_index[1]};
      winner_key = quad_low_key[1][9:0];
      winner_paired = quad_low_paired[1];
      winner_weak = quad_low_weak[1];
      if (final_second_high) begin
        winner_price = price_second_high;
      end else begin
        winner_price = price_first_low;
      end
    end
  end

  // Table update, one cycle after the merge
  logic        update_pending;
  logic [2:0]  update_column;
  logic [9:0]  update_key;
  logic [9:0]  update_cost;
  logic [7:0][9:0] owner_cost;
  logic [9:0]  replaced_cost;
  logic [12:0] total;
  logic [12:0] best_total;
  logic [12:0] total_next;
  logic        replace_best;

  assign update_cost = {6'd0, epsilon} - update_key;
  assign replaced_cost = owner_cost[update_column];
  assign total_next = total + {3'd0, update_cost} - {3'd0, replaced_cost};
  assign replace_best = total_next <= best_total;

  // Auction state
  logic [7:0][2:0] held_column;
  logic [7:0]      held_paired;
  logic [7:0]      held_weak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      merge_phase <= 1'b0;
      iterations <= '0;
      price <= '0;
      held <= '0;
      held_column <= '0;
      held_paired <= '0;
      held_weak <= '0;
      update_pending <= 1'b0;
      update_column <= '0;
      update_key <= '0;
    end else if (clear) begin
      running <= 1'b0;
      merge_phase <= 1'b0;
      iterations <= '0;
      price <= '0;
      held <= '0;
      update_pending <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end
      if (done) begin
        running <= 1'b0;
      end
      if (bid) begin
        merge_phase <= 1'b1;
      end
      update_pending <= 1'b0;

      if (merge) begin
        merge_phase <= 1'b0;
        iterations <= iterations + 5'd1;
        price[winner] <= winner_price;
        for (int r = 0; r < 8; r++) begin
          if (bid_row[r]) begin
            held[r] <= 1'b1;
            held_column[r] <= winner;
            held_paired[r] <= winner_paired;
            held_weak[r] <= winner_weak;
          end else if (held_column[r] == winner) begin
            held[r] <= 1'b0;
          end
        end
        update_pending <= 1'b1;
        update_column <= winner;
        update_key <= winner_key;
      end
    end
  end

  // Totals and best table
  // Every column starts the auction with the cut as its owner's cost, so
  // taking a free column and displacing a row are costed the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_cost <= '0;
      total <= '0;
      best_total <= '0;
      best_point <= '0;
      best_column <= '0;
      best_weak <= '0;
    end else if (clear) begin
      total <= '0;
      best_total <= '0;
      best_point <= '0;
    end else begin
      if (start) begin
        owner_cost <= {8{cost_cut}};
      end

      if (fill_write) begin
        total <= total + {3'd0, cost_cut};
        best_total <= total + {3'd0, cost_cut};
      end

      if (update_pending) begin
        owner_cost[update_column] <= update_cost;
        total <= total_next;
        if (replace_best) begin
          best_total <= total_next;
          best_point <= held & held_paired;
          best_column <= held_column;
          best_weak <= held_weak;
        end
      end
    end
  end

  // Iteration limit
  assert property (@(posedge clk) disable iff (!rst_n) iterations <= ITERATION_LIMIT);
  assert property (@(posedge clk) disable iff (!rst_n) !merge || iterations < ITERATION_LIMIT);

endmodule
