.. ------------------------------------------------------------------
.. 17_eco_model.rst  Release 1.1 analysis filter in the reference model
.. ------------------------------------------------------------------

=========================================
Release 1.1 analysis filter in the model
=========================================

Stage reached: the reference model only. Release 1.1 replaces the 23-tap analysis filter by the same filter applied
twice (h*h), to answer case S.3 of the design review (section 3), and the actuator keeps its own 23-tap filter. The model carries
both analysis filters, and release 1.0 stays the default of every function, so the vectors and tests of release 1.0
are unchanged. No RTL, bench or layout was run. Every command ran from the repository root with
OMP_NUM_THREADS=2 and OPENBLAS_NUM_THREADS=2::

   python3 model/filter_figures.py
   python3 model/converge.py --signal <signal> --analysis <filter>
   python3 model/converge.py --signal <signal> --analysis <filter> --passes 24
   python3 model/budget.py --compare
   python3 model/make_vectors.py --check
   python3 -m pytest -q tests/

The signals were wide, wide-edge and two-carrier, and the filters 1.0, 1.1 and the 45-tap trial. Every other
setting was the default: 12 passes, loop phases 0, 90, 180 and -135 degrees, step shift 4 and 8 iterations.

1 Filter
========

The model computes the coefficients as round(conv(h, h) / 2^14) from the 23 actuator taps. The two end values round
to zero and are dropped, and the centre rounds to 7045 and is trimmed to 7044, so the 43 taps sum to exactly 65536.
Output k of a mixed stream m is sat16((sum_j c[j]*m(4k + 21 - j) + 2^15) >> 16), with m zero outside samples 0 to
511. A test compares the computed set with the typed one, and the set agrees with 2, 4, 6, 6, -1, -20, -56, -108,
-168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304, 5369, 6254, 6840 and 7044 for c[0] to c[21].

The following table gives the figures of the coefficients, printed by model/filter_figures.py. Droop is the largest
loss against DC up to 0.034 of the sample rate, and attenuation is taken at the worst frequency from 0.127 of the
sample rate to half of it, on a grid of 10^-5. Sum width is the signed width of the tap sum for 16-bit inputs at the
worst sign pattern.

======  ====  =======  =====  ======================  ===========================  ========  ==========
Filter  Taps  Sum      Shift  Droop at 0.034 fs, dB   Attenuation from 0.127 fs    Worst at  Sum width
======  ====  =======  =====  ======================  ===========================  ========  ==========
1.0     23    32,768   15     1.03                    40.7 dB                      0.1270    32 bits
1.1     43    65,536   16     2.06                    84.5 dB                      0.2216    33 bits
45-tap  45    131,072  17     2.06                    81.5 dB                      0.1270    34 bits
======  ====  =======  =====  ======================  ===========================  ========  ==========

The droop doubles, as expected of h*h, and lowers the weight of the subband edge in the fit. The 43-tap set reads
86.9 dB at 0.127 fs itself, and its worst point lies on a rounding lobe at 0.2216 fs. The release 1.0 lane sums in 32
bits, so the 1.1 sum needs one more bit.

2 Convergence
=============

Columns at 0, 90 and 180 degrees agree in every row of every run, and the column at -135 degrees lies within 0.3 dB of
them. The tables therefore show 0 and -135 degrees. Each gives the subband level in dBc before each pass. Below the
passes, held is the worst of the last three passes, spread is the range of the last six, and rise is the largest rise
of one of the last six passes above the best pass before it.

The following table gives the wide carrier (0 +/- 0.1 fs, subband at +0.25 fs, first-order inverse -90.5 dBc).

======  ========  ==========  ========  ==========
Pass    1.0, +0   1.0, -135   1.1, +0   1.1, -135
======  ========  ==========  ========  ==========
0       -66.9     -66.9       -66.9     -66.9
1       -69.3     -69.2       -68.4     -68.4
2       -72.8     -72.7       -71.1     -71.1
3       -75.0     -74.9       -72.6     -72.6
4       -78.0     -77.8       -75.1     -75.1
5       -79.2     -79.1       -77.0     -77.2
6       -79.1     -79.1       -78.1     -78.0
7       -78.8     -78.8       -78.9     -78.9
8       -79.4     -79.4       -80.9     -81.0
9       -79.0     -79.0       -81.1     -81.3
10      -78.8     -78.8       -81.4     -81.3
11      -78.7     -78.5       -81.4     -81.4
12      -77.8     -78.0       -81.2     -81.2
best    -79.4     -79.4       -81.4     -81.4
held    -77.8     -78.0       -81.2     -81.2
spread  1.6       1.4         2.6       2.5
rise    1.6       1.4         0.2       0.2
======  ========  ==========  ========  ==========

The following table gives the wide-edge carrier (0 +/- 0.07 fs, subband at +0.2 fs, first-order inverse -89.8 dBc).

======  ========  ==========  ========  ==========
Pass    1.0, +0   1.0, -135   1.1, +0   1.1, -135
======  ========  ==========  ========  ==========
0       -73.0     -73.0       -73.0     -73.0
1       -77.4     -77.4       -75.6     -75.7
2       -78.7     -78.8       -76.9     -76.7
3       -79.4     -79.4       -77.7     -77.5
4       -79.6     -79.6       -78.6     -78.6
5       -79.6     -79.5       -79.2     -79.2
6       -79.3     -79.3       -79.6     -79.6
7       -78.7     -78.7       -80.7     -80.6
8       -78.9     -78.8       -81.0     -81.1
9       -78.0     -77.9       -81.0     -81.1
10      -77.7     -77.7       -81.3     -81.3
11      -77.4     -77.4       -81.3     -81.3
12      -78.2     -78.1       -81.5     -81.5
best    -79.6     -79.6       -81.5     -81.5
held    -77.4     -77.4       -81.3     -81.3
spread  1.5       1.4         0.8       0.9
rise    2.2       2.3         0.0       0.0
======  ========  ==========  ========  ==========

The following table gives the two carriers (0 and -0.25 fs, subband at +0.25 fs, first-order inverse -83.9 dBc).

======  ========  ==========  ========  ==========
Pass    1.0, +0   1.0, -135   1.1, +0   1.1, -135
======  ========  ==========  ========  ==========
0       -53.3     -53.3       -53.3     -53.3
1       -68.0     -67.9       -67.9     -67.8
2       -71.5     -71.4       -71.3     -71.4
3       -71.4     -71.3       -71.4     -71.4
4       -72.6     -72.6       -72.6     -72.5
5       -73.3     -73.3       -73.1     -73.4
6       -73.7     -73.7       -73.7     -73.7
7       -74.0     -73.8       -73.9     -73.8
8       -73.8     -73.6       -73.7     -73.6
9       -73.8     -73.8       -73.7     -73.8
10      -73.9     -74.1       -74.0     -74.0
11      -73.5     -73.5       -73.9     -73.9
12      -75.0     -75.0       -75.1     -75.0
best    -75.0     -75.0       -75.1     -75.0
held    -73.5     -73.5       -73.9     -73.9
spread  1.5       1.6         1.4       1.5
rise    0.5       0.6         0.2       0.3
======  ========  ==========  ========  ==========

3 Verdict
=========

The wide carrier passes when its best pass and every one of the last three passes reach -81.0 dBc, and when none of
the last six passes rises more than 0.5 dB above the best pass before it. The 0.5 dB limit and the windows are this
record's own choice. The spread of the last six passes is printed too, but at release 1.1 it counts passes 7 and 8,
where the set is still settling, so it is not used to judge drift. The wide-edge and two-carrier signals pass when
their best and last passes are no worse than at release 1.0. The following table gives the result, worst over the
four phases.

===========  ===========  ========  ========  =====================  =======
Signal       Figure       1.0       1.1       Bar                    Verdict
===========  ===========  ========  ========  =====================  =======
wide         best         -79.4     -81.4     -81.0 or better        pass
wide         held         -77.8     -81.2     -81.0 or better        pass
wide         rise         1.6 dB    0.2 dB    0.5 dB at most         pass
wide-edge    best         -79.6     -81.5     no worse than 1.0      pass
wide-edge    last pass    -78.1     -81.5     no worse than 1.0      pass
two-carrier  best         -75.0     -75.0     no worse than 1.0      pass
two-carrier  last pass    -75.0     -75.0     no worse than 1.0      pass
===========  ===========  ========  ========  =====================  =======

Release 1.1 meets the bar, but by 0.2 dB on the held level of the wide carrier. At release 1.0 the set peaks at pass 8
and falls back 1.6 dB by pass 12. At release 1.1 it settles more slowly, reaching -81 dBc at pass 8 or 9 instead of
reaching -79 dBc at pass 5, and then holds. The two-carrier case is the same at both releases to 0.1 dB in best and
last pass, and its held level is 0.4 dB better.

4 Longer runs
=============

The same runs were repeated with 24 passes to look for drift beyond the default run. The following table gives the
figures over the 24 passes, worst over the four phases.

===========  ==============  ==============  ==============  ==============  ==============  ==============
Signal       1.0 best        1.0 held        1.0 rise        1.1 best        1.1 held        1.1 rise
===========  ==============  ==============  ==============  ==============  ==============  ==============
wide         -79.4           -77.4           2.1 dB          -81.8           -81.0           0.9 dB
wide-edge    -79.6           -77.1           2.5 dB          -81.5           -80.8           0.7 dB
two-carrier  -77.2           -76.7           1.4 dB          -77.2           -76.7           1.5 dB
===========  ==============  ==============  ==============  ==============  ==============  ==============

From pass 9 to pass 24 the wide carrier at release 1.1 stays between -81.0 and -82.0 dBc, with no trend, while
release 1.0 ends at -77.4 dBc. Its worst pass (22, at -135 degrees) sits exactly on the bar, and its rise of 0.9 dB
would fail the 0.5 dB limit of section 3. Read over 24 passes, release 1.1 wanders within 1 dB at the bar or better
rather than drifting away from its best.

5 The 45-tap trial
==================

The variant at 2^17 (round(conv(h, h) / 2^13), 45 taps, sum 131072, shift 17) ran as ``--analysis 45-tap``. Over 12
passes it gives a best of -81.5 dBc, a held level of -81.2 dBc and a rise of 0.3 dB on the wide carrier, and -81.6,
-81.1 and 0.0 dB on wide-edge. The two carriers end at -75.1 and -75.0 dBc. These are within 0.2 dB of the 43-tap set, which
also has more attenuation and a sum one bit narrower, so the 43-tap set stays the model's release 1.1 filter.

6 Pass budget
=============

At release 1.1 every read of the capture is 512 reads and 24 zero slots, a read of 536 slots. The 21 zeros that flush
the filter also give the next read its zero history, and 3 more keep the read a multiple of four. The first read
starts with 21 zero slots ahead of sample 0, and the filter pipeline has 4 stages instead of 3. The following table
gives the rows of ``model/budget.py --compare`` that change, at one subband. Two subbands give the same figures.

================================  ======  ======  ===============================================
Step                              1.0     1.1     Basis at 1.1
================================  ======  ======  ===============================================
analysis low-pass flush           22      69      21 zero slots ahead of sample 0, then 2 x 24
analysis pipeline                 18      20      2 x (RAM 2, mixer 3, low-pass 4, write 1)
total with settle                 3,997   4,046   limit 6,000
total from first captured sample  3,678   3,727   limit 6,000
================================  ======  ======  ===============================================

The budget of release 1.0 counts 2 x 11 flush slots, while its RTL runs 11 zero slots ahead of sample 0 and 12 after
each read. Counted on the RTL's own slots, release 1.1 adds 34 slots and one stage, and the last decimated word is
written about 33 cycles later. The bench's pass length of 3,672 cycles should then become about 3,705. This is
arithmetic on the slot plan and was not simulated.

7 Vectors and tests
===================

The vector generator now also writes one release 1.1 case, ident_wide, into tests/cases/eco. Its input is a 64-sample
periodic carrier of 13 tones from -6/64 to +6/64 of the sample rate, at an rms of 0.25, and the pass runs from an
invalid set at -135 degrees with LMS register 0x74. The files follow the format of the release 1.0 identification
cases, including the decimated words and the increments of a whole pass. ``make_vectors.py --check`` compares both
folders and passed, with every release 1.0 file byte for byte as before.

The test suite passed, 54 tests in 27 s. The new tests cover the tap sum and symmetry, the computed set against the
typed one, the decimation against the written-out formula with saturated outputs, impulses at all four decimation
phases through the analysis, the release 1.0 default, the 40 dB stopband of the 1.1 lane, the wide-carrier bar, the
1.1 budget and the vector check of the new folder. Each has a partner that feeds it a broken input and requires it to
fail: an untrimmed centre, a one-sided trim, truncated taps, a wrapping sum, decimation one sample late, the 1.0
filter in place of 1.1 and the reverse, a 4,000-cycle limit, an edited decimated word and a missing increment file.
The wide-carrier bar fails, as required, on release 1.0.

8 Not checked
=============

The RTL, the bench and the layout were not run, and no bench reads the new vectors yet. The convergence figures come
from one amplifier model and one random phase set for each signal. The implementation plan (section 2.2) and the
interface specification (section 2.2) state a passband within 1 dB up to 0.034 fs for the 23-tap filter that the
actuator keeps, but its coefficients lose 1.03 dB there. The analysis lane's sum is already the worst
setup path of func_a (runs record 15), and its timing with 43 taps and a 33-bit sum is not checked beyond the one added
stage.
