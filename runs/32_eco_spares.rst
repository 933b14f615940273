.. ------------------------------------------------------------------
.. 32_eco_spares.rst  Metal-only change of release 1.4 on the spares
.. ------------------------------------------------------------------

==============================================
Metal-only change of release 1.4 on the spares
==============================================

Stage reached: sign-off of the ECO layout, the change of release 1.4 (STATUS bit 11, output_clipped, and metal
revision 1 in ID bits 7:4) carried onto the spare cells of the base of runs record 31 by `make eco-layout`, with the
patched RTL, model, testbench and interface specification of eco/. The stages are flow/eco.py (map), 12_eco_edit and
12_eco_route on the base's routed database, and 12_eco_netlist for the reference of the equivalence run. The figures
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
