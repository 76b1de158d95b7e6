# Clock network cells by master, for the clock map picture

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind ""
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match *gcp* $master]} {
    set kind gate
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind [string map {sg13g2_ {}} $master]
      }
    }
  }
  if {$kind eq ""} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
