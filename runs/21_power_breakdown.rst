.. ------------------------------------------------------------------
.. 21_power_breakdown.rst  Power breakdown of release 1.1's layout
.. ------------------------------------------------------------------

==========================================
Power breakdown of release 1.1's layout
==========================================

Stage reached: the power of release 1.1's routed layout broken down by unit and class in both rate modes, with
leakage at SS, the duty of every clock gate and macro in the workload, and the power and static IR drop of scan
shift. The layout is the ECO database that `make signoff` rebuilt in a clean clone of commit 5433390 (runs record 20).
Nothing was changed in it. The breakdown is the baseline of release 1.2's measures (doc/plan.rst, section 11).

1 Runs
======

The following runs were made on that layout.

=========================================================  ======================================================
Run                                                        Source of the figures
=========================================================  ======================================================
Whole sign-off of runs record 20, func_a workload           its per-instance power and activity, read again
`signoff run --only power`, func_b with the mode B run      -D power_mode=func_b -D power_workload=test=mode_b,
                                                            16 minutes at -j 4
`make power-leakage`, SS Liberty, no activity               every instance's leakage at SS, 100 C
`make power-breakdown` on each of the two power runs        classes, units, gates and macros
`make shift-power` on the same layout                       3,840 shift cycles on the routed netlist, 4 minutes
=========================================================  ======================================================

The power runs report::

   PASS  power        5 of 5 items passed, 946 s
   figures: power_mw=44.233

for func_b, and 87.933 mW for func_a in runs record 20. Both count the macros at their Liberty power plus the
specification's allowance of 2.5 mW for each 256x128 macro and 1.5 mW for each other macro, 16.0 mW in all.

2 Totals
========

The totals of each mode are listed in the following table, at the typical corner.

===========================================  ==========  ==========  ==========
Figure, mW                                   func_a      func_b      shift
===========================================  ==========  ==========  ==========
Sign-off power, Liberty and allowance        87.933      44.233      28.584
Macros' Liberty power                        26.911      12.932      3.459
Macro allowance                              16.000      16.000      16.000
Standard cells                               45.022      15.301      9.125
Leakage, every instance                      1.322       1.322       1.269
Leakage at SS, every instance                2.909       2.909       n/a
===========================================  ==========  ==========  ==========

The shift column comes from the project's own power analysis of the shift activity (section 6), whose standard cells
are its clock group and the rest. The other columns come from the sign-off's own analysis.

3 Classes
=========

The func_a power is split by class in the following table. The clock network is traced from the three clock pins
through buffers, the test muxes, the source gates and the root OR, and through each functional clock gate, down to
the register and macro clock pins.

==================  ======  =========  =========  =========  =========  =========  =======
Class               Cells   Internal   Switching  Leakage    Total      Leak SS    Share %
==================  ======  =========  =========  =========  =========  =========  =======
clock mux and root  5       0.009      0.006      0.000      0.014      0.001      0.0
clock tree          609     1.614      3.709      0.018      5.340      0.131      7.4
clock gates         89      0.085      0.028      0.003      0.116      0.018      0.2
registers           14877   16.391     2.622      0.048      19.061     0.448      26.5
logic               73172   7.564      11.939     0.217      19.720     1.239      27.4
hold buffers        4985    0.534      0.230      0.006      0.770      0.040      1.1
macros              8       25.626     0.255      1.031      26.911     1.031      37.4
allowance           8                                        16.000
==================  ======  =========  =========  =========  =========  =========  =======

The share counts the Liberty power only. In func_b the clock tree draws 1.985 mW, the registers 6.815, the logic
6.197, the hold buffers 0.250 and the macros 12.932 mW.

4 Units
=======

The func_a power is split by unit in the following table. A cell outside a unit's hierarchy, such as a hold buffer,
counts to the unit of the cells that it drives, and the tree and root count to the clock network.

================  ========  =========  ========  ========  ========  ========
Unit              Gates     Registers  Logic     Hold      Macros    Total
================  ========  =========  ========  ========  ========  ========
u_capture         0.017     1.314      1.930     0.148     11.936    15.345
u_analysis        0.021     4.741      3.810     0.201     6.174     14.946
u_actuator        0.021     5.774      6.247     0.090     0.000     12.131
u_lms             0.016     1.834      4.192     0.096     2.976     9.114
u_align           0.009     0.248      0.291     0.084     5.826     6.457
clock network     0.000     0.000      0.000     0.000     0.000     5.355
u_basis_main      0.003     1.569      1.612     0.008     0.000     3.192
u_main_delay      0.003     2.222      0.184     0.027     0.000     2.436
u_basis_capture   0.002     0.932      1.053     0.022     0.000     2.009
u_packet          0.016     0.247      0.110     0.030     0.000     0.404
top               0.000     0.000      0.255     0.000     0.000     0.255
u_tx_in           0.002     0.065      0.024     0.066     0.000     0.158
u_dac_out         0.004     0.077      0.012     0.000     0.000     0.093
u_clock           0.001     0.037      0.000     0.000     0.000     0.039
================  ========  =========  ========  ========  ========  ========

5 Gates and macros
==================

Of the 14,877 registers, 14,395 (96.8%) stand behind a functional clock gate. The 482 free ones draw 0.658 mW, and 442
of them take new data in under 1% of the clock edges; most are the packet handler's (175) and the capture unit's
(112). The 89 functional gates fall into three groups by their share of passed edges in the workload, as listed in
the following table.

=====================================================  =======  ==========  ===========  ==============
Gates                                                  Gates    Registers   Open, %      Registers, mW
=====================================================  =======  ==========  ===========  ==============
Main path: actuator, main delay, basis, alignment,     26       5,131       85.7 to 99   10.012
  input and output
Identification running: analysis data, LMS pipeline,   17       7,124       12.3 to 56   8.363
  capture and the capture's basis generator
Idle in the workload: coefficients, store, packet      46       2,140       0.0 to 4.8   0.029
  buffers, status FIFO, gain estimate hold
=====================================================  =======  ==========  ===========  ==============

The macros are listed in the following table with the share of the workload's cycles in which each enable is high.
None has a gate above its clock pin, so each draws its Liberty clock energy at every edge.

==========================  ==================  =======  ======================  =====================
Macro                       Master              mW       Enables, func_a %       Enables, func_b %
==========================  ==================  =======  ======================  =====================
u_align.u_delay_ram         fakeregfile_128x64  5.826    wen 96.1, ren 98.7      wen 89.1, ren 97.5
u_analysis bank 0           fakeram_256x64      3.145    ce 47.8, we 7.0         ce 18.6, we 9.3
u_analysis bank 1           fakeram_256x64      3.029    ce 13.9, we 5.1         ce 0.0, we 0.0
u_capture.u_ram0            fakeram_256x128     2.992    ce 27.2, we 11.9        ce 27.9, we 9.3
u_capture.u_ram1            fakeram_256x128     2.988    ce 23.7, we 10.2        ce 27.9, we 9.3
u_capture.u_ram2            fakeram_256x128     2.978    ce 24.4, we 14.1        ce 0.0, we 0.0
u_capture.u_ram3            fakeram_256x128     2.979    ce 20.4, we 10.2        ce 0.0, we 0.0
u_lms.u_store.u_ram         fakeram7_64x256     2.976    ce 0.1, we 0.0          ce 0.3, we 0.1
==========================  ==================  =======  ======================  =====================

Each 256-word macro draws about 2.85 mW of internal power at its clock pin whatever ce_in does, which is 96% of its
figure. If each single-port macro drew that only in the cycles with ce_in high, func_a would fall by about 16 mW. A
real SRAM saves much of that internally while ce_in is low, so that part of any saving rests on the kit's views.

6 Shift
=======

`make shift-power` shifted a random pattern through all eight chains of the routed netlist at once, 64 cycles of
preamble and 1,856 to fill the chains, and recorded the next 1,920 cycles. The scan flops' outputs toggled in 50.0% of
the cycles (47.8 to 52.6% by chain), every one of the 366,812 pins was annotated, and the flush comparison still
passed on all chains. The power at TT, with the shift constraints and the routed layout's parasitics, is listed in the
following table.

========================  =========  =========  =========  =========
Group, mW                 Internal   Switching  Leakage    Total
========================  =========  =========  =========  =========
Macros, Liberty           2.427      0.001      1.031      3.459
Macros, allowance                                          16.000
Clock network             0.273      0.597      0.016      0.886
Other cells               4.521      3.496      0.222      8.239
Total                     7.221      4.094      1.269      28.584
========================  =========  =========  =========  =========

With the grid fed only at the 184 and 161 landing points of the sign-off configuration, and every macro drawing its
Liberty power plus the allowance, the static drop is 5.62 mV (0.80%) on VDD and 7.44 mV (1.06%) on VSS, against
17.5 mV (2.5%). The report reads::

   PASS  VDD drops 5.62 mV (0.80%), limit 2.5%
   PASS  VSS drops 7.44 mV (1.06%), limit 2.5%

7 Not measured
==============

The activity of every power run comes from a simulation without cell delays, so glitch power is left out. The macros'
figures rest on typical-only abstract views and the specification's allowance, so every total here is an estimate.
Capture cycles in scan, where scan_en changes, were not simulated. The feed points of the shift analysis are squares
of the M7 strap's width, 0.544 um, and squares from 0.1 to 2.0 um moved the drops by under 0.4 mV. The parasitics of
the shift analysis are those extracted for the routed layout, whose rules hold one model for every corner.
