Floorplan
=========

The engine is a top of about 511 x 238 um whose long south edge abuts the
fabric router. A strip 37.8 um deep along that edge holds the top's own logic
and the query bank. North of it the five partitions stand in one row, all with
the same height of 196.02 um::

    u_tile0 (R0) | u_tile1 (R0) | u_selector (R0) | u_tile2 (MY) | u_tile3 (MY)

Tiles are drawn as ``u_tile0`` sees them, with the inner edge (the fetch port)
to the east. Mirroring ``u_tile2`` and ``u_tile3`` turns their inner edges to
the west, so every tile faces the selector.

Outlines
--------

Each partition's core is sized from its own synthesized area, so that standard
cells and macros fill the planned share of the core at the floorplan, before
scan, taps and repair. The height is fixed at 722 rows (194.94 um) so that the
partitions line up in the top's row, and only the width follows the area. The
core is rounded up to whole sites and the die adds 0.54 um on every side.

============  ===========  ===========  ============  ====================  ====================
level         cells        macros       planned       core                  die
============  ===========  ===========  ============  ====================  ====================
tile          2,310 um2    8,076 um2    54%           98.71 x 194.94 um     99.79 x 196.02 um
selector      4,141 um2    1,873 um2    52%           59.35 x 194.94 um     60.43 x 196.02 um
============  ===========  ===========  ============  ====================  ====================

For the tile the core width is (2,310 + 8,076) / (0.54 x 194.94) = 98.66 um,
rounded up to 98.71 um. For the selector it is (4,141 + 1,873) / (0.52 x 194.94)
= 59.32 um, rounded up to 59.35 um. These outlines were fixed at RTL freeze,
and each level's floorplan settings carry them as figures. The floorplan stage
writes the utilization that the frozen netlist gives on them to its area
report. The selector's cells came out at 4,141 um2 against the 2,600 um2 that the
specification estimated, so the selector is about 15 um wider than planned.

The top is as wide as its row. Its outline is fixed in the same way, and the
floorplan stage stops if the partitions' abstracts no longer fit it. With the
outlines above it is built as follows.

==================  ==========================================  ==========
part                derivation                                  um
==================  ==========================================  ==========
row                 5.4 + 4 x 99.79 + 60.43 + 4 x 9.72 + 5.4    509.27
core width          row, rounded up to whole sites (0.054 um)   509.27
die width           core + 2 x 0.54                             510.35
strip               140 rows of 0.27 um, from the die edge      37.80
die height          37.80 + 196.02 + 4.32                       238.14
core height         die - 2 x 0.54                              237.06
==================  ==========================================  ==========

The top's die is therefore 510.35 x 238.14 um and its core 509.27 x 237.06 um,
about 34 um wider than the specification's 476 um because of the wider
selector. The channels come out between 9.71 and 9.74 um, because each
partition origin is rounded to the 0.048 um track grid.

Tile
----

The four candidate SRAMs (256x128) stand in two columns of two along the north
edge. Their pins face the array channel between the columns, and since the pins
of every SRAM are on the west edge of its LEF, the west column is mirrored (MY).
The three distance SRAMs (256x64) and the norm SRAM (256x32) form a third column
at the east edge. Their pins face west, into a second channel that holds the
distance unit, the row store and the fetch registers. Of the width left between
the columns, 60% goes to the array channel and 40% to the second channel.

A strip of 2.7 um at each side edge is kept free of macros. It is too narrow for
rows and lets the side pins climb to M6 over the outer columns. The south 27 um
of the tile has full rows for the load and broadcast input registers.

Selector
--------

The eight list register files (64x64) stand in two columns of four along the
north edge, pins facing the merge logic between the columns, the west column
mirrored. The fetch, read-out and egress logic fill the south 83 um, next to the
row-bus entries and the south pins.

Top
---

The tiles, the selector and the mirrored tiles are placed left to right with
channels of 9.72 um. Their origins are on the 0.048 um grid of the M4 and M5
tracks. The query bank (128x64, 8.36 x 33.6 um) stands upright and mirrored
(MY) in the strip under the east end of ``u_tile0``, at x = 91.84 um and
y = 2.16 um, between tile 0's south pins and tile 1's, its pins facing east
towards ingress and the sequencer. Only tile 0's load and broadcast buses
cross it. In run 06 it stood under the east end of ``u_tile1``, between the
ingress cluster and the sequencer, where about 600 nets crossed its width and
global routing overflowed.

The load and broadcast stations of tile t (``u_load_station<t>``,
``u_bcast_station<t>``) are registered right under that tile's south pins. The
floorplan sets each of their 235 flops in one of 15 rows below the partitions'
keep-out, at the x of the tile pin that it drives, and holds them (FIRM) through
global placement. They are released for legalization, so the broadcast and
load buses are carried across the strip by the top and enter each tile from a
register less than 7 um away. A fence would be the usual way to do this, but
the global placer counts every partition against a fence's free area and
diverges (GPL-0304). The tie cells of the outer tiles' unused feedthrough
inputs are split by ``repair_tie_fanout`` before repair, so that one cell does
not drive 400 inputs across the die. That command still gives each partition
one tie cell for all its tied pins, which lie on both side edges of an outer
tile, so before global routing every tied partition pin more than 10 um from
its tie cell gets a cell of its own just outside the partition.

Keep-outs and taps
------------------

Every macro, and at the top every partition, has a keep-out ring of 2.16 um:
the rows are cut back by that much and a placement blockage covers the ring, so
that no cell blocks a macro pin even before legalization. Taps and end caps are
``TAPCELL_ASAP7_75t_L`` at 25 um, below the kit's limit of 30 um, and every row
beside a macro ends in an end cap.

Pins
----

Pins are placed by script on tracks, on M4 at the side edges and on M5 at the
south edge.

* Tile south edge: clock, reset, scan, load bus and broadcast, under the array
  channel, with the clock between the load and broadcast groups.
* Tile inner edge: the own fetch (``req_*``, ``row_*``) from 58 um upwards and
  the feedthroughs that leave towards the selector (``ft_req_in_*``,
  ``ft_row_out_*``) from 102 um upwards, one pin every 0.144 um.
* Tile outer edge: the feedthroughs towards the far tile (``ft_req_out_*``,
  ``ft_row_in_*``) from 58 um upwards.
* Selector west and east edges: ``req<t>``/``row<t>`` of the near tile from
  58 um and of the far tile from 102 um upwards, tiles 0 and 1 on the west
  edge and tiles 2 and 3 on the east edge.
* Selector south edge: sequencer ports west of the clock and egress east of it.

Each bus is listed from bit 0 upwards at the same heights on both sides of a
channel, so the buses between neighbours run straight across. The outer
feedthroughs of a near tile meet the own fetch pins of its far tile, and the
inner feedthroughs of a near tile meet the far tile's pins on the selector.

The top's pins are all on the south edge, in the fabric router's order: scan at
both ends, ingress on the west half, clock and reset at the centre, and egress
east of the centre under the selector. The table below is generated from the
list that the pin script reads (``make pin-table``).

.. pin order begin

===========  ======  ========  =======  ==============================================================================================================
group        anchor  offset    pitch    pins, west to east
===========  ======  ========  =======  ==============================================================================================================
scan_west    west    2 um      0.24 um  ``scan_en`` ``scan_in[0:3]`` ``scan_out[0:3]`` ``scan_in[8]`` ``scan_out[8]`` ``scan_in[10]`` ``scan_out[10]``
ingress      centre  -104 um   0.24 um  ``in_valid`` ``in_ready`` ``in_last`` ``in_data[0:255]``
clock_reset  centre  -0.48 um  0.96 um  ``clk`` ``rst_n``
egress       centre  4 um      0.24 um  ``out_valid`` ``out_ready`` ``out_last`` ``out_data[0:127]``
scan_east    east    2 um      0.24 um  ``scan_in[4:7]`` ``scan_out[4:7]`` ``scan_in[9]`` ``scan_out[9]`` ``scan_in[11]`` ``scan_out[11]``
===========  ======  ========  =======  ==============================================================================================================

.. pin order end

A group's first pin is set on the first M5 track at or east of its anchor plus
the offset, and each further pin one pitch east of the last. Buses run from
bit 0 in the west. The pins are placed in the pin stage and never move after
it, so the routed top has them where the placed top has them. The pin order
check measured the following spans from the west die edge, alike on the placed
top of the flow of commit ``533e588`` (``make place-top``) and on a routed top
of a later build.

===========  ====  =============  ============
group        pins  first pin      last pin
===========  ====  =============  ============
scan_west    13    2.028 um       4.908 um
ingress      259   151.212 um     213.132 um
clock_reset  2     254.700 um     255.660 um
egress       131   259.212 um     290.412 um
scan_east    12    505.740 um     508.380 um
===========  ====  =============  ============

``make check-pin-order`` reads the routed top (``build/knn_top/6_final.odb``,
or another database given as ``PIN_ORDER_DB``) and fails unless every signal
pin is listed above, stands on the south edge and follows the listed order
from west to east, and each group starts within one track of its offset at
its own pitch. ``make check-pin-order-fails`` runs it on a copy of that
database with ``out_valid`` and ``out_ready`` swapped, and passes only if the
check fails.

Power grid
----------

The drop limits are the specification's 3% split between the levels: 0.75%
(5.25 mV at 0.7 V) inside each partition and 2.25% (15.75 mV) at the top. The
analysis feeds a partition over all its M6 pins and the top at the bump
points, and it uses the kit's sheet resistances (M1 1.27, M2 0.83, M4 0.49,
M5 0.46, M6 0.38, M7 to M9 0.40 ohm/sq) and cut resistances (V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm per cut).

=====  ============================  ============  ===========  ================
level  layer                         width (um)    pitch (um)   share of layer
=====  ============================  ============  ===========  ================
all    M1, M2 rails                  0.018         0.54         cell rails
all    M5 straps                     0.12          2.7          8.9%
sel.   M5 over the register files    0.12          1.08         22% over them
all    M6 straps (partition pins)    0.288         5.4          10.7%
top    M7 straps                     0.544         9.97         10.9%
top    M8 straps                     2.0           10           40%
top    M9 straps (bump layer)        2.0           12.5         32%
=====  ============================  ============  ===========  ================

Widths and pitches are per rail, and the share counts both rails. Signals
route up to M6 in the partitions and up to M7 at the top, so only M5 to M7
cost routing, and M8 and M9 carry no signals. Every strap crossing of M2 and
M5 has a stacked via (3, 2 and 2 cuts on V2 to V4) in each rail. M6 to M7
uses arrays at a cut pitch of 0.078 um and M8 to M9 at 0.114 um, because the
tool's default arrays break the via spacing rules there.

Partition grid
~~~~~~~~~~~~~~

We traced the drop by setting one layer's resistance to nearly zero at a time.
In the tile the rails held 4.5 of 5.5 mV (placed tile). A rail is fed from
both sides by the M5 straps, so its drop is j r L^2 / 8, with j the current
per um of rail, r = 28 ohm/um for M1 and M2 in parallel, and L the strap
pitch. The array's flop rows draw about 63 uA per um of rail, which gives
6.4 mV at L = 5.4 um and 1.6 mV at 2.7 um, so M5 runs at 2.7 um. The M5
offset puts a pair just inside the row ends beside both register-file columns
of the selector, where a rail would otherwise end up to 2.6 um past its last
strap.

In the selector the drop was at the register files themselves. Each one draws
6.9 mW on the workload, 9.8 mA per rail, over 18 M4 bars. With M5 at 5.4 um
only one strap of each rail crossed a west-column register file, so all its
current went through 18 two-cut V4 arrays and one 0.12 um strap. The trace put
4.2 mV in that M5 strap, 3.7 mV in V4, 3.1 mV in the bars and 1.5 mV in V5
(11.0 mV in all). The register files now get their own M5 straps at 1.08 um,
seven or eight a rail across each, joined to the bars below and to the M6
straps above. That gives each register file about 130 V4 arrays a rail and divides
the strap current by seven, so these terms fall to about 1 mV together.

Top grid
~~~~~~~~

The top draws about 400 mA a rail. VDD has 55 bumps and VSS 40, so a bump
carries 7 mA (VDD) or 10 mA (VSS) on average, and about 20 mA over the
selector, which draws 8 uA/um2 against 3.3 on average. The M8 and M9 straps
act as a sheet of R = 0.40 p / w ohm/sq in their own direction. From a bump
(feed points over 16 um, radius about 4 um) to the edge of its 50 um cell
(equivalent radius 28 um) the drop is I R / (2 pi) (ln(28 / 4) - 0.5), or
0.23 I R. At 1.6 um straps every 25 um, R = 6.3 ohm/sq, which gives 29 mV for
20 mA, close to the 27 and 31 mV that run 07 found at the selector. At 2.0 um,
the layers' maximum, every 10 um on M8 and every 12.5 um on M9, R is 2.0 and
2.5 ohm/sq, 2.2 as a mean, which gives 10 mV.

M7 carries the current between M8 straps down to the partitions' M6 pins. A
segment of one rail between two M8 straps feeds 10 um x 10 um of the selector,
0.8 mA, and drops 0.8 mA x 0.74 ohm/um x 10 um / 8 = 0.7 mV, against 5 mV
with M8 every 25 um. So M7 keeps its width and pitch. Its arrays to M6 (28
cuts, 0.29 ohm) and M8 drop under 0.2 mV.

The analysis feeds each partition's current into the midpoint of each of its
M6 pins. Along a 0.288 um pin that is 1.3 ohm/um, so a pin midpoint 3.8 um
from the nearest M7 strap dropped 11 mV at the selector. The partitions'
centre lines are 109.54 and 89.85 um apart, 11 and 9 times 9.97 um, so M7 runs
at that pitch with an offset that puts a pair within 0.2 um of every centre
line.

The bumps are fixed by the package at a 50 um grid for each rail (VDD from
x = 7.94, y = 25 um, VSS from x = 30.54, y = 50 um). The M9 pairs (VSS 3 um
west of VDD, every 12.5 um) put a strap of the right rail under every bump
column, 0.3 um off its centre line, and ``scripts/bump_sources.py`` stops if a
bump has no strap of its rail under it.

Measured drop
~~~~~~~~~~~~~

The partitions were measured on their routed databases of run 09 with the
sign-off command's IR check (before), and after the new grid was built on the
same database, with the same instance power and the same solver settings
(``analyze_power_grid``, which gave the sign-off figure exactly on the old
grid). The top was measured the same way on a placed top with a one-pass
detailed route, since no routed top existed with the new partitions. Its own
cells there draw about 55 mW against 18 mW routed in run 07, so the figures of
its strip are high, and only the partition nodes compare with run 07.

==========================  ================  ================
node, rail                  old grid (mV)     new grid (mV)
==========================  ================  ================
tile, VDD / VSS             4.61 / 4.34       2.62 / 2.23
selector, VDD / VSS         11.04 / 11.00     3.04 / 3.29
top, partition nodes, VDD   27.2              7.3
top, partition nodes, VSS   32.0              12.9
top, strip cells, VDD       69.8              39.1
top, strip cells, VSS       94.7              45.8
==========================  ================  ================

The partitions now hold 0.43% and 0.47% against 0.75%. Run 10 then routed
both partitions on the new grid, and the sign-off command read 0.37% and
0.32% for the tile and 0.43% and 0.47% for the selector. At the top the
partition nodes hold 1.8% against 2.25%. The strip's own cells remain over the
limit on this database, and must be judged on a routed top.

Clocking
--------

The clock enters at the ``clk`` pin in the middle of the top's south edge
(x = 254.7 um). In run 12 every level's tree was built by the tree builder and
mended afterwards: SRAM clock pins joined to the nearest leaf after the build,
slow nets split, partition clock pins fed from their own buffers with delay
buffers ahead of them, and clock buffers moved to a faster threshold voltage
after routing. The clock report of that run gives the figures below (ps, mean
arrival at the registers, with the spread of the port registers around it).

==============  ==========  ==========  ==================================  ===========================
level           mean at SS  mean at FF  port registers, furthest from mean  registers
==============  ==========  ==========  ==================================  ===========================
knn_tile        296.7       175.2       25.6 (SS), 23.4 (FF)                3,373, of which 640 at ports
knn_selector    266.2       158.6       39.1 (SS), 20.5 (FF)                5,843, of which 905 at ports
knn_top         420.1       255.6       36.8 (SS), 44.0 (FF)                3,493, of which 793 at ports
==============  ==========  ==========  ==================================  ===========================

Run 16 added two more mends to the same tree: the top splits tree nets whose
buffer inputs read over 70 ps at SS on placement wires (one had left a leaf
buffer's input at 216 ps after routing and two ingress registers past the
port skew bound), and every level removes clock buffers left without a load.
Its touch-up swapped no clock buffer. Its figures are in the run's record.

The budgets allow a port register 10 ps from its level's mean (see the
budgets note, Earliest arrival), and sign-off holds the port skew to 5% of the
period (46.9 ps). The plan below is what the next build of the tree follows.
It has not been built yet.

Targets
~~~~~~~

* Every port register of every level within 10 ps of its level's mean arrival,
  at SS and at FF.
* At the top, every partition's mean register arrival (its clock pin arrival
  plus its own mean) and the mean of the top registers that face it within
  10 ps of one common arrival A. With the partitions' means above and the
  trunk below, A is about 440 ps at SS.
* Port skew at the top under 25 ps, against the 46.9 ps bound.
* Clock slew at every register and SRAM clock pin under 45 ps at TT (bound
  60 ps), about 70 ps at SS.
* No clock buffer changed after routing to meet any of these.

Partitions
~~~~~~~~~~

* The port registers (those that the clock report counts as such) are taken
  off the clock net before the tree is built, together with the SRAM clock
  pins as today.
* The rest of the registers get the builder's tree, with BUFx12f buffers and
  clock wires estimated on M5.
* The port registers get a spine of their own along the south edge (and along
  the inner edge for the tile's feedthrough stations): leaves of at most 24
  sinks within 20 um, each driven by a BUFx12f set at the leaf's centre, fed
  by a spine on M5 with a buffer every 60 um.
* The spine's root hangs on the main tree at the node whose arrival, plus the
  spine's own insertion delay, is nearest the level's mean. Delay buffers at
  the root then close the rest, one at a time, with placement parasitics on
  M5, as the top does for its partitions today.
* SRAM clock pins join leaves of the main tree by construction: each SRAM gets
  a leaf buffer at its clock pin before the build, so the builder balances
  that buffer's input like any other sink, and no pin is moved after the build.

Top
~~~

* A trunk runs from the ``clk`` pin north into the strip and then east and
  west along it at mid-depth (y = 19 um), on M6 and M7 with double width and
  spacing, with a BUFx12f every 60 um. It reaches the outer tiles' clock pins
  (up to about 230 um each way) in four stages.
* Each partition has a tap under its clock pin: a BUFx12f at the pin and a
  chain of delay buffers ahead of it, sized so that the tap's arrival plus the
  partition's mean (read from its routed view's latency file) equals A.
* The top's own registers are grouped by the partition that they face
  (stations and the sequencer under each tile, egress and the query bank at
  the centre). Each group is built by the tree builder from a trunk tap of its
  own (clock_tree_synthesis -clk_nets on the tap nets), and a delay chain at
  that tap brings the group's mean to A.

Checks
~~~~~~

The clock report (``make clock-report``) measures the port registers' offset
from the mean at SS and FF at every level, and the top's partition and facing
means against each other. The plan is met when every offset is within 10 ps,
the top's port skew is under 25 ps, and the touch-up stage swaps no clock
buffer.

Trial of a group balance
~~~~~~~~~~~~~~~~~~~~~~~~

Before building the spines, a cheaper form of the partition half of the plan
was tried on the tile of a development build of commit ``38a4806`` (its placed
database, placement parasitics, SS): take the 640 port registers off the
builder's leaves, group them by clock branch and place, give each group a
leaf buffer of its own fed from an ancestor of its old leaf, and move each
group round by round, by one chain stage, one ancestor up or down or one leaf
buffer size, until its mean arrival meets the mean of the other registers
(325.2 ps). The script is ``flow/trials/clock_balance.tcl``; the flow does not
use it.

=====================================  ===================  ===================
set-up                                 24 in 40 um squares  12 in 20 um squares
=====================================  ===================  ===================
groups                                 33                   67
worst group mean from target, round 1  38.1 ps              40.6 ps
worst group mean from target, end      10.5 ps (round 11)   15.2 to 45.7 ps,
                                                            not settled
worst register from target, end        27.5 ps              70.1 ps
=====================================  ===================  ===================

It did no better than the builder's tree, whose port registers were within
25.6 ps of the mean at SS in run 14 (extracted). A chain stage measured 27
to 40 ps, more than twice the window; every move changed the load of feed
nets that other groups shared; and the worst register missed by 27.5 ps where
the worst group mean missed by 10.5 ps, so the spread inside a group of 24 in
40 um was as large as the miss that the step set out to remove. The finding
for the plan: the
groups need a source of their own with equal stages to every leaf (review
cases C2 and C3), not hooks on the builder's tree, and a leaf no larger than
about 12 registers in 20 um. The designed tree has not been built.

Routing layers
--------------

Partitions route signals on M2 to M6, with clocks from M4. The top routes on M2
to M7. The flow reads the top layer of each level from that level's settings,
and the floorplan check holds it there.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the flow's settings
to this plan. It checks the utilization at the floorplan (within one point of
the planned share), the keep-outs, the pin edges, the macro orientation (every
macro upright, with at least 8 um of logic in front of its pins), the pin and
routing layers and the scan chains (two per level, every scan flop on a chain,
followed through any buffer that repair put on a hop). At the top it also
checks:

* five partitions, and a strip 37 to 40 um deep under them,
* channels of at most 12 um between neighbours,
* every pin on the south edge, at or below M7, and routing up to M7,
* the query bank inside the strip, with its pins to the east,
* every station flop of tile t within 10 um of the span of tile t's south
  pins.

``make check-floorplan-<level>`` runs it on a level after placement. CI runs it on
the tile after global placement (``make ci-flow``). ``make
check-floorplan-fails`` runs it on a tile with one SRAM turned away from the
logic and one chain cut, and passes only if the check fails.
