--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -202,7 +202,8 @@
 =======  =========  ===========================================================  ============
 Address  Name       Fields                                                       Reset
 =======  =========  ===========================================================  ============
-0x00     ID         read only, 0x4450_0100 + SUBBANDS
+0x00     ID         read only, 0x4450_0110 + SUBBANDS, with the metal revision
+                    (1) in bits 7:4
 0x01     CONTROL    bit 0 correct, bit 1 identify, bit 2 gain_track               0
 0x02     STATE      bits 5:0 power and temperature state                          0
 0x03     ALIGN      bits 7:0 alignment delay D                                    0
@@ -213,12 +214,57 @@
 0x07     GAIN       bits 15:0 I, bits 31:16 Q of the configured inverse gain      0x0000_4000
 0x08     STATUS     read only: bit 0 pass busy, bits 2:1 capture banks full,
                     sticky bits 8 response_dropped, 9 packet_error,
-                    10 capture discarded
+                    10 capture discarded, 11 output_clipped (section 4.3)
 0x09     PASSES     read only: bits 15:0 passes applied, bits 31:16 passes and     0
                     captures discarded
 0x0A     GAIN_EST   read only: the inverse gain in use, laid out as GAIN
 =======  =========  ===========================================================  ============
 
+4.3 Output clamp flag
+---------------------
+
+STATUS.output_clipped is set by a sample whose final sum x(m) + z(m) lies outside -32768 to 32767 on the I or the Q
+rail, so that sat16 clamps it (section 2.2). It is cleared by rst_n and by a COMMAND with bit 2, and a soft reset keeps
+it, as for the other sticky flags. A sample that leaves unchanged never sets it. These are samples 0 to 63 after a core
+reset and every sample whose step, defined below, falls while CONTROL.correct is 0.
+
+The flag follows the step that moves sample k into the actuator's output register, one step before the sample enters
+the output buffer. The cycle of that step, S(k), is the first cycle after the s_tx handshake of sample k + 34 in which
+s_tx_tready is high, whether s_tx_tvalid is high or not. A READ_REG of STATUS whose header is handshaked on s_obs in
+cycle h returns bit 11 set exactly when a clamped sample k has c <= S(k) <= h - 1. Here c is the cycle of the last
+COMMAND header with bit 2 before h, or the core reset when there was none. A clamp is therefore visible to a read
+handshaked in cycle S(k) + 1 or later, and not to one handshaked in cycle S(k) or earlier. CONTROL.correct applies to
+sample k when the data word of the WRITE_REG that set it was handshaked before cycle S(k).
+
+Sample k - 1 enters the output buffer in cycle S(k), and sample k leaves on m_dac in cycle S(k) + 2 or later. A read
+handshaked in the cycle before the m_dac handshake of sample k, or later, therefore always sees the clamp. When
+m_dac_tready is high in every cycle in which m_dac_tvalid is high, sample k - 1 leaves in cycle S(k) + 1 exactly, and
+the first read that sees the clamp is the one handshaked in the same cycle as sample k - 1 on m_dac. Under continuous
+input and a ready converter, S(k) is 35 cycles after the s_tx handshake of sample k, so the clamp is first visible 36
+cycles after that handshake, one cycle before sample k leaves. Back-pressure on m_dac delays the flag only by delaying
+the steps, so the flag can be set long before sample k - 1 leaves. A sample held in the pipeline at the end of a burst
+sets the flag as well, once sample k + 34 has been accepted and the path has stepped.
+
+A clock switch (section 7) can take one step in its first cycle, after s_tx_tready and s_obs_tready have fallen. When
+the cycle S(k) found as above is the first cycle after the ports reopen, the step of sample k was that one, and a read
+handshaked in cycle S(k) already returns the clamp.
+
+The flag's behaviour at a clear, a soft reset and a reset is listed in the following table, with c the cycle of the
+COMMAND header's handshake.
+
+=================================================  ============================================================
+Case                                               Outcome
+=================================================  ============================================================
+A clear and a clamp in the same cycle, c = S(k)    The clamp wins and the flag stays set, as the event of every
+                                                   sticky flag wins over a clear in the same cycle.
+A clear after the step, c > S(k)                   The clamp is cleared.
+A READ_REG as the next word after a clear          Returns bit 11 set only for a clamp with S(k) = c.
+A soft reset, also with c = S(k)                   The flag keeps its value, and clamps go on setting it because
+                                                   the main path runs on.
+rst_n                                              The flag is cleared. Samples 0 to 63 after the release leave
+                                                   uncorrected, so sample 64 is the first that can set it.
+=================================================  ============================================================
+
 5 Shared resources and ordering
 ===============================
 
