Release 1.0
===========

Release 1.0 of `jrx_chip` is tagged `v1.0`. Its flow is that of commit
9f19315, and the commits after it up to the tag change documents and the
list of open items only. Every figure of the release comes from run
route_14 (runs/route_14.rst), one `make signoff` from a clean checkout on
eight threads: synthesis, floorplan, grid, placement, scan, clock tree,
global and detailed route, two timing ECO rounds, the final database with
its filled GDS and seal ring, the hand-off views, the full sign-off in every
mode and the project's own checks on the final netlist.

The chip is not signed off. The sign-off command's verdict on route_14 is::

   SIGNOFF OPEN jrx_chip (not signed off): 25 passed; open: mutants,
   routing, slack; not applicable: lock, frozen, rebuilt, levels, faults,
   record

and with `--release`, which admits no open item::

   SIGNOFF FAIL jrx_chip (not signed off): 26 passed; failed: mutants,
   routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

What is closed
--------------

- DRC with the kit deck, density and the kit's extra rules, and LVS.
- Detailed route with no violation and no antenna net.
- Hold in every mode and corner (worst +0.055 ns, fast corner), shift setup,
  recovery and removal, and the host and SPI port budgets.
- Slew, capacitance and fanout at every pin, and clock-pin slew (100 ps
  worst at the typical corner, against 150 ps).
- Static IR drop at full load from the core pads: 0.629% on VDD and 0.505%
  on VSS by sign-off, 0.445% and 0.431% by the project's maps, against
  1.6%.
- The bench, coverage (99.71% of lines, 98.74% of branches), equivalence,
  clock-domain crossings and gate simulation of the synthesized and final
  netlists, with memory BIST passing on the final netlist.
- Scan shift through all four chains and the four-state reset check on the
  final netlist, clock gating (99.70% of flops behind a gate, 17 always
  clocked) and the floorplan check.
- Die area 8,054,244 um2, under the outline goal of 8,112,000 um2.

What is open
------------

Each item stands in `signoff/pending` with its figure and cause.

- Setup in the functional and BIST modes at the slow corner: -0.173 ns on
  2 of 13,164 endpoints (TNS -0.232 ns). Both are enables of the clock
  controller, fed from the sample writer's counter, which is clocked about
  3.6 ns later, through a ten-gate compare and a wire across the core.
- Standard-cell power ratios: one hydrophone live 69.9% (limit 50%) and
  receive disabled 25.5% (limit 15%) of a 1.20 mW full load, after three
  attempts. The clock branches that run whatever the workload are too
  large a share of full load (power plan).
- Core utilization 53.8% by the project's measure against 53%, and 69,116
  routed cells against the 32,000 of the first plan (the specification's
  plan is now about 67,000).
- Mutants: 23 of 30 caught against 85%, a tool item. The command's bench may
  look only at the pins, and four survivors are caught by the project's
  monitored bench or its BIST fault runs.
- Routing: the command counts the chip's 36 bond-pad pins on TopMetal2 as
  signal routing above Metal5, a tool item. No signal wire runs above
  Metal5.
- The model test's Doppler discrimination: the lanes at -0.5% and +0.5%
  lose to their inner neighbours, and at -0.5% the last data chip is
  decided wrong (expected failures).

Views
-----

`make views` writes these from the final database into
`build/jrx_chip/views/`. The integration notes say how each is read.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout with seal ring and fill
     - `jrx_chip.gds`
   * - abstract
     - `jrx_chip.lef`
   * - gate netlist, and the same with supply pins
     - `jrx_chip.v`, `jrx_chip.pg.v`
   * - timing models, late and early, per corner
     - `jrx_chip.<corner>.lib`, `jrx_chip.<corner>.early.lib`
   * - parasitics per corner
     - `jrx_chip.<corner>.spef`
   * - constraints per mode
     - `jrx_chip.<mode>.sdc`

The corners are `slow`, `typ` and `fast`, the modes `func`, `shift` and
`bist`. The pad order is the generated table in the pad order document, the
power figures of the three workloads are in the power plan and the
integration notes, and the IR maps are `runs/route_14_ir_vdd.png` and
`runs/route_14_ir_vss.png`.

Rebuilding
----------

The release is rebuilt from the tag with the tools on PATH and the kit under
`PDK_ROOT`:

.. code-block:: sh

   git checkout v1.0
   ln -s /some/scratch/folder build
   make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
   make views-check

At a fixed thread count the stages repeat exactly: route_14's routed
database is bit for bit that of route_11, which ran the same stages from
another checkout. The run takes about three hours on eight cores, of which
sign-off with the kit's DRC deck takes about one.
