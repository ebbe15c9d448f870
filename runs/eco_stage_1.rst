ECO stage 1
===========

The ECO stage stands between routing and the finish at both levels
(``make tile-eco``, ``make chip-eco``). It reads the routed database,
extracts it with the rules of the finish stage and times every mode at the
slow and the fast corner (func and shift at the tile, func, shift and
capture at the chip). It counts failing setup and hold endpoints, pins over
their slew, capacitance and fanout limits and nets over the antenna rules.
A clean layout is copied to the stage's output unchanged. Otherwise the
stage repairs the kinds that fail, with only the new and resized cells
legalised and only the nets whose pins changed routed again, extracts once
more and stops with an error if anything is left. At the chip the output
pads' own pins are not counted against their limits, because they drive the
board's load and sign-off's configuration lists them.

The runs below were made at commit 3f1d4f3 with ``make eco-demo-tile`` and
``make eco-demo-chip``, on copies of the routed databases under
``build/eco_demo``, with 6 and 4 threads.

Clean layouts
-------------

In the flow's own run at 3f1d4f3 the stage found nothing to repair at
either level and wrote its input unchanged. During development the output
was compared with the input byte for byte, and its DEF with the route
stage's own.

.. code-block:: text

   eco: nothing to repair, setup wns 0.829 ns on 0 endpoints, hold wns 0.105 ns on 0, slew 0,
     capacitance 0, fanout 0, antennas 0, in 6 s
   eco: nothing to repair, setup wns 0.556 ns on 0 endpoints, hold wns 0.093 ns on 0, slew 0,
     capacitance 0, fanout 0, antennas 0, in 6 s

Planted violations
------------------

The planting scripts (``tests/cases/eco_plant_tile.tcl`` and
``eco_plant_chip.tcl``) change a copy of the routed database and route the
nets they touched, so that the stage starts from a routed layout with real
violations.

.. code-block:: text

   plant: clkbuf_leaf_7__00010_ (sg13g2_buf_4) becomes sg13g2_dlygate4sd3_1, ahead of
     u_gather.gather_weight[85]$_DFF_P_/SCD
   plant: eight sg13g2_inv_16 on _02194_, driven by _15170_ (sg13g2_and2_1), on the path to
     u_decide.field_noise[11]$_DFF_P_/D
   plant: 1 delay cells taken out ahead of u_bank1.g_bank[0].u_sram.u_macro/A_DIN[9]
   plant: eight sg13g2_inv_16 on net4538, driven by max_cap4537 (sg13g2_buf_1), on the path to
     u_bank1.g_bank[1].captured[40]$_DFF_P_/D

Endpoints and pins are counted once, however many scenes they fail in.
Setup is the slow corner's and hold the lower of the two corners.

=====================================  ============  ============  ============  ============
Figure                                 Tile planted  Tile ECO      Chip planted  Chip ECO
=====================================  ============  ============  ============  ============
setup WNS, func slow (ns)              -1.463        +0.833        -1.655        +0.528
setup endpoints failing                6             0             1             0
hold WNS (ns)                          -0.244        +0.107        -0.004        +0.100
hold endpoints failing                 8             0             1             0
pins over slew / cap / fanout          11 / 1 / 1    0 / 0 / 0     0 / 1 / 1     0 / 0 / 0
antenna nets                           0             0             0             0
route markers after the stage                        0                           0
cells added / resized                                65 / 0                      22 / 3
nets rerouted                                        74                          49
run time of the stage (s)                            12                          14
=====================================  ============  ============  ============  ============

Every cell that the repair left unchanged kept its place. The tile's finish
script, run on a repaired copy during development, read the same slacks as
the stage.

Failing cases
-------------

The demo target failed as it must on two bad inputs during development.
With a planting script that writes the database back unchanged, it stopped
with ``the planted copy had nothing to repair``. With the tile's plant and
``dont_touch`` on the overloaded net and its cells, the stage could not
repair the limits, exited with status 1 and deleted its outputs. A copy
with the wire of one net taken out stopped the stage at its first
extraction, which refuses an open net, so a patch must route the nets it
changes before the stage runs.

Not checked
-----------

Sign-off was not run on the repaired copies. The planted inverters have no
load, which sign-off's structure check would reject, so the copies serve
the demonstration only.
