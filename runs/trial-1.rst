trial-1: first placement of every level
=======================================

The full-size RTL of commit 466792d was synthesized by ORFS at the slow corner and taken through the project's
floorplan, macro, pin, tap, grid, scan and placement stages at each level (``make place-tile``,
``make place-condition``, ``make place-top``, 8 threads). The top was placed with the partitions as blocks from
their placed abstracts.

Cell counts after synthesis:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Flops
     - Clock gates
   * - tile
     - 27,524
     - 2,225
     - 4,770
     - 4
   * - condition
     - 21,188
     - 1,671
     - 4,897
     - 101
   * - top (own)
     - 18,398
     - 1,314
     - 4,834
     - 37

Slow-corner setup after detailed placement: tile -8 ps, condition unit -234 ps (TNS -69.2 ns), top -82 ps
(TNS -5.7 ns).

Condition unit
--------------

The worst path starts at a pending-buffer flow tag and ends at the pipeline's row hold register::

  Startpoint: u_pipeline.pending_flow[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_pipeline.hold_q[82]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  worst slack max -234.1
  tns max -69242.6

It has 39 stages, 28 of them buffers that spread the 64 tag compares for the request-save replay over the unit. The
compare result is needed in the same cycle as the row merge. The fix registers the compare one cycle earlier (next
record).

Top
---

The worst path runs from a dispatcher slot's stored response pointer to the fetch output register, through the
32-slot ready search (13 stages, -82 ps). The fix computes each slot's ready bit one cycle ahead.

Tile
----

The tile meets timing after repair apart from an 8 ps miss. Its four scan chains had 1,192 to 1,193 flops, over the
plan's limit of about 1,000, so the tile was given five chains (954 flops each in trial-2).

Not checked in this run
-----------------------

No clock tree, hold repair, routing, IR drop or DRC. Utilization is 59% (tile) and 60% (condition unit) against the
54% and 52% that fix the outline at freeze. The top's global placer diverged until each unit was given a region.

Results of the fixes
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Before (trial-1)
     - After
     - Commit
   * - condition unit
     - WNS -234.1 ps, TNS -69.2 ns, about 630 failing endpoints
     - WNS -7.2 ps, TNS -24.2 ps, 7 failing endpoints
     - 8cfbf88 (trial-3)
   * - top
     - WNS -82.4 ps, TNS -5.7 ns
     - WNS -41.1 ps, TNS -235 ps
     - 53c67f2 (trial-4)

After the fix the condition unit's worst path runs from an event queue's read pointer to the read stage's sequence
register (-7.2 ps). The top's worst paths are now the condition unit's scan outputs to the top's ports in functional
mode, which carry no data in that mode and keep the 400 ps ingress budget (-41.1 ps on ``scan_out[29]``), and the
dispatcher's skid-buffer select (-17.7 ps), whose valid flop drives 312 loads through a chain of about 18 buffers.
Functionally identical top runs differ by up to 20 ps after legalization, which moves about 1,300 repeaters placed over
the partitions.
