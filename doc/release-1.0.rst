Release 1.0
===========

Release 1.0 of Dubreka-KNN is commit ``66c2329``. Its figures come from run 12
(``runs/12_release.rst``), which built every level from a clean checkout:
first at commit ``eab0d0a``, then, after one fix, at commit ``79ddef7``. The
files that build the design are those of ``79ddef7``. The release commit adds
only documents and records: the run's record, the README's figures, the
run 12 figures in the budgets, integration and verification documents, this
note, ``signoff/pending``, ``runs/signoff.csv`` and the layout pictures
(``git diff --stat 79ddef7 66c2329``). The release is named by its commit
alone, since a tag does not travel with the branch.

What is signed off
------------------

The sign-off command gives SIGNOFF PASS on ``knn_tile``, ``knn_selector``
and ``knn_top`` (second pass of run 12):

===============================  ============  ============  ============
figure                           tile          selector      top
===============================  ============  ============  ============
setup at SS, func                +14.1 ps      +7.5 ps       +13.5 ps
hold at FF                       +10.0 ps      +5.6 ps       +10.1 ps
static IR drop (worst rail)      0.37%         0.47%         1.83%
die area                         19,561 um2    11,845 um2    121,535 um2
===============================  ============  ============  ============

The project's own checks passed on the same levels, in the same
``make handoff``: flat timing across the levels in func and shift (+7.5 ps
setup at SS, +6.1 ps hold at FF), the scan shift of every chain on the routed
netlists, the latency bench on the routed netlists (equal to the RTL's), the
bus plan, the south-edge pin order, utilization and SLVT share, and the clock
report. The hand-off views (GDS, LEF, Liberty and SPEF per corner, netlists,
SDC per mode) are those that ``make handoff`` writes under
``build/handoff``, listed in ``doc/integration.rst``.

What is open
------------

The rows of ``signoff/pending``, all of them the project's own:

* ``locked_cells``: the locked cell-count limits are twice the
  specification's estimates.
* ``top_clock_balance``: the top's registers facing tile 0 are clocked
  26.5 ps late at SS, and the partitions' port registers sit up to 16.5 ps
  before their means at FF, against 10 ps in the budgets. Flat timing holds.
* ``partition_pin_slew``: five partition inputs at the top (three tile
  resets and two selector scan inputs) see 327 to 438 ps of slew at SS, over
  the 320 ps limit. The partitions' timing views give their pins no limit, so
  no check of sign-off or repair judges them; a probe found them.
* ``partition_mutants``: nine mutants survive the partitions' benches, with
  each level above its bars.

The clock tree is the builder's, mended after routing by Vt swaps, and the
top's port skew at FF passes by 2.9 ps. Figures on paths through the SRAM
macros rest on their typical-only timing views and are estimates.

After the release
-----------------

The commit that follows the release commit makes ``make signoff``
stop on any verdict other than PASS or OPEN; in run 12's first pass it had
printed the top's FAIL and gone on.
