# PSE_M7_DB=build/top/stages/6_final.odb PSE_M7_REPORT=build/m7_tracks/tracks.tsv \
#   openroad -exit -no_init -no_splash -threads 1 scripts/m7_tracks.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top settings.tcl]

proc fail {message} {
  puts "m7_tracks: FAIL, $message"
  exit 1
}

foreach name {PSE_M7_DB PSE_M7_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(PSE_M7_DB)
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
set dbu [$block getDbUnitsPerMicron]

# buses: name, top-level net names (regexp, without escapes), partitions crossed between the bus's registers
set buses {
  {segment bus} {^(tile_)?seg_bus\[} {u_tile1 u_tile2}
  {table bus} {^(tile_)?tbl_bus\[} {u_tile1 u_tile2}
  {table read-back} {^(tile_)?tbl_r(valid|data)\[} {u_tile1 u_tile2}
  {word credits} {^(tile_)?seg_credit\[} {u_tile1 u_tile2}
  {fetch} {^fch_} {}
  {reply and done} {^rep_} {}
  {events} {^(tile_)?evt_(valid|data|credit)\[} {u_tile1 u_tile2}
  {verdicts} {^vrd_} {}
  {configuration} {^(cfg_(valid|write|addr|wdata|rdata|clear_all|clearing)|condition_idle|cond_count)(\[|$)} {}
  {reset} {^(core_rst_n_q|condition_rst_n_q|hub_rst_n_q|tile_rst_n_q\[)} {u_tile1 u_condition u_tile2}
  {APB crossing} {^x(req|addr|write|wdata|strb|ack|rdata|err)(\[|$)} {u_tile3 u_tile2}
}
set partitions {u_tile0 u_tile1 u_condition u_tile2 u_tile3}

foreach name $partitions {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    fail "$database has no partition $name"
  }
  dict set boxes $name [$instance getBBox]
}

# M7 track grid
set layer [[$block getTech] findLayer $reserved_layer]
if {$layer eq "NULL"} {
  fail "the technology has no $reserved_layer"
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  fail "$reserved_layer has no single vertical track pattern"
}
lassign [$grid getGridPatternX 0] origin track_count pitch

# Tracks left for signals, by the rule of the bus plan: a track is lost when its centre lies within half a minimum
# wire and one minimum spacing of a reserved band or of an M7 supply strap.
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set blocked {}
foreach band $reserved_bands {
  lassign $band left right
  lappend blocked [list [expr {round($left * $dbu)}] [expr {round($right * $dbu)}] 0 [[$block getDieArea] yMax]]
}
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} continue
      lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      incr straps
    }
  }
}
foreach name $partitions {
  set box [dict get $boxes $name]
  set free 0
  for {set k 0} {$k < $track_count} {incr k} {
    set x [expr {$origin + $k * $pitch}]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set lost 0
    foreach shape $blocked {
      lassign $shape left right bottom top
      if {$x > $left - $reach && $x < $right + $reach && $bottom < [$box yMax] && $top > [$box yMin]} {
        set lost 1
        break
      }
    }
    incr free [expr {!$lost}]
  }
  dict set signal_tracks $name $free
}

# M7 wire segments of every routed net, as track index and y span
set segments [dict create]
set off_grid {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $reserved_layer} continue
      set first [expr {int(ceil(double([$shape xMin] - $origin) / $pitch))}]
      set last [expr {int(floor(double([$shape xMax] - $origin) / $pitch))}]
      if {$first > $last} {
        lappend off_grid "[$net getName] at x [expr {double([$shape xMin]) / $dbu}] um"
      }
      for {set k $first} {$k <= $last} {incr k} {
        dict lappend segments $net [list $k [$shape yMin] [$shape yMax]]
      }
    }
  }
}
if {[llength $off_grid]} {
  fail "[llength $off_grid] $reserved_layer wires cover no track centre, first [lindex $off_grid 0]"
}

# Nets of a bus: the tree of each named net through the top's buffers and inverters (repeaters, hold buffers, the
# flow's slew and wire buffers), from the register or partition pin that drives it. A branch that reaches only scan
# inputs or the top's ports is the scan chain leaving a bus register, and is left out.
proc is_repeater {instance} {
  return [regexp {^(BUFx|INVx|HB)} [[$instance getMaster] getName]]
}

proc repeater_nets {instance direction} {
  set nets {}
  foreach iterm [$instance getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver] || [llength [repeater_nets $driver Input]] != 1} {
      return $net
    }
    set net [lindex [repeater_nets $driver Input] 0]
  }
}

set scan_nets 0
proc bus_tree {net} {
  set kept {}
  set loaded 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    if {[is_repeater $instance]} {
      foreach next [repeater_nets $instance Output] {
        set below [bus_tree $next]
        if {[llength $below]} {
          lappend kept {*}$below
          set loaded 1
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      set loaded 1
    }
  }
  if {!$loaded} {
    incr ::scan_nets
    return {}
  }
  return [linsert $kept 0 $net]
}

set owner [dict create]
set bus_nets [dict create]
foreach {bus pattern crossed} $buses {
  set roots [dict create]
  foreach net [$block getNets] {
    if {[regexp $pattern [string map {\\ {}} [$net getName]]]} {
      dict set roots [tree_root $net] 1
    }
  }
  if {![dict size $roots]} {
    fail "bus '$bus': no net matches $pattern"
  }
  set members [dict create]
  foreach root [dict keys $roots] {
    foreach net [bus_tree $root] {
      dict set members $net 1
    }
  }
  if {![dict size $members]} {
    fail "bus '$bus': the nets that match $pattern reach no load but scan inputs and ports"
  }
  foreach net [dict keys $members] {
    if {[dict exists $owner $net]} {
      fail "net [$net getName] belongs to '[dict get $owner $net]' and to '$bus'"
    }
    dict set owner $net $bus
  }
  dict set bus_nets $bus [dict keys $members]
}

# Tracks of a set of nets over each partition: used when one of the nets' segments on the track overlaps the
# partition in y, and full height when those segments together span the partition.
proc tracks_over {nets} {
  global segments boxes partitions origin pitch
  set spans [dict create]
  foreach net $nets {
    if {![dict exists $segments $net]} continue
    foreach segment [dict get $segments $net] {
      lassign $segment k bottom top
      set x [expr {$origin + $k * $pitch}]
      foreach name $partitions {
        set box [dict get $boxes $name]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $bottom < [$box yMax] && $top > [$box yMin]} {
          dict lappend spans "$name $k" [list $bottom $top]
        }
      }
    }
  }
  set result [dict create]
  foreach name $partitions {
    dict set result $name [list 0 0]
  }
  dict for {key intervals} $spans {
    lassign $key name k
    set box [dict get $boxes $name]
    set covered [$box yMin]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval bottom top
      if {$bottom > $covered} break
      set covered [expr {max($covered, $top)}]
    }
    lassign [dict get $result $name] used full
    dict set result $name [list [incr used] [expr {$full + ($covered >= [$box yMax])}]]
  }
  return $result
}

proc wire_count {nets} {
  global segments
  set routed 0
  set count 0
  foreach net $nets {
    if {[dict exists $segments $net]} {
      incr routed
      incr count [llength [dict get $segments $net]]
    }
  }
  return [list $routed $count]
}

# report
file mkdir [file dirname $::env(PSE_M7_REPORT)]
set report [open $::env(PSE_M7_REPORT) w]
puts $report [join {bus nets nets_on_m7 m7_wires partition crossed tracks_used tracks_full_height} \t]
set faults {}
foreach {bus pattern crossed} $buses {
  set nets [dict get $bus_nets $bus]
  set tracks [tracks_over $nets]
  foreach name $partitions {
    lassign [dict get $tracks $name] used full
    set crosses [expr {$name in $crossed ? "yes" : "no"}]
    puts $report [join [list $bus [llength $nets] {*}[wire_count $nets] $name $crosses $used $full] \t]
    if {$crosses eq "yes" && $used == 0} {
      lappend faults "'$bus' has no $reserved_layer wire over $name"
    }
  }
}

set other {}
set all {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend all $net
  if {![dict exists $owner $net]} {
    lappend other $net
  }
}
foreach {label nets} [list {other nets} $other {all nets} $all] {
  set tracks [tracks_over $nets]
  foreach name $partitions {
    lassign [dict get $tracks $name] used full
    puts $report [join [list $label [llength $nets] {*}[wire_count $nets] $name - $used $full] \t]
  }
}
foreach name $partitions {
  puts $report [join [list {tracks for signals} - - - $name - [dict get $signal_tracks $name] -] \t]
}
close $report

set summary "[dict size $owner] nets in [expr {[llength $buses] / 3}] buses ($scan_nets scan nets left out),\
  [lindex [wire_count $all] 1] $reserved_layer wires, $straps straps; $::env(PSE_M7_REPORT)"
foreach fault $faults {
  puts "  fault: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults; $summary"
}
puts "m7_tracks: PASS, $summary"
