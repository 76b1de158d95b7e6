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
# The lanes sit side by side across the south part of the core, below the
# cluster FIFOs, each in a fence of its own: the outer two in the south-west
# and south-east corners, the middle one above the point FIFO. A strip along
# the south pads stays free for the output registers, and one above the
# point FIFO for the collector.
proc macro_box {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(40.0 * $dbu)}]
set pad_strip [expr {round(60.0 * $dbu)}]
set collector_strip [expr {round(100.0 * $dbu)}]
set west_fifo [macro_box $block *u_front_port*]
set east_fifo [macro_box $block *u_back_port*]
set point_fifo [macro_box $block *u_point_fifo*]
set lane_top [expr {min([$west_fifo yMin], [$east_fifo yMin]) - $halo}]
set middle_top [expr {[$west_fifo yMax]}]
set lane_boxes [list \
  [list [$core xMin] [expr {[$core yMin] + $pad_strip}] [expr {[$point_fifo xMin] - $halo}] $lane_top] \
  [list [expr {[$point_fifo xMin] - $halo}] [expr {[$point_fifo yMax] + $halo + $collector_strip}] \
        [expr {[$point_fifo xMax] + $halo}] $middle_top] \
  [list [expr {[$point_fifo xMax] + $halo}] [expr {[$core yMin] + $pad_strip}] [$core xMax] $lane_top]]
for {set lane 0} {$lane < [llength $lane_boxes]} {incr lane} {
  set members {}
  foreach inst [$block getInsts] {
    if {[lindex [split [unit_of [$inst getName]] /] 0] eq "g_lane\[$lane\].u_lane"} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lindex $lane_boxes $lane]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: lane %d, %d cells in a fence of %.0f x %.0f um" $lane [llength $members] \
    [expr {([lindex $lane_boxes $lane 2] - [lindex $lane_boxes $lane 0]) / double($dbu)}] \
    [expr {([lindex $lane_boxes $lane 3] - [lindex $lane_boxes $lane 1]) / double($dbu)}]]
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
global_connect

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

write_db $::env(CHIP_DIR)/placed.odb
write_verilog $::env(CHIP_DIR)/placed.v

source $::env(FLOW_DIR)/checks.tcl
