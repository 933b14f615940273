# ------------------------------------------------------------------
# fordyce_dpd.limits.toml  Specification limits for sign-off
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000                  # twice the 52,000 planned placed cells

[limits]
ir_drop_pct = 2.5               # static drop on each rail

[routing]
top_layer = "M7"                # signal routing on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5, fakeregfile_128x64 = 1.5 }

# ------------------------------------------------------------------
# Clock periods
# ------------------------------------------------------------------

[[timing.clock]]
name      = ["clk_rf", "core_rf"]
modes     = ["func_a", "func_b"]
period_ns = 0.94118             # 1.0625 GHz

[[timing.clock]]
name      = ["clk_bb", "core_bb"]
modes     = ["func_a", "func_b"]
period_ns = 2.03451             # 491.52 MHz

[[timing.clock]]
name      = ["scan_clk"]
modes     = ["shift"]
period_ns = 10.0                # 100 MHz

# ------------------------------------------------------------------
# Clock uncertainty, [hold, setup]
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["func_a"]
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["func_b"]
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Port budgets, percent of the period of the delay's clock
# ------------------------------------------------------------------

[[timing.port]]
name       = ["s_obs_*", "m_sts_*"]
modes      = ["func_a", "func_b"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["func_a", "func_b"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

[[timing.port]]
name   = ["clk_rf", "clk_bb", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Throughput, identification pass and latency from the testbench
# ------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_identify_cycles"
max    = 6000

[[goal]]
figure = "bench_latency_cycles"
max    = 40

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# 54% starting utilization at 1.5:1 gives a die of 246.56 x 166.05 um
[[goal]]
figure = "die_area_um2"
max    = 40950
