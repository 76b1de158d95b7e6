# Board drivers and loads, the same in every mode

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

# The FPGA end of the south cable, and short traces elsewhere
set_load 10.0 [get_ports "sp_data* sp_valid"]
set_load 5.0 [get_ports "fe_throttle be_throttle tdo"]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
