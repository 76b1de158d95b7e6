// Unit testbench of match_lane with its own model of the lane's algorithm
`timescale 1ns/1ps

module lane_tb;
  import ossining_pkg::*;

  localparam int FULL_GROUP_BUDGET = 80;
  localparam int ONE_CLUSTER_BUDGET = 17;
  localparam int ITERATION_LIMIT = 24;

  // One group and its expected result
  class lane_group;
    bit [1:0]   tag;
    int         cut;
    int         epsilon;
    int         time_window;
    int         offset_low;
    int         offset_high;
    int         stereo_scale;
    int         region_base;
    int         width_code;
    bit         multi_group;
    bit         front_used [8];
    int         front_centroid [8];
    int         front_charge [8];
    int         front_time [8];
    bit         back_used [8];
    int         back_centroid [8];
    int         back_charge [8];
    int         back_time [8];
    bit [31:0]  expected [$];
    int         expected_rows [$];
    int         iterations;
    bit         overflow;
    bit         best_differs;
    int         best_columns [8];

    function new();
      tag = 2'd0;
      cut = 200;
      epsilon = 1;
      time_window = 4;
      offset_low = -4;
      offset_high = 4;
      stereo_scale = 64;
      region_base = 0;
      width_code = 0;
      multi_group = 1'b0;
      for (int s = 0; s < 8; s++) begin
        front_used[s] = 1'b0;
        back_used[s] = 1'b0;
        front_centroid[s] = 0;
        front_charge[s] = 0;
        front_time[s] = 0;
        back_centroid[s] = 0;
        back_charge[s] = 0;
        back_time[s] = 0;
      end
    endfunction

    function int fronts();
      int count = 0;
      for (int s = 0; s < 8; s++) begin
        count += front_used[s] ? 1 : 0;
      end
      return count;
    endfunction

    function int backs();
      int count = 0;
      for (int s = 0; s < 8; s++) begin
        count += back_used[s] ? 1 : 0;
      end
      return count;
    endfunction

    function lane_header_t header();
      lane_header_t h;
      h.tag = tag;
      h.cost_cut = 10'(cut);
      h.epsilon = 4'(epsilon);
      h.time_window = 10'(time_window);
      h.offset_low = 8'(offset_low);
      h.offset_high = 8'(offset_high);
      h.stereo_scale = 8'(stereo_scale);
      h.region_base = 10'(region_base);
      h.width_code = 2'(width_code);
      h.multi_group = multi_group;
      return h;
    endfunction

    // Behavioural model: costs, auction with the best table, points
    function void predict();
      int cost [8][8];
      int price [8];
      int holder [8];
      int holds [8];
      int best [8];
      int value [8];
      int step;
      int total;
      int best_total;
      int bidder;
      int first;
      int second;
      int winner;
      int loser;
      int difference;
      int width;
      int rows_pairing;
      int columns_pairing;
      int column_minimum [8];
      bit short_start;
      bit bidding [8];

      step = (epsilon == 0) ? 1 : epsilon;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          cost[i][j] = cut;
          if (front_used[i] && back_used[j]) begin
            difference = front_charge[i] - back_charge[j];
            if (difference < 0) begin
              difference = -difference;
            end
            if (back_centroid[j] - front_centroid[i] >= 4 * offset_low &&
                back_centroid[j] - front_centroid[i] <= 4 * offset_high &&
                back_time[j] - front_time[i] <= time_window &&
                front_time[i] - back_time[j] <= time_window &&
                difference < cut) begin
              cost[i][j] = difference;
            end
          end
        end
      end

      // Short-group start
      rows_pairing = 0;
      columns_pairing = 0;
      for (int i = 0; i < 8; i++) begin
        bit pairs = 1'b0;
        for (int j = 0; j < 8; j++) begin
          pairs |= front_used[i] && (cost[i][j] < cut);
        end
        rows_pairing += pairs ? 1 : 0;
      end
      for (int j = 0; j < 8; j++) begin
        column_minimum[j] = cut;
        for (int i = 0; i < 8; i++) begin
          if (cost[i][j] < column_minimum[j]) begin
            column_minimum[j] = cost[i][j];
          end
        end
        columns_pairing += (column_minimum[j] < cut) ? 1 : 0;
      end
      short_start = (columns_pairing > 0) && (columns_pairing < rows_pairing);

      for (int j = 0; j < 8; j++) begin
        price[j] = short_start ? cut - column_minimum[j] : 0;
        holder[j] = -1;
      end
      for (int i = 0; i < 8; i++) begin
        holds[i] = -1;
        best[i] = -1;
        bidding[i] = short_start || front_used[i];
      end
      total = fronts() * cut;
      best_total = total;
      iterations = 0;
      overflow = 1'b0;

      while (iterations < ITERATION_LIMIT) begin
        bidder = -1;
        for (int i = 7; i >= 0; i--) begin
          if (bidding[i] && holds[i] < 0) begin
            bidder = i;
          end
        end
        if (bidder < 0) begin
          break;
        end

        for (int j = 0; j < 8; j++) begin
          value[j] = cost[bidder][j] + price[j];
        end
        winner = 0;
        for (int j = 1; j < 8; j++) begin
          if (value[j] < value[winner]) begin
            winner = j;
          end
        end
        first = value[winner];
        second = 1 << 30;
        for (int j = 0; j < 8; j++) begin
          if (j != winner && value[j] < second) begin
            second = value[j];
          end
        end
        price[winner] = second - cost[bidder][winner] + (step << (iterations / 4));
        if (first >= 32768 || price[winner] >= 32768) begin
          overflow = 1'b1;
        end

        loser = holder[winner];
        total = total + cost[bidder][winner] - cut;
        if (loser >= 0) begin
          total = total + cut - cost[loser][winner];
          holds[loser] = -1;
        end
        holder[winner] = bidder;
        holds[bidder] = winner;
        iterations++;
        if (total <= best_total) begin
          best_total = total;
          for (int i = 0; i < 8; i++) begin
            best[i] = holds[i];
          end
        end
      end

      best_differs = 1'b0;
      for (int i = 0; i < 8; i++) begin
        best_columns[i] = best[i];
        if (best[i] != holds[i]) begin
          best_differs = 1'b1;
        end
      end

      case (width_code)
        0: width = 8;
        1: width = 16;
        default: width = 32;
      endcase

      expected.delete();
      expected_rows.delete();
      for (int i = 0; i < 8; i++) begin
        if (front_used[i] && best[i] >= 0 && cost[i][best[i]] < cut) begin
          int j;
          int distance;
          int v;
          bit shared;
          bit weak_point;
          j = best[i];
          distance = back_centroid[j] - front_centroid[i] - 4 * offset_low;
          v = (distance * stereo_scale) >> 6;
          if (v > 127) begin
            v = 127;
          end
          shared = multi_group ||
                   back_centroid[j] < 4 * (region_base + offset_high) ||
                   back_centroid[j] >= 4 * (region_base + width + offset_low);
          weak_point = 2 * cost[i][j] >= cut;
          expected.push_back({1'b0, 12'(front_centroid[i]), 7'(v), 10'(front_time[i]), shared, weak_point});
          expected_rows.push_back(i);
        end
      end
    endfunction
  endclass

  // Clock and reset
  logic clk;
  logic rst_n;
  logic test_enable;

  initial begin
    clk = 1'b0;
    forever begin
      #4.158;
      clk = ~clk;
    end
  end

  // Device under test
  logic                load_start;
  lane_header_t        load_header;
  logic [1:0]          front_write;
  logic [1:0][2:0]     front_slot;
  lane_cluster_t [1:0] front_cluster;
  logic [1:0]          back_write;
  logic [1:0][2:0]     back_slot;
  lane_cluster_t [1:0] back_cluster;
  logic                load_end;
  logic                busy;
  logic [1:0]          tag;
  logic                point_valid;
  logic [31:0]         point_word;
  logic                point_ready;

  match_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .load_start(load_start),
    .load_header(load_header),
    .front_write(front_write),
    .front_slot(front_slot),
    .front_cluster(front_cluster),
    .back_write(back_write),
    .back_slot(back_slot),
    .back_cluster(back_cluster),
    .load_end(load_end),
    .busy(busy),
    .tag(tag),
    .point_valid(point_valid),
    .point_word(point_word),
    .point_ready(point_ready)
  );

  // Monitor
  int        errors;
  int        cycle;
  int        start_cycle;
  int        group_cycles;
  int        max_iterations;
  int        repeated_wins;
  int        loser_bids;
  bit        busy_seen;
  bit        ready_random;
  int        ready_percent;
  bit [1:0]  expected_tag;
  bit [31:0] received [$];
  bit        last_valid;
  bit        last_ready;
  bit [31:0] last_word;

  initial begin
    errors = 0;
    cycle = 0;
    start_cycle = 0;
    group_cycles = 0;
    max_iterations = 0;
    repeated_wins = 0;
    loser_bids = 0;
    busy_seen = 1'b0;
    ready_random = 1'b0;
    ready_percent = 100;
    expected_tag = 2'd0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_word = 32'd0;
  end

  // Outputs are sampled at the falling edge and inputs change 1 ns after the
  // rising edge, so the gated clock's delta cycles cannot race the bench.
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (load_start) begin
        start_cycle = cycle;
        if (busy) begin
          $display("ERROR load_start while busy");
          errors++;
        end
      end
      if (busy_seen && !busy) begin
        group_cycles = cycle - 1 - start_cycle;
      end
      if (busy && tag != expected_tag) begin
        $display("ERROR tag %0d, expected %0d", tag, expected_tag);
        errors++;
      end
      if (point_valid && !busy) begin
        $display("ERROR point_valid while not busy");
        errors++;
      end
      if (last_valid && !last_ready && (!point_valid || point_word != last_word)) begin
        $display("ERROR point word changed or withdrawn before it was taken");
        errors++;
      end
      if (point_valid && point_ready) begin
        received.push_back(point_word);
      end
      // Merges whose column was also won by the merge before, so the bid read
      // a price that was not yet written back, and merges whose next bidder
      // is the row that lost the column
      if (dut.u_auction.merge && dut.u_auction.iterations != 5'd0 && dut.u_auction.winner == dut.u_auction.update_column) begin
        repeated_wins++;
      end
      if (dut.u_auction.merge && dut.u_auction.open_loser != 8'd0) begin
        loser_bids++;
      end
      if (int'(dut.u_auction.iterations) > max_iterations) begin
        max_iterations = int'(dut.u_auction.iterations);
      end
      if (int'(dut.u_auction.iterations) > ITERATION_LIMIT) begin
        $display("ERROR %0d auction iterations", dut.u_auction.iterations);
        errors++;
      end
      busy_seen = busy;
      last_valid = point_valid;
      last_ready = point_ready;
      last_word = point_word;
    end else begin
      busy_seen = 1'b0;
      last_valid = 1'b0;
    end
  end

  // Point ready, held high or random
  initial begin
    point_ready = 1'b1;
    forever begin
      tick();
      if (ready_random) begin
        point_ready = ($urandom_range(99) < ready_percent);
      end else begin
        point_ready = 1'b1;
      end
    end
  end

  // Drivers
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic lane_cluster_t cluster(int centroid, int charge, int crossing);
    return {12'(centroid), 9'(charge), 10'(crossing)};
  endfunction

  task automatic idle_bus();
    load_start = 1'b0;
    load_header = '0;
    front_write = 2'b00;
    front_slot = '0;
    front_cluster = '0;
    back_write = 2'b00;
    back_slot = '0;
    back_cluster = '0;
    load_end = 1'b0;
  endtask

  // Load a group: header, then up to two front and two back slot writes a
  // cycle in a random slot order, then load_end with the last writes or in
  // a cycle of its own. With gaps, cycles carry fewer writes at random.
  task automatic load_group(lane_group g, bit separate_end, bit gaps);
    int front_order [$];
    int back_order [$];
    int slot;
    int front_count;
    int back_count;

    for (int s = 0; s < 8; s++) begin
      if (g.front_used[s]) begin
        front_order.push_back(s);
      end
      if (g.back_used[s]) begin
        back_order.push_back(s);
      end
    end
    front_order.shuffle();
    back_order.shuffle();

    tick();
    while (busy) begin
      tick();
    end
    expected_tag = g.tag;
    idle_bus();
    load_start = 1'b1;
    load_header = g.header();
    tick();
    idle_bus();

    while (front_order.size() > 0 || back_order.size() > 0) begin
      front_count = gaps ? $urandom_range(2) : 2;
      back_count = gaps ? $urandom_range(2) : 2;
      idle_bus();
      for (int port = 0; port < 2; port++) begin
        if (port < front_count && front_order.size() > 0) begin
          slot = front_order.pop_front();
          front_write[port] = 1'b1;
          front_slot[port] = 3'(slot);
          front_cluster[port] = cluster(g.front_centroid[slot], g.front_charge[slot], g.front_time[slot]);
        end
        if (port < back_count && back_order.size() > 0) begin
          slot = back_order.pop_front();
          back_write[port] = 1'b1;
          back_slot[port] = 3'(slot);
          back_cluster[port] = cluster(g.back_centroid[slot], g.back_charge[slot], g.back_time[slot]);
        end
      end
      if (!separate_end && front_order.size() == 0 && back_order.size() == 0) begin
        load_end = 1'b1;
      end
      tick();
    end

    if (separate_end || (g.fronts() == 0 && g.backs() == 0)) begin
      idle_bus();
      load_end = 1'b1;
      tick();
    end
    idle_bus();
  endtask

  // Run one group and compare its points with the model
  int groups_run;
  int points_checked;
  int groups_at_limit;
  int groups_best_differs;
  int weak_points;
  int shared_points;
  int saturated_points;
  int worst_full_cycles;
  int worst_one_cluster_cycles;
  int one_cluster_groups;
  int worst_cycles;

  task automatic run_group(lane_group g, string name, bit separate_end, bit gaps);
    g.predict();
    if (g.overflow) begin
      $display("ERROR %s: a price or value of the model exceeds 15 bits", name);
      errors++;
    end
    groups_at_limit += (g.iterations == ITERATION_LIMIT) ? 1 : 0;
    groups_best_differs += g.best_differs ? 1 : 0;
    foreach (g.expected[p]) begin
      weak_points += g.expected[p][0] ? 1 : 0;
      shared_points += g.expected[p][1] ? 1 : 0;
      saturated_points += (g.expected[p][18:12] == 7'd127) ? 1 : 0;
    end
    points_checked += g.expected.size();
    received.delete();
    busy_seen = 1'b0;
    load_group(g, separate_end, gaps);
    while (busy) begin
      tick();
    end
    tick();
    groups_run++;

    if (received.size() != g.expected.size()) begin
      $display("ERROR %s: %0d points, expected %0d", name, received.size(), g.expected.size());
      errors++;
    end
    for (int p = 0; p < received.size() && p < g.expected.size(); p++) begin
      if (received[p] != g.expected[p]) begin
        $display("ERROR %s: point %0d is %08h, expected %08h (row %0d)", name, p, received[p], g.expected[p], g.expected_rows[p]);
        errors++;
      end
    end
    if (int'(dut.u_auction.iterations) != g.iterations) begin
      $display("ERROR %s: %0d iterations, expected %0d", name, dut.u_auction.iterations, g.iterations);
      errors++;
    end

    if (!ready_random && !separate_end && !gaps) begin
      if (group_cycles > worst_cycles) begin
        worst_cycles = group_cycles;
      end
      if (g.fronts() == 8 && g.backs() == 8 && group_cycles > worst_full_cycles) begin
        worst_full_cycles = group_cycles;
      end
      if (group_cycles > FULL_GROUP_BUDGET) begin
        $display("ERROR %s: %0d cycles, budget %0d", name, group_cycles, FULL_GROUP_BUDGET);
        errors++;
      end

      // One-cluster groups: one front cluster and at most one back cluster
      if (g.fronts() == 1 && g.backs() <= 1) begin
        one_cluster_groups++;
        if (group_cycles > worst_one_cluster_cycles) begin
          worst_one_cluster_cycles = group_cycles;
        end
        if (group_cycles > ONE_CLUSTER_BUDGET) begin
          $display("ERROR %s: one-cluster group in %0d cycles, budget %0d", name, group_cycles, ONE_CLUSTER_BUDGET);
          errors++;
        end
      end
    end
  endtask

  // Random groups
  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic lane_group random_group();
    lane_group g;
    int fronts;
    int backs;
    int width;
    int partner;
    int spread;
    int order [$];
    bit contended;
    int common_time;

    g = new();
    g.tag = 2'($urandom_range(3));
    case ($urandom_range(3))
      0: g.cut = $urandom_range(1023);
      1: g.cut = $urandom_range(40, 120);
      default: g.cut = $urandom_range(120, 400);
    endcase
    g.epsilon = $urandom_range(15);
    g.time_window = ($urandom_range(7) == 0) ? $urandom_range(1023) : $urandom_range(12);
    if ($urandom_range(9) == 0) begin
      g.offset_low = $urandom_range(255) - 128;
      g.offset_high = $urandom_range(255) - 128;
    end else begin
      g.offset_low = -$urandom_range(12);
      g.offset_high = $urandom_range(12) - 2;
    end
    g.stereo_scale = $urandom_range(255);
    g.width_code = $urandom_range(3);
    width = (g.width_code == 0) ? 8 : (g.width_code == 1) ? 16 : 32;
    g.region_base = width * $urandom_range(1024 / width - 1);
    g.multi_group = ($urandom_range(3) == 0);

    fronts = ($urandom_range(4) == 0) ? 8 : $urandom_range(8);
    backs = ($urandom_range(4) == 0) ? 8 : $urandom_range(8);
    spread = ($urandom_range(1) == 0) ? 6 : 60;

    // Contended groups: more fronts than backs of nearly equal charge, all
    // close in strip and time, which make the auction cycle until the limit
    contended = ($urandom_range(3) == 0);
    if (contended) begin
      fronts = $urandom_range(3, 8);
      backs = $urandom_range(1, fronts - 1);
      spread = $urandom_range(12);
      g.epsilon = $urandom_range(2);
      g.cut = $urandom_range(100, 1023);
      g.offset_low = -8;
      g.offset_high = 8;
      g.time_window = 6;
    end

    // Costs near the cut, so that many points are weak
    if ($urandom_range(4) == 0) begin
      spread = 60;
      g.cut = $urandom_range(20, 80);
    end

    common_time = $urandom_range(1000);
    for (int s = 0; s < 8; s++) begin
      order.push_back(s);
    end
    if ($urandom_range(1) == 0) begin
      order.shuffle();
    end
    for (int n = 0; n < fronts; n++) begin
      int s = order[n];
      g.front_used[s] = 1'b1;
      g.front_centroid[s] = clamp(4 * g.region_base + $urandom_range(4 * width - 1), 0, 4095);
      g.front_charge[s] = $urandom_range(100, 100 + spread);
      g.front_time[s] = $urandom_range(1023);
      if (contended) begin
        g.front_centroid[s] = clamp(4 * g.region_base + 4 + $urandom_range(6), 0, 4095);
        g.front_time[s] = common_time + $urandom_range(2);
      end
    end

    order.shuffle();
    for (int n = 0; n < backs; n++) begin
      int s = order[n];
      g.back_used[s] = 1'b1;
      partner = $urandom_range(7);
      if (fronts == 0 || $urandom_range(5) == 0) begin
        g.back_centroid[s] = $urandom_range(4095);
        g.back_charge[s] = $urandom_range(511);
        g.back_time[s] = $urandom_range(1023);
      end else begin
        while (!g.front_used[partner]) begin
          partner = (partner + 1) % 8;
        end
        g.back_centroid[s] = clamp(g.front_centroid[partner] + 4 * g.offset_low - 4 + $urandom_range(4 * clamp(g.offset_high - g.offset_low, 0, 64) + 8), 0, 4095);
        g.back_charge[s] = $urandom_range(100, 100 + spread);
        g.back_time[s] = clamp(g.front_time[partner] - g.time_window - 2 + $urandom_range(2 * g.time_window + 4), 0, 1023);
      end
      if (contended) begin
        g.back_centroid[s] = clamp(4 * g.region_base + 4 + $urandom_range(6), 0, 4095);
        g.back_time[s] = common_time + $urandom_range(2);
      end
    end
    return g;
  endfunction

  // Directed groups
  function automatic lane_group s1_group();
    lane_group g;
    g = new();
    g.tag = 2'd2;
    g.cut = 200;
    g.epsilon = 1;
    g.time_window = 4;
    g.offset_low = -4;
    g.offset_high = 4;
    g.region_base = 64;
    for (int s = 0; s < 3; s++) begin
      g.front_used[s] = 1'b1;
      g.front_centroid[s] = 4 * 64 + 8 + 4 * s;
      g.front_time[s] = 300;
    end
    g.front_charge[0] = 100;
    g.front_charge[1] = 100;
    g.front_charge[2] = 110;
    for (int s = 0; s < 2; s++) begin
      g.back_used[s] = 1'b1;
      g.back_centroid[s] = 4 * 64 + 10 + 4 * s;
      g.back_charge[s] = 100;
      g.back_time[s] = 301;
    end
    return g;
  endfunction

  function automatic lane_group full_group(int epsilon);
    lane_group g;
    g = new();
    g.tag = 2'd1;
    g.cut = 300;
    g.epsilon = epsilon;
    g.time_window = 10;
    g.offset_low = -8;
    g.offset_high = 8;
    g.region_base = 128;
    g.width_code = 1;
    for (int s = 0; s < 8; s++) begin
      g.front_used[s] = 1'b1;
      g.front_centroid[s] = 4 * 128 + 20 + 5 * s;
      g.front_charge[s] = 120 + 3 * s;
      g.front_time[s] = 500 + s;
      g.back_used[s] = 1'b1;
      g.back_centroid[s] = 4 * 128 + 22 + 5 * s;
      g.back_charge[s] = 130 - 4 * s;
      g.back_time[s] = 502 + s;
    end
    return g;
  endfunction

  function automatic lane_group one_cluster_group(bit with_back);
    lane_group g;
    g = new();
    g.tag = 2'd3;
    g.region_base = 200;
    g.front_used[0] = 1'b1;
    g.front_centroid[0] = 4 * 200 + 13;
    g.front_charge[0] = 90;
    g.front_time[0] = 17;
    if (with_back) begin
      g.back_used[0] = 1'b1;
      g.back_centroid[0] = 4 * 200 + 6;
      g.back_charge[0] = 97;
      g.back_time[0] = 15;
    end
    return g;
  endfunction

  // 8x6 groups drawn by the reference model
  // Each group is a header, eight front and eight back slots, the model's
  // result and its table, as written by model/lane_groups.py.
  localparam int MODEL_GROUP_WORDS = 19;
  localparam int NO_COLUMN = 15;

  bit [31:0] model_words [0:16383];
  int        model_groups;
  int        model_groups_at_limit;
  int        model_groups_above_optimum;
  int        model_most_iterations;

  task automatic run_model_groups();
    lane_group g;
    bit [31:0] header;
    bit [31:0] result;
    bit [31:0] columns;
    int        base;
    int        fronts;
    int        backs;
    string     name;

    $readmemh("tests/cases/lane_8x6/groups.mem", model_words);
    model_groups = int'(model_words[0]) / MODEL_GROUP_WORDS;
    if (model_groups == 0) begin
      $display("ERROR no groups in tests/cases/lane_8x6/groups.mem");
      errors++;
    end

    for (int n = 0; n < model_groups; n++) begin
      base = 1 + n * MODEL_GROUP_WORDS;
      header = model_words[base];
      result = model_words[base + 17];
      columns = model_words[base + 18];
      fronts = int'(header[7:4]);
      backs = int'(header[3:0]);
      name = $sformatf("model 8x6 %0d", n);

      g = new();
      g.cut = int'(header[31:22]);
      g.epsilon = int'(header[21:18]);
      g.region_base = 160;
      for (int s = 0; s < fronts; s++) begin
        g.front_used[s] = 1'b1;
        g.front_centroid[s] = int'(model_words[base + 1 + s][29:18]);
        g.front_charge[s] = int'(model_words[base + 1 + s][17:10]);
        g.front_time[s] = int'(model_words[base + 1 + s][9:0]);
      end
      for (int s = 0; s < backs; s++) begin
        g.back_used[s] = 1'b1;
        g.back_centroid[s] = int'(model_words[base + 9 + s][29:18]);
        g.back_charge[s] = int'(model_words[base + 9 + s][17:10]);
        g.back_time[s] = int'(model_words[base + 9 + s][9:0]);
      end
      run_group(g, name, 1'b0, 1'b0);

      // Settled within the limit, on the reference model's best table
      if (int'(dut.u_auction.iterations) > ITERATION_LIMIT || dut.u_auction.open_rows != 8'd0) begin
        $display("ERROR %s: stopped at %0d iterations with rows %02h open", name, dut.u_auction.iterations, dut.u_auction.open_rows);
        errors++;
        model_groups_at_limit++;
      end
      if (int'(dut.u_auction.iterations) != int'(result[31:27]) || result[26]) begin
        $display("ERROR %s: %0d iterations, reference model %0d (limit flag %0d)", name, dut.u_auction.iterations, result[31:27], result[26]);
        errors++;
      end
      if (dut.u_auction.best_total != result[25:13]) begin
        $display("ERROR %s: best table total %0d, reference model %0d", name, dut.u_auction.best_total, result[25:13]);
        errors++;
      end
      for (int r = 0; r < fronts; r++) begin
        int model_column = int'(columns[4 * r +: 4]);
        int lane_column = (g.best_columns[r] < 0) ? NO_COLUMN : g.best_columns[r];
        if (lane_column != model_column) begin
          $display("ERROR %s: row %0d holds column %0d, reference model %0d", name, r, lane_column, model_column);
          errors++;
        end
      end
      if (int'(dut.u_auction.iterations) > model_most_iterations) begin
        model_most_iterations = int'(dut.u_auction.iterations);
      end
      model_groups_above_optimum += (result[25:13] > result[12:0]) ? 1 : 0;
    end
  endtask

  // Sequence
  lane_group group;
  int        one_cluster_cycles;
  int        full_cycles;

  initial begin
    groups_run = 0;
    points_checked = 0;
    groups_at_limit = 0;
    groups_best_differs = 0;
    weak_points = 0;
    shared_points = 0;
    saturated_points = 0;
    worst_full_cycles = 0;
    worst_one_cluster_cycles = 0;
    worst_cycles = 0;
    one_cluster_cycles = 0;
    one_cluster_groups = 0;
    full_cycles = 0;
    rst_n = 1'b0;
    test_enable = 1'b0;
    idle_bus();
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // Idle after reset
    if (busy || point_valid) begin
      $display("ERROR busy or point_valid after reset");
      errors++;
    end

    // Design review case S1: F3 is left without a partner
    group = s1_group();
    run_group(group, "S1", 1'b0, 1'b0);
    if (received.size() != 2 || received[0][30:19] != 12'(group.front_centroid[0]) || received[1][30:19] != 12'(group.front_centroid[1]) || received[0][0] || received[1][0]) begin
      $display("ERROR S1: expected points for F1 and F2 at cost 0 only");
      errors++;
    end
    $display("S1 case: %0d points, %0d iterations, %0d cycles", received.size(), group.iterations, group_cycles);

    // Epsilon 0 acts as 1
    group = s1_group();
    group.epsilon = 0;
    run_group(group, "S1 epsilon 0", 1'b0, 1'b0);

    // Full group through all 24 iterations
    group = full_group(1);
    run_group(group, "full", 1'b0, 1'b0);
    full_cycles = group_cycles;
    if (group.iterations != ITERATION_LIMIT) begin
      $display("ERROR full: %0d iterations, the case must reach %0d", group.iterations, ITERATION_LIMIT);
      errors++;
    end
    if (group_cycles > FULL_GROUP_BUDGET) begin
      $display("ERROR full: %0d cycles, budget %0d", group_cycles, FULL_GROUP_BUDGET);
      errors++;
    end
    $display("full group: %0d points, %0d iterations, %0d cycles", received.size(), group.iterations, group_cycles);

    // One cluster
    group = one_cluster_group(1'b1);
    run_group(group, "one cluster", 1'b0, 1'b0);
    one_cluster_cycles = group_cycles;
    if (received.size() != 1) begin
      $display("ERROR one cluster: %0d points, expected 1", received.size());
      errors++;
    end
    if (group_cycles > ONE_CLUSTER_BUDGET) begin
      $display("ERROR one cluster: %0d cycles, budget %0d", group_cycles, ONE_CLUSTER_BUDGET);
      errors++;
    end
    $display("one-cluster group: %0d points, %0d iterations, %0d cycles", received.size(), group.iterations, group_cycles);

    group = one_cluster_group(1'b0);
    run_group(group, "one front, no back", 1'b0, 1'b0);
    if (group_cycles > ONE_CLUSTER_BUDGET) begin
      $display("ERROR one front, no back: %0d cycles, budget %0d", group_cycles, ONE_CLUSTER_BUDGET);
      errors++;
    end

    // Empty back side
    group = full_group(3);
    for (int s = 0; s < 8; s++) begin
      group.back_used[s] = 1'b0;
    end
    run_group(group, "empty back", 1'b0, 1'b0);
    if (received.size() != 0) begin
      $display("ERROR empty back: %0d points", received.size());
      errors++;
    end
    $display("empty back side: %0d points, %0d iterations, %0d cycles", received.size(), group.iterations, group_cycles);

    // Empty group
    group = new();
    run_group(group, "empty", 1'b0, 1'b0);
    $display("empty group: %0d cycles", group_cycles);

    // Back-pressure on the full group
    ready_random = 1'b1;
    ready_percent = 30;
    group = full_group(2);
    run_group(group, "full, back-pressure", 1'b0, 1'b0);
    ready_random = 1'b0;

    // Reset in the middle of a group, then a group right after it
    group = full_group(1);
    group.predict();
    load_group(group, 1'b0, 1'b0);
    repeat (30) tick();
    rst_n = 1'b0;
    #20;
    if (busy || point_valid) begin
      $display("ERROR busy or point_valid in reset");
      errors++;
    end
    rst_n = 1'b1;
    group = s1_group();
    run_group(group, "after reset", 1'b0, 1'b0);

    // Random groups: compact loads at full ready, then loose loads with
    // back-pressure, then with the clock gate forced open
    for (int n = 0; n < 1500; n++) begin
      group = random_group();
      run_group(group, $sformatf("random %0d", n), 1'b0, 1'b0);
    end
    ready_random = 1'b1;
    for (int n = 0; n < 1500; n++) begin
      ready_percent = $urandom_range(10, 90);
      group = random_group();
      run_group(group, $sformatf("random back-pressure %0d", n), $urandom_range(1) == 1, 1'b1);
    end
    ready_random = 1'b0;
    test_enable = 1'b1;
    for (int n = 0; n < 200; n++) begin
      group = random_group();
      run_group(group, $sformatf("random test_enable %0d", n), 1'b0, 1'b0);
    end
    test_enable = 1'b0;

    model_groups_at_limit = 0;
    model_groups_above_optimum = 0;
    model_most_iterations = 0;
    run_model_groups();
    $display("8x6 groups from the model: %0d, %0d stopped at the limit, most iterations %0d, %0d above the cheapest assignment",
             model_groups, model_groups_at_limit, model_most_iterations, model_groups_above_optimum);

    $display("groups %0d (%0d at the iteration limit, %0d with a best table other than the last), most iterations %0d",
             groups_run, groups_at_limit, groups_best_differs, max_iterations);
    $display("merges: %0d on the column of the merge before, %0d with the losing row as next bidder", repeated_wins, loser_bids);
    if (repeated_wins == 0 || loser_bids == 0) begin
      $display("ERROR the groups did not reach both merge cases");
      errors++;
    end
    $display("points %0d (%0d weak, %0d shared, %0d with v limited to 127)", points_checked, weak_points, shared_points, saturated_points);
    $display("cycles: full group %0d (budget %0d), one-cluster group %0d (budget %0d), worst compact load %0d, worst 8x8 %0d",
             full_cycles, FULL_GROUP_BUDGET, one_cluster_cycles, ONE_CLUSTER_BUDGET, worst_cycles, worst_full_cycles);
    $display("worst one-cluster group %0d cycles over %0d compact loads (budget %0d)",
             worst_one_cluster_cycles, one_cluster_groups, ONE_CLUSTER_BUDGET);
    if (one_cluster_groups < 2) begin
      $display("ERROR only %0d one-cluster groups were timed", one_cluster_groups);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
