.. ------------------------------------------------------------------
.. 14_clean_rebuild.rst  Sign-off of a clean clone with an empty build folder
.. ------------------------------------------------------------------

==========================================
Clean rebuild under the frozen outline
==========================================

Stage reached: `make signoff` in a fresh clone of commit 8438997, with `build/` linked to a new, empty folder, an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. Synthesis ran at 4 threads, stages 1 to 7 at 4 and
stages 8 to 10 at 8, as the Makefile pins them, and the sign-off at -j 8. The locked limits now hold the die area
goal of at most 40,950 um2. The last line of the sign-off report reads::

   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The 29th passed check is the record check, which holds the main figures to runs/signoff.csv within 2% (19 of 19
items). All eleven steps of the scope passed.

The rebuild gave the same layout as runs record 13, byte for byte, at every stage: the synthesized netlist, the DEF
of stages 1 to 10, the routed netlist and the SPEF have the same checksums as those of the working build. The GDS
alone differed, in the dates of its library record and of its 197 cell records. The merge now writes a fixed date
into them (flow/gds_dates.py), so a rebuild gives the same GDS too. No figure moved for any other reason.

The main figures of the sign-off report are compared with record 13 in the following table.

==============================  ====================  ====================  ==============
Figure                          Record 13             Clean rebuild         Limit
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
Mutants caught, all / control   28 of 30, 19 of 20    28 of 30, 19 of 20    26, 14
==============================  ====================  ====================  ==============

Coverage rose because the testbench gained the state_slots run after record 13. The project's own checks gave the
same figures as in record 13: insertion delay 322.9 and 311.6 ps, skew 62.9 and 63.0 ps, mode match 11.3 ps, SLVT
22.1%, 8 chains flushed, 37 to 38 port-to-port stages and an update loop of 7.

The wall time of each step is listed in the following table, with the peak resident memory of its largest process.
Other jobs shared the machine's 15 cores during the run, so the times are upper bounds.

==========================================  ==========  ===============
Step                                        Wall, s     Peak memory, GB
==========================================  ==========  ===============
Synthesis                                   47          not logged
1_floorplan to 3_scan_swap                  16          0.6
4_place                                     86          1.4
5_scan_stitch                               10          1.1
6_detail_place                              70          1.8
7_cts                                       47          1.2
8_cts_repair                                113         1.8
9_global_route                              173         2.0
10_detail_route                             73          2.4
11_extract                                  12          1.0
GDS merge                                   34
Views                                       181
Own checks on the routed layout             182
Sign-off, -j 8                              2,721       10.9
Total, `make signoff`                       3,766
==========================================  ==========  ===============

The whole run peaked at 25.3 GB of resident memory summed over its processes, sampled every 10 s, during the
sign-off's parallel checks. The largest single process took 10.9 GB.

Not checked in this run: the release bars (runs record 16), and DRC outside the 85 windows of 425 that the deck drew.
