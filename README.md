# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![full_01 after global routing](runs/full_01_grt.png)

*full_01 after global routing and its repair (5_1_grt, flow d37cd0a): the
eight SRAMs on the north edge, 109,254 cells.*

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants, and is frozen at commit 0da915a (doc/spec.rst, section 12). The
first full pass (full_01, runs/full_01.rst) runs from the floorplan through
the clock tree, global routing without overflow and detailed routing to no
violation. Extracted, the routed block misses setup by 13.3 ps and hold by
16.8 ps; the ECO round did not complete, and the unrepaired routed block
went on to fill, GDS, LEF and Liberty at SS and FF (`make views
ECO_ROUNDS=0`, flow 2a4b4f1). No whole sign-off report exists yet.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | -13.3 ps routed and extracted, before the ECO's repair (+5.0 ps at global route) | full_01, 5_3_eco log (flow 7fbdf2c) and 5_1_grt |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 | 91,348 placed before the tree (taps excluded); 109,254 cells after global route | place_01, full_01 |
| Utilization | 48% | 47.96% at floorplan, 52% placed, 56% after global route (open) | full_01 |
| SLVT share | at most 35% | 6.3% of cells after the tree | cts_01, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 161.7 ps at global route (open) | full_01 5_1_grt, scripts/clock_skew.tcl |
| Static IR drop | 2.4% at the workload | not yet measured | |
| Shift IR drop | 2.4% | 0.59% VDD, 0.70% VSS (trial, placement parasitics) | cts_01 database, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | -16.8 ps routed and extracted, func, SS and FF, before the ECO's hold repair (+2.0 ps at global route); shift +5.1 ps and capture +5.0 ps at FF after their repairs, placement parasitics | full_01 |

Slack figures come from the flow's own estimates and extraction, not from
sign-off.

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
- Own checks: test clock controller (scripts/check_test_clocks.sh), four-state
  reset simulation (scripts/reset_xcheck.sh), floorplan and chain rules
  (scripts/check_floorplan.tcl), skew (scripts/clock_skew.tcl), SLVT share and
  utilization (scripts/check_cells.tcl), shift IR drop (scripts/shift_ir.sh)
  and the scan shift simulation (scripts/scan_shift_sim.sh).

Open:
- Timing after routing: -13.3 ps setup on 19 endpoints and -16.8 ps hold
  on 764. The ECO's repair reached +5.9 and +5.0 ps on its own estimate,
  but its incremental detailed route rerouted the whole die from scratch
  and was stopped (runs/full_01.rst, section 6); `make ... ECO_ROUNDS=0`
  takes the routed database on unrepaired. A fresh extraction after repair, fill, final
  netlist, SPEF and SDC, GDS, LEF and Liberty at SS and FF, and the whole
  sign-off run with the project's own checks on the final netlist
  (`make signoff`) are scripted but not yet run to the end.
- core_clk skew is 161.7 ps against 80 ps: the clock gates' subtrees are
  balanced only coarsely against each other, and the tree costs about
  15,000 hold buffers (runs/cts_01.rst, runs/full_01.rst).
- Utilization is 56% after global route against 48% (signoff/pending).
- The SRAM hold mutant (shift mode only) has no test.
- The scan shift simulation passed on the netlist after the tree and hold
  repair of cts_01 (42,203 bits unloaded without error, 448 flops capturing
  unknown values), not on a final netlist.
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
runs/signoff.csv. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml. `build/` holds every
run and is never committed.
