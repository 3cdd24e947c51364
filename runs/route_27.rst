route_27 and route_28: SRAM antenna diodes, the core ring's TM2.bR, far diodes
=============================================================================

Route_26 was `make signoff` of the balance-sum RTL (0c774a5). Its third ECO
round stopped twice in setup repair:

.. code-block:: text

   [ERROR RSZ-0074] ... net of correlator lane 2 without a complete incremental global route

The resizer estimates a net from its incremental global route, and that
route missed a pin on several nets of correlator lane 2. 8e9b7b3 runs such
a repair again without buffering, and c50b412 lets the round go on without
setup repair when that stops too, since the final stage takes the best
round by its extraction. The third attempt of route_26 ran through every
ECO round (eco3 with no setup repair, eco4 without buffering), but its
build was lost with the machine before sign-off read it, so route_26 has no
sign-off figures.

The GDS of c50b412, built from a clean checkout elsewhere, broke two kit
rules that sign-off does not check:

.. code-block:: text

   u_core.g_history[1].u_sram_h.u_macro/A_BIST_ADDR[5] (net net12079): 252 on Metal3, against 200
   u_core.g_history[1].u_sram_h.u_macro/A_BIST_ADDR[7] (net net12055): 234 on Metal3, against 200
   u_core.g_history[1].u_sram_h.u_macro/A_BIST_ADDR[6] (net net12067): 223 on Metal3, against 200
   u_core.g_history[1].u_sram_h.u_macro/A_BIST_ADDR[4] (net net12091): 221 on Metal3, against 200
   jrx_chip:drc:rule/TM2.bR: 2 at (1423.20, 336.04), (1423.20, 2510.30)

Antenna. The ratios were measured with the metal and gates inside the
macro, counting a diode or driver only from the metal that joins it to the
gate. `check_antennas` sees the SRAM pins' abstract values only, and the
kit's deck lets any diffusion on the net protect every layer, so both
passed these nets. Fix (bb02317): the global-route stage places an
`sg13g2_antennanp` past the halo in front of every SRAM input and beside
every gate that an SRAM output drives, after timing repair with every other
cell locked, and each ECO round adds one where repair moved such a pin onto
a new net. On the placement of this run a trial placed 1,850 diodes;
legalization moved them 0.8 um on average and at most 131 um (in front of
H3's and B0's pin fields), and a second pass found 56 pins no longer within
reach of a diode (160 um for an SRAM pin, 60 um for a gate).

TM2.bR. Both markers are the middle of the gap between the two ring lines
on the south and north sides, where the 10 um TopMetal2 lines stood 3 um
apart over the full side. The kit's rule wants 5 um beside a line wider than
5 um on a run over 50 um. Fix (bb02317): the ring lines are 5 um apart and
2 um from the core, so the outer line stays 27 um from the core, clear of
the pads.

Both checks are now own checks of `make signoff` on the final GDS
(`make check-kit-antenna`, `make check-kit-topmetal`), and CI runs them on a
small GDS with one fault of each, which both refuse. Note that the kit's
TM2.bR, a separation between TopMetal2 and its wide part, reports nothing
for two equally wide lines of exactly the same outline, so the bad GDS puts
a narrow line beside a wide one.

Route_27 is `make signoff` of bb02317 on eight threads from an empty build
folder, with the RTL of 0c774a5.

Route_27
--------

.. code-block:: text

   place    68,950 placed cells, 52.1%
   cts      setup -0.401 ns, hold fast +0.040 ns; 2,764 tree cells, 1,912 hold cells
   grt      before repair -2.008 ns; repair rounds -0.823, -0.795, -0.821; end -2.054 ns
            (an or2_1 on a 0.435 pF net in correlator group 0, lane 1), TNS -11.977 ns,
            hold fast -0.043 ns; 3,058 repair cells (822 hold); 1,870 SRAM diodes
   route    0 violations, 0 antenna nets
   eco      extracted -2.798 before, -0.601 after (fast min -0.078); 501 diodes
   eco2     -0.287 (fast min +0.031); 77 diodes
   eco3     -0.063
   eco4     -0.063; 30 diodes
   skew     from eco4, 2 delay cells (group 0, lane 2, product[11] and [7]):
            slow max +0.097, fast min +0.031; route 0 violations, 0 antenna nets

   SIGNOFF FAIL jrx_chip (not signed off): 25 passed; failed: electrical; open: mutants, routing
   PASS  slack   60 of 60 items   setup_slack_ns 0.241  hold_slack_ns 0.041
   FAIL  electrical  capacitance: 10 pins over at slow,
         u_core.u_sram_b0.u_macro/A_DOUT[47] 129.5 fF (limit 64), A_DOUT[46] 113.8 fF

DRC (TM2 included), LVS, IR and sign-off's antenna check passed. The
capacitance misses were SRAM output nets with a diode far from every gate
it was placed for: legalization had carried `sram_diode_881` to
(1017.6, 1500.7), 140 um from the register `b0_rdata[47]` at (1016, 1640)
that it was placed beside, and the next round had put a second diode
beside the register. The far diode serves no pin and lengthens the net.

The project's checks on route_27's GDS:

.. code-block:: text

   check-kit-topmetal   0 markers (TM2.bR among the rules run)
   check-kit-antenna    8 markers, one net: Ant.b, Metal4, Metal5, TopMetal1 and TopMetal2
                        cumulative ratio 200.58 against 200, no diode;
                        SCE of u_core.u_fft.u_data_gate.u_cell (sg13g2_slgcp_1) at (2083.8, 1188),
                        net net13246 (a branch of the scan enable)

The four SRAM nets of the report no longer break the rule, and no SRAM net
does. The one net over the limit is a scan-enable branch that
`check_antennas` passes, since it judges each layer alone (198 of 200 on
Metal4 by the kit's count).

Route_27's build folder was lost with its machine after these figures were
read; the layout picture and the reports were not kept.

Route_28
--------

Route_28 is `make signoff` of e918fd4 on eight threads from an empty build
folder. Every stage up to the skew stage gave route_27's figures again to the
picosecond (the ECO rounds' extraction: -0.601, -0.287, -0.063 and -0.063 ns;
the skew stage from eco4 with 2 delay cells, +0.097 ns slow max, +0.031 ns
fast min). The trim stage on the skew database:

.. code-block:: text

   diodes out of reach of every pin and gate they serve, removed: 305
   new diodes for pins and gates left without one: 1, of which out of reach after legalization and removed: 0
   SRAM pins and gates that SRAMs drive with no diode in reach: 1
   antenna nets after the route: 3
   antenna nets after their repair: 0          (7 diodes)
   route drc: 0
   extracted:  slow max 0.116  slow min 0.128  fast max 4.815  fast min 0.031

Its electrical report at the slow corner lists no SRAM pin over a
capacitance limit (the skew database listed the SRAM outputs of route_27's
miss); the pins over a limit are the output pads' pins and fanout buffers
that drive eight gates and a diode, as in route_27's skew database, whose
sign-off electrical check failed on the SRAM pins alone.

Cells by cause (`make cell-causes`):

.. code-block:: text

   stage  synthesiz registers clock_gat lockup_la tie_cells tree_buff branch_de repair_bu hold_cell antenna_d     other   total
   place      50365      6273       119         0       426         0         0     11767         0         0         0   68950
   skew       50365      6273       120         3       425      3226        68     16304      2782      2615        14   82195
   trim       50365      6273       120         3       425      3226        68     16304      2782      2318        14   81898
   final      50365      6273       120         3       425      3226        68     16304      2782      2318        14   81898

The layout picture is `runs/route_28.png`.

Sign-off (`signoff run signoff/jrx_chip.toml --record`, eight jobs; its
figures are `runs/signoff.csv`, cell area 1,284,070 um2):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
         worst max/min: func and bist slow +0.246/+0.141, fast min +0.042; shift slow max +1.013
   PASS  antenna, lvs (26 of 26), ir, power, gatesim (24 of 24), bench (18 of 18) and the rest
   OPEN  routing      5 of 6 items (tool row)
   OPEN  mutants      1 of 2 items, 24 of 30 caught (tool row)
   PASS  drc          3 of 3 items passed, 8390 s
   SIGNOFF OPEN jrx_chip (not signed off): 26 passed; open: mutants, routing

The strict antenna deck on the final GDS (`python3 flow/kit_rules.py
antenna`, seven threads, alongside sign-off) found 8 markers, Ant.b on
Metal4, Metal5, TopMetal1 and TopMetal2: the same net as on route_27, the
SCE pin of `u_core.u_fft.u_data_gate.u_cell` at (2083.8, 1188), m4 ratio
198.0, summed over Metal1 to Metal4 200.58 against 200, no diode. No SRAM
net is flagged. The check took two hours beside sign-off.
