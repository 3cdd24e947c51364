Infrastructure units
====================

The infrastructure is everything that the signal units stand on: the SRAM
wrappers, the clock cluster with its reset synchronizers, the memory self test
and the pad ring. It holds no datapath.

Memory wrappers
---------------

Every macro sits in a wrapper together with its clock gate and the register
that takes its output. The gate is enabled by `req | bist_req`, so the macro
clock pulses only in cycles that access it. The register loads through its own
leaf gate in the cycle after a read, so read data is valid two cycles after
the request and holds until the next read. `A_DLY` and `B_DLY` are tied to 1,
the BIST mask pins are tied high, and the one `bist_data` bit is fanned out to
every BIST data input.

Beside each read register sits its BIST compare (`jrx_bist_check`). In a
cycle with `bist_compare` high it compares the read register with all ones if
`bist_expect` is 1 and with all zeros otherwise, and a mismatch sets
`bist_fail`. The flag holds until `bist_clear`. The flag flop has its own leaf
gate on `clk`, enabled by `bist_compare | bist_clear`, so it is clocked only
during BIST and the gate is its only load enable. The compare is kept at the
read register because the macros sit up to 2 mm from the controller and their
read registers get a late clock, so a compare across the chip does not fit in
one cycle. The controller sends registered strobes out, and the flags come
back to the register file as flop outputs.

.. list-table::
   :header-rows: 1

   * - module
     - macro
     - memories
     - write mask
   * - `jrx_sram_512x64`
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - H0-H3, B0, B1
     - `wmask` input (tied high for B0, B1)
   * - `jrx_sram_256x64`
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - C
     - tied high
   * - `jrx_sram_512x32`
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - F0, F1
     - tied high
   * - `jrx_sram_256x48`
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - X
     - tied high
   * - `jrx_sram_2p_512x16`
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - Q
     - tied high

The single-port wrappers share one port list. Widths are given for the
512x64 wrapper, and the others scale `addr`, `wdata` and `rdata` to their
size and have no `wmask`.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk`, `rst_n`, `scan_en`
     - in
     - 1
     - clock of the memory's root gate, core reset, test enable of the two
       leaf gates
   * - `idle`
     - in
     - 1
     - high while no agent may use the memory (checked only)
   * - `req`, `we`
     - in
     - 1
     - access and write, from registers of the unit
   * - `addr`
     - in
     - 9
     - word address
   * - `wdata`, `wmask`
     - in
     - 64
     - write data and bit mask
   * - `rdata`
     - out
     - 64
     - read register
   * - `bist_en`, `bist_req`, `bist_we`, `bist_data`
     - in
     - 1
     - BIST port
   * - `bist_addr`
     - in
     - 9
     - BIST address
   * - `bist_compare`, `bist_expect`, `bist_clear`
     - in
     - 1
     - compare strobe, expected bit and flag clear, registered in the controller
   * - `bist_fail`
     - out
     - 1
     - sticky fail flag

The FIFO wrapper has port A on `clk` with `a_req`, `a_we`, `a_addr`,
`a_wdata` and `a_rdata`, and port B on `clk_b` with `b_req`, `b_addr` and
`b_rdata`. Port B only reads, so its write enable is tied low. Port B has its
own gate and read register on `clk_b`, which is the output of the glitch-free
mux of the host gate's clock and the clock of the X and Q root gate. Its
BIST read request is `bist_b_req`. Each port has its own compare and flag,
port A on `bist_compare` and `bist_fail`, port B on `bist_b_compare` and
`bist_b_fail`. Both flags are on the wrapper's core-side clock. Port B is
read by BIST only while the mux gives it the core clock, so its read
register does not change while the flag can load. The port B read flag has
no reset, because a host reset must never hold it while BIST reads port B
on the core clock.

Each wrapper asserts that the macro clock never pulses without a request on
the port selected by `bist_en`, and that the memory is never enabled while
`idle` is high. Port B is not checked against `idle`, since the host drains
the FIFO while the chip is idle.

Clock cluster
-------------

`jrx_clkrst` holds the three test muxes (`clk`, `spi_sclk` and `host_clk` go
to `scan_clk` when `test_mode` is 1), the master gate, the root gates and
their controller, the reset synchronizers, the SPI word synchronizer and the
glitch-free mux of FIFO port B. The test muxes are `sg13g2_mux2_2`
instances, so that synthesis keeps one known cell on each clock path.

.. list-table::
   :header-rows: 1

   * - output
     - source
     - gate enable
   * - `clk_core`
     - `clk` after its test mux
     - none (master gate, reset and SPI synchronizers)
   * - cluster clock (internal)
     - `clk_core` through `u_master_gate`
     - registered OR of every request and every open root gate
   * - `clk_adc` ... `clk_seq`
     - cluster clock through `g_unit_gate[0]` to `[10]`
     - registered request of the unit
   * - `clk_memory[4:0]`
     - cluster clock through `g_unit_gate[11]` to `[15]`
     - registered request of H0-H3, C, F0 and F1, B0 and B1, X and Q
   * - `clk_spi`
     - `spi_sclk` after its test mux
     - `~spi_cs_n`
   * - `clk_host`
     - `host_clk` after its test mux
     - `host_enable`, registered on the host clock
   * - `clk_host_mux`
     - glitch-free mux of `clk_host` and `clk_memory[4]`
     - none (FIFO port B)

The eleven unit requests are `adc_enable`, `ppf_enable`, `fft_enable`,
`pwr_enable`, `corr_enable`, `det_enable`, `dmd_enable`, `ofifo_enable`,
`cfg_enable`, `mbist_enable` and `seq_enable`, and the five memory requests
are `memory_enable[4:0]`. The controller registers them behind the master
gate, so each gate latch sees a flop output. The registers load through a
leaf gate that opens only when a request differs from its register, which
gives the same values as loading on every edge.

While the cluster runs, a request that is high in cycle t gives the first
gated rising edge at the end of cycle t + 1, which is why a request must rise
one cycle ahead of the start pulse. A request that is low in cycle t lets the
edge at the end of cycle t through and stops the clock after it. A unit that
raises `done` in cycle u therefore still gets the edges at the ends of cycles
u and u + 1 when its owner drops the request on seeing `done`, and `done`
falls back to 0. The master gate passes one more edge after the last request
falls, so that every enable register is 0 when it stops. A request that rises
with the cluster stopped gets its first edge one cycle later, at the end of
cycle t + 2. Only the register file (a new SPI word) and the FIFO write side
(an edge of the host reset) can be woken that way, and both requests hold
until served. An SPI request is therefore answered two core cycles later
than with a free-running register file, well inside the turnaround. All gates
are opened by `scan_en` in shift.

SCLK idles low between frames, so `~spi_cs_n` goes to the SPI gate without a
register. The host-side gate sits on the raw host clock, not on the mux
output, so the host read side never sees the core clock during BIST. Each
input of the port B mux is open while its side switches: the host gate
through `host_request` (BIST busy or stop requested), the X and Q root gate
through the self-test request.

Flops that see every edge of a functional clock:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - clock
   * - core reset synchronizer
     - 2
     - `clk`
   * - host reset into the core
     - 2
     - `clk`
   * - host reset level for the core logic (`jrx_core`)
     - 2
     - `clk`
   * - port B mux reset synchronizer
     - 2
     - `clk`, falling edge
   * - SPI word toggle synchronizer
     - 2
     - `clk`
   * - master gate enable
     - 1
     - `clk`
   * - host reset synchronizer
     - 2
     - `host_clk`
   * - host request synchronizer and register
     - 3
     - `host_clk`
   * - host clock toggle for the watchdog
     - 1
     - `host_clk`
   * - total
     - 17
     -

The twelve BIST fail flags of the wrappers are behind their own gates and are
not counted here.

Glitch-free mux
---------------

`jrx_clkmux_gf` is the usual cross-coupled pair. Each branch enable goes
through two flops on the falling edge of its own clock and is qualified by the
other branch being off, so each clock is only switched while it is low. The
force input clears the host branch asynchronously. This completes a switch
with `host_clk` stopped in either level. If the host clock is stopped high,
the force ends a long high pulse, which is no runt. The force must be used
only with port B disabled, and dropped one cycle before `select_core` falls,
so that the clear is released with a zero on the host branch input. No flop
of the mux sees `host_rst_n`. In test mode the output is the core input,
which is then `scan_clk`.

Reset synchronizers
-------------------

All three synchronizers are `jrx_sync2` with a constant 1 (or the host-side
output) on the data input and the raw reset on the asynchronous clear.

.. list-table::
   :header-rows: 1

   * - output
     - cleared by
     - released by
     - release after the input rises
   * - `rst_core_n`
     - `rst_n`
     - 2 edges of `clk`
     - at most 17 ns
   * - `rst_host_n`
     - `host_rst_n` or `rst_n`
     - 2 edges of `host_clk`
     - at most 80 ns at 25 MHz
   * - `rst_host_core_n`
     - `host_rst_n` or `rst_n`
     - `rst_host_n`, then 2 edges of `clk`
     - at most 97 ns

The core copy of the host reset follows the host-side release, so the FIFO
write side never sees the read side out of reset early. Its assertion is
asynchronous to `clk`, so no core logic takes it as data. It goes only to
one more `jrx_sync2` on the ungated clock in `jrx_core`
(`u_host_reset_level_sync`), and the FIFO write side and the self test see
the host reset only as that synchronizer's output, `host_reset_level`. A
stopped host clock keeps both host resets asserted. In test mode the clears
and the outputs are forced inactive, so shift runs with every reset
released.

Assertion is asynchronous, so a reset needs no clock edge. The shortest pulse
that clears every flop is the reset tree insertion spread plus the minimum
reset pulse width of `sg13g2_dfrbpq_1`, which is 0.17 ns at a sharp slew and
4.1 ns at a 2.5 ns slew in the slow corner, so about 10 ns in all. The 100 ns
minimum of `rst_n` and `host_rst_n` leaves a factor of ten. The 100 ns of
`spi_cs_n` high after `rst_n` covers the core release (17 ns), so that the SPI
registers leave reset with SCLK idle.

Memory self test
----------------

`jrx_mbist` runs March C- over all eleven memories in parallel on its root
gated clock, once with background 0 and once with background 1 on the shared
`bist_data` net. The elements are ⇕ w(d), ⇑ r(d) w(d'), ⇑ r(d') w(d),
⇓ r(d) w(d'), ⇓ r(d') w(d), ⇕ r(d), so 10N operations a background. One
9-bit address counter serves every memory. C and X (256 words) take no
request while the address is in the upper half, so a memory is never visited
twice in an element. Q is written on port A and read on port A with
background 0 and on port B with background 1, so both read paths are tested.
Read data reaches the read registers two cycles after the request. Two
cycles after each read the controller raises `bist_compare` of every memory
that was read, or `bist_b_compare` for port B of Q, together with the
expected bit on `bist_expect`. The compare and the fail flag are in the
wrappers (Memory wrappers). `bist_clear` is a one-cycle pulse in the cycle
after `start` that clears every flag.

Before the BIST enable changes, the host read side is stopped:

1. `stop_req` rises. The read side counts as stopped on `stop_ack`, on the
   synchronized host reset (`host_reset_level` low), or when the watchdog
   sees no toggle of the host clock for 64 core cycles.
2. `host_select_core` rises. If the watchdog has run out, `host_force_core`
   rises too, also later while the switch is still pending.
3. When `host_core_selected` is high, `bist_en` rises with every request low
   in the cycle before and after it.
4. Both backgrounds run.
5. `bist_en` falls with the same idle cycles, the force is dropped, then the
   select.
6. When the mux is back on the host clock, `flush` pulses. `stop_req` is held
   64 more cycles so the flush reaches the host domain, then `busy` falls with
   the `done` pulse.

.. list-table::
   :header-rows: 1

   * - case
     - cycles from start to done
   * - March, both backgrounds (N = 512)
     - 10,240
   * - host read side acknowledges
     - 10,355
   * - host in reset
     - 10,327
   * - host clock stopped, forced switch
     - 10,385

At 117.96 MHz this is about 88 us. The root gate request of the unit must be
`start_request | busy | stop_req`, raised one cycle ahead of `start`.
`stop_req` keeps the clock after a forced switch, until the read side
acknowledges the stop and the controller drops it.

`jrx_core` joins the fail flags of the wrappers into `BIST_RESULT`, bit 0 for
H0 up to bit 10 for Q, in the order H0, H1, H2, H3, C, F0, F1, B0, B1, X, Q.
Bit 10 is set if either port of Q failed. The compare strobes use the same
order. The ports are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk`, `rst_n`
     - in
     - 1
     - gated unit clock, core reset
   * - `start`
     - in
     - 1
     - one-cycle pulse, taken while not busy
   * - `busy`, `done`
     - out
     - 1
     - level, one-cycle pulse
   * - `bist_en`, `bist_we`, `bist_data`
     - out
     - 1
     - shared BIST controls
   * - `bist_req`
     - out
     - 11
     - request of each memory (Q port A in bit 10)
   * - `bist_b_req`
     - out
     - 1
     - read request of Q port B
   * - `bist_addr`
     - out
     - 9
     - shared address (bits 7-0 for C and X)
   * - `bist_compare`
     - out
     - 11
     - compare strobe of each memory (Q port A in bit 10)
   * - `bist_b_compare`
     - out
     - 1
     - compare strobe of Q port B
   * - `bist_expect`, `bist_clear`
     - out
     - 1
     - expected bit, clear pulse of every fail flag
   * - `stop_req`, `stop_ack`
     - out, in
     - 1
     - host read side handshake, core domain
   * - `host_reset_level`, `host_toggle`
     - in
     - 1
     - host side out of reset (synchronized), host clock toggle
       (unsynchronized)
   * - `host_select_core`, `host_force_core`
     - out
     - 1
     - port B mux controls
   * - `host_core_selected`
     - in
     - 1
     - port B mux on the core clock
   * - `flush`
     - out
     - 1
     - FIFO flush pulse

Synthesis in the slow corner, with the assertions left out, gives 745 cells
(80 flops) and a worst setup slack of 5.9 ns at 8.477 ns.

Pad ring
--------

`jrx_chip` has 36 signal pads (`sg13g2_IOPadIn` for inputs,
`sg13g2_IOPadOut16mA` for outputs), 6 core supply pairs and 8 IO supply
pairs, 16 pads a side. The supply pads carry `keep`, and their pins are left
for the ring to join by abutment. Instances are named
`u_pad_<side>_<position>_<name>`, position 00 at the south end of the west
and east sides and at the west end of the north and south sides.

The east side has exactly one VDD, one VSS and two IO supply pads, with
IOVDD between `host_data3` and `host_data4` and IOVSS between `host_data7`
and `host_valid`. The last south pad is IOVSS, so that the ring has eight
pads of each IO supply.

.. list-table::
   :header-rows: 1

   * - position
     - west (S to N)
     - north (W to E)
     - east (S to N)
     - south (W to E)
   * - 00
     - VDD
     - VDD
     - VDD
     - VDD
   * - 01
     - VSS
     - VSS
     - VSS
     - VSS
   * - 02
     - IOVDD
     - IOVDD
     - host_clk
     - IOVDD
   * - 03
     - adc_sdata0
     - clk
     - host_rst_n
     - test_mode
   * - 04
     - adc_sdata1
     - rst_n
     - host_data0
     - scan_en
   * - 05
     - IOVSS
     - IOVSS
     - host_data1
     - scan_clk
   * - 06
     - adc_sdata2
     - spi_sclk
     - host_data2
     - scan_in0
   * - 07
     - adc_sdata3
     - spi_cs_n
     - host_data3
     - scan_in1
   * - 08
     - IOVDD
     - spi_mosi
     - IOVDD
     - scan_in2
   * - 09
     - adc_bclk
     - spi_miso
     - host_data4
     - scan_in3
   * - 10
     - adc_fsync
     - IOVDD
     - host_data5
     - IOVSS
   * - 11
     - IOVSS
     - det_strobe
     - host_data6
     - scan_out0
   * - 12
     - VDD
     - IOVSS
     - host_data7
     - scan_out1
   * - 13
     - VSS
     - VDD
     - IOVSS
     - scan_out2
   * - 14
     - IOVDD
     - VSS
     - host_valid
     - scan_out3
   * - 15
     - IOVSS
     - IOVDD
     - host_ready
     - IOVSS

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 6
     - 2
     - 2
     - 3
     - 3
   * - north
     - 7
     - 2
     - 2
     - 3
     - 2
   * - east
     - 12
     - 1
     - 1
     - 1
     - 1
   * - south
     - 11
     - 1
     - 1
     - 1
     - 2
   * - chip
     - 36
     - 6
     - 6
     - 8
     - 8

Verification
------------

The benches run under Verilator with the kit's behavioural SRAM models and
the clock gate model of the testbench library. The pad cells and
`sg13g2_mux2_2` have small models beside the benches, because the kit pad
models drive an inout pin that Verilator refuses on an input port, and the
kit cell library would bring a second clock gate model.

.. list-table::
   :header-rows: 1

   * - bench
     - content
     - result
   * - wrappers
     - masked and whole-word writes, back-to-back reads at two cycles, hold,
       BIST port, BIST compare and fail flag (clear, set, held, no load
       without a strobe), both FIFO ports, macro clock pulses equal to
       accesses
     - pass, 1,105 pulses for 1,105 accesses
   * - glitch-free mux
     - 40 switches at random phases with both clocks running, forced
       switches with the host clock stopped low and high
     - pass, shortest high and low 4.239 ns
   * - clock cluster
     - reset assertion and release counts, gate timing, SPI and host
       gates, test mode
     - pass
   * - self test
     - acknowledge, host reset, stopped host clock, both, a stuck bit at the
       macro output of each of the twelve read ports, and a stuck cell in X
       (faulty model)
     - pass, each fault flags only its memory, and for Q only its port
   * - chip
     - every pad connection through a looping core
     - pass

Each check was seen to fail on a bad input: a memory access with `idle` high
stops on the wrapper assertion, a force with the host clock running leaves a
1 ns runt, a one-flop synchronizer fails the release counts, moving the BIST
enable next to a request stops on the self-test assertion, the faulty X model
without its expectation fails, and a swapped pad fails the chip bench. With
the compare strobe of C and X no longer held off in the upper half, the self
test flags C and X in every run, and with the strobes one cycle early it
flags all eleven.

`make bench-bist-fault` runs the chip bench's `bist_nohost` with one bit held
at a macro output until the first of its four BIST runs is done, once for
each of the twelve read ports. The first BIST must read that memory's bit
alone in `BIST_RESULT`, with `STATUS.BIST_FAIL` set, and the three after it
must read 0, so the check also covers the order of the flags in `jrx_core`,
the register file and the clear at start. All twelve pass. With the flags of
H0 and H1 swapped in a copy of `jrx_core` the H1 fault reads 0001, and with
`bist_clear` taken out of the flag gate enable the B1 fault reads 0100 in all
four runs, and the check fails on both. A fault-free chip never sets a flag,
so the clear cannot be seen at the pins, and the sign-off bench does not run
this check. Each fault is built on its own, because the bench stalls under
Verilator 5.046 when several of the forces are compiled together, and the
twelve take about ten minutes on two cores.
