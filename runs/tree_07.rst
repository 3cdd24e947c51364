tree_07: memory read registers timed to their latest consumer
==============================================================

The setup misses of route_04 were not logic depth. The worst path, from
the H0 read register (`bist_rdata[40]`) through the register file's read
mux to `resp_rdata[8]` (-1.670 ns), carried nine hold cells of 0.65 to
0.87 ns each, about 6 ns of its 9.3 ns. With route_04's extracted
parasitics, those cells have hold slack to spare in every mode and corner,
read here in OpenSTA on the final database:

.. list-table::
   :header-rows: 1

   * - hold cell, path through it
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - `hold15157`, H2 read register to `resp_rdata[8]`
     - 4.929
     - 1.834
     - 5.656
     - 2.192
   * - `hold15644`, H0 read register to `acc_sum[6]` of polyphase lane 1
     - 2.127
     - 0.613
     - 4.057
     - 1.619

The cells went in at the tree's hold repair (1,708 cells, 1,280
endpoints). Reading route_04's tree before repair shows why. Each memory
read register feeds both the datapath, behind a root gate and a leaf gate,
and the register file near the root of the tree. The branch delays put the
read registers 0.3 ns ahead of the mean of those consumers, so at the slow
corner the H1 read register was clocked at 3.42 ns and polyphase lane 1 at
5.57 ns::

   Startpoint: u_core.g_history[1].u_sram_h.bist_rdata[9]_reg
   Endpoint: u_core.u_ppf.g_lane[1].sample[9]_reg
      0.000    3.418 ^ u_core.g_history[1].u_sram_h.bist_rdata[9]_reg/CLK
      0.000    5.574 ^ u_core.u_ppf.g_lane[1].sample[9]_reg/CLK
              -1.137   slack (VIOLATED)

Hold repair then put delay cells on the read register's output, ahead of
the branch into the register file, and every path from that register took
them.

Fix
---

The read registers now go to 0.3 ns ahead of the latest register they
feed. The early consumers (the register file, the BIST compare) then see a
late launch, which costs setup on paths of a few gates and gains hold.

The run re-built route_04's tree from its scan database with the changed
script (three threads, outside make, `TREE_ONLY=1`) and read hold before
any repair, with placement parasitics and the scan enable and test mode
free, as the repair sees them. Endpoints within the 0.05 ns hold margin:

.. list-table::
   :header-rows: 1

   * - pins
     - route_04 tree
     - tree_07
   * - D
     - 572 (worst -3.830 ns)
     - 184 (worst -3.899 ns)
   * - D in the polyphase, correlator, power and FFT units
     - 490
     - 135
   * - SCD (scan links)
     - 607 (worst -1.963 ns)
     - 646 (worst -0.989 ns)
   * - RESET_B, clock-gate enables, FIFO port B
     - 70
     - 68
   * - sum of negative slack
     - -340.9 ns
     - -205.1 ns
   * - setup before repair, slow
     - -0.823 ns, TNS -5.69
     - -0.823 ns, TNS -5.69

Setup before repair is unchanged, since its worst path (the power unit's
`level[3]`) does not start at a memory.

What is left and what was not run
---------------------------------

- The worst D endpoints are the host and SPI input ports. Their minimum
  input delay is 0 ns at the pin, and the shift-balance delay cells behind
  the host and SPI test clock muxes (0.93 ns on the host tree at the fast corner) also delay
  those trees in func, so `host_ready` into `read_state[3]` misses hold by
  3.8 ns at the slow corner before repair. A delay that only shift sees
  (after the mux on the scan side alone) would avoid that.
- Scan links (SCD) between units whose trees differ by up to 2 ns still
  need hold cells. They sit on the link alone when the chain flop's output
  has no other load needing them.
- Detailed routing, extraction and sign-off have not been run with the
  changed script, so its effect on route_04's extracted setup figure is not
  measured.

Through repair and global route
-------------------------------

The same scan database then went through the committed tree and
global-route scripts (eight threads, outside make). From the stage
summaries, against route_04's own:

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - tree_07
   * - hold cells at the tree
     - 1,833
     - 1,113
   * - branch delay cells
     - 126
     - 161
   * - tree, setup / hold slow after repair (ns)
     - +0.114 / -0.009
     - +0.114 / +0.040
   * - global route, setup slow before repair (ns)
     - -0.770
     - -0.623
   * - global route, setup slow after repair (ns)
     - -1.773, total -45.42
     - -1.686, total -33.97
   * - global route, hold slow / fast in the stage summary (ns)
     - -0.888 / -0.964
     - -1.438 / -1.819
   * - hold cells added at global route (func, shift)
     - 116
     - 127

Setup improves by less than the hold cells suggest, and the hold figure
of the stage summary is worse, while the stage's own hold report at the
fast corner ends at -0.027 ns (core reset into correlator lane 1). We have
not traced that difference in this run, nor the setup paths left at
global route. The change stays in the flow, since it removes 720 hold
cells at the tree without a loss of setup, but the next routed run must
show whether it pays off at sign-off.
