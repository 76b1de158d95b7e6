// Unit testbench of input_port, point_fifo and output_port
`timescale 1ns / 1ps

module ports_tb;

  localparam realtime CORE_HALF = 4.158;
  localparam realtime IO_HALF = 12.475;
  localparam int STOP_BEATS = 8;
  localparam int THROTTLE_LEVEL = 224;

  logic clk_core = 1'b0;
  logic clk_io = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_io_n = 1'b0;
  logic rst_bist_n = 1'b0;

  // Clocks start at unrelated phases and never line up
  initial begin
    #3.1;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    #7.7;
    forever #(IO_HALF) clk_io = !clk_io;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end
  endtask

  // BIST controls, shared by both FIFOs
  logic       bist_mode = 1'b0;
  logic       bist_en = 1'b0;
  logic       bist_a_men = 1'b0;
  logic       bist_a_wen = 1'b0;
  logic       bist_a_ren = 1'b0;
  logic       bist_b_men = 1'b0;
  logic       bist_b_wen = 1'b0;
  logic       bist_b_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic       bist_data = 1'b0;
  logic       bist_check_a = 1'b0;
  logic       bist_check_b = 1'b0;
  logic       bist_expect = 1'b0;
  logic       bist_clear = 1'b0;
  logic       input_fail_a;
  logic       input_fail_b;
  logic       point_fail_a;
  logic       point_fail_b;

  // Input port
  logic [15:0] pad_data = '0;
  logic        pad_valid = 1'b0;
  logic        pad_throttle;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready = 1'b0;

  input_port dut_in (
    .clk_io(clk_io),
    .rst_io_n(rst_io_n),
    .pad_data(pad_data),
    .pad_valid(pad_valid),
    .pad_throttle(pad_throttle),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .rst_bist_n(rst_bist_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_check_a(bist_check_a),
    .bist_check_b(bist_check_b),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(input_fail_a),
    .bist_fail_b(input_fail_b)
  );

  // Point FIFO and south port
  logic        point_write = 1'b0;
  logic [31:0] point_data = '0;
  logic        point_full;
  logic        south_valid;
  logic [31:0] south_word;
  logic        south_ready;
  logic        sp_throttle = 1'b0;
  logic [15:0] sp_data;
  logic        sp_valid;

  point_fifo dut_fifo (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .write(point_write),
    .write_data(point_data),
    .full(point_full),
    .clk_io(clk_io),
    .rst_io_n(rst_io_n),
    .read_valid(south_valid),
    .read_data(south_word),
    .read_ready(south_ready),
    .rst_bist_n(rst_bist_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check_a(bist_check_a),
    .bist_check_b(bist_check_b),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(point_fail_a),
    .bist_fail_b(point_fail_b)
  );

  output_port dut_out (
    .clk_io(clk_io),
    .rst_io_n(rst_io_n),
    .word_valid(south_valid),
    .word_data(south_word),
    .word_ready(south_ready),
    .pad_throttle(sp_throttle),
    .pad_data(sp_data),
    .pad_valid(sp_valid)
  );

  // I/O-side clock pins of the macros
  // Both must follow clk_io in functional operation and clk_core in BIST.
  // An inverted clk_io would still write every word, half a cycle early, so
  // only the pins show it. Each pin is compared just after an edge of the
  // clock it should carry, so that the other clock's edges never race the check.
  int clock_pin_checks = 0;

  task automatic check_clock_pins(input logic expected);
    clock_pin_checks++;
    if (dut_in.u_fifo.u_sram.u_macro.A_CLK !== expected) begin
      fail($sformatf("cluster FIFO A_CLK %b, clk_io %b, clk_core %b, bist_mode %b",
                     dut_in.u_fifo.u_sram.u_macro.A_CLK, clk_io, clk_core, bist_mode));
    end
    if (dut_fifo.u_sram.u_macro.B_CLK !== expected) begin
      fail($sformatf("point FIFO B_CLK %b, clk_io %b, clk_core %b, bist_mode %b",
                     dut_fifo.u_sram.u_macro.B_CLK, clk_io, clk_core, bist_mode));
    end
  endtask

  always @(clk_io) begin
    #0.1;
    if (!bist_mode) begin
      check_clock_pins(clk_io);
    end
  end

  always @(clk_core) begin
    #0.1;
    if (bist_mode) begin
      check_clock_pins(clk_core);
    end
  end

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Source on the west pads
  // It stops within STOP_BEATS beats of the first high throttle it samples
  // and always finishes a word, unless obey_throttle is cleared.
  logic [31:0] source_words[$];
  int          source_gap_percent = 0;
  bit          obey_throttle = 1'b1;
  bit          junk_in_reset = 1'b0;
  int          beats_after_throttle = 0;
  bit          throttle_seen = 1'b0;
  bit          low_next = 1'b0;
  logic [15:0] low_half = '0;
  int          words_sent = 0;
  int          throttle_rises = 0;

  always @(posedge clk_io) begin
    bit          send;
    logic [15:0] beat;
    logic [31:0] word;

    if (pad_throttle && !throttle_seen) begin
      throttle_seen = 1'b1;
      beats_after_throttle = 0;
      throttle_rises++;
    end else if (!pad_throttle) begin
      throttle_seen = 1'b0;
    end

    send = 1'b0;
    beat = 16'(random_next());
    if (!rst_io_n) begin
      low_next = 1'b0;
      send = junk_in_reset && chance(50);
    end else if (low_next) begin
      send = 1'b1;
      beat = low_half;
      low_next = 1'b0;
    end else if ((source_words.size() > 0) && !chance(source_gap_percent)
                 && (!obey_throttle || !throttle_seen || (beats_after_throttle + 2 <= STOP_BEATS))) begin
      word = source_words.pop_front();
      send = 1'b1;
      beat = word[31:16];
      low_half = word[15:0];
      low_next = 1'b1;
      words_sent++;
    end

    if (send && throttle_seen) begin
      beats_after_throttle++;
    end

    pad_valid <= send;
    pad_data <= beat;
  end

  // Reader on the core side
  logic [31:0] expected_words[$];
  int          ready_percent = 100;
  bit          reader_stalled = 1'b0;
  int          words_received = 0;

  always @(posedge clk_core) begin
    if (word_valid && word_ready) begin
      words_received++;
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected word %08h", word_data));
      end else begin
        logic [31:0] expected;
        expected = expected_words.pop_front();
        if (word_data !== expected) begin
          fail($sformatf("word %08h, expected %08h", word_data, expected));
        end
      end
    end
    word_ready <= !reader_stalled && chance(ready_percent);
  end

  // South monitor
  // A high beat may leave only on an edge at which the port's registered
  // throttle, sampled one edge earlier, was low.
  logic [31:0] south_expected[$];
  logic        throttle_sampled = 1'b1;
  logic        throttle_before = 1'b1;
  bit          south_low_next = 1'b0;
  logic [15:0] south_high = '0;
  int          south_words = 0;

  always @(posedge clk_io) begin
    if (!rst_io_n && sp_valid) begin
      fail("sp_valid high in reset");
    end
    if (sp_valid) begin
      if (!south_low_next) begin
        if (throttle_before) begin
          fail("word started while throttled");
        end
        south_high = sp_data;
        south_low_next = 1'b1;
      end else begin
        logic [31:0] expected;
        south_low_next = 1'b0;
        south_words++;
        if (south_expected.size() == 0) begin
          fail($sformatf("unexpected south word %04h%04h", south_high, sp_data));
        end else begin
          expected = south_expected.pop_front();
          if ({south_high, sp_data} !== expected) begin
            fail($sformatf("south word %04h%04h, expected %08h", south_high, sp_data, expected));
          end
        end
      end
    end else if (south_low_next) begin
      fail("word broken on the south port");
      south_low_next = 1'b0;
    end
    throttle_before = throttle_sampled;
    throttle_sampled = sp_throttle;
  end

  // Core-side writer into the point FIFO
  logic [31:0] point_queue[$];
  int          point_gap_percent = 0;
  int          points_written = 0;

  always @(posedge clk_core) begin
    if (point_write && !point_full) begin
      points_written++;
      void'(point_queue.pop_front());
    end
    point_write <= (point_queue.size() > 0) && !chance(point_gap_percent);
    if (point_queue.size() > 0) begin
      point_data <= point_queue[0];
    end
  end

  // Utility tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_io(input int cycles);
    repeat (cycles) @(posedge clk_io);
  endtask

  // Junk beats stop when the pad reset rises, as they would at the chip,
  // which is before the I/O side is released.
  task automatic apply_reset(input bit junk);
    junk_in_reset = junk;
    rst_core_n = 1'b0;
    rst_io_n = 1'b0;
    rst_bist_n = 1'b0;
    #50;
    junk_in_reset = 1'b0;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_bist_n <= 1'b1;
    wait_io(4);
    rst_io_n <= 1'b1;
  endtask

  task automatic send_words(input int count, input int tag);
    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      word = {8'(tag), 8'(i >> 16), 16'(random_next())};
      word[15:8] = 8'(i);
      source_words.push_back(word);
      expected_words.push_back(word);
    end
  endtask

  task automatic wait_drained(input int limit_us);
    realtime start;
    start = $realtime;
    while ((expected_words.size() > 0) && ($realtime - start < limit_us * 1000.0)) begin
      wait_core(16);
    end
    if (expected_words.size() > 0) begin
      fail($sformatf("%0d input words never arrived", expected_words.size()));
      expected_words.delete();
      source_words.delete();
    end
    wait_core(40);
  endtask

  task automatic bist_cycle_check(input string name, input logic fail_bit, input logic expected);
    if (fail_bit !== expected) begin
      fail($sformatf("%s fail bit %b, expected %b", name, fail_bit, expected));
    end
  endtask

  // Tests
  initial begin
    int level;
    int held_words;

    // Reset with junk on the pads
    junk_in_reset = 1'b1;
    rst_core_n = 1'b0;
    rst_io_n = 1'b0;
    rst_bist_n = 1'b0;
    wait_io(6);
    if (pad_throttle !== 1'b1) begin
      fail("throttle low in reset");
    end
    if (word_valid) begin
      fail("word from beats seen in reset");
    end
    apply_reset(1'b1);
    wait_io(2);
    if (pad_throttle !== 1'b0) begin
      fail("throttle high after reset");
    end

    // Pairing at full rate and with gaps, reader at random
    $display("- pairing");
    send_words(300, 1);
    ready_percent = 70;
    wait_drained(100);
    source_gap_percent = 40;
    ready_percent = 30;
    send_words(300, 2);
    wait_drained(100);
    if (word_valid) begin
      fail("word_valid high with the FIFO empty");
    end

    // Stalled reader: the FIFO fills to the throttle level, and the 8-beat
    // allowance of the source fits in the spare words. Two more words wait in
    // the read stages, outside the count.
    $display("- throttle");
    source_gap_percent = 0;
    ready_percent = 100;
    reader_stalled = 1'b1;
    throttle_rises = 0;
    send_words(400, 3);
    wait_io(600);
    held_words = words_sent - words_received;
    $display("  words held at the stall: %0d, throttle rises: %0d", held_words, throttle_rises);
    if (throttle_rises == 0) begin
      fail("throttle never rose");
    end
    if ((held_words < THROTTLE_LEVEL + 2) || (held_words > THROTTLE_LEVEL + 8)) begin
      fail($sformatf("%0d words held when throttled, expected 226 to 232", held_words));
    end
    reader_stalled = 1'b0;
    wait_drained(200);

    // Full FIFO: a source that ignores throttle loses every word past the
    // 256 in the macro and the 2 in the read stages
    $display("- full FIFO");
    obey_throttle = 1'b0;
    reader_stalled = 1'b1;
    send_words(300, 4);
    expected_words = expected_words[0:257];
    wait_io(700);
    reader_stalled = 1'b0;
    obey_throttle = 1'b1;
    wait_drained(200);
    send_words(20, 5);
    wait_drained(50);

    // Reset during traffic, with beats in flight
    $display("- reset in traffic");
    send_words(100, 6);
    wait_io(50);
    apply_reset(1'b1);
    source_words.delete();
    expected_words.delete();
    words_sent = 0;
    words_received = 0;
    wait_io(4);
    send_words(50, 7);
    wait_drained(50);

    // South port: random throttle and gaps, then a long throttle that fills
    // the point FIFO
    $display("- south port");
    for (int i = 0; i < 600; i++) begin
      logic [31:0] word;
      word = random_next();
      point_queue.push_back(word);
      south_expected.push_back(word);
    end
    point_gap_percent = 30;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_io);
      sp_throttle <= chance(30);
    end
    sp_throttle <= 1'b0;
    wait_io(1600);
    if (south_expected.size() != 0) begin
      fail($sformatf("%0d south words missing", south_expected.size()));
    end

    sp_throttle <= 1'b1;
    point_gap_percent = 0;
    points_written = 0;
    south_words = 0;
    for (int i = 0; i < 700; i++) begin
      logic [31:0] word;
      word = random_next();
      point_queue.push_back(word);
      south_expected.push_back(word);
    end
    wait_core(1500);
    level = points_written - south_words;
    $display("  words in the point FIFO when full: %0d", level);
    if (!point_full) begin
      fail("point FIFO not full");
    end
    if ((level < 512) || (level > 514)) begin
      fail($sformatf("point FIFO full at %0d words", level));
    end
    sp_throttle <= 1'b0;
    wait_io(1800);
    if (south_expected.size() != 0) begin
      fail($sformatf("%0d south words missing after the long throttle", south_expected.size()));
    end

    // BIST ports: the functional logic is held in reset, a word written on
    // port A is read back on port B, and a wrong expectation is flagged.
    $display("- BIST wiring");
    rst_core_n <= 1'b0;
    rst_io_n <= 1'b0;
    wait_core(4);
    bist_mode <= 1'b1;
    wait_core(2);
    bist_en <= 1'b1;
    if (pad_throttle !== 1'b1) begin
      fail("throttle low during BIST");
    end
    @(posedge clk_core);
    bist_a_men <= 1'b1;
    bist_a_wen <= 1'b1;
    bist_addr <= 9'd7;
    bist_data <= 1'b1;
    @(posedge clk_core);
    bist_a_men <= 1'b0;
    bist_a_wen <= 1'b0;
    bist_b_men <= 1'b1;
    bist_b_ren <= 1'b1;
    @(posedge clk_core);
    bist_b_men <= 1'b0;
    bist_b_ren <= 1'b0;
    bist_check_b <= 1'b1;
    bist_expect <= 1'b1;
    @(posedge clk_core);
    bist_check_b <= 1'b0;
    @(posedge clk_core);
    bist_cycle_check("input port B, right data", input_fail_b, 1'b0);
    bist_cycle_check("point port B, right data", point_fail_b, 1'b0);
    bist_check_b <= 1'b1;
    bist_expect <= 1'b0;
    @(posedge clk_core);
    bist_check_b <= 1'b0;
    @(posedge clk_core);
    bist_cycle_check("input port B, wrong data", input_fail_b, 1'b1);
    bist_cycle_check("point port B, wrong data", point_fail_b, 1'b1);
    bist_clear <= 1'b1;
    @(posedge clk_core);
    bist_clear <= 1'b0;
    bist_en <= 1'b0;
    wait_core(2);
    bist_mode <= 1'b0;
    wait_core(2);
    rst_core_n <= 1'b1;
    wait_io(4);
    rst_io_n <= 1'b1;
    wait_io(4);
    words_sent = 0;
    words_received = 0;
    send_words(40, 8);
    wait_drained(50);

    $display("- clock pins checked at %0d clock edges", clock_pin_checks);
    if (clock_pin_checks < 1000) begin
      fail("too few clock pin checks");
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
