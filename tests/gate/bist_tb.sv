// Memory BIST of the chip netlist, started and read through the TAP
`timescale 1ns/10ps

module bist_tb;

  localparam real CORE_PERIOD = 8.316;
  localparam real IO_PERIOD = 24.95;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_LENGTH = 50.0;

  localparam logic [31:0] IDCODE = 32'h805B0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int HOLD_CYCLES = 25666;

  logic        clk_core = 1'b0;
  logic        clk_io = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  logic [15:0] be_data = '0;
  logic        be_valid = 1'b0;
  logic        sp_throttle = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  wire         fe_throttle;
  wire         be_throttle;
  wire  [15:0] sp_data;
  wire         sp_valid;
  wire         tdo;

  ossining_chip dut (
    .clk_core(clk_core),
    .clk_io(clk_io),
    .rst_n(rst_n),
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_throttle(fe_throttle),
    .be_data(be_data),
    .be_valid(be_valid),
    .be_throttle(be_throttle),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_throttle(sp_throttle),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode)
  );

  // The run's length is counted on the status register's running bit
  wire running = dut.\u_core/bist_status[15] ;

  // Planted fault of the negative run: read bit 5 of front bank q2 stuck at 1
`ifdef STUCK_READ_BIT
  initial force dut.\u_core/u_bank_front_2/u_macro .A_DOUT[5] = 1'b1;
`endif

  int unsigned seed = 1;
  int unsigned state;
  int          errors = 0;

  task error(string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endtask

  // Clocks
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    fork
      begin
        #(CORE_PERIOD * ($urandom(state) % 1000) / 1000.0);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #(IO_PERIOD * ($urandom % 1000) / 1000.0);
        forever #(IO_PERIOD / 2.0) clk_io = ~clk_io;
      end
      begin
        #(TCK_PERIOD * ($urandom % 1000) / 1000.0);
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none
  end

  // Run length in core cycles
  int hold_cycles = 0;
  always @(posedge clk_core) begin
    if (running === 1'b1) hold_cycles++;
  end

  // Ports stopped during the run, once the hold has had its 32 core cycles
  // to reach the I/O side
  int port_errors = 0;
  always @(negedge clk_io) begin
    if (running === 1'b1 && hold_cycles > 32 && (fe_throttle !== 1'b1 || be_throttle !== 1'b1 || sp_valid !== 1'b0)) begin
      if (port_errors < 5) begin
        error($sformatf("BIST running with fe_throttle %b, be_throttle %b, sp_valid %b", fe_throttle, be_throttle, sp_valid));
      end
      port_errors++;
    end
  end

  // JTAG: tms and tdi change on the falling edge, tdo is read on the rising edge
  task jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task jtag_idle(input int cycles);
    logic unused;
    repeat (cycles) jtag_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task jtag_shift(input bit instruction, input int length, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, unused);
    if (instruction) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], data_out[i]);
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task jtag_instruction(input logic [3:0] code);
    logic [31:0] captured;
    jtag_shift(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task check_idcode(string when);
    logic [31:0] code;
    jtag_shift(1'b0, 32, 32'h0, code);
    if (code !== IDCODE) error($sformatf("IDCODE %h %s, expected %h", code, when, IDCODE));
    else $display("%t IDCODE %h %s", $realtime, code, when);
  endtask

  task read_status(output logic [15:0] status);
    logic [31:0] shifted;
    jtag_shift(1'b0, 16, 32'h0, shifted);
    status = shifted[15:0];
  endtask

  // Fail bits of MBIST_STATUS
  function string memory_name(input int index);
    case (index)
      0, 1, 2, 3: memory_name = $sformatf("front bank q%0d", index);
      4, 5, 6, 7: memory_name = $sformatf("back bank q%0d", index - 4);
      8: memory_name = "front FIFO port A";
      9: memory_name = "front FIFO port B";
      10: memory_name = "back FIFO port A";
      11: memory_name = "back FIFO port B";
      12: memory_name = "point FIFO port A";
      default: memory_name = "point FIFO port B";
    endcase
  endfunction

  logic [15:0] status;
  logic [31:0] shifted;
  real         started;
  bit          seen_running;

  initial begin
    // Reset of the shortest length, then the TAP's own reset by tms
    #(40.0 + ($urandom % 100));
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(500.0);
    repeat (5) jtag_clock(1'b1, 1'b0, shifted[0]);
    jtag_idle(2);

    // IDCODE, selected by reset and then loaded
    check_idcode("after reset");
    jtag_instruction(IR_BYPASS);
    jtag_instruction(IR_IDCODE);
    check_idcode("loaded");

    // Start
    jtag_instruction(IR_MBIST_CTRL);
    jtag_shift(1'b0, 1, 32'h1, shifted);
    started = $realtime;
    jtag_instruction(IR_MBIST_STATUS);

    // Poll until done
    status = '0;
    seen_running = 1'b0;
    while (status[14] !== 1'b1 && $realtime - started < 2.0 * HOLD_CYCLES * CORE_PERIOD) begin
      jtag_idle(40);
      read_status(status);
      if ($isunknown(status)) error($sformatf("MBIST_STATUS %b has unknown bits", status));
      if (status[15] === 1'b1) seen_running = 1'b1;
    end
    $display("%t MBIST_STATUS %h after %.1f us, functional hold %0d core cycles",
             $realtime, status, ($realtime - started) / 1000.0, hold_cycles);

    // Result
    if (!seen_running) error("MBIST_STATUS never showed a run in progress");
    if (status[14] !== 1'b1) error("BIST not done within twice its length");
    for (int i = 0; i < 14; i++) begin
      if (status[i] !== 1'b0) error($sformatf("MBIST_STATUS fail bit %0d (%s) is %b", i, memory_name(i), status[i]));
    end
    if (status !== 16'h4000) error($sformatf("MBIST_STATUS %h, expected 4000", status));
    if (hold_cycles != HOLD_CYCLES) error($sformatf("functional hold of %0d core cycles, expected %0d", hold_cycles, HOLD_CYCLES));

    // Operation resumes after the run
    jtag_idle(10);
    if (fe_throttle !== 1'b0 || be_throttle !== 1'b0) begin
      error($sformatf("throttles %b %b a microsecond after the run, expected 0 0", fe_throttle, be_throttle));
    end
    jtag_instruction(IR_IDCODE);
    check_idcode("after the run");

    if (errors == 0) begin
      $display("GATE BIST PASS: MBIST_STATUS %h, hold %0d core cycles, IDCODE %h, seed %0d",
               status, hold_cycles, IDCODE, seed);
    end else begin
      $display("GATE BIST FAIL: MBIST_STATUS %h, hold %0d core cycles, %0d errors, seed %0d",
               status, hold_cycles, errors, seed);
    end
    $finish;
  end

endmodule
