# A round on the routed top repairs only its misses: setup to 0 ps, hold to the stage's margin, slew and
# capacitance to 5% below their limits (release-1.0-top left 49 pins over the slew limit, worst 0.425 ns against
# 0.32 ns). A trial round on the release database (175 new or resized cells, 175 nets rerouted) moved setup from
# -31.1 to +1.6 ps in its own timing before its router was stopped; one round is run.
set eco_setup_margin 0
set eco_slew_margin 5
set eco_cap_margin 5
set eco_electrical 1
set eco_rounds 1
