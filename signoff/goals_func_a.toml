# ------------------------------------------------------------------
# goals_func_a.toml  Release 1.3's goals of the mode A sign-off
# ------------------------------------------------------------------

# clk_rf at 888.89 ps, which every mode's constraints take from rf_period. The
# design's target stays the specification's 941.18 ps, which the 1.0625 GHz
# grade's timing run on the same layout meets, and the bench runs at 888.89 ps.
[[goal]]
figure = "period_clk_rf_ns"
max    = 0.88889

# Release 1.2's workload energy, 65.53 mW at 1.0625 GHz, at 1.125 GHz with 5%
# allowance
[[goal]]
figure = "power_mw"
max    = 70.5

# The standard cells alone, release 1.2's 38.15 mW scaled the same way
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 42.4
