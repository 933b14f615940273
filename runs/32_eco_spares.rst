.. ------------------------------------------------------------------
.. 32_eco_spares.rst  Metal-only change of release 1.4 on the spares
.. ------------------------------------------------------------------

==============================================
Metal-only change of release 1.4 on the spares
==============================================

Stage reached: sign-off of the ECO layout, the change of release 1.4 (STATUS bit 11, output_clipped, and metal
revision 1 in ID bits 7:4) carried onto the spare cells of the base of runs record 31 by `make eco-layout`, with the
patched RTL, model, testbench and interface specification of eco/. The stages are flow/eco.py (map), 12_eco_edit and
12_eco_route on the base's routed database. The figures
of sections 1 to 3 come from the ECO's own reports, those of section 4 from the sign-off.

1 Runs
======

The method was developed on the trial layouts of runs record 31 and then run on the base. The following table lists
every run, failed ones too.

===  ===============================================  ======================================  ================================================
Run  Change                                           Result                                  Diagnosis and fix
===  ===============================================  ======================================  ================================================
1    patch of every changed end point, base run A     36 end points, 286 cells copied,        the 15 FIFO slots behind the register word
                                                      179 spares                              changed one by one; the FIFO is kept as a module
                                                                                              and its inputs are cut points
2    cut points, reuse by function, biased            4 end points, 35 spares; 3 touched      the register word's bits 11 and 4 and
     patterns, held M5 to M9                          nets on M5 (u_packet._2027_, _1883_,    clear_sticky's output run on M5; the term goes
                                                      _0936_)                                 in at a driver input instead, and a register
                                                                                              may be copied onto a spare flop
3    driver input and register copy                   bit 4 entered at u_packet._3467_/A      every input of bit 11's driver (AO221
                                                      and clear_sticky was copied; bit 11     u_packet._3611_) lies on M5
                                                      still on M5
4    wires of those nets kept, router top layer M4    10,036 nets routed anew (DRT-9675),     the router routes anew every net with wire
                                                      162,085 violations; stopped after       above its top layer
                                                      31 minutes
5    top layer M7, other nets under dont_touch        24 untouched nets moved, new nets on    the router moves other nets to make way, and
                                                      M5 to M7                                dont_touch holds only the antenna repair
6    top layer M4, other nets under dont_touch        as run 4; stopped after 29 minutes      as run 4
7    other nets' wires fixed for the route, top M4    only touched nets routed, 2 violations  the two nets with kept wires were routed anew
                                                      left; the two kept nets lost their      off their layers
                                                      M5 and M6 wires
8    M5 and V4 given to the change, top layer M5      32 spares, 74 nets routed, 0            setup -534.8 ps at the clamp pulse flop, which
                                                      violations, report passed               stood in u_packet, 100 um from its logic,
                                                                                              and 14 slew misses
9    sign-off's frozen check with M1, V4 and M5       M1 72 changes (V1 via pads), V4 and     M1, V4 and M5 leave the held list
     held                                             M5 43 each; every other item passed
10   new registers stand by their data logic, long    27 spares; setup -224.8 ps at the       the clamp logic of both rails meets in one
     nets take spare buffers, complement reuse        pulse flop, -26.8 ps at FIFO slot       flop; the new term reached bit 11's driver
                                                      10's bit 11, -13.9 ps at y_q[6]         through three chained AO21s
11   one pulse flop a rail, the flag's sticky form    33 spares, 74 nets; setup -311.5 ps     the mapped clamp logic recomputes the sum's top
     in a block of its own, the new term's last       on 35 ends, -15.2 ps on the             carries and hops between clusters 65 to 125 um
     gate an AO21 outside the mapping                 s_tx_tready port path; 4 slew misses    apart, and its taps load the saturation nets
                                                                                              and advance; listed in tb/pending
12   gates pulled toward their latest inputs (each    36 spares; setup -232.6 ps on 5 ends,   the gates of one rail's cone still stand in
     input weighted by its depth of logic), tried     slew met, but the s_tx_tready port      four clusters, with two buffers between; not
     beside run 11                                    path -38.2 ps                           kept; each rail's cone goes to one cluster next
===  ===============================================  ======================================  ================================================

Run 4 shows the router's rule::

   [WARNING DRT-9675] 10036 nets have wire above the top routing layer and are routed anew.
   [INFO DRT-0199]   Number of violations = 162085.

With every other net's wire fixed (run 7), the same warning names only the two nets that the change kept::

   eco: 103993 nets hold their wires as fixed
   [WARNING DRT-9675] 2 nets have wire above the top routing layer and are routed anew.

2 The change on the spares
==========================

The map compares the base's synthesized netlist with the patched RTL's, synthesized with the base's settings, at
every end point and at the 84 inputs of kept modules. The following table gives the result of run 11, the layout of this record.

==============================================  ============================================
Item                                            Result
==============================================  ============================================
Changed cut points                              register word bits 11 and 4 (u_packet._2027_,
                                                u_packet._1883_)
Bit 11                                          base function OR one net, entered at the C
                                                input of AO221 u_packet._3611_
Bit 4                                           base function OR the ID decode, at its own net
New registers                                   u_actuator.clipped on spare_062_SDFHx1_0,
                                                u_packet.output_clipped on spare_063_SDFHx1_0
End points restructured but equal, kept         6,820
Equal on every pattern but nearly constant      16 (listed in the map log, left to the
                                                equivalence runs)
Cells copied, spare gates after mapping         19, 30
Spares used                                     32 in 13 clusters: 9 INVx2, 8 NOR2x1,
                                                4 NAND2x1, 4 AO21x1, 2 OAI21x1, 2 AO22x1,
                                                1 AOI21x1, 2 SDFHx1
Nets reused, nets new                           35, 30
==============================================  ============================================

The clamp logic stands in spare_062, beside the actuator's output stage, and the flag and the register word's terms
in the clusters of u_packet and u_capture. The largest new or rerouted net runs 123 um, the actuator's clamp select
to the pulse flop.

3 Routing and frozen figures
============================

The router routed the 74 touched nets alone, with the wires of every other net fixed, on M2 to M5: 118.9 um of M2,
171.3 um of M3, 1,490.3 um of M4 and 494.9 um of M5, with V1 to V4. make eco-report compared the base and the ECO
layouts::

   cells added 0, removed 0, resized 0, moved 0
   nets touched 74, nets whose routing changed 74, special nets unchanged: yes
   PASS  no cell added, removed, moved or resized; only touched nets rerouted, none on a held layer; power grid unchanged

make eco-report-fails moves one base cell and changes one untouched net's wire in a copy of the ECO layout, and the
report fails on both. The spare check of the ECO layout passes, with 1,264 spares still free.

4 Sign-off reading
==================

The whole sign-off ran once on the layout of run 11, without --record, in 53 minutes. It holds every frozen item and
every goal, with no cell added, removed, moved or resized, and fails on slack, the slew limit, equivalence and the
missing record. The following lines are from its report::

   PASS  frozen       16 of 16 items passed, 501 s
   FAIL  electrical   16 of 19 items passed, 857 s
   FAIL  slack        70 of 72 items passed, 865 s
   PASS  bench        17 of 17 items passed, 1833 s
   PASS  power        5 of 5 items passed, 2406 s
   PASS  gatesim      24 of 24 items passed, 2798 s
   PASS  rtl          7 of 7 items passed, 3053 s
   FAIL  equiv        5 of 6 items passed, 3074 s
   PASS  mutants      2 of 2 items passed, 3101 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=74
   SIGNOFF FAIL fordyce_dpd_eco (not signed off): 26 passed; failed: equiv, slack, electrical, record

The slack and slew misses are those of run 11. The mode A workload draws 70.27 mW (goal 70.5), the standard cells
42.26 mW (goal 42.4), hold at FF is +5.4 ps and the IR drop 2.00%, so the change costs 0.01 mW. The RTL comparison
proves the ECO layout equal to the patched RTL, and the patched testbench passes on its netlist from every start. The
equivalence run against the reference fails on register pairing: the reference, built by a second mapping on the
base's synthesized netlist, leaves the flag's flop (spare_034_SDFHx1_0) without a partner, and the 15 FIFO slots' bit
11 registers behind it unmatched::

   fail registers: 16 of 14949 registers' next states differ from the synthesised netlist: eco_net_3,
        u_packet.u_status_fifo.g_entry[10].word[11], ... and 11 more
   note: 1 registers of the final netlist have no partner: spare_034_SDFHx1_0

The two mappings take different routes to bit 11 (the layout's at the driver's C input, the reference's at the
cut net). An equivalence run of its own (`--only equiv`) with the patched RTL's own synthesis as the reference then
passed 6 of 6 in 119 s on the same layout, and the configuration now names that netlist; the second mapping and its
stage are gone. The mutant draw on
the changed RTL keeps release 1.3's two survivors (25 and 106), and the extra bench of the stale-word checker was not
in this run's configuration yet.

5 Not checked here
==================

The 1.0625 GHz grade's timing run, mode B's power and a clean rebuild were not run on the ECO layout, and no
--record or --release run was made.

