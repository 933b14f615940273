.. ------------------------------------------------------------------
.. 02_regions_new_cells.rst  New cells join the region they stand in
.. ------------------------------------------------------------------

=====================================
Regions take the cells the flow adds
=====================================

Stage reached: placement (6_detail_place), real netlist of 76,679 cells.

The unit regions tile the whole core, and the legalizer keeps every cell that belongs to
no group out of all regions. The scan enable buffers, the repair buffers, the 89 glue
cells of the top and the flattened clock unit belonged to no group, so legalization
dropped them into the only gap left, above the coefficient store, up to 265 um from
where they were placed::

   (267.8, 'scan_enable_buffer_7_18', (8.157, 150.437) -> (210.546, 85.05))
   (264.5, 'rebuffer2216',            (12.343, 144.462) -> (214.974, 82.62))
   398 scan enable buffers moved more than 20 um

The glue cells now join, at the floorplan, the unit that most of their neighbours belong
to, and every cell that a later step adds joins the region it stands in, or the nearest
one, before each legalization (stage_adopt_cells). Timing repair at placement was added
in the same step; the table gives both.

The following table compares func_a at SS with ideal clocks, one session for the mode.

===============================  ==========  ===========  ========  ============  ==========
Flow                             WNS, ps     TNS, ps      Failing   Hold FF, ps   Area, um2
===============================  ==========  ===========  ========  ============  ==========
Committed flow                   -1,649.4    -759,665.8   3,026     -453.8        n/a
With repair_timing, no adoption  -1,329.0    -528,097.8   n/a       n/a           21,537
Adoption and repair_timing       -626.0      -227,119.5   1,425     -13.5         21,416
===============================  ==========  ===========  ========  ============  ==========

The second row was read with the merged flow constraints in the repair session, not in a
session of its own. Overflow is not applicable before routing. The area includes 8,859 um2 of macros. Global
placement still moves about 300 registers out of their regions to shorten late paths,
which legalization then pulls back (see 02).
