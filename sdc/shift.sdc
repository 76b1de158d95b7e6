# Scan shift

set sdc_dir [file dirname [info script]]

# Clocks
# The tester drives clk_core and clk_io from one 25 MHz edge, so paths
# between them are timed as synchronous. tck stays asynchronous.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_io -period 40.0 [get_ports clk_io]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 1.2 [get_clocks "clk_core clk_io"]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Test mode high. The tester keeps rst_n high while it shifts, since in test
# mode the pad reset reaches every flop directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
# The BIST clock muxes keep clk_io in test mode, as the RTL forces.
set_case_analysis 0 [get_pins u_core/*/u_cell/S]

source $sdc_dir/board.tcl

# Data pins
# Scan inputs and outputs share these pads, and every one is held to 40% of
# the shift period. Delays count from the clock's edge at its pad.
# sp_throttle is scan enable in test mode. It has no case analysis here, so
# its tree to the SCE pin of every scan flop and clock gate is timed like
# any other shift input.
set data_inputs [get_ports "fe_data* fe_valid be_data* be_valid sp_throttle"]
set_input_delay -clock clk_io -max 16.0 $data_inputs
set_input_delay -clock clk_io -min 0.0 $data_inputs

set data_outputs [get_ports "sp_data* sp_valid fe_throttle be_throttle"]
set_output_delay -clock clk_io -max 16.0 $data_outputs
set_output_delay -clock clk_io -min 0.0 $data_outputs

source $sdc_dir/jtag.tcl
