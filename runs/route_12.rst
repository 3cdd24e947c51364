route_12: a second ECO round on route_11
========================================

Run route_12 takes route_11's databases up to and including its ECO
(commit e54f864) and adds a second round of the same ECO script on the
extracted result of the first, then the final database, the views, the full
sign-off and the project's checks, at commit 54d76c3 on eight threads. The
first round had met setup to -0.067 ns in its own estimate and come out at
-2.498 ns after its route (nominal extraction), because it routed 31 nets on
detours (runs/route_11.rst).

The second round found 13 slew and 2 capacitance misses and 18 setup
endpoints on the extraction of the first round's routed database. It added
3 buffers and 1 hold buffer and sized up 170 cells, but could not buffer the
detoured net out of `_083943_` (RSZ-0075, `makeBufferedNet failed for driver
wire2105/X`), and reached -1.439 ns in its own estimate::

   extracted, before the ECO:  slow max -3.190  slow min 0.129  fast max 3.988  fast min 0.018
   after repair, changed nets estimated:  slow max -1.439  slow min 0.129  fast max 4.388  fast min 0.030
   timing eco: 130 cells added, moved or resized, 211 nets to route again
   nominal extraction, after the ECO:  slow max -2.236  slow min 0.131  fast max 3.311  fast min 0.020

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - route_11
     - route_12
   * - setup, func and bist, slow
     - -3.078 ns, 51 endpoints, TNS -60.8 ns
     - -2.819 ns, 46 endpoints, TNS -48.6 ns
   * - hold, every mode and corner
     - met
     - met
   * - slew misses
     - wire2105/A 3.978 ns, 2 pins
     - wire2105/A 3.975 ns, 3 pins
   * - clock-pin slew, typical
     - 179 ps, 1 pin
     - 181 ps, 1 pin
   * - routed cells, cell area
     - 69,092, 1,107,481 um2
     - 69,097, 1,109,752 um2
   * - IR drop by sign-off, VDD and VSS
     - 0.628%, 0.505%
     - 0.629%, 0.506%

The verdict is the same as route_11's: SIGNOFF FAIL with 23 checks passed
(failed: clocks; open: mutants, routing, slack, electrical), DRC and LVS
pass. A second round recovers about a quarter of a nanosecond, and the
detour that limits it stays, so the round does not reach the cause, which
is the ECO's own route of the changed nets (runs/route_13.rst).
