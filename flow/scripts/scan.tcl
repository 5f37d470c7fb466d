source $::env(PSE_ROOT)/flow/scripts/common.tcl
load_stage 2_5_grid

# Every flop with a scan twin becomes one (DFFHQNxN to SDFHxN, same threshold voltage). The reset synchronizers'
# flops have an asynchronous reset and no scan twin, so they stay out of the chains. odb swaps masters only between
# cells with the same pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[string match {D[FHL][FL]*} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies

puts "scan: $swapped flops swapped to scan flops"
puts "scan: [llength $kept] sequential cells without a scan twin"
foreach name $kept {
  puts "  $name"
}

save_stage 2_6_scan
