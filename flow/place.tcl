# Placement of ossining_chip with scan chains stitched by location

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/units.tcl
source $::env(FLOW_DIR)/bank_ports.tcl
read_db $::env(CHIP_DIR)/floorplan.odb
set block [ord::get_db_block]

# Constraints, with the messages kept for the checks
utl::teeStringBegin
read_sdc $::env(SDC_PATH)
set sdc_log [utl::teeStringEnd]

# On-chip variation and wire estimates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
source $platform_dir/setRC.tcl

# Pads, unused clock gates and latches are kept away from the resizer
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dllrq_1}]

# Bank port registers
# Each SRAM's port registers and BIST comparator go to the rows beside its
# pins, ahead of the placer, and stay there while it places the rest.
lassign [place_bank_ports $block 24.0 160.0] bank_registers bank_report
set report_file [open $::env(CHIP_DIR)/reports/place_bank_ports.txt w]
puts $report_file [format "%-44s %9s %12s %12s" macro registers "max um" "median um"]
foreach entry $bank_report {
  puts $report_file [format "%-44s %9d %12.1f %12.1f" {*}$entry]
}
close $report_file

# Lane fences
# Each lane is placed in an exclusive fence of its own (flow/units.tcl). The
# local utilization is the lane's cells over the fence's rows.
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_boxes [lane_fences $block]
set fence_report {}
for {set lane 0} {$lane < [llength $lane_boxes]} {incr lane} {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {[lindex [split [unit_of [$inst getName]] /] 0] eq "g_lane\[$lane\].u_lane"} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set box [lindex $lane_boxes $lane]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $members {
    $group addInst $inst
  }
  lassign [box_utilization $block $box] cell_area row_area
  lappend fence_report [list $lane {*}[lmap value $box {expr {$value / double($dbu)}}] [expr {$row_area / 1e6}] \
    [expr {100.0 * $member_area / $row_area}]]
  puts [format "place: lane %d, %d cells in a fence of %.0f x %.0f um, %.1f%% of its rows" $lane [llength $members] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
    [expr {100.0 * $member_area / $row_area}]]
}

# Bank column channels
# Only Metal5 crosses a bank, and it runs across, so a net between two
# channels of one column must leave by a bank's end. The rows in the gaps
# of each bank column, from the cluster FIFO up, are taken out for global
# placement, so that the placer puts nothing there but the port registers
# already fixed in them, and every channel net runs along its channel to
# the centre. Placement blockages would do the same, but the placer then
# takes their area from every fence as well.
set columns {}
foreach pattern {*u_bank_front_* *u_bank_back_*} fifo_pattern {*u_front_port* *u_back_port*} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"
        && ([string match $pattern [$inst getName]] || [string match $fifo_pattern [$inst getName]])} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  lappend columns [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] [lindex $boxes 0 1] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] [lindex $boxes end 0]]
}

# A row that runs on into the centre keeps its parts outside the columns
set channel_rows {}
set partial_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set gaps {}
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend gaps [list $x0 $x1]
    }
  }
  if {[llength $gaps] == 0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set count [$row getSiteCount]
  set pitch [$row getSpacing]
  lappend channel_rows [list $name $site $origin_x $origin_y $orient [$row getDirection] $count $pitch]
  odb::dbRow_destroy $row

  set first 0
  set part 0
  foreach gap [concat [lsort -integer -index 0 $gaps] [list [list [expr {$origin_x + $count * $pitch}] 0]]] {
    lassign $gap x0 x1
    set last [expr {min($count, ($x0 - $origin_x) / $pitch)}]
    if {$last > $first} {
      lappend partial_rows [odb::dbRow_create $block ${name}_part[incr part] $site \
        [expr {$origin_x + $first * $pitch}] $origin_y $orient HORIZONTAL [expr {$last - $first}] $pitch]
    }
    set first [expr {max($first, ($x1 - $origin_x + $pitch - 1) / $pitch)}]
  }
}
puts "place: [llength $channel_rows] channel rows held out of global placement"

# Global placement
# The logic fills the rows between and below the banks. The target density
# is the cells' share of the row area with a fifth added for the clock
# trees, repair and scan, so that nothing packs into the centre.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set place_density [expr {min(0.70, 1.2 * $cell_area / $row_area + 0.02)}]
puts [format "place: cells %.0f um2 in %.0f um2 of rows, density %.2f" \
  [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] $place_density]
global_placement -density $place_density -timing_driven
foreach inst $bank_registers {
  $inst setPlacementStatus PLACED
}

foreach row $partial_rows {
  odb::dbRow_destroy $row
}
foreach row $channel_rows {
  odb::dbRow_create $block {*}$row
}

# The fences end with global placement. Repair buffers join no group, and
# the legalizer would push every buffer that timing repair put inside a
# fence out of it, hundreds of microns away and very slowly.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
write_db $::env(CHIP_DIR)/global_placed.odb

# Scan chains in placement order
scan_stitch $block \
  {u_pad_fe_data_0 u_pad_fe_data_1 u_pad_fe_data_2 u_pad_fe_data_3 u_pad_be_data_0 u_pad_be_data_1 u_pad_be_data_2 u_pad_be_data_3} \
  {u_pad_sp_data_0 u_pad_sp_data_1 u_pad_sp_data_2 u_pad_sp_data_3 u_pad_sp_data_4 u_pad_sp_data_5 u_pad_sp_data_6 u_pad_sp_data_7} \
  u_pad_test_mode $::env(CHIP_DIR)/scan_chains.txt

# Spare cells
# Groups of spare gates and a scan flop stand on a grid over the rows, so
# that a later fix can be made in metal only. A group every 170 um gives
# about 1% of the cells. The groups come after the chains are stitched and
# stay off them. Every input is tied low, the flop's clock and reset too,
# so that it never toggles and stays off the clock tree, and every output
# is left open.
set spare_masters {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 mux2_1 buf_4 sdfrbp_1}
set spare_pitch [expr {round(170.0 * $dbu)}]
set spare_margin [expr {round(20.0 * $dbu)}]
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set spare_groups 0
set spare_fixed {}
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
  for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
    set spare_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] + $spare_margin && $x < [$box xMax] - $spare_margin} {
        set spare_row $row
        break
      }
    }
    if {$spare_row eq ""} {
      continue
    }
    set box [$spare_row getBBox]
    set site [[$spare_row getSite] getWidth]
    set origin_x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
    set prefix spare_[incr spare_groups]
    set counts {}
    set group {}
    foreach name $spare_masters {
      set kind [lindex [split $name _] 0]
      dict incr counts $kind
      lappend group [odb::dbInst_create $block [$db findMaster sg13g2_$name] ${prefix}_${kind}_[dict get $counts $kind]]
    }

    # The kit's fanout limit of 8 holds on the tie nets too
    set tie_nets {}
    set tie_loads 8
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie_loads == 8} {
          dict incr counts tie
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[dict get $counts tie]]
          lappend group $tie
          # A net named like an instance makes the SPEF's internal nodes
          # (net:1) read as that instance's pins
          lappend tie_nets [odb::dbNet_create $block [$tie getName]_net]
          [$tie findITerm L_LO] connect [lindex $tie_nets end]
          set tie_loads 0
        }
        $iterm connect [lindex $tie_nets end]
        incr tie_loads
      }
    }

    foreach inst $group {
      $inst setLocation $origin_x [$box yMin]
      $inst setPlacementStatus PLACED
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend spare_fixed $inst
      }
    }
    lappend spare_fixed {*}$tie_nets
  }
}
puts "place: $spare_groups spare groups of [llength $spare_masters] cells"
global_connect

# Gates, ties and tie nets are dont_touch, set after global_connect, which
# passes over dont_touch cells. The flop stays free, since a dont_touch flop
# stops the tree builder (ODB-0370).
foreach object $spare_fixed {
  $object setDoNotTouch 1
}

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
set stage place
source $::env(FLOW_DIR)/timing.tcl

# Fence utilization, at global placement (the lane's own cells) and now
# (every cell whose centre is inside)
set report_file [open $::env(CHIP_DIR)/reports/place_fences.txt w]
puts $report_file [format "%-6s %-34s %10s %10s %10s" lane "fence (um)" "rows um2" "global %" "placed %"]
foreach entry $fence_report {
  lassign $entry lane x0 y0 x1 y1 rows global
  lassign [box_utilization $block [lindex $lane_boxes $lane]] cell_area row_area
  puts $report_file [format "%-6d %-34s %10.0f %10.1f %10.1f" $lane [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] \
    $rows $global [expr {100.0 * $cell_area / $row_area}]]
}
close $report_file
puts [exec cat $::env(CHIP_DIR)/reports/place_fences.txt]

# Spare cell list, with the lane fence that holds each cell
set spare_lines {}
set spare_count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set region core
  for {set lane 0} {$lane < [llength $lane_boxes]} {incr lane} {
    lassign [lindex $lane_boxes $lane] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set region lane_$lane
    }
  }
  set master [[$inst getMaster] getName]
  dict incr spare_count "$master $region"
  dict incr spare_count "$master total"
  lappend spare_lines [format "%-22s %-18s %10.2f %10.2f  %s" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region]
}
set masters [lsort -unique [lmap key [dict keys $spare_count] {lindex $key 0}]]
set regions {core lane_0 lane_1 lane_2 total}
set report_file [open $::env(CHIP_DIR)/reports/spare_cells.txt w]
puts $report_file "# Spare cells of the placed chip, written by flow/place.tcl"
puts $report_file [format "# %-16s%s" master [join [lmap region $regions {format %8s $region}] ""]]
foreach master $masters {
  set line [format "# %-16s" $master]
  foreach region $regions {
    append line [format "%8d" [expr {[dict exists $spare_count "$master $region"] ? [dict get $spare_count "$master $region"] : 0}]]
  }
  puts $report_file $line
}
puts $report_file [format "# %-20s %-18s %10s %10s  %s" instance master "x um" "y um" region]
puts $report_file [join [lsort -dictionary $spare_lines] "\n"]
close $report_file
puts [exec grep {^#} $::env(CHIP_DIR)/reports/spare_cells.txt]

write_db $::env(CHIP_DIR)/placed.odb
write_verilog $::env(CHIP_DIR)/placed.v

source $::env(FLOW_DIR)/checks.tcl
