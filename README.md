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

![routed chip with pad ring, run route_09](runs/route_09.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Run route_09 is the routed chip of commit
e4d06f4: a `make signoff` from a clean checkout to the final database, a
filled GDS with a seal ring, the hand-off views and a full sign-off in
every mode (`func`, `shift`, `bist`), with the project's own checks on the
final netlist. Its verdict is SIGNOFF FAIL with 22 checks passed: the
crossings check refused one entry of ours that matched no crossing, and the
clocks check refused the pending row of the clock-pin slew that route_09
closed; both are removed on main. DRC (the kit deck with density), LVS,
antennas, equivalence, coverage, gate simulation, static IR and the bench
pass, and so do the project's scan shift, four-state reset, clock-gating,
floorplan and IR checks; its power check fails on the two ratios.
Against route_07 it closes hold in every mode and corner, shift hold and
the clock-pin slew, removes the BIST compare path across the chip (every
memory now compares beside its read register), and brings standard-cell
power at full load from 10.04 to 2.77 mW under the new clock structure
(master gate, memory root gates, activity-gated sequencer, ADC and FIFO
write side). Functional setup is open at -1.354 ns on 18 endpoints of the
polyphase accumulator of lane 1, and 11 SRAM data pins are over their slew
limit (runs/route_09.rst).

Two faults were found after route_09 had started: the host reset level
synchronizer had no clock (so the FIFO write side's clock request never
fell), and setup repair could string rebuffer chains. Both are fixed on
main, and the power of the fixed clock structure is measured on the tree
database only (cts_10 to cts_12). The figures below name their run.

Main carries further changes that no routed run has yet:

- Synthesis maps the polyphase accumulators in ABC runs of their own. ABC
  had made route_09's worst path, each lane's 34-bit add, a 30-gate ripple
  by recovering area up to the longest path of the whole netlist; mapped
  apart it takes 2.5 ns instead of 7.6 ns unplaced (runs/synth_10.rst).
- The core is 2,136 um square for 53% utilization, and the die 2,838 um
  (8,054,244 um2, under the goal).
- The ECO repairs slew with a 20% margin, for the SRAM data pins that
  route_09 left over their limit.
- The timing models carry sign-off's derating and board slews, with an
  early model per corner for hold, and time `adc_bclk` and `adc_fsync` from
  `clk`. On route_09's final database, views rebuilt this way agree with
  sign-off's port figures within 0.047 ns and `make views-check` passes.
- Run route_10 (commit f9c19ca) placed at +0.224 ns and built its tree at
  +0.102 ns, and then stopped at global route twice: the router could not
  clear the congestion after repair, taking the tree's non-default rule off
  one clock net over a macro row at a time (runs/route_10.rst). Taking those
  rules off beforehand made repair stop on a router error (GRT-0228), so
  the stage now ends its routes after repair with what congestion is left
  and fails at once on any overflow.

The routing check names the chip's own pins on TopMetal2, which stays a
tool item (the project's floorplan check holds signal routing to Metal5),
and the mutation bar is a tool item too: the command's bench may look only
at the pins, so survivors that the project's monitored bench catches count
as survivors there. RTL changes after the freeze carry their reason from a
report, a review or a failing test in the commit message. Every miss stands
in `signoff/pending` with its figure, and `runs/runs.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_09 |
| bench runs pass on RTL | all, under 40 s | sign-off bench 14 of 14 items, 36 s with the machine loaded; 8 of 8 with the SRAM and clock monitors in 33.4 s on one core (commit 6acc273) | route_09 |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 8 runs; five faulty copies refused (`make bench-sram-bad`) | local CI run of 5ee93ac |
| mutants caught, all modules | 85% of 30 | 77% (23 of 30), open; four survivors caught by the project's monitored bench or `bench-bist-fault` | route_09 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_09 |
| coverage, lines and branches | 90% | 99.71% and 98.74% | route_09 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_09 |
| placed timing, slow corner | -0.42 ns or better | +0.993 ns (+0.265 ns global-route estimate) | place_09 |
| setup, func and bist, slow corner, extracted | 0 ns or better | -1.354 ns on 18 endpoints, open | route_09 |
| hold, func, bist and shift, every corner | 0 ns or better | met | route_09 |
| setup, shift; recovery and removal | 0 ns or better | met | route_09 |
| clock-pin slew, typical | 150 ps | met | route_09 |
| slew and capacitance | Liberty limits | 11 slew misses on SRAM data pins, up to 0.804 ns against 0.595 ns, open | route_09 |
| detailed-route violations | 0 | 0 | route_09 |
| DRC (kit deck with density), LVS | clean | pass, pass | route_09 |
| antenna | no net over the ratio | 0 nets | route_09 |
| clock-domain crossings | every crossing listed | one stale entry of ours matched nothing (removed on main); every crossing found was listed | route_09 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.651%; own maps 0.420% VDD, 0.334% VSS (`route_09_ir_vdd.png`, `route_09_ir_vss.png`) | route_09 |
| standard-cell power, receive disabled | 15% of full load | 20.9% of 2.77 mW, open (24.2% of 0.99 mW on the fixed RTL's tree, cts_12) | route_09 |
| standard-cell power, one hydrophone live | 50% of full load | 88.1%, open (68.9% in cts_12) | route_09 |
| flops behind clock gates | at least 90% | 99.74% (5,659 of 5,674), root gate ahead of every unit, all root gates behind the master gate | route_09 |
| always-clocked flops | at most 64 | 15 | route_09 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_09 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_09 |
| core utilization | 53% | 54.1% by sign-off, open (2,812 um die under the 8,112,000 um2 goal) | route_09 |
| die area | at most 8,112,000 um2 | 7,907,344 um2 (2,812 um square) | route_09 |
| placed cells | about 32,000 | 55,165 placed, 67,127 routed, open; the specification now plans about 55,000 and 67,000 | route_09 |

Known weaknesses, also listed in `signoff/pending`:

- Route_09's worst path was already failing at global route (-1.138 ns);
  the global-route column of its endpoint table was read from saved guides
  and was up to 1.5 ns optimistic, and now routes the database again. The
  ECO recovered about 1.4 ns with 433 cells.
- The polyphase accumulator's carry-propagate add was a 30-stage ripple,
  the worst path of route_09 and the second of route_07. Synthesis now maps
  it apart (2.5 ns unplaced), which no routed run has yet.
- Lane 1 of the polyphase filter places split between channel 1 and
  channel 2 (route_09, route_10), with its accumulator across the macro
  rows, while the other three lanes stand in channel 2.
- The global router of route_10 did not clear the congestion after repair
  (runs/route_10.rst). Until that is found, `make signoff` of main stops at
  global route with the overflow and its report.
- Both power ratios miss after three attempts on the tree database: what
  runs whatever the live count (ADC root, trunk, master cluster, host
  domain) is too large a share of full load for 50%, and with receive
  disabled the host clock domain, the always-clocked flops, the trunk and
  the reset stages' delay cells exceed 15% (power plan).
- The macro clocks now hang behind the memory root gates and arrive too
  late to lead their input registers, so their input hold is met by hold
  cells (3,072 in route_09, 806 of cts_08's 1,481 on scan data pins between
  clock branches).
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
