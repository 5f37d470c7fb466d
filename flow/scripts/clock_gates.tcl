# The tree builder clocks a gate's registers 50 to 150 ps ahead of the free registers, which costs the gate's enable
# path as much and brings hold misses between the two groups. Each gate therefore gets clock buffers in front of its
# clock pin, one a round, until its registers' mean arrival is within half a buffer of the free registers' mean.

proc register_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

# the clock gate that a register's clock comes through, or "" for a free register
proc gate_of_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set groups [dict create]
foreach iterm [register_clock_pins] {
  if {[$iterm getNet] eq "NULL"} continue
  set gate [gate_of_register $iterm]
  dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $iterm
}
if {![dict exists $groups ""]} {
  error "clock gates: no free registers to align to"
}

set added 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set free 0.0
  foreach iterm [dict get $groups ""] {
    set free [expr {$free + [pin_arrival $iterm]}]
  }
  set free [expr {$free / [llength [dict get $groups ""]]}]
  set late 0
  dict for {name pins} $groups {
    if {$name eq ""} continue
    set mean 0.0
    foreach iterm $pins {
      set mean [expr {$mean + [pin_arrival $iterm]}]
    }
    set mean [expr {$mean / [llength $pins]}]
    if {$free - $mean < 12.0} continue
    incr late

    # one buffer between the gate's clock pin and its tree net, placed on the gate
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set tree_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $gate_buffer "clock_gate_delay_$added"]
    set net [odb::dbNet_create $block "clock_gate_delay_net_$added"]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts [format "clock gates: round %d, free registers at %.1f ps, %d gates early" $round $free $late]
  if {$late == 0} break
}
puts "clock gates: $added delay buffers in front of clock gates"
global_connect
