pass-6: the dispatcher's region ends at its rows, routed clock edits
=====================================================================

Pass-5 left the condition unit with port skew and clock slew behind its configuration entries' clock gates and
-3.7 ps of setup, and the top at -154.0 ps of setup with 278 router violations, 12 DRC markers and 13 LVS shorts in
the dispatcher's region. Pass-6 finds the top's cause in the region's box, not in the units placed in it, and
edits the routed clock trees of both levels. The tile's database and sign-off of release 1.0 stand, since none of
its inputs changed (``flow/scripts/eco.tcl`` is unchanged; ``eco_clock.tcl`` is hashed only into the eco stage of
the condition unit and the top). Stages ran with ``make`` at 7 threads in a new build folder (flow of 9d8756d), and
sign-off with ``signoff run signoff/<level>.toml --record --out build/signoff/<level>``.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line or probe that called for it
   * - top: the dispatcher's region ends where its rows end beside the condition unit (x = 44.982 um; was the
       unit's edge less the halo, 50.27 um), ``flow/top/regions.tcl``
     - probe of the pass-5 stages (cell area per 5 x 10 um bin of row area): the region's columns at x = 35 to 45 um
       stood at 55-65% after global placement and at 90-100% after detailed placement. At global placement 1,892
       cells (348 um2: 261 of the dispatcher, 40 of the register block, 13 of the slot table) stood at x = 45 to
       50.5 um, inside the region's box but beside rows that pass-5 had ended at x = 45 um, and the legalizer packed
       them into the nearest rows. The lane scheduler and the register block had only 7 um2 in the crowded part.
   * - condition unit: routed clock edits before the routed repair (``flow/scripts/eco_clock.tcl``, settings in
       ``flow/condition/eco.tcl``): a clock gate whose registers arrive more than 50 ps after the free registers'
       mean at the slow corner loses the delay buffer in front of it if its enable and its registers' data inputs
       keep 40 ps of setup slack; a clock buffer that leaves a register's clock pin above 60 ps of slew at the slow
       corner is upsized one step
     - pass-5-condition: the configuration entries' 896 registers arrived at 392.3 ps mean against the port
       reference of 347.1 ps at SS (worst port register 404.8 ps); in the flow's routed timing the 64 entry gates'
       clock pins stood at the free registers' mean (333 against 346 ps) and their registers 95 ps later, so the
       delay buffers that ``clock_gates.tcl`` had put in front of the gates on the placement's estimate made them
       late. The leaf buffer of ``g_entry[24]`` left 69.5 ps of slew at the slow corner (61.8 ps at TT in sign-off).
   * - top: the same slew rule at 60 ps (``flow/top/eco.tcl``)
     - pass-5-top: clock slew 64.1 ps at TT on 7 pins; 127 register clock pins under 8 leaf buffers above 60 ps at
       the slow corner in the flow's routed timing
   * - top: hold into the tiles repaired with 30 ps of hold uncertainty on the tiles' clock pins (20 ps more than
       the constraints), in the routed repair only
     - pass-5-flat: the segment bus from station 3 into tile 3 missed hold by 10.8 ps at FF where the top's own
       timing read +7.5 ps on the same path (``u_tile3/seg_bus[70]``; probe of pass-5-top): the tile's view places
       the capture earlier than the register behind the pin. A pin's clock uncertainty replaces the clock's, so the
       value is 30 ps. The probe showed 15 ps to move that slack by 5 ps only, which is how the replacement was seen.

Trial of the top
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against pass-5
     - Result
   * - 6a
     - the region's box ends at the rows' end; pass-5 flow otherwise, on the condition unit of pass-5 (from placement)
     - global route with 0 overflow (pass-5: 185 at the unit's west edge), setup -34.7 ps before repair and -4.7 ps
       after it (pass-5: -33.4 ps after), hold +9.9 ps; the region's bins at 50-80% after the tree, a few at 94-95%
       at x = 40 to 45 um, y = 360 to 380 um (repeaters legalized from over the unit). Stopped at global route, since
       the condition unit changed after it.

The condition unit
------------------

The routed clock edits removed 68 gate delay buffers (all that were late; the read-data gate's enable had 40 ps or
more of setup slack on the routed database before repair) and upsized 5 clock buffers (three BUFx4 to BUFx6f, two
BUFx8 to BUFx12f). The round's repair then made 200 new, resized or moved cells and rerouted 154 nets; the flow's
timing read setup +6.6 ps and hold -2.1 ps after it, with 0 router violations. Sign-off: a first run with the
pass-5 rows (not recorded) failed only on the ``condition:slack`` and ``condition:clocks`` rows, under which nothing
failed any more; with both rows removed, run pass-6-condition gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-5-condition
     - pass-6-condition
   * - Setup WNS, func, SS
     - -3.7 ps on 1 endpoint
     - +6.6 ps (``u_pipeline.d_source_q[2]`` to ``u_pipeline.bank_write_data[93]``)
   * - Hold WNS
     - +7.6 ps at FF
     - +3.8 ps at FF, +21.6 ps at SS
   * - Port skew at SS
     - 57.8 ps on 3 registers
     - 43.5 ps (``u_output.vrd_data[41]`` at 297.1 ps, mean 340.7 ps), 0 of 464 over
   * - Clock slew at TT
     - 61.8 ps on 2 pins
     - 42.1 ps
   * - IR, DRC, LVS, router
     - 0.34%, clean, clean, 0
     - 0.34%, clean, clean, 0
   * - Cell area, utilization (own check)
     - 4,112 um2, 54.7%
     - 4,104 um2, 54.7% (10,025 of 18,341 um2)

The top
-------

The top ran from its floorplan on the pass-6 condition unit. Global route: 0 overflow, setup -49.0 ps before repair
and -21.3 ps after it (worst ``egr_tready`` into the egress queue), hold +9.8 ps. The router ended at 2 violations
in 41 minutes (pass-5: 397 after 12 passes). The flow's routed timing read setup -35.1 ps, hold -12.3 ps (with the
tiles' 30 ps) and 29 slew or capacitance misses; the round upsized 7 clock buffers for slew (no gate was late by 50
ps) and made 353 new, resized or moved cells (424 nets rerouted, 5 more after a DRT-1231), after which the flow read
setup -37.6 ps, hold +5.0 ps and 11 slew or capacitance misses; the rebuffering of the ``egr_tready`` fan-out failed
(RSZ-0075). A first sign-off run with the pass-5 rows (``--out build/signoff/top-a``, not recorded) showed
``clocks``, ``drc`` and ``lvs`` passing under stale rows and the tile's sign-off folder missing from this build
(``levels``; power without the tiles); the rows were corrected and the tile's release sign-off folder copied in,
and run pass-6-top is the recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-5-top
     - pass-6-top
   * - Setup WNS, func, SS
     - -154.0 ps on 407 endpoints
     - -20.2 ps on 64 endpoints (``egr_tready`` to ``u_egress/queue_q[0][21]``), -0.357 ns in all
   * - Hold WNS
     - +17.3 ps at SS, +3.4 ps at FF
     - +2.2 ps at SS, +5.2 ps at FF
   * - Slew
     - 15 pins at SS (worst 0.410 ns)
     - 11 pins at SS, 1 at TT and FF (worst ``wire1287/A``, 0.42 ns)
   * - Port skew; clock slew
     - 44.9 ps; 64.1 ps on 7 pins
     - 37.2 ps; 53.3 ps (both pass)
   * - Router violations, DRC, LVS
     - 278 (177 shorts), 12 judged markers, 13 shorts
     - 2 M3 spacing to VSS, clean, clean
   * - IR drop
     - 1.32%
     - 1.17% on VSS, at the register block (44.2, 314.6 um)

What is left at the top: the setup miss lies on the egress queue's input path from ``egr_tready`` (550 ps of
external delay, seven cells of ready and enable logic across a fan-out of the queue's registers), which the routed
repair could not rebuffer; the slew miss is one repeater net of ``seg_bus[94]`` that runs from the dispatcher's
region over the condition unit to repeaters at x = 111 um in channels 1 and 2 (some 190 um, with no rows under the
unit for a buffer); and the two router violations are M3 spacing to VSS on scan-enable nets at channel 2's rails.
None of them was worked on in this pass.

What failed, and what was not run or not checked
------------------------------------------------

* The top is not signed off (above); the condition unit and the tile are.
* Flat timing of pass-6 (pass-6-flat): FAIL, setup -14.2 ps inside the top (egress input), hold -2.8 ps at SS at an
  ingress port and -5.7 ps at FF on the segment bus into tile 0; see the flat timing document.
* The own checks ran on the pass-6 databases (``make -k own-checks``): reset, SLVT share, scan shift through all
  32 chains and the reserved-band check (14,924 M7 shapes, 484,568 V6 and V7 cuts) pass; utilization fails at the
  condition unit (54.7%).
* ``make signoff`` as one command was not run; the levels were built and signed off one at a time, as listed.
