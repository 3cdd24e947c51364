route_17: start pulse off the address adder, detours rerouted in the ECO
=========================================================================

Run route_17 is a `make signoff` on eight threads of commit 2349120. Its
stages up to the clock tree were built from a clean checkout of da8fd87,
and the stage stamps (MD5 of every input) of synthesis, floorplan, grid,
placement, scan and tree are the same at 2349120, which changes only the
global-route and ECO scripts after it. The global-route stage ran five
times, and the fifth is the one recorded here. The first (da8fd87) was
stopped by hand once a trial of the same code (pb) had stopped on
STA-2201, the pads' library cells asked of OpenSTA once per corner. The
second (e857c2f) reported DPL-0036 in its round on the final route and was
stopped by hand. In the third and fourth (6debe49, 506a193) `repair_design`
in that round stayed over 30 minutes in the router's maze route on its
dirty nets, and both were stopped.

Causes
------

Route_16's sign-off misses had two causes.

- `ppf_h_addr[8]` and `[7]` (-0.086 ns) took the start pulse from the
  sequencer, 2.9 ns of buffered wire away, into the multiplexer ahead of
  the polyphase address adder (`base = start ? newest_index : newest`).
- `u_ppf.tap[8]_reg` (-1.819 ns, 426 fF, 6.3 ns of slew) sat behind a net
  that the global router sent 1,945 um round H0 for a pin box of 178 um.
  Route_16's routed database holds 33 nets routed at over three times
  their pin box plus 300 um. They gather at two places, channel 1 between
  the H0/H1 and H2/H3 gaps (x 1,000 to 1,350 um) and channel 2 below the
  B0/B1 gap, where the horizontal layers are fullest (wire over tracks in
  channel 1 at the gap: Metal3 47%, Metal5 68%; west of it 35% and 45%).
  The ECO could not buffer such a net on its extracted wire (RSZ-0075),
  and rerouting it failed too: the incremental global route reroutes only
  new nets and the nets of moved cells, so a net whose wire is destroyed
  or whose pins are reconnected keeps its old guides (a trial on
  route_16's routed database rerouted 0 nets; with the net made again it
  rerouted 1, straight along Metal3).

Fixes
-----

- 2be52ba: the start pulse only loads the tap counter and the newest
  index, and the first request leaves one cycle later (2,048 + 10 cycles a
  pass). All bench runs pass, and the hop count is 19,694 cycles.
- 87fe1fc to 2349120: global route repairs timing once more on its final
  route and reports the core pins over a slew or capacitance limit that
  it leaves (board-side nets left out). `repair_design` in that round did
  not end, as above, so slew and capacitance are left to the ECO.
- da8fd87, 2ceb770: the ECO makes every detoured net again under its own
  name before repair, so that its route starts from the pins. On
  route_16's routed database this ECO round left 0 of 65,765 nets
  detoured and 0 route violations.

Result
------

.. code-block:: text

   place  worst setup slack  -0.060 ns (slow corner, ideal clocks, placement parasitics)
   cts    worst setup slack  0.147 ns (slow)
   grt    round 1 on the final route: setup -0.681 ns, 105 core pins over a slew or capacitance limit
   grt    worst setup slack  -0.397 ns (slow, global-route parasitics)
   eco    detour: _039317_, pin box 178.4 um, routed 944.6 um
   eco    extracted, before the ECO:  slow max -0.912  slow min 0.149  fast max 4.622  fast min -0.011
   eco    extracted, after the ECO:  slow max -1.053  slow min 0.149  fast max 4.593  fast min -0.025
   eco2   extracted, after the ECO:  slow max -1.080  slow min 0.149  fast max 4.570  fast min 0.031

Against route_16 the start pulse is gone from the worst paths (placement
-0.060 ns against -1.538 ns), global route ends at -0.397 ns instead of
-6.581 ns, and the routed database misses by 0.912 ns before the ECO
instead of 10.116 ns. One net was routed round a channel, and the ECO made
it again.

Sign-off is SIGNOFF FAIL with 24 checks passed. The one failed check is
electrical, and only because the pending row for it has nothing left to
cover: every slew, capacitance and fanout item passes. Slack is open on
one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.009 ns (at least 0), u_core.g_history[0].u_sram_h.rdata[25]_reg/Q to u_core.g_history[0].u_sram_h.bist_fail_reg/D; 1 of 13193 endpoints miss, by 1.009 ns in all
   fail setup/bist/slow_1p08V_125C: -1.009 ns (at least 0), (same path); 1 of 13191 endpoints miss

The next endpoint has +0.030 ns (`ppf_h_addr[8]`, now from the `newest`
register). Hold is +0.054 ns at the fast corner and met in every mode and
corner. DRC (kit deck with density and extra rules), LVS, antennas,
clocks, equivalence, coverage (99.67% lines, 98.73% branches), gate
simulation with memory BIST on the final netlist, crossings, static IR
(0.631%) and the bench pass. Mutants are 23 of 30 with the same seven
survivors, control 16 of 20, and the routing check names the chip's own
pins on TopMetal2, both tool items as before.

The missing endpoint is H0's BIST fail flag. Its compare sits beside H0
at (1,084, 624) um, and the flag, with its clock gate and the sticky OR
gate ahead of it, stands at (1,397, 1,935) um by the status read-back in
the north band. The data path crosses the core on 17 repeaters (2.1 ns),
and the flag's clock leaves its branch 1.67 ns before the read
register's. The flags of H0 to H3, C, B0 and B1 all stood there. The
ECO's rule for a later clock did not take it, since the flag's hold room
from other registers is 0.571 ns (`bist_clear_reg`) and its reset
removal 1.045 ns, against the 1.06 ns that the path lacks.

Fix: 57f4150 sets each flag, its gate and the cell ahead of it among the
read registers of its memory port after global placement, so the long
wire is on the flag's output, which has 4.47 ns to spare here. In a
trial placement on seven threads (p18) the flags stand at their memories
with 1.93 ns or more of data-pin slack at the tree (route_17: 1.106 ns),
and global route after repair reads -0.525 ns. It was not routed in this
record.

`make endpoint-table` gives the loss from one stage to the next on
sign-off's 50 worst setup endpoints, in ns (a negative loss is a gain).
Global route now reads 0.132 ns better than the routed extraction at the
median, and the ECO's own estimate is within 0.083 ns of sign-off's. H0's
flag lost 0.925 ns from global route to the routed database and 0.141 ns
more in the ECO.

.. list-table::
   :header-rows: 1

   * - from, to
     - route_16 median
     - route_17 median
     - route_17 range
   * - placement to global route
     - 0.854
     - 1.970
     - 0.053 to 4.695
   * - global route to routed, before the ECO
     - -0.351
     - 0.132
     - -0.622 to 0.925
   * - routed to after the first ECO round
     - -0.004
     - 0.000
     - -0.579 to 1.092
   * - after the first round to sign-off
     - -0.100
     - -0.083
     - -0.863 to -0.044

Own checks
----------

On the final netlist and database: scan shift 4 of 4 chains, the
four-state reset check, clock gating and the floorplan check pass, and so
do the IR maps (0.421% VDD, 0.334% VSS, `route_17_ir_vdd.png`,
`route_17_ir_vss.png`). Utilization is 54.4% by the floorplan check
(53.63% of the whole core by sign-off). Power fails on both ratios:

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - of full load
     - limit
   * - full load
     - 1.2224
     - 100%
     -
   * - one hydrophone live
     - 0.8533
     - 69.8%
     - 50%
   * - receive disabled
     - 0.2905
     - 23.8%
     - 15%

Cells by cause (`make cell-causes`): 68,411 routed, of which 42,587
synthesized logic, 5,690 registers, 14,239 repair buffers, 2,474 hold
cells, 2,767 tree buffers, 42 clock delay cells, 417 ties and 73 antenna
diodes. The ECO rounds changed 100 and 8 cells.

.. image:: route_17.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_16 (952c5f6)
     - route_17 (2349120)
   * - placed setup
     - -1.538 ns
     - -0.060 ns
   * - global route after repair
     - -6.581 ns
     - -0.397 ns
   * - routed, before the ECO
     - -10.116 ns on 27 endpoints
     - -0.912 ns
   * - sign-off setup, func
     - -1.819 ns on 3 endpoints
     - -1.009 ns on 1 endpoint
   * - sign-off hold
     - +0.054 ns
     - +0.054 ns
   * - slew and capacitance
     - one net over
     - met
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF FAIL, 24 passed (electrical fails on its stale pending row)

Not run: the `--release` verdict, and the hand-off views check against
sign-off's port figures.
