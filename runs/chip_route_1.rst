Chip route 1
============

The chip was taken from placement through the clock tree, routing, repair on
extracted parasitics and the GDS merge (``make chip-finish``), with the tile
of the whole tile sign-off run of commit 10f3d8d as a hardened block. Timing
comes from the flow's own extraction with the kit's rules, scaled as sign-off
scales them (capacitance times 1.12 at the slow corner and 0.88 at the fast
one). The chip's whole sign-off run was not made in this round.

Clock tree
----------

The root gate ``run`` stands in the west band end beside the clk pad. A trunk
of eight sg13g2_buf_16 repeaters, about 400 um apart, runs east to the west
margin lane, north to the tile channel and east to the cluster centre, with a
rule of twice the width and spacing on every segment. The trees behind each
clock gate were built first, so that the trees above count the time behind
each gate as insertion, with the tiles' insertion taken from their views. The
ungated branch (packet engine, sweep control, the core sides of the host
FIFOs) starts behind two delay cells, to meet the gated arrival.

.. code-block:: text

   top registers and SRAM clock pins, slow corner   gated 3.40 to 3.70 ns, ungated 3.37 to 3.54 ns
   tile flops, slow corner                          about 3.6 ns (2.45 ns at the tile pin + 1.17 ns inside)
   clk from the pad, every sink, tiles by views     slow 4.48 to 5.22 ns (skew 0.74), fast 1.75 to 1.94 ns

Hold repair added 708 buffers, on the SRAM inputs and the test-mode inputs,
so the SRAMs' input hold is met without a falling-edge launch.

Global route
------------

The first global route overflowed on 195 edges. The TopMetal1 and TopMetal2
straps sat in the middle of both tile channels, with via stacks down to the
rails, so they took the channels' tracks. Offsetting each strap pair to
straddle the channels took the overflow to 84 edges. TopMetal1 tracks were
also set at 3.28 um, since the LEF's pitch of 2.28 um is below the layer's
width plus spacing. With no capacity held back on any layer (the channels have
none to spare) and every clock net on TopMetal1 and TopMetal2, the global
route had no overflow.

Repair on extracted parasitics
------------------------------

The first extraction showed the scan and host inputs failing by 0.2 to 1.6 ns
in func. Each port's net carries the bond pad's wire, about 1.6 pF, which no
estimate before extraction sees, and the board's driver takes about 1 ns more
into it at the slow corner. The flow now repairs once more on the extracted
parasitics and routes again. The router's repairs against crosstalk, which no
limit asks for, had strung tens of buffers onto the reset and SRAM input nets
at each repair and cost 1.75 ns, so they are turned off for the chip.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup, slow (ns)
     - func hold, fast (ns)
     - test-mode hold, fast (ns)
     - Overflow
   * - clock tree, placement parasitics
     - +0.109
     - +0.100
     - +0.029
     - not routed
   * - global route, after repair
     - +0.132
     - +0.100
     - +0.033
     - 0
   * - finish, extracted
     - +0.060
     - +0.062
     - +0.062
     - 0

The detailed route ended with no markers and no antenna violations, with
1,536 diodes beside the tiles' inputs and the gates the tiles drive and 26
more from antenna repair.

Not checked in this round
-------------------------

The chip's whole sign-off run (DRC and LVS of the merged GDS, density, IR
drop, crossings, equivalence and the sign-off timing), and the project's flat
timing, clock insertion and current density checks on the chip, which read
that run's parasitics. The output pads' board load of 10 pF exceeds the pads'
own Liberty limits (2.1 and 2.6 pF, 1.2 ns), which the sign-off configuration
must list as macro pins.
