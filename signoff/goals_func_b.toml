# ------------------------------------------------------------------
# goals_func_b.toml  Release 1.3's goal of the mode B power run
# ------------------------------------------------------------------

# Release 1.2's 33.40 mW in the mode B workload plus 5%, since clk_bb stays
[[goal]]
figure = "power_mw"
max    = 35.1
