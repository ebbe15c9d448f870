Integration notes
=================

Melaka-SCA is delivered as a full chip, ``sca_chip``, in IHP SG13G2: a
512-spin annealing co-processor that a host controller drives over a 16-bit
source-synchronous link. The die carries the pad ring and seal ring, four
hardened update tiles (``sca_tile``) and sixteen list SRAMs. The package and
pinout of the previous part carry over. What is seen at the pins is given in
*Interface*, and pad positions and the die outline in *Floorplan*.

Deliverables
------------

===============  ====================================================================
Item             Contents
===============  ====================================================================
GDS              the chip with pad ring, seal ring and metal fill, with the tiles and
                 SRAMs merged in
netlist          the Verilog netlist of ``sca_chip`` and of ``sca_tile`` after the
                 last ECO, with scan chains stitched
views            LEF, Liberty (slow, typical and fast) and extracted parasitics (SPEF)
                 of both levels
constraints      one SDC for each mode: func, shift and capture for the chip, func
                 and shift for the tile
pad list         the table below
power results    idle and half-load power as shares of full load, and the share of
                 flops behind clock gates, at the typical corner from the testbench
                 runs idle, half_load and workload on the final netlist
===============  ====================================================================

These notes give no measured figure. The results of sign-off and of the power
runs are recorded with the runs that made them.

Pads
----

The chip has 51 signal pads: 13 on the south edge, 19 on the west and 19 on
the east. The north edge holds supply pads only. Buses take one pad a bit.

=======================  =======================  ===================  ===========================
Pad                      Side                     Cell                 Signal
=======================  =======================  ===================  ===========================
``clk``                  south, southwest corner  sg13g2_IOPadIn       core clock
``rst_n``                south                    sg13g2_IOPadIn       core reset, active low
``host_rst_n``           south                    sg13g2_IOPadIn       host link reset, active low
``test_mode``            south                    sg13g2_IOPadIn       test mode
``scan_en``              south                    sg13g2_IOPadIn       scan shift enable
``scan_in[3:0]``         south                    sg13g2_IOPadIn       scan chain inputs
``scan_out[3:0]``        south                    sg13g2_IOPadOut16mA  scan chain outputs
``host_in_clk``          west                     sg13g2_IOPadIn       host clock
``host_in_data[15:0]``   west                     sg13g2_IOPadIn       word from the host
``host_in_valid``        west                     sg13g2_IOPadIn       input word valid
``host_in_credit``       west                     sg13g2_IOPadIn       credit for an output word
``host_out_clk``         east                     sg13g2_IOPadOut16mA  forwarded host clock
``host_out_data[15:0]``  east                     sg13g2_IOPadOut16mA  word to the host
``host_out_valid``       east                     sg13g2_IOPadOut16mA  output word valid
``host_out_credit``      east                     sg13g2_IOPadOut16mA  credit for an input word
VDD                      every side               sg13g2_IOPadVdd      core supply
VSS                      every side               sg13g2_IOPadVss      core ground
IOVDD                    every side               sg13g2_IOPadIOVdd    pad supply
IOVSS                    every side               sg13g2_IOPadIOVss    pad ground
=======================  =======================  ===================  ===========================

The corners are sg13g2_Corner cells, and sg13g2_Filler cells close the ring.
The number and position of the supply pads on each side are given in
*Floorplan*. Every output uses the same 16 mA cell, so that the forwarded clock
and its data see the same pad delay.

Board requirements
------------------

The core supply is 1.2 V nominal, and timing is closed down to 1.08 V at
125 C. The pad supply is 3.3 V nominal.

``clk`` runs at 140 MHz in operation and at 25 MHz in scan shift and capture.
``host_in_clk`` runs at 100 MHz and needs no relation to ``clk``. Each output
pad drives a board load of at most 10 pF.

Each reset pin must be held low for at least 100 ns. Either pin may be asserted
at any time. Both clocks must run while a reset is released, because each
domain leaves reset on edges of its own clock and the link opens only after
both have. At power-up ``rst_n`` is held low until the supplies and both
clocks are stable.

In operation ``test_mode`` and ``scan_en`` are tied low, and ``scan_in`` is
best tied low as well.

Rebuilding
----------

``make signoff`` rebuilds every level from a clean checkout, from the RTL to the
GDS, and runs sign-off and the project's own checks. The tools and the PDK it
needs are listed in the project's README.
