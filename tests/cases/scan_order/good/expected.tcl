# Scan chains ordered by clock leaf

set scan_chains {
  {scan_in[0] scan_out[0] {{u_core.f0} {u_core.f2} {u_core.f4} {u_core.f5} {u_core.f3} {u_core.f1}}}
  {scan_in[1] scan_out[1] {{u_core.g0} {u_core.g1}}}
}
