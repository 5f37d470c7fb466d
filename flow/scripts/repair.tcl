source $::env(PSE_ROOT)/flow/scripts/common.tcl

# The constraints are read again with the tree built, so that port budgets follow the clock's real arrival, and
# timing is repaired at both corners.
set ::clock_tree_built 1
load_stage 4_1_cts both
estimate_parasitics -placement
report_stage_timing "clock tree, before repair" 1

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing "clock tree, after repair" 1
report_corner_slack "clock tree, after repair"
report_clock_skew -setup
report_clock_skew -hold
report_design_area
global_connect
check_supplies
save_stage 4_2_repair
