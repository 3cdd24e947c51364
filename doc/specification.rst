Klausen-JRX specification
=========================

Klausen-JRX is a multi-user JANUS gateway receiver for buoy and seafloor
network nodes. It listens on four hydrophones, channelizes each one with a
2,048-tap polyphase filter bank into 512 bins of 160 Hz, keeps the 128 bins of
the search band as log power averaged over the live hydrophones, and stores
one such half-chip frame every hop of 256 samples. A bank of preamble
correlators, one lane per Doppler hypothesis, scores the last 64 frames. The
detector hands each arrival to one of eight demodulator contexts, which emit
soft tone-pair metrics for every chip through an output FIFO to an 8-bit
valid/ready host port. Configuration, coefficients, tables and status go over
SPI. The host decodes the packets.

The chip is one flat level, `jrx_chip`, in IHP SG13G2 with its pad ring. The
core module `jrx_core` is not hardened. Ports, registers and the host record
format are specified in the interface document (Klausen-JRX interface).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 117.96 MHz, 8.477 ns
     - 1,440 cycles per sample at 81.92 kS/s
   * - hop
     - 256 samples, 3.125 ms, 368,640 cycles
     - half of a 6.25 ms JANUS chip
   * - channelizer
     - 512 bins of 160 Hz
     - 81,920 / 512
   * - search band
     - 128 bins from `BAND_BASE`
     - frame of 128 bytes, 16 words of 64 bits
   * - frame memory
     - 64 frames
     - 32 chips, the longest preamble
   * - hypotheses
     - `HYPOTHESIS_COUNT` 6 in `jrx_chip` (the parameter accepts 6 to 12)
     - time compression from -0.5% to +0.5% in equal steps
   * - processing bound
     - 60,000 cycles a hop
     - about 21,000 planned with four live hydrophones
   * - die for 53% utilization
     - 2,847 um square, core 2,146 um, the largest square under the outline goal (53.7% in route_21c; 2,838 um and 54.4% in route_16 to route_19, 53.8% in route_11 and route_14; 2,812 um and 54.1% in route_07 and route_09)
     - see Die size below

Die size
--------

The die follows from the routed cell area. The first routed chip (run
route_02) holds 1,006,087 um2 of standard cells without the filler cells
(64,592 cells with the clock tree, hold, repair and antenna cells) and
1,312,566 um2 of memories, 2,318,653 um2 in all. At 53% of the core less the
250 x 250 um keep-out, the core must be 2,318,653 / 0.53 + 62,500 =
4,437,300 um2, which is 2,106.5 um square. The pad ring, bond pads and seal
ring take 351 um on each side (die 2,706 um for a core of 2,003.5 um), so
the die for 53% is 2,106.5 + 702.5 = 2,809 um, about 2,810 um square. The
routed passes up to run route_05e kept the 2,706 um die of the placement
runs and came out at 57.8 to 58.7%. From run route_07 the core is 4,394
sites (2,109.12 um) wide and 558 rows (2,109.24 um) high, and the die is
2,812 um square. The extra height goes to the two channels (channel 1 from
160 to 170 um, channel 2 from 500 to 560 um) and to the north band.

That core gave 54.1% in route_07 and route_09, since the routed chip holds
more repair and hold cells than route_02. Their routed cell area scales the
core by 54.1 / 53, which is 1.0104 on each side, so from run route_10 the core
is 4,450 sites (2,136.00 um) wide and 565 rows (2,135.70 um) high, which gives
about 52.7% with route_09's cells. The die is 2,838 um square (8,054,244 um2),
under the outline goal of 8,112,000 um2, and the extra 27 um of height goes to
the north band.
Route_11 routed 1,107,481 um2 of standard cells (69,092 cells) on this core,
which is 53.8% of the core less the keep-out, since its repair and hold cells
grew again. From run route_21 the core is 4,470 sites (2,145.60 um) by 567
rows (2,143.26 um) and the die 2,847 um square (8,105,409 um2), the largest
square under the goal, and route_21c routed 1,124,790 um2 of standard
cells (70,017 cells) on it, 53.7% of the core less the keep-out.

Cell count
----------

The plan put the chip at about 32,000 placed cells, and `HYPOTHESIS_COUNT`
is already at 6, the smallest accepted count. The synthesized design is
larger than that before any repair: 39,914 logic cells and 5,665 registers
in run route_07, and 40,075 logic cells, 5,674 registers and 119 clock
gates at placement of the current RTL (run place_09, commit e4d06f4), with
8,880 repair buffers and 417 tie cells on top, 55,165 placed cells. The tree, hold repair, repair on global-route
parasitics and the antenna diodes bring the routed chip to about 67,000
cells (67,613 in route_07). The logic is not cut to reach the planned
figure, since every unit serves the function, so the planned size is
corrected to about 55,000 placed and 67,000 routed cells at
`HYPOTHESIS_COUNT` 6. The reasons are the width of the datapath (64-bit
read registers beside every memory, 20-bit correlator scores and the
interpolation in each lane) and the fanout repair of the
frame broadcast, not an added feature. From run route_21 synthesis maps
five groups of datapath cones for depth (floorplan notes, Logic mapping),
which takes the logic from 42,587 to 44,347 cells. The referenced
correlator score (peak estimates, band level, both raised bytes held per
slot) brings the logic to 46,487 cells and 5,797 registers (64,011 placed
and 73,544 routed cells in route_22d). The lane choice (a lane sum in every
lane and the held sums of three hops in the detector) added about 6,400
logic cells and 1,000 registers (72,679 placed cells in route_23c). Its
balance sums, about 60 flops a lane and a 4-bit lane held in the
detector, took the placed count back to 68,950 (runs route_26 to route_28;
81,898 routed cells in route_28, of them 2,318 antenna diodes).
`make cell-causes` gives the count of each cause at every stage.

Units
-----

A hop sequencer (`jrx_seq`) starts each phase in turn. Every unit is its own
module with a root clock gate in the clock cluster (`jrx_clkrst`) and leaf
gates inside it. The root gates hang behind one master gate, and the memory
wrappers behind five root gates of their own, so that with receive disabled
only the trunk to the master gate and a few synchronizers see the clock.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
   * - adc
     - `jrx_adc`
     - four serial receivers, bit clock and frame sync, sample writer,
       live mask and history-valid counts
     - H0-H3 (write)
   * - ppf
     - `jrx_ppf`
     - polyphase filter, four MAC lanes, shared coefficient read
     - H0-H3, C (read), F0, F1 (write)
   * - fft
     - `jrx_fft`
     - 256-point complex radix-2 FFT in place, one butterfly with a
       pipelined complex multiplier
     - F0, F1
   * - pwr
     - `jrx_pwr`
     - real-input split on the FFT's multiplier, power, log2, mean of the
       contributing hydrophones, frame write
     - F0, F1 (read), B0, B1 (write)
   * - corr
     - `jrx_corr`, `jrx_corr_lane`
     - `HYPOTHESIS_COUNT` lanes fed by one broadcast frame stream
     - B0, B1 (read)
   * - det
     - `jrx_det`
     - threshold, peak in time, suppression across lanes and hops,
       one-cycle allocator, detection strobe
     - none
   * - dmd
     - `jrx_dmd`
     - eight time-shared demodulator contexts, chip timing tracking,
       tone-pair metrics, record formatter
     - X, B0, B1 (read), Q (write)
   * - ofifo
     - `jrx_ofifo`
     - FIFO pointers, host read side, byte serializer
     - Q
   * - spi, cfg
     - `jrx_spi`, `jrx_cfg`
     - SPI slave, register file and tables, SRAM access while idle
     - all (while idle)
   * - mbist
     - `jrx_mbist`
     - March C- of all eleven SRAMs through their BIST ports, at speed
     - all
   * - clkrst
     - `jrx_clkrst`
     - test clock muxes, master gate, root gates and their controller,
       reset and SPI word synchronizers
     - none

Hop schedule
------------

A hop begins when the writer has stored the 256th sample of the hop in every
live history memory (the hop event). The sequencer then runs:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - notes
   * - polyphase
     - 2,048 + stalls + 10
     - live lanes in parallel, oldest tap first
   * - FFT, live hydrophones in turn
     - 4,200 each
     - 8 stages of 128 butterflies, 4 single-port accesses each, plus drain
   * - split, power, log, mean, frame write
     - 530
     - F0 and F1 read in parallel, four reads a bin
   * - correlation
     - 526
     - 64 frames of 8 words from B0 and B1 in parallel
   * - detect and allocate
     - 4
     - score register, threshold and peak, suppression, grant with the X write
   * - total with four live hydrophones
     - about 21,000
     - independent of `HYPOTHESIS_COUNT`
   * - demodulation
     - up to about 600
     - after the bound, finished before the next hop event

The hop cycle count runs from the cycle after the hop event to the last cycle
of detect and allocate. Its last and largest values are status registers, and
the strobe output can mark the end of every hop (interface document, test
registers). If a hop event comes while the previous hop is still processed,
the event is counted as an overrun and that hop is skipped.

A hydrophone that is not live has its receiver, sample writes, history memory,
polyphase lane and FFT pass skipped, with their clock gates held off. Changes
of the live mask take effect at the next hop event.

Sample history and polyphase
----------------------------

Samples are 16-bit two's complement. Sample number `s` of hydrophone `h` is
stored in Hh at word `(s >> 2) mod 512`, bits `16*(s mod 4) + 15 .. 16*(s mod
4)`, by bit mask. The four receivers share the bit clock, so one sample of
every live hydrophone is written in the same cycle.

The prototype filter has 2,048 taps `h[k]`, symmetric so that
`h[k] = h[2047 - k]`. C holds `h[0..1023]` as Q1.15, four to a word, tap `k`
at word `k >> 2`, bits `16*(k mod 4) + 15 .. 16*(k mod 4)`.

With `n` the newest sample of the hop, branch `p` of the filter is

    acc[p] = sum over m = 0..3 of h[p + 512 m] * x[n - p - 512 m]

    u[p] = sat16(acc[p] >>> 15)

where `>>>` is an arithmetic shift (floor) and `sat16` clips to -32,768 and
32,767. The pass reads branches 511 down to 0 and, within a branch, m from 3
down to 0, so the oldest tap is read first. The next hop's samples overwrite
the oldest taps, so the pass must start within one sample period of the hop
event, and a tap is never read after it is overwritten (asserted in the RTL at
the minimum divider).

Sample writes take one cycle of a history memory and stall the four lanes
together for that cycle.

The 512 real outputs are packed as 256 complex values `z[k] = u[2k] + j
u[2k+1]` and written in bit-reversed order: `z[k]` goes to F word index
`bitrev8(k)`. Hydrophone 0 uses F0 words 0-255, hydrophone 1 F0 words
256-511, hydrophone 2 F1 words 0-255 and hydrophone 3 F1 words 256-511. An F
word holds the real part in bits 31-16 and the imaginary part in bits 15-0.
Lanes 1 and 3 write one cycle after lanes 0 and 2, so that one F memory never
takes two writes in a cycle.

FFT
---

The FFT is a 256-point radix-2 decimation in time, in place on the
hydrophone's 256 words, with bit-reversed input and natural-order output.
Stage `s` (0 to 7) pairs index `a` with `b = a + 2^s` for every `a` whose bit
`s` is 0, and uses the twiddle `W = W256^e` with `e = (a mod 2^s) * 2^(7-s)`.

Twiddles are Q1.15 constants from one table of `W512^k`, k = 0..511:
`wr = round(32767 cos(2 pi k / 512))`, `wi = round(-32767 sin(2 pi k /
512))`, and `W256^e = W512^(2e)`. The table is generated by a committed
script.

The complex multiply `t = W * Z[b]` is

    tr = (br*wr - bi*wi) >>> 15
    ti = (br*wi + bi*wr) >>> 15

and the butterfly scales by one half in every stage:

    Z[a] = ((ar + tr) >>> 1) + j ((ai + ti) >>> 1)
    Z[b] = ((ar - tr) >>> 1) + j ((ai - ti) >>> 1)

Each result is clipped to 16 bits. The clip acts only on inputs near full
scale, for example a full-scale square wave, so the polyphase gain is set to
keep normal signals well inside it. After eight stages the output is the DFT
divided by 256. One butterfly takes four single-port accesses (read a, read b, write a,
write b), so a stage takes 512 cycles plus the pipeline drain.

Split, power and log
--------------------

For each search-band bin `i` (0 to 127) at absolute bin `k = BAND_BASE + i`
and each contributing hydrophone, with `Zk = Z[k mod 256]` and `Zc =
conj(Z[(256 - k) mod 256])`:

    er = zr + cr,  ei = zi + ci
    dr = zr - cr,  di = zi - ci
    (mr, mi) = W512^k * (dr, di)          (same multiply and rounding as the FFT)
    Ur = (er + mi) >>> 1
    Ui = (ei - mr) >>> 1
    P  = Ur^2 + Ui^2

The log is taken of `Q = P >> 4`. If `Q` is 0 the log is 0. Otherwise, with
`e` the position of its leading one and `f` the three bits below it (zero
filled), `L = min(255, 8 e + f)`, a log2 in format 5.3.

The frame byte is the mean over the contributing hydrophones,
`F[i] = (S * R[c]) >> 12`, with `S` the sum of their logs, `c` their count and
`R = 4096, 2048, 1366, 1024` for counts 1 to 4. A hydrophone contributes when
it is live and its history-valid count is full (2,048 samples written since it
became live). With no contributing hydrophone the frame is written as zeros.

Frame `f` (hop number `f` since the receive session started, counted modulo 65,536)
goes to slot `f mod 64`. B0 word `8 (f mod 64) + w` holds bins `8w .. 8w+7`
and B1 word `8 (f mod 64) + w` bins `64 + 8w .. 64 + 8w + 7`, bin `8w + j` in
bits `8j + 7 .. 8j`. Both words of a pair are written whole in one cycle.

Doppler hypotheses
------------------

Hypothesis `d` (0 to `HYPOTHESIS_COUNT - 1`) is a time compression
`delta_d = -0.005 + 0.010 d / (HYPOTHESIS_COUNT - 1)`: at positive compression
chips are shorter and tones higher. Its constants are integers computed at
elaboration with `N = HYPOTHESIS_COUNT - 1`:

    S_d = round(65536 * 1000 N / (995 N + 10 d))     time scale, Q16
    G_d = round(65536 * (995 N + 10 d) / (1000 N))   frequency scale, Q16

Rounding is half up in integer arithmetic, `(2 num + den) / (2 den)`.

A tone `t` of the band (0 to 127) lies at the Q3 bin position
`Bq = (((BAND_BASE + t) * G_d + 4096) >> 13) - 8 BAND_BASE`, rounded to the
nearest eighth of a bin, so its bin is `bi = Bq >>> 3` and its fraction
`psi = Bq & 7`. A frame position in Q16
frames gives the frame `fi = T >> 16` and the fraction `phi = (T >> 13) & 7`.
The interpolated value of tone `t` at position `T` is

    v = (8 - phi) * ((8 - psi) P[fi][bi]   + psi P[fi][bi+1])
      +      phi  * ((8 - psi) P[fi+1][bi] + psi P[fi+1][bi+1])

where a bin outside 0..127 or a frame that is not held reads as 0. A frame is
held when its age is below the frame-valid count. The demodulator uses `v`.

The correlator uses the peak estimate of tone `t` in frame `f` instead,

    e(f) = min(P[f][bi] + DROP[psi], P[f][bi+1] + DROP[8 - psi])

with the constant table `DROP = 0, 1, 4, 8, 16, 28, 45, 70, 105`, the fall of
the default prototype's bin response in format 5.3 at 0 to 8 eighths of a bin
from a tone. It is a 9-bit value, at most 360. A bin outside 0..127 or a frame
that is not held reads 0 for `P`, and the table entry is still added, so such
a bin gives `DROP[psi]` or `DROP[8 - psi]`.

Correlator
----------

At each hop, after the frame write, every lane scores the hypothesis that the
preamble ended with the newest frame. Frames are counted by age, 0 the newest
and 63 the oldest, and positions grow with age. Half-chip `k` (0 the last) of
a preamble of `L` chips belongs to chip `c = L - 1 - (k >> 1)` with tone
`PREAMBLE_TONE[c]`, at the age position

    T_k = (((2k + 1) * S_d) >> 1) - 32768

with `fi = T_k >> 16` and the weight `phi = ((T_k + 4096) >> 13) - 8 fi`
of frame `fi + 1`, rounded to the nearest eighth, so 0 to 8. The lane sum is

    U_d = sum over k = 0 .. 2L-1 of 8 * ((8 - phi) * e(fi) + phi * e(fi + 1))

which needs 21 bits. In the correlator a frame of age above 63 or below 0 is
not held (a late lane reaches age -1 at half-chip 0, an early lane age 64 at
half-chip 63).

The band reference is common to all lanes. Each frame has the band level
`A = ((B >> 7) + X) >> 1`, with `B` the sum of its 128 bytes and `X` its
largest byte. The reference is `R = 64 * sum of A over ages 0 .. 2L-1`, and
the lane score is

    S_d = min(2^20 - 1, max(0, U_d - R))

a 20-bit value. Each frame word pair is read once and broadcast to every lane
through pipeline registers, oldest frame first. The band sum and maximum of a
frame are taken from the same broadcast.

The score decides whether a preamble ended, and a second sum of each lane,
the balance sum, decides which lane it belongs to. In each frame of a
half-chip the balance is the upper bin's byte less the lower one's, less the
balance of a tone one chip long at the lane's fraction:

    r(f) = clip(P[f][bi+1] - P[f][bi] - LBAL[psi], -32, 32)

with `LBAL = -36, -27, -18, -9, 0, 9, 18, 27, 36`. The balance sum is

    W_d = sum over k = 0 .. 2L-1 of (8 - phi) * r(fi) + phi * r(fi + 1)

in which a half-chip with either bin outside 0..127 adds nothing. A frame
that is not held reads 0 in both bins, like the score's. `W_d` lies within
+-16,384 and the RTL keeps it in 16 bits, signed.

A positive `W_d` means that the preamble's tones lie above lane d's
positions, so the nearest lane is where the balance sums fall through zero.
A lane whose positions wrap to the next bin, or which leaves an edge tone
out, can make a second fall far from the packet, and the lane of the largest
score, which is coarse but never far off, picks the right fall. The balance
follows the slope of the bin response, which is steep between a tone's two
bins. A sum of peak estimates, by contrast, is flat where a tone sits near a
bin centre, so it barely tells lanes 0.2% apart. `LBAL` is the difference of
the one-chip fall 0, 1, 3, 6, 10, 15, 21, 28, 36 at 0 to 8 eighths. The
model measures about -34, -24, -19, -14, 11, 16, 25 and 30 at 0 to 3 and 5
to 8 eighths in the frames of a preamble's half-chips, and a table fitted to
those did no better. The clip keeps a neighbouring chip's tone, or a bin of
another packet, from deciding the sum.

Detector and allocator
----------------------

Let `S_d(N)` be lane d's score at hop N and `G(N) = max_d S_d(N)` the hop
maximum. At hop N there is an arrival when `G(N-1) >> 4 >= DET_THRESHOLD`,
`G(N-1) > G(N-2)` and `G(N-1) >= G(N)`, and detection is enabled: the
frame-valid count is at least `2L + 2`, capped at 64, in both hops. The
arrival takes first data frame `N` and the hypothesis `D(N)` from the peak
hop's balance sums `W_d(N-1)` and scores `S_d(N-1)`. Each fall of the
balance sums through zero, counting d upward (`W_d > 0` and `W_(d+1) <= 0`),
gives a candidate lane, d when `W_d + W_(d+1) <= 0` and d + 1 otherwise.
Lane 0 is a candidate when `W_0 <= 0`, and the top lane when its sum is
above zero, so there is always one. `D(N)` is the candidate nearest the
lowest lane with the largest score, the lower of two at equal distance. Only
the peak hop counts, because its neighbours are half a chip out of step with
the preamble, which biases their balance. The arrival is suppressed if a
grant was made in the last `DET_GUARD` hops. Only a grant starts the guard,
and an arrival dropped for want of a context does not. Otherwise the lowest
free context is granted. With every context busy the arrival is counted in
`MISSED_COUNT` and dropped. There is at most one grant a hop.

Between hops the detector keeps `G(N-1)`, the flag `G(N-1) > G(N-2)` and
the lane that `W_d(N-1)` and `S_d(N-1)` give. Receive enable clears them all, so
the first hop after it cannot be a peak.

The pipeline is four stages (score register with the maximum of each group
of four lanes, hop maximum and peak test, suppression, grant with the X
write), so a peak reaches its context state in at most four cycles (asserted
in the RTL).

Demodulator
-----------

A context holds, in X word `c` and its busy flag: the hypothesis `d`, the
first data frame `F0`, the timing offset `tau` (signed Q16 frames, within
-0.5 and +0.5 frame) and the next chip index `i`. Data chip `i` has the tone
pair `TONE_PAIR[HOP_PATTERN[i mod 32]]`, with `tone0` for a 0 and `tone1` for
a 1. Its half-chip `j` lies at the absolute frame position

    T_j = F0 * 65536 + tau + (((4i + 2j + 1) * S_d) >> 1) - 32768

in which the frame number grows with time (opposite to age). The chip is
ready when the frame `fi + 1` of `T_2` has been written. The chip energy of a
tone is `E = v(T_0) + v(T_1)`, and the metrics are `m0 = min(255, E_tone0
>> 7)` and `m1 = min(255, E_tone1 >> 7)`.

Timing is tracked per chip. With `t*` the tone of the larger energy (tone0 on
a tie), `e_early = v(T_-1)` and `e_late = v(T_2)` of tone `t*`: if `e_late >
e_early + TRACK_MARGIN` then `tau` grows by 2,048 (1/32 frame); if `e_early >
e_late + TRACK_MARGIN` it falls by 2,048; it is clamped to -32,768 and 32,767.
A late `e_late` means that the chip lies later than assumed.

Each hop, after detection, the contexts are served in order 0 to 7; a busy
context whose next chip is ready emits that chip's record and advances, at
most one chip a hop. A chip lasts two frames, so a context on time never falls
behind. A context whose frame of `T_-1` is older than the newest frame minus
63 is freed without a record and counted in `MISSED_COUNT`. The difference
between `F0` and the newest frame number is taken as a signed 16-bit number,
so the frame counter may wrap, and a seeded hypothesis above the last one
uses the last one's constants. A context is freed after `PACKET_LEN` chips. A
grant writes the packet start record and every word of the context.

Records and the FIFO
--------------------

Records are whole: before a record is written the demodulator checks that all
its words fit in the FIFO, and otherwise drops the whole record and counts it
in `DROP_COUNT`. Reception never waits for the host. The formats are in the
interface document.

The FIFO is Q, written on port A at `clk` and read on port B at `host_clk`,
with 10-bit Gray pointers through 2-flop synchronizers. It is flushed (both
pointers cleared) by every reset and after BIST.

Valid counts and busy flags
---------------------------

After reset, at the start of a receive session and after BIST, the history
and frame memories hold nothing valid. Each hydrophone has a history-valid
count of samples written since it became live, saturating at 2,048, cleared
at those events and when it becomes live. The frame-valid count is the number
of frames in a row with at least one contributing hydrophone, saturating at
64. Detection is held off as given above.

Context busy flags are flops with reset. They are cleared at the end of every
receive session, also one that a new session follows at once, and when BIST
runs. While the chip is idle, `CTX_BUSY` can set them, and they are kept
through receive enable, so that contexts can be seeded over SPI.

Idle, receive disable and SRAM access
-------------------------------------

A receive session starts when `RX_ENABLE` is set while idle. Receive disable
lets the current hop finish, demodulation included, and then ends the
session and sets `STATUS.IDLE`. If `RX_ENABLE` is set again before that, the
hop still finishes on its own samples and ends the old session, and the new
session starts at once, as one from idle does (sample 0 first, counts
cleared), with `STATUS.IDLE` staying 0.

SRAM access over SPI and BIST start are accepted only while idle; a request
at any other time is refused and sets `STATUS.ACCESS_ERROR`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - period
     - reset
   * - core
     - pad `clk`
     - 8.477 ns
     - `rst_n`, asynchronous assert, 2-flop synchronous release
   * - ADC bit clock
     - `clk` divided by `ADC_DIV`
     - 508.62 ns at 60
     - core
   * - SPI
     - pad `spi_sclk`, mode 0
     - 50 ns
     - core reset; `spi_cs_n` high clears only the bit counter and shift register
   * - host
     - pad `host_clk`
     - 40 ns
     - `host_rst_n` or `rst_n`, asynchronous assert, 2-flop release on `host_clk`
   * - test
     - pad `scan_clk`
     - 40 ns
     - none in shift

When `test_mode` is 1, `scan_clk` clocks every domain. The three functional
clocks are asynchronous to each other. Each reset input goes only to its
reset synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - effect on the other domains
   * - `rst_n`
     - 100 ns, with `spi_cs_n` high for the last 100 ns of it and for 100 ns
       after
     - every core and SPI register, the host read side; memory contents are
       kept, so C need not be loaded again
     - the FIFO is flushed on both sides
   * - `host_rst_n`
     - 100 ns
     - the host read side and serializer; the FIFO write pointer through a
       synchronizer
     - the core runs on; records written meanwhile are dropped as FIFO full
   * - `spi_cs_n` high
     - 100 ns between frames
     - the SPI bit counter and shift register
     - none

No port accepts a transfer while the logic behind it is in reset: `host_valid`
is low while the read side is in reset, and SPI frames have no effect and
return zeros while `rst_n` is low.

Crossings:

- SPI to core: a completed word is held in a register and announced by a
  toggle, which is synchronized into the core; the core then loads the held
  word. The held word, the toggle and the read path are reset by the core
  reset only, never by `spi_cs_n`. Read data returns the same way, so a read
  frame has a turnaround of eight SCLK periods.
- core to host: Q with Gray pointers through 2-flop synchronizers.
- host reset to core: the core's copy of the host reset asserts at any time,
  so the core takes it as data (FIFO writes, the stop acknowledge, the BIST
  stop step) only through a further 2-flop synchronizer on `clk`. The raw
  reset reaches only asynchronous clears.
- ADC data: `adc_sdata[3:0]` pass through 2-flop synchronizers and are taken
  at the divider count `ADC_SAMPLE_AT` (default 32, half the divider plus the
  synchronizer latency). The round trip through pads, board and ADC is at most
  25 ns and each of the chip's pad paths is bounded to 8 ns, so the count must
  be at least 6, and the divider's minimum is 12 (half a bit is then 51 ns).

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - use
   * - H0-H3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sample history, 2,048 samples, written by bit mask
   * - C
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,024 coefficients
   * - F0, F1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - FFT working data
   * - B0, B1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 64 frames of bin power
   * - X
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - context state, words 0-7
   * - Q
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - output FIFO, port A at `clk`, port B at `host_clk`

Each macro sits in a wrapper with its clock gate, enabled only in cycles that
access it, so that no memory is enabled in a cycle without an access or while
the chip is idle (asserted in the wrappers). Every output goes straight into a
register beside the macro, so read data is valid two cycles after the request.
`A_DLY` and `B_DLY` are tied to 1. Mask pins are tied high on every memory
that is written in whole words (all but H0-H3). SPI writes of memories wider
than 16 bits go through a staging register and commit with the highest chunk.

Port B of Q is clocked through a glitch-free clock mux that selects `clk`
during BIST, and `B_CLK`, `B_BIST_CLK` and the register that takes `B_DOUT`
hang on that mux. Before the BIST enable of Q changes, a handshake stops the
host read side with `B_MEN` low. A host side in reset counts as stopped, and a
`host_clk` that has not toggled for 64 core cycles is taken as stopped, after
which the switch is forced while port B is disabled. The mux control does not
depend on `host_rst_n`.

Modes
-----

- `func`: all functional clocks, `test_mode` and `scan_en` held at 0.
- `shift`: `scan_clk` at 25 MHz drives every register through the clock
  muxes, clock gates open by their test enable, resets held inactive,
  `spi_cs_n` at 0. Four
  balanced chains, with lockup latches where a chain crosses a clock branch,
  and no chain ends on a synchronizer's first stage.
- `bist`: functional clocks at speed, with the BIST enable held at 1.
