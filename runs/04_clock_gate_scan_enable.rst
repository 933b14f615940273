.. ------------------------------------------------------------------
.. 04_clock_gate_scan_enable.rst  Inferred clock gates open in shift
.. ------------------------------------------------------------------

==================================
Inferred clock gates open in shift
==================================

Stage reached: scan stitching (5_scan_stitch) and placement.

Synthesis infers 11 clock gates (u_analysis.clockgate$_1 to _6, u_capture.clockgate$_1 to
_5) and ties their test enable low, so in shift their 153 register bits would have held
instead of shifting. The instantiated gates (60) have their test enable on test_mode
already. The stitching step now hangs the test enable of every gate whose SE is tied,
directly or behind buffers and inverters, on the nearest leaf buffer of the scan enable
tree::

   clock gate u_capture.clockgate$_1 takes the scan enable from scan_enable_buffer_1_49, 6.9 um away
   scan: 11 inferred clock gates on the scan enable

scan_en rather than test_mode opens them, so that with scan_en held at 0 the netlist
still equals the RTL, as the equivalence run assumes. The stage fails if any clock gate
is left with a tied test enable, and check_floorplan now traces every gate's SE back
through buffers and inverters to scan_en or test_mode. The new case
bad_clock_gate.def (a gate tied low) fails it, and good_small.def gained a gate on
test_mode.

The chains are unchanged: 12,785 flops in eight chains of 1,598 to 1,599, none ending on
a synchronizer, since every synchronizer and clock-control flop is kept off them, and
scan_en reaches every scan flop through 413 buffers (fanout 32).

Timing, cell count (86,099 with taps) and area (21,399 um2 with macros) do not change
measurably; shift setup has 4.7 ns in hand. Not checked: a shift simulation of the
chains through the gates, and equivalence of u_analysis, whose job of the placed
netlist gave no answer within its 240 s budget; the other 12 jobs are equivalent.
