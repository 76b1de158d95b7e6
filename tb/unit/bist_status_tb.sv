// Unit testbench of the BIST status handshake under rst_n and restarts
`timescale 1ns / 1ps

module bist_status_tb;

  localparam real CORE_PERIOD = 8.316;
  localparam real IO_PERIOD = 24.95;
  localparam real TCK_HALF = 50.0;
  localparam real RESET_LENGTH = 50.0;
  localparam real LAG_LIMIT = 1000.0;
  localparam int RESET_POINTS = 48;
  localparam int RESTART_LAST = 40;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk_core = 1'b0;
  logic clk_io = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Clocks
  // The core and I/O clocks start at random phases. tck is driven by the
  // JTAG driver below.
  real core_phase;
  real io_phase;

  initial begin
    core_phase = $urandom_range(999) * CORE_PERIOD / 1000.0;
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    io_phase = $urandom_range(999) * IO_PERIOD / 1000.0;
    #(io_phase);
    forever #(IO_PERIOD / 2.0) clk_io = !clk_io;
  end

  // Design
  logic        rst_core_n;
  logic        rst_tck_n;
  logic        rst_core_func_n;
  logic        rst_io_func_n;
  logic        func_hold;
  logic        bist_mode;
  logic        start_toggle;
  logic        start_toggle_crossed;
  logic [15:0] status;
  logic [15:0] status_crossed;
  logic        status_request;
  logic        status_request_crossed;
  logic        status_ack;
  logic        status_ack_crossed;
  logic        tdo;
  logic        tdo_enable;

  reset_ctrl u_reset (
    .clk_core(clk_core),
    .clk_io(clk_io),
    .tck(tck),
    .rst_pad_n(rst_n),
    .test_mode(1'b0),
    .func_hold(func_hold),
    .rst_core_n(rst_core_n),
    .rst_tck_n(rst_tck_n),
    .rst_core_func_n(rst_core_func_n),
    .rst_io_func_n(rst_io_func_n)
  );

  // The memories are left out. Their fail inputs are 0, so a clean run ends
  // with status 4000.
  mbist_controller u_bist (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .start_toggle(start_toggle_crossed),
    .status(status),
    .status_request(status_request),
    .status_ack(status_ack_crossed),
    .func_hold(func_hold),
    .bist_mode(bist_mode),
    .bank_en(),
    .bank_men(),
    .bank_wen(),
    .bank_ren(),
    .bank_addr(),
    .bank_data(),
    .bank_check(),
    .bank_expect(),
    .bank_fail(8'h00),
    .dp_en(),
    .dp_a_men(),
    .dp_a_wen(),
    .dp_a_ren(),
    .dp_b_men(),
    .dp_b_wen(),
    .dp_b_ren(),
    .dp_addr(),
    .dp_data(),
    .dp_check_a(),
    .dp_check_b(),
    .dp_expect(),
    .dp_fail_a(3'b000),
    .dp_fail_b(3'b000),
    .clear()
  );

  jtag_tap u_tap (
    .tck(tck),
    .rst_n(rst_tck_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bist_start_toggle(start_toggle),
    .bist_status(status_crossed),
    .bist_status_request(status_request_crossed),
    .bist_status_ack(status_ack)
  );

  // Crossing wires
  // Each wire between the clock domains gets its own delay below one core
  // period, the bound that the SDC sets on them.
  realtime skew [16];
  realtime request_skew;
  realtime ack_skew;
  realtime toggle_skew;

  initial begin
    for (int i = 0; i < 16; i++) begin
      skew[i] = $urandom_range(8000) / 1000.0;
    end
    request_skew = $urandom_range(8000) / 1000.0;
    ack_skew = $urandom_range(8000) / 1000.0;
    toggle_skew = $urandom_range(8000) / 1000.0;
  end

  for (genvar i = 0; i < 16; i++) begin : g_status_crossing
    always @(status[i]) begin
      status_crossed[i] <= #(skew[i]) status[i];
    end
  end

  always @(status_request) begin
    status_request_crossed <= #(request_skew) status_request;
  end

  always @(status_ack) begin
    status_ack_crossed <= #(ack_skew) status_ack;
  end

  always @(start_toggle) begin
    start_toggle_crossed <= #(toggle_skew) start_toggle;
  end

  // JTAG driver
  // Every tck cycle takes one step from the queue, or idles with tms low.
  // A step may fix the time of its rising edge, which stretches the low
  // phase, so that a falling edge in Update-DR lands where the test wants it.
  typedef struct {
    bit      tms;
    bit      tdi;
    bit      capture;
    realtime rise_at;
  } jtag_step_t;

  jtag_step_t steps [$];
  bit         tdo_seen [$];
  int         steps_done = 0;

  initial begin
    forever begin
      jtag_step_t step;
      step = '{tms: 1'b0, tdi: 1'b0, capture: 1'b0, rise_at: 0.0};
      if (steps.size() > 0) begin
        step = steps.pop_front();
      end
      tms = step.tms;
      tdi = step.tdi;
      if (step.rise_at > $realtime + TCK_HALF) begin
        #(step.rise_at - $realtime);
      end else begin
        #(TCK_HALF);
      end
      tck = 1'b1;
      if (step.capture) begin
        tdo_seen.push_back(tdo);
      end
      #(TCK_HALF);
      tck = 1'b0;
      steps_done++;
    end
  end

  task automatic jtag_step(input bit tms_value, input bit tdi_value, input realtime rise_at = 0.0,
                           input bit capture = 1'b0);
    steps.push_back('{tms: tms_value, tdi: tdi_value, capture: capture, rise_at: rise_at});
  endtask

  task automatic jtag_wait();
    int target;
    target = steps_done + steps.size() + 1;
    wait (steps_done >= target);
  endtask

  // From Run-Test/Idle, back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, code[i]);
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_wait();
  endtask

  // Shift a 1 into MBIST_CTRL and wait in Pause-DR
  task automatic arm_start();
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b1, 1'b1);
    jtag_step(1'b0, 1'b0);
    jtag_wait();
  endtask

  // From Pause-DR through Exit2-DR to Update-DR, whose falling edge toggles
  // the start at toggle_at (0 for the soonest), then to Run-Test/Idle
  task automatic fire_start(input realtime toggle_at = 0.0);
    realtime rise_at;
    rise_at = 0.0;
    if (toggle_at > 0.0) begin
      if (toggle_at - 6.0 * TCK_HALF > $realtime) begin
        #(toggle_at - 6.0 * TCK_HALF - $realtime);
      end
      rise_at = toggle_at - TCK_HALF;
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b1, 1'b0, rise_at);
    jtag_step(1'b0, 1'b0);
    jtag_wait();
  endtask

  task automatic start_run();
    load_instruction(IR_MBIST_CTRL);
    arm_start();
    fire_start();
  endtask

  task automatic read_status(output logic [15:0] value);
    load_instruction(IR_MBIST_STATUS);
    tdo_seen.delete();
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int i = 0; i < 16; i++) begin
      jtag_step(i == 15, 1'b0, 0.0, 1'b1);
    end
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_wait();
    for (int i = 0; i < 16; i++) begin
      value[i] = tdo_seen[i];
    end
  endtask

  // Words the TAP may show
  // Every word that the TAP loads must be one that the controller held.
  // Once the TAP has seen a run since the last reset, exactly one of running
  // and done is set. The times at which running and done appear are kept
  // for the lag checks.
  bit      status_held [0:65535];
  bit      run_seen = 1'b0;
  bit      tap_was_reset = 1'b0;
  int      tap_reads = 0;
  int      first_reads = 0;
  realtime tap_done_at = 0.0;
  realtime tap_running_at = 0.0;

  always @(posedge clk_core) begin
    status_held[{u_bist.running, u_bist.done, u_bist.fail}] = 1'b1;
  end

  always @(negedge rst_tck_n) begin
    tap_was_reset = 1'b1;
    run_seen = 1'b0;
  end

  logic [15:0] word_before = 16'h0000;

  always @(posedge tck) begin
    logic [15:0] word;
    #1;
    word = u_tap.status_tck;
    if (rst_tck_n) begin
      tap_reads++;
      if (tap_was_reset) begin
        first_reads++;
        if ((word !== 16'h0000) || (u_tap.bist_status_ack !== 1'b0)) begin
          fail($sformatf("first read after release gave %h with acknowledge %b", word, u_tap.bist_status_ack));
        end
        tap_was_reset = 1'b0;
      end
      if (!status_held[word] || (word[15] && word[14]) || (run_seen && !word[15] && !word[14])) begin
        fail($sformatf("MBIST_STATUS would read %h, not a word the controller held", word));
      end
      run_seen |= word[15] || word[14];
      if (word[14] && !word_before[14] && (tap_done_at == 0.0)) begin
        tap_done_at = $realtime;
      end
      if (word[15] && !word_before[15] && (tap_running_at == 0.0)) begin
        tap_running_at = $realtime;
      end
    end
    word_before = word;
  end

  // Controller events
  realtime toggle_arrived = 0.0;
  realtime done_at = 0.0;

  // Run length, from the first core edge after the start toggle arrives to
  // the edge that sets done
  int      run_cycles = 0;
  realtime first_edge = 0.0;

  always @(posedge start_toggle_crossed or negedge start_toggle_crossed) begin
    toggle_arrived = $realtime;
    @(posedge clk_core);
    first_edge = $realtime;
  end

  always @(posedge u_bist.done) begin
    done_at = $realtime;
  end

  // Acknowledge turnaround
  // The acknowledge passes two clk_core flops before the controller may act
  // on it, so the holding register and the request must not change before
  // the third core edge after the acknowledge changes at the controller.
  // A core edge at the very time of the change is counted, because the order
  // of the two within that time step is free.
  int      core_edges = 0;
  realtime core_edge_at = -1.0;
  int      edges_before_ack = 0;
  realtime reload_at = -1.0;
  int      reloads = 0;
  int      fewest_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_at = $realtime;
  end

  always @(status_ack_crossed) begin
    edges_before_ack = (core_edge_at == $realtime) ? core_edges - 1 : core_edges;
  end

  always @(status or status_request) begin
    int edges;
    edges = core_edges - edges_before_ack;
    if (rst_core_n && (reload_at != $realtime)) begin
      reload_at = $realtime;
      reloads++;
      if (edges < 3) begin
        fail($sformatf("holding register reloaded at core edge %0d after the acknowledge changed", edges));
      end
      if ((fewest_edges == 0) || (edges < fewest_edges)) begin
        fewest_edges = edges;
      end
    end
  end

  // Resets
  task automatic pulse_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // A pending step would be taken by the TAP in reset, so the queue is
  // drained first. After the reset the TAP idles into Run-Test/Idle.
  task automatic reset_at(input realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
    pulse_reset();
    wait (rst_tck_n === 1'b1);
    repeat (3) @(posedge tck);
  endtask

  // The time at the start of core cycle k after the given time, plus a
  // random part of that cycle
  task automatic core_cycle_time(input realtime from, input int k, output realtime at);
    realtime edge_at;
    if (from > $realtime) begin
      #(from - $realtime);
    end
    @(posedge clk_core);
    edge_at = $realtime;
    at = edge_at + k * CORE_PERIOD + $urandom_range(100, 900) * CORE_PERIOD / 1000.0;
  endtask

  // A start must reach the TAP as running within the lag limit
  task automatic expect_running(input string when);
    realtime from;
    wait (toggle_arrived > 0.0);
    from = toggle_arrived;
    while ((tap_running_at == 0.0) && ($realtime <= from + LAG_LIMIT)) begin
      @(posedge tck);
    end
    if ((tap_running_at == 0.0) || (tap_running_at > from + LAG_LIMIT)) begin
      fail($sformatf("%s: running not at the TAP %0.0f ns after the start", when, LAG_LIMIT));
    end
  endtask

  task automatic wait_done_at_tap();
    while ((tap_done_at == 0.0) && ($realtime <= done_at + LAG_LIMIT)) begin
      @(posedge tck);
    end
  endtask

  task automatic clear_marks();
    toggle_arrived = 0.0;
    tap_done_at = 0.0;
    tap_running_at = 0.0;
  endtask

  // Watchdog
  initial begin
    #(100_000_000.0);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime at;
    realtime predicted;
    logic [15:0] value;
    realtime lag_done;
    realtime lag_running;
    realtime worst_done;
    realtime worst_running;
    int restart_cycles [$];
    bit placed;

    worst_done = 0.0;
    worst_running = 0.0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait (rst_tck_n === 1'b1);
    repeat (3) @(posedge tck);

    // Reference run
    clear_marks();
    start_run();
    expect_running("first run");
    wait (done_at > 0.0);
    run_cycles = int'((done_at - first_edge) / CORE_PERIOD);
    wait_done_at_tap();
    if ((tap_done_at == 0.0) || (tap_done_at > done_at + LAG_LIMIT)) begin
      fail("done not at the TAP 1 us after the end of the first run");
    end
    read_status(value);
    if (value !== 16'h4000) begin
      fail($sformatf("MBIST_STATUS %h after the first run, expected 4000", value));
    end
    $display("reference run: %0d core cycles from the start to done", run_cycles);

    // rst_n in each core cycle of the start handshake, counted from the
    // start toggle's arrival. Every run after a reset must show running.
    for (int k = 0; k < RESET_POINTS; k++) begin
      reset_at($realtime);
      clear_marks();
      start_run();
      core_cycle_time(toggle_arrived, k, at);
      reset_at(at);
      clear_marks();
      start_run();
      expect_running($sformatf("start after rst_n in start cycle %0d", k));
    end
    $display("rst_n placed in %0d core cycles of the start handshake", RESET_POINTS);

    // rst_n in each core cycle of the end handshake, counted from the edge
    // that sets done. The run started after each reset is the next one.
    reset_at($realtime);
    done_at = 0.0;
    clear_marks();
    start_run();
    for (int k = 0; k < RESET_POINTS; k++) begin
      wait (done_at > 0.0);
      core_cycle_time(done_at, k, at);
      if (at > done_at + LAG_LIMIT) begin
        wait_done_at_tap();
      end
      reset_at(at);
      if ((tap_done_at > 0.0) && (tap_done_at > done_at)) begin
        lag_done = tap_done_at - done_at;
        if (lag_done > worst_done) begin
          worst_done = lag_done;
        end
      end
      done_at = 0.0;
      clear_marks();
      start_run();
      expect_running($sformatf("start after rst_n in end cycle %0d", k));
    end
    $display("rst_n placed in %0d core cycles of the end handshake", RESET_POINTS);

    // Restarts 0 to 40 core cycles after done, while the done word crosses.
    // The start toggle is timed from the predicted end of the run that is
    // going, and the TAP must show done before it shows the new run.
    for (int k = 0; k <= RESTART_LAST; k++) begin
      realtime arrive_at;
      realtime run_first_edge;
      run_first_edge = first_edge;
      predicted = run_first_edge + run_cycles * CORE_PERIOD;
      arrive_at = predicted + (k + $urandom_range(100, 900) / 1000.0) * CORE_PERIOD;
      load_instruction(IR_MBIST_CTRL);
      arm_start();
      done_at = 0.0;
      tap_done_at = 0.0;
      fire_start(arrive_at - toggle_skew);
      if ((done_at == 0.0) || (done_at > predicted + 1.5 * CORE_PERIOD) || (done_at < predicted - 1.5 * CORE_PERIOD)) begin
        fail($sformatf("restart %0d: the run ended at %0t, predicted %0t", k, done_at, predicted));
      end
      run_cycles = int'((done_at - run_first_edge) / CORE_PERIOD);
      restart_cycles.push_back(int'((toggle_arrived - done_at) / CORE_PERIOD - 0.5));
      tap_running_at = 0.0;
      expect_running($sformatf("restart %0d cycles after done", k));
      if ((tap_done_at == 0.0) || (tap_done_at > tap_running_at)) begin
        fail($sformatf("restart %0d cycles after done: done never reached the TAP", k));
      end else begin
        lag_done = tap_done_at - done_at;
        lag_running = tap_running_at - toggle_arrived;
        if (lag_done > worst_done) begin
          worst_done = lag_done;
        end
        if (lag_running > worst_running) begin
          worst_running = lag_running;
        end
      end
    end
    for (int k = 0; k <= RESTART_LAST; k++) begin
      placed = 1'b0;
      foreach (restart_cycles[i]) begin
        placed |= restart_cycles[i] == k;
      end
      if (!placed) begin
        fail($sformatf("no restart %0d core cycles after done", k));
      end
    end
    $display("%0d restarts, 0 to %0d core cycles after done", restart_cycles.size(), RESTART_LAST);

    // The last restart runs to its end
    done_at = 0.0;
    tap_done_at = 0.0;
    wait (done_at > 0.0);
    wait_done_at_tap();
    if ((tap_done_at == 0.0) || (tap_done_at > done_at + LAG_LIMIT)) begin
      fail("done not at the TAP 1 us after the end of the last run");
    end
    read_status(value);
    if (value !== 16'h4000) begin
      fail($sformatf("MBIST_STATUS %h after the last run, expected 4000", value));
    end

    $display("TAP words checked: %0d, %0d of them first after a release", tap_reads, first_reads);
    $display("done reached the TAP within %0.0f ns of the end, running within %0.0f ns of a restart",
             worst_done, worst_running);
    $display("holding register reloaded %0d times, the soonest at core edge %0d after an acknowledge",
             reloads, fewest_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
