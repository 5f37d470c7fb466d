Ongara-PSE specification
========================

Ongara-PSE is the protocol signature engine behind one TCP reassembly pipe of the network monitoring chip. It takes
reassembled, in-order payload segments on a 256-bit AXI4-Stream, scans every byte of them against a table-driven DFA in
16 lanes at one byte per lane and cycle, and joins the request and response signature matches of each flow. Joined
verdicts leave on a 64-bit AXI4-Stream. Tables and configuration load over APB on their own clock. The engine is built
in ASAP7 for a 1.0 GHz core clock and scans 16 bytes per cycle (128 Gb/s).

What is seen at the ports and registers is specified in the interface document.


Design and levels
-----------------

The design has two hardened levels below the top. The top holds the dispatcher, the register block, the egress and the
bus stations between the partitions.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories per instance
     - Sign-off name
   * - top
     - ``pse_top``
     - 1
     - none
     - ``top``
   * - matcher tile
     - ``pse_tile``
     - 4 (``u_tile0`` to ``u_tile3``)
     - 12
     - ``tile``
   * - condition unit
     - ``pse_condition``
     - 1 (``u_condition``)
     - 5
     - ``condition``

The top contains these units of its own, all in the ``clk`` domain except the APB slave and its reset synchronizer.

.. list-table:: Units of the top
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_core_reset``
     - ``pse_reset_sync``
     - core reset synchronizer
   * - ``u_apb_reset``
     - ``pse_reset_sync``
     - APB reset synchronizer (``apb_pclk``)
   * - ``u_apb``
     - ``pse_apb_slave``
     - APB slave and its side of the crossing (``apb_pclk``)
   * - ``u_regs``
     - ``pse_regs``
     - core register block, holding register, table-load engine
   * - ``u_dispatcher``
     - ``pse_dispatcher``
     - ingress, lane choice, fetch issue, segment bus source
   * - ``u_egress``
     - ``pse_egress``
     - verdict queue and egress output register
   * - stations
     - ``pse_station``
     - register slices on the buses of tiles 0 and 3, and the reset stages

The sizes are set in the package ``pse_pkg``. ``LANES_PER_TILE`` is 4. Three was allowed after trial synthesis, and
four was kept because it brings the total nearer the planned size (see Sizes). It is changed only in the package,
never by an instance parameter, and every width below follows it.

.. list-table:: Package parameters
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``TILES``
     - 4
     - matcher tiles
   * - ``LANES_PER_TILE``
     - 4
     - lanes in one tile
   * - ``LANES``
     - ``TILES * LANES_PER_TILE``
     - global lanes, numbered tile index times ``LANES_PER_TILE`` plus local lane, in a 4-bit field
   * - ``SLOTS``
     - ``2 * LANES``
     - segment slots, slot = {lane, ctx} in a 5-bit field with ctx as the low bit
   * - ``FLOW_BITS``
     - 10
     - 1,024 flows
   * - ``STATE_BITS``
     - 6
     - 64 DFA states
   * - ``CLASS_BITS``
     - 5
     - 32 byte classes
   * - ``RING_WORDS``
     - 64
     - 32-byte words in a lane payload buffer
   * - ``MAX_SEGMENT_BYTES``
     - 2048
     - longest segment
   * - ``EVENT_QUEUE_DEPTH``
     - 8
     - event queue per tile in the condition unit, and the tile's starting credits
   * - ``FETCH_QUEUE_DEPTH``
     - 4
     - fetch queue in the condition unit, and the dispatcher's starting credits
   * - ``PENDING_ENTRIES``
     - 64
     - response matches that can wait for their request
   * - ``MIN_FREE_RESET``
     - 48
     - reset value of ``CTRL.min_free``, chosen with the cycle model
   * - ``TILE_SCAN_CHAINS``, ``COND_SCAN_CHAINS``, ``TOP_OWN_SCAN_CHAINS``
     - 5, 6, 6
     - scan chains per level, see Scan

Each tile learns its index from a 2-bit ``tile_index`` input tied at the top, so the four tiles are one design.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - ``clk``
     - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - everything except the APB slave
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - ``u_apb``, ``u_apb_reset`` and the APB side of the crossing

Both clocks run during reset. Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and the fast
corner, with 5% OCV and 30 ps setup and 10 ps hold uncertainty. The macros have a typical timing view only,
so their timing arcs carry a 10% derate. Ingress ports have 400 ps of input and output delay (west edge), egress
ports 550 ps (east edge), and APB and scan ports 4 ns in and out (south edge).

``clk`` enters on the west edge beside the hub. The top's clock tree drives the top's own flops in the channels and
the ``clk`` pin of each partition, and each partition builds its own tree from that pin. The partition ``clk`` pins
sit on the edge that faces the hub, near the die's centre line (x = 104 to 107.5 um), so the top tree to the five
partitions is short and balanced. ``apb_pclk`` enters on the south edge and reaches only channel 4.

Clock gates are ICG cells behind ``pse_clock_gate``, one per lane and one per large register group, with the test
enable tied to ``scan_en``.

Crossing
~~~~~~~~

The only crossing between the clocks is one four-phase request and acknowledge handshake between ``u_apb`` and
``u_regs``, with address, write data, read data and error held stable while the request or acknowledge is high.
Each side takes the other's level through a two-flop ``pse_sync``. The core reset state crosses the same way, so
that the APB slave can answer while the core is in reset. The constraints bound every path between the clocks, and
from the reset inputs to their synchronizers, to one ``clk`` period with a maximum delay and exclude them from hold,
because the handshake holds its data for several cycles of the receiving clock and the reset inputs are
asynchronous.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` 1.0 ns, ``apb_pclk`` 10 ns
   * - ``shift``
     - 1
     - both 10 ns

Resets
~~~~~~

``rst_n`` and ``apb_presetn`` are asynchronous and active low. Each goes through its own ``pse_reset_sync`` (two flops,
asynchronous assertion, synchronous release) in its own domain. Every other flop has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. Either reset may be asserted alone, or both together, at any
time.

The core reset is distributed so that every partition leaves reset in the same ``clk`` cycle. ``pse_top`` registers
the synchronized reset once (``core_rst_n_q``), which resets ``u_regs``. From ``core_rst_n_q`` one further register
stage drives each partition (``tile_rst_n_q``, ``condition_rst_n_q``) and the dispatcher and egress
(``hub_rst_n_q``). The stations of tiles 0 and 3 take the reset of their tile. The partition ``rst_n`` ports are
therefore synchronous. The credit counters at both ends of every bus leave reset together, so no credit is lost or
duplicated. ``ing_tready`` and ``egr_tvalid`` are gated with the synchronizer output, so both are low from the first
``clk`` edge at which ``rst_n`` is low, before ``hub_rst_n_q`` reaches the dispatcher and egress.

Let E be the first rising edge of ``clk`` at which ``rst_n`` is sampled high (``rst_n`` rose at least 100 ps before
E). The first synchronizer stage takes the 1 at E, the second at E+1, ``core_rst_n_q`` at E+2 and the partition stage
at E+3. Every partition is out of reset in the cycle that starts at edge E+3.

Each tile has an 8-bit time counter ``time``. It is 0 while the tile is in reset and increments at every ``clk`` edge
at which the tile is out of reset, wrapping at 256. It reads 0 in the cycle that starts at edge E+3 and n in the
cycle that starts at edge E+3+n (mod 256). All four tiles count in step. The RTL meets exactly this numbering,
because the testbench uses it to place event times on its own cycle count.

A core reset alone does the following.

* Every flop of the ``clk`` domain returns to its reset value. ``CTRL``, ``INIT_STATE``, the signature table and the
  counters return to reset values, and ``STATUS.pending_overflow`` clears.
* After the reset the condition unit clears all 256 rows of the four flow-state banks in parallel and every pending
  valid bit, which takes 256 cycles. ``ing_tready`` stays low until the clear ends, and ``egr_tvalid`` stays low until
  there is a verdict.
* The lane tables (class maps and transition tables) keep their contents.
* After the reset, ingress beats are discarded and counted until a beat that starts a segment arrives.
* The APB side answers every access with ``PSLVERR`` while it sees the core in reset.

An APB reset alone returns the APB slave to idle. ``PREADY`` is low while ``apb_presetn`` is low. The core keeps
running, and a core register write that was in the crossing may or may not have taken effect. Accesses after the
reset work normally.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 40 ns, which is 4 ``apb_pclk`` periods and 40 ``clk`` periods. ``apb_presetn`` must
be low for at least 40 ns (4 ``apb_pclk`` periods).

The minimum core reset is set by the crossing, not by the core. In the ``clk`` domain three edges are enough, because
the synchronizer output falls at once, ``core_rst_n_q`` one edge later and the partition stage one edge after that,
and every flop samples it at the next edge. The APB side, however, must see the core reset and end any request that is
in the crossing before the core leaves reset, or the core would serve that request a second time. From the fall of
``core_rst_n_q`` this takes up to four ``apb_pclk`` edges: one to reach the first edge, one more if the first
synchronizer stage goes metastable, one for the second stage, and one for the slave to drop its request.
``core_rst_n_q`` stays low for at least as long as ``rst_n``, and the core-side request synchronizer needs two more
``clk`` cycles after release, so 40 ns of ``rst_n`` covers the four edges.

The APB reset is set by the same handshake in the other direction. The slave drops its request at the first
``apb_pclk`` edge of the reset, the core drops its acknowledge a few ``clk`` cycles later, and the two synchronizer
stages on the acknowledge need two further edges, three if the first stage goes metastable. After four edges the slave
sees the true acknowledge level, so the first access after the reset cannot start against a stale acknowledge. The
synchronizers inside ``u_apb`` have no reset for this reason.


Units and data flow
-------------------

Ingress beats reach the dispatcher. It streams each segment over the segment bus to one lane and fetches the flow's
saved DFA state for the segment's direction from the condition unit. The fetched state returns to the dispatcher and
is sent to the lane as a start field on the same bus. The lane scans the segment and sends accept and save events to
the condition unit, which joins the signatures and sends verdicts to the egress queue.

Dispatcher
~~~~~~~~~~

The dispatcher registers ingress, takes the first beat of each segment from the start bit of the sideband and turns
every ingress beat into one or two segment bus beats of at most 16 bytes. The header (flow, direction, start
sequence) rides in the control bits of the first two beats, so it costs no bus time, and every segment has at least
two beats. The ingress rules for framing, byte counts, discards and oversize segments are given in the interface
document.

A lane is chosen once per segment, when its start beat is in the ingress register. A lane is eligible if its next
slot is free (no segment of that slot waits for its save to be reported done) and it has at least ``CTRL.min_free``
free words. The eligible lane with the most free words wins, with ties going to the lowest lane. If no lane is
eligible the beat waits with ``ing_tready`` low. A lane's segments use ctx 0, 1, 0, 1 and so on in arrival order.

The dispatcher keeps a free-word count per lane, starting at 64. It sends a data beat to a lane only while the lane has
a free word for it, taking one free word for every word started, and adds one for every ``seg_credit`` pulse.

Each slot is free, held or issued. At lane choice the slot records its flow, its direction and the set of slots of
the same flow that are held or issued at that moment, which are all older. Its fetch is issued when none of the
recorded slots is still held, none is issued with the same direction, and, for a request, none is an issued
response. At most one fetch is issued per cycle while fetch credits remain. A segment whose fetch is not blocked
issues at once, which is the latency path. A held fetch is picked one cycle ahead, the lowest slot among those ready in
that cycle, and issues in the cycle after it becomes ready. A blocked segment's data still goes to its lane at once, so
a blocked fetch never stops ingress. A slot returns to free when ``rep_done_valid`` names it.

A freed slot is removed from every recorded set, including that of a held flow clear. A recorded slot therefore
always stands for the segment that held it when the set was taken. Without this rule a younger segment of the same
flow that takes the freed slot number would be waited for by an older held fetch, while it waits for that fetch
itself, and the flow would deadlock. The RTL holds the sets in a compact form: each new slot points at the youngest
busy slot of its flow in each direction and keeps wait bits that clear when the pointed slot is sent or freed. Because
fetches of one flow leave in ingress order, this is the same rule.

A flow clear from the register block takes one further slot after the ``SLOTS`` segment slots, under the same rule
except that it waits for every older slot of its flow to be free (both directions saved), not only for none to be
held. It is issued as a fetch with ``fch_op`` = 1 and is done when ``rep_done_clear`` arrives. Segments of that flow
that reach lane choice while the clear is held or issued record it and wait for it.

Every reply is turned into a start field on the segment bus. Start fields are sent one per cycle and never wait for
data beats.

Lane
~~~~

A lane holds two segment contexts (ctx 0 and 1). A context holds the start sequence, flow, direction, byte length,
first word, start state with its valid bit, wait flag and a data-complete bit. The lane assembles two 16-byte beats
into one 32-byte word and writes it into the payload buffer, which is used as a ring. Beat k of a segment goes to half
(k mod 2) of word (first word + floor(k/2)), modulo 64. A segment always starts on a fresh word and takes
ceil(beats/2) words.

The contexts are scanned in order. A context is scanned once its start field has arrived and its bytes are available,
at one byte per cycle. The lane stalls, holding its state, when the next word is not yet written or when its event
cannot be queued. Its event queue holds three events, and a byte is looked up only while the queue has room for every
event that the bytes in flight can still emit, so a run of accepting bytes is scanned at three bytes in four cycles.
The lane reads words back in order into a two-word staging buffer and selects one byte per cycle
from it.

A word's credit is returned when the lane copies the word into the staging buffer, not when its last byte is
scanned. The ``seg_credit`` pulse is high in the cycle after the word's payload read, one pulse per word. A word
that holds no byte (the empty beat that closes a segment) is freed without a read, and an empty segment still frees
its one word.

The byte is looked up in the class map one cycle ahead. The class map row is the byte value. A request segment uses
row bits [4:0] and a response segment bits [12:8]. The other bits are written and read back but unused. The
transition table row is addressed by {state, class[4:3]} and holds eight 8-bit entries, of which class[2:0] selects
``row[8*class[2:0] +: 8]``. Entry bits [5:0] are the next state, bit 6 the accept flag and bit 7 is reserved. The
first byte starts from the start state.

The read-to-address loop of the transition table is exactly one cycle and contains only the macro clock-to-output,
the 8:1 entry select, the start and stall select and the address wires. Extra depth cannot raise lane throughput.
The first lookup of a segment is the transition read for its first byte. The accepting state of the byte read in
cycle L is held in the lane state register in cycle L+2.

A taken transition with the accept flag set emits an accept event. After the last byte the lane emits a save event
with the final state and the next sequence number (start sequence plus length). An empty segment saves at once with
its start state. Accepts of one context always precede its save.

Tile
~~~~

A tile holds ``LANES_PER_TILE`` lanes, the segment bus input register and decoder, the table-load decoder with
readback, the time counter and one event arbiter. Events of the lanes leave in round-robin order through one event
output register, which is controlled by credits from the condition unit. ``cfg_idle`` is high when no lane holds a
context and the event output is empty. Table accesses reach a tile only while all its lanes are idle.

Condition unit
~~~~~~~~~~~~~~

The condition unit has four event queues (one per tile, credit-controlled), a fetch queue (credit-controlled), the
signature table, the clear sequencer, the pending buffer and one in-order read-modify-write pipeline over the four
flow-state banks. It takes one operation per cycle from its five queues, fetches first, then the event queues in
round-robin order. The arbitration order is free as far as the ordering rules are concerned.

The pipeline has a read stage (bank read or bypass), a decide stage and a write-back stage. An operation in the read
stage takes its row from the operation of the same flow in the decide stage, else from the one in write-back, else
from the bank, so back-to-back operations on one flow, from either direction, never wait. Fetches, saves, flow clears
and request accepts write the bank. A bank read waits while write-back writes another row of the same bank. Two such
writes in a row make it wait two cycles, which is the bound, so operations on different rows of one bank run at
one every two cycles at worst.

The entry of flow f is in bank f[1:0], row f[9:2].

.. list-table:: Flow-state row (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - request state
   * - [37:6]
     - request next sequence
   * - [38]
     - request busy
   * - [39]
     - request valid (a save has written this direction since the last clear)
   * - [45:40]
     - response state
   * - [77:46]
     - response next sequence
   * - [78]
     - response busy
   * - [79]
     - response valid
   * - [80]
     - request restarted
   * - [112:81]
     - request match bits 0 to 31
   * - [113]
     - clear_on_save (the match bits are cleared at the next request save)
   * - [127:114]
     - 0

The signature table has 64 entries in flops, indexed by accepting state. Each holds an enable, the kind (request or
response), for a response whether it needs a request, the signature id and the required request signature. Its
layout is that of the ``SIG`` registers in the interface document. The initial state of each direction is in
``INIT_STATE``. Both reset to 0.

The operations are these, for flow f and direction d.

Fetch
   If d is valid and its next sequence equals the start sequence, the reply state is the saved state. Otherwise the
   reply state is the initial state of d. If d is valid (a real mismatch) the mismatch is counted. A request mismatch
   clears the match bits and sets restarted. A response mismatch with restarted set keeps the match bits. A response
   mismatch with restarted clear clears the match bits at once if the request is not busy, and otherwise sets
   clear_on_save and keeps the bits. If d is not valid, nothing is counted and the match bits are kept. A response
   fetch always clears restarted. The fetch sets d busy and replies with the slot, the state and wait = (d is
   response and request busy).

Accept
   The signature entry of the event's state is ignored unless it is enabled and its kind equals the event's
   direction. A request signature sets match bit sig_id[4:0], also while clear_on_save is set. A response signature
   that needs no request gives a verdict. One that needs a request is judged in this order:

   #. If clear_on_save is set, it is dropped and counted as not matched.
   #. If its required match bit is set, it gives a verdict.
   #. If its wait flag is 0 or the request is not busy, it is dropped and counted as not matched.
   #. If the pending buffer is full, it is dropped and counted as pending-full.
   #. Otherwise it is inserted into the pending buffer.

Save
   Writes the state and next sequence of d, sets d valid and clears d busy. A response save then reports done. A
   request save first decides every pending entry of f with the match bits as they are (verdict if its required bit
   is set, else dropped and counted), one entry per cycle, while everything behind it waits. If clear_on_save is set
   it then clears the match bits and clear_on_save. Then it reports done.

Flow clear
   Writes the whole row to zero (states, sequences, busy, valid, restarted, match bits, clear_on_save) and reports done
   with ``rep_done_clear``.

Clear all
   Writes every row of every bank and every pending valid bit to zero in 256 cycles, after every core reset and on
   ``cfg_clear_all``. ``cfg_clearing`` is high throughout and no input queue is served. A ``cfg_clear_all`` pulse
   during a clear starts it again from row 0. After a core reset the unit registers its reset once more, so
   ``cfg_clearing`` stays high for 257 cycles after the partitions leave reset.

Verdicts leave in decision order on ``vrd_*``. The pipeline stops while ``vrd_ready`` is low and its output is full. A
stopped pipeline still answers configuration reads.

Egress
~~~~~~

The egress is a 4-entry verdict queue and the registered AXI4-Stream output. ``egr_tvalid`` is low in reset.

Configuration and table load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_apb`` takes every APB access and passes it over the crossing to ``u_regs``, which decodes it, answers and holds
control, status, counters and the table-load registers. Writes that act on the condition unit (``FLOW_CLEAR``,
``INIT_STATE``, ``SIG``) are posted into a one-entry holding register. A signature or initial-state write drains to
the condition unit in the next cycle, and a flow clear drains when the dispatcher takes it into its clear slot.
Register reads never wait on the verdict pipeline, so no access waits on ``egr_tready``.

The table-load engine writes and reads lane tables over the table bus. Tables are accessed only while the engine is
stopped and idle, and a ``TBL_CMD`` at any other time is refused. One access is outstanding at a time, and the APB
write of ``TBL_CMD`` completes when every addressed tile has answered.


Ordering rules
--------------

The outcome that the ordering rules must give is that of a reference in which every segment acts alone, in ingress
order: it is fetched, scanned and saved before the next segment arrives, and a flow clear zeroes the row between two
segments. A sequence mismatch clears the match bits at its own place in that order. Every verdict, dropped match,
counter value and saved row of the engine equals that of the reference, whatever the order in which the condition
unit serves its five queues. The exceptions depend on timing: a match dropped because the pending buffer is full,
the pending bit of a verdict, and the order of verdicts of different segments.

The dispatcher and the condition unit keep these rules. Request is direction 0 and response direction 1.

1. All fetches of one flow issue in ingress order. A fetch never overtakes a held fetch of its flow. A slot freed at
   save done leaves every recorded set, so a younger segment that reuses its number is never waited for.
2. At most one segment of each flow and direction is scanning, from its fetch until its save is reported done. A
   later segment of that flow and direction may already sit in a lane, and only its fetch waits.
3. A request fetch waits while an older response segment of its flow is scanning. A response fetch may issue while
   an older request segment of its flow is scanning, and its reply then carries wait = 1, which the lane copies into
   the segment's accept events.
4. A response match is decided at once if its signature needs no request, if clear_on_save is set, if its required
   request bit is already set, if it has no wait flag, or if the request direction of its flow is no longer busy.
   Decided means a verdict if no request is needed, or if the required bit is set and clear_on_save is clear, and
   otherwise dropped and counted. Any other response match waits in the pending buffer.
5. A request save decides every pending match of its flow, including accepts of that flow still ahead of it in the
   pipeline, before the save is reported done. Only then can the next request fetch of the flow issue.
6. A response match that must wait when the pending buffer is full is dropped, counted and flagged in the sticky
   ``STATUS.pending_overflow`` bit. Nothing stalls on the pending buffer, so it cannot block the event queues.
7. A fetch whose direction holds a saved state with a different next sequence restarts that direction from its
   initial state and is counted. A request restart clears the flow's match bits and marks the flow restarted. A
   response restart clears the match bits only if the flow is not marked restarted, and every response fetch removes
   the mark. This covers a flow index reused by a new connection, whichever side speaks first, without the first
   response erasing the matches that the new connection's request has already earned.
8. A response restart that would clear the match bits while an older request segment of its flow is still scanning
   sets clear_on_save instead and leaves the bits. The matches that the request still earns count for the responses
   that arrived between the request and the restart, whose pending matches are decided at the request's save. The
   save then clears the bits and clear_on_save. Until then a response match that needs a request is dropped as not
   matched, because in ingress order the bits were already cleared when its segment arrived.
9. A fetch whose direction has not been saved since the row was cleared starts from the initial state, is not counted
   and keeps the match bits. A cleared row is never taken as a saved state, even at sequence 0.
10. A flow clear is issued only after every older segment of its flow has been saved in both directions, and every
    younger segment of the flow fetches after it is done.
11. After a core reset, ingress beats are discarded and counted until one with the start bit arrives.

The protocol models document describes the models that check these rules against the reference, what they leave out
and the four cases they found, which gave the freed-slot part of rule 1, rule 8 and the two-cycle bound on a bank
read.


Buses
-----

.. list-table:: Bus summary
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Flow control
   * - segment bus
     - 176
     - dispatcher to every tile, broadcast
     - free-word credits per lane
   * - word credits
     - ``LANES_PER_TILE`` per tile
     - tiles to dispatcher
     - none
   * - event bus
     - 64 + valid, one per tile
     - tile to condition unit
     - credits, 8 per tile
   * - fetch
     - 49 + valid
     - dispatcher to condition unit
     - credits, 4
   * - reply and done
     - 12 + valid, 6 + valid
     - condition unit to dispatcher
     - none, the dispatcher always accepts
   * - verdict
     - 64 + valid, ready
     - condition unit to egress queue
     - ready
   * - configuration
     - 41 + valid, 32 back
     - register block to condition unit
     - none, always accepted
   * - table bus
     - 80, 33 back per tile
     - register block to every tile
     - one access outstanding

Every bus to or from tiles 0 and 3 passes one station (``pse_station``) in the top, including the reset stage and the
table read-back. The buses of tiles 1 and 2 and of the condition unit have no station. The bus plan gives the final
stations, layer, repeaters and tracks of each bus with its routed slack.

Segment bus
~~~~~~~~~~~

.. list-table:: Segment bus ``seg_bus`` (176 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - data
     - 16 payload bytes, byte i at [8i+7:8i], in sequence order
   * - [128]
     - dat_valid
     - this beat carries data for ``dat_lane``
   * - [132:129]
     - dat_lane
     - global lane
   * - [133]
     - dat_sop
     - first beat of a segment
   * - [134]
     - dat_eop
     - last beat of a segment
   * - [139:135]
     - dat_bytes
     - valid bytes in this beat, 0 to 16, always from byte 0
   * - [162:140]
     - hdr_chunk
     - first beat: start sequence [22:0]; second beat: {3'b0, start sequence [31:23], direction, flow [9:0]}; other
       beats 0
   * - [163]
     - start_valid
     - start field valid, independent of ``dat_valid``
   * - [168:164]
     - start_slot
     - slot {lane, ctx} that the start state belongs to
   * - [174:169]
     - start_state
     - DFA state to start from
   * - [175]
     - start_wait
     - wait flag to copy into this segment's accept events

All beats of a segment but the last two carry 16 bytes. The start field of a slot may arrive before, during or after
its data beats. Every tile registers the bus at its input.

Event
~~~~~

.. list-table:: Event ``evt_data`` (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Accept
     - Save
   * - [31:0]
     - seq
     - sequence number of the byte whose transition accepted
     - next sequence number (start plus length)
   * - [39:32]
     - time
     - tile time in the cycle the accepting state is held in the lane state register
     - 0
   * - [49:40]
     - flow
     - flow
     - flow
   * - [55:50]
     - state
     - accepting state (the transition's next state)
     - final state
   * - [56]
     - dir
     - direction
     - direction
   * - [57]
     - wait
     - the segment's start wait flag
     - 0
   * - [58]
     - kind
     - 0
     - 1
   * - [62:59]
     - lane
     - global lane
     - global lane
   * - [63]
     - ctx
     - context
     - context

The condition unit's ``evt_valid``, ``evt_data`` and ``evt_credit`` are indexed by tile, with tile t's event at
``evt_data[64t+63:64t]``. The condition unit pulses ``evt_credit[t]`` once for every event it removes from queue t.

Fetch
~~~~~

.. list-table:: Fetch (dispatcher to condition unit)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fch_valid``
     - 1
     - request valid
   * - ``fch_op``
     - 1
     - 0 fetch, 1 flow clear
   * - ``fch_flow``
     - 10
     - flow
   * - ``fch_dir``
     - 1
     - direction
   * - ``fch_seq``
     - 32
     - start sequence number
   * - ``fch_slot``
     - 5
     - slot {lane, ctx}
   * - ``fch_credit``
     - 1
     - back: one pulse per fetch-queue entry freed

Reply and done
~~~~~~~~~~~~~~

.. list-table:: Reply and done (condition unit to dispatcher)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rep_valid``
     - 1
     - fetch reply valid
   * - ``rep_slot``
     - 5
     - slot of the fetch
   * - ``rep_state``
     - 6
     - start state
   * - ``rep_wait``
     - 1
     - wait flag
   * - ``rep_done_valid``
     - 1
     - a save or a flow clear is done
   * - ``rep_done_slot``
     - 5
     - slot of the save (0 for a flow clear)
   * - ``rep_done_clear``
     - 1
     - 1 when the flow clear is done

Credits
~~~~~~~

.. list-table:: Credits
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``seg_credit`` (tile)
     - ``LANES_PER_TILE``
     - one pulse per payload word that the lane has copied into its staging buffer or freed without a read, indexed
       by local lane; the dispatcher starts each lane at 64 free words
   * - ``evt_credit`` (tile)
     - 1
     - one pulse per event removed from the tile's queue; the tile starts with 8 credits
   * - ``fch_credit``
     - 1
     - one pulse per fetch-queue entry freed; the dispatcher starts with 4 credits

Verdict
~~~~~~~

.. list-table:: Verdict (condition unit to egress)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``vrd_valid``
     - 1
     - verdict valid
   * - ``vrd_data``
     - 64
     - verdict, in the format of ``egr_tdata`` given in the interface document
   * - ``vrd_ready``
     - 1
     - egress queue can take the verdict

Configuration port of the condition unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Configuration (register block and condition unit)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request, always accepted
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 7
     - 0 to 63 signature table entry, 64 initial states
   * - ``cfg_wdata``
     - in
     - 32
     - layout of the ``SIG`` and ``INIT_STATE`` registers
   * - ``cfg_rdata``
     - out
     - 32
     - valid in the cycle after a read request, held until the next read
   * - ``cfg_clear_all``
     - in
     - 1
     - pulse that starts the clear of every row and of the pending buffer
   * - ``cfg_clearing``
     - out
     - 1
     - clear in progress, also after reset until the first clear ends
   * - ``cfg_idle``
     - out
     - 1
     - no operation in the queues or the pipeline, and the pending buffer empty
   * - ``cfg_count``
     - out
     - 3
     - pulses: [0] sequence mismatch, [1] response dropped (request not matched), [2] response dropped (pending
       buffer full)

Table bus
~~~~~~~~~

.. list-table:: Table bus request ``tbl_bus`` (80 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - write data (class map rows use [31:0]); for a read, bit 0 selects the half returned (0 row bits [31:0], 1 row
       bits [63:32])
   * - [71:64]
     - row
   * - [75:72]
     - global lane
   * - [76]
     - all: write every lane (ignored for reads)
   * - [77]
     - target: 0 class map, 1 transition table
   * - [78]
     - 1 read, 0 write
   * - [79]
     - valid, one-cycle request

Each tile answers every request that addresses one of its lanes, and every write with all = 1, with one
``tbl_rvalid`` pulse. ``tbl_rdata`` (32 bits) carries the read data with that pulse.


Memories and wrappers
---------------------

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Size (um)
     - Per
     - Count
   * - payload buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.80
     - lane
     - 16
   * - byte-class map
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.00
     - lane
     - 16
   * - transition table
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.00
     - lane
     - 16
   * - flow-state bank
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.00
     - condition unit
     - 4
   * - pending buffer
     - ``fakeregfile_64x64``
     - 64 x 64, one read and one write port
     - 8.36 x 28.00
     - condition unit
     - 1

That is 53 macros at four lanes per tile and 41 at three. Every macro is instantiated through a wrapper. Read data is
valid only in the cycle after a cycle with the enable high, and the design uses it in no other cycle. The
project writes its own behavioural model of each macro in ``macros/``, with the ports of the kit's LEF. On a clock edge
with the enable high the model writes if the write enable is high and returns the old word, and without the enable its
read data becomes unknown. The kit has no model for ``fakeram7_64x256`` and one with the wrong ports for
``fakeregfile_64x64``, which is why all five are the project's own. Every macro has a typical timing view only, so
power and timing figures that depend on them are estimates.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contains
     - Ports
   * - ``pse_ram_payload``
     - ``fakeram7_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``pse_ram_class``
     - ``fakeram7_256x32``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``
   * - ``pse_ram_transition``
     - ``fakeram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``pse_ram_flow``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``pse_regfile_pending``
     - ``fakeregfile_64x64``
     - ``clk``, ``write_enable``, ``write_addr[5:0]``, ``write_data[63:0]``, ``read_enable``, ``read_addr[5:0]``,
       ``read_data[63:0]`` (write mask all ones, both port clocks on ``clk``)
   * - ``pse_clock_gate``
     - ``ICGx2_ASAP7_75t_L``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``pse_sync``
     - two flops
     - ``clk``, ``rst_n``, ``d``, ``q`` (parameter ``WIDTH``)
   * - ``pse_reset_sync``
     - two flops
     - ``clk``, ``rst_n_in`` (asynchronous), ``rst_n_out``

In a tile the macros of lane L are ``u_lane<L>/u_payload``, ``u_lane<L>/u_class`` and ``u_lane<L>/u_transition``. In
the condition unit they are ``u_bank<B>`` and ``u_pending``.


Latency
-------

Both latencies are counted with no competing traffic. Header to first lookup is L - t0, where t0 is the cycle of the
ingress handshake of the start beat and L the cycle in which the lane issues the transition read for the first byte.
Its limit is 14 cycles. Accept to verdict is t2 minus the cycle in which the accepting state is held in the lane state
register (the verdict's time field), where t2 is the first cycle with ``egr_tvalid`` high for that verdict while
``egr_tready`` is held high. Its limit is 13 cycles and it applies when the request side has already matched. The
worst lane is reported, which is in tile 0 or tile 3 because their buses pass a station.

The testbench document describes how both are measured at the ports.

The budget tables leave three cycles of margin each. Beside each is the path as built. Its total was measured by the
testbench (``+test=latency``) on every lane at commit c07171d, and the stages between were read from the RTL, since
the testbench sees only the ports. Tiles 1 and 2 take one cycle less than tiles 0 and 3, whose buses pass a station.

.. list-table:: Header to first lookup, budget (limit 14)
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ingress handshake of the start beat
   * - 1
     - header in the ingress register, lane chosen, fetch registered
   * - 2
     - fetch at the condition unit input
   * - 3
     - bank read issued
   * - 4
     - reply registered
   * - 5
     - reply at the dispatcher
   * - 6
     - start field on the segment bus
   * - 7 to 8
     - start field at the tile (tiles 0 and 3 through one station)
   * - 9 to 11
     - start state loaded, first transition read issued

.. list-table:: Header to first lookup, as built
   :header-rows: 1

   * - Tiles 1, 2
     - Tiles 0, 3
     - Step
     - Source
   * - 0
     - 0
     - ingress handshake of the start beat
     - measured
   * - 1
     - 1
     - start beat in the ingress register, lane chosen, first bus beat and fetch registered
     - RTL
   * - 2
     - 2
     - fetch at the condition unit input (``fch_valid``)
     - RTL
   * - 3
     - 3
     - fetch in the queue's input register, taken by the arbiter
     - RTL
   * - 4
     - 4
     - read stage, bank read issued
     - RTL
   * - 5
     - 5
     - decide stage
     - RTL
   * - 6
     - 6
     - reply on ``rep_valid``
     - RTL
   * - 7
     - 7
     - start field on the segment bus
     - RTL
   * -
     - 8
     - start field in the station
     - RTL
   * - 8
     - 9
     - start field in the tile input register, first transition read issued
     - measured

The header and data beats leave the dispatcher while the fetch is outstanding, so the first byte's class is ready when
the start state arrives. The lane makes the first read in the cycle in which the start field is in its tile's input
register. The measured worst is 9 cycles against the limit of 14.

.. list-table:: Accept to verdict, budget (limit 13)
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - accepting state held in the lane state register
   * - 1
     - lane event register
   * - 2
     - tile event output register
   * - 3 to 4
     - condition unit input (tiles 0 and 3 through one station)
   * - 5
     - bank read issued
   * - 6 to 7
     - match decided, verdict registered
   * - 8
     - egress queue
   * - 9 to 10
     - ``egr_tvalid``

.. list-table:: Accept to verdict, as built
   :header-rows: 1

   * - Tiles 1, 2
     - Tiles 0, 3
     - Step
     - Source
   * - 0
     - 0
     - accepting state held in the lane state register (the verdict's time field)
     - measured
   * - 1
     - 1
     - event at the head of the lane's event queue, chosen by the tile arbiter
     - RTL
   * - 2
     - 2
     - tile event output register (``evt_valid``)
     - RTL
   * -
     - 3
     - event in the station
     - RTL
   * - 3
     - 4
     - event in the condition unit's queue input register, taken by the arbiter
     - RTL
   * - 4
     - 5
     - read stage, bank read issued
     - RTL
   * - 5
     - 6
     - decide stage, verdict decided
     - RTL
   * - 6
     - 7
     - write-back stage, verdict pushed into the output register
     - RTL
   * - 7
     - 8
     - ``vrd_valid``
     - RTL
   * - 8
     - 9
     - ``egr_tvalid`` (an empty egress queue passes the verdict straight to its output register)
     - measured

The measured worst is 9 cycles against the limit of 13.


Throughput
----------

The segment bus carries 16 payload bytes a beat, exactly what 16 lanes consume, so the engine runs at the bus's limit
and must keep the bus busy. Lanes take their next segment into the ring while they finish the current one, the header
costs no bus time, start fields share the bus with data, and blocked fetches do not stop ingress.

The stated figure is at least 95% of the lane count in bytes per cycle (15.2 bytes per cycle at 16 lanes, 11.4 at 12)
on this workload:

* at least 256 flows, in both directions,
* segment lengths uniform from 512 to 2,048 bytes,
* no flow and direction repeated within 32 segments,
* accepting transitions on fewer than one byte in 64.

The rate is measured at ingress in steady state, as the bytes accepted between the start beats of segment 64 and
segment N-64 over the cycles between them, where N is the number of segments in the run. The reset value of
``CTRL.min_free`` (48) is the one the cycle model found best on this workload. The model's result is given in the
throughput model document and the bench figure in the testbench document.

A burst of segments of one flow and direction is scanned one segment at a time, because rule 2 lets only one of them
scan, with about 20 cycles from one segment's last byte to the next one's first. Ingress keeps taking such a burst
while lanes have a free slot and room in their rings, and then runs at the scan rate of that one flow.


Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

The outline was derived at RTL freeze from the placed trial netlists, counting macros and cells together over the
core: 54% utilization in the tiles and 52% in the condition unit. The cells came out larger than the plan's
estimate (14,620 um2 of cells and macros in a placed tile against 13,740 um2 planned), so the partitions grew.

.. list-table:: Partition areas
   :header-rows: 1

   * - Partition
     - Macro area (um2)
     - Cells and macros, placed at freeze (um2)
     - Core (um2)
     - Utilization
     - Size (um)
   * - tile
     - 4 x (1,556.1 + 351.1 + 702.2) = 10,437.8
     - 14,620
     - 207.792 x 131.76 = 27,379
     - 53.4%
     - 209.952 x 133.92
   * - condition unit
     - 4 x 1,404.5 + 234.1 = 5,852.0
     - 9,500
     - 157.248 x 116.64 = 18,341
     - 51.8%
     - 159.408 x 118.8

The cell rows stop 1.08 um inside each partition edge. Widths are multiples of 0.432 um (the 0.054-um site and the
0.048-um M5 pitch) and heights multiples of 2.16 um (the 0.27-um row and the 0.048-um M4 pitch).

The width is set by the reserved M7 tracks. The chip's bands (see Reserved M7 tracks) are 10 um wide at a 30-um pitch
from 10 um in, so a die up to 210 um wide holds seven of them and keeps a third of the tracks reserved, and a wider
die would hold the same seven bands over more tracks. The condition unit is 50.544 um narrower than a tile and
stands against the east edge, with the dispatcher's region to its west. At 118.8 um it is taller than its 84-um banks
with their 5-um halos.

A channel between two partitions is at most 12 um wide. A region between a partition and the die edge is not such a
channel and may be wider. The dispatcher's region is one, so that the slot table and the matching logic that reads
every entry have an area with horizontal and vertical layers of its own. Stretched along channel 1 at about 67% of
its rows, as planned first, the table left 3,330 of global-route overflow and routed nets that detour over the
neighbouring partitions (pass-3).

Outline
~~~~~~~

M7 runs north-south, so the long buses run over the partitions on M7 and the partitions are stacked with the hub in
the middle. The hub is channel 1, the condition unit with the dispatcher's region west of it, and channel 2, from
291.6 to 434.16 um above the south edge. The die is 209.952 um wide and 4 x 133.92 + 118.8 + 5 x 11.88 = 713.88 um
high, an aspect of 1:3.4 and an area of 149,881 um2. Every channel is 11.88 um (44 rows), so that every block edge
falls on the row grid.

RTL is frozen at commit fd355a7. From there on an RTL change is a fix of a fault that a run has shown. The outline was
frozen with it, with the condition unit at 186.624 x 101.52 um and the die 696.6 um high (146,253 um2, the top's
die-area goal), and has changed once since, for the hub of pass-4. In the frozen outline the dispatcher's region
(candidate a) was 23.328 um wide, and after the repair at global route the dispatcher's cells and taps filled it to
80%, against the hub's aim of about 50% (run pass-4, and the design review, Hub redesign of pass-4). The condition
unit was therefore reshaped to 159.408 x 118.8 um at the same area (18,938 um2 against 18,946 um2), which widens the
region to 50.544 um (candidate b) and makes the die 17.28 um taller. The top's die area is now 3,628 um2 (2.5%) above
its goal.

.. list-table:: Stack from north
   :header-rows: 1

   * - Area
     - Height (um)
     - Contents
   * - ``u_tile0``
     - 133.92
     - bus pins on its south edge
   * - channel 0
     - 11.88
     - stations and reset stage for tile 0
   * - ``u_tile1``
     - 133.92
     - bus pins on its south edge
   * - channel 1
     - 11.88
     - core reset register, reset stages for tile 1 and the condition unit, repeaters of the segment bus
   * - ``u_condition`` against the east edge (x = 50.544 to 209.952 um), the dispatcher's region (50.544 um wide)
       west of it
     - 118.8
     - dispatcher's region, with the west ends of channels 1 and 2: ingress registers, slot table, fetch source,
       reply end, segment bus source, core reset synchronizer and the hub's reset stage
   * - channel 2
     - 11.88
     - lane scheduler, register block with the table-load engine, reset stage for tile 2; egress queue and output
       register east of x = 160 um
   * - ``u_tile2``, mirrored about x
     - 133.92
     - bus pins on its north edge
   * - channel 3
     - 11.88
     - stations and reset stage for tile 3
   * - ``u_tile3``, mirrored about x
     - 133.92
     - bus pins on its north edge
   * - channel 4
     - 11.88
     - APB slave, APB reset synchronizer, scan ports

Every top-level area but the dispatcher's region is a channel no wider than 12 um. The register block sits in
channel 2 so that the table bus reaches tile 0 through one station in channel 0 and tile 3 through one in channel 3,
as the segment bus does from the dispatcher's region. The longest single-cycle hop of each bus is therefore one
station-free run over two partitions and a channel, 118.8 + 11.88 + 133.92 = 264.6 um of height (the table bus and
read-back between channel 2 and channel 0, the reset from channel 1 to channel 3). The APB crossing runs from
channel 4 to channel 2, about 280 um, within its one-period bound.

Pins
~~~~

.. list-table:: Top pin edges
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
   * - ingress, ``clk``, ``rst_n``
     - 337
     - west, 297.5 to 387 um from the south edge, beside the hub
     - M4
   * - egress
     - 66
     - east, 292 to 303 um from the south edge, at channel 2
     - M4
   * - APB
     - 91
     - south, 20 to 100 um from the west edge
     - M5
   * - scan
     - 65
     - south, 110 to 190 um from the west edge
     - M5

The ingress pins average one per 0.27 um of edge, which is one pin in five to six M4 tracks. Inside a partition the
bus pins are on M5 at the edge that faces the hub, in groups that line up with the top's M7 gaps (see the bus plan,
M7 gaps). A tile has 375 signal pins, all on its own south edge, so the mirrored tiles 2 and 3 present them on their
north edge. The condition unit has its tile 0 and 1 events on its north edge and fetch, reply and done at the west
end of that edge (x = 52.5 to 80.5 um in the top), at the corner of the dispatcher's region and channel 1, and its
tile 2 and 3 events, verdict, configuration and scan on its south edge.

Macros and halos
~~~~~~~~~~~~~~~~

Every pin of an ASAP7 fakeram is on its west edge in orientation R0. No macro is rotated by 90 degrees. Every macro is
R0 (pins west) or MY (pins east), and the pin edge faces the logic that uses it. Macro halos are 5 um on every side
that faces cells. The macros block M1 to M4 only, so partition routing passes over them on M5 and M6.

A tile has two macro rows, lanes 0 and 1 in the north row and lanes 2 and 3 in the south row, each row against its
core edge. Between the rows the payload buffers (46.8 um high) leave 38.112 um and the class maps and transition
tables (42.0 um high) leave 47.712 um. Each row reads, from the west core edge to the east:

.. list-table:: Tile macro row
   :header-rows: 1

   * - Element
     - Width (um)
     - Orientation
   * - payload buffer, lane a
     - 33.25
     - MY, pins east
   * - byte column, lane a (word assembly and byte select), 10.8 um inside the halos
     - 20.8
     -
   * - class map, lane a
     - 8.36
     - R0, pins west
   * - transition table, lane a
     - 16.72
     - MY, pins east
   * - central column (state registers of both lanes, bus registers at the south edge)
     - 49.532
     -
   * - transition table, lane b
     - 16.72
     - R0, pins west
   * - class map, lane b
     - 8.36
     - MY, pins east
   * - byte column, lane b
     - 20.8
     -
   * - payload buffer, lane b
     - 33.25
     - R0, pins west

The transition table's pins face the lane's state register in the central column, so the one-cycle loop stays at the
table's pin edge. The class map is read one cycle ahead, so its registered byte and class cross the back of the
transition table on M5 and M6. The space for cells outside the macros' halos is about 12,850 um2 per tile, so the
4,180 um2 of cells placed at freeze sit at about 33% locally.

The condition unit stands its four banks upright in two pairs, 17.4 um from its north and south edges (y = 17.376 um,
on the M4 track grid). From west to east: bank 0 (MY, pins east) at the west core edge, the western logic column of
45.184 um, bank 1 (R0, pins west) and bank 2 (MY, pins east) back to back at the unit's centre line, the eastern logic
column of 45.184 um, and bank 3 (R0, pins west) at the east core edge. Each column holds the read-modify-write data
path of the two banks whose pins face it, and the pipeline spans both columns. The pending buffer (R0, pins west)
stands at the south edge of the eastern column, centred in it, clear of the banks' pins and near the verdict output.
The space for cells outside the macros' halos is about 9,570 um2, so the 3,650 um2 of cells placed at freeze sit at
about 38% locally.

Reserved M7 tracks and the top's buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's cross-die buses own M7 bands 10 um wide at a 30-um pitch, starting 10 um from the west edge, over the
whole die height: x = 10 to 20, 40 to 50 and so on up to 190 to 200 um. No top shape may lie on them.

The kit's M7 tracks lie at x = 0.016 + 0.064k um, 3,281 of them across the 209.952-um die. The seven bands hold the
1,096 tracks whose centres lie inside them (33.4%), which is the required third. A track is lost to a band or a
supply strap when a wire of minimum width (0.032 um) on it would come closer than the minimum spacing (0.032 um) to
that shape. That leaves 2,179 tracks clear of the bands in the 10-um strip at the west edge, the six 20-um gaps and
the 9.952-um strip at the east edge. The top's 14 pairs of VDD and VSS M7 straps (see Power) take 276 of them, 19 or
20 a pair, which leaves 1,903 tracks for signals. The bus plan gives the count of each strip and gap.

.. list-table:: M7 wires crossing each partition
   :header-rows: 1

   * - Partition crossed
     - Wires
     - Share of 1,903 tracks
   * - ``u_tile1``
     - about 370: tile 0 segment bus 176, table bus 80, events 66, read-back 33, credits 4, idle, reset and scan
     - 20%
   * - ``u_condition``
     - about 180: table bus 80 to tiles 0 and 1, read-back 66, credits 8, idle 2, reset and scan
     - 9%
   * - ``u_tile2``
     - about 490: the tile 3 buses as over tile 1, plus the APB crossing 89 and scan
     - 26%
   * - ``u_tile3``
     - about 140: the APB crossing 89 and scan
     - 7%

The segment bus and the dispatcher's control to the register block do not cross the condition unit, because the
dispatcher's region spans the west ends of channels 1 and 2. Even the busiest crossing leaves room to space the
segment bus on every other track against coupling. Repeaters for these wires are placed in the channels and the
dispatcher's region, since the partitions are hardened and have no feedthroughs. The counts are taken from the RTL's
connections and the pin plans, not from a routed database, and the top's own scan chains and clock nets add a few
wires to each.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6. The top routes on M1 to M7 outside the reserved bands. M8 and M9 carry power only.


Power
-----

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layers
     - Connection
   * - tile, condition unit
     - M1 and M2 rails, M5 vertical and M6 horizontal straps
     - supply pins on M6
   * - top channels and the dispatcher's region
     - M1 and M2 rails
     - stacked vias from M2 to the M7 straps above them
   * - top
     - M7 strap pairs beside the reserved bands, M8 strap pairs every 10 um and M9 strap pairs every 20 um (straps
       1.6 um wide)
     - fed at bump-pitch points on M9, down through M8 and M7 to the partitions' M6 supply pins and the channels'
       rails

.. list-table:: M7 supply straps of the top (0.544 um wide)
   :header-rows: 1

   * - Pair
     - VSS (um)
     - VDD (um)
     - Count
   * - west of each band
     - 7.440 to 7.984
     - 8.584 to 9.128
     - 7, every 30 um up to 187.440 to 189.128
   * - east of each band
     - 20.328 to 20.872
     - 21.472 to 22.016
     - 7, every 30 um up to 200.328 to 202.016

The straps stand only outside the reserved bands, so every supply via from M8 down to M6 lands in a strip or a gap:
one pair in the west strip, two in each gap and one in the east strip. Every M6 strap of a partition is therefore fed
at least every 17.1 um along its length, and no point is more than about 8.6 um sideways from a strap of either rail.

The static IR-drop limit of 3% per rail is shared because the drops of the levels add: 2.0% for the top and 1.0% inside
each partition. Each partition's IR run is fed only at the sites where the top's vias land, so its figure includes
the spread between them.

.. list-table:: Macro power for IR analysis
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Per tile
     - Condition unit
   * - ``fakeram7_64x256``
     - 1.5
     - 4
     -
   * - ``fakeram7_256x32``
     - 1.5
     - 4
     -
   * - ``fakeram_256x64``
     - 1.5
     - 4
     -
   * - ``fakeram_256x128``
     - 2.5
     -
     - 4
   * - ``fakeregfile_64x64``
     - 1.0
     -
     - 1

A tile's macros draw 18 mW and the condition unit's 11 mW, 83 mW for the die. These figures and any power result that
rests on them are estimates.


Scan
----

Each level has the scan ports ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL. In the RTL every ``scan_out`` is
driven by the matching ``scan_out`` of the level below or tied to 0 for the level's own chains, and ``scan_in`` is
unread at the lowest level. The chains are stitched in the flow. In ``shift`` both clocks run at 10 ns (100 MHz) and
the scan ports have 4 ns of input and output delay.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Length (flops)
     - Top ``scan_in`` and ``scan_out`` bits
   * - top, own flops
     - 5
     - ``clk``
     -
     - [4:0]
   * - top, own flops
     - 1
     - ``apb_pclk``
     -
     - [5]
   * - tile t (t = 0 to 3)
     - 5 each
     - ``clk``
     - 954 (4,770 flops)
     - [6+5t+4 : 6+5t], so [25:6] in all
   * - condition unit
     - 6
     - ``clk``
     - about 816 (4,897 flops)
     - [31:26]

That is 32 chains and ``scan_in[31:0]``, ``scan_out[31:0]`` at the top. Every chain lies within one level and one
clock domain, and no chain is longer than 1,000 flops. The lengths are those of the trial synthesis (see Sizes). A
tile had four chains of about 1,193 flops at first and was given a fifth to stay under the limit.


Sizes
-----

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Instances
     - Estimate per instance
     - Estimate in total
     - Trial synthesis per instance
     - Trial synthesis in total
   * - top, own cells
     - 1
     - 12,000
     - 12,000
     - 18,398 (1,314 buffers, 4,834 flops)
     - 18,398
   * - matcher tile
     - 4
     - 24,000
     - 96,000
     - 27,524 (2,225 buffers, 4,770 flops)
     - 110,096
   * - condition unit
     - 1
     - 18,000
     - 18,000
     - 21,188 (1,671 buffers, 4,897 flops)
     - 21,188
   * - engine
     -
     -
     - 126,000
     -
     - about 149,700

The trial synthesis counts are those of commit 466792d, synthesized at the slow corner with four lanes per tile.
Counted as the sign-off size check counts logic cells, without buffers and ties, the engine has about 137,800 cells.
At three lanes per tile the tile's logic scales by 0.76 (a generic synthesis of the tile gave 11,578 cells at three
lanes against 15,206 at four), and the dispatcher shrinks as well, which gives an estimate of about 113,000. Four
lanes per tile is the nearer to 126,000 cells, so ``LANES_PER_TILE`` stays 4, with 16 bytes per cycle and 53 macros.
