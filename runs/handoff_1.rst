Hand-off 1
==========

``make handoff`` was run on the release build of commit 1746a8b, right
after ``make signoff SIGNOFF_ARGS=--release`` in the same clean checkout
(run record *Release 1.0*). It took 210 s, wrote 27 files to
``build/handoff`` with a manifest that names the commit and a clean tree,
and passed all 24 read-back checks. ``make handoff-bad`` on the same build
then failed each of the seven kinds of read-back on its bad input, in 38 s.

Views and their sources
-----------------------

=========================  ==========================================================
View                       Made from
=========================  ==========================================================
GDS, both levels           copies of the final GDS of each level
tile LEF                   the tile's abstract, from the ECO stage's database
chip LEF                   the final chip database, a pin for each port with a
                           TopMetal2 rectangle at the opening of each of its bond
                           pads (55 pins, 77 rectangles)
tile Liberty               the tile's timing views, one session a corner
chip Liberty               the timer's model writer, one session a corner
netlists                   written again from the final databases, equal to the
                           flow's own byte for byte
SPEF                       sign-off's own extraction at each corner, copied once
                           its report names the same final DEF and views
SDC                        the tile's read and written out with plain numbers, the
                           chip's copied, since they read no other file
pad list                   ``scripts/pad_list.py`` on the final DEF (77 pads)
power results              the power check's log and breakdown
=========================  ==========================================================

The chip's model holds setup and hold of the host inputs against
``host_in_clk``, clock to output of the host outputs, ``host_out_clk`` as a
combinational arc from ``host_in_clk``, and the scan ports against their
clocks, all in the func mode. Inputs carry the input pad's capacitance, and
outputs the output pads' limits (2.63 pF and 1.2 ns at the slow corner for
the 30 mA pads), below the board's 10 pF, as sign-off's configuration
records. The bond pads, fillers and corners have no Liberty and are left
out, so the model has no supply pins. The model writer left out the
exceptions with ``-through`` or ``-to`` (the 20 ns bound on the scan inputs
of the host domain, and the bounds between the two clocks).

Read-back
---------

.. code-block:: text

   layout sca_tile: 6982 LEF lines, 396 rectangles of 386 pins checked, outline equal
   equivalence sca_tile: Verdict: EQUIVALENT in 4 s
   timing sca_tile_func_slow: 9410 endpoints, largest slack difference 0.0008 ns,
     worst setup 0.8429 (sign-off 0.8421), worst hold 0.2555 (sign-off 0.2563)
   layout sca_chip: 557 LEF lines, 77 rectangles of 55 pins checked, outline equal
   equivalence sca_chip: Verdict: EQUIVALENT in 2 s
   timing sca_chip_func_fast: 18238 endpoints, largest slack difference 0.0000 ns,
     worst setup 3.1948 (sign-off 3.1948), worst hold 0.0704 (sign-off 0.0704),
     51 unannotated drivers on pad nets, 0 others
   model sca_chip_slow: 78 port paths compared, model minus flat from -0.1399 to 0.0095 ns, 6 left out
   sign-off match: build/signoff/sca_chip/report.json read the same 5 files and passed

Each level's netlist, SPEF, SDC and, at the chip, the tile's views were
timed in every mode at every corner (15 runs) and compared endpoint by
endpoint with sign-off's own results: the tile's slacks lie within 1 ps,
since its port budgets name one reference register for all corners where
sign-off picks one at each, and the chip's are equal. The 51 drivers
without parasitics are the nets from the ports to the pad cells, where the
bond pad touches the pad with no wire. The chip's model, placed alone on a
board with its abstract, gives every port path within 140 ps below and 10 ps
above flat timing; the six paths left out are bounded by
``set_max_delay -ignore_clock_latency``, whose latency a model holds inside
its checks.

The bad inputs of ``handoff-bad`` are a chip LEF pin moved off its bond
pad, the tile's setup uncertainty dropped from its SDC, a misspelt port
name, a net taken out of the chip's SPEF, a pin taken out of the chip's
model, a wrong DEF checksum in a sign-off report and one gate changed in the
tile's netlist.

Not checked
-----------

The model holds the func mode only. In shift and capture the host and scan
ports are timed against ``clk``, which the model does not show. The
hand-off's read-back times the views in OpenROAD's timer, since the
router's stopped the first clean run (run record *Clean sign-off*).
