Run 02: selector setup after placement
======================================

The first placement of the selector (``make place-selector``, 8 threads, ideal
clock, SS with 5% derates and 28 ps of uncertainty) missed setup. The RTL was
that of commit ``5dbe78c``.

::

    Startpoint: u_control/_369_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_merge[0].u_merge/u_sort/_4487_
       65.05   65.05 ^ u_control/_369_/QN (SDFHx1_ASAP7_75t_L)
       ...
       47.98  352.37 v g_merge[0].u_merge/place4537/Y (BUFx6f_ASAP7_75t_L)
       ...
      915.17   data arrival time
      -33.37   slack (VIOLATED)

The start point is the step counter in ``knn_sel_control``. Its decode,
``sort_from_list``, selects between the list key and the candidate key of all
eight merge units, 37 bits each, so the placer built a buffer tree of five
levels (about 230 ps) before the key reached the sort buffer's compare chain,
which is itself about 480 ps.

The fix in commit ``a3de3c6`` gives the control's next-cycle values of
``sort_from_list`` and ``list_in_valid`` and registers a copy in every merge
unit. The selector's unit bench passed at COLUMNS 1, 2 and 3 afterwards. The
worst path now starts at a unit's own select register and ends in the same
sort buffer.

==========================  ===========  ==========  ==========
run                         WNS (ps)     TNS (ps)    hold (ps)
==========================  ===========  ==========  ==========
before, ``5dbe78c``         -33.4        -8,505.6    -8.5
after, ``a3de3c6``          +45.6        0           -8.7
==========================  ===========  ==========  ==========

Hold is before the clock tree and before any hold repair, so its figure is
not yet meaningful.
