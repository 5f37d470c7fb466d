# Slang keeps the partitions' local parameters on their blackbox instances, and the timer's netlist reader takes no
# parameters on a cell, so they are dropped here.
foreach type {pse_tile pse_condition} {
  set text [tee -q -s result.string dump t:$type]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$type
  }
}
