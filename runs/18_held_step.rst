Run 18: the held step starts at the release, built from a clean clone
=====================================================================

The selector change of run 17 left one case of the cause that it mended. A
block's second step writes the half that holds the previous block's unread
final list, so it could not be issued until the read-out released that half,
and it then started 9 cycles after its issue. Its fetch round trip ran after
the wait instead of during it, and every block where the read-out holds back
the next one took 9 cycles more than before ``1f627a1``. The same change had
left ``slot_select`` four bits wide at every COLUMNS, so at COLUMNS 2 the gate
on bit 3 drove nothing.

Test first
----------

``875978b`` added a phase to ``second_cloud``: a new load of 1,024 points,
then six blocks at N 64, K 32, D 64 and six at N 1,024, K 32, D 40, with
``out_ready`` high. Their steady block times must not exceed what the RTL
before ``1f627a1`` met. On the RTL of ``1f627a1`` it failed::

    FIGURE block_cycles_n64_d64 644
    ERROR at cycle 90267: block time 644 cycles exceeds the held-back limit of 635 at N 64, K 32, D 64
    FIGURE block_cycles_n1024_d40 5444
    ERROR at cycle 90267: block time 5444 cycles exceeds the held-back limit of 5435 at N 1024, K 32, D 40

``b556381`` gave the limits for each COLUMNS (1,024 and 10,240 at 1, 635 and
5,435 at 2, 575 and 4,095 at 3, measured on the RTL of ``1f627a1^``), and
``60541c7`` raised the bench watchdog at COLUMNS 1, where the longer run
needs 161,645 cycles.

``scripts/unloaded_drivers.py`` without the ``slot_select`` kind stopped on
run 17's flat-timing list::

    u_selector/u_control\/_760_/Y (AND2x2_ASAP7_75t_L, net u_selector/slot_select[3]) fits 0 kinds
    1 drivers of no single known kind

Fix
---

``2880b48`` (RTL). ``knn_sel_control`` issues a step whose half is reserved
as soon as the previous step's length has passed, and marks it held. Its rows
land during the read-out, in slot groups that the previous step has already
emptied. Its start waits while the half is reserved, so it starts in the cycle
after the release, or 9 cycles after its issue if that is later. No step is
issued behind a held one, and ``gap_q`` pauses while the held start waits, so
the next step still starts 4 x COLUMNS + K cycles after it. A held last step
reserves its half when it starts. ``slot_select`` is ``SLOT_BITS`` =
clog2(4 x COLUMNS) wide.

==============================  =======  ===========  ===========
cycles a block                  COLUMNS  ``1f627a1``  ``2880b48``
==============================  =======  ===========  ===========
N 64, K 32, D 64                2        644          635
N 1,024, K 32, D 40             2        5,444        5,435
N 64, K 32, D 8                 2        644          635
N 32, K 32, D 64                2        484          475
N 16, K 16, D 16                2        212          203
N 256, K 1, D 8                 2        379          371
N 64, K 32, D 8                 1        904          895
N 16, K 16, D 16                1        248          239
N 64, K 32, D 64                3        584          575
N 1,024, K 32, D 40             3        4,104        4,095
N 112, K 32, D 64               3        760          751
==============================  =======  ===========  ===========

The figures at COLUMNS 2 other than the bench's are bench probes, and those
at COLUMNS 1 and 3 come from scratch copies of the RTL. None of these is
committed. The pace stays at 9.00 cycles a pass at COLUMNS 2, 8.00 at 1 and
13.00 at 3, and ``workload`` and ``falling`` stay at 8,192 cycles a block.

The build
---------

A fresh clone of ``60541c7`` with an empty build folder ran ``make -j2
handoff`` at 8 threads a level. Nothing was taken from an earlier build.

====================================  ================  ================  ================
figure                                tile              selector          top
====================================  ================  ================  ================
cells after synthesis                 16,333            32,213            13,059
utilization at the floorplan          54.0%             52.6%             76.4%
global route overflow                 0                 0                 0
SS WNS / FF hold at global route      +10.1 / +10.0     +10.6 / +10.0     +27.6 / +10.0
routed, before the ECO (ps)           -0.8 / +0.4       +10.9 / +5.9      +24.1 / +1.3
cells new, moved or resized           92                79                306
nets released                         181               157               571
route sessions                        2                 2                 1
ECO detailed route                    24.2 min          36.0 min          18.1 min
router violations after the route     0                 0                 0
after the route (ps)                  +14.3 / +8.2      +5.9 / +9.6       +62.2 / +9.9
largest slew growth, kept nets        11.9%             11.1%             84.0%
                                      (149.0 to 166.7)  (137.1 to 152.3)  (111.1 to 204.4)
after the touch-up (ps)               +14.3 / +10.0     +5.9 / +10.0      +62.2 / +10.0
====================================  ================  ================  ================

Both partitions' first route session stopped on a pin without an access
point (DRT-1231), released that pin's net and routed clean in the second.
The touch-up moved 3, 6 and 1 cells to another Vt for hold, and swapped no
clock buffer. The flow's own figures are at SS and FF with its parasitics;
the sign-off figures below are the command's.

The tile's RTL and flow are those of run 17, but its clock tree came out
different: the tree stage's log gives another fanout distribution, five more
cells and nets, and 1,995 hold endpoints to repair against 1,990. Run 17's
tile had been built in a development folder at other paths, so the stage
stamps differ, and we did not find which input of the tree builder changed.
The routed tile missed setup by 0.8 ps before the ECO, where run 17's held
+17.4 ps, and the ECO mended it.

Sign-off
--------

The first pass failed the record check on all three levels, and on nothing
else: the bench's new figures (``bench_block_cycles_n64_d64``,
``bench_block_cycles_n1024_d40``, and 371 cycles at N 256 against 379
recorded) were not in ``signoff.csv``. ``signoff run --only bench --record``
wrote them (``2edda07``), the clone was moved to that commit, which changes
only that file and documents, and the partitions' sign-off was run again
with ``make signoff-tile signoff-selector`` while the top was still being
routed. The top's sign-off ran once, after that.

===============================================  ============  ============  ============
figure                                           tile          selector      top
===============================================  ============  ============  ============
verdict                                          PASS          PASS          PASS
setup at SS, func (ps)                           +12.1         +5.9          +62.2
hold at FF (ps)                                  +10.0         +9.7          +10.0
setup at SS, shift (ps)                          +2,104.6      +1,655.9      +3,595.6
static IR drop                                   0.37%         0.47%         1.83%
port skew at SS (ps, bound 46.9)                 24.7          21.9          30.9
clock-pin slew at TT (ps)                        52.6          52.9          49.1
placed cells                                     20,338        35,619        15,669
cell area (um2)                                  3,007.5       5,119.1       2,405.2
mutants caught, all / control                    27/30, 19/20  28/30, 18/20  29/30, 19/20
===============================================  ============  ============  ============

The top's first sign-off run failed the record check once more, and on
nothing else: its setup slack at SS, 62.2 ps, was recorded as 13.5 ps (run
12's), beyond the check's tolerance of 18.8 ps. ``signoff run
signoff/knn_top.toml --record`` on the same build then gave SIGNOFF PASS and
wrote the top's rows of ``signoff.csv``. The tile's and the selector's rows
other than the bench's are still older runs' and stay within the check's
tolerance.

Against run 17 the selector lost 202 placed cells and 18 um2 of cell area,
and its setup slack fell from +11.9 to +5.9 ps. The top gained 53.6 ps of
setup (+62.2 against +8.6) and 12.3 ps of port skew margin (30.9 ps against
43.2), on a new tree. The selector's equivalence check notes that 3 of its
19,790 compare points rest on 20,000 random cycles.

Own checks
----------

* Flat timing, each mode read from a clean constraint state: func +5.9 ps
  setup at SS and +9.6 ps hold at FF, shift +2,200.4 ps setup at SS and
  +9.6 ps hold at FF, 0 unannotated nets, 1,952 unloaded drivers.
* ``make unloaded-drivers``, which ``make signoff`` did not run until the
  commit after this record and which was run by hand on this build, names all
  1,952 without the ``slot_select`` kind: 1,516 clock tree dummy loads, 272 SRAM read bits above the data, 152
  array edge inverters, 8 sort key bits and 4 ``row_valid_q`` inverters.
* Partition inputs: 2,594 pins, worst 180.8 ps, least margin 138.2 ps.
* Bus plan: 20 buses, latencies as specified, reset wires 4.8 to 6.3 um,
  longest scan segment 78.2 um. Pin order: 417 pins in order. Plan checks:
  utilization 54.00% and 52.59% at the floorplan, SLVT 0.6%, 0.5% and 0.9%.
* Scan shift on the routed netlists: all 12 chains pass (the selector's
  chains now hold 3,049 flops each). Latency bench on the routed netlists:
  the RTL's figures.
* Clock report: port registers up to 24.7, 21.9 and 30.9 ps from their
  level's mean at SS (24.8, 17.3 and 27.8 at FF); the top's registers facing
  tile 1 sit 30.2 ps from its registers at SS and 21.9 ps at FF. The row
  ``top_clock_balance`` stays open with these figures.
* ``flat-timing-fails``, ``clock-report-fails``, ``bus-plan-fails``,
  ``check-pin-order-fails``, ``latency-netlist-fails``,
  ``partition-pins-fails`` and ``unloaded-drivers-fails`` failed their
  broken inputs on this build, as they must.
* CI (``.ci/run``) on a clean clone of ``8e7f99f`` with an empty HOME passed
  its 16 checks in 24.1 minutes, beside the top's back end.

What stays open
---------------

* The read-out hold-back (row ``interface_block_time``) is back at the
  figures met before ``1f627a1``: 635 cycles against 512 at N 64, K 32,
  D 64, 5,435 against 5,120 at N 1,024, K 32, D 40, and 371 against 288 at
  N 256, K 1, D 8. At COLUMNS 3 ``second_cloud`` still fails its N 112
  check with 751 cycles against 640.
* The selector's equivalence check passes, but notes that 3 of its 19,790
  compare points (cells of ``u_control``) rest on 20,000 random cycles
  rather than a proof.
* The tile's clock tree differs from run 17's for a cause that we did not
  find.
