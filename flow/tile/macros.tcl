# Each lane owns a payload buffer, a class map and a transition table. The lanes sit in the four corners of the
# tile. Counting from the west edge, a western lane has its payload buffer, a logic column (word assembly and byte
# select), its class map, its transition table, and then the central column. The central column holds the state
# registers next to the transition tables and, at the south edge, the bus registers. Every pin edge faces logic.
# The eastern lanes are the mirror image.

set byte_column 10.8

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]

# macro pins lie on M4 tracks when the macro's y is a multiple of the track pitch
proc track_below {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc track_above {y} {
  return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}

proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%-34s %-4s at (%8.3f, %8.3f)" [$inst getName] $orient $x $y]
}

# lane 3 sits in a generate block of its own, so the names are matched anywhere in the hierarchy
proc lane_macro {lane kind} {
  set found [find_instances "*u_lane${lane}?u_${kind}?u_macro"]
  if {[llength $found] != 1} {
    error "expected one $kind macro in lane $lane, found [llength $found]"
  }
  return [lindex $found 0]
}

set lanes {}
foreach inst [find_instances "*u_lane*?u_payload?u_macro"] {
  regexp {u_lane(\d+).u_payload} [$inst getName] -> lane
  lappend lanes $lane
}
if {[llength $lanes] < 1 || [llength $lanes] > 4} {
  error "expected one to four lanes, found [llength $lanes]"
}

foreach lane $lanes {
  set payload [lane_macro $lane payload]
  set class [lane_macro $lane class]
  set transition [lane_macro $lane transition]

  set payload_width [microns [[$payload getMaster] getWidth]]
  set payload_height [microns [[$payload getMaster] getHeight]]
  set class_width [microns [[$class getMaster] getWidth]]
  set table_width [microns [[$transition getMaster] getWidth]]
  set table_height [microns [[$transition getMaster] getHeight]]

  # lane 0 north-west, 1 north-east, 2 south-west, 3 south-east
  set north [expr {$lane < 2}]
  set west [expr {$lane % 2 == 0}]

  if {$north} {
    set payload_y [track_below [expr {$core_top - $payload_height}]]
    set table_y [track_below [expr {$core_top - $table_height}]]
  } else {
    set payload_y [track_above $core_bottom]
    set table_y [track_above $core_bottom]
  }

  # offsets from the west core edge: pins of the payload buffer and the class map face the byte column,
  # pins of the transition table face the central column
  set payload_x $core_left
  set class_x [expr {$payload_x + $payload_width + $halo + $byte_column + $halo}]
  set transition_x [expr {$class_x + $class_width}]

  if {$west} {
    place_memory $payload $payload_x $payload_y MY
    place_memory $class $class_x $table_y R0
    place_memory $transition $transition_x $table_y MY
  } else {
    place_memory $payload [expr {$die_width - $payload_x - $payload_width}] $payload_y R0
    place_memory $class [expr {$die_width - $class_x - $class_width}] $table_y MY
    place_memory $transition [expr {$die_width - $transition_x - $table_width}] $table_y R0
  }
}
