# Tiles span the full width, and tiles 2 and 3 are mirrored about x so that their bus pins face the hub. The
# condition unit stands against the east edge, and the dispatcher takes the region to its west.
proc place_block {name x y orient} {
  set found [find_instances $name]
  if {[llength $found] != 1} {
    error "expected one instance $name, found [llength $found]"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-3s at (%8.3f, %8.3f)" $name $orient $x $y]
}

set y [expr {$die_height - $tile_height}]
place_block u_tile0 0 $y R0

set y [expr {$y - $channel - $tile_height}]
place_block u_tile1 0 $y R0

set y [expr {$y - $channel - $condition_height}]
place_block u_condition $west_region $y R0

set y [expr {$y - $channel - $tile_height}]
place_block u_tile2 0 $y MX

set y [expr {$y - $channel - $tile_height}]
place_block u_tile3 0 $y MX

# The blocks' router views carry no M6 obstruction (flow/scripts/block_lef.tcl), so a routing blockage over each
# block keeps the top's wires off the blocks' own M6.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [find_macros] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The dispatcher's rows beside the condition unit reach from the strap pair at 37.7 to 39.4 um across the reserved
# band at 40 to 50 um to the unit's west edge, and nothing feeds them from the east: in release-1.0-top their east
# ends dropped 15.8 mV on VSS (2.26%, y = 367.5 um), of which 13 mV built up along the last 11 um of M1 and M2 rail
# east of that pair (ir/VSS.voltage.csv). Those rows therefore end in the middle of the band, for the unit's height:
# a rail then runs no further from its last strap than a channel's rails do from either side of a band. (Ended at
# the band's west edge, the rows were too far from the repeaters that the placement's repair puts over the unit's
# west part, and nine of them could not be legalized: DPL-0036. A hard placement blockage was counted by the global
# placer as fixed area in every region, and the placement diverged: GPL-0305. Trial runs of this pass.)
set band_middle ""
foreach band $reserved_bands {
  if {[lindex $band 0] < $west_region} {
    set band_middle [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
  }
}
set condition_box [[lindex [find_instances u_condition] 0] getBBox]
set block [ord::get_db_block]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$condition_box yMin] || [$box yMax] > [$condition_box yMax]} continue
  if {[$box xMax] <= [um $band_middle]} continue
  set site [$row getSite]
  set width [$site getWidth]
  set sites [expr {([um $band_middle] - [$box xMin]) / $width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  incr cut
}
puts [format "%d rows beside the condition unit end at x = %.3f um (y %.3f to %.3f um)" $cut $band_middle \
  [microns [$condition_box yMin]] [microns [$condition_box yMax]]]
