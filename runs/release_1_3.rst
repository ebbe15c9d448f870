Release 1.3
===========

Release 1.3 carries the RTL repairs of run record *RTL repairs 1* (the
tiles' lanes from the package ``sca_config``, the list SRAM address free of
``rst_n``, and the trunk's reset tail of eight edges) into both grades, on
the layouts of commit d5a689a: the banks' clock on branches of their own
and the 160 MHz crosstalk work since release 1.2. Outlines, pad ring,
partition, power grid and the spare cells are those of release 1.2.

Fresh clones
------------

Commit 9bffe38, whose build inputs are those of d5a689a (the later commits
change documents, pictures and recorded figures only), was built at each
grade in a fresh clone of main with ``build/`` an empty folder:

.. code-block:: sh

   make chip-gds tile-views GRADE=160     # 2,594 s
   make chip-gds tile-views               # 2,106 s

Each grade came out byte for byte as the layout of the working clone in
which its record run was made (section Record runs), compared by SHA-256:
the chip's and the tile's final DEF, netlist and GDS and the tile's timing
views. The 140 MHz chip's GDS is ``4617e43f9896d589...``, the 160 MHz
chip's ``2d099ee0a4809ce0...``. The record runs therefore stand for a
build from the committed files.

Record runs
-----------

At 140 MHz the record run is that of run record *RTL repairs 1*, section
Record run of d5a689a: ``make signoff-tile signoff-chip
SIGNOFF_ARGS=--record`` and the own checks of ``make signoff``, in a
working clone carried forward from commit a00fa13 to d5a689a.

At 160 MHz the working clone of the same record, brought to commit 9bffe38
(every flow stage's inputs unchanged), ran ``make signoff-tile signoff-chip
GRADE=160 SIGNOFF_ARGS=--record`` and then the own checks of ``make
signoff`` (``scripts/run_checks.sh`` over ``SIGNOFF_CHECKS``, each at
``@160``). The own checks started once sign-off's IR analysis had passed,
and ran beside its DRC and LVS.

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   28 passed, 0 failed      (own checks at 160 MHz)

The 160 MHz chip: setup +0.192 ns at the slow corner and hold +0.146 ns at
the fast one over func, shift and capture; static IR drop 1.90 % (22.8 mV),
with the tile's 0.46 % 2.36 % over both levels against 3 %; DRC clean,
density included, and LVS clean; cell area 340,784 um2; power 234.95 mW
(sign-off's figure, which counts the scan flops' clock pins twice). The own
checks gave the figures of the partial run of run record *RTL repairs 1*
again (flat setup +0.192 ns, hold +0.136 ns; flat skew 0.66 ns; under the
crosstalk bound +0.137 ns and +0.132 ns), and the chip's current density,
which needs sign-off's IR analysis, peaks at 0.61 of the DC limit on
TopMetal1 (Metal1 0.39).

``runs/signoff.csv`` holds the figures of these record runs at both
grades.

Hand-off
--------

``make handoff`` on the 140 MHz record layout failed its read-back of the
chip's timing model at the slow corner:

.. code-block:: text

   sca_chip_slow: 78 port paths compared, model minus flat from -0.1527 to 0.0014 ns, 6 left out
     max host_out_data[0]: model 0.7612, flat 0.9139 ns
   model compare: FAIL

The comparison allowed the model a fixed 0.15 ns of pessimism, which the
first hand-off had set just above its largest difference (0.140 ns, run
record *Hand-off 1*), for the credit of the clock path that launch and
capture share and that a model, holding no clock tree, cannot carry. The
flat path of ``host_out_data[0]`` launches at ``u_host_tx`` on the host
clock tree and is captured against ``host_out_clk``, forwarded from a leaf
of the same tree: flat timing credits 0.183 ns of common path pessimism,
the model 0.040 ns. Without that credit (the timer's common path
pessimism removal switched off in both runs) the model gives 0.7211 ns and
flat timing 0.7304 ns. The two clock paths share the host tree down to its
second level (``clkbuf_2_2__f__01153_``), and on this layout the credit of
that shared part passed the allowance.

Commit be92f4e makes the comparison follow its own reason instead of a
fixed figure: each port path is timed twice, with and without the common
clock path's credit; without it model and flat must agree within 15 ps
either way, and with it the model may gain nothing beyond 15 ps.
``handoff-bad`` has a new bad input, the model's slow-corner timing of
``host_out_data[0]`` made 50 ps slower, which the old allowance would have
passed, and the new comparison fails it (``without the credit, model
0.6711, flat 0.7304 ns``).

The working clones of the record runs, at commit be92f4e with clean
trees, then ran ``make handoff`` and ``make handoff-bad`` at each grade.
At 140 MHz:

.. code-block:: text

   model sca_chip_slow: 78 port paths compared, model minus flat from -0.1527 to 0.0014 ns,
     without the common clock path's credit from -0.0094 to 0.0014 ns, credit lost up to 0.1433 ns, 6 left out
   model sca_chip_typ: ... without the credit from -0.0044 to 0.0018 ns, credit lost up to 0.0929 ns
   model sca_chip_fast: ... without the credit from -0.0006 to 0.0010 ns, credit lost up to 0.0640 ns
   handoff: build/handoff, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input

At 160 MHz:

.. code-block:: text

   timing sca_tile_func_slow: 9410 endpoints, largest slack difference 0.0001 ns,
     worst setup 0.4849 (sign-off 0.4850), worst hold 0.4113 (sign-off 0.4113)
   timing sca_chip_func_fast: 18216 endpoints, largest slack difference 0.0000 ns,
     worst setup 2.5796 (sign-off 2.5796), worst hold 0.1463 (sign-off 0.1463)
   model sca_chip_slow: 78 port paths compared, model minus flat from -0.1446 to 0.0028 ns,
     without the common clock path's credit from -0.0111 to 0.0028 ns, credit lost up to 0.1335 ns, 6 left out
   model sca_chip_typ: ... without the credit from -0.0039 to 0.0019 ns, credit lost up to 0.0846 ns
   model sca_chip_fast: ... without the credit from -0.0004 to 0.0012 ns, credit lost up to 0.0567 ns
   handoff: build/handoff_160, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input

Every timing run of the hand-off files (both levels, every mode and
corner, 30 runs) agreed with sign-off's own endpoint by endpoint within
0.5 ps, against the check's tolerance of 5 ps.

Release runs
------------

Commit b29057b holds the record runs' figures and is release 1.3. The
fresh clones of section Fresh clones were checked out at it with clean
trees, and each grade ran the targets of ``make signoff`` with
``SIGNOFF_ARGS=--release``: the build targets (every flow stage's inputs
unchanged; the tile's abstract and the pictures made, the pictures byte for
byte those in ``runs/``), the tile's and the chip's sign-off one whole run
at a time, and the own checks over ``SIGNOFF_CHECKS``; then ``make
handoff`` and ``make handoff-bad``. The release runs' record check
compared every main figure with ``runs/signoff.csv`` and passed at all
four levels. Both hand-off manifests name commit b29057b with a clean
tree.

.. code-block:: text

   SIGNOFF PASS sca_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip: 31 passed; not applicable: frozen, rebuilt, faults
   28 passed, 0 failed      (own checks at 140 MHz)
   handoff: build/handoff, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input
   SIGNOFF PASS sca_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip_160: 31 passed; not applicable: frozen, rebuilt, faults
   28 passed, 0 failed      (own checks at 160 MHz)
   handoff: build/handoff_160, 29 files, read back in 26 checks
   handoff-bad: every read-back failed on its bad input

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
b29057b: 34 passed, 0 failed, in 995 s.

Metal-only change on the release layout
---------------------------------------

In the 140 MHz release clone, after its release runs, ``make
eco-demo-metal-tile`` made the tile's metal-only change of run record
*Metal-only change 1* on the release 1.3 tile, with the patch and layout
script as committed (``tests/cases/eco_metal_tile.*``):

.. code-block:: text

   metal: changed, 3 spares, 10 nets routed, 0 route markers, 0 antenna nets, 0 cells changed, in 8 s
   base layers: 7 layers equal between build/sca_tile/final/sca_tile.gds and build/eco_metal/tile/final/sca_tile.gds
   SIGNOFF PASS sca_tile_metal: 30 passed; not applicable: macros, rebuilt, levels, faults

It took the spares of group 18 (a NOR2, a NAND2 and a NOR3), and slack
was unchanged at both corners (setup +0.706 ns slow, hold +0.112 ns
fast, by the layout script's own timing). The run was not a record run, so
the ``sca_tile_metal`` rows of ``runs/signoff.csv`` are still those of
release 1.2's layout. The chip's metal-only change
(``make eco-demo-metal-chip``), with its own GDS steps and whole chip
sign-off, and both changes at 160 MHz were not run on the release 1.3
layouts.
