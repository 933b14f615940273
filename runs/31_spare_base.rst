.. ------------------------------------------------------------------
.. 31_spare_base.rst  Release 1.3's RTL laid out anew with spare cells
.. ------------------------------------------------------------------

================================================
Release 1.3's RTL laid out anew with spare cells
================================================

Stage reached: sign-off of the spare-cell base, a new layout of release 1.3's RTL (rtl/ unchanged) from synthesis
through threshold recovery with the 81 spare clusters of doc/plan.rst, section 13.2, on release 1.0's outline and
pins. The sign-off ran with --record on the working build of commit fe10e66's flow and gave SIGNOFF PASS with 28
checks passed in 51 minutes. The flow ran at THREADS 4, with ROUTE_THREADS 8 from the tree on.

1 Runs
======

The base took three layouts, listed in the following table. Setup is func_a at SS and hold the worst mode at FF,
both from the flow's extraction before the threshold recovery.

===  ==========================================  ==========================  =================================================
Run  Change                                      Result                      Diagnosis and fix
===  ==========================================  ==========================  =================================================
A    85 clusters (pitch 27 um, 13.5 um in        setup +16.1 ps, hold        u_packet's set_buffer and packet_tag inputs missed
     u_packet), release 1.3's synthesis          -13.9 ps, -8.7 ps after     hold; the ECO trial on this netlist needed 36 end
                                                 the recovery                points and 179 spares (plan, section 13.2)
B    status FIFO kept as a module in             setup -40.3 ps, 298 ends    at global route the setup repair reached +21.6 ps
     synthesis, 81 clusters (18.9 um in          in u_capture, u_lms and     and was taken back whole, because it cost hold
     u_packet)                                   u_actuator; hold +4.1 ps    slack at a scan input that still missed hold by
                                                                             17.8 ps (RSZ-9930); hold is repaired first
C    hold repaired before and after setup        setup +26.5 ps, hold        the base of this record
     behind the tree, ties held to 14 inputs     +3.4 ps; after the
                                                 recovery +15.0 and +6.8
===  ==========================================  ==========================  =================================================

Run B's repair log shows the cause::

   31c |       0 |   10864 |        0 |      0 |   103 |    +0.2% |   17.432 |        0.0 |      0 | ...
   [INFO RSZ-9930] The repair is taken back (WNS 21.560, TNS 0.0, area +0.2%): it cost hold slack.
       0 |       0 |       0 |            0 |    +0.0% | -17.820 | -31.673 | u_lms.u_store.valid_bits\[47\]...SI

2 Cost against release 1.3
==========================

The following table compares the base with release 1.3 (runs record 30). Power and slack are the sign-off's figures,
leakage at SS that of make power-leakage, and the clock figures those of make clock-report on the flow's extraction.

=====================================  ==================  ==================  ===============
Figure                                 Release 1.3         Base with spares    Difference
=====================================  ==================  ==================  ===============
Placed cells                           89,154              91,056              +1,902
Cell area, um2                         14,057.7            14,181.3            +123.6 (0.9%)
Spare cells and ties                   none                1,296 and 243       1.98% of logic
Mode A workload, mW (goal 70.5)        69.94               70.26               +0.32
Standard cells, mW (goal 42.4)         41.94               42.25               +0.31
Clock network, mW                      5.26                5.67                +0.41
Leakage at SS, mW                      2.196               2.207               +0.011
Spares' leakage at SS, mW              none                0.014
Setup, func_a at SS, ps                +17.9               +19.1               +1.2
Hold at FF, ps                         +7.9                +5.4                -2.5
Insertion delay, func_a / func_b, ps   335.4 / 336.3       325.2 / 325.3       -10.2 / -11.0
Skew, ps; mode match, ps               64.3; 0.9           52.5; 0.2
IR drop                                1.99%               2.00%
SLVT share                             9.3%                10.2%
Synthesized cells                      84,053              83,233              -820
=====================================  ==================  ==================  ===============

The spares cost 0.3 mW of the mode A workload, most of it in the clock network that now drives 81 more flops, and
leave 0.24 mW of the 70.5 mW goal and 0.15 mW of the 42.4 mW goal. The synthesized netlist is another draw of the
same RTL: the kept status FIFO changes the text that synthesis reads, so every unit is mapped anew, with 820 fewer
cells.

3 Spares
========

make check-spares on the routed layout gave the following, with every planned spare in place and fixed::

   spare cells 1296 in 81 clusters, 1296 free; logic cells 65616 (buffers, inverters and ties left out), share 1.98%
   u_actuator        23395   32.4     22.1     22.1     22.4 ...
   u_packet           5558   24.3     14.7     16.5     14.6 ...
   PASS  every planned spare in place, every type within reach of every logic cell

The largest distance from a logic cell to a spare of each type is 22.4 um against the 32.4 um reach, and 16.5 um
against 24.3 um in u_packet. make check-spares-fails removes cluster spare_040 from the layout and the check fails on
the missing cells and on three types beyond reach in u_analysis (32.8 to 34.5 um).

4 Sign-off excerpt
==================

The following lines are from the sign-off's report::

   PASS  equiv        6 of 6 items passed, 597 s
   PASS  slack        72 of 72 items passed, 1097 s
   PASS  bench        16 of 16 items passed, 2138 s
   PASS  power        5 of 5 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 2935 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Not checked here
==================

Mode B's power, the 1.0625 GHz grade's timing and the clean rebuild of the base are not part of this run. The spare
flops' scan capture of 0 was not simulated apart from the scan shift of make signoff.
