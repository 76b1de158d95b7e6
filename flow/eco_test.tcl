# Electrical pass of the test nets on the routed chip, a stage of its own
# after the final paths pass (ECO_IN to ECO_OUT, make's eco_test stage)
set mode shift
source $::env(FLOW_DIR)/eco_session.tcl

# Repair
# Shift is the only mode that leaves the scan enable free, so every other
# pass sees its tree as a constant and leaves it alone. On revision 4's
# first build two buf_1 of that tree drove 302 and 332 fF after routing,
# over their 300 fF limit. The pass repairs slew and capacitance with the
# shift constraints as the functional pass does with its own, then hold.
repair_design -slew_margin 20 -cap_margin 20
upsize_slew_drivers $reports/${out_stage}_slew.txt
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
finish_eco_pass
