route_23: the lane choice in one layout
=======================================

The runs of this record lay out the chip with the lane choice of the
correlator (specification, Correlator and Detector and allocator): rounded
bin positions, a lane sum per lane with its own drop table, and the lane
of an arrival taken from the lane sums around the peak hop. Each is a
`make signoff` on eight threads from an empty build folder.

First form of the lane choice (route_23)
----------------------------------------

Commit 520ab25, before the review of the lane choice, stopped in global
route:

.. code-block:: text

   synth  70,784 cells, 6,578 registers (route_22d's RTL: 63,702 and 5,797)
   place  70,624 placed, 52.8%, worst setup slack -2.121 ns (ideal clocks, band maximum tree)
   cts    worst setup slack -0.270 ns (slow); hold -0.009 ns (fast)
   grt    before repair -1.151 ns at u_core.u_corr.word_max[3]_reg
   grt    round 1 on the final route: setup -2.221 ns, 141 core pins over a slew or capacitance limit
   grt    repair: -2.221 ns at ...g_lane[0].u_lane.correction[5]_reg, -0.983 ns at u_core.u_corr.word_max[3]_reg
   Error: grt.tcl, 171 global route after repair round 1 ends with 2 overflows

Two paths set the slack. The rounding of the bin position was an
incrementer after the signed-digit sum of lane 0's correction, which has
the most digits. The band maximum and sum trees over the 16 bytes of a
word pair ran in one cycle from the last group's broadcast registers,
which the wider lanes now place further from the band logic. The stage
then stopped on two overflows of one track on Metal5, at x = 1,534 um and
y = 1,152 and 1,195 um, after a repair round that inserted 209 buffers;
the spot was not examined further.

Fix (f46a28a): the rounding constant 4096 is the first term of the
correction's sum, and the band trees are registered after the groups of
four bytes (the reference completes one cycle later, three before the
subtraction). Meanwhile the review of the lane choice changed the rule
(b0c6afb: frame phases rounded, the edge bin without its table entry, the
lane from three hops), so the next run takes both.
