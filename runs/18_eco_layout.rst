.. ------------------------------------------------------------------
.. 18_eco_layout.rst  ECO of the analysis filter on the routed release 1.0
.. ------------------------------------------------------------------

=====================================================
ECO of the analysis filter on the routed release 1.0
=====================================================

Stage reached: detailed routing of the ECO, `make eco-route`, on the routed database of release 1.0 (runs record 14)
and the synthesis of the patched RTL (`make eco-synth`, 83,131 cells against 1.0's 78,104). The stage is
flow/eco.py and three layout sessions, flow/12_eco_edit.tcl, 12_eco_repair.tcl and 12_eco_route.tcl, and writes
build/eco/flow/12_eco.odb, its DEF and netlist, the new scan chains and a change list. The figures of this record
come from the flow's own reports and extraction. The sign-off of the result is runs record 19.

1 What the stage changes
========================

A whole resynthesis restructures every unit, not only the one whose source changed: 5,759 end points outside
u_analysis and 854 inside it differ in structure from release 1.0's netlist. The stage therefore compares each end
point first by structure and then by function over 16,384 random patterns, and patches only the end points inside
u_analysis whose function changed. Every end point outside it must compute the same function, or the step fails
(`make eco-patch-fails` shows it refusing a scope of u_lms). The following table gives the patch.

===========================================  ========
Item                                         Count
===========================================  ========
End points of release 1.0, of the patch      14,637, 16,223
Changed: registers, macro pins, gate enables  279, 20, 5
Restructured but equal, logic of 1.0 kept    6,480
Equal outside the scope, nearly constant     17
Registers added, removed                     1,586, 0
Cells copied from the new netlist            4,916
Nets of the routed release reused            753
===========================================  ========

The 17 nearly constant end points compute functions that random patterns do not exercise, such as wide compares.
They keep their release logic, and only the equivalence runs cover them.

2 Runs
======

The stage was developed on a trial change of the filter and then run on the patched RTL. The following table lists
every run on the patched RTL, failed ones too. Setup is func_a at SS and hold the worst mode at FF, both from the
flow's extraction. Insertion and skew come from the project's clock report.

===  ========================================================  ==================================================  ==========================================================
Run  Change                                                    Result                                              Diagnosis and fix
===  ========================================================  ==================================================  ==========================================================
1    patch by structure alone                                  14,299 cells copied, region 89.3%, setup -5.5 ps,   the resynthesis's restructured logic was copied as new;
                                                               SLVT 25.2%                                          power recovery added, leaf load capped
2    power recovery, leaf cap                                  setup -8.5 ps, hold -11.5 ps in every mode           compare by function as well
3    compare by function, reuse of 1.0's synthesized nets      setup -16.5 ps; not equivalent at half[0][*]         repair had rebuilt logic under old names; reuse the routed
                                                                                                                   netlist's nets instead
4    leaf headroom 1.5 instead of 1.1                          setup -29.8 ps, 15 ends fail                         headroom kept at 1.1
5    reuse by function                                         timing met; not equivalent at slot_pass[0]           a net equal on the patterns differs; reuse by structure
6    reuse by structure, routed nets                           setup +1.1 ps, hold +4.7 ps, DRC 0, SLVT 23.0%;      leaves loaded to 84 sinks; the sign-off's equivalence left
                                                               insertion 395.8 ps, skew 145.6 ps                    44 multiplier registers undecided (runs record 19)
7    new leaf buffers, groups along 12 um row bands            a group spanned 87 um                               groups closed at twice the reach along a row
8    groups of at most 24 um                                   insertion 357.8 ps, skew 114.8 ps                    a branch net, clknet_leaf_0 (2 flops, 8 buffers), taken as
                                                                                                                   a leaf, grew to 62 loads; a new buffer on the gate's own
                                                                                                                   output arrived at 241 ps
9    branches take no flop, parents take half their load      the stage stopped: no parent with room              copies of the parents' drivers take the rest
10   copies of the parents' drivers                            met in every mode; insertion 323.7 ps, skew 72.7 ps  the layout of runs record 19
===  ========================================================  ==================================================  ==========================================================

Run 6 hung each new flop on the nearest leaf of the tree below its clock gate, up to 1.1 times the even share of
all sinks. The analysis data gate's leaves, BUFx6f cells that drove 40 to 48 flops in 1.0, then drove up to 84,
and their sinks arrived up to 90 ps late. From run 10 on, a leaf takes new flops only up to the largest leaf of the
release under the same gate (50 flops) and within 12 um. The other new flops are grouped by place, and each group
gets a leaf buffer of the tree's own type on the parent net of the nearest leaf. A parent takes a quarter of its
own load again, and beyond that a copy of its driver on the same input net takes as many new leaves as the parent
drove. Run 10 added 34 leaf buffers and 3 driver copies, and hung 1,586 flops on 80 leaves, none farther than
18 um from its buffer.

3 Result
========

The following table compares the ECO's layout (run 10) with release 1.0's. Cells count every placed cell but taps,
fillers and decaps, from scripts/check_cells.py.

================================  =====================  =====================
Figure                            Release 1.0            ECO, run 10
================================  =====================  =====================
Cells                             86,632                 93,737
Flops                             13,291                 14,877
SLVT share                        22.1%                  22.8%
u_analysis region, cell area      49%                    79.7%
Scan chains                       1,657 x 7, 1,656       1,856, 1,855 x 7
Insertion delay, func_a, func_b   322.9, 311.6 ps        322.8, 323.7 ps
Skew                              63.0 ps                72.7 ps
Mode match                        11.3 ps                0.9 ps
Setup and hold, every mode        met                    met
Router violations                 0                      0
Identification pass (bench)       3,672 cycles           3,705 cycles
================================  =====================  =====================

Against the routed DEF of release 1.0, 9,221 cells were added (1,586 registers, 3,740 copied cells and ties, 37
clock buffers and 3,858 repair and scan enable buffers) and 2,116 removed: logic of the 23-tap filter and the repair
buffers that drove only it. No cell of the release moved or changed size. 10,666 nets were routed anew, of which
1,240 are nets of the release that lost or gained a pin. The new flops were stitched by location into the eight
chains, which stay balanced. Their scan enable comes from 49 new buffers, since the release's enable buffers were
full. Cells were legalized 1.65 um from their global places on average and 21 um at most.

The ECO took 233 s on 8 threads from the release's files: about 90 s for the patch, 30 s for the edit session,
69 s for repair and 32 s for routing, each under 2.3 GB.

4 What was not checked here
===========================

The u_analysis region stands at 79.7% against the floorplan's 80%, which leaves no room for a further change in
that unit. The 17 nearly constant end points rest on the equivalence runs alone. The sign-off's own figures, IR drop
and power are in runs record 19.
