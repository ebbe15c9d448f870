Tile power window
=================

Sign-off's tile runs had no power window, so the tile's power was the
average of ``u_tile0`` over the whole workload run, most of which is the
host loading lists while the tiles' pipelines are gated. It came to
3.00 mW at 140 MHz and 3.06 mW at 160 MHz, a quarter of a computing tile.
The tile's IR drop, and the tiles' share of the chip's power, IR drop and
grid currents, rested on that figure (*Design review*, finding G4;
*Integration notes*, section Power results). The tile's configuration now
takes the workload's window, as the chip's does (commit 228ea2d).

With the window, both tiles were signed off again in the working build
(``make signoff-tile SIGNOFF_ARGS=--record``, both grades, SIGNOFF PASS),
and the chip's power and IR checks were run again on the unchanged chip
layouts of *160 MHz sign-off 1* (``signoff run ... --only power,ir``). The
project's current density check then read the chip's new segment currents.

============================================  =========  =========
Figure, 160 MHz                               3.06 mW    window
============================================  =========  =========
tile power on the workload                    3.06 mW    15.14 mW
tile IR drop (limit 1.0 %)                    0.11 %     0.39 %
chip power on the workload                    182.6 mW   230.9 mW
chip IR drop (limit 2.0 %)                    1.08 %     1.49 %
chip current density, Metal1 (limit 1.0)      0.913      1.131
============================================  =========  =========

.. code-block:: text

   over 1.1312 VDD Metal1 (351.3750, 604.4650) to Metal1 (351.4300, 605.1900) 0.2941 mA in 0.260 um
   over 1.1300 VDD Metal1 (420.5500, 430.2900) to Metal1 (420.7800, 430.9200) 0.2938 mA in 0.260 um
   over 1.1177 VDD Metal1 (415.1450, 453.6000) to Metal1 (415.2150, 453.1000) 0.2906 mA in 0.260 um
   current density: FAIL, 12 segments over their limit

The twelve segments lie on VDD rails in band_west, between the core's west
edge (x = 350.4 um) and the first VDD strap on TopMetal1 (x = 389.9 um and
429.9 um for the two nets). The cells there draw no more than before. The
rails ran to the core ring and joined it, so they carried part of the
ring's current into the core alongside the straps, and that part grew with
the tiles' current at the cluster. The rails now stop at the core's edge
(``flow/chip/pdn.tcl``), and the ring feeds the core through the TopMetal1
and TopMetal2 straps alone. The pdn stage's warnings are the same eight
rails beside SRAMs as before.

The chip was laid out again at both grades from the pdn stage, and its
power, IR, slack, electrical and clock checks were run on the new layouts
in the working build, with the flat checks on their parasitics:

=============================================  ==========  ==========
Figure                                         140 MHz     160 MHz
=============================================  ==========  ==========
current density, Metal1 (limit 1.0)            0.384       0.461
current density, worst layer (TopMetal1)       0.527       0.595
chip IR drop (limit 2.0 %)                     1.64 %      1.85 %
tile IR drop (limit 1.0 %)                     0.39 %      0.39 %
IR drop over both levels (limit 3 %)           2.03 %      2.25 %
chip setup slack, slow corner                  see below   +0.084 ns
chip hold slack, fast corner                   see below   +0.100 ns
flat clock skew (limit 0.8 ns)                 see below   0.743 ns
=============================================  ==========  ==========

Without the rails' help the drop at the chip rose from 1.49 % to 1.85 % at
160 MHz, 0.15 points inside its limit. The drop over both levels stays
under 3 %. The figures of record for both grades come from the clean runs
of run record *Release 1.1*.

Not checked here: the new layouts' DRC, LVS and every other sign-off check
ran only in those clean runs.
