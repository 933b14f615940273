# ------------------------------------------------------------------
# recover.mk  Threshold recovery settings after routing
# ------------------------------------------------------------------

# 1 swaps cells to slower thresholds on the routed database (11_vt_recover),
# 0 leaves 10_detail_route as the routed layout. The stage keeps
# VT_SETUP_MARGIN at SS and route.mk's HOLD_MARGIN at SS and FF.
VT_RECOVER      = 1
VT_BATCH        = 2000
VT_PASSES       = 2
VT_ROUNDS       = 3
VT_TOLERANCE    = 0.05

# 0 keeps every register's threshold, so that the clock arrivals stay as routed
VT_REGISTERS    = 0

# The layout states 10 ps of setup at SS, route.mk's SETUP_MARGIN. The recovery
# keeps 15 ps more on the flow's own extraction, because the sign-off read a
# recovered path of long buffered wire 16.8 ps slower than the flow did (runs
# record 34), against 2.6 ps on the first layout at 888.89 ps.
VT_SETUP_MARGIN = 25
