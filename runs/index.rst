Runs
====

One row for each run that decided something. Figures are at SS with the
sign-off derates and uncertainty; before the clock tree the clock is ideal and
hold is unrepaired. Area is the standard-cell area of the level, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - tile, selector
     - ``b8c46e0``
     - synthesis, COLUMNS 2 and 3
     - 
     - 
     - 
     - 
     - 
     - 2,310 / 4,173 at COLUMNS 2
   * - 02
     - selector
     - ``5dbe78c``
     - placement
     - -33.4
     - -8,505.6
     - -8.5
     - 
     - 
     - 4,163
   * - 02
     - selector
     - ``a3de3c6``
     - placement
     - +45.6
     - 0
     - -8.7
     - 
     - 
     - 4,173
   * - 03
     - tile
     - ``74c60f7``
     - placement
     - +74.5
     - 0
     - -7.9
     - 
     - 
     - 2,310
   * - 03
     - selector
     - ``74c60f7``
     - placement
     - +45.4
     - 0
     - -8.7
     - 
     - 
     - 4,173
   * - 03
     - top
     - ``74c60f7``
     - placement
     - +169.0
     - 0
     - -7.3
     - 
     - 
     - 1,846
   * - 04
     - tile
     - ``696663c``
     - global route; detailed route stopped with 5 violations
     - +11.3
     - 0
     - +10.7
     - 0
     - 5 (router, not final)
     - 
   * - 04
     - selector
     - ``696663c``
     - global route; detailed route failed (DRT-0255)
     - +10.8
     - 0
     - +16.0
     - 0
     - 
     - 
   * - 05
     - selector
     - ``696663c``
     - global route; detailed route not finished
     - +13.4
     - 0
     - +16.3
     - 0
     - 
     - 4,154

   * - 06
     - tile
     - ``2652486``
     - GDS, sign-off run (extracted, SS)
     - -10.1
     - -10.1
     - +2.3 (FF)
     - 0
     - 5 (router); DRC clean
     - 2,979
   * - 06
     - selector
     - ``2652486``
     - GDS, sign-off run (extracted, SS)
     - -31.4
     - -339.6
     - -1.9 (FF)
     - 0
     - 0; DRC clean
     - 4,974
   * - 06
     - top
     - ``2652486``
     - global route; detailed route not finished
     - -71.1
     - -76.8
     - +0.6 (FF)
     - 2,139
     - 174 (router, iteration 8 of 20)
     - 
   * - 07
     - top
     - ``1db8992``
     - GDS, sign-off run (extracted, SS)
     - -2.1
     - -2.1
     - -10.6 (FF, shift); -6.7 (FF, func)
     - 0
     - 0; DRC clean
     - 2,419
   * - 08
     - tile, selector
     - ``615d231`` RTL; flow of ``c570888`` to ``367d6a5``
     - tile detailed route (not kept); selector global route
     - -119.6 (tile, extracted); -12.0 (selector, GRT)
     - -429.1; -23.1
     - -1.3 (tile, FF); -4.4 (selector, FF)
     - 
     - 0 (tile, router)
     - 

   * - 09
     - tile, selector, top
     - ``7d0b144`` to ``e60f2f8`` (see record)
     - GDS and sign-off at every level; tile SIGNOFF PASS
     - +19.1 (tile); +5.3 (selector); +20.2 (top, ECO)
     - 0; 0; 0
     - +8.7; +9.5; +8.8 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,005; 4,958; see record

   * - 10
     - tile, selector
     - ``16a209d``
     - GDS and sign-off, derived power grid; tile SIGNOFF PASS
     - +21.1 (tile); +18.7 (selector)
     - 0; 0
     - +8.0; -2.4 (FF)
     - 0; 0
     - 0; DRC clean
     - 3,005; 4,957

   * - 11
     - every level
     - ``9ea024f``; top ``757d8ad``
     - GDS and sign-off, ECO and touch-up stages; every level SIGNOFF PASS
     - +9.8 (tile); +7.5 (selector); +11.0 (top)
     - 0; 0; 0
     - +10.0; +5.6; +10.0 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,006; 4,957; 2,432

   * - 12
     - every level, release run
     - ``eab0d0a``, then ``79ddef7``
     - clean checkout to GDS and sign-off; first pass top SIGNOFF FAIL (slew 321.3 ps); second pass every level SIGNOFF PASS
     - +14.1 (tile); +7.5 (selector); +13.5 (top)
     - 0; 0; 0
     - +10.0; +5.6; +10.1 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,003; 4,957; 2,445
   * - 13
     - tile
     - ``5bedf8b``, then ``5e323cb``
     - two clean builds to GDS, both run 12's tile; place stage run 17 times more: two layouts on 8 threads, one with mirroring on one thread
     - +10.8 at global route (layout A, run 12's); +10.1 (layout B)
     - 0
     - +20.2; +20.4 at global route
     - 
     - 0 after route
     - as run 12
   * - 14
     - every level
     - ``b0304dd``
     - clean checkout to GDS, sign-off and hand-off views; every level SIGNOFF PASS, every own check passing
     - +14.1 (tile); +7.5 (selector); +9.8 (top)
     - 0; 0; 0
     - +10.0; +5.6; +10.0 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,003; 4,957; 2,443
   * - 15
     - every level
     - ``41d0270``
     - clean checkout with the ECO that routes only what it touched; tile and selector SIGNOFF PASS; top ECO stopped at 2,083 router violations, kept from a route that DRT-1231 cut short
     - +17.6 (tile); +16.2 (selector); top not signed off
     - 0; 0
     - +10.1; +10.0 (FF)
     - 
     - 0; 0; top 2,083 after the ECO
     - 
   * - 16
     - every level
     - ``d067f8a``, top from its clock tree on ``40ec85a``
     - clean checkout with the ECO route one OpenROAD session a route (selector's DRT-1231 retried in a new session, every level routed clean); top failed port skew by 1.5 ps, slow tree nets split, top rebuilt; every level SIGNOFF PASS, every own check passing
     - +17.6 (tile); +11.6 (selector); +19.0 (top)
     - 0; 0; 0
     - +10.1; +10.0; +10.1 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,005; 4,960; 2,409
   * - 17
     - every level
     - selector RTL ``1f627a1``, flow ``077e73b``, bench ``6b5f6de``
     - empty build folder; selector issues each step 9 cycles before its start (9 cycles a pass at K 1, D 8, was 20); each mode timed from clean constraints; selector's DRT-1231 retried in a new session; every level SIGNOFF PASS, every own check passing
     - +17.6 (tile); +11.9 (selector); +8.6 (top)
     - 0; 0; 0
     - +10.1; +9.9; +10.0 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,005; 5,138; 2,407
   * - 18
     - every level
     - clean clone of ``60541c7`` (selector RTL ``2880b48``, flow ``077e73b``)
     - empty build folder; a step held by the read-out starts in the cycle after the release (635 cycles a block at N 64, K 32, D 64, was 644); ``slot_select`` sized by the slot count; first sign-off pass failed the record check on new bench figures only; after ``2edda07`` every level SIGNOFF PASS, every own check passing
     - +12.1 (tile); +5.9 (selector); +62.2 (top)
     - 0; 0; 0
     - +10.0; +9.7; +10.0 (FF)
     - 0; 0; 0
     - 0; DRC clean at every level
     - 3,008; 5,119; 2,405

Records: ``01_columns.rst``, ``02_selector_fanout.rst``, ``03_placement.rst``,
``04_partition_back_end.rst``, ``05_selector_on_track.rst``,
``06_first_full_pass.rst``, ``07_top_routed.rst``, ``08_partial_rebuild.rst``, ``09_budgets_and_eco.rst``, ``10_power_grid.rst``, ``11_touch_up.rst``, ``12_release.rst``, ``13_repeat.rst``, ``14_clean_checkout.rst``, ``15_eco_route.rst``, ``16_session_route.rst``, ``17_selector_pace.rst``, ``18_held_step.rst``. The sign-off command's main
figures of each level are kept in ``signoff.csv``, which ``signoff run
--record`` writes.
