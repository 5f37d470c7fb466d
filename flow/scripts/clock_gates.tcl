# The tree builder clocks a gate's registers 50 to 150 ps ahead of the free registers, which costs the gate's enable
# path as much and brings hold misses between the two groups. At the top it clocks the hardened blocks' registers
# 130 to 210 ps ahead of its own. Each gate and each block therefore gets clock buffers in front of its clock pin,
# one a round, until its registers' mean arrival is within half a buffer of the free registers' mean.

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

# a hardened block's own tree: the midpoint of the early and late latencies that its slow view gives
proc block_latency {master} {
  foreach path [concat $::env(PSE_BLOCK_LIBS_SLOW)] {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} continue
    set start [string first "pin(\"clk\")" $text $start]
    set times {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
      if {$start < 0 || $at < 0} {
        error "no $kind clock tree latency for $master in $path"
      }
      set at [string first "values(\"" $text $at]
      set first [expr {$at + 8}]
      lappend times [string range $text $first [expr {[string first "\"" $text $first] - 1}]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  error "no slow view names $master"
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
# hardened blocks are the masters that the level's block views name
set block_masters {}
foreach lef [concat $::env(PSE_BLOCK_LEFS)] {
  lappend block_masters [file rootname [file tail $lef]]
}
set blocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    dict set blocks [$inst getName] [block_latency [[$inst getMaster] getName]]
  }
}
if {![dict exists $groups ""]} {
  error "clock gates: no free registers to align to"
}

set added 0
# one buffer between a clock pin and its tree net, placed at the given location
proc delay_clock_pin {clock_pin location} {
  global block gate_buffer added
  set tree_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $gate_buffer "clock_gate_delay_$added"]
  set net [odb::dbNet_create $block "clock_gate_delay_net_$added"]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr added
}

for {set round 1} {$round <= 16} {incr round} {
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

    set gate [$block findInst $name]
    delay_clock_pin [$gate findITerm CLK] [$gate getLocation]
  }
  dict for {name latency} $blocks {
    set clock_pin [[$block findInst $name] findITerm clk]
    if {$free - ([pin_arrival $clock_pin] + $latency) < 12.0} continue
    incr late

    # a block's buffer goes where its tree net is driven, in the channel
    set location {}
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
    }
    delay_clock_pin $clock_pin $location
  }
  puts [format "clock gates: round %d, free registers at %.1f ps, %d gates or blocks early" $round $free $late]
  if {$late == 0} break
}
puts "clock gates: $added delay buffers in front of clock gates and blocks"
global_connect
