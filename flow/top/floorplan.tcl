# rows stop one row short of the north and south edges, where the rails would have no vias
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]

# the chip's M7 bands: blocked for every net of this level
set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
foreach band $reserved_bands {
  odb::dbObstruction_create [ord::get_db_block] $m7 [um [lindex $band 0]] 0 [um [lindex $band 1]] [um $die_height]
}
