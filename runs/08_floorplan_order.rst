.. ------------------------------------------------------------------
.. 08_floorplan_order.rst  Unit order in the macro row and main band
.. ------------------------------------------------------------------

=====================================
Unit order in the macro row and bands
=====================================

Stage reached: placement, real netlist (76,679 cells).

With the register file and u_align at the west end, the aligned samples crossed 30 to
90 um into u_capture's multipliers, and the basis terms crossed u_main_delay into the
actuator's weighting. Four groups led the failing list::

   -131.2   13  u_align.ya_q[*] -> u_capture.u_error.t_i_low[*]
   -120.6   62  u_lms.u_update.valid[*] -> u_lms.u_update.g_single.g_term[*].u_term.low_i[*]
    -99.0    3  u_basis_main.phi3_i[*] -> u_actuator.g_subband[*].u_subband.u_weighting.high_qi[*][*]
    -75.2    5  u_analysis.a_i[*] -> u_analysis.g_lane[*].u_lane.u_mixer_a.low_q[*]

The register file and its channel (u_align, u_basis_capture) now stand beside the
middle gap that u_capture shares with u_packet. The channel between capture RAMs 0 and
1 goes to u_analysis, whose band region lies above it, and the one between RAMs 2 and 3
to u_capture, beside its half of the middle gap. In the main band u_main_delay comes
before u_basis_main, so that the basis terms enter the actuator directly. The region
check now requires the regions of each band to tile it by area, without overlap, since
the clock unit's box cuts the main band.

The following table gives func_a at SS with ideal clocks.

=====================  ========  ==========  ========  ======  =========
Floorplan              WNS, ps   TNS, ps     Failing   Cells   Area um2
=====================  ========  ==========  ========  ======  =========
Old order              -131.2    -25,941.4   549       n/a     n/a
New order              -192.0    -5,099.0    114       85,919  21,399
=====================  ========  ==========  ========  ======  =========

TNS fell fivefold and the aligned, basis and analysis groups left the list, but the
worst path got longer: u_dac_out.advance now reaches u_align's read index 120 um away
(210 ps of wire). With the new order, repair_timing reaches about -27 ps by its own
estimate and is then taken back as a whole (its own full timing read -466 ps);
-skip_remap, -skip_cell_moves and -skip_last_gasp did not change that, and the path
behind the -466 ps was not found. The old order kept its sizing (18,076 cells). A
second run of the new order, before the merged SDC lost its gating checks on the test
muxes, also had its repair taken back and read -107.4 ps and -1,371 ps TNS, so small
changes move the worst path by about 80 ps.

Placement-caused groups left: advance to the read index (distance), run to s_tx_tready
(the clock unit at the north middle, the pin on the west edge) and the delay line to
the actuator's output sum (u_main_delay now far from the actuator's east end).
