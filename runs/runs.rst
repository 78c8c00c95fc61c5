Runs
====

Each row is one run of the flow on the full design at eight threads. Timing
is at SS with 5% OCV; it uses ideal clocks and estimated wires through
placement, propagated clocks from the clock tree on, global-route parasitics
at global route and extracted ones after detailed routing. Hold is the worse
of SS and FF once clocks are propagated. Overflow and DRC columns stay empty
until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - core WNS (ps)
     - core TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, utilization
     - record
   * - 1, first placement
     - placement
     - -263.0
     - -10,810.5
     - -8.6
     -
     -
     - 49,383, 53.3%
     - 01_first_placement
   * - 2, scan enable buffered, no setup repair
     - placement
     - -543.4
     - -25,516.6
     - -7.7
     -
     -
     - 51,382, 54.3%
     - 02_setup_repair
   * - 3, setup repair at placement
     - placement
     - -5.7
     - -12.0
     - -7.0
     -
     -
     - 51,672, 54.5%
     - 02_setup_repair
   * - 4 to 8, update loop attempts 1 to 5
     - placement
     - -610.4 to -5.7
     -
     -
     -
     -
     - see record
     - 03_update_loop
   * - 9, trial netlist
     - placement
     - -14.8
     - -148.1
     - -5.8
     -
     -
     - 49,501, 54.0%
     - 04_trial_netlist
   * - 10, scan stitch and clock tree (not in CI)
     - clock tree
     - -10.9
     - -33.5
     - -52.3
     - global route not finished
     -
     - 74,938 (16,924 hold buffers)
     - 05_clock_tree_first
   * - 11, saved store at the west edge, placement
     - placement
     - -6.5
     - -47.2
     - +38.3
     - 5,259 (global route of the placed design, no extra iterations)
     -
     - 47,798, 53.2%
     - 06_first_full_pass_floorplan
   * - 12, clock gate balance, chains by clock gate
     - clock tree
     - -5.5
     - -43.2
     - +5.2
     -
     -
     - 60,115 (4,333 hold buffers)
     - 06_first_full_pass_floorplan
   * - 13, global route without clock spacing rules
     - global route
     - -135.6
     - -5,977.1
     - -40.7
     - 0
     -
     - 60,115
     - 06_first_full_pass_floorplan
   * - 14, repair on global-route parasitics
     - global route, repaired
     - -17.0
     - -106.1
     - -8.0
     - 0
     -
     - 61,424 with taps
     - 06_first_full_pass_floorplan
   * - 15, detailed route (iterations 0 to 3), fill, GDS
     - routed, final
     - -27.0
     - -303.0
     - -5.2
     - 0
     - 20,338 (router's count)
     - 56,061 without taps, fill and decaps; 8,317 um2
     - 07_first_full_pass_route
   * - 16, trial: new synthesis and port buffers, old floorplan
     - global route of the placed design
     -
     -
     -
     - 5 (10 extra iterations, no tree)
     -
     - wire length 652,421 um
     - 09_route_demand
   * - 17, trial: 30 um west gap, north pins over it
     - global route of the placed design
     - -3.1
     - -13.8
     - +32.4
     - 0 (no tree)
     -
     - 47,875, 53.2%
     - 09_route_demand
   * - 18, trial: port registers held in front of their pins
     - detailed route, stopped in iteration 0
     - -17.4 at global route, repaired
     - -111.4
     - -6.1
     - 0
     - 24,269 at 60% of iteration 0
     - 47,803, 52.8% placed
     - 09_route_demand
   * - 19, second full pass, placement
     - placement
     - -5.6
     - -52.2
     - +33.0
     -
     -
     - 47,891, 53.2%
     - 10_second_pass
   * - 20, second full pass, clock tree
     - clock tree
     - 0.0
     - 0.0
     - +3.1
     -
     -
     - 58,451 (2,546 hold buffers)
     - 10_second_pass
   * - 21, second full pass, global route and repair
     - global route, repaired
     - -21.9
     - -443.8
     - +1.7
     - 0 (5 extra iterations)
     -
     - 58,899 with taps
     - 10_second_pass
   * - 22, second full pass, detailed route (router's limit), stopped
     - detailed route, iteration 3 started
     -
     -
     -
     - 0
     - 17,512 after iteration 2
     -
     - 10_second_pass
   * - 23, second full pass, detailed route (iterations 0 to 3), final
     - routed, final (ECO round stopped)
     - -7.9
     - -32.8
     - +1.4
     - 0
     - 9,059 (router's count)
     - 53,536 without taps, fill and decaps; 8,101 um2
     - 10_second_pass
   * - 24, third pass placement (host word and west port buffers held)
     - placement
     - -3.6
     - -20.9
     - +28.3
     -
     -
     - 48,009, 53.2%
     - 11_third_pass
   * - 25, third pass, second pass's layer settings, detailed route stopped
     - detailed route, iteration 1 started
     -
     -
     -
     - 0 (5 extra iterations)
     - 46,442 after iteration 0
     -
     - 11_third_pass
   * - 26, third pass, M2 0.45 and M4 0.20, global route and repair
     - global route, repaired
     - -42.9
     - -1,164.7
     - +0.9
     - 0 (10 extra iterations)
     -
     - 59,747 with taps
     - 11_third_pass
   * - 27, third pass, detailed route (router's limit)
     - routed
     -
     -
     -
     - 0
     - 0 after iteration 16
     -
     - 11_third_pass
   * - 28, third pass, ECO round (flavor swaps) and final
     - routed, final, sign-off
     - +9.1
     - 0.0
     - +1.1
     - 0
     - 0 (router's count); deck and checker markers in sign-off
     - 54,384 without taps, fill and decaps; 8,185 um2
     - 11_third_pass
   * - 29, third pass's route, ECO round with the router's patches kept, final
     - routed, final, sign-off routing, drc and lvs
     - +9.1
     - 0.0
     - +1.1
     - 0
     - 0 (router's checker and deck in sign-off)
     - 54,384 without taps, fill and decaps; 8,185 um2
     - 12_fourth_pass
   * - 30 to 32, third pass's global route: slew margin 30%, fanout limit 64, split of large slow nets
     - global route, repaired
     - -50.0, -42.1, -42.6
     - -1,429.2, -1,143.7, -1,145.7
     - +1.6, +0.7, +0.8
     - 0
     -
     - 59,865, 59,821, 59,766 with taps
     - 12_fourth_pass
   * - 33, release run: clean checkout of commit 990fb1a, ``make signoff --record``
     - sign-off, SIGNOFF FAIL (hold at FF, rebuilt)
     - +5.7
     - 0.0
     - -0.1 (one scan path at FF)
     - 0
     - 0 (router; sign-off routing, drc and lvs pass)
     - 54,403 without taps, fill and decaps; 8,188 um2
     - 12_fourth_pass
   * - 34, closing run: release run's stages to the route, ECO round with register swaps, final, ``make signoff --record``
     - sign-off, SIGNOFF PASS
     - +5.7
     - 0.0
     - +3.3
     - 0
     - 0 (router; sign-off routing, drc and lvs pass)
     - 54,403 without taps, fill and decaps; 8,188 um2
     - 12_fourth_pass
   * - 35, release 1.0 run: clean checkout of commit 996fa3d, ``make signoff --record``; then ``signoff run --release``
     - sign-off, SIGNOFF PASS (release bars too)
     - +5.7
     - 0.0
     - +3.3
     - 0
     - 0 (router; sign-off routing, drc and lvs pass)
     - 54,403 without taps, fill and decaps; 8,188 um2
     - 13_release_1_0
   * - 36, release 1.1 netlist, development run of commit 7258714, at placement
     - placement
     - -1.0
     - -1.0
     - +38.3
     -
     -
     - 41,902, 49.0%
     - 14_release_1_1_netlist
   * - 37, same run, global route and global repair
     - global repair
     - -2.0
     - -3.8
     - -2.9 (FF)
     - 0
     -
     - 51,279 with taps
     - 14_release_1_1_netlist
   * - 38, same run, routed; ECO round and final stage again with commit 1d63881's capture-clock swaps
     - final; sign-off in its build: SIGNOFF FAIL on record alone (not renewed)
     - +6.2
     - 0.0
     - +2.4 (FF; -2.6 before the capture-clock swaps)
     - 0
     - 0 (router, after iteration 27)
     - 45,916 without taps, fill and decaps; 6,641 um2
     - 14_release_1_1_netlist, 15_release_1_1_candidate
   * - 39, release 1.1 candidate: clean checkout of commit 9f87892, ``make signoff --record``
     - sign-off, SIGNOFF FAIL (rebuilt only); own checks pass
     - +5.9
     - 0.0
     - +0.9 (FF, sign-off)
     - 0
     - 0 (router, after iteration 16; sign-off routing, drc and lvs pass)
     - 46,116 without taps, fill and decaps; 6,660 um2
     - 15_release_1_1_candidate
   * - 40, release 1.1 without mirroring (commit 6c67d76), routed; floorplan to global repair repeated byte for byte in a second build
     - final
     - +4.8
     - 0.0
     - -3.8 (FF, scan hop); 16 pins over the slew limit
     - 0
     - 0 (router, after iteration 12)
     - 46,424 without taps, fill and decaps; 6,680 um2
     - 16_release_1_1_repeatable_flow
   * - 41, development run of commit 3ea4424 (second global repair round, capture-clock swaps in rounds)
     - final; hand-off views committed in 842f2a0; sign-off timing checks in its build: setup -1.0 ps at a port, port skew 23 of 504 registers over
     - +0.3
     - 0.0
     - +3.4 (FF)
     - 0
     - 0 (router, after iteration 9)
     - 46,481 without taps, fill and decaps; 6,684 um2
     - 16_release_1_1_repeatable_flow
   * - 42, same routed database; ECO round and final stage again with commit 3df5edc (port budgets read again after the clock swaps)
     - final; hand-off views committed in ac5cc3b
     - +5.7
     - 0.0
     - +2.4 (FF)
     - 0
     - 0 (router, after iteration 9)
     - see run 41
     - 16_release_1_1_repeatable_flow
   * - 43, commit 3449f88: port register clocks moved up the tree at global route; routed, ECO round, final
     - final; sign-off timing checks in its build pass (port skew 60.5 of 62.5 ps at SS); hand-off views committed
     - +6.9
     - 0.0
     - +3.2 (FF)
     - 0
     - 0 (router, after iteration 19)
     - 46,676 without taps, fill and decaps; 6,698 um2
     - 16_release_1_1_repeatable_flow
   * - 44, commit db930fa (context copy mends) with the flow of 3449f88
     - detailed route, stopped: the port register step had lifted three leaves onto the register tree's root net, inputs at 332.7 to 339.5 ps after global repair
     - +0.1 (global repair)
     - 0.0
     - +10.0 (FF, global repair)
     - 0
     -
     - 52,486 with taps
     - 17_release_1_1_context_copy
   * - 45, commit 020f88a: port registers found on the netlist (493 on core_clk), climbs held to the tree's worst clock buffer slew
     - final; 132 pins of one 191-load net over the 320 ps slew limit; sign-off not run
     - +5.1
     - 0.0
     - +3.2 (FF)
     - 0
     - 0 (router, after iteration 8)
     - 47,090 without taps, fill and decaps; 6,748 um2
     - 17_release_1_1_context_copy
   * - 46, clean checkout of commit 15f7ce0 (place repair with a fanout bound of 100), make signoff --record
     - sign-off; SIGNOFF FAIL on rebuilt alone (views of the previous netlist), 28 passed, every project check passing; port skew 53.6 of 62.5 ps
     - +9.6
     - 0.0
     - +3.3 (FF)
     - 0
     - 0 (router, after iteration 9)
     - 46,998 without taps, fill and decaps; 6,740 um2
     - 17_release_1_1_context_copy

   * - 47, release 1.1: clean checkout of commit d7f147a (the RTL and flow of 15f7ce0 with its hand-off views), make signoff --record
     - sign-off; SIGNOFF PASS in func and scan_shift, 29 passed, every project check passing; every stage byte for byte run 46's
     - +9.6
     - 0.0
     - +3.3 (FF)
     - 0
     - 0 (router, after iteration 9)
     - 46,998 without taps, fill and decaps; 6,740 um2
     - 17_release_1_1_context_copy
