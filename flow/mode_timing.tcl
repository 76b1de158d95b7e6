# Setup and hold of one sign-off mode on the global-route parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHIP_DIR)/grouted.odb
set mode $::env(MODE)
read_sdc $::env(FLOW_DIR)/../sdc/$mode.sdc
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHIP_DIR)/grouted_$corner.spef
}

set reports $::env(CHIP_DIR)/reports
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/groute_${mode}_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 > $reports/groute_${mode}_hold_fast.txt

set out [open $reports/groute_timing_$mode.txt w]
foreach corner {slow fast} {
  puts $out [format "%-8s %-5s setup wns %8.3f ns  tns %9.1f ns  hold wns %8.3f ns" $mode $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
close $out
puts [exec cat $reports/groute_timing_$mode.txt]
