Partition budgets
=================

Every port of a tile and of the selector is registered inside the partition.
Inputs go through a port buffer to an input register and outputs come from an
output register through a port buffer, and the feedthroughs pass through
exactly one register. The port buffers are added at placement, since
sign-off wants a buffer at every port that switches. A
path that crosses a partition boundary therefore starts and ends at registers,
and it has three parts: the path inside the launching level, the wire and any
station at the top, and the path inside the capturing level.

Each input and output delay is counted from the mean clock arrival at the
partition's registers, which the top balances against its own registers (the
clock report measures both). Uncertainty and on-chip variation stay in each
level's own analysis and are not part of a budget.

Latest arrival
--------------

A hop across a boundary has 938 - 28 = 910 ps after the setup uncertainty. We
split it by where the wire is, not by a fixed share:

* The launching side gets 270 ps. That covers its register's clock-to-output
  at SS (about 60 ps), up to 50 um of wire inside the partition (the
  feedthrough stations stand near the middle of a tile, 50 um from either
  side edge) and the port buffer, with room for a register clocked 10 ps after
  the mean.
* The top's wire gets 30 ps. Partitions face each other across channels of
  9.72 um, and every station stands within 10 um of the span of the pins it
  serves, so no top wire of a boundary hop is longer than about 40 um.
* The capturing side gets the remaining 610 ps, from the pin to the setup
  check of its input register. That leaves room for hold padding on the
  longest internal input wire.

An input therefore arrives 270 + 30 = 300 ps after the mean clock arrival at
the latest, and an output is due 30 + 610 = 640 ps before the next edge. The
budgets of the two sides of every hop add to the cycle: 300 + 610 = 910 and
270 + 640 = 910.

Earliest arrival
----------------

With a minimum delay of 0 ps, an input register clocked later than the mean
needs its whole offset plus the 8 ps of hold uncertainty as delay cells, and
hold repair at FF then chose delay cells that cost 200 ps at SS (runs 06 and
08). The real earliest arrival is the launching register's clock-to-output
at FF, plus the port buffer when the launch is inside another partition, less
how early the launching register may be clocked.

==========================================  =========  ==============================
part                                        ps         source
==========================================  =========  ==============================
clock-to-output at FF, fastest flop         22.3       ``DFFHQNx1`` SLVT, smallest
                                                       slew and load in its table
same with the 0.95 early derate             21
port buffer at FF, fastest                  9.9        ``BUFx2`` SLVT, smallest entry
same with the 0.95 early derate             9
launching register clocked early by         10         port registers held within
                                                       10 ps of their level's mean
==========================================  =========  ==============================

An input launched by the top's stations (reset, scan, load and broadcast buses,
the sequencer and ``eg_ready``) arrives no earlier than 21 - 10 = 11 ps. An
input launched by another partition (a tile's own fetch, its feedthroughs and
the selector's rows) arrives no earlier than 21 + 9 - 10 = 20 ps. Outputs keep
a minimum of 0 ps, which every register output meets.

The 10 ps allowance holds only while the port registers of every level sit
within 10 ps of that level's mean clock arrival. Sign-off allows 30 ps, so the
clock report's port offset is read against this figure, and flat timing across
the levels checks the sum. In run 12 the tile's port registers reached 16.5 ps
and the selector's 13.5 ps before their means at FF, so the allowance is not
yet held by the clock tree, while flat timing held with 6.1 ps of hold slack.

Budget table
------------

=============  ==========================================  =========  ==========  ==========  ===========
level          port group                                  direction  min         max (func)  max (shift)
=============  ==========================================  =========  ==========  ==========  ===========
tile           ``rst_n``, ``scan_in``                      in         11 ps       300 ps      6,000 ps
tile           ``scan_en``                                 in         11 ps       case 0      6,000 ps
tile           ``scan_out``                                out        0 ps        640 ps      6,000 ps
tile           load bus (``load_*``)                       in         11 ps       300 ps      6,000 ps
tile           broadcast (``bcast_*``)                     in         11 ps       300 ps      6,000 ps
tile           own fetch (``req_*``)                       in         20 ps       300 ps      6,000 ps
tile           own fetch (``row_*``)                       out        0 ps        640 ps      6,000 ps
tile           feedthroughs (``ft_req_in_*``,              in         20 ps       300 ps      6,000 ps
               ``ft_row_in_*``)
tile           feedthroughs (``ft_req_out_*``,             out        0 ps        640 ps      6,000 ps
               ``ft_row_out_*``)
selector       ``rst_n``, ``scan_in``                      in         11 ps       300 ps      6,000 ps
selector       ``scan_en``                                 in         11 ps       case 0      6,000 ps
selector       ``scan_out``                                out        0 ps        640 ps      6,000 ps
selector       sequencer (``seq_block_*``, ``seq_ready``)  in         11 ps       300 ps      6,000 ps
selector       sequencer (``seq_drained``,                 out        0 ps        640 ps      6,000 ps
               ``seq_block_done``)
selector       row fetch (``req<t>_*``)                    out        0 ps        640 ps      6,000 ps
selector       row fetch (``row<t>_*``)                    in         20 ps       300 ps      6,000 ps
selector       egress (``eg_ready``)                       in         11 ps       300 ps      6,000 ps
selector       egress (``eg_valid``, ``eg_data``,          out        0 ps        640 ps      6,000 ps
               ``eg_last``)
=============  ==========================================  =========  ==========  ==========  ===========

In shift the enable is timed as an input with the same minimum, and the 10 ns
clock leaves 6,000 ps to the outside. Every input, the clock included, is
driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF, as at the top's ports.
The timing views of a partition are written without the driving cell, because
it would otherwise be counted into every arc of the view. Each level's
sign-off configuration holds its SDC to these figures.

The top's own ports have 375 ps of input and output delay in func and 3 ns in
shift, from the mean clock arrival, with a minimum of 0 ps and the same driver
and load.

Scan inputs at the top
----------------------

A scan input reaches only the scan input of its chain's first flop. In func
the enable is held low by case analysis, so that flop takes its functional
input and the scan input's value is never captured. The top's SDC gives these
paths a second cycle in func rather than none, which keeps the first flops
constrained, and the top-level testbench asserts that ``scan_en`` stays low
throughout. Before this, flat timing missed setup by 14.8 ps on ``scan_in[8]``
into the selector's first scan flop, whose 375 ps budget and wire both span
half the die (run 07).

What is not yet checked
-----------------------

The budgets are held only in each level's own analysis, and the top's wires
are judged against the partitions' routed views. Flat timing across the levels
(``make flat-timing``) checks the sum. The SRAM views are typical only, so
every path through an SRAM is an estimate.
