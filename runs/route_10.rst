route_10: the lanes mapped apart, stopped at global route
==========================================================

Run route_10 is a `make signoff` from a clean checkout of commit f9c19ca on
eight threads: the polyphase accumulators mapped in ABC runs of their own
(synth_10) and the core grown to 2,136 um for 53% utilization. It reached the
global-route stage twice and was stopped there both times, because the
global router did not clear the congestion left by the repair after 90 and
35 minutes. No routed database, GDS or sign-off came of it.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - place_09 / route_09
     - route_10
   * - placed cells
     - 55,165
     - 57,842
   * - cell area at placement
     - 861,063 um2
     - 882,787 um2
   * - utilization at placement
     - 49.6%
     - 48.8%
   * - placed setup, ideal clocks
     - +0.993 ns
     - +0.224 ns (detector, `held` to `quarter_best`)
   * - placement's global-route estimate
     - +0.265 ns
     - -0.538 ns
   * - tree: setup, hold slow, hold fast
     - +0.108, +0.064, +0.013 ns
     - +0.102, +0.138, +0.022 ns
   * - tree: hold cells, tree cells
     - 1,678, 2,295
     - 1,853, 2,266
   * - global route before repair: setup, hold
     - -0.911, -0.782 ns
     - -0.380, -0.601 ns

The accumulators no longer lead: the worst placed path is now the
detector's comparison across lanes. Lane 1 of the polyphase filter is again
split between channel 1 (the median of its named flops at y = 653 um) and
channel 2 (the top tenth above y = 1,168 um), as in route_09, while lanes 0,
2 and 3 stand in channel 2.

Global route
------------

The first route of the stage needed 16 extra iterations to clear overflow
(10 in route_09). Repair then inserted 4,597 buffers in 2,352 nets
(route_09: 4,260 in 2,292), brought setup to +0.028 ns and fixed hold on
1,392 endpoints. The incremental route of the repaired nets did not end::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net12062
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_core.g_history\[3\].u_sram_h.read_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_u_core.clk_ppf_regs

A backtrace showed it in `FastRouteCore::mazeRouteMSMD` under
`GlobalRouter::endIncremental`. It was stopped after 95 minutes. The stage
was changed to let the incremental route end with its congestion and route
the whole design again (857d979), and the run restarted from the tree
database: the repair came out the same, and the full route went through its
30 iterations and then into the same loop, taking the rule off one clock net
every ten minutes. It was stopped after 35 minutes.

The nets whose rule the router took off are clock nets that cross a macro
row. `net12062`, a tree wire from (1,005, 672) to (1,045, 1,149) um, runs
over H2 and C, and `net12070` over B0. Over a macro only Metal5 is free for
signals, and the grid's Metal5 straps over every SRAM take most of it, so a
double-width clock wire there has almost no room. A global route of the tree
database with two congestion iterations put its overflow along the macro pin
edges and over the macros (9,125 congested cells, capacity 0 in some).

The first fix tried took the non-default rule off every clock net whose
pins span a macro before the first route (be8517c, 26 nets of route_10's
tree). On route_10's tree database (runs g2 on eight threads and g3 on
three) the first route then cleared its overflow in 14 iterations instead of
16, with setup at -0.779 ns before repair, but `repair_timing` stopped in
both runs at the same place::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (162, 137) usage=65535 limit=3400

A usage of 65535 is an edge count below zero, which points to the router's
bookkeeping when repair undoes its moves under the incremental route rather
than to the design. The gcell lies near the north-east corner of C, beside
the wiring column. The change was taken out again. The stage now lets both
routes after repair end with what congestion is left, fails at once on any
overflow with its report (seen to fail on the tree database with the layers
derated to 0.9), and so no longer runs for hours. The congestion itself is
open: the next run has to find why the repair's cells leave overflow near
the macro pin edges and the wiring column, which route_09 cleared.

The endpoint table of route_09
------------------------------

Route_09's record put the global-route estimate a median 2.84 ns better
than the routed extraction. That column was read from the saved guides, and
on the same database it gave `total[33]` of lane 1 at +0.428 ns where the
stage itself had reported -1.138 ns. The table now routes the database
again with the stage's settings, which gives -1.432 ns. The loss from global
route to the routed database is therefore much smaller than recorded there,
and route_09's worst path was already failing at global route.
