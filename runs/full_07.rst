.. ===========================================================================
.. full_07.rst : seventh full pass, gated registers timed in shift
.. ===========================================================================

======================================
Run full_07: seventh full pass
======================================

1 Run
=====

The seventh pass carries the fixes for the three classes that full_05's
sign-off run left open (runs/full_05.rst, section 8):

================================ =============================================
Change                           Cause in full_05
================================ =============================================
Clock gates cut to clusters of   179 register clock pins at 61 to 91 ps of
at most 30 um and 12 registers,  clock slew at TT, all behind the 17 gates
ICGx4 above 6 (16cf456,          whose registers spread over more than 35 um
8ba3fb3)
The enable gate's controller     0.490 ns of slew at SS at
input driven beside the gate,    ``u_test_clocks.u_se_gate/B``, an INVx1 190 um
its other load behind a buffer;  away on a kept net; SE pins at up to 0.334 ns
tree repair slew margin 20%
(ac162c2)
Shift sessions hold the scan     every register behind a clock gate went
flops' SE at 1, not the clock    untimed in the flow's shift sessions (an ICG
gates' (f75193b), tree stage     with SE held at 1 passes no clock edge in
shift margin 10 ps (3c5e227),    OpenSTA), so shift hold on scan inputs was
ECO test sessions' buffer cap    never repaired; sign-off read -31.4 ps at FF
8% (847d157)
================================ =============================================

It ran in a working tree of its own from full_05's placed database (the
placement is unchanged since full_03), with the flow scripts of commit
847d157, eight threads. The tree stage and its functional repair are
those of full_06 with the enable gate's input treated too.

2 Clock tree and repair
=======================

::

  [INFO FLW-0005] group clock and enable gate drivers: 8 functional loads moved behind their own buffers
  [INFO FLW-0002] 147 clock gates at their registers' centres, 1468 clones added
  [INFO FLW-0051] round 5: 14114 registers, 384.7 to 422.0 ps, target 400.3 ps
  [INFO FLW-0052] clock balance: 1724 delay cells
  [INFO FLW-0071] shift: SE held at 1 on 14101 scan flops, clock gates free

Slack is in ps at SS in the functional mode, with the parasitics of the
stage; hold is the worst over the corners that the stage loads.

================== ========= ========= ============ ============ ===========
Stage              Setup     Hold      Hold buffers Design area  Note
================== ========= ========= ============ ============ ===========
4_1_cts            n/a       n/a       0            19,471 um2   tree
4_2_repair         +30.3     +18.4     3,060        19,761 um2   func
4_3_shift_hold     n/a       +10.0     1,557        19,874 um2   shift, FF
4_4_capture_hold   n/a       +19.8     703          19,926 um2   capture, FF
5_1_grt            +8.2      +17.4     192          19,941 um2   no overflow
================== ========= ========= ============ ============ ===========

The tree repair's 20% slew margin found 113 slew violations (91 in full_06
at 10%) and inserted 371 buffers. With the gated registers timed, the
shift stage first met 19,514 scan inputs under a 45 ps margin (worst -16.8
ps, TNS -519 ps), some 40,000 buffers past the buffer limit, and was
stopped; at 10 ps it found 1,456 and inserted 1,557 buffers. Global routing
ended without overflow and read -4.4 ps of setup before its repair, which
reached +30.1 ps; its hold repair (192 buffers) and the legalisation after
it (a cell moved up to 20.2 um) then left +8.2 ps, against +29.9 ps in
full_06 at the same stage.

3 Routed block
==============

Detailed routing ran at eight threads from 5_1_grt in the pass's own
working tree in 1 h 0 min with a peak of 36.1 GB; its violations fell
31,217, 4,643, 3,345, 80, 11, 6, 6 and 0. The routed database was then
extracted in a session of its own (flow/extract.tcl, as the ECO stage
does) and read by three analysis sessions outside the flow, one corner
each, before any ECO:

================================== ==========================================
Figure (routed, extracted)         full_07 (full_05 on its routed block)
================================== ==========================================
Register clock pins over 60 ps of  0 of 14,126 (179, up to 91.1 ps)
clock slew at TT
Skew, ``scripts/clock_skew.tcl``   59.1 ps (52.3 ps)
Insertion delay at SS              359.3 to 418.4 ps, latest an SRAM clock
                                   pin of ``u_source`` (370.9 to 423.1 ps)
Shift hold at FF, gated registers  -3.9 ps, TNS -8.0 ps, 5 endpoints under 0
timed (flow/shift_gates.tcl)       and 193 under the ECO's 10 ps margin
                                   (sign-off read -31.4 ps on full_05)
================================== ==========================================

So the clock slew class is cured at its cause on the routed block, and the
shift hold left for the ECO stage's test mode sessions is a few ps on a few
hundred scan inputs, well inside their buffer cap.

4 Open
======

The ECO stage, fill, final views and the whole sign-off run of this pass
did not run in this working session; they follow from the routed database.
Also open: the setup slack left by global route's hold repair (+8.2 ps
against the 30 ps margin), which the ECO stage's setup repair answers on
the extracted block if it is short; functional setup and hold on the
routed block were not read here.
