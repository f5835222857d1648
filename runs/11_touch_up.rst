Run 11: every level on the derived grid, the routed database kept whole, and a touch-up stage
============================================================================================

Every level was rebuilt with ``make`` at 8 threads on the derived power grid
of run 10. The partitions' stages through placement were taken from run 10's
build folder, because their inputs hash to the same content; the top's were
run again and came out identical to run 09's placement (+144.7 ps setup,
77% utilization). From the clock tree on, everything was built with the flow
of commit ``9ea024f``. Sign-off read the configuration of the commit that
carries this record.

Hold after the ECO route
------------------------

Run 10 left one selector hold endpoint at -2.4 ps after the ECO stage, a scan
hop from ``_2388_/QN`` to ``g_merge[0].u_merge/u_sort/_4440_/SI``. Run 10's
record blamed the clock nets, which the ECO's detailed route lays again. The
path reports before and after the ECO (run 10's databases, FF, extracted)
show otherwise:

==========================  ===============  ===============
figure                      before the ECO   after the ECO
==========================  ===============  ===============
capture clock at ``CLK``    181.43 ps        181.38 ps
load on ``_2388_/QN``       20.13 fF         4.09 fF
slew on ``_2388_/QN``       109.8 ps         29.4 ps
clock to ``QN``             58.7 ps          36.1 ps
slack                       +24.7 ps         -2.4 ps
==========================  ===============  ===============

Electrical repair had put a buffer between the launching register and its
functional load (``load_slew5766``), so the hop lost 27 ps. Hold repair read
the new net from its global route and saw at least its 10 ps margin there, so
the estimate was off by 12 ps or more against the routed wire.

Keeping wires through the ECO was tried on run 10's routed tile at 3 threads,
with only the touched nets released:

==================================  ===============================  =============================
wires kept                          violations, first pass, 50%      end of the first pass
==================================  ===============================  =============================
none (the stage as it stands)       1,299                            4,681
clock nets                          16,041                           38,037, then DRT-0206
every untouched net                 226,230                          553,475
==================================  ===============================  =============================

Neither is usable, so the stage still lays every wire again.

Extraction rewrites the wires
-----------------------------

A first version mended the misses inside the ECO stage, after extraction,
and wrote the database last. The tile then failed sign-off with 10,259
routing markers (corner spacing on M2 to M5) and 25,634 DRC markers
(``V1.M2.EN.2`` 6,557, ``M3.S.6`` 311), and three M2 shapes were missing from
the GDS. ``extract_parasitics`` rewrites the session's wires and drops the
router's patches: run 10's tile ECO database written as DEF before and after
extraction measured 25.0 MB and 15.4 MB. The ECO stage now writes the routed
database before it extracts, as the finish stage already did.

Touch-up stage
--------------

A stage of its own (``6_5_touch``, ``flow/touch_up.tcl``) follows the ECO.
It reads the routed level, extracts it, and moves single cells between SLVT,
LVT and RVT, which share footprint and pins, so no wire changes:

* setup, in func: a logic cell on a path under 5 ps moves to a faster Vt, the
  largest stage delay first, if the path gains and hold through the cell
  keeps 10 ps;
* hold, in func and then in shift: a cell on a path under 10 ps, the
  launching register included, moves to a slower Vt if setup through it keeps
  5 ps; each shift swap is checked again in func and undone if setup misses
  there.

The swaps are written into the input database in a session of its own,
because the session's wires were rewritten by extraction. Each is listed in
``6_5_touch.swaps``.

=================================  ======================  ======================
figure (SS WNS / FF hold, ps)      tile                    selector
=================================  ======================  ======================
global route                       +10.1 / +10.0           +10.3 / +10.0
routed, before the ECO             -0.8 / +0.4             -3.9 / +4.6
after the ECO                      +11.8 / +7.7            -4.2 / -3.0
after the touch-up                 +11.8 / +10.0           +7.5 / +5.6
cells swapped                      10 (hold)               15 (setup), 14 (hold)
=================================  ======================  ======================

The ECO inserted 75 hold buffers on the tile and 41 on the selector, and
released 151 and 94 nets. On the selector its setup repair reached +5.3 ps
on global-route wires, and the route left -4.2 ps on a merge path whose
``NAND2x1`` drove 11 loads with 162 ps of slew. The touch-up moved 15 cells
of that path from LVT to SLVT. One selector hold endpoint stays under the
10 ps margin (+5.6 ps), because setup through its cells would miss.

The top's first sign-off (touch-up of ``9ea024f``) failed on two figures
that the partitions did not show:

* slew 321.3 ps at SS on ``u_load_station3/_345_/D`` (limit 320 ps), the end
  of the load bus to tile 3;
* port skew 53.6 ps at SS (bound 46.9 ps) on 13 of 794 port registers. The
  egress and ingress registers on ``clkbuf_leaf_154_clk`` span 56 um of the
  strip, and that leaf stage alone took 108.7 ps.

Two steps were added ahead of the others (commit ``757d8ad``). The driver of
any pin within 10 ps of the slew limit moves to a faster Vt. A clock buffer
that clocks a port register later than the bound less 5 ps moves to a faster
Vt, then its parent, while setup and hold at its registers keep their
margins. On the top they swapped 5 drivers and 13 clock buffers, and the
second sign-off passed. The top's touch-up, finish and GDS were run by their
scripts with the environment of the make recipes, because a make call with
another thread count had by then disturbed the build folder's placement
stamps (below).

Sign-off
--------

=====================================  ============  ============  ============
figure                                 tile          selector      top
=====================================  ============  ============  ============
verdict                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
setup at SS, func                      +9.8 ps       +7.5 ps       +11.0 ps
hold at FF                             +10.0 ps      +5.6 ps       +10.0 ps
static IR drop, VDD / VSS              0.37 / 0.32%  0.43 / 0.47%  1.15 / 1.83%
clock-pin slew at TT                   54.3 ps       59.3 ps       54.1 ps
port skew at SS / TT / FF (bound 46.9) 24.2 / 24.5   44.5 / 30.3   35.3 / 40.4
                                       / 25.2 ps     / 22.4 ps     / 45.2 ps
worst data slew at SS (limit 320)      274 ps        270 ps        309.5 ps
router markers, DRC, LVS               0, pass,      0, pass,      0, pass,
                                       pass          pass          pass
cell area                              3,005.5 um2   4,956.9 um2   2,431.8 um2
=====================================  ============  ============  ============

Every partition run was repeated with ``--record`` after its open row was
removed, and the top's final run wrote its figures with ``--record``; the
rows are in ``signoff.csv``. The top's IR drop fell from 3.85% and 4.49%
(run 09) to 1.15% and 1.83% on the derived grid, and the M4 marker of run 09
did not return. Both rows left ``signoff/pending``, as did the selector's
hold row and the top's row for its levels.

The project's own checks were run on the signed-off levels, one target at a
time: flat timing (func +7.5 ps setup at SS and +6.1 ps hold at FF, shift
+6.1 ps), the routed scan shift (12 chains), the latency bench on the routed
netlists (equal to the RTL's), the bus plan (20 buses), the pin order (417
pins), utilization and SLVT share, the clock report and the hand-off views
(36 files). A tile run with ``--release``, in a folder of its own, also gave
SIGNOFF PASS.

What stays open or was not done
-------------------------------

* The committed touch-up differs from the one the partitions were signed off
  with. Run on the same ECO databases, it gives the tile the same 10 swaps,
  and gives the selector 8 more: the clock buffers of ``u_readout``'s beat
  clock move to SLVT, whose port registers sat 44.5 ps from the mean at SS.
  Timing came out equal (+7.5 and +5.6 ps). That selector was not signed
  off.
* While this record's checks ran, one ``make`` call was given 4 threads
  where the build used 8. The thread count is part of every stage's stamp,
  so it rebuilt both partitions through placement and the top through its
  power grid before it was stopped. The routed databases were not touched.
  The placement stage at 8 threads was then run again on the tile and did
  not repeat its bytes: one flop (``u_rows/_2548_``) came out flipped (FN
  for N). The placed databases that the back end had read were put back
  from run 10's folder. A later ``make`` in this folder will rebuild the
  back end of every level.
* The touch-up's slew and port-clock steps mend, after routing, what the
  clock tree and electrical repair left: the top's leaf of 56 um and 108.7 ps
  is still there, only driven by faster buffers. The tree itself (leaf span
  along the strip, port registers near the mean) has not been redesigned,
  and the port skew at the top's FF corner passes by 1.7 ps.
* Commit ``3945f69``, after the sign-off runs, puts the register and
  port-register definitions of the clock report and the touch-up in one file
  (``flow/registers.tcl``). It was checked by running the touch-up again on
  the tile's and the top's ECO databases, which gave byte-identical swap
  lists and equal timing, and the clock report on every level, which gave the
  same reports. No level was rebuilt with it.
* ``make clock-report-fails`` passed the broken tile of run 11: its bad input
  had moved a clock gate's pin, which the report does not count, and not a
  leaf of flops. The bad input now moves a leaf of 7 flops, and the report
  fails it, as it must.
* The release run (``make signoff`` and ``make handoff`` from an empty build
  folder) was not made.
