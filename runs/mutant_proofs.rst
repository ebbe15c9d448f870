Mutant proofs
=============

The last sign-off runs left eight survivors of the mutants check: 30, 95,
110 and 111 in the tile's draw and 11, 93, 96 and 107 in the chip's. Six of
them are proved to change nothing that the chip shows, and
``make mutant-proofs`` repeats those proofs from committed files. For each
mutant it copies ``rtl/`` into ``build/mutant_proofs/<N>``, applies
``tests/mutants/<N>.patch``, which writes the mutant as sign-off describes it,
and runs the proof. It then applies ``<N>_broken.patch`` to a fresh copy,
which writes a variant of the same line that does change the design, and
runs the same context against it, which must fail. The target fails if a
proof does not pass, gives no answer or runs past 40 minutes, or if a broken
variant passes. A missing tool stops it before the first run.

The equivalence checker proves 95 and 96 (``EQUIV_MUTANT`` in the tools'
make include), comparing a synthesis of the mutated copy with the RTL from a
reset. It gave no answer for the other four, and for those SymbiYosys runs
a miter of the RTL and the mutated copy, read as two libraries of one
design. The clock gate is its latch and gate, the clock is free, the
asynchronous resets act as they are, and k-induction is strengthened by
helper facts that are proved along with the outputs. A broken variant runs
without the helper facts, so that only a difference at the outputs can fail
it, and with PDR, which found the trace of 93's variant at step 28 in 43 s
(121 s in a later run) where bounded checking had not reached it after six
minutes.

The run below was made at commit 25cc482 with the new files uncommitted,
with ``make -f Makefile -f scripts/mutant_proofs.mk mutant-proofs`` and 3
threads. It took 5 min 47 s.

.. code-block:: text

     96  passed    159 s +   1 s  proof pass (equivalent); broken variant fail (not equivalent)
     95  passed     66 s +   5 s  proof pass (equivalent); broken variant fail (not equivalent)
     93  passed     24 s +  43 s  proof pass (k-induction, 12 steps); broken variant fail (miter.outputs fails in step 28)
     30  passed      5 s +   8 s  proof pass (k-induction, 10 steps); broken variant fail (miter.outputs fails in step 8)
    110  passed      4 s +   7 s  proof pass (k-induction, 10 steps); broken variant fail (miter.outputs fails in step 6)
    111  passed     11 s +  13 s  proof pass (k-induction, 16 steps); broken variant fail (miter.outputs fails in step 16)
   mutant-proofs: 6 of 6 passed

Results
-------

====  ====================================  ======================================  ======================  ====================================  ========
No.   Mutant                                Context of the proof                    Result                  Broken variant (must fail)            Time (s)
====  ====================================  ======================================  ======================  ====================================  ========
96    packet_engine.sv:156,                 packet_engine, all inputs free          equivalent              load inverted: not equivalent         159 + 1
      ``register_address`` loaded in
      every header cycle
95    spin_decide.sv:78, decide gate        tile 0 behind reset_sync, its           equivalent              gate stuck closed: not equivalent     66 + 5
      always open                           broadcast back through bcast_net to
                                            port 0; other ports free
93    sweep_ctrl.sv:269, load of            sweep_ctrl, all inputs free             k-induction, 12 steps   never loaded: outputs differ in       24 + 43
      ``penalty_high`` inverted                                                                             step 28
30    tile_ctrl.sv:108, ``accum_valid``     reset_sync (func), tile_ctrl,           k-induction, 10 steps   unreset and held through the reset:   5 + 8
      unreset                               spin_decide; other inputs free                                  outputs differ in step 8
110   spin_decide.sv:59, ``field_valid``    as for 30                               k-induction, 10 steps   as for 30: outputs differ in step 6   4 + 7
      unreset
111   tile_ctrl.sv:98, ``~list_first_q``    clock_root, sweep_ctrl, list bank 0,    k-induction, 16 steps   ``continuation_due`` stuck at 1       11 + 13
      stuck at 1                            tile_ctrl and its copy; SRAM data                               instead: outputs differ in step 16
                                            free
11    clock_root.sv:96, run gate open in    none                                    survives, caught by
      idle                                                                          the idle clocks check
107   list_bank.sv:108, bank 3              none                                    survives, caught by
      ``read_sampled`` unreset                                                      the idle clocks check
====  ====================================  ======================================  ======================  ====================================  ========

PDR does not look for the shortest trace, so the step at which a broken
variant fails can differ between runs (111's failed at step 18 in a run from
a clean login shell).

Equivalence checker attempts
----------------------------

Each mutant proved with SymbiYosys was first given to the equivalence
checker, with free registers, ``scan_en`` held at 0 and a reset of two or
three ticks.

====  ==============================================  =============================================================
No.   Context                                         Outcome
====  ==============================================  =============================================================
93    sweep_ctrl                                      no answer when its budget ran out at 1,210 s
110   sca_tile behind reset_sync                      no answer after 12 min, and none with unset registers chosen
                                                      after the reset; without reset_sync, a difference in frame
                                                      18 after a reset pulse that ends between two clock edges
30    sca_tile behind reset_sync                      a difference in frame 22, only through a clock edge counted
                                                      as the end of a clear (9 s); with such edges left out, no
                                                      answer at 471 s of a 10 min budget
111   packet engine, clock_root, sweep_ctrl, list     no answer at 374 s of a 10 min budget
      bank 0 and tile_ctrl, host link free
95    sca_tile behind reset_sync, broadcast back      equivalent in 81 s, so the target uses the checker for 95
      to port 0 through bcast_net
====  ==============================================  =============================================================

The runs for 30, 95 and 111 took 3 threads, and all but the first for 30
left out a clock edge that meets the end of a clear, as ``EQUIV_MUTANT``
does. Every core reset is
released by a synchronizer one clock-to-output delay after an edge, so such
an edge cannot occur in the chip. The earlier proof of 96 counted these
edges, with a two-tick reset, and also passed.

What the proofs assume
----------------------

* Both copies power up alike, apart from the registers that a mutant leaves
  without reset, and in reset. ``test_mode`` and ``scan_en`` are 0, except in
  the proof of 93, where ``scan_en`` and the reset are free.
* The clock gate cell is modelled as a latch open while the clock is low and
  an AND gate. The list SRAM's read data is free.
* The RTL's own assertions are not read, because the formal front end does
  not take them.
* 30 and 110 hold in func mode, where reset_sync releases the tile's reset on
  a clock edge. In test mode the pin reaches the tile directly, and a reset
  released with no clock edge inside it shows both mutants. The reset rule of
  *Integration notes*, section Power-up and reset (at least 100 ns with both
  clocks running) excludes that, but the test-mode case with that rule as an
  assumption was not proved.
* 95 is proved for tile 0 on port 0. The other tiles differ only in the
  number of their port and of their slice of the state, and every tile takes
  a port's index and state only with its valid.
* 95 and 96 hold from a reset of at least three ticks, with no clock edge at
  the end of a clear.
* 111 holds with the packet engine's outputs held to what it can send: a
  start only outside a run and with rows and sweeps, and list writes ended
  before a start. This is what the packet engine's RTL sends, but it is not
  proved here. Rows of consecutive sweeps are then at least eight cycles apart, so
  ``continuation_due`` has always cleared before a sweep's first row.
* 93 is a difference of one cycle in when ``penalty_high`` is loaded, and
  ``penalty_fixed`` and ``penalty_factor`` cannot change in that cycle.

Survivors without a proof
-------------------------

11 and 107 survive sign-off's mutants check with no proof. The project's
own check of the idle clocks (next section) catches both, but its
testbench is not one of sign-off's. Both change the design only while it
is idle. 11 leaves the trunk clock running outside runs, and 107
lets bank 3's SRAM clock pulse once inside a reset, with ``A_MEN`` low, into
a capture register that is reloaded before any row is read. Three attempts
were made:

* A checker bound inside the design, to every ``sg13g2_slgcp_1`` and to
  ``sca_tile``, caught 11 and 107 (and 30 and 95) in the bench. Sign-off's
  design check refuses a bench that reaches inside the design:

  .. code-block:: text

     FAIL  design       13 of 14 items passed
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/sca_chip_checks.sv:59 bind sg13g2_slgcp_1, tb/sca_chip_checks.sv:66 bind sca_tile

* A test at the pins finds nothing, because neither mutant changes what the
  pins show under the reset and clock rules of *Integration notes*, section
  Power-up and reset. 11 changes power alone, and the capture register of
  107 is reloaded before any row is read.
* Sign-off replaces such mutants itself when its own equivalence
  classification finishes, and at the chip's size it did not. A proof here
  would need the whole trunk for 11 and a shared model of the SRAM for 107.

Own check of the idle clocks
----------------------------

``make idle-clocks`` runs the testbench ``tests/idle_clocks_tb.sv`` on the
chip's RTL with the four-state simulator command of the reset check, from
unknown values and without delays. ``make idle-clocks-bad`` runs it on
copies of ``rtl/`` under ``build/checks/idle_clocks_<N>`` with
``tests/mutants/11.patch`` and ``tests/mutants/107.patch`` applied. Each
mutant must fail the bench, and its failure line must name the clock that
the mutant opens (``root gate run`` for 11, ``u_bank3.g_bank`` for 107).
The patch of 107 gives ``list_bank`` a parameter ``SAMPLED_RESET``, 1 by
default, and sets it to 0 for ``u_bank3`` alone. The bench counts edges
inside the design, which sign-off's design check refuses in a sign-off
bench, so it stays outside sign-off's benches and leaves sign-off's figures
unchanged. With the bench in ``tests/``, ``signoff run signoff/sca_chip.toml
--only design`` (into ``build/ci/so_design_idle``) passed 14 of 14 items,
with ``bench/inside`` at 0 places.

The bench holds both pins low from power-up, releases ``host_rst_n`` at
250 ns and ``rst_n`` at 263 ns, and waits for the 16 credits. It then keeps
an idle window of 200 host cycles with one register write and two register
reads, writes row 0 of every bank with zero weights and a header of bias 0,
and starts a run of two sweeps with ``list_rows`` at 1 on every tile. After
``done`` is read it keeps a second idle window. A run of 100 sweeps is then
cut by ``rst_n`` alone, 1 ns after the third read edge of
``u_bank0.g_bank[0]``, while the capture edge of that read is still due
(*Specification*, section SRAM timing). After 150 ns of reset and the
credits, the status must show no run, and a third idle window follows.

.. list-table:: Rules of the idle clocks check
   :header-rows: 1

   * - Clock
     - Window
     - Rising edges allowed
     - Source
   * - root gate ``run`` (``u_clock_root.clk_run``)
     - from each release of the core reset in clock_root to the first list
       or state access, or to the end of the bench
     - 1
     - *Specification*, section Resets
   * - root gate ``run``
     - idle windows
     - 0
     - *Specification*, sections Power and Clocks and modes
   * - each of the 16 SRAM clocks (``A_CLK``)
     - while the reset of its ``list_bank`` is low or unknown
     - 0
     - *Specification*, sections Clocks and modes and Resets, with
       *Interface*, section Resets
   * - each of the 16 SRAM clocks
     - idle windows
     - 0
     - *Specification*, sections Power and Clocks and modes

No document states the rule for the SRAM clocks in reset in those words.
It follows from three statements: the per-bank gates open for a bank's
reads and writes, ``rst_n`` is asserted asynchronously over the whole core
domain, and ``rst_n`` stops the run. In both runs the trunk and every SRAM
clock must toggle, so a probe that sees no clock fails the bench. A bench
that does not reach its summary, an unparsed summary, counts or a
simulator status that disagree with the verdict, a missing tool or file, a
patch that does not apply and a run past 300 s all end the script with
status 2.

The runs below were made at commit 17735b5 with the new files uncommitted.

.. list-table:: Results of the idle clocks check
   :header-rows: 1

   * - Design
     - Trunk edges after the releases
     - Trunk edges in idle
     - SRAM edges in reset
     - Verdict
   * - RTL
     - 1 and 1
     - 0
     - 0
     - pass
   * - mutant 11
     - 352 and 352
     - 947
     - 0
     - fails, on ``root gate run``
   * - mutant 107
     - 1 and 1
     - 0
     - 8, two on each SRAM of ``u_bank3``
     - fails, on ``u_bank3.g_bank[0]`` to ``[3]``
   * - 107's patch with ``SAMPLED_RESET`` left at 1 for ``u_bank3``
     - 1 and 1
     - 0
     - 0
     - pass

Each run simulated 9,382 ns. ``make idle-clocks`` took 0.7 s of wall time and
``make idle-clocks-bad`` 1.0 s for both mutants. The mutants'
logs show:

.. code-block:: text

   IDLE_CLOCKS VIOLATION at 289.3 ns: root gate run, edge 2 after the core reset release with no access
   IDLE_CLOCKS FAIL: root gate run (947 in idle, 352 and 352 after the releases)

   IDLE_CLOCKS VIOLATION at 3.6 ns: u_bank3.g_bank[0] SRAM clock x in reset, A_MEN 0
   IDLE_CLOCKS VIOLATION at 6709.9 ns: u_bank3.g_bank[0] SRAM clock 1 in reset, A_MEN 0
   IDLE_CLOCKS FAIL: u_bank3.g_bank[0] (2 in reset, 0 in idle) u_bank3.g_bank[1] (2 in reset, 0 in idle) ...

Mutant 107 fails twice. At the first clock edge of the power-up reset its
``read_sampled`` is still unknown, which the four-state run shows as an
unknown SRAM clock edge. The reset in the run then gives a real one, with
``A_MEN`` low, which does not depend on the start values.

The script failed as it must on these cases, each run by hand under
``build/checks/idle_clocks_failcheck``: with ``PATH=/usr/bin:/bin`` (the
simulator not found, status 2), a copy of 11's patch whose context no
longer matches (status 2), a simulator command that exits 1 and prints
nothing (no verdict, status 2), one that prints the verdict line without
the summary (status 2), one that prints a passing verdict under a summary
with three trunk edges in idle (status 2), a time limit of 0.05 s (status 2), and 107's
patch with ``SAMPLED_RESET`` left at 1 given with ``--expect-fail`` (not
caught, status 1). A summary line that the simulator printed with its
format unfilled also ended as no verdict. The target failed when it was
told to expect 11's failure on ``u_bank3.g_bank``.

The check does not cover:

* The netlists, the 160 MHz period, test mode and ``host_rst_n``.
* A reset that meets a list write, a state write or a state read, or a
  run at another phase than just after a read.
* The gates inside the tiles, the list sequencer gates and sweep control's
  gate.
* A start from random two-state values. There the RTL fails at the first
  clock edge (3.6 ns) in five of six seeds (1 to 6). A bank reset that
  starts low gives no falling edge, so the simulator clears no register
  behind it until a clock edge, and a ``bank_enable`` or ``read_sampled``
  that starts high pulses that bank's SRAM clocks once. Such a start is
  not a power-up of the chip, so the check runs in four states only.

The targets are not in CI, whose list of checks is in the top makefile.
``make checks`` runs both.

Failing cases
-------------

The script failed as it must, on copies of the project under
``build/dev_mutants/failcheck``: with the mutant's patch as the broken
variant of 30 (``broken variant pass``), with the broken patch as the
mutant of 110 (``proof fail``), with the helper facts of 30 left out
(``proof undecided``), with a time limit of 5 s on 93 (``proof timeout``)
and with a failing equivalence command on 96. With ``PATH=/usr/bin:/bin`` the
target stopped with ``not run: not installed: sby yosys yosys-smtbmc
yosys-abc yices-smt2``. SymbiYosys 0.68, Yosys 0.69, Yices 2.7.0 and ABC lie
in ``/usr/local/bin``, which a clean login shell's path holds.

Not checked
-----------

The target is not in CI. The packet engine's guarantees that 111 assumes
and the test-mode case of 30 and 110 are not proved. Sign-off's figures
stand as in its last runs: at both levels 29 of 30 mutants of the full draw
and 17 of 20 of the control draw are caught.

Proofs after the RTL repairs
----------------------------

The RTL repairs of commit a00fa13 (run record *RTL repairs 1*) added
expressions to clock_root, and sign-off's draw for the chip now numbers the
survivor with the root gate left open outside runs as 12 instead of 11; its
patch is ``tests/mutants/12.patch``. The chip's survivors are 12, 93, 96 and
107, and the tile's draw is unchanged. The helper fact ``core_reset_order``
of ``rows_pair.sv`` spoke of the one-flop reset tail and failed induction in
the proof of 111 against the eight-flop tail. It now reads "no tail flop is
set unless the core reset's second stage is", which is inductive for the
shift register. A run of ``mutant_proofs.py --only 111 93 30 110`` at
commit 33387e7 with that helper change uncommitted (it went into f00fd6e),
with 3 threads, after a whole run at commit a854714, in which 96 and
95 passed and 111 gave no answer:

.. code-block:: text

    111  passed     34 s +  28 s  proof pass (k-induction, 16 steps); broken variant fail (miter.outputs fails in step 18)
     93  passed     55 s + 216 s  proof pass (k-induction, 12 steps); broken variant fail (miter.outputs fails in step 28)
     30  passed     17 s +  15 s  proof pass (k-induction, 10 steps); broken variant fail (miter.outputs fails in step 8)
    110  passed     10 s +  14 s  proof pass (k-induction, 10 steps); broken variant fail (miter.outputs fails in step 6)
   mutant-proofs: 4 of 4 passed
