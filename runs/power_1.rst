..  ==========================================================================
..  power_1.rst
..  Run record: power and cell baseline of release_1.0
..  ==========================================================================

==================================================
Run Record: Power and Cell Baseline of Release 1.0
==================================================

1 Method
========

Every figure of this record is taken from release_1.0, with sign-off power
at the typical corner (1.20 V, 25 C) on the activity of the workload run.
Sign-off gives the power of each instance, and ``flow/power_split.py`` sorts
those figures by group, RTL unit and SRAM requester. It reads the sign-off
power folder (the per-instance table and the SRAM model), the activity file
and the final netlist. The synthesized netlist can also be given, so that
added and removed cells are counted. The run below was used for this
record.

.. code-block:: text

   python3 flow/power_split.py build/signoff/facade_fsd/power \
       build/signoff/facade_fsd/activity/activity.tcl build/flow/final/facade_fsd.v \
       --synthesized build/synth/facade_fsd.v --total 40.079643526

Instances are sorted by name and cell. Clock tree buffers (clkbuf_*,
sram_clock_*, clock_root_*) and the 16 clock gates form the clock network.
Because sign-off books the switching power of a net on its driver, the
clock network also holds the load of every register and SRAM clock pin.
Repair buffers are the cells named rebuffer*, remap*, fanout*, load_slew*
and max_cap*. Hold cells are hold*, and the reset tree is reset_tree_*.

The internal power of a register is split into a clock pin part and a data
part. For each flop cell, a least-squares fit of internal power against the
toggle densities of CLK and Q is made over all flops. The fit gives 19.1 fJ
a clock toggle and 45.1 fJ a Q toggle for sg13g2_sdfrbpq_1, with an
absolute residual of 2.17 mW over its 7,646 flops. A single flop timed
alone with a quiet D and Q takes 15.9 to 17.1 fJ a clock toggle at input
slews of 0.05 to 0.5 ns. The clock pin figure below can therefore be up to
3 mW high, and the data figure low by the same amount. The rest of the
split uses sign-off's own figures, so groups and units add up to
40.0796 mW exactly.

2 Power by Group
================

The groups of the workload run are listed below (release_1.0, sign-off
power at the typical corner).

========================= ======= ========= ========= ======= ======== =====
Group                     Cells   Internal  Switching Leakage Total    Share
                                  (mW)      (mW)      (mW)    (mW)     (%)
========================= ======= ========= ========= ======= ======== =====
Clock network             1,329   5.180     5.419     0.001   10.599   26.4
Registers, clock pin      7,823   20.178    0.000     0.000   20.178   50.3
Registers, data and Q             1.727     1.098     0.005   2.831    7.1
Synthesized logic         30,170  1.057     1.942     0.004   3.002    7.5
Repair buffers            7,625   0.123     0.853     0.001   0.976    2.4
Hold cells                770     0.010     0.005     0.000   0.015    0.0
Reset tree                255     0.000     0.000     0.000   0.000    0.0
SRAMs                     8       2.438     0.025     0.003   2.467    6.2
Port buffers              77      0.003     0.008     0.000   0.011    0.0
Ties and antenna diodes   180     0.000     0.000     0.000   0.000    0.0
Total                     48,237  30.716    9.350     0.014   40.080   100.0
========================= ======= ========= ========= ======= ======== =====

The clock costs 30.8 mW, or 77% of the total, in its tree and the clock
pins of the registers. Of the tree's 10.60 mW, the 1,044 leaf buffers take
6.79 mW, the 242 upper buffers 3.17 mW, the SRAM clock chains and the root
delay 0.57 mW, and the clock gates 0.07 mW.

2.1 SRAMs by requester
----------------------

The requesters were found in the RTL. Each history bank is written by the
input samples and read by the output path, the acquisition unit and the
feeder of pass control, with one grant a cycle. The tap SRAM is read and
written by peak search and read for taps packets by the status packer.
Rebuild SRAM 0 is written by the header rebuild and read by it at every
issued position of a residual pass. Rebuild SRAM 1 is written with tails
and read by the output path and by residual tail reads.

Accesses a cycle are the static probabilities of A_REN and A_WEN at each
macro. Reads are split by the registers that carry the grant to the macro:
the valid bit of the history return tags (out_tag, acq_tag and feed_tag),
packet_pending[0] of the tap store, and tail_request and residual_request
of the rebuild store. The history tags are not per bank, so their reads
are spread over the five banks in proportion to each bank's reads (the
banks are within 0.6% of each other). The history grants sum to 0.7367
reads a cycle, equal to the sum of A_REN, and with the writes they equal
the sum of the bank enables (0.8033). The requesters are listed below.

=============== ========= =========== ===========
Requester       Accesses  Sign-off    Access
                a cycle   (mW)        power (mW)
=============== ========= =========== ===========
Acquisition     0.3991    0.757       3.160
Feeder          0.3030    0.575       2.400
Rebuild         0.3020    0.825       2.392
Output path     0.0393    0.067       0.311
Peak search     0.0070    0.002       0.056
Taps packets    0.0047    0.001       0.037
Writes          0.1206    0.239       1.109
Total           1.1757    2.467       9.465
=============== ========= =========== ===========

The sign-off column shares each macro's sign-off power among its requesters
in proportion to their access energy. The access column is the accesses
times 68.9 pJ a read and 80.0 pJ a write at 114.94 MHz.

Sign-off books 7.00 mW less on the SRAMs than their accesses cost. The
model weights each access energy on A_CLK with the probability of a
condition on A_MEN, A_WEN and A_REN, and sign-off takes these three pins
as independent. Because A_REN and A_WEN imply A_MEN, the product
understates every access. For u_history_0, a read probability of 0.147
and an enable probability of 0.160 give 0.023, so A_CLK is booked at
0.210 mW against 1.287 mW. This weighting was confirmed on one macro timed
alone. Release_1.0 would be 47.08 mW with the access power in full. The
next release is measured in the same way, so this gap stays out of the
34.0 mW comparison, but it has to be kept in mind for any change that
moves power into or out of the SRAMs.

3 Power by Unit
===============

Registers, clock gates and SRAMs carry their unit in their names. Any other
cell goes with the unit of the nearest register, clock gate or SRAM that
its output reaches, which is the rule of the specification, section 9.3.
Clock and reset tree cells are shared among the units of the pins they
drive, in proportion to the number of pins. The units are listed below
(release_1.0, sign-off power at the typical corner, in mW).

============================= ======= ========= ========= ======= ======= =======
Unit                          Clock   Register  Register  Logic   SRAMs   Total
                              tree    clock pin data
============================= ======= ========= ========= ======= ======= =======
Lane array, 12 lanes          2.776   5.929     1.715     1.631           12.051
Pass control without lanes    2.008   4.183     0.292     0.721           7.204
History and its 5 wrappers    1.345   1.826     0.184     0.288   1.545   5.188
Acquisition                   1.226   2.192     0.229     1.138           4.785
Rebuild store and 2 wrappers  0.975   1.626     0.123     0.115   0.914   3.754
Output path                   0.697   1.458     0.038     0.049           2.242
Tap store and wrapper         0.599   1.090     0.047     0.001   0.008   1.745
Packet decoder                0.335   0.633     0.086     0.002           1.055
Configuration registers       0.282   0.562     0.075     0.002           0.921
Input port                    0.209   0.432     0.001     0.028           0.670
Walsh correlator              0.079   0.115     0.016     0.004           0.213
Peak search                   0.053   0.101     0.018     0.023           0.194
Status packer                 0.011   0.023     0.007     0.001           0.042
Reset synchronizer            0.004   0.009     0.001     0.000           0.014
No register reached                                       0.002           0.002
Total                         10.599  20.178    2.831     4.005   2.467   40.080
============================= ======= ========= ========= ======= ======= =======

Peak search is part of pass control and is listed apart because it has its
own clock gate. Logic holds the synthesized, repair, hold and port cells.

4 Register Loads and Clock Gates
================================

A register that loads a new value in few cycles wastes the clock that it
is given in the others. The share of cycles in which a register loads a new
value is taken as its Q toggle density over the clock frequency. The table
below gives, for each unit, the clock cost of its registers and how often
their Q changes (release_1.0, workload activity). The clock cost is the
clock pin power and each flop's share of its leaf buffer. A flop counts as
quiet when its Q changes in fewer than 1% of cycles.

============================= ====== ====== ========= ======== ======== ====== ========= =======
Unit                          Flops  Gated  Clock pin Leaf     Mean Q   Quiet  Quiet,    Their
                                            (mW)      nets     changes  flops  ungated   clock
                                                      (mW)     a cycle                   (mW)
============================= ====== ====== ========= ======== ======== ====== ========= =======
Lane array, 12 lanes          2,088  2,088  5.929     1.828    0.0820   1,116  0         0.000
Pass control without lanes    952    0      4.183     1.304    0.0622   350    350       2.021
History and its 5 wrappers    415    0      1.826     0.645    0.0696   69     69        0.404
Acquisition                   526    526    2.192     0.904    0.0840   170    0         0.000
Rebuild store and 2 wrappers  370    0      1.626     0.516    0.0251   177    177       1.032
Output path                   332    0      1.458     0.450    0.0072   264    264       1.515
Tap store and wrapper         248    0      1.090     0.326    0.0008   237    237       1.352
Packet decoder                144    0      0.633     0.206    0.0000   144    144       0.839
Configuration registers       128    0      0.562     0.165    0.0000   128    128       0.727
Input port                    98     0      0.432     0.129    0.0122   67     67        0.385
Walsh correlator              850    824    0.115     0.051    0.0000   850    26        0.165
Peak search                   647    647    0.101     0.031    0.0025   585    0         0.000
Status packer                 1,023  1,023  0.023     0.007    0.0000   1,023  0         0.000
Reset synchronizer            2      0      0.009     0.003    0.0000   2      2         0.011
Total                         7,823  5,108  20.178    6.564    0.0407   5,182  1,464     8.451
============================= ====== ====== ========= ======== ======== ====== ========= =======

The registers behind each of the 16 clock gates were found by tracing each
register's clock pin back through the tree to a gate or to clk_core. The
gates and the duty of their enables (static probability of GATE) are listed
below. The 12 lanes are alike and are given as one row.

=========================== ======== ======== ========= ========== ==========
Gate                        Flops    Enable   Mean Q    Clock pin  Gate
                            behind   duty     changes   (mW)       (mW)
                                              a cycle
=========================== ======== ======== ========= ========== ==========
u_acquisition               526      0.9485   0.0840    2.192      0.007
Each lane of u_lane_array   174      0.6464   0.079 to  0.494      0.005
                                              0.084
u_peak_search               647      0.0354   0.0025    0.101      0.002
u_status_packer             1,023    0.0050   0.0000    0.023      0.002
u_walsh_correlator          824      0.0000   0.0000    0.000      0.002
=========================== ======== ======== ========= ========== ==========

The gates of peak search, the status packer and the Walsh correlator work
as intended. The Walsh correlator is never enabled in the workload, so its
figures say nothing about its cost in operation. The acquisition gate is
open in 95% of cycles, because its enable holds while the unit is busy,
yet its flops change in 8.4% of cycles. The lanes are open in 65% of cycles
and change in 8%, and 1,116 of their 2,088 flops change in fewer than 1% of
cycles. Their clock cost is 4.20 mW, and 1.01 mW for the 170 quiet flops of
acquisition.

5 Cells by Class
================

The cell classes of the specification, section 9.3, were counted again from
the final netlist and compared by instance name with the synthesized
netlist. They are listed below (release_1.0).

======================= ======== =================================================
Class                   Cells    Source
======================= ======== =================================================
Repair, added           7,625    Names rebuffer*, remap*, fanout*, load_slew*,
                                 max_cap* absent from the synthesized netlist
                                 (7,124 of them buffers and inverters)
Repair, removed         3,287    Synthesized names absent from the final netlist
Clock tree              1,313    clkbuf_*, sram_clock_*, clock_root_*
Hold cells              770      hold*
Reset tree              255      reset_tree_*
Ties                    178      sg13g2_tiehi and sg13g2_tielo
Port buffers            77       input*, output*
Antenna diodes          2        ANTENNA_*
Placed standard cells   48,229   Without fillers
======================= ======== =================================================

Every figure of section 9.3 is confirmed. Six of the ties carry rebuffer
names, and they are counted as ties.

The repair cells are listed below by name, with the step that makes them.
The repair stage's log accounts for few of them. It reports 77 port
buffers, 260 buffers for 9 slew, 15 capacitance and 1 fan-out violations,
22 buffers for setup and 10 for hold. Most rebuffer cells are made earlier,
by the electrical repair inside timing-driven global placement, whose log
gives only their area.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 55165.020 um^2 (+7.53%)

=========== ======= ==========================================================
Name        Cells   Made by
=========== ======= ==========================================================
rebuffer*   6,860   Electrical repair in timing-driven placement, less
                    those that the setup repair after the clock tree
                    removed (712 buffers removed, 454 added)
remap*      567     Taken to be the logic that the setup repairs rebuild
                    (140 cones at the repair stage, 268 after the clock
                    tree), which also removes synthesized cells
fanout*     128     Fan-out repair
load_slew*  51      Slew repair
max_cap*    19      Capacitance repair
=========== ======= ==========================================================

The logs do not say which rebuffer cells were made for slew, for
capacitance or for wire length, so the long wires across the SRAM channels
were not counted apart. This split is left open.

6 Recoverable Shares
====================

The three largest shares that can be recovered are given below
(release_1.0, sign-off power at the typical corner). Each estimate assumes
the sign-off weighting of section 2.1 and the same workload.

========================================= ========== ===========================
Share                                     Now (mW)   Recoverable (mW)
========================================= ========== ===========================
Ungated quiet registers                   8.45       about 7.5
Quiet registers behind the acquisition    5.21       about 4.5
and lane gates
History and rebuild reads of one sample   1.58       about 0.8 (2.8 of access
                                                     power)
========================================= ========== ===========================

First, 1,464 registers outside any clock gate change in fewer than 1% of
cycles, and their clock pins and leaf nets cost 8.45 mW. They are the
configuration registers and the packet decoder, which do not change during
the workload, the tap store, the output path, the rebuild store, and 350
registers of pass control. A gate on each such group, enabled when the
group loads, would remove about 90% of that, less the gates and their
enables.

Second, the acquisition and lane gates are open far longer than their
flops change. The quiet flops behind them cost 5.21 mW. Enables that follow
the loads of these flops, or separate gates for the registers loaded once
a pass, could recover most of it.

Third, acquisition reads one sample a history access and the header
rebuild reads a word at each position, so each 64-bit word is read twice.
Reading pairs, as the feeder does, would halve both. Sign-off books only
0.8 mW for this, but the accesses cost 2.8 mW.

Together the first two come to about 12 mW, which would bring the sign-off
figure under the 34.0 mW target. They also stop leaf clock nets, but the
upper tree (3.17 mW) was not included.

7 Unchecked
===========

The clock pin part of register power rests on a fit, as described in
section 1. The causes of the 6,860 rebuffer cells were not split, as
described in section 5. The recoverable shares are estimates from the
activity and were not checked with a changed design. No simulation was
run. Every access count comes from the sign-off activity of the netlist.
