pass-7: scripted edits in the top's routed repair
=================================================

Pass-6 left the top at -20.2 ps of setup on 64 registers of the egress queue, 11 pins over the slew limit and two
router markers; flat timing missed hold into tile 0. Pass-7 changes only the top's routed repair
(``flow/top/eco.tcl``): the tile and the condition unit, and the top up to its routed stage, are those of pass-6 and
were not run again (no input changed). Each run below reran the top's eco stage from the pass-6 routed database and
then its final stage, views and GDS, with ``make layout-top`` at 7 threads in a build folder copied from pass-6.
Sign-off ran with ``signoff run signoff/top.toml`` (``--out`` of its own; ``--record`` only where the table says so).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change (``flow/top/eco.tcl``)
     - Report line or probe that called for it
   * - slew edits before the round's repair: a signal net with a standard cell's pin over a bound at the slow
       corner gets its repeater upsized to BUFx16f or its inverter to INVx8; where the driver is already BUFx16f,
       each far load gets a buffer at the corner of the path to it, where rows stand. The bound is 10% below the
       320 ps limit, and 30% (pass-7a, 7b) or 40% (pass-7c) below it for a load 100 um or more from its driver
     - pass-6-top: 11 pins over the limit after the round, the worst ``wire1287/A`` at 0.42 ns on the repeater net of
       ``seg_bus[94]`` from the dispatcher's region to channels 1 and 2 (driver already BUFx16f), the others on single
       nets of about 140 um over a tile from INVx2 and BUFx2 drivers. On the pass-6 routed database with its routed
       parasitics the flow read the same 11 pins as sign-off, and the edits left none above 303 ps (probe).
   * - useful skew: registers whose data input misses setup by more than 10 ps get one or two BUFx4 in front of
       their clock pins, one leaf net at a time, where the paths that they launch keep 40 ps of setup slack and their
       clock stays within 42 ps of the mean arrival at the port registers (the limit is 50 ps)
     - pass-6-top: the 64 misses lay on ``egr_tready`` (550 ps of external delay) into the egress queue. The budget
       counts from the late clock arrival at the reference register (709.4 ps) and the capture from the early one
       (615.6 ps at ``queue_q[0][21]``), so the 5% derates on the 0.7 ns tree take some 65 ps; the registers launch
       paths with 213 ps of slack or more. In a probe of the pass-6 database, 17 buffers in front of 208 registers
       took the flow's worst setup slack from -30.7 to -0.9 ps.
   * - after the edits, the clocks are propagated again
     - the same probe read a worst setup slack of -811 ps on no reportable path after ``insert_buffer`` on clock
       nets, and -0.9 ps once ``set_propagated_clock [all_clocks]`` had rebuilt the timer's clock network
   * - the nets of the routed stage's router markers lose their wires; from pass-7b the cell of the net under a
       marker is also mirrored in its row and all its nets are routed again
     - pass-6-top: the two M3 spacing markers to VSS on scan-enable nets were never touched by the round. Rerouted
       alone (pass-7a), the egress queue's net came out clean and the register block's (``net3327``, at the scan
       enable of ``u_dispatcher/skid_q[236]``) had its marker again, 36 nm to the west.
   * - 40 ps of hold uncertainty on every tile's clock pin in the round (30 ps in pass-6), and hold repaired to
       10 ps (5 ps) from pass-7b
     - pass-6-flat: hold -5.7 ps at FF from station 0 into tile 0; pass-7a (40 ps on tile 0, 30 ps on the others):
       +1.4 ps into tile 0 but -0.0 ps on the table bus into tile 3 at SS in flat timing, and the egress queue's scan
       inputs at -2.3 ps at FF in the flow and in sign-off alike, the verdicts from the condition unit into the queue
       at -0.8 ps in the top's sign-off and -4.8 ps in flat timing

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Routed repair
     - Sign-off of the top
   * - pass-7a (not recorded, ``--out build/signoff/top-a``)
     - 38 drivers resized and 2 corner buffers, 22 useful-skew buffers in front of 290 registers, 2 marker nets
       rerouted; 658 new, resized or moved cells, 174 hold buffers; the flow read setup -1.7 ps, hold -2.3 ps,
       2 slew misses and 1 router marker after it
     - SIGNOFF FAIL (stale pending rows, and the ``record`` check against pass-6's setup figure): setup +13.2 ps at
       SS; hold -2.3 ps at FF on 7 scan inputs of the egress queue; slew on 2 pins (``wire2698/A`` 0.3236 ns,
       ``wire2687/A`` 0.3207 ns); 1 router marker (``net3327``); port skew 47.5 ps at SS, clock slew 59.7 ps at TT;
       DRC and LVS clean
   * - pass-7b, first start
     - stopped at once: ODB-0360, the orientation of a LOCKED cell cannot change (the round locks every placed cell
       before the edits); the mirror now unlocks the cell and locks it again
     - not run
   * - pass-7b (run pass-7b-top, ``--record`` at d0f3870; superseded by pass-7c)
     - 108 drivers resized and 4 corner buffers, the same 22 useful-skew buffers, 2 cells mirrored and 9 nets
       rerouted; 1,172 new, resized or moved cells; the flow read setup -1.9 ps, hold +0.4 ps (with the tiles'
       40 ps), 2 slew misses and 0 router violations after it
     - SIGNOFF OPEN: only ``electrical`` (2 pins) and ``goals`` (die area) stay open; see below
   * - pass-7c (run pass-7-top, ``--record``; the top's run of record)
     - as pass-7b with the far loads' bound 40% below the limit: 152 drivers resized and 4 corner buffers, the same
       22 useful-skew buffers, 2 cells mirrored; 1,216 new, resized or moved cells, 516 hold buffers; the flow read
       setup -1.5 ps, hold +0.4 ps, 0 slew misses and 0 router violations after it
     - see the section on pass-7c

Sign-off of pass-7b
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-6-top
     - pass-7b (run pass-7b-top)
   * - Setup WNS, func, SS
     - -20.2 ps on 64 endpoints
     - +10.6 ps (``u_dispatcher/skid_valid_q`` to ``head_q[189]``); the egress queue's input meets
   * - Hold WNS
     - +2.2 ps at SS, +5.2 ps at FF
     - +0.4 ps at FF (``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``), +4.2 ps at SS, +5.9 ps at TT
   * - Slew
     - 11 pins at SS (worst 0.42 ns)
     - 2 pins at SS: ``u_regs/wire2510/A`` 0.3245 ns and ``u_regs/wire2497/A`` 0.3242 ns; none at TT and FF
   * - Port skew; clock slew at TT
     - 37.2 ps; 53.3 ps
     - 47.9 ps at SS (``u_egress/queue_q[1][31]``, a useful-skew register, at 0.7199 ns against a mean of
       0.672 ns); 59.3 ps (both pass, limits 50 and 60 ps)
   * - Router markers, DRC, LVS
     - 2, clean, clean
     - 0, clean, clean
   * - IR drop, power at TT
     - 1.17%, 233.9 mW
     - 1.32% on VSS (in tile 0, 104.976, 646.353 um), 234.0 mW
   * - Cell area (top's own)
     - 4,345 um2
     - 4,409 um2

Both slew misses are read-back nets from station 3 over tile 2 (``tbl_rdata[127]`` and ``tbl_rdata[115]``, INVx2
drivers, wires of 151.5 and 147.2 um). The flow's extraction of the routed stage gave them 26.9 and 26.5 fF of wire
(219 and 222 ps, under the 224 ps bound); the flow's extraction after the round and sign-off's gave 38.1 and
38.3 fF, for wires of the same length in both databases (probe). Why the flow's extraction of the routed stage
reads those nets lower was not found; pass-7c lowers the bound for far loads instead.

Sign-off of pass-7c
-------------------

A first run with ``--only slack,electrical,routing,clocks`` (``--out build/signoff/top-q``, no sign-off) showed the
four groups passing; the ``top:electrical`` row was removed and run pass-7-top is the recorded run.

Run pass-7-top: **SIGNOFF OPEN**, with only ``goals`` open (the die area, +2.5%, pending since pass-4); every other
check group passes (28 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-7b (run pass-7b-top)
     - pass-7c (run pass-7-top)
   * - Setup WNS, func, SS
     - +10.6 ps
     - +10.4 ps (``u_dispatcher/skid_valid_q`` to ``head_q[189]``); output setup +30.5 ps
   * - Hold WNS
     - +0.4 ps at FF
     - +0.4 ps at FF (``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``), +3.6 ps at SS, +5.9 ps at TT
   * - Slew
     - 2 pins over at SS
     - 0 pins over; worst ``u_regs/wire2483/A`` 0.3188 ns at SS (limit 0.32 ns)
   * - Port skew at SS; clock slew at TT
     - 47.9 ps; 59.3 ps
     - 48.2 ps (``u_egress/queue_q[1][31]`` at 0.7202 ns, mean 0.672 ns); 59.3 ps (limits 50 and 60 ps)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean (258 rules on 303 of 1,512 windows), clean
   * - IR drop, power at TT
     - 1.32%, 234.0 mW
     - 1.32% on VSS (in tile 0, 104.976, 646.353 um), 234.0 mW
   * - Cell area (top's own)
     - 4,409 um2
     - 4,413 um2

What failed, and what was not run or not checked
------------------------------------------------

* The die area goal (+2.5%) stays pending at the top, and the project's utilization check fails at the condition
  unit (54.7%); both are listed in ``signoff/pending``. The tile and the condition unit sign off (release 1.0 and
  pass-6; not run again).
* Port skew (48.2 of 50 ps at SS), clock slew (59.3 of 60 ps at TT), slew (0.3188 of 0.32 ns at SS) and hold at FF
  (+0.4 ps) pass with little margin in pass-7c; the port skew comes from the useful-skew registers of the egress
  queue.
* Flat timing: see the flat timing document (runs pass-7b-flat and pass-7-flat).
* The own checks ran on the pass-7c databases (``make -k own-checks`` with the routed databases, as the release
  target runs them): reset, SLVT share, scan shift through all 32 chains and the reserved-band check (14,888 M7
  shapes, 484,550 V6 and V7 cuts) pass; utilization fails at the condition unit (54.7% against 50 to 54%).
* The cause of the lower wire capacitance in the flow's extraction of the routed stage is not known.
* ``make signoff`` as one command was not run; the bus plan's M7 track table is still that of pass-5-top.
