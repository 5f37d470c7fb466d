# PSE_CHECK_DB=ROUTED_TOP.odb openroad -exit -no_init -no_splash scripts/check_reserved_m7.tcl
set layer_name M7
set band_offset 10.0
set band_width 10.0
set band_pitch 30.0

proc fail {message} {
  puts "check_reserved_m7: FAIL, $message"
  exit 1
}

if {![info exists ::env(PSE_CHECK_DB)]} {
  fail "no database given (PSE_CHECK_DB)"
}
set database $::env(PSE_CHECK_DB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set layer [[$block getTech] findLayer $layer_name]
if {$layer eq "NULL"} {
  fail "no layer $layer_name in the technology"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bands across the whole die height, clipped at the east edge
set bands {}
set step [expr {round($band_pitch * $units)}]
for {set x [expr {[$die xMin] + round($band_offset * $units)}]} {$x < [$die xMax]} {incr x $step} {
  lappend bands [list $x [expr {min($x + round($band_width * $units), [$die xMax])}]]
}
if {[llength $bands] == 0} {
  fail "the die is too narrow for a band"
}

set faults {}
set counts [dict create]
set shapes 0

proc check_box {kind owner x0 y0 x1 y1} {
  global bands faults counts shapes die units
  incr shapes
  if {$y1 <= [$die yMin] || $y0 >= [$die yMax]} {
    return
  }
  foreach band $bands {
    lassign $band left right
    if {$x0 < $right && $x1 > $left} {
      dict incr counts $kind
      lappend faults [format "%s%s at x %.3f to %.3f, y %.3f to %.3f um, in the band at %.0f um" $kind \
        [expr {$owner eq "" ? "" : " $owner"}] \
        [expr {double($x0) / $units}] [expr {double($x1) / $units}] [expr {double($y0) / $units}] \
        [expr {double($y1) / $units}] [expr {double($left) / $units}]]
    }
  }
}

# the layer's boxes of a via placed at x, y
set via_boxes [dict create]
proc check_via {kind owner via x y} {
  global layer via_boxes
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  foreach box [dict get $via_boxes $via] {
    lassign $box x0 y0 x1 y1
    check_box $kind $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return $via
}

# signal wires and their vias
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          fail "a via of net [$net getName] has no definition"
        }
        lassign [$shape getViaXY] x y
        check_via via [$net getName] $via $x $y
      } elseif {[$shape getTechLayer] eq $layer} {
        check_box wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
if {$routed == 0} {
  fail "no net of $database is routed"
}

# special wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        if {$via eq "NULL"} {
          fail "a special via of net [$net getName] has no definition"
        }
        lassign [$box getViaXY] x y
        check_via special-via [$net getName] $via $x $y
      } elseif {[$box getTechLayer] eq $layer} {
        check_box special-wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        check_box pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# obstructions of every kind, routing blockages included
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    check_box obstruction "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set rect [$fill getRect]
    check_box fill "" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# layout inside instances: pins and obstructions of their masters
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set placed [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch $orient {
      R0 { }
      MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      default { fail "[$inst getName] is turned ($orient), which this check does not handle" }
    }
    check_box instance [$inst getName] [expr {[$placed xMin] + $x0}] [expr {[$placed yMin] + $y0}] \
      [expr {[$placed xMin] + $x1}] [expr {[$placed yMin] + $y1}]
  }
}

set band_text [llength $bands]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  set kinds {}
  dict for {kind count} $counts {
    lappend kinds "$count $kind"
  }
  fail "[llength $faults] $layer_name shapes in the $band_text reserved bands ([join $kinds {, }])"
}
puts "check_reserved_m7: PASS, no $layer_name shape in the $band_text reserved bands\
  ($shapes $layer_name shapes, $routed routed nets)"
