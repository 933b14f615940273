# ------------------------------------------------------------------
# settings.mk  Layout flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------

PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
SITE               = asap7sc7p5t
TAP_CELL           = TAPCELL_ASAP7_75t_L
MACROS             = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7
DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

CORE_UTILIZATION   = 54
CORE_ASPECT        = 1.5
CORE_MARGIN        = 2.16

# The die may not grow, so the core keeps the outline sized at RTL freeze for 54%
# starting utilization, and a later netlist starts fuller, up to the maximum.
CORE_WIDTH         = 242.244
CORE_HEIGHT        = 161.73
CORE_UTILIZATION_MAX = 60
MACRO_HALO         = 1.08
MACRO_SPACING      = 0.27
MACRO_PIN_PITCH    = 0.048
CHANNEL_SHARED     = 16.2
CHANNEL_SINGLE     = 10.0
ROW_MIN_WIDTH      = 14.0
REGION_WIDTH_MIN   = 5.4
REGION_DENSITY_MAX = 0.80
UNIT_NAMED_MIN     = 0.95
CLOCK_REGION_SIZE  = 10.8
PIN_LAYER_HOR      = M4
PIN_LAYER_VER      = M5
CLOCK_PIN_PITCH    = 0.96
SOUTH_PIN_SPAN     = 20.0
TAP_DISTANCE       = 25

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

PLACE_DENSITY      = 0.62

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

SCAN_CHAINS        = 8
SCAN_STRIPE        = 10.8
SCAN_ENABLE_FANOUT = 32
SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
