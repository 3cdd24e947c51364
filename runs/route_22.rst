route_22: the function repairs in one layout
============================================

The runs of this record lay out the chip with the function repairs of
commits 7a2e337 (receive sessions, host reset through its synchronizer,
reset-safe assertions), 31a1e6c (the new correlator score and detector
rule) and 420a0f5 (the tree builder kept from cloning the clock unit's
cells). Each is a `make signoff` on eight threads from an empty build
folder unless it says otherwise.

Tree without clones (cts_22)
----------------------------

Commit 545a617 with the tree change of 420a0f5, synthesis to global route:

.. code-block:: text

   clock cells held during the tree: 14
   clock cells cloned by the tree builder: 0
   ok    chain 3: scan_in[3] to scan_out[3], 1422 flops, 2 lockup latches, last u_core.u_ppf.g_lane\[1\].acc_sum\[11\]_reg ()
   floorplan check: 0 failed

The builder clones a clock cell whose loads lie far apart unless the cell is
fixed. With the clock unit's cells held in place the host test mux keeps one
copy and the chain check passes on the tree database. Global route ended at
-0.320 ns on the clock controller's enable (route_21 on the same RTL:
-0.002 ns), which the held cells do not touch: the tree and the placement
after it differ, and this path has moved by some tenths of a ns between
runs before.

The new correlator at the tree (route_22)
-----------------------------------------

Commit f8e141c, stopped in global route. After the tree two new correlator
paths missed setup after repair:

.. code-block:: text

   -0.438 ns  u_core.u_corr.frame_sum[8]_reg to ...u_lane.reference[13]_reg (two adds in series and a 1 ns wire)
   -0.426 ns  ...g_lane[3].u_lane.fraction[0]_reg to ...u_lane.estimate[5]_reg (drop table, two adds, comparison)

Fix (bcfe59d): the frame's band level is registered before the reference
adds it, and each lane's two bin drops are looked up a cycle ahead, at the
step that ends the frame. The correlator unit bench and the bench pass
unchanged (524 cycles).

Two ECO rounds short by 0.25 ns (route_22b)
-------------------------------------------

Commit bcfe59d (stages to detailed route), with the ECO of 2170d91 for its
second pass from the routed database:

.. code-block:: text

   place  worst setup slack  -2.099 ns (ideal clocks)
   cts    worst setup slack  -0.341 ns (slow)
   grt    round 2 on the final route: setup -0.371 ns, 104 core pins over a slew or capacitance limit
   grt    round 3 on the final route: setup -1.307 ns, 118 core pins over a slew or capacitance limit
   grt    worst setup slack  -1.034 ns (slow, global-route parasitics)
   route  route drc 0, antenna nets 0
   eco    extracted, before the ECO:  slow max -2.532  slow min 0.012  fast max 4.439  fast min -0.062
   eco    timing eco: 96 cells added, moved or resized, 213 nets to route again
   eco    extracted, after the ECO:  slow max -0.236  slow min 0.166  fast max 4.692  fast min 0.031
   eco2   timing eco: 6 cells added, moved or resized, 15 nets to route again
   eco2   extracted, after the ECO:  slow max -0.248  slow min 0.166  fast max 4.692  fast min 0.031

Every failing endpoint after the second round is an estimate register of
lane 3 in the first group:

.. code-block:: text

   capture[24]_reg/Q -> nand3, o21ai, xor2 (add), o21ai ... nand4 (compare) -> o21ai
     -> wire1666 .. wire1663 (seven repeaters, 1.3 ns) -> o21ai -> estimate[15]_reg/D    -0.248 ns

The register stands far from its lane's logic, and the path holds the two
adds of the raised bytes, their comparison and the select. The ECO could
not buffer those nets further (RSZ-0075), and it did not clock the
registers later: their outputs have 3.5 to 4.3 ns to spare, but hold into
them at the fast corner leaves less than the 0.63 ns that a delay cell and
the margin need. The third repair round at global route made setup worse
(-0.371 to -1.307 ns) through the same lane, whose nets it sent round the
channel.

Fix (bb083ad): the copy loads the two raised bytes, and the comparison
moves into the multiply cycle, which had 3.5 ns to spare. 18 flops more a
lane; the correlator unit bench and the bench pass unchanged.

The ECO's choice of registers for a later clock now runs right after the
extraction is read, before the detour nets lose their parasitics
(2170d91). Its message gave that as the cause in route_22b; the cause was
the fast-corner hold, as above (8ebee36 corrects the comment).

Correlator cones mapped apart (route_22c)
-----------------------------------------

Commit ee36cd9 (the correlator's estimate, band level and score cones
mapped in an ABC run of their own) on seven threads, stopped in global
route. Unplaced, the estimate's slack rose from 3.85 to 4.21 ns, but after
the tree the same lane still missed by 0.415 ns (route_22b: 0.341 ns),
since its loss is the wire to the register. Reverted in 21500c0.

The layout (route_22d)
----------------------

Run route_22d is `make signoff` of commit 065b2bf from an empty build
folder on eight threads (synthesis to detailed route started at bb083ad
and took 8ebee36's ECO; the later commits change the bench and documents
only, so every stage has the inputs of 065b2bf).

.. code-block:: text

   place  worst setup slack  -1.282 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  0.073 ns (slow); hold 0.016 ns (fast)
   grt    round 1 on the final route: setup -0.672 ns
   grt    round 3 on the final route: setup -0.861 ns
   grt    worst setup slack  -0.839 ns (slow, global-route parasitics)
   route  route drc 0, antenna nets 1
   eco    extracted, before the ECO:  slow max -0.759  slow min -0.060  fast max 4.790  fast min -0.076
   eco    registers clocked later by one delay cell: 2 (u_core.u_cfg.x_req_reg, u_core.u_ppf.g_lane[1].acc_carry[30]_reg)
   eco    timing eco: 65 cells added, moved or resized, 136 nets to route again
   eco    extracted, after the ECO:  slow max -0.039  slow min 0.048  fast max 4.862  fast min 0.032
   eco2   timing eco: 2 cells added, moved or resized, 6 nets to route again
   eco2   extracted, after the ECO:  slow max -0.032  slow min 0.048  fast max 4.866  fast min 0.032

The tree met setup (+0.073 ns), but global route ended at -0.839 ns on the
moved comparison: lane 0's multiply select runs from `mac_index` through
eight fanout buffers and a chain of repeaters across the lane, and the
third repair round again made setup worse (-0.718 to -0.861 ns). The ECO
closed the rest to -0.032 ns on its own extraction, one endpoint, which
sign-off's extraction reads as met:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 251 s

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup endpoint
   * - func
     - +0.157
     - +0.057
     - lane 0's `level_high[7]_reg` to `product[9]_reg`
   * - bist
     - +0.157
     - +0.057
     - the same
   * - shift
     - +0.616
     - +0.057
     - `host_ready` to `u_core.u_ofifo.read_state[3]_reg`

The worst hold path is in lane 4 of the second group (`slot[34]_reg` to
`operand_inside[1]_reg`).

Sign-off's verdict on route_22d::

   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the tool items, tried again with signoff 1.6d: the
routing check names the 36 bond-pad pins on TopMetal2, and mutants catch 24
of 30 over all modules (control 17 of 20). Crossings pass with the host
reset taken into clk logic only through its synchronizers. DRC with the kit
deck, density and extra rules and LVS pass, gate simulation 24 of 24 items
with memory BIST on the final netlist, the bench 18 of 18 items (12 runs,
19,695 hop cycles), electrical, clocks, IR and coverage pass. Die 8,105,409
um2, cell area 1,170,800 um2.

Own checks
----------

Scan shift 4 of 4 chains, the four-state reset check, clock gating (99.71%
of flops behind a gate, 17 always clocked), the floorplan and chain check
(0 failed, chains of 1,450, 1,449, 1,449 and 1,449 flops with 3 lockup
latches), the ADC sample window and the IR maps pass:

.. code-block:: text

   adc_bclk pad path from core_adc_bclk_reg/Q: slack 3.507 ns against 8.0 ns
   ADC_SAMPLE_AT 6: worst window margin 12.309 ns
   | VDD | 6 | 247251 | 4.79 | 0.399% | 0.191% | 1.60% | VDD.png |
   | VSS | 6 | 247240 | 3.68 | 0.307% | 0.141% | 1.60% | VSS.png |

Power misses as before:

.. code-block:: text

   | workload  | standard cells (mW) | of full load | limit |
   | full_load | 1.1675 | 100.0% |     |
   | one_live  | 0.8226 |  70.5% | 50% |
   | disabled  | 0.3043 |  26.1% | 15% |

Utilization is 54.7% of the core less the keep-out against 53%. Cells:
73,544 routed (46,487 logic, 5,797 registers, 15,265 repair buffers, 2,431
hold cells, 2,852 tree buffers, 51 clock delay cells, 411 ties, 128
antenna diodes, 119 clock gates, 3 lockup latches; `make cell-causes`),
64,011 placed.

.. image:: route_22.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_21c (release 1.2)
     - route_22b
     - route_22d
   * - global route after repair, setup
     - -0.002 ns
     - -1.034 ns
     - -0.839 ns
   * - routed, before the ECO, setup
     - +0.069 ns
     - -2.532 ns
     - -0.759 ns
   * - sign-off setup, func and bist
     - +0.151 ns
     - -0.105 ns (2 endpoints)
     - +0.157 ns
   * - sign-off hold
     - +0.051 ns
     - +0.056 ns
     - +0.057 ns
   * - floorplan and chain check
     - fails (cloned mux)
     - pass
     - pass
   * - routed cells, cell area
     - 70,017, 1,124,790 um2
     - not counted, 1,149,660 um2
     - 73,544, 1,170,800 um2
   * - utilization, core less keep-out
     - 53.7%
     - 54.3%
     - 54.7%
   * - standard-cell power, full load
     - 1.175 mW
     - 1.192 mW
     - 1.168 mW
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF FAIL, 25 passed (slack)
     - SIGNOFF OPEN, 26 passed

Not run: `make views-check` on route_22d's views, `--release`, and
route_22d on another thread count. The mutant that keeps the BIST's done
flag through a reset is failed by the project's bench build with the check
of 60b4760 but still counted a survivor by sign-off's mutant run; the
difference is not traced.
