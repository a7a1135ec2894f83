..  ==========================================================================
..  specification.rst
..  FACADE-FSD functional and physical specification
..  ==========================================================================

==============================
FACADE-FSD Specification
==============================

1 Design
========

FACADE-FSD is the frame synchronizer and header-removal block of a DTMB
demodulator, built as one hard macro (facade_fsd) in IHP SG13G2 at 115 MHz.
It takes 12-bit complex baseband samples from the front end at 7.56
Msample/s, finds the frame header in the three DTMB header modes (PN420,
PN595 and PN945), estimates the channel from the header, strips the header
and the part of its channel tail that falls into the frame body, decodes the
system information of single-carrier frames, and passes body samples, taps
and status to the equalizer. Configuration and status travel in band on the
two data links, so the block has no register port.

The block is a fixed delay line of 5,000 samples with processing beside it.
The output for input sample k leaves exactly ``OUTPUT_LAG`` = 4 cycles after
the strobe of sample k+5,000, in every mode. Every value on the equalizer
link is bit-exact to the reference model (``model/fsd_model.py``).

The ports, word formats, packets and registers are given in the interface
specification (doc/interface.rst). This document gives the function, the
arithmetic, the schedule, the memories and the physical plan.

1.1 Notation
------------

Samples are numbered from 0, the first sample accepted after reset. r[k] is
sample k, a complex value with 12-bit two's complement parts. ``h`` is the
index of the first sample of a frame header. All arithmetic is on integers.
The following functions are used throughout.

============== ==============================================================
Function       Definition
============== ==============================================================
sat(x, b)      x clipped to the range of a b-bit two's complement number
rnd(x, s)      sign(x) * ((abs(x) + 2^(s-1)) >> s), round to nearest with
               ties away from zero; rnd(x, 0) = x
mag(z)         abs(Re z) + abs(Im z)
============== ==============================================================

2 Frame structure
=================

A DTMB frame is a header of N symbols followed by a body of 3,780 symbols.
The header is built from an m-sequence as described in GB 20600-2006,
*Framing structure, channel coding and modulation for digital television
terrestrial broadcasting system*, section on the frame header. The block
handles the constant-phase header of each mode. A header symbol is
c * (1 + j) times an amplitude, with chip c = +1 for sequence bit 0 and -1 for
bit 1.

The three modes are listed below. Pre and post are the lengths of the cyclic
preamble and postamble, Nc the length of the sequence used for correlation,
F the frame length and L the tap window.

======= ===== ===== ===== ===== ======= ============================= =====
Mode    N     Pre   Nc    Post  F       Generator                     L
======= ===== ===== ===== ===== ======= ============================= =====
PN420   420   82    255   83    4,200   x^8 + x^6 + x^5 + x + 1       255
PN595   595   0     595   0     4,375   x^10 + x^3 + 1 (first 595)    432
PN945   945   217   511   217   4,725   x^9 + x^4 + 1                 511
======= ===== ===== ===== ===== ======= ============================= =====

2.1 Sequences
-------------

Each sequence comes from a Fibonacci shift register of degree m with stages
s[1] to s[m], all set to 1 at the start. At each step the output bit is
s[m], the register shifts by one stage towards s[m], and s[1] takes the
exclusive-or of the stages listed below, read before the shift.

======= ============ ==========================================
Mode    Degree m     Feedback stages
======= ============ ==========================================
PN420   8            s[8], s[6], s[5], s[1]
PN595   10           s[10], s[3]
PN945   9            s[9], s[4]
======= ============ ==========================================

The output bits b[0], b[1], ... form a sequence of period 2^m - 1.
The chip sequence is c[n] = 1 - 2 b[n] for n = 0 .. Nc-1 (PN595 takes the
first 595 bits of the 1,023-bit sequence). The header symbol x[m] at header
position m = 0 .. N-1 is

- c[(m - Pre) mod Nc] for PN420 and PN945, so that the preamble repeats the
  sequence's last Pre chips and the postamble its first Post chips, and
- c[m] for PN595.

x[m] = 0 outside 0 .. N-1.

3 Operation
===========

3.1 Overview
------------

After reset the block is unlocked. The acquisition unit searches for a
header. When it finds one it gives the mode and the header start h, and the
block is locked. From then on the block processes one header per frame at
h, h+F, h+2F and so on. For each header, pass control runs up to P passes of
estimate, subtract and recorrelate (section 4) and leaves the taps in the tap
store and the header's channel tail in the tail store. A frame whose last
pass keeps at least one tap gets a descriptor, and its body is sent to the
equalizer with the tail subtracted. A frame whose last pass keeps no tap
loses lock, and the search starts again.

A frame with a descriptor sends its whole body, h+N to h+F-1, also where a
later header overlaps it. Other samples in a header, or in no such body, are
not sent.

3.2 Sample points
-----------------

Every decision of the block is taken at a sample strobe, so that its outcome
depends on the samples and the order of ``fe_*`` words, never on the number of
cycles between strobes. The strobe of sample k is the cycle in which sample
k is accepted. The points are listed below.

=============================== ===========================================
Event                           Takes effect at the strobe of sample
=============================== ===========================================
Register write, restart,        the first sample after the packet's check
status request                  word
Working set loaded (locked)     the decision on the header before h, and
                                the lock point
Working set loaded (unlocked)   every sample
Passes start for header h       h + C(mode) after a kept frame or a PN595
                                lock (3.4), the decision after a realigned
                                frame (3.5), or the cyclic lock point (3.3)
Decision on header h            h + F + C(mode) - 1
Descriptor packets of frame h   h + N + 5,000, the descriptor packet and
                                then the taps packet
SI packet of frame h            h + N + 37 + 5,000
=============================== ===========================================

C(mode) is the offset of the last correlated sample, N - 1 for PN420 and
PN945 (419 and 944) and Nc + L - 2 for PN595 (1,025).

While the block is unlocked the working set follows the shadows at every
strobe, so a threshold or mode select written during the search takes
effect at the first strobe after its packet, and a block that cannot lock
with its current settings can always be given new ones.

At one strobe, events happen in this order: register writes and restart from
packets completed before it, the decision on a header, the working set load,
the start of passes, descriptor and SI packets, status packets.

3.3 Acquisition of PN420 and PN945
----------------------------------

For each of the two cyclic modes, with lag D = Nc and window W = N - Nc (165
for PN420 and 434 for PN945), the acquisition unit keeps the sum

    M[n] = sum over j = 0 .. W-1 of r[n-j] * conj(r[n-j-D])

updated at every sample n as M[n] = M[n-1] + p[n] - p[n-W], with p[i] =
r[i] * conj(r[i-D]) and r[i] = 0 for i < 0. M is cleared by reset only. The
metric is A[n] = mag(M[n]) >> 10.

While unlocked, and for the modes that CONTROL.mode_select allows (auto
allows both), a sample n with n >= N-1 and A[n] >= ACQ_THRESHOLD starts a
search of that mode, PN945 first if both qualify at the same sample. The
search tracks the largest A of that mode from sample n on, the earliest on
a tie, at sample n*, and ends with sample n* + 63 when no sample after n*
up to it has a larger A. The block locks at the strobe of sample n* + 65
(the lock point) with mode and h = n* - N + 1, loads the working set and
starts the passes for h at that strobe. A restart or a change of
mode_select during the search ends it.

A header's metric rises over W samples to its peak at the header's last
sample, N - 1 after h. Because the search ends only 63 samples after its
largest A, a crossing anywhere on that ramp is carried to the peak, and
ACQ_THRESHOLD need only lie between the metric of the noise floor and the
peak of the weakest header to be acquired. This holds in each cyclic mode
and in auto mode, where a PN945 header peaks at about 434 / 165 = 2.6 times
the metric of a PN420 header of the same level.

An ACQ_THRESHOLD of 0 acts as 1, so silence, whose metric is 0, starts no
search. A bound of 1 still passes any non-zero metric and is no guard
against noise. The register must be set above the metric of the noise
floor.

A post-echo at lag d as strong as the first path or stronger keeps the
metric level or rising for d samples past the first path's peak. n*, and
with it h, can then lie up to about d samples after the first path's header
start. The first decision corrects this for d up to G = 64 while the
echo's gain is within the bound of 3.5. Data alone can also move n*, so a
single-path lock can land 1 to 4 samples late, and its realignment then
costs the first frame.

The data can also move n* ahead of the first path's peak, and the block
then locks early: h lies ahead of the first path's header start. An
early lock is not corrected (3.5), so every body is stripped early by
that many samples. How far ahead it comes depends on the data's level
against the header's, since the data's part of M is what moves n*. Over
30,000 random signals of each cyclic mode, with one path or one echo in
phase with it (a post-echo at a lag of 1 to 64 within the gain bound of
3.5, or an echo at a lag of 65 to Nc - 65 and a gain below 0.95), the
largest early lock seen is listed below (run record "Early Cyclic
Lock").

===================================== ================ ================
Figure                                PN420            PN945
===================================== ================ ================
Header 10.5 dB above the data:        8 samples        8 samples
largest early lock
Header 10.5 dB above the data:        0.03%            0.07%
locks more than 5 samples early
Data as strong as the header:         28 samples       24 samples
largest early lock
Data as strong as the header:         1.1%             1.1%
locks more than 5 samples early
Data as strong as the header, one     13 samples       12 samples
path: largest early lock
===================================== ================ ================

With one path and the header 10.5 dB above the data no lock came early.
The number of signals falls by about half for each sample further ahead
and has no fixed end, so these are the largest seen, not bounds; a user
whose data comes near the header's level must allow for early locks of
a few tens of samples.

After the block is unlocked at the strobe of sample s, by a decision, a
restart or a mode change, also one that finds the block unlocked, the first
sample that can start a search (of either kind) is s+1.

3.4 Acquisition of PN595
------------------------

PN595 has no cyclic part. While unlocked with CONTROL.mode_select = PN595,
the lane array searches at the strobes of samples t with t mod 48 = 47. At
such a strobe it correlates candidates s + j, j = 0 .. LANES-1, with s =
t - 594 - (LANES-1), as lane results of section 4.2 over the stored samples
(without residual), and normalizes each to a tap e[j] (section 4.3).
Candidates with s + j < 0 are skipped. If the largest mag(e[j]) (the
earliest on a tie) is at least SEARCH_THRESHOLD, its candidate c = s + j is
chosen.

The chosen candidate can be a post-echo. It is the larger when the echo is
stronger than the first path, and the only one when the first path lies in
the 48 - LANES candidates that no sweep covers ahead of it and the sweeps
after that hold no path. Every path of a channel lies within the tap
window, at most L - 1 = 431 samples behind the first path. The lane array
therefore correlates the look-back candidates c - R .. c - 1 in the same
way, skipping those below 0, with R = S * LANES and S = ceil(431 / LANES).
This takes up to S sweeps of LANES candidates, one at each of the search
strobes t + 48 i, i = 1 .. S, from the earliest candidate on, and stops
after the first sweep that finds a candidate whose magnitude is at least
SEARCH_THRESHOLD. h is the earliest such candidate of that sweep, or c if
no sweep finds one. Each sweep compares with the SEARCH_THRESHOLD of the
working set at its own strobe. The lane counts give the values below.

===== === ===
LANES S   R
===== === ===
12    36  432
16    27  432
20    22  440
24    18  432
===== === ===

The last sweep ends before t + 48 (S + 1), at most 2,381 samples after c
at 12 lanes (1,529 at 24 lanes), while h + F is at least F - 431 = 3,944
samples after c. The block locks at the strobe of sample h + F (the lock
point) with mode PN595 and header h + F, and loads the working set there.
The header at h is found but not processed, so a lock comes one frame
after the header start it finds, and the passes of the first header
processed start at its h + C(PN595), with x = 0 (section 6). Only one
search runs at a time, so no sweep starts while a lock is pending.

With SEARCH_THRESHOLD set as the interface specification (section 5)
requires, above the magnitude of every candidate that holds no path and
at most at the first path's tap magnitude, the first path is the earliest
candidate at or above it. Whichever path a sweep reaches first, the first
path lies at most 431 samples ahead of it, within the look-back, so the
block locks on the first path's header start for every channel whose
paths lie within the tap window. A first path below SEARCH_THRESHOLD is
never taken, and the block then tracks the earliest path that reaches it.

A sweep reaches a path when the path's header start is one of its
candidates. The candidate set moves by 4,375 mod 48 = 7 samples a frame
relative to the headers, so every timing is tried within seven frames.
Where no path of the channel is covered in one frame, a path of a later
frame is, and the block locks one frame after the header start found in
that frame.

In both sweeps a SEARCH_THRESHOLD of 0 acts as 1, so silence, whose taps
are all 0, chooses no candidate. A bound of 1 still passes any non-zero
tap and is no guard against noise. The register must be set above the
noise floor of the search.

3.5 Frame tracking and lock
---------------------------

Once locked, the next header is expected at h+F, in the same mode. The
decision on header h is taken at h + F + C(mode) - 1, when the passes of h
have ended (section 6). It has three outcomes, listed below.

============ ================================ ================================
Outcome      Last pass of h                   Action
============ ================================ ================================
Kept         at least one kept tap and no     Descriptor of h queued, tap half
             pre-cursor                       of h marked valid, next header
                                              at h+F
Realigned    a pre-cursor (cyclic modes)      No descriptor, block stays
                                              locked, next header at h+F-d
Lost lock    no kept tap                      No descriptor, block unlocked
============ ================================ ================================

After a kept frame the working set is loaded at the decision, and the
passes of h+F start at the next strobe, once sample h + F + C(mode) is
stored. After a lost lock the block is unlocked from that strobe on and the
search starts again at the next sample.

In the cyclic modes a path d samples ahead of h appears at the wrapped lag
Nc - d (section 4.2). The pre-cursor range is therefore the last G = 64
lags of the window, Nc - 64 .. Nc - 1, which covers a lock up to 64 samples
late, as far as the search of 3.3 can run past a first path's peak on the
level metric of an echo. The test reads the estimate a_P of
the last pass (section 4.3) at every lag, ahead of the lane limit, so a
first path is found even when the lanes are full. With M the largest
mag(a_P[l]) over all lags 0 .. L-1, a lag l in the range is a pre-cursor
when

- mag(a_P[l]) >= TAP_THRESHOLD (0 acting as 1), and
- 2 mag(a_P[l]) >= M, compared as integers.

For a realigned frame, d = Nc minus the smallest pre-cursor lag, so
1 <= d <= 64. Because L = Nc in the cyclic modes, the range holds the last
64 lags of thresholding. M is taken over the whole window and not over the
lags up to l, because after a late lock the first path, and often its echo,
lie above lags of the range that hold only correlation noise.

Peak search keeps M as a running maximum over the lags as they arrive, in
increasing order. A lag of the range can be the smallest pre-cursor only if
it reaches TAP_THRESHOLD and exceeds every earlier lag of the range that
did, and only while twice its magnitude reaches the running maximum. Peak
search holds such lags, at most PRECURSOR_SLOTS = 8 at once, lets one go
when the running maximum passes twice its magnitude, and takes the
smallest lag still held once the last lag is in, in a scan that ends within
the pass. This gives the smallest pre-cursor of the rule above whenever no
more than eight such lags are held at once. A ninth is not held, so where
it would have been the smallest pre-cursor a later one, or none, is taken.
For every cyclic header of the testbench's cases the slots give the rule's
result (model test test_precursor_slots_match_rule).

Frame h gets no descriptor, because its body would be stripped d samples
late, and its tap half stays invalid. The
working set is loaded at the decision, the next header is expected at
h' = h + F - d, and the passes of h' start at the decision strobe, as at a
lock point, because every sample through h' + C(mode) is already stored.
The decision count advances as for every decision, so h' takes the other
half and SEQUENCE skips the realigned frame. The rule is applied at every
decision, so the block keeps to the first path if the channel changes.

The range has a cost. An echo at a lag l of Nc - 64 or more (191 to 254
for PN420, 447 to 510 for PN945) whose estimate reaches half the largest
cannot be told from a pre-cursor in the cyclic correlation. In PN420 an
echo of gain 0.5 at lag Nc - 10 stays below half and is kept as an echo,
while one of 0.7 is read as a pre-cursor. Its frame is then realigned, and
the block tracks a header start Nc - l samples ahead of the first path's,
with the first path at lag Nc - l and the echo seen in part at lag 0, so
the bodies it sends start Nc - l samples early. Such echoes are not
supported. A lock ahead of the first path's header start is not corrected
either, because a smallest kept lag above 0 can also be an echo behind a
first path below TAP_THRESHOLD. An early lock of e samples (3.3 gives how
far ahead it comes) moves an echo at a lag from Nc - 64 - e to Nc - 65
into the range. The half-maximum test keeps such an echo from realigning
the frame while it is weaker than half the first path; a stronger one
realigns it, and the bodies then start about Nc - l + e samples early
(up to 76 samples in the signals of 3.3).

The half-maximum test has a cost too. A first path d samples ahead of h is
seen over Nc - d samples of the window (4.2), so after a late lock its
estimate falls short of its tap, by the share d / Nc in the first pass and
less in later ones, while the echo at lag 0 is seen in full. The first
pass therefore finds the pre-cursor only while the echo's gain is at most
2 (1 - d / Nc), 1.50 in PN420 and 1.75 in PN945 at d = 64. A post-echo at
a lag up to 64 is corrected while its gain is at most X times the first
path's (X = 1.4 in PN420, 1.7 in PN945); a stronger one keeps the lock
late. With PASSES 2 or more X is 1.6 in PN420 and stays 1.7 in PN945.
These bounds hold at every lane count, for echoes in phase with the first
path and a header about 10 dB above the body data (run record "Post-Echo
Bound"). A lock more than 64 samples late, which only a post-echo at a lag
above 64 can cause, is kept late too. Such channels are not supported in
the cyclic modes.

The decision comes one strobe before the last correlated sample of the
next header because that sample is the peak of the next header's
acquisition metric in the cyclic modes. A block unlocked by the decision,
or by a restart or mode change seen there, can then start a search at the
peak and acquire the next header at its true start.

A restart, a change of CONTROL.mode_select or reset unlock the block at
once and abandon any passes in progress. Several restarts, or several
status requests, completed between two strobes act as one. A mode change
takes effect with the working set, so while locked it is seen at the next
header's load point, and a mode change seen at a positive decision leaves
that frame its descriptor. Descriptors already queued are kept: their
frames are sent in full.

Reset marks both tap halves invalid. A restart, a lost lock or a mode
change leaves the tap halves as they are, so a frame whose descriptor is
queued sends the taps estimated for it in its taps packet.

4 Channel estimation
====================

4.1 Passes
----------

Each header is processed in P passes, P = min(max(PASSES, 1), PMAX), with
PMAX = 2 at 12 lanes, 3 at 16 and 20 lanes, and 4 at 24 lanes. Pass p
(p = 1 .. P) has four steps:

1. correlation of the residual e_p with the local sequence at lags 0 .. L-1,
2. normalization and thresholding, which give the kept taps t_p,
3. loading of the kept taps into the lanes,
4. rebuild of the header convolved with t_p, which gives b_p.

t_0 and b_0 are zero.

4.2 Correlation
---------------

The residual of pass p at header position m is

    e_p[m] = sat(r[h+m] - rnd(b_(p-1)[m], 4), 12)

for each part separately. The lane result at lag l is

- cyclic modes: y_p[l] = sum over n = 0 .. Nc-1 of
  e_p[B+n] * c[(B + n - Pre - l) mod Nc], with B = N - Nc,
- PN595: y_p[l] = sum over n = 0 .. 594 of e_p[n+l] * c[n].

I and Q are summed separately in 22-bit accumulators, which cannot
overflow because the residual is limited to 12 bits and Nc is at most 595.
The cyclic window is the last Nc samples of the header (165 to 419 and 434
to 944), so an echo lies in it in full up to lag B (165 and 434). Above that
lag a share of the window holds the previous body, and each pass recovers
that share of what is left of the tap. A path d samples ahead of h, left by
a late lock, wraps to lag Nc - d and is seen over Nc - d samples of the
window. PN595 reads positions up to N+L-2, and b_(p-1) there is the tail of
the previous pass (section 4.4), so an echo that reaches past the header
cancels in full.

4.3 Normalization and thresholding
----------------------------------

Each lane result is scaled to a tap in units of 1/16 of a sample step:

    u_p[l] = sat(rnd(y_p[l] * K, 16), 16)

with K = 4,112 for PN420, 1,762 for PN595 and 2,052 for PN945 (the nearest
integers to 2^20 / Nc). The estimate is

    a_p[l] = sat(t_(p-1)[l] + u_p[l], 16)

for I and Q separately. Lags are then taken in increasing order, and a_p[l]
is kept when mag(a_p[l]) >= TAP_THRESHOLD and fewer than LANES lags are
already kept; t_p[l] = a_p[l] for a kept lag and 0 otherwise. A
TAP_THRESHOLD of 0 acts as 1, so a kept tap is never zero and the taps
packet can find every kept lag by its value.

4.4 Rebuild
-----------

The rebuild of pass p covers header positions m = 0 .. N+L-1:

    b_p[m] = sat(sum over kept lags l of t_p[l] * x[m-l], 16)

for I and Q separately, where x is zero outside the header. Positions 0 ..
N-1 are the header rebuild, kept in u_rebuild_0 for the next pass. Positions
N .. N+L-1 are the tail, kept in frame h's half of u_rebuild_1, where the
next pass reads it back for its residual and the output path for the body.

4.5 Results of a header
-----------------------

After the last pass, t_P is the tap set of the frame, kept in the frame's
half of u_taps. The peak is the kept lag with the largest mag(t_P[l]), the
earliest on a tie, and its lag is the frame's PN phase. The tail T[i] =
b_P[N+i], i = 0 .. L-1, is subtracted from the body.

5 Output
========

5.1 Body samples
----------------

Body sample k of frame h (h+N <= k < h+F) leaves with

    out[k] = sat(16 r[k] - T[k-h-N], 16)   for k - h - N < L
    out[k] = 16 r[k]                       otherwise

for I and Q separately, exactly OUTPUT_LAG cycles after the strobe of sample
k + 5,000. The output path reads sample k at the strobe of k + 4,999 and
holds it, so a history bank conflict never delays it.

5.2 System information
----------------------

When the frame's working set had CONTROL.single_carrier set, the Walsh
correlator takes the body samples k = h+N+4 .. h+N+35 as they leave. With v[i]
= Re out[k] + Im out[k] for the i-th of them, it forms

    w[c] = sum over i = 0 .. 31 of v[i] * (-1)^popcount(c AND i),
    c = 0 .. 31,

picks the c with the largest abs(w[c]) (the lowest c on a tie) and gives the
codeword index c + 32 (1 if w[c] < 0 else 0), with abs(w[c]) as its
metric. The first four body symbols carry the carrier mode and are not
decoded.

5.3 Packets
-----------

Packets to the equalizer are queued at the sample points of section 3.2 and
leave in queue order, one word in each cycle that carries no body sample.
With sample strobes at least 15 cycles apart, a packet word leaves at most 5
cycles after the strobe that queues its packet, or at most 2 cycles after
the word before it, whichever is later. Formats are in the interface
specification.

6 Schedule and budgets
======================

A pass takes at most

- correlation: ceil(L / LANES) sweeps of Nc' + LANES + 8 cycles, where Nc' =
  Nc in the cyclic modes and Nc + LANES - 1 for PN595, and in PN595 passes
  after the first one more cycle for each output tail read that meets a
  residual tail read (section 7), at most L for a header in all, because the
  output path reads a tail only for the first L samples of a body,
- thresholding: L + 8 cycles,
- loading: up to L + LANES cycles,
- rebuild: N + L + LANES + 8 cycles.

These bounds size the schedule. The pass engine runs shorter, because the
chip chain carries over from one sweep to the next (one fill a pass, and a
sweep of Nc' + 1 cycles), and thresholding and tap loading overlap the
correlation. The measured lengths are given after the budget table.

The passes for header h start x samples after the strobe of h + C(mode).
x is 0 after a kept frame. After a realigned frame (3.5) the passes start
at the decision, h + C(mode) + d - 1, so x is at most 63. At a cyclic lock
point n* + 65 the header ends at n*, so x is 65, however long the search
ran. A PN595 lock point is the strobe of sample h + F (3.4), the start of
the first header processed, whose passes start at its own h + C(PN595),
so PN595 passes always start with x = 0.

The passes must end before the decision on h, F - 1 - x samples after they
start, and before the first sample they read is overwritten, 5,120 samples
after it arrived. That sample is h + N - Nc in the cyclic modes (4.2) and
h in PN595, whose passes start at h + 1,025. At the 15-cycle minimum strobe
spacing, the cycles available for each start are given in the table below,
which gives the binding bound of each mode.

======= ============================= ========== ========== ==========
Mode    Bound (samples)               x = 0      x = 63     x = 65
======= ============================= ========== ========== ==========
PN420   decision, F - 1 - x           62,985     62,040     62,010
PN595   history, 5,120 - 1,026        61,410     \-          \-
PN945   history, 5,120 - Nc - x       69,135     68,190     68,160
======= ============================= ========== ========== ==========

The pass lengths below follow from the formulas, and PMAX is the largest
pass count whose total, with 5% margin, fits every mode at every start. It
is the same at every lane count as with the start at h + C alone. Counted
from h rather than from h + N - Nc, the PN945 history would leave 61,650
cycles at the lock point, short of the 61,885 that three passes need at 16
lanes. The PN595 tap window of 432 is the largest multiple of 16 for which
three passes fit at 16 lanes.

======= ============ ============ ============ ============
Lanes   PN420 pass   PN595 pass   PN945 pass   PMAX
======= ============ ============ ============ ============
12      7,275        24,467       25,351       2
16      5,697        19,057       19,646       3
20      4,920        16,071       16,548       3
24      4,406        13,655       14,488       4
======= ============ ============ ============ ============

At 16 lanes three PN595 passes take 57,171 cycles, or 57,603 with the
largest tail read stall, which is 60,483 with the 5% margin, against 61,410
available. The design uses 12 lanes (section 9.1),
so every mode runs two passes.

The measured lengths of one pass, with an output tail read at every strobe
stalling the rebuild, are listed below. The bench prints the largest as
FIGURE pass_cycles.

======= ============ ============ ============
Lanes   PN420 pass   PN595 pass   PN945 pass
======= ============ ============ ============
12      6,381        22,970       23,572
16      4,882        17,627       17,968
20      4,125        14,657       14,901
24      3,625        12,295       12,857
======= ============ ============ ============

The decision on header h at h + F + C - 1 comes after its passes have ended in
every mode, because even at a lock point F - 66 samples of at least 15
cycles exceed P passes in every row above.

7 Memories
==========

All eight memories are RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAMs
behind the sram_512x64 wrapper. A read returns its data in the second cycle
after the request, captured in a register at the macro's outputs.

============ ================================= ===================================
Instance     Contents                          Organization
============ ================================= ===================================
u_history_0  5,120 samples of history          Slot k mod 5,120; word w = slot/2,
to 4                                           bank w mod 5, address w div 5; bits
                                               23:0 hold the even slot, 55:32 the
                                               odd one, as {I, Q}
u_taps       Taps of the last two frames       Word l = lag; bits 31:0 hold frame
                                               half 0 and 63:32 half 1, as {I, Q}
u_rebuild_0  Header rebuild of the frame in    Word m/2; bits 31:0 even m, 63:32
             process                           odd m, as {I, Q}
u_rebuild_1  Tails of the last two frames      Word i; bits 31:0 half 0, 63:32
                                               half 1, as {I, Q}
============ ================================= ===================================

Each sample is written alone at its strobe with the bit mask. The history
counts the samples written since reset, saturating at 5,120, and a read of a
sample older than that count returns zero. The tap halves and tail halves
alternate by frame: a header uses the half given by bit 0 of the count of
decisions taken since reset, positive or negative, at the start of its
passes. The same count, modulo 4,096, is the frame's SEQUENCE. A header
abandoned by a restart is not counted, so its half is taken again by the
next header while the frame before it is still being sent.

Each tap half has a valid flag and a mode flag in flip-flops. The valid
flag is cleared when passes start in the half and by reset, and set by a
positive decision on its header. A restart, a lost lock or a mode change
does not clear it, because the frame of that half may still have its taps
packet to send. The mode flag gives the tap window that the taps packet
scans, and the taps packet of a half that is not valid holds no taps.

The port of u_rebuild_1 serves, in priority order, the output path's tail
reads (one a strobe), the feeder's tail reads of the frame's own half in
PN595 passes after the first, and the rebuild's tail writes. The feeder
holds a tail position for a cycle in which the output path reads, so the
correlation loses at most one cycle a strobe. Feeder reads and tail writes
belong to different steps of a pass and never meet.

7.1 History bank access
-----------------------

Each bank takes one access a cycle. The requesters, in priority order, are
listed below with their worst case per bank.

============== ===================================== =====================
Requester      Demand                                Worst case per bank
============== ===================================== =====================
Write          one sample a strobe                   1 in 15 cycles
Output read    one sample a strobe                   1 in 15 cycles
Acquisition    six samples a strobe                  6 in 15 cycles
Feeder         one word in two cycles during a pass  1 in 10 cycles
============== ===================================== =====================

The worst bank sees 8 fixed accesses and 2 feeder accesses in 15 cycles, so
the feeder's FIFO of 8 entries is never empty for long and the correlation
runs at one sample a cycle.

8 Clocks, resets and test
=========================

There is one clock, clk_core, at 8.70 ns in operation and 40 ns from the
tester. Since release 1.2 the block also closes a speed grade of 7.14 ns
(140 MHz) with the same port budgets in ns; it is a target of that
release, not a limit of this specification. rst_core_n is asserted asynchronously and released through a
two-flop synchronizer (reset_sync). test_mode bypasses the synchronizer.

The RTL instantiates 16 clock gates (clock_gate around sg13g2_slgcp_1),
which stop each lane, the acquisition unit, peak search, the Walsh
correlator and the packet logic when idle. Synthesis infers 1,015 more
from the load enables of the RTL's registers (instances clockgate$_N, for
5,653 register bits) and drops the enable multiplexer of every bit that it
gates. Of the inferred gates, 686 stand behind an RTL gate. Every gate has
scan_en on its test enable. The inferred gates leave synthesis with the
test enable tied low, and the scan swap after the floorplan joins it to
scan_en. SRAM clocks are not gated, and the SRAM enable is low while
scan_en is 1.

The sign-off modes are func (8.70 ns, scan_en = 0, test_mode = 0),
func_140 (the speed grade: func at 7.14 ns), capture (40 ns, test_mode =
1, scan_en free) and shift (40 ns, scan_en = 1, test_mode = 1). Synthesis
and layout are timed in func_140, which closes func too. Scan uses eight
chains balanced to within one flop, stitched by placement, and since
release 1.2 each chain keeps the flops of one clock domain together where
they lie near one another, so that fewer chain steps cross from one gate's
clock to another's.

9 Floorplan
===========

The figures of this section are counted from release_1.1 (layout root_buf4,
built from commit c66312e on, final DEF sha256 71eb3139), the release
layout, unless another run is named. Its synthesized and final netlists,
final DEF, flow reports and sign-off are the sources. Sign-off's slack and
clock figures are those of a partial sign-off run (power, slack, clocks,
electrical) on the same final DEF. The channel, tier and halo wire counts
of 9.4 to 9.6 are those of the routed wires of layout_4, which is named
there, and were not counted again on release_1.1.

9.1 Lane count
--------------

LANES is 12. It was set from the cell counts at the first synthesis and
placement, as the value that brings the placed count nearest the first
estimate of 31,000. The counts were 49,323 placed cells at 16 lanes and
44,165 at 12 (run record "Lane Count from Cell Counts").

9.2 Outline
-----------

The outline is a rectangle of 8:5, long side east-west, sized for 53%
starting utilization. The core area is the synthesized cell area and the
eight SRAMs over 0.53. The die height h follows from the ratio and the core
margins mx and my:

    (1.6 h - 2 mx) (h - 2 my) = core area

The height is then rounded up to whole rows and the width to whole sites.
The outline was frozen with the netlist of commit c097df1, which started
at 52.93%, and is given below. It is kept for every later netlist. The
release_1.1 netlist is smaller, because synthesis gates the register
enables and drops their multiplexers. Its standard cells take 624,631 um2,
so (624,631 um2 + 1,200,819 um2) / 3,519,484 um2 gives 51.87% in the same
core, as the floorplan stage measured it. The floorplan check bounds the
starting utilization from above at 54%.

==================== ====================== ======================================
Item                 Value                  Derivation
==================== ====================== ======================================
Core                 2381.28 x 1477.98 um   4,961 sites of 0.48 um, 391 rows of
                                            3.78 um
Margins mx, my       10.08 um, 11.34 um     21 sites and 3 rows, which keep the
                                            tracks (from the die origin) in step
                                            with the rows
Die                  2401.44 x 1500.66 um   Core and margins, aspect 1.6003
Starting utilization 51.87%                 Release_1.1 netlist at the
                                            floorplan (52.93% with the netlist
                                            of c097df1)
Final utilization    57.51%                 823,128 um2 of placed cells and the
                                            SRAMs, against a bound of 65%
==================== ====================== ======================================

9.3 Size
--------

The planned size is 39,285 placed standard cells at 12 lanes, the count of
release_1.1 without fillers in its final DEF. Ties, hold cells, the clock
tree and the reset tree are included. The layout needs no antenna diode.
The first estimate of the plan was 31,000 cells, and the ceiling of 62,000
in the sign-off limits is twice that estimate.

The counts per RTL unit are listed below. Registers, clock gates and SRAMs
carry their unit in their instance names, and a gate that synthesis
inferred takes the unit of the first register behind it. Every other cell
is counted with the unit of the first register, clock gate or SRAM that
its output reaches. Cells that the layout adds to the clock, reset, hold
and port paths are counted apart. The synthesized and placed columns are
generated by flow/power_split.py (table "Cells by unit") from the
synthesized and final netlists of release_1.1. The first estimates are the
ones that the plan gave (run record "Lane Count from Cell Counts").

============================= ============ ============ ============
Unit                          First        Synthesized  Placed
                              estimate
============================= ============ ============ ============
Lane array, 12 lanes          500 a lane   9,283        10,327
Pass control without lanes                 7,172        8,025
Acquisition                   3,500        3,912        4,084
History and its 5 wrappers    2,500        2,590        3,438
Walsh correlator              3,000        2,260        2,536
Output path                                2,020        2,240
Status packer                 1,000        1,592        1,999
Rebuild store and 2 wrappers               679          1,085
Packet decoder                             467          492
Tap store and wrapper                      421          567
Configuration registers                    181          242
Input port                                 162          202
Reset synchronizer                         2            2
Clock tree                                              1,807
Hold cells                                              1,725
Reset tree                                              255
Ties                                       2            178
Port buffers                                            78
Antenna diodes                                          0
Other                                      8            3
Total                         31,000       30,751       39,285
============================= ============ ============ ============

The 8 other synthesized cells drive scan_out before the chains are
stitched, and the 3 other placed cells reach no register. The plan's
estimates by unit cover 16,000 of the 31,000 cells (the lanes at 12), and
the other units have no estimate to compare.

The 1,031 clock gates, 16 of the RTL and 1,015 inferred, are part of the
synthesized count. Because synthesis drops the enable multiplexer of every
bit that it gates, the synthesized count fell from 41,296 standard cells in
release_1.0 to 30,751, and the placed count from 48,229 to 39,285.

The estimate was still missed, for two reasons. First, the units came out
larger than estimated. A lane takes 774 synthesized cells against 500, so
the array alone is 3,283 cells over its estimate, and the status packer
and acquisition are 592 and 412 over. Only the Walsh correlator came out
below its estimate. Second, the estimate counted synthesized logic, and the
layout adds 8,534 cells to it, as follows.

============================= ============ ==========================================
Addition                      Cells        Cause
============================= ============ ==========================================
Timing and electrical repair  4,491        5,920 cells added (5,682 of them buffers
                                           and inverters), 1,429 synthesized cells
                                           removed or replaced (the two ties among
                                           them)
Clock tree                    1,807        Delay buffer beside the clock pin,
                                           register tree, buffers behind the clock
                                           gates and SRAM clock chains (9.9)
Hold cells                    1,725        482 at SRAM data, mask and address pins,
                                           908 at scan data pins, 331 at other
                                           pins, 4 that reach no pin
Reset tree                    255          Buffers from the bypass mux to the
                                           RESET_B pins (9.10)
Ties                          178          1,312 constant pins, 1,304 of them on
                                           the SRAMs, at most 8 loads a tie
Port buffers                  78           At the signal pins
Antenna diodes                0            None needed after routing
============================= ============ ==========================================

A hold cell counts at the SRAM pins when any path through it ends at one,
at scan data pins when every path ends at one, and at other pins otherwise.
Of the 331 at other pins, 50 also reach a scan data pin. The hold cells at
scan data pins grew from 310 in release_1.0 to 908. The chains are stitched
by location without regard to the gates, and 770 of the 783 scan hops that
carry hold cells run from the clock of one gate (or of the ungated tree) to
that of another, against 4,124 of the other 7,005 hops. On the hops with
hold cells the capturing register is clocked 0.005 ns after the launching
one on average at the fast corner (routed), against -0.001 ns on the other
hops.

Scan adds no cells, because each of the 7,823 flops is swapped one for one
for a scan flop, but it adds about 114,000 um2 of cell area (14.6 um2 a
flop).

9.4 SRAM banks and channels
---------------------------

The SRAMs stand in two banks of four, west and east, each macro horizontal
with its pin edge facing a channel. Counting from the north edge the macros
are R0, MX, R0, MX, so the top pair faces the north channel and the bottom
pair the south channel. The outer macros are flush with the core edge, and
the middle pair stands back to back around the core's middle, 15.12 um (4
rows) apart. The banks hold the macros below, from north to south.

====== ================================================================
Bank   Macros
====== ================================================================
West   u_history_0, u_history_1, u_history_2, u_history_3
East   u_taps, u_rebuild_0, u_history_4, u_rebuild_1
====== ================================================================

Each macro is 784.48 x 191.34 um and has 348 signal pins on Metal2 along
its pin edge. The 143 pins of its BIST port and A_DLY are tied, which
leaves 205 pins, the clock among them.

The channel height is what the core height leaves after four macros and
the middle gap:

    (1477.98 - 4 x 191.34 - 15.12) / 2 = 348.75 um

Nets leave each channel east-west towards the centre column on Metal3 and
Metal5, whose tracks are 0.42 um apart, so a channel has 830 tracks on each
layer. Fewer are usable by a long run. The via stacks from the Metal1 rails
up to TopMetal1 take one Metal3 track and three Metal5 tracks of the nine
in each row. Of the runs longer than 80 um in layout_4, 7 of 756 on Metal3
and 46 of 2,514 on Metal5 use those tracks. The seven
Metal5 logic straps that cross a channel take four tracks each. The router
then holds back 25% of Metal3 and 10% of Metal5 (route_adjustments in the
layout settings). The capacity of a channel mouth is derived below.

======== ================== ================= ================ ============
Layer    Tracks in 348.75   Long runs         After the        Usable
         um                                   adjustment       tracks
======== ================== ================= ================ ============
Metal3   830                8 of 9: 738       x 0.75           553
Metal5   830                6 of 9 less 28:   x 0.90           473
                            525
Total                                                          1,026
======== ================== ================= ================ ============

The nets that cross each channel mouth (the edge of the centre column, at x
= 804.64 um and 1596.80 um) were counted on the routed wires of layout_4.
The table gives them with the signal nets of the two macros that face the
channel and the share of the channel area taken by the cells placed in it.

=========== ============= =============== =============== ============ ===========
Channel     Macros        Macro signal    Crossing        Share of     Cell area
                          nets            (Metal3,        1,026        in the
                                          Metal5)                      channel
=========== ============= =============== =============== ============ ===========
North-west  u_history_0,  230             406 (255, 151)  40%          12%
            u_history_1
South-west  u_history_2,  240             484 (266, 218)  47%          33%
            u_history_3
North-east  u_taps,       408             323 (212, 111)  31%          31%
            u_rebuild_0
South-east  u_history_4,  268             610 (332, 278)  59%          42%
            u_rebuild_1
=========== ============= =============== =============== ============ ===========

The busiest channel, south-east, would need 610 / 1,026 x 348.75 = 207 um
for its crossing nets alone. The rest of the height holds logic, chiefly
the acquisition unit in the south-west channel and the Walsh correlator in
the south-east one. The channel height is therefore set by the outline and
not by the routing, which uses at most 59% of it.

9.5 Lane tiers
--------------

The centre column lies between the two banks and their halos, from x =
804.64 um to 1596.80 um (792.16 um). The lane array stands in it in two
tiers of 50 rows (189 um), which meet at the core's middle row (row 195).
The tiers span rows 145 to 244 (y = 559.44 um to 937.44 um), within the
band of the middle SRAM pairs (551.43 um to 949.23 um). Each tier holds six
lane columns of 132.03 um. The south tier takes lanes 0 to 5 from west to
east and the north tier lanes 6 to 11 from east to west, so the chip chain
runs as one serpentine.

In each column the 22-bit accumulators and the 12-bit broadcast registers
of I and Q stand side by side in a bit-ordered slice, with the valid bit on
top. A slice is 35 rows high and two flops wide (at most 34.56 um). The
slices are lifted 7 rows into their tier (rows 152 to 186 and 202 to 236),
which leaves 15 rows of each tier and 97.47 um of each column to other
cells. The 28 broadcast sources that drive every column are fixed in 4 rows
of 7 (rows 193 to 196) in the middle of the centre column, between the two
tiers. The 856 fixed registers (828 slice bits and the 28 sources) are all
at their sites after routing.

Nets between the north and south halves of the design cross the tier band
on Metal2 and Metal4, whose tracks are 0.48 um apart. The centre column
has 1,650 tracks on each layer. The via stacks under the 21 TopMetal1 straps
that cross the column take five tracks each (no run longer than 40 um uses
them in layout_4), which leaves 1,545. The table gives the usable tracks
and the busiest row of the band, counted on layout_4.

======== ============ ============== ============== ============== ========
Layer    Long runs    After the      Usable         Busiest row    Share
                      adjustment                    (row 236)
======== ============ ============== ============== ============== ========
Metal2   1,545        x 0.75         1,159          572            49%
Metal4   1,545        x 0.90         1,390          1,025          74%
Total                                2,549          1,597          63%
======== ============ ============== ============== ============== ========

Row 236 is the top row of the north slices, where the lane array meets the
pass control. The core's middle row carries 1,102 crossings (43%). The
same count is at most 773 in the south channel band and 1,133 in the north
channel band of the centre column.

9.6 Halos and blockages
-----------------------

Every macro has a halo of 10.08 um in which no row is placed. The width is
21 sites, 21 Metal2 and Metal4 tracks and 24 Metal3 and Metal5 tracks, and
it equals the east-west core margin. Along a pin edge the halo carries the
pin escapes that turn towards the centre column. In layout_4 the busiest
one, at the inner corner of u_rebuild_0, carries 41 east-west wires (20 on
Metal3, 21 on Metal5) of its 48 tracks. Along the inner edges of the middle
pairs the halos carry 31 (west) and 28 (east) north-south wires at the
core's middle row, 19 and 17 of them on Metal4 of 21 tracks.

The keep-outs are listed below.

================================ ================================= ======================================
Keep-out                         Extent (um)                       Reason
================================ ================================= ======================================
Halo, every macro                10.08 on each side, no rows       Pin escapes and the macro grid
Gap of each middle pair          Full bank width, y = 742.77       Four rows between two edges without
                                 to 757.89, placement blockage     pins. The halos already remove its
                                                                   rows, and the blockage covers it too
East corridor                    x = 1586.72 to 1596.80, y =       A second halo width beside the east
                                 541.35 to 959.31, placement       middle pair
                                 blockage
================================ ================================= ======================================

The residual stage joins the header rebuild in the north-east channel and
the tail store in the south-east channel, so its bus runs along the inner
edge of the east middle pair. At the core's middle row of layout_4 the
halo and the corridor together (20.16 um, 42 tracks a layer, with no
TopMetal1 strap over them) carry 62 north-south wires, 25 on Metal2 and 37
on Metal4. That is 90% of their 69 usable tracks (31 on Metal2, 38 on
Metal4). A single halo has 34 usable tracks. With it, the first layout of
the RTL of commit 16730ce stopped at global routing with one gcell edge
over capacity at the inner corner of u_history_4 (run record "Review
Findings after Freeze", section 2).

9.7 Pins
--------

The pins follow the data flow. The front end lies across a channel to the
west, so fe_* enter on the west edge, and the equalizer abuts the east
edge, where eq_* leave. Both groups are placed in the south channels on
Metal3. The output path reads the tail store (u_rebuild_1), which faces the
south-east channel, for the first L samples of every body, and the input
port writes the history, four of whose five banks are on the west. The
clock, reset and test pins are on the south edge on Metal2, under the
centre column. No signal pin is on the north edge. The regions are set by
the floorplan, and the pin placer puts each pin inside its region with at
least two tracks between pins. In release_1.0 the input port's registers
lie around (788, 391) um and the output path's around (1432, 400) um.

================== ========== ======== ========================== ==========================
Pins               Edge       Layer    Region (um)                Release_1.0 positions (um)
================== ========== ======== ========================== ==========================
fe_strobe,         west       Metal3   y = 212.76 to 541.35, the  y = 373.38 to 540.54
fe_ctrl, fe_i,                         south-west channel less
fe_q (26)                              the halos
eq_strobe,         east       Metal3   y = 212.76 to 541.35, the  y = 317.10 to 350.70
eq_ctrl, eq_i,                         south-east channel less
eq_q (34)                              the halos
clk_core           south      Metal2   Middle of the edge         x = 1200.48
scan_in (8),       south      Metal2   x = 804.64 to 1596.80, the scan_in 804.96 to 811.68,
scan_out (8),                          centre column              scan_en 1181.28,
rst_core_n,                                                       rst_core_n 1187.04,
test_mode, scan_en                                                test_mode 1188.96,
                                                                  scan_out 1193.76 to
                                                                  1207.20
================== ========== ======== ========================== ==========================

Each region is 328.59 um long (782 Metal3 tracks) on the west and east
edges, and the 26 and 34 pins need 22 um and 29 um of it at two tracks a
pin. The clock sits at the middle of the south edge so that its trunk to
the register tree and its four SRAM chains start from one point on the
axis of the centre column (9.9).

From release 1.3 on the regions give way to fixed pins. The floorplan
places every signal pin from ``views/facade_fsd_pins.def``, which holds
release 1.2's die, rows, SRAMs and pins, written by
``flow/abstract_pins.py`` from that release's final DEF. Sign-off's frozen
check holds pins, pin order and outline to that file in every whole run,
so no pin moves between releases. The file holds the rows and SRAMs
because the check reads the core from the rows and needs at least one
cell.

9.8 Power grid
--------------

The block grid is built from the layers below. The TopMetal1 straps span
the die from south to north and are the block's supply pins.

============ =========== ========== ==================== ============ ===============================
Layer        Direction   Width      Pitch, each net      Count        Connects to
============ =========== ========== ==================== ============ ===============================
Metal1       east-west   0.44 um    7.56 um (2 rows)     196 VDD,     TopMetal1 through via stacks
rails                                                    196 VSS
Metal5 over  east-west   1.20 um    98.28 um (26 rows),  15 VDD,      TopMetal1 only, tying its
logic                               offset 20.79 um      15 VSS       straps together east-west
Metal5 over  east-west   1.80 um    12.60 um, offset     120 VDD,     The macros' Metal4 supply
SRAMs                               5.04 um              120 VSS      pins and TopMetal1
TopMetal1    north-south 2.20 um    75.60 um, offset     31 VDD,      Supply pins
                                    13.60 um             32 VSS
============ =========== ========== ==================== ============ ===============================

The grid is checked below against the current and the IR budget. The
sign-off power of release_1.1 on the bench workload is 26.90 mW. At 1.2 V
the supply current is 22.4 mA. The budget is 3% of 1.2 V, or 36.0 mV, on
each rail.

================================= ==================== ====================
Element                           Current              Limit of its width
================================= ==================== ====================
TopMetal1 strap (31 VDD straps)   0.72 mA              33 mA (15 mA/um)
Metal1 rail, per via stack        2.8 uA               0.44 mA (1 mA/um)
================================= ==================== ====================

The rail figure assumes the whole current spread evenly over the 2.32 mm2
of core outside the SRAMs. A via stack then feeds 75.6 um of rail and one
row height of cells. Its 18 ohm (four 5-cut arrays and a 2-cut TopVia1) and
half a rail segment give 0.06 mV at that mean density. The drop measured by
sign-off from the TopMetal1 pins, with ideal supplies on them, is 1.07 mV
(0.089%, VSS) at the worst point. The chip's grid above the pins may
therefore take up to 34.93 mV (2.911%). A chip grid that feeds the straps
only at their north and south ends adds about 1.3 mV along them (14.3 ohm a
strap, 0.72 mA spread along it).

The grid is thus far denser than the current requires, and its cost is in
routing tracks. The via stacks take five Metal2 and Metal4 tracks under
each TopMetal1 strap (6% of the vertical tracks), and one Metal3 track and
three Metal5 tracks of every row (9.4, 9.5). The Metal5 pitch is whole rows
and each logic strap lies half a row between two rails, so that no rail's
via stack meets a strap of the other net. Straps of 1.8 um over logic left
the rails under them unconnected.

9.9 Clock tree
--------------

The clock enters at the middle of the south edge. One sg13g2_buf_8 stands
beside the pin (at 1190.9, 30.2 um), delays the whole register tree and
drives its trunk. It also keeps the trunk's wire off the pin, because the
timing views lump that wire into the pin's load. The trunk runs about 730
um north up the centre column to the root buffer (sg13g2_buf_4 at 1211.5,
759.8 um), from which the register tree spreads to the 16 RTL clock gates,
to the 329 inferred gates that stand behind no RTL gate and to the 891
ungated registers. The tree builder is given sg13g2_buf_4 as root cell
(clock_root_cell in the layout settings) and puts a root of its own behind
nearly every gate, which it balances with the rest of the tree. Where a
gate drives many registers, a small tree follows its root. The eight SRAM
clock pins are taken off the net before the tree is built and get four
chains of their own, one per channel. A chain runs from the clock pin north
up the centre column and then along its channel, with buffers at most 400
um apart, routed on Metal4 and Metal5. Its last buffer drives the two
macros that face the channel. The parts of the tree, counted from the final
netlist, are listed below.

=============================== ====== ===========================================
Part                            Cells  Cells used
=============================== ====== ===========================================
Delay beside the clock pin      1      sg13g2_buf_8
Register tree, root to the      276    34 sg13g2_buf_16, 120 sg13g2_buf_8,
gates and ungated registers            101 sg13g2_buf_4, 21 sg13g2_buf_2
RTL clock gates                 16     sg13g2_slgcp_1, 5,108 registers behind
                                       them
Inferred clock gates            1,015  sg13g2_slgcp_1, 5,651 registers behind
                                       them, 686 gates behind an RTL gate
Buffers on the gate outputs     1,036  990 sg13g2_buf_4, 18 sg13g2_buf_16,
                                       6 sg13g2_buf_8, 22 sg13g2_buf_2
Buffers behind them             456    18 sg13g2_buf_16, 158 sg13g2_buf_8,
                                       154 sg13g2_buf_4, 126 sg13g2_buf_2,
                                       429 of them behind RTL gates
North SRAM chains, 2            18     5 sg13g2_buf_16 and 4 sg13g2_buf_8
                                       ahead of each
South SRAM chains, 2            20     3 sg13g2_buf_16 and 7 sg13g2_buf_8
                                       ahead of each
=============================== ====== ===========================================

Of the buffers on the gate outputs, 1,013 are the builder's roots. 989 of
them keep the root cell. The RTL gates of peak search, the Walsh
correlator and seven lanes (174 to 824 registers each) have a
sg13g2_buf_16 root, and 15 inferred gates of 5 or 6 registers have a
sg13g2_buf_16 or sg13g2_buf_8 root. The other 23 buffers stand on gates
without a root, two or three leaf buffers on each of 10 inferred gates of
4 to 6 registers and two branch buffers on the acquisition unit's gate.
Seven inferred gates drive their 19 registers directly. Synthesis
reports 5,653 bits for the inferred gates, and 5,651 registers stand behind
them in the final netlist. The buffers from the pin to each register are
listed below, gates not counted.

============================== ============== ===========================
Registers                      Buffers from   Registers
                               the pin
============================== ============== ===========================
Behind an RTL and an inferred  8, 9 or 10     6, 2,362 and 1,459
gate
Behind an inferred gate alone  10 or 11       168 and 1,656
Behind an RTL gate alone       9, 10 or 11    16, 1,204 and 61
Ungated                        11 or 12       117 and 774
============================== ============== ===========================

The SRAM clock pins are 9 or 10 buffers from the pin. The south chains are
shorter than the north ones and would clock their macros too early, so
each has seven delay buffers ahead of it, and each north chain four.

The SRAM clock pins lead the mean register arrival so that the macros'
input hold is paid by clock lead and not by delay cells. At the slow corner
the macro's hold on A_DIN and A_BM is 0.99 ns (Liberty, 0.11 ns clock and
data slew). The earliest register is clocked 0.10 ns before the mean, and
the 5% derate moves its clock 0.09 ns earlier and the SRAM clock 0.06 ns
later. The register's clock-to-output is about 0.40 ns after the early
derate. With the hold uncertainty (0.05 ns) and the hold margin of repair
(0.10 ns) the lead must be at least

    0.99 + 0.05 + 0.10 + 0.10 + 0.15 - 0.40 = 0.99 ns

The tree aims at 0.95 ns on placement estimates, and the routed lead lies
between 0.854 and 0.902 ns. The check on the routed tree accepts 0.75 to
1.05 ns. A larger lead takes the same time from the register-to-SRAM setup
paths (1.25 ns cost about 0.3 ns of setup slack in a trial, run record
"First Layouts to Sign-off"). At the fast corner the same sum is 0.44 ns
(hold 0.37 ns, earliest register 0.05 ns before the mean, derates 0.06 ns,
clock-to-output 0.19 ns) against a lead of 0.320 to 0.339 ns. The 482 hold
cells at the SRAM inputs (9.3) make up the difference at both corners.
The earliest registers are those of peak search behind its RTL gate, and
the sum is 0.02 ns larger than in release_1.0 (0.97 ns).

The tree figures are listed below, on placement estimates after the clock
tree stage (flow/reports/cts.txt) and on the routed tree (the clock check
of the flow, run on the final database with extracted wires). Arrivals are
the midpoint of early and late, from the clk_core pin.

================================= ================= ================= =================
Figure                            Placement, slow   Routed, slow      Routed, fast
================================= ================= ================= =================
Mean register arrival             2.060 ns          1.966 ns          0.799 ns
Register arrival range                              1.862 to 2.061 ns 0.750 to 0.828 ns
Register skew                                       0.199 ns          0.078 ns
SRAM clock pin arrival            1.137 to 1.154 ns 1.064 to 1.113 ns 0.460 to 0.479 ns
SRAM lead on the mean             0.906 to 0.923 ns 0.854 to 0.902 ns 0.320 to 0.339 ns
Port registers from the mean                        at most 0.093 ns  at most 0.025 ns
================================= ================= ================= =================

The routed register skew is within the bound of 0.30 ns at both corners,
and the clock check passes on release_1.1. At the slow corner the earliest
register is u_pass_control.u_peak_search.best_found, behind its RTL gate
(1.862 ns), and the latest is u_rebuild_store.tail_write_index[5], behind
an inferred gate (2.061 ns).

With the 5% derate applied, the final stage of the flow reports clock
latencies from 0.493 ns (an SRAM clock pin) to 2.217 ns (a register).
Sign-off, with the clk_core driver and the derates in place, gives a mean
register arrival of 2.009 ns (slow) and 0.845 ns (fast), a clock skew of
0.183 ns and a port skew of at most 0.093 ns (capture mode, where every
register counts as a port register, and 0.091 ns in func). Its worst clock
slew is 65.5 ps (typical corner), against its bound of 150 ps. The skew
bound of the tree is 0.15 ns on estimates and 0.30 ns routed. The 100
registers on port paths of the func mode are held within 0.5 ns of the
mean, the larger of 3% of the period and 0.5 ns.

9.10 Reset tree
---------------

The figures of this subsection are those of release_1.0 from ``make
reset_report`` (build/flow/reports/reset_tree.txt), measured on extracted
wires. The run record "Planned Reset Tree" describes how the tree was
chosen, with the figures of its first layout.

The reset tree is rooted at the bypass mux behind the synchronizer's second
stage. The mux passes stage_2 in operation and rst_core_n while test_mode
is 1. It stands beside the synchronizer at (1049.8, 168.2) um, 168 um from
the south edge where rst_core_n enters, and drives only a trunk buffer next
to it. The tree is built after global placement. The sinks are split by
recursive bisection into groups of at most 8, which is the fanout limit,
and one buffer is placed at each group's centroid. The same split is then
applied to the buffers. Each buffer takes the smallest cell from buf_2 to
buf_16 whose input capacitance times 20 covers its pins plus the wire
estimate (rectilinear spanning tree at 0.173 fF/um). The tree is
dont_touch, so repair leaves it as built.

The 1,769 RESET_B pins give ceil(1769 / 8) = 222 leaves, then 28, then 4
buffers and the trunk. Every sink is therefore four buffers from the root.
The levels are given below, with routed wire lengths.

======== ======= ============================== ======== ============ ==========
Level    Buffers Cells                          Fanout   Wire, total  Wire, max
======== ======= ============================== ======== ============ ==========
Trunk    1       buf_16                         4        2,013 um     2,013 um
1        4       buf_16                         7        5,215 um     1,907 um
2        28      26 buf_8, 2 buf_16             7 to 8   12,090 um    939 um
Leaves   222     193 buf_4, 26 buf_8, 3 buf_2   7 to 8   29,315 um    607 um
======== ======= ============================== ======== ============ ==========

The tree holds 255 buffers of 4,373 um2 and 48.6 mm of wire. Insertion
delay is measured from the mux output to each RESET_B pin on late rising
arrivals. On the worst recovery path at the slow corner the reset arrives
at 3.351 ns: launch clock latency 1.718 ns, clock to Q 0.353 ns, mux
0.242 ns and tree 1.038 ns. The required time is 9.788 ns (period 8.70 ns,
capture latency 1.535 ns, uncertainty 0.26 ns, pessimism removal 0.040 ns,
recovery time 0.228 ns), which leaves a recovery slack of 6.436 ns. The
figures at both corners are given below.

====================================== ==================== ====================
Figure                                 Slow (1.08 V, 125 C) Fast (1.32 V, -40 C)
====================================== ==================== ====================
Insertion delay                        0.847 to 1.077 ns    0.344 to 0.460 ns
Recovery slack                         6.436 ns             7.612 ns
Removal slack                          1.204 ns             0.464 ns
Bypass slack, capture mode (20 ns)     18.233 ns            19.269 ns
====================================== ==================== ====================

Sign-off gives a removal slack of 1.220 ns at the slow corner and
0.486 ns at the fast corner.

9.11 Release 1.2
----------------

Release 1.2 (layout grade_3, built from commit b7b739d on, final DEF
sha256 2b74ea75) has the RTL and floorplan of release 1.1 and is
synthesized and laid out at the speed grade's 7.14 ns. The figures of 9.1
to 9.10 stay those of the layouts named there; the ones that release 1.2
moves are listed below, from its build and whole sign-off run.

=================================== ================ ================
Figure                              release_1.1      release_1.2
=================================== ================ ================
Synthesized cells (sign-off)        30,751           31,851
Placed cells                        39,285           39,292
Cell area                           823,128 um2      822,279 um2
Starting utilization                51.87%           52.14%
Final utilization (sign-off)        57.51%           57.48%
Hold cells, all                     1,725            1,017
Hold cells at SRAM inputs           482              599
Hold cells at scan data pins        958              215
Hold cells at other pins            281              202
Chain steps that change domain      4,797 (1)        1,413
SRAM clock lead, slow               0.854 to 0.902   0.830 to 0.885
Register skew, router, slow         0.199 ns         0.185 ns
Clock latency, sign-off, slow       2.009 ns         2.002 ns
=================================== ================ ================

Hold cells are counted by ``flow/hold_cells.tcl`` on both layouts, by the
first pin that each chain of them ends on (an SRAM input before a scan
data pin before any other), so release_1.1's split differs from the one
in 9.3. (1) The count of release_1.2's netlist stitched by location, as
release_1.1 was.

Every constant pin now has a tie cell near it: the tie repair finds the
pins once the buffer trees that timing-driven placement put on the
constant nets are dissolved (design review R42), and joins neighbouring
ties up to eight loads within 40 um, as before.

9.12 Spare cells
----------------

A logic fix found after the base layers are fixed is made in metal alone,
on spare cells that every layout carries from release 1.3 on (section 11
gives the procedure). The spares stand in 16 clusters, placed and fixed
right after the lane slices, and every later stage leaves them as they are.
The figures of this subsection are those of the first layout with spares
(run record "Release 1.3"), from ``make spare_report``.

The mix follows the synthesized netlist's functions (31,851 cells of
release 1.2) and what a metal-only change needs. Every type is at drive 1,
which keeps the pool small and is covered by the reach below. A register
with a load enable is a spare flop with a MUX2 feedback, since no spare
clock gate is kept, so each cluster has a MUX2 for each flop. The table
gives the netlist's count of each function, the spares in one cluster and
what they are for.

======== ================ =============== ======= ===========================================
Function Cell             Netlist         Cluster Use
======== ================ =============== ======= ===========================================
flop     sdfrbpq_1        7,823           5       status bit, small counter, pipeline stage
mux2     mux2_1           12              5       load enable around a spare flop, data select
xnor2    xnor2_1          1,685           4       equality and magnitude bits
xor2     xor2_1           1,091           3       counter increment, parity
a21oi    a21oi_1          1,630 (1)       4       comparison carry chain, set and clear terms
o21ai    o21ai_1          1,654           4       comparison carry chain, set and clear terms
and2     and2_1           601 (2)         3       enables, qualified events
or2      or2_1            387             2       sticky set, event merging
nand2    nand2_1          2,664 (3)       6       general two-input logic
nor2     nor2_1           1,998 (4)       4       general two-input logic
inv      inv_1            3,136           6       polarity, the constant 1
tie      tielo            2               15      input ties, at most 8 pins each
======== ================ =============== ======= ===========================================

(1) Plus 716 a21o and 3,353 a22oi, which map onto a21oi, nand2 and and2.
(2) Plus 99 and3 and 36 and4. (3) Plus 890 nand2b. (4) Plus 836 nor2b.

The spare flops reset to 0. No set flop is in the mix, so an ECO that
needs a register that resets to 1 can't be carried in metal.

The count is set by the likely size of a metal-only change. An 8-bit
magnitude comparison takes about 8 xnor2, 8 inverters, 8 two-input gates
and 8 AOI or OAI gates. A 4-bit counter with enable takes 4 flops, 4 MUX2
and about 6 xor2 and and2. A status bit with its register takes a flop, a
MUX2 and one or two gates. One cluster holds the counter and a status bit
with their enables and half the comparison, so the two clusters that most
cells reach hold any one of these changes. The 16 clusters give 736 spares
and 240 ties, 976 cells or 2.4% of the 40,905 placed cells.

The reach is derived at the slow corner. Metal2 to Metal4 have 0.173 fF/um
on average, 0.194 fF/um with the slow scaling of 1.12, and 1.57 ohm/um.
The weakest spare outputs (a21oi_1 and xor2_1) add 9.1 ns/pF at 0.174 ns
input slew, inv_1, nand2_1 and mux2_1 4.4 ns/pF. At 7.14 ns the register
inputs of release 1.2 have a lower-quartile setup slack of 2.42 ns and a
median of 4.31 ns (8,171 ends, sign-off's slow parasitics). A typical path
keeps its margin if one ECO net driven by the weakest spare adds at most
1.0 ns, which leaves 1.4 ns for the spare gates and the way back. The wire
delay of a net of length L is 9.1 kohm x 0.194 fF/um x L + 1.57 ohm/um x
0.194 fF/um x L^2 / 2, which reaches 1.0 ns at L = 541 um. The reach is
set at 500 um, the largest distance allowed from any placed cell to the
nearest spare of each function, cell centre to cell centre.

The clusters stand on a grid of each standard cell region: two columns by
four rows in the centre column, and two along the middle of each of the
four channels. The gaps between a bank's back-to-back pair are too low for
a cluster. Each cluster fills six rows by 41.3 um, and takes the nearest
free block to its grid point outside the lane slices, the halos and the
blockages. The clusters are given below (lower left corner).

======== ================ ===================== ======== ================ =====================
Cluster  Region           Place (um)            Cluster  Region           Place (um)
======== ================ ===================== ======== ================ =====================
00       centre           982.08, 185.22        08       west, south      185.76, 366.66
01       centre           1378.08, 185.22       09       west, south      577.92, 366.66
02       centre           982.08, 555.66        10       west, north      185.76, 1111.32
03       centre           1378.08, 555.66       11       west, north      577.92, 1111.32
04       centre           982.08, 922.32        12       east, south      1782.24, 366.66
05       centre           1378.08, 922.32       13       east, south      2174.40, 366.66
06       centre           982.08, 1292.76       14       east, north      1782.24, 1111.32
07       centre           1378.08, 1292.76      15       east, north      2174.40, 1111.32
======== ================ ===================== ======== ================ =====================

Every gate input and the flops' D, SCD and SCE are tied low through the
cluster's own tie cells, at most eight pins to a tie, and no other cell
shares a spare's tie. Every output is unloaded. The spare flops clock from
the ungated clock net and reset from the bypass mux's net before the clock
and reset trees are built, so they are real sinks of both trees: their
leaves are sized and counted with them, and an ECO that uses a spare flop
adds no load to a leaf. The reset tree has 1,849 sinks (80 spare flops)
and 232 leaves, against 1,769 and 222 in release 1.2. The spare flops
stay out of the scan chains, with SCE tied low, so they hold 0 in shift.
A spare flop that an ECO later uses is a register outside scan, and is
listed with that ECO.

The spare gates, the ties and the tie nets are dont_touch. The spare
flops stay free, since the clock tree builder stops on a dont_touch sink.
Scripts that would change spares skip them by name (prefix ``spare_``):
the repair's constant-tree dissolving and tie joining, the scan stitch
and the floorplan check's chain count. The tie repair keeps fixed ties
as they are.

The spare report of the final layout gives the largest distance from any
placed standard cell to the nearest spare of each function below. The
cells farthest from the spares stand at the south edge of the centre
column, among the port buffers.

======== ========== ======================= ========
Function Spares     Largest distance        Bound
======== ========== ======================= ========
flop     80         374 um                  500 um
mux2     80         364 um                  500 um
xnor2    64         376 um                  500 um
xor2     48         385 um                  500 um
a21oi    64         366 um                  500 um
o21ai    64         381 um                  500 um
and2     48         389 um                  500 um
or2      32         398 um                  500 um
nand2    96         370 um                  500 um
nor2     64         387 um                  500 um
inv      96         391 um                  500 um
======== ========== ======================= ========

``flow/spare_report.py`` (``make spare_report``, run by ``make signoff``)
counts the spares by function and gives the largest distance from any
placed standard cell to the nearest spare of each function. It fails on a
spare that moved, is missing or changed cell, on a floating, supply-tied
or otherwise driven input, on a tie net with more than eight loads or a
load that is no spare, on a loaded output and on a reach over 500 um.
Sign-off's fault spare_output_loaded puts a spare inverter's output on a
signal net of the final DEF, which the report must catch.

9.13 Release 1.3
----------------

Release 1.3 (layout release_1.3, built from commit a951702 on) has the
RTL, floorplan and both operating points of release 1.2, with the pins
fixed to release 1.2's and the spare cells of 9.12. The figures that it
moves are listed below, from its build and whole sign-off run.

=================================== ================ ================
Figure                              release_1.2      release_1.3
=================================== ================ ================
Placed cells                        39,292           40,905
Spare cells, ties included          none             976
Cell area                           822,279 um2      840,211 um2
Final utilization (sign-off)        57.48%           57.99%
Hold cells, all                     1,017            915
Hold cells at SRAM inputs           599              487
Hold cells at scan data pins        215              201
Chain steps that change domain      1,413            1,393
Reset tree sinks and leaves         1,769, 222       1,849, 232
SRAM clock lead, slow               0.830 to 0.885   0.946 to 0.981
Clock latency, sign-off, slow       2.002 ns         1.997 ns
Clock skew, sign-off                0.183 ns         0.201 ns
Power, workload, 115 MHz            26.83 mW         28.04 mW
=================================== ================ ================

The spare flops are clocked every cycle, unlike most registers, which sit
behind clock gates, so they add 0.58 mW to the clock network and 0.60 mW
at the register clock pins.

9.14 Compact derivative
-----------------------

The compact derivative, facade_fsd_compact, is the same design on a
smaller die of the same 8:5 shape: the RTL, bench, constraints, clocking,
port budgets, layers, IR bar, lane count, SRAM banks and pin groups of
release 1.3. Only the outline, and what it moves, changes. The macro keeps
the RTL's name, so a chip uses one outline or the other. The block's
outline, pins, release layout and ECOs stay as released.

The derivative's settings (``flow/outlines/compact.tcl``) hold only what
differs from the block's and are sourced after ``flow/settings.tcl`` when
``OUTLINE_SETTINGS`` names them; its build folder is ``build/compact``.
Its sign-off configuration is ``signoff/facade_fsd_compact.toml``, with
the locked limits of the derivative (die area at most 3.25 mm2, aspect
1.595 to 1.605) and the 140 MHz grade. The figures of this subsection are
those of the layout compact_1 and the trials of run record "Release 1.4",
with sign-off's from its whole runs.

Utilization
~~~~~~~~~~~

The requirements' 53% starting utilization sizes the block's outline,
which stays. The derivative is sized instead by the locked die-area bar
and by routing capacity. The largest 8:5 die within 3.25 mm2 (2280.48 x
1425.06 um) starts at 57.89% with the SRAMs counted, and a frozen outline
below it starts higher. The floorplan check therefore reads its bounds
from each outline's settings (``start_utilization_bound``,
``utilization_bound``): the block's stay at 54% and 65%, and the
derivative's are derived from its row capacity. The placer spreads the
standard cells to at most its target density (``place_density``, 0.62)
over the rows that the halos leave, so the final standard cell area may
reach 0.62 of the row area; at the floorplan it may reach that over the
block's growth from the floorplan to the final layout (634,292 to
840,211 um2, a factor of 1.325 in release 1.3, for the tree, the repairs,
the ties and the spares). With the SRAMs' 1,200,819 um2:

    final bound = (SRAMs + 0.62 x rows) / core
    start bound = (SRAMs + 0.62 x rows / 1.325) / core

=================== ============ ============ ============ ============ ============ ============
Figure              Block        3.25 mm2     3.10 mm2     2.95 mm2     2.80 mm2     2.65 mm2
=================== ============ ============ ============ ============ ============ ============
Die (um)            2401.44 x    2280.48 x    2225.76 x    2171.04 x    2116.80 x    2056.32 x
                    1500.66      1425.06      1391.04      1357.02      1323.00      1285.20
Core (um2)          3,519,484    3,169,828    3,018,055    2,870,005    2,726,303    2,570,693
Row area (um2)      2,203,449    1,853,792    1,696,010    1,553,970    1,404,259    1,248,648
Starting            52.14%       57.89%       60.80%       63.94%       67.31%       71.39%
utilization
Start bound         54%          65.26%       66.09%       67.18%       68.15%       69.45%
Final utilization   57.99%       64.39%       67.63%       71.12%       74.86%       79.40%
at 840,211 um2
Final bound         65%          74.14%       74.63%       75.41%       75.98%       76.83%
=================== ============ ============ ============ ============ ============ ============

At 2.65 mm2 the 840,211 um2 of release 1.3's cells fill 67% of the rows,
over the placer's density, and both bounds fail. The frozen 2.80 mm2
outline starts at 67.31% and ends at 75.07% (compact_1), within 68.15%
and 75.98%.

What bounds a smaller outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core height H and width W set every region, with the macros (784.48 x
191.34 um), the middle gap (15.12 um) and the halos (10.08 um) fixed:

- Channel height = (H - 4 x 191.34 - 15.12) / 2, so each channel loses a
  quarter of the height reduction. The channel mouths' east-west tracks
  (Metal3 and Metal5, 0.42 um apart, 9.4) shrink with it.
- Centre column = W - 2 x 784.48 - 2 x 10.08, so it loses the whole width
  reduction: 792.16 um in the block, 671.20 um at 3.25 mm2. Its
  north-south tracks (Metal2 and Metal4, 0.48 um apart) carry every net
  between the north and south halves across the tier band (9.5). Metal4,
  which the router prefers for long runs, is the fuller layer.
- The east corridor and its halo (9.6) keep their 20.16 um width and their
  tracks at every outline, and the bus that uses them does not change.
- The lane tiers keep their 100 rows within the 397.80 um band of the
  middle pairs, which does not depend on the outline; the six lane columns
  share the centre column, 84.59 um each at 2.80 mm2 against two flops
  (34.56 um). The 28 broadcast sources keep their 4 rows of 7 in the
  middle of the column.
- The pin regions (9.7) shrink with the channels and the column; the 26
  and 34 fe_* and eq_* pins need 22 and 29 um of them and the 20 south
  pins 19 um.
- The spare grid (9.12) keeps its 2 x 4 clusters in the centre column and
  2 per channel, which is denser on a smaller die, so the 500 um reach
  holds with more room.

The usable tracks follow the rules of 9.4 and 9.5 (long runs, supply via
stacks, the router's adjustment). Against the crossing counts of
release_1.3 (``make crossings``: 1,478 at the busiest tier row, 941 of them
on Metal4; 551 at the busiest channel mouth, north-east), the predicted
shares at each outline are below, with the block's adjustments (Metal2
and Metal3 0.25) and the derivative's (0.15).

=============== =========== =========== ============== ============== ============== ==============
Outline         Column      Channel     Tier row, all  Tier row,      Busiest mouth  Busiest mouth
                (um)        (um)        (0.25 / 0.15)  Metal4         (0.25)         (0.15)
=============== =========== =========== ============== ============== ============== ==============
Block           792.16      348.75      58% / 55%      68%            54%            50%
3.25 mm2        671.20      310.95      68% / 65%      80%            61%            56%
3.10 mm2        616.48      293.94      74% / 70%      87%            64%            60%
2.95 mm2        561.76      276.93      82% / 77%      96%            68%            64%
2.80 mm2        507.52      259.92      90% / 85%      105%           73%            68%
2.65 mm2        447.04      241.02      103% / 97%     120%           79%            73%
=============== =========== =========== ============== ============== ============== ==============

The tier band's Metal4 binds first: the prediction reaches its usable
tracks between 2.95 and 2.80 mm2 and passes them at 2.65 mm2, where no
redistribution onto Metal2 is left. The channel mouths keep a quarter of
their tracks free down to 2.80 mm2. The prediction holds the crossings at
the block's count; the routed trials below give the counts at each
outline, which move with the placement.

Trials
~~~~~~

Each trial outline was taken to global route with the whole netlist
(slices, SRAM boundary registers, spares, scan flops, clock gates, OCV and
uncertainty in): the flow's global-route stage, which stops on any gcell
edge over capacity before and after its repair, and ``make trial_report``,
which routes the placed database after the clock tree without repair in
func and func_140, reads the worst slack at the slow corner on
global-route parasitics and draws a congestion map from the routing
guides. The trials are listed in run record "Release 1.4" with their
maps; their settings are under ``flow/outlines/trials``.

==================== ======== ============= ============ ================ ============= =========
Trial                Die      Settings      Overflow     Setup before     func_140      Floorplan
                     (mm2)                  (first,      repair, func /   after repair  bounds
                                            repaired,    func_140 (ns)    (ns)
                                            again)
==================== ======== ============= ============ ================ ============= =========
trial_3p25           3.250    block's       0, 1, 0      +1.346 / +0.163  +0.280        pass
trial_3p10           3.096    block's       0, 2, 3      +1.213 / -0.146  stopped       pass
trial_2p95           2.946    block's       2            +0.945 / -0.061  stopped       pass
trial_3p10_adjust    3.096    (a)           0, 1, 1      +1.224 / -0.280  stopped       pass
trial_3p10_corridors 3.096    (b)           1            +0.877 / -0.087  stopped       pass
trial_3p10_pins      3.096    (a), (c)      0, 0         +1.727 / +0.330  +0.466        pass
trial_2p95_pins      2.946    (a), (c)      0, 0         +1.673 / +0.192  +0.412        pass
trial_2p80_pins      2.801    (a), (c)      0, 0         +0.404 / -0.100  +0.254        pass
trial_2p65_pins      2.643    (a), (c)      9            +1.183 / -0.600  stopped       fail
==================== ======== ============= ============ ================ ============= =========

(a) Metal2 and Metal3 adjustment 0.15 for 0.25. (b) A corridor beside the
west middle pair. (c) The fe_* and eq_* groups centred in their channels.
The overflow counts are gcell edges over capacity at the first route,
after the repair, and after routing every net again where the repair left
some. "Stopped" is the flow's global route stage stopping on overflow; the
floorplan bounds are those of the table above at each trial's outline.

The first three trials kept the block's settings. At 3.10 mm2 the first
route had no overflow, but after the repair two gcell edges were over
capacity, and three after routing every net again: two east-west in the
south-west channel beside its mouth (x = 770 um, y = 432 to 482 um) and
one north-south at the east edge of the column at the channel's top. The
congestion map shows both banks' inner edges and the band under the
middle pairs' pin edges, where the SRAM pin escapes turn towards the
column, as the fullest gcells. Three attempts followed at 3.10 mm2:

- Less held back by the router on Metal2 and Metal3 (0.15 for 0.25): one
  edge left, at the south-west corner in the pin-escape band.
- A corridor beside the west middle pair, as beside the east one: one
  edge at first route, and placed func_140 slack down to -1.73 ns on a
  buffer chain along the blockage. Dropped.
- The fe_* and eq_* groups centred in their channels, with the lower
  adjustment: the mapped block positions put the 26 fe_* and 34 eq_* pins
  in the escape band (within 33 um of the middle pairs' pin edges), so
  their nets ran through the fullest gcells. Centred, they leave the band,
  and the outline routed with no overflow. Centring keeps each group's
  order (9.7) and took placed func_140 slack at 3.10 mm2 from -0.146 to
  +0.330 ns before repair.

With these settings 2.95 and 2.80 mm2 routed globally with no overflow and
met func_140 after the global-route repair, and 2.65 mm2 stopped with nine
edges over at the first route. 2.80 mm2 (2116.80 x 1323.00 um, 2,800,526
um2, 86.2% of the bar and 77.7% of the block) is the smallest trial that
routes with no overflow, meets func_140 at global route and passes the
floorplan check with its bounds, and is frozen. Measured on its layout
compact_1 (``make crossings``), the busiest tier row, the band's south
edge, carries 1,369 crossings (886 on Metal4, 99% of its usable tracks,
and 79% of both layers), the busiest channel mouth (south-east) 562
(69%), and the east corridor 52 of its 72 usable tracks.

One more setting came from the first layout of the frozen outline: the
tree builder took clock gates in both west channels under one leaf buffer,
418 um apart across the middle pair, and the input port's gated registers
came 0.20 ns after the mean (register skew 0.318 ns against the bound of
0.30 ns). Sink clusters of at most 300 um (``clock_cluster_diameter``)
keep a leaf on one side of a bank.

Frozen outline and its figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen outline's layout is compact_1, whose figures are listed below
with the block's (run record "Release 1.4", section 4, for the rest).
Every script of the block's flow made it; the settings that differ are
the outline, the pin file and its anchor, the route adjustments, the clock
cluster span and the floorplan check's bounds.

=============================== ====================== ======================
Item                            Block (release_1.3)    Derivative (compact_1)
=============================== ====================== ======================
Die                             2401.44 x 1500.66 um   2116.80 x 1323.00 um
Core                            2381.28 x 1477.98 um,  2096.64 x 1300.32 um,
                                391 rows               344 rows
Channels, centre column         348.75 um, 792.16 um   259.92 um, 507.52 um
Lane columns                    6 of 132.03 um         6 of 84.59 um
Pins, west (fe_*)               y = 517.86 to 540.54   y = 321.30 to 343.98
Pins, east (eq_*)               y = 431.34 to 482.58   y = 307.02 to 358.26
Pins, south                     x = 804.96 to 1217.76, x = 804.96 to 1075.68,
                                clk_core at 1200.48    clk_core at 1058.40,
                                                       the middle
Power grid                      straps of 9.8          the same widths,
                                                       pitches and offsets
Static IR drop, 115 MHz         0.094%                 0.106%
Clock tree                      1,790 buffers, skew    1,954 buffers, skew
                                0.201 ns, latency      0.204 ns, latency
                                1.997 ns (sign-off)    1.879 ns (sign-off)
SRAM clock lead, slow           0.946 to 0.981 ns      0.925 to 0.976 ns
Reset tree                      266 buffers, 4         266 buffers, 4
                                levels, 232 leaves     levels, 232 leaves
Scan chains                     8 of 977 and 978,      8 of 977 and 978,
                                1,393 steps change     1,463 steps change
                                domain                 domain
Hold cells                      915                    1,122
Spares                          16 clusters, reach     16 clusters, reach
                                364 to 398 um          294 to 328 um
Placed cells                    40,905                 40,769
Final utilization               57.99%                 75.07%
Setup, func (8.70 ns)           +1.864 ns              +1.689 ns
Setup, func_140 (7.14 ns)       +0.304 ns              +0.129 ns
Hold                            +0.090 ns              +0.133 ns
Power, workload, 115 MHz        28.04 mW               28.53 mW
=============================== ====================== ======================

The derivative's pins keep the block's order on every edge, which
sign-off's frozen check holds against the block's pin file
(``views/facade_fsd_pins.def``, keep pin_order). From release 1.4 on its
own pins, with its die, rows and SRAMs, are in
``views/compact/facade_fsd_pins.def`` (``make release_pins``), for its
later releases to hold.


9.15 Release 1.6
----------------

Release 1.6 (layout release_1.6, built from commit e38c08c on, final DEF
sha256 af958a66...) is a new layout of the RTL of sections 3.3 to 3.5
with the floorplan, pins, spare clusters, settings and flow of release
1.3. The figures that it moves are listed below, from its build and its
sign-off runs.

=================================== ================ ================
Figure                              release_1.3      release_1.6
=================================== ================ ================
Registers (synthesis)               7,823            7,791
Placed cells                        40,905           40,190
Spare cells, ties included          976              976
Cell area                           840,211 um2      834,914 um2
Final utilization (sign-off)        57.99%           57.84%
Hold cells, all                     915              769
Hold cells at SRAM inputs           487              358
Hold cells at scan data pins        201              197
Scan chains                         978 (7), 977 (1) 974 (7), 973 (1)
Chain steps that change domain      1,393            1,357
Reset tree sinks                    1,849            1,890
Clock latency, sign-off, slow       1.997 ns         1.913 ns
Clock skew, sign-off                0.201 ns         0.165 ns
Power, workload, 115 MHz            28.04 mW         27.27 mW
Power, workload, 140 MHz            34.16 mW         33.23 mW
=================================== ================ ================

The compact derivative was not laid out at release 1.6: on this RTL its
global route ran short of tracks at the mouths of the centre column, at
best by one track at two gcell edges after the global route stage's
timing repair (run record "Release 1.6", section 4), and it stays at
release 1.5. The lane placement script can hold
registers to a placement region and fix the register at the result
chain's end under the tiers (``placement_regions`` and
``lane_result_sink`` in an outline's settings); the trials that use them
are under ``flow/outlines/trials``.

10 RTL Freeze
=============

The RTL is frozen at commit c097df1, after the first sign-off runs of the
routed design (run record "First Layouts to Sign-off"). The outline is
frozen with it at 2401.44 x 1500.66 um. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
in ``runs/`` with that reason. Coverage (90% of lines and branches) runs in
every CI run from the freeze on.

The RTL changed three times after the freeze. The first change, for review
findings R19 to R23 (design review, section 3), moved the cyclic
correlation window and the decision point, added the PN595 residual over
the channel tail and left the tap half flags to passes and reset. It is
recorded in run record "Review Findings after Freeze". The second, at
commit c02c49d, added the realigned decision of section 3.5 and the
look-back sweep of section 3.4 (finding R17), with the pre-cursor test of
findings R24 to R26 (design review, section 4). It is recorded in run
record "Multipath Timing, ECO Stage, Reset Tree". The third, for release
1.6, made the cyclic search end 63 samples after its largest metric (3.3),
widened the look-back to ceil(64 / LANES) sweeps (3.4) and the pre-cursor
range to 64 lags held in eight slots (3.5), and took in the zero
thresholds that release 1.5 had carried as a metal-only ECO. It is
recorded in run record "Release 1.6".


11 Metal-only ECOs
==================

A change found after the base layers are fixed is made as a metal-only
ECO on a released layout. The release's RTL and scripts stay as they are,
so that ``make`` rebuilds its database (``build/flow/final`` for the
block, ``build/compact/flow/final`` for the derivative). An ECO is a
folder ``eco/NAME`` that holds the files below.

======================== =======================================================
File                     Content
======================== =======================================================
design.patch             The change for ``patch -p1`` from the repository root:
                         RTL, model, and where the bench sees the change, its
                         cases and bench. It is applied to a copy, so the locked
                         files stay.
facade_fsd.toml,         The sign-off configuration of the ECO's layout on the
facade_fsd_compact.toml  block, on the derivative, or on both, named as that
                         outline's own: its limits files, ``[files]`` on the
                         ECO's build, a ``[frozen]`` table and the ECO's own
                         targets
base                     Optional: another ECO whose copy the patch applies to
                         and whose layout of the same outline it is laid out on
======================== =======================================================

The ``[frozen]`` table starts from the base layout's final DEF and keeps
``base_layers`` (the same cells in the same places, fill too), ``pins``,
``pin_order`` and ``outline``, so sign-off judges that the change is in
metal alone. Its goals hold cells_added and cells_moved at 0. ``[files]``
names the ECO's resynthesized netlist, DEF and GDS, so that its runs judge
the ECO and not the base. The design description of the copy is written
by ``flow/eco_design.py``, which also points the copy's bench at the copy's
cases.

The copy and its synthesis, under ``build/eco/NAME``, serve every outline
of the ECO. Each layout has a folder of its own, ``build/eco/NAME/OUTLINE``
(OUTLINE is block or compact), and takes from its base the final DEF and
database, the spare list and the outline's settings, the derivative's
route adjustments among them. ``make ecos`` builds every ECO layout, and
``make signoff`` builds and signs off each of them beside the outlines.
``ECO_LAYOUT=NAME/OUTLINE`` points the views, the committed views
(``views/eco/NAME/OUTLINE``) and the own checks at one of them. The steps
are listed below.

=============== ========================== ===================================================
Step            Script                     What it does
=============== ========================== ===================================================
Copy            Makefile                   Copies rtl, model, tb, tests, doc and design.json,
                                           or the base ECO's copy, and applies the patch
Synthesis       the release's              Synthesizes the copy with the release's settings
                synthesis script
Cones           flow/eco_cones.py          Finds the changed logic against the base's
                                           netlist, maps it onto the base layout's free
                                           spares and writes the edit list
Layout          flow/eco_metal.tcl         Rewires the spares and the changed pins and routes
                                           only the nets whose pins changed
GDS             flow/gds.py                Streams the ECO's DEF with the cell layouts
Sign-off        eco/NAME/facade_fsd*.toml  Whole run into ``build/eco/NAME/OUTLINE/signoff``
=============== ========================== ===================================================

Synthesis rebuilds much of the netlist for any RTL change, and gate and
net names differ between the two netlists, so the changed logic is found
by function. Both netlists are read into one AND-inverter graph from the
cells' Liberty functions, and every register input, clock gate enable,
output port and SRAM input is compared by random simulation and SAT. A
point that neither settles counts as changed. Registers are matched by
name, without the synthesis suffix. The roots are the registers, clock
gate enables and outputs whose function changed, and the registers that
only the patched netlist has.

The cone of each root is taken from the patched netlist back to register
outputs, input ports, constants and SRAM outputs. It is mapped onto the
spare mix by a table of decompositions, each proved against the cell's
Liberty function (``--self-test``). A new register with a load enable gets
a spare flop on the ungated clock and a MUX2 feedback on the enable, which
is the AND of its clock gates' enables. Where the spares of one function
within reach run short, gates are rewritten in other functions (De Morgan
forms, inverter pairs, and a NOR2, NAND2, OR2 or AND2 taken by an A21OI,
O21AI or MUX2 with two pins joined). The mapped network of every root is proved
equal to the patched cone before anything is written. Gates are assigned
in order from the leaves, each to the nearest free spare of its function
from the mean of its inputs' drivers and its root. A gate whose nearest
free spare is beyond the reach stops the step with its function and place,
and no cell is ever added.

The layout step reads the released final database and applies the edit
list: it creates the new nets, moves spare inputs off their ties, joins
the spare outputs and the changed register and gate pins to the new nets,
and destroys the wires of every net whose pins changed. Global routing
then runs incrementally and the router routes those nets on Metal2 to
Metal5. The step fails if any cell was added, removed, moved, resized or
turned, and on any routing marker or wiring fault. A gate that the change
frees stays in place, unloaded. The step writes the DEF, netlist, SPEF at
both corners and its report into ``build/eco/NAME/OUTLINE/flow/final``
and ``build/eco/NAME/OUTLINE/flow/reports``, and lists the spares in use,
the base's and its own, in ``spares_in_use.txt`` beside them. The spare
report of an ECO layout (``--in-use``) then holds every other spare tied
and unloaded, every spare in use loaded and driven, and gives the reach of
the spares left.

An ECO on another ECO's layout finds its cones against that ECO's
synthesis and takes only the spares that are still free in its DEF. The
reason for an ECO is shown by ``make eco_reason ECO=NAME``, which runs the
copy's bench and cases on the frozen RTL with ``eco/NAME/reason.toml`` and
fails unless the bench fails.

The procedure can't carry a change of a reset, of an SRAM input, of the
port list, a register that moves to another clock gate, a register that
resets to 1, or a cone larger than the spares within reach; the cones step
stops on each. A spare flop that an ECO uses is a register outside scan.
