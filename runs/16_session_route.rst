Run 16: the ECO route, one OpenROAD session a route
=====================================================

``make -j2 handoff`` was started on a fresh clone of commit ``d067f8a`` with
an empty build folder, at 8 threads a level. The clone had the locked limits
beside it, so each sign-off run compared them. Against run 14 (``b0304dd``)
the commit changes two stages of the flow:

* The clock tree stage removes every clock buffer that its slow-net split
  left without a load, and any buffer that then feeds nothing.
* The ECO stage is run 15's, which routes only what it touched, with each
  detailed route in an OpenROAD session of its own. The stage's session
  repairs, releases the touched nets, closes the incremental global route
  and writes the database; a route session reads it, routes, and writes
  its own; a route that stops on a pin without an access point (DRT-1231)
  releases that pin's net, writes the database and leaves the next route
  to a new session; a last session reads the routed database, extracts it
  and writes the reports and ``6_4_eco.route``. Setup repair takes no
  delay cell, and electrical repair keeps one slew margin of 30%.

The wire signature that counts rewired nets named each layer by the
session's pointer to it, which differs between sessions, so the first trial
of the split stage (a development build, below) counted every net as
rewired. ``d067f8a`` names the layer; the same files then gave 21,032 of
21,073 untouched nets unchanged.

The run went in two passes:

* Pass 1, commit ``d067f8a``: every level built from the RTL. The tile and
  the selector gave SIGNOFF PASS; the top gave SIGNOFF FAIL on the port
  skew of two ingress registers, and ``make`` returned 2 after 149 minutes
  (the machine also ran the trial below and, for the first hour, a
  development build).
* Pass 2, commit ``40ec85a``, in the same folder: the top's clock tree
  stage gained a step (below). ``make -j3 handoff`` reran the top from its
  clock tree and the sign-off runs of all three levels; the partitions'
  stages had unchanged inputs and were not rerun. It returned 0 after 81
  minutes, with CI running beside it for 17 of them.

Partitions
----------

Both partitions' stages up to the route have the same inputs as in run 15,
except the selector's clock tree, from which six clock split buffers without
a load (``clock_split_0_4``, ``0_6``, ``1_1``, ``1_3``, ``1_4``, ``1_5``) are now
removed. The tile's tree has none.

====================================  ================  ================
figure                                tile              selector
====================================  ================  ================
cells new, moved or resized           73                67
nets released                         142               135
route sessions                        1                 2
pins without access point             0                 1 (``net3817``)
nets whose wires changed              183               208
ECO detailed route                    14.3 min          19.7 min
router violations after the route     0                 0
SS WNS / FF hold before the ECO (ps)  +17.4 / +3.8      -14.7 / +6.9
before the route (ps)                 +17.4 / +10.1     +11.6 / +10.0
after the route (ps)                  +17.2 / +9.8      +11.6 / +3.5
worst slew after the route            223.8 ps          246.7 ps
largest slew growth, kept nets        6.5%              28.5%
                                      (142.2 to 151.4)  (91.0 to 116.9)
after the touch-up (ps)               +17.2 / +10.1     +11.6 / +10.0
====================================  ================  ================

"Before the route" is timed with the released nets on their global routes;
"after" is extracted. The selector's first route session stopped on
DRT-1231 at ``net3817``, released it and wrote its database; the second
session routed the level to 0 violations. That is the case that run 15's
top could not get past in one session.

Top, pass 1
-----------

================================================  ==============
top, SS WNS / FF hold (ps)                        pass 1
================================================  ==============
global route                                      -0.2 / +10.0
routed, before the ECO                            -10.7 / +2.0
before the ECO's route (released nets on global)  +7.1 / +10.0
after the ECO's route, extracted                  +4.8 / -3.8
after the touch-up                                +5.4 / +10.0
================================================  ==============

The ECO released 500 nets, routed them in one session to 0 violations in
12.8 minutes, and 536 nets' wires changed. Sign-off then failed one check,
``clocks``: the port skew at SS was 48.4 ps against the bound of 46.9 ps
(5% of the period), with ``u_ingress/_13625_`` clocked at 470.1 ps against
the mean of 421.7 ps, 2 of 794 port registers over (47.6 ps at TT, 48.0 ps
at FF). Every other check passed, setup +5.4 ps and hold +10.0 ps. The
touch-up had picked 8 leaf buffers in its first round and one parent in its
second to move to a faster threshold voltage, and kept 5 of those swaps; the
leaf buffer of the two registers, ``clkbuf_leaf_102_clk``, was still LVT in
the touched-up database, and the two registers stayed over the bound.

The clock path showed the cause: the input of that leaf buffer,
``clkbuf_leaf_102_clk``, read 216 ps of slew at SS and arrived 69 ps after
its driver's output. Its net, ``clknet_4_8_0_clk``, runs from
``clkbuf_4_8_0_clk`` at x = 284.7 um to leaf buffers as far as x = 194.4 um,
18 of them, and the tree builder had left it so; the flow's slow-net split
looked only at register and SRAM clock pins. On placement wires the same
input read 200.3 ps, and 18 tree nets of the top had a tree-buffer input
over 60 ps.

Commit ``40ec85a`` splits such nets at the top before the partitions' taps
and the register tree's delay are matched: where a tree buffer's input on
the register tree reads over 70 ps at SS on placement wires, the tree
buffers beyond half the farthest one's distance from the driver move to a
new BUFx12 at their centre, driven from the driver's input. The top's step
is in ``flow/knn_top/cts.tcl``, so the partitions were not affected.

Top, pass 2
-----------

Eight tree nets were split (worst tree-buffer input 71.4 to 200.3 ps), and
the clean-up removed four buffers left without a load, two of them the
builder's own (``clkbuf_4_0_0_clk`` and ``clkbuf_4_4_0_clk``, whose every
sink had moved) and two slow-net split buffers.

================================================  ==============  ==============
top, SS WNS / FF hold (ps)                        pass 1          pass 2
================================================  ==============  ==============
clock tree                                                        +18.2 / +10.0
global route                                      -0.2 / +10.0    +17.1 / +8.8
routed, before the ECO                            -10.7 / +2.0    +3.1 / +3.0
before the ECO's route (released nets on global)  +7.1 / +10.0    +19.0 / +10.0
after the ECO's route, extracted                  +4.8 / -3.8     +17.3 / +9.0
after the touch-up                                +5.4 / +10.0    +17.3 / +10.1
================================================  ==============  ==============

The ECO's repair found 177 slew violations and inserted 207 buffers in 177
nets, and 53 hold buffers; it released 483 nets, routed them in one session
to 0 violations in 13.1 minutes, and 520 nets' wires changed. The touch-up
found no port register past the skew bound less 5 ps and swapped no clock
buffer, and no driver within 10 ps of the slew limit.

Verdicts
--------

Pass 2's ``make -j3 handoff`` ran the sign-off command on every level, the
project's own checks and the hand-off views. The locked limits were
compared at every level (check ``lock``, 2 of 2 items).

========================  ==============  ==============  ==============
figure                    tile            selector        top
========================  ==============  ==============  ==============
sign-off verdict          PASS            PASS            PASS
setup at SS, func (ps)    +17.6           +11.6           +19.0
  (run 14)                +14.1           +7.5            +9.8
hold at FF (ps)           +10.1           +10.0           +10.1
  (run 14)                +10.0           +5.6            +10.0
port skew at SS (ps)      27.5            37.0            37.5 (bound 46.9)
clock-pin slew at TT      50.8 ps         59.1 ps         48.9 ps
worst data slew at SS     223.8 ps        237.0 ps        304.6 ps
placed cells              20,307          34,811          15,722
static IR drop            0.37%           0.47%           1.83%
router violations         0               0               0
mutants, all / control    27/30, 19/20    29/30, 17/20    29/30, 20/20
========================  ==============  ==============  ==============

Every own check that ``make signoff`` runs passed: pin order (417 pins),
clock report, flat timing, bus plan (latencies as specified, reset wires 4.8
to 6.3 um, longest scan segment 78.2 um), plan checks (utilization 54.00%
and 51.98% at the floorplan, SLVT 0.6%, 0.8% and 0.8%), scan shift on the
routed netlists (all 12 chains), latency on the routed netlists (equal to
the RTL's) and the partition-input probe (2,594 pins, worst 201.4 ps, least
margin 90.9 ps). Flat timing across the levels: func +13.8 ps setup at SS
and +10.0 ps hold at FF, shift +10.0 ps hold at FF (run 14: +7.5, +4.4 and
+4.4). It counted 1,948 drivers without a load (run 14: 1,956), eight
fewer for the six selector and two top split buffers that the clock tree
stage now removes.

Clock arrival
-------------

From ``make clock-report`` (extracted, ps; offset of the furthest port
register from the mean of all registers):

==============  ============  ============  ==========================
level           SS            FF            run 14, SS / FF
==============  ============  ============  ==========================
tile            25.1          24.7          25.6 / 23.4
selector        35.4          19.7          39.1 / 20.5
top             37.4          31.2          36.8 / 44.0 (run 12)
==============  ============  ============  ==========================

At the top, each partition's registers (clock pin plus its own port mean)
against the mean of the top registers that face it, SS / FF: tile 0
+4.2 / +8.3, tile 1 +26.9 / +20.3, tile 2 +24.1 / +13.2, tile 3
+12.8 / +16.1, selector +20.7 / +2.4 (run 14, tile 0: 29.4 at SS, 25.9 at
FF, the other way). The partitions' own figures equal pass 1's, since their
stages were not rerun. None of it is within the 10 ps that the budgets
allow; the row ``top_clock_balance`` stays open with these figures.

Slew margin
-----------

The margin of 30% was set in run 12, when the ECO laid every wire again and
a long load-bus net at the top gained 42% of slew with its length unchanged.
With only the touched nets rerouted, the largest growth on a kept net over
100 ps was 6.5% on the tile (142.2 to 151.4 ps), 28.5% on the selector
(91.0 to 116.9 ps) and 83.3% on the top of pass 2
(``u_load_station3/_405_/D``, 118.8 to 217.8 ps); the first top read 57.3%
(88.3 to 138.9 ps) and the development top 86.7% (67.3 to 125.7 ps). Those
pins' nets kept their wires; why their slew grew (a changed neighbour, a
resized driver) was not read. Every one ends below 220 ps, under the 320 ps limit,
and the worst slew after each level's route was 223.8, 246.7 and 304.6 ps
(pass 2's top). The top's worst, on ``u_load_station2/_419_/SI``, is on a
net that kept its wires (the worst on a released net was 241.0 ps), and it
leaves 15.4 ps under the limit. The record gives the largest growth ratio
only, not the growth of the pins nearest the limit, so it does not support
a smaller single margin either; the flow keeps 30% at every level.

Development build
-----------------

Before the clean run, the stage was tried on the routed databases of a
development build of ``38a4806`` (run 14's flow), in a scratch folder:

* Tile: one route session, 0 violations, 183 nets rewired, the same
  figures as the clean run's tile.
* Top: the first route session stopped on DRT-1231 at
  ``u_load_station2/_283_/SE``; the second session started from 0
  violations and ended with 0 (493 nets released, 544 rewired, 17.1 min for
  the two routes at 8 threads). Extracted, the top read -7.7 ps at SS and
  -5.3 ps hold at FF before touch-up. The touch-up and sign-off were not run
  on it.

Outcome
-------

* The ECO routes only what it touched on every level, with no whole-level
  route: 183, 208 and 520 nets' wires changed on the tile, the selector and
  the top, out of about 21,000, 39,000 and 17,000. The selector's DRT-1231
  stop was retried in a new session and routed clean, as was the
  development top's.
* The flow of ``40ec85a`` signs off every level with more setup slack than
  run 14 (+17.6, +11.6 and +19.0 ps) and the selector's hold at +10.0 ps
  (+5.6 in run 14); flat timing gained 6.3 ps of setup and 5.6 ps of hold.
* The run is not one uninterrupted build of one commit: the top was rebuilt
  from its clock tree on a second commit after the first failed sign-off.
  Both commits' partitions are the same.
* Still open: the designed clock tree. Port registers sit up to 37.4 ps from
  their level's mean, against the 10 ps of the budgets, and the top's split
  of slow tree nets is one more mend to the builder's tree, not the plan's
  trunk and taps.
