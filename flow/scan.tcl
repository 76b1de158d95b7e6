# Scan flops and chains, edited in the database

set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_pads {u_pad_clk_core core u_pad_clk_io io u_pad_tck tck}

# Clock domain of a net, found by walking back through buffers, inverters,
# clock gates and clock muxes to the pad. A mux is followed on A0, the
# selection that test mode keeps.
proc clock_domain {net} {
  global clock_pads domain_of_net
  set visited {}
  set domain none
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists domain_of_net($name)]} {
      set domain $domain_of_net($name)
      break
    }
    lappend visited $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[dict exists $clock_pads [$driver getName]]} {
      set domain [dict get $clock_pads [$driver getName]]
      break
    }
    set net NULL
    foreach pin {CLK A0 A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  foreach name $visited {
    set domain_of_net($name) $domain
  }
  return $domain
}

# Replace every flop outside the tck domain by its scan twin, keeping its
# name and nets, with SCE on the scan enable. SCD stays open until stitching.
proc scan_replace {block scan_enable} {
  global scan_masters
  set db [ord::get_db]
  set replaced 0
  set skipped 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq "none"} {
      error "no clock domain for [$inst getName]"
    }
    if {$domain eq "tck"} {
      incr skipped
      continue
    }
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced, $skipped tck flops left out"
}

# A synchronizer stage must not end a chain or feed a lockup latch. The
# wrappers name their stages stage1 and stage2, whatever the instance name.
proc is_synchronizer {name} {
  return [string match */stage\[12\]* $name]
}

# Move the nearest earlier flop that is no synchronizer stage to the end of
# one clock's part of a chain
proc end_off_synchronizer {chain part} {
  if {![is_synchronizer [[lindex $part end 0] getName]]} {
    return $part
  }
  for {set k [expr {[llength $part] - 2}]} {$k >= 0} {incr k -1} {
    if {![is_synchronizer [[lindex $part $k 0] getName]]} {
      return [concat [lreplace $part $k $k] [list [lindex $part $k]]]
    }
  }
  error "chain $chain has no flop that may end its [lindex $part end 3] part"
}

# Order one chain's flops along a two-leg serpentine: up the western half
# of the strip and down the eastern half, in bands of about ten rows whose
# direction alternates, so the chain starts and ends at the south.
proc serpentine {flops} {
  set band 37.8
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach leg [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach flop $leg {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set eastward [expr {$direction eq "up"}]
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Stitch the scan flops into chains by placement. Strips of equal flop count
# are taken from west to east, chain i runs from the input pad head(i) to a
# new mux in front of the output pad tail(i), and a lockup latch follows the
# last I/O-clock flop of a chain that goes on into core-clock flops.
proc scan_stitch {block heads tails test_pad chain_file} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set test_mode [[[$block findInst $test_pad] findITerm p2c] getNet]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set mux_master [$db findMaster sg13g2_mux2_1]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $domain]
  }
  set total [llength $flops]
  set chain_count [llength $heads]
  set flops [lsort -real -index 1 $flops]

  set lines {}
  set headers {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set strip [serpentine [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length

    # I/O-clock flops first, so each chain changes clock at most once
    set io_part {}
    set core_part {}
    foreach flop $strip {
      if {[lindex $flop 3] eq "io"} {
        lappend io_part $flop
      } else {
        lappend core_part $flop
      }
    }

    # The end of each part is the chain's end or the flop before its lockup latch
    set order {}
    foreach part [list $io_part $core_part] {
      if {[llength $part] > 0} {
        lappend order {*}[end_off_synchronizer $chain $part]
      }
    }

    set head [$block findInst [lindex $heads $chain]]
    set previous [[$head findITerm p2c] getNet]
    set previous_domain [lindex $order 0 3]
    set previous_inst ""
    set position 0
    set lockups 0
    set wire 0.0
    set last_x [lindex $order 0 1]
    set last_y [lindex $order 0 2]
    foreach flop $order {
      lassign $flop inst x y domain
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master u_scan_lockup_$chain]
        set tie [odb::dbInst_create $block $tie_master u_scan_lockup_tie_$chain]
        set tie_net [odb::dbNet_create $block scan_lockup_tie_$chain]
        set latch_net [odb::dbNet_create $block scan_lockup_$chain]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        set box [$previous_inst getBBox]
        foreach cell [list $latch $tie] {
          $cell setLocation [$box xMin] [$box yMin]
          $cell setPlacementStatus PLACED
        }
        lappend lines "$chain $position [$latch getName] $previous_domain"
        incr position
        incr lockups
        set previous $latch_net
      }
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block scan_q_[$inst getId]]
      }
      set previous [$q getNet]
      set previous_domain $domain
      set previous_inst $inst
      lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $domain"
      incr position
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }

    # Output mux in front of the pad, on test_mode as the RTL's sharing has it
    set pad [$block findInst [lindex $tails $chain]]
    set c2p [$pad findITerm c2p]
    set functional [$c2p getNet]
    set mux [odb::dbInst_create $block $mux_master u_scan_out_mux_$chain]
    set mux_net [odb::dbNet_create $block scan_out_$chain]
    $c2p disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $mux_net
    $c2p connect $mux_net

    # The mux sits at the pad, so the functional output keeps its short path
    set core [$block getCoreArea]
    set pad_box [$pad getBBox]
    set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    lappend lines "$chain $position [$pad getName] pad"
    lappend headers [format "# chain %d: in %s, out %s, %d flops, %d lockup latches, %.0f um between flops" \
      $chain [$head getName] [$pad getName] $length $lockups $wire]
  }

  set out [open $chain_file w]
  puts $out [join $headers "\n"]
  puts $out "# chain position instance clock"
  puts $out [join $lines "\n"]
  close $out
  puts [join $headers "\n"]
  puts "scan: $total flops on $chain_count chains"
}
