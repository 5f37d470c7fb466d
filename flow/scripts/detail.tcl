source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 3_place

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing "detailed placement, slow corner"
report_design_area
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_detail
