# outline at freeze: 23.328 um narrower than a tile (two 11.664 um pockets), from 52% utilization (the placed cells
# and macros, 9,500 um2, over 18,330 um2 of core); high enough for the 84 um banks with their halos
set die_width 186.624
set die_height 101.52
set core_margin 1.08
set utilization_target 52
set utilization_tolerance 6

# memories keep cells 5 um away
set halo 5.0
# At a density of 0.60 the detailed router still had 2,980 violations after three passes and 70 minutes, with global
# routing free of overflow; a sparser placement and global routes kept off the lower layers leave it pin access.
set place_density 0.52
set extra_layer_adjustments {M2 0.45 M3 0.35}

# routing stays below the top's M7
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set top_supply_layer M6

# The unit sits in the hub, with tiles 0 and 1 and the dispatcher to the north and tiles 2 and 3, the register
# block and egress to the south. A tile's events arrive on the side of that tile; verdicts leave to the south-east,
# towards the egress queue. The stretches line up with the top's M7 gaps (the unit stands 11.664 um in from the
# top's west edge).
set pin_plan {
  {{fch_* rep_*} top M5 38.3 58.3}
  {{clk rst_n scan_en} top M5 92 96}
  {{evt_valid[0:0] evt_data[0:63] evt_credit[0:0]} top M5 98.3 118.3}
  {{evt_valid[1:1] evt_data[64:127] evt_credit[1:1]} top M5 128.3 148.3}
  {{scan_in* scan_out*} bottom M5 8.3 28.3}
  {{cfg_*} bottom M5 68.3 88.3}
  {{evt_valid[2:2] evt_data[128:191] evt_credit[2:2]} bottom M5 98.3 118.3}
  {{evt_valid[3:3] evt_data[192:255] evt_credit[3:3]} bottom M5 128.3 148.3}
  {{vrd_*} bottom M5 158.3 175.3}
}

# scan chains by clock domain, with the scan port index of each
set scan_chains {clk {0 1 2 3 4 5}}
set scan_no_last {*sync?stage1*}
set scan_max_length 1000

# Pass-2 left 1,460 of its 1,930 router violations in one 20 um square of the signature table, where 57 of its 64
# clock gates stand among their registers with some 150 clock buffers, 57 gate delay buffers and 160 slew buffers.
# There the clock nets lose their non-default rule (double spacing), and leaf clusters stay within 20 um, which
# took the unit's clock and delay buffers from 928 to 707 (probe runs of the clock tree and repair stages).
# Setup missed by 6.8 ps on 5 endpoints, so repair keeps 10 ps of margin.
set clock_rules_off 1
set cts_cluster_diameter 20
set setup_margin 10
