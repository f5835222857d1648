Run 01: array columns from the first synthesis
==============================================

We synthesized the tile and the selector at commit ``b8c46e0`` with
``make synth-tile synth-selector`` (Yosys, LVT at SS, 8 threads), once as
committed (COLUMNS = 2) and once in a scratch copy with COLUMNS set to 3 in
``knn_pkg``. The counts are the flow's own ``1_synth.cells`` reports.

=========  ==========  =================  ==========  =================
COLUMNS    tile cells  tile logic_cells   selector    selector
                                          cells       logic_cells
=========  ==========  =================  ==========  =================
2          16,330      15,632             32,208      29,590
3          22,482      21,516             43,558      39,937
=========  ==========  =================  ==========  =================

The specification estimates 19,000 cells per tile, 21,000 for the selector and
about 109,000 in all. COLUMNS = 3 brings the tile nearer its estimate (2,516
above against 3,368 below), but the selector grows with the tile's columns,
because each merge unit sorts 4 x COLUMNS candidates a step. At 3 columns the
selector reaches 39,937 logic cells, 1.9 times its estimate and past the 1.5
times that the size check allows, and the block's logic grows from about
102,000 to about 136,000 cells. At 2 columns the levels together sit within
6% of the 109,000 estimate.

We keep COLUMNS = 2, the planned value. A block at N = 1,024 and D = 64 then
takes 128 passes of 64 cycles, 8,192 cycles. The tile stays 18% under its
estimate and the selector 41% over it. The selector's excess is mainly its
5,867 flops: eight sort buffers of 8 keys and eight banks of candidate slots.

Not run: placement at COLUMNS = 3.
