# A round on the routed top repairs only its misses: setup to 0 ps, hold to the stage's margin, slew and
# capacitance to 5% below their limits (release-1.0-top left 49 pins over the slew limit, worst 0.425 ns against
# 0.32 ns). A trial round on the release database (175 new or resized cells, 175 nets rerouted) moved setup from
# -31.1 to +1.6 ps in its own timing before its router was stopped; one round is run.
set eco_setup_margin 0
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
# Hold into the tiles is repaired with 20 ps more than the constraints' 10 ps of hold uncertainty, in this stage
# only: the tiles' timing views place the capture at their inputs earlier than the registers behind them, so that
# flat timing of pass-5 read the segment bus into tile 3 at -10.8 ps of hold at FF (station 3's q[70] into
# u_tile3/seg_bus[70], captured at 462.5 ps, 88 ps after the launch) where the top's own timing read +7.5 ps on the
# same routed database (probe of pass-5-top); and into tile 0 at -3.7 ps. A pin's clock uncertainty replaces the
# clock's, so 30 ps here is 20 ps more.
set eco_tile_hold_uncertainty 30.0
rename read_constraints pse_read_constraints_plain
proc read_constraints {{sdc ""}} {
  pse_read_constraints_plain $sdc
  set_clock_uncertainty -hold $::eco_tile_hold_uncertainty [get_pins {u_tile*/clk}]
}
