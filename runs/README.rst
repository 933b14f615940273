.. ------------------------------------------------------------------
.. README.rst  Table of runs and their records
.. ------------------------------------------------------------------

==================
Fordyce-DPD runs
==================

Each run that decided something has a record in this folder, failed ones too. The figures are setup at SS and hold
at FF, the worst over the three modes, from one timing session per mode and corner: with ideal clocks before the
tree, and with the parasitics that the layout tool extracts from the routed database from record 10 on. Overflow is
that of global routing and DRC the router's own count; both are not applicable before routing. Area counts cells and
the 8,859 um2 of macros. The following table lists the runs in order.

======  ==========================  ===========  =============  ==========  ========  =====  ===========
Record  Stage reached               WNS, ps      TNS, ps        Hold, ps    Overflow  DRC    Area, um2
======  ==========================  ===========  =============  ==========  ========  =====  ===========
01      synthesis, SUBBANDS = 1     +3 (est.)    n/a            n/a         n/a       n/a    11,098 cells
02      placement, first flow       -1,649.4     -759,665.8     -453.8      n/a       n/a    n/a
02      placement, regions adopt    -626.0       -227,119.5     -13.5       n/a       n/a    21,416
03      placement, legalize first   -153.1       -115,808.5     n/a         n/a       n/a    21,435
04      scan stitching              not timed    not timed      not timed   n/a       n/a    n/a
05      placement, gating checks    see 06       see 06         -13.2       n/a       n/a    n/a
08      placement, old unit order   -131.2       -25,941.4      n/a         n/a       n/a    n/a
06, 08  placement, new unit order   -192.0       -5,099.0       -13.2       n/a       n/a    21,399
07      clock tree trial            -317         n/a            -43         n/a       n/a    n/a
09      rejected experiments        see record   see record     see record  n/a       n/a    n/a
10      detailed routing, first     -4.2         -4.5           -9.1        none      444    21,989
11      detailed routing            +21.9        0              +6.3        none      0      22,050
12      sign-off, first             +39.1        0              +5.1        none      0      21,911
13      sign-off, frozen RTL        +36.6        0              +8.5        none      0      21,971
14      sign-off, clean rebuild     +36.6        0              +8.5        none      0      21,971
15      closure reading of 14       +28.6        0              +3.6        none      0      21,971
16      release bars on 14          +36.6        0              +8.5        none      0      21,971
17      model, release 1.1 filter   n/a          n/a            n/a         n/a       n/a    n/a
18      ECO, detailed routing       met          0              met         none      0      23,203
19      ECO sign-off                +36.6        0              +6.9        none      0      23,203
20      ECO release, clean rebuild  +36.6        0              +6.9        none      0      23,203
21      power breakdown of 20       n/a          n/a            n/a         n/a       n/a    23,203
22      tree repair, scan order     -51.6        not taken      +7.6        n/a       n/a    22,752
23      routing, P1 and order       +9.4         0              +4.6        none      0      22,732
24      threshold recovery          +10.0        0              +10.0       none      n/a    22,732
25      routing, delay lines        met          0              met         none      0      n/a
26      release 1.2 sign-off        +11.4        0              +7.4        none      0      22,580
27      closure reading at 888.89   +10.0        0              +10.0       none      0      22,580
28      first layout at 888.89      +7.4         0              +9.6        none      0      n/a
29      closure runs, run E         +17.9        0              +7.9        none      0      n/a
30      release 1.3 sign-off        +17.9        0              +7.9        none      0      22,917
31      spare base, run A           +16.1        not taken      -13.9       none      0      n/a
31      spare base, run B           -40.3        not taken      +4.1        none      0      n/a
31      spare base, sign-off        +19.1        0              +5.4        none      0      23,041
32      ECO, router top M4          stopped      n/a            n/a         n/a       n/a    n/a
32      ECO on M2 to M5, run 8      not timed    not timed      not timed   none      0      23,041
32      ECO, run 10 slack check     -224.8       not taken      not taken   none      0      23,041
32      ECO, run 11 slack check     -311.5       not taken      not taken   none      0      23,041
32      ECO, run 11 sign-off        -311.5       -2,324.0       +5.4        none      0      23,041
32      ECO, run 12 slack check     -232.6       -498.7         not taken   none      0      23,041
33      layout, commit 1c2e857      +13.5        0              +4.3        none      0      n/a
33      release 1.4 sign-off        +17.8        0              +3.4        none      0      23,070
34      layout, commit f385117      -28.0        not taken      +5.0        none      0      23,103
34      global route, swaps alone   -55.7        not taken      not taken   none      n/a    n/a
34      sign-off, commit 955d22e    -1.8         -1.8           not taken   none      0      n/a
34      release 1.5 sign-off        +23.8        0              +8.5        none      0      23,157
======  ==========================  ===========  =============  ==========  ========  =====  ===========

Records 12, 13, 14, 16, 19 and 20 give the sign-off command's own figures, with its extraction, at SS for setup and FF for
hold; their area is cell area plus macros. Record 15 reads the layout of record 14 again on the flow's own extraction.
The layouts of records 13 and 14 are the same, byte for byte. The clock tree of record 14 reads 322.9 ps of insertion
delay derated in func_a and 311.6 ps in func_b, 11.3 ps between the modes and 63.0 ps of skew over every flop and
macro clock pin, from the project's own report on the routed database.

Records 17 to 19 belong to release 1.1, an ECO of the analysis filter on the routed layout of record 14. Record 18
lists the ECO stage's ten runs on the patched RTL, whose final layout met setup and hold in every mode on the flow's
extraction. Record 19 gives its sign-off, and record 20 its recording run, its release bars and the rebuild of both
releases from a clean clone.

Record 21 breaks the power of release 1.1's layout down by unit and class in func_a, func_b and shift, with the duty
of every clock gate and macro in the workload. It is the baseline of release 1.2's power measures.

Record 22 orders release 1.2's scan chains by clock leaf after the tree, which takes 2,224 of the 4,255 hold buffers
out of the repair behind the tree. Its figures are those of 8_cts_repair's own report on placement parasitics, at SS
for setup and FF for hold, and its area is the stage's design area.

Record 23 routes release 1.2's first layouts, with the macro clock gates alone and with the scan order too, and gives
the sign-off's workload power of each. Its slack is the flow's own report on its extraction.

Record 24 swaps 63,747 cells of release 1.2's routed database to slower thresholds where the margins allow, which
takes the SLVT share from 19.6% to 7.5% and the standard cells' leakage at TT from 0.227 to 0.101 mW. Its figures are
the flow's own timing sessions on the recovered database's extracted parasitics, and its area is the design area of
9_global_route, which the swaps leave as it is. The stage changes no wire, so the router was not run again and its
DRC count does not apply.

Record 25 adds the circular delay lines of measure P2 to the layout of record 24 and measures its workload power with
the sign-off's power check. The flow's timing report met every mode and corner; its worst slacks were not kept.

Record 26 rebuilds release 1.2 in a clean clone and signs it off, with the sign-off's own figures as records 12 to
20 give them. Its area is cell area plus macros.

Record 27 reads release 1.2's layout and the one before its threshold recovery with func_a at 888.89 ps, the period
of the 1.125 GHz grade, and plans a fix for each failing register group. Its figures are those of the recovered
layout at 941.18 ps on the flow's extraction, and its area is that of record 26.

Record 28 is the first layout at 888.89 ps on release 1.2's RTL, and record 29 lists six closure runs on release
1.3's RTL, one of which stopped in its threshold recovery. Both give the sign-off's slack figures of the layout that
they judge, record 29 those of its run E, the settings of the release.

Record 30 signs off release 1.3 on the working build, records its figures and rebuilds it in a clean clone, with
mode B's power and the 1.0625 GHz grade's timing and power beside it. Its area is cell area plus macros.

Record 31 lays out release 1.3's RTL anew with spare cells and signs the base off. Its run A and B figures are the
flow's own timing before the threshold recovery, and its sign-off row the sign-off's figures; its area is cell area
plus macros.

Record 32 carries release 1.4's change onto the base's spares. Runs stopped or failed before routing have no figures,
and the slack rows are the sign-off's slack check on the ECO layout, which adds no cell, so its area is the base's.

Record 33 mends five function faults of release 1.4's RTL and lays the RTL out anew on the spare-cell flow. Its rows
give the sign-off's figures, the first from its slack check alone; the area is cell area plus macros.

Record 34 mends the order of a WRITE_SET and a STATE write and lays release 1.5 out. Its sign-off rows give the
sign-off's figures, and the global-route row the flow's own; the area is cell area plus macros.
