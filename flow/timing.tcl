# Timing, area and cell reports of the current stage

set reports $::env(CHIP_DIR)/reports
file mkdir $reports

# Paths
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/${stage}_setup_slow.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/${stage}_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/${stage}_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/${stage}_electrical_slow.txt

# Worst setup path of each unit, by its endpoint
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e-9 -sort_by_slack] {
  set pin [get_full_name [$path_end pin]]
  set unit [unit_of [file dirname $pin]]
  set slack [$path_end slack]
  dict update worst $unit entry {
    if {![info exists entry]} {
      # Pins run from the endpoint back to the launching clock pin or port
      set instances {}
      foreach path_pin [[$path_end path] pins] {
        set inst [file dirname [get_full_name $path_pin]]
        if {[lindex $instances end] ne $inst} {
          lappend instances $inst
        }
        if {[get_property $path_pin is_register_clock] || $inst eq "."} {
          break
        }
      }
      set entry [list $slack 0 [lindex $instances end] $pin [expr {[llength $instances] - 2}]]
    }
    if {$slack < 0} {
      lset entry 1 [expr {[lindex $entry 1] + 1}]
    }
  }
}

# Clock pin slew at slow, which bounds the typical corner's
set clock_slew 0.0
set clock_slew_pin none
set clock_slew_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 0.150} {
    incr clock_slew_over
  }
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

set wns [sta::worst_slack_scene slow max]
set tns [sta::total_negative_slack_scene_cmd slow max]
set hold_slow [sta::worst_slack_scene slow min]
set hold_fast [sta::worst_slack_scene fast min]

# Area
# Utilization counts the core's cells and macros. Filler cells, which the
# stages from global routing on add, and the pad ring with its bond pads are
# given on lines of their own.
set core [$block getCoreArea]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set ring_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  switch -glob [$master getType] {
    CORE_SPACER { set fill_area [expr {$fill_area + $area}] }
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK {
      if {$inside} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set ring_area [expr {$ring_area + $area}]
      }
    }
    default { set ring_area [expr {$ring_area + $area}] }
  }
}
write_cells_by_unit $block $reports/${stage}_cells.txt
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "setup wns slow %.3f ns\nsetup tns slow %.1f ns\nhold wns slow %.3f ns\nhold wns fast %.3f ns" \
  [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {$hold_slow * 1e9}] [expr {$hold_fast * 1e9}]]
puts $summary [format "clock pin slew slow %.0f ps at %s, %d pins over 150 ps" [expr {$clock_slew * 1e3}] $clock_slew_pin $clock_slew_over]
puts $summary [format "cell area %.0f um2\nmacro area %.0f um2\ncore area %.0f um2\nutilization %.1f %% (cells and macros)" \
  $cell_area $macro_area $core_area $utilization]
puts $summary [format "filler cells %.0f um2\npad ring %.0f um2 (pads, corners, pad fillers and bond pads)" $fill_area $ring_area]
puts $summary "\nworst setup path by unit at slow (endpoints within 1 ns)"
puts $summary [format "%-36s %9s %9s %7s  %s" unit slack violators levels "start -> end"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack count start end levels
  puts $summary [format "%-36s %9.3f %9d %7d  %s -> %s" $unit [expr {$slack * 1e9}] $count $levels $start $end]
}
close $summary
puts [exec cat $reports/${stage}_summary.txt]
