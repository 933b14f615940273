.. ------------------------------------------------------------------
.. 05_root_or_gating_check.rst  No gating check on the clock root OR
.. ------------------------------------------------------------------

=====================================
No clock gating check on the root OR
=====================================

Stage reached: placement; constraints of func_a, func_b and the merged flow SDC.

In func_a the bb gate's output is stopped as a clock, but it still reaches the root OR
as a signal, where the timer infers a clock gating check of clk_bb against core_rf. It
failed hold by the phase offset of the two sources, and would have failed sign-off's
gating item in both rate modes::

   Startpoint: clk_bb (clock source 'clk_bb')
   Endpoint: u_clock.u_root.u_or (falling clock gating-check end-point clocked by clk_rf)
   -453.8   slack (VIOLATED)

func_a and func_b now carry set_disable_inferred_clock_gating on u_clock.u_root.u_or,
with a comment. The merged flow SDC does the same for the two test muxes and the OR,
where test_mode otherwise failed a gating hold check by about 4.9 ns against clk_rf and
drove repair_timing to insert a hold buffer on the mux select. the layout tool has no
set_disable_clock_gating_check, so the inferred form is used.

The following table gives the worst hold slack at FF with ideal clocks.

======  =============  ============
Mode    Before, ps     After, ps
======  =============  ============
func_a  -453.8         -13.5
func_b  -999.1         -13.5
======  =============  ============

The remaining -13.5 ps are the register file address pins (about 50 inputs), which wait
for hold repair behind the tree. The early sign-off run passed sdc (31 of 31),
constrained (26 of 26) and exceptions (3 of 3) with the change.
