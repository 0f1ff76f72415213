.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=======================
Mealybug-IMD runs
=======================

The table lists every run that decided something. Slack is at SS in the
functional mode unless noted, in ps.

========= ======= ========== ===== ===== ===== ======== ======= ========= ========== ==========
Run       Commit  Stage      WNS   TNS   Hold  Overflow DRC     Hold bufs Die area   Cell area
========= ======= ========== ===== ===== ===== ======== ======= ========= ========== ==========
synth_01a 7e7e0dc synthesis  n/a   n/a   n/a   n/a      n/a     n/a       n/a        19,703 um2
synth_01b 19edda8 synthesis  n/a   n/a   n/a   n/a      n/a     n/a       n/a        17,204 um2
place_01  0da915a placement  +19.5 0     n/a   n/a      n/a     0         n/a        18,733 um2
place_02  499abd0 placement  +16.1 0     n/a   n/a      n/a     0         n/a        18,752 um2
cts_01    7076746 clock tree +10.7 0     +2.7  n/a      n/a     9,154     n/a        20,355 um2
route_01  7076746 routing    -52.9 -52.9 +2.5  0        stopped n/a       n/a        20,501 um2
route_01b ddcb286 routing    -36.1 -36.1 -4.5  0        stopped n/a       n/a        20,523 um2
full_01   d37cd0a placement  +20.4 0     n/a   n/a      n/a     0         37,370 um2 18,748 um2
full_01   d37cd0a clock tree +10.3 0     +2.9  n/a      n/a     13,359    37,370 um2 20,134 um2
full_01   d37cd0a global rt. +5.0  0     +2.0  0        n/a     14,124    37,370 um2 20,442 um2
full_01   7fbdf2c routed     -13.3 n/a   -16.8 0        0       14,124    37,370 um2 20,442 um2
full_01   82ea41d sign-off   -13.3 -16.2 -60.1 0        0       14,124    37,370 um2 20,442 um2
full_02   5c69070 clock tree +8.9  0     +16.5 n/a      n/a     3,953     43,670 um2 20,500 um2
full_02   5c69070 global rt. +15.3 0     +20.0 0        n/a     4,224     43,670 um2 20,522 um2
full_02   5c69070 routed     +8.4  0     +11.5 0        0       4,224     43,670 um2 20,522 um2
full_03   8faf3fc clock tree +20.3 0     +18.5 n/a      n/a     5,239     43,670 um2 19,910 um2
full_03   8faf3fc global rt. +20.3 0     +20.0 0        n/a     5,499     43,670 um2 19,931 um2
full_03   8faf3fc routed     -6.1  -6.1  +8.8  0        9       5,499     43,670 um2 19,931 um2
full_03   15d3c82 ECO        -2.3  -2.3  +8.6  0        0       5,499     43,670 um2 19,931 um2
full_03   15d3c82 sign-off   -2.3  -2.3  -48.6 0        4       5,499     43,670 um2 19,931 um2
full_04   839702e clock tree +29.5 0     +18.7 n/a      n/a     3,592     43,670 um2 19,466 um2
full_05   3fa066e clock tree +30.1 0     +19.7 n/a      n/a     6,469     43,670 um2 19,685 um2
full_05   3fa066e global rt. +30.1 0     +20.0 0        n/a     6,558     43,670 um2 19,695 um2
full_05   3fa066e routed     +19.7 0     +9.9  0        0       6,558     43,670 um2 19,695 um2
full_05   c4eafc4 ECO        +19.7 0     +11.7 0        0       6,561     43,670 um2 19,695 um2
full_05   c4eafc4 sign-off   +19.7 0     -31.4 0        0       6,561     43,670 um2 19,695 um2
full_06   8ba3fb3 clock tree +30.2 0     +19.8 n/a      n/a     6,014     43,670 um2 19,969 um2
full_06   8ba3fb3 global rt. +29.9 0     +18.8 0        n/a     6,159     43,670 um2 19,983 um2
full_07   847d157 clock tree +30.3 0     +19.8 n/a      n/a     5,320     43,670 um2 19,926 um2
full_07   847d157 global rt. +8.2  0     +17.4 0        n/a     5,512     43,670 um2 19,941 um2
full_07   847d157 routed     +15.9 0     +6.4  0        0       5,512     43,670 um2 19,941 um2
full_07   847d157 ECO        +15.6 0     +14.8 0        0       5,760     43,670 um2 19,959 um2
full_07   847d157 sign-off   +15.6 0     +4.9  0        0       5,760     43,670 um2 19,959 um2
rel_1.0   87fa597 sign-off   +15.6 0     +4.9  0        0       5,760     43,670 um2 19,959 um2
full_08a  0f16363 clock tree +30.4 0     +19.4 n/a      n/a     5,444     42,549 um2 19,936 um2
full_08a  0f16363 global rt. +30.0 0     +17.1 0        n/a     5,827     42,549 um2 19,965 um2
full_08b  9bc9d61 global rt. +30.0 0     +17.1 0        n/a     5,827     42,549 um2 19,965 um2
full_08   96a078e clock tree +30.4 0     +19.4 n/a      n/a     5,444     42,549 um2 19,936 um2
full_08   96a078e global rt. +30.0 0     +17.1 0        n/a     5,947     42,549 um2 19,973 um2
full_08   96a078e routed     +13.8 0     +4.8  0        0       5,947     42,549 um2 19,973 um2
full_08   c7193a7 ECO        +13.7 0     +7.7  0        585     6,342     42,549 um2 20,002 um2
full_08   305d864 ECO        +13.7 0     +11.8 0        0       6,341     42,549 um2 20,002 um2
full_08   305d864 sign-off   +13.7 0     -2.7  0        0       6,341     42,549 um2 20,002 um2
full_08   d3046f3 test ECO   n/a   n/a   +9.9  0        0       6,388     42,549 um2 20,006 um2
full_08   d3046f3 sign-off   +13.7 0     +9.9  0        0       6,388     42,549 um2 20,006 um2
rel_1.1   5dc2c4f sign-off   +13.7 0     +9.9  0        0       6,388     42,549 um2 20,006 um2
full_09   ba85b14 clock tree +31.4 0     +19.9 n/a      n/a     4,479     42,549 um2 19,926 um2
full_09   ba85b14 global rt. +30.1 0     +20.0 0        n/a     4,609     42,549 um2 19,936 um2
rel_1.2   0d33351 global rt. +30.5 0     +19.3 0        n/a     4,578     42,549 um2 19,935 um2
rel_1.2   0d33351 ECO        +12.7 0     +10.1 0        0       4,762     42,549 um2 n/a
rel_1.2   ae93b88 sign-off   +12.7 0     +9.6  0        0       4,765     42,549 um2 n/a
metal_1   6ebf5f6 sign-off   +12.7 0     +10.0 0        0       4,765     42,549 um2 n/a
rel_1.3   2ea4c80 global rt. +30.2 0     +18.3 0        n/a     4,505     42,549 um2 20,043 um2
rel_1.3   2ea4c80 ECO        +14.0 0     +15.3 0        0       4,658     42,549 um2 n/a
rel_1.3   66a8bd5 sign-off   +13.3 0     +10.0 0        0       4,662     42,549 um2 20,055 um2
========= ======= ========== ===== ===== ===== ======== ======= ========= ========== ==========

Records: rel_1.3 (``release_1.3.rst``, release 1.3, built by ``make signoff SIGNOFF_RECORD=1`` on a clean clone of main, rebuilt from the stitch stage on at 2ea4c80 after the first attempt stopped on a resized spare flop, and signed off at 66a8bd5; hold at sign-off over every mode and corner; the sign-off row's cell area is the final database's), metal_1 (``metal_trial_1.rst``, the first metal-only variant of release 1.2, its whole sign-off run with the frozen table of 6ebf5f6), rel_1.2 (``release_1.2.rst``, release 1.2, built by ``make signoff SIGNOFF_RELEASE=1`` on a clean clone of 0d33351 and signed off at ae93b88 after a record run on the same databases; hold at sign-off over every mode and corner; its cell area was not read at the ECO and sign-off rows), full_09 (``full_09.rst``, the first pass of release 1.2's flow with spare cells, the new tree stage and grid, recorded through global routing so far), full_08 (``full_08.rst``, the eighth pass in the 377-row core,
which also gives the trials full_08a and full_08b, stopped after global
routing and in detailed routing for the static drop estimate; their clock
tree row gives setup and hold after the tree's functional repair and hold
after the capture stage, its c7193a7 ECO row is the retried route that kept 585
violations, its 305d864 rows the ECO stage with its route in sessions of
its own and the first sign-off run, failing shift hold at FF, and its
d3046f3 rows the second test-mode pass (hold read by the flow in shift and
capture at FF; its functional timing was not read in the stage) and the
record run, SIGNOFF PASS), rel_1.1 (``release_1.1.rst``, release 1.1, one ``make signoff
SIGNOFF_RELEASE=1`` on a clean clone, equal to full_08 stage for stage), rel_1.0 (``release_1.0.rst``, release 1.0, one ``make signoff
SIGNOFF_RELEASE=1`` on a clean clone, equal to full_07 stage for stage), full_07 (``full_07.rst``, the seventh pass with the gated
registers timed in shift, through its whole sign-off run, whose only
failures were the three pending rows with nothing left under them; its
routed and ECO rows are the ECO stage's functional reading on the routed
extraction with both corners loaded, and its sign-off row gives hold over
every mode and corner, the worst being shift at FF), full_05 (``full_05.rst``,
the fifth pass through its whole sign-off run, which also gives full_06
to global routing and the stopped full_04, whose row is after the tree's
functional repair only), synth_01 (``synth_01.rst``), place_01 (``place_01.rst``), cts_01
(``cts_01.rst``, which covers place_02 too), route_01 (``route_01.rst``),
full_03 (``full_03.rst``, the third full pass with the shortened tree, whose
routed and ECO rows are read from extracted parasitics in both corners in
the functional mode, and whose sign-off row is its whole sign-off run, hold
over every mode and corner, DRC the deck's markers), full_02
(``full_02.rst``, the second full pass on the revised outline and
tree, whose routed row is read from extracted parasitics in both
corners before the ECO stage) and full_01 (``full_01.rst``, the first full pass, whose clock tree row
is after the functional repair at SS and FF, and whose routed row is
read from extracted parasitics in both corners before the ECO repair;
its sign-off row is the whole sign-off run B, hold over every mode and
corner, TNS in the functional mode at SS). Every run from place_01 on is from the RTL of 0da915a;
the commit column gives the flow scripts. place_01 used those of 2b4c110.
Cell area is the placed design area that the flow reports, macros
included. Hold bufs counts the hold buffers that the repair stages report
inserting (RSZ-0032), summed up to the stage.
