.. ------------------------------------------------------------------
.. plan.rst  Implementation plan: function, clocking, floorplan, budgets
.. ------------------------------------------------------------------

===============================
Fordyce-DPD implementation plan
===============================

1 Design
========

Fordyce-DPD is the sub-band digital predistortion engine of one transmit chain of a wideband base-station
transmitter. It corrects the power amplifier's intermodulation in one subband beside the carrier, or two at most, and
passes the main signal through untouched. It takes one complex sample a cycle from crest reduction and hands one a
cycle to the converter interface. It identifies its own coefficients from the feedback receiver's observation stream,
with one identification pass over a 512-sample capture in at most 6,000 cycles. The radio SoC carries eight copies, one
for each chain.

The block is one flat level, fordyce_dpd, in ASAP7. It runs from one core clock taken by a glitch-free mux from clk_rf
(1.0625 GHz, mode A) or clk_bb (491.52 MHz, mode B), and is signed off for setup at SS (0.63 V, 100 C) and for hold
at SS and FF, in modes func_a, func_b and shift. One flat level is used because a partition would put a second clock
tree and a timing model between the clock pin and the registers, and the 350 ps insertion limit and the 25 ps mode
match leave no room for that. The ports, registers, packet formats and arithmetic are specified in the Fordyce-DPD
interface specification.

2 Function
==========

2.1 Units
---------

The units are listed in data-flow order in the following table.

===================  ==============================================================================
Instance             Function
===================  ==============================================================================
u_clock              test muxes, select synchronizers, two clock gates and the OR at the tree root,
                     reset synchronizers, switch sequencing
u_tx_in              input register and its valid bit
u_basis_main         basis generator: cubic, fifth-order and lagged cubic terms, 12 bits a rail
u_main_delay         main path delay of 34 steps, equal to the actuator's latency
u_actuator           for each subband: complex weighting, oscillator, mix down, 23-tap low-pass,
                     mix up; then the sum with the main path and saturation
u_dac_out            advance enable, two-word output buffer
u_align              observation alignment delay of 0 to 255 samples in the register file
u_basis_capture      second basis generator, on the aligned input
u_capture            error against the aligned input, inverse loop gain estimate, capture banks
u_analysis           analysis filter bank: oscillator, mix down, decimation by four, two streams a read
u_lms                delayed LMS engine, coefficient store, state loads
u_packet             configuration packet decoder, registers, status FIFO and response stream
===================  ==============================================================================

2.2 Main path
-------------

The main path steps once for every accepted sample. The advance enable is a register, computed one cycle ahead from
the input register's valid bit and the free space of the two-word output buffer, counting the word in flight. It also
drives the main path's clock gates, so no enable fans out to thousands of flops. Taking the enable from the output
buffer, and not from m_dac_tready, keeps a converter that waits for TVALID from hanging the path. Qualifying it with
the input's valid bit keeps gaps in the input stream out of the filters, the lagged term and the oscillator.

The actuator's filter delays the correction by its group delay of (N - 1)/2 cycles for N linear-phase taps, so the main
path delay includes it and the up-mix uses the phase that mixed the centre sample down. N = 23 gives 40 dB of stopband
beyond 0.127 of the sample rate, and its response is 1.03 dB down at 0.034 of the sample rate. The latency from s_tx to
m_dac is budgeted in the following table.

==========================================  ======
Stage                                       Cycles
==========================================  ======
Input register                              1
Basis generator                             10
Weighting and sum                           4
Mix down                                    3
Low-pass filter pipeline                    3
Low-pass filter group delay, 23 taps        11
Mix up                                      3
Sum with the main path, saturation          1
Output buffer                               1
Total, limit 40                             37
==========================================  ======

2.3 Identification
------------------

The observation of a sample arrives up to 255 samples after its input. The register file holds the 32-bit input
samples but not 72 bits of basis terms, so the input is delayed and a second basis generator recomputes the terms from
the aligned input. The capture stores three basis terms and the error of one sample in one 104-bit word.

The error is formed as y/G - x. The captured error then holds the applied correction and the remaining distortion in
the actuator's own scale and phase, whatever the loop gain G. u_capture estimates 1/G over each capture as one complex
correlation and a serial divide, and uses it in the next capture. The LMS engine fits an increment that starts at zero,
and the stored set is the applied set plus the increment. Fitting absolute weights would converge to the difference
between the right set and the applied one, and forming the error as y - Gx would leave (1 - G) times the distortion,
which diverges for a loop phase beyond 60 degrees.

The divider takes 19 cycles a division: the sign, the first trial difference, the overflow test and 16 quotient bits.
The estimate becomes the gain in use in the 50th cycle after the last window decision of a capture, 51 cycles after its
last observation beat. The next capture arms only after the pass's store or discard, thousands of cycles later, so a
stage added to the correlation or the divide does not delay the estimate's use.

The LMS loop from increment register to increment register is budgeted in the following table.

======================================================================  ======
Step                                                                    Cycles
======================================================================  ======
Three complex products of increment and basis term                      2
Sum, residual against the captured error                                1
Step size shift, product with the conjugate basis term                  2
24-bit complex accumulate and saturate                                  1
Increment register                                                      1
Total, limit 8                                                          7
======================================================================  ======

Each decimated sample takes two reads, so a residual is formed with the increments of all samples up to four before it.

An identification pass runs from the first captured sample until the new coefficients act on the output. It is
budgeted for both sizes in the following table. At two subbands the analysis mixes each read into both subbands on two
oscillator lanes, and the LMS interleaves the subbands at one update a cycle.

==========================================================  =============  =============
Step                                                        SUBBANDS = 1   SUBBANDS = 2
==========================================================  =============  =============
Capture of 512 samples                                      512            512
Analysis, two reads of 512 words                            1,100          1,100
LMS, up to 8 iterations over 128 decimated samples          2,100          2,100
Store and apply                                             50             100
Total, limit 6,000                                          3,762          3,812
==========================================================  =============  =============

A capture arms only when no pass is in flight, that is after the previous pass's store or discard, so the pass's own
coefficient load never voids the next capture. The two capture banks and the two decimated banks are still filled in
turn, but a capture never overlaps the analysis of the previous one, so the second bank of each pair no longer lets
work overlap. A capture taken beside the analysis would end void, because the pass before it loads its coefficients after
that capture began. Passes under CONTROL.identify then follow each other about D + 3,770 cycles apart, the pass of the
table and the capture's wait of D + 64 cycles. A capture waits for the alignment delay plus 64 cycles of clean flow and
is restarted by any configuration word, observation gap, main path stall, coefficient load, soft reset or clock switch.
Every coefficient load therefore starts a capture afresh, and observations of an old set never enter a fit. A state
change loads the state's set at once, or zeros for a set that was never written, and a pass that saw a load is
discarded.

3 Memories
==========

The eight macros at one subband are kit macros behind wrappers, as listed in the following table.

=============================================================  ===================  =====
Use                                                            Macro                Count
=============================================================  ===================  =====
Two capture banks of 512 samples, 104 bits a sample            fakeram_256x128      4
Decimated data, two banks, two words a decimated sample        fakeram_256x64       2 a subband
64 coefficient sets, one for each power and temperature state  fakeram7_64x256      1
Alignment delay, two samples a word                            fakeregfile_128x64   1
=============================================================  ===================  =====

fakeram7_64x256 and fakeregfile_128x64 ship no usable simulation model, so the project has its own models of all
four types. None has a GDS, so all are black boxes in DRC and LVS. Their timing views are typical only, so figures that
rest on them are estimates.

4 Clocks, reset and test
========================

4.1 Clock structure
-------------------

Each source pin passes through a test mux that selects scan_clk when test_mode is 1. Each source has a select
synchronizer and a clock gate whose enable is a register on that source. A gate opens only after the other gate is
seen closed, and closes only after the core has acknowledged the switch. The two gate outputs are ORed into the tree
root. A gate's latch changes only while its clock is low, so the root never carries a pulse shorter than a high phase
of the active source. In test mode both gates are held open through their test enable, and the root carries scan_clk.

4.2 Constraints by mode
-----------------------

The constraints are arranged by mode as follows.

- func_a: clk_rf and clk_bb are defined. The gate enables stay free, the bb gate's output is blocked by a clock sense,
  and core_rf is a combinational generated clock on the OR output. test_mode and scan_en are 0. Setup uncertainty is
  28 ps and hold 8 ps.
- func_b: the same with the rf gate blocked and core_bb generated. Setup uncertainty is 60 ps and hold 8 ps.
- shift: test_mode and scan_en are 1, and scan_clk at 10 ns is the only clock. Setup uncertainty is 300 ps and hold
  8 ps.
- The implementation flow uses one merged file with both sources and scan_clk. core_rf and core_bb are created on the
  OR output, physically exclusive, only after the tree is built, because two generated clocks on one pin stop the tree
  builder.

The enables are left free because a constant 1 on an ASAP7 clock gate's enable passes no rising edge in the timer,
which would leave the registers unclocked in the project's per-mode reports. The only crossings are the select
synchronizers, the gate enables into the other domain and the core, the core's acknowledge into both sources, and the
reset synchronizers. Each synchronizer takes one foreign signal, and the crossings carry a maximum delay that ignores
clock latency, with hold checks removed.

4.3 Reset
---------

rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain. The clock-control flops
reset with it to both gates closed, so the core clock stops during reset. The core reset therefore forces s_tx_tready,
s_obs_tready, m_dac_tvalid and m_sts_tvalid low through gates. After release the selected gate opens, the core leaves
reset two core cycles later, and the ports open after the 22nd edge of the selected source that follows the release.
Control registers take the synchronized reset synchronously, and datapath registers have none. A soft reset command
resets the identification path and leaves the main path running.

4.4 Scan
--------

Every register is a scan flop except the clock-control and reset synchronizer flops, which have asynchronous reset and
are bypassed in test mode. Eight chains are stitched by location after the first global placement, and no chain ends
on the first stage of a synchronizer. From release 1.2 on, each chain is stitched again from its own flops once the
clock tree is built (section 11.6). Clock gates are instantiated for each register group with an enable, and
synthesis infers more.

5 Size
======

The block is built with one subband. The first synthesis at the slow corner gave 76,788 cells with 12,820 flops at
one subband, and 116,457 cells at two, which is over the sign-off ceiling of 104,000 cells. One subband is therefore
the size nearest the 52,000 placed cells that the specification names, and the planned size is corrected to about
86,000 placed cells. The frozen RTL gives 78,104 cells with 13,291 flops after the identification paths were
pipelined, and the routed layout holds 85,873 placed cells. The units that exceed their first estimates are the
capture unit (8,400 cells for the error product, three correlations and the divider), the LMS engine (18,000 cells for
24 real products a sample in the seven-cycle loop), the analysis filter bank (10,100 cells with its decimating
low-pass) and the packet handler (4,900 cells with three 256-bit set buffers). The figures are recorded in the run records.

6 Floorplan and power
=====================

6.1 Outline
-----------

The outline follows from 54% starting utilization over the core, counted as standard-cell area with scan flops plus
macro area, at 1.5:1 with the long side east-west. The flow's floorplan script derives it from the synthesized netlist
and the macro views as follows.

======================================  ================
Item                                    Value
======================================  ================
Standard cells, scan flops counted      12,295 um2
Macros                                  8,859 um2
Core at 54%                             242.24 x 161.73 um
Core margin                             2.16 um
Die                                     246.56 x 166.05 um, 40,942 um2
======================================  ================

6.2 Bands and macros
--------------------

The core is divided into three bands. The macros stand upright along the south edge in a band 85.6 um tall. The
identification logic fills a band from 85.6 to 117.2 um, and the main path runs in the north band from 117.2 um to the
top edge, in data-flow order from u_tx_in at the west edge to u_dac_out at the east edge. The macros are placed from
west to east in the following order, each with its pin edge facing a logic channel of 16.3 um.

==================================  ======  ===========  ==================================
Macro                               x, um   Orientation  Channel beside its pins
==================================  ======  ===========  ==================================
capture RAM 0                       0.0     MY           u_analysis
capture RAM 1                       33.0    R0           u_analysis
register file                       49.8    MY           u_basis_capture, u_align
middle gap, 51.2 um                                      u_align, u_capture, u_packet
capture RAM 2                       125.9   MY           u_capture
capture RAM 3                       158.9   R0           u_capture
decimated RAMs 0 and 1, stacked     175.9   MY           u_lms
coefficient store                   209.0   R0           u_lms
==================================  ======  ===========  ==================================

Every unit has a placement region, and the regions of each band tile it by area. Cells that the flow adds later join
the region they stand in. The observation and status ports sit on the south edge at the middle gap, the transmit
input on the west edge and the converter output on the east edge. The clock pins stand side by side at the middle of
the north edge, with the clock unit's cells in a small region under them.

6.3 Power grid
--------------

The grid has M1 and M2 rails on the cell rows, M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch over
the core and the macros, whose supply pins are on M4, and the block's supply pins as M7 straps of 0.544 um at a
10.8 um pitch, where the chip grid lands. The chip grid is taken as M8 straps at a 21.6 um pitch, VDD and VSS offset by
10.8 um, so each M7 pin is fed only where a strap of its own net crosses it: 184 points on VDD and 161 on VSS, which
scripts/power_sources.py writes into the sign-off configuration from the grid's DEF. Static IR drop is analysed with
the grid fed at those points and must stay within 2.5% of the supply on each rail (17.5 mV at 0.7 V).

7 Budgets
=========

7.1 Register stage
------------------

Each register stage has about 700 ps of library delay at SS in mode A. From the 941 ps period, 28 ps of uncertainty,
about 89 ps of derated clock-to-output of a scan flop, 45 ps of setup, 10 ps of derate on the unshared clock path and
20 ps of local skew leave 749 ps, or about 713 ps before the 5% derate. A 16 x 16 multiplier therefore takes two
stages, partial products and compression in the first and the final adder in the second.

7.2 Insertion delay
-------------------

The insertion delay from either clock pin to every flop and macro clock pin is reported at SS with the 5% late derate,
so its budget before derate is 333 ps. The budget is split as in the following table, with the figures of the clock
tree trial on the first placement (run record 07) and of the routed layout on extracted parasitics (run record 13),
both in func_a.

==================================================  ==========  ==========  ==========
Segment                                             Budget, ps  Trial, ps   Routed, ps
==================================================  ==========  ==========  ==========
Pin to the root OR, test mux and clock gate          75          92          85
Tree below the root, SLVT buffers, wires on M5       258         223         223
Total before derate, limit 333                       333         315         308
==================================================  ==========  ==========  ==========

The rf and bb branches use the same cells from adjacent pins. On the routed layout the core registers' latest
arrivals differ by 0.9 ps between func_a and func_b; the report's mode match of 11.3 ps also counts the nine
source-side flops of each branch, which are balanced to the core. Skew over every flop and macro clock pin is 63 ps
against the 80 ps limit. Each macro clock pin has
a buffer of its own, which stands beside the tree tap that brings it nearest the mean register arrival and drives the
wire to the macro.

8 Verification and sign-off
===========================

The testbench runs the workload in mode A at the clk_rf period, with streaming at full rate and identification
running, and prints the throughput, the identification pass and the port-to-port latency. Its other runs cover mode B,
back-pressure, configuration packets and readback, each reset in mid-traffic with an access in the first cycle after
it ends, power-state changes, scan_clk in capture mode and source switches under traffic. A separate test drives the
clock unit alone and checks the tree root's pulse widths. Another requests 16,385 passes of the shortest length that
the registers allow and reads PASSES after each, so the applied-pass counter is seen through bit 14. It runs about 33
million cycles, far beyond the bench's time budget.

The project's own scripts cover what the sign-off command does not measure. Each is seen to fail on broken inputs
under tests/cases or on a deliberately broken build, as the following table lists.

==================================  ==========================================  ===================================
Check                               Script or target                            Failing case
==================================  ==========================================  ===================================
Floorplan and scan settings         scripts/check_floorplan.py                  make check-floorplan-fails
Insertion delay, mode match, skew   flow/clock_report.tcl, check_clock_tree.py  make check-clock-fails
SLVT share                          scripts/check_cells.py                      make check-cells-fails
Scan shift through every chain      scripts/scan_flush.py                       make scan-flush-fails
Scan order by clock leaf            flow/scan_order.py                          make scan-order-fails
Port-to-port latency, update loop   scripts/latency_report.py                   make latency-fails
Latency report with bench figure    make latency-report                         make latency-report-fails
Closure reading, paths and repairs  scripts/closure_report.py                   make closure-report-fails
Four-state reset                    make reset-xcheck                           make reset-xcheck-fails
Clock switch, root pulse widths     tests/run_clock_switch.sh                   the failing stand-in of the test
Hand-off views                      scripts/check_views.py                      make views-check-fails,
                                                                                make views-check-timing-fails
Pin table of the integration notes  scripts/pin_table.py                        make pin-table-fails
Applied-pass counter to bit 14      tests/run_passes_wrap.sh                    the counter copy with bit 4 lost
Circular lines against shift form   tests/formal/run_line_proofs.py             make line-proofs-fails
Stale words of the circular lines   tests/assert/run_line_stale.py              make line-stale-fails
Mutant 25 changes no output         tests/formal/run_mutant_proofs.py           make mutant-proofs-fails
Lockstep against release 1.1        tests/lockstep/run_lockstep.py              make lockstep-fails
==================================  ==========================================  ===================================

The insertion delay report reads the routed database with its extracted parasitics, one functional mode at SS a
session. The latency report counts register stages in the synthesized netlist, and the scan shift simulation runs the
routed netlist with scan_clk at 10 ns. The hand-off's latency report adds the register readback from s_obs to m_sts
and the port-to-port figure of the workload run, which must lie within the counted stages and the limit.

9 RTL freeze
============

The RTL is frozen at commit da87ae8, the last change that the routed runs called for (runs records 10 to 13). From
then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The floorplan of
the frozen RTL uses the outline of section 6.1: a die of 246.56 x 166.05 um (40,942 um2) around a core of
242.24 x 161.73 um. Coverage and the mutant draw run in CI from the freeze on.

10 Release 1.1: wide-carrier analysis filter
============================================

10.1 Reason
-----------

Release 1.0 leaves two faults in the analysis filter bank. On a carrier 0.2 of the sample rate wide, mode A's case, the
coefficient set settles about 10 dB short of the amplifier's inverse (-79 against -90 dBc) and drifts by up to 2 dB
(Fordyce-DPD design review, case S.3). The 23-tap low-pass lets 40 dB of the carrier's own third-order shoulder into
the fit, which the actuator cannot correct. The four-state workload run fails because the analysis oscillator's table
register is unknown until its first step and is multiplied by known zeros.

Release 1.1 is a functional ECO on the routed database of release 1.0. Only u_analysis changes. The ports, the register
map, the outline and every other unit stay as they are.

10.2 Filter
-----------

The analysis filter becomes the 1.0 low-pass applied twice. Its coefficients are c = round(conv(h, h) / 2^14), with
the centre coefficient set so that they sum to 65,536. The two end coefficients of conv(h, h) round to zero and are
dropped, which leaves 43 symmetric taps with the following first 22 values, the last being the centre.

    2, 4, 6, 6, -1, -20, -56, -108, -168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304, 5369, 6254, 6840, 7044

Each mixed stream m(n) gives

    D(k) = sat16((sum_t c[t]*m(4k + 21 - t) + 2^15) >> 16),   t = 0 to 42, k = 0 to 127

with m = 0 outside samples 0 to 511. The passband falls by 2.1 dB at 0.034 of the sample rate (1.0: 1.0 dB), and the
stopband beyond 0.127 of the sample rate is 84.5 dB down (1.0: 40.7 dB). The reference model carries both filters,
so that release 1.0's bench and vectors stay valid for the frozen RTL.

10.3 Pipeline
-------------

The filter keeps the structure of 1.0: a stagger of the four rails, four rotating tap lines, a symmetric pre-add and
constant products of canonical signed digits in carry-save form. The tap lines grow from 21 to 41 registers and the
pre-add from 11 to 21 pairs. The signed digits grow from 46 to 75 rows, which in one tree of 76 rows with the constant
row would take 10 levels of full adders, against 9 in the 1.0 tree of 47 rows, whose partial sums are already func_a's
worst path (+28.6 ps, runs record 15). The rows are therefore split into two trees of 38 rows, 8 levels each. Their
four outputs are registered, compressed by two full-adder levels into one sum and carry, registered again, and then
added, scaled and saturated into the word as in 1.0. The datapath is 33 bits wide, because the coefficients' magnitudes
sum to 69,064 and a full-scale input then needs one bit more than 32. The final adder grows by that bit. The filter
gains one register stage from the pre-add to the word, and the write side's delay from the emitting slot to the
decimated RAM grows from 12 to 13 cycles with it.

10.4 Pass schedule
------------------

The group delay grows from 11 to 21 samples. Each read of the capture then has 512 reads and 24 zero slots, 536 slots
in all, so that 21 zeros flush the filter and give the next read its zero history, and a read stays a multiple of four
slots long. A run starts 21 zero slots ahead of sample 0. Output k is due once sample 4k + 21 of the read has been
taken, which falls on a slot of 1 modulo 4 counted from sample 0, where 1.0's sample 4k + 11 fell on 3. The rotation
register of the tap lines is therefore loaded with the slot count plus two, so that each output still starts on rail
a_i.

The LMS engine starts on the last decimated word of a run. That word is due 21 + 536 + 529 = 1,086 slots after the run
starts, against 11 + 524 + 519 = 1,054 in 1.0, and is written 13 cycles later instead of 12, so a pass grows by 33
cycles. The workload run's pass grows from 3,672 to 3,705 cycles, which the testbench of release 1.1 requires exactly,
against the limit of 6,000. The analysis row of the pass budget in section 2.3 grows from 1,100 to about 1,110 cycles.

10.5 Oscillator table
---------------------

The table register of the analysis oscillator is loaded from the phase register at the first clock edge after the
edge that starts a run. That edge restarts the phase at zero, so the register takes index 0 (cosine 32767, sine 0).
The first slot of the run leaves the slot counter after the start edge and reaches the mixers two edges later at the
earliest, so every product of the run meets a known table value. Before a run's first read the mixers see only zero
slots, so no output value changes. No reset is added, and the reset specification of section 4.3 stands: datapath
registers take no reset. The testbench of release 1.1 runs its workload in four states to show it.

10.6 Size and place
-------------------

The change adds 1,584 flops (1,280 in the tap lines, 170 in the pre-add, 132 between the trees and 2 in the partial
sum and carry) and about 1,700 gates, about 3,300 cells in all, or 750 um2 with scan flops. The flops grow from 13,291
to about 14,875. The cells go into u_analysis's region, a 16.3 x 85.6 um channel beside capture RAMs 0 and 1 and the
west 81.9 x 31.6 um of the identification band, 3,984 um2 together. The routed 1.0 layout fills it to 49% with 1,946
um2 of cells. The change fills it to about 68% before repair and 70 to 72% after, under the floorplan's 80% for a
region. Every unchanged cell keeps its place. If the region cannot take the cells, the analysis unit's placement is
replaced within its region, with the reason recorded.

10.7 Scan and clock
-------------------

The new flops are scan flops, swapped in as in the flow, and are stitched into the eight chains by location, so that
the chains stay balanced at about 1,860 flops with none left off a chain. Removed flops are taken out of their chains.
The new flops hang on the leaf nets of the existing tree below the analysis data gate, nearest first, while a leaf
drives no more flops than the largest leaf of release 1.0 under that gate. The other new flops are grouped by place,
and each group gets a buffer of the leaves' own type on the parent net of the nearest leaf, or on a copy of that
parent's driver once the parent carries a quarter more load, so that the new leaves sit at the depth and load of
the old ones. No cell of the tree moves or changes. The insertion delay, the mode match and the skew of the ECO
database are reported by the same script as for 1.0, against the limits of 350, 25 and 80 ps.

10.8 Targets
------------

The ECO's sign-off holds the specification's limits and adds its own targets: the pass length of 3,705 cycles in the
workload run, at most 12,000 cells added and 2,500 removed, and the frozen ports, pins, pin order, outline, placement
and clock tree except for the named cells of the change. The cells added count the repair's hold buffers, which
outnumber the new logic. Its project checks are those of section 8, run on the ECO database.

The sign-off compares the layout with a reference netlist: release 1.0's synthesized netlist with the changed cones
of the patched RTL's synthesis, built by the same patch as the layout. The whole resynthesis restructures units whose
source is unchanged, and against it the sign-off's equivalence check cannot decide the multiplier registers that the
layout keeps from release 1.0. The equivalence checker proves the resynthesis against the patched RTL unit by unit,
and the reference netlist against the resynthesis.

11 Release 1.2: power
=====================

11.1 Reason
-----------

Release 1.1 draws 87.9 mW in the mode A workload at the typical corner, 4.8% more than release 1.0, and the SoC
carries eight instances. Release 1.2 is a new implementation of release 1.1's function, from synthesis through routing,
whose ports behave as release 1.1's in every cycle. Its targets are at most 79.1 mW in the workload (10% below
release 1.1), at least 10% less in the standard cells alone, no more in mode B than release 1.1, and every target of
release 1.1 under the specification's limits. The RTL changes only where the breakdown below names a saving.

The 79.1 mW target holds on the kit's SRAM views, which charge the macros' clock pins on every edge. Most of the
saving below comes from that energy, which a real SRAM saves internally while ce_in is low, so the records give the
total with and without it. Without it, the release saves about 5% of release 1.1's power.

11.2 Breakdown
--------------

The breakdown of release 1.1's routed layout (runs record 21) splits the sign-off's figure as in the following table.
Every figure is the sign-off's own power analysis at the typical corner with the workload's activity, grouped by class.
The clock network is traced from the three clock pins, and a register is gated when a clock gate other than the two
source gates stands above it.

==========================================  =========  ============================================================
Class                                       mW         Note
==========================================  =========  ============================================================
Macros' Liberty power                       26.9       every clock edge is charged, whatever ce_in does
Specification's macro allowance             16.0       2.5 mW per 256x128 macro and 1.5 mW per other macro
Registers (14,877 flops)                    19.1       96.8% behind a functional gate; the free ones draw 0.66 mW
Logic                                       19.7       actuator 6.2, LMS 4.2, analysis 3.8, capture 1.9
Clock tree (609 buffers)                    5.3        1.2 mW above the functional gates
Hold buffers (4,985)                        0.8
Clock gates, source gates, mux and root     0.1
Total                                       87.9       standard cells 45.0 mW, of which leakage 0.3 mW
==========================================  =========  ============================================================

Two findings decide the measures. The macros' Liberty views charge their clock pin on every edge, so the capture
RAMs, accessed in 20 to 27% of the workload's cycles, the decimated RAMs (48% and 14%) and the coefficient store
(0.1%) draw their full clock energy throughout. Of the registers, nearly all are already behind a gate, and the large
groups that are open most of the time are the main path, which streams a sample every cycle in the workload. Among
them, 2,000 flops form pure delay lines in which every flop is clocked, and moves, on every advance.

11.3 Measures
-------------

The measures are listed in the following table with the saving that the breakdown predicts. Each is judged at
placement or global route with the workload's activity before it is routed, and a measure that saves nothing there is
recorded and dropped.

====  =============================================  ==================  ==========================================
No.   Measure                                        Predicted saving    Effect
====  =============================================  ==================  ==========================================
P1    A clock gate for each single-port macro,       about 16 mW, all    ICG in place of each macro's own clock
      enabled by the macro's ce_in                   in the macros'      buffer; ENA timed at the gate; open in
                                                     clock pin energy    shift
P2    Delay lines of seven or more stages as         about 3 mW in       one write per advance; read multiplexer
      circular buffers with a gate for each entry    registers and tree  before an unchanged output register
P3    Drive and threshold by slack after routing,    about 1 mW          no effect on ports or scan; SLVT share
      RVT where slack allows                                             falls
P4    A clock tree with larger leaf clusters and     about 0.5 mW        insertion delay, mode match and skew
      less skew on scan links                        (tree and hold)     held to the specification's limits
P5    Pipeline enables narrowed to the cycles whose  to be measured      none at the ports; enables timed at their
      results are taken, where a gate opens more                         gates
      often than its results are used
====  =============================================  ==================  ==========================================

P1 leaves the register file of the alignment delay ungated, because both its ports are enabled in 96 to 99% of the
workload's cycles. P1's saving rests on the SRAM views' clock pin energy. P2 to P5 act on the standard cells, and
together they are predicted at about the 4.5 mW that the standard cells' target needs, with no margin. P2's figure is
before its own costs: the entry gates, the read multiplexers and the write bus, which still reaches every entry's data
pin. P2 is therefore judged line by line at placement, and P5 is measured there too. P3 is judged on the routed
database, before and after its stage, because it runs after routing, and its threshold part cannot exceed the 0.3 mW
of leakage in the standard cells. A target that three attempts miss is listed with its best figure and cause.
The measures were judged on routed layouts with the workload's activity, in the order P1, P4, P3 and P2 (runs records
22 to 25). They saved 15.5 mW in the macros and 6.9 mW in the standard cells, of which P3 and P2 about 2 mW each, and
P5 was not needed (runs record 26).

The following candidates were judged by the breakdown and not taken.

- Gating of register groups that hold, such as the identification band between passes, the capture unit outside its
  capture window and the coefficient fan-out between updates: these groups already have gates whose open shares
  follow their work (LMS pipeline 50%, capture 56% against 46% of cycles writing a capture, coefficient registers
  0.1%), and the 482 free registers draw 0.66 mW together.
- Operand isolation: the products' operands come from registers behind the same gates as their results, so they hold
  while the products are unused.
- A gate on the alignment register file: its enables are high in 96 to 99% of the cycles.

11.4 Macro clock gates
----------------------

Each single-port SRAM wrapper instantiates a clock gate whose enable is the same signal as the macro's ce_in and
whose test enable is scan_en. The macro takes its read or write at every edge at which ce_in is high, and its model
drives rd_out unknown after an edge with ce_in low, so no logic may use rd_out after such an edge. With the gate, that
edge does not reach the macro and rd_out holds instead, which no port can see. The read data of an access still comes
one cycle after ce_in, from the edge that the gate passes.

The gate takes the place of the buffer that each macro clock pin had. It stands beside the macro's clock pin and
drives it, and its clock input is wired to the tree tap that brings the macro pin nearest the mean register arrival.
The tree script times the macro pin through the gate when it chooses the tap and the gate's size, so the pin lands
where release 1.1's buffer put it. The enable's path to the gate is timed against the gate's clock, which arrives one
gate delay, about 25 ps at SS, before the macro's, and section 7.1's 20 ps of local skew does not cover it. ce_in
comes from registers or a short decode in each wrapper's parent, which leaves that margin. Seven gates are added: four
capture RAMs, two decimated RAMs and the coefficient store.

11.5 Circular delay lines
-------------------------

A delay line of N stages that every advance shifts becomes N - 1 entries written in turn and an output register. At
each advance the entry under the write pointer takes the new word and the output register takes the entry's old
word, which was written N - 1 advances before, and the pointer steps modulo N - 1. The output is therefore the input
of N advances before, as in the shift form, and it still comes from a register. Each entry has a clock gate enabled
by the advance and its pointer decode, so one entry in N - 1 is clocked on an advance instead of all N. The pointer is
reset with the core's synchronous reset, so that it is never unknown. The entries, like the stages before, take no
reset.

The lines of seven or more stages are listed in the following table.

=====================================  =======  ======  ==========  ===========
Line                                   Stages   Width   Flops 1.1   Power 1.1
=====================================  =======  ======  ==========  ===========
Main path delay (u_main_delay)         34       32      1,088       2.22 mW
Input delay of the basis generator     8        32      256         0.56 mW
  (u_basis_main), taps at 4 and 8
The same in u_basis_capture            8        32      256         0.34 mW
Oscillator index delay (u_nco)         17       10      170         0.31 mW
Error delay (u_capture_error)          7        32      224         0.25 mW
=====================================  =======  ======  ==========  ===========

A line with a middle tap is built as two lines in a row, the first ending at the tap, so that the tap is the first
line's output register. The basis generator's line is therefore two lines of four stages. The pointer steps on the
clock of a gate of its own, which opens on the advance or during the core reset, so the core reset, which only the
pointer takes, clocks neither the entries nor the output register, and the output changes on an advance alone, as the
shift form's last stage does. Release 1.2 stepped the pointer on the free clock with the advance as its enable,
which synthesis put behind gates of its own that the equivalence checker took 740 s to match; release 1.3 gates it in
the RTL. The
capture side's lines take the core reset and not the soft reset, so a soft reset leaves their order as it was.

The contents after a core reset are stale in both forms, but in a different order after a core reset in mid-traffic,
because the pointer returns to zero while the contents stay. No port sees them: the main line's stale words fall
within the samples that are not sent after a reset, the basis and oscillator lines' within the zero correction of the
first 64 samples, and the capture side's within the wait after a reset. A lockstep bench runs every run of the
testbench on release 1.1's RTL and release 1.2's side by side and compares every output port at every clock edge. The
equivalence checker cannot prove the two forms equal, because their registers do not correspond, so each line
geometry is proved equal to its shift form on the unit alone (``make line-proofs``). Once N - 1 advances have passed
since the last reset, every entry holds the word of the shift stage that it stands for, and from the N-th advance on
the output is the shift form's. The rest rests on the lockstep bench.

11.6 Clock tree and repair
--------------------------

The tree is built as before, with the macro gates as its macro sinks. Once it stands, each scan chain is stitched
again from its own flops, leaf by leaf, so that chain neighbours share a clock leaf where they can, or else the clock
gate above it. The chains keep their flops, lengths, ports and scan enable tree. A link within a leaf sees almost no
skew, so hold repair adds fewer buffers (runs record 22), and larger leaf clusters would remove more links between
leaves. The insertion delay, the mode match and the skew stay within 350, 25 and 80 ps, and the tree report gives them per
mode. P3 runs after detailed routing as a scripted stage on the routed database (11_vt_recover), which swaps a cell's
threshold to a slower one only where the setup and hold slack stay above the flow's margins. The SLVT, LVT and RVT
forms of a cell share their footprint and pins, so the routing stays and only the GDS is merged again. The clock
network and the clock unit keep their thresholds, so the tree's figures are those of detailed routing. Drive is not
changed after routing, because a new size would need incremental routing. Shift clocking is unchanged but for the new
gates, which are open in shift.

11.7 Floorplan, scan and timing of scan_en
------------------------------------------

The die may not grow, so the core keeps release 1.0's outline of 242.24 x 161.73 um, which was sized at RTL freeze
for 54% starting utilization. Every pin keeps release 1.0's position, layer and size, which release 1.1 kept, so that the
SoC's routing to each instance still lands on it. flow/pins.tcl holds them, generated from release 1.0's floorplan. Release 1.1's netlist fills it to 56.5% at the start. The regions take their widths in
proportion to the units' cell areas, so the analysis unit's region grows with the 43-tap filter to about 55% at the
start, and the bands still tile the core. The new gates' enable registers are scan flops on
the chains, and every new gate is open in shift through its test enable. The change of scan_en between shift and
capture is a slow tester signal. It is timed in the project's own report at scan_clk, as a data input to every scan
flop's select and to every gate's test enable, with the shift mode's input delay.

11.8 Targets and checks
-----------------------

Release 1.2's sign-off configuration holds the power targets as goals beside the locked limits: func_a power at most
79.1 mW, the standard cells' part at least 10% below release 1.1's 45.0 mW, measured by the power breakdown from the
same analysis, and func_b power no higher than release 1.1's. The records give func_a's total also without the gated
macros' idle-edge clock energy. Shift power and its IR drop are measured by the
project's own script from a shift simulation of the routed netlist through every chain. The project's checks of
section 8 run on the new database, with the lockstep bench and the unit proofs added.

12 Release 1.3: 1.125 GHz grade
===============================

12.1 Reason
-----------

Converters that run at 1.125 GHz need a faster grade of the same block. Release 1.3 is a new implementation of
release 1.2's function, from synthesis through routing, with clk_rf at 888.89 ps in mode A. clk_bb (491.52 MHz) and
scan_clk (100 MHz) stay as they are. Every port behaves as in release 1.2 in every cycle, and the port latency of 37
cycles, the update loop of 7 stages and the identification pass of 3,705 cycles stay exactly, so that no stage is added
on a port path, the update loop or the identification schedule. The work is logic structure, register moves inside
a path's existing stages, placement, clock arrival and threshold. Release 1.0's outline and pins are kept.

One layout serves both grades. Every constraint file takes clk_rf's period from the variable RF_PERIOD, which the flow
settings set to 888.89 ps and the sign-off configuration passes to each mode, so the same files and layout are signed
off at 941.18 ps by setting the variable alone.

12.2 Register stage
-------------------

From the 888.89 ps period, the budget of section 7.1 (28 ps of uncertainty, 89 ps of clock-to-output, 45 ps of setup,
10 ps of derate on the unshared clock path and 20 ps of local skew) leaves 697 ps, or about 664 ps of library delay
before the 5% derate, against 713 ps at 941.18 ps. Every stage thus loses about 49 ps. The port budgets scale with
the period, as in the following table.

================================================  =========  =========
Budget, ps                                        941.18 ps  888.89 ps
================================================  =========  =========
Input delay, 40% (s_tx, m_dac_tready, scan)       377        356
Output delay, 45% (s_tx_tready, m_dac, scan)      424        401
Observation and status streams, 50%               471        445
Library delay of a register stage, before derate  713        664
================================================  =========  =========

12.3 Closure reading
--------------------

Release 1.2's layouts were read at 888.89 ps before any change (runs record 27). Before its threshold recovery, 555
ends fail, by 37.1 ps at worst. They lie in the LMS term products, the actuator's low-pass partial sums and carries,
the capture unit's gain and error products and the analysis mixers. Wires carry 2.2% of the data delay or less in
these groups, and the cells on their failing paths are about half LVT. After the recovery, 2,026 ends fail, by
42.3 ps, because the recovery spent the slack above its 10 ps margin at 941.18 ps.

12.4 Fixes
----------

The fixes are listed in the following table with their predicted gain, in the order in which they are tried. Each is
judged at placement or global route at the new period before it is routed, and a fix that gains nothing is recorded
and dropped.

====  ========================================  ==================  =====================================================
No.   Fix                                       Predicted gain      Effect
====  ========================================  ==================  =====================================================
S1    Synthesis and every repair at             37 ps on every      latency none; SLVT share at routing near 25%, leakage
      888.89 ps, with threshold swaps on the    group: swaps give   up until S2; area about 1% up; more short SLVT paths
      failing paths                             45 to 150 ps        for hold repair; tree unchanged
S2    Threshold recovery after routing, with    keeps the layout's  swaps back to LVT and RVT what S1 did not need; SLVT
      15 ps kept on the flow's extraction at    10 ps at SS in the  share falls to about 10%; hold gains; tree unchanged
      the new period                            sign-off
S3    Register moves into the stage before,     about 160 ps on     latency none; registers move within the unit's
      for the capture gain and error products   the capture         stages, so they rest on a unit proof and
      (673 to 715 ps before them) and the       products, 20 ps     by the lockstep bench; a few hundred more
      LMS shifted term (92 ps before it)        on shifted_i
S4    Weighting product in three 4-bit slices   58 ps, 42 needed    about 220 flops and 19 carry-save rows in stage 12,
      (runs record 15, section 4)                                   which has 256 ps to spare; latency none
S5    Port paths (m_sts_tready to the status    about 30 of the     sizing and placement, since no stage may be added;
      FIFO, the registered advance to           33 ps needed        a register copy inside its own stage if a port
      s_tx_tready)                                                  path still misses
====  ========================================  ==================  =====================================================

S3 and S4 are held in reserve. They are written only if S1 leaves their groups failing at global route, because the
equivalence checker cannot match a moved register to release 1.2's, and the same function then rests on the lockstep
bench and a unit proof of its own.

The fixes were judged in runs records 28 and 29. S1 closed every group of the reading without an RTL change. The
sign-off read the first recovered layout 2.6 ps slower than the flow's extraction, so S2 keeps 15 ps on that
extraction for the layout's stated 10 ps. Two settings were added on the way. Synthesis maps for clk_rf at 845 ps,
5% shorter, which gave the repairs 26 ps more at global route, and the recovery keeps every register's threshold,
because register swaps moved the register that the port delays refer to. S3, S4 and S5 were not needed and were not
written, so every register of release 1.2 stands in its stage.

12.5 Cases at the new period
----------------------------

The update loop's 24-bit complex accumulate and saturate stays in one stage. On release 1.2's layout before its
recovery it reads +3.8 ps at 888.89 ps behind the LMS shifted terms, on paths 25 cells deep, so the increment
accumulators are judged as a group of their own, and a move of the clamp select into the stage before is held in
reserve. The enable of each macro clock gate and
of the source gates near the root is timed against a gate clock that arrives about 25 ps before the registers', and
the enable registers sit beside the gates, as in release 1.2. The circular lines' read multiplexers, 33 to 1 on the main
line with the pointer fanned out to 1,056 inputs, stand between an entry and the output register. On release 1.3's
layout the main line's output register has 55.9 ps of setup slack at SS, and the basis and error lines' 384.1 and
348.7 ps, on the flow's extraction. Macro reads keep their 10%
derate on the typical-only views and so take part of the new budget. Static IR drop rises with the clock rate by
about 6%, from 1.91% to about 2.0% against 2.5%.

12.6 Targets and checks
-----------------------

Release 1.3's sign-off configuration holds its targets as goals beside the specification's limits, which stay as
they are: clk_rf's period at most 0.88889 ns in the sign-off's figure, the mode A workload at most 70.5 mW and its
standard cells at most 42.4 mW (release 1.2's energy per sample plus 5%), and mode B at most 35.1 mW, measured in a
sign-off run of its own on the mode B workload. These replace release 1.2's power goals, and every other target of
release 1.2 stands as before. A timing run of the
sign-off at 941.18 ps on the same layout shows that it serves the 1.0625 GHz grade with that grade's port budgets.
The project's checks of section 8, the lockstep bench, the unit proofs of the lines and the checker of their stale
words after a reset run on the new database.

13 Release 1.4: spare cells and a metal-only change
====================================================

13.1 Reason
-----------

Release 1.3's layout holds no spare cells, so a logic fix found after the base layers are committed would need a new
mask set. Release 1.4 is a new layout of release 1.3's RTL, from synthesis through routing, with spare cells placed
from the start on release 1.0's outline and pins. It is called the base. A small functional change is then carried
onto the base by the metal and via layers of section 13.4 alone, as a proof that the method works before it is needed.
The change is STATUS bit 11 (output_clipped) and the metal revision in ID bits 7:4 (section 13.6). Release 1.3 stays
buildable from its own commit.

13.2 Spare cells
----------------

The spare cells are the kit's LVT cells of x1 drive, the threshold and drive of most of the core's logic, so that a
fix matches the logic around it and needs no threshold of its own. Each cluster holds the cells of the following
table. The kit has no two-input multiplexer, so AO22 with an inverter on the select stands in for one.

====================  ====================  ======  ============================================================
Type                  Cell                  Count   Use
====================  ====================  ======  ============================================================
Inverter              INVx2_ASAP7_75t_L     2       polarity, multiplexer select
NAND2, NOR2           NAND2x1, NOR2x1       1, 1    decodes, enables
AOI21, OAI21          AOI21x1, OAI21x1      1, 1    set and clear terms of a flag
AO21                  AO21x1                2       a term ORed into an existing function (a register bit)
AOI22, OAI22, AO22    AOI22x1, OAI22x1,     1 each  two-way selection, multiplexer
                      AO22x1
XOR2, XNOR2           XOR2x1, XNOR2x1       1, 1    compares, sign and overflow tests, parity
Buffer                BUFx4_ASAP7_75t_L     1       a new net across the floorplan
Hold delay            HB1xp67_ASAP7_75t_L   1       hold on a short new path, since no cell may be resized
Flip-flop             SDFHx1_ASAP7_75t_L    1       a new register, in the core's scan flop style
Tie                   TIELOx1_ASAP7_75t_L   3       tie-off of every input, at most 14 inputs each
====================  ====================  ======  ============================================================

A cluster is 16 spares and 3 ties, 7.9 um of cells in two adjacent rows, 2.1 um² in all. The clusters stand on a grid
over every unit region. Each region rectangle is cut into the fewest equal cells no wider or taller than the pitch,
and a cluster stands at the centre of each, so that no point of a region is farther than one pitch, Manhattan, from a
cluster's grid point. The pitch is 27 um, and 18.9 um in u_packet, which holds the register readback and the sticky
flags, where field requests land. The outline gives 81 clusters, 10 of them in u_packet: 1,296 spare cells and 243
ties, about 2% of the logic cells (buffers, inverters and ties left out), and about 170 um² or 1.3% of the cell area.
The dense units of section 6.2 (u_actuator, u_lms, u_analysis) take their clusters by area, 16, 14 and 12.

Synthesis keeps the status FIFO (dpd_status_fifo) as a module of its own, so that the register word it takes stays a
net of the netlist. A change of one bit of a register read then reaches that one net, and the 15 FIFO slots that can
take a response word keep their logic. Without the module the same change reached 36 end points and needed 179 spares
on a trial, against 4 end points and about 35 spares with it.

The reach is the pitch plus 5.4 um, the span of a cluster about its grid point: 32.4 um, and 24.3 um in u_packet.
Every logic cell must be within the reach of a spare of each type. A gate taken at the reach adds a detour of twice
that distance. On M2 and M3 (about 40 ohm and 0.17 fF a micron) and behind an x1 cell that adds about 5 ps a fF at SS,
65 um of wire adds about 70 ps, and the cell itself about 25 ps, or 11% of the 888.89 ps period. A fix at the reach
therefore fits a path with about 100 ps of slack. A path with less takes its spares nearer, or drives the detour with
the spare buffer. A new net across the floorplan (200 um) takes a buffer about every 60 um.

Every input of a spare is on a tie cell of its own cluster, and every output is open. A tie drives at most 14 inputs,
so that no tie net needs a buffer. The cells of one spare share one tie, so that a used spare frees whole tie loads.
Spares and ties are placed fixed before global placement, with the repair tools kept off them, so that no stage
moves, sizes or swaps them.

The spare flip-flop is a scan flop on the ungated core clock (the OR output of section 4.1), so that it is a sink of
the clock tree in the base and a new register needs no change of a clock net. A register that a change adds must be
written on that clock, with any enable as a hold term in its data input, because the method builds no clock gate
(section 13.5). The spare flops join the scan chains by
location like every other flop, with their data input tied low in the base. A used spare flop keeps its place in its
chain, so the chains and their lengths do not change. Its reset is the synchronous reset of section 4.3, through a
gate in its data input, because the core's registers take no asynchronous reset.

Spares hold constant inputs and open outputs, so the equivalence checks compare them as registers that nothing reads
and logic that drives nothing. The 81 spare flops add about 0.5% to the clock sinks and are counted in the tree's
insertion and skew figures. The spares and ties are LVT, so the 1,539 cells lower the SLVT share slightly. Their leakage at SS is about 0.014 mW, and their clock power, the spare flops'
clock pins and the tree that drives them, about 0.29 mW at 1.125 GHz, against 0.5 mW of margin on the 70.5 mW goal.
A used spare flop drives the next scan input, so after a change it captures a functional value where the base
captured 0, and capture patterns are written from the changed netlist.

13.3 Change method
------------------

A change is a patch in eco/ to a copy of the RTL, model, testbench and interface specification, and the base's RTL
and scripts stay as they are. The change is carried by a script on the base's routed database in these steps.

1. The patched RTL is synthesized with the base's own settings.
2. The end points (register and macro inputs, clock gate enables and output ports) whose cones differ from the
   base's synthesized netlist, by structure and then by function over random patterns, or whose cones reach a new
   register, are the changed ones. Every other end point keeps its logic in place. One that is equal on every pattern
   but nearly constant is listed, and the equivalence runs of the sign-off decide it.
3. The inputs of kept modules are cut points, compared like end points. A changed one is mended at its own net, which
   keeps its loads and takes a new driver: the base's function ORed or ANDed with one net of the patched cone where
   that is cheaper, or else the net's whole new cone. The end points behind a cut point are compared with the mended
   value.
4. The cone of each changed end point in the patched netlist is taken back to nets that the routed database already
   carries, by structure or by function over random patterns, and the rest is the change's logic. Part of the
   patterns set the leaves with odds of 1/8, 7/8, 1/64 and 63/64, so that a compare of a wide field with a constant,
   such as an address decode, is exercised. The logic is then mapped onto the spare types by synthesis.
5. Each gate of the change takes the nearest free spare of its type to its inputs and loads, and each new register
   the nearest free spare flop. A new register's clock must be the ungated core clock, and the script fails
   otherwise.
6. The used spares' inputs leave their ties, the end points leave their old nets, and the new connections are made.
   No cell is added, removed, moved, resized or swapped in threshold, and the fill stays.
7. The wires of the touched nets are removed and those nets alone are routed again, on the layers of section 13.4.

13.4 Layers
-----------

A metal fix is priced by the masks it needs. The change may use the layers of the following table, and every other
layer is held.

==========  ===========================================================
Layers      Use in the change
==========  ===========================================================
M1          landing pads of the V1 vias into the spares' and end points' pins
V1          access to those pins
M2, M3      short nets within and between neighbouring cells
V2, V3, M4  nets across a unit, and the one across the floorplan
V4, M5      nets that the base already routes on M5
==========  ===========================================================

The plan first held M5 and V4 too. On the base, though, about a tenth of all nets (11,000 of 103,000) have wire on
M5, the register word's bit 11 (u_packet._2027_) and every input of its driver among them, so any way of mending
that bit touches a net on M5, and M5 and V4 were given to the change (runs record 32). V5 to V9 and M6 to M9, and
V0, are held. The router is given M2 to M5 and routes only the touched nets: the wires of every other net are fixed
for the route, because the router otherwise moves them to make way and routes anew any net with wire above its top
layer. A touched net must have no wire on a held layer in the base, so the script reuses only nets that lie off the
held layers, reaches a register whose own net does not through a copy of it on a spare flop, puts a new term in at
an input of a cut net's driver where the cut net itself does not, takes only spares whose tie and scan nets lie off
them, and fails naming any net that still does. The power grid's rails (M1, M2), its stacked vias from M2 to M5 and
its straps (M5, M6) and supply pins (M7) are special nets, which the router never rips up, so the grid is unchanged
on every layer. The ECO's own report compares every net that the change did not touch, special nets included,
between the base and the ECO layout, and a difference fails it.

13.5 Limits of the method
-------------------------

A change that needs a new clock net, a new clock gate, a macro connection, a port or more spares of a type than stand
within reach cannot be carried by metal alone, and the script fails on it. A register that changes its clock or its
reset kind fails too. A change whose logic reaches a path with less slack than its spares' detour needs must be
restructured in the patch, which the script cannot do.

13.6 The change
---------------

The change carries two field requests. STATUS bit 11 (output_clipped) is a sticky flag, set when the final sum
y = sat16(x + z) of a sample is clamped on either rail and cleared by COMMAND bit 2 and by rst_n like the other sticky
flags, and kept by a soft reset. The actuator registers a clamp of each rail in the cycle after the output register
takes the sample, on the core clock, one pulse flop a rail beside that rail's saturation, and u_packet ORs the two
pulses into the flag in the next cycle. ID bits 7:4 carry the metal revision, 1 after
this change, so ID reads 0x4450_0110 + SUBBANDS. The interface specification of the change gives the cycle in which a
clamp becomes visible to a READ_REG of STATUS. Nothing else changes at any port in any cycle.

The change adds three registers, the two clamp pulses beside the actuator's output register and the flag in
u_packet, and the logic that forms STATUS bit 11 and ID bit 4 of the register word at the status FIFO's input. The clamp pulse crosses the floorplan from the actuator's output stage at the east end of the main
band to u_packet near the middle of the south edge, about 150 um, and has one cycle at 888.89 ps on spare buffers
alone.

13.7 Targets and checks
-----------------------

The base is signed off with every goal of release 1.3 (clk_rf's period figure at most 0.88889 ns, the mode A workload
at most 70.5 mW and its standard cells at most 42.4 mW, mode B at most 35.1 mW) and every project check of release
1.3. scripts/check_spares.py measures the spares on a layout against their plan (count by type, share, the largest
distance from a logic cell to the nearest spare of each type, by region) and fails on a missing, moved or unplanned
spare and on a reach or share outside the plan. The ECO's sign-off configuration holds the same limits and goals and
a frozen table on the base's routed database, which keeps the base layers, pins, pin order, outline, ports, the clock
tree and the held layers, with no cell added, removed, moved or resized.

13.8 Release 1.4's layout
-------------------------

Five faults of the function against the interface specification were found after the change was carried onto the
base, and their mends reach the packet unit, the capture control, the gain estimate, the output buffer and the status
FIFO, beyond what the spares of section 13.2 can carry. Release 1.4 is therefore the mended RTL, with the change of
section 13.6, laid out anew from synthesis by the base's flow with the same spare clusters. It is signed off with the
goals of section 13.7, and its spares pass the same check, so the method of sections 13.3 to 13.5 applies to it as it
did to the base. The scripts of the metal-only change stay outside the build, and the change on release 1.3's base
stands as the method's trial.

13.9 Release 1.5's layout
-------------------------

Release 1.5 mends the order of a WRITE_SET and a STATE write that meet an LMS access on the coefficient store. The
mend adds a two-bit count of the set writes ahead of each STATE write in the packet unit and a hold on the state load
in the store's arbiter, a few gates and two flops. The metal-only method missed setup in its one trial (runs record
32), and a new layout by the same flow is the surer path, so release 1.5 is the mended RTL laid out anew from
synthesis with the same spare clusters. The first layout of the mended RTL missed setup in func_a at SS, because the
repair at global route started far from its aim and stopped short. A second round of the same repair is now part of
the global-route stage, and the layout closes with the margins of section 13.7.
