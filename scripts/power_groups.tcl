# Power by group and unit from the inputs of a sign-off power run

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/units.tcl
set start [clock seconds]

proc fail {message} {
  puts "Error: power_groups: $message"
  exit 1
}

proc step {message} {
  puts [format "power_groups: %4d s  %s" [expr {[clock seconds] - $::start}] $message]
}

proc require_file {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Inputs of the sign-off power run
# The run's own script names its Liberty files, database, parasitics and
# activity. Paths inside the run folder where it was written are taken from
# the folder given here, so that a copied run reads its own files.
set run_dir $project_dir/build/signoff/ossining_chip
if {[info exists ::env(SIGNOFF_RUN)]} {
  set run_dir $::env(SIGNOFF_RUN)
}
set run_dir [file normalize $run_dir]
set power_script $run_dir/power/power.tcl
require_file $power_script "sign-off power script"
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set script_file [open $power_script]
set script_text [read $script_file]
close $script_file
foreach line [split $script_text "\n"] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
    $reader eval $line
  }
}
foreach name {libs odb spef annotate here} {
  if {![$reader eval [list info exists ::so::$name]]} {
    fail "$power_script does not set ::so::$name"
  }
  set input($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
set written_dir [file dirname $input(here)]
foreach name {libs odb spef annotate} {
  set input($name) [lmap path $input($name) {
    if {[string first $written_dir/ $path] == 0} {
      set path $run_dir/[string range $path [string length $written_dir/] end]
    }
    set path
  }]
}
foreach library $input(libs) {
  require_file $library Liberty
}
require_file $input(odb) database
require_file $input(spef) parasitics
require_file $input(annotate) activity
set ports_sdc $run_dir/power/ports.sdc
require_file $ports_sdc "port constraints"
set mode_sdc $run_dir/power/mode.sdc
require_file $mode_sdc "mode constraints"
if {![string match *typ* [file tail $input(spef)]]} {
  fail "parasitics $input(spef) are not of the typical corner"
}

set out_dir $project_dir/build/power_groups
if {[info exists ::env(POWER_GROUPS_DIR)]} {
  set out_dir $::env(POWER_GROUPS_DIR)
}
set out_dir [file normalize $out_dir]
file mkdir $out_dir
foreach table {session.txt instances.tsv registers.tsv clock_tree.tsv} {
  file delete -force $out_dir/$table
}

# Design, parasitics and activity as the sign-off power run read them
foreach library $input(libs) {
  read_liberty $library
}
read_db $input(odb)
set spef_header [open $input(spef)]
set divider ""
while {[gets $spef_header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef_header
if {$divider eq ""} {
  fail "$input(spef) has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $input(spef)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $input(annotate)
step "read [file tail $input(odb)], [file tail $input(spef)] and [file tail $input(annotate)]"

# Master type of every instance
set block [ord::get_db_block]
set master_type [dict create]
foreach db_inst [$block getInsts] {
  dict set master_type [string map {\\ {}} [$db_inst getName]] [[$db_inst getMaster] getType]
}

# Power as annotated
# Every connected pin of a cell with a Liberty model must carry the
# workload's activity, since a pin left to the default would change the power.
set scene [sta::cmd_scene]
set leaf_instances [sta::network_leaf_instances]
set instance_power [dict create]
set unannotated {}
set pin_count 0
foreach inst $leaf_instances {
  set name [plain $inst]
  set model [expr {[$inst liberty_cell] ne "NULL"}]
  set figures [lrange [sta::instance_power $inst $scene] 0 2]
  dict set instance_power $name [list [get_property $inst ref_name] {*}$figures $model]
  if {!$model} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [plain $pin]
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] of $pin_count pins carry no activity from $input(annotate),\
    first [lrange $unannotated 0 4]"
}
step "power of [llength $leaf_instances] instances, $pin_count pins annotated"

# Register clock pins
# Every register pin but its clock is set to no transitions, with its duty
# kept so that the state-dependent tables weigh as before. What internal
# power remains is drawn by the clock pin alone.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [plain $pin] 1
}
set registers [all_registers -cells]
set still_pins {}
set register_activity [dict create]
foreach inst $registers {
  set name [plain $inst]
  set clock_rate ""
  set output_rate ""
  set output_net ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    lassign [get_property $pin activity] rate duty
    if {[dict exists $clock_pins [plain $pin]]} {
      set clock_rate $rate
      continue
    }
    if {[get_property $pin direction] eq "output" && ($output_rate eq "" || [get_property $pin lib_pin_name] eq "Q")} {
      set output_rate $rate
      set net [$pin net]
      set output_net [expr {$net eq "NULL" ? "" : [plain $net]}]
    }
    lappend still_pins $pin $duty
  }
  if {$clock_rate eq "" || $output_rate eq ""} {
    fail "register $name has no clock pin or no output"
  }
  dict set register_activity $name [list $clock_rate $output_rate $output_net]
}

# Each setting invalidates the activities, so they are read above and set here.
foreach {pin duty} $still_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power [dict create]
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] internal switching
  set name [plain $inst]
  if {$switching != 0.0} {
    fail "register $name still switches $switching W with its data pins still"
  }
  dict set clock_pin_power $name $internal
}
step "clock-pin power of [llength $registers] registers"

# Clock networks of the mode that the workload runs in
# Only the mode's clocks and case analysis are read, and only now, since a
# clock on a pin replaces its annotated activity in the power figures above.
set constraints [open $mode_sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^(create_clock|create_generated_clock|set_case_analysis) } $line]} {
    eval $line
  }
}
close $constraints
if {[llength [all_clocks]] == 0} {
  fail "$mode_sdc defines no clock"
}

# Cells whose output the timer takes for a clock
# The sign-off power run reads the SRAM read arcs as combinational, so the
# timer's clocks also run on through the read data. The trace below stops
# at the macros and keeps only the cells that the clock pads reach.
set clocked_outputs [dict create]
foreach inst $leaf_instances {
  set name [plain $inst]
  set type [dict get $master_type $name]
  if {![lindex [dict get $instance_power $name] 4] || [dict exists $clock_pin_power $name]
      || $type eq "BLOCK" || [string match PAD* $type]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict set clocked_outputs $name [join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] +]
      break
    }
  }
}

proc db_name {db_inst} {
  string map {\\ {}} [$db_inst getName]
}

# Trace from the clock ports
# Each reached cell notes the tree cell that drives it (none for the pad)
# and the units of the register clock pins and SRAM pins that it drives.
# Bond pads have no Liberty model and are passed over.
set clock_cells [dict create]
set parents [dict create]
set children [dict create]
set direct_sinks [dict create]
set clock_fed [dict create]
set traced [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no port net in the database"
    }
    lappend queue [list [$bterm getNet] ""]
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set db_inst [$iterm getInst]
    set name [db_name $db_inst]
    set type [dict get $master_type $name]
    if {![lindex [dict get $instance_power $name] 4]} {
      continue
    }
    if {[dict exists $clock_pin_power $name]} {
      if {[dict exists $clock_pins $name/[[$iterm getMTerm] getName]]} {
        dict lappend direct_sinks $driver [unit_of $name]
      } else {
        dict set clock_fed $name 1
      }
      continue
    }
    if {$type eq "BLOCK"} {
      dict lappend direct_sinks $driver [unit_of $name]
      continue
    }
    set pad [string match PAD* $type]
    if {!$pad && ![dict exists $clocked_outputs $name]} {
      dict set clock_fed $name 1
      continue
    }
    if {!$pad && $driver ne ""} {
      dict lappend parents $name $driver
      dict lappend children $driver $name
    }
    if {[dict exists $traced $name]} {
      continue
    }
    dict set traced $name 1
    if {!$pad} {
      dict set clock_cells $name [dict get $clocked_outputs $name]
    }
    foreach output [$db_inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$pad ? "" : $name}]]
      }
    }
  }
}
set unreached [expr {[dict size $clocked_outputs] - [dict size $clock_cells]}]
step "[dict size $clock_cells] cells on the clock networks, $unreached clocked by the timer but not reached\
  from a clock port, [dict size $clock_fed] other cells on a clock net"

# Sinks and levels of the tree cells
# A dummy load drives nothing, so it is weighed by the sinks of the cell
# that drives it. Level 1 is driven by the clock pad.
set sinks [dict create]
set levels [dict create]

proc sinks_of {name} {
  if {![dict exists $::sinks $name]} {
    set counts [dict create]
    if {[dict exists $::direct_sinks $name]} {
      foreach unit [dict get $::direct_sinks $name] {
        dict incr counts $unit
      }
    }
    if {[dict exists $::children $name]} {
      foreach child [dict get $::children $name] {
        dict for {unit count} [sinks_of $child] {
          dict incr counts $unit $count
        }
      }
    }
    dict set ::sinks $name $counts
  }
  return [dict get $::sinks $name]
}

proc parents_of {name} {
  expr {[dict exists $::parents $name] ? [dict get $::parents $name] : {}}
}

proc level_of {name} {
  if {![dict exists $::levels $name]} {
    set level 1
    foreach parent [parents_of $name] {
      set level [expr {max($level, [level_of $parent] + 1)}]
    }
    dict set ::levels $name $level
  }
  return [dict get $::levels $name]
}

set clock_rows {}
dict for {name clock} $clock_cells {
  set weights [sinks_of $name]
  set ancestor $name
  while {[dict size $weights] == 0 && [llength [parents_of $ancestor]] > 0} {
    set ancestor [lindex [parents_of $ancestor] 0]
    set weights [sinks_of $ancestor]
  }
  set weight_text [join [lmap {unit count} $weights {format %s:%d $unit $count}] ";"]
  set direct [expr {[dict exists $direct_sinks $name] ? [llength [dict get $direct_sinks $name]] : 0}]
  lappend clock_rows [join [list $name [lindex [dict get $instance_power $name] 0] $clock [level_of $name] $direct \
    [tcl::mathop::+ 0 {*}[dict values [sinks_of $name]]] $weight_text] \t]
}
step "clock tree traced"

# Tables for power_groups.py
set out [open $out_dir/instances.tsv.part w]
puts $out [join {instance cell group unit internal_w switching_w leakage_w clock_pin_internal_w} \t]
dict for {name entry} $instance_power {
  lassign $entry cell internal switching leakage model
  set type [dict get $master_type $name]
  set clock_pin ""
  if {[dict exists $clock_pin_power $name]} {
    set group register
    set clock_pin [dict get $clock_pin_power $name]
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[string match sg13g2_IOPad* $cell]} {
    set group pad
  } elseif {$type eq "BLOCK"} {
    set group macro
  } elseif {[dict exists $clock_fed $name]} {
    set group clock_fed
  } elseif {!$model} {
    set group no_model
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    set group fill
  } elseif {[string match CORE* $type]} {
    set group combinational
  } else {
    set group other:$type
  }
  puts $out [join [list $name $cell $group [unit_of $name] $internal $switching $leakage $clock_pin] \t]
}
close $out

set out [open $out_dir/registers.tsv.part w]
puts $out [join {instance cell unit output_net clock_rate output_rate} \t]
dict for {name entry} $register_activity {
  lassign $entry clock_rate output_rate output_net
  set cell [lindex [dict get $instance_power $name] 0]
  puts $out [join [list $name $cell [unit_of $name] $output_net $clock_rate $output_rate] \t]
}
close $out

set out [open $out_dir/clock_tree.tsv.part w]
puts $out [join {instance cell clock level direct_sinks sinks weights} \t]
puts $out [join $clock_rows \n]
close $out

set out [open $out_dir/session.txt.part w]
puts $out "run $run_dir"
puts $out "database $input(odb)"
puts $out "parasitics $input(spef)"
puts $out "activity $input(annotate)"
puts $out "instances [dict size $instance_power]"
puts $out "registers [dict size $register_activity]"
puts $out "clock_cells [dict size $clock_cells]"
puts $out "annotated_pins $pin_count"
close $out
foreach table {instances.tsv registers.tsv clock_tree.tsv session.txt} {
  file rename -force $out_dir/$table.part $out_dir/$table
}
step "tables written to $out_dir"
