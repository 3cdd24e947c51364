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

![routed chip with pad ring, run route_07](runs/route_07.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Run route_07 is the routed chip of commit
13f929b on the 2,109 um core sized for 53% utilization: a `make signoff`
from a clean checkout, with the ECO script of commit 71b2f44, to the final
database, a filled GDS with a seal ring, the hand-off views and a full
sign-off in every mode (`func`, `shift`, `bist`). Its verdict is SIGNOFF
OPEN with 23 checks passed. LVS, DRC (the kit deck with density), antennas,
crossings, the power grid, static IR, equivalence, coverage, gate
simulation, the constraints and the bench pass. Against route_05e (commit
9275438, the 2,003.5 um core) it closes the SRAM output capacitance, the
BIST enable slew, shift setup and recovery, and comes nearer the
utilization target, but functional setup and hold and shift hold are open
again: the memory read registers now stand at their pins, and the BIST
compare path behind the read register of H1 crosses the chip with the
register's late clock (runs/route_07.rst). The best routed timing is still
route_05e (functional setup +0.008 ns, functional and bist hold met).

The routing check names the chip's own pins on TopMetal2, which stays a
tool item, and the mutation bar is a tool item too (both tried again with
signoff 1.6d). RTL is frozen at commit fbe653d: later RTL changes carry
their reason from a report, a review or a failing test in the commit
message (one since: the power unit's log at 13f929b, from the placement
report of place_07a). Every miss stands in `signoff/pending` with its
figure; figures name the run that gave them, and `runs/runs.rst` lists
every run.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_07 |
| bench runs pass on RTL | all, under 40 s | 8 of 8 in 25.8 s on one core; the guard session of `detect` runs outside CI as `detect_guard` | verif4_2 |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open; five survivors change no output pin, the sixth fails the long run | route_07, verif4_2 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_07 |
| coverage, lines and branches | 90% | 99.95% and 99.07% | verif4_2 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_07 |
| placed timing, slow corner | -0.42 ns or better | +0.788 ns (+0.020 ns global-route estimate) | place_07b |
| setup, func, slow corner, extracted | 0 ns or better | -1.726 ns on 19 endpoints, open (route_05e +0.008) | route_07 |
| hold, func, slow, typical and fast | 0 ns or better | -0.444, -0.364, -0.300 ns, open (route_05e met) | route_07 |
| setup and hold, bist | 0 ns or better | as func, open (route_05e met) | route_07 |
| setup and hold, shift | 0 ns or better | setup met (route_05e -2.387); hold -0.825 ns on 74 endpoints, open | route_07 |
| recovery and removal | 0 ns or better | met (route_05e recovery -0.023) | route_07 |
| clock-pin slew, typical | 150 ps | 418 ps, 35 of 5,668 pins over, open (route_05e: 41) | route_07 |
| slew and capacitance | Liberty limits | 12 slew misses on F0 data pins, up to 1.114 ns against 0.595 ns, open; no capacitance miss | route_07 |
| detailed-route violations | 0 | 0 | route_07 |
| DRC (kit deck with density), LVS | clean | pass, pass | route_07 |
| antenna | no net over the ratio | 0 nets | route_07 |
| clock-domain crossings | every crossing listed | pass | route_07 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.728%; own maps 0.486% VDD, 0.379% VSS | route_07 |
| standard-cell power, receive disabled | 15% of full load | 45.2%, open | route_07 |
| standard-cell power, one hydrophone live | 50% of full load | 97.6%, open | route_07 |
| flops behind clock gates | at least 90% | 99.14% (5,616 of 5,665), root gate ahead of every unit | route_07 |
| always-clocked flops | at most 64 | 49 | route_07 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_07 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_07 |
| core utilization | 53% | 54.1% by sign-off, 54.9% by the project's floorplan check, open (route_05e: 57.8%) | route_07 |
| placed cells | about 32,000 | 67,613 routed (45,676 without buffers and ties), open | route_07 |

Known weaknesses, also listed in `signoff/pending`:

- Both power ratios miss by far. 211 flops are clocked on every cycle while
  receiving (sequencer, ADC receivers, FIFO write side, top-level
  registers), and the memory wrappers' clock branches with their delay
  cells toggle with the trunk. The datapath runs about 20,000 of 368,640
  cycles a hop, so these dominate every workload.
- Timing closes only through the ECO on the routed database, and only when
  the ECO is small: in route_05e 268 changed cells routed within 0.1 ns of
  the repair estimate, while in route_06 and route_07 about 1,000 to 1,500
  changed cells lost 1.2 to 1.4 ns of it again after legalization and
  routing.
- The read registers of the memories now stand at their pins, but the
  tree still delays their clocks for the read path into them (6.08 ns at
  the BIST read register of H1), so the paths behind them lost that time.
- The global-route stage's own final report read a removal miss of
  -4.555 ns on correlator lane 0 in route_06, where a fresh session from
  the saved database and routes gives +1.965 ns; its repairs ran on sane
  figures, but its summary cannot be trusted for that path.
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours, and
  at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- Two checks do not fit the bench budget of 40 s and run outside CI with
  `make bench-long`: the second receive session of `detect`, which checks
  that receive enable clears the detector's guard (run `detect_guard`),
  and a full 32-chip preamble with a 144-chip packet at the real rate
  (`long_packet`). Both passed at 13f929b (long_02). With the guard session
  in CI the eight runs took 37.3 to 42.9 s; without it the mutation
  verdicts and coverage are unchanged (verif4_1). The long run refuses a
  corrupted expected word (`make bench-long-bad`) and catches the one
  surviving mutant that needs such a preamble.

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
| `make eco` | timing ECO on the routed database (slew, setup and hold on extracted parasitics), whose database `make final` takes |
| `make final` | final database, DEF, netlists and the GDS with seal ring and fill |
| `make views` | hand-off views: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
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
