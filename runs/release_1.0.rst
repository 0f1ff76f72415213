.. ===========================================================================
.. release_1.0.rst : release 1.0 of ime_array, built from a clean checkout
.. ===========================================================================

============================================
Release 1.0: ime_array from a clean checkout
============================================

1 Run
=====

Release 1.0 is the block built and signed off by one command on a fresh
clone of commit 87fa597 with an empty build/ folder:

::

  git clone <repository> rel2 && cd rel2
  make signoff SIGNOFF_RELEASE=1
  make handoff RUN=release_1.0

The tag ``v1.0`` is on the commit that adds this record; from 87fa597 to
it only README.md, doc/integration.rst and runs/ change, so its RTL,
constraints, flow and scripts are the ones that were built.

The clone's build/ was a plain folder of its own, so no stage came from an
earlier run. Every flow stage ran at eight threads (``NUM_CORES = 8`` in
flow/config.mk), the sign-off command at ``-j 8`` and the project's checks
at four threads beside it. ``make signoff`` started at 18:47 and ended at
22:11 (3 h 24 min) without an error; ``make handoff`` took 2 minutes more.

============================ ======= ==========================================
Stage                        Ended   Note
============================ ======= ==========================================
synthesis to scan insertion  18:50   1_synth.v to 2_6_scan
placement and stitching      19:04   3_1_global to 3_place
clock tree and repair        19:19   4_1_cts to 4_4_capture_hold
global routing               19:31   5_1_grt, no overflow
detailed routing             20:21   5_2_route, 46 min of routing, peak 36.1 GB;
                                     violations 31,217, 4,643, 3,345, 80, 11,
                                     6, 6 and 0
ECO stage                    21:08   5_3_eco, peak 40.0 GB in its detailed
                                     route of the 494 touched nets
fill, final, GDS             21:18   5_4_fill, 6_final
hand-off views               21:39   Liberty one session a corner, SDC one a
                                     mode
sign-off run and own checks  22:11   scripts/signoff.sh
============================ ======= ==========================================

2 Reproduction of full_07
=========================

The flow scripts of 87fa597 are those of full_07 (flow 847d157, with the
reports folder fix of 498f636), and the clean build came out equal to
full_07, which had been built stage by stage in a working tree of its own
(runs/full_07.rst). SHA-256 of the stage outputs, clean clone against
full_07:

==================== ================== ======================================
Output               SHA-256 (first 16) Against full_07
==================== ================== ======================================
1_synth.v            fe5c4adcad099454   differs only in the ``src``
                                        attributes, which hold the clone's
                                        path
3_place.odb          4fe362e2fda196c1   equal
4_1_cts.odb          b4a48745baca6aae   equal
4_2_repair.odb       8c747532f9619cc9   equal
4_3_shift_hold.odb   5fd7122915fa3137   equal
4_4_capture_hold.odb cf72c93a43eac90c   equal
5_1_grt.odb          a0d11d7d0dd44456   differs (full_07 9aecf680511d52bc), as
                                        in the earlier clone; not traced
5_2_route.odb        1aa9a3b087e896a2   equal
5_3_eco.odb          bfeb182cec82e18c   equal
5_4_fill.odb         3f051c82383332e0   equal, and so is 6_final.odb
6_final.v            7bf2037458509016   equal
6_final.spef         a7baaae7c29955f8   equal but for its ``*DATE`` line
6_final.gds          9f040d3acb263cfe   equal in every record but the time
                                        stamps of the library and its 181
                                        structures (BGNLIB, BGNSTR)
==================== ================== ======================================

The ECO stage's log repeats full_07's line for line in its figures:

::

  [INFO FLW-0020] routed: setup 15.9 ps, hold 6.4 ps
  [INFO FLW-0060] shift at fast: hold -3.9 ps, 198 buffers, then -0.3 ps
  [INFO FLW-0060] shift at slow: hold 16.2 ps, 0 buffers, then 16.2 ps
  [INFO FLW-0060] capture at fast: hold -3.3 ps, 50 buffers, then 10.0 ps
  [INFO FLW-0060] capture at slow: hold 20.6 ps, 0 buffers, then 20.6 ps
  [INFO FLW-0021] 494 nets touched (248 new), 246 of them still wired and stripped here
  [INFO FLW-0025] before detailed routing: 101262 nets keep their wires, 494 to route
  [INFO FLW-0026] wire length: 795472.5 um before, 795729.4 um after (+256.8 um)
  [INFO FLW-0022] after ECO: setup 15.6 ps, hold 14.8 ps

3 Sign-off verdict
==================

The sign-off command ran with ``--release`` and compared its figures with
runs/signoff.csv (written by full_07's first sign-off run). Its summary,
excerpted:

::

  PASS  bench        16 of 16 items passed, 84 s
  PASS  lvs          7 of 7 items passed, 374 s
  PASS  electrical   19 of 19 items passed, 1003 s
  PASS  slack        54 of 54 items passed, 1005 s
  PASS  gatesim      24 of 24 items passed, 1163 s
  PASS  ir           2 of 2 items passed, 1170 s
  PASS  drc          3 of 3 items passed, 1478 s
  PASS  clocks       24 of 24 items passed, 1504 s
  PASS  mutants      2 of 2 items passed, 1576 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of its 30 checks passed. Of its 119 figures, 118 equal full_07's
release bars run; the one that differs is the RTL simulation time (2.80 s
against 2.45 s). Its timing reports equal full_07's in every line but the
paths of the constraint files. The project's own checks beside it
(build/signoff/checks/summary.txt):

::

  cells  pass  4 s
  clock_skew  pass  42 s
  reset_xcheck  pass  61 s
  floorplan  pass  26 s
  scan_rules  pass  4 s
  shift_ir  pass  256 s
  scan_shift  pass  734 s
  signoff_run  SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4 Targets
=========

Every figure is from this run: the sign-off command's report, or the
project's check named.

================================ ================ ============================================
Target                           Required         Release 1.0
================================ ================ ============================================
Clock, ``core_clk`` at SS        943 ps           setup +15.6 ps (func, SS), every mode and
                                                  corner passes
Lane-cycles per 16x16 block      at most 1,890    1,792 (896 cycles x 2 lanes)
Directional lanes                2 to 4           2
Die area                         at most 43,700   43,670 um2 (414.72 x 105.30 um)
                                 um2
Utilization                      48%              46.91% (check_cells.tcl)
SLVT share                       at most 35%      8.13% of cells (check_cells.tcl)
``core_clk`` skew, four groups   80 ps            59.1 ps late, 54.1 ps early
                                                  (clock_skew.tcl)
Insertion delay at SS            at most 450 ps   359.8 to 418.9 ps, latest at
                                                  ``u_source.u_bank3.u_macro/clk``
Port skew, ``core_clk`` at SS    47.15 ps         23.3 ps (18.9 TT, 16.0 FF)
Static IR drop                   2.4%             ``VDD`` 2.213% at ``u_cost.u_rate1.u_macro``,
                                                  ``VSS`` 2.257% at
                                                  ``u_source.u_bank2.u_macro_clock_buffer``
Shift IR drop                    2.4%             ``VDD`` 0.433%, ``VSS`` 0.376% (shift_ir.sh)
Slew, capacitance                Liberty limits   0 pins over; slew 0.3148 ns against 0.32 at
                                                  ``g_lane[0].u_lane.u_window_load_gate.u_icg/SE``
                                                  at SS, capacitance 18.6 fF against 23.04
Clock slew                       60 ps at TT      50.2 ps, 0 of 14,118 register clock pins over
Power at the workload            reported         57.71 mW (31.92 mW in the SRAMs)
Routing, DRC, LVS                clean            0 violations, 0 shorts, 0 opens; 258 rules
                                                  run
================================ ================ ============================================

5 Exit criteria
===============

Hold, worst path of each mode and corner (slack in ps), from the sign-off
command's timing reports of this run:

============== ======= ===========================================================================
Check          Slack   Path
============== ======= ===========================================================================
hold func SS   +40.9   ``in_data[126]`` to ``u_input.pin_word_q[126]/D``
hold func TT   +26.9   ``in_data[80]`` to ``u_input.pin_word_q[80]/D``
hold func FF   +14.7   ``in_data[80]`` to ``u_input.pin_word_q[80]/D``
hold shift SS  +17.9   ``scan_in[6]`` to ``u_edge.g_slot[1].left_q[220]/SI``
hold shift TT  +13.4   ``u_filter_intra.u_satd.result[16]`` to ``result[22]/SI``
hold shift FF  +4.9    ``u_filter_intra.u_satd.result[16]`` to ``result[22]/SI``
hold capt. SS  +21.0   ``u_edge.beat_fields_q[42]`` to ``g_lane[0].u_lane.next_window_q[42]/D``
hold capt. TT  +17.0   ``u_edge.beat_fields_q[42]`` to ``g_lane[0].u_lane.next_window_q[42]/D``
hold capt. FF  +6.1    ``u_edge.beat_fields_q[208]`` to ``u_filter_intra.bank_window[472]/D``
setup func SS  +15.6   ``u_nondir.dc_rows[3]`` to ``u_nondir.vertical[57]/D``
============== ======= ===========================================================================

Across a lockup latch in shift the worst hold is at
``scan_lockup_8_1/D`` from ``u_edge.beat_fields_q[316]``: +61.5 ps at SS,
+38.7 ps at TT and +27.4 ps at FF.

Shift IR drop (scripts/shift_ir.sh on the final netlist, random-fill shift
activity, each SRAM at 0.5 mW): ``VDD`` 2.73 mV (0.433%) at
``clkbuf_2_0_0_u_filter_intra.clk`` (156.7, 28.4 um), ``VSS`` 2.37 mV
(0.376%) at ``test_clk_trunk_2`` (103.3, 40.5 um), against 2.4% (15.12
mV). Its voltage files of both rails equal full_07's byte for byte, so
the maps drawn from full_07's (runs/full_07_shift_ir_vdd.png and
runs/full_07_shift_ir_vss.png, runs/full_07.rst section 5) are this
run's too.

Scan shift simulation of the final netlist (scripts/scan_shift_sim.sh):

::

  flush:   42363 bits compared, 0 errors
  load:    14101 flops compared, 0 errors
  capture: 4026 clocked, 10075 held by their gate, 288 unknown, 0 errors
  clocks:  3546 shift cycles, 2 shift starts, 1 capture pulses, 2 test_se switches, 0 errors
  SCAN SHIFT PASS

Bench, workload run: ``block_cycles`` 896 and ``lanes`` 2, so 1,792
lane-cycles a 16x16 block against 1,890; 224 cycles an 8x8 block. Coverage
by the design's own bench 99.8% of lines and 99.1% of branches; mutants
26 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%).

6 Hand-off set
==============

``make handoff RUN=release_1.0`` gathered the views in build/handoff and
checked them, one session a corner:

::

  HANDOFF PASS manifest commit  commit '87fa5979651bd0f15596dbe066209fd0bd81522f', run 'release_1.0'
  HANDOFF PASS sign-off run  .../build/signoff/ime_array, verdict PASS
  HANDOFF CHECK slow: 48 passed, 0 failed
  HANDOFF CHECK typical: 20 passed, 0 failed
  HANDOFF CHECK fast: 20 passed, 0 failed

Its manifest (build/handoff/manifest.txt):

::

  design   ime_array
  run      release_1.0
  commit   87fa5979651bd0f15596dbe066209fd0bd81522f

  file                                bytes  sha256
  ime_array.gds                   151066930  9f040d3acb263cfeaaab4da668a1b5b6313de3a432c3189bb87743fac96531a6
  ime_array.lef                       40940  89120b4284a8c91fe0a7855d701c7a496fa60f88729af3b6fc25c4ed596d9a88
  ime_array.spef                  184971870  a7baaae7c29955f8be5e1260f12a5bc8e26a868a5238d58b4207c6af338234db
  ime_array.v                      12909521  7bf20374585090162029f91f06c567daa1ff7fb0ed6bb846e9ac9db7153e14af
  ime_array_capture.sdc             1060737  9548fb9a2d8bbde3fc46d5b2ccac4258e80e1a1367fa09bfb60daeab37fc51c4
  ime_array_fast.lib                 169843  4c8eebf707259078ef6b04c27d3ebc5ae8ded98e9a749a7af38cadf7861d915b
  ime_array_func.sdc                1064393  25fcecd055473bc9b05a90e12ce86835aaf73394cf418ad419098ceb814cfe1e
  ime_array_physical.v             26332874  44b974b4a2d95d9ddf52eeabc3e7869460911cfbe36a45466ba0f7ab657a0f60
  ime_array_scan_chains.txt          791998  61aab90283aac9b4f0af86d952928dcca329f704bec87af72e2c503b201e8e03
  ime_array_shift.sdc                106465  8e832f3a90bf5ac320d59a1239c6c24c3568b93afbadbc33c7ee16a7a92808d4
  ime_array_slow.lib                 170114  06abcb971b1ae08c762ca0e15e921373e013f8356b5f27894e89074801ef37c8
  ime_array_typical.lib              169955  90216a613bc95382c8019df10a8ca4681eeffa8122eb212049a667519d6a6640

The views themselves are not committed; they rebuild from this commit
with the commands of section 1. A rebuild's GDS and SPEF carry their own
time stamps (section 2), so their hashes are not expected to match the
manifest's; the other files' are.

7 Open items and weaknesses
===========================

Nothing fails and nothing is pending. Listed:

- Thin margins, each passing: shift hold +4.9 ps and capture hold +6.1 ps
  at FF, the SE slew of ``g_lane[0].u_lane.u_window_load_gate`` 0.3148 ns
  against 0.32, setup +15.6 ps at SS, the ``VSS`` drop 2.257% against
  2.4%. The chip's clock edges at the block's pins can eat the hold
  margins (doc/integration.rst, section 4.1).
- At the release bars, which count the design's own bench alone, mutant
  11 (``~test_se`` stuck at 1 in ``u_source.u_bank3.macro_enable``, the
  SRAM enable freed in shift) survives: a macro freed in shift reads
  without writing and shows at no port, and the bench may not reach inside
  the design. The macro pin watch run (an extra bench, not counted at a
  release), the project fault ``sram_enable_freed`` and the scan shift
  simulation's macro watch catch it. The other survivors (two SATD queue
  entries, the cost unit's pop in reset, the rate table's
  ``read_pending``, the source's ``filter_read_q`` reset value) are argued
  equivalent in doc/spec.rst, section 11; those arguments were not proved
  by a tool.
- 5_1_grt.odb of a clean build differs from full_07's though its inputs
  and log are equal; the routed database after it is equal byte for byte.
  The difference was not traced.
- The flow's own ``make lvs`` fails as installed and is not used; LVS is
  the sign-off command's check, which passed.
