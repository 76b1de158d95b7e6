# Cells and area by unit

# Unit of an instance: the first two levels below the core
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] /]
  if {[lindex $parts 0] ne "u_core"} {
    return [expr {[string match u_pad_* $name] ? "pads" : "top"}]
  }
  if {[llength $parts] <= 2} {
    return core
  }
  return [join [lrange $parts 1 [expr {min(2, [llength $parts] - 2)}]] /]
}

proc write_cells_by_unit {block file_name} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set flop [string match *df* [$master getName]]
    dict update cells [unit_of [$inst getName]] entry {
      if {![info exists entry]} {
        set entry {0 0 0.0}
      }
      lassign $entry count flops sum
      set entry [list [incr count] [incr flops $flop] [expr {$sum + $area}]]
    }
  }
  set out [open $file_name w]
  puts $out [format "%-36s %8s %8s %12s" unit cells flops "area um2"]
  set total {0 0 0.0}
  foreach unit [lsort [dict keys $cells]] {
    lassign [dict get $cells $unit] count flops area
    puts $out [format "%-36s %8d %8d %12.0f" $unit $count $flops $area]
    lset total 0 [expr {[lindex $total 0] + $count}]
    lset total 1 [expr {[lindex $total 1] + $flops}]
    lset total 2 [expr {[lindex $total 2] + $area}]
  }
  puts $out [format "%-36s %8d %8d %12.0f" total {*}$total]
  close $out
}

# Lane fences
# The lanes sit side by side across the south part of the core, below the
# cluster FIFOs: the outer two in the south-west and south-east corners, the
# middle one above the point FIFO. A strip along the south pads stays free
# for the output registers, and one above the point FIFO for the collector.
# Boxes are in database units, lane 0 first.
proc lane_fences {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round(40.0 * $dbu)}]
  set pad_strip [expr {round(60.0 * $dbu)}]
  set collector_strip [expr {round(100.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach {pattern name} {*u_front_port* west_fifo *u_back_port* east_fifo *u_point_fifo* point_fifo} {
      if {[string match $pattern [$inst getName]]} {
        set $name [$inst getBBox]
      }
    }
  }
  foreach name {west_fifo east_fifo point_fifo} {
    if {![info exists $name]} {
      error "lane fences: no macro for $name"
    }
  }

  set outer_bottom [expr {[$core yMin] + $pad_strip}]
  set outer_top [expr {min([$west_fifo yMin], [$east_fifo yMin]) - $halo}]
  set middle_bottom [expr {[$point_fifo yMax] + $halo + $collector_strip}]
  set middle_top [$west_fifo yMax]
  set west_edge [expr {[$point_fifo xMin] - $halo}]
  set east_edge [expr {[$point_fifo xMax] + $halo}]

  # The middle fence reaches up between the cluster FIFOs and leaves their
  # inner edges a channel. Widened to give the three lanes equal rows, it
  # closed that channel and global routing overflowed beside both FIFOs.
  return [list \
    [list [$core xMin] $outer_bottom $west_edge $outer_top] \
    [list $west_edge $middle_bottom $east_edge $middle_top] \
    [list $east_edge $outer_bottom [$core xMax] $outer_top]]
}

# Cell area over row area inside a box, cells counted by their centre
proc box_utilization {block box} {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + double($dx) * $dy}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list $cells $rows]
}
