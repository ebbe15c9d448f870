Release 1.0
===========

Release 1.0 is commit 1746a8b. It was cloned afresh, with ``build/`` a new
link to an empty cache folder outside the checkout, and built and judged
there by three commands in a row:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release
   make handoff
   make mutant-proofs

``make signoff`` ran the sign-off command with the release bars at both
levels, so both whole runs are release runs. The record check compared
their figures with ``runs/signoff.csv`` of the clean sign-off at 25cc482,
and every figure was equal. The sources differ from 25cc482 only in the
hand-off's make file, the mutant proofs and their tool command, the pending
list and documents, so the layouts and figures are the same.

==============================  ===========  ==========================================
Step                            Time (s)     Result
==============================  ===========  ==========================================
flow, both levels, to GDS       709          as at 25cc482
tile sign-off, ``--release``    246          SIGNOFF PASS, 29 checks (record included)
chip sign-off, ``--release``    1,622        SIGNOFF PASS, 31 checks (record included)
own checks and failing cases    215          18 of 18 passed
``make handoff``                210          27 files, 24 read-back checks passed
``make mutant-proofs``          376          6 of 6 proofs, 6 broken variants failing
==============================  ===========  ==========================================

.. code-block:: text

   SIGNOFF PASS sca_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip: 31 passed; not applicable: frozen, rebuilt, faults
   handoff: build/handoff, 27 files, read back in 24 checks
   mutant-proofs: 6 of 6 passed

Both reports carry ``"release": true`` and no check not run. The figures
are those of the run record *Clean sign-off*: tile setup +0.842 ns and hold
+0.111 ns, chip setup +0.599 ns and hold +0.070 ns, chip IR drop 0.98 %,
power 165.0 mW on the workload, idle 4.9 % and half load 58.0 % of full
load, 97.4 % of flops gated. The hand-off's manifest names the commit and a
clean tree.

Open at the release
-------------------

* Two mutants of the chip's draw, 11 and 107, survive with no test and no
  proof (``signoff/pending``, run record *Mutant proofs*). The mutants checks
  pass their bars at both levels.
* No crosstalk analysis was run, and the router's crosstalk repair is off at
  the chip (integration notes, Not analysed).
* The current density of the I/O supplies is not analysed, since sign-off's
  IR analysis, whose currents the check reads, leaves them out.
* The chip's Liberty model covers the func mode only and has no supply pins.
* The fast-corner hold margin of the chip is +0.070 ns, on a scan data input
  fed from a bank's reset synchronizer.
