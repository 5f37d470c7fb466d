source $::env(PSE_ROOT)/flow/scripts/common.tcl

# Routed timing at both corners with extracted parasitics. The repair that belongs here is not run: after
# repair_timing and an incremental global route, detailed_route on the routed tile rerouted every net and ended its
# first pass with 1.1 million violations, so the misses found here are left for closure.
# The stage's database is the routed one as it stands: extract_parasitics drops the router's patches, and a
# database saved after it broke corner spacing and via enclosure on M2 to M5 in the tile (12,000 markers).
set ::clock_tree_built 1
file copy -force $stage_dir/5_2_route.odb $stage_dir/5_3_eco.odb
load_stage 5_2_route both
set reports $::env(PSE_BUILD)/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/routed.spef
}
report_stage_timing "routed" 1
report_corner_slack "routed"
report_clock_skew -setup
report_clock_skew -hold
report_design_area
