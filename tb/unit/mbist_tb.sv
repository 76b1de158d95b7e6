// Unit testbench of mbist_controller on the kit's SRAM models.
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_HALF = 4.158;

  logic        clk;
  logic        rst_n;
  logic        start_toggle;
  logic [15:0] status;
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
  task automatic run(input logic [13:0] expected_fail, input string name);
    run_cycles = 0;
    bank_ops = 0;
    for (int macro = 0; macro < 3; macro++) begin
      dp_a_ops[macro] = 0;
      dp_b_ops[macro] = 0;
    end
    start_toggle = ~start_toggle;
    wait (status[15] === 1'b1);
    check({name, ": running, done cleared"}, status[15:14], 2'b10);

    // A second request during the run is dropped
    repeat (100) @(posedge clk);
    start_toggle = ~start_toggle;

    wait (status[14] === 1'b1);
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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
