Run 03: every level placed at full size
=======================================

``make place-top`` at commit ``74c60f7`` (8 threads) built the tile and the
selector through placement, wrote their abstracts from the placed databases
(LEF, and Liberty in one session a corner), and then placed the top with the
partitions as those abstracts. ``make early`` ran the sign-off command's early
checks on all three levels afterwards. Timing is at SS with 5% derates, 10% on
the SRAMs, 28 ps of setup uncertainty and an ideal clock.

==========  ========  ====================  ===========  ==========  =========  =========
level       cells     die (um)              utilization  WNS (ps)    TNS (ps)   hold (ps)
==========  ========  ====================  ===========  ==========  =========  =========
tile        16,679    99.79 x 196.02        54.0%        +74.5       0          -7.9
selector    31,727    60.75 x 196.02        52.0%        +45.4       0          -8.7
top         13,927    510.68 x 238.14       76.9%        +169.0      0          -7.3
==========  ========  ====================  ===========  ==========  =========  =========

Utilization is at the floorplan, cells and macros over the core (for the top,
with the partitions counted as macros). Hold is before the clock tree and any
hold repair. No timing repair ran in these stages.

The worst top path runs from the ``out_ready`` pin into the egress skid
buffer, 375 ps of it the port budget:

::

    375.00  375.00 v input external delay
     36.00  434.02 ^ u_egress/_2756_/Y (OAI21x1_ASAP7_75t_L)
     95.49  555.74 v u_egress/_2761_/Y (OR3x1_ASAP7_75t_L)
     77.90  633.64 v u_egress/place2293/Y (BUFx24_ASAP7_75t_L)
            712.54   data arrival time
            169.04   slack (MET)

Early sign-off gave SIGNOFF PARTIAL, the best that an early run gives, on the
tile and the selector (global-placed databases) and on the top (synthesized
netlist). Its one failure on the first try was a missing driving cell on
``clk``; every SDC now drives every input with ``BUFx4_ASAP7_75t_R``.

``scripts/check_floorplan.py`` found no miss on any level. On a top database
broken by hand (a pin moved to the north edge, a channel of 13.74 um, the bank
turned, a station moved away) it reported six misses. That bad top is not kept
in the repository, since it needs a placed top; the tile's bad case is, and
``make check-floorplan-fails`` runs it.

The pictures are ``knn_tile_place.png``, ``knn_selector_place.png`` and
``knn_top_place.png`` in this folder.
