Run 14: every level from a clean checkout of ``b0304dd``
======================================================

``make -j2 handoff`` (which runs ``make signoff`` first) was started on a
fresh clone of commit ``b0304dd`` with an empty build folder, at the
Makefile's 8 threads a level. It rebuilt every level from the RTL through
GDS, the partitions' routed views one corner a session, the sign-off runs
and the project's own checks, then wrote the hand-off views. It returned 0
after 186 minutes. The machine also ran a CI run and, for most of the time,
run 15, so the time is not a measure of the flow alone. The clone had no
locked limits beside it, so the sign-off runs report the lock comparison as
not applicable.

The commit carries, against run 12: the top's five partition reset copies
kept apart in synthesis and placed under each partition's ``rst_n`` pin,
repeaters on the scan inputs at fixed places, input transition limits in
the partitions' timing views, the bus plan's reset and scan section,
``make signoff`` running the project's own checks, the partitions' mutants
in CI, and the mirroring step of placement on one thread. Its ECO still
routes the whole level again from the global routes.

Verdicts
--------

========================  ==============  ==============  ==============
figure                    tile            selector        top
========================  ==============  ==============  ==============
sign-off verdict          PASS            PASS            PASS
setup at SS, func (ps)    +14.1           +7.5            +9.8
hold at FF (ps)           +10.0           +5.6            +10.0
clock-pin slew at TT      50.7 ps         59.3 ps         51.8 ps
placed cells              20,295          34,792          16,052
logic cells               15,632          29,608          12,268
static IR drop            0.37%           0.47%           1.84%
router violations         0               0               0
========================  ==============  ==============  ==============

Every own check that ``make signoff`` runs passed: pin order, clock report,
flat timing, bus plan, plan checks, scan shift on the routed netlists,
latency on the routed netlists and the partition-input probe. Flat timing
across the levels: func +7.5 ps setup at SS and +4.4 ps hold at FF (run 12:
+7.5 and +6.1); shift +4.4 ps hold at FF.

Partition inputs at the top
---------------------------

The probe (``make partition-pins``) now reads every input pin of the five
partitions against the limit that each partition's view gives, which
``flow/views.tcl`` writes from the partition's own input wire (the kit's
320 ps less that wire's slew with an ideal edge). The five inputs of run 12,
from the signed-off SPEF at SS:

===========================  ==============  ==============
pin                          run 12 (ps)     run 14 (ps)
===========================  ==============  ==============
``u_tile0/rst_n``            437.6           28.4
``u_tile1/rst_n``            378.3           31.3
``u_tile3/rst_n``            327.5           31.8
``u_selector/scan_in[1]``    335.0           29.3
``u_selector/scan_in[0]``    330.3           21.4
===========================  ==============  ==============

Over all 2,594 partition input pins the worst slew is 197.3 ps
(``u_selector/seq_block_k[5]``, limit 319 ps) and the least margin 91.1 ps
(``u_tile1/ft_row_in_data[169]``, 115.9 ps against a limit of 207 ps); none is
over its limit. The sign-off command's electrical check at the top reads the
same limits from the views and passed.

The bus plan traces the reset copies and the scan repeaters from the routed
top: each partition's ``rst_n`` is driven over 4.8 to 6.3 um from its own
copy, and the longest scan segment between repeaters is 78.2 um (the plan
allows 25 um and 100 um).

Repeatability
-------------

The tile and the selector came out as in run 12: the tile mirrored 4,361
cells (layout A of run 13) and reads +10.8 ps at global route, +17.4 ps
routed before the ECO and +14.1 / +10.0 ps signed off; the selector
mirrored 13,428 cells and signed off at +7.5 / +5.6 ps, run 12's figures.
Run 15, a clean build of a later commit whose stages before the ECO have the
same inputs, gave the same files as run 14 up to the tile's routed database
and the selector's and the top's clock tree, byte for byte. The selector's
and the top's global-route databases differ in bytes between the two runs;
their timing before the ECO is the same for the selector (-3.9 ps at SS,
+4.6 ps hold at FF). Run 13 found the same kind of difference in the guide
ids that the incremental global route writes.

The top changed against run 12, since its reset and scan nets changed:

=======================================  ==============  ==============
top, SS WNS / FF hold (ps)               run 12          run 14
=======================================  ==============  ==============
global route                             +33.7 / +4.1    -1.9 / +8.2
routed, before the ECO                   +15.5 / -4.6    -16.5 / +2.8
after the ECO                            +13.7 / +6.6    -7.1 / -1.0
after the touch-up                       +14.1 / +10.1   +9.8 / +10.1
signed off                               +13.5 / +10.1   +9.8 / +10.0
=======================================  ==============  ==============

The ECO's electrical repair found 165 slew violations and inserted 192
buffers in 164 nets; hold repair found 67 endpoints.

Unloaded drivers
----------------

Flat timing counts 1,956 drivers without a load (run 12: 1,951).
``make unloaded-drivers`` on this build accounts for every one:

==========================================================  ====  ====  ========  =====
kind                                                        top   tile  selector  total
==========================================================  ====  ====  ========  =====
clock tree dummy load                                       178   916   418       1,512
SRAM read bits above the data (fakeram7_256x32, 64x64)      0     40    232       272
array east edge query_out inverter (dead)                   0     128   0         128
array south edge candidate_out inverter (dead)              0     24    0         24
clock split buffer left without sinks (dead)                2     0     6         8
sort_key_out source bit, dropped by the merge unit (dead)   0     0     8         8
row_valid_q inverter, read by an assertion only (dead)      0     0     4         4
==========================================================  ====  ====  ========  =====

The tile counts are per copy. The eight clock-split buffers without sinks
are left by the clock-tree stage's split of slow nets, a flaw of the flow
that is still open.

Clock balance
-------------

``make clock-report``, arrivals midway between early and late:

=================================================  ==============  ==============
figure                                             SS              FF
=================================================  ==============  ==============
top registers facing tile 0, against tile 0's      29.4 ps late    25.9 ps late
tile port registers, furthest from the mean        25.6 ps         23.4 ps
selector port registers, furthest from the mean    39.1 ps         20.5 ps
=================================================  ==============  ==============

The clock tree is still the builder's, and these figures stay open in
``signoff/pending`` (row ``top_clock_balance``).

Not run
-------

* The lock comparison of the sign-off command (no locked limits beside the
  clone).
* The ECO that routes only what it touched; run 15 runs it.
