route_24: closing route_23's misses
===================================

Route_23c failed sign-off on setup in polyphase lane 1 (-0.686 ns) and on
slew at five pins. Both came from routed wires that no ECO round could
mend: one xnor2_1 output of lane 1's adder, whose cells the placement had
spread over 900 um of channel 1, and an o21ai_1 output and C's `A_DIN[60]`
whose nets the router sent round the correlator lanes. Repair cannot
buffer a net on its extracted wire (RSZ-0075), so each round resized
around them and left them as they were.

Runs place_24a to place_24c tried to mend the setup miss at placement,
and route_24a to route_24c in the ECO. All of them start from route_23b's database of the same stage
(same inputs by their stamps).

Gathering the polyphase lanes (place_24a to place_24c, not landed)
------------------------------------------------------------------

Each lane's registers of the multiply and accumulate loop (operands,
carry-save accumulator, total) were set in rows in a box after a first
global placement and held there while the design was placed again, so
that the logic between them gathered around the box. The placer's own
fences diverged at once (GPL-0305): it counts every placement blockage of
the core, 284,365 um2, against each fence's free area, and reported a
utilization of -17% for each.

.. code-block:: text

   place_24a  box at the centre of the loop      place -1.659 ns, overflow 4 (estimate); cts -0.491 ns
                                                global route: 79 overflows, at x 1,200 to 1,300 um, y 500 to 700 um
   place_24b  box at the accumulator (channel 1) place -2.043 ns, overflow 20 (estimate); cts -0.247 ns
                                                global route: 55 overflows, round lane 1's box at x 1,700 um
   place_24c  box in channel 2                   place -2.019 ns, overflow 0; cts +0.074 ns; global route 0 overflows, -1.142 ns
                                                after repair: 3,284 overflows, wire length 10.04 m against 8.33 m

Gathered in channel 1, lane 1 took more tracks than the channel has: place_24a
put its box at the foot of the wiring column between H2 and H3, place_24b beside
H1, and global route overflowed round the box both times. In channel 2 (place_24c)
the tree met setup and the first route was clean, but the history data of
lanes 1 and 3 then climbed the wiring column into channel 2, repair's
buffers and hold cells no longer fitted beside the lanes (legalization moved
cells 3.7 um on average and up to 246 um, against 1.7 um in route_23b), and
the route after repair overflowed on 3,284 edges along channel 2's south
edge. None of the three was taken further. The spread lane of route_23b
stays, and the ECO deals with its one long wire.

ECO rounds (route_24a to route_24c)
-----------------------------------

A fourth ECO round run by hand on route_23c's final database, with a first
form of the slew rule below, cleared the five slew pins and took setup from
-0.837 to -0.582 ns (own extraction). Route_24a then ran the three rounds of the
flow from route_23b's routed database with that rule, and sign-off of its
final database:

.. code-block:: text

   eco    extracted, after the ECO:  slow max -4.728
   eco2   extracted, after the ECO:  slow max -0.903
   eco3   extracted, after the ECO:  slow max -0.795
   FAIL  electrical  fail pending/*: nothing fails under the pending row jrx_chip:electrical: remove the row
   OPEN  slack       setup/func/slow_1p08V_125C: -0.64611 ns, u_core.u_ppf.g_lane[1].booth_two[4]_reg/Q to u_core.u_ppf.g_lane[1].acc_sum[16]_reg/D; 10 endpoints

Slew, capacitance and fanout were met at sign-off, but the third round had
left one history read register at nine loads (own report), and setup still
missed on the same lane through the same xnor2_1 output. It was stopped
during DRC once route_24b took its place.

Fix (714e9e3), in every ECO round:

- a small driver on the worst path into a failing endpoint whose routed net
  is longer than 400 um gets a `sg13g2_buf_8` beside it that takes every
  load (in route_24a's final database: lane 1's `_004381_`, 688 um, and two more);
- a pin that repair leaves over its slew limit gets a buffer beside it when
  it lies more than 100 um from its driver, and otherwise its net gets a
  buffer beside the driver;
- a driver left over the fanout limit of 8 by setup and hold repair gives
  its loads beyond the eighth to a buffer.

Route_24b, `make signoff` of 714e9e3 on eight threads from route_23b's
stages up to the routed database (same inputs):

.. code-block:: text

   eco    drivers of long wires on failing paths given a buffer: 23 (lane 1's _004381_ among them, 2,280 um)
   eco    extracted, after the ECO:  slow max -2.304
   eco2   extracted, after the ECO:  slow max -0.404
   eco3   long wire: _022515_ (652 um) given a buffer beside its driver   (pin box 1.5 um)
   eco3   extracted, after the ECO:  slow max -0.779
   SIGNOFF FAIL jrx_chip (not signed off): 24 passed; failed: electrical; open: mutants, routing, slack
   fail setup/func/slow_1p08V_125C: -0.64617 ns, u_core.u_corr.g_group[0].g_lane[0].u_lane.tone_early_sum[4]_reg/Q
        to u_core.u_corr.g_group[0].g_lane[1].u_lane.correction[3]_reg/D; 9 endpoints

Polyphase lane 1 no longer missed: its xnor2_1 output now drives a buf_8
beside it. Electrical failed only because its pending row named no miss.
The worst path moved to correlator group 0, from lane 0's early tone sum to
lane 1's correction register, whose capture clock arrives 0.5 ns before
the launch (3.35 against 3.85 ns). The second round reached -0.404 ns, and
the third lost 0.375 ns: the router sent three nets of 1 to 2 um between a
driver and its new buffer 490 to 650 um round the correlator lanes.

Fix (32c2c9c): a fourth round, and the final stage takes the round from the
second on with the best setup slack on its own extraction.

Route_24c, `make signoff` of 32c2c9c on seven threads from route_24b's
stages up to the third round (same inputs):

.. code-block:: text

   eco4   extracted, after the ECO:  slow max -0.463
   final  final database from the eco2 round
   SIGNOFF FAIL jrx_chip (not signed off): 24 passed; failed: electrical; open: mutants, routing, slack
   fail setup/func/slow_1p08V_125C: -0.27174 ns, ...g_lane[0].u_lane.tone_early_sum[2]_reg/Q to ...g_lane[1].u_lane.correction[3]_reg/D;
        11 of 15439 endpoints miss, by 1.273 ns in all
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   OPEN  mutants      24 of 30 caught (2 others proved equivalent), control 16 of 20
   (again with the electrical row taken out of signoff/pending, --only electrical,slack)
   PASS  electrical   28 of 28 items passed
   OPEN  slack        58 of 60 items passed

The electrical row is gone from signoff/pending, so the verdict on this
database with the committed rows is SIGNOFF OPEN on slack, mutants and
routing (the full run was not repeated with them).

.. list-table::
   :header-rows: 1

   * - figure
     - route_23c
     - route_24c
   * - setup at sign-off, func and bist slow
     - -0.686 ns (13 endpoints, polyphase lane 1)
     - -0.272 ns (11 endpoints, correlator group 0)
   * - total negative setup slack
     - -3.941 ns
     - -1.273 ns
   * - hold, fast; shift setup
     - +0.049 ns; +0.984 ns
     - +0.049 ns; +0.984 ns
   * - slew, capacitance, fanout
     - slew over on 5 pins
     - met
   * - routed cells
     - 84,847
     - 84,881
   * - IR, VDD and VSS (own maps)
     - 0.431%, 0.317%
     - 0.431%, 0.316%

Own checks on the final database (`make signoff`): scan shift 4 of 4
chains, four-state reset check pass, clock gating 99.75% (17 always
clocked), ADC window margin +12.239 ns (pad path 3.287 ns), IR pass; the
floorplan check fails on utilization alone (58.9%), power fails as before
(69.9% and 25.4% of a 1.236 mW full load). `make views-check`: model minus
sign-off -0.032 to +0.056 ns in setup, 0 failed. Not run: `signoff run
--release`.

The remaining miss is a clock skew between two lanes of one correlator
group, which none of the ECO's moves addresses; useful skew on the capture
register or placing the group's lanes on one branch would.
