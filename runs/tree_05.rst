tree_05: root gate buffers, shift balance and shift hold
========================================================

The route_03 sign-off showed three clock-tree faults. The root gates
(`sg13g2_slgcp_1`) in the cluster under the `clk` pad drove their gated
wires to the units unbuffered, with 1.1 to 1.5 ns of slew at the gate
output::

   2  206.8992  1.3061  0.9268  3.7707 ^ u_core.u_clkrst.g_unit_gate[8].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2  243.1913  1.5287  1.2034  5.5155 ^ u_core.u_clkrst.g_unit_gate[4].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

Level nets of the unit trees went around the macro rows (800 fF for
sinks 250 um apart, `clknet_1_1__f_u_core.clk_corr`), because the tree
builder placed a buffer only every 400 um and did not see the macros. In
shift, the SPI and host registers took `scan_clk` about 3 ns ahead of the
core registers behind the root gates, and the flow never timed `scan_clk`,
so hold in shift missed by 2.8 ns::

   Startpoint: u_core.host_toggle_reg
   Endpoint: u_core.u_mbist.u_toggle_sync.stage1_reg
                                       -2.8247   slack (VIOLATED)

The clock-tree stage now puts a `sg13g2_buf_16` beside each root gate and
splits clock wires over 500 um after it, builds the trees with a buffer
every 150 um and the macros as obstructions, moves the SPI and host trees
to the core registers' mean `scan_clk` arrival with delay cells behind
their test clock muxes, and repairs hold a second time with `scan_clk`,
`test_mode` and `scan_en` set as in shift (`flow/shift_hold.tcl`, also at
global route). Hold cells at the tree keep 0.6 ns of setup free, since
setup reads worse at global route. The route stage repairs antennas again
after detailed routing.

All figures at the slow corner unless noted, on the same RTL (fbe653d, with
the flop names of 6f3bf19 in tree_04 and tree_05).

.. list-table::
   :header-rows: 1

   * - figure
     - route_03
     - tree_04 (no shift pass)
     - tree_05
   * - setup after the tree, placement parasitics (ns)
     - 0.050
     - 0.114
     - 0.114
   * - hold after the tree, slow and fast (ns)
     - -0.097, 0.013
     - -0.009, 0.040
     - -0.009, 0.040
   * - hold cells at the tree
     - 2,393
     - 1,709
     - 1,833 (125 of them for shift)
   * - shift hold after the tree, placement parasitics (ns)
     - not timed (-2.825 at sign-off)
     - -0.745
     - not measured
   * - setup, global route before repair (ns)
     - -4.350
     - -0.623
     - -0.770
   * - hold, global route before repair (ns)
     - -2.085
     - -0.660
     - -0.916
   * - setup after repair, global route (ns)
     - -2.636
     - -1.930
     - -1.773
   * - hold after repair, global route, slow and fast (ns)
     - -2.306, -2.924
     - -0.309, -0.196
     - -0.888, -0.964
   * - total negative setup slack, global route (ns)
     - -154.6
     - -34.6
     - -45.4

The worst setup path at global route in both new runs starts at an SRAM
read register whose output carries five hold cells (3.6 ns) put there for
a hold endpoint elsewhere on the net, and ends in the FFT multiplier. The
worst hold of tree_05 is a scan link from the FFT into the power unit
(`u_core.u_pwr.sum_delay[45]_reg/SCD`, -0.964 ns at the fast corner),
where the two unit trees are 1.7 ns apart at the fast corner and the
global-route repair stopped within its margin (RSZ-0064).

The antenna rounds were tried on the route_03 database: 19 nets over the
ratio after the first detailed route, 26 diodes, 1 net after the first
round and none after the second, each round with a detailed route that
ended at 0 violations.

tree_05 is the flow of the clean-checkout run route_04. Open: the skew
between unit trees at the fast corner, hold cells on shared read-register
nets, and shift hold after routing, which only sign-off measures.
