Ongara-PSE flat timing
======================

The sign-off command times each level of Ongara-PSE on its own, and at the top it sees each partition only through
the partition's Liberty view, so its slack leaves out the paths inside the partitions and any mismatch between a
partition's budget and the top. The flat timing of the project closes that gap. It links the routed netlists of all
three levels into one design, annotates the extracted parasitics of every level, reads the top's constraints and
times the whole engine, through both levels, in every mode and corner.


Sessions
--------

``scripts/flat_timing.tcl`` runs in ``sta`` (OpenSTA), one session for each mode and corner, because a session with
several corners gives the port budgets of the constraints a single clock arrival. Each session does the following.

#. It reads the ASAP7 standard-cell Liberty of its corner (LVT and RVT, NLDM, the AO, INVBUF, OA, SIMPLE and SEQ
   libraries, SS for ``slow`` and FF for ``fast``) and the typical-only Liberty of the five memories, which the
   constraints derate by 10%.
#. It reads the routed netlists of the tile, the condition unit and the top, and links ``pse_top``, which holds
   ``pse_tile`` four times (``u_tile0`` to ``u_tile3``) and ``pse_condition`` once (``u_condition``).
#. It sets ``clock_tree_built`` and reads the top's constraints of the mode (``flow/constraints/top_func.sdc`` or
   ``top_shift.sdc``). They propagate both clocks and place the port budgets at the mean clock arrival of this flat
   design, which counts the partitions' registers as well.
#. It reads the top's SPEF, then the partition's SPEF once for each instance (``read_spef -path u_tile0`` and so
   on). The top's SPEF comes first, because OpenSTA joins each partition's port nets to the top's net at that port.
#. It checks the annotation.
#. It reads the port budgets of the tile and the condition unit from their own constraints of the mode
   (``flow/constraints/tile_MODE.sdc``, ``condition_MODE.sdc``) and measures the mean clock arrival of each
   partition instance's registers, memories left out as in the partitions' sign-off.
#. It times the design and writes its results.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Input
     - Default
     - Variable
   * - netlist of a level
     - ``build/signoff/LEVEL/layout/final.v``
     - ``PSE_FLAT_TILE_NETLIST``, ``PSE_FLAT_CONDITION_NETLIST``, ``PSE_FLAT_TOP_NETLIST``
   * - parasitics of a level
     - ``build/signoff/LEVEL/parasitics/SS.spef`` (slow) or ``FF.spef`` (fast)
     - ``PSE_FLAT_TILE_SPEF``, ``PSE_FLAT_CONDITION_SPEF``, ``PSE_FLAT_TOP_SPEF``; ``{corner}`` in the value stands
       for the corner
   * - folder of the sign-off runs
     - ``build/signoff``
     - ``PSE_FLAT_SIGNOFF_DIR``
   * - constraints
     - ``flow/constraints/top_MODE.sdc``
     -
   * - Liberty
     - ``$FLOW_HOME/platforms/asap7/lib/NLDM``
     - ``FLOW_HOME``

The defaults are what ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL`` writes for each level, which is
how ``make signoff`` runs it. The variables serve a stand-in run before those folders exist.


Running it
----------

``make flat-timing`` runs all four sessions (``func`` and ``shift``, each at ``slow`` and ``fast``) through
``scripts/flat_timing.sh`` with four threads, writes the merged result and the summary, and fails if any session
fails. ``make signoff`` runs it after the sign-off of the three levels. One session alone is run as::

    PSE_FLAT_MODE=func PSE_FLAT_CORNER=slow sta -no_splash -threads 4 -exit scripts/flat_timing.tcl

For a stand-in run on a routed database that has no sign-off run yet, ``scripts/flat_timing.sh extract DB FOLDER``
extracts its parasitics with OpenRCX and the kit's rule file into ``FOLDER/parasitics.spef``. ASAP7 has one rule
set, so that one file serves both corners. The netlist is the flow's own ``build/LEVEL/final.v``.

.. list-table:: Outputs in ``build/flat_timing/``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``results.csv``
     - every figure of every session: mode, corner, group, item, check, slack, TNS, violating endpoints, start and
       end point, and for a bus stage its repeaters and the budget split of its worst setup path
   * - ``summary.txt``
     - the tables of WNS, TNS and violating endpoints, worst slack by level, bus stage slack, the budget split of
       each mode and corner, and the worst use of each partition port group
   * - ``MODE_CORNER/report.txt``
     - the session's rows in readable form, with its inputs
   * - ``MODE_CORNER/paths.txt``
     - the three worst setup and hold paths of each path group in full
   * - ``MODE_CORNER/annotation.txt``
     - OpenSTA's report of unannotated and partly annotated drivers
   * - ``MODE_CORNER/session.log``
     - the session's log

The groups of ``results.csv`` are these.

.. list-table:: Result groups
   :header-rows: 1
   :widths: 15 85

   * - Group
     - Figures
   * - ``total``
     - setup and hold WNS, TNS and the number of violating endpoints of the whole design
   * - ``path``
     - the ten worst setup and the ten worst hold paths, with start and end point
   * - ``boundary``
     - the worst setup and hold slack of the paths from the top into the partitions, from the partitions to the
       top, from the tiles to the condition unit and back, inside the top, and inside each partition instance
   * - ``stage``
     - the worst setup and hold slack of each stage of the long buses, the top's buffers and inverters on the
       worst path to each of the stage's endpoints (cells counted once, and the most on one path), and the budget
       split of the worst setup path

A start or end point of a boundary row is a register, a memory or a clock gate of that level, or for the top also a
port. The bus stages are listed in one dictionary in the script, by the register names of the RTL (``pse_top``,
``pse_station``, ``pse_dispatcher``, ``pse_regs``, ``pse_egress``) and the partition ports that the bus enters or
leaves. Every pattern must match before any stage is timed. The bus plan document gives the stages with their
placement.


Budget split
------------

Each partition is signed off alone, against input and output delays that count from the mean clock arrival of its
own registers, so a stage between a partition and the top, or between two partitions, closes only if its parts fit
the period less the setup uncertainty (970 ps in the functional mode). The partition budgets section of the bus plan
gives the budgets. For every stage whose worst setup path crosses a partition boundary, each session splits that path
at the boundary pins. A pin belongs to a partition when its instance name starts with ``u_tile0/`` to ``u_tile3/`` or
``u_condition/``.

.. list-table:: Parts of a split path
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Measured as
   * - launch
     - in a partition, the arrival at the last pin inside it less the partition's mean clock arrival; at a top
       register, its clock-to-output (arrival at the output less the late clock arrival at its clock pin)
   * - top
     - from that pin, or from the top register's output, to the first pin inside the capturing partition, or to the
       top register's D pin
   * - capture
     - in a partition, from the first pin inside it to the register's D plus setup, plus the time by which the
       register's capture clock leads the partition's mean clock arrival; at a top register, its setup time
   * - sum, margin
     - the three parts added, and the period less the setup uncertainty minus that sum

The budget of a part is that of the partition port that the path crosses, read from the net at the boundary pin,
which is the port's own net inside the partition because every port is buffered. It is the period less the setup
uncertainty less the port's maximum input or output delay in the partition's constraints. A top register has no
budget of its own and is marked ``top``. The script evaluates the partition's constraints with its own versions of
the SDC commands, which collect the clock, the uncertainty and the port delays. Any command that these do not cover
stops the session, as does a port left without a delay.

The wire from a partition's last driver to its port is counted in the top's part, because the flat netlist has no
pin at the port itself, so a partition's part reads slightly lower here than in its own sign-off. The margin counts
each level from its own mean clock arrival, so it leaves out what the slack also includes: the offset between the two
levels' mean arrivals, a top register's own clock arrival and the clock reconvergence credit. The summary gives both.

The columns of ``results.csv`` for a split are ``cycle_ps`` (the period less the setup uncertainty),
``launch_level``, ``launch_port``, ``launch_budget_ps``, ``launch_used_ps``, ``top_used_ps``, ``capture_level``,
``capture_port``, ``capture_budget_ps``, ``capture_used_ps``, ``used_ps`` and ``budget_margin_ps``. At a top register
the level is ``top``, the port is the register pin and the budget is ``top``. A stage that stays in the top has the
level ``top`` at both ends and no split. The summary's budget split table gives one row for each crossing stage in
each mode and corner, with the parts that exceed their budget named in its last column, and its port group table
gives, for each port group (``tile evt_data out``, ``condition evt_data in`` and so on) and mode, the most that any
stage's worst path uses at each corner. A part over its budget is counted in the summary and does not fail the run,
since each level's own sign-off checks its budgets. Only the worst path of each stage is split, so a port group
appears only where it carries one.


Failures
--------

A session that cannot finish fails with exit status 2 and a line ``flat timing MODE_CORNER: ERROR: ...``. A session
that finishes prints ``PASS`` or ``FAIL``, and fails with exit status 1 when any setup or hold endpoint violates.

.. list-table:: What stops a session
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - Reason
   * - a missing netlist, SPEF, constraints or Liberty file
     - checked before anything is read
   * - any warning or error while a Liberty file, a netlist or the link is read
     - the link is made without black boxes, so an unknown cell or module stops it; the kit's known warning on
       timing groups of output ports (STA-1212) is silenced, as in the flow
   * - any warning or error while the constraints are read
     - an object that matches nothing would leave paths untimed
   * - a clock that is not propagated after the constraints
     - the constraints must see the built clock trees
   * - any warning or error while a SPEF is read
     - a name that is not found leaves a net without parasitics
   * - a driver left unannotated, or a load that its parasitic network does not reach
     - see below
   * - a bus stage whose pattern matches nothing, or which has no path in ``func``
     - a stale register name would drop the stage
   * - a partition's constraints that use a command the script does not cover, set no clock period or setup
       uncertainty, leave a port without a delay, or differ from the top's clock period
     - the budgets would be wrong or missing
   * - a stage that names a partition port and whose worst setup path does not cross a partition boundary, or
       the reverse
     - the stage's patterns no longer describe the bus
   * - a split piece that cannot be found: a boundary net that is not a port of its partition, a port without a
       budget, an arrival that is not a number, a path that ends away from its data arrival or passes through a
       third level, a top register without one clock pin
     - a missing piece is never left blank
   * - a session that ends without a verdict line
     - the wrapper counts it as failed

The summary fails the run as well when a crossing stage's row in ``results.csv`` lacks its split, holds a figure
that is not a number, or has parts that do not add up to its sum and margin, and when a functional session that
completed has no split at all.

OpenSTA's annotation report lists every driver pin without parasitics and every driver whose parasitic network does
not reach all of its loads. Two kinds are left out, and counted in the log. A driver without any load (for example
the output of a clock-tree dummy load cell) has nothing to annotate. A tie cell whose net leaves a partition through
several ports is joined to the top at its first port only, because OpenSTA attaches a partition's net to the top net
of one port. Such a net carries a constant and no timing. Any other unannotated driver, in any level, stops the run.


Results
-------

Run pass-9-flat, ``make flat-timing`` with four threads, read the sign-off outputs of runs release-1.0-tile,
pass-6-condition and the top of pass-9 (the first sign-off of the database of run pass-9-top, the same database).
The head of its report, ``build/flat_timing/summary.txt``, is copied here unchanged (ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow          6.6          0.0          0        4.7          0.0          0
    func   fast        180.2          0.0          0       -0.0         -0.0          1
    shift  slow        442.6          0.0          0       23.3          0.0          0
    shift  fast        659.6          0.0          0        3.8          0.0          0

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      40.9              24.7             385.6              10.8            5342.3              24.7            5608.6              10.8
    partitions to top                      45.2              56.4             371.3               7.1            9045.2              56.4            9449.2               7.1
    tiles to condition unit               339.8             208.3             584.2             104.7            9339.8             208.3            9584.2             104.7
    condition unit to tiles               275.6             320.7             533.4             178.8            9275.6             320.7            9533.4             178.8
    inside top                             10.7               4.7             180.2               0.1             442.6              23.3             659.6               4.3
    inside u_tile0                          8.3              10.5             439.7              -0.0            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              20.0             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              14.3             439.7               3.1            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.2             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                      6.6              23.8             384.3               3.8            9006.6              27.0            9384.3               3.8

One endpoint misses, by less than 0.05 ps at FF in the functional mode, inside tile 0: the scan input of
``u_tile0/tbl_fields[45]`` from ``g_lane3.u_lane3.word_buffer[0][0]``, a path of the tile itself that reads -0.0 ps
here as in every flat run since pass-6-flat, and that the tile's own sign-off meets (worst hold +1.9 ps at FF, run
release-1.0-tile). Flat timing times the tile's clock tree from the top's clock network; why the path reads lower
there than in the tile's own sign-off was not traced. Fixing it needs more hold margin in the tile's own repair and
a new tile, and so a new top from its floorplan, which no pass has run yet. Every other endpoint meets in both modes
and at both corners. The verdicts from the condition unit into the egress queue meet at +7.1 ps at FF
(``u_condition/u_output.vrd_data[2]`` to ``u_egress/queue_q[2][2]``), the ingress port paths at +3.4 ps
(``ing_tuser[13]`` to ``u_dispatcher/first_chunk[2]``), and the worst hold inside the top is +0.1 ps, between its own
registers (``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``). No part of any split stage exceeds its budget.

Run pass-8-flat, ``make flat-timing`` with four threads, read the sign-off outputs of runs release-1.0-tile,
pass-6-condition and pass-8-top. The head of its report, ``build/flat_timing/summary.txt``, is copied here unchanged
(ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow          6.6          0.0          0        4.7          0.0          0
    func   fast        181.3          0.0          0       -0.0         -0.0          1
    shift  slow        442.6          0.0          0       17.7          0.0          0
    shift  fast        659.5          0.0          0        0.8          0.0          0

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      40.9              24.7             385.7              10.8            5342.3              24.7            5608.6              10.8
    partitions to top                      45.2              49.5             371.1               4.5            9045.2              49.5            9449.2               4.6
    tiles to condition unit               339.8             208.3             584.2             104.7            9339.8             208.3            9584.2             104.7
    condition unit to tiles               275.6             320.7             533.4             178.8            9275.6             320.7            9533.4             178.8
    inside top                             10.5               4.7             181.3               0.1             442.6              17.7             659.5               0.8
    inside u_tile0                          8.3              10.5             439.7              -0.0            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              20.0             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              14.3             439.7               3.1            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.2             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                      6.6              23.8             384.3               3.8            9006.6              27.0            9384.3               3.8

One endpoint misses, by less than 0.05 ps at FF in the functional mode, inside tile 0: the scan input of
``u_tile0/tbl_fields[45]`` from ``g_lane3.u_lane3.word_buffer[0][0]``, a path of the tile itself that reads 0.0 ps
here (-0.0 ps since pass-6-flat) and that the tile's own sign-off meets (worst hold +1.9 ps at FF, run
release-1.0-tile). Flat timing times the tile's clock tree from the top's clock network; why the path reads
lower there than in the tile's own sign-off was not traced. Fixing it needs more hold margin in the tile's own
repair and a new tile, and so a new top from its floorplan, which this pass did not run. Every other endpoint meets in both modes
and at both corners. The verdicts from the condition unit into the egress queue, -3.3 ps in pass-7-flat, meet at
+4.5 ps with one delay buffer on each verdict output (pass-8 record), and the ingress port paths inside the top,
-1.9 ps, meet at +3.4 ps (``ing_tuser[13]`` to ``u_dispatcher/first_chunk[2]``) with 10 ps less minimum input delay
at ingress in the top's routed repair. The worst hold inside the top is +0.1 ps, between its own registers
(``u_dispatcher/head_q[23]`` to ``head_q[151]/SI``). No part of any split stage exceeds its budget.

Run pass-7-flat, ``make flat-timing`` with four threads, read the sign-off outputs of runs release-1.0-tile,
pass-6-condition and pass-7-top. The head of its report, ``build/flat_timing/summary.txt``, is copied here unchanged
(ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow          6.6          0.0          0        2.9          0.0          0
    func   fast        182.6          0.0          0       -3.3        -13.1          9
    shift  slow        442.6          0.0          0       18.8          0.0          0
    shift  fast        659.5          0.0          0       -3.3        -10.9          7

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      40.9              22.3             385.6              11.2            5342.4              22.3            5608.6              11.2
    partitions to top                      44.2              32.0             371.2              -3.3            9044.2              32.0            9448.5              -3.3
    tiles to condition unit               339.8             208.3             584.2             104.7            9339.8             208.3            9584.2             104.7
    condition unit to tiles               275.6             320.7             533.4             178.8            9275.6             320.7            9533.4             178.8
    inside top                             10.4               2.9             182.6              -1.9             442.6              18.8             659.5               2.0
    inside u_tile0                          8.3              10.5             439.7              -0.0            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              20.0             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              14.3             439.7               3.1            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.2             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                      6.6              23.8             384.3               3.8            9006.6              27.0            9384.3               3.8

The stage that misses, from the same report:

::

    bus stage slack (ps)                           func slow setup    func slow hold   func fast setup    func fast hold  repeaters
    -------------------------------------------------------------------------------------------------------------------------------
    verdicts, condition unit to egress                       231.6              32.0             560.4              -3.3      68/17
    verdicts, condition unit to egress                     320       268.2     375.2            top         15.6     659.0    311.0    231.6  
    verdicts, condition unit to egress                     320       133.4     239.8            top          6.9     380.2    589.8    560.4  
    verdicts, condition unit to egress                    5970       286.3     375.2            top         15.6     677.1   9292.9   9231.6  
    verdicts, condition unit to egress                    5970       143.0     239.8            top          6.9     389.8   9580.2   9560.4  

Setup meets everywhere: the egress input, -14.2 ps in pass-6-flat, meets since the top's routed repair put useful
skew on the egress queue (pass-7). Hold into the tiles meets at every corner with 40 ps of hold uncertainty on the
tiles' clock pins in that repair (+11.2 ps at FF from the top to the partitions; station 0 to tile 0 was -5.7 ps).
Still FAIL at FF, 9 endpoints: the verdicts from the condition unit into the egress queue by up to 3.3 ps
(``u_condition/u_output.vrd_data[39]`` to ``u_egress/queue_q[2][39]``), where the top's own sign-off reads the
same paths through the condition unit's view and meets them (+0.4 ps is the top's worst hold); and ingress port
paths inside the top by up to 1.9 ps (``ing_tdata[153]`` to ``u_dispatcher/head_q[153]``), read against the flat
port reference that the release run explained. Inside the partitions every endpoint meets (tile 0 -0.0 ps at FF,
as in pass-6). Run pass-7b-flat, on the pass-7b databases, read the same: setup met, hold -3.1 ps at FF on the
same verdict paths and -2.0 ps inside the top.

Run pass-6-flat, ``make flat-timing`` with four threads, read the sign-off outputs of runs release-1.0-tile,
pass-6-condition and pass-6-top. The head of its report, ``build/flat_timing/summary.txt``, is copied here unchanged
(ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow        -14.2       -117.1         20       -2.8         -2.8          1
    func   fast        176.0          0.0          0       -5.7        -94.0         50
    shift  slow        435.3          0.0          0        0.2          0.0          0
    shift  fast        655.9          0.0          0       -5.7        -94.0         49

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      42.7               0.2             387.0              -5.7            5342.1               0.2            5608.4              -5.7
    partitions to top                      43.5              61.8             371.3              14.1            9043.5              61.8            9448.5              14.1
    tiles to condition unit               339.8             208.3             584.1             104.7            9339.8             208.3            9584.1             104.7
    condition unit to tiles               275.6             320.7             533.4             178.8            9275.6             320.7            9533.4             178.8
    inside top                            -14.2              -2.8             176.0               4.6             435.3              26.3             655.9               5.2
    inside u_tile0                          8.3              10.5             439.7              -0.0            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              20.0             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              14.3             439.7               3.1            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.2             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                      6.6              23.8             384.3               3.8            9006.6              27.0            9384.3               3.8

The stages that miss, from the same report:

::

    bus stage slack (ps)                           func slow setup    func slow hold   func fast setup    func fast hold  repeaters
    -------------------------------------------------------------------------------------------------------------------------------
    segment bus, station 0 to tile 0                         573.2               2.0             773.8              -5.7     388/24
    table bus, station 0 to tile 0                           651.3               5.9             814.4              -4.3     159/24

The setup miss inside the top is that of its own sign-off: ``egr_tready`` into the egress queue (-14.2 ps here,
-20.2 ps there; 20 endpoints). The hold miss inside the top at SS is the ingress port path that the release run
explained (``ing_tuser[40]`` to ``u_dispatcher/skid_q[329]``, -2.8 ps), read against the flat port reference. The
table read-back from tile 1, -32.6 ps in pass-5, meets (+43.5 ps from the partitions to the top). The 30 ps of hold
uncertainty on the tiles' clock pins in the top's routed repair (pass-6) took the segment bus into tile 3 from
-10.8 to +6.8 ps at FF, but the segment and table buses from station 0 into tile 0 still miss by 5.7 and 4.3 ps
(``g_hop[0].g_station.u_seg_station/q[45]`` to ``u_tile0/seg_fields[45]``): there the view's capture lies further
ahead of the tile's registers than 20 ps. Inside the partitions every endpoint meets; the condition unit's hold at
FF is +3.8 ps, as in its own sign-off, and tile 0's is -0.0 ps (+0.1 ps in pass-5).

Run pass-5-flat, ``make flat-timing`` with four threads, read the sign-off outputs of runs release-1.0-tile,
pass-5-condition and pass-5-top. The head of its report, ``build/flat_timing/summary.txt``, is copied here unchanged
(ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow       -144.6     -12534.0        219       -9.4        -50.7         12
    func   fast        125.7          0.0          0      -10.8       -135.8         44
    shift  slow        432.5          0.0          0       -9.4        -50.7         12
    shift  fast        650.0          0.0          0      -10.8       -135.8         44

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      21.6              -9.4             390.5             -10.8            5335.1              -9.4            5603.1             -10.8
    partitions to top                     -32.6              63.9             409.7              10.3            8967.4              63.9            9409.7              10.3
    tiles to condition unit               311.9             232.3             565.4             118.6            9311.9             232.3            9565.4             118.6
    condition unit to tiles               305.1             304.3             552.2             168.2            9305.1             304.3            9552.2             168.2
    inside top                           -144.6               8.4             125.7               2.5             432.5              23.7             650.0               5.3
    inside u_tile0                          8.3              10.6             439.7               0.1            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              19.9             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              13.6             439.7               2.6            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.1             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                      9.5              26.1             384.8               7.6            9009.5              37.3            9384.8              11.4
    

The stages that miss, from the same report:

::

    bus stage slack (ps)                           func slow setup    func slow hold   func fast setup    func fast hold  repeaters
    -------------------------------------------------------------------------------------------------------------------------------
    segment bus, station 0 to tile 0                         550.3               7.2             760.8              -3.7     263/23
    segment bus, station 3 to tile 3                         576.9              -9.4             764.1             -10.8     207/20
    table read-back, tile 1 to registers                     -32.6             322.5             409.7             162.1      21/19

Inside the condition unit the flat setup slack is +9.5 ps against -3.7 ps in its own sign-off, whose worst path
starts at a configuration input, which flat timing times from the top's register and not from the unit's input
budget. Inside the top the flat setup miss is that of its own sign-off (the slot
table's match paths, -144.6 ps here, -154.0 ps there). The table read-back from tile 1 now ends at the register
block in the dispatcher's region and misses setup by 32.6 ps, and the segment bus from stations 0 and 3 into tiles 0
and 3 misses hold by up to 10.8 ps at FF. The bus plan's stage table is still that of release 1.0.

Run release-1.0, the flat timing of ``make signoff`` at release 1.0, read the sign-off outputs of runs
release-1.0-tile, -condition and -top (layout at bf69f5c) with four threads. The head of its report,
``build/flat_timing/summary.txt``, is copied here unchanged (ps); the bus plan gives its stage table.

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow        -31.1       -657.7         62      -38.6      -2121.0        211
    func   fast        152.9          0.0          0      -15.2        -15.2          1
    shift  slow        353.0          0.0          0        7.0          0.0          0
    shift  fast        567.2          0.0          0      -15.2        -19.7          4

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                      11.7               7.0             314.3               0.8            5335.4               7.0            5616.4               0.8
    partitions to top                       6.3              62.8             448.7             -15.2            9006.3              62.8            9461.7             -15.2
    tiles to condition unit               283.9             218.6             549.6             119.4            9283.9             218.6            9549.6             119.4
    condition unit to tiles               288.6             274.7             577.9             151.4            9288.6             274.7            9577.9             151.4
    inside top                            -23.2             -38.6             152.9               1.9             353.0              24.6             567.2              -3.1
    inside u_tile0                          8.3              10.7             439.7               0.1            9013.9              26.7            9490.2               6.9
    inside u_tile1                          8.3              19.9             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_tile2                          8.3              10.9             439.7               0.2            9013.9              26.7            9490.2               6.9
    inside u_tile3                          8.3              18.1             439.7               6.4            9013.9              26.7            9490.2               6.9
    inside u_condition                    -21.8              29.1             350.5               5.2            8978.2              37.2            9350.5               5.2

Every bus stage and every path between levels meets setup at both corners. The misses lie inside the top (setup
-23.2 ps, hold -38.6 ps at SS) and inside the condition unit (setup -21.8 ps), and one path from a partition to the
top misses hold by 15.2 ps at FF (the events of tile 3 into station 3). The hold miss inside the top is the top's own
sign-off miss at the ingress ports (``ing_tuser[40]`` to ``u_dispatcher/skid_q[329]``, -8.4 ps) read against the
flat port reference: the register nearest the mean arrival of the whole engine places the input delay at 633.8 ps,
where the top's sign-off, which counts the top's registers only, places it at 663.9 ps, and the 30.1 ps between the
two is the difference between -38.6 and -8.4 ps (``func_slow/paths.txt`` of the release run and the top's sign-off
``hold.rpt`` at SS). Inside the tiles hold is 0.1 to 0.2 ps at FF,
a few ps below the tile's own sign-off (+1.9 ps), as the hold of a block in flat timing is expected to be. In the
budget split of the functional sessions the four stages between two partitions use 127 to 200 ps of the top's 230 ps,
and one part is over its budget: the configuration bus into the condition unit uses 740.4 of its 720 ps inside (stage
slack +11.7 ps).

Run pass-2-flat, ``make flat-timing`` with four threads, read the tile's and the condition unit's sign-off outputs
(netlist and SPEF of runs pass-1-tile, c03f97a, and pass-2-condition, 75ca8a4) and the routed top of e6f0904 with
its flow extraction (``build/top/final.v``, ``build/top/reports/routed.spef``). Its report,
``build/flat_timing_pass2/summary.txt``, is copied here unchanged (ps).

::

    mode   corner  setup WNS    setup TNS setup viol   hold WNS     hold TNS  hold viol
    -----------------------------------------------------------------------------------
    func   slow       -596.0    -161375.1        982     -366.0    -123000.7        926
    func   fast       -212.1     -15876.0        179     -321.7    -130670.7       1186
    shift  slow        368.0          0.0          0     -114.3       -462.2         12
    shift  fast        576.7          0.0          0     -133.9      -4419.5        163

::

    worst slack (ps) by level   func slow setup    func slow hold   func fast setup    func fast hold  shift slow setup   shift slow hold  shift fast setup   shift fast hold
    -------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    top to partitions                    -143.4             -14.4              78.2             -18.4            5433.3             -14.4            5640.1             -18.4
    partitions to top                    -287.4              13.1             255.4             -44.4            8712.6              13.1            9255.4             -44.4
    tiles to condition unit               282.6             210.9             538.5             134.2            9282.6             210.9            9538.5             134.2
    condition unit to tiles               146.9             373.8             523.5             211.0            9146.9             373.8            9523.5             211.0
    inside top                           -548.5            -366.0            -157.9            -321.7             368.0            -114.3             576.7            -133.9
    inside u_tile0                          5.9              30.4             431.5               3.9            9016.8              31.2            9493.1               9.0
    inside u_tile1                          6.1              30.4             431.5               7.4            9016.8              31.2            9493.1               9.0
    inside u_tile2                          6.1              30.4             431.5               7.4            9016.8              31.2            9493.1               9.0
    inside u_tile3                          4.2              30.4             431.5               1.3            9016.8              31.2            9493.1               9.0
    inside u_condition                     -6.8              17.7             305.7               2.1            8993.2              31.5            9305.7               2.7

The bus stage table of the same report is in the bus plan document (Routed slack of the stages).

Inside the partitions the flat slack follows each level's own sign-off: tile setup +4.2 to +6.1 ps against +6.1 ps
alone, condition unit -6.8 ps as signed off. The tile's fast-corner hold reads +1.3 to +7.4 ps flat against -1.2 ps
alone; the difference has not been traced. Every large miss lies in the top's own logic or on its boundary: setup
-596.0 ps from the dispatcher's head register to the slot table's clock-gate enables, and hold -366.0 ps between
slot-table registers whose clocks arrive 0.47 ns apart, after routed clock nets that detour round channel 1 (run
pass-2-top). The top's figures use the flow's extraction, not a sign-off SPEF.

Failure on a bad input
~~~~~~~~~~~~~~~~~~~~~~

The script was run once with every input present except one partition SPEF, which named a file that had not been
extracted. Every session stopped before reading anything, and the wrapper failed::

    flat timing func_slow: ERROR: missing input build/flat_timing/standin/condition/parasitics.spef
    ...
    func slow: did not complete
    ...
    flat timing: FAIL

It exits with status 1 (each session with status 2). Two further bad inputs were given to single sessions on the
stand-in inputs below, and both stopped with status 2. With the condition unit's SPEF given as the tile's, the
reading at ``u_tile0`` stopped on the first of 138,651 SPEF warnings (``Warning 1648: ... instance ... not found``).
With the condition unit's netlist given as the tile's, the link stopped on ``Warning 199: ... module pse_tile not
found for instance u_tile0``. A run with none of the sign-off folders present (``make flat-timing`` before any
sign-off run) stops at the first missing netlist, ``build/signoff/tile/layout/final.v``.

The budget split was given two bad inputs on stand-in inputs: the partitions of the budget split run below, with the
top's globally routed database and its estimated parasitics. A copy of the checkout whose ``tile_func.sdc`` had lost the
output delay of its bus ports stopped the session with status 2 once the annotation was checked::

    flat timing func_slow: ERROR: tile_func.sdc gives port cfg_idle no output delay

The summary, run on a merged result in which the capture part of one stage had been blanked, failed with status 1::

    flat timing: ERROR: budget split of func slow 'events, tile 1 to condition unit': capture_used_ps is ''

Stand-in run
~~~~~~~~~~~~

One stand-in run of all four sessions shows that the script runs end to end on routed and placed inputs. Its
inputs were these, all from the flow on the working tree after commit 4dd2fe0.

.. list-table:: Stand-in inputs
   :header-rows: 1
   :widths: 15 40 45

   * - Level
     - Netlist
     - Parasitics
   * - tile
     - ``build/tile/final.v``, routed
     - extracted from ``build/tile/final.odb`` with ``scripts/flat_timing.sh extract``
   * - condition unit
     - written from ``build/condition/stages/4_1_cts.odb`` (clock tree built, not routed)
     - ``estimate_parasitics -placement`` on the same database
   * - top
     - written from ``build/top/stages/3_detail.odb`` (placed, no clock tree, the earlier 200.016-um floorplan)
     - ``estimate_parasitics -placement`` on the same database

Every session read its inputs cleanly and annotated every loaded driver (2,420 drivers without a load and one tie
cell left out). The run took 13.6 minutes with four threads.

.. list-table:: Stand-in result (ps), not a design result
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Violating
     - Hold WNS
     - Hold TNS
     - Violating
   * - func
     - slow
     - -3,642.0
     - -17,764,074
     - 21,793
     - -4,138.7
     - -27,717,257
     - 25,737
   * - func
     - fast
     - -2,577.0
     - -5,564,764
     - 13,143
     - -3,515.3
     - -20,065,049
     - 26,747
   * - shift
     - slow
     - -207.4
     - -6,361
     - 35
     - -4,138.7
     - -6,193,447
     - 4,950
   * - shift
     - fast
     - 441.5
     - 0
     - 0
     - -3,515.3
     - -5,091,009
     - 5,282

These figures describe the stand-in top's clock, not the design. The top had no clock tree, so its ``clk`` port
drove 1.3 to 1.6 pF, with 5.5 to 6.7 ns of slew, to every top flop and every partition's clock pin. The port's own
delay was 1.96 ns early and 2.64 ns late, and a hold path between two registers of tile 1 missed by 832 ps::

    1335.3 5495.9 1964.8 1964.8 ^ clk (in)
    ...
    1624.2 6682.9 2643.1 2643.1 ^ clk (in)
    ...
                     -832.0   slack (VIOLATED)

OpenSTA gives no reconvergence credit at the port itself, so the 5% derates on that port delay count in full. With a
built tree the port drives one buffer and this term is small. The run stands only as a test of the script.

Stand-in run of the budget split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget split was run end to end once, through ``scripts/flat_timing.sh`` with four threads, on inputs that are not
those of a release run. The tile and the condition unit were their sign-off outputs in ``build/signoff`` (netlist and
SPEF), from databases routed on the earlier partition budgets. The top was the routed database
``build/top/stages/5_2_route.odb`` of run pass-4a-top (hub candidate a), with 381 router violations left and no ECO or final
stage, its netlist written from that database and its parasitics extracted with ``scripts/flat_timing.sh extract``.
Every session read its inputs cleanly and split the worst setup path of 41 stages in each functional session and 37
in each shift session, where the word credits of the four tiles have no path. The run took 7.6 minutes. Its figures
describe those inputs and not the design, so they are not given here. The release run's summary gives the split of
the design.


Limitations
-----------

* The mean clock arrival that places the port budgets counts every register of the flat design, the memories'
  clock pins included. The sign-off run of a level counts only that level's registers, so the budgets of the two
  differ. At the top's ports the flat reference came 30.1 ps ahead of the top's own in the release run, which moves
  every port path's setup and hold slack by that amount.
* ASAP7 has one extraction rule set, so both corners use the same parasitics.
* The memories have a typical view only, so every figure on a path through a memory is an estimate.
* Repeaters are counted from the top's routed netlist along the worst path to each endpoint of a stage, so a
  repeater that lies only on a better path to the same endpoint is not counted.
