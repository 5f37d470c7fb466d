pass-8: hold margin for flat timing in the top's routed repair
==============================================================

Pass-7 left flat timing at -3.3 ps of hold at FF on 9 endpoints: the condition unit's verdicts into the egress queue
(``u_condition/vrd_data[39]`` to ``u_egress/queue_q[2][39]``), which the top's own sign-off read at +2.4 ps, and
ingress port paths (``ing_tdata[153]`` to ``u_dispatcher/head_q[153]``, -1.9 ps flat, +1.4 ps in sign-off). Pass-7's
round repaired hold to 10 ps, and the routing of its new cells then took up to 8 ps of it. Pass-8 changes only the
top's routed repair (``flow/top/eco.tcl``). Each run reran the top's eco stage from the pass-7 routed database, which
no input change touched, then its final stage, views and GDS, with ``make layout-top`` at 7 threads in a build
folder copied from pass-7.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Routed repair
     - Result
   * - pass-8a (d79d357, not recorded)
     - 20 ps of hold uncertainty on the clock pins of the 328 registers that the verdict outputs feed, and 10 ps less
       minimum input delay on the ingress inputs, in the round only
     - sign-off stopped after its timing groups: setup -6.9 ps at SS on 17 endpoints (``egr_tready`` to
       ``u_egress/queue_q[0][29]``), every other group before ``drc`` passing
   * - pass-8b (1729e29, not signed off)
     - as pass-8a, with 30 ps of setup uncertainty on each pin that takes a hold uncertainty of its own
     - the flow read setup -39.8 ps after the round (``egr_tready`` to ``u_egress/_3462_``, through the new hold
       buffer ``hold7043``); sign-off not run
   * - pass-8c (c83664d)
     - one BUFx2 at the loads of each verdict output in place of the queue registers' hold uncertainty; the ingress
       and setup-uncertainty changes as in pass-8b
     - see below

Pass-8a: a pin's hold uncertainty removes its setup uncertainty
---------------------------------------------------------------

In pass-8a the useful skew at the egress queue went to 50 registers (11 buffers), against 290 registers (22
buffers) in pass-7, and sign-off missed setup on ``egr_tready`` into the queue. ``queue_q[0][29]`` had lost its two
useful-skew buffers. A probe on the pass-7 database showed the cause: after ``set_clock_uncertainty -hold 20`` on the
register's clock pin, the setup path to it loses its ``clock uncertainty`` line, and its slack rises from 132.5 to
162.5 ps. OpenSTA takes a pin's own uncertainty in place of the clock's, and a pin given only a hold value has no
setup value. The round therefore read the queue's setup 30 ps too well. The same holds for the 40 ps of hold
uncertainty on the tiles' clock pins since pass-6: the round read the top's paths into the tiles without setup
uncertainty (sign-off and flat timing met them, +40.9 ps flat at SS). From pass-8b each such pin also gets 30 ps of
setup uncertainty.

Pass-8b: hold uncertainty on the queue reaches egr_tready's paths
-----------------------------------------------------------------

With the setup uncertainty restored, the useful skew was that of pass-7 again (22 buffers, 290 registers), but the
hold repair, now asked for 30 ps at the queue's registers, also lengthened the short paths from ``egr_tready`` into
them. It put ``hold7043`` (BUFx2, 68.6 ps at 67 ps of slew) on the branch of ``egr_tready``'s net that feeds the
queue's read control, and after routing the flow read::

    u_egress/_3462_/D (SDFHx1_ASAP7_75t_L) 1577.6 1617.4  -39.8 (VIOLATED)
    u_egress/read_q[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1577.7 1617.4  -39.7 (VIOLATED)

The queue's registers take data both from the verdicts and, through its shift and read control, from
``egr_tready``, so an uncertainty at their clock pins cannot add margin to the first alone. Pass-8c delays the
verdicts themselves: every verdict output keeps over 200 ps of setup slack (the stage's worst is 231.6 ps in
pass-7-flat). In a probe on the pass-7 database with estimated parasitics, one BUFx2 on each of the 65 verdict nets
took the verdicts' worst hold at FF from -2.9 to +9.5 ps, and their worst setup from 267.3 to 236.1 ps.

Pass-8c
-------

The round placed 65 BUFx2 (``verdict_delay_*``, in ``u_egress``) at the loads of the verdict outputs, the same 22
useful-skew buffers in front of 290 registers as pass-7, 152 resized drivers and 4 corner buffers, and 44 hold
buffers (2,448 hold buffers in the top against 2,395 in pass-7); 1,321 new, resized or moved cells and 1,325 nets
rerouted. The flow read setup -2.0 ps and hold -1.9 ps after it, the hold figure with the ingress inputs' 10 ps
less minimum input delay (+8.1 ps against the constraints).

A first sign-off of pass-8c (``signoff run signoff/top.toml --record -j 8``, layout at c83664d) ended
**SIGNOFF FAIL** on ``clocks``: clock slew at TT of 62.3 ps on 13 register clock pins of the egress block (limit 60 ps), with ``goals``
open as before. Every other group passed (27), DRC and LVS clean. The clock slew row was then added to
``signoff/pending``, and run pass-8-top, the same sign-off again (``--record -j 12``, ``--out build/signoff/top2``),
gave the figures below. Flat timing read the first run's netlist and parasitics, which are those of the same
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-7c (run pass-7-top)
     - pass-8c (run pass-8-top)
   * - Setup WNS, func, SS
     - +10.4 ps
     - +10.7 ps (``egr_tready`` to ``u_egress/queue_q[3][33]``)
   * - Hold WNS
     - +0.4 ps at FF
     - +0.1 ps at FF (``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``), +3.5 ps at SS, +5.4 ps at TT
   * - Clock slew at TT
     - 59.3 ps
     - 62.3 ps on 13 pins (``u_egress/egr_tdata[35]/CLK``), over the 60-ps limit
   * - Port skew at SS
     - 48.2 ps
     - 48.1 ps (``u_egress/queue_q[1][31]`` at 0.7206 ns, mean 0.6725 ns)
   * - Slew (data)
     - 0.3188 ns worst
     - 0.3188 ns worst (``u_regs/wire2483/A``), none over
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, power at TT
     - 1.32%, 234.0 mW
     - 1.32% on VSS (in tile 0, 104.976, 646.353 um), 234.0 mW
   * - Cell area (top's own)
     - 4,413 um2
     - 4,420 um2
   * - Flat timing
     - FAIL: hold -3.3 ps at FF on 9 endpoints
     - FAIL: one endpoint at -0.0 ps inside tile 0; verdicts +4.5 ps, ingress +3.4 ps (run pass-8-flat)

The 13 clock pins over the slew limit are egress output registers. In pass-7 and pass-8c alike,
``egr_tdata[35]`` is clocked by the useful-skew buffer ``useful_skew_136336`` (BUFx4 at 190.3, 299.2 um), which
drives 30 registers, and pass-7's sign-off read that pin at 59.3 ps. The verdict buffers stand a few um west of it
(``verdict_delay_0`` at 168.0, 300.0 um, for one). The wiring of the clock net before and after was not compared,
so the 3 ps are not traced to a cause. The eco's clock edits bound clock slew only before the round, at the slow
corner in the flow's own timing, and a BUFx4 leaf with 30 registers leaves no margin; a stronger useful-skew cell,
or the clock edits repeated after the round, is the next step.

Flat timing, run pass-8-flat (``make flat-timing`` with four threads on release-1.0-tile, pass-6-condition and
pass-8-top): setup met everywhere; hold met everywhere but one endpoint inside tile 0, a scan input at -0.0 ps at
FF that has read so since pass-6-flat; no part of a split stage over its budget. The flat timing document has the
tables, and the bus plan the stage table and the M7 tracks of pass-8-top (``make m7-tracks``: 1,325 M7 wires, the
segment bus on 176 tracks over tiles 1 and 2 and 82 over the condition unit).

Clean checkout
--------------

A clean clone of main (d2a2789) built the tile and the condition unit from its own files into an empty build folder
(``make layout-tile`` and ``make layout-condition``, 50 minutes side by side), and ``make signoff`` in the same clone,
moved on to d79d357 (only the top's eco script differs), built the top through its routed stage. The tile's and
the condition unit's netlists and Liberty and LEF views, and the top's routed database (``5_2_route.odb``), are
byte for byte those of the build folder of pass-7; the GDS files differ only in their headers. Its top's eco stage
was stopped twice, once for pass-8b's fix and once by the kernel's out-of-memory killer (28 GB, while a sign-off run
and flat timing ran beside it), and ``make signoff`` was not run to its end in this pass.

Own checks
----------

``make -k own-checks`` on the pass-8 routed databases (the tile of release 1.0, the condition unit of pass-6, the
top of pass-8c): the four-state reset check, the SLVT share (0% at every level), scan shift through all 32 chains
of the top (and the 5 of the tile and 6 of the condition unit alone) and the reserved-band check (no M7 shape and
no V6 or V7 cut in the 7 bands, 14,884 M7 shapes and 484,548 cuts read) pass; utilization fails at the condition
unit (54.7%, pending).

What failed, and what was not run or not checked
------------------------------------------------

* The top's clock slew (62.3 ps at TT on 13 pins) is new in pass-8c and stands in ``signoff/pending``, with the
  die area goal; the top is SIGNOFF OPEN with both.
* Flat timing fails on one endpoint inside tile 0 (-0.0 ps); it needs a new tile and stands in ``signoff/pending``.
* The condition unit's utilization (54.7%) was not worked on; it stands in ``signoff/pending``.
* The tile and the condition unit were not signed off again (release 1.0 and pass-6; their databases are unchanged).
* ``make signoff`` from the clean checkout did not complete (see above).
