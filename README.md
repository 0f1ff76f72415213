# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![full_07 placement by unit](runs/full_07_units.png)

*full_07 final placement (6_final, flow 847d157), cells coloured by unit:
directional lanes, non-directional, filter intra, edge, input, sequencer,
source, cost, rank and output; the eight SRAMs in the row on the north
edge, pins in red.*

The RTL passes its testbench, coverage and mutants, and is frozen at
commit 0da915a (doc/spec.rst, section 12).

## Releases

A release is one `make signoff SIGNOFF_RELEASE=1` and one `make handoff`
on a fresh clone with an empty build/, and is named by the commit that was
built, because a clone carries no tags.

| Version | Commit built | Die | Utilization | Verdict | Record |
|---|---|---|---|---|---|
| 1.0 | 87fa597 | 414.72 x 105.30 um, 43,670 um2 | 46.91% | SIGNOFF PASS ime_array: 30 passed; not applicable: frozen, antenna, rebuilt, levels | runs/release_1.0.rst |

Any release is rebuilt from its commit:

    git clone <repository> release && cd release
    git checkout 87fa597
    make signoff SIGNOFF_RELEASE=1
    make handoff RUN=release_1.0

For release 1.0 that took 3 h 24 min at eight threads and gave the verdict
above with every own check passing and the record check equal (19 of 19
figures); the hand-off check passed at SS, TT and FF (48, 20 and 20
items). Commit 6564c35, which adds its record, changes only README.md,
doc/integration.rst and runs/.

Release 1.1 is in progress on main: the same RTL in a core of 377 rows
(409.32 x 103.95 um die, 42,549 um2), sized for the 48.0% to 48.5%
utilization that the requirements and the specification (section 8.1) set,
with the macros and pins where release 1.0 had them. Its implementation
run is full_08 (runs/full_08.rst); its release run has not been made yet.
The targets table below gives release 1.0's figures until full_08 has its
own from a whole sign-off run.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | +15.6 ps setup (func, SS); every mode and corner passes | full_07 sign-off run |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run in the full_07 sign-off run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 (plan corrected to about 100,000) | 101,368 cells on the final database (taps, fill excluded) | full_07 6_final, scripts/check_cells.tcl |
| Die area | at most 43,700 um2 | 43,670 um2 (414.72 x 105.30 um) | full_07 floorplan (unchanged since full_02) |
| Utilization | 48% | 46.91% | full_07 6_final, scripts/check_cells.tcl |
| SLVT share | at most 35% | 8.13% of cells | full_07 6_final, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 59.1 ps final; 59.1 ps routed, extracted, before the ECO stage | full_07, scripts/clock_skew.tcl |
| Insertion delay at SS | at most 450 ps | 359.8 to 418.9 ps final, trunk wires included | full_07 6_final, scripts/clock_skew.tcl |
| Port skew, core_clk at SS | 47.15 ps | 23.3 ps | full_07 sign-off run |
| Static IR drop | 2.4% at the workload | VDD 2.213%, VSS 2.257% | full_07 sign-off run |
| Shift IR drop | 2.4% | VDD 0.433%, VSS 0.376% on the final netlist | full_07, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | func +14.7 ps, shift +4.9 ps, capture +6.1 ps (all at FF, the worst corner) | full_07 sign-off run |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 0.3148 ns against 0.32 at a clock gate's SE at SS, capacitance 18.6 fF against 23.04 | full_07 sign-off run |
| Clock slew | 60 ps at TT | 50.2 ps, 0 of 14,118 register clock pins over | full_07 sign-off run |

Each figure above was measured again, equal, by the release 1.0 run
(runs/release_1.0.rst, section 4). Every full_07 figure comes from its whole sign-off run and the project's
checks beside it (`make signoff SIGNOFF_RECORD=1`, runs/full_07.rst,
sections 5 and 6, runs/signoff.csv written by it, and equal in the release
bars run of section 7), except the skew before
the ECO stage, which is from section 3 of that record; the others from the
runs named.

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

Open:
- full_08's ECO stage, its whole sign-off run with the record of the new
  figures (runs/signoff.csv), then the release 1.1 run from a fresh clone.
  The routed, extracted block read 80.7 ps of skew against 80, from the
  SRAM clocks of group 1 on one far-reaching tree net, and three slew pins
  up to 330 ps against 320 at SS; the ECO stage now upsizes that net's
  driver and repairs slew (runs/full_08.rst, section 5). Its detailed route
  then stops on a pin without access point (DRT-1231, a scan flop's SE
  pin), and retries in the same session kept 585 violations, so the
  stage stops on that error until its second route runs in a session of
  its own or the new cells keep off that pin (section 6). An SRAM clock
  feed chosen by load and distance at the tree stage, the cure at the cause
  of the skew, is not made yet.
- Sign-off has not been run on the 377-row block, so none of its figures
  is in the targets table yet. On the ECO database that the first retry left,
  scripts/check_cells.tcl read 48.26% of utilization and 8.04% SLVT
  (runs/full_08.rst, section 6).
- At the release bars, which count the design's own bench alone, mutant
  11 (the SRAM enable freed in shift, `~test_se` stuck at 1 in
  `u_source.u_bank3.macro_enable`) survives; the capture run with the
  macro pin watch (an extra bench), the project fault `sram_enable_freed`
  and the scan shift simulation catch it. The mutant bars pass (26 of 30,
  18 of 20 in control logic).
- Thin margins of release 1.0, each passing: shift hold +4.9 ps and capture
  hold +6.1 ps at FF, SE slew 0.3148 ns against 0.32 ns, setup +15.6 ps at
  SS, VSS drop 2.257% against 2.4% (runs/full_07.rst, section 8; the same
  in runs/release_1.0.rst, section 7). The chip's clock edges at the
  block's pins can eat the hold margins (doc/integration.rst, section 4.1).

## Use

Required tools, all on the machine image: `signoff` (the sign-off command,
which alone decides sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3.

`make ir-estimate` and `make reads` (with `READ_STAGE`, default 5_1_grt)
give the static IR drop estimate and the slack, slew and capacitance of
every mode and corner before detailed routing.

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
round, which full_07 ran. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml, and
`make check-power-sources`, which CI and `make signoff` run, fails when the
build's own power stage gives different ones. `build/` holds every
run and is never committed.
