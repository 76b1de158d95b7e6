# LEF abstract of the chip: die outline, bond pads as pins, obstructions

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_file $::env(HANDOFF_DIR)/ossining_chip.lef

# Bond pads by the port whose pin shape lies on them
set ports_by_box {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend ports_by_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getName]
    }
  }
}
set bond_pads {}
foreach inst [$block getInsts] {
  if {![string match bondpad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $ports_by_box $key] || [llength [dict get $ports_by_box $key]] != 1} {
    error "bond pad [$inst getName] does not carry exactly one port pin"
  }
  dict lappend bond_pads [lindex [dict get $ports_by_box $key] 0] $key
}

# Pins on the bond pads alone
# The supply ports also hold the core ring and grid as pin shapes. Bonding
# reaches the chip only at its pads, so each port is given one pin per bond
# pad and its other pins are left out. The database is not written back.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $bond_pads $name]} {
    error "port $name is on no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box [dict get $bond_pads $name] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $bond_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}

# LEF_TO_CHECK holds the written abstract to the same test without writing it
if {[info exists ::env(LEF_TO_CHECK)]} {
  set lef_file $::env(LEF_TO_CHECK)
} else {
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# Every pin of the abstract must be exactly the bond pads of its port
set shapes {}
set pin ""
set lef [open $lef_file]
while {[gets $lef line] >= 0} {
  set words [string map {";" ""} [string trim $line]]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; dict set shapes $pin {} }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne ""} {
        dict lappend shapes $pin [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $lef

set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    lappend failures "port $name has no pin in the abstract"
    continue
  }
  set expected [lmap box [dict get $bond_pads $name] {
    list TopMetal2 {*}[lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
  }]
  if {[lsort [dict get $shapes $name]] ne [lsort $expected]} {
    lappend failures "pin $name: shapes {[dict get $shapes $name]}, bond pads {$expected}"
  }
}
foreach name [dict keys $shapes] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend failures "pin $name is no port of the database"
  }
}
if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] pins of $lef_file are not the bond pads of their ports"
}
puts "abstract: [dict size $shapes] pins, each exactly on the bond pads of its port"
