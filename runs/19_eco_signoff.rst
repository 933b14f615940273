.. ------------------------------------------------------------------
.. 19_eco_signoff.rst  Sign-off of the release 1.1 ECO
.. ------------------------------------------------------------------

================================
Sign-off of the release 1.1 ECO
================================

Stage reached: `signoff run signoff/fordyce_dpd_eco.toml` on the ECO's layout of runs record 18 (run 10), built by
`make eco-route` from release 1.0's routed database, with the project's own checks on the same database through the
`eco-check-*` targets. The configuration includes the locked limits, takes the reference netlist of
`make eco-reference` as its synthesized netlist and compares the layout with release 1.0's routed DEF under
[frozen]. The last line of the report reads::

   SIGNOFF FAIL fordyce_dpd_eco (not signed off): 29 passed; failed: record; not applicable:
   antenna, rebuilt, levels, faults

Every check passed but the record check, which found no row of the new configuration in runs/signoff.csv. A run with
`--record` over the checks that give the main figures (bench, size, placement, routing, slack, constrained,
exceptions, power) was started to write those rows, beside the release bars, and had passed bench, size, placement,
slack and power when this record was written, with the figures of the whole run. Neither run had finished.

1 Release 1.0 as rebuilt
========================

Release 1.0 must still rebuild byte for byte from its frozen RTL and scripts. A clean clone of commit 204e670, which
already carries the ECO's make targets, was built with an empty build folder by `make gds build/flow/final.spef` in
7 minutes. Its files have the following SHA-256 sums, equal to those of the rebuild of runs record 14, and later
rebuilds are compared with them.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
build/synth/fordyce_dpd.v       f073a7eb1e615b5c407e84fa55687d962264ddb4a8d191e58a928db4b6cafa8d
build/flow/10_detail_route.def  c5644e99fb0efeab889087bbedd030335a66c3e9d0cfb48bf7a02f4d480971d9
build/flow/10_detail_route.v    332d446fd64e6badb63f93af054497fc203fd22d56012570bc249b2ae999555f
build/flow/final.spef           01078d95ff2d6cc9805910b2e89286c25c6c3e10dfe3fea1a7ab0663df693c29
build/flow/final.gds            a155fa3c3250e7455201771dea428803d364088033bef29a2f9b8f735a1f470d
==============================  ================================================================

The ECO was rebuilt in the same clone from that release 1.0 build, by `make eco-route eco-reference` at commit
6f470cc, in 8 minutes. The patched synthesis, the reference netlist and the routed DEF came out the same, byte for
byte, as those of the working build that the sign-off read. Their sums are given in the following table.

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
build/eco/synth/fordyce_dpd.v      9cda1626f2dfd40367b8c71d292c755f0ece4f9c95b2bd7a02365191052e143c
build/eco/reference/fordyce_dpd.v  3646da698846b908b3af3e58116b06d0cbcb972a14443770e5a44f2108a6a79d
build/eco/flow/12_eco.def          34a1e792a0cc91ef7fb332f164efc0a85fa1adb8c82029942965704a1b0e2a99
build/eco/flow/12_eco.v            620e4bd4c0d2b04c43bdaf690663828e54f2436e3e4f7509c1fce078ee089edf
build/eco/flow/final.spef          4cc4d7afea209fb050132f3e262bd3866bf997149f1b618c0b8d6d5a5a755650
build/eco/flow/final.gds           0c6032f1abf1f594f04edf6f161bc81b7777b079382b78099c409dd8f460e6ed
=================================  ================================================================

2 The first sign-off and the reference netlist
==============================================

The first sign-off ran on the layout of run 6 of runs record 18, with the whole resynthesis of the patched RTL as the
synthesized netlist, and was stopped after 58 minutes, with DRC, IR drop, power, gate-level simulation and the mutants
still to run. Twenty-one checks had passed, among them frozen, slack, crossings and lvs. The clocks check had failed,
as the project's own report had on the same layout::

   FAIL  clocks       10 of 15 items passed, 3344 s
           fail port_skew/func_a/SS/core_rf: 0.067048 ns (at most 0.047059),
           u_analysis.cap_word[89]$_DFF_P_/CLK at 0.347, mean 0.28; 1 of 836 port registers over
           fail slew/func_a/TT: 123.48 ps (at most 60),
           u_analysis.g_lane[0].u_lane.u_filter.tap[2][28][0]$_DFF_P_/CLK; 3141 of 14877 pins over

The overloaded leaves gave a clock slew of 123 ps at 3,141 flops and put a port register of u_analysis 67 ps from the
mean arrival. On the layout of run 10 the clocks check passed, with a clock slew of 58 ps and a port skew of 15.9 ps.

The equivalence check had failed as well::

   ERROR equiv        5 of 6 items passed, 1457 s
           error registers: 44 of 14879 registers' next states are undecided:
           u_analysis.g_lane[0].u_lane.u_mixer_b.low_i[10], u_analysis.g_lane[0].u_lane.u_mixer_b.low_i[11],
           u_analysis.g_lane[0].u_lane.u_mixer_b.low_i[12], u_analysis.g_lane[0].u_lane.u_mixer_b.low_i[13],
           u_analysis.g_lane[0].u_lane.u_mixer_b.low_i[14] and 39 more

The 44 registers are the products of u_analysis's mode-B mixer (36) and of the capture unit's error product (8). The
layout keeps release 1.0's logic for them, since their function did not change, while the resynthesis restructured
them. The check's prover gave up on every one of them within its time limit, and the same miter with no time limit
had not ended after 13 minutes. The ECO's reference netlist was therefore built by the ECO's own patch on release
1.0's synthesized netlist (`make eco-reference`): the changed cones come from the resynthesis, and everything else
is 1.0's synthesized logic. Against it the check passed in 118 s on the layout of run 10. The chain from the RTL to
the layout is then proved in three steps: the resynthesis against the patched RTL unit by unit (`make eco-equiv`,
17 of 17 jobs), the reference netlist against the resynthesis (`make eco-equiv-reference`, 128 s), and the layout
against the reference netlist (the sign-off's equiv).

3 Figures
=========

The following table gives the main figures of the sign-off report against those of release 1.0 (runs record 14).

==============================  ==================  ==================  ==============
Figure                          Release 1.0         Release 1.1         Limit
==============================  ==================  ==================  ==============
Setup slack, func_a at SS       +36.6 ps            +36.6 ps            0
Setup slack, func_b at SS       +485.0 ps           +485.1 ps           0
Setup slack, shift at SS        +4,815.5 ps         +4,821.3 ps         0
Hold slack, every mode at FF    +8.5 ps             +6.9 ps             0
Hold slack, every mode at SS    +23.2 ps            +21.7 ps            0
Clock latency (mean), skew      302.5, 42.2 ps      302.4, 45.9 ps      sign-off's own
Static IR drop                  1.97%, 13.8 mV      1.97%, 13.8 mV      2.5%
DRC beyond the stock rules      0                   0                   0
Router violations               0                   0                   0
Power, workload                 83.9 mW             87.9 mW
Lines and branches covered      99.4%, 98.9%        99.7%, 99.2%        90%
Mutants caught, control logic   29 of 30, 19 of 20  29 of 30, 19 of 20  26, 14
Gate-level runs                 20 of 20            22 of 22
Placed cells, utilization       86,632, 56.4%       93,737, 59.6%
Cells added, removed, moved     n/a                 9,221, 2,116, 0     12,000, 2,500
Identification pass             3,672 cycles        3,705 cycles        3,705
==============================  ==================  ==================  ==============

The frozen check allowed the 2,116 removed cells for placement and the 1,586 new flops and 37 clock buffers for the
clock tree, as signoff/fordyce_dpd_eco.frozen.toml lists them, and found no other change to the ports, pins, pin
order, outline, placement or clock tree. The rtl check rests 1,551 of its 45,801 compare points, in the actuator's
mixers, on random cycles, as it did at release 1.0. DRC ran on 85 of the die's 425 windows. Power and IR drop count
the macros at the figures of the specification, so both are estimates.

The project's own checks on the ECO database gave the figures of the following table.

==================================  ====================================  ==============
Check                               Result                                Limit
==================================  ====================================  ==============
Insertion delay, derated            322.8 ps (func_a), 323.7 ps (func_b)  350
Skew, flops and macro pins          72.7 ps                               80
Mode match                          0.9 ps                                25
SLVT share                          22.8%                                 25%
Scan chains flushed                 8 of 8 (1,856, 1,855 x 7 flops)       8
Floorplan and scan settings         every item passed                     
Pin table of the integration notes  as printed                            
Port to port, update loop           37, 7 register stages                 40, 8
Latency report with bench figure    37 cycles                             40
Views and their models              passed, -25.6 to +3.7 ps against flat
Four-state reset                    no unknown output
Clock switch                        passed
Testbench, 11 runs, two states      passed
Workload run in four states         passed
==================================  ====================================  ==============

The floorplan check first refused the ECO's chains: its walk back from a scan input followed buffers only, and the
ECO's repair had put an inverter pair into some shift links. It now follows inverters as well and fails an odd count.
The views check first opened release 1.0's database by name; it now reads the routed stage that make names.

4 Testbench and mutants on the patched RTL
==========================================

The patched testbench passes all eleven runs on the patched RTL. Run wide compares a whole identification pass on the
model's wide-carrier case bit for bit: the 512 capture words, the 256 decimated words, the six increments, the gain
estimate and the stored set, and drives the filter to both saturation limits. The workload run takes 3,705 cycles a
pass, which the plan derives (section 10.4), and passes in four states. The mutant draw left mutants 25 and 106, the
survivors of release 1.0, whose answers stand in the design review, section 4. Mutant 16 is caught by the pass of
3,705 cycles.

5 Not run or open
=================

The release bars (`--release`) on this layout had not finished when this record was written. `make signoff` was not
run from a clean clone with both releases and both sign-offs in one run: release 1.0 and the ECO were rebuilt in a
clean clone (section 1), and the sign-off and the project's checks ran on the same files in the working build. The
SPEF and GDS sums of the ECO are those of the working build, whose DEF the clean clone's equals.

The recording run, the release bars and `make signoff` with both releases from a clean clone followed, and are runs
record 20.
