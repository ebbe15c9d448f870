Release 1.2
===========

Release 1.2 adds spare cells and a metal-only change path, a bound on
crosstalk, and the layout items left open at release 1.1, at both grades,
with the RTL (b24ea4a), the outlines, the pad ring, the partition and the
clock plan unchanged.

First record runs
-----------------

Each grade was built and judged in a fresh clone of main with ``build/``
a new link to an empty cache folder outside the checkout:

.. code-block:: sh

   make tile-finish tile-views tile-abstract tile-picture chip-gds chip-picture
   make signoff SIGNOFF_ARGS=--record
   make handoff
   make handoff-bad

and the same with ``GRADE=160``. The first clones, of commit 1a605ac, gave
the failures that run record *Crosstalk bound 1* describes, and the layouts
were built again from commit 840c976 (140 MHz) and bb6bd30 (160 MHz),
which differ only in the power check's match of spare names. At 140 MHz
the power check and its failing case had failed in the record run on the
top's spare names and were run again in the same clone after that fix
(``make power-ratio power-ratio-bad``, both passed). The hand-off of
either grade failed first on the tiles' open spare outputs and was built
again after commit a3658e5. The metal-only changes ran in the 140 MHz
clone after its sign-off (run record *Metal-only change 1*).

``signoff run --release`` was not run on these layouts: the record runs,
the metal-only changes and the hand-offs took that session's time, one
whole sign-off at a time. The release bars ran later, on commit 2f0f362
(section Release runs).

Verdicts of the first record runs
---------------------------------

At 160 MHz the chip's sign-off failed on one Metal2 density window, and
the hand-off's read-back refused that run (``sign-off match: FAIL``), so
the grade's hand-off was not built. The window is listed in
``signoff/pending``; the project's own probe of the same GDS, 800 um
windows on a 100 um raster, found the least Metal2 coverage at 24.74 %
over the west tiles, where the tiles' wires take about 12 %, against
25.27 % at 140 MHz. A copy of the Metal2 fill with 0.43 um spacing and
four passes raised that window to 25.03 % in the probe, and the kit's
density deck (``density.drc``, run by hand in KLayout) found no marker on
the GDS with that fill and one, M2Fil.h, on the GDS as built. The denser
fill was not taken into the flow, since it would change the 140 MHz GDS
that had been signed off, and it is untried at sign-off: it is the first
step for the next layout of the grade.

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   26 passed, 0 failed      (own checks at 140 MHz, power check and its case run again)
   handoff: build/handoff, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input      (140 MHz)
   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL sca_chip_160 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
       drc rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00)
   24 passed, 2 failed      (own checks at 160 MHz: signoff-chip, crosstalk-bound-chip)

Second record runs
------------------

Commit 60a290f took the denser Metal2 fill into the flow at both grades:
Metal2 fill keeps 0.43 um from metal and from other fill (the kit asks
0.42 um) and takes four passes into what each raster leaves. On the GDS
of the 160 MHz record run above, with its fill made again by the new
script, sign-off's DRC (``signoff run signoff/sca_chip_160.toml --only
drc``) found nothing under the pending row of the density window, and
passed all else; commit d5423d1 took the row out. Commit 8040644 tried a
fifth change for the crosstalk bound, which failed at both grades and was
taken out again by commit 174500a (run record *Crosstalk bound 1*).

Commit d5423d1 was then built at each grade in a fresh clone with an
empty build folder, by the commands of the first record runs. Each grade
reproduced its layout: the pictures of both levels are byte for byte
those of the first record runs, and the 160 MHz chip's GDS is the one
that the DRC run above judged. Every figure that sign-off recorded came
out as in the first record runs (``runs/signoff.csv`` was written again
with the same values), as did the crosstalk bound's worst slacks and
skews at every level of both grades, so the tables below hold for both
runs.

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   26 passed, 0 failed      (own checks at 140 MHz)
   handoff: build/handoff, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input      (140 MHz)
   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   failed: crosstalk-bound-chip
   25 passed, 1 failed      (own checks at 160 MHz)
   handoff: build/handoff_160, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input      (160 MHz)

The one own check that failed is the 160 MHz chip's crosstalk bound
(flat setup -2.0515 ns, hold -0.0207 ns), listed in ``signoff/pending``.
Both bars in one run (``make signoff SIGNOFF_ARGS="--release --record"``,
tried first at 140 MHz) are refused by sign-off
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the release runs came after these, from
the commit that holds their figures (section Release runs).

Release runs
------------

Commit 2f0f362 holds the second record runs' figures and is release 1.2.
Each grade was built from it in a new fresh clone with an empty build
folder (``make tile-finish tile-views tile-abstract tile-picture chip-gds
chip-picture``, with ``GRADE=160`` for the grade), then ``make signoff
SIGNOFF_ARGS=--release`` and ``make handoff`` ran, whose manifests name the
release commit. The release runs' record check compared every main
figure with ``runs/signoff.csv``. Each chip's GDS came out byte for byte
as in the second record run of its grade.

.. code-block:: text

   SIGNOFF PASS sca_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip: 31 passed; not applicable: frozen, rebuilt, faults
   26 passed, 0 failed      (own checks at 140 MHz)
   handoff: build/handoff, 29 files, read back in 26 checks
   SIGNOFF PASS sca_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip_160: 31 passed; not applicable: frozen, rebuilt, faults
   failed: crosstalk-bound-chip
   25 passed, 1 failed      (own checks at 160 MHz)
   handoff: build/handoff_160, 29 files, read back in 26 checks

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
2f0f362: 25 passed, 0 failed. The two metal-only changes then ran in the
140 MHz release clone and passed their sign-off (run record *Metal-only
change 1*, section On the release layout).

Main since the release
----------------------

Commit 7f26bb7 changes the 160 MHz chip's ECO stage (run record *Crosstalk
bound 1*, section Seventh attempt) and deletes old congestion reports
ahead of each route stage's global route. Each grade was built from it in
a fresh clone with an empty build folder. The 140 MHz chip's and tile's
GDS and the 160 MHz tile's came out with the SHA-256 of the release's
(``39b4f3ea...`` for the 140 MHz chip), so their record and release runs
stand. At 160 MHz, ``make signoff GRADE=160 SIGNOFF_ARGS=--record``,
``make handoff GRADE=160`` and ``make handoff-bad GRADE=160`` ran in that
clone, and ``make eco-demo-metal-chip GRADE=160 SIGNOFF_ARGS=--record``
after them:

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   failed: crosstalk-bound-chip
   25 passed, 1 failed      (own checks at 160 MHz)
   handoff: build/handoff_160, 29 files, read back in 26 checks
   metal: changed, 2 spares, 7 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 14 s
   base layers: 17 layers equal between build/sca_chip_160/final/sca_chip.gds and build/eco_metal_160/chip/final/sca_chip.gds
   SIGNOFF PASS sca_chip_metal_160: 31 passed; not applicable: rebuilt, faults, record

``make handoff-bad GRADE=160`` passed. No release run was made of the
commit. ``runs/sca_chip_160.png`` shows this layout; release 1.2's picture
is the one of commit 2f0f362.

Sign-off's worst slack of the 160 MHz chip of 7f26bb7, in ns:

=====  =======  ==========  ===========  ===========  ===========  ===========
Grade  Level    Mode        Setup slow   Setup fast   Hold slow    Hold fast
=====  =======  ==========  ===========  ===========  ===========  ===========
160    chip     func        +0.166       +2.667       +0.348       +0.092
160    chip     shift       +13.555      +17.488      +0.348       +0.092
160    chip     capture     +13.555      +17.488      +0.348       +0.092
=====  =======  ==========  ===========  ===========  ===========  ===========

Under the crosstalk bound, on sign-off's parasitics, setup at the slow
corner and hold at the fast one, in ns:

=====  ========  ========  ==============================================  ========  ==============================================
Level  Mode      Setup     Worst setup endpoint                            Hold      Worst hold endpoint
=====  ========  ========  ==============================================  ========  ==============================================
top    func      +0.164    ``u_bank2.g_bank[3].captured[1]``               -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
top    shift     +13.363   ``u_bank2.list_valid`` (reset pin)              -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
top    capture   +13.363   ``u_bank2.list_valid`` (reset pin)              -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
flat   func      -0.185    ``u_tile1/u_state.state_read_data[9]``          -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
flat   shift     +13.363   ``u_bank2.list_valid`` (reset pin)              -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
flat   capture   +13.363   ``u_bank2.list_valid`` (reset pin)              -0.008    ``u_bank0.g_bank[0].u_sram.u_macro/A_DIN[12]``
=====  ========  ========  ==============================================  ========  ==============================================

The tile alone under the bound is as in the release's runs (+0.208 ns
setup, +0.115 ns hold).

Antennas under a stricter deck
------------------------------

The tiles' abstracts carry no antenna values, so a net across a tile's
edge can break the antenna rule in the GDS while the router's check
passes, and the kit's antenna deck passes most such nets, since it counts
a driver that only a higher metal joins. Sign-off's notes on closing give
a stricter reading of that deck: a copy of the kit's ``antenna.drc``,
altered at run time by a ``sed`` that counts no diode for the ratio
(neither the copy nor the command is in the repository). It ran with
KLayout on three chip GDS files from the cache of this session's builds,
one thread each:

.. list-table::
   :header-rows: 1

   * - Chip GDS
     - Markers
     - Time
   * - 140 MHz, release 1.2 (2f0f362; the same file as 7f26bb7's)
     - none, in all seven rule groups (Ant.a to Ant.i)
     - 41 min 55 s
   * - 160 MHz, release 1.2 (2f0f362)
     - none
     - 41 min 59 s
   * - 160 MHz, 7f26bb7
     - none
     - 36 min 2 s

The deck was not seen to fail on a bad input here, and it is no make
target; the tiles' own GDS were not run through it.

Worst paths, nominal
--------------------

Sign-off's worst setup (slow corner) and hold (fast corner) slack of each
level, mode and corner of the record runs, in ns.

=====  =======  ==========  ===========  ===========  ===========  ===========
Grade  Level    Mode        Setup slow   Setup fast   Hold slow    Hold fast
=====  =======  ==========  ===========  ===========  ===========  ===========
140    tile     func        +0.657       +1.405       +0.364       +0.115
140    tile     shift       +33.515      +34.263      +0.364       +0.115
140    chip     func        +0.373       +3.179       +0.412       +0.138
140    chip     shift       +14.563      +17.903      +0.412       +0.138
140    chip     capture     +14.563      +17.903      +0.412       +0.138
160    tile     func        +0.512       +1.287       +0.411       +0.135
160    tile     shift       +33.362      +34.137      +0.411       +0.135
160    chip     func        +0.166       +2.692       +0.168       +0.040
160    chip     shift       +13.716      +17.545      +0.168       +0.040
160    chip     capture     +13.716      +17.545      +0.168       +0.040
=====  =======  ==========  ===========  ===========  ===========  ===========

Worst paths under the crosstalk bound
-------------------------------------

``make crosstalk-bound-tile`` and ``make crosstalk-bound-chip`` on
sign-off's parasitics, setup at the slow corner and hold at the fast one,
in ns, with the endpoint of each worst path.

=====  =====  ========  ========  ==============================================  ========  =====================================================
Grade  Level  Mode      Setup     Worst setup endpoint                            Hold      Worst hold endpoint
=====  =====  ========  ========  ==============================================  ========  =====================================================
140    tile   func      +0.266    ``u_state.state_read_data[5]``                  +0.114    ``u_gather.gather_weight[68]``
140    tile   shift     +33.125   ``u_state.state_read_data[5]``                  +0.114    ``u_gather.gather_weight[68]``
140    top    func      +0.344    ``u_host_rx.data_in[14]``                       +0.099    ``u_host_tx.u_fifo.read_binary[1]``
140    top    shift     +14.331   ``u_bank0.list_first`` (recovery)               +0.099    ``u_host_tx.u_fifo.read_binary[1]``
140    top    capture   +14.331   ``u_bank0.list_first`` (recovery)               +0.099    ``u_host_tx.u_fifo.read_binary[1]``
140    flat   func      +0.156    ``u_tile3/u_state.state_read_data[5]``          +0.099    ``u_host_tx.u_fifo.read_binary[1]``
140    flat   shift     +13.803   ``u_tile2`` clock gate of a state word          +0.099    ``u_host_tx.u_fifo.read_binary[1]``
140    flat   capture   +13.803   ``u_tile2`` clock gate of a state word          +0.099    ``u_host_tx.u_fifo.read_binary[1]``
160    tile   func      +0.208    ``u_gather.gather_state[12]``                   +0.115    ``state_read_data[7]`` (output)
160    tile   shift     +33.102   ``u_state.write_index[7]``                      +0.115    ``state_read_data[7]`` (output)
160    top    func      -1.704    ``u_packet_engine.tx_data[0]``                  -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
160    top    shift     +13.568   ``u_bank2.list_valid`` (recovery)               -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
160    top    capture   +13.568   ``u_bank2.list_valid`` (recovery)               -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
160    flat   func      -2.052    ``u_packet_engine.tx_data[0]``                  -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
160    flat   shift     +13.568   ``u_bank2.list_valid`` (recovery)               -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
160    flat   capture   +13.568   ``u_bank2.list_valid`` (recovery)               -0.021    ``u_bank0.g_bank[3]`` SRAM ``A_DIN[23]``
=====  =====  ========  ========  ==============================================  ========  =====================================================

The skew under the bound (the flat spread of the late arrivals at the slow
corner, every clock net with its late set) was 0.728 ns at the 140 MHz
chip and 0.154 ns in the tile. At 160 MHz it was 0.614 ns at the chip and 0.163 ns in the tile.

Figures
-------

=============================================  ====================  ====================
Figure                                         140 MHz               160 MHz
=============================================  ====================  ====================
tile setup, slow corner                        +0.657 ns             +0.512 ns
tile hold, fast corner                         +0.115 ns             +0.135 ns
chip setup, slow corner                        +0.373 ns             +0.166 ns
chip hold, fast corner                         +0.138 ns             +0.040 ns
flat setup and hold, every mode                +0.374, +0.115 ns     +0.165, +0.040 ns
flat clock insertion, slow corner              3.55 to 4.21 ns       3.67 to 4.26 ns
flat clock skew (limit 0.8 ns)                 0.66 ns               0.59 ns
sign-off's ``clock_skew_ns``                   1.04 ns               0.91 ns
tile IR drop (limit 1.0 %)                     0.34 %                0.47 %
chip IR drop (limit 2.0 %)                     1.65 %                1.89 %
current density, chip, worst layer             0.53 (TopMetal1)      0.60 (TopMetal1)
current density, tile, Metal1                  0.40                  0.66
chip cell area, without fill                   338,554 um2           310,591 um2
sign-off power, chip                           207.3 mW              234.1 mW
=============================================  ====================  ====================

Sign-off's ``clock_skew_ns`` counts the top's own registers and lockup
latches in every mode, and its largest value is a lockup latch counted at
its falling edge in shift (*Timing*, section Clock skew); it rose from
0.92 ns at release 1.1 with the chip's new clock routing and is not the
specification's measure, which is the flat skew.
