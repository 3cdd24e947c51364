Klausen-JRX interface
=====================

This document gives what is seen at the pins and in the registers of
`jrx_chip`, fully enough to verify the chip from its ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - `clk`
     - in
     - north
     -
     - core clock, 117.96 MHz
   * - `rst_n`
     - in
     - north
     - async
     - chip reset, active low
   * - `spi_sclk`
     - in
     - north
     -
     - SPI clock, mode 0, at most 20 MHz, high for 45 to 55% of the period
   * - `spi_cs_n`
     - in
     - north
     - `spi_sclk`
     - SPI select, active low
   * - `spi_mosi`
     - in
     - north
     - `spi_sclk`
     - SPI data in, sampled on the rising edge
   * - `spi_miso`
     - out
     - north
     - `spi_sclk`
     - SPI data out, launched on the rising edge
   * - `det_strobe`
     - out
     - north
     - `clk`
     - 16-cycle pulse for each grant, or at the end of detect and allocate of every hop (`CTRL.STROBE_HOP`)
   * - `adc_sdata[3:0]`
     - in
     - west
     - async
     - serial data of ADCs 0-3
   * - `adc_bclk`
     - out
     - west
     - `clk` / `ADC_DIV`
     - ADC bit clock
   * - `adc_fsync`
     - out
     - west
     - `adc_bclk`
     - ADC frame sync
   * - `host_clk`
     - in
     - east
     -
     - host port clock, 25 MHz, high for 45 to 55% of the period
   * - `host_rst_n`
     - in
     - east
     - async
     - host port reset, active low
   * - `host_data[7:0]`
     - out
     - east
     - `host_clk`
     - record byte
   * - `host_valid`
     - out
     - east
     - `host_clk`
     - byte valid
   * - `host_ready`
     - in
     - east
     - `host_clk`
     - host takes the byte
   * - `test_mode`
     - in
     - south
     - static
     - `scan_clk` clocks every domain
   * - `scan_en`
     - in
     - south
     - `scan_clk`
     - scan shift enable
   * - `scan_clk`
     - in
     - south
     -
     - scan clock, 25 MHz
   * - `scan_in[3:0]`
     - in
     - south
     - `scan_clk`
     - scan chain inputs
   * - `scan_out[3:0]`
     - out
     - south
     - `scan_clk`
     - scan chain outputs

ADC serial lines
----------------

The chip drives `adc_bclk` and `adc_fsync` from registers on `clk`. A bit slot
is `ADC_DIV` core cycles, with `adc_bclk` high for the first half, and a sample
frame is 24 slots. `adc_fsync` is high for the whole of slot 0. Each ADC
shifts its sample out MSB first in slots 1 to 16, changing `adc_sdata` after
the rising edge of `adc_bclk` that starts the slot; the round trip may take up
to 25 ns. The chip takes each bit at core cycle `ADC_SAMPLE_AT` of its slot
(counting from 0 at the rising edge), after a 2-flop synchronizer. The value
must lie from 6 to `ADC_DIV` - 1, since the pad level is then taken at least
42.4 ns after the `adc_bclk` register's edge, which covers the round trip and
the chip's own `adc_bclk` and `adc_sdata` pad paths (8 ns each). Slots 0 and
17 to 23 are ignored. A sample is written to its history memory in the first
cycle of slot 17.

`adc_bclk` and `adc_fsync` stay low while receive is disabled. The first frame
after receive enable starts with slot 0.

SPI
---

Mode 0: `spi_sclk` idles low, `spi_mosi` is sampled on the rising edge, and
`spi_miso` changes on the rising edge, to be taken by the host on the next
rising edge. Every frame starts with `spi_cs_n` falling and ends with it
rising, at least 25 ns after the last rising edge (CS hold), and `spi_cs_n`
stays high for at least 100 ns between frames. Bits go MSB first.

.. list-table::
   :header-rows: 1

   * - frame
     - bits
     - content
   * - write
     - 8 + 16 + 16n
     - command 0x02, address, then n data words to the address, address + 1, ...
   * - read
     - 8 + 16 + 8 + 16
     - command 0x03, address, eight turnaround bits (ignored), the data word on `spi_miso`

A write frame of n words makes n writes, whatever n is, and a frame cut short
inside a word makes no write for that word. Raising `spi_cs_n` early never
makes a write. The read data is the value at the start of the turnaround. Any
other command byte is ignored until `spi_cs_n` rises.

Address map
-----------

The address is 16 bits. Bits 15-12 select a region.

.. list-table::
   :header-rows: 1

   * - region
     - content
     - words
   * - 0
     - registers and tables
     -
   * - 1-4
     - H0-H3
     - 512 x 64
   * - 5
     - C
     - 256 x 64
   * - 6, 7
     - F0, F1
     - 512 x 32
   * - 8, 9
     - B0, B1
     - 512 x 64
   * - 10
     - X
     - 256 x 48
   * - 11
     - Q
     - 512 x 16

In regions 1 to 11, bits 10-2 are the memory word and bits 1-0 the 16-bit
chunk, chunk 0 holding bits 15-0. Writes of chunks below the highest of the
memory's width go to a staging register, and a write of the highest chunk
(3 for 64 bits, 2 for 48, 1 for 32, 0 for 16) writes the whole word with the
staged chunks. Memory access is accepted only while `STATUS.IDLE` is 1; at
other times a write is dropped, a read returns 0, and `STATUS.ACCESS_ERROR`
is set. A read returns the chunk from the word read at that moment.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - `ID`
     - R
     - 0x4A52
     -
   * - 0x001
     - `CTRL`
     - RW
     - 0
     - 0 `RX_ENABLE`, 1 `BIST_START` (write 1, reads 0), 2 `STROBE_HOP`,
       7-4 `LIVE_MASK`
   * - 0x002
     - `STATUS`
     - R, W1C
     - 0x0001
     - 0 `IDLE`, 1 `BIST_BUSY`, 2 `BIST_DONE`, 3 `BIST_FAIL`,
       4 `ACCESS_ERROR` (write 1 to clear), 5 `OVERRUN` (write 1 to clear)
   * - 0x003
     - `ADC_DIV`
     - RW
     - 60
     - 7-0, even, 12 to 254; a write below 12 gives 12, an odd value is
       rounded down
   * - 0x004
     - `ADC_SAMPLE_AT`
     - RW
     - 32
     - 7-0, 6 to `ADC_DIV` - 1
   * - 0x005
     - `PREAMBLE_LEN`
     - RW
     - 2
     - 1-0: 0 for 8 chips, 1 for 16, 2 or 3 for 32
   * - 0x006
     - `PACKET_LEN`
     - RW
     - 144
     - 9-0, data chips after the preamble, 1 to 1,023
   * - 0x007
     - `BAND_BASE`
     - RW
     - 56
     - 7-0, first bin of the search band, at most 128
   * - 0x008
     - `DET_THRESHOLD`
     - RW
     - 0xFFFF
     - 15-0, compared with the hop maximum of the lane scores shifted right
       by 4
   * - 0x009
     - `DET_GUARD`
     - RW
     - 8
     - 7-0, hops after a grant in which no grant is made
   * - 0x00A
     - `TRACK_MARGIN`
     - RW
     - 64
     - 15-0
   * - 0x00B
     - `CTX_BUSY`
     - R, W while idle
     - 0
     - 7-0, busy flag of each context; a write while idle sets the flags given
   * - 0x00C
     - `HOP_CYCLES_LAST`
     - R
     - 0
     - 15-0
   * - 0x00D
     - `HOP_CYCLES_MAX`
     - R
     - 0
     - 15-0, cleared at receive enable
   * - 0x00E
     - `HOP_COUNT`
     - R
     - 0
     - 15-0, frames written since receive enable
   * - 0x00F
     - `DROP_COUNT`
     - R, W clears
     - 0
     - 15-0, records dropped with the FIFO full, saturating
   * - 0x010
     - `MISSED_COUNT`
     - R, W clears
     - 0
     - 15-0, arrivals with every context busy, and contexts freed on stale frames
   * - 0x011
     - `BIST_RESULT`
     - R
     - 0
     - 10-0, fail flag of H0, H1, H2, H3, C, F0, F1, B0, B1, X, Q
   * - 0x012
     - `FIFO_LEVEL`
     - R
     - 0
     - 9-0, words in the FIFO as seen from the core
   * - 0x020-0x03F
     - `PREAMBLE_TONE[0..31]`
     - RW
     - 0
     - 6-0, band bin of preamble chip c
   * - 0x040-0x05F
     - `HOP_PATTERN[0..31]`
     - RW
     - 0
     - 3-0, tone-pair index of data chip i mod 32
   * - 0x060-0x06F
     - `TONE_PAIR[0..15]`
     - RW
     - 0
     - 6-0 `tone0`, 14-8 `tone1`, band bins

Unlisted addresses read 0 and ignore writes. `LIVE_MASK` changes take effect
at the next hop event. Setting `RX_ENABLE` starts a receive session, which
clears the history-valid and frame-valid counts, `HOP_COUNT` and
`HOP_CYCLES_MAX`. Clearing it lets the current hop finish before
`STATUS.IDLE` rises. `BIST_START` while not idle is refused and sets
`ACCESS_ERROR`.

The detection compares `G >> 4`, the highest lane score of a hop shifted
right by 4, with `DET_THRESHOLD`. The score is a contrast against the band
level, so it grows with the preamble length and not with the received level.
The typical setting is 2,100 times L / 8 for a preamble of L chips (a score
of 33,600 for 8 chips). With 8-chip preambles and long packets this lies only
about 5% above the largest data hops seen in the model's runs. The reset
value 0xFFFF keeps detection off, because scores stay below 2^20.

Host port
---------

The host port is valid/ready on `host_clk`: a byte moves on a rising edge at
which `host_valid` and `host_ready` are both 1. `host_valid` rises only with
a byte, and the byte holds until it moves. Each 16-bit FIFO word is sent as
two bytes, bits 15-8 first.

Records are two words:

.. list-table::
   :header-rows: 1

   * - record
     - word 0
     - word 1
   * - packet start
     - 15-14 `01`, 13-11 context, 3-0 hypothesis d, 0 to 5 in `jrx_chip`
       (`HYPOTHESIS_COUNT` 6), a compression of -0.5% + 0.2% d
     - first data frame `F0`
   * - chip
     - 15-14 `10`, 13-11 context, 9-0 chip index
     - 15-8 `m1`, 7-0 `m0`

A gap in the chip indices of a context, or a chip record before its packet
start, means that records were dropped, and `DROP_COUNT` counts them.

Context words
-------------

Contexts can be seeded over SPI while idle by writing X word `c` (region 10)
and setting the flag in `CTX_BUSY`. Each 16-bit chunk holds whole fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - at a grant
   * - 47-32
     - first data frame `F0`
     - the hop number of the grant
   * - 31-16
     - timing offset `tau`, signed, 1/65,536 frame
     - 0
   * - 15-12
     - hypothesis
     - the granted lane
   * - 11-10
     - unused, kept
     - 0
   * - 9-0
     - next chip index
     - 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - sample write and polyphase read of one history memory
     - the sample write wins; the four lanes stall one cycle
   * - SPI memory access and the datapath
     - SPI access only while idle; otherwise refused with `ACCESS_ERROR`
   * - BIST start while receiving or while an SPI access is pending
     - refused with `ACCESS_ERROR`
   * - BIST start while the host reads
     - the host read side stops after its current byte, BIST runs, the FIFO
       is flushed, and the host side resumes with an empty FIFO
   * - FIFO full
     - the whole record is dropped and counted; reception never waits
   * - all contexts busy at a grant
     - the arrival is dropped and counted in `MISSED_COUNT`
   * - several lanes detect in one hop
     - one grant a hop, on the lane where the peak hop's balance sums fall
       through zero nearest its strongest score (specification, Detector and
       allocator)
   * - detections in successive hops
     - suppressed for `DET_GUARD` hops after a grant
   * - two SPI writes to one register in one frame
     - applied in order
   * - `CTX_BUSY` write and a grant
     - cannot meet, since the write needs idle
   * - writes to other registers and tables while receiving
     - take effect in the next cycle, so the hop being processed (for
       `ADC_DIV` and `ADC_SAMPLE_AT`, the sample being received) may use the
       old value in some phases and the new one in later ones
   * - writes to `CTRL` while a hop is processed
     - `LIVE_MASK` at the next hop event; `RX_ENABLE` low after the hop
   * - `RX_ENABLE` set again before `STATUS.IDLE` rises
     - the hop being processed finishes on its own samples in the old
       session, and the busy flags are cleared after it; the new session
       then starts as one from idle (sample 0 first, counts cleared), and
       `STATUS.IDLE` stays 0
