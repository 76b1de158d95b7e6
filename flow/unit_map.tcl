# Instance outlines by unit, for the unit map picture

source $::env(FLOW_DIR)/units.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set unit macro
  } elseif {[string match CORE* $type] && ![string match *fill* [[$inst getMaster] getName]]} {
    set unit [lindex [split [unit_of [$inst getName]] /] 0]
    if {[string match u_bank_* $unit] || [$inst getPlacementStatus] eq "FIRM"} {
      set unit bank_ports
    }
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $unit [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
