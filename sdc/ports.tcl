# Data pins at the functional rates (func, capture and bist). Every delay
# counts from the clock's edge at its own pad, so the pad cells and the I/O
# clock tree are inside the budget.

# West and east cluster ports
set cluster_inputs [get_ports "fe_data* fe_valid be_data* be_valid"]
set_input_delay -clock clk_io -max 10.0 $cluster_inputs
set_input_delay -clock clk_io -min 2.0 $cluster_inputs

set throttles [get_ports "fe_throttle be_throttle"]
set_output_delay -clock clk_io -max 11.0 $throttles
set_output_delay -clock clk_io -min 0.0 $throttles

# South space-point port
set point_outputs [get_ports "sp_data* sp_valid"]
set_output_delay -clock clk_io -max 16.2 $point_outputs
set_output_delay -clock clk_io -min 0.0 $point_outputs

set_input_delay -clock clk_io -max 16.2 [get_ports sp_throttle]
set_input_delay -clock clk_io -min 2.0 [get_ports sp_throttle]

# Pad reset
# rst_n asserts asynchronously and is released through a synchronizer per
# domain, or directly by the tester in test mode. We bound it to one core
# period so that the assertion reaches every register well inside the
# shortest reset pulse, and drop the removal check, which the
# synchronizers or the tester's own timing cover.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk_core] period]
set_false_path -hold -from [get_ports rst_n]
