// Unit testbench of mbist_controller on the kit's SRAM models.
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_HALF = 4.158;

  logic        clk;
  logic        rst_n;
  logic        start_toggle;
  logic [15:0] status;
  logic        status_request;
  logic        status_ack;
  logic        status_ack_crossed;
  logic        func_hold;
  logic        bist_mode;

  logic        bank_en;
  logic        bank_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic        bank_data;
  logic        bank_check;
  logic        bank_expect;
  logic [7:0]  bank_fail;

  logic [2:0]  dp_en;
  logic        dp_a_men;
  logic        dp_a_wen;
  logic        dp_a_ren;
  logic        dp_b_men;
  logic        dp_b_wen;
  logic        dp_b_ren;
  logic [8:0]  dp_addr;
  logic        dp_data;
  logic [2:0]  dp_check_a;
  logic [2:0]  dp_check_b;
  logic        dp_expect;
  logic [2:0]  dp_fail_a;
  logic [2:0]  dp_fail_b;
  logic        clear;

  logic [7:0][63:0] bank_dout;
  logic [1:0][31:0] cluster_a_dout;
  logic [1:0][31:0] cluster_b_dout;
  logic [31:0]      point_a_dout;
  logic [31:0]      point_b_dout;

  int errors;

  mbist_controller u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start_toggle(start_toggle),
    .status(status),
    .status_request(status_request),
    .status_ack(status_ack_crossed),
    .func_hold(func_hold),
    .bist_mode(bist_mode),
    .bank_en(bank_en),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .bank_check(bank_check),
    .bank_expect(bank_expect),
    .bank_fail(bank_fail),
    .dp_en(dp_en),
    .dp_a_men(dp_a_men),
    .dp_a_wen(dp_a_wen),
    .dp_a_ren(dp_a_ren),
    .dp_b_men(dp_b_men),
    .dp_b_wen(dp_b_wen),
    .dp_b_ren(dp_b_ren),
    .dp_addr(dp_addr),
    .dp_data(dp_data),
    .dp_check_a(dp_check_a),
    .dp_check_b(dp_check_b),
    .dp_expect(dp_expect),
    .dp_fail_a(dp_fail_a),
    .dp_fail_b(dp_fail_b),
    .clear(clear)
  );

  // Memories with their functional ports idle, as under func_hold
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_1p512x64 u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr(9'd0),
      .din(64'd0),
      .dout(bank_dout[bank]),
      .bist_en(bank_en),
      .bist_men(bank_men),
      .bist_wen(bank_wen),
      .bist_ren(bank_ren),
      .bist_addr(bank_addr),
      .bist_data(bank_data),
      .bist_check(bank_check),
      .bist_expect(bank_expect),
      .bist_clear(clear),
      .bist_fail(bank_fail[bank])
    );
  end

  for (genvar side = 0; side < 2; side++) begin : g_cluster_fifo
    sram_2p256x32 u_fifo (
      .clk_core(clk),
      .rst_n(rst_n),
      .a_clk(clk),
      .a_men(1'b0),
      .a_wen(1'b0),
      .a_ren(1'b0),
      .a_addr(8'd0),
      .a_din(32'd0),
      .a_dout(cluster_a_dout[side]),
      .b_clk(clk),
      .b_men(1'b0),
      .b_wen(1'b0),
      .b_ren(1'b0),
      .b_addr(8'd0),
      .b_din(32'd0),
      .b_dout(cluster_b_dout[side]),
      .bist_en(dp_en[side]),
      .bist_a_men(dp_a_men),
      .bist_a_wen(dp_a_wen),
      .bist_a_ren(dp_a_ren),
      .bist_b_men(dp_b_men),
      .bist_b_wen(dp_b_wen),
      .bist_b_ren(dp_b_ren),
      .bist_addr(dp_addr[7:0]),
      .bist_data(dp_data),
      .bist_check_a(dp_check_a[side]),
      .bist_check_b(dp_check_b[side]),
      .bist_expect(dp_expect),
      .bist_clear(clear),
      .bist_fail_a(dp_fail_a[side]),
      .bist_fail_b(dp_fail_b[side])
    );
  end

  sram_2p512x32 u_point_fifo (
    .clk_core(clk),
    .rst_n(rst_n),
    .a_clk(clk),
    .a_men(1'b0),
    .a_wen(1'b0),
    .a_ren(1'b0),
    .a_addr(9'd0),
    .a_din(32'd0),
    .a_dout(point_a_dout),
    .b_clk(clk),
    .b_men(1'b0),
    .b_wen(1'b0),
    .b_ren(1'b0),
    .b_addr(9'd0),
    .b_din(32'd0),
    .b_dout(point_b_dout),
    .bist_en(dp_en[2]),
    .bist_a_men(dp_a_men),
    .bist_a_wen(dp_a_wen),
    .bist_a_ren(dp_a_ren),
    .bist_b_men(dp_b_men),
    .bist_b_wen(dp_b_wen),
    .bist_b_ren(dp_b_ren),
    .bist_addr(dp_addr),
    .bist_data(dp_data),
    .bist_check_a(dp_check_a[2]),
    .bist_check_b(dp_check_b[2]),
    .bist_expect(dp_expect),
    .bist_clear(clear),
    .bist_fail_a(dp_fail_a[2]),
    .bist_fail_b(dp_fail_b[2])
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_HALF) clk = ~clk;
    end
  end

  // Status read on tck
  // tck runs at 10 MHz, but one low phase can be stretched so that a rising
  // edge lands at tck_target. Every wire between the two clock domains gets
  // its own delay below one core period, the bound that the SDC sets on these
  // crossings, with running late and done early.
  localparam real TCK_HALF = 50.0;

  logic        tck;
  realtime     tck_target;
  realtime     skew [16];
  realtime     request_skew;
  realtime     ack_skew;
  logic [15:0] status_crossed;
  logic        status_request_crossed;
  logic        tdo;
  logic        tdo_enable;

  initial begin
    tck = 1'b0;
    tck_target = 0.0;
    skew[15] = 7.0;
    skew[14] = 1.0;
    for (int i = 0; i < 14; i++) begin
      skew[i] = $urandom_range(8000) / 1000.0;
    end
    request_skew = $urandom_range(8000) / 1000.0;
    ack_skew = $urandom_range(8000) / 1000.0;
    forever begin
      #(TCK_HALF);
      if ((tck_target > 0.0) && (tck_target >= $realtime) && (tck_target < $realtime + 2.0 * TCK_HALF)) begin
        #(tck_target - $realtime);
        tck_target = 0.0;
      end
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
    end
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

  jtag_tap u_tap (
    .tck(tck),
    .rst_n(rst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bist_start_toggle(),
    .bist_status(status_crossed),
    .bist_status_request(status_request_crossed),
    .bist_status_ack(status_ack)
  );

  // Every word that the TAP can capture must be one that the controller held.
  // Once the TAP has seen a run, running or done must be set in every word.
  bit   status_held [0:65535];
  bit   run_seen;
  int   status_reads;
  int   status_reads_at_end;
  int   status_bad_reads;
  realtime run_end;

  always @(posedge clk) begin
    status_held[{u_bist.running, u_bist.done, u_bist.fail}] = 1'b1;
  end

  always @(negedge u_bist.running) begin
    run_end = $realtime;
  end

  always @(negedge rst_n) begin
    run_seen = 1'b0;
  end

  always @(posedge tck) begin
    #1;
    if (rst_n) begin
      status_reads++;
      if (($realtime > run_end - 2000.0) && ($realtime < run_end + 2000.0)) begin
        status_reads_at_end++;
      end
      if ((u_tap.status_tck[15] && u_tap.status_tck[14]) || (run_seen && !u_tap.status_tck[15] && !u_tap.status_tck[14]) ||
          !status_held[u_tap.status_tck]) begin
        $display("FAIL MBIST_STATUS read %h at %0t, not a word the controller held", u_tap.status_tck, $time);
        errors++;
        status_bad_reads++;
      end
      run_seen |= u_tap.status_tck[15] || u_tap.status_tck[14];
    end
  end

  // Order of the mode changes
  // An enable or the clock mux select may only move while every memory port
  // is idle, and only after the hold has lasted 32 cycles.
  int   hold_cycles;
  int   run_cycles;
  logic bank_en_last;
  logic [2:0] dp_en_last;
  logic bist_mode_last;
  logic func_hold_last;
  int   bank_ops;
  int   dp_a_ops [3];
  int   dp_b_ops [3];

  always @(posedge clk) begin
    if (rst_n) begin
      if ((bank_en !== bank_en_last) || (dp_en !== dp_en_last)) begin
        if (!bist_mode || (hold_cycles < 32) || bank_men || dp_a_men || dp_b_men) begin
          $display("FAIL enable moved at %0t: mode %b hold %0d", $time, bist_mode, hold_cycles);
          errors++;
        end
      end
      if (bist_mode !== bist_mode_last) begin
        if (bank_en || (dp_en != 3'b000) || bank_en_last || (dp_en_last != 3'b000) || (hold_cycles < 32)) begin
          $display("FAIL clock mux select moved with an enable at %0t", $time);
          errors++;
        end
      end
      if ((func_hold !== func_hold_last) && (bist_mode || bist_mode_last)) begin
        $display("FAIL func_hold moved in BIST mode at %0t", $time);
        errors++;
      end
      if ($countones(dp_en) > 1) begin
        $display("FAIL dp_en not one-hot at %0t", $time);
        errors++;
      end
      if (bank_men && bank_en) begin
        bank_ops++;
      end
      for (int macro = 0; macro < 3; macro++) begin
        if (dp_en[macro] && dp_a_men) begin
          dp_a_ops[macro]++;
        end
        if (dp_en[macro] && dp_b_men) begin
          dp_b_ops[macro]++;
        end
      end
      hold_cycles = func_hold ? hold_cycles + 1 : 0;
      if (func_hold) begin
        run_cycles++;
      end
    end
    bank_en_last = bank_en;
    dp_en_last = dp_en;
    bist_mode_last = bist_mode;
    func_hold_last = func_hold;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", what, seen);
    end
  endtask

  // One run from the toggle to done
  // The first run measures the time from the toggle to the end of the run,
  // and each later run aligns a tck edge inside the skew of its status bits.
  realtime run_start;
  realtime run_length;

  task automatic run(input logic [13:0] expected_fail, input string name);
    run_cycles = 0;
    bank_ops = 0;
    for (int macro = 0; macro < 3; macro++) begin
      dp_a_ops[macro] = 0;
      dp_b_ops[macro] = 0;
    end
    @(negedge clk);
    start_toggle = ~start_toggle;
    run_start = $realtime;
    if (run_length > 0.0) begin
      tck_target = run_start + run_length + (skew[15] + skew[14]) / 2.0;
    end
    wait (status[15] === 1'b1);
    check({name, ": running, done cleared"}, status[15:14], 2'b10);

    // A second request during the run is dropped
    repeat (100) @(posedge clk);
    start_toggle = ~start_toggle;

    wait (status[14] === 1'b1);
    run_length = run_end - run_start;
    @(posedge clk);
    #1;
    check({name, ": status"}, status, {2'b01, expected_fail});
    check({name, ": bank operations"}, bank_ops, 10 * 512);
    check({name, ": front FIFO A, B operations"}, {dp_a_ops[0][15:0], dp_b_ops[0][15:0]}, {16'd2560, 16'd2560});
    check({name, ": back FIFO A, B operations"}, {dp_a_ops[1][15:0], dp_b_ops[1][15:0]}, {16'd2560, 16'd2560});
    check({name, ": point FIFO A, B operations"}, {dp_a_ops[2][15:0], dp_b_ops[2][15:0]}, {16'd5120, 16'd5120});
    $display("FIGURE bist_cycles %0d", run_cycles);
    if ((run_cycles < 25600) || (run_cycles > 25800)) begin
      $display("FAIL run length %0d cycles", run_cycles);
      errors++;
    end

    // Nothing restarts after the run
    repeat (200) @(posedge clk);
    check({name, ": idle after the run"}, {func_hold, status[15:14]}, 3'b001);
  endtask

  initial begin
    errors = 0;
    run_length = 0.0;
    run_end = 0.0;
    run_seen = 1'b0;
    status_reads = 0;
    status_reads_at_end = 0;
    status_bad_reads = 0;
    start_toggle = 1'b0;
    rst_n = 1'b0;
    bank_en_last = 1'b0;
    dp_en_last = 3'b000;
    bist_mode_last = 1'b0;
    func_hold_last = 1'b0;
    hold_cycles = 0;
    #50;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check("status after reset", status, 16'h0000);

    run(14'h0000, "clean run");

    // Stuck-at one on a back bank output bit, and an address fault in a
    // front bank that folds word 16 onto word 0 and so on
    force g_bank[5].u_bank.dout[37] = 1'b1;
    force g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[4] = 1'b0;
    run(14'h0024, "back bank q1 bit 37 stuck at 1, front bank q2 address bit 4 stuck at 0");
    release g_bank[5].u_bank.dout[37];
    release g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[4];

    // Stuck-at zero on the point FIFO's port B, then on the front FIFO's port A
    force u_point_fifo.b_dout[3] = 1'b0;
    force g_cluster_fifo[0].u_fifo.a_dout[30] = 1'b0;
    run(14'h2100, "point FIFO B and front FIFO A stuck at 0");
    release u_point_fifo.b_dout[3];
    release g_cluster_fifo[0].u_fifo.a_dout[30];

    // The next clean run clears the fail bits
    run(14'h0000, "clean run after faults");

    // rst_n clears done
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check("status after rst_n", status, 16'h0000);
    $display("MBIST_STATUS reads on tck: %0d, %0d within 2 us of a run's end, %0d not a word the controller held",
             status_reads, status_reads_at_end, status_bad_reads);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
