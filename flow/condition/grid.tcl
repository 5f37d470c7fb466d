source $::env(PSE_ROOT)/flow/scripts/partition_grid.tcl

# Pass-2 read 1.02% of static drop (limit 1.0%) at the pending buffer's memory, whose M4 supply stripes reach the M6
# pins through the core's M5 straps every 5.4 um. The memories get M5 straps of their own halfway between those.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_connect -grid memories -layers {M5 M6}
