.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==============================
Mealybug-IMD design review
==============================

1 Scope
=======

The plan was reviewed against the requirements alone, by working concrete
cases through it: area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with a failing case and is fixed in the
specification. A second reading of the plan gave cases R1 to R4.

The revision of the plan after the first full pass was reviewed in the same
way and gave DR10 to DR13. DR10 did not hold as stated but showed a missing
bound, and DR11 was already handled in the design.

Release 1.0 was then read against the requirements, and the job that takes
its outline to 48% (release 1.1) was reviewed once for faults at limits and
across the change of outline. It gave DR14 to DR19 (section 3), and the job
carries every fix.

The base-layer revision (release 1.2) was reviewed in the same way and
gave DR20 to DR25 (section 4).

2 Faults and fixes
==================

The table gives each fault with its case, its severity, the fix and the test
or run that now covers it. A bench run is one of the test cases under
``tests/cases``, run by the sign-off bench check in CI and in every sign-off
run. Coverage that waits on the second full pass names full_02.

===== ======================================== ====== ========================================= ==========================================
Id    Failing case                             Sev.   Fix                                       Covered by
===== ======================================== ====== ========================================= ==========================================
DR1   Back-to-back 8x8 blocks with three       high   The edge unit sends each lane only the    Bench run ``small8``
      lanes. Reloading 66 samples per lane            samples its candidate reads, at most 34,  (``tests/cases/small8``,
      took three beats of a 256-bit bus, nine         in one beat of a 288-bit bus. Each lane   ``FIGURE block8_cycles``), in CI and in
      beats in an eight-cycle pass, so lanes          holds two 36-sample window banks.         full_01 sign-off run B.
      started on half-loaded edges or stalled.
DR2   ``out_ready`` registered at the pin. A   high   ``out_ready`` reaches the output          Bench run ``backpressure``
      one-cycle ready popped a record that was        register's load and the queue pop through (``tests/cases/backpressure``) with random
      not taken, and a rising ready showed a          one gate level. It is the one input that  and stalled ``out_ready``, in CI and in
      taken record twice.                             is not registered first.                  full_01 sign-off run B.
DR3   Group muxes switched on ``scan_en``      high   Group muxes select on ``test_mode`` only. Test clock check
      while the divider ran. Runt pulses, or          Each group clock is a flop of the         ``scripts/check_test_clocks.sh`` in CI,
      group 1 shifting before group 0, and a          controller. A changed ``scan_en`` takes   and the scan shift simulation
      stale bit at every group crossing.              effect at the wrap, after which every     ``scripts/scan_shift_sim.sh`` of the final
                                                      group clock stays low for one period.     netlist in full_01 sign-off run B.
DR4   BLOCK A, BLOCK B, CONFIG, RATE, BLOCK C. high   Each accepted block copies lambda, mask,  Bench run ``config``
      The new lambda reached B, and RATE wrote        rate table and source bank into its slot. (``tests/cases/config``), in CI and in
      a table that A still read. ABOVE and            The edge unit reads the above line when   full_01 sign-off run B.
      SOURCE raced the same way.                      the header takes effect. RATE and SOURCE
                                                      wait while a busy slot uses their table
                                                      or bank.
DR5   ``core_rst_n`` falls just after an edge  high   ``in_ready`` and ``out_valid`` are forced Bench runs ``reset_core`` and
      with a transfer. ``in_ready`` still             low by the unit's own reset register, and ``reset_test`` with the reset timing
      showed 1, so a word was taken while the         the specification states the edge at      asserted in the bench, in CI and in
      input unit was being reset.                     which reset takes effect.                 full_01 sign-off run B.
DR6   Filter intra issues mode 0 cell 0, mode  medium A mode tag travels with each cell, and    Bench run ``filter``, every filter-intra
      1 cell 0 and so on. A SATD that paired          the SATD keeps five pending top halves    cost against the model, in CI and in
      consecutive cells joined the halves of          and five sums.                            full_01 sign-off run B.
      two modes.
DR7   An empty candidate mask gave no record   medium A block with no enabled candidate gives   Bench run ``masks``, in CI and in full_01
      and no last flag, so mode decision              one record, flagged last, with candidate  sign-off run B.
      waited or took the next block's records.        127 and the largest cost.
DR8   Random fill set the scanned SRAM enable  medium The SRAM wrappers hold ``ce_in`` and      Shift IR script ``scripts/shift_ir.sh`` on
      drivers, so the macros ran in shift, and        ``we_in`` low in shift. The command's     the final netlist, and the sign-off power
      the command's extra macro power counted         ``macro_mw`` is the difference to 4 mW.   and IR checks, in full_01 sign-off run B
      7 mW for 4.                                                                               and full_07.
DR9   The count left out scan inverters and    medium Flops map to ``DFFHQN``, placed instances Run records synth_01 and place_01, the
      SRAM hold buffers and counted taps, and         exclude taps and fill, and the outline    floorplan check
      the outline gave 44.6% utilization.             follows whole rows. DR12 replaces the 48% ``scripts/check_floorplan.tcl`` in CI, and
                                                      of the first synthesis.                   the utilization check
                                                                                                ``scripts/check_cells.tcl`` in full_07.
DR10  Outputs against the first pass's         medium The case does not hold, because the port  Insertion delay by group from
      insertion delay of 534 to 681 ps.               budgets count from the mean clock arrival ``scripts/clock_skew.tcl`` on the routed
      Counted from the ideal edge, an output          at the port registers. The real gap was   block, and ``out_*`` and ``in_ready``
      launched about 600 ps late misses its           an unbounded insertion delay that the     slack at SS after the tree and at
      377 ps budget by about 180 ps.                  chip must match at the neighbours. It is  sign-off, in full_05 (after the tree) and full_07 (routed and sign-off). The models' clock
                                                      now at most 450 ps at SS at any register, latency is in "Mealybug-IMD ime_array
                                                      and the timing models carry it.           integration", section 4.1.
DR11  Shift to capture with the scan enable    high   Already handled in the design (case R1).  Test clock check
      taken from the ``scan_en`` pin through          Every scan flop, clock gate and SRAM hold ``scripts/check_test_clocks.sh`` with the
      one gate. Groups 2 and 3 take their last        takes its enable from the controller      enable planted on the pin, in CI, and the
      shift edge with the enable already low,         register ``test_se``, which changes only  scan shift simulation across both
      or every group pulses once more with it         in the dead period. The plan's text is    ``test_se`` changes in full_01 sign-off
      low.                                            corrected.                                run B and full_07.
DR12  Outline sized from the first pass's      medium The core is sized for the final design of The floorplan and the final utilization
      growth from synthesis to the final              the revised flow, hold repair at global   from ``scripts/check_cells.tcl`` in the
      design, of which hold buffers were about        routing included, to fill 47% to 48%. It  full_07 run record, and the die area
      40%. The revised tree removes most of           is 382 rows, 42,551 um2, in a die of      against its goal in the full_07 sign-off
      them, so the final design would fill            43,670 um2 within the 43,700 um2 goal.    run.
      only about 45.5% of the core.
DR13  Tree balanced to the 80 ps sign-off      medium The subtrees are balanced to 60 ps at     Skew from ``scripts/clock_skew.tcl`` after
      limit on estimated parasitics. The first        clock tree synthesis, and skew is         the tree, on the extracted routed database
      pass lost about 19 ps from global               measured on the extracted routed database before the ECO stage and at sign-off, in
      routing to extraction, which would leave        before the ECO stage.                     the full_07 run record.
      the routed block near 99 ps, and the ECO
      stage cannot rebalance subtrees.
R1    Shift runs at 200 MHz and the tester     high   Shift enable of every scan flop, clock    Test clock check
      drops ``scan_en`` at 0.5 ns. Scan flops         gate and SRAM hold comes from the         ``scripts/check_test_clocks.sh`` in CI,
      that follow the pin at once see SE low          controller register ``test_se``, which    with the enable from the pin and no dead
      while groups 1 to 3 still shift, so the         changes only in the middle of the dead    period as planted faults, and the scan
      pattern is lost before capture.                 period.                                   shift simulation in full_01 sign-off run
                                                                                                B.
R2    Few directional modes and all five       high   The next block starts only after the      Bench run ``filter`` (one to three
      filter-intra modes, three lanes. The            current block's last pass, filter intra   directional modes with all filter-intra
      lanes finish and start the next block           included. The ranker counts each slot's   modes, 8x8 and 16x16), in CI and in
      while filter intra runs, so costs of two        results and closes slots in order.        full_01 sign-off run B.
      blocks mix in the ranker.
R3    ``out_ready`` low for thousands of       high   A block starts only with four output      Bench run ``backpressure`` with stalled
      cycles while blocks keep arriving. The          credits. Unused credits return at close   ``out_ready``, in CI and in full_01
      record queue fills and results are              and one returns with every record taken.  sign-off run B.
      overwritten.
R4    ``core_rst_n`` falls just before an      high   Both assertion and release pass through   Bench runs ``reset_core`` and
      edge. The asynchronous clear of the             two plain synchronizer flops. Reset takes ``reset_test`` with the reset timing
      synchronizer reached the unit reset             effect at the third edge, which the       asserted, in CI, the four-state reset
      registers inside their setup window, so         minimum reset length allows for.          simulation ``scripts/reset_xcheck.sh``,
      units entered reset at different edges.                                                   and the sign-off crossings check in
                                                                                                full_01 sign-off run B.
===== ======================================== ====== ========================================= ==========================================

Two budget figures were corrected without a failing case. An ``SDFH`` flop's
clock-to-output at SS is about 90 ps, and a path between groups also loses
the skew between them. The skew of four gated trees and the IR drop of the
bump checkerboard could not be judged without a layout. The first full pass
has since measured both. Its skew of 146.6 ps led to DR13 and the revised
tree. Its ``VSS`` drop of 2.46% against 2.4% passed on the final outline in
full_03 (2.26%). The ``VDD`` drop, 2.62% there, passed in full_05 (2.18%,
``VSS`` 2.16%) once each bump pad covered two M9 straps of its net, and in
full_07 (2.213%, ``VSS`` 2.257%).

3 Review of release 1.0 and of the area recovery job
====================================================

The table gives each case found in release 1.0 and in the job that resizes
its core, in the same form as section 2. The checks shown failing on bad
inputs are recorded in checks_1_1, and the job's own run in release_1.1.

===== ======================================== ====== ========================================= ==========================================
Id    Failing case                             Sev.   Fix                                       Covered by
===== ======================================== ====== ========================================= ==========================================
DR14  Release 1.0 fills 46.91% of its core,    high   ``scripts/check_cells.tcl`` fails below   ``scripts/check_cells.tcl`` shown failing
      short of the required 48% and of the            48.0% and above 48.5%, and the core is    below and above the band in checks_1_1,
      specification's 47% to 48%. The                 377 rows, sized for that band.            and its figure in the release_1.1 run
      utilization check failed only above 48%,                                                  record.
      so it passed a die larger than the
      target.
DR15  The bump columns were counted from       high   The bump array is centred on the die with Bumps and feed points per net against
      x = 9.88 um and stopped at the core's           as many 50 um columns as its width holds, release 1.0's, and the sign-off IR check,
      east edge. At about 377 rows the ninth          and the M9 strap pairs take their phase   in the release_1.1 run record.
      column (x = 409.88 um) is lost, so 18           from the first column, so nine columns a
      bumps become 16, and lane 1 and filter          row lie over the die.
      intra at the east end lie 80 to 100 um
      from a bump of either net, with ``VSS``
      already at 2.257% against 2.4%.
DR16  The committed IR feed points were        high   ``make signoff`` and CI regenerate the    The feed point comparison of
      generated from a build but never                feed points from the run's own power      ``make signoff`` and CI, shown failing on
      compared with one. Written at one row           stage and fail on any difference from the a stale copy in checks_1_1.
      count and built at another, sign-off            committed ones.
      counts bumps that the block does not
      have.
DR17  The macro row was centred on the core    medium The macro row keeps its x positions and   Pin and macro positions against
      and the west pins were spread over its          the pins keep their offsets along each    release 1.0's in the release_1.1 run
      height, so a narrower core moved the            edge, as in release 1.0. The width comes  record.
      macros and every pin by about 2 um, and         off the east end.
      the neighbours of eight arrays would
      need new pins.
DR18  The read at global routing left out data medium Slew and capacitance are read at global   The global routing reads (slew,
      slew and capacitance, and its test-mode         routing, and test-mode hold at FF and the capacitance) and the routed, extracted
      hold at FF is a placement estimate that         SE slew on the routed, extracted block    reads before the ECO stage (test-mode hold
      has read tens of ps optimistic.                 before the ECO stage.                     at FF, SE slew) in the release_1.1 run
      Release 1.0 signed off with hold margins                                                  record.
      of +4.9 ps (shift) and +6.1 ps (capture)
      and an SE slew of 0.3148 ns against
      0.32 ns.
DR19  CI's floorplan check compared the        medium ``scripts/check_floorplan.tcl`` compares  ``scripts/check_floorplan.tcl`` in CI,
      outline with the flow's own utilization         rows, core and die with the outline       shown failing on a differing row setting
      setting, so any setting passed.                 derived in "Mealybug-IMD ime_array        (380 rows) in checks_1_1.
                                                      specification", section 8.1, and the
                                                      macro row and pins with release 1.0's
                                                      positions.
===== ======================================== ====== ========================================= ==========================================

The release 1.1 run (runs/release_1.1.rst) covers DR15, DR17 and DR18,
and checks_1_1 covers DR14, DR16 and DR19.

4 Review of the base-layer revision
===================================

Release 1.2 adds spare cells to release 1.1's layout, cures its skew and
``VSS`` drop at the stages that cause them, and adds a metal-only stage. The
job was reviewed once for faults in ordinary operation, at mode changes and
against the budgets, and gave DR20 to DR25. The table gives them in the same
form as section 2.

===== ======================================== ====== ========================================= ==========================================
Id    Failing case                             Sev.   Fix                                       Covered by
===== ======================================== ====== ========================================= ==========================================
DR20  Spare flops left unclocked, with SE and  high   A spare flop is an ordinary scan flop     The scan rules, the floorplan check and
      SI tied and on no chain, stop the stitch        whose D alone is tied. It is clocked from CI's enable check on the release 1.2
      stage (their clock reaches no group             an ungated clock of the nearest stagger   run, and the scan shift simulation
      mux), and stitched later they fail the          group, takes that group's scan enable     through the longer chains.
      scan rules, the floorplan check and CI's        and is stitched into its chains, which
      constant-enable check.                          stay balanced within one flop.
DR21  A dont_touch spare flop stops the tree   high   dont_touch holds the spare gates and tie  The tree and ECO stages of the release
      builder, and an unclocked one breaks the        cells only. Spare flops are held by       1.2 run, with the spares checked after
      register walks of the balance and ECO           fixed placement and are ordinary sinks of every stage.
      stages (a tie cell read as a clock              the tree.
      driver, or a register without an
      arrival).
DR22  A second ``VSS`` strap under the east    medium The grid is changed where the IR map      The IR estimate at global routing against
      bump column does not fit inside the die         shows the drop, with bumps, die and       full_08's, and the sign-off drop with its
      at the 10 um pitch, and the worst               supply pins kept. ``VSS`` must be at most worst points, in the release 1.2 record.
      ``VSS`` point (2.351%) lies 168 um away         2.257% at sign-off and 2.159% on the
      at the north edge, so that change would         estimate at global routing.
      cure nothing.
DR23  A metal-only variant judged by the       medium The variant is judged by a whole sign-off The trial's sign-off run in the release
      frozen comparison alone passes a routing        run under its own configuration, with the 1.2 record.
      with shorts, since that comparison reads        same limits and a frozen table that keeps
      cells, places, pins and outline only.           base layers, pins and outline.
DR24  A spare flop taken into a fix with its   medium Covered by DR20. Every spare flop is on   The scan rules and chain lengths on the
      SE tied and on no chain breaks full             its chain from the start, so a fix        trial variant.
      scan, and adding it to a chain later            rewires only its D and Q.
      unbalances the chains.
DR25  A rebuilt tree moves the mean            medium That arrival stays within 10 ps of        Both releases' arrivals side by side in
      ``core_clk`` arrival at the port                release 1.1's, or the integration notes   the release 1.2 record.
      registers (357.7 ps at SS in release            and the timing model give the new figure
      1.1), which the chip matches at the             as a change of interface.
      neighbours.
===== ======================================== ====== ========================================= ==========================================

The release 1.2 run (runs/release_1.2.rst) covers DR20, DR21, DR22 and
DR25. Its scan rules, floorplan check and scan shift simulation passed
with the 48 spare flops on their chains, its tree and ECO stages ran with
the spares checked after every stage, its drop is 1.437% on ``VDD`` and
1.295% on ``VSS`` with the worst points given, and its mean port register
arrival is 355.1 ps at SS against release 1.1's 357.7 ps. The metal-only
trial (runs/metal_trial_1.rst) covers DR23 and DR24. Its whole sign-off
run passed routing, DRC, LVS, equivalence and timing with the frozen table,
and the scan rules held 16 chains of 884 or 885 flops.

The release 1.3 run (runs/release_1.3.rst) carries the fixes of DR20 to
DR25 unchanged. Its first build stopped when the test net stage resized a
spare flop that ended a chain, which the spare check caught; with the
stitch keeping spare flops off chain ends (commit 2ea4c80) every stage's
spare check passed. Its drop is 1.343% on ``VDD`` and 1.294% on ``VSS``,
and its mean port register arrival is 355.2 ps at SS.
