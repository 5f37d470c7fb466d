Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the SRAMs'
10% typical-view derate and 30 ps setup uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC
need a clock tree and routing, which no run has reached yet. Area is the standard-cell area that OpenROAD reports after
detailed placement, with its utilization of the core (macros and cells over the core area).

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

Records: trial-1.rst (first placement of every level).
