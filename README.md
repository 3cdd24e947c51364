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

![routed chip with pad ring, run route_05e](runs/route_05.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Run route_05e is the routed chip of commit
9275438: the stages up to detailed routing of run route_05 (a `make
signoff` from a clean checkout of commit b6484f2), then the ECO stage on
the routed database, the final database, a filled GDS with a seal ring,
the hand-off views and a full sign-off in every mode (`func`, `shift`,
`bist`). Its verdict is SIGNOFF OPEN with 23 checks passed (route_04: 19).
LVS, DRC (the kit deck with density), antennas, crossings, the power grid,
static IR, equivalence, coverage, gate simulation, the constraints and the
bench pass. Functional setup is met at every corner (+0.008 ns at slow)
and hold is met in `func` and `bist` at every corner. Open: shift timing
(the 8 ns bound from `host_ready`, missed by 2.39 ns through hold cells
that the flow's shift hold pass put there, fixed in the flow since
but not yet rebuilt, and two shift hold misses), recovery by 0.023 ns on
six registers, clock-pin slew on 41 pins, slew and capacitance at some
SRAM pins, the mutation bar, and the project's utilization and power
targets. The routing check names the chip's own pins on TopMetal2, which
stays a tool item. RTL is frozen at commit fbe653d: later RTL changes carry
their reason from a report, a review or a failing test in the commit
message (none since). Every miss stands in `signoff/pending` with its
figure; figures name the run that gave them, and `runs/runs.rst` lists
every run. route_05e's power and IR checks ran apart from its `make
signoff`, with the power bench of commit a1b50c0, because the one of
9275438 did not drive the faster bench models' new ports (runs/route_05.rst).

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_05e |
| bench runs pass on RTL | all, under 40 s | 8 of 8 in 26.4 s, with place-and-route on other cores; the guard session of `detect` runs outside CI as `detect_guard` | verif4_1 |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open; five survivors change no output pin, the sixth fails the long run | route_05e |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_05e |
| coverage, lines and branches | 90% | 99.95% and 99.06% | route_05e, verif4_1 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_05e |
| setup, func, slow corner, extracted | 0 ns or better | +0.008 ns (route_04 -1.670) | route_05e |
| hold, func, slow, typical and fast | 0 ns or better | +0.123, +0.110 and +0.046 ns (route_04 -0.168, -0.210, -0.234) | route_05e |
| setup and hold, bist | 0 ns or better | met (route_04 hold -0.956) | route_05e |
| setup and hold, shift | 0 ns or better | setup -2.387 ns on 9 endpoints (host_ready bound), hold -0.535 ns on 2, open | route_05e |
| recovery and removal | 0 ns or better | recovery -0.023 ns on 6 endpoints, open; removal pass | route_05e |
| clock-pin slew, typical | 150 ps | 388 ps, 41 of 5,668 pins over, open (route_04: 178) | route_05e |
| detailed-route violations | 0 | 0 | route_05e |
| DRC (kit deck with density), LVS | clean | pass, pass (26 of 26) | route_05e |
| antenna | no net over the ratio | 0 nets | route_05e |
| clock-domain crossings | every crossing listed | pass | route_05e |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.747%; own maps 0.495% VDD, 0.396% VSS | route_05e |
| standard-cell power, receive disabled | 15% of full load | 45.3%, open | route_05e |
| standard-cell power, one hydrophone live | 50% of full load | 97.4%, open | route_05e |
| flops behind clock gates | at least 90% | 99.14% (5,616 of 5,665), root gate ahead of every unit | route_05e |
| always-clocked flops | at most 64 | 49 | route_05e |
| scan chains shift on the final netlist | 4 chains | 4 of 4 (1,417, 1,416, 1,416, 1,416 flops) | route_05e |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_05e |
| core utilization | 53% | 57.8% by sign-off, 58.8% by the project's floorplan check (which fails over 58%), open; a die of 2,810 um gives 53% (route_02 area) | route_05e |
| placed cells | about 32,000 | 63,893 routed, open | route_05e |

Known weaknesses, also listed in `signoff/pending`:

- Both power ratios miss by far. 211 flops are clocked on every cycle while
  receiving (sequencer, ADC receivers, FIFO write side, top-level
  registers), and the memory wrappers' clock branches with their delay
  cells toggle with the trunk. The datapath runs about 20,000 of 368,640
  cycles a hop, so these dominate every workload.
- Functional timing closes only through the ECO on the routed database:
  before it, route_05 read -1.370 ns of setup (F1 read register into the
  FFT's complex multiply) and -0.546 ns of hold on scan links at sign-off.
  The ECO legalizes its new cells between locked neighbours, and some moved
  up to 212 um from where repair put them.
- The flow's shift hold pass added 13 hold cells on `host_ready` for a hold
  check that shift mode does not have, which breaks the shift bound of 8 ns.
  The pass no longer checks the functional inputs (commit 25847fa), but no
  run has been rebuilt with it.
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours, and
  at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- Two checks do not fit the bench budget of 40 s and run outside CI with
  `make bench-long`: the second receive session of `detect`, which checks
  that receive enable clears the detector's guard (run `detect_guard`,
  about 25 s), and a full 32-chip preamble with a 144-chip packet at the
  real rate (`long_packet`, about 9 minutes). With the guard session in
  CI the eight runs took 37.3 to 42.9 s. Without it the mutation verdicts
  and coverage are unchanged (verif4_1). The long run passed at e554dee,
  refuses a corrupted expected word (`make bench-long-bad`), and catches
  the one surviving mutant that needs such a preamble.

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
signoff/jrx_chip.toml --only lock,design,bench,mutants`, the bench's reset
probe, the flow through
placement and scan stitching, `signoff run --early` on the scan database,
the floorplan check and the chain check, each also on a deliberately broken
copy.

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
