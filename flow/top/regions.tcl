# Each unit of the top is placed in its own area: the stations for tile 0 in channel 0, the dispatcher with its slot
# table, the core reset synchronizer and the hub's reset station in the region west of the condition unit, beside
# the ingress pins and between the west ends of channels 1 and 2, the other reset stations in channel 1, egress at
# the east end of channel 2 beside its pins, the stations for tile 3 in channel 3 and the APB slave in channel 4. The
# lane scheduler and the register block join the dispatcher. In channel 2 up to release 1.0, they filled its 50 um
# next to the region, where the 29 shorts of the routed top lay between their wires and the rails' via stacks, and
# the lane scheduler's alloc_q drove the slot table's clock-gate enables across the region's edge (the worst setup
# path, -31.1 ps; run release-1.0-top). With the lane scheduler alone moved, the register block's control outputs
# into it became the worst paths at global route (-124 ps after repair, trial run of this pass). Each region is one
# rectangle, because the global placer bounds a region by its outline and would otherwise spread cells over the
# blocks. The regions guide global placement only and are removed after it.

set bottoms {}
set y 0.0
foreach height [list $tile_height $tile_height $condition_height $tile_height $tile_height] {
  lappend bottoms $y
  set y [expr {$y + $channel + $height}]
}
lassign $bottoms channel4 channel3 channel2 channel1 channel0
set condition_bottom [expr {$channel2 + $channel}]

# each region is the row area of its channel or region, so that the placer's density holds in the rows
set egress_start 160.0
# The dispatcher's region ends where its rows end beside the condition unit (flow/top/macros.tcl), not at the
# unit's edge: in pass-5 its box reached 5.3 um past the rows' ends, the global placer put 1,892 cells (348 um2)
# there, and the legalizer packed them into x = 35 to 45 um, which took those columns from 55-65% at global
# placement to 90-100% after legalization (probe of the pass-5 stages), where the router's shorts and the slot
# table's late paths then lay.
set dispatcher_east ""
set condition_inst [lindex [find_instances u_condition] 0]
set condition_area [$condition_inst getBBox]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$condition_area yMin] || [$box yMax] > [$condition_area yMax]} continue
  if {[$box xMin] >= [$condition_area xMin]} continue
  set end [microns [$box xMax]]
  if {$dispatcher_east eq "" || $end < $dispatcher_east} {
    set dispatcher_east $end
  }
}
if {$dispatcher_east eq ""} {
  error "regions: no rows beside the condition unit"
}
puts [format "regions: the dispatcher's region ends at x = %.3f um" $dispatcher_east]
set unit_regions [list \
  channel0 [list 0 [expr {$channel0 + $halo}] $die_width [expr {$channel0 + $channel - $halo}]] \
  channel1 [list $west_region [expr {$channel1 + $halo}] $die_width [expr {$channel1 + $channel - $halo}]] \
  dispatcher [list 0 [expr {$channel2 + $halo}] $dispatcher_east [expr {$channel1 + $channel - $halo}]] \
  channel2 [list $west_region [expr {$channel2 + $halo}] $egress_start [expr {$condition_bottom - $halo}]] \
  egress [list $egress_start [expr {$channel2 + $halo}] $die_width [expr {$condition_bottom - $halo}]] \
  channel3 [list 0 [expr {$channel3 + $halo}] $die_width [expr {$channel3 + $channel - $halo}]] \
  channel4 [list 0 [expr {$channel4 + $row_margin}] $die_width [expr {$channel4 + $channel - $halo}]]]

# instance name prefixes (the longest that matches wins) and their regions; port buffers go to the region nearest
# their port, and the rest to channel 1
set unit_of {
  g_hop[0] channel0
  g_tile_reset[0] channel0
  u_dispatcher/u_slots dispatcher
  g_tile_reset[1] channel1
  u_condition_reset_station channel1
  u_hub_reset_station dispatcher
  u_core_reset dispatcher
  u_dispatcher dispatcher
  u_dispatcher/u_lanes dispatcher
  u_regs dispatcher
  g_tile_reset[2] channel2
  u_egress egress
  g_hop[3] channel3
  g_tile_reset[3] channel3
  u_apb channel4
  u_apb_reset channel4
}

set block [ord::get_db_block]
set groups [dict create]
dict for {name box} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  dict set groups $name [odb::dbGroup_create $region $name]
}

proc nearest_region {x y} {
  global unit_regions
  set best ""
  dict for {name box} $unit_regions {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $closest} {
      set best $name
      set closest $distance
    }
  }
  return $best
}

proc port_region {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [nearest_region [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return channel1
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set region channel1
  if {[string match {BUF*} [[$inst getMaster] getName]]} {
    set region [port_region $inst]
  }
  set length 0
  dict for {prefix target} $unit_of {
    if {[string length $prefix] > $length && [string first $prefix $name] == 0
        && [string index $name [string length $prefix]] in {. /}} {
      set region $target
      set length [string length $prefix]
    }
  }
  [dict get $groups $region] addInst $inst
  dict incr counts $region
}
dict for {name count} $counts {
  puts "region $name: $count cells"
}
