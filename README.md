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

![routed chip with pad ring, run route_28](runs/route_28.png)

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the power plan in `doc/power.rst`, the review of the plan
in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the
floorplan, scan and clock tree in `doc/units/floorplan.rst`.

## State

The design is not signed off. The last layout is run route_28, a
`make signoff` of commit e918fd4 on eight threads from an empty build
folder (`runs/route_27.rst`), the RTL of main with the balance-sum lane
choice of the correlator (0c774a5). Its stages up to the skew stage repeat
route_27's (bb02317) to the picosecond; its trim stage removed 305 SRAM
antenna diodes that legalization had carried out of reach of the pins and
gates they serve, which in route_27 had taken ten SRAM outputs over their
capacitance limit. Route_28's sign-off verdict is

    SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

with slack (60 of 60 items: setup +0.246 ns func and bist at the slow
corner, shift +1.013 ns, hold +0.042 ns at the fast corner), electrical
(28 of 28), DRC, LVS, IR, power and its antenna check passed, and mutants
and routing open on their tool rows. The project's own checks on route_28's final netlist, database and
GDS passed scan shift (4 of 4 chains), clock gating (99.73%, 6,256 of
6,273 flops), the floorplan and chain check (utilization 57.2%, within its
band of 48 to 58%), the ADC sample window (margin +11.875 ns) and the kit's
TopMetal rules (0 markers, TM2.bR among them); power fails on both ratios
(70.4% with one hydrophone live, 26.6% with receive disabled), as listed;
the four-state reset check ran, and the IR maps had not reported when this
was written. Figures in the table that route_28 did not give come from the
last layout recorded in full, run route_25 (`runs/route_25.rst`):
`make signoff` of commit 84e49b9, the RTL before the balance sums, whose
stages up to detailed routing are route_24c's (same inputs by their stamps;
route_24c's in turn are route_23b's, a `make signoff` of f46a28a from an
empty build folder). Each row names its run.
Release 1.2 (`v1.2`, route_21c) is the last release.

On route_28's GDS the strict antenna deck (`make check-kit-antenna`) found
one net over the limit, the same as on route_27's (known weaknesses), and
no SRAM net. On route_27's GDS the kit's TopMetal tables with the
recommended rules (`make check-kit-topmetal`) gave 0 markers, TM2.bR among
them; route_27's sign-off verdict was

    SIGNOFF FAIL jrx_chip (not signed off): 25 passed; failed: electrical; open: mutants, routing

with the ten SRAM outputs over their capacitance limit (B0's A_DOUT[47]
129.5 fF against 64).

Route_25's verdict on its final database was

    SIGNOFF FAIL jrx_chip (not signed off): 25 passed; failed: slack; open: mutants, routing

where slack failed only because its pending row named no miss: setup is
met. With that row removed, as committed, a run of `--only slack` on the
same database passed 60 of 60 items (setup +0.181 ns func and bist at the
slow corner, hold +0.049 ns at the fast corner), so the verdict with the
committed rows is open on the two tool items below. The full run was not
repeated.

- In route_28 setup is met in every mode: +0.246 ns func and bist (slow),
  shift +1.013 ns, hold +0.042 ns (fast). The skew stage gave two
  registers of correlator group 0, lane 2, a delay cell on their clock pins,
  which took own-extraction setup from -0.063 to +0.097 ns, and the trim
  stage ended at +0.116 ns.

The tool items stand in `signoff/pending`, each with the project's own
check that stands in, and were tried again in route_28:

- Routing names the chip's 36 bond-pad pins, 70 um squares on TopMetal2,
  as signal wires above Metal5. No signal wire runs above Metal5, which
  the project's floorplan check holds on the final database.
- Mutants: 24 of 30 caught over all modules against 85% (control logic
  16 of 20, which passes), in route_28 and route_25. The command's bench may look only at the chip's pins. On
  main, three survivors are refused by the project's bench with its SRAM
  enable and clock monitors (`make bench-sram-bad`), one by the BIST fault
  runs (`make bench-bist-fault`), the demodulator's `acc_live` never reset
  changes no output pin in the runs (verification notes), and two cannot
  change any output: bit 2 of the demodulator's `tau_up` stuck at 1 in its
  compare with 32,767, and the detector's held lane loaded in every cycle
  (`signoff/pending` gives the reasons).

In route_25 the project's own checks on the final netlist and database passed scan shift
(4 of 4 chains), the four-state reset check, clock gating (99.75%, 17
always-clocked flops), the ADC sample window (margin +12.239 ns) and the IR
maps (0.433% VDD, 0.317% VSS), and the floorplan and chain check failed on
utilization alone (59.0% against its band of 48 to 58%; chains 1,703,
1,703, 1,703 and 1,702 flops). Route_28's own checks had not reported when
this was written. Targets of the specification missed and listed:

- standard-cell power with one hydrophone live, 69.9% of full load
  against 50%, and with receive disabled, 25.4% against 15%, after
  three attempts (power plan): the clock branches that run whatever the
  workload (ADC root, trunk, master gate cluster, host domain) are too
  large a share of a 1.236 mW full load;
- core utilization, 59.0% of the core less the keep-out against 53%, with
  the die at the outline goal (2,847 um); the lane choice added about
  6,400 logic cells, 1,000 registers and 1,750 hold cells;
- the placed cell count, 68,950 placed and 81,898 routed (route_28), against about
  32,000 planned.

| target | limit | measured | run |
|---|---|---|---|
| hop processing, last sample to detection | 60,000 cycles | 19,695 cycles (full load) | route_28 |
| bench runs pass on RTL | all, under 40 s | sign-off bench 18 of 18 items, 12 runs | route_25 |
| no SRAM enabled in a cycle that does not access it, none while idle | shown in simulation | 0 violations on 12 macro ports in 12 runs (`make bench-local` on f46a28a); eight faulty copies refused by the SRAM and clock monitors (`make bench-sram-bad` on 8212c0d) | f46a28a |
| mutants caught, all modules | 85% of 30 | 80% (24 of 30), open (tool item) | route_25 |
| mutants caught, control logic | 70% of 20 | 80% (16 of 20) | route_25 |
| coverage, lines and branches | 90% | 99.60% and 98.38% | route_25 |
| gate simulation, synthesized and final netlists | every run passes, memory BIST on the final netlist | 24 of 24 items | route_25 |
| memory BIST finds a stuck bit | each memory's fault on that memory alone | 12 of 12 memory ports (both of Q), each cleared by the next BIST (`make bench-bist-fault` on 21500c0) | 21500c0 |
| setup, func and bist, slow corner, extracted | 0 ns or better | +0.246 ns | route_28 |
| setup, shift; recovery and removal | 0 ns or better | met (shift setup +1.013 ns) | route_28 |
| hold, func, bist and shift, every corner | 0 ns or better | +0.042 ns (fast corner) | route_28 |
| setup before detailed routing | closed at global route | -0.401 ns after the tree, -2.054 ns at the end of global route, -2.798 ns routed before the ECO (own extraction) | route_28 |
| clock-pin slew, port skew | 150 ps typical; 1.2 ns host, 1.5 ns SPI | met (sign-off clocks, 18 of 18 items) | route_25 |
| slew, capacitance and fanout | Liberty limits | met (sign-off electrical, 28 of 28 items) | route_28 |
| detailed-route violations | 0 | 0 | route_28 |
| DRC (kit deck with density and extra rules), LVS | clean | pass, pass | route_28 |
| antenna | no net over the ratio | sign-off 0 nets; strict deck on the GDS (`make check-kit-antenna`), 1 net at 200.58, open | route_28 |
| kit's TopMetal rules with the recommended ones, TM2.bR among them | no marker | 0 markers (`make check-kit-topmetal`) | route_27 |
| clock-domain crossings | every crossing listed | every crossing listed | route_25 |
| ADC sample window at `ADC_SAMPLE_AT` 6, `adc_bclk` pad path | window met, 8 ns | margin +12.239 ns at the window; `adc_bclk` pad path 3.287 ns under its bound (`make check-adc-window`) | route_25 |
| static IR drop at full load, from the core pads | 1.6% (2% at 1.25 times) | sign-off pass (0.641% VDD, 0.421% VSS); own maps 0.433% VDD, 0.317% VSS (`runs/route_25_ir_vdd.png`, `runs/route_25_ir_vss.png`) | route_25 |
| standard-cell power, receive disabled | 15% of full load | 25.4% of 1.236 mW, open after three attempts | route_25 |
| standard-cell power, one hydrophone live | 50% of full load | 69.9%, open after three attempts | route_25 |
| flops behind clock gates | at least 90% | 99.75% (6,794 of 6,811), root gate ahead of every unit's leaf gates | route_25 |
| always-clocked flops | at most 64 | 17 | route_25 |
| scan chains shift on the final netlist | 4 chains | 4 of 4 | route_25 |
| floorplan and chain check, final database | every item | fails on utilization (59.0%); chains 1,703, 1,703, 1,703 and 1,702 flops, 3 lockup latches | route_25 |
| no control output unknown after reset | none | none (four-state Icarus, final netlist) | route_25 |
| core utilization | 53% | 59.0% of the core less the keep-out, open | route_25 |
| die area | at most 8,112,000 um2 | 8,105,410 um2 (2,847 um square) | route_28 |
| placed cells | about 32,000 | 68,950 placed and 81,898 routed, open | route_28 |
| hand-off views against sign-off | within 0.1 ns | model minus sign-off -0.032 to +0.056 ns in setup, at most +0.050 ns in hold (`make views-check`, 0 failed) | route_24c |

Runs are listed in `runs/runs.rst`.

### Changes since release 1.2

Six faults of the function and its constraints were mended in the layout
of run route_22d (records in `runs/route_22.rst`), the documents were
corrected in seven places (the chip's hypothesis count, held frames,
memories through a reset, the select during a reset, the detection
threshold, other registers written while receiving, `spi_cs_n` in scan
shift), the correlator's lane choice was changed and laid out in run
route_23c (`runs/route_23.rst`), and the ECO was changed in route_24c and
route_25:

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
- With data tone pairs high in the band the granted lane was up to 0.3%
  from the packet, at 0% compression and at 16 and 32 preamble chips, and
  the demodulator then decided chips wrong: the drop table of a steady tone
  is steeper than a chip's response, and floored positions sat half an
  eighth low. Bin positions and the correlator's frame phases are now
  rounded, each lane keeps a lane sum with a shallower table beside its
  score, and an arrival takes the lane of the largest lane sums over the
  peak hop and its neighbours, while the score and the detection rule stay
  (model tests in `tests/model/test_arrivals.py`, 520ab25 to f46a28a). The
  change was reviewed, and the review's faults are mended or listed below.
- Route_23c's setup miss in polyphase lane 1 and its slew on five pins were
  nets that repair cannot buffer on their extracted wires. Each ECO round
  now buffers the small driver of a routed net over 400 um on a failing
  path, a pin left over its slew limit and a driver left over the fanout
  limit, a fourth round runs, and the final stage takes the best round
  (714e9e3, 32c2c9c; laid out in route_24c, `runs/route_24.rst`).
- Route_24c still missed setup by 0.272 ns on 28 registers clocked up to
  0.4 ns before the registers that feed them, which the repair rounds
  mended on estimates and lost again once routed. A last ECO stage gives
  each such register one or two delay cells on its clock pin, sized to the
  shortfall within hold at both corners (84e49b9; route_25,
  `runs/route_25.rst`).
- With data tone pairs high in the band the lane sums of the lanes from 0%
  up still stood within a fraction of a percent of each other, and the
  lowest won: a +0.44% packet took the +0.1% lane of six with 8 of 16 chips
  wrong, and a preamble whose first chips lie one bin apart the lane near
  0%. Each lane now keeps a signed balance sum in place of the lane sum,
  the upper less the lower bin of each preamble tone less the balance
  expected at the lane's position, and an arrival takes the lane where the
  peak hop's balance sums fall through zero nearest its strongest score
  (model tests in `tests/model/test_arrivals.py`). The change was reviewed
  before its RTL; the review's three serious faults are mended by the
  choice among the falls and one minor fault is listed below. Laid out in
  route_27 and route_28.
- The SRAM abstracts carry no metal or gates from inside the macro, so
  `check_antennas` passed SRAM nets that break the antenna rule in the GDS
  (a history SRAM's BIST address pins at ratios of 221 to 252 against 200),
  and the core ring's TopMetal2 lines, 3 um apart, broke the kit's
  recommended TM2.bR. The global-route stage and each ECO round place a
  diode in front of every SRAM input and beside every gate that an SRAM
  drives, and the ring lines are 5 um apart (bb02317). The trim stage
  removes such diodes that legalization carried out of reach of what they
  serve (e918fd4). `make check-kit-antenna` (the kit's deck made strict)
  and `make check-kit-topmetal` run on the final GDS in `make signoff`.

Known weaknesses:

- antenna: the strict antenna deck on route_28's GDS, as on route_27's,
  found one net over the limit, a branch of the scan enable (net13246, the SCE pin of the FFT data
  gate `u_core.u_fft.u_data_gate.u_cell` at (2083.8, 1188)), cumulative
  ratio 200.58 on Metal4 to TopMetal2 against 200, with no diode.
  `check_antennas` passes it (198 of 200 on Metal4, each layer alone), and
  `repair_antennas` on a routed database inserted no diode even at a 50%
  margin, so the flow does not yet repair a net that only the strict deck
  counts over the limit. No SRAM net breaks the rule there.

- A weak packet whose preamble ends inside a much louder packet's data is
  never granted (model tests `test_weak_preamble_inside_louder_data` and
  `test_weak_preamble_in_data_from_hop_sixteen`, expected failures). The
  loud packet's chips start with phase steps that spread its power over the
  band, and the weak preamble stands no higher than that spread; none of
  the references, contrasts and detector rules measured on the model,
  per-bin references two chips away, a clipped second score and leaving
  out the granted contexts' tones among them, separates the weak
  preamble's peak from the data hops on fresh seeds (design review). The
  two best rules granted the weak packet in 73 of 80 and 87 of 100 runs,
  but both made grants in single packets' data, which the present rule
  does not.
- A preamble that holds a tone over successive chips is granted a lane
  about 0.2% below the packet, and a data chip can then be decided wrong:
  preamble tones 8, 27, 27, 10, 10, 10, 8, 26 at +0.336%, with the data
  pairs in band bins 100 to 125, take the +0.1% lane of six (or lane 7 of
  12), and chip 14 of 16 reads m0 130 against m1 135 for a 0 bit. The
  balance expected at each lane is that of a tone one chip long, and a held
  tone falls off its bin more steeply, so the clipped residuals pull the
  balance sums below zero early.
- On 12 lanes, preambles of low tones or of one repeated tone at -0.3% and
  +0.17% are granted two or three lanes from the nearest, with every chip
  right, since two or three lanes share the same eighths there (design
  review). Preambles of repeated adjacent tones, such as (60, 61) four
  times, can give a first data frame several frames off or two grants,
  with either lane rule, and a two-tone edge preamble gave one false grant
  at the threshold. The drop and balance tables are fitted to the default
  prototype.
- The correlator lanes are spread wide in channel 2, and their paths carry
  long wires: the multiply select of the lanes was the worst path at global
  route in route_22d and again (with the lane sums beside it) before
  repair in route_23b.
- The lane choice costs about 6,400 logic cells, 1,000 registers and 1,750
  hold cells, which took utilization from 54.7% to 58.9%.
- The host reset's mixed-edge fault shows only at gate level, in
  `make gate-host-reset` (outside CI), which mixes flops only, not clock
  gate latches or memory pins. Port B's read flag of the FIFO memory still
  takes a signal that the host reset clears, on port B's clock.
- `det_reset` in CI checks the detector's done property only. The grant
  property across a reset is checked by `det_reset_peak`, by hand (27 hops).
- The check added to `bist_reset` for the control mutant "BIST done never
  reset" fails that mutant in the project's bench build, but sign-off's
  mutant run of route_24c still counts it a survivor, which is not traced.
  The check rests on a BIST length of 10,623 cycles measured on the present
  RTL. The correlator's `tone_late_valid` mutant changes only 32-chip
  scores, and F1's read flag never reset changes no pin.
- The bench's twelve runs took 28.3 s of sign-off simulation in route_24c
  and 37.8 s in route_22d, against the budget of 40 s.
- Global route's repair rounds on the final route make setup worse through
  nets they send round the channels: in route_23b the second round found
  -5.124 ns and 316 core pins over a slew or capacitance limit after the
  first round's buffers were routed, and global route ended at -7.981 ns.
  Timing is closed only by the ECO rounds, not before detailed routing, and
  a round can lose slack too (route_24b's third round: -0.404 to -0.779 ns,
  when the router sent 1 to 2 um nets of new buffers 490 to 650 um round
  the correlator lanes), so the final stage takes the best round.
- Polyphase lane 1's adder stays spread over 900 um of channel 1. Three
  placements that gathered each lane's loop (place_24a to place_24c)
  overflowed in global route, in channel 1 or, with the lanes in channel 2,
  round its south edge after repair.
- A second generator of the long-packet case,
  with draws of its own, gave one extra grant for a -0.5% packet, which the
  model scenario's seeds 3 to 10 do not reproduce.
- The timing margins are small, and the clock controller's enable from the
  ADC's hop event register (clocked 5.5 ns into its tree, captured at the
  top) was among the worst paths at global route in route_22d.
- Both power ratios miss after three attempts (power plan).
- The macro clocks hang behind the memory root gates and arrive too late to
  lead their input registers, so their input hold is met by hold cells.
- `flow/eco.tcl` inserts the later clock's delay cell in two places with
  the same code (functional and bist settings), and `flow/grt.tcl` checks
  the overflow in two places. `flow/diode_trim.tcl` repeats the ECO's
  antenna repair and extraction code and the target search of
  `flow/macro_diodes.tcl`.
- The host read side's clock request is an OR of core registers into a
  synchronizer (listed crossing, scheme other).
- The timing models' setup, hold and clock-to-output hold at the board
  slews of sign-off's drivers, and their clock latency arcs are not
  derated (integration notes, Timing models).
- Two checks do not fit the bench budget and run outside CI with
  `make bench-long`: the second receive session of `detect` and a 32-chip
  preamble with a 144-chip packet at the real rate. Both pass on a37d145
  (`detect_guard` 39 checks in 22.0 s, `long_packet` 26 checks in 582 s).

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
and the chain check, each also on a deliberately broken copy, and the two
kit-rule checks on a small GDS with one fault of each.

## Make targets

| target | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make bench-local` | builds the bench with faster C++ optimization and runs every run |
| `make bench-long`, `make bench-long-bad` | the runs outside CI (`detect` with its guard session; 32-chip preamble and 144-chip packet at `ADC_DIV` 60), and the long run with one expected word corrupted, which must fail |
| `make bench-reset-probe` | the bench with its outputs forced around the first reset: it must ignore them before and catch a strobe held over the release |
| `make function`, `make mutants` | sign-off lock, design and bench checks, and the mutation check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route` | flow stages, each with its database under `build/jrx_chip/` |
| `make eco`, `make eco2`, `make eco3`, `make eco4` | timing ECO on the routed database (slew, setup and hold on extracted parasitics, buffers on long wires of failing paths and on pins left over a slew or fanout limit), and three more rounds, each on the routed and extracted database of the round before |
| `make skew` | from the round, from the second on, with the best setup slack on its own extraction, one or two delay cells on the clock pin of each register still short of setup, within hold at both corners |
| `make trim` | on the skew database, removes SRAM diodes that legalization left out of reach of every pin and gate they serve, places new ones for pins and gates left without a diode, repairs any net that then breaks an antenna limit, routes the changed nets and extracts again; `make final` takes its database |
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
| `make check-kit-antenna`, `check-kit-topmetal` (and `check-kit-rules-bad`) | the kit's antenna deck made strict (a diode or driver counts only on the layers that join it to the gate) and its TopMetal tables with the recommended rules, on the final GDS; neither is in sign-off |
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
