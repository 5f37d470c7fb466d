# Chains are stitched by location once the flops are placed. A domain's flops are cut into vertical stripes of equal
# count, one stripe a chain; each chain climbs the western half of its stripe and comes back down the eastern half,
# in bands of ten rows, so that it starts and ends near the south edge. Chains and their domains are set in the
# level's settings.

set block [ord::get_db_block]
set band_height 2.7

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock gate in front of a flop, or "" for a flop on the free clock
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Flops behind one clock gate follow each other, in the order of the first of them along the path. The tree clocks a
# gated group up to 150 ps apart from the free registers, so every step between groups needs hold buffers, and the
# steps are kept few.
proc group_by_gate {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set grouped {}
  dict for {gate flops} $groups {
    lappend grouped {*}$flops
  }
  return $grouped
}

# order a column of flops upwards (or downwards) in bands, alternating direction within each band
proc snake {flops upwards} {
  global band_height
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$upwards} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $along]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan port gets a buffer of its own at its pin, as buffer_ports gave the other ports: the chain's first and last
# flops would otherwise meet the port directly.
proc port_buffer {port input_net} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  dict lappend domains $source $inst
}

set chain_file [open $::env(PSE_BUILD)/scan_chains.txt w]
dict for {domain chains} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "no scan flops in the clock domain $domain"
  }
  set flops [dict get $domains $domain]

  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [center $inst] 0]]
  }
  set flops {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend flops [lindex $item 0]
  }

  set count [llength $chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$middle - 1}]] 1] [snake [lrange $stripe $middle end] 0]]
    set order [group_by_gate $order]

    # a chain never ends on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [string match $scan_no_last [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "every flop of chain [lindex $chains $chain] is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set index [lindex $chains $chain]
    set net [port_buffer "scan_in\[$index\]" [port_net "scan_in\[$index\]"]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }

    # the RTL ties the scan output low; that tie gives way to the chain's last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    set net [port_buffer "scan_out\[$index\]" $net]
    $out connect $net

    # a tie net that still feeds other pins keeps the port's name, so a netlist written later would drive the port twice
    if {$old ne "NULL" && [$old getName] eq [$out getName]} {
      $old rename "scan_tie_$index"
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }

    puts [format "scan: chain %2d in %-8s %5d flops" $index $domain [llength $order]]
    puts $chain_file "chain $index $domain [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
  }
}
close $chain_file
