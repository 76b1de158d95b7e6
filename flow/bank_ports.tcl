# Port registers of each SRAM and pad, placed beside its pins

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^sg13g2_(s?dfr|sdf|df)} [[$inst getMaster] getName]
}

# Register behind an input pin, through buffers and inverters
proc register_behind {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [register_behind $input]
        }
      }
    }
  }
  return ""
}

# Registers that capture an output pin, through buffers and inverters
proc registers_after {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      # Data pins only, so that a clock or reset pad claims no register
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after $output]
        }
      }
    }
  }
  return $found
}

# Positions of the macro's output pins in a register's fan-in cone
proc macro_pins_before {register macro depth} {
  set points {}
  set seen {}
  set frontier [list $register]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {$source eq $macro} {
            lassign [$driver getAvgXY] found x y
            lappend points [list $x $y]
          } elseif {![is_register $source] && [[$source getMaster] getType] eq "CORE"
                    && ![dict exists $seen [$source getName]]} {
            dict set seen [$source getName] 1
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return $points
}

# Registers of each macro with the mean position of the pins they serve.
# A register shared by a bank column (the writers' data) goes to the
# column's middle, under the first bank it serves. One that serves every
# macro (the BIST broadcast) is left to the placer. The registers of the
# macro's wrapper (its BIST comparator) follow the macro.
proc bank_port_registers {block max_shared} {
  set owner {}
  set pins {}
  foreach macro [$block getInsts] {
    set type [[$macro getMaster] getType]
    if {$type ne "BLOCK" && ![string match PAD* $type]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      # A pad claims only the register that drives it
      if {[$iterm isInputSignal]} {
        set registers [register_behind $iterm]
      } elseif {$type eq "BLOCK"} {
        set registers [registers_after $iterm]
      } else {
        set registers {}
      }
      lassign [$iterm getAvgXY] found x y
      foreach register $registers {
        set name [$register getName]
        dict lappend owner $name [$macro getName]
        dict lappend pins $name [list $x $y]
      }
    }
    # Cells of the macro's wrapper (its BIST comparator), at the read data
    # pins in their fan-in, or at the middle of all read data pins
    if {$type ne "BLOCK"} {
      continue
    }
    set wrapper [file dirname [$macro getName]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getType] ne "CORE" || [string match *tie* [[$inst getMaster] getName]]
          || ![string match $wrapper/* $name] || [dict exists $owner $name]} {
        continue
      }
      set cone [macro_pins_before $inst $macro 6]
      if {[llength $cone] == 0} {
        set cone [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      }
      foreach point $cone {
        dict lappend owner $name [$macro getName]
        dict lappend pins $name $point
      }
    }
  }

  set result {}
  set centre_x [[$block getCoreArea] xCenter]
  dict for {name macros} $owner {
    set macros [lsort -unique $macros]
    if {[llength $macros] > $max_shared} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set points [dict get $pins $name]
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {$sum_x / [llength $points]}]

    # A shared register sits at the column's inner end, where its net
    # leaves the channel for the other banks
    if {[llength $macros] > 1} {
      set x0 [[[$block findInst [lindex $macros 0]] getBBox] xMin]
      set x1 [[[$block findInst [lindex $macros 0]] getBBox] xMax]
      set target_x [expr {abs($x0 - $centre_x) < abs($x1 - $centre_x) ? $x0 : $x1}]
    }
    dict lappend result [lindex $macros 0] [list [$block findInst $name] \
      $target_x [expr {$sum_y / [llength $points]}]]
  }
  return $result
}

# Each register goes to the free slot nearest its pins. Slots are a fixed
# pitch apart along the rows, wider than any register, so that the
# resizer and the legalizer find room for buffers between them.
proc place_bank_ports {block slot_pitch search} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pitch [expr {round($slot_pitch * $dbu)}]
  set reach [expr {round($search * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    if {[$row getSite] eq "NULL" || [[$row getSite] getClass] ne "CORE"} {
      continue
    }
    lappend rows $row
  }

  set taken {}
  set placed {}
  set report {}
  dict for {macro registers} [bank_port_registers $block 4] {
    set distances {}
    foreach entry [lsort -real -index 1 $registers] {
      lassign $entry inst target_x target_y
      set best ""
      set best_cost 1e18
      foreach row $rows {
        set box [$row getBBox]
        set rx0 [$box xMin]
        set ry0 [$box yMin]
        set rx1 [$box xMax]
        if {abs($ry0 - $target_y) > $reach} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        set first [expr {int(ceil(double($rx0) / $pitch))}]
        set last [expr {int(floor(double($rx1 - $width) / $pitch))}]
        set slot [expr {int(round(double($target_x) / $pitch))}]
        set slot [expr {max($first, min($last, $slot))}]
        # Walk outward from the slot under the pins to the first free one
        for {set step 0} {$step <= $last - $first} {incr step} {
          set candidate ""
          foreach try [list [expr {$slot - $step}] [expr {$slot + $step}]] {
            if {$try >= $first && $try <= $last && ![dict exists $taken "$ry0,$try"]} {
              set candidate $try
              break
            }
          }
          if {$candidate ne ""} {
            break
          }
        }
        if {$candidate eq ""} {
          continue
        }
        set cost [expr {abs($candidate * $pitch - $target_x) + abs($ry0 - $target_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $candidate]
        }
      }
      if {$best eq ""} {
        error "no free slot near $macro for [$inst getName]"
      }
      lassign $best row slot
      set rx0 [[$row getBBox] xMin]
      set ry0 [[$row getBBox] yMin]
      dict set taken "$ry0,$slot" 1
      set site_width [[$row getSite] getWidth]
      set x [expr {$rx0 + $site_width * round(double($slot * $pitch - $rx0) / $site_width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $ry0
      $inst setPlacementStatus FIRM
      lappend placed $inst
      lappend distances [expr {$best_cost / double($dbu)}]
    }
    set sorted [lsort -real $distances]
    lappend report [list $macro [llength $sorted] [lindex $sorted end] \
      [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  return [list $placed $report]
}
