.. ------------------------------------------------------------------
.. 34_state_order.rst  State-load order mended, release 1.5 laid out
.. ------------------------------------------------------------------

=================================================
State-load order mended and release 1.5 laid out
=================================================

Stage reached: sign-off of release 1.5, the RTL of commit f385117 laid out anew from synthesis with the flow of runs
record 31, a second repair round at global route and 25 ps kept in the threshold recovery. `make signoff` with
`SIGNOFF_ARGS=--record` in a clean clone of commit 0c9dc05, with an empty build folder and an empty HOME, passed its
26 steps in 2,885 s and gave SIGNOFF PASS with 28 checks passed. Release 1.5 is commit bc0bc83, which adds the record.

1 Fault
=======

Release 1.4 served a WRITE_SET and a following WRITE_REG STATE of the same state out of packet order when the WRITE_SET's
store write had to wait behind the LMS engine. The coefficient store granted a state load ahead of every other access,
and the packet unit changed STATE as soon as it decoded the packet, so the load of the new state read the set that the
waiting WRITE_SET was about to replace. The actuator applied that old set for one sample before the new one, and the
low-pass spread it over about 24 outputs. Readbacks showed the new set stored and packet_error stayed 0.

The mend counts, with each STATE write, the set writes still queued for the store (writes_ahead, at most two: one in
the write data register and one in the assembly buffer). While any of them has not landed, the store grants
configuration accesses ahead of the LMS and holds the state load. A write granted one or two cycles earlier has
already landed, so the last one in flight releases the load before its acknowledge, and with the store port free the
load comes in the same cycle as in release 1.4.

The new test state_order runs beside config and write_sets. With the correction on and continuous traffic, it finds
the cycle of a pass's store from PASSES reads, then sends a WRITE_SET of a new set to state 29 and a STATE write to
29 back to back, with the STATE data word at 35 offsets from 18 cycles before that cycle to 16 after it. The input
is held within -64 to 63 a rail while each pass captures, so every basis term is zero, an applied pass stores its
set unchanged, and every output sample is compared exactly with the reference, which accepts only the new set from
the state change on. It checks 155,249 output samples, the pass counts and both sets' readbacks. On the RTL before
the mend (commit 1e0f4f7) two offsets failed, where the write waited behind the LMS read and behind the LMS store::

   state_order, offset -4: WRITE_SET and STATE write to state 29: no switch point in samples 8121..8247 explains the output
   state_order, offset -1: WRITE_SET and STATE write to state 29: no switch point in samples 20706..20832 explains the output

On commit f385117 all 35 offsets pass, and the bench's other runs are unchanged.

2 Change at the ports against release 1.4
=========================================

The lockstep against release 1.4's RTL (commit fc3f654) passed 11 of the 12 runs. In config,write_sets,state_order
only m_dac_tdata differed, in 50 compared edges at each of the two offsets above and nowhere else. The lockstep of
make ci now holds the RTL to commit f385117.

3 Review and proofs
===================

A review of the changed rows of the interface specification (design review, section 10) found three cases that the
text left open: the cycle of a discard when the store waits for a state load, a soft reset while a set write and a
state load wait, and which state a write that lands after a later STATE write belongs to. The RTL already behaved as
the text now says.

The proof of mutant 25 by make mutant-proofs bounded the LMS tail by a state load that follows its STATE write at
once, and its induction no longer closed once a load can wait behind set writes. It now rests on passes running one at
a time: a serial rule on the capture unit (PDR), a run lemma on the analysis schedule and the hold, both by induction,
with the packet unit and the store's arbiter cut so that the LMS may wait any number of cycles. All stages pass at
SUBBANDS = 1 and 2 in 6 s. The short-run case still fails the lemma and breaks the hold in a trace of 532 cycles, and a
new case, a capture that arms during a pass, fails the serial rule in a trace of 159 cycles.

After the release the interface specification was found to say that every STATE write loads its state and that a
STATE write of another state before the store's cycle always discards the pass. The store makes a state load while
STATE differs from the loaded state, so a STATE write that a later one returns to the loaded state while its load
waits behind set writes makes no load, and a running pass is stored. Three READ_SETs ahead of a WRITE_SET, then STATE
writes of s and 0 two cycles apart, hold the write until the second STATE write is taken. Release 1.4's arbiter never
held a state load, so it loaded both sets and discarded the pass. Sections 3.3 and 5 of the specification now state the
case, and the RTL is unchanged.

4 Layouts
=========

The first layout of commit f385117, by the flow of release 1.4 unchanged, missed setup in func_a at SS. The repair at
global route started from -79.3 ps, -114.7 ps against its aim, took the target as out of reach and took fewer steps,
and the layout ended at -35.2 ps on 82 ends. The worst paths were the LMS update's multipliers, 21 cells deep with
full adders of LVT, 863 ps of data where release 1.4's layout had 797 ps on the same paths::

   -35.2 func_a core_rf 21 ... u_lms.u_update.g_single.g_term[1].u_term.u[3]$_DFF_P_ -> ...u_term.low_i[29]$_DFF_P_
   -30.4 func_a core_rf 22 ... u_lms.u_update.g_single.gradient[0]$_SDFF_PP0_ -> ...g_term[0].u_term.high_q[29]$_DFF_P_
   -18.4 func_a core_rf 27 ... u_capture.first_pipe[3]$_SDFF_PP0_ -> u_capture.u_gain.b_carry[1]$_DFF_P_

Synthesis had given about the same netlist as release 1.4's (83,643 against 83,406 cells) and the placement a shorter
one (HPWL 576,785 against 583,016 um), so the miss came from the repairs behind the tree. Two runs from the same
placement and tree were judged at global route: a second round of threshold swaps alone, and a second round of the
whole repair. The second, which starts where the first ended and is then within reach, closed every end and became
part of the global-route stage. The figures are listed in the following table, the flow's own on its extraction and
the sign-off's.

=========================================  ==================  ==================  ==================
Figure                                     First layout        Swaps alone         Release 1.5
=========================================  ==================  ==================  ==================
Setup, func_a at SS, global route          -41.1 ps            -55.7 ps            +12.9 ps
Setup after routing, after recovery        -35.7, -35.2 ps     not routed          +18.3, +18.5 ps
Hold at FF after routing, after recovery   +4.2, +7.6 ps       not routed          +6.3, +8.7 ps
Ends under 0 ps, func_a at SS              82                  not routed          0
Router violations                          0                   not routed          0
Design area at global route                23,243 um2          23,258 um2          23,296 um2
Sign-off setup, hold                       -28.0, +5.0 ps      not run             +23.8, +8.5 ps
=========================================  ==================  ==================  ==================

The first layout's sign-off passed every other check but the record, whose setup slack and wire length are release
1.4's, and of the project's checks only the views check failed, which section 5 gives.

5 Views check
=============

On the first layout the views check failed func_a at SS: the top read m_dac_tvalid 28.5 ps more optimistic than flat
timing. Its worst flat path there was rst_n to m_dac_tvalid, 410.5 ps against a bound that ignores clock latency, and
the check's top restates every output delay against the reference register, which suits only clocked paths. The
model's arc matched flat timing to 0.2 ps. The check now compares an output's clocked paths by slack and its arcs from
rst_n and clk_sel by arrival, within 3 ps alone, and a model whose rst_n arcs are 20 ps late fails. On release 1.5's
layout the clocked paths read -27.7 to +1.5 ps in func_a at SS and the four reset-gated outputs +0.2 to +0.4 ps.

6 Closure report
================

On release 1.5's layout the closure report stopped on its own consistency check: the coefficient store's RAM has an
end at each data pin, and the check compared every pin with the one path that the path report keeps for the instance.
The state compare now selects the store's write data, so paths from u_packet.state[2] and state[3] tied at those pins.
The check now matches by pin, and its broken-start case still fails.

7 Recovery margin and sign-off
==============================

With the second repair round and the recovery keeping 15 ps, as in release 1.4, the layout's whole sign-off (commit
955d22e) failed its slack check by 1.8 ps at one of 30,962 ends::

   fail setup/func_a/SS: -0.001778 ns (at least 0), u_analysis.g_lane[0].u_ram.rd_data[38]$_DFF_P_/QN to
        u_lms.word_hold[38]$_DFF_P_/D; 1 of 30962 endpoints miss, by 0.001778 ns in all

The path crosses from the analysis unit to the LMS through eight buffers and inverters on long wire, which the recovery
had taken to RVT with 15 ps kept on the flow's extraction, so the sign-off read it 16.8 ps slower than the flow. The
recovery now keeps 25 ps, which leaves those cells faster; the routing is the same. Its figures are listed in the
following table.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.5
=====================================  ==================  ==================
Setup, func_a at SS                    +16.9 ps            +23.8 ps
Hold at FF                             +3.5 ps             +8.5 ps
Mode A workload, mW (goal 70.5)        58.24               58.41
Standard cells, mW (goal 42.4)         32.63               32.79
Static IR drop                         1.97%               1.96%
SLVT share                             9.7%                10.3%
Synthesized cells                      83,398              83,635
Cell area, um2                         14,251.2            14,298.0
Wire length, um                        674,917             726,647
Insertion delay, skew, mode match      334.6, 51.2, 0.2    336.1, 53.6, 0.9
Coverage, lines and branches           98.9%, 98.5%        98.9%, 98.5%
Mutants, all and control               29 of 30, 19 of 20  29 of 30, 19 of 20
=====================================  ==================  ==================

The survivors are mutants 25 and 106, as in release 1.4. The wire length grew by 7.7% with a placement of the same
HPWL, in the repairs behind the tree and the routing, which was not read further. The following lines are from the
sign-off's report in the clean clone::

   PASS  slack        72 of 72 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


8 Not checked here
==================

The following was not checked.

- The new order was not tested with a soft reset between a WRITE_SET and its STATE write, or with a write to the
  current state ahead of a STATE write to another (design review, findings 10.2 and 10.3).
- A metal-only change of release 1.4's layout was not tried.
- A STATE write that a later one returns to the loaded state while its load waits was read from the RTL and not run
  in the bench.
- Four of the state_order test's checks were not seen to fail on a broken copy: the one-pass count, the order of
  discarded and applied offsets, the agreement of the two timing passes and the sticky flags.
- `signoff run --release` was not run on release 1.5's layout. On the clean clone's build `make power-mode-b` passed
  with 34.1 mW against 35.1 mW, and `make grade-timing` with 8 checks, setup +62.4 ps and hold +8.5 ps at 941.18 ps.
