.. ===========================================================================
.. integration.rst : hand-off views and chip integration notes
.. ===========================================================================

=======================================
Mealybug-IMD ime_array integration
=======================================

1 Views
=======

``make views`` builds the hand-off views of ``ime_array`` from a clean
checkout, and ``make signoff`` builds them and runs the whole sign-off. The
table lists each view and where the build leaves it. None of them has been
built yet, because detailed routing stops on SRAM pin access (run
route_01).

================== ============================================== ==============================
View               Content                                        File
================== ============================================== ==============================
GDS                routed layout, standard cells merged            ``build/flow/6_final.gds``
LEF                abstract, pins and obstructions up to M9        ``build/flow/views/ime_array.lef``
Liberty, SS        timing model at SS, 0.63 V, 100 C               ``build/flow/views/ime_array_slow.lib``
Liberty, FF        timing model at FF                              ``build/flow/views/ime_array_fast.lib``
Netlist            final netlist without taps, fill and decap      ``build/flow/6_final.v``
SPEF               parasitics of the routed block                  ``build/flow/6_final.spef``
SDC                functional constraints as read by the flow      ``build/flow/6_final.sdc``
================== ============================================== ==============================

Each timing model is written in a session that holds only its own corner,
because a session that holds several gives the fast model the slow
clock-to-output. The models are written without the input driving cell,
which a model would otherwise count into every input arc. The SRAM views of
the platform are typical only, so every figure that passes through an SRAM
is an estimate.

The platform has no layout for the SRAMs, so their cells are empty in the
GDS and are placed there by name. The chip assembly must supply the macro
layouts, or the GDS cannot pass a full-chip DRC or LVS.

2 Clocks
========

``core_clk`` and ``test_clk`` enter at the west end. Both reach the four
group clock muxes at the centre of the strip, below the SRAM row, and every
register is clocked from one of the four group trees behind them. The
insertion delay of ``core_clk`` therefore counts from the west pin to the
centre and back out to each group, and is given by the timing models at
each corner. Port budgets are set against the mean clock arrival at the
registers, so the models' input and output arcs already contain the tree.

3 Supplies
==========

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, a ``VDD`` and ``VSS`` pair every 10 um, each strap 1.6 um wide. The
bump array lands on them with a 50 um pitch, in two rows 50 um apart centred
on the block's height, with ``VDD`` and ``VSS`` alternating. Signals use M2
to M7, so the chip may route over the block on M8 and M9 only where it keeps
clear of the straps.

4 Test
======

The tester drives ``test_mode`` high for the whole test and switches
``scan_en`` between shift (1) and capture (0). ``scan_en`` must be steady for
two ``test_clk`` periods around each change. ``test_rst_n`` resets the test
clock controller, and ``core_rst_n`` reaches the unit reset registers
directly in test mode. Each of the sixteen chains inverts where it passes a
flop's ``QN`` output on, and ``build/flow/scan_chains.txt`` gives every
chain's order, with the lockup latch at each group crossing.
