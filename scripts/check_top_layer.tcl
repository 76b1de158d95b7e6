# Signal wiring of the routed chip stays on Metal1 to Metal5

source [file join [file dirname [info script]] check_common.tcl]
start_report check_top_layer
set block [read_design]
set tech [$block getTech]
set ceiling [$tech findLayer Metal5]
if {$ceiling eq "NULL"} {
  fail "no Metal5 in the technology"
  finish {}
}

proc above {layer} {
  return [expr {[$layer getRoutingLevel] > [$::ceiling getRoutingLevel]}]
}

# Wire length is counted on its layer, a via on its bottom layer. A wire
# point, patch or special wire above Metal5 is an offence whatever its
# length, and so is a via whose top layer is above Metal5.
set lengths {}
set wires_above 0
set vias {}
set vias_above 0
set offenders {}
proc count_wire {net layer length} {
  dict incr ::lengths [$layer getName] $length
  if {[above $layer]} {
    incr ::wires_above
    dict set ::offenders [$net getName] [$layer getName]
  }
}
proc count_via {net via} {
  dict incr ::vias [[$via getBottomLayer] getName]
  if {[above [$via getTopLayer]]} {
    incr ::vias_above
    dict set ::offenders [$net getName] "via to [[$via getTopLayer] getName]"
  }
}

# Signal nets, routed and special wiring
set signal_nets 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $starts} {
        set previous ""
      } elseif {$opcode in $points} {
        set point [$decoder getPoint]
        set length 0
        if {$previous ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        count_wire $net [$decoder getLayer] $length
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        count_wire $net [$decoder getLayer] 0
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        count_via $net [$decoder getVia]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        count_via $net [$decoder getTechVia]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        count_wire $net [$box getTechLayer] [expr {max([$box getDX], [$box getDY])}]
      } elseif {[$box getBlockVia] ne "NULL"} {
        count_via $net [$box getBlockVia]
      } else {
        count_via $net [$box getTechVia]
      }
    }
  }
}
$decoder -delete
note "$signal_nets signal nets, $routed_nets with routed wires"
if {$routed_nets == 0} {
  fail "$odb_file has no routed signal wires, so their layers cannot be judged"
}

# Figures by layer
set dbu [$block getDbUnitsPerMicron]
set wire_line {}
set via_line {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
  set via_count [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0}]
  lappend wire_line [format "%s %.0f" $name [expr {$length / double($dbu)}]]
  set cut [$layer getUpperLayer]
  if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL"} {
    lappend via_line "[$cut getName] $via_count"
  }
}
figure wires_above $wires_above
figure vias_above $vias_above
note "signal wire length by layer (um): [join $wire_line {, }]"
note "signal vias by cut layer: [join $via_line {, }]"
note "above Metal5: $wires_above wire points, $vias_above vias"
if {$wires_above + $vias_above > 0} {
  fail "$wires_above signal wire points and $vias_above vias above Metal5"
  foreach name [lrange [dict keys $offenders] 0 9] {
    note "  $name: [dict get $offenders $name]"
  }
  if {[dict size $offenders] > 10} {
    note "  [expr {[dict size $offenders] - 10}] more nets"
  }
}

# Ports above Metal5 must sit on the bond pads
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad_70x70* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}
set port_shapes 0
set stray 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![above [$box getTechLayer]]} {
        continue
      }
      incr port_shapes
      set on_pad 0
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] && [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
          set on_pad 1
          break
        }
      }
      if {!$on_pad} {
        incr stray
        fail "port [$bterm getName] has a [[$box getTechLayer] getName] shape off the bond pads"
      }
    }
  }
}
figure port_shapes $port_shapes
note "signal port shapes above Metal5: $port_shapes, $stray of them off the [llength $bond_pads] bond pads"

finish {wires_above vias_above port_shapes}
