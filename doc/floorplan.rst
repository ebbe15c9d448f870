Floorplan
=========

The chip ``sca_chip`` is a square die of 3306 um with the IHP pad ring at its
edge. The four tiles form a 2 x 2 cluster at the centre of the core, and each
tile has a column of four list SRAMs directly outboard of it, so tiles 0 and 1
stand over the south band of SRAMs and tiles 2 and 3 under the north band. The
top's own cells are placed only in regions beside the SRAM pins, in the
corridors at the column ends, at the two ends of the south band and in the
channels between the tiles. The rest of the core outside the macros is a hard
placement blockage, which takes only fill and decap later. The layout scripts
are in flow/chip, with every size and margin of this chapter in
flow/chip/settings.tcl.

Outline
-------

The outline follows from the macros, from the routing that the list wires
need, and from the area of the top's cells at the start of placement. The
macro sizes are read from their LEF views.

=======================================  ===================  ===================
Input                                    Width (um)           Height (um)
=======================================  ===================  ===================
tile ``sca_tile``                        1056.00              461.16
SRAM RM_IHPSG13_1P_256x64_c2_bm_bist     784.48               118.78
channel between tiles, both directions   30.00                30.00
I/O cell                                 80.00                180.00
corner cell                              180.00               180.00
=======================================  ===================  ===================

**Columns and corridors.** A column is one SRAM wide and stands centred under
its tile, so the corridor at each end of the column is
(1056.00 - 784.48) / 2 = 135.76 um wide. A corridor carries half the list
wires of the four banks (128) and the bank inputs that reach the outer pair
(64 write data, 8 address and 5 enables), 205 wires in all. Metal2 and Metal4
give 4.17 vertical tracks per um, and at 60 % use of the tracks these wires
need 82.0 um, above the required 60 um. The corridor is therefore wider than
either bound.

**Bands.** A band holds four SRAMs in two facing pairs. The pin channel of a
pair carries 64 list wires out through each end, together with the same 77
bank inputs, 141 wires on Metal3 and Metal5 at 4.76 horizontal tracks per um,
which need 49.4 um at 60 % use. The pairs stand back to back 10 um apart, and
the inner SRAM keeps 10 um from its tile. The smallest band is then
4 x 118.78 + 2 x 49.4 + 10 + 10 = 593.8 um, and the stack of two bands and the
cluster (2 x 461.16 + 30 = 952.3 um) is 2140.0 um tall.

**Band end.** Host receive, the packet engine, sweep control and the clock
root take 102,500 um2 of cells after the scan swap, so their fence at 54 %
is 189,800 um2. It fills the band's height beside the cluster, whose width is
2 x 1056.00 + 30 = 2142.0 um. For a core of side S the region has
(S - 2142.0) / 2 of width and (S - 952.3) / 2 of height, and the product
reaches 189,800 um2 at S = 2602.2 um. This is larger than the stack, so the
band end sets the outline, and the height left over widens the pin channels.

The core side is 2602.2 um, and the die adds the pad ring on each side: 70 um
for the seal ring, the 70 um bond pad, the 180 um I/O cell, and 30.4 um for the
supply ring between the pads and the core. The die side is rounded up to a
whole micron, and the core is trimmed to whole sites and rows.

==============================================  ===================  ===================
Size                                            Width (um)           Height (um)
==============================================  ===================  ===================
die                                             3306.00              3306.00
core                                            2604.96              2600.64
core origin                                     350.40               351.54
band, south and north                           2604.96              824.16
pin channel, between the SRAMs of a pair        784.48               164.52
space between the pairs                                              10.00
space between the inner SRAM and its tile                            10.00
margin beside the cluster, west and east        231.48
corridor at each column end                     135.76
channel between tiles                           30.00                30.00
==============================================  ===================  ===================

The derivation is redone in the settings whenever a LEF view or a region's
cell area changes, so a new tile outline moves the macros and regions and may
change the die.

Pad ring
--------

The pads sit in rows 140 um inside the die edge, with their bond pads outboard
of them and sg13g2_Corner cells in the corners. Signal pads are found by the
port that reaches their ``pad`` pin, and supply pads by their cell, each side
taking those whose name carries the side. Each side lists its pads from west
to east or from south to north, and spreads them evenly over the 2666 um
between its corners. I/O fillers close the gaps, and the pads join their
supply rails by abutment.

======  ====  ==========  ====================================================================
Side    Pads  Pitch (um)  Order
======  ====  ==========  ====================================================================
south   19    140         ``clk``, VDD, VSS, IOVDD, ``rst_n``, ``host_rst_n``, ``test_mode``,
                          ``scan_en``, ``scan_in[0:3]``, IOVSS, ``scan_out[0:3]``, VSS, VDD
west    25    106         VDD, VSS, IOVDD, ``host_in_clk``, ``host_in_valid``,
                          ``host_in_credit``, ``host_in_data[0:15]``, IOVSS, VSS, VDD
east    27    98          VDD, VSS, IOVDD, IOVSS, ``host_out_clk``, ``host_out_valid``,
                          ``host_out_credit``, ``host_out_data[0:15]``, IOVDD, IOVSS, VSS, VDD
north   6     444         VDD, VSS, IOVDD, IOVSS, VSS, VDD
======  ====  ==========  ====================================================================

The first pad of a side is centred half a pitch from the corner cell, so the
``clk`` pad is centred 390 um from the southwest corner of the die. Each side
has two core supply pairs, and the east side, whose 19 outputs drive board
loads, has two I/O supply pairs against one on the other sides.

Macros
------

Macros are placed at exact positions in the orientations below, with a halo of
2 um, and the rows are cut 6 um around them. Tiles are found by their
instance number, and an SRAM by the tile and bank that its read data reaches:
``A_DOUT[0]`` of bank ``b`` of tile ``t`` arrives through its capture register
at ``list_data[64 b]`` of tile ``t``. Bank 0 stands next to its tile and bank 3
at the core edge. One tile LEF serves all four copies, and each column takes
the mirroring of its tile, so that lane order along the tile edge follows DOUT
order along the column. No macro is turned by 90 degrees.

=====  ===========  ================  ===============  ===============  ===============  ===============
Tile   Place        Tile origin       Bank 0           Bank 1           Bank 2           Bank 3
=====  ===========  ================  ===============  ===============  ===============  ===============
0      R0, SW       581.88, 1175.70   R0, 1046.92      MX, 763.62       R0, 634.84       MX, 351.54
1      MY, SE       1667.88, 1175.70  MY, 1046.92      R180, 763.62     MY, 634.84       R180, 351.54
2      MX, NW       581.88, 1666.86   MX, 2138.02      R0, 2421.32      MX, 2550.10      R0, 2833.40
3      R180, NE     1667.88, 1666.86  R180, 2138.02    MY, 2421.32      R180, 2550.10    MY, 2833.40
=====  ===========  ================  ===============  ===============  ===============  ===============

Origins are the lower left corners of the placed outlines in um. The banks of
tiles 0 and 2 stand at x = 717.64 um and those of tiles 1 and 3 at
x = 1803.64 um, and the table gives their y. The SRAM pins lie on one long
edge, at the bottom in R0 and MY, so in every pair the lower SRAM is MX or R180
and the upper one R0 or MY, and both pin edges face the shared channel.

The tile's LEF, drawn as tile 0, has its list pins on the bottom edge in two
groups, one within 135.76 um of each end, so that every list pin lands over a
corridor. Clock, broadcast and the other control pins are on the top and right
edges, which face the channels in every copy, with ``clk`` at the corner that
faces the cluster centre.

List wires
----------

The SRAMs block Metal1 to Metal4. Metal5 and TopMetal2 run horizontally, along
the SRAM's long side, so only TopMetal1 could take a list wire across an SRAM.
A TopMetal1 wire takes 3.28 um of width and spacing, so 239 fit over
784.48 um (the technology LEF's track pitch of 2.28 um is closer than two
wires can stand), and the grid's TopMetal1 straps leave about 180 of them,
against the 258 list wires of the
pair behind the SRAM (256 data wires with ``list_valid`` and ``list_first``).
No list wire therefore crosses an SRAM. The capture registers of a pair send
the low half of each word (lanes 0 and 1 of the bank) to one column end and
the high half to the other, each half runs along the corridor, and it reaches
the tile's list pins at that end of the tile's outer edge. The longest such
path, from the far end of the outer channel to the tile's inner list pins, is
about 1.3 mm, within the 1.5 mm budgeted for the capture-to-tile cycle in
*Timing*.

Placement draws the capture registers of the high half along the channel
towards their corridor, away from the SRAM's read pins. An SRAM output
drives at most 64 fF, so a read pin whose register stands more than 150 um
away gets a buffer in the channel's fence, which also shortens the read
path.

Placement regions
-----------------

The top's cells are placed in the regions below and nowhere else. Region
boxes are rounded to whole rows and sites. Fences hold their own cells only.
The open regions take every cell that belongs to no fence: the broadcast
network, the logic shared between the band ends, the banks and the tiles,
and the buffers and repeaters that placement adds on the long wires.

======================  ======  ===========================  ==============================================
Region                  Kind    Size (um)                    Cells
======================  ======  ===========================  ==============================================
band_west               fence   230.40 x 824.04              host_rx, packet_engine, sweep_ctrl, clock_root
band_east               fence   56.16 x 824.04               host_tx and its reset synchronizer
pin channel, inner      fence   784.32 x 41.58, 4 of them    capture registers, clock gates and tie cells
                                                             of banks 0 and 1, the tile's list sequencer
                                                             with its clock gate and reset synchronizer
pin channel, outer      fence   784.32 x 22.68, 4 of them    capture registers, clock gates and tie cells
                                                             of banks 2 and 3
trunk_end               fence   17.76 x 15.12                reset synchronizer of the tiles
corridor lanes          open    15.12 x 812.70, 8 of them    repeaters of list wires and bank inputs
margin lanes            open    15.36 x 1776.60 west,        repeaters from the band ends to the tiles,
                                10.08 x 1776.60 east         the north banks and the host pads
channel lanes           open    1062.24 x 15.12, 2 of them   broadcast network, schedule and state read
                                17.76 x 468.72, 2 of them    buffers
======================  ======  ===========================  ==============================================

Membership follows the data flow. A pin channel takes the loads of its two
SRAMs' read data and the clock gates and tie cells of those SRAMs. The
registers that drive the inputs of all four SRAMs of a tile form its list
sequencer and stand together in the inner channel, with the sequencer's
clock gate and the bank's reset synchronizer, which are found by name. The
band ends take the registers of their units by instance name.

Synthesis names only registers by their unit, so the logic between registers
is given to the fences afterwards. Every unfenced cell collects the fences
that it reaches through other unfenced cells, forward through its loads and
back through its drivers, leaving out nets of more than 24 pins. It joins the
one fence that its loads reach, since logic belongs beside the register that
takes its result, or else the one fence that its drivers reach. Logic whose
loads lie in two fences or in a tile stays open, and placement puts it
between them. Synthesis shares one tie cell of each kind over the whole die,
so every macro first gets its own tie cells, which then join its pin
channel. Repair buffers that land inside a fence other than trunk_end join it
before legalisation.

Each fence is sized for its cells at 54 % utilization at the start of
placement (102,500 um2 in band_west, 25,000 in band_east, 17,100 in an inner
pin channel, 130 in trunk_end). The band_west figure also sets the outline
and is kept. At release 1.0 the band end started with 102,710 um2, 54.1 %
of its box (regions stage log). An outer pin channel starts with 8,300 um2 and is sized for 9,500, since
the repeaters of the bank inputs that cross from the sequencer in the inner
channel land in it.

The open regions are lanes along the routes of the long wires: a 15.12 um
lane in the middle of each corridor over the height of its band, a lane in
each margin beside the cluster from the top of the band end to the north
edge of the core, and lanes as wide as the rows between the tiles' halos
along both tile channels. The margin lanes carry the wires from the band
ends to the tile cluster, the north banks and the host pads, which line the
west and east edges over the whole core. The lanes hold few cells at the
start and fill with the repeaters of the placement repairs, so the regions
as a whole are held to 54 % after placement. The pin channels leave
164.52 um between their SRAMs, of which the fences take 41.58 and 22.68 um in
the middle. The rest is for the channel's wiring and for the hold delay
cells that the clock tree step adds at the SRAM inputs, into which the fences
may grow.

Scan chains
-----------

The top's scan flops are stitched after global placement. They are taken
region by region in one sweep round the die centre, starting at the west band
end and going east along the south band, north and back west along the north
band, in a serpentine of 15.12 um bands inside each region. The sequence is
cut into four equal shares, which go to tiles 0, 1, 3 and 2 in that order, so
each share lies near its tile. Chain ``k`` runs from ``scan_in[k]`` through
the host-domain flops of its share, one lockup latch (sg13g2_dllrq_1, its
enable on the last host flop's clock and its reset tied high), the core
flops of the share and tile ``k``, to ``scan_out[k]``. A chain therefore ends
inside a tile, never on a host-domain flop or a synchronizer.

Clock structure
---------------

``clk`` enters at the southwest pad of the south edge. The root gate ``run``
of clock_root sits next to the pad in the west band end, so that a closed
``run`` stops the whole trunk. From the gate the trunk runs north on
TopMetal1 for about 1300 um to the level of the channel between the tile rows,
and east on TopMetal2 along that channel for about 1250 um to the cluster
centre. Both
legs are routed with a non-default rule of twice the width and twice the
spacing, and are repeated about every 400 um. From the trunk's end the tree
fans out to the four tiles' clock pins at the centre corners, to the
broadcast network's registers there, and along two branches under the
trunk's rule to the pin channels, where the per-bank gates and the list
sequencer gate of each bank stand beside the registers that drive their
enables. Below the gates the tree reaches each bank's SRAM and capture
registers. The ungated branch
before ``run`` serves the packet engine, the registers and the core sides of
the host FIFOs in the band ends.

Insertion is counted flat from the ``clk`` pad to every flop and SRAM clock
pin, tiles included.

===========================================================  ==============
Segment, slow corner                                         Budget (ns)
===========================================================  ==============
``clk`` pad, sg13g2_IOPadIn                                  0.9
root gate ``run``                                            0.3
trunk, 2.6 mm with repeaters                                 1.4
bank gate and bank tree to the SRAM and capture clocks       1.6
tile tree, clock pin to flops, inside the tile               1.8
===========================================================  ==============

A tile's flops then arrive at 4.4 ns and the SRAMs at 4.2 ns, within the
5.9 ns limit, and the tree is balanced to a skew of at most 0.8 ns with the
SRAM clock pins no later than their capture registers. The clock tree step
places the trunk and the banks' branches as the data flow lays them out, and
the tree builder builds only the trees behind the gates and around the
cluster's registers.

The root gate stands in the first row of the west band end beside the pad,
and the eight trunk repeaters (sg13g2_buf_16) stand every 400 um from beside
the gate to the cluster centre. Every clock net is routed on TopMetal1 and
TopMetal2, so the trunk's north leg takes TopMetal1 and its east leg
TopMetal2.

Each side of the tiles has a branch of three levels of sg13g2_buf_16: one
at the trunk's end, one where the central corridor meets the two banks'
inner channels, about 690 um south or north of it, and one beside each
bank's control gate, which drives the bank's five clock gates and its
reset synchronizer. No branch cell stands in the channels between the tiles,
which the list wires fill. The pin channels are fences that hold only their
own cells, so a tree builder's buffers for the gates could stand only in the
margin lanes, far from the gates.

The trees behind the clock gates are built first. Each gate's tree has a
depth of its own, so delay cells in front of the earlier bank gates bring
every gate's registers to the mean arrival of the latest gate's. The
ungated branch leaves the pad
through a buffer of its own and has no trunk, so delay cells at its root
bring it to the arrival of the gated registers. Delay cells likewise bring
each bank's reset synchronizer to the arrival of the gates' registers, and
the cluster's registers (bcast_net and the tiles' reset
synchronizer) to that of all the gated registers. The tiles' clock pins
share one buffer at the trunk's end, whose delay cells leave the tiles'
registers 0.2 ns early by the views' insertion. On the global routes each
tile's pin then gets buffers until its registers arrive with the top's. The
test multiplexer takes ``clk`` from the pad's net through delay cells, which
bring the host domain in the test modes to the core's arrival.

In the 140 MHz record run of commit d5a689a, ``clk`` reaches every flop
and SRAM clock pin, tiles included flat, between 3.70 and 4.46 ns at the
slow corner and between 1.56 and 1.95 ns at the fast corner, a flat skew of
0.76 ns, with the SRAMs earliest and the ungated registers of the east
band end latest (``make clock-insertion-chip``).

Power grid
----------

Core power enters from the eight VDD and eight VSS pads into a ring on
TopMetal1 and TopMetal2, 10 um wide per net with 5 um between the nets,
4 um outside the core. A mesh of 6 um straps every 80 um on TopMetal1
(vertical) and TopMetal2 (horizontal) spans the core and joins the ring.
The two straps of each pitch stand either side of the tile channels, so
that neither the straps nor their via stacks down to the rails take the
channels' tracks. The
standard cell rails on Metal1 join the TopMetal1 straps through via stacks.
Over each tile the TopMetal1 straps cross the tile's Metal5 straps and join
them through TopVia1. Over each SRAM a macro grid of 2 um Metal5 straps every
20 um crosses the SRAM's upright Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
and joins the TopMetal1 straps above. The I/O supplies IOVDD and IOVSS run in
the pad ring only.

The ring and the straps on TopMetal2 are wider than 2.5 um, so a signal
line that runs beside them for more than 50 um keeps 5 um from them. The
routing step lays obstruction strips along their long sides for that, and
the clock trunk's rule keeps the same distance.

The current estimate at 140 MHz and 1.2 V is 163 mW for the SRAMs, all
sixteen reading every cycle at 72.6 uW/MHz each by the datasheet, and an
estimate of 160 mW for the four tiles and 30 mW for the top's cells until
their power runs, 290 mA in all, or 37 mA a VDD pad. The limits are the DC current densities of the technology
LEF.

======================  =========  ====================  ==============  ===================
Grid element            Width      Limit                 Capacity        Largest current
======================  =========  ====================  ==============  ===================
ring, TopMetal1         10 um      15 mA/um              150 mA          37 mA
ring, TopMetal2         10 um      16 mA/um              160 mA          37 mA
strap, TopMetal1        6 um       15 mA/um              90 mA           under 10 mA
strap, TopMetal2        6 um       16 mA/um              96 mA           under 10 mA
strap over an SRAM      2 um       2 mA/um (Metal5)      4 mA            under 1 mA
Via4 to an SRAM pin     one cut    0.4 mA                0.4 mA          under 0.1 mA
TopVia1 to a tile       one cut    1.4 mA                1.4 mA          under 0.1 mA
======================  =========  ====================  ==============  ===================

The static drop limit of 3 % per rail is shared as 2.0 % (24 mV) at the top
and 1.0 % inside a tile. The mesh has 0.28 ohm per square on TopMetal1 and
0.19 on TopMetal2 for each net, 0.11 in parallel, and a plate of that sheet
resistance fed on its edges drops 0.074 x 0.11 x 0.29 A = 2.4 mV at its
centre. Between two pads the ring adds at most about 9 mV, so the top's drop
is expected near 12 mV. Sign-off measures it from the pads.

Checks
------

A script holds each placed level to this floorplan and to the scan plan, and
fails on any of the items below. It reads the placed DEF with the flow's
settings.

=================  ===================================================================================
Item               Rule
=================  ===================================================================================
utilization        top's cells at the start of placement over its fences 54 %, a tile's cells over
                   its core 52 %, each within 3 points below and 5 above; no region over 80 % once
                   placed
keep-outs          no top cell outside the regions or on a macro; no tile cell outside its core
orientation        tiles and SRAMs in the places and orientations of the table above, never turned
                   by 90 degrees, and the two SRAMs of every pair with their pin edges facing
macro grid         every macro on the 5 nm grid, inside the core, overlapping no other
channels           30 um at most between tiles, at least 60 um for each corridor
pin sides          host input pads on the west, host output pads on the east, the rest on the south
                   with ``clk`` westmost; tile list pins on the outer edge within the corridors, all
                   other tile pins on the edges that face the channels
routing layers     tile signals on Metal1 to Metal4, tile supply on Metal5, top signals up to
                   TopMetal1, top clocks on TopMetal1 and TopMetal2
scan chains        one chain through every scan flop of a tile; four chains at the chip, each
                   from ``scan_in[k]`` to ``scan_out[k]`` through exactly one tile
=================  ===================================================================================

The top's start figure is the netlist's standard-cell area, scan flops
included, read from the regions stage before placement, over the fences that
hold that logic. The open lanes take only the repeaters that placement adds,
so they count in the placed figure, which the check prints, and in the
ceiling for each region. Over every region, lanes included, the start figure
is about 37 %, and the placed one was 53.9 % on the placement of the run
record chip_place_1. The tolerance covers the rounding of region boxes to
whole rows and sites, which moves a fence's start figure by up to 3 points
either way. The ceiling of 80 % for one region leaves the legaliser room, since the pin
channels take the buffers behind their tie cells and the repeaters of the
wires that pass through them, and reached 79 % on that placement.

160 MHz grade
-------------

The 160 MHz grade (*Timing*, section 160 MHz grade) is laid out on this
floorplan unchanged: the die and core, the pad ring, the macro places and
orientations, the placement regions and fences, the tile's outline and pin
placement, the clock structure and the power grid. The settings derive the
outline from the LEF views and from fixed fence areas (102,500 um2 for
band_west), none of which depends on the period, so it comes out the same.

The cell areas that those figures stand for barely move at 6.25 ns. In the
trial run of the grade (commit 60c9296), the tile's cells after the scan swap
took 239,000 um2, 52.0 % of its core outside the straps, against 240,400 um2
and 52.3 % at 140 MHz and the 238,900 um2 that its outline is derived from
(*Tile floorplan*, section Outline). band_west started at 103,300 um2, 54.4 %
of its box, against 102,700 um2 and 54.1 % (floorplan and regions stage
logs). The tile closed with positive slack at both corners in the same
outline, so the utilization targets of 52 % and 54 %, the tolerances of
section Checks and the 30 um channels stay as they are.

The clock tree keeps its structure and the limits of 5.9 ns insertion and
0.8 ns skew. Should the SRAM read path need the later capture clock that
*Timing* holds in reserve, its delay cells join the pin channel's fence
beside the capture registers, as the repair buffers there do.

**Power grid.** The grid's currents scale with the clock at a fixed activity
a cycle, so each figure that release 1.0 measured at 140 MHz is scaled by
160 / 140. The scaled figures are estimates, which the same checks measure on
the grade's sign-off run (``make current-density-chip GRADE=160``, ``make
current-density-tile GRADE=160`` and sign-off's IR drop at each level).

==============================  =======  ==============================  ======
Figure                          140 MHz  160 MHz, estimate               Limit
==============================  =======  ==============================  ======
current density, chip (Metal1)  0.81     0.81 x 160 / 140 = 0.93         1.0
current density, tile (Metal1)  0.16     0.16 x 160 / 140 = 0.18         1.0
static IR drop, chip            0.98 %   0.98 x 160 / 140 = 1.12 %       2.0 %
static IR drop, tile            0.080 %  0.080 x 160 / 140 = 0.09 %      1.0 %
static IR drop, both levels     1.06 %   1.12 + 0.09 = 1.21 %            3 %
core supply current             290 mA   290 x 160 / 140 = 331 mA
current a VDD pad               37 mA    331 / 8 = 41 mA                 150 mA
==============================  =======  ==============================  ======

The trial run's tile sign-off measured a drop of 0.11 %, above the scaled
figure, with the tile's power only 2 % above 140 MHz (3.06 mW against
3.00 mW). The tile's drop follows its placement, which the resynthesis
changed, more than its clock, and with that figure the two levels sum to
1.12 + 0.11 = 1.23 %. Sign-off's IR analysis takes its currents from its own
power figure, about 3 mW a tile on the workload, which is a quarter of the
tile's share in the project's power check (*Integration notes*, section
Power results). At the power check's figure the tile's drop would be about
0.11 x 4 = 0.44 %, still under the tile's share of 1.0 %.

The chip's Metal1 figure has the least margin. At 140 MHz its worst segment
was a 0.26 um piece of standard cell rail at the core's west edge
(351.17, 612.36 um), and the scaled 0.93 leaves 7 % there. A measured figure
above 1.0 would need a change to the grid at the segment that the check
names, and the grade would then no longer share the release's grid.

Spare cells
-----------

Both levels carry spare cells from release 1.2 on, so that a change of
function that needs a few gates or a register can be made in the metal
layers alone. Spares come in groups of 15 cells of the kinds below, which
cover an inversion, a gate of two or three inputs, an and-or-invert, a
select, a repeater and a register.

==================  =====  ==============================================
Cell                Count  Use in a change
==================  =====  ==============================================
sg13g2_inv_1        2      inversion, or a buffer of two inverters
sg13g2_nand2_1      2      two-input NAND, AND with an inverter
sg13g2_nand3_1      1      three-input NAND
sg13g2_nor2_1       2      two-input NOR, OR with an inverter
sg13g2_nor3_1       1      three-input NOR
sg13g2_a21oi_1      2      and-or-invert, ``!(A1 & A2 | B1)``
sg13g2_mux2_1       1      2:1 select
sg13g2_buf_2        1      repeater on a short wire
sg13g2_buf_4        1      repeater on a longer wire or a fanout
sg13g2_sdfrbpq_1    2      register with reset and scan, as the design's
==================  =====  ==============================================

Every input of a group is tied low by the group's own sg13g2_tielo cells,
each driving at most eight pins, the kit's fanout limit. Outputs are left
open. A spare register therefore has its clock, data, scan data, scan
enable and reset tied low. It sits in reset with Q at 0, takes no clock
edge and stands on no scan chain, so the chains and their lengths are as
without spares. Spares are created after global placement, once the chains
are stitched, and legalisation places them. The gates and tie cells are
marked dont_touch, so that repair neither sizes nor removes them. The
registers are not, since the clock tree step stops on a dont_touch
register. Nothing after placement connects to a spare, which every stage
up to the final DEF keeps as it is.

A change that takes a spare register joins its clock pin to a leaf net of
its domain's tree that has fewer than eight sinks (the kit's fanout limit),
or to a spare buffer that becomes a new leaf, its reset to the reset net of
the registers it works with, and, to keep full scan, its scan data to the
scan output of a neighbouring register of the same chain and its own
output to the scan data of that register's successor, with the scan enable
on the chain's ``scan_en`` net. Its sign-off configuration then lists it
under the clock tree's frozen exceptions, and the chain is one register
longer, which the scan shift check must be told. Neither demonstration
below takes a spare register. Until a change takes one, the floorplan check
leaves the spare registers out of the chains and counts them on a line of
their own, which fails unless every one has a tied clock and every register
with a tied clock is a spare, and the gating share check leaves them out
and fails on any other register whose clock is tied.

**Places.** Groups go where a change is likely to need a gate: beside the
logic of each region, so that the wire from a spare to the nets of a change
stays short. The tile has 20 groups on a grid of five columns by four rows,
each at the centre of its 209 x 113 um cell, which covers its control and
its datapath rows alike. No point of the tile's core is more than
105 + 57 = 162 um from the nearest group. The chip has 21 groups in its
fences.

=======================  ======  ==========================================  ==================
Region                   Groups  Place                                       Farthest point (um)
=======================  ======  ==========================================  ==================
pin channel, each of 8   2       at 1/4 and 3/4 of its width, mid-height     196 + 21 = 217
band_west                3       at 1/6, 1/2 and 5/6 of its height           115 + 137 = 252
band_east                2       at 1/4 and 3/4 of its height                28 + 206 = 234
=======================  ======  ==========================================  ==================

A metal-only change may therefore route up to about 250 um from a register
of the chip's logic, or 160 um inside a tile, to its nearest group, at
about 0.1 ns a 100 um on Metal2 to Metal4 at the slow corner. These
distances hold for the first cell of a kind. A group has one mux, one
three-input gate of each kind and two registers, so a change that needs
more of a kind takes them from the next group, up to about 370 um away in
a tile. The tiles' reset synchronizer in ``trunk_end``, at the die's
centre, has no group within 1 mm, since a change there would touch the
reset of all four tiles and is not planned for. The channel
groups serve the capture registers and the list sequencer of their banks,
band_west serves host receive, the packet engine and sweep control, and
band_east serves host transmit.

**Counts.** At 15 cells a group the tile holds 300 spares and the chip's top
315, against about 16,600 and 14,700 logic cells (every cell but fill,
antenna diodes and pads), about 2 % of each. The tie cells add 5 a group.
Utilization at the start of placement is measured without spares as
before. The final utilization is given with and without them in
*Integration notes*.

**Metal-only change.** A metal-only change takes a copy of the routed
level, connects spare pins to the nets of the change in place of their tie
nets, destroys the wires of every net whose pins changed and routes those
nets again, with no cell added, moved or removed and the fill unchanged.
``make eco-demo-metal-tile`` and ``make eco-demo-metal-chip`` make one such
change on each level and judge it with a sign-off configuration of its own,
whose ``[frozen]`` section keeps the base layers of the routed start and
whose equivalence runs against the changed RTL. The hand-off lists every
spare with its group and place.
