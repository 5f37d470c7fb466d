pass-9: grouped useful skew in the top's routed repair, all levels rebuilt
==========================================================================

Pass-8 left the top's clock slew at TT at 62.3 ps on 13 clock pins of the egress output registers (limit 60 ps).
They hung on one useful-skew buffer, a BUFx4 that the routed repair had put in front of 30 registers of one clock
leaf. Pass-9 changes only the top's routed repair (``flow/top/eco.tcl``, commit 87773e6): the registers of a leaf
that take useful skew are split by place into groups of at most 16 (``eco_skew_group``), halving along the longer
side of their bounding box, and each group gets buffers of its own. The same commit names the 13 constant bits of
the condition unit's read data one by one in the top's static crossing entry (``signoff/top.toml``), which before
named the whole bus.

The build folder was empty (a new machine), so every level was built again from committed files:
``make -j2 layout-tile layout-condition`` (7 threads each, 44 minutes, beside a CI run), then ``make layout-top``
(7 threads, 2 h 8 min, of which the routed repair took 56 minutes). The tile and the condition unit were signed off
again on their new databases (``signoff run signoff/LEVEL.toml -j 4``, not recorded): both SIGNOFF PASS with every
figure equal to that of release-1.0-tile and pass-6-condition (tile setup +8.3 ps, hold +1.9 ps at FF, power 47.6
mW; condition unit setup +6.6 ps, hold +3.8 ps at FF, power 33.0 mW), so ``runs/signoff.csv`` keeps their rows.

The routed repair
-----------------

The round read the routed top at setup -35.1 ps and hold -22.3 ps before its edits. The useful-skew
step took 290 registers, as in pass-8, and now put 31 delay buffers in front of them (22 in pass-8): the 30 registers of
``clknet_leaf_64_clk_regs`` went to two groups of 15, those of ``clknet_leaf_61_clk_regs`` likewise, and six more
leaves of 20 to 28 registers to two groups each. It placed the 65 verdict delay buffers as in pass-8, mirrored two
cells under the routed stage's markers, and inserted 38 hold buffers; 1,302 new, resized or moved
cells, and the wires of 1,312 nets removed for rerouting. The router's first attempt stopped on a pin with no access point (DRT-1231, a register of
``u_dispatcher/u_slots``), and the eco's second attempt, with the wires of 5 more nets removed, routed with no
violation. The flow read setup -1.9 ps and hold -1.9 ps after the round (the hold figure with the ingress inputs' 10
ps less minimum input delay).

Sign-off
--------

A first sign-off (``signoff run signoff/top.toml --record -j 12``, ``--out build/signoff/top``) ended SIGNOFF FAIL
on one item: the clock slew at TT was 53.26 ps with no pin over the limit, so the pending row
``top:clocks:slew/*`` had nothing left to cover, and the command asks for such a row to be removed. Every other
group passed but the die area goal, which is pending. The row was removed and the same sign-off was run again as
pass-9-top (``--record -j 10``, ``--out build/signoff/top2``): **SIGNOFF OPEN**, 28 check groups passed, only
``goals`` open (die area), with the figures below, equal to those of the first run. Flat timing read the first run's netlist and
parasitics, which are those of the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-8c (run pass-8-top)
     - pass-9 (run pass-9-top)
   * - Setup WNS, func, SS
     - +10.7 ps
     - +10.9 ps (``u_dispatcher/skid_valid_q`` to ``u_dispatcher/head_q[189]``)
   * - Hold WNS
     - +0.1 ps at FF
     - +0.05 ps at FF (``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``), +3.0 ps at SS, +5.4 ps at TT
   * - Clock slew at TT
     - 62.3 ps on 13 pins, over the 60-ps limit
     - 53.3 ps (``u_dispatcher/u_slots/g_entry[29].g_seq.stored_seq[23]/CLK``), no pin over
   * - Port skew at SS
     - 48.1 ps
     - 47.3 ps (``u_dispatcher/skid_match_q[12]`` at 0.7194 ns, mean 0.6721 ns)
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
     - 4,420 um2
     - 4,419 um2
   * - Crossings
     - pass; the static entry named the whole read bus
     - pass, 9 of 9 items; the static entry takes exactly the 13 named constant bits (13 crossings, printed as not
       verified), and no crossing is unlisted, so the 19 live read-data bits cross no domain
   * - Flat timing
     - FAIL: one endpoint at -0.0 ps inside tile 0
     - FAIL: the same endpoint at -0.0 ps inside tile 0; verdicts +7.1 ps, ingress +3.4 ps (run pass-9-flat)

The egress output registers that read 62.3 ps in pass-8 are no longer among the worst clock pins; the worst, 53.3
ps, is a clock pin of a register of the dispatcher's slot table.

Flat timing, run pass-9-flat (``make flat-timing`` with four threads on release-1.0-tile, pass-6-condition and the
first sign-off of the pass-9 top): setup met everywhere; hold met everywhere but the one endpoint inside tile 0 that
has read -0.0 ps at FF since pass-6-flat; the verdicts into the egress queue at +7.1 ps (+4.5 in pass-8-flat); no
part of a split stage over its budget. The flat timing document has the tables, and the bus plan the stage table of
this run.

Own checks and records
----------------------

``make -k own-checks`` on the pass-9 routed databases: the four-state reset check, the SLVT share (0% at every
level), scan shift through all 32 chains of the top (and the 5 of the tile and 6 of the condition unit alone) and
the reserved-band check (no M7 shape and no V6 or V7 cut in the 7 bands, 14,884 M7 shapes and 484,548 cuts read)
pass; utilization fails at the condition unit (54.7%, pending). ``make m7-tracks`` counted 1,325 M7 wires and the
same tracks as in pass-8 (the segment bus on 176 tracks over tiles 1 and 2 and 82 over the condition unit).
``make doc-images``: the tile's and the condition unit's pictures are byte for byte those of pass-8; the top's
routed picture and the engine picture are new.

What failed, and what was not run or not checked
------------------------------------------------

* The top is SIGNOFF OPEN on its die area goal (+2.5%), pending since pass-4.
* Flat timing fails on one endpoint inside tile 0 (-0.0 ps); it needs a new tile and stands in ``signoff/pending``.
* The condition unit's utilization (54.7%) was not worked on; it stands in ``signoff/pending``.
* The tile's and the condition unit's sign-off runs of this pass were not recorded, since their figures equal the
  recorded ones; their databases were not compared byte for byte with those of pass-8, which were on the old
  machine.
* The four mutants of the top that survive the draw have no new tests in this pass (testbench document).
