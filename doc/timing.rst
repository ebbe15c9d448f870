Timing
======

Both levels are timed at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with 5 % derates early and late on cells
and nets, 210 ps of setup uncertainty and 50 ps of hold uncertainty on every
clock. The core clock ``clk`` has a period of 7.142 ns in functional use
(6.25 ns in the grade of section 160 MHz grade) and 40 ns in scan shift and
capture. The clocks and modes themselves are given in *Specification*,
section Clocks and modes.

Constraint files
----------------

Each mode has one SDC file, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Chip
     - Tile
     - Held by case analysis
   * - func
     - constraints/sca_chip_func.sdc
     - constraints/sca_tile_func.sdc
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - constraints/sca_chip_shift.sdc
     - constraints/sca_tile_shift.sdc
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - constraints/sca_chip_capture.sdc
     - none
     - ``test_mode`` 1, ``scan_en`` 0

The tile has the same clock network in every mode, and ``scan_en`` is its only
test input, so its shift file also covers capture at the tile's ports. The
tile files count port budgets from the mean clock arrival at the tile's
registers (``at_mean_arrival``), so a budget holds whatever insertion delay
the chip gives the tile. The chip's port budgets count from the clock at its
pins.

Tile port budgets
-----------------

Every tile port is registered on both sides (*Interface*, section Tile ports),
so each port path is one register-to-register path of one cycle that the
boundary splits in two. The tile keeps a fixed share for its side and the
chip gets the rest. With 7.142 ns less 0.21 ns of uncertainty, an input or
output delay of 5.0 ns leaves the tile 1.93 ns, enough for the clock-to-output
time of a scan flop at the slow corner (0.6 ns at a typical load), a wire
of up to about 300 um to the pin, and the flop's setup time (up to 0.5 ns
with a slow input). The minimum input delay of 0.1 ns is the fastest
clock-to-output time of a launching flop at the fast corner (0.12 ns) with no
wire, so the tile fixes its own input hold where the launching flop is a
chip register. A broadcast input is launched by another tile, whose output
budget guarantees only 0.0 ns, and the two tiles' mean clock arrivals differ,
so that hold rests on the chip and is held by the flat check at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ns)
     - Min (ns)
     - Chip path that the budget leaves room for
   * - ``list_valid``, ``list_first``, ``list_data``
     - in
     - 5.0
     - 0.1
     - capture register beside the SRAM, up to 1.5 mm of repeated wire
       through the column-end corridors, and skew to the tile
   * - ``bcast_in_*``
     - in
     - 5.0
     - 0.1
     - another tile's output register (its 1.93 ns), 3.07 ns of wire and
       buffers in the cluster channels, and skew between the tiles
   * - ``bcast_out_*``
     - out
     - 5.0
     - 0.0
     - the same path seen from the sending tile
   * - ``sched_*``, ``tile_id``, ``state_read_index``
     - in
     - 5.0
     - 0.1
     - sweep control and packet engine registers at the west end of the
       south band, about 2 mm of repeated wire to the farthest tile
   * - ``state_read_data``
     - out
     - 5.0
     - 0.0
     - the same 2 mm back to the packet engine
   * - ``rst_n``
     - in
     - 3.0
     - 0.1
     - the tiles' reset synchronizer in trunk_end at the cluster centre,
       within about 0.6 mm of every tile's ``rst_n`` pin; the tile keeps
       7.142 - 0.21 - 3.0 = 3.93 ns for its reset tree and recovery
   * - ``scan_in``
     - in
     - 5.0
     - 0.1
     - the chain's neighbour in the top
   * - ``scan_out``
     - out
     - 5.0
     - 0.0
     - the chain's neighbour in the top
   * - ``scan_en``
     - in
     - none
     - none
     - held by case analysis, at 0 in func and 1 in shift

A tile input is driven by an sg13g2_buf_4 of the chip, and ``clk`` by an
sg13g2_buf_8 at the end of the chip's tree. Every tile output carries 20 fF,
a buffer input and about 100 um of wire.

The chip's share of each path is largest on the list rows. There the chip has
5.0 ns for about 0.6 ns of clock-to-output, 1.5 mm of wire repeated on Metal3
and Metal4 (about 1.5 ns at the slow corner with derate) and the skew between
the capture register and the tile's mean arrival, which the tree keeps under
0.8 ns.

Chip port budgets
-----------------

The host port budgets are the specification's, counted from the host clock at
the pins. Inputs are captured by ``host_in_clk`` with 4.5 ns of maximum and
0.0 ns of minimum input delay. Outputs are timed against ``host_out_clk``, a
generated clock on the output port ``host_out_clk`` forwarded from
``host_in_clk``, with 5.0 ns of maximum and 0.0 ns of minimum output delay,
and every output carries a 10 pF board load. In shift and capture the test
multiplexer puts ``clk`` on the host domain, and ``host_out_clk`` is then
generated from ``clk``.

The tester drives ``scan_in`` and, in the test modes, the host inputs 2.0 ns
at most after the rising edge of ``clk`` at the pin, and strobes
``scan_out`` 1.0 ns before the next one. Every input is modelled with an
sg13g2_buf_8 as its driver.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency 7.142`` and
       ``set_false_path -hold`` between ``clk`` and ``host_in_clk``
     - chip func
     - The only paths between the two clocks run into two-flop
       synchronizers: Gray-coded FIFO pointers, the FIFO words they qualify,
       and the link flags. One core period keeps the bits of a pointer
       within one sampling edge of each other.
   * - ``set_max_delay -ignore_clock_latency 20`` and
       ``set_false_path -hold`` from ``rst_n`` and ``host_rst_n``
     - every chip mode
     - The reset pins are asserted at any time and released through the
       synchronizers. They are held low for at least 100 ns, and 20 ns lets
       every flop see the assertion well within that. The bound also caps the
       spread of the release over the seven copies of ``reset_sync``, which
       the trunk's eight edges after the release in clock_root cover
       (*Specification*, section Resets).
   * - ``set_false_path -setup`` to ``scan_out``
     - chip func
     - The chain outputs are read only by the tester, in the test modes at
       40 ns. Their hold stays timed.
   * - ``set_case_analysis 0`` on ``host_in_clk``
     - chip shift, capture
     - The tester holds ``host_in_clk`` low while the test multiplexer
       selects ``clk``.

In capture the host and core domains share ``clk``, so the paths between
them, which are crossings in func, are timed for setup and hold across two
clock trees of unlike depth.

Clock skew
----------

The 0.8 ns skew limit applies to the spread of the core clock's arrival
over every flop and SRAM clock pin, counted flat from the pad through the
tiles like the insertion delay, because the port budgets above allow for
skew between a register of the top and the registers of a tile.
``make clock-insertion-chip`` measures it from the late arrivals of ``clk``
in func on sign-off's netlists and parasitics of both levels, at the slow
corner. Sign-off's ``clock_skew_ns`` is another figure. It is the spread
over the top's own registers and lockup latches in every mode, without the
SRAMs and tiles, and its largest value comes from shift, where
``scan_lockup_3`` counts at the falling edge that opens it. The skew that
each path sees, with derates and the common path's pessimism removed, is
part of every setup and hold slack and has no limit of its own. The figures
of both grades are given in *Integration notes*, section Clock skew
figures.

Layout flow
-----------

The tile's layout scripts read the func file. They lift the case analysis on
``scan_en`` and give it an input delay of 1.0 ns instead, so that repair
buffers its net and the shift paths stay in view. Test patterns change
``scan_en`` only at the 40 ns test clock, so most of a functional cycle is
left to it.

Once the clock tree is built, the scripts drop the port delays and read the
file again, so that every budget counts from the registers' mean arrival with
the tree in place. Repair from then on runs at the slow and fast corners in
one session. The final report reads the func file as it stands, with
parasitics extracted from the routed tile.

The forwarded clock ``host_out_clk`` leaves through the same output pad into
the same 10 pF as its data, so with propagated clocks its latency at the pin
holds that pad's delay (about 4.9 ns rising at the slow corner) and the host
outputs keep more than 5 ns of setup margin. Ideal clocks see neither pad,
which would show every host output 0.3 ns or more short. Until the clock
tree is built, the chip's placement script therefore gives ``host_out_clk``
the rising delay of its own pad as latency. The committed SDC is left as it
stands, and sign-off times the forwarded clock from the propagated tree.

The output pad falls about 0.9 ns faster than it rises into the board load,
so a falling data bit can reach its pin before the rising forwarded clock.
Hold at the host outputs is therefore settled after the tree is built, by
delay in front of the data pads, which their setup margin allows.

The chip's layout scripts repair every mode at both corners in one session,
each test mode with scenes of its own, and repair the routed chip once more
on its extracted parasitics before its last detailed route.

In the test modes ``clk`` reaches the host domain through delay cells in
front of the test multiplexer, at about the core's arrival, because
sign-off holds the registers at the ports to the mean arrival of all of a
clock's registers. The tester's inputs then need hold delay in front of the
host registers that take them, up to about 3.5 ns at the slow corner. The
host inputs have room for it in func. The scan inputs of chains that start
on a host-domain flop would not under the bound of one core period that
covers the crossings, so they take the 20 ns bound of the reset pins.

Crosstalk bound
---------------

No tool on this machine analyses crosstalk, so each layout is timed under a
bound on it instead. Sign-off's extraction writes its coupling
capacitances into the SPEF as capacitors between nets. The bound reads
those parasitics twice in one on-chip-variation session. The late set
counts every coupling capacitance twice to ground, as if each neighbour
switched the other way at the same time, and the early set counts it as
zero, as if each switched the same way. Setup then sees slowed data and
launch clock against a sped capture clock, and hold the reverse. The
timer's ``read_spef`` takes the factor as ``-coupling_reduction_factor``
on ``-max`` (late) and ``-min`` (early) parasitics. A small case of a few
cells and a hand-written SPEF shows what the timer does with the factors
0, 1 and 2 and which set each side of a path takes, and a copy of its SPEF
with every coupling grounded must stop the check, which refuses a SPEF
without coupling capacitors.

The bound runs on the tile alone, on the chip's top with the tile's timing
views, and flat over both netlists, in every mode (func and shift in the
tile; func, shift and capture in the chip), at both grades. Setup is judged
at the slow corner and hold at the fast one, with the uncertainties of the
constraint files, and the target is slack not below zero. The other two
checks are reported and not judged. The check is ``make
crosstalk-bound-tile`` and ``make crosstalk-bound-chip``.

The tile is timed free and then with each value that the chip ties its
``tile_id`` to, 0 to 3 (contexts), in every mode, and the worst of these is
judged. The timer counts the inputs of a gate that carry one signal as
switching together, which slows a late edge and speeds an early one. With
``tile_id`` held, the logic that reads the tile's number reduces so that
pairs of inputs in the state-read paths carry one signal, which a free
``tile_id`` hides: at 160 MHz, release 1.2's tile met the bound by
+0.231 ns free and missed it by 0.185 ns with the number 1 or 2, the miss
that only the flat run had shown. The tile's nominal flat timing takes the
same contexts. ``make flat-context-bad`` shows on a small case that a
context that misses fails the check, and that a context naming no port
stops it.

It is a bound and not a crosstalk analysis. It takes no timing windows and
no slews of the neighbours, so it assumes the worst alignment of every
neighbour on every net, which overstates most nets. It leaves out four
cases:

* a neighbour much sharper than its victim can couple more than twice its
  capacitance, and one switching the same way and faster than its victim
  speeds it beyond the early set;
* the timer credits the difference between the late and early arrival on
  the clock path that launch and capture share, coupling included, although
  for setup the two edges are a cycle apart and may meet different
  neighbours (the check prints this credit under the bound and nominal);
* the tile and the top are extracted apart, so the coupling between the
  top's wires and the tile's edge is in neither SPEF;
* the tile's timing views come from nominal parasitics, so the top alone
  sees the tile's port paths without the bound, which the flat run covers.

**Repair under the bound.** The flows read their own extraction under the
bound at the ECO stage, so that repair meets it. The tile repairs setup and
hold under the bound at both corners. The 140 MHz chip repairs setup and
hold under the bound at both corners, and the electrical limits (slew,
capacitance, fanout) on nominal parasitics with the vias counted, as
sign-off judges them. The 160 MHz chip repairs on nominal parasitics, as
at release 1.1: five attempts at repair under the bound failed there, the
closest 0.042 ns short of setup, and so did a sixth with the clock
branches on the top metals. From commit 7f26bb7 each round of its ECO
stage also repairs setup under the bound with sizing and buffering alone,
leaving the clock tree as it is, and tells, without failing, what is left
under the bound in the flow's extraction, which keeps the banks'
clock-branch coupling. Its hold is repaired to 0.2 ns. From commit 17735b5
each round also repairs hold under the bound where it misses in the flow's
extraction, keeping the setup margin under the bound, and the stage goes
on for up to six rounds while what it tells under the bound still falls.
From commit 81fc11a the 160 MHz tile's ECO stage judges and repairs the
tile in each ``tile_id`` context as well (run record *Crosstalk bound 1*,
section Ninth attempt).

**Glitch.** A net whose coupling is more than half of its capacitance is
listed with its driver. A glitch on a clock, reset, scan enable or SRAM
control net would be taken as an event, so any such net in the list must be
routed with a non-default rule of twice the spacing on its layers, and the
check fails otherwise. The other listed nets end on registers that sample
them at the clock edge, where a glitch is covered by the bound on setup and
hold. The tile routes all its clock, reset and scan enable nets at twice
the spacing on Metal1 to Metal5. At the chip that many nets crowd the
channels between the tiles beyond what global routing can fill. The clocks
below the trunk and the SRAMs' control nets take the rule ahead of the
first global route, and after the first detailed route the other sensitive
nets whose coupling in the flow's extraction is over 40 % of their wire
capacitance get it and are routed again. Every later repair, in the route
stage and in each round of the ECO stage, gives the rule to the sensitive
nets that it makes, such as a hold cell in front of an SRAM address pin,
before their first route. The sensitive nets are the clocks below the
trunk, resets, scan enables, the test mode, the SRAMs' address and enables
and the inputs of synchronizers, each with the repeaters in front of it.

A first layout of the release spaced the clock branches only after the
first detailed route. They were routed again around the wires already in
place, with detours and up to 193 vias a net, and the flat skew at
sign-off came to 0.92 ns at 140 MHz, against 0.58 ns at release 1.1,
since sign-off's extraction counts 20 ohm a cut on Via1 to Via4 where
the flow's counts 2. Sign-off's extraction also found nine SRAM control
nets over half coupled without the rule: three that the flow's extraction
had under the share, and six that hold and slew repair had made after the
spacing (run record *Crosstalk bound 1*).

**Clock wires.** The trunk is routed with twice the width and twice the
spacing. Below it, the chip's branches are routed at the default width and
twice the spacing from the first global route, the roots of the trees with
the tree builder's own wider spacing. The router has no command for
shields, so no net is shielded. The router's clock layers
are TopMetal1 and TopMetal2, but it takes Metal2 to Metal5 where those do
not reach a sink, and most of the branches' wire lies on Metal5. The
tile's tree takes Metal2 to Metal4 at the default width and twice the
spacing. The skew under the bound is the flat
spread of the late arrivals at the slow corner, with the late set on every
clock net (``make crosstalk-bound-chip``).

Host inputs and SRAM read lines
-------------------------------

The hold cells in front of the host registers are sized at the clock tree
step for the test modes. On the extracted layout of release 1.1 they left
up to 0.66 ns of hold slack at the fast corner in capture and shift, while
the func setup of ``host_in_data[14]`` at the slow corner was 0.084 ns at
160 MHz. A cell of that chain costs about three times as much at the slow
corner as at the fast one. The route stage therefore trims each host
input's chain on the extracted layout, taking cells off the input's worst
hold path, largest first, while its hold slack at the fast corner stays
above 0.2 ns in every mode. In a trial on release 1.1's 160 MHz layout 18
cells came off, and the setup of ``host_in_data[14]`` went to 0.76 ns.
The receive registers stay where they were, at the south end of
``band_west``, about 2 mm of wire from the upper data pads.

At 140 MHz, global placement drew the capture registers along their pin
channels towards the corridors, up to 150 um and more from the SRAM's read
pin, and the route stage buffered those read lines. Placement now moves
every capture register that stands farther than 40 um from its read pin
back along its row until it is within 40 um, before the chains are
stitched. The route stage counts the read pins that still need a buffer,
which must be none.

160 MHz grade
-------------

The 160 MHz grade is the same design with ``clk`` at 6.25 ns in func, setup
timed at the slow corner and hold at the fast one. The host clocks keep
10 ns, shift and capture keep 40 ns, and everything else in this chapter
holds. The func files take the core period from ``CORE_PERIOD`` (7.142 ns
when unset), and ``make GRADE=160`` sets 6.25 ns and builds the grade in
build/sca_tile_160 and build/sca_chip_160.

**Tile port budgets.** The tile keeps 1.93 ns of every one-cycle port path
at both grades, so its port delays are 6.25 - 0.21 - 1.93 = 4.11 ns, which
the func file rounds to 4.1 ns (5.0 ns at 7.142 ns). Minimum delays, drivers,
loads and the shift file are unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max (ns)
     - Min (ns)
     - Chip path that the budget leaves room for at 6.25 ns
   * - ``list_valid``, ``list_first``, ``list_data`` (in)
     - 4.1
     - 0.1
     - capture register (0.6 ns), up to 1.5 mm of repeated wire (1.5 ns)
       and skew (0.8 ns), 2.9 ns in all
   * - ``bcast_in_*`` (in), ``bcast_out_*`` (out)
     - 4.1
     - 0.1, 0.0
     - the sending tile's output register (its 1.93 ns), then 2.18 ns for
       wire, the host-write multiplexer of bcast_net and skew
   * - ``sched_*``, ``tile_id``, ``state_read_index`` (in),
       ``state_read_data`` (out)
     - 4.1
     - 0.1, 0.0
     - a register in band_west (0.6 ns), repeated wire through the west
       margin and the tile channels to the control pins of the farthest
       tile, up to about 3 mm (3.0 ns), and skew (0.8 ns), 4.4 ns in all
   * - ``rst_n`` (in)
     - 3.0
     - 0.1
     - the tiles' reset synchronizer in trunk_end at the cluster centre,
       within about 0.6 mm of every tile's ``rst_n`` pin, leaving the tile
       6.25 - 0.21 - 3.0 = 3.04 ns for its reset tree and recovery instead
       of 3.93 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 4.1
     - 0.1, 0.0
     - the chain's neighbour in the top

The list rows keep 4.1 - 2.9 = 1.2 ns in hand. The schedule and state read
wires to the farthest tile are estimated 0.3 ns over their budget, and rest
on the repair of the layout: the wire is repeated on the upper metals, and
the chip's ECO stage repairs what the extracted layout still misses, as it
did for ``sched_penalty[3]`` in the trial run (0.27 ns short before the
stage). The schedule values change only between sweeps, but no multicycle
path is taken on them, so every one is timed in one cycle. The broadcast loses the most. Between two
tiles the chip has 6.25 - 0.21 - 1.93 - 1.93 = 2.18 ns instead of 3.07 ns,
or 2.16 ns once each tile takes the 0.01 ns that the rounding gives it.
Little of it is wire, because every tile's broadcast pins stand within about
60 um of its corner at the cluster centre. The clock-to-output times, 1.0 ns per mm
of repeated wire and the wire lengths of *Floorplan* are estimates. The
budgets are checked flat, tiles and top together in every mode on the grade's
sign-off netlists and parasitics (``make flat-timing-chip GRADE=160``), and
the tree against 5.9 ns and 0.8 ns by ``make clock-insertion-chip GRADE=160``.

**Host link.** The host port budgets (4.5 ns in, 5.0 ns out, against host
clocks at 100 MHz) do not change. The bound on the crossings between ``clk``
and ``host_in_clk`` is one core period, 6.25 ns at the grade, and still
serves. A Gray pointer changes at most once per edge of its own clock, and
all its bits arrive within 6.25 ns, no longer than the launching period on
either side (6.25 ns and 10 ns). Each change has thus reached the
synchronizer before any bit of the next can arrive, and a sampling edge sees
the old pointer or the new one. A FIFO word meets the same bound, while its
pointer needs two edges of the reading clock to cross. The paths stay inside
one band end (receive FIFO in band_west, transmit FIFO in band_east), and the
latest bounded arrival in the trial run was 3.05 ns.

The worst setup path of the trial's chip sign-off is a host input on
``host_in_clk``, which the grade leaves at 10 ns. Its margin is what the test
modes' hold delay in front of the host registers leaves (section Layout
flow), so it follows the layout and not the core period.

**SRAM read.** Each SRAM has its own clock gate (``u_bankN.g_bank[b].u_gate``),
whose net clocks the SRAM and its capture registers. The SRAM's
clock-to-output time is 5.2 to 5.3 ns at the slow corner, up to
1.05 x 5.3 = 5.57 ns with the 5 % derate, so the read path leaves
6.25 - 0.21 - 5.57 - 0.32 = 0.15 ns for wire and skew after the uncertainty
and the register's setup time. The register's clock leaf is a branch of the
same gated net, and the part of the two clock paths below the gate is short
(the common path's pessimism is removed), so the skew between the SRAM pin
and the register is tenths of a nanosecond either way and, where the
register is later, adds to the slack. A read pin drives its capture register
directly where placement keeps the register within 150 um of the pin, and
through one buffer otherwise (*Floorplan*, section List wires). The slack of
all 1,024 read bits at the slow corner, on the extracted layout, is
sign-off's setup check.

Should the read path miss, a later clock at the capture registers is held in
reserve, made by delay cells on their leaf nets after the tree is built. The
time comes from the next stage, capture register to tile list pins, which had
4.26 ns of slack at 7.142 ns in the sign-off of release 1.0 and 3.33 ns in
the trial. The registers' hold had 1.65 ns of slack at the fast corner in the
trial. The delay counts in the flat insertion delay and skew, so the
registers may be delayed only up to the arrival of the latest sink, about
0.4 ns, and the delay cells join the pin channel's fence.

**Pipeline and schedule.** No register stage is added, so a spin reaches
every *next* buffer 10 cycles after its last list read, against 13, and a
sweep of 256 rows takes 264 cycles, 264 x 6.25 = 1650 ns. The testbench is
unchanged and runs at ``+period_ns=6.25``, so its cycle checks are the same.

The partial products of the schedule step in sweep_ctrl
(``temperature_high``, ``penalty_low``) had 0.61 ns of slack at 7.142 ns in
release 1.0 (chip flow, final report), and at the same delay would have
0.61 - (7.142 - 6.25) = -0.28 ns. The top is resynthesized at 6.25 ns and
repaired in layout, and so are the schedule values to the tiles' ``sched_*``
pins. The RTL stays frozen (*Specification*, section RTL freeze), and only a
report that names a path which only the RTL can fix would reopen it.

**Trial run.** The first trial of the grade ran the flow at commit 60c9296
into build/sca_tile_160 and build/sca_chip_160, the tile's whole sign-off,
and at the chip only sign-off's timing checks. Setup is at the slow corner
and hold at the fast one; sign-off times hold at the slow corner too. The
grade's figures of record, with the power ratios and gating share measured
at 6.25 ns, come from its whole sign-off run and the project's own checks
(``make signoff GRADE=160``).

======  ===============================  =========  =========  =========================================================
Level   Report                           Setup      Hold       Worst setup path
======  ===============================  =========  =========  =========================================================
tile    flow, final report               +0.750 ns  +0.101 ns  ``u_noise.state[5]`` to ``u_decide.field_noise[11]``
tile    sign-off                         +0.644 ns  +0.114 ns  ``u_state.read_index[2]`` to ``u_state.state_read_data[8]``
chip    flow, final report               +0.143 ns  +0.101 ns  ``u_sweep_ctrl.penalty_factor[3]`` to ``penalty_low[22]``
chip    sign-off, timing checks          +0.175 ns  +0.104 ns  ``host_in_valid`` to ``u_host_rx.valid_in``
chip    sign-off, SRAM read to capture   +0.315 ns             ``u_bank3.g_bank[1]``
======  ===============================  =========  =========  =========================================================

The chip's ECO stage in the trial found ``sched_penalty[3]`` at the tiles
0.27 ns short on the extracted layout and repaired it.
