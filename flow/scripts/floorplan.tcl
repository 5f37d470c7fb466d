source $::env(PSE_ROOT)/flow/scripts/common.tcl

load_netlist

source $level_dir/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the synthesis buffers are dropped; placement buffers again where the wires need it
remove_buffers

report_design_area
save_stage 2_1_floorplan
