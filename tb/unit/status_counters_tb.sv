// Unit testbench of the status counters 0x10 to 0x19
`timescale 1ns/1ps

module status_counters_tb;

  localparam int COUNTERS = 10;
  localparam real PERIOD = 8.316;
  localparam int SATURATION_CYCLES = 65540;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [COUNTERS-1:0] events = '0;
  logic [COUNTERS-1:0] doubles = '0;
  logic [7:0]          address = 8'h00;
  logic                clear = 1'b0;
  logic [15:0]         data;

  int errors = 0;
  int checks = 0;
  int meets = 0;
  int counter_meets [COUNTERS];
  int expected [COUNTERS];

  // Events in address order from 0x10
  status_regs u_status (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .front_drop_order(events[0]),
    .back_drop_order(events[1]),
    .front_drop_full(events[2]),
    .back_drop_full(events[3]),
    .front_unexpected(events[4]),
    .back_unexpected(events[5]),
    .front_freed(events[6]),
    .back_freed({doubles[7], events[7] & !doubles[7]}),
    .window_overflow({doubles[8], events[8] & !doubles[8]}),
    .back_drop_config(events[9]),
    .front_passed(16'hBEEF),
    .back_passed(16'h0123),
    .address(address),
    .data(data),
    .clear(clear)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // One core cycle of events and a clear at one address. Inputs change 1 ns
  // after the rising edge, since the counters run on a gated clock.
  // Counters 0x17 and 0x18 take two events in a cycle where double is set.
  task automatic cycle(input logic [COUNTERS-1:0] pulse, input bit clearing, input logic [7:0] at,
                       input logic [COUNTERS-1:0] double = '0);
    int amount;
    events = pulse;
    doubles = double & pulse & COUNTERS'(10'b01_1000_0000);
    clear = clearing;
    address = at;
    @(posedge clk);
    #1;
    events = '0;
    doubles = '0;
    clear = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      amount = pulse[i] ? ((double[i] && (i == 7 || i == 8)) ? 2 : 1) : 0;
      if (clearing && at == 8'(8'h10 + i)) begin
        expected[i] = amount;
      end else if (expected[i] + amount > 32'hFFFF) begin
        expected[i] = 32'hFFFF;
      end else begin
        expected[i] += amount;
      end
    end
  endtask

  // A wrong count is reported once, and the expected count follows the counter from there
  task automatic check_counters(input string when);
    for (int i = 0; i < COUNTERS; i++) begin
      address = 8'(8'h10 + i);
      #0.1;
      checks++;
      if (data !== 16'(expected[i])) begin
        errors++;
        $display("ERROR %s: counter %h reads %h, expected %h", when, address, data, 16'(expected[i]));
        expected[i] = int'(data);
      end
    end
  endtask

  task automatic reset_counters();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    foreach (expected[i]) expected[i] = 0;
    @(posedge clk);
    #1;
  endtask

  task automatic meet(input int counter, input logic [COUNTERS-1:0] others, input string when);
    cycle(others | (COUNTERS'(1) << counter), 1'b1, 8'(8'h10 + counter));
    meets++;
    counter_meets[counter]++;
    check_counters($sformatf("clear of %h meeting an event, %s", 8'(8'h10 + counter), when));
  endtask

  initial begin
    #1;
    reset_counters();
    check_counters("after reset");

    // Plain counts, one counter at a time and all together
    for (int i = 0; i < COUNTERS; i++) begin
      repeat (i + 2) cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
    end
    cycle('1, 1'b0, 8'h00);
    check_counters("plain count");

    // Plain clears, and a clear with an event on another counter
    cycle('0, 1'b1, 8'h10);
    cycle('0, 1'b1, 8'h14);
    cycle(10'b00_0000_0010, 1'b1, 8'h19);
    check_counters("plain clear");
    for (int i = 0; i < COUNTERS; i++) begin
      cycle(~(COUNTERS'(1) << i), 1'b1, 8'(8'h10 + i));
      check_counters($sformatf("clear of %h beside events on the others", 8'(8'h10 + i)));
    end

    // An event in the cycle before a clear is lost, one in the cycle after counts
    repeat (3) cycle('1, 1'b0, 8'h00);
    cycle(10'b00_0000_0100, 1'b0, 8'h00);
    cycle('0, 1'b1, 8'h12);
    check_counters("event in the cycle before a clear");
    cycle(10'b00_0000_0100, 1'b0, 8'h00);
    check_counters("event in the cycle after a clear");

    // A clear that meets an event leaves 1, on every counter, alone and with
    // events on the others, and the counter goes on from there
    for (int i = 0; i < COUNTERS; i++) begin
      repeat (4) cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
      meet(i, '0, "alone");
      cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
      repeat (2) cycle('1, 1'b0, 8'h00);
      meet(i, '1, "with events on every counter");
    end
    check_counters("counting after the clears");

    // Two events a cycle on 0x17 and 0x18, with a clear that meets them
    for (int i = 7; i <= 8; i++) begin
      repeat (3) cycle(COUNTERS'(1) << i, 1'b0, 8'h00, '1);
      check_counters($sformatf("two events a cycle on %h", 8'(8'h10 + i)));
      cycle(COUNTERS'(1) << i, 1'b1, 8'(8'h10 + i), '1);
      meets++;
      counter_meets[i]++;
      check_counters($sformatf("clear of %h meeting two events", 8'(8'h10 + i)));
    end

    // Writes to 0x1A, 0x1F and 0x0F clear no counter
    cycle('1, 1'b1, 8'h1A);
    cycle('1, 1'b1, 8'h1F);
    cycle('1, 1'b1, 8'h0F);
    check_counters("clears outside the counters");

    // Saturation, a plain clear of a full counter, then clears that meet an
    // event on full counters
    repeat (SATURATION_CYCLES) cycle('1, 1'b0, 8'h00);
    check_counters("after 65540 events");
    cycle('1, 1'b0, 8'h00);
    check_counters("one event beyond 0xFFFF");
    cycle('0, 1'b1, 8'h10);
    check_counters("plain clear of a full counter");
    for (int i = 1; i < COUNTERS; i++) begin
      meet(i, '0, "at 0xFFFF");
    end
    repeat (SATURATION_CYCLES / 2) cycle('1, 1'b0, 8'h00, '1);
    cycle(10'b01_1000_0000, 1'b0, 8'h00, '1);
    check_counters("two events a cycle beyond 0xFFFF");

    reset_counters();
    check_counters("after a second reset");

    // In the chip a front-port event and a clearing write, which is a
    // front-port word too, reach 0x10, 0x12 and 0x14 at least one cycle
    // apart, so those meets are forced only here
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_meets[i] == 0) begin
        errors++;
        $display("ERROR no clear of %h met an event", 8'(8'h10 + i));
      end
    end

    $display("%0d counter reads checked, %0d clears meeting an event, %0d errors", checks, meets, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Probe of the chip's status counters in the top-level testbench
//
// run_status_counters_tb.sh also builds tb/ossining_tb.sv with this file and
// MEET_PROBE defined. The probe is bound into the chip's status_regs, counts
// the clears that meet their counter's events and checks that the counter
// then reads the number of events of that cycle.
`ifdef MEET_PROBE
module ossining_tb_meet_probe (
  input logic            clk,
  input logic            rst_n,
  input logic            clear,
  input logic [7:0]      address,
  input logic [9:0]      event_pulse,
  input logic [9:0][1:0] event_count,
  input logic [9:0][15:0] count
);

  logic [9:0] met = '0;
  logic [9:0][1:0] met_count = '0;

  initial ossining_tb_meets::probe_bound = 1'b1;

  always @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (met[i] && rst_n && count[i] !== 16'(met_count[i])) begin
        ossining_tb_meets::errors++;
        $display("%t ERROR counter %h reads %h after a clear that met %0d events", $realtime, 8'(8'h10 + i), count[i], met_count[i]);
      end
    end
    met = '0;
    if (rst_n === 1'b1 && clear === 1'b1) begin
      for (int i = 0; i < 10; i++) begin
        if (address == 8'(8'h10 + i) && event_pulse[i] === 1'b1) begin
          met[i] = 1'b1;
          met_count[i] = event_count[i];
          ossining_tb_meets::meets[i]++;
        end
      end
    end
  end

endmodule

bind status_regs ossining_tb_meet_probe meet_probe (
  .clk(clk),
  .rst_n(rst_n),
  .clear(clear),
  .address(address),
  .event_pulse(event_pulse),
  .event_count(event_count),
  .count(count)
);
`endif
