// Unit testbench of frame_control
`timescale 1ns / 1ps

module frame_control_tb;

  localparam realtime CORE_HALF = 4.158;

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

  int unsigned random_state = 32'h9e37_79b9;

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
  logic        front_open_pulse = 1'b0;
  logic        front_open_slot = 1'b0;
  logic        front_marker_pulse = 1'b0;
  logic [15:0] front_marker_number = '0;
  logic        front_marker_slot = 1'b0;
  logic [1:0]  front_slot_free;
  logic        back_open_pulse = 1'b0;
  logic        back_open_slot = 1'b0;
  logic        back_marker_pulse = 1'b0;
  logic [15:0] back_marker_number = '0;
  logic        back_marker_slot = 1'b0;
  logic [1:0]  back_slot_free;
  logic        match_valid;
  logic        match_front_slot;
  logic        match_back_slot;
  logic [1:0]  match_tag;
  logic        match_ready;
  logic        frame_loaded = 1'b0;
  logic        trailer_valid;
  logic [1:0]  trailer_tag;
  logic [15:0] trailer_number;
  logic        trailer_unmatched;
  logic        trailer_ready;
  logic        front_unexpected;
  logic        back_unexpected;
  logic        front_freed;
  logic [1:0]  back_freed;
  logic [15:0] front_passed;
  logic [15:0] back_passed;

  frame_control u_frame_control (.*);

  // Model of the pairing rules, from the design specification (Frames on
  // each side, Pairing frames), with held frames released by an accepted
  // marker that is not after them. It is told every marker in the order the
  // device sees them and settles at once.
  typedef struct packed {
    logic [15:0] number;
    logic        released;
  } model_frame_t;

  typedef struct packed {
    logic [15:0] number;
    logic        unmatched;
  } model_trailer_t;

  model_frame_t   model_front[$];
  logic [15:0]    model_back[$];
  model_trailer_t model_trailers[$];
  logic [15:0]    model_matches[$];
  bit             model_front_started;
  bit             model_back_started;
  logic [15:0]    model_front_expected;
  logic [15:0]    model_back_expected;
  bit             model_front_passed_valid;
  bit             model_back_passed_valid;
  logic [15:0]    model_front_passed;
  logic [15:0]    model_back_passed;
  int             model_count [4];

  localparam int FRONT_UNEXPECTED = 0;
  localparam int BACK_UNEXPECTED = 1;
  localparam int FRONT_FREED = 2;
  localparam int BACK_FREED = 3;

  function automatic bit at_or_after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15];
  endfunction

  function automatic bit after(input logic [15:0] a, input logic [15:0] b);
    return at_or_after(a, b) && (a != b);
  endfunction

  // Across the sides a difference of exactly 32768 makes the back number the later one
  function automatic bit back_at_or_after(input logic [15:0] back, input logic [15:0] front);
    logic [15:0] difference;
    difference = back - front;
    return !difference[15] || (difference == 16'h8000);
  endfunction

  function automatic bit back_after(input logic [15:0] back, input logic [15:0] front);
    return back_at_or_after(back, front) && (back != front);
  endfunction

  task automatic model_reset();
    model_front.delete();
    model_back.delete();
    model_trailers.delete();
    model_matches.delete();
    model_front_started = 1'b0;
    model_back_started = 1'b0;
    model_front_passed_valid = 1'b0;
    model_back_passed_valid = 1'b0;
    model_front_passed = '0;
    model_back_passed = '0;
    for (int i = 0; i < 4; i++) begin
      model_count[i] = 0;
    end
  endtask

  task automatic model_settle();
    bit progress;
    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      if (model_front.size() != 0) begin
        model_frame_t front;
        int partner;
        front = model_front[0];
        partner = -1;
        foreach (model_back[b]) begin
          if ((partner < 0) && (model_back[b] == front.number)) begin
            partner = b;
          end
        end
        if (front.released || ((partner < 0) && model_back_passed_valid && back_at_or_after(model_back_passed, front.number))) begin
          model_trailers.push_back('{number: front.number, unmatched: 1'b1});
          model_count[FRONT_FREED]++;
          void'(model_front.pop_front());
          progress = 1'b1;
        end else if (partner >= 0) begin
          model_trailers.push_back('{number: front.number, unmatched: 1'b0});
          model_matches.push_back(front.number);
          model_back.delete(partner);
          void'(model_front.pop_front());
          progress = 1'b1;
        end
      end
      if (model_back.size() != 0) begin
        bit carried;
        carried = 1'b0;
        foreach (model_front[f]) begin
          if (!model_front[f].released && (model_front[f].number == model_back[0])) begin
            carried = 1'b1;
          end
        end
        if (model_front_passed_valid && at_or_after(model_front_passed, model_back[0]) && !carried) begin
          void'(model_back.pop_front());
          model_count[BACK_FREED]++;
          progress = 1'b1;
        end
      end
    end
  endtask

  task automatic model_front_marker(input logic [15:0] number);
    bit accept;
    accept = !model_front_started || (number == model_front_expected);
    model_front_started = 1'b1;
    model_front_expected = number + 16'd1;
    if (accept) begin
      // a numbering that goes back frees the back frames beyond it
      if (model_front_passed_valid && !after(number, model_front_passed)) begin
        for (int b = model_back.size() - 1; b >= 0; b--) begin
          if (back_after(model_back[b], number)) begin
            model_back.delete(b);
            model_count[BACK_FREED]++;
          end
        end
      end
      model_front_passed = number;
      model_front_passed_valid = 1'b1;
      foreach (model_front[f]) begin
        if (!after(number, model_front[f].number)) begin
          model_front[f].released = 1'b1;
        end
      end
    end else begin
      model_count[FRONT_UNEXPECTED]++;
      foreach (model_front[f]) begin
        if (!at_or_after(number, model_front[f].number)) begin
          model_front[f].released = 1'b1;
        end
      end
    end
    model_front.push_back('{number: number, released: !accept});
    model_settle();
  endtask

  task automatic model_back_marker(input logic [15:0] number);
    bit accept;
    accept = !model_back_started || (number == model_back_expected);
    model_back_started = 1'b1;
    model_back_expected = number + 16'd1;
    if (accept) begin
      if (model_back_passed_valid && !after(number, model_back_passed)) begin
        foreach (model_front[f]) begin
          if (after(model_front[f].number, number)) begin
            model_front[f].released = 1'b1;
          end
        end
      end
      model_back_passed = number;
      model_back_passed_valid = 1'b1;
      for (int b = model_back.size() - 1; b >= 0; b--) begin
        if (!after(number, model_back[b])) begin
          model_back.delete(b);
          model_count[BACK_FREED]++;
        end
      end
      model_back.push_back(number);
    end else begin
      model_count[BACK_UNEXPECTED]++;
      model_count[BACK_FREED]++;
    end
    model_settle();
  endtask

  // Writers
  // Each follows the bank writer's slot handshake. Slot 0 opens after reset, a
  // marker closes the open slot, and the next frame opens in a free slot,
  // the other one first. Frames last a random number of cycles.
  logic [15:0] front_markers[$];
  logic [15:0] back_markers[$];
  int          front_state = 0;
  int          back_state = 0;
  int          front_timer = 0;
  int          back_timer = 0;
  logic        front_slot = 1'b0;
  logic        back_slot = 1'b0;
  logic [1:0][15:0] front_slot_number;
  logic [1:0][15:0] back_slot_number;
  int          frame_length = 20;
  int          front_marker_total = 0;

  localparam int WRITER_START = 0;
  localparam int WRITER_RUN = 1;
  localparam int WRITER_WAIT = 2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= WRITER_START;
      back_state <= WRITER_START;
      front_open_pulse <= 1'b0;
      back_open_pulse <= 1'b0;
      front_marker_pulse <= 1'b0;
      back_marker_pulse <= 1'b0;
    end else begin
      front_open_pulse <= 1'b0;
      front_marker_pulse <= 1'b0;
      back_open_pulse <= 1'b0;
      back_marker_pulse <= 1'b0;

      case (front_state)
        WRITER_START: begin
          front_open_pulse <= 1'b1;
          front_open_slot <= 1'b0;
          front_slot <= 1'b0;
          front_timer <= random_range(0, frame_length);
          front_state <= WRITER_RUN;
        end
        WRITER_RUN: begin
          if (front_timer > 0) begin
            front_timer <= front_timer - 1;
          end else if (front_markers.size() != 0) begin
            logic [15:0] number;
            number = front_markers.pop_front();
            front_marker_pulse <= 1'b1;
            front_marker_number <= number;
            front_marker_slot <= front_slot;
            front_slot_number[front_slot] <= number;
            front_marker_total++;
            model_front_marker(number);
            front_state <= WRITER_WAIT;
          end
        end
        default: begin
          if (front_slot_free[!front_slot] || front_slot_free[front_slot]) begin
            front_open_pulse <= 1'b1;
            front_open_slot <= front_slot_free[!front_slot] ? !front_slot : front_slot;
            front_slot <= front_slot_free[!front_slot] ? !front_slot : front_slot;
            front_timer <= random_range(0, frame_length);
            front_state <= WRITER_RUN;
          end
        end
      endcase

      case (back_state)
        WRITER_START: begin
          back_open_pulse <= 1'b1;
          back_open_slot <= 1'b0;
          back_slot <= 1'b0;
          back_timer <= random_range(0, frame_length);
          back_state <= WRITER_RUN;
        end
        WRITER_RUN: begin
          if (back_timer > 0) begin
            back_timer <= back_timer - 1;
          end else if (back_markers.size() != 0) begin
            logic [15:0] number;
            number = back_markers.pop_front();
            back_marker_pulse <= 1'b1;
            back_marker_number <= number;
            back_marker_slot <= back_slot;
            back_slot_number[back_slot] <= number;
            model_back_marker(number);
            back_state <= WRITER_WAIT;
          end
        end
        default: begin
          if (back_slot_free[!back_slot] || back_slot_free[back_slot]) begin
            back_open_pulse <= 1'b1;
            back_open_slot <= back_slot_free[!back_slot] ? !back_slot : back_slot;
            back_slot <= back_slot_free[!back_slot] ? !back_slot : back_slot;
            back_timer <= random_range(0, frame_length);
            back_state <= WRITER_RUN;
          end
        end
      endcase
    end
  end

  // Dispatcher
  // Takes one matched frame at a time and reports it loaded after a random
  // time, ready again in the cycle of frame_loaded.
  bit          dispatcher_idle = 1'b1;
  bit          dispatcher_willing = 1'b1;
  int          dispatcher_timer = 0;
  int          dispatch_hold = 30;
  logic [1:0]  dispatch_tag;
  logic [1:0]  matched_tags[$];
  int          matches_seen = 0;

  assign match_ready = dispatcher_idle && dispatcher_willing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatcher_idle <= 1'b1;
      frame_loaded <= 1'b0;
    end else begin
      frame_loaded <= 1'b0;
      dispatcher_willing <= chance(70);

      if (!dispatcher_idle) begin
        if (dispatcher_timer <= 1) begin
          frame_loaded <= 1'b1;
          dispatcher_idle <= 1'b1;
        end
        dispatcher_timer <= dispatcher_timer - 1;
      end

      if (match_valid && match_ready) begin
        logic [15:0] number;
        number = front_slot_number[match_front_slot];
        if (back_slot_number[match_back_slot] != number) begin
          fail($sformatf("front frame %0d matched with back frame %0d", number, back_slot_number[match_back_slot]));
        end
        if (front_slot_free[match_front_slot] || back_slot_free[match_back_slot]) begin
          fail("a matched frame sits in a free slot");
        end
        if (model_matches.size() == 0) begin
          fail($sformatf("frame %0d matched, the model matched none", number));
        end else begin
          logic [15:0] want;
          want = model_matches.pop_front();
          if (want != number) begin
            fail($sformatf("frame %0d matched, the model matched %0d", number, want));
          end
        end
        if (matched_tags.size() == 0) begin
          fail("match handed over before its trailer");
        end else if (matched_tags.pop_front() != match_tag) begin
          fail($sformatf("match tag %0d differs from its trailer's", match_tag));
        end
        matches_seen++;
        dispatch_tag <= match_tag;
        dispatcher_idle <= 1'b0;
        dispatcher_timer <= random_range(1, dispatch_hold);
      end
    end
  end

  // Collector
  // A queue of four trailer entries. A matched head leaves once its frame is
  // loaded, an unmatched one at once, both after a random wait.
  typedef struct packed {
    logic [1:0]  tag;
    logic [15:0] number;
    logic        unmatched;
  } entry_t;

  entry_t     queue[$];
  logic [3:0] frame_done = '0;
  logic [1:0] next_tag = '0;
  int         trailers_seen = 0;
  int         unmatched_seen = 0;
  int         collector_rate = 50;
  int         seen_count [4];

  assign trailer_ready = queue.size() < 4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      frame_done <= '0;
      next_tag <= '0;
    end else begin
      if (frame_loaded) begin
        frame_done[dispatch_tag] <= 1'b1;
      end

      if ((queue.size() != 0) && chance(collector_rate) && (queue[0].unmatched || frame_done[queue[0].tag])) begin
        frame_done[queue[0].tag] <= 1'b0;
        void'(queue.pop_front());
      end

      if (trailer_valid && trailer_ready) begin
        if (trailer_tag != next_tag) begin
          fail($sformatf("trailer tag %0d, expected %0d", trailer_tag, next_tag));
        end
        foreach (queue[i]) begin
          if (queue[i].tag == trailer_tag) begin
            fail($sformatf("tag %0d twice in the collector queue", trailer_tag));
          end
        end
        if (model_trailers.size() == 0) begin
          fail($sformatf("trailer %0d unmatched %0d, the model has none", trailer_number, trailer_unmatched));
        end else begin
          model_trailer_t want;
          want = model_trailers.pop_front();
          if ((want.number != trailer_number) || (want.unmatched != trailer_unmatched)) begin
            fail($sformatf("trailer %0d unmatched %0d, the model gives %0d unmatched %0d", trailer_number, trailer_unmatched, want.number, want.unmatched));
          end
        end
        if (!trailer_unmatched) begin
          matched_tags.push_back(trailer_tag);
        end else begin
          unmatched_seen++;
        end
        trailers_seen++;
        next_tag <= next_tag + 2'd1;
        queue.push_back('{tag: trailer_tag, number: trailer_number, unmatched: trailer_unmatched});
      end
    end
  end

  // Status pulses
  always @(posedge clk) begin
    if (rst_n) begin
      seen_count[FRONT_UNEXPECTED] += int'(front_unexpected);
      seen_count[BACK_UNEXPECTED] += int'(back_unexpected);
      seen_count[FRONT_FREED] += int'(front_freed);
      seen_count[BACK_FREED] += int'(back_freed);
    end
  end

  // Scenarios
  task automatic restart();
    rst_n = 1'b0;
    #50;
    model_reset();
    front_markers.delete();
    back_markers.delete();
    matched_tags.delete();
    trailers_seen = 0;
    unmatched_seen = 0;
    matches_seen = 0;
    front_marker_total = 0;
    for (int i = 0; i < 4; i++) begin
      seen_count[i] = 0;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_markers(input string name, input int settle);
    int limit;
    limit = 0;
    while (((front_markers.size() != 0) || (back_markers.size() != 0)) && (limit < 200000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (settle) @(posedge clk);
    if ((front_markers.size() != 0) || (back_markers.size() != 0)) begin
      fail($sformatf("%s: writers stuck with %0d front and %0d back markers left", name, front_markers.size(), back_markers.size()));
    end
  endtask

  // Every frame has been decided and freed, and the device agrees with the model
  task automatic check_settled(input string name);
    if (trailers_seen != front_marker_total) begin
      fail($sformatf("%s: %0d trailers for %0d front markers", name, trailers_seen, front_marker_total));
    end
    if ((model_trailers.size() != 0) || (model_matches.size() != 0)) begin
      fail($sformatf("%s: %0d trailers and %0d matches of the model never came", name, model_trailers.size(), model_matches.size()));
    end
    if ((model_front.size() != 0) || (model_back.size() != 0)) begin
      fail($sformatf("%s: the model still holds %0d front and %0d back frames", name, model_front.size(), model_back.size()));
    end
    for (int i = 0; i < 4; i++) begin
      if (seen_count[i] != model_count[i]) begin
        fail($sformatf("%s: status %0d counted %0d, the model %0d", name, i, seen_count[i], model_count[i]));
      end
    end
    if ((front_passed != model_front_passed) || (back_passed != model_back_passed)) begin
      fail($sformatf("%s: passed %0d and %0d, the model %0d and %0d", name, front_passed, back_passed, model_front_passed, model_back_passed));
    end
    $display("%s: %0d trailers, %0d unmatched, %0d matched, unexpected %0d/%0d, freed %0d/%0d", name, trailers_seen, unmatched_seen, matches_seen, seen_count[FRONT_UNEXPECTED], seen_count[BACK_UNEXPECTED], seen_count[FRONT_FREED], seen_count[BACK_FREED]);
  endtask

  task automatic add_markers(input int first, input int last, input int skip, input int replace, input bit front);
    for (int n = first; n <= last; n++) begin
      if (n == skip) begin
        if (replace >= 0) begin
          if (front) begin
            front_markers.push_back(16'(replace));
          end else begin
            back_markers.push_back(16'(replace));
          end
        end
      end else if (front) begin
        front_markers.push_back(16'(n));
      end else begin
        back_markers.push_back(16'(n));
      end
    end
  endtask

  task automatic expect_losses(input string name, input int front_lost, input int back_lost);
    if ((unmatched_seen != front_lost) || (seen_count[BACK_FREED] != back_lost)) begin
      fail($sformatf("%s: %0d front and %0d back frames lost, expected %0d and %0d", name, unmatched_seen, seen_count[BACK_FREED], front_lost, back_lost));
    end
  endtask

  initial begin
    // Both sides count up together
    restart();
    add_markers(5, 40, -1, -1, 1'b1);
    add_markers(5, 40, -1, -1, 1'b0);
    run_markers("plain", 300);
    check_settled("plain");
    expect_losses("plain", 0, 0);

    // A corrupted front marker, 74 in place of 10. Front frames 10 and 11 are
    // lost and back frames 10 and 11 are freed, nothing more
    restart();
    add_markers(5, 30, 10, 74, 1'b1);
    add_markers(5, 30, -1, -1, 1'b0);
    run_markers("front 74 for 10", 300);
    check_settled("front 74 for 10");
    expect_losses("front 74 for 10", 2, 2);

    // The same on the back side
    restart();
    add_markers(5, 30, -1, -1, 1'b1);
    add_markers(5, 30, 10, 74, 1'b0);
    run_markers("back 74 for 10", 300);
    check_settled("back 74 for 10");
    expect_losses("back 74 for 10", 2, 2);

    // A lost front marker, so frames 10 and 11 arrive as one frame 11
    restart();
    add_markers(5, 30, 10, -1, 1'b1);
    add_markers(5, 30, -1, -1, 1'b0);
    run_markers("front 10 lost", 300);
    check_settled("front 10 lost");
    expect_losses("front 10 lost", 1, 2);

    // A lost back marker
    restart();
    add_markers(5, 30, -1, -1, 1'b1);
    add_markers(5, 30, 10, -1, 1'b0);
    run_markers("back 10 lost", 300);
    check_settled("back 10 lost");
    expect_losses("back 10 lost", 2, 1);

    // Numbers through the wrap at 65535
    restart();
    add_markers(65530, 65535, -1, -1, 1'b1);
    add_markers(0, 8, -1, -1, 1'b1);
    add_markers(65530, 65535, 65533, 4000, 1'b0);
    add_markers(0, 8, -1, -1, 1'b0);
    run_markers("wrap", 300);
    check_settled("wrap");
    expect_losses("wrap", 2, 2);

    // Reset after front marker 10 and before back marker 10. After reset the
    // back side sends 10 again as its first marker, which is accepted and
    // freed once the front side passes it.
    restart();
    add_markers(3, 10, -1, -1, 1'b1);
    add_markers(3, 9, -1, -1, 1'b0);
    run_markers("before reset", 300);
    rst_n = 1'b0;
    #50;
    model_reset();
    matched_tags.delete();
    trailers_seen = 0;
    unmatched_seen = 0;
    matches_seen = 0;
    front_marker_total = 0;
    for (int i = 0; i < 4; i++) begin
      seen_count[i] = 0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    add_markers(11, 30, -1, -1, 1'b1);
    add_markers(10, 30, -1, -1, 1'b0);
    run_markers("reset between markers", 300);
    check_settled("reset between markers");
    expect_losses("reset between markers", 0, 1);

    // A corrupted first marker after reset, 131 in place of 30, is accepted.
    // Marker 31 is then unexpected and 32 is accepted, which releases the
    // held frame 131, so neither side stalls.
    restart();
    add_markers(30, 50, 30, 131, 1'b1);
    add_markers(30, 50, -1, -1, 1'b0);
    run_markers("front first 131 for 30", 300);
    check_settled("front first 131 for 30");
    expect_losses("front first 131 for 30", 2, 2);

    restart();
    add_markers(30, 50, -1, -1, 1'b1);
    add_markers(30, 50, 30, 131, 1'b0);
    run_markers("back first 131 for 30", 300);
    check_settled("back first 131 for 30");
    expect_losses("back first 131 for 30", 2, 2);

    // Random losses and corruption on both sides, random timing everywhere.
    // The later rounds use frames of a few cycles and more losses, so events
    // of both sides meet in one cycle.
    for (int round = 0; round < 16; round++) begin
      int start;
      int loss;
      restart();
      frame_length = (round < 6) ? random_range(0, 30) : random_range(0, 2);
      loss = (round < 6) ? 4 : 12;
      dispatch_hold = random_range(1, 60);
      collector_rate = random_range(5, 100);
      start = random_range(0, 65535);
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 150; n++) begin
          logic [15:0] number;
          number = 16'(start + n);
          if ((n > 3) && (n < 140) && chance(loss)) begin
            // Lost
          end else begin
            if ((n > 3) && (n < 140) && chance(loss)) begin
              number = number + 16'(random_range(1000, 30000));
            end
            if (side == 0) begin
              front_markers.push_back(number);
            end else begin
              back_markers.push_back(number);
            end
          end
        end
      end
      run_markers($sformatf("random %0d", round), 2000);
      check_settled($sformatf("random %0d", round));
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
