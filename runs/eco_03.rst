eco_03: the delay-cell rule with each corner's own delay
========================================================

Trial after release 1.0 on a copy of route_14's routed database, both ECO
rounds with fourteen threads, outside the release. The ECO's delay-cell
rule was changed to charge each corner the cell's own delay against that
corner's hold (0.6 ns slow, 0.25 ns fast, read from route_14's delay
cells), in place of the slow delay at every corner, which had left out
`master_enable_reg` in route_14. The end-of-round extraction scaled each
corner from the extracted values.

Result
------

.. code-block:: text

   eco   registers clocked later by one delay cell: 37
   eco   after repair, changed nets estimated:  slow max 0.001  slow min 0.129  fast max 4.768  fast min 0.031
   eco   extracted, after the ECO:  slow max -0.984  slow min 0.130  fast max 4.506  fast min -0.034
   eco2  extracted, before the ECO:  slow max -0.984  slow min 0.130  fast max 4.506  fast min -0.034
   eco2  registers clocked later by one delay cell: 3
   eco2  extracted, after the ECO:  slow max -0.536  slow min 0.130  fast max 4.356  fast min -0.064

The rule took 37 registers in the first round, `master_enable_reg` and
`ppf_h_addr[8]` among them, against 15 in route_14. After the second
round, setup is worse than route_14's (-0.536 ns against -0.305 ns on the
same extraction), led by H3's BIST fail flag from a net that the round
routed again, and the controller gate's enable still misses (-0.228 ns).
Hold now misses at the fast corner by up to 0.064 ns, on the three
registers that took a second delay cell in the second round
(`acc_carry[33]`, `ppf_h_addr[8]`, `issuing_reg`): the round's hold repair
met them on its estimate, and the route took that back.

Sign-off's slack, electrical and clock checks on the final database and
views of the trial (`signoff run --only slack,electrical,clocks`)::

   OPEN  slack        55 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.46307 ns (at least 0),
         u_core.g_history[3].u_sram_h.rdata[56]_reg/Q to
         u_core.g_history[3].u_sram_h.bist_fail_reg/D; 2 of 13164 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.022869 ns (at least 0),
         u_core.u_ppf.g_lane[1].first3[0]_reg/Q to
         u_core.u_ppf.g_lane[1].acc_carry[33]_reg/D; 1 of 13104 endpoints miss
   FAIL  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 229.83 ps (at most 150),
         u_core.u_ppf.issuing_reg/CLK; 1 of 5679 pins over
   PASS  electrical   28 of 28 items passed

The clock pin of `issuing_reg`, behind two delay cells in a row, is over
the slew limit, which route_14 met. DRC, LVS and the other checks were not
run on the trial.

Decision
--------

The rule of release 1.0 stays. The end-of-round extraction's fix does stay
(it changes only the round's report and `after.fast.spef`, since the
database is written before it): the first round's fast figures now agree
with the second round's own extraction (4.506 ns and -0.034 ns in both
lines above), where route_14's did not (4.375 against 4.142 ns).
