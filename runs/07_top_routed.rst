Run 07: the top routed, streamed and signed off in full
======================================================

The partitions are those of run 06, unchanged: RTL of commit ``2652486``,
their routed databases, GDS and routed views. The top was taken from its
floorplan to GDS with the flow of commit ``1db8992`` at 8 threads, and the
sign-off command ran on it in full twice, with the configuration and open
items of the commit that carries this record.

The top's global route, detailed route, fill and GDS ran as the Makefile's own
stage recipes, started by hand. A trial RTL change (the assertion guard below)
had re-stamped the tile's front-end stages in the build folder, so ``make``
would have rebuilt the tile first. The RTL was put back, the tile's stages were
re-run from synthesis, and its netlist and placement checkpoint came out
byte-identical to run 06's, so every later stamp holds again.

Floorplan
---------

In run 06 the query bank stood upright under the east end of tile 1, between
the ingress cluster and the sequencer. It split the top's logic in two. About
600 nets crossed its 8.4 um width, where its obstructions leave only M6 free
for horizontal wires, and the global route overflowed there (1,090 of 1,132
congested edges within x 200 to 250 um). A count of the nets that span each
x position of the placed strip showed about 270 everywhere between the tiles
(the load and broadcast buses) and 600 to 860 around the bank. The bank now
stands mirrored (MY) under the east end of tile 0, at x = 91.84 um, between
tile 0's south pins and tile 1's, with its pins facing east towards ingress
and the sequencer. Only tile 0's buses cross it. It cannot lie along the
strip's floor, because its M4 pins would then cross the M4 tracks.

The second global route still overflowed by 350 edges, all on M2 in one row
of gcells at y = 103 um, across the whole die. ``repair_tie_fanout`` gives a
partition one tie cell for all its tied pins, and each outer tile has unused
feedthrough inputs on its outer edge and an unused request input on its inner
one, so their tie net crossed the tile. Every tied partition pin more than
10 um from its tie cell now gets a cell of its own just outside the partition
(46 cells), in the top's global-route step.

The clock tree also changed. Each partition's clock pin still takes a buffer
on the port's net, and each partition now gets delay buffers at its pin until
its registers meet the latest partition's::

    u_selector: registers 338.1 ps
    u_tile0: registers 450.3 ps
    u_selector: registers 450.1 ps after 4 delay buffers
    u_tile1: registers 465.6 ps after 1 delay buffers
    top registers 307.7 ps, partition registers 455.2 ps
    delay stage 5: top registers 460.2 ps

==============================  =====================  =====================
figure                          run 06                 run 07
==============================  =====================  =====================
global route, overflow          2,139 edges            0
global route, SS WNS            -71.1                  +12.2
global route, FF hold           +0.6                   +9.3
detailed route                  174 markers at         0 after 7 iterations
                                iteration 8 of 20      (41.7 minutes)
partition registers, SS         357 to 470             444.8 to 458.9
top registers, mean, SS         422.5                  446.6
==============================  =====================  =====================

Times in ps. Stage figures are from ``6_2_grt.timing`` and the route log, the
register arrivals of run 06 from the clock-tree log and those of run 07 from
``make clock-report`` on the routed top. The detailed route went from 6,214
markers after the first pass to 555, 219, 12, 1, 1 and 0.

Sign-off
--------

A first attempt of ``signoff run signoff/knn_top.toml -j 12 --record`` was
stopped after its structure check failed: the top's ``[[allow]]`` entry for
bits 14 to 10 of ``out_data`` matched nothing, since the top's netlist does
not see through the selector, and it was removed. The next run took
44 minutes, most of them in DRC on 250 windows of the die, and ended SIGNOFF
FAIL. 21 checks passed, among them DRC, LVS, equivalence, rtl, bench,
coverage, mutants, routing, grid, power, sdc and constrained. Two failures had
no row in ``signoff/pending``:

* ``crossings`` took the selector's result bits 14 to 10 (160 paths), which the
  result format ties to zero inside the selector, as asynchronous inputs,
  since the selector's timing view has no arc for a constant output. They are
  now a ``static`` crossing with that reason, and a run of ``--only crossings``
  passed.
* ``macros`` found the partitions' routed LEFs carry SLVTN and SLVTP
  obstructions that the LEFs the top was built with lack. The top's back end
  read the partitions' placement LEFs (the routed ones differ only there,
  because repair added SLVT cells); pins and outlines agree. This is a row of
  ``signoff/pending`` now.

The second run, with the crossing entry in place and every other miss a row
of ``signoff/pending``, took 38 minutes and ended::

    SIGNOFF OPEN knn_top (not signed off): 22 passed; open: gatesim, macros, ir,
    slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

Its figures, the same in both runs, are in the table and in ``signoff.csv``.

=============================  ==========================================
figure                         run 07
=============================  ==========================================
setup, SS, func                -2.1 ps (1 of 9,246 endpoints, in ingress)
hold, FF, func                 -6.7 ps (5 scan-chain hops, egress to ingress)
hold, FF, shift                -10.6 ps (29 endpoints, scan_en into tile 0's load station)
clock-pin slew, TT             93.4 ps on 19 of 3,493 pins (limit 60)
data slew, SS                  16 pins over 320 ps, worst 377 ps at tile 3's broadcast station
static IR drop                 3.86% VDD, 4.49% VSS (limit 2.25%)
power on the workload          282.9 mW, partitions included
router violations, DRC, LVS    0, pass, pass
bench block time               8,192 cycles
=============================  ==========================================

The slow clock pins share one BUFx12 leaf (``clknet_leaf_44_clk``) that the
tree builder gave 15 sinks spread over 84 um, from tile 0's load station to
the query bank. Another such leaf clocks tile 0's load station 110 ps late at
FF, which is the shift-mode hold miss from ``scan_en``. The data slews are on
the broadcast from the bank's output register under tile 0 to tile 3's
station, about 380 um, which repair saw only with estimated wires. The IR
drop is worst at the instance node of the selector (27.0 mV and 31.4 mV); the
top's own cells reach 18.1 mV and 29.8 mV at the query bank, where the strip
has no VSS feed point of its own. Its cause in the grid is not traced.

Own reports
-----------

``make flat-timing`` read the sign-off netlists and SPEF of all three levels
(a partition's with ``-path`` for each copy), with no net left unannotated::

    func_slow_wns_ps -14.8
    func_slow_tns_ps -190.3
    func_fast_hold_ps -6.7
    shift_fast_hold_ps -14.8

Its worst setup path runs from ``scan_in[8]`` into the selector's first scan
flop, and the next ones inside the selector's merge units at -8.9 ps. The
clock report puts tile 0's facing top registers 36.1 ps after tile 0's own at
SS (28.8 ps at FF). ``scripts/bus_plan.py`` on the routed top traced all 20
buses, with broadcast latency 4 at every tile and fetch latency 6, 4, 4 and 6,
as specified (``BUS PLAN PASS: 20 buses, 0 problems``).

Not run or not met
------------------

* No level has had repair on extracted parasitics, because the ECO stage is
  still outside the chain. Every timing and slew miss above is of that kind.
* Gate-level simulation fails at every level, as in run 06. A first guard,
  which held each assertion off until its module had seen its reset at one
  clock edge, let both partitions' gate-level checks pass, but on the RTL with
  random initial state one draw in four still failed: a random start in the
  four reset flops asserted the selector's reset for one edge before the true
  reset arrived. The guard now waits for five reset edges in a row. With it,
  the workload bench run on the RTL passed from eight random starts and from
  all ones, and a condition forced bad 20 edges after reset still fired in
  both modules tried. Any such guard removes three empty ``always`` blocks from synthesis's view, which
  changes the tile's netlist by three buffers, so it lands after this run and
  takes effect at the next rebuild of every level. Run with it on the
  netlists of runs 06 and 07 (``signoff run ... --only gatesim``), the
  gate-level check passed all 24 of its runs at each of the three levels.
* The partitions' sign-off runs are those of run 06, and still end OPEN, so
  the top's ``levels`` check is open.
