# ------------------------------------------------------------------
# route.mk  Layout flow settings behind the clock tree
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

SETUP_MARGIN        = 10
HOLD_MARGIN         = 10
HOLD_BUFFER_PERCENT = 20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

ROUTE_THREADS      = 8
CLOCK_MIN_LAYER    = M4
ROUTE_ADJUST       = 0.25
ROUTE_ADJUST_M2    = 0.40
ROUTE_ITERATIONS   = 64
# Filler cells of each threshold, since a row's implant must match its neighbours
FILL_CELLS         = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
