# ==============================================================
# didgeridoo_ru.limits.toml  Specification limits of the block
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specification assumes 4 mW per 64x256, 1 mW per 64x21 and 2.5 mW
# per two-port macro. The sign-off command adds macro_mw to each macro's
# own Liberty power, and the kit's SRAM views already draw 2.29 mW per
# clock pin at 1.176 ns (2.69 pJ a cycle). Only the 64x256 falls short of
# its assumed figure, so it alone gets the difference. Every macro then
# carries at least its assumed power, and the 64x21 and two-port macros
# more, so the IR drop errs high.
[power]
macro_mw.fakeram7_64x256   = 1.75

# ==============================================================
# Clocks
# ==============================================================

# In shift only the pulse controller runs on clk, so clk may be absent there
[[timing.clock]]
name           = "clk"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]
optional       = true

# The APB flops run on tck in shift and capture, so pclk may be absent there
[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]
optional       = true

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.035]

# Any other clock, in any mode, is held to the core period
[[timing.clock]]
name           = "*"
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# ==============================================================
# Port budgets on the core clock
# ==============================================================

[[timing.port]]
name      = "cmp_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "err_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rld_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "refetch_*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ==============================================================
# APB, TAP and scan
# ==============================================================

[[timing.port]]
name      = "apb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tap_*"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Every other port in the test modes is timed against tck
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Every other port in the functional modes gets the tightest core budgets
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ==============================================================
# Goals
# ==============================================================

[[goal]]
figure = "bench_line_updates_per_kcycle"
min    = 2000

# Outline at RTL freeze: the 1.6:1 core at 56% starting utilization
# (225.504 x 140.40 um) with its 2.16 um margin, 229.824 x 144.72 um
[[goal]]
figure = "die_area_um2"
max    = 33300
