source $::env(PSE_ROOT)/flow/scripts/common.tcl

# Timing repair on the routed level with extracted parasitics at both corners, then routing of the nets that the
# repair touched. Cells that keep their place and master keep their wires.
set ::clock_tree_built 1
load_stage 5_2_route both
set eco_hold_margin 5
set reports $::env(PSE_BUILD)/reports
file mkdir $reports

proc extract_both {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_both $reports/eco_before.spef
report_stage_timing "routed, before repair" 1
report_corner_slack "routed, before repair"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

# nets on any cell that is new, moved or resized lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
global_connect

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed after the repair"
}

extract_both $reports/eco_after.spef
report_stage_timing "routed, after repair" 1
report_corner_slack "routed, after repair"
report_design_area
check_supplies
save_stage 5_3_eco
