route_14: the release run
=========================

Run route_14 is a `make signoff` from a clean checkout on eight threads.
It was started at 06b8ea3 as `make route` while the ECO change below was
tried on a copy of route_11's routed database, and went on with
`make signoff` at 4add3d1 and then at 9f19315. The stages up to detailed
route have the same inputs at all three commits, and their databases are
route_11's to the bit (the routed DEF has the same checksum). The two ECO
rounds ran at 4add3d1, whose ECO script 9f19315 keeps, and the final
database, views, sign-off and the project's own checks ran at 9f19315.
Route_14 is therefore what 9f19315 builds from a clean checkout.

Cause
-----

Route_13 left three kinds of miss after its ECO (runs/route_13.rst):

- Four setup endpoints took their data from branches clocked much later
  than the capture register. The clock controller's `master_enable_reg`
  is clocked 0.97 ns after the pad and takes the sample writer's counter,
  clocked at 4.56 ns, through a ten-gate compare and a wire across the
  core.
- Lane 1's `total[28]` hangs on an upper tree net of 600 um, 167 ps at the
  typical corner against 150 ps.
- C's `A_DIN[57]` is driven by a hold cell that the ECO's legalization
  put 138 um away from the pin (0.858 ns against 0.595 ns at the slow
  corner).

The ECO's own figure after its second round was -0.041 ns, but that came
from the nominal extraction. Scaled for the slow corner as sign-off reads
it, the same database misses by 0.352 ns.

Fix
---

Each ECO round now does three more things (4add3d1):

- A register whose clock pin is over 178 ps at the slow corner (150 ps
  times the slow-to-typical ratio of 1.32 at that pin, less 10%) gets a
  buffer of its own beside it.
- A failing register gets one delay cell (about 0.6 ns at the slow corner)
  on its clock pin when its output paths have 1.6 ns to spare and hold at
  its data and reset pins keeps 0.63 ns. Clock gates are left alone.
- After legalization, a load more than 100 um from a new hold cell gets a
  buffer beside it.

A round now ends on an extraction scaled for each corner, as the next round
and sign-off read it. A third round was tried and stopped in setup repair
(RSZ-0074: the resizer found a global route to only one of a net's two pins
while it rebuffered), so 9f19315 takes it out again.

Result
------

.. code-block:: text

   eco   extracted, before the ECO:  slow max -2.264  slow min 0.005  fast max 4.335  fast min -0.067
   eco   registers given a clock buffer of their own for slew: 1
   eco   registers clocked later by one delay cell: 15
   eco   after repair, changed nets estimated:  slow max -0.067  slow min 0.129  fast max 4.767  fast min 0.031
   eco   loads of new hold cells beyond 100 um given a buffer: 12
   eco   timing eco: 315 cells added, moved or resized, 608 nets to route again
   eco   extracted, after the ECO:  slow max -2.709  slow min 0.130  fast max 4.375  fast min 0.027
   eco2  extracted, before the ECO:  slow max -2.709  slow min 0.130  fast max 4.142  fast min 0.023
   eco2  registers clocked later by one delay cell: 1
   eco2  timing eco: 49 cells added, moved or resized, 91 nets to route again
   eco2  extracted, after the ECO:  slow max -0.305  slow min 0.130  fast max 4.783  fast min 0.028

The 15 registers of the first round are the read flags of H0 to H3, B1
and X, the SPI access requests of B0, H2, Q and X, three B0 write data bits
and two bits of lane 1's accumulator carry. `master_enable_reg`
was not among them: its data pin keeps about 0.62 ns of hold at the fast
corner (0.618 to 0.629 ns in the extractions read here), just under the
0.63 ns of the rule, which charges the slow corner's delay at every
corner. The worst path after the first round (-2.709 ns) is H2's
read register to the SPI read response, on a net that the round routed
again; the second round repaired it. After the second round four endpoints
miss: `master_enable_reg` (-0.305 ns), the controller gate's enable
(-0.211 ns), `ppf_h_addr[8]` (-0.155 ns) and H3's BIST fail flag
(-0.061 ns).

Sign-off
--------

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.17322 ns (at least 0),
         u_core.sample_index[1]_reg/Q to u_core.u_clkrst.master_enable_reg/D;
         2 of 13164 endpoints miss, by 0.2324 ns in all
   PASS  electrical   28 of 28 items passed
   PASS  clocks       18 of 18 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 36 nets above Metal5: adc_bclk on TopMetal2 ...
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN jrx_chip (not signed off): 25 passed; open: mutants,
         routing, slack; not applicable: lock, frozen, rebuilt, levels,
         faults, record

A first sign-off of route_14 with route_13's pending list gave FAIL on the
slew and clock items, because nothing failed under their pending rows any
more. The rows were taken out (04ca865), and the sign-off above, and the
one with `--release`, ran on the same results afterwards. DRC is the kit
deck with density and the kit's extra rules (about an hour, the longest check), and LVS passes
with the macros and pads as black boxes. With `--release`, which leaves
out the kit's extra rules at this size, the verdict is::

   SIGNOFF FAIL jrx_chip (not signed off): 26 passed; failed: mutants,
   routing, slack

The two endpoints are `master_enable_reg` (-0.173 ns) and the controller
gate's enable (-0.059 ns). `ppf_h_addr[8]` and H3's fail flag, which the
ECO's own extraction still showed failing, pass at sign-off. Hold is met in
every mode and corner (worst +0.055 ns, fast), the worst clock pin has
100 ps at the typical corner, and no pin is over its slew or capacitance
limit. The final database has 69,116 cells and 1,108,615 um2 of standard
cells.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - route_11
     - route_13
     - route_14
   * - setup, func and bist, slow
     - -3.078 ns, 51 endpoints
     - -0.270 ns, 4 endpoints
     - -0.173 ns, 2 endpoints
   * - TNS
     - -60.8 ns
     - -0.61 ns
     - -0.232 ns
   * - slew misses
     - 2 pins of one detoured net
     - 1 SRAM data pin
     - none
   * - capacitance misses
     - 1 register output
     - none
     - none
   * - clock-pin slew, typical
     - 179 ps
     - 165 ps
     - 100 ps
   * - cells
     - 69,092
     - 69,084
     - 69,116

Cells by cause on the final database (`make cell-causes`): 42,614
synthesized logic, 5,676 registers, 119 clock gates, 3 lockup latches, 433
tie cells, 2,705 tree buffers (one of them the ECO's register buffer), 68
clock delay cells (16 of them from the ECO's delay-cell rule), 14,829 repair
buffers, 2,446 hold cells and 223 antenna diodes.

Own checks
----------

The project's checks on the final netlist, as `make signoff` ran them:

.. code-block:: text

   own check scan-sim: SCAN PASS: 4 of 4 chains shift
   own check xcheck: XCHECK PASS (0 of 108 SRAM clock and enable pins unknown)
   own check check-gating: GATING PASS (5,659 of 5,676 flops behind a live gate, 99.70%; 17 always clocked)
   own check check-floorplan-final: floorplan check: 0 failed (utilization 53.8%)
   own check power: POWER FAIL on one_live 69.9% and disabled 25.5% of a 1.2026 mW full load
   own check ir: IR PASS (VDD 5.34 mV, 0.445%; VSS 5.17 mV, 0.431%)

Power and IR are within 1 uW and 0.01 mV of route_11's, since the ECO
changed about 360 of 69,000 cells. The sign-off IR check gives
0.629% on VDD (7.55 mV at H1's read gate, at 1568 um, 582 um, in
channel 1) and 0.505% on VSS (6.06 mV at a hold cell, at 1307 um,
1123 um, in channel 2).

`make views-check` passes on route_14's views, with the models within
0.055 ns of sign-off's port slacks (runs/route_14_views.txt), and the pad
order regenerated from route_14's final database passes its check.

Endpoints by stage
------------------

`make endpoint-table` gives the slack of sign-off's 50 worst setup
endpoints on each stage database. Placement is timed with ideal clocks,
global route with the tree and its guides, the routed database and the
first ECO round with their slow extractions. The loss from one stage to
the next, median and range, in ns:

.. list-table::
   :header-rows: 1

   * - from, to
     - median
     - range
   * - placement to global route
     - 3.392
     - 0.997 to 4.397
   * - global route to routed, before the ECO
     - 1.120
     - -0.136 to 1.982
   * - routed to after the first ECO round
     - -0.666
     - -1.666 to 0.031
   * - after the first round to sign-off
     - -0.142
     - -0.866 to -0.029

Against route_09 (median 2.837 ns from global route to routed) the
detailed route now loses 1.120 ns at the median. The two failing endpoints
read -0.215 and -0.062 ns at global route and -0.602 and -0.448 ns routed.

Not done, and faults found
--------------------------

- The end-of-round extraction scales the fast corner by 0.786 instead of
  0.88. The command that scales the parasitics scales from the extracted
  values each time, not from the last scaling, so the second factor
  (0.88 / 1.12) is applied alone. Only the round's own report and
  `after.fast.spef` are affected; sign-off extracts on its own. The fast
  figures of the `extracted, after the ECO` lines above are therefore too
  optimistic, as the next round's line shows (4.375 against 4.142 ns). The
  flow after the release scales from the extracted values (runs/eco_03.rst).
- The delay-cell rule could not take `master_enable_reg`,
  `ppf_h_addr[8]` or H3's fail flag (0.411 and 0.266 ns of hold after the
  second round), and the controller gate's enable is a clock gate, which
  the rule leaves alone. A rule that charges each corner its own delay
  took `master_enable_reg` in the trial eco_03 but did worse as a whole.
