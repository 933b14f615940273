.. ------------------------------------------------------------------
.. 28_first_layout_888.rst  First layout at 888.89 ps, fixes S1 and S2
.. ------------------------------------------------------------------

=================================
First layout at 888.89 ps
=================================

Stage reached: synthesis through threshold recovery at clk_rf 888.89 ps on release 1.2's RTL (commit 554297d, whose
constraints take the period from RF_PERIOD), then the sign-off's slack, clocks and power checks on the recovered
layout, each in a run of its own. This run judges fixes S1 and S2 of doc/plan.rst, section 12.4: synthesis and every
repair at the new period, and the threshold recovery at the new period with the repairs' 10 ps margin. No RTL
changed. The flow ran at THREADS 4, with ROUTE_THREADS 8 from the tree on.

1 Result
========

Synthesis mapped 81,462 cells with 20.0% SLVT and estimated the 889 ps clock missed by 29 ps before layout. The repair
on global routes ended at +12.0 ps on its estimates. The following table compares the routed layout with release
1.2's layouts read at the same period (runs record 27), on the flow's extraction.

=======================================  ==================  ==================  ===============
Figure at 888.89 ps                      Release 1.2,        This run,           This run,
                                         before recovery     before recovery     recovered
=======================================  ==================  ==================  ===============
Setup, func_a at SS                      -37.1 ps, 555 ends  +17.3 ps            +10.0 ps
Hold at FF                               n/a                 +3.7 ps             +10.1 ps
SLVT share                               21.0%               26.0%               10.0%
Cells, taps and fill left out            85,999              88,242              88,242
=======================================  ==================  ==================  ===============

S1 closes every group of record 27 without an RTL change. The repairs swapped the failing paths to SLVT, which took
the share to 26.0% before the recovery, over the 25% limit, and the recovery then swapped 64,262 cells back (10,316
SLVT to LVT, 3,843 SLVT to RVT, 50,103 LVT to RVT). The clock report of the recovered layout gives 342.3 ps of
insertion delay in func_a and 343.4 ps in func_b, 59.8 ps of skew and a mode match of 1.2 ps.

2 Sign-off reading
==================

The sign-off's slack check passed all 72 items, and its power check all 5. Its worst setup path in func_a at SS is
the main line's output register to the actuator's sum with the main path::

   Startpoint: u_main_delay.u_line.data_out[1]$_DFF_P_
   Endpoint: u_actuator.y_i[15]$_DFF_P_
                                        1.1107   data arrival time
                                        1.1180   data required time
                                        0.0074   slack (MET)

The path's flop and most of its cells are RVT after the recovery, which kept 10 ps on the flow's own extraction. The
sign-off's extraction reads it 2.6 ps slower, so the recovered layout holds less than the 10 ps that it states. Hold
reads +9.6 ps at FF and +25.6 ps at SS. The workload draws 68.8 mW in func_a, of which 40.8 mW in the standard cells,
12.0 mW the macros' Liberty power and 16.0 mW the specification's allowance, against goals of 70.5 and 42.4 mW.

3 Fix that followed
===================

The recovery keeps a setup margin of its own for this grade, VT_SETUP_MARGIN of 15 ps on the flow's extraction, 5 ps
above the layout's stated 10 ps (flow/recover.mk). An end under 15 ps may stay there only if it was already under it
on the routed database and loses no slack.

4 Not checked
=============

The layout was not routed again with the 15 ps margin, because the RTL with the pointer gates of the circular lines
came next (runs record 29). The sign-off's other checks were not run on this layout.
