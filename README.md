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

![routed chip with pad ring, run route_02](runs/route_02.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Two full passes reached a routed, filled GDS
with a seal ring and a full sign-off verdict in every mode (`func`, `shift`,
`bist`): route_02 (RTL 497bfa0) and route_03 (RTL fbe653d, the frozen RTL).
route_03's verdict is SIGNOFF FAIL, and its one failed check is a pending
row for the sdc check that nothing failed under any more (removed since).
LVS, DRC (the kit deck with density), the power grid, static IR,
equivalence, coverage, the constraints and the bench pass there; timing,
part of gate simulation, antennas, clock slew, electrical limits, crossings
at three unnamed synchronizer stages and the mutation bar are open, and so
are the power ratios of the project's own script. Every miss stands in
`signoff/pending` with its figure. RTL is frozen
at commit fbe653d: later RTL changes carry their reason from a report, a
review or a failing test in the commit message. Figures name the run that
gave them; `runs/runs.rst` lists every run, and `runs/route_03.rst` compares
the two passes.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_03 |
| bench runs pass on RTL | all, under 40 s | 8 of 8, under 40 s | func_2 |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open | route_03 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | verif2_1 |
| coverage, lines and branches | 90% | 99.8% and 98.9% | verif2_2 |
| gate simulation, synthesized and final netlists | every run passes | 5 of 16 items, open | route_03 |
| setup, slow corner, extracted | 0 ns or better | -2.628 ns, 133 endpoints, open | route_03 |
| hold, func, slow and fast | 0 ns or better | -2.525 and -1.685 ns, open (-0.629 and -0.426 in route_02) | route_03 |
| hold, shift | 0 ns or better | -2.825 ns at slow, open | route_03 |
| recovery and removal | 0 ns or better | -0.466 ns on 2 endpoints, removal -0.845 ns at fast, open | route_03 |
| detailed-route violations | 0 | 0 | route_03 |
| DRC (kit deck with density), LVS | clean | pass, pass | route_03 |
| antenna | no net over the ratio | 19 nets, open | route_03 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off pass; own maps 0.442% VDD, 0.385% VSS | route_03 |
| standard-cell power, receive disabled | 15% of full load | 43.0%, open | route_03 |
| standard-cell power, one hydrophone live | 50% of full load | 96.5%, open | route_03 |
| flops behind clock gates | at least 90% | 99.14%, root gate ahead of every unit | route_03 |
| always-clocked flops | at most 64 | 49 | route_03 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 (1,417, 1,416, 1,416, 1,416 flops) | route_03 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_03 |
| core utilization | 53% | 59.2% routed; a die of 2,810 um gives 53% (route_02 area) | route_03 |
| placed cells | about 32,000 | 64,592 routed (route_02), open | route_02 |

Known weaknesses, also listed in `signoff/pending`:

- Both power ratios miss by far. 211 flops are clocked on every cycle while
  receiving (sequencer, ADC receivers, FIFO write side, top-level
  registers), and the memory wrappers' clock branches with their delay
  cells toggle with the trunk. The datapath runs about 20,000 of 368,640
  cycles a hop, so these dominate every workload.
- Timing after routing: the coefficient and F1 read registers reach the
  polyphase lanes and the FFT multiplier over long wires, the memories'
  input hold needs a lead per data source, and the flow never repairs hold
  with the shift constraints. Setup repair on the extracted design crashes
  the resizer, and the detailed router cannot read back its own jogs to the
  macro pins, so the ECO stage does not run (runs/eco_01.rst).
- One clock net of the route_03 tree drives the leaf buffers of the
  register file and of correlator lane 0 at once (gates with equal enables
  merged by flat synthesis), so those registers see a 1.4 ns clock slew and
  a late clock; this accounts for most of the hold misses there.
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours, and
  at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).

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
| `make bench-reset-probe` | the bench with its outputs forced around the first reset: it must ignore them before and catch a strobe held over the release |
| `make function`, `make mutants` | sign-off lock, design and bench checks, and the mutation check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route` | flow stages, each with its database under `build/jrx_chip/` |
| `make eco` | hold and antenna ECO on the routed database (fails on this database, see runs/eco_01.rst) |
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
