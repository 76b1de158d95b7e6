// Space points from the best table, rows in order, one a cycle
module lane_point_builder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              enable,
  input  logic [7:0]        best_point,
  input  logic [7:0][2:0]   best_column,
  input  logic [7:0]        best_weak,
  input  logic [7:0][11:0]  front_centroid,
  input  logic [7:0][9:0]   front_time,
  input  logic [7:0][11:0]  back_centroid,
  input  logic signed [7:0] offset_low,
  input  logic signed [7:0] offset_high,
  input  logic [9:0]        region_base,
  input  logic [1:0]        width_code,
  input  logic              multi_group,
  input  logic [7:0]        stereo_scale,
  output logic              point_valid,
  output logic [31:0]       point_word,
  input  logic              point_ready,
  output logic              finished
);

  // Next row
  logic [7:0] emitted;
  logic [7:0] pending;
  logic [7:0] row;

  // The enable only gates the stage load, to keep the state decode off the
  // row search.
  assign pending = best_point & ~emitted;

  always_comb begin
    row = 8'd0;
    for (int r = 7; r >= 0; r--) begin
      if (pending[r]) begin
        row = 8'd0;
        row[r] = 1'b1;
      end
    end
  end

  // Pair of the row
  logic [11:0] row_front_centroid;
  logic [9:0]  row_front_time;
  logic [2:0]  row_column;
  logic        row_weak;
  logic [11:0] row_back_centroid;

  always_comb begin
    row_front_centroid = 12'd0;
    row_front_time = 10'd0;
    row_column = 3'd0;
    row_weak = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (row[r]) begin
        row_front_centroid = row_front_centroid | front_centroid[r];
        row_front_time = row_front_time | front_time[r];
        row_column = row_column | best_column[r];
        row_weak = row_weak | best_weak[r];
      end
    end
    row_back_centroid = back_centroid[row_column];
  end

  // Distance along the strips and overlap with the neighbouring windows
  logic [9:0]         distance;
  logic [11:0]        window_width;
  logic signed [13:0] shared_low;
  logic signed [13:0] shared_high;
  logic signed [13:0] row_back_wide;
  logic               row_shared;

  // One carry-save adder ahead of the subtraction chain
  logic [9:0] distance_sum;
  logic [9:0] distance_carry;
  logic [9:0] front_negated;
  logic [9:0] offset_negated;

  assign front_negated = ~row_front_centroid[9:0];
  assign offset_negated = ~{offset_low, 2'b00};
  assign distance_sum = row_back_centroid[9:0] ^ front_negated ^ offset_negated;
  assign distance_carry = {(row_back_centroid[8:0] & front_negated[8:0]) | (row_back_centroid[8:0] & offset_negated[8:0]) | (front_negated[8:0] & offset_negated[8:0]), 1'b1};
  assign distance = distance_sum + distance_carry + 10'd1;

  always_comb begin
    case (width_code)
      2'd0: window_width = 12'd8;
      2'd1: window_width = 12'd16;
      default: window_width = 12'd32;
    endcase
  end

  assign shared_low = {{2'b00, region_base} + {{4{offset_high[7]}}, offset_high}, 2'b00};
  assign shared_high = {{2'b00, region_base} + window_width + {{4{offset_low[7]}}, offset_low}, 2'b00};
  assign row_back_wide = {2'b00, row_back_centroid};
  assign row_shared = multi_group || (row_back_wide < shared_low) || (row_back_wide >= shared_high);

  // Stage register
  logic        output_free;
  logic        stage_load;
  logic        stage_valid;
  logic [11:0] stage_centroid;
  logic [9:0]  stage_time;
  logic [9:0]  stage_distance;
  logic        stage_shared;
  logic        stage_weak;

  assign output_free = !point_valid || point_ready;
  assign stage_load = enable && (pending != 8'd0) && (!stage_valid || output_free);
  assign finished = enable && (pending == 8'd0) && !stage_valid && output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitted <= '0;
      stage_valid <= 1'b0;
      stage_centroid <= '0;
      stage_time <= '0;
      stage_distance <= '0;
      stage_shared <= 1'b0;
      stage_weak <= 1'b0;
    end else if (clear) begin
      emitted <= '0;
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      emitted <= emitted | row;
      stage_valid <= 1'b1;
      stage_centroid <= row_front_centroid;
      stage_time <= row_front_time;
      stage_distance <= distance;
      stage_shared <= row_shared;
      stage_weak <= row_weak;
    end else if (output_free) begin
      stage_valid <= 1'b0;
    end
  end

  // Scaled v and the point word
  logic [17:0] scaled;
  logic [6:0]  v;

  assign scaled = stage_distance * stereo_scale;
  assign v = (scaled[17:13] != 5'd0) ? 7'd127 : scaled[12:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_word <= '0;
    end else if (clear) begin
      point_valid <= 1'b0;
    end else if (output_free) begin
      point_valid <= stage_valid;
      point_word <= {1'b0, stage_centroid, v, stage_time, stage_shared, stage_weak};
    end
  end

endmodule
