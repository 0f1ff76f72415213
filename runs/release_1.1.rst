.. ===========================================================================
.. release_1.1.rst : release 1.1 of ime_array, built from a clean checkout
.. ===========================================================================

============================================
Release 1.1: ime_array from a clean checkout
============================================

1 Run
=====

Release 1.1 is the block in its 377-row core (409.32 x 103.95 um die),
built and signed off by one command on a fresh clone of commit 5dc2c4f
with an empty build/ folder:

::

  git clone <repository> rel11 && cd rel11
  git checkout 5dc2c4f
  make signoff SIGNOFF_RELEASE=1
  make handoff RUN=release_1.1

From 5dc2c4f to the commit that adds this record only README.md,
doc/, runs/ and two diagnostic scripts (scripts/scan_unknowns.sh and its
probe module) change, so its RTL, testbench, constraints, flow and checks
are the ones that were built. The RTL is that of commit 0da915a, and
tb/ equals the locked testbench of release 1.0.

The clone's build/ was a plain folder of its own, so no stage came from an
earlier run. Every flow stage ran at eight threads (``NUM_CORES = 8`` in
flow/config.mk), the sign-off command at ``-j 8`` and the project's checks
at four threads beside it. ``make signoff`` started at 15:29 and ended at
20:07 (4 h 38 min) without an error; ``make handoff`` took 2 minutes more.

============================ ======= ==========================================
Stage                        Ended   Note
============================ ======= ==========================================
synthesis to scan insertion  15:33   1_synth.v to 2_6_scan
placement and stitching      15:49   3_1_global to 3_place
clock tree and repair        16:05   4_1_cts to 4_4_capture_hold
global routing               16:20   5_1_grt, no overflow
detailed routing             17:18   5_2_route, 54 min of routing, peak 35.8
                                     GB; violations 30,911, 4,519, 3,402,
                                     92, 10, 7, 7 and 0
ECO stage                    18:25   5_3_eco; its first route attempt of the
                                     779 touched nets stopped with DRT-1231,
                                     the second routed clean (peak 37.3 GB)
test-mode hold, second pass  19:07   5_3_test_eco, 47 buffers, routed in one
                                     attempt (peak 36.0 GB)
fill, final, GDS             19:15   5_4_fill, 6_final
hand-off views               19:37   Liberty one session a corner, SDC one a
                                     mode
sign-off run and own checks  20:07   scripts/signoff.sh
============================ ======= ==========================================

2 Reproduction of full_08
=========================

The flow scripts of 5dc2c4f are those with which full_08 was signed off
(commit d3046f3), and the clean build came out equal to full_08, which
had been built stage by stage in a working tree of its own
(runs/full_08.rst). full_08's ECO database had been made at 305d864,
whose ECO scripts differ from d3046f3's only in a stage parameter whose
default leaves them as they ran, so this run is the first to build every
stage of that flow from scratch. SHA-256 of the stage outputs, clean
clone against full_08:

==================== ================== ======================================
Output               SHA-256 (first 16) Against full_08
==================== ================== ======================================
1_synth.v            a4a7157f6b1ef352   differs only in the ``src``
                                        attributes, which hold the clone's
                                        path
3_place.odb          c0cf321eef4f1c94   equal
4_1_cts.odb          b5a205bc6ba50256   equal
4_2_repair.odb       9ccd571723fcc408   equal
4_3_shift_hold.odb   37fb9c0494b01c79   equal
4_4_capture_hold.odb bd39740b8ce9d753   equal
5_1_grt.odb          e7222788d5cabde2   equal
5_2_route.odb        336f3ab3f3331209   equal
5_3_eco.odb          2814c4cdd4bb9ac7   equal
5_3_test_eco.odb     77fc82b369525a48   equal
5_4_fill.odb         9bd1d95a87f1b2ba   equal, and so is 6_final.odb
6_final.v            2a06ca53b748b633   equal
6_final.spef         c6ea2ec4d75f463f   equal but for its ``*DATE`` line
6_final.gds          927de0870f0ded73   equal in every record but the time
                                        stamps of the library and its
                                        structures (BGNLIB, BGNSTR)
==================== ================== ======================================

The two ECO stages' logs repeat full_08's figures line for line:

::

  [INFO FLW-0020] routed: setup 13.8 ps, hold 4.8 ps
  [INFO FLW-0060] shift at fast: hold -7.5 ps, 259 buffers, then 10.0 ps
  [INFO FLW-0060] shift at slow: hold 14.2 ps, 0 buffers, then 14.2 ps
  [INFO FLW-0060] capture at fast: hold -5.0 ps, 135 buffers, then 10.0 ps
  [INFO FLW-0060] capture at slow: hold 23.9 ps, 0 buffers, then 23.9 ps
  [INFO FLW-0047] clkbuf_3_3__f_u_core_reset_sync.clk upsized to BUFx16f_ASAP7_75t_SL
  [INFO FLW-0079] routed in attempt 2; no access point on u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE before
  [INFO FLW-0022] after ECO: setup 13.7 ps, hold 11.8 ps
  [INFO FLW-0060] shift at fast: hold -8.6 ps, 38 buffers, then 10.0 ps
  [INFO FLW-0060] capture at fast: hold 8.7 ps, 9 buffers, then 10.0 ps
  [INFO FLW-0100] routed in attempt 1

The run took 74 minutes more than release 1.0's: the routes of the narrower
core, the ECO stage's second route attempt and the second test-mode pass.

3 Sign-off verdict
==================

The sign-off command ran with ``--release`` and compared its figures with
runs/signoff.csv (written by full_08's record run). Its summary,
excerpted:

::

  PASS  bench        16 of 16 items passed, 91 s
  PASS  lvs          7 of 7 items passed, 378 s
  PASS  electrical   19 of 19 items passed, 1082 s
  PASS  slack        54 of 54 items passed, 1084 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  gatesim      24 of 24 items passed, 1172 s
  PASS  drc          3 of 3 items passed, 1570 s
  PASS  clocks       24 of 24 items passed, 1619 s
  PASS  mutants      2 of 2 items passed, 1665 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ime_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Each of its 29 checks passed. Of its 119 figures, 117 equal those of
full_08's record run. The two that differ are the RTL simulation time
(1.89 s against 2.66 s) and the mutant score of all mutants, 86.7% (26 of
30) against 90.0%, because at the release bars only the design's own bench
counts (release 1.0 had the same 26 of 30). Its timing tables
(timing/MODE/CORNER/sta.tsv) equal full_08's in every line but the paths
of the constraint files.

The lock check was not applicable in the clone, which sat outside the
project's folder, so the command found no locked files to compare there.
``signoff lock`` in the project's working tree, whose tb/ and limits equal
the release commit's, gave ``LOCK PASS`` (0 of 10 locked files missing or
changed, 0 pending rows).

The project's own checks beside it (build/signoff/checks/summary.txt):

::

  cells  pass  4 s
  clock_skew  pass  42 s
  reset_xcheck  pass  62 s
  floorplan  pass  25 s
  scan_rules  pass  4 s
  power_sources  pass  2 s
  shift_ir  pass  258 s
  scan_shift  pass  879 s
  signoff_run  SIGNOFF PASS ime_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

4 Targets
=========

Every figure is from this run: the sign-off command's report, or the
project's check named.

================================ ================ ============================================
Target                           Required         Release 1.1
================================ ================ ============================================
Clock, ``core_clk`` at SS        943 ps           setup +13.7 ps (func, SS), every mode and
                                                  corner passes
Lane-cycles per 16x16 block      at most 1,890    1,792 (896 cycles x 2 lanes)
Directional lanes                2 to 4           2
Die area                         at most 43,700   42,549 um2 (409.32 x 103.95 um)
                                 um2
Utilization                      48.0% to 48.5%   48.27% (check_cells.tcl, on 6_final)
SLVT share                       at most 35%      8.03% of cells (check_cells.tcl)
``core_clk`` skew, four groups   80 ps            69.3 ps late, 63.1 ps early
                                                  (clock_skew.tcl)
Insertion delay at SS            at most 450 ps   357.2 to 426.5 ps, latest at
                                                  ``u_filter_intra.bank_window[280]``
Port skew, ``core_clk`` at SS    47.15 ps         11.7 ps (10.7 TT, 10.3 FF)
Static IR drop                   2.4%             ``VDD`` 2.248% at ``u_cost.u_rate1.u_macro``,
                                                  ``VSS`` 2.351% at
                                                  ``u_source.u_bank2.u_macro_clock_buffer``
Shift IR drop                    2.4%             ``VDD`` 0.424%, ``VSS`` 0.406% (shift_ir.sh)
Slew, capacitance                Liberty limits   0 pins over; slew 0.2953 ns against 0.32 at
                                                  ``u_filter_intra.u_source_gate.u_icg_clone_10/SE``
                                                  at SS, capacitance 18.78 fF against 23.04
Clock slew                       60 ps at TT      48.9 ps, 0 of 14,118 register clock pins over
Power at the workload            reported         57.90 mW (31.92 mW in the SRAMs, 11.44 mW
                                                  clock)
Routing, DRC, LVS                clean            0 violations, 0 shorts, 0 opens
================================ ================ ============================================

The grid has 18 bumps, nine of each net, and 153 feed points of each net,
against release 1.0's 18 bumps and 153 ``VDD`` and 162 ``VSS`` feed points
(runs/full_08.rst, section 3); the run's own power stage gave the
committed feed points exactly (``power sources match``).

5 Exit criteria
===============

Hold, worst path of each mode and corner (slack in ps), from the sign-off
command's timing reports of this run:

============== ======= ===========================================================================
Check          Slack   Path
============== ======= ===========================================================================
hold func SS   +38.5   ``in_data[74]`` to ``u_input.pin_word_q[74]/D``
hold func TT   +24.3   ``u_sequencer.g_context[0].candidates_q[50]`` to ``u_sequencer.dir_mask_q[50]/D``
hold func FF   +13.6   ``u_input.blk_alloc_mask[61]`` to ``u_sequencer.g_context[1].candidates_q[61]/D``
hold shift SS  +24.5   ``scan_in[9]`` to ``u_input.blk_above_count[2]/SI``
hold shift TT  +15.7   ``g_lane[0].u_lane.index_above_q[0][18]`` to ``index_left_q[0][7]/SI``
hold shift FF  +10.0   ``g_lane[0].u_lane.next_window_q[39]`` to ``next_window_q[20]/SI``
hold capt. SS  +22.8   ``u_edge.beat_fields_q[38]`` to ``u_nondir.bank_window[302]/D``
hold capt. TT  +17.9   ``u_edge.beat_fields_q[38]`` to ``u_nondir.bank_window[302]/D``
hold capt. FF  +9.9    ``u_edge.beat_fields_q[164]`` to ``u_nondir.bank_window[164]/D``
setup func SS  +13.7   ``u_nondir.dc_rows[15]`` to ``u_nondir.vertical[108]/D``
============== ======= ===========================================================================

Across a lockup latch in shift the worst hold is at
``scan_lockup_12_2/D`` from ``u_cost.select_result[23]``, +64.4 ps at SS
and +41.0 ps at TT, and at ``scan_lockup_4_0/D`` from
``u_nondir.pred_q[15]``, +28.2 ps at FF.

Shift IR drop (scripts/shift_ir.sh on the final netlist, random-fill shift
activity, each SRAM at 0.5 mW, 21.46 mW in shift): ``VDD`` 2.67 mV
(0.424%) at ``hold13501`` (108.5, 96.4 um), ``VSS`` 2.56 mV (0.406%) at
``test_clk_trunk_2`` (102.0, 40.5 um), against 2.4% (15.12 mV); at 1.25
times the load 0.530% and 0.508%. The maps below are drawn by
scripts/ir_map.py from this run's voltage files (2 um squares, each
coloured by its worst drop from dark blue for none to red at the map's
worst; the white blocks are the SRAMs).

.. figure:: release_1.1_shift_ir_vdd.png

   Shift IR drop on ``VDD``, worst 2.67 mV.

.. figure:: release_1.1_shift_ir_vss.png

   Shift IR drop on ``VSS``, worst 2.56 mV.

Scan shift simulation of the final netlist (scripts/scan_shift_sim.sh):

::

  flush:   42236 bits compared, 0 errors
  load:    14101 flops compared, 0 errors
  capture: 4040 clocked, 10061 held by their gate, 416 unknown, 0 errors
  clocks:  3546 shift cycles, 2 shift starts, 1 capture pulses, 2 test_se switches, 0 errors
  SCAN SHIFT PASS

The 416 unknown captures are SRAM read data registers clocked while their
idle macro's output is unknown; the count follows the random load pattern
(runs/full_08.rst, section 10, on the same netlist).

Bench, workload run: ``block_cycles`` 896 and ``lanes`` 2, so 1,792
lane-cycles a 16x16 block against 1,890; 224 cycles an 8x8 block. Coverage
by the design's own bench 99.8% of lines and 99.1% of branches; mutants
26 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%).

6 Margins against release 1.0
=============================

The margins of the two releases side by side (scripts/margin_table.py on
the two clean builds' sign-off folders and checks; the lockup-latch rows
are the worst hold of a shift path that starts or ends at a lockup latch,
the slew and capacitance rows the worst over every mode and corner):

===================== ================================================================================= ===================================================================================
Margin                Release 1.0                                                                       Release 1.1
===================== ================================================================================= ===================================================================================
setup func SS         +15.6 ps                                                                          +13.7 ps
setup shift SS        +231.2 ps                                                                         +254.5 ps
setup capture SS      +612.2 ps                                                                         +631.2 ps
hold func SS          +40.9 ps                                                                          +38.5 ps
hold func FF          +14.7 ps                                                                          +13.6 ps
hold shift SS         +17.9 ps                                                                          +24.5 ps
hold shift FF         +4.9 ps                                                                           +10.0 ps
hold capture SS       +21.0 ps                                                                          +22.8 ps
hold capture FF       +6.1 ps                                                                           +9.9 ps
lockup latch hold SS  +61.5 ps at ``scan_lockup_8_1/D``                                                 +64.4 ps at ``scan_lockup_12_2/D``
lockup latch hold FF  +27.4 ps at ``scan_lockup_8_1/D``                                                 +28.2 ps at ``scan_lockup_4_0/D``
data slew             314.8 ps (limit 320) at ``g_lane[0].u_lane.u_window_load_gate.u_icg/SE``, func/SS 295.3 ps (limit 320) at ``u_filter_intra.u_source_gate.u_icg_clone_10/SE``, func/SS
capacitance           18.71 fF (limit 23.04) at ``_104679_/Y``, func/FF                                 18.78 fF (limit 23.04) at ``_110906_/Y``, func/FF
clock slew TT         50.2 ps                                                                           48.9 ps
port skew core_clk SS 23.3 ps                                                                           11.7 ps
static drop VDD       2.213%                                                                            2.248%
static drop VSS       2.257%                                                                            2.351%
shift IR VDD          0.433%                                                                            0.424%
shift IR VSS          0.376%                                                                            0.406%
power                 57.71 mW                                                                          57.90 mW
skew, four groups     59.1 ps                                                                           69.3 ps
utilization           46.91%                                                                            48.27%
===================== ================================================================================= ===================================================================================

Thinner than release 1.0's, each passing, with causes from the reports
(runs/full_08.rst, sections 8 and 10):

- Setup in ``func`` at SS, +13.7 ps against +15.6: the same
  ``u_nondir.dc_rows`` to ``u_nondir.vertical`` path family, whose one
  stage with a spread net carries more wire in the narrower core.
- Hold in ``func``, +38.5 and +13.6 ps at SS and FF against +40.9 and
  +14.7, far above the repair margins.
- Static drop, ``VDD`` 2.248% and ``VSS`` 2.351% against 2.213% and
  2.257%, at the same cells as release 1.0's. The east bump column sits
  0.1 um inside the die's east edge with one strap of each net under its
  pads, so the grid has nine ``VSS`` feed points fewer.
- Shift IR on ``VSS``, 0.406% against 0.376%, from the same cause.
- Power, 57.90 mW against 57.71: clock power 11.44 mW against 11.30 from
  the upsized SRAM clock driver and 441 test-mode hold buffers against
  248.
- Skew, 69.3 ps against 59.1: group 3's latest flops, 20.7 ps later than
  release 1.0's, behind a delay cell that the balance step sized on 18 ps
  and that costs 32.7 ps, and a level-2 branch of one BUFx12 on 67 fF. With
  both changed, the estimate on the same parasitics gives 408.5 ps for
  group 3, and the SRAM clock of ``u_source.u_bank3`` at 424.2 ps then
  bounds the skew.

Each cure changes the clock tree or the power grid, and needs a full run.

7 Hand-off set
==============

``make handoff RUN=release_1.1`` gathered the views in build/handoff and
checked them, one session a corner:

::

  HANDOFF PASS manifest commit  commit '5dc2c4f6b027c30b4d26287247803e9b50e87353', run 'release_1.1'
  HANDOFF PASS sign-off run  .../build/signoff/ime_array, verdict PASS
  HANDOFF PASS sign-off database  6_final.odb has the SHA-256 that sign-off recorded (9bd1d95a87f1)
  HANDOFF PASS sign-off layout  ime_array.gds has the SHA-256 that sign-off recorded (927de0870f0d)
  HANDOFF PASS sign-off netlist  ime_array.v equals sign-off's final netlist
  HANDOFF CHECK slow: 48 passed, 0 failed
  HANDOFF CHECK typical: 20 passed, 0 failed
  HANDOFF CHECK fast: 20 passed, 0 failed

Its manifest (build/handoff/manifest.txt):

::

  design   ime_array
  run      release_1.1
  commit   5dc2c4f6b027c30b4d26287247803e9b50e87353

  file                                bytes  sha256
  ime_array.gds                   151140636  927de0870f0ded7377fba72291d3fdb8e2dc3ba214c0ad1326f2f342ab6667b8
  ime_array.lef                       41019  c8a9b34efa1e372a03f1f1b73d8868a19c10864f4d2c01d234ac97dd377c6c97
  ime_array.spef                  185736217  c6ea2ec4d75f463f9498e0bf300dc7ff6174586dc43a93dda350a0c767fde85b
  ime_array.v                      12969965  2a06ca53b748b6331a57574a4b5d2f8709903122cb6002a6e361d41b46ce7b1f
  ime_array_capture.sdc             1073049  7d39598bfc531e328f434eb0e5fa43d9475a304f5047971e031d94da0962f034
  ime_array_fast.lib                 169683  ebd5e342b5c89e33098889fc5f06e412b84aaf2cb9bc5d8000daf073f5bfe757
  ime_array_func.sdc                1064393  406b388531d8dd8228032f3644fa2fdc18c71ab2c1b087f1e12645f4473fba9e
  ime_array_physical.v             26224472  500d169c1992491e55dc5bac77437abf29c3b0bb129e3cd99940fa65462d56eb
  ime_array_scan_chains.txt          791998  612e5f4c0b04447d40b2f19d44cc6a840ce0d83f156b443ebbe56de43b85d888
  ime_array_shift.sdc                112401  d26c01849814b0f3edf75d451820f4c23aa849a56806466d23c6c86228907f06
  ime_array_slow.lib                 169983  f6c659c97dfadc2d8135933ca13b2d95b74c65c6dca20e003db695b10ecec54e
  ime_array_typical.lib              169791  a4c6969a3a71e06e8fafb4c8bc3f30945e6142d130617326ac698b31e5df9d6b

The views themselves are not committed; they rebuild from commit 5dc2c4f
with the commands of section 1. A rebuild's GDS and SPEF carry their own
time stamps (section 2), so their hashes are not expected to match the
manifest's; the other files' are.

8 Layout
========

``make pictures`` on this run's final database drew runs/full_08_units.png
and runs/full_08_clock.png again, equal byte for byte, so the README's
picture is release 1.1's.

.. figure:: full_08_units.png

   Release 1.1 final placement, cells coloured by unit, SRAMs in the row on
   the north edge, pins in red.

9 Open items and weaknesses
===========================

Nothing fails and nothing is pending. Listed:

- The margins of section 6 that are thinner than release 1.0's, each
  passing. The thinnest are hold at FF (+9.9 ps in capture, +10.0 ps in
  shift, at the repair target of 10 ps), the ``VSS`` static drop (2.351%
  against 2.4%) and setup (+13.7 ps). The chip's clock edges at the
  block's pins can eat the hold margins (doc/integration.rst, section 4.1).
- Not made yet, each needing a full run: the tree-stage changes that
  would bring the skew back (delay cells sized on their measured delay, a
  stronger level-2 driver where a branch carries more than about 50 fF,
  the SRAM clock feed chosen by load and distance), and the ninth
  ``VSS`` column of feed points.
- At the release bars, which count the design's own bench alone, mutant
  11 (``~test_se`` stuck at 1 in ``u_source.u_bank3.macro_enable``, the
  SRAM enable freed in shift) survives, as in release 1.0. The macro pin
  watch run, the project fault ``sram_enable_freed`` and the scan shift
  simulation's macro watch catch it. The other survivors are argued
  equivalent in doc/spec.rst, section 11, and those arguments were not
  proved by a tool.
- The lock check is not applicable in a clone outside the project's
  folder (section 3).
- The flow's own ``make lvs`` fails as installed and is not used; LVS is
  the sign-off command's check, which passed.
