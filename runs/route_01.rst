.. ===========================================================================
.. route_01.rst : first global and detailed route
.. ===========================================================================

======================================
Run route_01: first route
======================================

1 Run
=====

The database of cts_01 went through global routing with repair on its
parasitics and then detailed routing (``make route``, eight threads), with
the flow scripts of commit 7076746. Global routing used M2 to M7, with a
capacity adjustment of 0.25 on every layer.

2 Figures
=========

Global routing ended without overflow. The next table gives the use of
each layer from the final congestion report.

======= ============ ============ =========
Layer   Resource     Demand       Usage
======= ============ ============ =========
M2      822,855      401,034      48.7%
M3      1,122,333    435,712      38.8%
M4      863,064      314,954      36.5%
M5      878,173      81,933       9.3%
M6      607,259      170,660      28.1%
M7      613,072      5,943        1.0%
======= ============ ============ =========

The repair on global-route parasitics inserted 1,665 hold buffers (110,059
cells in all) and left one setup miss of -52.9 ps at SS:

::

  final | 16 | 72 | 1 | 0 | 1 | -0.0% | -49.302 | -49.3 | -49.3 | 1 | u_sequencer.g_context\[0\].u_context_gate.u_icg/ENA
  [WARNING RSZ-0062] Unable to repair all setup violations.

3 Diagnosis
===========

The setup miss is the enable of a clock gate in the sequencer. The gate
sits high in its group tree, so its clock arrives about 140 ps before the
clock of the register that drives the enable, and the enable path loses
that much. It follows from the skew of cts_01 and goes with it.

Detailed routing stopped in its first iteration with 23 errors of this
kind, all on data pins of the two above-line SRAMs and the two rate tables:

::

  Failed to find a path between pin u_edge.u_above0.u_macro/rd_out[9] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net u_edge.u_above0.macro_data\[9\] in worker of routeBox ( 111720 55860 ) ( 115710 59850 ).

The guide of that net runs from its read register, which was placed on
the far side of the macro from its pins, under the macro row and back up
on M3 in the one gcell column beside the pin edge. A third of that column
lies over the macro, and the guides of many data pins of these macros ran
down it, so the detailed router found no track for some of them. The
source banks raised no such error.

4 Second attempt
================

Global routing then cut M3 capacity by 80% in a 2 um strip beside every
SRAM pin edge (commit ddcb286). The final congestion report
shows M3 with 5,889,974 resources instead of 1,122,333, so the region
adjustment did not act as a plain cut, and this needs a look before it is
kept. Global routing again ended without overflow, and the repair left
-36.1 ps of setup on three clock gate enables and -4.5 ps of hold after
the incremental reroute, with 110,355 cells and 56% utilization. Detailed
routing stopped again, with 12 errors, now on the two above-line SRAMs
only.

Two checks outside the flow, on copies of that database, also stopped with
22 errors each: detailed routing without the fixed router seed, and a
fresh global route followed by detailed routing. Every failing worker has
an edge within 0.55 um of an SRAM pin edge (x = 111.72, 127.68, 263.34
and 279.30 um against pin edges at 111.868, 127.868, 263.828 and 279.828
um), while the worker edges near the source banks lie 0.66 um or more
away. The pins sit on every M4 track along the edge, so a worker edge that
close leaves no room for the pins' escape. Worker edges follow the gcell
grid, seven gcells of 0.57 um, and a grid origin of 2.523 um would keep
every pin edge at least 0.765 um from a worker edge. ``global_route
-grid_origin {2523 0}`` reported that origin (GRT-0023) but left the gcell
grid and the worker edges at 0. A fresh global and detailed route of the
4_4_capture_hold database with it stopped with 6 errors, all in workers
whose edge is x = 111.72 um beside the first above-line SRAM, so the idea
is not confirmed that way.

A last check moved the four failing macros in a copy of the
4_4_capture_hold database, by 0.594 um (above-line) and 0.324 um (rate
tables) to the east, so that every pin edge lies 0.74 um or more from a
worker edge, and ran global routing and detailed routing again. The first
iteration then completed without a single DRT-0255, with 35,228
violations and 815,573 um of wire, where every earlier attempt had stopped
before 20% of it. The moved macros' supply connections were not redone in
that copy, so its violation count is not a measure of the route. The fix
for the next run is in the macro placement: each SRAM pin edge is to lie
at least 0.75 um from a multiple of 3.99 um (seven 0.57 um gcells) from
the core origin.

Later finding (full_01): the worker-edge rule did not hold. With it
applied, detailed routing stopped at other SRAMs. The cause is that the
SRAM pins lay between M4 tracks (DRT-0418 for every signal pin), so each
pin's access depended on an M3 or M5 track crossing it, which moves with
the macro's x position. See ``full_01.rst``, section 4.

5 Not checked
=============

Nothing after global routing was reached. Hold at SS in the test modes,
the ECO stage, fill, GDS, the views and the whole sign-off run are open.
