Run 13: the tile's build repeats, but for the mirroring step of placement
=========================================================================

A clean build of one commit on another machine gave a tile that differs
from run 12's (setup +10.1 / -0.8 / +9.8 ps at global route, routed before
the ECO and signed off, against +10.8 / +17.4 / +14.1 ps). We built the tile
twice at ``5bedf8b``, whose tile inputs equal run 12's, with ``make THREADS=8
gds-tile`` from an empty build folder on the machine of run 12, and compared
every stage's output with run 12's.

Two clean builds
----------------

==========================================  ==============================  ==============================
output                                      run 13a against run 12          run 13b against run 12
==========================================  ==============================  ==============================
``1_synth.v``                               identical                       identical
floorplan to clock tree (``.odb``)          identical                       identical
global route (``.odb``)                     guide ids of 7 nets differ      identical
route, ECO, touch-up, finish (``.odb``)     guide ids carried on            identical
DEF, SPEF, timing, paths, swap lists        identical (SPEF date aside)     identical (SPEF date aside)
stage logs                                  identical (run times aside)     identical (run times aside)
GDS                                         record dates only               record dates only
==========================================  ==============================  ==============================

Both builds gave run 12's tile. The one byte difference comes from the
global router's incremental update after repair, which wrote the guides of
the nets that it routed again in another order. The guides are the same,
only their ids differ, for example for ``u_array/_0247_``:

.. code-block:: text

   run 12, 13b   117572 117573 117574 117575 117576 117577 117578 117579 117580
   run 13a       49650 49649 49648 49647 49646 49645 49644 185917 185918

Nothing later reads that order. The routed DEF and every extraction came out
the same.

Placement does not repeat
-------------------------

We then ran single stages again from run 13a's inputs, at 8 threads, to see
whether the number of processors mattered. The place stage did not repeat
with or without a processor limit. From one global placement it gave two
layouts:

.. code-block:: text

   [INFO DPL-0020] Mirrored 4361 instances     layout A (run 12, 13a, 13b)
   [INFO DPL-0022] HPWL after           182187.3 u
   [INFO DPL-0020] Mirrored 4362 instances     layout B
   [INFO DPL-0022] HPWL after           182187.5 u

Everything before ``optimize_mirroring`` logs the same in both, and the
placement timing is the same (+8.0 ps). The layouts differ from the clock
tree on.

==========================================  ====  ==========  ==========
place stage of the tile                     runs  layout A    layout B
==========================================  ====  ==========  ==========
8 threads (run 12, 13a, 13b, 4 stage runs)  7     3           4
8 threads on 4 processors (``taskset``)     3     1           2
8 threads, ``OMP_NUM_THREADS`` 4, 8 or 15   3     3           0
mirroring on one thread                     7     7           0
==========================================  ====  ==========  ==========

Both layouts came with all 15 processors and with 4, so the processor count
does not decide the layout. The mirroring step does not repeat on several
threads, and two clean builds agreeing was chance. Synthesis read the RVT
views in directory order, which differs between file systems, but four
orders gave the same tile netlist and two the same selector netlist. It now
reads them sorted (``bcafd22``).

Fix
---

The place stage runs ``optimize_mirroring`` on one thread (``5e323cb``).
With it, the tile's place stage gave layout A in 7 runs of 7, and the top's
place stage gave run 12's database byte for byte. The selector's did not: on
one thread it mirrors 13,427 cells, where run 12 mirrored 13,428. The
selector must therefore be rebuilt from its placement and signed off again,
and the top after it, because the top's placement reads the selector's
placed abstract.

Not run
-------

* The other machine's databases were not available, so its first differing
  stage is inferred from the layouts seen here, not seen.
* Layout B was taken through the clock tree, which gave the same setup
  (+15.9 ps) in another database, and global route, which gave +10.1 ps at
  SS where layout A gives +10.8 ps. That is the other machine's figure. It
  was not signed off.
* No level was signed off, and the selector and the top were run through
  their place stage alone.
