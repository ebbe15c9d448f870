Runs
====

Each row is one run of the layout flow. Slacks are the worst over the modes
and corners of the last stage reached, setup at the slow corner and hold at
the fast one, from sign-off where it ran and from the flow's own extraction
otherwise. Overflow counts the gcell edges over the global router's reserve,
before and after repair on the global routes. DRC counts the detailed
router's markers and, where sign-off ran, the kit's deck. Area is the cell
area without filler cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - tile_route_1 A, signals on Metal2 to Metal4
     - 16aea3b, uncommitted flow changes
     - tile, extracted
     - 0.914
     - 0.000
     - 0.099
     - 38, 39
     - 0 markers
     - 257,264
   * - tile_route_1 C, Metal1 for placer and router
     - 16aea3b, uncommitted flow changes
     - tile, extracted
     - 0.778
     - 0.000
     - 0.091
     - 66, 148
     - 0 markers
     - 256,850
   * - tile_route_1 B, Metal1 for the router
     - 16aea3b, uncommitted flow changes
     - tile, whole sign-off, bench and gate-level simulation failing
     - 1.016
     - 0.000
     - 0.114
     - 2, 1
     - 0 markers, deck clean
     - 256,308
   * - tile_route_1 B, the same layout after the bench fixes
     - 5ca6778, uncommitted flow changes
     - tile, SIGNOFF PASS
     - 1.016
     - 0.000
     - 0.114
     - 2, 1
     - 0 markers, deck clean
     - 256,308
   * - chip_place_1, committed chip RTL and flow
     - e1589b5
     - chip, placed, trial global route
     - -12.160
     - -721.670
     - before the tree
     - 1394
     - not routed
     - 302,932
   * - chip_place_1, pipelined link and list paths, regional resets, new regions
     - e11a548
     - chip, placed, trial global route
     - 0.430
     - 0.000
     - before the tree
     - 0
     - not routed
     - 339,984
   * - chip_route_1, clock trunk, repair on extracted parasitics
     - 58ec069 and the fill changes after it
     - chip, routed and extracted by the flow, no sign-off run
     - 0.060
     - 0.000
     - 0.062
     - 0
     - 0 markers
     - 293,838
   * - chip_route_1, second round, pad nets out of the flow's extraction
     - 55f9905
     - chip, routed and extracted by the flow, GDS with seal ring and fill, no sign-off run
     - 0.119
     - 0.000
     - 0.052
     - 0
     - 0 markers
     - not measured
   * - chip_route_2, reset synchronizers with their own multiplexer cell,
       signals up to TopMetal1, new metal fill
     - ee808d7
     - chip, whole sign-off, drc failing on one rule (M5.k)
     - 0.485
     - 0.000
     - 0.079
     - 1, 15
     - 0 markers, 1 deck rule
     - 307,929
   * - tile_route_1 B, the tile's sign-off repeated on the frozen RTL
     - 948def4
     - tile, SIGNOFF PASS
     - 0.580
     - 0.000
     - 0.099
     - 2, 3
     - 0 markers, deck clean
     - 255,161
   * - chip_route_2, sparse fill on Metal5
     - 81f7747
     - chip, SIGNOFF PASS
     - 0.485
     - 0.000
     - 0.079
     - 1, 15
     - 0 markers, deck clean
     - 307,929
   * - tile_route_2, a diode at each input pin, ECO stage (clean sign-off)
     - 25cc482
     - tile, SIGNOFF PASS
     - 0.842
     - 0.000
     - 0.111
     - 0, 0
     - 0 markers, deck clean
     - 258,374
   * - chip_route_3, tile with pin diodes, hold repaired to 0.1 ns, ECO
       stage (clean sign-off)
     - 25cc482
     - chip, SIGNOFF PASS
     - 0.599
     - 0.000
     - 0.070
     - 0, 0
     - 0 markers, deck clean
     - 310,293
   * - 160 MHz sign-off 1, tile at 6.25 ns (tile unchanged since)
     - 60c9296, signed off at 78ce3e8
     - tile, SIGNOFF PASS
     - 0.644
     - 0.000
     - 0.114
     - 6, 3
     - 0 markers, deck clean
     - 259,283
   * - 160 MHz sign-off 1, chip at 6.25 ns, rails joined to the ring
     - 60c9296, signed off at 78ce3e8
     - chip, SIGNOFF PASS; current density 1.13 once the tiles' power
       window was counted (run record *Tile power window*)
     - 0.175
     - 0.000
     - 0.104
     - 0, 0
     - 0 markers, deck clean
     - 294,069
   * - Tile power window, chip at 6.25 ns, rails off the ring
     - 228ea2d, working build
     - chip, slack, electrical, clocks, power and IR checks
     - 0.084
     - 0.000
     - 0.100
     - 0, 9
     - 0 markers
     - not read
   * - Tile power window, chip at 7.142 ns, rails off the ring
     - 228ea2d, working build
     - chip, slack, electrical, clocks, power and IR checks
     - 0.610
     - 0.000
     - 0.094
     - 0, 2
     - 0 markers
     - not read
   * - Release 1.1, tile at 7.142 ns (clean run)
     - 0ecf770, released as 87fa1ba
     - tile, SIGNOFF PASS
     - 0.842
     - 0.000
     - 0.111
     - 0, 0
     - 0 markers, deck clean
     - 258,374
   * - Release 1.1, chip at 7.142 ns, rails off the ring (clean run)
     - 0ecf770, released as 87fa1ba
     - chip, SIGNOFF PASS
     - 0.610
     - 0.000
     - 0.094
     - 0, 0
     - 0 markers, deck clean
     - 309,299
   * - Release 1.1, tile at 6.25 ns (clean run)
     - 0ecf770, released as 87fa1ba
     - tile, SIGNOFF PASS
     - 0.644
     - 0.000
     - 0.114
     - 6, 3
     - 0 markers, deck clean
     - 259,283
   * - Release 1.1, chip at 6.25 ns, rails off the ring (clean run)
     - 0ecf770, released as 87fa1ba
     - chip, SIGNOFF PASS
     - 0.084
     - 0.000
     - 0.100
     - 0, 0
     - 0 markers, deck clean
     - 293,837
   * - Crosstalk bound 1, tile and chip at 7.142 ns, clock branches spaced after the first route
     - 1a605ac, fresh clone
     - chip, SIGNOFF PASS, flat skew 0.92 ns and nine SRAM control nets unspaced
     - 0.328
     - 0.000
     - 0.112
     - 0, 0
     - 0 markers, deck clean
     - 337,529
   * - Crosstalk bound 1, chip at 6.25 ns, clock branches spaced after the first route
     - 1a605ac, fresh clone
     - chip, SIGNOFF FAIL (slew 31 pins, one Metal2 density window)
     - 0.170
     - 0.000
     - 0.013
     - not read
     - 0 markers, 1 density marker
     - not read
   * - Crosstalk bound 1, chip at 7.142 ns, clocks and SRAM control spaced ahead of global route
     - 4404e9a, fresh clone
     - chip ECO failed (one capacitance limit under the bound after six rounds)
     - 0.018
     - 0.000
     - 0.003
     - 1, 1
     - 0 markers
     - not read
   * - Crosstalk bound 1, chip at 7.142 ns, vias counted in the flow's extraction
     - 74e0c9c, fresh clone
     - chip ECO failed (setup under the bound after six rounds)
     - -1.938
     - not read
     - -0.579
     - 1, 1
     - 0 markers
     - not read
   * - Crosstalk bound 1, chip at 6.25 ns, repair under the bound (attempt 4)
     - 840c976 with the 160 MHz override removed, uncommitted
     - chip ECO failed (setup under the bound after six rounds)
     - -0.042
     - not read
     - 0.020
     - not read
     - 0 markers
     - not read
   * - Release 1.2, tile at 7.142 ns (clean run)
     - 840c976, fresh clone
     - tile, SIGNOFF PASS
     - 0.657
     - 0.000
     - 0.115
     - 7, 2
     - 0 markers, deck clean
     - 268,455
   * - Release 1.2, chip at 7.142 ns (clean run)
     - 840c976, fresh clone
     - chip, SIGNOFF PASS
     - 0.373
     - 0.000
     - 0.138
     - 1, 1
     - 0 markers, deck clean
     - 338,554
   * - Release 1.2, tile at 6.25 ns (clean run)
     - bb6bd30, fresh clone
     - tile, SIGNOFF PASS
     - 0.512
     - 0.000
     - 0.135
     - 4, 8
     - 0 markers, deck clean
     - 272,557
   * - Release 1.2, chip at 6.25 ns (clean run)
     - bb6bd30, fresh clone
     - chip, SIGNOFF FAIL (one Metal2 density window)
     - 0.166
     - 0.000
     - 0.040
     - 0, 177
     - 0 markers, 1 density marker
     - 310,591
   * - Crosstalk bound 1, chip at 7.142 ns, tile outputs buffered (attempt 5)
     - 8040644, fresh clone
     - chip ECO failed (setup under the bound after six rounds)
     - -2.569
     - not read
     - -0.297
     - 1, 1
     - 0 markers
     - not read
   * - Crosstalk bound 1, chip at 6.25 ns, tile outputs buffered (attempt 5)
     - 8040644, fresh clone
     - chip ECO failed (extraction refused round 2's layout, 631 faults; figures after round 1)
     - -0.823
     - not read
     - -0.246
     - 0, 0
     - not read
     - not read
   * - Release 1.2 second record, tile at 7.142 ns (clean run)
     - d5423d1, fresh clone
     - tile, SIGNOFF PASS
     - 0.657
     - 0.000
     - 0.115
     - 7, 2
     - 0 markers, deck clean
     - 268,455
   * - Release 1.2 second record, chip at 7.142 ns (clean run)
     - d5423d1, fresh clone
     - chip, SIGNOFF PASS
     - 0.373
     - 0.000
     - 0.138
     - 1, 1
     - 0 markers, deck clean
     - 338,554
   * - Release 1.2 second record, tile at 6.25 ns (clean run)
     - d5423d1, fresh clone
     - tile, SIGNOFF PASS
     - 0.512
     - 0.000
     - 0.135
     - 4, 8
     - 0 markers, deck clean
     - 272,557
   * - Release 1.2 second record, chip at 6.25 ns (clean run)
     - d5423d1, fresh clone
     - chip, SIGNOFF PASS
     - 0.166
     - 0.000
     - 0.040
     - 0, 0
     - 0 markers, deck clean
     - 310,591
   * - Release 1.2 release run, tile at 7.142 ns (clean run)
     - 2f0f362, fresh clone
     - tile, SIGNOFF PASS (release bars)
     - 0.657
     - 0.000
     - 0.115
     - 7, 2
     - 0 markers, deck clean
     - 268,455
   * - Release 1.2 release run, chip at 7.142 ns (clean run)
     - 2f0f362, fresh clone
     - chip, SIGNOFF PASS (release bars)
     - 0.373
     - 0.000
     - 0.138
     - 1, 1
     - 0 markers, deck clean
     - 338,554
   * - Release 1.2 release run, tile at 6.25 ns (clean run)
     - 2f0f362, fresh clone
     - tile, SIGNOFF PASS (release bars)
     - 0.512
     - 0.000
     - 0.135
     - 4, 8
     - 0 markers, deck clean
     - 272,557
   * - Release 1.2 release run, chip at 6.25 ns (clean run)
     - 2f0f362, fresh clone
     - chip, SIGNOFF PASS (release bars)
     - 0.166
     - 0.000
     - 0.040
     - 0, 0
     - 0 markers, deck clean
     - 310,591
   * - Crosstalk bound 1, chip at 6.25 ns, clock branches on the top metals (attempt 6)
     - c7940a1 with uncommitted changes, working build
     - chip ECO failed (setup under the bound after six rounds)
     - -3.576
     - not read
     - -0.582
     - not read (an old congestion report was counted)
     - 0 markers
     - not read
   * - Crosstalk bound 1, chip at 6.25 ns, sizing under the bound (attempt 7)
     - 7f26bb7, fresh clone
     - chip, SIGNOFF PASS; own checks 25 of 26 (bound: flat setup -0.185 ns, hold -0.008 ns)
     - 0.166
     - 0.000
     - 0.092
     - 0, 0
     - 0 markers, deck clean
     - 334,574
   * - Crosstalk bound 1, chip at 6.25 ns, hold padded to the margin (attempt 8)
     - b736902 with an uncommitted change, working build
     - chip, every sign-off check but record (not a record run); bound: flat setup -0.185 ns, hold -0.001 ns
     - 0.167
     - 0.000
     - 0.137
     - 0, 0
     - 0 markers, deck clean
     - 337,602
   * - Crosstalk bound 1, chip at 6.25 ns, tile_id contexts and hold under the bound (attempt 9)
     - 17735b5, fresh clone
     - chip, SIGNOFF PASS; own checks 26 of 27 (clock insertion: flat skew 0.90 ns against 0.8 ns); void
     - 0.136 (sign-off's timing alone on the working build, whose layout was the same)
     - 0.000
     - 0.182 (the same)
     - 0, 0
     - 0 markers, deck clean
     - not kept (the machine was replaced)
   * - Crosstalk bound 1, chip at 6.25 ns, a tree cell every 1,000 um (attempt 9)
     - 45b8fa7, fresh clone
     - chip, SIGNOFF PASS; own checks 26 of 27 (glitch: the core tree's root net 52.1 % coupled on single spacing on TopMetal1); figures not committed
     - 0.164
     - 0.000
     - 0.181
     - 0, 0
     - 0 markers, deck clean
     - 333,890
   * - Crosstalk bound 1, chip at 6.25 ns, the tree's root rules at twice the spacing (attempt 9)
     - 9ff76a9, fresh clone
     - chip, SIGNOFF PASS; own checks 27 of 27, the bound met
     - 0.198
     - 0.000
     - 0.185
     - 0, 0
     - 0 markers, deck clean
     - 334,790
   * - RTL repairs 1, first layouts of the repaired RTL, 140 MHz
     - ba7a1a4, fresh clone
     - chip route stage: routing congestion too high (GRT-0232) after 2,214 hold buffers; hold -0.809 ns after the first global route
     - 0.656 (first global route)
     - 0.000
     - -0.809 (first global route, slow corner)
     - 0, failed after repair
     - not reached
     - not reached
   * - RTL repairs 1, first layouts of the repaired RTL, 160 MHz
     - ba7a1a4, fresh clone
     - chip route stage: GRT-0232; tiles 1.05 ns after the top's registers
     - -0.837 (first global route)
     - -5.763
     - -1.249 (first global route, slow corner)
     - failed after repair
     - not reached
     - not reached
   * - RTL repairs 1, layout of 4d6cbd0 rebuilt for comparison, 140 MHz
     - 4d6cbd0, fresh clone
     - chip route stage, passed
     - 0.462 (first global route)
     - 0.000
     - -0.141 (first global route, slow corner)
     - 1, not read
     - 0 markers
     - not read
   * - RTL repairs 1, banks' branches with a repeater every 400 um, 160 MHz
     - ba7a1a4 with an uncommitted tree change, working build
     - chip route stage: GRT-0232 in the tile channel between tiles 0 and 1
     - 0.175 (first global route)
     - 0.000
     - -0.126 (first global route)
     - 0, failed after repair
     - not reached
     - not reached
   * - RTL repairs 1, record run of the banks' branches, 140 MHz
     - b477b32 built, a9c2f09 brought up, 4b18eef signed off; fresh clone
     - tile and chip SIGNOFF PASS (28 and 30 checks); own checks 26 of 28 (flat skew 0.993 ns against 0.8 ns; two tree roots 52 % coupled on single spacing); void
     - 0.432
     - 0.000
     - 0.139
     - 1, 1
     - 0 markers, deck clean
     - 329,778
   * - RTL repairs 1, record run of d5a689a, 140 MHz
     - d5a689a, working clone carried forward from a00fa13
     - tile and chip SIGNOFF PASS (28 and 30 checks); own checks 28 of 28
     - 0.336
     - 0.000
     - 0.136
     - 1, 1
     - 0 markers, deck clean
     - 335,069
   * - RTL repairs 1, d5a689a, 160 MHz
     - d5a689a, working clone carried forward from a00fa13
     - tile SIGNOFF PASS (28 checks); chip parasitics, slack, electrical and clocks only; own checks 13 of 14 (current density not run); whole chip sign-off not run
     - 0.192
     - 0.000
     - 0.146
     - 0, 0
     - 0 markers (router)
     - not read
   * - Release 1.3, fresh clones of both grades
     - 9bffe38 (build inputs of d5a689a), fresh clones, empty build folders
     - chip GDS at each grade, byte for byte the working clones' layouts
     - as the record runs
     - as the record runs
     - as the record runs
     - not read
     - not judged
     - as the record runs
   * - Release 1.3 record run, 160 MHz
     - 9bffe38, working clone carried forward from a00fa13
     - tile and chip SIGNOFF PASS (28 and 30 checks); own checks 28 of 28
     - 0.192
     - 0.000
     - 0.146
     - 0, 0
     - 0 markers, deck clean
     - 340,784
   * - Release 1.3 release runs, both grades
     - b29057b, in the fresh clones of 9bffe38, every stage unchanged
     - tile and chip SIGNOFF PASS at both grades (29 and 31 checks); own checks 28 of 28 at each
     - 0.336 (140 MHz), 0.192 (160 MHz)
     - 0.000
     - 0.136 (140 MHz), 0.146 (160 MHz)
     - as the record runs
     - 0 markers, deck clean
     - 335,069 (140 MHz), 340,784 (160 MHz)
