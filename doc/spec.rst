.. ===========================================================================
.. spec.rst : block specification of the intra mode estimation array
.. ===========================================================================

===========================================
Mealybug-IMD intra mode estimation array
===========================================

1 Design
========

``ime_array`` scores every AV1 intra candidate of one 8x8 or 16x16 block of
8-bit luma and returns the best four by cost. It is one flat block in ASAP7,
clocked by ``core_clk`` at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with about
50,000 placed instances and eight SRAM macros. The transcoding ASIC that it
serves has eight encoder cores with one array each.

A block is scored as 4x2 cells. Two directional lanes each predict one cell
a cycle in any of the 56 directional candidates, a non-directional generator
covers DC, smooth, smooth V, smooth H and Paeth, and a filter-intra engine runs
its five modes interleaved on one datapath. Every generator feeds its own SATD
unit (residual, 4x4 Hadamard and absolute sum). The cost unit adds lambda times
a tabled rate, and the ranker keeps the best four of each block.

The ports, packet formats, records, ordering rules and resets are given in the
document "Mealybug-IMD ime_array interface". The cycle contracts between the
units are given in "Mealybug-IMD unit contracts".

2 Main figures
==============

The table gives the figures that the design is built to.

=================================== ================== ======================================
Figure                              Value              Origin
=================================== ================== ======================================
``core_clk`` period                 943 ps             1.06 GHz at SS
Directional lanes (``DIR_LANES``)   2                  2 to 4 accepted, section 3
Cycles, 16x16, all 66 candidates    896                ceil(56 / 2) x 32 cells
Cycles, 8x8, all 66 candidates      224                ceil(56 / 2) x 8 cells
Lane-cycles per 16x16 block         1,792              at most 1,890 (1,800 with 5%)
Placed instances                    about 50,000       taps, end caps and fill excluded
SRAM macros                         8                  section 4
Utilization                         48%                cells and macros over the core
SLVT share                          at most 35%        of cells
=================================== ================== ======================================

3 Units
=======

Each unit is one module. The table lists the units with their first
estimates.

===================== ============================ ========= =============================================
Unit                  Module                       Estimate  Work
===================== ============================ ========= =============================================
Input                 ``ime_input``                1,500     pin register, skid buffer, decode, CONFIG
Sequencer             ``ime_sequencer``            1,500     two block slots, passes, issue, credits
Source                ``ime_source``               2,500     four source macros, cell broadcast
Edge                  ``ime_edge``                 5,000     two above-line macros, edge filter, edge bus
Directional lane      ``ime_dir_lane`` (x2)        7,000     one cell a cycle, 56 candidates, own SATD
Non-directional       ``ime_nondir``               3,500     DC, smooth, smooth V, smooth H, Paeth
Filter intra          ``ime_filter_intra``         3,000     five modes, three-cycle loop
SATD                  ``ime_satd`` (one each)      900       residual, Hadamard, sums
Cost                  ``ime_cost``                 1,200     two rate macros, lambda times rate
Ranker                ``ime_rank``                 600       best four of each block
Output                ``ime_output``               500       record queue, output register
Test clocks           ``ime_test_clocks``          150       test clock controller, group clock muxes
===================== ============================ ========= =============================================

A block runs as passes of one cell a cycle through all its cells. In pass p,
lane l runs the directional candidate p x 2 + l among the enabled ones, and
the non-directional generator the p-th enabled of its five. Filter intra runs
cell-major in the first five passes, mode (c mod 5) of cell (c div 5) in block
cycle c, so each of its modes returns every fifth cycle and its three-cycle
loop closes in time. The lanes run in lockstep on the same cell, so one source
cell is broadcast to all of them each cycle. The next block starts only after
the current block's last pass, so results of two blocks never mix.

The edge unit sends each lane, in one beat of a 288-bit bus, the at most 34
samples that its next candidate reads, filtered and upsampled as AV1
prescribes. A lane keeps two 36-sample window banks, so the wide window
multiplexers stay inside the lane and the bus is loaded while the current
pass runs.

4 Memories
==========

All SRAMs are single-port kit macros with one cycle of read latency, behind
wrappers that register the read data right after the macro. The table lists
them.

============================ ================== ============== =========================================
Instance                     Macro              Size (um)      Use
============================ ================== ============== =========================================
``u_source.u_bank0`` to 3    fakeram_256x64     16.72 x 42.0   two source banks, one superblock each
``u_edge.u_above0``, 1       fakeram_256x64     16.72 x 42.0   above line of a 4,096-sample tile
``u_cost.u_rate0``, 1        fakeram7_256x32    8.36 x 42.0    two rate tables
============================ ================== ============== =========================================

The macros' timing view is typical only, so timing carries a 10% derate on
them and their 218 ps clock-to-output becomes 240 ps. Figures that rest on
this view are estimates. The wrappers hold ``ce_in`` and ``we_in`` low while
``test_se`` is high, so the macros stay idle in shift. The kit's behavioural
models OR a write into the old word, so simulation uses the project's own
models of the same ports.

5 Clocks and modes
==================

The block has one functional clock and one test clock. The table lists every
clock that the constraints create.

================== ============================================ ========= ========
Clock              Source                                       Period    Modes
================== ============================================ ========= ========
``core_clk``       port                                         0.943 ns  func
``test_clk``       port                                         1.25 ns   all
``shift_clk0`` to  test clock controller, rising at 0, 1.25,     5.0 ns    shift
``shift_clk3``     2.5 and 3.75 ns, 50% duty
``capture_clk``    test clock controller, one aligned edge      5.0 ns    capture
================== ============================================ ========= ========

The modes are set by two pins, as the next table gives.

========= ============= ===========
Mode      ``test_mode`` ``scan_en``
========= ============= ===========
func      0             0
shift     1             1
capture   1             0
========= ============= ===========

Each of the four stagger groups has one clock mux, and the four muxes sit
together at the centre of the strip, so that the functional and test clocks
reach every group through the same cells. A group mux selects on
``test_mode`` only. In test mode each group clock is the output of its own
flop in the test clock controller, clocked by ``test_clk``. The controller is
a two-bit Johnson counter with a copy of ``scan_en`` synchronized onto
``test_clk``. A change of that copy takes effect when the counter wraps, and
every group clock then stays low for one 5 ns period (the dead period). A
pulse that has started is never cut short. In the middle of the dead period,
one phase after the last falling edge and two before the next rising edge,
the controller switches ``test_se``, the shift enable of every scan flop,
clock gate and SRAM hold. Shift then starts with group 0, then groups 1, 2
and 3, and capture is one pulse to all groups together. ``scan_en`` must be
steady for two periods around each change.

After a test reset the controller starts with a dead period. Counting the
rising edges of ``test_clk`` from the first one at which ``test_rst_n`` is
high as edge 0, the first group clock edge follows edge 5: group 0 in shift,
or all four groups in capture. Later edges follow every fourth edge of
``test_clk`` in capture, and every edge in turn for groups 0 to 3 in shift.
In capture mode the whole function runs on the aligned group clocks, so the
ports are sampled and driven at those edges.

6 Resets
========

The block has two resets, one for each clock. There is no data transfer
between the two clocks.

=============== ============ ====================== ======================================== ==================
Reset           Clock        Synchronizer           Clears                                   Minimum length
=============== ============ ====================== ======================================== ==================
``core_rst_n``  core_clk     two flops, both edges  packet state, blocks, output queue,      4 core_clk edges
                                                    configuration state
``test_rst_n``  test_clk     two flops, both edges  test clock controller only               4 test_clk edges
=============== ============ ====================== ======================================== ==================

A core reset takes effect at the third rising edge of ``core_clk`` at which
``core_rst_n`` is low: two synchronizer flops and the unit reset register.
From then on ``in_ready`` and ``out_valid`` are low, and they stay low until
the fourth edge after ``core_rst_n`` rises. The SRAM contents are kept. One
edge with the reset active clears every unit, so four edges of assertion
leave margin for sampling. In test mode the synchronizer is bypassed and the
tester drives the unit reset registers directly. A test reset alone leaves
the function running, and a core reset alone leaves the controller running.

7 Test
======

Every flop of the function is scanned, flops behind clock gates included.
The clock gates are ``ICGx1`` cells behind ``ime_clock_gate`` with their test
enable on ``test_se``. The test clock controller and the synchronizer flops
are not scanned. The scanned flops are ordered group by group and by place
inside each group, and cut into sixteen chains of equal length (at most one
flop apart). A chain visits groups only in rising order, and it crosses from
group g to group g + 1 through a ``DLLx1`` lockup latch on group g's clock.
In steady shift that latch opens at group g's falling edge, 1.25 ns after
group g + 1 has captured, so the capture is clean and 3.75 ns are left for
setup. Scan flops are ``SDFH`` cells, which have only a QN output, so chains
invert where the stitching passes QN on.

The shift and capture modes are timed with ``test_se`` at its steady value
(1 in shift, 0 in capture). It switches only in the middle of the dead
period, 3.75 ns after the last rising group clock edge and 2.5 ns before
the next, and the test clock testbench and the scan shift simulation fail
when it switches anywhere else.

Groups are contiguous spans of the strip, and no group holds more than 30%
of the scanned flops. The map below follows the flop counts of the synthesis
with two lanes (13,674 scanned flops).

======= =================================================== ========== =======
Group   Units                                               Flops      Share
======= =================================================== ========== =======
0       non-directional generator, lane 0                   3,471      25.4%
1       sequencer, source, edge                             3,338      24.4%
2       input, cost, ranker, output, lane 1                 3,810      27.9%
3       filter intra                                        3,055      22.3%
======= =================================================== ========== =======

8 Floorplan
===========

The core is a 4:1 rectangle sized from the first synthesis at 48%
utilization, with a whole number of 0.27 um rows. The first estimate, 6,500
um2 of cells and 4,916 um2 of macros, gives 23,780 um2, about 308 x 77 um.
The eight macros stand upright in one row at the centre of the north edge,
lowered by whole rows (0.27 um on this floorplan) so that their pins lie on M4
tracks:
the above-line pair to the west, the four source macros in the middle and the
two rate macros to the east, with pins facing the unit that uses them. The
band below the macros, the core height less 46 um, holds the input,
sequencer, source, edge, cost, ranker and output units. Lane 0 and the
non-directional generator fill the strip to the west, and lane 1 and filter
intra the strip to the east, so the edge bus and the
source broadcast run east and west from the centre and no macro stands
between the broadcast and a lane. Input pins lie on the north edge over the
macro row, output pins on the south edge at the centre, and clock and test
pins at the west end. Macros get a keep-out of 2 um, and 6 um on their pin
side.

9 Power grid and IR drop
========================

The supplies are VDD and VSS. M1 and M2 carry the cell rails, M5 to M7 the
intermediate straps and M8 and M9 the top straps, fed from a bump array of 50
um pitch with VDD and VSS alternating in a checkerboard. Two bump rows, 50 um
apart, are centred on the block's height. Each bump feeds its rail's M9
straps inside a 16 um square pad. Signals use M1 to M7 only.

The static drop must stay within 3% of the supply on each rail at 1.25 times
the peak load. The drop is linear in the load, so the limit at the measured
workload is 3% / 1.25 = 2.4%. Each SRAM counts 4 mW active and 0.5 mW idle.
Liberty already gives about 3.0 mW for a macro clocked every cycle, so the
sign-off configuration adds about 1.0 mW to each macro's own power in the
functional load. The shift load comes from a random-fill shift simulation of
the final netlist with each macro at 0.5 mW.

10 Budgets
==========

Every register-to-register path has 943 ps less 28.3 ps of uncertainty, about
90 ps of clock-to-output of an ``SDFH`` flop at SS and 25 ps of setup, with 5%
derate on cells and wires, which leaves about 760 ps of logic and wire. A path
between groups also loses the skew between them, at most 80 ps. An input
arrives 425 ps after the edge, so only a buffer stands between an input pin
and its first register. An output must leave 377 ps before the edge, so every
output is driven from a register through a buffer. ``out_ready`` reaches the
output register's load and the queue pop through one gate level, within 943 -
425 - 28 - 25, about 465 ps. A macro read leaves about 600 ps for wire and
logic before the next register.

The output queue holds eight records, two blocks' worth, because a block
takes four credits when it starts while the block before it may still hold
four. With the port always ready, the credits of a block return within a few
cycles of its close, so the sustained workload never waits for them.

11 Verification
===============

The reference model (``model/ime_model.py``) implements the function from this
specification and the AV1 specification, and its generator writes the test
cases in ``tests/cases``. The self-checking top-level testbench compares every
record with the model. Its runs are listed in the next table.

================= ==========================================================
Run               Content
================= ==========================================================
workload          back-to-back 16x16 blocks, all candidates, noisy source
small8            back-to-back 8x8 blocks, then mixed sizes
backpressure      many short blocks, ``out_ready`` random or stalled
config            CONFIG, RATE, ABOVE and SOURCE between blocks, SOURCE to
                  the bank of the younger queued block, payloads held
                  behind a drain in either queue slot
reset_core        core resets in mid traffic
reset_test        test resets in mid traffic, and both resets together
filter            filter intra with few directional candidates
masks             empty and small candidate masks
edges             neighbour availability, counts, tile ends, extreme samples
random            a random mix with input gaps
================= ==========================================================

The workload run prints ``FIGURE block_cycles`` and ``FIGURE lanes``.

The mutation run catches 26 of 30 mutants, and 18 of 20 in control logic.
The survivors are listed in the next table with the reason that no test at
the ports can catch them.

=================================== =========================================
Mutant                              Reason
=================================== =========================================
lane SATD second queue entry        A lane pushes at most one result every
(``tail_valid``)                    8 cycles and the cost unit takes one a
                                    cycle, so the second entry is never
                                    written. Equivalent.
non-directional SATD second entry   Same argument as the lane SATD.
                                    Equivalent.
cost unit pop held in reset         The lane SATDs reset in the same cycles
(``~reset_q`` stuck at 1)           from the same core reset, and the cost
                                    unit's own intake is still held.
                                    Equivalent.
rate table ``read_pending`` stuck   Rate data is used two cycles after the
at 1                                read, when the register holds that read
                                    in either case. Equivalent.
source ``filter_read_q`` reset      Only an extra macro read during reset,
value                               before any write or block. Equivalent.
SRAM hold ``~test_se`` stuck at 1   Visible only in shift mode, which the
                                    RTL testbench does not run. No test
                                    catches it, so it is a listed miss.
=================================== =========================================

12 Status
=========

The RTL is frozen at commit 0da915a, the RTL of the first full pass
(``runs/full_01.rst``). No report of that pass up to global routing
called for an RTL change: the clock gate enable setup misses of route_01
did not recur there (+5.0 ps at SS), and the ECO stage answers them in
the flow, with a later clock at those gates, should they return. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.
