// One row of the lane's cost matrix: a front cluster against the eight back slots
module lane_cost_row
  import ossining_pkg::*;
(
  input  lane_cluster_t       front,
  input  lane_cluster_t [7:0] back,
  input  logic [7:0]          back_occupied,
  input  logic [9:0]          cost_cut,
  input  logic [9:0]          time_window,
  input  logic signed [7:0]   offset_low,
  input  logic signed [7:0]   offset_high,
  output logic [7:0][9:0]     cost,
  output logic [7:0]          pairs
);

  // Time fields
  // The package names the time field with a keyword, so it is selected by
  // position.
  logic [9:0]      front_time;
  logic [7:0][9:0] back_time_field;

  assign front_time = front[9:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      back_time_field[j] = back[j][9:0];
    end
  end

  // Whether a + b + c < 0, where the given number of terms are inverted
  // and so need a one added each to be negated. Every window and cut test is
  // a sum of three terms. One carry-save adder reduces them to two, so each
  // test has a single carry chain.
  function automatic logic negative_sum(logic [13:0] a, logic [13:0] b, logic [13:0] c, int inverted);
    logic [13:0] sum;
    logic [13:0] carry;
    logic [13:0] total;
    sum = a ^ b ^ c;
    carry = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), inverted > 0};
    total = sum + carry + 14'(inverted > 1);
    negative_sum = $signed(total) < 14'sd0;
  endfunction

  // Terms of the tests
  logic [13:0] front_centroid;
  logic [13:0] front_charge;
  logic [13:0] front_time_term;
  logic [13:0] centroid_low_offset;
  logic [13:0] centroid_high_offset;
  logic [13:0] window;
  logic [13:0] cut;

  assign front_centroid = {2'b00, front.centroid};
  assign front_charge = {5'd0, front.charge};
  assign front_time_term = {4'd0, front_time};
  assign centroid_low_offset = {{4{offset_low[7]}}, offset_low, 2'b00};
  assign centroid_high_offset = {{4{offset_high[7]}}, offset_high, 2'b00};
  assign window = {4'd0, time_window};
  assign cut = {4'd0, cost_cut};

  // Column costs
  logic [7:0][13:0] back_centroid;
  logic [7:0][13:0] back_charge;
  logic [7:0][13:0] back_time;
  logic [7:0]       in_window;
  logic [7:0][9:0]  charge_above;
  logic [7:0][9:0]  charge_below;
  logic [7:0][8:0]  charge_difference;
  logic [7:0]       below_cut;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      back_centroid[j] = {2'b00, back[j].centroid};
      back_charge[j] = {5'd0, back[j].charge};
      back_time[j] = {4'd0, back_time_field[j]};

      // back - front - 4 * offset_low < 0, front + 4 * offset_high - back < 0
      in_window[j] = back_occupied[j];
      if (negative_sum(back_centroid[j], ~front_centroid, ~centroid_low_offset, 2)) begin
        in_window[j] = 1'b0;
      end
      if (negative_sum(front_centroid, centroid_high_offset, ~back_centroid[j], 1)) begin
        in_window[j] = 1'b0;
      end

      // back - front + window < 0, front + window - back < 0
      if (negative_sum(back_time[j], ~front_time_term, window, 1)) begin
        in_window[j] = 1'b0;
      end
      if (negative_sum(front_time_term, window, ~back_time[j], 1)) begin
        in_window[j] = 1'b0;
      end

      charge_above[j] = {1'b0, front.charge} - {1'b0, back[j].charge};
      charge_below[j] = {1'b0, back[j].charge} - {1'b0, front.charge};
      if (charge_above[j][9]) begin
        charge_difference[j] = charge_below[j][8:0];
      end else begin
        charge_difference[j] = charge_above[j][8:0];
      end

      // The difference is under the cut when it is in both directions
      below_cut[j] = negative_sum(front_charge, ~back_charge[j], ~cut, 2) && negative_sum(back_charge[j], ~front_charge, ~cut, 2);

      pairs[j] = in_window[j] && below_cut[j];
      if (pairs[j]) begin
        cost[j] = {1'b0, charge_difference[j]};
      end else begin
        cost[j] = cost_cut;
      end
    end
  end

endmodule
