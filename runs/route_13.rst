route_13: the ECO routes on the tracks that are free
====================================================

Run route_13 takes route_11's databases up to detailed route (commits
f87a804 and 60699f8) and runs both ECO rounds, the final database, the
views, the full sign-off and the project's checks at commit b67115f on
eight threads. The sign-off was started beside `make views` instead of after
it, since it reads only the final database and the synthesized netlist, and
the project's own checks ran after both, as `make signoff` runs them.

Cause
-----

Route_11's ECO had met setup to -0.067 ns in its own estimate and came out
at -2.498 ns after its route, with 31 nets grown by more than 50 fF on
detours (runs/route_11.rst). A global route of route_11's routed database
shows why. The router counts the detailed wires as blockages, so that the
resources it starts from are smaller than on the unrouted database of the
global-route stage, and the stage's derating was then applied to what was
left:

.. list-table::
   :header-rows: 1

   * - layer
     - resources, global-route stage
     - resources, routed database
     - left after the stage's derating
   * - Metal2
     - 1,211,321
     - 869,424
     - 282,276
   * - Metal3
     - 1,517,193
     - 1,137,316
     - 581,513
   * - Metal4
     - 1,231,384
     - 990,961
     - 906,089
   * - Metal5
     - 1,505,964
     - 1,276,534
     - 1,187,682

The free tracks were taken twice, and the nets that the ECO routed again
found no room in the congested channel and went round it. The ECO now
routes its changed nets with no derating (b67115f).

Result
------

The first round made the same repair as in route_11 (60 buffers for slew,
206 cells sized up, 47 hold buffers), and its route came out at -2.125 ns
instead of -2.498 ns, with 10 nets grown by more than 50 fF instead of 31.
The second round then sized up 62 cells and added one buffer, on 103 nets,
and its route came out at -0.041 ns::

   eco   extracted, before the ECO:  slow max -2.264  slow min 0.005  fast max 4.335  fast min -0.067
   eco   nominal extraction, after the ECO:  slow max -2.125  slow min 0.131  fast max 3.800  fast min 0.015
   eco2  extracted, before the ECO:  slow max -2.851  slow min 0.130  fast max 4.096  fast min 0.030
   eco2  after repair, changed nets estimated:  slow max -1.498  slow min 0.130  fast max 4.536  fast min 0.030
   eco2  nominal extraction, after the ECO:  slow max -0.041  slow min 0.132  fast max 4.315  fast min 0.012

The worst endpoints after the second round are H3's BIST fail flag
(-0.041 ns) and the clock controller's `master_enable_reg` (-0.029 ns).

Sign-off
--------

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.26979 ns (at least 0),
         u_core.g_history[3].u_sram_h.rdata[56]_reg/Q to
         u_core.g_history[3].u_sram_h.bist_fail_reg/D; 4 of 13164 endpoints
         miss, by 0.6106 ns in all
   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_sram_c.u_macro/A_DIN[57] 0.8581 ns (at most 0.5952)
   OPEN  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 165.13 ps (at most 150),
         u_core.u_ppf.g_lane[1].total[28]_reg/CLK; 1 of 5679 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN jrx_chip (not signed off): 23 passed; open: mutants,
         routing, slack, clocks, electrical

Every check that did not pass stands in the pending list, so the verdict
is SIGNOFF OPEN, the first of the project. DRC (the kit deck with density)
and LVS pass, with 69,084 cells and 1,108,306 um2 of standard cells.

The four endpoints are H3's BIST compare (-0.270 ns), the clock
controller's `master_enable_reg` (-0.219 ns) and controller gate enable
(-0.106 ns), and `ppf_h_addr[8]` (-0.016 ns). The read register that
launches the compare path is clocked behind H3's read gate, about 4.9 ns
after the clock pad, and the controller's enables are timed at the top of
the tree, which the plan lists as a risk of root gates. The SRAM data pin over its slew limit (C `A_DIN[57]`)
and the clock pin over its slew target (lane 1's `total[28]`) are single
pins. Hold is met in every mode and corner.

The project's own checks on route_13's final netlist pass scan shift
(4 of 4 chains), the four-state reset check, clock gating, the floorplan
check and the IR maps, and the power check fails on both ratios. Its power
and IR figures are the same as route_11's to the third decimal (1.202 mW full load, 69.9%
and 25.5%; 0.444% and 0.431% drop).

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - route_11
     - route_12
     - route_13
   * - setup, func and bist, slow
     - -3.078 ns, 51 endpoints
     - -2.819 ns, 46 endpoints
     - -0.270 ns, 4 endpoints
   * - TNS
     - -60.8 ns
     - -48.6 ns
     - -0.61 ns
   * - slew misses
     - 2 pins of one detoured net
     - 3 pins
     - 1 SRAM data pin
   * - capacitance misses
     - 1 register output
     - 1 register output
     - none
   * - clock-pin slew, typical
     - 179 ps
     - 181 ps
     - 165 ps
