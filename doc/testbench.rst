Ongara-PSE testbench
====================

The top-level testbench ``tb/pse_tb.sv`` drives ``pse_top`` at its ports only and checks every verdict, counter and
status bit against a reference model of its own (``tb/pse_ref_pkg.sv``). It is written from the specification and
the interface document. The sign-off command builds it with Verilator and runs it once for each of the eleven runs
listed in ``design.json``. A run passes when its last line is ``BENCH PASS``.

The results below come from this bench on the RTL of commit cd2e2df, where all eleven runs pass at every level
(``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``). The RTL has not changed since. The
bench of commit fc721c9 added the one-byte segments to ``+test=errors``, which changed that run's figures only. The
sign-off command builds the bench and makes the eleven runs in about 110 s, of which the runs themselves take about
5 s together.


Structure
---------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns). ``apb_pclk`` runs at 10.002 ns, so that the two clocks
drift against each other, with a first edge that depends on the seed. Resets are changed at least 20 ps away from
every edge of either clock. The work is split among a few long-lived processes, and a run hands a request to an
engine and waits for its answer. This keeps each run's own process small, which matters in Verilator.

.. list-table:: Processes
   :header-rows: 1
   :widths: 20 80

   * - Process
     - Work
   * - monitor
     - counts ``clk`` cycles, tracks the core reset, drives the queued ingress beats, passes every taken beat to the
       reference model, checks the egress stream and hands every verdict to the scoreboard
   * - APB engine
     - one APB access at a time, driven 1 ns after the rising ``apb_pclk`` edge and sampled at the falling edge. An
       access that waits more than 4,000 cycles ends the run
   * - service engine
     - table writes and reads, ``STATUS`` polling, waiting until traffic has drained, counter comparison and the
       standard configuration
   * - step engine
     - bring-up, recovery after a core reset, the end of a run, a flow clear placed in order, and the resets that land
       inside an APB access or after random traffic
   * - run
     - one process per run, chosen by ``+test=``
   * - watchdog
     - ends a run after 3,000,000 cycles, or after 60,000 cycles without a handshake at any port

The monitor checks these port rules in every run: ``ing_tready`` and ``egr_tvalid`` are low from the fifth cycle of a
core reset and throughout the row clear after it, neither is unknown after the first reset, a stalled verdict stays
valid and unchanged until it is taken, and ``apb_pready`` is low while ``apb_presetn`` is low. An APB answer with an
unknown ``PSLVERR``, or unknown read data without ``PSLVERR``, is an error.

APB wait states
~~~~~~~~~~~~~~~

Every access of every run is held to the wait states of the interface document (APB access, and the rows on resets
under Where requests meet), and one outside them fails the run with the access's address, wait states, ``PSLVERR``
and the ``apb_pclk`` edges of the last reset changes. The bench counts ``apb_pclk`` edges and notes the count at every
change of ``rst_n`` and ``apb_presetn``. An access is judged by the edge that ends its setup phase, and its wait states
are the access-phase cycles before the one in which ``apb_pready`` is sampled high. The table gives the bench's
reading of those rules. It fixes a limit where the interface document gives none, for an access that is refused
once the APB side sees a core reset.

.. list-table:: Wait states allowed by the bench
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Wait states
   * - setup phase ends while ``rst_n`` is low, at the fourth edge after the fall or later
     - 0, with ``PSLVERR``
   * - setup phase ends while ``rst_n`` is low, before the fourth edge after the fall
     - at most 8, or up to the fifth edge after the fall, with ``PSLVERR``
   * - ``rst_n`` falls during the access
     - 3 to 8 with a normal answer, or ``PSLVERR`` after at most 8 or up to the fifth edge after the fall
   * - setup phase ends at the first or second edge after ``rst_n`` rises
     - 0, with ``PSLVERR``
   * - setup phase ends at the third or fourth edge after ``rst_n`` rises
     - 0 with ``PSLVERR``, or 3 to 8
   * - any other access
     - 3 to 8
   * - setup phase within two cycles after ``apb_presetn`` rises
     - as above for an access taken up to two edges later, the edges between counted as wait states

An access abandoned because ``apb_presetn`` fell is not judged. The bounds hold for ``clk`` at 1.0 ns, and at any
other ``+period_ns`` the bench prints that it does not check them. Each run prints the number of accesses and the
fewest and most wait states in three groups: away from resets, within eight edges of a change of ``rst_n`` or while
it is low, and within two cycles after ``apb_presetn`` rises.

``+apb_wait_min=N`` and ``+apb_wait_max=N`` replace the bounds of 3 and 8, for the check's own test
``tests/cases/apb_wait_bound.sh``. The script builds the bench with Verilator and runs ``+test=reset_min +seed=3``,
which reaches all three groups, three times. With the interface's bounds the run must pass, and with
``+apb_wait_max=2`` and with ``+apb_wait_min=4`` it must fail with the check's message. The script fails when a
tool is missing, the build fails, a run times out or prints no wait-state summary. Its first argument is the work
folder (default ``build/tests/apb_wait_bound``). On the RTL of commit cd2e2df it passed in 88 s:

.. code-block:: text

   apb_wait_bound: bounds: BENCH PASS; APB wait states (accesses, fewest to most): away from resets 750, 3 to 3; ...
   apb_wait_bound: +apb_wait_max=2: BENCH FAIL: 795 errors; ...
   apb_wait_bound: +apb_wait_min=4: BENCH FAIL: 786 errors; ...
   apb_wait_bound: PASS

Rule set
~~~~~~~~

Every run loads the same tables over APB. Request states 0 to 7 and response states 32 to 41 are used. Three request
signatures set match bits 1, 2 and 3. Four response signatures are enabled: three need one of those bits, and one
needs none. Two further entries test the enable bit and the kind check. Payload is made of filler bytes that keep the
DFA at its root, with patterns of one to three bytes planted at chosen positions. The unused bits of the class map and
the reserved entry bit carry patterns that the lanes must ignore. The throughput workload uses random bytes of the
whole alphabet instead.

Reference model and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes every ingress beat that the engine takes, in ingress order, and acts as the reference of the specification
(Ordering rules): every segment is framed, fetched, scanned byte by byte through the model's copy of the tables and
saved before the next one starts. It applies the framing, discard and oversize rules, the sequence checks with the
restarted mark, the signature table and the match bits, and keeps the eight counters and
``STATUS.pending_overflow``. Because the clear of the match bits takes effect at the restart's place in ingress order,
the model needs no copy of ``clear_on_save``.

Each verdict that the model expects is queued per flow with its sequence number, signature and required signature,
and with two flags. A verdict may come from the pending buffer when its required bit was not yet certain at the
fetch of its segment, and must come from it in the directed cases that force a wait. The scoreboard takes each verdict
at egress and checks it against the queue of its flow:

* it must match an expected verdict of that flow,
* its pending bit must agree with the two flags,
* a verdict decided at once must not overtake an earlier verdict of its flow that could not wait.

At a core reset the expected verdicts are withdrawn. One that still leaves in the first cycles of the reset, before
the reset reaches egress, is accepted. At the end of every run the bench waits until traffic has drained and
``STATUS.idle`` is 1, requires that no expected verdict is left, and compares every counter and
``STATUS.pending_overflow`` with the model.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does and checks
   * - ``+test=workload``
     - the throughput workload (see Throughput) with ``egr_tready`` held high. It prints ``FIGURE bytes_per_cycle``
       and ``FIGURE lanes`` and fails below 95% of the lanes
   * - ``+test=latency``
     - one request and one response segment on each of the 16 lanes in turn, with no other traffic (see Latency).
       It prints ``FIGURE header_to_lookup_cycles`` and ``FIGURE accept_to_verdict_cycles`` and fails above 14 or 13,
       or when a lane of tiles 0 and 3 is not slower than every lane of tiles 1 and 2, which shows a lane choice that
       missed its target
   * - ``+test=ordering``
     - directed cases of the ordering rules: pending matches decided at the request save before a mismatching request
       clears the bits (R3), a wait-flagged match whose request bit is already set decided at once (R4), a response
       that must not fetch ahead of a held request of its flow (S1, once with 16 requests in the lanes), the first
       response of a new connection keeping its request's matches (S2), a reused flow index whose server speaks first
       (R8), a cleared row at sequence 0 starting from the initial states without a mismatch (S5), opposite directions
       back to back with the match on the last request byte, and a response ahead of its request. Then the four
       cases of the protocol models: a freed slot reused by a younger segment while an older held fetch of its flow
       still waits (M1), a response restart while the request scans towards its only match (M2) and after a waiting
       match was earned (M3), and three segments in one bank on consecutive beats, whose first lookup may come at
       most four cycles later than when idle (M4). Last, four flows fill all 64 pending entries with match bits above
       7 and 23, an entry freed by one flow is taken by another, entries 37 on are taken by a second flow after a
       pause in which only the first flow's operations passed (an entry must not keep the tag of the flow before it),
       and a wait-flagged response runs in every lane and context. At least one mismatch and one dropped match must
       occur
   * - ``+test=burst``
     - eight segments of one flow followed by eight of other flows, which must all be taken within 1,024 cycles, then
       24 segments of one flow, which must be scanned at 0.90 bytes per cycle or more, then interleaved bursts of both
       directions of one flow. Last, the four lanes of tile 0 scan 2,048-byte responses with an accept on every eighth
       byte, each a verdict at once. The events then leave at half an event per cycle, so no lane may stall on its
       event queue, and each segment must be scanned at 0.99 bytes per cycle or more
   * - ``+test=errors``
     - refused APB accesses (unmapped addresses, writes to read-only registers, partial strobes, a table write and a
       clear of all flows while running), reads of the write-only registers (0, without ``PSLVERR``),
       ``apb_paddr[1:0]`` ignored, empty segments and empty last beats, an empty request segment in a lane whose last
       segment ended in a response state (it must save the request's start state), stray
       ``ing_tkeep`` bits, oversize segments, sequence gaps and the wrap at 2^32, a start beat inside an open segment,
       beats outside a segment, one-byte segments and a pending-buffer overflow (100 waiting matches, 64 fit) with
       the sticky bit and its write-1-to-clear. Sixteen one-byte request segments go out back to back, so that
       waiting lanes take their byte from the start beat and end the walk after the empty closing beat.
       ``STATUS.idle`` must then return to 1, and one-byte and 64-byte responses of the same flows must give their
       verdicts, the 64-byte ones from bytes 5 and 37
   * - ``+test=core_reset``
     - a core reset while a response of a flow with a set request bit is scanning, landing on a data beat in mid-segment
       with half the traffic still queued. An APB access during the reset must end with ``PSLVERR`` in its first
       cycle, the access right after it must be refused or correct, beats are discarded until a start beat, and the
       flow carries no stale match or busy bit afterwards
   * - ``+test=apb_reset``
     - twelve APB resets of 50 ns during traffic with ``egr_tready`` low 20% of the time, each landing in a further
       ``apb_pclk`` cycle of a write or a read. The first access after each must be served, and the written register
       must hold either its old or its new value
   * - ``+test=reset_min +seed=3``
     - a core reset, an APB reset and both together, each at the minimum length of 40 ns, after random register
       contents and traffic. Then each of the three lands in every ``apb_pclk`` cycle of a read and of a write and in
       the three cycles after it, each followed by an access and a request and response pair through the engine
   * - ``+test=egress_hold``
     - ``egr_tready`` held low until the egress queue and the condition unit's output are full. Register reads must
       still complete, a flow clear must wait for its flow's segments in the lanes and a later segment of that flow
       must wait for the clear (S3), posted writes must be refused while the holding register is full (S4), and all
       verdicts must arrive once ``egr_tready`` is released. Then responses that accept on every byte run in all 16
       lanes while ``egr_tready`` is low, so that every lane's event queue fills and the lanes stall, and every
       verdict must arrive after the release
   * - ``+test=tables``
     - table rows written to all lanes and to single lanes and read back in both halves on all 16 lanes, the write
       data registers, every ``SIG`` entry and ``INIT_STATE`` written with a value of its own and with unnamed bits
       set and read back, table accesses and a clear of all flows refused while
       running or not idle, a clear of all flows that removes a set match bit, a counter clear, and traffic over every
       lane afterwards
   * - ``+test=random +seed=7``
     - 300 random segments over 24 flows in six phases, with stray ``ing_tkeep`` and ``ing_tuser`` bits, empty last
       beats, gaps between beats, empty, short, long, oversize and cut segments, stray beats, sequence gaps in both
       directions (a response gap can meet a scanning request), flow clears between phases and ``egr_tready`` low up
       to 70% of the time. Then 30 short responses back to back for each lane of tile 0 in turn (held segments in the
       lanes below make it the first choice), so that a lane often runs dry with both contexts waiting for their
       saves while start beats of other lanes pass on the segment bus. Each begins with a pattern whose request bit
       is set, so a lane that takes a byte of another lane's start beat loses a verdict


Latency
-------

Both latencies are defined in the specification (Latency) and measured with no competing traffic. The bench sees
only the ports, so it measures them through the tile time counter. Let E be the first ``clk`` edge at which ``rst_n``
is sampled high. A tile's time reads n in the cycle that starts at edge E+3+n (modulo 256), so the bench converts any
of its own cycles to tile time.

Before every lane but the first, the run gives a core reset of 50 ns and restores the configuration. It then fills
the lanes below the target with held segments of another flow, so that the lane choice (most free words, ties to the lowest lane) lands on the
target. It then sends a 32-byte request segment whose first byte accepts the request signature of bit 3, waits 300
cycles until it is saved, and sends a 32-byte response segment whose first byte accepts a response signature that
needs bit 3. The first lookup of that segment (cycle L) reads the accepting transition, so the accepting state is in
the lane state register in cycle L+2, which is the verdict's time field. With t0 the cycle of the ingress handshake of
the response's start beat and t2 the first cycle with ``egr_tvalid`` high for its verdict (``egr_tready`` held high):

* header to first lookup = (time - 2) - t0, with t0 in tile time,
* accept to verdict = t2 - time, with t2 in tile time.

The run fails if the verdict comes from the pending buffer. Lanes are taken in the order 0, 3, 4, 7, 8, 11, 12, 15,
then the others.

.. list-table:: Measured latency at commits c07171d, 34ab4b4 and cd2e2df (cycles)
   :header-rows: 1

   * - Tile
     - Lanes
     - Header to first lookup
     - Accept to verdict
   * - 0
     - 0 to 3
     - 9
     - 9
   * - 1
     - 4 to 7
     - 8
     - 8
   * - 2
     - 8 to 11
     - 8
     - 8
   * - 3
     - 12 to 15
     - 9
     - 9
   * - worst, limit
     -
     - 9, 14
     - 9, 13

Every lane of a tile gives the same figures, and tiles 0 and 3 take one cycle more because their buses pass a
station. The specification (Latency) gives the path stage by stage.


Throughput
----------

The workload run sends 512 segments. Each segment's flow and direction are drawn from 256 flows and both directions,
and drawn again while the pair is among those of the previous 32 segments. Lengths are uniform from 512 to 2,048 bytes
and every sequence continues its direction. The payload is random bytes of the whole alphabet, so accepting
transitions are rare (956 in 642,027 bytes, about one in 670). ``egr_tready`` is held high and ``CTRL.min_free`` is at
its reset value of 48. The rate is the bytes taken at ingress between the start beats of segment 64 and segment 448,
over the cycles between them.

.. list-table:: Throughput
   :header-rows: 1

   * - Figure
     - Commits c07171d and 34ab4b4
     - Commit cd2e2df
   * - bytes in the window
     - 476,658
     - 476,658
   * - cycles in the window
     - 30,319
     - 30,327
   * - bytes per cycle
     - 15.721
     - 15.717
   * - lanes
     - 16
     - 16
   * - target
     - 15.2 (95% of the lanes)
     - 15.2
   * - cycle model prediction
     - 15.47 to 15.63 over five seeds
     -

The bench figure is above the model's range. Note that the model returns a word's credit when the word's last byte is
scanned, while the lane returns it when it copies the word into its two-word staging buffer, which in steady scanning
is about 64 cycles earlier.


Results
-------

.. list-table:: Runs at commit cd2e2df (the same at every level)
   :header-rows: 1

   * - Run
     - Cycles
     - Ingress beats
     - Verdicts
     - Result
     - Printed figures
   * - ``+test=workload``
     - 68,535
     - 20,307
     - 85
     - pass
     - 15.717 bytes per cycle, 16 lanes
   * - ``+test=latency``
     - 44,910
     - 1,869
     - 16
     - pass
     - 9 and 9 cycles
   * - ``+test=ordering``
     - 63,164
     - 2,072
     - 400
     - pass
     - M4 case: first lookup after 12 cycles, 9 when idle
   * - ``+test=burst``
     - 57,503
     - 1,872
     - 1,110
     - pass
     - other flows taken in 514 cycles, one flow at 0.983 bytes per cycle, dense accepts at 0.999 to 1.001
   * - ``+test=errors`` (bench of fc721c9)
     - 25,336
     - 345
     - 122
     - pass
     -
   * - ``+test=core_reset``
     - 27,427
     - 1,166
     - 7
     - pass
     - first access after the reset refused
   * - ``+test=apb_reset``
     - 27,287
     - 1,698
     - 19
     - pass
     -
   * - ``+test=reset_min +seed=3``
     - 62,954
     - 1,416
     - 99
     - pass
     - a read and a write take 4 access cycles each
   * - ``+test=egress_hold``
     - 30,838
     - 786
     - 846
     - pass
     - two flow clears posted, the third refused
   * - ``+test=tables``
     - 51,862
     - 1,264
     - 13
     - pass
     -
   * - ``+test=random +seed=7``
     - 42,440
     - 6,869
     - 292
     - pass
     -

.. list-table:: APB wait states at commit cd2e2df (accesses, fewest to most)
   :header-rows: 1

   * - Run
     - Away from resets
     - Near a core reset
     - After an APB reset
     - Abandoned
   * - ``+test=workload``
     - 436, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=latency``
     - 502, 3 to 3
     - 15, 0 to 0
     - 1, 0 to 0
     - 0
   * - ``+test=ordering``
     - 417, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=burst``
     - 251, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=errors`` (bench of fc721c9)
     - 313, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=core_reset``
     - 397, 3 to 3
     - 3, 0 to 3
     - 1, 0 to 0
     - 0
   * - ``+test=apb_reset``
     - 279, 3 to 3
     - none
     - 13, 0 to 4
     - 10
   * - ``+test=reset_min +seed=3``
     - 750, 3 to 3
     - 40, 0 to 3
     - 31, 0 to 4
     - 20
   * - ``+test=egress_hold``
     - 305, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=tables``
     - 743, 3 to 3
     - none
     - 1, 0 to 0
     - 0
   * - ``+test=random +seed=7``
     - 274, 3 to 3
     - none
     - 1, 0 to 0
     - 0

Away from resets every access takes exactly 3 wait states, the lower bound, in every run. The one access after an
APB reset in most runs is the first ``STATUS`` poll after power-up, whose setup phase ends one edge after both
resets have risen, so it is refused at once.


Not covered
-----------

* Configuration changes while segments are in flight. The reference model applies a ``SIG``, ``INIT_STATE`` or table
  write at once, which would be wrong for segments already in the engine, so the bench waits for ``STATUS.idle``
  before it changes the configuration.
* The reference model scans every segment with lane 0's tables. Traffic therefore runs only while every lane holds
  the same rows that it can read.
* The order of verdicts of different flows. The scoreboard keeps one queue per flow, and within a flow it orders only
  the verdicts decided at once.
* A full pending buffer, which is reached only in directed cases (``+test=errors`` and ``+test=ordering``).
* ``clear_on_save`` beyond the directed cases M2 and M3. Random traffic reaches it only when a response gap happens
  to meet a scanning request of its flow, and no run counts how often that happens.
* A counter clear and a counted event, or a write-1-to-clear and a pending overflow, in the same ``clk`` cycle.
* A ``TBL_CMD`` that names a lane that does not exist, which cannot happen at four lanes per tile.
* APB wait states above 3 away from resets. With ``apb_pclk`` at 10.002 ns against ``clk`` at 1.0 ns every such
  access takes 3, so the upper bound of 8 is checked but never approached.
* Latency under competing traffic.
* Gate-level runs with delays. The sign-off tool's gatesim check makes all eleven runs on each level's synthesized
  netlist (``[files] synth``) and on its final netlist, from three random power-up states and from all ones, with
  Liberty cells and no delay. At the tile and the condition unit the netlist stands in for every copy of the block
  inside the top's RTL, and at the top the blocks stay RTL. It runs in the full sign-off (``make signoff``), not in
  ``make bench``. The project adds no gate-level run of its own, since that would repeat the check, and timing is
  left to static timing analysis. With this bench, on netlists and databases built from the RTL of commit cd2e2df,
  ``signoff run signoff/LEVEL.toml --only gatesim`` passed 22 of 22 items (eleven runs on each netlist) at the tile
  in 212 s and at the condition unit in 162 s. At the top the eleven runs passed on the synthesized netlist, and the
  final netlist was not run because the top's layout had not been built (``build/top/final.odb``).

Surviving mutants
-----------------

The sign-off tool's draw (``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``) on the RTL of
commit cd2e2df gives these scores with this bench. The bars are 26 of 30 over all modules and 14 of 20 in control
logic.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - tile
     - 28 of 30 (1 proved equivalent, 1 set aside)
     - 17 of 20 (1 proved equivalent)
   * - condition
     - 28 of 30, one of them by a hang (1 set aside)
     - 17 of 20 (1 proved equivalent)
   * - top
     - 28 of 30, one of them by a hang (1 set aside)
     - 18 of 20

The draw with the bench of commit fc721c9 leaves the same survivors at every level. These survivors of the draw at
commit 3f6b7af are caught by cases added since then.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Caught by
   * - tile
     - 19 (``stage1_writes[0]`` inverted in the event-queue room sum)
     - ``+test=egress_hold``: with every lane's event queue full, a lane that counts one write too few overruns its
       queue, and verdicts arrive out of order and then stop (watchdog)
   * - tile
     - 28 (``stage2_save`` stuck at 1 in the stage-2 write count)
     - ``+test=burst``: a lane keeps room for a save after every accept and stalls on a queue that has room, so one
       of the accept-dense segments is scanned at 0.879 bytes per cycle
   * - tile
     - control 103 (``beat_valid`` stuck at 1 in the first-byte bypass)
     - ``+test=random +seed=7``: a lane waiting for its next segment takes byte 0 of another lane's start beat
   * - tile
     - control 105 (the load of the start state for an empty segment inverted)
     - ``+test=errors``: the empty request segment saves the response state left in the lane, and the next request of
       its flow misses its match
   * - condition
     - control 90 (pending tag write inverted in ``tag_write && !valid_q[e]``)
     - ``+test=ordering``: a freed entry keeps the tag of the flow before it, and the second flow gets a verdict
       from the first flow's request bit

The rest survive. Each changes only an order that the specification leaves free, a timing that no run bounds, or
logic that the top's ports cannot reach, as follows. The tile is tested inside the top, so the reasons for its
mutants rest on what the dispatcher sends. The mutant runs start every register without a reset at all ones. Every
survivor was also run by hand on the mutant build from zeros and from random values (``+verilator+rand+reset+0`` and
``+2``), where only the top's control 90 is caught.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level
     - Mutant
     - Why no run catches it
   * - top
     - 20 (arbiter round-robin pointer bit inverted)
     - It changes only the order in which the condition unit serves its queues, which the specification leaves free.
   * - top
     - 30 (second header beat taken as always present)
     - A lane always receives a segment's beats back to back, so its second beat is always the header beat.
   * - top
     - control 90 (``rtl/pse_lane.sv:249``, the load of a context's start wait flag never taken)
     - ``ctx_start_wait`` has no reset, and the mutant runs start every register at all ones, so every accept event
       carries the wait flag. By ordering rule 2 no request fetch issues while a response of its flow scans, so a
       response whose fetch found the request idle finds it idle at every accept, and the condition unit decides as
       with the flag clear (the flag only acts together with the request busy bit). From zeros or random values the
       flag is 0 in some contexts, and ``+test=ordering`` fails in its case of a wait-flagged response in every lane
       and context, whose waiting matches are dropped (missing verdicts).
   * - top
     - control 97 (reset value of the fetch-issue valid inverted)
     - It clears wait bits of unused entries only; every new entry rewrites them, and none is taken during the row
       clear after reset.
   * - condition
     - 20 (bit 33 of the new row, request next sequence bit 27, set by every request accept)
     - A request accept arrives only while the request direction is busy, between its fetch and its save, and that
       save rewrites the whole request next sequence. The field is read only by a request fetch of the flow, which
       cannot issue while the direction is busy (rule 1), and a flow clear and the row clear after reset write 0.
       The wrong bit therefore never reaches a compare.
   * - condition
     - 25 (``writes`` stuck at 1 in the decide stage)
     - Response accepts also write their row back. A response accept changes no field, so the row written is the row
       read, from the bypass or the bank, and the bank keeps its content. What changes is a bank-port wait for a later
       operation on another row of that bank, within the two-cycle bound of the specification (Condition unit), and
       no run bounds latency under competing traffic.
   * - condition
     - control 93, 101, 109
     - Control 93 changes bank-port timing only. 101 and 109 change the service order, which is free.
   * - tile
     - 6 (payload buffer write enable stuck at 1)
     - Every payload read also writes ``{beat_data, low_half}`` into the word that it reads. The payload model
       (``macros/fakeram7_64x256.sv``) returns the old word on a write, so the read data are right, and that word is
       freed by the read's credit and written again before it is next read.
   * - tile
     - 8 (``stage2_save`` stuck at 1 where a context's start-valid bit is cleared)
     - The bit is cleared when the segment's first byte leaves stage 2 instead of at its save. It is read only for a
       segment's first byte, which has passed, and for ``busy``, which stays high through ``ctx_walk_open`` and the
       tokens in flight until the save. The next start field for the context comes only after the save is reported
       done, because the dispatcher frees the slot then.
   * - tile
     - control 90 (``ctx_header_done[0]`` stuck at 1)
     - It would let a first byte of context 0 issue before the segment's second header beat. The dispatcher sends the
       second beat in the cycle after the start beat, and the start field follows the fetch reply (cycle 7 of the
       specification's header-to-lookup table as built, against cycles 1 and 2 for the two beats). The context's
       start-valid bit was cleared at the previous segment's save, so the first byte cannot issue before the second
       beat in any case.
   * - tile
     - control 97 (``!walk_open`` dropped from the first-byte bypass)
     - A start beat for a context comes only after the previous segment in it was saved and its save reported done,
       and that segment's walk ended before its save. ``ctx_walk_open`` of the context is therefore 0 at every start
       beat that the term would block.
   * - tile
     - control 110 (the lane clock enable held at 1)
     - Power only. While the enable is low the lane is idle, and every register keeps its value under a running
       clock too, except ``class_first``, ``class_last``, ``class_finish`` and ``class_ctx``, which are used only
       together with ``class_pending``, loaded on the same edge. The memory outputs are used only in the cycle after
       a read (payload word, class, transition entry and table read-back), so a clock that keeps running changes no
       output.

The fault below is not in the draw. It was built from a copy of the RTL with the one line changed and run with the
bench of commit fc721c9 (Verilator, registers without a reset at 0). ``+test=errors`` fails, and the ten other runs
pass.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - Fault
     - Caught by
   * - tile
     - ``rtl/pse_lane.sv`` line 393, the word released at ``end_take`` only when ``walk_index[4:1] != 0``
     - ``+test=errors``, one-byte segments: a lane that took the byte from the start beat ends its walk at index 1
       and keeps the fetched word, so ``STATUS.idle`` stays 0 ("STATUS never reached 00000001") and the next segment
       in that lane scans a word behind (7 unexpected and 12 missing verdicts, such as flow 48 at byte 32 instead
       of bytes 5 and 37)
