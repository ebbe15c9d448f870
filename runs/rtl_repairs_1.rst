RTL repairs 1
=============

Three faults broke a rule of the specification in legal use, and commits
a00fa13 and 510b014 mend each at its cause. This record gives the faults, the tests
that show them, the layout runs of both grades that followed, and what was
left unrun.

Faults and repairs
------------------

**LANES at the tiles.** ``sca_chip`` instantiated its four tiles without a
parameter override, so each tile was elaborated at its default of 16 lanes
and took only the low 256 bits of the row. At ``LANES = 20`` bank 4 (lanes
16 to 19) never reached the gather crossbar, and a problem of degree 39
lost 8 of each spin's entries. Commit a00fa13 passed ``LANES`` to the tiles,
and ba7a1a4 gave the chip's synthesis box the parameter. The tile's
sign-off refused that override: it runs the chip's testbench with the
tile's netlist in ``u_tile0``, so the chip's RTL is a bench file there, and
its design check read

.. code-block:: text

   fail bench/parameters: 4 overrides of the design's parameters: rtl/chip/sca_chip.sv:407 sca_tile #, ...
   error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/chip/sca_chip.sv:408:6: Parameter not found: 'LANES'

Commit 510b014 sets ``LANES`` once, in the package ``sca_config``, which
the chip and the tile both import, reverts ba7a1a4, and instantiates the
tiles as before. The tile and chip netlists at 16 lanes are byte for byte
those of a00fa13.

**List SRAM address in reset.** ``list_bank`` cleared ``row_address``, which
drives ``A_ADDR`` of all four of its macros, in the same asynchronous block
as the enables. The macro asks up to 0.85 ns of hold on ``A_ADDR`` at the
slow corner, against about 0.37 ns on ``A_WEN`` and ``A_MEN``, so an
assertion of ``rst_n`` near a write's edge could drop address bits inside
that window while the enable was still taken, and write the entry into
another spin's row. The address register has no reset now, and every
access loads it at the edge that raises the bank's enable.

**Release spread.** The trunk ran one edge past the release in
``u_core_reset``. A copy of ``reset_sync`` on the trunk whose release came
more than about a period later got no edge for its second stage and
stayed in reset with its clock stopped, and the first trunk edge of the
next access met its flops still in reset. The only bound on these paths is
the 20 ns of ``set_max_delay`` from the reset pins, which admits nearly
three periods at 140 MHz. The trunk now runs eight edges past the release
(``RESET_TAIL``), and the link opens only at the edge after the tail ends.
At 6.25 ns, with either clock latency under the 5.9 ns limit, the bound
lets a copy's first stage take the release at most six edges after the one
in clock_root, one of them for a late first stage, and the copy releases
at the next edge, two edges inside the tail (*Specification*, section
Resets).

Tests
-----

Each test runs in CI, with a bad case that must fail.

``make lanes`` sets ``sca_config`` to 20 lanes by a patch and runs the chip
with entries of +5 and -5
in lanes 16 to 19 of first and continuation rows and a bank 1 control, and
reads back all 512 spins. ``make lanes-bad`` gives the tile a ``LANES``
parameter of its own at 16, as before the repair, and must fail on bank 4
alone:

.. code-block:: text

   LANES FAIL: case a spin 0 reads 0, not 1; case b spin 0 reads 0, not 1; case c spin 0 reads 1, not 0; case d spin 0 reads 1, not 0;

``make reset-spread`` holds the release into ``u_reset_cluster`` back 2 and
6 core edges behind ``u_core_reset``'s first stage, then writes and reads
the state, and runs once with a loaded seed after a second ``rst_n``. Both
pass on main. ``make reset-spread-bad`` puts back the one-edge tail, which
must lose the state write at 2 edges and still pass at 1:

.. code-block:: text

   RESET_SPREAD FAIL: state write after power-up, spin 0 reads 0, not 1, 1 spins differ; run with seed 5ca13e71 after rst_n, spin 0 reads 0, not 1, 13 spins differ;

The repaired tail passes up to 8 edges and fails at 9, as the tail's
length sets.

Zero-delay simulation cannot show the SRAM address fault. ``make
sram-inputs`` checks its cause on the synthesized netlist instead: no
register whose clear or preset can be active reaches ``A_ADDR``, ``A_DIN``
or ``A_BM`` of the 16 macros. Main passes (2,176 pins, 288 registers). The
netlist of commit 4d6cbd0 fails on all 128 address pins, for example
``A_ADDR[0] from u_bank0.row_address[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) with
its reset on _01347_``. ``make sram-inputs-bad`` runs a small netlist with
four faults.

The idle-clocks check's limit on the trunk's edges after a release is now
eight. The mutant renumbering and the mutant proofs' helper fact are in
run record *Mutant proofs*, section Proofs after the RTL repairs.

Clock tree
----------

The first layouts of the repaired RTL failed global routing at both grades
(``GRT-0232``, routing congestion too high, in the route stage's repair).
At 140 MHz, hold after the first global route was -0.809 ns at the slow
corner (1,286 endpoints, against -0.141 ns in the layout of 4d6cbd0
rebuilt on the same machine), and the repair's 2,214 hold buffers
overflowed the list wires beside the banks. The worst path ran into
``A_ADDR[6]`` of a bank 3 SRAM, whose clock came through a buffer of 1.081 ns
on the global routes against 0.264 ns estimated at placement:

.. code-block:: text

   0.312    2.209 ^ clkbuf_leaf_0__01191_/X (sg13g2_buf_16)
   1.081    3.290 ^ clkbuf_leaf_5__01191_/X (sg13g2_buf_8)
   0.512    3.802 ^ u_bank3.g_bank[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder had put the buffers for the banks' clock gates in the
margin lanes, since the gates' pin channels are fences that hold only
their own cells, and ``clkbuf_leaf_0`` drove other leaf buffers from
x = 650 to 2650 um. The layout of 4d6cbd0 has a tree of the same kind,
so it stood one placement away from the same failure. At 160 MHz the
deeper tree of ``cts_buffer_distance`` left the tiles' registers 1.05 ns
after the top's (5.96 against 4.905 ns), and hold on the list wires
overflowed the same way.

Commit b477b32 gives each side of the tiles a branch of its own under the
trunk's rule, with one sg13g2_buf_16 at the trunk's end, one where the
central corridor meets the banks' inner channels and one beside each
bank's control gate. The tree builder builds only the trees behind the
gates and around the cluster's registers, and delay cells bring the banks'
reset synchronizers, the cluster and the tiles to the gated registers
(*Floorplan*, section Clock structure). A first version with a repeater
every 400 um along each bank's own path put two repeaters and two wires
into the tile channel between tiles 0 and 1 and overflowed there at
160 MHz. In working builds:

==============================================  ===============  ===============
Route stage, working builds                     140 MHz          160 MHz
==============================================  ===============  ===============
gated registers at the clock tree step          3.697 ns         3.688 ns
gcell edges over capacity, first global route   1                0
hold after the first global route               -0.360 ns        -0.075 ns
after the route stage's repair, setup, hold     +0.531, +0.159   +0.169, +0.199
detailed route markers                          0                0
==============================================  ===============  ===============

Record run of the branches at 140 MHz
-------------------------------------

Each grade was built in a fresh clone of commit b477b32 from an empty build
folder and brought to a9c2f09, where only synthesis ran again, on the
package form of ``LANES``, and wrote byte for byte the same netlists. At
140 MHz, ``make signoff-tile signoff-chip SIGNOFF_ARGS=--record`` and the
own checks of ``make signoff`` ran at commit 4b18eef. Both sign-offs passed
(tile 28 checks, setup +0.657 ns and hold +0.115 ns; chip 30 checks, setup
+0.432 ns and hold +0.139 ns), and 26 of the 28 own checks passed. Two
failed:

.. code-block:: text

   clock insertion: FAIL, skew 0.9930 ns is over 0.8 ns
   clock insertion slow earliest 3.2231 ns at u_bank2.g_bank[1].u_sram.u_macro/A_CLK
   clock insertion slow latest 4.2413 ns at u_bank3.list_valid$_DFF_PN0_/CLK
   coupling nets chip: missed clock clknet_0__01200_ 0.528 (32.483 of 61.491 fF), 336.2 um routed over a 335.8 um span, rule CTS_NDR_0, under 2x on TopMetal1, driven by clkbuf_0__01200_/X (sg13g2_buf_8)

On the branches every gate of a bank hangs on one buffer, so each gate's
tree kept its own depth, which the tree builder's tree above the gates had
balanced before. And the roots of two trees behind the banks' gates sat on
the tree builder's rule, which keeps single spacing on TopMetal1, as the
160 MHz grade's root had before 9ff76a9. The run is void, and its figures
are not kept in ``runs/signoff.csv``. The 160 MHz record run was stopped in
its tile sign-off once this was seen.

Commit d5a689a puts delay cells in front of each earlier bank gate until
its registers' mean arrival meets the latest gate's, gives the banks' reset
synchronizers that arrival, turns on ``cts_root_double_spacing`` at both
grades and drops the 160 MHz grade's ``cts_buffer_distance``, since no tree
above the gates is left to the tree builder.

=====================================================  ===============  ===============
Gated registers at the clock tree step                 140 MHz          160 MHz
=====================================================  ===============  ===============
b477b32                                                3.373-4.080 ns   3.394-4.126 ns
d5a689a, working builds                                3.859-4.286 ns   3.622-3.954 ns
=====================================================  ===============  ===============

Record run of d5a689a
---------------------

Both grades were built in working clones whose build folders started empty
at commit a00fa13 and were carried forward through the later commits, every
stage running again where its inputs' content changed, to commit d5a689a.
No fresh clone of d5a689a was built.

At 140 MHz, ``make signoff-tile signoff-chip SIGNOFF_ARGS=--record`` ran at
d5a689a: the tile passed (SIGNOFF PASS, 28 checks) and the chip
passed too (SIGNOFF PASS, 30 checks, setup +0.336 ns, hold +0.136 ns, IR drop 1.66 %, DRC and LVS clean). The project's own checks of ``make signoff`` passed, 28 of 28;
they read the chip sign-off's netlist and parasitics while its DRC was
still running. Under the crosstalk bound the top has setup +0.299 ns and
hold +0.132 ns, flat +0.156 ns and +0.114 ns, and the tile +0.156 ns in its
worst ``tile_id`` context. The flat skew is 0.76 ns (3.70 to 4.46 ns), 0.75 ns
under the bound, and no sensitive net of the 497 over half coupled lacks
twice the spacing.

At 160 MHz only the tile's whole sign-off ran (SIGNOFF PASS, 28 checks,
setup +0.485 ns, hold +0.136 ns). At the chip, ``signoff run
signoff/sca_chip_160.toml --only parasitics,slack,electrical,clocks`` with
an out folder of its own passed (setup +0.192 ns, hold +0.146 ns), and the
own checks that need no more than that ran on its files: 13 of 14 passed.
``make current-density-chip`` could not run, since it takes its currents
from sign-off's IR analysis, which was not run. Under the bound the top and
flat have setup +0.137 ns and hold +0.132 ns, and the flat skew is 0.66 ns
(0.73 ns under the bound). The chip's whole sign-off at 160 MHz, with its
DRC, LVS, IR drop and gate-level checks, was not run before this work
stopped, and the grade's rows in ``runs/signoff.csv`` are still those of
commit 9ff76a9's chip. It ran next, on the same layout (run record
*Release 1.3*, section Record runs).

The release of ``rst_n`` at the seven synchronizers, against each one's
clock (``make release-spread``):

=======================================  ===============  ===============
Spread over the seven copies             140 MHz          160 MHz
=======================================  ===============  ===============
slow corner, latest arrivals             1.537 ns, 0.22   0.644 ns, 0.10
                                         periods          periods
fast corner, earliest arrivals           0.629 ns         0.336 ns
=======================================  ===============  ===============

Against the six edges that the 20 ns bound admits, the layouts use a
quarter of an edge at most.

Not run on main's layouts: a release run, the hand-off, and the two
metal-only changes, whose patches and scripts stay in the tree and last
ran on release 1.2's layouts (run record *Metal-only change 1*). The
hand-off and the release runs followed in run record *Release 1.3*.
