.. ------------------------------------------------------------------
.. 07_clock_tree_trial.rst  Clock tree trial on the placed design
.. ------------------------------------------------------------------

==========================
Clock tree trial at 52 ps
==========================

Stage reached: clock tree trial (7_cts_trial), no repair after the tree.

The last trial read 411 ps before derate at the registers and 464 at the macros, with
125 ps from the pin to the root OR. Four causes were found and mended.

1. The tree builder puts its buffers only where no region lies. With the regions tiling
   the core, its root buffer stood at the west edge, 120 um from the OR, and the tree
   reached 460 ps with 131 ps of skew. The trial now lifts the regions for the tree and
   lays them again, with the new buffers adopted, before legalization. The tree builder
   then reports 281 to 305 ps (skew 24 ps), with its root buffer at (123, 118), about
   25 um from the planned sink centroid (108, 98).
2. The clock unit's region sits at the north edge under the clock pins, carved out of
   the main band, so that the pins reach the test muxes over a few microns and the OR
   drives the trunk. The repair buffer that the tree builder put on the port net is
   gone, and the root arrives at 92 ps instead of 125.
3. The leaves aimed at a slew of 32 ps. With -max_slew 60 (CTS_ARGS) the tree has 568
   buffers instead of 659, and 363 ps instead of 480 on the same placement before the
   other changes. The largest slew at a register is 59 ps at SS.
4. The macros hung on leaves of the register tree loaded them by up to 61 fF, which
   made their registers 40 ps late. Each macro clock pin now has a buffer of its own
   beside it, fed from the tree net and of the tree buffer size that bring the macro
   nearest the mean register arrival, each tried and timed (CTS_MACRO_REACH = 60 um).

set_wire_rc -clock -layer M5 stays, though the layout tool prices clock trunks by the layers they
will be routed on. The tree uses SLVT buffers only.

The following table gives the slow corner with the 5% late derate, from each clock pin.
Skew is over every flop and macro clock pin, at the late arrival.

==========================  ===========  ===========  ===========
Figure                      Limit        Before       After
==========================  ===========  ===========  ===========
Registers, before derate    333 ps       411          315.2
Registers, derated          350 ps       431          330.9
Macros, before derate       333 ps       464          304.9
Pin to root OR              75 ps        125          92.1
Skew, flops and macros      80 ps        n/a          37.3
Mode match, func_a/func_b   25 ps        n/a          0.4
Clock buffers               n/a          659          568 and 9
==========================  ===========  ===========  ===========

The source-side registers of the clock unit (nine a source) are balanced to 300 ps with
the core, which they need not be. Setup after the tree, before any repair, reads -317 ps
in func_a (the advance path, see 07) and hold -43 ps at FF in 290 ends, which the
hold repair after the tree has to take. The macros were left on the tree by the builder
in one try: their spread rose to 105 ps, so they stay off it. While the macros are
hung, test_mode is held at 0 in the session, because through the test muxes it reaches
the tree as a signal with the scan delay and would hide the clock arrivals.
