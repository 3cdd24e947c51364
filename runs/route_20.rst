route_20: the smaller clock tree of cts_19b, routed to sign-off
===============================================================

Run route_20 takes cts_19b (runs/cts_19b.rst), the clock tree without
`sg13g2_buf_16` below its roots, through detailed route, both ECO rounds,
the GDS, the views, the full sign-off and the project's own checks, on
eight threads. Its synthesis, floorplan, grid, placement and scan are
route_19's databases (the same inputs); the tree and every later stage
were run here. The flow change was not landed, so main's flow stays that
of release 1.1.

Result
------

.. code-block:: text

   cts    worst setup slack  0.150 ns (slow)
   grt    worst setup slack  -0.311 ns (slow, global-route parasitics)
   eco    extracted, before the ECO:  slow max -0.315  slow min -0.055  fast max 4.799  fast min -0.056
   eco    timing eco: 74 cells added, moved or resized, 149 nets to route again
   eco    extracted, after the ECO:  slow max 0.051  slow min 0.149  fast max 4.920  fast min 0.032
   eco2   timing eco: 0 cells added, moved or resized, 0 nets to route again

   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing

The first ECO round met setup and hold on the extraction, and the second
had nothing to do. Sign-off passes every check but the two tool items, as
in route_19. The worst setup endpoint is `u_core.u_sram_c.bist_req_reg`
to `u_core.u_sram_x.read_pending_reg/D`.

.. list-table::
   :header-rows: 1

   * - figure
     - route_19 (release 1.1)
     - route_20
   * - tree `sg13g2_buf_16`
     - 1,809
     - 862
   * - routed before the ECO, setup
     - -0.383 ns
     - -0.315 ns
   * - ECO rounds, changed cells
     - 79 and 6
     - 74 and 0
   * - sign-off setup, func and bist, slow
     - +0.232 ns
     - +0.139 ns
   * - sign-off setup, shift
     - +2.021 ns
     - +1.991 ns
   * - sign-off hold, fast
     - +0.057 ns
     - +0.053 ns
   * - clock-pin slew, typical
     - 101.7 ps
     - 104.8 ps
   * - cells, routed
     - 68,343
     - 68,165 (2,155 hold cells against 2,314)
   * - cell area
     - 1,132,922 um2
     - 1,108,442 um2
   * - utilization, floorplan check (sign-off)
     - 54.4% (53.61%)
     - 53.8% (53.07%)
   * - static IR, sign-off VDD and VSS
     - 0.629%, 0.439%
     - 0.603%, 0.426%
   * - IR maps, VDD and VSS
     - 0.420%, 0.343%
     - 0.405%, 0.333%
   * - full-load standard-cell power
     - 1.211 mW (clock 0.705 mW)
     - 1.150 mW (clock 0.647 mW)
   * - one hydrophone live
     - 69.9%
     - 70.8%
   * - receive disabled
     - 24.1%
     - 24.8%

Scan shift (4 of 4 chains), the four-state reset check, clock gating
(99.70%, 17 always clocked), the floorplan check and the IR maps pass;
power fails on both ratios.

.. image:: route_20.png

The smaller tree takes 24,500 um2 off the cell area and 0.6 points off
utilization, which still misses 53%, and it lowers full-load power by
61 uW, almost all in the clock. The ratios then rise a little, since the
workload-independent branches (trunk, master cluster, host domain) keep
their power while full load falls. Setup at sign-off has 0.09 ns less
margin. We did not land the change: it moves both listed misses in
opposite directions and does not close either, and the release's run
stays the reference. Not run: `--release`, the endpoint table and the
views check on this run.
