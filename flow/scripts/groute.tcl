source $::env(PSE_ROOT)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 4_2_repair both

set reports $::env(PSE_BUILD)/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $extra_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level's own settings of this stage may cut the overflow passes short (50 by default) and leave the rest to the
# detailed router, or leave the repair below to the stage before.
set congestion_iterations 50
set repair_at_global_route 1
if {[file exists $level_dir/groute.tcl]} {
  source $level_dir/groute.tcl
}

# A level may also take the clock nets' non-default rules off. Where congestion stays, global_route drops them one
# net at a time and reruns its overflow passes after each, which at the top took longer than the passes themselves.
if {[info exists clock_rules_off] && $clock_rules_off} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -congestion_iterations $congestion_iterations \
  -verbose

estimate_parasitics -global_routing
report_stage_timing "global route, before repair" 1

# repair with global-route parasitics; the placer's moves are routed again incrementally
if {$repair_at_global_route} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing "global route, after repair" 1
report_corner_slack "global route, after repair"
report_design_area
global_connect
check_supplies
save_stage 5_1_grt
