# ============================================================================
# ime_array.common.toml : sign-off settings shared by every variant
# ============================================================================

design = "design.json"

# About 110,000 placed cells: every tool of the run gets four times its
# usual time-out.
patience = 4

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/scan.sdc", "constraints/test_enable.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc", "constraints/scan.sdc", "constraints/test_enable.sdc"]

# ---------------------------------------------------------------- power
# Each SRAM counts 4 mW when active. Liberty gives a macro clocked every
# cycle about 3.0 mW at 1.06 GHz (2.69 pJ of clock energy a cycle), so each
# instance adds the remaining 1.0 mW. The feed points of the bump array are
# in the generated power file.
[power]
macro_mw.fakeram_256x64  = 1.0
macro_mw.fakeram7_256x32 = 1.0

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ---------------------------------------------------------------- benches
# The main bench may not reach inside the design, so the macro pins in shift
# are watched by the same bench with the watch bound to the macro models.
# Its run counts for the mutants check, but not at a release.
[[extra_bench]]
top      = "ime_array_tb"
files    = ["tb/ime_array_tb.sv", "tb/ime_shift_watch.sv"]
plusargs = ["+test=capture +case=masks +watch"]

# ---------------------------------------------------------------- test logic
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains, lockup latches and scan flops are added by the flow after synthesis"

# The three DLLx1 lockup latches that scan stitching puts at the crossings
# from stagger group g to g + 1 (specification, section 7).
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches on the earlier group's clock at each group crossing of a chain"

# ---------------------------------------------------------------- crossings
# Resets (specification, section 6; interface, sections 8.1 to 8.3). In test
# mode the core reset synchroniser is bypassed and the tester drives the
# unit reset registers from core_rst_n directly, as a static input.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the core reset synchroniser; the tester holds core_rst_n static around each capture"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q"]
reason = "two-flop reset synchroniser on core_clk for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["test_rst_n"]
to     = ["u_test_clocks.u_reset_sync.stage1_q"]
reason = "two-flop reset synchroniser on test_clk for assertion and release"

# ---------------------------------------------------------------- faults
# Words sent in shift reach the macros when the wrappers no longer hold them
# idle, and the capture run's blocks then score other contents.
[[fault]]
name  = "sram_hold_removed"
patch = "tests/faults/sram_hold_removed.patch"
fails = "bench:run/test=capture,case=masks"

# With ce_in alone freed in shift the macros read without writing and keep
# their words, so no port shows it. The capture run with the macro watch
# sees ce_in high at a clock edge in shift.
[[fault]]
name    = "sram_enable_freed"
patch   = "tests/faults/sram_enable_freed.patch"
command = "bash scripts/check_shift_watch.sh"
says    = "at a clock edge in shift"

# The bench does not see a shift enable taken from the pin. The test clock
# testbench does, as an enable change outside the dead period.
[[fault]]
name    = "scan_enable_from_pin"
patch   = "tests/faults/scan_enable_from_pin.patch"
command = "bash scripts/check_test_clocks.sh"
says    = "TEST CLOCKS FAIL"

# Stitching takes seconds on the global placement, and the scan rules then
# find each group crossing without its latch.
[[fault]]
name    = "lockup_latch_dropped"
patch   = "tests/faults/lockup_latch_dropped.patch"
needs   = ["build/flow/3_1_global.odb"]
command = "bash tests/faults/stitch_scan.sh"
says    = "without a lockup latch"
