Ongara-PSE design review
========================

The architecture plan was reviewed before design work, against the requirements only. Each finding was worked through
a concrete case, and the plan was fixed before the specification was written. The specification's ordering rules were
then reviewed the same way, which gave cases S1 to S5. The protocol models of the ordering rules found four more
cases, M1 to M4, before the condition unit's RTL was written. The tables keep each finding, its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.

Tests are testbench runs named by their plusarg (``+test=...``). Their results are given in the testbench document.
"Cycle model" is the model in ``model/cycle`` and "protocol models" are the models that ``make model`` runs. IR
analysis and the reserved-track check (``scripts/check_reserved_m7.tcl``) have not run yet, because no level is routed,
and the gate-level runs of the testbench have not been made. The table marks these as not run yet.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 6 28 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A blocked fetch stalls all of ingress.
     - Two back-to-back request segments of 1,460 bytes of one flow. The second waits about 1,380 cycles for the
       first's save with ingress stopped, while the other fifteen lanes drain. A random order over 64 flows gives
       about 7.8 bytes per cycle.
     - high
     - A blocked fetch is held in the dispatcher, at most one per slot, and issued when the blocking save is done.
       The segment's data goes to its lane at once, so ingress stalls only when no lane can take a segment. The
       throughput workload states its order, and the one-segment-at-a-time rate of a single-flow burst is a stated
       limitation.
     - ``+test=burst``, ``+test=workload``, cycle model
   * - R2
     - The segment bus has no headroom over the lanes.
     - 16 lanes consume 16 bytes per cycle and the bus carries 16, less a header beat per segment. Random segments of
       512 to 2,048 bytes give about 14.2 bytes per cycle (89%), because a freed lane waits for the bus.
     - high
     - The bus width is fixed by the requirements. The payload buffers are rings with word credits, each lane holds a
       queued segment, and the header rides in control bits of the first two beats, so the bus does not idle.
     - cycle model, ``+test=workload``
   * - R3
     - Pending matches race the next request of their flow.
     - A request save frees the flow and the next request fetch issues two cycles later. It mismatches and clears the
       match bits while 24 pending matches are still being decided one per cycle, so earned verdicts are lost, or a
       later request's match is used.
     - high
     - A request save decides every pending match of its flow, including accepts of that flow ahead of it in the
       pipeline, before it is reported done.
     - protocol models, ``+test=ordering``
   * - R4
     - A response match waits for a request that has already matched.
     - The request sets its bit at byte 40 and is still scanning. The response's match at cycle 160 goes to the pending
       buffer and leaves about 1,900 cycles later, against the 13-cycle limit.
     - high
     - A wait-flagged response match is decided at once when its required bit is already set.
     - ``+test=ordering`` (request matched and still scanning), ``+test=latency``
   * - R5
     - Flow state survives a core reset.
     - A core reset during a request scan leaves the busy bit set in the bank, so a later response of that flow waits
       for ever and the pending buffer fills. At power-up, random match bits give false verdicts.
     - high
     - Every row of every bank is cleared after each core reset and on a clear-all command. The pending valid bits
       are flops. Ingress and fetches wait for the clear.
     - ``+test=core_reset``, ``+test=reset_min``, gate-level runs from random starts (not run yet)
   * - R6
     - A core reset in mid-segment turns a data beat into a header.
     - The source keeps beat 21 of a segment valid across the engine's reset. It is taken as a first beat with an
       arbitrary flow, whose state and matches are destroyed.
     - high
     - ``ing_tuser[43]`` marks the start beat, and after a core reset beats are discarded and counted until one
       arrives.
     - ``+test=core_reset``
   * - R7
     - An APB access can wait for ever.
     - A status read during a core reset never completes, and a core reset between serve and acknowledge repeats a
       write. With ``egr_tready`` held low, a flow clear never completes and blocks every later access.
     - high
     - The APB side sees the core reset through a synchronizer and answers at once with ``PSLVERR``. The crossing is
       a four-phase handshake. Writes to the condition unit are posted, and reads never wait on the verdict pipeline.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=egress_hold``
   * - R8
     - A reused flow index inherits old request matches.
     - A new connection on flow 12 whose server speaks first restarts only its response state and gets a verdict
       from the old connection's request match.
     - high
     - A sequence mismatch in either direction clears the flow's request match bits and is counted (refined by S2).
     - ``+test=ordering``
   * - R9
     - The condition unit's banks do not fit its height.
     - At 52% and 186 um wide the unit is 87.4 um high, against 84-um banks that cannot be rotated and need halos.
     - high
     - The die is about 200 um wide, so the unit is 176 x 92.4 um and the tiles 200 x 127.2 um, an outline of about
       1:3.3. The 4.2 um left above and below the banks is less than the 5-um halo, which is accepted because that
       partition edge has no pins or cell rows beside the banks.
     - floorplan of each level (``flow/<level>/settings.tcl``), floorplan check in CI (``scripts/check_floorplan.tcl``)
   * - R10
     - One wide reserved M7 band starves the middle of each partition.
     - A single 70-um band leaves partition M6 straps fed 35 um away, about 1.06% of drop against the 1.0% share, which
       a partition run fed over all its pins does not show.
     - medium
     - The reserved tracks are 10-um bands at a 30-um pitch, and each partition's IR run is fed only where the top's
       vias land.
     - IR at every level (not run yet), reserved-track check on the routed top (not run yet)

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 6 28 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A response fetch can overtake a held, earlier request fetch of its flow.
     - Request A of a flow is scanning, request B of the same flow is held behind it, and response C arrives next.
       C's fetch issues at once with the wait flag, and its pending matches are decided at A's save without B's bits,
       so a match that B earns is lost. With other slot states the same overtaking leaves fetches waiting on each
       other.
     - high
     - All fetches of one flow issue in ingress order. Each slot records the older slots of its flow at lane choice
       and does not issue while any of them is still held.
     - protocol models, ``+test=ordering``
   * - S2
     - The first response of a new connection erases its request matches.
     - Flow 12 is reused. The new connection's first request segment mismatches, clears the match bits and then
       matches signature 3. The first response segment mismatches too and clears the bits again, so the response
       match that needs signature 3 is dropped.
     - high
     - A request mismatch marks the flow restarted. A response mismatch clears the match bits only if the mark is not
       set, and every response fetch removes the mark.
     - ``+test=ordering``
   * - S3
     - A flow clear is not ordered against the flow's segments in the lanes.
     - A clear of flow 7 reaches the condition unit while a request segment of flow 7 is scanning. It clears the busy
       bit, a response fetch then gets no wait flag and drops its matches, and the request's later save writes the
       old connection's state into the cleared row.
     - high
     - A flow clear takes its own slot in the dispatcher, waits until every older segment of its flow is saved in both
       directions, and younger segments of the flow wait for it.
     - protocol models, ``+test=egress_hold``, ``+test=random``
   * - S4
     - A second posted write has nowhere to go while egress is stalled.
     - With ``egr_tready`` low, a flow clear waits in the holding register because older segments of its flow cannot
       finish. A following ``SIG`` write must either wait, which holds the APB bus for as long as egress is stalled,
       or overwrite the clear.
     - high
     - A posted write is refused with ``PSLVERR`` while the holding register is full, and ``STATUS.hold_busy`` shows
       it.
     - ``+test=egress_hold``
   * - S5
     - A cleared row is taken as a valid saved state at sequence 0.
     - After a flow clear, or the clear after reset, a row reads state 0 and next sequence 0. A new connection whose
       first segment starts at sequence 0 continues from state 0 instead of its direction's initial state.
     - medium
     - Each direction has a valid bit, set by its saves. A fetch of a direction without it starts from the initial
       state, is not counted as a mismatch and keeps the match bits.
     - ``+test=ordering``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 6 28 22

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A reused slot number deadlocks the dispatcher.
     - Four request segments of one flow. A held fetch records the slots of two older segments. One of them finishes
       and its slot is taken by a younger segment of the same flow, so the held fetch waits for the younger segment,
       which waits for it.
     - high
     - A slot freed at save done is removed from every recorded set, the flow clear's included.
     - protocol models, ``+test=ordering``
   * - M2
     - A response mismatch while a request scans gives a false verdict.
     - A request segment is scanning when a later response segment of its flow mismatches and clears the match bits.
       The request then sets its bit, and a match of the mismatching response gets a verdict that ingress order does
       not give.
     - high
     - The response sets ``clear_on_save`` (row bit 113) instead of clearing. While it is set, response matches that
       need a request are dropped and counted. The next request save decides the flow's pending matches, then
       clears the bits and ``clear_on_save``.
     - protocol models, ``+test=ordering``
   * - M3
     - A response mismatch while a request scans drops an earned verdict.
     - A response match waits in the pending buffer for a scanning request. A later response of the flow mismatches
       before that request's save and clears the bits, so the waiting match is dropped.
     - high
     - The fix of M2. The clear is deferred to the request's save, which decides the pending matches first.
     - protocol models, ``+test=ordering``
   * - M4
     - A bank read can wait two cycles, not one.
     - A read waits while write-back writes another row of its bank, and the operation behind it in the decide stage
       writes that bank again in the next cycle.
     - low
     - The bound is two cycles and is stated in the specification. Operations on different rows of one bank run at
       one every two cycles at worst.
     - protocol models, ``+test=ordering``

The four bench cases are given in the protocol models document (Bench cases). ``+test=ordering`` runs each of them,
adapted to the testbench's rule set.

The tests are written from the specification and the interface document. A row counts as covered only when its test
passes. Every run named here passes at commit 34ab4b4 (see the testbench document).

Closure findings of pass-3
--------------------------

The pass-3 records, pictures and scripts gave six findings before the closure work. Each was fixed at its cause
and checked by a run of pass-4 (run record pass-4).

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 40 30

   * - No.
     - Finding
     - Severity
     - Fix
     - Status and run
   * - C1
     - The hub cannot route as planned: the slot table filled channel 1 (11.88 x 210 um) to 67%, and 2,485 of the
       top's 3,330 overflow lay over tile 1 and the condition unit.
     - high
     - The dispatcher, the core reset synchronizer and the hub's reset stage in a region of their own west of the
       condition unit (cd2e2df), 50.544 um wide with the condition unit reshaped (d134139).
     - fixed at global route: no overflow (run pass-4-top); the frozen outline's 23.328-um region kept 157
       (pass-4a-top)
   * - C2
     - Partition port budgets do not add up: 500 ps in and 500 ps out of a 1,000 ps cycle at each level.
     - medium
     - Budgets from the bus plan in the partitions' constraints (1e5aec6): 320 ps inside an output, 420 ps inside an
       input, 230 ps for the top's stage between two partitions.
     - fixed in the constraints; the tile signs off on them (pass-4-tile); the measured split is in the flat
       timing document
   * - C3
     - Constant outputs of the condition unit share one tie net, which the top's LVS joins.
     - high
     - One tie cell for each constant output in the condition unit's netlist (6318406).
     - fixed: the condition unit's LVS is clean (pass-4-condition)
   * - C4
     - The drop through the reserved bands misses: 3.15% at the tiles' centres, 14.6 of 22.1 mV along the tiles' own
       M6 pins.
     - high
     - The partitions' M6 straps doubled to 0.576 um (1e5aec6), the top's strap pairs beside the bands and its M6
       to M7 cuts as dense as the deck allows (8597148).
     - see the top's IR in the pass-4 record
   * - C5
     - The M5 straps over the condition unit's memories raised its drop from 1.02% to 1.40%.
     - medium
     - Dense M5 straps over every memory, joined to the M6 straps (6318406).
     - fixed: 0.66% in the earlier outline, 0.35% in the taller one (pass-4-condition)
   * - C6
     - No working repair on a routed database at the two failing levels.
     - medium
     - The ECO stage repairs only the misses of the routed level, keeps every other wire and routes the touched
       nets incrementally (8597148, a level's own ``eco.tcl``).
     - fixed at the tile (pass-4-tile, one round) and at the condition unit's earlier outline (4 cells, 4 nets);
       open at the condition unit's taller outline, where the setup repair stops with RSZ-0074 and is left out, and
       at the top, which keeps ``eco_repair 0``

Hub redesign of pass-4
----------------------

The hub of candidate (a) was reviewed before its routing run, from the specification's floorplan, the pass-3 and
pass-4 run records, the bus plan and the top's floorplan, region, grid and pin settings. Densities were measured on
the stage databases of the global route of (a) that followed trial-a2-top, with the core reset synchronizer and the
hub's reset stage in the dispatcher's region and repair at global route. This run is not yet in the run record. Each
region's figure is its standard-cell area, without taps, over its full rectangle (the dispatcher's region is
23.328 x 125.28 um, channel 1 east of it 186.624 x 11.88 um, channel 2 from x = 23.328 to 160 um, egress from
x = 160 um). Nothing was routed in detail or signed off for this review.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 6 28 14 8

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The dispatcher's region is packed far above its aim.
     - Detailed placement puts 10,684 cells of 2,020.3 um2 in 2,922.5 um2 (69.1%). The placer raised its target from
       0.55 to 0.67, because the region cannot hold its cells at the lower figure (GPL-0302). The clock tree brings it
       to 2,105.7 um2 (72.1%), repair after the tree to 2,250.4 um2 (77.0%) and repair at global route to 2,312.4 um2
       in 13,763 cells (79.1%, 80.0% with taps). The hold and repair buffers of the routed top are still to come. The
       plan's aim for the hub is a density near 50%, and pass-3 failed with 67% in channel 1. At the global-route
       area, 55% needs 4,204 um2 and 50% needs 4,625 um2, a region 33.6 or 36.9 um wide at 125.28 um high. The frozen
       outline gives 23.328 um.
     - high
     - Give the top's own logic a region of at least 37 um by 125 um. Candidate (b), with a 50.5-um region, does this
       at 32%, and a condition unit reshaped to leave about 37 um would be enough. List the die area as pending with
       the runs that show the need. Moving single units out of the region cannot recover 1,700 um2.
     - global route and routed top of the chosen hub, densities per region
     - fixed by candidate (b), commit d134139 (region 50.544 um wide); density of the routed top in the pass-4 record
   * - H2
     - Candidate (a) was taken without meeting the rule for it.
     - The rule for taking (a) is no overflow and a setup slack within 5% of the period (-50 ps) at global route.
       Trial-a2-top reached no overflow but -276.3 ps of setup and -35.6 ps of hold. The later run reads -97.7 ps
       (TNS -22.3 ns, 490 endpoints) before repair and -89.9 ps (TNS -20.1 ns) after it. Candidate (b) was stopped in
       the condition unit's detailed route and never reached global route, so the record cannot show that the
       frozen outline holds the top's logic.
     - high
     - Take (b), or a shape between (a) and (b), through global route on four threads and record it beside (a).
       Take (a) only if it reaches -50 ps at global route. Correct the pass-4 record, which states the rule as
       no overflow alone.
     - pass-4 record, global route of (b)
     - fixed: pass-4a-top recorded beside (a) and (b), the rule stated with both halves in the pass-4 record
   * - H3
     - The egress registers get their clock far earlier than the mean arrival that the port budgets use.
     - At global route after repair (slow corner), the port delays are referenced to the mean register arrival of
       688.4 ps, and the egress queue captures at 551.0 ps, 137.4 ps early. This is the worst setup path of the run,
       ``egr_tready`` to ``u_egress/queue_q[2][16]`` at -89.9 ps, whose logic takes 351 ps of the 398 ps that the
       budget leaves. After the clock tree, an ingress register captured at 621.8 ps against a mean of 535.6 ps
       (86.2 ps late). The port skew limit is 50 ps, and pass-3 missed it with 88.4 ps at ``u_egress``. The mean is
       pulled up by the stations in channels 0 and 3, about 390 um of Manhattan distance from the ``clk`` pin, at
       702.6 ps, while egress stands 160 to 210 um east of the pin in the hub.
     - high
     - Put the ingress and egress registers in one branch of the tree that is balanced to the mean arrival, for
       example with delay at the root of the egress and ingress branches, or balance the stations down towards the
       hub. Check port skew at the clock-tree stage, before global route.
     - port skew at sign-off, setup of the egress ports at global route
     - fix in d134139 and eb92825 (register tree padded to its latest group after the tree, tree buffers moved before it); port skew of the top in the pass-4 record
   * - H4
     - The new strap pairs leave the tiles' centres about 2.5% of drop, an estimate.
     - Every tile's centre (x = 104.976 um) lies under the reserved band at 100 to 110 um. The nearest M7 straps now
       stand 5.62 um away (VDD at 110.6 um) and 5.58 um away (VSS at 99.4 um), against 6.0 um in pass-3. Pass-3's
       22.1 mV at ``u_tile3`` (3.15%) split into 14.6 mV along the tile's M6 pins, 2.5 mV in the V6 cuts and 6 mV in
       M8. With the M6 part scaled by the square of the distance (12.7 mV, 13.6 mV if linear), M8 halved by its
       doubled straps (3.0 mV) and the cuts at 2.0 mV, the drop is 17.7 to 18.6 mV, 2.5% to 2.7% against 2.0%
       (14.0 mV). The M6 part alone takes nearly the top's whole share. The band is 10 um wide, and the top's M6 is
       blocked over the blocks, so no top strap can come closer.
     - high
     - Carry the current under each band in the blocks' own M6: wider or doubled M6 supply straps in the 10-um band
       zones of the tile and the condition unit, which reopens the tile's sign-off. Run IR on the top's grid with
       the placed power before the routing run, so that the figure is measured and not scaled.
     - IR of the top at the grid stage and at sign-off
     - fix in 1e5aec6 (partitions' M6 straps 0.576 um); IR of the top in the pass-4 record
   * - H5
     - The documents still describe the hub of pass-3 in places.
     - The bus plan's floorplan and gap tables keep the 11.664-um pockets, the slot table in channel 1, the
       segment bus source in the west pocket, the fetch and reply at gap 50 to 70 and the condition unit 11.664 um in
       (now 23.328 um, with fetch and reply at 27.3 to 57.3 um). The specification's count of M7 wires over
       ``u_condition`` still lists the segment bus to tiles 2 and 3 and the dispatcher's control to the register
       block, which no longer cross it. Its power table gives the top's channels M5 and M6 straps, which the top's
       grid does not have. Its condition unit banks stand in one row round a 59.7-um central column, while the
       placement script puts bank 0 at the west edge and banks 1 and 2 back to back between two logic columns.
     - low
     - Bring the bus plan's tables, the M7 count and the power and macro text in line with the settings.
     - bus plan and specification, Floorplan and Power
     - fixed in 6d167c8 (specification floorplan and bus plan)

The following was checked and found sound for this hub.

* Channels 0, 1, 3 and 4 are nearly empty at global route: 262.7, 214.2, 279.4 and 85.8 um2 of cells
  (10.5%, 9.7%, 11.2% and 3.4%), most of them repeaters and stations. Channel 2 holds the lane scheduler and the
  register block at 54.4% after placement and 56.6% at global route (918.6 um2), and the egress end 53.2%
  (315.7 um2). These are above the region's aim but below pass-3's failing 67%.
* Horizontal tracks. A channel 11.88 um high has about 304 M2, 247 M4 and 185 M6 tracks, 310 on M4 and M6 after
  the router's derating. The segment bus takes 176 of them in channel 1 and in channel 2 between the region and the
  gaps at 80 to 130 um, and fetch, reply and done add 71 in channel 1 up to 57.3 um, so 247 of 310 (80%) over that
  stretch. The global route was free of overflow on every layer (M4 16% and M6 10% used overall), so these fit, with
  little margin in channel 1 west of x = 57 um. The region, 23.328 x 125.28 um, has about 3,480 M2, 2,610 M4 and 1,960 M6
  tracks along its height and 648 M3 and 486 M5 across its width, and routed without overflow.
* Vertical tracks. Over the condition unit each gap keeps about 240 M7 tracks beside its strap pair. The table bus
  (80) and read-back (33 per tile) use the gaps at 50 to 70 and 20 to 40 um, the credits and idle the gap at 170 to
  190 um, and the events go straight down at 110 to 160 um. No gap is near its count.
* Stage lengths at a 150-um limit. The segment bus is one net per bit from the region to tile 1, tile 2 and the
  stations in channels 0 and 3: about 130 to 180 um to each tile and 270 to 320 um to each station, so one repeater
  to a tile and two to a station. Each partition crossing is 101.52 or 133.92 um, so a repeater in the channel
  before it keeps every wire below 150 um. The longest register-to-register runs are the table bus and read-back
  between channel 2 and station 0 (about 247 um of height over the condition unit, channel 1 and tile 1, two
  repeaters) and the word credits of tile 0 (about 260 um, two or three). Fetch, reply and done are at most about
  105 um and need none. Events from the stations to the condition unit are about 160 to 190 um with one repeater.
  Verdicts (condition unit pins at 170 to 187 um to egress east of 160 um) and configuration (pins at 80 to 100 um
  from channel 2) stay inside channel 2 and need none. The core reset register now stands in the region, and each
  reset stage is reached with at most two repeaters. The APB crossing from channel 4 to channel 2 is about 290 um,
  within its 1-ns bound.
* Pins. The 337 ingress, ``clk`` and ``rst_n`` pins lie on 89.5 um of the west edge on M4 (1,864 tracks, 5.5 per
  pin), the densest group being ``ing_tdata[0:127]`` at 4.9 tracks a pin. The 66 egress pins on 11 um of the east
  edge have 229 M4 tracks (3.5 a pin). The APB (91) and scan (65) pins each have 80 um of the south edge on M5
  (1,667 tracks). On the condition unit's edges, fetch and reply have 71 pins in 30 um of M5 (8.8 tracks a pin),
  each event group 66 in 20 um (6.3 a pin) and configuration 79 in 20 um (5.3 a pin). Every event, configuration
  and verdict group lines up with an M7 gap. The fetch, reply, clock and scan groups straddle a band, which is
  harmless because they are reached from the channel beside them.
* Clock. The tree from the west-edge ``clk`` pin reaches every block and station through the channels and across
  the partitions on M7 in the gaps. The slot table's entry clocks span at most 86 um of the region's height, and
  hold at global route ends at +6.0 ps after 1,493 hold buffers. The port skew of H3 is the exception.
* IR feed of the dispatcher's region and the condition unit. The region has strap pairs at 7.7 to 9.4 um and 20.6 to
  22.3 um, so no cell is more than about 8 um from a feed. The condition unit's west edge is 14.4 um from its first
  pair (37.7 um), and its pass-3 hot spot at the pending buffer (x = 162.7 um in the top) lies 3 to 8 um from the
  pairs at 157.7 and 170.6 um.

Not checked: routed timing and router violations of the new hub, the flat timing of the bus stages, and the IR and
port skew figures of a sign-off run, since none has run on this hub. The track and length figures above are
computed from the settings, not counted on a routed database.

Closure findings of release 1.0
-------------------------------

The release run's records, reports and pictures gave the following findings. Each has a fix in pass-5 (run record
pass-5) and a status from that pass's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 40 30

   * - No.
     - Finding
     - Severity
     - Fix
     - Status and run
   * - R1
     - The condition unit's tree is not padded to one latency: its worst setup path lost 69 ps to skew and its reset
       synchronizer was clocked 80 ps before the port registers' mean.
     - high
     - ``clock_balance.tcl`` after ``clock_gates.tcl`` at the condition unit (40b8f8c), 214 delay buffers.
     - setup -3.7 ps on 1 endpoint (was -21.8 on 14), port skew 57.8 ps on 3 registers (was 80.0 on 53), but clock
       slew 61.8 ps on 2 pins behind the configuration entries' gates (pass-5-condition)
   * - R2
     - The review of the pass-4 hub took every cell of the dispatcher's region to be within 8 um of a strap pair, but
       its rows beside the condition unit ran 11 um past the pair at 37.7 to 39.4 um, under the reserved band, with
       nothing feeding them from the east: 15.8 mV (2.26%) at their ends.
     - high
     - The rows beside the condition unit end in the middle of the band, x = 45 um (40b8f8c), and the legalizer's
       reach at the top is 100 x 50 um for the repeaters over the unit.
     - fixed: the top's drop is 1.32% on VSS, now at tile 0's centre (pass-5-top)
   * - R3
     - Channel 2 held the lane scheduler and the register block in its 50 um next to the dispatcher's region, where
       the routed top's 29 shorts and its LVS short lay, and the worst setup path crossed the region's edge.
     - high
     - Both units placed in the dispatcher's region (39e6fd6).
     - not fixed: channel 2 is clear, but the region's north-east part (x = 30 to 45 um, y = 370 to 420 um) is
       filled to 92.6% of its area, and 240 of the 278 routed violations, the 12 DRC markers and the worst setup
       paths (-154.0 ps) now lie there (pass-5-top); the region's placement density is the next fix
   * - R4
     - The top had no routed repair.
     - medium
     - ``eco_repair 1`` with ``flow/top/eco.tcl`` (40b8f8c).
     - ran: one round of 243 new, resized or moved cells and 274 rerouted nets; hold met at every corner in
       sign-off (was -8.4 ps), router violations 397 to 274, but setup in the flow's timing fell from -52.9 to
       -145.2 ps after the reroute (pass-5-top)
   * - R5
     - Flat timing read the top's hold at the ingress ports 30 ps worse than the top's own sign-off, and the cause
       was listed as not traced.
     - low
     - None needed in the design: the flat run's port reference, the register nearest the mean arrival of the whole
       engine, stands 30.1 ps ahead of the top's own. The flat timing document now says so.
     - explained (release-1.0 flat timing and top sign-off reports)
   * - R6
     - A new checkout rewrote the router's copies of the blocks' LEF views, and the top ran again from its floorplan
       with no input changed.
     - low
     - The copies are rewritten only when their content changes (40b8f8c).
     - fixed in the flow


Closure findings of pass-5
--------------------------

The pass-5 databases, read by probes of their stages and of their routed timing, gave the following findings. Each
has a fix in pass-6 (run record pass-6) and a status from that pass's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 40 30

   * - No.
     - Finding
     - Severity
     - Fix
     - Status and run
   * - R7
     - R3's diagnosis was wrong: the lane scheduler and the register block held 7 um2 of the crowded part. The
       dispatcher's region reached 5.3 um past the rows that R2's fix had ended at x = 45 um; the global placer put
       1,892 cells (348 um2) there, and the legalizer packed them into x = 35 to 45 um (55-65% at global placement,
       90-100% after legalization).
     - high
     - The region ends where its rows end beside the condition unit (``flow/top/regions.tcl``, 9d8756d).
     - fixed: global route without overflow, router 2 violations, DRC and LVS clean, setup -20.2 ps on 64 endpoints
       at the egress input (pass-6-top)
   * - R8
     - The condition unit's gated registers were late routed: ``clock_gates.tcl`` padded the gates on the placement's
       estimate, which put their two-level subtrees some 60 ps faster than routed.
     - high
     - Routed clock edits before the routed repair (``flow/scripts/eco_clock.tcl``, 9d8756d): late gates lose their
       delay buffer where setup allows; clock buffers over 60 ps of slew at the slow corner are upsized.
     - fixed: port skew 43.5 ps, clock slew 42.1 ps, setup +6.6 ps, SIGNOFF PASS (pass-6-condition). The cause, the
       estimate of gated subtrees at the clock-tree stage, is not fixed there.
   * - R9
     - The tiles' timing views place the capture at their inputs earlier than the registers behind them: flat
       timing read the segment bus into tile 3 18 ps worse in hold than the top's own timing.
     - medium
     - The top's routed repair repairs hold into the tiles with 30 ps of hold uncertainty on their clock pins
       (``flow/top/eco.tcl``, 9d8756d).
     - partly fixed: into tile 3 -10.8 to +6.8 ps at FF; into tile 0 still -5.7 ps (segment bus) and -4.3 ps
       (table bus) at FF, where the view's capture lies further ahead than 20 ps (pass-6-flat)
