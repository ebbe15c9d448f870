Clean sign-off
==============

``make signoff`` was run in one go from a fresh clone of commit 25cc482,
with ``build/`` a new link to an empty cache folder outside the checkout and
``SIGNOFF_ARGS=--record``. It built both levels from the RTL to the GDS, ran
the sign-off command at both levels and then every own check with its
failing case. Both levels gave SIGNOFF PASS, and all 18 checks of the run
passed, in 2,737 s in all. ``make handoff`` then stopped at its first
timing read-back, because the router's timer lacks a command that the
read-back script uses. The hand-off now reads back in OpenROAD's timer
(commit "Hand-off: constraints written and views read back in OpenROAD's
timer"), and ``make handoff`` run on the same build with that change built
every view and passed its 24 read-back checks in 187 s.

Changes since the last whole sign-off
-------------------------------------

* Each of the tile's 357 inputs but ``clk`` has an sg13g2_antennanp beside
  its pin, placed with the input buffers. The tile's abstract now gives each
  pin its diode area, and the chip's router, which had listed 10 tile input
  nets over the antenna ratio, lists none (``diodes: 0 markers, 0 antenna
  violations`` in the route log). Sign-off's antenna check passes at both
  levels.
* The chip's repair on the extracted layout takes hold to 0.1 ns in place of
  0.05 ns, after a trial route left an SRAM data input at +0.043 ns in the
  flow's own timing.
* An ECO stage stands between routing and the finish at both levels (run
  record *ECO stage 1*). In this run it found nothing to repair at either
  level and passed both layouts through unchanged.
* The power check reads sign-off's own parasitics at the typical corner and
  gives the gating share of the final netlists and a breakdown by group.

Time of each step
-----------------

==========================================  ========
Step                                        Time (s)
==========================================  ========
tile, synthesis to the final database       29
tile views and abstract                     4
chip synthesis to placement                 8
chip clock tree                             44
chip routing                                54
chip ECO stage and finish                   5
chip GDS (merge, seal ring, kit fill,       454
own metal fill a layer a process)
tile sign-off (``-j 8``)                    299
chip sign-off (``-j 8``)                    1,626
own checks and their failing cases          211
``make handoff``, views and read-back       187
==========================================  ========

The chip's sign-off spent 1,622 s in the DRC deck, of which the density
table took 1,091 s.

Sign-off
--------

=====================================  ===========================  ===========================
Figure                                 sca_tile                     sca_chip
=====================================  ===========================  ===========================
verdict                                SIGNOFF PASS, 28 checks      SIGNOFF PASS, 30 checks
setup slack, slow corner               +0.842 ns                    +0.599 ns
hold slack, fast corner                +0.111 ns                    +0.070 ns
die area (goal)                        486,985 um2 (486,985)        10,929,636 um2 (10,929,636)
cells after synthesis                  14,786 (12,069 logic)        8,815 (8,331 logic)
static IR drop                         0.080 % (limit 1 %)          0.98 % (limit 2 %)
power on the workload, typical         2.995 mW                     165.0 mW
DRC and LVS                            clean                        clean
metal density over the die             not judged                   41 to 57 % (Metal4 56.73 %)
coverage, lines and branches           100 %, 100 %                 99.86 %, 99.67 %
mutants, all and control               96.7 %, 85 %                 96.7 %, 85 %
=====================================  ===========================  ===========================

Worst paths
-----------

The worst setup and hold path of each level, mode and corner that sign-off
times, from the two reports, by ``scripts/worst_paths.py``. The tile is
timed in the chip by its Liberty views.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack (ns)
     - Limited by
   * - sca_tile
     - func
     - slow_1p08V_125C
     - setup
     - ``bcast_in_state[1]``
     - ``u_state.write_state[1]$_DFF_P_/D``
     - +0.842
     - setup at a data input, from an input port
   * - sca_tile
     - func
     - typ_1p20V_25C
     - setup
     - ``scan_in``
     - ``u_ctrl.row_data[69]$_DFF_P_/SCD``
     - +1.212
     - setup at a scan data input, from an input port
   * - sca_tile
     - func
     - fast_1p32V_m40C
     - setup
     - ``scan_in``
     - ``u_ctrl.row_data[69]$_DFF_P_/SCD``
     - +1.421
     - setup at a scan data input, from an input port
   * - sca_tile
     - shift
     - slow_1p08V_125C
     - setup
     - ``bcast_in_state[1]``
     - ``u_state.write_state[1]$_DFF_P_/D``
     - +33.700
     - setup at a data input, from an input port
   * - sca_tile
     - shift
     - typ_1p20V_25C
     - setup
     - ``scan_in``
     - ``u_ctrl.row_data[69]$_DFF_P_/SCD``
     - +34.070
     - setup at a scan data input, from an input port
   * - sca_tile
     - shift
     - fast_1p32V_m40C
     - setup
     - ``scan_in``
     - ``u_ctrl.row_data[69]$_DFF_P_/SCD``
     - +34.278
     - setup at a scan data input, from an input port
   * - sca_tile
     - func
     - slow_1p08V_125C
     - hold
     - ``sched_seed_load``
     - ``u_ctrl.seed_load$_DFF_PN0_/D``
     - +0.256
     - hold at a data input, from an input port
   * - sca_tile
     - func
     - typ_1p20V_25C
     - hold
     - ``list_data[102]``
     - ``u_ctrl.row_data[102]$_DFF_P_/D``
     - +0.181
     - hold at a data input, from an input port
   * - sca_tile
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_gather.gather_weight[63]$_DFF_P_/Q``
     - ``u_sum.pair_sum[1][2]$_DFF_P_/SCD``
     - +0.111
     - hold at a scan data input
   * - sca_tile
     - shift
     - slow_1p08V_125C
     - hold
     - ``sched_seed_load``
     - ``u_ctrl.seed_load$_DFF_PN0_/D``
     - +0.256
     - hold at a data input, from an input port
   * - sca_tile
     - shift
     - typ_1p20V_25C
     - hold
     - ``list_data[102]``
     - ``u_ctrl.row_data[102]$_DFF_P_/D``
     - +0.181
     - hold at a data input, from an input port
   * - sca_tile
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_gather.gather_weight[63]$_DFF_P_/Q``
     - ``u_sum.pair_sum[1][2]$_DFF_P_/SCD``
     - +0.111
     - hold at a scan data input
   * - sca_chip
     - func
     - slow_1p08V_125C
     - setup
     - ``host_in_data[12]``
     - ``u_host_rx.data_in[12]$_DFF_P_/D``
     - +0.599
     - setup at a data input, from an input port
   * - sca_chip
     - func
     - typ_1p20V_25C
     - setup
     - ``u_host_tx.host_out_valid$_DFF_PN0_/Q``
     - ``host_out_valid``
     - +2.351
     - output delay at the pin
   * - sca_chip
     - func
     - fast_1p32V_m40C
     - setup
     - ``u_host_tx.host_out_valid$_DFF_PN0_/Q``
     - ``host_out_valid``
     - +3.195
     - output delay at the pin
   * - sca_chip
     - shift
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +13.912
     - reset recovery, from the pin
   * - sca_chip
     - shift
     - typ_1p20V_25C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +16.394
     - reset recovery, from the pin
   * - sca_chip
     - shift
     - fast_1p32V_m40C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +17.808
     - reset recovery, from the pin
   * - sca_chip
     - capture
     - slow_1p08V_125C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +13.912
     - reset recovery, from the pin
   * - sca_chip
     - capture
     - typ_1p20V_25C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +16.394
     - reset recovery, from the pin
   * - sca_chip
     - capture
     - fast_1p32V_m40C
     - setup
     - ``rst_n``
     - ``u_bank2.list_first$_DFF_PN0_/RESET_B``
     - +17.808
     - reset recovery, from the pin
   * - sca_chip
     - func
     - slow_1p08V_125C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.234
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - func
     - typ_1p20V_25C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.155
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - func
     - fast_1p32V_m40C
     - hold
     - ``u_reset_bank0.stage2$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[45]$_DFFE_PP_/SCD``
     - +0.070
     - hold at a scan data input
   * - sca_chip
     - shift
     - slow_1p08V_125C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.234
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - shift
     - typ_1p20V_25C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.155
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - shift
     - fast_1p32V_m40C
     - hold
     - ``u_reset_bank0.stage2$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[45]$_DFFE_PP_/SCD``
     - +0.070
     - hold at a scan data input
   * - sca_chip
     - capture
     - slow_1p08V_125C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.234
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - capture
     - typ_1p20V_25C
     - hold
     - ``u_bank3.bank_data[54]$_DFFE_PP_/Q``
     - ``u_bank3.g_bank[0].u_sram.u_macro/A_DIN[54]``
     - +0.155
     - hold at a macro input (A_DIN[54])
   * - sca_chip
     - capture
     - fast_1p32V_m40C
     - hold
     - ``u_reset_bank0.stage2$_DFF_PN0_/Q``
     - ``u_bank0.bank_data[45]$_DFFE_PP_/SCD``
     - +0.070
     - hold at a scan data input

At the tile, setup at the slow corner is set by a broadcast state input
into the state buffer, and at the other corners by the scan input into the
first flop of the chain. Hold at the fast corner is a scan data input
behind the gather register. At the chip, setup in func is set by the host
link's input budget (``host_in_data[12]``), and in shift and capture by the
20 ns bound on ``rst_n``, which reaches the flops past the synchronizers in
test. Hold at the fast corner, +0.070 ns in every mode, is the scan data
input of ``u_bank0.bank_data[45]``, which the chain takes from bank 0's reset
synchronizer (``u_reset_bank0.stage2``). At the slow and typical corners the
SRAM data inputs set hold. The last whole sign-off had an SRAM data input
as the worst hold path at the fast corner, at +0.079 ns.

Own checks
----------

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
floorplan                                53.3 % of the fences at the start of placement
flat timing, tiles and top               setup +0.597 ns slow, hold +0.070 ns fast, every mode
clock insertion, flat from the pad       3.42 to 4.02 ns at the slow corner (0.60 ns skew)
current density against the DC limits    chip 0.81 (Metal1), tile 0.16 (Metal1)
scan shift                               4 chains of 2,463 flops, 0 reset events, capture clean
four-state reset                         0 unknown control bits, 16 link credits
gating share, final netlists             97.4 % (tile 93.1 %, top 90.9 %)
idle against full load                   4.9 % (limit 15 %)
half load against full load              58.0 % (limit 60 %)
failing cases                            all seven fail as they must
=======================================  ==========================================================

Power
-----

The power check simulates the final netlists on the testbench runs
workload, half_load and idle and times them with sign-off's parasitics at
the typical corner. Its breakdown, in mW, with each group's share of the
full-load standard-cell power:

.. code-block:: text

   group                                full mW    half mW    idle mW     half %     idle %
   active tiles                          45.975     22.508      0.000       29.9        0.0
   idle tiles                             0.000      3.365      0.013        4.5        0.0
   list banks, standard cells            23.083     11.594      0.031       15.4        0.0
   clock trunk and tree at the top        2.170      2.170      1.148        2.9        1.5
   sweep_ctrl and bcast_net               2.691      2.655      0.024        3.5        0.0
   always-on logic at the top             1.313      1.311      2.448        1.7        3.3
   list banks, SRAMs                    102.251     51.178      0.003
   pads                                  15.953     15.961     51.168
   standard cells                        75.232     43.602      3.663       58.0        4.9

The active tiles and the banks fall to half at half load and give 45.3 %.
The rest, 12.7 % of full load, is logic that keeps running while tiles 2
and 3 and their banks are gated: the idle tiles' broadcast inputs, *next*
buffers and swap, which stay clocked under ``sched_active`` (*Design
review*, R2), then sweep control and the broadcast network, the clock trunk
and the always-on logic. The margin to 60 % is 2.0 points, about 1.5 mW of
such logic. It was 57.6 % on the layout before the diodes (the idle tiles
then took 4.1 %).

Not checked
-----------

The router's crosstalk repair stays off at the chip and no crosstalk
analysis was run (integration notes, Not analysed). The hand-off was read
back on the build of this run with the later make file, not in the same
invocation; the release run repeats both on one commit. Two mutants of the
chip's draw (11 and 107) survive with no test (run record *Mutant
proofs*).
