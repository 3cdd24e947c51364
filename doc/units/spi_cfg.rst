SPI slave and register file
===========================

The configuration path has two modules. `jrx_spi` runs on the gated SPI clock
and turns frames into requests, one 16-bit word at a time. `jrx_cfg` runs on
the core clock of the cfg unit, takes each request across, holds every
register and table of the interface document (Klausen-JRX interface,
Registers) and reaches all eleven memories while the chip is idle. The cfg
root gate opens for each SPI word, and while a unit that can raise a status
event runs (det, dmd, mbist, and the sequencer one cycle ahead of an
overrun), so that the counters and flags see every pulse.

Frames
------

We count SCLK rising edges from 1 at the first edge of a frame. The bit
counter and the shift register are cleared asynchronously while `spi_cs_n` is
high, so every frame starts at edge 1.

.. list-table::
   :header-rows: 1

   * - field
     - edges
     - event
   * - command
     - 1-8
     - an unknown command parks the counter
   * - address
     - 9-24
     - read request at edge 24
   * - write word k (k = 1, 2, ...)
     - 16k + 9 to 16k + 24
     - write request at edge 16k + 24
   * - read turnaround
     - 25-32
     - response loaded and bit 15 launched at edge 32
   * - read data
     - 33-48
     - bit 15 taken by the host at edge 33, bit 0 at edge 48

A parked frame does nothing until the select rises. A word is requested only at its sixteenth edge, so a frame cut inside a
word makes no write for it, and raising `spi_cs_n` can never make a write. A
write burst increments the held address after each word, starting with the
second.

Crossing
--------

A completed word is copied into the held registers (`req_addr`, `req_wdata`,
`req_we`) and announced by flipping `req_toggle`. These registers and the
response synchronizer are reset by the core reset only. That reset is
released on `clk`, which is safe here because SCLK is gated off while
`spi_cs_n` is high, and the select is high during reset and 100 ns after it.

The clock cluster takes the toggle through `jrx_sync2` on the ungated core
clock, so a word is seen with the register file stopped. In the register file
one flop compares it with the previous value. The mismatch asks for the
unit's clock and holds until the first edge, which loads the held word through
a leaf gate and starts a fixed sequence of four cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - step 1
     - decode, register and table writes, staging write, memory request
       register set, pulses set
   * - step 2
     - memory request high
   * - step 3
     - table word (preamble tones, hop pattern, tone pairs) registered
   * - step 4
     - memory read data valid, response captured at its end

Every request, write or read, is answered by copying the toggle into
`resp_toggle` together with `resp_rdata`. The SPI side synchronizes
`resp_toggle` and loads `resp_rdata` into the shift register at edge 32 only
if the two toggles agree, and loads zeros otherwise. A held word stays put
for at least 16 SCLK periods (800 ns), while the core loads it at most six
cycles (51 ns) after the toggle. Two of those cycles are the wake-up of the
clock cluster, when every unit clock is stopped.

Turnaround budget
-----------------

The read request flips at edge 24. The core needs up to one cycle until the
first synchronizer stage samples it, one more for a metastable first stage,
two synchronizer cycles, two cycles for the clock cluster to wake when it is
stopped, the load cycle and the four steps:

.. list-table::
   :header-rows: 1

   * - part
     - core cycles
     - time
   * - sampling and metastability
     - 2
     - 17.0 ns
   * - synchronizer and edge flop
     - 1
     - 8.5 ns
   * - wake-up of the stopped clock cluster
     - 2
     - 17.0 ns
   * - load and steps 1-4
     - 5
     - 42.4 ns
   * - request to `resp_toggle`, worst case
     - 10
     - 84.8 ns

The SPI synchronizer samples `resp_toggle` at edges 30 and 31, so the core
has the six periods from edge 24 to edge 30, 300 ns at 20 MHz or 35 core
cycles. The eight turnaround periods are these six plus the two synchronizer
edges. The bench measured at most 59.3 ns (7.0 cycles) without metastability
before the clock cluster could stop; with the wake-up it is two cycles more,
and it has not been measured again.
The value returned is that of the register at step 4, of the table row at
step 3 or of the memory word read in step 2, 40 to 70 ns into the turnaround.
The tables are read a cycle early because their row select reaches every
table bit, and they change only by a write in step 1, so the word is the same.

Registers and access rules
--------------------------

Register and table writes happen in step 1. The unit has eight leaf gates,
one for each group of registers that load together: the held word with the
response, the control sequence, the staging register, the scalar registers,
each of the three tables, and the status flags with the event counters. Inside
a group every register has its own load enable. This costs a multiplexer per
flop, but the simulation of the chip evaluates far fewer gated clocks than with
one gate per register and table row. The load enables and the read selects
come from a one-hot row select and group flags that are decoded from
`req_addr` when the held word is loaded, so that no address net fans out to
the whole read multiplexer. Only the edge flop runs on the unit clock itself,
and the two synchronizer flops sit in the clock cluster.

Field bits above a register's width are ignored on writes and read as 0.
`ADC_DIV` uses bits 7-0 of the written word. The following rules are ours
where the interface document leaves a choice:

- Memory access, `BIST_START` and `CTX_BUSY` writes are accepted only while
  `STATUS.IDLE` is 1, `BIST_BUSY` is 0 and `RX_ENABLE` is 0, because the
  sequencer drops `IDLE` a few cycles after the enable. A
  `BIST_START` written together with `RX_ENABLE` is refused. Refused memory
  accesses and BIST starts set `ACCESS_ERROR`.
- A `CTX_BUSY` write while not idle is ignored without an error.
- `BIST_DONE` is set by the done pulse of the BIST unit and cleared by the
  next accepted start. `BIST_FAIL` reads as `BIST_DONE` and any bit of
  `BIST_RESULT`.
- `DROP_COUNT` and `MISSED_COUNT` saturate at 0xFFFF. The two missed sources
  add 2 when they meet. An event in the cycle of a clearing write is counted
  after the clear. The clear selects the new events after the count adders,
  so that the write decode does not run through them.
- Regions 12-15 read 0 and ignore writes, without an error.

Staging
-------

A memory chunk address is `{region, -, word[8:0], chunk[1:0]}`. Address bit
11 is ignored, and so is bit 10 for C and X, which have 256 words. One
staging register of three chunks (48 bits) serves every memory, because the
highest chunk is taken straight from the held word when the whole word is
written.

.. list-table::
   :header-rows: 1

   * - memory
     - width
     - staged chunks
     - committing chunk
   * - H0-H3, C, B0, B1
     - 64
     - 0, 1, 2
     - 3
   * - X
     - 48
     - 0, 1
     - 2
   * - F0, F1
     - 32
     - 0
     - 1
   * - Q (port A)
     - 16
     - none
     - 0

A write above the committing chunk is dropped. The staging register keeps
its chunks after a commit, so a host can rewrite only the chunks that change.
A read of any chunk reads the whole word and returns the chunk, 0 above the
memory's width. Refused accesses neither stage nor raise a request. The
memory ports share one address and one write enable from the held word, and
each memory has its own request flop, high for exactly one cycle per access.
H0-H3 are written with a full mask by the core multiplexer.

Ports
-----

`jrx_spi`:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `spi_sclk_g`
     - in
     - 1
     - SCLK after the test mux and the select gate
   * - `spi_cs_n`, `spi_mosi`
     - in
     - 1
     - select and data from the pads
   * - `spi_miso`
     - out
     - 1
     - read data, 0 outside the data phase
   * - `rst_n`
     - in
     - 1
     - core reset
   * - `req_toggle`, `req_we`
     - out
     - 1
     - request announcement and direction
   * - `req_addr`, `req_wdata`
     - out
     - 16
     - held address and write data
   * - `resp_toggle`
     - in
     - 1
     - answer of the core
   * - `resp_rdata`
     - in
     - 16
     - read data of the core, stable while the toggles agree

`jrx_cfg`:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk`, `rst_n`, `scan_en`
     - in
     - 1
     - cfg clock, core reset, test enable of the leaf gates
   * - `req_toggle`, `req_addr`, `req_wdata`, `req_we`
     - in
     - 1, 16, 16, 1
     - from `jrx_spi`
   * - `resp_toggle`, `resp_rdata`
     - out
     - 1, 16
     - to `jrx_spi`
   * - `rx_enable`, `strobe_hop`, `live_mask`
     - out
     - 1, 1, 4
     - `CTRL` fields
   * - `rx_enable_rise`, `bist_start`, `busy_set_valid`
     - out
     - 1
     - one-cycle pulses
   * - `busy_set`
     - out
     - 8
     - flags to set, valid with `busy_set_valid`
   * - `adc_div`, `adc_sample_at`, `preamble_len`, `packet_len`,
       `band_base`, `det_threshold`, `det_guard`, `track_margin`
     - out
     - 8, 8, 2, 10, 8, 16, 8, 16
     - configuration registers
   * - `preamble_tones`
     - out
     - 224
     - row c in bits 7c+6 to 7c
   * - `hop_pattern`
     - out
     - 128
     - row i in bits 4i+3 to 4i
   * - `tone_pairs`
     - out
     - 224
     - row p in bits 14p+13 to 14p, `tone1` above `tone0`
   * - `idle`, `bist_busy`
     - in
     - 1
     - levels for `STATUS` and the access rules
   * - `overrun`, `bist_done`, `drop`, `det_missed`, `dmd_missed`
     - in
     - 1
     - event pulses
   * - `bist_result`, `hop_cycles_last`, `hop_cycles_max`, `hop_count`,
       `fifo_level`, `ctx_busy`
     - in
     - 11, 16, 16, 16, 10, 8
     - read-only register values
   * - `<m>_req`, `<m>_we`, `<m>_addr`, `<m>_wdata`, `<m>_rdata`
     - out, in
     - per memory
     - for h0-h3, c, f0, f1, b0, b1, x and q, address 8 bits for c and x

Results
-------

Quick synthesis and slow-corner timing (1.08 V, 125 C) of the unit alone,
registers to registers with ideal clocks:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - leaf gates
     - clock
     - slack
   * - `jrx_cfg`
     - 3,361
     - 858
     - 8
     - 8.477 ns
     - +2.50 ns
   * - `jrx_spi`
     - 263
     - 60
     - 0
     - 50 ns
     - +45.9 ns

In `jrx_cfg` about 460 cells are the memory read multiplexer (576 data bits)
and about 400 the table read (576 bits). The load enables inside the gated
groups take about 920 cells. The testbench in the unit test
directory drives SCLK at 20 MHz against the 117.96 MHz clock and covers
register and table access, bursts with the minimum select hold, cut frames,
memory access while idle and refused, staging and the counters.
