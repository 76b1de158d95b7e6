# Clock insertion, SRAM clock advance, clock pin slew, clock tree root and hold repair area

source [file join [file dirname [info script]] check_common.tcl]
start_report check_clocks
source $flow_dir/libraries.tcl
set block [read_design]

set sdc_file $project_dir/sdc/func.sdc
require_file $sdc_file SDC
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted as the flow extracts it (flow/extract.tcl):
# one extraction at nominal RC, with the capacitance scaled by 1.12 at slow
# and 0.88 at fast. Before routing the wires are estimated from placement.
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file $chip_dir/${stage}_check_clocks.spef
  if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef_file
    set in [open $spef_file]
    set spef [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
      if {[regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled] != 1} {
        error "no *C_UNIT 1 PF line"
      }
      set out [open $chip_dir/${stage}_check_clocks_$corner.spef w]
      puts -nonewline $out $scaled
      close $out
      read_spef -corner $corner $chip_dir/${stage}_check_clocks_$corner.spef
    }
    unset spef scaled
  } message]} {
    fail "extraction: $message"
    finish {}
  }
  file delete $spef_file $chip_dir/${stage}_check_clocks_slow.spef $chip_dir/${stage}_check_clocks_fast.spef
} else {
  estimate_parasitics -placement
}
note "parasitics [expr {$routed ? "extracted, capacitance scaled by 1.12 at slow and 0.88 at fast" : "estimated from placement"}], propagated clocks, func.sdc with its OCV derates"

# Clock tree present
foreach {pad clock} {u_pad_clk_io clk_io u_pad_clk_core clk_core} {
  set root [[[$block findInst $pad] findITerm p2c] getNet]
  set fanout [llength [$root getITerms]]
  if {$fanout > 50} {
    note "$clock: the pad drives $fanout pins directly, so this database has no clock tree"
  }
}

# Arrival at one corner
# The pin properties give the latest arrival over both corners, which is the
# slow one's, so each corner's own comes from its arrival report.
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text found arrival]} {
    fail "no $corner arrival at [get_full_name $pin]"
    return 0.0
  }
  return $arrival
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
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
set sram_pins {}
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
    lappend sram_pins $pin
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
# Each clk_core pin of an SRAM is compared with the median register sink at
# slow and at fast, and the advance must lie between half and twice the
# planned amount at both corners.
set core_registers [dict get $register_sinks clk_core]
if {[llength $core_registers] == 0} {
  fail "no clk_core register sinks"
} else {
  set planned ""
  if {![info exists ::env(SRAM_CLOCK_ADVANCE_NS)] || ![string is double -strict $::env(SRAM_CLOCK_ADVANCE_NS)]
      || $::env(SRAM_CLOCK_ADVANCE_NS) <= 0} {
    fail "SRAM_CLOCK_ADVANCE_NS is not set to a planned advance in ns"
  } else {
    set planned $::env(SRAM_CLOCK_ADVANCE_NS)
    note [format "SRAM clock advance planned %.3f ns, allowed %.3f to %.3f ns at slow and at fast" $planned [expr {$planned / 2.0}] [expr {$planned * 2.0}]]
  }
  foreach corner {slow fast} {
    set arrivals [lmap sink $core_registers {corner_arrival [get_pins [lindex $sink 1]] $corner}]
    set medians($corner) [median $arrivals]
    note [format "clk_core register sinks at %s: median %.3f ns, %.3f to %.3f ns, %d sinks" $corner \
      $medians($corner) [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  note [format "%-48s %-12s %8s %8s %8s %8s" SRAM pin slow advance fast advance]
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
      set pin [lindex $sink 1]
      set values {}
      foreach corner {slow fast} {
        set arrival [corner_arrival [get_pins $pin] $corner]
        lappend values $arrival [expr {$medians($corner) - $arrival}]
      }
      note [format "%-48s %-12s %8.3f %8.3f %8.3f %8.3f" $sram [file tail $pin] {*}$values]
      if {$planned ne ""} {
        foreach corner {slow fast} advance [list [lindex $values 1] [lindex $values 3]] {
          if {$advance < $planned / 2.0} {
            fail [format "%s advanced by %.3f ns at %s, under half the planned %.3f ns" $pin $advance $corner $planned]
          } elseif {$advance > $planned * 2.0} {
            fail [format "%s advanced by %.3f ns at %s, over twice the planned %.3f ns" $pin $advance $corner $planned]
          }
        }
      }
      incr judged
    }
  }
  figure advance $judged
}

# Clock pin slew
# Every register and SRAM clock pin must see at most 150 ps at slow. The
# limit of sign-off is at typical, which the slow corner bounds.
set slew_limit 0.150
set slews {}
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -index 0 $slews]
set over_pins {}
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit} {
    lappend over_pins [lindex $entry 1]
  }
}
if {[llength $slews] == 0} {
  fail "no register or SRAM clock pins"
} else {
  lassign [lindex $slews end] worst worst_pin
  figure slew [expr {$worst * 1e3}]
  note [format "clock pin slew at slow: worst %.0f ps at %s, %d of %d register and SRAM clock pins over %.0f ps" \
    [expr {$worst * 1e3}] $worst_pin [llength $over_pins] [llength $slews] [expr {$slew_limit * 1e3}]]
  if {[llength $over_pins] > 0} {
    fail [format "%d register and SRAM clock pins over %.0f ps at slow, worst %.0f ps at %s" \
      [llength $over_pins] [expr {$slew_limit * 1e3}] [expr {$worst * 1e3}] $worst_pin]
  }
}

# Root buffer
# The clk_core pad must drive one buffer, which stands beside its core-side
# pin and carries every tap of the tree.
set dbu [$block getDbUnitsPerMicron]
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set pad_loads {}
foreach iterm [[$pad_pin getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend pad_loads $iterm
  }
}
figure pad_loads [llength $pad_loads]
set root_distance ""
if {[llength $pad_loads] == 1} {
  set root [[lindex $pad_loads 0] getInst]
  set box [$root getBBox]
  set root_distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pad_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)) / double($dbu)}]
}
note [format "clk_core pad output %s: %d load(s) (%s)%s" [[$pad_pin getNet] getName] [llength $pad_loads] \
  [join [lmap iterm $pad_loads {format "%s %s" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]}] ", "] \
  [expr {$root_distance eq "" ? "" : [format ", %.0f um from the pad pin" $root_distance]}]]
if {[llength $pad_loads] != 1} {
  fail "the clk_core pad output drives [llength $pad_loads] loads, not the root buffer alone: [join [lmap iterm $pad_loads {[$iterm getInst] getName}] {, }]"
} elseif {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
  fail "the clk_core pad output drives [$root getName], a [[$root getMaster] getName], not a root buffer"
} elseif {$root_distance > 100.0} {
  fail [format "the clk_core root buffer %s stands %.0f um from the pad pin, over 100 um" [$root getName] $root_distance]
}

# Delay cells in the clock network
# The network runs from the three clock pads through buffers, inverters,
# clock gates and the BIST clock muxes. A buf_1 there is a delay stage.
set network_cells {}
set buf1_cells {}
set nets {}
foreach pad {u_pad_clk_core u_pad_clk_io u_pad_tck} {
  lappend nets [[[$block findInst $pad] findITerm p2c] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} $master]} {
      continue
    }
    dict incr network_cells $master
    if {$master eq "sg13g2_buf_1"} {
      lappend buf1_cells [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
figure buf_1 [llength $buf1_cells]
note "clock network cells: [join [lmap {master count} $network_cells {format "%s %d" $master $count}] {, }]"
if {[llength $buf1_cells] > 0} {
  fail "[llength $buf1_cells] sg13g2_buf_1 on clock nets, first [lrange $buf1_cells 0 2]"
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

finish {insertion advance slew pad_loads buf_1 hold}
