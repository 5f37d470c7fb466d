# The global router takes the layer above a block's top obstruction as blocked too, so at the top M7 over every
# partition had no capacity and the buses were routed round the die's edges. The router's copy of a block view
# therefore leaves out the obstruction on the block's top layer (argument 1), and the level that places the block
# puts a routing blockage of that layer over it.
lassign $argv layer source target

set input [open $source]
set lines [split [read $input] \n]
close $input

set output {}
set in_obstruction 0
set skip 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)\s*;} $words -> name]} {
    set skip [expr {$name eq $layer}]
    if {$skip} {
      incr removed
    }
  }
  if {!$skip} {
    lappend output $line
  }
}
if {![info exists removed]} {
  error "$source has no $layer obstruction"
}

set handle [open $target w]
puts -nonewline $handle [join $output \n]
close $handle
