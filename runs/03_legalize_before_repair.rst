.. ------------------------------------------------------------------
.. 03_legalize_before_repair.rst  Legalization ahead of timing repair
.. ------------------------------------------------------------------

==================================
Legalization ahead of timing repair
==================================

Stage reached: placement, real netlist.

Timing-driven global placement spreads some registers over long late paths and leaves
about 300 of them outside their regions. When repair ran first, the legalizer pulled
them back afterwards, up to 166 um, and undid much of the repair: the merged
constraints read -113 ps at the end of repair and func_a read -626 ps after
legalization. The placement is now legalized once after repair_design, so that
repair_timing sees the distances that will stand, and again after it::

   first legalization   max displacement 166.3 um
   second legalization  max displacement   1.9 um

The following table gives func_a at SS with ideal clocks.

=========================  ========  ===========  ========  ==========  ===========
Order                      WNS, ps   TNS, ps      Failing   Cells       Area, um2
=========================  ========  ===========  ========  ==========  ===========
Repair, then legalize      -626.0    -227,119.5   1,425     86,215      21,416
Legalize, repair, again    -153.1    -115,808.5   1,432     86,196      21,435
=========================  ========  ===========  ========  ==========  ===========

Cells count the 5,209 taps and the eight macros. Lifting the regions during
repair_timing, so that repair could put buffers anywhere, was tried and rejected
(-334.7 ps, see 08).
