# The area at freeze (52% utilization: 9,500 um2 of cells and macros over 18,330 um2 of core) in a taller and
# narrower outline, so that the top's dispatcher gets a region of 50.5 um beside the unit (pass-4 hub, candidate b);
# still high enough for the 84 um banks with their halos
set die_width 159.408
set die_height 118.8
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

# The unit stands against the top's east edge, with the dispatcher's region to its west. Fetch and reply sit at the
# west end of the north edge, at the corner of that region and channel 1, since bank 0 fills the west edge. A tile's
# events arrive on the side of that tile, and verdicts leave to the south-east towards the egress queue. The north
# and south stretches line up with the top's M7 gaps (the unit stands 50.544 um in from the top's west edge).
set pin_plan {
  {{fch_* rep_*} top M5 2 30}
  {{clk rst_n scan_en} top M5 53 57}
  {{evt_valid[0:0] evt_data[0:63] evt_credit[0:0]} top M5 59.5 79.5}
  {{evt_valid[1:1] evt_data[64:127] evt_credit[1:1]} top M5 89.5 109.5}
  {{scan_in* scan_out*} bottom M5 4 20}
  {{cfg_*} bottom M5 29.5 49.5}
  {{evt_valid[2:2] evt_data[128:191] evt_credit[2:2]} bottom M5 59.5 79.5}
  {{evt_valid[3:3] evt_data[192:255] evt_credit[3:3]} bottom M5 89.5 109.5}
  {{vrd_*} bottom M5 119.5 136.5}
}

# scan chains by clock domain, with the scan port index of each
set scan_chains {clk {0 1 2 3 4 5}}
set scan_no_last {*sync?stage1*}
set scan_max_length 1000

# Pass-2 left 1,460 of its 1,930 router violations in one 20 um square of the signature table, where 57 of its 64
# clock gates stand among their registers with some 150 clock buffers, 57 gate delay buffers and 160 slew buffers.
# There the clock nets lose their non-default rule (double spacing), and leaf clusters stay within 20 um, which
# took the unit's clock and delay buffers from 928 to 707 (probe runs of the clock tree and repair stages).
# Pass-3 lost 32 ps of setup and 15 ps of hold at the input ports between the repair at global route and the
# routed unit (setup -22.3 ps with 10 ps of margin), so repair keeps 40 ps of setup margin. In the taller outline
# hold repair ran out of buffers (RSZ-0060) after 5,177 of them at +11.8 ps with 20 ps of margin, most on scan
# inputs, so it keeps 14 ps and leaves the routed misses to the ECO stage.
set clock_rules_off 1
# In the taller outline the tree builder's leaves spread from 235 to 330 ps at the slow corner (release-1.0-condition):
# the worst setup path (u_pipeline d_source_q to rep_state) lost 69 ps to skew, and the reset synchronizer was clocked
# 80 ps before the mean of the port registers. The unit's gates and leaves are therefore padded to its latest group
# as the top's are (clock_balance.tcl).
set clock_balance_scripts {clock_balance.tcl}
set cts_cluster_diameter 20
set setup_margin 40
set hold_margin 14
