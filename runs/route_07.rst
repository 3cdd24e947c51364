route_07: the 2,109 um core to sign-off
=======================================

Run route_07 is a `make signoff` from a clean checkout of commit 13f929b
(2,109 um core, read registers at their pins, far-leaf buffers also on
nets with a dummy load, repeaters on nets over 400 um at global route, the
new log) with the ECO script of commit 71b2f44, stages up to detailed
routing on six threads and the ECO onwards on seven. Run route_06 is the
same kind of run of commit 967ed13 on the old 2,003.5 um core, which mainly
checks the shift hold fix of commit 25847fa, with the same ECO script. The
ECO of route_06 ran three times and that of route_07 twice, for the
reasons below.

ECO attempts
------------

The first ECO of route_06 stopped in the incremental global route::

   [ERROR GRT-0183] Net u_core.u_corr.g_group\[0\].g_lane\[0\].u_lane.tone\[1\]: heap underflow during 3D maze routing.

This is a known fault of the global router's maze search. The ECO now
catches it and routes the design globally afresh, and the detailed router
keeps the wires that are still there (commit 93a06b8). No later attempt
needed it, so that path of the script has not run yet.

The next attempts had a wire limit of 400 um in the ECO's design repair,
meant for the BIST enable of H1 and H3 (1.45 ns of slew in route_05e). It
added 2,087 buffers in route_06 and 1,010 in route_07, and the incremental
global route of their nets had not ended after 60 and 35 minutes. Both were
stopped, the limit was taken out of the ECO (it stays at global route, where
route_07 had it from the start), and the ECO ran again (the third attempt
of route_06, the second of route_07).

.. list-table::
   :header-rows: 1

   * - ECO figure (slow corner, our extraction)
     - route_05e
     - route_06
     - route_07
   * - setup before
     - -1.661 ns
     - -2.877 ns
     - -2.266 ns
   * - hold before
     - -0.558 ns
     - -1.099 ns
     - -0.909 ns
   * - setup, repair estimate
     - +0.008 ns
     - -0.084 ns
     - -0.258 ns
   * - cells added, moved or resized
     - 268
     - 1,495
     - 977
   * - nets routed again
     - 530
     - 2,654
     - 1,873
   * - setup after the ECO route
     - -0.074 ns
     - -1.477 ns
     - -1.417 ns
   * - hold after the ECO route, slow and fast
     - -0.005, -0.018 ns
     - +0.095, -0.200 ns
     - -0.502, -0.383 ns

In both new runs the routed database started further from closure than
route_05's, the ECO changed three to five times as many cells, and the
legalization of its new cells between locked neighbours (up to 355 um in
route_06 and 200 um in route_07) took
most of the gain away again.

Sign-off of route_07
--------------------

The command's verdict::

   SIGNOFF OPEN jrx_chip (not signed off): 23 passed; open: mutants, routing, slack, clocks, electrical

LVS, DRC (the kit deck with density, 75 minutes), antennas, crossings, the
grid, static IR (0.728% VDD, 0.454% VSS), equivalence, coverage, gate
simulation and the bench pass, as in route_05e. Of the project's own
checks, the scan shift (4 of 4 chains), the four-state reset check, the
clock-gating check (5,616 of 5,665 flops behind gates, 49 always clocked),
the floorplan check and the IR maps (0.486% VDD, 0.379% VSS, pictures
`route_07_ir_vdd.png` and `route_07_ir_vss.png`) pass. The power check
fails as before: one hydrophone live 97.6% and receive disabled 45.2% of
full load (10.04 mW of standard-cell power at full load).

Met or improved against route_05e:

- Utilization 54.1% by sign-off and 54.9% by the floorplan check (57.8%
  and 58.8% in route_05e), still above the 53% target: the cell area grew
  from 1,009,229 to 1,093,528 um2 (67,613 cells against 63,893). The
  tree stage added 1,484 hold cells (1,205 in route_06); the rest of the
  difference was not broken down.
- No SRAM output pin over its 64 fF limit (up to 94 fF in route_05e): the
  read registers stand at their pins.
- No BIST enable pin over its slew limit (1.617 ns against 1 ns in
  route_05e): the net has repeaters from global route on.
- Shift setup met: the shift hold pass no longer puts cells on
  `host_ready` (commit 25847fa), where route_05e missed the 8 ns bound by
  2.387 ns.
- Recovery met (-0.023 ns in route_05e).

Open, and worse than route_05e:

- Functional setup -1.726 ns on 19 endpoints. The worst path runs from the
  BIST read register of H1 (`bist_rdata[0]`), now at H1's pins in the south
  row, to `mbist_fail[1]` in the north band, and the register's clock
  arrives 6.08 ns after the edge, since the tree times read registers to
  their latest consumer. With the register beside the macro, the path
  behind it now carries the whole distance to the BIST unit.
- Functional hold -0.444 ns on 73 endpoints at the slow corner, mostly the
  data pins of H3 from the sample writer (`adc_h_wdata`).
- Shift hold -0.825 ns on 74 endpoints, worst again the host-side stage of
  the port B clock mux.
- Clock-pin slew 418 ps at the typical corner on 35 pins (41 in route_05e),
  worst `resp_toggle_reg`. Buffering the leaf nets with dummy loads did not
  remove them.
- Slew at the data pins of F0 up to 1.114 ns against 0.595 ns at the slow
  corner (12 pins).

The next step is to time the read registers for the path behind them as
well, or to give the BIST compare a register stage near the memories, and
to judge the ECO by its routed result: a few hundred changed cells routed
within 0.1 ns of the estimate in route_05e, over a thousand did not.
