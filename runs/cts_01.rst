.. ===========================================================================
.. cts_01.rst : first clock tree and the repairs after it
.. ===========================================================================

======================================
Run cts_01: clock tree and repair
======================================

1 Run
=====

The placed database of place_02 (the stitched placement of 499abd0) went through the clock tree stage, the
functional repair at SS and FF, and the hold repairs in shift and capture
mode (``make cts``, eight threads), from the RTL of commit 0da915a. The clock
tree stage ran with the flow scripts of commit 5931dd3, the functional
repair with those of b054ad4 and the test-mode hold stages with those of
7076746. The group muxes and the test clock controller were placed
together at the centre of the band below the SRAM row, at (191.7, 27.7) um, and the tree builder built the trunk from the
west pin to them and one tree behind each mux. Clock wires were estimated
on M5.

2 Figures
=========

The table gives the figures after each stage. Slack is in ps, with
placement parasitics.

================== ============ ============ ============ ===================
Stage              Setup, func  Hold         Cells added  Note
================== ============ ============ ============ ===================
4_1_cts            n/a          n/a          3,453        clock buffers
4_2_repair         +10.65       +2.66        9,203        SS and FF, func
4_3_shift_hold     n/a          +6.59 (FF)   0            shift, FF alone
================== ============ ============ ============ ===================

The tree's insertion delay at SS is 475 to 706 ps by the tree builder's own
report and 577 to 752 ps by ``scripts/clock_skew.tcl``, which uses the
platform's clock wire estimate and the 5% late derate. The skew over the
four groups is 174.8 ps against 80 ps. The group means are within 20 ps of
each other (666 to 686 ps).

3 Diagnosis
===========

The skew comes from the clock gates. Each of the 147 gated subtrees is
balanced within itself (median spread 6 ps), but their mean arrivals range
from 565 to 698 ps, while the ungated registers sit at 647 to 663 ps. The
tree builder balances gated branches against ungated ones only coarsely. A
script that put buffer chains in front of the early clock gates (83
buffers) raised the early subtrees to 633 ps but left the late ones, and
the measured skew rose to 195.1 ps, because the latest registers sit behind
clock gates whose own branch is long. It was not kept. The next attempt
must place the clock gates near their registers' centroid before the tree
is built, so that the late branches shrink instead of the early ones
growing.

The skew also sets the hold repair. The functional repair inserted 9,154
hold buffers, almost all on scan inputs (SI) between neighbours in a chain,
whose clocks differ by up to the skew. The timer checks SI hold in
functional mode too, and the same exposure is real in shift, where the
group trees are the same.

Two constraint faults showed first at this stage. In shift mode the timer
paired the test_clk launch of ``test_se`` with the same group clock edge
and read -539 ps of hold on 14,283 SE pins, though ``test_se`` switches
only in the middle of the dead period. Each test mode is now timed with
``test_se`` at its steady value (``constraints/test_enable.sdc``). With
both corners loaded, capture hold read -444 ps, because the divided group
clocks took the slow latency up to the controller at FF as well. The
test-mode hold stages now load the FF corner alone.

4 Not checked
=============

Hold at SS in the test modes is left to sign-off. The skew miss stands in
``signoff/pending``.
