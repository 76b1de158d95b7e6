# Static IR drop of the core supplies in scan shift

source [file join [file dirname [info script]] check_common.tcl]
start_report ir_shift
set block [read_design]
set dbu [$block getDbUnitsPerMicron]
set supply_voltage 1.2

# The specification's static drop limit of 2% per rail holds in scan shift
# too. IR_SHIFT_LIMIT_PCT lowers it only for the run that shows the check
# failing.
set limit_pct 2.0
if {[info exists ::env(IR_SHIFT_LIMIT_PCT)]} {
  set limit_pct $::env(IR_SHIFT_LIMIT_PCT)
}

# Kit views
# libraries.tcl loads the slow and fast corners, and OpenSTA takes no new
# corner once a Liberty file is read, so only its file names are taken from
# it and the typical views are read here.
set kit [interp create]
$kit eval {
  proc define_corners {args} {}
  proc read_liberty {args} {}
  proc read_lef {file} {
    lappend ::lef_files $file
  }
}
$kit eval [list source $flow_dir/libraries.tcl]
$kit eval read_kit_lefs
set tech_lef [lindex [$kit eval set lef_files] 0]
set platform_dir [$kit eval set platform_dir]
set sram_dir [$kit eval set sram_dir]
set typical_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram [$kit eval set srams] {
  lappend typical_libraries $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
interp delete $kit
foreach library $typical_libraries {
  require_file $library Liberty
  read_liberty $library
}

set sdc_file $project_dir/sdc/shift.sdc
require_file $sdc_file SDC
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Shift activity
# Every register output toggles on half of the shift cycles (0.5 per
# clk_core cycle of 40 ns), as a random pattern would, and the activity is
# propagated from there through the logic. Inputs toggle at the same rate.
set shift_period [get_property [get_clocks clk_core] period]
set register_outputs {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && ![string match *lgcp* $master]} {
    lappend register_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set_power_activity -pins $register_outputs -activity 0.5 -duty 0.5 -clock [get_clocks clk_core]
set_power_activity -input -activity 0.5 -duty 0.5 -clock [get_clocks clk_core]
note [format "activity: 0.5 per %.0f ns shift cycle on %d register outputs and on the inputs, propagated" \
  $shift_period [llength $register_outputs]]

# Power at typical
set power_file $chip_dir/reports/ir_shift_${stage}_power.txt
report_power > $power_file
set total_mw ""
set pad_mw 0.0
foreach line [split [read [open $power_file]] "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set total_mw [expr {$watts * 1e3}]
  }
  if {[regexp {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set pad_mw [expr {$watts * 1e3}]
  }
}
if {$total_mw eq ""} {
  fail "no total in $power_file"
} else {
  figure power $total_mw
  note [format "power at typical in shift: %.2f mW, of which pads %.2f mW, all drawn from the core grid" $total_mw $pad_mw]
}

# Grid resistance
# The database keeps the layer resistances that setRC.tcl fitted to signal
# wires (Metal1 at ten times the kit's sheet resistance), and OpenROAD
# prefers set_layer_rc values to it. We clear those and put back the sheet
# and via resistances of the technology LEF.
require_file $tech_lef "technology LEF"
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $tech_lef
set tech [$block getTech]
foreach kit_layer [[$kit_db getTech] getLayers] {
  set layer [$tech findLayer [$kit_layer getName]]
  switch [$layer getType] {
    ROUTING { set_layer_rc -layer [$layer getName] -resistance 0 -capacitance 0 }
    CUT { set_layer_rc -via [$layer getName] -resistance 0 }
  }
  $layer setResistance [$kit_layer getResistance]
}
note "grid resistance from $tech_lef"

# Feed points
# A feed point is where a grid strap that reaches the core ring lands on a
# core supply pad's rail, on the rail's own layer or through a via. Every core
# supply pad must have one. A strap that joins the pad ring's rail elsewhere
# is no feed point, so no source stands on the abutted rail.
set core [$block getCoreArea]

proc rect_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  set left [expr {max($x0, $u0)}]
  set bottom [expr {max($y0, $v0)}]
  set right [expr {min($x1, $u1)}]
  set top [expr {min($y1, $v1)}]
  if {$left >= $right || $bottom >= $top} {
    return {}
  }
  return [list $left $bottom $right $top]
}

# Contacts between two shapes of one net: their overlap on a common layer,
# or the vias in their overlap that join their layers
proc contacts {vias layer_a rect_a layer_b rect_b} {
  set common [overlap $rect_a $rect_b]
  if {$common eq ""} {
    return {}
  }
  if {$layer_a eq $layer_b} {
    return [list $common]
  }
  set found {}
  foreach via $vias {
    lassign $via layers rect
    if {$layer_a in $layers && $layer_b in $layers} {
      set contact [overlap $rect $common]
      if {$contact ne ""} {
        lappend found $contact
      }
    }
  }
  return $found
}

# Grid shapes outside the core: straps, ring sides and vias
proc outer_grid {net} {
  global core
  set straps {}
  set rings {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set rect [rect_of $wire]
      if {[overlap $rect [rect_of $core]] eq $rect} {
        continue
      }
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lappend vias [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $rect]
      } elseif {[$wire getWireShapeType] eq "RING"} {
        lappend rings [list [[$wire getTechLayer] getName] $rect]
      } else {
        lappend straps [list [[$wire getTechLayer] getName] $rect]
      }
    }
  }
  return [list $straps $rings $vias]
}

# Pin shapes of a pad within 40 um of its edge toward the core
proc core_side_shapes {inst pin} {
  global core dbu
  set box [$inst getBBox]
  set shapes {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {[$box xMax] <= [$core xMin]} {
      set depth [expr {[$box xMax] - [$rect xMax]}]
    } elseif {[$box xMin] >= [$core xMax]} {
      set depth [expr {[$rect xMin] - [$box xMin]}]
    } elseif {[$box yMax] <= [$core yMin]} {
      set depth [expr {[$box yMax] - [$rect yMax]}]
    } else {
      set depth [expr {[$rect yMin] - [$box yMin]}]
    }
    if {$depth < 40 * $dbu} {
      lappend shapes [list [$layer getName] [rect_of $rect]]
    }
  }
  return $shapes
}

set pad_masters {VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}}
set feeds {}
dict for {net_name entry} $pad_masters {
  lassign $entry master pin
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
    continue
  }
  lassign [outer_grid $net] straps rings vias
  set supply_pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply_pads $inst
    }
  }
  if {[llength $supply_pads] != 4} {
    fail "[llength $supply_pads] $master pads on $net_name, planned 4"
  }
  foreach pad $supply_pads {
    if {[[$pad findITerm $pin] getNet] ne $net} {
      fail "[$pad getName]/$pin is not on $net_name"
      continue
    }
    set points {}
    set joined 0
    foreach strap $straps {
      lassign $strap strap_layer strap_rect
      set to_ring {}
      foreach ring $rings {
        lappend to_ring {*}[contacts $vias $strap_layer $strap_rect {*}$ring]
      }
      if {[llength $to_ring] == 0} {
        continue
      }
      set landed 0
      foreach shape [core_side_shapes $pad $pin] {
        set landing [contacts $vias $strap_layer $strap_rect {*}$shape]
        if {[llength $landing] > 0} {
          set landed 1
          lappend points {*}$landing
        }
      }
      incr joined $landed
    }
    if {[llength $points] == 0} {
      fail "no grid strap joins [$pad getName] to the $net_name ring"
      continue
    }
    note [format "%s: %d feed points on %s, from %d straps to the ring" $net_name [llength $points] [$pad getName] $joined]
    dict lappend feeds $net_name {*}$points
  }
}

# Drop
# OpenROAD maps each source square onto the top grid layer under it.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
dict for {net_name points} $feeds {
  set vsrc_file $chip_dir/reports/ir_shift_${stage}_$net_name.vsrc
  set out [open $vsrc_file w]
  foreach point [lsort -unique $points] {
    lassign $point x0 y0 x1 y1
    puts $out [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
      [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}] [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $out
  utl::teeStringBegin
  analyze_power_grid -net $net_name -vsrc $vsrc_file
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $log -> drop]} {
    fail "no worst drop for $net_name in the analysis log"
    continue
  }
  set drop_pct [expr {100.0 * $drop / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  figure drop_$net_name $drop_pct
  note [format "%s: worst drop %.1f mV, %.2f%% of %.1f V, from %d feed points" \
    $net_name [expr {$drop * 1e3}] $drop_pct $supply_voltage [llength [lsort -unique $points]]]
}
if {$worst_pct > $limit_pct} {
  fail [format "drop %.2f%% above %.1f%%" $worst_pct $limit_pct]
}
note "not modelled: the pad cells' own rails, bond wires and package, the SRAMs' internal grids, decoupling and dynamic drop"
note "the pads' power is charged to the core grid, which overstates its load"

finish {power drop_VDD drop_VSS}
