.. ------------------------------------------------------------------
.. 10_first_route.rst  First routed layout and its three faults
.. ------------------------------------------------------------------

=====================================
First routed layout
=====================================

Stage reached: detailed routing and GDS, flow of commit 9266f04 on the RTL of commit
8914c6b (before the identification paths were split). Timing is from one session a mode
and corner on the parasitics that the layout tool extracted from the routed database.

The tree, repair and routing stages ran through in about 9 minutes at eight threads, and
the layout came close: the clock tree met its limits with margin and timing missed by a
few picoseconds. Three faults stood out.

1. The router left 444 violations, 441 of them on M4 at the register file's pin column
   (x = 60.3 um). Its pins stand 0.144 um apart between its own supply stripes, and the
   router reached most of them by a via from M5, whose M4 enclosure overhangs the 24 nm
   pin by 7 nm towards a stripe::

      Violations left: 245 Metal Spacing on M4, 96 Lef58SpacingEndOfLine on M4,
      48 Corner Spacing on M4, 46 Lef58EolKeepOut on M4, 12 Lef58EolKeepOut on M5

   Router options that keep vias inside pins or let wires leave the tracks gave 578
   violations. An M5 blockage 0.06 um wide over the pin column, so that each pin is
   entered on M4, left 3 in the same trial (runs record 11).
2. SLVT grew from 19.7% of the cells at placement to 26.0% after the repairs behind the
   tree (22,475 of 86,524 cells), over the limit of 25%. Repair swaps thresholds on late
   paths and never swaps back. The global routing stage now ends with a power recovery
   that returns cells with 20 ps or more of slack to LVT.
3. Hold repair left rst_n behind twelve buffers on its way to the gated handshake
   outputs, because the merged constraints checked hold from rst_n to the ports; func_a
   read -205.7 ps at global routing on rst_n to m_sts_tvalid. The merged constraints now
   treat rst_n as the mode constraints do. In shift, the clock-control crossings run from
   scan_clk and sign-off times their hold, which the merged constraints had waived: they
   missed by up to 9.1 ps. Their hold is now repaired in the flow.

The following table gives the routed figures of this run.

==============================  ================  ==============================================
Figure                          Result            Note
==============================  ================  ==============================================
Setup, func_a at SS             -4.2 ps           3 ends, m_sts_tready to the status FIFO
Setup, func_b and shift at SS   +509.8, +4,841.9
Hold at FF, func_a and func_b   +3.3 ps
Hold at FF, shift               -9.1 ps           3 ends, clock-control crossings
Insertion delay, derated        325.2, 326.2 ps   func_a, func_b; limit 350
Skew, mode match                49.1 ps, 1.0 ps   limits 80 and 25
Router violations               444               441 at the register file pins
SLVT share                      26.0%             limit 25%
Global route                    no overflow       1,143 edges over the adjusted capacity,
                                                  all with free tracks
Cells, area                     86,524, 21,989    area in um2 with macros, 56% of the core
==============================  ================  ==============================================

Not run on this layout: the whole sign-off, since the RTL changed while the run went on.
