Release 1.1
===========

Release 1.1 is commit 87fa1ba, with both speed grades. Each grade was built
and judged in a fresh clone of commit 0ecf770, with ``build/`` a new link to
an empty cache folder outside the checkout. Commit 0ecf770 holds every
build input of the release, and 87fa1ba adds only the figures that these
runs recorded and the chip pictures. The commands, in each clone:

.. code-block:: sh

   make GRADE=160 tile-finish tile-views tile-abstract tile-picture chip-gds chip-picture
   make signoff GRADE=160 SIGNOFF_ARGS=--record
   make handoff GRADE=160
   make handoff-bad GRADE=160

and the same without ``GRADE=160`` for the 140 MHz grade, whose flow ran
beside the 160 MHz sign-off and whose sign-off waited for it, so that one
whole sign-off ran at a time. The two clones were then checked out at
87fa1ba with a clean tree, and ``make signoff SIGNOFF_ARGS=--release`` and
``make handoff`` ran in each, 160 MHz first. Every flow stage found its
inputs unchanged there, so the release runs judged the same layouts.

======================================  ===========  ===========
Step                                    140 MHz (s)  160 MHz (s)
======================================  ===========  ===========
flow, both levels, to GDS and pictures  737          856
tile sign-off, ``--record``             375          345
chip sign-off, ``--record``             1,846        1,771
own checks and failing cases            219          249
``make handoff``                        258          270
======================================  ===========  ===========

.. code-block:: text

   SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   18 passed, 0 failed      (own checks, each grade)
   handoff: build/handoff, 27 files, read back in 24 checks
   handoff: build/handoff_160, 27 files, read back in 24 checks
   handoff-bad: every read-back failed on its bad input      (160 MHz)

The release runs at 87fa1ba, with the record check comparing every main
figure with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip_160: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sca_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sca_chip: 31 passed; not applicable: frozen, rebuilt, faults
   18 passed, 0 failed      (own checks, each grade)
   handoff: build/handoff_160, 27 files, read back in 24 checks (manifest: commit 87fa1ba, tree clean)
   handoff: build/handoff, 27 files, read back in 24 checks (manifest: commit 87fa1ba, tree clean)

Every report carries ``"release": true`` and no check not run. The release
run of the 160 MHz grade took 2,237 s (tile 269 s, chip 1,722 s) and
its hand-off 219 s; that of the 140 MHz grade 2,662 s (tile 253 s, chip 2,062 s).

Figures
-------

=============================================  ====================  ====================
Figure                                         140 MHz               160 MHz
=============================================  ====================  ====================
tile setup, slow corner                        +0.842 ns             +0.644 ns
tile hold, fast corner                         +0.111 ns             +0.114 ns
chip setup, slow corner                        +0.610 ns             +0.084 ns
chip hold, fast corner                         +0.094 ns             +0.100 ns
flat setup and hold, every mode                +0.602, +0.094 ns     +0.084, +0.099 ns
flat clock insertion, slow corner              3.46 to 4.04 ns       3.40 to 4.15 ns
flat clock skew (limit 0.8 ns)                 0.58 ns               0.74 ns
sign-off's ``clock_skew_ns``                   0.92 ns               0.90 ns
tile IR drop (limit 1.0 %)                     0.39 %                0.39 %
chip IR drop (limit 2.0 %)                     1.64 %                1.85 %
current density, chip, worst layer             0.53 (TopMetal1)      0.60 (TopMetal1)
current density, chip, Metal1                  0.38                  0.46
current density, tile, Metal1                  0.48                  0.44
sign-off power on the workload, tile, chip     13.3 mW, 206.1 mW     15.1 mW, 230.8 mW
power check, full load, standard cells         75.3 mW               83.7 mW
idle and half load against full load           4.8 %, 57.9 %         4.7 %, 58.0 %
flops behind clock gates                       97.4 %                97.4 %
cells after synthesis, tile and top            14,786, 8,815         14,619, 8,855
cell area, tile and chip                       258,374, 309,299 um2  259,283, 293,837 um2
sweep cycles, workload                         264                   264
=============================================  ====================  ====================

The 140 MHz tile is the layout of release 1.0. The 140 MHz chip differs
from release 1.0 in its grid, whose rails now stop at the core's edge, and
in its routing (run record *Tile power window*). Its setup slack rose from
+0.599 ns to +0.610 ns and its hold from +0.070 ns to +0.094 ns.

Worst paths, 140 MHz
--------------------

The worst setup and hold path of each level, mode and corner, from the two
reports, by ``scripts/worst_paths.py``. The tile is timed in the chip by
its Liberty views.

=====  =======  ======  =====  =======================================================================================  ==========
Level  Mode     Corner  Check  Path                                                                                     Slack (ns)
=====  =======  ======  =====  =======================================================================================  ==========
tile   func     slow    setup  ``bcast_in_state[1]`` to ``u_state.write_state[1]/D``                                    +0.842
tile   func     typ     setup  ``scan_in`` to ``u_ctrl.row_data[69]/SCD``                                               +1.212
tile   func     fast    setup  ``scan_in`` to ``u_ctrl.row_data[69]/SCD``                                               +1.421
tile   shift    slow    setup  ``bcast_in_state[1]`` to ``u_state.write_state[1]/D``                                    +33.700
tile   shift    typ     setup  ``scan_in`` to ``u_ctrl.row_data[69]/SCD``                                               +34.070
tile   shift    fast    setup  ``scan_in`` to ``u_ctrl.row_data[69]/SCD``                                               +34.278
tile   func     slow    hold   ``sched_seed_load`` to ``u_ctrl.seed_load/D``                                            +0.256
tile   func     typ     hold   ``list_data[102]`` to ``u_ctrl.row_data[102]/D``                                         +0.181
tile   func     fast    hold   ``u_gather.gather_weight[63]/Q`` to ``u_sum.pair_sum[1][2]/SCD``                         +0.111
tile   shift    slow    hold   ``sched_seed_load`` to ``u_ctrl.seed_load/D``                                            +0.256
tile   shift    typ     hold   ``list_data[102]`` to ``u_ctrl.row_data[102]/D``                                         +0.181
tile   shift    fast    hold   ``u_gather.gather_weight[63]/Q`` to ``u_sum.pair_sum[1][2]/SCD``                         +0.111
chip   func     slow    setup  ``u_bank3.g_bank[1].u_sram.u_macro/A_DOUT[41]`` to ``u_bank3.g_bank[1].captured[41]/D``  +0.610
chip   func     typ     setup  ``u_host_tx.host_out_valid/Q`` to ``host_out_valid``                                     +2.320
chip   func     fast    setup  ``u_host_tx.host_out_valid/Q`` to ``host_out_valid``                                     +3.178
chip   shift    slow    setup  ``rst_n`` to ``u_bank2.list_first/RESET_B``                                              +13.785
chip   shift    typ     setup  ``rst_n`` to ``u_bank2.list_first/RESET_B``                                              +16.301
chip   shift    fast    setup  ``rst_n`` to ``u_bank3.read_sampled/RESET_B``                                            +17.727
chip   capture  slow    setup  ``rst_n`` to ``u_bank2.list_first/RESET_B``                                              +13.785
chip   capture  typ     setup  ``rst_n`` to ``u_bank2.list_first/RESET_B``                                              +16.301
chip   capture  fast    setup  ``rst_n`` to ``u_bank3.read_sampled/RESET_B``                                            +17.727
chip   func     slow    hold   ``u_bank3.bank_data[54]/Q`` to ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``            +0.318
chip   func     typ     hold   ``u_bank1.bank_data[29]/Q`` to ``u_bank1.bank_enable[2]/SCD``                            +0.190
chip   func     fast    hold   ``u_bank0.bank_enable[3]/Q`` to ``u_bank0.bank_data[25]/SCD``                            +0.094
chip   shift    slow    hold   ``u_bank3.bank_data[54]/Q`` to ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``            +0.318
chip   shift    typ     hold   ``u_bank1.bank_data[29]/Q`` to ``u_bank1.bank_enable[2]/SCD``                            +0.190
chip   shift    fast    hold   ``u_bank0.bank_enable[3]/Q`` to ``u_bank0.bank_data[25]/SCD``                            +0.094
chip   capture  slow    hold   ``u_bank3.bank_data[54]/Q`` to ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``            +0.318
chip   capture  typ     hold   ``u_bank1.bank_data[29]/Q`` to ``u_bank1.bank_enable[2]/SCD``                            +0.190
chip   capture  fast    hold   ``u_bank0.bank_enable[3]/Q`` to ``u_bank0.bank_data[25]/SCD``                            +0.094
=====  =======  ======  =====  =======================================================================================  ==========


Worst paths, 160 MHz
--------------------

=====  =======  ======  =====  ===============================================================================  ==========
Level  Mode     Corner  Check  Path                                                                             Slack (ns)
=====  =======  ======  =====  ===============================================================================  ==========
tile   func     slow    setup  ``u_state.read_index[2]/Q`` to ``u_state.state_read_data[8]/D``                  +0.644
tile   func     typ     setup  ``list_valid`` to ``u_ctrl.list_valid_q/D``                                      +1.208
tile   func     fast    setup  ``list_valid`` to ``u_ctrl.list_valid_q/D``                                      +1.444
tile   shift    slow    setup  ``list_valid`` to ``u_ctrl.list_valid_q/D``                                      +33.632
tile   shift    typ     setup  ``list_valid`` to ``u_ctrl.list_valid_q/D``                                      +34.058
tile   shift    fast    setup  ``list_valid`` to ``u_ctrl.list_valid_q/D``                                      +34.294
tile   func     slow    hold   ``list_data[201]`` to ``u_ctrl.row_data[201]/D``                                 +0.233
tile   func     typ     hold   ``list_data[201]`` to ``u_ctrl.row_data[201]/D``                                 +0.166
tile   func     fast    hold   ``u_ctrl.term_spin[1]/Q`` to ``u_state.g_port[2].g_word[6].bits[5]/SCD``         +0.114
tile   shift    slow    hold   ``list_data[201]`` to ``u_ctrl.row_data[201]/D``                                 +0.233
tile   shift    typ     hold   ``list_data[201]`` to ``u_ctrl.row_data[201]/D``                                 +0.166
tile   shift    fast    hold   ``u_ctrl.term_spin[1]/Q`` to ``u_state.g_port[2].g_word[6].bits[5]/SCD``         +0.114
chip   func     slow    setup  ``host_in_data[14]`` to ``u_host_rx.data_in[14]/D``                              +0.084
chip   func     typ     setup  ``scan_in[2]`` to ``u_bank3.g_bank[0].captured[25]/SCD``                         +1.896
chip   func     fast    setup  ``scan_in[2]`` to ``u_bank3.g_bank[0].captured[25]/SCD``                         +2.644
chip   shift    slow    setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +12.297
chip   shift    typ     setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +15.441
chip   shift    fast    setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +17.231
chip   capture  slow    setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +12.297
chip   capture  typ     setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +15.441
chip   capture  fast    setup  ``rst_n`` to ``u_bank0.read_sampled/RESET_B``                                    +17.231
chip   func     slow    hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.262
chip   func     typ     hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.174
chip   func     fast    hold   ``u_sweep_ctrl.temperature_factor[7]/Q`` to ``u_packet_engine.read_tag[2]/SCD``  +0.100
chip   shift    slow    hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.262
chip   shift    typ     hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.174
chip   shift    fast    hold   ``u_sweep_ctrl.temperature_factor[7]/Q`` to ``u_packet_engine.read_tag[2]/SCD``  +0.100
chip   capture  slow    hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.262
chip   capture  typ     hold   ``u_bank2.bank_data[63]/Q`` to ``u_bank2.g_bank[0].u_sram.u_macro/A_DIN[63]``    +0.174
chip   capture  fast    hold   ``u_sweep_ctrl.temperature_factor[7]/Q`` to ``u_packet_engine.read_tag[2]/SCD``  +0.100
=====  =======  ======  =====  ===============================================================================  ==========


Open at the release
-------------------

* Two mutants of the chip's draw, 11 and 107, survive with no test and no
  proof (``signoff/pending``, run record *Mutant proofs*). The mutants
  checks pass their bars at all four levels.
* No crosstalk analysis was run, and the router's crosstalk repair is off at
  the chip (integration notes, Not analysed).
* The current density of the I/O supplies is not analysed, since sign-off's
  IR analysis, whose currents the check reads, leaves them out.
* The chip's Liberty model covers the func mode only and has no supply pins.
* The 160 MHz grade's margins are small: chip setup +0.084 ns on the host
  input ``host_in_data[14]``, which the 100 MHz host clock times and the
  grade does not change, hold +0.100 ns, flat skew 0.74 ns against
  0.8 ns, and chip IR drop 1.85 % against 2.0 %.
* The 140 MHz chip's SRAM read lines still carry weak buffering left by load
  repair: 13 lines have chains of up to five buffers with sg13g2_buf_1
  among them, and 34 one sg13g2_buf_1. The chip was laid out again for the
  grid, so the review of release 1.0 asked for this to be mended, and it was
  not. Timing passes there with +0.61 ns, and no read line of the 160 MHz
  chip carries a buffer.
* Sign-off's power counts the clock pin energy of the scan flops twice
  (*Integration notes*, section Power results), so its figure is above the
  power check's, and the supply budgets take the power check's.
* Neither layout holds spare cells, so a metal-only change cannot be made.
