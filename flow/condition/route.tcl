# In pass-1 the detailed router's passes on this unit took 15 to 40 minutes each, with 9,637, 2,310, 1,930, 1,017
# and 818 violations after passes 0 to 4, and a few regions kept most threads idle. The first full pass stops after
# pass 2 (three passes), so that sign-off sees the routed unit; the congested regions are for closure.
set route_iterations 2
