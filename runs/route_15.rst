route_15: the counter compare, the wire model and a second repair
==================================================================

Three runs tried the fixes for route_14's two setup misses and for the
loss between global route and detailed route. Route_15a and route_15b are
`make signoff` runs from clean checkouts. Route_15a was stopped in sign-off's
DRC and route_15b after its first ECO round, to free their cores. Route_15c
reused route_15b's stages up to the clock tree, whose inputs it shares, and
ran on to a full sign-off.

Cause
-----

Route_14's two failing endpoints (`master_enable_reg` -0.173 ns, the
controller gate's enable -0.059 ns) took `sample_index` through a ten-gate
compare, about 2 ns, then across the core to the clock controller, which is
clocked 3.6 ns earlier.

Its endpoint table lost a median 1.12 ns from global route to routed. We
read the worst paths on route_14's global-route and routed databases side by
side. The clock arrivals agreed within 15 ps, and the loss sat in the data
nets, whose routed capacitance was 1.3 to 2 times the estimate. Over all
66,334 signal nets, the slow extraction against the global-route estimate:

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - extracted over estimated
   * - under 5 fF
     - 29,839
     - 0.61
   * - 5 to 20 fF
     - 20,626
     - 1.01
   * - 20 to 70 fF
     - 14,694
     - 1.34
   * - 70 to 200 fF
     - 1,158
     - 1.28
   * - all
     - 66,334
     - 1.19

Fixes
-----

- route_15a (5c6699b): the ADC writer registers the last write of a hop
  (`hop_last`), so the controller's hop request leaves a register.
- route_15b (5b4f7fd): the slow corner's signal capacitance is scaled by
  1.3 at every estimating stage, and global-route repair puts repeaters
  every 600 um instead of 400 um.
- route_15c (6b4750d): global route repairs once more on the guides of its
  final full route, since that route takes other paths than the
  incremental one that repair judged. It shares route_15b's stages up to
  the clock tree.

Result
------

.. code-block:: text

   15a grt   repair final:  WNS +0.001  (setup, incremental route)
   15a grt   worst setup slack  -0.625 ns (slow, global-route parasitics)
   15a eco   extracted, before the ECO:  slow max -4.470  slow min -0.011  fast max 3.770  fast min -0.067
   15a eco2  extracted, after the ECO:  slow max -2.162  slow min 0.067  fast max 4.551  fast min 0.031
   15c grt   before the second repair, on the final route:  worst slack max -1.406
   15c grt   second repair final:  WNS -0.149, 3 endpoints
   15c grt   worst setup slack  -1.786 ns (slow, global-route parasitics)
   15c eco   extracted, before the ECO:  slow max -3.223  slow min -0.088  fast max 4.180  fast min -0.210
   15c eco2  extracted, after the ECO:  slow max -2.827  slow min -0.340  fast max 4.278  fast min -0.159

.. list-table::
   :header-rows: 1

   * - figure
     - route_14
     - route_15a
     - route_15b
     - route_15c
   * - placed cells, utilization
     - 57,842, 48.8%
     - 58,009, 48.9%
     - 59,538, 49.9%
     - as 15b
   * - placement WNS (ideal clocks)
     - +0.224
     - +0.457
     - -0.030
     - as 15b
   * - global route, final (ns)
     - -0.556
     - -0.625
     - -2.828
     - -1.786
   * - routed, before the ECO (ns, endpoints)
     - -2.264, 121
     - -4.470, 146
     - -4.470, 79
     - -3.223, 77
   * - after two ECO rounds (ns)
     - -0.305
     - -2.162
     - not run
     - -2.827
   * - repeaters of global-route repair
     - 4,063 on 2,299 nets
     - 4,148 on 2,363 nets
     - 1,702 on 992 nets
     - as 15b

The compare fix holds. In route_15a's partial sign-off the clock
controller's endpoints pass (`master_enable_reg` +0.147 ns, the controller
gate +0.299 ns, both now worst from `hop_event_reg`), and its seven setup
misses (-2.008 ns) sit in one correlator lane, whose `correction` and
`slot` registers are clocked 0.83 ns apart. The scaled wire model brings the
estimate closer. Route_15c's global route read -1.786 ns and its routed
database -3.223 ns, against -0.625 and -4.470 ns in route_15a. The model
costs 1,500 placed cells (+44,000 um2 at placement), and the 600 um repeater
length gives back 2,400 repeaters at global route.

All three routed databases miss worst on the same path. It runs from
`sample_index[1]` through two hold delay cells (1.8 ns) and the increment's
carry chain to `sample_index[10]` (named `adc_h_addr[7]` and `[8]` after
synthesis). The delay cells serve the hold of the history memories'
byte-mask pins, decoded from the counter, whose clocks arrive late behind
the memory root gates. In route_14 the hop compare shared that carry chain,
and the path did not show. Route_16 gives the memory pins registers of their
own.

Route_15c's sign-off is SIGNOFF FAIL with 23 checks passed (failed:
clocks, electrical; open: mutants, routing, slack). DRC, LVS, antennas,
equivalence, gate simulation, crossings and IR (0.669%) pass. What fails
sits in correlator lane 0, whose nets reach 300 fF:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.7139 ns, ...g_lane[0].u_lane.correction[4]_reg/Q to ...slot[7]_reg/D; 5 of 13168 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.32026 ns, ...g_lane[0].u_lane.slot[14]_reg/Q to ...slot[6]_reg/SCD; 1 of 13106 endpoints miss
   fail slew/func/typ_1p20V_25C: 207.76 ps (at most 150), ...g_lane[0].u_lane.slot[6]_reg/CLK; 1 of 5680 pins over
   fail capacitance/func/slow_1p08V_125C: ...g_lane[0].u_lane.capture[23]_reg/Q 316.6 fF (at most 300), _090910_/Y 308.1 fF

The same endpoint had +1.751 ns in route_14. Lane 0's cells spread over the
same box in both runs (about 360 by 600 um), but in route_15c its path from
`correction[4]` runs through nets of 212, 303 and 134 fF, and its `slot`
registers hang on the lane's step gate about 0.8 ns before the position
gate of `correction`. Route_15a, with another placement of the same
netlist, misses on the same endpoint. We have not found why the new netlist
spreads this path.

Sign-off's utilization is 53.75% with 68,660 cells and 1,139,487 um2 of
cell area (route_14: 53.07%, 69,116 cells, 1,108,615 um2).

The project's own checks on route_15c's final netlist pass scan shift (4 of
4 chains), the four-state reset check, clock gating and the IR maps (0.484%
VDD, 0.374% VSS). Power fails on both ratios (70.2% and 26.2% of a 1.26 mW
full load). The floorplan check fails on one chain:

.. code-block:: text

   FAIL  chain 3: scan_in[3] to scan_out[3], 1419 flops, 2 lockup latches, last u_core.u_ppf.g_lane\[1\].acc_carry\[14\]_reg
         (no lockup latch from core_host_data\[6\]_reg to u_core.u_clkrst.u_host_reset_sync.stage1_reg)

The stitching by location put a core register ahead of the host reset
synchronizer without a lockup latch. Sign-off's shift-mode hold on that link
is +1.645 ns at the fast corner and more at the others, so the miss is
against the project's rule, not a failing path.

.. image:: route_15c.png
   :width: 400

The ECO did not converge on these databases. Route_15c's second round
estimated -0.742 ns on its changed nets and extracted -2.827 ns, worse than
before the round (-2.106 ns), with a hold miss of 0.340 ns at the slow
corner.

Not done, and faults found
--------------------------

- The second global-route repair runs timing repair only. In route_16 its
  incremental reroute left one history-memory data pin on a 375 fF route
  with a 5.6 ns slew (-6.581 ns at global route), which `repair_design`
  would have caught.
- Route_15a's partial sign-off also failed antenna (two nets over the ratio
  after the ECO route) and slew (four pins at 2.93 ns against 2.51 ns);
  its DRC was not run to the end.
- Route_15b was stopped after its first ECO extraction, to free its cores.
