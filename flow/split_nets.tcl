# Buffers that split long nets still near or over their slew or capacitance limit

# On the routed chip the resizer leaves some long nets alone although their
# far pins are over the slew limit: the SRAM data and BIST inputs shared by
# two banks of a column (a buf_16 driving 0.4 pF over 600 um) and flops that
# drive 0.3 pF. Their driver is already the largest one, or not a buffer.
# This step reads the extracted parasitics with limits tightened to
# LIMIT_SHARE of the library's, and moves the loads far from the driver onto
# a new buffer halfway between the driver and those loads.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [[$iterm getInst] getBBox]
  # The pin's own shapes, else the instance's centre
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc outside_macros {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set step [expr {[$block getDbUnitsPerMicron] * 4}]
      set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      set best [lindex [lsort -integer -index 0 $moves] 0]
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# Output pin capacitance limits of a Liberty file: cell/pin -> pF, and the default
proc liberty_cap_limits {file} {
  set in [open $file]
  set limits {}
  set default 0.3
  set cell ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value] && $pin ne ""} {
      dict set limits $cell/$pin $value
    }
  }
  close $in
  return [list $limits $default]
}

proc is_clock_net {net} {
  if {[regexp {^(clknet_|clock_)} [file tail [get_full_name $net]]]} {
    return 1
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $load is_register_clock] || [get_property $load is_clock]} {
      return 1
    }
  }
  return 0
}

# Pins over LIMIT_SHARE of their limit at slow: SRAM inputs by slew (their
# Liberty limit is 0.5952 ns against 2.5 ns for standard cells), standard
# cell outputs by capacitance (0.3 pF unless the Liberty gives more)
proc split_long_nets {report_file stdcell_lib {limit_share 0.9} {far_um 80}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [liberty_cap_limits $stdcell_lib] cap_limits cap_default
  set_max_transition [expr {0.5952 * $limit_share}] [current_design]
  set_max_capacitance [expr {0.3 * $limit_share}] [current_design]
  report_check_types -max_slew -max_capacitance -violators -scenes slow > $report_file
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set in [open $report_file]
  set text [read $in]
  close $in
  set nets {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name value]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$section eq "slew"} {
      if {![string match "RM_IHPSG13_*" $cell]} {
        continue
      }
    } else {
      set key $cell/[get_property $pin lib_pin_name]
      set own [expr {[dict exists $cap_limits $key] ? [dict get $cap_limits $key] : $cap_default}]
      if {[string match "*IOPad*" $cell] || $value <= $limit_share * $own} {
        continue
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![is_clock_net $net]} {
      dict set nets [get_full_name $net] $net
    }
  }
  set split 0
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "split_long_nets: $name left as it is ([llength $drivers] driver pins)"
      continue
    }
    set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
    if {[string match "*IOPad*" $driver_cell]} {
      puts "split_long_nets: $name left as it is (driven by the pad [get_full_name $drivers])"
      continue
    }
    lassign [pin_location $drivers] dx dy
    set far {}
    set sx 0
    set sy 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_cells -quiet -of_objects $load] eq ""} {
        continue
      }
      if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [pin_location $load] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $far_um * $dbu} {
        lappend far $load
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
    }
    if {[llength $far] == 0} {
      puts "split_long_nets: $name has no load over $far_um um from its driver"
      continue
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    lassign [outside_macros $block [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] bx by
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $far -buffer_name split_$split -net_name split_net_$split \
      -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    puts [format "split_long_nets: %s (driver %s), %d of its loads onto a buffer at (%.0f, %.0f) um" $name $driver_cell \
      [llength $far] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    incr split
  }
  puts "split $split long nets"
}

# Weak drivers on the paths that still miss setup
# After the functional passes the last misses of lane 0's auction all pass
# an xor2_1 that drives 48 fF to the next buffer (0.64 ns of slew, 0.57 ns
# of delay); the kit has no stronger xor2, and the resizer's repair of that
# path gains in its estimate what the reroute takes back. A buf_4 beside each
# such driver, over 0.4 ns of slew, takes over its loads. At 0.3 ns an
# o21ai_1 with 0.336 ns joined them and the path ended 45 ps worse.
proc buffer_weak_path_drivers {report_file {slew_ns 0.4}} {
  set out [open $report_file w]
  set seen {}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [dict exists $seen [get_full_name $pin]]} {
        continue
      }
      dict set seen [get_full_name $pin] 1
      set cell [get_property $inst ref_name]
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_ns || ![string match "sg13g2_*_1" $cell] || [string match "sg13g2_*df*" $cell] || [string match "*gcp*" $cell]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      set location [[sta::sta_to_db_inst $inst] getLocation]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $loads \
        -buffer_name path_buffer_$count -net_name path_net_$count \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
      puts $out [format "%s (%s) %.3f ns slew, %d loads onto path_buffer_%d" [get_full_name $pin] $cell $slew [llength $loads] $count]
      incr count
    }
  }
  close $out
  puts "buffered $count weak drivers on failing paths"
}
