Correlator bank and detector
============================

These notes cover `jrx_corr` with its lanes `jrx_corr_lane`, and `jrx_det`.
The correlator reads the 64 frames of B0 and B1 once per hop and scores every
Doppler hypothesis in parallel. The detector turns the hop maxima of three
hops into at most one grant. The bit-exact models are `model.corr` (the scores as
defined in the specification, built on `model.doppler`) and `model.det`.

Correlator
----------

Frame stream
~~~~~~~~~~~~

The oldest frame sits in the slot after the newest one, so the bank reads
B0 and B1 together from word `8 (frame_number + 1 mod 64)` upwards through
all 512 words, oldest frame first and words 0 to 7 within a frame. `b_req` is
high in exactly these 512 cycles. Each word pair carries 16 bins: B0 word `w`
holds bins `8w` to `8w + 7` and B1 word `w` bins `64 + 8w` to `64 + 8w + 7`.

The wrapper output registers feed the broadcast registers directly. There is
one copy of the broadcast registers (128 data bits, word index, valid and the
lane controls) per group of four lanes, so no register drives more than four
lanes. The copies are kept apart in synthesis by a keep attribute, because
they share their leaf gates and would otherwise be merged. A data bit then has 16 loads, the
inputs of the four byte multiplexers in each lane. With all lanes on one
copy it would have 32 loads at 8 lanes and 48 at 12, spread over the whole
channel. Against a single copy the groups cost 130 cells at 8 lanes and 380
at 12. The quick STA below has no wires and shows no difference between the
two, so the gain is expected only after placement.

Lane schedule
~~~~~~~~~~~~~

For lane `d` the time error `e = S_d - 65536` lies within +-329, so the
position of half-chip `h` is `65536 h + floor((2h + 1) e / 2)`, always within
a third of a frame of `h`. An early lane (`e` >= 0) reads frames `h` and
`h + 1` for half-chip `h`, a late lane (`e` < 0) frames `h - 1` and `h`.
A frame therefore serves exactly two half-chips of a lane:

- slot 0, the half-chip whose position falls in the frame, with weight
  `8 - phi`,
- slot 1, the next newer half-chip, with weight `phi` of its own phase.

Each lane has two slot registers. A step at the end of every frame moves
slot 1 into slot 0 and loads the next newer half-chip into slot 1, so only one
bin position is computed per frame. Two extra steps before the first word
load both slots for the oldest frame. The bank supplies the tone and the sum
`BAND_BASE + t` of the next half-chip for early and for late lanes; each lane
takes one by its constant `LATE`. The bin position uses
`((BAND_BASE + t) G_d + 4096) >> 13 = 8 (BAND_BASE + t) + (((BAND_BASE + t)(G_d - 65536) + 4096) >> 13)`,
so the constant multiplier works with `G_d - 65536` (within +-328) only,
and the rounding constant 4096 is the first term of its sum. It
is written as a sum of shifted tone sums, one per nonzero digit of
`G_d - 65536` in canonical signed-digit form (at most four), because the
generic constant multiplier was an array of ripple adders that took most of a
cycle after placement. The frame phase of each half-chip comes from a 64-entry
table per lane, computed at elaboration.

The tone passes three registers before it reaches the slots: the tone
registers of the bank, the group copies, which add `BAND_BASE`, and the
position register of each lane, which holds the tone, its phase and the
correction `(((BAND_BASE + t)(G_d - 65536)) + 4096) >> 13`. The slots add the
correction to `8 t` and form the two bins. A step reaches the slots two cycles
after it is made, so the bank makes the step of a frame at the request of its
last word, and starts the reads one cycle after `start`. The tone of the next
load is selected by a one-hot chip register from the 32 preamble tones, which
lie spread over the configuration registers.

During the frame, four byte registers take the low and high bin of each slot
as their words pass. A bin outside 0 to 127 is never captured and reads 0
through its inside flag, which is taken at the step. A straddle between words
(bin `8w + 7` and `8w + 8`), or between B0 and B1 (bins 63 and 64), needs no
special case because each of the four bytes is matched on its own word.

In the cycle after the step (the copy) each slot forms its peak estimate
`e = min(low + DROP[psi], high + DROP[8 - psi])` from the byte registers and
its fraction, and the copy loads both estimates with their frame weights.
One 9 x 4 multiplier then forms `weight * e` for slot 0 and slot 1 in two
cycles, registered before the accumulator. The accumulator holds `U_d / 8`,
at most 184,320, so the factor 8 is applied only at the subtraction. The next
frame is captured meanwhile.

Frames of age 64 and -1 are not streamed, but a half-chip that reaches them
still adds its weight times `min(DROP[psi], DROP[8 - psi])`. The bank
therefore opens two empty frames: the second start step opens age 64 and a
step after the last request opens age -1. Both steps clear the inside flags,
and each is followed by a copy with no words. For age 64 only slot 1 of an
early lane at 32 chips is valid, and for age -1 only slot 0 of a late lane.

The band level is formed once in the bank from the last group's broadcast
registers. The 16 bytes of a word pair go through an adder tree and a
maximum tree into a pipeline register, and the frame's sum `B` (15 bits) and
maximum `X` are accumulated from it. At the end of each frame of age below
`2L` the level `((B >> 7) + X) >> 1` is added to a 14-bit register that holds
`R / 64`. These registers sit behind the frame word gate, whose enable is
held open while the band pipeline drains. The broadcast registers therefore
load three idle words after the last frame, which no lane captures. After the
last accumulation every lane loads its score register with
`min(2^20 - 1, max(0, U_d - R))`, computed as `8 (U_d / 8 - 8 (R / 64))`
with a 21-bit subtractor.

The balance sum `W_d` runs beside the score on the same captures, weights
and cycles. The expected balance `LBAL[psi]` of each slot is loaded at the
step with the `DROP` entries, and the copy loads the slot's upper byte less
its lower byte less that entry, 10 bits signed, or 0 when either bin lies
outside the band. A flag pair per slot, loaded at the step, holds whether
each bin lies in the band apart from whether its frame is held. The
multiply cycle clips the balance to +-32 and multiplies it by the slot's
weight into a signed product register, and a 16-bit signed accumulator,
cleared with the score, adds it. The frame phases in the lane's table are
rounded to eighths within the lane's pair of frames, so a phase is 0 to 8
and takes four bits.

Each lane has three leaf gates. The position gate clocks the position
register one cycle after the group copies load. The step gate clocks the
slots, weights and fractions, which all load at a step. The data gate is open while the lane
takes words, copies, multiplies, clears or subtracts, and the byte, estimate,
product and score registers inside it each have their own load enable. The
copy flop is repeated for every lane, because it drives the enables of all the
estimate bits.
The bank adds two gates, one for the frame words and one for the tone
registers with their group copies.

Cycles from the `start` cycle (cycle 0), with frame `m` = 63 - age:

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - `b_req`
     - 2 to 513
   * - read data at the wrapper output
     - 4 to 515
   * - broadcast registers, frame `m`
     - 5 + 8m to 12 + 8m
   * - lane steps
     - 3, 4 (opens age 64), 12 + 8m and 517 (opens age -1)
   * - estimate copy
     - 5 (age 64), 13 + 8m, 519 (age -1)
   * - products, accumulation
     - 14 + 8m and 15 + 8m, 15 + 8m and 16 + 8m
   * - band group-of-four registers, frame `m`
     - 6 + 8m to 13 + 8m
   * - band word registers, frame `m`
     - 7 + 8m to 14 + 8m
   * - reference complete
     - 520
   * - subtraction into the score register
     - 523
   * - `done`, scores final
     - 524

Scores are cleared in cycle 2 and hold from `done` until the next `start`.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - `BAND_BASE + t`
     - 0 to 382
     - 9
   * - bin position `Bq`
     - -16 to 1,031
     - 12, signed
   * - low bin `Bq >>> 3`
     - -2 to 128
     - 9, signed
   * - peak estimate `e`
     - 0 to 360
     - 9
   * - product `weight * e`
     - 0 to 2,880
     - 12
   * - accumulator `U_d / 8`
     - 0 to 184,320
     - 18 (in the 20-bit score register)
   * - balance at the copy
     - -291 to 291
     - 10, signed
   * - weighted residual
     - -256 to 256
     - 11, signed
   * - balance sum `W_d`
     - -16,384 to 16,384
     - 16, signed
   * - frame byte sum `B`
     - 0 to 32,640
     - 15
   * - reference `R / 64`
     - 0 to 16,320
     - 14
   * - score
     - 0 to 1,048,575
     - 20

Detector
--------

The detector keeps between hops the hop maximum `G(N-1)` (20 bits) and the
flag `rising` = `G(N-1) > G(N-2)`, behind one leaf gate that opens in stage
two and at receive enable, and the lane that hop N-1's balance sums and
scores give (`held_lane`, 4 bits). Stage two reads `G` and `rising` and
loads the values of hop N in the same edge. Stage one registers, for each
pair of neighbouring lanes, whether the balance sums fall through zero
there and whether `W_d + W_(d+1) <= 0` (a 17-bit add), and the signs of
the bottom and top sums. Stage two forms the candidate lanes from them and
registers them with the lane of the hop maximum. Stage three hands
`held_lane` to the arrival and loads the candidate nearest the lane of the
hop maximum in its place. The correlator's outputs are used only in the
`start` cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - register loaded at the end of cycle
     - work
   * - 1, score register
     - 0 (the `start` cycle)
     - maximum of each group of four lanes, `G(N-1) >> 4 >= DET_THRESHOLD`
       with `rising` and `detect_enable`, falls of the balance sums
   * - 2, hop maximum and peak
     - 1
     - maximum of the groups, `G(N-1) >= G(N)`, new `G` and `rising`,
       candidate lanes and the lane of the hop maximum
   * - 3, suppression
     - 2
     - guard, the arrival's lane from `held_lane`, the new `held_lane`
   * - 4, grant
     - 3
     - lowest free context, `grant` or `missed`, `done`, guard update

`grant`, `missed` and `done` are one-cycle pulses in cycle 4. The maximum
tree takes the right input only when it is strictly larger, which gives the
lowest lane on a tie. At 12 lanes stage two holds two levels of 20-bit
comparison followed by the comparison with `G(N-1)`, three levels in series.
The threshold and rising tests use only held values, so they are done in
stage one.

The guard counter is loaded with `DET_GUARD` at a grant and counts down once
per hop, so detections are suppressed in the `DET_GUARD` hops after a grant.
An arrival that finds every context busy gives `missed` and does not start
the guard. Receive enable (`rx_enable_rise`) clears `G`, `rising`, `held_lane` and
the guard.

`det_strobe` is a register that stays high for 16 cycles after a trigger.
With `STROBE_HOP` clear the trigger is `grant`, with it set `hop_done`, so
pulses never merge at one grant per hop.

Two assertions are in the RTL: a peak seen at `start`, with the guard at zero
and a context free, is granted four cycles later, and `done` follows `start`
after four cycles. The unit clock has no edges while the reset is low, so a
check written with `$past` would compare samples from before a reset with
registers that the reset cleared. The triggers are therefore carried forward
in flops that the unit reset clears (outside synthesis), and each check reads
them in the cycle it tests, disabled during the reset. `jrx_corr` asserts that
no `start` comes while a pass is running. The timing script must read the RTL
with `--ignore-assertions`.

Verification
------------

The testbenches under `tests/unit/corr` and `tests/unit/det` run with
Verilator and compare with the models (`python3 tests/unit/corr/run.py`,
`python3 tests/unit/det/run.py`, work files under `build/unit`).

- Correlator: 64 cases per count of random frames, all-255 frames, all-zero
  frames, sparse frames, a loud band edge over a quiet floor (scores clamped
  at 0), edge tones (0, 1, 126, 127), frames whose bytes lie within 40 of
  each other (every `LBAL` entry inside the clip) and one tone with a step
  between a lane's two bins (balance sums of exactly +-16,384), every
  `PREAMBLE_LEN` in turn, random `BAND_BASE` (0, 1, 56, 127, 128, random,
  and random up to 255) and frame numbers. It checks every score and every
  balance sum, 512 requests in address order and 524 cycles from `start`
  to `done`.
- Detector: 3,000 hops per count of score walks with plateaus, ties across
  lanes and saturated values, and signed balance sums that fall through
  zero once, several times far from the strongest lane, or never (all
  above zero, none above zero, rising only), with `W_d + W_(d+1)` at 0 and
  +-1, two candidates at equal distance and the extremes of 16 bits;
  random busy masks (all busy included), thresholds, guards (0 to 255),
  `STROBE_HOP` and receive enables, some followed by a hop of zero scores
  at threshold 0. About 2% of the hops get `rst_n` for 100 ns one to three
  cycles after `start`, with the unit clock stopped as on the chip, and
  then a receive enable. It checks grant, context, hypothesis, frame,
  `missed`, `done` after four cycles, the number and width of strobe
  pulses, that no assertion fires, and `held_lane` against the model
  before and after every hop. The last check reads inside the unit,
  because a receive enable's clear of `held_lane` changes no port: the
  first hop after it cannot be a peak and replaces the lane.

.. list-table::
   :header-rows: 1

   * - bench
     - counts
     - result
   * - correlator
     - 6, 8, 12
     - 192 cases passed, 524 cycles
   * - detector
     - 6, 8, 12
     - 9,000 hops passed (843 grants, 156 missed, 167 resets in a hop)

Each bench was seen to fail on a scratch copy of the RTL with one fault: the
correlator's earlier bench of 144 cases with one `DROP` entry changed (2
cases), with the reference over one age too few (6 cases) and with the
frame phases floored (120 cases), the present one with one `LBAL` entry
changed (104 to 188 of 192 cases for each entry), with the clip at 31 (189
cases) and with a half-chip counted that has a bin outside the band (67
cases), the detector with `rising` kept over receive enable (19 hops), with the tie
`W_d + W_(d+1) < 0` (1,009 of 9,000 hops), with equal distance given to the
upper candidate (2,740), without the lane 0 candidate (2,249), without
the top-lane candidate (1,706), with `held_lane` kept over receive enable
(79, by the `held_lane` check only) and with the earlier `$past` form of
its assertions, which fired after the first reset in a hop. The zero-score
hops after a receive enable were added because the first version of the
detector bench passed the copy that keeps `rising`.

Timing and size
---------------

Quick synthesis and slow-corner STA (1.08 V, 125 C) at 8.477 ns with
0.25 ns uncertainty, registers only, with the kit clock gate as a library
cell. The unit is read with `--ignore-assertions`, mapped with ABC's delay
script at an 8,477 ps target, and timed without wires. The same script was
run on the units before the change of score and detector rule, so the two
columns compare directly.

.. list-table::
   :header-rows: 1

   * - unit
     - `HYPOTHESIS_COUNT`
     - cells before
     - cells after
     - flops after
     - leaf gates
     - worst slack before
     - worst slack after
   * - `jrx_corr`
     - 6
     - 12,856
     - 14,412
     - 1,424
     - 20
     - 3.991 ns
     - 2.802 ns
   * - `jrx_corr`
     - 8
     - 16,770
     - 18,254
     - 1,720
     - 26
     - 4.034 ns
     - 2.496 ns
   * - `jrx_corr`
     - 12
     - 24,727
     - 28,504
     - 2,491
     - 38
     - 3.998 ns
     - 1.564 ns
   * - `jrx_det`
     - 6
     - 2,084
     - 1,289
     - 118
     - 2
     - 4.332 ns
     - 4.916 ns
   * - `jrx_det`
     - 8
     - 2,724
     - 1,566
     - 119
     - 2
     - 4.362 ns
     - 4.842 ns
   * - `jrx_det`
     - 12
     - 4,094
     - 2,163
     - 145
     - 2
     - 4.368 ns
     - 3.443 ns

The correlator grows by about 1,500 cells at 6 and 8 lanes and 3,800 at 12,
so the estimate logic and the subtractor cost more than the coefficient
multiplier they replace. Its worst path is now the band maximum, from a
broadcast register through the four compare-and-select levels of the 16-byte
tree into `word_max`. The broadcast registers of the last group drive this
tree as well as their lanes. The detector loses the per-lane history and
comparators. Its worst path at 12 lanes is the two levels of the group
maximum in stage two followed by the comparison with `G(N-1)` into `peak`.
