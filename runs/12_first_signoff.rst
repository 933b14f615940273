.. ------------------------------------------------------------------
.. 12_first_signoff.rst  First whole sign-off of a routed layout
.. ------------------------------------------------------------------

===================================
First whole sign-off
===================================

Stage reached: `signoff run signoff/fordyce_dpd.toml` on the routed layout of runs
record 11 (flow of commit 928a04d, RTL of commit 5b587d3), with the project's own checks
before it, all from `make signoff`. The run took 41 minutes at -j 8 and up to 18 GB.

The layout passed every layout, timing and deck check: slack in every mode at SS, TT and
FF, clocks, constraints, exceptions, crossings, placement, grid, routing, IR drop, DRC,
LVS, power and equivalence. Four checks failed::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 13 ports meet logic with no buffer or pad between: clk_sel,
         m_dac_tready, m_dac_tvalid, m_sts_tlast, m_sts_tready and 8 more
   ERROR mutants      with no mutant on, run test=power_state of fordyce_dpd_tb does not
         pass on the RTL as Yosys reads it
   FAIL  gatesim      0 of 18 items passed: m_dac_tvalid is 1 with 0 words in the output
         buffer by the flow model, at [0], from ones and from seed 3
   ERROR record       runs/signoff.csv has no row for fordyce_dpd

The placement now puts a buffer on every port after scan stitching. The gate-level runs
fail at time 0, before rst_n has acted on a netlist that starts from all ones, so the
testbench judges an output before reset, which the sign-off command's rules forbid; the
bench is being corrected. The mutant run's failure on the RTL as Yosys reads it is under
study. The record is written by the last whole run.

The following table gives the main figures of this run.

==============================  ==============  ==============
Figure                          Result          Limit
==============================  ==============  ==============
Setup slack, func_a at SS       +39.1 ps        0
Setup slack, func_b at SS       +478.4 ps       0
Setup slack, shift at SS        +4,838.9 ps     0
Hold slack, every mode at FF    +5.1 ps         0
Clock latency (mean), skew      277.2, 38.3 ps  sign-off's own
Static IR drop                  1.97%, 13.8 mV  2.5%
DRC, kit rules beyond stock     0               0
Router violations               0               0
Power, workload                 83.6 mW
Lines and branches covered      99.1%, 98.2%    90%
Placed cells, utilization       85,873, 56.3%
Die                             246.564 x 166.05 um, 40,942 um2
==============================  ==============  ==============

The project's own checks on the same layout: insertion delay 306.2 ps (func_a) and 304.1
ps (func_b) derated against 350, skew 60.9 ps against 80, mode match 2.1 ps against 25,
SLVT 20.5% of the cells, all eight chains flushed, latency 37 stages and the update loop
7, the four-state reset and the clock switch tests passed.
