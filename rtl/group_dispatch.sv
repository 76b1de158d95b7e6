// Group dispatcher. A matched frame's front clusters stream in from the front
// bank bus and are cut into groups of up to eight clusters of one region.
// For each group we scan the region's back window on the back buses, keep the
// back clusters that may pair with a front of the group, and load the group
// into the lowest free lane through the crossbar. Each back bus streams one
// quarter at a time into a four-word buffer, so neighbouring windows and the
// later groups of a region are served from the buffer, and the bus seeks back
// in the bank only when a window outgrows it.
module group_dispatch
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  // Matched frames
  input  logic          match_valid,
  input  logic          match_front_slot,
  input  logic          match_back_slot,
  input  logic [1:0]    match_tag,
  output logic          match_ready,
  output logic          frame_loaded,
  output logic [1:0]    frame_loaded_tag,
  input  settings_t [1:0] settings,
  input  logic [LANES-1:0] lane_enable,
  input  logic [1:0][3:0][9:0] front_fill,
  input  logic [1:0][3:0][9:0] back_fill,
  // Lanes
  input  logic [LANES-1:0] lane_busy,
  // Back clusters left out of a group, up to two a cycle
  output logic [1:0]    window_overflow,
  // Front bank bus
  output logic          front_read,
  output logic [1:0]    front_read_quarter,
  output logic [8:0]    front_read_address,
  input  logic          front_read_ready,
  input  logic          front_read_valid,
  input  logic [63:0]   front_read_data,
  // Back bank buses, even quarters on bus 0 and odd quarters on bus 1
  output logic [1:0]    back_read,
  output logic [1:0][1:0] back_read_quarter,
  output logic [1:0][8:0] back_read_address,
  input  logic [1:0]    back_read_ready,
  input  logic [1:0]    back_read_valid,
  input  logic [1:0][63:0] back_read_data,
  // Group loads, registered onto the lane load bus by the crossbar
  output logic          issue_start,
  output logic [LANE_BITS-1:0] issue_lane,
  output lane_header_t  issue_header,
  output logic [1:0]    issue_front_write,
  output logic [1:0][2:0] issue_front_slot,
  output logic [1:0][29:0] issue_front_cluster,
  output logic [1:0][7:0] issue_front_gain,
  output logic [1:0]    issue_back_write,
  output logic [1:0][2:0] issue_back_slot,
  output logic [1:0][29:0] issue_back_cluster,
  output logic [1:0][7:0] issue_back_gain,
  output logic          issue_end
);

  // Cycles for which a lane just picked is not picked again. The lane shows
  // busy two cycles after the pick, and the rest covers a registered busy.
  localparam int START_HOLD = 4;

  typedef enum logic [1:0] {
    COLLECT,
    SCAN,
    LOAD
  } group_stage_t;

  // Frame
  logic       frame_active;
  logic       frame_front_slot;
  logic       frame_back_slot;
  logic [1:0] frame_tag;
  logic       frame_start;
  logic       frame_finish;
  settings_t  frame_settings;

  assign match_ready = !frame_active;
  assign frame_start = match_valid && match_ready;
  assign frame_settings = settings[frame_front_slot];

  // Region geometry
  logic [9:0]  region_mask;
  logic [11:0] region_width;

  always_comb begin
    case (frame_settings.width_code)
      2'd0: begin
        region_mask = 10'h3F8;
        region_width = 12'd8;
      end
      2'd1: begin
        region_mask = 10'h3F0;
        region_width = 12'd16;
      end
      default: begin
        region_mask = 10'h3E0;
        region_width = 12'd32;
      end
    endcase
  end

  // Front stream
  // Reads run ahead into a queue of four clusters, two entries held back for
  // every read in flight.
  logic [1:0]       front_quarter;
  logic [8:0]       front_next_word;
  logic             front_reads_done;
  logic [2:0]       front_outstanding;
  logic [2:0]       front_stale;
  logic [3:0][29:0] front_queue;
  logic [1:0]       front_head;
  logic [2:0]       front_count;
  logic [9:0]       front_quarter_fill;
  logic [8:0]       front_quarter_words;
  logic [2:0]       front_live;
  logic             front_accepted;
  logic             front_arrival;
  logic             front_drop;
  logic [1:0]       front_push;
  logic [1:0]       front_pop;
  logic             front_stream_end;
  logic             front_exhausted;

  assign front_quarter_fill = front_fill[frame_front_slot][front_quarter];
  assign front_quarter_words = 9'((11'(front_quarter_fill) + 11'd1) >> 1);
  assign front_live = front_outstanding - front_stale;

  assign front_read = frame_active && !front_reads_done && (front_next_word < front_quarter_words) && ((4'(front_count) + 4'({front_live, 1'b0})) <= 4'd2);
  assign front_read_quarter = front_quarter;
  assign front_read_address = {frame_front_slot, front_next_word[7:0]};
  assign front_accepted = front_read && front_read_ready;

  assign front_arrival = front_read_valid && (front_stale == 3'd0);
  assign front_drop = front_read_valid && (front_stale != 3'd0);
  assign front_push = front_arrival ? (front_read_data[63] ? 2'd2 : 2'd1) : 2'd0;

  assign front_stream_end = front_reads_done && (front_live == 3'd0);
  assign front_exhausted = front_stream_end && (front_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_quarter <= '0;
      front_next_word <= '0;
      front_reads_done <= 1'b1;
      front_outstanding <= '0;
      front_stale <= '0;
      front_head <= '0;
      front_count <= '0;
    end else begin
      front_outstanding <= front_outstanding + 3'(front_accepted) - 3'(front_read_valid);

      if (frame_start) begin
        front_quarter <= '0;
        front_next_word <= '0;
        front_reads_done <= 1'b0;
        front_stale <= front_outstanding - 3'(front_read_valid);
        front_head <= '0;
        front_count <= '0;
      end else begin
        if (front_drop) begin
          front_stale <= front_stale - 3'd1;
        end

        if (frame_active && !front_reads_done) begin
          if (front_next_word >= front_quarter_words) begin
            if (front_quarter == 2'd3) begin
              front_reads_done <= 1'b1;
            end
            front_quarter <= front_quarter + 2'd1;
            front_next_word <= '0;
          end else if (front_accepted) begin
            front_next_word <= front_next_word + 9'd1;
          end
        end

        front_head <= front_head + front_pop;
        front_count <= front_count + 3'(front_push) - 3'(front_pop);
      end
    end
  end

  // Queue entries, clocked only when a front word arrives
  // Every gate here is open in reset too, because in simulation a flop whose
  // asynchronous reset is low from time zero takes the reset only at a clock
  // edge.
  logic queue_write;
  logic queue_clk;

  assign queue_write = front_arrival && !frame_start;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_write | !rst_n),
    .test_enable(test_enable),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_queue <= '0;
    end else begin
      front_queue[2'(front_head + 2'(front_count))] <= front_read_data[29:0];
      front_queue[2'(front_head + 2'(front_count) + 2'd1)] <= front_read_data[61:32];
    end
  end

  // Group buffer
  group_stage_t       group_stage;
  logic [7:0][29:0]   group_front;
  logic [3:0]         group_count;
  logic [9:0]         group_base;
  logic               group_multi;
  logic               group_continues;
  logic               group_continuation;
  logic               region_open;
  logic signed [11:0] window_low;
  logic signed [11:0] window_high;
  logic signed [11:0] window_next;
  logic [1:0]         quarter_b;
  logic               window_two;
  logic               window_empty;
  logic [7:0][29:0]   group_back;
  logic [3:0]         back_count;

  // Cutter
  // The cutter also runs in the last cycle of a load, writing the buffer at
  // the edge at which the load has taken its last clusters from it.
  logic        loading_last;
  logic        cut_enable;
  logic [3:0]  cut_count;
  logic [29:0] head_cluster;
  logic [29:0] second_cluster;
  logic [9:0]  head_base;
  logic [9:0]  second_base;
  logic [9:0]  cut_base;
  logic        take_head;
  logic        take_second;
  logic        cut_complete;
  logic        cut_continues;
  logic [3:0]  cut_count_next;

  assign cut_enable = frame_active && ((group_stage == COLLECT) || loading_last);
  assign cut_count = (group_stage == COLLECT) ? group_count : 4'd0;
  assign head_cluster = front_queue[front_head];
  assign second_cluster = front_queue[2'(front_head + 2'd1)];
  assign head_base = head_cluster[29:20] & region_mask;
  assign second_base = second_cluster[29:20] & region_mask;
  assign cut_base = (cut_count == 4'd0) ? head_base : group_base;

  always_comb begin
    take_head = (front_count != 3'd0) && ((cut_count == 4'd0) || ((head_base == group_base) && (cut_count != 4'd8)));
    take_second = take_head && (front_count >= 3'd2) && (second_base == cut_base) && (cut_count <= 4'd6);
    cut_count_next = cut_count + 4'(take_head) + 4'(take_second);

    // A group is complete once the cluster after it is seen, or the stream ends
    cut_complete = 1'b0;
    cut_continues = 1'b0;
    if (take_second) begin
      cut_complete = front_stream_end && (front_count == 3'd2);
    end else if (take_head) begin
      cut_complete = (front_count >= 3'd2) || front_stream_end;
      cut_continues = (cut_count_next == 4'd8) && (front_count >= 3'd2) && (second_base == cut_base);
    end else if (cut_count != 4'd0) begin
      cut_complete = (front_count != 3'd0) || front_stream_end;
      cut_continues = (cut_count == 4'd8) && (front_count != 3'd0) && (head_base == cut_base);
    end
    cut_complete = cut_enable && cut_complete;
  end

  assign front_pop = cut_enable ? (2'(take_head) + 2'(take_second)) : 2'd0;

  // Window of the region being cut
  logic signed [11:0] cut_low;
  logic signed [11:0] cut_high;
  logic signed [11:0] cut_next;
  logic [1:0]         cut_quarter_a;
  logic [1:0]         cut_quarter_b;
  logic               cut_empty;

  assign cut_low = $signed({2'b00, cut_base}) + 12'(frame_settings.offset_low);
  assign cut_high = $signed({2'b00, cut_base}) + $signed(region_width) + 12'(frame_settings.offset_high) - 12'sd1;
  assign cut_next = cut_low + $signed(region_width);
  assign cut_empty = (cut_high < 12'sd0) || (cut_low > 12'sd1023);

  // A window reaching over more than two quarters is cut to two
  always_comb begin
    if (cut_low < 12'sd0) begin
      cut_quarter_a = 2'd0;
    end else begin
      cut_quarter_a = cut_low[9:8];
    end
    if (cut_high > 12'sd1023) begin
      cut_quarter_b = 2'd3;
    end else begin
      cut_quarter_b = cut_high[9:8];
    end
    if ({1'b0, cut_quarter_b} > ({1'b0, cut_quarter_a} + 3'd1)) begin
      cut_quarter_b = cut_quarter_a + 2'd1;
    end
  end

  // Back buses
  logic [1:0][1:0]       bus_quarter;
  logic [1:0][8:0]       bus_base;
  logic [1:0][8:0]       bus_arrive;
  logic [1:0][8:0]       bus_next_word;
  logic [1:0][2:0]       bus_outstanding;
  logic [1:0][2:0]       bus_stale;
  logic [1:0][3:0][59:0] bus_buffer;
  logic [1:0][9:0]       bus_start;
  logic [1:0][9:0]       bus_window;
  logic [1:0][9:0]       bus_fill;
  logic [1:0][9:0]       bus_fill_next;
  logic [1:0][8:0]       bus_words;
  logic [1:0]            bus_accepted;
  logic [1:0]            bus_arrival;
  logic [1:0]            bus_drop;
  logic [1:0]            bus_seek;
  logic [1:0]            bus_advance;
  logic [1:0]            bus_finish;
  logic                  seek_quarter;
  logic [8:0]            seek_word;
  logic [8:0]            advance_base;
  logic                  advance_pending;
  logic                  advance_bus;
  logic [8:0]            advance_word;
  logic                  advance_stream;
  logic [1:0]            bus_streaming;
  logic [1:0]            bus_fetch;
  logic                  scan_bus;
  logic                  setup_cycle;
  logic [8:0]            fetch_word;
  logic [9:0]            finish_start;
  logic [9:0]            finish_window;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (frame_start) begin
        bus_fill_next[b] = back_fill[match_back_slot][b];
      end else if (bus_seek[b]) begin
        bus_fill_next[b] = back_fill[frame_back_slot][{seek_quarter, 1'(b)}];
      end else begin
        bus_fill_next[b] = back_fill[frame_back_slot][bus_quarter[b]];
      end
      bus_words[b] = 9'((11'(bus_fill[b]) + 11'd1) >> 1);
      back_read[b] = frame_active && !frame_start && !bus_seek[b] && (bus_next_word[b] < bus_words[b]) && ((bus_next_word[b] - bus_base[b]) < 9'd4);
      back_read_quarter[b] = bus_quarter[b];
      back_read_address[b] = {frame_back_slot, bus_next_word[b][7:0]};
      bus_accepted[b] = back_read[b] && back_read_ready[b];
      bus_arrival[b] = back_read_valid[b] && (bus_stale[b] == 3'd0);
      bus_drop[b] = back_read_valid[b] && (bus_stale[b] != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_quarter <= {2'd1, 2'd0};
      bus_streaming <= '0;
      bus_fill <= '0;
      bus_base <= '0;
      bus_arrive <= '0;
      bus_next_word <= '0;
      bus_outstanding <= '0;
      bus_stale <= '0;
      bus_start <= '0;
      bus_window <= '0;
    end else begin
      bus_fill <= bus_fill_next;
      for (int b = 0; b < 2; b++) begin
        bus_outstanding[b] <= bus_outstanding[b] + 3'(bus_accepted[b]) - 3'(back_read_valid[b]);

        if (frame_start || bus_seek[b]) begin
          // Reads still in flight belong to the old position
          bus_stale[b] <= bus_outstanding[b] - 3'(back_read_valid[b]);
          bus_streaming[b] <= 1'b0;
          if (frame_start) begin
            bus_quarter[b] <= {1'b0, 1'(b)};
            bus_base[b] <= '0;
            bus_arrive[b] <= '0;
            bus_next_word[b] <= '0;
            bus_start[b] <= '0;
            bus_window[b] <= '0;
          end else begin
            bus_quarter[b] <= {seek_quarter, 1'(b)};
            bus_base[b] <= seek_word;
            bus_arrive[b] <= seek_word;
            bus_next_word[b] <= seek_word;
            if (seek_quarter != bus_quarter[b][1]) begin
              bus_start[b] <= '0;
              bus_window[b] <= '0;
            end
          end
        end else begin
          if (bus_drop[b]) begin
            bus_stale[b] <= bus_stale[b] - 3'd1;
          end
          if (bus_arrival[b]) begin
            bus_arrive[b] <= bus_arrive[b] + 9'd1;
          end
          if (bus_accepted[b]) begin
            bus_next_word[b] <= bus_next_word[b] + 9'd1;
          end
          if (bus_streaming[b] && bus_fetch[b]) begin
            bus_base[b] <= fetch_word + 9'd1;
          end else if (bus_advance[b] && (advance_word > bus_base[b])) begin
            bus_base[b] <= advance_word;
          end
          if (setup_cycle && (scan_bus == 1'(b))) begin
            bus_streaming[b] <= 1'b0;
          end else if (bus_advance[b] && advance_stream) begin
            bus_streaming[b] <= 1'b1;
          end
          if (bus_finish[b]) begin
            bus_start[b] <= finish_start;
            bus_window[b] <= finish_window;
          end
        end
      end
    end
  end

  // Each bus buffer is clocked only when a word arrives on its bus. A word
  // that arrives in the cycle of a seek is written too. The seek resets the
  // arrival count, so the slot is written again before it is read.
  for (genvar b = 0; b < 2; b++) begin : g_bus_buffer
    logic             buffer_clk;
    logic [3:0][59:0] words;

    clock_gate u_buffer_gate (
      .clk(clk),
      .enable(bus_arrival[b] | !rst_n),
      .test_enable(test_enable),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        words <= '0;
      end else begin
        words[bus_arrive[b][1:0]] <= {back_read_data[b][61:32], back_read_data[b][29:0]};
      end
    end

    assign bus_buffer[b] = words;
  end

  // Scanner
  // A phase scans one quarter of the window on its bus. The fetch stage takes
  // one buffer word a cycle and the evaluate stage tests its two entries in
  // the next. A word fetched past the end of the phase is dropped.
  logic       scan_phase;
  logic       scan_setup;
  logic [1:0] scan_quarter;
  logic [9:0] fetch_index;
  logic       fetched;
  logic [8:0] fetched_word;
  logic       fetched_skip;
  logic [59:0] fetched_pair;
  logic       window_found;
  logic [9:0] window_index;
  logic       next_found;
  logic [9:0] next_index;

  logic       scanning;
  logic [9:0] scan_fill;
  logic [9:0] start_index;
  logic [8:0] start_word;
  logic       start_seek;
  logic [9:0] fetch_from;
  logic       fetch;
  logic       phase_done;

  assign scanning = (group_stage == SCAN) && !window_empty;
  assign setup_cycle = scanning && scan_setup;
  assign scan_fill = bus_fill[scan_bus];

  // Start of a phase, and a seek when the buffer cannot serve it
  always_comb begin
    start_index = group_continuation ? bus_window[scan_bus] : bus_start[scan_bus];
    if (bus_quarter[scan_bus] != scan_quarter) begin
      start_index = '0;
    end
    start_word = start_index[9:1];
    start_seek = (bus_quarter[scan_bus] != scan_quarter) || (start_word < bus_base[scan_bus]) || (start_word > bus_next_word[scan_bus]);

    for (int b = 0; b < 2; b++) begin
      bus_seek[b] = setup_cycle && start_seek && (scan_bus == 1'(b));
    end
    seek_quarter = scan_quarter[1];
    seek_word = start_word;
  end

  // Fetch
  assign fetch_from = scan_setup ? start_index : fetch_index;
  assign fetch_word = fetch_from[9:1];
  assign fetch = scanning && !(scan_setup && start_seek) && !phase_done && (fetch_from < scan_fill) && (fetch_word < bus_arrive[scan_bus]);

  // A streaming bus has given up its retained start, and words leave its
  // buffer as soon as they are fetched
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bus_fetch[b] = fetch && !scan_setup && (scan_bus == 1'(b));
    end
  end

  // Evaluate
  logic [1:0][29:0] entry;
  logic [1:0][9:0]  entry_index;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_below;
  logic [1:0]       entry_above;
  logic [1:0]       entry_next;
  logic [1:0]       entry_pairs;
  logic             stop_first;
  logic [1:0]       candidate;
  logic [9:0]       scan_position;

  assign entry[0] = fetched_pair[29:0];
  assign entry[1] = fetched_pair[59:30];
  assign entry_index[0] = {fetched_word, 1'b0};
  assign entry_index[1] = {fetched_word, 1'b1};

  // May-pair test against every front of the group. The bounds of each back
  // entry are formed as its word is fetched, so each front needs only four
  // compares in the next cycle. The test takes its settings from copies made
  // when the frame is taken, whose settings no longer change then.
  logic signed [7:0]  pair_offset_low;
  logic signed [7:0]  pair_offset_high;
  logic [9:0]         pair_time_window;
  logic signed [13:0] offset_low_wide;
  logic signed [13:0] offset_high_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_offset_low <= '0;
      pair_offset_high <= '0;
      pair_time_window <= '0;
    end else if (frame_start) begin
      pair_offset_low <= settings[match_front_slot].offset_low;
      pair_offset_high <= settings[match_front_slot].offset_high;
      pair_time_window <= settings[match_front_slot].time_window;
    end
  end

  assign offset_low_wide = {{4{pair_offset_low[7]}}, pair_offset_low, 2'b00};
  assign offset_high_wide = {{4{pair_offset_high[7]}}, pair_offset_high, 2'b00};

  logic [59:0]             fetch_pair;
  logic [1:0][13:0]        fetched_front_low;
  logic [1:0][13:0]        fetched_front_high;
  logic [1:0][11:0]        fetched_time_low;
  logic [1:0][11:0]        fetched_time_high;

  assign fetch_pair = bus_buffer[scan_bus][fetch_word[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_front_low <= '0;
      fetched_front_high <= '0;
      fetched_time_low <= '0;
      fetched_time_high <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic [29:0] value;
        value = fetch_pair[30 * k +: 30];
        fetched_front_low[k] <= $signed({2'b00, value[29:18]}) - offset_high_wide;
        fetched_front_high[k] <= $signed({2'b00, value[29:18]}) - offset_low_wide;
        fetched_time_low[k] <= $signed({2'b00, value[9:0]}) - $signed({2'b00, pair_time_window});
        fetched_time_high[k] <= $signed({2'b00, value[9:0]}) + $signed({2'b00, pair_time_window});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic signed [11:0] strip;
      logic signed [13:0] front_low;
      logic signed [13:0] front_high;
      logic signed [11:0] time_low;
      logic signed [11:0] time_high;

      strip = {2'b00, entry[k][29:20]};
      entry_valid[k] = fetched && !(k == 0 && fetched_skip) && (entry_index[k] < scan_fill);
      entry_below[k] = strip < window_low;
      entry_above[k] = strip > window_high;
      entry_next[k] = (strip >= window_next) || entry_above[k];

      front_low = fetched_front_low[k];
      front_high = fetched_front_high[k];
      time_low = fetched_time_low[k];
      time_high = fetched_time_high[k];

      entry_pairs[k] = 1'b0;
      for (int f = 0; f < 8; f++) begin
        logic signed [13:0] front_centroid;
        logic signed [11:0] front_time;
        front_centroid = {2'b00, group_front[f][29:18]};
        front_time = {2'b00, group_front[f][9:0]};
        if ((4'(f) < group_count) && (front_centroid >= front_low) && (front_centroid <= front_high) && (front_time >= time_low) && (front_time <= time_high)) begin
          entry_pairs[k] = 1'b1;
        end
      end
    end
  end

  assign stop_first = entry_valid[0] && entry_above[0];
  assign candidate[0] = scanning && entry_valid[0] && !entry_below[0] && !entry_above[0] && entry_pairs[0];
  assign candidate[1] = scanning && !stop_first && entry_valid[1] && !entry_below[1] && !entry_above[1] && entry_pairs[1];

  // The phase ends at the first entry above the window or at the quarter end
  always_comb begin
    phase_done = 1'b0;
    if (scanning && !scan_setup) begin
      if (fetched) begin
        phase_done = stop_first || (entry_valid[1] && entry_above[1]) || ((entry_index[1] + 10'd1) >= scan_fill);
      end else begin
        phase_done = fetch_index >= scan_fill;
      end
    end
  end

  assign scan_position = fetched ? entry_index[0] : fetch_index;

  // First entry at or above the window start, and first one for the next region
  logic       window_found_now;
  logic [9:0] window_index_now;
  logic       next_found_now;
  logic [9:0] next_index_now;

  always_comb begin
    window_found_now = window_found;
    window_index_now = window_index;
    next_found_now = next_found;
    next_index_now = next_index;
    for (int k = 1; k >= 0; k--) begin
      if (entry_valid[k] && !(k == 1 && stop_first)) begin
        if (!window_found && !entry_below[k]) begin
          window_found_now = 1'b1;
          window_index_now = entry_index[k];
        end
        if (!next_found && entry_next[k]) begin
          next_found_now = 1'b1;
          next_index_now = entry_index[k];
        end
      end
    end
    if (!window_found_now) begin
      window_index_now = phase_done ? scan_fill : scan_position;
    end
    if (!next_found_now) begin
      next_index_now = phase_done ? scan_fill : scan_position;
    end
  end

  // The buffer keeps the window start while a later group of the region
  // needs it, else the next region's start. When the word after the scan
  // would no longer fit, that start is given up, the bus streams for the
  // most read-ahead, and a later start before its base seeks.
  logic [9:0] retain_index;
  logic [8:0] retain_word;
  logic [8:0] scan_word;

  assign retain_index = group_continues ? window_index_now : next_index_now;
  assign retain_word = retain_index[9:1];
  assign scan_word = scan_position[9:1];

  always_comb begin
    if ((retain_word > scan_word) || (scan_word >= retain_word + 9'd3)) begin
      advance_base = scan_word;
    end else begin
      advance_base = retain_word;
    end
    for (int b = 0; b < 2; b++) begin
      bus_advance[b] = advance_pending && (advance_bus == 1'(b)) && !(setup_cycle && (scan_bus == 1'(b)));
      bus_finish[b] = phase_done && (scan_bus == 1'(b));
    end
    finish_start = next_index_now;
    finish_window = window_index_now;
  end

  // The base moves a cycle late, which only holds words longer. A move still
  // pending when its bus starts a phase is dropped, since the phase start has
  // been checked against the old base.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pending <= 1'b0;
      advance_bus <= 1'b0;
      advance_word <= '0;
      advance_stream <= 1'b0;
    end else begin
      advance_pending <= scanning && !scan_setup && !frame_start;
      advance_bus <= scan_bus;
      advance_word <= advance_base;
      advance_stream <= scan_word >= retain_word + 9'd3;
    end
  end

  // Back slots, first eight candidates
  logic [3:0] slot_first;
  logic [3:0] slot_second;
  logic [1:0] overflow_now;

  assign slot_first = back_count;
  assign slot_second = back_count + 4'(candidate[0]);

  always_comb begin
    overflow_now = 2'd0;
    if (candidate[0] && (slot_first >= 4'd8)) begin
      overflow_now = overflow_now + 2'd1;
    end
    if (candidate[1] && (slot_second >= 4'd8)) begin
      overflow_now = overflow_now + 2'd1;
    end
  end

  // Loader
  logic [1:0]           load_step;
  logic [LANE_BITS-1:0] load_lane;
  logic [LANES-1:0]     lane_free;
  logic [LANES-1:0][2:0] lane_hold;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_pick;
  logic                 issuing;
  logic [3:0]           load_done_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = lane_enable[lane] && !lane_busy[lane] && (lane_hold[lane] == 3'd0);
    end
    lane_found = 1'b0;
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_found = 1'b1;
        lane_pick = LANE_BITS'(lane);
      end
    end
  end

  assign issuing = (group_stage == LOAD) && ((load_step != 2'd0) || lane_found);
  assign load_done_count = {1'b0, load_step, 1'b0} + 4'd2;
  assign loading_last = issuing && (load_done_count >= group_count) && (load_done_count >= back_count);

  // Group stage, cut and scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_stage <= COLLECT;
      group_count <= '0;
      group_multi <= 1'b0;
      group_continues <= 1'b0;
      group_continuation <= 1'b0;
      region_open <= 1'b0;
      window_low <= '0;
      window_high <= '0;
      window_next <= '0;
      quarter_b <= '0;
      window_two <= 1'b0;
      window_empty <= 1'b0;
      scan_phase <= 1'b0;
      scan_setup <= 1'b0;
      scan_bus <= 1'b0;
      scan_quarter <= '0;
      fetch_index <= '0;
      fetched <= 1'b0;
      fetched_word <= '0;
      fetched_skip <= 1'b0;
      fetched_pair <= '0;
      window_found <= 1'b0;
      window_index <= '0;
      next_found <= 1'b0;
      next_index <= '0;
      back_count <= '0;
      load_step <= '0;
      load_lane <= '0;
    end else if (frame_start) begin
      group_stage <= COLLECT;
      group_count <= '0;
      region_open <= 1'b0;
      load_step <= '0;
      fetched <= 1'b0;
    end else begin
      // Cut
      if (loading_last) begin
        group_stage <= COLLECT;
        group_count <= '0;
        load_step <= '0;
      end

      if (cut_enable) begin
        group_count <= cut_count_next;
      end

      if (cut_complete) begin
        group_stage <= SCAN;
        group_multi <= region_open || cut_continues;
        group_continues <= cut_continues;
        group_continuation <= region_open;
        region_open <= cut_continues;
        window_low <= cut_low;
        window_high <= cut_high;
        window_next <= cut_next;
        quarter_b <= cut_quarter_b;
        window_two <= cut_quarter_b != cut_quarter_a;
        window_empty <= cut_empty;
        scan_phase <= 1'b0;
        scan_setup <= 1'b1;
        scan_bus <= cut_quarter_a[0];
        scan_quarter <= cut_quarter_a;
        back_count <= '0;
      end

      // Scan
      if ((group_stage == SCAN) && window_empty) begin
        group_stage <= LOAD;
      end

      if (setup_cycle) begin
        scan_setup <= 1'b0;
        window_found <= 1'b0;
        next_found <= 1'b0;
      end else if (scanning) begin
        window_found <= window_found_now;
        window_index <= window_index_now;
        next_found <= next_found_now;
        next_index <= next_index_now;
      end

      if (setup_cycle) begin
        fetch_index <= start_index;
      end
      if (fetch) begin
        fetch_index <= {fetch_word + 9'd1, 1'b0};
      end
      fetched <= fetch;
      fetched_word <= fetch_word;
      fetched_skip <= fetch_from[0];
      fetched_pair <= fetch_pair;

      if (candidate != 2'b00) begin
        if ((back_count + 4'(candidate[0]) + 4'(candidate[1])) > 4'd8) begin
          back_count <= 4'd8;
        end else begin
          back_count <= back_count + 4'(candidate[0]) + 4'(candidate[1]);
        end
      end

      if (phase_done) begin
        if (!scan_phase && window_two) begin
          scan_phase <= 1'b1;
          scan_setup <= 1'b1;
          scan_bus <= quarter_b[0];
          scan_quarter <= quarter_b;
        end else begin
          group_stage <= LOAD;
        end
      end

      // Load
      if (issuing && !loading_last) begin
        load_step <= load_step + 2'd1;
      end
      if ((group_stage == LOAD) && (load_step == 2'd0)) begin
        load_lane <= lane_pick;
      end
    end
  end

  // Group fronts and backs
  // These gates open in every cycle in which the cutter may take a cluster
  // or the scanner holds an entry inside the window, and the take selects
  // stay on the data inputs. The exact take conditions wait for the region
  // compare, the lane search and the may-pair test, which settle late in
  // the cycle, while a gate's enable must be ready before its clock edge.
  logic       cut_ready;
  logic [1:0] in_window;
  logic       scan_ready;
  logic       group_front_clk;
  logic       group_back_clk;

  assign cut_ready = frame_active && (front_count != 3'd0) && ((group_stage == COLLECT) || ((group_stage == LOAD) && (load_done_count >= group_count) && (load_done_count >= back_count)));
  assign in_window = entry_valid & ~entry_below & ~entry_above;
  assign scan_ready = scanning && (back_count < 4'd8) && (in_window != 2'b00);

  clock_gate u_group_front_gate (
    .clk(clk),
    .enable(cut_ready | !rst_n),
    .test_enable(test_enable),
    .gated_clk(group_front_clk)
  );

  clock_gate u_group_back_gate (
    .clk(clk),
    .enable(scan_ready | !rst_n),
    .test_enable(test_enable),
    .gated_clk(group_back_clk)
  );

  always_ff @(posedge group_front_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_front <= '0;
      group_base <= '0;
    end else if (cut_enable && take_head) begin
      group_front[cut_count[2:0]] <= head_cluster;
      group_base <= cut_base;
      if (take_second) begin
        group_front[3'(cut_count[2:0] + 3'd1)] <= second_cluster;
      end
    end
  end

  always_ff @(posedge group_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_back <= '0;
    end else begin
      if (candidate[0] && (slot_first < 4'd8)) begin
        group_back[slot_first[2:0]] <= entry[0];
      end
      if (candidate[1] && (slot_second < 4'd8)) begin
        group_back[slot_second[2:0]] <= entry[1];
      end
    end
  end

  // Issue
  // The crossbar registers these onto the lane load bus, so they are taken
  // straight from the group buffer.
  assign issue_start = issuing && (load_step == 2'd0);
  assign issue_lane = (load_step == 2'd0) ? lane_pick : load_lane;
  assign issue_end = loading_last;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [2:0] slot;
      slot = {load_step, 1'(port)};
      issue_front_write[port] = issuing && ({1'b0, slot} < group_count);
      issue_back_write[port] = issuing && ({1'b0, slot} < back_count);
      issue_front_slot[port] = slot;
      issue_back_slot[port] = slot;
      issue_front_cluster[port] = group_front[slot];
      issue_back_cluster[port] = group_back[slot];
      issue_front_gain[port] = frame_settings.gain_front[group_front[slot][29:28]];
      issue_back_gain[port] = frame_settings.gain_back[group_back[slot][29:28]];
    end

    issue_header.tag = frame_tag;
    issue_header.cost_cut = frame_settings.cost_cut;
    issue_header.epsilon = frame_settings.epsilon;
    issue_header.time_window = frame_settings.time_window;
    issue_header.offset_low = frame_settings.offset_low;
    issue_header.offset_high = frame_settings.offset_high;
    issue_header.stereo_scale = frame_settings.stereo_scale;
    issue_header.region_base = group_base;
    issue_header.width_code = frame_settings.width_code;
    issue_header.multi_group = group_multi;
  end

  // Lanes just picked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_start && (lane_pick == LANE_BITS'(lane))) begin
          lane_hold[lane] <= 3'(START_HOLD);
        end else if (lane_hold[lane] != 3'd0) begin
          lane_hold[lane] <= lane_hold[lane] - 3'd1;
        end
      end
    end
  end

  // Frame sequence
  // frame_loaded rises in the cycle after the last group's load_end is on the
  // lane bus, when the lane already shows busy with the frame's tag.
  assign frame_finish = frame_active && (group_stage == COLLECT) && (group_count == 4'd0) && front_exhausted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_front_slot <= 1'b0;
      frame_back_slot <= 1'b0;
      frame_tag <= '0;
      frame_loaded <= 1'b0;
      frame_loaded_tag <= '0;
    end else begin
      frame_loaded <= frame_finish;
      if (frame_finish) begin
        frame_active <= 1'b0;
        frame_loaded_tag <= frame_tag;
      end
      if (frame_start) begin
        frame_active <= 1'b1;
        frame_front_slot <= match_front_slot;
        frame_back_slot <= match_back_slot;
        frame_tag <= match_tag;
      end
    end
  end

  // Window overflow, counted as the window is scanned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_overflow <= '0;
    end else begin
      window_overflow <= overflow_now;
    end
  end

endmodule
