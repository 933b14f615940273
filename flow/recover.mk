# ------------------------------------------------------------------
# recover.mk  Threshold recovery settings after routing
# ------------------------------------------------------------------

# 1 swaps cells to slower thresholds on the routed database (11_vt_recover),
# 0 leaves 10_detail_route as the routed layout. The stage keeps the margins
# of route.mk, SETUP_MARGIN at SS and HOLD_MARGIN at SS and FF.
VT_RECOVER   = 1
VT_BATCH     = 2000
VT_PASSES    = 2
VT_ROUNDS    = 3
VT_TOLERANCE = 0.05
