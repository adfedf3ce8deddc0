Runs
====

Each row is one run of the flow. Timing is at SS with estimated parasitics
unless the stage says otherwise. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - free vector, first netlist
     - ``sgf_bank``
     - detailed placement
     - -82.5
     - -4,813
     - not run
     - not run
     - not run
     - 6,569.5
     - Bank size at the first synthesis
   * - free range
     - ``sgf_bank``
     - detailed placement
     - +3.5
     - 0
     - not run
     - not run
     - not run
     - 3,294.5
     - First placement of both levels
   * - free range, bank abstract
     - ``mesquite_sgf``
     - detailed placement
     - +0.7
     - 0
     - not run
     - not run
     - not run
     - 3,036.5
     - First placement of both levels
   * - free-range copies
     - ``sgf_bank``
     - detailed placement
     - +2.9
     - 0
     - not run
     - not run
     - not run
     - 3,350.7
     - First full pass of both levels
   * - free-range copies, clock tree
     - ``sgf_bank``
     - clock tree
     - +4.3
     - 0
     - +14.7 (FF)
     - not run
     - not run
     - 4,012.9
     - First full pass of both levels
   * - free-range copies, global route
     - ``sgf_bank``
     - global route
     - -23.0
     - -294.7
     - +7.6 (FF)
     - 0
     - not run
     - 4,111.1
     - First full pass of both levels
   * - free-range copies
     - ``sgf_bank``
     - detailed route, first repair pass
     - -
     - -
     - -
     - 0
     - 6,165 markers
     - -
     - First full pass of both levels
   * - hand-balanced groups, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -134.1
     - -3,990.3
     - -31.7 (FF)
     - not run
     - not run
     - 3,542.1
     - First full pass of both levels
   * - hand-balanced groups, global route
     - ``mesquite_sgf``
     - global route
     - -465.3
     - -5,419.0
     - -41.9 (FF)
     - 0
     - not run
     - 3,633.2
     - First full pass of both levels
   * - routed pass, clock tree
     - ``sgf_bank``
     - clock tree
     - +2.2
     - 0
     - +15.0 (FF)
     - not run
     - not run
     - 3,847.2
     - Routed pass of both levels
   * - routed pass, global route
     - ``sgf_bank``
     - global route
     - -88.4
     - -6,591.1
     - -40.7 (FF)
     - 0
     - not run
     - 3,971.7
     - Routed pass of both levels
   * - routed pass, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -8.9
     - -40.0
     - -48.7 (FF)
     - not run
     - not run
     - 3,553.7
     - Routed pass of both levels
   * - routed pass, global route
     - ``mesquite_sgf``
     - global route
     - -60.1
     - -1,102.3
     - -3.3 (FF)
     - 0
     - not run
     - 3,668.4
     - Routed pass of both levels
   * - routed pass, detailed route
     - ``mesquite_sgf``
     - detailed route, first pass (stopped in the second)
     - -
     - -
     - -
     - 0
     - 15,629 markers
     - -
     - Routed pass of both levels
   * - routed pass, detailed route
     - ``sgf_bank``
     - detailed route, fill, GDS (six router passes)
     - -
     - -
     - -
     - 0
     - 0 markers, 0 antenna
     - 3,971.7
     - Routed pass of both levels
   * - routed pass, sign-off (layout, decks, timing)
     - ``sgf_bank``
     - final, extracted
     - -92.5
     - -10,630
     - -29.7 (FF)
     - -
     - 0 (36 of 144 windows)
     - 3,971.7
     - Routed pass of both levels
   * - extracted views, global route
     - ``mesquite_sgf``
     - global route (bank views through a SPEF file)
     - -185.6
     - -1,350
     - +1.5 (SS), -4.6 (FF)
     - 0
     - not run
     - 3,670.2
     - Extracted views and the top's route
   * - extracted views, detailed route
     - ``mesquite_sgf``
     - detailed route, fill, GDS (fourteen router passes)
     - -
     - -
     - -
     - 0
     - 0 markers, 0 antenna
     - 3,670.2
     - Extracted views and the top's route
   * - extracted views, sign-off (every group)
     - ``mesquite_sgf``
     - final, extracted
     - -125.4
     - -1,214
     - -1,229.7 (SS, capture and shift)
     - -
     - 37,734 V6 spacing (314 of 1,568 windows)
     - 3,670.2
     - Extracted views and the top's route
   * - routed pass database, sign-off (every group)
     - ``sgf_bank``
     - final, extracted
     - -92.5
     - -10,630
     - -29.7 (FF)
     - -
     - 0
     - 3,971.7
     - Extracted views and the top's route
   * - ``hclk`` trial, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -20.7
     - -302
     - -71.7 (SS), -55.1 (FF)
     - not run
     - not run
     - not reported
     - Extracted views and the top's route
   * - ``hclk`` trial, global route
     - ``mesquite_sgf``
     - global route
     - -133.2
     - -1,819
     - +15.3 (SS), -13.8 (FF)
     - not reported
     - not run
     - 3,671.4
     - Extracted views and the top's route
   * - second top, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -37.6
     - -1,012
     - -12.5 (SS), -39.7 (FF)
     - not run
     - not run
     - not reported
     - Second top route and the bank's ECO
   * - second top, global route
     - ``mesquite_sgf``
     - global route
     - -54.2
     - -1,540
     - +21.9 (SS), -1.3 (FF)
     - 0
     - not run
     - 3,642.8
     - Second top route and the bank's ECO
   * - ECO stage, third run
     - ``sgf_bank``
     - detailed route (0 markers), then stopped at the placement check; no database
     - +10.1 (repair, estimated for changed nets)
     - not reported
     - +15.0 (repair)
     - 24 (one track each)
     - 0
     - not reported
     - Second top route and the bank's ECO
   * - second top, final, sign-off timing group
     - ``mesquite_sgf``
     - final, extracted
     - -43.4
     - not reported
     - -11.7 (FF func), -629.8 (SS capture and shift)
     - -
     - 0 (router); deck not finished
     - 3,642.8
     - Second top route and the bank's ECO
   * - third top, global route
     - ``mesquite_sgf``
     - global route
     - -74.0
     - -1,624.4
     - -11.7 SS, -17.6 FF
     - none
     - not run
     - 3,687.5
     - Third top and the bank's ECO to the end
   * - third top, final, full sign-off
     - ``mesquite_sgf``
     - final, extracted
     - -52.5
     - not reported
     - -6.2 (FF func), -610.3 (SS capture and shift)
     - -
     - pass (deck)
     - 3,687.5
     - Third top and the bank's ECO to the end
   * - timing-driven placement trial
     - ``mesquite_sgf``
     - global route
     - -53.2
     - not reported
     - +17.5 SS, +14.6 FF
     - none
     - not run
     - 3,271.1
     - Third top and the bank's ECO to the end
   * - ECO stage, fourth run
     - ``sgf_bank``
     - ECO, extracted
     - -126.4
     - -15,546.1
     - +28.8 SS, -3.4 FF
     - -
     - 0 (router)
     - 4,027.9
     - Third top and the bank's ECO to the end
   * - rebuild, detailed route
     - ``sgf_bank``
     - detailed route, extracted by the ECO stage
     - -51.6
     - -
     - +4.3 (both corners)
     - 0
     - 0 (router)
     - 3,954.6
     - Rebuild on a new machine
   * - rebuild, ECO first round
     - ``sgf_bank``
     - ECO, extracted
     - -44.4
     - -1,838.3
     - +15.1 SS, +9.3 FF
     - -
     - 0 (router)
     - 3,989.5
     - Rebuild on a new machine
   * - rebuild, ECO second round, final, full sign-off
     - ``sgf_bank``
     - sign-off
     - -30.8
     - -1,034
     - +21.2 SS, +14.5 FF
     - -
     - 0
     - 3,994.2
     - Rebuild on a new machine
   * - rebuild, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -100.8
     - -3,627.3
     - +24.2 SS, +14.6 FF
     - not run
     - not run
     - 3,214.2
     - Rebuild on a new machine
   * - top on the final bank views, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -82.1
     - -2,166.4
     - -26.1 SS, -32.5 FF
     - not run
     - not run
     - 3,244.3
     - The top on the rebuilt bank
   * - top on the final bank views, global route
     - ``mesquite_sgf``
     - global route
     - -40.0
     - -386.5
     - -3.9 SS, -17.0 FF
     - none
     - not run
     - 3,323.2
     - The top on the rebuilt bank
   * - lane-entry fence trial, global route
     - ``mesquite_sgf``
     - global route
     - -27.6
     - -892.6
     - +8.2 SS, -0.9 FF
     - none
     - not run
     - 3,353.7
     - The top on the rebuilt bank
   * - top on the final bank views, final, full sign-off
     - ``mesquite_sgf``
     - final, extracted
     - -15.8
     - -187.5
     - -7.8 (FF func), -41.6 (FF capture)
     - -
     - pass (deck)
     - 3,323.2
     - The top on the rebuilt bank
   * - hold and slew on read-back global-route parasitics, trial
     - ``mesquite_sgf``
     - global route
     - -46.3
     - -786.7
     - +18.1 SS, +5.8 FF
     - none
     - not run
     - 3,366.6
     - The top on the rebuilt bank
   * - repeaters every 100 um at global route, trial
     - ``mesquite_sgf``
     - global route
     - -30.4
     - -567.6
     - +19.1 SS, -71.8 FF
     - none
     - not run
     - 3,656.1
     - The top on the rebuilt bank
   * - threshold swaps on the second ECO round, full sign-off
     - ``sgf_bank``
     - final, extracted
     - +10.5
     - 0
     - +14.5 (FF)
     - -
     - pass (deck)
     - 3,994.2
     - Threshold swaps on the routed levels
   * - ``global_route -resistance_aware``, trial
     - ``mesquite_sgf``
     - global route
     - -73.6
     - -216.6
     - +16.5 SS, +2.6 FF
     - none
     - not run
     - 3,323.2
     - Threshold swaps on the routed levels
   * - threshold swaps on the routed top, full sign-off
     - ``mesquite_sgf``
     - final, extracted
     - +0.3
     - 0
     - +1.1 (FF func), -41.6 (FF capture)
     - -
     - pass (deck)
     - 3,323.2
     - Threshold swaps on the routed levels
   * - capture-mode hold stage on the global route, detailed route stopped
     - ``mesquite_sgf``
     - detailed route, 16 iterations
     - -
     - -
     - capture +15.5 SS, +10.3 FF (placement estimate)
     - none
     - 14 markers
     - 3,328.2
     - Threshold swaps on the routed levels
   * - ECO round 1 on the threshold-swapped top
     - ``mesquite_sgf``
     - final, extracted
     - +0.3
     - -
     - +7.8 (FF func), -38.9 (FF capture)
     - -
     - 0 markers (router)
     - 3,346.4
     - ECO on the routed top
   * - ECO round 2
     - ``mesquite_sgf``
     - final, extracted
     - -3.9
     - -
     - +7.8 (FF func)
     - -
     - 0 markers (router)
     - -
     - ECO on the routed top
   * - ECO round 3, sign-off run into a scratch folder
     - ``mesquite_sgf``
     - final, sign-off
     - -2.8
     - -3.8
     - +7.8 (least, every mode)
     - -
     - pass (sign-off)
     - 3,414.5
     - ECO on the routed top
   * - ECO round 4
     - ``mesquite_sgf``
     - final, extracted
     - -2.8
     - -
     - +8.5 (FF func)
     - -
     - 0 markers (router)
     - -
     - ECO on the routed top
   * - ECO round 5, full sign-off
     - ``mesquite_sgf``
     - final, sign-off
     - -3.1
     - -6.4
     - +8.2 (least, every mode)
     - -
     - pass (sign-off)
     - 3,417.7
     - ECO on the routed top
   * - make signoff, ECO round 1
     - ``sgf_bank``
     - final, extracted
     - -33.3
     - -1,041.3
     - +11.6 (FF)
     - -
     - 0 markers (router)
     - -
     - Rebuild by make signoff
   * - make signoff, ECO round 2
     - ``sgf_bank``
     - final, extracted
     - -6.9
     - -35.4
     - +14.1 (FF)
     - -
     - 0 markers (router)
     - -
     - Rebuild by make signoff
   * - make signoff, threshold swaps, sign-off
     - ``sgf_bank``
     - final, sign-off
     - +14.0
     - 0
     - +14.1 (least)
     - -
     - pass (sign-off)
     - 3,991.5
     - Rebuild by make signoff
   * - make signoff, clock tree pushes, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -54.9
     - -2,376.7
     - +10.7 (FF)
     - not run
     - not run
     - 3,276.9
     - Rebuild by make signoff
   * - make signoff, clock tree pushes, global route
     - ``mesquite_sgf``
     - global route
     - -66.4
     - -4,981.7
     - -11.9 (FF)
     - 0
     - not run
     - 3,362.7
     - Rebuild by make signoff
   * - rebuilt bank's views, committed clock stage, clock tree
     - ``mesquite_sgf``
     - clock tree
     - -94.5
     - -3,277.8
     - +10.7 (FF)
     - not run
     - not run
     - 3,278.5
     - Rebuild by make signoff
   * - rebuilt bank's views, committed clock stage, global route
     - ``mesquite_sgf``
     - global route
     - -74.9
     - -2,252.4
     - -24.3 (FF)
     - 0
     - not run
     - 3,340.6
     - Rebuild by make signoff
   * - make signoff rebuild, threshold swaps on the route
     - ``mesquite_sgf``
     - detailed route, extracted
     - -42.6
     - -454.0
     - -6.5 (FF)
     - 0
     - 0 markers (router)
     - 3,340.6
     - Rebuild by make signoff
   * - make signoff rebuild, first ECO round, threshold swaps
     - ``mesquite_sgf``
     - ECO route, extracted
     - -22.3
     - -50.9
     - +3.2 (FF)
     - 0
     - 0 violations (router)
     - 3,367.0
     - Rebuild by make signoff
   * - make signoff rebuild, clock pushes, threshold swaps
     - ``mesquite_sgf``
     - ECO route, extracted
     - +7.3
     - 0.0
     - +4.9 (FF)
     - 0
     - 0 violations (router)
     - 3,369.1
     - Rebuild by make signoff
   * - make signoff rebuild, second ECO round, threshold swaps
     - ``mesquite_sgf``
     - ECO route, extracted
     - +6.5
     - 0.0
     - +5.7 (FF)
     - 0
     - 0 violations (router)
     - 3,370.9
     - Rebuild by make signoff
   * - make signoff rebuild, final database, ``signoff run --record``
     - ``mesquite_sgf``
     - sign-off (FAIL: clocks, electrical)
     - +4.8
     - 0.0
     - +1.8
     - 0
     - pass (signoff drc)
     - 3,370.9
     - Rebuild by make signoff
   * - 53% bank, register-block repair
     - ``sgf_bank``
     - detailed placement
     - +7.9
     - 0
     - not run
     - not run
     - not run
     - 3,366.5
     - Register-block repair and the 53% bank
   * - 53% bank, clock tree
     - ``sgf_bank``
     - clock tree
     - +0.1
     - 0
     - met (FF)
     - not run
     - not run
     - 3,841.4
     - Register-block repair and the 53% bank
   * - 53% bank, global route, full route after repair
     - ``sgf_bank``
     - global route
     - -63.1
     - -2,466.6
     - met (FF)
     - 0
     - not run
     - 3,930.5
     - Register-block repair and the 53% bank
   * - 53% bank, detailed route
     - ``sgf_bank``
     - detailed route
     - -
     - -
     - -
     - 0
     - 0 violations (router)
     - 3,930.5
     - Register-block repair and the 53% bank
   * - 53% bank, first ECO round (stopped)
     - ``sgf_bank``
     - ECO detailed route, iteration 9
     - +2.0 (repair estimate)
     - -
     - +15.0 (repair estimate)
     - -
     - 1,756 violations (router)
     - -
     - Register-block repair and the 53% bank
   * - top on the 53% bank's clock-tree views
     - ``mesquite_sgf``
     - global route
     - -14.1
     - -53.3
     - 19 endpoints failing (FF)
     - 0
     - not run
     - 3,164.0
     - Register-block repair and the 53% bank
   * - repaired design, bank global route, two repairs with margins
     - ``sgf_bank``
     - global route
     - -88.2
     - -1,713.9
     - +4.5 (FF)
     - 0
     - not run
     - 3,974.0
     - Layout of the repaired design
   * - repaired design, bank detailed route
     - ``sgf_bank``
     - detailed route, extracted
     - -141.8
     - -
     - +0.9
     - 0
     - 0 violations (router)
     - 3,974.0
     - Layout of the repaired design
   * - repaired design, bank first ECO round, touched nets rerouted
     - ``sgf_bank``
     - ECO detailed route, extracted
     - -53.7
     - -1,358.9
     - +14.8 (FF)
     - 0
     - 0 violations (router)
     - -
     - Layout of the repaired design
   * - repaired design, bank threshold swaps, final, sign-off
     - ``sgf_bank``
     - GDS, sign-off (FAIL on electrical)
     - +7.2 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - 0
     - pass (sign-off)
     - 3,984.2
     - Layout of the repaired design
   * - repaired design, top on the bank's plan views
     - ``mesquite_sgf``
     - global route
     - -53.4
     - -3,232.6
     - -3.4 (FF)
     - 0
     - not run
     - 3,133.6
     - Layout of the repaired design
   * - repaired design, top detailed route (killed twice at 35 and 37 GB)
     - ``mesquite_sgf``
     - detailed route, iteration 12
     - -
     - -
     - -
     - 0
     - 67 violations (router)
     - -
     - Layout of the repaired design
   * - repaired design, top detailed route, third try, threshold swaps
     - ``mesquite_sgf``
     - threshold swaps on the route, extracted (func)
     - -11.6
     - -120.2
     - -4.0 (FF)
     - 0
     - 0 violations (router)
     - 3,133.6
     - Layout of the repaired design
   * - repaired design, bank slew repair of single nets, threshold swaps, final, sign-off
     - ``sgf_bank``
     - GDS, sign-off (PASS)
     - +6.9 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - pass (sign-off)
     - 3,985.6
     - Layout of the repaired design
   * - repaired design, top first ECO round, threshold swaps
     - ``mesquite_sgf``
     - threshold swaps on the round, extracted (func)
     - -8.8
     - -25.1
     - +5.8 (FF)
     - 0
     - 0 violations (router)
     - 3,157.2
     - Layout of the repaired design
   * - repaired design, top clock pushes on the first round, threshold swaps (not used)
     - ``mesquite_sgf``
     - threshold swaps on the pushes, extracted (func)
     - -9.9
     - -
     - +4.2 (FF)
     - 0
     - 0 violations (router)
     - -
     - Layout of the repaired design
   * - repaired design, top hold-buffer swaps on the first round, final, sign-off
     - ``mesquite_sgf``
     - GDS, sign-off (FAIL on clocks and electrical)
     - +5.1 (flow, extracted)
     - 0
     - +5.8 (flow, FF)
     - 0
     - pass (sign-off)
     - 3,157.2
     - Layout of the repaired design
   * - top relayout, clock tree with the hold cell and fed leaf copies
     - ``mesquite_sgf``
     - clock tree
     - -12.9
     - -59.5
     - -82.1 (SS, estimate)
     - -
     - not run
     - 2,919.4
     - Top relayout with the flow repairs
   * - top relayout, global route
     - ``mesquite_sgf``
     - global route
     - -57.1
     - -763.7
     - -17.0 (FF, estimate)
     - 0
     - not run
     - 3,003.7
     - Top relayout with the flow repairs
   * - top relayout, detailed route, threshold swaps
     - ``mesquite_sgf``
     - threshold swaps on the route, extracted (func)
     - -61.5
     - -135.0
     - -14.4 (FF)
     - 0
     - 0 violations (router)
     - 3,003.7
     - Top relayout with the flow repairs
   * - top relayout, first ECO round (buffers beside drivers of large nets; not used)
     - ``mesquite_sgf``
     - ECO round, extracted (func)
     - -971.7
     - -
     - -
     - 0
     - 0 violations (router)
     - -
     - Top relayout with the flow repairs
   * - top relayout, second ECO round, threshold swaps
     - ``mesquite_sgf``
     - threshold swaps on the round, extracted (func)
     - +9.0
     - 0
     - +7.3 (FF)
     - 0
     - 0 violations (router)
     - 3,058.8
     - Top relayout with the flow repairs
   * - top relayout, slew stage, threshold swaps, final, sign-off
     - ``mesquite_sgf``
     - GDS, sign-off (OPEN on clocks and electrical)
     - +7.2 (flow, extracted)
     - 0
     - +6.6 (flow, FF)
     - 0
     - pass (sign-off)
     - 3,075.4
     - Top relayout with the flow repairs
