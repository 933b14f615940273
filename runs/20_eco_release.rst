.. ------------------------------------------------------------------
.. 20_eco_release.rst  Release 1.1 sign-off, release bars and rebuild
.. ------------------------------------------------------------------

=================================================
Release 1.1 sign-off, release bars and rebuild
=================================================

Stage reached: `make signoff` in a clean clone of commit 5433390 with an empty build folder, which rebuilt release
1.0 and the ECO and gave `SIGNOFF PASS` for both, and `signoff run --release` on the ECO's layout, which passed with
nothing open. Runs record 19 had left the ECO's sign-off failing its record check only, since runs/signoff.csv held
no row of signoff/fordyce_dpd_eco.toml.

1 Recording run
===============

A whole sign-off with `--record` ran on the ECO's layout in the working build at commit d4e6cd4, whose files have the
checksums of runs record 19, section 1. It took 60 minutes at -j 8 with nothing beside it and wrote the 17 main
figures of fordyce_dpd_eco into runs/signoff.csv (commit 5433390). The last lines of its report read::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fordyce_dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of its report equals that of runs record 19, apart from the simulator's run time.

2 Release bars
==============

`signoff run signoff/fordyce_dpd_eco.toml --release -j 8` then ran on the same layout at commit 5433390. It took 63
minutes, its last 40 beside the clean clone's rebuild of release 1.0 (section 3). The report's release flag is set,
no check was left out, and signoff/pending is empty. Its last lines read::

   PASS  mutants      2 of 2 items passed, 3761 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fordyce_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant draw left mutants 25 and 106 again, whose answers stand in the design review, section 4. No fault special
to the project is listed, so none was planted.

3 Clean rebuild of both releases
================================

`make signoff` ran in a fresh clone of commit 5433390, with `build/` linked to a new, empty folder, an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. It rebuilt release 1.0 from its RTL, ran the project's checks
and the sign-off on it, then ran the ECO stage on that database, the same checks through the `eco-check-*` targets
and the ECO's sign-off. All 35 steps passed, in 2 hours 17 minutes of wall time, with 15.1 GB in the largest process.
The two verdicts read::

   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fordyce_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed, 19 of 19 items each. Every file of runs record 19, section 1, came out with the same
SHA-256 sum: release 1.0's synthesized netlist, routed DEF and netlist, SPEF and GDS, and the ECO's patched
synthesis, reference netlist, DEF, netlist, SPEF and GDS. The sign-off figures of both releases equal those of the
working build's runs, and the coverage and mutant figures of release 1.0 equal those of runs record 14.

The wall time of each group of steps is listed in the following table. The first 40 minutes shared the machine with
the release bars of section 2, so the rebuild of release 1.0 took longer than in runs record 14.

==========================================================  ==========
Steps                                                       Wall, s
==========================================================  ==========
Synthesis and stages 1 to 10 of release 1.0                 737
GDS, views and their checks                                 335
Own checks on release 1.0's layout                          540
Sign-off of release 1.0, -j 8                               2,750
ECO stage, frozen table check, GDS                          239
ECO views and their check                                   265
Own checks on the ECO's layout, patched bench               268
Reference netlist                                           77
Sign-off of the ECO, -j 8                                   3,027
Total, `make signoff`                                       8,237
==========================================================  ==========

4 Figures before and after
==========================

The following table gives the sign-off's slack in every mode at every corner, for release 1.0 from the clean clone's
sign-off and for release 1.1 from the recording run, with the sign-off's own extraction and 5% OCV.

============  ==============  ==============  ==============  ==============
Mode, corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1     
============  ==============  ==============  ==============  ==============
func_a, SS    +36.6           +36.6           +23.2           +21.7
func_a, TT    +165.3          +162.3          +15.1           +13.8
func_a, FF    +217.9          +216.1          +8.5            +6.9
func_b, SS    +485.0          +485.1          +23.2           +21.7
func_b, TT    +588.8          +588.9          +15.1           +13.8
func_b, FF    +643.6          +643.6          +8.5            +6.9
shift, SS     +4,815.5        +4,821.3        +23.2           +21.7
shift, TT     +4,924.4        +4,928.1        +15.1           +13.8
shift, FF     +4,986.6        +4,988.2        +8.5            +6.9
============  ==============  ==============  ==============  ==============

All slacks are in ps. The hold figures are the same in every mode, because the worst hold path at each corner lies
in logic that every mode clocks. Setup in func_a at SS, the worst, is unchanged at +36.6 ps. Hold at FF lost 1.6 ps on a
scan link inside the new filter taps: its launching flop hangs on one of the ECO's leaf buffers (eco_clock_leaf_27)
and is clocked 30 ps earlier than the capturing flop on a leaf of release 1.0::

   u_analysis.g_lane[0].u_lane.u_filter.tap[3][38][15]$_DFF_P_  ->  tap[1][12][11]$_DFF_P_/SI
   0.1999 data arrival time, 0.1930 data required time, 0.0069 slack (MET)

The other main figures of the two sign-offs are compared in the following table. The frozen check counts the cells
and nets that the ECO changed against release 1.0's routed DEF.

======================================  ==================  ==================
Item                                    Release 1.0         Release 1.1
======================================  ==================  ==================
Cells added, removed                    n/a                 9,221, 2,116
Cells moved, resized                    n/a                 0, 0
Nets rerouted                           n/a                 14,224
Placed cells, utilization               86,632, 56.4%       93,737, 59.6%
Synthesized cells (sign-off netlist)    78,096              82,651
Registers                               13,291              14,877
Wire length                             665,141 um          727,159 um
DRC beyond the stock rules              0                   0
Router violations                       0                   0
Static IR drop                          1.97%, 13.8 mV      1.97%, 13.8 mV
Power, workload                         83.9 mW             87.9 mW
Identification pass                     3,672 cycles        3,705 cycles
======================================  ==================  ==================

5 Not run
=========

DRC ran on 85 of the die's 425 windows in every run, as the sign-off draws them. Power and IR drop count the macros at
the specification's figures, so both are estimates, and paths through the macros rest on typical-only timing views.
