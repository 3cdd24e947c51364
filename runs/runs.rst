Runs
====

One row a run that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, ideal clocks
before the clock tree. Overflow is the global-route estimate on Metal2 to
Metal5. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - synth_01
     - 8807bae
     - synthesis, quick script, 8 lanes
     -
     -
     -
     -
     -
     - 622,857
     - 35,390
   * - synth_02
     - 8807bae
     - synthesis, quick script, 6 lanes
     -
     -
     -
     -
     -
     - 576,856
     - 32,842
   * - place_01
     - 0ee9531
     - global placement, detailed placement
     - -2.035 (-5.971 with global-route parasitics)
     - -209.3
     - -0.444
     - 1,563
     - not run
     - 782,765
     - 52,863
   * - floor_03
     - d42d0ee (flow changed)
     - placement, wiring columns
     - -2.282 (-4.265 global route)
     - -115.6
     - not recorded
     - 0
     - not run
     - 817,322
     - 55,006
   * - floor_04
     - d42d0ee (flow of b9dc780)
     - placement
     - -2.282 (-3.668 global route)
     - -115.6
     - -0.530
     - 0
     - not run
     - 817,376
     - 55,012
   * - timing_03
     - RTL in work, flow of d42d0ee
     - placement
     - +0.424 (-1.061 global route)
     - 0
     - not recorded
     - 375
     - not run
     - 818,438
     - 54,790
   * - timing_06
     - RTL of 7c9a684 less the reset fix, flow of d42d0ee
     - placement
     - -0.522 (-3.546 global route)
     - -0.574
     - not recorded
     - 905
     - not run
     - 814,323
     - 54,551
   * - place_02
     - 7c9a684
     - placement
     - -0.201 (-0.416 global route)
     - -0.201
     - -0.549
     - 3
     - not run
     - 846,597
     - 56,617
   * - place_03
     - 3a2597e
     - placement
     - +0.470 (-0.179 global route)
     - 0
     - -0.539
     - 0
     - not run
     - 846,292
     - 56,571
   * - place_04
     - 54a58a8
     - placement, repeat of place_03 with the congestion-report fix
     - +0.470 (-0.179 global route)
     - 0
     - -0.539
     - 0
     - not run
     - 846,292
     - 56,571
   * - clk_01
     - 2ce0df9 and later tree scripts
     - detailed route, no scan chains (exploration, cts_01)
     - -0.401 at global route
     - -7.929 at global route
     - -0.340 fast at global route
     - 0
     - 0, 18 antenna nets
     - not read
     - not read
   * - route_01
     - 497bfa0
     - detailed route with scan chains
     - -2.128 sign-off (route_t1)
     - -40.73 sign-off
     - -0.798 slow, -2.205 shift (sign-off)
     - 0
     - 0, 25 antenna nets
     - not read
     - not read
   * - route_02
     - 2c8095d flow, 497bfa0 RTL
     - GDS and full sign-off in every mode
     - -2.566 sign-off
     - -86.83 sign-off
     - -0.629 slow, -0.426 fast, -2.530 shift (sign-off)
     - 0
     - 0 routing, 21 antenna nets, kit DRC in runs/route_02.rst
     - 1,006,087
     - 64,592
   * - route_03
     - fbe653d RTL, flow of bfa2b46
     - GDS and full sign-off in every mode
     - -2.628 sign-off
     - -165.2 sign-off
     - -2.525 slow, -1.685 fast, -2.825 shift (sign-off)
     - 0
     - 0 routing, 19 antenna nets, kit DRC pass
     - not read
     - not read
   * - tree_04
     - 6f3bf19 RTL names, tree of cf61246 without the shift hold pass
     - global route and repair
     - -1.930 global route
     - -34.6 global route
     - -0.309 slow, -0.196 fast
     - 0
     - not routed
     - not read
     - not read
   * - tree_05
     - cf61246
     - global route and repair, antenna rounds tried on the route_03 database
     - -1.773 global route
     - -45.4 global route
     - -0.888 slow, -0.964 fast
     - 0
     - antenna nets 19, then 1, then 0 after two rounds (route_03 database)
     - not read
     - not read
   * - tree_06
     - cf61246 with unit trees balanced (not committed)
     - global route repair, stopped in the incremental route after 100 minutes
     - -0.694 global route, before repair
     - not read
     - -1.113 before repair, -1.466 shift after repair
     - not read
     - not routed
     - not read
     - not read
   * - tree_07
     - f7e7e35 flow on route_04's scan database, read registers to the latest consumer
     - clock tree and global-route repair
     - -1.686 global route (route_04 -1.773); tree +0.114
     - -33.97 global route (route_04 -45.42)
     - tree +0.040 slow with 1,113 hold cells (route_04 -0.009 with 1,833); global route -1.438 slow, -1.819 fast in the stage summary
     - not read
     - not routed
     - not read
     - not read
   * - tree_08
     - 97236dc flow on route_04's scan database, shift balance on the scan side, bist hold pass, clock repeaters
     - clock tree before repair
     - -0.823 before repair (tree_07 -0.823)
     - -5.69 before repair
     - -1.799 slow before repair at the host input port (tree_07 -3.899); bist port B -0.576, then +0.759 after the bist pass
     - not read
     - not routed
     - not read
     - not read
   * - route_05a
     - 802c789, clean checkout, make signoff, repeaters on clock wires over 200 um
     - global route and repair; stopped in detailed routing
     - -2.163 global route; tree +0.166
     - -25.23 global route
     - -0.400 slow, -0.389 fast (global route); 1,707 hold cells at the tree
     - not read
     - not routed
     - not read
     - 64,956 after global route
   * - route_05
     - b6484f2, clean checkout, make signoff
     - GDS and full sign-off in every mode, final database from detailed routing
     - -1.370 sign-off (global route -1.192)
     - -41.32 sign-off (global route -10.88)
     - -0.546 slow, -0.513 fast, -0.546 shift (sign-off); 1,209 hold cells at the tree
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass
     - 1,005,533
     - 63,660
   * - route_05e
     - 9275438, route_05's stages to detailed routing, then the ECO stage, final, views and sign-off
     - GDS and full sign-off in every mode, final database from the ECO
     - +0.008 func; shift -2.387 on the host_ready bound
     - func 0; shift -18.46
     - +0.123 slow, +0.046 fast func; -0.535 shift (2 endpoints); recovery -0.023 (6 endpoints)
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass
     - 1,009,229
     - 63,893
   * - place_06
     - 967ed13, clean checkout (placement of route_06), core 2,003.5 um
     - detailed placement
     - -0.345 (-1.024 global route)
     - -0.42
     - -0.545
     - 0
     - not routed
     - 851,353
     - 56,877
   * - place_07a
     - e65943f, clean checkout, 7 threads: core 2,109 um, read registers at their pins
     - clock tree (+0.054 after repair), stopped for the far-leaf fix
     - -0.736 (-1.413 global route), power log and FFT write data
     - -6.56
     - -0.543
     - 0
     - not routed
     - 854,129
     - 56,993
   * - place_07b
     - 13f929b, scratch checkout, 7 threads: log by normalizing shift, no buf_1 in placement repair
     - detailed placement
     - +0.788 (+0.020 global route)
     - 0
     - -0.536
     - 0
     - not routed
     - 865,518
     - 56,059
   * - route_06
     - 967ed13, clean checkout, make signoff; ECO script of 71b2f44 (third attempt)
     - GDS and sign-off timing checks (DRC and LVS not finished when recorded)
     - -1.642 sign-off func (ECO: -2.877 before, -1.477 after its route)
     - -14.45 sign-off func
     - -0.055 fast func (2 endpoints); shift -0.459 (1 endpoint); shift setup and recovery met
     - 0
     - 0 routing, 1 antenna net after the ECO route
     - not read
     - not read
   * - route_07
     - 13f929b, clean checkout, make signoff (6 threads to routing); ECO script of 71b2f44 (second attempt, 7 threads)
     - GDS and full sign-off in every mode, final database from the ECO
     - -1.726 sign-off func (ECO: -2.266 before, -1.417 after its route)
     - -10.41 sign-off func
     - -0.444 slow, -0.300 fast func (73 and 261 endpoints); shift -0.825 (74); shift setup and recovery met
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,093,528
     - 67,613
   * - cts_08
     - 13f929b placement of route_07; tree and shift hold scripts of 10d8aa3 (7 threads)
     - global route, stopped in the incremental route after repair
     - +0.186 tree; -0.038 global route after repair
     - 0 tree
     - -0.021 slow, +0.034 fast tree; +0.050 global route after the three passes
     - 0 before repair; incremental route did not converge
     -
     - not read
     - not read
   * - route_10
     - f9c19ca (lanes mapped apart, core 2,136 um), clean checkout, make signoff (8 threads); restarted at global route on 857d979
     - global route, stopped twice in the router's congestion loop
     - +0.224 placed, +0.102 tree, +0.028 global route after repair
     - 0
     - +0.138 slow, +0.022 fast (tree)
     - not cleared after repair (GRT-0273 loop)
     -
     - 882,787 at placement
     - 57,842 at placement
   * - route_11
     - clean checkout, make signoff (8 threads): f87a804 to the tree (no non-default rule), 60699f8 global and detailed route (layer adjustments), e54f864 from the ECO
     - GDS and full sign-off in every mode, final database from the ECO
     - +0.224 placed, +0.102 tree, -0.556 global route, -2.264 routed, -3.078 sign-off func (ECO estimate -0.067)
     - -60.8 sign-off func
     - met in every mode and corner
     - 92 after repair at 0.5 / 0.15, then 0 at 0.45 / 0.05
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,107,481
     - 69,092
   * - route_12
     - route_11's database through its ECO, and a second ECO round at 54d76c3 (8 threads)
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -2.819 sign-off func (second round estimate -1.439)
     - -48.6 sign-off func
     - met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,109,752
     - 69,097
   * - route_13
     - route_11's databases to detailed route; both ECO rounds without the second derating, final, views, sign-off and own checks at b67115f (8 threads)
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -0.270 sign-off func on 4 endpoints (ECO rounds: -2.125 and -0.041 nominal)
     - -0.61 sign-off func
     - met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,108,306
     - 69,084
   * - route_14
     - clean checkout, make route at 06b8ea3, then make signoff at 4add3d1 (ECO) and 9f19315 (final onward), 8 threads; stages to detailed route bit-identical to route_11
     - GDS and full sign-off in every mode, final database from the second ECO round
     - +0.224 placed, +0.102 tree, -0.556 global route, -2.264 routed, -0.173 sign-off func on 2 endpoints (ECO rounds: -2.709 and -0.305 on the slow extraction)
     - -0.232 sign-off func
     - +0.055 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,108,615
     - 69,116
   * - eco_03
     - route_14's routed database; both ECO rounds with the delay-cell rule charging each corner its own delay, outside the release (14 threads)
     - final database and views; sign-off's slack, electrical and clock checks only
     - -0.463 sign-off func on 2 endpoints (ECO rounds: -0.984 and -0.536 on the slow extraction)
     - -0.538 sign-off func
     - -0.023 fast (lane 1 acc_carry[33])
     - 0
     - 0 routing; DRC and LVS not run
     - not read
     - not read
   * - route_15a
     - clean checkout of 5c6699b (the hop compare registered), 8 threads
     - sign-off stopped in DRC after 26 checks, to free its cores
     - +0.457 placed, +0.133 tree, -0.625 global route, -4.470 routed, -2.008 sign-off func on 7 endpoints in one correlator lane (ECO rounds: -2.917 and -2.162)
     - -5.853 sign-off func
     - met in sign-off's hold check
     - 0
     - 0 routing, 2 antenna nets after the ECO, slew on 4 pins; DRC not finished
     - not read
     - not read
   * - route_15b
     - clean checkout of 5b4f7fd (slow wire capacitance 1.3, repeaters every 600 um), 7 threads
     - stopped after the first ECO extraction, to free its cores
     - -0.030 placed, -0.494 tree, -2.828 global route, -4.470 routed on 79 endpoints
     - -22.319 global route
     - -0.379 fast, global route
     - 0
     - 0 routing
     - 931,493 placed
     - 59,538 placed
   * - route_15c
     - 6b4750d (second global-route repair) on route_15b's stages to the tree, 7 threads
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -1.786 global route, -3.223 routed on 77 endpoints, -2.714 sign-off func on 5 endpoints in correlator lane 0 (ECO rounds: -2.106 and -2.827)
     - -6.802 sign-off func
     - -0.320 slow, one scan path in correlator lane 0
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass; clock-pin slew 208 ps and 2 pins over 300 fF
     - 1,139,487
     - 68,660
   * - route_16
     - clean checkout of 952c5f6 (registers of their own for the history memories' pins), 8 threads
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -1.538 placed, -0.317 tree, -6.581 global route, -10.116 routed on 27 endpoints, -1.819 sign-off func on 3 endpoints, one net (ECO rounds: -2.047 and -1.937)
     - -1.990 sign-off func
     - +0.054 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass; slew and capacitance on one net
     - 1,134,161
     - 68,380
   * - route_17
     - 2349120 (start pulse off the address adder, detours made again in the ECO), stages to the tree from a clean checkout of da8fd87 with the same inputs, 8 threads
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -0.060 placed, +0.147 tree, -0.397 global route, -0.912 routed, -1.009 sign-off func on 1 endpoint, H0's BIST fail flag (ECO rounds: -1.053 and -1.080)
     - -1.009 sign-off func
     - +0.054 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,134,060
     - 68,411
   * - route_18
     - 57f4150 (BIST flags among their read registers), synthesis, floorplan and grid from route_17 (same inputs), 7 threads
     - GDS and full sign-off in every mode, final database from the second ECO round
     - -0.056 placed, -0.434 tree, -0.525 global route, -0.383 routed, +0.232 sign-off func and bist (ECO rounds: +0.004 and +0.034)
     - 0 sign-off
     - +0.057 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,132,922
     - 68,343
   * - route_19
     - fc0c246, one `make signoff` from a clean checkout, 8 threads (a 7-thread twin matched it to the first ECO round and was stopped)
     - GDS and full sign-off in every mode, own checks; SIGNOFF OPEN, 26 passed (open: mutants, routing); `--release` FAIL on those two
     - -0.056 placed, -0.434 tree, -0.525 global route, -0.383 routed, +0.232 sign-off func and bist (final DEF byte-identical to route_18)
     - 0 sign-off
     - +0.057 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,132,922
     - 68,343
   * - grt_19a
     - fc0c246 with area recovery after setup repair at global route, on route_19's tree database, 8 threads, not landed
     - global route
     - -0.106 global route (route_19: -0.525), 947 core pins over a slew or capacitance limit (route_19: 56)
     - -1.110
     - -0.028 fast
     - 0
     - not run
     - 1,115,241 (route_19: 1,131,982)
     - 68,070 (route_19: 68,259 at global route)
   * - cts_19b
     - fc0c246 with no sg13g2_buf_16 below the tree's roots, on route_19's scan database, 7 threads, not landed
     - clock tree, global route
     - +0.150 tree, -0.311 global route (route_19: -0.434, -0.525); 72 core pins over a slew or capacitance limit (route_19: 56)
     - -1.121 global route
     - +0.031 fast
     - 0
     - not run
     - 1,062,531 at the tree, 1,107,483 at global route (route_19: 1,084,333, 1,131,982)
     - same tree cell count (2,298)
   * - route_20
     - fc0c246 with cts_19b's tree (no sg13g2_buf_16 below the roots), stages to scan from route_19 (same inputs), 8 threads, not landed
     - GDS and full sign-off in every mode, own checks; SIGNOFF OPEN, 26 passed (open: mutants, routing)
     - +0.150 tree, -0.311 global route, -0.315 routed, +0.139 sign-off func and bist (ECO rounds: +0.051, no change)
     - 0 sign-off
     - +0.053 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,108,442
     - 68,165
   * - route_21
     - e9667c4, one `make signoff` from a clean checkout, 8 threads
     - GDS and sign-off, stopped after LVS; SIGNOFF FAIL on slack (bist setup -0.301 ns, lockup latch to a scan input), DRC not run
     - -1.164 placed, -0.145 tree, -0.002 global route, +0.069 routed before the ECO, +0.069 after it (func)
     - -0.301 bist sign-off
     - +0.006 routed before the ECO, +0.035 after it
     - 0
     - 0 routing, 0 antenna nets, LVS pass, DRC not run
     - not measured
     - not counted
   * - route_21b
     - dddfb23 (bist setup repair in the ECO) on route_21's routed database, 8 threads, stopped
     - first ECO round
     - bist setup -0.383 to -0.172 ns estimated
     - not written
     - +0.035 fast
     - 0
     - 0 routing
     - not written
     - not written
   * - route_21c
     - ef6899e, `make signoff` with synthesis to detailed route from route_21 (same inputs), 8 threads; release 1.2
     - GDS and full sign-off in every mode, own checks; SIGNOFF OPEN, 26 passed (open: mutants, routing); floorplan check fails on one chain link (cloned host test mux), power fails
     - -0.002 global route, +0.069 routed before the ECO, +0.151 sign-off func and bist (bist before the ECO -0.383)
     - 0 sign-off
     - +0.051 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,124,790
     - 70,017
   * - route_22d
     - 065b2bf (stages started at bb083ad with the same inputs), `make signoff` from an empty build folder, 8 threads
     - GDS and full sign-off in every mode, own checks; SIGNOFF OPEN, 26 passed (open: mutants, routing); power fails
     - +0.073 tree, -0.839 global route, -0.759 routed before the ECO, -0.032 after it (own extraction), +0.157 sign-off func and bist
     - 0 sign-off
     - +0.057 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,170,800
     - 73,544
   * - route_23
     - 520ab25 (first form of the lane choice), clean checkout, 8 threads, stopped in global route
     - global route, first repair round on the final route (2 overflows)
     - -2.121 placement, -0.270 tree, -1.151 global route before repair, -0.983 after round 1
     - -1.791 tree
     - -0.009 fast (tree)
     - 2 after repair round 1
     - not run
     - 1,084,071 placed
     - 70,624 placed
   * - route_23b
     - f46a28a (lane choice after its review), clean checkout, 8 threads; sign-off stopped by hand during DRC, since the third ECO round of route_23c superseded its database
     - second ECO and sign-off up to DRC; slack and electrical fail
     - -1.408 placement, -0.063 tree, -7.981 global route after three final-route rounds, -11.787 routed before the ECO, -2.452 after it, -0.984 after the second (own extraction), -0.831 sign-off func
     - -5.346 sign-off
     - +0.031 fast (own extraction), met at sign-off
     - 0
     - 0 routing, 0 antenna nets, LVS pass, DRC not finished
     -
     - 84,838
   * - route_23c
     - 30df30b, `make signoff` on 7 threads with route_23b's stages to the second ECO round (same inputs)
     - third ECO round, GDS and full sign-off in every mode, own checks; SIGNOFF FAIL, 24 passed (failed: slack, electrical; open: mutants, routing); floorplan check fails on utilization, power fails
     - -0.837 after the third ECO round (own extraction), -0.686 sign-off func and bist
     - -3.941 sign-off
     - +0.049 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, slew over on 5 pins
     - 1,360,810
     - 84,847
   * - place_24a
     - 64e1b99 with the lanes' loop registers set at the centre of each loop, route_23b's stages to the grid, 4 threads, not landed
     - global route, first route (79 overflows)
     - -1.659 placement, -0.491 tree
     -
     - +0.035 fast (tree)
     - 4 placement estimate, 79 global route
     - not run
     - 1,116,295 placed
     - 72,396 placed
   * - place_24b
     - as place_24a with the boxes at each accumulator, 7 threads, not landed
     - global route, first route (55 overflows)
     - -2.043 placement, -0.247 tree
     -
     - +0.036 fast (tree)
     - 20 placement estimate, 55 global route
     - not run
     - 1,127,258 placed
     - 72,918 placed
   * - place_24c
     - as place_24b with the boxes in channel 2, 7 threads, not landed
     - global route, route after repair (3,284 overflows)
     - -2.019 placement, +0.074 tree, -1.142 global route before repair
     -
     - +0.034 fast (tree)
     - 0 placement estimate and first route, 3,284 after repair
     - not run
     - 1,130,654 placed
     - 73,035 placed
   * - route_24a
     - 64e1b99 with the first slew rule of the ECO, route_23b's stages to the routed database, 8 threads; sign-off stopped by hand during DRC
     - three ECO rounds, sign-off up to DRC; slack open, electrical met
     - -4.728, -0.903 and -0.795 after the three ECO rounds (own extraction), -0.646 sign-off func and bist
     -
     - +0.031 fast (own extraction)
     - 0
     - 0 routing, 0 antenna nets, DRC not finished
     -
     -
   * - route_24b
     - 714e9e3, `make signoff` on 8 threads with route_23b's stages to the routed database (same inputs)
     - three ECO rounds, GDS and full sign-off; SIGNOFF FAIL, 24 passed (failed: electrical, its pending row naming no miss; open: mutants, routing, slack)
     - -2.304, -0.404 and -0.779 after the three ECO rounds (own extraction), -0.646 sign-off func and bist
     -
     - +0.049 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,361,328
     - 84,886
   * - route_24c
     - 32c2c9c, `make signoff` on 7 threads with route_24b's stages to the third ECO round (same inputs)
     - fourth ECO round, final from the second, GDS and full sign-off in every mode, own checks; SIGNOFF FAIL, 24 passed (failed: electrical, its pending row naming no miss; open: mutants, routing, slack); floorplan check fails on utilization, power fails
     - -0.463 after the fourth round, -0.404 final (own extraction), -0.272 sign-off func and bist
     - -1.273 sign-off
     - +0.049 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,361,210
     - 84,881
   * - route_25
     - 84e49b9, `make signoff` on 8 threads with route_24c's stages to the routed database (same inputs)
     - four ECO rounds, clock delay cells on 28 registers, GDS and full sign-off, own checks; SIGNOFF FAIL, 25 passed (failed: slack, its pending row naming no miss; open: mutants, routing); floorplan check fails on utilization, power fails
     - -0.404 best round, +0.063 after the delay cells (own extraction), +0.181 sign-off func and bist
     - 0
     - +0.049 fast, met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,361,690
     - 84,920
   * - route_26
     - 0c774a5 (balance-sum lane choice), `make signoff` on 8 threads; ECO again at 8e9b7b3 and c50b412 after RSZ-0074 stops
     - four ECO rounds (the third without setup repair); build lost with the machine before sign-off
     - not recorded
     -
     -
     -
     -
     -
     - 68,950 placed
   * - route_27
     - bb02317 (SRAM diodes, ring lines 5 um apart), `make signoff` on 8 threads from an empty build folder
     - four ECO rounds, delay cells on 2 registers, GDS and full sign-off; SIGNOFF FAIL, 25 passed (failed: electrical, 10 SRAM outputs over their capacitance limit; open: mutants, routing); strict antenna check 1 net at 200.58, TopMetal check 0; build lost with the machine
     - -2.054 global route, -0.063 best round, +0.097 after the delay cells (own extraction), +0.241 sign-off
     - -11.977 global route
     - +0.041 fast
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,285,700
     - 68,950 placed
   * - route_28
     - e918fd4 (trim stage), `make signoff` on 8 threads from an empty build folder
     - four ECO rounds, delay cells on 2 registers, trim stage (305 far SRAM diodes removed, 3 antenna nets repaired), GDS and full sign-off; SIGNOFF OPEN, 26 passed (open: mutants, routing); strict antenna check 1 net at 200.58
     - -2.054 global route, -0.063 best round, +0.097 after the delay cells, +0.116 after the trim stage (own extraction), +0.246 sign-off func and bist
     - -11.977 global route
     - +0.042 fast, sign-off
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass, electrical met
     - 1,284,070
     - 68,950 placed, 81,898 routed
   * - cts_22
     - 545a617 with 420a0f5 (clock unit's cells held during the tree), 8 threads, not landed
     - global route
     - -0.449 tree, -0.320 global route
     - -0.680
     - +0.050 fast
     - 0
     - not run
     - 1,121,374
     - 61,202 placed
   * - route_22
     - f8e141c (function repairs, new correlator score), clean checkout, 8 threads, stopped in global route
     - global route, first repair
     - -0.438 tree (correlator reference and estimate), -0.638 after the first repair at global route
     -
     -
     - 0
     - not run
     - 1,077,004 at the tree
     - 62,226 placed
   * - route_22b
     - bcfe59d, clean checkout, 8 threads; ECO and sign-off again at 21500c0 (same inputs up to the ECO)
     - GDS and full sign-off in every mode
     - -0.341 tree, -1.034 global route, -2.532 routed before the ECO, -0.248 after both rounds, -0.105 sign-off func and bist (2 endpoints, lane 3's estimate)
     - -0.183 sign-off
     - met
     - 0
     - 0 routing, 0 antenna nets, LVS pass
     - 1,148,318 at global route
     - 62,983 placed
   * - route_22c
     - ee36cd9 (correlator cones mapped apart), clean checkout, 7 threads, stopped in global route; reverted in 21500c0
     - clock tree
     - -2.122 placement, -0.415 tree (lane 3's estimate)
     - -2.575 tree
     - +0.046 fast
     -
     -
     - 961,623 placed
     - 63,103 placed
   * - grt_21a
     - c8ae405 with the split and operand cones mapped apart in synthesis and cts_19b's tree, 8 threads, not landed
     - global route
     - -0.345 placed, -0.041 tree, -0.127 global route
     - -1.418
     - -0.001 fast
     - 0
     - not run
     - 1,106,526
     - 68,157
   * - grt_21b
     - grt_21a on the 2,847 um die, 7 threads, not landed
     - global route
     - -0.251 placed, -0.161 global route
     - -1.108
     - +0.031 fast
     - 0
     - not run
     - 1,106,583
     - 68,112
   * - grt_21c
     - five cone groups mapped apart, 2,847 um die, cts_19b's tree, two rounds on the final route, 8 threads
     - global route, stopped in setup repair (GRT-0228)
     - -1.164 placed, -0.145 tree, -0.851 at the start of setup repair
     - not written
     - +0.030 fast (tree)
     - not written
     - not run
     - 943,530 placed
     - 61,202 placed
   * - grt_21d
     - grt_21c's scan database, sg13g2_buf_8 as the tree's root buffer, 7 threads, not landed
     - global route
     - -0.094 tree, -0.378 global route
     - -0.514
     - +0.030 fast
     - 0
     - not run
     - 1,103,636
     - 69,905
   * - grt_21e
     - grt_21d with the hop event register in the clock cluster, one round on the final route, 8 threads
     - global route, stopped in setup repair (GRT-0228)
     - -1.016 placed, +0.031 tree, -0.803 at the first round on the final route
     - not written
     - +0.041 fast (tree)
     - not written
     - not run
     - 943,383 placed
     - 61,185 placed
   * - grt_21f
     - grt_21e with setup repair at global route never removing buffers, 8 threads, not landed
     - global route
     - -0.941 global route
     - -1.985
     - +0.029 fast
     - 0
     - not run
     - 1,106,510
     - 70,061
   * - grt_21g
     - grt_21c's scan database with setup repair at global route never removing buffers, 7 threads; its settings landed in e9667c4
     - global route
     - -0.145 tree, -0.002 global route
     - -0.002
     - +0.001 fast
     - 0
     - not run
     - 1,124,110
     - 69,950
   * - synth_10
     - f9c19ca, synthesis alone, and variants of the ABC script
     - synthesis; OpenSTA on the netlist, ideal clocks, no wires
     - lane `total[33]` 2.52 ns (7.61 before), accumulator 3.34 ns (4.90)
     -
     -
     -
     -
     -
     - 59,723 with ABC buffers
   * - route_09
     - e4d06f4, clean checkout, make signoff (8 threads)
     - GDS and full sign-off in every mode, final database from the ECO
     - -1.354 sign-off func (ECO: -5.669 before, -0.775 estimate, -1.114 after its route)
     - -11.2 sign-off func
     - met in every mode and corner
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass, LVS pass
     - 1,094,791
     - 67,127
   * - place_09
     - e4d06f4 (new clock structure, per-memory BIST compare, shared ties), clean checkout, 8 threads
     - placement
     - +0.993; +0.265 global-route estimate
     - 0
     - -0.548 ideal clocks
     - 0
     -
     - 861,063
     - 55,165
   * - cts_10
     - 3ea9c8a with the tree fixes up to the rebuffer chain removal, 6 threads
     - clock tree, power at the tree
     - +0.101
     - 0
     - +0.045 slow, +0.030 fast
     -
     -
     - 863,868 at placement
     - 55,251 at placement
   * - cts_11
     - as cts_10, trunk buffers sg13g2_buf_4
     - clock tree, power at the tree
     - +0.202
     - 0
     - +0.034 slow, +0.031 fast
     -
     -
     - not read
     - not read
   * - cts_12
     - as cts_11, master and ADC root trees sg13g2_buf_4 (commit of the tree script after it)
     - clock tree, power at the tree
     - +0.082
     - 0
     - +0.063 slow, +0.036 fast
     -
     -
     - not read
     - not read
   * - route_04
     - cf61246, clean checkout, make signoff
     - GDS and full sign-off in every mode
     - -1.670 sign-off
     - -43.45 sign-off
     - -0.168 slow, -0.234 fast, -0.695 shift, -0.956 bist (sign-off)
     - 0
     - 0 routing, 0 antenna nets, kit DRC pass
     - 1,014,852
     - 64,377

Records of the runs that decided something are in this folder, one file
each.

Function runs:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - check
     - result
   * - bench_01
     - 0ee9531
     - lock, design, bench
     - pass; 8 runs in 40 s; hop figure 19,691 cycles
   * - mutants_01
     - 0ee9531
     - mutants
     - 20 of 30 caught over all modules (85% needed); control passed
   * - mutants_02
     - 7c9a684
     - lock, design, bench, mutants
     - bench passes, 61 s in all; 23 of 30 caught over all modules; control 15 of 20 caught, 2 proved equivalent
   * - verif_2
     - b15d5fc
     - lock, design, bench, mutants
     - seven runs pass, 32.3 s; 24 of 30 caught over all modules; control 16 of 20
   * - verif2_2
     - 497bfa0 bench
     - lock, design, bench, coverage
     - 99.8% of lines, 98.9% of branches
   * - func_2
     - fbe653d
     - lock, design, bench
     - eight runs pass (bist_stop added), under 40 s
   * - verif3_3
     - 47e5166 bench
     - lock, design, bench, mutants
     - 24 of 30 caught over all modules, control 16 of 20; the six survivors change no output pin beside an unmutated chip
   * - verif3_4
     - 47e5166 bench, route_03 netlists
     - lock, design, bench, gatesim
     - 64 of 64 gate runs pass
   * - verif3_5
     - 47e5166 bench, copy of the configuration with patience 16
     - lock, design, bench, mutants
     - same verdicts as verif3_3; bench 48 s with the machine loaded
   * - verif4_1
     - 06c3021 bench (guard session outside CI)
     - lock, design, bench, coverage, mutants
     - eight runs pass in 26.4 s (rtl_simulation_s, place-and-route on other cores); 99.95% of lines, 99.06% of branches; 24 of 30 caught over all modules, control 16 of 20, the same verdicts as verif3_3
   * - verif4_2
     - 13f929b (log by normalizing shift)
     - lock, design, bench, coverage, mutants, one core
     - eight runs pass in 25.8 s; 99.95% of lines, 99.07% of branches; the same draw and verdicts as verif4_1 (24 of 30, control 16 of 20)
   * - long_02
     - 13f929b, make bench-long on one core
     - runs outside CI
     - detect_guard passes its 39 checks (17.8 s); long_packet passes its 26 checks (364 hops, 487 s)
   * - long_03
     - d987ce3, make bench-long on two cores
     - runs outside CI
     - detect_guard passes its 39 checks (26.5 s); long_packet passes its 26 checks (364 hops, 565 s)
   * - gates_04
     - a1ac1fa bench, route_04 netlists
     - lock, design, bench, gatesim
     - 16 of 16 items pass (every run from three random starts and all ones, both netlists)
   * - long_04
     - 8212c0d, make bench-long on two cores
     - runs outside CI
     - detect_guard passes its 39 checks (33.5 s); long_packet passes its 26 checks (364 hops, 779 s)
   * - ci_22
     - 8212c0d and 45ee1f7, `bash .ci/run` on a clean clone with an empty HOME, six threads
     - lock, design, bench, coverage, mutants, model tests, flow to scan, floorplan and chain checks
     - 11 of 11 steps pass both times; 24 of 30 mutants caught, control 17 of 20
