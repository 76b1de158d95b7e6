--- a/tb/ossining_tb.sv
+++ b/tb/ossining_tb.sv
@@ -12,7 +12,11 @@
   localparam realtime RELEASE_NS = 2 * 8.316 + 5 * 24.95;
   localparam int BIST_CYCLES = 25600;
   localparam int HOLD_CYCLES = 25666;
-  localparam logic [31:0] IDCODE = 32'h105B0001;
+  localparam logic [31:0] IDCODE = 32'h205B0001;
+  localparam logic [15:0] VERSION = 16'h0002;
+
+  // Revision 2's cases, from the project's root
+  localparam string CASES = "build/rev2/src/tests/cases";
 
   // lane_enable resets to one bit per lane, and the bench takes any lane count
   localparam logic [15:0] LANES_ANY = 16'hFFFF;
@@ -205,9 +209,9 @@
     front_memory[0] = 32'hFFFFFFFF;
     back_memory[0] = 32'hFFFFFFFF;
     expect_memory[0] = 32'hFFFFFFFF;
-    $readmemh($sformatf("tests/cases/%s/front.mem", name), front_memory);
-    $readmemh($sformatf("tests/cases/%s/back.mem", name), back_memory);
-    $readmemh($sformatf("tests/cases/%s/expect.mem", name), expect_memory);
+    $readmemh($sformatf("%s/%s/front.mem", CASES, name), front_memory);
+    $readmemh($sformatf("%s/%s/back.mem", CASES, name), back_memory);
+    $readmemh($sformatf("%s/%s/expect.mem", CASES, name), expect_memory);
     front_count = int'(front_memory[0]);
     back_count = int'(back_memory[0]);
     expect_count = int'(expect_memory[0]);
@@ -230,7 +234,7 @@
     string key;
     int value;
     case_fact.delete();
-    file = $fopen($sformatf("tests/cases/%s/info.txt", name), "r");
+    file = $fopen($sformatf("%s/%s/info.txt", CASES, name), "r");
     if (file == 0) begin
       fail($sformatf("case %s has no info.txt", name));
       return;
@@ -948,7 +952,7 @@
     for (int address = 0; address < 15; address++) read_register(address, reset_values[address]);
     read_register(8'h0F, LANES_ANY);
     for (int address = 8'h10; address <= 8'h19; address++) read_register(address, 0);
-    read_register(8'h1F, 16'h0001);
+    read_register(8'h1F, VERSION);
   endtask
 
   // Settings, counters and the register map after reset
@@ -965,7 +969,7 @@
     read_register(8'h0C, 16'h0005);
     read_register(8'h08, 16'h03FF);
     read_register(8'h1C, 0);
-    read_register(8'h1F, 16'h0001);
+    read_register(8'h1F, VERSION);
     wait_done(20.0);
 
     // configuration words on the back port are dropped and counted
@@ -1031,6 +1035,8 @@
     check_clears();
     run_case("config", 300.0);
     run_case("cutwrite", 100.0);
+    // Both ports in step, so that the case's clears meet back-port drops by word position
+    run_case("clearmeet", 100.0);
     run_skewed("gainskew", 1'b1);
     run_skewed("gainskew", 1'b0);
   endtask
--- a/tb/unit/run_status_counters_tb.sh
+++ b/tb/unit/run_status_counters_tb.sh
@@ -0,0 +1,20 @@
+#!/usr/bin/env bash
+# Run the status counter unit testbench with Icarus.
+# RTL_DIR points the bench at another copy of rtl/.
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=${RTL_DIR:-$root/rtl}
+cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
+
+work=$(mktemp -d)
+trap 'rm -rf "$work"' EXIT
+
+iverilog -g2012 -o "$work/status_counters.vvp" -s status_counters_tb \
+  "$root/tb/unit/status_counters_tb.sv" "$rtl/clock_gate.sv" "$rtl/status_regs.sv" \
+  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
+  2> >(grep -v "ifnone" >&2)
+vvp -n "$work/status_counters.vvp" | tee "$work/run.log"
+if ! tail -n 2 "$work/run.log" | grep -q "BENCH PASS"; then
+  exit 1
+fi
--- a/tb/unit/status_counters_tb.sv
+++ b/tb/unit/status_counters_tb.sv
@@ -0,0 +1,166 @@
+// Unit testbench of the status counters 0x10 to 0x19
+`timescale 1ns/1ps
+
+module status_counters_tb;
+
+  localparam int COUNTERS = 10;
+  localparam real PERIOD = 8.316;
+  localparam int SATURATION_CYCLES = 65540;
+
+  logic                clk = 1'b0;
+  logic                rst_n = 1'b0;
+  logic [COUNTERS-1:0] events = '0;
+  logic [7:0]          address = 8'h00;
+  logic                clear = 1'b0;
+  logic [15:0]         data;
+
+  int errors = 0;
+  int checks = 0;
+  int meets = 0;
+  int expected [COUNTERS];
+
+  // Events in address order from 0x10
+  status_regs u_status (
+    .clk(clk),
+    .rst_n(rst_n),
+    .test_enable(1'b0),
+    .front_drop_order(events[0]),
+    .back_drop_order(events[1]),
+    .front_drop_full(events[2]),
+    .back_drop_full(events[3]),
+    .front_unexpected(events[4]),
+    .back_unexpected(events[5]),
+    .front_freed(events[6]),
+    .back_freed(events[7]),
+    .window_overflow(events[8]),
+    .back_drop_config(events[9]),
+    .front_passed(16'hBEEF),
+    .back_passed(16'h0123),
+    .address(address),
+    .data(data),
+    .clear(clear)
+  );
+
+  always #(PERIOD / 2.0) clk = ~clk;
+
+  // One core cycle of events and a clear at one address. Inputs change 1 ns
+  // after the rising edge, since the counters run on a gated clock.
+  task automatic cycle(input logic [COUNTERS-1:0] pulse, input bit clearing, input logic [7:0] at);
+    events = pulse;
+    clear = clearing;
+    address = at;
+    @(posedge clk);
+    #1;
+    events = '0;
+    clear = 1'b0;
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (clearing && at == 8'(8'h10 + i)) begin
+        expected[i] = pulse[i] ? 1 : 0;
+      end else if (pulse[i] && expected[i] < 32'hFFFF) begin
+        expected[i]++;
+      end
+    end
+  endtask
+
+  // A wrong count is reported once, and the expected count follows the counter from there
+  task automatic check_counters(input string when);
+    for (int i = 0; i < COUNTERS; i++) begin
+      address = 8'(8'h10 + i);
+      #0.1;
+      checks++;
+      if (data !== 16'(expected[i])) begin
+        errors++;
+        $display("ERROR %s: counter %h reads %h, expected %h", when, address, data, 16'(expected[i]));
+        expected[i] = int'(data);
+      end
+    end
+  endtask
+
+  task automatic reset_counters();
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    foreach (expected[i]) expected[i] = 0;
+    @(posedge clk);
+    #1;
+  endtask
+
+  task automatic meet(input int counter, input logic [COUNTERS-1:0] others, input string when);
+    cycle(others | (COUNTERS'(1) << counter), 1'b1, 8'(8'h10 + counter));
+    meets++;
+    check_counters($sformatf("clear of %h meeting an event, %s", 8'(8'h10 + counter), when));
+  endtask
+
+  initial begin
+    #1;
+    reset_counters();
+    check_counters("after reset");
+
+    // Plain counts, one counter at a time and all together
+    for (int i = 0; i < COUNTERS; i++) begin
+      repeat (i + 2) cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
+    end
+    cycle('1, 1'b0, 8'h00);
+    check_counters("plain count");
+
+    // Plain clears, and a clear with an event on another counter
+    cycle('0, 1'b1, 8'h10);
+    cycle('0, 1'b1, 8'h14);
+    cycle(10'b00_0000_0010, 1'b1, 8'h19);
+    check_counters("plain clear");
+    for (int i = 0; i < COUNTERS; i++) begin
+      cycle(~(COUNTERS'(1) << i), 1'b1, 8'(8'h10 + i));
+      check_counters($sformatf("clear of %h beside events on the others", 8'(8'h10 + i)));
+    end
+
+    // An event in the cycle before a clear is lost, one in the cycle after counts
+    repeat (3) cycle('1, 1'b0, 8'h00);
+    cycle(10'b00_0000_0100, 1'b0, 8'h00);
+    cycle('0, 1'b1, 8'h12);
+    check_counters("event in the cycle before a clear");
+    cycle(10'b00_0000_0100, 1'b0, 8'h00);
+    check_counters("event in the cycle after a clear");
+
+    // A clear that meets an event leaves 1, on every counter, alone and with
+    // events on the others, and the counter goes on from there
+    for (int i = 0; i < COUNTERS; i++) begin
+      repeat (4) cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
+      meet(i, '0, "alone");
+      cycle(COUNTERS'(1) << i, 1'b0, 8'h00);
+      repeat (2) cycle('1, 1'b0, 8'h00);
+      meet(i, '1, "with events on every counter");
+    end
+    check_counters("counting after the clears");
+
+    // Writes to 0x1A, 0x1F and 0x0F clear no counter
+    cycle('1, 1'b1, 8'h1A);
+    cycle('1, 1'b1, 8'h1F);
+    cycle('1, 1'b1, 8'h0F);
+    check_counters("clears outside the counters");
+
+    // Saturation, a plain clear of a full counter, then clears that meet an
+    // event on full counters
+    repeat (SATURATION_CYCLES) cycle('1, 1'b0, 8'h00);
+    check_counters("after 65540 events");
+    cycle('1, 1'b0, 8'h00);
+    check_counters("one event beyond 0xFFFF");
+    cycle('0, 1'b1, 8'h10);
+    check_counters("plain clear of a full counter");
+    for (int i = 1; i < COUNTERS; i++) begin
+      meet(i, '0, "at 0xFFFF");
+    end
+
+    reset_counters();
+    check_counters("after a second reset");
+
+    $display("%0d counter reads checked, %0d clears meeting an event, %0d errors", checks, meets, errors);
+    if (errors == 0 && checks > 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/unit/tap_tb.sv
+++ b/tb/unit/tap_tb.sv
@@ -174,7 +174,7 @@
 
     // IDCODE after reset
     shift(1'b0, 32, 32'h0, captured);
-    check("IDCODE after rst_n", captured, 32'h105B_0001);
+    check("IDCODE after rst_n", captured, 32'h205B_0001);
 
     // IR capture
     shift(1'b1, 4, 32'h0000_000F, captured);
@@ -255,7 +255,7 @@
     check("toggle kept through tms reset", bist_start_toggle, toggle_before);
     step(1'b0);
     shift(1'b0, 32, 32'h0, captured);
-    check("IDCODE after tms reset", captured, 32'h105B_0001);
+    check("IDCODE after tms reset", captured, 32'h205B_0001);
 
     // rst_n in the middle of an IR shift
     step(1'b1);
@@ -265,7 +265,7 @@
     pad_reset();
     check("toggle cleared by rst_n", bist_start_toggle, 0);
     shift(1'b0, 32, 32'h0, captured);
-    check("IDCODE after rst_n in Shift-IR", captured, 32'h105B_0001);
+    check("IDCODE after rst_n in Shift-IR", captured, 32'h205B_0001);
 
     $display("Update-IR checked %0d times, Update-DR of MBIST_CTRL %0d times", ir_updates, ctrl_updates);
     if ((ir_updates == 0) || (ctrl_updates == 0)) begin
--- a/tb/unit/writer_tb.sv
+++ b/tb/unit/writer_tb.sv
@@ -374,7 +374,7 @@
       8'h19: return 16'(expected_drop_config[1]);
       8'h1A: return 16'hBEEF;
       8'h1B: return 16'h0123;
-      8'h1F: return 16'h0001;
+      8'h1F: return 16'h0002;
       default: return 16'h0000;
     endcase
   endfunction
@@ -813,7 +813,7 @@
       fail($sformatf("lane enable %b after writing zero", direct_lane_enable));
     end
 
-    // Counters stop at 0xFFFF, and a clear beats an event in its cycle
+    // Counters stop at 0xFFFF, and an event in the cycle of a clear is counted
     $display("- counters");
     direct_status_address <= 8'h18;
     direct_event <= 1'b1;
@@ -827,13 +827,18 @@
     direct_event <= 1'b1;
     direct_clear <= 1'b1;
     after_edge();
-    direct_event <= 1'b1;
+    direct_event <= 1'b0;
     direct_clear <= 1'b0;
     after_edge();
+    if (direct_status_data != 16'd1) begin
+      fail($sformatf("counter at %04h after a clear that met an event", direct_status_data));
+    end
+    direct_event <= 1'b1;
+    after_edge();
     direct_event <= 1'b0;
     after_edge();
-    if (direct_status_data != 16'd1) begin
-      fail($sformatf("counter at %04h after a clear and one event", direct_status_data));
+    if (direct_status_data != 16'd2) begin
+      fail($sformatf("counter at %04h after one more event", direct_status_data));
     end
     direct_status_address <= 8'h17;
     after_edge();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -93,6 +93,26 @@
        between the short-group and the plain start. The frames start on lanes
        2, 1 and 0 in turn, and the last runs on lane 0 alone.
      - ``groups``
+   * - ``clearmeet``
+     - 587
+     - 577
+     - 67
+     - 3
+     - counters cleared in mid-traffic, with drops on both ports just before
+       and after each clear, and three clears (0x11, 0x13, 0x19) that meet a
+       back-port drop in their cycle
+     - ``config``
+
+``clearmeet`` relies on timing that the other cases leave free. Word n of
+the front stream and word n of the back stream reach the chip in one core
+cycle when the bench plays both ports in step from a reset, so a clearing
+write on the front port and a drop on the back port at the same position
+meet on their counter, which then reads 1. The generator runs the model in
+the same way (``run_in_step``), checks that each of these clears meets its
+drop and that no writer stalls, and leaves the three counters out of the
+interleaving check. The case must therefore never be played with one port
+skewed against the other. ``info.txt`` gives the number of such clears as
+``clears_meeting_events``.
 
 ``lane_8x6/groups.mem`` holds 300 groups of 8 fronts and 6 backs at the reset
 settings, 200 spread like the workload's full groups and 100 ghost-heavy,
--- a/tests/cases/clearmeet/back.mem
+++ b/tests/cases/clearmeet/back.mem
@@ -0,0 +1,578 @@
+00000241
+00394585
+011d0ebc
+073d0935
+07dce5ae
+0a49400d
+0bdd3906
+0ca99b15
+0ced8556
+0d2127dc
+10b0fe40
+12a65bb7
+132d0ee9
+13d1f276
+14e555f5
+15f8f639
+1654ffd5
+19c1203c
+1c3d31e6
+1f311db8
+1fee0981
+0000a014
+800d0005
+200d1e90
+0000a014
+800d0005
+800d0005
+2201e4af
+0000a014
+252d19b7
+263d1c1d
+26896fba
+2a99c5cc
+2b3947e5
+2b8101cd
+2cc199c7
+2cd91769
+2ea96804
+30d56e0b
+31592a3e
+3285142f
+37d95ef9
+37f9c311
+38ad28b6
+39393e59
+3a050e37
+3ad507d8
+800d0005
+800d0005
+40000001
+300466b5
+3008431d
+3008781d
+300c4528
+30146e29
+301c8061
+30249d75
+3028596d
+30288627
+303087e7
+30387bb0
+303caaa8
+30503aa2
+305094e6
+3054a555
+3068a18d
+307095ec
+3070ab6d
+30787981
+30986f24
+309c6c5c
+30a07c03
+30a07e22
+30a08a6b
+30b04aed
+30b48e35
+30c490cf
+30d864f3
+30d88144
+30dc955c
+30e0543c
+30e0b114
+30f43cc1
+30f4b098
+31088d15
+31105a0f
+31107f15
+311c4bd3
+313072d8
+31344088
+313c54b5
+313c57b6
+313ca66d
+313ca8d4
+314849ad
+31486273
+31489d32
+31587cbd
+31686e5a
+3168b4ec
+316c583d
+317447ab
+31746a1c
+31806358
+31807912
+318c98f9
+31907bed
+31907d2a
+31909c93
+319c5a4c
+31a046e0
+31a069d4
+31a48352
+31ac338f
+31aca309
+31b45ff8
+31c45f84
+31c4a967
+31d8625a
+31d88e57
+31d898a4
+31e47ae6
+31e8a04b
+31ec709a
+32189dda
+3218b10a
+322059d2
+323886bb
+324040f1
+3244477f
+324833cb
+32545118
+3258946f
+325c9d3f
+326881c0
+326ca52a
+3270370d
+32783be9
+328834bf
+328c3491
+328ca09f
+3290747c
+3294489b
+32948559
+32a077d9
+32a48d48
+32a49f27
+32a84d0a
+32b05962
+32b44c1b
+32b4a300
+32bc7ff6
+32c49584
+32c87964
+32e440eb
+32eca074
+32f0744a
+330c81dc
+331c592c
+33205ae3
+33207d1f
+332ca7af
+3334ac5f
+334489a9
+33489abf
+33489ecc
+33584582
+33646f40
+337492ce
+337c86e9
+33805bb7
+338095d6
+33887f85
+339c6a6a
+33a03d10
+33a07773
+33a45540
+33b07de3
+33b438de
+33b4ac24
+33c05d57
+33c85e6e
+33c86df1
+33d039ca
+33d0a904
+33e85b92
+33f4556c
+340c6756
+341083c5
+34188fc0
+3424a09b
+3428b541
+3428b69f
+34306bec
+343470f0
+343c35ed
+343c7059
+34404947
+34409830
+34489d41
+34589a48
+34683135
+34709c20
+34745091
+347c76e7
+347c811a
+347c83cc
+34806653
+348088e9
+348468c2
+348c9ec6
+34906ff8
+34945497
+34b099b2
+34b4342d
+34c0ab06
+34cc4cfb
+34cc850b
+34d08940
+34dc6e0a
+34dca44b
+34e08148
+34f4ad1e
+34f887e3
+350c6ae1
+3510a6fb
+35288df0
+3530471f
+35405e5a
+355058a8
+35505b9f
+356881c9
+356ca520
+3578b7a8
+357ca04e
+3590affc
+359c4a0e
+35a03641
+35a0969e
+35a47163
+35a8a517
+35aca814
+35c07dbd
+35c4438b
+35c84449
+35f0395a
+35f0a5e2
+35f0aec0
+35f88f92
+360c513c
+360c66ab
+36103721
+36107325
+36245eba
+362c3770
+36305f81
+36386228
+363c64af
+3648ae17
+364c8352
+36503e3b
+3654696f
+3654b0fe
+36586cc0
+36808549
+3690650f
+369c8731
+36a04cee
+36a4416c
+36a4823c
+36c868c4
+36d06003
+36d89fd2
+36d8ace9
+36dc9f70
+36e047e1
+36e83cf3
+36e84199
+36e87fe2
+3700684c
+37047191
+370c42cf
+3714443c
+3714556c
+3728674d
+372c4865
+37347708
+373c4ffd
+374c760f
+37507e44
+37607da2
+376c4358
+37743c6f
+377892a6
+37844543
+3788a256
+37909061
+37988f26
+37a09981
+37b4b014
+37d43869
+37d8336a
+37e0a879
+37f08042
+37f43203
+380854b0
+380ca59a
+38206e42
+38403824
+3858b072
+38708bc7
+387440db
+38747839
+38784715
+388c95d2
+38a0a855
+38a0b667
+38a88359
+38a8ad10
+38ac7712
+38ac79c8
+38b84858
+38b88bf8
+38b8b4b3
+38c0a015
+38e04af4
+38e07151
+38e0aaf9
+38e0aba0
+38e48c2a
+38e4a609
+38e8350c
+38ec9c5e
+38ecb51d
+39005fa8
+39043da9
+39084ca3
+392073ad
+3934b040
+394c5cac
+394c639d
+3960a0b3
+39683c65
+39687481
+39689a80
+396c42e2
+396c488a
+396c6b0c
+3970b15e
+3974623d
+39843abe
+398447b7
+39845158
+39a8836f
+39b034f5
+39bc7179
+39c05e61
+39c06081
+39c842e9
+39c888c8
+39d854c4
+39e857a9
+39f06b11
+39f897e8
+39fc933e
+3a00343e
+3a009b13
+3a085f15
+3a1c7a6f
+3a2834e5
+3a2c9ba4
+3a306f4c
+3a348235
+3a44712a
+3a48a04f
+3a48a805
+3a58570f
+3a703ddf
+3a848c46
+3a88a622
+3a8c304b
+3a9471b6
+3aa4580c
+3aa86fc5
+3ab04d85
+3ab0ac27
+3ad04d83
+3ad44cb4
+3ad473a5
+3ad87b6d
+3adc9cbc
+3adc9cbf
+3aec584b
+3af06170
+3af4b2d9
+3b086748
+3b0c9b57
+3b105f0d
+3b10771f
+3b183758
+3b18a949
+3b1ca6ba
+3b2496c3
+3b3461f9
+3b44610d
+3b4c3685
+3b4c5b3a
+3b4c8da7
+3b584f0a
+3b58681e
+3b58b051
+3b7031d4
+3b8067bc
+3b807787
+3b884f41
+3b90969f
+3b9c4480
+3ba058e7
+3ba83659
+3bac457d
+3bac4aa6
+3bb48445
+3bd0a839
+3be09b78
+3be4a77d
+3be8acfc
+3bec541a
+3bf45754
+3bfc50f1
+3bfc54aa
+3c00704a
+3c1064f8
+3c1893bb
+3c1c8e8d
+3c1c9bab
+3c2466b4
+3c24900a
+3c28837f
+3c3499c7
+3c388a60
+3c3c681e
+3c3c86aa
+3c40473a
+3c4ca593
+3c58a03e
+3c603551
+3c6c6b73
+3c7067ba
+3c743c93
+3c74805c
+3c7c3511
+3c808351
+3c8c3879
+3c908203
+3c948a5b
+3c98984b
+3c9c6457
+3c9c6579
+3ca8384e
+3cb8376c
+3cb83c75
+3cbcaa08
+3cc44ba8
+3cc4760f
+3cd03caa
+3cd0a8da
+3ce43f40
+3ce47554
+3ce850dd
+3cec410c
+3cf48990
+3d00a08a
+3d08a3fa
+3d14518d
+3d20693d
+3d244fd4
+3d2c5a4b
+3d346801
+3d4c436b
+3d4ca8f2
+3d4cb6e9
+3d58870c
+3d5c8a27
+3d606d8f
+3d683f25
+3d685429
+3d703618
+3d7c8df1
+3d8461b6
+3d8475d6
+3d8c73db
+3d8c89cd
+3d904450
+3d9878de
+3d9c61a9
+3dac705a
+3db466b8
+3dc460fc
+3dd09021
+3dd478f1
+3de46066
+3df4b740
+3df85a6b
+3df8a51c
+3e0097f9
+3e084807
+3e1c8020
+3e28b6ce
+3e2c3abc
+3e304c38
+3e345e44
+3e4c3ee0
+3e5493bf
+3e5c4603
+3e68acff
+3e6cb45f
+3e746172
+3e784bd7
+3e88581a
+3e905ce9
+3ea0b4f2
+3eb03a3e
+3eb843a8
+3eb8a5b6
+3ebc91f3
+3ed09807
+3ed4785f
+3ed4b5b6
+3edc702b
+3eec4b9e
+3ef039ee
+3f0866e0
+3f103558
+3f1462a7
+3f1486d5
+3f1835fe
+3f24740c
+3f2882a0
+3f306c05
+3f443db2
+3f445587
+3f5c951c
+3f604a12
+3f6874dc
+3f74b7b0
+3f786257
+3f786711
+3f9c45fe
+3f9c48f8
+3f9c66f1
+3fa063bd
+3fa09210
+3fac69aa
+3fb4913b
+3fbc36dd
+3fbc71cb
+3fbc7223
+3fd85d68
+3fe46d52
+3fec524f
+3ff84a4f
+3ffcae81
+3ffc7864
+3ffc78c8
+3ffc792c
+40000002
+010ce9f4
+01ed3e72
+0550f67b
+10b532aa
+264575b4
+28e90fbc
+2e511d17
+2f6ddec7
+30bd7495
+378e64a5
+800d0005
+40000003
--- a/tests/cases/clearmeet/expect.mem
+++ b/tests/cases/clearmeet/expect.mem
@@ -0,0 +1,68 @@
+00000043
+c0100001
+c0110001
+c0190002
+00f00616
+02096af2
+0e29a4d6
+0f61b6ba
+1498f036
+17a92416
+1968dc56
+1a58055a
+1a906f72
+20e20906
+24e1dee2
+26909ba6
+281819d6
+29a157da
+2c3088e6
+2c49cf56
+3321c0f2
+3869279a
+3e3956de
+3f71d60a
+4048aa46
+4389f2be
+4a09a6da
+4cf0107a
+4d489ee6
+55212732
+56c06f9a
+5730a736
+59320da2
+5941871a
+5db83012
+6161982e
+62c0e8fa
+6530b0be
+6fb18c4a
+6ff08be2
+71d012de
+72318966
+73f138da
+75698f66
+80280001
+80000002
+c0130002
+01f157ce
+03b159ca
+0a9129ee
+2170faaa
+4cd866ce
+51899ef2
+5ce8745e
+5ec92b22
+6119c256
+6eb9c296
+800a0003
+c0100001
+c0110002
+c0120000
+c0130002
+c0140000
+c0150000
+c0160000
+c0170000
+c0180000
+c0190005
--- a/tests/cases/clearmeet/front.mem
+++ b/tests/cases/clearmeet/front.mem
@@ -0,0 +1,588 @@
+0000024b
+00792d85
+01050ebc
+07151135
+07b0edae
+0a4d540d
+0bd54905
+0cb58715
+0d2d9556
+0d490bdc
+10712641
+12725bb8
+134902e9
+140e0a75
+14d149f6
+16191239
+162507d5
+1990fc3c
+1c3525e6
+1f1cfdb7
+1fba0182
+0000a00a
+80105a5a
+0000a00a
+80110000
+8019ffff
+c0100000
+c0110000
+c0190000
+20252691
+21c5f0af
+2504fdb6
+2679281e
+26a55bb9
+2a91d9cc
+2b6147e6
+2b98f5cd
+2c992768
+2ca195c6
+2edd7404
+30b17e0b
+3161123e
+3299102f
+37d9b312
+37f95af8
+38e92cb7
+39193a59
+39f92236
+3ab4e7d9
+40000001
+00109d6f
+002844ad
+00289cf3
+00548da0
+00746253
+009857c0
+00ac4874
+00d08ae0
+00dc4c22
+00e4463a
+00e48018
+01086e17
+011080c1
+01305ae3
+0134a8ac
+015450a0
+015879df
+01707bc3
+01b863ef
+01bc9096
+01c04ff5
+01f09d93
+020c8ba9
+0220820f
+0238ad16
+023cb590
+02405e31
+024077a2
+024c7b4e
+0264400f
+026c6456
+02747280
+028865c7
+02ac51ab
+02b4af84
+02cc45fa
+02e8762c
+02f4aabe
+02f8818b
+0304919c
+031c7e88
+033c3b3d
+034843ee
+0358ae8e
+036038fb
+03acad0e
+03dcb475
+03ec426e
+03f06d06
+04103529
+043cb063
+0468978d
+046c92e7
+04948c83
+04a0440e
+04b898da
+04c0a0db
+04c86824
+04d84bff
+04dca0f8
+04e84ff7
+04f87948
+04fc95ba
+051089a6
+05246519
+0554689e
+0568b629
+057045c9
+057475ad
+05808c0c
+058c97c2
+05a43754
+05d43f98
+05f09965
+06048737
+0608a430
+064c9bc1
+065c526d
+0664603d
+0680532b
+06a45304
+06a49f63
+06b4a4f3
+06cc38b6
+06d0a394
+06e4503d
+06e8772e
+071c5e73
+0724a30f
+073c585d
+074c83e0
+07905cb3
+07e05324
+07f8928c
+08086c81
+080c3dc3
+081877a1
+0818a768
+082438ab
+08244630
+082c3088
+0830a2f6
+083cad2f
+08585a7a
+08588960
+086078b8
+08647dd7
+08788f78
+0880a827
+089438ce
+08a085bc
+08b04ad0
+09049936
+09203709
+09349351
+09384a98
+093ca3ec
+09486c02
+0950b545
+0958aeed
+09647604
+0974386b
+0978a742
+097c753c
+099c6499
+09a05589
+09a459a7
+09b4b485
+09bc85db
+09c08810
+09d45d3c
+09d89cee
+09e89258
+09eca199
+09f04f6f
+09f88d78
+0a0037a5
+0a187134
+0a207f5c
+0a4c5585
+0a4ca472
+0a5c8228
+0a6089f9
+0a8432b4
+0a846d5e
+0a849508
+0a886aea
+0ac8a353
+0ad44d5e
+0ad48329
+0ae8821b
+0aeca619
+0b00a4d3
+0b1c9a6d
+0b34a649
+0b70b54f
+0b80336f
+0b84678c
+0b887b76
+0ba45111
+0bb039e8
+0bc43353
+0bc886ae
+0bec81cc
+0c0830f5
+0c147e68
+0c1890c3
+0c3c415d
+0c684365
+0ce484a9
+0ce8974e
+0cf07cef
+0cfc3214
+0d303d83
+0d3c9574
+0d4c4144
+0d4c8b45
+0d5c83f2
+0d643a6d
+0d6c591b
+0d78a2cd
+0d88521a
+0da06c95
+0da8a46f
+0dac94d2
+0decb01e
+0e403052
+0e444b92
+0e448e78
+0e78b24d
+0ebc385f
+0ecca9c3
+0f008258
+0f403284
+0f505c47
+0f84465f
+0fd05ac8
+100caa32
+101894a5
+101ca10f
+10288891
+1080336a
+10906b7d
+10ac3db8
+10ac6113
+10f08580
+10f87573
+112066aa
+1128b2b5
+1144a003
+1150b61b
+1154622f
+1184339d
+11f09240
+12089c03
+12143fc2
+124490cc
+1260a6dd
+129064bb
+12984ece
+12a086b9
+12a8a4a0
+12b06605
+12b8abda
+12bc34ec
+12d096e7
+12f062b0
+13184b3e
+13186b68
+13247896
+132c93b9
+1340a353
+1348a6e3
+135c50a8
+135c91a7
+136c9367
+13747e4c
+137c962e
+138c7e83
+13b4a2f2
+13bc9574
+13cc8c00
+13d49fe9
+14148586
+14343bf1
+14344bb4
+146c935c
+1474367c
+14d06d83
+14fc6158
+15489c2d
+155430c2
+156444ee
+159050d7
+15989bee
+15a4404c
+15b89151
+15d8b22d
+162049cb
+16248b34
+16383315
+1660b5e2
+166497ef
+1690317c
+1694aea8
+16983da2
+16ac410a
+16c8afa2
+16cc6a38
+16ecb652
+1734a839
+175848be
+176c9d00
+1780a5eb
+1790a076
+17b87d2c
+17d09e4b
+17ec82aa
+18203bc2
+182451d9
+182c39e9
+182c9f44
+1840656d
+1840b026
+184c9af3
+18845add
+188c6122
+18a47e65
+18b047c2
+18cc6ec0
+18dc3135
+18fc830f
+190048f4
+1908929f
+192c9f26
+19388560
+19687dd4
+198864df
+1988ab34
+19bc99c5
+19c4727f
+19e03f15
+1a4478b4
+1a54a490
+1a604c53
+1a78993f
+1ab8329f
+1ad49308
+1af0733c
+1af07525
+1b9c40d4
+1bac489d
+1bb4b35d
+1bbc30ef
+1bf89087
+1c204224
+1c2446ec
+1c3c7ae9
+1c44b088
+1c54809a
+1c6c6724
+1c788d11
+1ce48050
+1d108437
+1d189817
+1d346a96
+1d648d96
+1db8311b
+1dc4a89f
+1dec30b2
+1e0439e2
+1e0c9467
+1e3c46d7
+1e444a8e
+1e503e59
+1e587231
+1e68b753
+1e808e52
+1e8880d6
+1ea0888f
+1ed069d8
+1ed83807
+1eec48f8
+1ef046b2
+1ef8a08c
+1efc48b2
+1efc54a3
+1f14675f
+1f5c7151
+1f804232
+1f905b1a
+1fc08a67
+1fd88fa3
+1ff4b5f6
+1ff87d1b
+2000a167
+200880a0
+201c3814
+20304ae5
+2050a378
+20607f5b
+20745cd8
+2088b669
+20bc42cd
+20d84b04
+20d84ca4
+21408059
+21507287
+215074f2
+21549c9d
+216035b8
+2164779c
+21809b9e
+2184567b
+2184ae65
+21986a15
+219c6556
+219c7136
+21bca027
+21e8b1eb
+21ec3016
+21f09e34
+21f88fba
+21f89566
+220cb652
+2244721c
+22609ec4
+226869d5
+22908a69
+22a898db
+22c445e5
+23304c84
+23745c2e
+237477aa
+238880a6
+23d08b09
+23d8b684
+23e063c2
+2400b306
+240ca372
+243c90d2
+246031aa
+2498b52f
+24a04f75
+24a838ac
+24c435f0
+24d87f23
+250c81fb
+25409cc1
+2548680a
+257886c3
+259445c6
+25b455f5
+25bca4ab
+25e443ac
+2608a111
+2640b4a3
+264860b2
+26604041
+26744334
+26a45002
+26bc8d42
+26cc819f
+26ccae0e
+26d449d4
+26e4a037
+270ca885
+272c36d3
+276066e1
+27608c95
+27608e48
+278c44f3
+279c77cc
+27d89566
+27e0a981
+284c5898
+28c8ac47
+28dc58be
+28f4a958
+291094e8
+2964465d
+296497bb
+29d08768
+29dc6705
+29e06f85
+29ec8317
+29ec8687
+2a043c1c
+2a1442f9
+2a2c7365
+2a40556f
+2a509cac
+2a583c76
+2a6899d5
+2a78b02c
+2a9c92d4
+2ac44364
+2ad4a865
+2ae03646
+2ae08e27
+2ae83044
+2b103d31
+2b306bbe
+2b948622
+2b9c48fe
+2bb08aba
+2bc855c4
+2bd0a437
+2bf0a08b
+2c007714
+2c0c34d5
+2c0c68e5
+2c10b3a3
+2c249ed9
+2c3433b1
+2c549eac
+2c54b656
+2c68307f
+2c6ca469
+2c806dfd
+2c946080
+2c989b68
+2ca48af9
+2cc8332f
+2cd85138
+2ce0440b
+2cfc4f82
+2d004dba
+2d0484ab
+2d246a05
+2d24a1ee
+2d403da2
+2d64408e
+2d7438ab
+2d80b7fb
+2da443fc
+2da87ae3
+2db0aadf
+2dc0676f
+2dcc89db
+2e146b87
+2e14ab21
+2e183759
+2e40302f
+2e4852b6
+2e4c9774
+2e546971
+2e683480
+2e94afec
+2eb8a406
+2f00480c
+2f4476f5
+2f586dda
+80130000
+2f68a49f
+40000002
+c0130000
+00f8d1f3
+01d93a72
+0548fa7b
+10b93aaa
+266d49b3
+28c523bc
+2e750517
+2f65e6c8
+308d7c95
+375e68a5
+40000003
+c0100000
+c0110000
+c0120000
+c0130000
+c0140000
+c0150000
+c0160000
+c0170000
+c0180000
+c0190000
--- a/tests/cases/clearmeet/info.txt
+++ b/tests/cases/clearmeet/info.txt
@@ -0,0 +1,29 @@
+seed 120
+front_words 587
+back_words 577
+output_words 67
+frames 3
+frames_unmatched 0
+points 50
+registers 14
+first_frame 1
+last_frame 3
+groups 151
+groups_full 0
+auction_iterations_max 8
+groups_at_limit 0
+true_pairs 50
+true_pairs_found 50
+front_out_of_order 1
+back_out_of_order 2
+front_full_quarter 0
+back_full_quarter 2
+front_unexpected_markers 0
+back_unexpected_markers 0
+front_frames_unmatched 0
+back_frames_unmatched 0
+window_overflow 0
+back_config_words 5
+front_passed 3
+back_passed 3
+clears_meeting_events 3
--- a/tests/cases/config/expect.mem
+++ b/tests/cases/config/expect.mem
@@ -230,7 +230,7 @@
 c0190001
 c01a0006
 c01c0000
-c01f0001
+c01f0002
 c0ff0000
 c0100000
 c0190000
--- a/tests/gate/README.rst
+++ b/tests/gate/README.rst
@@ -52,7 +52,7 @@
    * - ``bist``
      - the same clocks and reset, then the TAP: IDCODE, ``MBIST_CTRL``
        with 1, ``MBIST_STATUS`` polled every 6 us
-     - IDCODE ``0x105B0001`` and Capture-IR ``0001``; ``MBIST_STATUS``
+     - IDCODE ``0x205B0001`` and Capture-IR ``0001``; ``MBIST_STATUS``
        ``0x4000`` at the end; the functional hold lasts exactly 25,666
        core cycles, with the throttles high and ``sp_valid`` low during it;
        the throttles low again after the run
--- a/tests/gate/bist_tb.sv
+++ b/tests/gate/bist_tb.sv
@@ -8,7 +8,7 @@
   localparam real TCK_PERIOD = 100.0;
   localparam real RESET_LENGTH = 50.0;
 
-  localparam logic [31:0] IDCODE = 32'h105B0001;
+  localparam logic [31:0] IDCODE = 32'h205B0001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
