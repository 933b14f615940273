.. ------------------------------------------------------------------
.. 29_closure_runs_888.rst  Closure runs of release 1.3 at 888.89 ps
.. ------------------------------------------------------------------

==========================================
Closure runs of release 1.3 at 888.89 ps
==========================================

Stage reached: six runs of the flow at clk_rf 888.89 ps on release 1.3's RTL, in which each circular line's write
pointer has a clock gate of its own, from commit c2dfe63 on. Each run changed one setting against the one it started
from, and was judged at global route and again after detailed routing and the threshold recovery. The flow ran at
THREADS 4 and ROUTE_THREADS 8. Runs C and F took synthesis and stages 1 to 6 from runs A and D, and runs B and E
redid only the recovery.

1 Runs
======

The runs are listed in the following table. Slacks are setup in func_a at SS and hold at FF on the flow's own
extraction, the global-route figure being that of the last repair on global-route parasitics. SLVT is the share
before and after the recovery.

===  ==========  ======  ===========  ======  =======  ==========  ===========  ==========
Run  Synthesis,  Repair  Recovery     Global  Routed,  Recovered,  Hold at FF,  SLVT, %
     clk_rf, ps  margin               route   before   setup       recovered
===  ==========  ======  ===========  ======  =======  ==========  ===========  ==========
A    888.89      10 ps   10 ps, all   -5.9    +7.0     +7.1        +9.9         19.5, 9.4
B    888.89      10 ps   15 ps, all   -5.9    +7.0     +8.0        +9.8         19.5, 10.1
C    888.89      20 ps   15 ps, all   +4.5    +23.2    +15.0       +5.6         21.5, 9.6
D    845         10 ps   15 ps, all   +20.1   +16.7    failed      n/a          22.0, n/a
E    845         10 ps   15 ps, kept  +20.1   +16.7    +15.0       +4.9         22.0, 9.3
F    845         20 ps   15 ps, kept  +14.1   +13.7    +15.0       +4.9         22.0, 9.3
===  ==========  ======  ===========  ======  =======  ==========  ===========  ==========

In the recovery column, all means that registers were swapped like logic, and kept that they keep their threshold.

2 Diagnosis
===========

Run A, the release RTL with the settings of runs record 28, ended its repair on global routes at -5.9 ps and its
routed layout at +7.0 ps, against +12.0 and +17.3 ps in record 28, whose netlist differs only by the lines' pointer
gates. Its worst paths at the tree repair ran from the up-mixer's oscillator table to its products, u_mix_up.low_is,
which missed by 91.7 ps and needed a period of 980.6 ps. Synthesis had estimated the clock missed by 32 ps. The
spread between the two netlists shows that the repairs leave about 10 ps to chance after detailed routing, so the
fixes below aim at more slack before the repairs, not at one path.

Run C raised the repairs' margin to 20 ps. It gained 10.4 ps at global route and 16.2 ps after routing, but hold at FF
fell to +5.6 ps with five ends under the 10 ps margin. Run D kept the repairs' margin at 10 ps and had synthesis map
for clk_rf at 845 ps, 5% shorter. It gained 26.0 ps at global route, the most of all, with 1.1% more cell area and 26.7%
SLVT in the netlist. Its recovery stopped in the first check, func_a at SS:

   FLOW-ERROR: u_packet.u_status_fifo.g_entry[4].word[31]$_DFF_P_/D lost slack to no swapped cell (10.379 ps)

That end is the status port path from m_sts_tready, whose input delay refers to the register nearest the mean clock
arrival. The 11,000 register swaps change the load on the registers' clock pins, so the check session, which reads
the constraints after the swaps, picks its reference register on other arrivals, and the port path loses slack with
no swapped cell near it. Run E therefore keeps every register's threshold (VT_REGISTERS = 0 in flow/recover.mk), and
its recovery passed all six sessions with 52,771 swaps. Run F added the 20 ps repair margin to run D's netlist and
lost 6.0 ps at global route and 3.0 ps after routing against run E, so it was dropped.

3 Sign-off reading
==================

The sign-off's slack check on run E's recovered layout passed all 72 items with the following figures::

   figures: period_ns=0.88889 setup_slack_ns=0.017891 hold_slack_ns=0.007863

Its worst setup paths, all at +17.9 to +18.5 ps, end in the analysis filter's halves, the LMS term products and the
capture basis generator's cubic term. The worst hold path at FF reads +7.9 ps. Run E's settings were taken for the
release: SYNTH_RF_PERIOD of 845 ps in flow/settings.mk, the repairs' 10 ps margin and the recovery's 15 ps, with
registers kept.

4 Fixes judged
==============

The fixes of doc/plan.rst, section 12.4, and the settings of these runs are summed up in the following table with
the slack before and after, in func_a at SS on the flow's extraction, except where the sign-off is named.

===================================  ====================  ====================  ===========================
Fix                                  Before                After                 Decision
===================================  ====================  ====================  ===========================
S1, synthesis and repairs at 888.89  -37.1 ps (record 27)  +17.3 ps (record 28)  taken
S2, recovery margin 15 ps            +7.4 ps, sign-off     +17.9 ps, sign-off    taken, as VT_SETUP_MARGIN
                                     (record 28)           (run E)
Synthesis at 845 ps                  +7.0 ps (run A)       +16.7 ps (run D)      taken
Repair margin 20 ps                  +7.0 ps (run A),      +23.2 ps (run C),     dropped: hold at FF, and
                                     +16.7 ps (run D)      +13.7 ps (run F)      lost with synthesis at 845
Registers kept in the recovery       recovery failed (D)   +15.0 ps (run E)      taken
S3, S4 and S5                        n/a                   n/a                   not written: no group fails
===================================  ====================  ====================  ===========================

S3 and S4 were held in reserve for groups that S1 would leave failing at global route, and none did. No port path
is among the worst paths of the sign-off, so S5 needed no register copy.

5 Not checked
=============

Runs A to D and F had no sign-off reading. Run C's hold at FF was not read by the sign-off. The spread of about
10 ps after detailed routing was seen between netlists, not measured by repeating one run, which repeats exactly at
a fixed thread count.
