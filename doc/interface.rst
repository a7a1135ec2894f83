..  ==========================================================================
..  interface.rst
..  FACADE-FSD ports, links, packets and registers
..  ==========================================================================

=========================
FACADE-FSD Interface
=========================

1 Ports
=======

FACADE-FSD has one clock and two synchronous data links, the front-end link
(``fe_*``) on the west edge and the equalizer link (``eq_*``) on the east edge. Clock,
reset and test pins are on the south edge. The ports are listed below.

============ ===== ===== ===== ==============================================
Port         Dir   Width Edge  Function
============ ===== ===== ===== ==============================================
clk_core     in    1     south Clock, 8.70 ns; 40 ns in the test modes
rst_core_n   in    1     south Asynchronous reset, active low
test_mode    in    1     south 1 in capture and shift; bypasses the reset
                               synchronizer
scan_en      in    1     south Scan shift enable, clock gate test enable
scan_in      in    8     south Scan chain inputs
scan_out     out   8     south Scan chain outputs
fe_strobe    in    1     west  A word is present this cycle
fe_ctrl      in    1     west  0 for a sample, 1 for a packet word
fe_i         in    12    west  Sample I, or packet word bits 23:12
fe_q         in    12    west  Sample Q, or packet word bits 11:0
eq_strobe    out   1     east  A word is present this cycle
eq_ctrl      out   1     east  0 for a body sample, 1 for a packet word
eq_i         out   16    east  Sample I, or packet word bits 31:16
eq_q         out   16    east  Sample Q, or packet word bits 15:0
============ ===== ===== ===== ==============================================

Every input is sampled and every output launched at the rising edge of
clk_core. A cycle is the interval between two rising edges, and a word is
"in" a cycle when its strobe is 1 at the edge that ends it.

2 Front-end link
================

A word with fe_ctrl = 0 is a sample: fe_i and fe_q are the I and Q parts in
two's complement. Sample strobes must be at least 15 cycles apart. A word
with fe_ctrl = 1 is a packet word {fe_i, fe_q}, and may come in any cycle
that carries no sample. The link has no back pressure: the block accepts
every word while it is out of reset.

3 Equalizer link
================

Body samples leave with eq_ctrl = 0, saturated 16-bit I and Q in units of
1/16 of an input step (16 times the input where nothing is subtracted).
Body sample k leaves exactly 4 cycles after the cycle of sample k+5,000's
strobe. Packet words leave with eq_ctrl = 1 in cycles without a body sample,
in queue order (specification section 5.3). eq_i and eq_q are 0 when
eq_strobe is 0. The equalizer has no back pressure.

4 Configuration packets
=======================

A configuration packet is a header word, LENGTH payload words and a check
word, in order. The formats are given below.

=========== ========= ==================================================
Word        Bits      Field
=========== ========= ==================================================
Header      23:16     Sync, 0xC5
            15:12     Type: 1 register write, 2 status request, 3 restart
            11:8      LENGTH, payload words, 0 to 15
            7:0       ADDRESS of the first register (type 1)
Payload     23:0      Register value, for ADDRESS, ADDRESS+1, ...
Check       23:0      Exclusive-or of the header and every payload word
=========== ========= ==================================================

The decoder handles faults as follows. Each counter saturates at 255.

============================================= ============================
Case                                          Outcome
============================================= ============================
Word expected as a header without sync 0xC5   Word dropped, CORRUPT + 1
Check word wrong                              Packet dropped, CORRUPT + 1
More than 64 idle cycles between two words    Packet dropped, TRUNCATED + 1
of one packet (the later word 66 or more      when the late word comes, and
cycles after the earlier)                     that word is taken as a new
                                              header
Type not 1, 2 or 3, check right               Packet dropped, UNKNOWN + 1
Register write to an address not in the map   That word ignored
(ADDRESS + i counts past 0xFF without
wrapping)
Packet in progress at reset                   Lost, no count
============================================= ============================

A write, restart or status request takes effect at the strobe of the first
sample after its check word (specification section 3.2). Two packets that
complete between the same two strobes act in their order on the link, so a
later write to one register wins.

5 Registers
===========

Every register has a shadow, written by packets, and a working copy used by
the block. The working set is loaded from the shadows at every sample while
unlocked and at the load point of each header while locked, so a write
during a pass takes effect at the next header. The registers are listed
below; unused bits read as 0 and are ignored.

======= =================== ====== ========== ===============================
Address Name                Bits   Reset      Function
======= =================== ====== ========== ===============================
0x00    CONTROL             1:0    0          mode_select: 0 auto (PN420 and
                                              PN945), 1 PN420, 2 PN595, 3 PN945
                            2      0          single_carrier: decode SI
0x01    PASSES              2:0    PMAX       Pass count; 0 acts as 1, above
                                              PMAX as PMAX
0x02    TAP_THRESHOLD       16:0   256        Tap kept at mag >= this; 0 acts
                                              as 1
0x03    ACQ_THRESHOLD       23:0   2,048      PN420 and PN945 metric bound;
                                              0 acts as 1
0x04    SEARCH_THRESHOLD    16:0   1,024      PN595 search bound; 0 acts as 1
======= =================== ====== ========== ===============================

A write of CONTROL.mode_select that changes it unlocks the block when the
working set takes the new value.

A zero ACQ_THRESHOLD or SEARCH_THRESHOLD acts as 1, so silence, whose
metric and taps are 0, starts no search. A bound of 1 still passes any
non-zero metric or tap and is no guard against noise, so both registers
must be set above the noise floor as follows.

ACQ_THRESHOLD must lie above the noise floor of the metric and at most at
the peak metric of the weakest header to be acquired. The noise floor
includes the metric of a header's first Nc samples against the samples
ahead of it. With data as strong as the header it reached 0.30 of the
header's peak in PN420 and 0.19 in PN945 over 100 random signals each
(model/search_probe.py), about 4 / sqrt(W) (W = 165 and 434), and it falls
in proportion to the data's level. A crossing on the header's own ramp is always carried to the
peak, but a search started by that floor ends 63 samples after its largest
metric and can lock before the ramp begins (specification, section 3.3).
In auto mode one bound serves both modes, and a PN945 header peaks at
about 2.6 times the metric of a PN420 header of the same level.

SEARCH_THRESHOLD must lie above the noise floor of the lane search, the
magnitude of every candidate that holds no path, and at most at the first
path's tap magnitude. The look-back sweeps reach 431 candidates ahead of
the chosen one and take the earliest that reaches the bound, so with the
bound set so the block locks on the first path's header start for every
channel whose paths lie within the tap window. A first path below the
bound is never taken, and the block then tracks the earliest path that
reaches it. A PN595 lock comes one frame after the header start found
(specification, section 3.4).

6 Equalizer packets
===================

An equalizer packet is a header word and LENGTH payload words. The header
word is {8'hA5, TYPE[3:0], LENGTH[7:0], SEQUENCE[11:0]}, where SEQUENCE is
the frame's number (the count of headers processed since reset, modulo
4,096) and 0 for a status packet. The packets and their payloads follow.

======================= ====== ====== ============================================
Packet                  TYPE   LENGTH Payload words
======================= ====== ====== ============================================
Descriptor              1      3      {3'b0, P[2:0], MODE[1:0], h[23:0]};
                                      {11'b0, KEPT[4:0], 6'b0, PEAK_LAG[9:0]};
                                      {13'b0, HALF, SC, PEAK_MAG[16:0]}
Taps                    2      2 KEPT For each kept lag in increasing order:
                                      {22'b0, LAG[9:0]}; {I[15:0], Q[15:0]}
System information      3      1      {2'b0, METRIC[21:0], 2'b0, CODEWORD[5:0]}
Status                  4      4      {29'b0, LOCKED, MODE[1:0]};
                                      {8'b0, TRUNCATED, UNKNOWN, CORRUPT};
                                      {8'b0, SAMPLES[23:0]};
                                      {8'b0, PASS_CYCLES[23:0]}
======================= ====== ====== ============================================

MODE is 1 for PN420, 2 for PN595 and 3 for PN945, and 0 while unlocked in
the status packet. h and SAMPLES count samples since reset modulo 2^24. HALF
is the frame's tap and tail half, SC its single_carrier bit. The taps packet
reads the frame's tap half when it is sent. A restart, lost lock or mode
change does not clear a half, so every frame with a descriptor sends the
taps estimated for it. The status
packet gives the values after all events of the strobe that queues it, and
SAMPLES counts the samples accepted up to and including that strobe's sample.
PASS_CYCLES is the measured length in cycles of the last pass that ended
(0 if none), from its start to the end of its rebuild. It is the one
packet field that depends on the cycles between strobes, so the reference
model gives it as 0 and a bench compares it with the budget of
specification section 6 instead.

7 Reset
=======

rst_core_n low resets the whole block at once. Its release passes through
two flip-flops, so the block leaves reset at the second rising edge at which
rst_core_n is sampled high, and a word in the next cycle is accepted (a
sample there is sample 0). While reset is asserted, and until that edge, no
``fe_*`` word is accepted and eq_strobe is 0. Reset clears the registers to the
values above, the counters, lock, the descriptor and packet queues, the
acquisition sums and the tap flags. It does not clear the SRAMs. History
reads of samples older than the count since reset return zero, so no value
from before reset reaches an output.

Assertion clears the ``eq_*`` outputs at once, not at a clock edge, and cuts
a packet in progress, whose remaining words are never sent. The equalizer's
link receiver must be reset with rst_core_n, or ignore the link while it is
low and drop a packet cut by it.

8 Requests that meet
====================

Where two requests meet on one resource, the outcome is fixed as follows.

================================================ ================================
Case                                             Outcome
================================================ ================================
History bank: write, output read, acquisition    Priority in that order; output
and feeder in one cycle                          and acquisition reads are never
                                                 late (specification 7.1)
Sample strobe while a packet is in progress      Both taken; packets use the
                                                 cycles between strobes
Register write during a pass                     Shadow now, working set at the
                                                 next header's load point
Status request during a taps packet              Queued after it
Restart mid-frame                                Passes abandoned, block
                                                 unlocked; queued descriptors
                                                 and their frames still sent
Restart and a header decision at one strobe      Restart first: no descriptor
Two packets between one pair of strobes          Act in link order
Body sample and packet word in one cycle         Body sample; the packet word
                                                 waits
u_rebuild_1: output read and rebuild write       Output read first; the rebuild
                                                 sweep stalls a cycle
================================================ ================================
