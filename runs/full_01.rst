.. ===========================================================================
.. full_01.rst : first full pass, synthesis to GDS and the whole sign-off run
.. ===========================================================================

======================================
Run full_01: first full pass
======================================

1 Run
=====

The RTL of commit 0da915a went through every stage of the Makefile, from
the floorplan to GDS and the hand-off views (``make views``, eight threads),
with the flow scripts of commit d37cd0a (synthesis from the earlier run of
the same RTL and synthesis settings). The whole sign-off run and the
project's own checks then ran on the final views (``make signoff``).

2 Floorplan
===========

================================= ==========================================
Item                              Figure
================================= ==========================================
Synthesized cell area             12,512.5 um2 (1_synth, standard cells)
SRAM area                         4,915.7 um2 (eight macros)
Core outline at 48%               381.24 x 95.31 um, 36,336 um2, 353 rows
Die                               383.40 x 97.47 um
Utilization at the floorplan      47.96%
Utilization after global route    56% (design area 20,442 um2)
================================= ==========================================

The macros stand in one row on the north edge with their bottom at
54.00 um, one row lower than in route_01, so that every SRAM signal pin
lies on an M4 track (section 4).

3 Figures by stage
==================

Slack is in ps at SS in the functional mode, with the parasitics of the
stage (placement estimate up to 4_4, global route at 5_1). Hold is the
worst over the corners that the stage loads.

================== ========= ========= ============ =========================
Stage              Setup     Hold      Hold buffers Note
================== ========= ========= ============ =========================
3_place            +20.4     n/a       0            ideal clocks
4_1_cts            n/a       n/a       0            125 delay buffers
4_2_repair         +10.3     +2.9      9,850        SS and FF, func
4_3_shift_hold     n/a       +5.1      0            shift, FF alone
4_4_capture_hold   n/a       +5.0      4,410        capture, FF alone
5_1_grt            +5.0      +2.0      765          no overflow, 109,254 cells
================== ========= ========= ============ =========================

Global routing ended without overflow. Layer use from the final congestion
report:

======= ============ ============ =========
Layer   Resource     Demand       Usage
======= ============ ============ =========
M2      823,137      403,031      48.96%
M3      1,119,953    431,556      38.53%
M4      862,278      318,011      36.88%
M5      878,222      74,435       8.48%
M6      607,259      170,702      28.11%
M7      613,072      4,744        0.77%
======= ============ ============ =========

4 Detailed routing: the SRAM pin access fault
=============================================

The run of commit b10b81a, with the macros moved east so that their pin
edges cleared the router's worker edges by 0.75 um (the fix that route_01
proposed), stopped again in the first iteration of detailed routing with
DRT-0255, now in every worker along the pin edges of the two above-line
SRAMs and source banks 0 and 1, with pin edges 0.79 to 2.17 um inside the
worker:

::

  Failed to find a path between pin u_edge.u_above0.u_macro/rd_out[10] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net u_edge.u_above0.macro_data\[10\] in worker of routeBox ( 103740 55860 ) ( 107730 59850 ).

So the worker edge was not the cause. The same log warned for every signal
pin of all eight SRAMs:

::

  [WARNING DRT-0418] Term u_cost.u_rate0.u_macro/rd_out[0] has no pins on routing grid

Each SRAM signal pin is a 24 x 24 nm M4 square on the pin edge, the pins
a whole number of M4 pitches apart. With the macro bottom at 54.27 um, the pin
centres lay at 54.330 um and up, between the M4 tracks at 54.300 and
54.348 um (origin 0.012 um, pitch 0.048 um). An off-track pin can then
only be reached by a via from an M3 or M5 track that happens to cross its
24 nm width, which depends on the macro's x position: that is why
different macros failed after each move, and why the moves of route_01
seemed to help. ``flow/macros.tcl`` now lowers the macro row a row at a
time until the pin centres lie on M4 tracks (54.00 um) and stops the flow
if any signal pin shape is still off them.

In a copy of the b10b81a global-route database with the macros lowered by
0.27 um and routed globally again, the first detailed routing iteration
completed without DRT-0255 (six threads, 39 minutes, 33,609 violations,
with the supply connections of the moved macros left as they were). The
full_01 run itself gave no DRT-0418 warning.

5 Detailed routing
==================

Detailed routing (5_2_route, eight threads) converged to no violation in
its sixth iteration, after 1 h 44 min, with a peak of 35.3 GB:

================ ============
Iteration        Violations
================ ============
0                33,782
1                5,583
2                3,973
3                162
4                1
5                0
================ ============

It laid 810,761 um of wire (M2 193,669, M3 261,051, M4 212,180, M5
41,650, M6 99,446, M7 2,764 um) and 1,209,851 vias.

6 Timing after routing
======================

The ECO stage (5_3_eco) extracts the routed database from the platform's
rules. Its first run (flow d24ad31) left the parasitics to the session's
default, which reached one corner only, and read:

::

  [INFO FLW-0020] routed: setup 85.8 ps, hold -78.5 ps

It then stopped at the end of the incremental global route with GRT-0116
(global routing finished with congestion). With the extraction read into
the slow and fast corners by name and the incremental global route
allowed to end congested (flow 7fbdf2c), the same routed database read:

::

  [INFO FLW-0020] routed: setup -13.3 ps, hold -16.8 ps
  [INFO FLW-0040] clock gate enables: none below 0.0 ps of setup slack
  [INFO RSZ-0094] Found 19 endpoints with setup violations.
  [INFO RSZ-0046] Found 764 endpoints with hold violations.

So the first figures were an artefact of the missing corner. The repair
left +5.9 ps of setup (seven resized cells) and inserted 17 hold buffers
for +5.0 ps of hold, on the repair's own estimate for the touched nets; no
clock gate enable missed setup.

The incremental detailed route after that repair did not stay incremental.
The stage's own count of nets whose wires it destroyed read 0
(``FLW-0021``), since the incremental global route had already taken the
touched nets' wires, and the router then read all 832,319 guides again and
worked through the whole die from its first pass: at half of it the log
read ``Completing 50% with 1588508 violations`` at 42.8 GB, against 47 GB
on the machine, and the run was stopped. The ECO round is kept as scripted
(one round by default) and open. ``ECO_ROUNDS=0`` (flow c7545f6) takes the
routed database on unrepaired to fill, GDS, the views and sign-off, so that
the first pass can reach them with its -13.3 ps setup and -16.8 ps hold
misses. In that pass the fill stage first stopped with DPL-0050 (no fillers
found for SLVTN), since repair had placed SLVT cells and the list held LVT
fillers only; with both thresholds listed (flow 2a4b4f1) it placed 134,288
filler and decap cells. The final stage then wrote the database, netlist,
SPEF and SDC, the platform's merge wrote a 141 MB GDS (the SRAM cells empty,
as GDS_ALLOW_EMPTY lists them), and the views stage wrote the abstract LEF
and Liberty at SS and FF, one session a corner (``make views
ECO_ROUNDS=0``, flow 2a4b4f1). The final stage's own report reads
``worst slack max 85.79`` and ``worst slack min -78.54``: it extracts with
the parasitics in one corner only, the fault fixed in the ECO stage, so
those figures were not the block's; with the SPEF read into both corners
(flow 82ea41d) the same stage reads ``worst slack max -13.26`` and
``worst slack min -16.83``. ``runs/full_01.png`` is the final layout.

7 Whole sign-off run A: patches lost
====================================

``make signoff ECO_ROUNDS=0`` at flow 1adb1cc (the unrepaired routed
block's views of section 6) ran the whole sign-off command, every mode at
SS, TT and FF, in 42 minutes, beside the project's own checks. Verdict:

::

  SIGNOFF FAIL ime_array (not signed off): 19 passed; failed: structure,
  crossings, routing, ir, drc, lvs, slack, clocks, electrical

Three of those classes came from the flow, not the layout: the routing
check noted ``no wire has a patch: extract_parasitics drops them``, and
found 12,000 corner-spacing and end-of-line markers (M2 to M6) where the
detailed router had finished with none, the GDS lacked 14 wires of the
database, and the deck found 27,000 markers (24,890 of them V1 enclosure
by M2, 2,228 M3 corner spacing). The ECO stage had extracted in the
session that saved 5_3_eco, and the routed database 5_2_route holds
191,860 patch records that 5_3_eco no longer had (counted with the
database's wire decoder). Since flow 82ea41d the ECO stage extracts in a
session of its own (flow/extract.tcl) and the saved database keeps its
patches. Structure (three lockup latches) and crossings (the two reset
synchronisers and the test-mode reset bypass) failed for want of
configuration entries, added in 82ea41d. The project's scan and
floorplan checks failed on the final netlist because repair had buffered
the scan enable and a flop's functional loads (fixed in c875ce1, both
seen to fail on the bad database of scripts/fault_scan.tcl). Run B
(section 8) is the record.

8 Whole sign-off run B
======================

``make signoff ECO_ROUNDS=0`` at flow 82ea41d rebuilt 5_3_eco (unrepaired,
its patches kept), fill, the final views and GDS from the same routed
database, and ran the whole sign-off command (31 minutes, eight jobs) and
the project's checks. Verdict:

::

  SIGNOFF FAIL ime_array (not signed off): 24 passed; failed: ir, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Routing (no marker, no open or short), DRC (the deck's 258 rules), LVS
(the GDS's metal and vias traced to the cells' pins), structure,
crossings, placement, grid, macros, power (53.39 mW on the workload at
SS), equivalence, gate simulation, bench, coverage and mutants pass. The
tool's own lines for each class of violation:

::

  setup  fail setup/func/SS: -0.013255 ns (at least 0), u_nondir.above_select[4]$_DFF_P_/QN
         to u_nondir.triple_above[41]$_DFF_P_/D; 3 of 28866 endpoints miss, by 0.01616 ns in all
  hold   fail hold/func/FF: -0.015108 ns (at least 0), u_cost.select_result[26]$_SDFF_PN0_/QN
         to u_cost.wait_cand[6]$_DFF_P_/D; 277 of 28863 endpoints miss, by 1.342 ns in all
         fail hold/capture/SS: -0.060103 ns (at least 0), scan_in[11] to
         g_lane[1].u_lane.u_satd.s1_row[32]$_DFF_P_/SI; 87 of 28875 endpoints miss, by 1.133 ns in all
         fail hold/capture/FF: -0.038527 ns (at least 0), in_data[54] to
         u_input.pin_word_q[54]$_DFF_P_/D; 695 of 28875 endpoints miss, by 4.325 ns in all
  slew   fail slew/func/SS: 35 pins over; worst u_test_clocks.u_group_mux0.u_select/B2
         0.7511 ns (at most 0.32)
         fail slew/func/TT (clocks): 217.39 ps (at most 60),
         u_sequencer.g_context[0].candidates_q[21]$_DFF_P_/CLK; 293 of 14118 pins over
  cap    pass capacitance/func/SS: 0 pins over; worst _083863_/Y 41.93 fF (at most 46.08)
  skew   fail port_skew/func/SS/core_clk: 0.049609 ns (at most 0.04715),
         u_input.pin_valid_q$_DFF_P_/CLK at 0.6168, mean 0.5672; 1 of 185 port registers over
  DRC    PASS drc 3 of 3 items passed; PASS routing 6 of 6 items passed
  antenna N/A antenna: the kit has no antenna rules
  IR     pass drop/VDD: 2.0749 % (at most 2.4), 13.1 mV at u_cost.u_rate0.u_macro
         fail drop/VSS: 2.4608 % (at most 2.4), 15.5 mV at delaybuf_26_core_clk (290.736, 92.88)

Hold misses at every mode and corner: all nine corners of the three modes
fail, from -5.4 ps (func, SS) to -60.1 ps (capture, SS). Diagnosis:

- Setup and hold are those of the unrepaired routed block (section 6):
  the ECO round that was to repair them on extracted parasitics did not
  run. In the capture mode the input ports and scan inputs were repaired
  at 4_4 on placement parasitics (+5.0 ps at FF) and miss after routing.
- The 0.75 ns slew is on the static ``test_mode`` net: one BUFx2 port
  buffer drives twelve loads across the die, among them the four group
  clock mux selects. Repair did not buffer it; why has not been traced.
- The 217 ps clock slew at TT: the tree's leaf net under the sequencer's
  context gate 0 (leaf buffer at x = 174.9 um) drives a long-wire repair
  buffer (``wire12111``, BUFx16f at x = 149.6 um) that feeds eight
  registers near x = 44 um. The gate's registers are spread over 130 um
  and repair after the tree buffered the clock net as a signal net.
- The VSS drop of 2.46% is at a clock delay buffer at (290.7, 92.9) um,
  near the north edge just east of the SRAM row; its cause has not been
  analysed.

The project's own checks on the final database and netlist
(build/signoff/checks/summary.txt):

================ ======= =====================================================
Check            Result  Figure
================ ======= =====================================================
scan_shift       pass    16 chains, 42,459 bits flushed, 14,101 flops loaded
                         and unloaded, 0 errors; capture 5,403 clocked, 192
                         unknown; 2 test_se switches, 0 clock errors
scan_rules       pass    16 chains of 881 to 882 flops, 3 lockup latches
floorplan        pass    every rule
reset_xcheck     pass    no unknown after reset
shift_ir         pass    VDD 0.619%, VSS 0.724% (2.4% limit)
cells            FAIL    SLVT 6.08% (pass, at most 35%); utilization 56.26%
                         against 48%
clock_skew       FAIL    146.6 ps over 14,114 registers against 80 ps
                         (earliest 534.3 ps at source bank 1's SRAM clock,
                         latest 680.8 ps in lane 1's SATD)
================ ======= =====================================================

Figures of the run (runs/signoff.csv): 91,432 synthesized cells, 109,254
placed, cell area 15,402 um2, core 36,336 um2, 810,762 um of wire, power
53.39 mW, setup -13.3 ps, hold -60.1 ps.

9 Not checked
=============

The ECO round on the routed database has not completed, so no repaired
routed database exists: its incremental detailed route of section 6 ran
with the in-session extraction that dropped the router's patches, and has
not been run again since that fault was fixed. The scan shift simulation
runs without cell delays. The SRAMs have typical timing views only, so
paths through them are estimates (a note of the sign-off run).
