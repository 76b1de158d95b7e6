# Bond pads with exit metal (flow/bondpad.py) in place of the kit's
#
# Sourced by flow/finish.tcl on the routed database. Each bond pad keeps its
# edge on its I/O cell's pad pin and grows outward by the exit metal, so
# that its opening moves away from the I/O cell's Activ (recommended
# Pad.d1R) and no TopVia2 lies under the opening (recommended Pad.kR).
# Nothing routed reaches the bond pad band, so no wire changes. The port
# pins on a bond pad follow it and cover the whole new pad cell.

read_lef $::env(CHIP_DIR)/bondpad_70x70_exit.lef
set bond_master [[ord::get_db] findMaster bondpad_70x70_exit]
if {$bond_master eq "NULL"} {
  error "bondpad_70x70_exit is not in the database"
}
set bond_height [$bond_master getHeight]
set bond_width [$bond_master getWidth]

proc box_key {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
set new_boxes {}
set pins_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set name [$inst getName]
  set io [$block findInst [string range $name [string length IO_BOND_] end]]
  if {![string match IO_BOND_* $name] || $io eq "NULL"} {
    error "bond pad $name has no I/O cell"
  }
  lassign [box_key [$inst getBBox]] x1 y1 x2 y2
  lassign [box_key [$io getBBox]] ix1 iy1 ix2 iy2
  set grow [expr {$bond_height - [[$inst getMaster] getHeight]}]

  # The I/O side of the cell is its y = height edge, which the orientation
  # of the pad ring turns to face the I/O cell (south R0, north MX, east
  # R90, west MXR90); the pad grows away from it
  set orient [$inst getOrient]
  if {$y2 == $iy1 && $orient eq "R0"} {
    set new [list $x1 [expr {$y1 - $grow}] $x2 $y2]
  } elseif {$y1 == $iy2 && $orient eq "MX"} {
    set new [list $x1 $y1 $x2 [expr {$y2 + $grow}]]
  } elseif {$x1 == $ix2 && $orient eq "R90"} {
    set new [list $x1 $y1 [expr {$x2 + $grow}] $y2]
  } elseif {$x2 == $ix1 && $orient eq "MXR90"} {
    set new [list [expr {$x1 - $grow}] $y1 $x2 $y2]
  } else {
    error "bond pad $name ($orient) does not abut its I/O cell as the pad ring places it"
  }

  set old_key [list $x1 $y1 $x2 $y2]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {![$inst swapMaster $bond_master]} {
    error "bond pad $name: the master cannot be swapped"
  }
  # Place the new cell on the new box: the origin is moved by the offset of
  # the box, whatever the orientation
  lassign [box_key [$inst getBBox]] bx1 by1 bx2 by2
  lassign [$inst getOrigin] ox oy
  $inst setOrigin [expr {$ox + [lindex $new 0] - $bx1}] [expr {$oy + [lindex $new 1] - $by1}]
  $inst setPlacementStatus $status
  if {[box_key [$inst getBBox]] ne $new} {
    error "bond pad $name is at [box_key [$inst getBBox]], expected $new"
  }
  incr moved

  dict set new_boxes $old_key $new
}

# Port pins on a bond pad follow it. A pin may hold other shapes as well
# (the supply rings), which stay as they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set hit 0
    foreach box [$bpin getBoxes] {
      set key [box_key $box]
      if {[dict exists $new_boxes $key] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        set key [dict get $new_boxes $key]
        incr hit
      }
      lappend boxes [list [$box getTechLayer] $key]
    }
    if {!$hit} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer key
      odb::dbBox_create $bpin $layer {*}$key
    }
    $bpin setPlacementStatus $status
    incr pins_moved $hit
  }
}
if {$moved != 76 || $pins_moved != 76} {
  error "$moved bond pads replaced and $pins_moved port pins moved, expected 76 of each"
}
puts "bond pads: $moved replaced by bondpad_70x70_exit ([expr {$bond_width / 1000.0}] x [expr {$bond_height / 1000.0}] um), $pins_moved port pins moved with them"
