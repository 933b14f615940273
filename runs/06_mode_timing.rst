.. ------------------------------------------------------------------
.. 06_mode_timing.rst  Slack by mode and corner at placement
.. ------------------------------------------------------------------

==========================================
Slack by mode and corner, one session each
==========================================

Stage reached: placement and clock tree trial.

The flow reported slack only with the merged constraints, with both corners loaded in
one session. ``make timing-place`` and ``make timing-cts`` now run flow/mode_timing.tcl
once for each mode and corner, as sign-off reads them: the mode's own SDC, the slow
libraries alone for setup and the fast ones alone for hold, with the 5% derates that the
SDCs set. Each session writes a summary and a list of failing endpoints grouped by
register (bit indices dropped), worst first, with the worst path of each of the first
twelve groups in full.

In shift the test controls are held at 1, and a clock gate whose test enable is 1 passes
no rising edge in the timer, so every register went unclocked: the committed flow's
shift report held port paths alone. The session leaves test_mode and scan_en free in
shift, which times the gates as open, as sign-off does. Shift setup then reads 4.7 ns
of slack over the chains and ports.

The following table gives the final placement (record 07), ideal clocks.

======  ============  ===========  ===========  =========  ==========  =========
Mode    Setup SS, ps  TNS, ps      Failing      Hold FF    TNS hold    Failing
======  ============  ===========  ===========  =========  ==========  =========
func_a  -192.0        -5,099.0     114          -13.2      -436.9      50
func_b  +523.8        0            0            -13.2      -436.9      50
shift   +4,665.3      0            0            -13.2      -436.9      50
======  ============  ===========  ===========  =========  ==========  =========

The hold misses are the register file's address pins and the transmit data inputs,
which hold repair behind the tree takes. Overflow is not applicable. Cells 85,919 with
taps and macros, area 21,399 um2 with macros.
