# The four flow-state banks stand upright across the full height of the unit, in two pairs. Each pair faces a
# logic column with its pin edges: bank 0 at the west edge and bank 1 face the western column, bank 2 and bank 3
# at the east edge face the eastern column, and banks 1 and 2 stand back to back in the middle. The read-modify-write
# pipeline spans both columns. The pending buffer stands at the south edge of the eastern column, clear of the
# banks' pins and near the verdict output.

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle [expr {($core_left + $core_right) / 2}]

# macro pins lie on M4 tracks when the macro's y is a multiple of the track pitch
proc on_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

proc track_above {y} {
  return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}

proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%-30s %-4s at (%8.3f, %8.3f)" [$inst getName] $orient $x $y]
}

proc one_macro {pattern} {
  set found [find_instances $pattern]
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set banks {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend banks [one_macro "*u_bank${bank}?u_macro"]
}
set pending [one_macro "*u_pending?u_macro"]

set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [on_track [expr {($core_bottom + $core_top - $bank_height) / 2}]]

place_memory [lindex $banks 0] $core_left $bank_y MY
place_memory [lindex $banks 1] [expr {$middle - $bank_width}] $bank_y R0
place_memory [lindex $banks 2] $middle $bank_y MY
place_memory [lindex $banks 3] [expr {$core_right - $bank_width}] $bank_y R0

# pending buffer centred in the eastern column
set column_left [expr {$middle + $bank_width + $halo}]
set column_right [expr {$core_right - $bank_width - $halo}]
set pending_width [microns [[$pending getMaster] getWidth]]
place_memory $pending [expr {($column_left + $column_right - $pending_width) / 2}] [track_above $core_bottom] R0
