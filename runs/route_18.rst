route_18: BIST fail flags beside their memories, timing met at sign-off
=======================================================================

Run route_18 is a `make signoff` on seven threads of commit 57f4150. Its
synthesis, floorplan and grid come from route_17 (the same inputs by their
stage stamps), and every stage from placement on was run here. The
checkout's pending list was the one of 57f4150, which still held rows for
slack and electrical.

Cause and fix
-------------

In route_17 the one sign-off miss was H0's BIST fail flag (-1.009 ns).
The placer had set the flags of H0 to H3, C, B0 and B1, with their clock
gates and sticky gates, beside the status read-back in the north band, so
each compare crossed the core in one cycle. 57f4150 moves each flag, its
gate and the cell ahead of its data pin to the middle of the read
registers of its memory port after global placement. At the tree their
data pins have 1.93 ns or more to spare (route_17: 1.106 ns), and their
output paths 3.4 ns or more.

Result
------

.. code-block:: text

   place  worst setup slack  -0.056 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  -0.434 ns (slow)
   grt    round 1 on the final route: setup -0.857 ns, 56 core pins over a slew or capacitance limit
   grt    worst setup slack  -0.525 ns (slow, global-route parasitics)
   eco    extracted, before the ECO:  slow max -0.383  slow min 0.074  fast max 4.817  fast min -0.052
   eco    extracted, after the ECO:  slow max 0.004  slow min -0.158  fast max 4.918  fast min -0.106
   eco2   extracted, after the ECO:  slow max 0.034  slow min 0.166  fast max 4.918  fast min 0.032

The tree's worst path (`hop_event_reg` to `ppf_enable_reg`, -0.434 ns) was
repaired at global route. No net was detoured in either ECO round. The
first round clocked three registers later by one delay cell and left hold
misses (-0.158 ns), which the second round repaired with 6 changed cells.

Sign-off times every mode and corner without a miss:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
   * - func
     - +0.232
     - +0.057
   * - bist
     - +0.232
     - +0.057
   * - shift
     - +2.021
     - +0.057

The worst setup endpoint has +0.232 ns. Slew, capacitance, fanout and
clock-pin slew pass. Sign-off's verdict is SIGNOFF FAIL with 24 checks
passed, and the two failed checks, slack and electrical, fail only because
the checkout's pending list still held rows for them with nothing left to
cover ("nothing fails under the pending row: remove the row"). Both rows
are removed on main, which has not been run through sign-off since. DRC
(kit deck with density and extra rules), LVS, antennas, clocks,
equivalence, coverage (99.67% lines, 98.73% branches), gate simulation
with memory BIST on the final netlist, crossings, static IR (0.628%) and
the bench pass. Mutants (23 of 30, the same seven survivors; control 16 of
20) and routing (the chip's own pins on TopMetal2) stay open as tool
items.

Own checks
----------

On the final netlist and database: scan shift 4 of 4 chains, the
four-state reset check, clock gating, the floorplan check and the IR maps
pass (0.420% VDD, 0.343% VSS, `route_18_ir_vdd.png`,
`route_18_ir_vss.png`). Utilization is 54.4% by the floorplan check
(53.61% of the whole core by sign-off). Power fails on both ratios, as
before: one hydrophone live 69.9% and receive disabled 24.1% of a 1.21 mW
full load (limits 50% and 15%).

Cells by cause (`make cell-causes`): 68,343 routed, of which 42,587
synthesized logic, 5,690 registers, 14,336 repair buffers, 2,314 hold
cells, 2,744 tree buffers, 41 clock delay cells, 417 ties and 92 antenna
diodes. The ECO rounds changed 79 and 6 cells.

.. image:: route_18.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_17 (2349120)
     - route_18 (57f4150)
   * - global route after repair
     - -0.397 ns
     - -0.525 ns
   * - routed, before the ECO
     - -0.912 ns
     - -0.383 ns
   * - after two ECO rounds
     - -1.080 ns
     - +0.034 ns
   * - sign-off setup, func and bist
     - -1.009 ns on 1 endpoint
     - +0.232 ns
   * - sign-off hold
     - +0.054 ns
     - +0.057 ns
   * - H0's BIST flag
     - 1,300 um from its compare
     - beside its read registers

Not run: the endpoint table of this run, the `--release` verdict, and a
sign-off of main with the two stale pending rows removed. The run is not
from a clean checkout: its first three stages came from route_17, and it
ran on seven threads.
