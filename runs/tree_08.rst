tree_08: func trees free of the shift balance, bist hold, clock repeaters
========================================================================

Three faults of route_04 were traced on its own databases and fixed in the
tree and global-route scripts. All three were measured outside make, on
route_04's scan database or final database, with three to eight threads.
No routed run has used the fixes yet.

Shift balance on the functional trees
-------------------------------------

In shift every register takes `scan_clk` through its domain's test clock
mux. The delay cells that bring the SPI and host registers to the core
registers' mean arrival on `scan_clk` sat behind the mux output, so they
also delayed `spi_sclk` and `host_clk` in func. Those ports have a
minimum input delay of 0 ns, and `host_ready` into `read_state[3]` of the
FIFO read side missed hold by 3.9 ns before repair (tree_07). The delay
cells now go on the mux's `scan_clk` input alone. The tree was re-built
from route_04's scan database with `TREE_ONLY=1`, and hold read before
any repair with placement parasitics and the scan enable free:

.. list-table::
   :header-rows: 1

   * - hold before repair
     - tree_07
     - tree_08
   * - D endpoints within 0.05 ns
     - 184
     - 184
   * - worst D endpoint
     - -3.899 ns (`read_state[3]`, slow)
     - -1.799 ns (`read_state[3]`, slow)
   * - SCD endpoints (scan links)
     - 646
     - 646
   * - sum of negative slack
     - -205.1 ns
     - -123.3 ns
   * - shift arrival of the SPI and host registers
     - 6.09 ns target
     - 5.99 ns both (target 6.09 ns)

The remaining input-port misses (1.8 ns at `host_ready`, 0.8 ns at
`spi_mosi`) are the host and SPI tree latencies against a 0 ns minimum
input delay. Repair fixes them with delay cells on the input paths.

Hold in bist
------------

Sign-off of route_04 failed hold in bist by 0.956 ns at the slow corner,
at the BIST pins of the FIFO memory's port B (`B_BIST_REN`, `B_BIST_MEN`,
`B_BIST_ADDR`), 32 endpoints at slow and 89 at fast. In bist the
glitch-free mux puts port B on `clk`, so these paths exist in that mode
alone, and no repair pass saw them. A hold pass in bist settings now
follows the shift pass at the tree, at global route and in the ECO stage.
On the tree_08 database (placement parasitics, slow corner)::

   === bist before
   u_core.u_sram_q.u_macro/B_BIST_REN (RM_IHPSG13_2P_512x16_c2_bm_bist)    4.888    4.312   -0.576 (VIOLATED)
   === bist after
   u_core.u_sram_q.u_macro/B_BIST_REN (RM_IHPSG13_2P_512x16_c2_bm_bist)    4.802    5.561    0.759 (MET)

That database had no functional repair yet, so the pass repaired 911
endpoints with 984 cells. In the flow it runs after the functional and
shift passes and should find only the port B pins.

Clock-pin slew
--------------

Sign-off of route_04 failed clock-pin slew at the typical corner on 178
pins (up to 637 ps against 150 ps). Reading route_04's final database with
its typical SPEF gives 181 pins over 150 ps, and every one hangs on a leaf
net whose sinks are far from the buffer that drives them::

   SLOW 0.639    366 um fanout 5 u_core.bist_start_reg/CLK clknet_2_3__leaf_u_core.u_cfg.control_clk
   SLOW 0.594    534 um fanout 1 u_core.u_cfg.u_register_gate.u_cell/CLK net12538
   SLOW 0.586    284 um fanout 7 u_core.u_cfg.row_select[0]_reg/CLK clknet_4_8__leaf_u_core.u_cfg.held_clk
   SLOW 0.516    454 um fanout 4 u_core.u_adc.count[4]_reg/CLK clknet_4_8_0_u_core.clk_adc_regs

Most are leaves of the small gated trees in the correlator lanes and the
register file, whose few sinks are spread along the channel. With
placement estimates the same tree shows only 2 pins over 150 ps, so the
slew comes from the routed wire. Of the 5,765 clock pins (registers,
clock gates and lockup latches) of tree_07's global-route database, 630
are more than 150 um from their driver, measured between cell origins.

A repeater on every clock wire over 200 um (it was 500 um) added 564
buffers on 373 nets of route_04's tree and moved the worst estimated
clock-pin slew at the typical corner from 153 to 107 ps, but it also added
latency everywhere (next section).

The same leaf problem explains the worst hold figure in tree_07's
global-route summary (-1.819 ns at the fast corner): the SCD pin of
`correction[4]` in correlator lane 1 sits 375 um from the other six sinks
of its leaf net, the net's global route comes to 0.77 pF, and the clock
reaches that flop 2.1 ns after its leaf buffer.

Repeaters on every clock wire: run route_05a
--------------------------------------------

The first clean run with these fixes (route_05a, commit 802c789) put a
repeater on every clock wire over 200 um. The tree step added 619 buffers
on 299 nets, and every unit's mean register clock arrival at the slow
corner rose by 1.2 to 2.9 ns against tree_07:

.. list-table::
   :header-rows: 1

   * - unit
     - tree_07 (ns)
     - route_05a (ns)
   * - history memories' registers
     - 5.00
     - 7.88
   * - polyphase
     - 5.03
     - 7.56
   * - correlator
     - 4.20
     - 5.83
   * - clock cluster
     - 3.12
     - 4.34

Global route then read -2.163 ns of setup (TNS -25.2 ns) and -0.40 ns of
hold at the slow corner. The worst path runs from the ADC divider
(clocked at 7.71 ns) to the `adc_fsync` port register (6.98 ns) through
two hold cells and a `nand2b_1` that drives 0.34 pF with 3.2 ns of slew.
The run was stopped in detailed routing. Latency of that size costs clock
power in every workload and 5% derate on every path, so the repeaters were
taken out again and only leaf nets with far sinks get a buffer beside each
group of sinks (commit b6484f2). On route_04's tree that buffered 127 leaf
nets, brought the clock pins over 150 um from their driver from 630 to
187, and raised the mean clock arrival by 77 ps.

Not run
-------

- None of the fixes has been through detailed routing or sign-off. Run
  route_05 (a clean `make signoff` of commit b6484f2) is the first.
- The repeaters add latency to the far sinks of a leaf, which hold repair
  then sees. Their count in the clock group's power is not measured.
