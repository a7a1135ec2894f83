..  ==========================================================================
..  release_1.1.rst
..  Run record: release 1.1 of the facade_fsd macro
..  ==========================================================================

===============================
Run Record: Release 1.1
===============================

1 Release Layout
================

Release_1.1 is the layout of run root_buf4, built from commit c66312e on
(final DEF sha256 71eb3139...). It has the RTL, bench, outline and pins of
release_1.0, clock gates from synthesis for the RTL's register enables, a
buffer beside the clock pin ahead of the tree and a buf_4 root on every
clock net (run record "Power and Area Recovery at 1.1"). The figures of the
flow are compared below.

=================================== ================ ================
Figure                              release_1.0      release_1.1
=================================== ================ ================
Synthesized standard cells          41,296           30,751
Placed cells                        48,229           39,285
Cell area                           873,343 um2      823,128 um2
Clock gates                         16               1,031
Hold cells                          770              1,725
ECO stage cells added and sized     699              1,545
Setup slack, router, slow           +0.921 ns        +0.925 ns
Hold slack, router, fast            +0.137 ns        +0.134 ns
Register skew, router, slow         0.182 ns         0.199 ns
SRAM clock lead, slow               0.867 to 0.926   0.854 to 0.902
Reset recovery slack, slow          6.436 ns         6.414 ns
Setup slack, sign-off               +1.007 ns        +0.976 ns
Hold slack, sign-off                +0.126 ns        +0.131 ns
Clock latency, sign-off, slow       1.764 ns         2.009 ns
Static IR drop                      0.079%           0.089%
Power, workload                     40.08 mW         26.90 mW
=================================== ================ ================

A gated register is clocked through two more cells (the gate and its root
buffer), so the latency grew by 0.25 ns at the slow corner. The SRAM clock lead follows the mean
register arrival and stays inside the routed check's 0.75 to 1.05 ns.

2 Recorded Sign-off
===================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on release_1.1 in
62 minutes. The sign-off run gave SIGNOFF PASS and wrote its figures to
``runs/signoff.csv``, and every step of the project's own checks passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  slack        57 of 57 items passed, 403 s
   PASS  clocks       15 of 15 items passed, 698 s
   PASS  power        3 of 3 items passed, 1230 s
   PASS  lvs          10 of 10 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  ir           2 of 2 items passed, 2005 s
   PASS  mutants      2 of 2 items passed, 2444 s
   PASS  gatesim      24 of 24 items passed, 3282 s
   PASS  rtl          7 of 7 items passed, 3592 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       4 of 4 items passed, 37 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: frozen, levels, record
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

The mutant figures are those of release 1.0 (27 of 30 and 18 of 20
killed), as the RTL and bench are, and the goals of power and placed cells
are met. The view check's worst port group was 3.2 ps from the block.

3 Release Sign-off
==================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on release_1.1 at
the release commit 05caa05 in 60 minutes. The release run planted every
fault of the configuration, the view check's too, compared the figures
with ``runs/signoff.csv`` and gave SIGNOFF PASS. The project's scripts
passed on the same layout.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 29 s
   PASS  slack        57 of 57 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  lvs          10 of 10 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 2435 s
   PASS  rtl          7 of 7 items passed, 3410 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       5 of 5 items passed, 118 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: frozen, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

4 Clean Clone
=============

A clean clone of the release commit 05caa05, with an empty HOME and a new
build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in 60
minutes (3,596 s), beside the release run. It rebuilt the layout from the
RTL to the same final DEF (sha256 71eb3139...), the views and the
netlists, and every step passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 3256 s
   PASS  faults       5 of 5 items passed, 126 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: lock, frozen, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

Its figures equal those of the release run (setup slack 0.97626 ns, hold
slack 0.13094 ns, 26.903 mW, 30,751 synthesized cells), and so the README.
The lock check had nothing to compare in the clone, which has no locked
copy beside it. The CI entry point passed on a clean clone of 9c8713d,
whose flow and checks equal the release commit's: 7 passed, 0 failed in
651 s, on a machine busy with a whole sign-off run. On a clean clone of
2f69785, which records the release, it passed again: 7 passed, 0 failed
in 429 s.

5 Extra DRC Rules
=================

The kit's extra DRC rules are left out of the release run, as a release
run of over 10,000 cells leaves them out. They were run apart on the GDS
of release_1.1 with ``signoff run --only drc`` and a copy of the
configuration with ``extra_rules = true``, kept outside the repository:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3821 s

The deck ran 862 rules and left no marker. Density was not checked.

6 Release 1.0
=============

A worktree of the release 1.0 commit 21f727f with an empty build folder
ran ``make gds THREADS=8`` and gave release_1.0's final DEF again (sha256
b7b5f066...). Release 1.1 changes no file that release 1.0 reads at its
own commit.

7 Not Checked
=============

Density was not checked by any run. Power was taken at the typical corner
alone, and sign-off's SRAM figure leaves 7.0 mW of access energy out
(README, section 4).
