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

![routed chip with pad ring, run route_21c](runs/route_21.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. Release 1.2, tagged `v1.2` (doc/release.rst),
is run route_21c (runs/route_21.rst): `make signoff` of commit ef6899e on
eight threads, with the stages up to detailed route taken from run
route_21, a clean `make signoff` of e9667c4 whose inputs to those stages
are the same. Every figure below comes from route_21c unless its row names
another. Sign-off's verdict is

    SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing

Both open items stand in `signoff/pending` as tool items, each with the
project's own check that stands in:

- Routing names the chip's 36 bond-pad pins, 70 um squares on TopMetal2,
  as signal wires above Metal5. No signal wire runs above Metal5, which
  the project's floorplan check holds on the final database.
- Mutants: 23 of 30 caught over all modules against 85% (control logic 16
  of 20, which passes). The command's bench may look only at the chip's
  pins. Three survivors are refused by the project's bench with its SRAM
  enable and clock monitors (`make bench-sram-bad`), one by the BIST fault
  runs (`make bench-bist-fault`), and three change no output pin in the
  runs (verification notes).

Setup and hold are met in every mode and corner. The routed database
meets setup (+0.069 ns) and hold (+0.006 ns) before the ECO, and global
route ends 2 ps short on one endpoint (-0.002 ns, the clock controller's
gate): its last repair round found no violation, and the stage's report,
taken after the antenna diodes, reads -0.002 ns. DRC, LVS, antennas, electrical,
clocks, equivalence, coverage, gate simulation with memory BIST on the
final netlist, crossings, static IR and the bench pass. The project's own
checks on the final netlist pass scan shift, the four-state reset check,
clock gating and the IR maps. The floorplan check fails on the final
database on one chain link: the tree builder cloned the host test clock
mux, and chain 3 passes from a flop on the original mux to one on the clone
without a lockup latch (shift hold there is met at sign-off, +0.051 ns in
every mode). Three targets of the specification are missed and listed:

- standard-cell power with one hydrophone live, 70.8% of full load against
  50%, and with receive disabled, 26.9% against 15%, after three
  attempts (power plan): the clock branches that run whatever the workload
  (ADC root, trunk, master gate cluster, host domain) are too large a share
  of a 1.175 mW full load;
- core utilization, 53.7% of the core less the keep-out against 53%
  (53.00% of the whole core by sign-off), after five attempts (two core
  sizes, shared tie cells, area recovery at global route, and the die at
  the outline goal, 2,847 um, the largest square that the goal allows);
  53% needs about 33,000 um2 less cell area;
- the model test's Doppler discrimination (below).

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,694 cycles (full load) | route_21c |
| bench runs pass on RTL | all, under 40 s | sign-off bench 14 of 14 items | route_21c |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 8 runs (local CI run of e9667c4); eight faulty copies refused by the SRAM and clock monitors (`make bench-sram-bad` on ef6899e) | ef6899e |
| mutants caught, all modules | 85% of 30 | 77% (23 of 30), open (tool item) | route_21c |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_21c |
| coverage, lines and branches | 90% | 99.67% and 98.73% | route_21c |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 16 of 16 items | route_21c |
| memory BIST finds a stuck bit | each memory's fault on that memory alone | 12 of 12 memory ports (both of Q), each cleared by the next BIST (`make bench-bist-fault` on ef6899e) | ef6899e |
| setup, func and bist, slow corner, extracted | 0 ns or better | +0.151 ns | route_21c |
| setup, shift; recovery and removal | 0 ns or better | met (shift setup +1.344 ns) | route_21c |
| hold, func, bist and shift, every corner | 0 ns or better | +0.051 ns (fast corner) | route_21c |
| setup before detailed routing | closed at global route | -0.002 ns at the end of global route, +0.069 ns routed before the ECO | route_21 |
| clock-pin slew, typical | 150 ps | 100.6 ps | route_21c |
| port skew | 1.2 ns host, 1.5 ns SPI | 0.42 ns, 0.016 ns | route_21c |
| slew, capacitance and fanout | Liberty limits | met in every mode and corner | route_21c |
| detailed-route violations | 0 | 0 | route_21c |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | route_21c |
| antenna | no net over the ratio | 0 nets | route_21c |
| clock-domain crossings | every crossing listed | every crossing listed | route_21c |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off 0.614% VDD, 0.402% VSS; own maps 0.429% VDD, 0.322% VSS (`runs/route_21_ir_vdd.png`, `runs/route_21_ir_vss.png`) | route_21c |
| standard-cell power, receive disabled | 15% of full load | 26.9% of 1.175 mW, open after three attempts | route_21c |
| standard-cell power, one hydrophone live | 50% of full load | 70.8%, open after three attempts | route_21c |
| flops behind clock gates | at least 90% | 99.70% (5,673 of 5,690), root gate ahead of every unit's leaf gates | route_21c |
| always-clocked flops | at most 64 | 17 | route_21c |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_21c |
| floorplan and chain check, final database | every item | fails on one chain link without a lockup latch (cloned host test mux), open | route_21c |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_21c |
| core utilization | 53% | 53.7% of the core less the keep-out (53.00% of the whole core by sign-off), open | route_21c |
| die area | at most 8,112,000 um2 | 8,105,409 um2 (2,847 um square) | route_21c |
| placed cells | about 32,000 | 61,202 placed, 70,017 routed, open; the specification now plans about 61,000 and 70,000 | route_21c |
| hand-off views against sign-off | within 0.1 ns | within 0.045 ns (`make views-check`) | route_21c |

Runs are listed in `runs/runs.rst`.

### Changes since release 1.1

Release 1.1 (route_19) met timing only in the two ECO rounds on the
routed database: global route ended at -0.525 ns after its repair and the
routed database at -0.383 ns, both on 17-bit adds that ABC had mapped as
ripples. Five changes followed (runs/grt_21.rst, runs/route_21.rst):

- Synthesis maps the cones of five groups of datapath registers in ABC
  runs of their own, as it did for the polyphase lanes: the split's adds
  and the multiplier's operand select, the magnitudes, the partial
  products and the detector's peak search (e9667c4).
- The tree builder's buffer list holds `sg13g2_buf_4` and `sg13g2_buf_8`,
  so `sg13g2_buf_16` is left to its root and trunk buffers (cts_19b,
  e9667c4).
- The die is 2,847 um, the largest square under the outline goal
  (e9667c4).
- Setup repair at global route never removes a buffer, since rerouting
  the merged nets stopped the router twice (GRT-0228), and repair on the
  final route repeats until setup is met, at most three rounds (e9667c4).
- The ECO repairs setup under the bist settings too, where the scan lockup
  latches of port B's branch are on `clk`, and clocks a flop one delay
  cell later where that leaves its scan input short (dddfb23, ef6899e).

| figure | route_19 (release 1.1) | route_21c (release 1.2) |
|---|---|---|
| global route after repair, setup | -0.525 ns | -0.002 ns |
| routed before the ECO, setup and hold | -0.383 ns, -0.052 ns | +0.069 ns, +0.006 ns |
| cells changed by the two ECO rounds | 79 and 6 | 46 and 1 |
| sign-off setup, func and bist | +0.232 ns | +0.151 ns |
| sign-off hold | +0.057 ns | +0.051 ns |
| utilization, core less keep-out | 54.4% | 53.7% |
| standard-cell power, full load | 1.211 mW | 1.175 mW |
| verdict | SIGNOFF OPEN, 26 passed | SIGNOFF OPEN, 26 passed |

Known weaknesses:

- The tree builder cloned the host test clock mux (`clone_1_u_core.u_clkrst.u_host_mux.u_cell`,
  five register and macro sinks), which the chain check counts as a new
  clock branch without a lockup latch. It is in route_21's tree and not in
  route_19's; the flow does not yet stop the builder from cloning a mux,
  and the clone's tree also runs with receive disabled.
- Timing margins are small (+0.151 ns of setup, +0.051 ns of hold). The
  worst path at global route is the clock controller's gate enable from
  the ADC's hop event register, which is clocked 5.6 ns into the ADC's
  tree and captured at the top of the tree (1.5 ns), through ten gates and
  a long wire. Placing that register in the clock cluster made it worse
  (grt_21f).
- In the bist settings the scan lockup latches of port B's branch reach
  core scan inputs half a cycle after they open. One of them needs the
  ECO's later clock on `hop_total[11]`, and no stage before the ECO times
  the bist settings for setup.
- Setup repair at global route runs without buffer removal, because the
  router stopped on an edge usage of 65535 (GRT-0228) when rerouting the
  nets that a removal merges (grt_21c, grt_21e).
- Global route is congested at the mouths of the gaps between H0 and H1,
  H2 and H3, and B0 and B1, and sends some nets round a channel. The ECO
  makes such nets again, but the cause is still there.
- Global route's repair on its final route runs timing repair only:
  `repair_design` there stayed over 30 minutes in the router's maze
  route, twice, and slew and capacitance are left to the ECO.
  `flow/grt.tcl` checks the overflow in two places with the same code.
- The ECO sees the nets it changes through a wire model, so each round is
  judged only after its route and extraction (route_15c's second round
  estimated -0.742 ns and extracted -2.827 ns).
- Repair buffers are 14,118 of the 70,017 routed cells; 5,104 of them are
  long-wire repeaters sized to `sg13g2_buf_8` (120,000 um2), which with the
  tree's trunk (874 `sg13g2_buf_16`, 40,000 um2) and hold cells (38,000 um2)
  keep utilization above 53%. Downsizing at global route broke slew
  (grt_19a). `sg13g2_buf_8` as the tree's root buffer saved 20,500 um2 at
  global route but missed the controller's enable by 0.378 ns there
  (grt_21d). Mapping the datapath cones apart costs 17,500 um2 at global
  route.
- Both power ratios miss after three attempts on the tree database and
  routed: with receive disabled the host clock domain, the always-clocked
  flops, the trunk and the reset stages' delay cells exceed 15% (power
  plan).
- The macro clocks hang behind the memory root gates and arrive too late
  to lead their input registers, so their input hold is met by hold cells
  (2,357 in route_21c).
- `flow/eco.tcl` inserts the later clock's delay cell in two places with
  the same code (functional and bist settings).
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
