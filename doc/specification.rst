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

Samples that lie in a header, or in no frame with a descriptor, are not
sent. Every other sample is a body sample and is sent.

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
Passes start for header h       h + C(mode) after a kept frame, the
                                decision after a realigned frame (3.5), or
                                the lock point (3.3, 3.4)
Decision on header h            h + F + C(mode) - 1
Descriptor packets of frame h   h + N + 5,000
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
search takes the largest A over samples n .. n+63 of that mode, the earliest
on a tie, at sample n*. The block locks at the strobe of sample n+65 (the
lock point) with mode and h = n* - N + 1, loads the working set and starts
the passes for h at that strobe. A restart or a change of mode_select
during the search ends it.

A post-echo at lag d as strong as the first path or stronger keeps the
metric level or rising for d samples past the first path's peak. n*, and
with it h, can then lie up to about d samples after the first path's header
start. The first decision corrects this (3.5). Data alone can also move n*,
so a single-path lock can land 1 to 4 samples late, and its realignment then
costs the first frame.

After the block is unlocked at the strobe of sample s, by a decision, a
restart or a mode change, the first sample that can start a search (of
either kind) is s+1.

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
stronger than the first path, and the only one when the first path lies
just ahead of the sweep. At the next search strobe, t+48, the lane array
therefore correlates the look-back candidates c - LANES .. c - 1 in the
same way, skipping those below 0. The block locks at the strobe of sample
t+96 with mode PN595 and h set to the earliest look-back candidate whose
magnitude is at least SEARCH_THRESHOLD, or to c if there is none, and loads
the working set there. Each sweep compares with the SEARCH_THRESHOLD of the
working set at its own strobe. A path up to LANES samples ahead of the
chosen candidate is found this way.

The passes for h start at the strobe of h + C(PN595) or at the lock point,
whichever is later. With 12 lanes h >= t - 617, so h + C is at least 312
samples after the lock point and the passes always start at h + C. Only
one search runs at a time, so no sweep starts while a lock is pending. The
candidate set moves by 4,375 mod 48 = 7 samples a frame relative to the
headers, so every timing is tried within seven frames.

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
Nc - d (section 4.2). The pre-cursor range is therefore the last G = 16
lags of the window, Nc - 16 .. Nc - 1. The test reads the estimate a_P of
the last pass (section 4.3) at every lag, ahead of the lane limit, so a
first path is found even when the lanes are full. With M the largest
mag(a_P[l]) over all lags 0 .. L-1, a lag l in the range is a pre-cursor
when

- mag(a_P[l]) >= TAP_THRESHOLD (0 acting as 1), and
- 2 mag(a_P[l]) >= M, compared as integers.

For a realigned frame, d = Nc minus the smallest pre-cursor lag, so
1 <= d <= 16. Because L = Nc in the cyclic modes, the range holds the last
16 lags of thresholding. Peak search keeps M as a running maximum over all
lags and holds the magnitudes of the range, and it makes the test once the
last lag is in. M is taken over the whole window and not over the lags up
to l, because after a late lock the first path, and often its echo, lie
above lags of the range that hold only correlation noise.

Frame h gets no descriptor, because its body would be stripped d samples
late, and its tap half stays invalid. The
working set is loaded at the decision, the next header is expected at
h' = h + F - d, and the passes of h' start at the decision strobe, as at a
lock point, because every sample through h' + C(mode) is already stored.
The decision count advances as for every decision, so h' takes the other
half and SEQUENCE skips the realigned frame. The rule is applied at every
decision, so the block keeps to the first path if the channel changes.

The range has a cost. An echo at a lag l of Nc - 16 or more (239 to 254
for PN420, 495 to 510 for PN945) whose estimate reaches half the largest
cannot be told from a pre-cursor in the cyclic correlation. In PN420 an
echo of gain 0.5 at lag Nc - 10 stays below half and is kept as an echo,
while one of 0.7 is read as a pre-cursor. Its frame is then realigned, and
the block tracks a header start Nc - l samples ahead of the first path's,
with the first path at lag Nc - l and the echo seen in part at lag 0, so
the bodies it sends start Nc - l samples early. Such echoes are not
supported. A lock ahead of the first path's header start is not corrected
either, because a smallest kept lag above 0 can also be an echo behind a
first path below TAP_THRESHOLD. An early lock of up to 5 samples moves an
echo at a lag just below Nc - 16 into the range, and the half-maximum test
keeps such an echo from realigning the frame while it is weaker than half
the first path.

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
The cycle of a packet word is otherwise free. Formats are in the interface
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
at the decision, h + C(mode) + d - 1, so x is at most 15. At a cyclic lock
point n + 65 the header ends at n* >= n, so x is at most 65. A PN595 lock
point comes at least 312 samples before h + C (3.4), and PN595 passes
always start with x = 0.

The passes must end before the decision on h, F - 1 - x samples after they
start, and before the first sample they read is overwritten, 5,120 samples
after it arrived. That sample is h + N - Nc in the cyclic modes (4.2) and
h in PN595, whose passes start at h + 1,025. At the 15-cycle minimum strobe
spacing, the cycles available for each start are given in the table below,
which gives the binding bound of each mode.

======= ============================= ========== ========== ==========
Mode    Bound (samples)               x = 0      x = 15     x = 65
======= ============================= ========== ========== ==========
PN420   decision, F - 1 - x           62,985     62,760     62,010
PN595   history, 5,120 - 1,026        61,410     \-          \-
PN945   history, 5,120 - Nc - x       69,135     68,910     68,160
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
u_history_0  5,120 samples of history           Slot k mod 5,120; word w = slot/2,
to 4                                           bank w mod 5, address w div 5; bits
                                               23:0 hold the even slot, 55:32 the
                                               odd one, as {I, Q}
u_taps       Taps of the last two frames        Word l = lag; bits 31:0 hold frame
                                               half 0 and 63:32 half 1, as {I, Q}
u_rebuild_0  Header rebuild of the frame in     Word m/2; bits 31:0 even m, 63:32
             process                            odd m, as {I, Q}
u_rebuild_1  Tails of the last two frames       Word i; bits 31:0 half 0, 63:32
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
tester. rst_core_n is asserted asynchronously and released through a
two-flop synchronizer (reset_sync). test_mode bypasses the synchronizer.
Clock gates (clock_gate around sg13g2_slgcp_1) stop each lane, the
acquisition unit, peak search, the Walsh correlator and the packet logic
when idle, with scan_en on their test enable. SRAM clocks are not gated,
and the SRAM enable is low while scan_en is 1.

The three sign-off modes are func (8.70 ns, scan_en = 0, test_mode = 0),
capture (40 ns, test_mode = 1, scan_en free) and shift (40 ns, scan_en = 1,
test_mode = 1). Scan uses eight chains balanced to within one flop, stitched
by placement.

9 Floorplan
===========

9.1 Lane count
--------------

LANES is 12. It was set from the cell counts at the first synthesis and
placement, as the value that brings the placed count nearest the planned
31,000: 49,323 placed cells at 16 lanes and 44,165 at 12 (run record
"Lane Count from Cell Counts").

9.2 Outline
-----------

The outline is a rectangle of 8:5, long side east-west, sized for 53%
starting utilization (synthesized cells and the eight SRAMs over the core).
The SRAMs stand in two banks of four, west and east, each macro horizontal
with its pin edge facing a channel. Counting from the north edge the macros
are R0, MX, R0, MX, so the top pair faces a north channel and the bottom
pair a south channel. The lane array stands in the centre column in two
tiers, with its accumulators and broadcast registers placed by script in
bit-ordered slices, one column a lane. The 28 registers that drive every
lane column are fixed in the rows between the tiers, in the middle of the
centre column. The floorplan script derives the outline and the channels
from the synthesized area (run record "Lane Count from Cell Counts" lists
the die of each lane count), and the lane placement script sets the slice
sites.

10 RTL Freeze
=============

The RTL is frozen at commit c097df1, after the first sign-off runs of the
routed design (run record "First Layouts to Sign-off"). The outline is
frozen with it at 2401.44 x 1500.66 um. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
in ``runs/`` with that reason. Coverage (90% of lines and branches) runs in
every CI run from the freeze on.

The RTL changed once after the freeze, for review findings R19 to R22
(design review, section 1): the cyclic correlation window, the decision
point, the PN595 residual over the channel tail and the tap half flags.
The change and its layout are recorded in run record "Review Findings after
Freeze". The realigned decision of section 3.5 and the look-back sweep of
section 3.4 (design review, finding R17), with the pre-cursor test of
findings R24 to R26 (design review, section 4), are in the reference model
and this specification, and the RTL follows.
