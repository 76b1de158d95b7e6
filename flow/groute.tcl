# Global routing, repair on its parasitics, antenna repair and fill

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/units.tcl
read_db $::env(CHIP_DIR)/groute_capture.odb
set block [ord::get_db_block]
set reports $::env(CHIP_DIR)/reports

read_sdc $::env(SDC_PATH)
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Estimates of changed nets carry the same corner scaling as the routes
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

# Layers and capacity
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/groute_parasitics.tcl
source $::env(FLOW_DIR)/slew_drivers.tcl
pin_access

# Repair rounds on global-route parasitics
# Each round routes the whole chip again, which takes about a minute. The
# setup margin covers the worst lane paths, which the extraction of a routed
# trial put up to 0.39 ns behind these parasitics (run record "Repair on
# global-route parasitics").
set margin $::env(GROUTE_SETUP_MARGIN_NS)
for {set round 1} {$round <= 3} {incr round} {
  global_route -congestion_iterations 50
  load_route_parasitics groute_round$round
  set setup [expr {[sta::worst_slack_scene slow max] * 1e9}]
  set hold [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e9}]
  puts [format "round %d before repair: setup slow %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$round == 1} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $reports/groute_setup_before_repair.txt
  } elseif {$setup >= $margin && $hold >= 0} {
    break
  }
  repair_design -slew_margin 20 -cap_margin 20
  upsize_slew_drivers $reports/groute_slew_round$round.txt
  repair_timing -setup -repair_tns 100 -setup_margin $margin
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 3
  detailed_placement
}

# Final route
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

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

load_route_parasitics grouted
set stage groute
source $::env(FLOW_DIR)/timing.tcl
