.. ------------------------------------------------------------------
.. 24_vt_recover.rst  Threshold recovery on the routed database
.. ------------------------------------------------------------------

=========================================
Threshold recovery on the routed database
=========================================

Stage reached: threshold recovery (11_vt_recover, power measure P3 of doc/plan.rst, section 11.3) on release 1.2's
routed database at commit f416bb5, with the RTL of the macro clock gates and the scan order by clock leaf. Synthesis
and stages 1 to 10 were taken from one build of that commit, made with ROUTE_THREADS at 8, and the stage, extraction
and reports ran on a copy of it at THREADS 4. The last two runs of the stage, from the same database, wrote the same
swap list.

1 Method
========

Each standard cell off the clock network and outside the clock unit steps to a slower threshold, SLVT to LVT and
then LVT to RVT, while its worst setup slack at SS stays above SETUP_MARGIN (10 ps). The decision is taken in func_a
at SS in batches of 2,000 cells, most slack first, and every batch that puts an end under a margin has its culprits
put back. The swap list is then checked in six sessions, func_a, func_b and shift at SS (setup and hold) and at FF
(hold), each with the constraints read after the swaps. An end may fall under its margin only if it was under it on
the routed database, and may then lose no slack. One round of checks put 3 cells back for hold in func_a at FF, and
the second round left the list as it was.

The check sessions read the constraints once the swaps are in, because the port delays refer to the register nearest
the mean clock arrival, which the constraints pick as they are read. With the constraints read before the swaps, a
status port path stood at 9.8 ps in the stage and at 14.7 ps in a fresh session on the written database.

2 Results
=========

The stage's report lists the swaps by step and class as in the following table.

=============  ==========  ==========  ==========
Step           Registers   Logic       Total
=============  ==========  ==========  ==========
SLVT to LVT    106         8,005       8,111
SLVT to RVT    1           2,499       2,500
LVT to RVT     11,506      41,630      53,136
Total          11,613      52,134      63,747
=============  ==========  ==========  ==========

Of 87,083 cells that could be swapped, 63,747 were, and 675 clock cells kept their threshold. The cells by threshold
go from 17,196 SLVT and 70,603 LVT to 6,585 SLVT, 25,578 LVT and 55,636 RVT, so the SLVT share falls from 19.6% to
7.5% (`make check-cells`)::

   cells 87799 (LVT 25578, RVT 55636, SLVT 6585), macros 8, taps, fillers and decaps left out
   PASS  SLVT share 7.5% of cells, limit 25%

The worst slack of each mode and corner before and after the stage is listed in the following table, from the
flow's own timing sessions (`make timing-route`) on the parasitics extracted from each database, and for hold at SS
from the stage's check sessions. No end fails in any mode and corner before or after.

=======================  ===========  ===========
Worst slack, ps          Before       After
=======================  ===========  ===========
Setup, func_a at SS      +9.4         +10.0
Setup, func_b at SS      +454.9       +431.9
Setup, shift at SS       +4,811.8     +4,707.0
Hold, func_a at FF       +4.6         +10.0
Hold, func_b at FF       +4.6         +10.0
Hold, shift at FF        +4.6         +10.0
Hold, func_a at SS       +21.3        +26.1
Hold, func_b at SS       +22.1        +26.1
Hold, shift at SS        +11.1        +20.6
=======================  ===========  ===========

The clock report is the same before and after: 316.9 ps of insertion delay in both modes, 45.0 ps of skew and a mode
match of 0.0 ps. No pin went over a slew or capacitance limit.

The power at TT is listed in the following table. No workload estimate of the routed database was available, so the
figures come from the layout tool's own power report with func_a's constraints, the extracted parasitics and its
default activity on every input. That activity overstates the logic's switching several times against the workload,
so only the differences are a guide. The leakage does not depend on the activity, and the SS column is that of
`make power-leakage`.

=================================  ===========  ===========
Standard cells, mW                 Before       After
=================================  ===========  ===========
Registers, default activity        23.044       22.168
Logic, default activity            144.340      139.330
Clock network, default activity    2.334        2.313
Total, default activity            169.718      163.811
Leakage at TT                      0.227        0.101
Leakage at SS, 100 C               1.684        0.768
=================================  ===========  ===========

The registers lose 3.8% of their power and the logic 3.5%. Applied to release 1.1's workload breakdown (registers
19.1 mW, logic 19.7 mW, runs record 21), that would be about 1.4 mW and a further 0.13 mW of leakage, against the
plan's 1 mW. The figure is an extrapolation and no workload run measured it.

The sign-off's power check then measured the same layout with the workload's activity (`signoff run --only power
-j 4`, at commit 77a6a59). The following table compares it with the layout before the stage (runs record 23, second
run).

=================================  ===========  ===========
Workload, TT, mW                   Before       After
=================================  ===========  ===========
Standard cells                     42.514       40.467
Registers                          18.808       17.960
Logic                              18.232       17.113
Clock tree                         4.968        4.915
Hold buffers                       0.315        0.288
Leakage at SS, every instance      2.715        1.800
Total, allowance included          69.889       67.842
=================================  ===========  ===========

The stage saves 2.05 mW of the standard cells' workload power, more than the extrapolation above.

The stage took 205 s: extraction 8 s, six baseline sessions of about 6 s, the decision 64 s, two rounds of six checks
of about 7 s, the check of the records and the write 6 s.

3 Checks
========

The following runs passed on the recovered database.

- `make scan-flush-route` shifted all 8 chains of the routed netlist, with RVT flop models added for the purpose.
- `make equiv-route` proved the recovered netlist equal to the synthesized netlist in 6 s.
- `make closure-report` read the recovery as a step of 63,747 cells sized slower.
- `make gds` merged the recovered DEF in 42 s.
- `make vt-recover-fails` passed the small case and failed its nine broken copies, each with its expected line.

4 Open
======

The recovery spends the slack above the margin. With clk_rf's period 5% shorter and no new repair, 1,837 ends fail
after the stage against 178 before, worst -37.1 ps against -20.1 ps (closure report, section 1.3), and 20,680 of the
swapped cells keep under 50 ps of setup slack at SS. A margin of the stage's own above SETUP_MARGIN would keep more
of that reserve at a cost in power, and it was not tried.

The RVT cells stand beside fillers and decaps of LVT and SLVT, which stay as routed. The kit's DRC deck checks only
that the threshold layers do not overlap, so the sign-off's DRC was not run on this layout and no rule on their
widths or spacing is checked. The sign-off, its gate-level simulation of the RVT flops, the views and their check, the
shift power and a workload power estimate were not run. `make pin-table` fails before and after the stage alike,
because the integration notes still hold the pin table of releases 1.0 and 1.1, whose pins stood elsewhere. The
floorplan keeps release 1.0's pins since commit bb35e00.
