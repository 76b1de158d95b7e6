// Matching lane: takes one group from the load bus, fills its cost matrix one
// occupied row a cycle, runs the auction and hands out the points of the best
// table. The lane keeps its own copy of the group's settings from load_start,
// and its registers run on a clock that is gated off while it is idle.
module match_lane
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  // Load: header with load_start, then slot writes, then load_end
  input  logic          load_start,
  input  lane_header_t  load_header,
  input  logic [1:0]    front_write,
  input  logic [1:0][2:0] front_slot,
  input  lane_cluster_t [1:0] front_cluster,
  input  logic [1:0]    back_write,
  input  logic [1:0][2:0] back_slot,
  input  lane_cluster_t [1:0] back_cluster,
  input  logic          load_end,
  // State for the dispatcher and collector
  output logic          busy,
  output logic [1:0]    tag,
  // Points
  output logic          point_valid,
  output logic [31:0]   point_word,
  input  logic          point_ready
);

  // Lane clock
  // load_start only comes while the lane is idle, so busy or load_start
  // covers every edge on which a register of the lane can change.
  logic lane_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | load_start),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  // Sequence
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL,
    AUCTION,
    OUTPUT
  } lane_state_t;

  lane_state_t state;
  logic        loading;
  logic        fill_last;
  logic        auction_start;
  logic        auction_done;
  logic        output_finished;

  assign loading = load_start || (state == LOAD);

  // Slot clock
  // The header, the slots and their flags change only while the lane loads.
  // The gate is open in reset too, so that they reset at a clock edge in
  // simulation as they did before. Loading implies the lane clock's enable,
  // so the gate takes the core clock itself and stands beside the lane
  // gate rather than behind it, which keeps its registers as early in the
  // clock tree as the lane's others.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(loading | !rst_n),
    .test_enable(test_enable),
    .gated_clk(slot_clk)
  );

  // Group header
  // An epsilon of 0 is stored as 1.
  lane_header_t header;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else if (load_start) begin
      header <= load_header;
      if (load_header.epsilon == 4'd0) begin
        header.epsilon <= 4'd1;
      end
    end
  end

  assign tag = header.tag;

  // Slots
  lane_cluster_t [7:0] front;
  lane_cluster_t [7:0] back;
  logic [7:0]          front_occupied;
  logic [7:0]          back_occupied;
  logic [7:0]          front_written;
  logic [7:0]          back_written;
  logic [7:0]          front_occupied_next;

  always_comb begin
    front_written = 8'd0;
    back_written = 8'd0;
    for (int port = 0; port < 2; port++) begin
      if (loading && front_write[port]) begin
        front_written[front_slot[port]] = 1'b1;
      end
      if (loading && back_write[port]) begin
        back_written[back_slot[port]] = 1'b1;
      end
    end
  end

  assign front_occupied_next = (load_start ? 8'd0 : front_occupied) | front_written;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
      back <= '0;
      front_occupied <= '0;
      back_occupied <= '0;
    end else begin
      front_occupied <= front_occupied_next;
      back_occupied <= (load_start ? 8'd0 : back_occupied) | back_written;
      for (int port = 0; port < 2; port++) begin
        if (front_write[port]) begin
          front[front_slot[port]] <= front_cluster[port];
        end
        if (back_write[port]) begin
          back[back_slot[port]] <= back_cluster[port];
        end
      end
    end
  end

  // Fill, one occupied row a cycle
  // The row is kept one-hot in a register, so the cost row starts from a
  // register select and not from a priority search.
  logic [7:0]      fill_remaining;
  logic [7:0]      fill_row;
  logic [7:0]      fill_left;
  lane_cluster_t   fill_front;
  logic [7:0][9:0] fill_cost;
  logic [7:0]      fill_pairs;

  function automatic logic [7:0] lowest_row(logic [7:0] rows);
    return rows & (~rows + 8'd1);
  endfunction

  assign fill_left = fill_remaining & ~fill_row;

  always_comb begin
    fill_front = '0;
    for (int r = 0; r < 8; r++) begin
      if (fill_row[r]) begin
        fill_front = fill_front | front[r];
      end
    end
  end

  lane_cost_row u_cost_row (
    .front(fill_front),
    .back(back),
    .back_occupied(back_occupied),
    .cost_cut(header.cost_cut),
    .time_window(header.time_window),
    .offset_low(header.offset_low),
    .offset_high(header.offset_high),
    .cost(fill_cost),
    .pairs(fill_pairs)
  );

  assign fill_last = (state == FILL) && (fill_left == 8'd0);

  // Cost row register
  // The row select, the cost row and the auction's fill logic made one path
  // of about 44 levels, so the cost row is registered before the cost matrix
  // and the starting prices. The auction sees every fill row, and its start,
  // one cycle later than the fill state.
  logic            staged_write;
  logic            staged_last;
  logic [7:0]      staged_row;
  logic [7:0][9:0] staged_cost;
  logic [7:0]      staged_pairs;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_write <= 1'b0;
      staged_last <= 1'b0;
      staged_row <= '0;
      staged_cost <= '0;
      staged_pairs <= '0;
    end else begin
      staged_write <= state == FILL;
      staged_last <= fill_last;
      staged_row <= fill_row;
      staged_cost <= fill_cost;
      staged_pairs <= fill_pairs;
    end
  end

  assign auction_start = staged_last || (loading && load_end && (front_occupied_next == 8'd0));

  // Auction
  logic [7:0]      best_point;
  logic [7:0][2:0] best_column;
  logic [7:0]      best_weak;

  lane_auction u_auction (
    .clk(lane_clk),
    .core_clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(load_start),
    .fill_write(staged_write),
    .fill_row(staged_row),
    .fill_cost(staged_cost),
    .fill_pairs(staged_pairs),
    .start(auction_start),
    .occupied(front_occupied),
    .cost_cut(header.cost_cut),
    .epsilon(header.epsilon),
    .done(auction_done),
    .best_point(best_point),
    .best_column(best_column),
    .best_weak(best_weak)
  );

  // Points
  // The time field is selected by position, as in lane_cost_row.
  logic [7:0][11:0] front_centroid;
  logic [7:0][9:0]  front_time;
  logic [7:0][11:0] back_centroid;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      front_centroid[r] = front[r].centroid;
      front_time[r] = front[r][9:0];
      back_centroid[r] = back[r].centroid;
    end
  end

  lane_point_builder u_point_builder (
    .clk(lane_clk),
    .rst_n(rst_n),
    .clear(load_start),
    .enable(state == OUTPUT),
    .best_point(best_point),
    .best_column(best_column),
    .best_weak(best_weak),
    .front_centroid(front_centroid),
    .front_time(front_time),
    .back_centroid(back_centroid),
    .offset_low(header.offset_low),
    .offset_high(header.offset_high),
    .region_base(header.region_base),
    .width_code(header.width_code),
    .multi_group(header.multi_group),
    .stereo_scale(header.stereo_scale),
    .point_valid(point_valid),
    .point_word(point_word),
    .point_ready(point_ready),
    .finished(output_finished)
  );

  // State
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      fill_remaining <= '0;
      fill_row <= '0;
    end else begin
      if (load_start) begin
        state <= LOAD;
        busy <= 1'b1;
      end

      if (loading && load_end) begin
        fill_remaining <= front_occupied_next;
        fill_row <= lowest_row(front_occupied_next);
        if (front_occupied_next == 8'd0) begin
          state <= AUCTION;
        end else begin
          state <= FILL;
        end
      end

      if (state == FILL) begin
        fill_remaining <= fill_left;
        fill_row <= lowest_row(fill_left);
        if (fill_last) begin
          state <= AUCTION;
        end
      end

      if ((state == AUCTION) && auction_done) begin
        state <= OUTPUT;
      end

      if (output_finished) begin
        state <= IDLE;
        busy <= 1'b0;
      end
    end
  end

  // Loads only while idle
  assert property (@(posedge clk) disable iff (!rst_n) !load_start || !busy);

endmodule
