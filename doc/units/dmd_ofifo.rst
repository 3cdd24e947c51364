Demodulator and output FIFO
===========================

`jrx_dmd` serves the eight demodulator contexts with one datapath. After the
detector has granted (or not) in a hop, the sequencer starts the demodulator,
which reads each busy context from X, decides whether its next chip is
ready, reads the frame bytes it needs from B0 and B1, forms the two tone
metrics and the early-late decision, writes the record and writes the
context back. `jrx_ofifo` keeps the FIFO pointers in Q, reads Q on port B in
the host domain and sends every word as two bytes on the host port.

Context word
------------

The layout is chosen so that each SPI chunk of an X word holds whole fields
(Klausen-JRX interface, Address map).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - at a grant
   * - 47-32
     - first data frame `F0`
     - `grant_frame`
   * - 31-16
     - `tau`, signed Q16 frames
     - 0
   * - 15-12
     - hypothesis `d`
     - `grant_hyp`
   * - 11-10
     - unused, kept through a write-back
     - 0
   * - 9-0
     - next chip index `i`
     - 0

A seeded hypothesis above `HYPOTHESIS_COUNT - 1` uses the constants of the
last hypothesis. The model builds a word with `model.dmd.x_word`.

Chip positions
--------------

Positions are kept relative to the newest frame `n`, with `F0 - n` taken as a
signed 16-bit difference, so the frame counter may wrap. With `S = 65536 + D`
the position of half-chip `j` is

    T(j) = (F0 - n + 2i) * 65536 + tau + 2 i D + floor(D / 2) + j S

which equals the definition of the specification (Demodulator), because
`floor(S / 2) - 32768 = floor(D / 2)`. `i D` comes from a serial multiplier
(ten steps, started from `floor(D / 4)` so that one add gives `T(0)`). The
tone bins use the same multiplier: with `G = 65536 + E` and `b = BAND_BASE +
t`, `Bq = 8 t + floor((b E + 4096) / 8192)`, which equals the shared Doppler
model, the rounding taken as bit 12 of the product.
`D` and `E` are the only per-hypothesis constants, computed at elaboration.

One 33-bit adder walks the positions in steps of `-S`, `+S` and `+2S`:
`T(0)`, `T(-1)` (stale check), `T(1)`, then `T(1) + S` at the adder output
(ready check), `T(1)` and `T(0)` taps, `T(-1)` taps, `T(2)` taps. The step is
selected one cycle ahead from flops, because the adder is the longest path,
and the adder is written as a Kogge-Stone adder with the step direction as
its carry in, which maps to a shorter path than the generic adder (synthesis
still shortens parts of it back into a chain). The integer part of the start position is loaded in the first
multiplier cycle from the context register rather than from the X read data,
which also drives the wide hop pattern select.

Decisions that the specification leaves open:

- A context whose frame of `T(-1)` is older than `n - 63` is freed, pulses
  `missed` and writes no record. Otherwise it reads frames of age 63 or
  less, and one that is not held reads as 0.
- A context is served for at most one chip a hop. A chip lasts two frames, so
  a context on time never falls behind, and a seeded context that is behind
  gains about one frame a hop.
- A context is freed after chip `i` when `i + 1 >= PACKET_LEN`, so a seeded
  context beyond the packet length emits one chip and is freed.
- A chip that is not ready leaves the context untouched. A processed chip
  writes the context back even when it was the last one.

Metrics and tracking
--------------------

Every tap is one read of one frame word for one bin of one frame. A tone at
one position needs four taps, weighted `(8 - phi or phi) * (8 - psi or psi)`.
The taps of `T(1)` and `T(0)` for both tones (16) give `E_tone0` and
`E_tone1`. The taps of `T(-1)` and `T(2)` for the stronger tone (8) are
subtracted and added into one sum, so that tracking compares `late - early`
with the margin once each way. The difference lies within 16,320 either way,
so the margin saturates at 16,383 without changing a decision.

A tap whose bin is outside 0 to 127 or whose weight is zero makes no read and
adds zero. Read data is used two cycles after the request, selected to a
byte in the next cycle and multiplied and accumulated in the cycle after
that.

Per-hop schedule
----------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - context select
     - 1
   * - X read and context load
     - 3
   * - chip offset multiply and position steps
     - 14
   * - tone bin multiplies (only for a ready chip)
     - 22
   * - taps of `T(1)` and `T(0)`, drain
     - 20
   * - record
     - 2
   * - taps of `T(-1)` and `T(2)`, drain
     - 13
   * - write-back
     - 1

A ready chip takes 76 cycles, a busy context with no ready chip 19, a stale
one 17 and a free one 1. With all eight contexts ready the hop takes 610
cycles from `start` to `done` (measured).

Records
-------

A grant (accepted only while the demodulator is idle, which the hop order
gives) writes the whole X word and the packet start record in the next two
cycles. A `start` that arrives meanwhile waits. Before each record the
demodulator compares `fifo_free` with 2 and either writes both words in
consecutive cycles or pulses `drop`. The checks are at least 40 cycles
apart, while `jrx_ofifo` shows a written word in `fifo_free` two cycles
later.

`tone_pairs` carries pair `p` in bits `14p + 13 .. 14p`, with `tone1` in the
upper seven bits.

Output FIFO
-----------

Both pointers are 10-bit binary counters with a Gray copy, and each Gray copy
crosses through ten `jrx_sync2`. The core side counts

    used = write - read (synchronized), level = min(used, 512), free = 512 - level

with level and a host-running flag registered. The synchronized read pointer
is decoded from Gray to binary into a register of its own, because the decode
chain and the subtraction together did not fit one cycle after placement. The
core therefore sees a host read one cycle later, which only keeps the FIFO
looking fuller for that cycle. A pointer that jumps at a flush or reset can
cross torn for a cycle, which the saturation turns into a full FIFO for that
cycle.

The read side fetches a word, waits two cycles for the data, shows the high
byte and then the low byte, and takes 6 host cycles a word when the host is
always ready. A word is fetched only when the synchronized write pointer
differs from the read pointer, and the read pointer moves with the fetch.

.. list-table::
   :header-rows: 1

   * - event
     - core side
     - host side
   * - `rst_n` (clears the host side too)
     - pointer and level cleared
     - pointer cleared, stopped, `host_valid` low
   * - `host_rst_n`
     - pointer held at zero and every write refused while
       `host_reset_level` is low, `fifo_free` 0
     - pointer cleared, stopped, `host_valid` low
   * - `flush`
     - pointer cleared
     - pointer held at zero while stopped

A stopped read side leaves the stop three cycles after it sees `stop_req`
low, so a write pointer cleared before the release has arrived.

The core side takes the host reset only as `host_reset_level`, which is the
core copy `rst_host_core_n` after one more `jrx_sync2` on the ungated clock,
because that copy asserts at any time against `clk`. The write side therefore
sees a host reset two core cycles after the copy falls.

BIST handshake
--------------

`stop_req` crosses into the host domain. The read side finishes the byte it
shows (the host must take it), drops the rest of that word, or drops a word
it has fetched but not yet shown, and then stops with its pointer at zero.
The stopped flag is a flop that crosses back as `stop_ack`, which is also
high while `host_reset_level` is low. During BIST the port-B clock is `clk`
and the read side stays stopped, so `qb_req` stays low while BIST reads port
B. The flush clears the write pointer, and the read side resumes with an
empty FIFO after `stop_req` falls.

The write side's root gate is requested while the demodulator or the self
test runs, while the FIFO holds words, and while `reset_edge` is high. That
output compares the host reset seen in the core with the copy the write side
took at its last edge, so an edge of the host reset asks for the clock with
every unit stopped and holds until the write side has seen it.

Leaf gates
----------

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - enable
   * - `u_x_gate`
     - context word and pair index (52)
     - grant, context load, write-back
   * - `u_bin_gate`
     - tones and tone bin positions (38)
     - after the position steps and each tone multiply
   * - `u_rec_gate`
     - record word (16)
     - record cycles
   * - `u_write_gate`
     - write pointer (20)
     - write, flush, host side in reset
   * - `u_read_gate`
     - read pointer (20)
     - fetch, stopped
   * - `u_data_gate`
     - host byte (8)
     - byte load

Results
-------

Quick synthesis and slow-corner timing of each unit (1.08 V, 125 °C,
8.477 ns with 0.25 ns uncertainty, no wires):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - worst slack
   * - `jrx_dmd`
     - 2,566
     - 317
     - +0.17 ns (position adder)
   * - `jrx_ofifo`, core side
     - 379
     - 112
     - +2.99 ns

The demodulator testbench (`tests/unit/dmd/run.py`) runs 600 hops for each
of 6, 8 and 12 hypotheses against the model, with the frame-valid count of
the frames written so far, random frames, grants,
seeded contexts (stale, future, beyond the packet length, all eight ready at
once), settings changes and small FIFO budgets, and compares every record
word, the drop and missed pulses and busy flags of every hop, and the final
X words. The FIFO testbench (`tests/unit/ofifo/run.sh`) checks the byte
stream word by word under random back-pressure, a full FIFO, host and core
resets alone mid-traffic, BIST stops with the host reading and holding a
byte, and a stop with the host side in reset. Both comparisons were seen to
fail on a changed expected word, and the demodulator's on its RTL with
floored bin positions (3 of 3 counts).
