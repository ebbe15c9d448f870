Crosstalk bound 1
=================

Release 1.2 times every layout under a bound on crosstalk (*Timing*,
section Crosstalk bound): late paths count each coupling capacitance twice
to ground and early paths not at all. This record covers the repair under
the bound in the flows, the first three attempts at the 160 MHz chip, the
first whole sign-off of the release's layouts, whose own checks failed
the flat skew and the glitch list at the 140 MHz chip and led to the
spacing of commit 4404e9a, a fourth and a fifth attempt at the 160 MHz
chip, the fifth at both grades, a sixth that was not committed, and the
seventh, which main keeps since release 1.2 (commit 7f26bb7), and an
eighth that was not committed.

Repair under the bound
----------------------

The tile's ECO stage repairs setup and hold under the bound at both
corners, and met it at both grades from the first layout. The chip's ECO
stage repairs setup and the limits under the bound, and hold under the
set that ``eco_hold_set`` names (``flow/chip/settings.tcl``). At 140 MHz
the chip met the bound in the flow's own extraction after four rounds
(setup +0.057 ns, hold +0.007 ns, both under the bound).

160 MHz chip, three attempts
----------------------------

The three attempts ran in a working build during the session of commits
e8d6901 to 239038d. Their logs were in a cache folder that the machine
lost before they were committed, so the figures below are those read from
the logs at the time and cannot be traced to a kept file now. Each is the
worst slack of the chip's ECO check under the bound, in the flow's own
extraction, at the slow corner for setup and the fast one for hold.

=====================================================  =========  =========
Attempt                                                Setup      Hold
=====================================================  =========  =========
1. setup and hold repaired under the bound at both     -0.551 ns  -0.239 ns
   corners, as at 140 MHz
2. hold repaired with the slow corner nominal          -1.86 ns   not read
   (the hold set), after one round of hold repair
3. as 1, with every clock net over 0.05 pF at twice    -1.983 ns  -0.372 ns
   the spacing, after six rounds
=====================================================  =========  =========

The comment in ``flow/chip/settings.tcl`` states the attempts as short of
setup "by 0.85 ns or more"; no kept log shows that figure, and the table
above is what was read at the time. In every attempt the worst paths ran
between a bank's registers and its SRAMs. The long clock branches from
the trunk's end to the banks' and the SRAMs' clock gates
(sg13g2_slgcp_1) carry up to half their capacitance as coupling in the
flow's extraction, and doubling it on the late side moved the SRAMs'
clock against the bank registers' by up to 0.8 ns, which repair then
traded between the SRAM input's setup and hold. The 160 MHz chip was
therefore repaired on nominal parasitics, as at release 1.1, and its
result under the bound stands in ``signoff/pending`` with its figure
from the release's runs (below).

First whole sign-off of the release
-----------------------------------

Commit 1a605ac was built from an empty build folder in a fresh clone at
each grade, and ``make signoff SIGNOFF_ARGS=--record`` ran at 140 MHz.
Sign-off passed at both levels, and four of the project's own checks
failed:

.. code-block:: text

   FAIL clock-insertion-chip         clock insertion: FAIL, skew 0.9235 ns is over 0.8 ns
   FAIL crosstalk-bound-chip         coupling nets chip: FAIL, 9 flagged nets without twice the spacing (SRAM control 9)
   FAIL power-ratio                  power ratio: 1515 drivers have no parasitics beyond the pad nets
   FAIL power-ratio-bad              power-ratio-bad: status 2, not a failed ratio

The bound's timing itself passed there: setup +0.156 ns and hold
+0.108 ns flat, +0.266 ns and +0.114 ns in the tile, +0.284 ns and
+0.108 ns at the top alone.

**Power.** The 1,515 drivers are the open outputs of the free spares, 300
in each tile and 315 in the top, which have no wire and so no
parasitics. The power check now counts spare outputs in a column of their
own (commit 373cd08).

**Skew.** The flat spread of ``clk`` was 3.464 to 4.388 ns at the slow
corner, with the tiles earliest and 933 of the banks' registers later
than 4.1 ns. On the flow's own extraction the same layout spreads by
0.73 ns (3.374 to 4.106 ns), and a rebuild of release 1.1 (commit 87fa1ba,
in a fresh clone) by 0.66 ns, so the tree itself had changed little. The
difference is in the wires. Release 1.2 spaced the clock nets over
0.05 pF only after the first detailed route, so that they were routed
again around the wires already in place:

==================================  ============  ============
Largest clock branch to the banks   release 1.1   1a605ac
==================================  ============  ============
wire (um)                           1,842         4,682
vias                                53            193
clock vias of the top, all nets     17,023        17,909
==================================  ============  ============

Sign-off's extraction counts 20 ohm a cut on Via1 to Via4 and the flow's
2 ohm, so the branch ``clknet_leaf_0__01190_`` had 5,943 ohm in
sign-off's parasitics and 2,439 ohm in the flow's. The stage from it to
bank 2's control gate took 0.85 ns, and the banks' registers arrived about
0.3 ns later than at release 1.1.

**Glitch.** Of the nine SRAM control nets over half coupled without the
rule, six were made by the route stage's hold and slew repair after the
spacing (``hold6754``, ``load_slew5626`` and the like), and three
(``u_bank0.row_address[3]``, ``u_bank2.bank_enable[3]`` and
``u_bank2.bank_write[3]``) were under the 40 % share in the flow's
extraction and at 52 to 60 % in sign-off's.

**Change.** From commit 4404e9a the clocks below the trunk and the SRAMs'
control nets take the rule ahead of the first global route, and each route
and ECO stage gives it to the sensitive nets that its repair makes, before
their first route (*Timing*, section Crosstalk bound).

Layouts of the change
---------------------

**4404e9a, 140 MHz.** The route stage spaced 890 nets ahead of the first
global route (575 clock, 315 SRAM control) and 370 after it (scan enable,
reset, synchronizer and the test mode's source), with one gcell edge over
capacity. The ECO stage then started from setup -0.262 ns on 17 endpoints
and hold -0.850 ns on 900, most of them SRAM data inputs at the fast
corner, and inserted 1,346 hold cells in its first round. After six rounds
setup and hold were met under the bound (+0.018 ns and +0.003 ns), and one
capacitance limit, judged under the bound, was still missed, so the stage
failed. In the flow's extraction the branch to the banks' clock gates
keeps about half its capacitance as coupling even at twice the spacing
(0.325 pF early, 0.637 pF late), and the launch and capture clocks part
below it, so the bound moves an SRAM's clock against its data register's
by about 0.3 ns.

**ac6546b, 140 MHz.** The ECO stage judges and repairs slew, capacitance
and fanout on nominal parasitics, as sign-off judges them, and the bound
stays on setup and hold. The stage met everything in three rounds (setup
+0.034 ns, hold +0.061 ns under the bound). On this layout sign-off's
timing checks (``signoff run --only slack``) and the project's flat
checks on their parasitics gave:

=============================================  ==========
Check                                          140 MHz
=============================================  ==========
sign-off setup, slow corner                    +0.309 ns
sign-off hold, fast corner                     +0.138 ns
flat clock spread, slow corner (limit 0.8 ns)  0.658 ns (3.551 to 4.208 ns)
flat clock spread under the bound              0.718 ns
glitch list                                    737 nets over half coupled, none of a
                                               sensitive class without the rule
crosstalk bound, tile, top and flat            passed
=============================================  ==========

**ac6546b, 160 MHz.** The ECO stage found nothing to repair on nominal
parasitics. Sign-off's timing passed (setup +0.166 ns, hold +0.098 ns),
and the flat spread was 0.594 ns, but sign-off's electrical check failed
on slew: 21 pins over their limit at the slow corner, the worst
``load_slew2020/A`` at 3.522 ns against 2.507 ns, on long scan enable
nets that the route stage had spaced after its first detailed route. The
bound failed at the top and flat on setup (-1.559 ns and -1.900 ns),
on the state-read paths from the tiles to ``u_packet_engine.tx_data``.

**Vias.** The platform's RC script, which the placement and routing
estimates need, sets each cut layer's resistance in the database to its
figure in kohm, which the database reads as ohm (0.002 for Via1), so the
flow's extraction counted no via. The technology LEF gives 20 ohm for
Via1 to Via4, which sign-off's extraction counts; on the 1a605ac layout
the branch ``clknet_leaf_0__01190_`` had 5,943 ohm in sign-off's
parasitics and 2,439 ohm in the flow's. Commit 74e0c9c had the flow's
extraction take the LEF's figures throughout. At 140 MHz the ECO stage
then ended six rounds with setup at -1.938 ns under the bound, and at
160 MHz the route stage left net ``net1178`` open, which the ECO stage's
extraction refused. From the next commit timing keeps the extraction
without vias, and the electrical limits take a second extraction with the
LEF's cut resistances.

**840c976, 140 MHz.** With the electrical limits on the extraction that
counts vias and timing on the one without, the ECO stage started from
setup -0.262 ns on 17 endpoints and hold -0.850 ns on 900 and met every
check in four rounds (setup +0.050 ns, hold +0.077 ns under the bound).
This layout is release 1.2's 140 MHz chip; its record run is in run record
*Release 1.2*.

160 MHz chip, fourth attempt
----------------------------

On commit 840c976, with the override that makes the 160 MHz chip repair on
nominal parasitics taken out in an uncommitted copy of
``flow/chip/settings.tcl``, so that the chip repaired setup and hold under
the bound as at 140 MHz, the ECO stage started from setup -0.320 ns on 13
endpoints and hold -0.511 ns on 101 (with nine slew misses) and ended its
sixth round at setup -0.042 ns on five endpoints and hold +0.020 ns, and
failed:

.. code-block:: text

   eco: round 4 left setup wns -0.065 ns on 5 endpoints, hold wns -0.028 ns on 1, ...
   eco: round 5 left setup wns -0.058 ns on 2 endpoints, hold wns -0.025 ns on 1, ...
   eco: failed, ... after 6 rounds: setup wns -0.042 ns on 5 endpoints, hold wns 0.020 ns on 0, ...

The five endpoints left were three bits of ``u_packet_engine.tx_data``
(the state-read path from the tiles, -0.042 ns the worst), an SRAM data
input of bank 0 (setup, -0.036 ns) and ``u_bank0.bank_data[0]``
(-0.002 ns); rounds 4 and 5 had also left one hold miss under the bound.

Fifth attempt, both grades
--------------------------

The worst path of the 160 MHz chip under the bound in sign-off's
parasitics (record run of bb6bd30, ``make crosstalk-bound-chip``, func at
the slow corner, -2.052 ns) ran from ``u_tile3/u_state.state_read_data[0]``
to ``u_packet_engine.tx_data[0]``. Inside the tile its last cell,
``u_tile3/hold6815``, a hold buffer of the smallest strength that the
tile's repair had sized for the port's 20 fF, drove 0.149 pF of top wire
with a slew of 0.77 ns (0.70 ns of delay), and the top's first two
repeaters, ``sg13g2_inv_1`` cells 310 um and 880 um along the channel
between the tile rows, drove 0.389 pF and 0.206 pF (2.22 ns and 2.31 ns).
Commit 8040644 gave each tile output whose loads lie over 150 um away a
``sg13g2_buf_4`` beside its pin in the channel's fence at the route stage,
and took out the override, so that both grades repaired under the bound.
Both grades were built from an empty build folder in fresh clones:

.. list-table::
   :header-rows: 1

   * - Chip ECO stage, flow's extraction
     - 140 MHz
     - 160 MHz
   * - tile outputs buffered
     - 61
     - 62
   * - start, under the bound
     - setup -1.761 ns on 14 endpoints, hold -0.571 ns on 74
     - setup -0.715 ns on 37 endpoints, hold -0.402 ns on 98, six slew
       misses
   * - after round 1
     - setup -1.709 ns on 26, hold -0.333 ns on 12
     - setup -0.823 ns on 59, hold -0.246 ns on 57
   * - end
     - failed after six rounds: setup -2.569 ns on 26, hold -0.297 ns on 4
     - failed in round 2: the extraction found 631 faults of the routed
       layout (RCX-0577)

At 140 MHz the worst endpoints were no longer on the state-read paths:
``u_bank0.row_address[3]`` and its neighbours, whose paths stay inside
bank 0's inner pin channel, where the buffers stand nowhere, but whose
routing the global router had laid differently. On that path the clock
branch ``clkbuf_leaf_0__01190_`` to bank 0's clock gate loaded 0.838 pF
late and 0.411 pF early, the common clock path gave back 1.25 ns of
pessimism, and the data path took 7.43 ns late with cells such as
``_07559_`` (``sg13g2_o21ai_1``) at a slew of 0.93 ns. The ECO's rounds
made it worse, as hold repair under the bound put delay on the same
paths. At 160 MHz the worst endpoint after round 1 was
``u_bank0.row_address[6]`` (-0.823 ns) too, with ``u_packet_engine.tx_data``
still at -0.515 ns.

The change was taken out again (commit 174500a), and both grades were
built anew from it: each reproduced the layout of its release 1.2 record
run, pictures included, byte for byte. The override stays, and the
160 MHz chip's miss of the bound is listed in ``signoff/pending`` with its
figure from the record run. What limits it is the bound itself on the
banks' clock branches: they keep about half their capacitance as coupling
at twice the spacing, so that the bound parts launch and capture clocks
inside one bank by up to 1.25 ns before the common path's pessimism is
given back, and repair under it trades setup against hold on the same
paths; a layout that meets it at 160 MHz needs the clock branches in the
pin channels shielded, for which the router has no command (*Timing*,
section Crosstalk bound).

Sixth attempt, clock branches on the top metals (160 MHz)
---------------------------------------------------------

The router's ``set_net_routing -layers`` gives single nets a range of
layers. No signal runs on TopMetal2 and signals take 231 mm of TopMetal1
against about 1 m on each of Metal4 and Metal5 (release 1.2's 160 MHz chip,
read from its DEF), while the clock nets below the trunk ran on Metal4 and
Metal5 (153 mm of clock wire on Metal5). In a working build of commit
c7940a1 with an uncommitted change, the route stage gave every clock net
below the trunk whose pins span over 300 um the layers TopMetal1 to
TopMetal2 ahead of the first global route: 232 nets, 111 mm of half
perimeter.

.. list-table::
   :header-rows: 1

   * - 160 MHz chip, flow's extraction, slow corner
     - release 1.2
     - top metals
   * - nets that missed the layers after detailed route (DRT-9860)
     - none asked
     - 80 of 232
   * - nets whose rule global routing dropped for congestion (GRT-0273)
     - 13
     - 194
   * - coupling share of ``clknet_leaf_6__01190_``, lifted
     - 0.42
     - 0.06
   * - coupling share of ``clknet_6_0__f__01190_``, lifted
     - 0.46
     - 0.04
   * - coupling share of ``clknet_1_0__f__01190_``, missed the layers
     - 0.33
     - 0.41
   * - route stage, func setup under the bound
     - -2.953 ns
     - -3.847 ns
   * - route stage, func hold under the bound, fast corner
     - -0.297 ns
     - -0.380 ns

The figures under the bound come from a timing session on each route
stage's database and extraction, with the bound's factors (a probe script
that is not committed). On the nets that kept the layers, the coupling
share fell to a tenth; the rest kept theirs, and the worst paths under the
bound stayed on the state-read paths and in the banks. The ECO stage then
repaired under the bound with the 160 MHz override taken out, as in the
fourth attempt: it started from setup -0.902 ns on 21 endpoints and hold
-0.867 ns on 463, and failed after six rounds at setup -3.576 ns on 62
endpoints (``u_bank0.g_bank[1].u_sram.u_macro/A_DIN[6]``) and hold
-0.582 ns on 22, with the SRAM data inputs of bank 0 traded between setup
and hold as before. The change was not committed.

Seventh attempt, sizing under the bound (160 MHz)
-------------------------------------------------

The state-read paths that missed by 2.052 ns in release 1.2's record run
ran through top repeaters of the smallest strength (``sg13g2_inv_1``
driving 0.389 pF and 0.206 pF, 2.22 ns and 2.31 ns under the bound), which
repair on nominal parasitics had found fast enough. A timing session on
that layout's ECO database and extraction (the uncommitted probe script of
the sixth attempt) had setup under the bound at -2.846 ns in the flow's
extraction, and one ``repair_timing -setup -sequence size`` under the
bound took it to -0.685 ns without routing.

From commit 7f26bb7 the 160 MHz chip keeps repairing on nominal
parasitics, and each round of its ECO stage also runs setup repair under
the bound's own factors (the set ``sizing``) with sizing and buffering
alone and without the last steps that change the clock tree
(``eco_bound_moves`` in ``flow/chip/settings.tcl``). That setup is told in
the log and fails nothing, since the flow's extraction keeps the banks'
clock-branch coupling that limited the first six attempts. Hold is
repaired to 0.2 ns at that grade, which the route stage's repair on the
extracted layout used; the ECO stage repairs hold only where it fails,
and found none to repair. The 140 MHz chip is unchanged: its GDS from a
fresh clone of 7f26bb7 has the same SHA-256 as release 1.2's.

The ECO stage of a fresh clone of 7f26bb7 (empty build folder):

.. code-block:: text

   eco: before func slow setup wns -2.658 tns -231.794 (under the bound, told)
   eco: to repair, setup wns 0.157 ns on 0 endpoints, hold wns 0.185 ns on 0, slew 11, ... setup under the bound 364 endpoints (told)
   eco: round 1 repairs setup, limits, setup under the bound (size, buffer)
   eco: after_2 func slow setup wns -0.684 tns -2.692 (under the bound, told)
   eco: repaired, ... after 2 rounds: setup wns 0.157 ns on 0 endpoints, hold wns 0.085 ns on 0, slew 0, ... setup under the bound 10 endpoints (told), 0 route markers

The ten endpoints left under the bound in the flow's extraction are row
address and data registers of banks 2 and 3 (-0.684 ns at
``u_bank3.row_address[4]``) and one of ``u_bcast_net.host_index``.

The record run, ``make signoff GRADE=160 SIGNOFF_ARGS=--record`` in that
clone:

.. list-table::
   :header-rows: 1

   * - 160 MHz chip
     - release 1.2 (2f0f362)
     - 7f26bb7
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup and hold, sign-off
     - +0.166 ns, +0.040 ns
     - +0.166 ns, +0.092 ns
   * - cell area, power
     - 310,591 um2, 234.09 mW
     - 334,574 um2 (+7.7 %), 234.31 mW
   * - bound, top alone: setup, hold
     - -1.704 ns, -0.021 ns
     - +0.164 ns, -0.008 ns
   * - bound, flat: setup, hold
     - -2.052 ns, -0.021 ns
     - -0.185 ns, -0.008 ns
   * - host input margin under the bound
     - +0.311 ns
     - +0.334 ns (``host_in_data[7]``)
   * - flat clock spread under the bound, slow corner
     - 3.689 to 4.303 ns
     - 3.673 to 4.280 ns
   * - own checks
     - 25 of 26 (the bound)
     - 25 of 26 (the bound)

The tile is unchanged (SIGNOFF PASS, 28 checks; +0.208 ns and +0.115 ns
under the bound alone). The hold miss is ``A_DIN[12]`` of bank 0's first
SRAM, +0.093 ns nominal and -0.008 ns under the bound. The setup miss lies
inside tiles 1 and 2, from ``u_state.read_index[1]`` to
``u_state.state_read_data[9]``, which the tile alone meets under the bound
by +0.231 ns. Flat, the same cells from ``_13552_`` (``sg13g2_a22oi_1``)
on take longer (0.333 ns against 0.261, then 2.016 against 1.950 and
1.329 against 1.057 ns) at the loads and input slews that both reports
print alike; the common clock path's credit is 0.348 ns flat against
0.029 ns alone. A timing session of the flat check's own loading (an
uncommitted probe script) gave the nets ``_00434_``, ``_00743_``,
``_00746_`` and ``_00747_`` of ``u_tile1`` the same pin and wire
capacitance as the tile alone, and ``_13552_/A1`` the same slew
(0.498 ns), while the cell's delay read 0.317 ns flat against 0.245 ns
alone. The cause was not found. Both misses stand in
``signoff/pending``.

Eighth attempt, hold padded to the margin (160 MHz)
---------------------------------------------------

The ECO stage repairs hold only where it fails, so the 160 MHz grade's
margin of 0.2 ns never reached ``A_DIN[12]``, whose nominal hold slack of
+0.093 ns fell to -0.008 ns under the bound. In a working build of
commit b736902 (whose flow is that of 7f26bb7) with an uncommitted
change, the first round of that stage also ran hold repair to the margin
on every endpoint; a fresh clone of the same change gave a GDS with the
same SHA-256. The stage ended after three
rounds with setup +0.157 ns and hold +0.104 ns nominal in the flow's
extraction, and 16 endpoints under the bound there. ``make signoff
GRADE=160`` in the working build, without ``--record``:

* sign-off passed every check of the chip but ``record``, which compares
  the figures with ``runs/signoff.csv`` and so fails on a layout that is
  not recorded: setup +0.167 ns, hold +0.137 ns, cell area 337,602 um2,
  234.42 mW;
* under the bound, top alone: setup +0.165 ns, hold -0.001 ns at the same
  ``A_DIN[12]``; flat: setup -0.185 ns at the same path inside tiles 1 and
  2, hold -0.001 ns.

The flat setup miss inside the tiles has the same slack, -0.1853 ns, on
both top layouts, so the top's repair does not reach it. Whether release
1.2's layout has it was not read: its flat report lists the ten worst
paths of the clock's group, all on ``u_packet_engine.tx_data``. The change
gained 0.007 ns of hold under the bound and missed it still, so it was not
committed; main stays at the layout of 7f26bb7.

Ninth attempt, tile_id contexts and hold under the bound (160 MHz)
-------------------------------------------------------------------

**The cause of the flat miss.** ``report_dcalc`` on ``_13552_``'s arc from
``A1`` falling to ``Y`` rising, in a session of the flat check's loading
(uncommitted probe scripts), gave the same table value, 0.2334 ns, flat
and in the tile alone, at the same input slew (0.4981 ns) and load
(0.0034 pF). Flat, the timer added 0.0687 ns for inputs that switch
together, which made the arc 0.3021 ns, or 0.3172 ns with the late
derate (log lines in ``tools/logs/crosstalk_bound_1.rst``). ``A1`` and
``B2`` both come from ``u_state.read_index[1]``, through ``remap5100`` and
``remap5101`` (``sg13g2_nor2_1`` and ``sg13g2_nor2_2``), whose other
inputs read the tile's number. With that model of the timer turned off,
the flat path gave +0.2304 ns, the tile alone's figure, and the flat run's
setup +0.164 ns. The tile alone stayed at +0.2305 ns with the model on,
also with the clock's latency widened early and late by up to 0.8 ns, and
in a wrapper that held the tile as an instance read with ``-path``. With
``set_case_analysis`` holding ``tile_id`` at 1 (``tile_id[0]`` 1,
``tile_id[1]`` 0), as the chip ties it for ``u_tile1``, the tile alone gave
-0.1852 ns on the same path. The miss was in tiles 1 and 2 alone for that
reason. Under sign-off's parasitics, release 1.2's 160 MHz tile gave under
the bound at the slow corner (func; shift and the fast corner's hold do
not change with the context):

=================  ==========  ==========
Context            160 MHz     140 MHz
=================  ==========  ==========
free               +0.208 ns   +0.266 ns
``tile_id`` 0      +0.112 ns   +0.156 ns
``tile_id`` 1      -0.185 ns   +0.266 ns
``tile_id`` 2      -0.185 ns   +0.224 ns
``tile_id`` 3      +0.112 ns   +0.156 ns
=================  ==========  ==========

The effect is the timer's model of inputs that switch together, which
sign-off's timing does not show (its nominal setup of the same layouts
passes). It stays in the bound, which is the stricter reading, and the
tile's checks now time each context (commit 7f4bf38): ``make
crosstalk-bound-tile GRADE=160`` on release 1.2's tile fails with -0.185 ns
in ``id1`` and ``id2``. ``make flat-context-bad`` fails a small case that
meets its period free (+0.018 ns) and misses it with two inputs held
(-0.020 ns).

**Tile.** From commit 81fc11a the 160 MHz tile's ECO stage judges the
layout free and in each context, and repairs a context where it still
misses after the free repair (``TILE_CONTEXTS``, ``flow/tile/tile.mk``).
The 140 MHz tile keeps the free context alone, since it meets the bound in
every context under sign-off's parasitics (table), and its ECO output has
the same SHA-256 as release 1.2's. In a working build of 7f26bb7's 160 MHz
layouts with that change:

.. code-block:: text

   eco: to repair, setup wns -1.859 ns on 38 endpoints, hold wns -0.046 ns on 99, slew 8, ... setup missed in free, id0, id1, id2, id3, hold missed in free, id0, id1, id2, id3
   eco: repaired, ... after 3 rounds: setup wns 0.041 ns on 0 endpoints, hold wns 0.092 ns on 0, slew 0, ... 0 route markers

The tile then passed sign-off (SIGNOFF PASS, 29 checks, setup +0.485 ns,
hold +0.136 ns), and under the bound alone gave setup +0.239 ns free,
+0.142 ns in ``id0`` and ``id3`` and +0.168 ns in ``id1`` and ``id2``, and
hold +0.132 ns in every context.

**Chip.** From commit 17735b5 each round of the 160 MHz chip's ECO stage
also repairs hold under the bound's own factors where it misses in the
flow's extraction (``eco_bound_hold``), keeping the setup margin under
them, and tells what is left without failing on it, as for setup under
the bound. The stage goes on, up to its six rounds, while the told count
falls. The flow's extraction had put ``A_DIN[12]`` of bank 0's first SRAM,
-0.008 ns under the bound in sign-off's parasitics, at -0.298 ns, with
3.3 ns of setup slack under the bound; 547 endpoints missed hold there in
func (390 SRAM inputs, 157 register inputs, all but six in the banks). The
working build's chip ECO stage:

.. code-block:: text

   eco: to repair, setup wns 0.038 ns on 0 endpoints, hold wns 0.156 ns on 0, ... setup under the bound 368 endpoints (told), hold under the bound 648 endpoints (told)
   eco: round 1 left ... setup under the bound 27 endpoints (told), hold under the bound 128 endpoints (told), 0 route markers
   eco: round 3 left ... setup under the bound 6 endpoints (told), hold under the bound 7 endpoints (told), 0 route markers
   eco: round 5 left ... setup under the bound 0 endpoints (told), hold under the bound 4 endpoints (told), 0 route markers
   eco: repaired, ... after 6 rounds: setup wns 0.120 ns on 0 endpoints, hold wns 0.171 ns on 0, ... setup under the bound 0 endpoints (told), hold under the bound 1 endpoints (told), 0 route markers

In the flow's extraction the last round left setup under the bound at
+0.009 ns in func and hold at +0.044 ns in func and -0.014 ns in shift and
capture, on one endpoint. Sign-off's timing alone on that layout
(``signoff run signoff/sca_chip_160.toml --only slack``, SIGNOFF PARTIAL)
gave setup +0.136 ns and hold +0.182 ns, and the bound on its parasitics:
setup +0.124 ns at ``u_bank2.g_bank[1].captured[11]``, top and flat; hold
+0.097 ns at ``u_host_rx.data_in[15]`` in shift and capture, top and flat,
and in func +0.121 ns top and +0.134 ns flat; the host inputs +0.264 ns
at ``host_in_credit``.

**The clock tree at 160 MHz.** A record run of commit 17735b5 in a fresh
clone with an empty build folder (``make signoff GRADE=160
SIGNOFF_ARGS=--record``) passed the tile's and the chip's sign-off, the
tile's and the chip's bound and ``make flat-context-bad``, and failed one
own check of 27: ``make clock-insertion-chip`` gave a flat skew of
0.9005 ns at the slow corner, against the limit of 0.8 ns (the top's
registers 3.767 to 4.573 ns, the latest ``u_bank1.first_sampled``; the
SRAMs 3.672 to 4.218 ns; the tiles 4.15 to 4.49 ns). The changed tile
views had moved the top's placement, and the tree builder made the first
level of the gated core tree, net ``clknet_1_0__f__01190_``, with 0.73 pF
of wire and three branches 1,840 to 2,030 um long; the slews at the
buffers ``clkbuf_2_1``, ``clkbuf_2_2`` and ``clkbuf_2_3`` behind it
reached 0.67 to 0.84 ns, where release 1.2 had 0.43 pF and 0.32 ns at
most. The banks' control registers behind those branches came about
0.3 ns late. A clock-tree repair on the routed layout did not help, and its
round was undone. That record run's chip result is void and its figures
are not used.

From commit 527867e, the 160 MHz chip's tree builder puts a tree cell at
least every 1,000 um (``cts_buffer_distance`` in ``flow/chip/settings.tcl``;
empty, and so not passed, at 140 MHz, whose chip GDS kept the SHA-256 of
release 1.2's, ``39b4f3ea...``). A working build of main with that change,
from an empty build folder, gave:

.. code-block:: text

   balance: _01190_, 1486 registers, 3.408 to 3.769 ns, mean 3.617
   eco: repaired, before: setup wns 0.089 ns on 0 endpoints, hold wns 0.185 ns on 0, ... setup under the bound 209 endpoints (told), hold under the bound 399 endpoints (told); after 4 rounds: setup wns 0.142 ns on 0 endpoints, hold wns 0.176 ns on 0, ... setup under the bound 0 endpoints (told), hold under the bound 0 endpoints (told), 0 route markers

Sign-off's timing alone on that layout (``--only slack``, SIGNOFF PARTIAL,
both levels) gave the chip setup +0.164 ns and hold +0.181 ns, and the
tile +0.485 ns and +0.136 ns. On its parasitics, ``make
clock-insertion-chip`` gave 3.45 to 3.99 ns and a flat skew of 0.54 ns at
the slow corner (earliest an SRAM of bank 1, latest
``u_reset_bank0.stage2``), and the bound:

========================  ==============================================  =====================
Run                       Setup, slow corner                              Hold, fast corner
========================  ==============================================  =====================
tile, free                +0.239 ns                                       +0.132 ns
tile, ``id0``, ``id3``    +0.142 ns                                       +0.132 ns
tile, ``id1``, ``id2``    +0.168 ns                                       +0.132 ns
top alone                 +0.159 ns (``u_bank0.g_bank[3].captured``)      +0.161 ns, every mode
flat                      +0.142 ns (inside ``u_tile0``)                  +0.132 ns, every mode
host inputs               +0.438 ns                                       not judged
========================  ==============================================  =====================

**Record run of 45b8fa7.** ``make signoff GRADE=160
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder:

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   coupling nets chip: missed clock clknet_0__01190_ 0.521 (128.472 of 246.518 fF), 1458.9 um routed over a 1443.3 um span, rule CTS_NDR_1, under 2x on TopMetal1, driven by clkbuf_0__01190_/X (sg13g2_buf_16)
   failed: crosstalk-bound-chip
   26 passed, 1 failed

Sign-off's timing gave setup +0.164 ns and hold +0.181 ns, and the bound
the figures of the working build above (setup +0.159 ns top and +0.142 ns
flat, hold +0.161 ns and +0.132 ns, host inputs +0.438 ns), with the flat
skew 0.54 ns nominal and 0.56 ns under the bound at the slow corner. The
bound's timing passed; its glitch rule failed on one net. The gated core
tree's new root net, 1,459 um long, came out 52.1 % coupled, and runs on
the tree builder's own rule for root nets, which keeps the default spacing
(1.64 um) on TopMetal1. The record run's figures were not committed.

From commit 9ff76a9 the 160 MHz chip's tree stage widens the tree
builder's root rules to twice the default spacing on every layer where
they keep less, which is TopMetal1 alone (``cts_root_double_spacing`` in
``flow/chip/settings.tcl``). The 140 MHz chip keeps them, since every
clock net of its record runs stays under half coupled or spaced, and its
layouts are unchanged.

**Record run of 9ff76a9.** ``make signoff GRADE=160
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder; the
chip's GDS had the SHA-256 of the working build's (``1a254a5b...``):

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   coupling nets chip: PASS, every flagged net has twice the spacing
   27 passed, 0 failed

Sign-off's timing: chip setup +0.198 ns and hold +0.185 ns, tile +0.485 ns
and +0.136 ns. Under the bound: top setup +0.194 ns and hold +0.171 ns;
flat setup +0.142 ns (inside the tiles, ``id0`` and ``id3``) and hold
+0.132 ns; tile setup +0.239 ns free, +0.142 ns in ``id0`` and ``id3``,
+0.168 ns in ``id1`` and ``id2``, hold +0.132 ns; host inputs +0.540 ns.
Nominal flat timing: setup +0.195 ns, hold +0.136 ns. Flat clock insertion
3.51 to 4.08 ns, skew 0.58 ns at the slow corner, 0.58 ns under the bound.
Nets over half coupled: 483 at the chip, 210 in the tile, none of the
flagged classes without twice the spacing. This closes the 160 MHz bound
on main; its row left ``signoff/pending``. No release run and no
metal-only change were made of this layout.
