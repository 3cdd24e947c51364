place_07: placement on the 2,109 um core
========================================

The routed chips up to route_05e sat on a 2,003.5 um core and came out at
57.8% utilization by sign-off against the 53% target. Sized from the routed
cell area, the core is now 2,109.12 x 2,109.24 um (4,394 sites, 558 rows)
and the die 2,812 um. The extra height went to channel 1 (170 um) and
channel 2 (560 um), and the north band grew from 558 to 594 um. The same
run set every memory read register in front of its pin after global
placement, since 114 of 545 had ended more than 100 um away in place_06.

First attempt (place_07a)
-------------------------

Commit e65943f, clean checkout, seven threads::

   utilization        49.4 % (cells and macros over the core less the keep-out)
   worst setup slack  -0.736 ns (slow corner, ideal clocks, placement parasitics)
   total setup slack  -6.564 ns
   worst setup slack  -1.413 ns (global-route parasitics)
   route overflow     0 (global route estimate, Metal2 to Metal5)

That is worse than place_06 on the old core (-0.345 ns, -1.024 ns at global
route), and outside the -0.42 ns that placement is held to. Only 19
endpoints missed, on two paths:

- `u_pwr.quarter[29]` to `u_pwr.level[2]`, 30 cells deep, 8.47 ns of
  arrival with small wire loads (8.22 ns in place_06). The log of the power
  unit searched for the leading one by a priority chain over 29 bits, which
  synthesis kept as a chain of `nor2`/`nand3` cells.
- `mul_mr[1]` (the multiplier's output register) to `fft_f0_wdata[26]`, the
  butterfly add, saturation and select. Fanout repair had put two chains of
  two `sg13g2_buf_1` on the saturation select, each stage of eight loads at
  0.35 to 0.41 ns (two single buffers in place_06, 7.35 ns against 8.40 ns
  of arrival).

The tree stage of that checkout repaired both (+0.054 ns), but the fault was
in the RTL and in the placement repair, so the run was stopped there.

Fix (place_07b, route_07's placement)
-------------------------------------

- The log now normalizes the word in five shift steps (16, 8, 4, 2, 1) and
  takes the exponent from the shifts. A Yosys SAT miter proves both
  functions equal for every 30-bit input, and the same miter fails with
  the fraction taken one bit too low.
- Placement repair leaves `sg13g2_buf_1` out of its fanout buffers.

Commit 13f929b, the same on a scratch checkout with seven threads and on
route_07's clean checkout with six::

   placed cells       56059
   utilization        49.7 % (cells and macros over the core less the keep-out)
   worst setup slack  0.788 ns (slow corner, ideal clocks, placement parasitics)
   total setup slack  0.000 ns
   worst hold slack   -0.536 ns
   worst setup slack  0.020 ns (global-route parasitics)
   route overflow     0 (global route estimate, Metal2 to Metal5)

.. list-table::
   :header-rows: 1

   * - figure
     - place_06 (2,003.5 um core)
     - place_07a
     - place_07b
   * - setup WNS, placement parasitics
     - -0.345 ns
     - -0.736 ns
     - +0.788 ns
   * - setup WNS, global-route estimate
     - -1.024 ns
     - -1.413 ns
     - +0.020 ns
   * - setup TNS
     - -0.42 ns
     - -6.56 ns
     - 0
   * - placed cells
     - 56,877
     - 56,993
     - 56,059
   * - cell area
     - 851,353 um2
     - 854,129 um2
     - 865,518 um2
   * - utilization
     - 54.8%
     - 49.4%
     - 49.7%

The bench passes on the new RTL (sign-off bench check of 13f929b on one
core). The floorplan check passes on place_07a (utilization within 48 to
58%, keep-out, pin sides, macro orientation, layers).

The density map (`place_07_density.png`) shows a dense strip in front of the
B0 and B1 pin edges, where their 128 read registers now stand together; the
global-route estimate has no overflow there. Whether the routed chip meets
the 53% target and how the longer channels affect timing after the tree is
decided by route_07.
