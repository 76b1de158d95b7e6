# SRAM clock and electrical pass on the routed chip, a stage of its own
# after the ECO passes (ECO_IN to ECO_OUT, make's eco_clock stage)
set mode clock
source $::env(FLOW_DIR)/eco_session.tcl

# Repair
# SRAM clock branches
# The clock tree stage aims each SRAM's branch at SRAM_CLOCK_ADVANCE_NS
# ahead of the register median, on placement parasitics. Routed, the
# point FIFO's branch of seven stages came 0.225 ns ahead, under the
# 0.25 ns allowed (release 1.2's record run). Every branch whose SRAM
# clock pins come less than SRAM_ADVANCE_MIN_NS ahead at slow here has
# its repeaters and leaf sized up to buf_16 in place; the wires stay.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk_core] >= 0 && $arrival < 6.0} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] < 1000} {
  error "only [llength $arrivals] clk_core register clock pins with an arrival"
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clk_core register median at slow %.3f ns over %d pins" $median [llength $arrivals]]
set strong [lindex [get_lib_cells */sg13g2_buf_16] 0]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]]
    if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk_core] < 0} {
      continue
    }
    set advance [expr {$median - [get_property $pin arrival_max_rise]}]
    set chain {}
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    while {$driver ne "" && [string match clock_branch* [$driver getName]]} {
      lappend chain $driver
      set input_net [[$driver findITerm A] getNet]
      set driver ""
      foreach other [$input_net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    puts [format "%s/%s: %.3f ns ahead, branch of %d buffers" [$inst getName] [[$iterm getMTerm] getName] $advance [llength $chain]]
    if {$advance >= $::env(SRAM_ADVANCE_MIN_NS)} {
      continue
    }
    foreach buffer $chain {
      if {[[$buffer getMaster] getName] ne "sg13g2_buf_16"} {
        replace_cell [sta::find_instance [string map {\\ {}} [$buffer getName]]] $strong
        incr sized
      }
    }
    puts [format "  now %.3f ns ahead" [expr {$median - [get_property $pin arrival_max_rise]}]]
  }
}
puts "clock pass: $sized branch buffers sized up to buf_16"
# A size change outside the resizer leaves its parasitics stale (EST-0104),
# so they are loaded again; the wires of the sized buffers are unchanged.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHIP_DIR)/${in_stage}_$corner.spef
}

# Electrical limits
# The release 1.2 record run's sign-off found two SRAM BIST read enables
# over their slew limit (a buf_1 driving 300 um to a buffer and the pin,
# 1.68 ns at slow) and one register output at 319 fF. The shift and
# weak-driver passes that come after the functional pass repair none of
# them, so this stage repairs them as the functional pass does.
repair_design -slew_margin 20 -cap_margin 20
upsize_slew_drivers $reports/${out_stage}_slew.txt
split_long_nets $reports/${out_stage}_split.txt $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
finish_eco_pass
