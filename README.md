# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![full_02 placement by unit](runs/full_02_units.png)

*full_02 final placement (6_final, flow 5c69070), cells
coloured by unit: directional lanes, non-directional, filter intra, edge,
input, sequencer, source, cost, rank and output; the eight SRAMs in the row
on the north edge, pins in red.*

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants, and is frozen at commit 0da915a (doc/spec.rst, section 12). The
first full pass (full_01, runs/full_01.rst) went from the floorplan to GDS,
the views and the whole sign-off run: `SIGNOFF FAIL` (run B, flow 82ea41d),
with 24 checks passed, among them routing, DRC and LVS. The second pass
(full_02, runs/full_02.rst, flow 5c69070) rebuilds the block on the revised
outline and clock tree. It is routed with no violation and, on extracted
parasitics, +8.4 ps of setup and +11.5 ps of hold in the functional mode
at SS and FF, with 4,224 hold buffers against 14,124. Its final netlist does
not compile, since each core_clk trunk net bears its repeater's name, so
its views and sign-off run were stopped; the nets are named apart from
commit da7011e on, and the sign-off figures below are still those of
full_01.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | -13.3 ps on 3 endpoints (sign-off, func, SS, full_01); +8.4 ps routed, extracted (full_02) | full_01 sign-off run B, flow 82ea41d; full_02 5_3_eco, flow 5c69070 |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 (plan corrected to about 100,000) | 109,357 cells at global route (taps, fill excluded) | full_02 5_1_grt, scripts/check_cells.tcl |
| Die area | at most 43,700 um2 | 43,670 um2 (414.72 x 105.30 um) | full_02 floorplan, flow 5c69070 |
| Utilization | 48% | 48.23% at global route (open) | full_02 5_1_grt, scripts/check_cells.tcl |
| SLVT share | at most 35% | 6.13% of cells | full_02 5_1_grt, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 146.6 ps final (full_01); 83.6 ps routed, extracted, before the ECO stage (full_02) (open) | scripts/clock_skew.tcl |
| Insertion delay at SS | at most 450 ps | 553 to 637 ps routed, extracted, trunk wires excluded (open) | full_02 5_2_route, scripts/clock_skew.tcl |
| Static IR drop | 2.4% at the workload | VDD 2.07%, VSS 2.46% (open) | full_01 sign-off run B |
| Shift IR drop | 2.4% | VDD 0.62%, VSS 0.72% on the final netlist | full_01 run B, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | -5.4 to -60.1 ps, every mode and corner (full_01); +11.5 ps routed, extracted, func at SS and FF (full_02); shift and capture not yet measured (open) | full_01 sign-off run B; full_02 5_3_eco |

Sign-off figures come from the whole sign-off run B of full_01 and the
project's checks beside it (flow 82ea41d, runs/full_01.rst, section 8);
the full_02 figures from its stage logs and the project's scripts on its
databases (runs/full_02.rst); the others from the runs named.

## Status

Closed:
- Specification (doc/spec.rst), interface (doc/interface.rst), unit contracts
  (doc/units.rst), design review table with DR1 to DR13 and R1 to R4
  (doc/design_review.rst) and integration notes (doc/integration.rst,
  whose run-dependent figures are still full_01's).
- Reference model and generated test cases (model/, tests/cases/).
- Full-size RTL with two lanes, frozen at 0da915a; `signoff run --only
  lock,design,bench,coverage,mutants` passes. The capture run checks that
  words sent in shift never reach the SRAMs; three project faults
  (`[[fault]]` in signoff/ime_array.toml) pass the faults check.
- Scan: sixteen chains of 881 to 882 flops in four groups with three lockup
  latches, ordered by clock gate and place inside each group. SI checks are
  false in func and capture, where every scan enable is a constant 0;
  flow/ci_check.tcl fails unless it is, in CI.
- Hand-off set: `make views` and `make handoff` (GDS, LEF, Liberty at SS,
  TT and FF, netlists, SPEF, SDC by mode, manifest) with its own check,
  which passed on the full_01 set and fails on damaged copies
  (scripts/fault_handoff.sh).
- Whole sign-off run of the full-size block (full_01 run B): routing, DRC,
  LVS, structure, crossings, placement, grid, macros, power, equivalence
  and gate simulation pass, and the own checks pass except skew and
  utilization.

Open (signoff/pending):
- full_02 sign-off: the final netlist does not compile (a trunk net and
  its repeater share a name, which the own simulations caught), so the
  views and the whole sign-off run were stopped. The next pass carries the
  fix from the clock tree stage (runs/full_02.rst, section 8).
- Setup -13.3 ps and hold -5.4 to -60.1 ps in full_01's sign-off run; the
  routed block goes to sign-off unrepaired (`ECO_ROUNDS=0`). The ECO stage
  keeps 99.7% of the nets routed into its detailed route, but the router
  still visits the whole die and passed 14 GB at four threads within three
  minutes, so the round has not run to its end.
- Skew and insertion delay: the revised tree (gates at their registers and
  cloned, trunk repeaters, subtree balancing) cut the skew on the extracted
  routed block from 146.6 ps to 83.6 ps, above 80 ps. Insertion delay is
  553 to 637 ps against 450 ps: the trunk's four repeaters take 160 ps, the tree
  builder's own delay buffers up to 130 ps, and long group-tree branches
  the rest (runs/full_02.rst, section 4).
- Utilization 48.23% against 48%: the outline is at the die area goal, and
  the 183 clone gates and 2,750 balancing delay buffers outweigh the
  10,000 hold buffers saved.
- Slew on the static test nets and clock slew (full_01): cured at their
  causes in full_02 (repeaters on test_mode and scan_en, no clock net
  repair by the tree builder), to be shown by its sign-off run.
- Port skew 49.6 ps against 47.15 ps and VSS drop 2.46% against 2.4%
  (full_01).
- The ce_in-only SRAM hold mutant survives: reads without writes in shift
  leave no trace at the ports.
- CI takes about 35 minutes on a clean clone, mostly in timing-driven
  global placement.

## Use

Required tools, all on the machine image: `signoff` (the sign-off command,
which alone decides sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3.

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
runs/signoff.csv. `ECO_ROUNDS=0` on any of them passes the routed database
to fill unrepaired, as full_01 did; the default of one ECO round has not
yet completed on the full block. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml. `build/` holds every
run and is never committed.
