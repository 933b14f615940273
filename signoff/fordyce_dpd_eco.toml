# ------------------------------------------------------------------
# fordyce_dpd_eco.toml  Sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------

include = ["signoff/fordyce_dpd.limits.toml", "signoff/power_sources.toml", "signoff/fordyce_dpd_eco.frozen.toml"]
design  = "designs/fordyce_dpd_eco.json"

[vars]
power_mode     = "func_a"
power_workload = "test=workload"

# The reference netlist is release 1.0's synthesized netlist with the changed
# cones of the patched RTL's synthesis (make eco-reference). The equivalence
# checker proves that synthesis against the patched RTL unit by unit and the
# reference against that synthesis (make eco-equiv eco-equiv-reference).
[files]
synth = "build/eco/reference/fordyce_dpd.v"
def   = "build/eco/flow/12_eco.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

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
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the first placement"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# The pass of the 43-tap filter, which the testbench also requires exactly
[[goal]]
figure = "bench_identify_cycles"
min    = 3705
max    = 3705

# The new flops, their logic and its hold buffers, with room for repair
[[goal]]
figure = "cells_added"
max    = 12000

[[goal]]
figure = "cells_removed"
max    = 2500
