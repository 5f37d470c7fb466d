Ongara-PSE bus plan
===================

The long buses of Ongara-PSE run north and south over the partitions on M7, in the gaps between the chip's reserved
M7 bands. The partitions are hardened, route only up to M6 and have no feedthroughs, so a top-level wire can cross a
partition only on M7, and its registers and repeaters stand only in the channels and pockets. Every bus is
registered at both ends. A bus to or from tile 0 or tile 3 passes one station (``pse_station``) in the channel beside
that tile, and the buses of tiles 1 and 2 and of the condition unit have none. Each partition's reset passes one
reset stage of its own, so that every partition leaves reset in the same cycle.

This document gives, for each long bus, its width, stations, layer, repeaters and M7 tracks, and the routed slack of
every stage. Figures that have not been measured yet are marked so.


Floorplan
---------

The floorplan settings of the top place the die at 209.952 um wide and 696.6 um high. The partitions are stacked from
the north with a channel of 11.88 um below each. Tiles span the whole width, and the condition unit leaves a pocket of
11.664 um on each side. Heights from the south edge are those of the settings.

.. list-table:: Stack from north
   :header-rows: 1

   * - Area
     - Size (um)
     - From south (um)
     - Bus ends and registers placed there
   * - ``u_tile0``
     - 209.952 x 133.92
     - 562.68 to 696.6
     - bus pins on its south edge
   * - channel 0
     - 11.88
     - 550.8 to 562.68
     - stations of tile 0 (``g_hop[0]``), reset stage of tile 0
   * - ``u_tile1``
     - 209.952 x 133.92
     - 416.88 to 550.8
     - bus pins on its south edge
   * - channel 1
     - 11.88
     - 405.0 to 416.88
     - dispatcher slot table (fetch source, reply and done end), core reset register, reset stages of tile 1, the
       condition unit and the hub
   * - ``u_condition``, west and east pockets
     - 186.624 x 101.52, pockets 11.664
     - 303.48 to 405.0
     - west pocket: ingress registers and segment bus source; east pocket: egress
   * - channel 2
     - 11.88
     - 291.6 to 303.48
     - register block (table bus source, read-back end), lane scheduler (word credit end), reset stage of tile 2
   * - ``u_tile2``, mirrored about x
     - 209.952 x 133.92
     - 157.68 to 291.6
     - bus pins on its north edge
   * - channel 3
     - 11.88
     - 145.8 to 157.68
     - stations of tile 3 (``g_hop[3]``), reset stage of tile 3
   * - ``u_tile3``, mirrored about x
     - 209.952 x 133.92
     - 11.88 to 145.8
     - bus pins on its north edge
   * - channel 4
     - 11.88
     - 0 to 11.88
     - APB slave and its reset synchronizer

The units of the top are held to these areas by placement regions during global placement only.


Layer and M7 tracks
-------------------

The reserved bands are 10 um wide at a 30-um pitch from 10 um in, over the whole die height: x = 10 to 20, 40 to 50
and so on up to 190 to 200 um. They are routing blockages of the top. That leaves a strip of 10 um at the west
edge, six gaps of 20 um and a strip of 20.32 um at the east edge. The M7 straps of the top stand only in the gaps,
two VDD and VSS pairs in every gap and in the east strip and one pair in the west strip.

.. list-table:: M7 tracks (0.064 um pitch), computed from the floorplan settings
   :header-rows: 1

   * - Tracks
     - Count
   * - across the die
     - 3,280
   * - inside the seven bands
     - 1,094 (33.3%)
   * - beside the 30 straps, about
     - 300
   * - left for signals, about
     - 1,880

The die width was set at freeze so that the chip's seven bands hold a third of the tracks: at 220.32 um they held
only 31.8%, and the next band would have started at 220 um.

The partitions put their bus pins on M5, and each group of pins lies under one gap, so the top's M7 wires drop
straight onto them. The gaps below are those of the pin plans in the partition settings (tile x is the top's x; the
condition unit stands 11.664 um in).

.. list-table:: M7 gaps of each bus
   :header-rows: 1

   * - Bus
     - Gap (x, um)
     - Partition edge
   * - table read-back
     - 20 to 40
     - tile
   * - table bus
     - 50 to 70
     - tile
   * - fetch, reply and done
     - 50 to 70
     - condition unit, north
   * - segment bus, bits 0 to 87
     - 80 to 100
     - tile
   * - segment bus, bits 88 to 175
     - 110 to 130
     - tile
   * - events of tiles 0 and 2, event credits
     - 110 to 130
     - condition unit, north and south
   * - events of tiles 1 and 3, event credits
     - 140 to 160
     - condition unit, north and south
   * - events, event credit
     - 140 to 160
     - tile
   * - configuration
     - 80 to 100
     - condition unit, south
   * - word credits, idle, tile scan
     - 170 to 190
     - tile
   * - verdicts
     - 170 to 190
     - condition unit, south


Buses
-----

Widths are those of the specification (Buses). "Crosses" names the partitions that a bus passes over on M7 between
its two registers. Repeater counts come from the routed top and are not measured yet, because the top has not been
routed on the current floorplan. The same holds for the M7 tracks that each bus takes.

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
     - west pocket to tiles 1 and 2 direct, to tile 0 through a station in channel 0, to tile 3 through a station in
       channel 3
     - tile 1 (to station 0), tile 2 (to station 3)
     - not yet measured
     - not yet measured
   * - table bus
     - 80, broadcast
     - channel 2 to tile 2 direct, to tile 1 direct, to tile 0 through a station in channel 0, to tile 3 through a
       station in channel 3
     - condition unit (to tile 1), condition unit and tile 1 (to station 0), tile 2 (to station 3)
     - not yet measured
     - not yet measured
   * - table read-back
     - 33 per tile (valid, 32 data)
     - tiles 1 and 2 direct to channel 2, tiles 0 and 3 through their stations
     - as the table bus, northward
     - not yet measured
     - not yet measured
   * - word credits
     - 4 per tile
     - tiles 1 and 2 direct to channel 2, tiles 0 and 3 through their stations
     - as the table bus, northward
     - not yet measured
     - not yet measured
   * - fetch
     - 49 + valid, credit back
     - channel 1 to the condition unit's north edge, no station
     - none
     - not yet measured
     - not yet measured
   * - reply and done
     - 12 + valid, 6 + valid
     - condition unit's north edge to channel 1 (done) and the west pocket (reply into the segment bus), no station
     - none
     - not yet measured
     - not yet measured
   * - events
     - 64 + valid per tile, credit back
     - tiles 1 and 2 direct, tiles 0 and 3 through a station in channel 0 or 3
     - tile 1 (tile 0's events), tile 2 (tile 3's events)
     - not yet measured
     - not yet measured
   * - verdicts
     - 64 + valid, ready back
     - condition unit's south edge to the east pocket, no station
     - none
     - not yet measured
     - not yet measured
   * - configuration
     - 41 + valid, 32 and status back
     - channel 2 to the condition unit's south edge, no station
     - none
     - not yet measured
     - not yet measured
   * - reset
     - 1 per partition
     - core reset register in channel 1, then one stage per partition in the channel beside it (tile 0 in channel 0,
       tile 1 and the condition unit in channel 1, tile 2 in channel 2, tile 3 in channel 3) and one for the hub
     - tile 1 (to stage 0), condition unit and tile 2 (to stage 3)
     - not yet measured
     - not yet measured

The longest single-cycle hops are those that cross a whole tile: the segment bus from the west pocket to station 0
and to station 3, the table bus and read-back between channel 2 and station 0 (over the condition unit and tile 1),
and the reset from channel 1 to the stage of tile 3 (over the condition unit and tile 2). The top's flow limits a
wire to 150 um before it gets a repeater, so each of these needs at least one repeater, which can stand only in a
channel or pocket.


Routed slack of the stages
--------------------------

The flat timing of the engine (see the flat timing document) reports the worst setup and hold slack of every stage
below, at both corners, from the routed netlists and extracted parasitics of all three levels. It has not been run
on routed inputs yet, because the sign-off runs of the levels and the routed top on the current floorplan do not
exist yet. Every figure in this table is therefore "not yet run".

.. list-table:: Stage slack (ps), functional mode
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - segment bus: dispatcher to tiles 1 and 2, to stations 0 and 3; stations to tiles 0 and 3
     - not yet run
     - not yet run
     - not yet run
   * - table bus and read-back: register block to tiles 1 and 2 and to stations 0 and 3; stations to tiles 0 and 3,
       and back
     - not yet run
     - not yet run
     - not yet run
   * - word credits: tiles 1 and 2 to the dispatcher, tiles 0 and 3 through their stations
     - not yet run
     - not yet run
     - not yet run
   * - fetch, fetch credit, reply and done
     - not yet run
     - not yet run
     - not yet run
   * - events and event credits: tiles 1 and 2 to the condition unit, tiles 0 and 3 through their stations
     - not yet run
     - not yet run
     - not yet run
   * - verdicts and verdict ready
     - not yet run
     - not yet run
     - not yet run
   * - configuration and idle
     - not yet run
     - not yet run
     - not yet run
   * - reset: core register to every stage, each stage to its partition and to its bus stations, hub stage to
       dispatcher and egress
     - not yet run
     - not yet run
     - not yet run

The flat timing script resolves each stage by the register names of the RTL and the partition ports that the bus
enters or leaves, and it reports every stage on its own row (52 stages in all). The table above will take those rows
once the run exists.


Latency
-------

Both latencies are fixed by the architecture and counted with no competing traffic. They were measured by the
testbench (``+test=latency``) at commit 3f6b7af. The stages between the ports are given in the specification
(Latency).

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


What is not measured yet
------------------------

* Repeater counts and M7 tracks used by each bus: they need the routed top on the current floorplan.
* Routed slack of every stage: it needs the sign-off runs of all three levels and the routed top.
* The M7 track budget is computed from the settings, not counted on the current floorplan's database.
