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
       throughput workload states its order, and the one-byte-per-cycle rate of a single-flow burst is a stated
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
