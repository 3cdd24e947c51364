route_25: clock delay cells after the ECO rounds
================================================

Route_24c missed setup by 0.272 ns at sign-off (-0.404 ns on its own
extraction) on correlator group 0 and polyphase lane 1. Every failing
register took its data from a register clocked 0.4 ns later than itself,
under a clock reconvergence credit of up to 0.57 ns on a 5 ns tree:

.. code-block:: text

   ...g_lane[0].u_lane.tone_early_sum[2]_reg  to ...g_lane[1].u_lane.correction[3]_reg   launch 3.809, capture 3.389 ns
   u_ppf.g_lane[1].booth_one[4]_reg           to u_ppf.g_lane[1].acc_sum[16]_reg       launch 5.309, capture 4.906 ns

Each repair round mended these paths on estimates (+0.028 ns after
repair in the second round) and lost 0.4 to 0.8 ns once its new nets were
routed and extracted. The failing registers had 1.3 to 4.7 ns to spare
on the paths out of them and 0.20 to 0.62 ns of hold into them, too little
for the ECO rounds' one size of delay cell (0.6 ns, taken only with 0.63 ns
of hold).

Fix (84e49b9): a last ECO stage, `make skew`, starts from the repair
round with the best setup on its own extraction and gives each register
still short of setup, worst first, a delay cell on its clock pin, the
smallest of `sg13g2_buf_1`, `sg13g2_dlygate4sd1_1`, `sg13g2_dlygate4sd2_1`
and `sg13g2_dlygate4sd3_1` that brings it to +0.05 ns, and a second cell
where the next size up would take hold under 0.04 ns. A cell stays only
where the paths out of the register keep +0.05 ns and hold into it keeps
0.04 ns at both corners. The stage then repairs shift and bist hold, routes
the changed nets and extracts again.

A first form with one cell a register, run by hand on route_24c's second
round, left two accumulator registers at -0.059 and -0.009 ns (their
hold allowed `dlygate4sd2_1` and not `dlygate4sd3_1`); the second cell
closed them.

Route_25 is `make signoff` of 84e49b9 on eight threads from route_24c's
stages up to detailed routing (same inputs by their stamps). The four
repair rounds gave route_24c's figures again to the picosecond:

.. code-block:: text

   eco2   extracted, after the ECO:  slow max -0.404  fast min 0.029
   eco4   extracted, after the ECO:  slow max -0.463
   skew   registers given a clock delay cell: 28
   skew     u_core.u_corr.g_group[0].g_lane[1].u_lane.correction[3]_reg sg13g2_dlygate4sd3_1 -0.404 to 0.126
   skew     u_core.u_ppf.g_lane[1].acc_carry[18]_reg sg13g2_dlygate4sd2_1+sg13g2_dlygate4sd1_1 -0.345 to 0.094
   skew   timing eco: 39 cells added, moved or resized, 53 nets to route again
   skew   route drc: 0
   skew   extracted, after the ECO:  slow max 0.063  slow min 0.107  fast max 4.828  fast min 0.031
   SIGNOFF FAIL jrx_chip (not signed off): 25 passed; failed: slack; open: mutants, routing
   fail pending/*: nothing fails under the pending row jrx_chip:slack: remove the row
   (again with that row removed, --only slack on the same database)
   PASS  slack        60 of 60 items passed     setup_slack_ns=0.18134 hold_slack_ns=0.049009

.. list-table::
   :header-rows: 1

   * - figure
     - route_24c
     - route_25
   * - setup, func and bist, slow, sign-off
     - -0.272 ns, 11 endpoints
     - +0.181 ns
   * - setup, own extraction of the final database
     - -0.404 ns
     - +0.063 ns
   * - hold, fast, sign-off
     - +0.049 ns
     - +0.049 ns
   * - routed cells
     - 84,881
     - 84,920
   * - cell area
     - 1,361,210 um2
     - 1,361,690 um2

Every other sign-off check passed as in route_24c (DRC, LVS, gate
simulation 24 of 24, bench 18 of 18, electrical 28 of 28, IR); mutants and
routing stay open on their tool rows. The project's own checks: scan shift
4 of 4, four-state reset, clock gating (17 always-clocked flops), ADC window
+12.239 ns and IR maps (0.433% VDD, 0.317% VSS) pass; the floorplan check
fails on utilization (59.0%) and power on both ratios (69.9% and 25.4% of
1.236 mW), as listed. `make views-check` and `signoff run --release` were
not run on this database.
