source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $level_dir/grid.tcl
pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_5_grid
