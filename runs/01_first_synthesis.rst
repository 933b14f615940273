.. ------------------------------------------------------------------
.. 01_first_synthesis.rst  Cell count and the choice of SUBBANDS
.. ------------------------------------------------------------------

====================================
Cell count and the choice of SUBBANDS
====================================

Stage reached: synthesis of the full RTL at both sizes, then placement at one subband.

The whole block was synthesized flat at the slow corner against func_a, mapping to LVT and SLVT cells. The following
table gives both sizes. The slack is synthesis's own estimate of the layout.

==========  ========  =======  ===========  ==========  ===========  =============
SUBBANDS    Cells     Flops    Clock gates  SLVT share  Cell area    Slack
==========  ========  =======  ===========  ==========  ===========  =============
1           75,843    12,820   71           20.9%       11,098 um2   +3 ps
2           116,457   18,947   82           17.5%       17,083 um2   -3 ps
==========  ========  =======  ===========  ==========  ===========  =============

After the analysis filter was changed to the 23-tap low-pass (design review S.1), one subband synthesized to 76,788
cells, and placement with scan, taps, repair and the eight macros gave 85,919 placed cells (record 08).

SUBBANDS = 1 is the size nearest the 52,000 placed cells of the specification, and SUBBANDS = 2 is over the
sign-off ceiling of 104,000 cells, so the block is built with one subband. Neither size is near the planned figure.
The plan's unit estimates were low in four places, as the following table shows, with the cells of each unit from
the unit synthesis runs.

================  ========  ======================================================================
Unit              Planned   Synthesized, and the reason
================  ========  ======================================================================
u_actuator        22,000    22,021
u_basis_main      6,000     6,553 (also u_basis_capture)
u_capture         2,000     8,397: the error product and three 16x16 correlations of the gain
                            estimate, with exact 42-bit accumulators and a serial divider
u_analysis        7,000     10,115: the decimating 23-tap filter added by review finding S.1
u_lms             8,000     17,961: 24 real products a sample for the seven-cycle loop, one array
                            shared between its two uses
u_packet          2,800     4,873: three 256-bit set buffers for back-to-back set writes and reads
================  ========  ======================================================================

The planned size in the implementation plan is corrected to these figures. No unit was cut or padded to reach a size.
