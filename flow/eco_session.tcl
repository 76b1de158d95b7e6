# ECO session on a routed database, shared by the ECO pass scripts

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/slew_drivers.tcl
source $::env(FLOW_DIR)/split_nets.tcl
set in_stage $::env(ECO_IN)
set out_stage $::env(ECO_OUT)
set setup_margin $::env(ECO_SETUP_MARGIN_NS)
read_db $::env(CHIP_DIR)/$in_stage.odb
set block [ord::get_db_block]
set reports $::env(CHIP_DIR)/reports

read_sdc [dict get [list func $::env(SDC_PATH) paths $::env(SDC_PATH) power $::env(SDC_PATH) clock $::env(SDC_PATH) shift $::env(FLOW_DIR)/../sdc/shift.sdc capture $::env(FLOW_DIR)/../sdc/capture.sdc] $mode]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Estimates of changed nets carry the corner scaling of the extraction
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Port nets run from the pad to its bond pad on the pad ring's own metal
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getBTermCount] > 0} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}

# Cells and nets as routed
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $members]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set members_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set members_before [$net getName] [net_members $net]
  }
}

# Parasitics
# The routed nets keep their extracted parasitics from the SPEF of a separate
# session (flow/extract.tcl). A net that the repair changes loses them, and
# is then estimated from its placement, not from wire load models. Global
# route estimates do not serve: this session holds no global routes, only
# the guides, so repair_design stops on them (RSZ-0074). Fillers go first,
# because an edit after the estimate stops the repair (EST-0104).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHIP_DIR)/${in_stage}_$corner.spef
}
puts "$mode before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only new and resized cells move, so every other cell keeps its wires.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Closing steps, called by the pass script after its repair. The script
# sets mode before it sources this file.
proc finish_eco_pass {} {
  global mode block before members_before reports out_stage

  puts "$mode after repair:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  legalize_changed $block $before

  # Nets to route again: every net on a new, moved or resized cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # A removed buffer merges two routed nets, so membership counts as well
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
  puts "ECO: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/${out_stage}_congestion.rpt
  detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

  # Rerouted long nets can break antenna rules again. The detailed router
  # keeps a net's wires unless they are removed, so the faulty nets are
  # routed again after each repair. Diodes and jumpers take turns, since
  # a long net beside a weak driver can stay over the ratio through several
  # rounds of diodes and clear with one round of jumpers.
  for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file $reports/${out_stage}_antennas.txt]} {
      break
    }
    set report [open $reports/${out_stage}_antennas.txt]
    set faulty [lsort -unique [regexp -all -inline -line {^Net: \S+$} [read $report]]]
    close $report
    if {$round % 2 == 1} {
      repair_antennas -ratio_margin 20
    } else {
      repair_antennas -jumper_only -ratio_margin 20
    }
    legalize_changed $block $before
    foreach line $faulty {
      regexp {^Net: (\S+)$} $line -> name
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "antenna report names net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "antenna round $round: [llength $faulty] nets routed again"
    detailed_route -output_drc $reports/${out_stage}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  }

  # Gates on the result
  set report [open $reports/${out_stage}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$markers > 0} {
    error "ECO routing ends with $markers markers"
  }
  if {[check_antennas -report_file $reports/${out_stage}_antennas.txt]} {
    error "ECO routing ends with antenna faults"
  }

  # Fill and supplies
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  write_db $::env(CHIP_DIR)/$out_stage.odb
}
