Run 04: first back end of the partitions
========================================

The clock tree, global route and detailed route stages were run on the tile
and the selector placed by run 03, with the back-end scripts of commit
``696663c`` (then uncommitted, and run stage by stage by hand at 6 threads).
Timing here uses placement or global-route parasitics, not extracted ones,
and both SS and FF are loaded in each session.

==========================  ===========================  ===========================
figure                      tile                         selector
==========================  ===========================  ===========================
cells after repair          19,894 (0.6% SLVT)           34,219 (0.7% SLVT)
utilization after repair    58%                          60%
clock tree, SS before       -32.3 / -190.1 / -81.2       not recorded
repair (WNS / TNS / hold)
clock tree, SS after        -1.9 / -4.6 / +10.0          +14.8 / 0 / +13.5
repair
clock tree, FF after        +161.8 / hold +10.0          +181.6 / hold +10.0
repair (WNS / hold)
global route, SS after      +11.3 / 0 / +10.7            +10.8 / 0 / +16.0
repair
global route, FF after      +158.5 / hold +10.0          +180.8 / hold +10.0
repair
overflow                    0                            0
detailed route              5 violations left (M4        stopped: DRT-0255 on 25
                            spacing) at iteration 27 of  nets
                            64, 67 minutes in; stopped
==========================  ===========================  ===========================

Times in ps. Hold is repaired with a 10 ps margin, so +10.0 is the repair
target. ``make THREADS=4 build/knn_tile/6_2_grt.odb`` at commit ``696663c``
rebuilt the tile from synthesis and gave the same tile figures to the last
digit, with 0 overflow on every layer (19.4% of the routing resources used).

Selector
--------

The detailed router found no path to pins of the register files::

    [ERROR DRT-0255] Maze Route cannot find path of net net2830 in worker of routeBox ( 47880 159600 ) ( 51870 163590 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_126_clk_regs in worker of routeBox ( 47880 191520 ) ( 51870 196020 ).

Every failing window lay along a register file's pin edge. Those pins are
0.024 um squares on M4 at a pitch of 0.096 um, and the macros were stacked from
the top of the core by their height of 28 um, which is no multiple of the
0.048 um M4 track pitch. Every pin centre but the top macro's therefore sat
0.016 um off its track. Sharing tie cells between neighbouring tied pins,
tried first, did not help. The macro script now rounds every origin down to
the track pitch (167.424, 139.392, 111.36 and 83.328 um), and the floorplan
check still passes. The selector has not been routed again since.

Tile
----

The tile's SRAMs are 84 and 42 um tall, both multiples of the pitch. Its
detailed route fell from 4,374 violations after the first pass to 5 by the
fourth and then stayed at 5, all M4 spacing, at about two minutes a pass. The
run ended with the session before it wrote its DRC report, so their places
are not known yet.

Not run: finish, stream, extraction and the sign-off command on either
partition, and every back-end stage of the top.
