.. ===========================================================================
.. full_05.rst : fifth full pass, group clock drivers, trunk ends, test hold ECO
.. ===========================================================================

======================================
Run full_05: fifth full pass
======================================

1 Run
=====

The RTL of commit 0da915a went from the placed database of full_03 (flow
15d3c82, placement unchanged since) through the clock tree, routing, the
ECO stage, fill, GDS and the hand-off views to the whole sign-off run
(``make signoff SIGNOFF_RECORD=1``, eight threads). The stages up to
detailed routing ran with the flow scripts of commit 3fa066e, the ECO stage
and every stage after it with those of commit c4eafc4; the two differ only
in the ECO stage's scripts and the Makefile's list of its inputs. The
floorplan stage ran again for the new bump positions and wrote the same
database, byte for byte, so placement did not rerun.

The fourth pass (full_04, flow 839702e, then 6d3edb6) was stopped by the
end of a working session in its capture hold stage and has no record of
its own: its tree and functional repair read +29.45 ps of setup and +18.66
ps of hold at 19,466 um2, its shift hold stage inserted 2,303 buffers at a
45 ps margin, and its capture hold stage at 45 ps stopped at the buffer
limit (RSZ-0060 after 10,466 buffers). Its placed and tree databases gave
the diagnosis of section 2.

2 Changes and their causes
==========================

================================ =============================================
Change                           Cause
================================ =============================================
The controller logic on each     After the tree of full_04 the group clock's
group buffer's input net moves   ``INVx1``, kept from repair, drove 39 fF and
behind a ``BUFx4`` of its own    497 ps of slew at SS, into the group buffer
(flow/cts.tcl, 7 loads moved)    and two controller gates some way off. That
                                 edge is the group clock in shift and capture,
                                 and it differed by up to 70 ps between groups
                                 at SS: capture hold from ``in_data``, budgeted
                                 against group 0, missed by 48.6 ps into group
                                 2 at sign-off in full_03, and before its
                                 capture repair full_04 read -31.0 ps at SS
Each clock trunk gets a          The ``test_clk`` trunk's last repeater stood
repeater at its loads' centre    100 um short of the controller, whose 12
(flow/clock_balance.tcl)         registers read 189 ps of clock slew at TT
                                 in full_03
The bumps move 2.52 um east      A ``VDD`` pad covered one M9 strap of its
(flow/power.tcl), 153 ``VDD``    net (81 feed points) and a ``VSS`` pad two
and 162 ``VSS`` feed points      (162); ``VDD`` read 2.62% at sign-off
(signoff/ime_array.power.toml)
The ECO stage repairs shift and  The test modes were repaired on placement
capture hold at FF and at SS on  parasitics at FF only, and extraction took
the routed block, one session a  up to 52 ps of that (full_03: shift -24.1
mode and corner                  ps, capture -48.6 ps at sign-off)
(flow/test_hold.tcl,
flow/eco_edits.tcl)
================================ =============================================

Commit 839702e, in full_04 already, carried the rest: the clock rule
doubles spacing only, on M4 to M7 (its double width broke ``M4.W.3`` and
``M5.W.3`` and left the router's rect-only markers); the group buffers'
drivers follow them into the mux cluster (51.7 fF at one ``INVx1`` in
full_03); the tree's repair session lifts the test case analysis and caps
fanout at 40, so that the clone gates' shift enable nets are buffered
(0.83 ns of slew on 264 SE pins in full_03); setup margin 30 ps at the
tree and at global route; shift hold margin 45 ps.

A trial of the ECO's test mode sessions on the placed database of full_04
(placement parasitics, margins 50 and 60 ps) took capture SS from +26.7 to
+50.0 ps with 232 buffers and shift FF from +43.6 to +60.0 ps with 1,393;
a fresh session that replayed the written edits read shift FF +60.04 ps,
the figure of the session that made them.

3 Clock tree and repair
=======================

The tree stage moved seven controller loads behind their buffers and built
both trunks with three repeaters. The balancing step read, at the M5
estimate:

::

  [INFO FLW-0050] core_clk trunk: 3 repeaters to 4 loads
  [INFO FLW-0050] test_clk trunk: 3 repeaters to 12 loads
  [INFO FLW-0051] round 1: 14114 registers, 323.3 to 449.1 ps, target 411.2 ps
  [INFO FLW-0051] round 5: 14114 registers, 394.3 to 442.4 ps, target 411.2 ps
  [INFO FLW-0052] clock balance: 1207 delay cells

The trunk's added repeater raised the target by 16 ps against full_03
(395.0 ps). Slack is in ps at SS in the functional mode, with the
parasitics of the stage; hold is the worst over the corners that the stage
loads.

================== ========= ========= ============ ============ ===========
Stage              Setup     Hold      Hold buffers Design area  Note
================== ========= ========= ============ ============ ===========
4_1_cts            n/a       n/a       0            19,174 um2   tree
4_2_repair         +30.1     +18.0     3,386        19,460 um2   func
4_3_shift_hold     n/a       +44.9     2,328        19,630 um2   shift, FF
4_4_capture_hold   n/a       +19.7     755          19,685 um2   capture, FF
5_1_grt            +30.1     +20.0     89           19,695 um2   no overflow
================== ========= ========= ============ ============ ===========

The stages inserted 6,558 hold buffers (5,499 in full_03), of which 2,328
are the shift stage's at its 45 ps margin; the capture stage needed 755
against 1,106. Global routing ended without overflow (M2 at 40.9%, M3 at
32.7%) and read -10.7 ps of setup and +11.8 ps of hold before its repair,
against -37.6 and -30.5 in full_03.

On the database after capture repair, with placement parasitics and one
corner a session, capture hold read +26.7 ps at SS and shift hold +75.9 ps
at SS, where the same check on full_04 before its capture repair read
-31.0 ps in capture at SS.

4 Routed block before the ECO stage
===================================

Detailed routing took 48 minutes at eight threads with a peak of 36.3 GB
(1 h 32 min in full_03). Its violations fell 30,391, 4,943, 3,239, 95, 1,
1 and 0, and it ended with no marker, so the ECO stage had no net to strip:

::

  [INFO FLW-0028] router markers on 0 nets:
  [INFO FLW-0020] routed: setup 19.7 ps, hold 9.9 ps

The move from global route to extracted routing took 10.4 ps of setup
(26.4 in full_03), within the 30 ps margin.

``scripts/clock_skew.tcl`` on the routed database with the ECO stage's
extraction (the measurement before the ECO stage, trunk wires included)
read 52.3 ps of skew over the four groups and an insertion delay of 370.9
to 423.1 ps at SS (67.1 ps and 352.0 to 419.1 ps in full_03), latest at
``u_edge.g_slot[1].left_keep_q[5]``.

A listing of register clock pin slew at TT on the same extraction (an
analysis script outside the flow, one corner loaded) found 179 of 14,126
pins over 60 ps, from 61 to 91 ps, every one behind a clock gate that
drives its registers directly, and all behind the 17 gates whose
registers spread over more than 35 um: the clustering split a gate's
registers by count but not by span, and left parts up to 80 um wide. That
is the cause that full_03 left unnamed; commit 16cf456 splits such parts
and commit 8ba3fb3 caps a gate at 12 registers (section 8).

5 ECO stage
===========

The stage ran in 51 minutes. Its four test mode sessions, each on the
routed database with its extraction and one corner loaded, read:

::

  [INFO FLW-0060] shift at fast: hold 36.1 ps, 0 buffers, then 36.1 ps
  [INFO FLW-0060] shift at slow: hold 74.4 ps, 0 buffers, then 74.4 ps
  [INFO FLW-0060] capture at fast: hold 8.4 ps, 3 buffers, then 10.2 ps
  [INFO FLW-0060] capture at slow: hold 19.4 ps, 0 buffers, then 19.4 ps
  [INFO FLW-0067] test mode hold: 3 cells to add
  [INFO FLW-0066] replayed 5_3_eco_test_edits.txt: 3 cells, 3 nets, 15 pins, 0 resized, 0 removed
  [INFO FLW-0040] clock gate enables: none below 0.0 ps of setup slack
  [INFO FLW-0021] 6 nets touched (3 new), 3 of them still wired and stripped here
  [INFO FLW-0025] before detailed routing: 100979 nets keep their wires, 6 to route
  [INFO FLW-0026] wire length: 794973.0 um before, 794973.1 um after (+0.2 um)
  [INFO FLW-0027] wire length of the 6 touched nets: 9.1 um before, 9.2 um after
  [INFO FLW-0022] after ECO: setup 19.7 ps, hold 11.7 ps

The functional repair found nothing to do. The detailed route kept every
other wire and ended without a violation in 23 minutes (peak 39.5 GB),
again most of it in passes that visit every gcell of the die.

6 Final database and the project's checks
=========================================

Fill and the final stage then ran (``6_final``, flow c4eafc4), and its own
report, with the SPEF read into both corners, read ``worst slack max
19.73`` and ``worst slack min 11.70``. The GDS merge, the hand-off views
(one session a corner, one a mode) and ``scripts/signoff.sh`` followed. The
project's checks on the final database read as follows.

=========================== ======== ==========================================
Check                       Result   Figure
=========================== ======== ==========================================
``check_cells.tcl``         pass     utilization 46.28% against 48% (14,779.1
                                     um2 of cells and 4,915.7 um2 of SRAM in
                                     42,551.4 um2 of core)
``check_cells.tcl``         pass     SLVT 7.27% of cells (7,304 of 100,534)
``clock_skew.tcl``          pass     52.3 ps over four groups, 370.8 to
                                     423.1 ps at SS on the final SPEF
``check_floorplan.tcl``     pass     every rule
``check_scan.tcl``          pass     14,101 flops in 16 chains
``reset_xcheck.sh``         pass     no control output unknown after reset
``scan_shift_sim.sh``       pass     every chain, final netlist
``shift_ir.sh``             pass     VDD 0.419%, VSS 0.363% at 1.0 times
                                     the shift load
=========================== ======== ==========================================

Insertion delay by group on the final SPEF, late at SS, is given in the
next table in ps. The latest register is a flop of group 1.

====== ======= ======= ======= ================
Group  Min     Mean    Max     SRAM clock pins
====== ======= ======= ======= ================
0      372.9   390.4   408.0   none
1      372.4   399.0   423.1   381.0 to 390.9
2      370.8   386.9   418.1   374.1 to 375.3
3      377.3   396.0   414.1   none
====== ======= ======= ======= ================

The timing models of the views give the block's clock tree path from the
``core_clk`` pin, rising edge, as 323.0 ps (min) to 388.9 ps (max) at SS,
257.3 to 312.8 ps at TT and 219.1 to 272.3 ps at FF, and from ``test_clk``
104.2 to 109.6 ps at SS.

7 Whole sign-off run
====================

The sign-off command ran on the final database at eight jobs beside the
project's checks (``make signoff SIGNOFF_RECORD=1``, 36 minutes) and wrote
runs/signoff.csv. Its verdict:

::

  SIGNOFF FAIL ime_array (not signed off): 23 passed; failed: routing, ir, drc, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Routing, ir and drc failed only because six pending rows of full_03 had
nothing left to fail under them, and the command asked for their removal:
setup in func at SS, the ``VDD`` drop, the capacitance limit, ``M4.W.3``,
``M5.W.3`` and the ``M4`` spacing markers now pass. The worst path of each
mode and corner, as the run reported it, is given in the next table (slack
in ps).

============== ======= ===========================================================================
Check          Slack   Path
============== ======= ===========================================================================
setup func SS  +19.7   ``u_nondir.dc_have_left`` to ``u_nondir.vertical[24]/D``
setup func TT  +217.4  ``out_ready`` to ``u_output.u_data_gate.u_icg_clone_1/ENA``
setup func FF  +280.2  ``out_ready`` to ``u_output.u_data_gate.u_icg_clone_1/ENA``
hold func SS   +21.5   ``in_data[85]`` to ``u_input.pin_word_q[85]/D``
hold func TT   +14.4   ``in_data[85]`` to ``u_input.pin_word_q[85]/D``
hold func FF   +7.8    ``in_data[85]`` to ``u_input.pin_word_q[85]/D``
setup shift SS +244.9  ``u_sequencer.g_context[1].table_q`` to ``u_input.u_block_gate.u_icg/ENA``
hold shift SS  -11.7   ``u_edge.u_above0.read_data[26]`` to ``u_edge.u_above0.read_data[21]/SI``
hold shift TT  -23.3   ``u_edge.u_above0.read_data[26]`` to ``u_edge.u_above0.read_data[21]/SI``
hold shift FF  -31.4   ``u_edge.u_above0.read_data[26]`` to ``u_edge.u_above0.read_data[21]/SI``
setup capt. SS +500.1  ``u_test_clocks.shift_mode_q`` to ``u_test_clocks.group_q[1]/D``
hold capt. SS  +19.4   ``u_edge.beat_fields_q[128]`` to ``u_nondir.bank_window[392]/D``
hold capt. TT  +17.1   ``u_edge.beat_fields_q[128]`` to ``u_nondir.bank_window[392]/D``
hold capt. FF  +10.2   ``u_edge.beat_fields_q[0]`` to ``u_filter_intra.bank_window[0]/D``
============== ======= ===========================================================================

The classes that still fail, with the tool's lines:

================ ============================================ ==================================
Class            Tool's line                                  Cause
================ ============================================ ==================================
slack, hold      shift: -11.7, -23.3 and -31.4 ps at SS, TT   scan input paths inside one group
                 and FF; 3, 20 and 118 of 29,533 endpoints    between flops of different clock
                                                              gates (section 8)
electrical       slew 0.490 ns at SS against 0.32 at          the controller's shift mode enters
                 ``u_test_clocks.u_se_gate/B``, 12 pins;      the enable gate through an INVx1
                 0.343 ns at TT                               190 um away, on a kept net; ten
                                                              clock gate SE pins at up to 0.334
                                                              ns
clocks           clock slew 91.1 ps at TT against 60 at       gates whose registers spread over
                 ``u_sequencer.g_context[1].size_q/CLK``,     more than 35 um (section 4)
                 179 of 14,118 pins
================ ============================================ ==================================

Capture hold, setup in every mode, the ``VDD`` and ``VSS`` drop, routing,
DRC and capacitance pass. The run also passed lock, size, placement,
structure, design, grid, bench, coverage, equivalence, crossings, LVS,
macros, power (54.53 mW at the workload), parasitics, corners, gate
simulation, rtl, constrained, exceptions, sdc, mutants, goals and faults.

Static IR drop at the workload read ``VDD`` 2.18% at
``u_cost.u_rate1.u_macro`` (2.62% in full_03) and ``VSS`` 2.16%, with the
153 and 162 feed points of the moved bumps. Port skew read 24.0 ps at SS
against 47.15 ps.

Port slack after the tree, on 5_1_grt with propagated clocks, the port
budgets on the built tree and the placement estimate (clock wires at M5),
worst of each port group in ps:

============= ============ ===========
Port group    Setup, SS    Hold, FF
============= ============ ===========
``out_data``  +173.9       +99.0
``out_valid`` +261.8       +97.4
``in_ready``  +163.6       +160.9
``in_data``   +198.4       +21.6
``in_valid``  +241.4       +25.6
``out_ready`` +67.3        +23.4
============= ============ ===========

At sign-off every port path meets setup and hold in every mode and corner;
the worst hold in func is ``in_data[85]`` at FF, +7.8 ps.

The hand-off set of this run was gathered by ``scripts/handoff.sh`` into
build/handoff with its manifest (run full_05; the manifest's commit field
names the checkout at gathering, ac162c2 with this record still
uncommitted, not the flow commits of the run) and checked with ``make
check-handoff``, one session a corner:

::

  HANDOFF CHECK slow: 48 passed, 0 failed
  HANDOFF CHECK typical: 20 passed, 0 failed
  HANDOFF CHECK fast: 20 passed, 0 failed

8 Causes of the remaining classes and the next pass
===================================================

Shift hold. The ECO stage's shift session at FF read +36.1 ps on the
routed extraction, and sign-off -31.4 ps on the same block. A session of
the flow's own, at FF with the shift constraints, found no path at all into
``u_nondir.source_q[58]/SI``, whose launch and capture clocks it did know,
while sign-off reported that path at -3.5 ps. The cause: in shift,
test_enable.sdc holds the controller's shift enable at 1, that constant
reaches every clock gate's SE pin, and OpenSTA passes no clock edge through
an ICG whose SE is held at 1, so the flow's shift sessions left every
register behind a gate untimed. Sign-off times them. The same holds for
full_01 and full_03, whose shift misses were of the same kind. Commit
f75193b (flow/shift_gates.tcl) moves the constant from the enable net to
the scan flops' SE pins in the flow's shift sessions: on full_05's placed
database after capture repair, the shift session at FF then read -22.1 ps
at ``u_edge.u_above0.read_data[21]/SI``, sign-off's worst endpoint, and
-478.6 ps of TNS.

Slew at the enable gate. The INVx1 that carries the controller's shift
mode into ``u_test_clocks.u_se_gate/B`` sat next to a functional gate at
the west edge, 190 um from the enable gate, on a net kept from repair.
Commit ac162c2 gives the enable gate's inputs the treatment of the group
buffers' (driver beside the gate, other loads behind a buffer of their
own) and raises the tree repair's slew margin to 20% for the SE nets,
which read up to 0.334 ns routed against 0.32.

Clock slew. Section 4 gives the cause. Commits 16cf456 and 8ba3fb3 split
gate clusters wider than 30 um and cap a gate at 12 registers. The sixth
pass (full_06, flow 8ba3fb3, from this run's placement, stopped at global
routing to leave the memory to this run's sign-off) read:

================== ========= ========= ============ ============
Stage              Setup     Hold      Hold buffers Design area
================== ========= ========= ============ ============
4_1_cts            n/a       n/a       0            19,471 um2
4_2_repair         +30.2     +18.2     3,060        19,754 um2
4_3_shift_hold     n/a       +44.4     2,283        19,920 um2
4_4_capture_hold   n/a       +19.8     671          19,969 um2
5_1_grt            +29.9     +18.8     145          19,983 um2
================== ========= ========= ============ ============

with 1,468 clone gates, a tree of 384.7 to 422.0 ps on the tree stage's M5
estimate (394.3 to 442.4 ps in full_05), no overflow, -4.7 ps of setup
before global route's repair (-10.7 in full_05), and on 5_1_grt at TT, on
the placement estimate, 7 register clock pins over 45 ps and none over 60
(full_05 on the same estimate: 59 over 60 ps). The seventh pass (full_07,
flows ac162c2 and f75193b) carries all three fixes and was started from
the same placement; runs/full_07.rst gives it.

9 Open
======

Three classes stand between this block and sign-off, each with its cause
found and a fix committed but not yet run to sign-off: shift hold on
gated registers, the slew at the enable gate's input, and the clock slew
behind wide clock gates. signoff/pending lists each with its full_05 figure.
