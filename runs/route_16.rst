route_16: registers of their own for the history memories' pins
================================================================

Run route_16 is a `make signoff` of commit 952c5f6 from a clean checkout on
eight threads.

Cause
-----

In route_15a and route_15c the worst routed path ran from `sample_index[1]`
through two hold delay cells (0.93 and 0.95 ns) into the increment's carry
chain and back to `sample_index[10]`. On route_15a's final database, read
at the fast corner, the paths through those delay cells end on the byte-mask
pins (`A_BM`) of all four history memories, with 0.155 to 0.4 ns of hold
to spare:

.. code-block:: text

   === through hold13375/X
   u_core.g_history[1].u_sram_h.u_macro/A_BM[16]    2.289    2.445    0.155 (MET)
   u_core.g_history[3].u_sram_h.u_macro/A_BM[16]    2.274    2.459    0.185 (MET)

The mask was decoded from the counter, so hold repair put its delay on the
counter's own outputs, ahead of the increment. The memories' clocks hang
behind their root gates and come late, which is why those pins need about
2.2 ns of hold from the writer.

Fix
---

The writer keeps two more registers, `write_word` (the history word,
`sample_index[10:2]`) and `write_lane` (the lane, one-hot), loaded with the
index. They drive `h_addr` and `h_wmask`, so the hold cells of those pins
sit on registers that feed nothing else. They reset to zero, where nothing
is written, which also keeps synthesis from merging the word with the
index. The ADC unit test against the model (dividers 60 and 12) and the
monitored bench pass.

Result
------

.. code-block:: text

   place  worst setup slack  -1.538 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  -0.317 ns (slow)
   grt    before the second repair, on the final route:  worst slack max -1.801
   grt    second repair final:  WNS -0.275, 1 endpoint (ppf_h_addr[8])
   grt    worst setup slack  -6.581 ns (slow, global-route parasitics)
   eco    extracted, before the ECO:  slow max -10.116  slow min -0.002  fast max 2.286  fast min -0.216
   eco    [WARNING RSZ-0075] makeBufferedNet failed for driver _091368_/Y
   eco    extracted, after the ECO:  slow max -2.047  slow min 0.152  fast max 4.520  fast min 0.032
   eco2   extracted, after the ECO:  slow max -1.937  slow min 0.152  fast max 4.545  fast min 0.032

The increment path is gone from the worst paths: before the ECO, 27
endpoints missed (route_15c: 77, route_15a: 146). The first is a history
memory data pin behind a 375 fF route that the second global-route repair's
incremental route left (5.6 ns of slew at global route); the first ECO
round buffered it.

Sign-off leaves one net. `_091368_`, an `sg13g2_o21ai_1` 160 um from the
register that it drives (`u_ppf.tap[8]_reg`), carries 426 fF of routed wire,
about 2 mm by its capacitance, and the resizer could not buffer it in
either ECO round (RSZ-0075). It gives the worst setup path and every
electrical miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.8193 ns (at least 0), u_core.live[0]_reg/Q to u_core.u_ppf.tap[8]_reg/D; 3 of 13193 endpoints miss, by 1.99 ns in all
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_ppf.tap[8]_reg/D 6.318 ns (at most 2.507), ANTENNA_67/A 6.318 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _091368_/Y 426 fF (at most 300)

The other two setup misses are `ppf_h_addr[8]` and `[7]` at -0.086 ns,
from `ppf_start_reg`. Hold is met in every mode and corner (+0.054 ns at
the fast corner, shift), and the clock-pin slew check passes.

`make endpoint-table` on route_16 gives the loss from one stage to the
next on sign-off's 50 worst setup endpoints, in ns (a negative loss is a
gain). Against route_14, global route now reads slightly worse than the
routed extraction instead of 1.1 ns better, so repair at global route works
on what detailed routing will give. The range's top is the one net above.

.. list-table::
   :header-rows: 1

   * - from, to
     - route_14 median
     - route_16 median
     - route_16 range
   * - placement to global route
     - 3.392
     - 0.854
     - 0.474 to 4.890
   * - global route to routed, before the ECO
     - 1.120
     - -0.351
     - -0.530 to 4.819
   * - routed to after the first ECO round
     - -0.666
     - -0.004
     - -1.541 to 0.009
   * - after the first round to sign-off
     - -0.142
     - -0.100
     - -0.373 to -0.050

Sign-off is SIGNOFF FAIL with 24 checks passed (failed: electrical, on the
one net; open: mutants, routing, slack). DRC (kit deck with density and
extra rules), LVS, antennas, clocks, equivalence, coverage (99.66% lines,
98.74% branches), gate simulation with memory BIST on the final netlist,
crossings, static IR (0.669%) and the bench pass. Mutants are 23 of 30 with
the same seven survivors as route_14 (two more mutants proved equivalent),
control 16 of 20. `runs/signoff.csv` holds this run's figures.

The project's own checks on the final netlist pass scan shift (4 of 4
chains), the four-state reset check, clock gating (99.70%, 17 always
clocked), the floorplan check (every chain with its lockup latches) and the
IR maps (0.457% VDD, 0.396% VSS). Power fails on both ratios again (70.0%
and 25.8% of a 1.24 mW full load).

.. list-table::
   :header-rows: 1

   * - figure
     - route_14
     - route_15c
     - route_16
   * - sign-off setup, func
     - -0.173 ns on 2
     - -2.714 ns on 5
     - -1.819 ns on 3
   * - sign-off hold
     - +0.055 ns
     - -0.320 ns
     - +0.054 ns
   * - electrical, clock-pin slew
     - pass, pass
     - 2 pins over 300 fF, 208 ps
     - one net, pass
   * - cells, cell area (um2)
     - 69,116, 1,108,615
     - 68,660, 1,139,487
     - 68,380, 1,134,161
   * - utilization, own check and sign-off
     - 53.8%, 53.07%
     - not read, 53.75%
     - 54.4%, 53.63%
   * - verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF FAIL, 24 passed

Cells by cause (`make cell-causes`): 42,690 logic, 5,690 registers, 14,192
repair buffers, 2,391 hold cells, 2,738 tree buffers, 40 clock delay cells,
418 ties, 99 antenna diodes, 68,380 in all (route_14: 14,829 repair buffers
and 2,446 hold cells).

.. image:: route_16.png
   :width: 400

Not done, and faults found
--------------------------

- The second global-route repair runs timing repair only, and its
  incremental route can leave a net on a long detour. Running
  `repair_design` in that round, and rerouting from scratch a net that the
  resizer cannot buffer, are the next fixes; neither was run.
- Placement read -1.538 ns with the scaled wire model (route_15c: -0.030 ns
  on the netlist before this change), which the tree and global-route
  repairs took back. The placed-timing target of -0.42 ns is missed at this
  stage.
