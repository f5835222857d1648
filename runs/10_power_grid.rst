Run 10: partitions on the derived power grid
============================================

Run 09 left the selector open on static IR drop alone (1.58% against 0.75%)
and the tile at 0.65%. The floorplan document (section Power grid) traces the
drop by layer and derives a new grid: the core's M5 straps at 2.7 um instead
of 5.4 um, offset so that a pair stands just inside the row ends beside both
register-file columns, and each register file of the selector with M5 straps
of its own at 1.08 um, joined to its M4 bars and to M6. The top's grid was
derived in the same note (M8 and M9 straps of 2 um at 10 and 12.5 um, M7 on
every partition's centre line).

Both partitions were rebuilt with ``make`` at 8 threads from commit
``16a209d`` (run 09's flow with the new grid scripts), in a build folder of
their own, and signed off. The top was not rebuilt on them, so the top's
figures in the README stay those of run 09.

=========================================  ======================  ======================
figure                                     tile                    selector
=========================================  ======================  ======================
global route, SS WNS / FF hold             +10.1 / +10.0 ps        +10.3 / +10.0 ps
routed, extracted, before ECO              -1.0 / +0.7 ps          -1.3 / +7.7 ps
after ECO, SS WNS / FF hold                +23.3 / +8.0 ps         SELECTOR_ECO
static IR drop, VDD / VSS                  0.37% / 0.32%           SELECTOR_IR
                                           (run 09: 0.65 / 0.62%)  (run 09: 1.58 / 1.57%)
sign-off verdict                           SIGNOFF PASS            SELECTOR_VERDICT
=========================================  ======================  ======================

The denser M5 took routing resource from the signal layers without a router
violation in either partition. Before the ECO the tile's setup came out 20 ps
lower than in run 09 (-1.0 against +19.4 ps) and the selector's 3 ps higher
(-1.3 against -4.4 ps); the ECO repaired both. Not run here: the top on
the new grid, its DRC on 2 um M8 and M9 straps at 1 um spacing, and its IR
drop, for which the floorplan note gives only an analysis of a placed top.
