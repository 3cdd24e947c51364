cts_19b: clock tree without sg13g2_buf_16 below the roots
=========================================================

In route_19 the clock tree holds 1,809 `sg13g2_buf_16` (82,000 um2 of the
1,132,922 um2 of cells), since the tree builder may take `sg13g2_buf_16`
at every level and the clock nets split for fanout get one each.
Utilization misses 53% by about 60,000 um2 of cell area (runs/grt_19a.rst),
so we tried the tree with `sg13g2_buf_4` and `sg13g2_buf_8` only below its
root (`sg13g2_buf_16` stays at the root and beside each root gate) and
`sg13g2_buf_8` for the fanout splits.

Run cts_19b is the clock-tree stage of a copy of fc0c246 with that change
in `flow/cts.tcl`, on route_19's scan database (7 threads), followed by
the unchanged global-route stage (8 threads). The change was not landed.
Run route_20 takes it through sign-off.

.. list-table::
   :header-rows: 1

   * - figure, end of the clock-tree stage
     - route_19
     - cts_19b
   * - cell area
     - 1,084,333 um2
     - 1,062,531 um2
   * - tree `sg13g2_buf_16`
     - 1,809
     - 862
   * - tree cells
     - 2,298
     - 2,298
   * - hold cells
     - 1,719
     - 1,720
   * - worst setup, slow
     - -0.434 ns
     - +0.150 ns
   * - worst hold, fast
     - +0.003 ns
     - +0.027 ns
   * - worst clock-pin slew, placement estimate, either corner
     - 179 ps (`mux_reset_n_reg`, 5 pins over 150 ps)
     - 179 ps (the same pin, 5 pins over 150 ps)

At global route, after repair on its final route:

.. list-table::
   :header-rows: 1

   * - figure, end of global route
     - route_19
     - cts_19b
   * - cell area
     - 1,131,982 um2
     - 1,107,483 um2
   * - utilization, core less keep-out
     - 54.3%
     - 53.8%
   * - worst setup, slow
     - -0.525 ns
     - -0.311 ns
   * - worst hold, fast
     - +0.025 ns
     - +0.031 ns
   * - core pins over a slew or capacitance limit
     - 56
     - 72
   * - cells added by repair (hold cells)
     - 2,313 (564)
     - 2,171 (402)
   * - overflow
     - 0
     - 0

The tree is 21,800 um2 smaller at the tree stage and 24,500 um2 at global
route, with the same worst clock-pin slew estimate, better setup at both
stages and fewer hold cells. At the present die that is about half a point
of utilization, and with the die at the outline goal's 2,848 um about
53.3%, so it does not reach 53% alone. The clock-pin slew at sign-off's
typical corner and the power of the smaller tree were not measured here.
