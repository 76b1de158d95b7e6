# Clock trees, SRAM clock advance and hold repair

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/units.tcl
read_db $::env(CHIP_DIR)/placed.odb
set block [ord::get_db_block]

# Functional constraints
# Shift-mode hold is repaired afterwards in a session of its own.
read_sdc $::env(SDC_PATH)
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]

# SRAM clock pins off the register tree
# The core-side clock pins of the SRAMs are taken off the net before the tree
# is built and are tapped from an earlier level afterwards. Pins behind the
# BIST clock muxes stay where they are, on the mux outputs.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver_master ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_master [[[$other getInst] getMaster] getName]
      }
    }
    if {[string match sg13g2_mux2* $driver_master]} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Clock trees
# The kit's fanout limit of 8 binds the leaves as well as the trunk. The
# leaf and tree buffers are named, because the tree builder otherwise picks
# the strongest buffer of the list for both and every level of release 1.1
# was a buf_16. A buf_2 drives a cluster of eight registers within 60 um,
# and buf_8 repeaters every 200 um carry the trunk.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 \
  -apply_ndr none -repair_clock_nets

# Tree buffer sizes
# The south outputs leave no room for a slower clk_io tree (3.5 ns from the
# pad), so its trunk keeps buf_16 and its leaves buf_8. At 40 MHz and about
# 150 buffers this costs little. The tree builder drives the last level above
# the leaves of each gated tree with the root buffer, a buf_16 for five
# leaf buffers nearby, where a buf_8 serves.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf*clk_io_in* $name]} {
    set master [expr {[string match clkbuf_leaf* $name] ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    $inst swapMaster [[ord::get_db] findMaster $master]
  } elseif {[string match clkbuf_*_f_* $name] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns -digits 3

# Register arrival at slow
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# Behind a lane clock gate the pin's arrival also carries the enable's data
# path through the gate, so only pins with a plain tree latency count.
proc median_register_arrival {clock {skipped {}}} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [dict exists $skipped [get_full_name $pin]]} {
      continue
    }
    # Spare flops have their clock pins tied
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set clocks [get_property [get_property $pin clocks] full_name]
    set arrival [get_property $pin arrival_max_rise]
    if {[lsearch -exact $clocks $clock] >= 0 && $arrival < 6.0} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < 100} {
    error "only [llength $arrivals] $clock register pins with a tree latency"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "%s register arrival at slow: median %.3f ns over %d pins" $clock $median [llength $arrivals]]
  return $median
}

# Clock branches
# Each early tap drives its pins through buffers of its own, so the tree's
# leaf nets keep their load and slew. A branch starts
# with a buffer beside the driver of the net it leaves, repeats every
# branch_spacing um toward its pins, and ends in leaf buffers of at most
# eight pins each.
set branch_spacing 300.0
set branch_repeater sg13g2_buf_8
set branch_stage_ns 0.12
set leaf_span 150.0
set branch_count 0
set macro_clearance [expr {20 * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clock_buffer {master_name x y input_net} {
  set block [ord::get_db_block]
  set name clock_branch_[incr ::branch_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# A pin on a macro's edge is moved just outside it, into the rows.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set gap [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [[$iterm getInst] getLocation] 0 1]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Trunk path
# Only Metal5, which runs horizontally, crosses an SRAM, so a trunk must not
# run vertically through one: a branch laid straight up the bank column
# detoured around each bank and arrived 0.7 ns late at global route. The
# path is the shortest of the two L shapes and the Z shapes through a
# column beside a macro whose vertical runs clear every macro.
proc crosses_macro {x y_from y_to} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && max($y_from, $y_to) > $y_min && min($y_from, $y_to) < $y_max} {
      return 1
    }
  }
  return 0
}

proc trunk_path {start_x start_y end_x end_y} {
  set columns [list $start_x $end_x]
  foreach box $::macro_boxes {
    lappend columns [expr {[lindex $box 0] - $::macro_clearance}] [expr {[lindex $box 2] + $::macro_clearance}]
  }
  set best ""
  set best_length 1e15
  foreach column $columns {
    if {[crosses_macro $column $start_y $end_y]} {
      continue
    }
    set length [expr {abs($column - $start_x) + abs($end_y - $start_y) + abs($end_x - $column)}]
    if {$length < $best_length} {
      set best [list [list $start_x $start_y] [list $column $start_y] [list $column $end_y] [list $end_x $end_y]]
      set best_length $length
    }
  }
  if {$best eq ""} {
    set best [list [list $start_x $start_y] [list $start_x $end_y] [list $end_x $end_y]]
    set best_length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  }
  return [list $best $best_length]
}

# Point at a given length along a path of corners
proc path_point {path length} {
  set previous [lindex $path 0]
  foreach corner [lrange $path 1 end] {
    set step [expr {abs([lindex $corner 0] - [lindex $previous 0]) + abs([lindex $corner 1] - [lindex $previous 1])}]
    if {$length <= $step && $step > 0} {
      set fraction [expr {$length / double($step)}]
      return [list [expr {[lindex $previous 0] + $fraction * ([lindex $corner 0] - [lindex $previous 0])}] \
        [expr {[lindex $previous 1] + $fraction * ([lindex $corner 1] - [lindex $previous 1])}]]
    }
    set length [expr {$length - $step}]
    set previous $corner
  }
  return $previous
}

proc branch_stages {distance} {
  return [expr {2 + int($distance / $::branch_spacing)}]
}

proc clock_branch {source_net iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend pins [list {*}[pin_location $iterm] $iterm]
  }
  set pins [lsort -real -index 0 $pins]

  # Leaf buffers, pins in order of x, at most eight pins within leaf_span um
  # of the first
  set leaves {}
  set group {}
  foreach pin [concat $pins [list {}]] {
    if {[llength $group] > 0 && ($pin eq "" || [llength $group] == 8
        || (abs([lindex $pin 0] - [lindex $group 0 0]) + abs([lindex $pin 1] - [lindex $group 0 1])) / double($dbu) > $::leaf_span)} {
      lassign [centroid $group] x y
      set buffer [clock_buffer sg13g2_buf_4 $x $y $source_net]
      foreach member $group {
        [lindex $member 2] connect [output_net $buffer]
      }
      lappend leaves [list $x $y $buffer]
      set group {}
    }
    lappend group $pin
  }

  # Levels above the leaves while there are more than eight
  while {[llength $leaves] > 8} {
    set count [expr {([llength $leaves] + 7) / 8}]
    set level {}
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $leaves [expr {$part * [llength $leaves] / $count}] [expr {($part + 1) * [llength $leaves] / $count - 1}]]
      lassign [centroid $members] x y
      set buffer [clock_buffer sg13g2_buf_8 $x $y $source_net]
      foreach member $members {
        set input [[lindex $member 2] findITerm A]
        $input disconnect
        $input connect [output_net $buffer]
      }
      lappend level [list $x $y $buffer]
    }
    set leaves $level
  }

  # Trunk from beside the source's driver to the leaves
  lassign [driver_location $source_net] start_x start_y
  lassign [centroid $leaves] end_x end_y
  lassign [trunk_path $start_x $start_y $end_x $end_y] path length
  set distance [expr {$length / double($dbu)}]
  set repeaters [expr {int($distance / $::branch_spacing)}]
  set net $source_net
  for {set step 0} {$step <= $repeaters} {incr step} {
    lassign [path_point $path [expr {$length * $step / double($repeaters + 1)}]] x y
    set net [output_net [clock_buffer $::branch_repeater $x $y $net]]
  }
  foreach leaf $leaves {
    set input [[lindex $leaf 2] findITerm A]
    $input disconnect
    $input connect $net
  }
  return $distance
}

# Early taps
# Each group of pins (one SRAM, or the south output registers) gets a branch
# from the nearest tree net whose arrival, with the branch's buffers, lands
# within a tenth of a nanosecond of the target.
proc tap_ahead {groups tree_net median advance {extra_nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {$median - $advance}]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    if {![string match *$tree_net [$input_net getName]] && [$output_net getName] ne $tree_net} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $output_net [clock_arrival [$inst getName]/X] $x $y]
  }
  foreach net $extra_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
      }
    }
  }
  foreach iterms $groups {
    set points {}
    foreach iterm $iterms {
      lappend points [pin_location $iterm]
    }
    lassign [centroid $points] x y
    set name [[[lindex $iterms 0] getInst] getName]
    set best ""
    set best_distance 1e12
    set fallback ""
    set fallback_late -1e12
    set earliest ""
    set earliest_late 1e12
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {[lindex [trunk_path $tap_x $tap_y $x $y] 1] / double($dbu)}]
      set late [expr {$arrival + [branch_stages $distance] * $::branch_stage_ns - $target}]
      if {$late <= 0.05 && $late >= -0.15 && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      if {$late < $earliest_late} {
        set earliest $net
        set earliest_late $late
      }
      if {$late <= 0.05 && $late > $fallback_late} {
        set fallback $net
        set fallback_late $late
      }
    }
    # Far from the trunk no net lies in the window, so the group takes the
    # latest net that is still early enough.
    if {$best eq "" && $fallback ne ""} {
      set best $fallback
    }
    if {$best eq "" && $earliest ne ""} {
      puts [format "no tap early enough for %s, %.3f ns short" $name $earliest_late]
      set best $earliest
    }
    if {$best eq ""} {
      error "no clock tap near the target for $name"
    }
    set distance [clock_branch $best $iterms]
    puts [format "%s and %d pins on a branch from %s, %.0f um" $name [llength $iterms] [$best getName] $distance]
  }
}

proc report_advance {iterms median} {
  foreach iterm $iterms {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "%s advanced by %.3f ns" $pin [expr {$median - [clock_arrival $pin]}]]
  }
}

# Clock gates
# The tree builder hangs the clock gates on a tree of their own beside the
# register tree, and with 15 gates over the core the lanes' registers came
# 1.4 ns after the ungated ones and the others' 0.3 ns before. Each gate on
# the core clock is therefore moved to a branch of the register tree, tapped
# where its registers land at the median of the ungated registers.
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match *gcp* [[$inst getMaster] getName]]
}

proc driving_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
      return ""
    }
    if {[is_clock_gate $driver]} {
      return $driver
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Register clock pins below a net, through tree buffers and gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    # Dummy loads of the tree builder drive nothing
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc median_of {pins} {
  set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set core_gates {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  foreach pin [registers_below [[$inst findITerm GCLK] getNet]] {
    dict set gated_pins [string map {\\ {}} $pin] 1
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[driving_gate $clock_net] eq "" && [lsearch -exact [get_property [get_property [get_pins [$inst getName]/CLK] clocks] full_name] clk_core] >= 0} {
    lappend core_gates $inst
  }
}

# Tree buffers and branches that a moved gate left without a load
proc remove_unloaded_buffers {} {
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match clock_branch* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [load_iterms $net]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

# Gate branches have the far spacing and strong repeaters of the south
# output branch, because the lanes' gates need the earliest taps.
set branch_spacing 600.0
set branch_repeater sg13g2_buf_16

# A second pass that moved each gate again by the miss of the first left
# every gate 0.6 to 0.9 ns late, so the gates are moved once.
set ungated_median [median_register_arrival clk_core $gated_pins]
set core_pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
foreach inst $core_gates {
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  set subtree [expr {[median_of $pins] - [clock_arrival [$inst getName]/CLK]}]
  puts [format "%s: %d registers %.3f ns below its clock pin, tapped for %.3f ns" [$inst getName] \
    [llength $pins] $subtree [expr {$ungated_median - $subtree}]]
  tap_ahead [list [list [$inst findITerm CLK]]] clk_core_in_regs $ungated_median $subtree [list $core_pad_net]
}
remove_unloaded_buffers
estimate_parasitics -placement
foreach inst $core_gates {
  set miss [expr {[median_of [registers_below [[$inst findITerm GCLK] getNet]]] - $ungated_median}]
  puts [format "%s: registers %.3f ns from the ungated median of %.3f ns" [$inst getName] $miss $ungated_median]
}
median_register_arrival clk_core $gated_pins
set branch_spacing 300.0
set branch_repeater sg13g2_buf_8

# Fill registers clocked ahead
# On release 1.2's first global routes every lane path that missed setup
# started at the lane's fill registers (fill_row, fill_remaining): the fill
# row selects a front cluster, the cost row prices it against the eight back
# clusters and the auction takes the costs, about 44 levels in one cycle.
# The fill registers' own inputs are one level of logic with over 3 ns of
# setup slack, so each lane's fill registers are clocked from a branch off
# the lane's gated tree, FILL_CLOCK_ADVANCE_NS ahead of the median of the
# lane's other registers. The branch hangs on the lane's gate, so the fill
# registers stop with the lane as before.
proc lane_fill_advance {lane advance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix "u_core/g_lane\\\[$lane\\\].u_lane/"
  set gate [$block findInst "${prefix}u_clock_gate/u_cell"]
  if {$gate eq "NULL"} {
    error "no clock gate in lane $lane"
  }
  set lane_net [[$gate findITerm GCLK] getNet]
  set fill_iterms {}
  set fill_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "${prefix}fill_row" $name] == 0 || [string first "${prefix}fill_remaining" $name] == 0} {
      lappend fill_iterms [$inst findITerm CLK]
      lappend fill_pins $name/CLK
    }
  }
  if {[llength $fill_iterms] < 8} {
    error "lane $lane: only [llength $fill_iterms] fill registers"
  }
  set others {}
  foreach pin [registers_below $lane_net] {
    if {[lsearch -exact $fill_pins $pin] < 0} {
      lappend others $pin
    }
  }
  set median [median_of $others]
  set target [expr {$median - $advance}]
  # Taps: the gate's output and every buffer of the lane's tree
  set taps [list [list $lane_net [clock_arrival [$gate getName]/GCLK] {*}[$gate getLocation]]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] && [string first "${prefix}lane_clk" $name] > 0} {
      lappend taps [list [[$inst findITerm X] getNet] [clock_arrival $name/X] {*}[$inst getLocation]]
    }
  }
  set points {}
  foreach iterm $fill_iterms {
    lappend points [pin_location $iterm]
  }
  lassign [centroid $points] x y
  set best ""
  set best_miss 1e12
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {[lindex [trunk_path $tap_x $tap_y $x $y] 1] / double($dbu)}]
    set miss [expr {abs($arrival + [branch_stages $distance] * $::branch_stage_ns - $target)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  foreach pin $fill_pins {
    lappend before [clock_arrival $pin]
  }
  set distance [clock_branch $best $fill_iterms]
  estimate_parasitics -placement
  set after [median_of $fill_pins]
  puts [format "lane %d: %d fill registers on a branch from %s, %.0f um; lane median %.3f ns, fill registers %.3f ns before, %.3f ns after (target %.3f)" \
    $lane [llength $fill_iterms] [$best getName] $distance $median [lindex [lsort -real $before] [expr {[llength $before] / 2}]] $after $target]
}
# A first run with the 300 um buf_8 branches advanced the fill registers by
# only 0.10 to 0.28 ns for a 0.5 ns target, from 400 to 490 um away, so
# they take the gate branches' spacing and buf_16 repeaters.
set branch_spacing 600.0
set branch_repeater sg13g2_buf_16
foreach lane {0 1 2} {
  lane_fill_advance $lane $::env(FILL_CLOCK_ADVANCE_NS)
}
set branch_spacing 300.0
set branch_repeater sg13g2_buf_8

# SRAM clock taps, one branch for each macro
set core_median [median_register_arrival clk_core]
set sram_groups {}
set sram_iterms {}
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
  lappend sram_iterms $iterm
}
tap_ahead [dict values $sram_groups] clk_core_in_regs $core_median $::env(SRAM_CLOCK_ADVANCE_NS)

# South output registers
# The south outputs are timed from the clock pad, and the 10 pF pad delay
# leaves no room for the full I/O tree, so their registers are clocked ahead.
set io_median [median_register_arrival clk_io]
set output_iterms {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_output_port/pad_(data|valid)} [$inst getName]]} {
    lappend output_iterms [$inst findITerm CLK]
  }
}
# The tree reaches the south edge too late for any of its nets to serve, so
# the clock pad's own output net is offered as a tap as well.
# Its trunk crosses the whole core, so its repeaters stand twice as far
# apart as on the other branches, which halves the buffer delay.
set io_pad_net [[[$block findInst u_pad_clk_io] findITerm p2c] getNet]
set branch_spacing 600.0
set branch_repeater sg13g2_buf_16
tap_ahead [list $output_iterms] clk_io_in_regs $io_median $::env(OUTPUT_CLOCK_ADVANCE_NS) [list $io_pad_net]
set branch_spacing 300.0
set branch_repeater sg13g2_buf_8

# Registers on trunk nets
# The tree builder hangs a few registers on nets that also drive tree
# buffers, some of them hundreds of um away, and their clock pins saw up to
# 0.5 ns of slew. They get a branch of their own as well.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set registers {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      incr tree_loads
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$tree_loads > 0 && [llength $registers] > 0} {
    set distance [clock_branch $net $registers]
    puts [format "%s: %d registers beside %d tree buffers on a branch, %.0f um" [$net getName] [llength $registers] $tree_loads $distance]
  }
}

# Tree nets over the fanout limit
# The tree builder leaves some roots over the kit's fanout limit of 8
# (tck). Their loads are split in order of x under buffers of their own,
# which adds the same stage to every path below.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list {*}[pin_location $iterm] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set count [expr {([llength $loads] + 7) / 8}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]]
    lassign [centroid $group] x y
    foreach load $group {
      [lindex $load 2] disconnect
    }
    set split_net [output_net [clock_buffer [[$inst getMaster] getName] $x $y $net]]
    foreach load $group {
      [lindex $load 2] connect $split_net
    }
  }
  puts "[$net getName]: [llength $loads] loads split under $count buffers"
}

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Weak leaves
# A few clusters spread wider than a buf_2 serves, so a leaf whose register
# pins see over 140 ps at slow becomes a buf_4.
set stronger_leaf [[ord::get_db] findMaster sg13g2_buf_4]
set upsized_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.140} {
    continue
  }
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_buf_2"} {
      $driver swapMaster $stronger_leaf
      dict set upsized_leaves [$driver getName] 1
    }
  }
}
puts "weak leaves: [dict size $upsized_leaves] buf_2 leaf buffers sized up to buf_4"
estimate_parasitics -placement
report_advance $sram_iterms $core_median
report_advance $output_iterms $io_median

# SRAM read data buffers
# The B port read data of the dual-port macros runs to logic away from the
# macro, and the pins drive only 64 fF, so each gets a buffer beside it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || ![string match B_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    lassign [pin_location $iterm] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] read_data_buffer_[incr branch_count]]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block [$buffer getName]_net]
    foreach load $loads {
      $load disconnect
      $load connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
  }
}

# Legal placement of the tree
detailed_placement
estimate_parasitics -placement

# Useful skew on the lanes' capture leaves
# Global routing costs the lanes' long fill paths about 0.37 ns over these
# placement parasitics (release 1.2's first runs), and the repair rounds on
# its parasitics did not win it back. A lane leaf whose registers end a path
# with under SKEW_TARGET_NS of setup slack therefore gets buf_1 stages ahead
# of it, about 0.1 ns each, to lift that slack to the target. The delay is
# bounded so that the paths its registers launch and the hold into them keep
# SKEW_KEEP_NS each, and to SKEW_MAX_STAGES stages.
set skew_target $::env(SKEW_TARGET_NS)
set skew_keep $::env(SKEW_KEEP_NS)
set skew_stage_ns 0.1
set skew_max_stages $::env(SKEW_MAX_STAGES)
set leaf_ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $skew_target -sort_by_slack] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name [$path_end pin]]]]]
  if {$inst eq "NULL" || ![string match u_core/g_lane* [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      if {[string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        dict lappend leaf_ends [$leaf getName] [expr {[$path_end slack] * 1e9}]
      }
    }
  }
}
set skew_count 0
set skew_buffers 0
set buf1 [[ord::get_db] findMaster sg13g2_buf_1]
dict for {leaf_name slacks} $leaf_ends {
  set leaf [$block findInst $leaf_name]
  set registers {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [sta::find_instance [string map {\\ {}} [[$iterm getInst] getName]]]
    }
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set launched [find_timing_paths -path_delay max -scenes slow -from $registers]
  set launch [expr {$launched eq "" ? 10.0 : [[lindex $launched 0] slack] * 1e9}]
  set held [find_timing_paths -path_delay min -scenes fast -to $registers]
  set hold [expr {$held eq "" ? 10.0 : [[lindex $held 0] slack] * 1e9}]
  set held [find_timing_paths -path_delay min -scenes slow -to $registers]
  if {$held ne ""} {
    set hold [expr {min($hold, [[lindex $held 0] slack] * 1e9)}]
  }
  set delay [expr {min($skew_target - $worst, $launch - $skew_keep, $hold - $skew_keep)}]
  set stages [expr {min($skew_max_stages, int(ceil($delay / $skew_stage_ns - 0.25)))}]
  if {$stages < 1} {
    continue
  }
  lassign [$leaf getLocation] x y
  set input [$leaf findITerm A]
  set net [$input getNet]
  $input disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buf1 skew_delay_[incr skew_buffers]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $input connect $net
  incr skew_count
  puts [format "useful skew: %s, %d registers, worst end %.3f ns, launch %.3f ns, hold %.3f ns: %d stages" \
    $leaf_name [llength $registers] $worst $launch $hold $stages]
}
puts "useful skew: $skew_count lane leaves delayed by $skew_buffers buf_1 stages"
detailed_placement
estimate_parasitics -placement

# Setup, then hold at slow and fast
repair_timing -setup -repair_tns 50 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 7

# Test nets
# Case analysis holds the scan enable and the test-mode nets constant in every
# sign-off mode, so no timing repair buffers them. They are repaired here
# with test mode free, ahead of routing.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing with the tree
estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/timing.tcl
report_clock_skew -scenes slow > $reports/cts_clock_skew.txt
write_db $::env(CHIP_DIR)/cts_tree.odb
