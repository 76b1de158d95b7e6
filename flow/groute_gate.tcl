# End of the global route stage: zero overflow and setup in every mode

set reports $::env(CHIP_DIR)/reports
set limit $::env(GROUTE_WNS_LIMIT_NS)
set lines {}
set failures {}

set overflow ""
if {[file readable $reports/groute_overflow.txt]} {
  set text [string trim [read [open $reports/groute_overflow.txt]]]
  regexp {^global route overflow (\d+)$} $text -> overflow
}
if {$overflow eq ""} {
  lappend failures "global route overflow not read from $reports/groute_overflow.txt"
} else {
  lappend lines "global route overflow $overflow"
  if {$overflow != 0} {
    lappend failures "global route overflow $overflow"
  }
}

foreach mode $::env(MODES) {
  set file_name $reports/groute_timing_$mode.txt
  if {![file readable $file_name]} {
    lappend failures "$mode: no timing report $file_name"
    continue
  }
  set corners {}
  foreach line [split [string trim [read [open $file_name]]] "\n"] {
    if {![regexp {^(\S+)\s+(slow|fast)\s+setup wns\s+(-?[0-9.]+) ns\s+tns\s+(-?[0-9.]+) ns\s+hold wns\s+(-?[0-9.]+) ns$} \
          $line -> line_mode corner wns tns hold]} {
      lappend failures "$mode: unread line \"$line\""
      continue
    }
    lappend lines $line
    lappend corners $corner
    if {$corner eq "slow" && $wns < $limit} {
      lappend failures [format "%s: setup wns %.3f ns at slow, limit %.3f ns" $mode $wns $limit]
    }
  }
  if {"slow" ni $corners} {
    lappend failures "$mode: no slow corner in $file_name"
  }
}

foreach message $failures {
  lappend lines "FAIL $message"
}
lappend lines [expr {[llength $failures] ? "groute gate: FAIL" : "groute gate: pass"}]
set out [open $reports/groute_gate.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
