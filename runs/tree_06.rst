tree_06: unit trees balanced to one arrival (stopped)
=====================================================

route_04 left the unit trees behind the root gates up to 1.7 ns apart at
the fast corner, and the worst global-route setup path of tree_05 ran from
the power unit, launched late, into the FFT multiplier. We tried delay
cells in front of each root buffer until every unit's mean register
arrival reached the latest unit's (the polyphase unit), on the scan
database of tree_05, three threads, outside make.

After the tree every unit sat within 0.1 ns of 5.0 ns mean arrival (before:
4.0 to 6.2 ns), with 65 more delay cells (191 against 126) and 2,127 hold
cells against 1,833. Placement parasitics gave setup +0.012 ns and hold
+0.016 ns slow, +0.008 ns fast, against +0.114, -0.009 and +0.040 ns in
tree_05.

At global route it was worse before repair (setup -0.694 ns, hold -1.113 ns
against -0.770 and -0.916 ns), the shift hold pass ended at -1.466 ns on the
SPI clock gate enable, and the incremental global route after the repairs
had not finished after 100 minutes on one thread (it kept taking the
non-default rule off clock nets, GRT-0273), against a few minutes in
tree_05. The run was stopped there and the change is not in the flow.
Open: balancing the units without the extra hold cells, and the SPI clock
gate enable in shift.
