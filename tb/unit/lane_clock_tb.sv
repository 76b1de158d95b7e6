// Unit testbench of the lane clock gate and the slot and cost gates behind it
`timescale 1ns / 1ps

module lane_clock_tb;
  import ossining_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

  localparam int GROUPS = 400;

  always #4.158 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end
  endtask

  // Load bus
  logic                 load_start = 1'b0;
  lane_header_t         load_header = '0;
  logic [1:0]           front_write = '0;
  logic [1:0][2:0]      front_slot = '0;
  lane_cluster_t [1:0]  front_cluster = '0;
  logic [1:0]           back_write = '0;
  logic [1:0][2:0]      back_slot = '0;
  lane_cluster_t [1:0]  back_cluster = '0;
  logic                 load_end = 1'b0;
  logic                 busy;
  logic [1:0]           tag;
  logic                 point_valid;
  logic [31:0]          point_word;
  logic                 point_ready = 1'b0;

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

  // Lane clock edges, counted per core cycle
  // The gated clock must rise exactly at the core edges that end a cycle in
  // which the lane was busy or saw its load_start, or in which test_enable
  // was high.
  logic wanted = 1'b0;
  int   lane_edges = 0;
  int   edges_before = 0;
  int   idle_cycles = 0;
  int   busy_cycles = 0;

  always @(posedge dut.lane_clk) begin
    lane_edges++;
  end

  always @(negedge clk) begin
    wanted = rst_n && (busy || load_start || test_enable);
    edges_before = lane_edges;
  end

  always @(posedge clk) begin
    #0.5;
    if (lane_edges - edges_before != int'(wanted)) begin
      fail($sformatf("%0d lane clock edges at a core edge after a cycle with busy %b, load_start %b, test_enable %b",
                     lane_edges - edges_before, busy, load_start, test_enable));
    end
    if (rst_n) begin
      if (wanted) busy_cycles++;
      else idle_cycles++;
    end
  end

  // Slot and cost clocks
  // The slot clock passes the edges that end the cycles from load_start to
  // load_end. The fill takes one row a cycle in the cycles right after
  // load_end, and the cost row is registered before the cost matrix, so the
  // cost clock passes one edge for each occupied front slot a cycle later.
  logic loading;
  logic in_load = 1'b0;
  int   group_rows = 0;
  int   fill_left = 0;
  logic cost_loading = 1'b0;
  int   slot_mismatches;
  int   slot_loads;
  int   slot_holds;
  int   cost_mismatches;
  int   cost_loads;
  int   cost_holds;

  assign loading = load_start || in_load;

  always @(posedge clk) begin
    if (load_end) begin
      in_load <= 1'b0;
      fill_left <= group_rows;
    end else begin
      if (load_start) begin
        in_load <= 1'b1;
      end
      if (fill_left > 0) begin
        fill_left <= fill_left - 1;
      end
    end
    cost_loading <= fill_left > 0;
  end

  gate_check #(
    .NAME("slot")
  ) u_slot_check (
    .clk(clk),
    .rst_n(rst_n),
    .gated_clk(dut.slot_clk),
    .expected(loading || test_enable),
    .mismatches(slot_mismatches),
    .loads(slot_loads),
    .holds(slot_holds)
  );

  gate_check #(
    .NAME("cost")
  ) u_cost_check (
    .clk(clk),
    .rst_n(rst_n),
    .gated_clk(dut.u_auction.cost_clk),
    .expected(cost_loading || test_enable),
    .mismatches(cost_mismatches),
    .loads(cost_loads),
    .holds(cost_holds)
  );

  // Inputs change 1 ns after the rising edge, so the gated clocks' delta
  // cycles cannot race the bench
  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  function automatic lane_cluster_t random_cluster();
    return {12'(160 + $urandom_range(24)), 9'($urandom_range(511)), 10'(20 + $urandom_range(4))};
  endfunction

  // One group of random occupancy, loaded up to two slots a side per cycle
  // with random gaps, then drained with the point port ready at random. The
  // load bus keeps changing while the lane works, which the slots must ignore.
  task automatic load_group(input int points_ready_percent);
    int fronts[$];
    int backs[$];
    for (int s = 0; s < 8; s++) begin
      if ($urandom_range(99) < 60) fronts.push_back(s);
      if ($urandom_range(99) < 60) backs.push_back(s);
    end
    fronts.shuffle();
    backs.shuffle();
    group_rows = fronts.size();

    load_start <= 1'b1;
    load_header <= '{tag: 2'($urandom), cost_cut: 10'(100 + $urandom_range(300)), epsilon: 4'($urandom),
                     time_window: 10'($urandom_range(4)), offset_low: -8'sd4, offset_high: 8'sd4,
                     stereo_scale: 8'd64, region_base: 10'd40, width_code: 2'd0, multi_group: 1'b0};
    do begin
      for (int port = 0; port < 2; port++) begin
        front_write[port] <= 1'b0;
        back_write[port] <= 1'b0;
        if ((fronts.size() > 0) && ($urandom_range(99) < 80)) begin
          front_write[port] <= 1'b1;
          front_slot[port] <= 3'(fronts.pop_front());
        end
        front_cluster[port] <= random_cluster();
        if ((backs.size() > 0) && ($urandom_range(99) < 80)) begin
          back_write[port] <= 1'b1;
          back_slot[port] <= 3'(backs.pop_front());
        end
        back_cluster[port] <= random_cluster();
      end
      load_end <= (fronts.size() == 0) && (backs.size() == 0);
      after_edge();
      load_start <= 1'b0;
      load_header <= '0;
    end while (!load_end);
    front_write <= '0;
    back_write <= '0;
    load_end <= 1'b0;

    while (busy || point_valid) begin
      point_ready <= ($urandom % 100) < points_ready_percent;
      front_cluster <= {random_cluster(), random_cluster()};
      back_cluster <= {random_cluster(), random_cluster()};
      after_edge();
    end
    point_ready <= 1'b0;
  endtask

  initial begin
    repeat (3) after_edge();
    rst_n <= 1'b1;

    // idle after reset
    repeat (50) after_edge();

    // groups with the point port ready at once and held back
    for (int group = 0; group < GROUPS; group++) begin
      load_group((group % 2 == 0) ? 100 : 20);
      repeat ($urandom_range(3)) after_edge();
    end
    repeat (50) after_edge();

    // test_enable runs every clock while idle
    test_enable <= 1'b1;
    repeat (20) after_edge();
    test_enable <= 1'b0;
    repeat (20) after_edge();

    $display("%0d busy and %0d idle cycles checked, %0d lane clock edges", busy_cycles, idle_cycles, lane_edges);
    $display("slot clock: %0d loading and %0d holding edges checked, %0d wrong", slot_loads, slot_holds, slot_mismatches);
    $display("cost clock: %0d loading and %0d holding edges checked, %0d wrong", cost_loads, cost_holds, cost_mismatches);
    errors += slot_mismatches + cost_mismatches;
    if (busy_cycles < 10 || idle_cycles < 100) begin
      fail("too few cycles checked");
    end
    if ((slot_loads < 100) || (slot_holds < 100) || (cost_loads < 100) || (cost_holds < 100)) begin
      fail("too few slot or cost clock edges of one kind checked");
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
