// Unit testbench of group_dispatch and overlap_crossbar with the eight banks
`timescale 1ns / 1ps

module dispatch_tb;
  import ossining_pkg::*;

  localparam realtime CORE_HALF = 4.158;
  localparam int FRAMES = 96;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

  always #(CORE_HALF) clk = !clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  int unsigned random_state = 32'h1357_9bdf;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < 32'(percent);
  endfunction

  // Device
  logic            match_valid = 1'b0;
  logic            match_front_slot = 1'b0;
  logic            match_back_slot = 1'b0;
  logic [1:0]      match_tag = '0;
  logic            match_ready;
  logic            frame_loaded;
  logic [1:0]      frame_loaded_tag;
  settings_t [1:0] settings = {SETTINGS_RESET, SETTINGS_RESET};
  logic [LANES-1:0] lane_enable = '1;
  logic [1:0][3:0][9:0] front_fill = '0;
  logic [1:0][3:0][9:0] back_fill = '0;
  logic [LANES-1:0] lane_busy;
  logic [1:0]      window_overflow;

  logic            front_read;
  logic [1:0]      front_read_quarter;
  logic [8:0]      front_read_address;
  logic            front_read_ready;
  logic            front_read_valid;
  logic [63:0]     front_read_data;
  logic [1:0]      back_read;
  logic [1:0][1:0] back_read_quarter;
  logic [1:0][8:0] back_read_address;
  logic [1:0]      back_read_ready;
  logic [1:0]      back_read_valid;
  logic [1:0][63:0] back_read_data;

  logic            issue_start;
  logic [LANE_BITS-1:0] issue_lane;
  lane_header_t    issue_header;
  logic [1:0]      issue_front_write;
  logic [1:0][2:0] issue_front_slot;
  logic [1:0][29:0] issue_front_cluster;
  logic [1:0][7:0] issue_front_gain;
  logic [1:0]      issue_back_write;
  logic [1:0][2:0] issue_back_slot;
  logic [1:0][29:0] issue_back_cluster;
  logic [1:0][7:0] issue_back_gain;
  logic            issue_end;

  logic [3:0]      front_write = '0;
  logic [8:0]      front_write_address = '0;
  logic [63:0]     front_write_data = '0;
  logic [3:0]      back_write = '0;
  logic [8:0]      back_write_address = '0;
  logic [63:0]     back_write_data = '0;

  logic [7:0]      bank_men;
  logic [7:0]      bank_wen;
  logic [7:0]      bank_ren;
  logic [7:0][8:0] bank_address;
  logic [7:0][63:0] bank_din;
  logic [7:0][63:0] bank_dout;

  logic            load_start;
  logic [LANE_BITS-1:0] load_lane;
  lane_header_t    load_header;
  logic [1:0]      load_front_write;
  logic [1:0][2:0] load_front_slot;
  lane_cluster_t [1:0] load_front_cluster;
  logic [1:0]      load_back_write;
  logic [1:0][2:0] load_back_slot;
  lane_cluster_t [1:0] load_back_cluster;
  logic            load_end;

  group_dispatch u_dispatch (.*);

  overlap_crossbar u_crossbar (.*);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_1p512x64 u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .men(bank_men[bank]),
      .wen(bank_wen[bank]),
      .ren(bank_ren[bank]),
      .addr(bank_address[bank]),
      .din(bank_din[bank]),
      .dout(bank_dout[bank]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_data(1'b0),
      .bist_check(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail()
    );
  end

  // Frames under test
  logic [29:0] store_front [FRAMES][4][512];
  logic [29:0] store_back [FRAMES][4][512];
  int          front_total [FRAMES][4];
  int          back_total [FRAMES][4];
  settings_t   frame_settings [FRAMES];
  int          frame_lane_time [FRAMES];
  int          frame_write_rate [FRAMES];
  int          frame_set [FRAMES];
  int          frame_groups [FRAMES];
  int          frames = 0;

  function automatic logic [29:0] cluster(input int strip, input int fraction, input int charge, input int time_in_frame);
    return {10'(strip), 2'(fraction), 8'(charge), 10'(time_in_frame)};
  endfunction

  function automatic int strip_of(input logic [29:0] value);
    return int'(value[29:20]);
  endfunction

  function automatic settings_t random_settings(input int width_code, input int low, input int high, input int window);
    settings_t value;
    value = SETTINGS_RESET;
    for (int q = 0; q < 4; q++) begin
      value.gain_front[q] = 8'(random_range(64, 255));
      value.gain_back[q] = 8'(random_range(64, 255));
    end
    value.time_window = 10'(window);
    value.offset_low = 8'(low);
    value.offset_high = 8'(high);
    value.width_code = 2'(width_code);
    value.epsilon = 4'(random_range(0, 15));
    value.cost_cut = 10'(random_range(100, 1023));
    value.stereo_scale = 8'(random_range(1, 255));
    return value;
  endfunction

  // A new frame with no clusters
  function automatic int new_frame(input settings_t value, input int set, input int lane_time, input int write_rate);
    int k;
    k = frames;
    frames++;
    for (int q = 0; q < 4; q++) begin
      front_total[k][q] = 0;
      back_total[k][q] = 0;
    end
    frame_settings[k] = value;
    frame_set[k] = set;
    frame_lane_time[k] = lane_time;
    frame_write_rate[k] = write_rate;
    return k;
  endfunction

  // Clusters are added in non-decreasing strip order on each side
  task automatic add_front(input int k, input logic [29:0] value);
    int q;
    q = strip_of(value) / 256;
    store_front[k][q][front_total[k][q]] = value;
    front_total[k][q]++;
  endtask

  task automatic add_back(input int k, input logic [29:0] value);
    int q;
    q = strip_of(value) / 256;
    store_back[k][q][back_total[k][q]] = value;
    back_total[k][q]++;
  endtask

  task automatic add_random(input int k, input bit front, input int count, input int strip_low, input int strip_high, input int time_high);
    logic [29:0] values[$];
    for (int i = 0; i < count; i++) begin
      values.push_back(cluster(random_range(strip_low, strip_high), random_range(0, 3), random_range(0, 255), random_range(0, time_high)));
    end
    values.sort();
    foreach (values[i]) begin
      if (front) begin
        add_front(k, values[i]);
      end else begin
        add_back(k, values[i]);
      end
    end
  endtask

  // Model of the groups, from the design specification (Regions and groups)
  typedef struct packed {
    logic [7:0]       frame;
    logic [3:0]       front_count;
    logic [3:0]       back_count;
    logic [7:0][29:0] fronts;
    logic [7:0][29:0] backs;
    logic [9:0]       base;
    logic             multi;
  } group_t;

  group_t expected[$];
  int     expected_overflow = 0;

  function automatic bit may_pair(input logic [29:0] front, input logic [29:0] back, input settings_t value);
    int difference;
    int time_difference;
    difference = int'(back[29:18]) - int'(front[29:18]);
    time_difference = int'(back[9:0]) - int'(front[9:0]);
    if (time_difference < 0) begin
      time_difference = -time_difference;
    end
    return (difference >= 4 * int'($signed(value.offset_low))) && (difference <= 4 * int'($signed(value.offset_high))) && (time_difference <= int'(value.time_window));
  endfunction

  task automatic model_frame(input int k);
    settings_t   value;
    int          width;
    int          low;
    int          high;
    logic [29:0] fronts[$];
    logic [29:0] backs[$];
    int          i;
    int          groups;

    value = frame_settings[k];
    width = (value.width_code == 2'd0) ? 8 : ((value.width_code == 2'd1) ? 16 : 32);
    low = int'($signed(value.offset_low));
    high = int'($signed(value.offset_high));
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < front_total[k][q]; n++) begin
        fronts.push_back(store_front[k][q][n]);
      end
      for (int n = 0; n < back_total[k][q]; n++) begin
        backs.push_back(store_back[k][q][n]);
      end
    end

    groups = 0;
    i = 0;
    while (i < fronts.size()) begin
      int region;
      int last;
      int base;
      logic [29:0] window[$];

      region = strip_of(fronts[i]) / width;
      last = i;
      while ((last < fronts.size()) && (strip_of(fronts[last]) / width == region)) begin
        last++;
      end
      base = region * width;
      foreach (backs[b]) begin
        int centroid;
        centroid = int'(backs[b][29:18]);
        if ((centroid >= 4 * (base + low)) && (centroid <= 4 * (base + width + high) - 1)) begin
          window.push_back(backs[b]);
        end
      end

      for (int first = i; first < last; first += 8) begin
        group_t group;
        group = '0;
        group.frame = 8'(k);
        group.base = 10'(base);
        group.multi = (last - i) > 8;
        for (int f = first; (f < last) && (f < first + 8); f++) begin
          group.fronts[group.front_count] = fronts[f];
          group.front_count++;
        end
        foreach (window[b]) begin
          bit pairs;
          pairs = 1'b0;
          for (int f = 0; f < int'(group.front_count); f++) begin
            if (may_pair(group.fronts[f], window[b], value)) begin
              pairs = 1'b1;
            end
          end
          if (pairs) begin
            if (group.back_count < 4'd8) begin
              group.backs[group.back_count] = window[b];
              group.back_count++;
            end else begin
              expected_overflow++;
            end
          end
        end
        expected.push_back(group);
        groups++;
      end
      i = last;
    end
    frame_groups[k] = groups;
  endtask

  // Slots alternate, front from slot 0 and back from slot 1
  function automatic bit front_slot_of(input int k);
    return 1'(k);
  endfunction

  function automatic bit back_slot_of(input int k);
    return !1'(k);
  endfunction

  // Writer
  // Words of the frame being written go into the other slots while a frame
  // is matched. The writer prefers the quarter that the dispatcher is reading,
  // so bank writes meet reads, at up to one write a cycle per side.
  int  write_frame = 0;
  bit  writing = 1'b0;
  bit  written [FRAMES];
  bit  handed [FRAMES];
  bit  loaded [FRAMES];
  int  handed_cycle [FRAMES];
  int  loaded_cycle [FRAMES];
  int  front_pending [4][$];
  int  back_pending [4][$];
  int  write_collisions = 0;

  function automatic logic [63:0] bank_word(input bit front, input int k, input int q, input int w);
    logic [63:0] word;
    int          total;
    total = front ? front_total[k][q] : back_total[k][q];
    word = '0;
    word[31:0] = {2'b10, front ? store_front[k][q][2 * w] : store_back[k][q][2 * w]};
    if (2 * w + 1 < total) begin
      word[63:32] = {2'b10, front ? store_front[k][q][2 * w + 1] : store_back[k][q][2 * w + 1]};
    end
    return word;
  endfunction

  function automatic int pick_quarter(input int pending_count [4], input bit reading, input int quarter);
    if (reading && (pending_count[quarter] != 0)) begin
      return quarter;
    end
    for (int q = 0; q < 4; q++) begin
      if (pending_count[q] != 0) begin
        return q;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    front_write <= '0;
    back_write <= '0;

    if (rst_n && !writing && (write_frame < frames) && ((write_frame < 2) || loaded[write_frame - 2])) begin
      writing <= 1'b1;
      settings[front_slot_of(write_frame)] <= frame_settings[write_frame];
      front_fill[front_slot_of(write_frame)] <= '0;
      back_fill[back_slot_of(write_frame)] <= '0;
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < (front_total[write_frame][q] + 1) / 2; w++) begin
          front_pending[q].push_back(w);
        end
        for (int w = 0; w < (back_total[write_frame][q] + 1) / 2; w++) begin
          back_pending[q].push_back(w);
        end
      end
    end

    if (writing) begin
      int counts [4];
      int q;
      int w;
      int k;
      k = write_frame;

      for (int n = 0; n < 4; n++) begin
        counts[n] = front_pending[n].size();
      end
      q = pick_quarter(counts, front_read, int'(front_read_quarter));
      if ((q >= 0) && chance(frame_write_rate[k])) begin
        w = front_pending[q].pop_front();
        front_write[q] <= 1'b1;
        front_write_address <= {front_slot_of(k), 8'(w)};
        front_write_data <= bank_word(1'b1, k, q, w);
        front_fill[front_slot_of(k)][q] <= 10'((2 * w + 2 > front_total[k][q]) ? front_total[k][q] : 2 * w + 2);
        if (front_read && (int'(front_read_quarter) == q)) begin
          write_collisions++;
        end
      end

      for (int n = 0; n < 4; n++) begin
        counts[n] = back_pending[n].size();
      end
      q = pick_quarter(counts, back_read[0], int'(back_read_quarter[0]));
      if ((q >= 0) && back_read[1] && (counts[back_read_quarter[1]] != 0) && chance(50)) begin
        q = int'(back_read_quarter[1]);
      end
      if ((q >= 0) && chance(frame_write_rate[k])) begin
        w = back_pending[q].pop_front();
        back_write[q] <= 1'b1;
        back_write_address <= {back_slot_of(k), 8'(w)};
        back_write_data <= bank_word(1'b0, k, q, w);
        back_fill[back_slot_of(k)][q] <= 10'((2 * w + 2 > back_total[k][q]) ? back_total[k][q] : 2 * w + 2);
        if ((back_read[q % 2] && (int'(back_read_quarter[q % 2]) == q))) begin
          write_collisions++;
        end
      end

      counts[0] = 0;
      for (int n = 0; n < 4; n++) begin
        counts[0] += front_pending[n].size() + back_pending[n].size();
      end
      if (counts[0] == 0) begin
        // The last word was handed to the crossbar in this cycle
        writing <= 1'b0;
        written[k] <= 1'b1;
        write_frame <= write_frame + 1;
        for (int n = 0; n < 4; n++) begin
          front_fill[front_slot_of(k)][n] <= 10'(front_total[k][n]);
          back_fill[back_slot_of(k)][n] <= 10'(back_total[k][n]);
        end
      end
    end
  end

  // Matched frames, handed over in order once written
  int match_frame = 0;

  always @(posedge clk) begin
    if (match_valid && match_ready) begin
      handed[match_frame] <= 1'b1;
      handed_cycle[match_frame] <= int'(cycle);
      busy_delay <= frame_lane_time[match_frame] % 3;
      match_frame <= match_frame + 1;
      match_valid <= 1'b0;
    end else if (!match_valid && (match_frame < frames) && written[match_frame]) begin
      match_valid <= 1'b1;
      match_front_slot <= front_slot_of(match_frame);
      match_back_slot <= back_slot_of(match_frame);
      match_tag <= 2'(match_frame);
    end
  end

  // Lanes
  // A lane is busy from the edge that takes load_start, and stays busy for
  // the frame's lane time after load_end. The dispatcher sees busy up to two
  // cycles late, as through registers between the lanes and the dispatcher.
  logic [LANES-1:0]      lane_state = '0;
  logic [LANES-1:0]      busy_late = '0;
  logic [LANES-1:0]      busy_later = '0;
  int                    busy_delay = 0;
  logic [LANES-1:0]      loading = '0;
  int                    lane_timer [LANES];
  group_t                capture [LANES];
  logic [LANES-1:0][7:0] front_seen;
  logic [LANES-1:0][7:0] back_seen;
  lane_header_t          capture_header [LANES];
  logic [LANES-1:0]      enable_before = '1;
  logic [LANES-1:0]      busy_before = '0;
  int                    started_cycle [LANES];
  int                    captured = 0;
  int                    overflow_seen = 0;
  int                    full_loads = 0;
  int                    full_load_cycles = 0;
  int                    load_start_cycle [LANES];
  int                    loaded_frame = 0;
  int                    groups_of_frame = 0;

  function automatic lane_cluster_t corrected(input logic [29:0] value, input logic [7:0] gain);
    int product;
    product = (int'(value[17:10]) * int'(gain)) >> 7;
    return {value[29:18], 9'(product), value[9:0]};
  endfunction

  task automatic check_group(input int lane, input group_t got, input lane_header_t header);
    group_t    want;
    settings_t value;
    if (expected.size() == 0) begin
      fail($sformatf("lane %0d loaded a group that the model does not have", lane));
      return;
    end
    want = expected.pop_front();
    value = frame_settings[want.frame];
    if ((got.front_count != want.front_count) || (got.back_count != want.back_count)) begin
      fail($sformatf("frame %0d base %0d: %0d fronts and %0d backs, expected %0d and %0d", want.frame, want.base, got.front_count, got.back_count, want.front_count, want.back_count));
    end
    for (int f = 0; f < int'(want.front_count); f++) begin
      lane_cluster_t expect_cluster;
      expect_cluster = corrected(want.fronts[f], value.gain_front[want.fronts[f][29:28]]);
      if (got.fronts[f] != 30'(expect_cluster)) begin
        fail($sformatf("frame %0d base %0d front slot %0d: %h, expected %h", want.frame, want.base, f, got.fronts[f], expect_cluster));
      end
    end
    for (int b = 0; b < int'(want.back_count); b++) begin
      lane_cluster_t expect_cluster;
      expect_cluster = corrected(want.backs[b], value.gain_back[want.backs[b][29:28]]);
      if (got.backs[b] != 30'(expect_cluster)) begin
        fail($sformatf("frame %0d base %0d back slot %0d: %h, expected %h", want.frame, want.base, b, got.backs[b], expect_cluster));
      end
    end
    if ((header.tag != 2'(want.frame)) || (header.region_base != want.base) || (header.multi_group != want.multi)) begin
      fail($sformatf("frame %0d base %0d header tag %0d base %0d multi %0d", want.frame, want.base, header.tag, header.region_base, header.multi_group));
    end
    if ((header.cost_cut != value.cost_cut) || (header.epsilon != value.epsilon) || (header.time_window != value.time_window) || (header.offset_low != value.offset_low) || (header.offset_high != value.offset_high) || (header.stereo_scale != value.stereo_scale) || (header.width_code != value.width_code)) begin
      fail($sformatf("frame %0d base %0d header settings differ from the frame's", want.frame, want.base));
    end
    if (int'(want.frame) != loaded_frame) begin
      fail($sformatf("group of frame %0d loaded before frame %0d was reported loaded", want.frame, loaded_frame));
    end
    groups_of_frame++;
  endtask

  assign lane_busy = (busy_delay == 0) ? lane_state : ((busy_delay == 1) ? busy_late : busy_later);

  always @(posedge clk) begin
    enable_before <= lane_enable;
    busy_before <= lane_busy;
    busy_late <= lane_state;
    busy_later <= busy_late;

    for (int lane = 0; lane < LANES; lane++) begin
      if (!loading[lane] && lane_state[lane]) begin
        if (lane_timer[lane] <= 1) begin
          lane_state[lane] <= 1'b0;
        end
        lane_timer[lane] <= lane_timer[lane] - 1;
      end
    end

    if (load_start) begin
      int lane;
      lane = int'(load_lane);
      if (lane >= LANES) begin
        fail($sformatf("load of lane %0d, which does not exist", lane));
      end else begin
        if (lane_state[lane] || loading[lane]) begin
          fail($sformatf("load of lane %0d while it is busy", lane));
        end
        if (!enable_before[lane]) begin
          fail($sformatf("load of lane %0d, which is disabled", lane));
        end
        for (int lower = 0; lower < lane; lower++) begin
          if (enable_before[lower] && !busy_before[lower] && !lane_state[lower] && (int'(cycle) - started_cycle[lower] > 6)) begin
            fail($sformatf("lane %0d loaded while lane %0d was free", lane, lower));
          end
        end
        loading[lane] <= 1'b1;
        lane_state[lane] <= 1'b1;
        started_cycle[lane] = int'(cycle);
        load_start_cycle[lane] = int'(cycle);
        capture[lane] = '0;
        front_seen[lane] = '0;
        back_seen[lane] = '0;
        capture_header[lane] = load_header;
      end
    end

    if (load_start || (loading != '0) || (load_front_write != '0) || (load_back_write != '0) || load_end) begin
      int lane;
      lane = int'(load_lane);
      if (!load_start && !((lane < LANES) && loading[lane]) && ((load_front_write != '0) || (load_back_write != '0) || load_end)) begin
        fail($sformatf("slot write or load_end for lane %0d outside a load", lane));
      end else if (lane < LANES) begin
        for (int port = 0; port < 2; port++) begin
          if (load_front_write[port]) begin
            if (front_seen[lane][load_front_slot[port]]) begin
              fail($sformatf("front slot %0d of lane %0d written twice", load_front_slot[port], lane));
            end
            front_seen[lane][load_front_slot[port]] = 1'b1;
            capture[lane].fronts[load_front_slot[port]] = load_front_cluster[port];
          end
          if (load_back_write[port]) begin
            if (back_seen[lane][load_back_slot[port]]) begin
              fail($sformatf("back slot %0d of lane %0d written twice", load_back_slot[port], lane));
            end
            back_seen[lane][load_back_slot[port]] = 1'b1;
            capture[lane].backs[load_back_slot[port]] = load_back_cluster[port];
          end
        end
        if (load_end) begin
          int fronts;
          int backs;
          fronts = $countones(front_seen[lane]);
          backs = $countones(back_seen[lane]);
          if ((front_seen[lane] != 8'((1 << fronts) - 1)) || (back_seen[lane] != 8'((1 << backs) - 1))) begin
            fail($sformatf("lane %0d slots not filled from slot 0: fronts %b backs %b", lane, front_seen[lane], back_seen[lane]));
          end
          capture[lane].front_count = 4'(fronts);
          capture[lane].back_count = 4'(backs);
          if ((fronts == 8) && (backs == 8)) begin
            full_loads++;
            full_load_cycles += int'(cycle) - load_start_cycle[lane] + 1;
          end
          if (expected.size() != 0) begin
            lane_timer[lane] <= frame_lane_time[expected[0].frame];
          end
          check_group(lane, capture[lane], capture_header[lane]);
          loading[lane] <= 1'b0;
          captured++;
        end
      end
    end

    overflow_seen += int'(window_overflow);

    if (frame_loaded) begin
      if (loaded_frame >= frames) begin
        fail("frame_loaded with no frame handed over");
      end else begin
        if (!handed[loaded_frame]) begin
          fail($sformatf("frame_loaded for frame %0d before it was handed over", loaded_frame));
        end
        if (frame_loaded_tag != 2'(loaded_frame)) begin
          fail($sformatf("frame_loaded tag %0d for frame %0d", frame_loaded_tag, loaded_frame));
        end
        if (groups_of_frame != frame_groups[loaded_frame]) begin
          fail($sformatf("frame %0d reported loaded after %0d of its %0d groups", loaded_frame, groups_of_frame, frame_groups[loaded_frame]));
        end
        loaded[loaded_frame] <= 1'b1;
        loaded_cycle[loaded_frame] = int'(cycle);
        loaded_frame++;
        groups_of_frame = 0;
      end
    end
  end

  // Window of every group, from the region base and the frame's settings
  int windows_checked = 0;

  always @(posedge clk) begin
    if (rst_n && u_dispatch.cut_complete) begin
      int width;
      int base;
      int low;
      int high;
      width = (u_dispatch.frame_settings.width_code == 2'd0) ? 8 : ((u_dispatch.frame_settings.width_code == 2'd1) ? 16 : 32);
      base = int'(u_dispatch.cut_base);
      low = base + int'($signed(u_dispatch.frame_settings.offset_low));
      high = base + width + int'($signed(u_dispatch.frame_settings.offset_high)) - 1;
      windows_checked++;
      if ((int'(u_dispatch.cut_low) != low) || (int'(u_dispatch.cut_high) != high)) begin
        fail($sformatf("region %0d window strips %0d to %0d, expected %0d to %0d", base,
                       int'(u_dispatch.cut_low), int'(u_dispatch.cut_high), low, high));
      end
    end
  end

  // A later group of a region whose window fits the bus buffer must start
  // from the buffer, not seek back in the bank
  int dispatch_frame = 0;
  int retained_starts = 0;
  int retained_seeks = 0;

  always @(posedge clk) begin
    if (match_valid && match_ready) begin
      dispatch_frame = match_frame;
    end
    if (rst_n && u_dispatch.setup_cycle && u_dispatch.group_continuation && (frame_set[dispatch_frame] == SET_RETAIN)) begin
      retained_starts++;
      if (u_dispatch.bus_seek != 2'b00) begin
        retained_seeks++;
        fail($sformatf("frame %0d: a later group of region %0d seeks its window start", dispatch_frame, u_dispatch.group_base));
      end
    end
  end

  // Clock gates
  // Each gated clock must pass exactly the core edges that end a cycle in
  // which its registers may load, and every edge while test_enable is high.
  // The group stages are COLLECT 0, SCAN 1 and LOAD 2.
  localparam int GATES = 7;
  localparam string GATE_NAMES [GATES] = '{"front queue", "bus 0 buffer", "bus 1 buffer", "group front", "group back",
                                            "front read register", "back read register"};

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_expected;
  logic [7:0]       read_before;
  int               gate_mismatches [GATES];
  int               gate_loads [GATES];
  int               gate_holds [GATES];

  // Bank reads in the cycle before, all set in the first cycle after a reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_before <= '1;
    end else begin
      read_before <= bank_ren;
    end
  end

  assign gate_clock[0] = u_dispatch.queue_clk;
  assign gate_clock[1] = u_dispatch.g_bus_buffer[0].buffer_clk;
  assign gate_clock[2] = u_dispatch.g_bus_buffer[1].buffer_clk;
  assign gate_clock[3] = u_dispatch.group_front_clk;
  assign gate_clock[4] = u_dispatch.group_back_clk;
  assign gate_clock[5] = u_crossbar.read_data_clk[0];
  assign gate_clock[6] = u_crossbar.read_data_clk[1];

  // Front words that the dispatcher still wants, outside a frame start
  assign gate_expected[0] = front_read_valid && (u_dispatch.front_stale == 3'd0) && !(match_valid && match_ready);
  // Back words that the dispatcher still wants, per bus
  assign gate_expected[1] = back_read_valid[0] && (u_dispatch.bus_stale[0] == 3'd0);
  assign gate_expected[2] = back_read_valid[1] && (u_dispatch.bus_stale[1] == 3'd0);
  // A cluster at hand while the group collects or ends its load
  assign gate_expected[3] = u_dispatch.frame_active && (u_dispatch.front_count != 3'd0)
                            && ((u_dispatch.group_stage == 2'd0)
                                || ((u_dispatch.group_stage == 2'd2) && ({u_dispatch.load_step, 1'b0} + 4'd2 >= u_dispatch.group_count)
                                    && ({u_dispatch.load_step, 1'b0} + 4'd2 >= u_dispatch.back_count)));
  // A scanned entry inside the window while back slots are left
  assign gate_expected[4] = (u_dispatch.group_stage == 2'd1) && !u_dispatch.window_empty && (u_dispatch.back_count < 4'd8)
                            && ((u_dispatch.entry_valid & ~u_dispatch.entry_below & ~u_dispatch.entry_above) != 2'b00);
  // A read of one of the side's banks in the cycle before
  assign gate_expected[5] = read_before[3:0] != 4'd0;
  assign gate_expected[6] = read_before[7:4] != 4'd0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_check
    gate_check #(
      .NAME(GATE_NAMES[gate])
    ) u_check (
      .clk(clk),
      .rst_n(rst_n),
      .gated_clk(gate_clock[gate]),
      .expected(gate_expected[gate] || test_enable),
      .mismatches(gate_mismatches[gate]),
      .loads(gate_loads[gate]),
      .holds(gate_holds[gate])
    );
  end

  // Scenarios
  localparam int SET_DIRECTED = 0;
  localparam int SET_RANDOM = 1;
  localparam int SET_SINGLE_FAST = 2;
  localparam int SET_SINGLE_LANES = 3;
  localparam int SET_SINGLE_BUDGET = 4;
  localparam int SET_FULL = 5;
  localparam int SET_RETAIN = 6;

  task automatic build_directed();
    settings_t value;
    int        k;

    // Dense region of ten fronts with three backs, so two groups share a window
    value = random_settings(0, -4, 4, 8);
    k = new_frame(value, SET_DIRECTED, 12, 40);
    for (int i = 0; i < 10; i++) begin
      add_front(k, cluster(24 + i / 2, i % 4, 100 + i, 50 + i));
    end
    add_back(k, cluster(22, 0, 90, 52));
    add_back(k, cluster(27, 1, 110, 55));
    add_back(k, cluster(33, 2, 120, 58));

    // A back cluster in the windows of two neighbouring regions
    value = random_settings(0, -4, 4, 5);
    k = new_frame(value, SET_DIRECTED, 12, 40);
    add_front(k, cluster(10, 0, 80, 100));
    add_front(k, cluster(18, 0, 80, 102));
    add_back(k, cluster(14, 0, 82, 101));

    // Frames without clusters on one side or both
    k = new_frame(random_settings(1, -3, 5, 10), SET_DIRECTED, 12, 40);
    k = new_frame(random_settings(1, -3, 5, 10), SET_DIRECTED, 12, 40);
    add_random(k, 1'b0, 40, 0, 1023, 30);
    k = new_frame(random_settings(2, -3, 5, 10), SET_DIRECTED, 12, 40);
    add_random(k, 1'b1, 40, 0, 1023, 30);

    // Windows across quarter boundaries, on both back buses in turn
    value = random_settings(2, -20, 20, 6);
    k = new_frame(value, SET_DIRECTED, 12, 60);
    for (int boundary = 256; boundary < 1024; boundary += 256) begin
      for (int i = 0; i < 6; i++) begin
        add_front(k, cluster(boundary - 24 + 8 * i, 0, 60 + i, 10 + i));
      end
    end
    for (int boundary = 256; boundary < 1024; boundary += 256) begin
      for (int i = 0; i < 12; i++) begin
        add_back(k, cluster(boundary - 40 + 7 * i, 1, 70 + i, 8 + i));
      end
    end

    // A window of forty backs under three groups of one region, far more than
    // the bus buffer holds, so later groups seek back
    value = random_settings(2, -8, 8, 1023);
    k = new_frame(value, SET_DIRECTED, 12, 50);
    for (int i = 0; i < 20; i++) begin
      add_front(k, cluster(64 + i, 0, 100, i));
    end
    for (int i = 0; i < 40; i++) begin
      add_back(k, cluster(60 + i, 0, 100, i));
    end
    add_front(k, cluster(100, 0, 100, 1));
    add_back(k, cluster(101, 0, 100, 1));

    // Twenty fronts in one region under a window of four backs, so the later
    // groups find the window start in the bus buffer
    value = random_settings(0, -4, 4, 20);
    k = new_frame(value, SET_RETAIN, 12, 50);
    for (int i = 0; i < 20; i++) begin
      add_front(k, cluster(400 + i / 3, i % 4, 100, 30 + i));
    end
    add_back(k, cluster(398, 0, 100, 30));
    add_back(k, cluster(401, 0, 100, 35));
    add_back(k, cluster(405, 0, 100, 40));
    add_back(k, cluster(408, 0, 100, 45));

    // A region whose window ends on the last strip of quarter 0
    value = random_settings(0, -4, 0, 20);
    k = new_frame(value, SET_DIRECTED, 12, 50);
    for (int i = 0; i < 12; i++) begin
      add_front(k, cluster(248 + i / 2, 0, 100, 30 + i));
    end
    add_back(k, cluster(246, 0, 100, 30));
    add_back(k, cluster(255, 3, 100, 35));
    add_back(k, cluster(256, 0, 100, 35));
    add_back(k, cluster(260, 0, 100, 40));
  endtask

  task automatic build_random(input int count);
    for (int n = 0; n < count; n++) begin
      int        width_code;
      int        low;
      int        high;
      int        k;
      settings_t value;
      width_code = random_range(0, 3);
      low = random_range(-12, 6);
      high = random_range(low, 12);
      value = random_settings(width_code, low, high, random_range(0, 40));
      k = new_frame(value, SET_RANDOM, random_range(2, 30), random_range(5, 100));
      add_random(k, 1'b1, random_range(0, 300), 0, 1023, random_range(20, 200));
      add_random(k, 1'b0, random_range(0, 300), 0, 1023, random_range(20, 200));
    end
  endtask

  // 128 one-cluster groups, with one front in every 8-strip region and 128 backs
  task automatic build_single(input int count, input int set, input int lane_time);
    for (int n = 0; n < count; n++) begin
      int k;
      k = new_frame(random_settings(0, -4, 4, 20), set, lane_time, 100);
      for (int region = 0; region < 128; region++) begin
        add_front(k, cluster(8 * region + random_range(0, 7), random_range(0, 3), random_range(0, 255), random_range(0, 40)));
      end
      add_random(k, 1'b0, 128, 0, 1023, 40);
    end
  endtask

  // Full groups, with eight fronts in every 32-strip region and twelve backs a window
  task automatic build_full(input int count);
    for (int n = 0; n < count; n++) begin
      int k;
      k = new_frame(random_settings(2, -2, 2, 1023), SET_FULL, 80, 50);
      for (int region = 0; region < 16; region++) begin
        for (int i = 0; i < 8; i++) begin
          add_front(k, cluster(32 * region + 4 * i, 0, random_range(0, 255), random_range(0, 1023)));
        end
        for (int i = 0; i < 12; i++) begin
          add_back(k, cluster(32 * region + (5 * i) / 2, 0, random_range(0, 255), random_range(0, 1023)));
        end
      end
    end
  endtask

  // Figures
  task automatic report_set(input int set, input string name);
    int first;
    int last;
    int groups;
    int gaps;
    first = -1;
    last = -1;
    groups = 0;
    gaps = 0;
    for (int k = 0; k < frames; k++) begin
      if (frame_set[k] == set) begin
        if (first < 0) begin
          first = k;
        end else if (handed_cycle[k] - loaded_cycle[k - 1] > gaps) begin
          gaps = handed_cycle[k] - loaded_cycle[k - 1];
        end
        last = k;
        groups += frame_groups[k];
      end
    end
    if ((first >= 0) && (groups > 0)) begin
      $display("FIGURE %s_cycles_per_group %0.2f (%0d groups, frames %0d to %0d, longest handover gap %0d cycles)", name, real'(loaded_cycle[last] - handed_cycle[first]) / real'(groups), groups, first, last, gaps);
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_timer[lane] = 0;
      started_cycle[lane] = -100;
    end

    build_directed();
    build_random(24);
    // Lanes busy for 2 cycles, for 8 as a lane takes on a one-cluster group,
    // and for 16, the budget of a lane with three lanes
    build_single(8, SET_SINGLE_FAST, 1);
    build_single(8, SET_SINGLE_LANES, 7);
    build_single(8, SET_SINGLE_BUDGET, 15);
    build_full(4);
    for (int k = 0; k < frames; k++) begin
      model_frame(k);
    end
    $display("%0d frames, %0d groups, %0d back clusters over the window limit", frames, expected.size(), expected_overflow);

    #50;
    rst_n = 1'b1;

    // Lane enable changes in the random frames
    fork
      begin
        while (loaded_frame < frames) begin
          @(posedge clk);
          if ((match_frame < frames) && (frame_set[match_frame] == SET_RANDOM) && chance(2)) begin
            lane_enable <= LANES'(random_range(1, (1 << LANES) - 1));
          end else if ((match_frame < frames) && (frame_set[match_frame] != SET_RANDOM)) begin
            lane_enable <= '1;
          end
        end
      end
      begin
        while ((loaded_frame < frames) && (cycle < TIMEOUT)) begin
          @(posedge clk);
        end
      end
    join_any
    disable fork;

    repeat (1100) @(posedge clk);

    // Scan enable opens every gate
    test_enable <= 1'b1;
    repeat (20) @(posedge clk);
    test_enable <= 1'b0;
    repeat (5) @(posedge clk);

    if (loaded_frame != frames) begin
      fail($sformatf("only %0d of %0d frames loaded, dispatcher stuck", loaded_frame, frames));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d groups never loaded", expected.size()));
    end
    if (overflow_seen != expected_overflow) begin
      fail($sformatf("%0d window overflow counts, expected %0d", overflow_seen, expected_overflow));
    end
    if (write_collisions == 0) begin
      fail("no bank write met a read");
    end
    if (retained_starts < 2) begin
      fail($sformatf("only %0d later groups with a retained window start", retained_starts));
    end
    $display("%0d group windows checked, %0d later groups started from the buffer", windows_checked, retained_starts);

    $display("%0d groups loaded, %0d bank writes met a read, %0d overflow counts", captured, write_collisions, overflow_seen);
    report_set(SET_SINGLE_FAST, "single_fast_lanes");
    report_set(SET_SINGLE_LANES, "single_lanes_8");
    report_set(SET_SINGLE_BUDGET, "single_lanes_16");
    report_set(SET_RANDOM, "random");
    if (full_loads != 0) begin
      $display("FIGURE full_group_load_cycles %0.2f (%0d groups of 8 and 8)", real'(full_load_cycles) / real'(full_loads), full_loads);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s clock: %0d loading and %0d holding edges checked, %0d wrong", GATE_NAMES[gate], gate_loads[gate], gate_holds[gate], gate_mismatches[gate]);
      errors += gate_mismatches[gate];
      if ((gate_loads[gate] < 20) || (gate_holds[gate] < 20)) begin
        fail($sformatf("%s clock: too few edges of one kind checked", GATE_NAMES[gate]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
