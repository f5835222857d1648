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
after ECO, SS WNS / FF hold                +23.3 / +8.0 ps         +18.7 / -2.4 ps
sign-off setup / hold                      +21.1 / +8.0 ps         +18.7 / -2.4 ps
static IR drop, VDD / VSS                  0.37% / 0.32%           0.43% / 0.47%
                                           (run 09: 0.65 / 0.62%)  (run 09: 1.58 / 1.57%)
sign-off verdict                           SIGNOFF PASS            SIGNOFF FAIL (hold)
=========================================  ======================  ======================

The denser M5 took routing resource from the signal layers without a router
violation in either partition. Before the ECO the tile's setup came out 20 ps
lower than in run 09 (-1.0 against +19.4 ps) and the selector's 3 ps higher
(-1.3 against -4.4 ps); the ECO repaired both.

The selector's IR drop now passes, but one hold endpoint misses by 2.4 ps at
FF: ``hold/func/FF: -0.002398 ns (at least 0), _2388_/QN to
g_merge[0].u_merge/u_sort/_4440_/SI``. It is a scan hop whose capture leaf
(a split clock net) is clocked 26 ps after the launch. Before the ECO that
endpoint had +7.7 ps, and the ECO's hold repair worked to 10 ps, but the
ECO's detailed route lays every wire again, the clock nets included, and the
capture clock came out later. In run 09 the same stage moved hold the other
way on both partitions (+4.0 to +8.7 and +5.9 to +9.5 ps). Keeping the clock
nets' wires through the ECO, or a hold margin that covers the re-route, is
the next step.

The selector's sign-off run also failed its IR check formally, because the
open-item row of run 09 no longer failed, and the lock check was not
applicable in that build folder, which has no lock beside it. Both runs read
the configuration of commit ``16a209d``. Not run here: the top on
the new grid, its DRC on 2 um M8 and M9 straps at 1 um spacing, and its IR
drop, for which the floorplan note gives only an analysis of a placed top.
