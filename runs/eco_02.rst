eco_02: ECO on the route_04 database
====================================

`flow/eco.tcl` now extracts each corner in a session of its own and the
repair session reads the SPEF files, because in eco_01 the detailed router
stopped on diagonal jogs at the macro pins (DRT-1010) after extraction in
the same session. Two attempts on the route_04 routed database, four
threads, outside make:

1. Hold repair at both corners, then the shift hold pass, the changed nets
   routed again, then antenna rounds of diodes and detailed route. The
   first detailed route of the ECO ran clean, with no DRT-1010, and left 3
   nets over the antenna ratio. The router of the antenna round stopped::

      [ERROR DRT-0206] checkConnectivity error.
      INSTTERM: (INST/CELL/TERM/NET) u_core.u_sram_f1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist A_MEN u_core.f1_req

2. Diodes put in on the global route before the one detailed route, with
   the wires of their nets removed. The router then stopped at once::

      [ERROR DRT-1231] Pin u_core.u_corr.g_group\[0\].g_lane\[0\].u_lane.slot\[23\]_reg/SCD does not have access point

The repair itself works on this database: 170 functional hold endpoints,
repaired to +0.031 ns with 3 hold cells (estimated on the SPEF, before routing), and 46 shift hold
endpoints, of which the SPI clock gate enable stays at -0.768 ns::

   [INFO RSZ-0046] Found 170 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.1% |   0.031 |   0.000 | u_core.u_pwr.magnitude_im[12]_reg/D
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
       final |       0 |       1 |            0 |    +0.0% |  -0.768 | -14.101 | u_core.u_clkrst.u_spi_gate.u_cell/GATE

The ECO stage therefore stays outside the chain, and `make final` uses the
routed database. Next: leave the antenna repair out of the ECO when the
first route is clean of antennas, or remove the wires of the nets around a
new diode as well; and route the changed nets in a scratch session from the
DEF, as the tool's notes describe. Setup repair was not tried in this
session.
