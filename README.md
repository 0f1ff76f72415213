# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![placed layout](runs/place_01.png)

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants. The flow runs from synthesis through scan stitching, the clock tree
and global routing. Detailed routing stops on SRAM pin access (see Status),
so no GDS, hand-off view or whole sign-off run exists yet.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | -36.1 ps at global route, three clock gate enables (+10.7 ps after the tree) | route_01b, cts_01 |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 | 91,348 placed before the tree (taps excluded) | place_01 |
| Utilization | 48% | 48% at floorplan, 52% placed, 56% after the tree and hold repair (open) | place_02, cts_01 |
| SLVT share | at most 35% | 6.3% of cells after the tree | cts_01, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 174.8 ps (open) | cts_01, scripts/clock_skew.tcl |
| Static IR drop | 2.4% at the workload | not yet measured | |
| Shift IR drop | 2.4% | 0.59% VDD, 0.70% VSS (trial, placement parasitics) | cts_01 database, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | -4.5 ps at global route (func, SS and FF); shift and capture repaired at FF | route_01b, cts_01 |

## Status

Closed:
- Specification (doc/spec.rst), interface (doc/interface.rst), unit contracts
  (doc/units.rst), design review table (doc/design_review.rst) and
  integration notes (doc/integration.rst).
- Reference model and generated test cases (model/, tests/cases/).
- Full-size RTL with two lanes; `signoff run --only lock,design,bench,coverage,mutants`
  passes (twelve bench runs, 26 of 30 and 18 of 20 mutants caught; the
  survivors are listed with their reasons in the specification, section 11).
- Scan: sixteen chains of 881 to 882 flops in four groups with three lockup
  latches, stitched by the flow after global placement, constrained by
  constraints/scan.sdc and held to the floorplan and scan rules in CI.
- Own checks: test clock controller (scripts/check_test_clocks.sh), four-state
  reset simulation (scripts/reset_xcheck.sh), floorplan and chain rules
  (scripts/check_floorplan.tcl), skew (scripts/clock_skew.tcl), SLVT share and
  utilization (scripts/check_cells.tcl), shift IR drop (scripts/shift_ir.sh)
  and the scan shift simulation (scripts/scan_shift_sim.sh).

Open:
- Detailed routing stops with DRT-0255 on data pins of the above-line SRAMs
  (and of the rate tables in one attempt) in its first iteration. The
  failing router workers have an edge within 0.55 um of the pin edge. With
  those macros moved by a fraction of a micron in a copy of the database,
  the first routing iteration completed without the error, so the macro
  placement is to keep pin edges clear of worker edges (runs/route_01.rst). The ECO stage,
  fill, GDS, hand-off views and the whole sign-off run (`make signoff`) are
  scripted but have not run. RTL freeze is not declared.
- core_clk skew is 174.8 ps against 80 ps: the clock gates' subtrees are
  balanced only coarsely against each other (runs/cts_01.rst). It also
  costs the hold buffers on the scan paths and the one setup miss at a
  clock gate enable.
- Utilization is 56% after the tree against 48% (signoff/pending).
- The SRAM hold mutant (shift mode only) has no test.
- The scan shift simulation passed on the netlist after the tree and hold
  repair (4_4_capture_hold, 42,203 bits unloaded without error, 448 flops
  capturing unknown values), not on a final netlist.
- CI takes over 30 minutes on a clean clone, above the 20-minute aim, mostly
  in timing-driven global placement of 91,000 cells.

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
project's own checks (scripts/signoff.sh). `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml. `build/` holds every
run and is never committed.
