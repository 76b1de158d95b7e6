// Unit testbench of output_collector
`timescale 1ns / 1ps

module collector_tb;
  import ossining_pkg::*;

  localparam realtime CORE_HALF = 4.158;
  localparam int FRAMES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Device
  logic                    trailer_valid = 1'b0;
  logic [1:0]              trailer_tag = '0;
  logic [15:0]             trailer_number = '0;
  logic                    trailer_unmatched = 1'b0;
  logic                    trailer_ready;
  logic                    frame_loaded = 1'b0;
  logic [1:0]              frame_loaded_tag = '0;
  logic [LANES-1:0]        lane_busy = '0;
  logic [LANES-1:0][1:0]   lane_tag = '0;
  logic [LANES-1:0]        point_valid = '0;
  logic [LANES-1:0][31:0]  point_word = '0;
  logic [LANES-1:0]        point_ready;
  logic                    register_valid = 1'b0;
  logic [31:0]             register_word = '0;
  logic                    register_ready;
  logic                    fifo_write;
  logic [31:0]             fifo_data;
  logic                    fifo_full = 1'b0;

  output_collector dut (
    .clk(clk),
    .rst_n(rst_n),
    .trailer_valid(trailer_valid),
    .trailer_tag(trailer_tag),
    .trailer_number(trailer_number),
    .trailer_unmatched(trailer_unmatched),
    .trailer_ready(trailer_ready),
    .frame_loaded(frame_loaded),
    .frame_loaded_tag(frame_loaded_tag),
    .lane_busy(lane_busy),
    .lane_tag(lane_tag),
    .point_valid(point_valid),
    .point_word(point_word),
    .point_ready(point_ready),
    .register_valid(register_valid),
    .register_word(register_word),
    .register_ready(register_ready),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_full(fifo_full)
  );

  // Frames
  // A point word carries its frame in bits 30:20 and a serial number below.
  int  frame_points[FRAMES];
  int  frame_points_total[FRAMES];
  bit  frame_unmatched[FRAMES];
  int  frame_groups[FRAMES];
  int  full_percent = 20;
  int  point_serial = 0;

  function automatic logic [31:0] point_of(input int frame);
    point_serial++;
    return {1'b0, 11'(frame), 20'(point_serial)};
  endfunction

  // Frame control: trailer entries in marker order
  int pushed = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (trailer_valid && trailer_ready) begin
        pushed++;
      end
      if (trailer_valid && !trailer_ready) begin
        trailer_valid <= 1'b1;
      end else if ((pushed < FRAMES) && chance(30)) begin
        trailer_valid <= 1'b1;
        trailer_tag <= 2'(pushed);
        trailer_number <= 16'(pushed * 7 + 100);
        trailer_unmatched <= frame_unmatched[pushed];
      end else begin
        trailer_valid <= 1'b0;
      end
    end
  end

  // Lanes
  // A lane drops busy on the edge that takes its last point, as match_lane does.
  int lane_frame[LANES];
  int lane_left[LANES];
  int lane_delay[LANES];

  // Dispatcher: groups of matched frames in order, to free lanes, with
  // frame_loaded no earlier than the load of the last group
  int dispatch_frame = 0;
  int groups_left = -1;
  int loaded_delay = -1;
  int loaded_frame = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      frame_loaded <= 1'b0;
      if (loaded_delay == 0) begin
        frame_loaded <= 1'b1;
        frame_loaded_tag <= 2'(loaded_frame);
        loaded_delay = -1;
      end else if (loaded_delay > 0) begin
        loaded_delay--;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (point_valid[lane] && point_ready[lane]) begin
          lane_left[lane]--;
          point_valid[lane] <= 1'b0;
          if (lane_left[lane] == 0) begin
            lane_busy[lane] <= 1'b0;
          end else begin
            lane_delay[lane] = int'(random_next() % 3);
          end
        end else if (lane_busy[lane] && !point_valid[lane]) begin
          if (lane_delay[lane] > 0) begin
            lane_delay[lane]--;
          end else if (lane_left[lane] == 0) begin
            lane_busy[lane] <= 1'b0;
          end else begin
            point_valid[lane] <= 1'b1;
            point_word[lane] <= point_of(lane_frame[lane]);
          end
        end
      end

      // Next matched frame once its entry is in the queue
      if (groups_left < 0) begin
        while ((dispatch_frame < pushed) && frame_unmatched[dispatch_frame]) begin
          dispatch_frame++;
        end
        if ((dispatch_frame < pushed) && (loaded_delay < 0)) begin
          groups_left = frame_groups[dispatch_frame];
        end
      end

      if ((groups_left > 0) && chance(40)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!lane_busy[lane] && (groups_left > 0)) begin
            int points;
            points = int'(random_next() % 9);
            if (chance(40)) begin
              points = points % 2;
            end
            lane_busy[lane] <= 1'b1;
            lane_tag[lane] <= 2'(dispatch_frame);
            lane_frame[lane] = dispatch_frame;
            lane_left[lane] = points;
            lane_delay[lane] = int'(random_next() % 30);
            frame_points[dispatch_frame] += points;
            groups_left--;
            break;
          end
        end
      end

      if (groups_left == 0) begin
        loaded_frame = dispatch_frame;
        loaded_delay = int'(random_next() % 4);
        groups_left = -1;
        dispatch_frame++;
      end
    end
  end

  // Register words
  logic [31:0] register_queue[$];
  logic [31:0] register_expected[$];

  always @(posedge clk) begin
    if (register_valid && register_ready) begin
      void'(register_queue.pop_front());
    end
    if (register_valid && !register_ready) begin
      register_valid <= 1'b1;
    end else if (rst_n && (register_queue.size() > 0) && chance(1)) begin
      register_valid <= 1'b1;
      register_word <= register_queue[0];
    end else begin
      register_valid <= 1'b0;
    end
  end

  // Point FIFO side and checks
  int  output_frame = 0;
  int  points_seen = 0;
  int  trailers_seen = 0;
  int  registers_seen = 0;
  int  waiting[LANES];
  int  worst_wait = 0;
  int  later_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_write && fifo_full) begin
        fail("write into a full FIFO");
      end
      if ($countones(point_ready) > 1) begin
        fail("two lanes served in one cycle");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (point_ready[lane] && !(point_valid[lane] && lane_busy[lane])) begin
          fail($sformatf("lane %0d served without a point", lane));
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (point_valid[lane] && (lane_frame[lane] != output_frame)) begin
          later_waits++;
          if (point_ready[lane]) begin
            fail($sformatf("lane %0d served for a later frame", lane));
          end
        end
      end

      // Round-robin: a waiting lane of the head frame is served within
      // LANES writes of points
      for (int lane = 0; lane < LANES; lane++) begin
        if (point_valid[lane] && lane_busy[lane] && (lane_frame[lane] == output_frame) && !point_ready[lane]
            && (point_ready != '0)) begin
          waiting[lane]++;
          if (waiting[lane] > worst_wait) begin
            worst_wait = waiting[lane];
          end
          if (waiting[lane] >= LANES) begin
            fail($sformatf("lane %0d passed over %0d times", lane, waiting[lane]));
          end
        end else if (point_ready[lane] || !point_valid[lane]) begin
          waiting[lane] = 0;
        end
      end

      if (fifo_write && !fifo_full) begin
        case (fifo_data[31:30])
          2'b00, 2'b01: begin
            points_seen++;
            if (int'(fifo_data[30:20]) != output_frame) begin
              fail($sformatf("point of frame %0d while frame %0d is out", fifo_data[30:20], output_frame));
            end
            if (!(point_ready != '0)) begin
              fail("point written without a lane served");
            end
            frame_points[output_frame]--;
          end
          2'b10: begin
            trailers_seen++;
            if ((fifo_data[15:0] != 16'(output_frame * 7 + 100)) || (fifo_data[29] != frame_unmatched[output_frame])) begin
              fail($sformatf("trailer %08h, expected frame %0d", fifo_data, output_frame));
            end
            if ((int'(fifo_data[28:16]) != frame_points_total[output_frame]) || (frame_points[output_frame] != 0)) begin
              fail($sformatf("trailer of frame %0d counts %0d, %0d points expected, %0d still out",
                             output_frame, fifo_data[28:16], frame_points_total[output_frame], frame_points[output_frame]));
            end
            output_frame++;
          end
          2'b11: begin
            registers_seen++;
            if (register_expected.size() == 0) begin
              fail("unexpected register word");
            end else begin
              logic [31:0] expected;
              expected = register_expected.pop_front();
              if (fifo_data !== expected) begin
                fail($sformatf("register word %08h, expected %08h", fifo_data, expected));
              end
            end
          end
        endcase
      end
    end
    fifo_full <= chance(full_percent);
  end

  // Points taken per frame, for the trailer counts
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (point_valid[lane] && point_ready[lane]) begin
        frame_points_total[lane_frame[lane]]++;
      end
    end
  end

  // Tests
  initial begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_unmatched[frame] = chance(15);
      frame_groups[frame] = 1 + int'(random_next() % 6);
      frame_points[frame] = 0;
      frame_points_total[frame] = 0;
    end
    for (int i = 0; i < 60; i++) begin
      logic [31:0] word;
      word = {2'b11, 6'd0, 8'(i), 16'(random_next())};
      register_queue.push_back(word);
      register_expected.push_back(word);
    end

    #50;
    @(posedge clk);
    rst_n <= 1'b1;

    // Run until every trailer is out, with a phase of a mostly full FIFO
    while ((output_frame < FRAMES) && (cycle < 400000)) begin
      @(posedge clk);
      if (cycle == 20000) begin
        full_percent = 85;
      end
      if (cycle == 30000) begin
        full_percent = 10;
      end
    end
    repeat (20) @(posedge clk);

    $display("  %0d trailers, %0d points, %0d register words, longest round-robin wait %0d",
             trailers_seen, points_seen, registers_seen, worst_wait);
    $display("  lane cycles with a point of a later frame held back: %0d", later_waits);
    if (output_frame != FRAMES) begin
      fail($sformatf("only %0d of %0d trailers written", output_frame, FRAMES));
    end
    if (register_expected.size() != 0) begin
      fail($sformatf("%0d register words missing", register_expected.size()));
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
