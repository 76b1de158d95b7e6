# Hold the placed chip to its floorplan and scan targets

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/chip/placed.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/chip/scan_chains.txt"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/ossining_chip.limits.toml"}]
source [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]/units.tcl

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getType] {
    BLOCK {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {}
    CORE* {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# Core and utilization
# The core is square. Placement may add buffers, but the core must keep
# room for the clock tree and hold repair, so 60% is the ceiling here.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width - $core_height) > 0.01} {
  fail "core is not square: $core_width x $core_height um"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lappend notes [format "core %.2f um square, utilization %.1f%%" $core_width $utilization]
if {$utilization > 60.0} {
  fail [format "utilization %.1f%% above 60%%" $utilization]
}

# Macros: place, orientation and the edge their pins face
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
proc pin_edge {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set expected_macros {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  dict set expected_macros u_core/u_bank_front_$quarter/u_macro {west R0 south}
  dict set expected_macros u_core/u_bank_back_$quarter/u_macro {east MY south}
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[dict exists $expected_macros $name]} {
    lassign [dict get $expected_macros $name] side orient edge
    set region upper
  } elseif {[string match *_port/* $name]} {
    set side [expr {[string match *u_front_port* $name] ? "west" : "east"}]
    set orient [expr {$side eq "west" ? "MX" : "R180"}]
    set edge north
    set region middle
  } elseif {[string match *u_point_fifo* $name]} {
    set side centre
    set orient MX
    set edge north
    set region south
  } else {
    fail "macro $name has no planned place"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], planned $orient"
  }
  if {[pin_edge $inst] ne $edge} {
    fail "macro $name has its pins on the [pin_edge $inst] edge, planned $edge"
  }
  switch $side {
    west { set ok [expr {[$box xMin] - [$core xMin] < $dbu}] }
    east { set ok [expr {[$core xMax] - [$box xMax] < $dbu}] }
    centre { set ok [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $core_mid_x) < $dbu}] }
  }
  if {!$ok} {
    fail "macro $name is not at the $side of the core"
  }
  switch $region {
    upper { set ok [expr {[$box yMin] > $core_mid_y}] }
    middle { set ok [expr {[$box yMax] > [$core yMin] + 0.25 * [$core dy] && [$box yMax] < $core_mid_y}] }
    south { set ok [expr {[$box yMin] - [$core yMin] < $dbu}] }
  }
  if {!$ok} {
    fail "macro $name is outside the $region part of the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
for {set quarter 0} {$quarter < 3} {incr quarter} {
  foreach side {front back} {
    set upper [$block findInst u_core/u_bank_${side}_$quarter/u_macro]
    set lower [$block findInst u_core/u_bank_${side}_[expr {$quarter + 1}]/u_macro]
    if {$upper ne "NULL" && $lower ne "NULL" && [[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
      fail "$side bank $quarter is not above bank [expr {$quarter + 1}]"
    }
  }
}
lappend notes "[llength $macros] macros"

# Keep-outs: no cell within 40 um of a macro
set halo [expr {40.0 * $dbu - 1}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$cell getName] inside the halo of [$inst getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro halos"
}

# Pads: side by name, count per side, data bits in order along each side
proc pad_side {name} {
  if {[regexp {_(west|east|south|north)$} $name -> side]} {
    return $side
  }
  switch -glob $name {
    u_pad_fe_* { return west }
    u_pad_be_* { return east }
    u_pad_sp_* { return south }
    default { return north }
  }
}
set pads_by_side {west {} east {} south {} north {}}
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] || ![string match u_pad_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set side west
    set along [$box yMin]
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
    set along [$box yMin]
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
    set along [$box xMin]
  } else {
    set side north
    set along [$box xMin]
  }
  if {$side ne [pad_side [$inst getName]]} {
    fail "pad [$inst getName] is on the $side side, planned [pad_side [$inst getName]]"
  }
  dict lappend pads_by_side $side [list [$inst getName] $along [[$inst getMaster] getName]]
}
foreach {side count} {west 22 east 22 south 22 north 10} {
  set pads [lsort -integer -index 1 [dict get $pads_by_side $side]]
  if {[llength $pads] != $count} {
    fail "$side side has [llength $pads] pads, planned $count"
  }
  set bits {}
  set supplies {}
  foreach pad $pads {
    if {[regexp {_data_([0-9]+)$} [lindex $pad 0] -> bit]} {
      lappend bits $bit
    }
    lappend supplies [lindex $pad 2]
  }
  if {$bits ne [lsort -integer $bits]} {
    fail "$side data pads are out of order: $bits"
  }
  foreach supply {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    if {$supply ni $supplies} {
      fail "$side side has no $supply"
    }
  }
  if {$side ne "north"} {
    foreach supply {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
      if {$supply ni $supplies} {
        fail "$side side has no $supply"
      }
    }
  }
}

# Routing layers and supply layers against the limits
# Signals stay on Metal1 to Metal5 by the requirements; the limits file
# holds only the supply layer, since its signal-layer check counts the bond
# pads as ports.
set limits [read [open $limits_file]]
set top_layer Metal5
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set max_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_routing [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$max_routing ne $top_layer} {
  fail "signal routing ends on $max_routing, limit $top_layer"
}
if {$min_routing ne "Metal2"} {
  fail "signal routing starts on $min_routing, planned Metal2"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [odb::dbWire_getLayers $wire] {
      if {[$layer getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed on [$layer getName]"
      }
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
    fail "supply straps on $layer"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
    fail "supply straps on $layer above $top_supply_layer"
  }
}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $supply_layers $layer]} {
    fail "no supply straps on $layer"
  }
}

# Scan chains: eight, balanced within 1%, each flop once, each link in the netlist
# Repair buffers may stand on a link, so a link is followed back through them.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set chains {}
set ends {}
set lines [split [string trim [read [open $chain_file]]] "\n"]
foreach line $lines {
  if {[regexp {^# chain ([0-9]+): in (\S+), out (\S+),} $line -> chain head tail]} {
    dict set ends $chain [list $head $tail]
  }
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name clock
  dict lappend chains $chain [list $name $clock]
}
if {[dict size $chains] != 8} {
  fail "[dict size $chains] scan chains, planned 8"
}
set lengths {}
set on_chain {}
set test_mode [source_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
dict for {chain elements} $chains {
  set flops 0
  lassign [dict get $ends $chain] head tail
  if {[lindex $elements end] ne [list $tail pad]} {
    fail "chain $chain does not end on $tail"
    continue
  }
  set previous ""
  set previous_clock ""
  set driver [[[$block findInst $head] findITerm p2c] getNet]
  foreach element [lrange $elements 0 end-1] {
    lassign $element name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      fail "chain $chain: $name not in the design"
      break
    }
    set input [expr {[string match *lockup* $name] ? "D" : "SCD"}]
    if {$input eq "SCD"} {
      incr flops
      dict set on_chain [$inst getName] 1
      if {$previous_clock ne "" && $clock ne $previous_clock && ![string match *lockup* $previous]} {
        fail "chain $chain changes clock at $name without a lockup latch"
      }
    }
    if {[source_net [[$inst findITerm $input] getNet]] ne $driver} {
      fail "chain $chain: $name does not follow [expr {$previous eq "" ? $head : $previous}]"
      break
    }
    set driver [[$inst findITerm Q] getNet]
    set previous [$inst getName]
    set previous_clock $clock
  }
  set mux ""
  foreach iterm [[[[$block findInst $tail] findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "" || ![string match sg13g2_mux2* [[$mux getMaster] getName]]
      || [source_net [[$mux findITerm A1] getNet]] ne $driver
      || [source_net [[$mux findITerm S] getNet]] ne $test_mode} {
    fail "chain $chain: $tail is not fed from the chain's last flop under test_mode"
  }
  if {[string match *stage1* $previous] && [string match *sync* $previous]} {
    fail "chain $chain ends on synchronizer stage $previous"
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.01 * $longest} {
  fail "chain lengths $shortest to $longest differ by more than 1%"
}
lappend notes "chains $lengths"
set left_out 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    if {[dict exists $on_chain [$inst getName]]} {
      fail "spare flop [$inst getName] is on chain"
    }
    continue
  }
  if {[string match sg13g2_sdfrbp* $master] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  if {[string match sg13g2_dfrbp* $master]} {
    if {![string match u_core/u_jtag_tap/* [$inst getName]] && ![string match u_core/u_reset_ctrl/u_tck_sync/* [$inst getName]]} {
      fail "flop [$inst getName] outside the TAP has no scan"
    }
    incr left_out
  }
}
lappend notes "$left_out TAP flops without scan"

# Lane fences at 70% of their rows at most, so that later repair and ECO
# buffers find room beside their drivers
lassign [box_utilization $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] rest_cells rest_rows
set lane 0
foreach box [lane_fences $block] {
  lassign [box_utilization $block $box] fence_cells fence_rows
  set rest_cells [expr {$rest_cells - $fence_cells}]
  set rest_rows [expr {$rest_rows - $fence_rows}]
  set fence_utilization [expr {100.0 * $fence_cells / $fence_rows}]
  lappend notes [format "lane %d fence %.0f x %.0f um, %.1f%% of its rows" $lane \
    [um [expr {[lindex $box 2] - [lindex $box 0]}]] [um [expr {[lindex $box 3] - [lindex $box 1]}]] $fence_utilization]
  if {$fence_utilization > 70.0} {
    fail [format "lane %d fence at %.1f%% of its rows, above 70%%" $lane $fence_utilization]
  }
  incr lane
}
lappend notes [format "rest of the core %.1f%% of its rows" [expr {100.0 * $rest_cells / $rest_rows}]]

# Spare cells: about 1% of the cells, in every lane fence, every input on
# a tie cell, every output open, and all but the flops dont_touch
set spare_cells 0
set spare_ties 0
set spare_groups {}
foreach inst $cells {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict set spare_groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![string match sg13g2_sdf* $master] && ![$inst isDoNotTouch]} {
    fail "spare cell [$inst getName] is not dont_touch"
  }
  if {[string match sg13g2_tie* $master]} {
    incr spare_ties
    continue
  }
  incr spare_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        fail "spare output $pin drives [$net getName]"
      }
      continue
    }
    set driver none
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {![string match sg13g2_tie* $driver]} {
      fail "spare input $pin is driven by $driver, not a tie cell"
    }
  }
}
set spare_share [expr {100.0 * $spare_cells / ([llength $cells] - $spare_cells - $spare_ties)}]
lappend notes [format "%d spare cells in %d groups, %.2f%% of the other cells" $spare_cells [dict size $spare_groups] $spare_share]
if {$spare_share < 0.8} {
  fail [format "spare cells are %.2f%% of the cells, planned about 1%%" $spare_share]
}
set lane 0
foreach box [lane_fences $block] {
  lassign $box x0 y0 x1 y1
  set inside 0
  dict for {group point} $spare_groups {
    lassign $point x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr inside
    }
  }
  if {$inside == 0} {
    fail "lane $lane fence holds no spare group"
  }
  incr lane
}

puts [join $notes "\n"]
if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures"
  puts [join $failures "\n"]
  exit 1
}
puts "check_placed: floorplan and scan targets held"
