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

# KLayout joins a route's short end segments when it reads the DEF and drops a few nm of metal there (five M2 stubs
# in the tile), so the GDS script also draws every wire segment of the database from this list.
set boxes [open $::env(PSE_BUILD)/final.wires w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $boxes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $boxes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PSE_BUILD)/final.v

# A level with hardened blocks was placed and routed with the router's copies of their views (block_lef.tcl). The
# database handed over is read back from the DEF with the blocks' own views, in a session of its own.
if {[llength [concat $::env(PSE_BLOCK_VIEW_LEFS)]]} {
  exec openroad -exit -no_init -no_splash -threads 1 $::env(PSE_ROOT)/flow/scripts/block_views.tcl >@ stdout 2>@ stderr
}
