.. ===========================================================================
.. checks_1_1.rst : outline and feed point checks on bad inputs
.. ===========================================================================

=====================================================
Checks of release 1.1 shown failing on bad inputs
=====================================================

1 Inputs
========

Release 1.1 narrows the core from 382 to 377 rows, so three checks were
changed to hold the new outline: the utilization check is two-sided, the
floorplan check compares the outline with the specification's figures and
no longer with the flow's own setting, and the IR feed points are
regenerated from the build's power stage and compared with the committed
ones. Each was run once on an input that must fail and once on one that must
pass. The release 1.0 database is the final database of the release 1.0 run
(fresh clone of 87fa597, runs/release_1.0.rst), read only. The 377-row and
380-row floorplans were built from the same synthesized netlist with the
working tree's flow scripts, four threads.

2 Utilization, scripts/check_cells.tcl
======================================

The check fails below 48.0% and above 48.5% and says which. The cut
databases come from tests/faults/cut_core.tcl, which moves the east edge of
the core and die of a database west by ``CUT`` um and writes the result
outside the repository.

================================= ======== ===================================
Input                             Result   Line
================================= ======== ===================================
Release 1.0 final database        FAIL     ``CELLS FAIL utilization 46.91% below 48.0%, (15043.5 um2 cells + 4915.7 um2 macros) / 42551.4 um2 core``
Release 1.0, core cut by 16 um    FAIL     ``CELLS FAIL utilization 48.80% above 48.5%, (15043.5 um2 cells + 4915.7 um2 macros) / 40901.2 um2 core``
Release 1.0, core cut by 11 um    PASS     ``CELLS PASS utilization 48.19% within 48.0% to 48.5%, (15043.5 um2 cells + 4915.7 um2 macros) / 41416.9 um2 core``
================================= ======== ===================================

Each FAIL exits 1. The generator refuses an output path inside the
repository.

3 Outline, scripts/check_floorplan.tcl
======================================

The check holds rows, core and die to the figures of the specification,
section 8.1 (377 rows, core 407.16 x 101.79 um from (1.08, 1.08), die
409.32 x 103.95 um), and the macro row's west end and the pin spans to
release 1.0's positions. It reads no flow setting for these. A floorplan
built with ``CORE_ROWS=380`` fails:

::

  FAIL 380 rows, specified 377
  FAIL core is 410.400 x 102.600 um, specified 407.16 x 101.79 um
  FAIL die is 412.560 x 104.760 um, specified 409.32 x 103.95 um
  ok   eight macros upright in one row on the north edge from x = 110.808 um, pins facing their channels
  ok   output pins centred at x = 207.372 um, west pins over y = 1.103 to 104.233 um
  FLOORPLAN CHECK FAILED: 3 rules

The 377-row floorplan passes:

::

  ok   core 407.160 x 101.790 um at (1.080, 1.080), 377 rows of 0.27 um, 4:1
  ok   die 409.320 x 103.950 um, 42548.8 um2 against 43700.0 um2
  ok   eight macros upright in one row on the north edge from x = 110.808 um, pins facing their channels
  ok   output pins centred at x = 207.372 um, west pins over y = 1.103 to 104.233 um
  FLOORPLAN CHECK PASSED

On the release 1.0 final database the same three outline rules fail and
every other rule (keep-outs, pin sides, layers, scan flops, sixteen chains
with their lockup latches) passes. The pins are allowed one track pitch,
because the pin placer moves them onto tracks (207.372 um against 207.36).

4 IR feed points, make check-power-sources
==========================================

``make check-power-sources`` regenerates the feed points from the build's
own 2_4_power.odb with scripts/bump_sources.tcl and compares them with
signoff/ime_array.power.toml. CI runs it in ``make ci-flow`` and
``make signoff`` runs it as an own check. Given release 1.0's committed
file (``POWER_SOURCES`` pointing at a copy of it) against the first 377-row
floorplan, whose bump array was centred on the die (trial full_08a, 144
``VDD`` and 153 ``VSS`` feed points), it fails:

::

              VDD bumps  VSS bumps  VDD points  VSS points
  generated           9          9         144         153
  committed           9          9         153         162
  FAIL: power sources differ, first at line 6
    generated    ["M9", 11.460, 18.975],
    committed    ["M9", 16.680, 19.650],

With the file regenerated from that floorplan it printed ``power sources
match`` and exited 0. The array was then moved to its final phase (153 and
153 feed points), and the committed file was regenerated again.
A missing or truncated file, or a point without three values, exits 2, and
a missing power stage database stops the generator.
