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

![routed chip with pad ring, run route_22d](runs/route_22.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. The figures below come from run route_22d
(runs/route_22.rst): `make signoff` of commit 065b2bf on eight threads from
an empty build folder (the run started at bb083ad, and the commits between
change no input of the flow), the first layout with the function repairs listed
under Changes since release 1.2. Release 1.2 (`v1.2`, route_21c) is the
last release. Sign-off's verdict is

    SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing

Both open items are tool items, and every other check of the command passes, timing included.

The tool items stand in `signoff/pending`, each with the project's own
check that stands in:

- Routing names the chip's 36 bond-pad pins, 70 um squares on TopMetal2,
  as signal wires above Metal5. No signal wire runs above Metal5, which
  the project's floorplan check holds on the final database.
- Mutants: 24 of 30 caught over all modules against 85% (control logic
  17 of 20, which passes). The command's bench may look only at the
  chip's pins. Three survivors are refused by the project's bench with its
  SRAM enable and clock monitors (`make bench-sram-bad`), one by the BIST
  fault runs (`make bench-bist-fault`), the demodulator's `acc_live` never
  reset changes no output pin in the runs (verification notes), and a
  capture bit of correlator lane 1 stuck at 1 changes only a lane that no
  run grants on, which has no better test yet.

Setup and hold are met in every mode and corner: setup +0.157 ns (slow, func and bist, lane 0's multiply select), shift setup +0.616 ns, hold +0.057 ns (fast). Global route ended at -0.839 ns and the routed database at -0.759 ns before the ECO, whose two rounds changed 65 and 2 cells. DRC, LVS, antennas, electrical, clocks, equivalence,
crossings (the host reset now reaches clk logic only through its
synchronizers), coverage, gate simulation with memory BIST on the final
netlist, static IR and the bench pass. The project's own checks on the
final netlist pass scan shift, the four-state reset check, clock gating,
the floorplan and chain check (the host test mux is no longer cloned) and
the new ADC sample window check. Three targets of the specification are
missed and listed:

- standard-cell power with one hydrophone live, 70.5% of full load
  against 50%, and with receive disabled, 26.1% against 15%, after
  three attempts (power plan): the clock branches that run whatever the
  workload (ADC root, trunk, master gate cluster, host domain) are too
  large a share of a 1.168 mW full load;
- core utilization, 54.7% of the core less the keep-out against 53%,
  after five attempts, with the die at the outline goal (2,847 um); the new
  correlator added about 26,000 um2 of cells;
- the placed cell count, 64,011 placed and 73,544 routed, against about 32,000 planned.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,695 cycles (full load) | route_22d |
| bench runs pass on RTL | all, under 40 s | sign-off bench 18 of 18 items, 12 runs | route_22d |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 12 runs (`make bench-local` on 065b2bf); eight faulty copies refused by the SRAM and clock monitors (`make bench-sram-bad` on 8212c0d) | 065b2bf |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open (tool item) | route_22d |
| mutants caught, control logic | 70% of 20 | 85% (17 of 20) | route_22d |
| coverage, lines and branches | 90% | pass, 7 of 7 items (1,137 points) | route_22d |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 24 of 24 items | route_22d |
| memory BIST finds a stuck bit | each memory's fault on that memory alone | 12 of 12 memory ports (both of Q), each cleared by the next BIST (`make bench-bist-fault` on 21500c0) | 21500c0 |
| setup, func and bist, slow corner, extracted | 0 ns or better | +0.157 ns | route_22d |
| setup, shift; recovery and removal | 0 ns or better | met (shift setup +0.616 ns) | route_22d |
| hold, func, bist and shift, every corner | 0 ns or better | +0.057 ns (fast corner) | route_22d |
| setup before detailed routing | closed at global route | -0.839 ns at the end of global route (lane 0's multiply select), -0.759 ns routed before the ECO | route_22d |
| clock-pin slew, port skew | 150 ps typical; 1.2 ns host, 1.5 ns SPI | met (sign-off clocks, 18 of 18 items) | route_22d |
| slew, capacitance and fanout | Liberty limits | met in every mode and corner | route_22d |
| detailed-route violations | 0 | 0 | route_22d |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | route_22d |
| antenna | no net over the ratio | 0 nets | route_22d |
| clock-domain crossings | every crossing listed | every crossing listed | route_22d |
| ADC sample window at `ADC_SAMPLE_AT` 6, `adc_bclk` pad path | window met, 8 ns | margin +12.309 ns at the window; `adc_bclk` pad path 3.507 ns under its bound (`make check-adc-window`) | route_22d |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off pass; own maps 0.399% VDD, 0.307% VSS (`runs/route_22_ir_vdd.png`, `runs/route_22_ir_vss.png`) | route_22d |
| standard-cell power, receive disabled | 15% of full load | 26.1% of 1.168 mW, open after three attempts | route_22d |
| standard-cell power, one hydrophone live | 50% of full load | 70.5%, open after three attempts | route_22d |
| flops behind clock gates | at least 90% | 99.71% (5,780 of 5,797), root gate ahead of every unit's leaf gates | route_22d |
| always-clocked flops | at most 64 | 17 | route_22d |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_22d |
| floorplan and chain check, final database | every item | pass (chains 1,450, 1,449, 1,449 and 1,449 flops, 3 lockup latches) | route_22d |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_22d |
| core utilization | 53% | 54.7% of the core less the keep-out, open | route_22d |
| die area | at most 8,112,000 um2 | 8,105,409 um2 (2,847 um square) | route_22d |
| placed cells | about 32,000 | 64,011 placed and 73,544 routed, open | route_22d |
| hand-off views against sign-off | within 0.1 ns | not run on route_22d (`make views-check`; route_21c within 0.045 ns) | route_21c |

Runs are listed in `runs/runs.rst`.

### Changes since release 1.2

Six faults of the function and its constraints were mended in one new
layout (run route_22d, records in `runs/route_22.rst`), and the documents
were corrected in seven places (the chip's hypothesis count, held frames,
memories through a reset, the select during a reset, the detection
threshold, other registers written while receiving, `spi_cs_n` in scan
shift):

- Receive enable set again while the last hop of a session was processed
  started the new session at once: new samples overwrote taps that the
  finishing polyphase pass still read, `STATUS.IDLE` never rose and the
  busy contexts sent records into the new session. The sequencer now keeps
  a session flag, so the finishing hop completes in the old session, the
  busy flags are cleared after it, and the new session starts as from idle
  (bench run `rx_restart`, 7a2e337).
- Data chips in the band raised every lane's score to 60 to 70% of a
  preamble's peak, so one packet made five to seven arrivals, and the
  granted lane was up to 1.0% away from the packet's compression. Each lane
  now scores a peak estimate of every preamble tone less a band level
  common to all lanes, and the detector grants at a peak of the hop maximum
  over lanes (model tests in `tests/model/test_arrivals.py`, 31a1e6c). The
  change was reviewed before its RTL, and three of the review's faults stay
  open (below).
- The BIST unit and the FIFO write side took the host reset as data
  straight from its asynchronous release, so a clock edge inside the spread
  could leave BIST busy for ever. They now take the level from its 2-flop
  synchronizer (gate-level test `make gate-host-reset`, 7a2e337).
- Assertions on gated unit clocks compared samples from before a reset
  with registers that the reset cleared. Their history now sits in flops
  that the unit reset clears (bench runs `bist_reset` and `det_reset`).
- `adc_bclk`'s pad path had no bound. It is the generated clock's source
  latency, which STA does not time as data, so `make check-adc-window`
  bounds it on the final database and checks the `ADC_SAMPLE_AT` window at
  its new lower end of 6 (97edc22).
- The tree builder is kept from cloning the clock unit's cells, so the host
  test mux is no longer copied and chain 3 keeps its lockup latch (420a0f5).
- The new correlator paths were pipelined where the layout showed them
  short: the band level and each lane's bin drops are registered a cycle
  ahead (bcfe59d), and the lanes take the lower raised byte in the
  multiply cycle (bb083ad). The ECO chooses registers for a later clock on
  the extracted parasitics (2170d91).
- A control mutant that kept the BIST's done flag through a reset survived
  the bench; `bist_reset` now resets in the cycle of done (60b4760).

Known weaknesses:

- The correlator's new score leaves three faults of its review open, each a
  model test that stays in as an expected failure
  (`tests/model/test_arrivals.py`, design review): a weak packet whose
  preamble ends inside a much louder packet's data is never granted, since
  the band level takes the loud data tone as its maximum; one of four
  144-chip packets at +0.5% is granted a lane off with 63 of its chips
  wrong at `DET_THRESHOLD` 2,100, which stands only 5% above the largest
  data hop seen; and at 0% compression with high tones an outer neighbour
  of the nearest lane wins. Eleven cheaper band references and two lane
  choices were measured and none mended them. The drop table is fitted to
  the default prototype.
- The correlator lanes are spread wide in channel 2, and their new paths
  carry long wires: one lane's estimate registers stood 1.3 ns of repeaters
  away from their logic in route_22b, and the multiply select of the lanes
  ran through two such wires in route_22d.
- The host reset's mixed-edge fault shows only at gate level, in
  `make gate-host-reset` (outside CI), which mixes flops only, not clock
  gate latches or memory pins. Port B's read flag of the FIFO memory still
  takes a signal that the host reset clears, on port B's clock.
- `det_reset` in CI checks the detector's done property only. The grant
  property across a reset is checked by `det_reset_peak`, by hand (27 hops).
- The check added to `bist_reset` for the control mutant "BIST done never
  reset" fails that mutant in the project's bench build, but sign-off's
  mutant run of route_22d still counts it a survivor, which is not traced.
  The check rests on a BIST length of 10,623 cycles measured on the present
  RTL. The correlator's `tone_late_valid` mutant changes only 32-chip
  scores, and F1's read flag never reset changes no pin.
- The bench's twelve runs take 37.8 s of sign-off simulation against the
  budget of 40 s.
- Global route's third repair round on the final route made setup worse in
  route_22b and route_22d, through nets it sent round the channels.
- The timing margins are small, and the clock controller's enable from the
  ADC's hop event register (clocked 5.5 ns into its tree, captured at the
  top) is again among the worst paths at global route.
- Both power ratios miss after three attempts (power plan).
- The macro clocks hang behind the memory root gates and arrive too late to
  lead their input registers, so their input hold is met by hold cells.
- `flow/eco.tcl` inserts the later clock's delay cell in two places with
  the same code (functional and bist settings), and `flow/grt.tcl` checks
  the overflow in two places.
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- The timing models' setup, hold and clock-to-output hold at the board
  slews of sign-off's drivers, and their clock latency arcs are not
  derated (integration notes, Timing models).
- Two checks do not fit the bench budget and run outside CI with
  `make bench-long`: the second receive session of `detect` and a 32-chip
  preamble with a 144-chip packet at the real rate. Both pass on 8212c0d
  (`detect_guard` 39 checks in 33.5 s, `long_packet` 26 checks in 779 s).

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
bench's reset probe, the twelve bench runs with the SRAM enable and clock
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
| `make gate-host-reset` | `jrx_core` at gate level, each flop that takes the host reset through logic seeing its fall a cycle apart; every BIST must end (outside CI) |
| `make check-adc-window` (and `-bad`) | the `adc_bclk` pad path and the ADC sample window at `ADC_SAMPLE_AT` 6 on the final database |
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
