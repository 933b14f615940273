.. ------------------------------------------------------------------
.. 14_clean_rebuild.rst  Sign-off of a clean clone with an empty build folder
.. ------------------------------------------------------------------

==========================================
Clean rebuild under the frozen outline
==========================================

Stage reached: `make signoff` in a fresh clone with `build/` linked to a new, empty folder, an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, first of commit 8438997 and then of commit 1873c5a, release 1.0.
Synthesis ran at 4 threads, stages 1 to 7 at 4 and stages 8 to 10 at 8, as the Makefile pins them, and the sign-off
at -j 8. The locked limits now hold the die area goal of at most 40,950 um2. The last lines of the sign-off report of
commit 1873c5a read::

   PASS  mutants      2 of 2 items passed, 2667 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The 29th passed check is the record check, which holds the main figures to runs/signoff.csv within 2% (19 of 19
items). All 17 steps of the scope passed, the views, their check and its failing cases, the closure report, the pin
table and the applied-pass counter test among them.

Both rebuilds gave the same layout as runs record 13, byte for byte, at every stage: the synthesized netlist, the DEF
of stages 1 to 10, the routed netlist and the SPEF have the same checksums as those of the working build. In the first
the GDS alone differed, in the dates of its library record and of its 197 cell records. The merge now writes a fixed
date into them (flow/gds_dates.py), and the GDS of the second rebuild equals that of the working build. No figure moved
for any other reason.

The main figures of the sign-off report are compared with record 13 in the following table.

==============================  ====================  ====================  ==============
Figure                          Record 13             Commit 1873c5a        Limit
==============================  ====================  ====================  ==============
Synthesized cells               78,096                78,096
Placed cells, utilization       86,632, 56.4%         86,632, 56.4%
Die area                        40,942 um2            40,942 um2            40,950 um2
Setup, func_a at SS             +36.6 ps              +36.6 ps              0
Setup, func_b at SS             +485.0 ps             +485.0 ps             0
Setup, shift at SS              +4,815.5 ps           +4,815.5 ps           0
Hold, every mode at FF          +8.5 ps               +8.5 ps               0
Hold, every mode at SS          +23.2 ps              +23.2 ps              0
Clock latency (mean), skew      302.5, 42.2 ps        302.5, 42.2 ps        sign-off's own
Static IR drop                  1.97%, 13.8 mV        1.97%, 13.8 mV        2.5%
Power, workload                 83.9 mW               83.9 mW
DRC, router violations          0, 0                  0, 0                  0
Lines and branches covered      99.2%, 98.4%          99.4%, 98.9%          90%
Mutants caught, all / control   28 of 30, 19 of 20    29 of 30, 19 of 20    26, 14
==============================  ====================  ====================  ==============

Coverage rose because the testbench gained the state_slots run after record 13, and one more mutant is caught
because the workload run now holds the pass to its length (design review, section 4). The project's own checks gave the
same figures as in record 13: insertion delay 322.9 and 311.6 ps, skew 62.9 and 63.0 ps, mode match 11.3 ps, SLVT
22.1%, 8 chains flushed, 37 to 38 port-to-port stages and an update loop of 7.

The wall time of each step of the second rebuild is listed in the following table, with the peak resident memory of
its largest process. The first rebuild shared the machine with other jobs and took 3,766 s in all.

==========================================  ==========  ===============
Step                                        Wall, s     Peak memory, GB
==========================================  ==========  ===============
Synthesis                                   about 48    not logged
1_floorplan to 3_scan_swap                  11          0.6
4_place                                     71          1.5
5_scan_stitch                               7           1.1
6_detail_place                              61          1.8
7_cts                                       39          1.2
8_cts_repair                                54          1.8
9_global_route                              81          2.0
10_detail_route                             48          2.4
11_extract                                  9           0.9
GDS merge                                   34
Views                                       184
Own checks on the routed layout             519
Sign-off, -j 8                              2,684       10.2
Total, `make signoff`                       3,850
==========================================  ==========  ===============

The whole run peaked at 21.0 GB of resident memory summed over its processes, sampled every 10 s, during the
sign-off's parallel checks. The largest single process took 10.2 GB.

CI's test command, `.ci/run`, ran in a clean clone of commit 1873c5a with an empty HOME in 814 s, with 24 steps
passed. On commit 9c630ef it had taken 1,226 s for 18 steps, most of it in the sign-off's source checks (422 s) and
early sign-off (325 s), one after the other. The source checks and the applied-pass counter test read no build
result, so they now run beside synthesis and the flow, and early sign-off runs on 8 cores. No step was dropped. The
slowest steps are listed in the following table.

=================================  ===============  ===============
Step                               Commit 9c630ef   Commit 1873c5a
=================================  ===============  ===============
Sign-off source checks             422 s            486 s, beside
Applied-pass counter test          not run          152 s, beside
Flow through placement             170 s            164 s
Early sign-off                     325 s            400 s
Equivalence of the placed netlist  67 s             66 s
Whole `.ci/run`                    1,226 s          814 s
=================================  ===============  ===============

Early sign-off took longer beside the source checks than alone, because both then share the cores.

Not checked in this run: the release bars (runs record 16), and DRC outside the 85 windows of 425 that the deck drew.
