# Corners, modes, macros and crossings of the chip, apart from the locked
# limits and the level's files

# Corners, with the pad cells' Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Board loads
[[timing.macro_pin]]
name = ["u_pad_sp_data_*/pad", "u_pad_sp_valid/pad", "u_pad_fe_throttle/pad", "u_pad_be_throttle/pad", "u_pad_tdo/pad"]
reason = "the board loads (10 pF on the south cable, 5 pF on the throttle and tdo traces) lie above the output pads' Liberty capacitance limits of 2.1 to 2.6 pF but inside their delay tables, which end at 10 pF for the tri-state pad and above that for the others"

# South output registers clocked ahead of the I/O tree
[[timing.offset]]
name = ["u_core/u_output_port/pad_data*", "u_core/u_output_port/pad_valid*"]
reason = "the south outputs are timed from the clk_io pad, and the 10 pF pad delay of about 4.7 ns at slow leaves no room for the full 3.1 ns I/O tree, so the output registers are tapped from the earliest level of the tree near them, up to 1.5 ns ahead of the mean (flow/cts.tcl)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.write_gray", "u_core.*.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per access, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_ctrl.u_core_sync.stage2", "u_core.u_mbist_controller.*"]
to = ["u_core.u_reset_ctrl.u_core_release_io.*"]
reason = "the core's functional reset, from its reset synchronizer and the BIST hold, reaches the I/O side through a two-flop synchronizer so that the ports open after the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_start_toggle"]
reason = "BIST start request from the TAP, a toggle that the core detects after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_controller.status_request", "u_core.u_jtag_tap.bist_status_ack"]
reason = "BIST status handshake: the request toggle enters the TAP and the acknowledge toggle enters the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_controller.status"]
reason = "BIST status word, which the core holds while its request is unacknowledged; the TAP loads it as a whole only when the synchronized request differs from its acknowledge, so no read sees bits of two words"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pad reset asserts every domain at once and is released through a reset synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the pad reset bypasses the synchronizers and drives every domain directly, so the tester controls its release"

# Shift, where the scan enable is free so that its tree is timed
[[crossing]]
scheme = "other"
from = ["sp_throttle", "u_scan_lockup_*", "u_core.*"]
modes = ["shift"]
reason = "in shift the tester drives clk_core and clk_io from one 25 MHz edge and the shift constraints time every path between them as a synchronous path, the scan enable's tree from sp_throttle, the lockup latches and the chain ends at the south pads included; the scan enable changes only between shift and capture, at least 24 ns before the next clock edge (chip test document, Scan)"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "a strap that the tester sets before the clocks start and keeps for the whole test; case analysis holds it in every mode"

[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["sp_data[0]", "sp_data[1]", "sp_data[2]", "sp_data[3]", "sp_data[4]", "sp_data[5]", "sp_data[6]", "sp_data[7]"]
modes = ["capture"]
reason = "in test mode the low south data pins show the last flop of each scan chain, on clk_core, and the tester reads them only while it shifts"

# Dual-port macros with their I/O-side port on clk_io
[[crossing]]
scheme = "static"
from = ["u_core.u_mbist_controller.*"]
to = ["u_core.u_*_port.u_fifo.u_sram.u_macro.A_BIST_*", "u_core.u_point_fifo.u_sram.u_macro.B_BIST_*"]
modes = ["func", "shift", "capture"]
reason = "the BIST pins of the I/O-side port share its clock pin, but the macro reads them only while BIST_EN is high, and the BIST controller leaves them idle outside a run"

[[crossing]]
scheme = "other"
from = ["u_core.u_*_port.u_fifo.u_sram.u_macro.A_DOUT", "u_core.u_point_fifo.u_sram.u_macro.B_DOUT"]
to = ["u_core.*.u_sram.byte_mismatch_*"]
modes = ["func", "shift", "capture"]
reason = "the byte compare registers of a BIST comparator on clk_core sample the I/O-side port's data every cycle, but their result reaches the fail flag only when the check is enabled, which happens only in a BIST run with the port on clk_core"

# Dual-port macros in BIST, with their I/O-side port on clk_core
[[crossing]]
scheme = "static"
from = ["u_core.u_*_port.u_fifo.write_*", "u_core.u_point_fifo.read_*"]
to = ["u_core.u_*_port.u_fifo.u_sram.u_macro.A_*", "u_core.u_point_fifo.u_sram.u_macro.B_*"]
modes = ["bist"]
reason = "a BIST run holds the I/O-side logic in reset with every memory enable low, so the address, data and enables that it drives into the macro stay put"

[[crossing]]
scheme = "other"
from = ["u_core.u_point_fifo.u_sram.u_macro.B_DOUT"]
to = ["u_core.u_point_fifo.read_data"]
modes = ["bist"]
reason = "the point FIFO's read data register on clk_io is held in reset for the whole BIST run and takes none of the words that port B reads"

# Scan
[[inserted]]
hold = { test_mode = 0 }
ports = ["fe_data[0]", "fe_data[1]", "fe_data[2]", "fe_data[3]", "be_data[0]", "be_data[1]", "be_data[2]", "be_data[3]", "sp_throttle"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis; the chains use shared data pads, and test mode low selects the functional paths"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock, so that shift holds across the clock skew"
