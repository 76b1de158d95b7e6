# Floorplan of ossining_chip

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/units.tcl
read_kit_lefs
read_verilog $::env(CHIP_DIR)/synth.v
link_design ossining_chip
set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis buffers
remove_buffers
file mkdir $::env(CHIP_DIR)/reports
write_cells_by_unit $block $::env(CHIP_DIR)/reports/synth_cells.txt

# Scan flops replace the plain ones before the grid is built, because
# replacing cells after pdngen has crashed on this kit
scan_replace $block [$block findNet u_core/scan_enable]

# Core outline
# The outline was fixed at RTL freeze: a square core of 2,298.24 um, which
# the frozen netlist filled to 53% with cells and macros. The side is a
# multiple of 30.24 um, which is whole sites (0.48 um) and whole rows
# (3.78 um), and the core origin sits on both grids too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE - CORE_TIEHIGH - CORE_TIELOW { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_side 2298.24
if {[info exists ::env(CORE_SIDE)]} {
  set core_side $::env(CORE_SIDE)
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core side %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

# The ring takes 320 um at each edge (70 um seal ring offset, 70 um bond
# pad, 180 um pad cell), and 42.88 um more leave room for the core ring.
set core_margin 362.88
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal2 to Metal5, under the TopMetal grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pad ring
# Pad rails join by abutment, so their nets are named before the ring closes
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# West and east run from south to north, south and north from west to east
set pads_west {
  u_pad_fe_valid u_pad_fe_throttle
  u_pad_fe_data_0 u_pad_fe_data_1 u_pad_fe_data_2 u_pad_fe_data_3
  u_pad_fe_data_4 u_pad_fe_data_5 u_pad_fe_data_6 u_pad_fe_data_7
  u_pad_iovdd_west u_pad_vdd_west u_pad_vss_west u_pad_iovss_west
  u_pad_fe_data_8 u_pad_fe_data_9 u_pad_fe_data_10 u_pad_fe_data_11
  u_pad_fe_data_12 u_pad_fe_data_13 u_pad_fe_data_14 u_pad_fe_data_15
}
set pads_east {
  u_pad_be_valid u_pad_be_throttle
  u_pad_be_data_0 u_pad_be_data_1 u_pad_be_data_2 u_pad_be_data_3
  u_pad_be_data_4 u_pad_be_data_5 u_pad_be_data_6 u_pad_be_data_7
  u_pad_iovdd_east u_pad_vdd_east u_pad_vss_east u_pad_iovss_east
  u_pad_be_data_8 u_pad_be_data_9 u_pad_be_data_10 u_pad_be_data_11
  u_pad_be_data_12 u_pad_be_data_13 u_pad_be_data_14 u_pad_be_data_15
}
set pads_south {
  u_pad_sp_valid u_pad_sp_throttle
  u_pad_sp_data_0 u_pad_sp_data_1 u_pad_sp_data_2 u_pad_sp_data_3
  u_pad_sp_data_4 u_pad_sp_data_5 u_pad_sp_data_6 u_pad_sp_data_7
  u_pad_iovdd_south u_pad_vdd_south u_pad_vss_south u_pad_iovss_south
  u_pad_sp_data_8 u_pad_sp_data_9 u_pad_sp_data_10 u_pad_sp_data_11
  u_pad_sp_data_12 u_pad_sp_data_13 u_pad_sp_data_14 u_pad_sp_data_15
}
set pads_north {
  u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_clk_core
  u_pad_vdd_north u_pad_vss_north u_pad_clk_io u_pad_rst_n u_pad_test_mode
}

# Every pad of the netlist must be on exactly one side
set listed [lsort [concat $pads_west $pads_east $pads_south $pads_north]]
set found {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend found [$inst getName]
  }
}
if {$listed ne [lsort $found]} {
  error "pad lists and netlist differ: [llength $listed] listed, [llength $found] in the netlist"
}

place_pads -row IO_WEST $pads_west
place_pads -row IO_EAST $pads_east
place_pads -row IO_SOUTH $pads_south
place_pads -row IO_NORTH $pads_north
place_corners sg13g2_Corner

# Fillers also keep supply pads from abutting
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# Pad side lists for the pinout
set side_file [open $::env(CHIP_DIR)/pad_sides.txt w]
foreach side {west east south north} {
  puts $side_file "$side [set pads_$side]"
}
close $side_file

# Macros
# Banks stand in two columns along the west and east edges of the upper
# core, quarter 0 at the top. Pins are on the bottom edge, so banks stay
# unrotated and the east column is mirrored. Each bank has a channel below
# it for its port registers: a 40 um halo on both sides and 40 um of rows.
# Below the last bank the channel is twice as wide, since the bank writer
# and the FIFO's read side share it.
set halo 40.0
set channel 40.0
set writer_channel 80.0
set cx [expr {$core_margin}]
set cy [expr {$core_margin}]
set top [expr {$core_margin + $core_side}]
set right [expr {$core_margin + $core_side}]

proc macro_at {name x y orient} {
  global block core_margin core_side
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not in the netlist"
  }
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]

  # Sites in x and rows in y, inside the core
  set x_max [expr {0.48 * floor(($core_margin + $core_side - $width) / 0.48)}]
  set y_max [expr {$core_margin + 3.78 * floor(($core_side - $height) / 3.78)}]
  set x [expr {min($x_max, max($core_margin, 0.48 * round($x / 0.48)))}]
  set y [expr {min($y_max, max($core_margin, $core_margin + 3.78 * round(($y - $core_margin) / 3.78)))}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  return $inst
}

set bank_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_pitch [expr {$bank_height + 2 * $halo + $channel}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set y [expr {$top - $bank_height - $quarter * $bank_pitch}]
  macro_at u_core/u_bank_front_$quarter/u_macro $cx $y R0
  macro_at u_core/u_bank_back_$quarter/u_macro [expr {$right - $bank_width}] $y MY
}
set bank_bottom [expr {$top - 4 * $bank_pitch + 2 * $halo + $channel}]

# Input FIFOs below the bank columns with pins up toward the writers, and
# the point FIFO at the south centre with pins up toward the collector
set placed_fifos {}
foreach {pattern side} {*u_front_port* west *u_back_port* east *u_point_fifo* south} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set y [expr {$bank_bottom - 2 * $halo - $writer_channel - $height}]
    switch $side {
      west { macro_at [$inst getName] $cx $y MX }
      east { macro_at [$inst getName] [expr {$right - $width}] $y R180 }
      south { macro_at [$inst getName] [expr {$cx + ($core_side - $width) / 2}] $cy MX }
    }
    lappend placed_fifos [$inst getName]
  }
}

# Every macro must have a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Tie cells, one for each load
# The IDCODE version ties keep their names, since a metal-only change of the
# version reconnects exactly those cells. They are dont_touch only here,
# because global_connect passes over dont_touch cells.
set version_ties [get_cells u_core/u_jtag_tap/u_version_tie_*]
set_dont_touch $version_ties
set tie_separation 0
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
unset_dont_touch $version_ties

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

write_db $::env(CHIP_DIR)/floorplan.odb
