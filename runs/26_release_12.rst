.. ------------------------------------------------------------------
.. 26_release_12.rst  Release 1.2 rebuild and sign-off
.. ------------------------------------------------------------------

=================================
Release 1.2 rebuild and sign-off
=================================

Stage reached: `make signoff` in a clean clone of commit 90c6aec with an empty build folder, which rebuilt release
1.2 from synthesis through the threshold recovery and passed every project check, and a whole sign-off with
`--record` on that build, which gave `SIGNOFF PASS` with every goal met. The clone ran with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. A first clean clone, of commit 073e1e2, was stopped after its views
step failed (section 3).

1 Rebuild
=========

The rebuild's steps and their wall times are listed in the following table. The machine ran other jobs beside it.

==========================================================  ==========  ========
Step                                                        Wall, s     Result
==========================================================  ==========  ========
Synthesis and stages 1 to 11 (route)                        737         passed
GDS                                                         50          passed
Views, views check and its two failing cases                304         passed
Timing, clock report, closure report                        368         passed
Pin table, SLVT share, scan flush of the routed netlist     36          passed
scan_en timing and its failing case                         58          passed
Shift power and IR drop                                     300         passed
Latency, four-state reset and workload, lockstep            40          passed
Clock switch, applied-pass counter                          287         passed
Sign-off with --release --record                            2           refused
==========================================================  ==========  ========

The sign-off step refused to run, because the record check compares figures at a release and writes them only in a
run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rebuilt files are the same, byte for byte, as those of the working build that the earlier records measured. Their
SHA-256 sums are listed in the following table.

==================================  ================================================================
File                                SHA-256
==================================  ================================================================
build/synth/fordyce_dpd.v           ee7cbb2515e534c1f34a777b3028f64c4b53ced2136d91ffa410d422fe7f686e
build/flow/11_vt_recover.def        544642ca306031d7db9c380ebfc3ea8e4c362513b585c17b6b7e10feb043d20c
build/flow/11_vt_recover.v          275095c733dd8c835be87f704a2aa422cd728d3b9ebefb080c96cde922e99318
build/flow/final.spef               4d57bbf78e795e3368d5bc39431cec13454ed3153573c64b7ea9a72ed2966807
build/flow/final.gds                66636c2c3caba2b30b9e89fc4c827745f81be55b97f2a60d0e0b6e63d3dd9b23
==================================  ================================================================

2 Sign-off
==========

`signoff run signoff/fordyce_dpd.toml -D layout_def=build/flow/11_vt_recover.def -j 8 --record` ran on the rebuilt
layout in the same clone. It took 4,129 s beside other jobs and wrote the 18 main figures into runs/signoff.csv. Its
last lines read::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the power targets of release 1.2::

   power_mw       65.527 (at most 79.1)
   cell_power_mw  38.153 (at most 40.52)

The sign-off's slack in every mode and corner is listed in the following table, in ps, with its own extraction and
5% OCV.

============  ==========  ==========
Mode, corner  Setup       Hold
============  ==========  ==========
func_a, SS    +11.4       +24.5
func_a, TT    +131.5      +15.3
func_a, FF    +190.7      +7.4
func_b, SS    +439.4      +24.5
shift, SS     +4,803.3    +24.5
============  ==========  ==========

The other figures of the run are the following. The static IR drop is 1.91% (13.4 mV) on VSS and 1.78% on VDD, both
worst at the register file. Skew is 59.7 ps and the port skew 18.6 ps. Coverage is 99.69% of lines and 99.21% of
branches. The mutants are caught 29 of 30 and 19 of 20 in control logic. The survivors are 25, a state bit of the
analysis unit as at releases 1.0 and 1.1, and 107, bit 14 of the applied-pass counter, which tests/run_passes_wrap.sh
reaches after 16,384 passes. Both mutants drawn in dpd_delay_line were caught. Gate-level simulation passed 22 of 22
runs, DRC found no violation beyond the stock markers, and the router left none. The equivalence check compared the
plain synthesized netlist with the layout, and the rtl check left 1,548 of 45,871 compare points in the actuator's
mixers on 20,000 random cycles.

3 Failed first rebuild
======================

The first clean clone, of commit 073e1e2, failed its views step, because the latency report counted 5 to 6 register
stages from s_tx_tdata to m_dac_tdata against the bench's 37 cycles::

   FAIL  bench latency 37 cycles, limit 40, 5 to 6 stages counted

The report weighed each entry of the circular main path delay as one stage. It now counts each entry as many stages
as its line has entries (commit 90c6aec), which gives 37 to 38, and a case whose main path runs through a line of 37
entries fails at 41 stages. The same fault had let `make latency` pass at 6 stages. The clone was stopped and the
rebuild of section 1 started from 90c6aec.

4 Power
=======

The power breakdown of the sign-off's run is listed by class in the following table, in mW at the typical corner in
the mode A workload, with release 1.1's breakdown (runs record 21).

==========================================  ============  ============
Class                                       Release 1.1   Release 1.2
==========================================  ============  ============
Clock tree                                  5.340         4.812
Clock gates, mux and root                   0.130         0.278
Registers                                   19.061        15.666
Logic                                       19.720        17.136
Hold buffers                                0.770         0.260
Standard cells                              45.022        38.153
Macros' Liberty power                       26.911        11.374
Specification's allowance                   16.000        16.000
Total                                       87.933        65.527
Leakage at SS, every instance               2.909         1.860
==========================================  ============  ============

Mode B's run drew 33.398 mW (release 1.1: 44.233 mW) in the power check alone on the same layout, with
-D power_mode=func_b -D power_workload=test=mode_b, of which the standard cells 12.716 mW. Scan shift drew 27.499 mW
with the allowance (make shift-power, release 1.1: 28.584 mW), with a static drop of 1.06% (7.42 mV) on VSS.

The macros' 15.5 mW is clock energy that the kit's views charge on idle edges. Without it release 1.1 would draw
72.4 mW, and release 1.2 is 6.9 mW (9.5%) below that. The standard cells' 6.9 mW (15.3%) rest on no SRAM view.

5 Release bars
==============

`signoff run ... --release` then ran on the same build with the recorded runs/signoff.csv. It took 3,396 s and read::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`make signoff` with no arguments, which compares the figures
with the record, was not run in a clean clone of the release commit (b796311), whose sources differ from 90c6aec only in the
line proofs, the equivalence checker's time limit, the records and the documents.
