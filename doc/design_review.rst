Design review
=============

The plan of Melaka-SCA was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported each fault with
a failing case. Findings R1 to R15 come from that review. Findings C1 to C4
came from a second reading of the plan. The plan was corrected for every
finding, and the fixes stand in the *Specification* and the *Floorplan*.

The plan of the 160 MHz grade (*Timing* and *Floorplan*, sections 160 MHz
grade) was reviewed in the same way by a reviewer who had no part in it and
read only the requirements, those two documents, the *Specification* and
the constraints. Findings G1 to G11 come from that review. Every check named
against them passed in ``make signoff GRADE=160`` of run record *160 MHz
sign-off 1* and again, on the layouts of release 1.1, in run record
*Release 1.1*.

The plan of release 1.2 (*Floorplan* and *Tile floorplan*, sections Spare
cells, and *Timing*, sections Crosstalk bound and Host inputs and SRAM read
lines) was reviewed with its first scripts by a reviewer who had no part in
it. Findings S1 to S15 come from that review. The covering runs are those of
``make signoff`` at each grade in run record *Release 1.2*, unless a row
says otherwise.

*Clean sign-off* is the run record of ``make signoff`` from a clean
checkout of 25cc482, and *Release 1.0* that of the same command with the
release bars at the release commit, 1746a8b. Every covering run named below
passed in both, and in both grades of *Release 1.1*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With all three reserve broadcast stages (L = 13), a 256-row sweep writes
       its last state at edge 268, swaps at 269 and reads again at 270, over
       the limit of 269.
     - serious
     - The next sweep's first read is issued two edges before the swap, so a
       sweep takes R + L - 2 cycles (264 at L = 10).
     - Testbench run workload, which reports 264 cycles a sweep, and the
       latency and gather-after-swap assertions in sweep control, which hold
       in every run and fail when the latency window is made one edge longer
       (bench and gatesim checks of the chip, *Clean sign-off*).
   * - R2
     - With ``list_rows`` at 128, 128, 0 and 0, fully gated tiles 2 and 3 miss
       the first swap and every broadcast. Their slices read back stale, and a
       following full run starts from stale neighbours.
     - serious
     - An idle tile gates only its list pipeline and banks. Its broadcast
       inputs, *next* buffer and swap stay clocked, under the tile input
       ``sched_active``.
     - Testbench run half_load: a run on tiles 0 and 1, then a full run
       without a state write, every word read back after each (bench and
       gatesim checks of the chip, *Clean sign-off*).
   * - R3
     - A reset of one domain leaves the other side of the FIFOs. After
       ``host_rst_n`` alone the receive write pointer is 0 while the core's
       read pointer is 21, and the core decodes 11 stale words. ``rst_n``
       alone is the mirror case, and the credit counts disagree.
     - serious
     - Either pin asserts a link reset in both domains, which empties both
       FIFOs, clears framing, responses and credits, and holds valid and credit
       low. The link reopens after the core side has cleared.
     - Testbench runs reset_core and reset_host, each reset alone during each
       kind of write, during a state-read response and during a run, with an
       access in the first allowed cycle after it, and the chip's crossings
       check (*Clean sign-off*).
   * - R4
     - The reset synchronizers are scan flops, so a 0 shifted through one
       clears every core flop in mid-shift.
     - serious
     - With ``test_mode`` at 1, each domain takes its reset from the pin, which
       is held inactive in shift.
     - Scan shift simulation on the final chip netlist, with zeros through
       all 16 synchronizer stages and no reset event during the shift
       (``make scan-shift``, *Clean sign-off*).
   * - R5
     - A square core of about 2,330 um leaves the top's cells at 13 to 25 %
       utilization against the target of 54 %.
     - serious
     - The top's cells are placed only in regions sized for 54 %, and the rest
       of the core outside macros is a placement blockage for decap and fill.
     - Floorplan check, utilization of the top's regions and of the tiles
       (``make check-floorplan``, *Clean sign-off*, and CI).
   * - R6
     - Only TopMetal1 crosses an SRAM, with about 239 tracks for the 258 list
       wires of the pair behind it.
     - serious
     - Tiles are wider than their columns, with corridors of at least 60 um at
       both column ends, and the capture-to-tile path is budgeted at 1.5 mm.
     - Routed chip with no overflow and no routing marker, and setup met on
       every capture-to-tile path (routing and slack checks of the chip,
       *Clean sign-off*).
   * - R7
     - In the tile, Metal1 rails and Metal5 straps both run horizontally, so
       most rows have no path to the grid.
     - serious
     - Sparse vertical Metal4 straps join the rails to the straps, and their
       track loss is counted in the tile's starting utilization of 52 %.
     - Grid check and static IR drop in the tile's sign-off run (*Clean
       sign-off*).
   * - R8
     - SRAM input hold (about 1.0 ns at the slow corner, 0.4 ns at the fast)
       exceeds a register's clock-to-output at equal clock arrival, on about
       1,150 pins.
     - minor
     - Delay cells in the bank channels, because the library has no
       negative-edge flip-flop (*Specification*, section SRAM timing).
     - Hold at the SRAM pins at both corners in the chip's slack check
       (*Clean sign-off*), where an SRAM data input is the worst hold path.
   * - R9
     - A state read straight after a state write returned the old state.
     - minor
     - State reads take the *next* buffer, which equals *current* after every
       swap.
     - Testbench run lists (bench check of the chip, *Clean sign-off*).
   * - R10
     - A start with every ``list_rows`` at zero has no last write, so it never
       swaps, counts or stops.
     - minor
     - Such a start is refused and sets ``start_error``.
     - Testbench run lists, with a normal run after the refused start (bench
       check of the chip, *Clean sign-off*).
   * - R11
     - The tile's ``test_mode`` input drives nothing and fails the check for
       unread inputs.
     - minor
     - The tile has no ``test_mode`` port, and its clock gates take
       ``scan_en``.
     - Structure check of the tile netlist in the tile's sign-off run
       (*Clean sign-off*).
   * - R12
     - At 12 or 20 lanes a tile has 3 or 5 banks, which facing pairs cannot
       hold.
     - minor
     - Each column then holds one unpaired SRAM with its own channel, and the
       outline is derived again.
     - Not needed at the chosen LANES of 16, which gives four banks a tile
       (*Specification*, section Spins, tiles and list banks).
   * - R13
     - The plan bounded the always-on share at 20 %, where the idle limit
       bounds it at 15 %.
     - minor
     - Both budgets are stated, 15 % for the always-on share and 20 % with the
       shared run logic added (*Specification*, section Power).
     - Power check on the idle, half_load and workload runs of the final
       netlists with sign-off's parasitics, which also gives the gating share
       (``make power-ratio``, *Clean sign-off*).
   * - R14
     - In shift, host-domain flops get ``clk`` through a tree about 3 ns
       shorter than the core's, so a chain step from host to core misses hold,
       and a chain that ends on a host flop breaks the port skew rule.
     - minor
     - Lockup latches at steps from host to core. No chain ends on a host flop
       or on a synchronizer's first stage.
     - Scan shift simulation on the final chip netlist, with lockup latches
       on the chains that step from host to core flops, and shift-mode hold
       in the slack checks of both levels (*Clean sign-off*).
   * - R15
     - Tiles 1 and 3 are mirrored while their SRAMs were limited to R0 and MX,
       so lane order runs against DOUT order and list wires grow to about
       1.16 mm.
     - minor
     - Each column takes its tile's mirroring, and no SRAM is rotated by 90
       degrees.
     - Floorplan check, macro orientations and facing pairs (``make
       check-floorplan``, *Clean sign-off*, and CI).
   * - C1
     - ``host_rst_n`` cleared running core logic asynchronously, so the bank
       input registers could sample strobe and address bits falling at
       different times and tear a list, register or state write.
     - serious
     - The assertion is captured in the host domain's reset synchronizer and
       carried to ``clk``, where the packet engine and the core FIFO sides are
       cleared synchronously between writes. The link reopens after the core
       side shows its clear is done. ``rst_n`` stays asynchronous.
     - Testbench run reset_host, with ``host_rst_n`` during each kind of
       write, and the chip's crossings check (*Clean sign-off*).
   * - C2
     - Integer truncation stalls the schedule. Penalty 20 with scale 12 never
       rises, and temperature 255 with scale 253 reaches 0 after 155 steps
       instead of about 470.
     - serious
     - The schedule keeps eight fraction bits, and a nonzero ``penalty_scale``
       raises the penalty by at least one fraction unit a step (*Interface*,
       section Schedule).
     - Testbench run schedule, both schedules compared with the model (bench
       check of the chip, *Clean sign-off*).
   * - C3
     - A stop that arrives after the next sweep's first reads, which are issued
       two cycles before the swap, could end the run with *next* mixed from
       two sweeps.
     - serious
     - The decision to go on is made once, at the edge that issues the next
       sweep's first read. A later stop ends the run after that next sweep.
     - Testbench run stop_sweep, with stops at 26 offsets across the swap
       (bench check of the chip, *Clean sign-off*).
   * - C4
     - In scan capture both domains run on ``clk`` through the test
       multiplexer, but neither func nor shift times the paths from host to
       core in capture, and they fail hold at the fast corner.
     - minor
     - A third timing mode, capture (``test_mode`` 1, ``scan_en`` 0, ``clk`` on
       both domains, 25 MHz), with hold fixed on the crossing paths.
     - Testbench run capture, one capture cycle in the scan shift
       simulation, and setup and hold in capture at both corners in the
       chip's slack check (*Clean sign-off*).
   * - G1
     - The schedule and state read wires run from band_west to the control pins
       of the farthest tile, up to about 3 mm. At 1.0 ns a mm, 0.6 + 3.0 + 0.8 =
       4.4 ns exceeds the 4.1 ns input budget by 0.3 ns, and the trial's ECO
       stage found ``sched_penalty[3]`` 0.27 ns short on the extracted layout.
     - moderate
     - The budget row gives the 3 mm path and its estimated miss. The wires are
       repeated and repaired in layout, the ECO stage repairs what the extracted
       layout misses, and no multicycle path is taken.
     - Setup at the slow corner in sign-off's slack check of sca_chip_160 and in
       the flat timing check (``make flat-timing-chip GRADE=160``).
   * - G2
     - The SRAM read path leaves 6.25 - 0.21 - 1.05 x 5.3 - 0.32 = 0.15 ns for
       wire and skew, not the 0.22 ns stated, and a read buffer beyond 150 um of
       wire cannot fit in it.
     - moderate
     - Figure corrected. The read pin drives the register directly where it
       stands within 150 um. The later capture clock stays in reserve, bounded
       by the latest sink's arrival.
     - Setup of all 1,024 read bits in sign-off's slack check of sca_chip_160.
   * - G3
     - The chip's Metal1 current density, 0.81 of the limit at 140 MHz, fails if
       it grows by more than 1 / 0.81 = 1.23 times, and the tile's IR drop grew
       1.38 times in the trial, more than the clock.
     - moderate
     - The scaled figures are marked as estimates, and the grade keeps the
       release's grid only if the measured figure holds.
     - ``make current-density-chip GRADE=160`` and ``current-density-tile``,
       sign-off's ir check at both levels of the grade.
   * - G4
     - The tile's IR drop rests on sign-off's power of about 3 mW a tile, while
       the supply plan counts about 46 mW for four tiles. At the larger figure
       the drop could exceed the tile's 1.0 % share.
     - moderate
     - The *Floorplan* states which power each figure uses. At the power check's
       figure, about four times sign-off's, the tile's drop is about 0.44 %.
     - Sign-off's ir check of sca_tile_160, and the power results in the
       *Integration notes*.
   * - G5
     - The grade's period lives only in ``CORE_PERIOD``, and the func files fall
       back to 7.142 ns without it, so a run or a hand-off SDC without the
       variable would time the grade at 140 MHz.
     - moderate
     - The grade's sign-off configurations set the variable for their func mode,
       and sign-off's sdc check fails a clock period longer than the limit's
       6.25 ns. The hand-off writes the period into the chip's SDC as a number
       and fails where it still reads the environment.
     - Sign-off's sdc check and period figure of both grade levels, and ``make
       handoff GRADE=160``.
   * - G6
     - The plan and its trial table show hold at the fast corner only, while the
       SRAM inputs and the test modes' hold delay need more at the slow corner.
     - minor
     - Sign-off times hold at every corner and mode. The trial table says so.
     - Sign-off's slack check of both grade levels, hold at the slow, typical
       and fast corners.
   * - G7
     - The ``rst_n`` row described the chip's path as the synchronizer next to
       the clock root and 2 mm of wire, 3.4 ns against its 3.0 ns budget.
     - minor
     - The tiles' synchronizer stands in trunk_end at the cluster centre, within
       about 0.6 mm of every tile's pin. The row now says so.
     - Recovery and removal at the tile pins in the flat timing check of the
       grade.
   * - G8
     - Nothing in the plan measured idle, half load or the gated share on the
       grade's netlists.
     - minor
     - The power runs and the gating share run on the grade's final netlists at
       ``+period_ns=6.25``.
     - ``make power-ratio GRADE=160`` and ``make gating-share GRADE=160``.
   * - G9
     - The band_west start area was given as 106,900 um2 (56 %) in one section
       and 102,700 um2 (54.1 %) in another.
     - minor
     - Both sections now give the regions stage log's figure.
     - ``make check-floorplan GRADE=160``.
   * - G10
     - The reserve's delay cells would stand outside every region, which fails
       the floorplan check's keep-out rule.
     - minor
     - They would join the pin channel's fence. The reserve was not needed.
     - ``make check-floorplan GRADE=160``.
   * - G11
     - A broadcast input is launched by another tile, whose output budget
       guarantees 0.0 ns, and the tiles' mean arrivals differ, so the tile does
       not fix that input's hold alone.
     - minor
     - The statement is corrected. The broadcast's hold rests on the chip.
     - Hold at the fast corner in the flat timing check of the grade.
   * - S1
     - The spare flops would fail the project's own scan-chain check (one chain through 1761 of 1801 scan flops) and count in the tile's start utilization.
     - major
     - The floorplan check leaves spare flops out of the chains and the start utilization and judges them on a line of their own: every one with a tied clock, and every tied-clock flop a spare.
     - ``make check-floorplan`` and its bad case ``make check-floorplan-bad``.
   * - S2
     - Nothing checks that the parasitics the bound reads hold any coupling, and couplings under 0.1 fF were said to be grounded by the extraction.
     - major
     - The bound stops on a SPEF without coupling capacitors and prints each SPEF's coupling count and share. *Timing* no longer claims a threshold.
     - ``make crosstalk-coupling-bad`` and the figures of ``make crosstalk-bound-tile`` and ``crosstalk-bound-chip``.
   * - S3
     - The timer credits the coupling on the clock path that launch and capture share, although for setup the edges are a cycle apart.
     - major
     - Stated in *Timing* as a case the bound leaves out. The check prints the credit under the bound and under nominal parasitics on each mode's worst setup path.
     - ``xtalk_crpr`` figures of ``make crosstalk-bound-tile`` and ``crosstalk-bound-chip``.
   * - S4
     - A change that takes a spare register cannot pass a configuration that freezes the clock tree, many leaf nets are at the fanout limit, and no demonstration uses a register.
     - major
     - *Floorplan* states the register's joining and its frozen exception. Both demonstrations use gates only, and a change with a register stays undemonstrated.
     - Open. ``make eco-demo-metal-tile`` and ``eco-demo-metal-chip`` cover gates only.
   * - S5
     - The host receive registers stand about 2 mm from the upper data pads, and that bus was not on the list of nets the bound was expected to bite.
     - moderate
     - The bound reports the setup of every host input path under the bound in func at the slow corner.
     - ``host_inputs_func_slow.rpt`` of ``make crosstalk-bound-chip``.
   * - S6
     - The stated reach fails at the tiles' reset synchronizer in trunk_end and for a change that needs more than one cell of a kind.
     - minor
     - *Floorplan* states both limits.
     - None: a statement of the plan.
   * - S7
     - A net counts as spaced once it has the rule, whatever its coupling afterwards, and nets made by the ECO stage get no rule.
     - moderate
     - The glitch check judges the rule on every flagged sensitive net of the final layout in sign-off's extraction, so an ECO net without the rule fails it.
     - ``crosstalk-glitch-tile`` and ``crosstalk-glitch-chip`` within the bound targets, and ``make crosstalk-glitch-bad``.
   * - S8
     - The host-input trim acts on one path a port and the ECO stage may put cells back unreported.
     - minor
     - The route stage reports each port's hold slack after the trim. The final margin is the bound's and sign-off's host input slack.
     - ``trim:`` lines of the chip's route log and ``host_inputs_func_slow.rpt``.
   * - S9
     - No read line needing a buffer is not enforced, and the bound hits hold at the SRAM inputs.
     - moderate
     - The route stage counts the buffered read pins (none in either grade). The ECO stage repairs hold at the SRAM inputs under the bound at 140 MHz.
     - ``route: 0 SRAM read pins buffered`` in the chip's route log, and the bound's hold at the fast corner.
   * - S10
     - The frozen base layers are judged on the DEF, not on the GDS made again after the change.
     - moderate
     - Each demonstration compares every layer below Metal1 of the new GDS with the signed-off one, and a moved cell must fail that comparison.
     - ``make eco-demo-metal-tile``, ``eco-demo-metal-chip`` and ``eco-metal-base-bad``.
   * - S11
     - Skew under the bound takes late arrivals only, and hold under the bound is judged at the fast corner only.
     - minor
     - The bound reports, unjudged, hold at the slow corner and setup at the fast one. The skew definition is stated in *Timing*.
     - ``_info`` figures of ``make crosstalk-bound-tile`` and ``crosstalk-bound-chip``.
   * - S12
     - The clock wire rules in the plan differed from the code (all tile clock nets spaced, chip clock nets spaced after balancing).
     - minor
     - *Timing* states the rules as built.
     - The chip's route log (``spacing:``) and the clock insertion check.
   * - S13
     - The I/O supply estimate takes the mean current of an edge as its peak and does not quote the kit's drive currents.
     - minor
     - The kit's I/O documentation gives drive currents and no supply-pad rating. The integration notes say so and hold only the average against the DC limit.
     - ``make io-supply``.
   * - S14
     - What the bound leaves out was unstated: coupling across the tile's edge, a faster same-direction neighbour on hold, and nominal tile views at the top.
     - minor
     - Stated in *Timing*, section Crosstalk bound.
     - None: a statement of the method.
   * - S15
     - No step checked that the spares reach the final layout untouched.
     - moderate
     - The finish stage fails when a spare is missing or in use or a tie net reaches anything but spares, and the hand-off reads the list back against the final DEF.
     - ``spares:`` line of each finish log, ``make spares-list-bad`` and ``make handoff``.
