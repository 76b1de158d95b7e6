// Self-checking top-level testbench of ossining_chip
`timescale 1ns / 1ps

// Status counter events that meet a clearing write. The sign-off bench must
// not reach into the design, so the probe that counts them is bound into
// status_regs only by tb/unit/run_status_counters_tb.sh, and every other
// build leaves probe_bound clear.
package ossining_tb_meets;
  bit probe_bound = 1'b0;
  int meets [10];
  int errors = 0;
endpackage

module ossining_tb;

  localparam int CASE_WORDS = 65536;
  localparam int ERROR_LIMIT = 20;
  localparam int GAP_WORDS = 20;
  localparam int STOP_BEATS = 8;

  // Release of the ports after rst_n rises: 2 core and 5 I/O periods
  localparam realtime RELEASE_NS = 2 * 8.316 + 5 * 24.95;
  localparam int BIST_CYCLES = 25600;
  localparam int HOLD_CYCLES = 25666;
  localparam logic [31:0] IDCODE = 32'h805B0001;
  localparam logic [15:0] VERSION = 16'h0008;

  // Cases, from the project's root
  localparam string CASES = "tests/cases";

  // lane_enable resets to one bit per lane, and the bench takes any lane count
  localparam logic [15:0] LANES_ANY = 16'hFFFF;

  // In test mode sp_data[7:0] carry the scan outputs
  localparam logic [31:0] TEST_MODE_MASK = 32'hFF00FF00;

  // Pins
  logic clk_core = 1'b0;
  logic clk_io = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [15:0] fe_data;
  wire fe_valid;
  wire fe_throttle;
  wire [15:0] be_data;
  wire be_valid;
  wire be_throttle;
  wire [15:0] sp_data;
  wire sp_valid;
  logic sp_throttle = 1'b0;

  pullup (tdo);

  ossining_chip dut (
    .clk_core(clk_core),
    .clk_io(clk_io),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_throttle(fe_throttle),
    .be_data(be_data),
    .be_valid(be_valid),
    .be_throttle(be_throttle),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_throttle(sp_throttle)
  );

  ossining_tb_source west (
    .clk(clk_io),
    .rst_n(rst_n),
    .throttle(fe_throttle),
    .data(fe_data),
    .valid(fe_valid)
  );

  ossining_tb_source east (
    .clk(clk_io),
    .rst_n(rst_n),
    .throttle(be_throttle),
    .data(be_data),
    .valid(be_valid)
  );

  // Run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real core_period = 8.316;
  real io_period = 24.95;
  real tck_period = 100.0;
  int unsigned random_state = 1;
  int errors = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Verdict
  task automatic finish_run();
    if (ossining_tb_meets::errors > 0) fail($sformatf("%0d counters read other than the events of their cycle after a clear met them", ossining_tb_meets::errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // Word formats
  function automatic logic [31:0] cluster_word(int centroid, int charge, int time_in_frame);
    return {2'b00, centroid[11:0], charge[7:0], time_in_frame[9:0]};
  endfunction

  function automatic logic [31:0] marker_word(int number);
    return {2'b01, 14'h0, number[15:0]};
  endfunction

  function automatic logic [31:0] write_word(int address, int value);
    return {2'b10, 6'h0, address[7:0], value[15:0]};
  endfunction

  function automatic logic [31:0] read_word(int address);
    return {2'b11, 6'h0, address[7:0], 16'h0};
  endfunction

  function automatic logic [31:0] register_word(int address, int value);
    return {2'b11, 6'h0, address[7:0], value[15:0]};
  endfunction

  function automatic logic [31:0] trailer_word(int number, int points, bit unmatched);
    return {2'b10, unmatched, points[12:0], number[15:0]};
  endfunction

  // Case storage
  logic [31:0] front_memory [CASE_WORDS];
  logic [31:0] back_memory [CASE_WORDS];
  logic [31:0] expect_memory [CASE_WORDS];
  int front_count = 0;
  int back_count = 0;
  int expect_count = 0;
  string case_name = "";

  int front_marker_at [$];
  int back_marker_at [$];
  int read_frame [$];
  logic [31:0] case_points [$];
  int frame_first [$];
  int frame_points [$];
  logic [31:0] frame_trailer [$];
  logic [31:0] case_registers [$];

  task automatic parse_case();
    int points_before;
    front_marker_at.delete();
    back_marker_at.delete();
    read_frame.delete();
    case_points.delete();
    frame_first.delete();
    frame_points.delete();
    frame_trailer.delete();
    case_registers.delete();

    for (int index = 1; index <= front_count; index++) begin
      if (front_memory[index][31:30] == 2'b01) front_marker_at.push_back(index);
      if (front_memory[index][31:30] == 2'b11) read_frame.push_back(front_marker_at.size());
    end
    for (int index = 1; index <= back_count; index++) begin
      if (back_memory[index][31:30] == 2'b01) back_marker_at.push_back(index);
    end

    points_before = 0;
    for (int index = 1; index <= expect_count; index++) begin
      logic [31:0] word;
      word = expect_memory[index];
      if (word[31:30] == 2'b11) begin
        case_registers.push_back(word);
      end else if (word[31:30] == 2'b10) begin
        frame_first.push_back(points_before);
        frame_points.push_back(case_points.size() - points_before);
        frame_trailer.push_back(word);
        points_before = case_points.size();
      end else begin
        case_points.push_back(word);
      end
    end

    if (frame_trailer.size() != front_marker_at.size())
      fail($sformatf("case %s: %0d trailers for %0d front markers", case_name, frame_trailer.size(), front_marker_at.size()));
    if (case_registers.size() != read_frame.size())
      fail($sformatf("case %s: %0d register words for %0d reads", case_name, case_registers.size(), read_frame.size()));
  endtask

  task automatic load_case(string name);
    case_name = name;
    front_memory[0] = 32'hFFFFFFFF;
    back_memory[0] = 32'hFFFFFFFF;
    expect_memory[0] = 32'hFFFFFFFF;
    $readmemh($sformatf("%s/%s/front.mem", CASES, name), front_memory);
    $readmemh($sformatf("%s/%s/back.mem", CASES, name), back_memory);
    $readmemh($sformatf("%s/%s/expect.mem", CASES, name), expect_memory);
    front_count = int'(front_memory[0]);
    back_count = int'(back_memory[0]);
    expect_count = int'(expect_memory[0]);
    if (front_memory[0] >= CASE_WORDS || back_memory[0] >= CASE_WORDS || expect_memory[0] >= CASE_WORDS) begin
      fail($sformatf("case %s is missing or longer than %0d words", name, CASE_WORDS - 1));
      front_count = 0;
      back_count = 0;
      expect_count = 0;
    end
    parse_case();
    $display("%t case %s: %0d front, %0d back and %0d expected words, %0d frames", $realtime, name,
             front_count, back_count, expect_count, frame_trailer.size());
  endtask

  // Facts of a case from its info.txt
  int case_fact [string];

  task automatic read_facts(string name);
    int file;
    string key;
    int value;
    case_fact.delete();
    file = $fopen($sformatf("%s/%s/info.txt", CASES, name), "r");
    if (file == 0) begin
      fail($sformatf("case %s has no info.txt", name));
      return;
    end
    while ($fscanf(file, "%s %d\n", key, value) == 2) case_fact[key] = value;
    $fclose(file);
  endtask

  function automatic int fact(string key);
    if (!case_fact.exists(key)) begin
      fail($sformatf("case %s: no fact %s", case_name, key));
      return 0;
    end
    return case_fact[key];
  endfunction

  // Synthetic frames of one-cluster groups
  //
  // Every chosen 8-strip region r gets one front cluster at time 8r+3 and
  // at most one back cluster within 4 strips and 3 crossings of it. Times of
  // neighbouring regions lie 5 or more crossings apart, so a back cluster can
  // pair only with its own front cluster, and the auction has one bidder.
  // The expected points follow from the reset settings. With exact set, a
  // frame has exactly that many regions, spread over the strips, and every
  // front cluster has its back cluster.
  task automatic make_synthetic(int frames, int regions, int first_number, bit exact = 1'b0);
    int back_centroid [$];
    logic [31:0] back_word [$];
    case_name = "synthetic";
    front_count = 0;
    back_count = 0;
    expect_count = 0;

    for (int frame = 0; frame < frames; frame++) begin
      int points = 0;
      int number = (first_number + frame) & 16'hFFFF;
      bit chosen [128];
      back_centroid.delete();
      back_word.delete();

      if (exact) begin
        for (int region = 0; region < 128; region++) chosen[region] = 1'b0;
        for (int k = 0; k < regions; k++) chosen[k * 128 / regions + random_below(128 / regions)] = 1'b1;
      end

      for (int region = 0; region < 128; region++) begin
        int front_centroid;
        int centroid;
        int front_charge;
        int charge;
        int front_time;
        int time_in_frame;
        int kind;
        int cost;
        int shift;
        if (exact ? !chosen[region] : regions < 128 && random_below(128) >= regions) continue;

        front_centroid = 32 * region + random_below(32);
        front_time = 8 * region + 3;
        kind = exact ? 1 + random_below(19) : random_below(20);
        if (kind == 1) begin
          front_charge = 210 + random_below(46);
          charge = random_below(front_charge - 199);
        end else begin
          front_charge = random_below(256);
          charge = front_charge + random_below(361) - 180;
          if (charge < 0) charge = 0;
          if (charge > 255) charge = 255;
        end
        front_count++;
        front_memory[front_count] = cluster_word(front_centroid, front_charge, front_time);
        if (kind == 0) continue;

        centroid = front_centroid + random_below(33) - 16;
        if (centroid < 0) centroid = 0;
        if (centroid > 4095) centroid = 4095;
        time_in_frame = front_time + random_below(7) - 3;
        back_centroid.push_back(centroid);
        back_word.push_back(cluster_word(centroid, charge, time_in_frame));

        cost = front_charge > charge ? front_charge - charge : charge - front_charge;
        if (cost < 200) begin
          bit shared_point;
          bit weak_point;
          int base;
          base = (front_centroid / 4) / 8 * 8;
          shared_point = centroid < 4 * (base + 4) || centroid >= 4 * (base + 8 - 4);
          weak_point = 2 * cost >= 200;
          shift = centroid - front_centroid + 16;
          if (shift > 127) shift = 127;
          expect_count++;
          expect_memory[expect_count] = {1'b0, front_centroid[11:0], shift[6:0], front_time[9:0], shared_point, weak_point};
          points++;
        end
      end

      // back clusters in strip order
      for (int i = 1; i < back_centroid.size(); i++) begin
        for (int j = i; j > 0 && back_centroid[j - 1] > back_centroid[j]; j--) begin
          int held_centroid;
          logic [31:0] held_word;
          held_centroid = back_centroid[j];
          held_word = back_word[j];
          back_centroid[j] = back_centroid[j - 1];
          back_word[j] = back_word[j - 1];
          back_centroid[j - 1] = held_centroid;
          back_word[j - 1] = held_word;
        end
      end
      foreach (back_word[i]) begin
        back_count++;
        back_memory[back_count] = back_word[i];
      end

      front_count++;
      front_memory[front_count] = marker_word(number);
      back_count++;
      back_memory[back_count] = marker_word(number);
      expect_count++;
      expect_memory[expect_count] = trailer_word(number, points, 1'b0);
    end
    parse_case();
  endtask

  // Expected output
  // A frame with either set may also leave unmatched, and one with
  // any_points set is checked by its trailer's number alone
  typedef struct {
    int first;
    int count;
    logic [31:0] trailer;
    bit either;
    bit any_points;
  } frame_t;

  frame_t expected_frames [$];
  logic [31:0] expected_points [$];
  logic [31:0] expected_registers [$];
  int point_pool [logic [31:0]];
  int pool_left = 0;
  bit head_open = 1'b0;
  bit checking = 1'b1;
  logic [31:0] south_mask = 32'hFFFFFFFF;
  longint south_words = 0;
  longint frames_checked = 0;
  realtime trailer_at = 0.0;

  function automatic void clear_expectations();
    expected_frames.delete();
    expected_points.delete();
    expected_registers.delete();
    point_pool.delete();
    pool_left = 0;
    head_open = 1'b0;
  endfunction

  function automatic void expect_case_frame(int frame, bit either = 1'b0, bit any_points = 1'b0);
    frame_t entry;
    entry.first = expected_points.size();
    entry.count = frame_points[frame];
    entry.trailer = frame_trailer[frame];
    entry.either = either || any_points;
    entry.any_points = any_points;
    for (int i = 0; i < frame_points[frame]; i++) expected_points.push_back(case_points[frame_first[frame] + i]);
    expected_frames.push_back(entry);
  endfunction

  function automatic void expect_trailer_only(logic [31:0] trailer);
    frame_t entry;
    entry.first = expected_points.size();
    entry.count = 0;
    entry.trailer = trailer;
    entry.either = 1'b0;
    entry.any_points = 1'b0;
    expected_frames.push_back(entry);
  endfunction

  function automatic void open_head();
    point_pool.delete();
    for (int i = 0; i < expected_frames[0].count; i++) begin
      logic [31:0] point;
      point = expected_points[expected_frames[0].first + i] & south_mask;
      if (point_pool.exists(point)) point_pool[point]++;
      else point_pool[point] = 1;
    end
    pool_left = expected_frames[0].count;
    head_open = 1'b1;
  endfunction

  function automatic void check_word(logic [31:0] south_word);
    logic [31:0] word;
    south_words++;
    if (!checking) return;
    word = south_word & south_mask;
    if (word[31:30] == 2'b11) begin
      if (expected_registers.size() == 0) begin
        fail($sformatf("register word %h not expected", word));
      end else begin
        logic [31:0] wanted;
        wanted = expected_registers.pop_front() & south_mask;
        if (wanted[23:0] == {8'h0F, LANES_ANY} && word[31:16] === wanted[31:16] && !$isunknown(word[15:0])
            && word[15:0] != 16'h0 && ((word[15:0] + 16'h1) & word[15:0]) == 16'h0)
          wanted = word;
        if (word !== wanted) fail($sformatf("register word %h, expected %h", word, wanted));
      end
    end else if (expected_frames.size() == 0) begin
      fail($sformatf("%s %h not expected", word[31] ? "trailer" : "point", word));
    end else begin
      if (!head_open) open_head();
      if (word[31]) begin
        logic [31:0] wanted;
        logic [31:0] unmatched;
        wanted = expected_frames[0].trailer & south_mask;
        unmatched = trailer_word(wanted[15:0], 0, 1'b1) & south_mask;
        if (expected_frames[0].any_points) begin
          if (word[31:30] !== 2'b10 || word[15:0] !== wanted[15:0])
            fail($sformatf("trailer %h, expected a trailer of frame %h", word, wanted[15:0]));
        end else if (expected_frames[0].either && word === unmatched) begin
          if (pool_left != expected_frames[0].count)
            fail($sformatf("unmatched trailer %h came after %0d points", word, expected_frames[0].count - pool_left));
        end else begin
          if (word !== wanted)
            fail($sformatf("trailer %h, expected %h%s", word, wanted, expected_frames[0].either ? $sformatf(" or %h", unmatched) : ""));
          if (pool_left > 0)
            fail($sformatf("trailer %h came before %0d of its points", word, pool_left));
        end
        void'(expected_frames.pop_front());
        head_open = 1'b0;
        frames_checked++;
        trailer_at = $realtime;
      end else if (expected_frames[0].any_points) begin
        // points of another event may come, so they are not checked
      end else if (point_pool.exists(word) && point_pool[word] > 0) begin
        point_pool[word]--;
        pool_left--;
      end else begin
        fail($sformatf("point %h not expected before trailer %h", word, expected_frames[0].trailer));
      end
    end
  endfunction

  function automatic bit expectations_met();
    return expected_frames.size() == 0 && expected_registers.size() == 0;
  endfunction

  // South port
  //
  // A beat seen at edge m was launched at m-1, and the chip may start a word
  // at m-1 only if its copy of sp_throttle, taken at m-2, was low.
  bit monitor_on = 1'b0;
  bit south_phase = 1'b0;
  logic [15:0] south_high = 16'h0;
  logic throttle_before = 1'b0;
  logic throttle_last = 1'b0;
  int south_throttle_percent = 0;

  always @(posedge clk_io) begin
    if (!rst_n || !monitor_on) begin
      south_phase = 1'b0;
    end else if (south_phase) begin
      if (sp_valid !== 1'b1) fail("sp_valid fell between the two beats of a word");
      south_phase = 1'b0;
      check_word({south_high, sp_data});
    end else if (sp_valid === 1'b1) begin
      if (throttle_before) fail("word started while the chip's copy of sp_throttle was high");
      south_high = sp_data;
      south_phase = 1'b1;
    end
    throttle_before = throttle_last;
    throttle_last = sp_throttle;
  end

  // FPGA backpressure
  always begin
    int hold;
    @(posedge clk_io);
    #3;
    if (south_throttle_percent == 0) begin
      sp_throttle = 1'b0;
    end else begin
      sp_throttle = random_below(100) < south_throttle_percent;
      hold = random_below(24);
      repeat (hold) @(posedge clk_io);
    end
  end

  // Ports while rst_n is low
  realtime reset_fell = 0.0;
  realtime reset_rose = 0.0;

  realtime front_released = 0.0;
  realtime back_released = 0.0;

  always @(negedge fe_throttle) front_released = $realtime;
  always @(negedge be_throttle) back_released = $realtime;

  always @(posedge clk_io) begin
    if (monitor_on && !rst_n && $realtime - reset_fell >= 1.0) begin
      if (fe_throttle !== 1'b1) fail("fe_throttle low while rst_n is low");
      if (be_throttle !== 1'b1) fail("be_throttle low while rst_n is low");
      if (sp_valid !== 1'b0) fail("sp_valid high while rst_n is low");
    end
  end

  // tdo changes on the falling edge of tck
  bit tdo_watch = 1'b0;

  always @(tdo) begin
    if (tdo_watch && rst_n && tck !== 1'b0) fail("tdo changed while tck is high");
  end

  // Clocks, with unrelated phases. Each stops low while clocks_held is set.
  bit clocks_held = 1'b0;

  task automatic start_clocks();
    real core_phase;
    real io_phase;
    real tck_phase;
    core_phase = core_period * random_below(1000) / 1000.0;
    io_phase = io_period * random_below(1000) / 1000.0;
    tck_phase = tck_period * random_below(1000) / 1000.0;
    clocks_held = 1'b0;
    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) if (!clocks_held || clk_core) clk_core = ~clk_core;
      end
      begin
        #(io_phase);
        forever #(io_period / 2.0) if (!clocks_held || clk_io) clk_io = ~clk_io;
      end
      begin
        #(tck_phase);
        forever #(tck_period / 2.0) if (!clocks_held || tck) tck = ~tck;
      end
    join_none
  endtask

  // Traffic control
  task automatic stop_traffic();
    west.clear();
    east.clear();
    clear_expectations();
  endtask

  // Both throttles must fall within RELEASE_NS of rst_n rising
  task automatic wait_released();
    realtime limit;
    realtime last;
    limit = reset_rose + RELEASE_NS;
    while ((fe_throttle !== 1'b0 || be_throttle !== 1'b0) && $realtime < limit + 100.0) @(posedge clk_io);
    last = front_released > back_released ? front_released : back_released;
    if (fe_throttle !== 1'b0 || be_throttle !== 1'b0 || last > limit + 0.01)
      fail($sformatf("throttles fe %b be %b, released %.1f ns after rst_n rose, %.1f ns allowed",
                      fe_throttle, be_throttle, last - reset_rose, RELEASE_NS));
  endtask

  // rst_n pulse of the given length; traffic and expectations are dropped
  task automatic pulse_reset(realtime length);
    reset_fell = $realtime;
    rst_n = 1'b0;
    stop_traffic();
    #(length);
    stop_traffic();
    reset_rose = $realtime;
    rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  // The TAP leaves rst_n in Test-Logic-Reset, so one tms low edge takes it
  // to Run-Test/Idle, where every JTAG task starts
  task automatic reset_chip(realtime length);
    bit unused;
    pulse_reset(length);
    wait_released();
    repeat (2) @(posedge tck);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // rst_n while every clock is stopped low, with test_mode set or cleared
  // before it. Every register has an asynchronous reset, so none may keep its
  // state. In test mode the pad reset reaches the registers directly and is
  // released without a clock edge. The release is timed from the restart.
  task automatic reset_clocks_stopped(realtime length, bit test);
    bit unused;
    clocks_held = 1'b1;
    #(tck_period);
    test_mode = test;
    south_mask = test ? TEST_MODE_MASK : 32'hFFFFFFFF;
    pulse_reset(length);
    #(5.0);
    clocks_held = 1'b0;
    reset_rose = $realtime;
    wait_released();
    repeat (2) @(posedge tck);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic wait_done(real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ((!expectations_met() || !west.idle() || !east.idle()) && $realtime < limit) @(posedge clk_io);
    if (!west.idle() || !east.idle())
      fail($sformatf("sources still hold %0d front and %0d back words after %.0f us",
                      west.words.size(), east.words.size(), limit_us));
    if (!expectations_met())
      fail($sformatf("%0d frames (next trailer %h) and %0d register words missing after %.0f us",
                      expected_frames.size(), expected_frames.size() > 0 ? expected_frames[0].trailer : 32'h0,
                      expected_registers.size(), limit_us));
    repeat (8) @(posedge clk_io);
  endtask

  task automatic wait_sent(real limit_us = 400.0);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ((!west.idle() || !east.idle()) && $realtime < limit) @(posedge clk_io);
    if (!west.idle() || !east.idle())
      fail($sformatf("sources still hold %0d front and %0d back words after %.0f us",
                     west.words.size(), east.words.size(), limit_us));
  endtask

  // Whole case as it stands
  task automatic play_case();
    for (int index = 1; index <= front_count; index++) west.words.push_back(front_memory[index]);
    for (int index = 1; index <= back_count; index++) east.words.push_back(back_memory[index]);
    for (int frame = 0; frame < frame_trailer.size(); frame++) expect_case_frame(frame);
    foreach (case_registers[index]) expected_registers.push_back(case_registers[index]);
  endtask

  function automatic int front_start(int frame);
    return frame == 0 ? 1 : front_marker_at[frame - 1] + 1;
  endfunction

  function automatic int back_start(int frame);
    return frame == 0 ? 1 : back_marker_at[frame - 1] + 1;
  endfunction

  // Frames first to last after a reset. The writes of earlier frames go
  // ahead so that the first frame has its own settings. Reads are left out
  // because the counters that they return started again at the reset.
  task automatic play_frames(int first, int last);
    if (first > 0) begin
      for (int index = 1; index < front_start(first); index++)
        if (front_memory[index][31:30] == 2'b10) west.words.push_back(front_memory[index]);
    end
    for (int index = front_start(first); index <= front_marker_at[last]; index++) begin
      if (first == 0 || front_memory[index][31:30] != 2'b11) west.words.push_back(front_memory[index]);
    end
    for (int index = back_start(first); index <= back_marker_at[last]; index++) east.words.push_back(back_memory[index]);
    for (int frame = first; frame <= last; frame++) expect_case_frame(frame);
    if (first == 0) begin
      foreach (read_frame[index]) begin
        if (read_frame[index] <= last) expected_registers.push_back(case_registers[index]);
      end
    end
  endtask

  // Front clusters of a frame without its marker
  task automatic play_front_body(int frame);
    for (int index = front_start(frame); index < front_marker_at[frame]; index++) west.words.push_back(front_memory[index]);
  endtask

  task automatic play_back_body(int frame);
    for (int index = back_start(frame); index < back_marker_at[frame]; index++) east.words.push_back(back_memory[index]);
  endtask

  task automatic read_register(int address, int value);
    west.words.push_back(read_word(address));
    expected_registers.push_back(register_word(address, value));
  endtask

  // JTAG
  task automatic jtag_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_idle(int cycles);
    bit unused;
    repeat (cycles) jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_reset();
    bit unused;
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift, Exit1 and Update back to Run-Test/Idle
  task automatic jtag_shift(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;
    data_out = 32'h0;
    jtag_clock(1'b1, 1'b0, bit_out);
    if (instruction) jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, bit_out);
    if (bit_out !== 1'b1) fail("tdo driven in Exit1");
    jtag_clock(1'b0, 1'b0, bit_out);
    if (bit_out !== 1'b1) fail("tdo driven in Update");
    jtag_idle(1);
  endtask

  task automatic jtag_instruction(logic [3:0] code);
    logic [31:0] captured;
    jtag_shift(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic jtag_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    jtag_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic check_idcode(string when);
    logic [31:0] code;
    jtag_data(32, 32'h0, code);
    if (code !== IDCODE) fail($sformatf("IDCODE %h %s, expected %h", code, when, IDCODE));
  endtask

  task automatic read_bist_status(output logic [15:0] status);
    logic [31:0] shifted;
    jtag_data(16, 32'h0, shifted);
    status = shifted[15:0];
  endtask

  // Runs

  task automatic run_case(string name, real limit_us);
    load_case(name);
    reset_chip(200.0);
    play_case();
    wait_done(limit_us);
  endtask

  task automatic run_smoke();
    run_case("smoke", 200.0);
    make_synthetic(4, 40, 16'h0010);
    reset_chip(200.0);
    play_case();
    wait_done(200.0);
  endtask

  // Input words per microsecond on the slower port, each over its own span
  task automatic report_rate(string figure);
    real front_rate;
    real back_rate;
    front_rate = west.rate(io_period);
    back_rate = east.rate(io_period);
    $display("%t %0d front words at %.3f and %0d back words at %.3f per us", $realtime,
             west.words_sent, front_rate, east.words_sent, back_rate);
    $display("FIGURE %s %.3f", figure, front_rate < back_rate ? front_rate : back_rate);
  endtask

  task automatic run_workload(string name, string figure);
    load_case(name);
    reset_chip(200.0);
    west.clear_counts();
    east.clear_counts();
    play_case();
    wait_sent();
    report_rate(figure);
    wait_done(100.0);
  endtask

  task automatic run_markers();
    run_case("markers", 300.0);

    // reset after the front marker and ahead of the back one
    make_synthetic(6, 30, 16'hFFFD);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(100.0);
    play_front_body(3);
    west.words.push_back(front_memory[front_marker_at[3]]);
    play_back_body(3);
    wait_sent();
    repeat (40) @(posedge clk_core);
    reset_chip(50.0);
    east.words.push_back(back_memory[back_marker_at[3]]);
    play_frames(4, 5);
    wait_sent();
    repeat (40) @(posedge clk_core);
    read_register(8'h16, 0);
    read_register(8'h17, 1);
    wait_done(100.0);

    // reset after the back marker and ahead of the front one
    make_synthetic(6, 30, 16'h0200);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(100.0);
    play_front_body(3);
    play_back_body(3);
    east.words.push_back(back_memory[back_marker_at[3]]);
    wait_sent();
    repeat (40) @(posedge clk_core);
    reset_chip(50.0);
    west.words.push_back(front_memory[front_marker_at[3]]);
    expect_trailer_only(trailer_word(16'h0203, 0, 1'b1));
    play_frames(4, 5);
    wait_sent();
    repeat (40) @(posedge clk_core);
    read_register(8'h16, 1);
    read_register(8'h17, 0);
    read_register(8'h1A, 16'h0205);
    read_register(8'h1B, 16'h0205);
    wait_done(100.0);

    // Frame 1 waits for its back side while six discarded frames queue their trailers
    // behind it. The south port is held too, so the queue and both slots fill.
    load_case("trailers");
    reset_chip(200.0);
    south_throttle_percent = 100;
    east.enabled = 1'b0;
    play_case();
    repeat (2000) @(posedge clk_io);
    east.enabled = 1'b1;
    repeat (2000) @(posedge clk_io);
    south_throttle_percent = 0;
    wait_done(300.0);

    // The same with frame 1 waiting in slot 1, after an empty frame 0 has
    // passed through slot 0, so the discarded frames take slot 0
    reset_chip(200.0);
    west.words.push_back(marker_word(0));
    east.words.push_back(marker_word(0));
    expect_trailer_only(trailer_word(0, 0, 1'b0));
    wait_done(20.0);
    south_throttle_percent = 100;
    east.enabled = 1'b0;
    play_case();
    repeat (2000) @(posedge clk_io);
    east.enabled = 1'b1;
    repeat (2000) @(posedge clk_io);
    south_throttle_percent = 0;
    wait_done(300.0);

    // back frames 12 and 13 are freed by the front side's passed number
    run_case("passed", 300.0);
    read_facts("passed");
    read_register(8'h16, fact("front_frames_unmatched"));
    read_register(8'h17, fact("back_frames_unmatched"));
    read_register(8'h1A, fact("front_passed"));
    read_register(8'h1B, fact("back_passed"));
    wait_done(100.0);

    // The same with back frames 12 to 15 held until the front side has
    // accepted marker 15, so 12 and 13 close long after the passed number moved
    reset_chip(200.0);
    for (int index = 1; index <= front_count; index++) west.words.push_back(front_memory[index]);
    for (int index = 1; index <= back_marker_at[1]; index++) east.words.push_back(back_memory[index]);
    for (int frame = 0; frame < frame_trailer.size(); frame++) expect_case_frame(frame);
    wait_sent();
    repeat (400) @(posedge clk_core);
    for (int index = back_marker_at[1] + 1; index <= back_count; index++) east.words.push_back(back_memory[index]);
    read_register(8'h16, fact("front_frames_unmatched"));
    read_register(8'h17, fact("back_frames_unmatched"));
    wait_done(100.0);

    run_pairing();
  endtask

  // Frame pairing across discarded runs, restarts and half-range numbers
  //
  // Each part starts from rst_n and sends its steps once the chip has gone
  // quiet, so that the result does not rest on port skew.
  task automatic wait_quiet();
    wait_sent(50.0);
    repeat (200) @(posedge clk_core);
  endtask

  // A frame of a few clusters that no frame of the other side pairs with
  task automatic send_frame(bit back, int number, int clusters);
    for (int i = 0; i < clusters; i++) begin
      logic [31:0] word;
      word = cluster_word(4 * (40 + 300 * i) + back, 60 + 20 * i, 20 + 90 * i);
      if (back) east.words.push_back(word);
      else west.words.push_back(word);
    end
    if (back) east.words.push_back(marker_word(number));
    else west.words.push_back(marker_word(number));
  endtask

  function automatic logic [31:0] unmatched_trailer(int number);
    return trailer_word(number & 16'hFFFF, 0, 1'b1);
  endfunction

  // Front frame 1001 is held behind discarded frame 1000, and a run of
  // discarded frames follows it before the accepted marker. The held frame
  // must be freed however long the run is, and the accepted frame then
  // waits for the back side, which reaches it through empty frames.
  task automatic check_held_front(int discarded [$], int accepted);
    $display("%t pairing: front frame 1001 held, then %0d discarded frames and frame %0d", $realtime,
             discarded.size(), accepted);
    make_synthetic(3, 3, 1);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(50.0);

    // 1000 discarded, 1001 held
    send_frame(1'b0, 1000, 3);
    send_frame(1'b0, 1001, 3);
    expect_trailer_only(unmatched_trailer(1000));
    wait_done(50.0);
    wait_quiet();

    // discarded run, then the accepted frame
    make_synthetic(1, 4, accepted);
    expect_trailer_only(unmatched_trailer(1001));
    foreach (discarded[i]) begin
      send_frame(1'b0, discarded[i], 2);
      expect_trailer_only(unmatched_trailer(discarded[i]));
    end
    play_front_body(0);
    west.words.push_back(front_memory[front_marker_at[0]]);
    wait_done(50.0);
    wait_quiet();

    // the front writer goes on
    read_register(8'h14, 1 + discarded.size());
    read_register(8'h16, 2 + discarded.size());
    read_register(8'h1A, accepted);
    read_register(8'h1B, 3);
    wait_done(50.0);

    // the back side reaches the accepted frame
    for (int number = 4; number < accepted; number++) east.words.push_back(marker_word(number));
    play_back_body(0);
    east.words.push_back(back_memory[back_marker_at[0]]);
    expect_case_frame(0);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h17, accepted - 4);
    read_register(8'h1B, accepted);
    wait_done(50.0);
  endtask

  // Frames 100 and 101 of one side are held when both sides start again at
  // 50, the other side first. Its accepted marker 51 is not after its own
  // passed number, so it frees the held frames, and from there every frame
  // of the new numbering up to 55 is freed unmatched by the other side's
  // passed number.
  task automatic check_restart(bit back_held);
    string side;
    side = back_held ? "back" : "front";
    $display("%t pairing: %s frames 100 and 101 held, numbering restarts at 50", $realtime, side);
    make_synthetic(3, 4, 97);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(50.0);

    // 100 and 101 held
    send_frame(back_held, 100, 3);
    send_frame(back_held, 101, 3);
    if (back_held) send_frame(1'b1, 50, 2);
    wait_quiet();

    // restart of the other side
    if (!back_held) begin
      send_frame(1'b1, 50, 2);
      for (int number = 51; number <= 55; number++) send_frame(1'b1, number, 2);
      expect_trailer_only(unmatched_trailer(100));
      expect_trailer_only(unmatched_trailer(101));
      wait_done(50.0);
      wait_quiet();
    end

    for (int number = 50; number <= 55; number++) begin
      send_frame(1'b0, number, 2);
      expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();

    if (back_held) begin
      for (int number = 51; number <= 55; number++) send_frame(1'b1, number, 2);
      wait_quiet();
    end

    // counters and passed numbers

    read_register(8'h14, 1);
    read_register(8'h15, 1);
    read_register(8'h16, back_held ? 6 : 8);
    read_register(8'h17, back_held ? 8 : 6);
    read_register(8'h1A, 55);
    read_register(8'h1B, 55);
    wait_done(50.0);

    // the new numbering pairs again
    make_synthetic(1, 4, 56);
    play_frames(0, 0);
    wait_done(50.0);
  endtask

  // Front frames n to n+3 against back frames 32768 later. The back side
  // counts as the later one, so it has passed every front frame, while the
  // front side has passed none of the back frames and the back writer
  // stalls with two of them held.
  task automatic check_half_apart(int first);
    int back_first;
    back_first = (first + 32768) & 16'hFFFF;
    $display("%t pairing: front frames %h to %h, back frames %h to %h", $realtime, 16'(first), 16'(first + 3),
             16'(back_first), 16'(back_first + 3));
    reset_chip(50.0);

    // first markers, accepted whatever their numbers
    send_frame(1'b0, first, 3);
    send_frame(1'b1, back_first, 3);
    expect_trailer_only(unmatched_trailer(first));
    wait_done(50.0);
    wait_quiet();

    // the back writer stops after the second back frame
    for (int step = 1; step < 4; step++) begin
      send_frame(1'b0, (first + step) & 16'hFFFF, 3);
      send_frame(1'b1, (back_first + step) & 16'hFFFF, 3);
      expect_trailer_only(unmatched_trailer(first + step));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h16, 4);
    read_register(8'h17, 0);
    read_register(8'h1A, (first + 3) & 16'hFFFF);
    read_register(8'h1B, (back_first + 1) & 16'hFFFF);
    wait_done(50.0);
  endtask

  // Front frame 4 is held when the marker of frame 5 arrives corrupted to 1.
  // Unexpected markers free no held frame, so frame 4 still pairs once the
  // back side reaches it, and the corruption costs frames 5 and 6 only.
  task automatic check_corrupted_marker();
    $display("%t pairing: front frame 4 held, marker 5 corrupted to 1", $realtime);
    make_synthetic(7, 6, 1);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(50.0);

    // 4 held
    play_front_body(3);
    west.words.push_back(front_memory[front_marker_at[3]]);
    wait_quiet();

    // 5 closed by 1, then 6
    play_front_body(4);
    west.words.push_back(marker_word(1));
    play_front_body(5);
    west.words.push_back(front_memory[front_marker_at[5]]);
    wait_quiet();

    // Read before frame 7 closes, because 4 and 7 then hold both slots and
    // the writer stalls with the reads behind it. Trailers 1 and 6 are
    // queued behind 4, so 0x16 has not counted them yet.
    read_register(8'h14, 2);
    read_register(8'h16, 0);
    read_register(8'h1A, 4);
    wait_done(50.0);
    wait_quiet();
    play_front_body(6);
    west.words.push_back(front_memory[front_marker_at[6]]);
    wait_quiet();

    // back frames 4 to 7
    for (int frame = 3; frame <= 6; frame++) begin
      play_back_body(frame);
      east.words.push_back(back_memory[back_marker_at[frame]]);
    end
    expect_case_frame(3);
    expect_trailer_only(unmatched_trailer(1));
    expect_trailer_only(unmatched_trailer(6));
    expect_case_frame(6);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 2);
    read_register(8'h15, 0);
    read_register(8'h16, 2);
    read_register(8'h17, 2);
    read_register(8'h1A, 7);
    read_register(8'h1B, 7);
    wait_done(50.0);
  endtask

  // The first front marker after rst_n is 131 in place of 30. It is
  // accepted and held, discarded frame 31 queues behind it, and accepted
  // marker 32 frees it. The back side stands at 29 from the start, so
  // nothing here rests on the skew between the ports.
  task automatic check_corrupted_first();
    $display("%t pairing: first front marker 131 in place of 30", $realtime);
    make_synthetic(4, 4, 29);
    reset_chip(50.0);

    // back at 29
    play_back_body(0);
    east.words.push_back(back_memory[back_marker_at[0]]);
    wait_quiet();

    // 131 held, 31 discarded and queued behind it
    play_front_body(1);
    west.words.push_back(marker_word(131));
    wait_quiet();
    play_front_body(2);
    west.words.push_back(front_memory[front_marker_at[2]]);
    wait_quiet();
    read_register(8'h14, 1);
    read_register(8'h16, 0);
    read_register(8'h17, 1);
    read_register(8'h1A, 131);
    wait_done(50.0);

    // 32 frees 131 and waits
    play_front_body(3);
    west.words.push_back(front_memory[front_marker_at[3]]);
    expect_trailer_only(unmatched_trailer(131));
    expect_trailer_only(unmatched_trailer(31));
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 1);
    read_register(8'h16, 2);
    read_register(8'h1A, 32);
    wait_done(50.0);

    // the back side reaches 32
    for (int frame = 1; frame <= 3; frame++) begin
      play_back_body(frame);
      east.words.push_back(back_memory[back_marker_at[frame]]);
    end
    expect_case_frame(3);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h15, 0);
    read_register(8'h16, 2);
    read_register(8'h17, 3);
    read_register(8'h1B, 32);
    wait_done(50.0);
  endtask

  // Frames 100 to 103 of one side are sent together while the other side
  // has passed 99, so 100 and 101 are held and 102 and 103 wait behind the
  // stalled writer. The other side's restart at 51 frees 100 and 101, and
  // leaves this side owing a restart, so the writer frees 102 and 103 at
  // their markers and goes on to this side's own restart.
  task automatic check_restart_behind(bit back_held);
    string side;
    side = back_held ? "back" : "front";
    $display("%t pairing: %s frames 100 to 103 behind a stalled writer, numbering restarts at 50", $realtime, side);
    make_synthetic(3, 4, 97);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(50.0);

    // 100 and 101 held, 102 and 103 in the FIFO
    for (int number = 100; number <= 103; number++) send_frame(back_held, number, 3);
    wait_quiet();

    // restart of the other side
    for (int number = 50; number <= 55; number++) begin
      send_frame(!back_held, number, 2);
      if (back_held) expect_trailer_only(unmatched_trailer(number));
    end
    if (!back_held) begin
      for (int number = 100; number <= 103; number++) expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, back_held ? 1 : 0);
    read_register(8'h15, back_held ? 0 : 1);
    read_register(8'h16, back_held ? 6 : 4);
    read_register(8'h17, back_held ? 4 : 6);
    read_register(8'h1A, back_held ? 55 : 103);
    read_register(8'h1B, back_held ? 103 : 55);
    wait_done(50.0);

    // restart of this side
    for (int number = 50; number <= 55; number++) begin
      send_frame(back_held, number, 2);
      if (!back_held) expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 1);
    read_register(8'h15, 1);
    read_register(8'h16, back_held ? 6 : 10);
    read_register(8'h17, back_held ? 10 : 6);
    read_register(8'h1A, 55);
    read_register(8'h1B, 55);
    wait_done(50.0);

    // the new numbering pairs again
    make_synthetic(1, 4, 56);
    play_frames(0, 0);
    wait_done(50.0);
  endtask

  // Clusters spread evenly over the side's strips, in strip order
  task automatic send_long_frame(bit back, int number, int clusters);
    for (int i = 0; i < clusters; i++) begin
      logic [31:0] word;
      word = cluster_word(4 * (1024 * i / clusters) + back, 60 + 20 * (i % 8), (9 * i) % 1024);
      if (back) east.words.push_back(word);
      else west.words.push_back(word);
    end
    if (back) east.words.push_back(marker_word(number));
    else west.words.push_back(marker_word(number));
  endtask

  // One side goes back twice, at 60 and at 20, while the other side stands
  // at 100, so the other side owes two restarts. Its frames 101 and 102, and
  // 60 to 62 of the middle numbering after its first restart, are freed at
  // their markers, so its writer never stops behind them. After its second
  // restart at 20 both sides pair again from 23 on.
  task automatic check_double_restart(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: %s numbering goes back twice before the other side's first restart", $realtime, side);
    make_synthetic(4, 4, 97);
    reset_chip(50.0);
    play_frames(0, 3);
    wait_done(50.0);
    wait_quiet();

    // 59 and 19 unexpected, 60 and 20 go back
    numbers = '{59, 60, 61, 62, 19, 20, 21, 22};
    foreach (numbers[i]) begin
      send_frame(back_first, numbers[i], 4);
      if (!back_first) expect_trailer_only(unmatched_trailer(numbers[i]));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, back_first ? 0 : 2);
    read_register(8'h15, back_first ? 2 : 0);
    read_register(8'h16, back_first ? 0 : 8);
    read_register(8'h17, back_first ? 8 : 0);
    read_register(8'h1A, back_first ? 100 : 22);
    read_register(8'h1B, back_first ? 22 : 100);
    wait_done(50.0);

    // the other side, two restarts behind
    numbers.push_front(102);
    numbers.push_front(101);
    foreach (numbers[i]) begin
      send_frame(!back_first, numbers[i], 4);
      if (back_first) expect_trailer_only(unmatched_trailer(numbers[i]));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 2);
    read_register(8'h15, 2);
    read_register(8'h16, back_first ? 10 : 8);
    read_register(8'h17, back_first ? 8 : 10);
    read_register(8'h1A, 22);
    read_register(8'h1B, 22);
    wait_done(50.0);

    // one numbering, both sides together
    make_synthetic(18, 4, 23);
    play_frames(0, 17);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h16, back_first ? 10 : 8);
    read_register(8'h17, back_first ? 8 : 10);
    read_register(8'h1A, 40);
    read_register(8'h1B, 40);
    wait_done(50.0);
  endtask

  // Frames 100 and 101 of one side are held while the other side stands at
  // 99, frame 102 of 500 clusters fills the FIFO behind the stalled writer,
  // and 103 follows. 2,000 clk_io cycles later the other side goes back to 98
  // and counts on to 103 long before the writer is through 102. Marker 98
  // frees 100 and 101 and leaves this side owing a restart, so its 102 and
  // 103 are freed at their markers and never meet the new 102 and 103. This
  // side's own restart at 98 then brings both sides into one numbering.
  task automatic check_near_restart(bit back_held);
    string side;
    side = back_held ? "back" : "front";
    $display("%t pairing: %s frames 100 to 103 behind a slow writer, numbering restarts at 98", $realtime, side);
    make_synthetic(3, 4, 97);
    reset_chip(50.0);
    play_frames(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 100 and 101 held, 102 and 103 behind the writer
    send_frame(back_held, 100, 4);
    send_frame(back_held, 101, 4);
    send_long_frame(back_held, 102, 500);
    send_frame(back_held, 103, 4);
    repeat (2000) @(posedge clk_io);

    // restart of the other side
    for (int number = 97; number <= 103; number++) begin
      send_frame(!back_held, number, 4);
      if (back_held) expect_trailer_only(unmatched_trailer(number));
    end
    if (!back_held) begin
      for (int number = 100; number <= 103; number++) expect_trailer_only(unmatched_trailer(number));
    end

    // the other side is at 103 before this side's marker 102 is sent
    repeat (200) @(posedge clk_io);
    if (back_held ? !west.idle() || east.words.size() <= 5 : !east.idle() || west.words.size() <= 5)
      fail($sformatf("%s marker 102 went out before the other side had sent 103, %0d words left", side,
                     back_held ? east.words.size() : west.words.size()));
    wait_done(100.0);
    wait_quiet();
    read_register(8'h14, back_held ? 1 : 0);
    read_register(8'h15, back_held ? 0 : 1);
    read_register(8'h16, back_held ? 7 : 4);
    read_register(8'h17, back_held ? 4 : 7);
    read_register(8'h1A, 103);
    read_register(8'h1B, 103);
    wait_done(50.0);

    // restart of this side
    for (int number = 97; number <= 103; number++) begin
      send_frame(back_held, number, 4);
      if (!back_held) expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 1);
    read_register(8'h15, 1);
    read_register(8'h16, back_held ? 7 : 11);
    read_register(8'h17, back_held ? 11 : 7);
    wait_done(50.0);

    // one numbering again
    make_synthetic(3, 4, 104);
    play_frames(0, 2);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h1A, 106);
    read_register(8'h1B, 106);
    wait_done(50.0);
  endtask

  // From rst_n the other side sends frames 30 to 40, and its writer waits
  // with 30 and 31 held until this side's first marker, 131 in place of 30,
  // lets it pass them. Markers 31 (unexpected) and 32 (accepted, not after
  // 131) then free 131. A restart at a side's second accepted marker sets no
  // count, so 33 to 40 are freed by the other side's passed number alone and
  // both sides pair from 41 on.
  task automatic check_corrupted_first_ahead(bit back_corrupted);
    string side;
    side = back_corrupted ? "back" : "front";
    $display("%t pairing: first %s marker 131 in place of 30, the other side ahead at 40", $realtime, side);
    reset_chip(50.0);

    // 30 and 31 held, 32 to 40 behind the writer
    for (int number = 30; number <= 40; number++) send_frame(!back_corrupted, number, 4);
    wait_quiet();
    if (!back_corrupted) begin
      read_register(8'h17, 0);
      read_register(8'h1A, 0);
      read_register(8'h1B, 31);
      wait_done(50.0);
    end

    // 131 lets the other side through
    send_frame(back_corrupted, 131, 4);
    if (back_corrupted) begin
      for (int number = 30; number <= 40; number++) expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h16, back_corrupted ? 11 : 0);
    read_register(8'h17, back_corrupted ? 0 : 11);
    read_register(8'h1A, back_corrupted ? 40 : 131);
    read_register(8'h1B, back_corrupted ? 131 : 40);
    wait_done(50.0);

    // 31 unexpected, 32 frees 131, 33 to 40 passed
    if (!back_corrupted) begin
      expect_trailer_only(unmatched_trailer(131));
      expect_trailer_only(unmatched_trailer(31));
    end
    send_frame(back_corrupted, 31, 4);
    for (int number = 32; number <= 40; number++) begin
      send_frame(back_corrupted, number, 4);
      if (!back_corrupted) expect_trailer_only(unmatched_trailer(number));
    end
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, back_corrupted ? 0 : 1);
    read_register(8'h15, back_corrupted ? 1 : 0);
    read_register(8'h16, 11);
    read_register(8'h17, 11);
    read_register(8'h1A, 40);
    read_register(8'h1B, 40);
    wait_done(50.0);

    // both sides from 41
    make_synthetic(5, 4, 41);
    play_frames(0, 4);
    wait_done(50.0);
    wait_quiet();
    read_register(8'h1A, 45);
    read_register(8'h1B, 45);
    wait_done(50.0);
  endtask

  // Frames of events under the given marker numbers, four clusters a side
  // each and each with its own points, so that a frame matched with a frame
  // of another event shows in its points
  task automatic make_events(int numbers [$]);
    make_synthetic(numbers.size(), 4, 0, 1'b1);
    foreach (numbers[e]) begin
      front_memory[front_marker_at[e]] = marker_word(numbers[e]);
      back_memory[back_marker_at[e]] = marker_word(numbers[e]);
      frame_trailer[e] = {frame_trailer[e][31:16], 16'(numbers[e])};
    end
  endtask

  task automatic send_event(bit back, int e, bit marker_lost = 1'b0);
    if (back) begin
      play_back_body(e);
      if (!marker_lost) east.words.push_back(back_memory[back_marker_at[e]]);
    end else begin
      play_front_body(e);
      if (!marker_lost) west.words.push_back(front_memory[front_marker_at[e]]);
    end
  endtask

  task automatic send_events(bit back, int first, int last);
    for (int e = first; e <= last; e++) send_event(back, e);
  endtask

  task automatic send_both(int first, int last);
    send_events(1'b0, first, last);
    send_events(1'b1, first, last);
  endtask

  task automatic expect_events(int first, int last, bit either = 1'b0, bit any_points = 1'b0);
    for (int e = first; e <= last; e++) expect_case_frame(e, either, any_points);
  endtask

  function automatic void expect_unmatched(int e);
    expect_trailer_only(unmatched_trailer(frame_trailer[e][15:0]));
  endfunction

  // Both sides stand at 99 and go back once, with markers 100, 99
  // (unexpected), 100 and 101, one side 3,000 clk_io cycles after the other.
  // The later side's frame 100 of the old numbering could only meet a frame
  // of the new one, so it is freed, and the earlier side's is freed by its
  // own restart. The earlier side's frame 100 of the new numbering then has
  // no partner either. The later side's restart pays its count and answers
  // the earlier side's, so the earlier side's held frame 101 is kept and
  // the sides pair again from 101 on.
  task automatic check_restart_one_ahead(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 100, the %s side first", $realtime, side);
    numbers = '{97, 98, 99, 100, 99, 100, 101};
    for (int number = 102; number <= 121; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 100, 99 unexpected, 100 and 101 on each side
    expect_unmatched(3);
    expect_unmatched(4);
    expect_unmatched(5);
    expect_events(6, 6);
    send_events(back_first, 3, 6);
    repeat (3000) @(posedge clk_io);
    send_events(!back_first, 3, 6);
    wait_quiet();

    // one numbering
    send_both(7, 26);
    expect_events(7, 26);
    wait_done(100.0);
  endtask

  // Both sides pair frame 100, their first after rst_n, and then go back
  // with markers 59 (unexpected) and 60, one side right away and the other
  // after its own frames 101 and 102. The second of these sides frees its
  // 101 and 102, since the other side has left that numbering, and frames
  // pair again from 63 on. Front frames 60 to 62 are checked only against
  // points of another event, since no rule decides whether the back frames
  // of those numbers are still held when the front side reaches them.
  task automatic check_restart_second_marker(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 60 at their second accepted marker, the %s side first",
             $realtime, side);
    numbers = '{100, 101, 102, 59};
    for (int number = 60; number <= 130; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 0);
    expect_events(0, 0);
    wait_done(50.0);
    wait_quiet();

    // 59 unexpected and 60 to 62, the later side after 101 and 102
    if (back_first) begin
      expect_unmatched(1);
      expect_unmatched(2);
    end
    expect_unmatched(3);
    expect_events(4, 6, 1'b1);
    send_events(back_first, 3, 6);
    wait_quiet();
    send_events(!back_first, 1, 6);
    wait_quiet();

    // one numbering
    send_both(7, 54);
    expect_events(7, 54);
    wait_done(100.0);
    wait_quiet();
    send_both(55, 74);
    expect_events(55, 74);
    wait_done(100.0);
  endtask

  // Both sides stand at 99 and go back twice, to 100 and to 50, one side
  // right away and the other after its frames 101 and 102 of the middle
  // numbering. The first side's two restarts leave the other side owing
  // two, so its frames 100 of the old numbering and 100 to 102 of the middle
  // one are freed at their markers, and frames pair again from 51 on. Front
  // frame 50 is checked only against points of another event, since no
  // rule decides whether it meets the back frame 50.
  task automatic check_two_restarts(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 100 and to 50, the %s side first", $realtime, side);
    numbers = '{97, 98, 99, 100, 99, 100, 101, 102, 49};
    for (int number = 50; number <= 130; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 100, 99 unexpected, 100, 49 unexpected and 50, the later side with
    // 101 and 102 before 49
    for (int e = 3; e <= 8; e++) begin
      if (back_first || e < 6 || e > 7) expect_unmatched(e);
    end
    expect_events(9, 9, 1'b1);
    for (int e = 3; e <= 9; e++) begin
      if (e < 6 || e > 7) send_event(back_first, e);
    end
    wait_quiet();
    send_events(!back_first, 3, 9);
    wait_quiet();

    // one numbering
    send_both(10, 69);
    expect_events(10, 69);
    wait_done(100.0);
    wait_quiet();
    send_both(70, 89);
    expect_events(70, 89);
    wait_done(100.0);
  endtask

  // Both sides stand at 100 and go back twice, to 60 and to 20, but the
  // first side's markers 60 to 62 are lost on the link, so it is seen to go
  // back once. The other side follows after its frames 101 and 102. Once
  // both sides count on together from 19, frames pair again, here from 63
  // on. The back frames 60 to 62 of the middle numbering cannot be told from
  // those of the newest one, so a front frame 60 to 62 that either could meet
  // is checked by its trailer's number alone. The other front frames up to
  // 62 are checked only against points of another event, since no rule
  // decides whether the back frames of their numbers are still held.
  task automatic check_hidden_restart(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 60 and to 20, the %s side first with markers 60 to 62 lost",
             $realtime, side);
    numbers = '{97, 98, 99, 100, 101, 102, 59, 60, 61, 62};
    for (int number = 19; number <= 130; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 3);
    expect_events(0, 3);
    wait_done(50.0);
    wait_quiet();

    // 59 and 19 unexpected, then 20 to 22
    if (back_first) expect_events(4, 5, 1'b1);
    expect_unmatched(6);
    if (back_first) expect_events(7, 9, 1'b1, 1'b1);
    expect_unmatched(10);
    expect_events(11, 13, 1'b1);
    send_event(back_first, 6);
    for (int e = 7; e <= 9; e++) send_event(back_first, e, 1'b1);
    send_events(back_first, 10, 13);
    wait_quiet();
    send_events(!back_first, 4, 13);
    wait_quiet();

    // one numbering, from 63 on paired
    send_both(14, 101);
    expect_events(14, 50, 1'b1);
    expect_events(51, 53, 1'b1, !back_first);
    expect_events(54, 101);
    wait_done(100.0);
    wait_quiet();
    send_both(102, 121);
    expect_events(102, 121);
    wait_done(100.0);
  endtask

  // Both sides stand at 99 and go back once, with markers 100, 99
  // (unexpected), 100 and 101, but 3,000 clk_io cycles later the other
  // side's first marker 100 is lost, so its restart is not seen. The lost
  // marker costs that side's frames 100 and 99, and frames 100 and 101 of the
  // new numbering pair again.
  task automatic check_lost_restart_marker(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "front" : "back";
    $display("%t pairing: both sides go back from 100 to 100, the %s side's first marker 100 lost", $realtime, side);
    numbers = '{97, 98, 99, 100, 99, 100, 101};
    for (int number = 102; number <= 121; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 100, 99 unexpected, 100 and 101, the later side's first 100 lost
    if (!back_first) expect_unmatched(3);
    expect_unmatched(4);
    expect_events(5, 6);
    send_events(back_first, 3, 6);
    repeat (3000) @(posedge clk_io);
    send_event(!back_first, 3, 1'b1);
    send_events(!back_first, 4, 6);
    wait_quiet();

    send_both(7, 26);
    expect_events(7, 26);
    wait_done(100.0);
  endtask

  // Front frames 1 to 3 are paired, and then one side's markers of frames 4
  // and 5 arrive corrupted to 1000 and 1001. 1000 is unexpected, 1001 skips
  // ahead and the side keeps 3, 6 is unexpected, and 7 comes back after 3.
  // Marker 7 is a return and no restart, so it frees frame 1001 and leaves
  // no count on the other side, and frames pair from 7 on.
  task automatic check_corrupted_pair(bit back_corrupted);
    int numbers [$];
    string side;
    side = back_corrupted ? "back" : "front";
    $display("%t pairing: %s markers 4 and 5 corrupted to 1000 and 1001, then 6 and 7", $realtime, side);
    for (int number = 1; number <= 40; number++) numbers.push_back(number);
    make_events(numbers);
    if (back_corrupted) begin
      back_memory[back_marker_at[3]] = marker_word(1000);
      back_memory[back_marker_at[4]] = marker_word(1001);
    end else begin
      front_memory[front_marker_at[3]] = marker_word(1000);
      front_memory[front_marker_at[4]] = marker_word(1001);
    end
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 1000 unexpected, 1001 skips, 6 unexpected, 7 returns
    send_events(back_corrupted, 3, 6);
    if (!back_corrupted) begin
      expect_trailer_only(unmatched_trailer(1000));
      expect_trailer_only(unmatched_trailer(1001));
      expect_unmatched(5);
    end
    wait_done(50.0);
    wait_quiet();

    // frames 4 to 7 of the other side
    if (back_corrupted) begin
      for (int e = 3; e <= 5; e++) expect_unmatched(e);
    end
    expect_events(6, 6);
    send_events(!back_corrupted, 3, 6);
    repeat (3000) @(posedge clk_io);

    // one numbering
    send_both(7, 19);
    expect_events(7, 19);
    wait_done(100.0);
    wait_quiet();
    send_both(20, 39);
    expect_events(20, 39);
    wait_done(100.0);
  endtask

  // Both sides stand at 100, and one side goes back to 60 with markers 59
  // (unexpected), 60, 61 and 62. The other side follows with its marker 60
  // lost, so 61 is unexpected too and its restart is seen at 62. The
  // restart keeps the number 60, so it pays the count and answers the first
  // side's. After frames 63 to 70 both sides go back to 60 again, the side
  // of the lost marker 3,000 clk_io cycles ahead. Its restart leaves the
  // other side owing one, which that side's restart pays, and frames pair
  // again from 63 on.
  task automatic check_moved_restart(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 60, the %s side first and the other's marker 60 lost, then again",
             $realtime, side);
    numbers = '{97, 98, 99, 100, 59, 60, 61, 62};
    for (int number = 63; number <= 70; number++) numbers.push_back(number);
    for (int number = 59; number <= 110; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 3);
    expect_events(0, 3);
    wait_done(50.0);
    wait_quiet();

    // 59 unexpected, 60 goes back
    send_events(back_first, 4, 7);
    if (!back_first) begin
      for (int e = 4; e <= 7; e++) expect_unmatched(e);
    end
    wait_done(50.0);
    wait_quiet();

    // 59 and 61 unexpected with 60 lost, 62 goes back
    send_event(!back_first, 4);
    send_event(!back_first, 5, 1'b1);
    send_events(!back_first, 6, 7);
    if (back_first) begin
      expect_unmatched(4);
      expect_unmatched(6);
      expect_unmatched(7);
    end
    wait_done(50.0);
    wait_quiet();

    send_both(8, 15);
    expect_events(8, 15);
    wait_done(50.0);
    wait_quiet();

    // back to 60 again, the side of the lost marker first
    for (int e = 16; e <= 19; e++) expect_unmatched(e);
    send_events(!back_first, 16, 19);
    repeat (3000) @(posedge clk_io);
    send_events(back_first, 16, 19);
    repeat (3000) @(posedge clk_io);

    // one numbering, from 63 on paired
    send_both(20, 47);
    expect_events(20, 47);
    wait_done(100.0);
    wait_quiet();
    send_both(48, 67);
    expect_events(48, 67);
    wait_done(100.0);
  endtask

  // The part with markers 60 to 62 lost once more, but with the other
  // side's frames 19 and 20 of 300 clusters each. While that side's writer
  // stores them, the first side closes frames 63 and 64 and holds them.
  // The other side's restart at 20 then answers the first side's restart at
  // 20, so both sides share one numbering and 63 and 64 are kept and paired.
  task automatic check_restart_keeps_held(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 60 and to 20, the %s side first with markers 60 to 62 lost",
             $realtime, side);
    $display("%t pairing: the other side's frames 19 and 20 of 300 clusters", $realtime);
    numbers = '{97, 98, 99, 100, 101, 102, 59, 60, 61, 62};
    for (int number = 19; number <= 110; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 3);
    expect_events(0, 3);
    wait_done(50.0);
    wait_quiet();

    // 59 and 19 unexpected, then 20 to 22
    send_event(back_first, 6);
    for (int e = 7; e <= 9; e++) send_event(back_first, e, 1'b1);
    send_events(back_first, 10, 13);
    if (!back_first) begin
      expect_unmatched(6);
      for (int e = 10; e <= 13; e++) expect_unmatched(e);
    end
    wait_done(50.0);
    wait_quiet();

    // 101 and 102, 59 unexpected, 60 to 62, 19 unexpected, 20 to 22
    send_events(!back_first, 4, 9);
    send_long_frame(!back_first, 19, 300);
    send_long_frame(!back_first, 20, 300);
    send_events(!back_first, 12, 13);
    if (back_first) begin
      for (int e = 4; e <= 6; e++) expect_unmatched(e);
      expect_events(7, 9, 1'b1, 1'b1);
      for (int e = 10; e <= 13; e++) expect_unmatched(e);
    end
    repeat (3000) @(posedge clk_io);

    // one numbering, from 63 on paired
    send_both(14, 101);
    for (int e = 14; e <= 50; e++) expect_unmatched(e);
    if (back_first) begin
      for (int e = 51; e <= 53; e++) expect_unmatched(e);
    end else begin
      expect_events(51, 53, 1'b1, 1'b1);
    end
    expect_events(54, 101);
    wait_done(100.0);
  endtask

  // Both sides stand at 100, and one side goes back to 60 with markers 59
  // (unexpected), 60, 61 and 62. The other side makes the same restart with
  // its marker 59 lost, so 60 is unexpected and the restart is seen at 61,
  // with number 61. After frames 63 to 70 both sides go back to 60 again,
  // the side of the lost marker 3,000 clk_io cycles ahead. The restart seen
  // at 61 was the same as the first side's, so the second pair of restarts
  // brings both sides into one numbering, and frames pair again from 63 on.
  task automatic check_restart_seen_late(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 60, the %s side first and the other's marker 59 lost, then again",
             $realtime, side);
    numbers = '{97, 98, 99, 100, 59, 60, 61, 62};
    for (int number = 63; number <= 70; number++) numbers.push_back(number);
    for (int number = 59; number <= 110; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 3);
    expect_events(0, 3);
    wait_done(50.0);
    wait_quiet();

    // 59 unexpected, 60 goes back
    send_events(back_first, 4, 7);
    if (!back_first) begin
      for (int e = 4; e <= 7; e++) expect_unmatched(e);
    end
    wait_done(50.0);
    wait_quiet();

    // 59 lost, 60 unexpected, 61 goes back
    send_event(!back_first, 4, 1'b1);
    send_events(!back_first, 5, 7);
    if (back_first) begin
      for (int e = 5; e <= 7; e++) expect_unmatched(e);
    end
    wait_done(50.0);
    wait_quiet();

    send_both(8, 15);
    expect_events(8, 15);
    wait_done(50.0);
    wait_quiet();

    // back to 60 again, the side of the lost marker first
    for (int e = 16; e <= 19; e++) expect_unmatched(e);
    send_events(!back_first, 16, 19);
    repeat (3000) @(posedge clk_io);
    send_events(back_first, 16, 19);
    repeat (3000) @(posedge clk_io);

    // one numbering, from 63 on paired
    send_both(20, 47);
    expect_events(20, 47);
    wait_done(100.0);
    wait_quiet();
    send_both(48, 67);
    expect_events(48, 67);
    wait_done(100.0);
  endtask

  // Both sides stand at 97. One side loses marker 98, so 99 is unexpected
  // and 100 skips, and its front-end then goes back with markers 99
  // (unexpected), 100 and 101. 3,000 clk_io cycles later the other side
  // sends 98 to 100 and the same restart. The lost marker costs its side
  // frames 98 and 99, and the second marker 100 frees the frame of the
  // first. The restart goes back into the skipped numbers but is no return,
  // so no frame 100 of one numbering may meet the other side's frame 100 of
  // the other. Frames 100 to 110 of the new numbering are checked only
  // against points of another event, since they rest on how the restart is
  // counted, and frames pair again from 111 on.
  task automatic check_restart_after_skip(bit back_first);
    int numbers [$];
    string side;
    side = back_first ? "back" : "front";
    $display("%t pairing: both sides go back from 100 to 100, the %s side first with its marker 98 lost", $realtime,
             side);
    for (int number = 90; number <= 100; number++) numbers.push_back(number);
    for (int number = 99; number <= 130; number++) numbers.push_back(number);
    make_events(numbers);
    reset_chip(50.0);
    send_both(0, 7);
    expect_events(0, 7);
    wait_done(50.0);
    wait_quiet();

    // 98 lost, 99 unexpected, 100 skips, 99 unexpected, 100 goes back
    if (back_first) expect_unmatched(8);
    for (int e = 9; e <= 11; e++) expect_unmatched(e);
    expect_events(12, 13, 1'b1);
    send_event(back_first, 8, 1'b1);
    send_events(back_first, 9, 13);
    repeat (3000) @(posedge clk_io);
    send_events(!back_first, 8, 13);
    repeat (3000) @(posedge clk_io);

    // one numbering, from 111 on paired
    send_both(14, 22);
    expect_events(14, 22, 1'b1);
    wait_done(100.0);
    wait_quiet();
    send_both(23, 42);
    expect_events(23, 42);
    wait_done(100.0);
  endtask

  // Front frames 1 to 3 are paired, and then one side's markers of frames 4
  // and 5 arrive corrupted to 1 and 2. 1 is unexpected, 2 goes back below
  // the side's passed 3, 6 is unexpected and 7 is after 3. Neither front-end
  // restarted, so the corruption costs frames 4 to 6 and both sides count on
  // in one numbering. Frames 7 to 20 are checked only against points of
  // another event, and frames pair from 21 on.
  task automatic check_corrupted_pair_below(bit back_corrupted);
    int numbers [$];
    string side;
    side = back_corrupted ? "back" : "front";
    $display("%t pairing: %s markers 4 and 5 corrupted to 1 and 2, then 6 and 7", $realtime, side);
    for (int number = 1; number <= 40; number++) numbers.push_back(number);
    make_events(numbers);
    if (back_corrupted) begin
      back_memory[back_marker_at[3]] = marker_word(1);
      back_memory[back_marker_at[4]] = marker_word(2);
    end else begin
      front_memory[front_marker_at[3]] = marker_word(1);
      front_memory[front_marker_at[4]] = marker_word(2);
    end
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 1 unexpected, 2 goes back, 6 unexpected, 7 after 3
    send_events(back_corrupted, 3, 6);
    if (!back_corrupted) begin
      expect_trailer_only(unmatched_trailer(1));
      expect_trailer_only(unmatched_trailer(2));
      expect_unmatched(5);
    end
    wait_done(50.0);
    wait_quiet();

    // frames 4 to 7 of the other side
    if (back_corrupted) begin
      for (int e = 3; e <= 5; e++) expect_unmatched(e);
    end
    expect_events(6, 6, 1'b1);
    send_events(!back_corrupted, 3, 6);
    repeat (3000) @(posedge clk_io);

    // one numbering
    send_both(7, 19);
    expect_events(7, 19, 1'b1);
    wait_done(100.0);
    wait_quiet();
    send_both(20, 39);
    expect_events(20, 39);
    wait_done(100.0);
  endtask

  // Front frames 1 to 3 are paired, and then one side's markers of frames 4
  // to 7 arrive corrupted to 1000, 1001, 2000 and 2001, so the side skips
  // twice, 8 is unexpected and 9 is after 3. Frames 1001 and 2001 take both
  // of the side's slots, and the other side never reaches them, so they
  // must be freed before the frame of marker 8 can open. Frames 9 to 20 are
  // checked only against points of another event, and frames 21 to 40 must
  // pair with neither writer stalled.
  task automatic check_corrupted_pairs_ahead(bit back_corrupted);
    int numbers [$];
    int corrupted [$];
    string side;
    side = back_corrupted ? "back" : "front";
    $display("%t pairing: %s markers 4 to 7 corrupted to 1000, 1001, 2000 and 2001, then 8 and 9", $realtime, side);
    for (int number = 1; number <= 40; number++) numbers.push_back(number);
    make_events(numbers);
    corrupted = '{1000, 1001, 2000, 2001};
    foreach (corrupted[i]) begin
      if (back_corrupted) back_memory[back_marker_at[3 + i]] = marker_word(corrupted[i]);
      else front_memory[front_marker_at[3 + i]] = marker_word(corrupted[i]);
    end
    reset_chip(50.0);
    send_both(0, 2);
    expect_events(0, 2);
    wait_done(50.0);
    wait_quiet();

    // 1000 and 2000 unexpected, 1001 and 2001 skip, 8 unexpected, 9 after 3
    send_events(back_corrupted, 3, 8);
    if (!back_corrupted) begin
      foreach (corrupted[i]) expect_trailer_only(unmatched_trailer(corrupted[i]));
      expect_unmatched(7);
    end
    repeat (3000) @(posedge clk_io);

    // frames 4 to 9 of the other side
    if (back_corrupted) begin
      for (int e = 3; e <= 7; e++) expect_unmatched(e);
    end
    expect_events(8, 8, 1'b1);
    send_events(!back_corrupted, 3, 8);
    repeat (3000) @(posedge clk_io);

    // one numbering, neither port stalled
    send_both(9, 19);
    expect_events(9, 19, 1'b1);
    wait_done(100.0);
    wait_quiet();
    send_both(20, 39);
    expect_events(20, 39);
    read_register(8'h1F, VERSION);
    wait_done(100.0);
    if (fe_throttle !== 1'b0 || be_throttle !== 1'b0)
      fail($sformatf("throttles fe %b be %b after frames 21 to 40", fe_throttle, be_throttle));
  endtask

  // A held front frame at each place of the front queue
  //
  // Places are taken in marker order from place 0 after rst_n, so after k
  // matched frames the queue's head and the next front frame sit at place
  // k mod 8. Each part holds front frame k+1 there, frees it, and ends with
  // a matched pair, which a queue left stuck behind the held frame would stop.
  task automatic start_at_place(int k);
    reset_chip(50.0);
    for (int number = 1; number <= k; number++) begin
      west.words.push_back(marker_word(number));
      east.words.push_back(marker_word(number));
      expect_trailer_only(trailer_word(number, 0, 1'b0));
    end
    wait_done(50.0);
    wait_quiet();
  endtask

  task automatic check_pair(int number);
    make_synthetic(1, 4, number);
    play_frames(0, 0);
    wait_done(50.0);
  endtask

  // Unexpected k-1 frees nothing. Accepted k is not after k+1, so it frees
  // k+1, and the back side's passed number k then frees k itself. Marker k
  // is a restart of the front side with number k, which leaves the back side
  // owing one, so the back side makes the same restart (k+1, then k-1
  // unexpected and k) before the pair.
  task automatic check_place_own(int k);
    $display("%t pairing: front frame %0d held at place %0d, freed by front marker %0d", $realtime,
             k + 1, k % 8, k);
    start_at_place(k);
    send_frame(1'b0, k + 1, 2);
    wait_quiet();

    send_frame(1'b0, k - 1, 1);
    send_frame(1'b0, k, 1);
    expect_trailer_only(unmatched_trailer(k + 1));
    expect_trailer_only(unmatched_trailer(k - 1));
    expect_trailer_only(unmatched_trailer(k));
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 1);
    read_register(8'h15, 0);
    read_register(8'h16, 3);
    read_register(8'h17, 0);
    read_register(8'h1A, k);
    read_register(8'h1B, k);
    wait_done(50.0);

    send_frame(1'b1, k + 1, 1);
    send_frame(1'b1, k - 1, 1);
    send_frame(1'b1, k, 1);
    wait_done(50.0);
    wait_quiet();
    check_pair(k + 1);
  endtask

  // Back markers k-1 (unexpected) and k (accepted, not after the back side's
  // passed k) restart the back numbering below the held front frames, which
  // are freed at marker k. With repeated set, a second front marker k+1 is
  // discarded between them, so the second held frame sits two places behind
  // the head. The front side then owes a restart and frees every frame it
  // accepts, so the pair comes after the front side's own restart at k.
  task automatic check_place_restart(int k, bit repeated);
    string between;
    between = "";
    if (repeated) between = " with a discarded frame between";
    $display("%t pairing: front frames %0d and %0d held from place %0d%s, back numbering restarts at %0d",
             $realtime, k + 1, k + 2, k % 8, between, k);
    start_at_place(k);
    send_frame(1'b0, k + 1, 2);
    if (repeated) send_frame(1'b0, k + 1, 1);
    send_frame(1'b0, k + 2, 2);
    wait_quiet();

    send_frame(1'b1, k - 1, 1);
    send_frame(1'b1, k, 1);
    expect_trailer_only(unmatched_trailer(k + 1));
    if (repeated) expect_trailer_only(unmatched_trailer(k + 1));
    expect_trailer_only(unmatched_trailer(k + 2));
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, repeated);
    read_register(8'h15, 1);
    read_register(8'h16, 2 + repeated);
    read_register(8'h17, 2);
    read_register(8'h1A, k + 2);
    read_register(8'h1B, k);
    wait_done(50.0);

    // front restart at k, freed with its trailer since the back side has
    // passed k
    send_frame(1'b0, k - 1, 1);
    send_frame(1'b0, k, 1);
    expect_trailer_only(unmatched_trailer(k - 1));
    expect_trailer_only(unmatched_trailer(k));
    wait_done(50.0);
    wait_quiet();
    check_pair(k + 1);
    wait_quiet();
    read_register(8'h14, repeated + 1);
    read_register(8'h16, 4 + repeated);
    read_register(8'h17, 2);
    read_register(8'h1A, k + 1);
    read_register(8'h1B, k + 1);
    wait_done(50.0);
  endtask

  // Six discarded frames behind held k+1 leave one place free, and the
  // seventh fills the queue with the other front slot free, which frees k+1.
  // The back side reaches k+16 through its own discarded k+15.
  task automatic check_place_full(int k);
    $display("%t pairing: front frame %0d held at place %0d, freed by a full queue", $realtime, k + 1, k % 8);
    start_at_place(k);
    send_frame(1'b0, k + 1, 2);
    wait_quiet();

    for (int step = 0; step < 6; step++) send_frame(1'b0, k + 3 + 2 * step, 1);
    wait_quiet();
    read_register(8'h16, 0);
    read_register(8'h1A, k + 1);
    wait_done(50.0);

    send_frame(1'b0, k + 15, 1);
    expect_trailer_only(unmatched_trailer(k + 1));
    for (int step = 0; step < 7; step++) expect_trailer_only(unmatched_trailer(k + 3 + 2 * step));
    wait_done(50.0);
    wait_quiet();
    read_register(8'h14, 7);
    read_register(8'h15, 0);
    read_register(8'h16, 8);
    read_register(8'h17, 0);
    read_register(8'h1A, k + 1);
    read_register(8'h1B, k);
    wait_done(50.0);

    send_frame(1'b1, k + 15, 0);
    wait_quiet();
    check_pair(k + 16);
    wait_quiet();
    read_register(8'h15, 1);
    read_register(8'h17, 1);
    wait_done(50.0);
  endtask

  // k up to 16 puts the head at every place both before and after the queue
  // wraps, except place 0 before it
  task automatic check_queue_places();
    for (int k = 1; k <= 16; k++) begin
      check_place_own(k);
      check_place_restart(k, 1'b0);
      check_place_restart(k, 1'b1);
      check_place_full(k);
    end
  endtask

  // Each run of the bench, and each part of the pairing checks, runs in a
  // process of its own (below), which the simulator builds as a function of
  // its own: inlined into one process, the tasks that they call made one
  // function too large to compile in reasonable time. run_test and run_part
  // start the process of that number and wait until it has ended.
  int test_request = 0;
  int part_request = 0;
  localparam int PAIRING_PARTS = 45;
  localparam int PART_QUEUE_PLACES = 37;

  task automatic run_test(int test);
    test_request = test;
    wait (test_request == 0);
  endtask

  task automatic run_part(int part);
    part_request = part;
    wait (part_request == 0);
  endtask

  task automatic run_pairing();
    for (int part = 1; part <= PAIRING_PARTS; part++) run_part(part);
  endtask

  // The runs of the bench
  always begin wait (test_request == 1); run_smoke(); test_request = 0; end
  always begin wait (test_request == 2); run_workload("workload", "input_words_per_us"); test_request = 0; end
  always begin wait (test_request == 3); run_workload("regions32", "regions32_input_words_per_us"); test_request = 0; end
  always begin wait (test_request == 4); run_case("uniform", 500.0); test_request = 0; end
  always begin wait (test_request == 5); run_markers(); test_request = 0; end
  always begin wait (test_request == 6); run_pairing(); test_request = 0; end
  always begin wait (test_request == 7); run_overflow(); test_request = 0; end
  always begin wait (test_request == 8); run_config(); test_request = 0; end
  always begin wait (test_request == 9); run_groups(); test_request = 0; end
  always begin wait (test_request == 10); run_regions(); test_request = 0; end
  always begin wait (test_request == 11); run_throttle(); test_request = 0; end
  always begin wait (test_request == 12); run_resets(); test_request = 0; end
  always begin wait (test_request == 13); run_bist(); test_request = 0; end
  always begin wait (test_request == 14); run_jtag(); test_request = 0; end

  // The pairing parts
  always begin wait (part_request == 1); check_held_front('{50, 60}, 61); part_request = 0; end
  always begin wait (part_request == 2); check_held_front('{50, 60, 70}, 71); part_request = 0; end
  always begin wait (part_request == 3); check_held_front('{50, 60, 70, 80, 90}, 91); part_request = 0; end
  always begin wait (part_request == 4); check_restart(1'b0); part_request = 0; end
  always begin wait (part_request == 5); check_restart(1'b1); part_request = 0; end
  always begin wait (part_request == 6); check_half_apart(16'h0123); part_request = 0; end
  always begin wait (part_request == 7); check_half_apart(16'h7FFE); part_request = 0; end
  always begin wait (part_request == 8); check_half_apart(16'hFFFE); part_request = 0; end
  always begin wait (part_request == 9); check_held_front('{1500, 1600, 1700, 40}, 41); part_request = 0; end
  always begin wait (part_request == 10); check_held_front('{2000, 2100, 2200, 2300, 2400, 2500, 2600, 2700, 2800, 2900, 40}, 41); part_request = 0; end
  always begin wait (part_request == 11); check_corrupted_marker(); part_request = 0; end
  always begin wait (part_request == 12); check_corrupted_first(); part_request = 0; end
  always begin wait (part_request == 13); check_restart_behind(1'b0); part_request = 0; end
  always begin wait (part_request == 14); check_restart_behind(1'b1); part_request = 0; end
  always begin wait (part_request == 15); check_double_restart(1'b0); part_request = 0; end
  always begin wait (part_request == 16); check_double_restart(1'b1); part_request = 0; end
  always begin wait (part_request == 17); check_near_restart(1'b0); part_request = 0; end
  always begin wait (part_request == 18); check_near_restart(1'b1); part_request = 0; end
  always begin wait (part_request == 19); check_corrupted_first_ahead(1'b0); part_request = 0; end
  always begin wait (part_request == 20); check_corrupted_first_ahead(1'b1); part_request = 0; end
  always begin wait (part_request == 21); check_restart_one_ahead(1'b1); part_request = 0; end
  always begin wait (part_request == 22); check_restart_one_ahead(1'b0); part_request = 0; end
  always begin wait (part_request == 23); check_restart_second_marker(1'b1); part_request = 0; end
  always begin wait (part_request == 24); check_restart_second_marker(1'b0); part_request = 0; end
  always begin wait (part_request == 25); check_two_restarts(1'b1); part_request = 0; end
  always begin wait (part_request == 26); check_two_restarts(1'b0); part_request = 0; end
  always begin wait (part_request == 27); check_hidden_restart(1'b0); part_request = 0; end
  always begin wait (part_request == 28); check_hidden_restart(1'b1); part_request = 0; end
  always begin wait (part_request == 29); check_lost_restart_marker(1'b1); part_request = 0; end
  always begin wait (part_request == 30); check_lost_restart_marker(1'b0); part_request = 0; end
  always begin wait (part_request == 31); check_corrupted_pair(1'b0); part_request = 0; end
  always begin wait (part_request == 32); check_corrupted_pair(1'b1); part_request = 0; end
  always begin wait (part_request == 33); check_moved_restart(1'b0); part_request = 0; end
  always begin wait (part_request == 34); check_moved_restart(1'b1); part_request = 0; end
  always begin wait (part_request == 35); check_restart_keeps_held(1'b0); part_request = 0; end
  always begin wait (part_request == 36); check_restart_keeps_held(1'b1); part_request = 0; end
  always begin wait (part_request == 37); check_queue_places(); part_request = 0; end
  always begin wait (part_request == 38); check_restart_seen_late(1'b0); part_request = 0; end
  always begin wait (part_request == 39); check_restart_seen_late(1'b1); part_request = 0; end
  always begin wait (part_request == 40); check_restart_after_skip(1'b0); part_request = 0; end
  always begin wait (part_request == 41); check_restart_after_skip(1'b1); part_request = 0; end
  always begin wait (part_request == 42); check_corrupted_pair_below(1'b0); part_request = 0; end
  always begin wait (part_request == 43); check_corrupted_pair_below(1'b1); part_request = 0; end
  always begin wait (part_request == 44); check_corrupted_pairs_ahead(1'b0); part_request = 0; end
  always begin wait (part_request == 45); check_corrupted_pairs_ahead(1'b1); part_request = 0; end

  // Window overflow of thousands of back clusters in one frame. Each count
  // is read once the chip is idle, and in the case as the first word of
  // front frame k + 2, also with the back frames sent first.
  task automatic run_overflow();
    run_case("overflow", 400.0);

    // each count once idle
    for (int part = 0; part < 2; part++) begin
      reset_chip(50.0);
      play_frames(3 * part, 3 * part);
      wait_done(300.0);
      repeat (200) @(posedge clk_core);
      read_register(8'h18, case_registers[part][15:0]);
      wait_done(20.0);
    end

    // back frames first, then the front with its read in frame 6
    reset_chip(50.0);
    for (int index = 1; index < front_start(3); index++)
      if (front_memory[index][31:30] == 2'b10) west.words.push_back(front_memory[index]);
    for (int index = back_start(3); index <= back_marker_at[5]; index++) east.words.push_back(back_memory[index]);
    wait_sent(50.0);
    repeat (100) @(posedge clk_core);
    for (int index = front_start(3); index <= front_marker_at[5]; index++) west.words.push_back(front_memory[index]);
    for (int frame = 3; frame <= 5; frame++) expect_case_frame(frame);
    expected_registers.push_back(case_registers[1]);
    wait_done(300.0);
  endtask

  task automatic run_regions();
    real rate;
    west.split_percent = 20;
    east.split_percent = 20;
    run_case("corners", 300.0);
    run_case("cutting", 500.0);
    west.split_percent = 0;
    east.split_percent = 0;

    run_workload("nine", "nine_input_words_per_us");
    rate = west.rate(io_period) < east.rate(io_period) ? west.rate(io_period) : east.rate(io_period);
    if (rate < 20.0) fail($sformatf("regions of nine front clusters taken at %.3f words per us", rate));

    check_dispatch_time();
  endtask

  // Dispatch time of cut regions
  //
  // Every fourth 8-strip region r gets nine front clusters, cut into groups
  // of eight and one. Its window holds back clusters at strips 8r-4 and 8r,
  // and three more sit at 8r+12, one strip above the window. The back
  // clusters lie 190 crossings from the fronts, so none may pair and the
  // dispatcher, not the lanes, sets the pace. The trailer must leave within
  // 24 core cycles a region plus 100 after the later marker.
  localparam int CUT_REGIONS = 32;
  localparam int CUT_REGION_CYCLES = 24;
  localparam int CUT_FRAME_CYCLES = 100;

  task automatic check_dispatch_time();
    realtime markers_sent;
    real cycles;
    real limit;
    case_name = "cut regions";
    front_count = 0;
    back_count = 0;
    expect_count = 0;
    for (int index = 0; index < CUT_REGIONS; index++) begin
      int region = 4 * index + 2;
      for (int i = 0; i < 9; i++) begin
        front_count++;
        front_memory[front_count] = cluster_word(32 * region + 32 * i / 9, 100, 10);
      end
      back_count++;
      back_memory[back_count] = cluster_word(32 * region - 16, 100, 200);
      back_count++;
      back_memory[back_count] = cluster_word(32 * region, 100, 200);
      for (int i = 0; i < 3; i++) begin
        back_count++;
        back_memory[back_count] = cluster_word(32 * region + 48, 100, 200);
      end
    end
    front_count++;
    front_memory[front_count] = marker_word(16'h0C00);
    back_count++;
    back_memory[back_count] = marker_word(16'h0C00);
    expect_count++;
    expect_memory[expect_count] = trailer_word(16'h0C00, 0, 1'b0);
    parse_case();

    reset_chip(50.0);
    play_case();
    wait_sent();
    markers_sent = west.last_beat > east.last_beat ? west.last_beat : east.last_beat;
    wait_done(100.0);
    cycles = (trailer_at - markers_sent) / core_period;
    limit = CUT_REGIONS * CUT_REGION_CYCLES + CUT_FRAME_CYCLES;
    $display("%t %0d cut regions: trailer %.1f core cycles after the later marker, %.0f allowed", $realtime,
             CUT_REGIONS, cycles, limit);
    if (cycles > limit)
      fail($sformatf("trailer of %0d cut regions %.1f core cycles after the later marker, %.0f allowed",
                     CUT_REGIONS, cycles, limit));
  endtask

  // Every register whose reset value the register map gives
  task automatic read_reset_values();
    int reset_values [15];
    reset_values = '{8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 4, 8'hFC, 8'h04, 0, 1, 200, 64};
    for (int address = 0; address < 15; address++) read_register(address, reset_values[address]);
    read_register(8'h0F, LANES_ANY);
    for (int address = 8'h10; address <= 8'h19; address++) read_register(address, 0);
    read_register(8'h1F, VERSION);
  endtask

  // Settings, counters and the register map after reset
  task automatic check_registers();
    reset_chip(200.0);
    read_reset_values();
    read_register(8'h1C, 0);
    west.words.push_back(write_word(8'h0B, 16'hFFFF));
    west.words.push_back(write_word(8'h0C, 16'hFFF5));
    west.words.push_back(write_word(8'h08, 16'hFFFF));
    west.words.push_back(write_word(8'h1C, 16'h1234));
    west.words.push_back(write_word(8'h1F, 16'h0000));
    read_register(8'h0B, 16'h0003);
    read_register(8'h0C, 16'h0005);
    read_register(8'h08, 16'h03FF);
    read_register(8'h1C, 0);
    read_register(8'h1F, VERSION);
    wait_done(20.0);

    // configuration words on the back port are dropped and counted
    east.words.push_back(write_word(8'h08, 16'h0007));
    east.words.push_back(read_word(8'h08));
    east.words.push_back(write_word(8'h0D, 16'h0010));
    wait_sent();
    repeat (40) @(posedge clk_core);
    read_register(8'h19, 3);
    read_register(8'h08, 16'h03FF);
    west.words.push_back(write_word(8'h19, 16'h0000));
    read_register(8'h19, 0);
    wait_done(20.0);
  endtask

  // The back port started GAP_WORDS words ahead of the front port or behind it
  task automatic run_skewed(string name, bit back_ahead);
    load_case(name);
    reset_chip(200.0);
    if (back_ahead) west.enabled = 1'b0;
    else east.enabled = 1'b0;
    west.clear_counts();
    east.clear_counts();
    play_case();
    if (back_ahead) wait (east.words_sent >= GAP_WORDS);
    else wait (west.words_sent >= GAP_WORDS);
    west.enabled = 1'b1;
    east.enabled = 1'b1;
    wait_done(300.0);
  endtask

  // A write to a counter's own address clears that counter alone, and writes to
  // the settings clear none
  task automatic check_clears();
    string names [10];
    int counts [10];
    int reset_values [10];
    names = '{"front_out_of_order", "back_out_of_order", "front_full_quarter", "back_full_quarter",
              "front_unexpected_markers", "back_unexpected_markers", "front_frames_unmatched",
              "back_frames_unmatched", "window_overflow", "back_config_words"};
    reset_values = '{8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 4, 8'hFC};
    run_case("counters", 300.0);
    read_facts("counters");
    foreach (names[i]) begin
      counts[i] = fact(names[i]);
      if (counts[i] == 0) fail($sformatf("case counters leaves %s at zero", names[i]));
    end

    for (int address = 0; address < 10; address++) west.words.push_back(write_word(address, reset_values[address]));
    foreach (counts[i]) read_register(8'h10 + i, counts[i]);
    wait_done(50.0);

    for (int cleared = 0; cleared < 10; cleared++) begin
      west.words.push_back(write_word(8'h10 + cleared, random_next()));
      counts[cleared] = 0;
      foreach (counts[i]) read_register(8'h10 + i, counts[i]);
    end
    wait_done(100.0);
  endtask

  // A case whose clears must meet an event on each counter that its meeting_counters
  // fact names
  task automatic run_meet_case(string name, real limit_us);
    int wanted;
    read_facts(name);
    wanted = fact("meeting_counters");
    foreach (ossining_tb_meets::meets[i]) ossining_tb_meets::meets[i] = 0;
    run_case(name, limit_us);
    if (!ossining_tb_meets::probe_bound) begin
      $display("%t case %s: meets not checked, no probe is bound in this build", $realtime, name);
      return;
    end
    if (wanted == 0) fail($sformatf("case %s names no counter to meet", name));
    for (int i = 0; i < 10; i++) begin
      if (wanted[i]) begin
        $display("%t case %s: %0d clears of %h met an event", $realtime, name, ossining_tb_meets::meets[i], 8'(8'h10 + i));
        if (ossining_tb_meets::meets[i] == 0) fail($sformatf("case %s: no clear of %h met an event", name, 8'(8'h10 + i)));
      end
    end
  endtask

  task automatic run_config();
    check_registers();
    check_clears();
    run_case("config", 300.0);
    run_case("cutwrite", 100.0);
    // Both ports in step, so that the case's clears meet back-port drops by word position
    run_meet_case("clearmeet", 100.0);
    run_meet_case("clearstall", 200.0);
    run_skewed("gainskew", 1'b1);
    run_skewed("gainskew", 1'b0);
    run_overflow();
  endtask

  task automatic run_groups();
    run_case("dense", 300.0);
    run_case("samequarter", 300.0);
    run_case("order", 300.0);
    run_case("auction", 300.0);
    run_case("shortgroups", 300.0);
  endtask

  task automatic run_throttle();
    realtime limit;

    // lane enable zero acts as all ones, and one lane gives the same points
    make_synthetic(4, 128, 16'h0040);
    reset_chip(200.0);
    west.words.push_back(write_word(8'h0F, 16'h0000));
    play_frames(0, 1);
    wait_done(100.0);
    west.words.push_back(write_word(8'h0F, 16'h0001));
    play_frames(2, 3);
    wait_done(200.0);

    // the FPGA holds the south port until the chip throttles both inputs
    load_case("uniform");
    reset_chip(200.0);
    south_throttle_percent = 100;
    play_frames(0, 3);
    limit = $realtime + 200000.0;
    while ((fe_throttle !== 1'b1 || be_throttle !== 1'b1) && $realtime < limit) @(posedge clk_io);
    if (fe_throttle !== 1'b1 || be_throttle !== 1'b1)
      fail($sformatf("throttles fe %b be %b after 200 us of sp_throttle high", fe_throttle, be_throttle));
    repeat (400) @(posedge clk_io);
    south_throttle_percent = 0;
    wait_done(300.0);

    // random backpressure on every port
    west.gap_percent = 10;
    east.gap_percent = 25;
    west.split_percent = 15;
    east.split_percent = 30;
    west.extra_latency = 1'b1;
    east.extra_latency = 1'b1;
    south_throttle_percent = 60;
    make_synthetic(6, 128, 16'h1000);
    reset_chip(200.0);
    play_case();
    wait_done(600.0);
    south_throttle_percent = 40;
    load_case("uniform");
    reset_chip(200.0);
    play_frames(4, 6);
    wait_done(600.0);
    south_throttle_percent = 0;
    west.split_percent = 0;
    east.split_percent = 0;
  endtask

  // rst_n at its minimum length after the given delay, then a frame that
  // must come out whole. The sources send junk beats while rst_n is low.
  task automatic reset_after(realtime delay, int frame);
    if (delay > 0.0) #(delay);
    west.junk_in_reset = 1'b1;
    east.junk_in_reset = 1'b1;
    pulse_reset(50.0);
    west.junk_in_reset = 1'b0;
    east.junk_in_reset = 1'b0;
    play_frames(frame, frame);
    wait_released();
    wait_done(100.0);
  endtask

  task automatic run_resets();
    realtime trigger;
    realtime output_delay;
    longint words_before;

    // power-up reset at its minimum length, with words waiting at release
    make_synthetic(12, 24, 16'h0300);
    play_frames(0, 1);
    #(50.0);
    reset_rose = $realtime;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    wait_released();
    wait_done(100.0);

    // rst_n alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      reset_chip(50.0);
      play_frames(2, 6);
      repeat (40 + random_below(400)) @(posedge clk_core);
      reset_after(random_below(25000) / 1000.0, 7);
    end

    // rst_n while one side's writer stalls for a free slot, words waiting in its FIFO
    for (int side = 0; side < 2; side++) begin
      reset_chip(50.0);
      if (side == 0) west.enabled = 1'b0;
      else east.enabled = 1'b0;
      play_frames(2, 6);
      repeat (600 + random_below(200)) @(posedge clk_io);
      west.enabled = 1'b1;
      east.enabled = 1'b1;
      reset_after(0.0, 7);
    end

    // The same in test mode, with every clock stopped while rst_n is low, so
    // that only the asynchronous resets clear the FIFO read stages. South
    // words are compared without their low byte until test mode ends.
    for (int side = 0; side < 2; side++) begin
      reset_chip(50.0);
      if (side == 0) west.enabled = 1'b0;
      else east.enabled = 1'b0;
      play_frames(2, 6);
      repeat (600 + random_below(200)) @(posedge clk_io);
      reset_clocks_stopped(50.0, 1'b1);
      west.enabled = 1'b1;
      east.enabled = 1'b1;
      play_frames(6, 6);
      wait_done(100.0);
      reset_clocks_stopped(50.0, 1'b0);
      read_reset_values();
      play_frames(7, 7);
      wait_done(100.0);
    end

    // tms reset alone must not disturb traffic
    play_frames(8, 11);
    repeat (200) @(posedge clk_core);
    jtag_idle(1);
    jtag_instruction(4'b1111);
    jtag_reset();
    check_idcode("after the tms reset");
    wait_done(100.0);

    // rst_n and the tms reset together
    reset_chip(50.0);
    play_frames(2, 6);
    repeat (100 + random_below(300)) @(posedge clk_core);
    jtag_instruction(4'b1111);
    fork
      jtag_reset();
      begin
        repeat (2) @(posedge tck);
        #(random_below(100000) / 1000.0);
        pulse_reset(50.0);
      end
    join
    play_frames(7, 7);
    wait_released();
    jtag_idle(3);
    check_idcode("after rst_n and the tms reset");
    wait_done(100.0);

    // each cycle of a word's way from the west pins into the core
    for (int step = 0; step < 24; step++) begin
      reset_chip(50.0);
      west.clear_counts();
      play_frames(8, 8);
      wait (west.beats_sent >= 5);
      reset_after(step * core_period / 2.0 + random_below(1000) / 1000.0, 9);
    end

    // each cycle of a point's way from the lanes to the south pins
    reset_chip(50.0);
    play_frames(10, 10);
    wait_sent();
    trigger = $realtime;
    words_before = south_words;
    while (south_words == words_before && $realtime - trigger < 50000.0) @(posedge clk_io);
    output_delay = $realtime - trigger;
    if (south_words == words_before) fail("no south word within 50 us of the last input beat");
    $display("%t first south word %.1f ns after the last input beat", $realtime, output_delay);
    wait_done(100.0);
    for (int step = 0; step < 24; step++) begin
      reset_chip(50.0);
      play_frames(10, 10);
      wait_sent();
      reset_after(output_delay - 16 * core_period + step * core_period * 1.5 + random_below(1000) / 1000.0, 11);
    end
  endtask

  realtime throttle_rose = 0.0;

  always @(posedge fe_throttle) throttle_rose = $realtime;

  task automatic run_bist();
    logic [15:0] status;
    logic [31:0] shifted;
    realtime started;
    realtime release_delay;
    real hold_cycles;
    bit restarted;

    make_synthetic(8, 64, 16'h0500);
    reset_chip(200.0);
    release_delay = front_released - reset_rose;
    west.words.push_back(write_word(8'h0C, 16'h0005));
    east.words.push_back(write_word(8'h0C, 16'h0005));
    play_frames(0, 2);
    wait_done(100.0);

    // start in mid-traffic
    play_frames(3, 7);
    repeat (300 + random_below(300)) @(posedge clk_core);
    jtag_instruction(4'b1000);
    jtag_data(1, 32'h1, shifted);
    started = $realtime;
    checking = 1'b0;
    monitor_on = 1'b0;
    stop_traffic();
    jtag_instruction(4'b1001);

    // the functional logic stays in reset while the run lasts, and a
    // second start in its middle is ignored
    restarted = 1'b0;
    status = 16'h0;
    while (!status[14] && $realtime - started < 2.0 * BIST_CYCLES * core_period) begin
      read_bist_status(status);
      if (status[15] && (fe_throttle !== 1'b1 || be_throttle !== 1'b1 || sp_valid !== 1'b0))
        fail($sformatf("BIST running with fe_throttle %b, be_throttle %b, sp_valid %b", fe_throttle, be_throttle, sp_valid));
      if (!restarted && status[15] && $realtime - started > 0.5 * BIST_CYCLES * core_period) begin
        jtag_instruction(4'b1000);
        jtag_data(1, 32'h1, shifted);
        jtag_instruction(4'b1001);
        restarted = 1'b1;
      end
      repeat (40) @(posedge tck);
    end
    $display("%t BIST done after %.1f us, status %h", $realtime, ($realtime - started) / 1000.0, status);
    if (!restarted) fail("BIST was never seen running past its middle");
    if ($realtime - started > 1.3 * BIST_CYCLES * core_period)
      fail($sformatf("BIST took %.0f us; the second start may have restarted it", ($realtime - started) / 1000.0));
    if (status !== 16'h4000) fail($sformatf("MBIST_STATUS %h after the run, expected 4000", status));
    read_bist_status(status);
    if (status !== 16'h4000) fail($sformatf("MBIST_STATUS %h read again, expected 4000", status));

    // traffic resumes with reset settings and counters
    wait_released_after_bist();
    hold_cycles = (front_released - throttle_rose - release_delay) / core_period;
    $display("%t fe_throttle high for %.1f us, %.1f core cycles of functional hold", $realtime,
             (front_released - throttle_rose) / 1000.0, hold_cycles);
    // The throttle rises a few core cycles after the hold does and falls through the I/O
    // side's release, whose phase spreads the figure by one clk_io period, so the bound
    // reaches further below the hold than above it.
    if (hold_cycles < HOLD_CYCLES - 12.0 || hold_cycles > HOLD_CYCLES + 4.0)
      fail($sformatf("functional hold of %.1f core cycles, expected %0d", hold_cycles, HOLD_CYCLES));
    monitor_on = 1'b1;
    checking = 1'b1;
    read_register(8'h0C, 1);
    read_register(8'h19, 0);
    play_frames(0, 7);
    wait_done(200.0);

    // rst_n clears the status
    reset_chip(50.0);
    jtag_instruction(4'b1001);
    read_bist_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS %h after rst_n, expected 0000", status));

    // rst_n in test mode with the clocks stopped, in the middle of a run that
    // left the start toggle set: no run may follow the release
    jtag_instruction(4'b1000);
    jtag_data(1, 32'h1, shifted);
    repeat (400) @(posedge clk_core);
    reset_clocks_stopped(50.0, 1'b1);
    check_idcode("after rst_n in test mode");
    jtag_instruction(4'b1001);
    repeat (100) @(posedge clk_core);
    read_bist_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS %h after rst_n in test mode, expected 0000", status));

    // back to functional operation, with every register at its reset value
    reset_clocks_stopped(50.0, 1'b0);
    read_reset_values();
    play_frames(0, 1);
    wait_done(100.0);
  endtask

  task automatic wait_released_after_bist();
    realtime limit;
    limit = $realtime + 2000.0;
    while ((fe_throttle !== 1'b0 || be_throttle !== 1'b0) && $realtime < limit) @(posedge clk_io);
    if (fe_throttle !== 1'b0 || be_throttle !== 1'b0) fail("throttles still high 2 us after the BIST run");
  endtask

  task automatic run_jtag();
    logic [31:0] shifted;
    logic [15:0] status;
    logic [3:0] codes [6];
    codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};

    make_synthetic(6, 96, 16'h0700);
    reset_chip(200.0);
    tdo_watch = 1'b1;
    play_case();

    // IDCODE is selected after rst_n
    check_idcode("after rst_n");
    jtag_instruction(4'b0001);
    check_idcode("after IR 0001");

    // BYPASS: one bit that captures 0
    foreach (codes[i]) begin
      logic [31:0] pattern;
      pattern = random_next() & 32'h00FFFFFF;
      jtag_instruction(codes[i]);
      jtag_data(25, pattern, shifted);
      if (shifted[24:0] !== {pattern[23:0], 1'b0})
        fail($sformatf("BYPASS with IR %b shifted %h for %h", codes[i], shifted[24:0], pattern[23:0]));
    end

    // status before any run
    jtag_instruction(4'b1001);
    read_bist_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS %h after reset, expected 0000", status));
    jtag_data(16, 32'hFFFF, shifted);
    read_bist_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS %h after shifting ones in, expected 0000", status));

    // tms reset returns to IDCODE
    jtag_instruction(4'b1111);
    jtag_reset();
    check_idcode("after the tms reset");

    // rst_n resets the TAP too
    jtag_instruction(4'b1111);
    wait_done(200.0);
    reset_chip(50.0);
    check_idcode("after rst_n in BYPASS");
    tdo_watch = 1'b0;
  endtask

  // Watchdog, in simulated time; run test=markers, the longest, runs past
  // 4,000 us
  real watchdog_us = 5000.0;

  initial begin
    #(watchdog_us * 1000.0);
    $display("%t ERROR watchdog: %s still running after %.0f us", $realtime, test_name, watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    void'(random_next());
    west.random_state = random_next() | 1;
    east.random_state = random_next() | 1;
    west.stop_beats = STOP_BEATS;
    east.stop_beats = STOP_BEATS;
    $display("test %s, seed %0d, clk_core %.3f ns", test_name, seed, core_period);
    start_clocks();

    case (test_name)
      "smoke": run_test(1);
      "workload": run_test(2);
      "regions32": run_test(3);
      "uniform": run_test(4);
      "markers": run_test(5);
      "pairing": run_test(6);
      "places": run_part(PART_QUEUE_PLACES);
      "overflow": run_test(7);
      "config": run_test(8);
      "groups": run_test(9);
      "regions": run_test(10);
      "throttle": run_test(11);
      "resets": run_test(12);
      "bist": run_test(13);
      "jtag": run_test(14);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%t %0d frames and %0d south words checked", $realtime, frames_checked, south_words);
    finish_run();
  end

endmodule

// Source of one input port, two beats a word on clk_io
module ossining_tb_source (
  input logic clk,
  input logic rst_n,
  input logic throttle,
  output logic [15:0] data,
  output logic valid
);

  logic [31:0] words [$];
  bit enabled = 1'b1;
  int gap_percent = 0;
  int split_percent = 0;
  int stop_beats = 1;
  bit extra_latency = 1'b0;
  bit junk_in_reset = 1'b0;
  int unsigned random_state = 1;

  bit low_next = 1'b0;
  logic [15:0] low_half = 16'h0;
  bit throttle_seen = 1'b0;
  int beats_since_throttle = 0;
  int beat_limit = 1;

  longint words_sent = 0;
  longint beats_sent = 0;
  realtime first_beat = 0.0;
  realtime last_beat = 0.0;

  initial begin
    data = 16'h0;
    valid = 1'b0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void clear();
    words.delete();
  endfunction

  function automatic void clear_counts();
    words_sent = 0;
    beats_sent = 0;
  endfunction

  function automatic bit idle();
    return words.size() == 0 && !low_next;
  endfunction

  // A source that still holds words is measured up to now
  function automatic real rate(real period);
    realtime span;
    if (words_sent == 0) return 0.0;
    span = idle() ? last_beat - first_beat + period : $realtime - first_beat;
    return words_sent * 1000.0 / span;
  endfunction

  always begin
    bit send;
    logic [15:0] beat;
    logic [31:0] word;
    int unsigned draw;
    @(posedge clk);

    // the stop allowance starts when throttle is first seen high
    if (throttle) begin
      if (!throttle_seen) begin
        throttle_seen = 1'b1;
        beats_since_throttle = 0;
        beat_limit = extra_latency ? 1 + int'(random_next() % stop_beats) : 1;
      end
    end else begin
      throttle_seen = 1'b0;
    end

    send = 1'b0;
    draw = random_next();
    beat = draw[31:16];
    if (!rst_n) begin
      low_next = 1'b0;
      send = junk_in_reset && draw[0];
    end else if (low_next && split_percent > 0 && (draw >> 8) % 100 < split_percent) begin
      send = 1'b0;
    end else if (low_next) begin
      send = 1'b1;
      beat = low_half;
      low_next = 1'b0;
    end else if (enabled && words.size() > 0 && (!throttle_seen || beats_since_throttle + 2 <= beat_limit)
                 && (gap_percent == 0 || draw % 100 >= gap_percent)) begin
      word = words.pop_front();
      send = 1'b1;
      beat = word[31:16];
      low_half = word[15:0];
      low_next = 1'b1;
    end

    if (send && rst_n) begin
      if (throttle_seen) beats_since_throttle++;
      if (beats_sent == 0) first_beat = $realtime;
      beats_sent++;
      if (!low_next) begin
        words_sent++;
        last_beat = $realtime;
      end
    end

    #2;
    data = beat;
    valid = send;
  end

endmodule
