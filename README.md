# Mealybug-IMD intra mode estimation array

`ime_array` is the intra mode estimation array of an AV1 encoder core. For
every 8x8 or 16x16 block of 8-bit luma it predicts all 66 intra candidates
(56 directional, DC, three smooth, Paeth and five filter-intra modes), scores
each by SATD plus lambda times a tabled rate, and returns the best four. It is
one flat block in ASAP7 with eight SRAM macros, built for 943 ps (1.06 GHz) at
SS, 0.63 V, 100 C.

![full_05 placement by unit](runs/full_05_units.png)

*full_05 final placement (6_final, flow c4eafc4), cells coloured by unit:
directional lanes, non-directional, filter intra, edge, input, sequencer,
source, cost, rank and output; the eight SRAMs in the row on the north
edge, pins in red.*

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants, and is frozen at commit 0da915a (doc/spec.rst, section 12). The
fifth full pass (full_05, runs/full_05.rst; flow 3fa066e to detailed
routing, c4eafc4 from the ECO stage on) ran the whole sign-off command and
the project's own checks: `SIGNOFF FAIL` (23 checks passed; slack and
electrical failed, clocks open; routing, ir and drc failed only on pending
rows that now pass and were removed). Setup in every mode, hold in func and
capture, the static IR drop, routing, DRC and every own check pass. Three
classes remain: shift hold on scan inputs inside a group (-31.4 ps at FF),
the slew on one kept test net (0.49 ns at SS) and clock slew at the
registers of 17 wide clock gates (91.1 ps at TT). Each has its cause
found and a fix in the flow (commits 8ba3fb3, ac162c2 and f75193b: the
flow's shift sessions had left every register behind a clock gate
untimed). The seventh pass (full_07, runs/full_07.rst) carries all three
and has not reached sign-off.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, core_clk at SS | 943 ps | +19.7 ps setup (func, SS); every mode and corner passes | full_05 sign-off run |
| Lane-cycles per 16x16 block | at most 1,890 | 1,792 (896 cycles x 2 lanes) | bench workload run in the full_05 sign-off run, RTL 0da915a |
| Directional lanes | 2 to 4 | 2 | runs/synth_01.rst |
| Placed instances | about 50,000 (plan corrected to about 100,000) | 100,534 cells on the final database (taps, fill excluded) | full_05 6_final, scripts/check_cells.tcl |
| Die area | at most 43,700 um2 | 43,670 um2 (414.72 x 105.30 um) | full_05 floorplan (unchanged since full_02) |
| Utilization | 48% | 46.28% | full_05 6_final, scripts/check_cells.tcl |
| SLVT share | at most 35% | 7.27% of cells | full_05 6_final, scripts/check_cells.tcl |
| core_clk skew, four groups | 80 ps | 52.3 ps final; 52.3 ps routed, extracted, before the ECO stage | full_05, scripts/clock_skew.tcl |
| Insertion delay at SS | at most 450 ps | 370.8 to 423.1 ps final, trunk wires included | full_05 6_final, scripts/clock_skew.tcl |
| Port skew, core_clk at SS | 47.15 ps | 24.0 ps | full_05 sign-off run |
| Static IR drop | 2.4% at the workload | VDD 2.18%, VSS 2.16% | full_05 sign-off run |
| Shift IR drop | 2.4% | VDD 0.419%, VSS 0.363% on the final netlist | full_05, scripts/shift_ir.sh |
| Hold in func, shift, capture | closed at SS and FF | func +7.8 ps (FF), capture +10.2 ps (FF); shift -11.7 / -23.3 / -31.4 ps at SS / TT / FF (open) | full_05 sign-off run |
| Slew, capacitance | Liberty limits | capacitance passes; slew 0.490 ns against 0.32 at SS at u_test_clocks.u_se_gate/B (open) | full_05 sign-off run |
| Clock slew | 60 ps at TT | 91.1 ps, 179 of 14,118 register clock pins (open) | full_05 sign-off run |

Every full_05 figure comes from its whole sign-off run and the project's
checks beside it (`make signoff SIGNOFF_RECORD=1`, runs/full_05.rst,
sections 6 and 7), except the skew before the ECO stage, which is from
section 4 of that record; the others from the runs named.

## Status

Closed:
- Specification (doc/spec.rst), interface (doc/interface.rst), unit contracts
  (doc/units.rst), design review table with DR1 to DR13 and R1 to R4
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model and generated test cases (model/, tests/cases/).
- Full-size RTL with two lanes, frozen at 0da915a. In the full_05 sign-off
  run the bench, coverage, mutants (the freed SRAM enable in shift among
  the caught ones, by the capture run with the macro pin watch),
  equivalence, gate simulation and the four project faults pass.
- Scan: sixteen chains of 881 to 882 flops in four groups with three lockup
  latches, ordered by clock gate and place inside each group. SI checks are
  false in func and capture, where every scan enable is a constant 0;
  flow/ci_check.tcl fails unless it is, in CI.
- Outline and clock tree: utilization 46.28%, skew 52.3 ps, insertion delay
  370.8 to 423.1 ps at SS, port skew 24.0 ps (full_05).
- Setup in every mode and corner (+19.7 ps at SS in func), hold in func and
  capture, static IR drop on both rails, routing and DRC (full_05).
- ECO stage: shift and capture hold repaired on the routed block at FF and
  SS, one session a mode and corner, and one incremental round that routed
  the 6 touched nets and kept every other wire (runs/full_05.rst, section
  5).
- Hand-off set: `make views` and `make handoff` (GDS, LEF, Liberty at SS,
  TT and FF, netlists, SPEF, SDC by mode, manifest) with its own check,
  which fails on damaged copies (scripts/fault_handoff.sh). On the full_05
  set the check passes at SS, TT and FF (48, 20 and 20 items).

Open (signoff/pending, full_05 sign-off run):
- Hold in shift: -31.4 ps at FF on 118 scan inputs, -23.3 ps at TT, -11.7
  ps at SS, between flops of two clock gates in one group. This is the
  third pass that misses shift hold (full_01, full_03, full_05), all for
  one cause found after full_05: the flow's shift sessions held every clock
  gate's SE at 1, and OpenSTA then passes no clock edge through the gate,
  so gated registers were neither timed nor repaired in shift (the ECO
  read +36.1 ps where sign-off read -31.4). Fixed in the flow since
  f75193b (flow/shift_gates.tcl); in full_07, not yet at sign-off.
- Slew 0.490 ns at SS on the enable gate's controller input, driven over
  190 um on a net kept from repair, and ten clock gate SE pins up to 0.334
  ns. Fixed in the flow since ac162c2 (driver moved, SE slew margin 20%);
  not yet routed.
- Clock slew 91.1 ps at TT at 179 register clock pins, all behind the 17
  clock gates whose registers spread over more than 35 um. Fixed in the
  flow since 8ba3fb3 (gates cut to 30 um and 12 registers): on full_06 at
  global routing, 7 pins over 45 ps and none over 60 on the placement
  estimate; not yet routed.
- full_07 (flow 847d157, runs/full_07.rst) carries the three fixes: tree
  of 384.7 to 422.0 ps on the M5 estimate, 1,557 shift hold buffers at the
  tree stage with the gated registers timed, no overflow at global routing
  with +8.2 ps setup and +17.4 ps hold; routed without a violation. On
  its extracted routed block, before the ECO stage: no register clock pin
  over 60 ps at TT (179 in full_05), skew 59.1 ps, insertion 359.3 to
  418.4 ps, shift hold -3.9 ps at FF on 5 scan inputs with the gated
  registers timed. The ECO stage, views and sign-off run come next.
- Release 1.0 waits for a pass without these.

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
to fill with only the router's marked nets rerouted; the default is one ECO
round, which full_05 ran. `make power-sources` regenerates
the IR feed points in signoff/ime_array.power.toml. `build/` holds every
run and is never committed.
