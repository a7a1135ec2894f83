..  ==========================================================================
..  post_echo_bound.rst
..  Run record: post-echo gain bound of the cyclic modes
..  ==========================================================================

=============================
Run Record: Post-Echo Bound
=============================

1 Reason
========

After a late cyclic lock the first path is seen over Nc - d samples of the
window, while the post-echo at lag 0 is seen in full, and the half-maximum
test finds the pre-cursor only while twice the first path's estimate
reaches the echo's. The specification and the README put the late lock at
a post-echo about twice as strong as the first path. In the model a
weaker one is kept late too. A PN420 signal at 12 lanes with PASSES 2,
TAP_THRESHOLD 2,000, ACQ_THRESHOLD 123,106 and paths of gain 1.0 at lag 0
and 1.73 at lag 62 (built as in section 2, with the seed 2) starts
its search at sample 891, locks at 1,028 on h = 544, and every frame stays
62 samples late. At the first decision the first path's estimate at lag
193 is 10,813, 0.84 of its 12,800 tap, against 22,279 for the echo at
lag 0.

The first pass alone allows a gain of 2 (1 - d / Nc), 1.50 in PN420 and
1.75 in PN945 at d = 64, and later passes recover part of the first
path's estimate. The bound had to be measured at every lane count and
pass count.

2 Runs
======

``python3 model/echo_probe.py`` was run from the project root with its
defaults (4 worker processes, gains up to 2.20). Each signal is 482
samples of random data of +-120 on I and Q, then four frames of the mode
with headers of c (1 + j) times 400 and bodies of data of +-120, through
paths of gain 1.0 at lag 0 and g at lag d, both in phase, with Gaussian
noise of rms 1. Its seed is the list [seed, mode code, d]. The registers
are written in one packet before sample 0 (CONTROL 1 for PN420 or 3 for
PN945, PASSES P, TAP_THRESHOLD 2,000, ACQ_THRESHOLD by the case
generator's rule between the ramp floor and the first path's peak), and
samples come every 15 cycles.

The points are listed below.

=============== ==============================================================
Set             Points
=============== ==============================================================
Grid            Lags 1 to 64, gains 0.05 to 2.20 in steps of 0.05, seeds 0
                to 2, in both modes
Edge            Lags 1 to 64, gains in steps of 0.01 from 0.10 below the
                mode's smallest late gain to its largest, seeds 0 to 5
Settings        12 lanes with PASSES 1 and 2, 16 and 20 lanes with PASSES 1
                to 3, 24 lanes with PASSES 1 to 4, on every point
Full model      Every lag at each mode's bound and smallest late gain, seeds
                0 to 2, and every early point, at every setting
=============== ==============================================================

The cyclic search of the case generator gives the lock, and the
decisions are replayed on the model's run_passes from it, with the
realignment of each decision, up to the first kept frame. The full model
(FsdModel) ran the points of the last row and gave the same first
descriptor on every one, 384 runs a setting in PN420 and 397 in PN945.
A point is corrected when the first descriptor's header lies on a first
path's header start or at most 5 samples ahead of it, late when it lies
after it, and early when it lies more than 5 samples ahead.

3 Result
========

The lane count does not move any edge. PASSES moves it in PN420, from
1.48 at PASSES 1 to 1.64 at PASSES 2 and 1.67 at 3 and 4, and little in
PN945. Every smallest late gain lies at lag 62 to 64. Lines of the
probe's summary follow.

::

    mode   lanes passes corrected  smallest late   early  gains      lost
    PN420  12    1      1.47       1.48 (lag 64)   0      -          0
    PN420  12    2      1.63       1.64 (lag 64)   0      -          0
    PN420  24    4      1.66       1.67 (lag 62)   0      -          0
    PN945  12    1      1.73       1.74 (lag 63)   13     0.60-1.20  0
    PN945  12    2      1.78       1.79 (lag 63)   13     0.60-1.20  0
    PN945  24    4      1.78       1.79 (lag 63)   13     0.60-1.20  0
    PN420 PASSES 1: smallest late gain 1.48, bound 1.4
    PN420 PASSES 2: smallest late gain 1.64, bound 1.6
    PN945 PASSES 1: smallest late gain 1.74, bound 1.7
    PN945 PASSES 2: smallest late gain 1.79, bound 1.7

The bound is the smallest late gain rounded down to two significant
digits below it. The statements before and after are given below.

======= ======================== ================ ============================
Mode    Stated before            Smallest late    Stated now
======= ======================== ================ ============================
PN420   about twice the first    1.48 (PASSES 1)  1.4, and 1.6 at PASSES 2 or
        path's gain              1.64 (PASSES 2)  more
                                 1.67 (PASSES 3,
                                 4)
PN945   about twice the first    1.74 (PASSES 1)  1.7
        path's gain              1.79 (PASSES 2
                                 to 4)
======= ======================== ================ ============================

The 16 and 20 lane settings give the same figures as the 12 and 24 lane
settings with the same PASSES. The bound is stated in the FACADE-FSD
Specification, section 3.5, and in the README.

No point lost lock. The 13 early points of PN945 are one signal, seed 0
at lag 19, at every grid gain from 0.60 to 1.20. Its search peaks 6
samples ahead of the first path's, so the block locks 6 samples early at
every setting and is not corrected, as no early lock is. An earlier run of
the probe, which counted early points with the late ones, gave PN945 an
edge of 0.50 from the same lag with seed 3, and the verdicts were split
before this run. A check of PN945 at 0.50 and 0.55 with seeds 3 to 5 (12
lanes, PASSES 1, every lag) found that signal 6 samples early at both
gains and no other. These are early locks and do not enter the bound.
The README lists them under early acquisition.

4 Not Checked
=============

The following were not run:

- echoes out of phase with the first path, and more than one echo,
- other header, data and noise levels, other ACQ_THRESHOLD and
  TAP_THRESHOLD values, and other leads than 482 samples,
- post-echoes at lags above 64, and PN595,
- gains between the 0.05 steps below each edge window, and seeds 3 to 5
  outside it,
- the full model on points other than those of section 2, whose
  verdicts rely on the replayed decisions,
- lane counts other than 12, 16, 20 and 24,
- the RTL. No bench case holds a post-echo at the bound, so the bench
  does not check it.
