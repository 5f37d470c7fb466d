# outline at freeze: 54% utilization (the placed cells and macros, 14,620 um2, over 27,380 um2 of core), at the width
# where the chip's M7 bands still take a third of the tracks; widths are multiples of 0.432 um (sites of 0.054 and M5
# tracks of 0.048), heights of 2.16 um (the common step of rows, 0.27, and M4 tracks)
set die_width 209.952
set die_height 133.92
set core_margin 1.08
set utilization_target 54
set utilization_tolerance 6

# memories keep cells 5 um away
set halo 5.0
set place_density 0.60

# routing stays below the top's M7
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set top_supply_layer M6

# Every port is on the south edge, which faces the hub (tiles 2 and 3 are mirrored at the top). Groups sit in the
# gaps between the reserved M7 bands of the top, so the top's wires drop straight onto them. The segment bus takes
# the two central gaps, and the clock and reset stand between them.
set pin_plan {
  {{tbl_rvalid tbl_rdata*} bottom M5 20 40}
  {{tbl_bus*} bottom M5 50 70}
  {{seg_bus[0:87]} bottom M5 80 100}
  {{clk rst_n} bottom M5 104 106}
  {{seg_bus[88:175]} bottom M5 110 130}
  {{evt_valid evt_data* evt_credit} bottom M5 140 160}
  {{seg_credit* cfg_idle tile_index* scan_en scan_in* scan_out*} bottom M5 170 190}
}

# scan chains by clock domain, with the scan port index of each
set scan_chains {clk {0 1 2 3 4}}
set scan_no_last {*sync?stage1*}
set scan_max_length 1000

# Pass-1 routed miss: 2 clock pins at 89.9 ps of slew at TT, on a leaf net of 13 sinks spread over 46 um and
# routed on M2 and M3. With leaf clusters of 20 um at most, the tree's skew before repair fell from 278 to 254 ps and
# hold repair took 2,477 buffers in place of 2,535 (probe runs of the clock tree and repair stages). A hold margin of
# 14 ps took 3,883 buffers, and one of 20 ps ran out of buffers (RSZ-0060) after 6,279, so the margin stays at 10.
set cts_cluster_diameter 20
