.. ------------------------------------------------------------------
.. interface.rst  Ports, registers, packets and stream behaviour
.. ------------------------------------------------------------------

=====================================
Fordyce-DPD interface specification
=====================================

Fordyce-DPD adds a band-limited correction to the transmit samples of one chain and identifies that correction from the
observation stream. Every stream is AXI4-Stream on the core clock. A sample carries I in ``tdata[15:0]`` and Q in
``tdata[31:16]``, both two's complement with a value of code / 2^15. This document gives what is visible at the ports and
in the registers, fully enough to verify the block from outside.

1 Ports
=======

The ports are listed by interface in the following table.

==================  =====  =====  ==========================================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================================
clk_rf              in     1      mode A source, 1.125 GHz (1.0625 GHz in the slower grade)
clk_bb              in     1      mode B source, 491.52 MHz, asynchronous to clk_rf
scan_clk            in     1      tester clock, 100 MHz, shift only
rst_n               in     1      asynchronous reset, active low
clk_sel             in     1      asynchronous source select, 0 selects clk_rf
test_mode           in     1      1 routes scan_clk to both source branches
scan_en             in     1      scan shift enable
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
s_tx_tdata          in     32     transmit sample from crest reduction
s_tx_tvalid         in     1
s_tx_tready         out    1
m_dac_tdata         out    32     corrected sample to the converter interface
m_dac_tvalid        out    1
m_dac_tready        in     1
s_obs_tdata         in     32     observation sample, or configuration word when s_obs_tuser is 1
s_obs_tuser         in     1      marks a configuration word
s_obs_tlast         in     1      ends a configuration packet
s_obs_tvalid        in     1
s_obs_tready        out    1
m_sts_tdata         out    32     response word
m_sts_tlast         out    1      ends a response packet
m_sts_tvalid        out    1
m_sts_tready        in     1
==================  =====  =====  ==========================================================

2 Main path
===========

2.1 Flow
--------

The main path steps once for every accepted input sample. It advances in a cycle only when its input register holds a
sample and the two-word output buffer will have room for the sample that leaves the pipeline, counting the word in
flight. s_tx_tready is high while the input register is empty or is being emptied in the same cycle. m_dac_tready has no
effect on s_tx_tready except through the output buffer, so a converter that waits for m_dac_tvalid before it raises
m_dac_tready does not stop the path.

The pipeline holds 35 samples after the input register. A sample leaves only when a later sample enters, so the last 35
samples of a burst stay inside until the stream resumes. The first 35 samples that leave after a reset are not sent.
Under continuous input and a ready converter, a sample leaves on m_dac 37 cycles after its handshake on s_tx, and one
sample is sent every cycle.

2.2 Correction
--------------

The output sample m is

    y(m) = sat16(x(m) + z(m))

per rail, where z(m) is the sum of the subband corrections. Samples are numbered from 0 at the first sample accepted
after a core reset. The correction is zero while CONTROL.correct is 0 and for samples 0 to 63, because the filter
history is not defined until then. For each
subband the correction is formed in the following steps, with the rounding written as (v + 2^(k-1)) >> k and sat_N
clamping to N-bit two's complement.

#. Basis terms, 12 bits a rail, value code / 2^11, from x(n): with p = xi^2 + xq^2,
   m2 = min((p + 2^14) >> 15, 65535) and m4 = min((m2^2 + 2^14) >> 15, 65535),
   the cubic term c = sat12((x*m2 + 2^18) >> 19), the fifth-order term f = sat12((x*m4 + 2^18) >> 19) and the cubic term of
   the previous sample.
#. Weighting with the three complex coefficients w_k (16 bits a rail, value code / 2^13):
   u = sat16((sum_k w_k*phi_k + 2^8) >> 9), complex products exact.
#. Mix down with the numerically controlled oscillator of the subband: phase P(0) = 0 and P(n) = P(n-1) + F mod 2^24,
   where n counts accepted samples from the core reset and F is the subband's frequency word in force at the step that
   adds it. That step is S(n - 22) of section 4.3, so a newly written NCO0 or NCO1 word first enters P(n) for the first
   sample n whose cycle S(n - 22) follows the handshake of the WRITE_REG's data word. The table index is P[23:14]; the
   table holds floor(32767*cos(2*pi*i/1024) + 0.5) and the same for sine.
   vi = sat16((ui*cos + uq*sin + 2^14) >> 15), vq = sat16((uq*cos - ui*sin + 2^14) >> 15).
#. Low-pass filter with 23 fixed taps h, symmetric, with h[0] to h[11] equal to -83, -159, -210, -168, 43, 480, 1153, 2010,
   2933, 3765, 4344 and 4552 (sum 32768): lp(m) = sat16((sum_k h[k]*v(m+11-k) + 2^14) >> 15).
#. Mix up with the phase P(m) that mixed sample m down:
   zi = sat16((lpi*cos - lpq*sin + 2^14) >> 15), zq = sat16((lpq*cos + lpi*sin + 2^14) >> 15).

The filter's response is 1.03 dB down at 0.034 of the sample rate from the subband's center and at least 40 dB down
beyond 0.127 of the sample rate, so carrier energy outside the subband does not enter the correction.

3 Identification
================

3.1 Pass
--------

A pass captures 512 consecutive observation samples with their aligned inputs, filters the basis terms and the error
into each subband, decimates by four and fits an increment to the applied coefficients. The stored set of the captured
state becomes the applied set plus the increment, and the actuator loads it at once. A pass runs whenever
CONTROL.identify is 1, and otherwise on a capture request. A request that arrives while another is still waiting for its
window merges with it, so four requests back to back give one pass. A capture window arms only when no pass is in
flight, that is after the previous pass's store or discard. The capture's tail, a full capture bank, the analysis, a
full decimated bank and the LMS all count as in flight. A request made during a pass is kept and served by the first
window after that pass's store or discard, and a soft reset drops it. A pass is timed from its first captured sample, so
a request made early in another pass waits for that pass's store first. The two capture banks are filled in turn, and a
capture never overlaps the analysis of the previous one.

Step S(k) (section 4.3) writes sample k, the sample that it moves into the actuator's output register, into the
alignment delay. The observation sample of a data beat is paired with the input sample written by the (D + 1)-th most
recent step before the beat's cycle, where D is the ALIGN register (0 to 255). The error is

    e = sat16(((H*y + 2^13) >> 14) - x)

with the complex inverse loop gain H (16 bits a rail, value code / 2^14). Every complete capture window produces an
estimate over its pairs, whatever CONTROL.gain_track is: ``sum(x*conj(y)) * 2^14 / sum(|y|^2)``, truncated toward zero
and saturated to 16 bits a rail. A capture whose sum of ``|y|^2`` is zero leaves the estimate as it was. H is the latest
estimate while CONTROL.gain_track is 1 and an estimate has been produced since the last rst_n or soft reset, and the
GAIN register otherwise. An estimate is ready only after its own capture, so it acts from the next capture on. A soft
reset drops the estimate, and one still being computed, in its own cycle, and a READ_REG of GAIN_EST as the next word
after the soft reset COMMAND returns GAIN. Scaling the observation by 1/G, and not the input by G, makes the fitted
increment independent of the loop phase.

3.2 Capture window
------------------

A capture waits for D + 64 qualifying cycles and then takes 512 qualifying cycles. A cycle qualifies when it carries an
observation data beat and a main path step, and no configuration word, coefficient load, soft reset or clock switch. Any
other cycle restarts the wait. The window runs from the cycle after the wait's last qualifying cycle, and from there a
cycle that does not qualify discards it. The window latches the power and temperature state and the coefficient load
count. A new coefficient set of any origin therefore never meets a capture taken with the old one. Every
configuration word restarts the wait or discards the window, so a host that polls registers more often than once in
D + 577 cycles keeps every capture from completing.

STATUS bit 10 is set by discarded capture windows only, and each discarded window adds one to PASSES bits 31:16. A pass
discarded after its capture (section 3.3) counts in PASSES bits 31:16 alone. A soft reset counts a running window as
discarded, and a pass that it stops after the capture is counted nowhere. A discard shows in STATUS bit 10 and in PASSES
to a READ_REG handshaked two or more cycles after the cycle that caused it. A clear handshaked in that cycle or the next
leaves bit 10 set. A READ_REG of STATUS as the next word after a COMMAND that both clears and discards a window
therefore reads bit 10 as 0, and later reads return it as 1.

3.3 Analysis and update
-----------------------

The analysis reads each capture twice, mixing two streams a read into every subband with a phase that restarts at zero
on each read: phi1 and phi2 first, then phi3 and the error. Basis terms are widened to 16 bits (code << 4). Each
mixed stream m(n) passes a low-pass, evaluated at every fourth sample with an empty history at the start of each read
and zeros after sample 511. In release 1.1 the low-pass has the 43 taps c[t] of the Fordyce-DPD implementation plan,
section 10.2 (the actuator's filter applied twice):

    D(k) = sat16((sum_t c[t]*m(4k + 21 - t) + 2^15) >> 16),   t = 0 to 42, k = 0 to 127

In release 1.0 it is the actuator's 23-tap filter:

    D(k) = sat16((sum_t h[t]*m(4k + 11 - t) + 2^14) >> 15),   t = 0 to 22, k = 0 to 127

The filter keeps carrier-band distortion, which the actuator never corrects, out of the fit. The table register of
the analysis oscillator holds cosine 32767 and sine 0 from the second cycle of each run until the run's first read in
release 1.1, and is undefined until the first read of the first run in release 1.0. Before that read the mixers see
only zeros, so the value changes no output.

The LMS engine starts each pass from a zero increment dw (24 bits a rail, value code / 2^21) and runs 1 to 8 iterations
over the 128 samples, with a step of 2^-s. For a decimated sample with terms a_k and error e:

    r  = sat18((sum_k dw_k*a_k + e*2^21 + 2^18) >> 19)
    dw_k <- sat24(dw_k - ((r*conj(a_k) + 2^(2+s)) >> (3+s)))

The residual of a sample is formed with the increments that include the updates of all samples up to four before it. The
lag counts across the boundary between iterations, which follow each other without a pause. A pass takes NCO0 and NCO1
as they stand when its analysis starts, and LMS as it stands when its iterations start. Both moments fall between the
end of its capture and its store. The new stored set is sat20(stored + ((dw + 8) >> 4)) per rail, where stored is zero
for a state that has never been written. The actuator takes sat16((set + 8) >> 4) of each value.

A pass is discarded, and nothing is stored, when a coefficient load happened after its capture window began. The discard
takes place in the cycle in which its store would have come, and the next window arms after it. While a STATE change
waits for its state load, the store waits too, and the pass is discarded in the cycle after that load. A STATE write of
another state whose data word comes before the cycle of the store therefore discards the pass, unless a later STATE
write returns to the loaded state while the load waits. No load is made then (section 5), and the store goes ahead.

3.4 Coefficient sets
--------------------

The store holds 64 sets, one for each power and temperature state, in 256-bit words. Each value is 20 bits, value code /
2^17, at bit offset 20*(6s + 2k + r) for subband s, term k (0 for the cubic, 1 for the fifth-order and 2 for the lagged
cubic term) and rail r (0 for I). An LMS store writes bits 255 to 240 as zero, and a WRITE_SET writes them as given. A
WRITE_SET or an LMS store marks the set valid. A set that has never been written since reset is invalid. Selecting its
state loads zero coefficients, and a READ_SET of it returns undefined words. With one subband, an LMS store keeps the
subband-1 fields of the stored word, and writes them as zero into an invalid set.

4 Configuration and responses
=============================

4.1 Packets
-----------

Configuration words ride on s_obs with s_obs_tuser set, and s_obs_tlast ends a packet. s_obs_tlast is ignored on a data
beat. Observation data beats may fall between the words of a packet. The header word holds the opcode in bits 31 to 28,
a tag in bits 23 to 16 and an address in bits 7 to 0, and the other bits are zero. The opcodes are listed in the
following table.

======  ==========  =================================  =========================
Opcode  Name        Words after the header             Response
======  ==========  =================================  =========================
1       WRITE_REG   1 data word                        none
2       READ_REG    none                               header and 1 data word
3       WRITE_SET   8 data words, least significant    none
                    word first; address = state
4       READ_SET    none; address = state              header and 8 data words
5       COMMAND     none; address bit 0 soft reset,    none
                    bit 1 capture request,
                    bit 2 clear the sticky flags
======  ==========  =================================  =========================

A packet of the wrong length or with an unknown opcode is dropped and sets STATUS.packet_error. In WRITE_SET and
READ_SET the state is address bits 5:0. A response repeats the opcode, tag and whole address of its request in the same
fields, and m_sts_tlast marks its last word. A COMMAND with bits 0 and 1 both set makes the soft reset and drops the
capture request. Responses wait in a 16-word status FIFO, which holds the longest response. A read request whose whole
response does not fit in the free space is dropped and sets STATUS.response_dropped. Each read takes its register
word and reserves its response words in the FIFO in the cycle after its header, so responses leave in packet order. The
observation stream is never stalled for a response.

A complete WRITE_SET moves from the assembly buffer to the write data register, which holds it until the store
acknowledges it, so a second WRITE_SET assembles behind it and back-to-back WRITE_SETs are not dropped. A READ_SET waits
behind the writes that came before it, and every set access reaches the store in packet order.

4.2 Registers
-------------

The registers are listed in the following table. Unlisted addresses read as zero and ignore writes.

=======  =========  ===========================================================  ============
Address  Name       Fields                                                       Reset
=======  =========  ===========================================================  ============
0x00     ID         read only, 0x4450_0110 + SUBBANDS, with the metal revision
                    (1) in bits 7:4
0x01     CONTROL    bit 0 correct, bit 1 identify, bit 2 gain_track               0
0x02     STATE      bits 5:0 power and temperature state                          0
0x03     ALIGN      bits 7:0 alignment delay D                                    0
0x04     NCO0       bits 23:0 frequency word of subband 0                         0
0x05     NCO1       bits 23:0 frequency word of subband 1 (reads 0 with one       0
                    subband)
0x06     LMS        bits 3:0 step shift s, bits 6:4 iterations minus one           0x0000_0074
0x07     GAIN       bits 15:0 I, bits 31:16 Q of the configured inverse gain      0x0000_4000
0x08     STATUS     read only: bit 0 pass busy, bits 2:1 capture banks full,
                    sticky bits 8 response_dropped, 9 packet_error,
                    10 capture discarded, 11 output_clipped (section 4.3)
0x09     PASSES     read only: bits 15:0 passes applied, bits 31:16 passes and     0
                    captures discarded
0x0A     GAIN_EST   read only: the inverse gain in use, laid out as GAIN
=======  =========  ===========================================================  ============

STATUS bit 0 is 1 from a capture request, or from the arming of a window under CONTROL.identify, until the store or
discard of that pass, with no gap. A READ_REG of STATUS handshaked as the next word after the request's COMMAND already
returns it as 1. With CONTROL.identify at 1 and no request waiting, it reads 0 in one cycle between passes, the cycle
after the store or discard. A READ_REG of STATUS as the next word after a soft reset returns bit 0 as 0. Bit 1 + b is
set when a capture's last sample has been written to bank b and cleared when the analysis has read that bank. Captures
fill banks 0 and 1 in turn, from bank 0 after rst_n or a soft reset. Both PASSES counts wrap at 2^16.

4.3 Output clamp flag
---------------------

STATUS.output_clipped is set by a sample whose final sum x(m) + z(m) lies outside -32768 to 32767 on the I or the Q
rail, so that sat16 clamps it (section 2.2). It is cleared by rst_n and by a COMMAND with bit 2, and a soft reset keeps
it, as for the other sticky flags. A sample that leaves unchanged never sets it. These are samples 0 to 63 after a core
reset and every sample whose step, defined below, falls while CONTROL.correct is 0.

The flag follows the step that moves sample k into the actuator's output register, one step before the sample enters
the output buffer. The cycle of that step, S(k), is the first cycle after the s_tx handshake of sample k + 34 in which
s_tx_tready is high, whether s_tx_tvalid is high or not. A READ_REG of STATUS whose header is handshaked on s_obs in
cycle h returns bit 11 set exactly when a clamped sample k has c <= S(k) <= h - 1. Here c is the cycle of the last
COMMAND header with bit 2 before h, or the core reset when there was none. A clamp is therefore visible to a read
handshaked in cycle S(k) + 1 or later, and not to one handshaked in cycle S(k) or earlier. CONTROL.correct applies to
sample k when the data word of the WRITE_REG that set it was handshaked before cycle S(k).

Sample k - 1 enters the output buffer in cycle S(k), and sample k leaves on m_dac in cycle S(k) + 2 or later. A read
handshaked in the cycle before the m_dac handshake of sample k, or later, therefore always sees the clamp. When
m_dac_tready is high in every cycle in which m_dac_tvalid is high, sample k - 1 leaves in cycle S(k) + 1 exactly, and
the first read that sees the clamp is the one handshaked in the same cycle as sample k - 1 on m_dac. Under continuous
input and a ready converter, S(k) is 35 cycles after the s_tx handshake of sample k, so the clamp is first visible 36
cycles after that handshake, one cycle before sample k leaves. Back-pressure on m_dac delays the flag only by delaying
the steps, so the flag can be set long before sample k - 1 leaves. A sample held in the pipeline at the end of a burst
sets the flag as well, once sample k + 34 has been accepted and the path has stepped.

A clock switch (section 7) can take one step in its first cycle, after s_tx_tready and s_obs_tready have fallen. When
the cycle S(k) found as above is the first cycle after the ports reopen, the step of sample k was that one, and a read
handshaked in cycle S(k) already returns the clamp.

The flag's behaviour at a clear, a soft reset and a reset is listed in the following table, with c the cycle of the
COMMAND header's handshake.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
A clear and a clamp in the same cycle, c = S(k)    The clamp wins and the flag stays set, as the event of every
                                                   sticky flag wins over a clear in the same cycle.
A clear after the step, c > S(k)                   The clamp is cleared.
A READ_REG as the next word after a clear          Returns bit 11 set only for a clamp with S(k) = c.
A soft reset, also with c = S(k)                   The flag keeps its value, and clamps go on setting it because
                                                   the main path runs on.
rst_n                                              The flag is cleared. Samples 0 to 63 after the release leave
                                                   uncorrected, so sample 64 is the first that can set it.
=================================================  ============================================================

5 Shared resources and ordering
===============================

Where two requests can meet on one resource, the outcome is fixed as listed in the following table.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
State load, LMS access and configuration access    One access a cycle, in that order of priority, but a state
meet on the coefficient store                      load never goes ahead of a set write from an earlier packet.
                                                   While such a write waits, configuration accesses go ahead of
                                                   the LMS, and the load follows the last of those writes. A
                                                   waiting LMS or configuration request keeps its place and none
                                                   is dropped. A state load is made for the state that STATE
                                                   holds when it is granted, so a STATE write that a later one
                                                   replaces while its load waits makes no load of its own, and a
                                                   later write back to the loaded state leaves no load at all.
A write to the set of the state that the STATE     The store is written and the actuator loads the new set,
writes before it select                            which restarts any capture and discards a running pass.
A WRITE_SET of a state, then a STATE write to it   The actuator goes from the old state's set straight to the
                                                   new set, also when the write waits behind an LMS access.
A STATE change during a pass                       The new state's set loads at once, after the set writes of
                                                   earlier packets, and the pass is discarded. Neither happens
                                                   for a STATE write that makes no load (first row).
A STATE change while identification is idle        The new state's set loads at once, after the set writes of
                                                   earlier packets, zero if untrained, unless the STATE write
                                                   makes no load (first row).
A capture request during a pass                    Kept, and served by the first window after that pass's store
                                                   or discard.
A readback with m_sts_tready held low              Responses queue in the FIFO; a request whose response does
                                                   not fit is dropped and flagged.
A configuration word inside a capture window       The window is discarded and restarted.
A soft reset during a pass                         Capture, analysis and LMS return to idle and the pass is
                                                   lost. Stored sets, their valid marks and the actuator keep
                                                   their values, and the main path runs on. Set writes and a
                                                   state load that wait for the store are still served, in
                                                   packet order, as the first row gives.
A register read after a soft reset command         Returns the state after the reset, also when the read is the
                                                   next word on s_obs.
Two configuration packets back to back             Served in order.
=================================================  ============================================================

6 Resets
========

rst_n resets the whole block. It closes both clock gates at once, so the core clock stops, and forces s_tx_tready,
s_obs_tready, m_dac_tvalid and m_sts_tvalid low while it is asserted. With the release of rst_n clear of a clock edge,
s_tx_tready and s_obs_tready rise after the 22nd rising edge of the selected source that follows the release, so the
first transfer can be made at the 23rd. A release within the setup window of an edge can take one edge more, because the
release passes a synchronizer. With test_mode at 1 the ports open after the 20th scan_clk edge with clk_sel at 0 and
after the 22nd with clk_sel at 1. Registers return to their reset values, the stored sets become invalid and the
actuator coefficients become zero. From the core's release on, m_sts_tlast is 0 whenever m_sts_tvalid is 0, while
m_dac_tdata and m_sts_tdata are undefined until their TVALID rises. The soft reset command acts as section 5 says.

7 Clock switch
==============

clk_sel selects the source. The switch runs in the following order.

#. Transfers are still made at the first three core edges after clk_sel changes, and s_tx_tready and s_obs_tready fall
   after the third. A change within the setup window of an edge can take one edge more. From the third edge m_dac and
   m_sts offer only the words that they offered before it, each with its TVALID and data held until its handshake. The
   main path step in flight in the first closed cycle fills the output buffer without an offer. A running capture is
   discarded.
#. Once no offered word is pending on m_dac or m_sts, the core acknowledges. The old source's gate closes after it sees
   the acknowledge.
#. The new source's gate opens after it sees the old gate closed. The core clock then runs from the new source.
#. Let H be the later of the third core edge after the change and the core edge of the last handshake on m_dac or
   m_sts. s_tx_tready and s_obs_tready rise after the 22nd edge of the new source that follows the fourth edge of
   the old source after H, or after the 23rd when the new source's synchronizer resolves late. With clk_rf at 1.125 GHz
   that is 23 to 24 clk_bb edges after H for a switch to clk_bb and 31 to 32 clk_rf edges after H for a switch to
   clk_rf, one edge more for a late synchronizer.
#. m_dac and m_sts offer their waiting words again from the cycle in which s_obs_tready rises, so m_dac_tvalid rises
   with s_obs_tready when a word waits in the output buffer. The main path first steps one cycle after s_obs_tready
   rises.

The root carries no pulse shorter than the high phase of the active source, and no sample is lost or repeated. The
environment must meet four conditions: clk_sel does not change from the rise of rst_n until the ports have opened,
clk_sel then stays for at least 64 cycles of the slower source after each change, the old source keeps running for 64 of
its own cycles after clk_sel changes, and both sinks accept a pending word within 16 cycles. A change of clk_sel in the
first 8 ns after the rise of rst_n can open both source gates for good or leave the switch waiting with the ports
closed. A change while rst_n is asserted is harmless.

In test mode both gates are held open and the root carries scan_clk.
