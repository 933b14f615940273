.. ------------------------------------------------------------------
.. README.rst  Testbench vectors of the release 1.1 analysis filter
.. ------------------------------------------------------------------

====================================
Release 1.1 identification vectors
====================================

1 Origin
========

The ``.hex`` files in this folder are written by ``model/make_vectors.py`` together with the release 1.0 vectors one
folder up, and ``python3 model/make_vectors.py --check`` compares both folders. They must not be edited by hand. The
file formats, the bench sequence and the rule that the word read back must equal one of the 64 expected lines are
those of the identification cases in Testbench vectors, section 3.

2 Case
======

The case ident_wide runs one identification pass of release 1.1 on a wide carrier, so that the decimated words and the
increments exercise the 43-tap analysis filter across the whole subband. Its settings are listed in the following
table.

==========  ============  ============  =======  ===================  =====================  =======================
Case        Loop phase    LMS register  CONTROL  Set before the pass  Input                  GAIN_EST after the pass
==========  ============  ============  =======  ===================  =====================  =======================
ident_wide  -135 degrees  0x74          0x5      none (valid clear)   13 tones, 0 +/- 0.094  line 5 of the config
==========  ============  ============  =======  ===================  =====================  =======================

The input repeats every 64 samples and holds one carrier of 13 equal tones on the 64-sample grid, from -6/64 to
+6/64 of the sample rate, at an rms of 0.25 of full scale (peak code 15,396). The subband sits at +fs/4. With the set
invalid the correction is zero, so the converter words equal the input samples.

3 Analysis filter
=================

The decimated words follow release 1.1. Output k of each mixed stream m is

    D(k) = sat16((sum_j c[j]*m(4k + 21 - j) + 2^15) >> 16),   j = 0 to 42

with m = 0 outside samples 0 to 511. The coefficients are symmetric, and c[0] to c[21] are 2, 4, 6, 6, -1, -20,
-56, -108, -168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304, 5369, 6254, 6840 and 7044 (c[21] is the centre,
and the sum is 65536). Words 0 to 11 and 246 to 255 hold outputs whose filter span leaves the capture.
