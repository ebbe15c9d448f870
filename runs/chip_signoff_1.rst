Chip sign-off 1
===============

The layout of chip_route_1 went through the whole sign-off (commit 55f9905
and the flow changes after it), which took 32 minutes. Twenty-six checks
passed, among them LVS, slack (+0.455 ns setup, +0.045 ns hold), clocks,
electrical, antenna, IR drop and power. Five failed: equiv, rtl, crossings,
drc and record. The runs that followed took the failing checks alone
(``--only``) on each rebuilt layout.

Scan inputs of the tiles
------------------------

Equivalence with the synthesized netlist and with the RTL proved every
register and output, but not the tiles' scan inputs:

.. code-block:: text

   macros: 4 of 5944 macro inputs differ from the synthesised netlist:
           u_tile3/scan_in, u_tile2/scan_in, u_tile1/scan_in, u_tile0/scan_in

The synthesized netlist ties them low, and the layout stitches the chains
through them. The [[inserted]] entry of the scan ports now also holds the
scan inputs of the chip and the tiles at 0 with scan_en, under which no flop
takes its scan input. Both checks pass with it, the 65 undecided registers
of the sweep controller included.

Crossings and the reset synchronizers
-------------------------------------

The configuration had no [[crossing]] entry, and the check listed 1453
crossings in func and 920 in capture. With entries for the resets, the Gray
pointers, the link flag and the FIFO words, one item still failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_bank0.bank_enable[0]: stage 1 of 2
        (u_bank0.bank_enable[0]) must feed one flip-flop of its own clock and
        nothing else, and feeds u_bank0.g_bank[0].u_gate.u_cell.GATE, ...
        and 745 more

Synthesis had merged the test-mode multiplexer of three ``reset_sync``
copies with the clock-gate enables that read the reset (``|| !rst_n``), so
the reset pins of the banks' registers were driven by shared gates that
took ``rst_n``, ``test_mode`` and enable terms together. Case analysis on
``test_mode`` did not cut the pin there, and such a tree can also glitch.
The multiplexer is now an sg13g2_mux2_1 instance in ``reset_sync`` (commit
b24ea4a, the last RTL change before the freeze). The capture mode, where the
bypass is on by design, has an entry of its own. Crossings then passes, 9
of 9 items.

Layout rules
------------

The first run's deck reported 1009 markers:

.. code-block:: text

   rule/AFil.c     8    rule/M2Fil.h   13    rule/TM2.bR                  41
   rule/AFil.c1    6    rule/M3Fil.h    4    rule/metal1_filler_Offgrid  892
   rule/GFil.d    26    rule/M4Fil.h   14
                        rule/M5Fil.h    5

The Activ and GatPoly fill stood too close to the seal ring's corners, and
now keeps 50 um from the die's edges. TopMetal2 lines that run over 50 um
beside a strap wider than 2.5 um must keep 5 um from it (TM2.bR), which the
technology LEF does not state; the route step puts 3 um obstruction strips
along the straps and the ring, and the clock trunk's rule keeps 5 um. The
own gap fill had been placed off the 5 nm grid.

The next deck run (LVS passed, 26 items) left density alone:

.. code-block:: text

   fail rule/M1Fil.h: 9 of 'Min. Metal1 and Metal1:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 16 of ... 25.00
   fail rule/M3Fil.h: 1 of ... 25.00
   note: not counted: 1067 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

Metal2 stood at 33.9 % over the die. The own fill had placed nothing on
Metal1 and Metal2: a call of the fill that found no place returned no
remaining gaps, so every later call had nothing to fill. Each gap now gets
its own fitted raster, moved to the grid, with squares of 2 and 1 um and
then bars of 0.3 x 1.6 and 0.2 x 1.2 um along the routing direction, which
fit between the tiles' wires. On the rebuilt GDS, the least density in any
800 um window over the tiles is 40.3 % on Metal1, 30.5 % on Metal2 and
30.9 % on Metal3, by a count of the drawn and fill shapes in windows at a
step of 400 um (not the kit's deck, which follows in the next run).

Antenna on a tile input
-----------------------

On the layout with the new reset synchronizers, the antenna check failed
on one net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: u_bank1.list_first on TopMetal1
        at u_tile1/list_first (ratio 1855.65, at most 200.00)

The wire left its driver above tile 1, climbed to TopMetal2 over the tile
and came down to the pin on the tile's far edge, so the pin's part on
TopMetal1 was joined to neither the driver nor its diode while TopMetal1
was etched. Signals are now routed on Metal2 to TopMetal1, and the check
passes. The router's own check, which reads a copy of the tile's abstract
that counts the tile's gate area on every layer, still lists 10 nets at
tile inputs; sign-off reads the abstract as written and passes them. The
flow's slow-corner setup slack fell from +0.49 to +0.24 ns with the change.

What these runs did not cover
-----------------------------

The record check wants the chip's figures in runs/signoff.csv, which only
a whole run with ``--record`` writes. The levels check fails until the
tile's sign-off is run again, because the tile's report names the RTL
files and ``reset_sync`` changed. Both follow in *Chip sign-off 2*.
