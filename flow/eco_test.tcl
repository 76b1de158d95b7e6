# Electrical pass of the test nets on the routed chip, a stage of its own
# after the final paths pass (ECO_IN to ECO_OUT, make's eco_test stage)
set mode shift
source $::env(FLOW_DIR)/eco_session.tcl

# Repair
# Shift is the only mode that leaves the scan enable free, so every other
# pass sees its tree as a constant and leaves it alone. On revision 4's
# first build two buf_1 of that tree drove 302 and 332 fF after routing,
# over their 300 fF limit. The pass repairs slew and capacitance with the
# shift constraints as the functional pass does with its own, then hold.
repair_design -slew_margin 20 -cap_margin 20
upsize_slew_drivers $reports/${out_stage}_slew.txt

# Drivers over their capacitance limit
# On revision 5's first build repair_design counted a buf_1 of the scan
# enable's tree among its capacitance violations, 306 fF on a 600 um net,
# and left it as it was, so every driver still over its limit is upsized.
report_check_types -max_capacitance -violators -scenes slow > $reports/${out_stage}_capacitance.txt
set upsized 0
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set in [open $reports/${out_stage}_capacitance.txt]
foreach line [split [read $in] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property [get_property $inst liberty_cell] name]
  if {[dict exists $stronger $cell]} {
    replace_cell $inst [lindex [get_lib_cells */[dict get $stronger $cell]] 0]
    incr upsized
  }
}
close $in
puts "upsized $upsized capacitance drivers"
report_check_types -max_capacitance -violators -scenes slow

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
finish_eco_pass
