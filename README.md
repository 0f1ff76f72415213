# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![Release 1.3 placement by unit](runs/release_1.3_units.png)

*Release 1.3 final placement (6_final of the release run at 66a8bd5, 377
rows, 409.32 x 103.95 um), cells coloured by unit: directional lanes,
non-directional, filter intra, edge, input, sequencer, source, cost, rank
and output; the eight SRAMs in the row on the north edge, pins in red.*

Releases 1.0 to 1.2 are built from the RTL frozen at commit 0da915a.
Release 1.3 carries the input unit's change of commit 2305d2e
(doc/spec.rst, section 12), the only RTL change since.

## Releases

A release is one `make signoff SIGNOFF_RELEASE=1` and one `make handoff`
on a fresh clone with an empty build/, and is named by the commit that was
built, because a clone carries no tags.

| Version | Commit built | Die | Utilization | Verdict | Record |
|---|---|---|---|---|---|
| 1.0 | 87fa597 | 414.72 x 105.30 um, 43,670 um2 | 46.91% | SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels | runs/release_1.0.rst |
| 1.1 | 5dc2c4f | 409.32 x 103.95 um, 42,549 um2 | 48.27% | SIGNOFF PASS ime_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels | runs/release_1.1.rst |
| 1.2 | ae93b88 | 409.32 x 103.95 um, 42,549 um2 | 48.13% | SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels | runs/release_1.2.rst |
| 1.3 | 66a8bd5 | 409.32 x 103.95 um, 42,549 um2 | 48.39% | SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels | runs/release_1.3.rst |

Any release is rebuilt from its commit:

    git clone <repository> release && cd release
    git checkout 66a8bd5    # or ae93b88, 5dc2c4f, 87fa597 for releases 1.2 to 1.0
    make signoff SIGNOFF_RELEASE=1
    make handoff RUN=release_1.3    # or RUN=release_1.2, release_1.1, release_1.0

For release 1.0 that took 3 h 24 min at eight threads and gave the verdict
above with every own check passing and the record check equal (19 of 19
figures); the hand-off check passed at SS, TT and FF (48, 20 and 20
items). Commit 6564c35, which adds its record, changes only README.md,
doc/integration.rst and runs/.

Release 1.1 is the same RTL in a core of 377 rows (409.32 x 103.95 um
die, 42,549 um2), sized for the 48.0% to 48.5% utilization that the
requirements and the specification (section 8.1) set, with the macros and
pins where release 1.0 had them. Its release run took 4 h 38 min at eight
threads and gave the verdict above with every own check passing,
utilization 48.27% by the two-sided check on its final database, and the
record check equal (19 of 19 figures, against full_08's record run); every
stage's database equals full_08's, and the hand-off check passed at SS, TT
and FF (48, 20 and 20 items). The sign-off command's lock check is not
applicable in a clone outside the project's folder; `signoff lock` in the
project's working tree, with the same tb/, passes. From 5dc2c4f to the
commit that adds its record only README.md, doc/, runs/ and the
diagnostic scripts/scan_unknowns.sh with its probe module change.

Release 1.2 adds spare cell islands, the tree stage's balance and SRAM
clock feed, and M5 to M7 straps to release 1.1's block, with the same RTL,
outline, pins, macros and bumps. Its stages were built on a fresh clone of
0d33351 with an empty build/. The sign-off command refuses to write its
record under the release bars, so a record run on the same databases
wrote runs/signoff.csv, which ae93b88 adds, and the release sign-off ran
on ae93b88 (runs/release_1.2.rst, sections 1 and 2). Every own check
passed. Against release 1.1 the static drop fell to 1.437% and 1.295%
(from 2.248% and 2.351%), the skew to 61.6 ps (69.3), and the clock slew
at TT to 40.8 ps (48.9). Hold at FF is +9.6 ps in every mode, and setup
+12.7 ps.

Release 1.3 is release 1.2's block with the input unit's RTL change, the
capture mode's bounds on the shift enable tree and hand-off SDCs in ps.
It was built on a fresh clone of main with an empty build/. A record
run of its own wrote runs/signoff.csv, which 66a8bd5 adds, and the
release sign-off ran on 66a8bd5 (runs/release_1.3.rst, sections 1 and
2). Every own check passed, and the hand-off check read
each delivered SDC into the timer. Against release 1.2 the skew fell to
44.7 ps (61.6), hold at FF rose to +10.0 ps (+9.6), setup to +13.3 ps
(+12.7), and the clock slew at TT rose to 47.8 ps (40.8). The capture
mode's enable tree reaches the scan flops 484.6 to 1024.2 ps after its
controller's edge at SS, with +1553.3 ps of slack on its maximum and
+3733.5 ps on its minimum (section 5).

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | +13.3 ps setup (func, SS); every mode and corner passes | release 1.3 sign-off run |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run in the release 1.3 sign-off run |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 (plan corrected to about 100,000) | 101,315 cells on the final database (taps, ties, fill excluded) | release 1.3 6_final, scripts/check_cells.tcl |
| Die area | at most 43,700 um2 | 42,549 um2 (409.32 x 103.95 um) | release 1.3 floorplan, scripts/check_floorplan.tcl |
| Utilization | 48% (48.0% to 48.5%, specification section 8.1) | 48.39% | release 1.3 6_final, scripts/check_cells.tcl |
| SLVT share | at most 35% | 9.69% of cells | release 1.3 6_final, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 44.7 ps | release 1.3 6_final, scripts/clock_skew.tcl |
| Insertion delay at SS | at most 450 ps | 358.4 to 403.1 ps at the registers | release 1.3 6_final, scripts/clock_skew.tcl |
| Port skew, core_clk at SS | 47.15 ps | 17.8 ps | release 1.3 sign-off run |
| Static IR drop | 2.4% at the workload | VDD 1.343%, VSS 1.294% | release 1.3 sign-off run |
| Shift IR drop | 2.4% | VDD 0.354%, VSS 0.357% on the final netlist | release 1.3, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | +10.0 ps at FF in shift, the worst mode and corner (+16.2 func, +10.4 capture) | release 1.3 sign-off run |
| Shift enable tree in capture | within the dead period: at most 2.5 ns, at least -3.75 ns (specification section 7) | 484.6 to 1024.2 ps to the scan flops at SS; worst slack +1553.3 ps on the maximum, +3733.5 ps on the minimum | release 1.3 sign-off run; tree delays by scripts/read_timing.tcl on its parasitics |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 0.2959 ns against 0.32 at SS, capacitance 18.22 fF against 23.04 | release 1.3 sign-off run |
| Clock slew | 60 ps at TT | 47.8 ps, 0 of 14,175 register clock pins over | release 1.3 sign-off run |

Every release 1.3 figure comes from its release run (runs/release_1.3.rst,
sections 3 to 5), the others from the runs named. The margins of releases
1.2 and 1.3 side by side are in runs/release_1.3.rst, section 6 (those of
releases 1.0 to 1.2 in runs/release_1.2.rst, section 6): every hold
margin at FF is at or above release 1.2's; the clock slew at TT, capture
setup, power and utilization are thinner, each passing.

## Status

Closed:
- Specification (doc/spec.rst), interface (doc/interface.rst), unit contracts
  (doc/units.rst), design review table with DR1 to DR13 and R1 to R4
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model and generated test cases (model/, tests/cases/).
- Full-size RTL with two lanes, frozen at 0da915a. In the full_07 sign-off
  run the bench, coverage (99.8% of lines, 99.1% of branches by the
  design's own bench), mutants (26 of 30, and 18 of 20 in control logic,
  by the design's own bench; the freed SRAM enable in shift among the
  caught ones, by the capture run with the macro pin watch), equivalence,
  gate simulation and the four project faults pass.
- Scan: sixteen chains of 881 to 882 flops in four groups with three lockup
  latches, ordered by clock gate and place inside each group. SI checks are
  false in func and capture, where every scan enable is a constant 0;
  flow/ci_check.tcl fails unless it is, in CI.
- Outline and clock tree: utilization 46.91%, skew 59.1 ps, insertion
  delay 359.8 to 418.9 ps at SS, port skew 23.3 ps, clock slew 50.2 ps at
  TT (full_07).
- Setup and hold in every mode and corner, slew and capacitance, static
  IR drop on both rails, routing, DRC, LVS (full_07).
- ECO stage: shift and capture hold repaired on the routed block at FF and
  SS, one session a mode and corner, and one incremental round that routed
  the 494 touched nets and kept every other wire (runs/full_07.rst,
  section 4).
- Hand-off set: `make views` and `make handoff` (GDS, LEF, Liberty at SS,
  TT and FF, netlists, SPEF, SDC by mode, manifest) with its own check,
  which fails on damaged copies (scripts/fault_handoff.sh). On the full_07
  set the check passes at SS, TT and FF (48, 20 and 20 items).
- Release 1.0: one `make signoff SIGNOFF_RELEASE=1` on a fresh clone of
  87fa597 with an empty build/, SIGNOFF PASS and every own check passing,
  and its hand-off set checked (runs/release_1.0.rst).

Closed for release 1.1 (runs/full_08.rst, runs/checks_1_1.rst):
- Utilization check two-sided (48.0% to 48.5%), floorplan check against
  the specification's outline (rows, core, die, macro row, pin spans), and
  the IR feed points compared with the build's own power stage in CI and
  at sign-off; each shown failing on a bad input. Design review rows DR14
  to DR19.
- Outline of 377 rows with no pin or macro moved against release 1.0; bump
  array kept at release 1.0's phase as far as the die allows (18 bumps,
  153 and 153 feed points); M8 pairs with a VSS strap along the core's top
  edge, which brought the estimated VSS drop back to within 2% of release
  1.0's. full_08 reached global routing without overflow at +30.0 ps of
  setup, and routed with no violation.
- ECO stage: its detailed route runs in sessions of its own on the saved,
  repaired database, and after DRT-1231 (a pin of an untouched net without
  access point) the next attempt also routes the nets of that pin's cell;
  full_08 routed clean in the second attempt (runs/full_08.rst, section 6).
- Test-mode hold timed and repaired again on the routed ECO database (stage
  5_3_test_eco), after full_08's first sign-off run failed shift hold at FF
  by 2.7 ps at two scan inputs: the ECO's functional round had rerouted an
  upsized SRAM clock driver's net, and a hold session cannot see the true
  delay of a buffer that splits a routed net (section 7).
- full_08 signed off: SIGNOFF PASS (29 passed) in its record run, every own
  check passing, utilization 48.27%, skew 69.3 ps, hold at FF +13.6,
  +10.0 and +9.9 ps in func, shift and capture; runs/signoff.csv holds its
  figures, and its margins stand beside release 1.0's in section 8 of its
  record (scripts/margin_table.py).

- Release 1.1: one `make signoff SIGNOFF_RELEASE=1` on a fresh clone of
  5dc2c4f with an empty build/, SIGNOFF PASS and every own check passing,
  utilization 48.27%, every stage equal to full_08's, and its hand-off set
  checked (runs/release_1.1.rst).
- The scan shift simulation's 416 unknown captures (288 in release 1.0)
  traced by scripts/scan_unknowns.sh: SRAM read data registers clocked
  while their idle macro's output is unknown, a count that follows the
  random load pattern (runs/full_08.rst, section 10).

Closed for release 1.2 (runs/full_09.rst,
runs/release_1.2.rst; specification sections 8.4, 8.5 and 9; design
review rows DR20 to DR25):
- Spare cells: 24 islands of 18 LVT cells (432 cells, 52.5 um2) with their
  own tie cells, gates and ties dont_touch, 48 spare scan flops clocked
  ungated and stitched into their groups' chains (16 chains of 884 or
  885). Every stage from the stitch on checks the spares against the
  manifest before it saves, and tests/faults/spares.sh shows the check
  failing on a resized and on a moved spare, and on a spliced spare
  inverter pair unless the manifest marks the pair used.
  scripts/nearest_spares.tcl lists the spares near a cell or point for a
  metal fix.
- Tree stage: balance chains sized on measured delays and split by place,
  a slew guard on the delay cells, branches held to 50 fF, SRAM clocks fed
  by channel. Release 1.2 reads 61.6 ps of skew and 40.8 ps of clock slew
  at TT.
- Grid: M5 to M7 straps added where release 1.1's drop was worst; M8, M9,
  bumps, feed points and supply pins unchanged. Release 1.2's static drop
  is `VDD` 1.437% and `VSS` 1.295%.
- West pins held by their centres (2.460 to 102.876 um), pitch (2.688 to
  2.736 um) and M4 tracks; tests/faults/move_pin.tcl makes the bad input.
- Release 1.2 signed off (runs/release_1.2.rst).

Closed for release 1.3 (runs/release_1.3.rst):
- Input unit (commit 2305d2e): words taken before a core reset take
  effect, including those held behind a waiting header; the `reset_core`
  case shows the fault on the old RTL (interface, section 8.1), and
  passes on release 1.3's RTL and on its synthesised and final netlists.
- Shift enable (commit e313ead): the capture mode times the enable tree
  from the test clock controller to every SE pin and SRAM hold against
  the dead period (specification, section 7). On release 1.3's final
  database the tree reaches the scan flops 484.6 to 1024.2 ps after its
  controller's edge at SS (267.0 to 623.0 at FF), with +1553.3 ps of
  slack on the maximum and +3733.5 ps on the minimum.
- Hand-off SDCs (commit f60b043) written in ps and fF, the kit's units;
  the hand-off check reads each into the timer with the delivered
  netlist and the kit's libraries, and passed on release 1.3's set in
  every mode.
- Scan stitch (commit 2ea4c80): no chain ends on a spare flop, so that
  the link to a scan output port never sizes a spare up.
- Metal-only stage: `make metal-eco METAL_EDIT=file METAL_VARIANT=name`
  (flow/metal_eco.tcl) reconnects placed cells only, stops on any cell
  added, moved or resized, routes the touched nets and writes a variant
  with its own final database, GDS and spare manifest, in which the
  spares that the edit rewired are marked used.
  signoff/ime_array_metal.toml judges it by a whole sign-off run with a
  [frozen] table (base layers, pins, outline; M1 to M7 and vias may
  change). Its first trial is recorded in runs/metal_trial_1.rst.
- Release 1.3 signed off (runs/release_1.3.rst).

Open:
- eco/metal_trial.tcl, the edit of the first metal-only trial, names
  cells and nets of release 1.2's final database and runs only there: on
  release 1.2's build (commit ae93b88) with the metal-only scripts of
  commit c7e49c8 (runs/metal_trial_1.rst, section 1). Release 1.3 does
  not need it, and neither the build nor CI runs it. That trial routed
  clean and gave `SIGNOFF PASS ime_array-trial: 29 passed` under
  signoff/ime_array_metal.toml, with 0 cells added, moved or resized and
  6 nets rerouted. It ran by hand, so `make metal-eco` and the own checks
  of scripts/signoff.sh on a variant folder are not yet run as such, and
  no metal-only variant of release 1.3 has been made. The route changed
  vias on two nets that the edit did not touch, one a clock net. A
  variant's route needs about 39 GB.
- Thinner margins of release 1.3 than release 1.2's, each passing
  (runs/release_1.3.rst, section 6): clock slew at TT 47.8 ps (40.8),
  capture setup +614.1 ps (+619.4), power 58.92 mW (58.56), utilization
  48.39%, 0.11 points from the top of its band. The thinnest margins are
  hold at FF, +10.0 ps in shift and +10.4 ps in capture, and setup,
  +13.3 ps.
- The ECO stage's first route attempt stops with DRT-1231 at a flop's SE
  pin on some builds (full_09, release 1.3); the fall-back attempt routes
  it, and the cause was not traced.
- At the release bars, which count the design's own bench alone, mutant
  11 (the SRAM enable freed in shift, `~test_se` stuck at 1 in
  `u_source.u_bank3.macro_enable`) survives; the capture run with the
  macro pin watch (an extra bench), the project fault `sram_enable_freed`
  and the scan shift simulation catch it. The mutant bars pass.
- The chip's clock edges at the block's pins can eat the hold margins
  (doc/integration.rst, section 4.1).

## Use

Required tools, all on the machine image: `signoff` (the sign-off command,
which alone decides sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3.

`scripts/scan_unknowns.sh NETLIST CHAINS` runs the scan shift
simulation with a probe beside the testbench and lists each flop that
captures an unknown value, with its cause (an unknown clock or data).

Spare cells (doc/spec.rst, section 8.5) are checked against the manifest
of the stitch stage by every later stage before it saves, and by `make
check-spares CHECK_STAGE=stage`; tests/faults/spares.sh shows the check
failing on a resized and on a moved spare, and on a spliced spare inverter
pair unless the manifest marks the pair used. For a metal-only fix,

    NEAR='u_rank.record_valid$_SDFF_PP0_' STAGE=6_final FLOW_DIR=build/flow \
      openroad -no_init -no_splash -exit scripts/nearest_spares.tcl

lists the spares nearest a cell (or `NEAR='x y'` in um), with the pins
that are tied or open and so free to rewire (`MASTER='NAND2*'` narrows the
list).

`make ir-estimate` and `make reads` (with `READ_STAGE`, default 5_1_grt)
give the static IR drop estimate and the slack, slew and capacitance of
every mode and corner before detailed routing. `make congestion-map
PICTURE=runs/NAME` draws the global route's usage of each gcell in
NAME_congestion.png, routed demand over the tracks that the power grid,
the macros and the layer adjustment leave, with every layer's mean and
peak and its count of gcells over 90% and over 100%.

The test command, which CI runs:

    scripts/ci.sh

Flow targets, each stage rebuilt when its inputs' content changes:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by
mode), `make handoff` (the views in build/handoff with a manifest and the
set's own check), `make pictures` and
`make signoff`, which builds everything and runs the whole sign-off and the
project's own checks (scripts/signoff.sh); its first run, or one with
`SIGNOFF_RECORD=1`, writes the figures that later runs are compared with to
runs/signoff.csv, and `SIGNOFF_RELEASE=1` adds the release bars. `ECO_ROUNDS=0` on any of them passes the routed database
to fill with only the router's marked nets rerouted; the default is one ECO
round (stage 5_3_eco), followed by one pass of test-mode hold repair on the
routed ECO database (stage 5_3_test_eco, added in full_08), each routing
its edits in sessions of their own. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml, and
`make check-power-sources`, which CI and `make signoff` run, fails when the
build's own power stage gives different ones. `build/` holds every
run and is never committed.
