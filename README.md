# Klausen-JRX

Klausen-JRX is a multi-user JANUS gateway receiver for buoy and seafloor
network nodes, as one flat chip `jrx_chip` in IHP SG13G2 at 117.96 MHz with
a 64-pad ring and eleven SRAM macros. It takes four hydrophone ADCs over
serial lines, channelizes each with a 2,048-tap polyphase filter bank into
512 bins of 160 Hz, keeps the 128 bins of the search band as log power,
scores the last 64 half-chip frames in a bank of Doppler correlator lanes,
and hands each arrival to one of eight demodulator contexts. The contexts
send soft tone-pair metrics for every chip through an output FIFO to an 8-bit
valid/ready host port. Configuration, coefficients and status go over SPI.

![routed chip with pad ring, run route_18](runs/route_18.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Main's latest routed run, route_18 (commit
57f4150, runs/route_18.rst), meets setup and hold in every mode and corner
at sign-off (+0.233 ns setup, +0.057 ns hold) with every slew, capacitance
and fanout item met, and DRC, LVS, antennas, clocks, equivalence,
coverage, gate simulation with memory BIST on the final netlist,
crossings, static IR and the bench pass. Its verdict is SIGNOFF FAIL with
24 checks passed only because the pending list of its checkout still held
rows for slack and electrical with nothing left to cover; those rows are
removed on main, and what stays open is the two tool items (mutants,
routing). Route_18 is not one run from a clean checkout: its synthesis,
floorplan and grid came from route_17 with the same inputs, and it ran on
seven threads. The project's own power check fails on both ratios, and
utilization is 54.4% against 53%.

Release 1.0, tagged `v1.0` (doc/release.rst), is the last release.
The table below gives its figures. Its flow is that of commit 9f19315, since the commits
up to the tag change documents only, and its figures come from run route_14, one
`make signoff` from a clean checkout on eight threads (runs/route_14.rst):
every stage to the final database with a filled GDS and seal ring, the
hand-off views, the full sign-off in every mode (`func`, `shift`, `bist`)
and the project's own checks. Sign-off's verdict on route_14 is
SIGNOFF OPEN with 25 checks passed: what did not pass stands in the pending
list (slack, and the tool items mutants and routing), and DRC, LVS,
antennas, electrical, clocks, equivalence, coverage, gate simulation with
memory BIST on the final netlist, crossings, static IR and the bench pass.
With `--release`, which admits no open item, it is SIGNOFF FAIL with 26
checks passed (failed: mutants, routing, slack).

Route_14 closes the slew and clock-pin slew items and brings setup to
-0.173 ns on 2 endpoints, both in the clock controller (route_13:
-0.270 ns on 4, route_11: -3.078 ns on 51). Its ECO gives a register on a
long clock net a buffer of its own, delays the clock of a failing register
by one delay cell where hold and its output paths leave room, and buffers
the far loads of new hold cells. The two endpoints left take the sample
writer's counter, which is clocked about 3.6 ns after the controller,
through a ten-gate compare and a wire across the core; the controller
gate is a clock gate, which the delay-cell rule leaves alone, and
`master_enable_reg` fell just short of the rule's hold condition.

The project's own checks on route_14's final netlist pass scan shift (4 of
4 chains), the four-state reset check, clock gating, the floorplan check and
the IR maps. The power check fails on both ratios (69.9% and 25.5% against
50% and 15%), which three attempts have not met (power plan).

Every miss of main's latest run (route_18) stands in `signoff/pending`
with its figure, and `runs/runs.rst` lists every run. The routing check names the chip's own pins
on TopMetal2, which stays a tool item (the project's floorplan check holds
signal routing to Metal5), and the mutation bar is a tool item too: the
command's bench may look only at the pins, so survivors that the project's
monitored bench catches count as survivors there. Both were tried again
with signoff 1.6d in route_14, route_15c, route_16, route_17 and route_18 and gave the same
result.

### Main since the release

Main has seven changes since the release, each aimed at a cause found in
route_14 or in the runs after it (runs/route_15.rst, runs/route_16.rst,
runs/route_17.rst):

- The ADC writer registers the last write of a hop, so the clock
  controller's hop request leaves a register and not a compare (5c6699b).
- The slow corner's signal capacitance is scaled by 1.3 at every
  estimating stage, the ratio of route_14's extraction to its global-route
  estimate on nets of 20 to 200 fF, and global-route repair places
  repeaters every 600 um instead of 400 um (5b4f7fd).
- Global route repairs timing a second time on the guides of its final
  route (6b4750d, 2349120).
- The history memories take their word address and lane mask from
  registers of their own, so that the hold cells of those pins no longer
  delay the writer's increment (952c5f6).
- The polyphase filter's start pulse, which comes from the sequencer
  across the die, only loads registers, and the first request leaves one
  cycle later (2be52ba).
- The ECO makes each net that the global router sent far round a channel
  (over three times its pin box and 300 um more) again, so that its
  incremental route starts from the pins (2ceb770).
- Placement sets every memory's BIST fail flag among the memory's read
  registers (57f4150).

Route_17 (2349120) missed at sign-off on one endpoint only, H0's BIST
fail flag, which placement had put by the status read-back in the north
band, 1,300 um from its compare. Route_18 (57f4150) moves the flags and
meets timing:

| figure | route_14 (9f19315) | route_16 (952c5f6) | route_17 (2349120) | route_18 (57f4150) |
|---|---|---|---|---|
| global route after repair, setup | -0.556 ns | -6.581 ns (one 375 fF net) | -0.397 ns | -0.525 ns |
| routed before the ECO, setup | -2.264 ns on 121 endpoints | -10.116 ns on 27 | -0.912 ns | -0.383 ns |
| after two ECO rounds, setup | -0.305 ns | -1.937 ns | -1.080 ns | +0.034 ns |
| sign-off setup, func | -0.173 ns on 2 endpoints | -1.819 ns on 3, one net | -1.009 ns on 1 (next +0.030 ns) | +0.233 ns |
| sign-off hold | +0.055 ns | +0.054 ns | +0.054 ns | +0.057 ns |
| clock-pin slew, electrical | pass, pass | pass; one net over | pass, pass | pass, pass |
| verdict | SIGNOFF OPEN, 25 passed | SIGNOFF FAIL, 24 passed | SIGNOFF FAIL, 24 passed | SIGNOFF FAIL, 24 passed (stale pending rows) |

The verdicts of route_17 and route_18 fail on pending rows that had
nothing left to cover (electrical in both, slack in route_18). Release
1.0 has not been redone from main. Route_18's own checks pass scan shift,
the four-state reset check, clock gating, the floorplan check and the IR
maps (0.420% VDD, 0.343% VSS); power misses as before (69.9% and 24.1%),
and utilization is 54.4%.

The table gives release 1.0's figures (route_14); route_18's are in its
record.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_14 |
| bench runs pass on RTL | all, under 40 s | sign-off bench 14 of 14 items, 23.2 s; 8 of 8 with the SRAM and clock monitors in 33.4 s on one core (commit 6acc273) | route_14 |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 8 runs; five faulty copies refused (`make bench-sram-bad`) | local CI run of 5ee93ac; monitored runs pass in the local CI run of 60699f8 |
| mutants caught, all modules | 85% of 30 | 77% (23 of 30), open (tool item); four survivors caught by the project's monitored bench or `bench-bist-fault` | route_14 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_14 |
| coverage, lines and branches | 90% | 99.71% and 98.74% | route_14 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_14 |
| placed timing, slow corner | -0.42 ns or better | +0.224 ns (-0.556 ns global-route estimate after repair) | route_14 |
| setup, func and bist, slow corner, extracted | 0 ns or better | -0.173 ns on 2 endpoints in the clock controller, TNS -0.232 ns, open (route_13: -0.270 ns on 4; route_11: -3.078 ns on 51) | route_14 |
| hold, func, bist and shift, every corner | 0 ns or better | +0.055 ns (fast corner) | route_14 |
| setup, shift; recovery and removal | 0 ns or better | met (shift setup +1.569 ns) | route_14 |
| clock-pin slew, typical | 150 ps | 100 ps (route_13: 165 ps on one pin) | route_14 |
| slew and capacitance | Liberty limits | met in every mode and corner (route_13: C `A_DIN[57]` 0.858 ns against 0.595 ns) | route_14 |
| detailed-route violations | 0 | 0 | route_14 |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | route_14 |
| antenna | no net over the ratio | 0 nets | route_14 |
| clock-domain crossings | every crossing listed | every crossing listed (483) | route_14 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.629% VDD, 0.505% VSS; own maps 0.445% VDD, 0.431% VSS (`route_14_ir_vdd.png`, `route_14_ir_vss.png`) | route_14 |
| standard-cell power, receive disabled | 15% of full load | 25.5% of 1.20 mW, open after three attempts | route_14 |
| standard-cell power, one hydrophone live | 50% of full load | 69.9%, open after three attempts | route_14 |
| flops behind clock gates | at least 90% | 99.70% (5,659 of 5,676), root gate ahead of every unit, all root gates behind the master gate | route_14 |
| always-clocked flops | at most 64 | 17 | route_14 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_14 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_14 |
| core utilization | 53% | 53.8% of the core less the keep-out (53.07% of the whole core by sign-off), open | route_14 |
| die area | at most 8,112,000 um2 | 8,054,244 um2 (2,838 um square) | route_14 |
| placed cells | about 32,000 | 57,842 placed, 69,116 routed, open; the specification now plans about 55,000 and 67,000 | route_14 |

Known weaknesses, also listed in `signoff/pending`:

- Setup is closed by the ECO on the routed database, not before detailed
  route (global route after repair: -0.556 ns). The ECO sees the nets that
  it changes through a wire-load model, so each round is judged only after
  its route and extraction, and it needs two rounds. Its delay-cell rule
  charges the slow corner's delay against the hold slack of every corner,
  which left out `master_enable_reg` (about 0.62 ns of hold at the fast
  corner against the 0.63 ns it asks), and a third round
  stopped in the resizer (RSZ-0074). The two endpoints that miss are the
  clock controller's enables, fed from the sample writer's counter across
  the core. A register for that compare beside the counter is the fix at
  the cause; it is an RTL change and was not made for this release. Main
  makes it (5c6699b), and those endpoints pass in route_15a.
- Route_17's one sign-off miss was H0's BIST fail flag (-1.009 ns): the
  placer had set the far memories' flags by the status read-back, so the
  compare crossed the core in one cycle on 17 repeaters, and the ECO's
  later-clock rule could not take it (hold room 0.571 ns, reset removal
  1.045 ns, against the 1.06 ns needed). Route_18 places the flags at
  their memories and meets timing, with +0.233 ns of setup: the margin is
  small, and the ECO's first round still leaves hold misses for the
  second (-0.158 ns in route_18).
- Route_16's miss was one net on a 2 mm detour round a congested channel,
  which neither ECO round could buffer (RSZ-0075). The global router's
  incremental route leaves such nets on their old guides unless they are
  made again, which the ECO now does; the congestion at the mouths of the
  gaps between H0 and H1, H2 and H3, and B0 and B1 that causes them is
  still there (Metal5 at 68% of its tracks in channel 1 at the gap).
- Global route's repair on its final route runs timing repair only:
  `repair_design` there stayed over 30 minutes in the router's maze
  route, twice, and slew and capacitance are left to the ECO.
- Route_15c's misses sit in correlator lane 0, whose nets reach 300 fF in
  the netlist of 6b4750d (setup -2.714 ns, hold -0.320 ns on a scan path,
  a clock pin at 208 ps), and its scan stitching put a core register ahead
  of the host reset synchronizer without a lockup latch, which the
  floorplan check refuses. Route_16's netlist does not show either; the
  cause in lane 0 was not found.
- With the scaled wire model the ECO's own estimate still misses the
  extraction: route_15c's second round estimated -0.742 ns and extracted
  -2.827 ns, worse than before it.
- In release 1.0 the ECO's end-of-round extraction scales the fast corner
  by 0.786 instead of 0.88, so the fast figures in its own summary are
  optimistic; sign-off extracts each corner itself. The flow after the
  release scales each corner from the extracted values. The databases are
  written before that extraction, so they do not change.
- A delay-cell rule that charges each corner its own delay took
  `master_enable_reg` but did worse as a whole (eco_03, after the release):
  -0.463 ns of setup, a hold miss of 0.023 ns and a clock pin at 230 ps
  behind two delay cells in a row.
- Global route after repair overflowed by one or two tracks on the
  horizontal layers of channel 2 in route_11 with Metal3 derated by 0.5 and
  the upper layers by 0.15; the stage now derates them by 0.45 and 0.05,
  and the repaired database routed without overflow.
- Lane 1 of the polyphase filter places split between channel 1 and
  channel 2 (route_09 to route_14), with its accumulator across the macro
  rows, while the other three lanes stand in channel 2. Its accumulator
  led the routed misses of route_11 and route_14 before the ECO
  (-2.264 ns), and one of its registers hung on a 600 um clock net until
  the ECO gave it a buffer of its own.
- Both power ratios miss after three attempts on the tree database, and
  routed (route_14: 69.9% and 25.5%): what runs whatever the live count
  (ADC root, trunk, master cluster, host domain) is too large a share of
  full load for 50%, and with receive disabled the host clock domain, the
  always-clocked flops, the trunk and the reset stages' delay cells exceed
  15% (power plan).
- The macro clocks now hang behind the memory root gates and arrive too
  late to lead their input registers, so their input hold is met by hold
  cells (2,446 in route_14, 806 of cts_08's 1,481 on scan data pins
  between clock branches).
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours, and
  at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- The timing models' setup, hold and clock-to-output hold at the board
  slews of sign-off's drivers, and their clock latency arcs are not
  derated (integration notes, Timing models).
- Two checks do not fit the bench budget of 40 s and run outside CI with
  `make bench-long`: the second receive session of `detect` (run
  `detect_guard`) and a full 32-chip preamble with a 144-chip packet at the
  real rate (`long_packet`). Both pass at d987ce3 (long_03: `detect_guard` 39 checks in 26.5 s, `long_packet` 26 checks in 565 s).

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its
`SIGNOFF PASS` counts as signed off), `yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog`, `klayout` (with its Python module in `$PYTHON_EXE`
for the GDS), `python3` with NumPy, GNU make, and
the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow scripts' platform
under `$FLOW_HOME` (its bond-pad view and pad Liberty).

## Test command

    bash .ci/run

It runs, and counts in its last line: the model tests, `signoff run
signoff/jrx_chip.toml --only lock,design,bench,coverage,mutants`, the
bench's reset probe, the eight bench runs with the SRAM enable and clock
activity monitors (`make bench-local`), the flow through placement and scan
stitching, `signoff run --early` on the scan database, the floorplan check
and the chain check, each also on a deliberately broken copy.

## Make targets

| target | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make bench-local` | builds the bench with faster C++ optimization and runs every run |
| `make bench-long`, `make bench-long-bad` | the runs outside CI (`detect` with its guard session; 32-chip preamble and 144-chip packet at `ADC_DIV` 60), and the long run with one expected word corrupted, which must fail |
| `make bench-reset-probe` | the bench with its outputs forced around the first reset: it must ignore them before and catch a strobe held over the release |
| `make function`, `make mutants` | sign-off lock, design and bench checks, and the mutation check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route` | flow stages, each with its database under `build/jrx_chip/` |
| `make eco`, `make eco2` | timing ECO on the routed database (slew, setup and hold on extracted parasitics), and a second round on the first one's routed and extracted database, which `make final` takes |
| `make final` | final database, DEF, netlists and the GDS with seal ring and fill |
| `make views` | hand-off views: GDS, LEF, netlist with and without supply pins, late and early Liberty and SPEF per corner, SDC per mode |
| `make early` | sign-off's early checks on the scan database |
| `make check-floorplan`, `check-chains` (and `-bad`) | floorplan, scan and utilization targets |
| `make scan-sim`, `xcheck`, `check-gating` (and `-bad`) | scan shift through every chain, four-state reset check, clock-gating check |
| `make power`, `make ir` (and `power-check-bad`, `ir-check-bad`) | standard-cell power of the three workloads and the IR maps |
| `make power-budget` (and `-bad`) | power of the three workloads by clock group (trunk, master cluster, each root and wrapper, delay cells, always-clocked flops) |
| `make bench-sram-bad` | scratch copies of the RTL with one fault each, which the SRAM and clock monitors must refuse |
| `make bench-bist-fault` | a stuck bit at each memory port, which BIST must report on that memory alone |
| `make cell-causes` | cells of each stage database by cause |
| `make pad-order`, `make check-pads` (and `-bad`) | pad table from the final database, and its check against the RTL's pad list and the side rules |
| `make views-check` (and `-bad`) | each hand-off view loaded by the tool an integrator would use, with the port timing of the Liberty against sign-off's |
| `make signoff` | everything to GDS, the full sign-off run and the project's scripts on the final netlist |

A stage is redone when the content of its inputs changes. Make `build` a
link to a folder outside the checkout to keep results between checkouts.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact Python reference model |
| `tb/` | chip-level testbench and simulation stand-ins of kit cells |
| `tests/` | model tests, unit benches, case generator and generated cases |
| `sdc/` | constraints by mode |
| `flow/` | Yosys and OpenROAD stages, floorplan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | runs table, run records and pictures |
| `doc/` | specification, interface, power plan, review, verification, unit notes |
| `tools/` | generators (twiddle table, energy estimate) |
