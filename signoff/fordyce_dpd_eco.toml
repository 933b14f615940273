# ------------------------------------------------------------------
# fordyce_dpd_eco.toml  Sign-off of the metal-only change on the base
# ------------------------------------------------------------------

include = ["signoff/fordyce_dpd.limits.toml", "signoff/power_sources.toml", "signoff/goals_$power_mode.toml"]
design  = "build/eco/src/design.json"

# The same grades and runs as the base's configuration, on the ECO layout
[vars]
rf_period      = "888.89"
power_mode     = "func_a"
power_workload = "test=workload"

# The patched RTL synthesized with the base's settings, against which the
# equivalence run proves the layout, and the RTL run compares it with the
# patched RTL itself.
[files]
synth = "build/eco/synth/fordyce_dpd.v"
def   = "build/eco/flow/12_eco.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["constraints/func_a.sdc"]
vars = { RF_PERIOD = "$rf_period" }

[[mode]]
name = "func_b"
sdc  = ["constraints/func_b.sdc"]
vars = { RF_PERIOD = "$rf_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Mode A's workload unless -D power_mode=func_b -D power_workload=test=mode_b
# asks for mode B's. The goals of each run stand in goals_MODE.toml.
[power]
mode     = "$power_mode"
workload = "$power_workload"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["clk_sel"]
reason = "asynchronous source select, taken by its own two-flop synchronizer in the rf, bb and core domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock.u_gate_rf.enable*", "u_clock.u_gate_bb.enable*"]
reason = "each gate enable reaches the other source domain and the core through two-flop synchronizers, so a gate opens only after the other is seen closed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock.core_ack*"]
reason = "the core acknowledge of a switch reaches each source domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "rst_n clears the gate enables and the reset synchronizers together, so the core clock stops as rst_core_n falls. The units take rst_core_n synchronously in the two core cycles after the selected gate reopens, and each release is synchronized in its own domain. In test mode the tester drives the clears directly."

# ------------------------------------------------------------------
# Stale words of the circular lines
# ------------------------------------------------------------------

# The base's extra bench, on the patched copy's bench and checker
[[extra_bench]]
top       = "fordyce_dpd_tb"
files     = ["build/eco/src/tests/assert/line_stale_track.sv", "build/eco/src/tests/assert/line_stale_units.sv",
             "build/eco/src/tests/assert/line_stale_bind.sv", "build/eco/src/tb/dpd_tb_pkg.sv",
             "build/eco/src/tb/fordyce_dpd_tb.sv"]
plusargs  = ["+test=workload", "+test=reset", "+test=soft_reset", "+test=clock_switch", "+test=clipped"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the first placement"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# A metal-only change: the base layers, pins, ports, outline and clock tree
# of the base's routed layout stay, and so do the wires, vias and fill on the
# held layers. The change routes on M2 to M5 with V1 to V4, and its V1 vias
# land on M1 pads (implementation plan, section 13.4). M1, V4 and M5 left the
# held list when they changed in the first frozen run (runs record 32): M1
# by the pads of 72 new V1 vias, V4 and M5 by 43 new vias, which the nets of
# the change need because the base routes a tenth of its nets on M5.
[frozen]
start  = "build/flow/11_vt_recover.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the change is carried on spare cells by the metal and via layers of the plan alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
