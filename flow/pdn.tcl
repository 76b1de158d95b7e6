# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring is fed only from the core supply pads, two on each side. Its two
# 10 um lines stand 5 um apart: the kit's recommended rule TM2.bR asks 5 um
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um, and
# the north and south sides are on TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# A strap pair every 20 um, starting 7 um in, crosses the periphery's VDD!
# pins (the 39 to 47 um next to the pin edge) at least twice and stays clear
# of the gap between VDD! and VDDARRAY!, in every orientation used.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 7.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Supply pad straps
# pdngen joins the core ring to the pad ring's abutted rail, but it leaves the
# VDD pads without a strap of their own (their rail has a TopMetal2 shape, and
# pdngen straps a pad only on the layer above its rail), and on the north and
# south sides its straps end 2 um short of the ring. Each core supply pad gets
# a strap from its rail straight to its ring here. VSS, the inner ring, passes
# under the VDD ring on TopMetal1 where the ring side is on TopMetal2.
set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set strap_width [expr {round(20.0 * $dbu)}]
# A strap is up to 20 um wide and longer than 50 um, so on TopMetal2 it keeps
# the 5 um of rule TM2.bR from every other shape; TopMetal1 has no such rule.
set strap_spacings [dict create TopMetal1 [expr {round(2.0 * $dbu)}] TopMetal2 [expr {round(5.0 * $dbu)}]]
set via_margin [expr {round(1.0 * $dbu)}]

proc strap_via {swire rect} {
  global block tech via_margin
  lassign $rect x0 y0 x1 y1
  set name pad_strap_via_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set cut [$tech findLayer TopVia2]
    set size [$cut getWidth]
    set space [$cut getSpacing]
    set columns [expr {($x1 - $x0 - 2 * $via_margin + $space) / ($size + $space)}]
    set rows [expr {($y1 - $y0 - 2 * $via_margin + $space) / ($size + $space)}]
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer $cut
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach axis {X Y} count [list $columns $rows] length [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] {
      set enclosure [expr {($length - $count * $size - ($count - 1) * $space) / 2}]
      $params set${axis}BottomEnclosure $enclosure
      $params set${axis}TopEnclosure $enclosure
    }
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set pin vdd }
    sg13g2_IOPadVss { set pin vss }
    default { continue }
  }
  set net [[$inst findITerm $pin] getNet]
  set swire [lindex [$net getSWires] 0]
  set pad [$inst getBBox]
  if {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } else {
    set side south
  }
  set horizontal [expr {$side in {east west}}]

  # Ring side of the net next to the pad
  set ring ""
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || ([$wire getDX] > [$wire getDY]) == $horizontal} {
      continue
    }
    if {($side eq "east" && [$wire xMin] > [$core xMax]) || ($side eq "west" && [$wire xMax] < [$core xMin])
        || ($side eq "north" && [$wire yMin] > [$core yMax]) || ($side eq "south" && [$wire yMax] < [$core yMin])} {
      set ring $wire
    }
  }
  if {$ring eq ""} {
    error "no [$net getName] ring beside [$inst getName]"
  }
  set ring_layer [[$ring getTechLayer] getName]
  set layer [expr {$ring_layer eq "TopMetal2" && [$net getName] eq "VSS" ? "TopMetal1" : "TopMetal2"}]

  # Rail: the pin's shape nearest the core, on the strap's layer where the
  # pin has one there
  set rail ""
  foreach wanted [list $layer TopMetal1] {
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry shape_layer rect
      switch $side {
        east { set depth [expr {[$rect xMin] - [$pad xMin]}] }
        west { set depth [expr {[$pad xMax] - [$rect xMax]}] }
        north { set depth [expr {[$rect yMin] - [$pad yMin]}] }
        south { set depth [expr {[$pad yMax] - [$rect yMax]}] }
      }
      if {[$shape_layer getName] eq $wanted && $depth < 40 * $dbu && ($rail eq "" || $depth < [lindex $rail 0])} {
        set rail [list $depth $wanted [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {$rail ne ""} {
      break
    }
  }
  if {$rail eq ""} {
    error "no $pin rail on [$inst getName]"
  }
  lassign $rail depth rail_layer rail_x0 rail_y0 rail_x1 rail_y1

  # Span from the ring to the far edge of the rail
  switch $side {
    east { set span [list [$ring xMin] $rail_x1] }
    west { set span [list $rail_x0 [$ring xMax]] }
    north { set span [list [$ring yMin] $rail_y1] }
    south { set span [list $rail_y0 [$ring yMax]] }
  }

  set inset [expr {round(5.0 * $dbu)}]
  set reach [expr {$horizontal ? [list [$pad yMin] [$pad yMax]] : [list [$pad xMin] [$pad xMax]]}]
  set reach [list [expr {[lindex $reach 0] + $inset}] [expr {[lindex $reach 1] - $inset}]]

  # A pad that pdngen has strapped on this layer over the whole span (the
  # VSS pads of the east and west sides) keeps that strap alone, since a
  # second one beside it would stand closer than rule TM2.bR allows.
  set joined ""
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getWireShapeType] eq "RING" || [[$wire getTechLayer] getName] ne $layer} {
      continue
    }
    if {$horizontal} {
      set cross [list [$wire xMin] [$wire xMax]]
      set length [list [$wire yMin] [$wire yMax]]
    } else {
      set cross [list [$wire yMin] [$wire yMax]]
      set length [list [$wire xMin] [$wire xMax]]
    }
    if {[lindex $cross 0] <= [lindex $span 0] && [lindex $cross 1] >= [lindex $span 1]
        && [lindex $length 0] >= [lindex $reach 0] - $inset && [lindex $length 1] <= [lindex $reach 1] + $inset
        && [lindex $length 1] - [lindex $length 0] >= 5 * $dbu} {
      set joined [expr {[lindex $length 1] - [lindex $length 0]}]
    }
  }
  if {$joined ne ""} {
    puts [format "pdn: %s joins the %s ring on %s by pdngen's strap, %.2f um wide" [$inst getName] [$net getName] \
      $layer [expr {$joined / double($dbu)}]]
    continue
  }

  # Widest stretch along the pad that no other shape uses on the strap's
  # layer: other nets' wires and vias, and on TopMetal2 the net's own wires
  # but its ring too
  set strap_spacing [dict get $strap_spacings $layer]
  set taken {}
  foreach other [$block getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach other_swire [$other getSWires] {
      foreach wire [$other_swire getWires] {
        if {$other eq $net && ![$wire isVia] && ($layer ne "TopMetal2" || [$wire getWireShapeType] eq "RING")} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        if {$layer ni $layers} {
          continue
        }
        if {$horizontal} {
          set cross [list [$wire xMin] [$wire xMax]]
          set length [list [$wire yMin] [$wire yMax]]
        } else {
          set cross [list [$wire yMin] [$wire yMax]]
          set length [list [$wire xMin] [$wire xMax]]
        }
        if {[lindex $cross 1] + $strap_spacing > [lindex $span 0] && [lindex $cross 0] - $strap_spacing < [lindex $span 1]
            && [lindex $length 1] + $strap_spacing > [lindex $reach 0] && [lindex $length 0] - $strap_spacing < [lindex $reach 1]} {
          lappend taken [list [expr {[lindex $length 0] - $strap_spacing}] [expr {[lindex $length 1] + $strap_spacing}]]
        }
      }
    }
  }
  lappend taken [list [lindex $reach 1] [lindex $reach 1]]
  set free {0 0}
  set position [lindex $reach 0]
  foreach stretch [lsort -integer -index 0 $taken] {
    lassign $stretch start end
    set start [expr {min($start, [lindex $reach 1])}]
    if {$start - $position > [lindex $free 1] - [lindex $free 0]} {
      set free [list $position $start]
    }
    set position [expr {max($position, $end)}]
  }
  set width [expr {min($strap_width, [lindex $free 1] - [lindex $free 0])}]
  if {$width < 5 * $dbu} {
    error "no room for a supply strap at [$inst getName]"
  }
  set low [expr {([lindex $free 0] + [lindex $free 1] - $width) / 2}]
  if {$horizontal} {
    set strap [list [lindex $span 0] $low [lindex $span 1] [expr {$low + $width}]]
  } else {
    set strap [list $low [lindex $span 0] [expr {$low + $width}] [lindex $span 1]]
  }
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE

  # Vias where the strap meets the ring or the rail on the other layer
  lassign $strap x0 y0 x1 y1
  if {$ring_layer ne $layer} {
    strap_via $swire [list [expr {max($x0, [$ring xMin])}] [expr {max($y0, [$ring yMin])}] \
      [expr {min($x1, [$ring xMax])}] [expr {min($y1, [$ring yMax])}]]
  }
  if {$rail_layer ne $layer} {
    strap_via $swire [list [expr {max($x0, $rail_x0)}] [expr {max($y0, $rail_y0)}] \
      [expr {min($x1, $rail_x1)}] [expr {min($y1, $rail_y1)}]]
  }
  puts [format "pdn: %s joins the %s ring on %s, %.2f um wide" [$inst getName] [$net getName] $layer [expr {$width / double($dbu)}]]
}
