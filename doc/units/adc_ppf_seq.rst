ADC receiver, polyphase filter and hop sequencer
================================================

These notes cover `jrx_adc`, `jrx_ppf` and `jrx_seq`, the three units that
take samples from the serial ADCs, filter one hop of history into F0 and F1
and step the other units through each hop. The bit-exact models are in the
`model` package (`adc`, `ppf`, `prototype`).

ADC receiver
------------

One divider and slot counter drive `adc_bclk` and `adc_fsync` for all four
ADCs. Count 0 of a slot is the cycle in which the registered `adc_bclk` is
high for the first time, and it stays high for counts 0 to `ADC_DIV`/2 - 1.
`adc_fsync` is high for the whole of slot 0. The first cycle with `rx_enable`
high loads count 0 of slot 0 into the registers, so the first frame begins
one cycle after receive enable, and both lines drop at the first edge with
`rx_enable` low. The core drives this input with the sequencer's `session`,
not with `CTRL.RX_ENABLE` (Receive session below).

Each `adc_sdata` bit passes a `jrx_sync2`. The synchronizer output seen at
count `ADC_SAMPLE_AT` = s is the pad level taken at the edge that ends count
s - 2, which is (s - 1) core cycles after the edge of the `adc_bclk` register.
The bit reaches that synchronizer after the register-to-pad path of `adc_bclk`,
the round trip through pads, board and ADC (at most 25 ns) and the pad path of
`adc_sdata`. The constraints bound each pad path to 8 ns, so (s - 1) cycles
must cover 41 ns plus the clock skew between the two registers, and s = 6
(42.4 ns) is the smallest count that does. The bit then holds until the next
rising edge, which gives the window below.

.. list-table::
   :header-rows: 1

   * - `ADC_DIV`
     - slot
     - `adc_bclk` high
     - usable `ADC_SAMPLE_AT`
     - default and pad sample time
   * - 60
     - 508.6 ns
     - counts 0-29
     - 6 to 59
     - 32, 262.8 ns after the rising edge
   * - 12
     - 101.7 ns
     - counts 0-5
     - 6 to 11
     - 8, 59.3 ns after the rising edge

One slot at `ADC_DIV` = 12 and `ADC_SAMPLE_AT` = 8, in core cycles of
8.477 ns::

    count          0    1    2    3    4    5    6    7    8    9   10   11    0
    adc_bclk      _/~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\___________________________/~~
    adc_sdata     old bit | new bit from 25 ns at the latest ..................
    pad taken                                     ^ edge ending count 6, 59.3 ns
    bit shifted in                                          ^ edge ending count 8

Four 16-bit shift registers take the bits of slots 1 to 16, MSB first. Each
sits behind its own leaf gate, which opens only at the sample point of a data
slot of a live hydrophone, so the register needs no enable and holds the
finished sample through slot 17.

Sample writes
~~~~~~~~~~~~~

Sample s (numbered from 0 at receive enable) is written in the first cycle
of slot 17, that is cycle R + 1 + (24 s + 17) `ADC_DIV` when R is the first
cycle with `rx_enable` high. `h_req` carries the live mask, `h_addr` is
s[10:2] and `h_wmask` selects lane s mod 4. `h_wdata` holds the four shift
registers, hydrophone h in bits 16h+15..16h, so the core must present
`{4{h_wdata[16h+15:16h]}}` to Hh. `ppf_stall` is a register loaded with the
same condition as `h_req`, so it is high in exactly the write cycles.
`sample_index` changes in the write cycle to the number of the sample being
written. `h_addr` and the lane of `h_wmask` come from two registers loaded
with the index, so that the delay cells that the history memories' input
hold needs sit on registers that feed only those pins, and not ahead of the
index's own increment. They reset to zero, and receive enable loads them
with the index.

`hop_event` is high in the cycle after the write of sample 256 i + 255. The
same edge loads `LIVE_MASK` into `live` and updates the history counts, so the
next hop's samples and the polyphase pass of this hop both use the new mask.
A hydrophone becomes live only at a hop boundary, so we count history in
hops. A count grows when the hydrophone was live in the hop just written and
stays live, is cleared otherwise, and saturates at 8, which is exactly 2,048
samples. `hist_valid` is its top bit.

The writer flags the last write of a hop in a register of its own, loaded
with the write when the index ends in 254. `hop_next`, which asks the clock
controller for the sequencer's clock a cycle ahead of `hop_event`, therefore
leaves that register and not the index compare. The writer is clocked about
3.6 ns after the controller, and the compare ahead of the request missed
setup there.

The receiver needs its clock in the first cycle with `rx_enable` low, in
which it clears `adc_bclk`, `adc_fsync`, `h_req` and `hop_event`. A write
requested for that cycle still takes place, but no hop event follows it.

Only the divider count is on the unit clock, which runs for the whole
session. The other registers load through leaf gates that
open only when they can change:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open in the cycles of
   * - `u_slot_gate`
     - running flag, slot, `adc_bclk`, `adc_fsync`
     - receive disabled, the start, slot end and half-slot end
   * - `u_sync_gate`
     - the four synchronizers
     - counts s - 2 and s - 1 (mod `ADC_DIV`), s = `ADC_SAMPLE_AT`
   * - `g_receiver[h].u_gate`
     - shift register h
     - the sample point of a data slot, hydrophone h live
   * - `u_writer_gate`
     - `h_req`, `ppf_stall`, `hop_event`, sample index
     - the start, the write decision and the two cycles after it
   * - `u_live_gate`
     - `live`, history counts
     - the start and the cycle before `hop_event`

The synchronizers see the same two edges as a free-running pair before each
sample point, so they deliver the same bit. For `ADC_SAMPLE_AT` below 2 those
edges lie at the end of the previous slot. Two outputs announce events a
cycle ahead for the root gates: `write_next` (a history write follows) for
the H memories, and `hop_next` (`hop_event` follows) for the sequencer.

Polyphase filter
----------------

Read schedule
~~~~~~~~~~~~~

The pass reads 2,048 taps, branch p from 511 down to 0 and m from 3 down to
0. With the tap counter q running from 0, p = 511 - q[10:2] and m = 3 - q[1:0],
so both addresses come from q without a multiplier:

- the sample n - p - 512 m is n + 1 + {q[1:0], q[10:2]} (mod 2,048),
- the stored index of h[p + 512 m] is {q[1] ^ q[0], q[10:2] ^ q[1]}, which is
  p, p + 512, 1023 - p and 511 - p for m = 0 to 3.

One C read per tap is shared by the four lanes, and every live lane reads its
own H memory at the same address.

MAC pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - request registers (`h_req`, `h_addr`, `c_req`, `c_addr`, lanes of the sample and coefficient)
   * - t + 1
     - SRAM output register in the wrapper
   * - t + 2
     - lane select of `c_rdata` and `hN_rdata` and Booth recoding, into the
       operand registers of each lane (sample and 24 row selects)
   * - t + 3
     - eight radix-4 rows and a constant row reduced by 3:2 compressors to a
       carry-save product, added by two more 3:2 levels into the carry-save
       accumulator (two 34-bit rows)
   * - t + 4
     - 34-bit add of the accumulator rows, bits 33 to 15 registered
   * - t + 5
     - branch end: `sat16(acc >>> 15)` into the F word registers
   * - t + 6
     - F write of lanes 0 and 2
   * - t + 7
     - F write of lanes 1 and 3, with `done` after the last pair

The operand registers sit in each lane because the shared select and Booth
recoding of one coefficient, driving the rows of four lanes across the die,
took over 9 ns after placement. The accumulator is kept in carry-save form, so
its loop has no carry chain, and the one add is made in the next cycle from
flops. Its clear flag has two copies, one for each row.

The 34-bit accumulator holds any sum of four products exactly, including four
products of -32,768 by -32,768. The odd branch 2k+1 (the imaginary part)
finishes four cycles before the even branch 2k, so lanes 0 and 2 keep it in
the low half of their F word register and lanes 1 and 3 in a hold register.
F0 and F1 share one address register.

The ppf has three leaf gates. Lanes 0 and 1 share one, lanes 2 and 3 the
other, and each is open while either lane has an operand, an accumulation or
a sum to load. The operand and accumulator registers load in every open
cycle, but the Booth row selects are zero when the lane has no valid read, so
the product pair then sums to zero modulo 2^34 and the accumulated sum stays
the same. This avoids a hold multiplexer in the accumulator loop. A lane
that is not live therefore keeps its accumulated sum unchanged, issues no H
request and writes nothing. The third gate serves the F word and hold registers, each with its
own load enable.

With `start` in cycle S, the first request is in S + 2, the last in
S + 2049 + stalls, and `done` is in S + 2056 + stalls. The start pulse only
loads the tap counter and the newest index, and the addresses are formed
from those registers, because the pulse comes from the sequencer on the far
side of the die (route_16: 2.9 ns of wire ahead of the address adder). The
sequencer starts the pass two cycles after the hop event, so the phase takes
2,048 + 10 cycles plus one per stalled read. With no live lane, `done` follows `start` in the
next cycle and no memory is requested.

Stalls
~~~~~~

A sample write takes the H port in the cycle in which `ppf_stall` is high, and
the read presented in that cycle is lost. The request registers hold their
tap, so it is repeated in the next cycle, and the lost read leaves a bubble in
the valid pipeline, in which the product is zero and the accumulator holds.
The C read of that cycle is made and discarded, which costs one C access per
stall. A stall outside the request window has no effect. At `ADC_DIV` = 12 a
pass meets seven writes, at 60 one.

Overwrite margin
~~~~~~~~~~~~~~~~

Sample n + 1 + j replaces the tap read at request index 4 j, and it is written
(j + 1) T - 1 cycles after the hop event, where T = 24 `ADC_DIV` is the
sample period. The request for index 4 j is made about 3 + 4 j cycles after
the hop event, so the smallest margin is at the first tap: 284 cycles at
T = 288. A write before the first request destroys the oldest tap, which is
why the pass must start within one sample period. The RTL asserts, at every
read that takes place, that the number of samples written since n plus the
distance of the tap behind n stays below 2,048, using `write_index`.

Hop sequencer
-------------

The sequencer is idle until it accepts a hop event while no hop is in
progress. It then runs the phases ppf, fft, pwr, corr, det and dmd in turn.
Entering a phase sets a launch flag, and the start pulse follows one cycle
later, so each unit starts two cycles after the previous done (two cycles
after the hop event for the ppf). `hop_done` is high in the cycle after the
dmd done, and the sequencer is free for the next hop event in that cycle.

A hop event while a hop is in progress raises `overrun` for one cycle and is
otherwise skipped. It still takes a hop number, so `frame_number` keeps time,
and it clears the frame-valid count, because the slot of the skipped frame
still holds a frame 64 hops old.

Receive session
~~~~~~~~~~~~~~~

`session` is the receive enable as the ADC unit and the sequencer's own
counters see it. It rises when `rx_enable` is high and no hop is in flight
after the edge, and falls at the first edge with `rx_enable` low. After it
falls the session closes once no hop is in flight, at the earliest one edge
later, since the ADC unit sees the end one edge late and can still raise a
hop event. The close raises `busy_clear` and, unless `rx_enable` is high
again, `idle`.

- `rx_enable` low, then high again while the last hop is processed: that hop
  keeps its samples, frame number and counts, because the ADC unit has
  stopped and nothing is cleared until it is done. At its end `busy_clear`
  and the new `session` rise on one edge, and `idle` stays low.
- The new session then starts exactly as one from idle: `rx_enable_rise`
  follows one cycle after `session`, and the ADC unit starts with sample 0.

Unit enables
~~~~~~~~~~~~

The enables are registers meant for the root gates in `jrx_clkrst`. Each rises
one cycle before its unit's start pulse and falls in the third cycle after the
done pulse that ends it, so the last cycle with the enable high is done + 2.

.. list-table::
   :header-rows: 1

   * - enable
     - high from
     - last high cycle
   * - `ppf_enable`
     - ppf start - 1 (hop event + 1)
     - ppf done + 2
   * - `fft_enable`
     - fft start - 1
     - pwr done + 2, since pwr uses the FFT's multiplier
   * - `pwr_enable`, `corr_enable`
     - start - 1
     - done + 2
   * - `det_enable`
     - det start - 1
     - `hop_done` + 20, covering the 16-cycle strobe of a grant or of the hop
   * - `det_enable`, at receive enable
     - cycle of `rx_enable_rise`
     - `rx_enable_rise` + 2
   * - `dmd_enable`
     - dmd start - 1, and the cycle of `busy_clear`
     - dmd done + 2, and `busy_clear` + 2

A `CTX_BUSY` write while idle also needs the dmd clock, which the core must
add to the dmd root gate enable.

Counters
~~~~~~~~

- `frame_number` is the number of the hop in progress, counted from 0 at
  receive enable over every hop event, skipped ones included.
- `hop_count` (`HOP_COUNT`) counts pwr done pulses, that is frames written.
- `hop_cycles_last` and `hop_cycles_max` (`HOP_CYCLES_LAST`, `HOP_CYCLES_MAX`)
  take, at the det done, the number of cycles from the cycle after the hop
  event up to and including the det done cycle, saturating at 65,535.
- The frame-valid count is updated at the pwr done: it grows by one, up to 64,
  when `frame_contrib` is high and is cleared otherwise. `detect_enable` is
  high when the count after this frame and the count after the previous frame
  are both at least 18, 34 or 64 for `PREAMBLE_LEN` 0, 1 and 2 or 3.
- `idle` is high while no session is open, from the close of a session to
  the start of the next. It is 1 after reset. `busy_clear` is high for one
  cycle at each close.

The session start (`rx_enable_rise`) clears the hop numbers, `hop_count`,
`hop_cycles_max`, the frame-valid count and `detect_enable`.

The sequencer is stopped between hops. Its output `active` is high while any
register is away from its rest state (phase idle, every pulse, tail, enable
and hold count at 0, `idle`, `session` and its copy up to date), and with
it low no register changes on the next edge unless a hop event comes. The
core asks for the sequencer's clock with `active`, with `hop_next` from the
ADC unit and with `hop_event` itself, so the unit sees the event and leaves
its rest state on the next edge.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - `clk`, `rst_n`, `scan_en`
     - in
     - core clock, core reset, test enable of the leaf gates
   * - `rx_enable`
     - in
     - `CTRL.RX_ENABLE`
   * - `hop_event`
     - in
     - from `jrx_adc`
   * - `preamble_len[1:0]`
     - in
     - `PREAMBLE_LEN`
   * - `frame_contrib`
     - in
     - from `jrx_pwr`, valid with its done
   * - `ppf_done` ... `dmd_done`
     - in
     - done pulses of the six units
   * - `ppf_start` ... `dmd_start`
     - out
     - start pulses
   * - `ppf_enable` ... `dmd_enable`
     - out
     - root gate enables
   * - `frame_number[15:0]`
     - out
     - to pwr, corr, det and dmd
   * - `hop_count[15:0]`, `hop_cycles_last[15:0]`, `hop_cycles_max[15:0]`
     - out
     - `HOP_COUNT`, `HOP_CYCLES_LAST`, `HOP_CYCLES_MAX`
   * - `frame_valid_count[6:0]`, `detect_enable`
     - out
     - frame-valid count, and its condition for det
   * - `busy`, `idle`
     - out
     - hop in progress, `STATUS.IDLE`
   * - `overrun`
     - out
     - pulse per skipped hop event, sets `STATUS.OVERRUN`
   * - `busy_clear`, `hop_done`, `rx_enable_rise`
     - out
     - pulses to dmd, det and det
   * - `session`
     - out
     - receive session, to the ADC unit and its root gate request
   * - `active`
     - out
     - request of its own root gate

Results
-------

Quick synthesis and slow-corner STA (1.08 V, 125 C) at 8.477 ns with 0.25 ns
uncertainty, registers only. The ppf was run from a copy without its
assertion, because the netlist keeps an assertion as a behavioural block that
STA cannot read. Tie cells are counted apart, since they only drive constant
bits of named wires in the unit netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - tie cells
     - flops
     - leaf gates
     - worst slack
     - critical path
   * - `jrx_adc`
     - 381
     - 1
     - 126
     - 4
     - 4.745 ns
     - slot count compare
   * - `jrx_ppf`
     - 6,058
     - 209
     - 618
     - 3
     - 0.136 ns
     - accumulator add
   * - `jrx_seq`
     - 580
     - 3
     - 141
     - 2
     - 4.489 ns
     - phase decode

Each of the four MAC lanes takes about 1,370 cells, most of it the Booth
rows and compressors, since the library has no full-adder cell.

Unit testbenches (Verilator) compare the RTL with the models:

.. list-table::
   :header-rows: 1

   * - testbench
     - cases
     - result
   * - `tests/unit/adc`
     - `ADC_DIV` 60 (`ADC_SAMPLE_AT` 32) and 12 (8), 25 ns round trip,
       random slot filler, two receive segments, live mask changes
     - 3,120 writes and 12 hop events each, all equal to the model
   * - `tests/unit/ppf`
     - prototype and random noise, extreme coefficients with 333 saturated
       outputs, tones, one lane, no lane, stalls every 288 or 1,440 cycles
     - all F words equal to the model, `done` at S + 2054 + stalls
   * - `tests/unit/ppf`, overrun
     - a sample write every three cycles
     - the overwrite assertion fires
   * - `tests/unit/seq`
     - 80 hops with stub units, one overrun, one dark frame, receive disable
       in the last hop
     - starts, enables, counters and idle as above

At `ADC_DIV` = 12 with a 25 ns round trip and no pad delay, `ADC_SAMPLE_AT`
from 4 to 11 gives the right samples and 2 does not. The simulation has no
pad paths, so it shows the round trip's share of the window only.
