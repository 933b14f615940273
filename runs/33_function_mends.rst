.. ------------------------------------------------------------------
.. 33_function_mends.rst  Release 1.4's function mended and laid out anew
.. ------------------------------------------------------------------

===============================================
Release 1.4's function mended and laid out anew
===============================================

Stage reached: sign-off of release 1.4, the RTL of commit fc3f654 laid out anew from synthesis with the flow of runs
record 31. `make signoff` with `SIGNOFF_ARGS=--record` in a clean clone of commit a3443bb, with an empty build folder
and an empty HOME, passed its 26 steps in 3,498 s and gave SIGNOFF PASS with 28 checks passed. `signoff run
--release` on that build, with the record of commit 2cdbae3, passed with 29 checks and the record 20 of 20. CI in a
clean clone of commit 2cdbae3 passed 36 steps in 718 s.

1 Function faults
=================

Release 1.4's function, release 1.3's RTL with the change of STATUS bit 11 and ID (runs record 32), broke five rules
of the interface specification. Each was mended in the RTL, and each has a testbench run that fails on the RTL before
the mends (commit fa80b80) and passes on commit 77c0f21. The faults, their causes and mends are listed in the
following table.

===  ==========================================  ==========================================  ==================
No.  Fault and cause                             Mend                                        Run
===  ==========================================  ==========================================  ==================
1    a clock switch offered new words on m_dac   m_dac_tvalid and m_sts_tvalid are           switch_offer,
     after the ports closed: every buffered      registers that follow the switch's next     clock_switch
     word was offered, and the step in flight    value of run, so once the ports close
     pushed one more; the switch acknowledged    only the word already offered stays
     on an empty buffer sampled in that same     offered; the acknowledge waits for no
     edge                                        offered word on either stream
2    a WRITE_SET whose first data word came      a complete write moves to the write data    write_sets
     while the previous one still waited in      register, which holds it until the
     the single assembly buffer was dropped      store's acknowledge; a waiting READ_SET
     as a packet error                           counts the writes ahead of it
3    a window armed during a pass, whose own     a window arms only when no pass is in       capture_kept,
     store then voided it: a request during a    flight (capture tail, full capture or       identify_rate
     pass was lost, and continuous               decimated bank, analysis, LMS)
     identification applied 4 passes in
     30,000 cycles
4    GAIN_EST as the next word after a soft      the gain in use drops the estimate in       gain_soft_reset
     reset returned the old estimate, because    the soft reset's own edge
     the gain in use was registered from the
     estimate's valid bit, cleared an edge
     earlier
5    STATUS.pass_busy read 0 for one cycle       pass_busy also covers the pending           pass_busy
     between the analysis and the LMS            request, the capture tail and the full
                                                 decimated bank
===  ==========================================  ==========================================  ==================

The first form of mend 1 (commit 1c2e857) closed the offer one edge after the ports, so a word that the buffer held
behind a word taken in the last open cycle was still offered in the first closed cycle (4 of 20 switches on m_dac and 6
on m_sts in the switch_offer run). Commit 77c0f21 takes the switch sequence's next value of run instead, and the
offer now closes and reopens in the same edge as s_tx_tready and s_obs_tready.

The bench's flow model expected every buffered word to be offered on m_dac, also while the ports were closed, which is
the first fault. It now expects, while the ports are closed, only the word offered in the cycle before and not taken,
and every buffered word again from the cycle in which the ports reopen. The check stays exact in every cycle, and the
clock_switch run fails with it on the RTL before the mends.

The sign-off allows a bench twelve runs, so +test takes a list, and each new test runs beside the older test of its
theme: config,write_sets, soft_reset,gain_soft_reset, power_state,capture_kept, clock_switch,switch_offer,
wide,identify_rate and clipped,pass_busy. Each test starts from the bench's time-0 state and prints the same in a list
as alone. The first failing messages on commit fa80b80 were the following::

   switch_offer     m_dac_tvalid is 1; the flow model gives 0 with 1 words in the output buffer and the ports closed
   write_sets       filed burst: STATUS reads 00000300, packet_error set by legal packets
   capture_kept     register 09 reads 00010001, expected 00000002
   identify_rate    PASSES reads 00090004, at least 5 applied expected
   gain_soft_reset  GAIN_EST read as the next word after a soft reset is d69347c0, GAIN a7d89524 expected
   pass_busy        STATUS read in cycle 355 after the request in cycle 354 is 00000000

2 Change at the ports against release 1.1
=========================================

The lockstep against release 1.1's RTL (commit 3f312c1), with STATUS bit 11 and ID bits 7:4 masked, passed 7 of the
18 runs on commit 77c0f21: workload, mode_b, backpressure, reset, soft_reset, state_slots and clipped. Each of the
others differs where a mend acts, as listed in the following table.

===============  ==========================  =======================================================================
Run              First difference            Cause
===============  ==========================  =======================================================================
config           m_sts_tvalid, one cycle     a WRITE_SET reaches the store one cycle later, through the write data
                 later                       register, so a READ_SET behind it answers one cycle later (mend 2)
power_state,     m_dac_tdata                 the second pass arms after the first pass's store, so new coefficients
scan_clock, wide                             act at another sample (mend 3); wide also reads STATUS bits 1:0 as 0
clock_switch     m_dac_tvalid                no new word is offered while the ports are closed (mend 1)
six new runs     as their faults             each checks one mend
===============  ==========================  =======================================================================

The lockstep of make ci now holds the RTL to commit 77c0f21 itself, so that a later change that must keep the function
is held to release 1.4's.

3 Review and the ordering of a set and a state
==============================================

A review of the mended plan and interface specification (design review, section 9) found that the queued WRITE_SET
reached the store one cycle later than in release 1.3, through the assembly buffer. A WRITE_REG STATE right behind a
WRITE_SET to the same state then loaded the state's old set first, because the state load has priority on the store,
and the actuator held the old set for one cycle. Commit fc3f654 takes the last word of a WRITE_SET straight into the
write data register when it is free. The write_sets test now sends such pairs five times with different traffic
around them and accepts only the new set from the state change on. On commit 77c0f21 every trial failed::

   write then select: WRITE_SET and STATE write to state 6: no switch point in samples 3611..3737 explains the output

The lockstep of make ci holds the RTL to commit fc3f654 itself, so that a later change that must keep the function is
held to release 1.4's. The comparison with release 1.1 in section 2 was made on commit 77c0f21, and the config run's
one-cycle difference there comes from the cycle that commit fc3f654 takes back.

4 Layouts
=========

Each RTL commit was laid out from synthesis by `make route` with the flow of runs record 31 unchanged, at THREADS 4
with ROUTE_THREADS 8, in under seven minutes. The following table gives the flow's figures before and after the
threshold recovery, on its own extraction, and the sign-off's slack and clock checks.

====================  ==================  ==================  ==================  ==================
Figure                commit 1c2e857      commit 77c0f21      commit fc3f654      Limit
====================  ==================  ==================  ==================  ==================
Setup, func_a at SS   +32.3, +15.0 ps     +18.1, +15.0 ps     +17.5, +15.0 ps     0 ps; recovery to
                                                                                  15 ps
Hold at FF            -3.3, +0.9 ps       -0.6, +3.7 ps       +2.2, +5.5 ps       0 ps
Global route          1,191 edges over    928 edges over      669 edges over      no edge short of
                      the adjusted        the adjusted        the adjusted        tracks
                      capacity            capacity            capacity
Router violations     0                   0                   0                   0
Insertion delay       334.1, 335.3 ps     321.5, 321.7 ps     334.4, 334.6 ps     350 ps
Skew, mode match      65.3, 1.2 ps        44.5, 0.2 ps        51.2, 0.2 ps        80 ps, 25 ps
Sign-off setup, hold  +13.5, +4.3 ps      +17.8, +3.4 ps      +16.9, +3.5 ps      0 ps
Sign-off clocks       fail: slew at TT    15 of 15 passed     15 of 15 passed     60 ps
                      70.4 ps at 5 pins
                      of u_capture
                      .cap_rd_data
Whole sign-off        not run             PASS, 28 passed     PASS, 28 passed     SIGNOFF PASS
====================  ==================  ==================  ==================  ==================

The first layout was replaced for the RTL change of commit 77c0f21 before its clock slew was diagnosed. The whole
sign-off of commit 77c0f21's layout, with the bench of twelve runs, passed every check but was not kept, since the RTL
changed again. Commit fc3f654's layout is release 1.4's.

5 Sign-off excerpt
==================

The following lines are from the sign-off's report in the clean clone::

   PASS  equiv        6 of 6 items passed, 129 s
   PASS  slack        72 of 72 items passed, 723 s
   PASS  bench        17 of 17 items passed, 1691 s
   PASS  power        5 of 5 items passed, 1723 s
   PASS  coverage     3 of 3 items passed, 1846 s
   PASS  gatesim      24 of 24 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2150 s
   PASS  mutants      2 of 2 items passed, 2282 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS fordyce_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against the spare-cell base of release 1.3's RTL (runs record 31) are listed in the following table.

=====================================  ==================  ==================
Figure                                 Base, record 31     Release 1.4
=====================================  ==================  ==================
Setup, func_a at SS                    +19.1 ps            +16.9 ps
Hold at FF                             +5.4 ps             +3.5 ps
Mode A workload, mW (goal 70.5)        70.26               58.24
Standard cells, mW (goal 42.4)         42.25               32.63
Mode B workload, mW (goal 35.1)        met                 34.03
Setup at 941.18 ps                     not run             +58.4 ps
Static IR drop                         2.00%               1.97%
Synthesized cells                      83,233              83,398
Cell area, um2                         14,181.3            14,251.2
Coverage, lines and branches           not kept            98.9%, 98.5%
Mutants, all and control               passed              29 of 30, 19 of 20
=====================================  ==================  ==================

The workload runs with CONTROL.identify at 1. Its power falls by 12.0 mW because a capture no longer runs beside the
analysis and the LMS of the pass before it: the second capture bank's macros write in 2.8% and 0% of its cycles,
against 14.1% and 10.2% in release 1.1's breakdown (runs record 21), the last that split the macros' duty. No
breakdown of the base was kept, so the 12.0 mW is not split by unit. The survivors are mutants 25 and 106, as at
release 1.3: 25 is proved equivalent by make mutant-proofs and 106 is reached by tests/run_passes_wrap.sh.

6 Not checked here
==================

The following was not checked.

- Findings 9.3 to 9.6 and 9.10 of the design review were answered in the interface specification alone, and no bench
  run exercises them. The bound on a WRITE_SET's wait (finding 9.2) rests on reading and on the bench's storms of
  legal packets, not on a proof, and a WRITE_SET and STATE pair that meets an LMS store was not simulated.
- The lockstep against release 1.1 ran on commit 77c0f21, not on commit fc3f654.
- The first layout's clock slew at TT was not diagnosed.
- A timing of the twelve bench runs in a Verilator build of their own was stopped before it ended. The sign-off's
  bench check built and ran them itself.
