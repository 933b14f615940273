# ------------------------------------------------------------------
# power_goals_func_a.toml  Release 1.3's power goals in mode A
# ------------------------------------------------------------------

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
