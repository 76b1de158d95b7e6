# Global-route parasitics, scaled per corner as sign-off scales extraction

# The resizer reads them back from SPEF. A net that it changes then falls
# back to its placement estimate, instead of making the global router
# reroute it and check the whole grid after every buffer.
proc load_route_parasitics {name} {
  set base $::env(CHIP_DIR)/$name
  estimate_parasitics -global_routing -spef_file $base.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open ${base}_$corner.spef]
    set spef [read $in]
    close $in
    if {[regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" spef] != 1} {
      error "${base}_$corner.spef: no *C_UNIT 1 PF line"
    }
    set out [open ${base}_$corner.spef w]
    puts -nonewline $out $spef
    close $out
  }
  unset spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
