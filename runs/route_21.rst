route_21: timing closed before detailed routing
===============================================

Run route_21 is one `make signoff` of commit e9667c4 from a clean checkout
with an empty build folder, on eight threads, with the flow changes of the
grt_21 trials (runs/grt_21.rst): five groups of datapath cones mapped apart
in synthesis, the tree's buffer list without `sg13g2_buf_16`, the die at
2,847 um, and setup repair at global route without buffer removal, in up
to three rounds on the final route.

Result
------

.. code-block:: text

   place  worst setup slack  -1.164 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  -0.145 ns (slow)
   grt    round 3 on the final route: setup 0.000 ns, 37 core pins over a slew or capacitance limit
   grt    worst setup slack  -0.002 ns (slow, global-route parasitics)
   route  route drc 0, antenna nets 0
   eco    extracted, before the ECO:  slow max 0.069  slow min 0.106  fast max 4.923  fast min 0.006
   eco    timing eco: 42 cells added, moved or resized, 81 nets to route again
   eco2   timing eco: 1 cells added, moved or resized, 2 nets to route again

The placement and tree are those of grt_21c, to the byte at the tree, and
global route follows grt_21g through its second round. In the third round
repair found no setup violation, and the stage's report, taken after the
antenna diodes, reads -0.002 ns on the clock controller's gate. The routed database meets setup and hold
before the ECO (+0.069 ns and +0.006 ns on the extraction). The ECO gave
three registers a clock buffer of their own for slew and added hold
margin.

Sign-off failed on one item, which the flow had never timed:

.. code-block:: text

   FAIL  slack        59 of 60 items passed, 211 s
         fail setup/bist/slow_1p08V_125C: -0.30115 ns (at least 0), scan_lockup_3_2/Q to u_core.u_seq.hop_total[11]_reg/SCD; 1 of 13191 endpoints miss, by 0.3012 ns in all

In the bist settings the glitch-free mux puts port B of the FIFO memory on
`clk`, and with it the scan lockup latches of that branch. The latch
(open while `clk` is low, 5.8 ns into the tree through the host mux)
reaches the scan input of the sequencer's `hop_total[11]` (2.7 ns into the
tree) half a cycle later through three repeaters. In `func` the latch is
on `host_clk` and the path is a crossing, so no stage of the flow timed
it, and the ECO repaired setup under the functional settings only. The
sign-off was stopped after LVS (passed), with DRC not run; every other
check but the two tool items passed.

Fix, by the ECO on the routed database:

- dddfb23 repairs setup once more under the bist settings. Run route_21b
  (route_21's routed database, first ECO round only) shows that this
  moved the path from -0.383 ns to -0.172 ns, and no further.
- ef6899e then clocks a flop whose data input still misses under the bist
  settings one delay cell later, where the paths out of it have room, and
  lets the hold repair that follows pad its data input.

Run route_21c is `make signoff` of ef6899e with the stages up to detailed
route taken from route_21 (their inputs are the same at both commits), on
eight threads:

.. code-block:: text

   eco    bist setup before its repair -0.383 ns, after it 0.069 ns (changed nets estimated); clocked later: 1 (u_core.u_seq.hop_total[11]_reg)
   eco    timing eco: 46 cells added, moved or resized, 87 nets to route again
   eco    extracted, after the ECO:  slow max 0.069  slow min 0.120  fast max 4.924  fast min 0.035
   eco2   timing eco: 1 cells added, moved or resized, 2 nets to route again

Sign-off's verdict on route_21c::

   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the tool items, tried again with signoff 1.6d: the
routing check names the 36 bond-pad pins on TopMetal2, and mutants catch
23 of 30 over all modules (control 16 of 20), as in route_19.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup endpoint
   * - func
     - +0.151
     - +0.051
     - `u_core.b0_cfg_wdata[53]_reg` to `u_core.preamble_tones[180]_reg/D`
   * - bist
     - +0.151
     - +0.051
     - the same
   * - shift
     - +1.344
     - +0.051
     - `host_ready` to `u_core.u_ofifo.read_state[3]_reg/D`

Further figures from the command: clock-pin slew 100.6 ps at the typical
corner (limit 150 ps), port skew 0.42 ns on `host_clk` and 0.016 ns on
`spi_sclk`, slew, capacitance and fanout met, 0 routing violations, 0
antenna nets, DRC with the kit deck, density and extra rules (863 rules)
and LVS pass, static IR 0.614% on VDD and 0.402% on VSS, coverage 99.67%
of lines and 98.73% of branches, gate simulation 16 of 16 items with memory
BIST on the final netlist, the bench 14 of 14 items with 19,694 hop
cycles, die 8,105,409 um2 under the goal of 8,112,000 um2, and 53.00% of
the whole core by sign-off's measure. `make views-check` passes on the
hand-off views, with the models within 0.045 ns of sign-off.

Own checks
----------

On the final netlist and database: scan shift 4 of 4 chains, the
four-state reset check, clock gating (99.70% of flops behind a gate, 17
always clocked) and the IR maps (0.429% VDD, 0.322% VSS,
`route_21_ir_vdd.png`, `route_21_ir_vss.png`) pass. Two fail:

.. code-block:: text

   FAIL  chain 3: scan_in[3] to scan_out[3], 1422 flops, 2 lockup latches, last u_core.u_ppf.g_lane\[1\].acc_sum\[11\]_reg (no lockup latch from core_host_data\[3\]_reg to u_core.u_clkrst.u_host_reset_sync.stage1_reg)

   | workload  | standard cells (mW) | of full load | limit |
   | full_load | 1.1752 | 100.0% |     |
   | one_live  | 0.8321 |  70.8% | 50% |
   | disabled  | 0.3166 |  26.9% | 15% |

The chain fault is new. The tree builder cloned the host test clock mux
at the start of the tree stage (`clone_1_u_core.u_clkrst.u_host_mux.u_cell`,
with its own trees for four registers and one macro pin), and the check
takes each mux as a clock branch, so the link from `core_host_data[3]_reg`
on one to `u_host_reset_sync.stage1_reg` on the other has no lockup latch.
Both muxes take the same inputs, and shift hold is met at sign-off
(+0.051 ns in every mode), but the chain no longer follows the rule of a
lockup latch at every change of branch. Route_19's tree has no clone. Not
fixed in this run: the builder would have to be kept from cloning the mux,
or the chain stitched after the tree.

Power misses as before. Full load fell by 36 uW, and receive disabled rose
by 25 uW, most of it clock power (0.229 mW against 0.205 mW). The clone's
trees are on the host domain, which runs with receive disabled, but the
rise was not traced to its cells in this run.

Utilization is 53.7% of the core less the keep-out by the floorplan check
against 53%. Cells: 70,017 routed (44,347 logic, 5,690 registers, 14,118
repair buffers, 2,357 hold cells, 2,785 tree buffers, 73 clock delay cells,
421 ties, 103 antenna diodes, 119 clock gates, 3 lockup latches;
`make cell-causes`).

.. image:: route_21.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_19 (release 1.1)
     - route_21c
   * - global route after repair, setup
     - -0.525 ns
     - -0.002 ns
   * - routed, before the ECO, setup and hold
     - -0.383 ns, -0.052 ns
     - +0.069 ns, +0.006 ns
   * - cells changed by the two ECO rounds
     - 79 and 6
     - 46 and 1
   * - sign-off setup, func and bist
     - +0.232 ns
     - +0.151 ns
   * - sign-off hold
     - +0.057 ns
     - +0.051 ns
   * - die
     - 2,838 um (8,054,244 um2)
     - 2,847 um (8,105,409 um2)
   * - routed cells, cell area
     - 68,343, 1,132,922 um2
     - 70,017, 1,124,790 um2
   * - utilization, core less keep-out
     - 54.4%
     - 53.7%
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed

Not run: the sign-off with `--release` on route_21c (its two open items
are the tool items, which `--release` fails), DRC on route_21's own
database, and route_21 or route_21c on another thread count.
