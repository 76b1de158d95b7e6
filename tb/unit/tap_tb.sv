// Unit testbench of jtag_tap.
`timescale 1ns/1ps

module tap_tb;

  localparam real TCK_HALF = 50.0;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  logic        tck;
  logic        rst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_enable;
  logic        bist_start_toggle;
  logic [15:0] bist_status;
  logic        bist_status_request;
  logic        bist_status_ack;

  int errors;
  logic [31:0] captured;

  jtag_tap u_tap (
    .tck(tck),
    .rst_n(rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status),
    .bist_status_request(bist_status_request),
    .bist_status_ack(bist_status_ack)
  );

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_HALF) tck = ~tck;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", what, seen);
    end
  endtask

  // Inputs change after the falling edge, and tdo is sampled on the rising
  // edge, as a tester does.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_seen);
    @(negedge tck);
    #5;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_seen = tdo;
    #1;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of either register, back to Run-Test/Idle
  task automatic shift(input logic instruction_register, input int length,
                       input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction_register) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] unused;
    shift(1'b1, 4, {28'h0, code}, unused);
  endtask

  // The core side of the status handshake: a new word only once the last
  // one has been acknowledged, then the request toggles.
  task automatic offer_status(input logic [15:0] value);
    wait (bist_status_ack === bist_status_request);
    #3;
    bist_status = value;
    bist_status_request = ~bist_status_request;
  endtask

  task automatic pad_reset();
    rst_n = 1'b0;
    #(3 * TCK_HALF);
    rst_n = 1'b1;
    step(1'b0);
    step(1'b0);
    step(1'b0);
  endtask

  // tdo_enable is checked at every falling edge against the state that the
  // controller has just entered.
  logic in_shift;
  always @(negedge tck) begin
    in_shift = (u_tap.state == u_tap.SHIFT_DR) || (u_tap.state == u_tap.SHIFT_IR);
    #1;
    if (rst_n && (tdo_enable !== in_shift)) begin
      $display("FAIL tdo_enable %b in state %0d", tdo_enable, u_tap.state);
      errors++;
    end
  end

  // Update-IR and Update-DR take effect on the falling edge in their state, so
  // the new instruction and the BIST start toggle are in place before the
  // rising edge that leaves the state. The values are read at that edge,
  // ahead of its register updates.
  int   ir_updates;
  int   ctrl_updates;
  logic toggle_at_capture;

  always @(posedge tck) begin
    if (rst_n && (u_tap.state == u_tap.UPDATE_IR)) begin
      ir_updates++;
      if (u_tap.instruction !== u_tap.ir_shift) begin
        $display("FAIL instruction %b at the rising edge after Update-IR, shifted %b", u_tap.instruction, u_tap.ir_shift);
        errors++;
      end
    end
    if (rst_n && (u_tap.state == u_tap.CAPTURE_DR)) begin
      toggle_at_capture = bist_start_toggle;
    end
    if (rst_n && (u_tap.state == u_tap.UPDATE_DR) && (u_tap.instruction == 4'b1000) && u_tap.dr_shift[0]) begin
      ctrl_updates++;
      if (bist_start_toggle === toggle_at_capture) begin
        $display("FAIL BIST start toggle not moved at the rising edge after Update-DR");
        errors++;
      end
    end
  end

  // tdo must never move on a rising edge
  logic tdo_before;
  always @(posedge tck) begin
    tdo_before = tdo;
    #1;
    if (rst_n && (tdo !== tdo_before)) begin
      $display("FAIL tdo changed on a rising edge");
      errors++;
    end
  end

  initial begin
    logic toggle_before;
    errors = 0;
    tms = 1'b1;
    tdi = 1'b0;
    bist_status = 16'h0000;
    bist_status_request = 1'b0;
    ir_updates = 0;
    ctrl_updates = 0;
    rst_n = 1'b1;
    #1;
    pad_reset();

    // IDCODE after reset
    shift(1'b0, 32, 32'h0, captured);
    check("IDCODE after rst_n", captured, 32'h805B_0001);

    // IR capture
    shift(1'b1, 4, 32'h0000_000F, captured);
    check("IR capture", captured, 32'h0000_0001);

    // BYPASS: one register, captures 0, delays tdi by one bit
    shift(1'b0, 9, 32'h0000_0135, captured);
    check("BYPASS shift", captured, {23'h0, 8'h35, 1'b0});
    load_instruction(4'b0110);
    shift(1'b0, 9, 32'h0000_00CA, captured);
    check("unused code acts as BYPASS", captured, {23'h0, 8'hCA, 1'b0});

    // MBIST_STATUS through the handshake
    offer_status(16'hA5C3);
    step(1'b0);
    step(1'b0);
    load_instruction(4'b1001);
    shift(1'b0, 16, 32'h0, captured);
    check("MBIST_STATUS", captured, 32'h0000_A5C3);
    check("status request acknowledged", bist_status_ack, bist_status_request);
    offer_status(16'h4010);
    step(1'b0);
    step(1'b0);
    shift(1'b0, 16, 32'h0, captured);
    check("MBIST_STATUS again", captured, 32'h0000_4010);

    // A word that changes without a request is not taken
    bist_status = 16'h8000;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    shift(1'b0, 16, 32'h0, captured);
    check("MBIST_STATUS keeps the acknowledged word", captured, 32'h0000_4010);

    // Update-IR to Capture-DR by the shortest path: the new instruction
    // selects the register captured two edges after Update-IR
    load_instruction(4'b0001);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, IR_STATUS[i], captured[i]);
    end
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 16; i++) begin
      clock(i == 15, 1'b0, captured[i]);
    end
    step(1'b1);
    step(1'b0);
    check("MBIST_STATUS right after Update-IR", captured[15:0], 16'h4010);

    // MBIST_CTRL: 1 toggles, 0 does not
    load_instruction(4'b1000);
    toggle_before = bist_start_toggle;
    shift(1'b0, 1, 32'h1, captured);
    check("MBIST_CTRL 1 toggles", bist_start_toggle, !toggle_before);
    shift(1'b0, 1, 32'h0, captured);
    check("MBIST_CTRL 0 holds", bist_start_toggle, !toggle_before);
    shift(1'b0, 1, 32'h1, captured);
    check("MBIST_CTRL 1 toggles back", bist_start_toggle, toggle_before);
    shift(1'b0, 1, 32'h1, captured);
    toggle_before = bist_start_toggle;

    // Five tck edges with tms high from Shift-DR reach Test-Logic-Reset and
    // select IDCODE; the start toggle keeps its value.
    load_instruction(4'b1111);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 5; i++) begin
      step(1'b1);
    end
    check("state after five tms edges", u_tap.state == u_tap.TEST_LOGIC_RESET, 1);
    check("toggle kept through tms reset", bist_start_toggle, toggle_before);
    step(1'b0);
    shift(1'b0, 32, 32'h0, captured);
    check("IDCODE after tms reset", captured, 32'h805B_0001);

    // rst_n in the middle of an IR shift
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    pad_reset();
    check("toggle cleared by rst_n", bist_start_toggle, 0);
    shift(1'b0, 32, 32'h0, captured);
    check("IDCODE after rst_n in Shift-IR", captured, 32'h805B_0001);

    $display("Update-IR checked %0d times, Update-DR of MBIST_CTRL %0d times", ir_updates, ctrl_updates);
    if ((ir_updates == 0) || (ctrl_updates == 0)) begin
      $display("FAIL no update edge checked");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
