Chip route 1
============

The chip was taken from placement to GDS (``make chip-gds``): clock tree,
global and detailed routing, a repair on the extracted layout, extraction,
timing in func, shift and capture at the slow and fast corners, and the GDS
with seal ring and fill. The tile came from tile_route_1, rebuilt on the
platform's LEFs with the same figures.

Technology LEF
--------------

The flows read the kit's technology LEF, whose TopVia rules are named
viaTop1Array and viaTop2Array and whose TopMetal1 pitch is 3.28 um. The
platform's LEF, which sign-off reads, names them viagen56 and viagen67 and
gives TopMetal1 a pitch of 2.28 um, so the early check could not load the
placed DEF:

.. code-block:: text

   [ERROR ODB-0421] ... viaTop1Array

Both levels now read the platform's technology and cell LEFs. The platform's
pad LEF has no site for the corner cells, which the floorplan makes itself.
The tile came out with the same figures, and sign-off's placement, grid,
antenna, slack and routing checks passed on it. The early check of the chip
now runs on the placed DEF, with the chains stitched, and passes.

The LEF's TopMetal1 pitch of 2.28 um is closer than a wire's width and
spacing (1.64 um each), so every other track was useless to the router. The
TopMetal1 tracks are now made at 3.28 um.

Global route
------------

The first global route of the clocked design, with the reserves of the tile
(0.5 on Metal2, 0.4 on Metal3, 0.15 above), left 639 gcell edges over the
reserve. The congestion report put almost all of them in the two tile
channels, which carry the broadcast network, the schedule and state
wires and the clock's end, and where the tiles leave only TopMetal1 and
TopMetal2 above them. Smaller reserves brought it to about 200, still in the
channels. A look at the grid found a TopMetal1 strap in the middle of the
vertical channel and a TopMetal2 strap in the middle of the horizontal one,
each with via stacks down to the rails of the channel's rows. The straps are
now offset along each axis so that the two straps of a pitch stand either
side of each channel, and with no reserve on any layer the global router
ends with no overflow.

Clock
-----

The root gate stands beside the pad and eight sg13g2_buf_16 repeat the
trunk every 400 um to the cluster centre. The trees behind the clock gates
are built first, then the trees above them, which count the time behind
each gate as a sink's insertion. The first routes put the trunk on Metal4
and Metal5; every clock net is now routed on TopMetal1 and TopMetal2.

With the tree built, the ungated branch arrived 1.5 ns before the gated
registers, and delay cells at its root bring it level. Routed, the tiles'
registers came about 0.3 ns before the top's, since the branches to the
banks are slower on the global routes than estimated. Each tile's clock pin
now gets buffers on the global routes until its earliest registers, by the
view, arrive with the mean of the top's registers.

The router's repairs also buffer nets against crosstalk, which sign-off does
not judge. On the global routes they strung over 20 buffers onto the bank's
reset nets, and the recovery check into u_bank0.list_first missed by
1.75 ns. They are switched off (tools/pnr_chip_hooks.tcl).

Test modes
----------

The first layout with a short host tree in the test modes passed its own
timing, but sign-off's clock check holds the registers at the ports to the
mean arrival of all of a clock's registers:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/clk: 2.0249 ns (at most 1.2),
        u_host_rx.valid_in$_DFF_PP0_/CLK at 1.536, mean 3.561; 38 of 40 port registers over

The host tree is now delayed in front of the test multiplexer to the core's
arrival. The tester's inputs then need up to about 3.5 ns of hold delay at
the slow corner in front of the host registers. Chains 0 and 3 start on a
host-domain flop, and their scan inputs were bounded in func by the 7.142 ns
of the crossings, from which the input delay and the pad leave too little at
the slow corner. The func constraints now bound these paths by 20 ns, as
the reset pins are, with the reason written beside the line.

Antennas and electrical limits
------------------------------

The tile's abstract states each input's gate area with ``LAYER Metal4``,
the layer through which the gate reaches the pin inside the tile.
Sign-off's antenna check counts that area on every layer, the router's only
from Metal4 up, so the router found nothing where sign-off found seven nets
over the limit, all list wires arriving on Metal2:

.. code-block:: text

   fail nets: 7 nets break an antenna rule: u_bank0.g_bank[2].captured[31] on Metal2
        at u_tile0/list_data[159] (ratio 542.06, at most 200.00), ...

A diode beside every top gate on the tile's nets cleared the check, but
2,587 diodes crowded the pin channel fences and pushed capture registers
away from their SRAMs. Keeping Metal2 out of the corridors on the global
routes made the read paths longer still. The chip's layout now reads a copy
of the tile's abstract that states the gate areas without a layer, and the
router's own repair finds and bridges these nets. The diodes beside the
tile's inputs and the gates that it drives stay, and a last repair on the
routed layout puts diodes on the long top-metal wires that no bridge
cures; placing such diodes by hand and legalising them broke the routes
around them (46 markers).

The nets behind the test_mode and scan_en pads are held constant by case
analysis in every mode, so repair left them unbuffered: one reached 3.35 ns
of slew against 2.51. Repair now frees both ports while it runs. The output
pads drive the board's 10 pF beyond their own Liberty limits and are listed
under [[timing.macro_pin]].

Placement draws the capture registers of a word's high half along the
channel towards their corridor. An SRAM's read pin then drove up to 77 fF
against its limit of 64 fF, and the read path missed setup by 0.18 ns. A
read pin whose register stands more than 150 um away now gets a buffer in
the channel's fence (908 of them).

Extraction
----------

The router's extraction counts the shapes of the pad's pin as 1.5 pF of
wire on each net from a port to its pad. Sign-off's extraction gives these
nets no wire, so the flow's timing of every input was about 1 ns slower at
the slow corner than sign-off's, and the repair on the extracted layout
padded the wrong paths. The flow now leaves those nets out of its
parasitics.

Results
-------

Figures at the slow corner for setup and the fast corner for hold, func
mode unless named, from the flow's own extraction.

=============================================  ===============  ===============
Figure                                         First layout     Final layout
=============================================  ===============  ===============
placement, func WNS with ideal clocks (ns)     +0.46            +0.22
global route, overflowed gcell edges           639              0
detailed route, markers                        0                0
antenna violations, router / sign-off          0 / 7            7 / 0
func setup WNS / TNS (ns)                      +0.060 / 0       +0.439 / 0
func hold WNS (ns)                             +0.062           +0.047
shift and capture setup WNS (ns)               +10.08           +12.15
shift and capture hold WNS (ns)                +0.062           +0.047
clk insertion, slow (ns)                       4.48 to 5.22     3.42 to 3.94
clk skew counted flat, slow / fast (ns)        0.74 / 0.19      0.52 / 0.24
=============================================  ===============  ===============

The first layout's figures still counted the pads' pins as wire. The clock
figures count the tiles by their views, with no derate. On the final layout
sign-off's slack, electrical, clocks and antenna checks pass, with a worst
setup slack of +0.455 ns and a worst hold slack of +0.045 ns; the router's
stricter reading of the copied abstract still lists 7 antenna nets.
