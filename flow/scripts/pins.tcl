source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_2_macros

# the level's pin plan: groups of ports, each spread over a stretch of one edge
foreach group $pin_plan {
  lassign $group specs edge layer from to
  place_edge_pins [ports_matching $specs] $edge $from $to $layer
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

save_stage 2_3_pins
