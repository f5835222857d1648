Run 17: the selector's pace, and each mode timed from clean constraints
=======================================================================

Two defects needed the RTL and the flow, and the change was laid out once:

* **Selector pace.** A selector step never took less than about
  4 x COLUMNS + 12 cycles. At K 1, D 8 and COLUMNS 2 a pass cost 20 cycles
  against max(8 x ceil(D/8), 4 x COLUMNS + K) = 9 (bench run
  ``selector_pace``, commit ``aaced87``: 700 cycles a block at N 256 and
  1,980 at N 768). The fetch engine issued a step only once the merge units
  had shifted the previous step's candidates out of the slots, and the
  controller waited for a step's last rows before starting it, so the
  11-cycle round trip of the next fetch ran after the sort instead of
  beside it.
* **Shift timed under a func exception.** ``read_sdc`` adds to what an
  OpenSTA session holds. Every session that read the func constraints and
  then the shift ones (flat timing, the clock tree stage's shift hold
  repair, the ECO and touch-up mode switch, the level report) kept the func
  multicycle from ``scan_in[*]`` in force in shift. A one-flop OpenSTA case
  with the constraints' pattern gave the path from the port 19,975 ps of
  slack in shift read after func, and 9,975 ps read alone.

Fixes
-----

* ``1f627a1`` (RTL). ``knn_sel_control`` issues a step only when it can
  start exactly 9 cycles later: 4 x COLUMNS + K cycles after the previous
  issue, with that step's K, and only while its list half neither holds an
  unread final list nor is reserved for one by an issued last step.
  ``knn_merge`` keeps the candidates in COLUMNS slot groups with a head
  register in front of the sort, so the next step's rows land in a group
  once its candidates have left it. ``knn_fetch`` carries each landing's
  first-step flag and slot group down its landing pipeline. The bench
  gives 9.00 cycles a pass at COLUMNS 2 (379 and 955 cycles a block), and
  on scratch copies of the RTL 8.00 at COLUMNS 1 and 13.00 at COLUMNS 3.
  K 8 at D 8 or D 16, and K 1 at D 16, take 16 cycles a pass (bench probes,
  not committed).
* ``077e73b`` (flow). ``flow/mode_constraints.tcl`` gives every session
  ``read_mode``, which removes the case analysis on ``scan_en``, the port
  delays and every path exception from or to a port, register or clock,
  stops if ``write_sdc`` still lists an exception, reads the mode, and in
  shift stops if any exception is in force. Flat timing, the stages from the
  clock tree on and the ECO and touch-up mode switch use it.
  ``make flat-timing-fails`` runs flat timing on a copy of the constraints
  that keeps the multicycle in shift, and requires the stop.
* ``6b5f6de`` (bench). The sign-off command takes twelve bench runs at most,
  and with ``selector_pace`` as a thirteenth its design check failed on the
  selector (``bench/runs: 13 runs (at most 12)``), so the pace check moved
  into ``second_cloud``. ``ties_extremes`` gained a
  phase in which a block's whole list comes from its first step, behind a
  block whose K-th distance is below all of them.

The build
---------

The build folder was empty at the start of the session. Every level was
built with ``make`` at 8 threads a level in one development folder, from the
commits above as they landed: the partitions from placement on with the flow
of ``077e73b`` (the tile's synthesis and placement ran from ``5d95ee1``,
whose files for those stages are the same), the selector from the RTL of
``1f627a1``, and the top after both. Each stage's stamp is the content of
its inputs, so ``make`` at the last commit rebuilds nothing that this run
built.

Partitions
----------

The tile's stages have the same inputs as in run 16 apart from the mode
switch, and the tile has no path exception, so it came out the same: the
same cells, the same ECO and the same sign-off figures. The selector was built
from its new RTL: 32,186 cells after synthesis (32,139 before), 52.6%
utilization at the floorplan against the specification's 52%, and 35,821
placed cells (34,811 in run 16).

====================================  ================  ======================
figure                                tile              selector
====================================  ================  ======================
global route overflow                 0                 0
SS WNS / FF hold at global route      +10.8 / +10.0     +14.5 / +10.0
routed, before the ECO (ps)           +17.4 / +3.8      -2.8 / +2.9
cells new, moved or resized           73                131
nets released                         142               258
route sessions                        1                 2
pins without access point             0                 1 (``g_merge[3]``
                                                        ``.u_merge/_2232_/D``)
nets whose wires changed              183               422
ECO detailed route                    13.9 min          34.4 min
router violations after the route     0                 0
before the route (ps)                 +17.4 / +10.1     +7.0 / +10.0
after the route (ps)                  +17.2 / +9.8      -2.3 / +3.8
largest slew growth, kept nets        6.5%              43.2%
                                      (142.2 to 151.4)  (74.0 to 105.9 ps)
after the touch-up (ps)               +17.2 / +10.1     +11.9 / +10.1
====================================  ================  ======================

The selector's first route session stopped on DRT-1231, released that pin's
net and wrote its database, and the second routed the level to 0
violations. After the route the selector missed setup by 2.3 ps at SS and
held 3.8 ps at FF; the touch-up moved 19 cells to a faster Vt for setup and
6 for hold, with no clock buffer swapped.

Top
---

The top was built after both partitions, on their routed views.

====================================  ==================
figure                                top
====================================  ==================
global route overflow                 0
SS WNS / FF hold at global route      +7.3 / +9.6
routed, before the ECO (ps)           +3.4 / +2.0
cells new, moved or resized           246
nets released / rewired               453 / 497
route sessions                        1
ECO detailed route                    18.7 min
after the route (ps)                  +8.6 / +8.4
worst slew after the route            314.5 ps (``u_load_station2/_413_/SI``)
largest slew growth, kept nets        50.3% (67.2 to 101.0 ps)
after the touch-up (ps)               +8.6 / +10.0
====================================  ==================

The touch-up swapped one driver within 10 ps of its slew limit, 8 cells for
hold and no clock buffer.

Sign-off
--------

``make -j3 handoff`` in the same folder rebuilt nothing and ran the
sign-off command on every level, then every own check. Its first pass
returned 2 after 50 minutes, on the selector's record check alone: the new RTL moved the selector's cell
area to 5,137.6 um2 (4,956.9 recorded) and its timed endpoints to 31,592
(30,289), beyond the check's 2%, and the top's levels check failed with it.
``signoff run signoff/knn_selector.toml --record`` then passed and rewrote
the selector's rows of ``signoff.csv`` (commit ``d3250c7``), and a second
``make -j3 handoff`` returned 0 after 60 minutes, with the figures below and
the hand-off views under ``build/handoff/``. The three new bench figures of
every level had been recorded the same way with ``--only bench --record``.

===============================================  ============  ============  ============
figure                                           tile          selector      top
===============================================  ============  ============  ============
verdict                                          PASS          PASS          PASS
setup at SS, func (ps)                           +17.6         +11.9         +8.6
hold at FF (ps)                                  +10.1         +9.9          +10.0
setup at SS, shift (ps)                          +2,075.2      +1,614.2      +3,519.8
static IR drop                                   0.37%         0.47%         1.83%
port skew at SS (ps, bound 46.9)                 27.5          27.5          43.2
clock-pin slew at TT (ps)                        50.8          55.9          54.1
placed cells                                     20,307        35,821        15,693
cell area (um2)                                  3,004.7       5,137.6       2,407.0
mutants caught, all / control                    27/30, 19/20  28/30, 18/20  29/30, 20/20
===============================================  ============  ============  ============

Against run 16 the tile is unchanged. The selector gained 1,010 placed cells
and 178 um2 with the slot groups, the head registers and the issue logic, and
its port registers now sit closer to their mean (14.3 ps at SS, 35.4 in
run 16). The top lost 10.4 ps of setup (+8.6 against +19.0) and 5.7 ps of
port skew margin (43.2 ps against 37.5), on a new selector view and a tree
built again.

Own checks
----------

* Flat timing, each mode read from a clean constraint state: func +8.6 ps
  setup at SS and +10.0 ps hold at FF, shift +2,100.3 ps setup at SS and
  +10.0 ps hold at FF, 0 unannotated nets, 1,959 unloaded drivers.
  ``make unloaded-drivers`` first stopped on one driver of no known kind,
  the AND2 on bit 3 of the selector's new ``slot_select``, which no merge
  unit reads at COLUMNS 2. It is now a listed dead kind
  (``doc/integration.rst``), and the script accounts for all 1,959.
* The flat-timing script of ``5d95ee1``, which read shift after func in one
  session, with the new shift guard added to it, stopped on the build's
  sign-off outputs at SS: ``2 path exceptions are in force in shift:
  set_multicycle_path -hold -from [list [get_ports {scan_in[0]}] ...``.
  The mended script passes on the same outputs.
* Partition inputs: 2,594 pins, worst 200.2 ps, least margin 90.9 ps.
* Bus plan: 20 buses, latencies as specified, reset wires 4.9 to 6.3 um,
  longest scan segment 78.2 um. Pin order: 417 pins in order. Plan checks:
  utilization 54.00% and 52.56% at the floorplan, SLVT 0.6%, 0.7% and 0.8%.
* Scan shift on the routed netlists: all 12 chains pass. Latency bench on
  the routed netlists: the RTL's figures.
* Clock report: port registers up to 25.1, 14.3 and 26.2 ps from their
  level's mean at SS (24.7, 10.2 and 24.3 at FF); the top's registers facing
  tile 1 sit 34.8 ps from its registers at SS and 25.6 ps at FF. The row
  ``top_clock_balance`` stays open with these figures.
* Every ``-fails`` target that CI runs passed on commit ``57d20e6``.
  ``make flat-timing-fails`` on run 17's sign-off outputs stopped on all
  three broken inputs, the constraints copy with ``1 path exceptions are in
  force in shift: set_multicycle_path -setup -from [list [get_ports
  {scan_in[0]}] ...``. ``clock-report-fails``, ``bus-plan-fails``,
  ``check-pin-order-fails``, ``latency-netlist-fails`` and
  ``partition-pins-fails`` also failed their broken inputs on run 17's build,
  as they must.

What stays open
---------------

* The read-out hold-back (row ``interface_block_time``) grew by 9 cycles
  where it shows, since a held step is now issued after the release instead
  of started at it: 644 cycles against 512 at N 64, K 32, D 64, and 5,444
  against 5,120 at N 1,024, K 32, D 40. At K 1, D 8 a block takes 379 cycles
  against 288.
* At COLUMNS 3, ``second_cloud`` fails its N 112 block-time check (760
  cycles against 640; 751 on the frozen RTL), from the same hold-back. The
  design is built at COLUMNS 2.
* The selector's mutant 27 survives from the runs' random start
  (``doc/verification.rst``).
* ``slot_select`` is four bits wide at every COLUMNS, so at COLUMNS 2 the
  gate on its bit 3 drives nothing. The fix belongs in the RTL (a width of
  clog2(4 x COLUMNS)) and needs another layout, so the dead gate is listed
  in ``doc/integration.rst`` instead.
* Run 17 was built in a development folder as the commits landed, not from
  a clean clone of one commit.
