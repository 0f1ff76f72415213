# ime_array: limits from the specification
#
# Targets are at SS (0.63 V, 100 C); hold also at FF. The corners are the
# kit's SS, TT and FF, with 5% derate on cells and nets.

kind = "block"
kit = "asap7"

# Planned at about 50,000 placed instances; with two lanes the design
# synthesizes to about 91,000 cells. The size check allows 1.5 times this
# figure of logic cells, room for synthesis settings to move the count.
cells = 100000

[limits]
# 3% of the supply on each rail at 1.25 times the peak load. Static drop is
# linear in the load, so at the workload's own power the bar is 3% / 1.25.
ir_drop_pct = 2.4

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- clocks
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.0283]

# ---------------------------------------------------------------- ports
# Neighbour logic takes 425 ps of the input path and 377 ps of the output
# path. Scan ports have 2.0 ns outside the block in the test modes.

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# ---------------------------------------------------------------- goals
# A 16x16 block with all 66 candidates takes about 600 cycles with three
# lanes, and throughput scales with lanes: at most 1,800 lane-cycles a block,
# with 5% allowance. The bench prints FIGURE block_cycles and FIGURE lanes.

[[goal]]
figure = "lane_block_cycles"
value = "bench_block_cycles * bench_lanes"
max = 1890

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# Utilization 48%, for die cost. The final design of the first full pass of
# the frozen RTL holds 20,443 um2 of cells, taps and macros. At 48% the core
# is 42,590 um2 (about 412.8 x 103.2 um at 4:1) and the die, with its border,
# about 43,700 um2: the die may be no larger.

[[goal]]
figure = "die_area_um2"
max = 43700
