..  ==========================================================================
..  release_1.0.rst
..  Run record: release 1.0 of the facade_fsd macro
..  ==========================================================================

===============================
Run Record: Release 1.0
===============================

1 Release Layout
================

The first clean clone of the layout_5 commits failed CI at its constraint
step. The placed database of 7_detail_place held 510 supply pins on no
net, the VDD and VSS pins of the 255 reset tree buffers:

.. code-block:: text

   func: check_constraints: reset_tree_3_0/VDD not on VDD
   func: check_constraints: FAIL 510 supply pins not connected
   constraints failed 2 s
   2 passed, 1 failed

The tree's cells are made through odb, which gives them no supply, and
only the global connection of the final stage had joined them. Layout_5
itself was whole at sign-off (LVS passed), but every stage from the clock
tree on saw the buffers without supplies. Commit 07e4f67 joins them where
they are made. A release run that had started on the earlier commit in a
clean clone was stopped when the fault was found.

The layout that the fix gives is release_1.0. Its final DEF differs from
layout_5's, as the clock tree and the repairs after it see the supplies.
The figures of the flow are compared below.

=================================== ================ ================
Figure                              layout_5         release_1.0
=================================== ================ ================
Placed cells                        48,872           48,229
Cell area                           877,709 um2      873,343 um2
Setup slack, router, slow           +0.954 ns        +0.921 ns
Hold slack, router, fast            +0.138 ns        +0.137 ns
Hold cells                          762              777
ECO stage changes                   695              699
Register skew, router, slow         0.173 ns         0.182 ns
SRAM clock lead, slow               0.859 to 0.923   0.867 to 0.926
Reset recovery slack, slow          6.438 ns         6.436 ns
Setup slack, sign-off               +1.001 ns        +1.007 ns
Hold slack, sign-off                +0.130 ns        +0.126 ns
Static IR drop                      0.083%           0.079%
Power, workload                     40.10 mW         40.08 mW
=================================== ================ ================

2 Release Sign-off
==================

``signoff run signoff/facade_fsd.toml -j 8 --release`` ran on
release_1.0 in 53 minutes and gave SIGNOFF PASS. The release run planted
every fault of the configuration, the view check's too, and compared the
figures with ``runs/signoff.csv`` (recorded on layout_5):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 41 s
   PASS  slack        57 of 57 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  rtl          7 of 7 items passed, 2801 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 154 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: frozen, levels

The project's scripts passed on the same layout: scan shift through all
eight chains of 978 and 977 flops (24 of 24), the four-state reset check
(8 of 8), the post-route checks (856 of 856 slice and broadcast source
registers at their sites), the reset tree report and the view check
(16 of 16 port groups within 2.1 ps).

3 Clean Clone
=============

A clean clone of the release commit 21f727f, with an empty HOME and a new
build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
51 minutes (3,067 s). It rebuilt the layout from the RTL to the same final
DEF (SHA-256 b7b5f066...), the views and the netlists, and every step
passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 2636 s
   PASS  faults       5 of 5 items passed, 151 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: lock, frozen, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

Its figures equal those of the release run in section 2 (setup slack
1.0073 ns, hold slack 0.12554 ns, 40.08 mW), and so the README. The lock
check had nothing to compare in the clone, which has no locked copy of the
limits beside it. The CI entry point passed on another clean clone of the
same commit with an empty HOME: 6 passed, 0 failed in 453 s.

4 Extra DRC Rules
=================

The kit's extra DRC rules are left out of the release run, as a release
run of over 10,000 cells leaves them out. They were run apart on the GDS
of release_1.0 with ``signoff run --only drc`` and a copy of the
configuration with ``extra_rules = true``, kept outside the repository:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3458 s
           note: density was not checked
   deck pass ran 862 KLayout rules; drc_violations 0

5 Not Checked
=============

Density is checked by neither DRC run. The rtl check rests 27 of its
25,844 compare points on 20,000 random cycles.
