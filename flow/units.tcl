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
