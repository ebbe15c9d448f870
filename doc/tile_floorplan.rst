Tile floorplan
==============

The tile ``sca_tile`` is a rectangle of 1056.00 x 461.16 um, routed on
Metal1 to Metal4 with its supply straps on Metal5. One LEF serves all four
copies, which the chip places in R0, MY, MX and R180 so that the pins drawn on
the top and right edges of the LEF face the centre of the tile cluster and the
list pins on the bottom edge face the tile's own SRAM column. The layout
scripts are in flow/tile, with every size and margin in
flow/tile/settings.tcl.

Outline
-------

The outline follows from the cell area at the start of placement and from the
shape of the die. Synthesis at 16 lanes gives 213,100 um2 of cells, and the
floorplan step replaces every flop by its scan twin, which brings the area to
238,900 um2.

The starting utilization is 52 % of the core outside the Metal4 straps. Each
supply net has a 1.6 um strap every 100.8 um, so the straps and the via
stacks under them take 2 x 1.6 / 100.8 = 3.2 % of the core width, and the core
needs 238,900 / 0.52 / 0.968 = 474,500 um2.

The tiles form a 2 x 2 cluster, and each tile has its SRAM column outboard of
it, about 600 um tall with its channels. The die is square when a tile is
600 um wider than it is tall, so with W = H + 600 and W x H = 474,500 um2 the
core is 453.6 um (120 rows of 3.78 um) by 1046.4 um (2180 sites of 0.48 um).
That is 2.3 times as wide as tall. The die is 271.5 um wider than the SRAM
column (784.48 um), which leaves 135.8 um at each end for the corridors of at
least 60 um that carry the list wires past the SRAMs.

==========================  ===================  ===================
Item                        Width (um)           Height (um)
==========================  ===================  ===================
die                         1056.00              461.16
core                        1046.40              453.60
margin, each side           4.80                 3.78
==========================  ===================  ===================

The outline is kept while the scan cell area stays within 3 % of the figure
above (a utilization of 50.5 to 53.5 % outside the straps). A larger change,
or another number of lanes, calls for the derivation again.

Rows and tracks
---------------

Rows of CoreSite (0.48 x 3.78 um) fill the core. Tracks on Metal1 to Metal5
run at 0.48 um in x and 0.42 um in y from the die origin, the grid of the
cells' pins. Both pitches divide the outline, so the tracks stay on grid in
every mirrored copy. Signals route on Metal1 to Metal4, with Metal1 and
Metal3 horizontal and Metal2 and Metal4 vertical.

Pins
----

Pins are placed by query on the ports, two tracks apart, on Metal2 on the
long edges and on Metal3 on the right edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``list_data`` lanes 0, 1, 4, 5 and so on, then ``list_valid`` and
       ``list_first``
     - bottom
     - from 4.8 um right of the bottom left corner, in lane order
   * - ``list_data`` lanes 2, 3, 6, 7 and so on
     - bottom
     - ending 4.8 um left of the bottom right corner, in lane order
   * - ``clk``
     - right
     - 12 um below the top right corner
   * - ``bcast_out_*``, then ``bcast_in_*``
     - right
     - from 24 um below the top right corner, downwards
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_id``,
       ``sched_*``, ``state_read_*``
     - top
     - from 24 um left of the top right corner, leftwards

A bank's 64-bit word holds lanes 4b to 4b+3, and in an SRAM that is not
rotated its low half (lanes 4b and 4b+1) comes out on the left part of the
pin edge and its high half on the right. The low halves of all banks
therefore leave the column by the left corridor and the high halves by the
right one, and the pins of each half sit at that end of the tile's bottom
edge, each group about 125 um long. Mirroring keeps this true for every copy,
because each SRAM column takes the mirroring of its tile.

Power grid
----------

``VDD`` and ``VSS`` reach the cells on Metal1 rails (0.44 um, along the rows).
Metal1 and Metal5 both run horizontally, so vertical Metal4 straps (1.6 um,
one of each net every 100.8 um) join every rail to the Metal5 straps (4.0 um,
one of each net every 75.6 um), which are the tile's supply pins for the
chip's TopMetal1 stripes. A tile draws about 14 mW at the typical corner
before the clock tree, about 12 mA, against 2 mA/um on Metal4 (3.2 mA for
each of ten straps a net).

Scan
----

The floorplan step replaces every flop by its scan twin under the same
instance name and ties its scan enable to ``scan_en``. After the first global
placement one chain is stitched from ``scan_in`` to ``scan_out`` through all
flops, in a serpentine over bands of four rows. The procedures in
flow/tile/scan.tcl take their cell and pin names as arguments, so that the
chip's four chains can use them.

Placement
---------

Placement is timing and routability driven, with a target density of 0.55,
just above the utilization, so that the cells spread evenly. The tile is 2.3
times as wide as it is tall, and the gather crossbar's select and state wires
run along its length, so the horizontal layers carry most of the wire. The
placer plans its routes on Metal2 to Metal4 only. It would count Metal1 over
the cells as free, where the router finds the cells' own Metal1, and would then
pack the crossbar too tightly for Metal3. Placement is followed by a buffer at every port, repair
of slew, load and fanout, timing repair at ideal clocks, and legalization.
``make ci-flow`` fails when a constraint names nothing, when an endpoint has
no constraint, or when a cell has a supply pin without a net.

Clock tree
----------

The tree is built from ``clk`` through the 48 clock gates to the 1,761 flops.
Every leaf drives at most 8 clock pins, since the kit's fanout limit of 8
holds on clock nets too, and a leaf cluster spans at most 100 um. The skew
limit given to the tree builder is 0.25 ns, and the root nets have a
non-default rule. The clock gates stand near the clock pin, so their enables
are checked about 0.9 ns ahead of the registers, which the enable paths
afford. After the tree the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers, and setup and
hold are repaired at the slow and fast corners together.

The tile's insertion delay is a share of the chip's limit of 5.9 ns from the
pad, for which *Floorplan* keeps 1.8 ns. It is measured at sign-off as the
mean arrival at the registers and is recorded with the runs.

Routing
-------

Global routing keeps 15 % of each layer's tracks in reserve. Repair on the
global routes follows, then antenna diodes (sg13g2_antennanp), with 10 % of
margin on the antenna ratio. Filler cells (sg13g2_fill_1 to sg13g2_fill_8)
fill the rows before the detailed route. Decap cells are left out, because
they break Metal1 spacing (M1.b) next to some cells. Metal1 adds about 14 %
to the horizontal tracks, mainly over the filler cells, which is what keeps
Metal3 within its reserve.

The final step writes the database, DEF, netlist and GDS, the GDS by merging
the kit's cell layouts into the routed DEF with KLayout. The tile's LEF is
written from the routed database and its Liberty views from the final
database and its extracted parasitics, one session for each corner. Each
view is written from the func constraints without the driving cells and the
case analysis, since the chip's own tree and buffers drive the tile's ports.
With several corners loaded in one session, a view takes the slow corner's
delays at every corner, and the fast view would then hide hold misses at
the chip. In the views of release 1.2's release runs (commit 2f0f362), read
after the runs, the clock-to-output arc of ``bcast_out_state`` at the least
slew and load is 1.503 ns in the slow view, 0.953 ns in the typical one and
0.639 ns in the fast one at 140 MHz, and 1.673, 1.067 and 0.718 ns at
160 MHz.

Spare cells
-----------

Twenty groups of 15 spare cells (*Floorplan*, section Spare cells) stand on
a grid of five columns by four rows over the core, one at the centre of
each 209 x 113 um cell, so that every point of the core lies within 162 um
of a group, wherever placement puts the control logic and the datapath
rows. The spares are created
after the first global placement and the chain's stitching, and are
legalised with the rest.

