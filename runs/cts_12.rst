cts_10 to cts_12: the clock structure measured on the tree database
==================================================================

These runs took the RTL with the new clock structure (master gate, memory
root gates, activity-gated sequencer, ADC and FIFO write side) through
placement and the clock tree on six threads, and measured the three power
workloads there with placement parasitics (`make power power-budget` with
`POWER_DB` set to the tree database). Run route_09's own tree (commit
e4d06f4) is the first row. Each later run changed one cause that the budget
of the run before had named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - full load (mW)
     - one live
     - disabled
     - tree setup, hold (ns)
   * - tree of route_09
     - new clock structure
     - 2.286
     - 87.3%
     - 21.1%
     - +0.108, +0.064
   * - cts_10
     - host reset level synchronizer connected; trunk registers and ADC
       divider with its leaf gates in the cluster; one delay chain for the
       reset stages on one leaf net; setup repair without `sg13g2_buf_1`
       and rebuffer chains removed
     - 1.283
     - 76.1%
     - 26.1%
     - +0.101, +0.045
   * - cts_11
     - ungated trunk buffers `sg13g2_buf_4`
     - 1.187
     - 74.1%
     - 20.1%
     - +0.202, +0.034
   * - cts_12
     - master and ADC root trees `sg13g2_buf_4`
     - 0.988
     - 68.9%
     - 24.2%
     - +0.082, +0.063

The budget of route_09's tree showed the FIFO write side's root clock on in
every cycle of the one-live window, and the SAIF showed why::

   (u_core.ofifo_reset_edge (T0 0) (T1 3124961280) (TZ 0) (TX 0) (TB 0) (TC 1))

The host reset level synchronizer took `clk_core`, which the clock
structure had left unconnected in `jrx_core`, so its output stayed at its
reset value and the request never fell. The bench could not see it, since
the write side only ran more often than needed. The clock-activity monitor
of the bench, written at the same time, found the same fault. The fix is
commit 3ea9c8a; route_09 was already routing and keeps the fault.

In cts_10 the tree first missed setup by 1.322 ns: setup repair had strung
35 `sg13g2_buf_1` rebuffer cells in series from `hop_event_reg` to
`corr_enable_reg`. With the chains removed and repair run again without
`sg13g2_buf_1`, 50 chain cells went and the tree closed at +0.101 ns.

The remaining misses after these three attempts are named in the power plan:
with receive disabled the host clock domain ahead of its gate, the
always-clocked flops, the trunk and the reset stages' delay cells, and for
one live hydrophone the parts that run whatever the live count. None of
these runs was routed.
