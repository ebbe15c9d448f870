Tile route 1
============

The tile was taken from placement to GDS, LEF and Liberty views at LANES = 16,
with the clock tree, routing and finishing steps that follow placement
(``make tile-finish tile-abstract tile-views``). The flow ran at commit
16aea3b with those steps not yet committed. The router's own log lines for
this run are kept in tools/logs/tile_route_1.rst.

Clock tree
----------

The first tree was built with leaf clusters of at most 8 registers and
60 um. Most clusters were cut by the diameter long before they reached 8
registers, because the flops behind one clock gate are spread along the
tile, so the tree took 708 buffers. A diameter of 100 um gave 454 buffers and
a skew of 0.25 ns by the timer (derates included) in place of 0.32 ns. A
diameter of 200 um saved another 90 buffers and gave back 20 ps of skew, and a
skew limit of 0.15 ns in place of 0.25 ns added 0.14 ns of insertion for no
gain, so 100 um and 0.25 ns were kept. These trials ran on the netlist from
before the clock gate change of commit 7a7899d. On the final netlist the tree
has 462 buffers.

The clock gates stand near the clock pin and reach their clock about 0.8 ns
before the last register. Their enable paths are timed with that and meet.

Routing layers
--------------

The first global route, with signals on Metal2 to Metal4 and 15 % of every
layer held in reserve, ended with 38 gcell edges over the reserve and 46 % of
the die rated above what the detailed router fills with ease. Every
overflowed edge was horizontal, on Metal3.

=======  ==========  ========
Layer    Direction   Usage
=======  ==========  ========
Metal2   vertical    30 %
Metal3   horizontal  68 %
Metal4   vertical    31 %
=======  ==========  ========

A map of the route guides by gcell showed Metal3 above its capacity over a
band from about x = 150 to 750 um across the whole height, where the
crossbar's multiplexer cells sit between the state buffer flops at both ends
and along the top edge and the row registers in the bottom corners. The
nets through the overflowed gcells were the select buffers of the gather
lanes, row register outputs and state bits. The cause is the shape of the tile together with its
layers. It is 2.3 times as wide as it is tall, the gather crossbar's wires
run along its length, and Metal3 was the only horizontal signal layer, while
two layers carried the vertical wire at less than half the load.

Metal1 was then opened to the router as a second horizontal layer. Over the
cells it is mostly taken by their own pins, but over the filler cells only the
rails remain, and it adds about 14 % to the horizontal tracks. The same
database then routed with 2 edges over the reserve and none of the die rated
above the router's fill mark, and the estimated setup slack on the global
routes, before any repair, rose from -0.11 to +0.74 ns.

Opening Metal1 to the placer's routing model as well made things worse
(66 edges, and 148 after repair). The placer counted Metal1 as free over the
cells, saw less crowding, and no longer spread the crossbar. The placer
therefore plans on Metal2 to Metal4 and the router uses Metal1 to Metal4.

=====================================  ===========  ==========  ===========
Figure                                 A: Metal2    B: Metal1   C: Metal1
                                       to Metal4    for the     for placer
                                                    router      and router
=====================================  ===========  ==========  ===========
edges over reserve, global route       38           2           66
edges over reserve, after repair       39           1           148
setup slack on global routes (ns)      -0.11        +0.74       -0.14
markers after detailed route           0            0           0
detailed route time (s)                4.5          5.2         19.6
setup slack, slow, extracted (ns)      0.914        1.019       0.778
hold slack, fast, extracted (ns)       0.099        0.095       0.091
cell area without fill (um2)           257,264      256,308     256,850
=====================================  ===========  ==========  ===========

Every variant routed clean, but only B keeps the global route within its
reserve, and it has the most slack. B was kept.

Sign-off
--------

The layout checks (slack, electrical, clocks, placement, routing, antenna and
grid) passed in 83 s. Every whole run passed DRC and LVS.

===================================  ==========
Figure                               Value
===================================  ==========
setup slack, worst mode and corner   1.016 ns
hold slack, worst mode and corner    0.114 ns
clock latency, slow (mean arrival)   1.168 ns
clock latency, typical               0.743 ns
clock latency, fast                  0.497 ns
clock skew                           0.160 ns
port skew                            0.090 ns
clock slew                           58 ps
placed cells                         16,792
cell area                            256,308 um2
utilization                          54.0 %
wire length                          1.14 m
router markers                       0
===================================  ==========

The first whole run ended ``SIGNOFF FAIL sca_tile (not signed off): 21
passed; failed: bench, coverage, mutants, gatesim, power, ir, record``. Six of
the failures had one cause::

   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING:
           rtl/chip/pad_io_supply.sv:7:5: Cannot find file containing module:
           'sg13g2_IOPadIOVss'

The tile is tested inside the chip's testbench, whose files include the pad
and SRAM wrappers, and the tile's configuration named no model for the pad
cells or the SRAM. The SRAM's macro entry and the pad library at each corner
were added to signoff/sca_tile.toml, and the second whole run (6 minutes)
ended ``SIGNOFF FAIL sca_tile (not signed off): 26 passed; failed: gatesim,
record``. Neither came from the layout.

* gatesim failed in 20 of its 80 runs, all from the first random start
  (seed1), with the tile's synthesized and final netlists alike::

     [4000] %Error: sweep_ctrl.sv:337: Assertion failed in
     sca_chip_tb.dut.u_sweep_ctrl.g_model[1].a_spin_latency

  The assertion fired at 4 ns, at the first clock edge, where it sampled the
  sweep controller's registers at their random start values. Commit 5ca6778
  made it judge only edges after the reset.
* record asked for a row of this tile in runs/signoff.csv.

At commit 5ca6778, with the same layout, the third whole run failed on the
record alone, and a fourth run with ``--record`` wrote the row and ended
``SIGNOFF PASS sca_tile: 27 passed``. Its power comes from the chip's
testbench as it stands at that commit.

===================  ==========
Figure               Value
===================  ==========
power                2.89 mW
clock power          1.03 mW
static drop          0.082 %
DRC markers          0
bench sweep cycles   264
===================  ==========

DRC ran without the density rules. Metal1 now carries 59 mm of signal wire,
so its density limit should be checked once fill is added at the chip.

The tile's insertion of 1.17 ns at the slow corner (1.18 to 1.27 ns at the
registers by the tree's own count) is inside the 1.8 ns that the chip's clock
budget keeps for the tile tree.
