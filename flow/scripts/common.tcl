set platform $::env(PSE_PLATFORM)
set level $::env(PSE_LEVEL)
set level_dir $::env(PSE_ROOT)/flow/$level
set stage_dir $::env(PSE_STAGE_DIR)
# defaults of the stages after placement, which a level's settings may change
set setup_margin 0
set hold_margin 10
set layer_adjustment 0.25
set extra_layer_adjustments {}
set route_iterations 64
# clock tree: the builder's own limit on a sink cluster's diameter unless a level sets one (um)
set cts_cluster_diameter {}
# margins on the slew and capacitance limits for repair_design, which sees estimated wires: routed leaf and
# port nets run on M2 and M3 and came out up to 20% slower (tile pass-1, output358/Y 0.386 ns against 0.32)
set slew_margin 20
set cap_margin 10
# repair on the routed database (eco.tcl), with its own hold margin
set eco_repair 1
set eco_hold_margin 5
set eco_rounds 2
source $level_dir/settings.tcl

source $platform/liberty_suppressions.tcl
suppress_message ODB 394

proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(PSE_VT) {
    set short [string range $vt 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${short}_1x_220121a.lef
  }
  foreach macro $::env(PSE_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [concat $::env(PSE_BLOCK_LEFS)] {
    read_lef $lef
  }
}

# The Liberty of one corner (slow, typical or fast), into the STA corner given by args (-corner NAME) if any.
proc read_corner_liberty {corner args} {
  global platform
  set tag [dict get {slow SS typical TT fast FF} $corner]
  # standard cells first, so that their units (ps, fF) are the constraints' units
  foreach vt $::env(PSE_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] 0]
    }
    read_liberty {*}$args [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
  }
  # the kit's memories have one (typical) view, derated in the constraints
  foreach macro $::env(PSE_MACROS) {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
  }
  foreach lib [concat $::env(PSE_BLOCK_LIBS_[string toupper $corner])] {
    read_liberty {*}$args $lib
  }
}

proc read_libraries {corner} {
  read_lefs
  read_corner_liberty $corner
}

# both corners in one session, for repair after the clock tree; views are never written from such a session
proc read_libraries_both {} {
  read_lefs
  define_corners slow fast
  foreach corner {slow fast} {
    read_corner_liberty $corner -corner $corner
  }
}

# A warning while the constraints are read (an object that matches nothing) stops the stage.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(PSE_SDC)
  }
  tee -variable sdc_log -quiet [list uplevel #0 [list read_sdc $sdc]]
  puts -nonewline $sdc_log
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
  if {[llength $problems]} {
    error "constraints in [file tail $sdc] do not apply cleanly: [join $problems {; }]"
  }
  source $::env(PSE_PLATFORM)/setRC.tcl
}

proc load_netlist {} {
  read_libraries slow
  read_verilog $::env(PSE_NETLIST)
  link_design $::env(PSE_DESIGN)
  set_dont_use $::env(PSE_DONT_USE)
  read_constraints
}

# A stage's database with the slow corner, or with both (corners both) once the clock tree is built.
proc load_stage {name {corners slow}} {
  if {$corners eq "both"} {
    read_libraries_both
  } else {
    read_libraries slow
  }
  read_db $::env(PSE_STAGE_DIR)/$name.odb
  set_dont_use $::env(PSE_DONT_USE)
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # the clock tree runs on M5 (19 ohm/um), not at the platform's 51 ohm/um estimate
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  write_db $::env(PSE_STAGE_DIR)/$name.odb
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every supply pin of every instance must be on a supply net of its own kind.
proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins are not connected, first: [lrange $missing 0 9]"
  }
  puts "supplies: every supply pin is connected"
}

# Every endpoint must have a clock and a required time. check_setup misses output ports without a delay, so the
# unconstrained path group is read too, for output ports and the data inputs of flops and memories (its other
# entries are clock pins and unloaded outputs).
proc check_constrained {} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  puts -nonewline $setup_log
  set faults [lsearch -all -inline -not [split [string trim $setup_log] \n] {}]
  tee -variable free_log -quiet {report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000 -endpoint_path_count 1}
  foreach line [split $free_log \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+INF} $line -> name kind]} continue
    if {$kind eq "output"} {
      lappend faults "output $name has no required time"
    } elseif {[regexp {^(SDF|DFF|fake)} $kind] && ![regexp {/(CLK|clk|rclk|wclk)$} $name]
              && [get_property [sta::find_pin $name] direction] eq "input"} {
      lappend faults "$name has no required time"
    }
  }
  if {[llength $faults]} {
    error "timing is not fully constrained: [lrange $faults 0 9]"
  }
  puts "constraints: every endpoint is constrained"
}

# Macros lie inside the die, overlap nothing, sit on the manufacturing grid and are never turned by 90 degrees.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [find_macros]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned ([$macro getOrient])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# the clock port that a register's clock pin is driven from, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc report_stage_timing {title {hold 0}} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  if {$hold} {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
  }
}

# the worst setup and hold endpoints at each corner loaded
proc report_corner_slack {title} {
  foreach name [sta::scenes] {
    puts "== $title, $name corner"
    report_checks -scenes $name -path_delay max -group_path_count 3 -format end -digits 1
    report_checks -scenes $name -path_delay min -group_path_count 3 -format end -digits 1
  }
}

# Port names in the order given: a name, a glob (bus bits ascending) or a bit range such as evt_data[0:63].
proc ports_matching {specs} {
  set found {}
  foreach spec $specs {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $spec -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend found "$base\[$bit\]"
      }
      continue
    }
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $spec $name] && $name ni $found} {
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        lappend group [list $name $index]
      }
    }
    foreach item [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend found [lindex $item 0]
    }
  }
  return $found
}

# Spread the ports evenly over a stretch of one die edge, on the tracks of the given layer.
proc place_edge_pins {ports edge from to layer} {
  if {[llength $ports] == 0} {
    error "no ports for the stretch $from to $to on the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {$edge in {bottom top}}]
  if {$vertical} {
    set track_start [microns [lindex [$grid getGridX] 0]]
  } else {
    set track_start [microns [lindex [$grid getGridY] 0]]
  }
  set pitch [microns [$tech_layer getPitch]]
  set width [microns [$tech_layer getWidth]]
  set step [expr {double($to - $from) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] ports do not fit between $from and $to on $layer"
  }
  set last ""
  for {set i 0} {$i < [llength $ports]} {incr i} {
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$track_start + round(($along - $track_start) / $pitch) * $pitch}]
    switch $edge {
      bottom { set location [list $along [microns [$die yMin]]] }
      top { set location [list $along [microns [$die yMax]]] }
      left { set location [list [microns [$die xMin]] $along] }
      right { set location [list [microns [$die xMax]] $along] }
    }
    if {$vertical} {
      set size [list $width [expr {4 * $pitch}]]
    } else {
      set size [list [expr {4 * $pitch}] $width]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}
