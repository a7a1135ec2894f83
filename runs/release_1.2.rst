..  ==========================================================================
..  release_1.2.rst
..  Run record: release 1.2 of the facade_fsd macro
..  ==========================================================================

===============================
Run Record: Release 1.2
===============================

1 Release Layout
================

Release_1.2 is the layout of run grade_3, built from commit b7b739d on
(final DEF sha256 2b74ea75...). It has the RTL, bench, outline and pin
regions of release_1.1, and is synthesized and laid out at the 140 MHz
speed grade (mode func_140, 7.14 ns), with scan chains kept within clock
domains and the constant nets' buffer trees dissolved (run record "The
140 MHz Speed Grade"). The commits after b7b739d change the reset report,
the view modes and the documents, and no file that the layout reads, so a
rebuild at a later commit gives the same DEF. The figures of the two
releases are compared below.

=================================== ================ ================
Figure                              release_1.1      release_1.2
=================================== ================ ================
Synthesized cells (sign-off)        30,751           31,851
Placed cells                        39,285           39,292
Cell area                           823,128 um2      822,279 um2
Clock gates                         1,031            1,031
Hold cells                          1,725            1,017
Hold cells at scan data pins        958              215
ECO stage cells added and sized     1,545            853
Setup slack, router, slow           +0.925 ns (func) +0.246 ns (func_140)
Hold slack, router, fast            +0.134 ns        +0.140 ns
Register skew, router, slow         0.199 ns         0.185 ns
SRAM clock lead, slow               0.854 to 0.902   0.830 to 0.885
Setup slack, sign-off, func         +0.976 ns        +1.787 ns
Setup slack, sign-off, func_140     -0.584 ns        +0.227 ns
Hold slack, sign-off                +0.131 ns        +0.111 ns
Clock latency, sign-off, slow       2.009 ns         2.002 ns
Static IR drop, 115 MHz             0.089%           0.093%
Power, workload, 115 MHz            26.90 mW         26.83 mW
Power, workload, 140 MHz            n/a              32.70 mW
Static IR drop, 140 MHz             n/a              0.114%
=================================== ================ ================

Release_1.1's hold cells are counted by ``make hold_cells`` like
release_1.2's, and its func_140 slack is that of run baseline_140. The
router times release_1.2 in func_140, which it closes.

2 Recorded Sign-off
===================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on release_1.2 at
commit 6d0de85 in 46 minutes. The sign-off run gave SIGNOFF PASS and wrote
its figures to ``runs/signoff.csv``, and every step of the project's own
checks passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 36 s
   PASS  crossings    8 of 8 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  electrical   37 of 37 items passed, 246 s
   PASS  slack        78 of 78 items passed, 253 s
   PASS  clocks       20 of 20 items passed, 601 s
   PASS  sdc          38 of 38 items passed, 601 s
   PASS  power        3 of 3 items passed, 735 s
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 2000 s
   PASS  rtl          7 of 7 items passed, 2440 s
   PASS  gatesim      24 of 24 items passed, 2638 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       5 of 5 items passed, 38 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: frozen, levels, record
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

The slack check times each of the four modes at its corners: 78 items,
against 57 with three modes. The faults of a run without ``--release``
leave out the view check's, so five of the six were planted, the new
clock_gate_count_differs among them. The mutant figures are those of
release 1.1 (27 of 30 and 18 of 20 killed), as the RTL and bench are.

3 Power at 140 MHz
==================

``signoff run signoff/facade_fsd_power_140.toml --only power,ir`` ran on
the same layout, with func_140 as the power mode and the locked workload
at 7.14 ns (``+period_ns=7.14``):

.. code-block:: text

   power pass total 32.7 mW on the run test=workload +period_ns=7.14, mode func_140, corner typ_1p20V_25C
   power pass period/clk_core the workload test=workload +period_ns=7.14 runs clk_core at 7.14 ns, and the mode func_140 signs it off at 7.14 ns
   ir pass drop/VDD 0.10167 % (at most 3), 1.22 mV at hold17372 (1839.81, 967.847)
   ir pass drop/VSS 0.11358 % (at most 3), 1.36 mV at clkbuf_4_3__f_clk_core (810.96, 812.31)

Its first try, with the workload at the bench's default period, failed the
power check's period item (the workload ran at 8.70 ns against the mode's
7.14 ns); the main configuration now leaves the workload to its default
run, and the grade's configuration passes the period. The power split of
the run (``flow/power_split.py``) gives 10.96 mW for the clock network,
9.57 mW at the register clock pins and 2.99 mW booked for the SRAMs, and
8.55 mW of SRAM access energy that sign-off leaves out. The integration
notes, section 4, give the rate-scaled estimate.

3.1 Worst Paths
---------------

The worst ends of the release layout, from ``make path_classes`` on the
release run's parasitics (the class of each in brackets). The same
path is the worst setup path of both functional modes at the slow corner;
only the capture edge moves.

.. code-block:: text

   Setup, func, slow corner: +1.788 ns (other)
   Setup, func_140, slow corner: +0.228 ns (other)
   Startpoint: u_rebuild_store.header_half[2]$_DFF_P_
   Endpoint: u_pass_control.round_rebuild_i[8]$_DFFE_PP_
      2.122    2.122   clock network delay (propagated)
      0.436    2.558 ^ u_rebuild_store.header_half[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.668    3.226 v _37104_/Y (sg13g2_nand2b_2)
      ...      (15 more stages)
      0.002    8.101 ^ u_pass_control.round_rebuild_i[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
      8.700    8.700   clock clk_core (rise edge)      [7.140 in func_140]
      1.884   10.584   clock network delay (propagated)
     -0.260   10.324   clock uncertainty
      0.050   10.374   clock reconvergence pessimism
     -0.484    9.889   library setup time
               1.788   slack (MET)                     [0.228 in func_140]

   Hold, func and func_140, fast corner: +0.111 ns (scan)
   Startpoint: u_pass_control.u_lane_array.g_lane[8].u_lane.result_q[0]$_DFFE_PP_
   Endpoint: u_pass_control.array_busy_seen$_DFFE_PP0P_
      0.798    0.798   clock network delay (propagated)
      0.148    0.946 v ...g_lane[8].u_lane.result_q[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.001    0.946 v u_pass_control.array_busy_seen$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
      0.922    0.922   clock network delay (propagated)
      0.050    0.972   clock uncertainty
     -0.039    0.933   clock reconvergence pessimism
     -0.097    0.835   library hold time
               0.111   slack (MET)

Sign-off's own figures are +1.787 ns and +0.227 ns for setup and +0.111
ns for hold; the class script reads the same parasitics in a session of
its own and rounds to the picosecond.

4 Release Sign-off
==================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on release_1.2 at
the release commit fb9f79d in 59 minutes. The release run planted every
fault of the configuration, the view check's and the new
clock_gate_count_differs among them, compared the figures with
``runs/signoff.csv`` and gave SIGNOFF PASS. The project's scripts passed
on the same layout.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  crossings    8 of 8 items passed, 215 s
   PASS  slack        78 of 78 items passed, 752 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  power        3 of 3 items passed, 1476 s
   PASS  lvs          10 of 10 items passed, 1580 s
   PASS  clocks       20 of 20 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 2658 s
   PASS  gatesim      24 of 24 items passed, 3115 s
   PASS  rtl          7 of 7 items passed, 3317 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       6 of 6 items passed, 112 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: frozen, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

5 Clean Clone
=============

A clean clone of the release commit fb9f79d, with an empty HOME and a new
build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in 59
minutes (3,557 s), beside the release run. It rebuilt the layout from the
RTL to the same final DEF (sha256 2b74ea75...), the views and the
netlists, and every step passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3159 s
   PASS  faults       6 of 6 items passed, 108 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: lock, frozen, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   signoff: 0 of 6 steps failed

Its figures equal those of the release run (setup slack 0.22694 ns, hold
slack 0.11057 ns, 26.835 mW, 31,851 synthesized cells), and so the README.
The lock check had nothing to compare in the clone, which has no locked
copy beside it. The layout was built at four threads in the runs of the
record and at eight in the clone, and both gave the same DEF. The CI
entry point passed on a clean clone of 3321b55, whose flow and checks
equal the release commit's: 7 passed, 0 failed in 577 s. On a clean clone
of d9f0ec6, which records the release, it passed again: 7 passed, 0
failed in 403 s.

6 Extra DRC Rules
=================

The kit's extra DRC rules are left out of the release run, as a release
run of over 10,000 cells leaves them out. They were run apart on the GDS
of release_1.2 with ``signoff run --only drc`` and a copy of the
configuration with ``extra_rules = true``, kept outside the repository:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3887 s

The deck ran 862 rules and left no marker. Density was not checked.

7 Releases 1.0 and 1.1
======================

Worktrees of the release commits 05caa05 (release 1.1) and 21f727f
(release 1.0), each with an empty build folder, ran ``make gds
THREADS=8`` and gave their final DEFs again (sha256 71eb3139... and
b7b5f066...). Release 1.2 changes no file that either reads at its own
commit.

8 Not Checked
=============

Density was not checked by any run. Power was taken at the typical corner
alone; sign-off's SRAM figure leaves 7.0 mW of access energy out at 115
MHz and 8.5 mW at 140 MHz (README, section 4), and the 140 MHz power on
the locked workload is an upper bound whose rate-scaled estimate is
worked by hand. The func_140 mode is not among the view check's modes:
the check compares the views with the block in func, and the views'
arcs do not depend on the period.
