# Outline: the partitions stacked from the north (tile 0, tile 1, condition unit, tile 2, tile 3) with a channel
# below each, 210 um wide. Channels are 11.88 um (44 rows) so that every block edge falls on the row grid.
set die_width 209.952
set channel 11.88
set tile_height 133.92
# The condition unit is 118.8 um high and 159.408 um wide, which leaves the top's own logic a region of 50.544 um
# to its west. Within the outline at freeze the region was 23.328 um, and the dispatcher filled it to 80% at global
# route (trial-a2-top).
set condition_height 118.8
set condition_width 159.408
set west_region [expr {$die_width - $condition_width}]
set die_height [expr {4 * $tile_height + $condition_height + 5 * $channel}]
# The rows start three rows above the south edge: with one row, the via stacks from the first rail to the M7 straps
# landed on M5 next to the APB and scan pins (M5, 0.19 um deep), and sign-off's LVS joined VDD, VSS and
# apb_pwdata[1] there (pass-2).
set row_margin 0.81
set channel_limit 12.0

# rows stop one row short of the blocks; at a density of 0.75 the dispatcher packed the west of channel 1 solid, and
# hold buffers landed 100 um from their paths
set halo 0.27
set place_density 0.55

# buses and scan lines cross whole partitions on M7, so long wires get repeaters
set max_wire_length 150

# With the router's block views (no M6 obstruction, flow/scripts/block_lef.tcl) the global route of the pass-1
# placement fell from 309,389 to 2,134 of overflow in ten passes, so the top keeps the default number of passes.
# M7 carries every wire that crosses a block, so its tracks are not derated.
set route_iterations 12
set extra_layer_adjustments {M7 0.0}
set clock_rules_off 1

# signals up to M7, supplies on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set top_supply_layer M9

# A third of the M7 tracks belong to the chip: 10 um bands at a 30 um pitch from 10 um in.
set reserved_layer M7
set reserved_bands {}
for {set x 10.0} {$x + 10.0 <= $die_width} {set x [expr {$x + 30.0}]} {
  lappend reserved_bands [list $x [expr {$x + 10.0}]]
}

# The hub (channel 2, the condition unit and channel 1) spans 291.6 to 434.16 um. Ingress and the core clock enter
# on its west edge beside the dispatcher's region. Egress leaves on the east edge at channel 2, since the condition
# unit stands against the rest of that edge, and APB and scan use the south edge beside the APB slave.
set pin_plan {
  {{ing_tvalid ing_tready ing_tlast ing_tuser*} left M4 297.5 313}
  {{ing_tkeep*} left M4 313 324}
  {{ing_tdata[0:127]} left M4 324 354}
  {{clk rst_n} left M4 354.5 356.5}
  {{ing_tdata[128:255]} left M4 357 387}
  {{egr_tvalid egr_tready egr_tdata*} right M4 292.0 303.0}
  {{apb_*} bottom M5 20 100}
  {{scan_en scan_in* scan_out*} bottom M5 110 190}
}

# own scan chains: five in clk, the highest index in apb_pclk
set scan_chains {clk {0 1 2 3 4} apb_pclk {5}}
set scan_no_last {*sync?stage1*}
set scan_max_length 1000

# Leaf clusters of 20 um at most: in a probe from the pass-2 placement, global-route overflow fell from 3,477 to
# 2,571 and setup TNS at global route from -199,575 to -75,276 ps (WNS -513.4 to -594.9 ps, hold WNS -306.8 to
# -232.2 ps, hold TNS -73,874 to -117,413 ps).
set cts_cluster_diameter 20
# After the tree, tree buffers that stand more than 12 um from their loads move to them, and then the register
# tree's leaves, gates and blocks are padded to its latest group (clock_balance.tcl). Moved at global route
# instead, as up to pass-4, a mid-tree buffer left a 97-um clock net behind, and the port registers spread from
# within 12 ps of the mean to 93 ps (probe of the pass-4 placement).
set clock_leaf_distance 12.0
set clock_balance_scripts {clock_leaves.tcl clock_balance.tcl}
# the routed top is repaired as the partitions are (flow/top/eco.tcl)
set eco_repair 1

# The placement's repair puts repeaters of the buses that cross the condition unit over the unit, where the
# legalizer's default reach (500 sites or 27 um along the rows, 100 rows across them) found no free site for three
# of them once the rows beside the unit were shortened (flow/top/macros.tcl; DPL-0036, trial runs of this pass), and
# at 60 by 30 um for one, 58 um east of those rows and 36 um above channel 2. At the top it may move a cell 100 um
# along the rows and 50 um across them.
if {[info commands detailed_placement] ne "" && [info commands pse_detailed_placement] eq ""} {
  rename detailed_placement pse_detailed_placement
  proc detailed_placement {args} {
    pse_detailed_placement -max_displacement {100 50} {*}$args
  }
}
