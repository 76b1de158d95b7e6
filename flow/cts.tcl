# Clock trees, SRAM clock advance and hold repair

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/units.tcl
read_db $::env(CHIP_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# was a buf_16. A buf_4 drives a cluster of eight registers within 60 um
# (buf_2 leaves left 226 pins over 150 ps at slow after routing in release
# 1.2), and buf_8 repeaters every 200 um carry the trunk. The builder's dummy
# loads are left out: they balance by added capacitance alone.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load -apply_ndr none -repair_clock_nets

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

# Clock arrivals
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# The pin properties give the latest arrival of all corners, which is the
# slow one, so the fast corner's is read from its own arrival report.
proc fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast -digits 4 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text found arrival]} {
    error "no fast arrival at $pin"
  }
  return $arrival
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Behind a lane clock gate the pin's arrival also carries the enable's data
# path through the gate, so only pins with a plain tree latency count.
proc register_pins {clock {skipped {}}} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [dict exists $skipped [get_full_name $pin]]} {
      continue
    }
    # Spare flops have their clock pins tied
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set clocks [get_property [get_property $pin clocks] full_name]
    if {[lsearch -exact $clocks $clock] >= 0 && [get_property $pin arrival_max_rise] < 6.0} {
      lappend pins [get_full_name $pin]
    }
  }
  if {[llength $pins] < 100} {
    error "only [llength $pins] $clock register pins with a tree latency"
  }
  return $pins
}

proc median_register_arrival {clock {skipped {}}} {
  set pins [register_pins $clock $skipped]
  set value [median [lmap pin $pins {clock_arrival $pin}]]
  puts [format "%s register arrival at slow: median %.3f ns over %d pins" $clock $value [llength $pins]]
  return $value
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
set new_cells {}
set macro_clearance [expr {20 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clock_buffer {master_name x y input_net {name ""}} {
  set block [ord::get_db_block]
  if {$name eq ""} {
    set name clock_branch_[incr ::branch_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  lappend ::new_cells $name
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

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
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

# The trunk of a branch has a buffer every branch_spacing um, or repeaters
# more where its arrival is tuned.
proc clock_branch {source_net iterms {repeaters ""}} {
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
  if {$repeaters eq ""} {
    set repeaters [expr {int($distance / $::branch_spacing)}]
  }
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
# A group of pins (the south output registers) gets a branch from the
# nearest tree net whose arrival, with the branch's buffers, lands within a
# tenth of a nanosecond of the target.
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

# Root buffer at the clock pad
# The pad cell drives the root buffer alone, which stands in the top row
# beside the pad's core-side pin, and every clk_core tap lies below it. The
# tree builder's roots sit at the core's centre, 1.3 mm away, so the trunk
# to them gets a buf_16 repeater every 600 um: on the pad's own output that
# wire took 0.78 ns at slow in release 1.2, at 742 ps of slew.
set core_pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
lassign [[[$block findInst u_pad_clk_core] findITerm p2c] getAvgXY] found pad_x pad_y
set trunk_loads [load_iterms $core_pad_net]
foreach iterm $trunk_loads {
  $iterm disconnect
}
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_x [expr {$pad_x - [$root_master getWidth] / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - [$root_master getHeight]}]
set root [clock_buffer sg13g2_buf_16 $root_x $root_y $core_pad_net clkbuf_root_clk_core]
set root_net [output_net $root]
lassign [centroid [lmap iterm $trunk_loads {lrange [[$iterm getInst] getLocation] 0 1}]] end_x end_y
lassign [trunk_path $root_x $root_y $end_x $end_y] path length
set trunk_net $root_net
set trunk_repeaters [expr {int($length / $dbu / 600.0)}]
for {set step 1} {$step <= $trunk_repeaters} {incr step} {
  lassign [path_point $path [expr {$length * $step / double($trunk_repeaters + 1)}]] x y
  set trunk_net [output_net [clock_buffer sg13g2_buf_16 $x $y $trunk_net clkbuf_trunk_${step}_clk_core]]
}
foreach iterm $trunk_loads {
  $iterm connect $trunk_net
}
puts [format "clk_core root buffer at (%.1f, %.1f) um, %d trunk repeaters over %.0f um to %d tree roots" \
  [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] $trunk_repeaters [expr {$length / $dbu}] [llength $trunk_loads]]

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
# Release 1.2's register clock pins saw at most 1.30 times their slow slew
# on placement parasitics (31 ps more) after routing and the flow's own
# extraction, so a leaf whose pins see over 110 ps here becomes a buf_8,
# which keeps them under about 143 ps routed. SRAM clock pins count too.
set leaf_slew_limit 0.110
proc size_weak_leaves {} {
  set pins [all_registers -clock_pins]
  foreach entry $::sram_clock_pins {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set upsized {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $::leaf_slew_limit} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[$iterm isOutputSignal] && [dict exists $stronger $master] && ![dict exists $upsized [$driver getName]]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        dict set upsized [$driver getName] $master
      }
    }
  }
  estimate_parasitics -placement
  puts "weak leaves: [dict size $upsized] leaf buffers sized up ([lsort [dict values $upsized]])"

  # Wide leaves
  # The tree builder leaves a few leaf nets spread over several hundred um,
  # where a buf_8 still gives 166 ps and a buf_16 133 ps, most of it in the
  # wire. Their pins beyond leaf_span of the driver get a buf_4 of their own
  # beside them, which costs those pins one stage of insertion.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $::leaf_slew_limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $split [$net getName]]} {
      continue
    }
    set far {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [load_iterms $net] {
      lassign [pin_location $iterm] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $::leaf_span} {
        lappend far [list $x $y $iterm]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    lassign [centroid $far] x y
    set buffer [clock_buffer sg13g2_buf_4 $x $y $net]
    foreach member $far {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    dict set split [$net getName] [llength $far]
  }
  if {[dict size $split] > 0} {
    estimate_parasitics -placement
  }
  puts "wide leaves: [dict size $split] leaf nets split ($split)"
}
size_weak_leaves

# Clock gates
# The tree builder hangs the clock gates on a tree of their own beside the
# register tree, and with 15 gates over the core the lanes' registers came
# 1.4 ns after the ungated ones and the others' 0.3 ns before. Each gate on
# the core clock is therefore moved to a branch of its own below the root
# buffer, tuned until its registers land at the median of the ungated ones.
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
  return [median [lmap pin $pins {clock_arrival $pin}]]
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

# Taps below the root buffer
# Every net from the root buffer down that drives only tree buffers and
# gates can start a branch, up to the kit's fanout limit of 8. Branches of
# other groups are not tapped, since a group's branch may be rebuilt.
proc trunk_taps {} {
  set taps {}
  set nets [list $::root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads [load_iterms $net]
    set below {}
    set trunk 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match clock_branch* [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend below [output_net $inst]
      } elseif {![is_clock_gate $inst]} {
        set trunk 0
      }
    }
    if {!$trunk} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    lappend taps [list $net [clock_arrival [$driver getName]/X] $x $y [llength $loads]]
    lappend nets {*}$below
  }
  return $taps
}

# Tap and repeater count of a branch whose estimated arrival at its pins
# lies nearest the target. Within 40 ps the shortest branch wins. Repeaters
# stand between half of branch_spacing and branch_spacing apart, never
# closer, so that none serves for its delay alone. A branch is estimated
# from its stages and length, or from what it measured where the group has
# had that tap before. Any other tap then counts 30 ps worse, so that the
# tuning settles instead of trading one estimate for another.
proc pick_tap {taps iterms target model tried} {
  lassign $model stage_ns wire_ns
  lassign [centroid [lmap iterm $iterms {pin_location $iterm}]] x y
  set penalty [expr {[dict size $tried] > 0 ? 0.03 : 0.0}]
  set best ""
  set best_score 1e12
  set index 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y loads
    if {$loads < 8} {
      set distance [expr {[lindex [trunk_path $tap_x $tap_y $x $y] 1] / double($::dbu)}]
      set fewest [expr {int($distance / $::branch_spacing)}]
      set most [expr {max($fewest, int(2 * $distance / $::branch_spacing))}]
      for {set repeaters $fewest} {$repeaters <= $most} {incr repeaters} {
        if {[dict exists $tried [$net getName]]} {
          lassign [dict get $tried [$net getName]] tried_repeaters measured
          set estimate [expr {$measured + ($repeaters - $tried_repeaters) * $stage_ns}]
          set error [expr {abs($estimate - $target)}]
        } else {
          set estimate [expr {$arrival + ($repeaters + 2) * $stage_ns + $distance * $wire_ns}]
          set error [expr {abs($estimate - $target) + $penalty}]
        }
        set score [expr {$error <= 0.04 ? $distance * 1e-6 + $repeaters * 1e-9 : 1.0 + $error}]
        if {$score < $best_score} {
          set best [list $index $repeaters $estimate $distance $arrival]
          set best_score $score
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free clock tap below the root buffer"
  }
  return $best
}

# Branch delay per stage and per um of trunk, fitted by least squares to
# the branches measured so far
proc fit_branch_model {samples} {
  set s11 0.0
  set s12 0.0
  set s22 0.0
  set b1 0.0
  set b2 0.0
  foreach sample $samples {
    lassign $sample stages distance delay
    set s11 [expr {$s11 + $stages * $stages}]
    set s12 [expr {$s12 + $stages * $distance}]
    set s22 [expr {$s22 + $distance * $distance}]
    set b1 [expr {$b1 + $stages * $delay}]
    set b2 [expr {$b2 + $distance * $delay}]
  }
  set determinant [expr {$s11 * $s22 - $s12 * $s12}]
  if {$determinant > 1e-9 * $s11 * $s22} {
    set stage_ns [expr {($b1 * $s22 - $b2 * $s12) / $determinant}]
    set wire_ns [expr {($s11 * $b2 - $s12 * $b1) / $determinant}]
    if {$stage_ns > 0 && $wire_ns >= 0} {
      return [list $stage_ns $wire_ns]
    }
  }
  return [list [expr {$b1 / $s11}] 0.0]
}

# Branch tuning
# Each group (a gate's clock pin, or one SRAM's clock pins) gets a branch
# whose arrival is estimated from its tap and stages, then measured. A group
# that lands more than early ns before or late ns after its target is
# rebuilt, aimed at the middle of that window, at most four times. The miss is measured
# where it counts: at the median of a gate's registers against the ungated
# median, or at the SRAM's clock pin against the register median less the
# lead.
proc group_miss {kind group} {
  lassign $group name iterms anchor
  if {$kind eq "gate"} {
    set gate [[lindex $iterms 0] getInst]
    return [expr {[median_of [registers_below [[$gate findITerm GCLK] getNet]]] - $::balance_reference}]
  }
  return [expr {[clock_arrival $anchor] - ($::balance_reference - $::sram_aim)}]
}

proc update_reference {kind} {
  if {$kind eq "gate"} {
    set ::balance_reference [median_register_arrival clk_core $::gated_pins]
  } else {
    set ::balance_reference [median_register_arrival clk_core]
  }
}

proc balance_branches {kind groups early late} {
  set block [ord::get_db_block]
  set pending {}
  foreach group $groups {
    dict set pending [lindex $group 0] [list $group [expr {[lindex $group 3] - ($early - $late) / 2}]]
    dict set tried [lindex $group 0] {}
  }
  set model [list $::branch_stage_ns 0.0]
  set samples {}
  set cells {}
  set picks {}
  set taps_used {}
  for {set round 1} {[dict size $pending] > 0} {incr round} {
    set taps [trunk_taps]
    dict for {name entry} $pending {
      lassign $entry group target
      set pick [pick_tap $taps [lindex $group 1] $target $model [dict get $tried $name]]
      lassign $pick index repeaters estimate distance
      lset taps $index 4 [expr {[lindex $taps $index 4] + 1}]
      set ::new_cells {}
      set tap_net [lindex $taps $index 0]
      clock_branch $tap_net [lindex $group 1] $repeaters
      dict set cells $name $::new_cells
      dict set picks $name [list [$tap_net getName] {*}$pick]
      dict set taps_used $name [format "%s, %.0f um, %d repeaters" [$tap_net getName] $distance [expr {$repeaters + 1}]]
    }
    remove_unloaded_buffers
    estimate_parasitics -placement
    update_reference $kind
    set next {}
    dict for {name entry} $pending {
      lassign $entry group target
      lassign [dict get $picks $name] tap_name index repeaters estimate distance tap_arrival
      set miss [group_miss $kind $group]
      set arrival [clock_arrival [lindex $group 2]]
      lappend samples [list [expr {$repeaters + 2}] $distance [expr {$arrival - $tap_arrival}]]
      dict set tried $name $tap_name [list $repeaters $arrival]
      puts [format "%s round %d: %s, pin at %.3f ns (estimate %.3f), miss %+.3f ns" $name $round \
        [dict get $taps_used $name] $arrival $estimate $miss]
      if {($miss < -$early || $miss > $late) && $round < 5} {
        foreach cell [dict get $cells $name] {
          set inst [$block findInst $cell]
          odb::dbNet_destroy [output_net $inst]
          odb::dbInst_destroy $inst
        }
        dict set next $name [list $group [expr {$arrival - $miss - ($early - $late) / 2}]]
      }
    }
    set model [fit_branch_model $samples]
    set pending $next
  }
  puts [format "%s branches: %.3f ns a stage and %.3f ns a mm of trunk at slow" $kind [lindex $model 0] [expr {[lindex $model 1] * 1e3}]]
  return $taps_used
}

# Gate branches have the far spacing and strong repeaters of the south
# output branch, because the lanes' gates need the earliest taps.
set branch_spacing 600.0
set branch_repeater sg13g2_buf_16
set ungated_median [median_register_arrival clk_core $gated_pins]
set gate_groups {}
foreach inst $core_gates {
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  set subtree [expr {[median_of $pins] - [clock_arrival [$inst getName]/CLK]}]
  puts [format "%s: %d registers %.3f ns below its clock pin, aimed at %.3f ns" [$inst getName] \
    [llength $pins] $subtree [expr {$ungated_median - $subtree}]]
  lappend gate_groups [list [$inst getName] [list [$inst findITerm CLK]] [$inst getName]/CLK [expr {$ungated_median - $subtree}]]
}
set gate_taps [balance_branches gate $gate_groups 0.08 0.08]
set ungated_median $balance_reference
set branch_spacing 300.0
set branch_repeater sg13g2_buf_8

# SRAM clock taps, one branch for each macro
# The lead at fast is about half of that at slow, and both must lie within
# half and twice SRAM_CLOCK_ADVANCE_NS. The slow lead is therefore aimed
# above it by the square root of the tree's slow-to-fast delay ratio, so
# that the two straddle the planned lead by the same factor. A branch may
# land up to 150 ps early but only 30 ps late, since the lead at fast has
# the least room.
set core_pins [register_pins clk_core]
set core_median [median [lmap pin $core_pins {clock_arrival $pin}]]
set core_median_fast [median [lmap pin $core_pins {fast_arrival $pin}]]
set sram_aim [expr {$::env(SRAM_CLOCK_ADVANCE_NS) * sqrt($core_median / $core_median_fast)}]
puts [format "clk_core register median %.3f ns at slow, %.3f ns at fast: SRAM lead aimed at %.3f ns at slow" \
  $core_median $core_median_fast $sram_aim]
set sram_groups {}
set sram_iterms {}
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
  lappend sram_iterms $iterm
}
set groups {}
dict for {name iterms} $sram_groups {
  set anchor $name/[[[lindex $iterms 0] getMTerm] getName]
  lappend groups [list $name $iterms $anchor [expr {$core_median - $sram_aim}]]
}
set sram_taps [balance_branches sram $groups 0.15 0.03]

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
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
size_weak_leaves
foreach iterm $output_iterms {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "%s advanced by %.3f ns" $pin [expr {$io_median - [clock_arrival $pin]}]]
}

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

# Setup, then hold at slow and fast
repair_timing -setup -repair_tns 50 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 7

# Test nets
# Case analysis holds test mode constant in every sign-off mode, and with it
# the scan enable outside shift, so no timing repair buffers their nets in
# the functional mode. They are repaired here with test mode free, ahead of
# routing.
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
# Clock report
# Arrivals are at slow on placement parasitics, from the clock pad's input,
# with the SRAM leads at fast as well.
set report_lines {}
proc report_line {line} {
  lappend ::report_lines $line
}

set pad_loads [load_iterms $core_pad_net]
set root_box [[$block findInst clkbuf_root_clk_core] getBBox]
report_line [format "clk_core pad output %s: %d load(s), %s; root buffer %s at %.0f um from the pad pin" \
  [$core_pad_net getName] [llength $pad_loads] [join [lmap iterm $pad_loads {[$iterm getInst] getName}] ", "] \
  [[[$block findInst clkbuf_root_clk_core] getMaster] getName] \
  [expr {(abs(([$root_box xMin] + [$root_box xMax]) / 2 - $pad_x) + abs(([$root_box yMin] + [$root_box yMax]) / 2 - $pad_y)) / $dbu}]]
set ungated_median [median_register_arrival clk_core $gated_pins]
set core_pins [register_pins clk_core]
set core_median [median [lmap pin $core_pins {clock_arrival $pin}]]
set core_median_fast [median [lmap pin $core_pins {fast_arrival $pin}]]
report_line [format "clk_core register median: ungated %.3f ns, all %.3f ns at slow, all %.3f ns at fast" \
  $ungated_median $core_median $core_median_fast]

report_line "\nclock gates on clk_core, median of their registers against the ungated median at slow"
report_line [format "%-62s %9s %9s %8s  %s" gate registers median miss tap]
foreach inst $core_gates {
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  set gated_median [median_of $pins]
  report_line [format "%-62s %9d %9.3f %+8.3f  %s" [string map {\\ {}} [$inst getName]] [llength $pins] \
    $gated_median [expr {$gated_median - $ungated_median}] [dict get $gate_taps [$inst getName]]]
}

report_line "\nlane trees at slow: insertion from the clock pad's input, skew between their registers"
report_line [format "%-10s %-9s %9s %8s %8s %8s %8s" lane tree registers earliest median latest skew]
foreach lane {0 1 2} {
  set lane_arrivals {}
  foreach {tree gate} {lane_clk u_clock_gate slot_clk u_slot_gate cost_clk u_auction/u_cost_gate} {
    set inst [$block findInst "u_core/g_lane\\\[$lane\\\].u_lane/$gate/u_cell"]
    if {$inst eq "NULL"} {
      error "no $tree gate in lane $lane"
    }
    set arrivals [lsort -real [lmap pin [registers_below [[$inst findITerm GCLK] getNet]] {clock_arrival $pin}]]
    lappend lane_arrivals {*}$arrivals
    report_line [format "%-10s %-9s %9d %8.3f %8.3f %8.3f %8.3f" "g_lane\[$lane\]" $tree [llength $arrivals] \
      [lindex $arrivals 0] [median $arrivals] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set lane_arrivals [lsort -real $lane_arrivals]
  report_line [format "%-10s %-9s %9d %8.3f %8.3f %8.3f %8.3f" "g_lane\[$lane\]" all [llength $lane_arrivals] \
    [lindex $lane_arrivals 0] [median $lane_arrivals] [lindex $lane_arrivals end] [expr {[lindex $lane_arrivals end] - [lindex $lane_arrivals 0]}]]
}

report_line [format "\nSRAM clock leads over the clk_core register median, allowed %.3f to %.3f ns at each corner" \
  [expr {$::env(SRAM_CLOCK_ADVANCE_NS) / 2.0}] [expr {$::env(SRAM_CLOCK_ADVANCE_NS) * 2.0}]]
report_line [format "%-50s %12s %8s %8s %8s %8s" SRAM pin slow lead fast lead]
set sram_slews {}
foreach iterm $sram_iterms {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set slow [clock_arrival $pin]
  set fast [fast_arrival $pin]
  set leads [list [expr {$core_median - $slow}] [expr {$core_median_fast - $fast}]]
  set flag ""
  foreach lead $leads {
    if {$lead < $::env(SRAM_CLOCK_ADVANCE_NS) / 2.0 || $lead > $::env(SRAM_CLOCK_ADVANCE_NS) * 2.0} {
      set flag "  outside"
    }
  }
  report_line [format "%-50s %12s %8.3f %8.3f %8.3f %8.3f%s" [file dirname $pin] [file tail $pin] \
    $slow [lindex $leads 0] $fast [lindex $leads 1] $flag]
  lappend sram_slews [list [get_property [get_pins $pin] slew_max] $pin]
}

set clock_slews $sram_slews
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -index 0 $clock_slews]
set over_limit 0
set over_150 0
foreach entry $clock_slews {
  if {[lindex $entry 0] > $leaf_slew_limit} {
    incr over_limit
  }
  if {[lindex $entry 0] > 0.150} {
    incr over_150
  }
}
report_line [format "\nregister and SRAM clock pin slew at slow: worst %.0f ps at %s, %d of %d pins over %.0f ps, %d over 150 ps" \
  [expr {[lindex $clock_slews end 0] * 1e3}] [lindex $clock_slews end 1] $over_limit [llength $clock_slews] \
  [expr {$leaf_slew_limit * 1e3}] $over_150]

# Clock network: buffers, inverters, gates and BIST clock muxes from the
# three clock pads down to the register, latch and macro pins
set clock_cells {}
set nets {}
foreach pad {u_pad_clk_core u_pad_clk_io u_pad_tck} {
  lappend nets [[[$block findInst $pad] findITerm p2c] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} $master]} {
      dict incr clock_cells $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
report_line "\nclock network cells by master"
foreach master [lsort [dict keys $clock_cells]] {
  report_line [format "  %-20s %6d" $master [dict get $clock_cells $master]]
}
write_db $::env(CHIP_DIR)/cts_tree.odb

# Clock network power at typical
# This session holds only the slow and fast corners, and a typical scene
# added to it stops estimate_parasitics, so the power comes from a session
# of its own on the written database. With the last sign-off run's
# workload activity, every clock buffer takes the activity of the clock or
# of the gate above it, because the tree's cell names need not match that
# run's netlist.
set activity_file [file normalize $::env(FLOW_DIR)/../build/signoff/ossining_chip/activity/activity.tcl]
set ::env(CLOCK_POWER_ACTIVITY) [expr {[file readable $activity_file] ? $activity_file : ""}]
set power_script {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
  }
  read_db $::env(CHIP_DIR)/cts_tree.odb
  set block [ord::get_db_block]
  read_sdc $::env(SDC_PATH)
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc sta_pin {iterm} {
    set inst [sta::find_instance [string map {\\ {}} [[$iterm getInst] getName]]]
    if {$inst eq "NULL"} {
      set inst [sta::find_instance [[$iterm getInst] getName]]
    }
    return [$inst find_pin [[$iterm getMTerm] getName]]
  }

  proc clock_activity {net density duty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match *gcp* $master]} {
        set gated [$inst findITerm GCLK]
        lassign [get_property [sta_pin $gated] activity] gate_density gate_duty origin
        if {$origin eq "user"} {
          clock_activity [$gated getNet] $gate_density $gate_duty
        } else {
          clock_activity [$gated getNet] $density $duty
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ni {POWER GROUND}} {
            sta::set_power_pin_activity [sta_pin $pin] $density $duty
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              clock_activity [$pin getNet] $density $duty
            }
          }
        }
      }
    }
  }

  if {$::env(CLOCK_POWER_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(CLOCK_POWER_ACTIVITY)
    foreach pad {u_pad_clk_core u_pad_clk_io u_pad_tck} {
      set output [[$block findInst $pad] findITerm p2c]
      lassign [get_property [sta_pin $output] activity] density duty
      clock_activity [$output getNet] $density $duty
    }
    puts "activity: workload run of the last sign-off ($::env(CLOCK_POWER_ACTIVITY)), clock buffers from their clock or gate"
  } else {
    puts "activity: default (no sign-off activity file)"
  }
  report_power
}
set power_text [exec openroad -no_init -no_splash -threads $::env(NUM_CORES) << $power_script 2>@1]
if {![regexp -line {^(activity: .*)$} $power_text found activity_line]
    || ![regexp -line {^Clock +\S+ +\S+ +\S+ +(\S+)} $power_text found clock_power]
    || ![regexp -line {^Total +\S+ +\S+ +\S+ +(\S+)} $power_text found total_power]} {
  error "clock power session: no power report\n$power_text"
}
report_line [format "\nclock network power at typical (report_power's Clock group): %.2f mW of %.2f mW" \
  [expr {$clock_power * 1e3}] [expr {$total_power * 1e3}]]
report_line $activity_line

set report_file [open $reports/cts_clock_report.txt w]
puts $report_file [join $report_lines "\n"]
close $report_file
puts [join $report_lines "\n"]
