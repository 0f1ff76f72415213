.. ===========================================================================
.. full_02.rst : second full pass, revised outline and clock tree
.. ===========================================================================

======================================
Run full_02: second full pass
======================================

1 Run
=====

The RTL of commit 0da915a went from the floorplan through the clock tree,
routing, fill, GDS and the hand-off views to the whole sign-off run
(``make signoff ECO_ROUNDS=0``, eight threads), with the flow scripts of
commit 5c69070 and the synthesized netlist of the earlier runs. It takes
up the first pass's misses at their causes: the outline, the clock tree,
the scan inputs timed in functional mode, the static test nets and the
repair margins.

2 Changes from full_01
======================

The changes are listed with the fault of the first pass that each answers.

=============================== ============================================
Change                          Fault in full_01
=============================== ============================================
Core of 382 rows at 4:1         56.26% final utilization on a core sized
(412.56 x 103.14 um)            at 48% of the synthesized area
SI false in func and capture,   9,154 functional hold buffers on scan
SE constant checked in CI       inputs, although SE is a constant 0 there
Chains ordered by clock gate    chain neighbours behind different gates,
                                clocked up to the skew apart
Gates at their registers'       one gate drove registers 130 um apart,
centres, cloned over 30 um      through a long-wire buffer on its leaf
No clock net repair by the      BUFx16f wire buffer on a gate's leaf net
tree builder                    (217 ps clock slew at TT)
core_clk trunk repeaters        172 ps and a 312 ps slew on the port's own
                                driver over 200 um to the root buffer
Subtree balancing by delay      gated subtrees' means spread over 133 ps
buffers
test_mode and scan_en           0.75 ns slew on test_mode from one BUFx2
repeaters                       across the die
20 ps setup and hold margins    18 ps setup and 19 ps hold lost from
                                global route to extracted routing
=============================== ============================================

3 Floorplan and scan
====================

The outline is the largest that the die area goal allows. Its figures
follow.

================================= ==========================================
Item                              Figure
================================= ==========================================
Core                              412.56 x 103.14 um, 42,551 um2, 382 rows
Die                               414.72 x 105.30 um, 43,670 um2 (goal
                                  43,700 um2)
Utilization at the floorplan      40.96% of synthesized cells and macros
Scan chains                       16 of 881 to 882 flops, 3 lockup latches
Visits                            215 clock gates and 20 um tiles
Scan links                        52,466 um (full_01: 31,260 um)
================================= ==========================================

Ordering the chains by clock gate lengthens the scan links by two thirds,
since a chain now finishes one gate's registers before it moves on.

4 Clock tree
============

The tree stage placed the 147 clock gates at their registers' centres and
added 183 clones where the registers spread over more than 30 um. The tree
builder then inserted 111 delay buffers of its own, and the balancing step
2,750 more in five rounds, on the clock wire estimate at M5 (``FLW-0051``):

::

  [INFO FLW-0050] core_clk trunk: 4 repeaters to 1 loads
  [INFO FLW-0051] round 1: 14114 registers, 537.8 to 692.7 ps, 90th percentile 651.8 ps
  [INFO FLW-0051] round 5: 14114 registers, 642.2 to 712.3 ps, 90th percentile 661.1 ps
  [INFO FLW-0052] clock balance: 2750 delay buffers

The first attempt at balancing also moved late drivers up a level of the
tree. That loaded the upper nets and made the latest registers later
(601 to 769 ps), so only early groups are delayed now. The maximum still
rose from 692.7 to 712.3 ps in the first round, since a chain of BUFx2
delay cells gives its driver a slower input edge than the step allows for.

``scripts/clock_skew.tcl``, which uses the platform's clock wire estimate
and the 5% late derate, read the tree as follows:

================== ============ ============ ============ ==========
Database           Parasitics   Late min     Late max     Skew
================== ============ ============ ============ ==========
4_1_cts            placement    653.4 ps     761.6 ps     108.2 ps
5_1_grt            placement    654.1 ps     762.1 ps     108.0 ps
================== ============ ============ ============ ==========

Group 3 arrives later than the others on that estimate (mean 741.8 ps
against 702.6 to 715.2 ps), and the insertion delay stays above the
450 ps bar at every register.

The insertion delay splits as follows on the earliest register of
5_1_grt (``u_source.filter_src[49]``, early arrival at SS, clock wires at
M5, no derate). The trunk's four BUFx12 repeaters take 35 ps each over
their 50 um, the tree builder's own delay buffers 130 ps on this branch,
and the gated subtree below its clone gate 75 ps:

::

   20.4   20.4 ^ core_clk (in)
   34.9   55.3 ^ core_clk_trunk_1/Y (BUFx12_ASAP7_75t_L)
   33.9  160.7 ^ core_clk_trunk_4/Y (BUFx12_ASAP7_75t_L)
   30.5  247.0 ^ u_test_clocks.u_group_mux1.u_select/Y (AO22x2_ASAP7_75t_L)
   41.1  353.7 ^ delaybuf_56_core_clk/Y (BUFx12_ASAP7_75t_L)
   41.2  443.1 ^ delaybuf_54_core_clk/Y (BUFx12_ASAP7_75t_L)
   23.6  511.0 ^ u_source.u_filter_gate.u_icg_clone_1/GCLK (ICGx1_ASAP7_75t_L)
    0.1  561.9 ^ u_source.filter_src[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same register's output then passes eight hold buffers to a later
clocked register of the filter intra unit, the kind of path behind most of
the 4,224. The tree's upper levels run as long point-to-point branches
from the mux cluster:

.. image:: full_02_clock.png

*Clock tree of full_02 at 5_1_grt: trunk and group branches (violet),
clock gates (green), tree buffers (blue), the tree builder's delay buffers
(orange), balancing delay buffers (olive), trunk repeaters (red).*

The next attempt must therefore shorten the tree rather than pad it: the
trunk on M6 and M7 at double width with fewer, larger repeaters, the tree
builder's latency balancing left off in favour of the balancing step, and
the group roots placed at their groups' centres, so that the early
subtrees need fewer delay cells and the area they cost returns to the
utilization budget.

5 Repair
========

Slack is in ps at SS in the functional mode, with the parasitics of the
stage. Hold is the worst over the corners that the stage loads.

================== ========= ========= ============ ============ ===========
Stage              Setup     Hold      Hold buffers Design area  Note
================== ========= ========= ============ ============ ===========
4_1_cts            n/a       n/a       0            19,654 um2   tree
4_2_repair         +8.9      +16.5     2,663        20,079 um2   func
4_3_shift_hold     n/a       +19.9     406          20,109 um2   shift, FF
4_4_capture_hold   n/a       +18.1     884          20,500 um2   capture, FF
5_1_grt            +15.3     +20.0     271          20,522 um2   no overflow
================== ========= ========= ============ ============ ===========

The stages inserted 4,224 hold buffers, against 14,124 in full_01. Global
routing ended without overflow (M2 at 41.6%, M3 at 32.8%), and read
-72.9 ps of setup before its repair, against -45.2 ps in full_01.

6 Port slack after the tree
===========================

The port budgets count from the mean clock arrival at each port's
registers, so the long insertion delay does not reach the ports. The worst
slack of each port group on 5_1_grt, with propagated clocks, the port
budgets moved onto the built tree and the placement estimate (clock wires
at M5), is given in the next table in ps.

============= ============ ===========
Port group    Setup, SS    Hold, FF
============= ============ ===========
``out_data``  +162.1       +104.7
``out_valid`` +226.9       +131.6
``in_ready``  +166.2       +157.1
``in_data``   +106.6       +51.6
``in_valid``  +103.4       +59.5
``out_ready`` +31.0        +38.3
============= ============ ===========

7 Routed block before the ECO stage
===================================

Detailed routing converged to no violation in five iterations (34,970,
5,270, 3,962 and 113 violations, then 0) in 2 h 14 min at eight threads,
with a peak of 37.9 GB. The ECO stage extracted the routed database in a
session of its own and read it into both corners:

::

  [INFO FLW-0020] routed: setup 8.4 ps, hold 11.5 ps
  [INFO FLW-0023] ECO_ROUNDS is 0: the routed database goes on unrepaired

So the 20 ps margins held: the move from global route to extracted routing
cost 6.9 ps of setup and 8.5 ps of hold, against 18 and 19 ps in full_01,
and the functional mode needs no ECO at either corner.

``scripts/clock_skew.tcl`` on the routed database with that extraction
(the measurement before the ECO stage) read 83.6 ps over the four groups,
against 146.6 ps in full_01. The flops alone spread over 76.0 ps, and the
latest sink is an SRAM clock pin. Insertion delay by group, late at SS, is
given in the next table in ps.

====== ======= ======= ======= ==============
Group  Min     Mean    Max     Latest sink
====== ======= ======= ======= ==============
0      553.3   582.6   607.3   flop
1      563.2   581.5   636.9   SRAM clock pin
2      558.7   581.2   616.4   flop
3      562.9   588.1   629.3   flop
====== ======= ======= ======= ==============

The same script failed a second item: the four core_clk trunk nets had no
parasitics in the timer. Each bore its repeater's name, and the SPEF's
name map gave both one index, so the trunk's wire delay is missing from
these figures (the same for every register, so the skew stands). The nets
are named apart from their drivers from commit da7011e on.

8 Final database and the project's checks
==========================================

Fill and the final stage then ran (``6_final``, flow 5c69070), and its own
report, with the SPEF read into both corners, read ``worst slack max
8.35`` and ``worst slack min 11.48``. The GDS merge wrote the layout. The
project's scripts on the final database read as follows.

=========================== ======== ==========================================
Check                       Result   Figure
=========================== ======== ==========================================
``check_cells.tcl``         FAIL     utilization 48.23% against 48%
``check_cells.tcl``         pass     SLVT 6.13% of cells
``check_floorplan.tcl``     pass     every rule
``check_scan.tcl``          pass     14,101 flops in 16 chains
``reset_xcheck.sh``         FAIL     the netlist does not compile
``scan_shift_sim.sh``       FAIL     the netlist does not compile
``shift_ir.sh``             FAIL     the netlist does not compile
=========================== ======== ==========================================

The three simulations stopped at the same error: each core_clk trunk net
bears its repeater's name, which Verilog forbids in one module.

::

  build/flow/6_final.v:378831: error: 'core_clk_trunk_1' has already been declared in this scope.
  build/flow/6_final.v:94201:      : It was declared here as a net.

It is the fault that left the trunk without parasitics in section 7. The
final netlist of full_02 is therefore no valid hand-off, and the views and
the whole sign-off run were stopped before they finished. The trunk nets
are named apart from their drivers from commit da7011e on, and the next
pass runs with that fix from the clock tree stage.

9 Open
======

Sign-off of the revised block waits for that pass. Utilization (48.23%
against 48%) already exceeds its bar, since no later stage adds a cell, and
skew (83.6 ps against 80) and insertion delay (553 to 637 ps against 450)
are open. Shift and capture hold were not measured on the routed block.
