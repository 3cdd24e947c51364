Release 1.2
===========

Release 1.2 of `jrx_chip` is tagged `v1.2`. Its flow is that of commit
ef6899e, and the commits after it up to the tag add run records and
documents only. Every figure of the release comes from run route_21c
(runs/route_21.rst): `make signoff` of ef6899e on eight threads, with the
stages from synthesis to detailed route taken from run route_21, a clean
`make signoff` of e9667c4, since those stages have the same inputs at both
commits. Route_21c ran the two timing ECO rounds, the final database with
its filled GDS and seal ring, the hand-off views, the full sign-off in
every mode and the project's own checks on the final netlist.

The chip is not signed off. The sign-off command's verdict on route_21c
is::

   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open items are tool items: the routing check counts the chip's bond-pad
pins on TopMetal2 as signal routing, and the mutation check's bench may
look only at the pins. The sign-off with `--release` was not run on this
build; it fails on those two items (route_19). Release 1.1 (tag `v1.1`,
run route_19) closed timing only in the ECO on the routed database, and
release 1.0 (tag `v1.0`, run route_14) left setup open at -0.173 ns.

What is closed
--------------

- Setup in every mode at the slow corner: +0.151 ns in `func` and `bist`,
  +1.344 ns in `shift`, with recovery, removal and the host and SPI port
  budgets met.
- Setup and hold on the routed database before the ECO (+0.069 ns and
  +0.006 ns). Global route ends 2 ps short on one endpoint (-0.002 ns),
  after its last repair round found no violation.
- Hold in every mode and corner (worst +0.051 ns, fast corner).
- Slew, capacitance and fanout at every pin, and clock-pin slew (100.6 ps
  worst at the typical corner, against 150 ps).
- DRC with the kit deck, density and the kit's extra rules, and LVS.
- Detailed route with no violation and no antenna net.
- Static IR drop at full load from the core pads: 0.614% on VDD and 0.402%
  on VSS by sign-off, 0.429% and 0.322% by the project's maps, against
  1.6%.
- The bench (19,694 hop cycles against 60,000), coverage (99.67% of
  lines, 98.73% of branches), equivalence, clock-domain crossings and gate
  simulation of the synthesized and final netlists, with memory BIST
  passing on the final netlist.
- Scan shift through all four chains and the four-state reset check on the
  final netlist, and clock gating (99.70% of flops behind a gate, 17 always
  clocked).
- Die area 8,105,409 um2 (2,847 um square), under the outline goal of
  8,112,000 um2.

What is open
------------

Each item stands in `signoff/pending` with its figure and cause.

- Standard-cell power ratios: one hydrophone live 70.8% (limit 50%) and
  receive disabled 26.9% (limit 15%) of a 1.175 mW full load, after three
  attempts. The clock branches that run whatever the workload are too
  large a share of full load (power plan).
- Core utilization 53.7% by the project's measure against 53% (53.00% of
  the whole core by sign-off), after five attempts, and 70,017 routed cells
  against the 32,000 of the first plan (the specification's plan is now
  about 70,000).
- The floorplan check on the final database: the tree builder cloned the
  host test clock mux, and one link of chain 3 passes between flops on the
  two muxes without a lockup latch. Shift hold is met at sign-off.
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
integration notes, and the IR maps are `runs/route_21_ir_vdd.png` and
`runs/route_21_ir_vss.png`.

Rebuilding
----------

The release is rebuilt from the tag with the tools on PATH and the kit under
`PDK_ROOT`:

.. code-block:: sh

   git checkout v1.2
   ln -s /some/scratch/folder build
   make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
   make views-check

The stages repeat exactly at a fixed thread count: route_21's placement
and clock tree are byte for byte those of trial grt_21c, and route_19's
final DEF was byte for byte that of route_18. Route_21 took 1 h 8 min from
synthesis to the end of the second ECO round on eight cores, and the
sign-off command about 80 minutes on route_21c, most of it in the kit's
DRC deck.
