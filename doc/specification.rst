Specification
=============

Melaka-SCA anneals Ising-form optimization problems of up to 512 spins. It runs
a stochastic cellular automaton, in which every spin takes a new state in each
sweep from the sign of its local field (the weighted states of its neighbours,
a bias, a penalty that holds it to its own previous state, and noise scaled by
a temperature), and all spins update at once from the previous sweep's states.
Between sweeps the temperature falls and the penalty rises, following
*Research on Annealing Processors for Large-Scale Combinatorial Optimization
Problems*, sections 5.2, 5.5.2 and 6.2. Four identical update tiles hold 128
spins each and a full copy of the 512-bit state. Every cycle, each tile reads
one row of 16 list entries from its own four SRAM banks, gathers the neighbour
states and adds the weighted terms. At a spin's last row it decides the spin
and broadcasts the new state to all four tiles. The host loads lists and
states, starts a run and reads the result over a 16-bit source-synchronous
link. What is seen at the pins is given in *Interface*, and the floorplan and
path budgets in *Floorplan* and *Timing*.

Update rule and number formats
------------------------------

The rule, the noise generator and the schedule are defined in *Interface*,
sections Update rule, Noise generator and Schedule. The formats are:

===========  ==============================================  =================
Quantity     Format                                          Largest magnitude
===========  ==============================================  =================
weight       7-bit two's complement                          64
bias         12-bit two's complement                         2048
penalty      12-bit unsigned, integer part of the schedule   4095
temperature  8-bit unsigned, integer part of the schedule    255
noise        (signed byte x temperature) >>> 4               2040
field        16-bit two's complement                         10167 at 16 lanes
===========  ==============================================  =================

A spin has at most 2 x LANES - 1 entries, because lane 0 of its first row is
the header. At 16 lanes the weighted sum is therefore at most 31 x 64 = 1984 in
magnitude, and the field at most 1984 + 2048 + 4095 + 2040 = 10167. At 20
lanes the bound is 39 x 64 + 8183 = 10679, and at 12 lanes 9655. The 16-bit
range is three times larger, so row sums, the accumulator and the final field
never overflow and no saturation is built. The noise product of a signed byte
and the temperature lies between -32640 and 32385 and also fits 16 bits.

The schedule keeps eight fraction bits. With integer values, penalty 20 and
``penalty_scale`` 12 give an increment of 240/256, which truncates to 0, so the
penalty would never rise. Temperature 255 with ``temperature_scale`` 253 loses
up to one extra unit a step to truncation and would reach 0 after 155 steps,
against about 470 for exact geometric decay. With 8.8 and 12.8 values the same
temperature reaches 0 after 457 steps, and a nonzero ``penalty_scale`` raises
the penalty by at least one fraction unit a step. The tiles receive only the
integer parts. A schedule step takes effect between the last row of one sweep
and row 0 of the next, so every row of a sweep uses one temperature and one
penalty.

Spins, tiles and list banks
---------------------------

Spin ``i`` belongs to tile ``i[8:7]``. A tile stores the lists of its spins in
list order from row 0 of its banks, one or two rows a spin, without gaps. A
tile has LANES/4 banks, and bank ``b`` holds lanes ``4b`` to ``4b+3`` of every
row, so a whole row is read from all banks of the tile at one address in one
cycle. The entry and header formats are given in *Interface*, section List
format. Every bank is an RM_IHPSG13_1P_256x64_c2_bm_bist behind one SRAM
wrapper, with A_DLY and A_BM tied high and the BIST inputs held inactive. Its
256 words hold the 256 rows that 128 spins of full degree need. The banks of a
tile stand in a column outboard of it, mirrored as the tile is, so that lane
order along the tile edge follows DOUT order along the column (*Floorplan*).

LANES sets the lanes of a tile and accepts 12, 16 or 20. It is set once, in
the package ``sca_config``, which the chip and the tile both import, so the
tiles always have the chip's lanes. It is no module parameter, because the
tile's sign-off runs the chip's testbench with the tile's netlist in
``u_tile0``, where a bench may set no parameter of the design. The value was
fixed after the first synthesis of the tile as the one whose cell count comes nearest
14,000, which is 16. With 12 or 20 lanes each column would hold one unpaired
bank with a channel of its own, and the outline would be derived again.

=====  ============  =====  ======  ===========  ===========================
LANES  Banks a tile  SRAMs  Degree  Field bound  Tile cells, first synthesis
=====  ============  =====  ======  ===========  ===========================
12     3             12     23      9655         12,057
16     4             16     31      10167        14,623
20     5             20     39      10679        17,285
=====  ============  =====  ======  ===========  ===========================

The cell counts come from the project's synthesis script at the slow corner
with registers kept one to one with the RTL, on the tile RTL of commit
d05025f.

Units
-----

========  ==============  ===============================================================================
Level     Unit            Function
========  ==============  ===============================================================================
sca_tile  tile_state      *current* and *next* buffers in flops, four broadcast write ports into *next*
                          gated by write group, swap
sca_tile  gather_xbar     LANES lanes, each a 512:1 selection of *current* by the entry's index
sca_tile  row_sum         negation of each weight by its spin, bias in lane 0, adder tree to a row sum
sca_tile  field_accum     single-cycle loop, loaded by a first row and added to by a continuation row
sca_tile  noise_unit      xorshift generator, signed byte times temperature, arithmetic shift
sca_tile  spin_decide     penalty from the spin's own old state, sign decision, broadcast output
sca_tile  tile_ctrl       header decode, row framing, count of headers
sca_chip  list_bank (x4)  a tile's SRAM wrappers, row sequencer, list writes, capture registers
sca_chip  bcast_net       new states from each tile to all four tiles, and the host's state writes
sca_chip  sweep_ctrl      start and stop, sweep count, swap, schedule, run cycle counter
sca_chip  host_rx         input registers, receive FIFO of 16 words, credit return
sca_chip  host_tx         output registers, transmit FIFO of 16 words, output credits
sca_chip  packet_engine   packet decode, registers, list and state loads, responses
sca_chip  clock_root      root clock gates, host clock test multiplexer, reset synchronizers
sca_chip  pad_ring        one pad wrapper for each kind of pad
========  ==============  ===============================================================================

Row pipeline and broadcast
--------------------------

A list row passes the following registers. Edges are counted from E0, the
edge at which the banks sample the row's address.

====  ==============================================  =====
Edge  Register                                        Level
====  ==============================================  =====
E1    capture register beside the SRAM pin            chip
E2    list input register                             tile
E3    gather register (spin bits, weights, header)    tile
E4    term register (negated weights, first adders)   tile
E5    row sum                                         tile
E6    field accumulator                               tile
E7    field with penalty and noise                    tile
E8    decision and broadcast output register          tile
E9    broadcast input register                        tile
E10   *next* buffer bit                               tile
====  ==============================================  =====

Between E8 and E9 the broadcast crosses bcast_net, which is wire and buffers in
the channels between the tiles. A spin's new state is therefore in every
tile's *next* buffer L = 10 edges after its last row was read, where 13 are
allowed. The three edges left are a reserve for register stages in bcast_net,
should the broadcast not close in one cycle. This design uses no reserve
stage, and the sweep period in *Interface*, section Runs, assumes L = 10.

A sweep of R rows reads them at edges 0 to R - 1. The last new state is
written at R - 1 + L, and the swap S follows one edge later, at R + L, so that
it copies a complete *next* buffer. The next sweep's first read is issued at
S - 2, so a sweep takes R + L - 2 cycles. This is R + 8 in this design, 264 for
R = 256 against the 269 required, and 267 with all three reserve stages. The
throughput alone would allow L up to 15, so the 13-cycle bound is the one that
limits the broadcast path. The early read is safe for three reasons:

* Its gather register (E3) captures at S + 1, the first edge after the swap,
  so row 0 of the new sweep sees the swapped state.
* The last spin of the old sweep reads its own state for the penalty by its E6
  at R + 5, before S.
* The new sweep's first broadcast write comes at S - 2 + L, after S, and the
  old sweep's last at S - 1, so no broadcast write meets a swap.

Without the overlap the next read would follow the swap, and a sweep would
take R + L + 1 cycles, which exceeds 269 at L = 13 (*Design review*, R1).

sweep_ctrl decides once a sweep, at edge S - 2, whether the run goes on. At
that edge it launches the swap and, only when the run goes on, the first read
of the next sweep. A stop that arrives after this edge is held and ends the
run at the following decision of the same run, so no row of a later sweep can enter the
pipeline after the last swap and leave *next* mixed from two sweeps. The
outcome seen by the host is given in *Interface*, section Runs.

SRAM timing
-----------

A read has one cycle of latency, and DOUT is valid about 5.2 ns after the SRAM
clock at the slow corner. With 5 % derate and 210 ps of uncertainty, 7.142 -
0.210 - 1.05 x 5.22 = 1.45 ns remain, about 1.3 ns after the register's setup,
for wire and clock skew. Every DOUT bit therefore goes straight into a capture
register placed beside its pin, with no logic between, and the clock tree
brings the SRAM clock pin no later than the clock of its capture registers.

The SRAM inputs need a hold time of about 0.85 ns (A_ADDR) to 1.0 ns (A_DIN) at
the slow corner and 0.35 to 0.4 ns at the fast corner, more than the
clock-to-output time of a bank input register on the same clock. The standard
cell library has no negative-edge flip-flop, so the bank input registers launch
on the rising edge, and the hold is met by delay cells that the flow places in
the bank channels next to the SRAM pins. The input setup of the SRAM is below
1 ns, so the delay costs no cycle time.

Clocks and modes
----------------

================  ===========================================  ========  ==============
Clock             Source                                       Period    Modes
================  ===========================================  ========  ==============
``clk``           pad ``clk``, south edge, southwest corner    7.142 ns  func
``clk``           pad ``clk``                                  40 ns     shift, capture
``host_in_clk``   pad ``host_in_clk``, west edge               10 ns     func
``host_out_clk``  port ``host_out_clk``, from ``host_in_clk``  10 ns     func
================  ===========================================  ========  ==============

``host_in_clk`` is asynchronous to ``clk``. Setup uncertainty is 210 ps and
hold uncertainty 50 ps for every clock in every mode. The 160 MHz grade
runs ``clk`` at 6.25 ns in func and changes nothing else in this table
(*Timing*, section 160 MHz grade).

=======  =============  ===========  =================  ===================
Mode     ``test_mode``  ``scan_en``  Host domain clock  Use
=======  =============  ===========  =================  ===================
func     0              0            ``host_in_clk``    operation
shift    1              1            ``clk``            loading the chains
capture  1              0            ``clk``            one functional edge
=======  =============  ===========  =================  ===================

With ``test_mode`` at 1, a test multiplexer in clock_root clocks the host
domain from ``clk``, so every flop shifts and captures on the clock pad. The
host domain's tree is much shorter than the core's, so in capture the paths
from host to core (FIFO data, Gray pointers and the link handshake) become
single-clock paths with a large skew. The capture mode times them, and their
hold is fixed at the fast corner. In func the same paths are crossings, where
the added delay is small against the two-cycle latency of the synchronizers.
The tile has the same clock network in every mode, so it needs no capture
mode of its own.

The clock enters at the southwest corner and is carried on a trunk across the
die to the tile cluster (*Floorplan*). The root gate ``run`` sits next to the
pad at the start of the trunk, and an ungated branch before it serves the
packet engine, the registers and the core sides of the host FIFOs. ``run`` is
open during a run and while a list write, a state write or a state read is in
progress. Per-bank gates beside each bank's SRAMs open for a bank's reads and
writes. Each tile's clock runs whenever ``run`` is open, and the tile gates its
list pipeline (by ``sched_active``), the write groups of *next* and the
*current* buffer inside. Every clock gate is an sg13g2_slgcp_1 behind the
wrapper ``clock_gate``, with its test enable on ``scan_en``. Insertion delay
and skew are counted flat from the pad through the tiles, with the limits and
the tree given in *Timing*.

Resets
------

``rst_n`` resets the core domain and ``host_rst_n`` the host link. The outcome
of each is given in *Interface*, section Resets.

``rst_n`` is asserted asynchronously over the whole core domain and released
through ``reset_sync`` on ``clk``. It also enters the host domain's reset
synchronizer, so the host side of the link resets at the same time.

The core domain spans the die, so its reset is released by seven copies of
``reset_sync``, each placed beside the flops that it serves and each taking
``rst_n`` from its pin: one in clock_root for the band end, one for the core
side of host_tx at the east end of the band, one beside each list bank, and
one at the cluster centre for the tiles and bcast_net. The copies beside the
banks and the tiles run on the trunk clock, which therefore stays on for
eight edges after the release in clock_root. The release reaches every copy
within 20 ns of the pin (*Timing*, section Exceptions), and either clock
latency is under 5.9 ns, so at 6.25 ns a copy's first stage takes the release
at most six edges after the first stage in clock_root, one of them for a
first stage that resolves late. The copy then releases at the next edge,
which the tail covers with two edges to spare. The link opens only at the
edge after the tail ends, and nothing starts without it, so every unit has
left reset before another acts on it.

``host_rst_n`` asserts the link reset of the host domain asynchronously
(host_rx, host_tx, the host sides of both FIFOs and both credit counts), and is
released through ``reset_sync`` on ``host_in_clk``. The output flop of that
synchronizer captures the assertion and holds it until release. A ``sync_2ff``
carries it to ``clk``, where it clears the packet engine (framing, staged
writes, pending responses, the word waiting ahead of the packet engine) and
the core sides of both FIFOs synchronously.
Every list, register and state write takes effect at one edge, so a clear
applied at an edge falls between writes and no write is torn. The run, the
registers, the lists and the states are not touched. When the request ends,
the core side raises its clear-done flag, which crosses to ``host_in_clk``
through a ``sync_2ff`` that resets to 0. The host side opens the link only when
it sees the flag, and then returns its 16 credits. The minimum pulse of 100 ns
gives the core side at least 14 edges of ``clk`` to take the request.

``rst_n`` stays asynchronous. The guarantee against a torn write is therefore
made for ``host_rst_n``, and a list row whose SRAM write cycle meets the
assertion of ``rst_n`` can be left undefined. Every other row is kept, since
the assertion clears only the SRAM enables. The SRAM address and data
registers have no reset, so they hold through the macro's hold window, and
every access loads the address at the edge that raises the enable.

With ``test_mode`` at 1, ``reset_sync`` passes its pin straight to the reset
tree, so a 0 shifted through a synchronizer flop cannot clear the chains
(*Design review*, R4). The pins are held inactive in shift and capture. The
multiplexer is an sg13g2_mux2_1 of its own, so that synthesis keeps the reset
tree a plain net behind it and cannot merge the pin into the logic that
reads the reset. The request that
``sync_2ff`` carries into ``clk`` is a synchronous clear and acts only in
capture.

The crossings of the resets and the link are:

===========================  =================  ============  ==================================================================
Signal                       From, to           Synchronizer  What it controls
===========================  =================  ============  ==================================================================
``rst_n``                    pin, clk           reset_sync    asynchronous reset of the core domain
``rst_n`` or ``host_rst_n``  pins, host_in_clk  reset_sync    host-side link reset, ``host_out_valid`` and ``host_out_credit`` low
host-side link reset         host_in_clk, clk   sync_2ff      synchronous clear of the packet engine and the core FIFO sides
core clear done              clk, host_in_clk   sync_2ff      opening of the link
receive FIFO write pointer   host_in_clk, clk   sync_2ff      words offered to the packet engine
receive FIFO read pointer    clk, host_in_clk   sync_2ff      credits returned on ``host_out_credit``
transmit FIFO write pointer  clk, host_in_clk   sync_2ff      words offered to the host
transmit FIFO read pointer   host_in_clk, clk   sync_2ff      free space for responses
===========================  =================  ============  ==================================================================

The FIFO pointers are Gray-coded, and each crosses in one ``sync_2ff`` of its
own width. ``test_mode`` and ``scan_en`` are static in each mode.

Scan
----

The design is full scan with four chains. Chain ``k`` runs through tile ``k``
and through a quarter of the top's flops, from ``scan_in[k]`` to
``scan_out[k]``. The RTL of both levels carries the scan ports with the outputs
tied low, and the flow stitches the chains. Each chain takes its host-domain
flops first, steps into the core domain once through a lockup latch
(sg13g2_dllrq_1), and ends on a core-domain flop. No chain ends on a
host-domain flop or on the first stage of a synchronizer. In shift the host
domain's clock arrives several nanoseconds before the core's, and the latch
holds the host flop's value for half a period (*Design review*, R14). A step
from core to host needs no latch, because its skew helps hold and 40 ns leaves
ample setup.

Power
-----

Power is the standard-cell power at the typical corner (1.2 V, 25 C), from the
activity of testbench runs on the final netlist. Full load is the workload
run. In idle, with no run and no list or state access, ``run`` is closed and
only the host domain, the packet engine and the registers toggle. This
always-on share must stay at most 15 % of full load.

At half load (256 spins on tiles 0 and 1) the list pipelines and banks of tiles
2 and 3 are gated, while the trunk, bcast_net, sweep_ctrl and the state buffers
of all four tiles still run. If X is the share of full load that the always-on
logic and this shared logic take, the half-load power is X + (1 - X)/2, and the
limit of 60 % requires X to be at most 20 %.

At least 90 % of all flops sit behind clock gates. The flops that stay ungated
are mostly in the host link, and host FIFOs of at most 16 words keep them
within the remaining 10 %.

Verification
------------

The Python model is bit-exact to the RTL and is the reference of the chip
testbench. The testbench is self-checking and compares every read-back word and
register with the model. It has at most twelve runs, together under 40 seconds.

============  ============================================================================
Run           Checks
============  ============================================================================
workload      512 spins at degree 31 with a stepping schedule. The run prints
              ``FIGURE sweep_cycles N`` (at most 269). Assertions in sweep_ctrl hold
              every spin's latency to 13 and every gather after its sweep's swap. The
              run gives full-load activity.
half_load     256 spins on tiles 0 and 1, then a full run without a state write, with
              every word read back after each. The run gives half-load activity.
idle          Link traffic and register reads without a run, for idle activity.
reset_core    ``rst_n`` alone during a list write, a register write, a state write, a
              state-read response and a run, with an access in the first cycle after
              it ends.
reset_host    The same for ``host_rst_n``, with the run going on through it.
credits       Back-pressure in both directions, with the receive FIFO full and output
              credits withheld.
run_packets   Every packet during a run, bad opcodes, ignored header bits and a stop
              straight after a start.
stop_sweep    A stop at each of 26 host cycles after a start, straddling the sweep
              boundaries in order.
lists         Starts with every ``list_rows`` or ``sweep_count`` at zero, a state read
              straight after a state write, headers after the 128th, a continuation
              flag on a tile's last row, ``list_rows`` above 256 and bank numbers
              above 3.
schedule      Eight schedules, among them penalty 20 with scale 12, temperature 255
              with scale 253, a saturating penalty and a run past 65535 cycles.
crossbar      Lists whose state and its inverse are fixed points, where one wrong
              neighbour read flips a spin. Every tile reads every spin on every lane
              in both states, and partial sweeps end inside each group of 16 spins.
              Each run is repeated without a state write, so that it gathers what
              the first one left in every tile's next buffer. A last run starts
              from the state that ``rst_n`` leaves.
capture       Test mode with ``scan_en`` at 0: the host side on ``clk`` and the
              resets past their synchronizers, through a run, ``rst_n`` alone and the
              return to functional use.
============  ============================================================================

The sign-off command checks the testbench on the RTL and the netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in func, shift
and capture at the slow and fast corners, port budgets, the physical design,
the power grid and static IR drop, DRC and LVS. The project's own scripts
cover the rest:

* a scan shift simulation through every chain, with zeros in every synchronizer
  stage and one capture cycle
* a short four-state simulation in which no control output is unknown after
  reset
* flat timing across the tiles and the chip
* clock insertion delay and skew, counted flat from the pad
* utilization of the tiles and of the top's regions, and the channel widths
* the 13-cycle bound
* the idle and half-load power ratios, and the share of gated flops
* current density on every segment of the power grid

RTL freeze
----------

The RTL is frozen at commit 510b014, which mended three faults in legal
use after the first freeze at b24ea4a: the tiles took LANES at its default, the
list SRAM address was cleared by ``rst_n``, and the trunk's reset tail did not
cover the release spread that the constraints admit (run record *RTL
repairs 1*). A later change of the RTL needs a reason from a sign-off
report, a review finding or a failing test, and is recorded in ``runs/``
with that reason. Testbench runs that catch surviving mutants may still be
added. The 160 MHz grade is built from the same frozen RTL, since no report
of that grade named a path that only the RTL could fix (run record *160 MHz
sign-off 1*).
