Metal-only change 1
===================

Release 1.2 adds spare cells to both levels, so that a change of function
can be made in the metal and via layers alone (*Floorplan*, section Spare
cells). This record covers one such change on each level of the 140 MHz
grade, each judged by a sign-off configuration of its own.

Method
------

``make eco-demo-metal-tile`` and ``make eco-demo-metal-chip`` take the
level's signed-off final layout and:

1. apply the patch ``tests/cases/eco_metal_LEVEL.patch`` to a copy of the
   RTL under ``build/eco_metal/LEVEL/rtl`` and synthesise it, which gives
   the reference netlist of the change;
2. run the layout script ``tests/cases/eco_metal_LEVEL.tcl`` on a copy of
   the routed database: it takes the free spares nearest to the nets of
   the change, joins their pins to those nets in place of their tie nets,
   destroys the wires of every net whose pins changed, routes the design
   again incrementally and writes the DEF, the netlist and the spare list,
   which fails unless exactly the spares that the change took are in use;
3. stream the GDS with the flow's own steps, and compare the layers below
   Metal1 of the new GDS with the signed-off GDS by an XOR
   (``scripts/base_layers.py``), which must find every such layer equal;
4. run sign-off with ``signoff/sca_LEVEL_metal.toml``, whose ``[frozen]``
   table keeps ``base_layers``, the clock tree, the ports, the pins, their
   order and the outline of the signed-off layout, and whose synthesis
   result is the patched netlist, so that equivalence runs against the
   patched RTL.

``make eco-metal-base-bad`` shifts one logic cell of a copy of the tile's
GDS by one site and shows the XOR failing on it.

Tile
----

The patch stops a swap of the current state buffer on an edge that also
writes the next buffer: the clock gate of each slice of ``u_state`` takes
``swap & ~|write_valid`` in place of ``swap``. The script built the new
enable from three spare gates of group ``t18`` (a NOR2, a NAND2 and a
NOR3, about 730 um from the tile's west edge and 395 um up) and routed ten
nets: the three new nets, the two tie nets that the gates left, ``swap``
and the four ``write_valid`` bits.

.. code-block:: text

   metal: spare_t18_nor2_2 (sg13g2_nor2_1) at 733.92 398.79 um
   metal: spare_t18_nand2_2 (sg13g2_nand2_1) at 728.64 395.01 um
   metal: spare_t18_nor3_1 (sg13g2_nor3_1) at 739.92 391.23 um
   spares: 297 cells free and 3 in use in 20 groups, 100 ties
   metal: changed, 3 spares, 10 nets routed, 0 route markers, 0 antenna nets, 0 cells changed
   base layers: 7 layers equal between build/sca_tile/final/sca_tile.gds and build/eco_metal/tile/final/sca_tile.gds

The router moved wires of other nets beside the routed ones as well: the
wire length changed on each of Metal1 to Metal4, the tile's routing layers
(1,231,021 um before and 1,232,860 um after, with 219 more vias), so the
change reaches the masks of Metal1 to Metal4 and their vias, and no mask
below them. Sign-off's frozen check found no change in the base layers,
the clock tree, the ports, the pins, their order or the outline, and the
cell area and count stayed as they were (268,455 um2, 18,061 cells).

.. code-block:: text

   SIGNOFF PASS sca_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record

This is the run of ``make eco-demo-metal-tile SIGNOFF_ARGS=--record`` in
the 140 MHz clone of run record *Release 1.2* (commit 840c976, the tile
built as at release 1.2). A first run of the same demonstration on the
tile of commit 1a605ac, which equals it, passed 28 checks with the lock
check not applicable, since that clone had no locked limits beside it to compare with.

Chip
----

The patch makes a one written to the running bit of the control register
stop a run, as a stop packet does: ``run_stop`` of ``u_packet_engine``
takes ``(header_take && opcode == 6) || (register_write && address == 0 &&
rx_data[0])``. The script found in the routed netlist the nets of the
stop packet's term (``_07063_``) and of the write to the control register
(``_07080_``), built the new term from an AOI21 and an inverter of group
``bw1`` in band_west, and routed seven nets: the two new ones, the
two tie nets that the gates left, the two existing terms and
``u_host_rx.rx_data[0]``.

.. code-block:: text

   metal: stop register u_packet_engine.run_stop$_DFF_PN0_, packet stop _07063_, status write _07080_
   metal: spare_bw1_a21oi_2 (sg13g2_a21oi_1) at 473.52 761.67 um
   metal: spare_bw1_inv_2 (sg13g2_inv_1) at 451.44 761.67 um
   spares: 313 cells free and 2 in use in 21 groups, 105 ties
   metal: changed, 2 spares, 7 nets routed, 0 route markers, 0 antenna nets, 0 cells changed
   base layers: 17 layers equal between build/sca_chip/final/sca_chip.gds and build/eco_metal/chip/final/sca_chip.gds

The chip's GDS was made again by the flow's own merge, seal ring and fill
steps on the changed DEF.

.. code-block:: text

   SIGNOFF PASS sca_chip_metal: 31 passed; not applicable: rebuilt, faults, record

Both changes used gates alone; no spare register was taken, so joining a
spare register to a clock leaf, a reset and a scan chain is described in
*Floorplan*, section Spare cells, and not shown by a run.

On the release layout
---------------------

Release 1.2's final layouts (commit 2f0f362) keep the routing of commit
840c976 and differ from it in the chip's Metal2 fill alone (commit
60a290f). Both changes ran again in the 140 MHz release clone of run
record *Release 1.2* (section Release runs), after its release run, with
``make eco-demo-metal-tile SIGNOFF_ARGS=--record`` and ``make
eco-demo-metal-chip SIGNOFF_ARGS=--record``. They took the same spares,
routed the same nets and passed with the same figures:

.. code-block:: text

   metal: changed, 3 spares, 10 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 4 s
   base layers: 7 layers equal between build/sca_tile/final/sca_tile.gds and build/eco_metal/tile/final/sca_tile.gds
   SIGNOFF PASS sca_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   metal: changed, 2 spares, 7 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 13 s
   base layers: 17 layers equal between build/sca_chip/final/sca_chip.gds and build/eco_metal/chip/final/sca_chip.gds
   SIGNOFF PASS sca_chip_metal: 31 passed; not applicable: rebuilt, faults, record

160 MHz
-------

The 160 MHz grade's changes ran in the 160 MHz release clone of run record
*Release 1.2*, on its release layout (commit 2f0f362), with ``make
eco-demo-metal-tile GRADE=160 SIGNOFF_ARGS=--record`` and ``make
eco-demo-metal-chip GRADE=160 SIGNOFF_ARGS=--record``. The tile's change
passed at once:

.. code-block:: text

   metal: spare_t18_nor2_2 (sg13g2_nor2_1) at 681.60 447.93 um
   metal: spare_t18_nand2_2 (sg13g2_nand2_1) at 676.80 447.93 um
   metal: spare_t18_nor3_1 (sg13g2_nor3_1) at 676.56 451.71 um
   metal: changed, 3 spares, 10 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 3 s
   base layers: 7 layers equal between build/sca_tile_160/final/sca_tile.gds and build/eco_metal_160/tile/final/sca_tile.gds
   SIGNOFF PASS sca_tile_metal_160: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The chip's layout script stopped before any edit:

.. code-block:: text

   Error: eco_metal_chip.tcl, 131 metal: done_clear's and2 does not take rx_data[4] on exactly one input

At 160 MHz repair had put two ``sg13g2_inv_1`` between ``u_host_rx.rx_data[4]``
and the and2 in front of ``u_packet_engine.done_clear``, and the script
followed buffers alone back to the register. From commit 43f3663 it also
follows a pair of inverters. In the same clone, with the script of that
commit, the change passed:

.. code-block:: text

   metal: stop register u_packet_engine.run_stop$_DFF_PN0_, packet stop _07107_, status write _07123_
   metal: spare_bw1_a21oi_1 (sg13g2_a21oi_1) at 475.44 757.89 um
   metal: spare_bw1_inv_2 (sg13g2_inv_1) at 456.24 761.67 um
   metal: changed, 2 spares, 7 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 19 s
   base layers: 17 layers equal between build/sca_chip_160/final/sca_chip.gds and build/eco_metal_160/chip/final/sca_chip.gds
   SIGNOFF PASS sca_chip_metal_160: 31 passed; not applicable: rebuilt, faults, record

On main's 160 MHz chip (commit 7f26bb7, run record *Release 1.2*, section
Main since the release) the chip's change ran again in the record run's
clone and took the same spares (``spare_bw1_a21oi_1`` and
``spare_bw1_inv_2``), routed the same seven nets and passed:

.. code-block:: text

   metal: changed, 2 spares, 7 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 14 s
   SIGNOFF PASS sca_chip_metal_160: 31 passed; not applicable: rebuilt, faults, record

The 140 MHz chip's change was not run again with the script of commit
43f3663. Its layout is unchanged, and the script's new branch only walks
further back from an input that an inverter drives; since the old script
found ``rx_data[4]`` on exactly one input there, the new one finds the same
nets, by reading the script and not by a run.
