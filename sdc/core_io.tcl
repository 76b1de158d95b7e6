# Crossings between clk_core and clk_io where the two run apart (func,
# capture and bist). Each crossing is bounded to one core period, which
# also keeps the skew between the bits of a Gray pointer under one period
# of either clock, and its hold check is dropped.

set core_period [get_property [get_clocks clk_core] period]

# FIFO pointers
# Gray pointers of the two cluster FIFOs and the point FIFO, each into a
# two-flop synchronizer on the other side.
set core_pointer_synchronizers [get_pins "u_core/u_*_port/u_fifo/u_write_pointer_sync/stage1*/D u_core/u_point_fifo/u_read_pointer_sync/stage1*/D"]
set io_pointer_synchronizers [get_pins "u_core/u_*_port/u_fifo/u_read_pointer_sync/stage1*/D u_core/u_point_fifo/u_write_pointer_sync/stage1*/D"]
set_max_delay -ignore_clock_latency -from [get_clocks clk_io] -to $core_pointer_synchronizers $core_period
set_false_path -hold -from [get_clocks clk_io] -to $core_pointer_synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $io_pointer_synchronizers $core_period
set_false_path -hold -from [get_clocks clk_core] -to $io_pointer_synchronizers

# Reset release
# The core's functional reset reaches the I/O side through a two-flop
# synchronizer, so that the ports open only after the core.
set release_synchronizer [get_pins u_core/u_reset_ctrl/u_core_release_io/stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $release_synchronizer $core_period
set_false_path -hold -from [get_clocks clk_core] -to $release_synchronizer

# Scan lockups
# Outside shift, scan enable is low and the core flop after each lockup
# latch ignores its scan input, so the latch's clk_io output only needs a
# bound there. The latches exist once the flow has stitched the chains.
set lockup_outputs [get_pins -quiet u_scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay -ignore_clock_latency -through $lockup_outputs -to [get_clocks clk_core] $core_period
  set_false_path -hold -through $lockup_outputs -to [get_clocks clk_core]
}
