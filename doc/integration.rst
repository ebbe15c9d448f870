Integration notes
=================

Melaka-SCA is delivered as a full chip, ``sca_chip``, in IHP SG13G2: a
512-spin annealing co-processor that a host controller drives over a 16-bit
source-synchronous link. The die carries the pad ring and seal ring, four
hardened update tiles (``sca_tile``) and sixteen list SRAMs. The package and
pinout of the previous part carry over. What is seen at the pins is given in
*Interface*, and the derivation of the outline and the pad ring in
*Floorplan*.

The figures of these notes are those of the runs that each section names,
on release 1.2's layouts and, where a section says so, on main's 160 MHz
layout of commit 9ff76a9. Release 1.3's layouts, of the repaired RTL
(commit 510b014 and the clock structure of d5a689a), have theirs in the
README's table of targets and run records *RTL repairs 1* and *Release
1.3*; the outline, pads, pin order and port timing budgets are unchanged.

Sections Spare cells, Crosstalk bound and Not analysed give release 1.2's
figures (run record *Release 1.2*). The other figures in these notes come
from release 1.1 at commit 0ecf770 (run record *Release 1.1*) and were not
written again for release 1.2, whose figures of record are in the README's
targets table and run record *Release 1.2*. In release 1.1 each speed
grade was built from a fresh clone by
``make signoff SIGNOFF_ARGS=--record`` and ``make handoff``, with
``GRADE=160`` for the faster grade. They are taken
on the final DEF of each level and belong to the 140 MHz grade unless marked
otherwise. Section 160 MHz grade gives what differs at 160 MHz.

Release 1.1 differs from release 1.0 (commit 1746a8b) in the chip's power
grid, whose Metal1 rails no longer join the core ring, and therefore in the
chip's routing. The tile's layout at 140 MHz is unchanged. Sign-off now
counts each tile's power over the workload's window, which raises the chip's
sign-off power, IR drop and grid currents (run record *Tile power window*).

Deliverables
------------

===============  ====================================================================
Item             Contents
===============  ====================================================================
GDS              the chip with pad ring, seal ring and metal fill, with the tiles and
                 SRAMs merged in
netlist          the Verilog netlist of ``sca_chip`` and of ``sca_tile`` after the
                 last ECO, with scan chains stitched
views            LEF, Liberty (slow, typical and fast) and extracted parasitics (SPEF)
                 of both levels
constraints      one SDC for each mode: func, shift and capture for the chip, func
                 and shift for the tile
pad list         the table below, and as CSV from ``scripts/pad_list.py``
power results    full-load, idle and half-load power, their ratios and the share of
                 flops behind clock gates, at the typical corner
===============  ====================================================================

``make handoff`` builds them in ``build/handoff``, 29 files with a manifest
of their checksums and the commit, and reads them back in 26 checks: the
LEFs against the GDS in KLayout, the netlists by the equivalence checker
against the RTL, and the Liberty, SDC and SPEF in the timer on the final
netlists, endpoint by endpoint against sign-off's own results. The chip's
abstract has a pin for each port on TopMetal2 at the openings of its bond
pads. The chip's Liberty model, written by the timer's model writer, carries
the func mode only. It has no supply pins, since the bond pads, fillers and
corners have no Liberty, and ``host_out_clk`` appears as an arc from
``host_in_clk`` rather than as a generated clock. It is read back on a
board of one chip, port by port against flat timing at each corner, twice:
without the credit of the clock path that launch and capture share, which
a model holding no clock tree carries only as far as its ports, the two
agree within 15 ps either way; with the credit, the model may lose it (up
to 0.143 ns at the slow corner at 140 MHz, run record *Release 1.3*,
section Hand-off) and gains nothing beyond 15 ps. The SPEF files are
sign-off's own, copied from its runs once their reports name the same final
DEF.

Spare cells
-----------

Both levels of both grades carry spare cells for a metal-only change
(*Floorplan*, section Spare cells): 300 in the tile, in 20 groups of 15,
and 315 in the top, in 21 groups, each group with its own sg13g2_tielo
cells (100 in the tile, 105 in the top). Every input is tied low and every
output is open, the spare registers (sg13g2_sdfrbpq_1, two a group) sit in
reset on no scan chain, and no spare is in use at the release.

===========  ==========  =========  ===================================================
Level        Spares      Ties       Kinds (count in each group)
===========  ==========  =========  ===================================================
sca_tile     300         100        inv_1 (2), nand2_1 (2), nand3_1 (1), nor2_1 (2),
                                    nor3_1 (1), a21oi_1 (2), mux2_1 (1), buf_2 (1),
                                    buf_4 (1), sdfrbpq_1 (2)
sca_chip     315         105        the same
===========  ==========  =========  ===================================================

The hand-off carries the list of each level as ``spares/sca_tile.csv`` and
``spares/sca_chip.csv``, with the columns instance, master, group, x_um,
y_um (the cell's lower left corner in the level's coordinates) and
orientation, and reads it back against the final DEF: every listed cell
must stand there with its inputs on its group's tie nets and its output
open. A change takes the free spares nearest to its nets, and a list
written after it leaves out the spares that it took. The tile's groups
stand on a grid of five columns by four rows and the top's in its pin
channels and band ends; no point of the tile's core is more than 162 um
from a group, and no register of the top's logic more than about 250 um,
except the tiles' reset synchronizer at the die's centre.

The spares' cell area is 4,899 um2 in the tile and 5,144 um2 in the top,
and the ties' 726 and 762 um2. At the 140 MHz grade's final layouts the
tile holds 268,455 um2 of cells in a core of 474,647 um2 (56.6 %; 55.4 %
without spares and ties), and the chip's finish stage reports
3,777,383 um2 in its core of 6,774,560 um2, tiles and SRAMs included
(55.8 %; 55.7 % without the top's spares and ties). Start utilization is
measured without spares as before (*Floorplan*).

Crosstalk bound
---------------

No crosstalk analysis was run. Each layout of release 1.2 is timed under
a bound instead (*Timing*, section Crosstalk bound): sign-off's parasitics
are read with every coupling capacitance counted twice to ground on late
paths and not at all on early ones, setup at the slow corner and hold at
the fast one, with the constraint files' uncertainties. It is a bound and
not an analysis, and it reads sign-off's parasitics, which hold almost no
coupling on the chip's clock branches, so on those nets it counts the
coupling once. Figures from the record runs of run record *Release 1.2*,
the last column from that of main's 160 MHz grade (commit 9ff76a9), whose
tile row gives the worst ``tile_id`` context:

=============================================  ====================  ====================  ====================
Worst slack under the bound                    140 MHz               160 MHz               160 MHz, 9ff76a9
=============================================  ====================  ====================  ====================
tile, setup (func)                             +0.266 ns             +0.208 ns             +0.142 ns
tile, hold (func and shift)                    +0.114 ns             +0.115 ns             +0.132 ns
top with the tile views, setup (func)          +0.344 ns             -1.704 ns             +0.194 ns
top with the tile views, hold (every mode)     +0.099 ns             -0.021 ns             +0.171 ns
flat, setup (func)                             +0.156 ns             -2.052 ns             +0.142 ns
flat, hold (every mode)                        +0.099 ns             -0.021 ns             +0.132 ns
host inputs from ``host_in_clk``, setup        +0.344 ns             +0.311 ns             +0.540 ns
flat clock skew under the bound, chip          0.728 ns              0.614 ns              0.578 ns
clock skew under the bound, tile               0.154 ns              0.163 ns              0.167 ns
nets over half coupled, chip and tile          746 and 374           384 and 225           483 and 210
of them clock, reset, scan enable, test        none without twice    none without twice    none without twice
mode, synchronizer or SRAM control             the spacing           the spacing           the spacing
=============================================  ====================  ====================  ====================

Release 1.2's 160 MHz chip misses the bound on the state-read paths from
the tiles to ``u_packet_engine.tx_data`` and on the hold of one SRAM data
input (``u_bank0.g_bank[3]``, ``A_DIN[23]``). Main's 160 MHz grade meets
it (commit 9ff76a9, README section Main since release 1.2, run record
*Crosstalk bound 1*, section Ninth attempt). The nets over half coupled are listed with their
drivers in ``build/checks/coupling_chip.rpt`` and ``coupling_tile.rpt``
(``make crosstalk-bound-chip``, ``make crosstalk-bound-tile``); the other
listed nets end on registers that sample them at the clock edge, where the
bound on setup and hold covers a glitch.

Die and pads
------------

The die is a square of 3306 x 3306 um. The core is 2604.96 x 2600.64 um with
its origin at (350.40, 351.54) um. The I/O cells stand in rows 140 um inside
the die edge, 180 um deep, and the 70 x 70 um bond pads stand outboard of
them, centred 105 um from the edge. sg13g2_Corner cells fill the corners and
sg13g2_Filler cells close the gaps between pads.

The chip has 77 pads: 51 signal pads and 26 supply pads. Buses take one pad a
bit. The north edge holds supply pads only.

======  ====  ===  ===  =====  =====  =======================================
Side    Pads  VDD  VSS  IOVDD  IOVSS  Signal pads
======  ====  ===  ===  =====  =====  =======================================
south   19    2    2    1      1      13: clock, resets, test and scan
west    25    2    2    1      1      19: host inputs and ``host_in_clk``
east    27    2    2    2      2      19: host outputs and ``host_out_clk``
north   6     2    2    1      1      none
======  ====  ===  ===  =====  =====  =======================================

Inputs use sg13g2_IOPadIn. The host outputs and the forwarded clock all use
sg13g2_IOPadOut30mA, so that the clock and its data see the same pad delay
into the board load. The scan outputs use sg13g2_IOPadOut16mA. The east side
carries two I/O supply pairs because its 19 outputs drive board loads.

Centres are given in um from the lower left corner of the die, with the pad
centre being the centre of the I/O cell.

The table is generated by ``scripts/pad_list.py`` from the final DEF of the
chip of release 1.1, and both grades give the same table.

=====  =====================  ===================  ===============  ====================
Side   Signal                 Cell                 Pad centre (um)  Bond pad centre (um)
=====  =====================  ===================  ===============  ====================
south  ``clk``                sg13g2_IOPadIn       390.0, 230.0     390.0, 105.0
south  VDD                    sg13g2_IOPadVdd      530.0, 230.0     530.0, 105.0
south  VSS                    sg13g2_IOPadVss      670.0, 230.0     670.0, 105.0
south  IOVDD                  sg13g2_IOPadIOVdd    810.0, 230.0     810.0, 105.0
south  ``rst_n``              sg13g2_IOPadIn       950.0, 230.0     950.0, 105.0
south  ``host_rst_n``         sg13g2_IOPadIn       1090.0, 230.0    1090.0, 105.0
south  ``test_mode``          sg13g2_IOPadIn       1230.0, 230.0    1230.0, 105.0
south  ``scan_en``            sg13g2_IOPadIn       1370.0, 230.0    1370.0, 105.0
south  ``scan_in[0]``         sg13g2_IOPadIn       1510.0, 230.0    1510.0, 105.0
south  ``scan_in[1]``         sg13g2_IOPadIn       1650.0, 230.0    1650.0, 105.0
south  ``scan_in[2]``         sg13g2_IOPadIn       1790.0, 230.0    1790.0, 105.0
south  ``scan_in[3]``         sg13g2_IOPadIn       1930.0, 230.0    1930.0, 105.0
south  IOVSS                  sg13g2_IOPadIOVss    2070.0, 230.0    2070.0, 105.0
south  ``scan_out[0]``        sg13g2_IOPadOut16mA  2210.0, 230.0    2210.0, 105.0
south  ``scan_out[1]``        sg13g2_IOPadOut16mA  2350.0, 230.0    2350.0, 105.0
south  ``scan_out[2]``        sg13g2_IOPadOut16mA  2490.0, 230.0    2490.0, 105.0
south  ``scan_out[3]``        sg13g2_IOPadOut16mA  2630.0, 230.0    2630.0, 105.0
south  VSS                    sg13g2_IOPadVss      2770.0, 230.0    2770.0, 105.0
south  VDD                    sg13g2_IOPadVdd      2910.0, 230.0    2910.0, 105.0
west   VDD                    sg13g2_IOPadVdd      230.0, 373.0     105.0, 373.0
west   VSS                    sg13g2_IOPadVss      230.0, 479.0     105.0, 479.0
west   IOVDD                  sg13g2_IOPadIOVdd    230.0, 585.0     105.0, 585.0
west   ``host_in_clk``        sg13g2_IOPadIn       230.0, 691.0     105.0, 691.0
west   ``host_in_valid``      sg13g2_IOPadIn       230.0, 797.0     105.0, 797.0
west   ``host_in_credit``     sg13g2_IOPadIn       230.0, 903.0     105.0, 903.0
west   ``host_in_data[0]``    sg13g2_IOPadIn       230.0, 1009.0    105.0, 1009.0
west   ``host_in_data[1]``    sg13g2_IOPadIn       230.0, 1115.0    105.0, 1115.0
west   ``host_in_data[2]``    sg13g2_IOPadIn       230.0, 1221.0    105.0, 1221.0
west   ``host_in_data[3]``    sg13g2_IOPadIn       230.0, 1327.0    105.0, 1327.0
west   ``host_in_data[4]``    sg13g2_IOPadIn       230.0, 1433.0    105.0, 1433.0
west   ``host_in_data[5]``    sg13g2_IOPadIn       230.0, 1539.0    105.0, 1539.0
west   ``host_in_data[6]``    sg13g2_IOPadIn       230.0, 1645.0    105.0, 1645.0
west   ``host_in_data[7]``    sg13g2_IOPadIn       230.0, 1751.0    105.0, 1751.0
west   ``host_in_data[8]``    sg13g2_IOPadIn       230.0, 1857.0    105.0, 1857.0
west   ``host_in_data[9]``    sg13g2_IOPadIn       230.0, 1963.0    105.0, 1963.0
west   ``host_in_data[10]``   sg13g2_IOPadIn       230.0, 2069.0    105.0, 2069.0
west   ``host_in_data[11]``   sg13g2_IOPadIn       230.0, 2175.0    105.0, 2175.0
west   ``host_in_data[12]``   sg13g2_IOPadIn       230.0, 2281.0    105.0, 2281.0
west   ``host_in_data[13]``   sg13g2_IOPadIn       230.0, 2387.0    105.0, 2387.0
west   ``host_in_data[14]``   sg13g2_IOPadIn       230.0, 2493.0    105.0, 2493.0
west   ``host_in_data[15]``   sg13g2_IOPadIn       230.0, 2599.0    105.0, 2599.0
west   IOVSS                  sg13g2_IOPadIOVss    230.0, 2705.0    105.0, 2705.0
west   VSS                    sg13g2_IOPadVss      230.0, 2811.0    105.0, 2811.0
west   VDD                    sg13g2_IOPadVdd      230.0, 2917.0    105.0, 2917.0
east   VDD                    sg13g2_IOPadVdd      3076.0, 369.0    3201.0, 369.0
east   VSS                    sg13g2_IOPadVss      3076.0, 467.0    3201.0, 467.0
east   IOVDD                  sg13g2_IOPadIOVdd    3076.0, 565.0    3201.0, 565.0
east   IOVSS                  sg13g2_IOPadIOVss    3076.0, 663.0    3201.0, 663.0
east   ``host_out_clk``       sg13g2_IOPadOut30mA  3076.0, 761.0    3201.0, 761.0
east   ``host_out_valid``     sg13g2_IOPadOut30mA  3076.0, 859.0    3201.0, 859.0
east   ``host_out_credit``    sg13g2_IOPadOut30mA  3076.0, 957.0    3201.0, 957.0
east   ``host_out_data[0]``   sg13g2_IOPadOut30mA  3076.0, 1055.0   3201.0, 1055.0
east   ``host_out_data[1]``   sg13g2_IOPadOut30mA  3076.0, 1153.0   3201.0, 1153.0
east   ``host_out_data[2]``   sg13g2_IOPadOut30mA  3076.0, 1251.0   3201.0, 1251.0
east   ``host_out_data[3]``   sg13g2_IOPadOut30mA  3076.0, 1349.0   3201.0, 1349.0
east   ``host_out_data[4]``   sg13g2_IOPadOut30mA  3076.0, 1447.0   3201.0, 1447.0
east   ``host_out_data[5]``   sg13g2_IOPadOut30mA  3076.0, 1545.0   3201.0, 1545.0
east   ``host_out_data[6]``   sg13g2_IOPadOut30mA  3076.0, 1643.0   3201.0, 1643.0
east   ``host_out_data[7]``   sg13g2_IOPadOut30mA  3076.0, 1741.0   3201.0, 1741.0
east   ``host_out_data[8]``   sg13g2_IOPadOut30mA  3076.0, 1839.0   3201.0, 1839.0
east   ``host_out_data[9]``   sg13g2_IOPadOut30mA  3076.0, 1937.0   3201.0, 1937.0
east   ``host_out_data[10]``  sg13g2_IOPadOut30mA  3076.0, 2035.0   3201.0, 2035.0
east   ``host_out_data[11]``  sg13g2_IOPadOut30mA  3076.0, 2133.0   3201.0, 2133.0
east   ``host_out_data[12]``  sg13g2_IOPadOut30mA  3076.0, 2231.0   3201.0, 2231.0
east   ``host_out_data[13]``  sg13g2_IOPadOut30mA  3076.0, 2329.0   3201.0, 2329.0
east   ``host_out_data[14]``  sg13g2_IOPadOut30mA  3076.0, 2427.0   3201.0, 2427.0
east   ``host_out_data[15]``  sg13g2_IOPadOut30mA  3076.0, 2525.0   3201.0, 2525.0
east   IOVDD                  sg13g2_IOPadIOVdd    3076.0, 2623.0   3201.0, 2623.0
east   IOVSS                  sg13g2_IOPadIOVss    3076.0, 2721.0   3201.0, 2721.0
east   VSS                    sg13g2_IOPadVss      3076.0, 2819.0   3201.0, 2819.0
east   VDD                    sg13g2_IOPadVdd      3076.0, 2917.0   3201.0, 2917.0
north  VDD                    sg13g2_IOPadVdd      542.0, 3076.0    542.0, 3201.0
north  VSS                    sg13g2_IOPadVss      986.0, 3076.0    986.0, 3201.0
north  IOVDD                  sg13g2_IOPadIOVdd    1430.0, 3076.0   1430.0, 3201.0
north  IOVSS                  sg13g2_IOPadIOVss    1874.0, 3076.0   1874.0, 3201.0
north  VSS                    sg13g2_IOPadVss      2318.0, 3076.0   2318.0, 3201.0
north  VDD                    sg13g2_IOPadVdd      2762.0, 3076.0   2762.0, 3201.0
=====  =====================  ===================  ===============  ====================

``scripts/pad_list.py`` reads the final DEF with the platform's pad and bond
pad LEFs and fails on any pad that stands on no side of the die or has no
bond pad of its own outboard of it on its net.

Supplies
--------

=========  =======  ========  ============================================
Supply     Nominal  Pads      Use
=========  =======  ========  ============================================
VDD        1.2 V    8         core, SRAMs and the pads' core side
VSS        0 V      8         core ground
IOVDD      3.3 V    5         pad drivers and receivers
IOVSS      0 V      5         pad ground
=========  =======  ========  ============================================

Timing is closed from 1.08 V at 125 C to 1.32 V at -40 C on VDD, with IOVDD
from 3.0 V to 3.6 V. The core supply enters from its pads into a ring on
TopMetal1 and TopMetal2 and a mesh over the core (*Floorplan*, section Power
grid). The standard cell rails on Metal1 stop at the core's edge, so the
ring feeds the core through the straps alone. IOVDD and IOVSS run in the pad
ring only.

Sign-off's static IR analysis draws the currents of sign-off's power figure
(section Power results) from ideal supplies at each level's supply pins,
the chip's VDD and VSS pads and the tile's pins on Metal5. The
current-density checks (``make current-density-chip`` and ``make
current-density-tile``) hold every segment and via of the grid to its DC
limit at those currents. The figures below are those of VDD, the worse of
the two nets.

==================================================  =======  =======
Figure                                              Limit    Value
==================================================  =======  =======
static IR drop, chip                                2.0 %    1.64 %
static IR drop, tile                                1.0 %    0.39 %
static IR drop, both levels                         3 %      2.03 %
current against its DC limit, chip, Metal1          1.0      0.38
current against its DC limit, chip, TopMetal1       1.0      0.53
current against its DC limit, tile, Metal1          1.0      0.48
==================================================  =======  =======

Power-up and reset
------------------

Both reset pins are active low and asynchronous in assertion. At power-up
``rst_n`` is held low until VDD, IOVDD and both clocks are stable, which also
holds the host side of the link in reset. A reset pulse must last at least
100 ns, which gives the core at least 14 edges of ``clk`` to take a link
reset.

Both clocks must run while a reset is released, because each domain leaves
reset on edges of its own clock. The pins may be released in either order.
The link opens only after both domains have left reset, and the chip then
returns 16 credits on ``host_out_credit``. The host sends no word before it
holds a credit, and grants its output credits only after it has seen the
chip's first credit. Either pin may be asserted again at any time, with the
outcome given in *Interface*, section Resets.

In operation ``test_mode`` and ``scan_en`` are tied low, and ``scan_in`` is
best tied low as well.

Clocks
------

=================  =========  =====================================  ======================
Clock              Frequency  Source                                 Modes
=================  =========  =====================================  ======================
``clk``            140 MHz    pad ``clk``, south edge                func
``clk``            25 MHz     pad ``clk``, south edge                shift, capture
``host_in_clk``    100 MHz    pad ``host_in_clk``, west edge,        func, held low in test
                              asynchronous to ``clk``
``host_out_clk``   100 MHz    ``host_in_clk`` forwarded to its pad   func
                              on the east edge
=================  =========  =====================================  ======================

The constraints allow 210 ps of setup uncertainty and 50 ps of hold
uncertainty on every clock, and the board's clock jitter must stay within
them. Both input clocks are timed with a 50 % duty cycle. At the slow corner
the core clock reaches its registers on average 3.6 ns after the pad, and
``host_in_clk`` reaches the host domain 1.5 ns after its pad. The 160 MHz
grade differs in ``clk`` alone (section 160 MHz grade).

Host link at the pins
---------------------

The host inputs are sampled on the rising edge of ``host_in_clk`` at the pin.
The outputs change after the rising edge of ``host_out_clk`` at its pin and
are taken by the host at its next rising edge. Every output drives a board
load of at most 10 pF.

=================================================  ===========================  ==============  ====================
Pins                                               Requirement at the pins      Sign-off slack  Worst pin
=================================================  ===========================  ==============  ====================
``host_in_data``, ``host_in_valid``,               valid from 4.5 ns after a    +0.614 ns       ``host_in_data[15]``
``host_in_credit``, setup                          rising edge of
                                                   ``host_in_clk``
``host_in_data``, ``host_in_valid``,               held 0.0 ns after the        +0.998 ns       ``host_in_data[10]``
``host_in_credit``, hold                           rising edge
``host_out_data``, ``host_out_valid``,             5.0 ns of setup before the   +0.749 ns       ``host_out_valid``
``host_out_credit``, setup                         host's next edge
``host_out_data``, ``host_out_valid``,             0.0 ns of hold after that    +0.277 ns       ``host_out_data[14]``
``host_out_credit``, hold                          edge
=================================================  ===========================  ==============  ====================

Setup slacks are at the slow corner and hold slacks at the fast corner.

Test
----

The design is full scan with four chains. Chain ``k`` runs from
``scan_in[k]`` through a quarter of the top's flops and through tile ``k`` to
``scan_out[k]``. Each chain holds 2,463 flops and one lockup latch, where it
steps from the host domain into the core domain.

=======  =============  ===========  =======  ===========================
Mode     ``test_mode``  ``scan_en``  ``clk``  Use
=======  =============  ===========  =======  ===========================
shift    1              1            25 MHz   loading and unloading the
                                              chains
capture  1              0            25 MHz   one functional edge
=======  =============  ===========  =======  ===========================

In both test modes ``host_in_clk`` is held low, since the test multiplexer
clocks the host domain from ``clk``, and ``rst_n`` and ``host_rst_n`` are
held high, since with ``test_mode`` at 1 they reach the flops past the reset
synchronizers. ``scan_en`` changes only between edges of the 40 ns test
clock. The tester drives ``scan_in`` and the host inputs at most 2.0 ns after
the rising edge of ``clk`` at the pin and strobes ``scan_out`` 1.0 ns before
the next rising edge.

A pattern takes 2,463 shift cycles, 98.5 us at 25 MHz, with the unload of one
pattern overlapping the load of the next. Capture must be applied at 25 MHz
as well. In capture the host and core domains share ``clk`` across two clock
trees of unlike depth, and those paths are timed only in the capture mode at
40 ns (*Design review*, C4), so an at-speed capture is not covered.

A shift simulation of the routed netlist (``make scan-shift``) moved data
through all four chains with zeros in every reset synchronizer stage, saw no
reset event and compared one capture cycle.

Timing at sign-off
------------------

The worst setup path of each mode at the slow corner and the worst hold path
at the fast corner are listed below, from the sign-off reports of both
levels at 140 MHz. The table is generated by ``scripts/worst_paths.py``,
which fails when a report lacks a mode, a corner or its slack section:

.. code-block:: sh

   python3 scripts/worst_paths.py build/sca_tile/so_full/report.json \
       build/signoff/sca_chip/report.json --setup-corner slow --hold-corner fast --out FILE

The tile is timed in the chip by its Liberty views. The same reports give
the typical corner too.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack (ns)
     - Limited by
   * - sca_tile
     - func
     - slow_1p08V_125C
     - setup
     - ``bcast_in_state[1]``
     - ``u_state.write_state[1]$_DFF_P_/D``
     - +0.842
     - setup at a data input, from an input port
   * - sca_tile
     - shift
     - slow_1p08V_125C
     - setup
     - ``bcast_in_state[1]``
     - ``u_state.write_state[1]$_DFF_P_/D``
     - +33.700
     - setup at a data input, from an input port
   * - sca_tile
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_gather.gather_weight[63]$_DFF_P_/Q``
     - ``u_sum.pair_sum[1][2]$_DFF_P_/SCD``
     - +0.111
     - hold at a scan data input
   * - sca_tile
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_gather.gather_weight[63]$_DFF_P_/Q``
     - ``u_sum.pair_sum[1][2]$_DFF_P_/SCD``
     - +0.111
     - hold at a scan data input
   * - sca_chip
     - func
     - slow_1p08V_125C
     - setup
     - ``u_bank3.g_bank[1].u_sram.u_macro/A_DOUT[41]``
     - ``u_bank3.g_bank[1].captured[41]$_DFF_P_/D``
     - +0.610
     - setup at a data input
   * - sca_chip
     - shift
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +13.785
     - reset recovery, from the pin
   * - sca_chip
     - capture
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +13.785
     - reset recovery, from the pin
   * - sca_chip
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_bank0.bank_enable[3]$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[25]$_DFFE_PP_/SCD``
     - +0.094
     - hold at a scan data input
   * - sca_chip
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_bank0.bank_enable[3]$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[25]$_DFFE_PP_/SCD``
     - +0.094
     - hold at a scan data input
   * - sca_chip
     - capture
     - fast_1p32V_m40C
     - hold
     - ``u_bank0.bank_enable[3]$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[25]$_DFFE_PP_/SCD``
     - +0.094
     - hold at a scan data input

The chip's worst setup path in func is an SRAM read into its capture
register, 4 ps ahead of the host input ``host_in_data[15]`` (+0.614 ns). The
worst hold path at the fast corner, in every mode, is the scan data input of
a bank register, here one that the chain takes from ``u_bank0.bank_enable[3]``.
At the slow corner a bank's write data register into the A_DIN input of an
SRAM sets hold (+0.318 ns), whose requirement is met by delay cells in the
bank channels (*Specification*, section SRAM timing). In shift and capture
the worst setup check is the 20 ns bound on ``rst_n``, which reaches the
flops past the synchronizers in test.

Clock skew figures
~~~~~~~~~~~~~~~~~~

The specification limits the core clock to 5.9 ns of insertion delay from
the pad to any flop or SRAM clock pin and to 0.8 ns of skew. Skew there is
the spread of arrival times over those same sinks, counted flat from the
pad through the tiles (*Specification*, section Clocks and modes), and the
flat check ``make clock-insertion-chip`` holds the tree to it. The port budgets rely on
that reading, since they allow for skew between a register of the top and
the registers of a tile (*Timing*, section Tile port budgets). Sign-off's
``clock_skew_ns`` and the timer's path-based skew measure other things and
are not held to 0.8 ns. The figures of both grades are those of release
1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Arrival at each sink
     - 140 MHz, slow corner
     - 160 MHz, slow corner
   * - flat skew, ``make clock-insertion-chip``
     - every register and SRAM clock pin on ``clk`` in func, tiles and top
       (9,521)
     - late, from the rising edge at the pad
     - 0.58 ns (3.46 to 4.04 ns)
     - 0.74 ns (3.40 to 4.15 ns)
   * - sign-off's ``clock_skew_ns``
     - the top's own registers and lockup latches in every mode, without
       SRAMs and tiles
     - midway between early and late, at the sink's active edge
     - 0.92 ns in shift, 0.41 ns for ``clk`` in func
     - 0.90 ns in shift, 0.48 ns for ``clk`` in func
   * - the timer's ``report_clock_skew``, func
     - launching and capturing pins of every timed check, clock gates
       included
     - late launch against early capture, less reconvergence pessimism,
       plus uncertainty
     - 3.82 ns, at the enable of the root gate ``run``
     - 3.99 ns, at the same enable

Sign-off takes the spread of arrivals for each mode, corner and clock over
the top's registers alone and reports the largest. It is not path-based,
and its ``max_skew.rpt`` is empty because that report lists the skew checks
of the cell libraries, which no cell of the chip carries. At 140 MHz the
largest spread is in shift at the slow corner, where the host domain runs on
``clk``. It lies between the lockup latch ``scan_lockup_3`` at 4.270 ns and
the host FIFO register ``u_host_rx.u_fifo.g_entry[10].word[11]`` at 3.352 ns.
The latch is counted at the falling edge that opens it, and a falling edge
takes about 0.5 ns longer than a rising one through the input pad and the
tree, so the figure says little about the balance of the tree.

The path-based skew is what each setup and hold check already sees, with
the 5 % derates on the branches that the launch and capture clocks do not
share. Its largest value at the chip belongs to the enable of the root gate
``run``, whose clock pin stands beside the pad, about 3.7 ns ahead of the
registers that drive the enable, and whose check passes with +1.66 ns.
Taken over register and SRAM pairs alone, on the worst setup path of each
endpoint and without uncertainty, the difference of launch and capture
arrivals reaches 0.61 ns between two registers of the top
(``u_packet_engine.list_write_bank[1]`` into ``u_bank2.pending_bank[1]``,
+3.98 ns of slack) and 0.59 ns into an SRAM (``u_bank0.bank_data[46]`` into
the ``A_DIN`` pin of its SRAM, +5.40 ns). These figures are inside every
slack of the flat timing check (setup +0.602 ns, hold +0.094 ns), so they
need no limit of their own. They show where skew costs slack. The timer's
``report_clock_latency`` gives 0.93 ns flat, because it sets the earliest
early arrival against the latest late one and so counts the derate on the
shared trunk as skew. The path-based figures and this one were read in a
timer session on sign-off's netlists and slow-corner parasitics of both
levels, outside the project's checks.

At 160 MHz the flat skew is 0.74 ns, 57 ps inside the limit. It lies
between the SRAM clock pin of ``u_bank0.g_bank[1]`` at 3.40 ns and
``u_packet_engine.state_read_index[1]`` at 4.15 ns. Sign-off's figure is
again set in shift by ``scan_lockup_3`` (4.143 ns, against
``u_host_rx.u_fifo.g_entry[15].word[10]`` at 3.240 ns). Register and SRAM
pairs reach 0.76 ns (``u_packet_engine.list_load_entry[2]`` into
``u_bank2.bank_data[42]``, +2.21 ns of slack), the root gate's enable check
passes with +0.93 ns, ``report_clock_latency`` gives 1.09 ns, and the flat
timing check passes with setup +0.084 ns and hold +0.099 ns.

Power results
-------------

The power check (``make power-ratio``) simulates the final netlists of both
levels on the testbench runs workload (full load), half_load and idle, and
times the activity of each run's power window with sign-off's parasitics at
the typical corner (1.2 V, 25 C). The limits are those of *Specification*,
section Power.

The ratios compare the standard cells' power, since the SRAMs and pads do
not scale with the gated logic.

=================================  ==========  ==========  ==========
Power (mW)                         full load   half load   idle
=================================  ==========  ==========  ==========
standard cells                     75.3        43.6        3.6
SRAMs                              102.2       51.2        0.0
pads, at the SDC's board loads     16.0        16.0        51.2
total                              193.4       110.7       54.8
=================================  ==========  ==========  ==========

=================================  =============  ========
Figure                             Limit          Value
=================================  =============  ========
idle against full load             at most 15 %   4.8 %
half load against full load        at most 60 %   57.9 %
flops behind clock gates           at least 90 %  97.4 %
=================================  =============  ========

At half load the active tiles and their banks fall to half, and the logic
that keeps running (the idle tiles' broadcast inputs, *next* buffers and
swap, sweep control, the broadcast network, the clock trunk and the
always-on logic) adds 12.6 % of full load, which leaves 2.1 points of margin.
The hand-off's ``power/breakdown.rst`` gives the breakdown by group. In the
idle run the pads draw more than at full load, because the host outputs then
toggle at the link's idle pattern into the board load.

Sign-off's power figure
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reports 206.1 mW (``power_mw``) on the same workload window
(250,262 to 280,452 ns) at the same corner, where the power check gives
193.4 mW. Both take the SRAMs from the macro's typical Liberty tables and
the pads from the SDC's 10 pF board loads, count the clock tree and
leakage (below 0.03 mW at 25 C), and leave out glitch power, since their
activity comes from simulation without cell delays. The SRAMs and pads
agree to 0.01 mW. The standard cells do not:

=================================  ===========  ========
Workload power (mW)                power check  sign-off
=================================  ===========  ========
four tiles                         46.0         53.0
the top's own standard cells       29.3         34.8
SRAMs                              102.2        102.2
pads                               16.0         15.9
total                              193.4        206.1
=================================  ===========  ========

Sign-off simulates the top's final netlist with the tiles as RTL, takes the
activity of every pin of the top's cells over the window, and counts each
tile with the 13.25 mW of the tile's own sign-off run. That run takes the
activity of ``u_tile0`` over the same window. The power check times every
tile on its final netlist within the window, at 11.5 mW each.

Both see the same activity, and their switching power agrees. The difference
is the internal power at the clock pin of the scan flops (sg13g2_sdfrbpq_1
and sg13g2_sdfrbpq_2), 2,808 at the top and 1,761 in each tile. The kit's
Liberty gives that pin seven internal power groups with a ``when`` condition
and one default group without, which repeats the energy of the functional
states, about 0.011 pJ a transition. Sign-off's timer adds the default group
to the condition that holds, so a flop clocked in every cycle counts 6.0 uW
where the table gives 3.0 uW. The power check's timer counts the energy
once. The scan flops' internal power is 15.9 mW at the top in sign-off
against 10.3 mW in the power check, and 6.04 mW against 4.27 mW in each
tile, which accounts for 5.6 mW and 7.1 mW of the difference.

The package and supply budgets take the power check's figures, because they
count each flop's clock energy once. VDD carries the standard cells and
SRAMs, 177.5 mW at full load. The pads draw most in idle, 51.2 mW. Their
switching into the board loads comes from IOVDD, while part of their
internal power is on VDD, and the reports do not split the two. Neither
analysis covers the slow or fast corner, leakage at 125 C or glitches, so
the budgets need margin above these typical-corner figures. Sign-off's
206.1 mW shows that the workload reaches every pin at the signed-off period
and serves no budget. Its IR drop and grid currents (section Supplies) are
taken at this higher figure.

At 160 MHz, on the workload window of 249,792 to 276,212 ns:

=================================  ===========  ========
160 MHz, workload power (mW)       power check  sign-off
=================================  ===========  ========
four tiles                         52.5         60.6
the top's own standard cells       31.2         37.5
SRAMs                              116.8        116.8
pads                               16.0         16.0
total                              216.5        230.8
=================================  ===========  ========

Sign-off counts each tile with 15.14 mW and the power check with 13.1 mW.
The differences have the same cause, with the scan flops' internal power at
18.1 mW against 11.7 mW at the top and 6.91 mW against 4.90 mW in each tile.
The budgets then take 200.5 mW on VDD at full load and 52.4 mW for the pads
in idle. The grade's ratios and gating share are given in section 160 MHz
grade.

160 MHz grade
-------------

The 160 MHz grade is built from the same RTL on the same die, pads, SRAMs,
tile outline and floorplan, and is synthesized and laid out with ``clk`` at
6.25 ns in func. The host link stays at 100 MHz and the test clock at
25 MHz. The pad list and pinout, the supplies, power-up and reset, and the
test procedure given above therefore hold unchanged, and a reset pulse of
100 ns gives the core 16 edges of ``clk``. *Timing*, section 160 MHz grade,
derives the grade's constraints: the tile's port budgets of 4.1 ns (5.0 ns
at 140 MHz) and the bound of one core period, 6.25 ns, on the crossings
between ``clk`` and ``host_in_clk``. The figures below come from the grade's
run of release 1.1.

=================  =========  =====================================  ======================
Clock              Frequency  Source                                 Modes
=================  =========  =====================================  ======================
``clk``            160 MHz    pad ``clk``, south edge                func
``clk``            25 MHz     pad ``clk``, south edge                shift, capture
``host_in_clk``    100 MHz    pad ``host_in_clk``, west edge,        func, held low in test
                              asynchronous to ``clk``
``host_out_clk``   100 MHz    ``host_in_clk`` forwarded to its pad   func
                              on the east edge
=================  =========  =====================================  ======================

Both grades share the constraints files. The func files of both levels take
the core period from ``CORE_PERIOD`` (7.142 ns when it is unset), and ``make
GRADE=160`` sets it to 6.25 ns and builds the grade in ``build/sca_tile_160``
and ``build/sca_chip_160``. ``make handoff GRADE=160`` writes the grade's 29
deliverables to ``build/handoff_160`` and reads them back in the same 26
checks. Its SDC files read no environment. The chip's have the period
written in as ``set core_period 6.25``, and the tile's are written out by
the timer with plain numbers (``-period 6.250000`` in func).

At the pins, with the requirements of section Host link at the pins:

=========================================  ==============  ====================
Pins and check                             Sign-off slack  Worst pin
=========================================  ==============  ====================
host inputs, setup                         +0.084 ns       ``host_in_data[14]``
host inputs, hold                          +1.295 ns       ``host_in_data[13]``
host outputs, setup                        +1.113 ns       ``host_out_valid``
host outputs, hold                         +0.337 ns       ``host_out_data[11]``
=========================================  ==============  ====================

The worst paths of the grade's sign-off reports, by the same command on
``build/sca_tile_160/so_full`` and ``build/signoff/sca_chip_160``, are:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack (ns)
     - Limited by
   * - sca_tile_160
     - func
     - slow_1p08V_125C
     - setup
     - ``u_state.read_index[2]$_DFF_PN0_/Q``
     - ``u_state.state_read_data[8]$_DFF_PN0_/D``
     - +0.644
     - setup at a data input
   * - sca_tile_160
     - shift
     - slow_1p08V_125C
     - setup
     - ``list_valid``
     - ``u_ctrl.list_valid_q$_DFF_PN0_/D``
     - +33.632
     - setup at a data input, from an input port
   * - sca_tile_160
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_ctrl.term_spin[1]$_DFF_P_/Q``
     - ``u_state.g_port[2].g_word[6].bits[5]$_DFFE_PN0P_/SCD``
     - +0.114
     - hold at a scan data input
   * - sca_tile_160
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_ctrl.term_spin[1]$_DFF_P_/Q``
     - ``u_state.g_port[2].g_word[6].bits[5]$_DFFE_PN0P_/SCD``
     - +0.114
     - hold at a scan data input
   * - sca_chip_160
     - func
     - slow_1p08V_125C
     - setup
     - ``host_in_data[14]``
     - ``u_host_rx.data_in[14]$_DFF_P_/D``
     - +0.084
     - setup at a data input, from an input port
   * - sca_chip_160
     - shift
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank0.read_sampled$_DFF_PN0_/RESET_B``
     - +12.297
     - reset recovery, from the pin
   * - sca_chip_160
     - capture
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank0.read_sampled$_DFF_PN0_/RESET_B``
     - +12.297
     - reset recovery, from the pin
   * - sca_chip_160
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_sweep_ctrl.temperature_factor[7]$_DFFE_PN0P_/Q``
     - ``u_packet_engine.read_tag[2]$_DFF_PN0_/SCD``
     - +0.100
     - hold at a scan data input
   * - sca_chip_160
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_sweep_ctrl.temperature_factor[7]$_DFFE_PN0P_/Q``
     - ``u_packet_engine.read_tag[2]$_DFF_PN0_/SCD``
     - +0.100
     - hold at a scan data input
   * - sca_chip_160
     - capture
     - fast_1p32V_m40C
     - hold
     - ``u_sweep_ctrl.temperature_factor[7]$_DFFE_PN0P_/Q``
     - ``u_packet_engine.read_tag[2]$_DFF_PN0_/SCD``
     - +0.100
     - hold at a scan data input

The chip's worst setup path is the host input ``host_in_data[14]`` on the
100 MHz host clock, which the grade does not change. Its slack is what
the eight delay cells in front of ``u_host_rx.data_in[14]`` leave, which the
flow adds there for hold in the test modes (*Timing*, section Layout flow),
so it follows the layout rather than the core period. The other host inputs
have at least +0.386 ns.

Sign-off passed at both levels, and so did the project's own checks of the
grade. Their figures, with those of 140 MHz for comparison, are:

==================================================  =======  ===============  ===============
Figure                                              Limit    160 MHz          140 MHz
==================================================  =======  ===============  ===============
flat timing, setup at the slow corner               0 ns     +0.084 ns        +0.602 ns
flat timing, hold at the fast corner                0 ns     +0.099 ns        +0.094 ns
clock insertion, flat, slow corner                  5.9 ns   3.40 to 4.15 ns  3.46 to 4.04 ns
clock skew, flat, slow corner                       0.8 ns   0.74 ns          0.58 ns
static IR drop, chip                                2.0 %    1.85 %           1.64 %
static IR drop, tile                                1.0 %    0.39 %           0.39 %
static IR drop, both levels                         3 %      2.25 %           2.03 %
current against its DC limit, chip, Metal1          1.0      0.46             0.38
current against its DC limit, chip, TopMetal1       1.0      0.60             0.53
current against its DC limit, tile, Metal1          1.0      0.44             0.48
idle against full load                              15 %     4.7 %            4.8 %
half load against full load                         60 %     58.0 %           57.9 %
flops behind clock gates                            90 %     97.4 %           97.4 %
==================================================  =======  ===============  ===============

The chip's IR drop is 0.15 points inside its limit at 160 MHz. The logic
that keeps running at half load adds 12.7 % of full load, which leaves 2.0
points of margin on the half-load ratio. The grade's clock skew figures and
power are given beside those of 140 MHz in sections Clock skew figures and
Power results.

Not analysed
------------

**Crosstalk.** No crosstalk analysis was run. From release 1.2 each
layout is timed under a bound on crosstalk instead (section Crosstalk
bound), and the router's own crosstalk repair stays off in the chip's
router settings (``tools/pnr_chip_hooks.tcl``): on the global routes it had
strung over 20 buffers onto a bank's reset nets, and the recovery check
into ``u_bank0.list_first`` then missed by 1.75 ns (run record *Chip route
1*). The wire figures below were measured on release 1.1's final DEF and
show which nets the bound bites; release 1.2 spaces the sensitive ones
among them.

The list wires are the widest buses that run side by side over a long
distance. Each of the 1,032 nets from a capture register to a tile's list pin
runs up to 1.5 mm, most of it along its corridor on Metal4, beside the other
bits of its bus at the least spacing of the layer. ``scripts/wire_exposure.py``
reads the final DEF and measures, for every such net, the wire of other nets
on the same layer on an adjacent track (a gap of at most one track pitch,
runs of 1 um or more, both sides counted), the nearest spacing and the run
beside a supply net. The ten list wires with the longest parallel run are:

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - In corridors (um)
     - Layers
     - Parallel run (um)
     - Nearest spacing (um)
     - Longest neighbour (um)
     - Beside a supply (um)
   * - ``u_bank0.g_bank[3].captured[21]``
     - 868
     - 667
     - Metal4, Metal5, Metal3, Metal2
     - 1,364
     - 0.22
     - ``u_bank0.g_bank[3].captured[23]``, 567
     - 0
   * - ``u_bank0.g_bank[2].captured[52]``
     - 857
     - 651
     - Metal4, Metal5, Metal3, Metal2
     - 1,360
     - 0.22
     - ``u_bank0.g_bank[2].captured[49]``, 404
     - 0
   * - ``u_bank0.g_bank[2].captured[30]``
     - 1,032
     - 629
     - Metal4, Metal5, Metal3, Metal2
     - 1,360
     - 0.22
     - ``u_bank0.g_bank[3].captured[0]``, 459
     - 0
   * - ``u_bank3.g_bank[2].captured[27]``
     - 1,004
     - 695
     - Metal4, Metal5, Metal3, Metal2
     - 1,358
     - 0.22
     - ``u_bank3.g_bank[3].captured[4]``, 504
     - 0
   * - ``u_bank3.g_bank[3].captured[61]``
     - 834
     - 767
     - Metal4, Metal3, Metal2
     - 1,317
     - 0.22
     - ``u_bank3.g_bank[3].captured[62]``, 635
     - 0
   * - ``u_bank1.g_bank[2].captured[31]``
     - 1,017
     - 677
     - Metal4, Metal5, Metal3, Metal2
     - 1,285
     - 0.22
     - ``u_bank1.g_bank[3].captured[1]``, 389
     - 0
   * - ``u_bank3.g_bank[3].captured[38]``
     - 997
     - 706
     - Metal4, Metal5, Metal3, Metal2
     - 1,276
     - 0.22
     - ``u_bank3.g_bank[3].captured[40]``, 556
     - 0
   * - ``u_bank0.g_bank[3].captured[59]``
     - 874
     - 771
     - Metal4, Metal3, Metal2
     - 1,272
     - 0.22
     - ``u_bank0.g_bank[3].captured[57]``, 630
     - 0
   * - ``u_bank1.g_bank[3].captured[59]``
     - 832
     - 766
     - Metal4, Metal3, Metal2
     - 1,262
     - 0.22
     - ``u_bank1.g_bank[3].captured[63]``, 599
     - 0
   * - ``u_bank0.g_bank[2].captured[41]``
     - 945
     - 705
     - Metal4, Metal5, Metal2, Metal3
     - 1,262
     - 0.22
     - ``u_bank0.g_bank[2].captured[38]``, 383
     - 0

Over all 1,032 nets the median parallel run is 315 um, and 295 nets exceed
500 um. The nearest spacing is 0.22 um on almost every net, the minimum
spacing of Metal2 to Metal5. Only seven nets run beside a supply wire at all
(``u_bank2.list_valid`` for 607 um, beside VSS), so the list wires have no
shielding. Most neighbours are other list wires, launched by capture
registers on the same clock edge as the victim, so coupling acts on the
delay of these paths rather than as noise on a quiet net. The metal fill of
the GDS is floating and is not counted.

Over every signal net of the top (``--all``), 55 nets have a longer parallel
run than the worst list wire. Of these, 40 are repeated wires that carry the
schedule (``sched_seed``, ``sched_temperature`` and the schedule controls)
and the state-read index and data through the tile channels to all four
tiles, and the rest are other repeated control and data wires of the top.
The first five are:

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - In corridors (um)
     - Layers
     - Parallel run (um)
     - Nearest spacing (um)
     - Longest neighbour (um)
     - Beside a supply (um)
   * - ``_01250_``
     - 1,703
     - 0
     - Metal3, Metal5, Metal4, Metal2
     - 2,916
     - 0.22
     - ``net690``, 281
     - 0
   * - ``_01259_``
     - 1,762
     - 0
     - Metal5, Metal3, Metal4, Metal2
     - 2,732
     - 0.22
     - ``net820``, 218
     - 0
   * - ``net1013``
     - 1,774
     - 0
     - Metal3, Metal5, Metal4, Metal2
     - 2,659
     - 0.22
     - ``net1008``, 284
     - 0
   * - ``net1011``
     - 1,653
     - 0
     - Metal3, Metal4, Metal5, Metal2
     - 2,547
     - 0.22
     - ``net820``, 207
     - 0
   * - ``net1025``
     - 1,579
     - 0
     - Metal3, Metal4, Metal5, Metal2
     - 2,521
     - 0.22
     - ``net1024``, 324
     - 0

The longest run beside one neighbour is 1,309 um, between ``net1495`` and
``net1493``, two repeated wires of the list load words.

**I/O supply current density.** Sign-off's IR analysis leaves out IOVDD
and IOVSS, which feed no logic cell or macro. ``make io-supply`` estimates
each IOVDD and IOVSS pad's current from the output pads' switching into
their 10 pF loads, on the workload's and the idle pattern's activity and at
the worst toggle rate, and holds it against the DC limit of the pad's
connection to the ring from the technology LEF. The kit's I/O
documentation states no current figure for the supply pads, so the limit
is the connection's. At 140 MHz the worst pad (east IOVSS) carries
30.1 mA at the worst rate, 0.024 of its connection's limit on average and
0.21 at the 242.8 mA peak. The pads' own current stays out of the IR
analysis of VDD and VSS.

**Other items.** The following were not analysed either:

* dynamic IR drop and the simultaneous switching of the 19 host outputs on
  IOVDD and IOVSS, since the IR analysis is static
* the capacitance of the metal fill, since sign-off extracts the parasitics
  from the routed DEF and the fill is added to the GDS only
* glitch power, since the activity comes from simulation without cell delays
* the antenna ratio at the inputs of the bond pads and output pads, whose LEF
  states no gate area
* the slew at the pad pins that face the board, whose load is only held to
  the range of their delay tables
* the order in which VDD and IOVDD come up, beyond the reset pins held low
  until both are stable
* scan pattern generation and fault coverage, since no test patterns were
  generated

Rebuilding
----------

``make signoff`` rebuilds every level from a clean checkout, from the RTL to
the GDS, and runs sign-off and the project's own checks, and ``make
signoff GRADE=160`` does the same for the 160 MHz grade. The tools and the
PDK it needs are listed in the project's README. The pad list is written by

.. code-block:: sh

   python3 scripts/pad_list.py --def build/sca_chip/final/sca_chip.def --out pads.csv
