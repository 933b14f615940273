.. ------------------------------------------------------------------
.. 13_signoff_pass.rst  Whole sign-off of the frozen RTL's layout
.. ------------------------------------------------------------------

=====================================
Sign-off of the frozen RTL's layout
=====================================

Stage reached: `make signoff` on commit 3622598, with `SIGNOFF_ARGS=--record`: the
routed layout of the frozen RTL (commit da87ae8), the project's own checks and the whole
sign-off. The last line of the sign-off report reads::

   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Three changes since runs record 12 closed its four failures. Every port now meets a
buffer after scan stitching (electrical). The testbench judges nothing before rst_n is
first asserted, since a netlist that starts from all ones sees a falling clock edge at
time 0 (gatesim, 18 of 18). The decimated bank's state and epoch are written by named
fields, because a slice at a variable offset came back from the mutant netlist with a
negative base that the simulator reads as zero (mutants, 2 of 2). This run wrote
runs/signoff.csv.

The following table gives the main figures of the sign-off report.

==============================  ==================  ==============
Figure                          Result              Limit
==============================  ==================  ==============
Setup slack, func_a at SS       +36.6 ps            0
Setup slack, func_b at SS       +485.0 ps           0
Setup slack, shift at SS        +4,815.5 ps         0
Hold slack, every mode at FF    +8.5 ps             0
Clock latency (mean), skew      302.5, 42.2 ps      sign-off's own
Static IR drop                  1.97%, 13.8 mV      2.5%
DRC beyond the stock rules      0                   0
Router violations               0                   0
Power, workload                 83.9 mW
Lines and branches covered      99.2%, 98.4%        90%
Placed cells, utilization       86,632, 56.4%
Die                             246.56 x 166.05 um
==============================  ==================  ==============

The project's own checks on the same layout gave the figures of the following table.

==============================  ==================  ==============
Check                           Result              Limit
==============================  ==================  ==============
Insertion delay, derated        322.9, 311.6 ps     350
Skew, flops and macro pins      63.0 ps             80
Mode match                      11.3 ps             25
SLVT share                      22.1%               25%
Scan chains flushed             8 of 8              8
Port to port, register stages   37 to 38            40
Update loop, register stages    7                   8
Four-state reset                no unknown output
Clock switch                    passed
==============================  ==================  ==============

The mutant draw left six survivors, within the bars: a rounding bit of the basis
generator, a state bit of the coefficient store's address, the COMMIT step of the LMS
sequencer, the drain test of the update pipeline, a state bit latched on the second
decimated bank and the top bits of the applied-pass counter. A later bench run,
state_slots, catches the first three; the other three stand as known misses (README).

Not checked in this run: the release bars, and DRC outside the 85 windows of 425 that
the deck drew.
