pass-5: the condition unit's tree padded, the top's channel 2 emptied, routed repair at the top
==============================================================================================

Release 1.0 left the condition unit at -21.8 ps of setup with 69 ps of clock skew against its worst path and 80 ps
of port skew, and the top with 29 shorts, one LVS short and its IR hot spot at the dispatcher's region, all at the
condition unit's west edge. Pass-5 pads the condition unit's tree as the top's, takes the top's lane scheduler and
register block out of channel 2 into the dispatcher's region, ends the region's rows beside the condition unit in
the middle of the reserved band, and turns on the routed repair at the top. The tile's database and sign-off of
release 1.0 stand, since none of its inputs changed. Stages ran with ``make`` at 7 threads in new build folders,
and sign-off with ``signoff run signoff/<level>.toml --record --out build/signoff/<level>``.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line or probe that called for it
   * - condition unit: register tree padded to its latest group (``clock_balance.tcl`` after ``clock_gates.tcl``,
       as at the top)
     - release-1.0-condition: the worst setup path launched at 315.1 ps and captured at 245.9 ps, and the reset
       synchronizer ``rst_q`` clocked at 234.8 ps against a port-register mean of 314.8 ps
   * - top: the lane scheduler and the register block placed in the dispatcher's region (were in channel 2)
     - release-1.0-top: the 29 shorts lay in channel 2 between x = 50.5 and 98 um among ``u_lanes`` and ``u_regs``
       wires and the rails' via stacks, where 2,270 lane cells and 202 register cells filled the channel's 50 um next
       to the region; the worst setup path ran from ``u_lanes`` ``alloc_q`` in the channel to the slot table's
       clock-gate enables in the region
   * - top: the region's rows beside the condition unit end at x = 45 um, the middle of the reserved band at 40 to
       50 um (were at 50.27 um)
     - release-1.0-top ``ir/VSS.voltage.csv``: along the row at y = 367.47 um the drop rose from 2.8 mV at x = 38.3 um
       to 15.8 mV at 50.0 um, so 13 of the 15.8 mV built up on the last 11 um of rail east of the strap pair at
       37.7 to 39.4 um, which nothing fed from the east
   * - top: the legalizer may move a cell 100 um along the rows and 50 um across them (a wrapper of
       ``detailed_placement`` in ``flow/top/settings.tcl``)
     - trial runs below: with the shorter rows, repeaters that the placement's repair puts over the condition unit
       found no free site within the default reach (DPL-0036)
   * - top: routed repair on (``flow/top/eco.tcl``: setup to 0 ps, slew and capacitance 5% below their limits, one
       round)
     - release-1.0-top: setup -31.1 ps, 49 slew misses; the ECO trial on the release database had reached +1.6 ps in
       its own timing before it was stopped
   * - the router's copies of the blocks' LEF views are rewritten only when their content changes
     - a new checkout gave ``block_lef.tcl`` a new date, so make rewrote the copies and reran the top from its
       floorplan although no input had changed

Trials of the top
-----------------

Each trial ran from the floorplan on the condition unit of release 1.0 and stopped where it failed or was judged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.0
     - Result
   * - a
     - lane scheduler in the region; hard placement blockage over the region beside the condition unit from
       x = 40 um
     - global placement diverged (GPL-0305): the placer counted the blockage's 1,257 um2 as fixed area in every
       region, channel 2's utilization read -2,894%
   * - b
     - lane scheduler in the region; rows beside the condition unit end at x = 40 um
     - detailed placement failed on 9 repeaters over the unit's west part (DPL-0036)
   * - c
     - as b, rows end at x = 45 um
     - DPL-0036 on 3 repeaters at x = 68 to 70 um
   * - d
     - as c, legalizer reach 60 x 30 um
     - DPL-0036 on 1 repeater at (102.9, 339.95) um, 58 um east of the rows and 36 um above channel 2
   * - e
     - as d, reach 100 x 50 um, condition unit of pass-5, routed repair on
     - global route: 72 of overflow, setup -164.8 ps before repair and -124.2 ps after it, the worst paths from the
       register block's control registers (``clear_valid``, ``ctrl_min_free``) in channel 2 into the dispatcher and
       the lane scheduler; stopped
   * - f
     - as e, with the lane scheduler and the register block in channel 2 as in release 1.0
     - global route: 57 of overflow, setup -119.8 ps and hold -41.7 ps before repair; stopped during its repair,
       since pass-5-top (both units in the region) read better
