// Output collector. Trailer entries queue up in front marker order, and the
// head of the queue is the frame being emitted: its points are taken
// round-robin from the lanes busy with its tag, and its trailer goes out once
// the frame is unmatched, or loaded with no lane left busy on it. Register
// words fill the cycles in which neither is ready.
module output_collector
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // Trailers in front marker order
  input  logic          trailer_valid,
  input  logic [1:0]    trailer_tag,
  input  logic [15:0]   trailer_number,
  input  logic          trailer_unmatched,
  output logic          trailer_ready,
  // Every group of a frame has been loaded
  input  logic          frame_loaded,
  input  logic [1:0]    frame_loaded_tag,
  // Lanes
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0][1:0] lane_tag,
  input  logic [LANES-1:0] point_valid,
  input  logic [LANES-1:0][31:0] point_word,
  output logic [LANES-1:0] point_ready,
  // Register words from configuration reads
  input  logic          register_valid,
  input  logic [31:0]   register_word,
  output logic          register_ready,
  // Point FIFO write side
  output logic          fifo_write,
  output logic [31:0]   fifo_data,
  input  logic          fifo_full
);

  typedef struct packed {
    logic [1:0]  tag;
    logic [15:0] number;
    logic        unmatched;
  } trailer_entry_t;

  // Trailer queue
  trailer_entry_t [3:0] queue;
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           queue_count;
  trailer_entry_t       head_entry;
  logic                 head_valid;
  logic                 push;

  assign head_entry = queue[head];
  assign head_valid = queue_count != 3'd0;
  assign trailer_ready = queue_count != 3'd4;
  assign push = trailer_valid && trailer_ready;

  // Lanes on the head frame
  logic [LANES-1:0] on_head;
  logic [LANES-1:0] candidate;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      on_head[lane] = head_valid && lane_busy[lane] && (lane_tag[lane] == head_entry.tag);
    end
  end

  assign candidate = on_head & point_valid;

  // Round-robin from the lane after the last one served
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 any_point;

  always_comb begin
    grant_lane = last_lane;
    any_point = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      if (candidate[(int'(last_lane) + step) % LANES]) begin
        grant_lane = LANE_BITS'((int'(last_lane) + step) % LANES);
        any_point = 1'b1;
      end
    end
  end

  // Trailer
  // A lane drops busy on the edge that takes its last point, so a trailer
  // decided from busy can never pass a point of its own frame.
  logic [3:0]  loaded;
  logic [12:0] point_count;
  logic        frame_done;
  logic [31:0] trailer_word;

  assign frame_done = head_valid && (head_entry.unmatched || (loaded[head_entry.tag] && (on_head == '0)));
  assign trailer_word = {2'b10, head_entry.unmatched, point_count, head_entry.number};

  // Writes
  logic take_point;
  logic take_trailer;
  logic take_register;

  assign take_point = any_point && !fifo_full;
  assign take_trailer = frame_done && !any_point && !fifo_full;
  assign take_register = register_valid && !any_point && !frame_done && !fifo_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      point_ready[lane] = take_point && (int'(grant_lane) == lane);
    end
  end

  assign register_ready = take_register;
  assign fifo_write = take_point || take_trailer || take_register;

  always_comb begin
    if (any_point) begin
      fifo_data = point_word[grant_lane];
    end else if (frame_done) begin
      fifo_data = trailer_word;
    end else begin
      fifo_data = register_word;
    end
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      loaded <= '0;
      point_count <= '0;
      last_lane <= '0;
    end else begin
      if (push) begin
        queue[tail] <= {trailer_tag, trailer_number, trailer_unmatched};
        tail <= tail + 2'd1;
      end

      if (take_trailer) begin
        head <= head + 2'd1;
        loaded[head_entry.tag] <= 1'b0;
        point_count <= '0;
      end

      if (push && !take_trailer) begin
        queue_count <= queue_count + 3'd1;
      end else if (take_trailer && !push) begin
        queue_count <= queue_count - 3'd1;
      end

      if (frame_loaded) begin
        loaded[frame_loaded_tag] <= 1'b1;
      end

      if (take_point) begin
        point_count <= point_count + 13'd1;
        last_lane <= grant_lane;
      end
    end
  end

endmodule
