.. ===========================================================================
.. full_07.rst : seventh full pass, gated registers timed in shift
.. ===========================================================================

======================================
Run full_07: seventh full pass
======================================

1 Run
=====

The seventh pass carries the fixes for the three classes that full_05's
sign-off run left open (runs/full_05.rst, section 8):

================================ =============================================
Change                           Cause in full_05
================================ =============================================
Clock gates cut to clusters of   179 register clock pins at 61 to 91 ps of
at most 30 um and 12 registers,  clock slew at TT, all behind the 17 gates
ICGx4 above 6 (16cf456,          whose registers spread over more than 35 um
8ba3fb3)
The enable gate's controller     0.490 ns of slew at SS at
input driven beside the gate,    ``u_test_clocks.u_se_gate/B``, an INVx1 190 um
its other load behind a buffer;  away on a kept net; SE pins at up to 0.334 ns
tree repair slew margin 20%
(ac162c2)
Shift sessions hold the scan     every register behind a clock gate went
flops' SE at 1, not the clock    untimed in the flow's shift sessions (an ICG
gates' (f75193b), tree stage     with SE held at 1 passes no clock edge in
shift margin 10 ps (3c5e227),    OpenSTA), so shift hold on scan inputs was
ECO test sessions' buffer cap    never repaired; sign-off read -31.4 ps at FF
8% (847d157)
================================ =============================================

It ran in a working tree of its own from full_05's placed database (the
placement is unchanged since full_03), with the flow scripts of commit
847d157, eight threads. The tree stage and its functional repair are
those of full_06 with the enable gate's input treated too.

2 Clock tree and repair
=======================

::

  [INFO FLW-0005] group clock and enable gate drivers: 8 functional loads moved behind their own buffers
  [INFO FLW-0002] 147 clock gates at their registers' centres, 1468 clones added
  [INFO FLW-0051] round 5: 14114 registers, 384.7 to 422.0 ps, target 400.3 ps
  [INFO FLW-0052] clock balance: 1724 delay cells
  [INFO FLW-0071] shift: SE held at 1 on 14101 scan flops, clock gates free

Slack is in ps at SS in the functional mode, with the parasitics of the
stage; hold is the worst over the corners that the stage loads.

================== ========= ========= ============ ============ ===========
Stage              Setup     Hold      Hold buffers Design area  Note
================== ========= ========= ============ ============ ===========
4_1_cts            n/a       n/a       0            19,471 um2   tree
4_2_repair         +30.3     +18.4     3,060        19,761 um2   func
4_3_shift_hold     n/a       +10.0     1,557        19,874 um2   shift, FF
4_4_capture_hold   n/a       +19.8     703          19,926 um2   capture, FF
5_1_grt            +8.2      +17.4     192          19,941 um2   no overflow
================== ========= ========= ============ ============ ===========

The tree repair's 20% slew margin found 113 slew violations (91 in full_06
at 10%) and inserted 371 buffers. With the gated registers timed, the
shift stage first met 19,514 scan inputs under a 45 ps margin (worst -16.8
ps, TNS -519 ps), some 40,000 buffers past the buffer limit, and was
stopped; at 10 ps it found 1,456 and inserted 1,557 buffers. Global routing
ended without overflow and read -4.4 ps of setup before its repair, which
reached +30.1 ps; its hold repair (192 buffers) and the legalisation after
it (a cell moved up to 20.2 um) then left +8.2 ps, against +29.9 ps in
full_06 at the same stage.

3 Routed block
==============

Detailed routing ran at eight threads from 5_1_grt in the pass's own
working tree in 1 h 0 min with a peak of 36.1 GB; its violations fell
31,217, 4,643, 3,345, 80, 11, 6, 6 and 0. The routed database was then
extracted in a session of its own (flow/extract.tcl, as the ECO stage
does) and read by three analysis sessions outside the flow, one corner
each, before any ECO:

================================== ==========================================
Figure (routed, extracted)         full_07 (full_05 on its routed block)
================================== ==========================================
Register clock pins over 60 ps of  0 of 14,126 (179, up to 91.1 ps)
clock slew at TT
Skew, ``scripts/clock_skew.tcl``   59.1 ps (52.3 ps)
Insertion delay at SS              359.3 to 418.4 ps, latest an SRAM clock
                                   pin of ``u_source`` (370.9 to 423.1 ps)
Shift hold at FF, gated registers  -3.9 ps, TNS -8.0 ps, 5 endpoints under 0
timed (flow/shift_gates.tcl)       and 193 under the ECO's 10 ps margin
                                   (sign-off read -31.4 ps on full_05)
================================== ==========================================

So the clock slew class is cured at its cause on the routed block, and the
shift hold left for the ECO stage's test mode sessions is a few ps on a few
hundred scan inputs, well inside their buffer cap.

4 ECO stage
===========

The ECO stage (flow/eco.tcl with flow/test_hold.tcl, flow 847d157) ran in
55 minutes. Its four test mode sessions, each on the routed database with
its extraction and one corner loaded, and its functional round read:

::

  [INFO FLW-0020] routed: setup 15.9 ps, hold 6.4 ps
  [INFO FLW-0071] shift: SE held at 1 on 14101 scan flops, clock gates free
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO FLW-0060] shift at fast: hold -3.9 ps, 198 buffers, then -0.3 ps
  [INFO FLW-0060] shift at slow: hold 16.2 ps, 0 buffers, then 16.2 ps
  [INFO FLW-0060] capture at fast: hold -3.3 ps, 50 buffers, then 10.0 ps
  [INFO FLW-0060] capture at slow: hold 20.6 ps, 0 buffers, then 20.6 ps
  [INFO FLW-0067] test mode hold: 248 cells to add
  [INFO FLW-0066] replayed 5_3_eco_test_edits.txt: 248 cells, 248 nets, 1238 pins, 0 resized, 0 removed
  [INFO FLW-0040] clock gate enables: none below 0.0 ps of setup slack
  [INFO FLW-0021] 494 nets touched (248 new), 246 of them still wired and stripped here
  [INFO FLW-0025] before detailed routing: 101262 nets keep their wires, 494 to route
  [INFO FLW-0026] wire length: 795472.5 um before, 795729.4 um after (+256.8 um)
  [INFO FLW-0027] wire length of the 494 touched nets: 2154.1 um before, 2415.2 um after
  [INFO FLW-0022] after ECO: setup 15.6 ps, hold 14.8 ps

The shift session at FF left one scan input short of zero in its own
session (``u_filter_intra.u_satd.result[22]/SI``, -0.3 ps, RSZ-0064). In
that session the new buffers' nets carry no parasitics of their own and
the split nets keep the routed extraction of the whole net; an analysis
session that replayed the 198 edits before reading the same extraction
read +4.85 ps there, and the sign-off run, on the final extraction,
+4.9 ps. The detailed route of the 494 touched nets kept every other wire
and ended without a violation (522, 59, 57, 0) in 25 minutes at a peak of
39.9 GB.

5 Final database and the project's checks
=========================================

Fill, the final stage (``worst slack max 15.57``, ``worst slack min
14.78`` with the SPEF read into both corners), the GDS merge and the
hand-off views (one session a corner, one a mode) followed, then
``make signoff SIGNOFF_RECORD=1`` (scripts/signoff.sh, 32 minutes), which
ran the sign-off command beside the project's checks:

=========================== ======== ==========================================
Check                       Result   Figure
=========================== ======== ==========================================
``check_cells.tcl``         pass     utilization 46.91% against 48% (15,043.5
                                     um2 of cells and 4,915.7 um2 of SRAM in
                                     42,551.4 um2 of core)
``check_cells.tcl``         pass     SLVT 8.13% of cells (8,242 of 101,368)
``clock_skew.tcl``          pass     59.1 ps over four groups (late), 54.1
                                     ps (early), on the final SPEF
``check_floorplan.tcl``     pass     every rule
``check_scan.tcl``          pass     14,101 flops in 16 chains
``reset_xcheck.sh``         pass     no control output unknown after reset
``scan_shift_sim.sh``       pass     every chain, final netlist: 42,363 bits
                                     flushed and 14,101 flops loaded without
                                     an error, both enable changes
``shift_ir.sh``             pass     VDD 0.433%, VSS 0.376% at 1.0 times
                                     the shift load
=========================== ======== ==========================================

The shift IR drop comes from the activity of a random-fill shift
simulation of the final netlist, each SRAM at 0.5 mW in place of its
Liberty power, at 1.0 times the load: 0.433% (2.73 mV) on ``VDD`` at
``clkbuf_2_0_0_u_filter_intra.clk`` (156.7, 28.4 um) and 0.376% (2.37 mV)
on ``VSS`` at ``test_clk_trunk_2`` (103.3, 40.5 um), against 2.4%; 21.46
mW in shift. The maps below are drawn by ``scripts/ir_map.py`` from the
script's voltage files (2 um squares, each coloured by its worst drop from
dark blue for none to red at the map's worst; the white blocks are the
SRAMs).

.. figure:: full_07_shift_ir_vdd.png

   full_07 shift IR drop, ``VDD``, worst 2.73 mV.

.. figure:: full_07_shift_ir_vss.png

   full_07 shift IR drop, ``VSS``, worst 2.37 mV.

Insertion delay by group on the final SPEF, late at SS, in ps; the latest
register is an SRAM clock pin of group 1:

====== ======= ======= ======= ================
Group  Min     Mean    Max     SRAM clock pins
====== ======= ======= ======= ================
0      359.8   383.5   406.6   none
1      365.7   382.0   418.9   387.5 to 418.9
2      363.4   380.9   409.0   379.2 to 380.1
3      360.8   382.5   405.8   none
====== ======= ======= ======= ================

The timing models give the block's clock tree path from the ``core_clk``
pin, rising edge, as 313.7 ps (min) to 384.9 ps (max) at SS, 248.3 to
322.0 ps at TT and 211.5 to 288.5 ps at FF, and from ``test_clk`` 100.3 to
105.4 ps at SS.

6 Whole sign-off run
====================

The verdict of the sign-off command (runs/signoff.csv rewritten by this
run):

::

  SIGNOFF FAIL ime_array (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Each of the three failures is one line of the same kind:

::

  fail pending/hold/*: nothing fails under the pending row ime_array:slack:hold/*: remove the row
  fail pending/slew/*: nothing fails under the pending row ime_array:clocks:slew/*: remove the row
  fail pending/slew/*: nothing fails under the pending row ime_array:electrical:slew/*: remove the row

Every item under them passed, so the three classes that full_05 left are
closed and the rows were removed; signoff/pending no longer exists. The
worst path of each mode and corner, as the run reported it (slack in ps):

============== ======= ===========================================================================
Check          Slack   Path
============== ======= ===========================================================================
setup func SS  +15.6   ``u_nondir.dc_rows[3]`` to ``u_nondir.vertical[57]/D``
setup func TT  +177.6  ``out_ready`` to ``u_output.u_pointer_gate.u_icg/ENA``
setup func FF  +250.9  ``out_ready`` to ``u_output.u_pointer_gate.u_icg/ENA``
hold func SS   +40.9   ``in_data[126]`` to ``u_input.pin_word_q[126]/D``
hold func TT   +26.9   ``in_data[80]`` to ``u_input.pin_word_q[80]/D``
hold func FF   +14.7   ``in_data[80]`` to ``u_input.pin_word_q[80]/D``
setup shift SS +231.2  ``u_sequencer.g_context[1].table_q`` to ``u_input.u_word_gate.u_icg_clone_9/ENA``
hold shift SS  +17.9   ``scan_in[6]`` to ``u_edge.g_slot[1].left_q[220]/SI``
hold shift TT  +13.4   ``u_filter_intra.u_satd.result[16]`` to ``result[22]/SI``
hold shift FF  +4.9    ``u_filter_intra.u_satd.result[16]`` to ``result[22]/SI``
setup capt. SS +612.2  ``u_test_clocks.shift_mode_q`` to ``u_test_clocks.group_q[1]/D``
hold capt. SS  +21.0   ``u_edge.beat_fields_q[42]`` to ``g_lane[0].u_lane.next_window_q[42]/D``
hold capt. TT  +17.0   ``u_edge.beat_fields_q[42]`` to ``g_lane[0].u_lane.next_window_q[42]/D``
hold capt. FF  +6.1    ``u_edge.beat_fields_q[208]`` to ``u_filter_intra.bank_window[472]/D``
============== ======= ===========================================================================

Across a lockup latch in shift the worst hold is at
``scan_lockup_8_1/D`` from ``u_edge.beat_fields_q[316]``: +61.5 ps at SS,
+38.7 at TT and +27.4 at FF; the paths out of the three latches into the
next group's first flop hold by more than 1.2 ns.

The tool's lines for the three classes, full_05 against full_07:

================ ============================================ ============================================
Class            full_05                                      full_07
================ ============================================ ============================================
shift hold       -11.7, -23.3, -31.4 ps at SS, TT, FF         +17.9, +13.4, +4.9 ps
slew             0.490 ns at SS at ``u_se_gate/B``, 12 pins   0 pins over; worst 0.3148 ns at a clock
                 over                                         gate's SE at SS (limit 0.32)
clock slew       91.1 ps at TT, 179 of 14,118 pins over       50.2 ps at TT, 0 of 14,118 pins over
================ ============================================ ============================================

The rest: IR drop ``VDD`` 2.213% at ``u_cost.u_rate1.u_macro``, ``VSS``
2.257% at a clock buffer of ``u_source.u_bank2``, both against 2.4%; port
skew 23.3 ps at SS against 47.15 ps; capacitance worst 18.6 fF against
23.04; routing, DRC (93 windows drawn), LVS, equivalence, gate
simulation, bench, coverage (99.8% of lines and 99.1% of branches by the
design's own bench), mutants (26 of 30 and 18 of 20 in control by the
design's own bench), faults, crossings, power (57.7 mW at the workload)
and the other checks pass.

The hand-off set of this run, gathered by ``make handoff RUN=full_07`` in
the pass's working tree, passed its own check, one session a corner:

::

  HANDOFF CHECK slow: 48 passed, 0 failed
  HANDOFF CHECK typical: 20 passed, 0 failed
  HANDOFF CHECK fast: 20 passed, 0 failed

7 Sign-off with the release bars
================================

With signoff/pending removed (commit 5bb4e5c), ``make signoff
SIGNOFF_RELEASE=1`` ran again on this pass's final database in its
working tree (commit 498f636, whose flow scripts are those of 847d157, so
no stage was rebuilt; 30 minutes). The sign-off command ran with
``--release`` and compared its figures with runs/signoff.csv:

::

  PASS  slack        54 of 54 items passed, 1111 s
  PASS  clocks       24 of 24 items passed, 1725 s
  PASS  electrical   19 of 19 items passed, 1106 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed beside it (cells, clock_skew, reset_xcheck,
floorplan, scan_rules, shift_ir, scan_shift). The release bars count the
design's own bench alone for coverage and mutants: lines 99.8%, branches
99.1%, mutants 26 of 30 (bar 85%) and 18 of 20 in control logic (bar
70%). Under them one more mutant survives than in the run of section 6:
survivor 11, ``~test_se`` stuck at 1 in ``u_source.u_bank3.macro_enable``
(the SRAM enable freed in shift), which the capture run with the macro
pin watch catches as an extra bench and which does not count at a
release; the project fault ``sram_enable_freed`` and the scan shift
simulation's macro pin watch still catch it.

``make signoff`` itself then exited 1: scripts/signoff.sh compared the
whole verdict line with the two words ``SIGNOFF PASS``, which no run had
reached before. Commit ab8069a compares the first two words only.

8 Margins and what is open
==========================

Nothing fails. The thinnest margins, which
a later change to the tree or the ECO stage can eat: shift hold +4.9 ps
at FF and capture hold +6.1 ps at FF (the ECO's test sessions repair to
10 ps on the routed extraction); the SE slew of the gated lanes' window
load gate, 0.3148 ns against 0.32; setup +15.6 ps at SS; the ``VSS`` drop,
2.257% against 2.4%. Open: the release run, which repeats this pass from
a clean checkout with one ``make signoff``. A clean clone of 9908d78 (flow
scripts of 847d157) built to global routing gave stage databases equal to
this pass's byte for byte up to the capture hold stage (the stamps hold
their SHA-256) and a global routing log equal line for line but for its
run time (its database differs in 20 bytes, not traced), and then stopped
at detailed routing because build/flow/reports did not exist there
(ODB-0269; fixed in 498f636). Rerun with the fix, its detailed routing
gave the same violation counts pass by pass and a routed database equal
to this pass's byte for byte (SHA-256 1aa9a3b087e8...); the clone's ECO
stage was then stopped at the end of the working session.

.. figure:: full_07_units.png

   full_07 final placement, cells coloured by unit (``make pictures``).

.. figure:: full_07_clock.png

   full_07 clock tree: trunk, group roots and clock gates.
