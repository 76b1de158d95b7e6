# Checks that fail the placement run

# place.tcl sources this at its end, and alone it reads CHECK_ODB and the SDC.

if {![info exists sdc_log]} {
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  utl::teeStringBegin
  read_sdc $::env(SDC_PATH)
  set sdc_log [utl::teeStringEnd]
}
set failures {}

# A warning while reading the SDC, such as a name that matches nothing
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $::env(CHIP_DIR)/reports/place_unconstrained.txt
utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {([0-9]+) unconstrained endpoints} $setup_log -> count]} {
  lappend failures "timing: $count unconstrained endpoints"
}

# Macros inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    lappend failures "macro: [$inst getName] not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on a net, and each grid whole
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies] > 0} {
  lappend failures "supply: [llength $open_supplies] pins unconnected, first [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

set check_file [open $::env(CHIP_DIR)/reports/place_checks.txt w]
puts $check_file [join $failures "\n"]
close $check_file
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  if {$::env(STRICT)} {
    error "[llength $failures] placement checks failed"
  }
}
