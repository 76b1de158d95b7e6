// Self-checking top-level testbench of ossining_chip
`timescale 1ns / 1ps

module ossining_tb;

  localparam int CASE_WORDS = 65536;
  localparam int ERROR_LIMIT = 20;
  localparam int GAP_WORDS = 20;
  localparam int STOP_BEATS = 8;

  // Release of the ports after rst_n rises: 2 core and 5 I/O periods
  localparam realtime RELEASE_NS = 2 * 8.316 + 5 * 24.95;
  localparam int BIST_CYCLES = 25600;
  localparam int HOLD_CYCLES = 25666;
  localparam logic [31:0] IDCODE = 32'h105B0001;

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
    $readmemh($sformatf("tests/cases/%s/front.mem", name), front_memory);
    $readmemh($sformatf("tests/cases/%s/back.mem", name), back_memory);
    $readmemh($sformatf("tests/cases/%s/expect.mem", name), expect_memory);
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
    file = $fopen($sformatf("tests/cases/%s/info.txt", name), "r");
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
  // The expected points follow from the reset settings.
  task automatic make_synthetic(int frames, int regions, int first_number);
    int back_centroid [$];
    logic [31:0] back_word [$];
    case_name = "synthetic";
    front_count = 0;
    back_count = 0;
    expect_count = 0;

    for (int frame = 0; frame < frames; frame++) begin
      int points = 0;
      int number = (first_number + frame) & 16'hFFFF;
      back_centroid.delete();
      back_word.delete();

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
        if (regions < 128 && random_below(128) >= regions) continue;

        front_centroid = 32 * region + random_below(32);
        front_time = 8 * region + 3;
        kind = random_below(20);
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
  typedef struct {
    int first;
    int count;
    logic [31:0] trailer;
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

  function automatic void clear_expectations();
    expected_frames.delete();
    expected_points.delete();
    expected_registers.delete();
    point_pool.delete();
    pool_left = 0;
    head_open = 1'b0;
  endfunction

  function automatic void expect_case_frame(int frame);
    frame_t entry;
    entry.first = expected_points.size();
    entry.count = frame_points[frame];
    entry.trailer = frame_trailer[frame];
    for (int i = 0; i < frame_points[frame]; i++) expected_points.push_back(case_points[frame_first[frame] + i]);
    expected_frames.push_back(entry);
  endfunction

  function automatic void expect_trailer_only(logic [31:0] trailer);
    frame_t entry;
    entry.first = expected_points.size();
    entry.count = 0;
    entry.trailer = trailer;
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
        if (word !== (expected_frames[0].trailer & south_mask))
          fail($sformatf("trailer %h, expected %h", word, expected_frames[0].trailer & south_mask));
        if (pool_left > 0)
          fail($sformatf("trailer %h came before %0d of its points", word, pool_left));
        void'(expected_frames.pop_front());
        head_open = 1'b0;
        frames_checked++;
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
  endtask

  // Every register whose reset value the register map gives
  task automatic read_reset_values();
    int reset_values [15];
    reset_values = '{8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 8'h80, 4, 8'hFC, 8'h04, 0, 1, 200, 64};
    for (int address = 0; address < 15; address++) read_register(address, reset_values[address]);
    read_register(8'h0F, LANES_ANY);
    for (int address = 8'h10; address <= 8'h19; address++) read_register(address, 0);
    read_register(8'h1F, 16'h0001);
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
    read_register(8'h1F, 16'h0001);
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

  task automatic run_config();
    check_registers();
    check_clears();
    run_case("config", 300.0);
    run_case("cutwrite", 100.0);
    run_skewed("gainskew", 1'b1);
    run_skewed("gainskew", 1'b0);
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

  // Watchdog
  real watchdog_us = 3000.0;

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
      "smoke": run_smoke();
      "workload": run_workload("workload", "input_words_per_us");
      "regions32": run_workload("regions32", "regions32_input_words_per_us");
      "uniform": run_case("uniform", 500.0);
      "markers": run_markers();
      "config": run_config();
      "groups": run_groups();
      "regions": run_regions();
      "throttle": run_throttle();
      "resets": run_resets();
      "bist": run_bist();
      "jtag": run_jtag();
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
