route_11: the tree without its wide rule, and the release run
=============================================================

Run route_11 is a `make signoff` from a clean checkout on eight threads, and
the first routed run of the polyphase accumulators mapped apart (synth_10),
the 2,136 um core and the tree without its double-width rule. Synthesis,
floorplan, grid, placement, scan and the clock tree ran at commit f87a804.
Global route stopped on overflow after repair, the layer adjustments were
changed, and global and detailed route ran at 60699f8. The ECO stopped
twice on faults of its own script (below), and the ECO, the final database,
the views, sign-off and the project's checks ran at e54f864. Each restart
changed only the stage that it restarted, so make kept the databases before
it, and a clean run of e54f864 builds the same chip. Its placement and tree
are route_10's, figure for figure.

Sign-off's verdict is SIGNOFF FAIL with 23 checks passed. The clocks check
failed on one clock pin over the slew target at the typical corner, for which
no pending row stood, and mutants, routing, slack and electrical are open.
DRC (the kit deck with density, 56 minutes), LVS, antennas, equivalence,
coverage, gate simulation, crossings, static IR and the bench pass.

The tree's non-default rule
---------------------------

The tree builder had put a double-width, double-spacing rule on 438 of the
2,659 clock nets of route_10's tree, its upper levels. Those that cross a
macro row find no room for it in the 40 um gaps or on Metal5 between the
grid's straps over the SRAMs. After each 30 congestion iterations that end
with overflow, the global router takes the rule off one congested net
(GRT-0273) and starts the 30 iterations again, which held route_10 for over
90 minutes. The tree is now built with `-apply_ndr none`. Its placement and
tree figures are unchanged: setup +0.102 ns, hold +0.138 and +0.022 ns,
1,853 hold cells, 2,266 tree cells.

Global route
------------

Without the rule, no GRT-0273 was seen in any route of the run. On the
stage's first settings (Metal2, Metal3 and the upper layers derated by
0.65, 0.5 and 0.15) the first route needed 15 extra iterations, and after
repair the full route of the stage ended with 92 overflows after its 30
iterations. The stage stopped on them, as it should::

   Metal3          724895        264646           36.51%             2 /  0 / 15
   Metal4          987423        214035           21.68%             1 /  1 / 11
   Metal5         1236968        270194           21.84%             1 /  0 / 66
   Total          3350425        890054           26.57%             4 /  1 / 92

The overflow is one or two tracks a gcell, on the horizontal layers, in
channel 2 between x = 1,188 and 1,520 um: over F0's pin field and at the
mouth of the wiring column between C and F0. Repair had raised the demand
by 14% (4,616 buffers from `repair_design`, most on long wires, and 222
hold cells on 880 endpoints). A trial stage with a database saved just before
that route gave these results for the full route on four threads:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4-5 adjustment
     - overflow
     - runtime
   * - 0.65, 0.5, 0.15 (the stage)
     - 102
     - 7:12
   * - 0.65, 0.5, 0.10
     - 33
     - 4:04
   * - 0.65, 0.45, 0.10
     - 27
     - 3:41
   * - 0.65, 0.40, 0.10
     - 0
     - 2:48
   * - 0.65, 0.45, 0.05
     - 0
     - 1:35

The stage, the ECO and the endpoint table now route with Metal3 at 0.45 and
the upper layers at 0.05, since Metal4 and Metal5 have no cell pins to
reach. The placement's estimate keeps the stricter setting.

With the new settings the first route needed 9 extra iterations (setup
-0.516 ns, hold -0.320 ns before repair; route_10: 16 iterations, -0.380
and -0.601 ns). Repair inserted 4,063 buffers in 2,299 nets, took setup
from -1.027 to -0.193 ns in its own view (the clock controller's
`master_enable_reg`, RSZ-0062) and hold from -0.320 ns to met with 125
cells. The full route after repair cleared its overflow in 13 extra
iterations (1:31). On that route the stage reports setup -0.556 ns (TNS
-5.054 ns) and hold -0.004 ns at the slow and -0.271 ns at the fast corner,
left to the ECO on the routed database.

Detailed route and ECO
----------------------

The detailed route ended with 0 violations and, after one antenna round,
0 antenna nets. Extracted, the routed chip missed setup by 2.264 ns on 131
endpoints, led again by lane 1's accumulator (`acc_carry[33]`), and fast
hold by 0.067 ns. The ECO's repair (60 buffers for slew, 206 cells sized
up for setup, 47 hold buffers) met setup to -0.067 ns in its own view, with
the changed nets estimated from their placement.

The ECO stage stopped three times before it finished, each time on a fault
of the flow, and each fault was fixed in the stage:

- After the antenna round the detailed router refused the guides
  (DRT-0352). The incremental route had ended with congestion, which the
  stage allows, and the antenna repair's own route then marks the guides
  of the nets it routes as congested. A full global route before the
  antenna round's detailed route did not converge (GRT-0116), so the guides
  are now written and read back without the mark, as the route stage reads
  its own (4280851).
- The fill's placement check then found two new buffers overlapping a
  resized one (DPL-0005). The stage now legalizes after the route and
  routes the nets of the cells that moved again (e54f864): 4 cells moved,
  and the route ended with 0 violations and 0 antenna nets.

Extracted after the ECO, setup is -2.498 ns at the slow corner, worse than
before it: the ECO's estimate of the changed nets was 2.4 ns short of their
routed wires.

The detours come from the ECO's global route. The net from `_083943_`
(a `sg13g2_nand3_1` at 1,300, 1,559 um) to the repeater `wire2105`
(1,189, 1,570 um), which the ECO routed again because a cell on it changed,
has guides from x = 1,116 to 1,757 um, and its extracted load rose from 42 to
285 fF. A repeater net from channel 2 down to channel 1 (`net14727`, from
y = 1,253 to 603 um at x = 1,190 to 1,222 um) was guided as far west as
x = 317 um, to the western wiring column, because the central one was full.
Both sit where the stage's route had its congestion: at the mouth of the
central wiring column and along the pin field of B0. Our reading, not
checked inside the router, is that the wires of the untouched nets already
hold the free tracks there, so the nets that the ECO routes again go round.

Sign-off
--------

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -3.0783 ns (at least 0),
         u_core.u_cfg.memory_select[4]_reg/Q to u_core.b0_cfg_wdata[26]_reg/D;
         51 of 13164 endpoints miss, by 60.8 ns in all
   FAIL  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 178.98 ps (at most 150),
         u_core.u_ppf.g_lane[1].total[28]_reg/CLK; 1 of 5679 pins over
   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst wire2105/A 3.978 ns
         fail capacitance/func/slow_1p08V_125C: u_core.ppf_c_addr[4]_reg/Q 609.6 fF
   PASS  ir           drop/VDD 0.62808 %, drop/VSS 0.50508 % (at most 1.6)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL jrx_chip (not signed off): 23 passed; failed: clocks;
         open: mutants, routing, slack, electrical

The clock pin over its slew target sits in lane 1's accumulator, whose
lane places split across the macro rows. The routing check named the
chip's 36 pins on TopMetal2 again (a `tool:` row). The project's own checks
on the final netlist: scan shift 4 of 4 chains, the four-state reset check,
clock gating (99.70% of flops behind gates, 17 always clocked), the
floorplan check and the IR maps pass; the power check fails on both ratios.
`make views-check` passed on route_11's views (runs/route_11_views.txt),
with the models within 0.055 ns of sign-off's port slacks, and the pad
order was written from its final database.

Cells by cause (`make cell-causes`):

.. code-block:: text

   stage  synthesized registers gates lockups ties  tree branch repair  hold antenna  total
   place        42614      5676   119       0  434     0      0   8999     0       0  57842
   cts          42614      5676   119       3  433  2704     52  10694  1853       0  64148
   grt          42614      5676   119       3  433  2704     52  14755  2395     186  68937
   final        42614      5676   119       3  433  2704     52  14815  2444     232  69092

.. list-table::
   :header-rows: 1

   * - figure
     - route_09
     - route_11
   * - setup, func, slow, sign-off
     - -1.354 ns (18 endpoints)
     - -3.078 ns (51 endpoints)
   * - hold, every mode and corner
     - met
     - met
   * - clock-pin slew, typical
     - met
     - 179 ps on one pin
   * - slew and capacitance misses
     - 11 SRAM data pins
     - two pins of one net, one register output
   * - utilization, core less keep-out
     - 54.1%
     - 53.8%
   * - routed cells
     - 67,127
     - 69,092
   * - standard-cell power, full load
     - 2.77 mW
     - 1.20 mW
   * - one live, disabled
     - 88.1%, 20.9%
     - 69.9%, 25.5%
   * - IR drop by sign-off, VDD and VSS
     - 0.651%
     - 0.628%, 0.505%

.. image:: route_11.png
   :width: 45%

.. image:: route_11_ir_vdd.png
   :width: 25%

.. image:: route_11_ir_vss.png
   :width: 25%

With `--release`, which admits nothing open, the command gave on route_11's
results::

   SIGNOFF FAIL jrx_chip (not signed off): 24 passed; failed: mutants,
   routing, slack, clocks, electrical

Not traced: the mutation check of the local CI run of 60699f8 caught 24 of
30 with one proved equivalent, where sign-off caught 23 of 30 on the same
RTL.
