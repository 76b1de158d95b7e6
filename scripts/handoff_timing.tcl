# Hand-off timing views of the routed chip at one corner: SPEF and a Liberty model

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Kit views of this corner alone
# With more than one corner loaded, write_timing_model gives every view the
# slow corner's delays, so each corner runs in a session of its own.
switch $corner {
  slow_1p08V_125C {
    set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
    set cap_factor 1.12
  }
  typ_1p20V_25C {
    set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    set sram_corner typ_1p20V_25C
    set cap_factor 1.0
  }
  fast_1p32V_m40C {
    set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
    set cap_factor 0.88
  }
  default {
    error "no kit views for corner $corner"
  }
}
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libs $sram_dir/${sram}_$sram_corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(FINAL_ODB)

# Functional constraints without a driving cell on the clock ports
# write_timing_model counts the clock port's driving cell into every arc,
# so board.tcl's set_driving_cell is applied to the other inputs only.
rename set_driving_cell board_set_driving_cell
proc set_driving_cell {args} {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    lappend data_ports [get_full_name $port]
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_ports} {
      lappend ports $port
    }
  }
  board_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
rename set_driving_cell {}
rename board_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# A name that matches nothing means the constraints do not fit this database
set sdc_warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
if {[llength $sdc_warnings]} {
  error "[llength $sdc_warnings] warnings reading $::env(FUNC_SDC), the first: [lindex $sdc_warnings 0]"
}

# Parasitics
# The kit's rules hold a single nominal model. Sign-off takes the slow
# corner's capacitance 12% above it and the fast corner's 12% below, and the
# views follow it. The database is never written after extraction, which
# would drop the router's patches.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
set spef $out_dir/ossining_chip_$corner.spef
write_spef $spef
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ossining_chip_$corner -cell_name ossining_chip $out_dir/ossining_chip_$corner.lib
