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

![routed chip with pad ring, run route_04](runs/route_04.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Run route_04 is one `make signoff` from a
clean checkout of commit cf61246: it reached a routed, filled GDS with a
seal ring, the hand-off views, a full sign-off verdict in every mode
(`func`, `shift`, `bist`) and the project's own checks, with no step by
hand. Its verdict is SIGNOFF FAIL with 19 checks passed. LVS, DRC (the kit
deck with density), the power grid, static IR, equivalence, coverage, the
constraints and the bench pass; antennas and crossings are clean and failed
only on their pending rows, which are removed since; the sdc check failed on
a shift bound of 20 ns against the limit of 8 ns, set back since. Open:
timing (setup -1.670 ns, hold -0.234 ns in func, -0.695 ns in shift, -0.956
ns in bist), clock slew, electrical limits, the mutation bar, and the
project's own utilization and power checks. Gate simulation in route_04 ran
with the bench before its reset gating; with the bench of 47e5166 the
synthesized and final netlists of route_04 pass every run from every start
(run gates_04, 16 of 16 items), memory BIST on the final netlist included.
The routing check names the
chip's own pins on TopMetal2, which stays a tool item. RTL is frozen at
commit fbe653d: later RTL changes carry their reason from a report, a review
or a failing test in the commit message (none since). Every miss stands in
`signoff/pending` with its figure; figures name the run that gave them, and
`runs/runs.rst` lists every run.

Most of route_04's setup miss is hold cells, not logic: the worst path
carries about 6 ns of them, put in at the clock tree for memory read
registers that were clocked 2 ns ahead of the datapath they feed (run
tree_07). The tree script now times those registers to their latest
consumer, which removed 390 of 572 D-pin hold misses before repair and
720 of 1,833 hold cells at the tree in tree_07; at global route setup was
-1.686 ns against route_04's -1.773 ns. No routed run or sign-off has used
the change yet, so the figures below are still route_04's.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,693 cycles (port count, full load) | route_04 |
| bench runs pass on RTL | all, under 40 s | 8 of 8; 40.06 s on a quiet machine (40 s budget missed by 0.06 s); `detect` alone 22.1 s | sign-off bench check of e554dee |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open; five survivors change no output pin | verif3_3, verif3_5 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_04 |
| coverage, lines and branches | 90% | 99.95% and 99.06% | route_04 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items (route_04 netlists, bench of 47e5166) | gates_04 |
| setup, slow corner, extracted | 0 ns or better | -1.670 ns, 97 endpoints, open (-2.628 in route_03) | route_04 |
| hold, func, slow and fast | 0 ns or better | -0.168 and -0.234 ns, open (-2.525 and -1.685 in route_03) | route_04 |
| hold, shift and bist | 0 ns or better | -0.695 ns shift, -0.956 ns bist, open (-2.825 shift in route_03) | route_04 |
| recovery and removal | 0 ns or better | recovery -0.167 ns on 18 endpoints, open; removal pass | route_04 |
| detailed-route violations | 0 | 0 | route_04 |
| DRC (kit deck with density), LVS | clean | pass, pass (26 of 26) | route_04 |
| antenna | no net over the ratio | 0 nets | route_04 |
| clock-domain crossings | every crossing listed | pass | route_04 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.746%; own maps 0.487% VDD, 0.413% VSS | route_04 |
| standard-cell power, receive disabled | 15% of full load | 44.0%, open | route_04 |
| standard-cell power, one hydrophone live | 50% of full load | 97.2%, open | route_04 |
| flops behind clock gates | at least 90% | 99.14%, root gate ahead of every unit | route_04 |
| always-clocked flops | at most 64 | 49 | route_04 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 (1,417, 1,416, 1,416, 1,416 flops) | route_04 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_04 |
| core utilization | 53% | 58.9% routed, open; a die of 2,810 um gives 53% (route_02 area) | route_04 |
| placed cells | about 32,000 | 64,377 routed, open | route_04 |

Known weaknesses, also listed in `signoff/pending`:

- Both power ratios miss by far. 211 flops are clocked on every cycle while
  receiving (sequencer, ADC receivers, FIFO write side, top-level
  registers), and the memory wrappers' clock branches with their delay
  cells toggle with the trunk. The datapath runs about 20,000 of 368,640
  cycles a hop, so these dominate every workload.
- Timing after routing: the read-data mux of the register file (debug
  reads of every memory into `resp_rdata`, and the memory write data
  `b0_cfg_wdata`) crosses the core, the FFT split operands come from the
  power unit, and the unit trees are up to 1.7 ns apart at the fast corner,
  which leaves hold misses on scan links between units. The ECO stage
  repairs hold on the routed database but its router stops in the antenna
  round, so it is not in the chain (runs/eco_02.rst).
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours, and
  at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- The eight bench runs take 40.06 s together on a quiet machine (sign-off
  bench check of e554dee), just over the budget of 40 s, and more when the
  machine is loaded. `detect` takes 22.1 s of that, most of it in
  Verilator's scheduler.
- A full 32-chip preamble and a 144-chip packet at the real rate do not fit
  the bench budget. They run outside CI with `make bench-long` (about
  9 minutes), which passed at e554dee, refuses a corrupted expected word
  (`make bench-long-bad`), and catches the one surviving mutant that needs
  such a preamble.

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
| `make bench-long`, `make bench-long-bad` | the long run outside CI (32-chip preamble, 144-chip packet at `ADC_DIV` 60), and the same run with one expected word corrupted, which must fail |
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
