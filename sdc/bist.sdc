# Memory BIST

set sdc_dir [file dirname [info script]]

# Clocks
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name clk_io -period 24.95 [get_ports clk_io]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_io]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# A BIST run is started from the TAP with test mode low.
set_case_analysis 0 [get_ports test_mode]
# A BIST run switches the I/O-side clock pins of the dual-port macros to
# clk_core, so that their reads are timed against the comparators' clock.
set_case_analysis 1 [get_pins u_core/*/u_cell/S]

source $sdc_dir/board.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/jtag.tcl
source $sdc_dir/core_io.tcl

# I/O side of the dual-port macros
set core_period [get_property [get_clocks clk_core] period]
set cluster_macros u_core/u_*_port/u_fifo/u_sram/u_macro
set point_macro u_core/u_point_fifo/u_sram/u_macro

# With their I/O-side ports on clk_core, the macros still take address, data
# and enables from the I/O logic on clk_io. A run holds that logic in reset
# with every memory enable low, so these inputs stay put. We keep a bound of
# one core period and drop the hold check.
set io_side_pins [get_pins [list \
  $cluster_macros/A_ADDR* $cluster_macros/A_DIN* $cluster_macros/A_?EN \
  $point_macro/B_ADDR* $point_macro/B_DIN* $point_macro/B_?EN]]
set_max_delay -ignore_clock_latency -from [get_clocks clk_io] -to $io_side_pins $core_period
set_false_path -hold -from [get_clocks clk_io] -to $io_side_pins

# The point FIFO's read data, now launched on clk_core, still reaches the
# output registers on clk_io. They are held in reset for the whole run and
# take nothing, so a bound of one core period is enough and hold is dropped.
set_max_delay -ignore_clock_latency -from [get_pins $point_macro/B_CLK] -to [get_clocks clk_io] $core_period
set_false_path -hold -from [get_pins $point_macro/B_CLK] -to [get_clocks clk_io]
