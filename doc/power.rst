Power plan
==========

Standard-cell power is set by how many flops see each clock edge. The
datapath is busy for about 21,000 of the 368,640 cycles of a hop, so a flop on
a free-running clock costs as much as about 18 flops behind a unit's root
gate. The idle and partial-load targets therefore depend on two figures: the
number of always-clocked flops, and the energy of the busy phases against
which they are compared.

Energy estimate
---------------

The table below is printed by `tools/energy_estimate.py` from the planned cell
counts of each unit. It assumes a quarter of every unit's cells are flops at
25 fJ a clock edge (clock pin and share of the tree), and the other cells
toggle 0.15 times a busy cycle at 4 fJ. SRAM power is not counted, since the
targets are on standard-cell power.

.. list-table::
   :header-rows: 1

   * - workload
     - phase
     - cycles a hop
     - energy a hop (nJ)
   * - full load
     - ADC receivers
     - 368,640
     - 129
   * - full load
     - polyphase
     - 2,064
     - 69
   * - full load
     - FFT
     - 16,800
     - 788
   * - full load
     - split, power, frame
     - 530
     - 14
   * - full load
     - correlation
     - 525
     - 32
   * - full load
     - detect
     - 4
     - 0
   * - full load
     - demodulation
     - 520
     - 10
   * - full load
     - always clocked and trunk
     - 368,640
     - 203
   * - full load
     - total
     - 368,640
     - 1244 (0.40 mW, 100% of full load)
   * - one hydrophone, no packet
     - ADC receivers
     - 368,640
     - 101
   * - one hydrophone, no packet
     - polyphase
     - 2,064
     - 28
   * - one hydrophone, no packet
     - FFT
     - 4,200
     - 197
   * - one hydrophone, no packet
     - split, power, frame
     - 530
     - 14
   * - one hydrophone, no packet
     - correlation
     - 525
     - 32
   * - one hydrophone, no packet
     - detect
     - 4
     - 0
   * - one hydrophone, no packet
     - demodulation
     - 40
     - 1
   * - one hydrophone, no packet
     - always clocked and trunk
     - 368,640
     - 203
   * - one hydrophone, no packet
     - total
     - 368,640
     - 575 (0.18 mW, 46% of full load)
   * - receive disabled
     - always clocked and trunk
     - 368,640
     - 203
   * - receive disabled
     - total
     - 368,640
     - 203 (0.06 mW, 16% of full load)

What follows from it:

- The FFT is about two thirds of the full-load energy, so the full-load
  figure stands or falls with the FFT's real activity.
- With 64 always-clocked flops the receive-disabled workload comes out near
  40% of full load, far above 15%. The budget of 64 is a limit, not a target.
  We aim at 16 flop loads on free-running clocks in all (core reset
  synchronizers, the SPI toggle synchronizer, the host reset synchronizer, and
  the host side counted at its 25 MHz rate), and a master gate ahead of the
  root-gate cluster, so that in idle only the master gate and the short trunk
  from the `clk` pad toggle. Even then the estimate is 16%, so the idle target
  has no margin and must be measured on the final netlist.
- Only the ADC divider sees every cycle while receiving. The receivers'
  shift registers and synchronizers are clocked only around the sample point
  of each bit, through a leaf gate.
- One live hydrophone with no packet comes out at 46%, inside 50% mainly
  because three of the four FFT passes are skipped.

These are estimates before layout. The measured figures come from the power
script on the final netlist with each workload's activity.

Clock structure
---------------

The core clock passes its test mux and reaches a master gate in the clock
cluster, close to the `clk` pad. Everything else on the core clock hangs
behind that gate: the sixteen root gates, their enable registers and every
unit. With receive disabled and no SPI word in flight, the master gate is
closed and only the short trunk from the pad, the master gate and the flops
listed below see the clock.

- The master gate opens while any root gate is requested or still open. Its
  enable is a register on the ungated clock, so the enable pin is driven from
  a flop beside it.
- The root-gate enable registers sit behind the master gate and load only
  when a request changes. A request that rises while the cluster runs opens
  its gate one cycle later, as before. With the cluster stopped it takes one
  more cycle, and only two requests can rise then: a completed SPI word and
  an edge of the host reset. Both hold until their unit has seen them.
- Root gates 0 to 10 serve the units. Root gates 11 to 15 serve the memory
  wrappers (H0-H3, C, F0 and F1, B0 and B1, X with port A of Q). Each opens
  while one of the memory's accessors runs, for an SPI access (the two steps
  around its request) and during BIST. The H gate also opens for the cycle of
  each sample write. Port B of Q takes the glitch-free mux of the host gate's
  clock and the clock of the X and Q gate.
- The ADC unit is requested for the whole receive session, but only its
  divider count (8 flops) is on the unit clock. The running flag, slot, bit
  clock and frame sync load at the start and at slot and half-slot ends, the
  data synchronizers on the two edges before the sample point, the shift
  registers at the sample point, and the sample writer from its write
  decision until the hop event has fallen. Each group has its own leaf gate.
- The sequencer is requested while it is away from its rest state, while a
  receive session is to start or end (`rx_enable` against the session flag
  and its copy), and for the hop event, which the ADC unit announces one
  cycle ahead. Between hops it is stopped.
- The FIFO write side is requested while the demodulator or the self test
  runs, while the FIFO holds words, and on an edge of the host reset. The
  register file is requested for an SPI word and its stretched pulses, and
  while a unit that can raise one of its status events runs.

The flops that see every edge of a functional clock in the synthesized
netlist are these 15, all named by the clock-gating check:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - clock
   * - core reset synchronizer
     - 2
     - `clk`
   * - host reset synchronizer into the core
     - 2
     - `clk`
   * - reset synchronizer of the port B mux
     - 2
     - `clk`, falling edge
   * - SPI word toggle synchronizer
     - 2
     - `clk`
   * - master gate enable
     - 1
     - `clk`
   * - host reset synchronizer, host request synchronizer
     - 4
     - `host_clk`
   * - host gate enable
     - 1
     - `host_clk`
   * - host clock toggle for the BIST watchdog
     - 1
     - `host_clk`

While receiving, the master gate stays open, and only the root gates' clock
pins and the eight flops of the ADC divider count join this list.

Clock budget
------------

`tests/power/clock_budget.tcl` walks the clock network of a database from the
`clk`, `host_clk` and `spi_sclk` ports and reports the power of each group at
the typical corner: the trunk up to the first gate, the master gate's cluster,
each root gate's subtree, each memory wrapper's branch (with the delay cells
whose loads all lie in it), and the flops clocked on at least 90% of the core
edges. `tests/power/clock_budget.py` adds the three workloads into one table
and fails when an activity file annotates less than 95% of the pins or no
clock cell draws power.

On route_07's final database, with its extracted parasitics and activity, the
groups add up as follows (mW):

.. list-table::
   :header-rows: 1

   * - group
     - full load
     - one live
     - disabled
   * - core trunk, 80 buffers, 11 delay cells, 19 flops
     - 2.436
     - 2.436
     - 2.436
   * - memory wrapper branches, 94 delay cells, 11 read flags
     - 1.301
     - 1.271
     - 1.250
   * - ADC unit, 62 flops on every edge
     - 2.751
     - 2.744
     - 0.002
   * - sequencer, 66 flops on every edge
     - 1.667
     - 1.668
     - 0.002
   * - FIFO write side, 43 flops on every edge
     - 0.657
     - 0.656
     - 0.002
   * - register file, root gate always open
     - 0.750
     - 0.750
     - 0.748
   * - ppf, fft, pwr, corr, det, dmd, mbist subtrees
     - 0.236
     - 0.125
     - 0.018
   * - host and SPI clocks
     - 0.063
     - 0.062
     - 0.062
   * - logic and leakage outside the clock network
     - 0.181
     - 0.087
     - 0.013
   * - standard cells
     - 10.040
     - 9.800 (97.6%)
     - 4.533 (45.2%)

Almost all of it is clock power of groups that run whatever the workload. The
work itself, the datapath subtrees and the logic, is 0.417 mW at full load.
A flop on every edge costs 5.2 uW and a clock buffer toggling with its wire
about 28 uW, so the trunk's 80 buffers, spread over the core to reach the
wrappers, cost as much as the whole datapath six times over.

The new structure has to bring each group to the figure below. The datapath
and logic rows are route_07's, since this change leaves them alone. The
trunk target assumes the master gate, the flops of the table above and the
pad in one corner of the north band (three or four buffers), and the host
clock target the same for the host gate beside the `host_clk` pad. The ADC
target allows a few buffers for the run from the cluster to the divider.

.. list-table::
   :header-rows: 1

   * - group
     - full load
     - one live
     - disabled
   * - trunk to the master gate, with 10 flops
     - 0.065
     - 0.065
     - 0.065
   * - cluster behind the master gate (16 root gates, controller)
     - 0.100
     - 0.100
     - 0
   * - ADC unit, divider on every edge
     - 0.250
     - 0.250
     - 0
   * - sequencer, 20,000 of 368,640 cycles
     - 0.090
     - 0.090
     - 0
   * - FIFO write side and register file
     - 0.015
     - 0.005
     - 0
   * - memory wrapper branches
     - 0.030
     - 0.020
     - 0
   * - datapath subtrees (route_07)
     - 0.236
     - 0.125
     - 0.018
   * - host clock ahead of its gate
     - 0.015
     - 0.015
     - 0.015
   * - logic and leakage (route_07)
     - 0.181
     - 0.087
     - 0.013
   * - standard cells
     - 0.982
     - 0.757 (77%)
     - 0.111 (11.3%)

What follows from it:

- Receive disabled can meet 12% of full load, but only with the trunk and the
  host clock as short as assumed. Each flop on the ungated clock is 0.5% of
  full load, and 0.05 mW more on the trunk moves the ratio by 5 points. The
  delay cells that the tree script sets ahead of the reset synchronizers sit
  on the trunk (11 cells and 0.066 mW in route_07), so they alone would use
  the margin.
- One live hydrophone cannot meet 40%, nor the limit of 50%. Its datapath
  and logic alone are 0.212 mW against 0.417 mW at full load, which is 50.8%
  before any clock is counted. The polyphase subtree runs all four lanes
  whatever the live mask (0.052 against 0.073 mW) and the correlator does
  the same work in both (0.026 mW). With the receive costs of the table
  (cluster, divider and sequencer, 0.44 mW) the ratio comes to 77%.
- Reaching 40% needs the datapath to scale with the live hydrophones (a leaf
  gate per polyphase lane) and the receive costs to fall below about
  0.1 mW, which a divider running on every edge for a whole session does
  not allow. That is outside this change.

Measured power
--------------

We measure power on a gate netlist written from the layout database, with
switching activity from a gate-level simulation of the chip at its pins. The
testbench (`tests/power/jrx_power_tb.sv`) drives `jrx_chip` with the bench's
SPI master, ADC models and host reader, and dumps SAIF from Verilator over
exactly one hop of each workload. The cells are simulated from their Liberty
functions at zero delay, the SRAMs from the kit's functional models, so
glitches are not counted. OpenSTA then reports power at the typical corner
(1.20 V, 25 C, kit Liberty for cells, SRAMs and pads) with the functional SDC
and the parasitics of the database.

.. list-table::
   :header-rows: 1

   * - workload
     - set-up
     - window
   * - full load
     - the full-load case of the bench: `ADC_DIV` 60, `CTRL` 0x00F5, all
       eight contexts seeded busy, case samples on all four ADCs
     - from the hop strobe of hop 0 to that of hop 1
   * - one hydrophone, no packet
     - the same set-up without the `CTX_BUSY` write, `CTRL` 0x0015, noise on
       the ADC lines
     - from the hop strobe of hop 0 to that of hop 1
   * - receive disabled
     - the same set-up without the `CTX_BUSY` write, `CTRL` 0x00F4, clocks
       running
     - 368,640 core cycles, 10 us after the set-up

The full-load run also checks the host stream against the model's 32 words,
so the netlist is known to work under the activity it reports. The strobe
spacing moves by a cycle from hop to hop with the sample-write stalls, which
makes the full-load window 368,641 cycles.

Standard-cell power is the sum of the sequential, combinational and clock
groups, and macros and pads are listed apart. On the placed database of
place_03 (56,571 cells, no clock tree) with placement parasitics, in mW:

.. list-table::
   :header-rows: 1

   * - workload
     - sequential
     - combinational
     - clock
     - standard cells
     - macros
     - pads
     - of full load
     - limit
   * - full load
     - 1.182
     - 0.132
     - 0.275
     - 1.589
     - 0.017
     - 0.158
     - 100%
     -
   * - one hydrophone, no packet
     - 1.121
     - 0.059
     - 0.269
     - 1.449
     - 0.007
     - 0.156
     - 91.1%
     - 50%
   * - receive disabled
     - 0.223
     - 0.007
     - 0.148
     - 0.378
     - 0.003
     - 0.010
     - 23.8%
     - 15%

Both ratios are far over their limits. Every pin of the netlist takes its
activity from the SAIF file in all three runs.

On the final database of route_14 (release 1.0, flow of commit 9f19315,
routed, with the typical extraction), measured the same way by
`make power`, in mW:

.. list-table::
   :header-rows: 1

   * - workload
     - sequential
     - combinational
     - clock
     - standard cells
     - macros
     - pads
     - total
     - of full load
     - limit
   * - full load
     - 0.278
     - 0.198
     - 0.728
     - 1.203
     - 0.017
     - 0.190
     - 1.409
     - 100%
     -
   * - one hydrophone, no packet
     - 0.192
     - 0.096
     - 0.553
     - 0.841
     - 0.007
     - 0.163
     - 1.010
     - 69.9%
     - 50%
   * - receive disabled
     - 0.071
     - 0.018
     - 0.217
     - 0.307
     - 0.003
     - 0.013
     - 0.323
     - 25.5%
     - 15%

Both ratios still miss. The flops that see every edge number 19 while
receiving and 11 with receive disabled.

On the final database of route_19 (release 1.1, flow of commit fc0c246),
measured the same way, in mW:

.. list-table::
   :header-rows: 1

   * - workload
     - sequential
     - combinational
     - clock
     - standard cells
     - macros
     - pads
     - total
     - of full load
     - limit
   * - full load
     - 0.277
     - 0.229
     - 0.705
     - 1.211
     - 0.017
     - 0.202
     - 1.430
     - 100%
     -
   * - one hydrophone, no packet
     - 0.192
     - 0.119
     - 0.535
     - 0.847
     - 0.007
     - 0.159
     - 1.012
     - 69.9%
     - 50%
   * - receive disabled
     - 0.072
     - 0.015
     - 0.205
     - 0.291
     - 0.003
     - 0.012
     - 0.307
     - 24.1%
     - 15%

The flops that see every edge are again 19 while receiving and 11 with
receive disabled.

On the final database of route_21c (release 1.2, flow of commit ef6899e),
measured the same way, in mW:

.. list-table::
   :header-rows: 1

   * - workload
     - sequential
     - combinational
     - clock
     - standard cells
     - macros
     - pads
     - total
     - of full load
     - limit
   * - full load
     - 0.280
     - 0.206
     - 0.689
     - 1.175
     - 0.017
     - 0.206
     - 1.398
     - 100%
     -
   * - one hydrophone, no packet
     - 0.194
     - 0.098
     - 0.541
     - 0.832
     - 0.007
     - 0.180
     - 1.019
     - 70.8%
     - 50%
   * - receive disabled
     - 0.071
     - 0.017
     - 0.229
     - 0.317
     - 0.003
     - 0.013
     - 0.333
     - 26.9%
     - 15%

Against route_19, full load fell by 36 uW (the tree without
`sg13g2_buf_16` in its buffer list took 58 uW off it in route_20), and
receive disabled rose by 25 uW, 24 uW of it clock power. The tree builder cloned the host test clock mux in this
run, and the host domain runs with receive disabled, but the rise was not
traced to its cells. Both ratios are further from their limits than in
route_19.

The first database after clock-tree synthesis, run the same way, moves the
clock group to 2.98 mW at full load and 1.21 mW with receive disabled, and the
ratios further from their limits:

.. list-table::
   :header-rows: 1

   * - workload
     - clock group
     - standard cells
     - of full load
   * - full load
     - 2.985
     - 4.347
     - 100%
   * - one hydrophone, no packet
     - 2.925
     - 4.137
     - 95.2%
   * - receive disabled
     - 1.208
     - 1.442
     - 33.2%

With receive disabled, 27 of the 1,452 clock buffers still toggle in every
cycle (0.64 mW), and the delay cells that balance the SRAM clock branches
drive the always-clocked memory read flags (0.39 mW).

Clock structure on the clock-tree database
------------------------------------------

The clock structure above was measured on the clock-tree databases of the
current RTL before routing, with placement parasitics, the same activity
set-up and the budget script. Standard-cell power in mW, with the ratio to
full load:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - full load
     - one live
     - disabled
   * - route_07 (routed, extracted)
     - wrappers and their delay cells on the ungated trunk, sequencer, ADC
       and FIFO write side clocked while receiving
     - 10.04
     - 9.80 (97.6%)
     - 4.53 (45.2%)
   * - tree of route_09 (commit e4d06f4)
     - master gate, memory root gates, activity-gated sequencer, ADC and
       FIFO write side
     - 2.29
     - 2.00 (87.3%)
     - 0.48 (21.1%)
   * - cts_10 (commit 3ea9c8a with the tree fixes after it)
     - the host reset level synchronizer on its clock (it was left without
       one, so the FIFO write side's request never fell), the trunk's
       registers and the ADC divider with its leaf gates in the clock
       cluster, one delay chain for the reset stages
     - 1.28
     - 0.98 (76.1%)
     - 0.33 (26.1%)
   * - cts_11
     - the ungated trunk's six `sg13g2_buf_16` root buffers, all within the
       cluster, made `sg13g2_buf_4`
     - 1.19
     - 0.88 (74.1%)
     - 0.24 (20.1%)
   * - cts_12
     - the same for the master gate's tree and the ADC root's tree, which
       also end in the cluster
     - 0.99
     - 0.68 (68.9%)
     - 0.24 (24.2%)
   * - route_11 (routed, extracted, commit e54f864)
     - the clock structure of cts_12, routed, the tree's wires at default
       width
     - 1.20
     - 0.84 (69.9%)
     - 0.31 (25.5%)
   * - route_14 (release 1.0, routed, extracted)
     - the same, with the ECO's 16 clock delay cells and one register
       clock buffer
     - 1.20
     - 0.84 (69.9%)
     - 0.31 (25.5%)
   * - route_19 (release 1.1, routed, extracted)
     - the same clock structure, with 41 clock delay cells (38 placed with
       the tree, 3 by the ECO)
     - 1.21
     - 0.85 (69.9%)
     - 0.29 (24.1%)
   * - route_21c (release 1.2, routed, extracted)
     - the same clock structure, a tree without `sg13g2_buf_16` in its
       buffer list, and a clone of the host test clock mux
     - 1.18
     - 0.83 (70.8%)
     - 0.32 (26.9%)

Both ratios still miss after these three attempts, and they stay listed.
Routed and extracted (route_11), full load is 1.20 mW of standard cells and
the ratios are 69.9% and 25.5%, close to cts_12's, since the routed wires add
to every workload alike.
With receive disabled, cts_12's 0.24 mW are the host clock domain ahead of
its gate (0.069 mW, where the host-clock watchdog toggle runs on every host
edge), the always-clocked flops (0.057 mW), the trunk's tree (0.047 mW) and
the delay cells ahead of the reset stages (0.044 mW), against a limit of
0.15 mW at this full load. Each cut in the gated trees lowers full load
too, which is why the disabled ratio rose from cts_11 to cts_12. The
one-live ratio is held up by what runs whatever the live count: the ADC root
(0.09 mW), the trunk, the master cluster, the host domain and the
always-clocked flops come to about 0.34 mW against 0.99 mW at full load, and
the datapath that scales with the live hydrophones is too small a share for
50%. Next steps are the watchdog toggle clocked only while BIST waits for the
host, the reset stages without clock delay (removal then repaired in the
reset tree, which toggles only at reset), and a datapath that scales further
with the live count (correlation and the power unit run the same for one
live hydrophone as for four).

Flops clocked in every cycle
----------------------------

The sequential group is set by the flops whose clock pin toggles in every
cycle. Each costs 5.2 uW at the typical corner (44 fJ a cycle), while three
more live hydrophones and eight busy contexts add only 0.14 mW to a hop's
standard-cell power. Counting the flops whose clock toggles in at least 90% of
the window:

.. list-table::
   :header-rows: 1

   * - clock net
     - flops
     - receiving
     - receive disabled
   * - `u_core.clk_seq`
     - 64
     - every cycle
     - stopped
   * - `u_core.clk_adc`
     - 62
     - every cycle
     - stopped
   * - `u_core.clk_ofifo`
     - 43
     - every cycle
     - stopped
   * - `u_core.clk_core`
     - 26
     - every cycle
     - every cycle
   * - `u_core.clk_cfg`
     - 10
     - every cycle
     - every cycle
   * - host clock mux control
     - 4
     - every cycle
     - every cycle
   * - total
     - 209
     - 1.09 mW
     - 40, 0.21 mW

So one live hydrophone costs nearly as much as four, because the sequencer,
the ADC receivers and the FIFO write side run on every cycle while receive is
enabled. The receive-disabled figure is held up by the 40 flops that stay
clocked (on `clk_core` the eleven memory read flags, the eleven root-gate
enable flops and four reset synchronizer stages, on `clk_cfg` the SPI toggle
synchronizer and the busy stretchers), and by the core clock mux and the
root gates, which see every edge (0.14 mW together). The clock structure
above removes all of these from the every-edge list except the reset and SPI
synchronizers.

Static IR drop
--------------

IR maps are made at the power of the busiest phase of the full-load run, the
polyphase pass of hop 1, in which the four history memories are read in
every cycle. The window runs from the first cycle in which all four history
memories read to the first cycle with none of them enabled: 2,049 cycles, from
65 to 2,114 core cycles after the rising edge of `adc_bclk` that starts slot
16 of the last sample of hop 1. In the bench's full-load run that is 7,179,243
ns to 7,196,612 ns. Power in that window is 52.7 mW, of which 38.6 mW is in
the SRAMs and 13.9 mW in standard cells.

Each rail is fed only where a core supply pad (six VDD and six VSS pads) faces
the core ring. Layer and via resistances are the kit's LEF values. The drop is
linear in current, so 1.6% at full load is 2% at 1.25 times full-load power.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - mean drop
     - limit
   * - VDD
     - 3.97 mV (0.33%)
     - 0.20%
     - 1.6%
   * - VSS
     - 3.22 mV (0.27%)
     - 0.16%
     - 1.6%

On the final database of route_14 the worst drops are 5.34 mV (0.445%) on
VDD and 5.17 mV (0.431%) on VSS, with means of 0.204% and 0.156%
(`runs/route_14_ir_vdd.png`, `runs/route_14_ir_vss.png`). Route_11 gave
5.33 mV and 5.17 mV. On route_19's final database they are 5.04 mV
(0.420%) and 4.11 mV (0.343%), with means of 0.201% and 0.153%
(`runs/route_19_ir_vdd.png`, `runs/route_19_ir_vss.png`). On route_21c's
final database, on the 2,847 um die, they are 5.15 mV (0.429%) and 3.86 mV
(0.322%), with means of 0.193% and 0.144% (`runs/route_21_ir_vdd.png`,
`runs/route_21_ir_vss.png`), and sign-off gives 0.614% and 0.402%.

The worst drop lies in the middle and southern cell bands, away from the
pads. On the clock-tree database the window draws 66.8 mW and the worst drops
are 5.82 mV (0.49%) on VDD and 4.12 mV (0.34%) on VSS. Two things in both
databases limit what this shows:

- No wire joins the core ring to the supply pads, whose `vdd` and `vss` pins
  are on the pad ring's own nets, so the sources are placed on the ring in
  front of each pad.
- Cells added after the grid was built have open supply pins (18,808 pins of
  9,404 repair buffers in the placed database, 11,962 pins after the clock
  tree), which the IR run connects before solving.

Running the scripts
-------------------

The make rules are in `tests/power/power.mk`. `make power-budget` runs the
clock budget on the newest database with the activity of `make power-sim`
(`BUDGET_ACTIVITY` can name the activity of an earlier run), and
`make power-budget-bad` shows that it refuses an activity file whose scope
names no chip. `make power` builds the
simulation, runs the three workloads and prints the table, failing when a
ratio is over its limit or a workload's activity leaves more than 5% of the
pins unannotated. `make ir` runs the polyphase window and the IR analysis and
writes a map of each rail. `make power-check-bad` and `make ir-check-bad`
show that both checks refuse bad inputs. The database is the newest of the
flow's stages, with the extracted SPEF once the final stage writes it.
