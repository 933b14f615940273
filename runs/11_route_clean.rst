.. ------------------------------------------------------------------
.. 11_route_clean.rst  Pin access, macro spacing and macro clocks
.. ------------------------------------------------------------------

======================================
Clean route on the split identification
======================================

Stage reached: detailed routing, flow of commit 2f1ba0a on the RTL of commit 5b587d3, in
which the identification paths of runs record 08 are pipelined. Figures are from each
stage's own report on the merged constraints.

Three changes followed runs record 10, and two more faults appeared on the way.

1. Register file pins. An M5 blockage 0.06 um wide over the register file's pin column
   keeps vias off its pins, so the router enters each on M4. On the routing of record 10
   it took the violations from 444 to 3 in a trial of detailed routing alone.
2. Macro spacing. The other three violations lay between capture RAM 3 and the
   decimated RAMs, which stood 20 nm apart because the macro columns were snapped to the
   site grid, and at the seam of the two stacked decimated RAMs. Macros standing back to
   back or stacked now keep 0.27 um apart. The first try snapped the upper decimated RAM
   to the row height, which put its M4 pins off the tracks, and detailed routing stopped
   with no access point for 139 pins (DRT-0073). Stacked macros now move by multiples of
   the M4 track pitch, 0.048 um.
3. SLVT share. Global routing ends with a power recovery that keeps 20 ps of setup in
   hand. SLVT fell from 26.0% to 20.5% of the cells.

The split identification RTL has 460 more flops, and with it the clock tree trial read
371.5 ps of insertion and 95.1 ps of skew: capture RAM 0 and the coefficient store had no
tree net within reach, and their buffers, placed at the macro pin, drove 50 um of wire
from a leaf. Each macro's buffer now stands beside its tap and drives the wire to the
macro, and taps are ranked by their arrival plus 0.5 ps a micron to the pin, within
100 um. The trial on the same placement then read 330.1 ps and 31.9 ps.

The following table compares the two routed runs.

==============================  ================  ================
Figure                          Record 10         This run
==============================  ================  ================
Setup at global routing         -49.7 ps          +23.2 ps
Hold at global routing          +9.9 ps           +10.0 ps
Insertion delay at the tree     325.2, 326.2 ps   326.3, 324.5 ps
Skew at the tree                49.1 ps           45.0 ps
Router violations               444               0
SLVT share                      26.0%             20.5%
Standard cells                  86,524            85,873
==============================  ================  ================

The insertion delay of record 10 is on extracted parasitics and that of this run on
estimates at the tree; the extracted figures of this run are in runs record 12.
