Floorplan
=========

`jrx_chip` is one flat level: a square die with a 64-pad ring, a seal-ring
margin and one core that holds the eleven SRAM macros in rows with the logic
in the channels between them. The pins of every macro lie on one long edge,
so each row is turned to face its logic. This note gives the sizes and the
reasons behind them. The flow scripts hold the same numbers as settings at the
top of each stage.

Die and core
------------

We size the core from the area that the first placement needs, at 53%
utilization, counted as cells and macros over the core area less the
process-monitor keep-out.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - H0-H3, B0, B1 (784.48 x 191.34 each)
     - 900,617
     - macro LEF
   * - C (784.48 x 118.78)
     - 93,181
     - macro LEF
   * - F0, F1 (416.64 x 191.34 each)
     - 159,440
     - macro LEF
   * - X (596.48 x 118.78)
     - 70,850
     - macro LEF
   * - Q (402.61 x 219.77)
     - 88,482
     - macro LEF
   * - macros together
     - 1,312,570
     -
   * - standard cells after placement
     - 781,100
     - first placed run: ABC's buffers removed, flops turned into scan flops,
       tie cells and repair buffers added
   * - keep-out
     - 62,500
     - 250 x 250 um

With 2,093,660 um2 to place, 53% asks for 3,950,300 um2 of free core, or
4,012,800 um2 with the keep-out, which is a square of 2,003.2 um. The core is
therefore 4,174 sites (2,003.52 um) wide and 530 rows (2,003.40 um) high,
4,013,850 um2 in all. At the floorplan, before repair, the cells take
706,800 um2 and the utilization is 51.1%.

Around the core, from the core edge outwards:

- 30 um for the core supply ring (two rings of 10 um at 5 um spacing, 2 um
  from the core),
- 180 um of pad cells,
- 70 um of bond pads, placed outside the pad cells,
- 70 um from the bond pads to the die edge for the seal ring.

So the core starts 350 um in, rounded up to the site grid in x (350.40 um)
and to the row height of 3.78 um in y (351.54 um), and the die is 2,706 um
square (7.32 mm2).

The routed chips on that core came out at 57.8 to 58.7%, because the tree,
hold and repair cells add about a fifth to the placed cell area. Sized
from the routed area of run route_02 instead (specification, Die size), the
core is 4,394 sites (2,109.12 um) wide and 558 rows (2,109.24 um) high from
run route_07 on, and the die is 2,812 um square (7.91 mm2). It placed at
49.7% and routed at 54.1% (route_07, route_09), so from run route_10 the
core is 4,450 sites (2,136.00 um) by 565 rows (2,135.70 um) and the die
2,838 um square (8.05 mm2), about 52.7% with route_09's routed cells.
Route_11 placed at 48.8% and routed at 53.8% on it. From run route_21 the
core is 4,470 sites (2,145.60 um) by 567 rows (2,143.26 um) and the die
2,847 um square (8,105,409 um2), the largest square die under the outline
goal of 8,112,000 um2. At the same cells this takes 0.44 points off
utilization (grt_21a against grt_21b).

Pad ring
--------

The ring has 16 pads on each side, 80 um wide at an even pitch along a pad
row of 2,066 um (the side less two 180 um corners and the 140 um of bond pad
and seal ring at each end). The gaps are closed with I/O filler cells, so that
the supply rails of the pads join by abutment. The pads are found by name,
`u_pad_<side>_<position>_<name>`, in the order of the chip's RTL: position 00
at the west end of the north and south sides and at the south end of the west
and east sides.

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - supply pads
   * - west
     - `adc_sdata[3:0]`, `adc_bclk`, `adc_fsync`
     - 10
   * - north
     - `clk`, `rst_n`, `spi_sclk`, `spi_cs_n`, `spi_mosi`, `spi_miso`, `det_strobe`
     - 9
   * - east
     - `host_clk`, `host_rst_n`, `host_data[7:0]`, `host_valid`, `host_ready`
     - 4
   * - south
     - `test_mode`, `scan_en`, `scan_clk`, `scan_in[3:0]`, `scan_out[3:0]`
     - 5

Each pad gets a 70 x 70 um bond pad, and the port's terminal is placed on it.
Synthesis keeps every pad, also the scan inputs, which drive nothing until the
chains are stitched.

Macro rows
----------

In R0 the pins of the macros are on the lower edge, so MX turns a macro to
face north. Row 1 starts at the west edge of the core, and rows 3, 4 and 6
start 80 um further east. The first two macros of a row are 120 um apart in
rows 3 to 6 and 40 um apart otherwise. Each row is listed from south to north.

.. list-table::
   :header-rows: 1

   * - row
     - content
     - pins
     - height (um)
   * - 1
     - H0, H1, flush with the south edge; keep-out in the south-east corner
     - north (MX)
     - 191.34
   * - 2
     - channel 1: sample writer, polyphase lanes
     -
     - 170
   * - 3
     - H2, H3
     - south (R0)
     - 191.34
   * -
     - gap between the back edges of rows 3 and 4, no cells
     -
     - 20
   * - 4
     - C, F0, F1, pin edges aligned
     - north (MX)
     - 191.34
   * - 5
     - channel 2: FFT, power, correlator lanes (room for 12 lanes)
     -
     - 560
   * - 6
     - B0, B1
     - south (R0)
     - 191.34
   * - 7
     - north band: X and Q at the east end beside the host pads, flush with the
       north edge; detector, demodulator, FIFO logic, SPI, registers, BIST and
       the clock root near the `clk` pad
     - X, Q south (R0)
     - 593.9

Rows 1 to 6 take 1,515.4 um, and the north band has the rest of the
2,109.2 um. Cell rows are cut 25 um around every macro and blockage, which
leaves the routing along the pin edges some room. The macro pins do not fall
on the routing tracks at any offset, so the macros are placed exactly, with x
on the 0.48 um site grid.

Wiring columns
--------------

The macros block Metal1 to Metal4 over their whole area, and Metal5 runs
horizontally, so a signal can cross a macro row only where there is no macro.
In the first placement the rows started at the west edge of the core and left
40 um gaps and an east strip, so about 470 nets between channel 1 and
channel 2, and about 600 between channel 2 and the north band, were routed
straight over the macros or around them through the pad ring. Both are
counted as overflow.

Rows 3, 4 and 6 therefore leave two columns for wires, lined up from channel 1
to the north band:

.. list-table::
   :header-rows: 1

   * - column
     - x from the core edge (um)
     - width (um)
   * - west
     - 0
     - 80
   * - center, after H2, C and B0
     - 864.6
     - 120
   * - east strip, beside rows 3 and 6
     - 1,769.4
     - 234.1
   * - east strip, beside row 4
     - 1,858.6
     - 145.0

The total width free of macros in each row is the same as before, since the
core width is fixed, but no point of a channel is now more than about 400 um from a
column. The columns hold no cells where they pass a macro row (placement
blockages), so that their Metal2 and Metal3 stay free for the crossing wires.
Row 1 has nothing south of it and keeps its place at the west edge, because
shifted east H1 would reach into the keep-out.

C is 72.6 um lower than F0 and F1, and the rows under it could reach the
channels only through the center column, so they are blocked like the gap
behind rows 3 and 4. The first placement had 285 cells there.

Memory read registers
---------------------

Every memory output goes straight into a register, but the placer pulls
that register towards its own loads. In the placement of run route_06, 114
of 545 such registers ended more than 100 um from their pins, and in
route_05e their wires broke the 64 fF output limit of the macros by up to
30 fF. After global placement the
flow therefore sets every register on a memory output net 30 um in front of
its pin, past the 25 um halo, and the legalizer finds rows for them there
(592 registers on the placement of route_07, before repair buffers some of
the nets).

Each memory's BIST compare ends in a sticky fail flag with its own clock
gate. By wire length alone the placer set the flags of H0 to H3, C, B0 and
B1 beside the status read-back in the north band, so the compare crossed
the core in the cycle after the read (route_17: H0's flag 1,300 um from
its compare, -1.009 ns at sign-off). After the read registers are set, the
flow moves each flag, its clock gate and the cell ahead of its data pin to
the middle of the read registers of its memory port (twelve flags, one for
each port that is read back). The long wire is then on the flag's output,
which the read-back register takes in the next cycle.

Tie cells
---------

Every flop of the kit has a reset pin, so each flop without a reset has
its `RESET_B` tied high, and the floorplan stage gives every constant pin a
tie cell of its own (1,559 tie cells in route_07). After global placement
the tie cells of one polarity within a 40 um bin share the first of them,
up to the fanout limit of eight loads, and the others are removed. On the
placed database of route_07 this keeps 364 of 1,563 tie cells.

Keep-out
--------

The process monitor needs the south-east corner of the core, 250 x 250 um,
free of cells and signal wires. It has a hard placement blockage and a
routing obstruction on each of Metal1 to Metal5. The supply ring and the
TopMetal straps may cross it.

Power grid
----------

The core supply comes from the VDD and VSS pads on all four sides, through a
core ring on TopMetal1 and TopMetal2 that joins the pads' supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - TopMetal1, TopMetal2
     - core ring, one for each net
     - 10
     -
   * - TopMetal1 (vertical), TopMetal2 (horizontal)
     - straps across the core
     - 4
     - 75.6
   * - Metal1
     - rails on the cell rows
     - 0.44
     - 3.78
   * - Metal5
     - straps over each SRAM
     - 2
     - 24

The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4 over
the whole macro, so the Metal5 straps of each macro cross them and are joined
to the TopMetal1 straps above. VDDARRAY! is joined to VDD. The rails join the
TopMetal1 straps through via stacks. Signals stay on Metal2 to Metal5, and
TopMetal1 and TopMetal2 carry only the supply.

The two ring lines are 5 um apart, because the kit's recommended rule TM2.bR
asks for 5 um beside a TopMetal2 line wider than 5 um over a run of more than
50 um. The outer line stays 27 um from the core, clear of the pad cells.

Antenna diodes
--------------

The SRAM abstracts carry the antenna values of the pin shapes only, and not
the metal and gates inside the macro, so `check_antennas` judges a net that
crosses an SRAM edge on part of its charge. The kit's antenna deck misses the
same nets, since it lets any diffusion on a net protect every layer, also a
driver that only a higher metal joins. Each SRAM input therefore gets an
`sg13g2_antennanp` in front of its pin, past the halo, and each gate that an
SRAM output drives gets one beside it. The global-route stage places them
after its timing repair, with every other cell locked, and each ECO round
adds one where repair has moved such a pin onto a new net.
`repair_antennas` then handles the remaining nets as before.

Legalization can carry such a diode far from the pin or gate it was placed
for (up to 140 um in front of a crowded pin field), and the next round then
places another beside it. The far diode serves nothing and lengthens the
net, which can take an SRAM output over its capacitance limit. The last
stage before the final database (`make trim`) therefore removes every SRAM
diode out of reach of all the pins and gates it serves (160 um for an SRAM
pin, 60 um for a gate), places new ones with every other cell locked for the
pins and gates left without a diode, and removes any that legalization again
carries out of reach; its summary counts the pins and gates still without a
diode. It routes the changed nets, repairs any net that then breaks an
antenna limit as the ECO rounds do, and extracts again.

`make check-kit-antenna` runs a strict copy of the kit's antenna deck on the
final GDS, in which a diode or driver counts only on the layers that already
join it to the gate, and `make check-kit-topmetal` runs the kit's TopMetal
tables with the recommended rules. Sign-off runs neither. Both fail on a
small GDS with one fault of each (`make check-kit-rules-bad`).

Scan
----

Flops are replaced by their scan versions (`sg13g2_sdfrbpq_1`) in the
floorplan stage, before the grid, since scan replacement fails on this kit
once the grid exists. The scan stage (`flow/scan.tcl`) stitches four chains
after placement. It traces every flop's clock back to its test clock mux in
shift mode, which gives four clock branches: the core mux (5,516 flops), the
host mux (68), the SPI mux (60) and the port B mux of the FIFO memory (17).
The small branches go at the head of the chains, falling-edge flops first,
and a lockup latch (`sg13g2_dllrq_1`, reset tied off) follows each
rising-edge group that hands over to another branch. The core flops are cut
west to east into equal quotas and stitched in a serpentine that ends near
each chain's `scan_out` pad. A synchronizer's first stage is always followed
by its own second stage, so no chain ends on one. The last flop of a chain
also drives `scan_out` in functional mode, so the stage ends every chain on
a flop with a reset. The chains are 1,416, 1,416, 1,416 and 1,415 flops long
with three lockup latches. `scan_chains.rpt` beside the database lists every
chain in order.

Clock tree
----------

The core clock enters at the `clk` pad on the north side. The core test
clock mux, the master gate with its enable register, the sixteen root gates
with their enable registers and controller gate, every register on the
ungated clock (reset and SPI word synchronizers, the reset stages of the
port B mux) and the ADC's divider with its leaf gates are set by the
placement stage in fourteen rows (100 x 53 um) just below that pad, so that
with every unit gated off only this short trunk toggles. The buffers of the
trees that end inside this cluster (the ungated trunk, the master gate's
tree and the ADC root's tree) are made `sg13g2_buf_4` after the tree is
built, since they toggle in every cycle (cts_11 and cts_12).
The builder clones a clock cell whose loads lie far apart unless the cell is
fixed, so every cell of the clock and reset unit is held in place while the
tree is built (route_21 had a copy of the host test mux, which split chain
3 between two branches without a lockup latch).
From each root gate the gated clock runs to its unit, and the tree builder
starts a new tree at every gate output (leaf clusters of at most eight
sinks, the Liberty fanout limit, and a buffer at least every 150 um, with
the macros as obstructions). The tree's wires keep the default width and
spacing. The builder's buffers are `sg13g2_buf_4` and `sg13g2_buf_8`, and
its trunk levels take its root buffer, `sg13g2_buf_16`. With
`sg13g2_buf_16` in the list it took 1,809 of them (82,000 um2 in route_19)
for the same worst clock-pin slew (cts_19b). With `sg13g2_buf_8` as the
root buffer too the tree was 20,500 um2 smaller at global route, but the
clock controller's enables ended 0.38 ns short there (grt_21d), so that
change was not taken. With the builder's double-width rule on its upper levels, the
global router found no room for the wires that cross a macro row and took
the rule off one net per 30 congestion iterations, which held route_10 for
over 90 minutes.

A root gate (`sg13g2_slgcp_1`) is a weak driver for the several hundred um
of wire down to its unit. In route_03 the gate outputs had 1.1 to 1.5 ns of
slew and the register file and correlator trees came out 2 ns late, which
made most of the hold misses. Each root gate now gets a `sg13g2_buf_16`
beside it, and clock wires longer than 500 um are split again after that.

Two faults of the builder's leaves are mended next:

- A leaf net with more than eight loads (the SPI and power-unit roots had
  16 in route_04) has its loads split by position under buffers of their
  own.
- A leaf buffer of a small gated tree can sit several hundred um from its
  few sinks, which gave up to 640 ps of clock-pin slew at the typical
  corner after routing in route_04 against a limit of 150 ps. Every leaf
  net with a sink over 150 um from its driver gets a `sg13g2_buf_8` beside
  each 100 um group of its sinks. Repeaters on every clock wire over 200 um
  did the same job but added 1.2 to 2.9 ns of latency to every unit (run
  route_05a). Nets that also carry a dummy load of the builder (an
  inverter with nothing on its output) were skipped until route_05e, and
  all 41 clock pins over the limit there sat 300 to 490 um from the leaf
  buffer of such a net. The dummy loads now stay on the leaf net and the
  registers get the buffer. A dummy load is told from a real branch by
  its output net having no load, since its output still has a net. The
  first version of the test looked for any output net, skipped those
  leaves again, and left the 35 pins over the limit in route_07
  (`resp_toggle_reg` at 418 ps, 300 um from its leaf buffer).

The trees are not balanced against each other by the tool. Up to
route_07 the memory wrappers hung on the core clock ahead of the root gates,
so their macros and read registers came out about 2 ns earlier than the
unit registers around them (run cts_01). They now hang behind the five
memory root gates and come out at about the arrival of the units, so the
delay cells below are few (52 in route_09 against 153), and a macro clock
that should lead its input registers often cannot, since delay cells only
make a branch later; its input hold is then met by hold cells. After the
tree, the stage measures each wrapper at the
slow corner and puts delay cells in front of its gates, in this order:

- The read gate, until the read registers sit 0.3 ns ahead of the latest
  register they feed, since the paths into the datapath behind the leaf
  gates are short (timing them to the mean of their consumers left about
  6 ns of hold cells on register-file paths, run tree_07). The delay stops
  where the worst path behind the read registers would keep less than
  1 ns of setup slack. Timed to its latest consumer alone, H1's read
  register came 6.08 ns after the edge and its path to the BIST fail flags
  in the north band missed setup by 1.73 ns after routing (route_07).
- The macro clock gate, until the macro clock is 0.8 ns ahead of the mean
  arrival of its address registers, which covers most of the macros' input
  hold (1.06 ns at the slow corner) and gives the read path the same lead,
  and never later than 0.3 ns ahead of the earliest register on any data,
  mask or enable pin. Timed to its address registers alone, H3's clock
  came 1.2 ns after the sample writer's registers, and the writer's data
  missed hold at H3 by 0.44 ns after routing (route_07).
- The read gate again, later, where the read path from the macro with its
  clock now set would keep less than 0.3 ns of setup slack.
- The read enable register, level with its read gate.

Each stage from the tree on writes `memory_timing.rpt`: per memory, the
macro clock and the read registers' mean arrival, and the worst slack of the
read path into the read registers, of the paths behind them and of hold at
the macro's own inputs. `unit_skew.rpt` gives, for each pair of units that
exchange data in one cycle, the count of paths and the spread of clock skew
between launch and capture register, taken from the worst path to every
endpoint.

Hold repair puts its delay cells beside the driving register, which can be
far from a macro: a `sg13g2_dlygate4sd3_1` 180 um from F0's data pins gave
them 1.11 ns of slew against the macro's 0.595 ns (route_07). After hold
repair, every macro input driven by a delay cell more than 120 um from the
pin gets a `sg13g2_buf_4` 8 um in front of it. Buffering every input with a
far driver (499 pins in cts_08, most of them H0 to H3 data pins in
channel 1) crowded the channel, and the incremental global route after
repair was still shedding non-default rules on the polyphase clock nets after
50 minutes, where route_07's whole stage took 37, so that run was stopped.

In shift every register takes `scan_clk` through the test clock mux of its
own domain. The SPI and host trees are short, and the core tree behind the
root gates is long, so chain links and crossings from SPI and host registers
into the core missed hold by up to 2.8 ns in route_03. The stage therefore
holds `test_mode` and `scan_en` at 1 for a moment and puts delay cells on
the `scan_clk` input of the SPI and host muxes until the mean `scan_clk`
arrival of those registers is within 0.12 ns of the core registers' mean.
Behind the mux outputs, as first built, the same cells also delayed the
functional SPI and host trees and cost up to 3.9 ns of hold on their input
ports before repair (run tree_08).

`sram_branches.rpt` beside the clock-tree database gives each branch before
and after, and `unit_latency_*.rpt` the registers' arrival by unit. The
SDC is read again once the tree exists, so the port budgets count from the
registers' mean arrival, and setup (0.2 ns margin) and hold (0.05 ns, at the
slow and the fast corner) are repaired. The functional SDC has no `scan_clk`,
so a second hold pass follows with `scan_clk` created, `test_mode` and
`scan_en` at 1 and every other setting as before (`flow/shift_hold.tcl`).
A third pass takes the bist settings, in which the glitch-free mux puts
port B of the FIFO memory on `clk`, so that its BIST pins are timed from
the BIST registers (0.96 ns short in route_04). The functional SDC holds
the two enables of that mux constant, so the shift pass frees them for its
repair: with them held, the paths from the core-side enable into the
host-side stage of the mux were never timed there and missed hold in shift
by 0.83 ns after routing (route_07). Global routing repeats the three hold
passes on its own parasitics.

Setup is repaired at global route with no margin, and then again on the
final route, in rounds until it is met (at most three). The margin comes
from `make endpoint-table` on route_19: on sign-off's 50 worst endpoints
global route reads 0.26 ns below sign-off at the median, since the slow
corner's wire capacitance is scaled by 1.3, and the routed database gains
0.12 ns on it (range -0.77 to +0.42 ns). The clock tree keeps its 0.2 ns,
which the step from placement to global-route parasitics takes (median
1.7 ns on the same endpoints, before the repair at global route). Repair at
global route never removes a buffer: rerouting the merged nets stopped the
router twice on an edge usage of 65535 (GRT-0228, grt_21c and grt_21e).

After detailed routing the ECO stage extracts each corner in a session of
its own, repairs slew, setup and the three hold passes on those
parasitics with every unchanged cell locked, and routes the changed nets
again. Repair cannot buffer a net on its extracted wire (RSZ-0075), so the
ECO does three things itself. A small driver on the worst path into a
failing endpoint whose routed net runs over 400 um gets a `sg13g2_buf_8`
beside it for every load. A pin that repair leaves over its slew limit gets
a buffer beside it when it lies over 100 um from its driver, and its net a
buffer beside the driver otherwise. A driver that setup and hold repair
leave over the fanout limit of 8 hands its loads beyond the eighth to a
buffer. Four rounds run, each on the extraction of the one before, since
a round can also lose slack when the router sends its new nets round the
correlator lanes. A last stage starts from the round, from the second on,
with the best setup slack on its own extraction. Each register still short
of setup there, worst first, gets one or two delay cells on its clock pin
(`sg13g2_buf_1` to `sg13g2_dlygate4sd3_1`), the smallest that brings it to
+0.05 ns while the paths out of it keep +0.05 ns and hold into it keeps
0.04 ns at both corners. The margins are those by which our extraction read
below sign-off in route_24c (0.13 ns at slow, 0.02 ns at fast). When the router stops on a pin without an access point (DRT-1231)
on a net that the ECO did not touch, that net loses its wires too and the
route is run again. The final database and the hand-off views come from
the ECO's database.

Checks
------

`flow/check_floorplan.py` reads the placed database and holds it to these
targets: utilization between 48% and 58%, no cell in the keep-out, a
placement blockage and a routing obstruction on every signal layer over it,
every port on the side that the interface document gives, each macro inside
the core with its pins towards its channel (H0, H1, X and Q also flush with
their core edge), signal routing limited to Metal5, and every flop a scan
flop. `make check-floorplan-bad` turns H0 to face the core edge and moves a
cell into the keep-out in a copy of the placed DEF, and passes only if the
check refuses that copy. On the scan database (`make check-chains`) it
traces each `scan_in` pad through buffers and lockup latches to its own
`scan_out` and requires every flop on a chain, lengths within one flop, a
lockup latch at every change of clock branch, no rising-edge flop ahead of a
falling-edge one, no chain ending on a synchronizer's first stage and every
scan enable pin on the `scan_en` pad. `make check-chains-bad` cuts one link
and moves `scan_out[0]` onto a synchronizer's first stage in a copy, and
passes only if the check refuses it. The placement step also draws the
cell density and the global-route overflow over the macro outlines
(`density.png` and `congestion.png` beside the placed database).

First placement
---------------

Each run of the whole RTL through placement uses the slow corner, the
functional constraints and ideal clocks. Global placement is routability
driven only, because the timing-driven mode of the placer aborts in this
OpenROAD build, and design repair follows it with a slew limit of 0.75 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - core 1,964.2 um
     - core 2,003.5 um
   * - placed cells
     - 52,662
     - 52,863
   * - cell area (um2)
     - 781,092
     - 782,765
   * - utilization
     - 55.1%
     - 53.0%
   * - worst setup slack, placement parasitics (ns)
     - -2.313
     - -2.035
   * - worst setup slack, global-route parasitics (ns)
     - -4.893
     - -5.971
   * - global-route overflow
     - 1,196
     - 1,563

Both runs have a 25 um halo. An earlier run with a 10 um halo, and with the
heavier global-route layer adjustments that speed up detailed routing, left the
routing along the macro pin edges short of room (7,229 overflows). The worst
paths run from the coefficient registers into the product registers of
polyphase lane 3, and between neighbouring correlator lanes, so timing is not
met yet at 8.477 ns.

Routing at placement
--------------------

The overflow of place_01 looked like pin crowding at the H0 to H3 edges, but
the congestion report places it elsewhere. Of 1,653 overflows (a second global
route of the same placement), 754 are vertical edges of zero capacity over H2
and H3, and 669 lie in the pad ring west of the core. They come from nets that
cross a macro row: 394 join channel 1 and channel 2 in place_01, and in
floor_01 466 do so while 603 join channel 2 and the north band. The placer does not see that the macros block Metal1 to
Metal4, so it spreads such logic on both sides of a row, and the router then
takes the straight way over the macro or a detour through the pads. Usage was
18% overall. The wiring columns above are the fix.

The runs below use the RTL of the committed tree, the functional
constraints, the slow corner and ideal clocks. From floor_01 on, the global
route at the end of placement derates Metal2 by 0.65, Metal3 by 0.5 and
Metal4 and Metal5 by 0.15, as the detailed router will find them, while the
placer keeps the platform's flat 0.2. The overflow is counted with these
adjustments. From route_11 on, the global-route stage derates Metal3 by
0.45 and the upper layers by 0.05, since route_11's route after repair
overflowed by one or two tracks on the horizontal layers in channel 2 with
the placement's setting. The ECO derates nothing, since on a routed database
the wires already block their tracks (route_13). The estimate at the end of
placement keeps the stricter setting.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns), placement / global route
     - TNS (ns)
     - cells
     - cell area (um2)
     - utilization
   * - place_01
     - first placement
     - 1,563
     - -2.035 / -5.971
     - -209.3
     - 52,863
     - 782,765
     - 53.0%
   * - floor_01
     - rows under C blocked, layer adjustments, `test_mode` repaired, repair
       wires up to 600 um
     - 4,963 (1,208 with the flat 0.2)
     - -2.687 / -4.606
     - -152.3
     - 53,411
     - 793,245
     - 53.3%
   * - floor_02
     - wiring columns
     - 1
     - -2.291 / not written
     - -142.8
     - not written
     - not written
     - not written
   * - floor_03
     - repair with 15% slew margin, fanout split on the mask nets
     - 0
     - -2.282 / -4.265
     - -115.6
     - 55,006
     - 817,322
     - 53.9%
   * - floor_04
     - fanout split also for 9 loads
     - 0
     - -2.282 / -3.668
     - -115.6
     - 55,012
     - 817,376
     - 53.9%

floor_02 stopped after its global route, so its routed slack and cell count
were not written. With the columns, the derated global route of floor_04 has
no overflow on any layer, and the widest use of a layer is 32.7% (Metal2).
The layer adjustments alone raised the overflow of floor_01 fourfold against
the flat 0.2, which shows that the columns, not the derating, decide the
routing. We keep the derating, since it is what the detailed router will see.

Logic mapping
-------------

The synthesis script maps with ABC's area script under `-D`, which still maps
for delay. We placed both scripts on the same floorplan (floor_03 and its twin
floor_03a, `ABC_SCRIPT=area` in the flow).

.. list-table::
   :header-rows: 1

   * - figure
     - delay-oriented script (floor_03)
     - default script (floor_03a)
   * - logic cells after ABC buffers are removed (no pads or macros)
     - 43,959
     - 35,544
   * - placed cells
     - 55,006
     - 45,620
   * - cell area (um2)
     - 817,322
     - 789,340
   * - worst setup slack, placement / global route (ns)
     - -2.282 / -4.265
     - -3.229 / -5.144
   * - total setup slack (ns)
     - -115.6
     - -196.5
   * - overflow
     - 0
     - 73

The delay-oriented script costs 9,400 cells (21%) but only 3.5% of cell area,
because the extra cells are small gates, and it gains 0.95 ns of setup slack
where the chip misses 8.477 ns by over 2 ns. We keep it. Neither script comes
near the planned 32,000 placed cells. Of the 55,012 placed cells of floor_04,
9,467 are repair buffers and 1,564 are tie cells (one for each tied pin), so the cell target also needs shared tie cells and fewer
repair buffers.

ABC recovers area on every path up to the longest path of the netlist that
it maps, so deep arithmetic came out as ripples. The cones of five groups
of registers are therefore mapped in runs of their own, one run a group,
where ABC is bounded by the group's own depth:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - worst path, unplaced, mapped with the rest
     - mapped apart
   * - lanes
     - polyphase accumulators and totals
     - 7.61 ns (route_09)
     - 2.52 ns
   * - split
     - power unit's sum delay line, multiplier operands
     - 4.60 ns
     - 2.01 ns
   * - magnitudes
     - power unit's magnitudes
     - 5.86 ns
     - 2.29 ns
   * - products
     - multiplier's partial products
     - 4.74 ns
     - 3.80 ns
   * - peak
     - detector's peak search
     - 4.69 ns
     - 3.26 ns

The split group took 1,600 um2 off the logic. The last three cost 8,500 um2
of logic, and 17,500 um2 at global route after repair (grt_21g against
grt_21b). With them no datapath path is left among the worst at
global route (runs/grt_21.rst).

Electrical limits
-----------------

`test_mode` is held at 0 by case analysis in the functional constraints, and
repair leaves a constant net alone, so the placement step frees it for
`repair_design` and holds it again for the reports (`scan_en` stays free, as
before). Repair runs with a slew margin of 15%, so that the moves of
legalization do not push SRAM pins over their limit, and with wires of at most
600 um, which the shared BIST address and data nets across all the memories
need. The mask nets of H0 to H3 (one gate driving 16 `A_BM` pins of one macro)
keep their fanout after repair, so their loads are split over `sg13g2_buf_2`
buffers in groups of 8 afterwards. In floor_04 no cell or SRAM pin breaks a
slew, capacitance or fanout limit (the SRAM pins' limit is 0.60 ns from their
Liberty, the flow's 0.75 ns elsewhere). What remains are the 17 output pads
and their ports, whose pad pins see the 5 pF board load of the constraints
against the pad Liberty's 2.1 pF and the flow's 0.75 ns.

Timing-driven placement
-----------------------

Timing-driven global placement stays off. With `-timing_driven` it aborts in
its first, virtual timing iteration (overflow 0.63) on an out-of-range index
in `sta::RequiredCmp::requiredsSave`, called from the resizer's
`Rebuffer::fullyRebuffer` inside `findResizeSlacks`. Setting
`-keep_resize_below_overflow 0`, which only decides whether the resizer's
changes are kept, gives the same abort, since the rebuffering runs in either
case, and this OpenROAD build has no option to leave it out. The same trace is
reported to OpenSTA for an IHP design with SRAM macros and is still open.
