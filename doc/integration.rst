Klausen-JRX integration notes
=============================

`jrx_chip` is a flat die of 2,847 um square in IHP SG13G2 with a ring of 64
pads (36 signal pads and 28 supply pads, 16 to a side), a seal ring and fill.
It runs on one core clock of 117.96 MHz and has two asynchronous interface
clocks, SPI and the host port. Register and record formats are in the
interface document (Klausen-JRX interface).

The design is not signed off. Figures that depend on the layout (timing,
power, IR drop, pad positions) are from run route_21c on the 2,847 um die
(2,146 um core), the `make signoff` of release 1.2, and name their run.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file in `build/jrx_chip/views/`
     - read with
   * - layout with seal ring and fill
     - `jrx_chip.gds`
     - KLayout
   * - abstract, pins on TopMetal2
     - `jrx_chip.lef`
     - OpenROAD, after the kit technology LEF
   * - gate netlist with pad cells
     - `jrx_chip.v`
     - OpenSTA with the kit Liberty of the corner
   * - the same netlist with supply pins
     - `jrx_chip.pg.v`
     - LVS and power-aware simulation
   * - late and early timing models per corner (`slow`, `typ`, `fast`)
     - `jrx_chip.<corner>.lib`, `jrx_chip.<corner>.early.lib`
     - OpenSTA, the early model with `read_liberty -min`
   * - parasitics per corner
     - `jrx_chip.<corner>.spef`
     - OpenSTA with the netlist
   * - constraints per mode (`func`, `shift`, `bist`)
     - `jrx_chip.<mode>.sdc`
     - OpenSTA with the netlist

The corners are the kit's `slow_1p08V_125C`, `typ_1p20V_25C` and
`fast_1p32V_m40C` for the standard cells, with the pad and SRAM Liberty of the
same corner. The views and the figures in this section were written by
`flow/views.tcl` from the final database of route_21c.

Timing models
~~~~~~~~~~~~~

Each timing model is a cell `jrx_chip` with scalar setup and hold constraints
on the inputs and clock-to-output tables against the output load. It is
written by OpenROAD's `write_timing_model` from the functional constraints and
the SPEF of its corner, and then corrected so that it gives sign-off's port
slacks:

- The board drivers of sign-off (`sg13g2_buf_4` on every input) are left out
  of the arcs, since the integrator's board drives the model's pins. The
  inputs are given the slews that those drivers produce all the same (up to
  0.40 ns rising and 0.31 ns falling at the slow corner), because the delay
  of the input pads grows with the slew at their pins.
- `write_timing_model` sets the 5% derating of the constraints aside. Each
  setup and hold constraint is raised by the slack that the derating takes
  from the worst path behind it, and each clock-to-output table is scaled by
  the ratio of the derated arrival to the underated one.
- An arc holds a single delay. The late model has the late clock-to-output
  delays and the early model the early ones, with the same constraints, so
  hold at the outputs must be timed with the early model read by
  `read_liberty -min`.
- The ADC bit clock is created on its own output port, which would relate
  every arc of `adc_bclk` to the port itself. The models are written without
  that generated clock, so `adc_bclk` and `adc_fsync` have clock-to-output
  arcs from `clk`. An integrator who needs `adc_bclk` as a clock creates it on
  the model's pin, divided by 60 from `clk`.

`make views-check` reads every view with the tool in the table and fails on a
missing view, a load error or a figure that it cannot parse. It also times the
models on a board with sign-off's drivers, loads and budgets, and fails where
the setup slack of a host or SPI port differs from sign-off's by more than
0.1 ns, where a hold slack is more than 0.1 ns above sign-off's, or where
`adc_bclk` or `adc_fsync` has no arc from `clk`. On the views of route_21c the
model minus sign-off is:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - slow
     - +0.003 to +0.037 ns
     - -0.036 to -0.029 ns
     - +0.023 to +0.045 ns
     - +0.012 to +0.038 ns
   * - typ
     - -0.007 to +0.020 ns
     - -0.028 to -0.024 ns
     - +0.008 to +0.025 ns
     - -0.001 to +0.020 ns
   * - fast
     - -0.013 to +0.008 ns
     - -0.023 to -0.021 ns
     - -0.002 to +0.013 ns
     - -0.008 to +0.008 ns

Before these corrections the slow models were 0.38 to 0.42 ns optimistic in
setup on the inputs and 0.59 to 0.69 ns on the outputs, and up to 0.71 ns in
hold on `spi_miso`.

Pins and pads
-------------

Every pad, with its instance, cell, net and bond-pad centre, is listed in the
pad order table (Pad order). The bond pads are 70 x 70 um on a pitch of
132 um, with their centres 105 um inside the die edge. Inputs use
`sg13g2_IOPadIn` and outputs `sg13g2_IOPadOut16mA`.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - side, positions
     - clock
   * - `clk`, `rst_n`
     - in
     - north 03, 04
     - `clk`, async
   * - `spi_sclk`, `spi_cs_n`, `spi_mosi`
     - in
     - north 06 to 08
     - `spi_sclk`
   * - `spi_miso`
     - out
     - north 09
     - `spi_sclk`
   * - `det_strobe`
     - out
     - north 11
     - `clk`
   * - `adc_sdata[3:0]`
     - in
     - west 03, 04, 06, 07
     - async
   * - `adc_bclk`, `adc_fsync`
     - out
     - west 09, 10
     - `clk`
   * - `host_clk`, `host_rst_n`
     - in
     - east 02, 03
     - `host_clk`, async
   * - `host_data[7:0]`
     - out
     - east 04 to 07, 09 to 12
     - `host_clk`
   * - `host_valid`, `host_ready`
     - out, in
     - east 14, 15
     - `host_clk`
   * - `test_mode`, `scan_en`, `scan_clk`
     - in
     - south 03 to 05
     - static, `scan_clk`
   * - `scan_in[3:0]`
     - in
     - south 06 to 09
     - `scan_clk`
   * - `scan_out[3:0]`
     - out
     - south 11 to 14
     - `scan_clk`

Positions count from the west end of the north and south sides and from the
south end of the west and east sides.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - corners
     - pads (west, north, east, south)
   * - `VDD`, `VSS`, core
     - 1.2 V
     - 1.08 to 1.32 V
     - 6 each (2, 2, 1, 1)
   * - `IOVDD`, pad ring
     - 3.3 V
     - 3.0 to 3.6 V
     - 8 (3, 3, 1, 1)
   * - `IOVSS`, pad ring
     - 0 V
     -
     - 8 (3, 2, 1, 2)

The core is fed only from the core pads, through a ring on TopMetal1 and
TopMetal2. Every core pad must be bonded, since the IR figures below assume
all twelve. On the east side an IO supply pad sits beside every four host-port
outputs (IOVDD between `host_data[3]` and `host_data[4]`, IOVSS between
`host_data[7]` and `host_valid`), so the board should give those pads short
leads to keep the output switching noise down.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - duty
     - note
   * - `clk`
     - 8.477 ns (117.96 MHz)
     -
     - core clock, 1,440 cycles a sample
   * - `spi_sclk`
     - at least 50 ns (20 MHz)
     - 45 to 55%
     - mode 0, idles low
   * - `host_clk`
     - 40 ns (25 MHz)
     - 45 to 55%
     - host port
   * - `scan_clk`
     - 40 ns (25 MHz)
     -
     - shift only
   * - `adc_bclk` (out)
     - `ADC_DIV` cycles of `clk`, 508.62 ns at 60
     - high for the first half
     - low while receive is disabled

The functional clocks are asynchronous to each other. Resets assert
asynchronously and are released through 2-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - `rst_n` low
     - 100 ns, with `spi_cs_n` high for the last 100 ns of it and for 100 ns
       after
     - every core and SPI register and the host read side; the FIFO is
       flushed; memory contents are kept, so C need not be loaded again
   * - `host_rst_n` low
     - 100 ns
     - the host read side; the core runs on and drops records while the FIFO is full
   * - `spi_cs_n` high
     - 100 ns between frames
     - the SPI bit counter and shift register

No port accepts a transfer while the logic behind it is in reset:
`host_valid` is low while the host read side is in reset, and SPI frames have
no effect and read zeros while `rst_n` is low.

Port budgets
------------

The constraints put 5 pF on every output and, for the flat netlist, an
`sg13g2_buf_4` driver on every input. The budgets are at the pads, against the
pin edge of the clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock edge
     - budget outside the chip
     - setup slack, slow
     - hold slack, fast
   * - `host_ready` in
     - `host_clk` rising
     - input delay 16 ns max, 0 ns min
     - 20.477 ns
     - 0.234 ns
   * - `host_data[7:0]`, `host_valid` out
     - `host_clk` rising
     - output delay 18 ns max, 0 ns min
     - 12.951 ns
     - 2.693 ns
   * - `spi_cs_n`, `spi_mosi` in
     - `spi_sclk` rising
     - input delay 20 ns max, 0 ns min
     - 27.519 ns
     - 0.158 ns
   * - `spi_miso` out
     - `spi_sclk` rising
     - output delay 20 ns max, 0 ns min
     - 23.132 ns
     - 1.933 ns

The slacks are sign-off's for the functional mode in route_21c, hold and removal together. Read data on `spi_miso` changes on the rising
edge and is taken by the host on the next rising edge. A frame ends with
`spi_cs_n` rising at least 25 ns after the last rising edge of `spi_sclk`.

The ADC lines have no budget of their own. `adc_sdata` is synchronized and
taken mid-bit. The round trip from the `adc_bclk` pin through board and ADC
back to the `adc_sdata` pin must stay within 25 ns. With the chip's own pad
paths, each bounded to 8 ns, `ADC_SAMPLE_AT` must be 6 or more, which the
smallest `ADC_DIV` of 12 allows for.

Test modes
----------

Scan shift runs with `test_mode` and `scan_en` at 1 and `scan_clk` at 25 MHz,
which then clocks every register. The resets are released inside the chip
in test mode, so `rst_n` and `host_rst_n` do not matter during shift.
`spi_cs_n` must be held at 0, because its high level clears the SPI bit
counter and shift register, which are in a chain.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
     - lockup latches
   * - 0
     - `scan_in[0]`
     - `scan_out[0]`
     - 1,423
     - 0
   * - 1
     - `scan_in[1]`
     - `scan_out[1]`
     - 1,423
     - 0
   * - 2
     - `scan_in[2]`
     - `scan_out[2]`
     - 1,422
     - 1
   * - 3
     - `scan_in[3]`
     - `scan_out[3]`
     - 1,422
     - 2

The lengths are those of route_21c, whose final netlist shifts through all
four chains in simulation. The lockup latches stand where a chain crosses
from one clock branch to another. The order of every chain is written to
`scan_chains.rpt` beside the scan database.

Memory BIST runs March C- over all eleven SRAMs at the core clock. It is
started over SPI:

1. Wait until `STATUS.IDLE` is 1 (receive disabled and the last hop done).
   A start at any other time is refused and sets `STATUS.ACCESS_ERROR`.
2. Write 1 to `CTRL.BIST_START`. `STATUS.BIST_BUSY` is 1 while the test runs,
   about 10,400 core cycles (88 us).
3. When `STATUS.BIST_DONE` is 1, `STATUS.BIST_FAIL` gives the verdict, and
   `BIST_RESULT` (0x011) has one fail bit per memory, bit 0 for H0 up to
   bit 10 for Q, in the order H0, H1, H2, H3, C, F0, F1, B0, B1, X, Q.

A host read in progress stops after its current byte, and the FIFO is
flushed when the test ends. `host_clk` need not run: after 64 core cycles
without a toggle the chip goes on without it.

Process-monitor keep-out
------------------------

The south-east corner of the core, 250 x 250 um from (2246.00, 351.54) to
(2496.00, 601.54) um in die coordinates, holds no cells and no signal wires
on Metal1 to Metal5. The core supply ring and the TopMetal straps cross it.
The fab's process monitor goes there.

Power
-----

Standard-cell power at the typical corner on the final database of route_21c
with extracted parasitics, one hop of each workload simulated on the final
netlist.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells
     - macros
     - pads
     - total
     - cells, of full load
     - limit
   * - full load (four hydrophones, eight contexts busy)
     - 1.175 mW
     - 0.017 mW
     - 0.206 mW
     - 1.398 mW
     - 100%
     -
   * - one hydrophone live, no packet
     - 0.832 mW
     - 0.007 mW
     - 0.180 mW
     - 1.019 mW
     - 70.8%
     - 50%
   * - receive disabled, clock running
     - 0.317 mW
     - 0.003 mW
     - 0.013 mW
     - 0.333 mW
     - 26.9%
     - 15%

IR drop
-------

Static IR drop at full load, from the core pads only, on the final database
of route_21c, at the power of its busiest phase (the polyphase pass).

.. list-table::
   :header-rows: 1

   * - rail
     - sources
     - worst drop
     - mean drop
     - sign-off worst
     - limit
   * - VDD
     - 6 pads
     - 5.15 mV (0.429%)
     - 0.193%
     - 0.614%
     - 1.6%
   * - VSS
     - 6 pads
     - 3.86 mV (0.322%)
     - 0.144%
     - 0.402%
     - 1.6%

The limit of 1.6% at full load is the specification's 2% at 1.25 times that
power. The maps run from blue at no drop to red at the worst drop.

.. image:: ../runs/route_21_ir_vdd.png
   :width: 45%

.. image:: ../runs/route_21_ir_vss.png
   :width: 45%

Known weaknesses
----------------

- Timing is met in every mode and corner in route_21c, with little margin:
  +0.151 ns of setup at the slow corner and +0.051 ns of hold at the fast
  corner.
- Both power ratios miss (70.8% and 26.9% against 50% and 15%), because the
  clock branches that run whatever the workload take too large a share.
- The setup and hold constraints of the timing models hold at the board
  slews given above, and the clock-to-output tables follow the load but not
  the slew at the clock pin. A board with much slower or sharper edges at the
  pads should time the flat netlist with its SPEF. The clock tree latencies
  of the models are not derated.
- The early models keep the late delay on the outputs whose hold the
  constraints leave unchecked (`adc_fsync`, `det_strobe`, `scan_out`).
- Taking `adc_bclk` as a generated clock through the model's arc from `clk`
  has not been tried in OpenSTA.

Rebuilding the views
--------------------

From a clean checkout with the tools on PATH and the kit under `PDK_ROOT`,
`make signoff` builds every stage to the final database and the GDS, writes
the views, runs the full sign-off and the project's own checks. `make views`
rebuilds only the views from an existing final database. Then:

.. code-block:: sh

   make signoff                         # or: make views
   make views-check                     # loads every view, port table in build/views_check/
   make pad-order RUN_NAME=<run>        # writes and checks the pad order table

`make views-check` also writes `build/views_check/ports.tsv`, which sets the
Liberty arcs of the host and SPI ports and the models' slacks against the flat
netlist view and sign-off for every corner. It needs the timing tables of the
full sign-off run on the same final database. A full rebuild takes several
hours on eight cores (`CPUS`, `THREADS` and `SIGNOFF_JOBS` set them).
