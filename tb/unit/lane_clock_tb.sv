// Unit testbench of the lane clock gate
`timescale 1ns / 1ps

module lane_clock_tb;
  import ossining_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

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

  // One group: two fronts and two backs that pair
  task automatic load_group(input int points_ready_percent);
    @(posedge clk);
    load_start <= 1'b1;
    load_header <= '{tag: 2'd1, cost_cut: 10'd200, epsilon: 4'd1, time_window: 10'd4,
                     offset_low: -8'sd4, offset_high: 8'sd4, stereo_scale: 8'd64,
                     region_base: 10'd40, width_code: 2'd0, multi_group: 1'b0};
    front_write <= 2'b11;
    front_slot <= {3'd1, 3'd0};
    front_cluster <= {31'({12'd170, 9'd100, 10'd20}), 31'({12'd162, 9'd60, 10'd20})};
    back_write <= 2'b11;
    back_slot <= {3'd1, 3'd0};
    back_cluster <= {31'({12'd172, 9'd102, 10'd21}), 31'({12'd160, 9'd58, 10'd20})};
    load_end <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    front_write <= '0;
    back_write <= '0;
    load_end <= 1'b0;
    @(posedge clk);
    while (busy !== 1'b0 || point_valid) begin
      @(posedge clk);
      point_ready <= ($urandom % 100) < points_ready_percent;
    end
    point_ready <= 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // idle after reset
    repeat (50) @(posedge clk);

    // groups with the point port ready at once and held back
    load_group(100);
    repeat (50) @(posedge clk);
    load_group(20);
    repeat (50) @(posedge clk);

    // test_enable runs the clock while idle
    test_enable <= 1'b1;
    repeat (20) @(posedge clk);
    test_enable <= 1'b0;
    repeat (20) @(posedge clk);

    $display("%0d busy and %0d idle cycles checked, %0d lane clock edges", busy_cycles, idle_cycles, lane_edges);
    if (busy_cycles < 10 || idle_cycles < 100) begin
      fail("too few cycles checked");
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
