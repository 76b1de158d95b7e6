// Auction of one group over the lane's cost matrix, two cycles an iteration.
// The bid cycle selects the registered bidder's cost row, adds the column
// prices and makes the first compare-select level, and the merge cycle finds
// the minimum and second minimum, moves the winning column to the bidder and
// registers the next bidder. The winner's new price leaves the merge as the
// second minimum and the winner's cost, which the next bid cycle adds with
// epsilon and writes back. Each table change is costed in the following cycle,
// and the cheapest table seen is kept as the best table, from which the points
// are taken. A group with fewer columns than rows that can pair starts with
// every row bidding (empty rows at the cut) and each column priced at the cut
// less its lowest cost, and epsilon doubles after every fourth bid.
module lane_auction (
  input  logic            clk,
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            clear,
  input  logic            fill_write,
  input  logic [7:0]      fill_row,
  input  logic [7:0][9:0] fill_cost,
  input  logic [7:0]      fill_pairs,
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
  localparam int STEP_BITS = 9;

  // Lowest set bit
  function automatic logic [7:0] lowest_row(logic [7:0] rows);
    return rows & (~rows + 8'd1);
  endfunction

  // Whether a + b <= c + d, for sums that differ by less than 2^15. The
  // four terms are reduced to two by carry-save adders and only the sign of
  // c + d - a - b is propagated, since the flow maps a sum followed by a
  // compare as two ripple chains. The terms may be carry-save halves whose
  // sums wrap, so the sign is taken modulo 2^16.
  function automatic logic sum_at_most(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic [15:0] d);
    logic [15:0] first_sum;
    logic [15:0] first_carry;
    logic [15:0] second_sum;
    logic [15:0] second_carry;
    logic [15:0] difference;
    first_sum = c ^ d ^ ~a;
    first_carry = {(c[14:0] & d[14:0]) | (c[14:0] & ~a[14:0]) | (d[14:0] & ~a[14:0]), 1'b1};
    second_sum = first_sum ^ first_carry ^ ~b;
    second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & ~b[14:0]) | (first_carry[14:0] & ~b[14:0]), 1'b1};
    difference = second_sum + second_carry;
    sum_at_most = $signed(difference) >= 16'sd0;
  endfunction

  // Population count of eight flags
  function automatic logic [3:0] count_ones(logic [7:0] flags);
    count_ones = '0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + {3'd0, flags[i]};
    end
  endfunction

  // Launch
  // The auction starts one cycle after the fill ends, when the last row's
  // flags and column minimum are in their registers.
  logic launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= start && !clear;
    end
  end

  // Cost matrix, clocked only in fill cycles and in reset
  // The fill runs only while the lane clock runs, so the gate takes the
  // ungated core clock and stands beside the lane gate, not behind it.
  logic [7:0][7:0][9:0] cost;
  logic                 cost_clk;

  clock_gate u_cost_gate (
    .clk(core_clk),
    .enable(fill_write | !rst_n),
    .test_enable(test_enable),
    .gated_clk(cost_clk)
  );

  always_ff @(posedge cost_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (fill_row[r]) begin
          cost[r] <= fill_cost;
        end
      end
    end
  end

  // Rows and columns that can pair
  logic [7:0] row_pairs;
  logic [7:0] column_pairs;
  logic       short_start;
  logic       short_group;
  logic [7:0] bidding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pairs <= '0;
      column_pairs <= '0;
    end else if (clear) begin
      row_pairs <= '0;
      column_pairs <= '0;
    end else if (fill_write) begin
      for (int r = 0; r < 8; r++) begin
        if (fill_row[r]) begin
          row_pairs[r] <= fill_pairs != 8'd0;
        end
      end
      column_pairs <= column_pairs | fill_pairs;
    end
  end

  assign short_group = (column_pairs != 8'd0) && (count_ones(column_pairs) < count_ones(row_pairs));
  assign bidding = short_start ? 8'hFF : occupied;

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

  assign open_rows = bidding & ~held;
  assign stop = (open_rows == 8'd0) || (iterations == ITERATION_LIMIT);
  assign bid = running && !merge_phase && !stop;
  assign done = running && !merge_phase && stop;
  assign merge = running && merge_phase;

  // Epsilon of the current bid, doubled after bids 4, 8, 12, 16 and 20
  logic [STEP_BITS-1:0] step;

  // Bid cycle: cost row, values, first level
  // A column whose price is still pending takes the carry-save pair of the
  // second minimum, epsilon and the winner's cost from the last merge in place
  // of its price register. Each value is then a sum of three terms, kept as a
  // carry-save pair for the compare.
  logic [7:0][14:0] price;
  logic [7:0]       price_pending;
  logic [14:0]      pending_second;
  logic [9:0]       update_cost;
  logic [15:0]      second_term;
  logic [15:0]      cost_negated;
  logic [15:0]      step_term;
  logic [15:0]      pending_sum;
  logic [15:0]      pending_carry;
  logic [7:0][9:0]  row_cost;
  logic [7:0][15:0] value_sum;
  logic [7:0][15:0] value_carry;
  logic [7:0][14:0] value;
  logic [7:0]       paired;
  logic [7:0]       weak_cost;

  assign second_term = {1'b0, pending_second};
  assign cost_negated = ~{6'd0, update_cost};
  assign step_term = {{(16 - STEP_BITS){1'b0}}, step};
  assign pending_sum = second_term ^ cost_negated ^ step_term;
  assign pending_carry = {(second_term[14:0] & cost_negated[14:0]) | (second_term[14:0] & step_term[14:0]) | (cost_negated[14:0] & step_term[14:0]), 1'b1};

  // An empty row bids with the cut in every column. Its cost registers are
  // never filled, so they are left out of the select.
  logic       bidder_empty;
  logic [9:0] empty_cost;

  assign bidder_empty = (bidder & ~occupied) != 8'd0;
  assign empty_cost = bidder_empty ? cost_cut : 10'd0;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [15:0] cost_term;
      logic [15:0] price_term;
      logic [15:0] carry_term;
      row_cost[j] = empty_cost;
      for (int r = 0; r < 8; r++) begin
        if (bidder[r] && occupied[r]) begin
          row_cost[j] = row_cost[j] | cost[r][j];
        end
      end
      cost_term = {6'd0, row_cost[j]};
      if (price_pending[j]) begin
        price_term = pending_sum;
        carry_term = pending_carry;
      end else begin
        price_term = {1'b0, price[j]};
        carry_term = 16'd0;
      end
      value_sum[j] = cost_term ^ price_term ^ carry_term;
      value_carry[j] = {(cost_term[14:0] & price_term[14:0]) | (cost_term[14:0] & carry_term[14:0]) | (price_term[14:0] & carry_term[14:0]), 1'b0};
      value[j] = value_sum[j][14:0] + value_carry[j][14:0];
      paired[j] = row_cost[j] != cost_cut;
      weak_cost[j] = {row_cost[j], 1'b0} >= {1'b0, cost_cut};
    end
  end

  logic [3:0]       pair_order;
  logic [3:0][14:0] pair_low_value_next;
  logic [3:0]       pair_low_index_next;
  logic [3:0][9:0]  pair_low_cost_next;
  logic [3:0][14:0] pair_high_value_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_order[p] = sum_at_most(value_sum[2 * p], value_carry[2 * p], value_sum[2 * p + 1], value_carry[2 * p + 1]);
      if (pair_order[p]) begin
        pair_low_value_next[p] = value[2 * p];
        pair_low_index_next[p] = 1'b0;
        pair_low_cost_next[p] = row_cost[2 * p];
        pair_high_value_next[p] = value[2 * p + 1];
      end else begin
        pair_low_value_next[p] = value[2 * p + 1];
        pair_low_index_next[p] = 1'b1;
        pair_low_cost_next[p] = row_cost[2 * p + 1];
        pair_high_value_next[p] = value[2 * p];
      end
    end
  end

  // The pair registers load in every cycle, since only the merge cycle that
  // follows a bid reads them. The paired and weak flags are kept for every
  // column, so that their compares with the cut are not moved behind the
  // pair select.
  logic [3:0][14:0] pair_low_value;
  logic [3:0]       pair_low_index;
  logic [3:0][9:0]  pair_low_cost;
  logic [3:0][14:0] pair_high_value;
  logic [7:0]       column_paired;
  logic [7:0]       column_weak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low_value <= '0;
      pair_low_index <= '0;
      pair_low_cost <= '0;
      pair_high_value <= '0;
      column_paired <= '0;
      column_weak <= '0;
    end else begin
      pair_low_value <= pair_low_value_next;
      pair_low_index <= pair_low_index_next;
      pair_low_cost <= pair_low_cost_next;
      pair_high_value <= pair_high_value_next;
      column_paired <= paired;
      column_weak <= weak_cost;
    end
  end

  // Merge cycle, second level
  logic [1:0][14:0] quad_low_value;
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
        if (quad_first_high[q]) begin
          quad_high_value[q] = pair_high_value[2 * q];
        end else begin
          quad_high_value[q] = pair_low_value[2 * q + 1];
        end
      end else begin
        quad_low_value[q] = pair_low_value[2 * q + 1];
        if (quad_second_high[q]) begin
          quad_high_value[q] = pair_high_value[2 * q + 1];
        end else begin
          quad_high_value[q] = pair_low_value[2 * q];
        end
      end
    end
  end

  // Merge cycle, third level
  logic final_first;
  logic final_first_high;
  logic final_second_high;

  assign final_first = quad_low_value[0] <= quad_low_value[1];
  assign final_first_high = quad_high_value[0] <= quad_low_value[1];
  assign final_second_high = quad_high_value[1] <= quad_low_value[0];

  // Merge results for each quad, as if that quad held the minimum
  logic [1:0][1:0]  quad_winner;
  logic [1:0][14:0] quad_second;
  logic [1:0][9:0]  quad_cost;
  logic [1:0]       quad_paired;
  logic [1:0]       quad_weak;

  assign quad_second[0] = final_first_high ? quad_high_value[0] : quad_low_value[1];
  assign quad_second[1] = final_second_high ? quad_high_value[1] : quad_low_value[0];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [1:0] low_pair;
      if (quad_first[q]) begin
        low_pair = 2'(2 * q);
      end else begin
        low_pair = 2'(2 * q + 1);
      end
      quad_winner[q] = {low_pair[0], pair_low_index[low_pair]};
      quad_cost[q] = pair_low_cost[low_pair];
      quad_paired[q] = column_paired[{q[0], quad_winner[q]}];
      quad_weak[q] = column_weak[{q[0], quad_winner[q]}];
    end
  end

  logic [2:0]  winner;
  logic [14:0] winner_second;
  logic [9:0]  winner_cost;
  logic        winner_paired;
  logic        winner_weak;

  always_comb begin
    if (final_first) begin
      winner = {1'b0, quad_winner[0]};
      winner_second = quad_second[0];
      winner_cost = quad_cost[0];
      winner_paired = quad_paired[0];
      winner_weak = quad_weak[0];
    end else begin
      winner = {1'b1, quad_winner[1]};
      winner_second = quad_second[1];
      winner_cost = quad_cost[1];
      winner_paired = quad_paired[1];
      winner_weak = quad_weak[1];
    end
  end

  // Rows that lose the winning column, and the next bidder
  // Once the bidder holds its column, the open rows are the other open rows
  // and the row that lost the winning column. The lowest other open row is
  // known from the start of the merge, so the loser only needs comparing
  // with it.
  logic [7:0][2:0] held_column;
  logic [7:0]      held_paired;
  logic [7:0]      held_weak;
  logic [7:0][7:0] column_holders;
  logic [7:0]      first_other_open;
  logic [7:0]      rows_below_first;
  logic [7:0]      loser;
  logic [7:0]      open_loser;
  logic [7:0]      next_bidder;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 8; r++) begin
        column_holders[c][r] = !bidder[r] && (held_column[r] == 3'(c));
      end
    end
  end

  assign first_other_open = lowest_row(open_rows & ~bidder);
  assign rows_below_first = first_other_open - 8'd1;

  always_comb begin
    logic [1:0][7:0] quad_loser;
    for (int q = 0; q < 2; q++) begin
      quad_loser[q] = column_holders[{q[0], quad_winner[q]}];
    end
    if (final_first) begin
      loser = quad_loser[0];
    end else begin
      loser = quad_loser[1];
    end
  end

  assign open_loser = loser & bidding & held & rows_below_first;
  assign next_bidder = (open_loser != 8'd0) ? open_loser : first_other_open;

  // Auction state
  logic       update_pending;
  logic [2:0] update_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      merge_phase <= 1'b0;
      iterations <= '0;
      price <= '0;
      price_pending <= '0;
      pending_second <= '0;
      held <= '0;
      bidder <= '0;
      held_column <= '0;
      held_paired <= '0;
      held_weak <= '0;
      update_pending <= 1'b0;
      update_column <= '0;
      update_cost <= '0;
      short_start <= 1'b0;
      step <= '0;
    end else if (clear) begin
      running <= 1'b0;
      merge_phase <= 1'b0;
      iterations <= '0;
      price <= '0;
      price_pending <= '0;
      held <= '0;
      bidder <= '0;
      update_pending <= 1'b0;
      short_start <= 1'b0;
    end else begin
      // Starting prices
      // The fill keeps 1023 less each column's lowest cost in the price
      // registers. That is the cut less the lowest cost plus 1023 less the
      // cut in every column, and the auction only compares prices with each
      // other, so the common term needs no subtraction.
      if (fill_write) begin
        for (int c = 0; c < 8; c++) begin
          if (~fill_cost[c] > price[c][9:0]) begin
            price[c] <= {5'd0, ~fill_cost[c]};
          end
        end
      end

      if (launch) begin
        running <= 1'b1;
        short_start <= short_group;
        step <= {{(STEP_BITS - 4){1'b0}}, epsilon};
        if (short_group) begin
          bidder <= 8'd1;
        end else begin
          bidder <= lowest_row(occupied);
          price <= '0;
        end
      end
      if (done) begin
        running <= 1'b0;
      end
      if (bid) begin
        merge_phase <= 1'b1;
      end
      update_pending <= 1'b0;
      if (update_pending && (iterations[1:0] == 2'd0) && (iterations != ITERATION_LIMIT)) begin
        step <= step << 1;
      end

      // Pending price, written in the cycle after its merge
      price_pending <= '0;
      for (int c = 0; c < 8; c++) begin
        if (price_pending[c]) begin
          price[c] <= pending_sum[14:0] + pending_carry[14:0];
        end
      end

      if (merge) begin
        merge_phase <= 1'b0;
        iterations <= iterations + 5'd1;
        price_pending[winner] <= 1'b1;
        pending_second <= winner_second;
        bidder <= next_bidder;
        for (int r = 0; r < 8; r++) begin
          if (bidder[r]) begin
            held[r] <= 1'b1;
            held_column[r] <= winner;
            held_paired[r] <= winner_paired;
            held_weak[r] <= winner_weak;
          end else if (loser[r]) begin
            held[r] <= 1'b0;
          end
        end
        update_pending <= 1'b1;
        update_column <= winner;
        update_cost <= winner_cost;
      end
    end
  end

  // Totals and best table
  // Every column starts the auction with the cut as its owner's cost, so
  // taking a free column and displacing a row are costed the same way.
  logic [7:0][9:0] owner_cost;
  logic [9:0]      replaced_cost;
  logic [12:0]     total;
  logic [12:0]     best_total;
  logic [12:0]     total_next;
  logic            replace_best;

  assign replaced_cost = owner_cost[update_column];
  assign total_next = total + {3'd0, update_cost} - {3'd0, replaced_cost};
  assign replace_best = sum_at_most({3'd0, total}, {6'd0, update_cost}, {3'd0, best_total}, {6'd0, replaced_cost});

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
      if (launch) begin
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
