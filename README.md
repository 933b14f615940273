# Fordyce-DPD

Fordyce-DPD is the sub-band digital predistortion engine of one transmit chain of a base-station transmitter. It adds a
band-limited correction for the power amplifier's intermodulation in one subband beside the carrier, passes the main
signal through untouched, and identifies its own coefficients from the feedback receiver's observation stream. It is one
flat ASAP7 block with eight SRAM macros, built to run at 1.125 GHz (SS, 0.63 V, 100 C) from clk_rf in mode A, at
491.52 MHz from clk_bb in mode B, and at 100 MHz from scan_clk in scan shift. The same layout serves the 1.0625 GHz
grade of releases 1.0 to 1.2. The pins, clocks, port budgets,
supply landing, views and placement rules for the SoC's top level are in the integration notes, doc/integration.rst.

![routed layout](doc/layout.png)

Routed layout of release 1.5 (runs record 34). Cells are drawn by threshold, RVT green, LVT blue and SLVT red; the
filler and decap cells between them are LVT or SLVT, so empty rows show blue or red. The eight macros are grey with
their roles. The dashed outlines are the placement regions of the units, named without the `u_` prefix, inside the
three bands of the implementation plan (section 6.2). The orange rings are the 81 spare clusters. The clock pins and
the clock tree root stand at the middle of the north edge. `make picture` drew it from the layout of commit bc0bc83.

## Main branch

The sources on main hold release 1.5, release 1.4's function with the order of a WRITE_SET and a STATE write
mended, laid out anew from synthesis on a base with spare cells (doc/plan.rst, sections 13 and 13.9). The metal-only ECO that first carried release 1.4's field change onto the spare-cell base of release 1.3's RTL
is kept in eco/ and flow/ outside the build and CI, and runs at commit 05e2333 (release 1.4 section). Open items, when
there are any, stand in tb/pending.

## Rebuilding a release

Each release is rebuilt by `make signoff` in a clean clone of its commit, with an empty build folder. The commits are
listed in the following table. Tags are not kept with the repository, so a release is named by its commit alone.

| Release | Commit | `make signoff` builds | Record |
|---|---|---|---|
| 1.0 | 1873c5a | release 1.0's layout and its sign-off | runs records 14 and 19 |
| 1.1 | 5433390 | release 1.0's layout, the ECO on it, and both sign-offs | runs records 19 and 20 |
| 1.2 | b796311 | release 1.2's layout, the project's checks and the sign-off | runs record 26 |
| 1.3 | 59d38f8 | release 1.3's layout, the project's checks, the sign-off and the 1.0625 GHz grade's views | runs record 30 |
| 1.4 | 2cdbae3 | release 1.4's layout with spare cells, the project's checks, the sign-off and the 1.0625 GHz grade's views | runs record 33 |
| 1.5 | bc0bc83 | release 1.5's layout with spare cells, the project's checks, the sign-off and the 1.0625 GHz grade's views | runs record 34 |

The testbench is now locked at release 1.1's, so at both commits the sign-off's lock check fails, because their tb/
is release 1.0's and the ECO's testbench was a patch. Their layouts still rebuild byte for byte. The files of the
rebuild have the following SHA-256 sums, those of runs records 19 and 20.

| File | SHA-256 |
|---|---|
| build/synth/fordyce_dpd.v | f073a7eb1e615b5c407e84fa55687d962264ddb4a8d191e58a928db4b6cafa8d |
| build/flow/10_detail_route.def | c5644e99fb0efeab889087bbedd030335a66c3e9d0cfb48bf7a02f4d480971d9 |
| build/flow/10_detail_route.v | 332d446fd64e6badb63f93af054497fc203fd22d56012570bc249b2ae999555f |
| build/flow/final.spef | 01078d95ff2d6cc9805910b2e89286c25c6c3e10dfe3fea1a7ab0663df693c29 |
| build/flow/final.gds | a155fa3c3250e7455201771dea428803d364088033bef29a2f9b8f735a1f470d |
| build/eco/synth/fordyce_dpd.v | 9cda1626f2dfd40367b8c71d292c755f0ece4f9c95b2bd7a02365191052e143c |
| build/eco/reference/fordyce_dpd.v | 3646da698846b908b3af3e58116b06d0cbcb972a14443770e5a44f2108a6a79d |
| build/eco/flow/12_eco.def | 34a1e792a0cc91ef7fb332f164efc0a85fa1adb8c82029942965704a1b0e2a99 |
| build/eco/flow/12_eco.v | 620e4bd4c0d2b04c43bdaf690663828e54f2436e3e4f7509c1fce078ee089edf |
| build/eco/flow/final.spef | 4cc4d7afea209fb050132f3e262bd3866bf997149f1b618c0b8d6d5a5a755650 |
| build/eco/flow/final.gds | 0c6032f1abf1f594f04edf6f161bc81b7777b079382b78099c409dd8f460e6ed |

The first five are release 1.0's files, which both commits build. The make targets and configurations that the
following sections name for releases 1.0 and 1.1 are those of their commits.

Release 1.2's rebuild in a clean clone gave the following files, the same as those of the working build that runs
records 23 to 25 measured (runs record 26).

| File | SHA-256 |
|---|---|
| build/synth/fordyce_dpd.v | ee7cbb2515e534c1f34a777b3028f64c4b53ced2136d91ffa410d422fe7f686e |
| build/flow/11_vt_recover.def | 544642ca306031d7db9c380ebfc3ea8e4c362513b585c17b6b7e10feb043d20c |
| build/flow/11_vt_recover.v | 275095c733dd8c835be87f704a2aa422cd728d3b9ebefb080c96cde922e99318 |
| build/flow/final.spef | 4d57bbf78e795e3368d5bc39431cec13454ed3153573c64b7ea9a72ed2966807 |
| build/flow/final.gds | 66636c2c3caba2b30b9e89fc4c827745f81be55b97f2a60d0e0b6e63d3dd9b23 |

Release 1.3's rebuild in a clean clone of commit 59d38f8 gave the following files, the same as those of the working
build that runs records 29 and 30 measured.

| File | SHA-256 |
|---|---|
| build/synth/fordyce_dpd.v | 89d486211cfeb3066e7571dbe9d3d89142780222fba1a41d8fa6d873b27d80f6 |
| build/flow/11_vt_recover.def | 98282d0492de888022cb516b9fc368a5547700c2152df17a0edea8c4ae080196 |
| build/flow/11_vt_recover.v | 0111ba0c079424b684fc6cf8e18d8f00204f5a05acffe1dd705382a005be6d4d |
| build/flow/final.spef | f1d4c90c77617b2a60771f592d6a658bf6976db7e1cb6c0c5d16efc245729db9 |
| build/flow/final.gds | ecb19d366960f418b6dc63f03ecab666b0c887db229ba62e5b1c347585ec8de5 |

## Release 1.5

Release 1.5 is release 1.4's function with one mend, laid out anew from synthesis with the same spare clusters. A
WRITE_SET and a STATE write to its state are now served in packet order also when the WRITE_SET's store write waits
behind the LMS engine: a state load never goes ahead of a set write from an earlier packet (interface specification,
section 5). Release 1.4 applied the state's old set for one sample in that case. The testbench run
config,write_sets,state_order sweeps the pair over 35 offsets round a pass's LMS read and store, and fails at two of
them on release 1.4's RTL (runs record 34).

The changes of the release are listed in the following table.

| Change | Reason | Record |
|---|---|---|
| writes_ahead in the packet unit, and the state load held behind it in the store's arbiter | the state load overtook a waiting WRITE_SET | 34 |
| A second round of repair at global route | the first round took the target as out of reach and left -35 ps | 34 |
| The threshold recovery keeps 25 ps of setup at SS, not 15 ps | the sign-off read one recovered path of long wire 16.8 ps slower than the flow | 34 |
| Mutant 25 proved from one pass at a time, with the LMS free to wait | the old proof rested on a state load that follows its STATE write at once | 34 |
| The views check judges the outputs' reset arcs by arrival, apart from their clocked paths | a reset path was judged against a restated budget | 34 |
| The closure report matches path starts by pin | a macro's pins were compared with one path | 34 |
| The lockstep held to release 1.5's RTL, commit f385117 | release 1.4's RTL differs where the mend acts | 34 |

The following table compares the targets with the figures of release 1.5's layout, from the sign-off with `--record`
and the project's checks of `make signoff` in a clean clone of commit 0c9dc05 (runs record 34), beside release 1.4's.

| Target | Limit | Release 1.4 | Release 1.5 | Source | State |
|---|---|---|---|---|---|
| clk_rf period, func_a | 888.89 ps, goal | 888.89 ps | 888.89 ps | sign-off, goal | met |
| Workload power, func_a at TT | 70.5 mW, goal | 58.2 mW | 58.4 mW | sign-off, goal | met |
| Standard cells' part of it | 42.4 mW, goal | 32.63 mW | 32.79 mW | sign-off, goal | met |
| Power, func_b with mode B's run | 35.1 mW, goal | 34.0 mW | 34.1 mW | `make power-mode-b` | met |
| Power and IR drop in shift | 2.5% a rail | 28.0 mW, 1.06% | 28.1 mW, 1.06% (7.4 mV) | `make shift-power` | met |
| Throughput | 1,000 samples a kcycle | 1,000 | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles; 3,705 held by the bench | 3,705 | 3,705 | sign-off bench, goal | met |
| Port-to-port latency | 40 cycles; 37 held by the bench | 37 | 37 | sign-off bench; `make latency-report` | met |
| Setup, func_a, func_b, shift at SS | 0 ps | +16.9, +454.9, +5,302.5 ps | +23.8, +382.2, +4,832.9 ps | sign-off | met |
| Setup, func_a at 941.18 ps | 0 ps | +58.4 ps | +62.4 ps | `make grade-timing` | met |
| Hold at SS and FF, every mode | 0 ps | +20.9 ps at SS, +3.5 ps at FF | +27.9 ps at SS, +8.5 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 334.4, 334.6 ps | 335.2 ps (func_a), 336.1 ps (func_b) | `make clock-report` | met |
| Mode match | 25 ps | 0.2 ps | 0.9 ps | `make clock-report` | met |
| Skew | 80 ps | 51.2 ps | 53.6 ps | `make clock-report` | met |
| Static IR drop, func_a | 2.5% a rail | 1.97% | 1.96% (13.8 mV) | sign-off | met |
| SLVT share | 25% of cells | 9.7% | 10.3% | `make check-cells` | met |
| Spares | plan: 1% to 2% of logic, every type within reach | 1,296, reach met | every planned spare in place, reach met | `make check-spares` | met |
| Outline and pins | die at most 40,950 um2 | 40,942 um2; release 1.0's pins | 40,942 um2; release 1.0's pins | sign-off goal; `make pin-table` | met |
| DRC, LVS, router violations | stock block's, 0 | 0 beyond stock, clean, 0 | 0 beyond stock, clean, 0 | sign-off | met |
| Equivalence | proof | sign-off equiv 6 of 6 and rtl 7 of 7 | sign-off equiv 6 of 6 and rtl 7 of 7 | sign-off | met |
| State-load order | one bench test, failing before the mend | n/a | state_order, 35 offsets, failing at 2 on commit 1e0f4f7 and passing | sign-off bench | met |
| Same function as release 1.5's RTL | every port, every cycle | n/a | 12 of 12 runs against commit f385117 | `make lockstep` | met |
| Scan | 8 chains, full scan | 1,869 to 1,870 flops | 1,869 to 1,870 flops, all flushed | `make scan-flush-route` | met |
| scan_en between shift and capture | timed | +4,976.7 ps setup, +35.2 ps hold | +4,757.2 ps setup, +57.7 ps hold | `make scan-enable-timing` | met |
| Four-state reset and workload | no unknown output | none; passes | none; passes | `make reset-xcheck bench-4state` | met |
| Clock switch | no short pulse, no lost sample | passed | passed | tests/run_clock_switch.sh, sign-off bench | met |
| Coverage | 90% of lines and branches | 98.9%, 98.5% | 98.9%, 98.5% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; survivor 25 proved equivalent, 106 reached outside the bench | sign-off; `make mutant-proofs` | met, misses listed |
| Gate-level simulation | every run, every start | 24 of 24 | 24 of 24 | sign-off | met |
| Whole sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed, in `make signoff` in a clean clone of commit 0c9dc05 | sign-off with `--record` | met |
| CI time | about 20 minutes | 12 minutes (36 passed) | 12 minutes (36 passed) in a clean clone of commit bc0bc83 | `.ci/run` in a clean clone | met |

`make signoff` with `SIGNOFF_ARGS=--record`, in a clean clone of commit 0c9dc05 with an empty build folder and an
empty HOME, passed its 26 steps in 2,885 s and gave `SIGNOFF PASS fordyce_dpd: 28 passed` with every goal met. Its
record is runs/signoff.csv. Release 1.5 is commit bc0bc83, which adds the record to commit 0c9dc05, and is signed off.
`make power-mode-b` (34.1 mW against 35.1 mW) and `make grade-timing` (8 checks passed, setup +62.4 ps and hold
+8.5 ps at 941.18 ps) ran on the same build. `signoff run --release` was not run on release 1.5's layout. CI in a
clean clone of commit bc0bc83 passed 36 steps in 745 s.

The following stays open at release 1.5.

- Hold at FF is +8.5 ps, and the setup reserve at SS is the threshold recovery's.
- A complete WRITE_SET is never dropped in the bench's storms of legal packets, but no proof bounds its wait
  (design review, finding 9.2). Findings 10.2 and 10.3 (a soft reset between a WRITE_SET and its STATE write, a write
  to the current state ahead of a STATE write to another) are answered in the interface specification alone, without
  a bench run, and so are findings 9.3 to 9.6 and 9.10.
- Four checks of the state_order test were not seen to fail on a broken copy (runs record 34).
- The metal-only ECO of runs record 32 stays not signed off at commit 05e2333. Its scripts are kept, outside the
  build and CI, as the method for a later fix on the spare-cell base.
- Mutant 25's proof by `make mutant-proofs` stands outside the sign-off, and survivors are listed in runs record 34.
- The macros have typical timing views only and no layout, so their paths, power and IR drop are estimates, and DRC
  and LVS treat them as black boxes.
- The sign-off's rtl check rests 1,546 of its 45,953 compare points, in the actuator's mixers, on random cycles and
  not on a proof.
- No test patterns exist, so the fault coverage of the scan chains is not known.

## Release 1.4

Release 1.4 is release 1.3's function with one field change and five mends, laid out anew from synthesis on a base
with spare cells. The field change sets STATUS bit 11 (output_clipped) when a sample's final sum is clamped on either
rail and puts metal revision 1 in ID bits 7:4 (0x4450_0111). The mends bring the RTL to the interface specification
where release 1.3's broke it: a clock switch offers no new word once the ports close, back-to-back WRITE_SETs queue
instead of being dropped, a capture arms only after the previous pass's store, GAIN_EST after a soft reset reads GAIN,
and STATUS bit 0 stays set from a request to its store (runs record 33). The 81 clusters of 16 LVT spares on a grid
over the unit regions are placed before the logic, as on the base of runs record 31 (doc/plan.rst, section 13).

The change was first carried onto the spare-cell base of release 1.3's RTL by metal and via layers alone (runs record
32). That ECO held every frozen item but missed setup at its clamp pulse flops, and the mends are too large for the
spares, so release 1.4 is a new layout. The ECO's patches and scripts stay in the tree outside the build and CI:
eco/, flow/eco.py, flow/eco.mk, flow/eco.tcl, flow/12_eco_edit.tcl, flow/12_eco_route.tcl and
signoff/fordyce_dpd_eco.toml run at commit 05e2333, where tb/pending lists what stayed open on the ECO layout.

| Change | Reason | Record |
|---|---|---|
| Spare clusters fixed before placement, spare flops on the ungated core clock and in the chains | a fix after the base masks needs gates and flops within reach | 31 |
| The status FIFO kept as a module in synthesis | a change of a register read mends one net of the register word, not the 15 slots behind it | 31, 32 |
| Hold repaired before setup behind the tree | setup repair was taken back whole at a scan input that still missed hold | 31 |
| STATUS bit 11 and ID bits 7:4 in the RTL | the field change, taken from the ECO's patches | 32, 33 |
| Five mends of the function, each with a bench test that fails before it | the RTL broke five rules of the interface specification | 33 |
| Several tests in one bench run | the sign-off allows twelve runs | 33 |
| The lockstep held to release 1.4's RTL | release 1.1's RTL no longer has the same function | 33 |

The following table compares the targets with the figures of release 1.4's layout, from the sign-off with `--record`
and the project's checks of `make signoff` in a clean clone of commit a3443bb (runs record 33), beside release 1.3's.

| Target | Limit | Release 1.3 | Release 1.4 | Source | State |
|---|---|---|---|---|---|
| clk_rf period, func_a | 888.89 ps, goal | 888.89 ps | 888.89 ps | sign-off, goal | met |
| Workload power, func_a at TT | 70.5 mW, goal | 69.9 mW | 58.2 mW | sign-off, goal | met |
| Standard cells' part of it | 42.4 mW, goal | 41.94 mW | 32.63 mW | sign-off, goal | met |
| Power, func_b with mode B's run | 35.1 mW, goal | 33.8 mW | 34.0 mW | `make power-mode-b` | met |
| Power and IR drop in shift | 2.5% a rail | 27.9 mW, 1.06% | 28.0 mW, 1.06% (7.4 mV) | `make shift-power` | met |
| Throughput | 1,000 samples a kcycle | 1,000 | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles; 3,705 held by the bench | 3,705 | 3,705 | sign-off bench, goal | met |
| Port-to-port latency | 40 cycles; 37 held by the bench | 37 | 37 | sign-off bench; `make latency-report` | met |
| Setup, func_a, func_b, shift at SS | 0 ps | +17.9, +368.4, +4,808.2 ps | +16.9, +454.9, +5,302.5 ps | sign-off | met |
| Setup, func_a at 941.18 ps | 0 ps | +46.6 ps | +58.4 ps | `make grade-timing` | met |
| Hold at SS and FF, every mode | 0 ps | +25.4 ps at SS, +7.9 ps at FF | +20.9 ps at SS, +3.5 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 335.4, 336.3 ps | 334.4 ps (func_a), 334.6 ps (func_b) | `make clock-report` | met |
| Mode match | 25 ps | 0.9 ps | 0.2 ps | `make clock-report` | met |
| Skew | 80 ps | 64.3 ps | 51.2 ps | `make clock-report` | met |
| Static IR drop, func_a | 2.5% a rail | 1.99% | 1.97% (13.8 mV) | sign-off | met |
| SLVT share | 25% of cells | 9.3% | 9.7% | `make check-cells` | met |
| Spares | plan: 1% to 2% of logic, every type within reach | none | 1,296 (1.97% of 65,810 logic cells), reach met | `make check-spares` | met |
| Outline and pins | die at most 40,950 um2 | 40,942 um2; release 1.0's pins | 40,942 um2; release 1.0's pins | sign-off goal; `make pin-table` | met |
| DRC, LVS, router violations | stock block's, 0 | 0 beyond stock, clean, 0 | 0 beyond stock, clean, 0 | sign-off | met |
| Equivalence | proof | 17 of 17 jobs | sign-off equiv 6 of 6 and rtl 7 of 7 | sign-off; `make equiv-flow` | met |
| Function faults of release 1.3's RTL | one bench test each, failing before its mend | n/a | 6 tests in 6 runs, each failing on commit fa80b80 and passing | sign-off bench | met |
| Same function as release 1.4's RTL | every port, every cycle | n/a | 12 of 12 runs against commit 77c0f21 | `make lockstep` | met |
| Scan | 8 chains, full scan | 1,857 to 1,858 flops | 1,869 to 1,870 flops, all flushed | `make scan-flush-route` | met |
| scan_en between shift and capture | timed | +4,887.9 ps setup, +39.2 ps hold | +4,976.7 ps setup, +35.2 ps hold | `make scan-enable-timing` | met |
| Four-state reset and workload | no unknown output | none; passes | none; passes | `make reset-xcheck bench-4state` | met |
| Clock switch | no short pulse, no lost sample | passed | passed | tests/run_clock_switch.sh, sign-off bench | met |
| Coverage | 90% of lines and branches | 99.7%, 99.1% | 98.9%, 98.5% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; survivor 25 proved equivalent, 106 reached outside the bench | sign-off; `make mutant-proofs` | met, misses listed |
| Gate-level simulation | every run, every start | 22 of 22 | 24 of 24 | sign-off | met |
| Whole sign-off | SIGNOFF PASS | PASS | PASS, 28 passed, in `make signoff` in a clean clone of commit a3443bb | sign-off with `--record` | met |
| CI time | about 20 minutes | 10 minutes (36 passed) | 12 minutes (36 passed) in a clean clone of commit 2cdbae3 | `.ci/run` in a clean clone | met |

`make signoff` with `SIGNOFF_ARGS=--record`, in a clean clone of commit a3443bb with an empty build folder and an
empty HOME, rebuilt the layout with the same SHA-256 sums as the working build, passed its 26 steps in 3,498 s and
gave `SIGNOFF PASS fordyce_dpd: 28 passed` with every goal met. Its record is runs/signoff.csv. `make power-mode-b`
(34.0 mW against 35.1 mW) and `make grade-timing` (8 checks passed, setup +58.4 ps and hold +3.5 ps at 941.18 ps) ran
on the same build. Release 1.4 is commit 2cdbae3, which adds the record to commit a3443bb, and is signed off. `signoff run --release`
on that build, with the record committed, passed with nothing open (`SIGNOFF PASS fordyce_dpd: 29 passed`, record 20 of
20).

The following stays open at release 1.4.

- The setup reserve at SS is the threshold recovery's: func_a has +16.9 ps at 888.89 ps. Hold at FF is +3.5 ps.
- A complete WRITE_SET is never dropped in the bench's storms of legal packets, but no proof bounds its wait
  (design review, finding 9.2). A state load could overtake a WRITE_SET that waited behind the LMS engine, which
  release 1.5 mends.
- Findings 9.3 to 9.6 and 9.10 of the design review are answered in the interface specification alone, without a
  bench run.
- The workload draws 58.2 mW against release 1.3's 69.9 mW because a capture no longer runs beside the analysis and
  the LMS of the pass before it (runs record 33). The figure is not a measure of a lower-power design.
- The metal-only ECO of runs record 32 stays not signed off at commit 05e2333: it misses setup at SS at its clamp
  pulse flops. Its scripts are kept, outside the build and CI, as the method for a later fix on this base.
- Mutant 25's proof by `make mutant-proofs` stands outside the sign-off, and survivors are listed in runs record 33.
- The stale-word checker of the circular lines runs in the sign-off as an extra bench, which a release does not count.
- The macros have typical timing views only and no layout, so their paths, power and IR drop are estimates, and DRC
  and LVS treat them as black boxes.
- The sign-off's rtl check rests part of its compare points, in the actuator's mixers, on random cycles and not on a
  proof.
- No test patterns exist, so the fault coverage of the scan chains is not known.

## Release 1.3

Release 1.3 closes release 1.2's function at 1.125 GHz in mode A, clk_rf at 888.89 ps, with the same behavior at every
port in every cycle (doc/plan.rst, section 12). It is a new layout from synthesis through routing on release 1.0's
outline and pins. clk_bb and scan_clk stay as they were, and the same layout is signed off at 941.18 ps for the
1.0625 GHz grade. The closure reading of release 1.2's layouts at the new period (runs record 27) found 555 failing
ends before its threshold recovery and 2,026 after it, all in logic depth and threshold, not in wires. No RTL change
was needed for timing, because synthesis and every repair at the new period closed every group (runs record 28). Five
changes decided the release, the settings among them judged at global route and after routing (runs record 29).

| Change | Reason | Record |
|---|---|---|
| clk_rf's period from RF_PERIOD in every constraint file, set by the flow settings and the sign-off configuration | one layout and one set of constraints for both grades | 28 |
| Synthesis for clk_rf at 845 ps (SYNTH_RF_PERIOD) | +26 ps at global route against synthesis at 888.89 ps | 29 |
| Threshold recovery with 15 ps on the flow's extraction (VT_SETUP_MARGIN) | the sign-off read the first recovered layout 2.6 ps below the recovery's 10 ps | 28 |
| Registers keep their threshold in the recovery (VT_REGISTERS = 0) | register swaps moved the port reference, and the recovery's check stopped | 29 |
| Each circular line's write pointer behind its own clock gate | equivalence of the actuator in 94 to 149 s instead of 740 s, CI in 10 minutes | tools/README.rst |

The following table compares the targets with the figures of release 1.3's layout, from the sign-off and the
project's checks on the layout of commit d4fc317 (runs record 30), beside release 1.2's.

| Target | Limit | Release 1.2 | Release 1.3 | Source | State |
|---|---|---|---|---|---|
| clk_rf period, func_a | 888.89 ps, goal | 941.18 ps | 888.89 ps (1.125 GHz) | sign-off, goal | met |
| Workload power, func_a at TT | 70.5 mW, goal | 65.5 mW | 69.9 mW | sign-off, goal | met |
| Standard cells' part of it | 42.4 mW, goal | 38.15 mW | 41.94 mW | sign-off, goal | met |
| Power, func_b with mode B's run | 35.1 mW, goal | 33.4 mW | 33.8 mW | `make power-mode-b` | met |
| Power and IR drop in shift | 2.5% a rail | 27.5 mW, 1.06% | 27.9 mW, 1.06% (7.4 mV) | `make shift-power` | met |
| Throughput | 1,000 samples a kcycle | 1,000 | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles; 3,705 held by the bench | 3,705 | 3,705 | sign-off bench, goal | met |
| Port-to-port latency | 40 cycles; 37 held by the bench | 37 | 37 (bench), 37 to 38 register stages | sign-off bench; `make latency-report` | met |
| Coefficient update loop | 8 cycles | 7 register stages | 7 register stages | `make latency` | met |
| Setup, func_a, func_b, shift at SS | 0 ps | +11.4, +439.4, +4,803.3 ps | +17.9, +368.4, +4,808.2 ps | sign-off | met |
| Setup, func_a at 941.18 ps | 0 ps | +11.4 ps | +46.6 ps | `make grade-timing` | met |
| Hold at SS and FF, every mode | 0 ps | +24.5 ps at SS, +7.4 ps at FF | +25.4 ps at SS, +7.9 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 335.4, 335.6 ps | 335.4 ps (func_a), 336.3 ps (func_b) | `make clock-report` | met |
| Mode match | 25 ps | 0.3 ps | 0.9 ps | `make clock-report` | met |
| Skew | 80 ps | 68.3 ps | 64.3 ps (sign-off's own figure 58.9 ps) | `make clock-report` | met |
| Static IR drop, func_a | 2.5% a rail | 1.91% | 1.99% (13.9 mV) | sign-off | met |
| SLVT share | 25% of cells | 8.2% | 9.3% | `make check-cells` | met |
| Leakage at SS, 100 C | reported | 1.86 mW | 2.20 mW | `make power-breakdown` | reported |
| Outline and pins | die at most 40,950 um2 | 40,942 um2 | 40,942 um2; release 1.0's pins | sign-off goal; `make pin-table` | met |
| DRC, LVS, router violations | stock block's, 0 | 0 beyond stock, clean, 0 | 0 beyond stock, clean, 0 | sign-off | met |
| Equivalence | proof | 17 of 17 jobs on the placed netlist | 17 of 17 jobs, the actuator in 94 to 149 s | sign-off; `make equiv-flow` | met |
| Same function as release 1.1 | every port, every cycle | 11 of 11 runs; 4 of 4 line proofs | 11 of 11 runs; 4 of 4 line proofs | `make lockstep`, `make line-proofs` | met |
| Stale words after a core reset | none taken | not checked | none taken in 11 runs; 3 of 3 masks removed caught | `make bench-runs`, `make line-stale-fails` | met |
| Scan | 8 chains, full scan | 1,857 to 1,858 flops | 1,857 to 1,858 flops, all flushed | `make scan-flush-route` | met |
| scan_en between shift and capture | timed | +4,879.0, +34.4 ps | +4,887.9 ps setup, +39.2 ps hold | `make scan-enable-timing` | met |
| Four-state reset and workload | no unknown output | none; passes | none; passes | `make reset-xcheck bench-4state` | met |
| Clock switch | no short pulse, no lost sample | passed | passed | tests/run_clock_switch.sh | met |
| Coverage | 90% of lines and branches | 99.7%, 99.2% | 99.7%, 99.1% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; survivor 25 proved equivalent, 106 reached outside the bench | sign-off; `make mutant-proofs` | met, misses listed |
| Gate-level simulation | every run, every start | 22 of 22 | 22 of 22 | sign-off | met |
| CI time | about 20 minutes | about 28 minutes | 10 minutes alone, 17 beside layout runs (36 passed) | `.ci/run` in a clean clone | met |

Release 1.3 is commit 59d38f8, and is signed off. The whole sign-off with `--record` on the working build of commit
d4fc317 gave `SIGNOFF PASS fordyce_dpd: 28 passed` with every goal met, and the record was committed (runs record 30).
`make signoff` with no arguments, in a clean clone of commit 59d38f8 with an empty build folder, then rebuilt the
layout byte for byte, passed every project check, compared the figures with the record and gave `SIGNOFF PASS
fordyce_dpd: 29 passed`, record 20 of 20. `signoff run --release` on that build, with the record committed, passed with nothing open (`SIGNOFF PASS fordyce_dpd: 29 passed`, record 20 of 20). The order is: the recording run and its commit, then
`make signoff` in a clean clone of that commit, then `signoff run --release` on its build. `make power-mode-b`,
`make grade-timing` and `make grade-power` run beside them on the same layout, each a sign-off run of its own.

The following stays open at release 1.3.

- The setup reserve at SS is the recovery's: func_a has +17.9 ps at 888.89 ps, and at a period 5% shorter 1,593
  ends fail on the flow's extraction (`make closure-report`). Hold at FF is +7.9 ps.
- The mode A workload draws 69.9 mW against its 70.5 mW goal and the standard cells 41.9 mW against 42.4 mW, so
  0.5 mW of each goal is left. Release 1.2's energy per sample scaled to 1.125 GHz would give 69.4 and 40.4 mW.
- The threshold recovery keeps every register at its routed threshold, because register swaps moved the port
  reference. That keeps about 11,000 registers LVT, and the leakage at SS rose from 1.86 to 2.20 mW.
- The design's clk_rf target in design.json stays the specification's 941.18 ps, so that the 1.0625 GHz grade's
  timing run meets the sign-off's period check. The goal on period_clk_rf_ns holds this grade's 888.89 ps.
- Mode B's power and the 1.0625 GHz grade's runs are sign-off runs of their own beside `make signoff`, not steps of
  it, because the grade's timing audits alone take about 50 minutes.
- Mutant 25 is proved equivalent by `make mutant-proofs`, outside the sign-off, whose draw still counts it as a
  survivor. The step from the proved property to equal outputs is a written argument with a check of the field's
  readers, not a comparison of the two designs. Survivor 106 (107 at release 1.2), bit 14 of the applied-pass
  counter, is reached by tests/run_passes_wrap.sh.
- The stale-word checker of the circular lines runs in the project's bench runs and the lockstep, not in the
  sign-off's bench, and at SUBBANDS = 2 it is only elaborated. The main line's priming has no spare advance.
- The macros have typical timing views only and no layout, so their paths, power and IR drop are estimates, and DRC
  and LVS treat them as black boxes.
- The sign-off's rtl check rests part of its compare points, in the actuator's mixers, on random cycles and not on a
  proof, as at release 1.2.
- No test patterns exist, so the fault coverage of the scan chains is not known.

## Release 1.2

Release 1.2 lowers the block's power on release 1.1's function, with the same behavior at every port in every cycle
(doc/plan.rst, section 11). It is a new layout from synthesis through routing on release 1.0's outline and pins. Four
measures came out of the power breakdown of release 1.1 (runs record 21), and each was judged on a routed layout with
the workload's activity before the next was added.

| Measure | Change | Standard cells, mW | Total, mW | Record |
|---|---|---|---|---|
| Release 1.1 | ECO layout of runs record 19 | 45.022 | 87.933 | 21 |
| P1 | a clock gate for each single-port macro, enabled by its ce_in | 43.147 | 70.524 | 23 |
| P4 | scan chains ordered by clock leaf after the tree: 1,707 hold buffers instead of 4,569 | 42.514 | 69.889 | 22, 23 |
| P3 | threshold recovery after routing: 63,747 cells to a slower threshold | 40.467 | 67.842 | 24 |
| P2 | delay lines of seven or more stages written in turn | 38.333 | 65.708 | 25 |
| Release 1.2 | release 1.0's pins kept; the layout of `make signoff` | 38.153 | 65.527 | 26 |

P1's 15.5 mW in the macros is clock energy that the kit's SRAM views charge on every edge whatever ce_in does, which a
real SRAM saves in part itself. Without that energy release 1.1 would draw 72.4 mW, and release 1.2 is 6.9 mW (9.5%) below it.
The standard cells' saving of 6.9 mW (15.3%) does not rest on the SRAM views. P5, narrower pipeline enables, was not tried,
because the other four met the targets.

The following table compares the targets with the figures of the layout that `make signoff` rebuilt in a clean clone
of commit 90c6aec (runs record 26), beside release 1.1's.

| Target | Limit | Release 1.1 | Release 1.2 | Source | State |
|---|---|---|---|---|---|
| Workload power, func_a at TT | 79.1 mW, goal | 87.9 mW | 65.5 mW | sign-off, goal | met |
| Standard cells' part of it | 40.52 mW, goal | 45.02 mW | 38.15 mW | sign-off, goal; `make power-breakdown` | met |
| Power, func_b with mode B's run | 44.2 mW, release 1.1's | 44.2 mW | 33.4 mW | power check, `-D power_mode=func_b` | met |
| Power and IR drop in shift | 2.5% a rail | 28.6 mW, 1.06% | 27.5 mW, 1.06% (7.4 mV) | `make shift-power` | met |
| Throughput | 1,000 samples a kcycle | 1,000 | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles; 3,705 held by the bench | 3,705 | 3,705 | sign-off bench, goal | met |
| Port-to-port latency | 40 cycles | 37 | 37 (bench), 37 to 38 register stages | sign-off bench; `make latency-report` | met |
| Coefficient update loop | 8 cycles | 7 register stages | 7 register stages | `make latency` | met |
| Setup, func_a, func_b, shift at SS | 0 ps | +36.6, +485.1, +4,821.3 ps | +11.4, +439.4, +4,803.3 ps | sign-off | met |
| Hold at SS and FF, every mode | 0 ps | +21.7 ps at SS, +6.9 ps at FF | +24.5 ps at SS, +7.4 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 322.8, 323.7 ps | 335.4 ps (func_a), 335.6 ps (func_b) | `make clock-report` | met |
| Mode match | 25 ps | 0.9 ps | 0.3 ps | `make clock-report` | met |
| Skew | 80 ps | 72.7 ps | 68.3 ps (sign-off's own figure 59.7 ps) | `make clock-report` | met |
| Static IR drop, func_a | 2.5% a rail | 1.97% | 1.91% (13.4 mV) | sign-off | met |
| SLVT share | 25% of cells | 22.8% | 8.2% | `make check-cells` | met |
| Outline and pins | die at most 40,950 um2 | 40,942 um2 | 40,942 um2; release 1.0's pins, the same PINS section | sign-off goal; `make pin-table` | met |
| DRC, LVS, router violations | stock block's, 0 | 0 beyond stock, clean, 0 | 0 beyond stock, clean, 0 | sign-off | met |
| Equivalence | proof | against a reference netlist | the plain synthesized netlist; 17 of 17 jobs on the placed netlist | sign-off; `make equiv-flow` | met |
| Same function as release 1.1 | every port, every cycle | n/a | 11 of 11 runs, every output at every edge; 4 of 4 line proofs | `make lockstep`, `make line-proofs` | met |
| Scan | 8 chains, full scan | 1,855 to 1,856 flops | 1,857 to 1,858 flops, all flushed | `make scan-flush-route` | met |
| scan_en between shift and capture | timed | not timed | +4,879.0 ps setup, +34.4 ps hold | `make scan-enable-timing` | met |
| Four-state reset and workload | no unknown output | none; passes | none; passes | `make reset-xcheck bench-4state` | met |
| Clock switch | no short pulse, no lost sample | passed | passed | tests/run_clock_switch.sh | met |
| Coverage | 90% of lines and branches | 99.7%, 99.2% | 99.7%, 99.2% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; survivors 25 and 107 | sign-off | met, misses listed |
| Gate-level simulation | every run, every start | 22 of 22 | 22 of 22 | sign-off | met |

Release 1.2 is commit b796311, and is signed off. `make signoff` in a clean clone of commit 90c6aec, with an
empty build folder, rebuilt the layout and passed every project check: views and their check, timing, clock report,
closure report, pin table, SLVT share, scan flush through every chain, scan_en timing, shift power and IR drop,
latency, four-state reset and workload, lockstep against release 1.1, clock switch and the applied-pass counter. Its
sign-off step refused `--release` together with `--record`, so the whole sign-off ran with `--record` on the rebuilt
layout and gave `SIGNOFF PASS` with every goal met (runs record 26). `signoff run --release` on the same layout, with the record committed, then passed with nothing open and the record check 20 of 20 (`SIGNOFF PASS fordyce_dpd: 29 passed`). Commit b796311 differs
from 90c6aec only in the line proofs, the equivalence checker's time limit, runs/signoff.csv and the documents.

The following stays open at release 1.2.

- The threshold recovery spends the setup slack above the flow's margin: func_a has +11.4 ps at SS, and with a
  period 5% shorter 1,837 ends fail against 178 before the stage (runs record 24). Hold at FF is +7.4 ps.
- 15.5 mW of the saving rests on the kit's SRAM views, which charge each macro's clock pin on every edge. A real
  SRAM saves part of that itself, so with such macros the saving against release 1.1 would lie between 6.9 and
  22.4 mW.
- The write pointer of each circular line runs on the free clock with an enable, and synthesis gates it. The
  equivalence checker then needs 740 s for the actuator on the placed netlist, so its time limit was raised from
  240 to 900 s, and CI takes about 30 minutes instead of 20. A pointer behind a gate of its own, proved in 75 s, was
  written after the layout was built and is not in release 1.2.
- Stale words in a line after a core reset in mid-traffic reach no port in any testbench run, which the lockstep
  checks at every edge, but no proof covers it. The line proofs hold scan_en at 0 and cover SUBBANDS = 1 only.
- Measure P5, narrower pipeline enables, was not tried, because P1 to P4 met the targets.
- The macros have typical timing views only and no layout, so their paths, power and IR drop are estimates, and DRC
  and LVS treat them as black boxes.
- The sign-off's rtl check rests 1,548 of its 45,871 compare points, in the actuator's mixers, on 20,000 random
  cycles and not on a proof.
- Two mutants survive the bench, as at release 1.1: 25, a state bit of the analysis unit, and 107, bit 14 of the
  applied-pass counter, which tests/run_passes_wrap.sh reaches (design review, section 4). Mutant 25 is proved
  equivalent by `make mutant-proofs`, but the sign-off's own attempt runs out of time, so its draw still counts it.
- No test patterns exist, so the fault coverage of the scan chains is not known.
- `make signoff` with no arguments, which compares the figures with the committed record, has not run in a clean
  clone of commit b796311.

## Release 1.1

Release 1.1 replaces the analysis filter bank's 23-tap low-pass by the same filter applied twice, 43 taps after
rounding (doc/plan.rst, section 10). On the wide carrier of mode A the model's coefficient set now holds at -81.2 dBc
without drift, where release 1.0 settled near -79 dBc and drifted by 1.6 dB, and the other cases are no worse (runs
record 17). The change is a functional ECO on release 1.0's routed layout: the RTL and testbench changes are patches
in eco/, which make applies to copies under build/eco, and `make eco-route` patches the routed database with every
release cell locked (runs record 18). At that commit rtl/ and release 1.0's flow were unchanged, and release 1.0
still rebuilt byte for byte (runs record 19, section 1). The ECO's own configuration, signoff/fordyce_dpd_eco.toml,
includes the locked limits and freezes the ports, pins, outline, placement and clock tree of release 1.0 except for the cells of the
change.

The following table compares the targets with the figures of the ECO's layout, from the sign-off and the project's
checks on the layout that `make eco-route` rebuilds from commit 5433390 (runs record 19). The clean rebuild of
runs record 20 gave the same layout and the same figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,000 samples a kcycle | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles; the ECO's 3,705 | 3,705 | sign-off bench, goal | met |
| Port-to-port latency | 40 cycles | 37 | sign-off bench; `make eco-check-latency-report` | met |
| Coefficient update loop | 8 cycles | 7 register stages | `make eco-check-latency` | met |
| Setup, func_a, func_b, shift at SS | 0 ps | +36.6, +485.1, +4,821.3 ps | sign-off | met |
| Hold at SS and FF, every mode | 0 ps | +21.7 ps at SS, +6.9 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 322.8 ps (func_a), 323.7 ps (func_b) | `make eco-check-clock-report` | met |
| Mode match | 25 ps | 0.9 ps | `make eco-check-clock-report` | met |
| Skew | 80 ps | 72.7 ps (sign-off's own figure 45.9 ps) | `make eco-check-clock-report` | met |
| Static IR drop | 2.5% a rail | 1.97% (13.8 mV) | sign-off | met |
| SLVT share | 25% of cells | 22.8% | `make eco-check-check-cells` | met |
| Outline, pins, placement, clock tree | release 1.0's, frozen | unchanged but the 9,221 cells added and 2,116 removed | sign-off frozen | met |
| Cells added, removed | 12,000, 2,500 | 9,221, 2,116 | sign-off goals | met |
| DRC, LVS, router violations | stock block's, 0 | 0 beyond stock, clean, 0 | sign-off | met |
| Equivalence | proof | layout against the reference netlist; resynthesis and reference proved by the equivalence checker | sign-off; `make eco-equiv eco-equiv-reference` | met |
| Scan | 8 chains, full scan | 8 chains of 1,855 to 1,856 flops, all flushed | `make eco-check-scan-flush-route` | met |
| Four-state reset, workload in four states | no unknown output | none; the workload run passes | `make eco-reset-xcheck eco-bench-4state` | met |
| Wide-carrier pass, bit for bit | model's words | equal | testbench run wide | met |
| Coverage | 90% of lines and branches | 99.7%, 99.2% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 25 and 106 as at 1.0 | sign-off | met, misses listed |
| Gate-level simulation | every run, every start | 22 of 22 | sign-off | met |

Release 1.1 is commit 5433390, and is signed off. `make signoff` in a clean clone of that commit, with
an empty build folder, rebuilt release 1.0 and the ECO byte for byte, gave `SIGNOFF PASS` for both configurations, and
every check of the project's own passed on both databases. `signoff run --release` on the ECO's layout passed with
nothing open. Both runs are runs record 20. Nothing stood in signoff/pending, then the project's list of open items.

The following stays open at release 1.1, besides what release 1.0 leaves open below, of which the wide-carrier
shortfall and the four-state workload failure are closed.

- The analysis unit's region is filled to 79.7% against the floorplan's 80%, so a further change in that unit needs
  its placement replaced.
- The sign-off's synthesized netlist is the ECO's reference netlist, not the whole resynthesis of the patched RTL,
  because against the resynthesis the sign-off's equivalence check left 44 multiplier registers undecided. The
  equivalence checker proves the resynthesis and the reference netlist instead.
- 17 end points outside the analysis unit compute nearly constant functions, which the ECO's random comparison cannot
  judge; only the equivalence runs cover them.

## Release 1.0

Release 1.0 of Fordyce-DPD is commit 1873c5a. `make signoff` in a clean clone of that commit, with an empty build
folder, rebuilt the layout and gave `SIGNOFF PASS` under the locked limits, the die area goal included, and every
check of the project's own passed (runs record 14). `signoff run --release` on the same layout passed with nothing
open (runs record 16). Nothing stood in signoff/pending. Release 1.1's commit left its RTL and flow stages as they
were, and release 1.0 rebuilt from it byte for byte (runs record 19). The following table
compares the specification's targets with the figures of that rebuild (commit 1873c5a, runs record 14) and names
the check behind each.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1,000 samples a kcycle | 1,000 | sign-off bench | met |
| Identification pass | 6,000 cycles | 3,672 | sign-off bench | met |
| Port-to-port latency | 40 cycles | 37 (bench), 37 to 38 register stages | sign-off bench; `make latency-report` | met |
| Coefficient update loop | 8 cycles | 7 register stages | `make latency-report` | met |
| Setup, func_a at SS | 0 ps | +36.6 ps | sign-off | met |
| Setup, func_b and shift at SS | 0 ps | +485.0 and +4,815.5 ps | sign-off | met |
| Hold at SS and FF, every mode | 0 ps | +23.2 ps at SS, +8.5 ps at FF | sign-off | met |
| Insertion delay, derated | 350 ps | 322.9 ps (func_a), 311.6 ps (func_b) | `make clock-report` | met |
| Mode match | 25 ps | 11.3 ps | `make clock-report` | met |
| Skew | 80 ps | 63.0 ps (sign-off's own figure 42.2 ps) | `make clock-report` | met |
| Static IR drop | 2.5% a rail | 1.97% (13.8 mV), fed at the chip grid's landing points | sign-off | met |
| SLVT share | 25% of cells | 22.1% | `make check-cells` | met |
| Outline | 1.5:1, 54% starting utilization, die at most 40,950 um2 | 1.498, 54.0%; 56.4% routed; die 246.56 x 166.05 um (40,942 um2) | flow floorplan, sign-off | met |
| DRC, LVS, antennas | kit's stock block | DRC 0 beyond stock, LVS clean, no antenna rules in the kit | sign-off | met |
| Router violations | 0 | 0 | sign-off | met |
| Equivalence | proof | passed at sign-off, 1,532 of 41,061 compare points on random cycles; 17 of 17 unit jobs on the placed netlist | sign-off; `make equiv-flow` in CI | met |
| Scan | 8 chains, full scan | 8 chains of 1,656 to 1,657 flops, all flushed | `make scan-flush-route` | met |
| Four-state reset | no unknown control output | none | `make reset-xcheck` | met |
| Clock switch | no short pulse, no lost sample | passed | tests/run_clock_switch.sh | met |
| Coverage | 90% of lines and branches | 99.4%, 98.9% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; 2 survivors, answered in the design review, section 4 | sign-off, release bars | met, misses listed |
| Gate-level simulation | every run, every start | 20 of 20 | sign-off | met |
| Placed cells | about 52,000 | 86,632 at SUBBANDS = 1 | sign-off | planned size corrected |

The sign-off's figures lie within the record check's 2% of runs/signoff.csv, which runs record 13 wrote and the
rebuild left as it was, because its layout came out byte for byte the same. The RTL is frozen at commit da87ae8
(doc/plan.rst, section 9). The hand-off views are built by `make views` and checked by `make views-check`, and the
integration notes describe them. No ECO round was run, because no miss called for one.

The following stays open at the release.

- The analysis filter leaves a wide-carrier case about 10 dB short of the amplifier's inverse (doc/design_review.rst,
  S.3). The fix found in the model is not in the RTL.
- Two mutants survive the bench. A state bit latched when the second decimated bank finishes changes no output, by
  an argument that no proof backs. Bit 14 of the applied-pass counter needs 16,384 passes, which
  tests/run_passes_wrap.sh runs outside the bench in about two minutes (design review, section 4). The workload run
  catches a third by the pass length of 3,672 cycles, a figure measured on the RTL and not given by the interface
  specification.
- The macros have typical timing views only and no layout, so their paths, power and IR drop are estimates, and DRC
  and LVS treat them as black boxes. DRC ran on 85 of the die's 425 windows at every run, the release's included.
- The sign-off's equivalence check rests 1,532 of its 41,061 compare points, in the actuator's mixers, on 20,000
  random cycles and not on a proof.
- The testbench's workload run fails when simulated in four states, because the analysis oscillator's table register
  is unknown until its first step and is multiplied by known zeros. Every two-state start, zeros, ones and random,
  passes, and seeding that one register makes the four-state run pass.
- Shift power is not measured, the change of scan_en between shift and capture is not timed in any mode, and no test
  patterns exist, so the fault coverage of the chains is not known.
- The pin-to-root part of the insertion delay is about 90 ps against the 75 ps budgeted, within the total.
- The power recovery at the end of global routing changed no cell in this layout (runs record 15).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the top is `fordyce_dpd` with parameter `SUBBANDS` |
| tb/ | self-checking top-level testbench; simulation models of the four macro types and of kit cells, locked; the list of open items, tb/pending |
| model/ | bit-accurate Python reference model, model amplifier, convergence and cycle budget |
| tests/ | model tests, the clock switch, reset state, scan shift, applied-pass counter and lockstep benches, unit proofs of the circular delay lines, check cases |
| constraints/ | SDC by mode (func_a, func_b, shift) and the merged flow SDC |
| flow/ | layout stages and their settings, floorplan and scan scripts, clock and timing reports |
| eco/ | the metal-only ECO of runs record 32: release 1.4's field change as patches and the script that applies them to a copy, run at commit 05e2333 |
| tools/ | everything that names the team's tools: make include, synthesis script, equivalence run |
| scripts/ | the project's own checks, CI steps |
| signoff/ | sign-off configuration, the locked limits and the supply feed points |
| doc/ | implementation plan, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The tools named in tools/README.rst must be on PATH, with the ASAP7 platform under `$FLOW_HOME`. `build/` holds every
result and may be a link to a cache folder. A stage reruns when the content of its inputs changes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/synth/fordyce_dpd.v |
| `make place` | floorplan, power grid, scan, placement; build/flow/6_detail_place.def |
| `make cts` | clock tree with the insertion delay per mode, and the scan chains ordered by clock leaf (`SCAN_ORDER=location` keeps the placed order) |
| `make route` | repair behind the tree, global and detailed routing, and the threshold recovery; build/flow/11_vt_recover.def (`VT_RECOVER=0` stops at build/flow/10_detail_route.def) |
| `make gds`, `make views` | merged GDS; hand-off views in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, clock and latency reports) |
| `make views-check` | the views held to the routed layout, and their models' port slacks to flat timing (integration notes, section 12) |
| `make latency-report` | build/flow/latency.rpt: register stages, cycles and the bench figure of each port-to-port path and of the update loop |
| `make pin-table`, `make picture` | the pin table of the integration notes held to the routed DEF; the layout picture |
| `make timing-route`, `make clock-report` | slack per mode and corner, insertion delay, skew and mode match, on extracted parasitics |
| `make closure-report`, `make closure-record` | worst paths by unit and structure, a 5% shorter period, the cells of every repair step by class and unit; build/flow/closure.rpt and the tables of runs record 15 |
| `make bench-runs`, `make bench-4state` | every testbench run of design.json two-state, and the workload in four states |
| `make lockstep`, `make lockstep-fails` | every testbench run with release 1.5's RTL (commit f385117) beside the current RTL, every output compared at every clock edge; the same with one data bit of the current copy broken |
| `make check-spares`, `make check-spares-fails` | the routed layout's spares against their plan (count by type, share, reach by region); the same with cluster spare_040 removed, which must fail |
| `make line-proofs`, `make line-proofs-fails` | each circular delay line proved equal to its shift form, by induction on every bit; the same on broken copies of the line, which must fail |
| `make mutant-proofs`, `make mutant-proofs-fails` | the sign-off's mutant 25 proved to change no output, by a serial rule on the capture unit, a run lemma on the analysis schedule and an induction on the identification control; the same on a copy with a two-cycle analysis run and on a capture that arms during a pass, which must fail |
| `make equiv-route` | the routed netlist against the synthesized netlist |
| `make scan-flush`, `make scan-flush-stage` | the placed netlist, or the netlist of the stage `FLUSH_STAGE` (the routed one by default), shifted through every chain of its chain record |
| `make check-floorplan` | the floorplan and scan checks on the placed DEF, or on the DEF of the stage `CHECK_STAGE` with its chain record |
| `make shift-power` | build/flow/shift_power.rpt: power and static IR drop in scan shift at TT, from a random pattern shifted through the routed netlist's chains |
| `make power-breakdown` | build/flow/power/breakdown.rpt: the sign-off's workload power split by unit and class, with gate and macro duty and leakage at SS |
| `make power-estimate STAGE=...` | the same split for a placed or globally routed stage, from a workload simulation of its netlist |
| `make scan-enable-timing` | scan_en's change between shift and capture timed at SS and FF on the routed layout |
| `make line-stale-fails` | the stale-word checker of the circular lines, compiled into `make bench-runs` and `make lockstep`, on copies of the RTL with each mask removed, which must fail |
| `make signoff` | the routed layout from a clean checkout, the project's checks on it, its sign-off and the 1.0625 GHz grade's views |
| `make power-mode-b` | the mode B workload's power held to its goal, a sign-off run of its own |
| `make grade-timing`, `make grade-power`, `make grade-views` | the sign-off's timing checks, the workload power and the constraints and timing models with clk_rf at 941.18 ps (`GRADE_PERIOD`) on the same layout |
| `make ci` | the test command: the CI steps below, with a closing count |
| `python3 model/converge.py` | identification passes through the model |

`make ci` runs `signoff run signoff/fordyce_dpd.toml --only lock,design,bench,coverage,mutants` and the
applied-pass counter test beside synthesis, the flow through placement, equivalence of the placed netlist against the
RTL and its failing case, early sign-off of the placed design, the floorplan and scan check, the scan shift
simulation, the latency check and report, the failing cases of the clock tree, SLVT, pin table, scan order, views,
closure report, power breakdown and estimate and threshold recovery checks, the clock switch and four-state reset
tests, the lockstep against release 1.5's RTL and its failing case, every testbench run with the stale-word checker and its
failing cases, the unit proofs of the circular delay lines and of mutant 25 and their failing cases, and the model
tests. The early sign-off runs beside the later steps once the flow has passed. It took 589 s in a clean clone of
commit 0dcd90b with the machine otherwise idle, and 1,041 s for commit e366da4 beside two layout runs, with 36 steps
passed each time. The required sign-off tool is
`signoff` (see `signoff help`); the project's own checks cover only what it does not measure.
