Chip sign-off 2
===============

The tile's whole sign-off was repeated on the frozen RTL (commit 948def4)
and passed, 27 checks, with the same figures as before: setup +0.580 ns,
hold +0.099 ns, IR drop 0.085 %. The chip, rebuilt with the fixes of *Chip
sign-off 1*, then went through its whole sign-off at commit ee808d7. It
took 43 minutes, most of it in the deck and its density rules, and 29
checks passed. One failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2590 s
         fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]:
              60.00.' at (1653.00, 1653.00) in sca_chip
         note: not counted: 1067 markers inside black boxes, where a bond
              pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

The deck's density table of that run:

.. code-block:: text

   Activ      Density % = 39.40%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 50.03%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 41.12%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 54.11%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 57.44%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 61.37%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.88%  [Min = 25.00%,  Max = 70.00%]

Every window of 800 um now lies above 25 % on every layer, and the
minimum of Metal2 over the die is met. Metal5 carries the grid's straps
and the kit's fill, and with the dense own fill it went over its highest
density. It now takes squares of 1 um, 1 um apart, alone, which by a count
on the GDS leave it at 51 % over the die and at least 30.4 % in each
window (commit 81f7747). Metal4, at 57.4 %, keeps the dense fill.

The whole sign-off was then repeated at 81f7747, on the same routed
layout with the new fill, and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2318 s
   Metal5     Density % = 51.31%  [Min = 35.00%,  Max = 60.00%]
   SIGNOFF PASS sca_chip: 30 passed; not applicable: frozen, rebuilt,
        faults, record

Its figures equal those of the run at ee808d7 below, and ``--record``
wrote them to runs/signoff.csv. The project's own checks that read the
chip's sign-off run were repeated on it with the same results.

An earlier fill of bars 0.2 and 0.3 um wide had broken the kit's extra
rules for fill, at least 1 um wide and 0.42 um apart (MxFil.a1 and MxFil.b,
some millions of markers on a deck run that was stopped). The fill since
then is at least 1 um wide and 0.44 um apart.

Figures of the run at ee808d7
-----------------------------

==========================================  =================================
Figure                                      Value
==========================================  =================================
setup slack, slow corner (func)             +0.485 ns
hold slack, fast corner (func)              +0.079 ns
setup slack, shift and capture, slow        +13.63 ns
power at the workload, typical              164.9 mW
static IR drop                              0.97 % (11.7 mV)
clock slew at the clock pins, typical       101 ps
cells, all levels                           56,607
coverage, lines and branches                99.9 % and 99.7 %
mutants, all and control                    96.7 % and 85 %
==========================================  =================================

Flat timing over the tiles and the top, read from the parasitics of this
run, passed in every mode at both corners (setup +0.485 ns slow, hold
+0.079 ns fast). The core clock reaches its sinks between 3.27 and 3.97 ns
at the slow corner, a skew of 0.70 ns, within 5.9 and 0.8 ns. The worst
segment of the power grid stands at 0.76 of its current limit (Metal1);
the I/O supplies, which sign-off's IR analysis does not give currents, are
not checked.

Open points
-----------

* The router's own antenna check, which counts the tile's gate area on
  every layer, lists 10 nets at tile inputs that sign-off's check passes.
* Sign-off's hold slack at the fast corner, +0.079 ns in every mode, is
  the hold check of an SRAM data input (``u_bank2.bank_data[18]`` to
  ``A_DIN[18]``), with little margin. The removal check of a bank's reset
  comes next at +0.156 ns. (An earlier version of this record named the
  removal check as the worst; the report of the run names the SRAM input.)
* Eight mutants survive the benches: 11, 93, 96 and 107 at the chip, 30,
  95, 110 and 111 at the tile. A bench run that stops ``clk`` through a
  reset catches 30 and 110, but needs the design's assertions switched off
  across the stopped clock, and is not in the bench. The other six change
  nothing that the pins show in any run of the bench (a clock gate left
  open, a register loaded one cycle early with the same value, a register
  left unreset that is overwritten before use).
