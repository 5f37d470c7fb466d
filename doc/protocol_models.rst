Ongara-PSE protocol models
==========================

The ordering rules of the specification are checked in two Murphi models before the condition unit's RTL is written.
``model/murphi/messages.m`` holds the messages between the dispatcher, the lanes and the condition unit, and
``model/murphi/pipeline.m`` holds the condition unit's read-modify-write pipeline cycle by cycle. Both are checked
with rumur, whose generated C is compiled with ``gcc -O2 -mcx16``, by ``make model`` (the target is in
``model/murphi/model.mk``). The target is not part of CI. It fails on any error, on a verifier that runs past five
minutes, and on a missing tool.

Reference behaviour
-------------------

Both models judge the design against a reference that executes every item alone. In the message model the reference
takes every segment in ingress order and fetches, scans and saves it before the next one arrives, and a flow clear
zeroes the row between two segments. This is how the ordering rules are read, since the match bits that a response
segment sees must be exactly those of the request segments of the same connection that reached ingress before it. The
reference sets the reply state and, for every response match that needs a request signature, the decision (verdict
or drop). In the pipeline model the reference executes every operation alone, in the order in which the arbiter took
it, so that the pipeline must give the same replies, rows, pending entries and decisions, in the same order, as a unit
without a pipeline.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - ingress
     - up to four items of one flow per run: segments (direction, start sequence 0 or 1, zero or one accepting
       transition) and at most one flow clear
   * - dispatcher
     - four slots (two lanes with two contexts each) and the flow clear's slot, lane choice among eligible lanes,
       recorded older slots, held and issued fetches, one fetch queue of four, replies turned into start fields,
       save done
   * - lanes
     - contexts filled and scanned in arrival order, an accept event (with the reply's wait flag) and a save event per
       segment, one event queue per lane
   * - condition unit
     - one row (both directions' state, next sequence, busy and valid bits, restarted, one request match bit,
       ``clear_on_save``), a pending buffer of one entry, fetch, accept, save and flow clear executed one at a time,
       input queues taken in any order
   * - checks
     - a message that its receiver does not expect (a fetch for a busy direction, an accept or save of a direction
       that is not busy, a start field or save done for a slot that waits for none, a flow clear with a busy
       direction or pending entries); at most one scanning segment per direction and busy bits equal to the scanning
       slots; no request fetch while a younger response scans; fetches of the flow in ingress order; every reply state
       and every decision equal to the reference; pending entries only while the request direction is busy; at the end
       of a run, the row equal to the reference (the last save of each direction wins) and every response match decided
       once; deadlock (stuttering) and the liveness property that every run can complete

A run ends when all items are done, and the model then starts again from reset. Counter-based timing is not modelled.
Every message may take any time, and the condition unit takes its input queues in any order.

Left out: data beats, word credits and ``CTRL.min_free`` (every segment's data is in its lane when it is placed, and
the lane choice takes any eligible lane); event-queue credits (the queues are deep enough for every event of a lane);
more than one flow, one signature pair, more than one accept per segment; the signature table and initial-state
writes; the clear of all rows, resets, framing and oversize segments.

Pipeline model
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - inputs
     - two flows in one bank (different rows); a fetch queue and two event queues (request events, response events),
       one entry each; the arbiter takes any non-empty queue and never idles while one waits
   * - stages
     - read (bank read or bypass), decide, write back; the bank is single-ported, so a read waits while write-back
       writes another row of that bank
   * - tables
     - both rows, the pending buffer of two entries (valid bit and flow tag in flip-flops, payload in the two-port
       register file), the verdict output register with ``vrd_ready`` free to stay low
   * - sources
     - per flow and direction a segment that is fetched, emits its accept and save through its event queue, and waits
       for the reply and save done; a request fetch waits while a response segment of its flow is active
   * - checks
     - every reply, decision and verdict equal to the reference and in its order; rows and pending buffer equal to the
       reference whenever the pipeline is empty; busy bits agree with the segments; a request save is reported done
       only after every pending entry of its flow is decided; pending entries only while their request is busy; a bank
       wait of at most two cycles and a replay of at most one cycle per entry plus one
   * - reduced
     - flow 1 has no accepting transitions and always starts at sequence 0, and every queue has one entry

With both flows fully free and queues of two entries the model passed 60 million states in five minutes without
finishing, so it was cut to the sizes above. The liveness property that the unit drains took longer than five minutes
after the search and was replaced by the two bounds on waiting: the read stage and the decide stage never wait
longer than those bounds unless the verdict output is full, and the arbiter never idles while an input waits, so no
state can hold work that cannot move. Left out: flow clear, the clear of all rows, configuration reads and writes,
the signature table (one request and one response signature), more than one accept per segment.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - message model
     - 2,997,597
     - 70 s
     - no error
   * - pipeline model
     - 29,995,024
     - 211 s
     - no error
   * - message model, recorded slots kept after they free
     - 539,598
     - 10 s
     - deadlock (case 1)
   * - message model, response clear not deferred
     - 1,574,930
     - 41 s
     - false verdict (case 2)
   * - message model, response clear not deferred, false verdicts not checked
     - 1,734,527
     - 46 s
     - earned verdict dropped (case 3)
   * - pipeline model, bank wait limited to one cycle
     - 2,143
     - under 1 s
     - limit exceeded (case 4)
   * - message model without rule 4 (request save decides pending)
     - 181,251
     - 1 s
     - pending entry outlives its request scan
   * - pipeline model without the pending replay of a request save
     - 40,550
     - under 1 s
     - request save done before its pending matches were decided

The first two rows are ``make model`` with two threads, the others runs of a copy with the one change
named. The last two rows are fault injections. Each was made on a copy of the model with one rule removed and shows that the
checks catch its loss. The copies are not part of the repository.

Decisions
---------

These are not settled by the ordering rules or the condition unit's operations and are part of the specification.

#. The outcome that the ordering rules require is the reference above: every item executed alone in ingress order.
   A sequence mismatch clears the match bits at its place in that order.
#. When a slot becomes free at save done, it is removed from the set of older slots recorded by every held fetch and
   by a held flow clear. A recorded slot therefore names the segment that held it when the set was taken and never
   a later one (case 1).
#. A response fetch with a real sequence mismatch, with ``restarted`` clear and the request direction busy, does not
   clear the match bits. It sets ``clear_on_save`` (row bit 113) instead. While the bit is set, a response match that
   needs a request signature is dropped and counted as not matched, and request matches still set their bits. The
   next request save decides the flow's pending entries with the bits as they are, then clears the match bits and
   ``clear_on_save``. With the request direction idle the bits are cleared at once, as before. A flow clear and the
   clear of all rows zero the bit (cases 2 and 3).
#. A response accept checks ``clear_on_save`` first, then the required request bit, then the wait flag and request
   busy bit, then pending-buffer space.
#. The pending buffer's valid bits and flow tags are flip-flops, written in the decide stage. The payload is written
   to the register file in write-back. Fullness is judged in the decide stage from the flip-flops, which already
   hold every older insert.
#. A request save stays in the decide stage while a valid entry of its flow exists and replays one entry per cycle,
   lowest index first, each as a decision that leaves through write-back. An entry whose payload is written in the
   same cycle is replayed one cycle later. Everything behind the save waits. Only then does the save write its row
   and report done.
#. An operation in the read stage takes its row from the operation of the same flow in the decide stage (it leaves
   for write-back in the same cycle), else from the one in write-back, else reads the bank. Fetches, saves and
   request accepts write the bank. Response accepts and replays do not.
#. A bank read waits while write-back writes another row of the same bank. Two such writes in a row make it wait two
   cycles, not one (case 4). Operations on different rows of one bank thus run at one every two cycles at worst.
#. The whole pipeline stops while write-back holds a verdict and the verdict output is full.
#. The arbitration order between the fetch queue and the four event queues is free. The models allow any order.

Findings
--------

Case 1. Recorded slots that are reused deadlock the dispatcher
   A held fetch records the slot numbers of older segments of its flow. If an older segment finishes and its slot
   is taken by a younger segment of the same flow while the held fetch is still blocked by another older segment,
   the held fetch then waits for the younger segment, which waits for it. The model found this with four request
   segments of one flow. Decision 2 removes it.

Case 2. A response mismatch while a request scans gives a false verdict
   A response fetch with a sequence mismatch clears the match bits at once, but the request segment that is still
   scanning arrived before it and sets its bits afterwards. A response match of the mismatching segment then gets a
   verdict that the ingress order does not give, and whether it does depends on timing. Decision 3 removes it.

Case 3. A response mismatch while a request scans drops an earned verdict
   A response match that waits in the pending buffer for a scanning request is decided at that request's save. If a
   later response segment of the flow mismatches before that save, it clears the bits that the waiting match had
   earned, and the match is dropped. Decision 3 removes it.

Case 4. A bank read can wait two cycles
   The condition unit's description allows one cycle of waiting for the bank port. A read waits while write-back
   writes another row of its bank, and the operation that follows in the decide stage can write that bank again in
   the next cycle. Decision 8 states the bound.

Bench cases
-----------

Each case is run at the top-level ports with ``CTRL.run`` = 1, no other traffic, ``egr_tready`` held high and every
lane idle at the start. Flow F is any flow and flow G another flow. A request signature is one whose SIG entry has
kind request, and the response signature needs that request signature. Start sequences of a direction continue (each
segment starts at the previous segment's start plus length) unless a gap is stated.

Case 1, slot reuse
~~~~~~~~~~~~~~~~~~

Send, back to back: a request segment of flow F with 128 bytes (Q0, placed in lane 0), a response segment of flow F
with 2,048 bytes (R1, lane 1), a request segment of flow F with 64 bytes (Q2, lane 2, held behind Q0 and R1). Wait
until Q0's save is done and its words are returned. Send a segment of flow G with 64 bytes (lane 0, context 1) and
wait until it is saved. Send a request segment of flow F with 64 bytes (Q4). Every lane then has 64 free words and the
tie gives Q4 lane 0, context 0, the slot that Q0 held. Expected: Q2 is fetched when R1's save is done, Q4 after Q2,
and ``STATUS.idle`` returns to 1 within 200 cycles of R1's save. A design that keeps slot 0 in Q2's recorded set
never becomes idle.

Case 2, response mismatch before the request's accept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a flow clear of flow F, send, back to back: a request segment Q0 of flow F with 2,048 bytes whose request
signature accepts at byte 2,000 only; a response segment R1 of flow F with 64 bytes and no accepting byte (start
sequence S); a response segment R2 of flow F with 64 bytes, start sequence S + 1,000 (a gap), whose response
signature accepts at byte 10. Expected: no verdict, ``CNT_MISMATCH`` + 1, ``CNT_NOMATCH`` + 1. Then a request segment
of flow F that continues Q0 and accepts the request signature, followed after its save by a response segment that
continues R2 and accepts the response signature, gives one verdict, because the bits were cleared at Q0's save and
set again by the later request.

Case 3, earned verdict and a later response mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a flow clear of flow F, send, back to back: a request segment Q0 of flow F with 2,048 bytes whose request
signature accepts at byte 100 only; a response segment R1 of flow F with 512 bytes (start sequence S) whose response
signature accepts at byte 10; a response segment R2 of flow F with 64 bytes, start sequence S + 1,000, whose response
signature accepts at byte 10. R1's match waits in the pending buffer (Q0 has not reached byte 100), and R2's fetch
is issued when R1's save is done, after Q0 has matched. Expected: exactly one verdict, for R1's match, with the pending
bit set, when Q0's save is done; R2's match dropped (``CNT_NOMATCH`` + 1); ``CNT_MISMATCH`` + 1.

Case 4, bank port
~~~~~~~~~~~~~~~~~

Send, on consecutive ingress beats, a request segment of flow 0, a response segment of flow 0 and a request segment of
flow 4 (bank 0 for all three), each of 32 bytes with a request or response signature at byte 0, the request side of
flow 0 already matched by an earlier segment. Expected: every fetch returns the saved state of its direction, the
response match of flow 0 gives a verdict, and the flow 4 segment's first lookup is at most four cycles later than in
an idle run (two for the fetches ahead of it and two for the bank port).
