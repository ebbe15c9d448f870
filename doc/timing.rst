Timing
======

Both levels are timed at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with 5 % derates early and late on cells
and nets, 210 ps of setup uncertainty and 50 ps of hold uncertainty on every
clock. The core clock ``clk`` has a period of 7.142 ns in functional use and
40 ns in scan shift and capture. The clocks and modes themselves are given in
*Specification*, section Clocks and modes.

Constraint files
----------------

Each mode has one SDC file, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Chip
     - Tile
     - Held by case analysis
   * - func
     - constraints/sca_chip_func.sdc
     - constraints/sca_tile_func.sdc
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - constraints/sca_chip_shift.sdc
     - constraints/sca_tile_shift.sdc
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - constraints/sca_chip_capture.sdc
     - none
     - ``test_mode`` 1, ``scan_en`` 0

The tile has the same clock network in every mode, and ``scan_en`` is its only
test input, so its shift file also covers capture at the tile's ports. The
tile files count port budgets from the mean clock arrival at the tile's
registers (``at_mean_arrival``), so a budget holds whatever insertion delay
the chip gives the tile. The chip's port budgets count from the clock at its
pins.

Tile port budgets
-----------------

Every tile port is registered on both sides (*Interface*, section Tile ports),
so each port path is one register-to-register path of one cycle that the
boundary splits in two. The tile keeps a fixed share for its side and the
chip gets the rest. With 7.142 ns less 0.21 ns of uncertainty, an input or
output delay of 5.0 ns leaves the tile 1.93 ns, enough for the clock-to-output
time of a scan flop at the slow corner (0.6 ns at a typical load), a wire
of up to about 300 um to the pin, and the flop's setup time (up to 0.5 ns
with a slow input). The minimum input delay of 0.1 ns is the fastest
clock-to-output time of a launching flop at the fast corner (0.12 ns) with no
wire, so the tile fixes its own input hold without help from the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ns)
     - Min (ns)
     - Chip path that the budget leaves room for
   * - ``list_valid``, ``list_first``, ``list_data``
     - in
     - 5.0
     - 0.1
     - capture register beside the SRAM, up to 1.5 mm of repeated wire
       through the column-end corridors, and skew to the tile
   * - ``bcast_in_*``
     - in
     - 5.0
     - 0.1
     - another tile's output register (its 1.93 ns), 3.07 ns of wire and
       buffers in the cluster channels, and skew between the tiles
   * - ``bcast_out_*``
     - out
     - 5.0
     - 0.0
     - the same path seen from the sending tile
   * - ``sched_*``, ``tile_id``, ``state_read_index``
     - in
     - 5.0
     - 0.1
     - sweep control and packet engine registers at the west end of the
       south band, about 2 mm of repeated wire to the farthest tile
   * - ``state_read_data``
     - out
     - 5.0
     - 0.0
     - the same 2 mm back to the packet engine
   * - ``rst_n``
     - in
     - 3.0
     - 0.1
     - the core reset synchronizer next to the clock root and the same
       2 mm; the tile keeps 3.93 ns for its reset tree and recovery
   * - ``scan_in``
     - in
     - 5.0
     - 0.1
     - the chain's neighbour in the top
   * - ``scan_out``
     - out
     - 5.0
     - 0.0
     - the chain's neighbour in the top
   * - ``scan_en``
     - in
     - none
     - none
     - held by case analysis, at 0 in func and 1 in shift

A tile input is driven by an sg13g2_buf_4 of the chip, and ``clk`` by an
sg13g2_buf_8 at the end of the chip's tree. Every tile output carries 20 fF,
a buffer input and about 100 um of wire.

The chip's share of each path is largest on the list rows. There the chip has
5.0 ns for about 0.6 ns of clock-to-output, 1.5 mm of wire repeated on Metal3
and Metal4 (about 1.5 ns at the slow corner with derate) and the skew between
the capture register and the tile's mean arrival, which the tree keeps under
0.8 ns.

Chip port budgets
-----------------

The host port budgets are the specification's, counted from the host clock at
the pins. Inputs are captured by ``host_in_clk`` with 4.5 ns of maximum and
0.0 ns of minimum input delay. Outputs are timed against ``host_out_clk``, a
generated clock on the output port ``host_out_clk`` forwarded from
``host_in_clk``, with 5.0 ns of maximum and 0.0 ns of minimum output delay,
and every output carries a 10 pF board load. In shift and capture the test
multiplexer puts ``clk`` on the host domain, and ``host_out_clk`` is then
generated from ``clk``.

The tester drives ``scan_in`` and, in the test modes, the host inputs 2.0 ns
at most after the rising edge of ``clk`` at the pin, and strobes
``scan_out`` 1.0 ns before the next one. Every input is modelled with an
sg13g2_buf_8 as its driver.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency 7.142`` and
       ``set_false_path -hold`` between ``clk`` and ``host_in_clk``
     - chip func
     - The only paths between the two clocks run into two-flop
       synchronizers: Gray-coded FIFO pointers, the FIFO words they qualify,
       and the link flags. One core period keeps the bits of a pointer
       within one sampling edge of each other.
   * - ``set_max_delay -ignore_clock_latency 20`` and
       ``set_false_path -hold`` from ``rst_n`` and ``host_rst_n``
     - every chip mode
     - The reset pins are asserted at any time and released through the
       synchronizers. They are held low for at least 100 ns, and 20 ns lets
       every flop see the assertion well within that.
   * - ``set_false_path -setup`` to ``scan_out``
     - chip func
     - The chain outputs are read only by the tester, in the test modes at
       40 ns. Their hold stays timed.
   * - ``set_case_analysis 0`` on ``host_in_clk``
     - chip shift, capture
     - The tester holds ``host_in_clk`` low while the test multiplexer
       selects ``clk``.

In capture the host and core domains share ``clk``, so the paths between
them, which are crossings in func, are timed for setup and hold across two
clock trees of unlike depth.

Layout flow
-----------

The tile's layout scripts read the func file. They lift the case analysis on
``scan_en`` and give it an input delay of 1.0 ns instead, so that repair
buffers its net and the shift paths stay in view. Test patterns change
``scan_en`` only at the 40 ns test clock, so most of a functional cycle is
left to it.

Once the clock tree is built, the scripts drop the port delays and read the
file again, so that every budget counts from the registers' mean arrival with
the tree in place. Repair from then on runs at the slow and fast corners in
one session. The final report reads the func file as it stands, with
parasitics extracted from the routed tile.

The forwarded clock ``host_out_clk`` leaves through the same output pad into
the same 10 pF as its data, so with propagated clocks its latency at the pin
holds that pad's delay (about 4.9 ns rising at the slow corner) and the host
outputs keep more than 5 ns of setup margin. Ideal clocks see neither pad,
which would show every host output 0.3 ns or more short. Until the clock
tree is built, the chip's placement script therefore gives ``host_out_clk``
the rising delay of its own pad as latency. The committed SDC is left as it
stands, and sign-off times the forwarded clock from the propagated tree.

The output pad falls about 0.9 ns faster than it rises into the board load,
so a falling data bit can reach its pin before the rising forwarded clock.
Hold at the host outputs is therefore settled after the tree is built, by
delay in front of the data pads, which their setup margin allows.

The chip's layout scripts repair every mode at both corners in one session,
each test mode with scenes of its own, and repair the routed chip once more
on its extracted parasitics before its last detailed route.

In the test modes ``clk`` reaches the host domain through delay cells in
front of the test multiplexer, at about the core's arrival, because
sign-off holds the registers at the ports to the mean arrival of all of a
clock's registers. The tester's inputs then need hold delay in front of the
host registers that take them, up to about 3.5 ns at the slow corner. The
host inputs have room for it in func. The scan inputs of chains that start
on a host-domain flop would not under the bound of one core period that
covers the crossings, so they take the 20 ns bound of the reset pins.
