grt_21a to grt_21g: timing closed at global route
=================================================

In route_19 setup closed only in the two ECO rounds on the routed
database. Global route ended at -0.525 ns after its repair, on the
multiplier's operand registers behind a 17-bit subtract of 22 to 26
gates, and the routed database read -0.383 ns on the power unit's sum
delay line behind the matching add. Both adds came out of ABC as
ripples, the same fault that the polyphase accumulators had in route_09,
since ABC recovers area on every path up to the longest path in the
netlist that it maps.

We first measured how far the global-route estimate is from sign-off, with
`make endpoint-table` on route_19 (sign-off's 50 worst setup endpoints, in
ns, a negative loss is a gain):

.. list-table::
   :header-rows: 1

   * - from, to
     - median loss
     - range
   * - placement to global route
     - 1.715
     - -0.094 to 3.307
   * - global route to routed, before the ECO
     - -0.122
     - -0.766 to 0.424
   * - routed to after the first ECO round
     - 0.000
     - -0.601 to 0.016
   * - after the first round to sign-off
     - -0.112
     - -0.439 to -0.055

Global route reads 0.26 ns below sign-off at the median, because the slow
corner's wire capacitance is scaled by 1.3 there. On the clock
controller's enable from `hop_event_reg`, global route read +0.094 ns and
the routed extraction +0.627 ns, almost all of it (0.44 ns) in the data
path's long wires. The repair margins at the tree (0.2 ns) and at global
route (0) therefore stay. What was missing at global route is logic depth,
which repair cannot take out.

Trials
------

Each trial is the flow from synthesis to global route on a copy of
c8ae405 with the changes below, on 7 or 8 threads. Cell area is at the end
of global route, without pads, and utilization is the floorplan check's
measure on that area.

- grt_21a (8 threads): the split's adds and the operand select are mapped
  in a run of their own, as the polyphase lanes were (operands 4.60 to
  2.01 ns and sum delay line 4.05 to 2.06 ns unplaced, 1,600 um2 less
  logic), with cts_19b's tree.
- grt_21b (7 threads): grt_21a on a core of 4,470 sites by 567 rows, the
  largest square die under the outline goal (2,847 um, 8,105,409 um2).
- grt_21c (8 threads): the magnitudes, the multiplier's partial products
  and the detector's peak search are mapped apart too (5.9, 4.7 and 4.7 ns
  to 2.3, 3.8 and 3.3 ns unplaced, 8,500 um2 more logic), with grt_21b's
  die and two repair rounds on the final route.
- grt_21d (7 threads): grt_21c's scan database with `sg13g2_buf_8` as the
  builder's root buffer, which its trunk levels take.
- grt_21e (8 threads): grt_21d with the ADC's hop event register placed in
  the clock cluster and one round on the final route.
- grt_21f (8 threads): grt_21e with setup repair at global route never
  removing buffers.
- grt_21g (7 threads): grt_21c's scan database with setup repair never
  removing buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup at the end of global route
     - worst path
     - total setup
     - cell area
     - utilization
   * - route_19
     - -0.525 ns
     - operand select into the multiplier
     - -2.203 ns
     - 1,131,982 um2
     - 54.3%
   * - grt_21a
     - -0.127 ns
     - `late_im` to `magnitude_im`
     - -1.418 ns
     - 1,106,526 um2
     - 53.8%
   * - grt_21b
     - -0.161 ns
     - `mul_mr` to `magnitude_im`
     - -1.108 ns
     - 1,106,583 um2
     - 53.3%
   * - grt_21c
     - stopped (GRT-0228)
     - 
     - 
     - 
     - 
   * - grt_21d
     - -0.378 ns
     - `hop_event_reg` to `master_enable_reg`
     - -0.514 ns
     - 1,103,636 um2
     - 53.3%
   * - grt_21e
     - stopped (GRT-0228)
     - 
     - 
     - 
     - 
   * - grt_21f
     - -0.941 ns
     - `hop_event_reg` to `master_enable_reg`
     - -1.985 ns
     - 1,106,510 um2
     - 53.3%
   * - grt_21g
     - -0.002 ns
     - `hop_event_reg` to the controller gate
     - -0.002 ns
     - 1,124,110 um2
     - 53.7%

Two trials stopped in the router during setup repair:

.. code-block:: text

   grt_21c  0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.851 | ... | u_core.u_clkrst.master_enable_reg/D
            [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (51, 229) usage=65535 limit=3400
   grt_21e  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (110, 332) usage=65535 limit=3400

A usage of 65535 is an unsigned count taken below zero in the router's
incremental bookkeeping, not congestion. Both stops came in the first
moves of a setup repair inside an incremental route. Rerouting the nets
that a buffer removal merges is the router's fragile case, and with
`-skip_buffer_removal` both databases were repaired through (grt_21g on
grt_21c's, grt_21f on grt_21e's). Nothing else in the database showed a
fault: it has no non-default rules.

Findings
--------

- With the five groups mapped apart no datapath path is left among the
  worst at global route. What remains is the clock controller's enables
  from `hop_event_reg`, which is clocked 5.6 ns into the ADC's tree and
  captured at the top of the tree (1.0 to 1.5 ns), through ten gates and a
  long wire.
- Placing that register in the clock cluster made it worse (grt_21f
  -0.941 ns): its clock came 0.5 ns later again from the far end of the
  ADC tree. Not taken.
- `sg13g2_buf_8` as the root buffer saves 20,500 um2 at global route
  (grt_21d against grt_21g on the same scan database, worst clock-pin
  slew at the tree 100.8 ps typical, as in grt_21a), but ended at -0.378 ns on the
  controller's enable. Not taken, since global route is what this series
  closes.
- The larger die takes 0.44 points off utilization at the same cells
  (grt_21a to grt_21b). The five groups add 17,500 um2 at global route
  against two, so utilization stays over 53% at 53.7% (route_19 54.3%).
- A second round on the final route took grt_21g from -0.097 ns to
  -0.002 ns, and in grt_21d from -0.341 ns to -0.378 ns, where repair had
  nothing left to move.

The flow takes grt_21g's settings with up to three rounds on the final
route (e9667c4), and run route_21 takes it from a clean checkout to
sign-off. grt_21b, grt_21d and grt_21g were not routed. The two stopped
trials were not repeated with buffer removal.
