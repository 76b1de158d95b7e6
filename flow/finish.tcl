# Final database, DEF and netlist of the routed chip

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHIP_DIR)/eco_leaf.odb
set block [ord::get_db_block]

# Bond pads with exit metal in place of the kit's
source $::env(FLOW_DIR)/bondpads.tcl

# Sign-off reads these before any extraction, which would drop the router's patches
write_db $::env(CHIP_DIR)/final.odb
write_def $::env(CHIP_DIR)/final.def

# Netlist without fill, for gate-level simulation
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(CHIP_DIR)/final.v

# Port-to-port assigns confuse the LVS port match, so the netlist must have none
set netlist [open $::env(CHIP_DIR)/final.v]
set assigns [regexp -all -line {^\s*assign\s} [read $netlist]]
close $netlist
if {$assigns > 0} {
  error "final.v holds $assigns assign statements"
}
