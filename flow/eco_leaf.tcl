# Clock leaf pass on the routed chip, the last ECO stage (ECO_IN to ECO_OUT,
# make's eco_leaf stage)
#
# The clock tree stage clusters the bank BIST compare flops
# (byte_mismatch[5] to [7] of the SRAM banks), which the floorplan places
# beside their macros, into leaves with sinks up to 310 um apart. Routed,
# the far sinks of those leaves see up to 192 ps of clock slew at slow, over
# the 150 ps that the clock check allows. This pass gives each group of far
# sinks a leaf buffer of its own beside them; the rest of the tree keeps its
# cells and wires.
set mode clock
source $::env(FLOW_DIR)/eco_session.tcl

set slew_target [expr {$::env(LEAF_SLEW_TARGET_PS) * 1e-3}]
set group_radius 100.0
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
if {$buffer_cell eq ""} {
  error "no sg13g2_buf_8 in the libraries"
}

# Register and SRAM clock pins over the target, grouped by net and by place
set groups {}
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_target} {
    continue
  }
  incr over
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / double([$block getDbUnitsPerMicron])}]
  set y [expr {$y / double([$block getDbUnitsPerMicron])}]
  puts [format "%.0f ps at %s (%.1f, %.1f) on %s" [expr {$slew * 1e3}] [get_full_name $pin] $x $y $net_name]
  set placed 0
  if {[dict exists $groups $net_name]} {
    set net_groups [dict get $groups $net_name]
    for {set i 0} {$i < [llength $net_groups]} {incr i} {
      lassign [lindex $net_groups $i] pins xs ys
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {abs($cx - $x) + abs($cy - $y) <= $group_radius} {
        lset net_groups $i [list [concat $pins [list $pin]] [concat $xs $x] [concat $ys $y]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend net_groups [list [list $pin] [list $x] [list $y]]
    }
    dict set groups $net_name $net_groups
  } else {
    dict set groups $net_name [list [list [list $pin] [list $x] [list $y]]]
  }
}
puts [format "clock leaf pass: %d clock pins over %.0f ps at slow on %d nets" $over [expr {$slew_target * 1e3}] [dict size $groups]]

# One buf_8 per group, at the group's centre; legalization moves it to a free site
set inserted 0
dict for {net_name net_groups} $groups {
  foreach group $net_groups {
    lassign $group pins xs ys
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
      -location [list $cx $cy] -buffer_name clock_leaf_$inserted -net_name clock_leaf_${inserted}_net
    # The buffer's name is the tool's; it is found as the new driver of the loads
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne "sg13g2_buf_8" || [$net getName] eq $net_name} {
      error "insert_buffer left [get_full_name [lindex $pins 0]] on [$net getName]"
    }
    set name [$inst getName]
    $net setSigType CLOCK
    puts [format "%s at (%.1f, %.1f) drives %d pins of %s on %s" $name $cx $cy [llength $pins] $net_name [$net getName]]
    incr inserted
  }
}
puts "clock leaf pass: $inserted leaf buffers inserted"

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHIP_DIR)/${in_stage}_$corner.spef
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew at slow after insertion, placement estimates on new nets: worst %.0f ps at %s" [expr {$worst * 1e3}] $worst_pin]

# The leaf buffers delay their flops' clocks; hold is repaired as in the
# SRAM clock pass
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
finish_eco_pass
