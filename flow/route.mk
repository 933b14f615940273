# ------------------------------------------------------------------
# route.mk  Layout flow settings from the clock tree on
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

CTS_BUFFERS        = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_SL
CTS_WIRE_LAYER     = M5
CTS_ARGS           = -max_slew 60
CTS_MACRO_REACH    = 100
CTS_MACRO_TRIES    = 8
CTS_MACRO_SLOPE    = 0.5
CTS_MACRO_GATES    = ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
CLOCK_ROOT_PIN     = u_clock.u_root.u_or/Y

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

SETUP_MARGIN        = 10
HOLD_MARGIN         = 10
HOLD_BUFFER_PERCENT = 20
RECOVER_MARGIN      = 20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

ROUTE_THREADS      = 8
CLOCK_MIN_LAYER    = M4
ROUTE_ADJUST       = 0.25
ROUTE_ADJUST_M2    = 0.40
ROUTE_ITERATIONS   = 64
REGFILE_PIN_COLUMN = 0.06
# Filler cells of each threshold, since a row's implant must match its neighbours
FILL_CELLS         = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
