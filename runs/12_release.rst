Run 12: the release run, from a clean checkout
=============================================

``make -j2 handoff`` (which runs ``make signoff`` first) was started on a
fresh clone of commit ``eab0d0a`` with an empty build folder, at 8 threads a
level. It rebuilt every level from the RTL: synthesis, floorplan, pins,
power grid, placement, clock tree, global and detailed route, ECO, touch-up,
finish and GDS, the partitions' routed views one corner a session, and the
sign-off runs, partitions first.

First pass: the top misses the slew limit
-----------------------------------------

The tile and the selector gave SIGNOFF PASS. The top gave SIGNOFF FAIL on
one pin, every other check passing:

.. code-block:: text

   electrical slew/func/SS fail 1 pins over; worst u_load_station3/_348_/D 0.3213 ns (at most 0.32)

The net is a load-bus bit to tile 3: ``place2710`` (``BUFx3``) at
x = 326 um drives ``u_load_station2/_294_/D`` at 378 um and
``u_load_station3/_348_/D`` at 487 um, 171 um of wire. Read from the
databases and their extracted parasitics at SS:

===============================  ==============  ==============  ==============
figure                           before the ECO  after the ECO   signed off
===============================  ==============  ==============  ==============
wire length                      171.4 um        172.5 um        172.5 um
net resistance                   3,958 ohm       3,991 ohm       3,991 ohm
net capacitance                  28.8 fF         37.0 fF         37.0 fF
slew at ``_348_/D``              235.9 ps        335.6 ps        321.3 ps
===============================  ==============  ==============  ==============

The ECO lays every wire again from the global routes (runs 09 and 11). This
net kept its length and its layers but got more neighbours, and its far-end
slew rose by 42%. The ECO's electrical repair had judged it at 236 ps
against a threshold of 272 ps (a 15% margin) and left it. The touch-up moved
the driver from LVT to SLVT, which gave 321.3 ps. Run 11 had met the same
fault on a neighbouring bit (``_345_/D``), where the swap had been enough.

Fix
---

Commit ``79ddef7`` gives the top's electrical repair in the ECO a slew
margin of 30%, so that every net over 320 / 1.42 = 225 ps gets a repeater
before the route. The partitions keep 15%: their nets are at most a
tile's height long and their worst slew after the route was 269 and 270 ps.
The commit changes only ``flow/eco.tcl``.

The same clone was brought to ``79ddef7`` and ``make -j2 handoff`` was run
again in the same build folder. Every stage is stamped by the content of its
inputs, so only the ECO stages ran again. Both partitions' ECO databases
came out byte-identical to the first pass, so nothing after them ran again
and their views and GDS are those of the first pass. The sign-off runs ran
again on every level, since the sign-off target always runs.

On the top the ECO's electrical repair found 167 slew violations where it
had found 33, and inserted 186 buffers in 166 nets.

========================================  ===============  ===============
figure (top, SS WNS / FF hold, ps)        first pass       second pass
========================================  ===============  ===============
global route                              +33.7 / +4.1     +33.7 / +4.1
routed, before the ECO                    +15.5 / -4.6     +15.5 / -4.6
after the ECO                             +11.1 / +8.0     +13.7 / +6.6
after the touch-up                        +12.3 / +10.0    +14.1 / +10.1
touch-up: slew drivers, clock buffers     5, 13            3, 12
========================================  ===============  ===============

Partitions (both passes):

=================================  ======================  ======================
figure (SS WNS / FF hold, ps)      tile                    selector
=================================  ======================  ======================
global route                       +10.8 / +10.0           +10.3 / +10.0
routed, before the ECO             +17.4 / +3.8            -3.9 / +4.6
after the ECO                      +17.6 / +8.9            -4.2 / -3.0
after the touch-up                 +16.4 / +10.0           +7.5 / +5.6
cells swapped by the touch-up      12                      39 (8 clock buffers)
=================================  ======================  ======================

Sign-off
--------

All three levels give SIGNOFF PASS in the second pass. The partitions'
figures are equal in both passes.

=====================================  ============  ============  ============
figure                                 tile          selector      top
=====================================  ============  ============  ============
verdict                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
setup at SS, func                      +14.1 ps      +7.5 ps       +13.5 ps
hold at FF                             +10.0 ps      +5.6 ps       +10.1 ps
static IR drop, VDD / VSS              0.37 / 0.32%  0.43 / 0.47%  1.15 / 1.83%
clock-pin slew at TT                   50.7 ps       59.3 ps       53.7 ps
port skew at SS / TT / FF (bound 46.9) 25.6 / 22.4   39.1 / 27.1   36.8 / 40.2
                                       / 23.4 ps     / 20.5 ps     / 44.0 ps
worst data slew at SS (limit 320)      268.7 ps      270.2 ps      264.7 ps
router markers, DRC, LVS               0, pass,      0, pass,      0, pass,
                                       pass          pass          pass
placed cells                           20,295        34,792        16,093
cell area                              3,002.8 um2   4,956.9 um2   2,445.4 um2
line / branch coverage                 100 / 100%    100 / 99.2%   99.75 / 99.40%
mutants caught, all / control          27/30, 19/20  29/30, 16/20  29/30, 20/20
=====================================  ============  ============  ============

The top's levels check reads both partitions' PASS, and its goals (die area,
block time 8,192 cycles) pass. The selector's 8 clock-buffer swaps, which
the touch-up of ``757d8ad`` added and run 11 had not signed off, are in this
selector: its port skew at SS is 39.1 ps, where run 11's was 44.5 ps.

After the second pass each level was run again with ``--record`` (a clone
of its own for each, the same build folder, its own output folder), which
wrote ``signoff.csv``.

Own checks
----------

``make handoff`` ran its checks after the sign-off runs, on the second
pass's levels:

=============================  ===================================================
check                          result
=============================  ===================================================
``make handoff-views``         36 views under ``build/handoff`` (12 a level)
``make check-pin-order``       417 pins west to east in the listed order
``make clock-report``          written; figures in ``signoff/pending``
``make flat-timing``           func +7.5 ps setup at SS, +6.1 ps hold at FF;
                               shift +6.1 ps hold at FF; 0 unannotated nets
``make bus-plan``              PASS, 20 buses; broadcast 4 at every tile, fetch
                               6, 4, 4, 6
``make plan-checks``           utilization pass; SLVT 0.6%, 0.8% and 0.7%
``make scan-sim-routed``       all chains pass (2 a tile, 2 in the selector, the
                               top's 2)
``make latency-netlist``       PASS: broadcast 4, 4, 4, 4 and fetch 6, 4, 4, 6,
                               equal to the RTL's
=============================  ===================================================

What stays open or was not done
-------------------------------

* The release run is two passes in one build folder, not one uninterrupted
  run: the second pass took every stage of the first whose inputs hashed the
  same. The partitions' ECO stages ran again with the new script and wrote
  databases whose content their touch-up stamps found unchanged.
* In the first pass ``make handoff`` went on after the top's SIGNOFF FAIL
  and returned 0, because the ``signoff`` target only printed the verdicts.
  The first commit after release 1.0 makes it stop on any verdict other than
  PASS or OPEN. That recipe was seen to fail on a copy with a top report that
  says FAIL, and to pass with OPEN. The release itself keeps the target as the
  run used it.
* A probe after sign-off (every input pin of the top at SS, with the signed-off
  SPEF and the partitions' Liberty views) found five partition inputs over
  the 320 ps limit: ``u_tile0/rst_n`` 437.6 ps, ``u_tile1/rst_n`` 378.3 ps,
  ``u_tile3/rst_n`` 327.5 ps, ``u_selector/scan_in[1]`` 335.0 ps and
  ``scan_in[0]`` 330.3 ps. The partitions' timing views carry no transition
  limit on their input pins, so sign-off's electrical check does not judge
  them, the ECO's repair does not see them, and the touch-up's Vt swaps of
  their drivers were not enough. Flat timing passes through them, but judges
  slack, not slew. A limit on those pins in the top's constraints would let
  the ECO repair them; it rebuilds the top from its floorplan and was not
  made. The row ``partition_pin_slew`` in ``signoff/pending`` holds it.
* The partitions' benches let nine mutants survive (tile 0, 23, 28 and 106;
  selector 1, 93, 95, 100 and 102); every level stays above the bars, but no
  survivor has a better test or a proof yet (row ``partition_mutants``).
  Earlier records gave only the top's survivor.
* The clock tree is still the builder's, patched after routing: the top's
  port skew at FF is 44.0 ps against 46.9 ps, and the registers facing
  tile 0 stay late (row ``top_clock_balance``).
* The delay cells are still open to setup repair; only electrical repair, at
  global route and in the ECO, bars them.
