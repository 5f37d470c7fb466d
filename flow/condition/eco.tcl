# No repair on the routed unit. In pass-3 a repair round (308 new or resized cells, 285 nets rerouted) left the
# router at 1,592 violations through every pass and setup at -82.2 ps (from -22.3 ps), and the second round stopped
# in the resizer (RSZ-0074, a global route that reaches 3 of 5 pins). The unit keeps its routed database, with the
# router's 0 violations and its timing misses.
set eco_repair 0
