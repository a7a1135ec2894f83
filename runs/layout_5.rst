..  ==========================================================================
..  layout_5.rst
..  Run record: multipath timing, ECO stage and reset tree
..  ==========================================================================

=====================================================
Run Record: Multipath Timing, ECO Stage, Reset Tree
=====================================================

1 Change
========

Design review finding R17 was the one open function defect of layout_4.
With a post-echo as strong as the first path, the PN420 and PN945
acquisition metric peaked up to 9 samples after the header start, and the
PN595 search locked on the echo, so the body was stripped late. The fix is
the reason for this second change after the freeze (specification,
section 10), at commit c02c49d:

- in the cyclic modes, a last-pass lag in Nc-16 to Nc-1 whose magnitude is
  at least TAP_THRESHOLD and half the window's largest is read as a path
  ahead of the header, and the decision then realigns the next header by
  d samples, with no descriptor for the frame (specification 3.5),
- the PN595 search sweeps the 12 candidates ahead of the chosen one at the
  next search strobe and locks at t+96 on the earliest above
  SEARCH_THRESHOLD (specification 3.4).

The change was worked through with concrete cases before the RTL was
written (design review, section 4). That gave R24 to R27, which were
closed in the model and specification first. The bench run estimation
has 17 phases now, nine of them on the realignment and the look-back. The
RTL before the change fails the run at phase multipath_420.

Three flow changes came with it. The router's own commands are called
through ``tools/pnr_commands.tcl`` only (R28), post-route repair is the
scripted stage 10_1_eco (R29, run record "Post-Route Repair as an ECO
Stage"), and the reset is distributed by a planned tree built after
placement (R30, run record "Planned Reset Tree").

2 Results
=========

Layout_5 is the layout that main builds from commit ca9bf74 on. The flow
ran from synthesis to GDS in 3 minutes at 8 threads and routed at the
first attempt. Its figures are compared with layout_4 below. Figures
marked "router" are the flow's own on extracted wires, the others
sign-off's.

=================================== ================ ================
Figure                              layout_4         layout_5
=================================== ================ ================
Synthesized cells                   39,243           41,296
Registers                           7,505            7,823
Placed cells                        46,900           48,872
Cell area                           838,310 um2      877,709 um2
Utilization after routing           58%              59.1%
Setup slack, router, slow           +0.649 ns        +0.954 ns
Hold slack, router, fast            +0.127 ns        +0.138 ns
Setup slack, sign-off               +0.751 ns        +1.001 ns
Hold slack, sign-off                +0.136 ns        +0.130 ns
Hold cells                          807              762
Register skew, router, slow         0.126 ns         0.173 ns
SRAM clock lead, slow               0.863 to 0.947   0.859 to 0.923
Reset recovery slack, slow          2.578 ns         6.438 ns
Static IR drop                      0.074%           0.083%
Power, workload                     39.39 mW         40.10 mW
Detailed route markers              0                0
=================================== ================ ================

The new RTL adds 318 registers, 288 of them for the 16 magnitudes of the
pre-cursor range. The reset's recovery path, layout_4's worst arrival,
now arrives through four buffers, and the worst setup path is again an
SRAM read path.

The ECO stage found 227 ends under the hold margin of 0.10 ns on the
routed database (223 at the fast corner, all SRAM data and mask inputs of
u_taps and u_rebuild_0 and a few scan inputs) and no setup, slew or load
violator. It added 610 cells, resized 85, routed 1,216 nets again and
left 0 markers:

.. code-block:: text

   corner check      wns_before viol_before  wns_after viol_after
   slow   hold            0.087           4      0.409          0
   fast   hold            0.008         223      0.138          0
   cells sized                      85
   cells added                      610
   nets rerouted                    1216
   other nets with changed wires    115
   route markers after              0

3 Sign-off
==========

The whole sign-off ran on layout_5 with ``signoff run
signoff/facade_fsd.toml -j 8 --record`` in 41 minutes and gave SIGNOFF
PASS. The record check writes in such a run and compares nothing:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 47 s
   PASS  slack        57 of 57 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1245 s
   PASS  lvs          10 of 10 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  rtl          7 of 7 items passed, 2416 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 39 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: frozen, levels, record

The goals include the locked outline (die area 3,603,745 um2, aspect
1.6003). The bench of this run had the estimation run at 13 phases, since
the four phases added last (commit a337fdb) came after it started. The
project's scripts passed on the same layout: scan shift through all eight
chains (24 of 24), the four-state reset check (8 of 8), the post-route
checks (856 of 856 slice and broadcast source registers at their sites),
the reset tree report, and the view check (16 of 16 port groups within
2.2 ps).

4 Not Checked
=============

The kit's extra DRC rules are left out of the whole run, as a release run
of over 10,000 cells leaves them out. Density was not checked by either
run. The rtl check rests 30 of its 25,844 compare points (the acquisition
unit's multipliers) on 20,000 random cycles. A half-maximum test of the
pre-cursor range written with ``>`` instead of ``>=`` is caught by no test,
since it differs only where twice a magnitude equals the largest exactly.
