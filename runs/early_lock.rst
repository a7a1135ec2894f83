..  ==========================================================================
..  early_lock.rst
..  Run record: how far ahead of the first path a cyclic lock comes
..  ==========================================================================

==============================
Run Record: Early Cyclic Lock
==============================

1 Reason
========

The cyclic search locks where the metric peaks (FACADE-FSD
Specification, section 3.3), and the body data's part of the metric can
move that peak ahead of the first path's header start. Such an early
lock is not corrected (section 3.5): every body is then stripped early
by that many samples, and an echo just below the pre-cursor range moves
into it. The specification gave no figure for how far ahead a lock can
come, and run record "Post-Echo Bound" had seen one PN945 signal lock 6
samples early with the header about 10 dB above the data. The figure
had to be measured for each cyclic mode, for the channels that the
specification supports and at the data levels that the documents name.

2 Run
=====

``python3 model/early_probe.py --signals 10000`` was run from the
project root (4 worker processes, about 220 s), with the probe of commit
46a39fc and again with its present form, which takes the replay of the
decisions and TAP_THRESHOLD from ``model/echo_probe.py``; both gave the
output of section 3. Each signal is 482 samples of random QPSK data, then
five frames of the mode with headers of c (1 + j) times 400 and bodies
of random QPSK data, through the signal's channel, with Gaussian noise of
rms 1. ACQ_THRESHOLD is set by the case generator's rule, three fifths
of the way from the ramp floor to the first header's peak, so no search
starts on the floor ahead of the ramp (that case is the interface's
threshold rule, FACADE-FSD Interface, section 5). The sets are listed
below; each holds 10,000 signals of each mode at each data level.

============== ===========================================================
Set            Channel of each signal, all paths in phase
============== ===========================================================
single         one path
post_echo      the first path and a post-echo at a random lag of 1 to
               64 with a random gain of 0.05 to the gain bound of
               specification 3.5 at PASSES 2 (1.6 in PN420, 1.7 in PN945)
echo           the first path and an echo at a random lag of 65 to
               Nc - 65 (190 in PN420, 446 in PN945) with a random gain of
               0.05 to 0.95
============== ===========================================================

The data's level on I and Q is 120, which puts the header 10.5 dB above
the data as in run record "Post-Echo Bound", or 400, data as strong as
the header, the level that FACADE-FSD Interface, section 5 names. The
lock is the search's (``cyclic_search`` of the case generator), and the
first descriptor is found by replaying the decisions on the model's
passes from it, at 12 lanes and PASSES 2, with TAP_THRESHOLD 2,000. The
full model (FsdModel) ran the signal of the largest early lock and of
the first descriptor furthest ahead for each mode and level, eight
signals, and gave the replayed descriptor on each.

3 Result
========

Lines of the probe's output follow. "early locks" counts locks ahead of
the first path's header start, "over 5" those more than 5 samples
ahead, "desc. ahead" first descriptors ahead of it and "desc. realign"
those a realignment moved further ahead than the lock.

::

    mode   data  channel    no bound early  over 5 largest  desc.    desc.    desc.    none
                                     locks         early    ahead    largest  realign
    PN420  120   single     0        0      0      0        0        0        0        0
    PN420  120   post_echo  0        599    0      5        599      5        0        0
    PN420  120   echo       0        706    9      8        706      65       11       0
    PN420  400   single     0        3147   58     13       3147     13       0        0
    PN420  400   post_echo  0        1447   73     23       1447     23       0        0
    PN420  400   echo       0        2455   201    28       2455     76       54       0
    PN945  120   single     0        0      0      0        0        0        0        0
    PN945  120   post_echo  0        597    15     7        597      7        0        0
    PN945  120   echo       0        735    5      8        735      8        0        0
    PN945  400   single     0        3166   65     12       3166     12       0        0
    PN945  400   post_echo  0        1693   147    24       1693     24       0        0
    PN945  400   echo       0        2194   122    16       2194     71       5        0
    Early locks by samples ahead, all channels:
    PN420 data 120: 1:850 2:261 3:127 4:48 5:10 6:6 7:2 8:1
    PN420 data 400: 1:3689 2:1539 3:835 4:427 5:227 6:105 7:67 8:56 9:31 10:20 11:13 12:9 13:9 14:6 15:4 16:4 17:4 18:1 20:1 23:1 28:1
    PN945 data 120: 1:912 2:276 3:78 4:35 5:11 6:18 7:1 8:1
    PN945 data 400: 1:3695 2:1713 3:727 4:377 5:207 6:140 7:87 8:36 9:24 10:23 11:11 12:5 13:3 14:1 16:2 20:1 24:1
    full model: 0 of 8 signals differ from the replay

The largest early lock depends on the data's level, as the table below
gives over the 30,000 signals of each mode and level.

======= ============================ ============================== ==============
Mode    Header 10.5 dB above data    Data as strong as the header   One path,
                                                                    strong data
======= ============================ ============================== ==============
PN420   8 samples; 9 locks (0.03%)   28 samples; 332 locks (1.1%)   13 samples
        more than 5 ahead            more than 5 ahead
PN945   8 samples; 20 locks (0.07%)  24 samples; 334 locks (1.1%)   12 samples
        more than 5 ahead            more than 5 ahead
======= ============================ ============================== ==============

The count falls by about half for each sample further ahead and has no
fixed end, so these are the largest seen in 30,000 signals, not bounds.
With a single path and the header 10.5 dB above the data no lock came
early. In every set the first descriptor came ahead of the first path's
header start in as many signals as the lock did: no early lock was
corrected.

An early lock of e samples moves an echo at a lag from Nc - 64 - e to Nc
- 65 into the pre-cursor range. Where that echo reaches half the largest
estimate the first decision realigns the frame on it, and every body
then starts about Nc - l + e samples early: 11 of the PN420 echo signals
at 120 (up to 65 samples ahead; the largest had its echo at lag 190 of
gain 0.58), 54 in PN420 at 400 (up to 76) and 5 in PN945 at 400 (up to
71). The echoes at lags up to Nc - 65 are supported channels, so this is
listed as a weakness of the early lock.

The specification states the figures in section 3.3 and uses them in
section 3.5; the README and the integration notes refer to them.

4 Not Checked
=============

The following were not run:

- echoes out of phase with the first path, and more than one echo,
- other header, data and noise levels, other ACQ_THRESHOLD and
  TAP_THRESHOLD values, PASSES other than 2 and lane counts other than
  12 (the search does not depend on either; the realignment does),
- data of 16 points, and data levels between 120 and 400,
- the full model on signals other than the eight named in section 2,
  whose first descriptors rely on the replayed decisions,
- the RTL: the probe runs the model alone, and no bench case was
  written for an early lock.
