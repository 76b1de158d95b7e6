# At-speed capture

set sdc_dir [file dirname [info script]]

# Clocks
# The tester pulses each clock from its own pad at its functional period.
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name clk_io -period 24.95 [get_ports clk_io]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_io]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Test mode high and scan enable low: the flops capture their functional
# inputs. Scan enable is sp_throttle gated by test mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports sp_throttle]
# The BIST clock muxes keep clk_io in test mode, as the RTL forces.
set_case_analysis 0 [get_pins u_core/*/u_cell/S]

source $sdc_dir/board.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/jtag.tcl
source $sdc_dir/core_io.tcl
source $sdc_dir/dual_port.tcl

# Scan outputs
# In test mode sp_data[7:0] show the last flop of each chain, which is on
# clk_core. The tester reads them only while it shifts, so in capture they
# keep a bound of one clk_io period in place of a clk_io edge, and no hold
# check.
set scan_outputs [get_ports {sp_data[0] sp_data[1] sp_data[2] sp_data[3] sp_data[4] sp_data[5] sp_data[6] sp_data[7]}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $scan_outputs [get_property [get_clocks clk_io] period]
set_false_path -hold -from [get_clocks clk_core] -to $scan_outputs
