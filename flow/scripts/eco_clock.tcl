# Clock edits on the routed database, in the first repair round of eco.tcl, before its repair and with the routed
# parasitics in memory. A level's eco.tcl sources this file and sets eco_gate_late or eco_clock_slew (ps; "" for
# none); flow.mk then hashes this file into the level's eco stage (FLOW_ECO_CLOCK_<level>). The edits run only when
# the routed level misses timing, since eco.tcl runs no round otherwise.
# - A clock gate whose registers' mean arrival at the slow corner is more than eco_gate_late ps after the free
#   registers' mean loses the delay buffer in front of it (clock_gates.tcl and clock_balance.tcl place them on the
#   placement's estimate), where that buffer drives the gate alone and the gate's enable and its registers' data
#   inputs keep eco_gate_slack ps of setup slack, since their capture clock comes earlier by the buffer's delay.
# - A clock buffer that leaves a register's clock pin above eco_clock_slew ps of slew at the slow corner is upsized
#   one step.
# The round's hold repair mends what an earlier launch costs; the round legalizes the upsized buffers and routes
# every touched net again (the nets that fed a removed buffer lose their wires here).

set eco_gate_late ""
set eco_gate_slack 40.0
set eco_clock_slew ""
set eco_clock_upsize {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# register clock pins below a clock net, through buffers and inverters
proc eco_register_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[eco_register_sinks $next]
      }
    }
  }
  return $found
}

proc eco_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [eco_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# setup slack at a pin; a pin without a setup check counts as unconstrained
proc eco_setup_slack {iterm} {
  set slack [get_property [eco_pin $iterm] slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc eco_clock_edits {} {
  global eco_gate_late eco_gate_slack eco_clock_slew eco_clock_upsize
  set block [ord::get_db_block]
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [eco_register_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        lappend gates [list $inst $sinks]
        lappend gated {*}$sinks
      }
    }
  }
  set gated [lsort -unique $gated]
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      if {[$iterm getNet] ne "NULL" && [lsearch -exact -sorted $gated $iterm] < 0} {
        lappend free $iterm
      }
    }
  }
  if {![llength $free]} {
    error "eco clock edits: no free registers"
  }
  set free_mean [eco_mean_arrival $free]
  puts [format "eco clock edits: %d free registers at %.1f ps, %d gates" [llength $free] $free_mean [llength $gates]]

  set removed 0
  set kept_for_slack 0
  if {$eco_gate_late eq ""} {
    set gates {}
  }
  foreach entry $gates {
    lassign $entry gate sinks
    set mean [eco_mean_arrival $sinks]
    if {$mean - $free_mean <= $eco_gate_late} continue
    set clock_pin [$gate findITerm CLK]
    set delay_net [$clock_pin getNet]
    set buffer ""
    foreach iterm [$delay_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![regexp {^(clock_gate_delay|clock_balance)} [$buffer getName]]
        || [llength [$delay_net getITerms]] != 2 || [llength [$delay_net getBTerms]]} continue
    set worst [eco_setup_slack [$gate findITerm ENA]]
    foreach iterm $sinks {
      set data [[$iterm getInst] findITerm D]
      if {$data ne "NULL"} {
        set worst [expr {min($worst, [eco_setup_slack $data])}]
      }
    }
    if {$worst < $eco_gate_slack} {
      incr kept_for_slack
      puts [format "eco clock edits: %s at +%.1f ps keeps its delay buffer (setup slack %.1f ps)" [$gate getName] \
        [expr {$mean - $free_mean}] $worst]
      continue
    }
    set source_net [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $source_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    if {[$source_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$source_net getWire]
    }
    incr removed
  }
  puts "eco clock edits: $removed delay buffers in front of late gates removed, $kept_for_slack kept for setup slack"

  set upsized 0
  set drivers [dict create]
  if {$eco_clock_slew eq ""} {
    puts "eco clock edits: no slew edits at this level"
    return
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    if {[get_property [eco_pin $iterm] slew_max_rise] <= $eco_clock_slew} continue
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { dict set drivers [[$candidate getInst] getName] [$candidate getInst] }
    }
  }
  dict for {name driver} $drivers {
    set from [[$driver getMaster] getName]
    if {![dict exists $eco_clock_upsize $from]} {
      puts "eco clock edits: $name ($from) has no larger size here"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [dict get $eco_clock_upsize $from]]
    puts "eco clock edits: $name $from -> [dict get $eco_clock_upsize $from]"
    incr upsized
  }
  puts "eco clock edits: $upsized clock buffers upsized for slew"
}


# the first call of repair_design, in the first round after its incremental global route starts, makes the edits
rename repair_design eco_clock_repair_design
set eco_clock_done 0
proc repair_design {args} {
  if {!$::eco_clock_done} {
    set ::eco_clock_done 1
    eco_clock_edits
  }
  uplevel 1 [list eco_clock_repair_design {*}$args]
}
