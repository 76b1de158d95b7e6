# Global routing, repair on its parasitics, antenna repair and fill

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/units.tcl
read_db $::env(CHIP_DIR)/groute_shift.odb
set block [ord::get_db_block]
set reports $::env(CHIP_DIR)/reports

read_sdc $::env(SDC_PATH)
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]

# Layers and capacity
source $::env(FLOW_DIR)/routing_layers.tcl
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Repair on global-route parasitics
# Setup first, then hold, in the functional mode. Shift hold was repaired
# on the same parasitics ahead of this session.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/groute_setup_before_repair.txt
puts [format "before repair: setup slow %.3f ns, hold slow %.3f ns, hold fast %.3f ns" \
  [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::worst_slack_scene slow min] * 1e9}] \
  [expr {[sta::worst_slack_scene fast min] * 1e9}]]

# Congestion is allowed while the repair runs and resolved once, over every
# changed net, when the incremental route ends. A changed net whose pattern
# route crosses an SRAM runs through gcells without vertical capacity, and
# otherwise the router rips up and maze-routes that region after each
# buffer, which kept an earlier hold repair running for over half an hour.
grt::set_allow_congestion 1
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 3
detailed_placement
grt::set_allow_congestion 0
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt -verbose
append route_log [utl::teeStringEnd]

# Overflow of the last congestion table
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
set overflow_file [open $reports/groute_overflow.txt w]
puts $overflow_file "global route overflow [expr {$overflow eq "" ? "unread" : $overflow}]"
close $overflow_file

check_placement -verbose
global_connect

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt

# Fill
# Only plain fill cells are used, because the decap cells break Metal1
# spacing (M1.b) next to some neighbours.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_guides $::env(CHIP_DIR)/route.guide
write_db $::env(CHIP_DIR)/grouted.odb

estimate_parasitics -global_routing -spef_file $::env(CHIP_DIR)/grouted.spef
set stage groute
source $::env(FLOW_DIR)/timing.tcl
