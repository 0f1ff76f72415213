.. ===========================================================================
.. metal_trial_1.rst : first metal-only variant of release 1.2
.. ===========================================================================

=============================================
Metal trial 1: a spare pair on release 1.2
=============================================

1 Run
=====

The trial makes a change that alters no logic on release 1.2's final
database (commit ae93b88, runs/release_1.2.rst) and judges the variant by a
whole sign-off run under signoff/ime_array_metal.toml. The edit,
eco/metal_trial.tcl, splices the spare inverter pair of island 0
(``spare_00_inv_0``, ``spare_00_inv_1``) ahead of ``_098136_/A`` on net
``_025538_``. That input had +417.6 ps of setup slack at placement. The
variant is not a release.

The release's scripts carry no metal-only manifest. The trial therefore ran
in a work tree of release 1.2's commit 0d33351 with the metal-only stage of
commit e638282 added (flow/metal_eco.tcl, flow/metal_edits.tcl and
scripts/check_spares.tcl) and the edit file. The tree's build/flow was the
release run's own folder, read only. Its commands, at eight threads:

::

  FLOW_DIR=build/metal_trial METAL_BASE=build/flow/6_final.odb \
    METAL_EDIT=eco/metal_trial.tcl openroad ... flow/metal_eco.tcl
  FLOW_DIR=build/metal_trial openroad ... flow/final.tcl
  make -C $FLOW_HOME ... do-gds          # the Makefile's gds recipe, by hand
  signoff run signoff/ime_array_metal.toml --out build/signoff/metal_trial -j 8 --record

The stages were run by hand rather than by ``make metal-eco``, since the
Makefile's stamps would have rebuilt the release's stages under the added
scripts.

2 Edit and route
================

The stage's log:

::

  [INFO FLW-0154] edit: connect spare_00_inv_0/A _025538_
  [INFO FLW-0154] edit: connect spare_00_inv_0/Y spare_00_inv_0_splice
  [INFO FLW-0154] edit: connect spare_00_inv_1/A spare_00_inv_0_splice
  [INFO FLW-0154] edit: connect spare_00_inv_1/Y spare_00_inv_1_splice
  [INFO FLW-0154] edit: connect _098136_/A spare_00_inv_1_splice
  [INFO FLW-0164] spares marked used in .../build/metal_trial/spares.txt: spare_00_inv_0, spare_00_inv_1
  [INFO FLW-0158] 4 nets to route: _025538_, spare_00_low, spare_00_inv_0_splice, spare_00_inv_1_splice
  SPARES CHECK PASS: 24 islands, 432 cells (48 flops, 2 used) as listed, in the 5_4_fill session
  [INFO FLW-0162] routed; the variant is .../build/metal_trial/5_4_fill.odb

The base-layer guard found no cell added, moved or resized. The detailed
route took 22 minutes at eight threads with a peak of 39.3 GB, and its
iterations left 2, 2, 2 and 0 violations. The stage started at 16:55,
routed at 17:21, and final views and GDS were written by 17:28.

The spare check passed on the variant's final database with the
variant's manifest, in which the two inverters are marked used. With the
release's manifest it failed, as it must:

::

  SPARES FAIL spare_00_inv_0/A is not on its island's tie low
  SPARES FAIL spare_00_inv_0/Y drives spare_00_inv_0_splice
  SPARES FAIL spare_00_inv_1/A is not on its island's tie low
  SPARES FAIL spare_00_inv_1/Y drives spare_00_inv_1_splice
  SPARES FAIL spare_00_tie_low misses 2 listed pins of its island's unused spares: spare_00_inv_0/A spare_00_inv_1/A
  SPARES CHECK FAIL: 5 failures in .../build/metal_trial/6_final.odb

3 First sign-off run
====================

The first sign-off run of the variant was stopped after its frozen check
failed:

::

  FAIL  frozen       5 of 11 items passed, 206 s
    fail layer/M1: 5 changes: clknet_1_0_0_g_lane[1].u_lane.clk (VIA12 new at 185.301 52.965), net9423 (VIA12 new at 183.897 53.001), ...
    fail layer/M4: 3 changes: clknet_1_0_0_g_lane[1].u_lane.clk (VIA34 gone from 185.301 52.908), ...
    error layer/via: the layers are V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad

The configuration was wrong. The table's ``layers`` names the layers that
must stay as they are, and it listed M1 to M7, the ones the change may
use, with a via layer name that the kit does not have. It now lists V7 to
M9 and Pad, the grid's layers above the signal routes (commit 6ebf5f6).
The failure also shows that the route changed two nets that the edit did
not touch: the clock net ``clknet_1_0_0_g_lane[1].u_lane.clk`` and
``net9423``, near (185, 53) um. Each lost or gained vias where the router
repaired a neighbour, which the frozen table allows on M1 to M7. Timing in
the second run judges them.

4 Sign-off verdict
==================

The second run, with the corrected table, ran from 17:38 to 18:06 at
``-j 8``. Its summary, excerpted:

::

  PASS  frozen       9 of 9 items passed, 211 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  lvs          7 of 7 items passed, 325 s
  PASS  slack        54 of 54 items passed, 740 s
  PASS  gatesim      24 of 24 items passed, 1108 s
  PASS  ir           2 of 2 items passed, 1393 s
  PASS  drc          3 of 3 items passed, 1410 s
  PASS  routing      6 of 6 items passed, 1480 s
  SIGNOFF PASS ime_array-trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The variant sits outside the project's folder, so the lock check was not
applicable, and its record check had no earlier figures to compare with.
The table gives its main figures against release 1.2's.

======================= ============ ============
Figure                  Release 1.2  Trial
======================= ============ ============
cells added, removed    n/a          0, 0
cells resized, moved    n/a          0, 0
nets rerouted           n/a          6
setup, func SS          +12.7 ps     +12.7 ps
hold, worst (FF)        +9.6 ps      +10.0 ps
static drop VDD         1.437%       1.437%
power                   58.56 mW     58.56 mW
wire length             802,060 um   802,062 um
router, DRC violations  0, 0         0, 0
======================= ============ ============

The six rerouted nets are the four that the edit touched and the two of
section 3. The project's own checks on the variant, run by hand beside
it: the spare check (section 2), the scan rules (``SCAN CHECK PASS: 14149
flops in 16 chains``), the floorplan check, the cell check (utilization
48.13%, SLVT 8.69%), the skew (61.6 ps, as in release 1.2) and the scan
shift simulation (``SCAN SHIFT PASS``) passed. The reset check and the
shift IR drop were not run on the variant.

5 Open items
============

- The stage ran by hand in a tree of release 1.2's commit with the
  metal-only scripts added. ``make metal-eco`` itself has not been run on
  a release's database, and scripts/signoff.sh cannot yet run the own
  checks on a variant folder.
- The router changed vias on a clock net and one other net that the edit
  did not touch (section 3). Timing passed with them.
