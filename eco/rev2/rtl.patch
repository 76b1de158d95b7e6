--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -30,7 +30,7 @@
   input  logic          register_ready
 );
 
-  localparam logic [15:0] VERSION = 16'h0001;
+  localparam logic [15:0] VERSION = 16'h0002;
 
   // Settings clock
   // The settings, the open slot and the lane enable change only when a front
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -24,7 +24,7 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h105B_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h205B_0001;
 
   // Controller states
   localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
@@ -58,8 +58,8 @@
   // synthesis would fold into the capture logic. A metal-only change can then
   // set any version by moving a bit's load to a tie cell of the other level.
   // The four cells give IDCODE_VALUE[31:28].
-  (* keep *) sg13g2_tiehi u_version_tie_0 (.L_HI(version[0]));
-  (* keep *) sg13g2_tielo u_version_tie_1 (.L_LO(version[1]));
+  (* keep *) sg13g2_tiehi u_version_tie_0 (.L_HI(version[1]));
+  (* keep *) sg13g2_tielo u_version_tie_1 (.L_LO(version[0]));
   (* keep *) sg13g2_tielo u_version_tie_2 (.L_LO(version[2]));
   (* keep *) sg13g2_tielo u_version_tie_3 (.L_LO(version[3]));
 
--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -49,14 +49,14 @@
     .gated_clk(count_clk)
   );
 
-  // A clear wins over an event in its cycle
+  // An event in the cycle of a clear is counted, so the counter reads 1
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= '0;
     end else begin
       for (int i = 0; i < COUNTERS; i++) begin
         if (clear && (address == 8'(8'h10 + i))) begin
-          count[i] <= '0;
+          count[i] <= 16'(event_pulse[i]);
         end else if (event_pulse[i] && (count[i] != 16'hFFFF)) begin
           count[i] <= count[i] + 16'd1;
         end
