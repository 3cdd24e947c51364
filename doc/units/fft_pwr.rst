FFT and power units
===================

`jrx_fft` transforms each live hydrophone in place in its half of F0 or F1,
one radix-2 butterfly at a time, and `jrx_pwr` turns the four spectra into one
frame of 128 log-power bytes in B0 and B1. Both rest on one complex multiplier,
`jrx_cmul`, which sits inside `jrx_fft` and is lent to `jrx_pwr` through a
port. The arithmetic follows the sections FFT and Split, power and log of the
Klausen-JRX specification, and the Python models `model/fft.py` and
`model/pwr.py` match the RTL bit for bit.

FFT pass
--------

A pass works on the 256 words of hydrophone h, at base 256 (h & 1) of
F(h >> 1). Live hydrophones are taken in order 0 to 3 and the others are
skipped. Every butterfly makes four single-port accesses, and the reads of
butterfly g share a four-slot group with the writes of butterfly g - 1:

.. list-table::
   :header-rows: 1

   * - slot
     - access on the port
     - data path in the same cycle
   * - 4g
     - read b of butterfly g
     - twiddle index of g registered
   * - 4g + 1
     - read a of butterfly g
     - twiddle of g looked up, `a + t` of g - 1 into `wdata`
   * - 4g + 2
     - write a of butterfly g - 1
     - b of g into the multiplier, `a - t` of g - 1 into `wdata`
   * - 4g + 3
     - write b of butterfly g - 1
     - a of g captured

A stage is the groups g = 0 to 128, so 516 slots, and the last write of a
stage lands just before the first read of the next one. No reordering across
stages is needed and no hazard check either. A pass is 8 x 516 = 4,128 cycles.
Reading b first gives the multiplier three cycles between the b data and the
write of a. Requests go out of registers (`f0_req`, `f1_req`, a shared `we`,
`addr` and `wdata`), and a memory sees a request only in a slot that accesses
it.

The butterfly forms `a + t` and `a - t` side by side for each part, and a
flop of its own selects the difference in the write-b slot, which keeps the
wide select off the adders. The 19-bit result is halved and clipped to 16
bits. The specification says every result fits 16 bits, but a full-scale
square-wave tone drives the fundamental to about 41,700 and would wrap it, so
we clip in the RTL and in the model alike. The random and tone inputs of the
bench do not clip.

Multiplier
----------

`jrx_cmul` computes `((dr wr - di wi) >>> 15, (dr wi + di wr) >>> 15)` with
`(wr, wi) = W512^k`, exactly as the specification defines it, for 17-bit
operands. It is pipelined as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t - 2
     - `k` into the index register
   * - t - 1
     - index folded to the first octant, table lookup, sign and swap, into
       the twiddle register (sign and 15-bit magnitude)
   * - t
     - operands and the radix-4 Booth digits of both twiddles registered
   * - t + 1
     - Booth rows of the two products of each part in one carry-save tree,
       the carry out of the low 15 bits computed, two 18-bit rows registered
   * - t + 2
     - final 18-bit add into `mr`, `mi`, valid in cycle t + 3

The twiddle sign is folded into the Booth digits, so no twiddle is ever
negated. Booth rows use the inverted-sign form with one constant row. The
index and twiddle registers load once a butterfly during a pass, one cycle
apart, and every cycle while the multiplier serves the power unit. The index
register keeps the FFT's index multiplexer out of the table path, and the FFT
registers its own index and drives that multiplexer from a copy of `running`.

The port toward `jrx_pwr` carries no handshake. The power unit drives it only
while the FFT is idle, and `jrx_fft` selects its own operands while a pass
runs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing
   * - `mul_k`
     - in
     - 9
     - twiddle index, two cycles ahead of `mul_valid`
   * - `mul_valid`
     - in
     - 1
     - operands valid
   * - `mul_dr`, `mul_di`
     - in
     - 17 signed
     - operand, with `mul_valid`
   * - `mul_out_valid`
     - out
     - 1
     - three cycles after `mul_valid`, low during a pass
   * - `mul_mr`, `mul_mi`
     - out
     - 18 signed
     - product, registered, with `mul_out_valid`

Because the multiplier is clocked by the FFT's clock, the FFT root gate must
stay open through the power phase.

Twiddle table
-------------

`tools/gen_twiddle.py` writes `rtl/jrx_twiddle_rom.sv`. The table holds
`round(32767 cos)` and `round(32767 sin)` for the first octant, 65 entries of
two 15-bit magnitudes. For k = 128 q + r the lookup index is r, or 128 - r
above r = 64 with cosine and sine swapped. The quadrant q swaps them once more
and sets the signs. Before writing, the script rebuilds all 512 values from
the folded table and compares them with `twiddle512` in the model, so a table
that differs from the formula is never written.

Power unit
----------

Bins are taken in the order 0, 64, 1, 65, and so on, so that a B0 word and
its B1 partner are both complete after every 16 bins. Each bin takes four F0
slots (Z[k] and Z[-k] of hydrophone 0, then of hydrophone 1), and F1 runs the
same pattern for hydrophones 2 and 3 one slot later. The split then sees one
hydrophone a cycle in the order 0, 2, 1, 3, pairing the Z[k] word held from
the previous cycle with the Z[-k] word on `rdata`. A hydrophone that does not
contribute gets no reads and no product, and its log counts as 0. The bin's
twiddle index `mul_k` is loaded in the second slot of the bin, so that it is
two cycles ahead of the first product. The word select of the multiplier
operands uses an inverted copy of the slot counter's low bit, because it lies
on the path into the multiplier and the counter bit has many other loads. The
copy is inverted so that synthesis does not merge it with the counter.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - r
     - e and d formed, d sent to the multiplier, e into a three-deep delay
   * - r + 3
     - `Ur = (er + mi) >>> 1` and `Ui = (ei - mr) >>> 1`, magnitudes of
       both registered
   * - r + 4
     - both squares in one carry-save tree, two rows and a low carry
       registered
   * - r + 5
     - final add, `Q = P >> 4` registered
   * - r + 6
     - log2 in format 5.3, masked by the valid flag
   * - r + 7
     - sum of the four logs
   * - r + 8
     - mean after the last hydrophone of a bin, shifted into the B0 or B1
       word register

The log finds the leading one of `Q` by shifting it left by 16, 8, 4, 2 and
1 bits wherever the top of the word is zero, and takes `e` from the shifts
and `f` from the three bits below the leading one. The first RTL searched a
chain over the 29 bits, which was the longest path of the placed chip on the
2,109 um core (8.47 ns at the slow corner). The two forms give the same log
for every 30-bit `Q` (a Yosys SAT proof on a miter of both functions).

The mean takes `S`, `S >> 1`, `(S x 1366) >> 12` or `S >> 2` for one to four
contributors. `b0_wdata` and `b1_wdata` are shift registers behind their own
leaf gates, and `b_req` rises with the pair's last byte, at word `8 slot + w`.
With no contributor the frame is written as zeros.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - range or note
   * - F word parts, a, b
     - 16 signed
     - clipped after each stage
   * - multiplier operand
     - 17 signed
     - `d` reaches -65,536
   * - twiddle
     - sign and 15
     - magnitude at most 32,767
   * - product sum before the shift
     - 33
     - below 2^32 in magnitude
   * - t, m
     - 18 signed
     - at most 92,680
   * - e
     - 17 signed
     -
   * - U
     - 18 signed
     - at most 79,108, kept as a 17-bit magnitude
   * - P, Q
     - 34, 30
     - so the log tops out at 239 and the clip at 255 never acts
   * - L, S
     - 8, 10
     - S at most 956

Measured figures
----------------

Cycle counts are from the unit benches, with start in cycle 0 and `done` in
the cycle given. The FFT raises `done` in the cycle of its last write, and the
power unit one cycle after its last frame write. Cells and slack are from the quick
synthesis and slow-corner STA (1.08 V, 125 C, 8.477 ns, 0.25 ns uncertainty,
register to register), before placement, buffering and hold repair.

.. list-table::
   :header-rows: 1

   * - unit
     - start to done (cycles)
     - cells
     - flops
     - leaf gates
     - worst slack (ns)
   * - `jrx_fft` with `jrx_cmul`
     - 4,128 n + 1 for n live hydrophones (16,513 for four)
     - 5,590
     - 323
     - 6
     - +1.07
   * - `jrx_pwr`
     - 525
     - 3,673
     - 486
     - 7
     - +1.99
   * - both, joined by the multiplier port
     -
     - 9,428
     - 873
     - 13
     - +1.81

The twiddle table alone is about 400 cells and the multiplier with the table
about 5,200, so the multiplier is most of the FFT unit.

Verification
------------

`tests/unit/fft/run.sh` and `tests/unit/pwr/run.sh` write random and stress
data with the models into a scratch folder, build the benches with Verilator
and the clock gate model, and compare every word of the memories after the
run. Words a unit must not touch are preloaded with random data and checked
too.

- `tb_cmul` feeds 4,048 products back to back, every k four times, with
  operands at the extremes (-65,536, 65,535) in a fifth of them.
- `tb_fft` runs the live masks 1111, 1010, 0100 and 0000 with random,
  full-scale square-wave (which clips), pure tone and full-scale random
  inputs.
- `tb_pwr` runs with the real multiplier in an idle `jrx_fft`, for one to
  four contributors and none, band bases 0, 1, 56, 128 and 255 (k up to 382),
  and random, extreme, small and transformed spectra.
