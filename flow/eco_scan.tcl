# Scan and antenna ECO: no lockup latch may follow a synchronizer's first
# stage, and no antenna fault may stay
#
# The stitcher already keeps synchronizer stages off the flop in front of each
# lockup latch, so this stage should report zero moves. Where a chain still
# has a first stage there, the nearest earlier flop of the same clock that is
# no synchronizer stage is moved to just before the latch, and the three nets
# whose scan sinks change are routed again.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHIP_DIR)/routed.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Chain order as stitched
set chain_file $::env(CHIP_DIR)/scan_chains.txt
set headers {}
set chains {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    lappend headers $line
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
    dict lappend chains $chain [list $name $clock]
  } elseif {[string trim $line] ne ""} {
    error "$chain_file: unparsed line: $line"
  }
}
close $in

proc first_stage {name} {
  return [string match */stage1* $name]
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps bus brackets escaped
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [list $iterm [$iterm getNet]]
}

set touched {}
set moves 0
global_route -start_incremental
dict for {chain elements} $chains {
  set names [lmap element $elements {lindex $element 0}]
  set latch_index [lsearch -glob $names u_scan_lockup_*]
  if {$latch_index < 1 || ![first_stage [lindex $names [expr {$latch_index - 1}]]]} {
    continue
  }
  set first [lindex $names [expr {$latch_index - 1}]]
  set clock [lindex $elements $latch_index 1]
  set moved_index -1
  for {set index [expr {$latch_index - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $names $index]
    if {![string match */stage\[12\]* $name] && [lindex $elements $index 1] eq $clock} {
      set moved_index $index
      break
    }
  }
  if {$moved_index < 0} {
    error "chain $chain: no flop to put between $first and its lockup latch"
  }
  set moved [lindex $names $moved_index]
  set next [lindex $names [expr {$moved_index + 1}]]
  set latch [lindex $names $latch_index]

  # The three sink pins swap the nets that feed them, so any hold buffers
  # on a link stay with the flop output that drives them.
  lassign [pin_net $moved SCD] moved_in before_net
  lassign [pin_net $next SCD] next_in moved_net
  lassign [pin_net $latch D] latch_in first_net
  $next_in disconnect
  $next_in connect $before_net
  $moved_in disconnect
  $moved_in connect $first_net
  $latch_in disconnect
  $latch_in connect $moved_net
  foreach net [list $before_net $first_net $moved_net] {
    dict set touched [$net getName] $net
  }
  puts "chain $chain: $moved moved from position [expr {$moved_index + 1}] to just before $latch, after $first"
  incr moves

  set element [lindex $elements $moved_index]
  set elements [lreplace $elements $moved_index $moved_index]
  set elements [linsert $elements [expr {$latch_index - 1}] $element]
  dict set chains $chain $elements
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(CHIP_DIR)/reports/eco_scan_congestion.rpt
puts "scan ECO: $moves moves"
if {$moves > 0} {
  detailed_route -output_drc $::env(CHIP_DIR)/reports/eco_scan_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}

# Antennas left by the first detailed route and by this one
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $::env(CHIP_DIR)/reports/eco_scan_antennas.txt]} {
    break
  }
  remove_fillers
  repair_antennas -ratio_margin 20
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(CHIP_DIR)/reports/eco_scan_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
check_antennas -report_file $::env(CHIP_DIR)/reports/eco_scan_antennas.txt
write_db $::env(CHIP_DIR)/eco_scan.odb

# Chain order as routed, the hand-off file
set out [open $::env(CHIP_DIR)/final_scan_chains.txt w]
puts $out [join $headers "\n"]
dict for {chain elements} $chains {
  set position -1
  foreach element $elements {
    incr position
    puts $out "$chain $position [lindex $element 0] [lindex $element 1]"
  }
}
close $out
