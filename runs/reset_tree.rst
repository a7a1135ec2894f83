..  ==========================================================================
..  reset_tree.rst
..  Run record: planned reset tree
..  ==========================================================================

==================================
Run Record: Planned Reset Tree
==================================

1 Finding
=========

In the router's final slow-corner setup report of layout_4, the path with
the latest arrival was the reset's recovery path from u_reset_sync.stage_2
through the bypass mux _32732_ and 18 buffers to
u_packet_decoder.error_truncated[5] (arrival 7.187 ns, slack 2.578 ns). Its
slack was not the design's worst, which was 0.649 ns on a clk_core path.
The mux drives 1,739 RESET_B pins. It stands beside the synchronizer at
(934, 248) um, 250 um from the south edge where rst_core_n enters.
Timing-driven placement had already put 296 buffers on the net, and the
repairs took it to 373, mostly buf_1 and buf_2, from 1 to 19 deep. The
insertion delay ranged from 0.25 to 4.85 ns at the slow corner.

2 Change
========

A new stage, 5_4_reset_tree (``flow/reset_tree.tcl``), runs between the
timed global placement and repair. It removes the placement buffers from
the reset net and builds a tree from the mux output. The sinks are split
by recursive bisection into groups of at most 8, which is the Liberty and
SDC fanout limit, and one buffer is placed at the centroid of each group.
A buffer that falls on a macro or its halo is moved just outside it. The
same is repeated on the buffers, so the tree has 218 leaves, 28 and 4
buffers above them, and a trunk buffer beside the mux. Each buffer takes
the smallest cell from buf_2 to buf_16 whose input capacitance times 20
covers its pins and the spanning-tree wire of its group. Cells and nets
are dont_touch, and the cells are left PLACED so that detailed placement
legalizes them. The mux keeps test_mode on its select, so the test bypass
is unchanged. ``make reset_report`` runs ``flow/reset_report.tcl`` on the
final layout in func and capture mode.

3 Attempts
==========

Global route is marginal at the inner north corners of the middle bank
pairs (run record "Review Findings after Freeze"), and three variants of the
tree stopped there. The variants and their global routes are listed below.

============================================== =========================================
Variant                                        Global route
============================================== =========================================
Synchronizer and mux moved to the sink         1 edge over by 1 track at (1598, 900)
centroid (1044, 456), effort 20                after timing repair
Synchronizer in place, effort 20               0 edges, routed
Synchronizer in place, effort 32               2 edges at (1591, 900) and (1606, 943)
                                               after timing repair
Effort 32, nets above the leaves on Metal4     1 edge at (828, 907) in the first route
and Metal5
============================================== =========================================

No reset net ran through the edges that overflowed. The moved synchronizer
shortened the trunk's estimated wire only from 1,660 to 1,538 um, so it was
not kept. Effort 32 would have made the tree smaller than the repaired one
(about 2,500 um2, mostly buf_2 leaves), at 0.3 ns more insertion delay by
placement estimate. The flow keeps effort 20, the variant that routed.

4 Results
=========

The reset tree and the layout are compared with layout_4 below. Reset
figures are the router's on extracted wires (``make reset_report``), and
insertion delay runs from the mux output to each RESET_B pin on late
rising arrivals.

====================================== ==================== ====================
Figure                                 layout_4             Planned tree
====================================== ==================== ====================
Tree buffers                           373                  251
Tree cell area                         3,025 um2            4,384 um2
Buffers from root to a sink            1 to 19              4
Tree wire, routed                      31.3 mm              46.1 mm
Latest reset arrival, slow             7.187 ns             3.263 ns
Recovery slack, slow                   2.578 ns             6.481 ns
Recovery slack, fast                   6.147 ns             7.644 ns
Removal slack, slow                    0.793 ns             1.226 ns
Removal slack, fast                    0.265 ns             0.442 ns
Insertion delay, slow                  0.250 to 4.850 ns    0.779 to 1.003 ns
Insertion delay, fast                  0.099 to 1.892 ns    0.308 to 0.421 ns
Bypass slack, capture, slow            14.457 ns            18.346 ns
Bypass slack, capture, fast            17.841 ns            19.320 ns
Setup WNS at placement, ideal clocks   +0.93 ns             +0.99 ns
Setup WNS at global route              +0.691 ns            +1.248 ns
Setup WNS, router, slow                +0.649 ns            +0.851 ns
Hold WNS, router, fast                 +0.127 ns            +0.124 ns
Setup slack, sign-off                  +0.751 ns            +0.768 ns
Hold slack, sign-off                   +0.136 ns            +0.128 ns
Placed cells                           46,900               46,383
Cell area                              838,309 um2          841,488 um2
====================================== ==================== ====================

The planned tree has four buffers to every sink and cuts the latest reset
arrival by 3.9 ns. It costs 1,359 um2 more cell area than the repaired tree
and 47% more wire, because every level runs out to its groups' centroids,
while repair's chains followed the sinks. The report of the new layout
reads:

.. code-block:: text

   sinks 1739, buffers 251 of 4384 um2, levels 4, buffers to a sink 4 to 4

   level buffers cells                                   fanout    wire_um max_wire_um
   root        1 sg13g2_mux2_1                                1          7          7
   0           1 buf_16 x1                              4 to  4       1529       1529
   1           4 buf_16 x4                              7 to  7       4693       1881
   2          28 buf_8 x24, buf_16 x3, buf_4 x1         7 to  8      11303       1194
   3         218 buf_4 x190, buf_8 x27, buf_16 x1       7 to  8      28556        810

   corner  recovery_ns   removal_ns  insertion_min  insertion_max  worst recovery end
   slow          6.481        1.226          0.779          1.003  u_pass_control.capture_seen$_DFF_PP0_/RESET_B
   fast          7.644        0.442          0.308          0.421  u_pass_control.capture_seen$_DFF_PP0_/RESET_B

Repair downsized the mux to sg13g2_mux2_1, since it now drives the trunk
buffer alone.

5 Checks
========

``make check`` and ``make check_route`` passed with 0 failed, all 856 slice
and broadcast source registers at their sites. The clock check gave a
register skew of 0.172 ns at the slow corner and SRAM leads of 0.931 to
0.944 ns. ``signoff run signoff/facade_fsd.toml --only slack,electrical
--out build/signoff_reset`` on the final layout gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 251 s
   PASS  slack        57 of 57 items passed, 252 s
   figures: period_ns=8.7 setup_slack_ns=0.76763 hold_slack_ns=0.12817

Sign-off's removal slack is 1.248 ns at the slow corner and 0.472 ns at the
fast corner. Its worst slew, 2.317 ns against 2.507 ns, is on
u_history_4.read_data[54]/RESET_B. That pin is not on the reset tree. It is
held by a tie-high cell through a chain of placement buffers whose last one
(rebuffer1533, buf_1) drives 1.56 mm of wire, and the same net is in
layout_4.

``make equiv_placed`` proved the placed netlist equivalent to the
synthesized one. The whole sign-off and the scan shift simulation on the
final netlist were not run on this layout.
