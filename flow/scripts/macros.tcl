source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_1_floorplan

source $level_dir/macros.tcl
check_macros

save_stage 2_2_macros
