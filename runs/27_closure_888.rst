.. ------------------------------------------------------------------
.. 27_closure_888.rst  Release 1.2's layouts read at 888.89 ps
.. ------------------------------------------------------------------

=======================================
Release 1.2's layouts read at 888.89 ps
=======================================

Stage reached: `make closure-report` on the two routed layouts of release 1.2's clean rebuild (commit 90c6aec, runs
record 26), with the main sessions at release 1.2's own period and the reading session in func_a at SS at the period
of the 1.125 GHz grade::

   make -o build/flow/final.spef closure-report RF_PERIOD=941.18 CLOSURE_PERIOD=888.89

The first reading is of 11_vt_recover with the parasitics of the rebuild. The second is of 10_detail_route, the
layout before the threshold recovery, in a copy of the build with VT_RECOVER=0, whose parasitics flow/12_extract.tcl
extracted first. Both reports were then written again from the same sessions with CLOSURE_GROUPS=200, so that they
list every failing register group. No repair ran at the shorter period, so a reading gives what 888.89 ps breaks and
not a closed layout.

1 Reading
=========

The table of failing ends at the reading period gives, for each register group, the data delay of its failing paths
by threshold and in wires, and two slacks of the same session. Before is the worst setup slack into the start points
of the group's failing paths, and after is the worst setup slack out of the group's failing registers, both without
the scan pins. A path that starts at a port has no stage before. The following table sums up both readings.

====================================  =================  ===============
Figure                                11_vt_recover      10_detail_route
====================================  =================  ===============
Setup, func_a at SS, 941.18 ps        +10.0 ps           +3.1 ps
Failing ends at 888.89 ps             2,026              555
Worst and total slack, ps             -42.3, -48,977.7   -37.1, -9,139.7
Failing register groups               146                66
Cells on failing paths, LVT/RVT/SLVT  4,575/2,587/2,567  1,920/0/1,709
SLVT share of the cells               8.2% (7,048)       21.0% (18,028)
====================================  =================  ===============

Wires carry at most 11.1% of the data delay in any group (u_align.read_index, 2 ends) and 2.2% or less in the
groups of the tables below, so the limit is logic depth and threshold, as in runs record 15.

2 Recovered layout
==================

The recovery spent the setup slack above its 10 ps margin at 941.18 ps, so at 888.89 ps every unit fails, by 42.3 ps
at worst (u_lms 580 ends, u_actuator 413, u_capture 359, u_analysis 249). The 15 groups with the most failing ends
are listed in the following table.

============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========
Register group                                                Ends  Worst, ps  Depth  LVT, %  RVT, %  SLVT, %  Wire, %  Before, ps  After, ps
============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========
u_capture.u_error.u_error_line.g_entry[*].word[*]             178   -32.7      22     8.1     33.7    57.6     0.5      685.4       603.7
u_packet.u_status_fifo.g_entry[*].word[*]                     104   -34.6      14     35.4    47.7    14.7     2.2      7.3         152.2
u_analysis.g_lane[*].u_lane.u_filter.half[*][*]               83    -42.1      13     57.9    41.7    0.0      0.4      8.7         386.0
u_lms.u_update.g_single.g_term[*].u_term.shifted_i[*]         72    -42.3      26     33.8    20.1    45.2     1.0      -14.9       -42.0
u_lms.u_update.g_single.g_term[*].u_term.shifted_q[*]         72    -42.1      25     48.5    15.3    35.0     1.1      -37.0       -17.4
u_lms.u_update.g_term[*].g_subband[*].u_increment.acc_i[*]    72    -42.0      25     55.1    23.4    20.8     0.7      -38.4       -34.9
u_lms.u_update.g_term[*].g_subband[*].u_increment.acc_q[*]    62    -42.0      26     29.9    32.3    37.3     0.5      -35.2       -42.0
u_lms.u_update.g_single.g_term[*].u_term.low_q[*]             60    -41.9      21     56.9    18.8    23.0     1.3      -37.2       -41.6
u_lms.u_update.g_single.g_term[*].u_term.low_i[*]             59    -42.2      22     57.1    14.4    27.2     1.3      -41.8       -42.3
u_lms.u_update.g_single.g_term[*].u_term.high_q[*]            58    -42.3      25     59.6    14.4    24.9     1.1      -25.7       -37.5
u_lms.u_update.g_single.g_term[*].u_term.high_i[*]            58    -42.3      22     60.2    15.5    23.3     1.0      -36.4       -38.3
u_basis_main.term_sum_q[*]                                    31    -40.9      14     9.0     89.5    0.0      1.5      336.6       -30.7
u_basis_capture.term_sum_q[*]                                 29    -41.8      14     11.8    86.7    0.0      1.5      246.9       -33.2
u_actuator.g_subband[*].u_subband.u_lowpass_i.partial_sum[*]  25    -42.0      16     75.7    22.7    1.3      0.3      1.9         -4.8
u_actuator.g_subband[*].u_subband.u_lowpass_q.partial_sum[*]  24    -42.1      15     78.5    20.4    0.8      0.3      39.8        -13.0
============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========

In the LMS engine the stages before and after the failing groups fail too, so no register can move there on this
layout. The capture unit's error line and the basis units' term sums have hundreds of ps before them.

3 Layout before the recovery
============================

The routed layout before the recovery holds no RVT cell, and 555 ends fail, in u_lms (194), u_actuator (170),
u_capture (79), u_analysis (64), u_packet (29), u_basis_main (10) and u_basis_capture (9). The 15 groups with the most
failing ends are listed in the following table.

==============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========
Register group                                                  Ends  Worst, ps  Depth  LVT, %  RVT, %  SLVT, %  Wire, %  Before, ps  After, ps
==============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========
u_lms.u_update.g_single.g_term[*].u_term.high_q[*]              42    -36.5      24     54.6    0.0     44.3     1.0      20.9        57.0
u_lms.u_update.g_single.g_term[*].u_term.high_i[*]              40    -35.3      24     52.5    0.0     46.7     0.8      35.5        71.2
u_lms.u_update.g_single.g_term[*].u_term.low_q[*]               38    -34.1      21     55.8    0.0     43.1     1.1      32.0        26.1
u_lms.u_update.g_single.g_term[*].u_term.low_i[*]               37    -30.7      25     55.5    0.0     43.4     1.1      31.4        32.2
u_lms.u_update.g_single.g_term[*].u_term.shifted_i[*]           32    -26.4      27     13.0    0.0     86.0     1.0      92.1        3.8
u_actuator.g_subband[*].u_subband.u_lowpass_q.partial_sum[*]    20    -33.2      14     89.3    0.0     10.3     0.3      107.9       53.2
u_packet.u_status_fifo.g_entry[*].word[*]                       20    -7.3       14     18.5    0.0     79.3     2.2      port        230.5
u_actuator.g_subband[*].u_subband.u_lowpass_i.partial_sum[*]    17    -35.8      14     92.3    0.0     7.4      0.3      86.8        45.6
u_actuator.g_subband[*].u_subband.u_lowpass_i.partial_carry[*]  13    -20.6      14     91.4    0.0     8.3      0.3      86.8        48.5
u_actuator.g_subband[*].u_subband.u_lowpass_q.partial_carry[*]  13    -18.6      13     85.7    0.0     14.0     0.3      107.9       52.5
u_capture.u_gain.b_high[*]                                      11    -35.5      20     59.7    0.0     39.0     1.3      709.8       145.7
u_capture.u_error.t_q_low[*]                                    10    -33.6      22     62.8    0.0     36.4     0.7      679.4       -5.3
u_capture.u_gain.b_low[*]                                       10    -32.9      24     56.2    0.0     43.2     0.6      673.5       150.7
u_capture.u_gain.a_high[*]                                      9     -33.1      20     51.6    0.0     47.6     0.8      711.5       266.2
u_analysis.g_lane[*].u_lane.u_mixer_a.high_i[*]                 9     -28.5      21     60.6    0.0     38.2     1.2      394.4       198.5
==============================================================  ====  =========  =====  ======  ======  =======  =======  ==========  =========

The other 51 groups hold 234 ends: the products of the capture unit, the eight weighting groups (57 ends, worst -32.0
ps, after 256.0 to 362.7 ps), the mixers of the analysis lane and the actuator, the status FIFO's port paths and the
basis terms phi1 (19 ends, worst -2.6 ps). The reports list every group.

4 Fixes planned
===============

The flow is run again with RF_PERIOD at 888.89 ps from synthesis on. Its recovery then decides against the new period
and keeps 10 ps there, which takes every group back to at least its slack on 10_detail_route. The following table
gives this gain for the groups of section 2, as the difference between the two readings, with the failing ends and
the worst slack in ps of each.

=================================================  =============  ===============  ============
Register group                                     11_vt_recover  10_detail_route  Gain, ps
=================================================  =============  ===============  ============
u_capture.u_error.u_error_line.g_entry[*].word[*]  178, -32.7     none             32.7 or more
u_packet.u_status_fifo.g_entry[*].word[*]          104, -34.6     20, -7.3         27.3
u_analysis.g_lane[*].u_lane.u_filter.half[*][*]    83, -42.1      6, -10.3         31.8
u_lms ... u_term.shifted_i[*]                      72, -42.3      32, -26.4        15.9
u_lms ... u_term.shifted_q[*]                      72, -42.1      5, -4.0          38.1
u_lms ... u_increment.acc_i[*] and acc_q[*]        134, -42.0     none             42.0 or more
u_lms ... u_term.low_q, low_i, high_q, high_i      235, -42.3     157, -36.5       5.8 to 11.5
u_basis_main and u_basis_capture term_sum_q[*]     60, -41.8      none             40.9 or more
u_actuator ... u_lowpass_i and _q partial_sum[*]   49, -42.1      37, -35.8        6.2 and 8.9
=================================================  =============  ===============  ============

What remains is the reading of 10_detail_route, and each of its groups takes a fix of its own. A swap from LVT to
SLVT takes 18% off a cell's delay at SS (the kit's full adder from CI to SN, 71 against 87 ps in the middle of its
table), and a failing path carries about 850 ps of data delay, so the predicted gain of the swaps is 0.18 x LVT share
x 850 ps. Each group needs its worst slack plus the 10 ps margin. A register move inside a path's existing stages is
planned only where the stage before or after has that much slack, and its gain is taken as one or two full adder
levels of 71 to 87 ps. The fixes are listed in the following table. Its LVT column gives the least share among the
groups of a row, and its gain is that of the group with the least share.

================================================================  ====  =========  ======  =============  =========================  ===============
Register groups on 10_detail_route                                Ends  Worst, ps  LVT, %  Fix            Supported by               Gain, ps
================================================================  ====  =========  ======  =============  =========================  ===============
u_lms term products high_q, high_i, low_q, low_i                  157   -36.5      52.5    swaps          20.9 to 71.2 ps around     81 to 86
u_lms.u_update ... u_term.shifted_i[*]                            32    -26.4      13.0    move           92.1 ps before; swaps 20   about 80
u_lms.u_update ... u_term.shifted_q[*]                            5     -4.0       16.2    swaps          LVT share                  25
u_actuator low-pass partial sums and carries                      63    -35.8      85.7    swaps          LVT share                  132 to 142
u_analysis ... u_filter.half[*][*]                                6     -10.3      98.6    swaps          LVT share                  152
u_capture products, u_gain a, b, p and u_error t_*_low, t_*_high  72    -37.1      43.8    move           673.5 ps before            about 160
u_capture.u_gain.b_carry[*] and b_sum_low[*]                      3     -12.6      3.1     move           540.9 ps before; swaps 5   about 80
u_capture t_i, t_q, u_divider.difference                          4     -20.5      24.3    swaps          LVT share                  37 or more
u_actuator weighting, 8 groups                                    57    -32.0      38.0    swaps          LVT share; 256.0 ps after  58
u_analysis and u_actuator mixers, 23 groups                       107   -36.1      29.3    swaps          LVT share                  45 or more
u_packet status FIFO, nco and gain, from ports                    29    -23.2      18.5    swaps, sizing  port start                 30 on sts_valid
u_basis_main and u_basis_capture phi1                             19    -2.6       12.4    swaps          LVT share                  19
================================================================  ====  =========  ======  =============  =========================  ===============

The swaps use the SLVT share that the recovery freed. Release 1.2 holds 7,048 SLVT cells of 86,007 (8.2%), so about
14,450 cells fit under the 25% limit, against 1,920 LVT cells on all failing paths of 10_detail_route.

The capture unit's products take a register move and not swaps, because their operand stage has 673.5 to 715.1 ps of
slack and the move costs no leakage. Moving the partial products of the first two full adder levels behind the
operand registers keeps every stage of the identification schedule. The same holds for shifted_i, where the swaps
would give 20 of the 36.4 ps needed and the stage before has 92.1 ps. The LMS term products have 20.9 to 71.2 ps
before and after them, so they take the swaps. No move adds a stage to the update loop, which keeps its seven.

The weighting groups meet 888.89 ps with swaps (58 ps at 38.0% LVT, against 39.3 ps needed). The split of the 16 x 12
product into three 4-bit slices (runs record 15, section 4) would gain about one full adder level more, and stage 12
behind it has 256.0 ps or more of slack, so the split is held for a faster grade.

The port paths are the tightest. The worst, m_sts_tready to u_packet.u_status_fifo.sts_valid, needs 33.2 ps, and its
43.5% LVT share of 382 ps gives 30 ps, so the repair must find the last 3 ps by sizing. Its start is a port, so no
stage and no move is allowed.

5 What failed and what was not checked
======================================

Both readings ran to the end. On 10_detail_route func_a reads +3.1 ps at 941.18 ps on the port path of section 4,
under the flow's margin. The same path reads -10.0 ps at 888.89 ps on 11_vt_recover against -23.2 ps on
10_detail_route, although the recovery makes no cell faster. The port delays of func_a take the clock arrival of a
register as their reference, and why the path differs between the two layouts was not found.

The reading uses the flow's extraction, not the sign-off's. The flow was not run at 888.89 ps, so the gains above are
predictions. They rest on one cell's table and on every LVT cell of a group's worst path being swapped, and the moves
and the split were not written. Hold after the swaps and the moves was not checked.
