# Power estimate of a stage database on the sign-off workload's activity

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_sdc $::env(SDC_PATH)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Activity of the workload run
# Pins that the stage database shares with the signed-off netlist take its
# activity; the clock network takes its clocks' own, the rest is propagated.
if {![file exists $::env(ACTIVITY)]} {
  error "no activity file $::env(ACTIVITY)"
}
namespace eval ::so {}
source $::env(ACTIVITY)

# A stage whose registers the activity does not name would be estimated on
# default activity, so nine in ten register outputs must be annotated.
set register_outputs [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set annotated 0
foreach pin $register_outputs {
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
puts "activity: $annotated of [llength $register_outputs] register outputs annotated"
if {$annotated < 0.9 * [llength $register_outputs]} {
  error "the activity file names too few of this database's registers"
}

# Groups
set groups {clock 0.0 register 0.0 logic 0.0 sram 0.0 pad 0.0}
set clock_masters {}
set clock_power {}
set counts {clock 0 register 0 logic 0 sram 0 pad 0}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match sg13g2_IOPad* $master] || [string match *bondpad* $master]} {
    set group pad
  } elseif {[string match RM_IHPSG13* $master]} {
    set group sram
  } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
    set group register
  } else {
    set group logic
    set output_net NULL
    if {$db_inst ne "NULL"} {
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output_net [$iterm getNet]
        }
      }
    }
    if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK" || [string match *gcp* $master]} {
      set group clock
      dict incr clock_masters $master
      if {![dict exists $clock_power $master]} {
        dict set clock_power $master 0.0
      }
      dict set clock_power $master [expr {[dict get $clock_power $master] + $power}]
    }
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
  dict incr counts $group
}
set total 0.0
puts "power estimate of $::env(ODB)"
foreach group {clock register logic sram pad} {
  puts [format "%-10s %7d cells %8.2f mW" $group [dict get $counts $group] [expr {[dict get $groups $group] * 1e3}]]
  set total [expr {$total + [dict get $groups $group]}]
}
puts [format "%-10s %13s %8.2f mW" total "" [expr {$total * 1e3}]]
puts "clock network by master"
foreach master [lsort [dict keys $clock_masters]] {
  puts [format "  %-20s %6d %8.2f mW" $master [dict get $clock_masters $master] [expr {[dict get $clock_power $master] * 1e3}]]
}
