# Buffers and inverters that leave a pin over its slew limit

# The resizer judges a net from its own Steiner estimate, which misses the
# detours of long routed nets (SRAM BIST broadcast, collector to point FIFO),
# so it leaves a weak buffer on them. We size such drivers up by the loaded
# parasitics instead.
proc upsize_slew_drivers {report_file} {
  report_check_types -max_slew -violators -scenes slow > $report_file
  set in [open $report_file]
  set text [read $in]
  close $in
  set resized 0
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set cell [get_property [get_property $inst liberty_cell] name]
      set sizes {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
        sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
      if {[dict exists $sizes $cell]} {
        replace_cell $inst [lindex [get_lib_cells */[dict get $sizes $cell]] 0]
        incr resized
      }
    }
  }
  puts "upsized $resized slew drivers"
}
