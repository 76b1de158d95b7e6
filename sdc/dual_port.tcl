# I/O-side ports of the dual-port macros in the functional clocking (func
# and capture), where the clock mux gives them clk_io

set core_period [get_property [get_clocks clk_core] period]
set cluster_macros u_core/u_*_port/u_fifo/u_sram/u_macro
set point_macro u_core/u_point_fifo/u_sram/u_macro

# BIST pins
# Their clock pin follows the functional one, so the BIST controller's
# registers on clk_core reach them across clocks. The macro reads them only
# while BIST_EN is high, which never happens with clk_io on the port, so we
# keep just a bound and drop the hold check.
set io_side_bist_pins [get_pins [list \
  $cluster_macros/A_BIST_ADDR* $cluster_macros/A_BIST_DIN* $cluster_macros/A_BIST_?EN \
  $point_macro/B_BIST_ADDR* $point_macro/B_BIST_DIN* $point_macro/B_BIST_?EN]]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $io_side_bist_pins $core_period
set_false_path -hold -from [get_clocks clk_core] -to $io_side_bist_pins

# BIST comparators
# Read data of the I/O-side port goes to its comparator on clk_core. The
# comparison is enabled only in a BIST run, where the mux gives the port
# clk_core and the bist mode times the path in full, so here we keep just a
# bound and drop the hold check.
set io_side_clock_pins [get_pins "$cluster_macros/A_CLK $point_macro/B_CLK"]
set_max_delay -ignore_clock_latency -from $io_side_clock_pins -to [get_clocks clk_core] $core_period
set_false_path -hold -from $io_side_clock_pins -to [get_clocks clk_core]
