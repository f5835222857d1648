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

Sign-off
--------

To be completed.
