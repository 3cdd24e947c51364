route_05: tree fixes of tree_08 and the timing ECO on the routed database
========================================================================

Two runs from clean checkouts, eight threads each. Both end SIGNOFF OPEN
with 23 checks passed; open are slack, clocks, electrical, the mutation
bar and the routing item of the command.

- route_05: `make signoff` of commit b6484f2, the tree fixes of tree_08
  (read registers to their latest consumer, shift balance on the scan side,
  bist hold pass, fanout split, buffers beside far leaf sinks), with the
  final database taken from detailed routing.
- route_05e: commit 9275438, the same flow with the ECO stage in the chain
  (`make final` takes the ECO's database). Its stages up to detailed
  routing are route_05's, reused by their content stamps; the ECO, final
  database, views and sign-off ran on seven threads. The project's power
  and IR checks ran apart (below), because the power bench of that commit
  did not drive the bench models' new ports.

The tree
--------

The first clean run with the fixes (route_05a) used repeaters on every
clock wire over 200 um and was stopped (tree_08). With buffers beside far
leaf sinks instead, the tree stage of route_05 reads::

   worst setup slack  0.095 ns (slow)
   worst hold  slack  0.020 ns (slow)
   tree cells         2304
   branch delay cells 144
   hold cells         1209
   clock nets split for fanout: 2
   leaf nets buffered for distance: 146

against 1,833 hold cells at route_04's tree. Global route then read -1.192
ns of setup and -10.88 ns of TNS (route_04: -1.773 and -45.4).

The ECO
-------

The ECO extracts each corner in a session of its own and repairs slew,
setup and the three hold passes on those parasitics, with every unchanged
cell locked. Two faults stopped its first attempts on route_05's database:

- After the first ECO route, one antenna round legalized with every cell
  free. Cells moved by up to 65 um under their wires and the second route
  stopped at post-processing (`DRT-0206 checkConnectivity error`). The
  round now locks every cell but the new diode.
- A resized cell was locked in place and overlapped its neighbours
  (`DPL-0005 Overlap check failed (17)`). Resized cells now stay free, and
  new cells legalize without padding.

The stage summary of route_05e::

   extracted, before the ECO:  slow max -1.661  slow min -0.558  fast max 4.532  fast min -0.523
   after repair, changed nets estimated:  slow max 0.008  slow min 0.043  fast max 4.797  fast min 0.030
   timing eco: 268 cells added, moved or resized, 530 nets to route again
   detailed route of the ECO: 1 attempts
   antenna nets after the ECO route: 0
   route drc: 0
   nominal extraction, after the ECO:  slow max -0.074  slow min -0.005  fast max 4.630  fast min -0.018

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - route_05
     - route_05e
   * - setup, func, slow
     - -1.670 ns (97 endpoints)
     - -1.370 ns (81)
     - +0.008 ns
   * - hold, func, slow / typical / fast
     - -0.168 / -0.210 / -0.234 ns
     - -0.546 / -0.547 / -0.513 ns
     - +0.123 / +0.110 / +0.046 ns
   * - recovery, func, slow
     - -0.167 ns (18 endpoints)
     - met
     - -0.023 ns (6 endpoints, correlator lane 0)
   * - setup, shift, slow
     - met
     - -1.761 ns (9 endpoints)
     - -2.387 ns (9 endpoints)
   * - hold, shift, slow
     - -0.695 ns
     - -0.546 ns
     - -0.535 ns (2 endpoints)
   * - hold, bist, slow
     - -0.956 ns
     - -0.546 ns
     - +0.123 ns
   * - clock-pin slew, typical
     - 637 ps, 178 pins over 150 ps
     - 388 ps, 41 pins
     - 388 ps, 41 pins
   * - fanout over 8
     - 2 clock nets
     - none
     - none
   * - electrical, slow
     - slew 46 pins, capacitance 25 pins, fanout 2
     - slew 14 pins, capacitance 21 pins
     - slew 9 pins (macro `A_BIST_EN` up to 1.62 ns against 1 ns), capacitance 17 pins (macro `A_DOUT` up to 94 fF against 64 fF)
   * - placed cells, utilization by sign-off
     - 64,377, 58.0%
     - 63,660, 57.8%
     - 63,893, 57.8%
   * - verdict
     - SIGNOFF FAIL, 19 passed
     - SIGNOFF OPEN, 23 passed
     - SIGNOFF OPEN, 23 passed

The shift setup misses are all `host_ready` into the FIFO read side, which
the shift SDC bounds to 8 ns from the pin. Thirteen hold cells sit on that
input, 8.4 ns of them::

   Startpoint: host_ready (input port)
   Endpoint: u_core.u_ofifo.read_state[3]_reg
        1.0653 v u_pad_e_15_host_ready/p2c (sg13g2_IOPadIn)
        1.7522 v hold15419/X (sg13g2_dlygate4sd3_1)
        ...
        9.1536 v hold14124/X (sg13g2_dlygate4sd3_1)
       -2.3868   slack (VIOLATED)

They came from the flow's shift hold pass, which kept the func input delay
of `host_ready` on `host_clk` and read it against `scan_clk` as a hold miss
of up to 3.9 ns. The shift SDC has no hold check on the functional inputs,
and neither has the pass since commit 25847fa. Re-running the tree stage of
that commit on route_05's scan database (three threads, outside make), the
shift pass found 103 endpoints and ended at +0.050 ns with 116 cells,
where route_05's found 138 and stopped at -3.525 ns on `req_addr[0]` with
120. Global route, the ECO and sign-off have not been run with it. The two shift hold misses
left are the host-side stage of the port B clock mux and one SPI shift
register bit fed from `resp_rdata[0]`.

Power and IR
------------

The project's power check failed inside route_05's `make signoff`: the
faster bench's host reader needs the chip's reset and core clock, which the
power bench did not connect, so it took no byte (`POWER FAIL: host stream
of 0 words equals the 32 expected words`). With the power bench fixed
(commit a1b50c0), the checks ran on route_05e's final database and typical
SPEF (`make power ir` with `POWER_DB` and `POWER_SPEF` set, three threads):

.. list-table::
   :header-rows: 1

   * - workload
     - clock group (mW)
     - standard cells (mW)
     - of full load
     - limit
   * - full load
     - 7.916
     - 9.302
     - 100%
     -
   * - one hydrophone live
     - 7.833
     - 9.064
     - 97.4%
     - 50%
   * - receive disabled
     - 3.975
     - 4.212
     - 45.3%
     - 15%

Static IR at the polyphase window, from the core pads: VDD 0.495% (5.94
mV), VSS 0.396% (4.75 mV) against 1.6% (`IR PASS`).

What was not run
----------------

- route_05e's scan shift, four-state and floorplan checks ran inside its
  `make signoff`; its power and IR checks ran apart, as above.
- route_05's own checks: scan shift, four-state and gating passed; the
  floorplan check failed on utilization (58.7% against at most 58%), and
  the power and IR checks failed to run for the reason above.
- The recovery misses and the two shift hold misses were not traced
  further.
