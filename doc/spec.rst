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
91,000 synthesized cells, about 100,000 placed instances and eight SRAM
macros. The transcoding ASIC that it serves has eight encoder cores with one
array each.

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
Synthesized cells                   about 91,000       91,432 standard cells, section 3
Placed instances                    about 100,000      taps, end caps and fill excluded
SRAM macros                         8                  section 4
Core                                407.16 x 101.79 um 377 rows of 0.27 um, section 8
Die                                 409.32 x 103.95 um 42,549 um2, at most 43,700 um2
Utilization                         48.0% to 48.5%     final cells, taps and macros over
                                                       the core
``core_clk`` insertion delay        at most 450 ps     at SS, at any register
``core_clk`` skew                   at most 80 ps      over all four groups, 60 ps at
                                                       the tree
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

The plan's first estimate was about 50,000 placed instances. Synthesis of
the frozen RTL with two lanes gives 91,432 standard cells, so the corrected
size is about 91,000 synthesized cells and about 100,000 placed instances
once scan stitching, the clock tree and repair have added theirs. The
function is the same as planned, and nothing was cut or added to reach
either figure. The next table gives the synthesized netlist, with areas as
the floorplan reads them from the cell outlines.

========================= ========= ==============
Cells                     Count     Area (um2)
========================= ========= ==============
Flops (``DFFHQNx1``)      14,115
Clock gates (``ICGx1``)   147
Other standard cells      77,170
All standard cells        91,432    12,512.5
SRAM macros               8         4,915.7
========================= ========= ==============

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
edge with the reset active clears every unit but the input unit. The input
unit first decodes the words it held from before the reset, at most three,
and makes their writes, so it clears within three edges. The minimum of
four edges covers that. In test mode the synchronizer is bypassed and the
tester drives the unit reset registers directly. A test reset alone leaves
the function running, and a core reset alone leaves the controller running.

7 Test
======

Every flop of the function is scanned, flops behind clock gates included.
The clock gates are ``ICGx1`` cells behind ``ime_clock_gate`` with their test
enable on ``test_se``. The test clock controller and the synchronizer flops
are not scanned. The scanned flops are ordered group by group, inside each
group by clock gate and then by place, and cut into sixteen chains of equal
length (at most one flop apart). Chain neighbours then share a branch of the
clock tree. A chain visits groups only in rising order, and it crosses from
group g to group g + 1 through a ``DLLx1`` lockup latch on group g's clock.
In steady shift that latch opens at group g's falling edge, 1.25 ns after
group g + 1 has captured, so the capture is clean and 3.75 ns are left for
setup. Scan flops are ``SDFH`` cells, which have only a QN output, so chains
invert where the stitching passes QN on.

``test_se`` switches only in the middle of the dead period, 3.75 ns after
the last rising group clock edge and 2.5 ns before the next. The test clock
testbench and the scan shift simulation fail when it switches at the enable
gate anywhere else. From the gate the switch crosses its buffer tree to
every scan flop and clock gate SE pin and every SRAM hold, and the
constraints bound that path from ``shift_mode_q`` by the two delay limits
of the next table. The limits count from the edge of ``test_clk`` that
loads ``shift_mode_q``, both clock latencies are included, and the timer
applies the group clock's uncertainty and the pin's setup or hold time to
each.

======= ======== =========== =====================================================
Limit   Value    Uncertainty Met when
======= ======== =========== =====================================================
maximum 2.5 ns   150 ps      every load has the new value before the next rising
                             group clock edge
minimum -3.75 ns 8 ps        no load has it before the hold time of the last
                             rising group clock edge has passed
======= ======== =========== =====================================================

Both limits are timed at SS, TT and FF in the capture mode, which leaves
``test_se`` free. That covers both directions of the switch, because the
next rising edge comes 2.5 ns after it either way and capture pulses every
group at that edge. The shift mode is timed with ``test_se`` held at 1, its
value at every shift edge, so the tree is a constant there. In the
functional mode ``test_mode`` holds ``test_se`` at 0 through its enable
gate, so no scan input is selected there. The functional and capture
constraints therefore set the scan inputs false, the capture constraints
because ``test_se`` is low at every capture edge. The flow checks that the
shift enable of every scan flop is a constant 0 in the functional mode and
1 in shift, and that none is a constant in capture.

Groups are contiguous spans of the strip, and no group holds more than 30%
of the scanned flops. The map below gives the flop counts of the stitched
netlist with two lanes (14,101 scanned flops). With the 48 spare flops of
section 8.5 the chains hold 14,149 flops, 884 or 885 each.

======= =================================================== ========== =======
Group   Units                                               Flops      Share
======= =================================================== ========== =======
0       non-directional generator, lane 0                   3,636      25.8%
1       sequencer, source, edge                             3,545      25.1%
2       input, cost, ranker, output, lane 1                 3,865      27.4%
3       filter intra                                        3,055      21.7%
======= =================================================== ========== =======

8 Floorplan
===========

8.1 Outline
-----------

The core is a 4:1 rectangle of 377 rows of 0.27 um, sized for the final
design. Release 1.0 held 19,959 um2 of cells, taps and macros in its final
database, 18 um2 more than at global routing, in a core of 382 rows, so it
filled 46.91%. The core is now sized so that the final design fills 48.0%
to 48.5% of it, which at that area is 41,155 to 41,583 um2 of core. With
whole rows at 4:1, 377 rows give 41,445 um2 (48.16%), while 376 rows
(48.42%) leave 34 um2 of growth to the upper bound and 378 rows (47.91%)
miss the lower one. A row moves the figure by about 0.13 points. The die
adds a border of four rows (1.08 um) on every side and stays within the die
goal of 43,700 um2. The core's width changes at its east end only, so the
macros and every pin keep the positions that release 1.0 gave them. The
table gives the outline.

================================== ==========================================
Item                               Figure
================================== ==========================================
Rows                               377 of 0.27 um
Core                               407.16 x 101.79 um from (1.08, 1.08), 41,445 um2
Die                                409.32 x 103.95 um, 42,549 um2
Synthesized cells and macros       17,428.2 um2, 42.05% of the core
Final cells, taps and macros       48.0% to 48.5% of the core
Macro row                          60.48 to 102.48 um in y, from x = 110.808 um
Output pins                        centred at x = 207.36 um
West pins                          38 centres from y = 2.460 to 102.876 um, 2.688 to 2.736 um apart
Band below the macro row           59.40 um high
================================== ==========================================

The floorplan check holds the built outline, the macro row's west end, the
output pins' centre and the west pins' centres and pitch to these figures,
with every west pin on an M4 track, and the cell check holds the final
utilization to 48.0% to 48.5%.

8.2 Macro row
-------------

The eight macros stand upright in one row on the north edge, from x =
110.808 um, which was the centre of release 1.0's wider core. The
above-line pair is to the west, the four source macros in the middle and
the two rate macros to the east. The macros of each pair face each other
with their pins across a 16 um channel, made of two 6 um pin-side
keep-outs and a 4 um soft blockage that leaves room for the SRAM hold
buffers. Every other side has a keep-out of 2 um. The table gives the row
as placed.

============================ ================== ============ ================== ========
Instance                     Macro              Orientation  x (um)             Pins
============================ ================== ============ ================== ========
``u_edge.u_above0``          fakeram_256x64     MY           110.808 to 127.528 east
``u_edge.u_above1``          fakeram_256x64     R0           143.528 to 160.248 west
``u_source.u_bank0``         fakeram_256x64     MY           164.248 to 180.968 east
``u_source.u_bank1``         fakeram_256x64     R0           196.968 to 213.688 west
``u_source.u_bank2``         fakeram_256x64     MY           217.688 to 234.408 east
``u_source.u_bank3``         fakeram_256x64     R0           250.408 to 267.128 west
``u_cost.u_rate0``           fakeram7_256x32    MY           271.128 to 279.488 east
``u_cost.u_rate1``           fakeram7_256x32    R0           295.488 to 303.848 west
============================ ================== ============ ================== ========

The row is lowered from the top of the core by whole rows until every SRAM
signal pin lies on an M4 track, which puts its top 0.39 um below the core
edge. The flow stops if any signal pin is still off the tracks, because
such a pin can be reached only by a via from a track that happens to cross
it, and the router then fails at some macro positions and not at others.

The band below the macro row holds the input, sequencer, source, edge,
cost, ranker and output units. Lane 0 and the non-directional generator
fill the strip to the west, and lane 1 and filter intra the strip to the
east, so the edge bus and the source broadcast run east and west from the
centre and no macro stands between the broadcast and a lane.

8.3 Pins
--------

Input pins lie on the north edge over the macro row and output pins on the
south edge, centred at x = 207.36 um, both on M5. Clock, reset and test pins lie at the
west end on M4, with the two clocks at the middle of the edge. The document
"Mealybug-IMD ime_array integration", section 3, gives the position of
every pin.

8.4 Clock distribution
----------------------

``core_clk`` enters at its west pin and runs on a trunk to the four group
clock muxes, which sit with the test clock controller at (204.7, 30.8) um,
the centre of the band below the macro row. Each mux output is the root of
one group's tree. Before the trees are built, each of the 147 clock gates
is placed at the centre of its registers. A gate whose registers spread
over more than 30 um is cloned by location, one clone for each further
cluster of its registers, and the clones are logically the same gate. From
full_07 on, no cluster is wider than 30 um or holds more than 12 registers
(ICGx2 up to 6, ICGx4 above), so that the gate's output meets the 60 ps
clock slew limit at TT (50.2 ps at worst in full_07); full_05 allowed 24
and left 17 wider clusters. The
subtrees of all gates are balanced against each other to 60 ps at clock
tree synthesis, so that the move from estimated to extracted parasitics
leaves the routed block within the 80 ps limit. Skew is measured on the
extracted routed database before the ECO stage and again at sign-off.
Clock nets route on M4 to M7.

Three steps after the tree builder keep the trees within that budget at
the tree stage. Each SRAM clock pin loads 25 fF and has a ``BUFx12`` of its
own. The SRAMs of one group whose pins face one channel share a branch,
driven by a copy of a tree driver one level above the leaves. The copy
hangs on that driver's input and stands at the mouth of the channel below
the macro row, so that the long wire up the channel loads no branch of
registers. The new wire delays every register below the input it hangs on,
so among the drivers within 100 um of the mouth whose input net stays
within 50 fF, the one whose latest register is earliest is copied. Where
none is that near, the nearest driver within 50 fF is copied.

No buffer of a tree drives a branch of more than 50 fF. A heavier branch
is split by place into clusters at most 100 um across. The driver keeps
one cluster and moves to its centre, and a copy of the driver on the same
input serves each other cluster from its centre. A driver one level above
the leaves whose leaves lie together but away from it moves toward them
until every leaf is within 50 um. The wire is shortened rather than the
driver upsized, because the wire is the part of the delay that the
placement estimate gets least right.

The delay chains that bring early groups up to the balance target are
sized on the delays that the timer measures for each cell in place. The
first round puts one cell on each early group, and each later round
resizes every chain whose group is still outside the 15 ps window, from
the median delay of each master as placed. A ``BUFx2`` counted at a table
value of 18 ps had cost 32.7 ps in front of a clock gate on release 1.1's
routed block.

The table compares full_08, the implementation run of release 1.1, with
full_09, the first run with these steps. Skew is read on the parasitics of
global routing, and the hold buffers are those added from the repair stage
through the capture hold stage.

============================================= ========== ==========
Figure                                        full_08    full_09
============================================= ========== ==========
``core_clk`` skew over the four groups        85.1 ps    39.3 ps
Hold buffers                                  5,444      4,479
============================================= ========== ==========

The insertion delay of ``core_clk`` is at most 450 ps at SS at any
register. The port budgets count from the mean clock arrival at the port
registers, so the chip must deliver the same arrival to the block's
neighbours, and the timing models carry the block's clock latency for
that purpose.

The ``core_clk`` and ``test_clk`` trunks are chains of ``BUFx16f`` SLVT
repeaters, one at the pin, one every 100 um and one at the centre of the
trunk's loads (the group muxes, or the test clock controller's registers),
routed with double spacing on M4 to M7. In shift and capture, each group
clock leaves the controller through an inverter and the group buffer; the
controller logic that also reads the group's phase register hangs on a
buffer of its own, so that the group clock's inverter drives the group
buffer alone and the four group clocks see the same edge. The shift enable
gate's controller input is driven the same way, beside the gate.

The static test nets ``test_mode`` and ``scan_en`` are buffered as trees
with repeaters, like any other net, because the slew limit applies to them
too.

8.5 Spare cells
---------------

Islands of spare cells let a later functional fix be made in metal alone
(M1 to M7 and their vias). There are 24 islands, one at the centre of each
tile of an 8 by 3 division of the core. The islands stand 50.9 um apart in
x and 33.9 um in y, which leaves no point of a tile more than 30.6 um from
its centre. The four tile centres of the top row that fall on the macro row
move along their row into the nearest channel between the macros. Every
register of the placed design then lies within 32.8 um of an island
centre, and all but 45 of 14,118 within 30 um. The table gives the island
centres.

============ ====================================================== ========
Row          Centres, x (um)                                        y (um)
============ ====================================================== ========
0 (south)    26.5, 77.4, 128.3, 179.2, 230.1, 281.0, 331.9, 382.8   18.0
1            26.5, 77.4, 128.3, 179.2, 230.1, 281.0, 331.9, 382.8   52.0
2 (north)    26.5, 77.4, 135.5, 189.0, 242.4, 287.5, 331.9, 382.8   85.9
============ ====================================================== ========

Islands are numbered from 00 in the south-west, row by row, and a cell is
named ``spare_<island>_<role>``. Each island holds the 18 cells of the next
table, 2.19 um2 in a block of about 2 x 2 um, so the 24 islands add
52.5 um2, 0.13 points of utilization. Inverters and buffers serve most
fixes, in polarity, fanout and drive, so they come in two strengths. NAND
and NOR gates build any small function and come twice, one each of AND,
OR, XOR and the AOI22 and OAI22 pair (a select with an inverter) cover the
rest, and two scan flops allow a missing state bit or pipeline stage. All
are LVT, so the spares do not count against the SLVT share, and they avoid
the masters that the back end may not use.

=============== ========================= ====== ======================================
Role            Master                    Count  Inputs
=============== ========================= ====== ======================================
``tie_high``    TIEHIx1_ASAP7_75t_L       1      drives the island's high inputs
``tie_low``     TIELOx1_ASAP7_75t_L       1      drives the island's low inputs
``flop_0..1``   SDFHx1_ASAP7_75t_L        2      D low; clock, SE and SI as any scan flop
``inv_0..1``    INVx2_ASAP7_75t_L         2      low
``inv_strong``  INVx4_ASAP7_75t_L         1      low
``buf``         BUFx2_ASAP7_75t_L         1      low
``buf_strong``  BUFx4_ASAP7_75t_L         1      low
``nand_0..1``   NAND2x1_ASAP7_75t_L       2      high
``nor_0..1``    NOR2x1_ASAP7_75t_L        2      low
``and``         AND2x2_ASAP7_75t_L        1      high
``or``          OR2x2_ASAP7_75t_L         1      low
``xor``         XOR2x1_ASAP7_75t_L        1      low
``aoi22``       AOI22x1_ASAP7_75t_L       1      low
``oai22``       OAI22x1_ASAP7_75t_L       1      high
=============== ========================= ====== ======================================

Each input is tied to the value that does not control its gate, so that a
fix that lifts one input off its tie finds an inverter or a buffer of the
new signal, and one that lifts an AOI22 or OAI22 pair finds a NAND2 or a
NOR2. Gate outputs are left open. The tie-high cell drives 10 inputs and
the tie-low cell 17 inputs and the flops' D pins.

The islands are made after global placement, in the stitch stage, on
free sites of whole rows with the rows' orientation, clear of taps,
macros, their keep-outs and hard blockages, and with a fixed placement
status, so detailed placement moves the other cells around them. The
spare gates, the tie cells and the tie nets are dont_touch, which every
repair, hold fix and ECO step of the flow honours.

A spare flop is an ordinary scan flop with only D tied. It is clocked,
ungated, from the group clock net of the stagger group that holds most of
the 40 registers nearest its island, takes ``test_se`` as its scan enable
and is stitched into its group's chains like any other flop, so the chains
stay within one flop of each other and a fix that uses the flop rewires
only D and QN. The tree builder stops on a dont_touch sink, so the spare
flops are held by their fixed placement alone. They are sinks of the tree,
the balancing and the skew figures like any register. Repair has no
reason to resize them, because their only load is the next scan input,
whose checks are cut in the functional and capture modes, and shift mode
is repaired for hold with buffers alone. No chain ends on a spare flop:
a chain's last flop drives the link to its scan output port on the west
edge, which the slew repair of the test nets sizes up, so the chain's
last functional flop of the same group takes the end instead. The 48 spare flops fall on groups
0 to 3 as 12, 22, 8 and 6.

The stitch stage writes a manifest of every spare (place, orientation,
status, dont_touch, group and the tie of every input) into the flow
folder. Every later stage, through the final database, checks its spares
against it before it saves, and stops on any difference
(``scripts/check_spares.tcl``, ``make check-spares CHECK_STAGE=stage``).
``scripts/nearest_spares.tcl`` lists the spares nearest a cell or a point
with the pins that a metal fix may use.

A metal-only change writes its own copy of the manifest beside its
database, in which every spare whose pins the change moved carries an
eleventh field, ``used``. A used spare is still checked for its master,
place, orientation, status and dont_touch, and a used flop for its clock,
scan enable and the one scan load on QN, but its ties and other loads are
free. A tie cell must drive every listed input of its island's unused
spares and no input that the manifest does not list, so a used gate may
keep some of its inputs tied.

9 Power grid and IR drop
========================

The supplies are VDD and VSS. M1 and M2 carry the cell rails, M5 to M7 the
intermediate straps and M8 and M9 the top straps, fed from a bump array of 50
um pitch with VDD and VSS alternating in a checkerboard. Two bump rows, 50 um
apart, are centred on the core's height, at 26.975 and 76.975 um, with
nine bumps each from x = 9.22 um. Each bump feeds its rail's M9 straps
inside a 16 um square pad, and sits 6.8 um east of a VSS strap, so that the
pad covers two straps of each net where the grid reaches under it. The M9
pairs therefore take their phase from the first column (VSS strap centres
at 2.42 um and every 10 um after). The array keeps release 1.0's first
column (9.88 um) where the die is wide enough, and otherwise starts just far
enough west for the ninth column's centre to lie 0.1 um inside the die: at
377 rows that is 0.66 um west of release 1.0's array. Counted from the
core's west edge up to its east edge, as in release 1.0, the array would
have lost its ninth column below 379 rows, and two of its 18 bumps. In the
trial run full_08a the array was centred on the die (from x = 4.66 um),
three of the four end pads covered one strap of their net (144 ``VDD`` and
153 ``VSS`` feed points), and the static drop estimated at global routing
rose by 4% on ``VDD`` and 8% on ``VSS`` against release 1.0's. The two bumps of the east
column cover one strap of their net, so the block has 153 ``VDD`` and 153
``VSS`` feed points, against 153 and 162 in release 1.0. The M8 pairs
are placed so that a ``VSS`` strap runs along the top of the core, over the
SRAM row (``VSS`` strap centres at y = 1.98 um and every 10 um after, up to
101.98 um). With release 1.0's M8 offset the top ``VSS`` strap no longer
fitted under the lower core edge of 377 rows, and the estimated ``VSS``
drop rose by 9% (full_08b). Centred on the
core alone, a VDD pad covered one VDD strap and a VSS pad two, and the VDD
drop read 2.62% against 2.4% (full_03). Signals use M2 to M7 only. The table gives the grid as
built. Widths, spacings and pitches are in um, and the spacing is the gap
between the VDD and VSS straps of a pair.

======= ============ ======== ========= ======== ==========================================================
Layer   Direction    Width    Spacing   Pitch    Use
======= ============ ======== ========= ======== ==========================================================
M1, M2  horizontal   0.018    n/a       0.54     cell rails on every row
M5      vertical     0.120    0.072     5.4      straps, and one more pair at the centre of an SRAM channel
M5      vertical     0.120    0.072     2.7      over the SRAMs, joined to their M4 supply bars and to M6
M6      horizontal   0.288    0.096     5.4      straps, and one more pair along the core's north edge
M7      vertical     0.544    0.256     2.7      straps, four sets at 10.8 um pitch
M8      horizontal   1.600    2.000     10.0     top straps
M9      vertical     1.600    2.000     10.0     top straps and the block's supply pins
======= ============ ======== ========= ======== ==========================================================

The M9 straps are a VDD and VSS pair every 10 um, so that each 16 um pad on
the 50 um grid covers straps of its own net. The M6 to M7 and M8 to M9 via
arrays use a wider cut pitch than the tool's default, which breaks the
kit's V6 and V8 spacing rules.

Release 1.2 adds four parts to release 1.1's grid on M5 to M7, each at a
cause of release 1.1's drop. M8, M9, the bump array, the feed points and
the supply pins are those of release 1.1.

The rows between two macros form channels about 4 um wide, with the SRAM
clock buffers at both ends of each channel's top row. Where the 5.4 um
pitch put a channel's only M5 pair at one end, the buffers at the other end
drew their current through about 3.5 um of cell rail, and one of them was
release 1.1's worst ``VSS`` point. A channel whose nearest M5 pair lies
more than 0.5 um from its centre therefore gets one more pair at the
centre.

Since the core shrank to 377 rows, the last M6 pair lies 3.5 um below the
core's north edge, so the top rows of the channels reached M6 only through
M5. One more M6 pair runs along that edge, where release 1.0's core had an
M6 ``VSS`` strap.

The supply pins of an SRAM are M4 bars across the macro, and its current
entered each bar through only two or three M5 crossings at the core's
5.4 um pitch. Over the macros the M5 pairs run at 2.7 um and connect to M6
as well as to the bars.

The M7 pairs run every 2.7 um in place of 10.8 um, which spreads the
current of the top straps over the SRAM row. M7 carries almost no signal
wire, and full_09 routed globally without overflow. The added pairs stop at
the last pair of the 10.8 um set, because the M8 straps end at their last
via and must keep the extent that the abstract offers as supply pins.

The static drop must stay within 3% of the supply on each rail at 1.25 times
the peak load. The drop is linear in the load, so the limit at the measured
workload is 3% / 1.25 = 2.4%. Each SRAM counts 4 mW active and 0.5 mW idle.
Liberty already gives about 3.0 mW for a macro clocked every cycle, so the
sign-off configuration adds about 1.0 mW to each macro's own power in the
functional load. The shift load comes from a random-fill shift simulation of
the final netlist with each macro at 0.5 mW.

The table gives the worst static drop estimated at global routing
(``make ir-estimate``) for full_08 and for full_09, the first run with the
grid of release 1.2. These are estimates for comparing grids on equal
terms, not sign-off figures. The sign-off drop of release 1.2 comes from
its release run, and that of release 1.1 is given in the document
"Mealybug-IMD ime_array integration", section 6.3.

======= ============ ============
Rail    full_08      full_09
======= ============ ============
``VDD`` 2.562%       1.457%
``VSS`` 2.159%       1.524%
======= ============ ============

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
capture, masks    the masks run behind a shift hold case: all eight SRAMs
                  filled in capture mode, other words sent in shift, and
                  after a core reset the same records required
edges             neighbour availability, counts, tile ends, extreme samples
random            a random mix with input gaps
================= ==========================================================

The workload run prints ``FIGURE block_cycles`` and ``FIGURE lanes``.

The testbench may not reach inside the design, so the macro pins are
watched by a second build of it (``tb/ime_shift_watch.sv``), bound to the
macro models. Its one run is the capture run, in which ``ce_in`` and
``we_in`` of every macro must be low at each of its clock edges in steady
shift. A macro freed in shift can read without writing, which keeps its
contents and shows at no port.

The mutation run catches 27 of 30 mutants, and 18 of 20 in control logic.
The SRAM hold with ``~test_se`` stuck at 1 in ``macro_enable`` is caught by
the watch run alone, which does not count at a release, so the testbench
alone catches 26 of 30. The survivors are listed in the next table with the
reason that no test at the ports can catch them.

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
=================================== =========================================

12 Status
=========

The RTL was frozen at commit 0da915a, the RTL of the first full pass, whose
run record is "Run full_01: first full pass". Releases 1.0 to 1.2 are built
from it, and release 1.3 from it with the change in the next table. The RTL
changes since the freeze are listed there, each with its reason.

============ ================= ===============================================
Unit         File              Change and reason
============ ================= ===============================================
Input        ``ime_input.sv``  In a core reset's first cycles the input unit
                               decodes the words held behind a waiting SOURCE,
                               RATE or BLOCK header and makes their writes, as
                               interface section 8.1 requires; the frozen RTL
                               clears them. The ``reset_core`` test case
                               checks it.
============ ================= ===============================================

No report of the first full pass, up to and including its whole sign-off
run, called for an RTL change. Its failing sign-off items lie in the
implementation, in the unrepaired routed block, the clock tree, an
unbuffered static test net, the ``VSS`` drop and the outline, and the
revised floorplan and flow of sections 8 and 9 take them up. The clock gate
enable setup misses of route_01 did not recur there (+5.0 ps at SS at
global routing), and the ECO stage answers them in the flow, with a later
clock at those gates, should they return. The later passes up to full_05,
whose sign-off run left shift hold, the slew at one test net and clock
slew open, found their causes in the flow as well, and full_07, whose
sign-off run passed every item, needed no RTL change either; the RTL
stays as frozen. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit, and is
listed here with that reason.
