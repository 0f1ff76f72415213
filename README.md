# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![full_01 final layout](runs/full_01.png)

*full_01 final layout (6_final, flow 82ea41d): the eight SRAMs on the north
edge, 109,254 cells and 134,288 filler and decap cells.*

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants, and is frozen at commit 0da915a (doc/spec.rst, section 12). The
first full pass (full_01, runs/full_01.rst) runs from the floorplan through
the clock tree, routing, fill, GDS, LEF and Liberty at SS and FF, and the
whole sign-off run (`make signoff ECO_ROUNDS=0`, flow 82ea41d, run B):
`SIGNOFF FAIL`, with 24 checks passed, among them routing, DRC and LVS,
and ir, slack, clocks and electrical failed. Every failing item is in
signoff/pending with its figure. The routed block went to sign-off
unrepaired, since the ECO round on the routed database does not yet work.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | -13.3 ps on 3 endpoints (sign-off, func, SS) | full_01 sign-off run B, flow 82ea41d |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 | 109,254 cells final (taps, fill excluded) | full_01 sign-off run B |
| Utilization | 48% | 47.96% at floorplan, 56.26% final (open) | full_01 run B, scripts/check_cells.tcl |
| SLVT share | at most 35% | 6.08% of cells, final | full_01 run B, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 146.6 ps on final parasitics (open) | full_01 run B, scripts/clock_skew.tcl |
| Static IR drop | 2.4% at the workload | VDD 2.07%, VSS 2.46% (open) | full_01 sign-off run B |
| Shift IR drop | 2.4% | VDD 0.62%, VSS 0.72% on the final netlist | full_01 run B, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | -5.4 to -60.1 ps, every mode and corner (open) | full_01 sign-off run B |

Slack, IR, utilization, place count and skew figures come from the whole
sign-off run B of full_01 and the project's checks beside it (flow
82ea41d, runs/full_01.rst, section 8); the others from the runs named.

## Status

Closed:
- Specification (doc/spec.rst), interface (doc/interface.rst), unit contracts
  (doc/units.rst), design review table (doc/design_review.rst) and
  integration notes (doc/integration.rst).
- Reference model and generated test cases (model/, tests/cases/).
- Full-size RTL with two lanes, frozen at 0da915a; `signoff run --only
  lock,design,bench,coverage,mutants` passes (twelve bench runs, 26 of 30
  and 18 of 20 mutants caught; the survivors are listed with their reasons
  in the specification, section 11).
- Scan: sixteen chains of 881 to 882 flops in four groups with three lockup
  latches, stitched by the flow after global placement, constrained by
  constraints/scan.sdc and held to the floorplan and scan rules in CI.
- SRAM pin access: the macro row is placed so that every SRAM pin lies on an
  M4 track; detailed routing of full_01 converged to no violation in six
  iterations (runs/full_01.rst, sections 4 and 5).
- Whole sign-off run of the full-size block (full_01 run B, flow 82ea41d):
  routing, DRC, LVS, structure, crossings, placement, grid, macros, power,
  equivalence and gate simulation pass. The ECO stage and the final stage
  extract in a way that keeps the router's patches (runs/full_01.rst,
  section 7).
- Own checks, all run on the final database and netlist of full_01 run B:
  test clock controller (scripts/check_test_clocks.sh), four-state reset
  simulation (scripts/reset_xcheck.sh), floorplan and chain rules
  (scripts/check_floorplan.tcl, scripts/check_scan.tcl), scan shift
  simulation through all sixteen chains (scripts/scan_shift_sim.sh), shift
  IR drop (scripts/shift_ir.sh) and SLVT share (scripts/check_cells.tcl)
  pass; skew (scripts/clock_skew.tcl) and utilization fail (below).

Open (signoff/pending):
- Setup -13.3 ps on 3 endpoints and hold -5.4 to -60.1 ps in every mode
  and corner: the routed block went to sign-off unrepaired
  (`ECO_ROUNDS=0`). The ECO round's incremental detailed route rerouted
  the whole die when it last ran (runs/full_01.rst, section 6), in a
  session whose extraction had dropped the router's patches; it has not
  run since that fault was fixed.
- Slew: 0.75 ns on the static test_mode net (one BUFx2 port buffer to 12
  loads); clock slew 217 ps at TT against 60 ps on 293 register clock
  pins behind a repair wire buffer on a clock gate's leaf net.
- Port skew 49.6 ps against 47.15 ps on one core_clk input register.
- Static IR drop on VSS 2.46% against 2.4%.
- core_clk skew is 146.6 ps against 80 ps: the clock gates' subtrees are
  balanced only coarsely against each other, and the tree costs about
  15,000 hold buffers (runs/cts_01.rst, runs/full_01.rst).
- Utilization is 56.26% against 48%.
- The SRAM hold mutant (shift mode only) has no test.
- CI takes about 30 minutes on a clean clone, above the 20-minute aim,
  mostly in timing-driven global placement of 91,000 cells.

## Use

Required tools, all on the machine image: `signoff` (the sign-off command,
which alone decides sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs:

    scripts/ci.sh

Flow targets, each stage rebuilt when its inputs' content changes:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) and
`make signoff`, which builds everything and runs the whole sign-off and the
project's own checks (scripts/signoff.sh); its first run, or one with
`SIGNOFF_RECORD=1`, writes the figures that later runs are compared with to
runs/signoff.csv. `ECO_ROUNDS=0` on any of them passes the routed database
to fill unrepaired, as full_01 did; the default of one ECO round has not
yet completed on the full block. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml. `build/` holds every
run and is never committed.
