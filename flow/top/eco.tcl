# A round on the routed top repairs only its misses: setup to 0 ps, hold to the stage's margin, slew and
# capacitance to 5% below their limits (release-1.0-top left 49 pins over the slew limit, worst 0.425 ns against
# 0.32 ns). A trial round on the release database (175 new or resized cells, 175 nets rerouted) moved setup from
# -31.1 to +1.6 ps in its own timing before its router was stopped; one round is run.
set eco_setup_margin 0
# Hold is repaired to 10 ps (5 ps elsewhere): after trial pass-7a's round the egress queue's scan inputs, behind
# the useful skew, missed hold at FF by 2.3 ps in the flow's routed timing and in sign-off alike, the round's new
# wires having been estimated when it repaired them; and the verdicts from the condition unit into the egress queue
# read -0.8 ps at FF in the top's sign-off and -4.8 ps in flat timing.
set eco_hold_margin 10
set eco_slew_margin 5
set eco_cap_margin 5
set eco_electrical 1
set eco_rounds 1
# Clock buffers that leave a register's clock pin above 60 ps of slew at the slow corner are upsized one step before
# the round's repair (flow/scripts/eco_clock.tcl): pass-5-top missed the clock slew limit at TT on 7 pins (64.1 ps at
# u_dispatcher/dir), and on its routed database 127 register clock pins under 8 leaf buffers stood above 60 ps at
# the slow corner in the flow's timing (probe of the pass-5 database).
source $::env(PSE_ROOT)/flow/scripts/eco_clock.tcl
set eco_clock_slew 60.0
# Hold into the tiles is repaired with more than the constraints' 10 ps of hold uncertainty, in this stage only: the
# tiles' timing views place the capture at their inputs earlier than the registers behind them, so that flat timing
# of pass-5 read the segment bus into tile 3 at -10.8 ps of hold at FF (station 3's q[70] into u_tile3/seg_bus[70],
# captured at 462.5 ps, 88 ps after the launch) where the top's own timing read +7.5 ps on the same routed database
# (probe of pass-5-top). With 30 ps on every tile (pass-6), flat timing read +6.8 ps into tile 3 but still -5.7 ps
# at FF on the segment bus and -4.3 ps on the table bus from station 0 into tile 0 (run pass-6-flat). With 40 ps
# on tile 0 and 30 ps on the others (trial pass-7a), flat timing read +1.4 ps into tile 0 at FF and -0.0 ps on the
# table bus from station 3 into tile 3 at SS: every tile takes 40 ps. A pin's clock uncertainty replaces the clock's,
# so 40 ps here is 30 ps more.
set eco_tile_hold_uncertainty {u_tile0 40.0 u_tile1 40.0 u_tile2 40.0 u_tile3 40.0}
# Two more groups get extra hold margin in this stage only. Pass-7's round repaired hold to 10 ps, and its wires
# then took up to 8 ps of it, so that sign-off read the condition unit's verdicts into the egress queue at +2.4 ps of
# hold at FF and the ingress port paths at +1.4 ps. Flat timing read them 5.7 and 3.3 ps lower (-3.3 ps at
# u_egress/queue_q[2][39] from u_condition's vrd_data[39], -1.9 ps at u_dispatcher/head_q[153] from ing_tdata[153];
# run pass-7-flat): the condition unit's view gives its outputs an earlier launch than its registers, and flat
# timing counts the ingress budget from the mean clock arrival of all three levels. The ingress inputs take 10 ps
# less minimum input delay. Each verdict output gets one delay buffer at its loads (verdict edits below), since
# the verdicts keep over 200 ps of setup slack. Hold uncertainty on the queue's registers (pass-8a, 8b) instead
# put hold buffers on egr_tready's setup paths into the same registers, and the flow read -39.8 ps after the round.
set eco_ingress_min_input_delay -10.0
set eco_verdict_cell BUFx2_ASAP7_75t_R
# A pin with only a hold uncertainty of its own gets no setup uncertainty at all, so each tile's clock pin is given
# the constraints' 30 ps of setup uncertainty as well. Without it the round read the tiles' inputs 30 ps too well
# since pass-6 (the same with the queue's registers made pass-8a miss setup by 6.9 ps at sign-off).
set eco_setup_uncertainty 30.0
rename read_constraints pse_read_constraints_plain
proc read_constraints {{sdc ""}} {
  pse_read_constraints_plain $sdc
  dict for {tile uncertainty} $::eco_tile_hold_uncertainty {
    set_clock_uncertainty -hold $uncertainty [get_pins $tile/clk]
    set_clock_uncertainty -setup $::eco_setup_uncertainty [get_pins $tile/clk]
  }
  set ingress [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast ing_tuser*}]
  set_input_delay {*}$::core_outside -min $::eco_ingress_min_input_delay $ingress
}

# The top's own edits follow the clock edits, in the first repair round, with the routed parasitics in memory:
# - slew: a signal net with a standard cell's pin above 95% of the slew limit at the slow corner gets its repeater
#   or inverter upsized to the strongest size; where the driver is already that, each far load above the bound gets
#   a buffer at the corner of the path to it, where there are rows. Pass-6-top left 11 pins over the limit after the
#   routed repair, whose new buffers the legalizer moved away from the long nets over the tiles and the condition
#   unit (worst wire1287/A 0.42 ns: the repeater net of seg_bus[94] from the dispatcher's region to channels 1 and
#   2); in the flow's timing of that database the same 11 pins stood over, and these edits left none above 303 ps
#   (probe of pass-6-top, estimated wires for the two new nets). At 5% (pass-7a) two repeater nets of the event
#   bus over tile 1, below the bound on the routed stage, ended at 320.7 and 323.6 ps after the round's repair and
#   routing (wire2687/A, wire2698/A): the bound is 10% below the limit. Those two had stood at 225 and 242 ps on the
#   routed stage: they are single nets of some 145 um over tile 1 from INVx2 drivers in station 0, whose wire
#   capacitance rose from 27 to 38 fF when the round's router, rerouting neighbours, moved them (flow extraction of
#   the routed stage against sign-off's of trial pass-7a). So a load 100 um or more from its driver counts from 40%
#   below the limit. At 30% (pass-7b, 108 drivers resized) the read-back nets tbl_rdata[127] and [115] over tile 2
#   stood at 219 and 222 ps on the flow's extraction of the routed stage and ended at 324 ps, 26.9 and 26.5 fF of
#   wire there against 38.1 and 38.3 fF after the round on the flow's extraction and sign-off's alike, with wire
#   lengths of 151.5 and 147-149 um in both databases.
# - useful skew: registers whose data input misses setup by more than eco_skew_slack get one or two delay buffers in
#   front of their clock pins, one leaf net at a time, where the paths that they launch keep eco_skew_launch_keep ps
#   of setup slack and their clock stays within eco_skew_port_window ps of the mean arrival at the port registers
#   (sign-off's port skew limit is 50 ps). Pass-6-top missed setup by 20.2 ps on 64 registers of the egress queue,
#   on egr_tready's 550 ps of external delay: the budget counts from the late clock arrival at the reference
#   register, the capture from the early one, and the 5% derates take some 65 ps of the 0.7 ns tree. Those registers
#   launch paths with 213 ps of slack or more; in the probe of pass-6-top, 17 buffers in front of 208 registers took
#   the flow's worst setup slack from -30.7 to -0.9 ps, and the round's hold repair mends the scan inputs that an
#   earlier launch into them costs (-35.7 ps at worst in that probe).
# - routing: the nets of the detailed router's markers at the routed stage lose their wires, so that the round
#   routes them again from their guides (pass-6-top: two M3 spacing markers to VSS on the scan-enable nets at
#   channel 2's rails, which the round did not touch and which stood after it). Rerouted alone (pass-7a), the
#   egress queue's net came out clean and the register block's (net3327, at the scan-enable pin of the dispatcher's
#   skid_q[236]) had its marker again, 36 nm to the west: the cell of the net under a marker is now mirrored in its
#   row as well, and all its nets are routed again.
set eco_slew_limit 320.0
set eco_slew_fix_margin 10.0
set eco_slew_far 60.0
set eco_slew_long 100.0
set eco_slew_long_margin 40.0
set eco_slew_buffer BUFx16f_ASAP7_75t_R
set eco_slew_inverter INVx8_ASAP7_75t_R
set eco_skew_slack 10.0
set eco_skew_step 25.0
set eco_skew_most 2
set eco_skew_launch_keep 40.0
set eco_skew_port_window 42.0
set eco_skew_ports {ing_* egr_*}
set eco_skew_cell BUFx4_ASAP7_75t_L
# A leaf's registers that take useful skew are split by place into groups of at most eco_skew_group, each behind
# buffers of its own: in pass-7 and pass-8 one BUFx4 drove 30 registers of the egress output, and sign-off read their
# clock slew at TT at 59.3 and 62.3 ps (limit 60 ps); the eco's clock edits bound clock slew before the round only,
# when the useful-skew buffers do not yet exist.
set eco_skew_group 16

proc eco_in_rows {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc eco_pin_slew {iterm} {
  set pin [eco_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc eco_inserted_instance {made name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [get_full_name $made]]
  }
  if {$inst eq "NULL"} {
    error "eco: insert_buffer made no cell $name"
  }
  return $inst
}

proc eco_slew_edits {} {
  global eco_slew_limit eco_slew_fix_margin eco_slew_far eco_slew_buffer eco_slew_inverter eco_slew_long \
    eco_slew_long_margin
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bound [expr {$eco_slew_limit * (1.0 - $eco_slew_fix_margin / 100.0)}]
  set long_bound [expr {$eco_slew_limit * (1.0 - $eco_slew_long_margin / 100.0)}]
  # signal nets with a standard cell's pin above the bound, by their driver
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set slew [eco_pin_slew $iterm]
      if {$slew <= $long_bound} continue
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} continue
      if {$slew <= $bound} {
        # below the bound, only a load far from its driver counts
        lassign [[$driver getInst] getLocation] dx dy
        lassign [$inst getLocation] lx ly
        if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) < $eco_slew_long} continue
      }
      dict set drivers [[$driver getInst] getName] $driver
    }
  }
  set resized 0
  set inserted 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    set net [$driver getNet]
    if {[[$inst getMaster] isBlock] || [string match TIE* $from]} {
      puts "slew edits: $name ($from) is no repeater or gate to size"
      continue
    }
    set to ""
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12|12f)_} $from]} {
      set to $eco_slew_buffer
    } elseif {[regexp {^INVx[1-6]_} $from]} {
      set to $eco_slew_inverter
    }
    if {$to ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $to]
      puts "slew edits: $name $from -> $to"
      incr resized
      continue
    }
    # the driver is the strongest: a far load gets a buffer at the corner of the path to it, where rows are
    lassign [$inst getLocation] dx dy
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [eco_pin_slew $load] <= $bound} continue
      lassign [[$load getInst] getLocation] lx ly
      if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) < $eco_slew_far} continue
      set corner ""
      foreach point [list [list $dx $ly] [list $lx $dy]] {
        if {[eco_in_rows {*}$point]} { set corner $point; break }
      }
      if {$corner eq ""} {
        puts "slew edits: $name to [[$load getInst] getName] has no rows at either corner"
        continue
      }
      set x [expr {[lindex $corner 0] / double($dbu)}]
      set y [expr {[lindex $corner 1] / double($dbu)}]
      set made [insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [$net getName]] \
        -load_pins [list [eco_pin $load]] -location [list $x $y] -buffer_name slew_corner_$inserted \
        -net_name slew_corner_net_$inserted]
      set buffer [eco_inserted_instance $made slew_corner_$inserted]
      puts [format "slew edits: %s drives %s through %s at (%.2f, %.2f)" $name [[$load getInst] getName] \
        [$buffer getName] $x $y]
      incr inserted
    }
  }
  puts "slew edits: $resized drivers resized, $inserted corner buffers"
}

# registers on the combinational paths from and to the ports that match patterns, through every cell but registers
# and hardened blocks, on signal nets
proc eco_port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set front {}
  set back {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend front [$bterm getNet] } else { lappend back [$bterm getNet] }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
          continue
        }
        if {[dict exists $seen f[$inst getName]]} continue
        dict set seen f[$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  while {[llength $back]} {
    set next {}
    foreach net $back {
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} { dict set found [$inst getName] $inst; continue }
        if {[dict exists $seen b[$inst getName]]} continue
        dict set seen b[$inst getName] 1
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
        }
      }
    }
    set back $next
  }
  return [dict values $found]
}

# a leaf's registers split into groups of at most eco_skew_group by halving along the longer side of their box
proc eco_skew_parts {items} {
  if {[llength $items] <= $::eco_skew_group} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [[lindex $item 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{index a b} {
    set pa [[lindex $a 0] getLocation]
    set pb [[lindex $b 0] getLocation]
    set d [expr {[lindex $pa $index] - [lindex $pb $index]}]
    if {$d == 0} { return [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]] }
    return [expr {$d < 0 ? -1 : 1}]
  }} $index] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_skew_parts [lrange $sorted 0 [expr {$half - 1}]]] [eco_skew_parts [lrange $sorted $half end]]]
}

proc eco_useful_skew {} {
  global eco_skew_slack eco_skew_step eco_skew_most eco_skew_launch_keep eco_skew_port_window eco_skew_cell eco_skew_ports
  set block [ord::get_db_block]
  set port_regs [eco_port_registers $eco_skew_ports]
  if {![llength $port_regs]} {
    error "useful skew: no port registers"
  }
  set port_mean [eco_mean_arrival [lmap inst $port_regs {$inst findITerm CLK}]]
  puts [format "useful skew: %d port registers, mean clock arrival %.1f ps" [llength $port_regs] $port_mean]
  # registers that miss, by their clock net
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || [$clock getNet] eq "NULL"} continue
    set slack [eco_setup_slack $data]
    if {$slack >= $eco_skew_slack} continue
    dict lappend groups [[$clock getNet] getName] [list $inst $slack]
  }
  set moved 0
  set inserted 0
  dict for {net_name items} $groups {
    set worst 1e9
    set launch 1e9
    set late -1e9
    foreach item $items {
      lassign $item inst slack
      set worst [expr {min($worst, $slack)}]
      foreach output {QN Q} {
        set q [$inst findITerm $output]
        if {$q ne "NULL"} { set launch [expr {min($launch, [eco_setup_slack $q])}] }
      }
      set late [expr {max($late, [get_property [eco_pin [$inst findITerm CLK]] arrival_max_rise])}]
    }
    set count [expr {min($eco_skew_most, int(ceil(($eco_skew_slack - $worst) / $eco_skew_step)))}]
    while {$count > 0 && ($launch - $count * $eco_skew_step < $eco_skew_launch_keep
                          || $late + $count * $eco_skew_step - $port_mean > $eco_skew_port_window)} {
      incr count -1
    }
    puts [format "useful skew: %s, %d registers, worst %.1f ps, launch slack %.1f ps, latest clock %+.1f ps from the\
      mean: %d buffers" $net_name [llength $items] $worst $launch [expr {$late - $port_mean}] $count]
    if {$count == 0} continue
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach part [eco_skew_parts $items] {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach item $part {
        set inst [lindex $item 0]
        lappend pins [eco_pin [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set location [list [expr {$sx / [llength $part] / $dbu}] [expr {$sy / [llength $part] / $dbu}]]
      set net [get_nets $net_name]
      for {set k 0} {$k < $count} {incr k} {
        set made [insert_buffer -buffer_cell $eco_skew_cell -net $net -load_pins $pins -location $location \
          -buffer_name useful_skew_$inserted -net_name useful_skew_net_$inserted]
        set buffer [eco_inserted_instance $made useful_skew_$inserted]
        set clock_net [[$buffer findITerm Y] getNet]
        $clock_net setSigType CLOCK
        set net [get_nets [$clock_net getName]]
        incr inserted
      }
      puts [format "useful skew: %s, group of %d registers at (%.1f, %.1f) um" $net_name [llength $part] {*}$location]
    }
    incr moved [llength $items]
  }
  puts "useful skew: $inserted delay buffers in front of $moved registers"
}

proc eco_marker_nets {} {
  set report $::env(PSE_BUILD)/reports/route_drc.rpt
  if {![file exists $report]} {
    error "routing edits: no router report $report"
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -inline -line {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $markers] / 6 != [llength [regexp -all -inline -line {^\s*srcs:} $text]]} {
    error "routing edits: a marker of $report has no bounding box that this script reads"
  }
  set freed [dict create]
  set mirrored 0
  foreach {whole names x0 y0 x1 y1} $markers {
    set cx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set cy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    foreach source [regexp -all -inline {net:\S+} $names] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "routing edits: the router's $source is not in the database"
      }
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      set nets [list $net]
      # a cell of the net under the marker is mirrored in its row, so that its pins are reached from elsewhere;
      # all its nets are then routed again
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || $cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} continue
        set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        lassign [$inst getLocation] lx ly
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $mirror
        $inst setLocation $lx $ly
        $inst setPlacementStatus $status
        puts "routing edits: [$inst getName] mirrored to $mirror under the marker at ($x0, $y0)"
        incr mirrored
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] in {SIGNAL CLOCK}} { lappend nets [$other getNet] }
        }
      }
      foreach routed $nets {
        if {[dict exists $freed [$routed getName]] || [$routed getWire] eq "NULL"} continue
        odb::dbWire_destroy [$routed getWire]
        dict set freed [$routed getName] 1
        puts "routing edits: [$routed getName] loses its wires"
      }
    }
  }
  puts "routing edits: [expr {[llength $markers] / 6}] markers of the routed stage read, $mirrored cells mirrored, wires of\
    [dict size $freed] nets removed"
}

# verdict edits: one delay buffer on each net that a verdict output of the condition unit drives, at the centre of
# its loads
proc eco_verdict_edits {} {
  global eco_verdict_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  foreach iterm [[$block findInst u_condition] getITerms] {
    if {![$iterm isOutputSignal] || ![string match vrd_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend pins [eco_pin $load]
      lassign [[$load getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {![llength $pins]} {
      error "verdict edits: [$net getName] from u_condition/[[$iterm getMTerm] getName] has no load"
    }
    set location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
    set made [insert_buffer -buffer_cell $eco_verdict_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name verdict_delay_$inserted -net_name verdict_delay_net_$inserted]
    eco_inserted_instance $made verdict_delay_$inserted
    incr inserted
  }
  if {!$inserted} {
    error "verdict edits: u_condition has no verdict output with a load"
  }
  puts "verdict edits: $inserted delay buffers on the verdict outputs"
}

rename eco_clock_edits eco_clock_edits_plain
proc eco_clock_edits {} {
  eco_clock_edits_plain
  eco_slew_edits
  eco_useful_skew
  eco_verdict_edits
  eco_marker_nets
  # the timer keeps the clock network of before the new clock buffers until the clocks are propagated again (a probe
  # of pass-6-top read a worst setup slack of -811 ps on no path before, -0.9 ps after)
  set_propagated_clock [all_clocks]
  puts "top edits: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
