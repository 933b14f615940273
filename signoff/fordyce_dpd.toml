# ------------------------------------------------------------------
# fordyce_dpd.toml  Sign-off configuration of the block
# ------------------------------------------------------------------

include = ["signoff/fordyce_dpd.limits.toml", "signoff/power_sources.toml", "signoff/goals_$power_mode.toml"]
design  = "design.json"

# clk_rf's period in ps is the grade's: 888.89 for 1.125 GHz, or
# -D rf_period=941.18 for 1.0625 GHz on the same layout. Every mode's
# constraints read it as RF_PERIOD.
#
# The layout is the routed DEF, that of the threshold recovery, unless
# -D layout_def=... names another routed DEF, such as 10_detail_route's when
# the recovery is off. A stage before routing has no wires to extract: its
# power is estimated by make power-estimate instead.
[vars]
rf_period      = "888.89"
power_mode     = "func_a"
power_workload = "test=workload"
layout_def     = "build/flow/11_vt_recover.def"

[files]
synth = "build/synth/fordyce_dpd.v"
def   = "$layout_def"
gds   = "build/flow/final.gds"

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

# The top-level bench again, with the checker of the circular lines' stale
# words bound into the design, in the runs that reset the core in mid-traffic
# and switch its clock. A line that hands out a word written before the core
# reset fails the run. The sign-off counts this bench, but not at a release.
[[extra_bench]]
top       = "fordyce_dpd_tb"
files     = ["tests/assert/line_stale_track.sv", "tests/assert/line_stale_units.sv",
             "tests/assert/line_stale_bind.sv", "tb/dpd_tb_pkg.sv", "tb/fordyce_dpd_tb.sv"]
plusargs  = ["+test=workload", "+test=reset", "+test=soft_reset", "+test=clock_switch"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the first placement"
