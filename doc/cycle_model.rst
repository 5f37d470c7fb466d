Throughput model
================

The dispatcher, the segment bus, the lanes and the fetch ordering rules are modelled cycle by cycle in
``model/cycle/pse_cycle_model.py`` (Python 3, standard library only, seeded). The model sets the reset value of
CTRL.min_free (``MIN_FREE_RESET``) to 48. With that value and the dispatcher exactly as specified, the throughput
workload runs at 15.47 to 15.63 bytes per cycle over five seeds, against the target of 15.2, so no change to the
dispatcher policy is needed.

Modelled behaviour
------------------

The ingress source offers a beat in every cycle. ``ing_tready`` is high while the skid buffer is empty, and a beat
taken in one cycle is in the ingress register in the next. Every ingress beat leaves as one bus beat (up to 16
bytes) or two, and only the last beat of a segment is partial. The lane is chosen while the start beat is in the
ingress register, by the specified rule (next slot free, free words at least CTRL.min_free, most free words, ties to
the lowest lane), and the first bus beat of the segment leaves in the same cycle. One bus beat leaves per cycle, and
a beat that starts a payload word waits until its lane has a free word, which it takes. Fetches follow the ordering
rules with one fetch per cycle, lowest slot first, within the four fetch credits.

A lane holds two contexts and scans them in order at one byte per cycle. A byte is scanned once the context's start
state has arrived and the byte's word has been written, and the next context follows the last byte of the previous
one without a gap. A word's credit is returned when its last byte is scanned, and a slot frees when its save done
reaches the dispatcher. The delays below are those of the latency plan. A station adds its cycles for tiles 0 and 3.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Added through a station
   * - start beat handshake to lane choice and fetch issue
     - 1
     - 0
   * - fetch issue to the lane's first transition read
     - 8
     - 1
   * - last beat of a word leaving the dispatcher to the first read of that word
     - 5
     - 1
   * - last byte of a word scanned to its credit counted in the dispatcher
     - 2
     - 1
   * - last byte of a segment scanned to its slot free in the dispatcher
     - 9
     - 2
   * - fetch issue to fetch credit returned
     - 3
     - 0

The figures hardly depend on these delays. Two more cycles of credit return, four more cycles of save done or three
more cycles of fetch path each change the mean by less than 0.02 bytes per cycle. A one-cycle bubble between the
lane choice and the first beat of a segment lowers the mean to 15.45 (lowest seed 15.38), and a one-cycle gap
between contexts to 15.54.

Accept events are left out because they cannot stall a lane under this workload. With fewer than one accepting
byte in 64, a tile of four lanes raises fewer than one accept event in 16 cycles, and the condition unit removes one event
per cycle. A lane stalls only when its tile already has eight events in flight, which would need more than eight
events within one credit round trip of about six cycles. Flow clears, empty, oversize and broken segments, table
loads and egress back-pressure are not modelled.

Workload
--------

Segment lengths are uniform integers from 512 to 2,048 bytes. Each segment's flow and direction are drawn uniformly
from 256 flows and both directions, and drawn again while the pair is among those of the previous 32 segments. A run
has 512 segments, so the steady-state window (from the start beat of segment 64 to the start beat of segment 448)
holds 384 segments. Bytes per cycle are the ingress bytes accepted in the window over the cycles in the window, and
lane busy is the share of lane cycles in the window in which a byte is scanned.

Results
-------

.. list-table:: Bytes per cycle of the throughput workload
   :header-rows: 1

   * - min_free
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - mean
     - lane busy
     - free words of the chosen lane, mean (lowest)
   * - 32
     - 15.615
     - 15.632
     - 15.471
     - 15.479
     - 15.527
     - 15.545
     - 0.969
     - 60.4 (48)
   * - 40
     - 15.615
     - 15.632
     - 15.471
     - 15.479
     - 15.527
     - 15.545
     - 0.969
     - 60.4 (48)
   * - 48
     - 15.615
     - 15.632
     - 15.471
     - 15.479
     - 15.527
     - 15.545
     - 0.969
     - 60.4 (48)
   * - 52
     - 15.620
     - 15.622
     - 15.434
     - 15.479
     - 15.519
     - 15.535
     - 0.968
     - 60.5 (52)
   * - 56
     - 15.479
     - 15.566
     - 15.368
     - 15.419
     - 15.459
     - 15.458
     - 0.963
     - 61.1 (56)
   * - 60
     - 15.025
     - 15.079
     - 14.879
     - 14.954
     - 14.946
     - 14.977
     - 0.934
     - 62.9 (60)
   * - 62
     - 14.638
     - 14.731
     - 14.491
     - 14.556
     - 14.582
     - 14.600
     - 0.911
     - 63.6 (62)
   * - 63
     - 14.440
     - 14.549
     - 14.295
     - 14.356
     - 14.396
     - 14.407
     - 0.898
     - 63.8 (63)
   * - 64
     - 14.327
     - 14.421
     - 14.176
     - 14.261
     - 14.305
     - 14.298
     - 0.891
     - 64.0 (64)

CTRL.min_free holds 0 to 63. The row for 64 shows the limit in which a lane must be empty before it takes a segment.
Ten further seeds of 1,024 segments at min_free 48 give 15.34 to 15.61 (mean 15.51).

Reset value of min_free
-----------------------

The reset value is 48. Up to 48 the threshold never decides anything in this workload. A lane is kept from a new
segment by its slots, because it holds at most two segments, and the lane with the most free words whose next slot
is free has on average 60 free words and never fewer than 48. Between two lane choices (about 80 cycles, the time
to send an average segment) the 16 lanes free about 40 words, which is what a segment takes, so one lane is always
close to empty when the next start beat arrives.

Above 52 the threshold holds the bus idle while every lane still has data to scan. Those bus cycles are lost,
because the bus carries 16 bytes per cycle, exactly what the lanes consume, and has no surplus with which to catch
up. The lanes then run dry, and the share of lane cycles with an empty ring rises from 1.9% at 48 to 9.4% at 64.
The limit of 64 is the case of the design review in which a freed lane waits for the bus, and it gives 14.3 bytes
per cycle here.

A value below 48 costs nothing in this workload, but it lets the dispatcher start a segment on a lane with little
room when flows conflict. A lane whose ring holds a segment that waits for its fetch frees no words, and a segment
started on it holds the bus until the blocking save is done. With random order over 64 flows, values of 40 and
below chose lanes with as few as 43 free words and lost 11.9% of bus cycles to credit waits, against 8.7% at 48
(means of 14.01 and 14.29 bytes per cycle over three seeds). 48 is the highest value at which the threshold never
holds the bus in the stated workload, and it keeps the conflict case at its best.

The remaining loss at 48 is shown below as shares of the window's cycles (mean of five seeds). A segment longer than
the chosen lane's free words waits for the lane to free the rest, one word per 32 cycles, and the partial last beat
of each segment costs about 0.5% of the bus. A lane waits for a held fetch when a request segment follows a response
segment of the same flow that is still scanning, because the workload keeps apart only segments of the same
direction.

.. list-table:: Cycle shares at min_free 48
   :header-rows: 1

   * - Segment bus
     - Share
     - Lanes
     - Share
   * - data beat sent
     - 97.73%
     - byte scanned
     - 96.91%
   * - waiting for a free word
     - 2.27%
     - ring empty
     - 1.92%
   * - no eligible lane
     - 0.00%
     - fetch held by the ordering rules
     - 0.96%
   * - no beat in the ingress register
     - 0.00%
     - start field in flight
     - 0.21%

Other traffic
-------------

.. list-table:: Other traffic at min_free 48
   :header-rows: 1

   * - Traffic
     - Bytes per cycle
     - Cause of the loss
   * - burst of 1,460-byte request segments of one flow
     - 0.988
     - every fetch waits for the previous segment's save, so the segments are scanned one after another at one
       byte per cycle, with 16 to 19 cycles between them (save done, fetch and start field)
   * - random order over 256 flows, without the 32-segment spacing
     - 15.13 to 15.48, mean 15.29
     - fetches held by older segments of the same flow (3.1% of lane cycles) and the credit waits they cause
       (3.8% of bus cycles)
   * - random order over 64 flows, without the spacing
     - 14.01 to 14.54, mean 14.29 (three seeds)
     - fetches held (9.7% of lane cycles) and credit waits (8.7% of bus cycles)
   * - throughput workload with three lanes per tile (target 11.4)
     - 11.83 to 11.97
     - about 1% of lane cycles, because the bus carries a third more than the lanes consume

In the burst, ingress stops once every lane holds its two segments and then takes one segment per save, so every
segment behind the burst in ingress order waits for it.

Running the model
-----------------

``python3 model/cycle/pse_cycle_model.py`` runs the sweep, the loss shares and the other traffic in about 13 s on
two processes. ``--min-free``, ``--seeds`` and ``--segments`` change the sweep, ``--reset-value`` the value used
for the other runs, ``--choice-bubble`` and ``--switch-gap`` add the bubble and the gap described above, and
``--lanes-per-tile 3`` runs the smaller engine. ``--sweep-only`` stops after the sweep. The model stops with an
error when no byte is scanned and no beat is sent for 200,000 cycles, and it checks at the end that every credit
and slot has returned.
