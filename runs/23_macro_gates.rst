.. ------------------------------------------------------------------
.. 23_macro_gates.rst  Macro clock gates and the scan order, routed
.. ------------------------------------------------------------------

=============================================
Macro clock gates and the scan order, routed
=============================================

Stage reached: detailed routing, the flow's own timing and clock reports on the extracted parasitics, and the
sign-off's power check (`signoff run --only power -j 4`) with the workload, in two runs. The first is measure P1 alone
(plan, section 11.4): release 1.1's RTL with a clock gate for each single-port macro, commit 832b117. The second adds
the scan order by clock leaf of runs record 22, commit f416bb5. Both used the frozen outline of 242.24 x 161.73 um,
four threads up to the tree and eight behind it.

1 First tree
============

The first run of the tree stage failed the clock report in both modes::

   FAIL  func_a insertion delay 470.8 ps, limit 350
   FAIL  func_a skew over 14867 flop and macro pins 173.0 ps, limit 80

The registers alone spread from 297.8 to 341.9 ps. The late pins were the decimated RAMs' clock pins, at 470.8 and
420.0 ps with slews of 334 and 230 ps. The tree stage had put each macro gate beside its macro pin, but the gate is a
cell of its unit, so the legalization after the tree pulled it back into the analysis unit's region, 76 um from its
macro, and the gate then drove that wire to the macro pin. The stage now takes each macro gate out of its unit's
region before it legalizes, and the gate joins the region around the macro pin. The same stage then read 338.9 ps of
insertion delay and 41.1 ps of skew on placement parasitics, with every macro pin between 306 and 316 ps against a
mean register arrival of 311.2 ps.

2 Results
=========

The following table compares release 1.1's routed layout (runs record 21) with the two runs. Power is the sign-off's
figure at the typical corner in the mode A workload, split by the power breakdown. Slack and the clock figures are
the flow's own reports on its extraction, at SS for setup and FF for hold.

==========================================  ============  ============  ============
Figure                                      Release 1.1   P1            P1, order
==========================================  ============  ============  ============
Workload power, allowance included, mW      87.933        70.524        69.889
Macros' Liberty power, mW                   26.911        11.377        11.375
Standard cells, mW                          45.022        43.147        42.514
Clock tree, mW                              5.340         4.987         4.968
Registers, mW                               19.061        18.924        18.808
Logic, mW                                   19.720        18.275        18.232
Hold buffers, cells                         4,985         4,569         1,707
Hold buffers, mW                            0.770         0.770         0.315
Leakage at SS, every instance, mW           2.909         2.773         2.715
Insertion delay, func_a and func_b, ps      322.8, 323.7  317.1, 316.7  316.9, 316.9
Mode match, ps                              0.9           0.4           0.0
Skew, ps                                    72.7          47.2          45.0
Setup, func_a, worst, ps                    met           met           +9.4
Hold at FF, every mode, worst, ps           met           met           +4.6
Router violations                           0             0             0
==========================================  ============  ============  ============

Release 1.1's clock and slack figures are those of its own reports (runs record 19). The first run's timing report
gave no failing end in any mode and corner; its worst slacks were not kept. The hold buffer count is the breakdown's
class, which takes every buffer that the hold repair of the tree and routing stages added.

3 Macros
========

The gates pass a macro's clock edge only where its ce_in is high, so each single-port macro's Liberty power follows
its duty. The following table gives each macro's Liberty power in release 1.1 and in the second run, with the share of
the workload's cycles in which ce_in is high.

=====================================  ==================  ===========  ========  ==========
Macro                                  Master              ce_in, %     1.1, mW   1.2, mW
=====================================  ==================  ===========  ========  ==========
u_align.u_delay_ram (no gate)          fakeregfile_128x64  96.1, 98.7   5.826     5.826
u_analysis bank 0                      fakeram_256x64      47.8         3.145     1.599
u_analysis bank 1                      fakeram_256x64      13.9         3.029     0.543
u_capture.u_ram0                       fakeram_256x128     27.2         2.992     0.920
u_capture.u_ram1                       fakeram_256x128     23.7         2.988     0.817
u_capture.u_ram2                       fakeram_256x128     24.4         2.978     0.826
u_capture.u_ram3                       fakeram_256x128     20.4         2.979     0.714
u_lms.u_store.u_ram                    fakeram7_64x256     0.1          2.976     0.133
=====================================  ==================  ===========  ========  ==========

The register file's column gives its write and read enables. All 15.5 mW of P1's saving in the macros is the clock pin
energy that the kit's SRAM views charge on every edge, whatever ce_in does. A real SRAM saves much of it internally
while ce_in is low, so on such a macro the saving would be smaller. The standard cells lost 1.9 mW in the first run,
mostly in the logic (1.4 mW). The new layout's logic is the resynthesis of release 1.1's RTL placed in the frozen
outline, so this part of the saving is not P1's own.

4 Scan order
============

The order by leaf cut the hold buffers from 4,569 to 1,707 and their power from 0.770 to 0.315 mW. The registers drew
0.12 mW less, because the shift wire is shorter. The standard cells fell by 0.63 mW to 42.514 mW, which is still 2.0 mW
above the goal of 40.52 mW. The hold slack at FF fell to +4.6 ps, against +6.9 ps at release 1.1's sign-off.

5 Not checked
=============

Neither layout went through a whole sign-off; only its power check ran. The flow's extraction is not the sign-off's,
and the project's estimate read 0.68% more power on the first layout for that reason.
