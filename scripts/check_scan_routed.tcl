# Scan chains, their wire share and open pins in the routed chip

source [file join [file dirname [info script]] check_common.tcl]
start_report check_scan_routed
set block [read_design]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Chain file
# Every line must be a chain header, the column line or an element.
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$chip_dir/scan_chains.txt"}]
require_file $chain_file "chain file"
set ends {}
set elements {}
set line_number 0
foreach line [split [string trimright [read [open $chain_file]] "\n"] "\n"] {
  incr line_number
  if {[regexp {^# chain ([0-9]+): in (\S+), out (\S+), ([0-9]+) flops, ([0-9]+) lockup latch} $line -> chain head tail flops latches]} {
    dict set ends $chain [list $head $tail $flops]
  } elseif {$line eq "# chain position instance clock"} {
    continue
  } elseif {[regexp {^([0-9]+) ([0-9]+) (\S+) (io|core|pad)$} $line -> chain position name clock]} {
    set count [expr {[dict exists $elements $chain] ? [llength [dict get $elements $chain]] : 0}]
    if {$position != $count} {
      fail "$chain_file:$line_number: chain $chain position $position out of order"
    }
    dict lappend elements $chain [list $name $clock]
  } else {
    fail "$chain_file:$line_number: unparsed line: $line"
  }
}
if {[dict size $ends] != $chain_count || [dict size $elements] != $chain_count} {
  fail "[dict size $ends] chain headers and [dict size $elements] chains in $chain_file, planned $chain_count"
}

# Links
# A link may run through buffers and delay cells that repair added, so the
# scan input is followed back through them to the net that the previous
# element drives.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_inputs {}
set chain_lengths {}
set link_failures 0
dict for {chain chain_elements} $elements {
  if {![dict exists $ends $chain]} {
    fail "chain $chain has no header"
    continue
  }
  lassign [dict get $ends $chain] head tail header_flops
  set head_inst [$block findInst $head]
  if {$head_inst eq "NULL"} {
    fail "chain $chain: head pad $head not in the design"
    continue
  }
  set driver [[$head_inst findITerm p2c] getNet]
  set previous $head
  set flops 0
  foreach element [lrange $chain_elements 0 end-1] {
    lassign $element name clock
    set inst [find_instance $block $name]
    if {$inst eq "NULL"} {
      fail "chain $chain: $name not in the design"
      incr link_failures
      set driver NULL
      set previous $name
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      set input [$inst findITerm D]
    } elseif {[string match sg13g2_sdfrbp* $master]} {
      set input [$inst findITerm SCD]
      incr flops
    } else {
      fail "chain $chain: $name is a $master, not a scan flop or lockup latch"
      set driver NULL
      continue
    }
    lappend scan_inputs $input
    if {[$input getNet] eq "NULL" || [source_net [$input getNet]] ne $driver} {
      incr link_failures
      if {$link_failures <= 10} {
        fail "chain $chain: the scan input of $name is not fed from $previous"
      }
    }
    set driver [[$inst findITerm Q] getNet]
    set previous $name
  }
  lassign [lindex $chain_elements end] name clock
  if {$name ne $tail || $clock ne "pad"} {
    fail "chain $chain ends on $name, not on its pad $tail"
  } else {
    set pad_net [[[$block findInst $tail] findITerm c2p] getNet]
    set mux [expr {$pad_net eq "NULL" ? "" : [driver_of $pad_net]}]
    if {$mux eq "" || [[$mux getInst] findITerm A1] eq "NULL"
        || [source_net [[[$mux getInst] findITerm A1] getNet]] ne $driver} {
      fail "chain $chain: $tail is not fed from $previous through its scan output mux"
    } else {
      lappend scan_inputs [[$mux getInst] findITerm A1]
    }
  }
  if {$flops != $header_flops} {
    fail "chain $chain lists $flops flops, its header $header_flops"
  }
  lappend chain_lengths $flops
}
if {$link_failures > 10} {
  fail "[expr {$link_failures - 10}] more broken links"
}

# Balance
if {[llength $chain_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  figure balance $spread
  note [format "chains: %s flops, %.2f%% between shortest and longest, limit 1%%" [join $chain_lengths " "] $spread]
  if {$spread > 1.0} {
    fail [format "chain lengths %d to %d differ by %.2f%%" $shortest $longest $spread]
  }
}

# Scan nets
# A scan net carries only the chain: every sink is a scan input, a lockup
# latch input, the input of a scan output mux, or a repeater whose own net
# is a scan net. A flop output that also feeds logic is functional data and
# is left out. That leaves out most links, and their scan branches are
# estimated at the end.
set scan_sink {}
foreach iterm $scan_inputs {
  dict set scan_sink $iterm 1
}
proc is_scan_net {net} {
  global scan_sink
  if {[$net getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $scan_sink $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst] || ![is_scan_net [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}
set scan_nets {}
foreach iterm $scan_inputs {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $scan_nets $net] && [is_scan_net $net]} {
    dict set scan_nets $net 1
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Wire share
# Routed length comes from the signal wires. Without them the half
# perimeter of each net's pins is printed as an estimate, and the check
# fails.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0}]
set wire_length {}
if {$routed} {
  set wire_file $chip_dir/reports/check_scan_routed_${stage}_wire.csv
  suppress_message GRT 239
  report_wire_length -net * -detailed_route -file $wire_file
  require_file $wire_file "wire length file"
  foreach line [lrange [split [string trim [read [open $wire_file]]] "\n"] 1 end] {
    if {[regexp {^drt: (\S+) ([0-9.]+) [0-9]+\s*$} $line -> name length]} {
      dict set wire_length $name [expr {round($length * $dbu)}]
    } else {
      fail "$wire_file: unparsed line: $line"
    }
  }
  file delete $wire_file
}
proc net_length {net} {
  global routed wire_length
  if {$routed} {
    return [expr {[dict exists $wire_length [$net getName]] ? [dict get $wire_length [$net getName]] : 0}]
  }
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr total [net_length $net]
  }
}
set scan_total 0
set unrouted_scan 0
foreach net [dict keys $scan_nets] {
  incr scan_total [net_length $net]
  if {$routed && [$net getWire] eq "NULL"} {
    incr unrouted_scan
  } elseif {$routed && ![dict exists $wire_length [$net getName]]} {
    fail "no routed length for scan net [$net getName]"
  }
}
# Scan branches of functional nets
# Where a flop output also feeds logic, the chain's part of that net is
# taken as the growth of the net's pin half perimeter that its scan inputs
# cause. These branches are most of the scan wiring, so the judged share
# counts them with the routed scan-only nets.
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set branches {}
foreach iterm $scan_inputs {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![dict exists $scan_nets $net]} {
    dict lappend branches $net $iterm
  }
}
set branch_total 0
dict for {net iterms} $branches {
  set with {}
  set without {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set point [pin_point $term]
    lappend with $point
    if {$term ni $iterms} {
      lappend without $point
    }
  }
  incr branch_total [expr {[half_perimeter $with] - [half_perimeter $without]}]
}
note [format "scan branches of %d functional nets that also carry the chain: %.0f um (pin half perimeters)" \
  [dict size $branches] [expr {$branch_total / double($dbu)}]]


set share [expr {$total > 0 ? 100.0 * ($scan_total + $branch_total) / $total : 0.0}]
if {$routed} {
  figure share $share
  note [format "scan wire: %d scan-only nets %.0f um routed, with the branches %.2f%% of %.0f um on all signal nets, limit 5%%" \
    [dict size $scan_nets] [expr {$scan_total / double($dbu)}] $share [expr {$total / double($dbu)}]]
  note "$routed_nets signal nets routed"
  if {$unrouted_scan > 0} {
    fail "$unrouted_scan scan nets are not routed"
  }
  if {$share > 5.0} {
    fail [format "scan nets take %.2f%% of the routed signal wire, limit 5%%" $share]
  }
} else {
  fail "$odb_file has no routed signal wires, so the scan wire share cannot be judged"
  note [format "estimate from pin half perimeters: scan wire %.2f%% of %.0f um" $share [expr {$total / double($dbu)}]]
}

# Open pins
# Every pin of a signal net must touch the net's own wire. Two pins of the
# kinds paired here may instead touch each other, because the layout joins
# them without routing. Supply pins are left to the power grid and
# sign-off's LVS.
set layout_joins {
  {bondpad_* pad sg13g2_IOPad* pad "the bond pad abuts its I/O cell's pad pin on Metal2 to TopMetal2"}
  {port * bondpad_* pad "the chip's port pin is drawn on its bond pad's TopMetal2"}
}

proc is_port {term} {
  return [string match *_p_odb__dbBTerm $term]
}

proc term_name {term} {
  if {[is_port $term]} {
    return "port [$term getName]"
  }
  set inst [$term getInst]
  return "[$inst getName]/[[$term getMTerm] getName] ([[$inst getMaster] getName])"
}

proc term_kind {term} {
  if {[is_port $term]} {
    return [list port [$term getName]]
  }
  return [list [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]
}

proc kind_matches {term cell_pattern pin_pattern} {
  lassign [term_kind $term] cell pin
  return [expr {[string match $cell_pattern $cell] && [string match $pin_pattern $pin]}]
}

proc is_paired {term} {
  foreach rule $::layout_joins {
    lassign $rule cell_1 pin_1 cell_2 pin_2
    if {[kind_matches $term $cell_1 $pin_1] || [kind_matches $term $cell_2 $pin_2]} {
      return 1
    }
  }
  return 0
}

proc join_reason {term other} {
  foreach rule $::layout_joins {
    lassign $rule cell_1 pin_1 cell_2 pin_2 reason
    if {([kind_matches $term $cell_1 $pin_1] && [kind_matches $other $cell_2 $pin_2])
        || ([kind_matches $term $cell_2 $pin_2] && [kind_matches $other $cell_1 $pin_1])} {
      return $reason
    }
  }
  return ""
}

# Boxes by layer name
proc term_boxes {term} {
  set boxes {}
  if {[is_port $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      dict lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

set via_boxes {}
proc via_boxes {via} {
  global via_boxes
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set origin [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] \
          [expr {[$box xMax] - [$origin xMin]}] [expr {[$box yMax] - [$origin yMin]}]]
      }
    }
    dict set via_boxes $name $boxes
  }
  return [dict get $via_boxes $name]
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_boxes {wire} {
  global path_iterator path path_shape
  set boxes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend boxes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [$shape xMin]
      set y [$shape yMin]
      foreach box [via_boxes $via] {
        lassign $box layer x1 y1 x2 y2
        dict lappend boxes $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

# Overlap or a shared edge on one layer; corners alone do not join
proc in_contact {boxes others} {
  dict for {layer list} $boxes {
    if {![dict exists $others $layer]} {
      continue
    }
    foreach box $list {
      lassign $box x1 y1 x2 y2
      foreach other [dict get $others $layer] {
        lassign $other u1 v1 u2 v2
        set dx [expr {min($x2, $u2) - max($x1, $u1)}]
        set dy [expr {min($y2, $v2) - max($y1, $v1)}]
        if {$dx >= 0 && $dy >= 0 && $dx + $dy > 0} {
          return 1
        }
      }
    }
  }
  return 0
}

set judged_nets 0
set judged_pins 0
set open_pins {}
set layout_joined {}
foreach net [$block getNets] {
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[$net getSigType] in {POWER GROUND} || [llength $terms] < 2} {
    continue
  }
  incr judged_nets
  incr judged_pins [llength $terms]
  set wire [$net getWire]
  set wire_boxes [expr {$wire eq "NULL" ? {} : [wire_boxes $wire]}]
  set joined {}
  set loose {}
  foreach term $terms {
    if {[in_contact [term_boxes $term] $wire_boxes]} {
      dict set joined $term 1
    } else {
      lappend loose $term
    }
  }
  if {[llength $loose] == 0} {
    continue
  }

  # Paired pins join through each other, starting from the wire or, on a
  # net without one, from the largest group they form
  set paired [lmap term $terms {expr {[is_paired $term] ? $term : [continue]}}]
  set groups {}
  set grouped {}
  foreach term $loose {
    if {$term ni $paired || [dict exists $grouped $term]} {
      continue
    }
    set group [list $term]
    set reasons {}
    for {set index 0} {$index < [llength $group]} {incr index} {
      set member [lindex $group $index]
      foreach other $paired {
        if {$other in $group} {
          continue
        }
        set reason [join_reason $member $other]
        if {$reason ne "" && [in_contact [term_boxes $member] [term_boxes $other]]} {
          lappend group $other
          lappend reasons $reason
        }
      }
    }
    foreach member $group {
      dict set grouped $member 1
    }
    lappend groups [list $group $reasons]
  }
  set accepted {}
  set accepted_reasons {}
  foreach entry $groups {
    lassign $entry group reasons
    set on_wire 0
    foreach member $group {
      if {[dict exists $joined $member]} {
        set on_wire 1
      }
    }
    if {$on_wire} {
      lappend accepted {*}$group
      lappend accepted_reasons {*}$reasons
    } elseif {[dict size $joined] == 0 && [llength $group] > 1 && [llength $group] > [llength $accepted]} {
      set accepted $group
      set accepted_reasons $reasons
    }
  }
  foreach reason $accepted_reasons {
    dict incr layout_joined $reason
  }
  foreach term $loose {
    if {$term ni $accepted} {
      lappend open_pins "[$net getName]: [term_name $term][expr {$wire eq "NULL" ? ", the net has no wire" : ""}]"
    }
  }
}

figure open_pins [llength $open_pins]
note "open pins: $judged_pins pins on $judged_nets signal nets of two or more pins judged, [llength $open_pins] open"
dict for {reason count} $layout_joined {
  note "  $count pin pairs joined without routing, by design: $reason"
}
if {$judged_pins == 0} {
  fail "no signal net of two or more pins in $odb_file"
}
foreach line [lrange $open_pins 0 99] {
  fail "open pin on net $line"
}
if {[llength $open_pins] > 100} {
  fail "[expr {[llength $open_pins] - 100}] more open pins"
}

finish {balance share open_pins}
