Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the SRAMs'
10% typical-view derate and 30 ps setup uncertainty, with ideal clocks before the clock tree; hold is the worst over
the slow and fast corners. The trial runs stop at detailed placement, where area is the standard-cell area that
OpenROAD reports, with its utilization of the core (macros and cells over the core area). The pass-1 rows give the
sign-off run's figures where it ran, and the flow's own report of the last stage reached otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2), utilization
   * - trial-1
     - 466792d
     - tile
     - detailed placement
     - -8
     - -10
     - not run
     - not run
     - not run
     - 14,532, 59%
   * - trial-1
     - 466792d
     - condition
     - detailed placement
     - -234
     - -69,243
     - not run
     - not run
     - not run
     - 9,430, 60%
   * - trial-1
     - 466792d
     - top
     - detailed placement
     - -82
     - -5,704
     - not run
     - not run
     - not run
     - see trial-1 record
   * - trial-2
     - 6b5dc99
     - tile
     - detailed placement
     - -12
     - -44
     - not run
     - not run
     - not run
     - 14,532, 59%
   * - trial-3
     - 8cfbf88
     - condition
     - detailed placement
     - -7
     - -24
     - not run
     - not run
     - not run
     - 9,453, 60%
   * - trial-4
     - 53c67f2
     - top
     - detailed placement
     - -41
     - -235
     - not run
     - not run
     - not run
     - see the trial-1 record

   * - pass-1
     - 3744717
     - tile
     - sign-off (routed, GDS)
     - +6.1
     - 0
     - -1.2 ps at FF, 2 endpoints
     - 0
     - 0 (router and deck)
     - 4,469, 54.8%
   * - pass-1
     - cd043ef
     - condition
     - detailed route, not converged
     - -22.0 (global route)
     - see the pass-1 record
     - +10.0 (global route)
     - see the pass-1 record
     - see the pass-1 record
     - 9,889 at global route, 54.0%
   * - pass-1
     - cd043ef
     - top
     - global route, repair
     - -31.7 (clock tree), -462.4 (global route, before repair)
     - -1,408 (clock tree)
     - -31.1 (clock tree)
     - 259,957
     - not run
     - 136,005 with the blocks, 93%
   * - pass-2
     - 75ca8a4
     - condition
     - sign-off (routed, GDS; three router passes)
     - -6.8
     - -22.5
     - +2.1 ps at FF
     - 0
     - 1,335 router, 107 deck markers
     - 3,977, 54.0%
   * - pass-2
     - e6f0904
     - top
     - sign-off (routed, GDS; 13 router passes)
     - -596.0
     - -231,748 (flow's extraction)
     - -366.0 ps at SS
     - 3,477
     - 577 router, 16,338 deck markers
     - 135,930 with the blocks, 93%
   * - pass-3
     - 9549f06
     - tile
     - sign-off (routed, two repair rounds on the routed tile, GDS): SIGNOFF PASS
     - +3.1
     - 0
     - +2.9 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,355, 54.4%
   * - pass-3
     - 1b520d6
     - condition
     - sign-off (routed, 20 router passes, GDS)
     - -22.3
     - -60.9
     - -4.7 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 3,937, 53.7%
   * - pass-3
     - 1b520d6
     - top
     - sign-off (routed, GDS; blocks of pass-3)
     - -453.7
     - -131,300
     - -218.3 ps at SS
     - 3,330
     - 803 router, 37 deck markers
     - 4,302 of cells; 93% with the blocks

   * - trial-a-top
     - 8597148
     - top
     - global route (hub candidate a, slot table alone in the west region)
     - -2,069.7
     - not kept
     - -765.5 ps at SS
     - 24,306
     - not run
     - not kept
   * - trial-a2-top
     - 8597148, with the region change of cd2e2df
     - top
     - global route (candidate a, whole dispatcher in the region), before repair
     - -276.3
     - not kept
     - -35.6 ps at SS
     - 0
     - not run
     - not kept
   * - pass-4a-top
     - cd2e2df, partitions with the M6 straps of 1e5aec6
     - top
     - global route with repair (candidate a); stopped in detailed route
     - -353.5
     - -48,522
     - -16.5 ps
     - 157
     - not run
     - region 2,312 of 2,922 um2 (79%)
   * - pass-4-tile
     - bf69f5c
     - tile
     - sign-off (routed, one ECO round, GDS): SIGNOFF PASS
     - +8.3
     - 0
     - +1.9 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,352, 54.3%
   * - pass-4-condition
     - bf69f5c
     - condition
     - sign-off (routed, one ECO round without its setup repair, GDS)
     - -21.8
     - -114.1
     - +4.9 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,074, 54.5%
   * - pass-4-top
     - bf69f5c
     - top
     - global route with repair (candidate b)
     - -1.8
     - -3.4
     - -21.1 ps
     - 0
     - not run
     - region 2,419 of 7,206 um2 (33.6%), channel 2 east of it 69.2%
   * - release-1.0
     - layout bf69f5c, sign-off ac12c84
     - tile
     - sign-off from a clean clone (make signoff): SIGNOFF PASS
     - +8.3
     - 0
     - +1.9 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,352, 54.3%
   * - release-1.0
     - layout bf69f5c, sign-off ac12c84
     - condition
     - sign-off from a clean clone: SIGNOFF OPEN (slack, clocks)
     - -21.8
     - -114.1
     - +4.9 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,074, 54.5%
   * - release-1.0
     - layout bf69f5c, sign-off ac12c84
     - top
     - sign-off from a clean clone (routed in 12 passes, GDS): FAIL on the stale top:drc row only; run again at ca9ffad with the pending rows of the release: SIGNOFF OPEN
     - -31.1
     - -695
     - -8.4 ps at SS
     - 0
     - 41 router, 0 deck markers
     - 4,454 of cells; 27,061 placed
   * - pass-5e
     - 40b8f8c
     - top
     - global route (lane scheduler in the region), stopped
     - -124.2
     - -5,199
     - not kept
     - 72
     - not run
     - region 12,155 cells
   * - pass-5f
     - 39e6fd6 with both units in channel 2
     - top
     - global route before repair, stopped
     - -119.8
     - not kept
     - -41.7 ps
     - 57
     - not run
     - region 9,858 cells, channel 2 5,087
   * - pass-5
     - 40b8f8c
     - condition
     - sign-off (make layout-condition, routed repair one round): SIGNOFF OPEN (slack, clocks)
     - -3.7
     - -3.7
     - +7.6 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,112, 54.7%

   * - pass-5
     - 39e6fd6
     - top
     - sign-off (make layout-top, routed in 12 passes, one routed repair round, GDS): SIGNOFF FAIL on the stale top:ir row and on DRC without a row; run again with corrected rows (pass-5-top-verdict): SIGNOFF OPEN
     - -154.0
     - -16,290
     - +3.4 ps at FF
     - 185 at the first global route, at the condition unit's west edge
     - 278 router, 12 deck markers
     - 4,378 of cells; 26,293 placed
   * - pass-6a
     - 9d8756d (regions.tcl only)
     - top
     - global route (trial on the pass-5 condition unit; stopped)
     - -4.7
     - -69.0
     - +9.9 ps
     - 0
     - not run
     - see pass-6 record
   * - pass-6
     - 9d8756d
     - condition
     - sign-off (eco stage with routed clock edits, GDS): SIGNOFF PASS
     - +6.6
     - 0
     - +3.8 ps at FF
     - 0
     - 0 router, 0 deck markers
     - 4,104, 54.7%
   * - pass-6
     - 9d8756d
     - top
     - sign-off (make layout-top, routed repair one round with clock edits, GDS): SIGNOFF OPEN
     - -20.2
     - -357
     - +2.2 ps at SS
     - 0
     - 2 router, 0 judged deck markers
     - 4,345 of cells; 25,783 placed
   * - pass-7a
     - 5d48714 (first form of the top's routed edits)
     - top
     - sign-off, not recorded (routed repair with slew edits, useful skew, marker nets rerouted)
     - +13.2
     - 0
     - -2.3 ps at FF (7 scan inputs)
     - 0
     - 1 router, 0 judged deck markers
     - see pass-7 record
   * - pass-7b
     - 5d48714
     - top
     - sign-off (--record at d0f3870): SIGNOFF OPEN, slew on 2 pins
     - +10.6
     - 0
     - +0.4 ps at FF
     - 0
     - 0 router, 0 judged deck markers
     - 4,409 of cells
   * - pass-7c
     - 3eb77c4
     - top
     - sign-off (make layout-top, routed repair one round with the top's edits, GDS): SIGNOFF OPEN, only the die-area goal
     - +10.4
     - 0
     - +0.4 ps at FF
     - 0
     - 0 router, 0 judged deck markers
     - 4,413 of cells
   * - pass-8a
     - d79d357
     - top
     - sign-off, not recorded, stopped after its timing groups (routed repair with hold uncertainty on the egress
       queue)
     - -6.9
     - -25.9
     - not read
     - 0
     - not run
     - see pass-8 record
   * - pass-8b
     - 1729e29
     - top
     - routed repair only; the flow read setup -39.8 ps after the round, sign-off not run
     - -39.8 (flow)
     - -605.7 (flow)
     - -1.9 ps (flow, 10 ps less minimum input delay at ingress)
     - 0
     - not run
     - see pass-8 record
   * - pass-8c
     - c83664d
     - top
     - sign-off (make layout-top, routed repair one round with a delay buffer on each verdict output, GDS):
       SIGNOFF OPEN with clock slew (62.3 ps at TT) and the die-area goal pending
     - +10.7
     - 0
     - +0.1 ps at FF
     - 0
     - 0 router, 0 judged deck markers
     - 4,420 of cells
   * - pass-9-tile, pass-9-condition (not recorded)
     - 87773e6
     - tile, condition unit
     - rebuilt from committed files on a new machine and signed off again: SIGNOFF PASS at both, every figure equal to
       release-1.0-tile and pass-6-condition
     - +8.3, +6.6
     - 0, 0
     - +1.9 ps, +3.8 ps at FF
     - 0
     - clean
     - 4,352 and 4,104 of cells
   * - pass-9-top
     - 87773e6
     - top
     - sign-off (make layout-top from an empty build folder, routed repair with useful-skew groups of at most 16,
       GDS): SIGNOFF OPEN with the die-area goal pending; clock slew 53.3 ps at TT
     - +10.9
     - 0
     - +0.05 ps at FF
     - 0
     - 0 router, 0 judged deck markers
     - 4,419 of cells

Records: trial-1.rst (first placement of every level), pass-1.rst (first full pass to GDS and sign-off), pass-2.rst
(the condition unit routed and signed off, the top routed over the blocks on M7), pass-3.rst (the tile signed off,
the condition unit routed clean, the top on the new block views), pass-4.rst (the hub redesigned, the partitions on
derived budgets, the top on a padded register tree), pass-5.rst (the condition unit's tree padded, the top's
channel 2 emptied into the dispatcher's region, routed repair at the top), pass-6.rst (the dispatcher's region ended
at its rows, routed clock edits), pass-7.rst (scripted slew, useful-skew and marker edits in the top's routed
repair), pass-8.rst (hold margin for flat timing in the top's routed repair, a clean checkout rebuilt to the top's
routed stage), pass-9.rst (every level rebuilt from committed files, useful-skew groups of at most 16 in the top's
routed repair).
