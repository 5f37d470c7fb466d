# The first full pass takes the top's detailed route through passes 0 and 1 only: its global route was left with
# 260,000 of overflow (M3 over the blocks' edges and channel 1), and the condition unit's passes already took up to
# 40 minutes.
set route_iterations 1
