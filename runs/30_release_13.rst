.. ------------------------------------------------------------------
.. 30_release_13.rst  Release 1.3 sign-off, record and grade runs
.. ------------------------------------------------------------------

=====================================
Release 1.3 sign-off
=====================================

Stage reached: the whole flow of commit d4fc317 in a build of its own, which gave the same synthesized netlist, the
same 10_detail_route.def and the same 11_vt_recover.def, byte for byte, as run E of runs record 29. On that layout
the whole sign-off ran with ``--record``, the project's checks ran one after the other, and mode B's power and the
1.0625 GHz grade's timing and power ran as sign-off runs of their own, each with its own --out. The record was
committed as 66f70e2, and ``make signoff`` with no arguments then ran in a clean clone of commit 59d38f8, whose
sources differ from d4fc317 only in the sign-off configuration's goal files, design.json's clk_rf target, the
Makefile's targets beside the sign-off, CI's steps, the record and the documents.

1 Sign-off
==========

The recording run ended as follows::

   PASS  mutants      2 of 2 items passed, 2871 s
   PASS  clocks       15 of 15 items passed, 3269 s
   PASS  sdc          31 of 31 items passed, 3269 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are compared with release 1.2's in the following table.

===================================  ==========================  ==========================
Figure                               Release 1.2                 Release 1.3
===================================  ==========================  ==========================
clk_rf period                        941.18 ps                   888.89 ps
Setup, func_a, func_b, shift at SS   +11.4, +439.4, +4,803.3 ps  +17.9, +368.4, +4,808.2 ps
Hold at SS, at FF                    +24.5, +7.4 ps              +25.4, +7.9 ps
Workload power, func_a               65.53 mW                    69.94 mW
Standard cells' part                 38.15 mW                    41.94 mW
Macros' Liberty power                11.37 mW                    12.00 mW
Static IR drop, func_a               1.91% (13.4 mV)             1.99% (13.9 mV)
Sign-off's skew                      59.7 ps                     58.9 ps
Synthesized cells                    80,438                      84,053
Placed cells                         85,999                      89,154
Cell area                            13,721 um2                  14,058 um2
Wire length                          633,101 um                  656,562 um
Coverage, lines and branches         99.7%, 99.2%                99.7%, 99.1%
Mutants                              29 of 30, 19 of 20          29 of 30, 19 of 20
DRC beyond stock, router violations  0, 0                        0, 0
===================================  ==========================  ==========================

2 Project checks
================

Every project check of release 1.2 ran on the working build's database, with the following results, and each
passed again in the clean clone's ``make signoff``.

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
make clock-report        insertion 335.4 and 336.3 ps, mode match 0.9 ps, skew 64.3 ps
make check-cells         SLVT 9.3% of 89,154 cells (LVT 36,129, RVT 44,713, SLVT 8,312)
make scan-flush-route    8 chains of 1,857 to 1,858 flops flushed
make scan-enable-timing  +4,887.9 ps setup at SS, +39.2 ps hold at FF, 15,039 ends
make latency-report      37 to 38 stages, bench 37 cycles, update loop 7 stages
make shift-power         27.85 mW, IR drop 1.06% (VSS)
make views views-check   every item passed
make grade-views         func_a and func_b at 941.18 ps, read back cleanly
make closure-report      +15.0 ps on the flow's extraction, 1,593 ends fail at 844.45 ps
make pin-table           release 1.0's pins
make power-leakage       2.20 mW at SS, 100 C
=======================  ===============================================================

3 Runs beside the sign-off
==========================

Mode B's workload power ran with ``-D power_mode=func_b -D power_workload=test=mode_b`` and judged its goal of
35.1 mW with the placement's die area. The 1.0625 GHz grade's timing ran with ``-D rf_period=941.18``, and its power
with the same setting.

=================  =================  ====================================================
Run                Command            Result
=================  =================  ====================================================
Mode B power       make power-mode-b  33.82 mW against 35.1 mW, goals met, SIGNOFF PARTIAL
                                      (4 passed)
1.0625 GHz timing  make grade-timing  setup +46.6 ps, hold +7.9 ps, 8 of 8 timing checks
                                      passed, SIGNOFF PARTIAL
1.0625 GHz power   make grade-power   66.92 mW with the bench at 941.18 ps
=================  =================  ====================================================

The grade's timing run ended as follows::

   PASS  sdc          31 of 31 items passed, 2803 s
   figures: period_ns=0.94118 setup_slack_ns=0.046584 hold_slack_ns=0.007863 timed_endpoints=92882
   SIGNOFF PARTIAL fordyce_dpd (not signed off): 8 passed

A first timing run at 941.18 ps, on run E's build of the same layout, failed the sdc check on its last item, because design.json then gave clk_rf a target
of 0.88889 ns, which the grade's period cannot meet::

   fail target/clk_rf: 0.94118 ns (at most 0.88889), the shortest period of any mode, against the design's target_ns

design.json's target was set back to the specification's 0.94118 ns, and the goal on period_clk_rf_ns holds
888.89 ps in the main sign-off. A first mode B power run with the goals, on the same build, failed for want of the bench's and the
placement's figures, which the specification's goals read, so ``make power-mode-b`` runs those checks too.

4 Clean rebuild
===============

``make signoff`` in a clean clone of commit 59d38f8, with an empty build folder and an empty HOME, rebuilt the same
files, byte for byte, as the working build. Their SHA-256 sums are listed in the following table.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
build/synth/fordyce_dpd.v      89d486211cfeb3066e7571dbe9d3d89142780222fba1a41d8fa6d873b27d80f6
build/flow/11_vt_recover.def   98282d0492de888022cb516b9fc368a5547700c2152df17a0edea8c4ae080196
build/flow/11_vt_recover.v     0111ba0c079424b684fc6cf8e18d8f00204f5a05acffe1dd705382a005be6d4d
build/flow/final.spef          f1d4c90c77617b2a60771f592d6a658bf6976db7e1cb6c0c5d16efc245729db9
build/flow/final.gds           ecb19d366960f418b6dc63f03ecab666b0c887db229ba62e5b1c347585ec8de5
=============================  ================================================================

All 24 steps passed in 4,704 s, the routed layout in 856 s and the sign-off in about 50 minutes. The sign-off
compared its figures with the committed record and ended as follows::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the clean clone's build, with its own --out, then passed the release bars with nothing
open, in 2,605 s::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


5 Not run
=========

The power runs and the grade's timing ran on the working build, whose layout is the clean rebuild's, and not in the
clean clone. Hold at FF keeps 7.9 ps, and the closure reading at a period 5% shorter fails 1,593 ends on the flow's
extraction, so the layout has no reserve beyond the recovery's margin. No RTL unit was restructured, so no unit was
proved against its release 1.2 form by the equivalence checker. The circular lines' pointer gates rest on the unit
proofs, which prove the new lines equal to the shift form as release 1.2's were, and on the lockstep bench against
release 1.1.
