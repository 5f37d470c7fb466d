source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_6_scan

buffer_ports

# a level may give its units regions for global placement
set regions_script $level_dir/regions.tcl
if {[file exists $regions_script]} {
  source $regions_script
}

global_placement -timing_driven -routability_driven -skip_io -density $place_density

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(PSE_ROOT)/flow/scripts/scan_stitch.tcl

# electrical repair, then a first setup repair at the slow corner; hold waits for the clock tree
# Functional constraints hold scan_en by case analysis, which hides its slew from repair: without a tree, its 4,775
# loads in the tile saw a 210 ns slew at sign-off.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
global_connect

check_constrained
check_macros
check_supplies

report_stage_timing "global placement, slow corner"
save_stage 3_place
