Interface
=========

This manual gives what is seen at the ports and registers of the chip
``sca_chip`` and of its hardened tile ``sca_tile``. A testbench can be written
from it without reading the RTL. Sizes are given for ``LANES = 16``.

Spins and states
----------------

The chip holds 512 spins. Spin ``i`` belongs to tile ``i[8:7]`` and has the
local index ``i[6:0]``. A stored 1 stands for the spin value +1 and a stored 0
for -1.

Every tile keeps two 512-bit buffers, *current* and *next*. All four tiles hold
the same contents in both buffers at all times. A sweep reads neighbour states
from *current* and writes new states into *next*. A *swap* copies *next* into
*current*. After a swap both buffers are equal, so a spin that a sweep does not
update keeps its state.

``rst_n`` clears both buffers of every tile to 0.

Update rule
-----------

For spin ``i`` with old state ``s_i``, one sweep computes

.. code-block:: text

   field = sum over entries (w * s_j) + bias + penalty * s_i + noise

with ``s = +1`` for a stored 1 and ``s = -1`` for a stored 0. The new state is
1 when ``field > 0``, 0 when ``field < 0``, and the old state when
``field == 0``. Every term is evaluated in 16-bit two's complement, which
cannot overflow for legal lists (the bound is derived in the specification).

``noise = (sx * temperature) >>> 4``, where ``sx`` is the signed low byte of
the tile's generator state, ``temperature`` is the unsigned 8-bit schedule
value and ``>>>`` is an arithmetic shift (it rounds toward minus infinity).

Noise generator
---------------

Each tile has a 32-bit xorshift generator. One step is

.. code-block:: text

   x = x ^ (x << 13)
   x = x ^ (x >> 17)
   x = x ^ (x << 5)

on 32 bits. At the start of a run, tile ``t`` loads ``x = seed ^ K[t]`` with
``K = {0x00000000, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B}``, where ``seed`` is
``{seed_high, seed_low}``. A state of zero stays zero, which gives zero noise.

The tile steps the generator once for each header that it counts (see
`List format`_), in list order, before that spin's noise is formed. The spin
uses the state after its own step. The generator is not reloaded between the
sweeps of a run.

List format
-----------

Each tile reads its lists from four 256 x 64 list banks. Row ``r`` of a tile is
the 256-bit word formed from row ``r`` of its banks, bank ``b`` giving lanes
``4b`` to ``4b+3``. Lane ``j`` of a bank word lies in bits ``16j+15:16j``.

An entry holds the neighbour index in bits 15:7 (global spin number 0 to 511)
and the signed weight in bits 6:0. A weight of zero adds nothing, whatever the
index.

A spin's list takes one or two rows. The first row's lane 0 is the *header*:
bias in bits 11:0 (two's complement), and bit 12 set when the next row is the
spin's *continuation row*. Bits 15:13 are ignored. Lanes 1 to 15 of the first
row and all 16 lanes of a continuation row are entries, so the degree limit is
31.

In a sweep, tile ``t`` reads rows ``0`` to ``list_rows[t] - 1`` in order.
Row 0 holds a header. Every row that is not a continuation row holds a header.
Headers are counted from 0 in each sweep, and header ``k`` updates the local
spin ``k`` of the tile, that is spin ``128 t + k``.

Two cases have a fixed outcome:

* Headers after the 128th (``k >= 128``), with their continuation rows, are
  ignored. They update no spin and do not step the generator.
* A header with bit 12 set on the tile's last row (``list_rows[t] - 1``)
  updates its spin from that row alone.

A spin whose header is not among a tile's rows is not updated in the sweep.

Schedule
--------

The schedule keeps eight fraction bits. ``T`` is 16 bits (8.8) and ``P`` is 20
bits (12.8). At a start, ``T = temperature << 8`` and ``P = penalty << 8``. A
sweep uses the integer parts ``T[15:8]`` and ``P[19:8]``.

After a run's completed sweep number ``n`` (counting from 1), when
``sweeps_per_step`` is not zero and ``n`` is a multiple of it, the schedule
steps:

.. code-block:: text

   T   = (T * temperature_scale) >> 8
   inc = (P * penalty_scale) >> 8
   inc = 1 if penalty_scale != 0 and inc == 0
   P   = min(P + inc, 0xFFFFF)

The stepped values apply from the next sweep on. The schedule does not step
after a run's last sweep, so ``temperature_now`` and ``penalty_now`` (the
integer parts) keep the last sweep's values after a run.

Runs
----

A start packet is refused, and ``start_error`` is set, when every
``list_rows`` register is zero or ``sweep_count`` is zero. A refused start
changes nothing else. Otherwise it starts
a run. A start latches every run parameter (``sweep_count``,
``sweeps_per_step``, the schedule values and scales, ``seed`` and the four
``list_rows``), so register writes during a run take effect at the next start.
``list_rows`` values above 256 are taken as 256.

A run of ``N`` sweeps has ``N + 1`` swaps, ``S0`` to ``SN``. ``S0`` is the
run's first swap, which moves a state written by the host into *current*. Sweep
``k`` reads its first row two cycles before ``Sk`` and ends with ``S(k+1)``.
With ``R = max(list_rows)``, sweeps follow each other every ``R + 8`` cycles.
The run ends at ``SN``, after which ``running`` is 0, ``done`` is 1,
``sweeps_done`` is ``N`` and ``run_cycles`` holds the number of core cycles
in which ``running`` was 1. ``running`` rises at the edge that issues the first
read of sweep 0 (``S0 - 2``) and falls at ``SN``, so ``run_cycles`` is
``N * (R + 8) + 2``.
The throughput figure is ``sweep_cycles = run_cycles / N`` (integer division);
it is 264 for ``R = 256`` and ``N >= 3``.

A run counts as begun for the packets that follow its start packet, while
``running`` rises a few cycles later (at ``S0 - 2``), so a status read sent
right after a start may still show ``running`` at 0.

A stop packet ends the run at the end of a sweep. The decision to go on is made
once per sweep, at the cycle that issues the next sweep's first read, two
cycles before the swap that ends the current sweep. A stop accepted before that
cycle ends the run with that swap; a stop accepted at or after it ends the run
one sweep later. A stop outside a run does nothing. A stop accepted after a
run's last decision does nothing, and does not reach the next run.

Every spin's new state is in the *next* buffer of every tile at most 13 cycles
after its last row was read (10 in this design), and no row of sweep ``k + 1``
gathers states before ``S(k+1)``.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Function
   * - ``clk``
     - in
     - south, southwest corner
     - core clock, 140 MHz; 25 MHz in scan shift and capture
   * - ``rst_n``
     - in
     - south
     - core reset, active low
   * - ``host_rst_n``
     - in
     - south
     - host link reset, active low
   * - ``test_mode``
     - in
     - south
     - 1 for scan; 0 in functional use
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - scan chain outputs
   * - ``host_in_clk``
     - in
     - west
     - host clock, 100 MHz, asynchronous to ``clk``
   * - ``host_in_data[15:0]``
     - in
     - west
     - word from the host
   * - ``host_in_valid``
     - in
     - west
     - ``host_in_data`` holds a word
   * - ``host_in_credit``
     - in
     - west
     - one credit for one output word, per cycle high
   * - ``host_out_clk``
     - out
     - east
     - ``host_in_clk`` forwarded
   * - ``host_out_data[15:0]``
     - out
     - east
     - word to the host
   * - ``host_out_valid``
     - out
     - east
     - ``host_out_data`` holds a word
   * - ``host_out_credit``
     - out
     - east
     - one credit for one input word, per cycle high

Inputs on the west side are sampled on the rising edge of ``host_in_clk``, with
data valid from 4.5 ns after one rising edge to the next. Outputs on the east
side change after the rising edge of ``host_out_clk`` and are sampled by the
host at its next rising edge, with 5.0 ns of setup. Each output drives a 10 pF
board load.

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is don't
care.

Host link
---------

Flow control
~~~~~~~~~~~~

The chip's receive FIFO holds 16 words. After the link opens, the chip returns
16 credits on ``host_out_credit`` (one per cycle in which it is high), and then
one credit for each word that the core takes from the FIFO. The host sends a
word (``host_in_valid`` high for one cycle) only while it holds a credit, and
spends one credit on it.

The host gives the chip credits for output words on ``host_in_credit``, at most
63 outstanding. The chip sends a word (``host_out_valid`` high for one cycle)
only while it holds such a credit. The host grants its output credits after it
has seen the chip's first credit following a reset.

Resets
~~~~~~

Each reset pin is asserted asynchronously, must stay low for at least 100 ns,
and is released through a synchronizer in each clock domain.

Either pin asserts a *link reset*. It empties both FIFOs on both sides, clears
packet framing, pending responses and both credit counts, and holds
``host_out_valid`` and ``host_out_credit`` low. The core side is cleared
synchronously, between list, register and state writes, so a reset on
``host_rst_n`` alone never tears a write. The link opens again only after both
domains have left the link reset. The chip then returns its 16 credits. The
host discards its own credit counts whenever it asserts either pin.

.. list-table::
   :header-rows: 1

   * - Pin asserted
     - Run
     - Registers
     - Lists and spin states
     - Link
   * - ``rst_n``
     - stopped
     - reset values
     - lists kept but for a row whose SRAM write the reset meets, which is
       undefined; both spin buffers cleared to 0
     - link reset
   * - ``host_rst_n``
     - goes on
     - kept
     - kept; a state write that the reset cuts leaves whole words written
       from its first, and of the words whose credits came back, the last may
       be lost
     - link reset

A packet cut by a link reset is dropped, and so is a response not yet sent.
A list write takes effect only once its last word has been taken, so a list
write cut by ``host_rst_n`` changes no row.

The first word sent after the link opens starts a new packet.

Packets
~~~~~~~

A packet is a header word followed by its payload words. The opcode is
``header[15:12]``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Header fields
     - Payload
     - Response
   * - 0x0
     - no operation
     - none
     - none
     - none
   * - 0x1
     - register write
     - ``address = header[7:0]``
     - 1 word, the value
     - none
   * - 0x2
     - register read
     - ``address = header[7:0]``
     - none
     - ``0x2001``, value
   * - 0x3
     - list write
     - ``tile = header[4:3]``, ``bank = header[2:0]``
     - row in word 1 ``[7:0]`` (bits 15:8 ignored), then entries 0 to 3 of
       the bank word
     - none
   * - 0x4
     - state write
     - none
     - 32 words; bit ``b`` of word ``w`` is spin ``16 w + b``
     - none
   * - 0x5
     - start
     - none
     - none
     - none
   * - 0x6
     - stop
     - none
     - none
     - none
   * - 0x7
     - state read
     - none
     - none
     - ``0x7020`` and 32 words as for state write, or ``0xE000`` in a run

Header bits not named are ignored. Any other opcode is a bad opcode: that word
alone is dropped, ``bad_opcode`` is set, and the next word is taken as a header.
A list write to a bank number of 4 or more is consumed and changes nothing.

Responses leave in the order of their requests. A response header is
``{code[3:0], length[11:0]}`` with the number of words that follow.

During a run:

.. list-table::
   :header-rows: 1

   * - Packet
     - Outcome during a run
   * - register write
     - written; run parameters apply at the next start
   * - register read
     - answered
   * - list write, state write
     - consumed, no effect, ``rejected`` set
   * - start
     - no effect, ``rejected`` set, ``start_error`` unchanged
   * - stop
     - ends the run as in `Runs`_
   * - state read
     - answered by ``0xE000`` (busy, no data)

Outside a run, packets take effect in arrival order. A state write moves one
spin per core cycle into the tiles, and the packet after it waits until the
last spin is written, so credits pace the host during a state write. A state read straight
after a state write returns the written state. A state read after a run returns
the run's final state.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes.
Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - status
     - 4:0
     - 0
     - read; write 1 clears bits 4:1
     - bit 0 ``running``, bit 1 ``start_error``, bit 2 ``bad_opcode``,
       bit 3 ``rejected``, bit 4 ``done``
   * - 0x01
     - sweep_count
     - 15:0
     - 1
     - read, write
     - sweeps in a run
   * - 0x02
     - sweeps_per_step
     - 15:0
     - 1
     - read, write
     - sweeps between schedule steps; 0 never steps
   * - 0x03
     - temperature
     - 7:0
     - 0
     - read, write
     - start temperature
   * - 0x04
     - temperature_scale
     - 7:0
     - 0
     - read, write
     - temperature factor, in 256ths
   * - 0x05
     - penalty
     - 11:0
     - 0
     - read, write
     - start penalty
   * - 0x06
     - penalty_scale
     - 7:0
     - 0
     - read, write
     - penalty growth, in 256ths
   * - 0x07
     - seed_low
     - 15:0
     - 0x0001
     - read, write
     - generator seed, low half
   * - 0x08
     - seed_high
     - 15:0
     - 0
     - read, write
     - generator seed, high half
   * - 0x09 to 0x0C
     - list_rows0 to list_rows3
     - 8:0
     - 0
     - read, write
     - rows read by tile 0 to 3 in each sweep
   * - 0x10
     - sweeps_done
     - 15:0
     - 0
     - read
     - sweeps completed in the current or last run
   * - 0x11
     - run_cycles_low
     - 15:0
     - 0
     - read
     - core cycles of the last run, low half
   * - 0x12
     - run_cycles_high
     - 15:0
     - 0
     - read
     - core cycles of the last run, high half
   * - 0x13
     - temperature_now
     - 7:0
     - 0
     - read
     - temperature of the current or last sweep
   * - 0x14
     - penalty_now
     - 11:0
     - 0
     - read
     - penalty of the current or last sweep
   * - 0x1F
     - chip_id
     - 15:0
     - 0x5CA1
     - read
     - fixed value

A start clears ``done`` and ``sweeps_done``. A write that clears ``done`` at
the edge where a run ends leaves ``done`` at 1. ``run_cycles`` counts from the
start until the run ends, and keeps its value until the next start.
``temperature_now`` and ``penalty_now`` take the start values at a start.

Tile ports
----------

The tile has one clock, ``clk``, and one reset, ``rst_n``, released
synchronously by the chip. Every input is sampled into a register at the port
on the rising edge of ``clk``, and every output leaves a register, so a value
that the chip launches at edge ``e`` is taken by the tile at ``e + 1``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock and reset
   * - ``scan_en``, ``scan_in``
     - in
     - scan enable (also the clock gates' test enable) and chain input
   * - ``scan_out``
     - out
     - chain output; tied low in the RTL, driven after stitching
   * - ``list_valid``
     - in
     - ``list_data`` holds a row of the current sweep
   * - ``list_first``
     - in
     - the row is row 0 of a sweep
   * - ``list_data[16*LANES-1:0]``
     - in
     - the row, lane ``j`` in bits ``16j+15:16j``
   * - ``bcast_out_valid``
     - out
     - a spin of this tile has a new state
   * - ``bcast_out_index[6:0]``
     - out
     - its local index
   * - ``bcast_out_state``
     - out
     - its new state
   * - ``bcast_in_valid[3:0]``
     - in
     - write port ``k`` carries a state for spin ``128 k + index``
   * - ``bcast_in_index[27:0]``
     - in
     - port ``k`` index in bits ``7k+6:7k``
   * - ``bcast_in_state[3:0]``
     - in
     - port ``k`` state
   * - ``sched_active``
     - in
     - 1 while this tile reads lists in a run; 0 gates its list pipeline
   * - ``sched_temperature[7:0]``, ``sched_penalty[11:0]``
     - in
     - schedule values for the rows that follow
   * - ``sched_swap``
     - in
     - copy *next* into *current*
   * - ``sched_seed[31:0]``, ``sched_seed_load``
     - in
     - load the generator from ``sched_seed ^ K[tile_id]``
   * - ``tile_id[1:0]``
     - in
     - the tile's number, tied at the chip
   * - ``state_read_index[2:0]``
     - in
     - word of this tile's own slice to read
   * - ``state_read_data[15:0]``
     - out
     - spins ``128 tile_id + 16 index`` to ``+15`` from *next*

Tile timing, in edges after the chip launches a list row at ``E1``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E2
     - row taken at the list port
   * - E8
     - ``bcast_out_*`` launched for a spin whose last row this is
   * - E9
     - ``bcast_in_*`` taken at the port (the chip's broadcast network is wire
       and buffers)
   * - E10
     - *next* written

``sched_swap`` high at edge ``e`` (taken at ``e + 1``) makes the tile swap at
``e + 2``. ``state_read_index`` launched at ``e`` gives ``state_read_data`` at
``e + 2``. ``sched_temperature`` and ``sched_penalty`` launched at ``e`` apply
to noise and penalty terms formed from ``e + 2`` on. ``sched_seed_load``
launched at ``e`` loads the generator at ``e + 2``.

``sched_active`` must be launched high at least one edge before the first row
of a run and held until the last row has been taken. The schedule values reach
a spin's noise and penalty terms at E7 of its last row. The chip carries every
tile's broadcast output to port ``k = tile_id`` of all four tiles, the sending
tile included, so a tile writes its own spins only through ``bcast_in``.

The broadcast writes of one sweep and the host's state writes never meet a
swap. A tile with ``sched_active`` at 0 still takes broadcast writes, swaps and
answers state reads.
