160 MHz sign-off 1
==================

The first runs of the 160 MHz grade, on the released RTL and floorplan with
the core period at 6.25 ns. The flow ran at commit 60c9296, whose layout
inputs are those of every later commit of this record, and the whole
sign-off with the project's own checks ran at 78ce3e8 as
``make signoff GRADE=160 SIGNOFF_ARGS=--record`` in the working build.

Where 6.25 ns was expected to bite
----------------------------------

Release 1.0, timed at 7.142 ns, left the paths below with the margins in
the first column. Each loses 0.89 ns at 6.25 ns, so the SRAM read and the
schedule arithmetic were expected to miss. Synthesis at 6.25 ns and the
flow's repair took every one of them to positive slack without a change to
the RTL, the floorplan or the clock tree, so none of the fixes that *Timing*
(section 160 MHz grade) holds in reserve was made. Sign-off's slack at the
slow corner, func mode, on its own extraction:

=============================================  ==============  ==============
Path                                           140 MHz (1.0)   160 MHz
=============================================  ==============  ==============
SRAM read data to capture register             +0.606          +0.315
schedule step, ``temperature_high``            +0.960          +0.514
schedule step, ``penalty_low``                 +0.925          +0.501
schedule values to the tiles' ``sched_*``      +0.991          +1.643
root gate enable (``u_gate_run``)              +1.645          +0.739
tile, noise generator to ``field_noise``       +1.186          +0.941
tile, list inputs against their budget         +0.889          +0.782
tile, broadcast inputs against their budget    +0.842          +0.937
=============================================  ==============  ==============

The tile's input budgets are 4.1 ns at 6.25 ns against 5.0 ns at 7.142 ns,
so the tile keeps the same 1.93 ns of each port path, and the chip's
``sched_*`` figure includes the tile's setup arc. The capture registers
stand beside their read pins in this layout, and no read line carries a
buffer. The 904 read buffers that the route stage puts on far read pins
were all taken out again by repair, against 909 that stayed in release
1.0 with chains of sg13g2_buf_1 behind some of them.

The flow was not clean on its own. After the clock tree, the enable of the
root gate missed by 0.215 ns: the gate's clock pin stands beside the pad,
3.4 ns ahead of the registers that drive its enable, and an sg13g2_nand3b_1
drove 0.134 pF there. Repair on the global routes took it to positive
slack. On the extracted layout the ECO stage then found five endpoints
short, the worst ``sched_penalty[3]`` at ``u_tile3`` by 0.267 ns, and
repaired them with one added and four resized cells:

.. code-block:: text

   eco: to repair, setup wns -0.267 ns on 5 endpoints, hold wns 0.101 ns on 0, slew 3, capacitance 1
   eco: repaired ... after: setup wns 0.143 ns on 0 endpoints, hold wns 0.101 ns on 0, slew 0,
        capacitance 0, fanout 0, antennas 0, 0 route markers; cells added 1, removed 0, resized 4,
        moved 2; nets rerouted 9

Results
-------

.. code-block:: text

   SIGNOFF PASS sca_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sca_chip_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   18 passed, 0 failed

The record check had no rows to compare with and wrote them. All 18 own
checks and failing cases passed at 6.25 ns.

=====================================  ==============  ==============
Figure                                 sca_tile_160    sca_chip_160
=====================================  ==============  ==============
setup slack, slow corner               +0.644 ns       +0.175 ns
hold slack, fast corner                +0.114 ns       +0.104 ns
cells after synthesis                  14,619          8,855
cell area                              259,283 um2     294,069 um2
static IR drop                         0.11 %          1.08 %
=====================================  ==============  ==============

============================================  ==========  ====================
Own check                                     Limit       160 MHz
============================================  ==========  ====================
flat timing, setup at slow, every mode        0 ns        +0.176 ns
flat timing, hold at fast, every mode         0 ns        +0.104 ns
clock insertion, flat from the pad            5.9 ns      3.42 to 4.21 ns
clock skew, flat                              0.8 ns      0.789 ns
current density, chip (Metal1)                1.0         0.913
current density, tile (Metal1)                1.0         0.141
idle against full load                        15 %        4.7 %
half load against full load                   60 %        58.0 %
flops behind clock gates                      90 %        97.4 %
scan chains                                   every one   4 of 2,463 flops
four-state reset                              none        0 unknown
start utilization, tile and top               52 %, 54 %  52.1 %, 53.4 %
============================================  ==========  ====================

The flat skew is 11 ps inside its limit. Its latest sink is
``u_packet_engine.tx_data[11]`` at 4.21 ns and its earliest the SRAM clock
pin of ``u_bank0.g_bank[1]`` at 3.42 ns (0.60 ns at 140 MHz, with the latest
sink at 4.02 ns). The chip's Metal1 current density, 0.913, came out under
the plan's scaled estimate of 0.93, at the same rail piece at the core's
west edge.

Worst paths
-----------

The worst setup and hold path of each level, mode and corner, from the two
reports, by ``scripts/worst_paths.py``. The tile is timed in the chip by its
Liberty views. Setup in shift and capture is bounded by the 20 ns
``rst_n`` bound and the 40 ns test clock.

=====  =======  ======  =====  ====================================================  =======
Level  Mode     Corner  Check  Path                                                  Slack
=====  =======  ======  =====  ====================================================  =======
tile   func     slow    setup  ``u_state.read_index[2]`` to ``state_read_data[8]``   +0.644
tile   func     typ     setup  ``list_valid`` to ``u_ctrl.list_valid_q``             +1.208
tile   func     fast    setup  ``list_valid`` to ``u_ctrl.list_valid_q``             +1.444
tile   shift    slow    setup  ``list_valid`` to ``u_ctrl.list_valid_q``             +33.632
tile   shift    typ     setup  ``list_valid`` to ``u_ctrl.list_valid_q``             +34.058
tile   shift    fast    setup  ``list_valid`` to ``u_ctrl.list_valid_q``             +34.294
tile   func     slow    hold   ``list_data[201]`` to ``u_ctrl.row_data[201]``        +0.233
tile   func     typ     hold   ``list_data[201]`` to ``u_ctrl.row_data[201]``        +0.166
tile   func     fast    hold   ``u_ctrl.term_spin[1]`` to a state bit's scan input   +0.114
tile   shift    slow    hold   ``list_data[201]`` to ``u_ctrl.row_data[201]``        +0.233
tile   shift    typ     hold   ``list_data[201]`` to ``u_ctrl.row_data[201]``        +0.166
tile   shift    fast    hold   ``u_ctrl.term_spin[1]`` to a state bit's scan input   +0.114
chip   func     slow    setup  ``host_in_valid`` to ``u_host_rx.valid_in``           +0.175
chip   func     typ     setup  ``scan_in[2]`` to a capture register's scan input     +1.798
chip   func     fast    setup  ``scan_in[2]`` to a capture register's scan input     +2.576
chip   shift    slow    setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +12.040
chip   shift    typ     setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +15.289
chip   shift    fast    setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +17.149
chip   capture  slow    setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +12.040
chip   capture  typ     setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +15.289
chip   capture  fast    setup  ``rst_n`` to ``u_bank0.read_sampled``, recovery       +17.149
chip   func     slow    hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.279
chip   func     typ     hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.174
chip   func     fast    hold   ``u_packet_engine.list_rows[15]`` to ``read_tag[1]``  +0.104
chip   shift    slow    hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.279
chip   shift    typ     hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.174
chip   shift    fast    hold   ``u_packet_engine.list_rows[15]`` to ``read_tag[1]``  +0.104
chip   capture  slow    hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.279
chip   capture  typ     hold   ``u_bank2.bank_data[35]`` to its SRAM's ``A_DIN``     +0.174
chip   capture  fast    hold   ``u_packet_engine.list_rows[15]`` to ``read_tag[1]``  +0.104
=====  =======  ======  =====  ====================================================  =======

The worst setup path of the chip is a host input on the 100 MHz host clock,
which the grade does not change. It had +0.60 ns at release 1.0, and the
grade's placement of the host receive registers left it +0.175 ns.

What followed
-------------

Sign-off's tile run had averaged the tile's activity over the whole
workload run, since the tile's configuration set no power window, and gave
3.06 mW, a quarter of a computing tile. The tile's IR drop (0.11 %) and the
tiles' share of the chip's power and drop rested on that figure (review
finding G4, *Integration notes*, section Power results). The tile's
configuration now takes the workload's window, as the chip's does. The tile
was signed off again at both grades and the chip's power and IR checks were
run again with ``--record``, as run record *Tile power window* describes.

Not checked here: the hand-off views of the grade were built and read back
afterwards by ``make handoff GRADE=160`` (27 files, 24 read-back checks
passed). The run was made in the working build, not from a clean checkout.
