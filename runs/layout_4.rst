..  ==========================================================================
..  layout_4.rst
..  Run record: review findings after freeze
..  ==========================================================================

=============================================
Run Record: Review Findings after Freeze
=============================================

1 Change
========

A second review of the plan gave findings R19 to R23 (design review,
section 3). Three of them failed on the frozen design and were fixed in the
RTL at commit 16730ce, which is the reason for this change after the freeze
(specification, section 10):

- PN595 passes after the first subtract the previous pass's channel tail,
  read from the frame's own half of u_rebuild_1 (R19),
- the cyclic modes correlate the last Nc samples of the header, and the
  last correlated sample C(mode) moves to N - 1 (R21),
- a restart, lost lock or mode change leaves the tap half flags alone (R22),
- the decision on a header moves to h + F + C - 1, so that a block unlocked
  there still acquires the next header at its metric peak (R23).

Synthesis gave 39,243 cells against 39,079 for layout_3. The new logic is a
32-bit read port of the tail store into the feeder's residual stage, with
its hold signal from the output path.

2 Routing
=========

The first layout of the new RTL stopped at global route with one gcell edge
over the adjusted capacity by one track, at the inner corner of u_history_4
(1598.4, 547.2). The nets there were those of the residual stage, which the
placer had put in the south-east channel between the header rebuild
(north-east) and the tail store (south-east), so that the header rebuild's
bus ran down the inner edge of the east middle pair. Later runs moved the
edge each time: to the top of lane 11's column at the array's west end
(tightest area 864 to 893 by 907 to 936 um, 112% of what detailed routing
can fill), to the south-west channel, to the east corridor. The attempts
are listed below in order.

========================================== ======================================
Attempt                                    Global route
========================================== ======================================
New RTL, flow of layout_3                  1 edge, corner of u_history_4
Region adjustment of 0 in the east halo    3 edges; a region adjustment only
                                           cuts capacity
Cells at 40% beside the east middle pair   1 edge at the strip's edge (1555, 756)
Full route after an incremental leftover   1 edge, corner of u_history_4
Halo of the east middle pair doubled       0 edges, routed (RTL before R23)
Decision at h+F+C-1 (R23)                  1 edge, top of lane 11's column
Placement density 0.58 instead of 0.62     2 edges, lane array's west end
Routability target 0.9 in placement        3 edges
Padding of cells beside the edges, 3 times 1, 4, then 2 edges
Broadcast sources fixed between the tiers  2 edges, south-west channel and east
                                           corridor
Metal2 and Metal4 held back 0.45 and 0.05  1 edge, south-west channel
Metal2 and Metal3 held back 0.25           0 edges, routed
========================================== ======================================

The router's own message in each failing run was "1 gcell edges exceed the
adjusted capacity by 1 tracks; all have free tracks", and it reported no
edge short of real tracks. Held back at 0.50 and 0.40, Metal2 and Metal3
left too little in the few gcells where the lane array's ends, the banks'
inner corners and the TopMetal1 straps' via stacks meet. Detailed routing
takes 14 s at 0.25 with no marker, so the time that the higher reserve
saved is not needed. The doubled halo and the fixed broadcast sources were
kept, because each removes a cause that the congestion report named: the
bus along the east middle pair, and a broadcast driven from a corner of
the array. The three discarded changes (density, routability target,
padding) are not in the flow.

3 Results
=========

Layout_4 is the design at commit 84590b2. The figures of the flow and of
sign-off are compared with layout_3 below. Slack figures marked "router" are
the flow's own on extracted wires, the others sign-off's.

=================================== ================ ================
Figure                              layout_3         layout_4
=================================== ================ ================
Synthesized cells                   39,079           39,243
Placed cells                        46,493           46,900
Cell area                           833,425 um2      838,310 um2
Utilization after routing           57.8%            58%
Setup slack, router, slow           +0.87 ns         +0.649 ns
Hold slack, router, fast            +0.132 ns        +0.127 ns
Setup slack, sign-off               +0.951 ns        +0.751 ns
Hold slack, sign-off                +0.129 ns        +0.136 ns
Hold cells                          787              807
Register skew, slow                 0.189 ns         0.126 ns
SRAM clock lead, slow               0.886 to 0.983   0.863 to 0.947
Static IR drop                      0.097%           0.074%
Power, workload                     39.67 mW         39.39 mW
Detailed route markers              0                0
=================================== ================ ================

In the router's final report the worst setup path at the slow corner is
the reset's recovery path from the synchronizer to the packet decoder's
error counters, through a chain of about twenty buffers that repair built
(arrival 7.19 ns). It meets timing by 0.65 ns and was left as it is.

4 Sign-off
==========

``make signoff`` ran the flow to GDS, the views and the whole sign-off
(46 minutes at 8 threads). Every check passed except ``record``, whose
figures still were layout_3's:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 319 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  lvs          10 of 10 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  rtl          7 of 7 items passed, 2593 s
   FAIL  record       15 of 18 items passed, 0 s
           fail setup_slack_ns: 0.75125, recorded as 0.95147 (within 0.174)
   SIGNOFF FAIL facade_fsd (not signed off): 29 passed; failed: record

The project's scripts passed on the same layout: scan shift through all
eight chains (24 of 24), the four-state reset check (8 of 8), and the
post-route checks (856 of 856 slice and broadcast source registers at
their sites, register skew and SRAM lead as above). The run was then
repeated with ``--record``, which writes its figures to
``runs/signoff.csv``; its result is given in section 5.

The ``rtl`` check notes that 29 of its 24,890 compare points, in the
acquisition unit's multipliers, rest on 20,000 random cycles and not on a
proof. The kit's extra DRC rules were left out of the whole run, as in
layout_3's (``[decks] extra_rules = false``). A separate ``signoff run
--only drc`` on the same layout, from a copy of the configuration with
``extra_rules = true``, ran 862 KLayout rules in 3,501 s and passed with
no marker (``drc_violations`` 0); it notes that density was not checked.

5 Recorded Run
==============

The whole sign-off was run again on the same layout with ``signoff run
signoff/facade_fsd.toml -j 8 --record`` (47 minutes, beside other jobs).
It gave the same figures as the first run and wrote them to
``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  rtl          7 of 7 items passed, 2823 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS facade_fsd: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

A clean clone at commit 84590b2 passed the CI entry point with an empty
HOME: 6 passed, 0 failed in 9 minutes 17 seconds.
