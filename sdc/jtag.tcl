# JTAG pins and the tck crossings, the same in every mode

# TAP pins, 40% of the tck period outside the chip
# tdo leaves on the falling edge and is sampled by the tester on the next
# rising edge, which these delays count from.
set_input_delay -clock tck -max 40.0 [get_ports "tdi tms"]
set_input_delay -clock tck -min 0.0 [get_ports "tdi tms"]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# BIST start and status
# The start toggle and the status acknowledge enter the core, and the status
# request enters the TAP, through two-flop synchronizers. tck is
# asynchronous to the core clock, so we bound each crossing to one core
# period and drop its hold check.
set core_period [get_property [get_clocks clk_core] period]
set start_synchronizer [get_pins u_core/u_mbist_controller/u_start_sync/stage1*/D]
set status_synchronizer [get_pins u_core/u_jtag_tap/u_status_sync/stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to $start_synchronizer $core_period
set_false_path -hold -from [get_clocks tck] -to $start_synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $status_synchronizer $core_period
set_false_path -hold -from [get_clocks clk_core] -to $status_synchronizer
set status_ack_synchronizer [get_pins u_core/u_mbist_controller/u_status_ack_sync/stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to $status_ack_synchronizer $core_period
set_false_path -hold -from [get_clocks tck] -to $status_ack_synchronizer

# The status word is held in the core until the TAP acknowledges it, and the
# TAP loads it two tck cycles after the request toggles, so one core period
# bounds its skew against that request.
set status_word [get_pins u_core/u_jtag_tap/status_tck*/D]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $status_word $core_period
set_false_path -hold -from [get_clocks clk_core] -to $status_word
