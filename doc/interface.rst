Ongara-PSE interface
====================

Ongara-PSE takes payload segments of reassembled TCP flows on a 256-bit AXI4-Stream ingress, scans them, and sends one
64-bit verdict on its AXI4-Stream egress for every response signature match that its request condition allows. It is
configured and its tables are loaded over APB on ``apb_pclk``. Everything else runs on ``clk``. This document gives
what is seen at the ports and registers. The reset lengths, the tile time numbering and the internal structure are in
the specification.


Ports
-----

.. list-table:: Top ports of ``pse_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ing_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - ingress beat valid
   * - ``ing_tready``
     - out
     - 1
     - ``clk``
     - west
     - ingress beat taken
   * - ``ing_tdata``
     - in
     - 256
     - ``clk``
     - west
     - payload, byte i at [8i+7:8i], byte 0 has the lowest sequence number
   * - ``ing_tkeep``
     - in
     - 32
     - ``clk``
     - west
     - byte count of the last beat, read only with ``ing_tlast``
   * - ``ing_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a segment
   * - ``ing_tuser``
     - in
     - 44
     - ``clk``
     - west
     - [9:0] flow, [10] direction (0 request, 1 response), [42:11] start sequence, [43] start of segment
   * - ``egr_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - verdict valid
   * - ``egr_tready``
     - in
     - 1
     - ``clk``
     - east
     - verdict taken
   * - ``egr_tdata``
     - out
     - 64
     - ``clk``
     - east
     - verdict
   * - ``apb_pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - south
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_pclk``
     - south
     - write strobes, must be 4'b1111 on a write
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - south
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - south
     - transfer refused, with no effect
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 32
     -
     - south
     - scan chain inputs: [5:0] the top's own chains (chain 5 in ``apb_pclk``), [25:6] the tiles (tile t on
       [6+5t+4 : 6+5t]), [31:26] the condition unit
   * - ``scan_out``
     - out
     - 32
     -
     - south
     - scan chain outputs, numbered as ``scan_in``

.. list-table:: Port timing
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``ing_*``
     - 400 ps of ``clk``
   * - ``egr_*``
     - 550 ps of ``clk``
   * - ``apb_*``
     - 4 ns of ``apb_pclk``
   * - ``scan_*`` in shift mode
     - 4 ns

No port takes a transfer while the logic behind it is in reset. ``ing_tready`` and ``egr_tvalid`` are low while the
core is in reset, and ``apb_pready`` is low while ``apb_presetn`` is low. While the core alone is in reset, APB
accesses complete with ``PSLVERR`` and have no effect.


Ingress
-------

A beat is taken at a ``clk`` edge at which ``ing_tvalid`` and ``ing_tready`` are both high. ``ing_tready`` is low

* while the core is in reset, and until the flow-state clear after it has ended (257 ``clk`` cycles after the
  partitions leave reset, see Registers). It can first be high in the cycle that starts at edge E+261, where E is the
  first ``clk`` edge that samples ``rst_n`` high (specification, Resets),
* while a clear of all flows is running (``STATUS.clearing`` = 1),
* while ``CTRL.run`` = 0,
* while the engine cannot take the beat, for example a start beat for which no lane is free.

The engine scans at most 16 bytes per cycle, so on average it takes at most one full beat every two cycles.

Segments
~~~~~~~~

A beat with ``ing_tuser[43]`` = 1 starts a segment. Its ``ing_tuser`` gives the flow, the direction and the sequence
number of its first byte. ``ing_tuser`` of every other beat is ignored. The segment ends with the beat that has
``ing_tlast`` = 1, which may be the start beat itself.

Every beat without ``ing_tlast`` carries 32 bytes, and its ``ing_tkeep`` is ignored. On the ``ing_tlast`` beat the byte
count is the length of the run of ones in ``ing_tkeep`` from bit 0 (0 to 32). Bytes after the first zero of
``ing_tkeep`` are dropped, even where their ``ing_tkeep`` bit is set. A segment's length is 32 times the number of its
beats before the last, plus that count, and the next sequence number of its direction is its start sequence plus its
length, modulo 2^32.

A segment may be empty (a start beat with ``ing_tlast`` = 1 and ``ing_tkeep[0]`` = 0). It is counted, fetches and
saves its state like any other segment, and has no accept.

Discards and errors
~~~~~~~~~~~~~~~~~~~

.. list-table:: Ingress cases
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - beat without the start bit outside a segment (after a core reset, or after ``ing_tlast``)
     - taken and dropped
     - ``CNT_DISCARDED``, once per beat
   * - start beat while a segment is open (its ``ing_tlast`` not yet seen)
     - the open segment is closed with the bytes received so far, and the start beat begins a new segment
     - ``CNT_FRAMING``, once per closed segment
   * - bytes beyond 2,048 in a segment
     - the segment is closed at 2,048 bytes, the rest of its beats up to ``ing_tlast`` are taken and dropped
     - ``CNT_OVERSIZE``, once per segment
   * - start beat while the rest of an oversize segment is being dropped
     - the new segment begins
     - ``CNT_FRAMING``

A segment of exactly 2,048 bytes is not oversize, and neither is one whose 65th beat is a ``ing_tlast`` beat with no
bytes. After a core reset, the first beats are discarded until a start beat arrives, even if the source held a beat
valid across the reset.


Egress and verdict format
-------------------------

The egress carries one verdict per beat and has no ``tlast``, ``tkeep`` or ``tuser``. A verdict is given for every
response signature match whose condition holds: its signature needs no request signature, or the required request
signature has matched in the same connection on request segments that reached ingress before the response segment.
Which matches count is decided as if every segment acted alone in ingress order, with a sequence mismatch clearing the
flow's match bits at its own place in that order (the specification, Ordering rules). The one exception is a match
that has to wait while the pending buffer is full, which is dropped and counted in ``CNT_PEND_FULL``.

.. list-table:: Verdict ``egr_tdata`` (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - seq
     - sequence number of the response byte whose transition accepted
   * - [39:32]
     - time
     - tile time counter in the cycle in which the accepting state was held in the lane state register
   * - [49:40]
     - flow
     - flow index
   * - [55:50]
     - signature
     - signature id of the response signature
   * - [60:56]
     - required
     - required request signature (0 if none is required)
   * - [61]
     - pending
     - 1 if the match waited for its request segment's save before it was decided
   * - [63:62]
     - 0
     -

The time field counts in the numbering that the specification gives under Resets and is the same in all tiles. A
verdict is never dropped because of ``egr_tready``. While ``egr_tready`` is low the engine fills its queues and then
stops taking ingress beats, and APB accesses still complete.

Verdict order
~~~~~~~~~~~~~

Verdicts leave in the order in which the engine decides them. The verdicts of one response segment that are decided
at once (pending = 0) leave in sequence order. Those that waited (pending = 1) leave when the save of the request
segment they waited for is processed, in a free order among themselves. The order of verdicts of different segments
is free, except as the ordering rules of the specification constrain it.


Registers
---------

The registers are 32 bits wide at byte addresses. ``apb_paddr[1:0]`` is ignored. Bits that a table does not name read
0 and are ignored on a write. The reset values are those of the core reset. The APB reset changes no register.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50534531
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00003000
     - run and lane choice threshold
   * - 0x008
     - ``STATUS``
     - RO, W1C on bit 8
     - 0
     - engine state
   * - 0x00C
     - ``COMMAND``
     - WO
     -
     - clears
   * - 0x010
     - ``FLOW_CLEAR``
     - WO, posted
     -
     - clear one flow
   * - 0x014
     - ``INIT_STATE``
     - RW, posted write
     - 0
     - initial DFA states
   * - 0x020 to 0x03C
     - counters
     - RO
     - 0
     - see Counters
   * - 0x100 + 4n
     - ``SIG[n]``, n = 0 to 63
     - RW, posted write
     - 0
     - signature entry of accepting state n
   * - 0x200
     - ``TBL_CMD``
     - WO
     -
     - table access
   * - 0x204
     - ``TBL_WDATA_LO``
     - RW
     - 0
     - table row bits [31:0]
   * - 0x208
     - ``TBL_WDATA_HI``
     - RW
     - 0
     - table row bits [63:32]
   * - 0x20C
     - ``TBL_RDATA``
     - RO
     - 0
     - data of the last table read

Every other address is unmapped. A read of a write-only register (``COMMAND``, ``FLOW_CLEAR``, ``TBL_CMD``) returns 0
and completes without ``PSLVERR``.

.. list-table:: ``CTRL``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - run
     - 0
     - 1 lets ingress take beats
   * - [13:8]
     - min_free
     - 48 (``MIN_FREE_RESET``)
     - free payload words (32 bytes each) a lane must have to be given a new segment

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - idle
     - no segment is open or held anywhere, every lane is idle, the condition unit has no operation and no pending
       match, and the egress queue and its output register are empty (``egr_tvalid`` = 0). The holding register is not included, so a posted write can still wait
       there while idle = 1 (see hold_busy)
   * - [1]
     - clearing
     - a clear of all flows is running. After a core reset it lasts until 257 ``clk`` cycles after the partitions leave
       reset, and after ``COMMAND.clear_all`` for 256 cycles. Idle is 0 while it is 1, so software and tests poll it
       after every core reset before a table access or a latency measurement
   * - [2]
     - hold_busy
     - the posted-write holding register is full
   * - [8]
     - pending_overflow
     - sticky: a response match was dropped because the pending buffer was full. Write 1 to clear.

.. list-table:: ``COMMAND``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - clear_all
     - clear every flow row and the pending buffer (256 ``clk`` cycles); allowed only while ``CTRL.run`` = 0 and
       ``STATUS.idle`` = 1, so never while a clear runs
   * - [1]
     - clear_counters
     - set every counter to 0

.. list-table:: ``FLOW_CLEAR``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - flow
     - flow whose row is cleared, in order with the flow's segments (see Where requests meet)

.. list-table:: ``INIT_STATE``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - request
     - state from which a request segment starts when its direction has no valid saved state or its sequence does not
       continue it
   * - [13:8]
     - response
     - the same for a response segment

.. list-table:: ``SIG[n]``, the entry of accepting state n
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - enable
     - 1: a transition into state n is a signature match
   * - [1]
     - response
     - 0 request signature, 1 response signature; an entry acts only on accepts of its own direction
   * - [2]
     - needs_request
     - response only: a verdict needs the request match bit ``required``
   * - [9:4]
     - id
     - signature id; a request signature sets match bit id[4:0], a response signature reports id in its verdict
   * - [20:16]
     - required
     - request signature whose match bit the response needs

.. list-table:: ``TBL_CMD``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - row
     - table row
   * - [11:8]
     - lane
     - global lane
   * - [12]
     - all
     - write the row into every lane (ignored for reads)
   * - [13]
     - target
     - 0 class map, 1 transition table
   * - [14]
     - read
     - 1 read, 0 write
   * - [15]
     - half
     - read only: 0 returns row bits [31:0], 1 returns row bits [63:32], which are 0 for a class map row

A ``TBL_CMD`` write starts one table access and completes when every addressed tile has answered. A write takes its
row from ``TBL_WDATA_LO`` and ``TBL_WDATA_HI`` (a class map row uses ``TBL_WDATA_LO`` only). A read leaves the chosen
half in ``TBL_RDATA``. A class map row is indexed by byte value and holds the request class in bits [4:0] and the
response class in bits [12:8]. A transition table row is indexed by {state, class[4:3]} and holds eight 8-bit entries,
of which class[2:0] selects one. Entry bits [5:0] are the next state, bit 6 the accept flag and bit 7 is reserved.
Tables keep their contents through every reset.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. The core reset and ``COMMAND.clear_counters`` set them to 0.

An ingress event is counted when its beat leaves the ingress register, which can be many cycles after its handshake
while lanes are full. A counter read after a ``STATUS`` read with idle = 1 includes every earlier event.

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x020
     - ``CNT_SEGMENTS``
     - segments started
   * - 0x024
     - ``CNT_DISCARDED``
     - beats discarded outside a segment
   * - 0x028
     - ``CNT_FRAMING``
     - segments closed by a new start beat
   * - 0x02C
     - ``CNT_OVERSIZE``
     - segments cut at 2,048 bytes
   * - 0x030
     - ``CNT_VERDICTS``
     - verdicts sent at egress
   * - 0x034
     - ``CNT_MISMATCH``
     - fetches whose start sequence did not continue a valid saved state
   * - 0x038
     - ``CNT_NOMATCH``
     - response matches dropped because the required request signature had not matched, also after a response
       restart (see Where requests meet)
   * - 0x03C
     - ``CNT_PEND_FULL``
     - response matches dropped because the pending buffer was full


APB access
----------

The slave follows APB4 without ``PPROT``. Every access except those answered in reset passes the crossing to the core
and back, so its wait states depend on the phase of the two clocks. The slave starts an access on ``PSEL`` in its
setup phase and does not read ``PENABLE``: it raises ``PREADY`` at the earliest one cycle later, in the access phase,
where an APB4 master holds ``PENABLE`` high.

.. list-table:: Wait states
   :header-rows: 1

   * - Access
     - Wait states
   * - any access while the APB side sees the core in reset
     - 0, with ``PSLVERR``
   * - any other access, ``TBL_CMD`` included, with ``clk`` at 1.0 ns
     - at least 3, at most 8
   * - an access whose setup phase falls within two ``apb_pclk`` cycles after ``apb_presetn`` rises
     - as above, plus up to 2

No access waits on ``egr_tready``. A posted write completes once it is in the holding register. Reads of ``SIG`` and
``INIT_STATE`` are answered by the condition unit even while its verdict output is stopped.

.. list-table:: ``PSLVERR``
   :header-rows: 1

   * - Access
     - Condition
   * - read or write
     - unmapped address
   * - read or write
     - the APB side sees the core in reset
   * - write
     - ``apb_pstrb`` is not 4'b1111
   * - write
     - read-only register (``ID``, counters, ``TBL_RDATA``)
   * - ``TBL_CMD`` write
     - ``CTRL.run`` = 1 or ``STATUS.idle`` = 0
   * - ``TBL_CMD`` write
     - ``lane`` names a lane that does not exist (not below ``LANES``) and the access is not a write with all = 1. At
       four lanes per tile every value of the field names a lane
   * - ``COMMAND`` write with clear_all = 1
     - ``CTRL.run`` = 1 or ``STATUS.idle`` = 0
   * - ``FLOW_CLEAR``, ``INIT_STATE`` or ``SIG`` write
     - the holding register is full (``STATUS.hold_busy`` = 1)

An access with ``PSLVERR`` has no effect on any bit, so a refused ``COMMAND`` write does not clear the counters
either. ``apb_prdata`` is undefined when ``PSLVERR`` is set. ``apb_pstrb`` is ignored on reads. A write to ``STATUS``
is not an error and acts only on bit 8.


Where requests meet
-------------------

The table gives, for every case in which two requests can meet on one flow, register or resource, the outcome or that
the order between them is free. Where the order is free, every allowed order gives a result that the table describes,
and no other.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two segments of one flow and one direction
     - scanned one after the other in ingress order; the second continues from the first's saved state when its start
       sequence equals the first's next sequence
   * - request segment, then a response segment of its flow while the request is still scanning
     - the response scans at once. A match whose required bit is already set gives a verdict at once (pending = 0).
       One whose bit is not yet set waits for the request's save and is then decided with the bits of every request
       segment that reached ingress before the response (verdict with pending = 1, or counted in ``CNT_NOMATCH``)
   * - response segment, then a request segment of its flow while the response is still scanning
     - the request starts only after the response has been saved, so its matches never decide that response
   * - segments of one flow in both directions, in any mix
     - fetches issue in ingress order and each obeys the two rows above; back-to-back updates of the two directions
       are forwarded inside the engine, never stalled
   * - request segment, then a response segment of its flow whose start sequence does not continue the saved response
       state (a restart), while the request is still scanning
     - the restart is counted in ``CNT_MISMATCH``. If the request segment itself restarted and no response of the flow
       was fetched since, the match bits are kept. Otherwise they count as cleared at the response's place in ingress
       order. Matches that need a request in this response, and in later responses of the flow fetched before the
       request's save, are dropped and counted in ``CNT_NOMATCH``. Matches of earlier responses that wait for the
       request are still decided with the request's bits at its save, and request segments after the response start
       again from cleared bits
   * - a fetch of one direction against a save of the other direction of its flow
     - the order is free. Both orders give the same verdicts, because a response match that finds the request no
       longer busy is decided at once. A fetch never meets a save of its own direction
   * - a table write or read against a scan
     - cannot meet: ``TBL_CMD`` is refused unless ``CTRL.run`` = 0 and ``STATUS.idle`` = 1, and its write completes only
       after the tiles have answered, so no later write can start traffic during a table access
   * - ``SIG`` or ``INIT_STATE`` write against traffic
     - the entry changes in one ``clk`` cycle; operations in flight use the old or the new entry, the order is free. The
       result is defined when the write is made while ``STATUS.idle`` = 1
   * - a read of ``SIG`` or ``INIT_STATE`` after a write to it
     - returns the written value, because the write drains before any later access reaches the core
   * - any APB access whose setup phase ends while ``rst_n`` is low
     - ``PSLVERR``, no effect. From the fourth ``apb_pclk`` edge after ``rst_n`` falls the APB side sees the reset and
       answers in the first access cycle. Before that the access enters the crossing and ends with ``PSLVERR`` once
       the reset is seen
   * - APB access waiting in the crossing when ``rst_n`` falls
     - ends with its normal answer if the core acknowledged it before the reset, or else with ``PSLVERR`` within four
       ``apb_pclk`` cycles. Whether a write took effect is free, and the reset then returns every register to its
       reset value (a table row written by a ``TBL_CMD`` keeps either its old or its new content)
   * - APB access right after ``rst_n`` rises
     - an access whose setup phase ends at the first or second ``apb_pclk`` edge after ``rst_n`` rises ends with
       ``PSLVERR``. One that ends at the fifth edge or later is served. At the third and fourth edge either outcome is
       correct. A served access during the flow-state clear that follows works normally
   * - APB access against ``apb_presetn``
     - ``apb_pready`` is low while ``apb_presetn`` is low and the access is abandoned. A core register write that was in
       the crossing may or may not have taken effect, the order is free. The core keeps running, its registers keep
       their values, and posted writes in the holding register still drain
   * - APB access right after ``apb_presetn`` rises
     - taken when the slave's own reset releases, up to two ``apb_pclk`` cycles later, and then served normally
   * - ``rst_n`` and ``apb_presetn`` together
     - ``apb_pready`` stays low until ``apb_presetn`` has risen, and an access is taken when the slave's own reset
       releases. The rows for ``rst_n`` then apply, counted to the edge at which the access is taken
   * - posted write against a full holding register
     - ``PSLVERR``, no effect. A ``SIG`` or ``INIT_STATE`` write holds the register for one ``clk`` cycle. A
       ``FLOW_CLEAR`` holds it until the engine takes the clear, which waits only while an earlier flow clear is still
       running, so later posted writes are refused while ``STATUS.hold_busy`` = 1, also while egress is stalled
   * - ``FLOW_CLEAR`` against segments of its flow
     - the clear is ordered once among the flow's segments, at the cycle in which the engine takes it from the holding
       register. Segments before that point are scanned and saved against the old row, and the clear then waits until
       all of them are saved in both directions. Segments after it wait for the clear and start from the cleared row
       (initial states, match bits 0, no mismatch counted). No segment sees a partly cleared row, and the flow's
       segments stay in ingress order about the point. A segment whose start beat is taken after ``STATUS.hold_busy``
       reads 0 following the write is after the clear. One that was taken, with a lane free, before the write began
       is before it. For segments in between, the order is free
   * - ``FLOW_CLEAR`` against ``FLOW_CLEAR`` of the same flow
     - performed in the order written
   * - ``COMMAND.clear_all`` against traffic
     - cannot meet: refused unless ``CTRL.run`` = 0 and ``STATUS.idle`` = 1. While the clear runs, ``ing_tready`` stays
       low even if ``CTRL.run`` is set, no verdict is produced, and a ``FLOW_CLEAR`` waits until the clear ends
   * - ``COMMAND.clear_all`` while a clear is running
     - ``PSLVERR``, no effect, because ``STATUS.idle`` is 0 throughout a clear. This includes the clear after a core
       reset. Every row and pending entry is 0 when ``STATUS.clearing`` falls
   * - ``CTRL.run`` written to 0 during traffic
     - ``ing_tready`` falls, no taken beat is lost, an open segment waits for its remaining beats until ``run`` is set
       again, and segments already taken are scanned and their verdicts sent
   * - ``CTRL.min_free`` written during traffic
     - applies from the next lane choice
   * - a counted event in the ``clk`` cycle in which ``COMMAND.clear_counters`` acts
     - the clear wins and the event is not counted. Which events fall in that cycle cannot be seen at the ports, so a
       counter may miss one event per clear
   * - a pending-buffer overflow in the ``clk`` cycle in which a write of 1 to ``STATUS[8]`` acts
     - setting wins, and the bit stays set
   * - ``STATUS.idle`` = 1 while a posted write waits in the holding register
     - possible for a few cycles, because idle does not include the holding register. Software that needs every
       posted write applied waits for idle = 1 and hold_busy = 0
   * - ``egr_tready`` held low
     - verdicts wait, queues fill, and ingress stops once lanes cannot pass their events on. No verdict is lost and no
       APB access waits
