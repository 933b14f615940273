# Fordyce-DPD

Fordyce-DPD is the sub-band digital predistortion engine of one transmit chain of a base-station transmitter. It adds a
band-limited correction for the power amplifier's intermodulation in one subband beside the carrier, passes the main
signal through untouched, and identifies its own coefficients from the feedback receiver's observation stream. It is one
flat ASAP7 block with eight SRAM macros, built to run at 1.0625 GHz (SS, 0.63 V, 100 C) from clk_rf in mode A, at
491.52 MHz from clk_bb in mode B, and at 100 MHz from scan_clk in scan shift. The pins, clocks, port budgets,
supply landing, views and placement rules for the SoC's top level are in the integration notes, doc/integration.rst.

![routed layout](doc/layout_eco.png)

Routed layout of release 1.1 (runs record 19), the ECO of release 1.0's layout, with the cells that the ECO added
marked green. Cells are drawn by threshold, LVT blue and SLVT red, and the eight macros grey with their roles. The
dashed outlines are the placement regions of the units, named without the `u_` prefix, inside the three bands of the
implementation plan (section 6.2). The clock pins and the clock tree root stand at the middle of the north edge.
`make eco-picture` draws it, and `make picture` draws release 1.0's layout (doc/layout.png).

## Release 1.1

Release 1.1 replaces the analysis filter bank's 23-tap low-pass by the same filter applied twice, 43 taps after
rounding (doc/plan.rst, section 10). On the wide carrier of mode A the model's coefficient set now holds at -81.2 dBc
without drift, where release 1.0 settled near -79 dBc and drifted by 1.6 dB, and the other cases are no worse (runs
record 17). The change is a functional ECO on release 1.0's routed layout: the RTL and testbench changes are patches
in eco/, which make applies to copies under build/eco, and `make eco-route` patches the routed database with every
release cell locked (runs record 18). rtl/ and release 1.0's flow are unchanged, and release 1.0 still rebuilds byte
for byte (runs record 19, section 1). The ECO's own configuration, signoff/fordyce_dpd_eco.toml, includes the locked
limits and freezes the ports, pins, outline, placement and clock tree of release 1.0 except for the cells of the
change.

The following table compares the targets with the figures of the ECO's layout, from the sign-off and the project's
checks on the layout that `make eco-route` rebuilds from the commit tagged v1.1 (runs record 19). The clean rebuild of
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

Release 1.1 is commit 5433390, tagged v1.1, and is signed off. `make signoff` in a clean clone of that commit, with
an empty build folder, rebuilt release 1.0 and the ECO byte for byte, gave `SIGNOFF PASS` for both configurations, and
every check of the project's own passed on both databases. `signoff run --release` on the ECO's layout passed with
nothing open. Both runs are runs record 20, and later commits change only documents. Nothing stands in signoff/pending.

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
open (runs record 16). Nothing stands in signoff/pending. Later commits leave its RTL and flow stages as they are
and add release 1.1, and release 1.0 still rebuilds from them byte for byte (runs record 19). The following table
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
| tb/ | self-checking top-level testbench; simulation models of the four macro types and of kit cells |
| model/ | bit-accurate Python reference model, model amplifier, convergence and cycle budget |
| tests/ | model tests, the clock switch, reset state, scan shift and applied-pass counter benches, check cases |
| constraints/ | SDC by mode (func_a, func_b, shift) and the merged flow SDC |
| flow/ | layout stages and their settings, floorplan and scan scripts, clock and timing reports |
| tools/ | everything that names the team's tools: make include, synthesis script, equivalence run |
| scripts/ | the project's own checks, CI steps |
| signoff/ | sign-off configuration, the locked limits, the supply feed points and the pending list |
| doc/ | implementation plan, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The tools named in tools/README.rst must be on PATH, with the ASAP7 platform under `$FLOW_HOME`. `build/` holds every
result and may be a link to a cache folder. A stage reruns when the content of its inputs changes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/synth/fordyce_dpd.v |
| `make place` | floorplan, power grid, scan, placement; build/flow/6_detail_place.def |
| `make cts` | clock tree with the insertion delay per mode |
| `make route` | repair behind the tree, global and detailed routing; build/flow/10_detail_route.def |
| `make gds`, `make views` | merged GDS; hand-off views in build/views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, clock and latency reports) |
| `make views-check` | the views held to the routed layout, and their models' port slacks to flat timing (integration notes, section 12) |
| `make latency-report` | build/flow/latency.rpt: register stages, cycles and the bench figure of each port-to-port path and of the update loop |
| `make pin-table`, `make picture` | the pin table of the integration notes held to the routed DEF; the layout picture |
| `make timing-route`, `make clock-report` | slack per mode and corner, insertion delay, skew and mode match, on extracted parasitics |
| `make closure-report`, `make closure-record` | worst paths by unit and structure, a 5% shorter period, the cells of every repair step by class and unit; build/flow/closure.rpt and the tables of runs record 15 |
| `make eco-rtl`, `make eco-synth` | release 1.1's patched RTL and testbench under build/eco, and their synthesis |
| `make eco-route` | the ECO on release 1.0's routed database; build/eco/flow/12_eco.def and its change list |
| `make eco-reference`, `make eco-frozen` | the ECO sign-off's reference netlist; its frozen table from the change list |
| `make eco-check-TARGET` | a release 1.0 target above on the ECO's database, such as eco-check-clock-report or eco-check-views |
| `make eco-bench`, `make eco-bench-4state` | release 1.1's testbench, every run two-state, and the workload in four states |
| `make signoff` | the routed layouts of release 1.0 and of the ECO from a clean checkout, the project's checks and both sign-offs; 2 h 17 min (runs record 20) |
| `make ci` | the test command: the CI steps below, with a closing count |
| `python3 model/converge.py` | identification passes through the model |

`make ci` runs `signoff run signoff/fordyce_dpd.toml --only lock,design,bench,coverage,mutants` and the
applied-pass counter test beside synthesis, the flow through placement, equivalence of the placed netlist against the
RTL and its failing case, early sign-off of the placed design, the floorplan and scan check, the scan shift
simulation, the latency check and report, the failing cases of the clock tree, SLVT, pin table, views and closure
report checks, the clock switch and four-state reset tests, and the model tests. For release 1.1 it adds the patched
copy's synthesis, its equivalence with the patched RTL, the reference netlist and its equivalence with the
resynthesis, the patched testbench and the failing cases of the frozen table's check. It took 814 s in a clean clone
for release 1.0 (runs record 14), and 1,319 s with release 1.1's steps in CI on commit d4e6cd4. The required sign-off tool is `signoff` (see `signoff help`); the project's own checks cover only
what it does not measure.
