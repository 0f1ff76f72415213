.. ===========================================================================
.. full_08.rst : eighth full pass, the 377-row outline
.. ===========================================================================

=========================================
Run full_08: eighth full pass, 377 rows
=========================================

1 Run
=====

Release 1.0 filled 46.91% of a 382-row core, below the 48% that the
requirements set for die cost. The eighth pass builds the same frozen RTL
(0da915a) in a core of 377 rows, sized for 48.0% to 48.5% (specification,
section 8.1), with the macros and pins where release 1.0 had them. Two
trial runs came first and were stopped once they had shown a fault of the
power grid; the table gives the three.

========== ======================================== =====================================
Run        Grid                                     Reached
========== ======================================== =====================================
full_08a   bump array centred on the die (first     global routing, then stopped for
           column 4.66 um), M8 at release 1.0's     the static drop estimate
           offset
full_08b   first column 9.22 um, the die's limit    detailed routing, stopped for
           for release 1.0's phase; M8 as before    the static drop estimate
full_08    first column 9.22 um; M8 pairs with a    sign-off
           VSS strap along the core's top edge
========== ======================================== =====================================

The grid lies above every signal layer, and the three runs placed, built
the tree and routed globally to the same figures (area, slack and hold
buffers equal at every stage). Each ran from the same synthesized netlist
at eight threads, with the flow of the commit named in its section.

2 Outline
=========

Rows, core and die follow from release 1.0's final area: 19,959 um2 of
cells, taps and macros, 18 um2 more than at its global routing. In 377 rows
(41,445 um2 of core) that is 48.16%, and a row moves the figure by about
0.13 points. The table gives what the outline moved, read from the power
stage and the tree stage of release 1.0's clean build and of full_08.

========================== ============================== ============================== ==========================
Item                       Release 1.0                    full_08                        Change
========================== ============================== ============================== ==========================
Rows                       382                            377                            -5
Core                       412.56 x 103.14 um             407.16 x 101.79 um             east edge -5.40 um, north
                                                                                         edge -1.35 um
Die                        414.72 x 105.30 um, 43,670 um2 409.32 x 103.95 um, 42,549 um2 -1,121 um2
Macro row                  x 110.808 to 303.848,          the same                       none
                           y 60.48 to 102.48
Signal pins                234                            the same offsets along each    0 of 234 moved (north
                                                          edge                           pins on the lower edge)
Row segments               1,232                          1,202                          -30
Taps and end caps          2,396 + 2,464                  2,376 + 2,404                  -80
M1, M2 rails (VDD, VSS)    191, 192                       189, 189                       top rails at the new edge
M5 straps                  78, 77, last at x 411.97       77, 76, last at x 406.57       east end
M6 straps                  19, 20                         19, 19                         top VSS strap (y 104.19)
                                                                                         falls outside
M7 straps                  39, 39                         38, 38                         east end
M8 straps                  VDD 10 from y 6.68, VSS 11     VDD 10 from y 5.58, VSS 11     -1.10 um in y
                           from 3.08 (top 103.08)         from 1.98 (top 101.98)
M9 straps                  VSS 42 from x 3.08, VDD 41     VSS 41 from x 2.42, VDD 41     -0.66 um in x
                           from 6.68                      from 6.02
Bumps                      18, first column x 9.88,       18, first column x 9.22,       -0.66 um in x,
                           rows y 27.65 and 77.65         rows y 26.975 and 76.975       -0.675 um in y
Feed points VDD, VSS       153, 162                       153, 153                       -9 VSS (east column)
Placement density          0.60                           0.60                           setting kept
Test clock cells, muxes    (207.4, 30.8) um               (204.7, 30.8) um               -2.7 um, core centre
Clock gate clones          1,468                          1,438                          -30
Trunk repeaters            3 core_clk, 3 test_clk         3, 3                           none
========================== ============================== ============================== ==========================

The pin comparison reads every block terminal of release 1.0's pin stage
and full_08's: x on the north and south edges and y on the west edge are
equal to the database unit, and the north pins sit on the new north edge.
The strap positions are centres.

3 Power grid at global routing
==============================

The static drop was estimated on each run's global-route database with
scripts/ir_estimate.tcl (``make ir-estimate``): every input and register
output toggling 0.05 times a ``core_clk`` cycle, each SRAM at 4 mW, the
bump pads over the M9 straps as sources, global-route parasitics. The
estimate is not sign-off's figure; on release 1.0's own global-route
database it read 2.542% for ``VDD`` and 2.111% for ``VSS``, where sign-off
read 2.213% and 2.257% at the workload. It serves to compare grids on equal
terms.

=================================== ========= ========= =========== ===========
Grid on the same placement          Feed VDD  Feed VSS  VDD drop    VSS drop
=================================== ========= ========= =========== ===========
Release 1.0 (its own placement)     153       162       2.542%      2.111%
full_08a, array centred             144       153       2.642%      2.283%
full_08b, release 1.0's phase       153       153       2.610%      2.311%
full_08b placement, centred array   144       153       2.597%      2.130%
and top M8 VSS strap
full_08b placement, full_08's grid  153       153       2.562%      2.159%
=================================== ========= ========= =========== ===========

The last two rows rebuilt the grid on full_08b's global-route database in
a session of their own, with the flow's power script and the M8 offset
changed, and were used only to judge the cause. The worst ``VSS`` point of
full_08a and full_08b was the source macro ``u_source.u_bank3.u_macro``
(258.8, 81.3 um), and among the standard cells the north edge by the SRAM
clock buffers (240.9, 102.1 um), where release 1.0's sign-off had its worst
``VSS`` drop. That edge had lost its M8 ``VSS`` strap: at release 1.0's
offset the straps run at 3.08 um and every 10 um, and the one at 103.08 um
no longer fits below a core edge at 102.87 um, so the top 9 um of the SRAM
row reached M8 only through the M7 straps. The bump phase moved the drop by
about 1% either way. full_08 places the M8 pairs from the core's top edge
(offset 0.90 um), which puts a ``VSS`` strap at 101.98 um, and keeps
release 1.0's phase for the array, which gives 153 feed points on each net.
On the estimate that leaves ``VSS`` 2% and ``VDD`` 1% above release 1.0's.

4 Global routing
================

full_08 ran with the flow of commit 96a078e. Up to the tree stages it gave
the same figures as full_08a and full_08b; at global routing the moved M8
straps, whose vias block some M7 resource, changed the routes slightly. The
table gives the stage figures against full_07, which release 1.0 built
again equal. Slack is in ps at SS in the functional mode with the
parasitics of the stage, hold the worst over the corners that the stage
loads.

================== =================== =================== ============== ==============
Stage              full_07 setup, hold full_08 setup, hold Hold buffers   Design area
                                                           (07, 08)       (07, 08), um2
================== =================== =================== ============== ==============
4_1_cts            n/a                 n/a                 0, 0           19,471, 19,473
4_2_repair         +30.3, +18.4        +30.4, +18.8        3,060, 3,075   19,761, 19,763
4_3_shift_hold     n/a, +10.0          n/a, +10.0          1,557, 1,648   19,874, 19,883
4_4_capture_hold   n/a, +19.8          n/a, +19.4          703, 721       19,926, 19,936
5_1_grt            +8.2, +17.4         +30.0, +17.1        192, 503       19,941, 19,973
================== =================== =================== ============== ==============

Global routing ended without overflow (24.10% of the resources used, M2 at
42.1%, M7 at 0.4%). Before its repair it read -2.1 ps of setup and -10.3 ps
of hold (TNS -35.7 ps), the worst at ``u_source.u_bank3.u_macro/addr_in[2]``,
an SRAM input, where full_07 read +5.4 ps; the repair inserted 503 hold
buffers for its 20 ps margin (192 in full_07, 383 in full_08b) and left
+30.0 ps and +17.1 ps, moving a cell at most 24.9 um. The tree balance
ended at 390.0 to 432.6 ps on the tree stage's estimate (1,880 delay
cells), against 384.7 to 422.0 ps (1,724) in full_07. The design area at
global routing, 19,973 um2, plus full_07's growth to its final database
(18 um2) gives 48.23% of the core.

The static drop estimate on this database read ``VDD`` 2.562% and ``VSS``
2.159%, the figures of the grid rebuilt on full_08b (section 3).

The global-route database was then read by scripts/read_timing.tcl
(``make reads``), one mode and corner a session, with the global routes as
parasitics. The same reads were made on release 1.0's global-route database.

======================= ========================= =========================
Read (ps)               Release 1.0               full_08
======================= ========================= =========================
func, SS: setup, hold   +7.2, +45.7               +30.0, +37.9
func, FF: hold          +13.5                     +11.7
shift, SS: hold         +20.2                     +6.9
shift, FF: hold         -8.3                      -12.3
capture, SS: hold       +35.3                     +29.0
capture, FF: hold       +11.9                     +9.6
Clock gate SE slew, SS  281.1 (320 limit)         285.1
Worst data slew, SS     281.1 at an SE pin        285.1 at an SE pin
Worst capacitance, SS   16.70 fF (23.04 limit)    16.77 fF
Register clock pins, TT worst 52.0, 7 over 45,    worst 42.9, 0 over 45,
                        0 over 60                 0 over 60
======================= ========================= =========================

No pin is over its slew or capacitance limit in any of the fourteen
sessions. The shift hold at FF is left for the ECO stage's test mode
sessions on the routed block, as in full_07: the tree stage repairs it on
the placement estimate, and the global routes move it by some ps. The SE
slew at SS, the figure closest to its limit at sign-off (0.3148 ns in
full_07), reads 4.0 ps more here than on release 1.0's database at the same
stage. Detailed routing was started with no overflow and setup and hold
met in the functional mode.

5 Routed block
==============

Detailed routing ran at eight threads from 5_1_grt in 58 minutes with a
peak of 35.2 GB; its violations fell 30,911, 4,519, 3,402, 92, 10, 7, 7
and 0. The ECO stage's first session extracted the routed database
(flow/extract.tcl), and the same parasitics were read by
scripts/read_timing.tcl and scripts/clock_skew.tcl, one mode and corner a
session, before any ECO edit:

======================================= ========================== ==========================
Figure (routed, extracted)              full_07                    full_08
======================================= ========================== ==========================
func, SS setup and hold (both corners)  +15.9, +6.4                +13.8, +4.8
shift hold at FF                        -3.9                       -7.5
capture hold at FF                      -3.3                       -5.0
shift hold at SS                        n/a                        -4.1
Clock gate SE slew at SS                n/a                        295.3 ps
                                                                   (``u_filter_intra.u_source_gate.u_icg_clone_10``)
Pins over the slew limit at SS          n/a                        3, up to 330.1 ps at
                                                                   ``g_lane[0].u_lane.next_window_q[122]/SI``
Register clock pins over 60 ps at TT    0 of 14,126                0 of 14,126 (worst 48.9 ps)
Skew, ``scripts/clock_skew.tcl``        59.1 ps                    80.7 ps, over the 80 ps limit
Insertion delay at SS                   359.3 to 418.4 ps          357.1 to 437.9 ps, latest
                                                                   ``u_source.u_bank3.u_macro``
======================================= ========================== ==========================

Two classes fail here, and the ECO stage as it stood would have left
both: the skew and three slew pins.

The skew comes from the six SRAM clocks of group 1, at 406.9 to 437.9 ps
against 387.5 to 418.9 ps in release 1.0, while every flop group ends
within 2 ps of release 1.0 but group 3 (426.5 against 405.8 ps). The tree
stage hangs each SRAM's clock buffer on the tree level above the leaves
nearest to it, and all six landed on one BUFx12 net
(``clknet_3_3__leaf_u_core_reset_sync.clk``) that also fed 12 leaf
buffers (9 in release 1.0, on ``clknet_3_3_0_...``), with the farthest
SRAM buffer 171 um from the driver. The driver's output switches at 296.9
ps and the bank 3 buffer's input at 378.6 ps with 246.9 ps of slew: the
wire and its load, not the buffers, make the SRAM clock late. In an
analysis session on the same parasitics, a BUFx16f in place of that driver
brought the bank 3 clock to 430.2 ps (a BUFx24 to 431.3 ps), which leaves
the latest flop at 426.5 ps as the next bound, and the skew about 73 ps.

The three slew pins are two nets at SS: a scan input driven across a lane
and a lane register's output with a long load. The stage had no slew
repair, because full_07 had none to do.

The ECO stage now upsizes the driver that feeds an SRAM clock buffer to
BUFx16f wherever an SRAM clock pin is later than every flop's, and runs
``repair_design`` with no margin before its timing repair; the upsized
driver and the repaired nets are placed and routed again with the stage's
other edits. The proper cure, an SRAM clock feed chosen by load and
distance at the tree stage, changes the tree and is left for a later pass.

6 ECO stage
===========

The ECO stage ran with the flow of commit c7193a7, from the routed database
of section 5. Its test mode sessions and its functional round read:

::

  [INFO FLW-0020] routed: setup 13.8 ps, hold 4.8 ps
  [INFO FLW-0060] shift at fast: hold -7.5 ps, 259 buffers, then 10.0 ps
  [INFO FLW-0060] shift at slow: hold 14.2 ps, 0 buffers, then 14.2 ps
  [INFO FLW-0060] capture at fast: hold -5.0 ps, 135 buffers, then 10.0 ps
  [INFO FLW-0066] replayed 5_3_eco_test_edits.txt: 394 cells, 394 nets, 1962 pins, 0 resized, 0 removed
  [INFO FLW-0046] u_source.u_bank3.u_macro clock at 437.9 ps, latest flop at 426.5 ps
  [INFO FLW-0047] clkbuf_3_3__f_u_core_reset_sync.clk upsized to BUFx16f_ASAP7_75t_SL
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO FLW-0025] before detailed routing: 101651 nets keep their wires, 779 to route
  [ERROR DRT-1231] Pin u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0048] no access point on u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE: 5 nets of its cell stripped, routing again
  [INFO FLW-0022] after ECO: setup 13.7 ps, hold 7.7 ps

The first detailed route of the 779 touched nets stopped 80% into its
first pass with DRT-1231 on the SE pin of a scan flop whose nets the stage
had not touched. The same pin had stopped the stage's previous run, with
the same edits and no retry, at the same point. The stage's run before
that, without the SRAM clock and slew edits, was stopped by hand in its
detailed route when the skew of section 5 was found, so it is not known
whether the pin fails without them. The retry stripped the flop's five
nets and routed again, but on the database that the stopped route had
left: its first pass ended with 1,300 violations, and from the fifth pass
on it stayed at 585 (305 shorts, 164 end-of-line keep-outs, 61 metal
spacings, 23 end-of-line spacings, 23 cut spacings, 9 cut shorts), many of
them against the supply rails and the clock nets around the touched cells.
So the stage saved a database that the router had not finished, and
full_08 cannot pass routing and DRC.

The retry is the wrong cure: a stopped detailed route leaves its partial
wires behind. The next pass must either route again from the state before
the first attempt (strip every touched net, not only the flop's, before the
second route), or keep the new cells off the sites that take the flop's
pin access. The cells placed next to ``u_edge.g_slot[1].left_q[13]`` (58.6,
79.1 um) are to be read first.

The first way was tried at commit 798f4ab: on DRT-1231 the stage stripped
every touched net and the nets of the pin's cell and routed again in the
same session. The route stopped at the same pin, at the same point, and
the strip found wires on the cell's five nets only; the second route then
began with the same 585 violations, so the detailed router keeps the
stopped route's state in the session and not in the database. That run was
stopped in its second route. The retry is taken out of the stage again, so
that DRT-1231 stops the stage; a second route, if any, must run in a session
of its own on a saved database, or the new cells must be kept off the
flop's pin access.

The database that the first retry left holds its cells where a clean
route would, and scripts/check_cells.tcl read on it:

::

  CELLS PASS SLVT 8.04% of cells (8200 of 102042), limit 35%
  CELLS PASS utilization 48.26% within 48.0% to 48.5%, (15086.6 um2 cells + 4915.7 um2 macros) / 41444.8 um2 core

The second way, at commit 305d864: the stage saves the repaired database
unrouted (5_3_eco_unrouted.odb) and runs each detailed route in a session
of its own (flow/eco_route.tcl) on that file. On DRT-1231 the next attempt
routes the nets of the named pin's cell too; a third attempt would route
every signal net in the guides, and a fourth is not made. Its run on the
same routed database (build of full_08, 8 threads) read:

::

  [INFO FLW-0074] route attempt 1: 779 nets to route
  [ERROR DRT-1231] Pin u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0048] no access point on u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE: its cell's nets u_edge.g_slot\[1\].left_clk_clone_2, _008968_, _015750_, net10944, _008992_ are routed too
  [INFO FLW-0074] route attempt 2: 784 nets to route
  [INFO DRT-0199]   Number of violations = 715.
  [INFO DRT-0199]   Number of violations = 89.
  [INFO DRT-0199]   Number of violations = 87.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0079] routed in attempt 2; no access point on u_edge.g_slot\[1\].left_q\[13\]$_DFF_P_/SE before
  [INFO FLW-0026] wire length: 797303.0 um before, 797628.7 um after (+325.7 um)
  [INFO FLW-0022] after ECO: setup 13.7 ps, hold 11.8 ps

The first attempt stopped where the earlier runs had (about 11 minutes in).
The second routed the flop's five nets again, one of them the clock leaf
net ``u_edge.g_slot[1].left_clk_clone_2``, and ended clean in 28 minutes
(peak 37.8 GB). The whole stage took 65 minutes, against release 1.0's 49.

7 First sign-off run and the second test-mode pass
==================================================

The ECO stage of section 6 (commit 305d864) was followed by fill, final,
the views and the whole sign-off run with ``SIGNOFF_RECORD=1`` in the same
build. The project's own checks all passed (utilization 48.26%, SLVT
8.04%, skew 69.3 ps over the four groups, floorplan, scan rules, feed
points, shift IR, scan shift, four-state reset). The sign-off command
failed one item:

::

  FAIL  slack        53 of 54 items passed, 1161 s
        fail hold/shift/FF: -0.002687 ns (at least 0), u_edge.decode[101]$_DFF_P_/QN to u_edge.request_slot$_DFF_P_/SI; 2 of 30289 endpoints miss, by 0.004958 ns in all
  SIGNOFF FAIL ime_array (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The two endpoints are ``u_edge.request_slot`` (-2.7 ps) and
``u_edge.g_slot[0].left_q[203]`` (-2.3 ps), both scan inputs. The flow's
own reading of shift at FF (scripts/read_timing.tcl's setup, the final
SPEF) gave -2.7 and -8.6 ps there, against +8.6 and +9.8 ps on the routed
database before the ECO stage. Their paths, before and after:

- ``request_slot``: the capture clock runs through
  ``clkbuf_3_3__f_u_core_reset_sync.clk``, the driver that the ECO stage
  upsized for the SRAM clocks (section 6), and ``clkbuf_leaf_49``. The
  upsized driver's net was routed again, and the leaf buffer's delay,
  wire included, rose from 53.7 to 64.9 ps; the clock pin arrived 6.8 ps
  later, and with the sharper data slew the library hold time rose by
  4.0 ps. The hold buffer that the shift session had added on the path
  (``hold18663``) left the arrival where it was (-0.5 ps): it split a net
  whose slew was 69.7 ps.
- ``left_q[203]``: the shift session's buffer ``hold18753`` behind the
  ``scan_in[6]`` port made the arrival 14.9 ps earlier, since the port's
  driving cell no longer drove the long net; the capture clock runs through
  ``clkbuf_leaf_48`` on the same rerouted net.

So two things reach the routed ECO database that the stage's test
sessions never timed: the functional round's edits and their new routes,
which come after the test sessions, and the true delay of a hold buffer
that splits a routed net (a session sees the split net with the whole
net's parasitics and the new net with none).

The flow now has a stage after the ECO stage, ``5_3_test_eco``
(flow/test_eco.tcl, commit d3046f3). It extracts the routed ECO database
in a session of its own, runs the four test-mode sessions (shift and
capture at FF and at SS) against it with the same 10 ps margin, and places
and routes the buffers they add as the ECO stage does: new and touched nets
are routed in sessions of their own, every other net keeps its wires, and
DRT-1231 is met in the same way. Fill now starts from that stage.

The stage's run on the same build (commit d3046f3; the ECO database of
section 6 kept, its stamp refreshed by hand after test_hold.tcl and
eco_route.tcl gained the stage parameter, whose default leaves the ECO
stage's scripts as they ran) read:

::

  [INFO FLW-0060] shift at fast: hold -8.6 ps, 38 buffers, then 10.0 ps
  [INFO FLW-0060] shift at slow: hold 20.5 ps, 0 buffers, then 20.5 ps
  [INFO FLW-0060] capture at fast: hold 8.7 ps, 9 buffers, then 10.0 ps
  [INFO FLW-0060] capture at slow: hold 22.9 ps, 0 buffers, then 22.9 ps
  [INFO FLW-0091] test mode hold on the ECO database: 47 cells to add
  [INFO FLW-0093] 94 nets touched, 47 of them still wired and stripped here
  [INFO FLW-0094] route attempt 1: 94 nets to route
  [INFO DRT-0199]   Number of violations = 117.
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0100] routed in attempt 1

The stage took 45 minutes: 17 for the extraction and the four sessions,
28 for the detailed route, whose first two passes visit the whole die (10
and 12 minutes). On its extracted database scripts/read_timing.tcl's setup
read shift hold at FF +10.0 ps and capture hold at FF +9.9 ps.

8 Sign-off
==========

Fill, final, the views and the whole sign-off run with
``SIGNOFF_RECORD=1`` followed in the same build (``make -j3 signoff
SIGNOFF_RECORD=1``, the three view sessions side by side). The command's
summary:

::

  PASS  slack        54 of 54 items passed, 1158 s
  PASS  electrical   19 of 19 items passed, 1156 s
  PASS  ir           2 of 2 items passed, 935 s
  SIGNOFF PASS ime_array: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(``record`` is not applicable in a run that writes the record.) It wrote
runs/signoff.csv, committed with this record. The project's own checks
beside it (build/signoff/checks/summary.txt) all passed:

::

  CELLS PASS SLVT 8.03% of cells (8200 of 102089), limit 35%
  CELLS PASS utilization 48.27% within 48.0% to 48.5%, (15090.0 um2 cells + 4915.7 um2 macros) / 41444.8 um2 core
  CLOCK SKEW PASS skew 69.3 ps, limit 80 ps, parasitics SPEF 6_final.spef
  earliest late    357.2 ps at u_nondir.u_satd.s2_last$_DFF_P_/CLK
  latest late      426.5 ps at u_filter_intra.bank_window[280]$_DFF_P_/CLK
  FLOORPLAN CHECK PASSED
  power sources match
  VDD           2.67 mV  0.424%  (0.530% at 1.25 times), worst cell hold13501 at 108.5 96.4 um
  VSS           2.56 mV  0.406%  (0.508% at 1.25 times), worst cell test_clk_trunk_2 at 102.0 40.5 um
  SHIFT IR PASS
  flush:   42236 bits compared, 0 errors
  load:    14101 flops compared, 0 errors
  capture: 4040 clocked, 10061 held by their gate, 416 unknown, 0 errors
  SCAN SHIFT PASS

Margins against release 1.0 (scripts/margin_table.py on the two runs'
sign-off folders and checks; the lockup-latch rows are the worst hold of a
shift path that starts or ends at a lockup latch, the slew and capacitance
rows the worst over every mode and corner; the script stops with an
error on any figure that it cannot read, as it did on a copy of the report
with its ``ir`` check removed: ``margin_table: no item ir/drop/VDD in
report.json``):

===================== ================================================================================= ===================================================================================
Margin                Release 1.0                                                                       full_08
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

Thinner than release 1.0's, with their causes read from the reports:

- Setup in ``func`` at SS, +13.7 ps against +15.6: the same path family,
  ``u_nondir.dc_rows`` to ``u_nondir.vertical`` (now ``dc_rows[15]`` to
  ``vertical[108]``), twenty logic levels, of which one stage
  (``place5837``, a BUFx6f driving 32.3 fF to seven loads, then
  ``place5836`` at 91.3 ps) carries the wire of a spread net in the
  narrower core. A tighter setup margin at global routing is the place to
  win it back; it passes, and no run was spent on it.
- Hold in ``func``, +38.5 ps at SS and +13.6 ps at FF against +40.9 and
  +14.7: both far above the repair margins, the same input-bus and
  sequencer paths.
- Static drop, ``VDD`` 2.248% and ``VSS`` 2.351% against 2.213% and
  2.257%, at the same cells as release 1.0's (``u_cost.u_rate1.u_macro``
  and ``u_source.u_bank2.u_macro_clock_buffer`` at the core's top edge).
  The grid has 153 ``VSS`` feed points against release 1.0's 162
  (section 3), and the die is 1.35 um lower; the ``VSS`` margin is 0.049
  points. The nine are those of the east column: its bumps sit at x =
  409.22 um, 0.1 um inside the die's east edge, and only one strap of each
  net lies under their pads (``VDD`` at 406.0 and ``VSS`` at 402.4 um in
  signoff/ime_array.power.toml), where release 1.0's ``VSS`` bump there
  covered two. Restoring the ninth ``VSS`` column of feed points needs a new
  phase of the bump array or its M9 straps, a change of the power stage
  and a full run.
- Shift IR ``VSS`` 0.406% against 0.376%: the same cause, at the test
  clock trunk (102.0, 40.5 um).
- Power 57.90 mW against 57.71 (+0.3%): clock power 11.44 mW against
  11.30, from the upsized SRAM clock driver and the 441 test-mode hold
  buffers of the two ECO passes (248 in release 1.0).
- Skew over the four groups, 69.3 ps against 59.1: the ECO stage's
  upsizing of the SRAM clock feed took it from 80.7 ps (section 5), and
  the final figure is set by group 3's latest flops, 20.7 ps later than
  release 1.0's (section 10).
- The scan shift simulation counts 416 flops that capture an unknown
  value, against 288 in release 1.0; they are unloaded as unknown and not
  compared. Section 10 traces the difference to the random load pattern.

9 State and next steps
======================

full_08 is signed off at 377 rows with the flow of commit d3046f3:
utilization 48.27%, die 42,549 um2, SIGNOFF PASS and every own check
passing, with the pins and macros where release 1.0 had them.

============================== ================================ ==========================================
Item                           Release 1.0                      full_08
============================== ================================ ==========================================
Rows, die                      382, 43,670 um2                  377, 42,549 um2
Utilization (check_cells.tcl)  46.91% (final)                   48.27% (final)
Pins and macros                reference                        0 of 234 pins, 0 of 8 macros moved
Bumps, feed points VDD and VSS 18, 153 and 162                  18, 153 and 153
Routed, before ECO: skew       59.1 ps (final)                  80.7 ps; 69.3 ps final
Test-mode hold buffers (ECO)   248                              394 and 47 (second pass)
Sign-off                       SIGNOFF PASS, 30 passed          SIGNOFF PASS, 29 passed (record run)
============================== ================================ ==========================================

Next: the release 1.1 run from a fresh clone of the commit that adds this
record (``make signoff SIGNOFF_RELEASE=1``, then ``make handoff
RUN=release_1.1``), expected to take about 4 h 25 min at eight threads
(release 1.0's 3 h 24 min, 16 minutes more in the ECO stage for its second
route attempt, and 45 for the second test-mode pass). Later, and each needing a full run: the SRAM clock
feed chosen at the tree stage, and the ninth ``VSS`` column of feed
points.

10 Traces on the signed-off block
=================================

Two differences against release 1.0 were traced on full_08's final
database and netlist after its sign-off. Neither changes a figure of the
sign-off run.

The skew of 69.3 ps runs from ``u_nondir.u_satd.s2_last`` at 357.2 ps to
``u_filter_intra.bank_window[280]`` at 426.5 ps. Group 0's earliest flop
is within 2.6 ps of release 1.0's, and the growth is all at group 3's late
end (426.5 ps against 405.8). The clock path to the latest flop, from a
clock-expanded ``report_checks`` at SS on 6_final.spef (fanout, load fF,
slew, delay, arrival in ps):

::

    17   67.12   73.11   35.92  268.27 ^ clkbuf_2_0__f_u_filter_intra.clk/Y (BUFx12_ASAP7_75t_SL)
                151.02   46.51  314.78 ^ clkbuf_leaf_4_u_filter_intra.clk/A (BUFx8_ASAP7_75t_SL)
    11   24.98   46.87   53.75  368.53 ^ clkbuf_leaf_4_u_filter_intra.clk/Y (BUFx8_ASAP7_75t_SL)
     1    2.22   19.48   32.71  403.70 ^ clock_balance_518/Y (BUFx2_ASAP7_75t_L)
     5    3.69   23.06   22.00  425.91 ^ u_filter_intra.g_bank[1].u_bank_gate.u_icg_clone_20/GCLK (ICGx2_ASAP7_75t_SL)

Two tree-stage effects add up to the 20.7 ps:

- The clock gate clustering split ``g_bank[1]``'s flops differently in the
  narrower core, and five of them landed on one ICGx2 clone. At the tree
  stage that clone read about 385 ps, below the balance target less its
  15 ps band, so flow/clock_balance.tcl put one BUFx2 delay cell before
  it. The balance step sizes its cells on 18 ps, and the cell costs 32.7
  ps routed, which overshoots by about 9.5 ps. Release 1.0 had a delay
  cell of the same kind, on an early leaf.
- The level-2 branch ``clkbuf_2_0__f_u_filter_intra.clk`` is one BUFx12
  driving 17 leaf buffers on 67 fF, as in release 1.0, but routed with more
  M4 and no M6. Its far leaf input arrives 6.8 ps later, with 151 ps of
  slew, and all 1,364 flops below it are 8 to 11 ps later than release
  1.0's.

Estimates on the same parasitics (runs/full_08_clock_whatif.tcl, an
analysis session that resizes and reconnects tree cells and never writes
the database, 47 s at two threads) show what each change would give. The
script ran with the flow's stage settings (``make -s print-env``) and
``ODB``, ``SPEF`` and ``OUT`` pointing at full_08's 6_final files:

========================================= ================== ==========
Change                                    Group 3 latest, ps Skew, ps
========================================= ================== ==========
none                                      426.5              69.3
level-2 driver to BUFx16f                 417.9              67.0
delay cell removed                        417.0              67.0
delay cell removed, driver to BUFx16f     408.5              67.0
========================================= ================== ==========

With group 3 repaired, the SRAM clock of ``u_source.u_bank3`` (424.2 ps)
bounds the skew, so the cure needs both tree-stage changes: a level-2
driver upsized where its branch carries more than about 50 fF, delay cells
sized on their measured 32 ps, and the SRAM clock feed chosen by load and
distance (section 5). Each changes the tree and needs a full run.

The scan shift simulation's unknown captures were listed by
scripts/scan_unknowns.sh, which runs the same testbench with a probe
module beside it and fails unless its own count equals the testbench's
(seen to fail on a chains file with 32 flops moved into a chain that has
no scan port: ``SCAN UNKNOWNS FAIL: 416 flops listed, the testbench
counted 448 unknown``). On both netlists every unknown is an SRAM read
data register that is clocked while its macro's output is unknown,
because the macros are held idle through shift and were never written. No
register has an unknown clock. The registers by netlist:

================================ ======== ===========
Register                         full_08  Release 1.0
================================ ======== ===========
``u_cost.u_rate1.read_data``     32       32
``u_edge.u_above0.read_data``    64       64
``u_edge.u_above1.read_data``    64       64
``u_source.u_bank0.read_data``   64       64
``u_source.u_bank1.read_data``   64       0
``u_source.u_bank2.read_data``   64       64
``u_source.u_bank3.read_data``   64       0
Total                            416      288
================================ ======== ===========

Each group of read data registers is clocked or held as a whole by its
read gate, whose enable is the scan-loaded ``read_pending_q``. The chains
are ordered by clock gate and placement, so the flops of banks 1 and 3
moved in their chain (chain 4, position 555 against 532 and 321 against
322), and the same random seed loaded them with the other value. With
``+seed=2`` the counts turn round: 32 on full_08 and 128 on release 1.0,
the latter exactly banks 1 and 3. The difference is the pattern's, not
the hardware's.

