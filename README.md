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

![routed chip with pad ring, run route_19](runs/route_19.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Release 1.1, tagged `v1.1` (doc/release.rst),
is one `make signoff` of commit fc0c246 from a clean checkout on eight
threads, run route_19 (runs/route_19.rst). Every figure below comes from
that run unless its row names another. Sign-off's verdict is

    SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing

and with `--release`, which admits no open item, SIGNOFF FAIL with 27
checks passed (failed: mutants, routing). Both open items stand in
`signoff/pending` as tool items, each with the project's own check that
stands in:

- Routing names the chip's 36 bond-pad pins, 70 um squares on TopMetal2,
  as signal wires above Metal5. No signal wire runs above Metal5, which
  the project's floorplan check holds on the final database.
- Mutants: 23 of 30 caught over all modules against 85% (control logic 16
  of 20, which passes). The command's bench may look only at the chip's
  pins. Three survivors are refused by the project's bench with its SRAM
  enable and clock monitors (`make bench-sram-bad`), one by the BIST fault
  runs (`make bench-bist-fault`), and three change no output pin in the
  runs (verification notes).

Setup and hold are met in every mode and corner, and DRC, LVS, antennas,
electrical, clocks, equivalence, coverage, gate simulation with memory
BIST on the final netlist, crossings, static IR and the bench pass. The
project's own checks on the final netlist pass scan shift, the
four-state reset check, clock gating, the floorplan check and the IR maps.
Three targets of the specification are missed and listed:

- standard-cell power with one hydrophone live, 69.9% of full load against
  50%, and with receive disabled, 24.1% against 15%, after three attempts
  (power plan): the clock branches that run whatever the workload (ADC
  root, trunk, master gate cluster, host domain) are too large a share of
  a 1.21 mW full load;
- core utilization, 54.4% of the core less the keep-out against 53%
  (53.61% of the whole core by sign-off), after four attempts (two core
  sizes, shared tie cells, and area recovery at global route, grt_19a);
  the die is 2,838 um and the outline goal allows 2,848 um, about 53.9%,
  so 53% needs about 60,000 um2 less cell area;
- the model test's Doppler discrimination (below).

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,694 cycles (full load) | route_19 |
| bench runs pass on RTL | all, under 40 s | sign-off bench 14 of 14 items, 23.5 s | route_19 |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 8 runs (local CI run of fc0c246); eight faulty copies refused by the SRAM and clock monitors (`make bench-sram-bad` on fc0c246) | fc0c246 |
| mutants caught, all modules | 85% of 30 | 77% (23 of 30), open (tool item) | route_19 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_19 |
| coverage, lines and branches | 90% | 99.67% and 98.73% | route_19 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_19 |
| memory BIST finds a stuck bit | each memory's fault on that memory alone | 12 of 12 memory ports (both of Q), each cleared by the next BIST (`make bench-bist-fault` on fc0c246) | fc0c246 |
| setup, func and bist, slow corner, extracted | 0 ns or better | +0.232 ns | route_19 |
| setup, shift; recovery and removal | 0 ns or better | met (shift setup +2.021 ns) | route_19 |
| hold, func, bist and shift, every corner | 0 ns or better | +0.057 ns (fast corner) | route_19 |
| clock-pin slew, typical | 150 ps | 101.7 ps | route_19 |
| port skew | 1.2 ns host, 1.5 ns SPI | 0.41 ns, 0.015 ns | route_19 |
| slew, capacitance and fanout | Liberty limits | met in every mode and corner | route_19 |
| detailed-route violations | 0 | 0 | route_19 |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | route_19 |
| antenna | no net over the ratio | 0 nets | route_19 |
| clock-domain crossings | every crossing listed | every crossing listed (483) | route_19 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.629% VDD, 0.439% VSS; own maps 0.420% VDD, 0.343% VSS (`runs/route_19_ir_vdd.png`, `runs/route_19_ir_vss.png`) | route_19 |
| standard-cell power, receive disabled | 15% of full load | 24.1% of 1.21 mW, open after three attempts | route_19 |
| standard-cell power, one hydrophone live | 50% of full load | 69.9%, open after three attempts | route_19 |
| flops behind clock gates | at least 90% | 99.70% (5,673 of 5,690), root gate ahead of every unit's leaf gates | route_19 |
| always-clocked flops | at most 64 | 17 | route_19 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_19 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_19 |
| core utilization | 53% | 54.4% of the core less the keep-out (53.61% of the whole core by sign-off), open | route_19 |
| die area | at most 8,112,000 um2 | 8,054,244 um2 (2,838 um square) | route_19 |
| placed cells | about 32,000 | 59,524 placed, 68,343 routed, open; the specification now plans about 55,000 and 67,000 | route_19 |
| hand-off views against sign-off | within 0.1 ns | within 0.043 ns (`make views-check`) | route_19 |

Route_19's final database is byte for byte that of route_18, which took
its first three stages from another run; a second clean checkout on seven
threads matched route_19 to the first ECO round. Runs are listed in
`runs/runs.rst`.

### Changes since release 1.0

Release 1.0 (route_14, SIGNOFF OPEN with slack open at -0.173 ns on 2
endpoints) was followed by seven changes, each at a cause found in route_14
or the runs after it (runs/route_15.rst to runs/route_18.rst):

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

| figure | route_14 (release 1.0) | route_17 (2349120) | route_19 (release 1.1) |
|---|---|---|---|
| global route after repair, setup | -0.556 ns | -0.397 ns | -0.525 ns |
| routed before the ECO, setup | -2.264 ns on 121 endpoints | -0.912 ns | -0.383 ns |
| after two ECO rounds, setup | -0.305 ns | -1.080 ns | +0.034 ns |
| sign-off setup, func | -0.173 ns on 2 endpoints | -1.009 ns on 1 | +0.232 ns |
| sign-off hold | +0.055 ns | +0.054 ns | +0.057 ns |
| verdict | SIGNOFF OPEN, 25 passed (slack open) | SIGNOFF FAIL, 24 passed | SIGNOFF OPEN, 26 passed |

Known weaknesses:

- Timing is closed with little margin (+0.232 ns of setup, +0.057 ns of
  hold), and by the ECO on the routed database: global route after repair
  ends at -0.525 ns and the routed database at -0.383 ns. The ECO's first
  round leaves hold misses (-0.158 ns) that its second round repairs.
- Global route is congested at the mouths of the gaps between H0 and H1,
  H2 and H3, and B0 and B1, and sends some nets round a channel. The ECO
  makes such nets again (none in route_19), but the cause is still there
  (Metal5 at 68% of its tracks in channel 1 at the gap).
- Global route's repair on its final route runs timing repair only:
  `repair_design` there stayed over 30 minutes in the router's maze
  route, twice, and slew and capacitance are left to the ECO.
  `flow/grt.tcl` checks the overflow in two places with the same code.
- The ECO sees the nets it changes through a wire model, so each round is
  judged only after its route and extraction (route_15c's second round
  estimated -0.742 ns and extracted -2.827 ns).
- Repair buffers are 14,336 of the 68,343 routed cells; 5,215 of them are
  long-wire repeaters sized to `sg13g2_buf_8` (123,000 um2), which with the
  tree (1,809 `sg13g2_buf_16`, 82,000 um2) and hold cells (37,000 um2) keep
  utilization above 53%. Downsizing at global route broke slew (grt_19a);
  a tree without `sg13g2_buf_16` below its roots (cts_19b, routed to
  sign-off in route_20) gives SIGNOFF OPEN with the same two tool items,
  53.8% utilization, +0.139 ns of setup, and power ratios of 70.8% and
  24.8%; it was not landed, since it closes neither miss and moves the
  ratios the wrong way.
- Both power ratios miss after three attempts on the tree database and
  routed: with receive disabled the host clock domain, the always-clocked
  flops, the trunk and the reset stages' delay cells exceed 15% (power
  plan).
- The macro clocks hang behind the memory root gates and arrive too late
  to lead their input registers, so their input hold is met by hold cells
  (2,314 in route_19).
- The correlator lanes discriminate the Doppler hypotheses weakly. In the
  model test the lanes at -0.5% and +0.5% lose to their inner neighbours,
  and at -0.5% the last data chip is decided wrong (expected failures in
  `tests/model/test_model.py`).
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- The timing models' setup, hold and clock-to-output hold at the board
  slews of sign-off's drivers, and their clock latency arcs are not
  derated (integration notes, Timing models).
- Two checks do not fit the bench budget of 40 s and run outside CI with
  `make bench-long`: the second receive session of `detect` (run
  `detect_guard`) and a full 32-chip preamble with a 144-chip packet at the
  real rate (`long_packet`). Both pass at d987ce3 (long_03: `detect_guard`
  39 checks in 26.5 s, `long_packet` 26 checks in 565 s).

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
