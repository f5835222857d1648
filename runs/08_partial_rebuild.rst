Run 08: partial rebuild of the partitions (cut off)
===================================================

The partitions were rebuilt from the RTL of commit ``615d231`` (the shared
assertion guard; netlists byte-identical to the previous RTL commit's) with
the tile's SRAMs stacked 0.192 um apart (``c570888``) and the clock-net split
(``367d6a5``), at 8 threads, with ``make route-tile route-selector``. The
session ended during the selector's detailed route; no database of this run
is kept, and no sign-off run was made. Figures are from the stage reports.

Clock tree
----------

A scratch run of the clock-tree stage on the tile's placement found a leaf
that carried the clock pins of three SRAMs along the north edge, up to 60 um
apart: 311 ps of slew at SS on placement wires, the cause of run 06's 166 ps
at TT. Two gated-clock branches had registers up to 100 um from their branch
point (118 and 126 ps). The split put three BUFx12 beside the drivers; no
register or SRAM clock pin was then over 70 ps at SS on placement wires. Clock
tree, tile: SS WNS +9.9 ps, FF hold +10.0 ps (``6_1_cts.timing``).

Global and detailed route
-------------------------

==============================  ======================  ======================
figure                          tile                    selector
==============================  ======================  ======================
global route, SS WNS / TNS      -96.7 / -264.7          -12.0 / -23.1
global route, FF hold           +9.8                    -4.4
detailed route violations       0 (16 minutes)          not finished
routed, extracted, SS WNS/TNS   -119.6 / -429.1         
routed, extracted, FF hold      -1.3                    
==============================  ======================  ======================

The tile's router ended with no violation, which is the first sign that the
SRAM spacing removed run 06's five M4 markers; sign-off's routing check has
not judged it. The tile's worst setup path is run 06's: ``ft_row_in_data[163]``
into the feedthrough station behind an HB4 hold cell (209 ps at SS, 278 ps
slew) placed ahead of the port buffer. The extracted figures come from the
report stage run on the routed database, before any ECO; the ECO stage, which
makes such delay cells smallest and repairs again, has not run.
