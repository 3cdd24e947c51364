route_04: make signoff from a clean checkout
============================================

A fresh clone of commit cf61246 with an empty `build` folder, run as
`make signoff` on eight threads (CPUs 0 to 7). It went through synthesis,
floorplan, grid, placement, scan, clock tree (the tree of tree_05), global
route, detailed route with the antenna rounds, final, the hand-off views,
the full sign-off run in every mode and the project's own checks, in about
three hours, with no step by hand. The RTL is the frozen one (fbe653d); the
only change to the netlist is the flop naming of 6f3bf19.

The tool's verdict::

   SIGNOFF FAIL jrx_chip (not signed off): 19 passed; failed: crossings, antenna, sdc;
   open: mutants, gatesim, routing, slack, clocks, electrical
   own checks failed: check-floorplan-final power

The crossings and antenna checks fail only because nothing fails under
their pending rows any more: every crossing is listed (the first stages now
have names), and no net is over the antenna ratio after the two rounds of
the route stage (27 nets, then 2, then 0). Those rows are removed since.
The sdc check failed on the idle bound of 20 ns on the functional ports in
shift, where the limits allow at most 8 ns; the bound is back at 8 ns.
Gate simulation ran with the bench of cf61246, before the reset gating of
47e5166, and failed on the pre-reset monitor as in route_03.

Slack with extracted parasitics, against route_03:

.. list-table::
   :header-rows: 1

   * - check
     - route_03
     - route_04
   * - setup, slow (ns, endpoints)
     - -2.628, 133
     - -1.670, 97
   * - total negative setup slack, slow (ns)
     - -165.2
     - -43.45
   * - hold, func slow, typical, fast (ns)
     - -2.525, not read, -1.685
     - -0.168, -0.210, -0.234
   * - hold, shift slow and fast (ns)
     - -2.825, not read
     - -0.695, -0.403
   * - hold, bist slow (ns)
     - not read
     - -0.956 (`u_sram_q` port B BIST read enable)
   * - recovery, slow (ns, endpoints)
     - -0.466, 2
     - -0.167, 18
   * - removal, fast
     - -0.845 ns
     - pass
   * - clock-pin slew, typical (ps, pins over 150)
     - 1,427, 275
     - 637, 178
   * - clock skew (ns)
     - not read
     - 2.97
   * - tree fanout over 8
     - 32 on 24 pins
     - 16 on 2 pins (`clkbuf_0_u_core.clk_spi`, `clkbuf_0_u_core.u_pwr.power_clk`)
   * - antenna nets
     - 19
     - 0
   * - unlisted crossings
     - 14
     - 0

The setup misses are the memory read paths of the register file:
`b0_cfg_wdata` (32 endpoints), `resp_rdata` (13), the status counters
(`drop_count`, 14) and the split operands of the FFT multiplier (18). The
worst runs from the H0 read register through the read-data mux of the
register file to `resp_rdata[8]` (-1.670 ns). The recovery misses are
the reset of correlator lane 0 from `core_sync_n_reg`.

Other figures: placed cells 64,377, cell area 1,014,852 um2, utilization
58.0% by sign-off and 58.9% by the own check (limit 53%, fail), wire length
5.63 m, DRC (kit deck with density) pass, LVS 26 of 26, equivalence and
RTL-to-netlist pass, static IR 0.746% by sign-off. Own checks on the final
netlist: scan shift 4 of 4 chains, four-state reset check pass, 99.14% of
flops gated with 49 always-clocked (pass), IR maps 0.487% VDD and 0.413%
VSS (`route_04_ir_vdd.png`, `route_04_ir_vss.png`), standard-cell power one
hydrophone 97.2% and receive disabled 44.0% of full load (fail).

Not run here: the ECO stage, which is not in the chain (eco_02).
