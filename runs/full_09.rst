.. ===========================================================================
.. full_09.rst : ninth full pass, spares and base-layer cures
.. ===========================================================================

=================================================
Run full_09: spare cells, tree and grid for 1.2
=================================================

1 Run
=====

full_09 is the first pass of release 1.2's flow: the frozen RTL (0da915a)
in release 1.1's outline, pins, macros and bumps, with three changes to
the base layers. Spare cell islands are made in the stitch stage
(specification, section 8.5), the tree stage builds the clock trees within
their budget (section 8.4), and the grid gains M5 to M7 straps where
release 1.1's drop was worst (section 9). It ran at eight threads in the
working tree, with the flow scripts of commit ba85b14. The synthesized
netlist is full_08's (same RTL and settings); every later stage ran again,
because the stage library that all stages read changed with the spare
check.

The table gives the stages run so far.

==================== ======= ==============================================
Stage                Ended   Note
==================== ======= ==============================================
2_1 to 3_place       00:20   floorplan to detailed placement, spares made
                             and checked
4_1 to 4_4           01:10   tree, repair, shift and capture hold
5_1_grt              01:22   no overflow
5_2_route            03:05   61 min of routing, peak 37.8 GB; violations
                             31,008, 4,725, 3,453, 81, ..., 5, 5 and 0
5_3_eco              running started 03:05; third route attempt
                             (every signal net) from 04:05
==================== ======= ==============================================

2 Spare cells
=============

The stitch stage made 24 islands of 18 LVT cells (432 cells, 52.5 um2),
each with its tie cells, and stitched the 48 spare flops into their
groups' chains: 16 chains of 884 or 885 flops (881 or 882 in full_08),
three lockup latches as before. Every stage from 3_2_stitch to 5_1_grt
checked the spares against the manifest before saving and printed
``SPARES CHECK PASS: 24 islands, 432 cells (48 flops) as listed``. The
check was also shown failing on a resized and on a moved spare
(tests/faults/spares.sh, on a development database).

3 Tree stage and repair
=======================

The tree stage hung the SRAM clocks by channel, on copies of leaf-level
drivers 33 to 87 um from the channel mouths, with 22.9 to 35.9 fF on the
nets they hang on, and balanced the groups with 1,624 delay cells, which
converged in six rounds (386.6 to 422.8 ps on the stage's estimate, target
404.2 ps). The table gives the repair stages against full_08. Slack is in
ps at SS in the functional mode on the stage's parasitics, and hold the
worst over the corners that the stage loads.

================== =================== =================== ============== ==============
Stage              full_08 setup, hold full_09 setup, hold Hold buffers   Design area
                                                           (08, 09)       (08, 09), um2
================== =================== =================== ============== ==============
4_2_repair         +30.4, +18.8        +31.4, +18.9        3,075, 2,562   19,763, 19,786
4_3_shift_hold     n/a, +10.0          n/a, +10.0          1,648, 1,276   19,883, 19,879
4_4_capture_hold   n/a, +19.4          n/a, +19.9          721, 641       19,936, 19,926
5_1_grt            +30.0, +17.1        +30.1, +20.0        503, 130       19,973, 19,936
================== =================== =================== ============== ==============

The repair stages add 4,609 hold buffers against full_08's 5,947. The
utilization at global routing is 48.10% with the spares
(scripts/check_cells.tcl), and SLVT is 8.70% of the cells.

4 Global routing
================

Global routing ended without overflow, 25.54% of the resources used (M2
41.90%, M7 0.77%), and 986,778 um of wire. Before its repair it read
-7.45 ps of setup and +4.95 ps of hold, and the repair left +30.10 ps and
+20.00 ps with 130 hold buffers. The congestion map
(runs/full_09_congestion.png, ``make congestion-map``) shows no gcell over
100% on any layer. The densest area is below the middle of the macro row,
x = 180 to 240 um, as in full_08 (runs/full_08_congestion.png). M7 has 53 gcells over 90%
against none in full_08.

The reads of ``make reads`` on the global routes, one mode and corner a
session, against full_08's:

======================= ========================= =========================
Read (ps)               full_08                   full_09
======================= ========================= =========================
func, SS: setup, hold   +30.0, +37.9              +30.1, +40.5
func, FF: hold          +11.7                     +20.0
shift, SS: hold         +6.9                      +14.8
shift, FF: hold         -12.3                     +1.3
capture, SS: hold       +29.0                     +38.3
capture, FF: hold       +9.6                      +17.5
Clock gate SE slew, SS  285.1 (320 limit)         294.8
Register clock pins, TT worst 42.9, 0 over 45,    worst 84.5, 10 over 45,
                        0 over 60                 10 over 60
======================= ========================= =========================

The skew of ``core_clk`` over all four groups on the global routes
(parasitics written by an analysis session from the routes, then
scripts/clock_skew.tcl) is 39.3 ps, with registers from 405.5 to 444.8 ps
late at SS; full_08's global routes read the same way gave 85.1 ps. The
latest register is the spare flop ``spare_20_flop_0``. The static drop
estimate (``make ir-estimate``) reads ``VSS`` 1.524% at
``u_source.u_bank3.u_macro`` and ``VDD`` 1.457% at
``u_source.u_bank1.u_macro``, against full_08's 2.159% and 2.562%; in the
standard cells the worst are 1.177% ``VSS`` at the balance cell beside
bank 2's clock buffer (240.9, 102.1 um), release 1.1's worst point, and
1.220% ``VDD``.

5 Clock slew at TT
==================

The clock-pin slew at TT is the one read that is worse than full_08's, and
it is over the 60 ps that sign-off holds at TT. All ten pins over 60 ps
are on one net, ``clock_balance_net_6``. The tree builder put the two
spare flops of island 18, in the SRAM channel at x = 135 um, on a leaf with
eight ``u_sequencer`` flops 40 um to the west, and the balance stage then
put a ``BUFx4`` delay cell after that leaf's buffer, so that the delay
cell drives the whole leaf. The spare flops read 84.5 ps and the sequencer
flops 60.4 to 61.2 ps.

Detailed routing was started from this database, since the slew does not
move the routing, to carry the rest of the flow through the routed
stages. The cure belongs to the tree stage and needs a new run from
4_1_cts.

6 Routed block
==============

Detailed routing ended with no violation, and the spares passed their
check in the route's session. The ECO stage's extraction of the routed
database was read before any ECO change, one mode and corner a session,
with scripts/clock_skew.tcl and scripts/read_timing.tcl on that SPEF. The
table gives the reads beside full_08's on its own routed block.

======================================= ==================== ====================
Read on the routed, extracted block     full_08              full_09
======================================= ==================== ====================
``core_clk`` skew, four groups, SS      80.7 ps              62.9 ps
Late arrival at registers, SS           n/a                  359.4 to 422.4 ps
func, SS: setup (ECO stage's own read)  +13.8 ps             +5.5 ps
shift, FF: hold                         n/a                  -0.6 ps
capture, FF: hold                       n/a                  +11.7 ps
Clock gate SE slew, FF                  n/a                  260.0 ps
Register clock pins, TT                 n/a                  worst 79.2 ps, 5 over
                                                             60 ps
======================================= ==================== ====================

The skew is within the 80 ps that the plan allows before the ECO stage.
The two latest registers are the spare flops of island 20 in group 1
(422.4 ps), whose group is otherwise no later than 403.3 ps, and the pins
over 60 ps at TT are still those of the leaf of section 5, so the spare
flops in the SRAM channels set both figures. The shift hold at FF is left
to the ECO stage's test-mode sessions, as in earlier runs, and the setup
to its functional round.

7 ECO stage
===========

The ECO stage's test-mode sessions found the shift hold at FF at -0.6 ps
and added 156 hold buffers (+10.0 ps after), and one more at SS; capture
needed none (+11.7 ps at FF). The functional round found no clock gate
enable below 0 ps of setup and left every routed net wired. Of the 314
nets to route (157 new), the first route attempt stopped with DRT-1231, a
pin without access point, at ``u_input.pin_word_q[73]$_DFF_P_/SE``, and
the second, with that cell's nets added, at the SE pin of
``u_filter_intra.u_satd.g_top[2].stored_magnitude[48]$_DFF_P_``. The third
attempt routes every signal net in the guides, as the stage provides, and
had not ended when this record was written. In full_08 the second attempt
routed clean. Both pins are flop scan enables. Why the router found no
access point there was not traced, and the stage's reliance on a whole
reroute after two such stops is a weakness that a later run must look
at.
