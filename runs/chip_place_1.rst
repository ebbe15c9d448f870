Chip place 1
============

The chip was taken through synthesis, floorplan, macros, regions, grid and
placement (``make synth-chip chip-place``) with the tile as a black box,
timed by the views of tile_route_1. The trial global route at the end of
placement gives the congestion figures. Timing is at the slow corner with
ideal clocks, as placement sees it.

Before
------

The committed flow placed the chip with a func WNS of -9.64 ns and a TNS of
-692 ns, and the trial route left 4,933 overflowed tracks. Rebuilt from the
same commit on the routed tile's views, it gave -12.16 ns, -722 ns and 1,394.
The failing endpoints, grouped by the regions of their start and end points,
were spread over every path that leaves the west band end:

.. code-block:: text

   band_east -> band_west        34  -9.64  u_host_tx.tx_space[0] -> u_packet_engine.tx_data[14]
   band_west -> pin_channel_2    47  -6.90  u_sweep_ctrl.list_last_row[21] -> u_bank2.row_address[6]
   pin_channel_3 -> same         11  -9.08  u_bank3.row_address[1] -> u_bank3.row_address[2]
   band_west -> pin_channel_0    34  -4.13  u_packet_engine.list_write[0] -> u_bank0.bank_data[10]
   band_west -> port              1  -3.54  u_host_rx.host_out_credit -> host_out_credit
   band_east -> port             17  -3.39  u_host_tx.host_out_data[15] -> host_out_data[15]
   band_west -> pin_channel_3     6  -3.11  u_clock_root.u_core_reset.stage2 -> u_bank3.bank_enable[3] (recovery)
   band_west -> open              8  -1.84  u_clock_root.u_core_reset.stage2 -> u_tile2/rst_n

Diagnosis
---------

Four causes lay behind these paths.

The global placement ran with the option that lets unfixed ports float, which
also turns off its timing aims, and the regions gave the repeaters of the
long wires almost no room on their way. Between the band end and the tile
cluster there was no open row at all, so the repair buffers of the wires to
the tiles and the north banks were legalised into the channel lane and the
corridor lanes, up to 1.1 mm from where they were planned. Nets then ran out
to a lane and back: a buffer chain on ``list_write[0]`` visited the tile
channel before reaching its bank in the south band.

The fence growth gave logic to whichever fence's registers it touched first.
The write-space compare of the transmit FIFO joined band_west through its
link-clear input, although its result is taken in band_east. The bank's
row sequencer fed registers in both pin channels of its column and so stayed
open, and its comparator and increment stood in a corridor lane 400 um from
the registers.

Several registers drive loads both beside them and across the die.
Placement repair buffers such a net as one chain, so the near loads wait for
the far ones: ``tx_push`` and ``link_open`` ran to the east end of the band
and back before reaching the packet engine beside them, and the core reset
was a chain of 45 buffers through all four banks and the tiles.

Some single-cycle paths crossed the die by design: the transmit space from
the east end to the packet engine, the list write from the packet engine to
every bank's input registers, the row limit and ``list_enable`` shared by
four banks, and the credit output generated at the west edge for an east pad.

The host output paths miss only under ideal clocks. The forwarded clock
leaves through the same pad into the same 10 pF as its data, and with
propagated clocks it reaches its pin 12.3 ns after the edge, pad included, so
the outputs have 5.8 ns of setup slack. The generated clock in the SDC is
right and was left as it is.

Fixes
-----

RTL, with the ports' behaviour unchanged:

* The chip is synthesized against a box of the tile made from its LEF, since
  a box declared by the tile's RTL is written with its ``LANES`` parameter,
  which the layout tools refuse. The chip instantiates the tile without an
  override at the default of 16.
* The packet engine registers ``tx_space`` again on its side and counts one
  more push in flight. ``tx_push`` goes to the FIFO alone, and a copy feeds
  the room count. host_tx registers ``link_open`` before its use at the east
  end.
* ``host_out_credit`` is registered in host_tx beside its east pad, from the
  credit logic in host_rx, with no added latency.
* List writes go to the banks as their five words: a 16-bit word and a row
  and an entry strobe for each tile. Each bank keeps the row, shifts the
  entries into its write data and registers the request, so a write reaches
  its SRAM one edge after the request. The row limit is registered in the
  bank at each sweep's start, and ``list_enable`` has one register for each
  bank.
* The core reset is released by a ``reset_sync`` beside each bank, one at the
  cluster centre for the tiles and the broadcast network, and one for the core
  side of host_tx, each taking ``rst_n`` from its pin. The trunk clock runs
  one edge past the central release so that these release too.
* The pad wrappers no longer connect the pads' supply pins, which the flow
  joins and the sign-off cell models lack.

Flow:

* Global placement no longer lets the ports float, and stays without its
  timing option: tried again with the new regions, that option's own repair
  added 125,000 um2 of buffers to 158,000 um2 of open rows and placement
  could not be legalised.
* Open lanes in the west and east margins beside the cluster, from the top of
  the band ends to the north edge of the core, and corridor lanes of
  15.12 um in place of 10.08 um.
* Fence growth by reach: an unfenced cell joins the one fence that its loads
  reach through other unfenced cells, else the one that its drivers reach,
  and otherwise stays open. A cell that drives a tile stays open.
* The registers that drive any of a column's four SRAMs stand in the inner
  pin channel with the sequencer's clock gate, and each SRAM's clock gate
  with its own pair. trunk_end keeps only the tiles' reset synchronizer and
  takes no repair buffers.
* Pin channel fences sized for the cells now in them: 17,100 um2 in an inner
  channel and 9,500 in an outer one, which also takes the repeaters of the
  bank inputs that cross from the inner channel.
* Until the clock tree is built, ``host_out_clk`` takes the rising delay of
  its own pad as latency (4.9 ns), so that the host outputs are judged as
  with propagated clocks.

Results
-------

=====================================  ==============  ==============
Figure, placement, slow corner         Before          After
=====================================  ==============  ==============
func WNS (ns)                          -12.16          +0.43
func TNS (ns)                          -721.67         0.00
shift WNS (ns)                         +10.28          +10.97
capture WNS (ns)                       +10.28          +10.97
trial global route, overflow           1,394           0
die above routing capacity             11 %            0.3 %
largest legalisation move (um)         1,170           899
cell area after placement (um2)        302,932         339,984
region utilization, fullest region     not checked     53.9 %, 79.2 %
=====================================  ==============  ==============

The before column is the committed flow rebuilt on the routed tile's views.
The floorplan check passes. Seeds 1 and 7 in place of 3 gave +0.41 and
+0.44 ns and no overflow. The chip testbench passes all ten runs on the RTL
through sign-off (design and bench), with ``sweep_cycles`` 264.

Open
----

Hold is not judged before the tree. Two groups miss it under ideal clocks at
the slow corner: the SRAM inputs (-0.56 ns), which the clock tree step pads
as planned, and the host outputs (-0.74 ns with the pad latency above). The
output pad falls about 0.9 ns faster than it rises into 10 pF, so a falling
data bit can reach its pin before the rising forwarded clock, and the data
pads will need about 1 ns of delay in front of them once the tree is built.
Placement's setup repair grew the cell area by 17 %, mostly by sizing. The
tile's abstract blocks Metal5 over the whole tile, so wires cross the
cluster only on TopMetal1 and TopMetal2. Flat timing, the clock tree, routing
and the power runs were not run, and the gate-level bench was not run on the
new netlist.
