# Setup repair of the capture mode on global-route parasitics

# In capture the pad reset reaches every asynchronous reset pin through the
# reset controller's test-mode path, bounded to one core period
# (sdc/ports.tcl). In the functional mode the same reset tree starts at the
# synchronizers and has a whole clk_io period, so the functional repair of
# the groute stage never sizes it. This session repairs the capture mode's
# setup, with the stage's setup margin, between the shift hold session and
# the functional repair; its own global route serves only its parasitics.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/groute_parasitics.tcl
read_db $::env(CHIP_DIR)/groute_shift.odb
set block [ord::get_db_block]
read_sdc $::env(FLOW_DIR)/../sdc/capture.sdc
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]

# Port nets run from the pad to its bond pad on the pad ring's own metal
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getBTermCount] > 0} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}

source $::env(FLOW_DIR)/routing_layers.tcl
global_route -congestion_iterations 50
load_route_parasitics groute_capture

set reports $::env(CHIP_DIR)/reports
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/groute_capture_before_repair.txt
puts [format "capture setup before repair: slow %.3f ns" [expr {[sta::worst_slack_scene slow max] * 1e9}]]
repair_timing -setup -repair_tns 100 -setup_margin $::env(GROUTE_SETUP_MARGIN_NS)
detailed_placement
check_placement -verbose
global_connect
puts [format "capture setup after repair, on the route before it: slow %.3f ns" [expr {[sta::worst_slack_scene slow max] * 1e9}]]
write_db $::env(CHIP_DIR)/groute_capture.odb
