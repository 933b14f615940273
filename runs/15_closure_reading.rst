.. ------------------------------------------------------------------
.. 15_closure_reading.rst  Routed timing read by path and repair class
.. ------------------------------------------------------------------

=======================================
Closure reading of the routed layout
=======================================

Stage reached: `make closure-report` on the routed layout of the clean rebuild of commit 1873c5a (runs record 14),
which `make signoff` runs after the routed timing reports. The figures come from build/flow/10_detail_route.odb with
the parasitics of the flow's own extraction (build/flow/final.spef), read in one session a mode and corner as
flow/mode_timing.tcl opens it, and from the stage databases 3_scan_swap to 10_detail_route of the same build. The
report is build/flow/closure.rpt. Every table below is written from it by `make closure-record`, so the tables follow a
new database when both targets are run again. The layout is the same, byte for byte, as that of runs record 13.

The following table sums up the reading.

.. closure.rpt: summary

===================  ====================  =======================================================================
Figure               Result                Where
===================  ====================  =======================================================================
Setup, func_a at SS  +28.6 ps              u_analysis.g_lane[0].u_lane.u_filter: pair[9][11] to partial_sum[15]
Setup, func_b at SS  +483.3 ps             u_clock.u_gate_rf: enable to u_gate.u_icg
Hold at FF           +3.6 ps (shift)       s_obs_tdata[6] to u_packet.gain[6]
Hold at SS           +21.8 ps (all modes)  u_analysis.g_lane[0].u_lane: u_sincos.cos_out[5] to u_mixer_a.low_q[20]
func_a at 894.12 ps  81 ends fail          worst -18.5 ps, total -421.1 ps
===================  ====================  =======================================================================

1 Limiting paths
================

The ten worst setup paths of func_a at SS are listed in the following table. Depth counts the cells between start
and end point, cell gives the share of the data delay spent in cells, the rest being wires, and SLVT gives the number
of SLVT cells on the data path and their share of its delay.

.. closure.rpt: setup_func_a 10

====  =========  ============================================================================  =====  =======  ========
Rank  Slack, ps  Start to end                                                                  Depth  Cell, %  SLVT, %
====  =========  ============================================================================  =====  =======  ========
1     28.6       u_analysis.g_lane[0].u_lane.u_filter: pair[9][11] to partial_sum[15]          12     99.6     4, 17.2
2     29.1       u_actuator.g_subband[0].u_subband.u_lowpass_q: pair[9][9] to partial_sum[21]  12     99.7     3, 11.1
3     29.1       u_actuator.g_subband[0].u_subband.u_lowpass_q: pair[0][4] to partial_sum[6]   12     99.7     3, 13.8
4     30.9       u_analysis.g_lane[0].u_lane.u_filter: pair[1][14] to partial_sum[14]          9      99.5     3, 26.5
5     31.8       u_actuator.g_subband[0].u_subband.u_lowpass_i: pair[9][9] to partial_sum[21]  11     99.8     2, 7.8
6     33.3       u_analysis.g_lane[0].u_lane.u_filter: pair[1][10] to partial_sum[10]          11     99.7     3, 12.4
7     34.0       u_capture: error_operands[41] to u_error.t_i_high[12]                         19     99.3     11, 49.6
8     34.4       u_analysis.g_lane[0].u_lane.u_filter: pair[9][16] to partial_sum[22]          11     99.7     1, 6.2
9     35.5       u_clock.u_core_reset_sync.q to s_obs_tready                                   7      95.7     7, 88.8
10    35.8       u_actuator.g_subband[0].u_subband.u_lowpass_i: pair[9][8] to partial_sum[20]  13     99.7     3, 13.6
====  =========  ============================================================================  =====  =======  ========

Eight of the ten end in the partial sums of the symmetric 23-tap low-pass filters, those of the actuator's I and Q
rails and that of the analysis lane. Each starts at the pre-add register (pair) and runs through the carry-save
compression of the coefficients' signed digits, a chain of full adders 9 to 13 cells deep. The other two are the
capture unit's error product (error_operands to t_i_high) and the core reset synchronizer's path to s_obs_tready,
which passes two hold buffers on its way to the port. Cells carry more than 99% of the data delay on every register
path, so the limit is logic depth and not distance.

In func_b the worst setup path is the enable check of the rf clock gate in clk_rf, with +483.3 ps, and the worst
core path has +549.8 ps. The following table gives the three worst.

.. closure.rpt: setup_func_b 3

====  =========  ===========================================  =====  =======  =======
Rank  Slack, ps  Start to end                                 Depth  Cell, %  SLVT, %
====  =========  ===========================================  =====  =======  =======
1     483.3      u_clock.u_gate_rf: enable to u_gate.u_icg    1      99.7     0, 0.0
2     549.8      u_clock.u_core_reset_sync.q to s_obs_tready  7      95.7     7, 88.8
3     551.3      u_clock.u_gate_rf: u_reset_sync.q to enable  11     99.9     0, 0.0
====  =========  ===========================================  =====  =======  =======

2 Hold
======

The following tables give the five worst hold paths at FF and at SS over the three modes. A path that several modes
time alike, to 0.1 ps, is one row naming them all.

.. closure.rpt: hold_ff 5

====  =========  ======  =======================================================================  ==============
Rank  Slack, ps  Modes   Start to end                                                             Cells, buffers
====  =========  ======  =======================================================================  ==============
1     3.6        shift   s_obs_tdata[6] to u_packet.gain[6]                                       2, 1
2     7.3        shift   s_obs_tdata[6] to u_packet.lms[6]                                        3, 1
3     7.4        func_a  s_obs_tdata[6] to u_packet.gain[6]                                       2, 1
4     7.8        func_b  s_obs_tdata[6] to u_packet.gain[6]                                       2, 1
5     8.5        all     u_analysis.g_lane[0].u_lane: u_sincos.cos_out[5] to u_mixer_a.low_q[20]  0, 0
====  =========  ======  =======================================================================  ==============

.. closure.rpt: hold_ss 5

====  =========  =====  ======================================================================================  ==============
Rank  Slack, ps  Modes  Start to end                                                                            Cells, buffers
====  =========  =====  ======================================================================================  ==============
1     21.8       all    u_analysis.g_lane[0].u_lane: u_sincos.cos_out[5] to u_mixer_a.low_q[20]                 0, 0
2     23.7       all    u_basis_capture.term_carry_q[83] to u_lms.u_store.act_coef[68]                          0, 0
3     24.4       all    u_actuator.g_subband[0].u_subband: u_nco.u_up_table.cos_out[10] to u_mix_up.low_qs[18]  0, 0
4     24.5       all    u_capture: gain_operands[57] to u_gain.a_high[6]                                        0, 0
5     25.1       all    u_actuator: y_i[3] to g_subband[0].u_subband.u_mix_up.product_is[30]                    0, 0
====  =========  =====  ======================================================================================  ==============

The worst hold path at FF is the observation input s_obs_tdata[6] to the packet handler's gain register in shift, with
+3.6 ps, through its port buffer. The same path reads +7.4 ps in func_a and +7.8 ps in func_b. The other paths run
from register to register with no cell between, just under the 10 ps that the hold repair keeps on estimated
parasitics. Sign-off's own extraction read +36.6 ps of setup and +8.5 ps of hold on this layout (runs record 13),
so the flow's extraction used here is the more pessimistic by 8.0 and 4.9 ps.

3 Cells added and resized by each step
======================================

Each stage database is compared with the one before it. A cell counts as added when its name is new, and as resized
when a cell of the same name has another master. The following table counts them by class and step, and a cell
resized in several steps counts in each.

.. closure.rpt: steps

===========================  =========  ====  ============  ====  ===========  ============  =======
Class                        Placement  Scan  Place repair  Tree  Tree repair  Route repair  Routing
===========================  =========  ====  ============  ====  ===========  ============  =======
Port buffers                                  157
Tie cells                                     180
Design repair, slew                           67                  1            3
Design repair, near a limit                   77                  6            158
Setup, buffers                                37                               28
Setup, rebuilt logic                          736                 156          291
Placement buffers            2,996
Sized faster                 4,640            4,633               4,545        4,755
Sized slower                 7,700            1,873               915          1,550
Sized both ways              91               88                  51           97
Hold buffers                                                      3,228        1,016
Clock tree buffers                                          572
Scan enable buffers                     429
Removed                      533        4     810                 92           163
===========================  =========  ====  ============  ====  ===========  ============  =======

The class of each cell was decided from the following evidence.

- Names. The port buffering names its cells inputN and outputN, the hold repair holdN, the setup repair's rebuilt
  logic remapN, the timing-driven placement rebufferN, the tree builder ``clkbuf_``, and the flow its own macro clock and
  scan enable buffers. A cell of a TIE master is a tie copy.
- Order. The repairer numbers every cell it makes from one counter, so its creation order can be read from the names.
  A load_slewN buffer numbered before the step's first remapN cell was made by repair_design, one numbered after it
  by the setup repair. In placement repair the design repair's buffers run from 4324 to 4469 and the setup repair's
  from 6880 to 6916, around the rebuilt logic from 5370 to 6879. The ties were made between the port buffers and the
  design repair's first buffer, by repair_design's tie step.
- Limits. A design repair buffer counts for slew when a pin of its driver's net was over the slew limit in the
  database that the step started from, and for capacitance or fanout when the driver was over that limit. Neither
  limit had a violator in any of the three databases, so the other design repair buffers are counted as near a limit,
  which the repairer also buffers.
- Direction. A resized cell is faster when it took an SLVT master or a larger drive, slower for the reverse.

The counts agree with the repair summaries of the stage logs: 80 input and 77 output buffers, 180 ties, 37 and 28
setup buffers, 3,228 and 1,016 hold buffers (each the hold pass inside the setup repair plus the hold step) and 572
tree buffers. The design repair inserted 146, 7 and 162 buffers in the three repair stages, of which 144, 7 and 161
remain.

Two things stay unknown. A resized cell's cause can't be told from the databases, which keep only the net change of
each stage, and in every repair stage repair_design, the setup repair and the hold repair all resize cells. Faster
and slower therefore give a direction, not a class. The split between slew and near a limit in the repair on global
routes is approximate, because that step read global-route parasitics and this reading checks the limits of
8_cts_repair on placement estimates.

The power recovery at the end of 9_global_route.tcl changed no cell in this run, by its own table in the stage log.
The SLVT share rose from 18.0% to 22.1% of the cells in that stage, where 4,755 cells were sized faster and 1,550
slower. Runs record 11 credited the recovery with the fall of the share below 25%, so it should be checked
that the recovery still acts before the share is needed again.

The following table gives the same cells by unit. A cell counts for the unit of the cells it drives, followed
through cells that carry no unit's name, or for the unit of its drivers when it drives none of them. Several means
more than one unit, and port a cell between ports only.

.. closure.rpt: units

===============  ====  ===  ====  ====  =========  ===========  =========  ======  ======  ====  =====  ====  ====  ======
Unit             Port  Tie  Slew  Near  Setup buf  Setup logic  Place buf  Faster  Slower  Both  Hold   Tree  Scan  Total
===============  ====  ===  ====  ====  =========  ===========  =========  ======  ======  ====  =====  ====  ====  ======
u_clock          2     3    0     0     0          2            3          5       7       2     46     30    0     100
u_tx_in          33    0    0     2     0          1            2          2       2       0     137    1     0     180
u_basis_main     1     34   0     0     0          21           41         313     455     16    40     16    18    955
u_main_delay     0     0    0     0     0          0            7          56      18      0     90     18    28    217
u_actuator       2     9    38    8     0          379          538        3,977   2,293   81    398    102   91    7,916
u_dac_out        1     0    1     0     2          1            7          7       38      0     4      2     1     64
u_align          0     0    2     1     0          1            28         64      13      2     139    5     1     256
u_basis_capture  1     34   0     0     0          80           91         255     488     10    143    15    14    1,131
u_capture        0     98   1     49    3          117          313        2,183   1,402   38    734    76    24    5,038
u_analysis       3     2    5     3     8          65           407        2,832   1,732   36    326    75    59    5,553
u_lms            1     0    8     55    17         424          1,100      6,967   5,333   93    1,258  111   58    15,425
u_packet         2     0    0     64    35         89           216        1,697   167     33    848    74    36    3,261
several          34    0    13    56    0          3            240        211     85      15    72     47    99    875
port             77    0    3     3     0          0            3          4       5       1     9      0     0     105
total            157   180  71    241   65         1,183        2,996      18,573  12,038  327   4,244  572   429   41,076
===============  ====  ===  ====  ====  =========  ===========  =========  ======  ======  ====  =====  ====  ====  ======

The LMS engine holds the most repair, with over a third of the sized cells and 1,258 hold buffers, followed by the
actuator, the analysis filter bank and the capture unit.

4 A period 5% shorter
=====================

The func_a constraints were read once more with clk_rf's period at 894.12 ps, 5% shorter, on the same layout and
without new repair. The port delays scale with the period. 81 endpoints fail, by 18.5 ps at worst and 421.1 ps in
total, and all of them are register paths. The following table gives them by register group, with the depth of the
group's deepest failing path and the least share of the data delay that LVT cells carry on any of its paths.

.. closure.rpt: shorter 15

============================================================  ====  =========  =====  ======
Register group                                                Ends  Worst, ps  Depth  LVT, %
============================================================  ====  =========  =====  ======
u_lms.u_update.r_i[*]                                         12    -7.1       19     57.1
u_lms.u_update.g_single.g_term[*].u_term.low_q[*]             9     -11.0      25     36.2
u_analysis.g_lane[*].u_lane.u_filter.partial_sum[*]           7     -18.5      13     73.0
u_actuator.g_subband[*].u_subband.u_lowpass_q.partial_sum[*]  7     -18.0      12     67.5
u_lms.u_update.g_single.g_term[*].u_term.low_i[*]             5     -8.9       23     46.0
u_actuator.g_subband[*].u_subband.u_lowpass_i.partial_sum[*]  4     -15.3      13     72.4
u_actuator.g_subband[*].u_subband.u_weighting.high_iq[*][*]   3     -9.9       27     8.5
u_actuator.g_subband[*].u_subband.u_weighting.low_iq[*][*]    3     -6.0       25     10.2
u_analysis.g_lane[*].u_lane.u_filter.partial_carry[*]         3     -5.0       12     72.6
u_capture.u_error.t_i_high[*]                                 2     -13.1      19     49.7
u_actuator.g_subband[*].u_subband.u_weighting.high_qq[*][*]   2     -7.1       23     24.2
u_actuator.g_subband[*].u_subband.u_mix_down.low_is[*]        2     -6.5       24     31.3
u_actuator.g_subband[*].u_subband.u_weighting.low_ii[*][*]    2     -5.8       26     0.0
u_lms.u_update.g_single.g_term[*].u_term.high_i[*]            2     -3.6       18     23.7
u_lms.u_update.g_term[*].g_subband[*].u_increment.acc_i[*]    2     -3.6       29     5.1
============================================================  ====  =========  =====  ======

Wires carry less than 1.5% of the data delay on every failing path, so no floorplan change gives back 18.5 ps. The
low-pass filters, which fail by the most, still spend two thirds or more of their delay in LVT cells, and the LMS
engine's residual and term products and the capture error product about a quarter or more. The LMS increment (acc_i)
keeps only 5%, but misses by 3.6 ps. An SLVT cell is about 18% faster at SS (the kit's full adder from CI to SN, 71
against 87 ps in the middle of its table), so the repair's threshold swaps can take these paths back at the shorter
period. The 390 LVT cells on all failing paths fit in the 2.9% of the cells, about 2,500, that the SLVT share leaves
under its 25% limit. The complex weighting's partial products (u_weighting, stage 11) are the exception. Their
worst-off paths spend a quarter of their delay in LVT cells or less, one group none, so the swaps have little left to
give there.

The next change is therefore in the RTL of dpd_weighting.sv. Stage 11 splits each 16 x 12 product on the basis term
into two 6-bit halves. Splitting it into three 4-bit slices leaves a 16 x 4 product before each register, and stage
12's carry-save sum takes 19 rows instead of 13, about one full adder level more, where its paths have over 270 ps of
slack now (the setup slack through the stage 11 registers, func_a at SS). The latency stays the same, and stage 11
grows by about 220 flops. The flow is then run again with clk_rf's period shortened in the merged and the func_a
constraints, so that the repairs make the swaps. The RTL is frozen (implementation plan, section 9), and this record
is the report that such a change would name.

5 One layout for the three modes
================================

The flow builds one layout for func_a, func_b and shift, with no fix of any mode's own. Every stage reads the merged
constraints constraints/flow.sdc (FLOW_SDC in the Makefile) through stage_read in flow/stage.tcl. They hold clk_rf,
clk_bb and scan_clk, the core clocks core_rf and core_bb once the tree exists, and the port delays of all three
clocks, and flow/load.tcl defines the slow and fast corners in every stage. The repairs take no mode or corner.
stage_repair runs repair_design, repair_timing -setup and repair_timing -hold with their margins only, as
flow/8_cts_repair.tcl and flow/9_global_route.tcl call it. flow/6_detail_place.tcl runs buffer_ports, repair_design
and repair_timing -setup, and flow/9_global_route.tcl adds repair_timing -recover_power. The mode constraints
(constraints/func_a.sdc, func_b.sdc and shift.sdc) are read only by the reports, flow/mode_timing.tcl,
flow/clock_report.tcl, flow/views.tcl and flow/closure_timing.tcl, and never by a stage. The one mode setting inside
a stage is in flow/7_cts.tcl, which holds test_mode at 0 while it times the macro clock taps and removes it before the
tree is written. No stage runs an ECO. The routed database meets setup and hold in all three modes at SS and at FF in
this reading.

6 Not checked
=============

The reading uses the flow's extraction, not sign-off's. The proposed RTL change and a rerun at the shorter period were
not tried, so section 4 is a reading of slack, not of a closed layout. The speed of SLVT against LVT is taken from
one cell's table.
