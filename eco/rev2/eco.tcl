# Revision 2 on release 1.2's final database, in metal only
#
# Spare cells and the IDCODE version ties are reconnected, and only the nets
# whose pins change are routed again. No cell is added, removed, moved or
# resized, and the fillers stay, so the base masks are release 1.2's.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(REV2_START)
set block [ord::get_db_block]
set out_dir $::env(REV2_DIR)
set reports $out_dir/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Cells and nets as routed
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $members]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set members_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set members_before [$net getName] [net_members $net]
  }
}

# Names come as the netlist writes them; the database escapes brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Loads of a net, antenna diodes aside
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The net among equal copies whose driver lies nearest a point, and which
# can take one more load within the kit's fanout limit of 8; with the
# distance, or empty when none can
proc nearest_net {names point} {
  set best ""
  set best_length 0
  foreach name $names {
    set net [find_net $name]
    if {[load_count $net] >= 8} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set length [distance [center $driver] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return [list $best $best_length]
}

proc nearest {names point} {
  set net [lindex [nearest_net $names $point] 0]
  if {$net eq ""} {
    error "no net among $names can take another load"
  }
  return $net
}

# Pins are moved with dont_touch lifted from the cell and both nets
proc connect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Spare groups
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    dict lappend spares $group ${kind}_$index $inst
  }
}
puts "rev2: [dict size $spares] spare groups"
set used_lines {}

proc take_spare {group cell} {
  global spares
  set inst [lindex [dict get [dict get $spares $group] $cell] 0]
  dict set spares $group [dict remove [dict get $spares $group] $cell]
  return $inst
}

proc nearest_group {point cells} {
  global spares
  set best ""
  dict for {group members} $spares {
    set complete 1
    foreach cell $cells {
      if {![dict exists $members $cell]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set length [distance [center [lindex [dict get $members [lindex $cells 0]] 0]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no spare group with $cells"
  }
  return $best
}

proc record_spare {inst} {
  global used_lines dbu
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      lappend used_lines [format "%-22s %-15s %-64s %8.1f" [$inst getName] [[$inst getMaster] getName] \
        [$load getName]/[[$iterm getMTerm] getName] [expr {double([distance [center $inst] [center $load]]) / $dbu}]]
    }
  }
}

# Change list from eco/rev2/find_nets.py
set change_file [open $::env(REV2_NETS)]
set changes [split [string trim [read $change_file]] "\n"]
close $change_file

# Edits go inside the incremental global route, which then routes the new
# nets and the nets whose pins change
global_route -start_incremental

# 0x1F reads 0x0002
# Only a load of register 0x1F changes the two data bits: bit 0 is cleared
# and bit 1 set. One group gives every gate, its mux's A0 staying on the tie.
#   match = !(not_high | not_low)        nor2
#   keep  = !(load & match)              nand2
#   bit 0 = keep ? data0 : 0             mux2
#   bit 1 = !(!data1 & keep)             inv, nand2
foreach change $changes {
  if {[lindex $change 0] ne "version_read"} {
    continue
  }
  lassign $change - flop0_name data0_name flop1_name data1_name load_nets not_high_nets not_low_nets
  set flop0 [find_inst $flop0_name]
  set flop1 [find_inst $flop1_name]
  lassign [center $flop0] x0 y0
  lassign [center $flop1] x1 y1
  set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set group [nearest_group $point {mux2_1 nor2_1 nand2_1 nand2_2 inv_1}]
  set point [center [lindex [dict get [dict get $spares $group] mux2_1] 0]]

  set match_gate [take_spare $group nor2_1]
  set keep_gate [take_spare $group nand2_1]
  set bit0_gate [take_spare $group mux2_1]
  set invert_gate [take_spare $group inv_1]
  set bit1_gate [take_spare $group nand2_2]

  set match [new_net rev2_version_match]
  connect $match_gate A [nearest $not_high_nets $point]
  connect $match_gate B [nearest $not_low_nets $point]
  connect $match_gate Y $match

  set keep [new_net rev2_version_keep]
  connect $keep_gate A [nearest $load_nets $point]
  connect $keep_gate B $match
  connect $keep_gate Y $keep

  set bit0 [new_net rev2_register_data_0]
  connect $bit0_gate A1 [find_net $data0_name]
  connect $bit0_gate S $keep
  connect $bit0_gate X $bit0
  connect $flop0 D $bit0

  set data1_low [new_net rev2_register_data_1_low]
  connect $invert_gate A [find_net $data1_name]
  connect $invert_gate Y $data1_low
  set bit1 [new_net rev2_register_data_1]
  connect $bit1_gate A $data1_low
  connect $bit1_gate B $keep
  connect $bit1_gate Y $bit1
  connect $flop1 D $bit1

  foreach inst [list $match_gate $keep_gate $bit0_gate $invert_gate $bit1_gate] {
    record_spare $inst
  }
}

# Counters 0x10 to 0x19 keep an event that meets their clear
# A clear already sets every bit to 0, so only bit 0 changes. A group's mux
# serves one counter and its two nand2 and an inverter another, so that
# the counters find spares near their flops:
#   mux   bit 0 = clear ? event : old
#   nand  bit 0 = !(!old & !(clear & event))
# Where the clear term's net is at its fanout limit, or its inverse lies
# nearer, a mux takes the inverse with its inputs swapped.
set counters {}
foreach change $changes {
  if {[lindex $change 0] eq "counter"} {
    lassign $change - index flop_name data_name clear_nets event_nets inverted_nets
    dict set counters $index [list [find_inst $flop_name] $data_name $clear_nets $event_nets $inverted_nets]
  }
}

# Pairs of counter and spare slot, nearest first
set pairs {}
dict for {group members} $spares {
  foreach kind {mux nand} {
    if {$kind eq "mux"} {
      set cells {mux2_1}
    } else {
      set cells {nand2_1 nand2_2 inv_1}
    }
    set complete 1
    foreach cell $cells {
      if {![dict exists $members $cell]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set point [center [lindex [dict get $members [lindex $cells 0]] 0]]
    dict for {index counter} $counters {
      lassign $counter flop data_name clear_nets
      if {$kind eq "nand" && [lindex [nearest_net $clear_nets $point] 0] eq ""} {
        continue
      }
      lappend pairs [list [distance [center $flop] $point] $index $group $kind]
    }
  }
}
# The assignment with the shortest longest distance: a matching of
# counters to slots under a rising limit (augmenting paths)
proc augment {index limit visited} {
  global pairs owner
  upvar $visited seen
  foreach pair $pairs {
    lassign $pair length counter group kind
    if {$counter != $index || $length > $limit || [info exists seen($group,$kind)]} {
      continue
    }
    set seen($group,$kind) 1
    if {![dict exists $owner $group,$kind] || [augment [dict get $owner $group,$kind] $limit seen]} {
      dict set owner $group,$kind $index
      return 1
    }
  }
  return 0
}

set owner {}
foreach limit [lsort -integer -unique [lmap pair $pairs {lindex $pair 0}]] {
  set owner {}
  set complete 1
  foreach index [dict keys $counters] {
    array unset seen
    if {![augment $index $limit seen]} {
      set complete 0
      break
    }
  }
  if {$complete} {
    break
  }
}
set assigned {}
dict for {slot index} $owner {
  dict set assigned $index [split $slot ,]
}

dict for {index counter} $counters {
  lassign $counter flop data_name clear_nets event_nets inverted_nets
  if {![dict exists $assigned $index]} {
    error "counter $index: no spare slot"
  }
  lassign [dict get $assigned $index] group kind
  set bit0 [new_net rev2_count_${index}_0]
  if {$kind eq "mux"} {
    set gate [take_spare $group mux2_1]
    set point [center $gate]
    lassign [nearest_net $clear_nets $point] clear clear_length
    lassign [nearest_net $inverted_nets $point] inverted inverted_length
    if {$clear ne "" && ($inverted eq "" || $clear_length <= $inverted_length)} {
      set old_pin A0
      set event_pin A1
      set select $clear
    } elseif {$inverted ne ""} {
      set old_pin A1
      set event_pin A0
      set select $inverted
    } else {
      error "counter $index: no clear net can take another load"
    }
    connect $gate $old_pin [find_net $data_name]
    connect $gate $event_pin [nearest $event_nets $point]
    connect $gate S $select
    connect $gate X $bit0
    set gates [list $gate]
  } else {
    set meet_gate [take_spare $group nand2_1]
    set invert_gate [take_spare $group inv_1]
    set bit_gate [take_spare $group nand2_2]
    set point [center $meet_gate]
    set meet [new_net rev2_count_${index}_meet]
    connect $meet_gate A [nearest $clear_nets $point]
    connect $meet_gate B [nearest $event_nets $point]
    connect $meet_gate Y $meet
    set old_low [new_net rev2_count_${index}_low]
    connect $invert_gate A [find_net $data_name]
    connect $invert_gate Y $old_low
    connect $bit_gate A $old_low
    connect $bit_gate B $meet
    connect $bit_gate Y $bit0
    set gates [list $meet_gate $invert_gate $bit_gate]
  }
  connect $flop D $bit0
  foreach gate $gates {
    record_spare $gate
  }
}

# IDCODE version 2: bits 0 and 1 trade tie cells
# Each tie cell moves to the other bit's net, so bit 0 reads 0 and bit 1 reads 1.
set ties {}
foreach change $changes {
  if {[lindex $change 0] eq "version_tie"} {
    lassign $change - bit tie_name master net_name
    dict set ties $bit [list [find_inst $tie_name] $master [find_net $net_name]]
  }
}
lassign [dict get $ties 0] tie0 master0 net0
lassign [dict get $ties 1] tie1 master1 net1
if {$master0 ne "sg13g2_tiehi" || $master1 ne "sg13g2_tielo"} {
  error "version ties are $master0 and $master1, not tiehi and tielo"
}
connect $tie0 L_HI $net1
connect $tie1 L_LO $net0
foreach inst [list $tie0 $tie1] {
  record_spare $inst
}

# Spare cells used, with the distance to each load
set report [open $reports/spare_cells_used.txt w]
puts $report [format "%-22s %-15s %-64s %8s" cell master load "um"]
puts $report [join $used_lines "\n"]
close $report
puts [join $used_lines "\n"]

# Nothing but connections may change
proc check_cells {} {
  global block cells_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      error "cell $name was added, moved or resized"
    }
  }
  if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "cell count changed"
  }
}
check_cells

# Nets to route again: every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $members_before $name] || [dict get $members_before $name] ne [net_members $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rev2: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# Antennas
# The router also moves neighbours of the changed nets, which can lengthen
# them past an antenna ratio. A diode would be a new cell, so the repair
# only breaks such a net with a jump to a higher layer in its global route.
# The detailed router keeps a net's wires unless they are removed, so the
# faulty nets are routed again from the repaired guides.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/eco_antennas_$round.txt]} {
    break
  }
  set report [open $reports/eco_antennas_$round.txt]
  set faulty {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} [read $report]] {
    lappend faulty $name
  }
  close $report
  repair_antennas -jumper_only -ratio_margin 20
  foreach name [lsort -unique $faulty] {
    set net [find_net $name]
    puts "rev2: antenna round $round, net $name routed again"
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
check_cells

# Gates on the result
set report [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "ECO routing ends with $markers markers"
}
if {[check_antennas -report_file $reports/eco_antennas.txt]} {
  error "ECO routing ends with antenna faults"
}
foreach name [dict keys $touched] {
  if {[[dict get $touched $name] getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}
set touched_file [open $reports/nets_routed_again.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
check_placement -verbose

# Database, DEF and netlist without fill
write_db $out_dir/final.odb
write_def $out_dir/final.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $out_dir/final.v

# Port-to-port assigns confuse the LVS port match, so the netlist must have none
set netlist [open $out_dir/final.v]
set assigns [regexp -all -line {^\s*assign\s} [read $netlist]]
close $netlist
if {$assigns > 0} {
  error "final.v holds $assigns assign statements"
}
