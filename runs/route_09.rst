route_09: the new clock structure and per-memory BIST compare, routed
=====================================================================

Run route_09 is a `make signoff` from a clean checkout of commit e4d06f4 on
eight threads: the master gate and memory root gates, the activity-gated
sequencer, ADC and FIFO write side, every memory's BIST compare and fail
flag beside its read register, shared tie cells, and the tree rules of
cts_08 (macro clocks ahead of the earliest input register, read registers
held for the path behind them, far-leaf buffering that tells a dummy load
by its unloaded output, the shift hold pass with the port B mux enables
freed).

The command's verdict::

   SIGNOFF FAIL jrx_chip (not signed off): 22 passed; failed: crossings, clocks; open: mutants, routing, slack, electrical

Crossings failed on an entry of ours for the host reset level synchronizer,
which matched no crossing: the check reads its input as a register on `clk`
(the host reset ends at the reset stages). Clocks failed only because the
pending row of the clock-pin slew found nothing left to cover. Both are
removed on main. DRC (the kit deck with density, 62 minutes), LVS,
antennas, equivalence, coverage (99.71% of lines, 98.74% of branches), gate
simulation, the grid, static IR (0.651%) and the bench pass. Of the
project's checks the scan shift (4 of 4 chains), the four-state reset
check, the clock-gating check (5,659 of 5,674 flops behind gates, 15 always
clocked, every root gate behind the master gate), the floorplan check and
the IR maps (0.420% VDD, 0.334% VSS, pictures `route_09_ir_vdd.png` and
`route_09_ir_vss.png`) pass; the power check fails on its two ratios.
Utilization is 54.1% by sign-off and the die 2,812 um square
(7,907,344 um2, under the goal of 8,112,000 um2).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_07
     - route_09
   * - func setup, slow, sign-off
     - -1.726 ns on 19 endpoints (H1 BIST read register to `mbist_fail`)
     - -1.354 ns on 18 endpoints (polyphase lane 1 accumulator)
   * - func hold, slow, typical, fast
     - -0.444, -0.364, -0.300 ns
     - met
   * - shift hold
     - -0.825 ns on 74 endpoints (host_stage1)
     - met
   * - bist setup and hold
     - as func
     - setup as func, hold met
   * - clock-pin slew, typical
     - 418 ps on 35 pins
     - met (the pending row is now refused as stale)
   * - data-pin slew, slow
     - up to 1.114 ns on 12 F0 pins
     - up to 0.804 ns on 11 pins of C and B1
   * - ECO: setup before, after repair, after its route
     - -2.266, -0.258, -1.417 ns
     - -5.669, -0.775, -1.114 ns
   * - ECO: cells changed, nets routed again
     - 977, 1,873
     - 433, 847
   * - routed cells
     - 67,613
     - 67,127
   * - standard-cell power at full load, one live, disabled
     - 10.04 mW, 97.6%, 45.2%
     - 2.77 mW, 88.1%, 20.9%

The BIST path is gone, since every memory now compares beside its read
register. Hold closed in every mode and corner: the macro clocks of H0 to
H3 no longer trail the sample writer's registers, and the shift pass sees
the port B mux's enables. The clock-pin slew closed with the far-leaf
buffers on the register file's leaves, and sign-off now refuses the stale
pending row.

Setup
-----

The worst path is the carry-propagate add of polyphase lane 1's
accumulator, a ripple of 30 `nand3` stages from `acc_carry[3]` to
`total[33]` with a 1.2 ns wire in its middle (4.64 ns launch, 13.62 ns
arrival, 12.26 ns required). It was the second worst of route_07 as well
(-1.348 ns). `make endpoint-table` gives the 50 worst endpoints at each
stage; for this run, median and range of the loss between stages:

.. list-table::
   :header-rows: 1

   * - from, to
     - median
     - range
   * - placement to global route
     - 0.886 ns
     - 0.345 to 4.641 ns
   * - global route to routed, before the ECO
     - 2.837 ns
     - 0.034 to 5.242 ns
   * - routed to after the ECO (gain)
     - 1.363 ns
     - 0.172 to 2.363 ns
   * - after the ECO to sign-off
     - 0.247 ns
     - 0.085 to 0.392 ns

The global-route estimate is the weak link, and route_07's table gives the
same picture (median 2.44 ns). On the final database the worst path reads
-0.459 ns with placement parasitics and -1.558 ns with the extracted
SPEF, and the wire capacitance of sampled nets is 13 to 33% below the
extraction's. The flow's wire model must be set from the extraction before
the repair margins at the tree and global route can be set from this
table; until then a margin of about 2.8 ns would be needed, which repair
cannot meet. The accumulator add needs a faster structure or a split into
two cycles as well.

The first tree of cts_10 showed the trap of setup repair that strings
`sg13g2_buf_1` rebuffer cells in series; route_09 was built before that
fix, which now runs at the tree and global route.

Electrical
----------

Eleven SRAM data pins miss their 0.595 ns slew limit at the slow corner,
worst C's `A_DIN[16]` (0.804 ns) behind an `sg13g2_buf_1` fanout buffer and
B1's `A_DIN[4]` behind an `o21ai_1` 113 um away. The macro input buffer rule
of cts_08 now covers only far delay cells, and placed none here; the
underestimated wires are the same cause as in setup.

Power
-----

The power script on the final netlist (extracted typical parasitics) gives
2.77 mW at full load, 88.1% with one hydrophone live and 20.9% with receive
disabled. This run still holds the fault found at its own tree: the host
reset level synchronizer had no clock, so the FIFO write side's request
never fell and its root clock ran through the one-live and full-load
windows. Fixed in commit 3ea9c8a and measured on the tree databases of
cts_10 to cts_12 (68.9% and 24.2% of 0.99 mW in cts_12, see the power
plan).

Cells
-----

`make cell-causes` on each stage database:

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - registers
     - clock gates
     - ties
     - tree buffers
     - branch delay
     - repair buffers
     - hold cells
     - antenna
     - total
   * - place
     - 40,075
     - 5,674
     - 119
     - 417
     - 0
     - 0
     - 8,880
     - 0
     - 0
     - 55,165
   * - scan
     - 40,075
     - 5,674
     - 119
     - 416
     - 0
     - 0
     - 10,394
     - 0
     - 0
     - 56,681
   * - cts
     - 40,075
     - 5,674
     - 119
     - 416
     - 2,672
     - 52
     - 10,547
     - 1,678
     - 0
     - 61,236
   * - grt
     - 40,075
     - 5,674
     - 119
     - 416
     - 2,672
     - 52
     - 14,830
     - 2,895
     - 182
     - 66,918
   * - eco, final
     - 40,075
     - 5,674
     - 119
     - 416
     - 2,672
     - 52
     - 14,839
     - 3,072
     - 205
     - 67,127

The totals from the scan stage on include the three lockup latches. Tie cells fell from 1,562 to 416; hold cells are 1,678 at the tree,
1,217 at global route and 177 in the ECO. At the tree of cts_08, 806 of
1,481 hold cells sat on scan data pins between clock branches.
