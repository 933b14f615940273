.. ------------------------------------------------------------------
.. integration.rst  Placing, clocking and feeding the block in the SoC
.. ------------------------------------------------------------------

=============================
Fordyce-DPD integration notes
=============================

Fordyce-DPD is a hard block of 246.564 x 166.05 um that the radio SoC places eight times, once for each transmit
chain. Crest reduction feeds it on the west edge and the converter interface takes its output on the east edge, and
the observation and status streams are on the south edge. The neighbours on the streaming edges are clocked to the
block's own clock insertion delay. The hand-off views (GDS, abstract LEF, netlist, SPEF, the mode constraints and a
Liberty model for each mode and corner) are written into build/views by ``make views``. Unless a figure names another
source, it comes from the routed layout of release 1.0, rebuilt from a clean clone and signed off in runs record 14.
That layout is the same, byte for byte, as the one of runs record 13. Release 1.1 changes the analysis filter bank by
an ECO on that layout and keeps the pins, the outline, the supplies and the placement rules. Its layout was rebuilt
from a clean clone and signed off in runs record 20. The figures that it changes are given in section 13, and its
views were written into build/eco/views by ``make eco-check-views`` at its commit, 5433390. Release 1.2 is a new
layout of release 1.1's function with lower power on the same outline, pins and supplies, built and signed off in
runs record 26. Its figures, which replace those of the earlier releases where they differ, are given in section 14,
and its views are written into build/views by ``make views`` at its commit.

1 Pins
======

Every signal pin is a shape 0.024 um wide that reaches 0.084 um into the die, on M4 on the west and east edges and
on M5 on the north and south edges. A position is the pin's centre along its edge in the R0 orientation, measured
from the die's south-west corner, as x on the north and south edges and as y on the west and east edges. The bits of
a bus are not in bit order along the edge, so a row gives the span of the bus. The abstract LEF holds every bit's
shape, and ``--bits`` prints one row a pin.

The pin map is listed by edge in the following table. The table is generated from the routed DEF by
``python3 scripts/pin_table.py --def build/flow/11_vt_recover.def`` and must not be edited by hand.
``make pin-table`` prints it and fails when this document no longer holds it as printed.

=================  ===  =====  =====  ==================
Pin                Dir  Edge   Layer  Position, um
=================  ===  =====  =====  ==================
s_tx_tready        out  west   M4     130.476
s_tx_tvalid        in   west   M4     130.668
s_tx_tdata[31:0]   in   west   M4     131.148 to 149.580
scan_in[7:2]       in   north  M5     62.796 to 63.276
scan_en            in   north  M5     120.396
clk_sel            in   north  M5     120.588
scan_out[7:0]      out  north  M5     120.684 to 121.356
test_mode          in   north  M5     122.124
rst_n              in   north  M5     122.220
clk_rf             in   north  M5     122.316
clk_bb             in   north  M5     123.276
scan_clk           in   north  M5     124.236
scan_in[1:0]       in   north  M5     183.468 to 183.564
m_dac_tdata[31:0]  out  east   M4     121.452 to 129.324
m_dac_tready       in   east   M4     130.092
m_dac_tvalid       out  east   M4     130.572
s_obs_tdata[31:0]  in   south  M5     98.988 to 107.820
s_obs_tlast        in   south  M5     112.908
s_obs_tvalid       in   south  M5     119.052
s_obs_tuser        in   south  M5     119.148
s_obs_tready       out  south  M5     120.396
m_sts_tdata[31:0]  out  south  M5     124.332 to 127.596
m_sts_tready       in   south  M5     125.772
m_sts_tlast        out  south  M5     126.444
m_sts_tvalid       out  south  M5     126.828
=================  ===  =====  =====  ==================

The supply pins are M7 straps over the whole block and are described in section 6. The function of each port is given
in the Fordyce-DPD interface specification, section 1.

2 Clocks
========

2.1 Insertion delay
-------------------

The block's port budgets count from the mean arrival of the clock at its registers, taken midway between the early
and late arrival of each register, and the constraints name the register nearest that mean as their reference. A
neighbour that launches or captures a word on s_tx, m_dac, s_obs or m_sts must therefore see its clock edge at the
time the source edge reaches the block's clock pin plus that mean arrival. The arrivals from the clock pin are listed
for each functional mode and corner in the following table.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      271.4           237.7         310.7       89.3
func_a  clk_rf      FF      170.8           150.6         200.2       54.4
func_b  clk_bb      SS      272.6           239.3         311.6       90.2
func_b  clk_bb      FF      171.6           151.7         200.9       55.0
======  ==========  ======  ==============  ============  ==========  ============

The figures come from the project's clock report on the routed database with extracted parasitics, one mode and one
corner a session (``make clock-report``, build/flow/10_detail_route.clock.MODE.rpt and .MODE.fast.rpt, also in the
views). Earliest and latest are those of the 13,273 core register clock pins, with the 5% early and late derates. The
reference register is the same at SS in both modes, u_lms.u_update.g_single.g_term[0].u_term.low_i[6], and another at
FF. The eight macro clock pins arrive at a late mean of 265.0 ps at SS in func_a. The nine source-side flops of each
branch (select, gate and reset synchronizers) arrive at 322.9 ps in func_a, the block's largest insertion delay
against the 350 ps limit, and no synchronous port path starts or ends at them. Skew over every flop and macro clock
pin is 63.0 ps at SS, and the two modes' largest insertion delays differ by 11.3 ps
(build/flow/10_detail_route.clock.check).

2.2 Clock pins
--------------

clk_rf and clk_bb are asynchronous to each other, and scan_clk is used only with test_mode at 1. The three clock pins
stand within 1.92 um of each other at the middle of the north edge. Each was timed behind a BUFx4_ASAP7_75t_R, so
the top must bring each clock to its pin with a slew no worse than that driver gives.

3 Port budgets
==============

Each port's external delay is a share of the period of its mode's clock, taken from the mean clock arrival at the
registers. An input budget is the latest time after that edge at which the neighbour's word may reach the pin. An
output budget is the time that the block leaves between its word reaching the pin and the next edge, for the top's
wire and the neighbour's setup. The budgets of each mode are listed in the following table, from constraints/func_a.sdc,
func_b.sdc and shift.sdc, with the specification's shares (inputs and outputs of s_obs and m_sts at 50%, all other
ports at 40% for inputs and 45% for outputs) rounded up to whole picoseconds.

===================================================  ====  =========  =========  ========
Ports                                                Dir   func_a,    func_b,    shift,
                                                           ps         ps         ps
===================================================  ====  =========  =========  ========
s_tx_tdata, s_tx_tvalid, m_dac_tready                in    377        814        4,000
s_tx_tready, m_dac_tdata, m_dac_tvalid               out   424        916        4,500
s_obs_tdata, s_obs_tuser, s_obs_tlast, s_obs_tvalid  in    471        1,018      4,000
m_sts_tready                                         in    471        1,018      4,000
s_obs_tready                                         out   471        1,018      4,500
m_sts_tdata, m_sts_tlast, m_sts_tvalid               out   471        1,018      4,500
scan_in                                              in    377        814        4,000
scan_out                                             out   424        916        4,500
===================================================  ====  =========  =========  ========

The minimum delay of every port is 0. The block's inputs hold when the neighbour's word changes no earlier than the
clock edge at the mean arrival, and its outputs change no earlier than that edge, so the neighbour's own hold time and
any skew between the two clocks must be covered by the top's wire. The budgets assume an input driven by a
BUFx2_ASAP7_75t_R and 4 fF on every output, and a clock uncertainty of 28 ps (func_a), 60 ps (func_b) or 300 ps
(shift) for setup and 8 ps for hold. In shift the streams are timed only because they stay connected, and the tester
holds them. rst_n and clk_sel are asynchronous and have no budget, because each is taken by synchronizers inside the
block. test_mode and scan_en are constant in every timed mode.

4 Environment conditions
========================

4.1 Reset
---------

rst_n may be asserted at any time. It closes both clock gates at once, so the core clock stops, and it holds
s_tx_tready, s_obs_tready, m_dac_tvalid and m_sts_tvalid low until the ports open again. The neighbours need no reset
order of their own with the block, because no handshake can complete while these are low.

The release is taken by a two-flop synchronizer in each source's domain. The source that clk_sel selects must therefore
be running when rst_n rises. s_tx_tready and s_obs_tready rise after the 22nd rising edge of that source after the
release, or the 23rd when the release falls within the setup window of an edge, and a neighbour can transfer in the
first cycle in which the block's TREADY is high (Fordyce-DPD interface specification, section 6). m_sts_tlast is 0
whenever m_sts_tvalid is 0. With test_mode at 1 the reset synchronizers are bypassed and rst_n reaches the clear pins
directly, within one scan_clk cycle.

clk_sel must not change from the rise of rst_n until the ports have opened. A change in the first 8 ns after the rise
can open both source gates for good or leave the switch waiting with the ports closed. A change while rst_n is asserted
is harmless, and a change after the ports have opened is a clock switch (section 4.2).

A source that clk_sel does not select and that has not run since power-up must be held low. Its clock gate's latch keeps
its power-up state while the source stands high, because rst_n does not clear the latch. A latch that powers up open
then holds the tree root high, and the ports never open, whatever rst_n does.

4.2 Clock switch
----------------

A change of clk_sel stops the streams, hands any offered word over, closes the old gate, opens the new one and reopens
the ports, with no sample lost or repeated and no pulse on the core clock shorter than a high phase of the active
source. The Fordyce-DPD interface specification, section 7, gives the sequence. The neighbours and the clock sources
must meet the conditions of the following table, in cycles of each source.

=========================================================  ======================  ======================
Condition                                                  clk_rf to clk_bb        clk_bb to clk_rf
=========================================================  ======================  ======================
clk_sel is held after each change for at least             64 clk_bb (130.2 ns)    64 clk_bb (130.2 ns)
The old source keeps running after clk_sel changes for     64 clk_rf (60.2 ns)     64 clk_bb (130.2 ns)
The new source is running from the change of clk_sel on    clk_bb                  clk_rf
m_dac and m_sts accept a word already offered within       16 clk_rf (15.1 ns)     16 clk_bb (32.6 ns)
=========================================================  ======================  ======================

The new source must run from the change on because its gate opens only after its own synchronizers see the old gate
closed. Transfers are still made at the first three core edges after clk_sel changes, and TREADY falls after the third.
m_dac and m_sts then offer only the words that they offered before that edge, and the core acknowledges once neither has
an offered word pending. The ports reopen after the 22nd edge of the new source that follows the fourth edge of the old
source after the last of those handshakes, or after the third core edge when none was pending, one edge more when the
new source's synchronizer resolves late. The waiting words are offered again from the cycle in which the ports reopen,
and the main path first steps one cycle later (Fordyce-DPD interface specification, section 7). While the ports are
closed, crest reduction and the feedback path see TREADY low and must hold their words. A switch also discards a capture
in progress, which the next capture window replaces. The conditions apply with test_mode at 0 only. With test_mode at 1
both gates are held open and the core runs from scan_clk.

4.3 Test mode
-------------

test_mode may change only while both clock sources are stopped or rst_n is asserted. It selects the clock of both
source branches, holds both gates open and bypasses the reset synchronizers, so a change reaches the register clock
pins, the clock gates and the reset synchronizers' clear pins by two paths that act against each other. Synthesis
reports each such pin, and a change with a clock running can give a pulse shorter than the cells allow. No mode times
the change. The tester therefore sets test_mode with the clocks stopped or in reset, and the SoC ties it low in
functional operation.

5 Scan
======

Every register is on a scan chain except the clock-control and reset synchronizer flops. test_mode at 1 routes
scan_clk to both source branches and holds both gates open, and scan_en at 1 shifts. Shift is timed at 100 MHz
(scan_clk at 10 ns), with scan_en and test_mode constant, so the change of scan_en between shift and capture is not
timed by any mode. From release 1.2 on, ``make scan-enable-timing`` times it on the routed layout (section 14). The chains are stitched by location after the first placement. From release 1.2 on, the flops of
each chain are stitched again once the clock tree is built, leaf by leaf, so that chain neighbours share a clock leaf
where they can (runs record 22). The chains of runs record 14 are listed in the following table, from
build/flow/scan_chains.json.

=====  ===========  ============  ======  ====================
Chain  Input        Output        Flops   scan_out carries
=====  ===========  ============  ======  ====================
0      scan_in[0]   scan_out[0]   1,657   scan_in inverted
1      scan_in[1]   scan_out[1]   1,657   scan_in inverted
2      scan_in[2]   scan_out[2]   1,657   scan_in inverted
3      scan_in[3]   scan_out[3]   1,657   scan_in inverted
4      scan_in[4]   scan_out[4]   1,657   scan_in inverted
5      scan_in[5]   scan_out[5]   1,657   scan_in inverted
6      scan_in[6]   scan_out[6]   1,657   scan_in inverted
7      scan_in[7]   scan_out[7]   1,656   scan_in
=====  ===========  ============  ======  ====================

Each scan flop passes its data on inverted, so a chain of odd length delivers the complement of what was shifted in.
A full load takes 1,657 scan_clk cycles, or 16.6 us at 100 MHz. scan_en reaches the flops through a tree of 429
buffers. The routed netlist shifts through all eight chains in simulation (``make scan-flush-route``, runs record
14). No test patterns have been generated for the block, so its fault coverage is not known. The chain order in
scan_chains.json belongs with the routed netlist and changes with every layout. The placed netlist has its own order,
in scan_chains_placed.json.

6 Supply pins
=============

The block has one supply, VDD, and its ground, VSS. Both are pins on M7 straps that run north-south over the whole
block, as listed in the following table (build/views/fordyce_dpd.lef).

=====  =====  ======  =========  =========  ==================  ================
Net    Layer  Straps  Width, um  Pitch, um  First centre x, um  Span y, um
=====  =====  ======  =========  =========  ==================  ================
VDD    M7     23      0.544      10.8       5.056               2.151 to 163.899
VSS    M7     23      0.544      10.8       4.160               2.151 to 163.899
=====  =====  ======  =========  =========  ==================  ================

The chip grid is expected as M8 straps running east-west at a pitch of 21.6 um, one net after the other 10.8 um
apart, so each M7 strap is fed only where a strap of its own net crosses it. In the block's own coordinates the VDD
straps cross at y = 10.8 + 21.6k um and the VSS straps at y = 21.6k um, which gives 184 feed points on VDD and 161 on
VSS. The IR drop of section 7 was analysed with the grid fed at exactly these points, so the top must land its M8
straps on the same lines. scripts/power_sources.py writes the points from the power grid's DEF into
signoff/power_sources.toml. The implementation plan, section 6.3, describes the block's own grid below M7.

7 IR drop
=========

The specification allows the block a static drop of 2.5% of the supply on each rail, which is its share of the SoC's
budget. Because the drop of the chip grid up to the feed points and the block's drop beyond them add, the chip grid
must keep its own drop at every feed point of every instance within the SoC's budget less the block's full share. The
figures are listed in the following table, at the typical corner's supply of 0.7 V, at which the analysis runs.

=========================================  =========  ========  ============================================
Item                                       Drop, %    Drop, mV  Source
=========================================  =========  ========  ============================================
Block's share, each rail                   2.5        17.5      specification
Block, VSS, the worse rail                 1.97       13.8      sign-off of runs record 14, func_a workload
Block, VDD                                 1.82       12.8      sign-off of runs record 14, func_a workload
Unused within the block's share            0.53       3.7       difference of the first two rows
=========================================  =========  ========  ============================================

The unused 0.53% should not be handed to the chip grid, because the measured drop rests on the macros' estimated
power (section 9) and on mode A's workload. The SoC's own budget is not given in the specification. Under a budget of
5% of the supply, the sign-off's default bar for a whole design, 2.5% (17.5 mV) stays for the chip grid. Each instance
draws about 120 mA in func_a (83.9 mW at 0.7 V), or about 0.96 A for all eight.

8 Power
=======

Power is measured by the sign-off on the routed netlist with its extracted parasitics, at the typical corner, from
the activity of a testbench run at the mode's clock period. The figures of each mode are listed in the following
table, in mW.

======  =============  ========  =========  =======  =========  ============  =======
Mode    Workload       Internal  Switching  Leakage  Macros,    Total         Macros'
                                                     allowance                share
======  =============  ========  =========  =======  =========  ============  =======
func_a  test=workload  49.5      17.2       1.3      16.0       83.9          42.9
func_b  test=mode_b    19.9      5.4        1.3      16.0       42.6          28.9
shift   none                                                    not measured
======  =============  ========  =========  =======  =========  ============  =======

Internal, switching and leakage power are those of the Liberty views, the macros' typical views included. The
allowance is the specification's fixed access power of each macro instance (section 9), which the sign-off adds to
the total. The macros' share is their Liberty power and the allowance together, and it is also part of the total.
The func_a figures come from the sign-off report of runs record 14 (build/signoff/fordyce_dpd/report.json).

The func_b figures come from the power check alone, with mode B's run as the workload and clk_bb at its period:

::

   signoff run signoff/fordyce_dpd.toml --only power -D power_mode=func_b \
     -D power_workload=test=mode_b --out build/signoff/power_b -j 4

The entries power_mode and power_workload of [vars] in signoff/fordyce_dpd.toml select the mode and the run, and
default to func_a and the workload run, so a plain sign-off measures mode A as before. The check annotated all
343,686 pins from the run and wrote its figures to build/signoff/power_b/report.json, on the layout of runs record
13, the same as that of record 14. Mode B's run includes a stretch with 20% input gaps and a converter that is ready
at random, so its figure is below that of sustained streaming at clk_bb.

Shift power is not measured at release 1.0; section 14 gives release 1.2's. The sign-off runs the workload on the final netlist with scan_en held at 0, as it holds
every inserted scan input, and no testbench run shifts the chains. The scan_clock run clocks the core from scan_clk in
capture, which is not shift activity.

9 Macros
========

The eight macros are kit macros with typical Liberty views only and no layout. The implementation plan, section 3,
lists their use. The following table lists them with the access power that the specification adds to each instance.

==================  =========  ===================  ==================
Macro               Instances  Allowance each, mW   Allowance, mW
==================  =========  ===================  ==================
fakeram_256x128     4          2.5                  10.0
fakeram_256x64      2          1.5                  3.0
fakeram7_64x256     1          1.5                  1.5
fakeregfile_128x64  1          1.5                  1.5
==================  =========  ===================  ==================

Every figure that involves a macro is an estimate. Their paths are timed at SS and FF with the typical view, which the
constraints derate by 10% in place of the 5% used for the cells. Their power of 42.9 mW in func_a is more than half of
the block's total, so the power of section 8 and the IR drop of section 7 are estimates too. DRC and LVS see the
macros as black boxes, and their pins' electrical limits are those of the typical view. Each macro clock pin has a
buffer of its own, placed to bring its arrival near the mean register arrival.

10 Placement
============

10.1 Keep-outs
--------------

The abstract LEF (build/views/fordyce_dpd.lef, from ``make views`` on the layout of runs record 14) blocks M1 to M7
and the LVT and SLVT implant layers over the whole outline. The top can therefore route over the block on M8 and M9
only, and its M8 over the block is taken by the chip grid's straps on the lines of section 6. The LEF holds no halo.
Every pin is reached from outside the outline on its own layer, and the top must keep a channel at each edge for the
pin wires. The block's standard cells stand at least 2.16 um inside the outline, the core margin of the floorplan.

10.2 Orientations
-----------------

The orientation must keep s_tx facing crest reduction on the west and m_dac facing the converter interface on the
east, and must keep the M7 straps running north-south across the chip grid's M8 straps. The orientations are listed
in the following table.

============  =========  ==========================================  =======
Orientation   DEF        Effect                                      Allowed
============  =========  ==========================================  =======
R0            N          as built                                    yes
MX            FS         north and south edges swapped               yes
MY            FN         s_tx on the east edge, m_dac on the west    no
R180          S          both pairs of edges swapped                 no
R90, R270     W, E       M7 straps parallel to the M8 straps         no
MXR90, MYR90  FW, FE     M7 straps parallel to the M8 straps         no
============  =========  ==========================================  =======

An instance in MX has its clock, reset and scan pins on its south edge and its observation and status pins on its
north edge, which lets two instances of a column face each other with their clock pins or with their control pins.
A rotated block would also put its M4 pins on north-south edges and its M5 pins on east-west ones, against the
layers' preferred directions.

10.3 Placement grid
-------------------

The origin of an instance must keep the signal pins on the top's routing tracks and the feed points on the lines
that the IR analysis used. The top's tracks are taken to start as the block's do, at 0.012 um with a pitch of
0.048 um on M4 and M5. The resulting rules are listed in the following table, where Y is the centre of any VDD strap
of the chip grid and n is an integer.

===========  =====================  ===============================  ================================
Orientation  Origin x               Origin y for the feed points     Origin y for the M4 pins
===========  =====================  ===============================  ================================
R0           multiple of 0.048 um   Y - 10.8 + 21.6n um              multiple of 0.048 um
MX           multiple of 0.048 um   Y - 155.25 + 21.6n um            0.006 um above a multiple of 0.048
===========  =====================  ===============================  ================================

For R0 both y rules hold together when Y is a multiple of 0.048 um, since 10.8 and 21.6 um are multiples of it. In
MX the height of 166.05 um, which is not a multiple of 0.048 um, moves the pins 0.006 um off the track grid, and the
two y rules then differ by 0.024 um. An MX instance should keep its pins on track and take that offset, which moves
each feed point 0.024 um along its strap.

The channel between two instances in one column follows from the feed lines, since their origins must differ by a
multiple of 21.6 um in one orientation and by 14.85 um plus such a multiple between R0 and MX. The narrowest channels
are listed in the following table, within the 0.024 um offset of an MX instance.

======  ======  ====================  ====================
Lower   Upper   Edges facing          Channel, um
======  ======  ====================  ====================
R0      R0      north to south        6.75 + 21.6n
MX      MX      south to north        6.75 + 21.6n
R0      MX      north to north        13.5 + 21.6n
MX      R0      south to south        21.6n
======  ======  ====================  ====================

11 Known weaknesses
===================

The following weaknesses are known at the hand-off.

- The analysis filter leaves the coefficients about 10 dB short of the amplifier's inverse on a carrier 0.2 of the
  sample rate wide (-79 against -90 dBc), and they drift by up to 2 dB around their best pass. The fix found in the
  model is not in the RTL (Fordyce-DPD design review, section 3, case S.3).
- The macros' timing, power and IR drop are estimates on typical views, and DRC and LVS treat them as black boxes.
  DRC ran on 85 of the die's 425 windows.
- Shift power is not measured, and mode B's power comes from a run that streams with gaps for part of its length.
- The part of the insertion delay from the clock pin to the root is about 90 ps against the 75 ps budgeted, and the
  total stays within its limit.
- The change of scan_en between shift and capture is not timed in any mode.
- Two mutants survive the testbench: a state bit latched when the second decimated bank finishes, which changes no
  output by an argument that no proof backs, and bit 14 of the applied-pass counter, which a test outside the
  testbench reaches after 16,384 passes (Fordyce-DPD design review, section 4).
- No test patterns exist, so the fault coverage of the scan chains is not known.
- The abstract's pin openings have not been tried by a router at a top level, and the models carry no derate on
  their clock-to-output arcs and leave out exceptions with an end point (section 12.1).
- The testbench's workload run fails in a four-state simulation, because the analysis oscillator's table register
  is unknown until its first step and is multiplied by known zeros. Every two-state start passes, as does a
  four-state run with that register seeded.

12 Views and timing model
=========================

12.1 Views
----------

``make views`` writes the views of the routed block into build/views, as listed in the following table. Each is
self-contained: the constraints are written out of a timing session of their mode, with every clock, port delay,
case analysis and exception resolved to plain SDC, and read no other file.

=====================================  ==========================================================================
File                                   Content
=====================================  ==========================================================================
fordyce_dpd.gds                        merged layout
fordyce_dpd.lef                        abstract with the die as its size, signal pins on M4 and M5 at their edges,
                                       VDD and VSS on M7, obstructions on M1 to M7 with each pin left open by one
                                       track pitch
fordyce_dpd.v                          routed netlist without filler cells
fordyce_dpd.spef                       extracted parasitics
fordyce_dpd.MODE.sdc                   constraints of func_a, func_b and shift
fordyce_dpd_MODE_slow.lib, _fast.lib   timing model of each mode at SS and at FF
fordyce_dpd.clock.func_a.rpt, func_b   insertion delay, skew and port reference at SS (section 2.1)
fordyce_dpd.clock.func_a.fast.rpt      the same at FF
and func_b.fast.rpt
fordyce_dpd.clock.check                the SS reports held to the specification's limits
fordyce_dpd.latency.rpt                register stages and cycles of each port-to-port path and the update loop
=====================================  ==========================================================================

Each model is written in a session with one corner loaded, from its mode's constraints without their driving cells,
because with both corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top.
The setup and hold arcs of a model hold the block's derates and its clock-to-output arcs hold none, so the top derates
the block's cell as it derates its own cells. The model leaves out exceptions that name an end point, so clk_sel has
setup and hold arcs on both sources, and the top must bound it as the block's constraints do.

The constraints count each port delay from the register nearest the mean clock arrival, named as a reference pin. A
top that reads the block as one cell has no such pin. It adds that register's clock arrival (section 2.1) to each port
delay, the late arrival to input delays for setup and the early one for hold, and the reverse for output delays.

12.2 Accuracy of the models
---------------------------

``make views-check`` holds the abstract to the routed DEF and the pins of every view to the top's ports. It holds each
model to setup and hold arcs on every input with an input delay, except the asynchronous inputs and those under case
analysis, and to a clock-to-output arc on every output, on the clock that its mode names. It then times a top that
holds the block as one cell under the block's constraints, and compares the slack of every such port with the flat
routed block, at SS for setup and at FF for hold.

The model cannot give back the credit for the clock path that a port's register shares with the reference register,
so the top may read a port up to that register's early-to-late clock spread more pessimistic than the flat block. The
block's own constraints, read in a session of one corner before the parasitics, may count from another register than
the handed-off ones, which moves every port by the difference of the two arrivals. Beyond these two terms, which the
check measures in each run, 3 ps are allowed for interpolation in the model's tables and for the clock port's driver,
against 0.7 ps seen on the inputs. The bound is therefore the spread plus the offset plus 3 ps on the pessimistic side,
and the offset plus 3 ps on the optimistic side. The figures of the routed layout are listed in the following table,
as the slack at the top minus the flat slack.

======  ======  ==========  ==========  ===========  ===========  ==============
Mode    Corner  Spread, ps  Offset, ps  Lower bound  Upper bound  Measured, ps
======  ======  ==========  ==========  ===========  ===========  ==============
func_a  SS      42.4        1.5         -46.9        +4.5         -33.0 to +1.5
func_a  FF      25.2        1.2         -29.3        +4.2         -14.4 to +1.8
func_b  SS      41.7        1.5         -46.2        +4.5         -32.3 to +1.5
func_b  FF      24.7        1.2         -28.9        +4.2         -14.0 to +1.8
shift   SS      43.8        1.9         -48.7        +4.9         -27.3 to +2.0
shift   FF      26.0        4.5         -33.4        +7.5         -19.9 to +4.8
======  ======  ==========  ==========  ===========  ===========  ==============

A top that times the block from its models therefore reads a port at most 4.8 ps more optimistic than the block
itself, and up to about 33 ps more pessimistic. The slow model standing in for the fast one reads hold at FF up to
200 ps optimistic, and the check fails it (``make views-check-timing-fails``). Outputs behind gates whose inputs carry
one signal read 3.8 ps later at SS in the flat block than in the model, within the bound.

The four handshake outputs are also reached from rst_n and clk_sel, through the gates that force them low in reset.
Those paths have a bound that ignores clock latency, which a top cannot restate against the reference register, so the
slacks above cover an output's other paths, and the arrival from the asynchronous inputs is compared on its own. The
model must give it within the 3 ps alone, and a model whose rst_n arcs are 20 ps late fails the check.

13 Release 1.1
==============

Release 1.1 is a functional ECO of release 1.0 that replaces the analysis filter bank's 23-tap low-pass by the same
filter applied twice (Fordyce-DPD implementation plan, section 10). Its layout is release 1.0's with 9,221 cells added
and 2,116 removed in the analysis unit's region, and no other cell moved or resized (runs record 18). The ports, pin
shapes, pin order, outline, supply pins, grid and keep-outs are those of release 1.0, and the sign-off holds them
frozen. The port-to-port latency is 37 cycles as before, and an identification pass of the workload takes 3,705
cycles instead of 3,672.

The clock arrivals change with the new flops, and the neighbours on the streaming edges must balance to the release
that they meet. The arrivals of release 1.1 are listed in the following table, in the form of section 2.1, from
``make eco-check-clock-report`` on the ECO's routed database at commit 5433390.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      275.4           235.0         322.8       89.3
func_a  clk_rf      FF      173.1           147.2         200.2       54.4
func_b  clk_bb      SS      276.6           236.5         323.7       90.2
func_b  clk_bb      FF      174.0           148.3         200.9       55.0
======  ==========  ======  ==============  ============  ==========  ============

The reference registers are u_align.xa_i[7] at SS and u_actuator.y_q[4] at FF. Skew over every flop and macro clock
pin is 72.7 ps, and the modes' largest insertion delays differ by 0.9 ps. The other figures that change are given in
the following table.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
Scan chains, flops each                1,657 (chain 7: 1,656)  1,856 (chain 0), 1,855
Full scan load at 100 MHz              16.6 us                 18.6 us
Scan enable buffers                    429                     478
Placed cells, taps and fill left out   86,632                  93,737
SLVT share                             22.1%                   22.8%
Power, mode A workload                 83.9 mW                 87.9 mW
Static IR drop                         1.97% (13.8 mV)         1.97% (13.8 mV)
=====================================  ======================  ======================

The chains are listed in build/eco/flow/scan_chains.json, which belongs with the ECO's netlist. Power and IR drop
come from the ECO's sign-off (runs record 19) and count the macros at the specification's figures, so both are
estimates. The views of release 1.1 pass the same views check as release 1.0's, with the model's port slacks from
25.6 ps more pessimistic to 3.7 ps more optimistic than flat timing, within the bounds of section 12.2.

14 Release 1.2
==============

Release 1.2 is a new layout of release 1.1's function with lower power, from synthesis through routing (Fordyce-DPD
implementation plan, section 11). Every port behaves as in release 1.1 in every cycle. Each single-port macro is
clocked through a clock gate enabled by its own ce_in, the delay lines of seven or more stages are written in turn,
the scan chains are ordered by clock leaf once the tree is built, and the cells are given slower thresholds where the
slack allows after routing. The outline, the pins, the supply pins, the grid, the keep-outs and the placement rules
are those of releases 1.0 and 1.1, so sections 1, 6 and 10 hold unchanged. The figures of this section come from the
layout that `make signoff` rebuilt in a clean clone of commit 90c6aec (runs record 26).

The clock arrivals of release 1.2 are listed in the following table, in the form of section 2.1, from
``make clock-report`` on the routed database.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      261.9           228.4         335.4       89.6
func_a  clk_rf      FF      165.0           144.9         207.9       54.7
func_b  clk_bb      SS      262.5           229.4         335.6       89.9
func_b  clk_bb      FF      165.5           145.7         208.2       55.0
======  ==========  ======  ==============  ============  ==========  ============

The reference registers are u_actuator.g_subband[0].u_subband.u_weighting.high_ii[1][21] at SS and
u_analysis.g_lane[0].u_lane.u_filter.pair[0][11] at FF. The eight macro clock pins arrive at a late mean of 281.6 ps at
SS in func_a, each through its clock gate or, for the register file, its buffer. Skew over every flop and macro clock
pin is 68.3 ps, and the modes' largest insertion delays differ by 0.3 ps. The neighbours on the streaming edges must
balance to the release that they meet, because the port reference moves by 13.5 ps at SS against release 1.1.

The power of release 1.2 is listed for every mode in the following table, in mW, with the figures of releases 1.0
and 1.1 beside it. Each func_a and func_b figure is the sign-off's power at the typical corner with the mode's
testbench run, allowance included, and the shift figure is that of ``make shift-power``, a random pattern shifted
through every chain of the routed netlist at scan_clk.

======  ============  ============  ============  ===================================
Mode    Release 1.0   Release 1.1   Release 1.2   Source of the release 1.2 figure
======  ============  ============  ============  ===================================
func_a  83.9          87.9          65.5          sign-off, runs record 26
func_b  42.6          44.2          33.4          power check with test=mode_b
shift   not measured  28.6          27.5          make shift-power
======  ============  ============  ============  ===================================

Of release 1.2's func_a figure, 38.2 mW is drawn by the standard cells, 11.4 mW is the macros' Liberty power and
16.0 mW the specification's allowance. The kit's SRAM views charge a macro's clock pin on every edge, whatever ce_in does, so
15.5 mW of the saving against release 1.1 is clock energy that the views charge on idle edges, which the macro clock
gates now stop. A real SRAM saves much of that energy itself while ce_in is low. Without it, release 1.1 would draw
72.4 mW in func_a, and release 1.2 saves 6.9 mW against that figure. The shift figure includes the 16.0 mW
allowance, which the specification gives for access, and the macros see every shift edge because the gates are open
in shift.

The static IR drop of release 1.2 is listed in the following table, with the grid fed at the points of section 6.

=========================================  =========  ========  ============================================
Item                                       Drop, %    Drop, mV  Source
=========================================  =========  ========  ============================================
Block's share, each rail                   2.5        17.5      specification
Block, func_a workload, VSS (worse rail)   1.91       13.4      sign-off of runs record 26
Block, shift, VSS (worse rail)             1.06       7.4       ``make shift-power``
=========================================  =========  ========  ============================================

The other figures that change are given in the following table.

=====================================  ======================  ======================  ======================
Figure                                 Release 1.0             Release 1.1             Release 1.2
=====================================  ======================  ======================  ======================
Scan chains, flops each                1,657 (chain 7: 1,656)  1,856 (chain 0), 1,855  1,858 (chains 6 and
                                                                                       7: 1,857)
Full scan load at 100 MHz              16.6 us                 18.6 us                 18.6 us
Scan enable buffers                    429                     478                     487
Placed cells, taps and fill left out   86,632                  93,737                  85,999
SLVT share                             22.1%                   22.8%                   8.2%
=====================================  ======================  ======================  ======================

The chains are listed in build/flow/scan_chains.json, which belongs with the routed netlist. Chains 6 and 7 have an
odd length, so their scan_out carries the complement of what was shifted in. scan_en's change between shift and
capture is timed on the routed layout by ``make scan-enable-timing``, in shift with scan_en free, 40% of the scan
period late and 0 early, to every scan flop's select and every clock gate's test enable. Its
worst setup slack is +4,879.0 ps at SS and its worst hold slack +34.4 ps at FF, over 15,033 end points. The views of release
1.2 pass the views check of section 12.2, with the model's port slacks from 34.5 ps more pessimistic to 8.3 ps more
optimistic than flat timing, within the bounds.

15 Release 1.3
==============

Release 1.3 is release 1.2's function closed at 1.125 GHz in mode A, a new layout from synthesis through routing
(Fordyce-DPD implementation plan, section 12). Every port behaves as in releases 1.1 and 1.2 in every cycle, and the
port latency stays at 37 cycles. The outline, the pins, the supply pins, the grid, the keep-outs and the placement
rules are those of releases 1.0 to 1.2, so sections 1, 6 and 10 hold unchanged. The figures of this section come from
the layout of commit d4fc317 (runs record 30).

15.1 Grades
-----------

The one layout serves two grades, which differ only in clk_rf's period. Every constraint file takes that period from
RF_PERIOD, which the flow settings set to 888.89 ps and the sign-off configuration passes to every mode as rf_period.
The grades are listed in the following table, with their port budgets in func_a, whose shares are those of
section 3, rounded up to whole picoseconds. The func_b and shift budgets of section 3 hold for both grades.

====================================================  ===  ===========  ============
Item                                                  Dir  1.125 GHz    1.0625 GHz
====================================================  ===  ===========  ============
clk_rf period, ps                                          888.89       941.18
s_tx_tdata, s_tx_tvalid, m_dac_tready, scan_in        in   356          377
s_tx_tready, m_dac_tdata, m_dac_tvalid, scan_out      out  401          424
s_obs_tdata, s_obs_tuser, s_obs_tlast, s_obs_tvalid   in   445          471
m_sts_tready                                          in   445          471
s_obs_tready, m_sts_tdata, m_sts_tlast, m_sts_tvalid  out  445          471
Setup slack, func_a at SS, ps                              +17.9        +46.6
Timing views                                               build/views  build/views/
                                                                        grade_941.18
Workload power, func_a at TT, mW                           69.9         66.9
====================================================  ===  ===========  ============

``make views`` writes the views of the 1.125 GHz grade, and ``make grade-views`` the constraints and timing models of
func_a and func_b at 941.18 ps, with the routed netlist that their readback takes. The GDS, LEF, netlist, parasitics
and the shift views are the same for both grades. ``make grade-timing`` runs the sign-off's timing checks on the
layout with rf_period at 941.18 ps.

15.2 Clocks
-----------

The clock arrivals of release 1.3 are listed in the following table, in the form of section 2.1, from
``make clock-report`` on the routed database. The tree does not depend on the grade.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      268.9           230.8         335.4       90.9
func_a  clk_rf      FF      168.6           142.8         206.3       54.9
func_b  clk_bb      SS      270.1           232.5         336.3       91.8
func_b  clk_bb      FF      169.5           144.0         207.1       55.7
======  ==========  ======  ==============  ============  ==========  ============

The reference registers are u_lms.g_rest.rest[190] at SS and u_basis_main.m2[6][7] at FF. The eight macro clock pins
arrive at a late mean of 291.2 ps at SS in func_a. Skew over every flop and macro clock pin is 64.3 ps, and the modes'
largest insertion delays differ by 0.9 ps. The port reference moves by 7.0 ps at SS against release 1.2, so the
neighbours on the streaming edges must balance to the release that they meet.

15.3 Power and IR drop
----------------------

The power of release 1.3 is listed for every mode in the following table, in mW, beside release 1.2's. The func_a
and func_b figures are the sign-off's power at the typical corner with the mode's testbench run at clk_rf 888.89 ps,
allowance included, and the shift figure is that of ``make shift-power``.

======  ============  ============  ===================================
Mode    Release 1.2   Release 1.3   Source of the release 1.3 figure
======  ============  ============  ===================================
func_a  65.5          69.9          sign-off, runs record 30
func_b  33.4          33.8          power check with test=mode_b
shift   27.5          27.9          make shift-power
======  ============  ============  ===================================

At 941.18 ps, with the bench run at that period, the same workload draws 66.9 mW (``make grade-power``). Of release
1.3's func_a figure at 888.89 ps, 41.9 mW is drawn by the standard cells, 12.0 mW is the macros' Liberty power and
16.0 mW the specification's allowance. Release 1.2's energy per sample scaled to 1.125 GHz gives 69.4 mW, of which
40.4 mW in the standard cells, so the faster grade costs 0.5 mW beyond the clock rate. The static IR drop is listed
in the following table, with the grid fed at the points of section 6.

=========================================  =========  ========  ============================================
Item                                       Drop, %    Drop, mV  Source
=========================================  =========  ========  ============================================
Block's share, each rail                   2.5        17.5      specification
Block, func_a workload, worse rail         1.99       13.9      sign-off of runs record 30
Block, shift, VSS (worse rail)             1.06       7.4       ``make shift-power``
=========================================  =========  ========  ============================================

15.4 Other figures
------------------

The other figures that change are given in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.3
=====================================  ======================  ======================
Scan chains, flops each                1,858 (chains 6 and     1,858 (chains 6 and
                                       7: 1,857)               7: 1,857)
Scan enable buffers                    487                     487
Placed cells, taps and fill left out   85,999                  89,154
SLVT share                             8.2%                    9.3%
scan_en timing, setup and hold         +4,879.0, +34.4 ps      +4,887.9, +39.2 ps
=====================================  ======================  ======================

The views of release 1.3 pass the views check of section 12.2, with the model's port slacks from 20.5 to 8.7 ps more
pessimistic than flat timing for setup at SS and from 21.8 ps more pessimistic to 4.7 ps more optimistic for hold at
FF, within the check's bounds.

16 Release 1.4
==============

Release 1.4 is release 1.3's function with a field change and five mends, on a new layout with spare cells
(Fordyce-DPD implementation plan, section 13). The outline, the pins, the supply pins, the grid, the keep-outs and the
placement rules are those of releases 1.0 to 1.3, so sections 1, 6 and 10 hold unchanged, and the grades of section
15.1 hold. The figures of this section come from the layout of runs record 33.

16.1 Changes at the ports
-------------------------

The field change touches two read-only registers, as the following table gives.

=======  =========  ===========================================================  ============
Address  Name       Change                                                       Reset
=======  =========  ===========================================================  ============
0x00     ID         bits 7:4 carry the metal revision, 1: reads 0x4450_0110      read only
                    + SUBBANDS (0x4450_0111 at one subband)
0x08     STATUS     bit 11 output_clipped, sticky: set when a sample's final     0
                    sum is clamped on either rail, cleared by COMMAND bit 2
                    and by rst_n, kept by a soft reset
=======  =========  ===========================================================  ============

The five mends change what a neighbour sees in the following cases, each as the Fordyce-DPD interface specification
gives it.

=========================================  ==================================================================
Case                                       Release 1.4
=========================================  ==================================================================
Clock switch (section 7)                   m_dac and m_sts offer no new word while the ports are closed, and
                                           the waiting words are offered again as the ports reopen
WRITE_SETs back to back (section 4.1)      queued and stored in packet order, never dropped; a READ_SET behind
                                           a WRITE_SET answers one cycle later than in release 1.3
Capture request during a pass (section 3)  served by the first window after that pass's store, so with
                                           CONTROL.identify at 1 passes follow each other without overlap
GAIN_EST after a soft reset (section 3.1)  returns GAIN, also as the next word
STATUS bit 0 (section 4.2)                 1 from the request until the store, without a gap
=========================================  ==================================================================

16.2 Views
----------

Release 1.4's views are those of its layout, which ``make views`` writes into build/views in the form of section 12:
GDS, LEF, netlist, parasitics, the constraints of each mode and a timing model of each mode at SS and FF. The LEF and
the pins are release 1.0's, and no port is added.

16.3 Clocks
-----------

The clock arrivals are listed in the following table, in the form of section 2.1, from the clock report of the
layout.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      278.4           242.5         334.4       90.7
func_a  clk_rf      FF      174.3           153.4         207.7       54.9
func_b  clk_bb      SS      279.0           243.4         334.6       90.9
func_b  clk_bb      FF      175.0           154.3         208.1       55.3
======  ==========  ======  ==============  ============  ==========  ============

Skew over every flop and macro clock pin is 51.2 ps, and the modes' largest insertion delays differ by 0.2 ps.

16.4 Power and other figures
----------------------------

The power and other figures that change against release 1.3 are listed in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.3             Release 1.4
=====================================  ======================  ======================
Workload power, func_a at TT           69.9 mW                 58.2 mW
Standard cells' part of it             41.9 mW                 32.6 mW
Static IR drop, func_a, worse rail     1.99%                   1.97%
Placed cells, taps and fill left out   89,154                  91,103
Spare cells and ties                   none                    1,296 and 243
SLVT share                             9.3%                    9.7%
=====================================  ======================  ======================

The workload runs with CONTROL.identify at 1, and its power falls because a capture no longer runs beside the
analysis and the LMS of the pass before it. The second capture bank's macros write in 2.8% and 0% of the workload's
cycles, against 14.1% and 10.2% in release 1.1's breakdown, and the capture path idles in between.

17 Release 1.5
==============

Release 1.5 is release 1.4's function with the order of a WRITE_SET and a STATE write mended, on a new layout by the
same flow with the same spare clusters (Fordyce-DPD implementation plan, section 13.9). The outline, the pins, the
supply pins, the grid, the keep-outs and the placement rules are those of releases 1.0 to 1.4, so sections 1, 6 and
10 hold unchanged, and the grades of section 15.1 hold. The figures of this section come from the layout of runs
record 34.

17.1 Changes at the ports
-------------------------

No register changes. The mend changes what a neighbour sees in the following cases, each as the Fordyce-DPD interface
specification gives it.

=============================================  ==============================================================
Case                                           Release 1.5
=============================================  ==============================================================
WRITE_SET of a state, then a STATE write to    the actuator goes from the old state's set straight to the new
it, with the write waiting behind the LMS      one; release 1.4 applied the state's old set for one sample
(section 5)
STATE change while set writes of earlier       the state load, and with it the new set on m_dac, comes after
packets wait for the store (section 5)         those writes, a few cycles later than in release 1.4
STATE change just before a pass's store        the store waits for the state load and the pass is discarded
(section 3.3)                                  in the cycle after it
STATE write that a later one returns to the    no load is made, and no pass is discarded for it; release 1.4
loaded state while set writes of earlier       loaded both states' sets and discarded the pass
packets wait (section 5)
=============================================  ==============================================================

17.2 Views
----------

Release 1.5's views are those of its layout, which ``make views`` writes into build/views in the form of section 12.
The LEF and the pins are release 1.0's, and no port is added.

17.3 Clocks
-----------

The clock arrivals are listed in the following table, in the form of section 2.1, from the clock report of the
layout.

======  ==========  ======  ==============  ============  ==========  ============
Mode    Clock pin   Corner  Port reference  Earliest, ps  Latest, ps  Pin to root,
                            mean, ps                                  ps
======  ==========  ======  ==============  ============  ==========  ============
func_a  clk_rf      SS      281.2           242.1         335.2       91.2
func_a  clk_rf      FF      176.2           149.0         212.8       54.9
func_b  clk_bb      SS      282.4           243.7         336.1       92.1
func_b  clk_bb      FF      177.1           150.1         213.5       55.6
======  ==========  ======  ==============  ============  ==========  ============

Skew over every flop and macro clock pin is 53.6 ps, and the modes' largest insertion delays differ by 0.9 ps.

17.4 Power and other figures
----------------------------

The power and other figures that change against release 1.4 are listed in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.4             Release 1.5
=====================================  ======================  ======================
Workload power, func_a at TT           58.2 mW                 58.4 mW
Standard cells' part of it             32.6 mW                 32.8 mW
Static IR drop, func_a, worse rail     1.97%                   1.96%
Placed cells, taps and fill left out   91,103                  92,213
SLVT share                             9.7%                    10.3%
=====================================  ======================  ======================
