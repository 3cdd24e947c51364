Design review
=============

The plan was reviewed before design work by readers who had no part in it.
They worked concrete cases through it and reported the faults they could
show. A second reading added six cases, and our own energy estimate added
one. Every row gives the failing case, its severity, the fix, and the test or
run that covers it, with its state at the commit named in the README.

States: *covered* means the named test or run exists and passes; *open* means
it is not run yet or fails, with the reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - Lanes that read whole frames at ±0.5% read the same frames, so all
       hypotheses score alike and the demodulator drifts by 1.76 frames over
       176 chips.
     - serious
     - Every lane interpolates between adjacent frames and bins at its own
       compression; every context tracks chip timing (early-late) with its
       fraction in X.
     - bench run `detect` (packets at -0.5%, 0 and +0.5%, records equal to
       the model's); unit tests of the lanes and the demodulator against the
       model; model test of three compressions.
     - covered at -0.5% and +0.5% (the outer lanes win and every chip is
       right); open at 0% with high tones, where an outer neighbour of the
       nearest lane is granted (review of the correlator score below)
   * - Raising `spi_cs_n` cleared the SPI crossing before the core loaded
       it, which faked a write to address 0.
     - serious
     - CS clears only the bit counter and shift register; held word, toggle
       and read path are reset by the core reset only; minimum CS hold given.
     - bench run `spi` (one- and two-word frames with CS raised at 25 ns,
       frame started right after, no spurious write).
     - covered (bench_01)
   * - BIST of Q's read port could not be captured or timed, and switching
       its clock while the host read gave a runt edge.
     - serious
     - Glitch-free mux selects `clk` during BIST for `B_CLK`, `B_BIST_CLK`
       and the output register; handshake stops the read side first; both
       pointers reset after BIST.
     - bench run `bist` (BIST while the host reads, then traffic); `bist`
       mode timing of port B.
     - bench covered (bench_01); `bist` mode timed in sign-off: route_04
       missed hold by 0.956 ns at the port B BIST read enable of Q; with a
       hold pass in bist settings and the ECO, `bist` setup and hold are met
       at every corner (route_05e); in route_21 `bist` setup missed by
       0.301 ns from a scan lockup latch of port B's branch, which the bist
       settings put on `clk`, to a core scan input, since the ECO repaired
       setup in the functional settings only; the ECO now repairs it in the
       bist settings too (ef6899e), and in release 1.2 (route_21c) `bist`
       setup and hold are met at every corner (+0.151 ns slow, +0.051 ns
       fast), port B included, covered
   * - Stale SRAM contents after reset, enable or BIST drove detections.
     - serious
     - History-valid and frame-valid counts hold detection off; busy flags
       are reset flops.
     - gate simulation from random and all-ones starts; bench check of the
       first possible detection hop.
     - first detection hop covered in `detect` (bench_01); gate simulation
       failed every run in route_02, since the demodulator read frames not
       written since the clear (also seen by `bist_stop`); fixed in the RTL
       at fbe653d; with the bench judging outputs only after the first
       reset, the synthesized and final netlists pass every run from three
       random starts and all ones (gates_04 on route_04, and the sign-offs of
       route_05e, route_14, route_19 and route_21c), covered
   * - The one-hydrophone workload ran at full-load power.
     - serious
     - A hydrophone that is not live is skipped with its gates off.
     - power script on the one-hydrophone workload; bench check that its hop
       takes one FFT pass.
     - one FFT pass a live hydrophone checked in `detect` (7,253 cycles
       with one against 19,637 with four, verif2_1); power script on the
       routed netlist of release 1.2: 70.8% of full load against 50%
       (route_21c; 69.9% in route_19 and route_14, 97.4% in route_05e), open
       after three attempts, because
       the clock branches that run whatever the live count take too large a
       share
   * - The idle target failed under the 90% gating rule alone.
     - serious
     - Few always-clocked flops, ADC gated with receive enable, per-phase
       energy estimate.
     - clock-gating script; power script on the receive-disabled workload.
     - gating script: 99.70% behind gates, 17 always-clocked (route_21c,
       route_19 and route_14; 99.14% and 49 in route_05e); receive disabled
       at 26.9% of full load against 15% (route_21c; 24.1% in route_19,
       25.5% in route_14, 45.3% in route_05e), open after three attempts
   * - Channel 2 was overfilled between macros that block Metal1 to Metal4.
     - serious
     - Channel 2 about 500 um, sized for 12 lanes; 560 um on the 2,109 um
       core from route_07 on.
     - placement density and congestion maps at the first placement.
     - covered: overflow 0 from floor_04 on, and the chip routed with 0
       violations (route_02); overflow 0 at the placement of route_07
       (place_07)
   * - SRAM input hold of about 1 ns at the slow corner on about 2,600 pins.
     - serious
     - SRAM clock pins about 0.8 ns early; masks tied high where whole
       words are written; shared BIST data nets.
     - hold at slow and fast after the clock tree, with the hold-cell count.
     - macro clocks 0.8 ns ahead of their address registers (runs cts_01,
       route_02); 1,833 hold cells after the tree, 125 of them for shift
       (tree_05), 1,209 with the read registers timed to their latest
       consumer (route_05); after the ECO on the routed database, func hold
       is met at slow, typical and fast (+0.123, +0.110, +0.046 ns,
       route_05e); shift hold still misses by 0.535 ns on two endpoints away
       from the memories; on the 2,109 um core (route_07) func hold missed
       again, by 0.444 ns at the slow corner, worst at the data pins of H3;
       in release 1.2 (route_21c) hold is met in every mode and corner
       (+0.051 ns at fast), with 2,357 hold cells (route_19: +0.057 ns with
       2,314), covered
   * - Four 8-bit logs summed to 10 bits.
     - minor
     - The frame holds the mean of the contributing hydrophones.
     - power unit test against the model.
     - covered (unit bench)
   * - Two polyphase lanes wrote one F memory in the same cycle.
     - minor
     - Lanes 1 and 3 write one cycle later.
     - polyphase unit test.
     - covered (unit bench)
   * - Oldest-first held under one branch convention only.
     - minor
     - Branch p sums x[n - p - 512m]; an assertion that no tap is read after
       it is overwritten, at the minimum divider.
     - assertion in the polyphase RTL, active in every bench run at divider
       12.
     - covered (unit bench fires it on a too-fast writer; bench_01 passes
       with it)
   * - Mid-bit ADC sampling failed at a divider of 6.
     - minor
     - Sampling count register, minimum divider 12 from a 25 ns round trip,
       bench ADC model with that delay.
     - ADC unit test at dividers 60 and 12; every bench run.
     - covered (unit bench, bench_01)
   * - `det_strobe` merged grants.
     - minor
     - At most one grant a hop; fixed 16-cycle pulse.
     - detector unit test.
     - covered (unit bench, and the width check of every bench run)
   * - Peak to context state took 10 cycles against a bound of 4.
     - minor
     - Four-stage detect and allocate pipeline.
     - assertion in the detector RTL.
     - covered (unit bench)
   * - `pwr` undersized and hold cells left out of the cell estimate.
     - minor
     - Split shares the FFT's multiplier; hold and repair cells counted
       apart.
     - synthesis and placement cell counts in the runs table.
     - covered (synth_01, place_01)
   * - IR drop on hop-averaged power hid the busy phases.
     - minor
     - The sign-off power window is the busiest phase of the full-load run.
     - IR maps at that window.
     - open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - The demodulator read fixed tone bins, so at +0.5% a tone in bin 120
       of adjacent tones lands nearer 121 and the metrics favour the wrong
       symbol.
     - serious
     - The context keeps its hypothesis and interpolates every tone at that
       compression, with the correlator's definition; bins outside the band
       read 0.
     - demodulator unit test against the model with Doppler; bench run
       `detect`.
     - fixed in the demodulator and covered; the grant itself still takes an
       inner lane (first table)
   * - A hydrophone made live during reception fed unwritten history into
       the mean for seven hops.
     - serious
     - Live-mask changes at hop events; a history-valid count per
       hydrophone, cleared when it becomes live; it stays out of the mean
       until 2,048 new samples are written.
     - bench run `detect` (hydrophones 1, 2 and 3 made live at hops 15, 16
       and 17 over stale history).
     - covered (verif2_1)
   * - No rule for a full output FIFO.
     - serious
     - The demodulator never waits; a record that does not fit whole is
       dropped and counted in `DROP_COUNT`; gaps in chip indices show it.
     - bench run `detect` (host away, eight contexts, whole records
       dropped and counted).
     - covered (verif2_1)
   * - SPI memory access or BIST could start while the last hop was still
       processed.
     - serious
     - Receive disable finishes the hop, demodulation included, then sets
       `STATUS.IDLE`; memory access and BIST start only while idle, else
       refused with `ACCESS_ERROR`.
     - bench run `disable`.
     - covered (bench_01)
   * - Busy contexts survived receive disable and BIST.
     - serious
     - Busy flags cleared at disable and BIST; `CTX_BUSY` sets them while
       idle and they are kept through enable.
     - bench runs `disable` and `bist`; `full_load` seeds contexts this way.
     - covered (bench_01); the bench found that a disable between hops left
       the flags set, fixed in the core
   * - BIST hung with `host_clk` stopped or the host port in reset.
     - serious
     - Host reset counts as stopped; mux control independent of
       `host_rst_n`; a 64-cycle watchdog forces the switch with port B
       disabled.
     - bench runs `bist_nohost` and `bist_stop`.
     - BIST finishes in both (`bist_nohost` in verif2_1); after traffic
       `bist_stop` finds the read pointer kept through BIST, open

Energy estimate
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - With the planned 64 always-clocked flops, the receive-disabled
       workload is near 40% of full load by our estimate (power plan).
     - serious
     - A master gate ahead of the root-gate cluster and about 16 flop loads
       on free-running clocks; the estimate is then 16%, still without
       margin.
     - clock-gating script (always-clocked count); power script on the
       receive-disabled workload.
     - open

Review of the clock structure for the power targets
---------------------------------------------------

The master gate, the memory root gates and the activity-gated sequencer, ADC
receivers and FIFO write side were read by a reviewer who had no part in
them, with only the requirements, the specification and the change. The
reviewer worked receive enable and disable, SPI memory access, BIST start
and stop with the port B handover, a stopped host clock, host reset alone,
core reset with the gates closed and shift mode through the RTL and the
bench, with a monitor bound into the core that checks every root gate passes
an edge whenever its unit needs one. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - The host reset asserts at any time, and its edge request for the FIFO
       write side's clock reached the master enable register, the
       controller gate's enable and a root-gate enable register without a
       synchronizer. A metastable controller gate could clock all sixteen
       enable registers with a runt edge.
     - minor
     - The request compares the write side's copy with the host reset level
       taken through a 2-flop synchronizer on the ungated clock.
     - bench runs `resets` and `bist` (host reset alone in mid-traffic) and
       the clock-activity monitor, which found the synchronizer's clock left
       unconnected at first (fixed in commit 3ea9c8a). Sign-off's crossings
       check sees the host reset end at the reset stages on `clk` and finds
       no further crossing, so it needs no entry of its own (route_09).
     - covered
   * - A stop request held after BIST for a stopped host clock kept the five
       memory root gates and the register file clocked on every cycle, for
       as long as the host clock stayed stopped (3,016 of 3,016 cycles in
       the reviewer's count on `bist_stop`).
     - minor
     - Memory and register-file requests take the self test without the
       held stop request; the BIST unit and the FIFO keep it.
     - bench run `bist_stop`; the power script on the three workloads.
     - bench covered; no power run shows this case
   * - The SPI turnaround table still gave 8 cycles worst case; with the
       cluster stopped it is 10 cycles (84.8 ns), inside the 35-cycle budget.
     - minor
     - Unit notes of the SPI slave and register file corrected.
     - bench run `spi` (reads while idle).
     - covered

Review of the correlator score and detector rule
------------------------------------------------

Two faults of the receiver changed the correlator score and the detector.
Data chips in the band raised every lane's score to 60 to 70% of a
preamble's peak, so one packet made five to seven arrivals. Bilinear
interpolation of log power scores highest at a bin centre, so the granted
lane was up to 1.0% away from the packet's compression, and the detector
compared lanes within one hop only, so a wrong lane's peak one hop early was
granted first. The change takes each preamble tone as a peak estimate from
its two bins, subtracts a band level common to all lanes, and detects a peak
of the hop maximum over lanes. A reviewer who had no part in it was given the
requirements, the specification and the change, and worked overlapping
packets, long packets, the three compressions, other prototypes and the
arithmetic through the reference model. We then measured eleven band
references and two lane choices against the findings (specification,
Correlator).

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - One packet with 16 data chips in the band (ADC_DIV 12, noise 150 to
       350 peak, tones 2,500 to 5,000): 5 to 7 grants.
     - serious
     - Peak estimate less the band level, hop-maximum detector.
     - model test `test_data_chips_make_no_arrival` (HYPOTHESIS_COUNT 6
       and 12, three seeds)
     - covered
   * - A packet at -0.4%: granted on lane 3 of 0..5; packets at +-0.5%
       with tones at band bins 100 to 125: lanes 0.4 to 1.0% away, 3 to 7
       of 8 chips wrong.
     - serious
     - As above.
     - model tests `test_lane_at_minus_four_tenths` and
       `test_own_lane_and_chips_at_half_percent`
     - covered
   * - A packet of amplitude 2,500 whose preamble lies in the data of a
       packet of 15,000: never granted, since the band maximum is the loud
       packet's data tone.
     - serious
     - None found. Each chip of the loud packet starts with a phase step,
       which spreads its power over the whole search band in most frames,
       40 to 80 eighths below its tone. The weak packet is 41 eighths
       below the loud one, so its preamble tones are no higher than the
       spread and the near skirts of the loud tones that chance matches in
       the data hops read. We measured on the model, against these packets
       and single packets with data in the band: band references (mean,
       mean and maximum, the 2nd to 12th largest byte, local means over 14
       to 30 bins, the larger of the bytes two to four bins away, the rank
       of the tone among the bytes), contrasts clipped per half-chip, a
       penalty only for tones far below the maximum, the smallest to third
       smallest half-chip contrast, the spread of the half-chip contrasts,
       the frame maximum capped at the lane's own mean level, and the rise
       of `G` over two to eight hops. In each, the weak preamble's peak and
       the largest hop of the two packets' data came within a few percent
       of each other, or the data of single packets rose above the weak
       preamble, so no threshold grants the one and rejects the other.
       Even with the loud packet's tone pairs (one bin either side) left
       out of the band maximum and of the lane sum at each frame, taken
       from the packet's true chip times, the weak preamble's peak stayed
       at 10,800 to 32,000 against 33,600, since the spread lifts the
       band mean. The weak preamble lifts its own bins by a median of 27
       eighths over the same bins with the loud packet alone, and the
       spread varies by 19 to 26 eighths from frame to frame. References
       taken from the tone's own bin two or three chips away, clipped
       half-chip contrasts with the threshold applied to a second score
       (the peak test kept on `S_d`), and leaving out the tone pairs of
       the contexts already granted were measured as well. The best of
       them granted the weak packet in 13 to 14 of the 16 runs of the
       model test, but on a set of seeds that no setting was chosen on
       it still failed 22 to 24 of 170 runs (weak packets missed, extra
       grants in long packets' data), so it was not adopted. It would
       also need about 100 more flops a lane. Two further rules were
       measured later, each on 180 runs of seeds that chose no setting.
       A score of three clipped contrasts per half-chip (against the
       bytes one bin outside the tone's two bins, the quieter of the two
       sides two to four bins out, and the band mean) granted the weak
       packet in 73 of 80 two-packet runs, but the loud packet's data
       made a third grant in 5 of them and one 144-chip packet alone made
       an extra grant, with a lone preamble peaking at only 41,000 to
       44,000; each lane would read eight bytes a frame in place of two.
       Leaving out the tone pairs of busy contexts (one bin either side,
       at the chip times the context holds) and referring the rest to
       the mean of their 16-bin block granted it in 87 of 100, with 3
       extra grants in single packets' data from a chip's tone in the
       frames after the chip, for about 800 flops and a mask builder.
       Neither was adopted, since both make grants in a single packet's
       data that the present rule does not make.
     - model tests `test_weak_preamble_inside_louder_data` and
       `test_weak_preamble_in_data_from_hop_sixteen`
     - open: fails 3 of 3 and 16 of 16 (expected failures)
   * - A packet of 144 data chips at +-0.5% with DET_THRESHOLD 1,250: 6
       false grants at each hypothesis count from its own data.
     - serious
     - DET_THRESHOLD of about 2,100 for 8 chips, scaled with the preamble
       length (interface, Registers). The margin is thin: for 8 chips the
       largest data hop seen was 32,000 and the weakest preamble peak 38,144
       against a threshold of 33,600.
     - model test `test_long_packet_makes_one_grant`
     - covered since the lane choice below: its one miss (a +0.5% packet
       granted on lane 1, 63 of 144 chips wrong) was a lane fault. A
       second generator of the same case, with draws of its own, gave one
       extra grant for a -0.5% packet at 6 and 12 lanes; the model
       scenario's seeds 3 to 10 give one grant each (open, not reduced to
       a model test)
   * - 0% compression with tones at band bins 100 to 125: lane 1 of 0..5 in
       4 of 6 seeds, 1 to 4 of 8 chips wrong.
     - serious
     - The lane is chosen apart from the score (below).
     - model tests `test_nearest_lane_without_compression` and
       `test_nearest_lane_from_hop_twenty`
     - covered
   * - All-zero frames give lane scores of up to 9,216, since the drop table
       is added to bins that read 0, while the text said they read 0.
     - minor
     - The specification states that a bin that reads 0 still takes its
       table entry, as the model and RTL do.
     - unit test of the correlator with zero frames
     - covered

Review of the lane choice
-------------------------

With data tone pairs high in the band, the lane of the largest score was up
to 0.3% from the packet at 0% compression, and the demodulator then read
the pairs half a bin off. The drop table of a steady tone is steeper than
the response of a 512-sample chip, so a position one to three eighths off a
tone scored above the tone itself, and floored bin positions sat half an
eighth low. The change keeps the score and the detection rule, rounds bin
positions to the nearest eighth, and grants the lane of the largest sum of
a second lane sum with a shallower table (specification, Correlator and
Detector and allocator). The RTL of the first form was written before its
review, and changed after it. A reviewer who had no part in it was given
the requirements, the specification and the change, and worked about 550
packets through the reference model: compressions across the span at 6, 8 and 12
lanes, 16- and 32-chip preambles, tones at the band edges, overlapping
packets, `DET_GUARD` 0 and the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - +0.1 to +0.4% at 8 and 12 lanes: the lane at or just below 0% is
       granted, 4 to 7 of 16 chips wrong (35 of 132 runs more than one lane
       off, 25 with wrong chips).
     - serious
     - Frame phases rounded to the nearest eighth, 0 to 8: floored, every
       half-chip of a lane with `S_d` below 65536 sat an eighth of a frame
       early. The lane from the sums of the peak hop and both neighbours,
       since with rounded phases the two-hop sum took lane 3 of 12 at -0.4%.
     - model test `test_lane_at_a_quarter_percent`
     - covered; 25 of 132 runs still more than one lane off, 16 with wrong
       chips (76 and 61 on the rule before the change)
   * - The same with preamble tones 4, 5, 5, 14, 8, 26, 28, 24 (first chips
       one bin apart): lanes near 0% keep the largest sums at +0.16 to
       +0.31%.
     - serious
     - The lane from the balance sums (review of the balance lane choice,
       below).
     - model tests `test_lane_at_a_quarter_percent_with_adjacent_tones`
       and `test_lane_with_adjacent_tones_across_compressions`
     - covered
   * - A 32-chip preamble at +0.25% on 12 lanes (seed 7 of the model
       scenario): lane 5 (-0.05%) where lane 8 is nearest, one chip
       wrong. Found by a run of seeds 6 to 9 over the cases of
       `test_lane_and_chips_with_longer_preambles` (1 of 80 runs).
     - serious
     - The lane from the balance sums (below).
     - model test
       `test_lane_and_chips_with_a_longer_preamble_at_a_quarter_percent`
     - covered
   * - Preamble tones 127, 10, 20, 30, 127, 15, 25, 127 at 0%: the top lane
       is granted, 7 and 9 chips wrong, because the in-band bin of a tone
       pushed out of the band took its full table entry.
     - serious
     - With one bin outside the band the other bin's byte is taken without
       a table entry.
     - model test `test_band_edge_tone_does_not_pull_the_lane`
     - covered
   * - A preamble of only tones 125 to 127 at -0.3%: a second grant four
       chips early at a hop maximum of 2,156 against 2,100, where floored
       positions gave 2,092.
     - minor
     - None. The preamble has two tones, and the hop lies at the threshold.
       Preambles of only the band's edge tones stay weak (below).
     - none
     - open
   * - The specification said `LDROP` lies between the two measured falls;
       four of its entries lie above both.
     - minor
     - The text now gives both falls and says how the table was chosen.
     - specification, Correlator
     - covered

Four other tables were measured with the final rule against every model
test: the mean fall of a chip's half-chip frames, two steeper ones and the
steady tone's `DROP`. They failed 12, 2, 6 and 32 subtests, and `LDROP`
none. Preambles built only from the band's three edge tones (0 to 2 or 125
to 127) give a lane more than one off or wrong chips in 13 of 48 runs (24
on the rule before the change), and two overlapping packets in 9 of 78 (37
before); neither has a test of its own. The change adds about 780 flops and 7,000
cells at synthesis (the second estimate path and product in every lane,
the held lane sums and totals in the detector).

Review of the balance lane choice
---------------------------------

With data tone pairs high in the band the lane sums of the lanes from 0%
up stayed within a fraction of a percent of each other, since a sum of
peak estimates is flat where a tone sits near a bin centre, and the lowest
won the tie: a +0.44% packet took lane 3 of 6 with 8 of 16 chips wrong.
The change keeps the score and the detection rule and chooses the lane
from a signed balance sum per lane, the upper less the lower bin of each
preamble tone less the balance expected at the lane's fraction, clipped
(specification, Correlator and Detector and allocator). On the model it
took the failing inputs to the nearest lane or its neighbour with every
chip right, and on 720 runs of four sets of seeds that chose no setting
(compressions across the span, 6, 8 and 12 lanes, 8- to 32-chip
preambles, data pairs low and high in the band) it left none more than one
lane off or with a wrong chip, against 50 on the lane sums. In its first
form the lane was the first fall of the sums through zero, counting
upward. A reviewer who had no part in it was given the requirements, the
specification and the change before the RTL was written, and worked about
450 packets through the model (16- and 32-chip preambles, 6 to 12 lanes,
low amplitudes, overlapping packets, `BAND_BASE` 20 to 128, edge,
repeated and adjacent tones, the arithmetic limits).

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 25 15

   * - failing case
     - severity
     - fix
     - covered by
     - state
   * - Preamble tones high in the band at +0.5% on 6 lanes, data pairs from
       band bin 40 (three preambles): lane 2 where lane 5 is nearest, 3 to
       7 chips wrong. The balance sums dip through zero two lanes low
       (3,952, 2,872, -576, 4,096, 2,784, -372), where the positions wrap
       to the next bin.
     - serious
     - Every fall is a candidate, with lane 0 when its sum is not above
       zero and the top lane when its sum is above zero, and the lane is
       the candidate nearest the lane of the peak hop's largest score. The
       reviewer's 237 runs with this rule lost none that passed and mended
       every serious case.
     - model test `test_lane_with_high_preamble_tones`
     - covered
   * - `BAND_BASE` 128 at +0.5%: lane 2 where lane 5 is nearest, 10 of 16
       chips wrong.
     - serious
     - As above.
     - model test `test_lane_at_the_largest_band_base`
     - covered
   * - Preamble of tones 125 to 127 at -0.5%: lane 9 of 12 (5 of 6) where
       lane 0 is nearest, 6 chips wrong. The upper lanes leave tone 127 out
       and cross zero again.
     - serious
     - As above.
     - model test `test_lane_with_top_tones_at_minus_half_percent`
     - covered
   * - Sums that rise through zero and never fall: the text gave no lane.
     - minor
     - The specification names the candidates in every case.
     - specification, Detector and allocator; detector unit bench (no
       fall, all above zero, none above zero)
     - covered
   * - Preambles of low tones or of one repeated tone, 12 lanes at -0.3%
       and +0.17%: lane 4 or 5 where lane 2 or 7 is nearest, every chip
       right. Two or three lanes share the same eighths there, and a
       repeated tone is longer than the table assumes.
     - minor
     - None. The chips are decided right.
     - none
     - open

The balance sum needs fewer flops than the lane sum it replaces (about 60
a lane against 90), and the detector holds a 4-bit lane in place of two
hops of lane sums and their totals (57 flops a lane).
