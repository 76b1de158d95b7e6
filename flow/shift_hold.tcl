# Hold repair of the scan shift paths

# After the clock tree the repair uses placement parasitics. In the global
# route stage it runs first, on a global route of its own, and the session
# that follows routes again with pin access and repairs the functional mode.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/groute_parasitics.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
read_db $::env(CHIP_DIR)/[dict get {cts cts_tree.odb groute cts.odb} $stage]
read_sdc $::env(FLOW_DIR)/../sdc/shift.sdc
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]

if {$stage eq "groute"} {
  source $::env(FLOW_DIR)/routing_layers.tcl
  global_route -congestion_iterations 50
  load_route_parasitics groute_shift
} else {
  estimate_parasitics -placement
}
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 3
detailed_placement
if {$stage eq "cts"} {
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

puts [format "shift hold after repair: slow %.3f ns, fast %.3f ns" \
  [expr {[sta::worst_slack_scene slow min] * 1e9}] [expr {[sta::worst_slack_scene fast min] * 1e9}]]
write_db $::env(CHIP_DIR)/[dict get {cts cts.odb groute groute_shift.odb} $stage]
