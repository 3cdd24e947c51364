cts_08: the new macro clock and read register rules on route_07's placement
============================================================================

Run cts_08 took the placed and scan-stitched database of route_07 (commit
13f929b) through the clock tree and global routing again, with the tree and
shift hold scripts of commit 10d8aa3 on seven threads. It judged the fixes
for route_07's timing misses before a routed run.

Clock tree
----------

The branch report shows the two new limits at work. The macro clocks of H0
to H3 now stop 0.3 ns ahead of the earliest register on their data pins
(the sample writer), and H1's read registers stop where the path behind
them would keep less than 1 ns of setup slack::

   wrapper                            branch before_ns target_ns  after_ns
   u_core.g_history[1].u_sram_h       read       3.718     5.491     5.417
   u_core.g_history[1].u_sram_h       macro      3.424     4.666     4.630
   u_core.g_history[3].u_sram_h       macro      3.403     4.665     4.610

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement parasitics
     - route_07 tree
     - cts_08
   * - setup after repair
     - +0.292 ns
     - +0.186 ns
   * - hold after repair (slow, fast)
     - -0.007, +0.032 ns
     - -0.021, +0.034 ns
   * - H1 read registers' clock
     - 6.08 ns (after routing)
     - 5.43 ns
   * - H3 macro clock
     - 5.58 ns (after routing)
     - 4.74 ns
   * - branch delay cells
     - 153
     - 151
   * - hold cells
     - 1,484
     - 1,481
   * - shift hold, worst endpoint
     - host_stage1 (-0.825 ns after routing)
     - -0.268 ns on F0 data pins; host_stage1 met

The hold cells were traced to the pin they end on: 806 of the 1,481 sit on
scan data pins (`SCD`), chain links between registers of different clock
branches, 182 fan out to two loads and the rest are spread over functional
data pins. Lockup latches at more branch changes would save most of them;
that is not done yet.

Every macro input with a driver over 120 um from its pin got a buffer beside
the pin, 499 in all. The legalizer put them 55 um from their pins on
average, behind the read registers.

Global route
------------

Before repair the global-route estimate read -1.377 ns setup and
-0.764 ns hold. Repair reached -0.038 ns setup (route_07's stage: -0.355 ns
at the same point) and the three hold passes ended at +0.050 ns. The
incremental global route of the 4,023 repair buffers then kept shedding the
non-default rules of the polyphase clock nets for congestion
(`GRT-0273`), and after 50 minutes, where route_07's whole stage took 37,
the run was stopped. Most of the 499 macro input buffers stand on the data
pins of H0 to H3 in channel 1, which is also where the polyphase clocks run,
so the buffer rule now takes only inputs driven by a delay cell, the case of
F0's slew miss in route_07 (commit fe9ee3d). Nothing of this run was
routed in detail.
