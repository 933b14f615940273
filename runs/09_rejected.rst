.. ------------------------------------------------------------------
.. 09_rejected.rst  Experiments tried and not kept
.. ------------------------------------------------------------------

==============================
Experiments tried and not kept
==============================

The following table lists the experiments that did not improve their target. All are
on the real netlist at placement or in the clock tree trial.

==============================  ==================================  ========================
Experiment                      Result                              Before
==============================  ==================================  ========================
Regions soft (SUGGESTED) while  func_a -147.5 ps, 133 buffers over  -153.1 ps
repair adds cells               30 um from their pins
Regions lifted during           func_a -334.7 ps, TNS -152.0 ns     -153.1 ps, -115.8 ns
repair_timing
Macros left on the tree         registers 337 ps before derate,     315 ps, spread 37 ps
                                spread over flops and macros 105
Macros on register leaves,      registers 423 ps, skew 131 ps       315 ps, skew 36 ps
nearest leaf
Unit hierarchy kept with the    synthesis misses 941 ps by 790 ps   flat: met with 3 ps
constraints as written                   
==============================  ==================================  ========================

Soft regions change nothing in the layout tool: repair and the tree builder still treat them as
blocked. Lifting them during repair lets the repair put buffers among foreign cells,
which legalization then moves out. The last row was a synthesis copy in the flow's own
folder: with units kept, a pin behind a kept module is named with a slash
(u_clock/u_root.u_or), so the constraints' pins were not found, core_rf did not exist
and the clock was judged out of reach. Rewriting those names for synthesis met the
clock again; the committed script now flattens u_clock instead.
