# ------------------------------------------------------------------
# recover.mk  Threshold recovery settings after routing
# ------------------------------------------------------------------

# The stage keeps the margins of route.mk, SETUP_MARGIN at SS and HOLD_MARGIN
# at SS and FF.
VT_BATCH     = 2000
VT_PASSES    = 2
VT_ROUNDS    = 3
VT_TOLERANCE = 0.05
