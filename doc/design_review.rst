.. ------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their fixes
.. ------------------------------------------------------------------

=========================
Fordyce-DPD design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each worked concrete cases through it and reported the faults that a case could show. A second reading of
the plan and the requirements added the cases of section 2. The fixes are part of the specification in the
implementation plan and the interface specification.

1 Plan review
=============

The findings of the first review are listed in the following table. Findings 1.4, 2.5 and 3.2 are one fault found three
times.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - The captured error already holds the applied correction, so fitting absolute weights converges to the
       difference. The weights alternate between the right set and about zero on successive passes.
     - high
     - The LMS fits an increment from zero. Each capture latches its state and coefficient load count, and the
       stored set is the applied set plus the increment.
     - model convergence run over several passes; bench run workload
   * - 1.2
     - The latency budget had no entry for the low-pass group delay. Three cycles allow five taps, far short of
       40 dB stopband.
     - high
     - 23 taps with 11 cycles of group delay in the budget; the main path delay and the up-mix phase include it.
     - model filter check; latency figure of the bench
   * - 1.3
     - The update assumed unit loop gain, so a 90 degree loop phase made the coefficient error grow by 41% a pass.
     - medium
     - A loop gain estimate per capture. Section 2, case 1 corrects the way it is applied.
     - model convergence at 0, 90, 180 and -135 degrees
   * - 1.4, 2.5, 3.2
     - A pass at two subbands took 6,962 cycles against the 6,000 limit.
     - medium
     - The analysis mixes each read into both subbands on two oscillator lanes, and the LMS interleaves the subbands
       at one update a cycle.
     - model cycle budget at one and two subbands; identify figure of the bench
   * - 1.5
     - A state change during a pass left the old set applied, never loaded the new one while idle, and could store
       an old-state fit in the new slot.
     - medium
     - A state change loads its set at once, arbitrated on the store port. A pass whose load count changed is
       discarded.
     - bench run power_state
   * - 2.1
     - The core clock stops in reset, so registered handshakes held their last value or X while the neighbours kept
       transferring.
     - high
     - The core reset forces the four handshakes low through gates.
     - bench run reset
   * - 2.2
     - A source switch left several nanoseconds without a core edge while handshakes stayed high, and a stopped old
       source could never report its gate closed.
     - high
     - The sequenced switch of the interface specification, section 7, with its three conditions on the environment.
     - bench run clock_switch; clock switch test on the clock unit (tests/run_clock_switch.sh)
   * - 2.3
     - Configuration words or a stalled observation stream inside a capture shifted the alignment for the rest of it.
     - high
     - Any such cycle restarts the capture. The observation stream is never stalled for a response.
     - bench run config
   * - 2.4
     - Case analysis on a clock gate enable passes no edge in the timer, two generated clocks on one pin stop the tree
       builder, and the crossings were timed in no mode.
     - medium
     - Enables left free in the mode constraints, the unused gate blocked by a clock sense, generated clocks on the
       root made after the tree is built.
     - whole sign-off in every mode and the insertion delay report of the routed layout (runs record 13)
   * - 3.1
     - 340 ps of insertion delay with the 5% late derate is 357 ps, over the 350 ps limit, and the published tree
       figure leaves no room for the mux.
     - high
     - 333 ps before derate, SLVT cells for the mux and tree, and a tree trial on the first placement.
     - clock tree trial on the placed design; insertion delay report of the routed layout, 322.9 ps (runs record 13)
   * - 3.3
     - The placed cell estimate left out hold buffers and the tree.
     - medium
     - Estimate restated at about 60,000 placed cells at one subband, corrected by the trial placement.
     - cell counts of the first synthesis and placement in the run records
   * - 3.4
     - The south band's widths added to the whole core width and left no room for four units.
     - medium
     - Analysis and LMS move to the north band above their memories, and every unit gets a region whose widths add up.
     - floorplan check in CI; placement density map
   * - 3.5
     - A stage has about 713 ps of library delay at SS, not 800.
     - medium
     - Stages sized for about 700 ps.
     - placed timing at SS; sign-off setup slack +36.6 ps in func_a (runs record 13)

2 Second reading
================

The cases of a second reading of the plan and the requirements are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the error formed as y - Gx, the remaining distortion is (1 - G) times the old one, so the loop diverges
       for ``|1 - G| >= 1`` whatever the estimate of G.
     - high
     - The error is formed as y/G - x with a direct estimate of the inverse gain, so the increment is fitted in the
       actuator's own scale and phase.
     - model convergence at four loop phases, with the old form shown diverging
   * - 2
     - An advance enable taken from m_dac_tready alone hangs the path with a converter that waits for TVALID.
     - high
     - The advance is taken from free space in the output buffer, counting the word in flight.
     - bench run backpressure with a sink that waits for TVALID
   * - 3
     - A gap in s_tx_tvalid stepped the filters, the lagged term and the oscillator with an undefined sample.
     - high
     - The advance also needs a valid input sample, and s_tx_tready stays high while the input register is empty.
     - bench run backpressure with input gaps, checked against the reference
   * - 4
     - A state that was never trained loaded random memory contents into the actuator.
     - high
     - A valid mark for each set, cleared by reset and set by a store. An invalid set loads zeros.
     - bench run power_state
   * - 5
     - A capture restarted after a coefficient change still held observations of the old set for up to 255 samples.
     - medium
     - Every coefficient load restarts the capture, and a capture starts only after the alignment delay plus 64
       cycles of clean flow.
     - bench runs workload and power_state, which match each stored set to one capture window; model pass
   * - 6
     - A clock switch withdrew TVALID before the handshake.
     - medium
     - Offered words keep TVALID until their handshake, and the switch is acknowledged only then. Sinks must accept
       within 16 cycles.
     - bench run clock_switch, with both sinks ready at random across the switches

3 Specification work
====================

Writing the reference model against the specification found the cases in the following table. The first two changed
the specification. The third is open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S.1
     - The decimation by a four-sample average let carrier-band distortion, which the actuator never corrects, into
       the fit. On a carrier 0.07 of the sample rate wide, the set drifted and the subband grew worse from pass to pass.
     - high
     - The analysis passes each mixed stream through the actuator's 23-tap low-pass, evaluated at every fourth sample.
     - model convergence on the wide carrier; model test of the analysis stopband
   * - S.2
     - The step range was too small. The subband basis terms are only 0.01 to 0.03 of full scale, and at the reset
       step the level fell by 2 dB in 12 passes.
     - medium
     - The step range is 256 times larger, with a reset step of 2^4 in the new units.
     - model convergence table; bench run workload
   * - S.3
     - On a carrier 0.2 of the sample rate wide, most of the filtered error lies at the subband edge nearest the
       carrier, where the actuator's filter is 4 to 17 dB down. The set settles about 10 dB short of the amplifier's
       inverse (-79 against -90 dBc) and drifts by up to 2 dB around its best pass.
     - medium
     - Taken in release 1.1. The analysis filter is the actuator's filter applied twice (43 taps after rounding,
       implementation plan section 10), and the set holds at -81.2 dBc with a rise of 0.2 dB in the model.
     - model convergence with the wide signal (runs record 17); bench run wide on the patched RTL

4 Surviving mutants
===================

The sign-off's mutant draw over the frozen RTL left three mutants that the bench with the state_slots run did not catch.
Its equivalence attempt ran out of time on each of them, so none counts as proved. They are listed in the following
table with their effect at the ports and the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - No.
     - Change
     - Effect at the ports
     - Answer
   * - 16
     - dpd_lms_update.sv, line 46: ``valid[6]`` read as ``valid[4]`` in the idle output of the update pipeline
     - The LMS drain ends one cycle early, so every pass is one cycle shorter. The new set acts on m_dac one sample
       earlier, and STATUS and PASSES change one cycle earlier. No value changes.
     - Killed by bench run workload, which requires its pass to take exactly 3,672 cycles from the first captured
       sample. The mutant takes 3,671.
   * - 25
     - dpd_analysis.sv, line 106: bit 3 of the bank-0 state field inverted whenever decimated bank 1 finishes
     - None, for any inputs (below).
     - No test can kill it. Proved equivalent by ``make mutant-proofs``, as described after the table.
   * - 106
     - dpd_packet.sv, line 307: bit 14 of the applied-pass counter held at 0 in its adder
     - PASSES reads 0x0000 in bits 15:0 once 16,384 passes have been applied, instead of 0x4000.
     - Killed by tests/run_passes_wrap.sh outside the bench. It stays a survivor of the draw.

The pass length that kills mutant 16 is the RTL's own, measured at the workload's settings, and not a figure of the
interface specification. A deliberate change to the pass sequence must therefore change the bench's figure with it.
Release 1.1 changes the pass to 3,705 cycles, and its testbench requires that figure. The draw on the patched RTL
caught 29 of 30 mutants and 19 of 20 in control logic, with coverage of 99.7% of lines and 99.2% of branches, and the
survivors were mutants 25 and 106 again (runs record 19).

Mutant 25 changes no output. The bank-0 state field is read at one point only, when the LMS engine starts a pass on bank
0 and takes the state that the pass will store to. Passes run one at a time from capture to store, because a capture
window arms only when no pass is in flight and both capture banks are empty. The analysis of a bank therefore starts
with no decimated bank full and the LMS idle, and a bank-1 finish leaves decimated bank 0 empty until the next bank-0
finish, which writes the whole field again. The LMS cannot start on bank 0 in between, however long it waits for the
coefficient store. A soft reset clears both fields and both banks together.

The argument is proved by ``make mutant-proofs`` on the control of the capture, analysis and LMS units, with the data
paths, the packet unit, the store's arbiter and the status FIFO cut to free inputs, from a reset in the first cycle.
The LMS may therefore wait any number of cycles for the store, as it can behind a state load that follows earlier set
writes. Three proofs hold at SUBBANDS = 1 and 2 in about 6 seconds:

- a serial rule, by PDR on the capture unit as connected: a bank fills only while no pass is in flight and both banks
  are empty;
- a run lemma, by induction over the cycles since the start of an analysis run: the run follows its fixed schedule of
  slots, releases its capture bank once, 1,072 cycles after its start, and finishes 28 cycles later;
- the hold, by induction with the capture unit replaced by its bank flags under the serial rule and the run lemma: the
  LMS never starts on bank 0 after a bank-1 finish that no bank-0 finish or reset of the identification units has
  followed.

The mutant differs from the original only in bit 3 of the bank-0 field, and only after such a bank-1 finish, while
dec_state is read at that start alone (dpd_lms.sv, line 127). The mutated RTL therefore gives the same value at every
output in every cycle, so mutant 25 is an equivalent mutant. Two broken copies show that the proofs can fail
(``make mutant-proofs-fails``). On a copy of the analysis whose run lasts two cycles the run lemma fails, and a trace of
532 cycles from the reset reaches an LMS start on bank 0 after a bank-1 finish. On a copy of the capture that arms
during a pass, with windows of four samples, the serial rule fails, and a trace of 159 cycles from the reset fills a
bank while the analysis runs. The severity is none, because no output changes, and no fix is needed. The sign-off's
own attempt still runs out of time, so its draw keeps the mutant as a survivor.

Mutant 106 needs 16,384 applied passes. The shortest pass that the registers allow, with one LMS iteration and an
alignment delay of 0, takes about 1,950 cycles from its capture request, so bit 14 is reached after about 32 million
cycles. The bench simulates about 35,000 cycles a second, which would make one run some 15 minutes against the budget of
40 seconds for all runs. tests/run_passes_wrap.sh therefore runs outside the bench, in a testbench of its own that
streams at full rate, requests 16,385 passes one at a time and reads PASSES after each. It takes about two minutes for
32.9 million cycles, and fails after the 16,384th pass on a copy of the RTL with that bit held at 0.

5 Release 1.1 review
====================

The plan's section on release 1.1 was reviewed before its RTL by a reviewer who had no part in it and was given only
the requirements and the plan. The findings are listed in the following table with the plan's fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.1
     - The table register was to be loaded one cycle after a run starts, with no cycle named. In four states an
       unknown table value times the zero of the run's first slot is unknown, and with c[42] = 2 it reaches output 0
       of every rail, the increments and m_dac.
     - high
     - The register is loaded at the first edge after the start edge, from the phase that the start edge cleared.
       The run's first slot reaches the mixers two edges after the start edge at the earliest.
     - bench workload run in four states on the patched RTL
   * - 5.2
     - The 1,584 new flops were left off the scan chains. Every existing chain still flushes, so the flush test
       would pass while full scan is lost. Stitched into the one chain that crosses the region, that chain would
       grow from about 1,660 to 3,240 flops.
     - high
     - The ECO swaps the new flops to scan flops and stitches them into the eight chains by location, balanced at
       about 1,860 flops. Removed flops leave their chains.
     - scan flush of every chain of the ECO netlist; chain lengths in the ECO record
   * - 5.3
     - The pass length was given as about 3,707 cycles. The workload run requires the exact figure, which kills the
       LMS drain mutant, and it is 3,705 if the LMS starts on the last decimated word and 3,707 if it starts at the
       end of the run's last slot.
     - medium
     - The LMS starts on the last decimated word. The pass grows by 33 cycles to 3,705, which the release 1.1
       testbench requires exactly, and which is the ECO's own target.
     - bench run workload on the patched RTL; mutants on the patched RTL
   * - 5.4
     - The ECO had no clock step. The analysis data gate's sinks grow by about 1,580, and release 1.0 has 26.6 ps of
       insertion delay and 17 ps of skew to spare.
     - medium
     - The new flops hang on the nearest leaf nets of the existing tree, with a buffer of the leaf's type added on
       the same parent net where a leaf's load would exceed 1.0's largest.
     - clock report with insertion delay, mode match and skew on the ECO database
   * - 5.5
     - The rotation offset of two slots named no reference. Counted from the run's start, outputs fall on the same
       phase in both releases, and an offset there would start outputs on rail b_i, swapping streams a and b. The
       write side's extra cycle was not stated.
     - low
     - The offset is stated from sample 0 of each read, and the write delay of 13 cycles is stated.
     - bench run wide, which compares every decimated word of a pass with the model
   * - 5.6
     - The region's 3,984 um2 did not follow from the bands of section 6.2 (85.3 to 116.1 um), which give
       3,913 um2.
     - low
     - Section 6.2 carried an older floorplan's figures. It now gives the built floorplan's bands (85.6 to
       117.2 um) and macro places, from which the region's 3,984 um2 follow.
     - floorplan check on the ECO placement
   * - 5.7
     - The flop count of section 5 and the analysis row of the pass budget in section 2.3 were not carried
       forward, and the partial sum and carry's two new bits were left out of the flop count.
     - low
     - Section 10 gives the flop count (1,584 more) and the analysis row (about 1,110 cycles) of release 1.1.
     - cell count of the ECO netlist in its run record

The reviewer also checked and found sound the coefficients and their sum, the 33-bit width, the filter's response,
the adder tree depths, the number of zero slots, the latency and update loop bounds, the mode match and the reset
specification. IR drop, the SLVT share and hold on the new flops could not be judged from the plan and are left to the
ECO's sign-off.

6 Release 1.2 review
====================

The plan's section on release 1.2 was reviewed before its RTL by a reviewer who had no part in it and was given only
the requirements, the plan and the interface specification. The findings are listed in the following table with the
plan's fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6.1
     - The standard cells' goal needs 4.5 mW, and the measures were predicted at exactly 4.5 mW before their own
       costs. The circular lines still drive every entry's data pin on each word, the entry gates are clocked on
       every advance, and the read multiplexers switch with the pointer, so P2 nets about 3.1 mW at best. P3's
       threshold part is bounded by the 0.3 mW of leakage in all standard cells.
     - high
     - P2 is judged line by line at placement with the workload's activity, net of its gates, multiplexers and
       write bus, and a line that does not pay is dropped. A fifth measure, P5, narrows the enables of pipelines
       whose gates open more often than their results are taken. A target still missed after three attempts stays
       listed with its best figure and cause.
     - power breakdown at placement per measure; power breakdown on the routed database
   * - 6.2
     - Without P1 the total is about 83.4 mW, so 79.1 mW is reached only through the clock energy that the SRAM
       views charge on idle edges, which a real SRAM saves internally. The silicon saving is about 5%.
     - medium
     - The plan and the records give the total with and without the gated macros' idle-edge energy, and state
       that the target holds on the kit's views.
     - power breakdown on the routed database, both totals in the run record
   * - 6.3
     - The gate's place was contradictory. As a tree sink, the macro pin lands one gate and wire stage after the
       registers, which breaks the skew limit beyond 17 ps and costs hold at every macro input. In the old
       buffer's place beside the tap, the gate's clock is early by the gate and the wire to the macro, against
       20 ps of local skew in the stage budget.
     - medium
     - The gate stands beside its macro's clock pin and is the macro's driver. The tree script times the macro pin
       through the gate when it chooses the tap and the gate's size, so the pin lands at the mean register arrival
       as in release 1.1, and the enable meets a clock one gate delay early, which the stage budget now carries.
     - clock report at the tree and after routing; setup of the enable paths at SS; hold at the macro inputs at SS
       and FF; hold buffer count
   * - 6.4
     - A unit proof of a circular line against its shift form fails across a core reset in mid-traffic: the
       pointer returns to zero while the contents stay, so the stale words leave in another order (C against G on
       the error line).
     - medium
     - Each line is proved equal to its shift form once N - 1 advances have passed since the last reset. The stale
       words reach no port: the main line's fall within the samples that are not sent, the basis and oscillator
       lines' within the zero correction of the first 64 samples, and the capture side's within the wait after a
       reset.
     - unit proofs with that condition; lockstep bench on every testbench run, the reset runs included
   * - 6.5
     - P3 runs after detailed routing, so it cannot be judged at placement or global route.
     - low
     - P3 is judged on the routed database, before and after its stage, split into leakage and the rest.
     - power breakdown before and after the P3 stage
   * - 6.6
     - The project's own IR drop script in shift was read as a copy of a sign-off check, and shift clocking is
       unchanged.
     - low
     - Not taken. The sign-off's IR check judges the func_a workload only, and the specification's 2.5% holds in
       every mode, so the project measures the drop of its shift activity itself. The plan states that shift
       clocking is unchanged but for the new gates, which are open in shift.
     - shift power and IR report on the routed database

The reviewer also worked through and found sound the output timing of every circular line and the basis line's middle
tap, stalls and back-pressure, stale contents and the four-state start, macro reads across clock switches, state
changes and resets, scan shift and capture with the new gates, the stage budget against the read multiplexers, P1's
predicted saving, and every sum of the section. The timing of the circular lines holds because the alignment delay
takes its input from the main line's output register.

7 Release 1.3 review
====================

The plan's section on release 1.3, the 1.125 GHz grade, was reviewed before its layout by a reviewer who had no part
in it and was given only the requirements, the plan and the interface specification. The findings are listed in the
following table with the plan's fix. The last row is the check of the circular lines' stale words that release 1.2
left open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1
     - The plan kept every target of release 1.2, whose standard cells' goal was 40.52 mW. Scaled by frequency
       alone, release 1.2's 38.15 mW becomes 40.40 mW at 888.89 ps, so that goal fails at the new period with any
       added cell, or is silently replaced by 42.4 mW.
     - medium
     - Release 1.2's power goals are replaced by release 1.3's, stated as release 1.2's energy per sample plus 5%:
       70.5 mW in the mode A workload, 42.4 mW in its standard cells and 35.1 mW in mode B. Every other target of
       release 1.2 stands. The records give the standard cells' power against release 1.2's scaled figure.
     - power goals of the sign-off in mode A and in the mode B power run
   * - 7.2
     - The SLVT headroom of S1 was counted on release 1.2's recovered layout (8.2%). Before its recovery that
       layout already held 21.0%, so S1 can reach the limit, and with the recovery off the routed layout would
       be signed off at that share.
     - medium
     - The share is held on the layout that is signed off, 11_vt_recover, by the project's check of the SLVT
       share. The recovery stops the flow when its own check fails, so no unrecovered layout can pass for it, and
       the records give the share before and after the recovery. VT_RECOVER = 0 is no release setting at
       888.89 ps.
     - make check-cells on the routed layout; share before and after in the run record
   * - 7.3
     - S5 closes the status port path from m_sts_tready with 30 ps from swaps and 3 ps from sizing, but the
       status FIFO entries need 17.3 ps with 18.5% LVT left on their paths, and the same port path moved by
       13.2 ps between release 1.2's two layouts with no cell made faster.
     - medium
     - Every port path is judged on the new layout with its own constraints before routing is accepted. A port
       path that still misses takes a register copy inside its own stage (the advance register beside u_tx_in,
       or both next states of the status valid computed ahead of a final multiplexer), never a new stage. On
       release 1.3's layout the status FIFO entries have 15.2 ps at SS on the flow's extraction, and no port
       path is among the sign-off's worst, so no copy was made.
     - sign-off port budgets in func_a; closure reading of the release 1.3 layout; lockstep bench
   * - 7.4
     - The update loop's 24-bit accumulate is tighter than the plan said: on release 1.2's layout before its
       recovery the stage after the LMS shifted terms, which is the accumulate, read +3.8 ps at 888.89 ps, under
       the recovery's margin, on paths 25 cells deep.
     - medium
     - The increment accumulators (u_increment.acc_i and acc_q) are judged as a group of their own in the closure
       reading of the new layout. The loop stays at 7 stages. A move of the clamp select into the shifted stage
       is held in reserve. On release 1.3's layout the accumulators have 15.4 ps at SS on the flow's
       extraction, so the move was not made.
     - closure reading of the release 1.3 layout; make latency (loop depth 7)
   * - 7.5
     - S4's gain was set against 39 ps, but the weighting groups miss by 32.0 ps and the margin is 10 ps, so
       42 ps is needed.
     - low
     - Corrected. The predicted 58 ps still covers it.
     - plan section 12.4
   * - 7.6
     - The plan gave the circular lines' read multiplexers over 300 ps of slack, a figure that no record holds.
       The main line's multiplexer is 33 to 1 with a 6-bit pointer fanned out to 1,056 inputs, about 8 or 9
       levels.
     - low
     - The plan cites the slack measured on the release 1.3 layout: 55.9 ps at the main line's output register,
       384.1 and 348.7 ps at the basis and error lines'.
     - setup to u_main_delay.u_line.data_out on the routed layout, func_a at SS
   * - 7.7
     - S3 moves registers between stages, which the equivalence checker cannot match, so "matched by unit only"
       is wrong.
     - low
     - A moved register rests on the lockstep bench and, where it is written, a unit proof as for the circular
       lines. S3 is written only if S1 leaves its groups failing.
     - lockstep bench; unit proof where S3 is written
   * - 7.8
     - A core reset in mid-traffic leaves words in the circular lines' entries that were written before it, and
       the output reads them until the line has advanced once for every entry. A consumer that took such a word
       would send or store data that the shift form never held.
     - medium
     - A checker bound into the design marks every entry stale at a core reset and clears the mark when the entry
       is written. The mark travels with the word through its consumer's registers, and the checker fails when a
       stale word is pushed into the converter buffer from the main line, applied as correction within 46
       advances from the basis and oscillator lines, or written to a capture bank from the capture lines. No run
       takes one. The masks are the main line's 35-advance priming, which has no spare advance, the 64-sample
       settle of the correction, and the reset of the capture sample pipeline.
     - make bench-runs and make lockstep, which compile the checker; make line-stale-fails on copies of the RTL
       with each mask removed

8 Release 1.4 review
====================

The plan's section on release 1.4, the spare cells and the metal-only change, was reviewed by a reviewer who had no
part in it and was given only the requirements, the plan and the interface specification. The reviewer timed the
first base layout with the stand-alone timer and the kit's Liberty files. The findings are listed in the following
table with the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1
     - The change reaches each of the 15 FIFO slots that can take a response word, for bit 11 and for bit 4, so it
       needs 30 AO21-type gates. The 14 clusters of u_packet held 28 AO21, and only 20 of the 30 slot flops found
       one within the 18.9 um reach. One shared readback net per bit already feeds the 15 slot multiplexers.
     - high
     - Synthesis keeps the status FIFO as a module, and the script mends a changed module input at its own net,
       with the base's function ORed or ANDed with one net of the patched cone (plan, section 13.3). The change
       then reaches 2 cut nets and 2 new registers. The script fails when a type runs out among the free spares.
     - the ECO's map log (end points, spares by type); the ECO record
   * - 8.2
     - A used spare flop's scan link gains the new register's loads and is routed again. In the base 45 of 85 such
       nets, and clear_sticky's output net, have wires on M5 to M7, which the change must hold.
     - medium
     - The script reuses only nets that lie off the held layers, reaches a register through a copy of its
       function that does where its own net does not, takes only spares whose tie and scan nets lie off them, and
       fails naming any touched net that does not, and a cut net's new term goes in at an input of its driver
       where the cut net lies on a held layer. A V1 via lands on an M1 pad, so M1 changes with the pins the change
       reaches. The base routes a tenth of its nets on M5, bit 11's driver inputs among them, so M5 and V4 join
       the change's layers, and V5 to V9 and M6 to M9 are held.
     - the ECO's map log; make eco-report; the sign-off's frozen layers
   * - 8.3
     - A clamp detector fed from the sum alone holds its value while the path stalls, fires while correct is 0
       (CONTROL.identify with correct off, x = 32,767 and z = +1), and reads the stale low-pass taps of the first
       98 advances after a reset.
     - high
     - Each rail's pulse is advance & correct & a clamp on that rail, registered on the ungated core clock with a
       synchronous reset and no hold term, and the flag takes the OR of the two (interface specification of the
       change, section 4.3).
     - testbench of the change: a burst that ends on a clamped sample then a clear, full-scale input with
       correct off, the first samples after reset; the four-state reset check
   * - 8.4
     - The cycle in which a clamp becomes visible, and the outcome of a clamp and a clear in the same cycle, were
       not written down.
     - medium
     - The interface specification of the change gives the visibility cycle from the port handshakes and the
       outcomes of a clear, a soft reset and rst_n (section 4.3). A pulse in the clear's own cycle survives the
       clear, as bits 8 to 10 do.
     - testbench of the change: reads around the first cycle allowed, a clear and a clamp in one cycle
   * - 8.5
     - The ties drove 15 inputs, not 14: the script moved to the next tie only after the load reached 14, so a
       cluster's 37 inputs split 15, 15 and 7.
     - low
     - A cell moves to the next tie before its inputs would pass 14, which gives 12, 14 and 11.
     - scripts/check_spares.py, which fails on a tie with more loads than the fanout
   * - 8.6
     - Step 1 mapped the whole patched RTL onto the spare types, which bars the flops and changes the structure at
       almost every end point, so step 2 would rest on random patterns alone.
     - low
     - The patched RTL is synthesized with the base's settings, and only the change's logic is mapped onto the
       spare types. End points that are equal on every pattern but nearly constant are listed, and the sign-off's
       equivalence runs decide them, since the patterns cannot prove an end point unchanged.
     - the ECO's map log; equivalence and RTL comparison in the ECO's sign-off
   * - 8.7
     - A used spare flop's output is not open: it drives the next scan input, and after the change the flag and
       the pulse capture functional values where the base captured 0, so capture patterns of the base mismatch at
       those two chain positions.
     - low
     - The plan states it, and capture patterns are written from the ECO netlist. The chains and their lengths do
       not change.
     - scan shift through every chain of the ECO netlist

The reviewer worked the clamp pulse's crossing at SS (262 ps over 150 um with two spare buffers, 332 to 351 ps over
210 um with three or four, against 842 ps), hold at FF on the shortest new path (about 11 ps left), the constants (none
needed), the SLVT share (it can only fall) and the spares' power (0.014 mW of leakage at SS and 0.29 mW of clock power,
within the 0.5 mW margin), and found no fault there. The clock power is above the plan's 0.2 mW estimate, and the plan
now gives the reviewer's figure.

9 Review of the function mends
==============================

The mends of release 1.4's function (runs record 33) change the plan's capture scheduling and the configuration
path's write queue, so the changed plan and interface specification were reviewed by a reviewer who had no part in
them and was given only the requirements, the plan and the interface specification. The findings are listed in the
following table with the fix. Where the fix is text alone, the RTL already behaved as the text now says.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9.1
     - A WRITE_SET to state s followed at once by WRITE_REG STATE = s. The queued write reaches the store one cycle
       later than before, and the state load, which has priority, loads the old set s before the write lands.
     - medium
     - The last word of a WRITE_SET goes straight into the write data register when it is free, and a state load
       waits for the set writes of earlier packets, also when they wait behind the LMS (interface specification,
       section 5).
     - bench run config,write_sets,state_order (set and state back to back, and the pair swept round a pass's LMS
       read and store)
   * - 9.2
     - No bound is stated on how long a complete WRITE_SET can wait. The next WRITE_SET's first data word comes two
       cycles after the last one, and the assembly buffer must be free within the next WRITE_SET's nine words.
     - low
     - Not fixed. A read's fill comes from the packet unit's own read buffer, and the store port serves each
       access in three cycles, so the reviewer's worst case found is four cycles of wait. No proof covers every
       mix of packets, so the weakness stays listed in the README.
     - bench run config,write_sets,state_order (storms of legal packets)
   * - 9.3
     - With CONTROL.identify at 1 and a request waiting, STATUS bit 0 was said both to read 0 between passes and to
       stay 1 until the request's store.
     - low
     - The gap is stated for the case with no request waiting.
     - no bench run
   * - 9.4
     - A soft reset after a kept request: its effect on the request and on bit 0 was not stated.
     - medium
     - A soft reset drops a waiting request, and bit 0 reads 0 as the next word after it.
     - no bench run
   * - 9.5
     - The cycle at which a pass with a load after its capture is discarded was not stated, so the next window's
       start, and the estimate's margin to it, could not be worked out.
     - medium
     - The discard takes place when the store would have come, and the next window arms after it.
     - no bench run
   * - 9.6
     - A soft reset while the gain divider runs: whether the estimate in progress survives was not stated.
     - low
     - A soft reset drops the estimate in progress too.
     - no bench run
   * - 9.7
     - The order of a READ_REG response behind a waiting READ_SET was not stated.
     - medium
     - Each read takes its register word and reserves its response words in the cycle after its header, so
       responses leave in packet order.
     - bench run config,write_sets,state_order (READ_SET responses in packet order)
   * - 9.8
     - The second capture and decimated banks no longer overlap any work, which the plan did not record.
     - low
     - The plan states it and the reason (a capture beside the analysis ends void).
     - none needed
   * - 9.9
     - The pass budget's totals were 3,760 and 3,810, against a sum of 3,762 and 3,812.
     - low
     - Corrected.
     - none needed
   * - 9.10
     - The clock switch's reopening bound named H ambiguously when the last handshake came before the third edge.
     - low
     - H is the later of the third core edge and the last handshake.
     - no bench run; the bounds were counted in a simulation of 40 switches
   * - 9.11
     - A host that polls registers often enough discards every capture window, so no pass completes.
     - low
     - The interface specification gives the interval, D + 577 cycles.
     - none; a host rule

10 Review of the state-load order
=================================

Release 1.5 holds a state load behind the set writes of earlier packets, so that a WRITE_SET and a STATE write to its
state are served in packet order also when the write waits behind the LMS engine (runs record 34). The changed rows of
the interface specification were reviewed by a reviewer who had no part in them and was given only the requirements,
the plan and the interface specification. The findings are listed in the following table with the fix. Each fix is
text alone, because the RTL already behaved as the text now says.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10.1
     - A WRITE_SET waits behind the LMS, and a STATE write to another state has its data word in the cycle before the
       pass's store. The load now comes after the cycle in which the store would have come, so the rule that decides
       the discard in that cycle read both ways.
     - high
     - While a STATE change waits for its state load, the store waits too, and the pass is discarded in the cycle
       after that load (section 3.3).
     - bench run config,write_sets,state_order (passes discarded before the store's cycle, applied from it)
   * - 10.2
     - A soft reset while a set write and a state load wait for the store: whether they are still made was not
       stated.
     - medium
     - They are still made, in packet order, because the soft reset leaves the store and the packet unit alone.
     - no bench run
   * - 10.3
     - A WRITE_SET to the current state waits behind the LMS, and a STATE write to another state follows. Which
       state was current when the write landed was not stated.
     - low
     - The write is to the set of the state that the STATE writes before it select, so the actuator loads the new
       set, and then the next state's set.
     - no bench run
