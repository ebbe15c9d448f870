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
11    clock_root.sv:96, run gate open in    none                                    survives
      idle
107   list_bank.sv:108, bank 3              none                                    survives
      ``read_sampled`` unreset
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

11 and 107 survive with no test and no proof. Both change the design only
while it is idle. 11 leaves the trunk clock running outside runs, and 107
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
