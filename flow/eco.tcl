# Timing ECO on the routed chip

# Each pass (ECO_IN to ECO_OUT, listed in the Makefile's ECO_PASSES) works
# on the extraction of the database before it, in one of these modes:
#   func  the functional SDC: electrical repair, setup with a margin, then
#         hold
#   shift the shift SDC: hold only. In func the synchronizer inputs are
#         crossings without a hold check, while shift clocks both sides
#         from the scan clock, so only this mode sees their hold.
#   capture the capture SDC: setup with a margin and nothing else. In
#         capture the pad reset reaches the reset tree through the reset
#         controller's test-mode path within one core period, which the
#         functional SDC does not see.
#   paths the functional SDC: a buffer beside each weak driver with over
#         0.4 ns of slew on a path that misses setup, and nothing else
#   power the functional SDC: cells on paths with more slack than the setup
#         margin are sized down, then hold is repaired again; a functional
#         pass must follow
set mode $::env(ECO_MODE)
source $::env(FLOW_DIR)/eco_session.tcl

# Repair
if {$mode eq "func"} {
  repair_design -slew_margin 20 -cap_margin 20
  upsize_slew_drivers $reports/${out_stage}_slew.txt
  split_long_nets $reports/${out_stage}_split.txt $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

  # Buffers stay in place. The global router of this session holds no
  # routes, so removing a buffer whose input and output pins lie in two
  # gcells stops in its net merge (GRT-0703).
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2 -verbose
} elseif {$mode eq "capture"} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal -verbose
} elseif {$mode eq "shift"} {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
} elseif {$mode eq "power"} {
  # The recovery takes delay cells for smaller buffers, which would leave
  # weak drivers on long nets, so they are barred while it runs. Slew or
  # capacitance that it breaks is left to the functional pass after it,
  # because repair_design here stops on the guides (RSZ-0074).
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set_dont_use $delay_cells

  # Reset network kept
  # The pass sees only the functional SDC, where the reset tree starts at
  # the synchronizers and has slack to give. In capture the pad reset
  # drives the same tree within one core period, so every cell in the
  # fan-in of an asynchronous reset or set pin is held while the recovery
  # runs.
  set nets {}
  foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set reset_cells {}
  set queue [dict values $nets]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $reset_cells [$driver getName]] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      dict set reset_cells [$driver getName] [sta::find_instance [$driver getName]]
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $nets [$input_net getName]]} {
          dict set nets [$input_net getName] $input_net
          lappend queue $input_net
        }
      }
    }
  }
  set reset_cells [dict values $reset_cells]
  puts "power pass: [llength $reset_cells] cells in the reset network held"
  set_dont_touch $reset_cells
  repair_timing -recover_power 100 -setup_margin $setup_margin -verbose
  unset_dont_touch $reset_cells
  unset_dont_use $delay_cells

  # The recovery does not hold slew and capacitance limits. A driver that it
  # sized down and that now leaves a pin over a limit gets its old size back.
  for {set round 1} {$round <= 2} {incr round} {
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $reports/${out_stage}_electrical.txt
    set restored {}
    foreach line [split [read [open $reports/${out_stage}_electrical.txt]] "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $before $name] || [dict exists $restored $name]} {
          continue
        }
        set old_master [lindex [dict get $before $name] 0]
        if {$old_master ne [get_property [get_property $inst liberty_cell] name]} {
          replace_cell $inst [lindex [get_lib_cells */$old_master] 0]
          dict set restored $name 1
        }
      }
    }
    puts "power pass round $round: [dict size $restored] drivers back to their old size"
  }
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
} else {
  buffer_weak_path_drivers $reports/${out_stage}_weak_drivers.txt
}
finish_eco_pass
