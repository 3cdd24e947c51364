grt_19a: area recovery at global route
======================================

Utilization is 54.4% of the core less the keep-out against 53%. The die
can grow only to 2,848 um under the outline goal (about 53.9%), so 53%
needs about 60,000 um2 less cell area at the present die, or about
38,000 um2 less at the largest die. In route_19 the long-wire repeaters
alone are 5,215 `sg13g2_buf_8` (123,000 um2), sized by `repair_design`
for slew and not by timing, so we tried downsizing on paths with slack.

Run grt_19a is the global-route stage of a copy of fc0c246 with one
change, run on route_19's clock-tree database (8 threads): after setup
repair, `repair_timing -recover_power 100 -setup_margin 0.5`, before hold
repair. The change was not landed.

.. code-block:: text

   [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
       final |     -0.6% |     4718 |   -0.091 | u_core.u_cfg.x_req_reg/D
   [INFO RSZ-0141] Resized 4718 instances.
   area recovery: 13993 um2 of cells freed
   round 1 on the final route: setup -0.964 ns, 947 core pins over a slew or capacitance limit

.. list-table::
   :header-rows: 1

   * - figure, end of global route
     - route_19
     - grt_19a
   * - cell area
     - 1,131,982 um2
     - 1,115,241 um2
   * - utilization, core less keep-out
     - 54.3%
     - 54.0%
   * - worst setup, slow
     - -0.525 ns
     - -0.106 ns
   * - worst hold, fast
     - +0.025 ns
     - -0.028 ns
   * - core pins over a slew or capacitance limit
     - 56
     - 947 (up to 2.24 ns against 0.75 ns)
   * - fanout buffers `sg13g2_buf_1`
     - 1,050
     - 2,624

The recovery gave 1.5% of the cell area and stopped on negative slack. It
sized fanout buffers down to `sg13g2_buf_1`, whose slew on the final route
breaks the limit on 947 pins, which the ECO would buffer again. It is
far short of the 60,000 um2 that 53% needs, and was dropped. The better
setup slack at global route comes with those slew misses and was not
followed through detailed routing.
