Ongara-PSE bus plan
===================

The long buses of Ongara-PSE run north and south over the partitions on M7, in the gaps between the chip's reserved
M7 bands. The partitions are hardened, route only up to M6 and have no feedthroughs, so a top-level wire can cross a
partition only on M7, and its registers and repeaters stand only in the channels and in the dispatcher's region west
of the condition unit. Every bus is registered at both ends. A bus to or from tile 0 or tile 3 passes one station
(``pse_station``) in the channel beside that tile, and the buses of tiles 1 and 2 and of the condition unit have
none. Each partition's reset passes one reset stage of its own, so that every partition leaves reset in the same
cycle.

Each bus is given with its width, stations, layer, repeaters and M7 tracks, and each stage with its routed slack.
Figures that have not been measured yet are marked so.


Floorplan
---------

The floorplan settings of the top make the die 209.952 um wide and 4 x 133.92 + 118.8 + 5 x 11.88 = 713.88 um
high. The partitions are stacked from the north with a channel of 11.88 um below each. Tiles span the whole width.
The condition unit stands against the east edge, and the dispatcher's region takes the 50.544 um west of it together
with the west ends of channels 1 and 2.

.. list-table:: Stack from north
   :header-rows: 1

   * - Area
     - Size (um)
     - From south (um)
   * - ``u_tile0``
     - 209.952 x 133.92
     - 579.96 to 713.88
   * - channel 0
     - 11.88
     - 568.08 to 579.96
   * - ``u_tile1``
     - 209.952 x 133.92
     - 434.16 to 568.08
   * - channel 1
     - 11.88
     - 422.28 to 434.16
   * - ``u_condition`` at x = 50.544
     - 159.408 x 118.8
     - 303.48 to 422.28
   * - dispatcher's region, x = 0 to 50.544
     - 50.544 x 142.56
     - 291.6 to 434.16
   * - channel 2
     - 11.88
     - 291.6 to 303.48
   * - ``u_tile2``, mirrored about x
     - 209.952 x 133.92
     - 157.68 to 291.6
   * - channel 3
     - 11.88
     - 145.8 to 157.68
   * - ``u_tile3``, mirrored about x
     - 209.952 x 133.92
     - 11.88 to 145.8
   * - channel 4
     - 11.88
     - 0 to 11.88

The units of the top are held to their areas by placement regions during global placement only. Each region is the
row area of its rectangle and stops one row (0.27 um) short of the blocks. A cell whose instance name starts with a
unit's prefix goes to that unit's region, the longest prefix winning. Of the other cells, a buffer on a port's net
goes to the region nearest that port and the rest to channel 1.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Units, and the bus ends placed there
   * - channel 0
     - 0 to 209.952
     - 568.35 to 579.69
     - stations of tile 0 (``g_hop[0]``), reset stage of tile 0
   * - channel 1
     - 50.544 to 209.952
     - 422.55 to 433.89
     - reset stages of tile 1 and the condition unit, core reset register
   * - dispatcher
     - 0 to 50.274
     - 291.87 to 433.89
     - ``u_dispatcher`` but its lane scheduler (ingress registers, slot table, fetch source, reply and done end,
       segment bus source), core reset synchronizer, hub reset stage
   * - channel 2
     - 50.544 to 160
     - 291.87 to 303.21
     - lane scheduler ``u_dispatcher/u_lanes`` (word credit end), register block (table bus source, read-back end,
       configuration source), reset stage of tile 2
   * - egress
     - 160 to 209.952
     - 291.87 to 303.21
     - egress queue and output register (verdict end)
   * - channel 3
     - 0 to 209.952
     - 146.07 to 157.41
     - stations of tile 3 (``g_hop[3]``), reset stage of tile 3
   * - channel 4
     - 0 to 209.952
     - 0.81 to 11.61
     - APB slave and its reset synchronizer

At RTL freeze the condition unit was 186.624 x 101.52 um, which left 23.328 um beside it, the dispatcher's region of
hub candidate (a). It was reshaped at the same area for the hub of pass-4, and the specification (Floorplan) gives
the reason.


Layer and M7 tracks
-------------------

The reserved bands are 10 um wide at a 30-um pitch from 10 um in, over the whole die height: x = 10 to 20, 40 to 50
and so on up to 190 to 200 um. They are routing blockages of the top. That leaves a strip of 10 um at the west edge,
six gaps of 20 um and a strip of 9.952 um at the east edge. The top's M7 straps are pairs of a VSS and a VDD strap,
each 0.544 um wide with 0.6 um between them: one pair west of every band (VSS 7.440 to 7.984 um, VDD 8.584 to
9.128 um, and every 30 um from there) and one east of it (VSS 20.328 to 20.872 um, VDD 21.472 to 22.016 um, and every
30 um). The west strip and the east strip hold one pair each and every gap two, 14 pairs and 28 straps in all.

The tracks are counted on the kit's M7 grid, x = 0.016 + 0.064k um, which gives 3,281 across the die. A band holds the
tracks whose centres lie inside it. A track is lost to a band or a strap when a wire of minimum width (0.032 um)
centred on it would come closer than the minimum spacing (0.032 um) to that shape, so a track whose centre lies within
0.048 um of the shape is lost. A strap takes 9 or 10 tracks, and the 0.6 um between the two straps of a pair keeps 8
for signals.

.. list-table:: M7 tracks (0.064 um pitch), computed from the floorplan and grid settings
   :header-rows: 1

   * - Area
     - x (um)
     - Tracks clear of the bands
     - Strap pairs
     - Tracks taken by straps
     - Tracks left for signals
   * - west strip
     - 0 to 10
     - 156
     - 1
     - 20
     - 136
   * - each of the six gaps
     - 20 to 40, 50 to 70, 80 to 100, 110 to 130, 140 to 160, 170 to 190
     - 311 or 312
     - 2
     - 39 or 40
     - 271 to 273
   * - east strip
     - 200 to 209.952
     - 155
     - 1
     - 19
     - 136
   * - die
     -
     - 2,179
     - 14
     - 276
     - 1,903

Of the 3,281 tracks, 1,096 (33.4%) have their centres inside the seven bands, and the bands with their spacing take
1,102. The die width was set at freeze so that the chip's seven bands hold a third of the tracks: at 220.32 um they
held only 31.8%, and the next band would have started at 220 um.


M7 gaps
-------

The partitions put their bus pins on M5, and each group of pins that the top reaches on M7 lies under one gap, so the
top's M7 wires drop straight onto them. The groups below are those of the pin plans in the partition settings, in
the top's x: a tile's x is the top's, and the condition unit's is 50.544 um less. Every group faces a channel, so a
group that straddles a band, or ends up to 0.544 um inside one, is reached from that channel.

.. list-table:: Pin groups and M7 gaps of each bus
   :header-rows: 1

   * - Bus
     - Partition edge
     - Pins (x, um)
     - M7 gap (x, um)
   * - table read-back
     - tile
     - 20 to 40
     - 20 to 40
   * - table bus
     - tile
     - 50 to 70
     - 50 to 70
   * - segment bus, bits 0 to 87
     - tile
     - 80 to 100
     - 80 to 100
   * - segment bus, bits 88 to 175
     - tile
     - 110 to 130
     - 110 to 130
   * - events, event credit
     - tile
     - 140 to 160
     - 140 to 160
   * - word credits, idle, tile scan
     - tile
     - 170 to 190
     - 170 to 190
   * - clock and reset
     - tile
     - 104 to 106
     - none, reached in the channel beside the pins
   * - fetch, reply and done
     - condition unit, north
     - 52.544 to 80.544
     - none, reached in channel 1 from the dispatcher's region
   * - clock, reset and scan enable
     - condition unit, north
     - 103.544 to 107.544
     - none, reached in channel 1
   * - events of tiles 0 and 2, event credits
     - condition unit, north and south
     - 110.044 to 130.044
     - 110 to 130
   * - events of tiles 1 and 3, event credits
     - condition unit, north and south
     - 140.044 to 160.044
     - 140 to 160
   * - condition unit scan
     - condition unit, south
     - 54.544 to 70.544
     - 50 to 70
   * - configuration
     - condition unit, south
     - 80.044 to 100.044
     - 80 to 100, reached in channel 2 from the register block
   * - verdicts
     - condition unit, south
     - 170.044 to 187.044
     - 170 to 190, reached in channel 2 by the egress

Tile 0's events reach the condition unit's north edge at 110 to 130 um from station 0, and tile 2's jog in channel 2
from the tile's pins at 140 to 160 um to the unit's at 110 to 130 um. Tiles 1 and 3 use the gap at 140 to 160 um at
both ends.


Buses
-----

Widths are those of the specification (Buses). "Crosses" names the partitions that a bus passes over on M7 between
its two registers. Repeater counts of the routed top are given per stage in the stage table below (run
pass-9-flat). The M7 tracks were counted by ``make m7-tracks`` (``scripts/m7_tracks.tcl``) on the routed top of run
pass-9-top, where the register block stands in the dispatcher's region, so that the table bus, its read-back and the
word credits leave the region through the gaps west of the condition unit (in release-1.0-top, with the block in
channel 2, they took 10, 6 and 8 tracks over the unit and the segment bus 123, against 1, 0, 0 and 82 in
pass-9-top). A
bus is taken as its named top-level nets together with every net joined to them through the top's buffers and
inverters, and a branch that leads only to scan inputs or the top's ports is left out. A track is used by a bus
over a partition when an M7 wire of one of the bus's nets lies on the track within the partition's bounding box,
and each figure counts distinct tracks. The router also took M7 over partitions that "Crosses" does not name: the
segment bus passes over the condition unit between channels 1 and 2, and the core reset reaches the APB slave's
synchronizer in channel 4 over tile 3. The report (``build/m7_tracks/tracks.tsv``) also gives how many of the
tracks a bus covers over the partition's whole height. That is all of them over the tiles, and all but a few over
the condition unit, where some wires end inside the unit near its west edge.

.. list-table:: Long buses
   :header-rows: 1

   * - Bus
     - Width (bits)
     - Hops and stations
     - Crosses
     - Repeaters
     - M7 tracks used
   * - segment bus
     - 176, broadcast
     - dispatcher's region to tiles 1 and 2 direct, to tile 0 through a station in channel 0, to tile 3 through a
       station in channel 3
     - tile 1 (to station 0), tile 2 (to station 3)
     - in the stage table (run pass-9-flat)
     - 176 over tile 1, 82 over the condition unit, 176 over tile 2
   * - table bus
     - 80, broadcast
     - dispatcher's region (register block, channel 2 up to release 1.0) to tile 2 direct, to tile 1 direct, to
       tile 0 through a station in channel 0, to tile 3 through a station in channel 3
     - tile 1 (to station 0), tile 2 (to station 3); the condition unit as well up to release 1.0
     - in the stage table (run pass-9-flat)
     - 80 over tile 1, 1 over the condition unit, 80 over tile 2
   * - table read-back
     - 33 per tile (valid, 32 data)
     - tiles 1 and 2 direct to the register block, tiles 0 and 3 through their stations
     - as the table bus, northward
     - in the stage table (run pass-9-flat)
     - 33 over tile 1, 33 over tile 2
   * - word credits
     - 4 per tile
     - tiles 1 and 2 direct to the register block, tiles 0 and 3 through their stations
     - as the table bus, northward
     - in the stage table (run pass-9-flat)
     - 4 over tile 1, 4 over tile 2
   * - fetch
     - 49 + valid, credit back
     - dispatcher's region to the condition unit's north edge through channel 1, no station
     - 1 over the condition unit
     - in the stage table (run pass-9-flat)
     - none
   * - reply and done
     - 12 + valid, 6 + valid
     - condition unit's north edge to the dispatcher's region through channel 1 (reply into the segment bus, done
       into the slot table), no station
     - none
     - in the stage table (run pass-9-flat)
     - none
   * - events
     - 64 + valid per tile, credit back
     - tiles 1 and 2 direct, tiles 0 and 3 through a station in channel 0 or 3
     - tile 1 (tile 0's events), tile 2 (tile 3's events)
     - in the stage table (run pass-9-flat)
     - 66 over tile 1, 66 over tile 2
   * - verdicts
     - 64 + valid, ready back
     - condition unit's south edge to the egress at the east end of channel 2, no station
     - none
     - in the stage table (run pass-9-flat)
     - none
   * - configuration
     - 41 + valid, 32 and status back
     - channel 2 to the condition unit's south edge, no station
     - none
     - in the stage table (run pass-9-flat)
     - none
   * - reset
     - 1 per partition
     - core reset register in channel 1, then one stage per partition in the channel beside it (tile 0 in channel 0,
       tile 1 and the condition unit in channel 1, tile 2 in channel 2, tile 3 in channel 3) and one for the hub in
       the dispatcher's region
     - tile 1 (to stage 0), condition unit and tile 2 (to stage 3)
     - in the stage table (run pass-9-flat)
     - 1 over tile 1, 1 over the condition unit, 1 over tile 2, 1 over tile 3
   * - all nets of the top
     -
     - the buses above, the APB crossing, scan lines and clock
     -
     -
     - 384 over tile 1, 112 over the condition unit, 510 over tile 2, 150 over tile 3 (the APB crossing 86 over
       tile 2 and 86 over tile 3), none over tile 0, against 1,903 tracks left for signals over a tile and 1,490 over
       the condition unit

The longest single-cycle hops are those that cross a whole partition: the segment bus from the dispatcher's region to
station 0 over tile 1 and to station 3 over tile 2, the table bus and read-back between channel 2 and station 0
(over the condition unit, channel 1 and tile 1, 264.6 um of height), and the reset from channel 1 to the stage of
tile 3 (over the condition unit, channel 2 and tile 2, also 264.6 um). The top's flow limits a wire to 150 um before
it gets a repeater, so each of these needs at least one repeater, which can stand only in a channel or in the
dispatcher's region.


Routed slack of the stages
--------------------------

The flat timing of the engine (see the flat timing document) reports the worst setup and hold slack of every stage,
at both corners, from the routed netlists and extracted parasitics of all three levels. The table below is the bus
stage table of its report for run pass-9-flat (``build/flat_timing/summary.txt``, copied unchanged): netlists and
parasitics of sign-off runs release-1.0-tile, pass-6-condition and of the top of pass-9 (layout of the top at
87773e6).
Functional mode, slack in ps. The last column gives the top's repeaters over the worst paths to the stage's
endpoints, counted once each, and the most that one path passes; hold buffers and the flow's slew and wire buffers
count as repeaters here.

::

    bus stage slack (ps)                           func slow setup    func slow hold   func fast setup    func fast hold  repeaters
    -------------------------------------------------------------------------------------------------------------------------------
    segment bus, dispatcher to station 0                     280.2             110.9             507.0              51.1     723/27
    segment bus, station 0 to tile 0                         571.2              29.6             772.5              10.8     573/25
    segment bus, dispatcher to tile 1                        260.4              79.2             520.7              47.9     547/26
    segment bus, dispatcher to tile 2                        221.1             125.5             501.8              64.7     573/27
    segment bus, dispatcher to station 3                     316.5              87.0             556.8              13.4     749/28
    segment bus, station 3 to tile 3                         583.6              30.8             765.0              20.8     377/23
    word credits, tile 0 to station 0                        494.9             223.3             692.2             115.7        9/9
    word credits, station 0 to dispatcher                    614.9             159.2             753.3              88.1      35/23
    word credits, tile 1 to dispatcher                       409.0             247.8             654.9             120.1      21/15
    word credits, tile 2 to dispatcher                       478.9             204.6             690.6              98.2      14/11
    word credits, tile 3 to station 3                        528.4             139.0             729.7              54.5      10/10
    word credits, station 3 to dispatcher                    579.6             195.7             706.6             117.8      31/22
    table bus, registers to station 0                        398.0             228.2             606.9             124.9     385/28
    table bus, station 0 to tile 0                           610.7              41.9             798.2              12.9     274/25
    table bus, registers to tile 1                           404.8             150.5             620.8             102.8     304/26
    table bus, registers to tile 2                           510.8              78.1             729.1              39.3     208/25
    table bus, registers to station 3                        510.8             119.8             739.8              36.6     292/27
    table bus, station 3 to tile 3                           613.8              24.7             771.9              24.7     138/21
    table read-back, tile 0 to station 0                     538.8             120.6             719.7              61.1        9/9
    table read-back, station 0 to registers                  206.1             196.7             556.3              98.6      30/27
    table read-back, tile 1 to registers                      45.2             315.5             449.2             152.0      20/17
    table read-back, tile 2 to registers                     182.6             156.4             546.7              72.0      15/12
    table read-back, tile 3 to station 3                     547.2             107.1             740.4              35.2      10/10
    table read-back, station 3 to registers                  288.8             121.5             573.7              81.6      35/24
    fetch, dispatcher to condition unit                      326.9             106.5             617.6              38.3     100/27
    fetch credit, condition unit to dispatcher               534.6             169.4             745.9              82.1      11/11
    reply and done, condition unit to dispatcher             184.0             121.7             568.8              53.5      15/13
    events, tile 0 to station 0                              484.0             141.8             698.4              66.2        9/9
    events, station 0 to condition unit                      445.5             112.3             664.7              58.4     174/23
    events, tile 1 to condition unit                         362.3             208.3             656.0             104.7      13/13
    events, tile 2 to condition unit                         339.8             212.7             584.2             118.3        9/9
    events, tile 3 to station 3                              561.5              91.9             760.3              24.8      10/10
    events, station 3 to condition unit                      432.9             154.3             651.2              98.8     155/21
    event credit, condition unit to station 0                461.5             267.3             698.4             131.1      14/14
    event credit, station 0 to tile 0                        528.9              86.8             724.0              41.4      21/21
    event credit, condition unit to tile 1                   309.6             320.7             589.8             178.8      11/11
    event credit, condition unit to tile 2                   275.6             367.9             533.4             222.4      11/11
    event credit, condition unit to station 3                468.8             244.7             725.7              98.7      13/13
    event credit, station 3 to tile 3                        506.9             108.1             701.2              63.9      20/20
    verdicts, condition unit to egress                       204.0              56.4             546.6               7.1      69/18
    verdict ready, egress to condition unit                  398.0             148.0             629.8              80.3      24/24
    configuration, registers to condition unit                40.9             126.8             496.7              55.3      35/24
    configuration, condition unit to top                     184.5             186.4             533.1              75.5      14/14
    idle, tiles to registers                                 178.8             319.7             526.8             170.0      14/14
    reset, core register to reset stations                   463.3             152.1             668.6              64.3      31/28
    reset, station to tile 0                                 158.7              91.4             408.0              55.2      21/21
    reset, station to tile 1                                 147.3             107.6             409.2              61.6      24/24
    reset, station to tile 2                                 128.9             135.4             393.7              80.4      23/23
    reset, station to tile 3                                 126.7             118.8             385.6              76.3      20/20
    reset, station to condition unit                         617.7             110.3             789.6              40.7      24/24
    reset, station to bus stations                           437.9              42.3             643.0              15.9      45/27
    reset, hub station to dispatcher and egress               87.8              37.2             422.7              12.4      68/27

Every stage meets setup and hold at both corners. The tightest setup is the configuration bus into the condition
unit (+40.9 ps) and the table read-back from tile 1 into the register block (+45.2 ps), both from or to the register
block in the dispatcher's region. The tightest hold is that of the verdicts into the egress queue at the fast corner
(+7.1 ps, with a delay buffer on each verdict output in the top's routed repair), then the segment bus from station 0
into tile 0 (+10.8 ps). The one flat miss of pass-9-flat lies inside tile 0 (see the flat
timing document).


Latency
-------

Both latencies are fixed by the architecture and counted with no competing traffic. They were measured by the
testbench (``+test=latency``) at commit 3f6b7af, and the same run passes on the RTL in run release-1.0-top (bench, 15
of 15) and on the top's synthesized and final netlists in its gate-level runs (gatesim, 22 of 22). The stages
between the ports are given in the specification (Latency).

.. list-table:: Measured latency (cycles)
   :header-rows: 1

   * - Path
     - Tiles 1 and 2
     - Tiles 0 and 3
     - Limit
   * - segment header at ingress to the lane's first table lookup
     - 8
     - 9
     - 14
   * - lane's accepting transition to the joined verdict at egress
     - 8
     - 9
     - 13

Tiles 0 and 3 take one cycle more because their segment bus and event bus each pass one station. A further station
on any of these buses would add one cycle to the latency of its tile and leave three cycles of margin on the
shorter limit.


Partition budgets
-----------------

The tile and the condition unit are signed off alone, each against input and output delays on its ports that count
from the mean clock arrival of its own registers (``at_mean_arrival`` in the constraints). Every bus is registered at
both ends, so a stage between two partitions is timed in three parts: the launching partition from its register's
clock to the output port, the top from that port to the input port of the capturing partition, and the capturing
partition from the port to its register's D pin plus setup. The engine closes only if, for every such stage,

    launch budget + top's stage + capture budget <= period - setup uncertainty = 970 ps

in the functional mode. A partition's budget inside a port is 970 ps less the port's delay in its constraints. Where
the other end of a stage is a top register (a station, the dispatcher, the register block, egress or a reset stage),
the top keeps the port's whole delay. For an input the delay covers the top register's clock-to-output and the wire,
and for an output the wire and the top register's setup. Because the delay counts from the partition's mean clock
arrival, any offset of the top register's clock from that mean is the top's to absorb as well.

Only the events of tiles 1 and 2 and their credits join two partitions directly, and the top keeps 230 ps for them.
Every other stage into or out of a partition has a top register at its far end.

.. list-table:: Partition budgets, functional mode (``flow/constraints/tile_func.sdc``, ``condition_func.sdc``), ps
   :header-rows: 1
   :widths: 30 8 12 14 36

   * - Port group
     - Direction
     - Budget inside
     - SDC delay
     - Top's stage keeps
   * - tile ``seg_bus``
     - in
     - 420
     - 550
     - 550 from the dispatcher or a station
   * - tile ``tbl_bus``
     - in
     - 420
     - 550
     - 550 from the register block or a station
   * - tile ``evt_credit``
     - in
     - 420
     - 550
     - 230 from the condition unit (tiles 1 and 2), 550 from a station (tiles 0 and 3)
   * - tile ``rst_n``
     - in
     - 720
     - 250
     - 250 from the tile's reset stage
   * - tile ``seg_credit``
     - out
     - 320
     - 650
     - 650 to the dispatcher or a station
   * - tile ``evt_valid``, ``evt_data``
     - out
     - 320
     - 650
     - 230 to the condition unit (tiles 1 and 2), 650 to a station (tiles 0 and 3)
   * - tile ``tbl_rvalid``, ``tbl_rdata``, ``cfg_idle``
     - out
     - 320
     - 650
     - 650 to the register block or a station
   * - condition unit ``evt_valid``, ``evt_data``
     - in
     - 420
     - 550
     - 230 from tiles 1 and 2, 550 from a station (tiles 0 and 3)
   * - condition unit ``fch_valid``, ``fch_op``, ``fch_flow``, ``fch_dir``, ``fch_seq``, ``fch_slot``
     - in
     - 420
     - 550
     - 550 from the dispatcher
   * - condition unit ``vrd_ready``
     - in
     - 420
     - 550
     - 550 from egress
   * - condition unit ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_clear_all``
     - in
     - 720
     - 250
     - 250 from the register block
   * - condition unit ``rst_n``
     - in
     - 720
     - 250
     - 250 from the unit's reset stage
   * - condition unit ``evt_credit``
     - out
     - 320
     - 650
     - 230 to tiles 1 and 2, 650 to a station (tiles 0 and 3)
   * - condition unit ``fch_credit``, ``rep_*``
     - out
     - 320
     - 650
     - 650 to the dispatcher
   * - condition unit ``vrd_valid``, ``vrd_data``
     - out
     - 320
     - 650
     - 650 to egress
   * - condition unit ``cfg_rdata``, ``cfg_clearing``, ``cfg_idle``, ``cfg_count``
     - out
     - 470
     - 500
     - 500 to the register block
   * - both, ``scan_in``, ``scan_out``
     - in, out
     - 470
     - 500
     - 500 to the block's scan ports, which carry no function in this mode
   * - both, ``scan_en``, and the tile's ``tile_index``
     - in
     - 420
     - 550
     - held constant, not timed

The reset and configuration inputs get 250 ps from the clock because they come from a register in the next channel
and need the time inside. In the tile the reset reaches the lanes' clock gates, whose clock pins run about 230 ps
ahead of the registers, and in the condition unit the configuration inputs feed a deep read multiplexer.

In the shift mode every partition port has 4,000 ps in and out, so a partition keeps 5,970 ps of the 9,970 ps inside
each port, and the top keeps 4,000 ps to or from its own register. Scan chains run from the block's scan inputs
through one partition to the block's scan outputs and never join two partitions. The functional bus paths are timed
in that mode as well, because some of the D checks of the kit's scan flop do not depend on scan enable, so the events
of tiles 1 and 2 and their credits also join two partitions there, where two budgets of 5,970 ps exceed the cycle.
For those stages the shift budgets do not meet the rule, and only the measured split shows that they fit.

Flat timing gives the measured split of every stage whose worst setup path crosses a partition
boundary, in each mode and at both corners: the launch part, the top's part and the capture part against these
budgets, their sum and its margin to the period less the setup uncertainty, beside the stage's slack. They are the
budget split and port group tables of ``build/flat_timing/summary.txt``, and the flat timing document defines each
part. In run pass-9-flat no part of any stage exceeds its budget.


What is not measured yet
------------------------

* M7 tracks used in each gap: the counts above are of distinct tracks over each partition, and how full each
  20-um gap is has not been counted. The reserved bands themselves are clear: the project's check of the release
  GDS found no M7 shape and no V6 or V7 cut in the 7 bands (16,382 M7 shapes and 485,297 cuts read,
  ``scripts/check_reserved_m7.py``).
