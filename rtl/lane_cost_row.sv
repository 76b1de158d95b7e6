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
  output logic [7:0][9:0]     cost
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

  // Pairing window of the front cluster
  logic signed [13:0] centroid_low;
  logic signed [13:0] centroid_high;
  logic signed [11:0] time_low;
  logic signed [11:0] time_high;

  assign centroid_low = {2'b00, front.centroid} + {{4{offset_low[7]}}, offset_low, 2'b00};
  assign centroid_high = {2'b00, front.centroid} + {{4{offset_high[7]}}, offset_high, 2'b00};
  assign time_low = {2'b00, front_time} - {2'b00, time_window};
  assign time_high = {2'b00, front_time} + {2'b00, time_window};

  // Column costs
  logic signed [13:0] back_centroid [8];
  logic signed [11:0] back_time [8];
  logic [7:0] in_window;
  logic [7:0][9:0] charge_above;
  logic [7:0][9:0] charge_below;
  logic [7:0][8:0] charge_difference;
  logic [7:0] below_cut;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      back_centroid[j] = {2'b00, back[j].centroid};
      back_time[j] = {2'b00, back_time_field[j]};
      in_window[j] = back_occupied[j];
      if (back_centroid[j] < centroid_low) begin
        in_window[j] = 1'b0;
      end
      if (back_centroid[j] > centroid_high) begin
        in_window[j] = 1'b0;
      end
      if (back_time[j] < time_low) begin
        in_window[j] = 1'b0;
      end
      if (back_time[j] > time_high) begin
        in_window[j] = 1'b0;
      end

      charge_above[j] = {1'b0, front.charge} - {1'b0, back[j].charge};
      charge_below[j] = {1'b0, back[j].charge} - {1'b0, front.charge};
      if (charge_above[j][9]) begin
        charge_difference[j] = charge_below[j][8:0];
      end else begin
        charge_difference[j] = charge_above[j][8:0];
      end
      below_cut[j] = {1'b0, charge_difference[j]} < cost_cut;

      if (in_window[j] && below_cut[j]) begin
        cost[j] = {1'b0, charge_difference[j]};
      end else begin
        cost[j] = cost_cut;
      end
    end
  end

endmodule
