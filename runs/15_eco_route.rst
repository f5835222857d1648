Run 15: an ECO that routes only what it touched
===============================================

``make -j2 handoff`` was started on a fresh clone of commit ``41d0270`` with
an empty build folder, at 8 threads a level, beside run 14 on the same
machine. The commit differs from run 14's (``b0304dd``) in the ECO stage
alone:

* extraction for repair runs in an OpenROAD session of its own, so that the
  routed database keeps the router's patches;
* the detailed router routes only the nets that the ECO released (those on
  new, moved or resized cells and those whose pins changed) and keeps every
  other net's wires; a pin without an access point (DRT-1231) releases its
  net too and the route runs again;
* where violations remain, the nets that the router's report names are
  released and routed again, twice at most, and after that every signal
  wire is taken up and the level is routed again from its global routes, as
  in runs 09 to 14;
* setup repair takes no delay cell, as electrical repair already did;
* one slew margin of 30% at every level (the partitions had 15%);
* ``6_4_eco.route`` records the nets released and rewired, the rounds, and
  slack and worst slew before and after the route.

The partitions' stages before the ECO have the same inputs as in run 14 and
gave the same figures (run 14's record, Repeatability). The top's back end
reads the partitions' routed views, which the ECO changes, so the top
differs from its clock tree on: routed before the ECO it read -23.5 ps at SS
and +3.7 ps hold at FF (run 14: -16.5 and +2.8).

Partitions
----------

Both partitions routed clean in the first pass, with no pin access retry
and no violation round.

====================================  ================  ================
figure                                tile              selector
====================================  ================  ================
cells new, moved or resized           73                71
nets released                         142               138
nets whose wires changed              183               209
ECO detailed route                    13.6 min          16.5 min
  (run 14, whole level)               15.2 min          26.1 min
router violations after the route     0                 0
SS WNS / FF hold after the ECO (ps)   +17.2 / +9.8      -3.9 / +3.9
  (run 14)                            +17.6 / +8.9      -4.2 / -3.0
after the touch-up (ps)               +17.2 / +10.1     +16.2 / +10.0
  (run 14, signed off)                +16.4 / +10.0     +7.5 / +5.6
worst slew after the route            223.8 ps          231.0 ps
====================================  ================  ================

The times are wall-clock on a machine that ran two builds side by side.

The line ``kept_slew_growth_percent`` of this run is wrong: it read 194% on
the tile and 242% on the selector, on pins whose nets repair had split. The
database escapes the brackets of hierarchical names and timing does not, so
the released pins were not matched. Commit ``066abf7`` strips the escapes.
The 30% margin rests on run 12's figures, not on this line.

Top
---

Repair found 162 slew violations and inserted 186 buffers in 161 nets, and
60 hold buffers; the ECO released 466 nets. The first route stopped once on
a pin without an access point (``u_load_station0/_320_/SE``), released that
net and ran again. It went from 6,867 violations after the first iteration
to 2,083 from the sixth on, and stayed there to the twentieth. The report
named 826 signal nets; releasing them and routing again ended at 2,083
violations both times.

==========================  =====
violation (second round)    count
==========================  =====
short                       1,633
end-of-line keep-out        291
metal spacing               89
cut spacing table           33
end-of-line spacing         29
cut short                   8
==========================  =====

All 2,083 lie in the strip below y = 40 um, where the stations, ingress,
egress and sequencer stand, spread over its whole width: 825 on M2, 668 on
M4, 333 on M6. The stage then took up every signal wire and routed the top
again from its global routes, as run 14 did, and that route also ended at
2,083 after twenty iterations. The stage stopped with an error and ``make``
returned 2 after 170 minutes; the top was not signed off in this run.

Cause
-----

The count never changed because it comes from the first route of the
session, which the pin-access error cut short. That route's first iteration
reached 1,471 violations at 40% of its work, stopped on DRT-1231 and then
showed 2,083 at 60%:

.. code-block:: text

   Completing 40% with 1471 violations.
   Completing 50% with 1471 violations.
   [ERROR DRT-1231] Pin u_load_station0/_320_/SE does not have access point
   Completing 60% with 2083 violations.

Every later route in that session, the one after the access retry, both
rounds and the whole-level route, reported 2,083 violations at the first
10% of its first iteration, before it had routed much, and ended at 2,083.
Run 14's whole-level route of the same stage started at 0. The router
therefore keeps the aborted route's state (its violations at least) for
the rest of the OpenROAD session, and neither releasing nets nor taking up
every wire in the database clears it. An earlier trial on a development
build of the top ended the same way, at 133 violations after one access
retry; the two partitions, which had no access retry, routed clean.

The router's internal state was not inspected. The cause was then tried on
the same inputs (run 15's routed top and partition views, 8 threads): a
copy of the branch's ECO stage ran as far as the access error, which came
on the same pin, released that net, wrote the database and stopped, and a
new OpenROAD session read that database and ran the detailed route alone.
It started from 0 violations and ended with 0 after four iterations
(4,784, 118, 1, 0), in 13.9 minutes, keeping the wires of every net that the
ECO had not released. Extracted in a third session, the top read -5.9 ps
at SS and +2.0 ps hold at FF (run 14 after its ECO: -7.1 and -1.0, which
its touch-up took to +9.8 and +10.1). The touch-up, finish and sign-off were
not run on it.

The fix is therefore to run every detailed route of the ECO, and the retry
after DRT-1231 above all, in an OpenROAD session of its own, reading the
database that the previous session wrote. The trial above was a one-off
script outside the repository; the stage itself was not changed.

Outcome
-------

* The main line returns to run 14's ECO (the whole level routed again),
  since that is the flow that signed off. The incremental route stays on
  the branch ``ecoroute``.
* The partitions gained from the incremental route. The selector read
  +16.2 / +10.0 ps after the touch-up and signed off at +16.2 / +10.0 ps
  (SIGNOFF PASS; run 14: +7.5 / +5.6), the tile +17.2 / +10.1 ps and
  +17.6 / +10.1 ps (SIGNOFF PASS; run 14: +14.1 / +10.0). No top was built
  on them, so these partitions are not part of a signed-off top.
