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
the request and holds until the next read. The same register drives `rdata`
and `bist_rdata`. `A_DLY` and `B_DLY` are tied to 1, the BIST mask pins are
tied high, and the one `bist_data` bit is fanned out to every BIST data input.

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
   * - `bist_rdata`
     - out
     - 64
     - the read register again

The FIFO wrapper has port A on `clk` with `a_req`, `a_we`, `a_addr`,
`a_wdata` and `a_rdata`, and port B on `clk_b` with `b_req`, `b_addr` and
`b_rdata`. Port B only reads, so its write enable is tied low. Port B has its
own gate and read register on `clk_b`, which is the output of the glitch-free
mux of the host gate's clock and the clock of the X and Q root gate. Its BIST read request is `bist_b_req` and its data comes back on
`bist_b_rdata`. The port B read flag has no reset, because a host reset must
never hold it while BIST reads port B on the core clock.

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
     - 15
     -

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
write side never sees the read side out of reset early. A stopped host clock
keeps both host resets asserted. In test mode the clears and the outputs are
forced inactive, so shift runs with every reset released.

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
Read data comes back two cycles after the request and is compared with all
zeros or all ones. A mismatch sets the fail flag of that memory until the
next start.

Before the BIST enable changes, the host read side is stopped:

1. `stop_req` rises. The read side counts as stopped on `stop_ack`, on the
   host reset seen in the core (`host_rst_core_n` low), or when the watchdog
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
`start_request | busy`, raised one cycle ahead of `start`.

The fail vector and `BIST_RESULT` use bit 0 for H0 up to bit 10 for Q, in the
order H0, H1, H2, H3, C, F0, F1, B0, B1, X, Q. The ports are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk`, `rst_n`, `scan_en`
     - in
     - 1
     - gated unit clock, core reset, test enable of the fail flag gate
   * - `start`
     - in
     - 1
     - one-cycle pulse, taken while not busy
   * - `busy`, `done`
     - out
     - 1
     - level, one-cycle pulse
   * - `fail`
     - out
     - 11
     - fail flags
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
   * - `h0_bist_rdata` ... `q_bist_b_rdata`
     - in
     - 64, 32, 48, 16
     - read registers of the wrappers
   * - `stop_req`, `stop_ack`
     - out, in
     - 1
     - host read side handshake, core domain
   * - `host_rst_core_n`, `host_toggle`
     - in
     - 1
     - host reset in the core, host clock toggle (unsynchronized)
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
       BIST port, both FIFO ports, macro clock pulses equal to accesses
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
     - acknowledge, host reset, stopped host clock, both, and stuck bits in
       H2, X (faulty model) and Q port B
     - pass, each fault flags only its memory
   * - chip
     - every pad connection through a looping core
     - pass

Each check was seen to fail on a bad input: a memory access with `idle` high
stops on the wrapper assertion, a force with the host clock running leaves a
1 ns runt, a one-flop synchronizer fails the release counts, moving the BIST
enable next to a request stops on the self-test assertion, the faulty X model
without its expectation fails, and a swapped pad fails the chip bench.
