source $::env(PSE_ROOT)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set reports $::env(PSE_BUILD)/reports
file mkdir $reports

# a level's own routing settings, if it has any
if {[file exists $level_dir/route.tcl]} {
  source $level_dir/route.tcl
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# the kit's technology view holds no antenna rules; the check is run for the record
check_antennas -verbose
if {![design_is_routed]} {
  error "some nets are not routed"
}
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [read [open $reports/route_drc.rpt]]]]
}
puts "detailed route: $violations violations left"
report_design_area
save_stage 5_2_route
