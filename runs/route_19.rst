route_19: one clean make signoff of main
========================================

Run route_19 is one `make signoff` of commit fc0c246 from a clean
checkout with an empty build folder, on eight threads (cores 0 to 7 for
the flow, eight sign-off jobs). It ran every stage from synthesis to the
GDS, the hand-off views, the sign-off command in every mode and the
project's own checks, in 2 h 15 min. Nothing was taken from an earlier
run.

It was run to show that the flow of main rebuilds route_18's result by
itself. Route_18 had taken its first three stages from route_17 and ran
on seven threads.

Result
------

Every stage database from placement on matches route_18. The routed,
ECO and final DEF files are byte-identical to route_18's, so the layout
picture (`route_19.png`) and the IR maps are the same images. A second
clean checkout run at the same time on seven threads gave the same
placement summary, the same tree figures and byte-identical routed and
first-ECO DEF files, and was then stopped, since it could only repeat
the first.

.. code-block:: text

   place  worst setup slack  -0.056 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  -0.434 ns (slow)
   grt    worst setup slack  -0.525 ns (slow, global-route parasitics)
   route  route drc 0, antenna nets 0
   eco    extracted, before the ECO:  slow max -0.383  slow min 0.074  fast max 4.817  fast min -0.052
   eco2   extracted, before the ECO:  slow max 0.004  slow min -0.158  fast max 4.918  fast min -0.106
   eco2   after repair, changed nets estimated:  slow max 0.067  slow min 0.166  fast max 4.918  fast min 0.032

Sign-off's verdict::

   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and with `--release` on the same build, which admits no open item::

   SIGNOFF FAIL jrx_chip (not signed off): 27 passed; failed: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults

The two items left are the tool items of the pending list, tried again
here with signoff 1.6d: the routing check names the 36 bond-pad pins on
TopMetal2 (`adc_bclk on TopMetal2 at 105.000 1620.000 um` and 35 more),
and mutants catch 23 of 30 over all modules (control 16 of 20) with the
same seven survivors as route_14 to route_18.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup endpoint
   * - func
     - +0.232
     - +0.057
     - `u_core.u_cfg.memory_select[9]_reg` to `u_core.q_cfg_req_reg/D`
   * - bist
     - +0.232
     - +0.057
     - the same
   * - shift
     - +2.021
     - +0.057
     - `host_ready` to `u_core.u_ofifo.read_state[3]_reg/D`

Further figures from the command: clock-pin slew 101.7 ps at the typical
corner (limit 150 ps), port skew 0.41 ns on `host_clk` and 0.015 ns on
`spi_sclk`, slew, capacitance and fanout met, 0 routing violations,
0 antenna nets, DRC with the kit deck, density and extra rules (863 rules)
and LVS (237,584 instances, 68,902 nets) pass, static IR 0.629% on VDD and
0.439% on VSS, coverage 99.67% of lines and 98.73% of branches, gate
simulation 16 of 16 items with memory BIST on the final netlist, the bench
14 of 14 items with 19,694 hop cycles, die 8,054,244 um2 under the goal of
8,112,000 um2.

Own checks
----------

On the final netlist and database: scan shift 4 of 4 chains, the
four-state reset check (0 of 5,097 reset flops unknown, 0 of 119 gate
latches), clock gating (GATING PASS), the floorplan check (0 failed) and
the IR maps (0.420% VDD, 0.343% VSS, `route_19_ir_vdd.png`,
`route_19_ir_vss.png`) pass. Power fails on both ratios:

.. code-block:: text

   | workload  | standard cells (mW) | of full load | limit |
   | full_load | 1.2112 | 100.0% |     |
   | one_live  | 0.8465 |  69.9% | 50% |
   | disabled  | 0.2913 |  24.1% | 15% |

Utilization is 54.4% of the core less the keep-out by the floorplan
check's measure (53.61% of the whole core by sign-off), against 53%.
Cells: 68,343 routed, the same breakdown as route_18.

.. image:: route_19.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_18 (57f4150, stages reused, 7 threads)
     - route_19 (fc0c246, clean, 8 threads)
   * - verdict
     - SIGNOFF FAIL, 24 passed (stale pending rows)
     - SIGNOFF OPEN, 26 passed
   * - verdict with `--release`
     - not run
     - SIGNOFF FAIL, 27 passed (mutants, routing)
   * - sign-off setup, func and bist
     - +0.232 ns (0.23249)
     - +0.232 ns (0.23249, the same path)
   * - sign-off hold
     - +0.057 ns
     - +0.057 ns
   * - final DEF
     -
     - byte-identical to route_18's

Not run: the endpoint table of this run (route_17's stands), and a run on
another thread count through sign-off.
