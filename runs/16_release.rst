.. ------------------------------------------------------------------
.. 16_release.rst  Release bars on the layout of release 1.0
.. ------------------------------------------------------------------

===================================
Release bars on the release layout
===================================

Stage reached: `signoff run signoff/fordyce_dpd.toml --release --out build/signoff/release -j 8` on the layout that
the clean rebuild of commit 1873c5a made (runs record 14), in the same clone and build folder. The same bars had passed
first on the clean rebuild of commit 8438997, whose layout is the same. The last lines of the report read::

   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  rtl          7 of 7 items passed, 2613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_cycles=4984 bench_samples_per_kcycle=1000 bench_identify_cycles=3672
   bench_latency_cycles=37 synth_cells=78096 die_area_um2=40942 core_area_um2=39178
   cell_area_um2=13112 wire_length_um=6.6514e+05 power_mw=83.95 period_ns=0.94118
   setup_slack_ns=0.036629 hold_slack_ns=0.008487 timed_endpoints=83027 exceptions=34
   excepted_endpoints=554 max_delays_ns=12.976
   SIGNOFF PASS fordyce_dpd: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

At a release nothing may stand open, so a pending row would fail the run, and signoff/pending is empty. The mutant draw
counts the design's own testbench alone, which is the only one that the configuration names, so its figures equal
those of the plain sign-off: 29 of 30 mutants and 19 of 20 in control logic caught, with mutants 25 and 106 left as
the design review, section 4, explains. Faults special to the project are planted only at a release. None is listed,
so that check is not applicable, and the general faults need no entry. Every other check and figure equals the plain
sign-off of record 14.

The run took 50 minutes of wall time at -j 8, and its largest process took 10.7 GB. The report's release flag is set
and no check was left out. Not checked: DRC outside the 85 windows of 425 that the deck drew, as at every run, and
faults special to the project, since none is listed.
