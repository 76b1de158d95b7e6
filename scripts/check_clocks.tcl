# Clock insertion, SRAM clock advance and hold repair area

source [file join [file dirname [info script]] check_common.tcl]
start_report check_clocks
source $flow_dir/libraries.tcl
set block [read_design]

set sdc_file $project_dir/sdc/func.sdc
require_file $sdc_file SDC
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted. Before routing, and if extraction fails,
# the wires are estimated from placement.
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set extracted 0
if {$routed} {
  set spef_file $chip_dir/${stage}_check_clocks.spef
  if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
  } message]} {
    fail "extraction: $message"
  } else {
    set extracted 1
  }
  file delete $spef_file
}
if {!$extracted} {
  estimate_parasitics -placement
}
note "parasitics [expr {$extracted ? "extracted" : "estimated from placement"}], propagated clocks, func.sdc with its OCV derates"

# Clock tree present
foreach {pad clock} {u_pad_clk_io clk_io u_pad_clk_core clk_core} {
  set root [[[$block findInst $pad] findITerm p2c] getNet]
  set fanout [llength [$root getITerms]]
  if {$fanout > 50} {
    note "$clock: the pad drives $fanout pins directly, so this database has no clock tree"
  }
}

# Clock sinks
# Arrivals are the latest rising arrival from the clock's pad, which is
# that of the slow corner. SRAM clock pins are sorted by the clock that
# reaches them, so the I/O-side pins behind the BIST clock muxes count as
# clk_io sinks while the muxes select clk_io.
set register_sinks {clk_io {} clk_core {}}
foreach clock {clk_io clk_core} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend register_sinks $clock [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}
set sram_sinks {clk_io {} clk_core {}}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend srams [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    foreach clock [get_property $pin clocks] {
      set clock_name [get_full_name $clock]
      if {[dict exists $sram_sinks $clock_name]} {
        dict lappend sram_sinks $clock_name [list [get_property $pin arrival_max_rise] [get_full_name $pin] [$inst getName]]
      }
    }
  }
}

# I/O clock insertion
set insertion_limit 3.5
set io_sinks [lsort -real -index 0 [concat [dict get $register_sinks clk_io] [lmap sink [dict get $sram_sinks clk_io] {lrange $sink 0 1}]]]
set io_macros [lsort -unique [lmap sink [dict get $sram_sinks clk_io] {lindex $sink 2}]]
if {[llength $io_macros] != 3} {
  fail "[llength $io_macros] SRAMs with an I/O-side clock pin on clk_io, planned 3 (the cluster FIFOs and the point FIFO)"
}
if {[llength $io_sinks] == 0} {
  fail "no clk_io sinks"
} else {
  lassign [lindex $io_sinks end] latest worst_sink
  lassign [lindex $io_sinks 0] earliest first_sink
  figure insertion $latest
  note [format "clk_io insertion: %.3f ns latest (%s), %.3f ns earliest (%s), %d sinks of which %d SRAM pins, limit %.1f ns" \
    $latest $worst_sink $earliest $first_sink [llength $io_sinks] [llength [dict get $sram_sinks clk_io]] $insertion_limit]
  if {$latest > $insertion_limit} {
    set late 0
    foreach sink $io_sinks {
      if {[lindex $sink 0] > $insertion_limit} {
        incr late
      }
    }
    fail [format "clk_io insertion %.3f ns above %.1f ns at %s, %d sinks over" $latest $insertion_limit $worst_sink $late]
  }
}

# SRAM clock advance
# Each clk_core pin of an SRAM is compared with the median register sink,
# and the advance must lie between half and twice the planned amount.
set core_registers [lsort -real -index 0 [dict get $register_sinks clk_core]]
set count [llength $core_registers]
if {$count == 0} {
  fail "no clk_core register sinks"
} else {
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $core_registers $middle 0]
  } else {
    set median [expr {([lindex $core_registers $middle-1 0] + [lindex $core_registers $middle 0]) / 2.0}]
  }
  set planned ""
  if {![info exists ::env(SRAM_CLOCK_ADVANCE_NS)] || ![string is double -strict $::env(SRAM_CLOCK_ADVANCE_NS)]
      || $::env(SRAM_CLOCK_ADVANCE_NS) <= 0} {
    fail "SRAM_CLOCK_ADVANCE_NS is not set to a planned advance in ns"
  } else {
    set planned $::env(SRAM_CLOCK_ADVANCE_NS)
  }
  note [format "clk_core register sinks: median %.3f ns, %.3f to %.3f ns, %d sinks" \
    $median [lindex $core_registers 0 0] [lindex $core_registers end 0] $count]
  if {$planned ne ""} {
    note [format "SRAM clock advance planned %.3f ns, allowed %.3f to %.3f ns" $planned [expr {$planned / 2.0}] [expr {$planned * 2.0}]]
  }
  note [format "%-48s %-12s %8s %8s" SRAM pin arrival advance]
  if {[llength $srams] != 11} {
    fail "[llength $srams] SRAMs, planned 11"
  }
  set judged 0
  foreach sram [lsort $srams] {
    set sinks [lsearch -all -inline -index 2 -exact [dict get $sram_sinks clk_core] $sram]
    if {[llength $sinks] == 0} {
      fail "$sram has no clock pin on clk_core"
      continue
    }
    foreach sink $sinks {
      lassign $sink arrival pin
      set advance [expr {$median - $arrival}]
      note [format "%-48s %-12s %8.3f %8.3f" $sram [file tail $pin] $arrival $advance]
      if {$planned ne ""} {
        if {$advance < $planned / 2.0} {
          fail [format "%s advanced by %.3f ns, under half the planned %.3f ns" $pin $advance $planned]
        } elseif {$advance > $planned * 2.0} {
          fail [format "%s advanced by %.3f ns, over twice the planned %.3f ns" $pin $advance $planned]
        }
      }
      incr judged
    }
  }
  figure advance $judged
}

# Hold repair area
# Hold buffers are the resizer's hold* cells, together with delay cells
# that the placed database does not have.
set placed_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$chip_dir/placed.odb"}]
if {![file readable $placed_file]} {
  fail "placed database $placed_file is missing"
} else {
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $placed_file
  set placed_block [[$placed_db getChip] getBlock]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [um2 $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match hold* $name]
        || ([string match sg13g2_dlygate* [$master getName]] && [$placed_block findInst $name] eq "NULL")} {
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_cells [$master getName]
    }
  }
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  figure hold $hold_pct
  note [format "hold buffers: %.0f um2 in %d cells, standard cells %.0f um2 (no fill, pads or macros), %.2f%%, limit 8%%" \
    $hold_area [tcl::mathop::+ 0 {*}[dict values $hold_cells]] $cell_area $hold_pct]
  dict for {master count} $hold_cells {
    note "  $master $count"
  }
  if {$hold_pct >= 8.0} {
    fail [format "hold buffers %.2f%% of the standard cell area, limit 8%%" $hold_pct]
  }
}

finish {insertion advance hold}
