synth_10: the polyphase accumulators mapped apart
==================================================

route_09's worst path was the carry-propagate add of polyphase lane 1, a
ripple of 30 gates from `acc_carry` to `total[33]`. Yosys hands ABC a
Brent-Kung carry tree for every `$alu`, so the ripple is ABC's work: the
delay script maps for delay and then recovers area on every node up to the
longest path of the netlist that it is given. In ABC's own model that path
is 87 ns (a high-fanout net through the detector's clear logic)::

   ABC: WireLoad = "100k"  Gates =  40060 ( 12.2 %)  ...  Delay = 86729.81 ps
   ABC: Start-point = pi1015 (\u_core.det_clear_stretch[0]).  End-point = po3896 (...)

so an adder that could take 2 ns is let grow to whatever is smallest. A
delay target does not help: `map -D` with 6,500 and 5,000 ps gave the same
netlist within 1%, since ABC cannot meet the target on its longest path and
falls back to that path's delay. With area recovery off (`map -r`) ABC gave
159,841 gates against 40,060.

The fix maps the cones of the lanes' accumulator and total registers
(`acc_sum`, `acc_carry`, `total`, stopped at every flop) in ABC runs of
their own, first in the generic pass and again with the Liberty, so that
each is bounded by its own depth. The cones are found by name and the
script stops when fewer than 4,000 gates are found. Timing of the
synthesized netlist at the slow corner with ideal clocks and no wires
(OpenSTA, `sg13g2_stdcell_slow_1p08V_125C`):

.. list-table::
   :header-rows: 1

   * - figure
     - route_09's script
     - lanes mapped apart
   * - `total[33]`, lanes 0 to 3
     - 7.43, 7.61, 7.42, 7.31 ns
     - 2.51, 2.52, 2.48, 2.44 ns
   * - worst accumulator register (`acc_sum`, `acc_carry`)
     - 4.90 ns
     - 3.34 ns
   * - logic area in ABC (lanes, rest)
     - 364,615 um2 together
     - 75,058 and 304,502 um2
   * - cells after synthesis (ABC buffers included)
     - 96,121
     - 59,723

The lanes take about 4% more logic area. Placement of route_10 came out
at 57,842 cells and 882,787 um2 against 55,165 and 861,063 um2 in place_09,
and its worst placed path is now in the detector (`held` to
`quarter_best`, +0.224 ns with ideal clocks).

Not tried: the same treatment for other units, and ABC's `&nf` mapper with
a delay target on the whole netlist (the area script of floor_03a lost
0.95 ns at placement, on older RTL).
