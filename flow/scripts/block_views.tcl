# The final database of a level with hardened blocks, read from its DEF with the blocks' own LEF views in place of
# the router's copies. Run from final.tcl.
set platform $::env(PSE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PSE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $::env(PSE_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef [concat $::env(PSE_BLOCK_VIEW_LEFS)] {
  read_lef $lef
}
read_def $::env(PSE_BUILD)/final.def
set block [ord::get_db_block]
# every block instance must now stand on the block's own view
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set lib [[$master getLib] getName]
    puts "block [$inst getName]: [$master getName] from $lib"
  }
}
write_db $::env(PSE_BUILD)/final.odb
