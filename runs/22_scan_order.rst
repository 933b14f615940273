.. ------------------------------------------------------------------
.. 22_scan_order.rst  Scan chains ordered by clock leaf
.. ------------------------------------------------------------------

=================================
Scan chains ordered by clock leaf
=================================

Stage reached: repair behind the tree (8_cts_repair), release 1.2's RTL with the macro clock gates (commit a88a311),
with the placed chain order and with the order by clock leaf. Both runs used one build with THREADS and ROUTE_THREADS
at 4. Synthesis and stages 1 to 6 ran once, since the order enters at the tree stage, and 7_cts and 8_cts_repair ran
with SCAN_ORDER=location and with SCAN_ORDER=leaf. Each run was repeated from the same database at commit 5afd062,
and each gave the same 8_cts_repair.def, byte for byte.

1 Cause
=======

The chains are stitched by location after the first placement, so chain neighbours often stand on different clock
leaves. The links of the placed order are listed in the following table by the leaves of their two flops, with the
links whose shift input took hold buffers in 8_cts_repair.

=============================================  ======  ==================
Link                                           Links   With hold buffers
=============================================  ======  ==================
Within one leaf                                7,867   2
Between two leaves under one clock gate        4,109   265
Between two leaves under two clock gates       2,857   1,887
=============================================  ======  ==================

A link within a leaf sees almost no skew and needs no buffer. A change of gate costs about ten times as many
buffers as a change of leaf under one gate, because the two leaves part higher in the tree.

2 Order
=======

The tree stage writes the leaf net, the gate above it and the clock arrival of every scan flop, and flow/scan_order.py
stitches each chain again from its own flops. It starts where the placed chain started, walks each leaf whole by
nearest neighbour and takes the nearest leaf next, counting 50 um for a change of gate (SCAN_ORDER_GATE_COST). The
chains keep their flops, so their lengths (1,855 and 1,856), ports, polarity and scan enable tree stay, and no
synchronizer stage ends a chain. The stage moves 13,353 shift inputs, removes no buffer (none served a moved input
alone) and traces every chain from scan_in to scan_out. Its log reads::

   scan order by location: 14833 links, 6966 between leaves (3373 to a later leaf), 2857 between gates, 46352 um from flop to flop
   scan order by leaf: 14833 links, 673 between leaves (323 to a later leaf), 176 between gates, 25146 um from flop to flop

The link figures of both orders are listed in the following table. The longest links come from leaves whose flops
are spread, such as the actuator's coefficient leaves, and from leaves left over at the end of a walk. Each chain
holds flops of about 22 gates, so 172 changes of gate are the least that the chains allow.

======================================  ===========  ===========
Link figure                             Placed       By leaf
======================================  ===========  ===========
Links between leaves                    6,966        673
Links between gates                     2,857        176
Shift wire from flop to flop, um        46,352       25,146
Links over 20 um                        51           81
Links over 50 um                        2            18
Longest link, um                        51           152
======================================  ===========  ===========

3 Results
=========

The figures of the two runs after 8_cts_repair are listed in the following table. Slack is the stage's own report
(8_cts_repair.timing.rpt) at SS for setup and FF for hold, on placement parasitics. Area is the design area that the
stage reports, cells and macros. The times are the wall times of times.log, on a machine shared with other runs.

=====================================  ==============  ==============
Figure                                 Placed          By leaf
=====================================  ==============  ==============
Hold buffers                           4,255           2,031
Of them ending on shift inputs alone   2,455           154
Setup, core_rf (func_a), ps            -31.3           -51.6
Setup, clk_rf, ps                      +491.6          +492.0
Setup, core_bb (func_b), ps            +536.9          +527.9
Setup, clk_bb, ps                      +1,549.2        +1,540.1
Setup, scan_clk (shift), ps            +631.2          +631.3
Hold, core_rf and core_bb, ps          +1.4            +7.6
Hold, clk_rf, ps                       +12.6           +12.5
Hold, clk_bb, ps                       +15.6           +15.4
Hold, scan_clk, ps                     +12.6           +12.5
Design area, um2                       22,929          22,752
7_cts, s                               39.3, 40.3      33.7, 33.2
8_cts_repair, s                        111.9, 106.1    76.9, 80.4
=====================================  ==============  ==============

The order saves 2,224 hold buffers, 2,301 of them on shift inputs, and 177 um2. Release 1.1's 4,985 hold buffers drew
0.77 mW in the workload (runs record 21), so the saving is of the order of 0.3 mW, which no power run has measured.
Synthesis took 27 s and stages 1 to 6 took 159 s, once for both runs.

Both runs miss setup in func_a after 8_cts_repair, on the same functional path from the NCO's sine table to the
up-mixer (u_nco.u_up_table.sin_out[9] to u_mix_up.high_is[21]), which stands at about -52 ps after the tree in both. The
placed order's run fixed one hold end at a cost in setup, so the repair ran a second setup pass, which took the path
to -31.3 ps. The order by leaf needed none. A second setup pass on the order's database, run in a separate session and
not kept, ended at -37.4 ps with 35 ends failing, against 207 in the placed order's run. The order by leaf also
starts the repair with 400 failing ends instead of 179, because 238 ends behind a few flops now carry a long shift wire
(u_lms.step[2] 58.9 um, u_lowpass_q.pair[2][4] 120.3 um), and the first setup pass mends them.

4 Checks
========

The following runs passed on the order's build.

- `make scan-flush` on the placed netlist with scan_chains_placed.json and `make scan-flush-stage
  FLUSH_STAGE=8_cts_repair` with scan_chains.json passed all 8 chains, and so did the placed order's 8_cts_repair
  netlist with its own record.
- `make scan-flush-fails` failed chain 3 alone, both in the placed netlist and with CUT_STAGE=8_cts_repair.
- `make check-floorplan` with CHECK_STAGE=6_detail_place and 8_cts_repair passed. The 8_cts_repair DEF held to the
  placed record fails, as it must::

     FAIL  chains stitched from scan_in to scan_out: u_analysis.cap_word\[78\]$_DFF_P_ ...

- `make scan-order-fails` gave the small case's chains and refused its four broken copies.
- The equivalence checker's netlist job proved the order's 8_cts_repair netlist equal to the synthesized netlist with
  scan_en at 0, in 7 s (`make equiv` with EQUIV_NETLIST=build/flow/8_cts_repair.v and EQCHECK_ARGS=--only netlist).

The flush judges each chain by its length and polarity, not by its order, so the order of the record rests on the tree
stage's own trace and on the floorplan check with CHECK_STAGE.

5 Not checked
=============

Global and detailed routing, extraction, shift power and the sign-off were not run on either order. The tree report
after 7_cts fails in both runs alike, with 470.8 ps at a gated macro's clock pin and 173.0 ps of skew against
341.9 ps and 44.1 ps at the registers. The hold repair of both runs leaves u_clock.u_gate_rf.enable's RESETN pin at
-271 ps, which the stage report does not list. Neither comes from the order.
