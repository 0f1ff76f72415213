.. ===========================================================================
.. integration.rst : hand-off views and chip integration notes
.. ===========================================================================

=======================================
Mealybug-IMD ime_array integration
=======================================

1 Design
========

``ime_array`` is one flat hard block in ASAP7, 409.32 x 103.95 um
(42,549 um2), with eight SRAM macros in a row on its north edge. It runs
``core_clk`` at 943 ps at SS, 0.63 V, 100 C, and takes ``test_clk`` at
1.25 ns for scan test. The block's function, ports and packets are given
in the documents "Mealybug-IMD intra mode estimation array" and
"Mealybug-IMD ime_array interface". This document gives what the chip
needs to place, connect, time, supply and test the block.

Some figures depend on the implementation run that produced the views.
Each of them is given in a table whose source column names the run. The
outline, pins, bumps and grid are those of the 377-row block, and the
figures marked release 1.3 come from that release's run (commit 66a8bd5),
those marked release 1.1 from that release's run (commit 5dc2c4f),
whose databases equal those of full_08 stage for stage. The
figures marked full_05 come from the fifth pass, on release 1.0's 382-row
outline with the same pins and macro row, and no later run has replaced
them.

2 Views
=======

2.1 Building the set
--------------------

``make views`` builds every view from a clean checkout. ``make handoff``
builds the views if needed, copies them with the scan chain order into
one folder (``build/handoff`` unless ``HANDOFF`` names another), and writes
``manifest.txt`` there. The manifest gives the design, the run name
(``RUN``), the commit of the checkout (marked ``-dirty`` when the work tree
differs from it) and the size and SHA-256 of every file. The target then
checks the set against the final database and the sign-off run, one
session a corner. It also reads each mode's SDC into the timer with the
delivered netlist and the kit's libraries, and compares its clocks with
those of sign-off's own files, one session a mode. ``make check-handoff
HANDOFF=folder`` repeats these checks on any copy of the set.

2.2 Contents
------------

The table lists the files of the hand-off set.

============================= =========================================================
File                          Content
============================= =========================================================
``ime_array.gds``             routed layout with standard cells, SRAM cells empty
``ime_array.lef``             abstract, signal pins, supply straps and obstructions
``ime_array_slow.lib``        timing model at SS, 0.63 V, 100 C
``ime_array_typical.lib``     timing model at TT, 0.70 V, 25 C
``ime_array_fast.lib``        timing model at FF, 0.77 V, 0 C
``ime_array.v``               final netlist without taps, end caps, fill and decaps
``ime_array_physical.v``      final netlist with every cell and the supply pins
``ime_array.spef``            parasitics of the routed block
``ime_array_func.sdc``        constraints of the functional mode
``ime_array_shift.sdc``       constraints of the shift mode
``ime_array_capture.sdc``     constraints of the capture mode
``ime_array_scan_chains.txt`` order of every chain, one line a scan cell
``manifest.txt``              run, commit, sizes and SHA-256 of the files above
============================= =========================================================

2.3 Reading the views
---------------------

The platform has no layout for its SRAMs. The GDS merge lists their cells
with ``GDS_ALLOW_EMPTY``, so ``fakeram_256x64`` and ``fakeram7_256x32``
appear in the GDS as empty cells, placed by name. The chip's own merge must
replace them with the SRAM layouts, or the chip cannot pass a full DRC or
LVS.

The abstract offers the signal pins of section 3 and the ``VDD`` and
``VSS`` straps on M8 and M9 as supply pins. Its obstructions cover every
layer from M1 to M9 over the whole block.

Each timing model is written in a session that holds only its own corner,
because a session holding several gives the fast model the slow
clock-to-output. The models are written in the functional mode from the
routed block and its SPEF. They carry the block's clock latency as clock
tree paths on ``core_clk`` and ``test_clk``, so a chip tree that reads
them balances the neighbours against the block's registers. The input
driving cell of the constraints is left out, since the model would count
it into every input arc. The SRAM views of the platform are typical only,
so every arc through an SRAM is an estimate.

ASAP7 has one set of extraction rules, and the one SPEF serves every
corner. Each mode's SDC holds the files that sign-off reads for that mode,
in its order, written out as plain SDC from a session on the extracted
block at SS. Its port budgets therefore name the register at the mean
clock arrival that sign-off used. The files carry no unit command. Times
are in ps and capacitances in fF, the units of the kit's Liberty, and a
timer whose libraries use other units must be set to these before it reads
them.

3 Outline and pins
==================

The die is 409.32 x 103.95 um with its origin at the lower left corner,
and the LEF abstract has that size. The core inside it is 407.16 x 101.79
um, 377 rows of 0.27 um, with a
margin of 1.08 um on every side. The macro row stands from 60.48 to
102.48 um in y, and from 110.81 to 303.85 um in x.

Every signal pin is a 24 nm wide, 240 nm deep rectangle on the die edge,
on M5 on the north and south edges and on M4 on the west edge. The east
edge has no pin. The table gives the pins by bus, with the position of the
pin centre along its edge in um (x on the north and south edges, y on the
west edge). Bits of a bus are evenly spaced on routing tracks, in the
order shown.

==================== ======= ====== =========================================== ===========
Pins                 Edge    Layer  Position (um)                               Pitch (um)
==================== ======= ====== =========================================== ===========
``in_valid``         north   M5     111.564
``in_data[127:0]``   north   M5     113.052 (bit 0) to 301.644 (bit 127)        1.44 to 1.49
``in_ready``         north   M5     303.084
``out_valid``        south   M5     174.876
``out_data[63:0]``   south   M5     175.884 (bit 0) to 238.860 (bit 63)         0.96 to 1.01
``out_ready``        south   M5     239.868
``scan_out[15:0]``   west    M4     43.164 (bit 0) down to 2.460 (bit 15)       2.688 to 2.736
``core_rst_n``       west    M4     45.852
``core_clk``         west    M4     48.588
``test_clk``         west    M4     51.276
``test_rst_n``       west    M4     54.012
``test_mode``        west    M4     56.700
``scan_en``          west    M4     59.436
``scan_in[15:0]``    west    M4     62.172 (bit 0) up to 102.876 (bit 15)       2.688 to 2.736
==================== ======= ====== =========================================== ===========

The input pins lie over the macro row and reach the input unit on M5 and
M7, which pass over the macros. The output pins lie at the centre of the
south edge, below the output unit. The constraints time every input with a
``BUFx2_ASAP7_75t_R`` driver and every output into 3.0 fF, so the chip's
drivers should be no weaker and its loads no larger.

4 Clocks and resets
===================

4.1 Clocks
----------

``core_clk`` enters at the west pin and runs on a trunk to the four group
clock muxes at (204.7, 30.8) um, the centre of the band below the macro
row. Each mux output is the root of one group's tree, and every register
of the block is clocked from one of the four trees. ``test_clk`` runs from
its west pin to the test clock controller, which sits with the muxes.

The port budgets count from the mean clock arrival at the port registers.
An input may arrive up to 425 ps after that arrival, and each output is
valid 377 ps before the next one. The chip must therefore clock the
block's neighbours with an insertion delay that matches the block's, so
that their registers see ``core_clk`` at the block's mean port register
arrival. The block is built for an insertion
delay of at most 450 ps at SS at any register. The exact figure of the
delivered block comes from its sign-off run and is carried in the timing
models.

The next table gives the clock figures of the latest sign-off run.

====================================== ======= ================================ ========================
Figure                                 Corner  Value                            Source
====================================== ======= ================================ ========================
``core_clk`` arrival at registers      SS      358.4 to 403.1 ps, mean 382.2    release 1.3 sign-off run
``core_clk`` skew over four groups     SS      44.7 ps                          release 1.3 sign-off run
Mean arrival at port registers         SS      355.2 ps                         release 1.3 sign-off run
Mean arrival at port registers         TT      280.8 ps                         release 1.3 sign-off run
Mean arrival at port registers         FF      240.3 ps                         release 1.3 sign-off run
Model clock tree path, ``core_clk``    SS      314.9 ps min, 369.8 ps max       release 1.3 views
Model clock tree path, ``core_clk``    TT      249.9 ps min, 297.5 ps max       release 1.3 views
Model clock tree path, ``core_clk``    FF      213.0 ps min, 258.8 ps max       release 1.3 views
Model clock tree path, ``test_clk``    SS      102.3 ps min, 106.9 ps max       release 1.3 views
====================================== ======= ================================ ========================

The arrivals at registers are late figures with the 5% derate, from
``scripts/clock_skew.tcl`` on the final SPEF, and stay within the 450 ps
bound. The model figures are rising edges without derate.

The port slack in the functional mode is given below: after the tree
(5_1_grt of full_05, placement parasitics, clock wires at M5; full_08's
global route was not read by port) and at sign-off (release 1.1, final
extraction). Setup is at SS and hold at FF. The last row is the sign-off
run's worst over every mode and corner.

============================== ============== ============== ========================
Ports                          Setup (ps)     Hold (ps)      Source
============================== ============== ============== ========================
``in_data``                    +198.4         +21.6          full_05 5_1_grt
``in_valid``                   +241.4         +25.6          full_05 5_1_grt
``out_ready``                  +67.3          +23.4          full_05 5_1_grt
``in_ready``                   +163.6         +160.9         full_05 5_1_grt
``out_data``                   +173.9         +99.0          full_05 5_1_grt
``out_valid``                  +261.8         +97.4          full_05 5_1_grt
``in_data``                    +205.2         +16.9          release 1.1 sign-off run
``in_valid``                   +241.8         +34.0          release 1.1 sign-off run
``out_ready``                  +110.3         +28.8          release 1.1 sign-off run
``in_ready``                   +219.6         +132.7         release 1.1 sign-off run
``out_data``                   +203.8         +57.4          release 1.1 sign-off run
``out_valid``                  +269.4         +73.6          release 1.1 sign-off run
Whole block, every mode        +13.7          +9.9           release 1.1 sign-off run
Whole block, every mode        +12.7          +9.6           release 1.2 sign-off run
Whole block, every mode        +13.3          +10.0          release 1.3 sign-off run
============================== ============== ============== ========================

The per-port rows are not yet read from the runs of releases 1.2 and 1.3.
The block's worst setup slack in release 1.3 is in the functional mode at
SS, at a clock gate enable. Its worst hold slack is at FF in shift, on a
scan path from ``u_nondir.u_satd.s3_max[37]`` to
``u_nondir.u_satd.s3_max[35]/SI``; the functional mode's worst hold at FF
is +16.2 ps, at the input register ``u_input.pin_word_q[99]``. Both pass,
as does every other mode and corner.

The internal hold margins at FF are thin: +10.0 ps in shift and +10.4 ps
in capture (release 1.3). They were met with the clocks driven as the constraints drive
them. A chip that brings ``test_clk`` or ``core_clk`` to the block with a
slower edge, or that adds skew between the block's clock pins, takes it
from these margins, which the timing models do not show (they hold no
test-mode timing). Time shift and capture flat, with the block's netlist
and SPEF, and keep 5 ps of hold margin at the chip's own scan paths into
``scan_in``.

4.2 Resets
----------

Both resets are low active and asynchronous. Each enters a two-flop
synchronizer on its own clock, and the constraints bound each to one
period of that clock with no hold check. The table gives their lengths and
the edges at which they act.

================= ========== ========= ====================================== ======================================
Reset             Clock      Minimum   Takes effect                           After release
================= ========== ========= ====================================== ======================================
``core_rst_n``    core_clk   4 edges   at the third rising edge at which it   ``in_ready`` rises no earlier than the
                                       is low, with ``in_ready`` and          fourth rising edge
                                       ``out_valid`` low from the next cycle
``test_rst_n``    test_clk   4 edges   at the third rising edge at which it   first group clock edge after edge 5,
                                       is low, on the test clock controller   counting the first edge with
                                       only                                   ``test_rst_n`` high as edge 0
================= ========== ========= ====================================== ======================================

A core reset keeps the SRAM contents and clears the packet state, the
blocks in flight, the output queue and the configuration. Words accepted
at the first three edges of a core reset are discarded. In test mode the
core reset synchronizer is bypassed, and ``core_rst_n`` drives the unit
reset registers directly as a static input. A core reset alone leaves the
test clock controller running, and a test reset alone has no effect in
the functional mode.

5 Test
======

5.1 Modes
---------

Two pins select the mode, as the table gives. ``test_mode`` is static for
a whole test. It switches the four group clock muxes to the controller's
group clocks, bypasses the core reset synchronizer and enables the shift
enable gate.

========= ============= =========== ==============================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== ==============================================
func      0             0           ``core_clk`` to all four groups
shift     1             1           four group clocks of 5 ns, staggered by 1.25 ns
capture   1             0           one aligned group clock pulse every 5 ns
========= ============= =========== ==============================================

In the functional mode the shift enable of every scan flop is a constant 0,
since ``test_mode`` is low at its gate. The functional constraints
therefore set every scan input false, and the flow checks that each scan
flop's enable is that constant. The capture constraints set every scan
input false too, since the shift enable is low at every capture edge, and
they time the enable's buffer tree from the test clock controller against
the dead period (section 7 of the specification).

``test_mode`` and ``scan_en`` are buffered inside the block as trees with
repeaters, so a ``BUFx2``-class driver at the pin is enough.

5.2 Shift and capture
---------------------

The test clock controller divides ``test_clk`` by four with a Johnson
counter. It synchronizes ``scan_en`` with two flops and applies a change
only when the counter wraps. Every group clock then stays low for one
5 ns period, the dead period. In the middle of that period the controller
switches ``test_se``, the shift enable of every scan flop, clock gate and
SRAM hold, and the new mode then starts, shift always with group 0. A group
clock pulse that has started is never cut short.

Counting the first rising edge of ``test_clk`` after a ``scan_en`` change
as edge 1, ``test_se`` switches at edge 6, 7 or 8, and the first group clock
pulse of the new mode rises two edges later, at edge 8, 9 or 10,
depending on the counter's phase. A tester that holds each level of
``scan_en`` for a whole multiple of four ``test_clk`` periods gets an
exact number of pulses whatever the phase. Held for 4 x (n + 1) periods,
high gives n shift pulses on every group and low gives n capture pulses.
One capture pulse therefore needs ``scan_en`` low for 8 periods (10 ns),
and a full load of the longest chain, 882 bits, needs it high for 3,532
periods (4.415 us). A level held for less than 8 periods may give no pulse
at all.

The scan ports are timed in the shift mode against the group clock of
the first or last flop of their chain. A scan input may arrive up to
2.0 ns after that clock's mean arrival, and each scan output is valid
2.0 ns before its next edge.

5.3 Chains
----------

There are sixteen chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``, with 14,101 scan flops in all. Inside each stagger group
the flops are ordered by clock gate and then by place, so chain neighbours
share a branch of the clock tree. A chain that runs on into the next group
crosses through a ``DLLx1`` lockup latch on the clock of the group it
leaves. The latch adds no shift cycle. The table gives the chains.

============ ============ ============ ============================
Chains       Scan flops   Groups       Lockup latch
============ ============ ============ ============================
0 to 3       882 each     0            none
4            882          0, then 1    one, on group 0's clock
5 to 7       881 each     1            none
8            881          1, then 2    one, on group 1's clock
9 to 11      881 each     2            none
12           881          2, then 3    one, on group 2's clock
13 to 15     881 each     3            none
============ ============ ============ ============================

Scan flops are ``SDFH`` cells, which have only a ``QN`` output, so a chain
inverts wherever the stitching passes ``QN`` on. The scan chain file gives
every chain in order, one line a cell with its chain, position, kind
(scan flop or lockup latch), group and instance name. Pattern generation
reads it together with the final netlist.

6 Power
=======

6.1 Supplies and grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The
table gives its grid. Widths, spacings and pitches are in um, and the
spacing is the gap between the ``VDD`` and ``VSS`` straps of a pair.

======= ============ ======== ========= ======== ==========================================================
Layer   Direction    Width    Spacing   Pitch    Use
======= ============ ======== ========= ======== ==========================================================
M1, M2  horizontal   0.018    n/a       0.54     cell rails on every row
M5      vertical     0.120    0.072     5.4      straps, and one more pair at the centre of an SRAM channel
M5      vertical     0.120    0.072     2.7      over the SRAMs, joined to their M4 bars and to M6
M6      horizontal   0.288    0.096     5.4      straps, and one more pair along the core's north edge
M7      vertical     0.544    0.256     2.7      straps, four sets at 10.8 um pitch
M8      horizontal   1.600    2.000     10.0     top straps, supply pins of the abstract
M9      vertical     1.600    2.000     10.0     top straps and supply pins, under the bumps
======= ============ ======== ========= ======== ==========================================================

The M9 ``VSS`` straps start at x = 1.62 um and the ``VDD`` straps at
x = 5.22 um, and both repeat every 10 um across the block, 41 of each.
The M8 ``VSS`` straps start at y = 1.18 um and the ``VDD`` straps at
y = 4.78 um, every 10 um, so that a ``VSS`` strap runs along the top of the
core over the SRAM row (11 ``VSS`` and 10 ``VDD`` straps). Signals use M2 to M7, and no signal wire of the block is on M8
or M9.

The M8 and M9 straps, the supply pins and the bumps of section 6.2 are
unchanged from release 1.1. Release 1.2 changes the grid on M5 to M7 only,
inside the block. Each channel between SRAMs has an M5 pair within 0.5 um
of its centre, one more M6 pair runs along the core's north edge, M5 runs
at 2.7 um over the SRAMs, and M7 pairs run every 2.7 um in place of
10.8 um. No M7 pair lies east of the last one of release 1.1, so the M8
straps keep their extent. Release 1.3 keeps release 1.2's grid, and the
drop figures of section 6.3 are release 1.3's.

6.2 Bumps
---------

The block is fed from the chip's bump array, with a 50 um pitch in both
directions and ``VDD`` and ``VSS`` alternating in a checkerboard. Two
rows, 50 um apart, are centred on the core's height. The table gives the
bumps that the block's analysis assumes, each a 16 um square pad over its
own net's M9 straps.

====== ============ ========================================== ====================
Row    y (um)       x (um)                                     First bump
====== ============ ========================================== ====================
0      26.975       9.22 to 409.22, every 50                   ``VDD`` at 9.22
1      76.975       9.22 to 409.22, every 50                   ``VSS`` at 9.22
====== ============ ========================================== ====================

The array's phase against the block is set by the first column, 9.22 um
from the die's west edge, so that the ninth column's centre lies 0.1 um
inside the east edge and its pads reach 7.9 um beyond it, over the
neighbour. Each row has nine bumps, so the block takes nine ``VDD`` and
nine ``VSS`` bumps. Each pad lies over two M9 straps of its own net, 10 um
apart, except the two pads of the east column, which lie over one where
the grid ends: 153 ``VDD`` and 153 ``VSS`` feed points in the committed
power sources. Release 1.0's block, 5.40 um wider, had its first column at
9.88 um and 153 and 162 feed points. The chip's bump array must land on
these positions, or the block's IR analysis no longer holds.

6.3 Power and IR drop
---------------------

The functional load is the bench's workload, all lanes busy on noisy
source at SS, with each SRAM at 4 mW. The shift load is a random-fill
shift simulation of the final netlist through every chain, with each SRAM
idle at 0.5 mW. The block's limit is a static drop of 3% of the supply on
each rail at 1.25 times the load, measured from the bump pads, held at the
ideal supply, to the cells. The drop is linear in the load, so the limit is
2.4% at the measured load.

The table gives the power and drop of the latest sign-off run.

================================ ========================================= ========================
Figure                           Value                                     Source
================================ ========================================= ========================
Power at the workload, SS        58.92 mW                                  release 1.3 sign-off run
of which SRAMs                   31.91 mW                                  release 1.3 sign-off run
of which clock tree              12.19 mW                                  release 1.3 sign-off run
of which leakage                 3.21 mW                                   release 1.3 sign-off run
Power in shift                   21.72 mW                                  release 1.3, scripts/shift_ir.sh
Drop at the workload, ``VDD``    1.343% (8.46 mV)                          release 1.3 sign-off run
Drop at the workload, ``VSS``    1.294% (8.16 mV)                          release 1.3 sign-off run
Drop in shift, ``VDD``           0.354% (2.23 mV), 0.442% at 1.25 times    release 1.3, scripts/shift_ir.sh
Drop in shift, ``VSS``           0.357% (2.25 mV), 0.446% at 1.25 times    release 1.3, scripts/shift_ir.sh
================================ ========================================= ========================

The release 1.3 drop is within the limit on both rails, at 1.25 times the
load 1.68% on ``VDD`` and 1.62% on ``VSS``.

The worst ``VDD`` point is at the hold buffer ``hold12605``
(286.0, 101.8 um), and the worst ``VSS`` point at the source SRAM
``u_source.u_bank3.u_macro`` (258.8, 81.3 um).

7 Keep-outs and limits of the views
===================================

The abstract obstructs every layer from M1 to M9 over the whole die, so
the chip routes nothing across the block and reaches it only at its edge
pins and its M8 and M9 supply straps. The 1.08 um margin between the die
and the core holds no cell. Inside the block the macros carry keep-outs of
2 um, and 6 um on their pin side, which the views need not show.

The table lists what the views leave out and how the chip covers it.

================================== ===================================================
Left out                           What the chip does
================================== ===================================================
SRAM layouts                       merges the SRAM layouts into the empty cells
Power data                         takes the block's power from section 6.3
Test-mode timing in the models     times shift and capture from the netlist, the SPEF
                                   and the shift and capture constraints
Parasitics by corner               uses the one SPEF in every corner
SRAM timing beyond typical         keeps the 10% derate on the SRAMs in every corner
================================== ===================================================
