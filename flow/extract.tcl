# Parasitics and timing of a routed database

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/units.tcl
set stage $::env(EXTRACT_STAGE)
read_db $::env(CHIP_DIR)/$stage.odb
set block [ord::get_db_block]

# Extraction re-encodes every routed wire it measures, and the result is no
# longer DRC clean (0 to 30,803 router markers on the scan ECO's database).
# This session therefore never writes the database.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CHIP_DIR)/$stage.spef

# Corner SPEFs
# One extraction at nominal RC serves both corners, with the capacitance
# scaled by 1.12 at slow and 0.88 at fast as sign-off does.
set in [open $::env(CHIP_DIR)/$stage.spef]
set spef [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled] != 1} {
    error "$stage.spef: no *C_UNIT 1 PF line"
  }
  set out [open $::env(CHIP_DIR)/${stage}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
unset spef scaled

# Timing on the extracted parasitics
read_sdc $::env(SDC_PATH)
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHIP_DIR)/${stage}_$corner.spef
}
source $::env(FLOW_DIR)/timing.tcl
