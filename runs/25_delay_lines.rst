.. ------------------------------------------------------------------
.. 25_delay_lines.rst  Circular delay lines, routed
.. ------------------------------------------------------------------

============================
Circular delay lines, routed
============================

Stage reached: detailed routing and the threshold recovery, the flow's own timing and clock reports on the extracted
parasitics, and the sign-off's power check (`signoff run --only power -j 4`) with the workload. The run is measure P2
(plan, section 11.5) on the sources of commit 77a6a59, that is the macro clock gates, the scan order and the threshold
recovery, with the RTL of commit 073e1e2. It is compared with the same sources without P2, the layout of runs record
24 (commit 77a6a59), whose power the same check measured. Both placed the pins anew by region, before the pins of
release 1.0 were frozen.

1 Change
========

Each line of seven or more stages keeps N - 1 entries, each behind its own clock gate, and an output register. Synthesis
gave 76 more clock gates (97 to 173), 21 more flops for the write pointers (14,877 to 14,898) and 77 um2 more cell
area (11,992.1 to 12,069.7 um2). The basis generators' 8-stage input line is two lines of four stages, because the
power terms read stage 4. The lockstep against release 1.1's RTL passed all 11 testbench runs.

2 Results
=========

The following table gives the sign-off's workload power at the typical corner, split by the power breakdown, and the
flow's own clock and slack reports.

==========================================  ============  ============
Figure                                      Without P2    With P2
==========================================  ============  ============
Workload power, allowance included, mW      67.842        65.708
Standard cells, mW                          40.467        38.333
Registers, mW                               17.960        15.669
Logic, mW                                   17.113        17.326
Clock tree, mW                              4.915         4.784
Clock gates, mW                             0.171         0.271
Hold buffers, mW                            0.288         0.266
u_main_delay, mW                            2.243         0.690
u_basis_main and u_basis_capture, mW        4.840         4.669
Leakage at SS, every instance, mW           1.800         1.791
Insertion delay, func_a and func_b, ps      316.9, 316.9  322.7, 323.5
Skew, ps                                    45.0          40.0
Mode match, ps                              0.0           0.8
Setup and hold, every mode and corner       met           met
==========================================  ============  ============

P2 saves 2.13 mW in the standard cells, against the plan's 3 mW before its own costs. The main path delay alone
gives 1.55 mW. Its 1,088 flops were clocked at every advance, 96.4% of the cycles, and now 33 entries of 32 flops
take one advance in 33 each. The registers save 2.29 mW, the gates cost 0.10 mW and the read multiplexers 0.21 mW
of logic. The short lines gain less: the two 4-stage halves of each basis line save 0.17 mW together, and the
oscillator index and error lines 0.26 mW, read as the change in u_actuator and u_capture.

3 Not checked
=============

The unit proofs of the lines against their shift form, the mutants on the new RTL and a whole sign-off were not run
on this layout. The layout of the release (runs record 26) adds release 1.0's pins to these sources.
