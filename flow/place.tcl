# Placement of ossining_chip with scan chains stitched by location

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/units.tcl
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

# Global placement
# Routing takes about a tenth of the tracks here, so the placer packs the
# logic for short wires and leaves routability mode off.
set place_density 0.70
global_placement -density $place_density -timing_driven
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
