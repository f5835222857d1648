Run 09: derived port budgets, the ECO stage in the chain, every level rebuilt
=============================================================================

Every level was rebuilt from the frozen RTL with ``make`` at 8 threads, in a
build folder that started empty: the partitions with the flow of commit
``7d0b144`` and the ECO stage of ``c3f85a6`` (no flow change between them
other than that stage), the top on their routed views. The outlines are now
fixed figures (commit ``56e82e5``): tile 99.79 x 196.02 um, selector 60.43 x
196.02 um (0.32 um narrower than before), top 510.35 x 238.14 um.

Port budgets
------------

Runs 06 and 08 missed setup in both partitions on the same class of path: an
input port, an HB4 delay cell from the clock tree's hold repair (209 ps at SS
for 44 ps at FF), the port buffer and the input register. The cause was the
budget. Every minimum input delay was 0 ps against the mean clock arrival,
while the capturing register sits 10 to 35 ps later than the reference
register at FF once the 5% early and late derates act on 200 ps of latency.
Hold repair then padded every input, and the padding cost 200 ps at SS inside
a 347 ps share. The new budgets (``doc/budgets.rst``) give inputs launched by
another partition a minimum of 20 ps and those launched by the top 11 ps, and
split the cycle per hop: 300 ps outside for an input, 640 ps for an output.

The clock-tree stage was run on the same placements with the old and the new
SDC (the old one in a scratch run). Delay cells between input ports and their
first register:

===============================  ==========  ==========
port group                       old budget  new budget
===============================  ==========  ==========
tile ``ft_row_in_data`` (192)    24          0
tile ``req_*`` (9)               9           8
tile load and broadcast (233)    234         233
selector ``row0_data`` (192)     156         6
selector ``row1_data`` (192)     192         185
selector ``row2_data`` (192)     192         177
selector ``row3_data`` (192)     162         50
===============================  ==========  ==========

===============================  ======================  ======================
clock tree, SS WNS / FF hold     old budget              new budget
===============================  ======================  ======================
tile                             -20.6 / +10.0 ps        +15.9 / +10.0 ps
selector                         +10.5 / +10.0 ps        +10.5 / +10.0 ps
===============================  ======================  ======================

The load and broadcast inputs keep one HB4 each: they are launched by the
top's stations, so their minimum is only 11 ps, and their registers sit at
the far side of the tile's clock tree. With 610 ps inside, the partition now
carries that padding without a setup miss. The selector's rows 1 and 2 still
get delay cells, because their input registers are clocked late on their
leaves; holding port registers near the mean is left to the clock-tree work.

ECO stage
---------

The stage now repairs on the extracted parasitics of the routed database at
SS and FF together, in shift for electrical repair and hold and in func for
setup and hold, with 5 ps of setup margin kept during hold repair and 10 ps of
hold margin. Cells that repair did not touch are locked during legalization,
and global routing is incremental, so only the released nets get new guides.
Two forms failed first:

* A second incremental window for the shift repair stopped with
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_array/gen_pe_row\[3\].gen_pe\[0\].u_pe/_0921_/Y' ... found route to 1
  pins, expected 2``: repair read an edited net's stale route. Electrical
  repair now runs first, once, in shift.
* The detailed router, given only the released nets' wires to rebuild, ended
  the tile's session with a segmentation fault after reading its guides
  (12.5 GB), and on the selector reported 993,216 violations at 80% of its
  first pass. Every signal wire is now taken up and the router works from the
  guides, which changed only for the released nets. A level that repair
  leaves unchanged keeps its wires.

So global routing is incremental but detailed routing is not: the whole level
is routed again, 15 minutes for the tile and 26 for the selector.

Partitions
----------

=========================================  ======================  ======================
figure                                     tile                    selector
=========================================  ======================  ======================
global route, SS WNS / FF hold             +9.1 / +10.0 ps         +8.5 / +6.9 ps
global route overflow                      0                       0
detailed route violations                  0                       0
routed, extracted, before ECO              +19.4 / +4.0 ps         -4.4 / +5.9 ps
ECO changes                                61 hold cells           33 hold cells, 4
                                                                   buffers, 7 resized
after ECO, router violations               0 (14.6 min)            0 (26.4 min)
after ECO, SS WNS / FF hold                +18.3 / +8.7 ps         +5.3 / +9.5 ps
sign-off setup / hold                      +19.1 / +8.7 ps         +5.3 / +9.5 ps
sign-off verdict                           SIGNOFF PASS            SIGNOFF OPEN (IR)
=========================================  ======================  ======================

Run 08's figures for the same stages were -96.7 ps (tile) and -12.0 ps
(selector) at global route, and -119.6 ps on the routed tile before any ECO.

The tile passes every check of the sign-off command, the routing check
included, so the five M4 markers of run 06 are gone with the SRAMs standing
0.192 um apart. Its clock pins are within 60 ps at TT after the clock-net
split, and its data slew within limits after the global-route repair freed
the scan enable.

The selector fails only static IR drop: 1.58% (VDD) and 1.57% (VSS) against
0.75%. The analysis' voltage file puts the worst nodes on the west column of
register files (``g_merge[0..3]``, 0.689 V), and its current file shows the
register-file supply entering through few M4-to-M5 via stacks (up to 0.87 mA
each). The cells elsewhere also drop 6.3 mV (0.90%), so the M5 straps between
the M6 pins and the rails are too sparse as well. The grid was not changed in
this run.

The first sign-off runs of both partitions failed only on open-item rows that
no longer failed and on the recorded figures; the rows were removed and the
runs repeated with ``--record``.

Top
---

The top was built on these partitions' routed views. Its clock tree put the
partitions' registers at 423 to 446 ps at SS after delay buffers at their
clock pins, and delayed its own register tree by five stages to meet them.

==========================================  ==========================================
figure                                      top
==========================================  ==========================================
clock tree, SS WNS / FF hold                +56.1 / +10.0 ps
global route, SS WNS / FF hold              +30.6 / +3.3 ps, overflow 0
detailed route                              0 violations, 16.2 min
routed, extracted, before ECO               +21.4 ps; FF hold -5.3 (func), -24.1 (shift)
ECO changes                                 34 repeaters, 96 hold cells; 250 nets released
after ECO, SS WNS / FF hold                 +20.2 / +8.8 ps, 0 router violations
sign-off setup / hold                       +19.9 / +8.8 ps
sign-off                                    slack, clocks, electrical, macros, DRC
                                            and LVS pass; IR and one routing
                                            marker open
==========================================  ==========================================

The ECO ran twice. In its first form its electrical repair took HB1 delay
cells as repeaters on the broadcast to tile 3's station, and sign-off then
read ``slew/func/SS: 47 pins over; worst u_bcast_station3/_222_/D 0.6354 ns
(at most 0.32)`` and three HB1 outputs over their 23 fF capacitance limit. The
delay cells are now barred from electrical repair and kept for hold repair
(commit ``e60f2f8``). The top's ECO stage was then run again by hand with the
stage's own recipe, followed by finish, stream and sign-off, because ``make``
would first have repeated the partitions' ECO under the changed script. The
same 34 repeaters are now buffers, and sign-off's electrical check passes.

The moved query bank stays under tile 0. The broadcast runs about 380 um to
tile 3's station, and with repeaters chosen on extracted wires its worst pin
meets the slew limit, so halving that run by moving the bank to the centre of
the strip, where the egress logic stands, was not needed.

Sign-off's routing check found one M4 corner-spacing marker at (193.221,
1.620) um between ``net4088`` and a cell of ingress, which the detailed
router had not reported. IR drop is unchanged at 3.85% (VDD) and 4.49% (VSS)
against 2.25%, at the selector's node.

Across the levels
-----------------

``make flat-timing`` on the sign-off runs' netlists and parasitics: func SS
WNS +7.5 ps, FF hold +8.8 ps; shift FF hold +8.8 ps; no unannotated net. Run
07 had missed by 14.8 ps in both. ``make clock-report`` shows the top's
registers that face tile 0 clocked 43.0 ps (SS) after tile 0's own, and the
tile's port registers from 13.6 ps before to 27.5 ps after their mean at FF,
which is more than the 10 ps the port budgets allow a launching register.
Flat timing holds regardless, but that allowance is not yet held by the tree.

``scripts/bus_plan.py`` on the routed top (run by hand, since ``make
bus-plan`` would first rebuild the levels under the later grid scripts): 20
buses, broadcast 4 cycles at every tile, fetch 6, 4, 4 and 6, ``BUS PLAN
PASS``. ``make latency-netlist`` on the routed netlists of all three levels:
``LATENCY NETLIST PASS``, the same broadcast and fetch figures as the RTL.
Not run: the scan shift on the routed levels.
