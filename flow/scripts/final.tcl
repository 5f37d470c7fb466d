source $::env(PSE_ROOT)/flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 5_3_eco

# fill, with decaps, in every threshold voltage that the level uses
set fillers {}
foreach vt $::env(PSE_VT) {
  set tag [string range $vt 0 end-2]
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${kind}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Routing blockages (the chip's reserved M7 bands at the top) guided the router only: the layout is handed over
# without them.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_design_area
save_stage 6_final
write_db $::env(PSE_BUILD)/final.odb
write_def $::env(PSE_BUILD)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PSE_BUILD)/final.v
