.. ===========================================================================
.. release_1.3.rst : release 1.3 of ime_array, built from a clean checkout
.. ===========================================================================

============================================
Release 1.3: ime_array from a clean checkout
============================================

1 Run
=====

Release 1.3 is release 1.2's block (outline, pins, macros, bumps, grid,
spare islands and tree stage) with three changes after release 1.2:

- the input unit's RTL of commit 2305d2e: words taken before a core reset
  take effect, those held behind a waiting header included (interface,
  section 8.1; specification, section 12);
- the capture mode's bounds on the shift enable tree of commit e313ead
  (specification, section 7);
- hand-off SDCs written in ps and fF, with a hand-off check that reads them
  into the timer (commit f60b043; integration notes, section 2.3).

It was built on a fresh clone of main beside the project's folder, with an
empty build/ folder, and signed off at commit 66a8bd5, which adds only the
record of its figures (section 2):

::

  git clone <repository> rel13 && cd rel13     # c7e49c8
  make signoff SIGNOFF_RECORD=1                  # stopped at 3_3_test_nets
  git pull                                       # 2ea4c80, the stitch mend
  make signoff SIGNOFF_RECORD=1                  # builds, records the figures
  git commit runs/signoff.csv                    # 66a8bd5
  make signoff SIGNOFF_RELEASE=1
  make handoff RUN=release_1.3

A rebuild from 66a8bd5 needs only its last two commands. tb/ equals the
locked testbench.

The first ``make signoff`` on c7e49c8 stopped at the test net stage: the
spare check found ``spare_02_flop_0`` resized from SDFHx1 to SDFHx2
(``FLW-0120``). On the new netlist the stitch had left that spare flop at
the end of chain 15, where it drove 142 um of link to its scan output
buffer on the west edge, and the stage's slew repair sized it up. Commit
2ea4c80 makes the chain's last functional flop of the same group take the
end (``DFT-0918``: chain 15 now ends on
``u_filter_intra.g_mode[0].line_corner_q[0]``). The clone was moved to
2ea4c80 and the same command run again. Synthesis to global placement
(1_synth to 3_1_global) have the same inputs at both commits, so their
stamps held and they were kept; every stage from the stitch on was built
at 2ea4c80.

Every flow stage ran at eight threads (``NUM_CORES = 8`` in flow/config.mk),
the sign-off command at ``-j 8`` and the project's checks at four threads
beside it. The first ``make signoff`` started at 18:30, the second at 19:01
and ended at 22:52; the release sign-off ran from 22:57 to 23:25, and ``make
handoff`` and ``make pictures`` took 8 minutes more.

============================ ======= ==========================================
Stage                        Ended   Note
============================ ======= ==========================================
synthesis to scan insertion  18:34   1_synth.v to 2_6_scan (first command)
global placement             18:46   3_1_global (first command)
stitching and placement      19:03   3_2_stitch to 3_place, spares made and
                                     checked; 16 chains of 884 and 885,
                                     3 lockup latches
clock tree and repair        19:20   4_1_cts to 4_4_capture_hold; balance
                                     converged in six rounds (1,603 delay
                                     cells, five groups split by place)
global routing               19:31   5_1_grt, no overflow, 25.67% used
detailed routing             20:18   5_2_route, 44 min of routing, peak 37.3
                                     GB; violations 31,464, 4,837, 3,676,
                                     107, 10 and 0
ECO stage                    21:14   5_3_eco, 153 test-mode hold buffers,
                                     routed in its second attempt
test-mode hold, second pass  21:53   5_3_test_eco, 4 buffers, routed in one
                                     attempt (peak 37.4 GB)
fill, final, GDS             22:01   5_4_fill, 6_final
hand-off views               22:23   Liberty one session a corner, SDC one a
                                     mode
own checks and record run    22:52   scripts/signoff.sh with SIGNOFF_RECORD
release sign-off             23:25   scripts/signoff.sh on 66a8bd5
============================ ======= ==========================================

The repair stages' hold buffers were 2,438, 1,271 and 692 (release 1.2
2,563, 1,276 and 635), and global routing read +30.22 ps of setup and
+18.26 ps of hold after its repair (release 1.2 +30.48 and +19.32). The
ECO stage's log:

::

  [INFO FLW-0020] routed: setup 13.7 ps, hold 16.2 ps
  [INFO FLW-0060] shift at fast: hold -3.5 ps, 147 buffers, then 10.0 ps
  [INFO FLW-0060] shift at slow: hold 13.0 ps, 0 buffers, then 13.0 ps
  [INFO FLW-0060] capture at fast: hold 9.0 ps, 6 buffers, then 10.2 ps
  [INFO FLW-0060] capture at slow: hold 30.6 ps, 0 buffers, then 30.6 ps
  [WARNING FLW-0048] no access point on u_edge.above_store\[118\]$_DFF_P_/SE: its cell's nets ... are routed too
  [INFO FLW-0079] routed in attempt 2; no access point on u_edge.above_store\[118\]$_DFF_P_/SE before
  [INFO FLW-0022] after ECO: setup 14.0 ps, hold 15.3 ps
  [INFO FLW-0060] shift at fast: hold 5.6 ps, 3 buffers, then 10.0 ps
  [INFO FLW-0060] capture at fast: hold 7.0 ps, 1 buffers, then 10.4 ps
  [INFO FLW-0100] routed in attempt 1

The ECO stage's first route attempt stopped with DRT-1231 at a flop's SE
pin, as full_09's had; the stage's fall-back attempt, which also routes the
other nets of that pin's cell, routed its 310 nets clean.

Before detailed routing, ``scripts/read_timing.tcl`` on 5_1_grt read the
functional mode at +30.2 ps of setup and +43.1 ps of hold at SS, and the
capture mode's enable tree at +1602.1 ps (maximum) and +3733.9 ps
(minimum) at the scan flops at SS.

2 Record of the figures
=======================

The sign-off command refuses ``--record`` together with ``--release``, so
the second ``make signoff`` ran with ``SIGNOFF_RECORD=1`` alone: it built
every stage, gave ``SIGNOFF PASS ime_array: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`` with every own check passing,
and wrote runs/signoff.csv. That file was committed on the clone as
66a8bd5, on top of 2ea4c80, and ``make signoff SIGNOFF_RELEASE=1`` was run
on 66a8bd5. Every stage was up to date, so it ran only the sign-off
command with the release bars and the project's checks. The figures that
moved against release 1.2's record:

======================= ============ ============
Figure                  Release 1.2  Release 1.3
======================= ============ ============
synthesised cells       91,432       92,249
cell area               14,893.8 um2 14,999.5 um2
wire length             802,060 um   807,939 um
power                   58.56 mW     58.92 mW
setup slack             +12.7 ps     +13.3 ps
hold slack              +9.6 ps      +10.0 ps
timed endpoints         63,011       78,959
exceptions              15           17
excepted endpoints      28,360       59,996
maximum delays          2.193 ns     4.693 ns
======================= ============ ============

The endpoints, exceptions and maximum delays move with the capture mode,
which now times the shift enable tree by a maximum and a minimum delay
(test_enable.sdc) in place of holding it by case analysis.

3 Sign-off verdict
==================

The sign-off command ran with ``--release`` and compared its figures with
the record of section 2. Its summary, excerpted:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  coverage     3 of 3 items passed, 111 s
  PASS  crossings    7 of 7 items passed, 257 s
  PASS  lvs          7 of 7 items passed, 350 s
  PASS  gatesim      24 of 24 items passed, 925 s
  PASS  slack        54 of 54 items passed, 937 s
  PASS  corners      14 of 14 items passed, 937 s
  PASS  ir           2 of 2 items passed, 1188 s
  PASS  routing      6 of 6 items passed, 1369 s
  PASS  drc          3 of 3 items passed, 1404 s
  PASS  mutants      2 of 2 items passed, 1486 s
  PASS  constrained  26 of 26 items passed, 1562 s
  PASS  clocks       24 of 24 items passed, 1562 s
  PASS  exceptions   3 of 3 items passed, 1562 s
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/func.sdc:29, constraints/test_enable.sdc:40
  PASS  sdc          30 of 30 items passed, 1562 s
  PASS  faults       4 of 4 items passed, 68 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the record check equals that of the record run on the
same databases (19 of 19). The note names the scan input false paths of
the functional and capture modes, as in release 1.2 (test_enable.sdc:21
there); their reasons stand beside them, and the capture mode's now rests
on the enable tree's bounds of section 5. The project's own checks beside
it (build/signoff/checks/summary.txt):

::

  cells  pass  4 s
  clock_skew  pass  40 s
  reset_xcheck  pass  59 s
  floorplan  pass  23 s
  scan_rules  pass  3 s
  spares  pass  2 s
  spare_faults  pass  22 s
  power_sources  pass  2 s
  shift_ir  pass  231 s
  scan_shift  pass  670 s
  signoff_run  SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4 Targets
=========

Every figure is from this run: the sign-off command's report, or the
project's check named.

================================ ================ ============================================
Target                           Required         Release 1.3
================================ ================ ============================================
Clock, ``core_clk`` at SS        943 ps           setup +13.3 ps (func, SS), every mode and
                                                  corner passes
Lane-cycles per 16x16 block      at most 1,890    1,792 (896 cycles x 2 lanes)
Directional lanes                2 to 4           2
Die area                         at most 43,700   42,549 um2 (409.32 x 103.95 um)
                                 um2
Utilization                      48.0% to 48.5%   48.39% (check_cells.tcl, on 6_final)
SLVT share                       at most 35%      9.69% of cells (check_cells.tcl)
``core_clk`` skew, four groups   80 ps            44.7 ps late, 36.9 ps early
                                                  (clock_skew.tcl)
Insertion delay at SS            at most 450 ps   358.4 to 403.1 ps at the registers,
                                                  latest at ``u_edge.g_tap[30].right2[5]``
Port skew, ``core_clk`` at SS    47.15 ps         17.8 ps (12.6 TT, 9.7 FF)
Static IR drop                   2.4%             ``VDD`` 1.343% at ``hold12605``,
                                                  ``VSS`` 1.294% at ``u_source.u_bank3.u_macro``
Shift IR drop                    2.4%             ``VDD`` 0.354%, ``VSS`` 0.357% (shift_ir.sh)
Slew, capacitance                Liberty limits   0 pins over; slew 0.2959 ns against 0.32 at
                                                  ``_102383_/B2`` at SS, capacitance
                                                  18.22 fF against 23.04
Clock slew                       60 ps at TT      47.8 ps, 0 of 14,175 register clock pins over
Power at the workload            reported         58.92 mW (31.91 mW in the SRAMs, 12.19 mW
                                                  clock, 3.21 mW leakage)
Routing, DRC, LVS                clean            0 violations, 0 shorts, 0 opens
================================ ================ ============================================

The grid has 18 bumps, nine of each net, and 153 feed points of each net,
as in release 1.2, and the run's own power stage gave the committed feed
points exactly (``power sources match``). The port registers of
``core_clk`` have a mean clock arrival of 355.2 ps at SS (280.8 TT, 240.3
FF), against release 1.2's 355.1 ps at SS; the latest of them,
``u_input.pin_word_q[95]``, is 17.8 ps later than the mean. The SRAM
figure is the macros' own power in the report plus the part of the total
that no instance carries, as in release 1.2's record; the clock figure
sums the instances that the power report lists as the clock group.

5 Exit criteria
===============

Hold, worst path of each mode and corner (slack in ps), from the sign-off
command's timing reports of this run:

============== ======= ===========================================================================
Check          Slack   Path
============== ======= ===========================================================================
hold func SS   +39.9   ``g_lane[0].u_lane.next_window_q[108]`` to ``g_lane[0].u_lane.window_q[108]/D``
hold func TT   +24.7   ``g_lane[0].u_lane.next_window_q[108]`` to ``g_lane[0].u_lane.window_q[108]/D``
hold func FF   +16.2   ``in_data[99]`` to ``u_input.pin_word_q[99]/D``
hold shift SS  +22.4   ``u_edge.above_store[478]`` to ``u_edge.above_store[486]/SI``
hold shift TT  +15.1   ``u_edge.g_slot[1].left_q[219]`` to ``u_edge.g_slot[1].left_q[220]/SI``
hold shift FF  +10.0   ``u_nondir.u_satd.s3_max[37]`` to ``u_nondir.u_satd.s3_max[35]/SI``
hold capt. SS  +30.8   ``u_filter_intra.u_satd.result[6]`` to ``u_cost.select_result[6]/D``
hold capt. TT  +17.0   ``u_filter_intra.u_satd.result[6]`` to ``u_cost.select_result[6]/D``
hold capt. FF  +10.4   ``u_sequencer.g_context[0].lambda_q[8]`` to ``u_cost.rate_lambda[8]/D``
setup func SS  +13.3   ``u_cost.reset_q`` to the enable of
                       ``u_sequencer.g_context[0].u_context_gate.u_icg_clone_13``
============== ======= ===========================================================================

The worst hold at FF is now in shift, +10.0 ps, the flow's repair target.
Across a lockup latch in shift the worst hold is at ``scan_lockup_4_0/D``,
+57.9 ps at SS and +25.5 ps at FF.

Shift enable tree in the capture mode. ``scripts/read_timing.tcl`` on the
final database with sign-off's parasitics of each corner
(build/signoff/ime_array/parasitics) read the tree from
``u_test_clocks.shift_mode_q`` through ``u_se_gate/Y``, against the bounds
of test_enable.sdc (at most 2.5 ns, at least -3.75 ns, latencies and
uncertainty applied by the timer). Its capture timing equals sign-off's
(setup +614.1 ps, hold +30.8 ps at SS; hold +10.4 ps at FF):

::

  6_final capture slow on SPEF SS.spef: setup 614.1 ps, hold 30.8 ps
    enable tree max, 16 SRAM pin: 766.4 ps at u_cost.u_rate0.u_macro/ce_in to 931.5 ps at u_source.u_bank3.u_macro/ce_in, worst slack 1697.0 ps
    enable tree max, 1628 clock gate SE: 604.6 ps at u_sequencer.g_next_lane[1].u_lane_gate.u_icg/SE to 1060.9 ps at u_nondir.u_operand_gate.u_icg_clone_9/SE, worst slack 1553.3 ps
    enable tree max, 7 other pin: 743.5 ps at u_source.u_bank0.read_pending_q$_DFF_P_/D to 912.2 ps at u_cost.u_rate0.read_pending_q$_DFF_P_/D, worst slack 1743.7 ps
    enable tree max, 14158 scan flop SE: 484.6 ps at u_filter_intra.pred_q[34]$_DFF_P_/SE to 1024.2 ps at u_filter_intra.u_satd.g_sum[3].stored_sum[12]$_DFF_P_/SE, worst slack 1601.9 ps
    enable tree min, 14158 scan flop SE: 405.7 ps at u_edge.g_tap[12].right2[0]$_DFF_P_/SE to 862.3 ps at u_filter_intra.u_satd.g_sum[3].stored_sum[12]$_DFF_P_/SE, worst slack 3747.6 ps
  6_final capture fast on SPEF FF.spef: setup 788.7 ps, hold 10.4 ps
    enable tree max, 14158 scan flop SE: 267.0 ps at u_edge.g_tap[12].right2[0]$_DFF_P_/SE to 623.0 ps at u_filter_intra.u_satd.g_sum[3].stored_sum[12]$_DFF_P_/SE, worst slack 1895.1 ps
    enable tree min, 1628 clock gate SE: 295.2 ps at u_sequencer.g_next_lane[1].u_lane_gate.u_icg/SE to 546.2 ps at u_nondir.u_operand_gate.u_icg_clone_9/SE, worst slack 3824.8 ps
    enable tree min, 14158 scan flop SE: 231.9 ps at u_edge.g_tap[12].right2[0]$_DFF_P_/SE to 515.8 ps at u_filter_intra.u_satd.g_sum[3].stored_sum[12]$_DFF_P_/SE, worst slack 3733.5 ps

So the tree reaches the scan flops 484.6 to 1024.2 ps after the
controller's clock edge at SS and 267.0 to 623.0 ps at FF. The worst
maximum-delay slack is +1553.3 ps (a clock gate's SE at SS) and the worst
minimum-delay slack +3733.5 ps (FF). Sign-off's own capture sessions time
the same bounds and pass (``slack`` 54 of 54).

Shift IR drop (scripts/shift_ir.sh on the final netlist, random-fill shift
activity, each SRAM at 0.5 mW): ``VDD`` 2.23 mV (0.354%) at
``FILLER_313_1990`` (108.6, 85.6 um), ``VSS`` 2.25 mV (0.357%) at
``FILLER_145_1863`` (101.7, 40.5 um), against 2.4%; at 1.25 times the load
0.442% and 0.446%.

Scan shift simulation of the final netlist (scripts/scan_shift_sim.sh):

::

  flush:   42658 bits compared, 0 errors
  load:    14158 flops compared, 0 errors
  capture: 4157 clocked, 10001 held by their gate, 128 unknown, 0 errors
  clocks:  3558 shift cycles, 2 shift starts, 1 capture pulses, 2 test_se switches, 0 errors
  SCAN SHIFT PASS

Bench, workload run: ``block_cycles`` 896 and ``lanes`` 2, so 1,792
lane-cycles a 16x16 block against 1,890; 224 cycles an 8x8 block. The
``reset_core`` case, with the six resets that hold words behind a waiting
header, passes on this RTL in the bench and in the gate simulation.
Coverage by the design's own bench 99.8% of lines and 99.1% of branches;
mutants 26 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%).

6 Margins against release 1.2
=============================

scripts/margin_table.py on release 1.2's sign-off folder (kept on its
clone) and this run's:

===================== ================================= =================================
Margin                Release 1.2                       Release 1.3
===================== ================================= =================================
setup func SS         +12.7 ps                          +13.3 ps
setup shift SS        +231.1 ps                         +250.7 ps
setup capture SS      +619.4 ps                         +614.1 ps
hold func SS          +40.8 ps                          +39.9 ps
hold func FF          +9.6 ps                           +16.2 ps
hold shift SS         +20.6 ps                          +22.4 ps
hold shift FF         +9.6 ps                           +10.0 ps
hold capture SS       +30.3 ps                          +30.8 ps
hold capture FF       +9.6 ps                           +10.4 ps
lockup latch hold SS  +47.9 ps at ``scan_lockup_4_0/D`` +57.9 ps at ``scan_lockup_4_0/D``
lockup latch hold FF  +19.5 ps at ``scan_lockup_4_0/D`` +25.5 ps at ``scan_lockup_4_0/D``
data slew, limit 320  304.9 ps, a scan input, func/SS   295.9 ps at ``_102383_/B2``,
                                                        func/SS
capacitance, 23.04    18.53 fF, func/FF                 18.22 fF at ``_118718_/Y``,
                                                        func/FF
clock slew TT         40.8 ps                           47.8 ps
port skew core_clk SS 20.1 ps                           17.8 ps
static drop VDD       1.437%                            1.343%
static drop VSS       1.295%                            1.294%
shift IR VDD          0.357%                            0.354%
shift IR VSS          0.349%                            0.357%
power                 58.56 mW                          58.92 mW
skew, four groups     61.6 ps                           44.7 ps
utilization           48.13%                            48.39%
===================== ================================= =================================

Every hold margin at FF is at or above release 1.2's, and the skew fell
to 44.7 ps (the latest register is no longer a spare flop). Thinner than
release 1.2's, each passing:

- Clock slew at TT, 47.8 ps against 40.8 (limit 60), at
  ``u_sequencer.g_context[0].candidates_q[64]``. The cause was not traced.
- Setup in capture, +614.1 against +619.4 ps, and hold in func at SS,
  +39.9 against +40.8 ps.
- Power, 58.92 mW against 58.56, with the input unit's mend (817 more
  synthesised cells); clock power 12.19 mW against 12.09.
- Utilization 48.39%, 0.11 points below the top of the specification's
  band (48.5%), against 48.13%.

7 Hand-off set
==============

``make handoff RUN=release_1.3`` gathered the views in build/handoff and
checked them, one session a corner, and read each delivered SDC into the
timer, one session a mode:

::

  HANDOFF PASS manifest commit  commit '66a8bd582c2ea6ac078c3aac05685f0a25fb0a45', run 'release_1.3'
  HANDOFF PASS sign-off run  /work/rel13/build/signoff/ime_array, verdict PASS
  HANDOFF PASS sign-off database  6_final.odb has the SHA-256 that sign-off recorded (0ee129695c22)
  HANDOFF PASS sign-off layout  ime_array.gds has the SHA-256 that sign-off recorded (b58efd9b7abb)
  HANDOFF PASS sign-off netlist  ime_array.v equals sign-off's final netlist
  HANDOFF CHECK slow: 45 passed, 0 failed
  HANDOFF CHECK typical: 20 passed, 0 failed
  HANDOFF CHECK fast: 20 passed, 0 failed
  HANDOFF PASS sdc func clocks  periods in ps as sign-off's files give them: core_clk 943.000, test_clk 1250.000; missing: none; extra: none; differing: none
  HANDOFF PASS sdc func  14906 lines read back against 14906 lines of sign-off's SS session
  HANDOFF CHECK func: 5 passed, 0 failed
  HANDOFF PASS sdc shift clocks  periods in ps as sign-off's files give them: shift_clk0 5000.000, shift_clk1 5000.000, shift_clk2 5000.000, shift_clk3 5000.000, test_clk 1250.000; missing: none; extra: none; differing: none
  HANDOFF CHECK shift: 5 passed, 0 failed
  HANDOFF PASS sdc capture clocks  periods in ps as sign-off's files give them: capture_clk 5000.000, test_clk 1250.000; missing: none; extra: none; differing: none
  HANDOFF CHECK capture: 5 passed, 0 failed

The SS session counts 45 items where release 1.2's counted 48, because
the SDC items moved into the sessions of their own above. This is the
first hand-off set whose SDCs are written in ps, and the first whose SDCs
were read into the timer with the delivered netlist and the kit's
libraries. Its manifest (build/handoff/manifest.txt):

::

  design   ime_array
  run      release_1.3
  commit   66a8bd582c2ea6ac078c3aac05685f0a25fb0a45

  file                                bytes  sha256
  ime_array.gds                   152593330  b58efd9b7abbfd96fa6b778aacbcff1b0033472bd6a82ee13735c760f26a06dd
  ime_array.lef                       41019  c8a9b34efa1e372a03f1f1b73d8868a19c10864f4d2c01d234ac97dd377c6c97
  ime_array.spef                  186110081  f460019344420594ec0434b0fd19a0723bf69a4d5ce7cc200b4ff5310735c0b3
  ime_array.v                      12952381  955c9b051fc92de3b9ff2a82b7c63a58166459a085982727bea6804710e6b4e1
  ime_array_capture.sdc             1072781  2444e7647ca70bb571aaed7bcb0d23aeb7f3a48f9a7c4018c529c46f569a36d7
  ime_array_fast.lib                 169748  f93e9642394876527335aa01bc4aba1ace0694ea033c22ba12db361546e665f7
  ime_array_func.sdc                1067088  7a2534df7b17a942fec185b6c8ec0926c8ffead4b55c4a75df1df6d5847e0665
  ime_array_physical.v             26217338  8772bcdd97fcd3b5ed086195b3fc6b360d89aff2d9bdf808f91d18d4b0fdb816
  ime_array_scan_chains.txt          793830  78b042c073227b2c44aaebe62b9452adf7dda8c4720d628b94f98dfaa684b85b
  ime_array_shift.sdc                104999  512987a6b640312947e80ecb58957b8c98065bd301a50bf6870ed774d33b3221
  ime_array_slow.lib                 170038  b66b047ee728d7920f8d6c75f1575b35375753bc4e3493c561529c13e4a70fbb
  ime_array_typical.lib              169868  25bc69c8b381880b473606502eae0d249877b178ebf8b9916a473c32a56b8c7b

The views themselves are not committed. They rebuild from commit 66a8bd5
with the last two commands of section 1. A rebuild's GDS and SPEF carry
their own time stamps, so their hashes are not expected to match the
manifest's. The other files' hashes are.

8 Layout
========

``make pictures`` on this run's final database drew
runs/release_1.3_units.png and runs/release_1.3_clock.png.

.. figure:: release_1.3_units.png

   Release 1.3 final placement, cells coloured by unit, SRAMs in the row on
   the north edge, pins in red.

9 Open items and weaknesses
===========================

Nothing fails and nothing is pending. Listed:

- The thinner margins of section 6, each passing. The thinnest are hold
  at FF in shift (+10.0 ps, the flow's repair target), hold at FF in
  capture (+10.4 ps) and setup (+13.3 ps). The chip's clock edges at the
  block's pins can eat the hold margins (doc/integration.rst, section 4.1).
- Utilization is 48.39%, within the band but 0.11 points from its top.
- The ECO stage's first route attempt stopped with DRT-1231 at a flop's
  SE pin, as in full_09; the cause was not traced, and the fall-back
  attempt routed it.
- The input unit needs three edges of a core reset to write the words
  held behind a waiting header; the minimum of four edges (specification,
  section 6) covers them. A shorter reset is outside the interface and
  is not tested.
- At the release bars, which count the design's own bench alone, mutant
  11 (the SRAM enable freed in shift) survives, as in releases 1.0 to 1.2.
  The macro pin watch run, the project fault ``sram_enable_freed`` and the
  scan shift simulation's macro watch catch it.
- The metal-only stage was tried on release 1.2's database
  (runs/metal_trial_1.rst), not on this release's.
